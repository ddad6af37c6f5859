Demapper stages and placed timing
=================================

Three flow runs to detailed placement (``make place``, eight threads, SS
with 5% OCV and ideal clocks) followed the record of commit ``167aec0``,
whose placed clk WNS of -60.3 ps lay beyond the goal of -47.1 ps (5% of the
period). The runs are r2, r3 and r4 in the table of runs, named here by
their commits.

``032bafd`` (r2): sum register and own weight digits
----------------------------------------------------

The two failing demapper stages of ``167aec0`` were split in the RTL. Each
distance unit now registers the sum of its two weighted squares before the
pairwise order compare of its minimum group, and keeps its own copy of the
weight digits, so the shared digit register no longer drives about 400
multiplier inputs inside the product stage. The run also carried the power
grid with the 5.4 um M9 pitch::

    clk   worst slack   +0.7 ps  no violating endpoint
    aclk  worst slack +397.2 ps

      0.7   9 stages  u_reset_sync_clk/q[1] -> llr_valid
     34.4   8 stages  u_reset_sync_clk/q[1] -> cmd_ready
     34.9  22 stages  u_demap/g_unit[2].u_distance_unit/member[11] -> u_demap/node[236]

The demapper paths moved to +35 ps and more. The worst path was now the
reset gate on ``llr_valid``, which went through the buffer tree of the whole
core reset. 114,120 cells after synthesis (14,441 flip-flops), 111,064
placed, 53.0% utilization.

The same run was taken through the stock clock tree and global routing as a
pilot. Global routing had no overflow (16.4% of the resources used), but
the stock tree clocked ``clk`` sinks between 509 and 667 ps at SS, with
9 SRAM clock nets that drove no register, and hold repair added 17,914
buffers on scan paths between differently clocked neighbours. The run was
stopped in global routing, because its RTL was already behind.

``49d7b6d`` (r3): gather order, reset handshake, port gates
-----------------------------------------------------------

The gather cell order, the reset handshake and the port gates of
``cmd_ready`` and ``llr_valid`` (now on the caught reset pin, one flop)
came in. The demapper's select stage then failed::

    clk   WNS -59.7 ps  TNS -456.0 ps  34 violating endpoints
    aclk  worst slack +176.4 ps

    -59.7  22 stages  u_demap/issue_phase[21] -> u_demap/g_unit[9].u_distance_unit/offset_q[6]
    -30.0  22 stages  u_demap/issue_info[22] -> u_demap/g_unit[3].u_distance_unit/offset_q[2]
    -26.3  23 stages  u_cell_perm/addr[48] -> u_cell_perm/back_count[1]

The one-hot issue phase and the samples drive every distance unit, and in
this placement their buffer tree took 275 ps of the stage (four buffers,
one of them 127 ps on a long wire) ahead of the coordinate lookup, the
subtraction and the absolute value. In ``032bafd`` the same stage had
passed by more than 35 ps, so its margin depended on where the units
landed. The ``cell_perm`` to ``scatter`` handshake, which takes its
decision in ``scatter`` and its count update back in ``cell_perm`` in one
cycle, was third.

``1a1f720`` (r4): lookup and offset stages
------------------------------------------

The select stage was split in two. The lookup registers the chosen
coordinates and a local copy of the samples in each unit, and the next
stage subtracts and takes the absolute value. This adds 32 flip-flops a
unit and one cycle of latency, and leaves the throughput unchanged (bench
figure 296)::

    clk   worst slack  +23.2 ps  no violating endpoint
    aclk  worst slack +184.6 ps

     23.2   7 stages  u_core_reset/u_capture/q -> llr_valid
     36.7  11 stages  u_core_reset/u_capture/q -> g_bank[6].u_bank_merge/read_pointer[1]
     42.0  23 stages  u_scatter/gather -> u_cell_perm/active

116,632 cells after synthesis (15,412 flip-flops), 113,240 placed, 53.0%
utilization, 16 scan chains (14 on ``clk`` of 966 to 967 flip-flops, 2 on
``aclk``). The placed timing is within the goal in both clocks.

=========  ==========  ============  ==========  ===========
commit     clk worst   clk TNS       aclk worst  cells
=========  ==========  ============  ==========  ===========
167aec0    -60.3 ps    -695.9 ps     +381.6 ps   111,904
032bafd    +0.7 ps     0             +397.2 ps   111,064
49d7b6d    -59.7 ps    -456.0 ps     +176.4 ps   112,959
1a1f720    +23.2 ps    0             +184.6 ps   113,240
=========  ==========  ============  ==========  ===========

Not judged here: the clock tree, hold, routing and everything after. The
``cell_perm`` handshake keeps only 42 ps at placement and stays a risk
after the tree.
