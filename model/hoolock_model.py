from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

# SIZES
CANDIDATES = 54
PARTITIONS = 9
MODES = 3
RECORDS = MODES * PARTITIONS
CHANNELS = 12
FIELD_SAMPLES = 1920 * 540
COST_NONE = (1 << 17) - 1
INDEX_NONE = 63
SUM_MASK = (1 << 28) - 1
STATS_SPAN = 64
BEATS = 64
WINDOW_BEATS = 256
LUMA_BEATS = 32
LANE_COUNTS = (4, 8, 10)

# CANDIDATES AND FILTERS
CROSS = ((0, 0), (-1, 0), (1, 0), (-2, 0), (2, 0), (0, -1), (0, 1), (0, -2), (0, 2))
TAPS = {
    -2: (-16, 80, 80, -16, 0),
    -1: (-7, 42, 96, -2, -1),
    0: (0, 0, 128, 0, 0),
    1: (-1, -2, 96, 42, -7),
    2: (0, -16, 80, 80, -16),
}
TAP_LOW = {-2: -2, -1: -2, 0: 0, 1: -2, 2: -1}
TAP_HIGH = {-2: 1, -1: 2, 0: 0, 1: 2, 2: 2}

# PARTITIONS
PARTITION_SLICES = (
    (slice(0, 8), slice(0, 8)),
    (slice(0, 8), slice(8, 16)),
    (slice(8, 16), slice(0, 8)),
    (slice(8, 16), slice(8, 16)),
    (slice(0, 8), slice(0, 16)),
    (slice(8, 16), slice(0, 16)),
    (slice(0, 16), slice(0, 8)),
    (slice(0, 16), slice(8, 16)),
    (slice(0, 16), slice(0, 16)),
)


