"""Unit checks of the t2_demap reference model."""

import pathlib
import random
import subprocess
import sys
import tempfile
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import constellation  # noqa: E402
import t2_demap_model as model  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent

SIZES = {
    (0, False): (8100, 13),
    (0, True): (32400, 15),
    (1, False): (4050, 12),
    (1, True): (16200, 14),
    (2, False): (2700, 12),
    (2, True): (10800, 14),
    (3, False): (2025, 11),
    (3, True): (8100, 13),
}


def cell_word(sample_i, sample_q, csi):
    return (sample_i & 0xFFF) | ((sample_q & 0xFFF) << 12) | ((csi & 0xFF) << 24)


class Requantize(unittest.TestCase):

    def test_examples(self):
        cases = [
            (cell_word(0, 0, 0), (0, 0, 0)),
            (cell_word(15, -17, 3), (0, -1, 0)),
            (cell_word(16, -16, 4), (1, 0, 1)),
            (cell_word(1280, -1280, 100), (40, -40, 13)),
            (cell_word(2047, -2048, 255), (63, -64, 31)),
            (cell_word(2000, -2017, 251), (63, -63, 31)),
            (cell_word(2015, -2033, 244), (63, -64, 31)),
        ]
        for word, expected in cases:
            self.assertEqual(model.requantize(word), expected, hex(word))

    def test_every_sample(self):
        for sample in range(-2048, 2048):
            i7, q7, _ = model.requantize(cell_word(sample, sample, 0))
            expected = max(-64, min(63, (sample + 16) // 32))
            self.assertEqual((i7, q7), (expected, expected))

    def test_every_csi(self):
        for csi in range(256):
            self.assertEqual(model.requantize(cell_word(0, 0, csi))[2], min((csi + 4) // 8, 31))

    def test_erased(self):
        self.assertEqual(model.requantize_beat_error(), (0, 0, 0))


class Permutation(unittest.TestCase):

    def test_sizes(self):
        for (code, fec64k), (cells, width) in SIZES.items():
            self.assertEqual(model.n_cells(code, fec64k), cells)
            self.assertEqual(model.degree(cells), width)

    def test_bijection(self):
        for cells, _ in SIZES.values():
            for shift in (0, 1, cells // 2, cells - 1):
                addresses = model.permutation(cells, shift)
                self.assertEqual(sorted(addresses), list(range(cells)))

    def test_start_of_sequence(self):
        # R_3 is dropped where it is not below N_cells
        for cells, width in SIZES.values():
            addresses = model.permutation(cells, 0)
            self.assertEqual(addresses[:3], [0, 1 << (width - 1), 1])
            expected = (1 << (width - 1)) | (1 << (width - 2))
            if expected < cells:
                self.assertEqual(addresses[3], expected)

    def test_shift(self):
        cells = 2025
        base = model.permutation(cells, 0)
        shifted = model.permutation(cells, 700)
        self.assertEqual(shifted, [(a + 700) % cells for a in base])

    def test_shift_out_of_range(self):
        with self.assertRaises(ValueError):
            model.permutation(2025, 2025)

    def test_drained(self):
        cells = 2700
        data = list(range(cells))
        order = model.drained(data, 123)
        addresses = model.permutation(cells, 123)
        for k in range(cells):
            self.assertEqual(order[addresses[k]], data[k])

    def test_gathered(self):
        cells = 2700
        data = list(range(cells))
        order = model.drained(data, 123, model.ORDER_GATHER)
        addresses = model.permutation(cells, 123)
        for q in range(cells):
            self.assertEqual(order[q], data[addresses[q]])
        # the two orders undo each other
        self.assertEqual(model.drained(order, 123), data)


class Pairing(unittest.TestCase):

    def test_rotated(self):
        cells = [(1, 2, 3), (4, 5, 6), (7, 8, 9)]
        self.assertEqual(model.pair(cells, True), [(1, 3, 5, 6), (4, 6, 8, 9), (7, 9, 2, 3)])

    def test_plain(self):
        cells = [(1, 2, 3), (-4, 5, 0)]
        self.assertEqual(model.pair(cells, False), [(1, 3, 2, 3), (-4, 0, 5, 0)])


class Demap(unittest.TestCase):

    def test_distance_below_sentinel(self):
        # Every real distance must stay below the no-candidate value, or the sentinel would win a minimum.
        largest = 0
        for code in range(4):
            levels = constellation.CONSTELLATIONS[code][0]
            for rotated in (False, True):
                for index_i in range(levels):
                    for index_q in range(levels):
                        x_i, x_q = constellation.point(code, rotated, index_i, index_q)
                        far_i = max(abs(-64 - x_i), abs(63 - x_i))
                        far_q = max(abs(-64 - x_q), abs(63 - x_q))
                        largest = max(largest, 31 * (far_i ** 2 + far_q ** 2))
        self.assertLess(largest, constellation.NO_CANDIDATE)

    def test_erased_point(self):
        for code in range(4):
            for rotated in (False, True):
                self.assertEqual(model.demap(code, rotated, 255, (40, 0, -40, 0)), [0] * constellation.BITS[code])

    def test_ideal_points(self):
        # A point on a constellation position gives LLR signs that spell its own label.
        for code in range(4):
            levels = constellation.CONSTELLATIONS[code][0]
            for rotated in (False, True):
                for index_i in range(levels):
                    for index_q in range(levels):
                        x_i, x_q = constellation.point(code, rotated, index_i, index_q)
                        llrs = model.demap(code, rotated, 255, (x_i, 31, x_q, 31))
                        bits = constellation.point_bits(code, index_i, index_q)
                        self.assertEqual([1 if llr < 0 else 0 for llr in llrs], bits)
                        self.assertTrue(all(llr != 0 for llr in llrs))

    def test_rounding_and_clamp(self):
        # QPSK plain at (28, 28): D0 = 0 and D1 = w * 56^2 on both bits
        self.assertEqual(model.demap(0, False, 1, (28, 1, 28, 1)), [0, 0])
        self.assertEqual(model.demap(0, False, 3, (28, 1, 28, 1)), [1, 1])
        self.assertEqual(model.demap(0, False, 255, (28, 31, 28, 31)), [31, 31])
        self.assertEqual(model.demap(0, False, 255, (-28, 31, -28, 31)), [-31, -31])
        # (3136 * s + 8192) >> 14 is the half-up rounding of 3136 * s / 16384
        for scale in range(256):
            expected = min(31, (3136 * scale + 8192) // 16384)
            self.assertEqual(model.demap(0, False, scale, (28, 1, 28, 1))[0], expected)

    def test_missing_bit_value(self):
        # 64-QAM with Q erased and I deep in the positive region: the window holds only
        # levels 5 to 7, so y_0 = 1 has no candidate and takes the no-candidate distance.
        llrs = model.demap(2, True, 1, (63, 31, 0, 0))
        d0 = 31 * (63 - 49) ** 2
        expected = ((constellation.NO_CANDIDATE - d0) + 8192) >> 14
        self.assertEqual(llrs[0], min(31, expected))


class CommandWords(unittest.TestCase):

    def test_config(self):
        word = model.config_word(27, 3, True, True, 0xA5, 0x12345678)
        self.assertEqual(word >> 62, 1)
        self.assertEqual((word >> 57) & 0x1F, 27)
        self.assertEqual((word >> 55) & 3, 3)
        self.assertEqual((word >> 54) & 1, 1)
        self.assertEqual((word >> 53) & 1, 1)
        self.assertEqual((word >> 45) & 0xFF, 0xA5)
        self.assertEqual((word >> 32) & 0x1FFF, 0)
        self.assertEqual(word & 0xFFFFFFFF, 0x12345678)

    def test_config_order(self):
        scatter = model.config_word(3, 1, False, False, 7, 0x100)
        gather = model.config_word(3, 1, False, False, 7, 0x100, order=model.ORDER_GATHER)
        self.assertEqual(gather ^ scatter, 1 << 44)
        self.assertEqual((gather >> 32) & 0xFFF, 0)
        with self.assertRaises(ValueError):
            model.config_word(3, 1, False, False, 7, 0x100, order=2)

    def test_descriptor(self):
        word = model.descriptor_word(31, 0x81, 0xABCDEF, 0x7FFF)
        self.assertEqual(word >> 62, 2)
        self.assertEqual((word >> 57) & 0x1F, 31)
        self.assertEqual((word >> 49) & 0xFF, 0x81)
        self.assertEqual((word >> 25) & 0xFFFFFF, 0xABCDEF)
        self.assertEqual((word >> 10) & 0x7FFF, 0x7FFF)
        self.assertEqual(word & 0x3FF, 0)

    def test_range(self):
        with self.assertRaises(ValueError):
            model.descriptor_word(32, 0, 0, 0)
        with self.assertRaises(ValueError):
            model.config_word(0, 4, False, False, 0, 0)


class Beats(unittest.TestCase):

    def setUp(self):
        self.random = random.Random(11)
        self.memory = {}

    def read_cell(self, address):
        self.assertEqual(address & 3, 0)
        if address not in self.memory:
            self.memory[address] = self.random.getrandbits(32)
        return self.memory[address]

    def expected_llrs(self, config, offset, shift, erased=frozenset()):
        # independent chain: the inverse permutation instead of scattering, and
        # reads at L_r(q) for gather order
        cells_count = model.n_cells(config["constellation"], config["fec64k"])
        first = ((config["base"] & ~3) + 4 * offset) & 0xFFFFFFFF
        data = []
        for k in range(cells_count):
            address = (first + 4 * k) & 0xFFFFFFFF
            if address & ~15 in erased:
                data.append((0, 0, 0))
            else:
                data.append(model.requantize(self.read_cell(address)))
        addresses = model.permutation(cells_count, shift)
        if config.get("order", 0):
            drained = [data[addresses[q]] for q in range(cells_count)]
        else:
            inverse = [0] * cells_count
            for k, address in enumerate(addresses):
                inverse[address] = k
            drained = [data[inverse[a]] for a in range(cells_count)]
        llrs = []
        for sample in model.pair(drained, config["rotated"]):
            llrs += model.demap(config["constellation"], config["rotated"], config["scale"], sample)
        return llrs

    def check_block(self, config, channel, frame, offset, shift, erased=frozenset()):
        beats = model.block_beats(config, channel, frame, offset, shift, self.read_cell, erased)
        llrs = self.expected_llrs(config, offset, shift, erased)
        self.assertEqual(len(beats), len(llrs) // 8)
        error = any(address in erased for address in model.beat_address_list(config, offset))
        for n, (data, tag) in enumerate(beats):
            self.assertEqual(model.beat_llrs(data), llrs[8 * n:8 * n + 8])
            self.assertLess(data, 1 << 48)
            self.assertLess(tag, 1 << 16)
            self.assertEqual(tag & 0x1F, channel)
            self.assertEqual((tag >> 5) & 0xFF, frame)
            self.assertEqual((tag >> 13) & 1, int(n == 0))
            self.assertEqual((tag >> 14) & 1, int(n == len(beats) - 1))
            self.assertEqual((tag >> 15) & 1, int(error))
        return beats

    def test_blocks(self):
        for code in range(4):
            for rotated in (False, True):
                config = dict(constellation=code, rotated=rotated, fec64k=False, scale=90, base=0x1000_0003)
                beats = self.check_block(config, 5, 0xC3, 1 + code, 17 * code + 3)
                self.assertEqual(len(beats), 2025)

    def test_gather_blocks(self):
        for code in range(4):
            for rotated in (False, True):
                config = dict(constellation=code, rotated=rotated, fec64k=False, scale=90, base=0x1000_0003, order=1)
                beats = self.check_block(config, 6, 0x3C, 2 + code, 29 * code + 5)
                self.assertEqual(len(beats), 2025)
                scatter = dict(config, order=0)
                self.assertNotEqual(beats, model.block_beats(scatter, 6, 0x3C, 2 + code, 29 * code + 5, self.read_cell))

    def test_large_block(self):
        config = dict(constellation=3, rotated=True, fec64k=True, scale=200, base=0x40)
        beats = self.check_block(config, 27, 255, 0, 8099)
        self.assertEqual(len(beats), 8100)

    def test_erased_beat(self):
        config = dict(constellation=2, rotated=True, fec64k=False, scale=128, base=0x2000)
        addresses = model.beat_address_list(config, 2)
        erased = {addresses[0], addresses[100], 0x10}
        beats = self.check_block(config, 3, 9, 2, 55, erased)
        self.assertTrue(all(tag >> 15 for _, tag in beats))
        self.check_block(config, 3, 9, 2, 55, {0x10})

    def test_beat_addresses(self):
        config = dict(constellation=3, rotated=False, fec64k=False, scale=0, base=0x100)
        self.assertEqual(model.beat_address_list(config, 0), [0x100 + 16 * n for n in range(507)])
        self.assertEqual(len(model.beat_address_list(config, 3)), 507)
        config["constellation"] = 1
        self.assertEqual(len(model.beat_address_list(config, 2)), 1013)
        self.assertEqual(len(model.beat_address_list(config, 3)), 1014)
        config["constellation"] = 3
        config["base"] = 0xFFFFFFF7
        addresses = model.beat_address_list(config, 0)
        self.assertEqual(addresses[:2], [0xFFFFFFF0, 0x0])
        self.assertEqual(model.beat_address_list(None, 0), [])

    def test_address_wrap(self):
        config = dict(constellation=1, rotated=True, fec64k=False, scale=77, base=0xFFFFFF00)
        self.check_block(config, 0, 1, 10, 4049)
        self.assertIn(0xFFFFFF28 & 0xFFFFFFFF, self.memory)
        self.assertIn(0x0, self.memory)

    def test_unconfigured(self):
        expected = [(0, 21 | (0x5A << 5) | (7 << 13))]
        self.assertEqual(model.block_beats(None, 21, 0x5A, 0, 0, self.read_cell), expected)
        config = dict(constellation=0, rotated=False, fec64k=False, scale=1, base=0)
        expected = [(0, 30 | (0x5A << 5) | (7 << 13))]
        self.assertEqual(model.block_beats(config, 30, 0x5A, 0, 0, self.read_cell), expected)
        self.assertEqual(self.memory, {})

    def test_aborted(self):
        config = dict(constellation=2, rotated=True, fec64k=True, scale=1, base=0)
        beats = model.aborted_beats(config, 4, 66)
        self.assertEqual(len(beats), 8100)
        self.assertTrue(all(data == 0 and tag >> 15 for data, tag in beats))
        self.assertEqual(beats[0][1], 4 | (66 << 5) | (1 << 13) | (1 << 15))
        self.assertEqual(beats[-1][1], 4 | (66 << 5) | (1 << 14) | (1 << 15))
        self.assertEqual(model.aborted_beats(None, 4, 66), [(0, 4 | (66 << 5) | (7 << 13))])


class Tables(unittest.TestCase):

    def test_generated_tables_current(self):
        with tempfile.TemporaryDirectory() as folder:
            out = pathlib.Path(folder) / "demap_tables_pkg.sv"
            subprocess.run([sys.executable, str(ROOT / "model" / "gen_tables.py"), str(out)], check=True)
            self.assertEqual(out.read_text(), (ROOT / "rtl" / "demap_tables_pkg.sv").read_text())


if __name__ == "__main__":
    unittest.main()
