#!/usr/bin/env python3
# Testbench case generator

import argparse
import copy
import random
import re
import struct
import sys
from dataclasses import dataclass, fields
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.fp import e4m3_product, fp32_mul  # noqa: E402
from model.sampler import sample_row  # noqa: E402
from model.smp_model import SmpModel  # noqa: E402

CASES = ROOT / "tests" / "cases"
MASK64 = (1 << 64) - 1
ONE = 0x3F800000
EMPTY_SLOT = 0x80000000
EMPTY_TOKEN = 131071

# Packet types
CONFIG = 0x01
HISTORY = 0x02
ACT = 0x03
START = 0x04

# Step codes, as in the testbench
OP_END = 0x00
OP_REQ = 0x01
OP_PAIRS = 0x02
OP_WAIT_TOKENS = 0x03
OP_WAIT_BEATS = 0x04
OP_WAIT_RANDOM = 0x05
OP_RESET = 0x06
OP_TRAFFIC = 0x07
OP_FIGURES = 0x08
OP_LIMIT = 0x09

INITIAL_RESET = 10


def list_depth():
    text = (ROOT / "rtl" / "smp_pkg.sv").read_text()
    match = re.search(r"LIST_DEPTH\s*=\s*(\d+)", text)
    if not match:
        sys.exit("LIST_DEPTH not found in rtl/smp_pkg.sv")
    return int(match.group(1))


K = list_depth()


def fp32(value):
    return struct.unpack(">I", struct.pack(">f", value))[0]


def fp32_value(bits):
    return struct.unpack(">f", struct.pack(">I", bits))[0]


def tidy(value):
    """Round a positive float to 12 significant bits, as FP32 bits."""
    bits = fp32(value)
    return (bits + 0x400) & ~0x7FF


def xorshift(x):
    x ^= (x << 13) & MASK64
    x ^= x >> 7
    x ^= (x << 17) & MASK64
    return x


def threshold(*probabilities):
    """Cumulative 16-bit thresholds of a 16-bit selector."""
    total = 0
    out = []
    for p in probabilities:
        total += p
        out.append(min(65535, round(total * 65536)))
    return out


