#!/usr/bin/env python3
import filecmp
import os
import random
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases
import roslyn_model as model

C2_SHIFT = 16777232


def lfsr_stream(state, taps, start, count):
    out = []
    for n in range(start + count):
        if n >= start:
            out.append(state & 1)
        feedback = 0
        for tap in taps:
            feedback ^= (state >> tap) & 1
        state = (state >> 1) | (feedback << 24)
    return out


class NumberRules(unittest.TestCase):
    def test_rs(self):
        self.assertEqual(model.rs(5, 1), 3)
        self.assertEqual(model.rs(-5, 1), -2)
        self.assertEqual(model.rs(-6, 2), -1)
        self.assertEqual(model.rs(3, -2), 12)
        self.assertEqual(model.rs(7, 0), 7)
        self.assertEqual(model.rs((1 << 46) - 1, 60), 0)
        self.assertEqual(model.rs(-(1 << 46) + 1, 48), 0)

    def test_sat_mag_bitlen(self):
        self.assertEqual(model.sat(2048, 12), 2047)
        self.assertEqual(model.sat(-2049, 12), -2048)
        self.assertEqual(model.mag(-1), 0)
        self.assertEqual(model.mag(-2048), 2047)
        self.assertEqual(model.bitlen(0), 0)
        self.assertEqual(model.bitlen(2047), 11)

    def test_norm(self):
        self.assertEqual(model.norm([4095, -3], 0), ([2047, -1], 1))
        self.assertEqual(model.norm([3, -1], 5), ([1536, -512], -4))
        self.assertEqual(model.norm([-2048, 7], 2), ([-2048, 7], 2))
        self.assertEqual(model.norm([0, 0], 9), ([0, 0], 9))

    def test_add_div(self):
        self.assertEqual(model.add(3, 0, 5, 2), (6, 2))
        self.assertEqual(model.div(1, 0, 1, 0), (1024, -10))
        self.assertEqual(model.div(3, 4, 2, 1), (1536, -7))
        self.assertEqual(model.div(1, 0, 3, 0), (682, -11))

    def test_range_asserts(self):
        with self.assertRaises(AssertionError):
            model.rs(1 << 46, 1)
        with self.assertRaises(AssertionError):
            model.div(1 << 30, 0, 5, 0)
        with self.assertRaises(AssertionError):
            model.div(5, 0, 0, 0)
        with self.assertRaises(AssertionError):
            model.norm([1], 512)
        with self.assertRaises(AssertionError):
            model.norm([1 << 20], 505)
        with self.assertRaises(AssertionError):
            model.lane(1 << 31)


class Codes(unittest.TestCase):
    def test_ovsf(self):
        self.assertEqual([model.ovsf(2, 1, i) for i in range(4)], [1, 1, -1, -1])
        self.assertEqual([model.ovsf(2, 2, i) for i in range(4)], [1, -1, 1, -1])
        self.assertEqual([model.ovsf(1, 1, i) for i in range(4)], [1, -1, 1, -1])
        for m, codes in ((1, range(2)), (2, range(4)), (4, range(16)), (8, (0, 1, 64, 128, 255))):
            sf = 1 << m
            for a in codes:
                for b in codes:
                    dot = sum(model.ovsf(m, a, i) * model.ovsf(m, b, i) for i in range(sf))
                    self.assertEqual(dot, sf if a == b else 0)

    def test_c2_mask(self):
        y = lfsr_stream((1 << 25) - 1, (0, 1, 2, 3), C2_SHIFT, model.FRAME_CHIPS)
        for number in (0x000001, 0x5A5A5A):
            x = lfsr_stream(number | 1 << 24, (0, 3), C2_SHIFT, model.FRAME_CHIPS)
            c1, c2 = model._sequences(number)
            mismatches = sum(c != (a ^ b) for c, a, b in zip(c2, x, y))
            self.assertEqual(mismatches, 0)

    def test_sf256_field(self):
        word = model.code_word(8, 64, 0, 112)
        self.assertEqual((word >> 1) & 7, 0)
        self.assertEqual(model.user_config(0, [1, 0, 0, 0, word, 0, 0, 0])["codes"][0]["sf_log2"], 8)

    def test_rebuild_despread(self):
        rng = random.Random(5)
        codes = [model.code_word(*c) for c in gen_cases.CATEGORY6]
        cfg = model.user_config(1, [1, 0, 0x123456, 30] + codes)
        decisions = dict(dpcch=[1, -1], codes=[])
        for c in cfg["codes"]:
            decisions["codes"].append([rng.choice((-1, 1)) for _ in range(512 >> c["sf_log2"])])
        t = model.rebuild_segment(decisions, cfg, 9, 3)
        words, found = model.despread_segment(t, -8, cfg, 9, 3)
        self.assertEqual(found, decisions)
        self.assertEqual(len(words), 768)
        self.assertEqual([(w >> 16) & 3 for w in words[:4]], [1, 1, 1, 1])
        self.assertEqual([(w >> 18) & 3 for w in words[:4]], [0, 1, 0, 1])


class Solve(unittest.TestCase):
    def test_cg_approaches_solution(self):
        case, _ = gen_cases.case_workload()
        engine = case.engine
        trace = engine.trace[0]
        R = model.matrix(trace["rm"])
        scale = 2.0 ** trace["er"]
        for u in trace["order"]:
            h = engine.taps(u)
            result = model.solve_user(R, trace["er"], h, engine.eh[u], None, 0, 0, 15)
            x = [complex(*c) * 2.0 ** result["ex"] for c in result["x"]]
            hv = [complex(*c) * 2.0 ** engine.eh[u] for c in h]
            residual = [sum(complex(*R[i][j]) * scale * x[j] for j in range(16)) - hv[i]
                        for i in range(16)]
            ratio = (sum(abs(r) ** 2 for r in residual) / sum(abs(c) ** 2 for c in hv)) ** 0.5
            self.assertLess(ratio, 0.05)


