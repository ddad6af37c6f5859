Plan of t2_demap
================

t2_demap is the DVB-T2 cell deinterleaver back end and rotated-QAM demapper
of a 28-channel headend demodulator. It takes one FEC block at a time from
DRAM over AXI, restores the block's cell order in eight SRAM banks, pairs each
point's I with its delayed Q, and turns every point into max-log LLRs for the
LDPC decoder. It is one flat level in ASAP7 at 1.06 GHz, with ten SRAM
macros. The ports and everything seen at them are in the interface document.
This plan gives the units, the sizes and margins and how they were derived,
the clocking and the floorplan.

Operation
---------

A block runs in two phases. In the fill phase the block's cells arrive over
AXI, are requantized in the fabric domain, cross into the core domain four at
a time, and are written into the banks. In the drain phase the banks are read
back, cells are paired into points, and the points are demapped and packed
into LLR beats. The phases of one block never overlap. The next block's fill
starts as soon as the drain has read the last word, and its first 16 beats
are requested as soon as the block before has requested its last burst, so
the DRAM latency is hidden behind the drain.

The channel's ``order`` bit decides where the permutation is applied. In
scatter order the fill writes cell k at address L_r(k) and the drain reads
the addresses in order. In gather order the fill writes cell k at address k
and the drain reads cell q from address L_r(q). Both orders use the same
bank mapping, the same pairing and the same demapper, and the bit travels
with the block from its descriptor's acceptance.

.. list-table:: Units
   :header-rows: 1
   :widths: 14 8 78

   * - unit
     - clock
     - function
   * - ``cmd_ctrl``
     - clk
     - Decodes command words, keeps the 28-entry configuration table and the
       four-entry descriptor queue, splits each block into bursts and
       sequences fill and drain.
   * - ``axi_reader``
     - aclk
     - Issues bursts of up to 16 beats, at most eight outstanding, and
       registers every AXI signal at the north edge.
   * - ``requant``
     - aclk
     - Cuts each 32-bit cell to 7-bit I and Q and a 5-bit weight.
   * - ``async_fifo``
     - both
     - Gray-pointer FIFOs: burst requests into aclk (4 entries), requantized
       beats into clk (16 entries).
   * - ``cell_perm``
     - clk
     - Generates L_r(k), up to four addresses a cycle for a scatter fill or
       one a cycle for a gather drain.
   * - ``scatter``
     - clk
     - Steers four cells a beat into eight bank queues, at the addresses
       from ``cell_perm`` or, in gather order, at consecutive addresses.
   * - ``bank_merge``
     - clk
     - One for each bank: queue, read-merge-write and parity.
   * - ``drain``
     - clk
     - Reads four cells an access in address order, or one word for each
       cell in gather order, and checks parity.
   * - ``pair``
     - clk
     - Joins I of cell i with Q of cell i+1 on rotated channels.
   * - ``demap``
     - clk
     - ``NUM_DU`` distance units, per-bit minima and LLR scaling.
   * - ``llr_pack``
     - clk
     - Packs LLRs into beats of eight with the tag.
   * - ``llr_fifo``
     - clk
     - 512-beat output FIFO in two 256x64 macros.

Gather order
------------

A gather fill goes through the scatter unchanged except for its addresses.
The scatter counts the block's cells itself and keeps the low four bits of
the next four addresses in registers, with the row of the first, so the bank
match of a beat is no deeper than with addresses from ``cell_perm``.
Consecutive addresses spread a beat over two or three banks, two cells to a
word, and the fill bench takes an 8,100-cell block at 3.98 cells a cycle
with a beat offered every cycle. In the chip the fabric sets the pace at
about 3.0. ``cell_perm`` starts with the fill as in scatter order, but the
scatter leaves its addresses alone, so it fills its window and backing queue
with the first 20 values of L_r(q) and waits for the drain.

The drain takes one address a cycle from the window and reads one bank word
for each cell. The address goes from register to register on its way from
the north strip to the bank pins, as the table shows. The window's first
address (15 bits) and its count (3 bits) cross the bank wall southward and
the take crosses it northward, each from a register to a register. The bank
row and the one-hot bank read are registered in the drain before they turn
back to the bank's address pins, so no gate lies between ``cell_perm`` and a
macro.

.. list-table:: Gather drain, one cell
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - step
   * - 0
     - ``perm_take`` is high, and ``cell_perm`` moves its window on by one.
   * - 1
     - ``bank_read`` and ``bank_row`` reach the bank, loaded from the
       window's first address. The bank, pair and half of the read follow
       in registers.
   * - 2
     - The word comes back and is written into its place in the prefetch
       buffer.
   * - 3
     - The half is selected, the word's parity is checked, and the cell is
       loaded into the output register.

