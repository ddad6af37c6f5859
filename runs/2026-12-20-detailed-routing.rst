Detailed routing
================

The first runs through detailed routing: r5 continued from its global-route
database, and r6, the whole flow again from committed files.

r6: the flow from synthesis on ``9f19a59``
------------------------------------------

``make final`` on a clean build folder, eight threads. The RTL is that of
``1a1f720``; the SDC has the reset pins' zero input delay (``12da627``) and
the clock stage names padding cells and their nets apart (``20e7500``).

* Synthesis to detailed placement took 45 minutes. ``3_place.odb`` is the
  same file, byte for byte (MD5), as the placement that r4 and r5 used.
* The clock stage (21 minutes) inserted 14,232 hold buffers and the repair
  after global routing (63 minutes, 5.0 GB) 3,302, the same counts as r5.
* ``make scan-sim`` on r6's clock-tree database: all 16 chains shift
  (``SCAN PASS``, 775 s in Icarus). r5's netlist had failed to compile on a
  padding cell and net of one name.
* r6 was stopped where detailed routing starts. The router took 36 GB in r5
  (below), so two routers do not fit in the machine's 48 GB, and r5 was
  1.6 hours ahead.

r5: detailed routing and GDS
----------------------------

From r5's ``5_1_grt.odb`` (flow ``6d6fedf``), with the flow's router
settings (64 iterations at most), eight threads. The router ended clean
after eight iterations, in 3 hours 57 minutes with a peak of 39 GB::

    [INFO DRT-0199]   Number of violations = 48030.   (iteration 0, 59 min)
    [INFO DRT-0199]   Number of violations = 8375.    (iteration 1, 84 min)
    [INFO DRT-0199]   Number of violations = 6327.    (iteration 2, 47 min)
    [INFO DRT-0199]   Number of violations = 304.     (iteration 3, 29 min)
    [INFO DRT-0199]   Number of violations = 31.
    [INFO DRT-0199]   Number of violations = 18.
    [INFO DRT-0199]   Number of violations = 18.
    [INFO DRT-0199]   Number of violations = 0.

The final stage of r5 differs from the committed flow in two ways, both in
a copy of ``flow/eco.tcl`` used for this run alone. The padding cells and
nets of r5's clock stage had one name prefix, so 1,089 cells and 1,089 nets
were renamed to the names that the flow gives since ``20e7500``
(``clock_pad``, ``clock_pad_net``). A first pass renamed only the 992 at
the top level, and OpenSTA then could not place 97 hierarchical nets of the
SPEF (``STA-1652``). The repair of the ECO stage was left out for time, so
the stage only extracted and timed the routed design (``reports/eco.txt``)::

    before slow: worst setup slack 4.5 ps, worst hold slack -12.2 ps
    before fast: worst setup slack 203.9 ps, worst hold slack -7.1 ps
    before: 14 slew and 0 capacitance limit violations

The worst hold paths start at ``scan_in[15]`` and end on a flop of the
demapper's LLR stage, 378 ps down the tree. The slew misses are six
``u_scatter`` gate inputs at 378 to 388 ps (limit 320 ps), four demapper
sample flops and four more, all under 16 ps over. The final report reads
56% utilization (47,161 um2) and a static drop of 1.25% on VDD and 0.88%
on VSS. The GDS is ``6_final.gds`` (242 MB), without the SRAMs' layouts,
which the platform leaves empty (``GDS_ALLOW_EMPTY``).

Own checks on r5's final database
---------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-rules``
     - fails: 13,136 trunk-net wire pieces below M6; padding and reserved
       tracks pass (6,888 padded cells, 5,694,534 net shapes)
   * - ``make check-rules-bad``
     - reports each of the three planted violations and fails, as it must
   * - ``make clock-report`` with ``6_final.spef``
     - fails at SS: ``clk`` 368.3 to 461.9 ps, skew 93.6 ps; ``aclk`` 211.5
       to 245.1 ps, skew 33.6 ps. Passes skew at FF: ``clk`` 257.6 to
       315.2 ps, skew 57.6 ps; ``aclk`` 137.1 to 170.8 ps, skew 33.7 ps
   * - ``make xprop`` on ``6_final.v``
     - passes
   * - ``make scan-sim`` on ``6_final.v``
     - passes: all 16 chains shift (734 s in Icarus)