def beat_partitions(t):
    row, column = t // 4, t % 4
    return ((row // 8) * 2 + column // 2, 4 + row // 8, 6 + column // 2, 8)


BEAT_MEMBERSHIP = np.zeros((BEATS, PARTITIONS), dtype=np.int64)
for _t in range(BEATS):
    BEAT_MEMBERSHIP[_t, list(beat_partitions(_t))] = 1


class RuleError(ValueError):
    """The streams break a rule for the encoder, so the engine's results are undefined."""


def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# ARITHMETIC
def derive(v, df, db):
    return -((v * db * (512 // df) + 256) >> 9)


def golomb_bits(c):
    u = 2 * c - 1 if c > 0 else -2 * c
    return 2 * ((u + 1).bit_length() - 1) + 1


def derive_weights(total, reference):
    if reference == 0:
        scale = 32
    else:
        scale = min((64 * total + reference) // (2 * reference), 255)
    shift = (32 * total - scale * reference + 16 * FIELD_SAMPLES) // (32 * FIELD_SAMPLES)
    return scale, max(-128, min(127, shift))


def predict(window, ax, ay, ex, ey):
    """16 x 16 prediction around anchor (ax, ay), which must leave the taps inside the window."""
    padded = np.zeros((36, 36), dtype=np.int64)
    padded[2:34, 2:34] = np.maximum(window, 0)
    region = padded[ay:ay + 20, ax:ax + 20]
    diagonal = abs(ex) == 1 and abs(ey) == 1
    # A diagonal quarter position is the mean of the nearest integer sample and the central half sample.
    cx = TAPS[2 * ex] if diagonal else TAPS[ex]
    cy = TAPS[2 * ey] if diagonal else TAPS[ey]
    horizontal = sum(tap * region[:, t:t + 16] for t, tap in enumerate(cx))
    vertical = sum(tap * horizontal[t:t + 16, :] for t, tap in enumerate(cy))
    if diagonal:
        return np.clip((vertical + 16384 * region[2:18, 2:18] + 16384) >> 15, 0, 255)
    return np.clip((vertical + 8192) >> 14, 0, 255)


def weigh(p, scale, shift):
    return np.clip(((p * scale + 16) >> 5) + shift, 0, 255)


# COMMANDS
@dataclass
class Reference:
    enable: bool
    distance: int
    wx: int
    wy: int
    mvx: int
    mvy: int
    pmvx: int
    pmvy: int

    @classmethod
    def unpack(cls, beat):
        return cls(bool(bits(beat, 63, 63)), bits(beat, 62, 58), bits(beat, 57, 53), bits(beat, 52, 48),
                   signed(bits(beat, 47, 37), 11), signed(bits(beat, 36, 26), 11),
                   signed(bits(beat, 25, 13), 13), signed(bits(beat, 12, 0), 13))

    def pack(self):
        return ((int(self.enable) << 63) | (self.distance << 58) | (self.wx << 53) | (self.wy << 48)
                | ((self.mvx & 0x7FF) << 37) | ((self.mvy & 0x7FF) << 26)
                | ((self.pmvx & 0x1FFF) << 13) | (self.pmvy & 0x1FFF))


@dataclass
class Context:
    channel: int
    field: int
    mb_id: int
    references: list
    lam: int
    forced: list                              # (scale, shift) or None for each reference field
    weights: list = field(default_factory=list)

    def needs_set(self):
        return any(r.enable and f is None for r, f in zip(self.references, self.forced))


def decode_commands(beats):
    lam = [0] * CHANNELS
    forced = [[None] * 4 for _ in range(CHANNELS)]
    contexts = []
    descriptor = None
    for beat in beats:
        if descriptor is not None:
            descriptor.append(beat)
            if len(descriptor) == 5:
                header = descriptor[0]
                channel = bits(header, 61, 58)
                references = [Reference.unpack(b) for b in descriptor[1:]]
                if channel < CHANNELS:
                    context = Context(channel, bits(header, 57, 54), bits(header, 53, 38), references,
                                      lam[channel], list(forced[channel]))
                else:
                    # An unused channel runs at lambda 0 with unity weights and never waits.
                    context = Context(channel, bits(header, 57, 54), bits(header, 53, 38), references,
                                      0, [(32, 0)] * 4)
                contexts.append(context)
                descriptor = None
            continue
        kind, channel = bits(beat, 63, 62), bits(beat, 61, 58)
        if kind == 0:
            descriptor = [beat]
        elif kind == 1 and channel < CHANNELS:
            lam[channel] = bits(beat, 7, 0)
        elif kind == 2 and channel < CHANNELS:
            k = bits(beat, 57, 56)
            forced[channel][k] = (bits(beat, 15, 8), signed(bits(beat, 7, 0), 8)) if bits(beat, 55, 55) else None
    return contexts


# WINDOWS AND LUMA
def load_windows(beats):
    """Window sets in arrival order, each 4 x 32 x 32, with -1 for samples not written since reset."""
    banks = np.full((2, 4, 32, 32), -1, dtype=np.int64)
    sets = []
    count = 0
    for user, last, data in beats:
        if user:
            count = 0
        if count >= WINDOW_BEATS:
            raise RuleError("window beat %d of a set has no win_tlast" % count)
        bank = len(sets) % 2
        row, k, half = count // 8, (count // 2) % 4, count % 2
        banks[bank, k, row, 16 * half:16 * half + 16] = [(data >> (8 * n)) & 0xFF for n in range(16)]
        count += 1
        if last:
            sets.append(banks[bank].copy())
            count = 0
    return sets


# STATISTICS AND WEIGHTS
@dataclass
class WeightSet:
    field: int
    weights: list
    written: int


class Statistics:
    def __init__(self):
        self.table = {}
        self.open = {}
        self.sets = {channel: [None, None] for channel in range(CHANNELS)}

    def beat(self, position, data, last):
        """Take one statistics beat and return (channel, new set, replaced set) at a field's last beat."""
        channel = bits(data, 63, 60)
        if channel >= CHANNELS:
            return None
        partial = bits(data, 27, 0)
        current = self.open.get(channel)
        if current is None:
            current = self.open[channel] = {
                "field": bits(data, 59, 56), "present": bits(data, 55, 52),
                "refs": [bits(data, 51 - 4 * k, 48 - 4 * k) for k in range(4)],
                "sum": 0, "first": position}
        current["sum"] = (current["sum"] + partial) & SUM_MASK
        if not last:
            return None
        del self.open[channel]
        if position - current["first"] < STATS_SPAN:
            raise RuleError("channel %d field %d: last statistics beat only %d beats after its first"
                            % (channel, current["field"], position - current["first"]))
        total = current["sum"]
        weights = []
        for k in range(4):
            if current["present"] >> k & 1:
                reference = self.table.get(16 * channel + current["refs"][k])
                if reference is None:
                    raise RuleError("channel %d field %d reads the sum of field %d, never sent"
                                    % (channel, current["field"], current["refs"][k]))
                weights.append(derive_weights(total, reference))
            else:
                weights.append((32, 0))
        self.table[16 * channel + current["field"]] = total
        new = WeightSet(current["field"], weights, position)
        slots = self.sets[channel]
        same = [i for i, s in enumerate(slots) if s is not None and s.field == new.field]
        empty = [i for i, s in enumerate(slots) if s is None]
        if same:
            slot = same[0]
        elif empty:
            slot = empty[0]
        else:
            slot = min(range(2), key=lambda i: slots[i].written)
        replaced = slots[slot]
        slots[slot] = new
        return channel, new, replaced

    def lookup(self, channel, field_id):
        for s in self.sets[channel]:
            if s is not None and s.field == field_id:
                return s
        return None


def load_luma(beats, contexts, gates=None):
    """Luma blocks in arrival order, and the weights of every MB that has its luma.

    The set of an MB is looked up when its luma completes. The rules for the encoder make that
    the set that the MB takes at its first wave, and the checks here raise RuleError where a
    stream would let a later set replace it, would wait for weights behind its own luma, or
    would gate a beat on results whose luma comes after it.
    """
    gates = gates or [0] * len(beats)
    statistics = Statistics()
    buffers = np.full((2, LUMA_BEATS, 8), -1, dtype=np.int64)
    blocks = []
    count = 0
    gate = 0
    for position, ((user, last, data), beat_gate) in enumerate(zip(beats, gates)):
        gate = max(gate, beat_gate)
        if gate > len(blocks):
            raise RuleError("beat %d waits for %d results, but only %d MBs have their luma before it"
                            % (position, gate, len(blocks)))
        if user:
            change = statistics.beat(position, data, last)
            if change is None:
                continue
            channel, new, replaced = change
            for n in range(gate, min(len(blocks), len(contexts))):
                context = contexts[n]
                if context.channel != channel or not context.needs_set():
                    continue
                if context.field == new.field or (replaced is not None and context.field == replaced.field):
                    raise RuleError("beat %d replaces the set of field %d of channel %d while MB %d may need it"
                                    % (position, context.field, channel, n))
            continue
        if count >= LUMA_BEATS:
            raise RuleError("luma beat %d of an MB has no mb_tlast" % count)
        buffers[len(blocks) % 2, count] = [(data >> (8 * n)) & 0xFF for n in range(8)]
        count += 1
        if not last:
            continue
        n = len(blocks)
        blocks.append(buffers[n % 2].reshape(16, 16).copy())
        count = 0
        if n >= len(contexts):
            continue
        context = contexts[n]
        found = statistics.lookup(context.channel, context.field) if context.needs_set() else None
        if context.needs_set() and found is None:
            raise RuleError("MB %d (channel %d field %d) has no weight set when its luma completes"
                            % (n, context.channel, context.field))
        context.weights = [context.forced[k] or (found.weights[k] if found else (32, 0)) for k in range(4)]
    return blocks


# CANDIDATES
@dataclass
class Candidate:
    index: int
    mode: int
    valid: bool
    vector: tuple
    bits: int
    parts: list                               # (field, ax, ay, ex, ey) for path A, then path B
    costs: np.ndarray = None
    totals: np.ndarray = None                 # running totals after each beat, 64 x 9


def taps_inside(anchor, offset):
    return -2 <= offset <= 2 and anchor + TAP_LOW[offset] >= 0 and anchor + 15 + TAP_HIGH[offset] <= 31


def build_candidates(context):
    references = context.references
    candidates = []
    for n in range(CANDIDATES):
        group, point = divmod(n, 9)
        dx, dy = CROSS[point]
        if group < 4:
            own = references[group]
            vector = (4 * own.mvx + dx, 4 * own.mvy + dy)
            parts = [(group, own.wx, own.wy, dx, dy)]
            usable = own.enable
            mode = 0 if group < 2 else 1
        else:
            k = group - 4
            own, back = references[k], references[k + 2]
            vector = (4 * own.mvx + dx, 4 * own.mvy + dy)
            parts = [(k, own.wx, own.wy, dx, dy)]
            usable = own.enable and back.enable and own.distance > 0 and back.distance > 0
            mode = 2
            if own.distance > 0 and back.distance > 0:
                anchor, offset = [], []
                for v, v0, mv, w in ((vector[0], 4 * own.mvx, back.mvx, back.wx),
                                     (vector[1], 4 * own.mvy, back.mvy, back.wy)):
                    q0 = derive(v0, own.distance, back.distance) - 4 * mv + 4 * w
                    a = (q0 + 2) >> 2
                    anchor.append(a)
                    offset.append(derive(v, own.distance, back.distance) - 4 * mv + 4 * w - 4 * a)
                parts.append((k + 2, anchor[0], anchor[1], offset[0], offset[1]))
        valid = usable and all(taps_inside(ax, ex) and taps_inside(ay, ey) for _, ax, ay, ex, ey in parts)
        rate = golomb_bits(vector[0] - own.pmvx) + golomb_bits(vector[1] - own.pmvy)
        candidates.append(Candidate(n, mode, valid, vector, rate, parts))
    return candidates


def evaluate(context, windows, block):
    candidates = build_candidates(context)
    if (block < 0).any():
        raise RuleError("MB %d reads luma not written since reset" % context.mb_id)
    cache = {}
    for candidate in candidates:
        if not candidate.valid:
            continue
        weighted = []
        for k, ax, ay, ex, ey in candidate.parts:
            key = (k, ax, ay, ex, ey)
            if key not in cache:
                rows = slice(ay + TAP_LOW[ey], ay + 16 + TAP_HIGH[ey])
                columns = slice(ax + TAP_LOW[ex], ax + 16 + TAP_HIGH[ex])
                if (windows[k][rows, columns] < 0).any():
                    raise RuleError("MB %d reads window samples not written since reset" % context.mb_id)
                cache[key] = predict(windows[k], ax, ay, ex, ey)
            weighted.append(weigh(cache[key], *context.weights[k]))
        prediction = weighted[0] if len(weighted) == 1 else (weighted[0] + weighted[1] + 1) >> 1
        difference = np.abs(prediction - block)
        initial = context.lam * candidate.bits
        candidate.costs = np.array([initial + int(difference[rows, columns].sum())
                                    for rows, columns in PARTITION_SLICES], dtype=np.int64)
        partials = difference.reshape(16, 4, 4).sum(axis=2).reshape(BEATS)
        candidate.totals = initial + np.cumsum(partials[:, None] * BEAT_MEMBERSHIP, axis=0)
        assert (candidate.totals[-1] == candidate.costs).all()
    return candidates


# SELECTION
def empty_records():
    return [[(COST_NONE, INDEX_NONE, (0, 0)) for _ in range(PARTITIONS)] for _ in range(MODES)]


def select_exhaustive(candidates):
    records = empty_records()
    for mode in range(MODES):
        for p in range(PARTITIONS):
            entries = [(int(c.costs[p]), c.index, c.vector) for c in candidates if c.valid and c.mode == mode]
            if entries:
                records[mode][p] = min(entries, key=lambda e: (e[0], e[1]))
    return records


def select_waves(candidates, lanes, checked=tuple(range(PARTITIONS)), tally=None):
    """The engine's order: bests of wave w from the merge of waves 0 to w - 2, strict merge by lane."""
    records = empty_records()
    history = []
    waves = (CANDIDATES + lanes - 1) // lanes
    for w in range(waves):
        bests = history[w - 2] if w >= 2 else empty_records()
        live = []
        for lane in range(lanes):
            n = w * lanes + lane
            if n >= CANDIDATES or not candidates[n].valid:
                continue
            c = candidates[n]
            best = np.array([bests[c.mode][p][0] for p in range(PARTITIONS)], dtype=np.int64)
            below = (c.totals[:, list(checked)] < best[list(checked)]).any(axis=1)
            if tally is not None:
                tally["valid"] = tally.get("valid", 0) + 1
            if not below.all():
                if tally is not None:
                    tally["abandoned"] = tally.get("abandoned", 0) + 1
                continue
            live.append(c)
        for c in live:
            for p in range(PARTITIONS):
                if c.totals[-1, p] < records[c.mode][p][0]:
                    records[c.mode][p] = (int(c.totals[-1, p]), c.index, c.vector)
        history.append([list(row) for row in records])
    return records


# RESULTS
def result_words(context, candidates, records):
    invalid = [sum(1 for c in candidates if c.mode == mode and not c.valid) for mode in range(MODES)]
    words = [(context.mb_id << 48) | (context.channel << 44) | (context.field << 40)
             | (invalid[0] << 34) | (invalid[1] << 28) | (invalid[2] << 22)]
    for mode in range(MODES):
        for p in range(PARTITIONS):
            cost, index, (vx, vy) = records[mode][p]
            valid = int(index != INDEX_NONE)
            words.append((valid << 63) | (mode << 61) | (p << 57) | (index << 51) | (cost << 34)
                         | ((vx & 0x3FFF) << 20) | ((vy & 0x3FFF) << 6))
    return [(int(i == len(words) - 1), w) for i, w in enumerate(words)]


@dataclass
class Outcome:
    words: list
    contexts: list
    candidates: list
    tally: dict


def run(cmd_beats, win_beats, mb_beats, gates=None, lanes=None, checked=tuple(range(PARTITIONS))):
    """Result words (res_last, res_data) of every MB that has its descriptor, windows and luma.

    With lanes=None the selection is the exhaustive search, otherwise the engine's waves and
    abandonment for that lane count.
    """
    contexts = decode_commands(cmd_beats)
    window_sets = load_windows(win_beats)
    blocks = load_luma(mb_beats, contexts, gates)
    count = min(len(contexts), len(window_sets), len(blocks))
    words, evaluated, tally = [], [], {}
    for n in range(count):
        candidates = evaluate(contexts[n], window_sets[n], blocks[n])
        if lanes is None:
            records = select_exhaustive(candidates)
        else:
            records = select_waves(candidates, lanes, checked, tally)
        words.extend(result_words(contexts[n], candidates, records))
        evaluated.append(candidates)
    return Outcome(words, contexts[:count], evaluated, tally)


def check_lanes(cmd_beats, win_beats, mb_beats, gates=None):
    """Exhaustive words, after checking that every lane count gives the same; tallies by lane count."""
    reference = run(cmd_beats, win_beats, mb_beats, gates)
    tallies = {}
    for lanes in LANE_COUNTS:
        outcome = run(cmd_beats, win_beats, mb_beats, gates, lanes)
        if outcome.words != reference.words:
            raise AssertionError("results at %d lanes differ from the exhaustive search" % lanes)
        tallies[lanes] = outcome.tally
    return reference, tallies


# CASE FILES
def read_hex(path):
    lines = Path(path).read_text().splitlines()
    return [int(line.split("//")[0], 16) for line in lines if line.split("//")[0].strip()]


def read_case(folder):
    folder = Path(folder)
    cmd = read_hex(folder / "cmd.hex")
    win = [(w >> 129 & 1, w >> 128 & 1, w & ((1 << 128) - 1)) for w in read_hex(folder / "win.hex")]
    mb_words = read_hex(folder / "mb.hex")
    mb = [(w >> 65 & 1, w >> 64 & 1, w & ((1 << 64) - 1)) for w in mb_words]
    gates = [w >> 68 & 0xFFFF for w in mb_words]
    res = [(w >> 64 & 1, w & ((1 << 64) - 1)) for w in read_hex(folder / "res.hex")]
    counts = read_hex(folder / "counts.hex")
    return cmd, win, mb, gates, res, counts
