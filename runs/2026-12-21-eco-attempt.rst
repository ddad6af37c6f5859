ECO attempt on r5
=================

The ECO stage with its repair, run for the first time on r5's routed
database, the scan-input bound of the func mode, and the third whole
sign-off run, on the final database of r5's rerun final stage.

Scan inputs in the func mode
----------------------------

The second whole run missed setup in func only on two paths, from
``scan_in[11]`` and ``scan_in[4]`` into the SI pins of ``aclk`` flops
(-171.7 ps at SS). The input delays count from the tree's mean arrival at
``clk`` (442 ps), and the crossing bound of one ``clk`` period ignores
latency, so 76 ps were left from the port to the flop. In func, ``scan_en``
is held low and SI is ignored, so these paths carry no data.

* A setup false path from the scan inputs in func, as the flow sets after
  the tree, failed ``signoff run ... --early`` on r5's rerun final database
  in the check ``constrained``::

      fail crossings/func: clk to aclk: no bound on the paths to
      u_beat_fifo/g_slot[15].slot_data[44]$_DFF_P_/SI,
      u_req_fifo/u_wgray_sync/stage1[0]$_DFF_P_/SI; aclk to clk: no bound
      on the paths to u_cmd_ctrl/drain_ctx[6]$_DFF_P_/SI, ... and 12 more

* A bound of one shift period (``set_max_delay -ignore_clock_latency 5000``
  from the scan inputs, func only) passes the same early run: sdc 21 of 21,
  constrained 19 of 19, exceptions 3 of 3.
* The proof, ``make check-scan-inputs`` on that database's ``6_final.v``::

      SDFHx1_ASAP7_75t_L: next_state '(!D * !SE) + (!D * !SI) + (SE * !SI)' ignores SI while SE = 0
      16 scan inputs, 16 scan flip-flops reached, 1 master, 8 Liberty files, netlist .../6_final.v
      SCAN INPUTS PASS

  Each scan input reaches one SI pin through 1 to 8 buffers. ``make
  check-scan-inputs-cases`` passes ``good.v`` and fails each of the three
  bad cases with its planted failure.

ECO stage on r5's routed database
---------------------------------

``do-finish`` from r5's ``5_route.odb`` with ``flow/eco.tcl`` of
``a93f8ff`` (the clock leaf split included) and r5's padding renames
ahead of it, as in r5's final stage, eight threads.

Before the repair, as in r5's final stage::

    before slow: worst setup slack 4.5 ps, worst hold slack -12.2 ps
    before fast: worst setup slack 203.9 ps, worst hold slack -7.1 ps
    before: 14 slew and 0 capacitance limit violations
    before: 133 clock pins on 13 nets over 50.0 ps of slew at the slow corner

* 13 leaf nets were split (3 to 18 pins each): 12 demapper leaves behind the
  ``offset``, ``select`` and ``square`` clock gates and one ``u_scatter``
  leaf.
* ``repair_design`` found 5 slew violations and inserted 6 buffers;
  ``repair_timing -setup`` found none; ``repair_timing -hold`` inserted 20
  buffers for 19 endpoints (worst -12.168 ps to +0.062 ps). All three warned
  ``EST-0027`` (no estimated parasitics for the changed nets).
* Detailed placement moved cells by 412 um in all, 4.2 um at most; 1,180
  nets lost their wires.

The detailed router then worked over the whole die, an hour an iteration::

    [INFO DRT-0199]   Number of violations = 6968.   (iteration 0, 62 min, peak 41.9 GB)
    [INFO DRT-0199]   Number of violations = 4189.   (iteration 1, 63 min, peak 42.3 GB)
    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      3      0      1      0      7      0      1
    EOL                  0      3      1      0      0      0      0      0      0      0
    Metal Spacing     2420   1656      7      0      2      0      5      0      1      0
    Recheck              0      8      4      0      0      0      0      0      0      0
    Short                0     12      4      0      2      0      1      0      0      0
    eolKeepOut           0     42      3      0      3      0      3      0      0      0
    [ERROR DRT-1231] Pin u_demap/g_unit\[3\].u_distance_unit/sample_i_q\[3\]$_DFF_P_/SI does not have access point

The error came 12 minutes into iteration 2, about 2 hours 20 minutes after the
router started, and the run was stopped there. What it shows:

* The M1 and M2 spacing markers stayed from iteration 0 (2,421 and 1,699)
  to iteration 1 (2,420 and 1,656). M1 carries no routed wire, so they lie
  between pins or via landings. r5's own router ended with none, so the ECO
  session brings them; which shapes they are is not known, because the
  router writes its report only at the end.
