"""Quasi-cyclic LDPC code and layered decoder"""

import argparse
import sys
from pathlib import Path

import numpy as np

CIRCULANT = 32
BLOCK_COLUMNS = 16
INFO_COLUMNS = 8
LAYERS = 8
ROW_WEIGHT = 8
ITERATIONS = 2
OFFSET = 1
DEPTH = 5
FORWARD_ENTRIES = 2
MAGNITUDE_MAX = 62

# Circulant offsets by block row, -1 for a zero block
BASE = np.array([
    [5, 20, 15, 28, 24, -1, 28, 13, 0, -1, -1, -1, -1, -1, -1, -1],
    [12, 25, 5, 5, 26, 29, -1, -1, 0, 0, -1, -1, -1, -1, -1, -1],
    [-1, -1, 19, 25, 3, 19, 9, 16, -1, 0, 0, -1, -1, -1, -1, -1],
    [-1, 1, -1, 15, 14, 4, 2, 29, -1, -1, 0, 0, -1, -1, -1, -1],
    [26, 21, -1, -1, 30, 22, 30, 6, -1, -1, -1, 0, 0, -1, -1, -1],
    [17, 5, 11, 25, -1, 20, -1, 23, -1, -1, -1, -1, 0, 0, -1, -1],
    [21, 6, 13, 5, -1, -1, 20, 7, -1, -1, -1, -1, -1, 0, 0, -1],
    [12, -1, 3, -1, 18, 25, 27, 21, -1, -1, -1, -1, -1, -1, 0, 0],
])

# Block row of each layer, in decoding order
LAYER_ROWS = (0, 2, 4, 6, 1, 3, 5, 7)

# Block columns of each layer in read order and in write order
READ_ORDER = (
    (1, 3, 8, 6, 7, 4, 2, 0),
    (9, 10, 5, 6, 7, 2, 3, 4),
    (12, 11, 0, 1, 5, 7, 4, 6),
    (3, 14, 13, 2, 7, 6, 1, 0),
    (9, 8, 4, 5, 0, 2, 3, 1),
    (6, 11, 10, 7, 1, 5, 4, 3),
    (12, 2, 0, 13, 1, 3, 5, 7),
    (14, 4, 15, 6, 7, 5, 2, 0),
)
WRITE_ORDER = (
    (6, 7, 2, 3, 4, 1, 8, 0),
    (5, 7, 4, 6, 2, 3, 9, 10),
    (7, 6, 1, 0, 12, 4, 11, 5),
    (0, 2, 3, 1, 7, 6, 14, 13),
    (1, 5, 4, 3, 9, 8, 2, 0),
    (1, 3, 5, 7, 6, 4, 10, 11),
    (7, 5, 2, 0, 1, 13, 3, 12),
    (6, 7, 4, 2, 0, 14, 5, 15),
)

LANE = np.arange(CIRCULANT)


def layer_offset(layer, column):
    return int(BASE[LAYER_ROWS[layer], column])


def visits(last_pass):
    # Two decoding iterations, then in a last pass one sweep of reads only
    count = ITERATIONS * LAYERS + (LAYERS if last_pass else 0)
    return range(count)


def difference_entries(read_order=READ_ORDER, write_order=WRITE_ORDER):
    """Storage entry of each read slot's difference, by decoding visit.

    The first visit stores slot k in entry k. In every later visit slot k
    takes the entry that the previous layer's write position k has just
    freed, so that eight entries hold the differences of two layers.
    """
    entries = [list(range(ROW_WEIGHT))]
    for visit in range(1, ITERATIONS * LAYERS):
        layer = (visit - 1) % LAYERS
        freed = [entries[-1][read_order[layer].index(column)] for column in write_order[layer]]
        entries.append(freed)
    return entries


def encode(info):
    # Solve the dual-diagonal parity part row by row
    info = np.asarray(info, dtype=np.int64).reshape(INFO_COLUMNS, CIRCULANT)
    code = np.zeros((BLOCK_COLUMNS, CIRCULANT), dtype=np.int64)
    code[:INFO_COLUMNS] = info
    parity = np.zeros(CIRCULANT, dtype=np.int64)
    for row in range(LAYERS):
        syndrome = np.zeros(CIRCULANT, dtype=np.int64)
        for column in range(INFO_COLUMNS):
            offset = BASE[row, column]
            if offset >= 0:
                syndrome ^= info[column, (LANE + offset) % CIRCULANT]
        parity = parity ^ syndrome if row else syndrome
        code[INFO_COLUMNS + row] = parity
    return code.reshape(-1)


