#!/usr/bin/env python3
"""Decoder code and schedule check"""

import argparse
import itertools
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import numpy as np  # noqa: E402

import ldpc  # noqa: E402

BAD_ORDER = ROOT / "tests" / "cases" / "ldpc" / "bad_order.txt"
MAX_DEPTH = 7


def check_code():
    errors = []
    base = ldpc.BASE
    if base.shape != (ldpc.LAYERS, ldpc.BLOCK_COLUMNS):
        return [f"base matrix is {base.shape}"]
    for row in range(ldpc.LAYERS):
        used = [column for column in range(ldpc.BLOCK_COLUMNS) if base[row, column] >= 0]
        if len(used) != ldpc.ROW_WEIGHT:
            errors.append(f"block row {row} has weight {len(used)}")
        parity = [column - ldpc.INFO_COLUMNS for column in used if column >= ldpc.INFO_COLUMNS]
        expected = [0] if row == 0 else [row - 1, row]
        if parity != expected:
            errors.append(f"block row {row} has parity columns {parity}, not dual-diagonal")
        if any(base[row, ldpc.INFO_COLUMNS + p] != 0 for p in parity):
            errors.append(f"block row {row} has a parity circulant that is not the identity")
        if len(used) - len(parity) < 6:
            errors.append(f"block row {row} has fewer than six information columns")
    if sorted(ldpc.LAYER_ROWS) != list(range(ldpc.LAYERS)):
        errors.append("layer rows are not a permutation of the block rows")

    # Find 4-cycles, two rows sharing two columns with equal offset differences
    cycles = 0
    for a, b in itertools.combinations(range(ldpc.LAYERS), 2):
        shared = [c for c in range(ldpc.BLOCK_COLUMNS) if base[a, c] >= 0 and base[b, c] >= 0]
        for x, y in itertools.combinations(shared, 2):
            if (base[a, x] - base[a, y] + base[b, y] - base[b, x]) % ldpc.CIRCULANT == 0:
                cycles += 1
                errors.append(f"4-cycle through block rows {a}, {b} and columns {x}, {y}")
    print(f"code: {ldpc.LAYERS} x {ldpc.BLOCK_COLUMNS} base matrix, {cycles} 4-cycles")

    # Encode random words and check every parity
    rng = np.random.default_rng(1)
    for trial in range(10):
        code = ldpc.encode(rng.integers(0, 2, ldpc.INFO_COLUMNS * ldpc.CIRCULANT))
        if ldpc.unsatisfied_checks(code):
            errors.append(f"encoded word {trial} fails {ldpc.unsatisfied_checks(code)} checks")
    print(f"code: 10 encoded words checked, {len(errors)} errors so far")
    return errors


def check_orders(read_order, write_order):
    errors = []
    for layer in range(ldpc.LAYERS):
        columns = sorted(c for c in range(ldpc.BLOCK_COLUMNS)
                         if ldpc.BASE[ldpc.LAYER_ROWS[layer], c] >= 0)
        if sorted(read_order[layer]) != columns:
            errors.append(f"layer {layer} read order {read_order[layer]} is not its columns")
        if sorted(write_order[layer]) != columns:
            errors.append(f"layer {layer} write order {write_order[layer]} is not its columns")
    return errors


def check_schedule(read_order, write_order, depth):
    """Check every read against every earlier write of its column.

    Cycles count from the first read of a start. Visit v reads slot k at
    8v + k and writes position j at 8v + 7 + depth + j. The memory serves a
    write at least one cycle before the read. The forward serves a write no
    later than the cycle before the subtraction, two cycles after the read,
    and holds the last FORWARD_ENTRIES writes.
    """
    errors = []
    if depth > MAX_DEPTH:
        errors.append(f"depth {depth} is above the limit of {MAX_DEPTH}")
    decode_visits = ldpc.ITERATIONS * ldpc.LAYERS
    writes = {}
    for visit in range(decode_visits):
        layer = visit % ldpc.LAYERS
        for position, column in enumerate(write_order[layer]):
            cycle = ldpc.ROW_WEIGHT * visit + ldpc.ROW_WEIGHT - 1 + depth + position
            writes.setdefault(column, []).append((cycle, visit))
    last_write = max(cycle for column in writes.values() for cycle, _ in column)

    forward_needed = 0
    for visit in range(decode_visits + ldpc.LAYERS):
        layer = visit % ldpc.LAYERS
        served = {"memory": 0, "forward": 0, "none": 0}
        for slot, column in enumerate(read_order[layer]):
            read = ldpc.ROW_WEIGHT * visit + slot
            subtract = read + 2
            earlier = [cycle for cycle, writer in writes.get(column, []) if writer < visit]
            if not earlier:
                served["none"] += 1
                continue
            for cycle in earlier:
                if cycle <= read - 1:
                    continue
                if cycle <= subtract - 1:
                    forward_needed = max(forward_needed, subtract - cycle)
                    continue
                errors.append(f"visit {visit} (layer {layer}) reads column {column} in slot {slot} "
                              f"at cycle {read}, but it is written at cycle {cycle}")
            newest = max(earlier)
            served["memory" if newest <= read - 1 else "forward"] += 1
        kind = "sweep" if visit >= decode_visits else f"iteration {visit // ldpc.LAYERS + 1}"
        print(f"visit {visit:2d} ({kind}, layer {layer}): {served['forward']} reads from the forward, "
              f"{served['memory']} from the memory, {served['none']} first reads of the pass")
    if forward_needed > ldpc.FORWARD_ENTRIES:
        errors.append(f"the forward needs {forward_needed} entries, the RTL holds {ldpc.FORWARD_ENTRIES}")

    # Start is taken at the earliest in the cycle after done, so the next pass reads from memory
    next_read = last_write + 3
    print(f"schedule: depth {depth}, forward depth needed {forward_needed} of {ldpc.FORWARD_ENTRIES}, "
          f"last write at cycle {last_write}, next start reads from cycle {next_read}")
    return errors


