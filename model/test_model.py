# Reference model self-test

import random
import unittest
from fractions import Fraction
from pathlib import Path

import map_model as model
from map_model import Cycle, Settings
from transmitter import Frame


CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def report(text):
    print(f"  {text}", flush=True)


def random_segment(rng, lanes):
    samples_i = [[rng.randint(-64, 63) for _ in range(model.SEG_LEN)] for _ in range(lanes)]
    samples_q = [[rng.randint(-64, 63) for _ in range(model.SEG_LEN)] for _ in range(lanes)]
    return samples_i, samples_q


def transfers(samples_i, samples_q, start=True):
    """Return one Cycle per symbol, with cr_start on the first."""
    cycles = []
    for index in range(len(samples_i[0])):
        cycles.append(Cycle(True, start and index == 0,
                            [lane[index] for lane in samples_i],
                            [lane[index] for lane in samples_q]))
    return cycles


class NoiseFreeTest(unittest.TestCase):

    def test_signs_match_info_bits(self):
        for amplitude in (8, 20, 30):
            frame = Frame(seed=100 + amplitude, lanes=model.LANES, segments=3, amplitude=amplitude, noise=0.0)
            settings = Settings(amplitude, 2, (1 << model.LANES) - 1)
            checked = 0
            for segment in range(frame.segments):
                llr_i, llr_q = model.detect_segment(*frame.segment_samples(segment), settings)
                info_i, info_q = frame.segment_info(segment)
                for llrs, bits in ((llr_i, info_i), (llr_q, info_q)):
                    for beat in range(model.USEFUL):
                        for lane in range(model.LANES):
                            expected = 1 if bits[beat][lane] == 0 else -1
                            self.assertEqual(model.sign(llrs[beat][lane]), expected,
                                             f"A {amplitude} segment {segment} beat {beat} lane {lane}")
                            checked += 1
            report(f"A = {amplitude}: {checked} LLRs carry the sign of their info bit")


