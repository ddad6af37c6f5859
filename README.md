# t2_demap

t2_demap is the DVB-T2 cell deinterleaver back end and rotated-QAM demapper
of a 28-channel headend demodulator. It fetches one FEC block at a time from
DRAM over a 128-bit AXI4 read master, restores the block's cell order in
eight 2048x39 SRAM banks by the standard's cell permutation (scattered writes
with in-order reads, or in-order writes with permuted reads, chosen per
channel), pairs each point's I with its delayed Q, and computes max-log LLRs in
27 distance units. Eight 6-bit LLRs leave per beat, with channel and frame
tags, through a 512-beat FIFO in two 256x64 SRAMs. The block is one flat
level in ASAP7 with a 1.06 GHz core clock and an 800 MHz fabric clock.

![t2_demap after routing (run r5): bank wall with four channels, demapper in the south-east, LLR macros on the east edge](runs/t2_demap_layout.png)

**State.** The block is not signed off. The RTL, the testbench and the flow
through global routing are in place. Placed timing at SS meets the 5% goal
in both clocks, and after the clock tree and global routing (run `r5`)
setup and hold are met with the flow's estimates and no overflow. No run
has finished detailed routing yet, so there is no GDS and no whole sign-off
run, and every check that needs them stands in `signoff/pending`. The clock
tree meets 80 ps of skew but not 350 ps of insertion delay. RTL freeze has
not been declared. The figures below come from commit `1a1f720` (runs `r4`
and `r5` in `runs/`), unless a row says otherwise.

## Targets

| target | requirement | measured | from |
| --- | --- | --- | --- |
| core clock, setup at SS with 5% OCV | 0.943 ns, WNS within 5% (-47.1 ps) at placement | met, worst +23.2 ps | `make place`, ideal clocks |
| fabric clock, setup at SS | 1.25 ns | met, worst +184.6 ps | `make place`, ideal clocks |
| hold at SS and FF | met | met after global routing (+10 ps margin) with 14,232 and 3,302 hold buffers; not timed by sign-off | run `r5`, global-route parasitics |
| uncertainty, port budgets, derates | 28/38 ps setup, 8 ps hold; 425/470/500 ps; 5% and 10% on SRAMs | in the SDC; `signoff --early` sdc, constrained and exceptions pass | CI |
| modes | func and 200 MHz shift | both in one SDC; shift timed only by `signoff --early` | CI |
| scan | full scan | 16 chains, 14 on clk (966 to 967 flops), 2 on aclk (868) | `make check-floorplan` |
| scan shift | every chain shifts | 16 chains pass, a cut chain fails (commit `032bafd`, placed and clock-tree databases) | `make scan-sim` |
| no unknown control output after reset | four-state simulation | pass on the synthesized netlist; fails without the power-up `rst_n` | `make xprop` |
| clock gating | gated groups as planned | 185 clock gates in the RTL, 249 after large gates are split for the tree | `make units`, `make clock-report` |
| skew, insertion delay | 80 ps, 350 ps | clk 52 ps and 510 ps at SS, 47 ps and 366 ps at FF; aclk 28 ps and 264 ps at SS: skew met, insertion missed | `make clock-report` on the tree of run `r5`, placement estimates |
| SLVT share | at most 32% | 17.2% after detailed placement | `make check-vt` |
| outline | 1.2:1 at 52% | 317.3 x 264.6 um (1.20:1), 53.0% after detailed placement | `make check-floorplan` |
| pin sides, macro orientation | AXI north, command west, LLR east | pass | `make check-floorplan` |
| IR drop | 2% per rail | not measured | needs the routed database |
| throughput | 280 256-QAM cells per 1,000 cycles | 296 | bench run `test=workload` |
| size | about 50,000 placed cells | 116,632 synthesized, 113,240 placed before the tree | `make units`; open, see the plan |
| DRC, LVS, routing | clean | global routing without overflow; detailed routing not run to the end | run `r5` |

## Open question for the customer

The requirements fix a scattered write by the DVB-T2 cell permutation with
in-order reads: the cell that arrives in position k is written at L_r(k).
The standard defines its transmitter by g(L_r(q)) = d(q), so in-order reads
of such a block do not restore the transmitted order. The block builds both
relations. Scatter order is the default, and a channel whose configuration
packet sets the `order` bit uses gather order (writes in arrival order,
reads at L_r(q)), which restores the order of a block that the standard's
transmitter interleaved. Which order the DRAM data needs is the customer's
decision.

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
| `make signoff` | every stage to GDS, then `signoff run signoff/t2_demap.toml`; no run has reached the GDS yet |
| `make check-floorplan`, `make check-vt`, `make picture` | the floorplan and scan check, the SLVT share and the layout picture, on the placed database |
| `make clock-report`, `make clock-report-bad` | skew and insertion delay of each clock at each corner, and the same with a planted late bank clock, which must fail |
| `make check-rules`, `make check-rules-bad` | the product rules on a routed database, and the same with one planted violation of each, which must fail |
| `make xprop`, `make scan-sim` | four-state reset simulation of a netlist and a shift through every scan chain, both in Icarus |

The design is one flat level, so there is no flat-timing script across a
hierarchy.
