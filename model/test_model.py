# Reference model self-tests

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gf256
import rs_model as rs


def random_page(rng):
    return [bytes(rng.getrandbits(8) for _ in range(rs.BEAT_BYTES)) for _ in range(rs.LINES)]


def test_field_tables():
    assert gf256.EXP[0] == 1 and gf256.EXP[8] == 0x1D
    assert len(set(gf256.EXP[:255])) == 255
    for a in range(256):
        for b in range(0, 256, 7):
            assert gf256.mul(a, b) == gf256.mul_slow(a, b)
    for a in range(1, 256):
        assert gf256.mul(a, gf256.inv(a)) == 1
    assert gf256.power(2, 255) == 1


def test_matrix_inverse():
    rng = random.Random(1)
    for _ in range(20):
        while True:
            matrix = [[rng.randrange(256) for _ in range(8)] for _ in range(8)]
            try:
                inverse = gf256.mat_inv(matrix)
                break
            except ValueError:
                continue
        identity = gf256.mat_mul(matrix, inverse)
        assert identity == [[1 if i == j else 0 for j in range(8)] for i in range(8)]


def test_encode_known_values():
    # One nonzero byte in fragment 3 gives parity rows of 1 and 2^3 times it
    lines = [bytes(rs.BEAT_BYTES) for _ in range(rs.LINES)]
    beat = bytearray(rs.BEAT_BYTES)
    beat[5] = 0x53
    lines[rs.line_of(3, 2)] = bytes(beat)
    frags = rs.page_fragments(lines)
    assert frags[8][2][5] == 0x53
    assert frags[9][2][5] == gf256.mul(0x53, 8)
    assert frags[9][2][4] == 0 and frags[8][0][5] == 0
    assert rs.ENCODE[1][:8] == [1, 2, 4, 8, 16, 32, 64, 128]


def test_every_pair_rebuilds():
    rng = random.Random(2)
    lines = random_page(rng)
    frags = rs.page_fragments(lines)
    for lost in rs.all_lost_pairs():
        pattern = rs.derive_pattern(lost)
        assert len(pattern.survivors) == 8
        assert pattern.covers_page()
        rows = rs.rebuild(pattern, frags)
        for r in range(2):
            target = pattern.targets[r]
            if target != rs.NONE:
                assert rows[r] == frags[target]
            else:
                assert all(c == 0 for c in pattern.coef[r])
        assert rs.read_page(pattern, frags) == lines
        for f in pattern.lost:
            assert pattern.coef[0][f] == 0 and pattern.coef[1][f] == 0


def test_parity_targets():
    rng = random.Random(3)
    frags = rs.page_fragments(random_page(rng))
    pattern = rs.derive_pattern((2, 9), targets=(2, 9))
    rows = rs.rebuild(pattern, frags)
    assert rows[0] == frags[2] and rows[1] == frags[9]


def test_bad_patterns_refused():
    for bad in ((1,), (1, 1), (1, 2, 3)):
        try:
            rs.derive_pattern(bad)
        except ValueError:
            continue
        raise AssertionError("pattern %r was accepted" % (bad,))
    try:
        rs.Pattern(range(7), (0, 1), [[0] * 10, [0] * 10])
    except ValueError:
        return
    raise AssertionError("seven survivors were accepted")


def test_entry_image_layout():
    coef = [[0x10 + f for f in range(10)], [0x20 + f for f in range(10)]]
    words = rs.entry_image(coef, 0x3FB, (2, 15))
    assert words[0] == 0x1110 and words[4] == 0x1918
    assert words[5] == 0x2120 and words[9] == 0x2928
    assert words[10] == 0x3FB and words[11] == 0xF2
    assert rs.parse_entry_image(words) == (coef, 0x3FB, (2, 15))
    assert rs.coef_address(0, 0) == 0x10 and rs.coef_address(4, 11) == 0x5B
    encode = rs.encode_image()
    assert encode[5] == 0x0201 and encode[8] == 0x8040 and encode[9] == 0
    assert rs.node_map_image(list(range(10)))[9] == (0x89, 9)


def test_header_fields():
    value = rs.pack_header(kind=3, node=63, frag=15, tag=63, slot=15, degraded=1, gen=15, beat=3, epoch=7,
                           page=0xFFFFFFFF)
    assert value == (1 << 64) - 1
    value = rs.pack_header(kind=2, frag=5, tag=1, page=0x1234)
    assert value == (2 << 62) | (5 << 52) | (1 << 46) | 0x1234
    assert rs.unpack_header(value)["frag"] == 5
    assert rs.pack_command(3, 63, 2, 7) == (3 << 92) | (63 << 86) | (2 << 84) | 7


