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

    segment                          r10 (ps)   r11 (ps)
    clock_branch_9_0 -> 9_1            27.83      32.25
    clock_branch_9_1 -> 9_2            23.26      23.09
    clock_branch_10_0 -> 10_1          28.70      38.57
    clock_branch_10_1 -> 10_2          30.34      42.06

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
on the trunk's last net; see run r12.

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
