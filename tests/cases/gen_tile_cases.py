#!/usr/bin/env python3
# Tile testbench case generator

import argparse
import random
import re
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.fp import (  # noqa: E402
    FP32_NAN,
    e4m3_is_nan,
    e4m3_units,
    fp32_is_inf,
    fp32_is_nan,
    fp32_is_zero,
    fp32_significand,
)
from model.smp_model import (  # noqa: E402
    RowParams,
    TileList,
    bf16_to_fp32,
    candidate_key,
    e4m3_product,
    logit_steps,
)

CASES = ROOT / "tests" / "cases"
ACC_RANGE = 1 << 48

# Step codes, as in the testbench
OP_END = 0x00
OP_BEATS = 0x01
OP_WAIT_BEATS = 0x02
OP_IDLE = 0x03
OP_CFG = 0x04
OP_CLEAR = 0x05
OP_DRAIN = 0x06
OP_RESET = 0x07
OP_WAIT = 0x08
OP_TRAFFIC = 0x09
OP_LIMIT = 0x0A

# Row parameter addresses, 4r + field
ROW_SCALE = 0
FACTOR = 1
RECIPROCAL = 2
INV_TEMP = 3

GROUP_BEATS = 64
LADDER = list(range(18)) + [17] * 46
TOP_SLOTS = list(range(17, 64))


def list_depth():
    text = (ROOT / "rtl" / "smp_pkg.sv").read_text()
    match = re.search(r"LIST_DEPTH\s*=\s*(\d+)", text)
    if not match:
        sys.exit("LIST_DEPTH not found in rtl/smp_pkg.sv")
    return int(match.group(1))


K = list_depth()


def power(exponent, negative=False):
    """FP32 bits of +-2^exponent."""
    return (int(negative) << 31) | ((exponent + 127) << 23)


def bf16_power(exponent, negative=False):
    return power(exponent, negative) >> 16


# E4M3 codes

def e4m3_code(units):
    """E4M3 code of an exact signed value in units of 2^-9."""
    sign = 0x80 if units < 0 else 0
    magnitude = abs(units)
    if magnitude < 8:
        code = magnitude
    else:
        exponent = magnitude.bit_length() - 3
        mantissa = (magnitude >> (exponent - 1)) - 8
        code = (exponent << 3) | mantissa
    if e4m3_is_nan(code) or e4m3_units(code | sign) != units:
        raise ValueError(f"{units} units is not an E4M3 value")
    return code | sign


POSITIVE_UNITS = sorted(e4m3_units(code) for code in range(1, 0x7F))


def largest_units(limit):
    return max(units for units in POSITIVE_UNITS if units <= limit)


def decompose(total):
    """Weight units for the 64 ladder positions of one row, so that the row's sum is total."""
    rest = abs(total)
    weights = [0] * 64
    slots = list(TOP_SLOTS)

    # Take the high part in large terms at 2^17
    while rest >= 1 << 33:
        units = largest_units(rest >> 17)
        weights[slots.pop()] = units
        rest -= units << 17

    # Take the rest in three-bit digits
    for position in range(0, 33, 3):
        digit = (rest >> position) & 7
        if digit:
            shift = min(position, 17)
            slot = shift if shift < 17 else slots.pop()
            weights[slot] = digit << (position - shift)
    assert sum(w << LADDER[i] for i, w in enumerate(weights)) == abs(total)
    return [-w if total < 0 else w for w in weights]


# Multiply classes, for the coverage summary

def multiply_class(a, b):
    if fp32_is_nan(a) or fp32_is_nan(b) or fp32_is_inf(a) or fp32_is_inf(b):
        return "special"
    if fp32_is_zero(a) or fp32_is_zero(b):
        return "zero"
    a_significand, a_power = fp32_significand(a)
    b_significand, b_power = fp32_significand(b)
    return rounding_class(a_significand * b_significand, a_power + b_power)


