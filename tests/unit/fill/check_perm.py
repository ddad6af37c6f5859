#!/usr/bin/env python3
"""Compares the testbench's L_r(k) lists with the reference model's permutation."""

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from t2_demap_model import permutation  # noqa: E402


def main(path):
    checked = 0
    failed = 0
    for line in pathlib.Path(path).read_text().splitlines():
        fields = [int(value) for value in line.split()]
        n_cells, shift, addresses = fields[0], fields[1], fields[2:]
        if addresses != permutation(n_cells, shift):
            print(f"FAIL permutation N={n_cells} shift={shift} differs from the model")
            failed += 1
        checked += 1
    print(f"permutation check: {checked - failed} passed, {failed} failed")
    return 1 if failed or not checked else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
