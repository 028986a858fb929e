============================
Sifaka-RPE integration notes
============================

1 Block
=======

Sifaka-RPE is delivered as a flat hard macro for the IHP SG13G2 process in three
revisions, which share one outline, one pinout and one set of supply straps.
Revision A is the base design. Revision B adds angle-gated merging and is
built from revision A's power grid database, with the outline, pins, SRAM
places and grid taken from it. Revision B1 is a metal-only change of revision
B: it keeps revision B's cells, fill and their places, so a chip made with
revision B's base masks can become revision B1 by its metal masks alone. The
die is 2,499.84 x 642.60 um with the long edges east-west, and the core inside
it is 2,479.68 x 619.92 um. The block's own wiring uses Metal1 to Metal5 for
signals and Metal5 and TopMetal1 for power. TopMetal2 is left free for the
chip, which routes over the whole block on it. Revision A is also delivered
as a speed grade with a 160 MHz core clock and the same outline, pins and
supply straps (section 9).

The signal pins lie on the west edge and in two zones of the south edge, as
section 9 (Floorplan and clocking) of the specification gives them. The north
and east edges carry no pin, so the block can abut the image compressor to
the north.

The revisions differ at the ports and registers only as the following table
lists. Everything else, the port timing budgets included, is the same.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Item
     - Revision A
     - Revision B
     - Revision B1
   * - ID register (0x000)
     - 0x5250_4541 ("RPEA")
     - 0x5250_4542 ("RPEB")
     - 0x5250_4231 ("RPB1")
   * - Descriptor bits [3:0]
     - 0
     - Orientation sector of the region's first tile (specification,
       section 11)
     - As revision B
   * - Merging of bar tiles
     - Any two neighbouring bar tiles join
     - Bar tiles join only if their sectors differ by one at most
     - Bar tiles join only if their sectors differ by two at most
       (specification, section 12)

In run R17 the signoff command's ``[frozen]`` check of revision B found its
ports, pin shapes, pin order and outline equal to those of revision A's final
database, and that of revision B1 found its cells, fill and their places
(base layers), ports, pin shapes, pin order and outline equal to those of
revision B's final database. The views of the three revisions therefore have
the same pins, edges and outline, and all take the supply straps from the
same grid database.

2 Views
=======

``make views`` writes the hand-off views of revision A's final database to
``build/sifaka_rpe/views/``, ``make REVISION=b views`` those of revision B to
``build/sifaka_rpe_b/views/`` and ``make REVISION=b1 views`` those of revision
B1 to ``build/sifaka_rpe_b1/views/``. The speed grade's views are given in
section 9. Every set keeps the macro name ``sifaka_rpe`` and is listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``sifaka_rpe.gds``
     - Layout, streamed from the final database with the kit's cell and
       SRAM layouts merged in
   * - ``sifaka_rpe.lef``
     - Abstract with the pins, the TopMetal1 supply straps and obstructions
       on every layer that the block uses
   * - ``sifaka_rpe_slow.lib``
     - Timing model at 1.08 V and 125 C
   * - ``sifaka_rpe_typ.lib``
     - Timing model at 1.20 V and 25 C
   * - ``sifaka_rpe_fast.lib``
     - Timing model at 1.32 V and -40 C (SRAMs at -55 C, the kit's nearest
       view)
   * - ``sifaka_rpe.v``
     - Final netlist without supply pins
   * - ``sifaka_rpe.spef``, ``sifaka_rpe_slow.spef``, ``sifaka_rpe_fast.spef``
     - Parasitics extracted by the flow with the kit's extraction rules, at
       nominal and with the wire capacitance 12 % above and below nominal
   * - ``sifaka_rpe_func.sdc``, ``sifaka_rpe_shift.sdc``
     - The block's constraints for each mode, as read by the flow
   * - ``sifaka_rpe_pins.csv``
     - Every signal pin with its direction, layer, centre and edge

Each timing model is written by a session that has only its own corner
loaded, because a session with several corners gives the fast model the slow
corner's clock-to-output delays and hides hold misses at the chip level. The
models include the clock tree's insertion delay. Each session reads the
block's signed-off constraints, with the output loads set to zero, because the
chip's own constraints add the load again. Every input, the clock ports
included, is characterised with the signed-off driving cell
(``sg13g2_buf_4``). The delay of that cell into the port's pin capacitance,
lumped as the model gives it, is then taken off the wire arcs from the port,
so that the chip's driver is not counted twice. ``write_timing_model`` leaves
out the on-chip derate of the block's constraints (5 %), so after writing,
every setup and hold value is shifted by what the derate does to the block's
own figure at that pin. The setup and hold values therefore include the
derate, at the resets too (section 2.2), and the delay arcs do not. The
chip must derate the block's delay arcs as it derates its own cells. The slow
and fast models read the extraction with the wire capacitance 12 % above and
below nominal, as the sign-off corners define it, and the typical model reads
it at nominal. Every SRAM has its own slow, typical and fast Liberty view, so
no model rests on a typical-only view.

