Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Each fault that was shown is listed here
with the fix that the plan now carries and the test or run that shows it
closed. The state column says what has actually been run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run, state
   * - DR1
     - The standard's transmitter is g(L_r(q)) = d(q). Writing the cell that
       arrives at k to L_r(k) and reading in order permutes a block a second
       time.
     - high
     - The required scatter order is kept, and a gather order (writes in
       arrival order, reads at L_r(q) from ``cell_perm``) is chosen per
       channel by the ``order`` bit. Which one the DRAM data needs stays an
       open question for the customer (interface document, integration
       notes, README).
     - Model tests ``test_cell_order`` (``GatherOrder``): a block built by a
       transmitter written from the standard's definition comes back in
       order in gather order and not in scatter order. Bench run
       ``test=gather``: every constellation rotated and not, a 64K block and
       a packet that changes a channel's order under a queued block, against
       the bench's own transmitter. Passes.
   * - DR2
     - A non-rotated 64-QAM block takes each point's Q from the next cell.
     - high
     - ``pair`` delays Q only for rotated channels.
     - Bench run ``test=constellations``: every constellation rotated and not
       rotated against the model, LLR by LLR. Passes.
   * - DR3
     - With 16 beats in flight a 150 ns round trip limits the fill to about
       0.6 cells a cycle, and 256-QAM to about 190 Mcells/s.
     - high
     - 16-beat bursts, up to eight outstanding during a fill, the next
       block's first 16 beats prefetched during a drain, and a stated 200 ns
       round-trip assumption.
     - Bench run ``test=workload`` prints ``qam256_cells_per_kcycle`` = 296
       against the goal of 280. Passes.
   * - DR4
     - The even and odd LLR macros still meet a read and a write.
     - medium
     - Read priority and a one-beat holding register for each macro.
     - The ``sram_256x64`` assertion, on in every run, with random
       ``llr_ready`` in run ``test=backpressure``. Passes.
   * - DR5
     - Back-to-back 16K 256-QAM blocks share a beat, so the first block's
       last cell becomes the next block's first.
     - high
     - Requests carry first and last lanes, beats carry a lane mask, the
       fill stops at N_cells.
     - Bench run ``test=shared_beats``: back-to-back 2,025-cell blocks in one
       region against the model. Passes.
   * - DR6
     - A configuration packet under a queued or draining block of its
       channel changes that block's length or mapping.
     - high
     - Each queue entry copies its channel's configuration at acceptance.
     - Bench run ``test=shared_beats``: packets against queued, filling and
       draining blocks of their channel. Passes.
   * - DR7
     - A reset of one domain alone leaves the FIFO pointers apart.
     - high
     - Each reset is caught in its own domain and handed to the other by a
       handshake (see DR13), both FIFO sides stay empty until both clear,
       outstanding beats are drained and dropped, and the AXI valids are
       gated by ``aresetn``.
     - Bench runs ``test=core_reset`` and ``test=fabric_reset``: each reset
       alone in mid-traffic, then an access in the first cycle after it.
       Pass.
   * - DR8
     - A net that drives only a bank's M4 clock pin breaks the M6/M7 trunk
       rule and clocks the bank early.
     - medium
     - Each bank's clock pin shares a leaf net with ungated flops of its
       merge controller.
     - Routed-database rule report and the clock skew script, with bank
       clock pins included. Not yet run (needs the clock tree).
   * - DR9
     - An LVT tree over about 500 um misses the 350 ps insertion delay at SS.
     - medium
     - SLVT trunk, gates and clock buffers within the SLVT limit, equal leaf
       depth, a latency budget per segment.
     - Clock latency and skew script at SS on the first clock-tree
       database. Not yet run.
   * - DR10
     - The cell estimate leaves no room for hold, tree and repair cells.
     - medium
     - A line for them in the sizing table, and ``NUM_DU`` chosen from the
       measured additions.
     - Cell counts at first synthesis and at placement, in the plan and the
       run records. The block is about twice the planned size before the
       tree and hold repair, which stays open.

Second review
-------------