Every one of the 1,703 trunk nets has some wire below M6. The router
reaches the cells' M1 pins from the M6 and M7 guides through the pin's
own global-routing cell, where it is free to use M2 to M5::

    segments by length (um): <=0.1: 6211, <=0.5: 5473, <=2: 1219, <=10: 192, >10: 41
    segments by layer: M2 2968, M3 4038, M4 2911, M5 3219
    trunk wire length (um): M6 9283.3, M7 9459.9, M5 1282.2, M4 1306.4, M3 868.6, M2 528.7
    trunk nets with a piece over 2 um: 114 (clknet_0_clk among them)

So 18% of the trunk wiring lies below M6, mostly in pieces under half a
micron at the pins, and the first product rule is not met. Vias alone
down to a pin need an access point under an M6 track, which the flow does
not ask the router for.

The first ``make check-rules-bad`` on this database crashed while planting
(the routed root net already had a wire) and the target took the crash as
the expected failure. The plant now removes that wire first, and the target
passes only if the report names each planted violation.
Sign-off checks ahead of routing
--------------------------------

While r5 routed, ``signoff run --only`` ran on a scratch copy of the
configuration whose database was r6's ``5_1_grt.odb`` (logic and netlist as
final, apart from the ECO stage and fillers). No such run is a sign-off.

* ``equiv`` passed (75 s) and ``rtl`` passed (816 s; 3 of 47,812 compare
  points rest on 20,000 random cycles: ``u_demap.issue_last_cycle[0]``,
  ``cell_ctx[0]``, ``u_drain.parity_failed``).
* ``structure`` failed on 13 constant outputs (``m_axi_araddr[3:0]``,
  ``arburst``, ``arlen[7:4]``, ``arsize``) and 42 unread inputs
  (``cmd_data[1:0]`` and the four low bits of I and Q and the two low bits of
  csi in each cell of ``m_axi_rdata``). Each follows from the interface
  document, and they are now listed under ``[[allow]]`` with that reason.
* ``crossings`` failed on six crossings with no entry. Synthesis keeps one
  register for a Gray pointer's top bit and its binary count's
  (``u_beat_fifo.rbin[4]`` into ``u_rgray_sync.stage1[4]``), and the
  acknowledge leaves the remote synchronizer by its output ``q``, not
  ``stage2``. The entries now name those registers.
* With both changes ``structure``, ``crossings`` and ``size`` pass
  (``synth_cells`` 1.1662e+05, against 1.5 times the 100,000 of the limits).
* ``gatesim`` passed all 18 items (1,039 s): every bench run from three
  random starts and from all ones, on the synthesized and that netlist. A
  run takes about a minute in Verilator.
* ``placement`` and ``macros`` passed. ``grid`` failed on 6,912 supply pins
  of buffers that the repair after global routing adds without
  ``global_connect``; detailed routing, the ECO stage and the final report
  connect them first, so the final database is the one to judge.
* ``make check-rules`` passes on that database (no wires yet; 6,888 padded
  cells, 1,591,285 net shapes) and ``make check-rules-bad`` fails on its
  three planted violations, one of each kind, as it must.

First whole sign-off run
------------------------

``signoff run signoff/t2_demap.toml --record`` on r5's final database, GDS
and netlist, in both modes and at SS, TT and FF. Its verdict is FAIL for a
reason of our own as well as the design's: ``signoff/pending`` still held
rows for checks that now pass (antenna, structure, crossings, equiv, grid,
gatesim, placement, macros, parasitics, corners, power, rtl, sdc,
constrained, exceptions, ir), and a row under which nothing fails fails
the run. The rows were corrected while it ran, but the run reads the file
when it starts. Apart from those rows, these checks passed: lock, size,
design, bench, coverage, mutants, gatesim, equiv, rtl, structure,
crossings, placement, macros, grid, antenna, parasitics, corners, power,
ir, sdc, constrained and exceptions. What failed on the design::

    slack       setup/func/SS -0.17173 ns, scan_in[11] to u_beat_fifo/g_slot[15].slot_data[44]$_DFF_P_/SI; 2 of 31356 endpoints
                hold/func/SS -0.009347 ns, scan_in[15] to u_demap/g_lane[0].u_llr/signed_low[15]$_DFF_P_/SI; 3 of 31334 endpoints
                hold/func/FF -0.006194 ns, the same path; 7 of 31334 endpoints
    electrical  slew/func/SS: 14 pins over; worst u_scatter/_5044_/B2 0.3882 ns (at most 0.32)
    clocks      slew/func/TT: 91.075 ps (at most 60), u_demap/g_unit[2].u_distance_unit/square_i_kept[12]$_DFF_P_/CLK; 62 of 15272 pins over
    drc         gds/wires: 18 wires, vias or pins of the database are missing from the GDS
                V1.M2.EN.2 45709, M3.S.6 4109, M2.S.6 813, V1.S.3 22, M4.S.2 10, M2.S.2 1 (179 of 891 windows)
    lvs         gds/wires: the same 18 pieces

