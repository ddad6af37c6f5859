Runs
====

The RTL was frozen at ``1a1f720`` for runs r4 to r6 (27 units, see the
detailed routing record) and is frozen again at ``82e07cc`` with 21 distance
units, the count within 21 to 27 that comes nearest the planned size after
the 27-unit block synthesized to 116,632 cells (record of run r7). One row
for each flow run that decided something. Times are at SS with 5%
OCV and ideal clocks, at detailed placement. Cell counts are from
synthesis. The records beside this file give the reports and what followed.
``signoff.csv`` is written by ``signoff run signoff/t2_demap.toml --record``
and holds the main figures of the last recorded whole run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - clk WNS
     - clk TNS
     - aclk WNS
     - overflow
     - DRC
     - cells
     - utilization
   * - base
     - RTL of the first integration
     - detailed placement
     - -24.0 ps
     - -24.0 ps
     - met
     - not routed
     - not run
     - 138,675
     - 53.2%
   * - rerun
     - RTL after the demapper rework
     - detailed placement
     - -44.6 ps
     - -253 ps
     - met
     - not routed
     - not run
     - 117,111
     - 52.8%
   * - ci
     - ``167aec0``
     - detailed placement
     - -60.3 ps
     - -696 ps
     - met
     - not routed
     - not run
     - 113,420
     - 53.1%
   * - r2
     - ``032bafd``
     - global routing (stopped)
     - +0.7 ps (placed)
     - 0
     - met
     - 0 (global route)
     - not run
     - 114,120
     - 53.0%
   * - r3
     - ``49d7b6d``
     - detailed placement
     - -59.7 ps
     - -456 ps
     - met
     - not routed
     - not run
     - 115,780
     - 53.0%
   * - r4
     - ``1a1f720``
     - detailed placement
     - +23.2 ps
     - 0
     - met
     - not routed
     - not run
     - 116,632
     - 53.0%
   * - r4 tree
     - ``1a1f720``, flow ``39293e0``
     - repair after global routing (stopped)
     - hold -198 ps after global routing
     - not measured
     - met
     - 0
     - not run
     - 116,632
     - 53.0%
   * - r5
     - ``1a1f720``, flow ``6d6fedf``
     - GDS (detailed routing clean in 3 h 57 min; ECO repair left out)
     - +4.5 ps, hold -12.2 ps (extracted, SS)
     - 0
     - met
     - 0 (global route)
     - router clean; deck: see the sign-off record
     - 116,632
     - 56% (final)

   * - r6
     - ``9f19a59``
     - global routing, repaired (stopped at detailed routing)
     - same as r5
     - 0
     - met
     - 0
     - not run
     - 116,632
     - 53.0%
   * - r5 ECO
     - r5's routed database, flow ``a93f8ff``
     - ECO stage, stopped in detailed routing (``DRT-1231`` in iteration 2)
     - as r5 before the repair; repair: 6 slew and 20 hold buffers, 13 clock leaves split
     - 0
     - met
     - not reported (incremental)
     - router: 4,189 markers after iteration 1
     - 116,632
     - not written

   * - r7
     - ``82e07cc`` (21 units), flow ``2d466ab``
     - GDS and a whole sign-off run (``SIGNOFF FAIL``: drc, clocks, slack)
     - -10.0 ps (placed); sign-off: setup -1.7 ps at SS, hold +2.3 ps
     - -29.2 ps (placed)
     - met
     - 0 (global route)
     - router clean (39,050 markers after iteration 0); deck: 110
       ``M6.W.3`` and ``M7.W.3`` at the double-width trunk's wire ends
     - 102,459
     - 53.0%

   * - r8
     - ``82e07cc``, flow ``2d466ab`` with ``PLACE_DENSITY=0.50``
     - global routing, repaired
     - +19.0 ps (placed); +0.53 ps after repair at global routing
     - 0
     - met
     - 0 (global route)
     - not run
     - 102,459
     - 53.0%

   * - r9
     - ``82e07cc``, flow ``9e764c3``, from r8's placement
     - detailed routing, cut off in iteration 1 by a shutdown
     - +7.74 ps after repair at global routing
     - 0
     - met
     - 0 (global route)
     - 42,182 markers after iteration 0
     - 102,459
     - 53.0%

   * - r10
     - ``82e07cc``, flow ``6ecd3e7``, clean build
     - detailed routing, stopped in iteration 3 (the three-times-width trunk
       cannot keep its spacing on M6 beside the reserved tracks)
     - +19.0 ps (placed); +7.74 ps after repair at global routing
     - 0
     - met
     - 0 (global route)
     - 42,182 markers after iteration 0, 8,839 after iteration 1, 8,022 after iteration 2
     - 102,459
     - 53.0%

   * - r11
     - ``82e07cc``, flow ``42ab144`` (trunk at the minimum width on M6), from r10's placement
     - GDS and a whole sign-off run (``SIGNOFF FAIL``: slack open, drc and clocks only on stale pending rows)
     - +7.63 ps after repair at global routing; sign-off: setup +9.0 ps at
       SS, hold -18.9 ps at SS, -15.8 ps at FF
     - 0
     - met
     - 0 (global route)
     - router clean in iteration 5 (37,183 markers after iteration 0, 6,174
       after iteration 1), 2 h 17 min at fourteen threads
     - 102,459
     - 53.0%

   * - r12
     - ``82e07cc``, flow ``e185fd2`` (three distribution buffers), from r10's placement
     - global routing, repaired
     - +8.18 ps after repair at global routing
     - 0
     - met
     - 0 (global route)
     - not run
     - 102,459
     - 53.0%

   * - r13
     - ``82e07cc``, r11's routed database, ECO stage of ``566aa87``
     - GDS, ``SIGNOFF PASS`` (28 checks), hand-off views; the release
     - sign-off: setup +9.1 ps at SS, hold +0.34 ps at FF, +5.1 ps at TT,
       +5.3 ps at SS
     - 0
     - met
     - 0 (global route)
     - ECO router clean in iteration 3 (184, 28, 23, 0), 1 h 19 min at
       fourteen threads
     - 102,459
     - 53.0%

   * - r14
     - ``82e07cc``, flow of ``d612da2`` with ``TRUNK_PREROUTE=1``, from an empty build folder
     - detailed routing, stopped in iteration 4 on ``DRT-1231``
     - +8.25 ps after repair at global routing
     - 0
     - met
     - 0 (global route)
     - 37,769, 4,629, 2,728, 303 (123 doubled V6 cuts of the pre-route)
     - 102,459
     - 53.0%

   * - r15
     - ``82e07cc``, flow of ``2a11b7f`` with ``TRUNK_PREROUTE=1``, r14's clock stage
     - detailed routing, ended with 12 markers; ``make check-rules``: 588 pieces below M6 on 123 of 379 trunk nets, longest 5.2 um
     - +9.08 ps after repair at global routing
     - 0
     - met
     - 0 (global route)
     - 38,153, 5,039, 2,971, 448, ... 12 after iteration 63 (M7 rect-only on two branch nets)
     - 102,459
     - 53.0%

   * - r16
     - ``82e07cc``, ``476804f`` (pre-route writes FIXED wires, on by default), clock stage of ``a05856a`` (the same bytes as r11)
     - ECO stage, stopped in the final report; ``make check-rules``: 210 pieces below M6 on 18 of 379 trunk nets, longest 2.0 um (their wires dropped at global routing)
     - +9.08 ps after repair at global routing; ECO: +9.8 ps, hold -2.3 ps at FF
     - 0
     - met
     - 0 (global route)
     - router clean in iteration 5 (37,789, 4,701, 2,572, 109, 2, 0), 35 min
     - 102,459
     - 53.0%

   * - r17
     - ``82e07cc``, ``c1409ba`` (cells on pre-routed nets held, ECO hold target 8 ps)
     - global routing, stopped at its placement check (``clock_tap_90`` moved out of its region)
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - 102,459
     - 53.0%

   * - r18
     - ``82e07cc``, ``c887f24`` (moved cells kept in their regions)
     - detailed routing, stopped in iteration 0; 8 trunk nets had lost their wires at global routing
     - +9.08 ps after repair at global routing
     - 0
     - met
     - 0 (global route)
     - not finished
     - 102,459
     - 53.0%

   * - r19
     - ``82e07cc``, ``db40e99`` (plans kept, lost wires written again), ``make signoff``
     - sign-off: ``SIGNOFF FAIL`` (routing, DRC, LVS, parasitics, slew); ``make check-rules`` passes on the routed database
     - sign-off: setup and hold met (ECO: +15.1 ps at SS, hold +4.9 ps at FF)
     - 0
     - met
     - 0 (global route)
     - router clean in iteration 7 (38,387 ... 0), 37 min; sign-off: 3 shorts, 12 DRC markers (M3.S.6, M4.S.2)
     - 102,459
     - 53.0%

   * - r20
     - ``82e07cc``, r19's routed database, ECO stage of ``304d500`` (second round)
     - ECO stage, stopped in the second round's router
     - ECO first round as r19 (hold +4.9 ps at FF, 2 slew pins)
     - 0
     - met
     - 0 (global route)
     - second round's router: 28 after iteration 0, then stopped
     - 102,459
     - 53.0%

   * - r21
     - ``82e07cc``, ``8870ca9``, ``make signoff`` with the default settings from the clock stage (r11's bytes)
     - ECO stage, stopped in the final report: hold -1.1 ps at FF after the ECO's one round
     - +7.63 ps after repair at global routing (r11's figures); ECO: setup +9.1 ps at SS
     - 0
     - met
     - 0 (global route)
     - router clean in iteration 5 (37,183, 6,174, 4,611, 197, 5, 0), 1 h 02 min; ECO router clean in iteration 3 (349, 38, 27, 0)
     - 102,459
     - 53.0%

   * - r22
     - ``82e07cc``, ``3722ecc`` (ECO second round for any miss), ``make signoff`` on r21's routed database
     - GDS, ``SIGNOFF PASS`` (28 checks), hand-off views; ``make signoff`` fails on ``make check-rules`` (3,883 pieces); release 1.1
     - sign-off: setup +9.1 ps at SS, hold +6.2 ps at FF, +15.0 ps at TT, +16.5 ps at SS
     - 0
     - met
     - 0 (global route)
     - ECO round 1 as r21, round 2 (3 hold buffers) router clean in iteration 3 (36, 2, 4, 0); sign-off routing, DRC and LVS pass
     - 102,459
     - 53.0%

   * - r23
     - ``82e07cc``, ``9e0e6ca`` (ECO stage of ``e0d5983``, report lines only), ``make signoff`` from an empty build folder
     - ECO stage round 2, stopped in its routing; clock stage and routed database the same bytes as r21's, ECO round 1 as r21 and r22
     - +7.63 ps after repair at global routing; ECO round 1: hold -1.1 ps at FF
     - 0
     - met
     - 0 (global route)
     - router clean in iteration 5 (37,183, 6,174, 4,611, 197, 5, 0), 1 h 43 min; ECO round 1 router 349, 38, 27, 0; round 2 router 36 after iteration 0, stopped
     - 102,459
     - 53.0%

``t2_demap_layout.png`` is written by ``make picture`` from the final
database of run ``r22``. Cells are coloured by unit, the macros are labelled
outlines, and the routed wires of the core clock's trunk, branches and taps
are drawn in red, the wider the more registers a net feeds.
