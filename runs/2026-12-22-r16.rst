Runs r16 to r19: trunk nets pre-routed as fixed wires, through to sign-off
==========================================================================

These runs are the third attempt on the product rule for trunk wires (no
trunk wire below M6 outside the via stacks that the plan allows, Plan of
t2_demap, "Product rules") carried through the whole flow, each by
``make signoff SIGNOFF_ARGS=--record`` from the clock stage. RTL
``82e07cc``, 21 distance units.

Clock stage
-----------

The build folder was empty at the start (the earlier cache was gone).
``make cts`` on ``a05856a`` (eight threads, alone on the machine) took
34 min and wrote a ``4_cts.odb`` with the MD5 ``265f0611...``, the same
bytes as runs r11 and r14. No input of the stages up to the clock stage
changed in the later commits, so runs r16 to r19 all start from this
database; each later run deleted the results, logs and reports of the
global-routing stage and after, and ``make signoff`` went on from the
clock stage.

Run r16: FIXED wires (``476804f``, trunk pre-route of ``81d37ae``)
--------------------------------------------------------------------

Run r15's router had rewired 123 of the 379 pre-routed trunk nets where
its markers touched them. The detailed router reads a net whose first wire
path is FIXED as a fixed net and leaves it (OpenROAD's DRT reader,
``io::Parser``, ``setFixed`` on a FIXED path), so ``81d37ae`` writes the
pre-routed wires as FIXED, records the spine's V6 enclosures and patches at
their full size in the pre-route's occupancy, and makes ``TRUNK_PREROUTE=1``
the default.

* Pre-route (``reports/trunk_route.rpt``): ``379 of 379 trunk nets
  routed, 0 left to the router``, 17,118.8 um on M6 and 11,179.3 um on M7,
  56 strand pairs, 61 single wires under the rule, 16 doglegs, two cells
  moved.
* Global routing: no overflow, 1,005,308 um; the repair at global routing
  ended at +9.08 ps setup at SS and inserted 21 hold buffers.
* Detailed routing, fourteen threads, 35 min 27 s, peak 37.3 GB::

      iteration 0   37,789 violations
      iteration 1    4,701
      iteration 2    2,572
      iteration 3      109
      iteration 4        2
      iteration 5        0

  (r15 with ROUTED wires: 1 h 03 min, 12 markers left after iteration 63.)
* ECO stage (``reports/eco.txt``): before, setup +9.9 ps and hold -6.9 ps
  at SS, hold -34.3 ps at FF on the flow's extraction; 149 hold buffers,
  151 wires destroyed, the ECO router clean in iteration 3 (449, 10, 6, 0)
  in 19 min 37 s, peak 40.5 GB; after, setup +9.8 ps and hold +4.7 ps at
  SS, hold **-2.3 ps at FF**.
* ``make check-rules``: on ``5_1_grt.odb`` 18 trunk nets had no wires, on
  ``5_route.odb`` and on the ECO's ``6_1_fill.odb`` the same: FAIL, 210
  pieces below M6 on 18 of 379 trunk nets, longest 2.008 um (r15: 588 on
  123, longest 5.2 um; r13: 3,883 on 379, longest 16.0 um).
* The run was stopped in the final report, before sign-off, to start run
  r17 with the two fixes below.

Causes read from the run:

* The 18 nets: 11 of them were compared between the clock stage and
  ``5_1_grt.odb`` (cells of each net, their places and masters). On six,
  seven cells had been moved by the legalization after the repair at
  global routing, by one to six rows or a few sites (for example
  ``u_cmd_ctrl/g_entry[17].u_entry_gate/u_icg_11`` by 1.62 um); on the
  other five no moved or changed cell was seen, and no pin changed on any.
  The incremental global router dropped the nets' wires, and the detailed
  router routed them as any other net. ``c1409ba`` holds every cell on a
  pre-routed net in place (FIRM, 2,279 cells); run r18 shows that this
  alone was not enough.
