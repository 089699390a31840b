#!/usr/bin/env python3
# ============================================================================
# make_cases.py : testbench case generator for tests/cases
# ============================================================================

import argparse
import filecmp
import os
import random
import shutil
import sys
import tempfile
import time
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ldpc_model as model  # noqa: E402
from ldpc_model import np  # noqa: E402

Z = model.Z
COLUMNS = model.COLUMNS
INFO_COLUMNS = model.INFO_COLUMNS
MAX_READS = model.MAX_READS
SOFT_BEATS = 72
DEC_BEATS = 64
CONFIG_WORDS = 79
ADDRESS_HIGH = 0x5A5A5A

CASES_DIR = os.path.join(model.code_gen.REPO_DIR, "tests", "cases")
RULE = "=" * 76

TABLE_A = model.Channel.table(0.45, 3)
TABLE_B = model.Channel.table(0.50, 2)
CONFIG_A = (2, 8, 7, TABLE_A)

# Hard decisions at full strength: 31 where most of the reads gave 0, else -32
TABLE_HARD = [31 if level < (read + 1) / 2 else -32
              for read in range(1, MAX_READS + 1) for level in range(read + 1)]

# Table B with the lowest bin of read 7 erased. Every channel table gives
# that bin the value of the lowest bin of read 6, so a bit at level 6 steps
# by zero at read 7 unless the table is programmed otherwise.
TABLE_B_ERASED = list(TABLE_B)
TABLE_B_ERASED[model.table_index(7, 7)] = 0


# ----------------------------------------------------------------------------
# Codewords
# ----------------------------------------------------------------------------

class Codeword:
    def __init__(self, code, seed, sigma):
        self.seed = seed
        self.sigma = sigma
        rng = random.Random(seed)
        info = np.array([rng.getrandbits(1) for _ in range(INFO_COLUMNS * Z)], dtype=np.uint8)
        self.bits = code.encode(info)
        noise = np.array([rng.gauss(0.0, sigma) for _ in range(COLUMNS * Z)]).reshape(COLUMNS, Z)
        voltage = 1.0 - 2.0 * self.bits + noise
        self.reads = [model.Channel.read(voltage, n) for n in range(1, MAX_READS + 1)]
        self.tag = 0
        self.last = 0
        self.result = None
        self.note = ""

    def decode(self, code, config):
        self.result = model.decode(code, config, lambda n: self.reads[n - 1])
        return self.result

    def correct(self):
        return bool((self.result.data == self.bits[:INFO_COLUMNS]).all())


def make_config(values):
    offset, pass_budget, read_budget, table = values
    return model.Config(offset, pass_budget, read_budget, table)


def search(code, config, name, wanted, sigmas, accept, limit=400):
    """Return the first seeded codeword whose decode meets accept(result)."""
    base = zlib.crc32(name.encode()) % 100000 * 1000
    for attempt in range(limit):
        sigma = sigmas[attempt % len(sigmas)]
        codeword = Codeword(code, base + attempt, sigma)
        result = codeword.decode(code, config)
        if not result.failed and code.syndrome_weight(result.posterior < 0):
            raise RuntimeError("%s: seed %d stopped on an invalid codeword" % (name, base + attempt))
        if accept(result) and (result.failed or codeword.correct()):
            codeword.note = wanted
            return codeword
    raise RuntimeError("%s: no codeword with %s in %d attempts" % (name, wanted, limit))


def by_reads(code, config, name, reads, sigmas):
    wanted = "one read" if reads == 1 else "%d reads" % reads
    return search(code, config, name, wanted, sigmas,
                  lambda result: not result.failed and result.reads == reads)


READ_SIGMAS = {
    1: (0.38, 0.40),
    2: (0.42, 0.43),
    3: (0.44, 0.45, 0.46),
    4: (0.46, 0.47, 0.48),
    5: (0.47, 0.48, 0.49),
    6: (0.48, 0.49, 0.50),
    7: (0.48, 0.49, 0.50),
}


