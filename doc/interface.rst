Interface of t2_demap
=====================

t2_demap takes FEC-block descriptors and configuration packets on its command
port, fetches each block's cells from DRAM over an AXI4 read master, and
delivers eight max-log LLRs per beat to the LDPC decoder. This document gives
everything that is seen at the ports. It is written so that a testbench can be
built from it and from the Python model (``model/``) alone.

Ports
-----

Every port name starts with its interface prefix. All inputs are sampled and
all outputs are driven on the rising edge of the clock named in the table.

=================  =====  =========  ======  ==================================================
port               dir    width      clock   function
=================  =====  =========  ======  ==================================================
``clk``            in     1                  core clock, 1.06 GHz (0.943 ns)
``rst_n``          in     1          async   core reset, active low
``aclk``           in     1                  fabric clock, 800 MHz (1.25 ns), asynchronous to ``clk``
``aresetn``        in     1          async   fabric reset, active low
``cmd_valid``      in     1          clk     command word offered
``cmd_ready``      out    1          clk     command word accepted when both are high
``cmd_data``       in     64         clk     command word
``m_axi_araddr``   out    32         aclk    burst byte address, 16-byte aligned
``m_axi_arlen``    out    8          aclk    beats minus one, 0 to 15
``m_axi_arsize``   out    3          aclk    constant 3'b100 (16 bytes)
``m_axi_arburst``  out    2          aclk    constant 2'b01 (INCR)
``m_axi_arvalid``  out    1          aclk    read address valid
``m_axi_arready``  in     1          aclk    read address ready
``m_axi_rdata``    in     128        aclk    read data, four cells
``m_axi_rresp``    in     2          aclk    read response, nonzero is an error
``m_axi_rlast``    in     1          aclk    last beat of a burst
``m_axi_rvalid``   in     1          aclk    read data valid
``m_axi_rready``   out    1          aclk    read data ready
``llr_valid``      out    1          clk     LLR beat offered
``llr_ready``      in     1          clk     LLR beat accepted when both are high
``llr_data``       out    48         clk     eight 6-bit LLRs
``llr_tag``        out    16         clk     channel, frame tag and flags of the beat
``scan_en``        in     1          both    scan shift enable, 0 in functional mode
``scan_in``        in     16         both    scan chain inputs
``scan_out``       out    16         both    scan chain outputs
=================  =====  =========  ======  ==================================================

``scan_en`` must be 0 in functional mode. The scan ports have no function in
the RTL, where ``scan_out`` is tied low. The chains are stitched into the
netlist after synthesis.

Command words
-------------

``cmd_data[63:62]`` selects the kind of word. Words are taken strictly in
order. A word of kind ``2'b00`` or ``2'b11`` is accepted and ignored.