2.1 Clock wire arcs
-------------------

The ``clk`` pin drives the first buffer of the register tree's delay chain
(``delaybuf_56_clk``) and an antenna diode (``ANTENNA_39``), both placed beside
the pin, and the root buffer of the tree (``clkbuf_0_clk``) farther off. The
resistance of the net shields the far load, so the driving cell is faster into
the extracted net than into the lumped pin capacitance. Once the lumped delay
is taken off, the arcs to the two near loads are therefore slightly negative,
as the following table gives for revision A's final database as rebuilt after
R17.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - To ``delaybuf_56_clk``, rise / fall
     - To ``ANTENNA_39``, rise / fall
     - To ``clkbuf_0_clk``, rise / fall
   * - Slow
     - -9.7 / -12.4 ps
     - -12.8 / -15.4 ps
     - 29.0 / 25.7 ps
   * - Typical
     - -8.9 / -10.3 ps
     - -11.7 / -12.9 ps
     - 25.2 / 24.3 ps
   * - Fast
     - -7.2 / -8.1 ps
     - -9.5 / -10.4 ps
     - 23.5 / 23.0 ps

The chip's driver sees the lumped capacitance, and its delay plus the arc
equals the block's own arrival at each load, so the negative arcs are correct
and are kept. They exist only in the session that writes the model. The
Liberty files have no wire arcs, and their clock tree path, clock-to-output
and check values include these arcs, so no tool that reads a model meets a
negative delay. The arcs of ``apb_pclk`` end between -0.6 and 4.2 ps.

2.2 Comparison with the block
-----------------------------

``make compare-models`` times the block and a one-instance wrapper of each
model with the block's functional constraints at every corner, and fails if a
model figure is more than 10 ps optimistic or pessimistic against the block's
own timing. Each output is compared by its late and early arrival and each
input by the latest and earliest arrival that meets setup and hold, at each
data edge, for the data, reset and scan ports. The constraints are read from
``constraints/``, or from the folder that ``SDC_DIR`` names
(``constraints/a160`` for the speed grade).

Each model gives a reset the setup check of its first synchronizer stage
against the clock pin. The block's constraints bound each reset instead by a
maximum delay from the pin that ignores clock latency, which a model with the
insertion delay inside its checks cannot carry. The views script therefore
lifts that bound before it takes the derate shift of the reset figures, so
the resets' setup values include the derate as every other input's do. The
comparison lifts the bound on both sides and compares the setup checks. The
bound itself is met inside the block, and the chip has no timing to close on
the resets (section 5).

The figures in the following table have no path in the block or in the model.
The comparison fails if either side has one, and its report gives the reason.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Ports
     - Figures
     - Reason
   * - ``rst_n``, ``apb_presetn``
     - Hold
     - The constraints give the resets no hold relation
       (``set_false_path -hold``), so neither side has a hold or removal
       check.
   * - ``scan_en``, ``test_mode``
     - Setup and hold
     - Both are held at 0 by ``set_case_analysis`` in functional mode. No
       model of the shift mode is delivered, and shift timing at the chip
       level is done on the netlist and parasitics with
       ``sifaka_rpe_shift.sdc``.

In run R17, which compared the data ports only, the largest difference was
1.8 ps of optimism and 1.4 ps of pessimism, both at an output (revision B1,
slow corner). The models are exact for a port driven by the signed-off driving
cell. A chip driver with a very different slew moves the input figures,
because the model's checks are scalar.

Every port was first compared after R17, on revision A's final database as
rebuilt then, with models written again by the views script of release 1.1,
which shifted the reset figures with the bound in place. The results are
given in the following table, as the largest optimism and pessimism in ps.
The data and scan ports agree within 1.5 ps, but the resets' setup checks are
optimistic beyond the bound, so ``make compare-models`` fails on these
models.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Data ports
     - Scan ports
     - ``rst_n`` setup
     - ``apb_presetn`` setup
   * - Slow
     - 1.4 / 1.3
     - 0.5 / 0.5
     - 91.3 / --
     - 36.8 / --
   * - Typical
     - 1.5 / 1.3
     - 0.5 / 0.4
     - 56.6 / --
     - 23.0 / --
   * - Fast
     - 1.2 / 1.1
     - 0.5 / 0.4
     - 37.5 / --
     - 15.6 / --

