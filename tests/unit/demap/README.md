# demap unit testbench

The testbench drives the demapper with points for every constellation, rotated and
not, with one or both halves erased, random scales and random stalls on both sides.
Every LLR is compared with the Python model (`demap()` in the model package), and the
beats must leave in order with their flags and context unchanged.

Run it from the repository root:

    python3 tests/unit/demap/run.py                 # NUM_DU 27 and 21
    python3 tests/unit/demap/run.py --units 25 --points 50000

The script writes the vectors, builds the bench with Verilator and runs it under
`build/demap/unit_<NUM_DU>/`. Simulation needs a behavioural model of the kit's clock
gating cell. The script writes one into `build/demap/` (a latch that is transparent
while CLK is low on ENA or SE, ANDed with CLK), unless another is given with
`--icg-model`.

Besides the random mix, the vectors hold full-rate runs of one candidate kind each,
in which the input is always valid and the output always ready. For these the script
prints the issue cycles per point and the latency of the first point of the run, and
checks the cycles against ceil(candidates / NUM_DU):

| kind | candidates | cycles at 27 units | cycles at 21 units |
| --- | --- | --- | --- |
| QPSK | 4 | 1 | 1 |
| 16-QAM | 16 | 1 | 1 |
| 64-QAM, both halves live | 25 | 1 | 2 |
| 64-QAM, one half erased | 24 | 1 | 2 |
| 256-QAM, both halves live | 81 | 3 | 4 |
| 256-QAM, one half erased | 80 | 3 | 4 |
| both halves erased | 0 | 1 | 1 |

The last line of the output reads `N passed, N failed`, one count per NUM_DU.