Configuration packet (``2'b01``)
  Writes the channel's entry of the configuration table and marks it
  configured. A packet for channel 28 to 31 is accepted and ignored.

  ===========  =====  ====================================================
  bits         name   meaning
  ===========  =====  ====================================================
  [61:57]      ch     channel, 0 to 27
  [56:55]      const  0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM
  [54]         rot    1 for a rotated constellation (cyclic Q delay)
  [53]         fec    0 for 16,200 bits, 1 for 64,800 bits
  [52:45]      scale  noise scale, unsigned
  [44]         order  cell order, 0 scatter, 1 gather (see Bank mapping and permutation)
  [43:32]             reserved, write 0
  [31:0]       base   DRAM byte address of the channel's cell 0; bits [1:0] are ignored
  ===========  =====  ====================================================

Block descriptor (``2'b10``)
  Queues one FEC block of the channel.

  ===========  ======  ===================================================
  bits         name    meaning
  ===========  ======  ===================================================
  [61:57]      ch      channel, 0 to 31
  [56:49]      frame   frame tag, returned in the LLR tag
  [48:25]      offset  cell offset of the block from the channel's base
  [24:10]      shift   cell-interleaver shift P(r), must be below the block's N_cells
  [9:0]                reserved, write 0
  ===========  ======  ===================================================

The frame controller must give a shift below the block's N_cells. With a
larger shift the block keeps its length and tags, but its LLRs are not
defined.

A descriptor enters a queue of four entries and takes a copy of its channel's
table entry when it is accepted. A block holds its entry from acceptance
until its fill has ended, or, for a block of one error beat, until its drain
starts. The draining block and beats in the LLR FIFO hold none. A
configuration packet therefore acts on later descriptors only, never on a
block that is queued, filling or draining.
``cmd_ready`` comes from a register, so it cannot look at the word on the
port. It is high while the queue has room and low while the queue is full or
the core side is in reset. A configuration packet or ignored word that meets
a full queue is taken in the next cycle. A descriptor waits until the queue
has room.

A descriptor whose channel is 28 to 31, or not configured since the last core
reset, gives a block of exactly one LLR beat: eight zero LLRs with the first,
last and error flags set. It fetches nothing from DRAM.

Block size
----------

N_cells follows from the FEC length and the constellation.

=========  ====  =========  =========  ======
const      bits  16K N      64K N      N_d
=========  ====  =========  =========  ======
QPSK       2     8,100      32,400     13/15
16-QAM     4     4,050      16,200     12/14
64-QAM     6     2,700      10,800     12/14
256-QAM    8     2,025      8,100      11/13
=========  ====  =========  =========  ======

The block gives N_cells x bits LLRs, which is 16,200 or 64,800, so 2,025 or
8,100 beats.

DRAM cells
----------

The block's cell k (k = 0 to N_cells-1, in time-deinterleaved order) lies at
byte address ``base + 4 * (offset + k)``, modulo 2^32. Each cell is one 32-bit
little-endian word. A beat at a 16-byte aligned address A holds the cells at
A, A+4, A+8 and A+12 in ``rdata[31:0]``, ``[63:32]``, ``[95:64]`` and
``[127:96]``. A block can start and end inside a beat, and two blocks can
share a beat.

=========  =====  =========================================
bits       name   meaning
=========  =====  =========================================
[11:0]     I      in-phase sample, two's complement
[23:12]    Q      quadrature sample, two's complement
[31:24]    csi    channel-state information, unsigned
=========  =====  =========================================

Requantization keeps 7-bit I and Q and a 5-bit weight::

    I7 = clamp((I + 16) >> 5, -64, 63)        (arithmetic shift)
    Q7 = clamp((Q + 16) >> 5, -64, 63)
    w  = min((csi + 4) >> 3, 31)

A weight of zero marks an erased cell. Every cell of a beat whose ``rresp`` is
nonzero is erased (weight 0, I and Q 0), and the block's error flag is set.
At the demapper's scale a point of unit average power has an amplitude of 40
in the 7-bit values, so 1280 in the DRAM samples.

AXI read policy
---------------

* Bursts are INCR, 16 bytes a beat, at most 16 beats, and never cross a
  256-byte boundary, so never a 4 KB one. A block's beats are requested in
  address order, from the beat holding cell 0 to the beat holding cell
  N_cells-1, each exactly once.
* At most eight bursts are outstanding (address accepted, last beat not yet
  returned).
* ``m_axi_rready`` is low only while the 16-beat crossing FIFO is full. The
  data channel is therefore held only when the banks fall behind.
* Requests for a queued block start once the last burst of the block before
  it has been requested, and are limited to its first 16 beats until its own
  fill starts, so the data channel is never held for a whole drain.
* There is no ID. Data is expected in request order.
* ``m_axi_arvalid`` and ``m_axi_rready`` are forced low while ``aresetn`` is
  low, with no clock edge needed, and stay low while the fabric side is in
  reset (see Resets).

Bank mapping and permutation
----------------------------

The block is written into eight banks of 2048 words, two cells a word. Cell
address a (0 to N_cells-1) maps to bank (a/2) mod 8, row a/16 and half a mod 2.
The ``order`` bit of the channel's configuration selects one of two relations
between the arriving sequence d (the requantized DRAM cells of the block, in
DRAM order) and the drained sequence c that goes to pairing.

=====  =======  ============================  ============================  ==============
order  name     cell k of d is written at     cell q of c is read from      relation
=====  =======  ============================  ============================  ==============
0      scatter  L_r(k)                        q                             c[L_r(k)] = d[k]
1      gather   k                             L_r(q)                        c[q] = d[L_r(q)]
=====  =======  ============================  ============================  ==============

Scatter order is the scattered write of the requirements, with in-order reads.
Gather order is the receiver of the standard's transmitter, which is defined by
g(L_r(q)) = d(q): a block interleaved by the standard leaves in its original
order. A gather drain reads one cell a cycle, one bank word for each cell, so
it keeps the demapper busy in every constellation. The order is copied into a
descriptor's queue entry on acceptance like every other field of the table.

L_r(k) is the cell-interleaver address of the DVB-T2 standard (ETSI EN 302 755,
Bit-interleaved coding and modulation, Cell Interleaver)::

    L_r(q) = (L_0(q) + P(r)) mod N_cells

where P(r) is the shift of the descriptor and L_0 is the q-th value below
N_cells of the sequence R_i, i = 0, 1, 2, and so on. R_i has N_d bits, with
R_i[N_d-1] = i mod 2 and R_i[N_d-2:0] = R'_i. R'_0 = R'_1 = 0, R'_2 = 1, and
for i > 2 the register R'_i is R'_(i-1) shifted one place towards bit 0 with
the new bit N_d-2 equal to the XOR of these bits of R'_(i-1):

====  =====================
N_d   bits of R'_(i-1)
====  =====================
11    0, 3
12    0, 2
13    0, 1, 4, 6
14    0, 1, 4, 5, 9, 11
15    0, 1, 2, 12
====  =====================

Note that the standard defines its transmitter by g(L_r(q)) = d(q). In-order
reads of a block written at L_r(k) (scatter order) therefore return the
original cell order only where the transmitter relation is inverted. Which
order the customer's DRAM data needs is an open question, listed in the
integration notes. Both are built, and a channel uses scatter order unless its
configuration packet sets ``order``.

Pairing and points
------------------

For a rotated channel, point i takes I and its weight from drained cell i and
Q and its weight from cell i+1. The last point takes Q from cell 0. For a
channel without rotation, point i is cell i, with its weight on both halves.
A half with weight 0 is erased.

Demapping
---------

Bits y_0 to y_(m-1) of a point follow the standard's Gray mapping (Bit
Interleaved Coding and Modulation, Mapping bits onto constellations). The
even bits select the real level and the odd bits the imaginary level, and the
first bit of each axis is 1 for a negative level. A rotated channel uses the
standard's rotation angle (29.0, 16.8, 8.6 and atan(1/16) degrees). The model
holds the point coordinates at the scale above, rounded to integers.

For every candidate point x the distance is::

    D(x) = wI * (yI - xI)^2 + wQ * (yQ - xQ)^2

and for each bit b the LLR is (the shift is arithmetic, so it rounds down)::

    LLR_b = clamp(((D1_b - D0_b) * scale + 2^13) >> 14, -31, 31)

where D0_b and D1_b are the least D over the candidates with bit b equal to 0
and to 1. A positive LLR favours a zero. Where a bit value has no candidate,
its least distance is taken as 2^20 - 1.

Candidates:

* QPSK and 16-QAM: all points.
* 64-QAM and 256-QAM, both halves live: the sub-region of the quadrant given
  by the signs of yI and yQ (a value of 0 counts as positive), widened by one
  level across each axis. That is real and imaginary level indices 3 to 7 or
  0 to 4 for 64-QAM (25 points) and 7 to 15 or 0 to 8 for 256-QAM (81 points).
* 64-QAM and 256-QAM, one half erased: the points whose level index on the
  live axis lies in a window of 3 (64-QAM) or 5 (256-QAM) levels around the
  live sample, on every level of the other axis. The window's centre is the
  number of the model's thresholds for that axis that the sample reaches,
  and the window is clamped to the constellation.
* Both halves erased: every LLR is 0.

LLR beats
---------

A block's LLRs leave in order: bit b of point i is LLR number i * m + b, and
beat n carries LLRs 8n to 8n+7, LLR 8n + j in ``llr_data[6j+5:6j]`` as two's
complement. Every FEC length is a multiple of eight, so a beat never holds
two blocks.

=========  ======  ===================================================
bits       name    meaning
=========  ======  ===================================================
[4:0]      ch      channel of the descriptor
[12:5]     frame   frame tag of the descriptor
[13]       first   first beat of the block
[14]       last    last beat of the block
[15]       error   set on every beat of a block with an error (below)
=========  ======  ===================================================

A block has an error when a beat that its fill took had a nonzero ``rresp``
(a beat that a fabric reset dropped counts only by the response to its new
request), when its channel is unconfigured or above 27, or when it was cut by
a fabric reset.
A bank parity error found while the block drains sets the flag from the beat
that holds the LLRs of the point of the first drained cell whose bank word
fails parity, to the end of the block. In gather order that cell can be the
other cell of the faulty word, so the flag can start before the faulty cell's
own point.

Blocks leave in descriptor order. ``llr_valid`` stays high and the beat
stays unchanged until ``llr_ready`` is high.

Where requests meet
-------------------

Two cells of one bank word in flight
  Both cells of a word go to the same bank queue, in arrival order. The bank
  finishes its read-merge-write of the first before it reads for the second,
  so both cells land.

Two queued cells for one bank
  They are written in arrival order. A beat is taken only when every bank
  queue has room for its cells, so no cell is dropped.

A configuration packet against a queued, filling or draining block of its channel
  The packet changes later descriptors only. The other blocks keep the copy
  that they took on acceptance.

A read and a write on one LLR macro
  The read goes first. The write waits one cycle in a holding register. The
  order of the LLR beats is unchanged.

Fill against drain
  The next block's fill starts only after the drain has read the last word of
  the block before, so no bank word is overwritten before it is read. A block
  closed as erased reads no bank word, so the next block's fill starts, and
  the rest of its beats are requested, as soon as the erased block's drain
  begins.

Resets
------

Both resets must be asserted together at power-up. After that, either can be
asserted alone.

Each reset pin is caught by a two-flop synchronizer in its own domain and then
handed to the other domain by a request and acknowledge handshake. The domain
that caught the reset stays in reset until the other domain has seen the
request and seen it end. A pulse that is caught in its own domain therefore
always reaches both sides of both crossing FIFOs, however short it is, and the
other domain's copy ends before the catching domain leaves reset. A pulse that
contains no rising edge of its own clock may be missed, and is then ignored by
both domains. A pulse of at least two periods of its own clock (1.886 ns for
``rst_n``, 2.5 ns for ``aresetn``) is always taken. Both domains have left
reset at most 25 ns after the pin rises. Flip-flops are reset synchronously.

``rst_n`` alone
  The core side empties the command queue, clears the configuration table to
  unconfigured, drops the block in progress and empties the LLR FIFO.
  ``cmd_ready`` and ``llr_valid`` are low from the second or third ``clk``
  edge after ``rst_n`` falls until the core side leaves reset. The fabric side
  keeps ``m_axi_rready`` high for the beats of its outstanding bursts, drops
  them, and issues no new burst until both resets have ended and every
  outstanding burst has returned. The fabric side sees the reset at most
  9 ns after the pin falls at the rated clocks: three ``clk`` and three
  ``aclk`` periods (6.6 ns) through the capture, the request flop and the
  synchronizer into ``aclk``, plus the pin's input path and the crossing,
  each constrained to one ``clk`` period. Until then it can still issue
  bursts that the core side requested before the reset, and their beats are
  taken and dropped with those of the outstanding bursts.

``aresetn`` alone
  ``m_axi_arvalid`` and ``m_axi_rready`` go low at once and are low while
  the pin is low. The fabric side is in reset from the second or third
  rising ``aclk`` edge after the pin falls until the handshake ends, and both
  outputs are low for all of that time. A pulse that holds three rising
  ``aclk`` edges therefore keeps them low from its fall to the end of the
  fabric reset. After a shorter pulse they can follow the fabric side from
  the rise of the pin until the fabric side's reset begins. AXI wants
  ``arvalid`` low all through a reset, so ``aresetn`` must hold three rising
  ``aclk`` edges for the port to keep the AXI rules. Bursts in flight are
  forgotten. The core side acts on the reset at most 9 ns after the pin
  falls at the rated clocks, by the same count with the clocks exchanged.
  Then a block whose fill had not finished is closed as erased: it leaves as
  N_cells x m zero LLRs with the error flag on every beat. This holds too
  for a descriptor accepted after the pin fell whose fill started before the
  core side acted on the reset. A block that was draining is unaffected and
  leaves unchanged. Queued blocks keep their place and fetch their cells from
  the start once both resets have ended. This holds for the block after a
  draining one too: the beats that were requested for it during the drain,
  whether still in flight or already in the crossing FIFO, are dropped and
  requested again.

Both crossing FIFOs are held empty on both sides while either reset is seen.
A command word offered in the first cycle after a reset ends is held until
``cmd_ready`` rises and is then taken normally.

Throughput
----------

With a block resident, the demapper takes a point in one cycle for every
``NUM_DU`` candidates of its window, one for each distance unit, rounded up
(``NUM_DU`` is 21 to 27, and 21 in the release). With 21 units a 256-QAM
point (81 candidates) takes four cycles, a 64-QAM point with both halves
live (25 candidates, 24 with one half erased) two cycles, and a QPSK or
16-QAM point or an erased point one cycle. Back-to-back 64K 256-QAM blocks,
with the AXI slave answering 150 ns after each request, run at no less than
222 cells per thousand ``clk`` cycles with 21 units (235 Mcells/s at
1.06 GHz) and 280 with 27 units, where a 256-QAM point takes three cycles
and a 64-QAM point one. The testbench prints this figure as
``FIGURE qam256_cells_per_kcycle``.