def check_storage(read_order, write_order, depth):
    """Replay the stored differences of two iterations cycle by cycle.

    Visit v stores slot k at the end of its search cycle, 8v + k + 3, and the
    write in position j reads its difference two cycles before the write.
    A read in the store's own cycle takes the search register, which the RTL
    offers to position 0 only.
    """
    errors = []
    entries = ldpc.difference_entries(read_order, write_order)
    events = []
    for visit in range(ldpc.ITERATIONS * ldpc.LAYERS):
        layer = visit % ldpc.LAYERS
        for slot in range(ldpc.ROW_WEIGHT):
            events.append((ldpc.ROW_WEIGHT * visit + slot + 3, 1, visit, slot, None))
        for position, column in enumerate(write_order[layer]):
            cycle = ldpc.ROW_WEIGHT * visit + ldpc.ROW_WEIGHT - 3 + depth + position
            events.append((cycle, 0, visit, read_order[layer].index(column), position))

    # Reads come before the stores at the end of the same cycle
    held = {}
    stored_at = {}
    bypassed = 0
    for cycle, is_store, visit, slot, position in sorted(events):
        entry = entries[visit][slot]
        if is_store:
            held[entry] = (visit, slot)
            stored_at[(visit, slot)] = cycle
            continue
        if stored_at.get((visit, slot)) is None:
            if position == 0 and cycle == ldpc.ROW_WEIGHT * visit + slot + 3:
                bypassed += 1
                continue
            errors.append(f"visit {visit} position {position} reads slot {slot} at cycle {cycle} "
                          f"before it is stored")
        elif held.get(entry) != (visit, slot):
            errors.append(f"visit {visit} position {position} reads entry {entry} at cycle {cycle}, "
                          f"which holds visit {held[entry][0]} slot {held[entry][1]}")
    print(f"storage: {len(set(e for row in entries for e in row))} entries, {bypassed} reads "
          f"from the search register, {len(errors)} overwritten or early")
    return errors


def read_orders(path):
    depth = None
    read_order = [None] * ldpc.LAYERS
    write_order = [None] * ldpc.LAYERS
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "depth":
            depth = int(words[1])
            continue
        layer = int(words[1])
        read_at = words.index("read")
        write_at = words.index("write")
        read_order[layer] = tuple(int(w) for w in words[read_at + 1:write_at])
        write_order[layer] = tuple(int(w) for w in words[write_at + 1:])
    if depth is None or None in read_order or None in write_order:
        raise ValueError(f"{path} does not give a depth and eight layers")
    return read_order, write_order, depth


def run(name, read_order, write_order, depth):
    print(f"== {name}")
    errors = check_orders(read_order, write_order)
    if not errors:
        errors = check_schedule(read_order, write_order, depth)
        errors += check_storage(read_order, write_order, depth)
    for error in errors:
        print(f"  error: {error}")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--orders", help="check the orders in this file instead of the model's")
    args = parser.parse_args()

    if args.orders:
        orders = read_orders(args.orders)
        errors = run(args.orders, *orders)
        print("FAIL" if errors else "PASS")
        return 1 if errors else 0

    errors = check_code()
    errors += run("model orders", ldpc.READ_ORDER, ldpc.WRITE_ORDER, ldpc.DEPTH)

    # Expect the bad order to fail, so that the check is seen to work
    try:
        bad_errors = run(f"self-test on {BAD_ORDER.relative_to(ROOT)}", *read_orders(BAD_ORDER))
    except (OSError, ValueError) as error:
        print(f"  error: {error}")
        bad_errors = []
    if bad_errors:
        print(f"self-test: the bad order fails with {len(bad_errors)} errors, as expected")
    else:
        errors.append("the self-test did not see the bad order fail")

    for error in errors:
        print(f"error: {error}")
    print("FAIL" if errors else "PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