def reads_run(code, name, config_values, pattern):
    config = make_config(config_values)
    return [by_reads(code, config, "%s/%d" % (name, index), reads, READ_SIGMAS[reads])
            for index, reads in enumerate(pattern)]


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def label(codewords, tags, lasts):
    for codeword, tag, last in zip(codewords, tags, lasts):
        codeword.tag = tag
        codeword.last = last
    return codewords


def run_traffic(code):
    codewords = reads_run(code, "traffic", CONFIG_A, (1, 2, 1, 1, 2, 1))
    tags = (0x11, 0x22, 0x11, 0x33, 0x22, 0x11)
    lasts = (0, 0, 0, 1, 1, 1)
    return CONFIG_A, None, label(codewords, tags, lasts)


def run_backpressure(code):
    codewords = reads_run(code, "backpressure", CONFIG_A, (1, 1, 2, 1))
    return CONFIG_A, None, label(codewords, (0x40,) * 4, (0, 0, 0, 1))


def run_slots(code):
    config = make_config(CONFIG_A)
    codewords = [search(code, config, "slots/%d" % index, "1 read, 7 or 8 iterations",
                        (0.41, 0.42),
                        lambda result: result.reads == 1 and result.iterations >= 7)
                 for index in range(8)]
    tags = (0x51, 0x52) * 4
    lasts = (0,) * 6 + (1, 1)
    return CONFIG_A, None, label(codewords, tags, lasts)


def run_rereads(code):
    values = (2, 4, 7, TABLE_A)
    codewords = reads_run(code, "rereads", values, (4, 2, 7, 3, 6, 5))
    return values, None, label(codewords, (0x61, 0x62) * 3, (0, 0, 0, 0, 1, 1))


def run_uncorrectable(code):
    values = (1, 4, 2, TABLE_HARD)
    config = make_config(values)
    codewords = []
    for index, wanted in enumerate(("good", "failed", "failed", "good", "failed", "failed")):
        name = "uncorrectable/%d" % index
        if wanted == "good":
            codewords.append(by_reads(code, config, name, 1, READ_SIGMAS[1]))
        else:
            codewords.append(search(code, config, name, "read budget spent", (0.52, 0.55),
                                    lambda result: result.failed))
    return values, None, label(codewords, (0x70,) * 6, (0, 0, 0, 0, 0, 1))


def run_config(code):
    first = reads_run(code, "config/a", CONFIG_A, (1, 2, 1))
    values_b = (1, 6, 7, TABLE_B_ERASED)
    config_a = make_config(CONFIG_A)
    config_b = make_config(values_b)
    second = []
    for index, sigmas in enumerate(((0.40,), (0.44,), (0.46,))):
        codeword = search(code, config_b, "config/b%d" % index, "configuration B", sigmas,
                          lambda result: not result.failed)
        under_b = codeword.result
        under_a = Codeword(code, codeword.seed, codeword.sigma).decode(code, config_a)
        if (under_a.reads, under_a.iterations) == (under_b.reads, under_b.iterations):
            codeword.note = "configuration B (same outcome under A)"
        else:
            codeword.note = "configuration B (A gives %d reads, %d iterations)" \
                % (under_a.reads, under_a.iterations)
        second.append(codeword)
    codeword = search(code, config_b, "config/b3", "configuration B, seven reads spent", (0.55,),
                      lambda result: result.failed)
    second.append(codeword)
    codewords = label(first + second, (0x80, 0x80, 0x80, 0x81, 0x81, 0x81, 0x81), (0, 0, 1, 0, 0, 0, 1))
    return CONFIG_A, (values_b, len(first)), codewords


def run_reset(name):
    def build(code):
        codewords = reads_run(code, name, CONFIG_A, (2, 1, 2, 1))
        tag = 0x90 + zlib.crc32(name.encode()) % 16
        return CONFIG_A, None, label(codewords, (tag,) * 4, (0, 0, 0, 1))
    return build


