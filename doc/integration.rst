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

Insertion delay from the pin to the register and SRAM clock pins, and skew
among them, on run r22's final database (release 1.1) with the sign-off run's extraction
(``make clock-report`` with ``CLOCK_SPEF_DIR`` set to its parasitics, one
corner a session, propagated clocks):

=========  ======  ===============================  ========
clock      corner  insertion min / mean / max       skew
=========  ======  ===============================  ========
``clk``    SS      271.6 / 296.0 / 329.2 ps         57.6 ps
``clk``    FF      196.9 / 216.4 / 245.7 ps         48.8 ps
``aclk``   SS      135.5 / 154.3 / 167.5 ps         32.0 ps
``aclk``   FF      93.5 / 104.7 / 116.6 ps          23.1 ps
=========  ======  ===============================  ========

``clk`` has 12,461 sinks, ten of them SRAM clock pins, and ``aclk`` 1,736.
The port budgets below count from the mean arrival. The TT corner is
timed by the sign-off run but not listed by this report.

The two clocks are asynchronous. The block has its own synchronizers, so the
chip needs no clock relation between them. Both resets are asynchronous
inputs, active low, and are synchronized inside. Both must be asserted
together at power-up, and after that either can be used alone:

============  ===========================================================================
reset         what it does alone
============  ===========================================================================
``rst_n``     Clears the command queue, the configuration table, the block in progress
              and the LLR FIFO. ``cmd_ready`` and ``llr_valid`` stay low until the core
              side leaves reset. Outstanding AXI bursts are taken and dropped.
``aresetn``   Drives ``m_axi_arvalid`` and ``m_axi_rready`` low at once and forgets the
              bursts in flight. A block still filling leaves as zero LLRs with the error
              flag, a draining block is unaffected, and queued blocks fetch again.
============  ===========================================================================

A reset pulse of two periods of its own clock is always taken, and both
domains have left reset at most 25 ns after the pin rises. ``aresetn`` must
hold three rising ``aclk`` edges for the AXI port to keep ``arvalid`` low all
through the reset. The interface document (Resets) gives the exact rules.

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

Pin order
---------

The LEF abstract lists the signal pins in the order in which the floorplan
places them: the west edge from south to north, the north edge from west to
east, the east edge from south to north and the south edge from west to
east. A bus runs from bit 0, which is placed first, so ``cmd_data[0]`` is
pin 5 and ``cmd_data[63]`` pin 68. ``VDD`` and ``VSS`` follow the signal
pins. ``make handoff`` reads this table and fails when the abstract's order,
edges, layers or directions differ from it.

=====  ==================  ====  =====  =====  =========
order  port                bits  edge   layer  direction
=====  ==================  ====  =====  =====  =========
1      ``clk``             1     west   M6     input
2      ``rst_n``           1     west   M4     input
3      ``cmd_valid``       1     west   M4     input
4      ``cmd_ready``       1     west   M4     output
5      ``cmd_data``        64    west   M4     input
6      ``aclk``            1     north  M7     input
7      ``aresetn``         1     north  M5     input
8      ``m_axi_araddr``    32    north  M5     output
9      ``m_axi_arlen``     8     north  M5     output
10     ``m_axi_arsize``    3     north  M5     output
11     ``m_axi_arburst``   2     north  M5     output
12     ``m_axi_arvalid``   1     north  M5     output
13     ``m_axi_arready``   1     north  M5     input
14     ``m_axi_rdata``     128   north  M5     input
15     ``m_axi_rresp``     2     north  M5     input
16     ``m_axi_rlast``     1     north  M5     input
17     ``m_axi_rvalid``    1     north  M5     input
18     ``m_axi_rready``    1     north  M5     output
19     ``llr_valid``       1     east   M4     output
20     ``llr_ready``       1     east   M4     input
21     ``llr_data``        48    east   M4     output
22     ``llr_tag``         16    east   M4     output
23     ``scan_en``         1     south  M5     input
24     ``scan_in``         16    south  M5     input
25     ``scan_out``        16    south  M5     output
=====  ==================  ====  =====  =====  =========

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

