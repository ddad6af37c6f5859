Run r13: the ECO stage on r11's routed database, clock slew at TT
=================================================================

Run r13 is run r11's routed database (RTL ``82e07cc``, 21 units, flow
``42ab144`` to detailed routing) taken again through the ECO stage, the
final report and the GDS with the flow of ``566aa87``, in the base build
folder: ``make redo-final NUM_CORES=14``, alone on the machine. Its ECO
repair is the flow's default from this commit on.

Why the stage changed
---------------------

The first repaired database (variant r11e, record of run r11) ended with
setup -0.6 ps at SS and hold -2.5 ps at FF on the flow's extraction.
``report_checks`` with that stage's SPEF on r11e's final database (a probe
session, both corners loaded with ``read_spef -corner``) showed:

* setup: the one failing endpoint, ``u_demap/node[70]$_DFF_P_/D``
  (-0.64 ps), was launched by ``u_demap/g_group[1].u_min_group/order[19]``,
  whose clock came 30.0 ps later through the split buffer that the stage
  had put on its leaf (``u_demap/compare_clk_16``);
* hold at FF: all seven failing endpoints (-2.55 to -0.59 ps) were scan
  inputs of ``g_bank[3].u_bank_merge/g_slot[1]``, ``[3]`` and ``[5]``, the
  three bank 3 leaves that the stage had split.

The stage split those leaves because its bound for clock slew was 50 ps at
SS, a proxy for sign-off's 60 ps at TT. Timed at TT on r11's final
database (typical Liberty views, the routed SDC), the register clock pins
reached 41.0 ps at worst, at ``g_bank[3].u_bank_merge/g_slot[5].slot_entry[3]``,
with the flow's SPEF and with sign-off's ``TT.spef`` alike, which is
sign-off's figure for r11. No split was needed. The stage now times the
register clock pins at TT in a session of its own and splits a leaf only
for pins over 55 ps there (the plan, ECO stage). In the first try of
this run the typical-corner script had a fault (its output file was
opened in the wrong session), its session ended with an error, and the
stage stopped (``density_fill.tcl, 18 child process exited abnormally``)
before any change; the script was mended and the stage started again. In
a test with that session replaced by one that writes nothing, the stage
stopped with ``FLW-0762`` (the clock slew at the typical corner was not
written), as it must.

ECO stage
---------

``reports/eco.txt``::

    before slow: worst setup slack 9.0 ps, worst hold slack -16.4 ps
    before fast: worst setup slack 204.5 ps, worst hold slack -15.8 ps
    before: 0 slew and 0 capacitance limit violations
    before: worst register clock pin slew 41.0 ps at the typical corner; 0 pins on 0 nets over 55 ps
    clock leaves split: 0
    legalized with 106328 unchanged cells held in place
    nets rerouted: 41 wires destroyed, 42 nets more than before
    after slow: worst setup slack 9.1 ps, worst hold slack 7.8 ps
    after fast: worst setup slack 204.5 ps, worst hold slack 0.3 ps
    after: 0 slew and 0 capacitance limit violations
    after: worst register clock pin slew 41.0 ps at the typical corner; 0 pins on 0 nets over 55 ps
    after the ECO: 0 corner or limit misses remain

* ``repair_design`` inserted 6 buffers on 7 slew violations; setup had no
  violation; the hold repair found 39 endpoints and inserted 36 hold
  buffers, as in r11e. Each warned ``EST-0027`` (no estimated parasitics
  for the changed nets; wire load models were used). With the hold margin of
  12 ps, the extraction after routing gives +0.3 ps at FF.
* Detailed placement moved only the new cells (17.3 um at most).
* The router, over the whole die in its full iterations::

      [INFO DRT-0199]   Number of violations = 184.   (iteration 0, 39 min 32 s, peak 41.3 GB)
      [INFO DRT-0199]   Number of violations = 28.    (iteration 1, 38 min)
      [INFO DRT-0199]   Number of violations = 23.
      [INFO DRT-0199]   Number of violations = 0.

  1 h 19 min in all; the stage took 1 h 38 min, peak 42.6 GB.

