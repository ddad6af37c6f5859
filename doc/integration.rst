Integration notes
=================

t2_demap is one flat hard block with ten SRAM macros inside. This page lists
what the chip team needs to place, clock, constrain and connect it. The port
behaviour is in the interface document, and the floorplan and clocking in the
plan.

Cell order: an open question
----------------------------

The requirements fix a scattered write by the standard's cell permutation
with in-order reads: the cell that arrives in position k of a FEC block is
written at bank address L_r(k). The DVB-T2 standard (Frame builder, Cell
Interleaver) defines the transmitter by g(L_r(q)) = d(q), so a block that the
standard's transmitter interleaved is permuted a second time by that scatter,
not restored. The block therefore also has a gather order, chosen per channel
by the ``order`` bit of the configuration packet: cells are written in
arrival order and read at L_r(q), which restores the transmitted order. A
channel uses scatter order unless its packet sets the bit. We need the
customer's answer on which order the DRAM data needs before the block is used
on live signals. Both orders are in every run of the flow, so the answer
changes only the configuration.

Clocks and resets
-----------------

=========  ========  =======================================================
port       period    notes
=========  ========  =======================================================
``clk``    0.943 ns  enters on the west edge within 10 um of the south-west corner
``aclk``   1.25 ns   enters on the north edge beside the AXI pins
=========  ========  =======================================================

The two clocks are asynchronous. The block has its own synchronizers, so the
chip needs no clock relation between them. Both resets are asynchronous
inputs, active low, and are synchronized inside. Each reset can be used
alone. The interface document gives what each does.

In scan shift mode both clocks run at 5.0 ns with ``scan_en`` high. The
chains never mix clocks. ``scan_en`` must be low in functional mode.

Pins
----

=============  =====  ===========================================
interface      edge   ports
=============  =====  ===========================================
AXI read       north  ``m_axi_ar*``, ``m_axi_r*``, ``aclk``, ``aresetn``
command        west   ``cmd_*``, ``clk`` and ``rst_n`` at the south end
LLR            east   ``llr_*``
scan           south  ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
=============  =====  ===========================================

The port budgets assume that the chip registers every interface signal
within the stated delay: 425 ps for the command port, 470 ps for the LLR
port and 500 ps for AXI, counted from the mean clock arrival at the block's
port registers.

Routing over the block
----------------------

Every fifth M5 and M6 track, counted from the die origin, is left empty over
the whole block for the chip's test and control routing. Power is on M8
(horizontal) and M9 (vertical). The M9 straps are the block's power pins.
Signals use M1 to M7.

Power
-----

The IR-drop budget of 2% per rail is the block's own share. The static
analysis adds 3.0 mW for each 2048x39 macro and 1.0 mW for each 256x64
macro, because their views carry no power data.

Hand-off views
--------------

The hand-off views (GDS, LEF abstract, Liberty for the slow and fast corners,
netlist, SPEF and the SDC of both modes) are written from the routed
database. The flow currently ends at detailed placement, so none exists yet.
