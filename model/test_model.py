#!/usr/bin/env python3
import unittest
from pathlib import Path

import wrb_model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def read(name):
    return (CASES / name).read_text().splitlines()


def expected_of(case):
    return wrb_model.run_trace(wrb_model.parse_trace(read(f"{case}.trace")))


def observed_of(case):
    return wrb_model.parse_warps(read(f"{case}.expect"))


class TraceCases(unittest.TestCase):
    def agree(self, case):
        expected = expected_of(case)
        observed, errors = observed_of(case)
        self.assertIsNotNone(errors)
        self.assertEqual(wrb_model.check(expected, observed, errors), [])
        return expected

    def test_basic(self):
        expected = self.agree("model_basic")
        released = [(warp.slot, warp.mask) for warp in expected.warps]
        self.assertEqual(released, [(12, 0x0000F00F), (3, 0xFFFFFFFF), (3, 0x80000001)])
        self.assertEqual(expected.warps[1].data[31], 0x0123456789ABCDEF0123456789ABCDEF)
        self.assertEqual(expected.warps[0].data[4], 0)
        self.assertEqual((expected.errors_min, expected.errors_max), (0, 0))
        self.assertEqual(expected.pending, [])

    def test_stray(self):
        expected = self.agree("model_stray")
        self.assertEqual((expected.errors_min, expected.errors_max), (2, 2))
        self.assertEqual(expected.warps[0].data[:2], (0x2000, 0x2001))

    def test_empty_mask(self):
        expected = self.agree("model_empty_mask")
        self.assertEqual(expected.warps[0], wrb_model.Warp(9, 0, (0,) * 32))
        self.assertEqual([warp.slot for warp in expected.warps], [9, 9, 10])

    def test_collision(self):
        expected = self.agree("model_collision")
        self.assertEqual(len(expected.warps), 16)
        for warp in expected.warps:
            self.assertEqual(warp.data[9], int(f"{warp.slot:02d}09", 16))
            self.assertEqual(warp.data[1], int(f"{warp.slot:02d}01", 16))

    def test_undefined(self):
        expected = self.agree("model_undefined")
        self.assertEqual(expected.undefined, [5, 7])
        self.assertEqual((expected.errors_min, expected.errors_max), (1, 3))
        self.assertEqual([warp.slot for warp in expected.warps], [6])

    def test_pending(self):
        expected = wrb_model.run_trace(wrb_model.parse_trace(["notify 4 00000003", "lane 4 1 41"]))
        self.assertEqual(expected.warps, [])
        self.assertEqual(expected.pending, [(4, 3)])

    def test_bad_lines(self):
        wide = "1" + "0" * 32
        for line in ("lane 64 0 1", "lane 1 32 1", "notify 1 100000000", f"lane 1 0 {wide}", "return 1 0 1"):
            with self.assertRaises(ValueError):
                wrb_model.parse_trace([line])


class Checker(unittest.TestCase):
    def setUp(self):
        self.expected = expected_of("model_basic")
        self.observed = list(self.expected.warps)

    def test_round_trip(self):
        observed, errors = wrb_model.parse_warps(wrb_model.format_expected(self.expected).splitlines())
        self.assertEqual(observed, self.observed)
        self.assertEqual(wrb_model.check(self.expected, observed, errors), [])

    def test_order_between_slots_is_free(self):
        observed = [self.observed[1], self.observed[2], self.observed[0]]
        self.assertEqual(wrb_model.check(self.expected, observed, 0), [])

    def test_order_within_slot(self):
        observed = [self.observed[0], self.observed[2], self.observed[1]]
        self.assertNotEqual(wrb_model.check(self.expected, observed, 0), [])

    def test_data_bit(self):
        warp = self.observed[1]
        data = list(warp.data)
        data[31] ^= 1 << 127
        self.observed[1] = warp._replace(data=tuple(data))
        self.assertEqual(len(wrb_model.check(self.expected, self.observed, 0)), 1)

    def test_inactive_lane_not_zero(self):
        warp = self.observed[0]
        data = list(warp.data)
        data[4] = 1
        self.observed[0] = warp._replace(data=tuple(data))
        self.assertEqual(len(wrb_model.check(self.expected, self.observed, 0)), 1)

    def test_mask(self):
        self.observed[0] = self.observed[0]._replace(mask=0x0000F00E)
        self.assertNotEqual(wrb_model.check(self.expected, self.observed, 0), [])

    def test_missing_and_extra(self):
        self.assertNotEqual(wrb_model.check(self.expected, self.observed[:2], 0), [])
        extra = wrb_model.Warp(40, 0, (0,) * 32)
        self.assertNotEqual(wrb_model.check(self.expected, self.observed + [extra], 0), [])

    def test_errors(self):
        self.assertNotEqual(wrb_model.check(self.expected, self.observed, 1), [])
        undefined = expected_of("model_undefined")
        observed, _ = observed_of("model_undefined")
        self.assertEqual(wrb_model.check(undefined, observed, 3), [])
        self.assertNotEqual(wrb_model.check(undefined, observed, 0), [])
        self.assertNotEqual(wrb_model.check(undefined, observed, 4), [])


class CycleModel(unittest.TestCase):
    CYCLES = 3000
    WARMUP = 500

    def test_depths(self):
        rates = []
        for depth in (2, 3, 4):
            result = wrb_model.run_rate(depth, seed=1, cycles=self.CYCLES, warmup=self.WARMUP)
            with self.subTest(depth=depth):
                self.assertEqual(result.max_queue, depth)
                self.assertLessEqual(result.max_ingress, 2)
                self.assertEqual(result.errors, 0)
                self.assertEqual(result.early, 0)
                self.assertEqual(result.idle, 0)
                self.assertEqual(result.latency_min, 9)
                self.assertGreater(result.rate, 0.8)
                self.assertLessEqual(result.rate, 1.0)
            rates.append(result.rate)
        self.assertLess(rates[0], rates[1])
        self.assertLess(rates[1], rates[2])

    def test_notify_timing(self):
        barrier = wrb_model.Barrier(3)
        warps = []

        # cycle 0: notify of slot 2 with a lane of it in the same cycle, which is a stray
        bus = [None] * 16
        bus[5] = (2, 0)
        accepted, warp = barrier.step(bus, (2, 0x3))
        self.assertEqual(accepted, [5])

        # cycle 1: both lanes of slot 2, and a notify of slot 8 with an empty mask
        bus[5] = (2, 0)
        bus[6] = (2, 1)
        accepted, warp = barrier.step(bus, (8, 0))
        self.assertEqual(accepted, [5, 6])

        bus = [None] * 16
        for cycle in range(2, 20):
            accepted, warp = barrier.step(bus, None)
            if warp is not None:
                warps.append((cycle, warp))
        self.assertEqual(warps, [(9, (8, 0)), (10, (2, 0x3))])
        self.assertEqual(barrier.errors, 1)
        self.assertEqual(barrier.early, 0)

    def test_room_rule_is_checked(self):
        # an empty queue has nothing to drain when the grants land, so this rule overfills it
        correct = wrb_model.room
        wrb_model.room = lambda occupancy, depth: depth - occupancy + 1
        try:
            result = wrb_model.run_rate(2, seed=1, cycles=self.CYCLES, warmup=self.WARMUP)
        finally:
            wrb_model.room = correct
        self.assertGreater(result.max_queue, 2)


if __name__ == "__main__":
    unittest.main()
