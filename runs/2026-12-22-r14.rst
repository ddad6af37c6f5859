Runs r14 and r15: a clean rebuild to the clock stage, and the trunk routed before global routing
===================================================================================================

Run r14 is the third attempt on the product rule for trunk wires (no trunk
wire below M6 outside the via stacks that the plan allows, Plan of
t2_demap, "Product rules"), taken into detailed routing for the first
time. It started from an empty build folder on a fresh checkout of
``907a26a`` (RTL ``82e07cc``, 21 distance units).

Clock stage from clean
----------------------

``make cts NUM_CORES=8`` from the empty build folder (synthesis,
floorplan, placement and the clock stage) took 50 minutes alone on the
machine and wrote a ``4_cts.odb`` with the MD5 ``265f0611...``, the same
bytes as run r11's clock stage (record of run r13, "Clock stage
reproduced"). Synthesis to the clock stage therefore repeats exactly at
eight threads. From ``b3bfa9a`` on, ``make route``, ``make final`` and
``make signoff`` run global routing on ``NUM_CORES`` (8) and detailed
routing, the ECO stage, the final report and the GDS on ``ROUTE_CORES``
(14), the counts of the signed-off run r13, so that one ``make signoff``
follows r13's schedule. Whether the detailed router repeats exactly at
fourteen threads was not tested: no routed database of this run exists
to compare.

Trunk nets routed before global routing
---------------------------------------

The global-routing stage ran with ``TRUNK_PREROUTE=1`` (``make route
TRUNK_PREROUTE=1``, flow of ``b3bfa9a``). On this clock stage the earlier
form of ``flow/trunk_route.tcl`` routed 314 of the 379 trunk nets: 59
nets under the ``clock_trunk`` rule found no strand pair. From
``b3bfa9a`` such a net is routed as one minimum-width wire and its rule
comes off. ``reports/trunk_route.rpt``::

    369 of 379 trunk nets routed, 10 left to the router, 2654 stacks reserved
    wire added: 16331.0 um on M6, 10990.1 um on M7
    56 nets routed as strand pairs, their non-default rule taken off
    55 nets under a non-default rule routed as single wires, their rule taken off
    left, no legal via stack on a pin: 2
    left, clock_trunk, no pair of M7 spines ...; single wire: no M7 spine that every stack top reaches on M6: 6
    left, no M7 spine that every stack top reaches on M6: 2

Global routing then ended without overflow (106,076 nets routed, 1,008,613
um), and the repair at global routing gave a worst setup slack of +8.25 ps
at SS (run r11: +7.63 ps), with 200 hold buffers and 42 slew buffers
inserted. The stage took 11 min.

The detailed-routing stage stopped after 11 s at the flow's check that
global routes exist (``Global routing failed``). That check loads the
route guides of the database only when every net of two or more pins has
some, and the pre-routed nets have none (344 routed nets without guides
on the written database). From ``d612da2`` on, ``flow/detail_route.tcl``
routes the design globally again in the stage's hook when the pre-route
is on and no routes are found (``FLW-0767``); the pre-routed nets are
skipped again. The stage was started again with that commit
(106,348 nets routed, no overflow).

Detailed routing
----------------

The router (fourteen threads, alone on the machine) reported::

    iteration 0   37,769 violations   14 min 29 s   peak 37.0 GB
    iteration 1    4,629              16 min 36 s
    iteration 2    2,728               6 min 37 s
    iteration 3      303               2 min 50 s
    iteration 4   [ERROR DRT-1231] Pin clock_branch_8_1/Y does not have access point

and stopped 46 min 34 s into the stage, so no routed database was
written (run r11 without the pre-route: 37,183, 6,174, 4,611, 197, 5, 0
violations in 2 h 17 min at the same thread count on a loaded machine).

The markers of each iteration (``5_route_drc.rpt-N.rpt``) were counted by
type and by the nets that they name. In iteration 3, 149 of the 303
markers named a trunk net: 123 ``Cut Short`` on V6 and 21 V6 cut spacing
markers, each naming one trunk net only. The written DEF of the
global-routing database shows the cause: two stack tops of one net that
take the same M6 track each wrote a V6 at the same place on the spine
(``clock_tap_0_net``: two stacks to y = 17.424 um, both with a V6 at
x = 8.784 um), and stack tops on neighbouring M6 tracks put two V6 cuts
32 nm apart against the kit's 34 nm. The router cannot remove either
without rerouting the net, and the first such rip-up found no access
point on the buffer's output pin.

