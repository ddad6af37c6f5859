# t2_demap

t2_demap is the DVB-T2 cell deinterleaver back end and rotated-QAM demapper
of a 28-channel headend demodulator. It fetches one FEC block at a time from
DRAM over a 128-bit AXI4 read master, restores the block's cell order in
eight 2048x39 SRAM banks by the standard's cell permutation (scattered writes
with in-order reads, or in-order writes with permuted reads, chosen per
channel), pairs each point's I with its delayed Q, and computes max-log LLRs in
21 distance units. Eight 6-bit LLRs leave per beat, with channel and frame
tags, through a 512-beat FIFO in two 256x64 SRAMs. The block is one flat
level in ASAP7 with a 1.06 GHz core clock and an 800 MHz fabric clock.

![t2_demap after routing and the ECO repair (run r22): units in colour, the bank wall under the north band, the routed core clock trunk, branches and taps in red](runs/t2_demap_layout.png)

**State.** Run `r22` is signed off and is release 1.1: `make signoff
SIGNOFF_ARGS=--record` on `3722ecc` ended `SIGNOFF PASS` with 28 checks
passed (`runs/signoff.csv`, `runs/2026-12-23-r21.rst`). Setup and hold
are met in every mode and corner, setup by +9.1 ps at SS and hold by
+6.2 ps at FF, +15.0 ps at TT and +16.5 ps at SS. On paths that start or
end at an SRAM macro these margins are estimates, and so is the macros'
power: the platform's SRAM Liberty views hold one typical condition (0.7 V,
25 C) with a flat clock-to-output, and a 10% derate stands in for SS and FF.
Routing, DRC, LVS, slew and capacitance, clock slew (41.0 ps at TT at
worst), clock skew, IR drop (1.19%), power (105.6 mW, 56.3 mW of it an
estimate for the macros), equivalence and gate-level simulation pass.
The RTL is frozen at `82e07cc` with 21 distance units, the count within
21 to 27 that comes nearest the planned size after the 27-unit block
synthesized to 116,632 cells.

**Not signed off against the product rules.** `make signoff` as a whole
fails: every check of the project's own passes on the same final database
except `make check-rules`, because the trunk and branch nets of the core
clock still leave M6 and M7 for pin access (3,883 pieces below M6 outside
the allowed via stacks, none longer than 16.0 um). Four attempts on that
rule are listed in `signoff/pending` with their figures: the H-tree (run
`r5`), the designed trunk under a non-default rule (runs `r7` and `r11`),
trunk nets routed ahead of the router as ROUTED wires (runs `r14` and
`r15`) and as FIXED wires (runs `r16` to `r19`). The last passed the rule
on its routed database, but the router laid other nets over three trunk
nets and sign-off failed, so it is off by default. The other open item is
the size: 106,504 cells on the final database against the planned 50,000,
which the measured 21-unit counts replace (Plan of t2_demap, "Cell count
and the number of distance units").

**How run `r22` was built.** The clock-stage database is the one that
`make cts` wrote from an empty build folder on `a05856a`, the same bytes
as runs `r11` and `r14`. `make signoff` on `8870ca9` (run `r21`) routed it
globally and in detail with run `r11`'s figures (router clean in
iteration 5), and its ECO stage left hold at -1.1 ps at FF, where a net
that the stage had routed again lost 13 ps. `3722ecc` makes the stage run a
second round of repair for any miss that its first leaves, and `make
signoff` on `3722ecc` from run `r21`'s routed database (run `r22`) signed
off. Only the ECO stage changed between the two commits. Run `r23`, `make
signoff` from an empty build folder on `9e0e6ca`, gave the same bytes for
the clock-stage and routed databases and round 1 of the ECO stage figure
for figure (`runs/2026-12-24-r23.rst`), but it was stopped in the stage's
second round, so one `make signoff` from an empty build folder to the end
has still not been run. Run `r13`
(release 1.0) is the earlier signed-off database, with hold at FF met by
+0.34 ps.

## Targets