def rounding_class(magnitude, power):
    width = magnitude.bit_length()
    if width <= 24:
        return "exact"
    shift = width - 24
    kept = magnitude >> shift
    remainder = magnitude & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    exponent = power + shift + 23
    if exponent > 127 or exponent < -126:
        return "range"
    if remainder == half:
        return "tie-odd" if kept & 1 else "tie-even"
    up = remainder > half
    if up and kept == (1 << 24) - 1:
        return "carry"
    if remainder == 0:
        return "exact"
    if abs(remainder - half) <= max(1, half >> 10):
        return "near-above" if up else "near-below"
    return "other"


def sum_class(acc):
    if acc == 0:
        return "zero"
    return rounding_class(abs(acc), -18)


# Beats

class DataBeat:
    def __init__(self, weights, acts, count=1):
        self.weights = weights      # [column][position 2b, 2b + 1] codes
        self.acts = acts            # [row][position 2b, 2b + 1] codes
        self.count = count


def ladder_beats(targets):
    """Data beats of one group whose sums are targets[row][column], row 0 in beats 0 to 31, row 1 in 32 to 63."""
    weights = [[decompose(targets[r][c]) for c in range(4)] for r in range(2)]
    beats = []
    for r in range(2):
        for b in range(32):
            positions = (2 * b, 2 * b + 1)
            column_codes = [[e4m3_code(weights[r][c][p]) for p in positions] for c in range(4)]
            acts = [[0, 0], [0, 0]]
            acts[r] = [e4m3_code(1 << LADDER[p]) for p in positions]
            beats.append(DataBeat(column_codes, acts))
    return beats


def random_code(rng, low=0, high=14):
    """Random non-NaN E4M3 code with exponent field in low..high."""
    while True:
        code = (rng.randrange(low, high + 1) << 3) | rng.randrange(8) | (rng.randrange(2) << 7)
        if not e4m3_is_nan(code):
            return code


def dense_beats(rng, low=4, high=12):
    beats = []
    for _ in range(GROUP_BEATS):
        weights = [[random_code(rng, low, high) for _ in range(2)] for _ in range(4)]
        acts = [[random_code(rng, low, high) for _ in range(2)] for _ in range(2)]
        beats.append(DataBeat(weights, acts))
    return beats


# Cases