* Hold at FF: the ECO stage's log shows ``repair_timing -hold -verbose``
  with no margin. The flow gives the finish stage no
  ``HOLD_SLACK_MARGIN``, so the repair stopped at +0.1 ps and the
  routing of its buffers left -2.3 ps. ``c1409ba`` gives the stage its own
  target, ``ECO_HOLD_MARGIN`` = 8 ps (2.0 ps between the stage's figure
  and sign-off's at FF on r13, and 4 to 6 ps that flat timing at a top
  reads worse, from the sign-off tool's help, "closing"); hold below the
  target counts as a miss of the stage.

Run r17 (``c1409ba``)
---------------------

The global-routing stage stopped at its closing placement check
(``DPL-0033``, ``Region placement check failed``): ``clock_tap_90``,
which the pre-route moves one site to find a legal stack, belongs to the
group of the bank channel ``bank_channel_1`` and the move took it over
the region's east edge. In run r16 the legalization had moved it back,
which was one of the causes of the dropped wires. ``c887f24`` keeps a
moved cell inside its group's region and any other cell out of exclusive
regions. A session of its own on the clock stage (pre-route, then
``detailed_placement`` and ``check_placement -verbose``) passed with no
displacement; ``clock_tap_90`` now moves two sites west.

Run r18 (``c887f24``)
---------------------

Global routing as in r16 (no overflow, +9.08 ps, 17 hold buffers), but
``make check-rules`` on ``5_1_grt.odb`` found 8 of the 379 trunk nets
without wires (``clknet_2_1__leaf_aclk``, ``clknet_leaf_24_aclk``,
``clknet_leaf_25_aclk``, ``clknet_2_3__leaf_aclk``, ``clknet_leaf_4_aclk``,
``clknet_leaf_38_aclk``, ``clknet_0_aclk_regs``, ``clock_tap_55_net``),
although none of their cells had moved or changed master and their pins
were the same. Why the incremental global router counted these nets as
changed was not found. The run was stopped in iteration 0 of detailed
routing.

``db40e99`` keeps each pre-routed net's plan in a string property of the
database (``trunk_plan``), and the detailed-routing stage's hook and the
ECO stage (after its incremental global routing, leaving nets whose pins
the ECO changed) write the wires of planned nets without wires again from
their plans. In a session of its own on the clock stage, the wires of ten
pre-routed nets (the eight above, ``clock_tap_90_net`` and
``clock_branch_2_1_net``) were destroyed and written again: ``10 of 10
wires written again byte for byte``, and ``make check-rules`` on the
result: ``pass: 0 clock-trunk wires below M6 outside via stacks (379 trunk
nets ..., 0 with such wires, 0 not routed ...)``.

Run r19 (``db40e99``)
---------------------

Run r19 is ``make signoff SIGNOFF_ARGS=--record`` on ``db40e99`` from the
clock stage: global routing at eight threads, detailed routing, the ECO
stage, the final report and the GDS at fourteen, alone on the machine.

* Pre-route: 379 of 379 nets, 2,279 cells held; global routing without
  overflow, +9.08 ps setup at SS after the repair, 17 hold buffers. The
  detailed-routing stage's hook wrote the wires of the same 8 nets as in
  r18 again from their plans (``FLW-0784``) and routed the design
  globally again (``FLW-0767``).
* Detailed routing, 37 min 16 s, peak 38.3 GB::

      iteration 0   38,387 violations
      iteration 1    4,628
      iteration 2    2,805
      iteration 3      150
      iteration 4        5
      iteration 5        3
      iteration 6        3
      iteration 7        0

* ``make check-rules`` on the routed database (a copy of ``5_route.odb``):
  ``pass: 0 clock-trunk wires below M6 outside via stacks (379 trunk nets
  of 2278 clock nets, 0 with such wires, 0 not routed ...)``, padding and
  reserved tracks pass, ``PRODUCT RULES PASS``. This is the first routed
  database of the block on which the trunk rule passes.
* ECO stage (``reports/eco.txt``, hold target 8 ps): before, setup +15.1 ps
  and hold -4.6 ps at SS, hold -32.9 ps at FF; repair_design inserted 13
  buffers for 10 slew violations, and the hold repair 459 buffers for 548
  endpoints under the target; 459 wires destroyed, no trunk net lost its
  wires; the ECO router clean in iteration 3 (991, 53, 20, 0) in
  18 min 17 s, peak 41.2 GB. After: setup +15.1 ps and hold +15.4 ps at
  SS, hold +4.9 ps at FF, and **2 slew violations** (``u_cmd_ctrl/wire14674/Y``
  368 ps and ``u_cmd_ctrl/_5906_/A2`` 372 ps against 320 ps), which the
  final report shows too.
* Sign-off (``signoff`` 1.6d, ``build/signoff/t2_demap``): ``SIGNOFF FAIL
  t2_demap (not signed off): 23 passed; failed: routing, drc, lvs,
  parasitics, electrical``. Its figures: setup slack +15.1 ps, hold slack
  +1.03 ps (worst over the corners), power 106.19 mW, wire length
  848,840 um, throughput 228 cells per 1,000 cycles. ``--record`` wrote
  them to ``runs/signoff.csv``; that file was not kept, since it holds
  the figures of the release, run r13. The failed checks::

      electrical  slew/func/SS and slew/shift/SS: the two pins above
      parasitics  SS, TT, FF: 3 of 106,977 nets with no or partial parasitics:
                  clock_branch_8_2_net, clock_branch_6_2_net, clock_tap_109_net
      lvs         shorts: clknet_2_2__leaf_aclk to net5936 to wbeat_data[51],
                  clock_branch_14_1_net to u_scatter/net10540,
                  clknet_2_3__leaf_aclk to u_beat_fifo/_0498_ to
                  u_demap/g_unit[2].u_distance_unit/_0005_
      drc         M3.S.6: 2 markers; M4.S.2: 10 markers (173 of 864 windows)
      routing     11 of 15 items: 618 M4 end-of-line keep-out, 43 M4, 8 M3
                  and 4 M5 corner spacing, 16 M4 end-of-line spacing,
                  17 M6 shorts and 5 shorts between nets, one V5 cut
                  spacing and three M5 markers on clock_point_net; each
                  of the 712 lines of its violation list names a clock net

  Setup and hold (``slack``, 36 items), clock checks, power, IR drop,
  equivalence, gate-level simulation and the rest passed.

The project's own checks (``make project-checks``, part of ``make
signoff``) on the same final database, netlist and sign-off's SPEF:
``make scan-sim`` (16 chains), ``make xprop``, ``make check-rules``
(``PRODUCT RULES PASS``, 0 pieces on 379 trunk nets), ``make check-vt``,
``make check-floorplan``, ``make check-scan-inputs`` and ``make
hold-report`` (4,092 hold buffers) passed; ``make clock-report`` failed
at SS: ``clk skew 87.0 ps above 80 ps; clk insertion delay 364.7 ps above
350 ps``, latest sink through ``clock_tap_151`` (FF passed, 269.8 ps). The
pre-routed trunk of minimum-width strands is slower than r13's routed
trunk (271.6 to 329.2 ps, 57.6 ps of skew at SS).

