#!/usr/bin/env python3
# ============================================================================
# code_gen.py : base matrix, bank frame and code package generator
# ============================================================================

import argparse
import os
import random
import sys

SEED = 20260411
Z = 32
LAYERS = 32
CIRCULANTS = 36
COLUMNS = 288
INFO_COLUMNS = 256
COLUMN_WEIGHT = 4
PAIRS = 6
FRAME = 88
DECODER_STRIDE = 22
LEVEL_DELAY = 9
GAP = 11
DECODER_COUNTS = (2, 3, 4)

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
REPO_DIR = os.path.dirname(MODEL_DIR)
MATRIX_PATH = os.path.join(MODEL_DIR, "base_matrix.txt")
PACKAGE_PATH = os.path.join(REPO_DIR, "rtl", "ldpc_code_pkg.sv")

RULE = "=" * 76


class CodeError(Exception):
    pass


# ----------------------------------------------------------------------------
# Base matrix construction
# ----------------------------------------------------------------------------

def place_columns(rng):
    """Return the four block rows of every block column."""
    per_residue = COLUMNS // PAIRS
    row_quota = CIRCULANTS // PAIRS
    rows_of = [None] * COLUMNS
    pair_count = [[0] * LAYERS for _ in range(LAYERS)]
    for residue in range(PAIRS):
        capacity = [row_quota] * LAYERS
        columns = list(range(residue, COLUMNS, PAIRS))
        rng.shuffle(columns)
        for column in columns:
            chosen = []
            for _ in range(COLUMN_WEIGHT):
                candidates = [row for row in range(LAYERS)
                              if capacity[row] > 0 and row not in chosen]

                # Fullest rows first, then the least used row pairs.
                def score(row):
                    overlap = sum(pair_count[row][other] for other in chosen)
                    return (-capacity[row], overlap, rng.random())

                row = min(candidates, key=score)
                chosen.append(row)
                capacity[row] -= 1
            for a in chosen:
                for b in chosen:
                    if a != b:
                        pair_count[a][b] += 1
            rows_of[column] = sorted(chosen)
        assert len(columns) == per_residue and not any(capacity)
    return rows_of


def assign_shifts(rng, rows_of):
    """Pick shifts so that no two block columns close a lifted 4-cycle."""
    used = {}
    shifts = {}
    for column in range(COLUMNS):
        rows = rows_of[column]
        chosen = {}
        for row in rows:
            options = []
            for shift in range(Z):
                legal = True
                for other, other_shift in chosen.items():
                    key = (min(row, other), max(row, other))
                    difference = (shift - other_shift) % Z
                    if row > other:
                        difference = (-difference) % Z
                    if difference in used.get(key, ()):
                        legal = False
                        break
                if legal:
                    options.append(shift)
            if not options:
                raise CodeError("no legal shift for column %d" % column)
            chosen[row] = rng.choice(options)
        for a in rows:
            for b in rows:
                if a < b:
                    used.setdefault((a, b), set()).add((chosen[a] - chosen[b]) % Z)
        for row in rows:
            shifts[(row, column)] = chosen[row]
    return shifts


