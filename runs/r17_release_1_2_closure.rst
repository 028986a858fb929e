================================================
R30 to R32: synthesis for delay and release 1.2
================================================

The speed grade had been closed with revision A's netlist, because the shared
synthesis script gives the mapper no delay target. R30 and R31 built the grade
with netlists mapped against its period, to see whether synthesis for delay
closes the tensor sums of the tile accumulator with more margin. R32 then
signed off release 1.2 again from a clean checkout, with the own target check
holding ``scan_en`` to its bound and the SRAM and path-class lists that this
record gives.

R30 and R31: mapping against 6.25 ns
====================================

Both trials ran in work folders of their own, on the grade's settings and
scripts of commit e0ba7a1 with the synthesis stage changed, at seven threads
each and side by side. The shared script ``flow/synth.tcl`` was run unchanged
through a trial script that took over its ``abc`` call and, in R31, mapped
the adders and comparators before the generic cells:

.. code-block:: tcl

   proc synth {args} {
       if {[lsearch -exact $args fine:check] >= 0 && $::env(GRADE_ADDER) ne ""} {
           yosys techmap -map +/techmap.v -map +/choices/$::env(GRADE_ADDER).v
       }
       yosys synth {*}$args
   }
   proc abc {args} {
       set index [lsearch -exact $args -script]
       lset args [expr {$index + 1}] $::env(GRADE_ABC_SCRIPT)
       yosys abc {*}$args
   }
   source flow/synth.tcl

R30 gave abc the script
``+strash;dch;map {D} -B 0.9;topo;stime -c;buffer -c;upsize -c {D};dnsize -c {D}``,
in which ``{D}`` is the period of 6,250 ps. R31 added Sklansky prefix adders
(``GRADE_ADDER=sklansky``). The trial script was not kept in the flow.

Before the layouts, twelve netlists were timed at the slow corner with ideal
clocks and no wires. With the shared mapping, Kogge-Stone adders gave the
tensor sums +0.51 ns and Sklansky adders +0.25 ns, for 11,700 and 5,250 um^2
more synthesized cells (about 1.1 and 0.5 points of placed utilization, where
0.21 points were left). Yosys's own delay script (``&nf``) lost 0.26 to
0.73 ns at the tensor sums and 1.41 ns in the classifier. Building only the tile accumulator's adders as
prefix trees changed the cell count of the merger, the classifier and the
gradient unit too, and moved the merger's sums from +1.413 to +0.774 ns. The
likely cause is that the names of every unit's cells are numbered across the
netlist and order the mapper's input, but this was not traced further.

The setup slack of the three layouts, as the flow reads it after each stage,
is given in the following table. R29's figures are those of revision A's
netlist, which R32 repeated.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - R29, revision A's netlist
     - R30, delay target
     - R31, target and Sklansky
   * - Placement repair
     - -0.038 ns
     - +0.053 ns
     - -0.066 ns
   * - Planned trees
     - -0.085 ns
     - -2.352 ns
     - -2.445 ns
   * - Tree step
     - -0.019 ns
     - -0.271 ns
     - -0.278 ns
   * - Global routing repair
     - -0.455 ns
     - -0.557 ns
     - -1.112 ns
   * - Routed clock balance
     - -0.017 ns
     - -0.235 ns
     - -0.609 ns
   * - Routed repair (final)
     - +0.024 ns
     - -0.043 ns
     - -0.614 ns
   * - Hold, fast corner, final
     - +0.088 ns
     - +0.053 ns
     - +0.056 ns

Sizing against a loose target shrank drivers that the grade relies on. In
both trials the core reset synchronizer's output gate came out as an
``sg13g2_o21ai_1``, which drove the planned tree's top wire (0.44 pF) in
4.29 to 4.34 ns and failed the reset recovery by 2.35 to 2.45 ns until the
tree stage's repair buffered it. In R31, area recovery under the target turned the merger's
32-bit sum into a chain of 38 gates:

.. code-block:: text

   R31, routed repair, slow corner
   Startpoint: u_region_merge.region_word[57]$_DFF_PN0_
   Endpoint:   u_region_merge.merged_sum[30]$_DFF_PN0_
     ... u_region_merge._402_/Y (sg13g2_nand3_1) ... _488_/Y (sg13g2_nand3_1)
     -0.614   slack (VIOLATED)

The worst slack of each path class on the final layouts, read by
``make REVISION=a160 path-classes`` on each layout's own extraction, is given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Class
     - R29 and R32
     - R30
     - R31
   * - Tile accumulator sums
     - +0.024 ns
     - +0.067 ns
     - +0.184 ns
   * - Merger sums
     - +0.161 ns
     - +0.149 ns
     - -0.614 ns
   * - Merger row-end close
     - +0.652 ns
     - +0.236 ns
     - +0.301 ns
   * - Ranker output multiplexer
     - +1.114 ns
     - +1.185 ns
     - +0.180 ns
   * - Flop to flop, all
     - +0.024 ns
     - -0.043 ns
     - -0.614 ns
   * - SRAM read data
     - +0.459 ns
     - +0.443 ns
     - +0.484 ns
   * - Placed utilization
     - 61.29 %
     - 61.19 %
     - 61.00 %