The error at the resets came from the derate shift. Under the max-delay
bound the block's figure for a reset ignores the clock path, so the shift left
out the early derate of the capturing clock, about 5 % of the insertion delay
at the synchronizer. The views script now lifts the bound before the shift.
Models written by it from revision A's rebuilt final database came within
0.1 ps of the block at both resets at every corner. That comparison was made
on the rebuilt database and is not part of a recorded sign-off run. Revision
B1's models, written by the script of release 1.1 from its final database
and compared in the same way, were 110.2 ps optimistic at ``rst_n`` at the
slow corner, and revision B's were not compared. The views of release 1.1
carry these optimistic reset checks, so a chip that times a reset from a
register on the same clock sees a setup check that is too optimistic by these
amounts. Section 5 allows either reset to come from any clock or from none,
so the block does not rely on that check.

3 Layer density
===============

No revision carries fill. The block is delivered without it, for the chip's
fill step. The global densities of each revision's final layout in run R17
are given in the following table. They were measured over the die by the
kit's density rule deck, which a project script, since removed, ran on R17's
GDS. The signoff command did not run the density rules on any revision, so the
table is a record of R17 and not a sign-off result. Every revision breaks the
global minimum densities of Activ and of Metal1 to TopMetal2, which the chip's
fill step reaches over the whole die, and no layer is over its maximum.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Layer
     - Revision A
     - Revision B
     - Revision B1
     - Global minimum
     - Global maximum
   * - Activ
     - 34.0 %
     - 34.1 %
     - 34.1 %
     - 35 %
     - 55 %
   * - GatPoly
     - 19.7 %
     - 19.5 %
     - 19.5 %
     - 15 %
     - --
   * - Metal1
     - 30.6 %
     - 30.7 %
     - 30.7 %
     - 35 %
     - 60 %
   * - Metal2
     - 17.6 %
     - 17.7 %
     - 17.7 %
     - 35 %
     - 60 %
   * - Metal3
     - 21.3 %
     - 21.3 %
     - 21.3 %
     - 35 %
     - 60 %
   * - Metal4
     - 18.2 %
     - 18.1 %
     - 18.1 %
     - 35 %
     - 60 %
   * - Metal5
     - 12.7 %
     - 13.0 %
     - 13.0 %
     - 35 %
     - 60 %
   * - TopMetal1
     - 10.2 %
     - 10.2 %
     - 10.2 %
     - 25 %
     - 70 %
   * - TopMetal2
     - 0 %
     - 0 %
     - 0 %
     - 25 %
     - 70 %

The deck's window rules (800 x 800 um windows, AFil.g2/g3 and M1Fil.h/k to
M5Fil.h/k) were not checked on any revision. In R17's run the deck kept only
windows that lie wholly inside the die, and the die is 642.6 um tall, so no
window was formed. Since the global densities are under the window minimums
too, the chip's fill step must reach the window minimums over the block as
well.

The abstract obstructs Metal1 to Metal5 over the whole core, so a chip fill
step that reads the LEF leaves the block alone. Fill inside the block must
therefore be placed on the GDS, and it adds coupling that the block's timing
models do not include.

4 Supplies
==========

The supply pins are the TopMetal1 straps, 4.0 um wide and 75.6 um apart for
each net, running north-south over the whole core. The VDD straps are centred
at x = 66.78 + 75.6 k um and the VSS straps at x = 28.98 + 75.6 k um, for
k = 0 to 32, measured from the die's south-west corner. The block has one
supply of 1.2 V, and the SRAMs' array supply is joined to VDD inside it.

The block's static drop is computed with the chip's TopMetal2 straps assumed
to run east-west at a pitch of 200 um, with VDD straps at y = 100, 300 and
500 um and VSS straps at y = 150, 350 and 550 um, each joined to every
TopMetal1 strap of its net that it crosses. A chip grid with a wider pitch or
fewer vias gives a larger drop than the figure in the README.

5 Clocks and resets
===================

