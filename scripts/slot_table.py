#!/usr/bin/env python3
"""Posterior read-port slot table check"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import lane  # noqa: E402

ROUND = 32
SYMBOLS = 128
HOPS = 16
SYMBOLS_PER_HOP = 8
READ_LATENCY = 2
REESTIMATOR_READS = 9
DEMAPPER_READS = 2

# The table as the slot counter's users decode it
REESTIMATOR_SLOTS = tuple(range(0, 9))
DEMAPPER_SLOTS = (16, 17)


def parse_slots(text):
    slots = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        slots.extend(range(int(first), int(last or first) + 1))
    return tuple(slots)


def simulate(lanes, table, timing, alignment):
    """One pass after the first, cycle by cycle from pass_start. Returns the faults and the feed length."""
    reestimator_slots, demapper_slots = table
    faults = []
    if len(reestimator_slots) < REESTIMATOR_READS:
        faults.append(f"re-estimator has {len(reestimator_slots)} slots a round, needs {REESTIMATOR_READS}")
    if len(demapper_slots) < DEMAPPER_READS:
        faults.append(f"demapper has {len(demapper_slots)} slots a round, needs {DEMAPPER_READS}")
    for slot in reestimator_slots + demapper_slots:
        if not 0 <= slot < ROUND:
            faults.append(f"slot {slot} is outside the round")
    if faults:
        return faults, None

    requests = {}

    def request(cycle, user):
        requests.setdefault(cycle, []).append(user)

    # Re-estimator: one hop a round from pass_start, in its slots and in hop order
    hop_ready_cycle = []
    bins_read_cycle = []
    for hop in range(HOPS):
        read_cycles = [hop * ROUND + slot for slot in reestimator_slots[:REESTIMATOR_READS]]
        for cycle in read_cycles:
            request(cycle, f"re-estimator hop {hop}")
        bins_read_cycle.append(max(read_cycles))
        hop_ready_cycle.append(hop * ROUND + timing.reestimator_latency)

    # Lanes: a round starts once every hop that it touches is ready, on the
    # sample store's own 32-cycle timer, which stands at any alignment to the slots
    round_count = (SYMBOLS + lanes - 1) // lanes
    first_bin_cycle = {}
    last_bin_cycle = {}
    cycle = alignment
    for round_index in range(round_count):
        symbols = range(round_index * lanes, min(SYMBOLS, (round_index + 1) * lanes))
        needed = max(symbol // SYMBOLS_PER_HOP for symbol in symbols)
        start = cycle
        while start <= hop_ready_cycle[needed]:
            start += ROUND
        if round_index > 0 and start > cycle:
            faults.append(f"round {round_index} waits {start - cycle} cycles for hop {needed}")
        for symbol in symbols:
            first_bin_cycle[symbol] = start + timing.feed_delay + lane.LATENCY
            last_bin_cycle[symbol] = first_bin_cycle[symbol] + lane.BIN_SPACING * (lane.TONES - 1)
        cycle = start + ROUND

    # Re-estimator reads each hop's old bins before the demapper writes new ones
    for hop in range(HOPS):
        first_write = min(last_bin_cycle[s] for s in range(8 * hop, 8 * hop + 8)) + 1
        if bins_read_cycle[hop] >= first_write:
            faults.append(f"hop {hop} bins rewritten in cycle {first_write} before the re-estimator "
                          f"read them in cycle {bins_read_cycle[hop]}")

    # Demapper: one hop a round in its slots, into one of its a-priori buffers,
    # each freed three cycles after the first bin of its hop's last symbol
    fetch_round = 0
    for hop in range(HOPS):
        earliest = 0
        if hop >= timing.demapper_buffers:
            earliest = first_bin_cycle[8 * (hop - timing.demapper_buffers) + 7] + 3
        while fetch_round * ROUND + demapper_slots[0] < earliest:
            fetch_round += 1
        read_cycles = [fetch_round * ROUND + slot for slot in demapper_slots[:DEMAPPER_READS]]
        for read_cycle in read_cycles:
            request(read_cycle, f"demapper hop {hop}")
        fetch_round += 1
        needed_by = min(first_bin_cycle[s] for s in range(8 * hop, 8 * hop + 8))
        if max(read_cycles) + READ_LATENCY > needed_by:
            faults.append(f"demapper a-priori of hop {hop} arrives in cycle "
                          f"{max(read_cycles) + READ_LATENCY}, needed in cycle {needed_by}")

    # One requester a cycle
    for read_cycle in sorted(requests):
        users = requests[read_cycle]
        if len(users) > 1:
            faults.append(f"cycle {read_cycle}: " + " and ".join(users))

    return faults, cycle


def check(table, timing):
    """Return the number of lane counts at which the table fails."""
    failed = 0
    for lanes in range(2, 9):
        worst = None
        longest = 0
        for alignment in range(ROUND):
            faults, length = simulate(lanes, table, timing, alignment)
            if faults and worst is None:
                worst = (alignment, faults)
            if length:
                longest = max(longest, length)
        if worst:
            failed += 1
            alignment, faults = worst
            print(f"LANES {lanes}: FAIL with the lane rounds at slot {alignment}")
            for fault in faults[:6]:
                print(f"  {fault}")
            if len(faults) > 6:
                print(f"  and {len(faults) - 6} more")
        else:
            print(f"LANES {lanes}: pass at all 32 alignments, lane feed of a later pass ends by cycle {longest}")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reestimator-slots", type=parse_slots, default=REESTIMATOR_SLOTS)
    parser.add_argument("--demapper-slots", type=parse_slots, default=DEMAPPER_SLOTS)
    parser.add_argument("--reestimator-latency", type=int, default=30,
                        help="cycles from a hop's first read to its hop_updated")
    parser.add_argument("--demapper-buffers", type=int, default=3,
                        help="hops of a-priori that the demapper holds at once")
    parser.add_argument("--feed-delay", type=int, default=2,
                        help="cycles from a round's start to the lanes' sample_first")
    parser.add_argument("--self-test", action="store_true",
                        help="also require that overlapping and short tables fail")
    timing = parser.parse_args()

    table = (timing.reestimator_slots, timing.demapper_slots)
    print(f"slot table: re-estimator {list(table[0])}, demapper {list(table[1])}")
    failed = check(table, timing)
    passed = 7 - failed
    if timing.self_test:
        for name, bad_table in (("overlapping", (REESTIMATOR_SLOTS, (8, 9))),
                                ("short", (tuple(range(0, 8)), DEMAPPER_SLOTS))):
            print(f"self-test with the {name} table, which must fail")
            bad_failed = check(bad_table, timing)
            print(f"self-test: the {name} table fails at {bad_failed} of 7 lane counts")
            if bad_failed == 0:
                failed += 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