The first cell leaves 6 cycles after ``start``, one cycle later than in
scatter order. The returning words wait in the prefetch buffer, which holds
two groups of two words in scatter order and four single words in gather
order. A take counts against the four places from the cycle it is made, so
every word that comes back has a place even if the output stalls for good.
At one take a cycle there is always one word taken, one being read, one
coming back and one in the buffer, and the last one leaves in the cycle of
the next take, so four places are just enough. With three places the drain
gives three cells in four cycles, which the fill bench shows. With four,
gather blocks of 8,100, 10,800 and 16,200 cells leave the drain in exactly
N_cells cycles when the output is always ready. The demapper is therefore
kept busy for QPSK to 64-QAM, and a 256-QAM block runs at the demapper's
pace (four cycles a point at 21 units, see Throughput below). Scatter order
keeps its timing. The fill bench checks the gather path from the fill to the
points, and the top-level testbench runs gather order in ``test=gather``.

A gather word that comes from the other bank of its pair than the buffer
place it goes to is swapped in after the pair select. The swap costs about
140 cells and is the largest single part of the drain's share below. Cells
were counted with ``tests/unit/fill/cells.sh`` and ``tests/unit/ctrl/cells.sh``
(Yosys, ASAP7 RVT at SS), before and after gather order was added.

.. list-table:: Cells added for gather order
   :header-rows: 1

   * - unit
     - before
     - after
     - added
     - where
   * - ``cmd_ctrl``
     - 3,755
     - 3,797
     - 42
     - the order bit in 28 table entries and 4 queue entries
   * - ``scatter``
     - 2,877
     - 3,158
     - 281
     - 28 flip-flops, the address counter and the select in front of the
       bank match
   * - ``drain``
     - 994
     - 1,282
     - 288
     - 35 flip-flops, the swap, the take and its count
   * - ``cell_perm``
     - 3,721
     - 3,716
     - -5
     - the second take input, within synthesis noise
   * - total
     - 11,347
     - 11,953
     - 606
     -

Sizes and margins
-----------------

Core outline
  The first estimate is 9,000 um2 of standard cells and 28,500 um2 of macros
  (eight 20.33 x 166.6 um banks and two 16.72 x 42.0 um macros). At 52%
  utilization the core needs 72,100 um2, which at 1.2:1 is 294 x 245 um. The
  flow recomputes the outline from the synthesized cell area.

Bank wall and channels
  Eight banks side by side take 162.6 um. Banks are mirrored in pairs, so
  that the pins of two banks face each other across a channel. Four channels
  of 18 um take 72 um, and the wall is about 235 um wide. Each channel holds
  its two banks' queues and merge logic (about 1,500 cells) and the hold
  buffers of 104 SRAM inputs, in 18 x 166.6 um, so the channels stay well
  below the core's density.

Merge path
  A scattered write takes two cycles of one bank: a read, then the merge and
  write-back in the next cycle. The merge path runs from the bank's
  ``rd_out`` through the half select and the parity tree back to its
  ``wd_in``. The budget is 943 ps, less 28 ps of uncertainty, 240 ps of
  clock-to-output (218 ps with the 10% derate) and 55 ps of setup (50 ps
  derated), which leaves about 620 ps for the select, a 38-input XOR tree and
  the wires between the bank's read and write pins, before the skew of the
  bank against itself. The merge logic is placed in the channel against the
  bank's pins.

Hold room at the SRAM pins
  The macros need 50 ps of hold at every corner on each of their 564 inputs
  (52 on each bank and 74 on each output macro). At about five hold buffers
  an input, each channel needs room for about 520 buffers, roughly 50 um2.

Throughput
  A 64K 256-QAM block has 8,100 cells. Filled at two cells a cycle and
  drained at one point every three cycles it takes 4,050 + 24,300 cycles,
  which is 0.286 cells a cycle or 303 Mcells/s at 1.06 GHz, against 213
  Mcells/s for 28 channels, with 27 distance units. With 21 to 26 units a
  256-QAM point takes four cycles, which gives 0.222 cells a cycle (235
  Mcells/s), and below 25 units a 64-QAM point takes two. At the 21 units
  of the frozen RTL the goal is 222 cells per 1,000 cycles, and the bench's
  sustained workload gives 228.

Hold margin
  The flow repairs hold at the clock stage and at global routing with a
  margin on top of the SDC's 8 ps of uncertainty. It is set from run r5,
  where the global-routed database was timed endpoint by endpoint against
  sign-off's extracted timing of the final database (31,450 hold
  endpoints, matched by name at both corners). Only the fast corner
  decides: among the 9,007 endpoints within 20 ps of failing at global
  routing, extraction was worse by up to 6.3 ps for 99% of them and 11.8 ps
  for 99.9%, and at the slow corner only 7 endpoints lay that close. A
  margin of 12 ps covers 99.9%, and leaves 9 endpoints short by up to 8.4
  ps, the worst of them the scan inputs, whose nets the global router
  estimated at 28.7 fF where extraction found 10.8 fF.

Slew margin
  Run r5's routed design broke the 320 ps slew limit at 14 pins by up to
  21% (388 ps) where the repair at global routing had met it, so slew and
  capacitance are repaired with 20% in hand.

