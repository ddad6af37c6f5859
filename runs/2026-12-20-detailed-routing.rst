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
