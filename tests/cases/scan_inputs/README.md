# Scan-input proof cases

Inputs of `make check-scan-inputs-cases` (scripts/check_scan_inputs.py),
written for this project. `good.v` is a two-flop chain that the check must
pass. Each bad case is `good.v` with one planted fault, so the files are
alike line for line apart from it:

| case | planted fault | expected failure |
| --- | --- | --- |
| `bad_d_pin.v` | `scan_in[1]` also drives the D pin of a third flop | `scan_in[1] reaches r2/D` |
| `bad_enable.v` | the SE pin of `r0` hangs after one inverter | `r0/SE is scan_en inverted` |
| `bad_cell.v`, `bad_cell.lib` | the flops are of a master whose next state takes SI while SE is low | `next_state depends on SI` |
