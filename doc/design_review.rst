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