def run_dr2(code):
    """Codewords read once without noise but for one strongly wrong bit."""
    table = list(TABLE_A)
    table[model.table_index(1, 0)] = 31
    table[model.table_index(1, 1)] = -32
    values = (5, 8, 7, table)
    config = make_config(values)
    codewords = []
    for index, (column, bit, value) in enumerate(((5, 7, 0), (131, 20, 1))):
        codeword = Codeword(code, 4200 + index, 0.0)
        while codeword.bits[column, bit] != value:
            codeword = Codeword(code, codeword.seed + 100, 0.0)
        clean = codeword.bits.copy()
        clean[column, bit] ^= 1
        codeword.reads = [clean] + [np.zeros_like(clean)] * (MAX_READS - 1)
        result = codeword.decode(code, config)
        if result.failed or not codeword.correct():
            raise RuntimeError("dr2: codeword %d does not converge" % index)

        # Run the same codeword on for a whole pass budget without stopping
        decoder = model.Decoder(code, config)
        decoder.merge(clean)
        for _ in range(config.pass_budget):
            for layer in range(model.LAYERS):
                decoder.layer(layer, 0)
            decoder.first_iteration = False
        if decoder.longest_agreement >= model.LAYERS:
            raise RuntimeError("dr2: the earlier stop rule fires on codeword %d" % index)
        llr = table[model.table_index(1, 1 - value)]
        codeword.note = ("LLR %d on bit %d of column %d, posterior %+d after decoding, "
                         "earlier rule never fires in %d iterations"
                         % (llr, bit, column, result.posterior[column, bit], config.pass_budget))
        codewords.append(codeword)
    return values, None, label(codewords, (0xD2, 0xD2), (0, 1))


def run_workload(code):
    config = make_config(CONFIG_A)
    codewords = [search(code, config, "workload/%d" % index, "1 read, 8 iterations",
                        (0.415, 0.42, 0.425),
                        lambda result: result.reads == 1 and result.iterations == 8)
                 for index in range(16)]
    tags = tuple(0xA0 + index // 4 for index in range(16))
    lasts = tuple(int(index % 4 == 3) for index in range(16))
    return CONFIG_A, None, label(codewords, tags, lasts)


RUNS = (
    ("traffic", run_traffic,
     "Three interleaved commands, one or two reads each."),
    ("backpressure", run_backpressure,
     "One command of four codewords for stalls on the output and request ports."),
    ("slots", run_slots,
     "Eight long single-read decodes, so that all five slots fill."),
    ("rereads", run_rereads,
     "Codewords that need 2 to 7 reads with a pass budget of 4, so that slots sit at "
     "different read counts at once."),
    ("uncorrectable", run_uncorrectable,
     "Four codewords that spend a read budget of 2, in pairs that decode side by side, "
     "and two that converge. The hard table with offset 1 drives v2c to its lower clamp "
     "while the old message is negative."),
    ("config", run_config,
     "Three codewords under configuration A, then four under configuration B, which "
     "is committed when the pool is empty. The last spends seven reads, and its "
     "table steps bits at level 6 at read 7."),
    ("core_reset", run_reset("core_reset"),
     "Normal codewords, two of them with a second read, for a core reset."),
    ("ring_reset", run_reset("ring_reset"),
     "Normal codewords, two of them with a second read, for a ring reset."),
    ("both_resets", run_reset("both_resets"),
     "Normal codewords, two of them with a second read, for both resets."),
    ("stale", run_reset("stale"),
     "Normal codewords, two of them with a second read, for a stale packet after reset."),
    ("dr2", run_dr2,
     "One wrong bit at full strength among strong neighbours with offset 5, on which "
     "the verified-layer rule converges."),
    ("workload", run_workload,
     "Sixteen codewords that converge in exactly 8 iterations of one pass."),
)


# ----------------------------------------------------------------------------
# File formats
# ----------------------------------------------------------------------------

def column_word(bits):
    return int(sum(int(bit) << lane for lane, bit in enumerate(bits)))


def beat_words(bits, beats):
    words = []
    for beat in range(beats):
        value = 0
        for quarter in range(4):
            value |= column_word(bits[4 * beat + quarter]) << (32 * quarter)
        words.append(value)
    return words


def config_words(first, second, count):
    words = [0] * CONFIG_WORDS
    offset, pass_budget, read_budget, table = first
    words[0:4] = [offset, pass_budget, read_budget, count]
    words[4:39] = [value & 0x3F for value in table]
    if second:
        (offset, pass_budget, read_budget, table), start = second
        words[39] = 1
        words[40:44] = [offset, pass_budget, read_budget, start]
        words[44:79] = [value & 0x3F for value in table]
    return words


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def write_run(folder, first, second, codewords):
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "config.hex"), config_words(first, second, len(codewords)), 8)

    descriptors = []
    reads = []
    data = []
    status = []
    for index, codeword in enumerate(codewords):
        address = (ADDRESS_HIGH << 16) | index
        descriptors.append((address << 24) | (codeword.last << 8) | codeword.tag)
        for read in range(1, MAX_READS + 1):
            if read <= codeword.result.reads:
                reads += beat_words(codeword.reads[read - 1], SOFT_BEATS)
            else:
                reads += [0] * SOFT_BEATS
        data += beat_words(codeword.result.data, DEC_BEATS)
        status.append(codeword.result.status())
    write_lines(os.path.join(folder, "descriptors.hex"), descriptors, 16)
    write_lines(os.path.join(folder, "reads.hex"), reads, 32)
    write_lines(os.path.join(folder, "expected_data.hex"), data, 32)
    write_lines(os.path.join(folder, "expected_status.hex"), status, 8)