def build_layers(rows_of, shifts):
    """List each layer's circulants so that circulant k lies in pair k mod 6."""
    layers = []
    for layer in range(LAYERS):
        by_residue = [[] for _ in range(PAIRS)]
        for column in range(COLUMNS):
            if layer in rows_of[column]:
                by_residue[column % PAIRS].append(column)
        entries = []
        for index in range(CIRCULANTS // PAIRS):
            for residue in range(PAIRS):
                group = by_residue[residue]
                column = group[index] if index < len(group) else -1
                entries.append((column, shifts.get((layer, column), 0)))
        layers.append(entries)
    return layers


def generate(seed):
    rng = random.Random(seed)
    for attempt in range(1, 51):
        rows_of = place_columns(rng)
        try:
            shifts = assign_shifts(rng, rows_of)
        except CodeError:
            continue
        layers = build_layers(rows_of, shifts)
        if not check_structure(layers) and not check_four_cycles(layers) \
                and not check_parity(layers)[0]:
            return layers, attempt
    raise CodeError("no valid matrix within 50 attempts")


# ----------------------------------------------------------------------------
# Derived tables
# ----------------------------------------------------------------------------

def column_layers(layers):
    result = [[] for _ in range(COLUMNS)]
    for layer, entries in enumerate(layers):
        for column, _ in entries:
            if 0 <= column < COLUMNS:
                result[column].append(layer)
    return [sorted(rows) for rows in result]


def edge_index(layers):
    """Rank of each layer among the four layers of its column."""
    by_column = column_layers(layers)
    return [[by_column[column].index(layer) for column, _ in entries]
            for layer, entries in enumerate(layers)]


def parity_rows(layers):
    """Each check as an integer bit set over the 9,216 bit positions."""
    rows = []
    for entries in layers:
        for check in range(Z):
            bits = 0
            for column, shift in entries:
                bits |= 1 << (column * Z + (check + shift) % Z)
            rows.append(bits)
    return rows


def gf2_rank(vectors):
    pivots = {}
    rank = 0
    for vector in vectors:
        while vector:
            top = vector.bit_length() - 1
            if top not in pivots:
                pivots[top] = vector
                rank += 1
                break
            vector ^= pivots[top]
    return rank


# ----------------------------------------------------------------------------
# Rule checks
# ----------------------------------------------------------------------------

def check_structure(layers):
    errors = []
    if len(layers) != LAYERS:
        errors.append("%d layers" % len(layers))
    for layer, entries in enumerate(layers):
        if len(entries) != CIRCULANTS:
            errors.append("layer %d has %d circulants" % (layer, len(entries)))
        columns = [column for column, _ in entries]
        if len(set(columns)) != len(columns):
            errors.append("layer %d repeats a block column" % layer)
        for k, (column, shift) in enumerate(entries):
            if not 0 <= column < COLUMNS:
                errors.append("layer %d circulant %d has column %d" % (layer, k, column))
            elif column % PAIRS != k % PAIRS:
                errors.append("layer %d circulant %d: column %d not in pair %d"
                              % (layer, k, column, k % PAIRS))
            if not 0 <= shift < Z:
                errors.append("layer %d circulant %d has shift %d" % (layer, k, shift))
    for column, rows in enumerate(column_layers(layers)):
        if len(rows) != COLUMN_WEIGHT:
            errors.append("column %d has weight %d" % (column, len(rows)))
    return errors


def check_four_cycles(layers):
    errors = []
    shift_of = {}
    for layer, entries in enumerate(layers):
        for column, shift in entries:
            shift_of[(layer, column)] = shift
    by_column = column_layers(layers)
    seen = {}
    for column in range(COLUMNS):
        rows = by_column[column]
        for i, a in enumerate(rows):
            for b in rows[i + 1:]:
                difference = (shift_of[(a, column)] - shift_of[(b, column)]) % Z
                key = (a, b, difference)
                if key in seen:
                    errors.append("4-cycle: columns %d and %d in layers %d and %d"
                                  % (seen[key], column, a, b))
                else:
                    seen[key] = column
    return errors


def check_parity(layers):
    """Return (errors, surplus bit) for the parity part of the code."""
    rows = parity_rows(layers)
    first_parity = INFO_COLUMNS * Z
    parity_mask = (1 << (COLUMNS * Z)) - (1 << first_parity)
    full_rank = gf2_rank(rows)
    parity_vectors = [(row & parity_mask) >> first_parity for row in rows]
    parity_rank = gf2_rank(parity_vectors)
    target = LAYERS * Z - 1
    errors = []
    if full_rank != target:
        errors.append("rank of the parity-check matrix is %d, not %d" % (full_rank, target))
    if parity_rank != target:
        errors.append("rank of the parity part is %d, not %d" % (parity_rank, target))
        return errors, None

    # Surplus bit: the lowest parity position whose removal keeps the rank.
    width = (COLUMNS - INFO_COLUMNS) * Z
    for position in range(width):
        keep = ~(1 << position)
        if gf2_rank([vector & keep for vector in parity_vectors]) == target:
            return errors, first_parity + position
    errors.append("no parity position can be fixed at zero")
    return errors, None


def frame_usage(decoders, delta=LEVEL_DELAY, gap=GAP):
    """Macro requests per frame cycle: (pair, macro) with macro 0 posterior, 1 level."""
    usage = [[] for _ in range(FRAME)]
    write_start = CIRCULANTS + gap
    for decoder in range(decoders):
        for frame in range(FRAME):
            j = (frame - DECODER_STRIDE * decoder) % FRAME
            if j < CIRCULANTS:
                usage[frame].append((decoder, j % PAIRS, 0))
                usage[frame].append((decoder, j % PAIRS, 1))
            if delta <= j < CIRCULANTS + delta:
                usage[frame].append((decoder, (j - delta) % PAIRS, 1))
            if write_start <= j < write_start + CIRCULANTS:
                usage[frame].append((decoder, (j - write_start) % PAIRS, 0))
    return usage


def free_pairs(usage_at_frame):
    busy = {pair for _, pair, _ in usage_at_frame}
    return [pair for pair in range(PAIRS) if pair not in busy]


def check_frame(decoders, delta=LEVEL_DELAY, gap=GAP):
    errors = []
    usage = frame_usage(decoders, delta, gap)
    for frame in range(FRAME):
        macros = [(pair, macro) for _, pair, macro in usage[frame]]
        for pair, macro in sorted(set(macros)):
            if macros.count((pair, macro)) > 1:
                errors.append("%d decoders, frame %d: %s macro of pair %d asked twice"
                              % (decoders, frame, ("posterior", "level")[macro], pair))
        if len(free_pairs(usage[frame])) < 2:
            errors.append("%d decoders, frame %d: %d free pairs"
                          % (decoders, frame, len(free_pairs(usage[frame]))))
    return errors


def slot_table(decoders):
    """Pair per frame cycle for the soft-read path and the output unit."""
    usage = frame_usage(decoders)
    soft, out = [], []
    for frame in range(FRAME):
        free = free_pairs(usage[frame])
        soft.append(free[frame % len(free)])
        out.append(free[(frame + 1) % len(free)])
    return soft, out


def check_slot_table(decoders):
    errors = []
    usage = frame_usage(decoders)
    soft, out = slot_table(decoders)
    for frame in range(FRAME):
        busy = {pair for _, pair, _ in usage[frame]}
        if soft[frame] == out[frame]:
            errors.append("%d decoders, frame %d: both masters on pair %d"
                          % (decoders, frame, soft[frame]))
        if soft[frame] in busy or out[frame] in busy:
            errors.append("%d decoders, frame %d: slot table pair is busy" % (decoders, frame))
    for pair in range(PAIRS):
        if pair not in soft or pair not in out:
            errors.append("%d decoders: pair %d never offered" % (decoders, pair))
    return errors


def check_all(layers):
    errors = check_structure(layers)
    surplus = None
    if not errors:
        errors += check_four_cycles(layers)
        parity_errors, surplus = check_parity(layers)
        errors += parity_errors
    for decoders in DECODER_COUNTS:
        errors += check_frame(decoders)
        errors += check_slot_table(decoders)
    return errors, surplus


# ----------------------------------------------------------------------------
# Self-test on corrupted inputs
# ----------------------------------------------------------------------------

def self_test(layers):
    cases = []

    # Pair rule
    bad = [list(entries) for entries in layers]
    bad[0][0], bad[0][1] = bad[0][1], bad[0][0]
    cases.append(("circulant listed in the wrong pair", check_structure(bad)))

    # Column weight
    bad = [list(entries) for entries in layers]
    present = {column for column, _ in bad[0]}
    spare = next(column for column in range(0, COLUMNS, PAIRS) if column not in present)
    bad[0][0] = (spare, bad[0][0][1])
    cases.append(("column weight changed", check_structure(bad)))

    # Lifted 4-cycle
    bad = [list(entries) for entries in layers]
    by_column = column_layers(layers)
    shared = None
    for first in range(COLUMNS):
        for second in range(first + 1, COLUMNS):
            common = sorted(set(by_column[first]) & set(by_column[second]))
            if len(common) >= 2:
                shared = (first, second, common[0], common[1])
                break
        if shared:
            break
    first, second, a, b = shared
    shift = {}
    for layer in (a, b):
        for k, (column, value) in enumerate(bad[layer]):
            shift[(layer, column)] = (k, value)
    k_b2, _ = shift[(b, second)]
    closing = (shift[(a, second)][1] - shift[(a, first)][1] + shift[(b, first)][1]) % Z
    bad[b][k_b2] = (second, closing)
    cases.append(("4-cycle closed by one shift", check_four_cycles(bad)))

    # Parity rank
    bad = [list(entries) for entries in layers]
    for entries in bad:
        for k, (column, value) in enumerate(entries):
            if column >= INFO_COLUMNS:
                entries[k] = (column, 0)
    cases.append(("parity shifts all zero", check_parity(bad)[0]))

    # Frame depths
    cases.append(("level write delay 8", check_frame(4, delta=8)))
    cases.append(("gap of 10 cycles", check_frame(4, gap=10)))

    passed = True
    for name, errors in cases:
        caught = bool(errors)
        passed &= caught
        print("self-test %-36s %s (%s)" % (name, "caught" if caught else "MISSED",
                                           errors[0] if errors else "no error"))
    return passed


# ----------------------------------------------------------------------------
# Output files
# ----------------------------------------------------------------------------

def write_matrix(layers, surplus, attempt, path=MATRIX_PATH):
    lines = [
        "# " + RULE,
        "# base_matrix.txt : generated by model/code_gen.py; do not edit",
        "# " + RULE,
        "",
        "seed %d" % SEED,
        "attempt %d" % attempt,
        "surplus %d" % surplus,
        "",
    ]
    for layer, entries in enumerate(layers):
        pairs = " ".join("%3d:%-2d" % entry for entry in entries)
        lines.append("layer %2d  %s" % (layer, pairs.rstrip()))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_matrix(path=MATRIX_PATH):
    """Return (layers, surplus bit) from base_matrix.txt."""
    layers = []
    surplus = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "surplus":
                surplus = int(words[1])
            elif words[0] == "layer":
                entries = [tuple(int(value) for value in word.split(":"))
                           for word in words[2:]]
                layers.append(entries)
    return layers, surplus


def write_package(layers, path=PACKAGE_PATH):
    edges = edge_index(layers)
    by_column = column_layers(layers)
    out = []
    out.append("// " + RULE)
    out.append("// ldpc_code_pkg.sv : code tables, generated by model/code_gen.py; do not edit")
    out.append("// " + RULE)
    out.append("")
    out.append("package ldpc_code_pkg;")
    out.append("")

    # code_entry
    out.append("  // Circulant 36*L+k as {edge, shift, column}")
    out.append("  function automatic logic [15:0] code_entry(input logic [10:0] index);")
    out.append("    logic [15:0] entry;")
    out.append("    case (index)")
    for layer, entries in enumerate(layers):
        for k, (column, shift) in enumerate(entries):
            index = CIRCULANTS * layer + k
            value = (edges[layer][k] << 14) | (shift << 9) | column
            out.append("      11'd%-4d : entry = 16'h%04x;" % (index, value))
    out.append("      default  : entry = 16'h0000;")
    out.append("    endcase")
    out.append("    return entry;")
    out.append("  endfunction")
    out.append("")

    # column_layers
    out.append("  // Layers of a block column as {l3, l2, l1, l0}, ascending")
    out.append("  function automatic logic [19:0] column_layers(input logic [8:0] column);")
    out.append("    logic [19:0] rows;")
    out.append("    case (column)")
    for column, rows in enumerate(by_column):
        value = 0
        for rank, layer in enumerate(rows):
            value |= layer << (5 * rank)
        out.append("      9'd%-3d : rows = 20'h%05x;" % (column, value))
    out.append("      default : rows = 20'h00000;")
    out.append("    endcase")
    out.append("    return rows;")
    out.append("  endfunction")
    out.append("")

    # slot_table_pair
    out.append("  // Bank pair of the soft-read path or output unit per frame cycle; 7 is none")
    out.append("  function automatic logic [2:0] slot_table_pair(")
    out.append("    input logic [1:0] decoders_minus_2,")
    out.append("    input logic       master_is_out,")
    out.append("    input logic [6:0] frame")
    out.append("  );")
    out.append("    logic [2:0] pair;")
    out.append("    case ({decoders_minus_2, master_is_out, frame})")
    for decoders in DECODER_COUNTS:
        soft, out_pairs = slot_table(decoders)
        for master, table in ((0, soft), (1, out_pairs)):
            for frame, pair in enumerate(table):
                out.append("      {2'd%d, 1'b%d, 7'd%-2d} : pair = 3'd%d;"
                           % (decoders - 2, master, frame, pair))
    out.append("      default             : pair = 3'd7;")
    out.append("    endcase")
    out.append("    return pair;")
    out.append("  endfunction")
    out.append("")
    out.append("endpackage")
    with open(path, "w") as handle:
        handle.write("\n".join(out) + "\n")


def print_frame(decoders):
    usage = frame_usage(decoders)
    counts = [len(free_pairs(usage[frame])) for frame in range(FRAME)]
    print("frame, %d decoders: no double request, free pairs per cycle %d to %d"
          % (decoders, min(counts), max(counts)))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Generate and check the LDPC code tables.")
    parser.add_argument("--check", action="store_true",
                        help="check the committed base matrix only")
    parser.add_argument("--self-test", action="store_true",
                        help="show that every rule check fails on a corrupted input")
    args = parser.parse_args()

    if args.check or args.self_test:
        layers, surplus = read_matrix()
    else:
        layers, attempt = generate(SEED)

    errors, derived_surplus = check_all(layers)
    for error in errors[:20]:
        print("error: %s" % error)
    if errors:
        print("%d rule violations" % len(errors))
        return 1
    print("base matrix: %d layers x %d circulants, column weight %d, no 4-cycle, "
          "parity rank %d, surplus bit %d"
          % (LAYERS, CIRCULANTS, COLUMN_WEIGHT, LAYERS * Z - 1, derived_surplus))
    for decoders in DECODER_COUNTS:
        print_frame(decoders)

    if args.self_test:
        return 0 if self_test(layers) else 1
    if args.check:
        if surplus != derived_surplus:
            print("error: surplus bit %s in the file, %d derived" % (surplus, derived_surplus))
            return 1
        return 0

    write_matrix(layers, derived_surplus, attempt)
    write_package(layers)
    print("attempt %d; wrote %s and %s" % (attempt, os.path.relpath(MATRIX_PATH, REPO_DIR),
                                           os.path.relpath(PACKAGE_PATH, REPO_DIR)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
