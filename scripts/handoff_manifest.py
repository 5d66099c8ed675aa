#!/usr/bin/env python3
# Hand-off inputs and manifest

import argparse
import hashlib
import json
import os
import subprocess
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_run(folder, results, allow_unsigned, modes=MODES, also=()):
    """Facts of the sign-off run, after checking that it judged this layout."""
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        raise ValueError(f"no sign-off report {report_path}")
    report = json.load(open(report_path))
    verdict = report.get("verdict")
    if verdict != "PASS" and not allow_unsigned:
        raise ValueError(f"{report_path} says {verdict}, not PASS: the revision is not signed off")

    # The run must have read this build's layout, not an earlier one
    inputs = report.get("inputs", {})
    matched = []
    for name in ("6_final.def", "6_final.gds"):
        here = os.path.join(results, name)
        # The lane's views carry the same file names, so the path must match
        recorded = [digest for path, digest in inputs.items()
                    if os.path.normpath(path) == os.path.normpath(here)]
        if name == "6_final.def" and not recorded:
            raise ValueError(f"{report_path} records no {name} among its inputs")
        if recorded:
            if recorded[0] != sha256(here):
                raise ValueError(f"{here} is not the file that {report_path} judged")
            matched.append(name)
    for path in also:
        recorded = [digest for name, digest in inputs.items() if os.path.basename(name) == os.path.basename(path)]
        if not recorded:
            raise ValueError(f"{report_path} records no {os.path.basename(path)} among its inputs")
        if recorded[0] != sha256(path):
            raise ValueError(f"{path} has changed since the sign-off run read it")
        matched.append(os.path.basename(path))
    needed = [os.path.join(folder, "parasitics", f"{corner}.spef") for corner in CORNERS.values()]
    needed += [os.path.join(folder, "timing", mode, corner, "effective.sdc") for mode in modes for corner in CORNERS.values()]
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        raise ValueError(f"the sign-off run lacks {missing[0]}")
    return {"folder": os.path.relpath(folder), "name": report.get("name"), "signoff_version": report.get("version"),
            "verdict": verdict, "signed_off": verdict == "PASS", "layout_matched": matched}


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    changed = [line[3:] for line in status.splitlines()]
    return {"commit": head, "clean": not changed, "uncommitted_files": changed}


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off inputs or write the manifest.")
    parser.add_argument("command", choices=["inputs", "write"])
    parser.add_argument("--revision", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--lane-signoff", required=True)
    parser.add_argument("--lane-results", required=True)
    parser.add_argument("--also", action="append", default=[], help="another input that the run must have read as it is now")
    parser.add_argument("--allow-unsigned", action="store_true")
    parser.add_argument("--out")
    args = parser.parse_args()

    run = signoff_run(args.signoff, args.results, args.allow_unsigned, also=args.also)
    lane = signoff_run(args.lane_signoff, args.lane_results, args.allow_unsigned, modes=())
    if args.command == "inputs":
        print(f"handoff_manifest: {args.revision}: sign-off run {run['folder']} says {run['verdict']}, "
              f"and read this build's {', '.join(run['layout_matched'])}")
        print(f"handoff_manifest: {args.revision}: lane sign-off run {lane['folder']} says {lane['verdict']}")
        if not run["signed_off"] or not lane["signed_off"]:
            print(f"handoff_manifest: {args.revision}: NOT SIGNED OFF; the views are for development only")
        return 0

    files = {}
    for root, folders, names in os.walk(args.out):
        folders[:] = sorted(folders)
        for name in sorted(names):
            if name in ("manifest.json", "SHA256SUMS"):
                continue
            path = os.path.join(root, name)
            files[os.path.relpath(path, args.out)] = sha256(path)
    manifest = {"design": "paroquet_rx", "revision": args.revision, "git": commit(), "signoff_run": run,
                "lane_signoff_run": lane,
                "parasitics": {f"paroquet_rx_{corner}.spef": f"{run['folder']}/parasitics/{name}.spef"
                               for corner, name in CORNERS.items()}
                | {f"prx_fft_lane_{corner}.spef": f"{lane['folder']}/parasitics/{name}.spef"
                   for corner, name in CORNERS.items()},
                "files": files}
    with open(os.path.join(args.out, "manifest.json"), "w") as out:
        json.dump(manifest, out, indent=2)
        out.write("\n")
    with open(os.path.join(args.out, "SHA256SUMS"), "w") as out:
        for name, digest in files.items():
            out.write(f"{digest}  {name}\n")
    state = "clean" if manifest["git"]["clean"] else f"{len(manifest['git']['uncommitted_files'])} files uncommitted"
    print(f"handoff_manifest: {args.revision}: {len(files)} files, commit {manifest['git']['commit'][:12]} ({state}), "
          f"sign-off run {run['folder']} ({run['verdict']})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, OSError, subprocess.CalledProcessError) as error:
        print(f"handoff_manifest: FAIL {error}")
        sys.exit(1)