class Engine(unittest.TestCase):
    def test_tap_framing(self):
        engine = model.Engine()
        engine.tap_word(0, 0x1234)
        self.assertIsNone(engine.message)
        engine.tap_word(1, 2 | (0x3F0 << 16))
        for i in range(10):
            engine.tap_word(0, i)
        engine.tap_word(1, 2 | (0x3F8 << 16))
        for i in range(16):
            engine.tap_word(0, model.pack_element(i, -i))
        self.assertEqual(engine.new_taps[2], 1)
        self.assertEqual(engine.taps_in_use[2], 0)
        self.assertEqual(engine.read_reg(model.REG_TAP_STATE), 0x40)
        self.assertEqual(engine.eh_new[2], -8)
        self.assertEqual(engine.energy_new[2], 2 * sum(i * i for i in range(16)))
        engine.tap_word(1, 2)
        self.assertEqual(engine.new_taps[2], 0)
        self.assertEqual(engine.taps_in_use[2], 0)

    def test_taps_in_use_from_exchange(self):
        case, _ = gen_cases.case_tap_unused()
        first, second = case.engine.trace
        self.assertEqual((first["swap"], first["order"]), ([1, 2], [2]))
        self.assertEqual((second["swap"], second["order"]), ([2, 3], [3, 2]))
        self.assertEqual(case.engine.taps_in_use, [0, 1, 1, 1])
        self.assertEqual(case.engine.sym_words(0), [])
        self.assertEqual(case.engine.read_reg(model.REG_SKIPPED), 3)

    def test_overrun_rule(self):
        engine = model.Engine()
        for u, (enable, offset) in enumerate(((1, 1023), (1, 700), (0, 0), (1, 100))):
            engine.write_reg(model.user_reg(u, 0), enable)
            engine.write_reg(model.user_reg(u, 1), offset)
        engine.begin_slot(0)

        def limit(stage, order=(), done=None):
            for W in range(4000, 8000):
                engine.W = W
                if engine.overrun(stage, order, done):
                    return W - 1
            return None

        self.assertEqual(limit("correlation"), 4096)
        self.assertIsNone(limit("choice"))
        engine.new_taps[2] = 1
        self.assertIsNone(limit("choice"))
        engine.new_taps[1] = 1
        self.assertEqual(limit("choice"), 4796)
        engine.taps_in_use[0] = 1
        self.assertEqual(limit("choice"), 4796)
        engine.new_taps[1] = 0
        self.assertEqual(limit("choice"), 5119)
        self.assertEqual(limit("jobs", [0, 1], {0: 0, 1: 1}), 5119)
        self.assertEqual(limit("jobs", [0, 1], {0: 1, 1: 1}), 5308)
        self.assertIsNone(limit("jobs", [0, 1], {0: 5, 1: 5}))

    def test_writer_alignment(self):
        engine = model.Engine()
        engine.write_reg(model.REG_CTRL, 3)
        engine.chip(0, 1)
        self.assertEqual(engine.W, 0)
        engine.chip(1, 2)
        self.assertEqual((engine.W, engine.slot["S"]), (1, 0))
        engine.chip(0, 3)
        engine.chip(1, 4)
        self.assertEqual((engine.W, engine.next_sos), (513, 512))

    def test_order_independence(self):
        reference, scenario = gen_cases.case_offsets()
        for seed in (1, 2):
            engine = model.Engine()
            for addr, data in reference.regs:
                engine.write_reg(addr, data)
            phase = reference.phases[0]
            for first, data in phase["taps"]:
                engine.tap_word(first, data)
            for sos, data in phase["chips"]:
                engine.chip(sos, data)
            engine.run_slot(rng=random.Random(seed))
            orders = [(j["user"], j["segment"]) for j in engine.trace[0]["jobs"]]
            self.assertNotEqual(orders, [(j["user"], j["segment"]) for j in reference.engine.trace[0]["jobs"]])
            for u in range(4):
                self.assertTrue(engine.sym_words(u) == reference.engine.sym_words(u))
            self.assertTrue(engine.buf == reference.engine.buf)

    def test_restart_replay(self):
        reference, _ = gen_cases.case_reset()
        phase = reference.phases[0]
        engine = model.Engine()
        for addr, data in reference.regs:
            engine.write_reg(addr, data)
        for first, data in phase["taps"]:
            engine.tap_word(first, data)
        for sos, data in phase["chips"][:300]:
            engine.chip(sos, data)
        engine.antenna_restart()
        engine.write_reg(model.REG_SLOT_NUM, 0)
        for sos, data in phase["chips"]:
            engine.chip(sos, data)
        self.assertTrue(engine.run_slot())
        self.assertEqual(engine.trace[0]["S"], 512)
        self.assertTrue(engine.sym == reference.engine.sym)
        for addr, value in reference.check:
            self.assertEqual(engine.read_reg(addr), value)
        self.assertEqual(engine.read_reg(model.REG_RESTARTS), 1)


class StoredCases(unittest.TestCase):
    def test_cases_current(self):
        with tempfile.TemporaryDirectory() as folder:
            for name, build in gen_cases.CASES.items():
                case, _ = build()
                case.save(folder)
                for file in sorted(os.listdir(os.path.join(folder, name))):
                    stored = os.path.join(gen_cases.CASES_DIR, name, file)
                    fresh = os.path.join(folder, name, file)
                    self.assertTrue(filecmp.cmp(stored, fresh, shallow=False), "%s/%s is stale" % (name, file))


if __name__ == "__main__":
    unittest.main()