Setup margin
  Run r7 came out of global routing with +1.75 ps of setup slack at SS and
  was -1.7 ps after extraction, at sign-off as in the flow. Setup is
  repaired at the clock stage and at global routing with 8 ps in hand, a
  little over twice that loss.

Bank queue depth
  A beat is taken only when every bank queue has room for its cells, so a
  queue must hold at least four cells. Consecutive permutation addresses
  share their low bits, so beats crowd one bank more often than random
  addresses would: a 64K 256-QAM block has 91 to 201 beats with three or
  more cells for one bank. ``python3 model/queue_depth.py`` simulates eight
  queues, each serving one cell every two cycles, and gives the sustained
  fill rate and the resulting 256-QAM throughput (fill, then drain at three
  cycles a point, 200 cycles of overhead a block).

  .. list-table::
     :header-rows: 1

     * - depth
       - fill rate, beats every cycle
       - fill rate, beats at the fabric rate
       - 256-QAM cells per 1,000 cycles
     * - 2
       - stalls
       - stalls
       - none
     * - 4
       - 2.76
       - 2.76
       - 295
     * - 8
       - 3.27
       - 3.00
       - 298
     * - 16
       - 3.62
       - 3.00
       - 298

  Depth 8 reaches the rate at which the crossing FIFO delivers cells
  (four cells every 1.25 ns, 3.02 cells a core cycle), so it is the depth
  used. Depth 16 would gain about 29 cycles a block for about 6,300 cells.

Pipeline depths
  Measured in the unit testbenches, in ``clk`` cycles unless noted.

  .. list-table::
     :header-rows: 1

     * - unit
       - latency
     * - ``axi_reader`` and ``requant``
       - 2 ``aclk`` edges from the R handshake to the FIFO write
     * - ``async_fifo``
       - 3 read-clock edges from write to ``rvalid``
     * - ``cell_perm``
       - 5 from ``start`` to the first addresses, then five PRBS steps a cycle
     * - ``scatter`` to the banks
       - 3 from a taken beat to the bank queue, 10 from ``fill_start`` to the
         first bank write
     * - ``drain``
       - 5 from ``start`` to the first cell (6 in gather order), one cell a
         cycle
     * - ``pair``
       - 1
     * - ``demap``
       - 12 for a one-cycle point, 13 for a two-cycle 64-QAM point and 15
         for 256-QAM at 21 units (14 for 256-QAM at 27)
     * - ``llr_pack``
       - 1
     * - ``llr_fifo``
       - 2 from an accepted beat to ``llr_valid``