Both setup misses start at scan inputs and end on SI pins. The flow keeps
only the hold checks of those paths after the tree, because they serve only
the 200 MHz shift, but sign-off times them at the functional clock too.

The run ended ``SIGNOFF FAIL`` after 75 minutes in the routing check, which
also found markers (``OPEN routing``, 5 of 23 items passed)::

    rules/Corner_Spacing/M2: 1637    rules/Corner_Spacing/M3: 9851    rules/Corner_Spacing/M4: 2515
    rules/Corner_Spacing/M5: 123     rules/Lef58EolKeepOut/M3: 27      rules/Lef58SpacingEndOfLine/M3: 7
    figures: power_mw=113.86 setup_slack_ns=-0.17173 hold_slack_ns=-0.009347 wire_length_um=8.7854e+05

Cause of the routing markers
----------------------------

The router left none of these. ``drt::check_drc`` on a 15 by 15 um box at
the south edge (x 75 to 90 um) finds no marker in ``5_2_route.odb`` or
``5_3_fillcell.odb``, and 76 in ``6_1_fill.odb`` (29 Min Area, 33 Rect Only,
8 Metal Spacing, 6 Short, such as ``scan_in_4_buffered`` against
``scan_in_5_buffered`` on M3). ``6_1_fill.odb`` is written by the ECO stage
after it has extracted the design. Loading ``5_3_fillcell.odb`` and running
only ``extract_parasitics`` gives the same 76 markers: OpenRCX reorders the
wires of the database that it extracts, and a database written after it
keeps the reordered wires. The flow's final report extracts only after it
has written ``6_final.odb``, so only our stage was affected.

``flow/eco.tcl`` now writes a copy, extracts it in an OpenROAD session of
its own and reads back the SPEF. On ``5_3_fillcell.odb`` the same box then
holds no marker, and the timing read is setup +3.6 ps and hold -11.4 ps at
SS, hold -6.6 ps at FF. Both whole sign-off runs judged the database with
the reordered wires. r5's final stage was rerun with this change (below).

Second whole run
----------------

The second run, on the same database with the corrected rows, was started
at the end of the first. During it an accidental ``make`` in the checkout
ran synthesis and the floorplan again into the same build folder and wrote
``1_synth.v`` anew (same RTL and flow). The checks that read the
synthesized netlist (size, equiv and gatesim's synthesized build) had
finished before that, and r5's files were copied back afterwards.

It ended ``SIGNOFF OPEN``: 22 checks passed and every failure is on the
pending list (routing, drc, lvs, slack, clocks, electrical), with the same
figures as the first run::

    SIGNOFF OPEN t2_demap (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Rerun of r5's final stage
-------------------------

With the extraction on a copy, r5's final stage was run again from
``5_route.odb`` (the same renaming, and again no repair). The test box holds
no marker in the new ``6_final.odb``, and the new GDS is 260 MB against
242 MB. ``signoff run --only drc,lvs`` on it (no sign-off)::

    PASS  lvs          7 of 7 items passed, 340 s
    PASS  drc          3 of 3 items passed, 1054 s   (179 of 891 windows)

So the deck's markers at M2 via landings and the 18 missing GDS pieces came
from the same reordering. On the new database ``make check-rules`` finds
13,034 trunk wire pieces below M6 (13,136 before), padding and reserved
tracks still pass, and ``make clock-report`` gives the same figures as
above. The routing check and the other checks have not
been run on the new database, which a third whole run must judge.

RTL freeze
----------

No report of these runs calls for an RTL change: every logic and function
check passes on r5's netlists, and each miss above is one of timing repair,
clock tree or routing. The RTL is frozen at ``1a1f720``. A later RTL change
needs a reason from a report, a review or a failing test.