def check_parities(bits):
    # One parity a check, 1 where the check is unsatisfied
    bits = np.asarray(bits, dtype=np.int64).reshape(BLOCK_COLUMNS, CIRCULANT)
    checks = np.zeros((LAYERS, CIRCULANT), dtype=np.int64)
    for row in range(LAYERS):
        for column in range(BLOCK_COLUMNS):
            offset = BASE[row, column]
            if offset >= 0:
                checks[row] ^= bits[column, (LANE + offset) % CIRCULANT]
    return checks


def unsatisfied_checks(bits):
    return int(check_parities(bits).sum())


def hard_decisions(posteriors):
    return (np.asarray(posteriors).reshape(-1) < 0).astype(np.int64)


def post_sat(value):
    return np.clip(value, -128, 127)


def magnitude(difference):
    # Offset magnitude, min(|Q|, 63) - 1 floored at 0
    return np.clip(np.where(difference < 0, -difference - 1, difference - 1), 0, MAGNITUDE_MAX)


def message(state, slot):
    mag = np.where(state["index"] == slot, state["min2"], state["min1"])
    sign = state["product"] ^ state["signs"][slot]
    return np.where(sign == 1, -mag, mag)


def zero_state():
    zero = np.zeros(CIRCULANT, dtype=np.int64)
    return {"min1": zero, "min2": zero, "index": zero,
            "signs": np.zeros((ROW_WEIGHT, CIRCULANT), dtype=np.int64), "product": zero}


def pack_state(state):
    # Check word bits: min1 5:0, min2 11:6, index 14:12, signs 22:15, product 23
    word = state["min1"] | state["min2"] << 6 | state["index"] << 12 | state["product"] << 23
    for slot in range(ROW_WEIGHT):
        word = word | state["signs"][slot] << (15 + slot)
    return [int(value) for value in word]


def state_words(state):
    # Four checks a 96-bit word, lane 4w + i in bits 24i + 23 to 24i
    checks = pack_state(state)
    words = []
    for word in range(ROW_WEIGHT):
        value = 0
        for i in range(4):
            value |= checks[4 * word + i] << (24 * i)
        words.append(value)
    return words


def layer_update(posteriors, layer, old_state, sweep):
    differences = []
    minimum1 = minimum2 = index = None
    signs = np.zeros((ROW_WEIGHT, CIRCULANT), dtype=np.int64)
    product = np.zeros(CIRCULANT, dtype=np.int64)

    # Subtract the old message and search the two smallest magnitudes
    for slot, column in enumerate(READ_ORDER[layer]):
        positions = (LANE + layer_offset(layer, column)) % CIRCULANT
        difference = posteriors[column, positions]
        if old_state is not None and not sweep:
            difference = difference - message(old_state, slot)
        mag = magnitude(difference)
        sign = (difference < 0).astype(np.int64)
        if slot == 0:
            minimum1 = mag
            minimum2 = np.full(CIRCULANT, MAGNITUDE_MAX)
            index = np.zeros(CIRCULANT, dtype=np.int64)
        else:
            lower = mag < minimum1
            second = ~lower & (mag < minimum2)
            minimum2 = np.where(lower, minimum1, np.where(second, mag, minimum2))
            minimum1 = np.where(lower, mag, minimum1)
            index = np.where(lower, slot, index)
        signs[slot] = sign
        product = product ^ sign
        differences.append(difference)
    state = {"min1": minimum1, "min2": minimum2, "index": index, "signs": signs, "product": product}
    if sweep:
        return state, []

    # Add the new message back, saturate and write in write order
    updated = {}
    for slot, column in enumerate(READ_ORDER[layer]):
        positions = (LANE + layer_offset(layer, column)) % CIRCULANT
        total = differences[slot] + message(state, slot)
        assert total.min() >= -256 and total.max() <= 255
        posteriors[column, positions] = post_sat(total)
        updated[column] = posteriors[column].copy()
    writes = [(column, updated[column]) for column in WRITE_ORDER[layer]]
    return state, writes