@dataclass
class Mix:
    """Weight stream of one row pair, mirrored by the testbench's generator."""

    seed: int
    hidden: int
    vocab: int
    repeat: int = 0
    own_scales: int = 0
    column_mask: int = 63
    w_exp_lo: int = 4
    w_exp_span: int = 7
    w_neg: int = 128
    t_nan: int = 0
    t_max: int = 0
    t_sub: int = 0
    t_zero: int = 0
    s_exp_lo: int = 120
    s_exp_span: int = 8
    s_neg: int = 0
    boost_exp: int = 0
    st_nan: int = 0
    st_inf: int = 0
    st_big: int = 0
    st_sub: int = 0
    st_zero: int = 0
    boost_tiles: int = 0

    LAYOUT = [
        ("seed", 0, 64), ("hidden", 64, 16), ("vocab", 80, 16), ("repeat", 96, 1), ("own_scales", 97, 1), ("column_mask", 112, 16),
        ("w_exp_lo", 128, 8), ("w_exp_span", 136, 8), ("w_neg", 144, 8), ("t_nan", 160, 16), ("t_max", 176, 16),
        ("t_sub", 192, 16), ("t_zero", 208, 16), ("s_exp_lo", 224, 8), ("s_exp_span", 232, 8), ("s_neg", 240, 8),
        ("boost_exp", 248, 8), ("st_nan", 256, 16), ("st_inf", 272, 16), ("st_big", 288, 16), ("st_sub", 304, 16),
        ("st_zero", 320, 16), ("boost_tiles", 336, 16),
    ]

    def weights(self, nan=0.0, max_value=0.0, subnormal=0.0, zero=0.0):
        self.t_nan, self.t_max, self.t_sub, self.t_zero = threshold(nan, max_value, subnormal, zero)
        return self

    def scales(self, nan=0.0, inf=0.0, big=0.0, subnormal=0.0, zero=0.0):
        self.st_nan, self.st_inf, self.st_big, self.st_sub, self.st_zero = threshold(nan, inf, big, subnormal, zero)
        return self

    def word(self):
        assert self.seed != 0 and 1 <= self.w_exp_span <= 16 and 1 <= self.s_exp_span <= 255
        value = 0
        for name, low, width in self.LAYOUT:
            field = getattr(self, name)
            if name == "hidden":
                field = field // 128 - 1
            elif name == "vocab":
                field = field // 64 - 1
            assert 0 <= field < 1 << width, name
            value |= field << low
        return value

    def weight_code(self, word):
        value = word & 0xFF
        sign = 0x80 if (word >> 8) & 0xFF < self.w_neg else 0
        select = (word >> 16) & 0xFFFF
        if select < self.t_nan:
            magnitude = 0x7F
        elif select < self.t_max:
            magnitude = 0x7E
        elif select < self.t_sub:
            magnitude = (value & 7) | 1
        elif select < self.t_zero:
            magnitude = 0
        else:
            exponent = min(15, self.w_exp_lo + ((value >> 3) & 15) % self.w_exp_span)
            magnitude = (exponent << 3) | (value & 7)
            if magnitude == 0x7F:
                magnitude = 0x7E
        return sign | magnitude

    def scale_code(self, word, column):
        mantissa = word & 0x7F
        sign = 0x8000 if (word >> 16) & 0xFF < self.s_neg else 0
        select = (word >> 32) & 0xFFFF
        if select < self.st_nan:
            magnitude = 0x7F80 | mantissa | 1
        elif select < self.st_inf:
            magnitude = 0x7F80
        elif select < self.st_big:
            magnitude = 0x7F00 | mantissa
        elif select < self.st_sub:
            magnitude = mantissa | 1
        elif select < self.st_zero:
            magnitude = 0
        else:
            exponent = self.s_exp_lo + ((word >> 8) & 0xFF) % self.s_exp_span
            if (self.boost_tiles >> (column // 4)) & 1:
                exponent += self.boost_exp
            exponent = max(1, min(254, exponent))
            magnitude = (exponent << 7) | mantissa
        return sign | magnitude

    def beats(self):
        state = self.seed
        half = self.hidden // 2
        for _ in range(self.vocab // 64):
            if self.repeat:
                state = self.seed
            for beat_index in range(half + 1):
                words = []
                for _ in range(64):
                    state = xorshift(state)
                    words.append(state)
                beat = 0
                for j in range(64):
                    word = words[j & self.column_mask]
                    if beat_index == 0:
                        if self.own_scales:
                            word = words[j]
                        column = self.scale_code(word, j)
                    else:
                        column = self.weight_code(word & 0xFFFFFFFF) | (self.weight_code(word >> 32) << 8)
                    beat |= column << (16 * j)
                yield beat

    def beat_count(self):
        return self.vocab // 64 * (self.hidden // 2 + 1)


@dataclass
class Row:
    """CONFIG fields of one row. inv_temp of None is chosen from the logits."""

    row_scale: int = ONE
    inv_temp: int = None
    factor: int = ONE
    reciprocal: int = ONE
    seed: int = 0
    position: int = 0
    top_p: int = 0xFFFF
    top_k: int = 0
    greedy: int = 0
    tag: int = 0


def header(kind, row, length, junk=0):
    return (kind << 56) | (junk & 0x00FE_FFFF_FFFF_0000) | (row << 48) | length


def config_packet(row_number, row, junk=0):
    return [
        header(CONFIG, row_number, 5, junk),
        (row.inv_temp << 32) | row.row_scale,
        (row.reciprocal << 32) | row.factor,
        row.seed,
        (junk & 0xFE00_0000_0000_0000) | (row.greedy << 56) | (junk & 0x00E0_0000_0000_0000) | (row.top_k << 48)
        | (row.top_p << 32) | row.position,
        (junk & 0xFFFF_FFFF_FFFF_8000) | row.tag,
    ]


def history_packet(row_number, ids, junk=0, rng=None):
    slots = []
    for token in ids:
        if token is None:
            slots.append(EMPTY_SLOT | ((rng.getrandbits(31) if rng else 0) & 0x7FFFFFFF))
        else:
            slots.append(token | (((rng.getrandbits(14) if junk and rng else 0)) << 17))
    if len(slots) % 2:
        slots.append(EMPTY_SLOT)
    beats = [slots[i] | (slots[i + 1] << 32) for i in range(0, len(slots), 2)]
    return [header(HISTORY, row_number, len(beats), junk)] + beats


def act_packet(row_number, codes, junk=0, extra=()):
    beats = []
    for b in range(0, len(codes), 8):
        beats.append(sum(codes[b + i] << (8 * i) for i in range(8)))
    beats.extend(extra)
    return [header(ACT, row_number, len(beats), junk)] + beats


def start_packet(hidden, vocab, junk=0):
    payload = ((vocab // 64 - 1) << 32) | (hidden // 128 - 1) | (junk & 0xFFFF_F800_FFFF_FFE0)
    return [header(START, junk & 1, 1, junk), payload]


def activations(rng, hidden, exp_lo=4, exp_span=5, negative=0.5):
    codes = []
    for _ in range(hidden):
        exponent = exp_lo + rng.randrange(exp_span)
        code = (exponent << 3) | rng.randrange(8)
        if code == 0x7F:
            code = 0x7E
        if rng.random() < negative:
            code |= 0x80
        codes.append(code)
    return codes


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = SmpModel(list_depth=K, trace_depth=2)
        self.requests = []
        self.descriptors = []
        self.steps = []
        self.expected = []
        self.released_requests = 0
        self.released_pairs = 0
        self.cycles = 2000
        self.pair_count = 0
        self.notes = []
        self.step(OP_RESET, INITIAL_RESET)

    # Stimulus

    def step(self, op, arg=0):
        self.steps.append((op << 56) | arg)

    def send(self, beats, model=None):
        model = model or self.model
        for beat in beats:
            model.request(beat)
        if model is self.model:
            self.requests.extend(beats)
            self.cycles += len(beats)

    def stream(self, mix, beats):
        self.descriptors.append(mix.word())
        seen = len(self.model.tokens)
        for beat in beats:
            self.model.weight(beat)
        tokens = self.model.tokens[seen:]
        self.expected.extend(tokens)
        trace = self.model.last_trace()
        summary = []
        for row in trace.rows:
            sampler = row.sampler
            summary.append(f"{len(row.candidates)} candidates, {sampler.kept} kept, winner {sampler.winner}")
        self.notes.append(f"row pair {self.pair_count}: H {mix.hidden}, V {mix.vocab}; " + "; ".join(summary))
        self.cycles += mix.beat_count() + 700
        self.pair_count += 1
        return tokens

    def release(self):
        if len(self.requests) > self.released_requests:
            self.step(OP_REQ, len(self.requests) - self.released_requests)
            self.released_requests = len(self.requests)
        if len(self.descriptors) > self.released_pairs:
            self.step(OP_PAIRS, len(self.descriptors) - self.released_pairs)
            self.released_pairs = len(self.descriptors)

    def row(self, **values):
        values.setdefault("seed", self.rng.getrandbits(64))
        values.setdefault("position", self.rng.getrandbits(32))
        values.setdefault("tag", self.rng.getrandbits(15))
        return Row(**values)

    def mix(self, hidden, vocab, **values):
        return Mix(seed=self.rng.getrandbits(64) | 1, hidden=hidden, vocab=vocab, **values)

    def pair(self, mix, rows=(None, None), acts=(None, None), histories=(None, None), spread=6.0, level=None,
             junk=False, before=(), between=()):
        """Send one row pair: CONFIG, HISTORY and ACT of each row that has them, then START and the weights.

        A row's inv_temp of None is set so that its k-th best logit lies spread below its best, or with a level, so
        that its best logit has that magnitude.
        """
        beats = list(mix.beats())
        rows = list(rows)
        if any(row is not None and row.inv_temp is None for row in rows):
            self.calibrate(mix, beats, rows, acts, histories, spread, level)
        packets = list(before)
        for r in range(2):
            junk_bits = self.rng.getrandbits(64) if junk else 0
            if rows[r] is not None:
                packets += config_packet(r, rows[r], junk_bits)
            if histories[r] is not None:
                packets += history_packet(r, histories[r], junk_bits, self.rng)
            if acts[r] is not None:
                packets += act_packet(r, acts[r], junk_bits)
        packets += list(between)
        packets += start_packet(mix.hidden, mix.vocab, self.rng.getrandbits(64) if junk else 0)
        self.send(packets)
        return self.stream(mix, beats)

    def calibrate(self, mix, beats, rows, acts, histories, spread, level=None):
        scratch = copy.deepcopy(self.model)
        trial = [None if row is None else Row(**{f.name: getattr(row, f.name) for f in fields(Row)}) for row in rows]
        for row in trial:
            if row is not None and row.inv_temp is None:
                row.inv_temp = ONE
        for r in range(2):
            if trial[r] is not None:
                self.send(config_packet(r, trial[r]), scratch)
            if histories[r] is not None:
                self.send(history_packet(r, histories[r]), scratch)
            if acts[r] is not None:
                self.send(act_packet(r, acts[r]), scratch)
        self.send(start_packet(mix.hidden, mix.vocab), scratch)
        for beat in beats:
            scratch.weight(beat)
        trace = scratch.last_trace()
        for r in range(2):
            if rows[r] is None or rows[r].inv_temp is not None:
                continue
            values = sorted((fp32_value(bits) for bits in trace.rows[r].logits
                             if (bits >> 23) & 0xFF != 0xFF), reverse=True)
            k = rows[r].top_k if 1 <= rows[r].top_k <= K else K
            inv_temp = ONE
            if values and level is not None:
                if values[0] != 0:
                    inv_temp = tidy(level / abs(values[0]))
            elif values:
                gap = values[0] - values[min(k, len(values)) - 1]
                if gap > 0:
                    inv_temp = tidy(spread / gap)
            rows[r].inv_temp = inv_temp

    def reset(self, length):
        self.release()
        self.step(OP_RESET, length)
        self.model.reset()

    # Output

    def candidates(self, row):
        """Token IDs of the last row pair's candidates of one row."""
        return [token for _, token in self.model.last_trace().rows[row].candidates]

    def finish(self, figures=0):
        self.release()
        self.step(OP_END, len(self.expected))
        header_steps = [(OP_LIMIT << 56) | (3 * self.cycles + 20000)]
        if figures:
            header_steps.append((OP_FIGURES << 56) | figures)
        self.steps = header_steps + self.steps
        self.write()

    def write(self):
        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        title = f"// Generated by tests/cases/gen_cases.py, run {self.name}"
        files = {
            "steps.hex": (self.steps, 16),
            "req.hex": (self.requests, 16),
            "pairs.hex": (self.descriptors, 96),
            "tok.hex": (self.expected, 16),
        }
        for name, (values, digits) in files.items():
            lines = [f"{title}: {name[:-4]}"] + [f"{value:0{digits}x}" for value in values]
            (folder / name).write_text("\n".join(lines) + "\n")
        print(f"{self.name}: {len(self.requests)} request beats, {len(self.descriptors)} row pairs, "
              f"{len(self.expected)} tokens, {len(self.steps)} steps, about {self.cycles} cycles")
        for note in self.notes:
            print(f"  {note}")
        for index, token in enumerate(self.expected):
            print(f"  token {index}: tag 0x{token >> 49:04x} id {(token >> 32) & 0x1FFFF} "
                  f"logprob 0x{token & 0xFFFFFFFF:08x}")
        print(f"  wrote {folder.relative_to(ROOT)}/{{steps,req,pairs,tok}}.hex")


def full_rows(case, **values):
    return [case.row(**values), case.row(**values)]


def fresh_acts(case, hidden, **values):
    return [activations(case.rng, hidden, **values), activations(case.rng, hidden, **values)]


def tile_of(token):
    return (token % 64) // 4


def group_sums(mix, acts):
    """Sums of the first group of a row pair, in units of 2^-18, by row and column."""
    beats = mix.beats()
    next(beats)
    sums = [[0] * 64 for _ in range(2)]
    for b in range(mix.hidden // 2):
        data = next(beats).to_bytes(128, "little")
        for r in range(2):
            for j in range(64):
                sums[r][j] += (e4m3_product(data[2 * j], acts[r][2 * b])
                               + e4m3_product(data[2 * j + 1], acts[r][2 * b + 1]))
    return sums


def exact_acts(case, mix, targets, positions=16):
    """Activations that give each row r the sum targets[r] in units of 2^-18 in every column of the first group.

    The mix must give every column the same weights. Only a few random positions get a non-zero activation, of at
    most 15 units of 2^-9, and the rest are zero.
    """
    beats = mix.beats()
    next(beats)
    weights = []
    for _ in range(mix.hidden // 2):
        data = next(beats).to_bytes(128, "little")
        weights += [data[0], data[1]]
    codes = list(range(16))
    acts = []
    for target in targets:
        chosen = case.rng.sample(range(mix.hidden), positions)

        # Search the reachable sums position by position, keeping the code that first reached each one
        reached = [{0: None}]
        for position in chosen:
            layer = {}
            for total in reached[-1]:
                for code in codes:
                    value = total + e4m3_product(weights[position], code)
                    if abs(value) <= 4 * abs(target) and value not in layer:
                        layer[value] = (total, code)
            reached.append(layer)
        if target not in reached[-1]:
            sys.exit(f"no activations give a sum of {target}")

        # Walk back from the target
        row = [0x00] * mix.hidden
        total = target
        for index in range(positions, 0, -1):
            total, row[chosen[index - 1]] = reached[index][total]
        acts.append(row)
    return acts


# Runs

def run_workload():
    case = Case("workload", 1)
    hidden = 256
    for _ in range(4):
        histories = [case.rng.sample(range(1024), 8), case.rng.sample(range(1024), 8)]
        case.pair(case.mix(hidden, 1024), full_rows(case, top_p=0xE665, factor=fp32(1.25), reciprocal=fp32(0.8)),
                  fresh_acts(case, hidden), histories)
    case.finish(figures=3)


def run_back_to_back():
    case = Case("back_to_back", 2)
    hidden, vocab = 128, 512
    ids = list(range(vocab))
    case.rng.shuffle(ids)
    quarters = [ids[0:128], ids[128:256], ids[256:384], ids[384:512]]
    penalty = dict(factor=fp32(8.0), reciprocal=fp32(0.125))
    case.pair(case.mix(hidden, vocab), full_rows(case, **penalty), fresh_acts(case, hidden),
              (quarters[0], quarters[1]))
    case.pair(case.mix(hidden, vocab), full_rows(case, **penalty), fresh_acts(case, hidden), (quarters[2], None))
    case.pair(case.mix(hidden, vocab), full_rows(case, **penalty), fresh_acts(case, hidden),
              (quarters[3], quarters[0]))

    # Every token of a row has the same negative sum, scaled by its column's scale in [1, 2). Factor 0.5 lifts the
    # eight history tokens, one in each of eight tiles, above all others, so they are the candidates, and a penalty
    # bit sent to the wrong tile, column or group swaps one of them for another token.
    routing = dict(repeat=1, column_mask=0, own_scales=1, w_neg=255, s_exp_lo=127, s_exp_span=1)
    lift = dict(factor=fp32(0.5), reciprocal=fp32(2.0))

    def lifted_tokens(tiles):
        histories = []
        for r in range(2):
            chosen = case.rng.sample(list(tiles[r]), K)
            histories.append([64 * case.rng.randrange(2) + 4 * tile + case.rng.randrange(4) for tile in chosen])
        return histories

    def check_lifted(histories):
        for r in range(2):
            assert sorted(case.candidates(r)) == sorted(histories[r]), r

    for tiles in ((range(0, 8), range(8, 16)), (range(8, 16), range(0, 8)), (range(16), range(16))):
        histories = lifted_tokens(tiles)
        case.pair(case.mix(hidden, 128, **routing), full_rows(case, **lift), fresh_acts(case, hidden, negative=0.0),
                  histories)
        check_lifted(histories)
    case.notes.append("penalty routing: the candidates are exactly the history tokens")

    # Weights of -256 to -448 and activations of 64 and 72 put every sum between -2^22 and -2^21, so each tile
    # rounds a sum with its leading one at bit 39 of the accumulator for a candidate of one row. A rare positive
    # weight can pull a sum below that range, so such a weight stream is drawn again.
    reached = []
    for tiles in ((range(0, 8), range(8, 16)), (range(8, 16), range(0, 8))):
        acts = [[case.rng.choice((0x68, 0x69)) for _ in range(hidden)] for _ in range(2)]
        for _ in range(20):
            mix = case.mix(hidden, 128, w_exp_lo=15, w_exp_span=1, **routing)
            sums = group_sums(mix, acts)
            if all(2 ** 39 <= -value < 2 ** 40 for row in sums for value in row):
                break
        else:
            sys.exit("back_to_back: no weight stream with every sum between -2^22 and -2^21")
        reached += [value for row in sums for value in row]
        histories = lifted_tokens(tiles)
        case.pair(mix, full_rows(case, **lift), acts, histories)
        check_lifted(histories)
    case.notes.append(f"wide sums: {min(reached)} to {max(reached)} units of 2^-18")
    case.finish()


def run_scales():
    case = Case("scales", 3)
    hidden, vocab = 128, 1024
    for _ in range(2):
        rows = [case.row(factor=fp32(4.0), reciprocal=fp32(0.25)),
                case.row(factor=fp32(1.5), reciprocal=fp32(1 / 1.5))]
        histories = [case.rng.sample(range(vocab), 300), case.rng.sample(range(vocab), 300)]
        mix = case.mix(hidden, vocab, s_exp_lo=116, s_exp_span=12, s_neg=64)
        case.pair(mix, rows, fresh_acts(case, hidden), histories)

    # Every column of a group has the same weights, so a row's logits differ only by their column scales. Above 128
    # one FP32 ulp is at least 1 in Q16, so an error of one ulp in any rounding of a candidate moves its distance
    # and, when it is drawn, the log-probability. All weights of a row pair share one exponent, which steps from 15
    # down to 0 while the scale exponent steps up, so the sums sweep over bits 22 to 40 of the accumulator at an
    # unchanged logit level. The row pairs after the first send only START.
    acts = fresh_acts(case, hidden, exp_lo=4, exp_span=12)
    for exponent in range(15, -1, -1):
        mix = case.mix(hidden, 64, column_mask=0, own_scales=1, w_exp_lo=exponent, w_exp_span=1,
                       s_exp_lo=135 - exponent, s_exp_span=1)
        if exponent == 15:
            case.pair(mix, full_rows(case, top_k=K), acts, level=192.0)
        else:
            case.pair(mix)

    # Sums at the bottom of the accumulator, alike in every column. Both sums (-255 and -511) end in the byte 0x01 in
    # two's complement, so the magnitude must invert bits 1 to 7 from bit 0 alone, and row 0's magnitude has its
    # leading one at bit 7. Negative column scales make the logits positive, and tile 0's scales are 16 times larger,
    # so its four columns are the candidates of both rows.
    mix = case.mix(hidden, 64, column_mask=0, own_scales=1, w_exp_lo=1, w_exp_span=1, w_neg=255, s_exp_lo=127,
                   s_exp_span=1, s_neg=255, boost_exp=4, boost_tiles=1)
    acts = exact_acts(case, mix, (-255, -511))
    sums = group_sums(mix, acts)
    assert all(value == target for row, target in zip(sums, (-255, -511)) for value in row)
    case.pair(mix, full_rows(case, top_k=4), acts, spread=2.0)
    for r in range(2):
        assert sorted(case.candidates(r)) == [0, 1, 2, 3], (r, case.candidates(r))
    case.notes.append(f"small sums: row 0 candidates {case.candidates(0)}, row 1 {case.candidates(1)}")
    case.finish()


def run_one_tile():
    case = Case("one_tile", 4)
    hidden, vocab = 128, 1024

    # The second row pair repeats every group, so the candidates also tie across groups within the tile
    for tiles, repeat in (((5, 10), 0), ((0, 15), 1)):
        histories = [[t for t in range(vocab) if tile_of(t) == tiles[1 - r]] for r in range(2)]
        rows = [case.row(top_k=K, factor=fp32(1024.0), reciprocal=fp32(1 / 1024)),
                case.row(top_k=0, factor=fp32(1024.0), reciprocal=fp32(1 / 1024))]
        mix = case.mix(hidden, vocab, repeat=repeat, w_neg=40, s_exp_lo=118, s_exp_span=4, boost_exp=6,
                       boost_tiles=(1 << tiles[0]) | (1 << tiles[1]))
        case.pair(mix, rows, fresh_acts(case, hidden, negative=0.1), histories, spread=4.0)
        for r in range(2):
            owners = {tile_of(token) for token in case.candidates(r)}
            assert owners == {tiles[r]}, (r, owners)
            case.notes.append(f"row pair {case.pair_count - 1} row {r}: candidates {case.candidates(r)}, all in "
                              f"tile {tiles[r]}")

    # Equal positive sums in every column and column scales four times larger in one tile, so that the whole top-k
    # of both rows lies in that tile and every list of every tile is popped K times. Groups repeat, so the
    # candidates also tie in pairs. The fifteen row pairs after the first send only START.
    for tile in range(16):
        mix = case.mix(128, 128, repeat=1, column_mask=0, own_scales=1, w_neg=0, s_exp_lo=127, s_exp_span=1,
                       boost_exp=2, boost_tiles=1 << tile)
        if tile == 0:
            case.pair(mix, full_rows(case, top_k=K), fresh_acts(case, 128, negative=0.0), spread=4.0)
        else:
            case.pair(mix)
        for r in range(2):
            assert {tile_of(token) for token in case.candidates(r)} == {tile} and len(case.candidates(r)) == K
    case.notes.append("every tile in turn holds the whole top-k of both rows")

    # Lift one token of each row's tile in K of the groups, each a step below the lifted tokens before it. Whatever
    # order the four results of a group arrive in, the n-th lifted token then goes into slot n of its list, ahead of
    # the tile's other tokens. Row 0 uses tile t and row 1 tile (t + 8) mod 16, so every list of every tile takes an
    # insertion at every slot, and 1/T is tuned so that an entry lost from any slot changes the token. Three
    # activations of 4 to 7.5 per row and weights of -4 to -7.5 make every sum a negative multiple of 1/4 near -100,
    # so the negation in the rounding carries through at least 16 zero bits.
    acts = [[0x00] * 128, [0x00] * 128]
    for r in range(2):
        for position in case.rng.sample(range(128), 3):
            acts[r][position] = (9 << 3) | case.rng.randrange(8)
    lift = dict(top_k=K, factor=fp32(2.0 ** -8), reciprocal=fp32(2.0 ** 8))
    for tile in range(16):
        tiles = (tile, (tile + 8) % 16)
        first = acts if tile == 0 else (None, None)
        for attempt in range(100):
            groups = K + 2 + 2 * (attempt // 10)
            mix = case.mix(128, 64 * groups, column_mask=0, own_scales=1, w_neg=255, w_exp_lo=9, w_exp_span=1,
                           s_exp_lo=126, s_exp_span=2)
            rows = full_rows(case, **lift)
            found = falling_leads(case, mix, first, tiles, rows)
            if found:
                break
        else:
            sys.exit(f"one_tile: no falling tokens found for tiles {tiles}")
        leads, shown = found
        case.pair(mix, rows, first, leads)
        for r in range(2):
            assert case.candidates(r) == leads[r], (tile, r)
            if shown[r] < K - 1:
                case.notes.append(f"tile {tiles[r]} row {r}: a lost entry shows in {shown[r]} of {K - 1} slots")
    case.notes.append("every list takes a lifted token in each of its slots, in order")
    case.finish()


def falling_leads(case, mix, acts, tiles, rows):
    """K tokens in tiles[r] for each row r, at most one per group, each a step below the one before, or None.

    Sets the inverse temperature of each row so that replacing a candidate by the one ranked before it changes the
    row's token for as many candidates as it can, and returns that count per row with the tokens.
    """
    scratch = copy.deepcopy(case.model)
    for r in range(2):
        case.send(config_packet(r, Row(inv_temp=ONE)), scratch)
        if acts[r] is not None:
            case.send(act_packet(r, acts[r]), scratch)
    case.send(start_packet(mix.hidden, mix.vocab), scratch)
    for beat in mix.beats():
        scratch.weight(beat)
    logits = [row.logits for row in scratch.last_trace().rows]
    if any(fp32_value(bits) >= 0 for row in logits for bits in row):
        return None

    # Longest chain of growing magnitudes, one token per group at most: best[n] holds the smallest floor after n
    step = 2.0 ** (1 / 32)
    leads = []
    for r in range(2):
        best = [(0.0, [])]
        for group in range(mix.vocab // 64):
            options = []
            for token in range(64 * group + 4 * tiles[r], 64 * group + 4 * tiles[r] + 4):
                options.append((-fp32_value(logits[r][token]), token))
            grown = list(best)
            for n, (floor, chain) in enumerate(best):
                fits = [option for option in options if option[0] >= floor]
                if n < K and fits:
                    magnitude, token = min(fits)
                    if n + 1 == len(grown):
                        grown.append((magnitude * step, chain + [token]))
                    elif magnitude * step < grown[n + 1][0]:
                        grown[n + 1] = (magnitude * step, chain + [token])
            best = grown
        if len(best) <= K:
            return None
        leads.append(best[K][1])

    # Tune 1/T near a spread of three units, keeping the value at which most neighbour swaps show
    shown = []
    for r in range(2):
        row = rows[r]
        lifted = [fp32_mul(logits[r][token], row.factor) for token in leads[r]]
        base = 3.0 / (fp32_value(lifted[0]) - fp32_value(lifted[-1]))
        best_count = -1
        for trial in range(512):
            inv_temp = tidy(base * (1 + trial / 1024))
            values = [fp32_mul(bits, inv_temp) for bits in lifted]
            count = sum(swap_shows(values, leads[r], row, slot) for slot in range(1, K))
            if count > best_count:
                best_count = count
                row.inv_temp = inv_temp
            if count == K - 1:
                break
        shown.append(best_count)
    return leads, shown


def swap_shows(values, tokens, row, slot):
    """Whether the token of a row changes when its candidate at slot is replaced by the one before it."""
    def beat(values, tokens):
        sampler = sample_row(values, tokens, row.top_p, row.greedy, row.seed, row.position)
        return sampler.token, sampler.log_prob_bits

    swapped_values = values[:slot] + [values[slot - 1]] + values[slot + 1:]
    swapped_tokens = tokens[:slot] + [tokens[slot - 1]] + tokens[slot + 1:]
    return beat(values, tokens) != beat(swapped_values, swapped_tokens)


def run_latency():
    case = Case("latency", 5)
    hidden, vocab = 128, 64
    case.pair(case.mix(hidden, vocab), full_rows(case, top_k=K), fresh_acts(case, hidden))
    case.pair(case.mix(hidden, vocab))
    case.pair(case.mix(hidden, vocab))
    case.pair(case.mix(hidden, vocab), (case.row(top_k=K), None))
    case.pair(case.mix(hidden, vocab))
    case.finish(figures=2)


def run_reset_mid():
    case = Case("reset_mid", 6)
    hidden = 128
    for _ in range(2):
        case.pair(case.mix(hidden, 256), full_rows(case), fresh_acts(case, hidden),
                  (case.rng.sample(range(256), 40), case.rng.sample(range(256), 40)))
    case.release()
    case.step(OP_WAIT_TOKENS, len(case.expected))

    # Row pair cut by the reset, with a HISTORY for the next row pair held behind it
    done_beats = 2 * (256 // 64) * (hidden // 2 + 1)
    mix = case.mix(hidden, 512)
    rows = full_rows(case, inv_temp=fp32(0.25))
    packets = []
    for r in range(2):
        packets += config_packet(r, rows[r]) + act_packet(r, activations(case.rng, hidden))
    packets += start_packet(hidden, 512)
    packets += history_packet(0, case.rng.sample(range(4096), 200))
    case.send(packets)
    case.descriptors.append(mix.word())
    case.cycles += mix.beat_count()
    case.release()
    case.step(OP_WAIT_BEATS, done_beats + 3 * (hidden // 2 + 1) + 17)
    case.reset(12)

    # Restart at a row-pair boundary in the first cycle after the reset
    case.pair(case.mix(hidden, 256), full_rows(case), fresh_acts(case, hidden),
              (case.rng.sample(range(256), 40), None))
    case.finish()


def run_malformed():
    case = Case("malformed", 7)
    hidden, vocab = 128, 128
    rng = case.rng

    def junk(count):
        return [rng.getrandbits(64) for _ in range(count)]

    decoy_row = Row(row_scale=fp32(-3.0), inv_temp=fp32(100.0), seed=1, top_k=1, greedy=1, tag=0x7FFF)
    decoy_config = config_packet(0, decoy_row)[1:]
    decoy_start = start_packet(4096, 131072)
    before = (
        [header(0x00, 0, 3), decoy_start[0], decoy_start[1], header(CONFIG, 1, 5)]
        + [header(0x05, 1, 0)]
        + [header(0xFF, 0, 2)] + junk(2)
        + [header(CONFIG, 0, 4)] + decoy_config[:4]
        + [header(CONFIG, 1, 6)] + decoy_config + [header(START, 0, 1)]
        + [header(CONFIG, 0, 0)]
        + [header(START, 0, 0)]
        + [header(START, 1, 2)] + decoy_start[1:] + [decoy_start[1]]
        + [header(HISTORY, 0, 0), header(ACT, 1, 0)]
        + [header(0x84, 0, 5)] + decoy_config
    )
    extra = [rng.getrandbits(64) for _ in range(2)]
    acts = fresh_acts(case, 4096)
    rows = full_rows(case)
    mix = case.mix(hidden, vocab)
    beats = list(mix.beats())
    case.calibrate(mix, beats, rows, (acts[0][:hidden], acts[1][:hidden]), (None, None), 6.0)
    packets = list(before)
    packets += config_packet(0, rows[0], rng.getrandbits(64))
    packets += act_packet(0, acts[0], rng.getrandbits(64), extra)
    packets += [header(0x40, 1, 7)] + junk(7)
    packets += config_packet(1, rows[1], rng.getrandbits(64))
    packets += act_packet(1, acts[1][:hidden], rng.getrandbits(64))
    packets += start_packet(hidden, vocab, rng.getrandbits(64))
    case.send(packets)
    case.stream(mix, beats)
    case.notes.append("ACT of row 0 carries 514 beats; beats 512 and 513 are random and must be dropped")

    # Second row pair behind more malformed packets
    between = [header(0x00, 0, 1)] + junk(1) + [header(CONFIG, 1, 1)] + junk(1)
    between += [header(START, 0, 3)] + decoy_start[1:] * 3
    case.pair(case.mix(hidden, vocab), (case.row(), None), (activations(rng, hidden), None),
              (rng.sample(range(vocab), 30), rng.sample(range(vocab), 30)), junk=True, before=between)
    case.send([header(0x7E, 0, 4)] + junk(4))
    case.finish()


def run_reset_min():
    case = Case("reset_min", 8)
    hidden = 128
    case.step(OP_TRAFFIC, 20 | (20 << 8) | (100 << 16))
    for vocab in (64, 512):
        mix = case.mix(hidden, vocab)
        rows = full_rows(case, inv_temp=fp32(0.5))
        packets = []
        for r in range(2):
            packets += config_packet(r, rows[r]) + history_packet(r, case.rng.sample(range(vocab), 20))
            packets += act_packet(r, activations(case.rng, hidden))
        packets += start_packet(hidden, vocab)
        case.send(packets)
        case.descriptors.append(mix.word())
        case.cycles += mix.beat_count() + 700
    case.send(act_packet(0, activations(case.rng, 1024)) + history_packet(1, case.rng.sample(range(4096), 64)))
    case.release()

    # Reset at a random cycle while the second row pair streams and the first one's tokens wait
    case.step(OP_WAIT_BEATS, (hidden // 2 + 1) + 100)
    case.step(OP_WAIT_RANDOM, 0 | (300 << 24))
    case.reset(8)
    case.step(OP_TRAFFIC, 0)
    case.pair(case.mix(hidden, 256), full_rows(case), fresh_acts(case, hidden),
              (case.rng.sample(range(256), 30), case.rng.sample(range(256), 30)))
    case.finish()


def run_ties():
    case = Case("ties", 9)
    hidden = 128
    flat = 0.5

    # Ties across tiles: every tile shows the same four columns
    case.pair(case.mix(hidden, 512, column_mask=0x03), [case.row(), case.row(greedy=1)], fresh_acts(case, hidden),
              spread=flat)
    case.notes.append(f"cross-tile ties, row 0 candidates {case.candidates(0)}")

    # Ties within a tile: the four columns of a tile are equal
    case.pair(case.mix(hidden, 512, column_mask=0x3C), [case.row(), case.row(greedy=1)], fresh_acts(case, hidden),
              spread=flat)
    case.notes.append(f"in-tile ties, row 0 candidates {case.candidates(0)}")

    # Ties across groups: every group is the same
    case.pair(case.mix(hidden, 1024, repeat=1), [case.row(), case.row(top_p=0x8000)], fresh_acts(case, hidden),
              spread=flat)
    case.notes.append(f"cross-group ties, row 0 candidates {case.candidates(0)}")

    # Long vocabulary, no ties
    case.pair(case.mix(hidden, 4096), full_rows(case), fresh_acts(case, hidden))
    case.notes.append(f"V = 4096, row 0 candidates {case.candidates(0)}")
    case.finish()


def run_stress():
    case = Case("stress", 10)
    hidden = 128
    rng = case.rng
    case.step(OP_TRAFFIC, 30 | (30 << 8) | (50 << 16))

    # Special weights and scales, top-p and top-k at their edges
    mix = case.mix(hidden, 256, s_neg=80).weights(nan=0.002, max_value=0.02, subnormal=0.05, zero=0.05)
    mix.scales(nan=0.03, inf=0.03, big=0.05, subnormal=0.05, zero=0.05)
    case.pair(mix, [case.row(top_k=0, top_p=0), case.row(top_k=31, top_p=0xFFFF)], fresh_acts(case, hidden),
              (rng.sample(range(256), 50), rng.sample(range(256), 50)), junk=True)

    # Greedy and top-k of one
    case.pair(case.mix(hidden, 128), [case.row(greedy=1), case.row(top_k=1)], fresh_acts(case, hidden), junk=True)

    # Fewer valid candidates than top-k: about K/2 columns of 64 have a scale that is not NaN
    case.pair(case.mix(hidden, 64).scales(nan=1 - K / 128), full_rows(case), fresh_acts(case, hidden), spread=2.0)
    case.notes.append(f"few candidates: {len(case.candidates(0))} and {len(case.candidates(1))}")
    assert max(len(case.candidates(0)), len(case.candidates(1))) < K

    # Row 1 without a valid candidate; row 0 with a NaN penalty factor
    acts = fresh_acts(case, hidden)
    acts[1][77] = 0xFF
    case.pair(case.mix(hidden, 128), [case.row(factor=0x7FC00001, reciprocal=fp32(0.5)), case.row()], acts,
              (rng.sample(range(128), 40), None))
    assert (case.expected[-1] >> 32) & 0x1FFFF == EMPTY_TOKEN

    # NaN weights in all but about 3K/4 of 128 columns, so a column wrongly kept would become a candidate. Wide
    # exponents put the sums between 2^10 and 2^18. The four row pairs after the first send only START.
    nan = 1 - (0.75 * K / 128) ** (1 / hidden)
    wide = dict(w_exp_lo=2, w_exp_span=12)
    acts = [activations(rng, hidden, exp_lo=9, exp_span=6, negative=0.3), activations(rng, hidden, 6, 6)]
    case.pair(case.mix(hidden, 128, **wide).weights(nan=nan), full_rows(case), acts, spread=2.0)
    for _ in range(4):
        case.pair(case.mix(hidden, 128, **wide).weights(nan=nan))
        case.notes.append(f"NaN weights: {len(case.candidates(0))} and {len(case.candidates(1))} candidates")

    # Sums near the top of the accumulator in row 0 and of a few units of 2^-18 in row 1
    mix = case.mix(hidden, 64, w_exp_lo=0, w_exp_span=16).weights(max_value=0.2, subnormal=0.2)
    acts = [activations(rng, hidden, exp_lo=13, exp_span=3, negative=0.2), activations(rng, hidden, 0, 2)]
    case.pair(mix, full_rows(case), acts)

    # One non-zero activation per row (448 and 2^-9), so that each sum is a single product. Weight exponents of 12 to
    # 15 put row 0's sums at bits 32 to 35 of the accumulator and row 1's at 14 to 17, and exponents of 4 to 7 move
    # them down by 8. Most column scales are NaN, so every valid column is a candidate, and the candidates of a row
    # lie within a factor of 16, so every one of them counts in the draw.
    single = [[0x00, 0x80] * (hidden // 2), [0x80, 0x00] * (hidden // 2)]
    single[0][3] = 0x7E
    single[1][100] = 0x01
    for index, low in enumerate((12, 4, 12, 4, 12, 4)):
        mix = case.mix(hidden, 64, w_exp_lo=low, w_exp_span=4).scales(nan=1 - K / 128)
        if index == 0:
            case.pair(mix, full_rows(case), single, spread=4.0)
        else:
            case.pair(mix)

    # Row 0 without a valid candidate from a NaN row scale; row 1 with logits below -2^31, where F(x) clamps
    mix = case.mix(hidden, 64, w_neg=230)
    case.pair(mix, [case.row(row_scale=0x7FC00000, inv_temp=ONE), case.row(inv_temp=fp32(1.0e30))],
              fresh_acts(case, hidden, negative=0.0))
    assert (case.expected[-2] >> 32) & 0x1FFFF == EMPTY_TOKEN

    # Zero row scale from a subnormal, and an inverse temperature that overflows
    case.pair(case.mix(hidden, 128), [case.row(row_scale=0x00000001, inv_temp=ONE),
                                      case.row(inv_temp=fp32(3.0e38))], fresh_acts(case, hidden))

    # Signed zeros: row 1 has zero activations, so every logit is a zero with the sign of its column scale.
    # Its NaN factor drops a penalized -0 and its reciprocal keeps a penalized +0.
    mix = case.mix(hidden, 128, w_neg=230, s_neg=128).scales(subnormal=0.15, zero=0.15)
    zeros = [rng.choice((0x00, 0x80)) for _ in range(hidden)]
    nan_penalty = dict(factor=0x7FC00001, reciprocal=fp32(0.5))
    case.pair(mix, [case.row(inv_temp=fp32(0.125), **nan_penalty), case.row(top_p=0x0FFF, **nan_penalty)],
              (activations(rng, hidden, negative=0.0), zeros),
              (rng.sample(range(128), 40), rng.sample(range(128), 40)))

    # Column scales near the bottom of the range, so products flush to zero
    mix = case.mix(hidden, 128, s_exp_lo=1, s_exp_span=24).weights(subnormal=0.1, zero=0.1)
    case.pair(mix, [case.row(inv_temp=fp32(2.0 ** 100)), case.row(row_scale=fp32(2.0 ** -10), inv_temp=ONE)],
              fresh_acts(case, hidden))
    case.finish()


def run_next_pair():
    case = Case("next_pair", 11)
    hidden = 128
    rng = case.rng
    penalty = dict(factor=fp32(16.0), reciprocal=fp32(1 / 16))

    # Dense history: consecutive IDs, duplicates and empty slots
    dense = []
    for token in range(0, 512):
        dense.append(token)
        if token % 37 == 0:
            dense.append(token)
        if token % 53 == 0:
            dense.append(None)
    pairs_same_word = []
    for word in rng.sample(range(8), 4):
        base = 128 * word
        pairs_same_word += [base + rng.randrange(128), base + rng.randrange(128)]
    case.pair(case.mix(hidden, 1024), full_rows(case, **penalty), fresh_acts(case, hidden),
              (dense, pairs_same_word * 3 + rng.sample(range(1024), 100)))

    # Next row pair sent while the first one streams
    dense_b = list(range(512, 1024))
    rng.shuffle(dense_b)
    duplicates = [7, 7, 7, 300, 301, 300, 301, 302, 511, 0]
    case.pair(case.mix(hidden, 512), full_rows(case, **penalty), fresh_acts(case, hidden),
              (sorted(dense_b) + list(range(0, 256)), duplicates + rng.sample(range(512), 150)))

    # No HISTORY after dense history: START waits for the clear. An ACT of five beats leaves activations 40 on as
    # they were, and its last beat fills half an SRAM word.
    case.pair(case.mix(hidden, 512), full_rows(case, **penalty), (activations(rng, 40), None))

    # No CONFIG: parameters stay, HISTORY adds to the cleared bitmap, and a three-beat ACT changes 24 activations
    case.pair(case.mix(hidden, 256), acts=(None, activations(rng, 24)), histories=(None, [5, 6, 7, 8, 130, 131]))
    case.finish()


def run_same_seed():
    case = Case("same_seed", 12)
    hidden, vocab = 128, 256
    rng = case.rng
    seeds = [rng.getrandbits(64), rng.getrandbits(64)]
    positions = [rng.getrandbits(20), 0x7FFFFFFF]
    acts = fresh_acts(case, hidden)
    mix = case.mix(hidden, vocab)
    histories = [rng.sample(range(vocab), 10), rng.sample(range(vocab), 10)]
    first_histories = [list(h) for h in histories]
    inv_temps = [None, None]
    drawn = []
    for offset in (0, 1, 2, 0):
        if len(drawn) == 3:
            histories = first_histories
        rows = [case.row(seed=seeds[r], position=(positions[r] + offset) & 0xFFFFFFFF, tag=0x100 + r,
                         inv_temp=inv_temps[r]) for r in range(2)]
        tokens = case.pair(copy.copy(mix), rows, acts, [list(h) for h in histories], spread=2.0)
        inv_temps = [row.inv_temp for row in rows]
        drawn.append([(token >> 32) & 0x1FFFF for token in tokens])

        # Add the drawn token to the request's history, as a decoder would
        for r in range(2):
            histories[r] = histories[r] + [drawn[-1][r]]
    assert case.expected[-2:] == case.expected[0:2]
    case.notes.append(f"tokens per step {drawn}; the last step repeats the first")
    case.finish()


def run_bitmap_clear():
    case = Case("bitmap_clear", 13)
    hidden = 128
    routing = dict(repeat=1, column_mask=0, own_scales=1, w_neg=255, s_exp_lo=127, s_exp_span=1)
    lift = dict(factor=fp32(0.5), reciprocal=fp32(2.0))

    # A CONFIG clears all 256 words of its row's banks. A row pair at V = 64 sets the 64 bits of word 255 of bank 0 in
    # both rows (IDs 32,640 to 32,703, at or above its V, so no token of it reads them). The next row pair's CONFIG
    # clears both rows, and it runs at V = 32,704, whose last group reads that word. Factor 0.5 lifts K/2 history
    # tokens per row, one per tile, so half of each row's candidates are the best of the tokens not penalized. The
    # generator checks that no ID of word 255 is a candidate, and that the tokens differ where those 64 bits are left
    # set, so a clear that stops short of the last word changes the output.
    stale = list(range(255 * 128, 255 * 128 + 64))
    case.pair(case.mix(hidden, 64), full_rows(case), fresh_acts(case, hidden), (stale, stale))
    vocab = 255 * 128 + 64
    mix = case.mix(hidden, vocab, **routing)
    rows = full_rows(case, **lift)
    acts = fresh_acts(case, hidden, negative=0.0)
    histories = []
    for r in range(2):
        chosen = case.rng.sample(range(16), K // 2)
        histories.append([64 * case.rng.randrange(510) + 4 * tile + case.rng.randrange(4) for tile in chosen])
    stale_model = copy.deepcopy(case.model)
    tokens = case.pair(mix, rows, acts, histories)
    for r in range(2):
        assert set(histories[r]) <= set(case.candidates(r)), r
        assert not set(stale) & set(case.candidates(r)), r
    packets = []
    for r in range(2):
        packets += config_packet(r, rows[r]) + history_packet(r, histories[r] + stale) + act_packet(r, acts[r])
    case.send(packets + start_packet(hidden, vocab), stale_model)
    for beat in mix.beats():
        stale_model.weight(beat)
    kept = stale_model.tokens[-2:]
    assert all(kept[r] != tokens[r] for r in range(2)), (kept, tokens)
    case.notes.append(f"full clear: with word 255 left set the tokens would be {[f'{t:016x}' for t in kept]}")
    case.finish()


RUNS = {
    "workload": run_workload,
    "back_to_back": run_back_to_back,
    "scales": run_scales,
    "one_tile": run_one_tile,
    "latency": run_latency,
    "reset_mid": run_reset_mid,
    "malformed": run_malformed,
    "reset_min": run_reset_min,
    "ties": run_ties,
    "stress": run_stress,
    "next_pair": run_next_pair,
    "same_seed": run_same_seed,
    "bitmap_clear": run_bitmap_clear,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases under tests/cases")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    args = parser.parse_args()
    print(f"list depth K = {K} from rtl/smp_pkg.sv")
    for name in args.runs or RUNS:
        RUNS[name]()


if __name__ == "__main__":
    main()
