# Avocet-ECE reference model

import gf256

LINES = 32
BEATS = 4
BEAT_BYTES = 128
DATA_FRAGS = 8
FRAGS = 10
NONE = 15
SLOTS = 16
TAGS = 64
QUERY_WAIT = 8
DROPPED_MAX = 0xFFFF

OP_WRITE = 1
OP_READ = 2
OP_DEGRADED = 3
OP_CANCEL = 4

DONE_COMPLETE = 0
DONE_CANCELLED = 1
DONE_NOTHING = 2
DONE_REFUSED = 3

KIND_FRAGMENT = 1
KIND_REQUEST = 2
KIND_REPLY = 3

REG_ID = 0x00
REG_VALID = 0x02
REG_IN_USE = 0x03
REG_DROPPED = 0x04
ID_VALUE = 0xEC01


def encode_entry():
    return [[1] * DATA_FRAGS + [0, 0], [gf256.power(2, k) for k in range(DATA_FRAGS)] + [0, 0]]


ENCODE = encode_entry()


# Page layout

def line_of(frag, beat):
    return 4 * frag + beat


def frag_beat_of(line):
    return line // 4, line % 4


def beat_to_int(beat):
    return int.from_bytes(beat, "little")


def int_to_beat(value):
    return value.to_bytes(BEAT_BYTES, "little")


def page_fragments(lines, encode=ENCODE):
    if len(lines) != LINES or any(len(line) != BEAT_BYTES for line in lines):
        raise ValueError("a page is 32 lines of 128 bytes")
    frags = [[lines[line_of(k, b)] for b in range(BEATS)] for k in range(DATA_FRAGS)]
    for row in range(2):
        frags.append([gf256.dot(encode[row][:DATA_FRAGS], [frags[k][b] for k in range(DATA_FRAGS)])
                      for b in range(BEATS)])
    return frags


# Erasure patterns

def generator_row(frag, encode=ENCODE):
    if frag < DATA_FRAGS:
        return [1 if k == frag else 0 for k in range(DATA_FRAGS)]
    return list(encode[frag - DATA_FRAGS][:DATA_FRAGS])


def default_targets(lost):
    first, second = sorted(lost)
    if second < DATA_FRAGS:
        return (first, second)
    if first >= DATA_FRAGS:
        return (NONE, NONE)
    if second == 8:
        return (NONE, first)
    return (first, NONE)


class Pattern:
    def __init__(self, survivors, targets, coef):
        survivors = tuple(sorted(survivors))
        if len(survivors) != DATA_FRAGS or len(set(survivors)) != DATA_FRAGS:
            raise ValueError("a pattern lists exactly eight survivors")
        if any(f < 0 or f >= FRAGS for f in survivors):
            raise ValueError("survivor out of range")
        self.survivors = survivors
        self.targets = tuple(targets)
        self.coef = [list(row) for row in coef]

    @property
    def mask(self):
        return sum(1 << f for f in self.survivors)

    @property
    def lost(self):
        return tuple(f for f in range(FRAGS) if f not in self.survivors)

    def north_rows(self):
        return [r for r in range(2) if self.targets[r] < DATA_FRAGS]

    def covers_page(self):
        rebuilt = {self.targets[r] for r in self.north_rows()}
        return all(k in self.survivors or k in rebuilt for k in range(DATA_FRAGS))


def derive_pattern(lost, targets=None, encode=ENCODE):
    lost = tuple(sorted(lost))
    if len(lost) != 2 or len(set(lost)) != 2:
        raise ValueError("a pattern loses exactly two fragments")
    survivors = [f for f in range(FRAGS) if f not in lost]
    if targets is None:
        targets = default_targets(lost)

    # Express every survivor over the data fragments and invert
    survivor_rows = [generator_row(f, encode) for f in survivors]
    inverse = gf256.mat_inv(survivor_rows)

    coef = []
    for target in targets:
        row = [0] * FRAGS
        if target != NONE:
            weights = gf256.mat_mul([generator_row(target, encode)], inverse)[0]
            for f, w in zip(survivors, weights):
                row[f] = w
        coef.append(row)
    return Pattern(survivors, targets, coef)


def all_lost_pairs():
    return [(a, b) for a in range(FRAGS) for b in range(a + 1, FRAGS)]