Demapper structure
  Every point is turned by a multiple of 90 degrees, and a one-half window
  is mirrored, so that its candidates always fall in one fixed region. Each
  distance unit then sees at most one candidate per constellation, issue
  cycle and window, and its coordinate table has a few dozen entries. A
  unit looks up its candidate in one stage and subtracts and takes the
  absolute value in the next, because the issue registers drive every unit
  and their buffer tree fills most of a cycle. The square, the weight
  multiply (from the unit's own copy of the weight digits) and the sum of
  the two weighted squares take a stage each. Units are grouped by eight. Each group registers the order of every pair of its
  distances, and the next stage picks the sixteen per-bit minima directly,
  so no stage holds more than two compare-selects. The LLR stages undo the
  turn by swapping bit lanes and flipping signs. The whole pipeline stalls
  behind a skid register at its output, and every stage's data registers
  are clock-gated by that stage's valid.

Cell count and the number of distance units
  ``NUM_DU`` was to be set within 21 to 27 to come nearest 50,000 placed
  cells. The 27-unit block synthesized to 116,632 cells (run r5), so it is
  21, the count that comes nearest. The demapper scales by about 16% from
  27 to 21 units, and the block synthesizes to 102,459 cells at 21. At 21
  units a 256-QAM point takes four cycles and a 64-QAM point two (interface
  document, Throughput), which gives 228 256-QAM cells per 1,000 cycles in
  the bench's sustained workload, against the goal of 222. Nothing was
  padded or removed to approach the old figure.

  The table compares the first estimate with the synthesis at 21 units
  (ORFS with Yosys and the ABC speed script, ASAP7 SS, LVT and SLVT; ``make
  units`` writes it). Cells include inverters and buffers. The kit's scan
  flip-flop has only an inverted output, so nearly every flip-flop brings an
  inverter, about 14,000 in all.

  .. list-table::
     :header-rows: 1

     * - unit
       - first estimate
       - synthesized, 21 units
       - flip-flops
     * - ``demap`` (distance units, minimum groups, LLR lanes)
       - 32,000 (27 units)
       - 64,064
       - 5,985
     * - ``scatter``, eight ``bank_merge``
       - 6,000
       - 18,329
       - 2,847
     * - ``axi_reader``, both ``async_fifo``, ``requant``
       - 4,000
       - 6,094
       - 2,091
     * - ``drain``, ``pair``
       - 2,500
       - 2,212
       - 417
     * - ``cmd_ctrl``
       - 2,500
       - 4,424
       - 1,939
     * - ``cell_perm``
       - 1,500
       - 4,909
       - 544
     * - ``llr_pack``, ``llr_fifo``
       - 1,500
       - 2,340
       - 488
     * - reset handshakes, SRAM wrappers, top level
       -
       - 87
       - 16
     * - total
       - 43,000
       - 102,459
       - 14,327

  Five units exceeded the estimate. A distance unit takes 1,476 cells, with
  its own copy of the weight digits and a register after each of its six
  stages (180 flip-flops), and the minimum groups and LLR lanes add 24,300
  more. The bank queues hold eight cells of 19 bits and their addresses for
  each bank, with the read-merge-write and parity logic, 1,714 cells a
  bank. ``cmd_ctrl`` holds the 28-entry configuration table in flip-flops,
  ``cell_perm`` steps its PRBS up to five times a cycle and keeps a window
  and backing queue of 20 addresses, and the beat FIFO holds 16 beats of four
  cells. The estimate of 7,000 cells for the tree, hold buffers and repair
  is compared with the placed design in the run records.

  What the back end adds was measured in run r7 (cells without fillers
  and taps):

  .. list-table::
     :header-rows: 1

     * - stage
       - cells
       - added there
     * - synthesized
       - 102,459
       -
     * - placed, with scan (``3_place``)
       - 99,548
       - 4,388 placement buffers; synthesis buffers and unused cells removed
     * - after the clock tree (``4_cts``)
       - 103,540
       - 696 gate copies, 259 tree buffers, 231 enable buffers, 2,769 hold
         buffers
     * - after repair at global routing (``5_1_grt``)
       - 103,713
       - 47 slew buffers, 125 hold buffers

  The first estimate gave the tree, hold buffers and repair 7,000 cells.
  Run r7 needed about 4,200 for them, against 21,000 in run r5 (17,534 of
  them hold buffers), because the scan chains are now ordered by clock leaf
  after the tree and the tree is balanced by construction.

Clocking
--------

``clk`` enters at the south-west corner, within 10 um of it. A balanced tree
reaches every sink at the latency of its farthest one, so the floorplan
keeps every ``clk`` sink within a clock reach of 450 um of the pin, counted
as Manhattan distance along the tree's path. On a repeated M7 line of SLVT
``BUFx24`` a segment apart (100 um), ``clk`` covers 440 um in 226 ps at SS,
0.51 ps/um (measured on the placement of run r2). The tap stage and the
gate or leaf buffer with its leaf net take about 115 ps more, so a sink at
the full reach comes to about 330 ps, and the budget keeps 20 ps in hand.

.. list-table:: Latency budget of ``clk`` at SS, farthest sink
   :header-rows: 1

   * - segment
     - path length
     - budget
     - run r7, global routing
   * - input buffer and trunk from the pin to the distribution point, with
       the branch to the farthest group of taps
     - 420 um
     - 215 ps
     - 221 ps (420 um)
   * - tap and its star net to 8 leaf drivers
     - 30 um
     - 65 ps
     - 50 ps
   * - clock gate (``ICGx5``) or leaf buffer (``BUFx12f``) and its
       leaf net of up to 32 flops (40 in the bank channels)
     - 20 um
     - 50 ps
     - 47 ps
   * - total, against 350 ps
     - 470 um
     - 330 ps
     - 318 ps

The tree has four levels below the trunk, and all of them are built by
``flow/clock_trunk.tcl`` before the tree builder runs, which then makes only
the ``aclk`` tree.

* Leaf drivers. A clock gate drives its flops directly, so that its output
  is a leaf net. Gates are ``ICGx5``, which holds 60 ps of clock slew at TT
  up to about 41 fF with 2.4 fF on its clock pin. A gate is split into
  copies until each holds at most 32 flops within a half-perimeter of 20
  um, and every gate stands at the centre of its flops. Run r7 split at 40
  flops within 40 um, and sign-off found 153 clock pins over 60 ps at TT
  (worst 87.6 ps), all on gates of 20 to 38 flops spread over up to 40 um.
  The gate's own slew was 38 to 53 ps there and the rest came from the leaf
  wire, whose part grows with the square of its length, so halving the span
  quarters it. Gates fenced into the bank channels keep 40 flops within 40
  um, because with the narrow split the legalizer could not place the
  channel between banks 2 and 3 (``DPL-0017``) and none of r7's slow pins
  lay in a channel. Ungated flops are
  cut the same way, and each group gets a ``BUFx12f`` at its centre. Each
  SRAM gets a ``BUFx12f`` of its own beside its clock pin, which also clocks
  the four ungated flops of its controller nearest the pin, so that no net
  drives an SRAM clock pin alone.
* Taps. Leaf drivers are cut into groups of at most 8 by halving along the
  longer side, and each group gets a ``BUFx24`` tap at its centre, about 20
  to 50 fF of gate and buffer pins and wire.
* Branches. Taps are cut into groups of at most 6, and each group is fed by
  the last repeater of a branch of its own. Every branch starts at the one
  distribution point, has the length of the longest one (the distance to
  the farthest group) and the same number of equal segments, of at most
  about 140 um (two of 115 um in run r7). A near branch turns at a repeater that lies a whole number of
  segments from the distribution point and comes back, and both of its legs
  are monotone, so the router's shortest path between neighbouring
  repeaters keeps the planned length. The distribution point is the free
  point that reaches the farthest group soonest from the pin, and among
  those the one with the least branch wire.
* Distribution point. Every branch starts with a repeater at the point,
  and one ``BUFx24`` drives at most 12 of these branch heads, so the point
  holds several buffers side by side on the trunk's last net, each with the
  heads of neighbouring directions. Run r11's single buffer drove all 36
  heads, about 87 fF, with 67 to 70 ps of slew at TT on global-routing
  parasitics against the limit of 60 ps; run r7's drove 19. Extracted, in
  r11's sign-off run, no clock pin had more than 41.0 ps at TT, so the
  estimate overstates these nets; with three buffers, run r12's insertion
  delay at global routing was 15 ps shorter.
* Trunk. A repeated line from the pin runs east and then north to the
  distribution point, with a repeater at least every 140 um.

Tree cells avoid the macros and every fenced region, and are legalized with
the rest. Trunk and branch nets route on M6 and M7 at twice the spacing,
and at three times the width on M7 (the non-default rule ``clock_trunk``).
The GDS rules bar a width of an even multiple of the minimum on M6 and M7
(``M6.W.3``, ``M7.W.3``), which run r7's double width broke at every wire
end. Any wire wider than 32 nm needs 72 nm of spacing, and an M6 track lies
at most two tracks (128 nm) from a reserved one, whose blockage a 96 nm wire
then misses by 8 nm. Run r10's router could not place the wide M6 wires for
that reason, so M6 keeps the minimum width. The tree is balanced by its
construction. If the extracted design misses 80 ps of skew, the next step
is to balance by the leaf drivers' sizes and by moving leaf drivers between
neighbouring taps, not by padding; the padding of run r5's tree stays
available with ``CLOCK_BALANCE_PADDING=1``. Segments of 140 um came out 13
ps faster than 100 um on the trunk of a trial on run r5's placement, with
clock wires estimated as M6.

The near sinks are the reason for the equal branches. ``cmd_ctrl`` lies within
100 um of the pin, and fed from a trunk along the south strip it would be
clocked about 200 ps before the banks. With every branch as long as the
longest, its taps see the same path length as the farthest ones.

The macro clock pins sit at the north ends of the macros (164.7 of 166.6 um
on a bank, 41.7 of 42.0 um on an LLR macro), which makes them the farthest
sinks of the bank wall.

.. list-table:: Macro clock pins, distance from the ``clk`` pin
   :header-rows: 1

   * - macro
     - clock pin (um)
     - distance
   * - bank 7
     - 217.9, 199.3
     - 412 um
   * - bank 6
     - 199.6, 199.3
     - 394 um
   * - bank 0
     - 22.5, 199.3
     - 217 um
   * - upper LLR macro
     - 296.4, 88.0
     - 379 um
   * - lower LLR macro
     - 296.4, 43.8
     - 335 um

``aclk`` enters on the north edge at the west end of the AXI pins and has a
tree of its own in the fabric clock region, made by the tree builder. Skew
within each clock is held to 80 ps.

Clock gating covers the fill path, the drain and pair path, each demapper
pipeline stage, the configuration table and the AXI data path, through the
``clock_gate`` wrapper with its test enable on ``scan_en``.

Clock tree of the first full pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to run r5 (27 distance units), the clock stage (``make cts``) lets
OpenROAD's tree builder make an H-tree of SLVT BUFx24 from the centre of the
sinks, and three hooks around it correct what it does badly on this block.

* Before the tree (``flow/pre_clock.tcl``) the ten SRAM clock pins are taken
  off the clock, and every clock gate with more than 100 flops is split into
  copies placed among their flops. The demapper's stage gates drove up to
  1,174 flops each, so 11 gates became 67.
* After the tree (``flow/clock.tcl``) each SRAM gets a leaf buffer of its own
  beside its clock pin. It is fed from the same net as the nearest leaf of
  its controller's ungated flops (the bank's ``bank_merge``, or ``llr_fifo``)
  and takes four of those flops, so no SRAM is alone on a net and every SRAM
  is clocked at leaf latency.
