Run r11: the trunk at the minimum width on M6, routed
=====================================================

Run r11 is the flow of ``42ab144`` (trunk rule: M6 at the minimum width
with twice the spacing, M7 at three times the width) on the RTL frozen at
``82e07cc`` (21 units). It starts from run r10's placed database, which
the same flow gives unchanged, since the rule changes only the clock stage
and later. The clock stage ran with ``make redo-cts FLOW_VARIANT=r11`` at
eight threads; its databases were then copied into the base build folder
(``build/t2_demap``), where global routing ran again at eight threads and
detailed routing at fourteen, the router alone on the machine. Figures are
from the run's own logs and reports unless a line names another command.

Clock stage and global routing
------------------------------

The clock stage printed the new rule and otherwise run r10's tree::

    [INFO FLW-0772] Distribution point at 97.2 87.2 um, branches of 245.9 um in 2 steps, 425.6 um from the pin to the farthest branch end.
    [INFO FLW-0774] 215 taps on 36 branches of 2 segments, 108 branch repeaters.
    [INFO FLW-0775] 111 trunk and branch nets under clock_trunk (width M6 *1 M7 *3, twice the spacing).

Its report at placement (``4_cts_final.rpt``) equals r10's line for line.
Global routing in the base folder gave the figures of the first global
route of r11 again, to the last digit: no overflow, 1,030,203 um, setup
+7.63 ps at SS after repair with 8 ps in hand (r10: +7.74 ps), 430 hold
buffers inserted by the repair at this stage (r10: 142), 29 min 57 s at a
peak of 4.4 GB.

``make clock-report`` on ``5_1_grt.odb`` (parasitics estimated from global
routing), ``clk`` and ``aclk`` at SS, then at FF::

    aclk: 1736 sinks (0 SRAM), insertion min 146.3 mean 167.7 max 179.1 ps, skew 32.8 ps
    clk: 12461 sinks (10 SRAM), insertion min 281.3 mean 310.0 max 335.3 ps, skew 54.0 ps
    aclk: 1736 sinks (0 SRAM), insertion min 98.3 mean 112.1 max 121.7 ps, skew 23.4 ps
    clk: 12461 sinks (10 SRAM), insertion min 202.9 mean 223.1 max 248.1 ps, skew 45.2 ps

against r10's 266.7 to 312.1 ps with 45.4 ps of skew at SS and 32.5 ps at
FF. ``make hold-report`` counts 4,046 hold buffers (r10: 3,758), 1,371 of
them reaching scan inputs driven from another clock leaf (r10: 1,229) and
921 reaching flop D pins (r10: 872).

Why the hold repair grew
~~~~~~~~~~~~~~~~~~~~~~~~

The repair at global routing started from a hold slack of -8.1 ps at FF
(r10: +1.8 ps) and found 427 endpoints under its 12 ps margin (r10: 151).
``report_checks -path_delay min`` at FF on both global-routing databases
(a probe script, not committed) to the first endpoint of that list,
``u_drain/g_group[0].g_place[1].place_word[26]$_DFF_P_/SI``, shows the
cause on the capture clock. The path launches from a flop on branch 9 and
captures on branch 10, and the branches' segments lost different amounts::

    wire and repeater, to the output of    r10 (ps)   r11 (ps)
    clock_branch_9_1                         27.83      32.25
    clock_branch_9_2                         23.26      23.09
    clock_branch_10_1                        28.70      38.57
    clock_branch_10_2                        30.34      42.06

The two databases differ only in the rule's width on M6, the same
global route and the same cells up to the repair, and the segments slowed
by different amounts, so the estimate from global routing evidently reads
a wire's resistance at its rule's width: r10's M6 at three times the width,
r11's at the minimum. The source of the estimator was not read. Branch
10's tap came 51.3 ps after branch 9's in r11 against 30.7 ps in r10. The clock stage balances the
branches on placement estimates, which do not see the rule's width (its
report is the same in both runs), so the difference reaches the repair
at global routing as skew between branches. The extraction that sign-off
uses reads every trunk wire at the minimum width (record of the trunk
pre-route with the rule), so r11's estimate is the nearer one.

Clock slew at TT on global-routing parasitics
---------------------------------------------