def rebuild(pattern, frags):
    rows = []
    for r in range(2):
        beats = []
        for b in range(BEATS):
            sources = [frags[f][b] for f in pattern.survivors]
            weights = [pattern.coef[r][f] for f in pattern.survivors]
            beats.append(gf256.dot(weights, sources))
        rows.append(beats)
    return rows


def read_page(pattern, frags):
    rows = rebuild(pattern, frags)
    lines = [None] * LINES
    for k in range(DATA_FRAGS):
        if k in pattern.survivors:
            for b in range(BEATS):
                lines[line_of(k, b)] = frags[k][b]
    for r in pattern.north_rows():
        for b in range(BEATS):
            lines[line_of(pattern.targets[r], b)] = rows[r][b]
    return lines


# Register images

def coef_address(entry, word):
    return 0x10 * (entry + 1) + word


def node_address(frag):
    return 0x80 + frag


def entry_image(coef, mask, targets):
    words = []
    for r in range(2):
        for j in range(5):
            words.append((coef[r][2 * j + 1] << 8) | coef[r][2 * j])
    words.append(mask & 0x3FF)
    words.append(((targets[1] & 0xF) << 4) | (targets[0] & 0xF))
    return words


def parse_entry_image(words):
    if len(words) != 12:
        raise ValueError("an entry image is twelve words")
    coef = [[0] * FRAGS for _ in range(2)]
    for w in range(10):
        r, j = divmod(w, 5)
        coef[r][2 * j] = words[w] & 0xFF
        coef[r][2 * j + 1] = words[w] >> 8
    mask = words[10] & 0x3FF
    targets = (words[11] & 0xF, (words[11] >> 4) & 0xF)
    return coef, mask, targets


def pattern_image(pattern):
    return entry_image(pattern.coef, pattern.mask, pattern.targets)


def encode_image(encode=ENCODE):
    return entry_image(encode, (1 << DATA_FRAGS) - 1, (8, 9))


def node_map_image(nodes):
    if len(nodes) != FRAGS or any(n < 0 or n > 63 for n in nodes):
        raise ValueError("the node map holds ten 6-bit nodes")
    return [(node_address(f), nodes[f]) for f in range(FRAGS)]


# Headers

HEADER_FIELDS = (
    ("kind", 62, 2),
    ("node", 56, 6),
    ("frag", 52, 4),
    ("tag", 46, 6),
    ("slot", 42, 4),
    ("degraded", 41, 1),
    ("gen", 37, 4),
    ("beat", 35, 2),
    ("epoch", 32, 3),
    ("page", 0, 32),
)


def pack_header(**fields):
    value = 0
    for name, low, width in HEADER_FIELDS:
        field = fields.get(name, 0)
        if field < 0 or field >= (1 << width):
            raise ValueError("header field %s out of range" % name)
        value |= field << low
    return value


def unpack_header(value):
    return {name: (value >> low) & ((1 << width) - 1) for name, low, width in HEADER_FIELDS}


def pack_command(op, tag, entry=0, page=0):
    return (op << 92) | (tag << 86) | (entry << 84) | (page & 0xFFFFFFFF)


# Scoreboard

class Scoreboard:
    def __init__(self):
        self.waiting = []
        self.reading = set()
        self.left = {}

    def read_started(self, tag):
        self.reading.add(tag)
        self.left[tag] = set()

    def read_finished(self, tag):
        self.reading.discard(tag)

    def query(self, tag, line):
        if tag not in self.reading or line in self.left[tag]:
            return "granted"
        if len(self.waiting) >= QUERY_WAIT:
            return "refused"
        self.waiting.append((tag, line))
        return "waiting"

    def line_left(self, tag, line):
        self.left.setdefault(tag, set()).add(line)
        grants = [q for q in self.waiting if q == (tag, line)]
        self.waiting = [q for q in self.waiting if q != (tag, line)]
        return grants

    def cancel(self, tag):
        self.reading.discard(tag)
        grants = [q for q in self.waiting if q[0] == tag]
        self.waiting = [q for q in self.waiting if q[0] != tag]
        return grants


# Engine at the level of commands and reply beats