* ``flow/clock_balance.tcl`` then removes the tree builder's delay cells and
  pads every leaf net with BUFx2 SLVT cells up to the latest leaf net of its
  clock, using the timer's sink latencies in three passes. Padding is put as
  high in the tree as a whole branch allows. Only then is the SDC read again
  and timing repaired.

We measure with ``make clock-report CLOCK_ODB=... [CLOCK_SPEF=...]``, in one
OpenROAD session for each corner. The latency of a sink is taken midway
between the early and the late arrival of its active edge, so the 5% derates
cancel, and the skew is the latest minus the earliest sink of one clock. The
sinks are all flops, gated or not, and the SRAM clock pins. The report fails
above 80 ps of skew or 350 ps of insertion for either clock.
``make clock-report-bad`` puts eight delay cells ahead of bank 0's clock pin
and must see the report fail.

The table compares the stock tree of run ``r2`` (the full flow on commit
``032bafd``, its own ``4_cts.odb``) with this stage run on r2's placement.
Both were measured after timing repair, with wires estimated from the
placement (clock wires as M5).

.. list-table:: Clock tree on r2's placement
   :header-rows: 1

   * - figure
     - stock, SS
     - this stage, SS
     - stock, FF
     - this stage, FF
   * - ``clk`` insertion, min / mean / max
     - 509 / 585 / 667 ps
     - 445 / 465 / 492 ps
     - 345 / 396 / 463 ps
     - 308 / 322 / 336 ps
   * - ``clk`` skew
     - 158 ps
     - 47 ps
     - 118 ps
     - 28 ps
   * - SRAM clock pins
     - 557 to 643 ps
     - 453 to 471 ps
     - 377 to 428 ps
     - 313 to 324 ps
   * - ``aclk`` insertion max, skew
     - 280 ps, 34 ps
     - 264 ps, 22 ps
     - 188 ps, 32 ps
     - 180 ps, 17 ps

