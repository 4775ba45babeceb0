import math
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ogc_model import (ADDR_RANGE_MIN, OgcModel, config_beat, cordic_vector,  # noqa: E402
                       end_beat, point_beat, signed, tdiv, trig_beat)


def trig_load(entries=None):
    entries = entries or {}
    return [(0, trig_beat(c, *entries.get(c, (16384, 0)))) for c in range(128)]


def cell_point(ring, column, height=0, tlast=0):
    return (tlast, point_beat(ring * 64 + 5, column * 512 + 100, height))


def cells(points, tlast=True):
    beats = [cell_point(*point) for point in points]
    if tlast:
        beats[-1] = (1, beats[-1][1])
    return beats


# the hand-worked cases are laid out on 128 columns, which the model takes as a parameter
def run(beats):
    model = OgcModel(az_cols=128)
    out = model.run(beats)
    return model, out


def box_fields(beat0, beat1):
    return {
        "cx": signed(beat0, 16), "cy": signed(beat0 >> 16, 16),
        "heading": signed(beat0 >> 32, 16), "length": beat0 >> 48,
        "width": beat1 & 0xFFFF, "hmin": signed(beat1 >> 16, 12),
        "hmax": signed(beat1 >> 28, 12), "n": beat1 >> 40,
    }


def float_box(pxx, pyy, pxy):
    heading = math.atan2(2 * pxy, pxx - pyy) / 2 * 65536 / (2 * math.pi)
    spread = math.hypot(pxx - pyy, 2 * pxy)
    return heading, math.sqrt(6 * (pxx + pyy + spread)), math.sqrt(6 * (pxx + pyy - spread))


class Arithmetic(unittest.TestCase):
    def test_tdiv(self):
        self.assertEqual([tdiv(7, 2), tdiv(-7, 2), tdiv(7, -2), tdiv(-7, -2)], [3, -3, -3, 3])

    def test_cordic_small_vector(self):
        # small inputs are normalized first, so they keep their angle
        self.assertEqual(cordic_vector(1, 0), (0, 442048843, 28))
        self.assertEqual(cordic_vector(-5, 3), (13566, 644391381, 26))
        self.assertEqual(cordic_vector(0, 0), (0, 0, 0))