| target | requirement | measured | from |
| --- | --- | --- | --- |
| core clock, setup at SS with 5% OCV | 0.943 ns, WNS within 5% (-47.1 ps) at placement | +19.0 ps at placement (ideal clocks); +7.63 ps after repair at global routing; +9.1 ps at sign-off (an estimate on paths at the SRAM macros) | `r10`: `make place-timing`; `r11` and `r21`: global-route report; `r22`: sign-off run |
| fabric clock, setup at SS | 1.25 ns | met, worst +310.6 ps at placement | `r10`: `make place-timing`, ideal clocks |
| setup and hold, sign-off | met at every corner | met in every mode and corner: setup +9.1 ps at SS; hold +16.5 ps at SS, +15.0 ps at TT, +6.2 ps at FF; estimates on paths that start or end at an SRAM macro, whose views are typical only (`r13`: +0.34 ps at FF; `r21` before the ECO repair: hold -16.4 ps at SS, -15.8 ps at FF on the flow's extraction) | sign-off run on `r22` (`runs/signoff.csv`) |
| slew, capacitance, clock slew | 320 ps, Liberty limits; 60 ps clock slew at TT | slew and capacitance pass (worst 268.1 ps at FF); clock slew at most 41.0 ps at TT (`r7`: 87.6 ps) | sign-off run on `r22` |
| uncertainty, port budgets, derates | 28/38 ps setup, 8 ps hold; 425/470/500 ps; 5% and 10% on SRAMs | in the SDC; `signoff --early` sdc, constrained and exceptions pass | CI on `7eab3e5` |
| modes | func and 200 MHz shift | both in one SDC, both timed by the sign-off run on `r22`; in func the scan inputs are bounded by one shift period, with a proof (`make check-scan-inputs`) | sign-off run on `r22` |
| scan | full scan | 16 chains, 14 on clk (889 to 890 flops), 2 on aclk (868); ordered by clock leaf after the tree, 2,514 links between leaves | `r10`: `make check-floorplan`, clock stage log |
| scan shift | every chain shifts | 16 chains pass on the final database of `r22`; a cut chain fails (shown on `032bafd`) | `make scan-sim` on `r22`'s `6_final.odb` |
| no unknown control output after reset | four-state simulation | pass on the final netlist of `r22`; fails without the power-up `rst_n` (shown on the synthesized netlist of `r5`) | `make xprop` |
| clock gating | gated groups as planned | 185 clock gates in the RTL, 1,566 after they are split to at most 32 flops within 20 um (40 within 40 um in the bank channels) | `make units`, `r10` clock stage |
| skew, insertion delay | 80 ps, 350 ps | extracted: clk 271.6 to 329.2 ps with 57.6 ps of skew at SS, 196.9 to 245.7 ps with 48.8 ps at FF, as on `r13` (`r7`: 70.7 ps at SS) | `make clock-report` on `r22`'s final database with sign-off's SPEF |
| SLVT share | at most 32% | 16.7% at placement, 17.7% of 106,504 cells on the final database | `make check-vt` on `r10`'s placement and `r22`'s final database |
| outline | 1.2:1 at 52% | core 311.0 x 259.2 um (1.20:1), die 83,089 um2; starting utilization 51.99%, 53.0% after detailed placement | `r10`: `make check-floorplan` |
| die area | at most 83,200 um2 | 83,089 um2 | `r10` floorplan |
| pin sides, macro orientation | AXI north, command west, LLR east | pass | `r10`: `make check-floorplan` |
| IR drop | 2% per rail | 1.19% (8.3 mV) on VSS, 1.17% on VDD, static | sign-off run on `r22` |
| power | at the workload's activity | 105.6 mW, 56.3 mW of it in the SRAM macros, an estimate from their typical-only views | sign-off run on `r22` |
| throughput | 222 256-QAM cells per 1,000 cycles | 228 | bench run `test=workload` at 21 units (sign-off run on `r22`) |
| 64-QAM rate | one smaller cell every cycle (requirements) | a 64-QAM point takes two cycles at 21 units (25 candidates); QPSK and 16-QAM one | interface document, Throughput |
| size | about 50,000 placed cells, replaced by the measured 21-unit counts | 102,459 synthesized, 99,736 placed, 106,050 without fillers and taps after repair at global routing | `make units`, `make place-timing` and `make hold-report` on `r10`; see the plan |
| hold buffers | fixed at their causes | 4,216 on the final database of `r22`: 4,046 buffers from the clock stage and global routing and 170 delay cells from the ECO stage's two rounds (`r13`: 4,082 with 36 from its ECO; 3,758 in `r10` at global routing, 2,894 in `r7`, 17,534 in `r5`) | `make hold-report` on `r22`'s `6_final.odb` |
| product rules on the routed database | no trunk wire below M6, padding, free reserved tracks | 3,883 pieces below M6 outside via stacks on all 379 trunk nets, longest 16.0 um (`r11` before the ECO: 3,866, longest 11.4 um; `r7`: 2,080, longest 89.8 um on M5; `r19` with the trunk pre-route: 0 on its routed database, but sign-off failed on that run); padding and reserved tracks pass | `make check-rules` on `r22`'s final database (the same 3,883 as on `r13`) |
| DRC, LVS, routing | clean | routing (router clean in iteration 5, both ECO rounds' routers clean in iteration 3), LVS and DRC pass (`r7`: `M6.W.3` and `M7.W.3` at the double-width trunk's ends) | `r21` routing, sign-off run on `r22` |

## Release 1.1

Release 1.1 is the commit tagged `v1.1`. Its block is the final database
of run `r22`, and every figure below comes from a run on that database:

| what | from |
| --- | --- |
| RTL | frozen at `82e07cc` (21 distance units) |
| synthesis to the clock stage | `make cts` from an empty build folder on `a05856a` (eight threads), the same bytes as run `r11`'s clock stage |
| global and detailed routing | `make signoff` on `8870ca9` (run `r21`): eight threads to global routing, fourteen for detailed routing |
| ECO stage, final report, GDS | `make signoff SIGNOFF_ARGS=--record` on `3722ecc` from run `r21`'s routed database (run `r22`), fourteen threads |
| sign-off | the same command: `signoff run signoff/t2_demap.toml --record`, `SIGNOFF PASS`, 28 checks passed, `signoff` 1.6d (`runs/signoff.csv`) |
| the project's own checks | the same command (`make project-checks`): all pass except `make check-rules` (3,883 trunk pieces below M6), so `make signoff` fails |
| hand-off views | `make handoff` on `r22`'s final database: every view written and read back in 15 min, beside the sign-off run |
| targets table, Integration notes | the runs above |

What a chip team should know before using it:

* Hold at FF is met by +6.2 ps, at the scan input `scan_in[3]` into
  `u_cmd_ctrl/g_entry[26].entry_scale[6]`, and by +15.0 ps at TT and
  +16.5 ps at SS. Setup is met by +9.1 ps at SS. On paths that start or end
  at an SRAM macro these margins are estimates, and the macros' 56.3 mW is
  one too, because the SRAM views hold only the typical condition. Hold
  inside a top's flat timing may read worse than the block alone, so the
  chip should time hold flat with this block's netlist and SPEF, not only
  with its timing model.
* The block is not signed off against the product rule on trunk routing
  (trunk wires below M6), and its size is above the planned 50,000 cells;
  both are in `signoff/pending`.
* The SS and FF SPEF of the hand-off are one extraction (the platform has
  one set of RC rules).
* The database was built by the three commands above, not by one `make
  signoff` from an empty build folder; between `8870ca9` and `3722ecc`
  only the ECO stage changed. Run `r23` rebuilt the same routed database
  from an empty build folder and stopped in the ECO stage.

Release 1.0 (tag `v1.0`) is run `r13`'s final database: the same routing
(run `r11`'s), the ECO stage of `566aa87`, `SIGNOFF PASS` with hold at FF
met by +0.34 ps (`runs/2026-12-22-r13.rst`).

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
| `make ci` | the test command: model tests, the testbench, coverage and mutants through `signoff` beside the flow through global placement (without the timing- and routability-driven modes), `signoff --early` on the placed database, the floorplan, SLVT and starting-utilization checks, and the cases of the scan-input proof, the trunk rule, the hold report, the LEF check and the timing-model comparison; 33 minutes at `NUM_CORES=4` in a fresh clone of `e185fd2`, beside the sign-off run and the hand-off views (19 minutes alone in a fresh clone of `2fa5f53`, before the hand-off cases) |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | the flow, stage by stage, databases under `build/`; `make final` includes the ECO stage and the GDS; synthesis to global routing run on `NUM_CORES` threads (8), detailed routing and later on `ROUTE_CORES` (14), the counts of runs r13 and r22; `TRUNK_PREROUTE=1` routes the trunk nets before global routing (`flow/trunk_route.tcl`) |
| `make redo-final` | the ECO stage, final report and GDS again, from the routed database; the ECO stage repairs the misses on the routed database, in a second round when the first leaves any (runs r13 and r22), and with `ECO_REPAIR=0` only reports them |
| `make signoff` | every stage to GDS, then `signoff run signoff/t2_demap.toml` (with `SIGNOFF_ARGS=--record`, its figures go to `runs/signoff.csv`) and every check of the project's own on the same final database (`make project-checks`); fails when any fails |
| `make check-floorplan`, `make check-floorplan-bad` | the floorplan and scan check on the placed database and the starting utilization on the floorplan database, and the same with a turned bank and a larger outline, which must fail |
| `make check-vt`, `make picture` | the SLVT share, and the layout picture with the units in colour and the clock trunk |
| `make hold-report`, `make hold-report-bad` | hold buffers by endpoint class, and the same on a database without hold buffers, which must stop |
| `make drc-markers`, `make drc-markers-bad` | the router's markers of one iteration by type, layer and place, and the same with a marker outside the die, which must stop |
| `make clock-report`, `make clock-report-bad` | skew and insertion delay of each clock at each corner, and the same with a planted late bank clock, which must fail |
| `make check-rules`, `make check-rules-bad`, `make check-rules-cases` | the product rules on a routed database, the same with one planted violation of each, which must fail, and a via stack at its allowance and one pitch longer |
| `make xprop`, `make scan-sim` | four-state reset simulation of a netlist and a shift through every scan chain, both in Icarus |
| `make check-scan-inputs`, `make check-scan-inputs-cases` | the proof behind the scan inputs' bound in func, on the final netlist, and the same on a good and three bad cases, which must pass and fail |
| `make handoff` | the hand-off views from the final database into `build/handoff` (GDS, LEF abstract, SS and FF timing models, netlists, SPEF, the SDC of each mode), each read back; first runs `make handoff-lef-cases` and `make handoff-model-cases`, whose planted cases must fail |

The design is one flat level, so there is no flat-timing script across a
hierarchy.
