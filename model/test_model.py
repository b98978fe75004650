"""Self-checks of the reference model."""

import itertools
import math
import os
import sys
import unittest
from fractions import Fraction

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import otc_model as otc  # noqa: E402
import panel  # noqa: E402


class RampFilter(unittest.TestCase):

    def test_taps_have_zero_dc_gain(self):
        self.assertEqual(otc.FILTER_CENTRE + 2 * sum(otc.FILTER_TAPS.values()), 0)

    def test_flat_angle_filters_to_zero_inside(self):
        filtered = otc.ramp_filter([1000] * otc.OFFSETS)
        self.assertEqual(filtered[7:57], [0] * 50)
        self.assertEqual(filtered[64], 0)

    def test_raw_sum_is_limited_and_output_saturates(self):
        spike = [0] * otc.OFFSETS
        spike[30] = 1 << 20
        filtered = otc.ramp_filter(spike)
        self.assertEqual(filtered[30], 32767)
        self.assertEqual(filtered[31], -32768)
        spike[30] = 100
        filtered = otc.ramp_filter(spike)
        self.assertEqual(filtered[29:32], [-163, 381, -163])


class Backprojection(unittest.TestCase):

    def test_offset_coordinate_stays_inside(self):
        low = 65536 // 2
        high = 63 * 65536 + 65536 // 2
        for a in range(otc.ANGLES):
            for y in range(otc.IMAGE_SIZE):
                for x in range(otc.IMAGE_SIZE):
                    u = otc.offset_coordinate(a, x, y)
                    self.assertGreaterEqual(u, low, (a, x, y))
                    self.assertLessEqual(u, high, (a, x, y))

    def test_tables_are_clear_of_rounding_ties(self):
        exact = [511 * math.cos(2 * math.pi * m / 34) for m in range(34)]
        exact += [511 * math.sin(2 * math.pi * m / 34) for m in range(34)]
        exact += [46340.95 * math.cos(math.pi * a / 32) for a in range(32)]
        exact += [46340.95 * math.sin(math.pi * a / 32) for a in range(32)]
        for value in exact:
            self.assertGreater(abs(abs(value - math.floor(value)) - 0.5), 1e-6, value)

    def test_path_bin_matches_offset_coordinate(self):
        # A line at a bin's own angle: its foot point must land on the bin's offset.
        for a in range(otc.ANGLES):
            theta = math.pi * a / otc.ANGLES
            for rho in (-40.0, -12.3, 0.0, 7.7, 33.1):
                x = 31.5 + rho * math.cos(theta)
                y = 31.5 + rho * math.sin(theta)
                u = (otc.U0[a] + x * otc.DX[a] + y * otc.DY[a]) / 65536
                self.assertAlmostEqual(u, 32 + 0.70710678 * rho, delta=1e-3)

    def test_interpolation_is_exact_at_whole_offsets(self):
        filtered = [3 * o - 50 for o in range(otc.OFFSETS)] + [0]
        self.assertEqual(otc.interpolate(filtered, 10 << 16), filtered[10])
        self.assertEqual(otc.interpolate(filtered, (10 << 16) + (128 << 8)), filtered[10] + 1)

    def test_lanes_give_the_same_sum(self):
        filtered = [[(a * 7 + o * 13) % 200 - 100 for o in range(otc.OFFSETS)] + [0] for a in range(otc.ANGLES)]
        for x, y in ((0, 0), (17, 40), (63, 63)):
            sums = {otc.pixel_sum(filtered, x, y, lanes) for lanes in (2, 4, 8)}
            self.assertEqual(len(sums), 1)


# Reset values of UNMIX, rows j with WQ[g][j][0..3] and WI[g][j]
RESET_WEIGHTS = (
    ((3990, -65, -1, 209, 338),
     (-444, 4003, -55, -2, 291),
     (-212, -447, 3997, -74, 291),
     (-157, -231, -470, 3959, 338)),
    ((3958, -470, -231, -157, 339),
     (-74, 3996, -447, -213, 291),
     (-3, -56, 4003, -444, 291),
     (209, -1, -65, 3990, 339)),
)


def group_sets():
    """A legal bin set for every choice of the four odd bins, and for every choice of the four even."""
    odd = [k for k in range(1, 17) if k % 2]
    even = [k for k in range(1, 17) if k % 2 == 0]
    for chosen in itertools.combinations(odd, 4):
        yield chosen + (2, 4, 6, 8)
    for chosen in itertools.combinations(even, 4):
        yield (1, 3, 5, 7) + chosen