class TileCase:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.steps = []
        self.words = []
        self.expected = []
        self.released = 0
        self.lists = [TileList(K), TileList(K)]
        self.group = 0
        self.params = [None] * 8
        self.cycles = 1000
        self.groups = 0
        self.results = 0
        self.dropped = 0
        self.pass_classes = [Counter() for _ in range(4)]
        self.sum_classes = Counter()
        self.leading = Counter()
        self.param_use = Counter()
        self.insert_positions = [Counter(), Counter()]
        self.notes = []
        self.step(OP_RESET, 10)

    def step(self, op, arg=0):
        self.steps.append((op << 56) | arg)

    def note(self, text):
        self.notes.append(text)

    # Control

    def reset(self, length=8):
        self.step(OP_RESET, length)
        self.cycles += length + 2
        self.lists = [TileList(K), TileList(K)]
        self.group = 0
        self.params = [None] * 8

    def cfg(self, address, value):
        self.step(OP_CFG, (address << 32) | value)
        self.params[address] = value
        self.cycles += 1

    def cfg_rows(self, rows):
        """Write both rows: rows[r] = (row scale, factor, reciprocal, inverse temperature)."""
        values = [value for row in rows for value in row]
        assert len(set(values)) == 8, "the eight parameters must differ"
        for address in self.rng.sample(range(8), 8):
            self.cfg(address, values[address])

    def clear(self):
        self.step(OP_CLEAR)
        self.cycles += 1
        self.lists = [TileList(K), TileList(K)]
        self.group = 0

    def traffic(self, gap):
        self.step(OP_TRAFFIC, gap)

    def wait(self, cycles):
        self.step(OP_WAIT, cycles)
        self.cycles += cycles

    def release(self):
        if len(self.words) > self.released:
            self.step(OP_BEATS, len(self.words) - self.released)
            self.released = len(self.words)

    def idle(self):
        self.release()
        self.step(OP_IDLE)
        self.cycles += 80

    def row_params(self, r):
        values = self.params[4 * r:4 * r + 4]
        assert None not in values, "row parameters used before they are written"
        return RowParams(row_scale=values[ROW_SCALE], factor=values[FACTOR], reciprocal=values[RECIPROCAL],
                         inv_temp=values[INV_TEMP])

    # Groups

    def group_of(self, beats, scales, penalty):
        """Stream one group: its scale beat, then the data beats. Returns the logits [row][column]."""
        data = 0
        for c in range(4):
            data |= (scales[c] & 0xFFFF) << (16 * c)
        self.words.append((1 << 104) | (penalty << 96) | data | (1 << 112))

        sums = [[0] * 4 for _ in range(2)]
        nan = [[False] * 4 for _ in range(2)]
        total = 0
        for index, beat in enumerate(beats):
            data = 0
            act = 0
            for c in range(4):
                data |= beat.weights[c][0] << (16 * c)
                data |= beat.weights[c][1] << (16 * c + 8)
            for r in range(2):
                act |= beat.acts[r][0] << (16 * r)
                act |= beat.acts[r][1] << (16 * r + 8)
            last = int(index == len(beats) - 1)
            self.words.append((beat.count << 112) | (last << 105) | (act << 64) | data)
            total += beat.count
            for r in range(2):
                for c in range(4):
                    for lane in range(2):
                        product = e4m3_product(beat.weights[c][lane], beat.acts[r][lane])
                        if product is None:
                            nan[r][c] = True
                        else:
                            sums[r][c] += beat.count * product
        assert total >= GROUP_BEATS, "a group needs at least 64 data beats"

        logits = [[None] * 4 for _ in range(2)]
        for r in range(2):
            params = self.row_params(r)
            for c in range(4):
                assert -ACC_RANGE <= sums[r][c] < ACC_RANGE
                pen = (penalty >> (4 * r + c)) & 1
                steps = logit_steps(sums[r][c], nan[r][c], bf16_to_fp32(scales[c]), pen, params)
                logits[r][c] = steps[4]
                self.tally(r, sums[r][c], nan[r][c], bf16_to_fp32(scales[c]), pen, params, steps)
                self.insert(r, steps[4], (self.group << 2) | c)
        self.group += 1
        self.groups += 1
        self.cycles += total + 1
        return sums, logits

    def tally(self, r, acc, nan, scale, pen, params, steps):
        v0, v1, v2, v3, v4 = steps
        if not nan:
            self.sum_classes[sum_class(acc)] += 1
            if acc:
                self.leading[(abs(acc).bit_length() - 1, acc < 0)] += 1
        operands = [(v0, scale), (v1, params.row_scale)]
        if pen:
            address = FACTOR if v2 >> 31 else RECIPROCAL
            operands.append((v2, params.factor if v2 >> 31 else params.reciprocal))
            if not fp32_is_nan(v2):
                self.param_use[4 * r + address] += 1
        else:
            operands.append(None)
        operands.append((v3, params.inv_temp))
        for number, pair in enumerate(operands):
            if pair is not None:
                self.pass_classes[number][multiply_class(*pair)] += 1
        self.param_use[4 * r + ROW_SCALE] += int(not fp32_is_nan(v1))
        self.param_use[4 * r + INV_TEMP] += int(not fp32_is_nan(v3))

    def insert(self, r, value, index):
        entries = self.lists[r].entries
        if fp32_is_nan(value):
            self.dropped += 1
            return
        key = candidate_key(value, index)
        position = sum(1 for entry in entries if candidate_key(*entry) < key)
        if len(entries) == K:
            self.insert_positions[r][position] += 1
        self.lists[r].insert(value, index)
        self.results += 1

    # Checks

    def drain(self, r, count=None):
        """Check and pop count heads of row r (all when None), then check the head that is left."""
        entries = self.lists[r].entries
        count = len(entries) if count is None else count
        assert count <= len(entries)
        for _ in range(count):
            value, index = self.lists[r].pop()
            self.expected.append((1 << 45) | (index << 32) | value)
        head = self.lists[r].head()
        self.expected.append(0 if head is None else (1 << 45) | (head[1] << 32) | head[0])
        self.step(OP_DRAIN, (r << 8) | count)
        self.cycles += 4 * count + 4

    def drain_both(self):
        self.idle()
        self.drain(0)
        self.drain(1)

    # Output

    def finish(self):
        self.release()
        self.step(OP_END)
        self.steps.insert(0, (OP_LIMIT << 56) | (2 * self.cycles + 5000))
        self.write()

    def write(self):
        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        title = f"// Generated by tests/cases/gen_tile_cases.py, run {self.name}"
        files = {"steps.hex": (self.steps, 16), "beats.hex": (self.words, 32), "expect.hex": (self.expected, 12)}
        for name, (values, digits) in files.items():
            lines = [f"{title}: {name[:-4]}"] + [f"{value:0{digits}x}" for value in values]
            (folder / name).write_text("\n".join(lines) + "\n")
        print(f"{self.name}: {self.groups} groups, {len(self.words)} beat words, {len(self.steps)} steps, "
              f"{len(self.expected)} expected heads, about {self.cycles} cycles")
        print(f"  {self.results} results into the lists, {self.dropped} NaN results dropped")
        for note in self.notes:
            print(f"  {note}")
        print(f"  sum rounding: {dict(sorted(self.sum_classes.items()))}")
        for negative, sign in ((False, "positive"), (True, "negative")):
            positions = sorted(position for position, minus in self.leading if minus == negative)
            print(f"  leading one of {sign} sums at bits {compact(positions)}")
        for number, classes in enumerate(self.pass_classes):
            print(f"  multiply {number}: {dict(sorted(classes.items()))}")
        uses = ", ".join(f"{address}: {self.param_use[address]}" for address in range(8))
        print(f"  results that use each cfg address: {uses}")
        for r in range(2):
            if self.insert_positions[r]:
                positions = dict(sorted(self.insert_positions[r].items()))
                print(f"  row {r} inserts into a full list at positions {positions}")
        print(f"  wrote {folder.relative_to(ROOT)}/{{steps,beats,expect}}.hex")


