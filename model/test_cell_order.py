"""Cell order of the block against the transmitter relation of the standard."""

import pathlib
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


if __name__ == "__main__":
    unittest.main()
