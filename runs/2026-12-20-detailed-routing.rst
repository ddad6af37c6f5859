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

r5: detailed routing
--------------------

From r5's ``5_1_grt.odb`` (flow ``6d6fedf``), with the flow's router
settings (64 iterations at most), eight threads::

    [INFO DRT-0267] cpu time = 07:26:34, elapsed time = 00:58:41, memory = 34103.88 (MB), peak = 36452.68 (MB)
    [INFO DRT-0199]   Number of violations = 48030.      (after the first iteration)

The second iteration took about 80 minutes as well.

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
