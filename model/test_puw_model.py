import filecmp
import importlib.util
import os
import random

import pytest

import puw_model as pm

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def example_registers():
    regs = pm.TileRegisters()
    regs.access(True, pm.ANNULUS_MIN, 4)
    regs.access(True, pm.ANNULUS_MAX, 5000)
    regs.access(True, 0x101, 100)
    regs.access(True, 0x102, 200)
    regs.access(True, 0x103, 300)
    regs.access(True, 0x104, (16 << 24) | (8 << 16) | (64 << 8) | 2)
    return regs


# Worked example

def test_worked_example_steps():
    neutral = pm.make_word(40, 10, 0)
    charged = pm.make_word(64, 30, -20)
    dr2 = pm.delta_r2(neutral, charged)
    assert dr2 == 800
    p = dr2.bit_length() - 1
    assert (p, ((dr2 << 2) >> p) & 3) == (9, 2)
    y = pm.inverse_term(64, dr2)
    assert y == 5440
    assert pm.log2_code(y) == 98
    assert pm.eta_bin(0, 10, [100, 200, 300]) == 0
    assert pm.weight(98, 40, 16, 8, 64, 2) == 38


def test_worked_example_word():
    regs = example_registers()
    neutral = pm.make_word(40, 10, 0, ident=0x2ABC)
    charged = [(True, pm.make_word(64, 30, -20))] + [(False, 0)] * 11
    assert regs.weighted_pt(neutral, charged, 0) == 5
    assert regs.output_word(True, neutral, charged, 0) == (neutral & ~pm.PT_MASK) | 5
    assert regs.output_word(False, neutral, charged, 0) == 0


# Arithmetic corners

def test_clip_and_range():
    a = pm.make_word(0, 511, -512)
    b = pm.make_word(0, -512, 511)
    assert pm.delta_r2(a, b) == 2 * 127 * 127 == 32258
    assert pm.delta_r2(a, a) == 0