Changes after the run
---------------------

* ``a36e4f5``: a stub whose own M6 track is blocked may take one dogleg
  (M6, an M7 jog, M6), and a cell whose trunk pin has no legal stack moves
  along its row, up to 16 sites, to a place two sites clear of every
  other cell. On this clock stage, in a session of its own, all 379 trunk
  nets were routed (15 stubs with a dogleg, ``clock_tap_90`` moved one
  site and ``clkbuf_leaf_33_aclk`` two), and ``make check-rules`` on the
  pre-routed database passed (``pass: 0 clock-trunk wires below M6
  outside via stacks (379 trunk nets of 2278 clock nets, 0 with such
  wires, 0 not routed ...)``, ``PRODUCT RULES PASS``).
* ``2a11b7f``: a V6 shared by stack tops on one M6 track is written once,
  and the V6 cuts of one net are planned with the cut spacing
  (379 of 379 nets again, 16 stubs with a dogleg).

Not checked
-----------

The dogleg form and the moved cells have not been checked against the
GDS rule deck. The moved cells are legal in the script's own test (two
sites clear of every other cell in the same row), not by
``check_placement``. Whether the later repair and detailed placement of
the global-routing stage move a cell under a pre-routed stack is not
checked here; the product rule check on a routed database would show it
as pieces below M6.

Run r15: the mended pre-route through detailed routing
------------------------------------------------------

Run r15 is run r14's clock stage (the same ``4_cts.odb``) taken through
``make redo-route TRUNK_PREROUTE=1`` with the flow of ``2a11b7f``: global
routing at eight threads, detailed routing at fourteen, alone on the
machine.

* Pre-route: ``379 of 379 trunk nets routed, 0 left to the router``,
  17,118.8 um on M6 and 11,179.3 um on M7.
* Global routing: no overflow, worst setup slack +9.08 ps at SS after the
  repair (global-route report); the detailed-routing stage's hook routed
  the design globally again (``FLW-0767``).
* Detailed routing, 1 h 03 min, peak 38.3 GB::

      iteration 0   38,153 violations
      iteration 1    5,039
      iteration 2    2,971
      iteration 3      448   (356 of them naming a clock net: 91 M7 shorts,
                              76 M7 end-of-line, 76 M7 spacing, 75 M7 rect-only)
      iteration 4      352
      ...
      iteration 63      12   (all 12 "Rect Only" on M7, on clock_branch_2_1_net
                              and clock_branch_15_0_net)

  The router ran all its iterations and ended with 12 markers, so the
  routing is not clean. The 12 markers are 64 x 32 nm M7 via enclosures
  at the ends of M7 pieces of two branch nets whose stubs were written by
  the pre-route; which of its shapes (the dogleg jog or a strand pair's
  strap) they belong to was not traced.
* ``make check-rules RULES_ODB=build/t2_demap/results/5_route.odb``::

      FAIL: 588 clock-trunk wires below M6 outside via stacks (379 trunk nets of 2278 clock nets,
      123 with such wires, 0 not routed, longest 5.228 um; ...)
      pass: 0 padded cells without their padding (5846 padded cells placed)
      pass: 0 shapes on reserved tracks (5050885 net shapes, M5 1313 tracks, M6 823 tracks)
      PRODUCT RULES FAIL

  Against run r13 (3,883 pieces on all 379 nets, longest 16.0 um), the
  pre-route leaves 256 trunk nets without a piece below M6. On the other
  123 the router replaced pre-routed wires with its own where its
  markers involved them: the longest pieces are M4 and M5 runs of 2.5 to
  5.2 um on branch nets and on the fabric clock's tree.

The ECO stage, extraction, timing after routing and sign-off did not run
on r15: the session's time did not allow them after the route. The
routed database is not kept in the repository.

What this leaves
----------------

The pre-route keeps 256 of 379 trunk nets free of wires below M6 through
detailed routing. The router still touches the rest because the
pre-routed M7 shapes conflict with it (shorts, spacing and end-of-line
markers on M7 in iteration 3, and the 12 rect-only markers at the end).
The next step is to find those M7 conflicts on the routed database,
shape by shape, before another detailed route.
