"""Re-estimator reliability study"""

import argparse
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
import receiver  # noqa: E402
import reestimator  # noqa: E402

SEED = 300
BURSTS = 300

# Variants: name, reliability shift, every bit certain
VARIANTS = [
    ("quarter digit a unit", reestimator.RELIABILITY_SHIFT, False),
    ("one digit a unit", 0, False),
    ("hard decisions", reestimator.RELIABILITY_SHIFT, True),
]


def certain(posterior):
    return reestimator.CERTAIN


def decode(burst, shift, hard):
    # Swap in the variant's reliability for one burst
    soft = reestimator.reliability
    default_shift = reestimator.RELIABILITY_SHIFT
    reestimator.RELIABILITY_SHIFT = shift
    if hard:
        reestimator.reliability = certain
    try:
        return receiver.receive(burst, gen_cases.DEFAULT_PASSES, gen_cases.DEFAULT_SCALE, 0)[0]
    finally:
        reestimator.reliability = soft
        reestimator.RELIABILITY_SHIFT = default_shift


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bursts", type=int, default=BURSTS)
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--sigma", type=float, default=gen_cases.SOFT_SIGMA,
                        help="noise per part")
    args = parser.parse_args()
    print(f"{args.bursts} bursts, seed {args.seed}, noise {args.sigma:g} per part, "
          f"{gen_cases.DEFAULT_PASSES} passes, LLR_SCALE 0x{gen_cases.DEFAULT_SCALE:02x}", flush=True)
    rng = np.random.default_rng(args.seed)
    failures = [0] * len(VARIANTS)
    start = time.time()

    for number in range(1, args.bursts + 1):
        # Draw a burst as the top-level vectors are drawn
        info, data = gen_cases.make_burst(rng, args.sigma)
        (burst,), _ = receiver.frame(gen_cases.good_beats(data))
        burst.flags = 0

        # Decode it with each variant
        errors = []
        for index, (_, shift, hard) in enumerate(VARIANTS):
            block = decode(burst, shift, hard)
            errors.append(gen_cases.bit_errors(block, info))
            failures[index] += errors[-1] > 0

        # Report the burst and the running counts
        detail = ", ".join(f"{count:3d}" for count in errors)
        totals = ", ".join(f"{count:3d}" for count in failures)
        print(f"burst {number:3d}: bit errors {detail}; failed so far {totals}; "
              f"{time.time() - start:5.0f} s", flush=True)

    # Tabulate the failures
    print()
    print(f"{'variant':22s}  {'reliability':17s}  failed")
    for (name, shift, hard), count in zip(VARIANTS, failures):
        rule = "7" if hard else f"min(a >> {shift}, 7)" if shift else "min(a, 7)"
        print(f"{name:22s}  {rule:17s}  {count:3d} of {args.bursts}")
    print(f"seed {args.seed}, {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