def test_mantissa_table():
    assert pm.MANT == tuple(min(255, 256 * 4 // (4 + m)) for m in range(4))
    assert pm.inverse_term(1, 1) == 255 * 256
    assert pm.inverse_term(16383, 1) > pm.SUM_MAX
    # dR2 = 7: p = 2, m = 3
    assert pm.inverse_term(100, 7) == (100 * 146 * 256) >> 2


def test_row_sum_saturates_and_annulus_bounds():
    neutral = pm.make_word(100, 0, 0)
    near = pm.make_word(16383, 1, 0)
    charged = [(True, near)] * 12
    assert pm.row_sum(neutral, charged, 0, 10) == pm.SUM_MAX
    assert pm.row_sum(neutral, charged, 1, 10) == 0
    assert pm.row_sum(neutral, charged, 0, 0) == 0
    edge = pm.make_word(4, 3, 4)
    assert pm.row_sum(neutral, [(True, edge)], 0, 25) == pm.inverse_term(4, 25)
    assert pm.row_sum(neutral, [(True, edge)], 25, 100) == 0
    assert pm.row_sum(neutral, [(False, edge)], 0, 100) == 0


def test_log2_code():
    assert pm.log2_code(0) == 0
    assert pm.log2_code(1) == 0
    assert pm.log2_code(15) == 8 * 3 + 7
    assert pm.log2_code(pm.SUM_MAX) == 223


def test_eta_bin_unordered_edges_and_sign():
    assert pm.eta_bin(-20, 10, [10, 5, 11]) == 2
    assert pm.eta_bin(0, 0, [0, 0, 0]) == 3
    assert pm.eta_bin(0, -300, [100, 200, 300]) == 3


def test_weight_clamp_and_floor_shift():
    assert pm.weight(223, 0, 127, 0, 0, 0) == 255
    assert pm.weight(0, 0, 127, 0, 255, 0) == 0
    assert pm.weight(0, 0, 0, -128, 0, 255) == 255
    assert pm.weight(1, 0, -1, 0, 0, 0) == 0
    assert pm.weight(0, 4 * 300, 0, 1, 0, 0) == 255 >> 4
    assert pm.weight(17, 0, 1, 0, 0, 0) == 1


def test_registers_map():
    regs = pm.TileRegisters()
    assert regs.access(True, 0x000, 0xFFFFFFFF) == (False, 0)
    assert regs.access(False, 0x000) == (False, 0x7FFF)
    assert regs.access(True, 0x002, 1) == (True, 0)
    assert regs.access(True, 0x108, 1) == (True, 0)
    assert regs.access(False, 0x004) == (True, 0)
    assert regs.access(False, 0x140) == (True, 0)
    assert regs.access(True, 0x137, 0xDEADBEEF) == (False, 0)
    assert regs.access(False, 0x137) == (False, 0xDEADBEEF)
    assert regs.access(True, 0x130, 0xFFFF) == (False, 0)
    assert regs.access(False, 0x130) == (False, 0xFFF)


def test_node_answers():
    node = pm.Node()
    out = node.answer(pm.frame(0x0101, True, 0x1234))
    assert out[1] == 0x41
    out = node.answer(pm.frame(0x0101, False, 0x55))
    assert out[1] == 0x40 and out[4:] == [0, 0, 0x02, 0x34]
    out = node.answer(pm.frame(0xC001, False, 0x55))
    assert out[1] == 0x80 and out[4:] == [0, 0, 0, 0x55]
    assert pm.Node.executes(False, pm.frame(0, False), False)
    assert not pm.Node.executes(True, pm.frame(0, False), False)
    assert not pm.Node.executes(False, pm.frame(0, False, node=0x51), False)
    flagged = pm.frame(0, False)
    flagged[1] |= 0x40
    assert not pm.Node.executes(False, flagged, False)


# Lane rules

def run_lane(lane, inputs, cycles):
    outs = []
    for c in range(cycles):
        outs.append(lane.step(**inputs.get(c, {})))
    return outs


def test_lane_latency_and_back_to_back():
    lane = pm.Lane()
    lane.release()
    inputs = {4: {"start": 1, "neu_valid": 1, "neu_data": pm.make_word(8, 0, 0, 5)},
              16: {"start": 1}, 27: {"neu_valid": 1, "neu_data": pm.make_word(3, 1, 1)}}
    outs = run_lane(lane, inputs, 80)
    assert outs[36] == (1, 1, pm.make_word(0, 0, 0, 5))
    assert outs[48][0] == 1 and outs[59] == (0, 1, pm.make_word(0, 1, 1))
    assert [c for c, o in enumerate(outs) if o[0]] == [36, 48]
    assert all(o == (0, 0, 0) for c, o in enumerate(outs) if c not in (36, 48, 59))


def test_lane_reset_hold():
    lane = pm.Lane()
    lane.release()
    outs = run_lane(lane, {2: {"chg_valid": 1}, 3: {"start": 1}, 4: {"start": 1}}, 40)
    assert lane.registers.count_start == 0
    assert lane.registers.count_stray == 0
    assert [c for c, o in enumerate(outs) if o[0]] == [36]


def test_lane_ignored_starts_and_strays():
    lane = pm.Lane()
    lane.release()
    inputs = {4: {"start": 1}, 5: {"start": 1}, 15: {"start": 1, "neu_valid": 1},
              16: {"neu_valid": 1, "chg_valid": 1}, 17: {"start": 1}, 28: {"chg_valid": 1},
              29: {"chg_valid": 1}}
    outs = run_lane(lane, inputs, 70)
    assert lane.registers.count_start == 2
    assert lane.registers.count_stray == 3
    assert [c for c, o in enumerate(outs) if o[0]] == [36, 49]
    assert outs[36 + 11][1] == 1


def test_lane_random_regions_match_direct_model():
    rng = random.Random(3)
    regs = example_registers()
    lane = pm.Lane(regs)
    lane.release()
    for _ in range(4):
        lane.step()
    expected = {}
    for r in range(6):
        base = lane.cycle
        neu = [(rng.random() < 0.7, pm.make_word(rng.randrange(1 << 14), rng.randrange(-60, 60),
                                                rng.randrange(-60, 60), rng.randrange(1 << 14)))
               for _ in range(12)]
        chg = [(rng.random() < 0.7, pm.make_word(rng.randrange(1 << 14), rng.randrange(-60, 60),
                                                rng.randrange(-60, 60)))
               for _ in range(12)]
        for s in range(12):
            out = lane.step(start=int(s == 0), neu_valid=neu[s][0], neu_data=neu[s][1],
                            chg_valid=chg[s][0], chg_data=chg[s][1])
        for s in range(12):
            expected[base + 32 + s] = regs.output_word(neu[s][0], neu[s][1], chg, 0)
    while lane.cycle < max(expected) + 2:
        c = lane.cycle
        out = lane.step()
        if c in expected:
            assert out[2] == expected[c]


# Bench vectors

def test_vectors_are_current(tmp_path):
    spec = importlib.util.spec_from_file_location("make_vectors", os.path.join(CASES, "make_vectors.py"))
    generator = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(generator)
    generator.main(str(tmp_path))
    for name in ("random_writes.hex", "random_regions.hex"):
        assert filecmp.cmp(tmp_path / name, os.path.join(CASES, name), shallow=False), name


def read_hex(name):
    with open(os.path.join(CASES, name)) as f:
        return [int(line, 16) for line in f if line.strip() and not line.startswith("//")]


def vector_node():
    node = pm.Node()
    writes = read_hex("random_writes.hex")
    for word in writes[1:1 + writes[0]]:
        node.answer(pm.frame(word >> 32, True, word & 0xFFFFFFFF))
    return node


def vector_regions():
    words = read_hex("random_regions.hex")
    for r in range(words[0]):
        base = 1 + 37 * r
        header = words[base]
        charged = [(bool(header >> c & 1), words[base + 13 + c]) for c in range(12)]
        yield (header >> 40, (header >> 32) & 3, (header >> 12) & 0xFFF, words[base + 1:base + 13], charged)


def test_vectors_calibrate_every_register_of_every_tile():
    writes = read_hex("random_writes.hex")
    written = {word >> 32 for word in writes[1:1 + writes[0]]}
    for tile in range(pm.LANES):
        assert {(tile << 12) | a for a in pm.REGISTER_ADDRESSES} <= written
    for regs in vector_node().tiles:
        for sets in regs.sets:
            assert all(abs(pm.signed(entry >> 24, 8)) >= 16 for entry in sets)


def test_vectors_weight_follows_one_step_of_l():
    # Most weighted neutrals must change their output for one step of L
    # either way, so that a small error in one contribution shows.
    node = vector_node()
    seen, moved = [0] * pm.LANES, [0] * pm.LANES
    for lane, group, valid, neutrals, charged in vector_regions():
        regs = node.tiles[lane]
        for s, word in enumerate(neutrals):
            if not valid >> s & 1:
                continue
            code = pm.log2_code(pm.row_sum(word, charged, regs.annulus_min, regs.annulus_max))
            k = pm.eta_bin(pm.signed(regs.center[group], 12), pm.eta_of(word), regs.edges[group])
            entry = regs.sets[group][k]
            slopes = (pm.signed(entry >> 24, 8), pm.signed(entry >> 16, 8), (entry >> 8) & 0xFF, entry & 0xFF)
            pt = pm.pt_of(word)
            outputs = {(pt * pm.weight(code + step, pt, *slopes)) >> 8 for step in (-1, 0, 1)}
            seen[lane] += 1
            moved[lane] += len(outputs) == 3
    for lane in range(pm.LANES):
        assert seen[lane] >= 60 and moved[lane] >= 0.3 * seen[lane], (lane, seen[lane], moved[lane])


if __name__ == "__main__":
    raise SystemExit(pytest.main([__file__]))