The core clock ``clk`` (140 MHz) and the APB clock ``apb_pclk`` (50 MHz) are
asynchronous to each other. Each has its own tree inside the block, and the
timing models carry the insertion delay of each tree. The chip's clock tree
should balance the pins against that delay. The mean insertion delay at the
flops of each tree, measured by the project's target check on the final
layout, is given in the following table (late arrivals at the slow corner,
early ones at the fast corner).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Clock, revision
     - Slow mean
     - Slow spread
     - Fast mean
     - Fast spread
   * - ``clk``, A (R17)
     - 2.070 ns
     - 0.397 ns
     - 0.762 ns
     - 0.194 ns
   * - ``clk``, B (R17)
     - 2.049 ns
     - 0.561 ns
     - 0.753 ns
     - 0.197 ns
   * - ``clk``, B1 (R17)
     - 2.049 ns
     - 0.562 ns
     - 0.753 ns
     - 0.198 ns
   * - ``clk``, A (R40)
     - 2.073 ns
     - 0.643 ns
     - 0.755 ns
     - 0.229 ns
   * - ``clk``, B (R40)
     - 2.108 ns
     - 0.682 ns
     - 0.766 ns
     - 0.255 ns
   * - ``clk``, B1 (R40)
     - 2.107 ns
     - 0.681 ns
     - 0.766 ns
     - 0.254 ns
   * - ``apb_pclk``, A (R17)
     - 0.914 ns
     - 0.150 ns
     - 0.344 ns
     - 0.059 ns
   * - ``apb_pclk``, B (R17)
     - 0.896 ns
     - 0.123 ns
     - 0.339 ns
     - 0.053 ns
   * - ``apb_pclk``, B1 (R17)
     - 0.894 ns
     - 0.120 ns
     - 0.339 ns
     - 0.051 ns
   * - ``apb_pclk``, A (R40)
     - 0.907 ns
     - 0.138 ns
     - 0.342 ns
     - 0.051 ns
   * - ``apb_pclk``, B and B1 (R40)
     - 0.894 ns
     - 0.141 ns
     - 0.337 ns
     - 0.056 ns

R17's rows are release 1.1's layouts, and R40's rows are the layouts of the
present RTL (mended for three defects at the ports after release 1.2, with
the list stage changed after that).

Both resets are asynchronous in assertion and are synchronized inside the
block, so the chip can drive them from any clock or from none. The core
reset ``rst_n`` must be held low for at least four ``clk`` cycles and at least
three ``apb_pclk`` cycles, as section 7 of *Sifaka-RPE interface* requires. A
shorter one may go unseen on the APB side.

6 Port timing
=============

Every port budget counts from the mean clock arrival at the block's port
registers, as the interface description gives it, and the block's SDC states it in
that form. Every output comes straight from a flop, and every signal port has
a buffer of its own beside the pin.

7 Test
======

The scan ports are ``scan_en``, ``test_mode``, ``scan_in[7:0]`` and
``scan_out[7:0]``, all on the west edge. Seven chains run on ``clk`` and one
on ``apb_pclk``. In shift mode both clocks run at up to 25 MHz with
``scan_en`` and ``test_mode`` high. In functional operation both must be held
low. The chains are stitched by location after placement, spare flops
included, so their order differs between revisions A and B. Revision B1 has
revision B's chains. Each revision's chain list is written to
``build/<revision>/reports/scan_chains.txt``, one header line a chain
(``chain K CLOCK LENGTH scan_in[K] scan_out[K]``) and then its flops from
``scan_in`` to ``scan_out``. ``make scan-shift`` shifts a pattern through
every chain of the final netlist in simulation, and it passed for every
revision in run R17 (seven ``clk`` chains of 702 flops and one ``apb_pclk`` chain of 213 in revision A, seven of 704 or 705 and one of 213 in revisions B and B1, spare flops included).

8 Spare cells
=============

Every revision carries 28 clusters of spare cells for metal-only changes, as
section 10.9 of the specification derives them: 16 on a regular grid over the
logic band and four over each of the region merger, the tile classifier and
the register block. A cluster holds one each of ``sg13g2_inv_2``, ``buf_2``,
``nand2_1``, ``nor2_1``, ``and2_1``, ``or2_1``, ``xor2_1``, ``xnor2_1``,
``a21oi_1``, ``o21ai_1`` and ``mux2_1``, one scan flop ``sg13g2_sdfrbpq_1``,
one antenna diode ``sg13g2_antennanp``, three ``sg13g2_tielo`` and one
``sg13g2_tiehi``: 308 spare gates, 28 flops and 28 diodes in all, 5,944 um^2.
The cells of cluster NN are named ``spare_NN_`` and their kind (``inv``,
``buf``, ``nand2``, ``nor2``, ``and2``, ``or2``, ``xor2``, ``xnor2``,
``a21oi``, ``o21ai``, ``mux2``, ``flop``, ``diode``, ``tie_low0`` to
``tie_low2`` and ``tie_high``), and each revision lists its clusters with the
unit they serve, their clock and their site in
``build/<revision>/reports/spares.txt``. The clusters over the register block
are clocked by ``apb_pclk`` and the others by ``clk``.