.. list-table:: Cost and side effects
   :header-rows: 1

   * - figure
     - stock
     - this stage
   * - clock buffers
     - 1,749 (1,743 BUFx24 LVT)
     - 2,613 (1,735 BUFx24 and 871 BUFx2 padding, SLVT)
   * - clock gates
     - 181
     - 237
   * - clock nets with an SRAM and no register (FLW 705)
     - 9
     - none
   * - hold buffers inserted by the repair, worst hold slack left
     - 17,914, -85.8 ps
     - 12,555, -11.0 ps
   * - SLVT share
     - 13.7%
     - 16.3%

The stock tree was late and skewed for three reasons, each fixed above. A
stage gate of the demapper had a tree of its own under its ICGx2 that took
160 to 230 ps, and the tree builder delayed every other branch to match it. Its
delay cells sat on branches shared by several gates, which left the gate
groups 100 ps apart and the ungated flops 75 ps apart. The SRAMs were on a
macro tree of their own whose last nets drove nothing else.

``clk`` still misses 350 ps at SS by 142 ps. The tree starts at the centre
of the sinks, 124 ps from the south-west pin, and reaches a clock gate
through four or five BUFx24 levels and the wire repeaters of the tree
builder. With all clock wires estimated as M6 instead of M5 (most of them
will route on M6 and M7 under rule 1), ``clk`` comes to 406 to 467 ps.

The planned trunk does not close the gap either, as far as we have tried
it. A chain of SLVT BUFx24 from the pin along the south strip and up the
easternmost channel (440 um) reaches four clock gates in 288 ps at SS with
60 um spacing and M5 wires, and in 226 ps with 100 um spacing and M7 wires
(late arrivals). A prototype of the whole trunk on r2's placement (a spine
at y = 10 um, ribs up the four channels and the east column, a tap buffer
every 60 um, gates and ungated flops on the nearest tap, the tree builder on
the tap and gate nets only, then the balancing above) reached its farthest
tap in 386 ps with M5 wires (342 ps with M7), because the far corner is
about 510 um from the pin. Its sinks spread from 116 to 512 ps before
balancing and came to 394 to 541 ps after it, worse than the builder's
H-tree, so the prototype is not in the flow. With the pin at the south-west
corner, 350 ps at SS looks out of reach for a tree of BUFx24 cells, and the
target stays an open item.

On the routed and extracted design of run r5 (the same stage on the
placement of ``1a1f720``), ``clk`` reaches its sinks at SS between 368 and
462 ps with 94 ps of skew, and at FF between 258 and 315 ps with 58 ps.
``aclk`` comes to 245 ps at SS with 34 ps of skew. The routed tree is faster than
the placement estimate with M5 wires (458 to 510 ps) but more spread, so
skew at SS now misses 80 ps as well.

Resets
------

Each reset pin is synchronized in its own domain and in the other one, and
flip-flops use the synchronized resets synchronously. Both crossing FIFOs
are held empty on both sides while either reset is seen. Because the raw
reset reaches the other domain's synchronizer two of its cycles after the
pin falls, while the writer's zeroed pointer needs its own two cycles plus
two more through the pointer synchronizer, the reader always stops before it
could see a pointer that went back to zero.

Floorplan
---------

The flow runs from north to south, and the clock reach shapes the corners.
The outline comes from the synthesized area at 52% utilization and 1.2:1.
At 21 distance units the synthesis has 13,410 um2 of cells and 28,500 um2 of
macros, so the core is 311.0 x 259.2 um and the die 315.3 x 263.5 um
(83,089 um2, against the ceiling of 83,200 um2), with a margin of eight rows
all round.

