Clock tree and global routing
=============================

The first runs past placement. None finished detailed routing, so there is
no GDS yet. Figures
are at SS and FF from ``make clock-report`` (wires estimated from the
placement, clock wires as M5) unless a line says global routing.

Stock tree (r2, r3)
-------------------

With the tree builder's own tree, ``clk`` reached its sinks at SS between
509 and 667 ps in r2 (``032bafd``) and between 471 and 658 ps in r3
(``49d7b6d``), with 158 and 187 ps of skew. Nine nets carried an SRAM clock
pin and no register (``FLW-0705``), against the first product rule. Hold
repair after the tree added 17,914 (r2) and 16,888 (r3) buffers, nearly all
on scan paths between neighbours on differently clocked branches. r2's
global routing had no overflow and used 16.4% of the resources. In r3 the
repair after global routing read -325 ps of hold, and the run was stopped.

Clock stage of ``be0e90d`` (r4)
-------------------------------

The stage takes the SRAM clock pins off before the tree and hangs them on
leaf nets after it, splits clock gates of more than 100 flops into copies
among their flops, and builds the tree of SLVT BUFx24. On the placement of
``1a1f720``::

    aclk: 1736 sinks (0 SRAM), insertion min 235.9 mean 245.6 max 253.4 ps, skew 17.5 ps   (SS)
    clk: 13546 sinks (10 SRAM), insertion min 406.9 mean 453.8 max 516.2 ps, skew 109.3 ps (SS)
    clk: 13546 sinks (10 SRAM), insertion min 289.8 mean 323.1 max 387.7 ps, skew 97.9 ps  (FF)
    [INFO RSZ-0032] Inserted 14266 hold buffers.   (worst hold left -59.5 ps, LLR SRAM wd_in)

The repair after the tree also met -205 ps of setup from ``scan_in[11]`` into
the beat FIFO. A scan input's budget counts from the tree's mean arrival,
and the crossing bound of the SDC ignores latency, so these paths cannot be
met at the functional clocks. They serve only the 200 MHz shift, so the flow
now keeps only their hold checks after the tree (``d8482bd``). The reset
pins had the same fault at the synchronizers (-392 ps in r2's tree) and now
get a zero input delay against the bare clock (``49d7b6d``, ``12da627``).

Global routing of r4's tree
---------------------------

After global routing the repair read -198 ps of hold on scan paths in the
bank channels. A separate global route of r4's clock-tree database, timed
with global-route parasitics, showed why::

    g_bank[4].u_bank_merge/g_slot[4].slot_entry[16] -> g_bank[4].u_bank_merge/g_slot[7].slot_entry[16]/SI
      launch  clkbuf_3_6__f_clk ... clkbuf_leaf_29_clk ... slot 4 gate       clock at flop 291.5 ps
      capture clkbuf_3_6__f_clk (81.5 fF, 24 fF at placement)
              clkbuf_leaf_30_clk  252.1 ps                                 clock at flop 545.3 ps
      slack -209.8 ps (FF, hold)

    violation type: Vertical congestion
      srcs: ... clknet_0_g_bank\[7\].u_bank_merge\/g_slot\[0\].slot_clk ... clknet_0_g_bank\[7\].u_bank_merge\/access_clk ...
      comment: capacity:24 usage:212 overflow:188
      bbox = (213.7500, 186.9600) - (214.3200, 187.5300)

Under the first product rule every clock net that drives no flip-flop is
held to M6 and M7, and M7 is the only vertical layer of the two. In the
bank channels each slot of a bank queue has its own clock gate, and the tree
builder puts one or two buffer levels under each gate, so the gates' input
nets and their first buffer nets are all trunk nets that must climb the
channel on M7. The router meets overflow there and detours, and one such
net grew from 24 fF to 81.5 fF, which made a 252 ps stage. Hold repair with
placement parasitics cannot see this.

Next steps that follow from it: let a small gated group hang directly on
its gate, so that the gate's output is a leaf net on any layer; keep the
gates' input nets short by placing the gates of one channel together; and
judge each change at global routing before detailed routing is started.

Clock stage of ``6d6fedf`` (r5)
-------------------------------

The merged clock stage adds a leaf buffer of its own beside each SRAM clock
pin and replaces the tree builder's delay cells by padding from measured
latencies. It was run on r4's placement (eight threads) through global
routing and its repair::

    clk: 13546 sinks (10 SRAM), insertion min 457.9 mean 485.3 max 509.5 ps, skew 51.6 ps (SS)
    clk: 13546 sinks (10 SRAM), insertion min 319.7 mean 333.1 max 366.3 ps, skew 46.5 ps (FF)
    aclk: 1736 sinks (0 SRAM), insertion min 236.1 mean 250.8 max 263.9 ps, skew 27.8 ps (SS)
    clock cells: 2941 buffers and inverters (1849 BUFx24 SLVT, 1089 BUFx2 SLVT padding), 249 clock gates
    [INFO RSZ-0032] Inserted 14232 hold buffers.                         (after the tree)
    Total          9163692       1512657           16.51%             0 /  0 /  0   (global routing)
    final | ... |    0.253 |   -32568.4 |        0.0 |      0 | u_cell_perm/addr[34]  (setup, global routing)
    final | ... |   10.001 |   0.000 | u_cmd_ctrl/g_entry[5].entry_base[1]/SI (hold, +3,302 buffers)

With the balanced tree the hold after global routing read -49 ps before its
repair, against -198 ps for r4's tree, and the repair closed both setup and
hold at global routing with no overflow. The skew now meets 80 ps at both
corners with placement estimates. The insertion delay misses 350 ps at SS
(509.5 ps) and at FF (366.3 ps). No tree tried so far reaches 350 ps at SS,
a trunk prototype included (the plan, Clock tree as built). The run was
stopped at the start of detailed routing, when the session's time ran out,
so the channel detours seen in r4 are not yet measured on routed wires.

``make scan-sim`` could not run on r5's clock-tree netlist. The balancing
gave a padding cell and a net the same name (``clock_balance10753``), which
Icarus refuses in one scope. The padding now takes other prefixes
(``clock_pad``, ``clock_pad_net``), which only a new run of the clock stage
will show.

Not run: detailed routing, extraction, the product rule report on a routed
database, the whole sign-off run.