A free spare gate has its output open and its inputs on its cluster's tie-low
nets (``spare_NN_low0`` to ``spare_NN_low2``, at most eight pins each). Held
so, it is a constant: 0 at ``buf``, ``and2``, ``or2``, ``xor2`` and ``mux2``
and 1 at ``inv``, ``nand2``, ``nor2``, ``xnor2``, ``a21oi`` and ``o21ai``.
The spare gates, tie cells and diodes are marked do-not-touch, so the flow's
repairs leave them alone, and the mark must be lifted around a change. To use
a gate, its inputs are moved from the tie net to the new signals and its
output is joined to its load, the wires of every changed net are removed, and
the changed nets are routed again incrementally. A spare diode is joined by
its pin A to a net that breaks the antenna rule. The spare flops are ordinary
members of the scan chains on their cluster's clock tree, with their data
input tied low and their reset tied high. A change that uses one moves its
data and reset pins, and its chain position stays. ``flow/metal_eco.tcl``
makes revision B1 from revision B in this way, and its report lists the spares
and nets that it used.

The spares that revision B1 uses are given in the following table (run
R17).

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Change
     - Net driven
     - Spare cells
   * - Upper sector test
     - ``u_region_merge.u_upper_near.near``
     - ``spare_05_a21oi``, ``and2``, ``mux2``
   * - Left sector test
     - ``u_region_merge.left_near``
     - ``spare_18_a21oi``, ``and2``, ``mux2``
   * - ID bits 0, 4, 5 (to 1)
     - ``u_apb_regs.id_value[0]``, ``[4]``, ``[5]``
     - ``spare_25_nor2``, ``a21oi``, ``o21ai``
   * - ID bits 1, 6 (to 0)
     - ``u_apb_regs.id_value[1]``, ``[6]``
     - ``spare_25_buf``, ``mux2``
   * - ID bit 9 (to 1)
     - ``u_apb_regs.id_value[9]``
     - ``spare_27_xnor2``
   * - ID bits 8, 10 (to 0)
     - ``u_apb_regs.id_value[8]``, ``[10]``
     - ``spare_27_buf``, ``mux2``

9 Speed grade
=============

The speed grade is revision A built for a core clock of 160 MHz (6.25 ns),
for a faster variant of the chip, as section 13 of the specification gives
it. It has revision A's function and ID value, and its netlist is
synthesized from revision A's RTL with one structural patch to the region
merger's score sum, which the sign-off proves equal to revision A's RTL.
Its outline, pins,
pin order and TopMetal1 supply straps are those of revision A, so it takes
revision A's place in the chip with no change to the floorplan or to the
chip's TopMetal2 straps. The grade's sign-off configuration holds these to
revision A's final database in its ``[frozen]`` check (ports, pin shapes, pin
order, outline and the TopMetal1 layer), which passed 5 of 5 on the layout of
run R18. The port budgets are revision A's in nanoseconds, and the
``apb_pclk`` and shift-mode clocks are unchanged.

``make REVISION=a160 views`` writes the grade's views to
``build/sifaka_rpe_a160/views/``, with the files of section 2 and the macro
name ``sifaka_rpe``. Its Liberty models are written one corner at a time as
section 2 describes, from the grade's constraints with ``clk`` at 6.25 ns,
and its constraint files are the grade's. Both sets carry the same macro
name, so a chip must take every view from the same set. The grade's views
were built and compared with the block in runs R21, R27, R29, R32, R37, R40,
R41 and R42.

