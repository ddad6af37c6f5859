Runs r21 and r22: ``make signoff`` with the default settings
============================================================

These runs take the flow's default settings (``TRUNK_PREROUTE=0``)
through ``make signoff SIGNOFF_ARGS=--record`` from the clock stage, the
first to do so: r21 to the ECO stage, r22 from r21's routed database to
the end. RTL ``82e07cc``, 21 distance units, eight threads to global
routing and fourteen after it, alone on the machine.

Start
-----

The build folder still held the clock-stage database of the runs before,
``4_cts.odb`` with the MD5 ``265f0611...``, which ``make cts`` on
``a05856a`` wrote from an empty build folder and which is the same bytes as
runs r11 and r14. No input of the stages up to the clock stage changed in
the later commits. The results, logs and reports of run r19's global
routing and later stages (pre-route on) were moved out of the build folder,
so that ``make signoff`` went on from the clock stage.

Run r21 (``8870ca9``)
---------------------

* Global routing, 15 min 54 s, peak 4.5 GB: no overflow, 1,030,203 um;
  ``repair_design`` inserted 49 buffers on 33 slew violations, and
  ``repair_timing`` found 242 setup endpoints and 427 hold endpoints and
  inserted 430 hold buffers; setup +7.63 ps at SS after the repair. Every
  figure is run r11's.
* Detailed routing, fourteen threads, 1 h 02 min, peak 38.3 GB, clean in
  iteration 5, with r11's counts::

      iteration 0   37,183 violations
      iteration 1    6,174
      iteration 2    4,611
      iteration 3      197
      iteration 4        5
      iteration 5        0

  (r11: the same first two counts, clean in iteration 5, 2 h 17 min.) The
  routed database's MD5 is ``23c09ece...``.
* ECO stage (``reports/eco.txt``, hold target 8 ps), one round: before,
  setup +9.0 ps and hold -16.4 ps at SS, hold -15.8 ps at FF on the flow's
  extraction (run r13's figures); repair_design inserted 6 buffers on 7
  slew violations, no setup endpoint failed, and the hold repair found 171
  endpoints under the target and inserted 167 hold buffers, ending at
  +8.03 ps; 169 wires destroyed; the ECO router clean in
  iteration 3 (349, 38, 27, 0), 43 min 05 s, peak 42.8 GB. After: setup
  +9.1 ps and hold +19.1 ps at SS, setup +204.4 ps and **hold -1.1 ps at
  FF**, no slew or capacitance miss: ``after the ECO: 1 corner or limit
  misses remain``. The stage (of ``8870ca9``) runs a second round only for
  slew and capacitance misses, so it ended there.
* The run was stopped in the final report, before sign-off.

Why hold fell at FF
-------------------

A session of its own (FF Liberty views, ``5_route.sdc``, propagated
clocks) timed hold on the ECO's database with the stage's SPEF after the
round, and on the routed database with the SPEF before it:

* after the round, one endpoint is under the target,
  ``u_demap/g_unit[16].u_distance_unit/distance[5]$_DFF_P_/D`` at
  -1.05 ps; the next four are at +7.61 to +7.98 ps, the repair's target;
* before the round, the same path had +12.09 ps, above the target, so
  the repair did not select it. Its launching flop's output net (``sum[5]``, ``QN``, fanout 2)
  carried 6.84 fF before and 3.72 fF after: the ECO routed that net again,
  the flop's delay fell from 43.3 to 36.4 ps and the following inverter's
  from 29.5 to 25.8 ps; the capture clock (254.8 ps) did not change.

The repair times the nets that it changes without parasitics of their new
routes (``EST-0027``, wire load models), so a path through a net that its
routing shortens can lose slack that the repair did not see. What changed
the net's pins was not traced. ``3722ecc`` makes the second round run for
any miss that the first leaves, hold under the target included, and makes
every round repair design rules, setup and hold on the parasitics
extracted before it.

Run r22 (``3722ecc``)
---------------------

``make signoff SIGNOFF_ARGS=--record`` on ``3722ecc`` with run r21's
routed database (the results of the ECO stage and after deleted, so that
the stage ran again from ``5_route.odb``).

* ECO stage (``reports/eco.txt``): round 1 gave run r21's figures and
  counts to the last line (167 hold buffers, 169 wires destroyed, router
  349, 38, 27, 0; hold -1.1 ps at FF, +19.1 ps at SS), and the second round
  ran for that one miss: ``repair_design`` on the extracted parasitics
  found 2 slew violations and changed nothing, no setup endpoint failed,
  and the hold repair found 6 endpoints under the target (worst
  ``distance[5]``, -1.053 ps) and inserted 3 hold buffers, ending at
  +8.018 ps; 3 cells legalized with 106,501 held (``nets rerouted: 0 wires
  destroyed, 3 nets more than before``); its router clean in iteration 3
  (36, 2, 4, 0). After the second round: setup +9.1 ps and hold +19.1 ps
  at SS, setup +204.4 ps and hold **+8.0 ps at FF**, no slew, capacitance
  or clock-pin miss (``after the second round: 0 corner or limit misses
  remain``). The stage took 1 h 22 min at fourteen threads, peak 43.7 GB.
  The count of destroyed wires in the second round is 0 although three
  nets gained a hold buffer each; the nets were routed (the stage's check
  that no net is left unrouted passed), but why their wires were not
  counted was not found.

* Final report and GDS as the flow's, then sign-off (``signoff`` 1.6d,
  ``build/signoff/t2_demap``, 32 min): ``SIGNOFF PASS t2_demap: 28
  passed; not applicable: frozen, antenna, rebuilt, levels, faults,
  record``. ``--record`` wrote 14 figures to ``runs/signoff.csv``, which
  now holds this run's: setup slack +9.112 ps, hold slack +6.183 ps (worst
  over the corners), power 105.58 mW, cell area 15,355 um2, wire length
  844,036 um, throughput 228 cells per 1,000 cycles. From its report:

  =============  ==========================================================
  check          figure
  =============  ==========================================================
  setup          +9.1 ps at SS (``u_demap/g_group[1].u_min_group/order[1]``
                 to ``u_demap/node[70]``)
  hold           +16.5 ps at SS and +15.0 ps at TT (``scan_in[14]``),
                 +6.2 ps at FF (``scan_in[3]`` to the SI pin of
                 ``u_cmd_ctrl/g_entry[26].entry_scale[6]``), func and shift
  slew, cap      0 pins over; worst slew 268.1 ps at FF (``wire10970/A``),
                 worst load 17.87 fF against 23.04 fF
  clock slew     41.0 ps at TT, 0 of 14,187 pins over 60 ps
  port skew      clk 22.1 ps at SS against 47.2 ps
  IR drop        1.17% on VDD, 1.19% on VSS (8.3 mV)
  power          105.6 mW at TT on the workload run
  routing, LVS   0 opens, 0 shorts, 0 router markers
  DRC            pass (258 rules)
  parasitics     0 of 107,104 loaded nets without full parasitics
  =============  ==========================================================