def decode(initial, last_pass=True):
    """Run one decoder start on 16 x 32 posteriors.

    Returns a dict with the final posteriors, every write as
    (visit, position, column, 32 posteriors), every check-state word
    written as (address, 96-bit value), and in a last pass the parity
    result of the sweep.
    """
    posteriors = np.array(initial, dtype=np.int64).reshape(BLOCK_COLUMNS, CIRCULANT)
    assert posteriors.min() >= -128 and posteriors.max() <= 127
    states = [None] * LAYERS
    writes = []
    state_writes = []
    layer_posteriors = []
    parities = np.zeros((LAYERS, CIRCULANT), dtype=np.int64)
    for visit in visits(last_pass):
        layer = visit % LAYERS
        iteration = visit // LAYERS
        sweep = iteration == ITERATIONS
        old_state = states[layer] if iteration == 1 else None
        state, layer_writes = layer_update(posteriors, layer, old_state, sweep)
        if sweep:
            parities[LAYER_ROWS[layer]] = state["product"]
            continue
        if iteration == 0:
            states[layer] = state
            for word, value in enumerate(state_words(state)):
                state_writes.append((ROW_WEIGHT * layer + word, value))
        for position, (column, values) in enumerate(layer_writes):
            writes.append((visit, position, column, values))
        layer_posteriors.append(posteriors.copy())
    result = {"posteriors": posteriors, "writes": writes, "state_writes": state_writes,
              "layer_posteriors": layer_posteriors, "parity_fail": 0, "unsatisfied": 0}
    if last_pass:
        count = int(parities.sum())
        assert count == unsatisfied_checks(hard_decisions(posteriors))
        result["unsatisfied"] = min(count, 255)
        result["parity_fail"] = int(count > 0)
    return result


def pack_word(values):
    word = 0
    for position, value in enumerate(values):
        word |= (int(value) & 0xFF) << (8 * position)
    return word


def channel_llrs(code, ebn0_db, scale, rng):
    # BPSK with bit 0 sent as +1, LLR 2y/sigma^2 in units of 1/scale
    variance = 1.0 / (2 * 0.5 * 10 ** (ebn0_db / 10))
    received = 1 - 2 * np.asarray(code) + rng.normal(0, np.sqrt(variance), len(code))
    return np.clip(np.round(2 * received / variance * scale), -128, 127).astype(np.int64)


CASES = (
    # name, Eb/N0 in dB, LLR scale, last pass
    ("clean", 5.0, 2.0, 1),
    ("moderate", 2.5, 2.0, 1),
    ("weak", 1.5, 2.0, 1),
    ("failing", 0.0, 2.0, 1),
    ("saturating", 3.0, 24.0, 1),
    ("middle_pass", 2.0, 2.0, 0),
)


def write_cases(directory, seed):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(seed)
    header = f"// Generated by model/ldpc.py cases --seed {seed}\n"
    names = []
    for name, ebn0, scale, last_pass in CASES:
        print(f"case {name}: Eb/N0 {ebn0} dB, scale {scale}, last pass {last_pass}")
        info = rng.integers(0, 2, INFO_COLUMNS * CIRCULANT)
        code = encode(info)
        llrs = channel_llrs(code, ebn0, scale, rng)
        if name == "saturating":
            # Put the extreme codes at known places, agreeing with the code bits
            llrs[0:512:7] = np.where(code[0:512:7] == 0, 127, -128)
        initial = llrs.reshape(BLOCK_COLUMNS, CIRCULANT)
        result = decode(initial, bool(last_pass))
        with open(directory / f"{name}.post", "w") as out:
            out.write(header)
            for column in range(BLOCK_COLUMNS):
                out.write(f"{pack_word(initial[column]):064x}\n")
        with open(directory / f"{name}.writes", "w") as out:
            out.write(header)
            for visit, position, column, values in result["writes"]:
                out.write(f"{column:02x}{pack_word(values):064x}\n")
        with open(directory / f"{name}.state", "w") as out:
            out.write(header)
            for address, value in result["state_writes"]:
                out.write(f"{address:02x}{value:024x}\n")
        with open(directory / f"{name}.result", "w") as out:
            out.write(header)
            flags = last_pass << 9 | result["parity_fail"] << 8 | result["unsatisfied"]
            out.write(f"{flags:03x}\n")
        errors = int((hard_decisions(result["posteriors"]) != code).sum())
        print(f"  unsatisfied {result['unsatisfied']}, bit errors {errors}, "
              f"channel errors {int((hard_decisions(llrs) != code).sum())}")
        names.append(name)
    with open(directory / "cases.txt", "w") as out:
        out.write(header.replace("//", "#"))
        out.write("\n".join(names) + "\n")