Three differences from revision A inside the block matter to the chip, and
they are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Speed grade
   * - SRAM clocks
     - Every SRAM is clocked ahead of its own capture flops, by 0.330 to
       0.367 ns at the slow corner and 0.108 to 0.127 ns at the fast corner
       in run R42. This is an exception to the balance of the SRAM clocks
       with the flops, and it lies wholly inside the block.
   * - Reset and ``scan_en`` trees
     - The two synchronized resets and ``scan_en`` are driven through
       planned buffer trees of at most 8 loads a buffer. The ``scan_en``
       pin has no buffer beside it, unlike every other signal pin
       (section 6), and drives the wire to the tree's two top buffers
       inside the core. The resets stay bounded by one core period inside
       the block.
   * - ``clk`` pin
     - The pin drives one ``sg13g2_buf_16`` beside it, which drives the
       tree's root buffers. The pin's only load is that buffer's input, so
       the clock wire arc of section 2.1 is between -0.2 and +0.6 ps at the
       three corners instead of down to -15 ps.

The ``clk`` figures of the grade, measured by the project's target check on
the flow's extraction at the slow corner, are given in the following table
beside revision A's and the grade's targets.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - Revision A, R17
     - Speed grade, target
     - Speed grade, R27 and R29
     - Speed grade, R42
   * - Mean insertion delay
     - 2.070 ns
     - At most 2.00 ns
     - 1.948 ns
     - 1.965 ns
   * - Spread
     - 0.397 ns
     - At most 0.39 ns
     - 0.348 ns
     - 0.363 ns

Release 1.2's layouts (R27 and R29) and the layout of the present RTL (R42)
meet both targets (specification, section 13.7). At the fast corner the early
arrivals have a mean of 0.750 ns and a spread of 0.157 ns (R42). The chip's
clock tree should balance the grade's ``clk`` pin against the insertion delay
in the grade's own timing models.

10 What was run
===============

For revisions A, B and B1 and the speed grade the signoff command ran every
check on the final layout in run R32, with the release bars, and the
project's own scripts ran on each: scan shift, four-state reset run, target
check, floorplan and scan check, the timing models against the block at the
data, reset and scan ports, and the SRAM path list. In release 1.1 (run R17)
the models were compared at the data ports only. The comparison at the reset
and scan ports was added after R17 and was first run on revision A's rebuilt
final database, where the resets failed with the views script of release 1.1
and agreed within 0.1 ps once the script lifted the reset bound, and on
revision B1's final database with the script of release 1.1, where it failed
at the resets (section 2.2). The kit's density deck was run on R17's GDS by a
project script that has since been removed (section 3).

The speed grade's layout was built in trials R18 to R20 and R22 to R26, with
revision A's netlist, and in trials R30 and R31 with netlists mapped for
delay, which were not used (specification, section 13.8). It was signed off
in runs R21 and R27 to R29 and in run R32, which gave the four configurations
SIGNOFF PASS with the release bars.

The RTL was mended after release 1.2, and its list stage was changed after
that. On the present RTL, run R40 laid out revisions A, B and B1 from a clean
checkout, and run R42 laid out the speed grade, with its RTL patch and its
clock tree steps, from clean checkouts. Run R42 ran the signoff command with
the release bars and the project's own scripts above on the four layouts from
a clean checkout (release 1.3): each configuration got SIGNOFF PASS with the
own scripts passing. Run R44 laid out the four configurations again with the
antenna diodes at the SRAM edges and their nets held to the electrical
limits, and ran the signoff command with the release bars and the project's
own scripts, the strict antenna check included, on a clean checkout (release
1.4): each configuration got SIGNOFF PASS with the own scripts passing.

The signoff command's antenna check reads the routed database, which sees
of an SRAM only what its abstract states, and the kit's antenna deck takes a
diode or driver anywhere on a net as protecting the whole net. Both passed
layouts whose nets into SRAM address pins broke the antenna rule in the GDS,
so from run R43 on every net across an SRAM's edge carries a diode or its
driver beside each gate (specification, section 9), and the project's own
check, ``make check-antenna``, judges each final GDS with the SRAMs' layouts
and a driver or diode counted only from the metal that joins it. Each stage
that places diodes also holds every net that carries one to its slew,
capacitance and fanout limits, splitting a net at the fanout limit and
sizing its driver up (specification, section 9). Run R44 gave no marker on
any of the four layouts, and the signoff command with the release bars
passed all four. The block's abstract states no
antenna values at its pins, so the chip's antenna check of the nets that it
routes to them cannot count the block's own wire and gates behind each pin;
the chip should protect those nets at the pins as this block protects its
SRAMs' nets.

Not run on any revision: the inside of the SRAMs, which the kit's DRC and LVS
take as black boxes, the density rules, which no sign-off configuration of the
project gives to the signoff command, the density deck's window rules
(section 3) and the kit's extra DRC rules, which the signoff command leaves
out on a release of over 10,000 cells.
