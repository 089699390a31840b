#!/usr/bin/env python3
# ============================================================================
# ldpc_model.py : bit-exact reference model of the decoder pool
# ============================================================================

import argparse
import math
import os
import random
import sys
import time
import zlib

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import code_gen  # noqa: E402

Z = code_gen.Z
LAYERS = code_gen.LAYERS
CIRCULANTS = code_gen.CIRCULANTS
COLUMNS = code_gen.COLUMNS
INFO_COLUMNS = code_gen.INFO_COLUMNS
MAX_READS = 7
TABLE_ENTRIES = 35
FULL_MASK = (1 << LAYERS) - 1


def table_index(read, level):
    return read * (read + 1) // 2 - 1 + level


def sat(value, bits):
    low = -(1 << (bits - 1))
    return np.clip(value, low, -low - 1)


# ----------------------------------------------------------------------------
# Code tables
# ----------------------------------------------------------------------------

class Code:
    def __init__(self, path=code_gen.MATRIX_PATH):
        self.path = path
        layers, self.surplus = code_gen.read_matrix(path)
        self.column = np.array([[c for c, _ in entries] for entries in layers])
        self.shift = np.array([[s for _, s in entries] for entries in layers])
        self.edge = np.array(code_gen.edge_index(layers))
        by_column = code_gen.column_layers(layers)
        self.column_mask = np.array([sum(1 << layer for layer in rows) for rows in by_column],
                                    dtype=np.int64)

        # Lane j of circulant k reads bit (j + s) mod 32 of its column
        lanes = np.arange(Z)
        self.bit = (self.shift[:, :, None] + lanes[None, None, :]) % Z
        self.rows = code_gen.parity_rows(layers)
        self._encoder = None

    def syndrome_weight(self, bits):
        """Unsatisfied checks of a (288, 32) 0/1 array."""
        failing = 0
        for layer in range(LAYERS):
            columns = self.column[layer][:, None]
            parity = bits[columns, self.bit[layer]].sum(axis=0) & 1
            failing += int(parity.sum())
        return failing

    # Encoder

    def encoder(self):
        """Parity positions and, per position, its row over the information bits."""
        if self._encoder is None:
            self._encoder = self._build_encoder()
        return self._encoder

    def _build_encoder(self):
        first_parity = INFO_COLUMNS * Z
        total = COLUMNS * Z
        parity_positions = [position for position in range(first_parity, total)
                            if position != self.surplus]
        count = len(parity_positions)
        info_mask = (1 << first_parity) - 1

        # Row vector: parity positions in bits 0..1022, information above them
        vectors = []
        for row in self.rows:
            parity = 0
            for slot, position in enumerate(parity_positions):
                if row >> position & 1:
                    parity |= 1 << slot
            vectors.append(parity | ((row & info_mask) << count))

        # Reduced row echelon form over the parity part
        pivot_row = {}
        remaining = vectors
        for slot in range(count):
            bit = 1 << slot
            place = next((i for i, v in enumerate(remaining) if v & bit), None)
            if place is None:
                raise RuntimeError("parity position %d has no pivot" % slot)
            chosen = remaining.pop(place)
            remaining = [v ^ chosen if v & bit else v for v in remaining]
            for other in pivot_row:
                if pivot_row[other] & bit:
                    pivot_row[other] ^= chosen
            pivot_row[slot] = chosen
        if any(remaining):
            raise RuntimeError("the parity equations are inconsistent")

        generator = np.zeros((count, first_parity), dtype=np.uint8)
        for slot in range(count):
            info = pivot_row[slot] >> count
            bits = np.frombuffer(info.to_bytes(first_parity // 8, "little"), dtype=np.uint8)
            generator[slot] = np.unpackbits(bits, bitorder="little")
        return np.array(parity_positions), np.packbits(generator, axis=1, bitorder="little")

    def encode(self, info_bits):
        """Codeword as a (288, 32) array from 8,192 information bits."""
        positions, packed = self.encoder()
        info = np.asarray(info_bits, dtype=np.uint8).reshape(-1)
        folded = np.bitwise_xor.reduce(packed & np.packbits(info, bitorder="little"), axis=1)
        codeword = np.zeros(COLUMNS * Z, dtype=np.uint8)
        codeword[:INFO_COLUMNS * Z] = info
        codeword[positions] = np.unpackbits(folded[:, None], axis=1).sum(axis=1) & 1
        return codeword.reshape(COLUMNS, Z)


# ----------------------------------------------------------------------------
# Flash channel
# ----------------------------------------------------------------------------

class Channel:
    """BPSK cells with Gaussian noise, read against a fixed threshold list."""

    THRESHOLDS = (0.0, -0.3, 0.3, -0.6, 0.6, -0.9, 0.9)

    @staticmethod
    def normal_cdf(value):
        return 0.5 * (1.0 + math.erf(value / math.sqrt(2.0)))

    @classmethod
    def table(cls, sigma, scale):
        """Quantized LLR of each voltage bin, T[n][l] in table order."""
        table = []
        for read in range(1, MAX_READS + 1):
            edges = sorted(cls.THRESHOLDS[:read])
            for level in range(read + 1):
                low = edges[read - level - 1] if level < read else -math.inf
                high = edges[read - level] if level > 0 else math.inf
                zero = cls.normal_cdf((high - 1.0) / sigma) - cls.normal_cdf((low - 1.0) / sigma)
                one = cls.normal_cdf((high + 1.0) / sigma) - cls.normal_cdf((low + 1.0) / sigma)
                table.append(max(-32, min(31, round(scale * math.log(zero / one)))))
        return table

    @staticmethod
    def voltages(codeword, sigma, generator):
        return 1.0 - 2.0 * codeword + generator.normal(0.0, sigma, codeword.shape)

    @classmethod
    def read(cls, voltage, read):
        return (voltage < cls.THRESHOLDS[read - 1]).astype(np.uint8)


# ----------------------------------------------------------------------------
# Configuration and result
# ----------------------------------------------------------------------------

class Config:
    def __init__(self, offset, pass_budget, read_budget, table):
        if len(table) != TABLE_ENTRIES:
            raise ValueError("the LLR table has %d entries" % len(table))
        self.offset = offset & 0xF
        self.pass_budget = max(pass_budget & 0xFF, 1)
        self.read_budget = max(read_budget & 0x7, 1)
        self.table = [int(value) for value in table]
        for value in self.table:
            if not -32 <= value <= 31:
                raise ValueError("LLR table value %d is not 6-bit" % value)


class Result:
    def __init__(self):
        self.failed = False
        self.reads = 0
        self.iterations = 0
        self.passes = []
        self.data = None
        self.posterior = None
        self.v2c_clamps = 0
        self.posterior_low = 0
        self.posterior_high = 0
        self.longest_agreement = 0

    def status(self):
        return min(self.iterations, 255) | (self.reads << 8) | (int(self.failed) << 11)


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------

class Decoder:
    """One codeword in one slot: posteriors, levels, edge signs and check-row states."""

    def __init__(self, code, config):
        self.code = code
        self.config = config
        self.posterior = np.zeros((COLUMNS, Z), dtype=np.int32)
        self.level = np.zeros((COLUMNS, Z), dtype=np.int32)
        self.edge_sign = np.zeros((COLUMNS, Z, 4), dtype=bool)
        self.min1 = np.zeros((LAYERS, Z), dtype=np.int32)
        self.min2 = np.zeros((LAYERS, Z), dtype=np.int32)
        self.index = np.zeros((LAYERS, Z), dtype=np.int32)
        self.parity = np.zeros((LAYERS, Z), dtype=bool)
        self.reads = 0
        self.first_iteration = True
        self.v2c_clamps = 0
        self.posterior_low = 0
        self.posterior_high = 0
        self.agreeing_layers = 0
        self.longest_agreement = 0
        self.last_layer = 0

    def _track(self):
        self.posterior_low = min(self.posterior_low, int(self.posterior.min()))
        self.posterior_high = max(self.posterior_high, int(self.posterior.max()))

    # Soft-read merge

    def merge(self, read_bits):
        bits = np.asarray(read_bits, dtype=np.int32)
        table = np.array(self.config.table, dtype=np.int32)
        self.reads += 1
        read = self.reads
        if read == 1:
            self.posterior = table[table_index(1, 0) + bits]
            self.level = bits.copy()
            self.edge_sign[:] = False
        else:
            new = table[table_index(read, 0) + self.level + bits]
            old = table[table_index(read - 1, 0) + self.level]
            self.posterior = sat(self.posterior + new - old, 8)
            self.level = self.level + bits
        self._track()

    # c2v from a check-row state

    def _c2v(self, min1, min2, index, parity, edge_sign):
        circulant = np.arange(CIRCULANTS)[:, None]
        magnitude = np.where(index[None, :] == circulant, min2[None, :], min1[None, :])
        magnitude = np.maximum(magnitude - self.config.offset, 0)
        negative = parity[None, :] ^ edge_sign
        return np.where(negative, -magnitude, magnitude)

    # One layer

    def layer(self, layer, mask):
        code = self.code
        columns = code.column[layer][:, None]
        bits = code.bit[layer]
        edges = code.edge[layer][:, None]

        # Phase 1
        posterior = self.posterior[columns, bits]
        old_sign = posterior < 0
        if self.first_iteration:
            c2v_old = np.zeros_like(posterior)
        else:
            stored_sign = self.edge_sign[columns, bits, edges]
            c2v_old = self._c2v(self.min1[layer], self.min2[layer], self.index[layer],
                                self.parity[layer], stored_sign)
        wide = posterior - c2v_old
        v2c = sat(wide, 7)
        self.v2c_clamps += int(np.count_nonzero(wide != v2c))
        new_sign = v2c < 0
        magnitude = np.minimum(np.abs(v2c), 15)
        order = np.argsort(magnitude, axis=0, kind="stable")
        min1 = np.take_along_axis(magnitude, order[0:1], axis=0)[0]
        min2 = np.take_along_axis(magnitude, order[1:2], axis=0)[0]
        index = order[0]
        parity = np.logical_xor.reduce(new_sign, axis=0)
        verified = not np.logical_xor.reduce(old_sign, axis=0).any()

        self.edge_sign[columns, bits, edges] = new_sign

        # Phase 2
        c2v_new = self._c2v(min1, min2, index, parity, new_sign)
        updated = sat(v2c + c2v_new, 8)
        self.posterior[columns, bits] = updated
        changed = ((updated < 0) != old_sign).any(axis=1)

        # Earlier stop rule: layers in a row where every v2c sign equals its new posterior sign
        if ((updated < 0) == new_sign).all():
            self.agreeing_layers += 1
            self.longest_agreement = max(self.longest_agreement, self.agreeing_layers)
        else:
            self.agreeing_layers = 0

        # Stop mask
        clear = np.bitwise_or.reduce(code.column_mask[code.column[layer][changed]]) \
            if changed.any() else 0
        mask = (mask | (int(verified) << layer)) & ~int(clear) & FULL_MASK

        self.min1[layer] = min1
        self.min2[layer] = min2
        self.index[layer] = index
        self.parity[layer] = parity
        self._track()
        return mask

    # One pass

    def run_pass(self, trace=None):
        """Return (converged, iterations) of one pass, and keep the layer it ended in."""
        mask = 0
        for iteration in range(1, self.config.pass_budget + 1):
            for layer in range(LAYERS):
                mask = self.layer(layer, mask)
                if trace:
                    trace(self, iteration, layer, mask)
                if mask == FULL_MASK:
                    self.first_iteration = False
                    self.last_layer = layer
                    return True, iteration
            self.first_iteration = False
        self.last_layer = LAYERS - 1
        return False, self.config.pass_budget

    def hard_decisions(self):
        return (self.posterior < 0).astype(np.uint8)


def decode(code, config, read_source, trace=None):
    """Decode one codeword; read_source(n) gives the (288, 32) bits of read n."""
    decoder = Decoder(code, config)
    result = Result()
    decoder.merge(read_source(1))
    while True:
        converged, iterations = decoder.run_pass(trace)
        result.iterations += iterations
        result.passes.append((decoder.reads, iterations, converged, decoder.last_layer))
        if converged:
            break
        if decoder.reads >= config.read_budget:
            result.failed = True
            break
        decoder.merge(read_source(decoder.reads + 1))
    result.reads = decoder.reads
    result.posterior = decoder.posterior
    result.data = decoder.hard_decisions()[:INFO_COLUMNS]
    result.v2c_clamps = decoder.v2c_clamps
    result.posterior_low = decoder.posterior_low
    result.posterior_high = decoder.posterior_high
    result.longest_agreement = decoder.longest_agreement
    return result


# ----------------------------------------------------------------------------
# Posterior bounds
# ----------------------------------------------------------------------------

def level_paths(table):
    """Pairs (earlier, later) of table entries that one bit can hold in that order."""
    for first in range(1, MAX_READS + 1):
        for first_level in range(first + 1):
            for second in range(first + 1, MAX_READS + 1):
                for second_level in range(first_level, first_level + second - first + 1):
                    yield (table[table_index(first, first_level)],
                           table[table_index(second, second_level)])


def posterior_bounds(table):
    """Derived posterior range for a table that is not rewritten during a codeword.

    P = T + S + d, with T the bit's table entry, S the sum of its four c2v (at most 60
    in magnitude) and d the error left by v2c clamps. A clamp at -64 sets
    d = -64 - T - (other three c2v) <= -19 - T, so d > 0 needs T <= -20 at that time,
    and the mirror holds at +63. Hence |d| <= 13 and the range is -105..104 at most.
    """
    high = max(table) + 60
    low = min(table) - 60
    for earlier, later in level_paths(table):
        if earlier <= -20:
            high = max(high, later - earlier + 41)
        if earlier >= 19:
            low = min(low, later - earlier - 42)
    for value in table:
        if value <= -20:
            high = max(high, 41)
        if value >= 19:
            low = min(low, -42)
    return low, high


def layer_step(posterior, c2v, edge, value):
    v2c = max(-64, min(63, posterior - c2v[edge]))
    c2v[edge] = value
    return max(-128, min(127, v2c + value))


def merge_step(posterior, table, read, level, bit):
    change = table[table_index(read + 1, level + bit)] - table[table_index(read, level)]
    return max(-128, min(127, posterior + change))


def edge_walk(rng, steps, table):
    """One bit under arbitrary c2v values: return (low, high, largest |d|)."""
    read = 1
    level = rng.randint(0, 1)
    c2v = [0, 0, 0, 0]
    posterior = table[table_index(1, level)]
    low = high = posterior
    deviation = 0
    push = rng.choice((-15, 15))
    for _ in range(steps):
        if read < MAX_READS and rng.random() < 0.03:
            bit = rng.randint(0, 1)
            posterior = merge_step(posterior, table, read, level, bit)
            read += 1
            level += bit
            push = rng.choice((-15, 15))
        else:
            value = push if rng.random() < 0.8 else rng.randint(-15, 15)
            posterior = layer_step(posterior, c2v, rng.randrange(4), value)
        low = min(low, posterior)
        high = max(high, posterior)
        llr = table[table_index(read, level)]
        deviation = max(deviation, abs(posterior - llr - sum(c2v)))
    return low, high, deviation


def directed_extreme(table, level, sign):
    """Four c2v of one sign, then of the other, then read 2: the bound's worst case."""
    c2v = [0, 0, 0, 0]
    posterior = table[table_index(1, level)]
    for value in (-15 * sign, 15 * sign):
        for edge in range(4):
            posterior = layer_step(posterior, c2v, edge, value)
    return merge_step(posterior, table, 1, level, 0)


def check_walks(name, tables, rng, walks, steps=300):
    """Random walks on each table; return the error list and the observed range."""
    errors = []
    seen_low = seen_high = 0
    for table in tables:
        low, high = posterior_bounds(table)
        for _ in range(walks):
            walk_low, walk_high, deviation = edge_walk(rng, steps, table)
            seen_low, seen_high = min(seen_low, walk_low), max(seen_high, walk_high)
            if walk_low < low or walk_high > high or deviation > 13:
                errors.append("%s: walk reached %d..%d (|d| %d) against %d..%d"
                              % (name, walk_low, walk_high, deviation, low, high))
    return errors, seen_low, seen_high


def bound_report(code, walks, seed):
    rng = random.Random(seed)
    channel_table = Channel.table(0.45, 3)
    worst = [0] * TABLE_ENTRIES
    worst[table_index(1, 0)], worst[table_index(1, 1)] = 31, -32
    worst[table_index(2, 0)], worst[table_index(2, 1)] = -32, 31
    arbitrary = [[rng.randint(-32, 31) for _ in range(TABLE_ENTRIES)] for _ in range(50)]

    errors = []
    print("derived posterior range: channel table %d..%d, step table %d..%d"
          % (posterior_bounds(channel_table) + posterior_bounds(worst)))
    extremes = (directed_extreme(worst, 0, -1), directed_extreme(worst, 1, 1))
    print("directed sequence on the step table: posterior %d and %d" % extremes)
    if extremes != posterior_bounds(worst):
        errors.append("directed sequence does not reach the derived range")
    for name, tables, count in (("channel table", [channel_table], walks),
                                ("step table", [worst], walks),
                                ("50 arbitrary tables", arbitrary, max(walks // 50, 1))):
        found, low, high = check_walks(name, tables, rng, count)
        errors += found
        print("walk, %-20s posterior seen %d..%d, %s"
              % (name + ":", low, high, "within the derived range" if not found else
                 "%d walks outside it" % len(found)))

    # Whole decoder on noisy codewords
    low = high = clamps = 0
    table_low, table_high = posterior_bounds(channel_table)
    for trial, sigma in enumerate((0.42, 0.46, 0.48, 0.50)):
        generator = np.random.default_rng(seed + trial)
        info = generator.integers(0, 2, INFO_COLUMNS * Z, dtype=np.uint8)
        codeword = code.encode(info)
        voltage = Channel.voltages(codeword, sigma, generator)
        result = decode(code, Config(2, 8, 7, channel_table),
                        lambda n: Channel.read(voltage, n))
        low, high = min(low, result.posterior_low), max(high, result.posterior_high)
        clamps += result.v2c_clamps
        print("decoder, sigma %.2f: %d reads, %d iterations, posterior %d..%d, "
              "v2c clamped %d times" % (sigma, result.reads, result.iterations,
                                        result.posterior_low, result.posterior_high,
                                        result.v2c_clamps))
    if low < table_low or high > table_high:
        errors.append("decoder posterior %d..%d outside %d..%d"
                      % (low, high, table_low, table_high))
    for error in errors[:10]:
        print("error: %s" % error)
    return not errors


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def unpack_beats(words):
    """Beat t, quarter q, lane i to bit i of block column 4t + q."""
    bits = np.zeros((len(words) * 4, Z), dtype=np.uint8)
    for beat, word in enumerate(words):
        for quarter in range(4):
            for lane in range(Z):
                bits[4 * beat + quarter, lane] = word >> (32 * quarter + lane) & 1
    return bits


def signed6(value):
    return value - 64 if value & 0x20 else value


class Case:
    """One folder of tests/cases, read from its files alone."""

    def __init__(self, folder):
        self.folder = folder
        words = read_hex(os.path.join(folder, "config.hex"))
        self.words = words
        self.count = words[3]
        self.first = Config(words[0], words[1], words[2], [signed6(v) for v in words[4:39]])
        self.second = None
        self.second_start = self.count
        if words[39]:
            self.second = Config(words[40], words[41], words[42],
                                 [signed6(v) for v in words[44:79]])
            self.second_start = words[43]
        self.descriptors = read_hex(os.path.join(folder, "descriptors.hex"))
        self.reads = read_hex(os.path.join(folder, "reads.hex"))
        self.data = read_hex(os.path.join(folder, "expected_data.hex"))
        self.status = read_hex(os.path.join(folder, "expected_status.hex"))

    def config(self, index):
        return self.second if index >= self.second_start else self.first

    def read(self, index, read):
        start = (index * MAX_READS + read - 1) * 72
        return unpack_beats(self.reads[start:start + 72])

    def expected_data(self, index):
        return unpack_beats(self.data[index * 64:(index + 1) * 64])


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def print_layer(decoder, iteration, layer, mask):
    checksum = zlib.crc32(decoder.posterior.astype(np.int8).tobytes())
    print("read %d  iteration %3d  layer %2d  mask %08x  posterior crc %08x"
          % (decoder.reads, iteration, layer, mask, checksum))


def main():
    parser = argparse.ArgumentParser(description="LDPC reference model checks.")
    parser.add_argument("--bounds", action="store_true",
                        help="derive and check the posterior range")
    parser.add_argument("--timing", action="store_true", help="time one 8-iteration decode")
    parser.add_argument("--case", help="decode a codeword of a tests/cases folder")
    parser.add_argument("--index", type=int, default=0)
    parser.add_argument("--trace", action="store_true", help="print the state after every layer")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--walks", type=int, default=3000)
    args = parser.parse_args()
    code = Code()
    status = 0

    if args.timing:
        config = Config(2, 8, 1, Channel.table(0.45, 3))
        reads = np.random.default_rng(args.seed).integers(0, 2, (COLUMNS, Z), dtype=np.uint8)
        start = time.time()
        result = decode(code, config, lambda n: reads)
        print("%d iterations in %.3f s" % (result.iterations, time.time() - start))

    if args.bounds and not bound_report(code, args.walks, args.seed):
        status = 1

    if args.case:
        case = Case(args.case)
        index = args.index
        result = decode(code, case.config(index), lambda n: case.read(index, n),
                        print_layer if args.trace else None)
        for reads, iterations, converged, last_layer in result.passes:
            print("pass at read %d: %d iterations, %s at the end of layer %d"
                  % (reads, iterations, "converged" if converged else "unconverged", last_layer))
        matches = result.status() == case.status[index] and \
            bool((result.data == case.expected_data(index)).all())
        print("status %08x, expected %08x, data %s"
              % (result.status(), case.status[index], "matches" if matches else "DIFFERS"))
        if not matches:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