On run r22's final database (release 1.1) the sign-off run gave 105.6 mW
at the workload's activity (the top-level bench's workload run, 100.8 us of
activity without cell delays, so without glitch power): 56.3 mW in the ten
SRAM macros, an estimate from their typical-only Liberty views and the
figures above, and 1.7 mW of leakage. On run r13's final database, with
the same routing, the same run gave 105.6 mW as well, split into 56.3 mW in the macros, 16.8 mW in the
clock network, 12.4 mW in sequential and 20.1 mW in combinational cells;
that split was not taken again for run r22. The static IR drop on run r22
was 1.19% on VSS (8.3 mV) and 1.17% on VDD, with ideal supplies at the
block's M9 pins.

Hand-off views
--------------

Every view is written from the flow's final database (``6_final.odb``) and
the GDS and SPEF beside it by ``make handoff``, which puts them in
``build/handoff``. ``HANDOFF_ODB`` names another final database and
``HANDOFF_DIR`` another folder. The target reads each view back and fails
when a view is missing or does not read back. On run r7's database it took
13 minutes on four threads and needed 3 GB; on run r11's, 24 minutes on four
threads beside a sign-off run, on run r13's (release 1.0) 22 minutes and
on run r22's (release 1.1) 15 minutes, both on four threads beside a
sign-off run.

======================  ====================================================  =================================================
file                    contents                                              read back
======================  ====================================================  =================================================
``t2_demap.gds``        the flow's routed GDS with the kit's standard cells   KLayout: the top cell, its layers, the SRAM cells
``t2_demap.lef``        abstract with the pins, the M9 supply straps and OBS  the LEF check, then OpenROAD links it in a top
``t2_demap_SS.lib``     timing model at SS                                    OpenSTA: its arcs, and its port timing
``t2_demap_FF.lib``     timing model at FF                                    OpenSTA: its arcs, and its port timing
``t2_demap.v``          netlist without supply pins, equal to the flow's own  OpenROAD links it and counts its cells
``t2_demap_pg.v``       netlist with ``VDD`` and ``VSS`` on every cell        OpenROAD links it and traces both supplies
``t2_demap_SS.spef``    the flow's extraction, for the SS corner              read with the netlist for the constraints
``t2_demap_FF.spef``    the same extraction, for the FF corner                not read on its own
``t2_demap_func.sdc``   constraints of the functional mode                    OpenSTA with the netlist and SPEF at SS
``t2_demap_shift.sdc``  constraints of the scan shift mode                    OpenSTA with the netlist and SPEF at SS
======================  ====================================================  =================================================

GDS
~~~

The GDS is the flow's merged stream, unchanged. The kit has no layout for
its fakeram macros, so ``fakeram7_2048x39`` and ``fakeram_256x64`` are empty
cells that carry only their names and placements (the flow merges with
``GDS_ALLOW_EMPTY`` set to ``fakeram.*``). The target lists every empty cell
of the stream in ``t2_demap_gds_empty_cells.txt``. The chip must put real
SRAM layouts in these cells before DRC and LVS.

LEF abstract
~~~~~~~~~~~~

The abstract is written by our own script (``scripts/handoff/write_lef.py``)
from the database. It is a ``CLASS BLOCK`` macro of the die size with the
signal pins in the order of the table above, ``clk`` and ``aclk`` marked as
clocks, and ``VDD`` and ``VSS`` as the M9 straps. Obstructions cover M1 to
M8 over the whole die, with two kinds of openings. Each signal pin gets a
window of one spacing of its layer all round, so that the chip can reach it
from the die edge. Each reserved M5 and M6 track gets an opening that
reaches from the track to the near edge of a wire on either neighbouring
track, so a chip wire on the reserved track keeps its spacing to the
obstruction. The openings are 72 nm wide on M5 (the track plus and minus
36 nm) and 96 nm on M6 (plus and minus 48 nm). The script reads every net,
pin and macro shape on M5 and M6 first and narrows an opening where a shape
of the block comes closer. A shape on a reserved track stops it. M9 carries
no obstruction, because the block has nothing on M9 but the supply pins.

The LEF check (``scripts/handoff/check_lef.py``) then fails the target when