class Frames(unittest.TestCase):
    def test_single_cell(self):
        beats = trig_load({0: (16384, -16384)}) + cells([(0, 0, 291)])
        model, out = run(beats)
        self.assertEqual(out, [(0, 0x00000000FFE00020), (0, 0x0000010120120000),
                               (0, 0x1), (1, 0x0)])

    def test_block_2x2(self):
        beats = trig_load({0: (16384, 0), 1: (0, 16384)})
        beats += cells([(1, 0, 160), (1, 1, -32), (2, 0, 800), (2, 1, 48), (2, 1, -480)])
        model, out = run(beats)
        stats = model.frames[0]
        self.assertEqual((stats.occupied, stats.labels, stats.merges, stats.boxes), (4, 1, 0, 1))
        box = box_fields(out[0][1], out[1][1])
        self.assertEqual((box["cx"], box["cy"], box["n"], box["hmin"], box["hmax"]),
                         (51, 83, 5, -30, 50))

        # population variances of the five points, times 256: 4341.76, 5160.96, -4259.84
        heading, length, width = float_box(4341.76, 5160.96, -4259.84)
        self.assertAlmostEqual(box["heading"], heading, delta=8)
        self.assertAlmostEqual(box["length"], length, delta=1)
        self.assertAlmostEqual(box["width"], width, delta=2)
        self.assertEqual(out[2:], [(0, 0x1), (1, 0x0)])

    def test_u_shape_merges(self):
        beats = trig_load()
        beats += cells([(0, 0), (0, 2), (1, 0), (1, 2), (2, 0), (2, 1), (2, 2)])
        model, out = run(beats)
        stats = model.frames[0]
        self.assertEqual((stats.labels, stats.merges, stats.boxes), (2, 1, 1))
        self.assertEqual([label for label, _ in stats.roots], [0])
        box = box_fields(out[0][1], out[1][1])
        self.assertEqual((box["cx"], box["cy"], box["n"]), (105, 0, 7))
        self.assertAlmostEqual(box["heading"], 0, delta=8)
        # x variance 380/7 - (46/7)^2, times 256, is 2842.12
        self.assertEqual(box["length"], math.isqrt(12 * 2842))
        self.assertEqual(out[2:], [(0, 1 | 1 << 24), (1, 0)])

    def test_seam(self):
        beats = trig_load()
        beats += cells([(5, 127), (6, 0), (20, 0), (20, 126), (20, 127), (30, 0), (31, 127)])
        model, out = run(beats)
        stats = model.frames[0]
        self.assertEqual((stats.labels, stats.merges, stats.boxes), (4, 1, 3))
        self.assertEqual([label for label, _ in stats.roots], [0, 1, 3])
        first = box_fields(out[0][1], out[1][1])
        self.assertEqual((first["cx"], first["n"]), (384, 2))
        self.assertEqual(out[6:], [(0, 3 | 1 << 24), (1, 0)])

    def test_empty_frames(self):
        beats = trig_load() + [(0, end_beat())]
        beats += [(0, config_beat(ADDR_RANGE_MIN, 1000)), (0, point_beat(10, 0, 0)),
                  (1, point_beat(1000 + 64 * 64, 0, 0))]
        model, out = run(beats)
        self.assertEqual(out, [(0, 0), (1, 0), (0, 0), (1, 2 << 44 | 1 << 60)])

    def test_label_exhaustion(self):
        points = [(r, c) for r in range(0, 64, 2) for c in range(0, 128, 2)]
        points += [(15, 0), (63, 1)]
        model, out = run(trig_load() + cells(sorted(points)))
        stats = model.frames[0]
        self.assertEqual((stats.occupied, stats.labeled, stats.unlabeled, stats.labels),
                         (2050, 514, 1536, 512))
        self.assertEqual(stats.boxes, 512)
        self.assertEqual(box_fields(*[beat for _, beat in out[2 * 448:2 * 448 + 2]])["n"], 3)
        self.assertEqual(out[-2:], [(0, 512 | 1536 << 10), (1, 0)])


class Sequence(unittest.TestCase):
    def test_wraps_after_fifteen(self):
        model, out = run(trig_load() + [(0, end_beat())] * 18)
        self.assertEqual(len(out), 36)
        self.assertEqual([beat >> 60 for _, beat in out[1::2]], list(range(16)) + [0, 1])
        self.assertEqual([beat for _, beat in out[0::2]], [0] * 18)
        self.assertEqual([tlast for tlast, _ in out], [0, 1] * 18)

    def test_counts_records_of_every_kind(self):
        beats = trig_load() + cells([(3, 5)]) + [(0, end_beat())]
        beats += [(0, config_beat(ADDR_RANGE_MIN, 1000)), (1, point_beat(10, 0, 0))]
        beats += [(1, config_beat(ADDR_RANGE_MIN, 0))] + cells([(7, 9), (9, 40)])
        model, out = run(beats)
        records = [beat for tlast, beat in out if tlast]
        self.assertEqual([beat >> 60 for beat in records], [0, 1, 2, 3])
        self.assertEqual(records[2] & ~(0xF << 60), 1 << 44)
        self.assertEqual(len(out), 2 * 3 + 2 * 4)

    def test_fresh_model_starts_at_zero(self):
        first, _ = run(trig_load() + [(0, end_beat())] * 5)
        self.assertEqual(first.sequence, 5)
        second, out = run(trig_load() + [(0, end_beat())])
        self.assertEqual(out[1], (1, 0))


if __name__ == "__main__":
    unittest.main()