* North band, 60.2 um high: the fill side in its west part (the crossing
  FIFOs' read sides, ``requant``'s output, ``cell_perm`` and the scatter
  distribution above the channel tops), and the ``aclk`` logic east of 190
  um, under the AXI pins, fenced in the region ``fabric_clock`` through
  placement. The fence is removed at the clock stage, once every sink is
  placed, because the legalizer places no other cell inside a fence and the
  tree builder puts the fabric clock's buffers among its flops.
* Bank wall below it: the eight banks in one row from the west edge,
  mirrored in pairs, bottoms at 34.6 um and tops at 201.2 um. Writes enter a
  channel from the top, where the address pins are, and reads leave at the
  bottom. Each channel is a fenced region for its two banks' queues and
  merge logic.
* South strip, 32 um high: ``cmd_ctrl`` in the south-west corner by the
  command pins, ``drain`` and ``pair`` under the channel bottoms.
* East column and south-east corner: the distance array, ``llr_pack`` and
  ``llr_fifo``, and the two 256x64 macros stacked in the corner against the
  east edge with their pins facing west. The LLR pins are on the east edge
  just above them.

Every ``clk`` sink must lie within 450 um of the ``clk`` pin. In the north
band that holds west of 190 um (190 + 256.6 um at the top edge), and the
bank clock pins reach 412 um at most. In the east column, the part beyond
the reach (x + y > 455 um, from 251 um at the band's foot to the east edge
at 142 um) joins the ``fabric_clock`` region in steps of ten rows, so that
no core clock sink can be placed there. It is about 2,000 um2, which the
outline's low density affords.

The 27-unit floorplan of run r5 had the bank tops 25 um under the north
edge, so bank 7's clock pin lay 454 um from the ``clk`` pin, and the
demapper spread into the north-east corner, up to 519 um away.

Product rules
-------------

A script reads the installed kit and writes the rule set that the flow
applies from the first floorplan on.

1. A clock net that drives no flip-flop clock pin is a trunk net and routes
   on M6 and M7 only.
2. Every standard cell with six or more signal pins gets one site of
   placement padding on each side, at every legalization.
3. Every fifth M5 and M6 track, counted from the first track of the die,
   carries no shape at all. Routing blockages cover them over the whole
   die, macros included.

Via stacks of trunk nets
~~~~~~~~~~~~~~~~~~~~~~~~

A trunk net reaches each of its cell pins by a via stack that rises from an
access point on the pin to an M6 track. The stack uses the technology's
default vias (VIA12 to VIA56), which are the ones the detailed router
places. Below M6 it holds its vias and, on M2 to M5, one landing between the
via below and the via above. M1 holds only the bottom enclosure of VIA12 on
the pin (18 by 22 nm), because M1 is not routed.

The via below a landing sits on a track of the layer below, and the via
above on a track of the layer above. Both of those layers cross the
landing's layer, so the landing lies on one track of its own layer and is
as long as the distance between the two vias. From any via below, a track
of the layer above lies within one pitch of that layer, and because two
reserved tracks are never neighbours, one of the two nearest is always
free. The largest offset between the two vias of a landing is therefore one
pitch of the layer above. A landing is as wide as the via enclosures and
reaches to the far edge of either enclosure. A landing below the layer's
minimum area (0.000666 um2 on M2 and M3, 0.002 um2 on M4 and M5) gets one
patch, which in the worst case ends at the minimum-area length measured
from the centre of the other via. For example, an M4 landing with its vias
48 nm apart is 24 nm wide and its patch ends 36 nm past the VIA45 centre.
Every other shape of a trunk net below M6 counts as a wire below M6.

.. list-table:: Via stack allowance below M6
   :header-rows: 1

   * - layer
     - pitch
     - landing width
     - enclosure past the via centres
     - patch reach from the other via
     - largest offset between the vias
   * - M2
     - 36 nm
     - 18 nm
     - VIA12 14 nm, VIA23 14 nm
     - 37 nm
     - 36 nm (M3 pitch)
   * - M3
     - 36 nm
     - 18 nm
     - VIA23 14 nm, VIA34 17 nm
     - 37 nm
     - 48 nm (M4 pitch)
   * - M4
     - 48 nm
     - 24 nm
     - VIA34 20 nm, VIA45 23 nm
     - 84 nm
     - 48 nm (M5 pitch)
   * - M5
     - 48 nm
     - 24 nm
     - VIA45 23 nm, VIA56 27 nm
     - 84 nm
     - 64 nm (M6 pitch)

``make check-rules`` applies this allowance on a routed database, and
``make check-rules-cases`` shows it passing a stack of exactly the allowance
and failing the same stack with its M4 landing one M5 pitch longer
(``tests/cases/product_rules``). Under this reading, run r5's final
database has 8,959 pieces below M6 on 1,702 of its 1,703 trunk nets, the
longest a 60.2 um M5 wire.