# ----------------------------------------------------------------------------
# Read-back check
# ----------------------------------------------------------------------------

def verify_run(code, folder):
    """Decode the run again from its files alone and compare with its expected files."""
    case = model.Case(folder)
    count = case.count
    if len(case.words) != CONFIG_WORDS or len(case.descriptors) != count \
            or len(case.status) != count or len(case.reads) != count * MAX_READS * SOFT_BEATS \
            or len(case.data) != count * DEC_BEATS:
        return ["%s: file lengths do not match %d codewords" % (folder, count)]
    errors = []
    for index in range(count):
        descriptor = case.descriptors[index]
        if descriptor >> 24 & 0xFFFF != index or descriptor >> 40 != ADDRESS_HIGH:
            errors.append("%s: descriptor %d address" % (folder, index))
        result = model.decode(code, case.config(index),
                              lambda read, index=index: case.read(index, read))
        if result.status() != case.status[index] \
                or not (result.data == case.expected_data(index)).all():
            errors.append("%s: codeword %d differs on decoding from the files" % (folder, index))
    return errors


# ----------------------------------------------------------------------------
# README
# ----------------------------------------------------------------------------

def table_rst(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for row in [header] + list(rows):
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        if row is header:
            lines.append(rule)
    lines.append(rule)
    return lines


def config_text(values):
    offset, pass_budget, read_budget, _ = values
    return "offset %d, pass budget %d, read budget %d" % (offset, pass_budget, read_budget)


def table_name(table):
    names = ((TABLE_A, "A"), (TABLE_B, "B"), (TABLE_HARD, "hard"), (TABLE_B_ERASED, "B erased"))
    for known, name in names:
        if list(table) == list(known):
            return name
    return "A with T[1] = 31, -32"


def write_readme(folder, summaries):
    lines = [
        ".. " + RULE,
        ".. README.rst : generated by model/make_cases.py; do not edit",
        ".. " + RULE,
        "",
        "Testbench cases",
        "===============",
        "",
        "Each folder holds the input and expected output of one testbench run, and its",
        "name is the run's +test= name. The file layouts are given in the interface",
        "specification (doc/interface.rst). Every codeword is a random codeword of the",
        "base matrix in model/base_matrix.txt, stored in cells at +1 (bit 0) or -1 (bit 1)",
        "with Gaussian noise of the standard deviation (sigma) listed for it. Read n",
        "compares every cell with threshold n of the following list, and the read bit is",
        "1 below it: %s." % ", ".join("%.1f" % value for value in model.Channel.THRESHOLDS),
        "The expected data and status come from the reference model (model/ldpc_model.py),",
        "and the generator decodes every codeword again from the written files alone.",
        "",
        "Table A holds the quantized LLR of each voltage bin for a sigma of 0.45 at 3 units",
        "per nat, and table B the same for a sigma of 0.50 at 2 units per nat. They are",
        "listed in table order (T[1][0], T[1][1], T[2][0] and so on):",
        "",
        "- table A: %s" % " ".join(str(value) for value in TABLE_A),
        "- table B: %s" % " ".join(str(value) for value in TABLE_B),
        "",
        "The hard table gives 31 where most of a bit's reads were 0 and -32 elsewhere.",
        "Table B erased is table B with T[7][7] = 0.",
        "",
        "In the tables below, iterations count over all passes and clamps is the number of",
        "v2c values that the 7-bit saturation changed. The folders are regenerated with",
        "``python3 model/make_cases.py`` and compared with a fresh run by",
        "``python3 model/make_cases.py --check``.",
        "",
    ]
    for name, purpose, first, second, codewords in summaries:
        lines += [name, "-" * len(name), "", purpose]
        text = "Configuration: %s, table %s." % (config_text(first), table_name(first[3]))
        if second:
            text += " From codeword %d: %s, table %s." % (second[1], config_text(second[0]),
                                                        table_name(second[0][3]))
        lines += [text, ""]
        rows = []
        for index, codeword in enumerate(codewords):
            result = codeword.result
            rows.append(("%d" % index, "0x%02x" % codeword.tag, "%d" % codeword.last,
                         "%.3f" % codeword.sigma, "%d" % codeword.seed, "%d" % result.reads,
                         "%d" % result.iterations, "yes" if result.failed else "no",
                         "%d" % result.v2c_clamps, codeword.note))
        lines += table_rst(("index", "tag", "last", "sigma", "seed", "reads", "iterations",
                            "failed", "clamps", "selected for"), rows)
        lines.append("")
    with open(os.path.join(folder, "README.rst"), "w") as handle:
        handle.write("\n".join(lines))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def generate(folder, code, verify):
    summaries = []
    for name, build, purpose in RUNS:
        started = time.time()
        first, second, codewords = build(code)
        write_run(os.path.join(folder, name), first, second, codewords)
        summaries.append((name, purpose, first, second, codewords))
        description = ", ".join("%d/%d%s" % (c.result.reads, c.result.iterations,
                                            "F" if c.result.failed else "")
                                for c in codewords)
        print("%-13s %5.1f s  reads/iterations: %s" % (name, time.time() - started, description))
    write_readme(folder, summaries)
    if verify:
        errors = []
        for name, _, _ in RUNS:
            errors += verify_run(code, os.path.join(folder, name))
        for error in errors:
            print("error: %s" % error)
        if errors:
            return False
        print("read-back: every codeword decodes from its files to its expected data and status")
    return True


def compare(expected, actual):
    differences = []
    comparison = filecmp.dircmp(expected, actual)
    pending = [(comparison, "")]
    while pending:
        node, prefix = pending.pop()
        differences += [prefix + name for name in node.left_only + node.right_only]
        _, mismatch, errors = filecmp.cmpfiles(node.left, node.right, node.common_files,
                                               shallow=False)
        differences += [prefix + name for name in mismatch + errors]
        for name, child in node.subdirs.items():
            pending.append((child, prefix + name + "/"))
    return sorted(differences)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare")
    parser.add_argument("--output", default=CASES_DIR)
    parser.add_argument("--no-verify", action="store_true",
                        help="skip decoding the written files again")
    args = parser.parse_args()
    code = model.Code()
    started = time.time()

    if args.check:
        with tempfile.TemporaryDirectory(prefix="ldpc_cases_") as folder:
            if not generate(folder, code, not args.no_verify):
                return 1
            differences = compare(args.output, folder)
        for name in differences:
            print("differs: %s" % name)
        print("%s in %.0f s" % ("cases differ" if differences else "cases match",
                                time.time() - started))
        return 1 if differences else 0

    for name, _, _ in RUNS:
        shutil.rmtree(os.path.join(args.output, name), ignore_errors=True)
    os.makedirs(args.output, exist_ok=True)
    if not generate(args.output, code, not args.no_verify):
        return 1
    print("wrote %s in %.0f s" % (os.path.relpath(args.output, model.code_gen.REPO_DIR),
                                  time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main())
