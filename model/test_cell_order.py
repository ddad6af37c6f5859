"""Cell order of the block against the transmitter relation of the standard."""

import pathlib
import random
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import t2_demap_model as model  # noqa: E402

NAMES = {0: "QPSK", 1: "16-QAM", 2: "64-QAM", 3: "256-QAM"}


class CellOrder(unittest.TestCase):

    def test_transmitted_block(self):
        lines = []
        for code in range(4):
            for fec64k in (False, True):
                cells = model.n_cells(code, fec64k)
                for shift in (0, cells * 3 // 7):
                    addresses = model.permutation(cells, shift)
                    original = list(range(cells))

                    # transmitter of ETSI EN 302 755: g(L_r(q)) = d(q)
                    sent = [None] * cells
                    for q, address in enumerate(addresses):
                        sent[address] = original[q]

                    # the block: c[L_r(k)] = d[k], with d the cells as received
                    block = model.drained(sent, shift)
                    for k, address in enumerate(addresses):
                        self.assertEqual(block[address], sent[k])
                    self.assertNotEqual(block, original)
                    for q in range(cells):
                        self.assertEqual(block[addresses[addresses[q]]], original[q])
                    in_place = sum(1 for q in range(cells) if block[q] == original[q])

                    # sequential writes with reads at L_r(q)
                    gathered = [sent[addresses[q]] for q in range(cells)]
                    self.assertEqual(gathered, original)

                    # writes at the inverse address with reads in order
                    inverse = [0] * cells
                    for k, address in enumerate(addresses):
                        inverse[address] = k
                    written = [None] * cells
                    for k in range(cells):
                        written[inverse[k]] = sent[k]
                    self.assertEqual(written, original)

                    lines.append(f"{NAMES[code]:8} {cells:6} cells, shift {shift:5}: {in_place:3} cells in place")

        print()
        print("A block sent as g(L_r(q)) = d(q) leaves the block as c[L_r(L_r(q))] = d(q), not in its")
        print("original order. Reads at L_r(q), or writes at the inverse address, return d in order.")
        print("\n".join(lines))



# Cell interleaver of ETSI EN 302 755, Bit-interleaved coding and modulation,
# Cell Interleaver, written out from its definition as the interface
# document quotes it, and kept apart from the model. The feedback bit
# R'_i[N_d - 2] for each N_d is the sum modulo 2 of these bits of R'_(i-1).
STANDARD_FEEDBACK = {
    11: [0, 3],
    12: [0, 2],
    13: [0, 1, 4, 6],
    14: [0, 1, 4, 5, 9, 11],
    15: [0, 1, 2, 12],
}


def standard_addresses(n_cells, shift):
    """L_r(q) for q = 0 to N_cells - 1, with P(r) = shift."""
    n_d = 1
    while (1 << n_d) < n_cells:
        n_d += 1
    register = [0] * (n_d - 1)
    l0 = []
    i = 0
    while len(l0) < n_cells:
        if i == 2:
            register = [1] + [0] * (n_d - 2)
        elif i > 2:
            new_bit = 0
            for tap in STANDARD_FEEDBACK[n_d]:
                new_bit ^= register[tap]
            register = register[1:] + [new_bit]
        bits = register + [i % 2]
        value = sum(bit << j for j, bit in enumerate(bits))
        if value < n_cells:
            l0.append(value)
        i += 1
    return [(value + shift) % n_cells for value in l0]


def transmit(cells, shift):
    """Output of the standard's cell interleaver, g(L_r(q)) = d(q)."""
    addresses = standard_addresses(len(cells), shift)
    sent = [None] * len(cells)
    for q, address in enumerate(addresses):
        sent[address] = cells[q]
    return sent


class GatherOrder(unittest.TestCase):
    """A block interleaved by the standard's transmitter and fetched in gather order
    leaves in its original order. In scatter order it does not."""

    BASE = 0x2000_0008
    OFFSET = 5

    def dram(self, cells):
        # one DRAM word for each cell, chosen so that it requantizes to the cell
        memory = {}
        first = (self.BASE & ~3) + 4 * self.OFFSET
        for k, (i7, q7, weight) in enumerate(cells):
            word = ((i7 * 32) & 0xFFF) | (((q7 * 32) & 0xFFF) << 12) | ((weight * 8) << 24)
            memory[(first + 4 * k) & 0xFFFFFFFF] = word
        return memory

    def test_standard_addresses(self):
        # the same sequence as the receiver's generator, reached independently
        for code in range(4):
            for fec64k in (False, True):
                cells = model.n_cells(code, fec64k)
                self.assertEqual(standard_addresses(cells, 17), model.permutation(cells, 17))

    def test_cells(self):
        rng = random.Random(5)
        for code in range(4):
            for fec64k in (False, True):
                cells = model.n_cells(code, fec64k)
                shift = rng.randrange(cells)
                original = list(range(cells))
                sent = transmit(original, shift)
                self.assertEqual(model.drained(sent, shift, model.ORDER_GATHER), original)
                self.assertNotEqual(model.drained(sent, shift, model.ORDER_SCATTER), original)

    def test_block(self):
        rng = random.Random(9)
        cases = [(3, False, True, 0), (2, False, False, 2699), (1, False, True, 1234), (3, True, True, 4321)]
        for code, fec64k, rotated, shift in cases:
            count = model.n_cells(code, fec64k)
            original = [(rng.randint(-64, 63), rng.randint(-64, 63), rng.randint(0, 31)) for _ in range(count)]
            memory = self.dram(transmit(original, shift))

            # LLRs of the original cells demapped in their own order
            expected = []
            for sample in model.pair(original, rotated):
                expected += model.demap(code, rotated, 60, sample)

            results = {}
            for order in (model.ORDER_GATHER, model.ORDER_SCATTER):
                config = dict(constellation=code, rotated=rotated, fec64k=fec64k, scale=60, base=self.BASE, order=order)
                beats = model.block_beats(config, 2, 7, self.OFFSET, shift, memory.__getitem__)
                results[order] = [llr for data, _ in beats for llr in model.beat_llrs(data)]
            self.assertEqual(results[model.ORDER_GATHER], expected)
            self.assertNotEqual(results[model.ORDER_SCATTER], expected)


if __name__ == "__main__":
    unittest.main()