def compact(numbers):
    spans = []
    for number in numbers:
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(f"{a}" if a == b else f"{a}-{b}" for a, b in spans)


def chunks(items, size):
    return [items[i:i + size] for i in range(0, len(items), size)]


def targets_of(values):
    """Pad to eight sums and arrange as [row][column]."""
    values = list(values) + [0] * (8 - len(values))
    return [values[0:4], values[4:8]]


# Parameter sets

EXACT_ROWS = [
    (power(1), power(-3), power(2), power(-1)),
    (power(3), power(-2), power(-4), power(-5)),
]


def random_param(rng, low=-6, high=6):
    return ((rng.randrange(low, high + 1) + 127) << 23) | rng.getrandbits(23)


# Arithmetic run: every result of every group is checked

def exact_groups(case):
    """Sums for leading ones, two's complement patterns and ties, with power-of-two scales only."""
    rng = case.rng
    sums = []

    # Put the leading one at every bit the short group reaches, both signs
    for position in range(40):
        for negative in (False, True):
            value = (1 << position) | rng.getrandbits(position) if position else 1
            if rng.randrange(4) == 0:
                value = 1 << position
            sums.append(-value if negative else value)

    # Negative sums whose two's complement has its lowest one at q and its next one at r
    for byte in range(4):
        for low in (8 * byte, 8 * byte + 2, 8 * byte + 5):
            for high in sorted({low + 1, 8 * byte + 7, 8 * byte + 8, 8 * byte + 10}):
                if high <= low:
                    continue
                spare = max(0, min(6, low + 22 - high, 38 - high))
                magnitude = (1 << high) - (1 << low) + (rng.getrandbits(spare) << (high + 1))
                sums.append(-magnitude)

    # Round the sum at ties, next to them and across a binade, both signs
    for position in range(24, 40, 2):
        shift = position - 23
        kept = (1 << 23) | rng.getrandbits(23)
        half = 1 << (shift - 1)
        for offset in (half, half - 1, half + 1):
            for odd in (0, 1):
                value = ((kept & ~1) | odd) << shift
                sums.append(value + offset if rng.randrange(2) else -(value + offset))
        sums.append(-((1 << (position + 1)) - 1))
        sums.append((1 << (position + 1)) - half)
    rng.shuffle(sums)
    return [targets_of(group) for group in chunks(sums, 8)]