* the signal pins, their edges, layers or directions differ from the pin
  order table,
* ``VDD`` or ``VSS`` has a shape off M9, or
* an M5 or M6 obstruction overlaps a reserved track, taken as the track's
  centre line plus and minus half the layer's width from the rule set.

``make handoff-lef-cases`` runs the check on the two cases in
``tests/cases/handoff``. The good one must pass. The planted one has two pins
swapped, ``VSS`` on M8 and one M5 and one M6 obstruction that reach 8 nm
into a reserved track, and must fail on each of them. ``make handoff`` runs
the cases first.

Timing models
~~~~~~~~~~~~~

The models are written by OpenSTA's ``write_timing_model`` in one OpenROAD
session for each corner, with only that corner's libraries loaded, because
with both corners loaded the FF model takes the SS clock-to-output. Each
model holds, for every port, its capacitance, the setup and hold of every
data input against the clock that captures it, the clock-to-output delay of
every registered output as a table over the output load, the combinational
arcs from ``aresetn`` to ``m_axi_arvalid`` and ``m_axi_rready``, and the
insertion delay of both clocks as clock tree path arcs. The SRAM views are
typical only and serve both models.

The model is built from the functional constraints with three changes. The
driving cells are removed, because ``write_timing_model`` would count the
clock port's driver into every arc. The port delays are removed, because
the tool sets them aside anyway. ``scan_en`` is left free, so that the model
also has its setup and hold against both clocks and the chip can time shift
and capture with the same model. A model of run r7 written with ``scan_en``
held at 0 lacked exactly these four arcs and had every other arc unchanged.
Note that the model carries no OCV derate and no clock uncertainty. The
chip applies its own.

The models have two limits that the chip should know. The clock-to-output
arc is the latest arrival only, so a hold check at the chip against an
output of the block is optimistic by the spread between the latest and the
earliest path to that output (up to 228 ps at SS on ``m_axi_rready`` in run
r7). And ``report_lib_cell`` crashes on the clock tree path arcs, which have
no related pin, in OpenSTA 3.1 and in OpenROAD alike, so the target lists
the arcs with a loop of its own.

Hold inside the block has little room. Release 1.1's sign-off run (run
r22) met hold by +6.2 ps at FF, from the port ``scan_in[3]`` to the SI pin
of ``u_cmd_ctrl/g_entry[26].entry_scale[6]``, and by +15.0 ps at TT and
+16.5 ps at SS (from ``scan_in[14]``); its ECO stage repairs hold to 8 ps on
its own extraction. On paths that start or end at an SRAM macro these
margins are estimates: the macros' Liberty views hold one typical condition
(0.7 V, 25 C) with a flat clock-to-output, and a 10% derate stands in for the
SS and FF corners. Release 1.0's (run r13) met hold by +0.34 ps at FF, on
a scan link from ``u_demap/g_unit[19].u_distance_unit/member[12]`` to the SI
pin of ``u_demap/g_unit[20].u_distance_unit/member[13]``. A model keeps no internal path, so these margins are seen
only when the chip times the block flat with its netlist and SPEF; any
change at the chip that moves the block's clock edges apart (supply drop,
coupling from wiring over the block) comes straight off them.

Each model is checked against the block. In the same session as the model,
the block's port timing is measured on the same netlist, SPEF and
constraints with ``find_timing_paths``, the engine of ``report_checks``,
with every input arriving at 0 against each clock in turn and without
derates. The model is then read alone in OpenSTA, linked under a top with
one instance, and measured in the same way. The target fails when the two
differ by more than 2 ps in a setup or hold term or 0.01 fF in a
capacitance, or when a clock-to-output or combinational delay of the model
is more than 2 ps earlier or 30 ps later than the block's. A later model is
pessimistic for setup at the chip. The 30 ps allow for the way the tool moves
an output delay along its driver's table with the load lumped.
``make handoff-model-cases`` shows the comparison passing terms at these
limits and failing five planted ones (``tests/cases/handoff``), and
``make handoff`` runs it first.

Netlists and SPEF
~~~~~~~~~~~~~~~~~

