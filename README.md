# t2_demap

t2_demap is the DVB-T2 cell deinterleaver back end and rotated-QAM demapper
of a 28-channel headend demodulator. It fetches one FEC block at a time from
DRAM over a 128-bit AXI4 read master, scatters the block's cells into eight
2048x39 SRAM banks by the standard's cell permutation, reads them back in
order, pairs each point's I with its delayed Q, and computes max-log LLRs in
27 distance units. Eight 6-bit LLRs leave per beat, with channel and frame
tags, through a 512-beat FIFO in two 256x64 SRAMs. The block is one flat
level in ASAP7 with a 1.06 GHz core clock and an 800 MHz fabric clock.

LAYOUT_PICTURE

**State.** The block is not signed off. RESULTS_STATE

## Targets

TARGETS_TABLE

## Open question for the customer

The requirements fix a scattered write by the DVB-T2 cell permutation with
in-order reads: the cell that arrives in position k is written at L_r(k).
The standard defines its transmitter by g(L_r(q)) = d(q), so in-order reads
of such a block do not restore the transmitted order. The model shows both
relations. A gather read (sequential writes, reads at L_r(q)) would follow
the standard. We build what the requirements fix until the customer decides.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `t2_demap.sv` is the top |
| `tb/` | self-checking top-level testbench, AXI slave, SRAM models with true write semantics |
| `tests/` | vector generator (`gen_cases.py`), generated vectors in `cases/`, unit testbenches in `unit/` |
| `model/` | Python reference model and its tests |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock, route and ECO scripts |
| `scripts/` | product rule set generator and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `doc/` | plan, interface, integration notes, verification, design review |
| `runs/` | table of runs and the records of those that decided something |

## Use

The tools are the ones installed on the machine: Verilator, Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, and
the `signoff` command, which is the project's sign-off and is not part of
this repository.

| command | what it does |
| --- | --- |
| `make ci` | the test command: model tests, the testbench, coverage and mutants through `signoff`, the flow through global placement, `signoff --early` on the placed database and the floorplan check |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | the flow, stage by stage, databases under `build/` |
| `make signoff` | every stage from a clean checkout to GDS, then `signoff run signoff/t2_demap.toml` |

The design is one flat level, so there is no flat-timing script across a
hierarchy.
