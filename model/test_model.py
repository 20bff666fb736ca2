"""Checks of the reference model against the worked examples of the Kostanay-TEP documents."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tep_model as tm
import tep_vectors as tv


def lane_with(page_values, baselines=(0,)):
    lane = tm.Lane()
    for page in lane.pages:
        for name, value in page_values.items():
            setattr(page, name, value)
    for position, word in enumerate(baselines):
        lane.baseline[position] = word & 0xFFFFFFFF
    return lane


class Arithmetic(unittest.TestCase):

    def test_truncation_toward_zero(self):
        # Specification, Lane datapath: p = 480/512, y = -15 gives -14.06, which must become -14
        self.assertEqual(tm.trunc_shift(480 * -15, 9), -14)
        self.assertEqual(tm.trunc_shift(480 * 15, 9), 14)
        self.assertEqual(tm.trunc_shift(-1, 9), 0)

    def test_fir_rounds_halves_up(self):
        channel = tm.Channel()
        page = tm.Page()
        page.taps = [128, 0, 0, 0, 0]
        for sample, expected in ((1, 1), (-1, 0), (3, 2), (-3, -1)):
            channel.clear()
            channel.step(sample, page, 0, 0)
            self.assertEqual(channel.last["f"], expected)

    def test_saturation(self):
        self.assertEqual(tm.sat16(40000), 32767)
        self.assertEqual(tm.sat16(-40000), -32768)


class Normalization(unittest.TestCase):

    def test_gain_switch_example(self):
        # Design review DR3: 2000 H, 1500 L, 750 L, 2400 H, 800 H with ratio 8 normalize to
        # 2000, 12000, 6000, 2400, 800 in high-gain units
        lane = tm.Lane()
        lane.pages[1].shift = 3
        lane.baseline[0] = 0
        page_taps = [256, 0, 0, 0, 0]
        for page in lane.pages:
            page.taps = page_taps
        xs = []
        for gain, value in ((0, 2000), (1, 1500), (1, 750), (0, 2400), (0, 800)):
            lane.process([(gain, value), (0, 0)], 0)
            xs.append(lane.channels[0].last["x"])
        self.assertEqual(xs, [2000, 12000, 6000, 2400, 800])

    def test_pedestal_only_input_with_position_baselines(self):
        # Design review DR1: baselines 100, 400, 100, 400 with pedestal-only input give x = 0
        lane = lane_with({"pedestal": 50, "taps": [256, 0, 0, 0, 0]}, baselines=(100, 400, 100, 400))
        for position in range(4):
            base = (100, 400)[position % 2]
            lane.process([(0, 50 + base), (0, 50)], position)
            self.assertEqual(lane.channels[0].last["x"], 0)

    def test_pole_decays_to_zero_from_negative(self):
        channel = tm.Channel()
        page = tm.Page()
        page.pole = 480
        page.taps = [256, 0, 0, 0, 0]
        page.pedestal = 100
        channel.step(0, page, 0, 0)
        for _ in range(200):
            channel.step(100, page, 0, 0)
        self.assertEqual(channel.y_prev, 0)


class Frames(unittest.TestCase):

    def test_peak_order_and_ties(self):
        energies = [5, 9, 9, 0, 7, 1, 0, 3]
        peaks = [True, True, True, False, True, False, False, True]
        frame = tm.frame_word(3, energies, peaks)
        self.assertEqual(frame >> 104, 3)
        self.assertEqual((frame >> 100) & 0xF, 5)
        self.assertEqual((frame >> 80) & 0xFFFFF, sum(energies))
        fields = [(frame >> (60 - 20 * slot)) & 0xFFFFF for slot in range(4)]
        self.assertEqual(fields, [1 << 19 | 1 << 16 | 9, 1 << 19 | 2 << 16 | 9, 1 << 19 | 4 << 16 | 7,
                                  1 << 19 | 0 << 16 | 5])

    def test_negative_energy_sum(self):
        frame = tm.frame_word(0, [-32768] * 8, [False] * 8)
        self.assertEqual((frame >> 80) & 0xFFFFF, (-8 * 32768) & 0xFFFFF)


class Registers(unittest.TestCase):

    def test_latency_and_pre_samples_pairs(self):
        # Interface, Top registers: from 256 and 6 to 1 and 255 needs an intermediate step
        model = tm.Model()
        self.assertEqual(model.write(tm.ADDR_TRG_LATENCY, 256), 0)
        self.assertEqual(model.write(tm.ADDR_PRE_SAMPLES, 6), 0)
        self.assertEqual(model.write(tm.ADDR_PRE_SAMPLES, 7), 1)
        self.assertEqual(model.write(tm.ADDR_TRG_LATENCY, 1), 1)
        self.assertEqual(model.write(tm.ADDR_TRG_LATENCY, 7), 0)
        self.assertEqual(model.write(tm.ADDR_PRE_SAMPLES, 255), 0)
        self.assertEqual(model.write(tm.ADDR_TRG_LATENCY, 1), 0)

    def test_fill_length_refused_during_run(self):
        model = tm.Model()
        self.assertEqual(model.write(tm.ADDR_CTRL, 1), 0)
        self.assertEqual(model.write(tm.ADDR_FILL_LENGTH, 10), 1)

    def test_baseline_refused_while_enabled(self):
        model = tm.Model()
        model.write(tm.ADDR_CTRL, 0x20)
        self.assertEqual(model.write(tm.lane_address(1, 5), 7), 1)
        self.assertEqual(model.write(tm.lane_address(0, 5), 7), 0)


class Scenarios(unittest.TestCase):

    def test_accept_near_run_start_is_refused(self):
        # An accept whose early drop depends on the bridge timing has no single outcome
        scenario = tv.Scenario("check", 1)
        scenario.write(tm.ADDR_FILL_LENGTH, 1)
        for lane in range(4):
            scenario.set_baselines(lane, [0])
        scenario.start_run(0xF)
        scenario.begin_stream()
        for _ in range(230):
            scenario.cycle(1, 0)
        with self.assertRaises(tm.ScenarioError):
            scenario.cycle(1, 0, accept=1)

    def test_busy_lasts_window_plus_one(self):
        model = tm.Model()
        model.write(tm.ADDR_FILL_LENGTH, 1)
        model.write(tm.ADDR_WINDOW, 4)
        model.write(tm.ADDR_CTRL, 1)
        for _ in range(400):
            model.step(0, 0, 0, 1)
        outcomes = []
        for offset in range(7):
            outcomes.append(model.decide())
            model.step(0, 0, 1 if offset in (0, 4, 5) else 0, 1)
        self.assertEqual([outcomes[0], outcomes[4], outcomes[5]], ["accepted", "busy", "accepted"])

    def test_booth_rounds_need_every_digit(self):
        # Without 0x2E7 no value gives the group 100 (-2) in digit 2
        patterns = [value for value in tv.BOOTH_COVER if value != 0x2E7]
        with self.assertRaises(tm.ScenarioError):
            tv.booth_rounds(tv.Scenario("check", 1), patterns)

    def test_threshold_steps_need_every_bit(self):
        # One round gives each page one threshold, so half of its bit values are never seen
        scenario = tv.Scenario("check", 1)
        scenario.write(tm.ADDR_FILL_LENGTH, 1)
        with self.assertRaises(tm.ScenarioError):
            tv.threshold_edges(scenario, rounds=1)

    def test_pole_limits_need_a_strong_pole(self):
        # With POLE = 0 on the low-gain pages their y is u, which never leaves 16 bits
        scenario = tv.Scenario("check", 1)
        scenario.write(tm.ADDR_FILL_LENGTH, 4)
        with self.assertRaises(tm.ScenarioError):
            tv.pole_limits(scenario, low_poles=(0, 0))

    def test_enable_toggle_needs_live_states(self):
        # A lane at rest would hide a history that the enable failed to clear
        lane = lane_with({"zero": 980, "pole": 100, "taps": [40, 100, 80, 20, 0]})
        with self.assertRaises(tm.ScenarioError):
            tv.check_live(lane, 0)
        for value in (3000, 2600, 2200, 1900):
            lane.process([(0, value), (0, value)], 0)
        tv.check_live(lane, 0)


class TimedWrites(unittest.TestCase):

    def started(self):
        scenario = tv.Scenario("check", 1)
        scenario.write(tm.ADDR_FILL_LENGTH, 1)
        for lane in range(4):
            scenario.set_baselines(lane, [0])
            scenario.set_page(lane, 0, taps=(256, 0, 0, 0))
        scenario.write(tm.ADDR_CTRL, 0xF0)
        scenario.calibration_write(tm.ADDR_CTRL, 0xF1)
        scenario.begin_stream()
        return scenario

    def test_held_sample_needs_enabled_lanes_at_rest(self):
        # A repeat of the held sample would move a live history
        scenario = self.started()
        scenario.cycle(1, tm.pack_samples([(0, 900)] * 8))
        scenario.timed_write(tm.ADDR_CTRL, 0x01, 4)
        with self.assertRaises(tm.ScenarioError):
            scenario.cycle(1, 0, hold=True)

    def test_event_must_not_read_across_a_hold(self):
        # With TRG_LATENCY 128 and PRE_SAMPLES 4 the window starts 132 cycles before the accept
        scenario = self.started()
        for _ in range(300):
            scenario.cycle(1, 0)
        scenario.timed_write(tm.ADDR_CTRL, 0x01, 3)
        scenario.cycle(1, 0, hold=True)
        for _ in range(6):
            scenario.cycle(1, 0)
        self.assertEqual(scenario.try_accept(), "accepted")
        scenario.cycle(1, 0, accept=1)
        with self.assertRaises(tm.ScenarioError):
            scenario.end_stream()

    def test_timed_write_lands_on_its_sample(self):
        scenario = self.started()
        scenario.cycle(1, 0)
        landing = scenario.timed_write(tm.ADDR_CTRL, 0x01, 3)
        scenario.cycle(1, 0, hold=True)
        while scenario.stream_cycle() <= landing:
            scenario.cycle(1, 0)
        enables = [scenario.model.history[cycle][2] for cycle in range(landing - 1, landing + 1)]
        self.assertEqual(enables, [0xF, 0x0])


if __name__ == "__main__":
    unittest.main()