def exact_scales(rng):
    return [bf16_power(rng.randrange(-3, 4), rng.randrange(4) == 0) for _ in range(4)]


def wide_group(case):
    """One group of 2,048 data beats whose sums reach bits 40 to 47, with set low bits."""
    bulk_weights = [e4m3_code(229376 >> c) for c in range(4)]
    bulk_acts = [e4m3_code(229376), e4m3_code(-(229376 >> 4))]
    repeat = 2048 - GROUP_BEATS
    bulk = [[2 * repeat * e4m3_product(bulk_weights[c], bulk_acts[r]) for c in range(4)] for r in range(2)]

    # Low bits: ties and their neighbours for row 0, two's complement byte patterns for row 1
    patterns = [
        (24, 1 << 23), (24, 3 << 22), (24, (1 << 21) - 1), (24, (1 << 20) + 1),
        (40, 255 << 32), (40, (1 << 36) - (1 << 24)), (40, (1 << 40) - (1 << 30)), (17, 1 << 16),
    ]
    targets = [[0] * 4 for _ in range(2)]
    fine = [[0] * 4 for _ in range(2)]
    for r in range(2):
        for c in range(4):
            width, low = patterns[4 * r + c]
            magnitude = abs(bulk[r][c])
            target = magnitude - (magnitude % (1 << width)) + low
            if abs(target - magnitude) > 1 << (width - 1):
                target += (1 << width) if target < magnitude else -(1 << width)
            targets[r][c] = target if bulk[r][c] > 0 else -target
            fine[r][c] = targets[r][c] - bulk[r][c]
    beats = ladder_beats(fine)
    beats.insert(GROUP_BEATS // 2, DataBeat([[w, w] for w in bulk_weights], [[a, a] for a in bulk_acts], repeat))
    return beats, targets


def params_of(row):
    return RowParams(row_scale=row[ROW_SCALE], factor=row[FACTOR], reciprocal=row[RECIPROCAL], inv_temp=row[INV_TEMP])


def tie_cells(case, rows, scales, want, tries=5000):
    """Sums and penalty bits such that multiply want[r][c][0] of each cell has the class want[r][c][1]."""
    rng = case.rng
    targets = [[0] * 4 for _ in range(2)]
    penalty = 0
    found = 0
    for r in range(2):
        params = params_of(rows[r])
        for c in range(4):
            number, wanted = want[r][c]
            pen = 1 if number == 2 else rng.randrange(2)
            penalty |= pen << (4 * r + c)
            for _ in range(tries):
                width = rng.randrange(9, 25)
                magnitude = (1 << (width - 1)) | rng.getrandbits(width - 1)
                acc = (-magnitude if rng.randrange(2) else magnitude) << rng.randrange(0, 8)
                v0, v1, v2, v3, _ = logit_steps(acc, False, bf16_to_fp32(scales[c]), pen, params)
                operands = [(v0, bf16_to_fp32(scales[c])), (v1, params.row_scale),
                            (v2, params.factor if v2 >> 31 else params.reciprocal), (v3, params.inv_temp)]
                if multiply_class(*operands[number]) == wanted:
                    targets[r][c] = acc
                    found += 1
                    break
    return targets, penalty, found


def carry_operand(multiplier_significand, width):
    """24-bit significand m such that m x multiplier, of the given width, rounds up into the next power of two."""
    low = (1 << width) - (1 << (width - 25))
    m = -(-low // multiplier_significand)
    if m * multiplier_significand < 1 << width and (1 << 23) <= m < 1 << 24:
        return m
    return None


def run_arith():
    case = TileCase("tile_arith", 0x71E0A)
    rng = case.rng
    case.cfg_rows(EXACT_ROWS)
    case.clear()

    # Sums that the power-of-two parameters pass through exactly
    for targets in exact_groups(case):
        sums, _ = case.group_of(ladder_beats(targets), exact_scales(rng), rng.getrandbits(8))
        assert sums == targets
        case.drain_both()
    beats, targets = wide_group(case)
    sums, _ = case.group_of(beats, exact_scales(rng), rng.getrandbits(8))
    assert sums == targets
    widths = sorted(abs(value).bit_length() - 1 for row in sums for value in row)
    case.note(f"wide group of 2,048 beats: leading ones at bits {widths}")
    case.drain_both()

    # Ties and near ties in each multiply, with short parameter significands
    short_rows = [
        (0x3FC00000, 0xBF400000, 0x3FA00000, 0x3F600000),
        (0x40200000, 0x3F200000, 0x3EC00000, 0x3F900000),
    ]
    case.idle()
    case.cfg_rows(short_rows)
    classes = ["tie-even", "tie-odd"]
    hits = 0
    for index in range(8):
        scales = [(0x3F00 | rng.getrandbits(7) | 1) ^ (rng.randrange(2) << 15) for _ in range(4)]
        want = [[((index + 4 * r + c) % 4, classes[(index // 4 + r + c) % 2]) for c in range(4)] for r in range(2)]
        targets, penalty, found = tie_cells(case, short_rows, scales, want)
        hits += found
        case.group_of(ladder_beats(targets), scales, penalty)
        case.drain_both()
    case.note(f"multiply ties searched: {hits} of 64 cells found")

    # Carry into the exponent in the column-scale multiply
    carries = []
    for significand in range(0x81, 0x100, 2):
        for width in (31, 32):
            m = carry_operand(significand, width)
            if m is not None:
                carries.append((0x3F00 | (significand & 0x7F), m))
    picks = rng.sample(carries, 4)
    targets = [[m if r == 0 else -(m << 3) for _, m in picks] for r in range(2)]
    case.group_of(ladder_beats(targets), [scale for scale, _ in picks], rng.getrandbits(8))
    case.drain_both()

    # Dense random groups with random parameters, and a carry in the row-scale multiply
    while True:
        random_rows = [tuple(random_param(rng) ^ (sign << 31) for sign in (0, 1, 0, 0)) for _ in range(2)]
        row_carries = [carry_operand(fp32_significand(row[ROW_SCALE])[0], 47) for row in random_rows]
        if None not in row_carries:
            break
    case.idle()
    case.cfg_rows(random_rows)
    for _ in range(6):
        scales = [(rng.randrange(120, 134) << 7) | rng.getrandbits(7) | (rng.randrange(2) << 15) for _ in range(4)]
        case.group_of(dense_beats(rng), scales, rng.getrandbits(8))
        case.drain_both()
    targets = [[row_carries[r] << c for c in range(4)] for r in range(2)]
    case.group_of(ladder_beats(targets), [0x3F80, 0x3F80, 0xBF80, 0x3F80], 0x00)
    case.drain_both()

    # Range edges, zeros and NaN: overflow, flushing, a NaN factor and a zero reciprocal
    case.idle()
    edge_rows = [
        (power(100), FP32_NAN, power(-2), power(27)),
        (power(-100, True), power(20, True), 0x00400000, power(-20)),
    ]
    case.cfg_rows(edge_rows)
    edges = [
        [[5 << 20, 0, -(3 << 30), 7], [1 << 24, -1, 0, -(1 << 35)]],
        [[0, 9, -9, 1], [0, -1, 1 << 12, -(1 << 12)]],
    ]
    edge_scales = [
        [0x7F00, 0x8000, 0x7F80, 0x0001],
        [0x7F80, 0x4000, 0xFF80, 0x7FC1],
    ]
    for targets, scales in zip(edges, edge_scales):
        case.group_of(ladder_beats(targets), scales, 0xFF)
        case.drain_both()
    case.idle()
    case.cfg_rows([(power(0), power(-1, True), power(1), power(2)), (power(-1), power(3, True), power(-2), power(4))])
    for nan_beats in nan_groups(case):
        case.group_of(nan_beats, exact_scales(rng), rng.getrandbits(8))
        case.drain_both()
    case.finish()


def nan_groups(case):
    """Groups with a NaN weight in one column and a NaN activation in one row, at a zero partner."""
    rng = case.rng
    groups = []
    for column, row in ((1, 0), (3, 1)):
        targets = [[rng.randrange(-4000, 4000) for _ in range(4)] for _ in range(2)]
        beats = ladder_beats(targets)
        weights = [list(pair) for pair in beats[5].weights]
        weights[column][1] = 0x7F | (rng.randrange(2) << 7)
        beats[5] = DataBeat(weights, beats[5].acts)
        acts = [list(pair) for pair in beats[40].acts]
        acts[row][0] = 0xFF
        beats[40] = DataBeat(beats[40].weights, acts)
        groups.append(beats)
    return groups


# List run: insertions at every position of full lists, ties, pops and clears

def list_values(rng, span=6):
    """Small signed sums, so that equal logits are common."""
    return [[rng.randrange(-span, span + 1) << 10 for _ in range(4)] for _ in range(2)]


def run_lists():
    case = TileCase("tile_lists", 0x71E1B)
    rng = case.rng
    case.traffic(20)
    case.cfg_rows(EXACT_ROWS)

    # Fill the lists over several groups with many equal values, then read them out
    for phase in range(4):
        case.idle()
        case.clear()
        for _ in range(5):
            scales = [bf16_power(0, rng.randrange(3) == 0) for _ in range(4)]
            case.group_of(ladder_beats(list_values(rng)), scales, rng.getrandbits(8))
        case.drain_both()

    # Pop part of each list, then insert behind the pops
    case.idle()
    case.clear()
    for _ in range(3):
        case.group_of(ladder_beats(list_values(rng, 9)), exact_scales(rng), rng.getrandbits(8))
    case.idle()
    case.drain(0, 3)
    case.drain(1, 1)
    for _ in range(2):
        case.group_of(ladder_beats(list_values(rng, 9)), exact_scales(rng), rng.getrandbits(8))
    case.drain_both()

    # Signed zeros, infinities and NaN in one list
    case.idle()
    case.clear()
    specials = [
        ([[0, 0, 1 << 10, -(1 << 10)], [0, 0, 0, 5 << 10]], [0x3F80, 0xBF80, 0x7F00, 0x7F00]),
        ([[0, 1 << 30, 0, -(1 << 10)], [-(1 << 30), 0, 1, 0]], [0xBF80, 0x7F00, 0x3F80, 0x7F80]),
        ([[1 << 30, 0, -(1 << 10), 0], [0, 1 << 30, 0, -3]], [0x7F00, 0x7F00, 0x7FC0, 0xBF80]),
    ]
    for targets, scales in specials:
        case.group_of(ladder_beats(targets), scales, rng.getrandbits(8))
    case.drain_both()

    # Count groups from the clear again
    case.idle()
    case.clear()
    case.group_of(ladder_beats(list_values(rng)), exact_scales(rng), rng.getrandbits(8))
    case.drain_both()

    for r in range(2):
        missing = [p for p in range(K + 1) if case.insert_positions[r][p] == 0]
        if missing:
            sys.exit(f"tile_lists: row {r} never inserts into a full list at positions {missing}")
    case.finish()


# Groups of ladder values under exact scales, for the reset and clear runs

def fill_groups(case, groups):
    for _ in range(groups):
        case.group_of(ladder_beats(list_values(case.rng, 30)), exact_scales(case.rng), case.rng.getrandbits(8))


# Reset run: resets with full lists, in mid-group and while the post unit works

def run_reset():
    case = TileCase("tile_reset", 0x71E2C)
    case.traffic(25)

    # Fill both lists, then reset while the post unit works on the next group
    case.cfg_rows(EXACT_ROWS)
    case.clear()
    fill_groups(case, 3)
    case.idle()
    case.drain(0, 0)
    case.drain(1, 0)
    fill_groups(case, 1)
    case.release()
    case.step(OP_WAIT_BEATS, len(case.words))
    case.wait(20)
    case.reset(8)
    case.drain(1, 0)
    case.drain(0, 0)

    # Start again right after the reset, with other parameters
    case.cfg_rows([(power(-1), power(2), power(-3), power(1)), (power(4), power(-2), power(3), power(0))])
    case.clear()
    fill_groups(case, 3)
    case.idle()
    case.drain(0, 2)
    case.drain(1, 0)

    # Reset in the middle of a group's data beats
    fill_groups(case, 1)
    case.release()
    case.step(OP_WAIT_BEATS, len(case.words) - 30)
    case.reset(8)
    case.cfg_rows(EXACT_ROWS)
    case.drain(0, 0)
    case.drain(1, 0)
    case.clear()
    fill_groups(case, 2)
    case.drain_both()

    # Reset an idle tile with full lists, then a long reset
    fill_groups(case, 3)
    case.idle()
    case.reset(8)
    case.drain(0, 0)
    case.drain(1, 0)
    case.cfg_rows(EXACT_ROWS)
    case.clear()
    fill_groups(case, 3)
    case.idle()
    case.reset(20)
    case.drain(1, 0)
    case.drain(0, 0)
    case.cfg_rows(EXACT_ROWS)
    case.clear()
    fill_groups(case, 1)
    case.drain_both()
    case.finish()


# Clear run: a clear in the cycle after a group's last beat

def run_clear_late():
    case = TileCase("tile_clear_late", 0x71E3D)

    # Fill both lists and show their heads
    case.cfg_rows(EXACT_ROWS)
    case.clear()
    fill_groups(case, 3)
    case.idle()
    case.drain(0, 0)
    case.drain(1, 0)

    # Clear right after the last beat of the next group, while post_busy is still low
    fill_groups(case, 1)
    case.release()
    case.step(OP_WAIT_BEATS, len(case.words))
    case.clear()
    case.drain_both()

    # Count groups from the clear again
    fill_groups(case, 1)
    case.drain_both()
    case.finish()


# Late reset run: short resets in the cycles after a group's last beat

def run_reset_late():
    case = TileCase("tile_reset_late", 0x71E4E)
    case.traffic(20)

    case.cfg_rows(EXACT_ROWS)
    case.clear()

    # Start at two cycles, because the bench judges the outputs in the cycle after a one-cycle reset, before the
    # registered reset has reached them
    for length in (2, 3):
        for offset in range(4):
            # Fill both lists and show their heads
            fill_groups(case, 2)
            case.idle()
            case.drain(0, 0)
            case.drain(1, 0)

            # Reset a few cycles after the last beat of the next group
            fill_groups(case, 1)
            case.release()
            case.step(OP_WAIT_BEATS, len(case.words))
            if offset:
                case.wait(offset)
            case.reset(length)
            case.note(f"reset of {length} cycles {offset} cycles after a last beat")

            # Check both rows once the dropped bank would be in the lists
            case.wait(80)
            case.drain(0, 0)
            case.drain(1, 0)

            # Count groups from the reset again
            case.cfg_rows(EXACT_ROWS)
            fill_groups(case, 1)
            case.drain_both()
    case.finish()


RUNS = {
    "tile_arith": run_arith,
    "tile_lists": run_lists,
    "tile_reset": run_reset,
    "tile_clear_late": run_clear_late,
    "tile_reset_late": run_reset_late,
}


def main():
    parser = argparse.ArgumentParser(description="Write the tile testbench cases under tests/cases")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    args = parser.parse_args()
    print(f"list depth K = {K} from rtl/smp_pkg.sv")
    for name in args.runs or RUNS:
        RUNS[name]()


if __name__ == "__main__":
    main()