A probe (not committed: the TT libraries of the three Vt flavours and the
SRAM views, ``5_1_grt.odb``, ``estimate_parasitics -global_routing``,
``slew_max`` at every input pin of a clock net) found 48 of 16,491 clock
pins over 60 ps at TT, worst 70.3 ps. 36 of them are the branch heads
(``clock_branch_*_0/A``) on ``clock_point_net``, one BUFx24 driving all 36
heads beside it (87.4 fF at FF, 66.7 to 69.8 ps at TT); five are branch
repeaters on 123 um segments (60.1 to 70.3 ps); seven are clock gates on
one tap (60.6 to 61.2 ps). Run r7's point drove 19 heads, and none of its
153 pins over the limit were there. The clock stage now gives the point
one BUFx24 for every 12 branch heads (``CLOCK_POINT_LOAD``), side by side
on the trunk's last net; see run r12. The sign-off run on r11's final
database (below) later found no clock pin over 41.0 ps at TT on the
extracted design, so this estimate overstates the clock nets' slew and r11
did not need the change; it stays for the shorter insertion delay that
r12 shows.

Run r12: the distribution point split, through global routing
--------------------------------------------------------------

Run r12 is run r11 with the distribution point split (flow of the commit
that adds ``CLOCK_POINT_LOAD``), from the same placed database, run at one
thread beside r11's router (``make redo-cts FLOW_VARIANT=r12``, then the
global-routing stage). It was judged at global routing only::

    [INFO FLW-0779] 3 distribution buffers for 36 branches, at most 12 branch heads each.

.. list-table::
   :header-rows: 1

   * - at global routing
     - r11
     - r12
   * - clock pins over 60 ps at TT (probe above)
     - 48 of 16,491, worst 70.3 ps
     - 10 of 16,493, worst 81.8 ps
   * - ``clk`` insertion at SS (``make clock-report``)
     - 281.3 to 335.3 ps, skew 54.0 ps
     - 263.6 to 320.1 ps, skew 56.5 ps
   * - ``clk`` insertion at FF
     - 202.9 to 248.1 ps, skew 45.2 ps
     - 189.6 to 237.6 ps, skew 48.0 ps
   * - setup at SS after repair
     - +7.63 ps
     - +8.18 ps
   * - hold buffers (``make hold-report``)
     - 4,046
     - 3,711
   * - overflow, wire length
     - none, 1,030,203 um
     - none, 1,031,092 um

No branch head is over the limit in r12. Left are three branch repeaters
(63.0 to 70.3 ps, on 123 um segments) and the seven clock gates on
``clock_tap_189_net``, whose slew rose from 61 to 82 ps: that tap feeds
six slot gates of bank 6's merge unit and one demapper gate
(``u_demap/u_total_gate/u_icg_59``), and its net was routed differently
in r12. Why this tap's group spans the two units, and how long its net
is, has not been looked at. r12 has not been routed.

Detailed routing
----------------

The router started at 20:25 on ``5_1_grt.odb`` at fourteen threads, alone
on the machine but for run r12's clock stage and global routing at one
thread. Its first three iterations, against run r10's (eight threads)::

    iteration   r11 violations   time      peak       r10 violations   time
    0           37,183           44 min    36.5 GB    42,182           1 h 25 min
    1            6,174           56 min    37.7 GB     8,839           1 h 36 min
    2            4,611           22 min    37.7 GB     8,022             54 min

After iteration 0 the M6 column holds 208 spacing and no ``Rect Only``
markers (r10: 2,372 and 970); after iteration 1, 6 spacing markers on M6.
The router then ended clean::

    [INFO DRT-0199]   Number of violations = 197.     (iteration 3, 12 min)
    [INFO DRT-0199]   Number of violations = 5.       (iteration 4, 2 min)
    [INFO DRT-0199]   Number of violations = 0.       (iteration 5)

The stage took 2 h 24 min 46 s (2 h 16 min 31 s in the router) at 1,262%
CPU and a peak of 38.6 GB. r7's router, at eight threads on the machine of
its session, ended clean in its 18th iteration.

ECO and final stages
--------------------