Final report (``reports/6_finish.rpt``, the flow's figures): worst setup
slack +9.11 ps, TNS 0. The GDS was written at 05:58.

Sign-off
--------

``signoff run signoff/t2_demap.toml --record`` (``signoff`` 1.6d) on this
database. A first start was stopped after 15 minutes: it had read
``signoff/pending`` with the slack row of r11 still in it, and its slack
check already reported ``nothing fails under the pending row t2_demap:slack:
remove the row`` (36 of 37 items passed). The row was removed and the run
started again at 06:20; it ended at 07:25 (65 min)::

    PASS  slack        36 of 36 items passed, 743 s
    PASS  clocks       16 of 16 items passed, 1602 s
    PASS  drc          3 of 3 items passed, 2011 s
    PASS  ir           2 of 2 items passed, 2112 s
    PASS  routing      6 of 6 items passed, 3333 s
    SIGNOFF PASS t2_demap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slacks of the slack check (func; shift gives the same hold)::

    setup/func/SS  0.009111 ns  u_demap/g_group[1].u_min_group/order[1]$_DFF_P_/QN to u_demap/node[70]$_DFF_P_/D
    hold/func/SS   0.005333 ns  scan_in[13] to u_demap/g_lane[1].u_llr/signed_high[11]$_DFF_P_/SI
    hold/func/TT   0.005112 ns  scan_in[13] to u_demap/g_lane[1].u_llr/signed_high[11]$_DFF_P_/SI
    hold/func/FF   0.000341 ns  u_demap/g_unit[19].u_distance_unit/member[12]$_DFF_P_/QN to u_demap/g_unit[20].u_distance_unit/member[13]$_DFF_P_/SI

Clock slew at TT 41.028 ps at worst (0 of 14,187 pins over 60 ps); slew
at most 268.4 ps (FF, ``wire10970/A``); IR drop 1.1747% on VDD and
1.1857% on VSS; power 105.6 mW at TT on ``test=workload``; DRC ran 258
rules with no marker; LVS and routing found no open or short. The
recorded figures are in ``runs/signoff.csv``.

The hold margin at FF is 0.34 ps. The flow's own extraction after the ECO
gave +0.3 ps at the same corner, so the two agree. The repair worked to
a 12 ps margin on wire-load estimates of the changed nets; where the rest
of that margin went after routing was not examined.

Project checks
--------------

Each target of ``make project-checks`` on this database, one at a time
beside the sign-off run (``clock-report`` after the run's extraction had
been written):

* ``make scan-sim``: 16 chains shift, ``SCAN PASS`` (831 s);
* ``make xprop``: ``XPROP PASS``;
* ``make check-rules``: ``PRODUCT RULES FAIL``, 3,883 clock-trunk wires
  below M6 outside via stacks on all 379 trunk nets, longest 15.980 um
  (r11 before the repair: 3,866, longest 11.4 um: the ECO router moved
  trunk wires too); padding (5,846 padded cells) and reserved tracks pass;
* ``make check-rules-bad`` on the same database, with one planted
  violation of each rule, failed as it must::

      planted trunk violation: reported (clk: M3 wire)
      planted padding violation: reported (u_demap/g_unit\[9\].u_distance_unit/_2243_: right)
      planted reserved violation: reported (VSS: M6 special wire (157.653 131.776) (158.653 131.808))
      FAIL: 1 padded cells without their padding (5846 padded cells placed)
      FAIL: 1 shapes on reserved tracks (5116045 net shapes, M5 1313 tracks, M6 823 tracks)
      PRODUCT RULES FAIL

* ``make check-vt``: 106,370 cells, SLVT 17.7%, passed;
* ``make check-floorplan``: passed (starting utilization 51.99%);
* ``make check-scan-inputs``: ``SCAN INPUTS PASS``;
* ``make hold-report``: 4,082 hold cells (4,046 buffers and the ECO's 36
  delay cells);
* ``make clock-report`` with the sign-off run's SPEF: ``clk`` 271.6 to
  329.2 ps, skew 57.6 ps at SS, 196.9 to 245.7 ps, 48.8 ps at FF; ``aclk``
  135.5 to 167.5 ps, 32.0 ps at SS, 93.5 to 116.6 ps, 23.1 ps at FF;
  passed.

Hand-off views
--------------

``make handoff`` on this database (four threads, beside the sign-off run)
wrote and read back every view in 22 min (``handoff: every view written
to .../build/handoff and read back``)::

    LEF CHECK PASS          (planted case failed first, as it must)
    MODEL CHECK PASS: 0 terms beyond tolerance or missing   (planted case failed first)
    readback gds: top cells t2_demap; 178 cells; 47 layers; dbu 0.00025 um
    readback gds: fakeram7_2048x39 placed 8 times, empty
    readback gds: fakeram_256x64 placed 2 times, empty
    GDS READBACK PASS
    LEF CHECK PASS          (t2_demap.lef: 349 signal and 2 supply pins; M5 1313 and M6 823 reserved tracks open)
    MODEL CHECK PASS: 0 terms beyond tolerance or missing   (t2_demap_SS)
    MODEL CHECK PASS: 0 terms beyond tolerance or missing   (t2_demap_FF)
    readback lef: master t2_demap 315.306 x 263.52 um, class BLOCK, 351 pins
    readback netlist: 106380 instances, 349 ports, 107012 nets, macros 8 fakeram7_2048x39, 2 fakeram_256x64
    readback netlist_pg: VDD reaches 106380 cell pins
    readback sdc_func: scan_en held at '0'; check_setup clean
    readback sdc_shift: 20722 endpoints untimed with scan_en at 1, none with scan_en free

``make picture`` drew ``t2_demap_layout.png`` from this database (327
trunk nets, all routed).

The flow's default tree
-----------------------

The flow of ``e185fd2`` had made three distribution buffers the default
(run r12, through global routing only), so a clean build of it would not
give r13's tree. ``CLOCK_POINT_LOAD`` is again 36 by default, one buffer
for all 36 branch heads. ``make redo-cts FLOW_VARIANT=r13cts NUM_CORES=8``
on a copy of r10's placed database with that default (12 min 34 s) wrote a
``4_cts.odb`` byte for byte equal to r11's (md5 ``265f0611...``); its
``4_cts.sdc`` differs only in the order of two SRAM derate lines. Global
routing, detailed routing and the ECO stage were not run again from it.