* A probe, ``drt::check_drc`` on r5's ``5_route.odb`` as read from disk,
  in a 60 by 60 um box (100 to 160 um in x and y), found 28 markers on M2 to
  M5 (metal spacing, end of line, corner spacing), none on M1, with and
  without the fillers. Sign-off's routing check, which reads the wires back
  through DEF, finds none on the final database of the same routing. Why
  the two differ, and whether it bears on the ECO's markers, is open.
  Fillers out and ``detailed_placement`` on that database move no cell and
  leave the same 28 markers in the box.
* In the ECO, detailed placement moved existing cells (412 um in all) to
  make room for the new ones, while only nets whose pins moved lost their
  wires. A neighbour's via landing left beside a moved cell's M1 pins is one
  way to get M1 spacing markers that the router does not clear; it has not
  been shown. ``flow/eco.tcl`` now holds the unchanged cells LOCKED around
  detailed placement, so that only new and resized cells move, and has the
  router write its report at every iteration (``-drc_report_iter_step 1``).
  On r5's routed database, with fillers out, that step held all 135,121
  placed cells and legalized; the repair has not yet run with it.
* The router of an ECO takes as long an iteration as the first routing and
  as much memory (42 GB), so one ECO round costs hours and nothing else
  large can run beside it. A sign-off routing check started beside it was
  stopped at 45 GB in use.

No database came out of the attempt, so no miss was repaired. The repair
now runs only with ``ECO_REPAIR=1``; by default the stage reports the misses
and passes the routed database on, as in r5's final stage, so that ``make
final`` from committed files does not stop in the router. It is not changed
further until the cause of the stuck markers is known. ``do-finish`` from
r5's ``5_route.odb`` with the stage so (without r5's padding renames) ended
with the report alone::

    before slow: worst setup slack 3.6 ps, worst hold slack -11.4 ps
    before fast: worst setup slack 203.3 ps, worst hold slack -6.6 ps
    before: 14 slew and 0 capacitance limit violations
    before: 133 clock pins on 13 nets over 50.0 ps of slew at the slow corner
    149 misses; the repair is off (ECO_REPAIR=1 runs it), so the routed database stands unchanged

Its slacks differ from r5's final stage by under 1 ps; that run renamed the
padding nets first, and which of its nets the SPEF then annotates
differently was not looked into.

Third whole sign-off run
------------------------

``signoff run signoff/t2_demap.toml --record`` on the final database, GDS and
netlist of r5's rerun final stage (extraction on a copy, no repair), with
the scan-input bound in the SDC and no pending rows for routing, drc and lvs.

The run ended ``SIGNOFF OPEN``: 25 checks pass, and slack, clocks and
electrical fail only under their pending rows. It took 54 minutes, the
routing check the longest (3,219 s)::

    PASS  routing      6 of 6 items passed, 3219 s     (rules: 0 violations; 0 shorts; 0 of 134603 nets open)
    PASS  drc          3 of 3 items passed, 1407 s     (258 rules of the deck; 0 pieces missing from the GDS)
    PASS  lvs          7 of 7 items passed, 1044 s
    OPEN  slack        30 of 36 items passed
          hold/func/SS -0.009347 ns, scan_in[15] to u_demap/g_lane[0].u_llr/signed_low[15]$_DFF_P_/SI; 3 of 31334 endpoints
                       (the others: a flop-to-flop path at -1.0 ps, scan_in[13] at -0.8 ps)
          hold/func/TT -0.005669 ns, the same path; 1 endpoint
          hold/func/FF -0.006194 ns, the same path; 7 endpoints, the six others between flops by up to 1.5 ps
          (the same in shift)
    OPEN  electrical   slew/func/SS: 14 pins over; worst u_scatter/_5044_/B2 0.3882 ns (at most 0.32)
    OPEN  clocks       slew/func/TT: 91.075 ps (at most 60), u_demap/g_unit[2].u_distance_unit/square_i_kept[12]$_DFF_P_/CLK; 62 of 15272 pins over
    figures: setup_slack_ns=0.004504 hold_slack_ns=-0.009347 power_mw=113.86 wire_length_um=8.7854e+05 exceptions=9 excepted_endpoints=720

* Setup is met in every mode and corner, +4.5 ps at SS: the scan-input
  bound took the two misses of the second run away, and added one exception
  and 16 excepted endpoints to the record.
* The routing, drc and lvs misses of the first two runs are gone: they came
  from the database that the ECO stage had written after extraction. The
  router's own result, written unchanged, passes all three.
* The remaining misses are those that the ECO repair was to mend: hold by
  under 10 ps, 14 slew limits and the clock slew at 62 pins.