A second reading of the plan against the requirements worked four more
cases through it. Each is listed with what it found in the design as it then
stood.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run, state
   * - DR11
     - With L = (2, 0, 3, 1) the transmitter sends c1, c3, c0, c2. Writing
       arrival k at L(k) leaves c3, c2, c1, c0 in the banks, so pairing
       joins the I of one point with the Q of another. The model came from
       the same plan, so every test passed.
     - high
     - Gather order added beside the required scatter order (DR1).
     - As DR1. Fixed.
   * - DR12
     - ``aresetn`` alone while block N drains and the first 16 beats of
       block N+1 are in flight or already in the crossing FIFO. The plan's
       "the block in progress is closed with erased cells" could mean N,
       whose good data would be erased, while N+1 would wait for beats that
       were dropped.
     - high
     - The interface document already said that a draining block is
       unaffected and that queued blocks fetch again from their first cell.
       It now names the block after a draining one, with its beats in flight
       or in the FIFO. The design was not changed.
     - Bench run ``test=fabric_reset``: the reset with the next block's
       beats in flight, and again with 16 of them in the FIFO and none in
       flight. Passes.
   * - DR13
     - A ``rst_n`` pulse of one ``clk`` cycle between two ``aclk`` edges
       resets the core side only. The fabric keeps its write pointer and
       pushes old beats, which the core then takes as the next block's
       cells with no error flag.
     - high
     - Each reset is caught in its own domain and passed to the other by a
       request and acknowledge handshake, and the catching domain stays in
       reset until the other side has seen the request end. The AXI valid
       and ready outputs are also held low by the caught fabric reset.
     - Bench runs ``test=core_reset`` (one-edge ``rst_n`` pulse) and
       ``test=fabric_pulse`` (``aresetn`` pulse between two ``clk`` edges).
       Both failed on the design before the handshake, and both pass now.
       ``fabric_pulse`` also holds ``m_axi_arvalid`` and ``m_axi_rready`` to
       the edges that the interface document gives around a short pulse.
   * - DR14
     - A descriptor for an unconfigured channel has no FEC length, so the
       length of its error block depends on what a cleared table entry
       codes.
     - medium
     - The interface document already fixed it at one LLR beat with the
       first, last and error flags, whatever the table holds. The design was
       not changed.
     - Bench runs ``test=shared_beats`` (unconfigured channel, channels 28
       and 31) and ``test=core_reset`` (channels configured before a reset).
       Passes.

Review of the revision after the first full pass
------------------------------------------------