def table_rows(name, width, rows):
    # One row a line, its last entry first as in a packed array
    lines = [f"  localparam logic [{ROW_WEIGHT - 1}:0][{width - 1}:0] {name} [{len(rows)}] = '{{"]
    for layer, row in enumerate(rows):
        separator = "," if layer + 1 < len(rows) else ""
        lines.append("    {" + ", ".join(reversed(row)) + "}" + separator)
    return lines + ["  };"]


def write_table(directory):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    read_rows = [[f"{{4'd{column}, 5'd{layer_offset(layer, column)}}}" for column in READ_ORDER[layer]]
                 for layer in range(LAYERS)]
    write_rows = [[f"{{4'd{column}, 3'd{READ_ORDER[layer].index(column)}, 5'd{layer_offset(layer, column)}}}"
                   for column in WRITE_ORDER[layer]] for layer in range(LAYERS)]
    entries = difference_entries()
    entry_rows = [[f"3'd{entries[visit][READ_ORDER[visit % LAYERS].index(column)]}"
                   for column in WRITE_ORDER[visit % LAYERS]] for visit in range(ITERATIONS * LAYERS)]
    lines = ["// Decoder code tables", "// Generated by model/ldpc.py table; do not edit", "",
             "module prx_ldpc_code (",
             "  input  logic [2:0]       read_layer,",
             "  output logic [7:0][8:0]  read_row,",
             "  output logic [7:0][8:0]  first_read_row,",
             "  input  logic [2:0]       write_layer,",
             "  output logic [7:0][11:0] write_row,",
             "  input  logic [3:0]       entry_visit,",
             "  output logic [7:0][2:0]  entry_row",
             ");", "",
             "  // Read order: column and circulant offset of each slot, slot 7 first"]
    lines += table_rows("READ_ROWS", 9, read_rows)
    lines += ["", "  // Write order: column, its read slot and its circulant offset, position 7 first"]
    lines += table_rows("WRITE_ROWS", 12, write_rows)
    lines += ["", "  // Stored difference entry of each write position by visit, position 7 first"]
    lines += table_rows("ENTRY_ROWS", 3, entry_rows)
    lines += ["",
              "  assign read_row = READ_ROWS[read_layer];",
              "  assign first_read_row = READ_ROWS[0];",
              "  assign write_row = WRITE_ROWS[write_layer];",
              "  assign entry_row = ENTRY_ROWS[entry_visit];",
              "", "endmodule", ""]
    (directory / "prx_ldpc_code.sv").write_text("\n".join(lines))
    print(f"wrote the code table to {directory}")


def self_check(seed):
    rng = np.random.default_rng(seed)
    for trial in range(20):
        info = rng.integers(0, 2, INFO_COLUMNS * CIRCULANT)
        code = encode(info)
        if unsatisfied_checks(code) != 0:
            print(f"FAIL: codeword {trial} leaves unsatisfied checks")
            return 1
        if not np.array_equal(code[:INFO_COLUMNS * CIRCULANT], info):
            print(f"FAIL: codeword {trial} is not systematic")
            return 1
    print("PASS: 20 codewords satisfy all 256 checks")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=("cases", "table", "check"))
    parser.add_argument("--seed", type=int, default=2)
    parser.add_argument("--out", default="tests/cases/ldpc")
    args = parser.parse_args()
    if args.command == "cases":
        write_cases(args.out, args.seed)
        return 0
    if args.command == "table":
        write_table(args.out)
        return 0
    return self_check(args.seed)


if __name__ == "__main__":
    sys.exit(main())