Power grid
----------

M1 and M2 carry the followpin rails. M8 (horizontal) and M9 (vertical) carry
the straps, and the M9 straps are the block's power pins. Via stacks hang
from the M9 straps to the rails and to the SRAMs' M4 supply pins, and land on
M5 and M6 only off the reserved tracks.

ECO stage
---------

After detailed routing, ``flow/eco.tcl`` runs as the stage that writes
``6_1_fill.odb`` (the flow's density fill, which ASAP7 does not use). It
extracts the routed design with OpenRCX and the platform's rules, reads the
parasitics for both corners, and reports the worst setup and hold slack at
each corner and the slew and capacitance violations to ``reports/eco.txt``.
Without a miss the routed database passes on unchanged. A setup miss is
first met by swapping the LVT cells of the failing paths for their SLVT
twins (``flow/eco_vt.tcl``), which have the same footprint and pins, so no
wire changes. A pass of swaps that would leave the fast corner's hold worse
and negative is undone. On run r7's final database with sign-off's SPEF,
14 swaps on the one failing path took setup at SS from -1.7 to +4.9 ps,
with hold unchanged (+2.3 ps at FF). With a miss left, and with
``ECO_REPAIR=1``, the fillers come out, timing and electrical limits are
repaired on the routed database (``repair_design``, then setup and hold with
the flow's margins), the new and resized cells are legalized with every
unchanged cell held LOCKED, every net whose pins changed or moved loses its
wires, and global routing (incremental) and detailed routing route those
nets again before the fillers go back. The stage then extracts and reports
again. ``make redo-final`` reruns it with the final report and the GDS.

Before the repair, the stage splits clock leaf nets whose pins see too
slow an edge. Sign-off holds the slew at register clock pins to 60 ps at
TT, a corner that the flow does not load. The stage therefore times those
pins at TT itself, in an OpenROAD session of its own with the typical
Liberty views, the routed SDC and the extracted SPEF, and a pin counts when
it is over 55 ps (5 ps of the limit held back). On r11's final database
this session and the same timing with sign-off's TT SPEF both gave 41.0 ps
at worst, the figure of r11's sign-off run. On each leaf net with pins over
the bound, those pins move onto one more ``BUFx24_ASAP7_75t_SL``, the
tree's own master, placed at their centre (``insert_buffer -load_pins``).
Their new latency is timed and repaired with the rest. The stage's first
version took 50 ps at the slow corner as its bound instead (in run r5
every clock pin over 60 ps at TT had been over 61 ps at SS). On r11 that
split six leaves whose pins were at most 41.0 ps at TT, and every miss left
after that repair (r11e, run r11 record) had a flop on a split leaf at one
end: setup -0.6 ps at SS from a launch flop 30 ps later behind its split
buffer, and hold to -2.5 ps at FF at seven scan inputs on the three split
leaves of bank 3 (``report_checks`` with the stage's SPEF on r11e's final
database).

The extraction runs on a copy of the database in an OpenROAD session of its
own, because OpenRCX reorders the wires of the database that it extracts.

The stage's first run with the repair, on r5's routed database, stopped
before it ended (the run record "ECO attempt on r5"): the detailed router
took an hour an iteration over the whole die at 42 GB, kept 2,420 M1 and
1,656 M2 spacing markers from one iteration to the next, and stopped in its
third iteration with ``DRT-1231``, a pin without an access point, on the SI
pin of a demapper flop. Since then the stage holds the unchanged cells in
place around detailed placement, takes the fillers' masters from the
database (the flow gives ``FILL_CELLS`` to the route stage only), and
routes again, up to three times, with the net of a pin named by
``DRT-1231`` unrouted. On r11's routed database the repair inserted 36
hold buffers and its router ended clean in 1 h 05 min (run r11 record).
The repair is now the flow's default; ``ECO_REPAIR=0`` reports the misses
and passes the routed database on unchanged.

The stage's hold target is its own, ``ECO_HOLD_MARGIN`` = 8 ps on its
extraction, since the flow gives the finish stage no hold margin. A miss
counts when setup is negative, hold is under that target, or a slew,
capacitance or clock-pin limit is broken. Routing the repair's buffers
changes nets that the repair timed without the parasitics of their new
routes: on run r21's routed database the first round ended at +8.03 ps at
FF by its own timing, and after its routing one endpoint had -1.1 ps, on a
path that the repair had not touched (+12.1 ps before), whose launching net
the stage had routed again (6.84 to 3.72 fF, 13 ps less delay). So when the
first round leaves a miss, a second round repairs design rules, setup and
hold again on the parasitics extracted after the first, and is routed and
extracted in the same way. On run r22 (the same routed database) the second
round inserted 3 hold buffers, ended at +8.0 ps at FF on the stage's
extraction with no miss left, and sign-off read +6.2 ps (records of runs
r21 and r22).