class Weights(unittest.TestCase):

    def test_default_weights_are_the_reset_values(self):
        self.assertEqual(otc.unmix_weights(otc.DEFAULT_BINS), RESET_WEIGHTS)
        self.assertEqual(otc.DEFAULT_WEIGHTS, RESET_WEIGHTS)

    def test_default_groups(self):
        self.assertEqual(otc.tone_groups(otc.DEFAULT_BINS), ((0, 4, 5, 6), (1, 2, 3, 7)))

    def test_legality(self):
        self.assertTrue(otc.legal_bins(otc.DEFAULT_BINS))
        self.assertTrue(otc.legal_bins(otc.BINS_CASE))
        self.assertTrue(otc.legal_bins((16, 15, 14, 13, 12, 11, 10, 9)))
        self.assertFalse(otc.legal_bins((1, 2, 4, 8, 9, 13, 15, 15)))
        self.assertFalse(otc.legal_bins((0, 2, 4, 8, 9, 13, 15, 16)))
        self.assertFalse(otc.legal_bins((1, 2, 4, 8, 9, 13, 15, 17)))
        self.assertFalse(otc.legal_bins((1, 3, 4, 8, 9, 13, 15, 16)))
        self.assertFalse(otc.legal_bins((17, 19, 21, 23, 25, 27, 29, 31)))
        with self.assertRaises(ValueError):
            otc.unmix_weights((1, 3, 5, 7, 9, 11, 13, 15))

    def test_rounding_is_exact_with_ties_to_even(self):
        self.assertEqual(otc.round_root_product(4, Fraction(5, 4)), 2)
        self.assertEqual(otc.round_root_product(4, Fraction(7, 4)), 4)
        self.assertEqual(otc.round_root_product(4, Fraction(-7, 4)), -4)
        self.assertEqual(otc.round_root_product(2, Fraction(1)), 1)
        self.assertEqual(otc.round_root_product(3, Fraction(-1)), -2)
        self.assertEqual(otc.round_root_product(5, Fraction(0)), 0)

    def test_every_group_against_floating_point(self):
        # The I rows of a group are equal, the design is well conditioned and the weights fit
        # 16 bits with room; away from rounding ties numpy's pseudo-inverse gives the same words.
        for bins in group_sets():
            cosine, sine = otc.lockin_responses(bins)
            weights = otc.unmix_weights(bins)
            for g, tones in enumerate(otc.tone_groups(bins)):
                design = numpy.array([[cosine[t][u] for u in tones] for t in tones]
                                     + [[sine[t][u] for u in tones] for t in tones], dtype=float)
                for t in tones:
                    self.assertEqual([cosine[t][u] for u in tones], [cosine[tones[0]][u] for u in tones], bins)
                self.assertLess(numpy.linalg.cond(design), 1.99, bins)
                solution = numpy.linalg.pinv(design)
                for j, t in enumerate(tones):
                    norm = math.hypot(cosine[t][t], sine[t][t])
                    exact = [norm * otc.WEIGHT_ONE * solution[j][4 + k] for k in range(4)]
                    exact.append(norm * otc.WEIGHT_ONE * sum(solution[j][:4]) / 4)
                    for k, value in enumerate(exact):
                        if abs(abs(value - math.floor(value)) - 0.5) > 1e-6:
                            self.assertEqual(weights[g][j][k], round(value), (bins, g, j, k))
                        self.assertLess(abs(weights[g][j][k]), 1.06 * otc.WEIGHT_ONE, (bins, g, j, k))

    def test_unmix_words_in_address_order(self):
        words = otc.unmix_words(otc.DEFAULT_WEIGHTS)
        self.assertEqual(len(words), 40)
        for g in range(2):
            for j in range(4):
                for k in range(5):
                    self.assertEqual(otc.to_signed(words[20 * g + 5 * j + k], 16), RESET_WEIGHTS[g][j][k])
        self.assertEqual(words[1], 0xFFBF)