The target gained 0.04 ns at the tensor sums, and the target with prefix
adders 0.16 ns, but each trial lost more elsewhere, and neither closed. The grade keeps
revision A's netlist, and ``flow/settings_a160.mk`` says why.

R32: release 1.2 from a clean checkout
======================================

R32 ran ``make signoff THREADS=5 SIGNOFF_FLAGS=--release`` from a fresh clone
of commit f3a0452 next to the locked limits, with an empty build folder and an
empty home folder. Against R29's commit, f3a0452 adds the grade's
``scan_enable_bound`` target and its fault ``scan_enable_tree_missing``, the
SRAM path list after each sign-off, the area budget, the named path classes,
thread caps for the grid step, and the grade's clock targets fixed in the
Makefile. No stage key changed. Revision A's grid and the four layouts took
61 minutes, and the signoff command and the own scripts on the four
configurations 21 minutes more: 82 minutes in all.

.. code-block:: text

   SIGNOFF PASS sifaka_rpe: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS sifaka_rpe_a160: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS sifaka_rpe_b: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS sifaka_rpe_b1: 32 passed; not applicable: rebuilt, levels

.. list-table:: Faults, frozen and record checks in R32
   :header-rows: 1
   :widths: 22 26 26 26

   * - Configuration
     - faults
     - frozen
     - record
   * - ``sifaka_rpe``
     - 5 of 5
     - N/A (freezes nothing)
     - 17 of 17
   * - ``sifaka_rpe_b``
     - 5 of 5
     - 4 of 4
     - 17 of 17
   * - ``sifaka_rpe_b1``
     - 5 of 5
     - 5 of 5
     - 17 of 17
   * - ``sifaka_rpe_a160``
     - 7 of 7
     - 5 of 5, TopMetal1 included
     - 17 of 17

Every final database of R32 is byte for byte R29's, revision A's included,
so the placer's mirroring step took R29's order this time. The GDS files
differ from R29's only in the time stamps of their library and structure
records. Every figure that runs/signoff.csv records equals R32's, so the
record was not written again. The own scripts passed on all four
configurations: scan shift 9 of 9, four-state reset run 4 of 4, floorplan
and scan check 35 of 35 (the grade at 61.3 %), the target check (2 of 2 on
revisions A, B and B1, 7 of 7 on the grade), the timing models within 1.5 ps
(A), 1.7 ps (B), 1.8 ps (B1) and 1.3 ps (grade) of the block, and the SRAM
path list. The grade's target check:

.. code-block:: text

   PASS   sram_offset_slow     7 SRAMs, own offset 0.277 ns (lb0) to 0.489 ns (lb1), target 0.250 to 0.550 ns
   PASS   sram_offset_fast     7 SRAMs, own offset 0.116 ns (lb0) to 0.178 ns (lb1), target 0.080 to 0.250 ns
   PASS   clock_spread         clk 0.348 ns max - min over 4914 flops, late at the slow corner, target at most 0.390 ns
   PASS   clock_insertion      clk mean 1.948 ns over 4914 flops, late at the slow corner, target at most 2.000 ns
   PASS   scan_enable_bound    scan_en 5211 endpoints, latest arrival 1.900 ns, slack +3.928 ns; test_mode 5103 endpoints, latest arrival 3.020 ns, slack +2.895 ns; bound 6.250 ns

Its new fault took the planned ``scan_en`` tree out of the grade's final
database, with the routing, and the check then read the enables 75.2 ns after
the pin:

.. code-block:: text

   FAIL   scan_enable_bound    scan_en 5211 endpoints, latest arrival 75.249 ns, slack -86.943 ns; ... bound 6.250 ns

SRAM paths
==========

The slack of every SRAM path in the grade's sign-off, as ``make REVISION=a160
sram-paths`` lists it from the signoff command's timing, is given in the
following table with the budget of sections 13.2 and 13.3 of the
specification. Setup is at the slow corner and hold at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Macro
     - Read setup
     - Read budget
     - ``A_MEN`` / ``A_WEN`` / ``A_REN`` setup
     - Address and data setup
     - Read hold
     - Enable hold
   * - LB0 (256x64)
     - 0.459 ns
     - 0.32 to 0.41 ns
     - 4.667 / 4.008 / 4.332 ns
     - 4.041 ns
     - 1.636 ns
     - 0.101 ns
   * - LB1 (256x64)
     - 0.640 ns
     - 0.32 to 0.41 ns
     - 3.752 / 4.380 / 4.036 ns
     - 3.811 ns
     - 1.592 ns
     - 0.170 ns
   * - TENSOR (256x64)
     - 0.499 ns
     - 0.32 to 0.41 ns
     - 4.151 / 3.792 / 4.113 ns
     - 3.765 ns
     - 1.616 ns
     - 0.233 ns
   * - REGION (256x64)
     - 0.607 ns
     - 0.32 to 0.41 ns
     - 3.970 / 4.261 / 4.233 ns
     - 3.957 ns
     - 1.624 ns
     - 0.178 ns
   * - HIST (256x32)
     - 0.585 ns
     - 0.35 to 0.44 ns
     - 3.958 / 3.777 / 4.100 ns
     - 3.937 ns
     - 1.608 ns
     - 0.334 ns
   * - LABEL (256x16)
     - 0.796 ns
     - 0.49 to 0.58 ns
     - 4.563 / 3.821 / 4.171 ns
     - 4.195 ns
     - 1.578 ns
     - 0.131 ns
   * - PARENT (256x16)
     - 0.792 ns
     - 0.49 to 0.58 ns
     - 4.540 / 3.966 / 4.293 ns
     - 4.245 ns
     - 1.581 ns
     - 0.139 ns

