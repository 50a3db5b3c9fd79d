# ===========================================================================
# test_model.py  Self-tests of the reference model and scenes
# ===========================================================================

import ctypes
import random
import sys
import tempfile
import time
import unittest
from pathlib import Path

import numpy as np

import make_cases
import pfe_model as pfe
import scene as sc

ALL_FORMED = np.ones((pfe.CENTER_ROWS, pfe.CENTER_COLUMNS), dtype=bool)


# ---------------------------------------------------------------------------
# Straight-line versions of the specification, for comparison
# ---------------------------------------------------------------------------

def hash_c(seed, frame, row, column, row_shift=10):
    u = ctypes.c_uint32
    x = u(u(seed * 0x9E3779B1).value ^ (frame << 20) ^ (row << row_shift) ^ column).value
    x = u(x ^ (x >> 16)).value
    x = u(x * 0x7FEB352D).value
    x = u(x ^ (x >> 15)).value
    x = u(x * 0x846CA68B).value
    return u(x ^ (x >> 16)).value


def reference_seed(image, row, column, threshold, factor):
    """Seed test and record fields of one center, by loops."""
    center = int(image[row][column])
    if center == 0xFFFF or center <= threshold:
        return None
    for dr in (-1, 0, 1):
        for dc in (-1, 0, 1):
            neighbour = int(image[row + dr][column + dc])
            if (dr, dc) == (0, 0) or neighbour == 0xFFFF:
                continue
            before = dr < 0 or (dr == 0 and dc < 0)
            if before and not center > neighbour:
                return None
            if not before and not center >= neighbour:
                return None
    disc = disc_count = ring = ring_count = 0
    for dr in range(-4, 5):
        for dc in range(-4, 5):
            value = int(image[row + dr][column + dc])
            if value == 0xFFFF:
                continue
            distance = dr * dr + dc * dc
            if distance <= 4:
                disc += value
                disc_count += 1
            elif 9 < distance <= 16:
                ring += value
                ring_count += 1
    if ring_count == 0 or not ring_count * disc > disc_count * ring:
        return None
    if not (ring_count * disc - disc_count * ring) ** 2 * 256 > factor ** 2 * disc_count * ring_count * ring:
        return None
    background = 32 * ring // ring_count
    net = max(0, disc - disc_count * background // 32)
    return (row, column, net, background)


def reference_seeds(image, threshold, factor):
    seeds = []
    for row in range(4, image.shape[0] - 4):
        for column in range(4, 1020):
            found = reference_seed(image, row, column, threshold, factor)
            if found:
                seeds.append(found)
    return seeds


def stream(rows, sof_at=(0,)):
    """Beat flags of a frame of zero pixels."""
    count = rows * pfe.BEATS
    sof = np.zeros(count, dtype=bool)
    eor = np.zeros(count, dtype=bool)
    eor[pfe.LAST_BEAT::pfe.BEATS] = True
    for index in sof_at:
        sof[index] = True
    return np.zeros(count, dtype=np.uint32), sof, eor


def one_frame_scene(peaks, rows=pfe.ROWS, error=sc.END_NORMAL, threshold=0x100, factor=0x50, base=100):
    frames = [sc.FrameSpec(threshold, factor, rows, error)]
    return sc.Scene(1, frames, base, 0, 0, [sc.Peak(0, r, c, a) for r, c, a in peaks])


# ---------------------------------------------------------------------------
# Tests
# ---------------------------------------------------------------------------

class HashAndPixels(unittest.TestCase):
    def test_hash_three_ways(self):
        rng = random.Random(11)
        for _ in range(300):
            seed = rng.getrandbits(32)
            frame, row, column = rng.randint(0, 16), rng.randint(0, 511), rng.randint(0, 1039)
            expected = hash_c(seed, frame, row, column)
            self.assertEqual(sc.hash32(seed, frame, row, column), expected)
            array = sc.hash_array(seed, frame, np.array([row]), np.array([column]))
            self.assertEqual(int(array[0, 0]), expected)

            # D0's row enters above its 11 column bits
            row, column = row % 256, rng.randint(0, 2047)
            expected = hash_c(seed, frame, row, column, 11)
            self.assertEqual(sc.hash32(seed, frame, row, column, pfe.GEOMETRY_D0), expected)
            array = sc.hash_array(seed, frame, np.array([row]), np.array([column]), pfe.GEOMETRY_D0)
            self.assertEqual(int(array[0, 0]), expected)

    def test_frame_pixels_match_formula(self):
        scene = sc.Scene(0xDEADBEEF, [sc.FrameSpec(0x100, 0x50)] * 2, 0xFF00, 0x3FF, 20,
                         [sc.Peak(1, 0, 0, 0xFFFF), sc.Peak(1, 5, 7, 301), sc.Peak(1, 6, 8, 77),
                          sc.Peak(1, 511, 1023, 999), sc.Peak(0, 5, 7, 5)])
        pixels = sc.frame_pixels(scene, 1)
        spots = [(0, 0), (0, 1), (1, 1), (5, 7), (6, 8), (5, 8), (6, 7), (4, 6), (511, 1023), (510, 1022)]
        rng = random.Random(3)
        spots += [(rng.randint(0, 511), rng.randint(0, 1023)) for _ in range(200)]
        for row, column in spots:
            self.assertEqual(int(pixels[row, column]), sc.pixel(scene, 1, row, column), (row, column))
        self.assertTrue((pixels == 0xFFFF).any() and (pixels == 0xFFFE).any())

    def test_frame_mask_level(self):
        # a frame's own level adds masked pixels, and the scene's level stays a floor
        frames = [sc.FrameSpec(0x100, 0x50, mask_level=0), sc.FrameSpec(0x100, 0x50, mask_level=200),
                  sc.FrameSpec(0x100, 0x50, mask_level=1)]
        scene = sc.Scene(9, frames, 100, 0x1F, 20, [])
        masked = [float((sc.frame_pixels(scene, frame) == 0xFFFF).mean()) for frame in range(3)]
        self.assertAlmostEqual(masked[0], 20 / 256, delta=0.01)
        self.assertAlmostEqual(masked[1], 200 / 256, delta=0.01)
        self.assertAlmostEqual(masked[2], 20 / 256, delta=0.01)
        pixels = sc.frame_pixels(scene, 1)
        for row, column in ((0, 0), (7, 300), (511, 1023)):
            self.assertEqual(int(pixels[row, column]), sc.pixel(scene, 1, row, column))
        words = sc.to_words(scene)
        self.assertEqual([(word >> 16) & 0xFF for word in words[7:10]], [0, 200, 1])
        self.assertEqual(sc.from_words(words), scene)

    def test_beat_packing(self):
        scene = sc.Scene(5, [sc.FrameSpec(0x100, 0x50)], 10, 0xFF, 0, [])
        data, sof, eor = sc.frame_stream(scene, 0)
        for index in (0, 1, 511, 512, 262143):
            row, beat = divmod(index, 512)
            expected = sc.pixel(scene, 0, row, 2 * beat) | sc.pixel(scene, 0, row, 2 * beat + 1) << 16
            self.assertEqual(int(data[index]), expected)


class SeedTest(unittest.TestCase):
    def compare(self, image, threshold, factor):
        expected = reference_seeds(image, threshold, factor)
        found = pfe.find_seeds(image, threshold, factor, ALL_FORMED)
        self.assertEqual([(s.row, s.column, s.net, s.background) for s in found], expected)
        return expected

    def test_small_values_with_ties_and_masks(self):
        rng = np.random.default_rng(5)
        image = rng.integers(0, 12, size=(20, 1024)).astype(np.uint16)
        image[rng.random((20, 1024)) < 0.08] = 0xFFFF
        for threshold, factor in ((3, 0), (6, 0x10), (2, 0x30), (0, 0)):
            self.assertGreater(len(self.compare(image, threshold, factor)), 20)

    def test_large_values_near_saturation(self):
        rng = np.random.default_rng(6)
        image = rng.integers(0xF000, 0xFFFF, size=(18, 1024)).astype(np.uint16)
        image[rng.random((18, 1024)) < 0.05] = 0xFFFF
        image[rng.random((18, 1024)) < 0.02] = 0
        self.assertGreater(len(self.compare(image, 0xF000, 0)), 5)
        self.compare(image, 0x1000, 0xFF)

    def test_worked_example(self):
        # flat 100 with one peak of 1000: D = 5300, R = 2000, b = 3200, N = 4000
        scene = one_frame_scene([(100, 200, 1000)])
        expectation = sc.run(scene, 16)
        self.assertEqual([(r.row, r.column, r.net, r.background) for r in expectation.records],
                         [(100, 200, 4000, 3200)])
        self.assertEqual(expectation.records[0].word, (100 << 55) | (200 << 45) | (4000 << 21) | 3200)

    def test_significance_equality_in_frame(self):
        # flat 52 with a center of 78: 256 * 26^2 = 13 * 16^2 * 52, so k = 16 is exactly met
        image = np.full((20, 1024), 52, dtype=np.uint16)
        image[10, 500] = 78
        for factor, count in ((16, 0), (15, 1)):
            self.assertEqual(len(pfe.find_seeds(image, 0, factor, ALL_FORMED)), count)
            self.assertEqual(len(reference_seeds(image, 0, factor)), count)

    def test_threshold_is_strict(self):
        scene = one_frame_scene([(50, 60, 1000)], threshold=1100)
        self.assertEqual(len(sc.run(scene, 16).records), 0)
        scene = one_frame_scene([(50, 60, 1000)], threshold=1099)
        self.assertEqual(len(sc.run(scene, 16).records), 1)

    def test_background_rounding(self):
        for ring_count in range(1, 21):
            for ring in (0, 1, 31, 65534 * ring_count // 2, 65534 * ring_count):
                net, background = pfe.record_fields(13 * 65534, 13, ring, ring_count)
                self.assertEqual(background, (32 * ring) // ring_count)
                self.assertLess(background, 1 << 21)
                self.assertLess(net, 1 << 24)
        self.assertEqual(pfe.record_fields(10, 13, 200, 20), (0, 320))

    def test_offsets(self):
        self.assertEqual((len(pfe.DISC), len(pfe.RING)), (13, 20))


class Table(unittest.TestCase):
    @staticmethod
    def candidate(row, column, net):
        return pfe.Candidate(row, column, 0, 0, 0, 0, net, 0)

    def fill(self, table, count, row=10):
        for index in range(count):
            self.assertEqual(table.offer(self.candidate(row + index % 4, 10 + 20 * index, 100), 0).action, "insert")

    def test_drop_on_equal_or_stronger(self):
        table = pfe.SeedTable(8)
        table.offer(self.candidate(10, 10, 100), 0)
        self.assertEqual(table.offer(self.candidate(13, 10, 100), 0).action, "drop")
        self.assertEqual(table.offer(self.candidate(11, 12, 99), 0).action, "drop")
        self.assertEqual(table.pending(), 1)

    def test_no_conflict_beyond_radius(self):
        table = pfe.SeedTable(8)
        table.offer(self.candidate(10, 10, 100), 0)
        self.assertEqual(table.offer(self.candidate(10, 14, 200), 0).action, "insert")
        self.assertEqual(table.offer(self.candidate(13, 11, 300), 0).action, "insert")
        self.assertEqual(table.pending(), 3)

    def test_replace_two_into_lowest_freed_slot(self):
        table = pfe.SeedTable(8)
        table.offer(self.candidate(10, 10, 100), 0)
        table.offer(self.candidate(10, 14, 100), 0)
        for index in range(6):
            table.offer(self.candidate(11, 100 + 20 * index, 100), 0)
        decision = table.offer(self.candidate(11, 12, 500), 0)
        self.assertEqual(decision.action, "replace")
        self.assertEqual(len(decision.victims), 2)
        self.assertEqual(decision.slot, 0)
        self.assertEqual(table.pending(), 7)
        self.assertEqual(table.offer(self.candidate(13, 600, 1), 0).slot, 1)
        self.assertEqual(table.offer(self.candidate(13, 700, 1), 0).action, "overflow")

    def test_full_table_overflow_and_stronger_conflict(self):
        table = pfe.SeedTable(8)
        self.fill(table, 8)
        self.assertEqual(table.offer(self.candidate(13, 900, 1000), 0).action, "overflow")
        self.assertEqual(table.offer(self.candidate(13, 150, 1000), 0).action, "replace")
        self.assertEqual(table.pending(), 8)

    def test_finality_frees_rows_four_above(self):
        table = pfe.SeedTable(8)
        self.fill(table, 8)
        self.assertEqual(table.retire_through(10 - 1), [])
        retired = table.retire_through(14 - 4)
        self.assertEqual([(e.row, e.column) for e in retired], [(10, 10), (10, 90)])
        self.assertEqual(table.waiting, 2)
        self.assertEqual(table.offer(self.candidate(14, 10, 1), 0).action, "insert")
        self.assertEqual([(e.row, e.column) for e in table.flush()][:3], [(11, 30), (11, 110), (12, 50)])

    def test_band_of_four_rows(self):
        # eight entries in rows 100 to 103 fill a table of eight until row 103 ends
        peaks = [(100 + index % 4, 40 + 100 * index, 1500) for index in range(8)]
        expectation = sc.run(one_frame_scene(peaks + [(104, 950, 1500)]), 8)
        self.assertEqual((len(expectation.records), expectation.overflow_count), (9, 0))
        expectation = sc.run(one_frame_scene(peaks + [(103, 950, 1500)]), 8)
        self.assertEqual((len(expectation.records), expectation.overflow_count), (8, 1))

    def test_retirement_in_raster_order(self):
        table = pfe.SeedTable(8)
        table.offer(self.candidate(10, 500, 1), 0)
        table.offer(self.candidate(11, 100, 1), 0)
        table.offer(self.candidate(12, 50, 1), 0)
        self.assertEqual([(e.row, e.column) for e in table.retire_through(11)], [(10, 500), (11, 100)])

    def test_final_entries_take_no_part(self):
        # same column three rows apart conflicts, four rows apart never meets
        scene = one_frame_scene([(100, 300, 800), (103, 300, 2000), (200, 300, 2000), (203, 300, 800)])
        records = sc.run(scene, 16).records
        self.assertEqual([(r.row, r.column) for r in records], [(103, 300), (200, 300)])
        scene = one_frame_scene([(100, 300, 800), (104, 300, 2000)])
        self.assertEqual(len(sc.run(scene, 16).records), 2)


class Framing(unittest.TestCase):
    def test_normal_frame_and_idle_beats(self):
        block = pfe.PeakFinder()
        block.beats([0] * 10, [False] * 10, [True] * 10)
        block.beats(*stream(512))
        self.assertEqual([f.end for f in block.frames], ["normal"])
        self.assertEqual(block.frame_error_count, 0)

    def test_start_inside_frame(self):
        block = pfe.PeakFinder()
        data, sof, eor = stream(20, sof_at=(0, 10 * 512 + 7))
        block.beats(data[:10 * 512 + 8], sof[:10 * 512 + 8], eor[:10 * 512 + 8])
        self.assertEqual([(f.end, f.complete_rows, f.partial_beats) for f in block.frames], [("start", 10, 7)])
        self.assertTrue(block.in_frame)
        self.assertEqual(block.frame_error_count, 1)

    def test_short_and_long_rows(self):
        block = pfe.PeakFinder()
        data, sof, eor = stream(3)
        eor[512 + 100] = True
        block.beats(data, sof, eor)
        data, sof, eor = stream(3)
        eor[2 * 512 + 511] = False
        block.beats(data, sof, eor)
        block.beats([0] * 8, [False] * 8, [False] * 8)
        data, sof, eor = stream(3)
        eor[510] = True
        block.beats(data, sof, eor)
        data, sof, eor = stream(3, sof_at=(0, 5))
        block.beats(data[:6], sof[:6], eor[:6])
        ends = [(f.end, f.complete_rows, f.partial_beats) for f in block.frames]
        self.assertEqual(ends, [("short", 1, 100), ("long", 2, 511), ("short", 0, 510), ("start", 0, 5)])
        self.assertEqual(block.frame_error_count, 4)
        self.assertTrue(block.in_frame)

    def test_start_with_end_of_row(self):
        # a short row of a new frame; inside a frame also a start-of-frame error
        block = pfe.PeakFinder()
        block.beat(0, True, True)
        self.assertEqual(block.frame_error_count, 1)
        block.beats(*stream(2))
        block.beat(0, True, True)
        self.assertEqual([f.end for f in block.frames], ["short", "start", "short"])
        self.assertEqual(block.frame_error_count, 3)

    def test_start_with_end_of_row_inside_a_frame(self):
        # two errors, then the block waits and the next frame is the same as alone
        scene = one_frame_scene([(100, 200, 1000), (300, 500, 2000)])
        data, sof, eor = sc.frame_stream(scene, 0)
        alone = [r.word for r in sc.run(scene, 16).records]
        block = pfe.PeakFinder()
        cut = 120 * pfe.BEATS + 7
        block.beats(data[:cut], sof[:cut], eor[:cut])
        block.beat(0xFFFFFFFF, True, True)
        self.assertEqual([(f.end, f.complete_rows, f.partial_beats, f.errors) for f in block.frames],
                         [("start", 120, 7, 1), ("short", 0, 0, 1)])
        self.assertEqual([r.word for r in block.records], alone[:1])
        self.assertEqual(block.frame_error_count, 2)
        self.assertFalse(block.in_frame)
        block.beats([0xFFFFFFFF] * 8, [False] * 8, [False, True] * 4)
        self.assertEqual(len(block.frames), 2)
        block.beats(data, sof, eor)
        self.assertEqual([f.end for f in block.frames], ["start", "short", "normal"])
        self.assertEqual(block.frame_error_count, 2)
        self.assertEqual([r.word for r in block.frames[2].records], alone)

    def test_first_beat_frame_in_a_scene(self):
        frames = [sc.FrameSpec(0x100, 0x50, 40, sc.END_START), sc.FrameSpec(0x100, 0x50, 0, sc.END_FIRST_BEAT),
                  sc.FrameSpec(0x100, 0x50)]
        scene = sc.Scene(3, frames, 100, 0, 0, [sc.Peak(0, 20, 30, 1500), sc.Peak(2, 20, 30, 900)])
        data, sof, eor = sc.frame_stream(scene, 1)
        self.assertEqual((len(data), bool(sof[0]), bool(eor[0])), (1, True, True))
        expectation = sc.run(scene, 16)
        self.assertEqual([f.end for f in expectation.frames], ["start", "short", "normal"])
        self.assertEqual((expectation.frame_error_count, expectation.frame_records), (2, [1, 0, 1]))
        self.assertEqual([r.word for r in expectation.records][1:], [r.word for r in sc.run(scene, 16, 2).records])
        self.assertEqual(sc.from_words(sc.to_words(scene)), scene)
        with self.assertRaises(sc.SceneError):
            sc.check(sc.Scene(3, [sc.FrameSpec(1, 1, 2, sc.END_FIRST_BEAT)]))

    def test_formed_centers_at_broken_rows(self):
        # short row: beat 99 used, beat 100 discarded; long row: beat 510 used, beat 511 discarded
        cases = [(sc.END_SHORT, 60, 56, 195, 1), (sc.END_SHORT, 60, 56, 196, 0),
                 (sc.END_LONG, 72, 68, 1017, 1), (sc.END_LONG, 72, 68, 1018, 0),
                 (sc.END_START, 40, 35, 1019, 1), (sc.END_START, 40, 36, 500, 0)]
        for error, rows, row, column, count in cases:
            scene = one_frame_scene([(row, column, 1500)], rows=rows, error=error)
            self.assertEqual(len(sc.run(scene, 16).records), count, (error, row, column))

    def test_stream_shapes(self):
        frames = [sc.FrameSpec(1, 2, 512, 0), sc.FrameSpec(1, 2, 5, 1), sc.FrameSpec(1, 2, 3, 2),
                  sc.FrameSpec(1, 2, 4, 3), sc.FrameSpec(1, 2, 2, 1)]
        scene = sc.Scene(9, frames, 0, 0, 0, [])
        lengths = [len(sc.frame_stream(scene, i)[0]) for i in range(5)]
        self.assertEqual(lengths, [512 * 512, 5 * 512, 3 * 512 + 101, 4 * 512 + 520, 2 * 512 + 1])
        data, sof, eor = sc.frame_stream(scene, 4)
        self.assertEqual(list(np.flatnonzero(sof)), [0, 1024])
        expectation = sc.run(scene, 16)
        self.assertEqual(expectation.frame_error_count, 4)
        self.assertEqual([f.end for f in expectation.frames], ["normal", "start", "short", "long", "start"])


class Registers(unittest.TestCase):
    def test_map_strobes_and_reset(self):
        block = pfe.PeakFinder(24)
        self.assertEqual([block.read(a) for a in range(0, 0x20, 4)],
                         [0x50464501, 0x100, 0x50, 0, 0, 0, 24, 0])
        block.write(0x04, 0xAABBCCDD, 0b0001)
        self.assertEqual(block.read(0x04), 0x01DD)
        block.write(0x07, 0xAABBCCDD)
        self.assertEqual(block.read(0x05), 0xCCDD)
        block.write(0x08, 0xFFFFFF12, 0b1110)
        self.assertEqual(block.read(0x08), 0x50)
        block.write(0x08, 0xFFFFFF12)
        self.assertEqual(block.read(0x08), 0x12)
        block.write(0x00, 0)
        block.write(0x18, 0)
        block.write(0x40, 0x1234)
        self.assertEqual((block.read(0x00), block.read(0x18), block.read(0x40)), (0x50464501, 24, 0))
        block.reset_axi()
        self.assertEqual((block.read(0x04), block.read(0x08)), (0x100, 0x50))

    def test_settings_sampled_at_first_beat(self):
        scene = one_frame_scene([(100, 200, 1000)])
        data, sof, eor = sc.frame_stream(scene, 0)
        block = pfe.PeakFinder()
        block.beats(data[:1000], sof[:1000], eor[:1000])
        block.write(pfe.REGISTER_THRESHOLD, 0xFFFF)
        block.beats(data[1000:], sof[1000:], eor[1000:])
        self.assertEqual(len(block.records), 1)

        # the new threshold hides the peak, an AXI reset mid-frame does not bring it back
        block.beats(data[:1000], sof[:1000], eor[:1000])
        block.reset_axi()
        block.beats(data[1000:], sof[1000:], eor[1000:])
        self.assertEqual(len(block.records), 1)
        self.assertEqual(block.frames[-1].threshold, 0xFFFF)
        block.beats(data, sof, eor)
        self.assertEqual(len(block.records), 2)

    def test_core_reset(self):
        scene = one_frame_scene([(100, 200, 1000)])
        data, sof, eor = sc.frame_stream(scene, 0)
        block = pfe.PeakFinder()
        block.beats(data, sof, eor)
        block.beats(data[:5000], sof[:5000], eor[:5000])
        block.reset_core()
        self.assertEqual((block.read(0x0C), block.in_frame), (0, False))
        block.beats(data[5000:], sof[5000:], eor[5000:])
        self.assertEqual(len(block.frames), 2)
        block.beats(data, sof, eor)
        self.assertEqual((block.read(0x0C), len(block.records)), (1, 2))
        self.assertEqual([f.end for f in block.frames], ["normal", "reset", "normal"])


class Scenes(unittest.TestCase):
    def test_beat_path_keeps_every_pixel(self):
        scene = sc.Scene(77, [sc.FrameSpec(3, 0, 30, sc.END_START)], 0, 0xF, 12, [])
        expectation = sc.run(scene, 32)
        pixels = sc.frame_pixels(scene, 0, 30)
        direct, _, _ = pfe.evaluate_frame(pixels, 30, 0, 3, 0, 32)
        self.assertGreater(len(direct), 100)
        self.assertTrue(any(r.column in (4, 1019) for r in direct))
        self.assertEqual([r.word for r in expectation.records], [r.word for r in direct])

    def test_expectation_layout(self):
        scene = make_cases.build_axi(16)
        expectation = sc.run(scene, 16)
        words = expectation.words()
        count = words[0]
        self.assertEqual(count, len(expectation.records))
        self.assertEqual((words[1] << 32) | words[2], expectation.records[0].word)
        self.assertEqual(words[1 + 2 * count:], [18, 1, 2, 17, 1])

    def test_round_trip_and_rejects(self):
        scene = make_cases.build_framing(16)
        words = sc.to_words(scene)
        self.assertEqual(sc.from_words(words), scene)
        shape = 7 + len(scene.frames)
        broken = [words[:1] + [words[1] ^ 1] + words[2:], [0] + words[1:], words[:-1],
                  words[:shape] + [words[shape] | 0x10000] + words[shape + 1:]]
        for index, bad in enumerate(broken[1:], 1):
            with self.assertRaises(sc.SceneError, msg=index):
                sc.from_words(bad)
        with self.assertRaises(sc.SceneError):
            sc.check(sc.Scene(1, [sc.FrameSpec(1, 1, 300, 0)]))

    def test_frames_are_independent(self):
        scene = make_cases.build_reset_all(16)
        whole = sc.run(scene, 16)
        for first in range(1, len(scene.frames)):
            part = sc.run(scene, 16, first)
            self.assertEqual([r.word for r in part.records], [r.word for r in whole.records if r.frame >= first])
            self.assertEqual(part.frame_records, whole.frame_records[first:])

    def test_full_frame_time(self):
        scene = make_cases.build_workload(16)
        start = time.monotonic()
        expectation = sc.run(scene, 16)
        elapsed = time.monotonic() - start
        self.assertGreater(len(expectation.records), 100)
        self.assertLess(elapsed, 20.0)

    def test_check_rejects_a_wrong_expectation(self):
        with tempfile.TemporaryDirectory() as folder:
            arguments = ["--seed-entries", "16", "--cases", "table", "--out", folder]
            self.assertEqual(make_cases.main(arguments), 0)
            self.assertEqual(make_cases.main(arguments + ["--check"]), 0)
            path = Path(folder) / "table.expect.hex"
            words = sc.read_hex(path)
            words[4] ^= 1
            sc.write_hex(path, words)
            self.assertEqual(make_cases.main(arguments + ["--check"]), 1)

    def test_seed_entries_from_rtl(self):
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / "pfe.sv"
            path.write_text("module pfe #(\n  parameter int SEED_ENTRIES = 24,\n  parameter int X = 1\n);\n")
            self.assertEqual(make_cases.read_seed_entries(path), 24)
            path.write_text("module pfe;\nendmodule\n")
            with self.assertRaises(make_cases.CaseError):
                make_cases.read_seed_entries(path)
            with self.assertRaises(make_cases.CaseError):
                make_cases.read_seed_entries(Path(folder) / "missing.sv")



class WideFrame(unittest.TestCase):
    geometry = pfe.GEOMETRY_D0

    def test_record_fields(self):
        record = pfe.Record(0, 251, 2043, 0x12345, 0x54321, self.geometry)
        self.assertEqual(record.word >> 56, 251)
        self.assertEqual((record.word >> 45) & 0x7FF, 2043)
        self.assertEqual(pfe.Record(0, 507, 1019, 1, 2).word >> 55, 507)
        with self.assertRaises(ValueError):
            pfe.Geometry(512, 2048)

    def test_seeds_across_the_row(self):
        # peaks past column 1023 reach the model only through its pixel arrays
        scene = sc.Scene(1, [sc.FrameSpec(0x100, 0x50, 256)], 100, 0, 0,
                         [sc.Peak(0, 10, 2043, 3000), sc.Peak(0, 10, 1500, 3000), sc.Peak(0, 251, 4, 3000)])
        pixels = sc.frame_pixels(scene, 0, geometry=self.geometry)
        records, overflows, _ = pfe.evaluate_frame(pixels, 256, 0, 0x100, 0x50, 16, 0, self.geometry)
        self.assertEqual([(r.row, r.column) for r in records], [(10, 1500), (10, 2043), (251, 4)])
        self.assertEqual(overflows, 0)

        # the beat path gives the same records
        block = pfe.PeakFinder(16, self.geometry)
        words = sc.pack(pixels).ravel()
        eor = np.zeros((256, self.geometry.beats), dtype=bool)
        eor[:, -1] = True
        sof = np.zeros(words.size, dtype=bool)
        sof[0] = True
        block.beats(words, sof, eor.ravel())
        self.assertEqual([r.word for r in block.records], [r.word for r in records])

    def test_framing_at_its_own_row_length(self):
        block = pfe.PeakFinder(16, self.geometry)
        data, sof, eor = stream(3)
        block.beats(data, sof, eor)
        self.assertEqual(block.frame_error_count, 1)
        eor = np.zeros(self.geometry.beats * 256, dtype=bool)
        eor[self.geometry.last_beat::self.geometry.beats] = True
        sof = np.zeros(eor.size, dtype=bool)
        sof[0] = True
        block.beats(np.zeros(eor.size, dtype=np.uint32), sof, eor)
        self.assertEqual([r.end for r in block.frames], ["short", "normal"])

    def test_scene_limits(self):
        good = sc.Scene(1, [sc.FrameSpec(0x100, 0x50, 256)], peaks=[sc.Peak(0, 255, 2047, 1)])
        sc.check(good, self.geometry)
        with self.assertRaises(sc.SceneError):
            sc.check(good)
        with self.assertRaises(sc.SceneError):
            sc.check(sc.Scene(1, [sc.FrameSpec(0x100, 0x50, 512)], peaks=[sc.Peak(0, 10, 1024, 1)]))
        with self.assertRaises(sc.SceneError):
            sc.check(sc.Scene(1, [sc.FrameSpec(0x100, 0x50, 256)], peaks=[sc.Peak(0, 10, 2048, 1)]), self.geometry)
        with self.assertRaises(sc.SceneError):
            sc.check(sc.Scene(1, [sc.FrameSpec(0x100, 0x50, 256, sc.END_START)]), self.geometry)

    def test_place_word_round_trip(self):
        columns = [1023, 1024, 2043, 2047]
        scene = sc.Scene(7, [sc.FrameSpec(0x100, 0x50, 256)], 100, 0, 0,
                         [sc.Peak(0, 20 + 10 * index, column, 3000) for index, column in enumerate(columns)])
        words = sc.to_words(scene, self.geometry)
        places = words[9::2]
        self.assertEqual([word & 0xFFF for word in places], columns)
        self.assertEqual([(word >> 12) & 0x1FF for word in places], [20, 30, 40, 50])
        self.assertTrue(all(word & sc.PLACE_RESERVED == 0 for word in places))
        self.assertEqual(sc.from_words(words, self.geometry), scene)
        with self.assertRaises(sc.SceneError):
            sc.from_words(words)

        # every reserved bit is refused; column bit 10 is read, bit 11 reaches past the frame
        for bit in (21, 22, 23):
            broken = list(words)
            broken[9] |= 1 << bit
            with self.assertRaises(sc.SceneError, msg=bit):
                sc.from_words(broken, self.geometry)
        low = sc.Scene(7, [sc.FrameSpec(0x100, 0x50, 256)], 100, 0, 0, [sc.Peak(0, 20, 7, 3000)])
        raised = sc.to_words(low, self.geometry)
        raised[9] |= 1 << 10
        self.assertEqual(sc.from_words(raised, self.geometry).peaks[0].column, 1031)
        raised[9] |= 1 << 11
        with self.assertRaises(sc.SceneError):
            sc.from_words(raised, self.geometry)

    def test_records_across_the_half(self):
        # records of peaks placed by the scene file on both sides of column 1024 and at the last center
        columns = [1023, 1024, 2043]
        scene = sc.Scene(7, [sc.FrameSpec(0x100, 0x50, 256)], 100, 0, 0,
                         [sc.Peak(0, 20 + 10 * index, column, 3000) for index, column in enumerate(columns)]
                         + [sc.Peak(0, 60, 2047, 3000)])
        scene = sc.from_words(sc.to_words(scene, self.geometry), self.geometry)
        records = sc.run(scene, 16, geometry=self.geometry).records
        self.assertEqual([(r.row, r.column) for r in records], [(20, 1023), (30, 1024), (40, 2043)])
        self.assertEqual([(r.word >> 45) & 0x7FF for r in records], columns)
        self.assertEqual([r.word >> 56 for r in records], [20, 30, 40])
        pixels = sc.frame_pixels(scene, 0, geometry=self.geometry)
        self.assertEqual([int(pixels[60, column]) for column in (2045, 2046, 2047)], [100, 1600, 3100])

    def test_noise_frame(self):
        make_cases.use_geometry(self.geometry)
        draw = make_cases.FRAMING_CASE_DRAW[True]
        try:
            scene = make_cases.build_framing(16)
            clean = len(scene.frames) - 1
            facts = make_cases.check_noise_frame(sc.run(scene, 16, geometry=self.geometry), clean)
            self.assertIn("largest row 251", facts[0])

            # noise under the threshold, and the draw before the chosen one
            quiet = sc.Scene(1, [sc.FrameSpec(0x100, 0x50, 256)], 60, 0x1F, 0, [])
            with self.assertRaises(make_cases.CaseError):
                make_cases.check_noise_frame(sc.run(quiet, 16, geometry=self.geometry), 0)
            make_cases.FRAMING_CASE_DRAW[True] -= 1
            scene = make_cases.build_framing(16)
            with self.assertRaises(make_cases.CaseError):
                make_cases.check_noise_frame(sc.run(scene, 16, geometry=self.geometry), clean)
        finally:
            make_cases.FRAMING_CASE_DRAW[True] = draw
            make_cases.use_geometry(pfe.GEOMETRY_C0)

    def test_masked_ring_seed(self):
        make_cases.use_geometry(self.geometry)
        try:
            scene = make_cases.build_workload(16)
            facts = make_cases.check_workload(scene, sc.run(scene, 16, geometry=self.geometry), 16)
            self.assertTrue(any("ring of 15 unmasked pixels" in fact for fact in facts))

            # the same draw without its placed seed
            scene = make_cases.build_workload(16, masked_ring=False)
            with self.assertRaises(make_cases.CaseError):
                make_cases.check_workload(scene, sc.run(scene, 16, geometry=self.geometry), 16)
        finally:
            make_cases.use_geometry(pfe.GEOMETRY_C0)

    def wide_case(self, name):
        make_cases.use_geometry(self.geometry)
        build, check = [(case[1], case[2]) for case in make_cases.part_cases() if case[0] == name][0]
        return build(16), check

    def judge(self, scene, check):
        return check(scene, sc.run(scene, 16, geometry=self.geometry), 16)

    def tearDown(self):
        make_cases.use_geometry(pfe.GEOMETRY_C0)

    def test_workload_halves(self):
        scene, check = self.wide_case("workload")
        self.assertIn("placed peaks per half", self.judge(scene, check)[-1])

        # three single peaks of the left half taken out, 214 against 219
        singles = [p for p in scene.peaks if p.column < 1024 and 300 <= p.amplitude <= 4000][:3]
        scene.peaks = [p for p in scene.peaks if p not in singles]
        with self.assertRaises(make_cases.CaseError):
            self.judge(scene, check)

    def test_fifo_full_from_the_right_half(self):
        scene, check = self.wide_case("fifo_full")
        self.judge(scene, check)
        scene.peaks[0].column -= 1024
        with self.assertRaises(make_cases.CaseError):
            self.judge(scene, check)

    def test_table_halves_need_the_whole_column(self):
        scene, check = self.wide_case("table")
        facts = self.judge(scene, check)
        self.assertTrue(any("bit 10 alone" in fact and "both kept" in fact for fact in facts))

        # a table that compares only the low 10 bits of the column
        def meets(entry, candidate):
            return (entry.row - candidate.row) ** 2 + ((entry.column - candidate.column) % 1024) ** 2 <= 9 \
                or (entry.row - candidate.row) ** 2 + ((candidate.column - entry.column) % 1024) ** 2 <= 9
        original = pfe.SeedTable.__dict__["meets"]
        pfe.SeedTable.meets = staticmethod(meets)
        try:
            with self.assertRaisesRegex(make_cases.CaseError, "1023|1024|1025|bit 10"):
                self.judge(scene, check)
        finally:
            pfe.SeedTable.meets = original

        # right-half entries pending at the frame's end taken out
        _, layout = make_cases.table_scene(16)
        frame, _, _, flush = layout["right"]
        scene.peaks = [p for p in scene.peaks if (p.frame, p.row, p.column) not in {(frame, *f) for f in flush}]
        with self.assertRaisesRegex(make_cases.CaseError, "flushed"):
            self.judge(scene, check)

    def test_settings_boundary_frames(self):
        scene, check = self.wide_case("settings")
        facts = self.judge(scene, check)
        self.assertTrue(any("1022, 1023, 1024, 1025" in fact for fact in facts))
        self.assertEqual([f.mask_level for f in scene.frames], [0] * 6 + [make_cases.BOUNDARY_MASK_LEVEL] * 2)
        earlier, _ = make_cases.settings_scene(16, make_cases.SETTINGS_CASE_DRAW[True] - 1)
        with self.assertRaises(make_cases.CaseError):
            self.judge(earlier, check)
        self.assertEqual(len(make_cases.part_cases()), 11)

    def test_last_row_word_check(self):
        scene, check = self.wide_case("settings")
        _, layout = make_cases.settings_scene(16)
        expectation = sc.run(scene, 16, geometry=self.geometry)
        self.assertIn("line-buffer word 255", make_cases.check_last_row_words(scene, expectation, layout)[0])

        # the last row's pairs moved to the row above, out of the faulty read
        words = {(f, r, c) for f, r, c in layout["words"] if r == 251}
        for peak in scene.peaks:
            if (peak.frame, peak.row, peak.column) in words:
                peak.row = 243
        layout["words"] = [(f, 243 if r == 251 else r, c) for f, r, c in layout["words"]]
        with self.assertRaises(make_cases.CaseError):
            make_cases.check_last_row_words(scene, sc.run(scene, 16, geometry=self.geometry), layout)

    def test_group_compare(self):
        # the table's compare by groups equals the radius test over the pending band
        for dr in range(4):
            for column in range(16, 24):
                for dc in range(-8, 9):
                    entry = pfe.Candidate(100, column, 0, 0, 0, 0, 0, 0)
                    candidate = pfe.Candidate(100 + dr, column + dc, 0, 0, 0, 0, 0, 0)
                    self.assertEqual(make_cases.group_meets(entry, candidate),
                                     pfe.SeedTable.meets(entry, candidate), (dr, column, dc))

    def test_table_group_faults(self):
        # the wide table's frames lose records to either faulty group compare
        scene, check = self.wide_case("table")
        faults = [lambda e, c: make_cases.group_meets(e, c, make_cases.group_after_in_half),
                  lambda e, c: make_cases.group_meets(e, c, group_bits=8)]
        for fault in faults:
            with make_cases.table_compare(fault):
                with self.assertRaises(make_cases.CaseError):
                    self.judge(scene, check)

    def test_slot_order_frame(self):
        scene, check = self.wide_case("table")
        _, layout = make_cases.table_scene(16)
        frame, older, replacing, after = layout["slot_order"]
        expectation = sc.run(scene, 16, geometry=self.geometry)
        self.assertIn("in the order they came", make_cases.check_slot_order(expectation, 16, *layout["slot_order"])[0])

        # a weaker candidate leaves slot 0 to its first entry
        for peak in scene.peaks:
            if (peak.frame, peak.row, peak.column) == (frame, *replacing):
                peak.amplitude = 1000
        expectation = sc.run(scene, 16, geometry=self.geometry)
        with self.assertRaises(make_cases.CaseError):
            make_cases.check_slot_order(expectation, 16, *layout["slot_order"])

        # the refilled lower slots without their older upper half
        frame, first, older, younger, dropped = layout["slot_halves"]
        scene.peaks = [p for p in scene.peaks if (p.frame, p.row, p.column) not in {(frame, *o) for o in older}]
        expectation = sc.run(scene, 16, geometry=self.geometry)
        with self.assertRaises(make_cases.CaseError):
            make_cases.check_slot_halves(expectation, 16, *layout["slot_halves"])

    def test_case_subset(self):
        with tempfile.TemporaryDirectory() as folder:
            arguments = ["--geometry", "d0", "--seed-entries", "16", "--out", folder, "--cases", "workload,table"]
            self.assertEqual(make_cases.main(arguments), 0)
            self.assertEqual(make_cases.main(arguments + ["--check"]), 0)
            words = sc.read_hex(Path(folder) / "workload.expect.hex")
            self.assertTrue(all(words[1 + 2 * i] >> 24 <= 251 for i in range(words[0])))
        make_cases.use_geometry(pfe.GEOMETRY_C0)


def main():
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    result = unittest.TextTestRunner(verbosity=2).run(suite)
    failed = len(result.failures) + len(result.errors)
    print(f"model-test: {result.testsRun - failed} passed, {failed} failed")
    return 0 if result.wasSuccessful() and result.testsRun > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