class Samples(unittest.TestCase):

    def test_slot_samples_follow_the_sample_formula(self):
        amplitudes = panel.amplitudes(panel.TOUCHES)
        offsets = panel.offsets()
        for afe in (otc.Afe(), otc.Afe("1.0", 1), otc.Afe("unpaused", 1)):
            samples = otc.slot_samples(amplitudes, offsets, 5, otc.DEFAULT_BINS, afe=afe)
            for i in range(0, otc.SLOT_SAMPLES, 7):
                self.assertEqual(samples[i], otc.afe_sample(amplitudes, offsets, 5, i, otc.DEFAULT_BINS, afe))

    def test_levels_change_only_in_the_second_cycle_of_a_pause_or_gap(self):
        previous = 0
        for n in range(otc.SLOT_CYCLES + 4):
            levels = otc.emitter_levels(otc.BINS_CASE, n)
            if levels != previous:
                self.assertTrue(n % otc.ROUND_CYCLES == 1 or n == otc.SLOT_CYCLES + 1, n)
            previous = levels
        self.assertEqual(otc.emitter_levels(otc.BINS_CASE, 0), 0)
        self.assertEqual(otc.emitter_levels(otc.BINS_CASE, otc.SLOT_CYCLES + 1), 0)

    def test_conversions_skip_the_pause(self):
        cycles = [otc.conversion_cycle(i) for i in range(otc.SLOT_SAMPLES)]
        self.assertEqual(cycles[:2], [4, 5])
        self.assertEqual(cycles[255:257], [259, 264])
        self.assertEqual(cycles[-1], otc.SLOT_CYCLES - 1)
        self.assertTrue(all(cycle % otc.ROUND_CYCLES >= otc.PAUSE for cycle in cycles))

    def test_a_round_sees_one_level_whatever_the_lag(self):
        for lag in (0, 1):
            masks = otc.sample_masks(otc.DEFAULT_BINS, otc.Afe(lag=lag))
            for i, mask in enumerate(masks):
                r = i // otc.ROUND_SAMPLES
                self.assertEqual(mask, sum(otc.level(k, r) << t for t, k in enumerate(otc.DEFAULT_BINS)), (lag, i))

    def test_release_one_drive_is_square_waves_of_the_bin(self):
        for t, k in enumerate(otc.DEFAULT_BINS):
            wave = [otc.emitter_levels(otc.DEFAULT_BINS, n, "1.0") >> t & 1 for n in range(otc.SLOT_SAMPLES)]
            self.assertEqual(sum(wave), otc.SLOT_SAMPLES // 2)
            edges = sum(1 for n in range(1, otc.SLOT_SAMPLES) if wave[n] and not wave[n - 1])
            self.assertEqual(edges, k - 1)

    def test_sample_limit(self):
        amplitudes = [[4000] * otc.EMITTERS for _ in range(otc.DETECTORS)]
        self.assertEqual(max(otc.slot_samples(amplitudes, [100] * otc.DETECTORS, 0, otc.DEFAULT_BINS)), 4095)


class PathProcessor(unittest.TestCase):

    def test_log2_of_powers_of_two(self):
        self.assertEqual(otc.log2_power(0), 0)
        for e in range(34):
            self.assertEqual(otc.log2_power(1 << e), 256 * e)

    def test_log2_mantissa_is_linear(self):
        self.assertEqual(otc.log2_power(3), 256 + 128)
        self.assertEqual(otc.log2_power(3 << 20), 256 * 21 + 128)
        self.assertEqual(otc.log2_power((1 << 31) - 1), 256 * 30 + 255)

    def test_largest_level_fits_the_baseline(self):
        self.assertEqual(otc.path_level(otc.IQ_MAX), 4 * 8703)
        self.assertEqual(otc.path_level(-otc.IQ_MAX), 4 * 8703)
        self.assertLess(otc.path_level(otc.IQ_MAX), 1 << 16)

    def test_iq_and_amplitude_saturate_symmetrically(self):
        self.assertEqual(otc.sat18(1 << 30), otc.IQ_MAX)
        self.assertEqual(otc.sat18(-(1 << 30)), -otc.IQ_MAX)
        big = 1 << 30
        self.assertEqual(otc.unmix([0] * 4, [big, -big, -1024, 5 << 10], otc.IDENTITY_WEIGHTS[0]),
                         [otc.IQ_MAX, -otc.IQ_MAX, -1, 5])
        self.assertEqual(otc.unmix([big] * 4, [0] * 4, ((0, 0, 0, 0, 4096),) * 4), [otc.IQ_MAX] * 4)

    def test_isolated_tone_gives_its_magnitude_in_its_own_path(self):
        for bins in (otc.DEFAULT_BINS, otc.BINS_CASE):
            weights = otc.unmix_weights(bins)
            cosine, sine = otc.lockin_responses(bins)
            for t in range(otc.TONES):
                amplitudes = [[0] * otc.EMITTERS for _ in range(otc.DETECTORS)]
                amplitudes[7][t] = 1000
                i_acc, q_acc = otc.demodulate_slot(amplitudes, [0] * otc.DETECTORS, 0, bins)
                magnitude = 4 * 1000 * math.hypot(cosine[t][t], sine[t][t]) / 1024
                self.assertAlmostEqual(magnitude / 1000, 21.63, delta=0.005)
                for g, tones in enumerate(otc.tone_groups(bins)):
                    values = otc.unmix([i_acc[7][u] for u in tones], [q_acc[7][u] for u in tones], weights[g])
                    for u, a in zip(tones, values):
                        if u == t:
                            self.assertLess(abs(a - magnitude), 0.001 * magnitude, (bins, t))
                        else:
                            self.assertLess(abs(a), 0.001 * magnitude, (bins, t, u))

    def test_first_measurement_sets_the_baseline(self):
        record = otc.pack_record(0, 1234, 0, 1)
        level = otc.path_level(500)
        new, attenuation = otc.update_path(record, level, otc.Settings())
        self.assertIsNone(attenuation)
        self.assertEqual(otc.unpack_record(new), {"baseline": level, "bin": 1234, "valid": 1, "enable": 1})

    def test_touched_path_holds_its_baseline(self):
        level = otc.path_level(500)
        record = otc.pack_record(level + 400, 77, 1, 1)
        new, attenuation = otc.update_path(record, level, otc.Settings())
        self.assertEqual(attenuation, 100)
        self.assertEqual(otc.unpack_record(new)["baseline"], level + 400)

    def test_small_change_is_tracked(self):
        level = otc.path_level(500)
        record = otc.pack_record(level - 40, 77, 1, 0)
        new, attenuation = otc.update_path(record, level, otc.Settings())
        self.assertIsNone(attenuation)
        self.assertEqual(otc.unpack_record(new)["baseline"], level - 40 + 5)

    def test_path_order(self):
        order = otc.paths()
        self.assertEqual([p for p, *_ in order], list(range(otc.PATHS)))
        for p, slot, t, e, d in order:
            self.assertNotEqual(e // 16, d // 16)
            self.assertEqual(e, 8 * slot + t)

    def test_read_order_goes_by_detector_then_group(self):
        for bins in (otc.DEFAULT_BINS, otc.BINS_CASE):
            for slot in range(otc.SLOTS):
                order = otc.readout_order(slot, bins)
                self.assertEqual(sorted(p for p, *_ in order), list(range(384 * slot, 384 * slot + 384)))
        order = otc.readout_order(1, otc.DEFAULT_BINS)
        self.assertEqual([t for *_, t in order[:9]], [0, 4, 5, 6, 1, 2, 3, 7, 0])
        self.assertEqual([p for p, *_ in order[:3]], [384, 576, 624])
        self.assertEqual([t for *_, t in otc.readout_order(0, otc.BINS_CASE)[:8]], [0, 2, 4, 6, 1, 3, 5, 7])


class PeakFinder(unittest.TestCase):

    def blank(self):
        return [[0] * otc.IMAGE_SIZE for _ in range(otc.IMAGE_SIZE)]

    def test_plateau_gives_its_first_pixel(self):
        image = self.blank()
        for y in range(20, 23):
            for x in range(10, 13):
                image[y][x] = 90
        contacts = otc.find_contacts(image, otc.Settings())
        self.assertEqual([(c.x, c.y, c.value, c.size) for c in contacts], [(10, 20, 90, 9)])

    def test_equal_peaks_sort_in_raster_order(self):
        image = self.blank()
        image[40][5] = 60
        image[10][50] = 60
        image[30][30] = 70
        contacts = otc.find_contacts(image, otc.Settings())
        self.assertEqual([(c.x, c.y) for c in contacts], [(30, 30), (50, 10), (5, 40)])

    def test_ten_largest_are_kept(self):
        image = self.blank()
        for i in range(12):
            image[4 * i + 2][4 * i + 2] = 40 + i
        contacts = otc.find_contacts(image, otc.Settings())
        self.assertEqual([c.value for c in contacts], list(range(51, 41, -1)))

    def test_size_and_class(self):
        image = self.blank()
        image[0][0] = 200
        image[0][1] = 100
        image[1][0] = 99
        pen = otc.find_contacts(image, otc.Settings())[0]
        self.assertEqual((pen.size, pen.finger), (2, False))
        self.assertEqual(otc.decode_contact(pen.word()), pen)


class Panel(unittest.TestCase):

    def test_numbering_runs_counterclockwise(self):
        self.assertEqual(panel.emitter_position(0), (0.25, 0.0))
        self.assertEqual(panel.emitter_position(16), (16.0, 0.25))
        self.assertEqual(panel.emitter_position(32), (15.75, 16.0))
        self.assertEqual(panel.emitter_position(48), (0.0, 15.75))
        self.assertEqual(panel.detector_position(15), (15.75, 0.0))

    def test_every_enabled_bin_is_unique(self):
        records = panel.load_records()
        bins = [otc.unpack_record(r)["bin"] for r in records if otc.unpack_record(r)["enable"]]
        self.assertEqual(len(bins), len(set(bins)))

    def test_corner_fingers_reach_the_end_offsets(self):
        records = panel.load_records()
        offsets = set()
        for p, _slot, _t, e, d in otc.paths():
            if otc.unpack_record(records[p])["enable"]:
                if any(disc.transmission(e, d) < 1.0 for disc in panel.CORNER_TOUCHES):
                    offsets.add(panel.path_bin(e, d)[1])
        self.assertIn(1, offsets)
        self.assertIn(otc.OFFSETS - 1, offsets)


if __name__ == "__main__":
    unittest.main()