The netlists are written by ``write_verilog`` without the physical-only
cells (taps, fill and the like), as in the flow. The target fails when the
netlist without supply pins differs from the flow's ``6_final.v`` in any
byte. ASAP7 has a single set of OpenRCX rules in the platform, with one
process corner, so the SS and FF SPEF are both the flow's own extraction of
the final database, byte for byte. The chip should scale them
for its corners or extract again with its own rules.

Constraints
~~~~~~~~~~~

Each mode's constraints are the project's SDC read in OpenROAD with the
mode set as in sign-off, on the final database with both corners and the
SPEF loaded, and written out flat with ``write_sdc``. The chip therefore
needs neither the sign-off tool's SDC procedures nor the mode variable.

=====  ==================================  ==================================================
mode   clocks                              test control
=====  ==================================  ==================================================
func   ``clk`` 0.943 ns, ``aclk`` 1.25 ns  ``scan_en`` held at 0, scan inputs bounded to 5 ns
shift  both at 5.0 ns                      ``scan_en`` held at 1, port budgets of 2.0 ns
=====  ==================================  ==================================================

The port budgets refer to the register nearest the mean clock arrival at
both corners (``-reference_pin``), so these files time the block's own
netlist and SPEF, not the model. With the model, the chip constrains the
ports with its own budgets. The read-back links the netlist, reads the SS
SPEF and the file, and checks the two clocks and their periods, the value
of ``scan_en`` and OpenSTA's ``check_setup``. In func ``check_setup`` must
be clean. In shift it reports the registers behind clock gates as
unconstrained, because ``scan_en`` holds every gate's SE pin at 1 and
OpenSTA then passes no clock edge through the gate. The read-back accepts
that only when ``check_setup`` is clean once ``scan_en`` is free.
Sign-off times those registers.

Product rule set
----------------

The three product rules are not in the kit. ``scripts/product_rules.py``
derives them from the installed kit and writes them as a Tcl array, which
the flow, the rule check and the hand-off read. It reads the technology LEF
(directions, widths and pitches of the routing layers, the manufacturing
grid), the platform's ``make_tracks.tcl`` (track offsets), the R, L and SL
standard cell LEFs (site, cell classes and pins), the SRAM LEFs and the TT
sequential Liberty of each flavour (flip-flops, latches and clock gates). It
takes the kit from ``$FLOW_HOME/platforms/asap7``.

===================  ==============================================================================
rule                 what the script writes
===================  ==============================================================================
clock trunks         the trunk layers M6 and M7, and the register and clock-gate cells of the
                     Liberty files (69 and 30), so that a check can tell a trunk net, which drives
                     no flip-flop clock pin, from a leaf net
padding              one site of padding on each side, and the 150 core cells with six or more
                     signal pins that get it
reserved tracks      for M5 and M6, the direction, width, pitch, first track and track count, and
                     the position of every fifth track counted from the die's first
===================  ==============================================================================

The script also checks that the track pitch of ``make_tracks.tcl`` equals
the LEF pitch and that the die and core lie on the manufacturing grid. In
the flow, ``make rules`` runs it on the synthesized netlist. The die then
follows from the cell and SRAM area at 52% utilization and 1.2:1 with eight
rows of margin, and the script also writes ``DIE_AREA`` and ``CORE_AREA``
for the floorplan. For run r7 that gave a 315.306 x 263.520 um die with
1,313 of 6,569 M5 tracks and 823 of 4,118 M6 tracks reserved. The first
reserved M5 track is at x = 0.204 um and the first reserved M6 track at
y = 0.272 um, counted from the die's lower left corner.

Integration reruns it for the fixed outline, without the netlist, and
gets the same rule set, less the two lines that record the synthesized
area::

    FLOW_HOME=/opt/orfs/flow python3 scripts/product_rules.py \
        --die 0 0 315.306 263.520 --core 2.160 2.160 313.146 261.360 \
        --out product_rules.tcl

The positions are in block coordinates, so the chip adds the block's
origin. The chip must place the block so that these positions land on its
own reserved tracks, which repeat every 0.240 um on M5 and 0.320 um on M6,
and must not mirror it, because a mirrored block moves them. The abstract
therefore has no ``SYMMETRY`` statement.