What the failures show, read from the databases:

* The shorts: a comparison of wire shapes on the final database (the
  project's product-rule shape reader on each net's wire and pins) finds
  ``net5936`` with an M6 wire from x 198.956 to 203.548 um on the M6 track
  of ``clknet_2_2__leaf_aclk`` at y 208.400 um, and ``u_scatter/net10540``
  with ten M6 pieces on the track of ``clock_branch_14_1_net`` at
  y 164.304 um, between x 101.8 and 156.3 um. The same overlaps are on
  ``5_route.odb``, so the detailed router laid them, and it reported no
  marker for them. With FIXED wires the router leaves the pre-routed nets
  alone but does not keep other nets off them; with ROUTED wires (r15) it
  saw the conflicts and rewired the trunk nets instead.
* The DRC markers lie near trunk cells (for example M4.S.2 at
  (195.5, 243.6) um, where ``clknet_0_aclk_regs`` has a stack, and at
  (44.7, 25.0) um near ``clock_tap_28``); they were not traced shape by
  shape. The partial parasitics of three trunk nets were not traced
  either. r13, without the pre-route, passed both checks.
* The slew misses come from the ECO's own routing of its hold buffers:
  repair_design ran before the hold repair, and nothing repaired design
  rules after the routing.

Changes after the run
---------------------

* ``TRUNK_PREROUTE`` is off by default again, and the pre-route writes
  ROUTED wires, the form in which the router sees its conflicts with
  them. The plans kept in the database, the held cells and the region
  rule stay for the next attempt.

* The ECO stage runs a second round of design-rule repair (repair_design on
  the extracted parasitics, legalization with unchanged cells held, the
  changed nets routed again) when slew or capacitance misses remain after
  the first (run r20, below).

Run r20: the ECO stage's second round, on r19's routed database
----------------------------------------------------------------

``make redo-final`` on r19's ``5_route.odb`` with the ECO stage of
``ed4acfe`` stopped at filler placement after its first round's router,
on a variable that the flow's procedure scope hid; ``304d500`` makes it
global, and the stage was run again (``make redo-final``, fourteen
threads). Its first round gave the same figures as r19's (459 hold
buffers, 459 wires destroyed, hold +4.9 ps at FF and +15.4 ps at SS on the
flow's extraction, 2 slew violations). The second round ran for the 2
slew violations: repair_design on the extracted parasitics changed the
pins of 4 nets and added 1 (``nets rerouted: 4 wires destroyed, 1 nets
more than before``), with 104,096 unchanged cells held. Its router
(the whole design, incremental) reported 28 violations after iteration
0 and was stopped 6 min into iteration 1, before its end, to free the
machine for CI. So the second round is seen to
start and to repair, but its routed result, the slew after it and its
final report were not measured.