Every read keeps more than the top of its budget, by 0.05 to 0.23 ns,
because the capture flops' few femtofarads make the access shorter than the
budget's 34 fF and because most offsets lie above the aim of 0.30 ns. The enables keep 3.75 to 4.67 ns of the 4.77 to 5.09 ns that the
budget leaves before a flop's clock-to-output delay and wire, and the read
data keeps 1.58 to 1.64 ns of hold against about 1.6 ns by the budget.

Before and after
================

The grade's final layout is compared with revision A's, timed with the
grade's constraints on its own extraction, in the following tables. Revision
A's clock figures are release 1.1's (R17), which R29 and R32 repeated within
0.015 ns, and its SRAM offsets were measured on R28's rebuild of that layout
(run record *R28 and R29: release 1.2 with the release bars*). The path classes are given in section 13.8 of the specification.

.. list-table:: Clock tree, ``clk`` flops, slow corner
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Revision A, R17
     - Target
     - Speed grade, R32
   * - Mean insertion delay
     - 2.070 ns
     - At most 2.00 ns
     - 1.948 ns
   * - Spread
     - 0.397 ns
     - At most 0.39 ns
     - 0.348 ns
   * - SRAM offset against own capture flops, slow
     - -0.013 to 0.276 ns
     - 0.25 to 0.55 ns
     - 0.277 to 0.489 ns
   * - SRAM offset against own capture flops, fast
     - -0.013 to 0.099 ns
     - 0.08 to 0.25 ns
     - 0.116 to 0.178 ns

.. list-table:: SRAM read and enable setup, slow corner, flow's extraction
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision A at 6.25 ns, R29
     - Speed grade, R32
   * - Worst read (TENSOR in A, LB0 in the grade)
     - +0.122 ns
     - +0.459 ns
   * - Best read (LABEL)
     - +0.432 ns
     - +0.796 ns
   * - Worst enable
     - +3.549 ns (LB1 ``A_REN``)
     - +3.752 ns (LB1 ``A_MEN``)

The grade's area budget, read by ``make area-budget`` on R32's databases, is
given in section 13.6 of the specification: 648,913 um^2 of cells, 61.29 %
placed, 2,211 um^2 below the bound.

.. image:: r17_final_a160.png
   :width: 100 %

The picture is the grade's routed layout in R32.

Not run: the grade's release bars were run only by the signoff command's
faults check, and the trial netlists of R30 and R31 were not signed off.

R33: the release on a replaced machine
======================================

The build machine was replaced after R32, with an empty cache. R33 ran ``make
signoff THREADS=5 SIGNOFF_FLAGS=--release`` from a fresh clone of commit 198b2d2
next to the locked limits, with an empty build folder and an empty home folder.
The commits after f3a0452 change documents and the header of
``scripts/path_classes.tcl`` only. The run took 115 minutes: 80 for revision A's
grid and the four layouts, 35 for the sign-off and the own scripts. R32 took 82
minutes on the earlier machine.

.. list-table:: R33 against R32
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - R32 (f3a0452)
     - R33 (198b2d2)
   * - SIGNOFF PASS
     - all four, with the release bars
     - all four, with the release bars
   * - Faults, frozen, record
     - A 5/5, --, 17/17; B 5/5, 4/4, 17/17; B1 5/5, 5/5, 17/17; A160 7/7, 5/5, 17/17
     - the same
   * - Worst setup, slow corner (A, B, B1, A160)
     - +0.182, +0.176, +0.170, +0.024 ns
     - the same
   * - Worst hold, fast corner (A, B, B1, A160)
     - +0.036, +0.054, +0.051, +0.088 ns
     - the same
   * - A160 clock spread, mean insertion
     - 0.348, 1.948 ns
     - the same
   * - A160 ``scan_en``, ``test_mode`` bound slack
     - +3.928, +2.895 ns
     - the same
   * - Worst SRAM read setup (A, B, B1, A160)
     - 1.012, 0.966, 0.967, 0.459 ns
     - the same
   * - Own scripts
     - all passing on the four
     - all passing on the four; models within 1.8 ps

Every figure that runs/signoff.csv records for the four configurations equals
R33's to the five digits that the signoff command prints, so runs/signoff.csv was
not rewritten. The layouts of R32 were not kept on the replaced machine, so R33's
databases were compared with R32's figures, not byte for byte.
