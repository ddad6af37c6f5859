First placement of the whole block
==================================

The first two runs took the full RTL at ``NUM_DU`` = 27 through synthesis,
floorplan, global and detailed placement at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and the specification's uncertainty. Clocks are ideal.
Both used eight threads.

Run ``base``: the RTL of the first integration
----------------------------------------------

Synthesis gave 138,675 cells and 14,441 flip-flops, against a plan of about
50,000 placed cells. The cell area was 16,840 um2 against the estimate of
9,000 um2. Of the cells, 13,184 were inverters and 8,643 buffers: the scan
flip-flop of the kit has only an inverted output, so nearly every flip-flop
brings an inverter.

The first timing report after placement was led by ``scan_en``::

    clk  WNS -164.4 ps  TNS -291,165 ps  7,884 violating endpoints

``scan_en`` was timed at the functional input budget and drives about 14,000
scan multiplexers through a seven-stage tree. It is static in both modes, so
the flow's SDC now gives it four core periods and no hold check. Sign-off
holds it by case analysis in each mode. After that change the same placement
reads::

    clk   WNS  -24.0 ps  (1 endpoint: u_reset_sync_clk/q[1] -> llr_valid)
    aclk  met, worst +384.3 ps

Run ``rerun``: units after the first area cut
---------------------------------------------

The same flow on the RTL after the demapper rework and most of the area cut
gave 117,111 cells and 13,390 flip-flops, at 52.8% utilization::

    -44.6  24 stages  u_cell_perm/addr[48] -> u_cell_perm/back_read[3]
    -33.4   8 stages  u_reset_sync_clk/q[1] -> llr_valid
    -30.0  21 stages  u_cell_perm/addr[33] -> u_cell_perm/avail[2]
    -13.4  26 stages  u_demap/g_unit[8].u_distance_unit/product_q[0]
                      -> u_demap/g_group[1].u_min_group/order[2]

The worst path leaves the address generator, runs ten gates through the
scatter's take decision and comes back into the address generator, so the
handshake between the two units is combinational both ways. It is within the
5% goal (-47.1 ps), with 2.5 ps to spare, so it was left for now. The next
change there is to register the take count in the scatter.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - flip-flops
     - utilization
     - clk WNS
     - clk TNS
     - aclk WNS
   * - base
     - 138,675
     - 14,441
     - 53.2%
     - -24.0 ps
     - -24.0 ps
     - met
   * - rerun
     - 117,111
     - 13,390
     - 52.8%
     - -44.6 ps
     - -253 ps
     - met

Not run: clock tree, routing, GDS.