class WidthTest(unittest.TestCase):

    def test_random_and_extreme_inputs(self):
        rng = random.Random(7)
        levels = [0, 1, 24, 63, 64, 65, 100, 126, 127]
        patterns = [
            [-64] * model.SEG_LEN,
            [63] * model.SEG_LEN,
            [-64, 63] * (model.SEG_LEN // 2),
            [63, 63, -64, -64] * (model.SEG_LEN // 4),
            [0] * model.SEG_LEN,
        ]
        runs = 0
        for level in levels + [rng.randint(0, 127) for _ in range(8)]:
            for samples in patterns + [[rng.choice((-64, 63, rng.randint(-64, 63))) for _ in range(model.SEG_LEN)]
                                       for _ in range(24)]:
                model.detect_dimension(samples, level, rng.randint(0, 7))
                runs += 1
        report(f"{runs} segment passes within every stated width")

class StepSaturationTest(unittest.TestCase):
    """The clamp of the step acts only from D = -128, which the recursion never
    reaches: from any metric in [-64, 64] the next one is in [-64, 64] again,
    and both passes start at 0."""

    def test_metric_stays_within_64(self):
        low, high = 0, 0
        model.reset_events()
        for metric in range(-64, 65):
            for sample in range(-64, 64):
                for level in range(128):
                    result = model.trellis_step(metric, *model.branch_metrics(sample, level))
                    low, high = min(low, result), max(high, result)
        self.assertEqual((low, high), (-64, 64))
        self.assertEqual(model.events["step_clamp"], 0)
        report(f"from [-64, 64] the step gives [{low}, {high}] with no clamp")

    def test_clamp_only_from_minus_128(self):
        clamps = {}
        model.reset_events()
        for metric in range(-128, 128):
            for sample in range(-64, 64):
                for level in range(128):
                    before = model.events["step_clamp"]
                    model.trellis_step(metric, *model.branch_metrics(sample, level))
                    if model.events["step_clamp"] != before:
                        key = (metric, level >= 65)
                        clamps[key] = clamps.get(key, 0) + 1
        self.assertEqual(set(clamps), {(-128, True)})
        report(f"every metric, sample and h within width, clamp acts {clamps[(-128, True)]} times, "
               "all from D = -128 with h >= 65")

    def test_no_clamp_in_high_level_runs(self):
        rng = random.Random(11)
        model.reset_events()
        steps = 0
        for level in range(65, 128):
            for _ in range(4):
                samples = [rng.choice((-64, 63, rng.randint(-64, 63))) for _ in range(model.SEG_LEN)]
                model.detect_dimension(samples, level, 0)
                steps += 2 * model.SEG_LEN - model.FIRST_USEFUL + 1
        self.assertEqual(model.events["step_clamp"], 0)
        report(f"h 65 to 127: {steps} steps, {model.events['step_clamp']} clamps")


class RoundingTest(unittest.TestCase):

    def test_shift_zero_adds_nothing(self):
        for value in range(-320, 321):
            self.assertEqual(model.round_shift(value, 0), value)
        report("s = 0 leaves every value unchanged")

    def test_round_half_up(self):
        for shift in range(1, 8):
            for value in range(-320, 321):
                expected = (Fraction(value, 1 << shift) + Fraction(1, 2)).__floor__()
                self.assertEqual(model.round_shift(value, shift), expected, f"{value} >> {shift}")
            half = 1 << (shift - 1)
            self.assertEqual(model.round_shift(half, shift), 1)
            self.assertEqual(model.round_shift(-half, shift), 0)
            self.assertEqual(model.round_shift(-3 * half, shift), -1)
        report("s = 1 to 7 round half up, -0.5 to 0 and -1.5 to -1")

    def test_output_saturation(self):
        self.assertEqual(model.saturate_output(model.round_shift(200, 0)), 31)
        self.assertEqual(model.saturate_output(model.round_shift(-200, 0)), -31)
        self.assertEqual(model.saturate_output(model.round_shift(-129, 2)), -31)
        self.assertEqual(model.saturate_output(model.round_shift(-130, 2)), -31)
        self.assertEqual(model.saturate_output(model.round_shift(-125, 2)), -31)
        self.assertEqual(model.saturate_output(model.round_shift(126, 2)), 31)

    def test_symmetric_range_at_shift_zero(self):
        cases = {-445: -31, -64: -31, -33: -31, -32: -31, -31: -31, -30: -30,
                 30: 30, 31: 31, 32: 31, 64: 31, 445: 31}
        for value, expected in cases.items():
            self.assertEqual(model.saturate_output(model.round_shift(value, 0)), expected, f"x = {value}")
        report("s = 0: -32 and below give -31, 31 and above give 31")

    def test_symmetric_range_at_shift_seven(self):
        # Feed the clamp directly, because no 10-bit L(u) rounds to beyond -3 or 3 at s = 7
        for value in (-512, -4160, -64, -33, -32):
            self.assertEqual(model.saturate_output(value), -31, f"{value}")
        for value in (31, 32, 64, 511):
            self.assertEqual(model.saturate_output(value), 31, f"{value}")
        outputs = {model.round_shift(value, 7) for value in range(-445, 446)}
        self.assertEqual((min(outputs), max(outputs)), (-3, 3))
        self.assertEqual(model.round_shift(-64, 7), 0)
        self.assertEqual(model.round_shift(-65, 7), -1)
        self.assertEqual(model.round_shift(63, 7), 0)
        self.assertEqual(model.round_shift(64, 7), 1)
        report("s = 7: the clamp gives -31 and 31, and L(u) within width rounds to -3 to 3")

    def test_no_output_at_minus_32(self):
        model.reset_events()
        for shift in range(8):
            for value in range(-445, 446):
                result = model.saturate_output(model.round_shift(value, shift))
                expected = (Fraction(value, 1 << shift) + Fraction(1, 2)).__floor__()
                self.assertEqual(result, min(max(expected, -31), 31), f"{value} >> {shift}")
        self.assertGreater(model.events["output_clamp"], 0)
        report(f"s = 0 to 7, L(u) from -445 to 445: every output within -31 to 31, "
               f"{model.events['output_clamp']} clamped")

    def test_zero_input_gives_zero(self):
        self.assertEqual(model.info_llr(0, -100), 0)
        self.assertEqual(model.info_llr(55, 0), 0)
        self.assertEqual(model.info_llr(-7, -3), 3)
        self.assertEqual(model.info_llr(-7, 3), -3)


class OutputReachTest(unittest.TestCase):
    """With every metric within [h - 64, 64 - h], no negative L(d) is below -64,
    so a negative L(u) is at least -64 and rounds to 0 at s = 7."""

    def test_llr_range_within_metric_bound(self):
        low, high = 0, 0
        for level in (0, 1, 63):
            bound = 64 - level
            for sample in range(-64, 64):
                g_plus, g_minus = model.branch_metrics(sample, level)
                for forward in range(-bound, bound + 1):
                    for backward in range(-bound, bound + 1):
                        llr = model.transition_llr(forward, backward, g_plus, g_minus)
                        low, high = min(low, llr), max(high, llr)
        self.assertEqual((low, high), (-64, 128))
        for level in range(64, 128):
            for sample in range(-64, 64):
                self.assertLessEqual(model.transition_llr(0, 0, *model.branch_metrics(sample, level)), 0)
        self.assertEqual(model.round_shift(-64, 7), 0)
        self.assertEqual(model.round_shift(128, 7), 1)
        report(f"L(d) within [{low}, {high}] for h below 64 and at most 0 from h = 64, so s = 7 gives 0 or 1")


class FramingTest(unittest.TestCase):
    lanes = 4

    def setUp(self):
        self.rng = random.Random(23)
        self.settings = Settings(20, 2, 0xF)

    def segment(self):
        return random_segment(self.rng, self.lanes)

    def expected(self, samples, settings=None):
        return model.detect_segment(*samples, settings or self.settings)

    def test_idle_cycles_and_timing(self):
        first, second = self.segment(), self.segment()
        cycles = transfers(*first)
        cycles.insert(100, Cycle())
        cycles.insert(200, Cycle())
        cycles += [Cycle()] * 5 + transfers(*second)
        outputs, errors = model.run_stream(cycles, self.settings)
        self.assertEqual(errors, [])
        self.assertEqual(len(outputs), 2)
        self.assertEqual((outputs[0].last_cycle, outputs[0].first_beat_cycle), (257, 289))
        self.assertEqual((outputs[1].last_cycle, outputs[1].first_beat_cycle), (518, 550))
        self.assertEqual((outputs[0].llr_i, outputs[0].llr_q), self.expected(first))
        self.assertEqual((outputs[1].llr_i, outputs[1].llr_q), self.expected(second))
        report("two segments with idle cycles, beats 32 cycles after index 255")

    def test_early_start(self):
        abandoned, kept = self.segment(), self.segment()
        cycles = transfers(*abandoned)[:100] + transfers(*kept)
        outputs, errors = model.run_stream(cycles, self.settings)
        self.assertEqual(errors, [100])
        self.assertEqual(len(outputs), 1)
        self.assertEqual((outputs[0].llr_i, outputs[0].llr_q), self.expected(kept))
        report("start at index 100 abandons the open segment and sets the error")

    def test_start_where_index_255_expected(self):
        abandoned, kept = self.segment(), self.segment()
        cycles = transfers(*abandoned)[:255] + transfers(*kept)
        outputs, errors = model.run_stream(cycles, self.settings)
        self.assertEqual(errors, [255])
        self.assertEqual(len(outputs), 1)
        self.assertEqual((outputs[0].llr_i, outputs[0].llr_q), self.expected(kept))
        report("start at index 255 abandons the open segment and sets the error")

    def test_valid_without_start_while_closed(self):
        first, second = self.segment(), self.segment()
        stray = transfers(*self.segment(), start=False)[:3]
        cycles = stray[:1] + transfers(*first) + stray[1:] + transfers(*second)
        outputs, errors = model.run_stream(cycles, self.settings)
        self.assertEqual(errors, [0, 257, 258])
        self.assertEqual([(o.llr_i, o.llr_q) for o in outputs], [self.expected(first), self.expected(second)])
        report("transfers without start while closed are dropped and set the error")

    def test_settings_snapshot(self):
        first, second = self.segment(), self.segment()
        changed = Settings(90, 5, 0b0110)
        cycles = transfers(*first) + transfers(*second)
        outputs, errors = model.run_stream(cycles, self.settings, {10: changed, 256: Settings(3, 0, 0xF)})
        self.assertEqual(errors, [])
        self.assertEqual(outputs[0].settings, self.settings)
        self.assertEqual(outputs[1].settings, Settings(3, 0, 0xF))
        self.assertEqual((outputs[0].llr_i, outputs[0].llr_q), self.expected(first))
        self.assertEqual((outputs[1].llr_i, outputs[1].llr_q), self.expected(second, Settings(3, 0, 0xF)))
        report("each segment keeps the settings of its start")

    def test_disabled_lanes_give_zero(self):
        samples = self.segment()
        settings = Settings(20, 0, 0b1010)
        outputs, _ = model.run_stream(transfers(*samples), settings)
        for llrs in (outputs[0].llr_i, outputs[0].llr_q):
            self.assertTrue(all(beat[0] == 0 and beat[2] == 0 for beat in llrs))
            self.assertTrue(any(beat[1] != 0 for beat in llrs))
        report("lanes 0 and 2 disabled give 0 on every beat")

    def test_not_ready_drops_without_error(self):
        abandoned, kept = self.segment(), self.segment()
        cycles = transfers(*abandoned)[:50]
        cycles += [Cycle(ready=False), Cycle(True, False, [0] * self.lanes, [0] * self.lanes, ready=False)]
        cycles += transfers(*kept)
        outputs, errors = model.run_stream(cycles, self.settings)
        self.assertEqual(errors, [])
        self.assertEqual([(o.llr_i, o.llr_q) for o in outputs], [self.expected(kept)])
        report("a core reset closes the open segment without an error")


class CaseFilesTest(unittest.TestCase):
    """Read every case with the bit layout of the testbench and replay it."""

    def field(self, word, low, bits):
        value = word >> low & ((1 << bits) - 1)
        return value - (1 << bits) if value >> (bits - 1) else value

    def read_hex(self, path, digits):
        lines = path.read_text().splitlines()
        self.assertEqual(lines[0], "// generated by model/gen_cases.py")
        for line in lines[1:]:
            self.assertRegex(line, f"^[0-9a-f]{{{digits}}}$", path)
        return [int(line, 16) for line in lines[1:]]

    def test_cases_replay(self):
        folders = sorted(path for path in CASES.iterdir() if path.is_dir())
        self.assertTrue(folders, f"no cases in {CASES}")
        total = sum(path.stat().st_size for path in CASES.rglob("*") if path.is_file())
        self.assertLess(total, 1 << 20)

        for folder in folders:
            level, shift, segments, enable = (folder / "params.txt").read_text().split()
            settings = Settings(int(level), int(shift), int(enable, 16))
            segments = int(segments)
            inputs = self.read_hex(folder / "in.hex", 112)
            outputs = self.read_hex(folder / "out.hex", 96)
            self.assertEqual(len(inputs), segments * model.SEG_LEN)
            self.assertEqual(len(outputs), segments * model.USEFUL)

            for segment in range(segments):
                words = inputs[segment * model.SEG_LEN:(segment + 1) * model.SEG_LEN]
                samples_i = [[self.field(word, 14 * lane, 7) for word in words] for lane in range(model.LANES)]
                samples_q = [[self.field(word, 14 * lane + 7, 7) for word in words] for lane in range(model.LANES)]
                llr_i, llr_q = model.detect_segment(samples_i, samples_q, settings)
                beats = outputs[segment * model.USEFUL:(segment + 1) * model.USEFUL]
                for beat, word in enumerate(beats):
                    self.assertEqual([self.field(word, 12 * lane, 6) for lane in range(model.LANES)], llr_i[beat])
                    self.assertEqual([self.field(word, 12 * lane + 6, 6) for lane in range(model.LANES)], llr_q[beat])
                    for lane in range(model.LANES):
                        if not settings.lane_enable >> lane & 1:
                            self.assertEqual(word >> 12 * lane & 0xFFF, 0)
            report(f"{folder.name}: {segments} segments replay exactly")


if __name__ == "__main__":
    unittest.main(verbosity=2)
