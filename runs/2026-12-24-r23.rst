Run r23: ``make signoff`` from an empty build folder
===================================================

``make signoff SIGNOFF_ARGS=--record`` on ``9e0e6ca`` from an empty build
folder, with the default settings (``TRUNK_PREROUTE=0``), eight threads to
global routing and fourteen after it. RTL ``82e07cc``, 21 distance units.
The ECO stage read ``flow/eco.tcl`` of ``e0d5983``, committed while the run
was in detailed routing; that commit adds two report lines to the stage and
changes none of its steps. For the first 25 minutes a CI run (``.ci/run``
at four threads, in a clone) shared the machine; after that the run was
alone. The run was stopped in round 2 of the ECO stage, before the final
report, so it has no GDS and no sign-off.

Stages
------

* Synthesis to the clock stage, 1 h 15 min (the CI run beside it):
  ``4_cts.odb`` has the MD5 ``265f0611...``, the same bytes as the clock
  stage of runs r11, r14 and r21.
* Global routing, 31 min 18 s (r21: 15 min 54 s): no overflow, 1,030,203 um, ``repair_design`` inserted 49
  buffers in 33 nets, 430 hold buffers; run r21's figures.
* Detailed routing, fourteen threads, 1 h 43 min (r21 on the machine of
  the time: 1 h 02 min), peak 38.1 GB: 37,183, 6,174, 4,611, 197, 5, 0
  violations, clean in iteration 5. ``5_route.odb`` has the MD5
  ``23c09ece...``, the same bytes as run r21's routed database, from which
  run r22 (release 1.1) was built.
* ECO stage (``reports/eco.txt``, hold target 8 ps), round 1: before,
  setup +9.0 ps and hold -16.4 ps at SS, hold -15.8 ps at FF; no clock
  leaf split; 106,328 unchanged cells held in place; ``nets rerouted: 169
  wires destroyed, 173 nets more than before``, and the new line
  ``changed nets: 342, 173 of them new, 0 old ones without a wire``; the
  ECO router 349, 38, 27, 0. After: setup +204.4 ps and hold -1.1 ps at
  FF, no slew, capacitance or clock-pin miss, ``1 corner or limit misses
  remain``. Every figure is run r21's and r22's round 1.
* ECO stage, round 2: 106,501 unchanged cells held, ``nets rerouted: 0
  wires destroyed, 3 nets more than before``, and ``changed nets: 6, 3 of
  them new, 3 old ones without a wire``:
  ``g_bank[1].u_bank_merge/_0038_``,
  ``g_bank[6].u_bank_merge/g_slot[1].offset[0]`` and
  ``u_demap/g_unit[16].u_distance_unit/_0081_``.
* Round 2's router: 36 violations after iteration 0 (28 min), as in run
  r22. The run was stopped in its iteration 1, at 04:07, to land before
  the end of the working window.

Round 2's count of destroyed wires
----------------------------------

In run r22 the second round counted 0 wires destroyed although three nets
gained a hold buffer. The new report line shows that the three old nets
had changed pins and held no wire when the round compared them, so no wire
was there to destroy. After round 1 they were routed: the SPEF that the
stage extracted after round 1 (``6_eco_after.spef``) holds resistance
sections for all three. Their wires were therefore gone between the start
of round 2 and its comparison: in ``global_route -start_incremental``, the
repair or the legalization. Round 1, which starts from the database read
from disk, found a wire on every one of its 169 changed old nets. Which
command removed them was not traced. Run r22's round 2 routed them (its
router clean in iteration 3, and sign-off found routing and LVS clean).

What changed the net behind run r21's hold miss
-----------------------------------------------

Run r21's record left open what changed the pins of the net that lost
13 ps. The two SPEF files of this run name it. ``_0081_`` of
``u_demap/g_unit[16].u_distance_unit`` is the output of the flop
``sum[5]``. Before round 1 it drove an inverter and ``hold14462``, a
``BUFx2`` hold buffer from global routing, with 5.82 fF in all. After
round 1 it drives the inverter and ``hold15234``, an ``HB4xp67`` that round
1 put in its place, with 2.62 fF. Round 1 therefore changed the net's pins
and routed it again, and the shorter wire made the path through the
inverter to ``distance[5]`` faster at FF. Round 2 buffers this net again.

What the run shows
------------------

* From an empty build folder, ``make signoff`` reproduced run r21's routed
  database byte for byte (``23c09ece...``) and round 1 of the ECO stage
  with every figure of runs r21 and r22. Release 1.1 (run r22) was built
  from that routed database by the ECO stage of ``3722ecc``, whose steps
  ``e0d5983`` keeps.
* The end of the flow from an empty build folder (round 2's routing, final
  report, GDS, sign-off and the project's checks) has still not been run in
  one command. At this machine's pace that needs about six hours from an
  empty build folder.