The first full pass (run r5, 27 units) changed the plan: 21 distance units,
a new outline, a floorplan that keeps every ``clk`` sink within the clock
reach, and a designed clock tree. The revision was reviewed the same way,
and the changed plan (sections Clocking and Floorplan) once more by a
reviewer who had no part in it, working concrete cases on the first
placement at 21 units.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run, state
   * - DR15
     - A reach limit on the farthest sink alone leaves the near sinks early.
       With sinks at 450 um arriving at 331 ps, 80 ps of skew needs every
       sink at 251 ps or later, about 294 um of path. ``cmd_ctrl`` within
       100 um of the pin on a trunk along the south strip arrives at 116 to
       150 ps, about 215 ps of skew.
     - high
     - The trunk runs to one distribution point, and every group of taps
       has a branch of its own of the same length and repeater count, with
       a repeater on each branch's turn. The plan gives the segments.
     - ``make clock-report`` on the extracted design at every corner. Run
       r7's final database with the flow's extraction: ``clk`` 257.1 to
       327.8 ps at SS with 70.7 ps of skew, 186.7 to 246.1 ps at FF with
       59.4 ps. Passes; not yet confirmed on sign-off's parasitics.
   * - DR16
     - The farthest ``clk`` sinks are macro clock pins, not the far corner.
       With the bank tops 25 um under the north edge, bank 7 and the upper
       LLR macro lie about 449 um from the pin.
     - high
     - The bank wall stands under a north band of 60 um, and the LLR
       macros sit in the south-east corner, so bank 7's clock pin is 412 um
       and the upper LLR macro's 380 um from the pin. The part of the core
       beyond 450 um takes no ``clk`` sink.
     - The plan's table of macro clock pins; ``make clock-report`` with the
       SRAM pins listed. Run r7, extracted: the SRAM clock pins arrive at
       275.1 to 303.3 ps at SS. Passes.
   * - DR17
     - ICGx2 reaches 60 ps of clock slew at TT at about 17 fF, but gates
       were split only above 100 flops, so each drove leaf buffers and its
       output became a trunk net, about 249 of them.
     - high
     - Gates are ``ICGx5`` (41 fF at 60 ps at TT, 2.4 fF on its clock pin)
       and drive at most 40 flops directly, within a leaf span.
       ``ICGx5p33DC``, the cell first chosen (46 fF), has 6.4 fF on its clock
       pin, and the detailed placer could not place it (``DPL-0017`` on the
       bank channels' gates), so it was replaced before the run.
     - Count of trunk nets and ``make check-rules`` on the routed database;
       clock slew in sign-off. Run r7: 806 gates, each driving at most 40 flops directly
       (``FLW-0756``). ``make check-rules`` on its global-routed database,
       which holds no wires yet, counts 199 trunk nets of 1,183 clock nets,
       against 1,703 in run r5. Clock slew at TT is not yet measured.
   * - DR18
     - The die-area ceiling of 83,200 um2 is the 21-unit outline at 52%
       with one row and one site of snapping, so a die that starts well
       below 52% to gain routing room exceeds it.
     - medium
     - ``make check-floorplan`` holds the starting utilization (synthesized
       cells and macros over the core, on the floorplan database) to 52%
       within one row and one site of snapping.
     - ``make check-floorplan``: 52.00% on the 21-unit floorplan database,
       within 0.06%; ``make check-floorplan-bad`` grows the core by four
       rows (51.78%) and must fail. Passes, and fails as it must.
   * - DR19
     - The latency budget gave the tap stage 25 ps. A tap of 16 leaf drivers,
       363 of 382 of them gates with a 6.4 fF clock pin, is 102 fF before
       wire (50 ps at SS), and a distribution point driving one repeater
       for each tap adds about 11 ps, so the farthest sink comes to 335 to
       341 ps.
     - high
     - Taps hold at most 8 leaf drivers, and each branch ends in a repeater
       that drives at most 6 taps, so the distribution point drives one
       repeater for each branch.
     - Clock stage log (``FLW-0774``) and ``make clock-report``. Run r7: 112 taps on 19 branches, the distribution point driving
       19 repeaters; the latest sink's tap stage took 50 ps at SS at global
       routing.
   * - DR20
     - Sixteen gates on one tap give 53 ps of slew at TT before wire, and
       6 of 24 taps exceeded 60 ps in the reviewer's model.
     - high
     - As DR19: eight leaf drivers a tap, about 51 fF before wire.
     - Clock slew in sign-off; the clock stage's slew report. Not yet measured: the flow times no clock slew at TT. Sign-off
       will.
   * - DR21
     - Repeaters at equal steps along a planned detour lose the detour: the
       router joins neighbouring repeaters by their shortest path, so
       routed branches ran 124 to 244 um against 226 um.
     - medium
     - A repeater stands on each branch's turn, and both legs are monotone,
       so the routed length is the planned one.
     - Clock stage; ``make clock-report``. Run r7: every branch in 2 segments of 115 um (57 repeaters).
       Routed branch lengths are not yet measured.
   * - DR22
     - Gates were split by count only. 33 of 107 unsplit gates had a flop
       more than 50 um away, ``u_pair/u_accept_gate`` up to 288 um.
     - medium
     - Gates and leaf buffers are split until each group holds at most 40
       flops within a half-perimeter of 40 um, and every gate stands at the
       centre of its flops.
     - Clock stage log (``FLW-0756``). Run r7: 157 gates split into 696 more copies. Their shared
       enables then missed setup by 136.7 ps at the clock stage, which
       ``repair_design`` ahead of timing repair fixed (48 nets, 231
       buffers).
   * - DR23
     - The fabric clock fence took only cells with an ``aclk`` clock pin,
       so the AXI port buffers, ``axi_reader``'s and ``requant``'s logic had
       to stay outside the area under their own pins.
     - medium
     - The fence also takes the units that run on ``aclk`` and every cell on
       an AXI or ``aresetn`` pin, and buffers later placed inside a fenced
       region join it before each legalization.
     - Floorplan log (``FLW-0742``). Run r7: 2,884 cells fenced (``FLW-0742``). The fence is removed
       at the clock stage, after a legalization failure (``DPL-0036``) on the
       fabric clock's tree buffers.
   * - DR24
     - The global placer treats the fabric region as its bounding box, so
       about 2,800 um2 of the east column inside the reach count as region
       area there.
     - low
     - None in the placer. Legalization keeps the region's real boxes, and
       no ``clk`` sink can be placed in them.
     - Detailed placement; the sink distances in ``make clock-report``.
   * - DR25
     - The SRAM clock pins were hung on tap nets after the tree, up to 90 um
       from the tap, so bank 7's clock path came to 483 um against 412.
     - medium
     - Each SRAM's leaf buffer is made beside its pin before the taps are
       formed, with four of its controller's ungated flops, and joins the
       tap grouping like any leaf driver.
     - Clock stage log (``FLW-0771``). Run r7: 10 SRAM leaf buffers (``FLW-0771``), the SRAM clock pins
       at 275.0 to 298.8 ps at SS at global routing.
   * - DR26
     - Tree cells were placed in the fenced bank channels, on a pin lane and
       outside the die.
     - low
     - Every fenced region is an obstacle for tree cells, and positions are
       clamped into the core.
     - Clock stage; detailed placement after it. Run r7: the clock stage legalized every tree cell.
   * - DR27
     - The east column holds about 11,500 um2, while the demapper, ``llr_pack``
       and ``llr_fifo`` need about 13,400 um2 at the placement density, so
       part of the demapper goes west of the bank wall.
     - medium
     - None in the floorplan: the demapper may spread into the south strip
       and the north band west of the fabric region, both within the reach.
       The plan states where it lies.
     - Placement of the 21-unit run. Run r7 (picture in ``runs/``): the demapper fills the east
       column, the south strip and the middle of the north band; every
       ``clk`` sink lay within 446 um of the pin after global placement.
