"""Windowed demapper against the max-log search over every point, for every 7-bit input."""

import itertools
import pathlib
import random
import sys
import unittest

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import constellation  # noqa: E402
import t2_demap_model as model  # noqa: E402

SCALE = 128
WEIGHTS = [(31, 31), (8, 8), (31, 0), (0, 31), (31, 8), (8, 31), (31, 1), (1, 31)]
NAMES = {0: "QPSK", 1: "16-QAM", 2: "64-QAM", 3: "256-QAM"}

# Rotated 64-QAM and 256-QAM with both halves live and unequal weights keep the
# sign of the full search only where the full search gives at least this magnitude.
# The figures were measured on the grid below and grow with SCALE.
MIXED_SIGN_MARGIN = {2: 25, 3: 13}


SAMPLES = np.arange(-64, 64, dtype=np.int32)
GRID_I = np.repeat(SAMPLES, SAMPLES.size)
GRID_Q = np.tile(SAMPLES, SAMPLES.size)


def point_table(code, rotated):
    levels = constellation.CONSTELLATIONS[code][0]
    indices = [(i, q) for i in range(levels) for q in range(levels)]
    coordinates = np.array([constellation.point(code, rotated, i, q) for i, q in indices], dtype=np.int32)
    bits = np.array([constellation.point_bits(code, i, q) for i, q in indices])
    return coordinates, bits


def candidate_mask(code, rotated, live_i, live_q):
    # candidates() only asks whether a weight is zero, so one mask serves every weight pattern
    levels = constellation.CONSTELLATIONS[code][0]
    chosen = [
        constellation.candidates(code, rotated, y_i, int(live_i), y_q, int(live_q))
        for y_i, y_q in zip(GRID_I.tolist(), GRID_Q.tolist())
    ]
    rows = np.repeat(np.arange(GRID_I.size), [len(indices) for indices in chosen])
    flat = np.fromiter(itertools.chain.from_iterable(itertools.chain.from_iterable(chosen)), dtype=np.int64)
    mask = np.zeros((levels * levels, GRID_I.size), dtype=bool)
    mask[flat[0::2] * levels + flat[1::2], rows] = True
    return mask


def grid_llrs(coordinates, bits, weight_i, weight_q, mask=None):
    # points along the first axis, so each bit's minimum runs over whole rows
    offset_i = GRID_I[None, :] - coordinates[:, 0, None]
    offset_q = GRID_Q[None, :] - coordinates[:, 1, None]
    distance = weight_i * offset_i * offset_i + weight_q * offset_q * offset_q
    if mask is not None:
        distance = np.where(mask, distance, np.int32(constellation.NO_CANDIDATE))
    llrs = np.empty((GRID_I.size, bits.shape[1]), dtype=np.int64)
    for bit in range(bits.shape[1]):
        zero = distance[bits[:, bit] == 0].min(axis=0).astype(np.int64)
        one = distance[bits[:, bit] == 1].min(axis=0).astype(np.int64)
        llrs[:, bit] = np.clip(((one - zero) * SCALE + (1 << 13)) >> 14, -31, 31)
    return llrs


class ExhaustiveComparison(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.rows = []
        cls.results = {}
        pick = random.Random(5)
        for code in range(4):
            for rotated in (False, True):
                coordinates, bits = point_table(code, rotated)
                masks = {}
                for weight_i, weight_q in WEIGHTS:
                    pattern = (weight_i != 0, weight_q != 0)
                    if pattern not in masks:
                        masks[pattern] = candidate_mask(code, rotated, *pattern)
                    windowed = grid_llrs(coordinates, bits, weight_i, weight_q, masks[pattern])
                    full = grid_llrs(coordinates, bits, weight_i, weight_q)
                    samples = [pick.randrange(GRID_I.size) for _ in range(40)]
                    cls.results[(code, rotated, weight_i, weight_q)] = windowed, full, samples

    def test_grid_matches_model(self):
        # the array form must agree with the model's own demap() and demap_exhaustive()
        for (code, rotated, weight_i, weight_q), (windowed, full, samples) in self.results.items():
            for row in samples:
                sample = (int(GRID_I[row]), weight_i, int(GRID_Q[row]), weight_q)
                self.assertEqual(model.demap(code, rotated, SCALE, sample), windowed[row].tolist(), sample)
                self.assertEqual(model.demap_exhaustive(code, rotated, SCALE, sample), full[row].tolist(), sample)

    def test_differences(self):
        lines = [
            f"windowed against exhaustive max-log, scale {SCALE}, yI and yQ in -64..63",
            f"{'const':8} {'rot':3} {'wI':>3} {'wQ':>3} {'LLRs':>7} {'differ':>7} {'max':>4}  "
            f"{'at (yI, yQ, bit): windowed/exhaustive':38} {'sign':>5} {'|exh|':>5}",
        ]
        identical = {}
        for (code, rotated, weight_i, weight_q), (windowed, full, _) in self.results.items():
            difference = np.abs(windowed - full)
            differ = int(np.count_nonzero(difference))
            flips = (np.sign(windowed) != np.sign(full)) & (full != 0)
            flip_count = int(np.count_nonzero(flips))
            flip_largest = int(np.abs(full[flips]).max()) if flip_count else 0
            if differ:
                row, bit = np.unravel_index(int(np.argmax(difference)), difference.shape)
                where = f"({GRID_I[row]}, {GRID_Q[row]}, y{bit}): {windowed[row, bit]}/{full[row, bit]}"
                lines.append(
                    f"{NAMES[code]:8} {int(rotated):3} {weight_i:3} {weight_q:3} {difference.size:7} {differ:7} "
                    f"{int(difference.max()):4}  {where:38} {flip_count:5} {flip_largest:5}")
            else:
                identical.setdefault((code, rotated), []).append(f"{weight_i}/{weight_q}")

            # A full search, a distance that splits by axis, or a one-dimensional search
            # with every live value on the grid leaves nothing for the window to miss.
            if code in (0, 1) or not rotated or weight_i == 0 or weight_q == 0:
                self.assertEqual(differ, 0, (code, rotated, weight_i, weight_q))
            elif weight_i == weight_q:
                self.assertEqual(flip_count, 0, (code, rotated, weight_i, weight_q))
            else:
                self.assertLess(flip_largest, MIXED_SIGN_MARGIN[code], (code, rotated, weight_i, weight_q))

        lines.append("sign: nonzero exhaustive LLRs whose sign the window does not keep, |exh|: the largest of them")
        for (code, rotated), weights in identical.items():
            lines.append(f"{NAMES[code]:8} {int(rotated):3} identical at wI/wQ {' '.join(weights)}")
        print()
        print("\n".join(lines))

if __name__ == "__main__":
    unittest.main()