``make redo-final NUM_CORES=8`` from ``5_route.odb``: the ECO stage
(``flow/eco.tcl``, repair off by default) took 4 min 16 s, the final
report 17 min 35 s. The stage's extraction (OpenRCX with the platform's
rules, read for both corners in one session) gave, in ``reports/eco.txt``::

    before slow: worst setup slack 9.0 ps, worst hold slack -16.4 ps
    before fast: worst setup slack 204.5 ps, worst hold slack -15.8 ps
    before: 0 slew and 0 capacitance limit violations
    before: 93 clock pins on 6 nets over 50.0 ps of slew at the slow corner
    95 misses; the repair is off (ECO_REPAIR=1 runs it), so the routing stands unchanged

Setup is met with 9.0 ps at SS, so no cell was swapped to SLVT. Hold
misses, and the routed database went on unchanged.

Hold on the extracted design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe (not committed) timed ``6_final.odb`` with ``6_final.spef``, one
corner a session, under the flow's constraints (``scan_en`` free)::

    SS: scan_in[15] -> u_demap/skid_result[31]$_DFF_P_/SI                                   -17.97 ps   (the only miss)
    FF: scan_in[15] -> u_demap/skid_result[31]$_DFF_P_/SI                                   -20.68 ps
        u_demap/node[166]$_DFF_P_ -> u_demap/g_unit[8].u_distance_unit/distance[8]$_DFF_P_/SI   -15.81 ps
        u_cmd_ctrl/g_entry[19].entry_fec$_DFF_P_ -> u_cmd_ctrl/g_entry[1].entry_base[10]$_DFF_P_/SI  -11.55 ps

The same three endpoints on ``5_1_grt.odb`` at FF, with parasitics
estimated from global routing, had +34.3, +19.3 and +12.5 ps, so the
repair at that stage left them alone. The causes differ:

