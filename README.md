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

**State.** The block is not signed off. Run `r5` took the RTL of commit
`1a1f720` through detailed routing, which ended with no violations, to a GDS.
The third whole sign-off run, on the final database of r5's final stage
rerun with extraction on a copy, ended `SIGNOFF OPEN` (figures in
`runs/signoff.csv`): 25 checks pass, routing, drc and lvs among them, and
setup is met at every corner (+4.5 ps at SS). Open, each a row in
`signoff/pending`: hold by up to 9.3 ps (worst from `scan_in[15]`, the others
by under 2 ps), 14 slew limits (the worst in the scatter unit) and
clock slew at 62 demapper clock pins. These are what the ECO stage's repair is
for; its first run on r5's routed database stopped in detailed routing
(`DRT-1231`, after 2 h 20 min and with spacing markers that did not move),
so no repaired database exists yet. The clock tree misses 350 ps of
insertion delay and, at SS on the routed design, 80 ps of skew. Trunk nets
still reach their pins through short wires below M6, so the routed database
report fails. The RTL is frozen at `1a1f720`: no report of these runs calls
for an RTL change. The figures below come from run `r5` (records in
`runs/`), unless a row says otherwise.

## Targets

| target | requirement | measured | from |
| --- | --- | --- | --- |
| core clock, setup at SS with 5% OCV | 0.943 ns, WNS within 5% (-47.1 ps) at placement | met, worst +23.2 ps | `make place`, ideal clocks |
| fabric clock, setup at SS | 1.25 ns | met, worst +184.6 ps | `make place`, ideal clocks |
| setup and hold, extracted | met at every corner | setup met, +4.5 ps at SS; hold misses at 3 endpoints at SS (-9.3 ps), 1 at TT (-5.7 ps) and 7 at FF (-6.2 ps), worst from `scan_in[15]`, the others by under 2 ps (`scan_in[13]` and flop-to-flop paths) | third whole sign-off run on `r5` |
| uncertainty, port budgets, derates | 28/38 ps setup, 8 ps hold; 425/470/500 ps; 5% and 10% on SRAMs | in the SDC; `signoff --early` sdc, constrained and exceptions pass | CI |
| modes | func and 200 MHz shift | both in one SDC, both timed by the sign-off runs on `r5`; in func the scan inputs are bounded by one shift period, with a proof (`make check-scan-inputs`) | sign-off run on `r5` |
| scan | full scan | 16 chains, 14 on clk (966 to 967 flops), 2 on aclk (868) | `make check-floorplan` |
| scan shift | every chain shifts | 16 chains pass on the final netlist; a cut chain fails (shown on `032bafd`) | `make scan-sim` |
| no unknown control output after reset | four-state simulation | pass on the final netlist; fails without the power-up `rst_n` (shown on the synthesized netlist) | `make xprop` |
| clock gating | gated groups as planned | 185 clock gates in the RTL, 249 after large gates are split for the tree | `make units`, `make clock-report` |
| skew, insertion delay | 80 ps, 350 ps | clk 93.6 ps and 461.9 ps at SS, 57.6 ps and 315.2 ps at FF; aclk 33.6 ps and 245.1 ps at SS: insertion and skew missed at SS | `make clock-report` on the final database with its SPEF |
| SLVT share | at most 32% | 17.1% of 135,121 cells in the final database | `make check-vt` |
| outline | 1.2:1 at 52% | 317.3 x 264.6 um (1.20:1), 53.0% after detailed placement | `make check-floorplan` |
| pin sides, macro orientation | AXI north, command west, LLR east | pass | `make check-floorplan` |
| IR drop | 2% per rail | 1.25% on VDD and 0.88% on VSS in the flow's final report; sign-off's ir check passes | `make final`, sign-off run on `r5` |
| throughput | 280 256-QAM cells per 1,000 cycles | 296 | bench run `test=workload` |
| size | about 50,000 placed cells | 116,632 synthesized, 135,121 in the final database | `make units`, `make check-vt`; open, see the plan |
| product rules on the routed database | no trunk wire below M6, padding, free reserved tracks | trunk wires below M6 on all 1,703 trunk nets (13,136 pieces, 18% of trunk wiring; 13,034 on the rerun final database); padding and reserved tracks pass | `make check-rules` |
| DRC, LVS, routing | clean | routing (0 violations, 0 shorts, 0 opens), drc (258 rules of the deck) and lvs pass | third whole sign-off run on `r5` |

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
| `make ci` | the test command: model tests, the testbench, coverage and mutants through `signoff`, the flow through global placement, `signoff --early` on the placed database, the floorplan and SLVT checks and the scan-input proof's cases |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | the flow, stage by stage, databases under `build/`; `make final` includes the ECO stage and the GDS |
| `make redo-final` | the ECO stage, final report and GDS again, from the routed database; the ECO stage only reports the misses unless `ECO_REPAIR=1` is given (its repair has not yet run to the end) |
| `make signoff` | every stage to GDS, then `signoff run signoff/t2_demap.toml` |
| `make check-floorplan`, `make check-vt`, `make picture` | the floorplan and scan check, the SLVT share and the layout picture, on the placed database |
| `make clock-report`, `make clock-report-bad` | skew and insertion delay of each clock at each corner, and the same with a planted late bank clock, which must fail |
| `make check-rules`, `make check-rules-bad` | the product rules on a routed database, and the same with one planted violation of each, which must fail |
| `make xprop`, `make scan-sim` | four-state reset simulation of a netlist and a shift through every scan chain, both in Icarus |
| `make check-scan-inputs`, `make check-scan-inputs-cases` | the proof behind the scan inputs' bound in func, on the final netlist, and the same on a good and three bad cases, which must pass and fail |

The design is one flat level, so there is no flat-timing script across a
hierarchy.