* The project's own checks (``make project-checks``, part of ``make
  signoff``) on the same final database, netlist and sign-off's SPEF:

  * ``make scan-sim``: ``SCAN PASS`` (16 chains);
  * ``make xprop``: ``XPROP PASS``;
  * ``make clock-report``: pass at both corners, ``clk`` 271.6 / 296.0 /
    329.2 ps with 57.6 ps of skew at SS, 196.9 / 216.4 / 245.7 ps with
    48.8 ps at FF; ``aclk`` 135.5 / 154.3 / 167.5 ps (32.0 ps) at SS and
    93.5 / 104.7 / 116.6 ps (23.1 ps) at FF (run r13's figures, the same
    tree and trunk routing);
  * ``make check-rules``: **FAIL**, ``3883 clock-trunk wires below M6
    outside via stacks (379 trunk nets of 2278 clock nets, 379 with such
    wires, 0 not routed, longest 15.980 um)``; padding and reserved tracks
    pass (run r13's figure);
  * ``make check-vt``: 106,504 cells, SLVT 18,834 (17.7%), pass;
  * ``make check-floorplan``: pass on the final database (54.4%) and on the
    floorplan database (starting utilization 51.99%);
  * ``make check-scan-inputs``: ``SCAN INPUTS PASS``;
  * ``make hold-report``: 4,046 hold buffers and 170 hold delay cells (the
    ECO's 167 and 3) on 106,514 cells without fillers and taps.

  ``make signoff`` ended with ``project checks failed: check-rules`` and
  failed as a whole. The run took 2 h 23 min from the routed database.
* ``make handoff`` on the final database, four threads beside the sign-off
  run: ``handoff: every view written to .../build/handoff and read back``,
  15 min.
* ``make picture`` wrote ``runs/t2_demap_layout.png`` from the final
  database.

What the two runs show
----------------------

* Run r21's global and detailed routing gave run r11's figures, and its
  routed database, taken through the ECO stage of ``3722ecc`` in run r22,
  signed off. Hold at FF is +6.2 ps at sign-off against run r13's
  +0.34 ps; the ECO stage read +8.0 ps on its own extraction.
* Neither run went from an empty build folder to the end in one command:
  the clock stage is the one that ``make cts`` wrote from an empty build
  folder on ``a05856a``, and ``make signoff`` ran twice, in r21 to the ECO
  stage and in r22 from the routed database. Between ``8870ca9`` and
  ``3722ecc`` only the ECO stage changed.
* The trunk rule is still failed by the same 3,883 pieces as run r13,
  since the trunk routing is the same.