* ``scan_in[15]``: the net from ``scan_in_buffer_15`` (at the south edge)
  to the first flop of chain 15 in the demapper was estimated at 26.4 fF
  with 62.0 ps of wire delay and a slew of 207 ps at the SI pin; extracted,
  the wire takes 17.7 ps. The clock side barely moved (capture 37.2 ps after
  the input's reference clock at global routing, 39.6 ps extracted). The
  estimate's resistance for this long net is the error.
* ``node[166]`` to ``distance[8]`` (a scan link between leaves on
  different branches): the launch clock came 17.3 ps earlier and the
  capture clock 7.6 ps later when extracted, and clock-to-output fell from
  56.6 to 47.9 ps. Branch-to-branch skew is the error.
* ``entry_fec`` to ``entry_base[10]``: also a link between leaves on
  branches 6 and 5; not looked at further.

The repair that would mend them needs the ECO's router (``ECO_REPAIR=1``),
which has not run since the attempt on r5 and takes as much memory as the
first route, so it could not run beside the sign-off run.

Sign-off run
------------

``signoff run signoff/t2_demap.toml --record`` (signoff 1.6d) on r11's
final database, GDS and the synthesized netlist, started at 23:14 beside
``make handoff``, the project's checks and a CI run, took 72 min 34 s::

    SIGNOFF FAIL t2_demap (not signed off): 25 passed; failed: drc, clocks; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

* ``drc`` and ``clocks`` failed only on their pending rows of run r7, which
  had nothing left to hold::

      FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row t2_demap:clocks: remove the row
      FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row t2_demap:drc: remove the row

  Both rows are removed. The deck found no violation in its 173 sampled
  windows (``drc_violations`` 0; 54,868 markers in the 15 rules that stock
  blocks break too are not judged), so the three-times-width M7 and the
  minimum-width M6 of the trunk rule are clean where r7's double width
  broke ``M6.W.3`` and ``M7.W.3``. The worst clock slew at TT was 41.0 ps
  (r7: 87.6 ps at 153 pins), ``clk`` skew 57.6 ps and mean insertion
  296.0 ps at SS.
* ``slack`` is open under its pending row: setup is met in every mode and
  corner (+9.0 ps at SS, +153.9 ps at TT, +207.7 ps at FF in func), and
  hold misses::

      fail hold/func/SS: -0.018897 ns, scan_in[15] to u_demap/skid_result[31]$_DFF_P_/SI; 1 of 30651 endpoints miss
      fail hold/func/TT: -0.012634 ns, scan_in[15] to u_demap/skid_result[31]$_DFF_P_/SI; 2 of 30651 endpoints miss
      fail hold/func/FF: -0.015813 ns, u_demap/node[166]$_DFF_P_/QN to u_demap/g_unit[8].u_distance_unit/distance[8]$_DFF_P_/SI; 39 of 30651 endpoints miss, by 0.1795 ns in all

  and the same in shift. The flow's extraction found three of these at FF
  (above); the sign-off extraction finds 39.
* Passed: routing (6 of 6, no open net, no short), lvs (7 of 7), electrical
  (13 of 13, slew and capacitance), ir (1.19%, 8.3 mV static), power (105.6
  mW at the workload's activity, 56.3 mW of it in the SRAM macros' stated
  figures, 16.8 mW in the clock network), equiv, gatesim, bench (228
  256-QAM cells per 1,000 cycles), coverage, mutants, crossings, sdc,
  constrained, exceptions, corners, parasitics, size, structure, design,
  placement, grid, macros, rtl and lock.

``runs/signoff.csv`` holds this run's figures (``--record``).

Project checks on the final database
------------------------------------

Each of the project's checks, run one by one on ``6_final.odb`` and
``6_final.v`` with the settings of ``make project-checks``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-sim``
     - ``SCAN PASS``, all 16 chains shift
   * - ``make xprop``
     - ``XPROP PASS``
   * - ``make clock-report`` with the sign-off run's SPEF
     - passed at both corners: ``clk`` 271.6 to 329.2 ps, skew 57.6 ps at
       SS; 196.9 to 245.7 ps, skew 48.8 ps at FF; ``aclk`` skew 32.0 and
       23.1 ps
   * - ``make check-rules``
     - ``PRODUCT RULES FAIL``: 3,866 pieces below M6 outside via stacks on
       all 379 trunk nets, longest 11.352 um (r7: 2,080 on 199 nets,
       longest 89.8 um); padding (5,846 padded cells) and reserved tracks
       (no shape on 1,313 M5 and 823 M6 tracks) pass
   * - ``make check-vt``
     - passed: 17.7% SLVT of 106,328 cells
   * - ``make check-floorplan``
     - passed: 54.4% on the final database, 51.99% at the start
   * - ``make check-scan-inputs``
     - ``SCAN INPUTS PASS``
   * - ``make hold-report``
     - 4,046 hold buffers, as at global routing (the report has no bar)

``make check-vt`` and ``make check-floorplan`` first failed with
``ORD-0007`` because a relative database path was given to a session
that runs in the build folder; with the absolute path, as ``make
project-checks`` gives it, both passed.

``make handoff`` on the same final database wrote and read back every view
in 24 min at four threads (``handoff: every view written to
.../build/handoff and read back``). Its read-back lines::

    readback gds: top cells t2_demap; 176 cells; 47 layers; dbu 0.00025 um
    readback gds: fakeram7_2048x39 placed 8 times, empty
    readback gds: fakeram_256x64 placed 2 times, empty
    GDS READBACK PASS
    LEF CHECK PASS
    MODEL CHECK PASS: 0 terms beyond tolerance or missing        (SS, then FF)
    MODEL CHECK PASS: 0 terms beyond tolerance or missing
    readback lef: master t2_demap 315.306 x 263.52 um, class BLOCK, 351 pins
    readback lef: obstructions M1 1, M2 1, M3 1, M4 136, M5 1613, M6 826, M7 3, M8 1
    readback lef: every signal pin of u_block is connected
    readback netlist: 106338 instances, 349 ports, 106970 nets, macros 8 fakeram7_2048x39, 2 fakeram_256x64
    readback netlist_pg: VDD reaches 106338 cell pins
    readback netlist_pg: VSS reaches 106338 cell pins
    readback sdc_func: clock clk period 943.0 ps, propagated 1
    readback sdc_func: clock aclk period 1250.0 ps, propagated 1
    readback sdc_shift: clock clk period 5000.0 ps, propagated 1
    readback sdc_shift: scan_en held at '1'
    readback sdc_shift: 20722 endpoints untimed with scan_en at 1, none with scan_en free

The planted cases of the LEF check and the model comparison failed as they
must, ahead of the views. ``make picture`` drew the layout
picture from this database (327 trunk nets, all routed).

ECO repair on the routed database (variant r11e)
------------------------------------------------

``ECO_REPAIR=1 make redo-final FLOW_VARIANT=r11e NUM_CORES=14`` on a copy
of r11's ``5_route.odb``, with ``flow/eco.tcl`` as in ``1ec3555`` but
without its fill-masters fix (below), alone on the machine after the
sign-off run. Before the repair, the same figures as r11's final stage
(``eco.txt``)::

    before slow: worst setup slack 9.0 ps, worst hold slack -16.4 ps
    before fast: worst setup slack 204.5 ps, worst hold slack -15.8 ps
    before: 93 clock pins on 6 nets over 50.0 ps of slew at the slow corner

* Six clock leaves were split by its 50 ps bound at SS (2 to 32 pins each,
  in bank 3's merge slots, ``u_cell_perm``, one demapper comparator leaf
  and ``u_llr_fifo``). That bound is the stage's proxy for 60 ps at TT,
  taken from run r5; r11's sign-off run found no clock pin over 41.0 ps at
  TT, so on this design the splits were not needed.
* ``repair_design`` inserted 6 buffers on 7 slew violations, setup had no
  violation, and the hold repair found 39 endpoints and inserted 36 hold
  buffers (worst -16.385 ps to +0.151 ps). All warned ``EST-0027`` (no
  estimated parasitics for the changed nets).
* Detailed placement held all 106,328 unchanged cells in place and moved
  the 47 new ones (17.3 um at most); 47 nets lost their wires.
* The router worked over the whole die each full iteration and ended
  clean::

      [INFO DRT-0199]   Number of violations = 271.    (iteration 0, 31 min, peak 41.1 GB)
      [INFO DRT-0199]   Number of violations = 33.     (iteration 1, 33 min)
      [INFO DRT-0199]   Number of violations = 25.
      [INFO DRT-0199]   Number of violations = 0.

  1 h 05 min in all at fourteen threads (the first attempt on r5: 6,968 and
  4,189 markers after an hour an iteration, then ``DRT-1231``). Holding
  the unchanged cells in place is the difference seen; whether it is the
  cause of r5's stuck M1 and M2 markers was not shown.
* The stage then stopped at ``filler_placement``::

      Error: density_fill.tcl, 18 can't read "::env(FILL_CELLS)": no such variable

  The flow gives ``FILL_CELLS`` to the route stage only, so no database
  was written and the repaired routing was lost, after 1 h 16 min. The
  stage now takes the fillers' masters from the database before removing
  them; on r11's ``5_route.odb`` that list (the FILLER and DECAP cells of
  both flavours) placed 210,143 fillers again in a test session. The stage
  was started again with the fix at 02:03, from the same copy.

