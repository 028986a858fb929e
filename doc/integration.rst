==============================
Sifaka-RPE integration notes
==============================

1 Block
=======

Sifaka-RPE is delivered as a flat hard macro for the IHP SG13G2 process in two
revisions, which share one outline, one pinout and one set of supply straps.
Revision A is the base design. Revision B adds angle-gated merging and is
built from revision A's power grid database, with the outline, pins, SRAM
places and grid taken from it. The die is 2,499.84 x 642.60 um with the long
edges east-west, and the core inside it is 2,479.68 x 619.92 um. The block's
own wiring uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for
power. TopMetal2 is left free for the chip, which routes over the whole block
on it.

The signal pins lie on the west edge and in two zones of the south edge, as
section 9 (Floorplan and clocking) of the specification gives them. The north
and east edges carry no pin, so the block can abut the image compressor to
the north.

The two revisions differ at the ports and registers only as the following
table lists. Everything else, the port timing budgets included, is the same.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Revision A
     - Revision B
   * - ID register (0x000)
     - 0x5250_4541 ("RPEA")
     - 0x5250_4542 ("RPEB")
   * - Descriptor bits [3:0]
     - 0
     - Orientation sector of the region's first tile (specification,
       section 11)
   * - Merging of bar tiles
     - Any two neighbouring bar tiles join
     - Bar tiles join only if their sectors differ by one at most

In runs R12 and R13 the signoff command's
``[frozen]`` check of revision B found its ports, pin shapes, pin order and
outline equal to those of revision A's final database, so the views of the
two revisions have the same pins, edges and outline. Both revisions take the
supply straps from the same grid database.

2 Views
=======

``make views`` writes the hand-off views of revision A's final database to
``build/sifaka_rpe/views/``, and ``make REVISION=b views`` those of revision
B to ``build/sifaka_rpe_b/views/``. Both sets keep the macro name
``sifaka_rpe`` and are listed in the following table.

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
models include the clock tree's insertion delay. They are written with no
driving cell on the clock ports and no load on the outputs, because the
chip's own constraints add both again. The slow and fast models read the
extraction with the wire capacitance 12 % above and below nominal, as the
sign-off corners define it, and the typical model reads it at nominal. Every
SRAM has its own slow, typical and fast Liberty view, so no model rests on a
typical-only view.

``make compare-models`` times the block and a one-instance wrapper of each
model with the block's functional constraints and lists the difference at
every data port. The models carry no on-chip variation derate on their setup
and hold values, so at the inputs they are optimistic against the block's own
derated timing, as the run record of the views gives in figures. The chip's
timing of the block's inputs should keep that difference as margin.

3 Layer density
===============

Neither revision carries fill. Of the kit's density rules, revision A's GDS
breaks only the global minimum densities, which the chip's fill step reaches
over the whole die. The densities of the R07 layout of revision A, measured
over the die by the kit's density rule deck, are given in the following table.
The deck was not run on revision B, whose cell area is 1.2 % larger and whose
densities are expected to be close to these.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Layer
     - Density
     - Global minimum
     - Global maximum
   * - Activ
     - 34.1 %
     - 35 %
     - 55 %
   * - GatPoly
     - 19.7 %
     - 15 %
     - --
   * - Metal1
     - 30.6 %
     - 35 %
     - 60 %
   * - Metal2
     - 17.6 %
     - 35 %
     - 60 %
   * - Metal3
     - 21.2 %
     - 35 %
     - 60 %
   * - Metal4
     - 18.1 %
     - 35 %
     - 60 %
   * - Metal5
     - 12.7 %
     - 35 %
     - 60 %
   * - TopMetal1
     - 10.2 %
     - 25 %
     - 70 %
   * - TopMetal2
     - 0 %
     - 25 %
     - 70 %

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
   * - ``clk``, A (R13)
     - 2.389 ns
     - 0.585 ns
     - 0.899 ns
     - 0.209 ns
   * - ``clk``, B (R13)
     - 2.375 ns
     - 0.556 ns
     - 0.898 ns
     - 0.211 ns
   * - ``apb_pclk``, A (R13)
     - 0.928 ns
     - 0.079 ns
     - 0.351 ns
     - 0.027 ns
   * - ``apb_pclk``, B (R13)
     - 0.912 ns
     - 0.051 ns
     - 0.347 ns
     - 0.020 ns

Both resets are asynchronous in assertion and are synchronized inside the
block, so the chip can drive them from any clock or from none. The core
reset ``rst_n`` must be held low for at least three ``apb_pclk`` cycles, the
shortest core reset that the interface description allows (section 7 of
*Sifaka-RPE interface*). A shorter one may go unseen on the APB side.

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
low. The chains are stitched by location after placement, so their order
differs between the revisions. Each revision's chain list is written to
``build/<revision>/reports/scan_chains.txt``, one header line a chain
(``chain K CLOCK LENGTH scan_in[K] scan_out[K]``) and then its flops from
``scan_in`` to ``scan_out``. ``make scan-shift`` shifts a pattern through
every chain of the final netlist in simulation, and it passed for both
revisions in run R13 (seven chains of 701 or 702 flops and one of 209 in
revision B).

8 What was run
==============

For each revision the signoff command ran every check on the final layout,
and the project's own scripts (scan shift, four-state reset run, target check,
floorplan and scan check) ran on it, as the README and the run records give.
Not run on either revision: the inside of the SRAMs, which the kit's DRC and
LVS take as black boxes, and metal density, which the signoff command leaves
out. The density deck was run once, on revision A's R07 layout (section 3).