def test_drop_rules():
    pattern = rs.derive_pattern((3, 6))
    model = rs.EngineModel({1: pattern})
    model.command(rs.OP_DEGRADED, 5, entry=0)
    fields = model.request_fields(5)

    def beat(frag, b, **change):
        f = dict(fields, **change)
        return model.reply(change.get("kind", rs.KIND_REPLY), f["tag"], f["slot"], f["degraded"], f["gen"], frag, b)

    assert beat(0, 0)
    assert not beat(0, 0)
    assert not beat(3, 0)
    assert not beat(1, 0, gen=(fields["gen"] + 1) % 16)
    assert not beat(1, 0, kind=rs.KIND_REQUEST)
    assert not beat(1, 0, slot=(fields["slot"] + 1) % 16)
    assert model.dropped == 5

    # Complete the page and see every line once, rebuilt rows included
    for f in pattern.survivors:
        for b in range(4):
            if (f, b) != (0, 0):
                assert beat(f, b)
    lines = sorted(line for tag, line, _ in model.north if tag == 5)
    assert lines == list(range(32))
    assert model.done == [(5, rs.DONE_COMPLETE)]
    assert not beat(1, 1)
    assert model.dropped == 6

    # Saturate the count
    model.dropped = rs.DROPPED_MAX
    assert not beat(1, 1)
    assert model.dropped == rs.DROPPED_MAX


def test_tag_reuse_drops_late_reply():
    model = rs.EngineModel({})
    model.command(rs.OP_READ, 7)
    old = model.request_fields(7)
    for f in range(8):
        for b in range(4):
            assert model.reply(rs.KIND_REPLY, 7, 0, 0, old["gen"], f, b)
    assert model.done[-1] == (7, rs.DONE_COMPLETE)
    model.command(rs.OP_READ, 7)
    assert not model.reply(rs.KIND_REPLY, 7, 0, 0, old["gen"], 2, 1)
    new = model.request_fields(7)
    assert model.reply(rs.KIND_REPLY, 7, 0, 0, new["gen"], 2, 1)
    assert not model.reply(rs.KIND_REPLY, 7, 0, 0, new["gen"], 8, 1)


def test_commands_and_cancel():
    model = rs.EngineModel({1: rs.derive_pattern((0, 1))})
    model.command(rs.OP_READ, 1)
    model.command(rs.OP_READ, 1)
    assert model.done[-1] == (1, rs.DONE_REFUSED)
    model.command(9, 2)
    assert model.done[-1] == (2, rs.DONE_REFUSED)
    model.command(rs.OP_CANCEL, 3)
    assert model.done[-1] == (3, rs.DONE_NOTHING)
    model.command(rs.OP_DEGRADED, 4, entry=0)
    slot = model.tags[4]["slot"]
    gen = model.slot_gen[slot]
    model.command(rs.OP_CANCEL, 4)
    assert model.done[-1] == (4, rs.DONE_CANCELLED)
    assert model.slots[slot] is None and model.slot_gen[slot] != gen
    assert not model.reply(rs.KIND_REPLY, 4, slot, 1, gen, 2, 0)

    # Slots run out at sixteen
    for tag in range(10, 10 + rs.SLOTS):
        assert model.command(rs.OP_WRITE, tag) == "accepted"
    assert model.command(rs.OP_WRITE, 40) == "waiting"
    model.write_sent(10)
    assert model.command(rs.OP_WRITE, 40) == "accepted"


def test_scoreboard():
    board = rs.Scoreboard()
    assert board.query(3, 0) == "granted"
    board.read_started(3)
    for line in range(8):
        assert board.query(3, line) == "waiting"
    assert board.query(3, 9) == "refused"
    assert board.line_left(3, 2) == [(3, 2)]
    assert board.query(3, 2) == "granted"
    assert board.query(3, 9) == "waiting"
    grants = board.cancel(3)
    assert sorted(grants) == [(3, 0), (3, 1), (3, 3), (3, 4), (3, 5), (3, 6), (3, 7), (3, 9)]
    assert board.query(3, 10) == "granted"


if __name__ == "__main__":
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("pass  %s" % name)
        except AssertionError as error:
            failed += 1
            print("FAIL  %s: %s" % (name, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    sys.exit(1 if failed else 0)