The rerun, with the fill-masters fix (``1ec3555``), repeated the repair and
the route (violations 271, 33, 25, 0) and wrote ``6_1_fill.odb``. Its extraction
after the repair, in ``eco.txt``::

    filler masters: DECAPx10_ASAP7_75t_L, DECAPx10_ASAP7_75t_SL, DECAPx1_ASAP7_75t_L, DECAPx1_ASAP7_75t_SL, DECAPx2_ASAP7_75t_L, DECAPx2_ASAP7_75t_SL, DECAPx4_ASAP7_75t_L, DECAPx4_ASAP7_75t_SL, DECAPx6_ASAP7_75t_L, DECAPx6_ASAP7_75t_SL, FILLER_ASAP7_75t_L, FILLER_ASAP7_75t_SL, FILLERxp5_ASAP7_75t_L, FILLERxp5_ASAP7_75t_SL
    after slow: worst setup slack -0.6 ps, worst hold slack 7.8 ps
    after fast: worst setup slack 204.5 ps, worst hold slack -2.5 ps
    after: 0 slew and 0 capacitance limit violations
    after: 12 clock pins on 1 nets over 50.0 ps of slew at the slow corner
    after the ECO: 14 corner or limit misses remain

These are the flow's figures (OpenRCX with the platform's rules, both
corners in one session), not sign-off's, which found 39 hold misses at FF
where the flow found three before the repair. The repaired database has
not been through the final report, the GDS or a sign-off run.
One round of the repair therefore did not close timing on the flow's own
figures: setup fell from +9.0 to -0.6 ps at SS and hold at FF rose from
-15.8 only to -2.5 ps. Which paths these are, and whether the six split
clock leaves moved them, was not looked at before the session's machine
time ran out; the final stage was left running on the database.