class EngineModel:
    def __init__(self, entries):
        self.entries = dict(entries)
        self.tags = {}
        self.tag_gen = [0] * TAGS
        self.slots = [None] * SLOTS
        self.slot_gen = [0] * SLOTS
        self.dropped = 0
        self.done = []
        self.north = []
        self.scoreboard = Scoreboard()

    def clear_dropped(self):
        self.dropped = 0

    def _drop(self):
        self.dropped = min(self.dropped + 1, DROPPED_MAX)
        return False

    def _free_slot(self):
        for slot in range(SLOTS):
            if self.slots[slot] is None:
                return slot
        return None

    def _finish(self, tag, status):
        record = self.tags.pop(tag)
        if record.get("slot") is not None:
            slot = record["slot"]
            self.slots[slot] = None
            self.slot_gen[slot] = (self.slot_gen[slot] + 1) % 16
        if record["kind"] in ("read", "degraded"):
            self.scoreboard.read_finished(tag)
        self.done.append((tag, status))

    def command(self, op, tag, entry=0):
        if op == OP_CANCEL:
            record = self.tags.get(tag)
            if record is None or record["kind"] == "write":
                self.done.append((tag, DONE_NOTHING))
                return "accepted"
            self.scoreboard.cancel(tag)
            self._finish(tag, DONE_CANCELLED)
            return "accepted"
        if op not in (OP_WRITE, OP_READ, OP_DEGRADED) or tag in self.tags:
            self.done.append((tag, DONE_REFUSED))
            return "accepted"
        if op == OP_READ:
            self.tag_gen[tag] = (self.tag_gen[tag] + 1) % 16
            self.tags[tag] = {"kind": "read", "gen": self.tag_gen[tag], "lines": set(), "slot": None}
            self.scoreboard.read_started(tag)
            return "accepted"
        slot = self._free_slot()
        if slot is None:
            return "waiting"
        self.slot_gen[slot] = (self.slot_gen[slot] + 1) % 16
        if op == OP_WRITE:
            self.slots[slot] = {"kind": "write", "tag": tag}
            self.tags[tag] = {"kind": "write", "slot": slot}
        else:
            self.slots[slot] = {"kind": "degraded", "tag": tag, "entry": entry, "masks": [0] * BEATS}
            self.tags[tag] = {"kind": "degraded", "slot": slot, "lines": set()}
            self.scoreboard.read_started(tag)
        return "accepted"

    def write_sent(self, tag):
        self._finish(tag, DONE_COMPLETE)

    def request_fields(self, tag):
        record = self.tags[tag]
        if record["kind"] == "degraded":
            slot = record["slot"]
            return {"tag": tag, "slot": slot, "degraded": 1, "gen": self.slot_gen[slot]}
        return {"tag": tag, "slot": 0, "degraded": 0, "gen": record["gen"]}

    def _line_out(self, tag, line, source):
        record = self.tags[tag]
        record["lines"].add(line)
        self.north.append((tag, line, source))
        self.scoreboard.line_left(tag, line)
        if len(record["lines"]) == LINES:
            self._finish(tag, DONE_COMPLETE)

    def reply(self, kind, tag, slot, degraded, gen, frag, beat):
        if kind != KIND_REPLY:
            return self._drop()
        if degraded:
            state = self.slots[slot] if 0 <= slot < SLOTS else None
            if state is None or state["kind"] != "degraded":
                return self._drop()
            if gen != self.slot_gen[slot]:
                return self._drop()
            pattern = self.entries[state["entry"] + 1]
            if frag not in pattern.survivors:
                return self._drop()
            if state["masks"][beat] & (1 << frag):
                return self._drop()
            owner = state["tag"]
            state["masks"][beat] |= 1 << frag
            if frag < DATA_FRAGS:
                self._line_out(owner, line_of(frag, beat), "survivor")
            if state["masks"][beat] == pattern.mask and owner in self.tags:
                for r in pattern.north_rows():
                    self._line_out(owner, line_of(pattern.targets[r], beat), "row%d" % r)
            return True
        record = self.tags.get(tag)
        if record is None or record["kind"] != "read":
            return self._drop()
        if gen != record["gen"] or frag >= DATA_FRAGS:
            return self._drop()
        line = line_of(frag, beat)
        if line in record["lines"]:
            return self._drop()
        self._line_out(tag, line, "survivor")
        return True
