=====================================
R09 to R12: revision B in A's outline
=====================================

Revision B adds the orientation sector to the tile classifier and the sector
tests to the merger's join terms. Its RTL is revision A's with the patch
eco/sifaka_rpe_b_rtl.patch, and its layout starts from revision A's grid
database (``build/sifaka_rpe/pdn.odb``): ``flow/eco_start.tcl`` writes that
database's outline, rows, tracks, pins, SRAMs and supply wiring as a floorplan
DEF, reads it into revision B's scan-replaced netlist and checks the die, the
core, every pin shape and every SRAM place against the start. The later
stages are revision A's scripts, unchanged in what they do for revision A.

Choice of the ECO
=================

Synthesis of revision B gave 32,626 cells against revision A's 31,515, and
973,265 um2 against 961,906 um2 with the SRAMs. The change is not local. The
classifier grew by about 990 cells and 17 flops (the constant compares and
their registers), the merger by about 30 cells, and ABC restructured the
logic around both, so that gate and net names differ between the two
netlists all through those units. A functional ECO would have had to copy
the fan-in cones of every changed register into the routed database and
sweep the old gates, over two units about 1,100 um apart, and then place and
route that patch incrementally among locked cells. Placing and routing
revision B's netlist inside revision A's floorplan is simpler, repeats from
the scripts, and keeps everything that the chip sees (outline, pins, SRAM
places, supply straps). The signoff command's ``[frozen]`` check holds ports,
pins, pin order and outline to revision A's final database.

Runs
====

R09 stopped at scan stitching::

   [ERROR FLW-0001] scan: a chain ends on the synchronizer stage u_cdc.u_ack_ack_n_sync.stage2_q$_DFF_PN0_

Revision B's placement put two synchronizers last in the ``apb_pclk`` band,
and the chain builder only swapped the last two units. It now moves the last
single flop to the end behind any number of synchronizers. For revision A,
whose chains needed at most one swap, the order is unchanged.

R10 reached global routing. After the tree, one endpoint missed setup, the
new sector register::

    final |       0 |      33 |       21 |      0 |    14 |    +0.0% |   -0.023 | ... | u_tile_class.test_sector\[1\]$_DFF_PN0_/D

and global routing then stopped inside the incremental repair with
``[ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed ...
usage=65535``, an underflow of the router's usage count. The compares and
the sector decode had been written as one cycle from the held tensor terms.
The patch now registers the four compare bits, the signs and the zero flag in
cycle 3 and decodes the sector in cycle 4, within the classifier's existing
eight cycles. The global routing error did not come back.

R11 ran to GDS. Routing gave a setup WNS of -0.352 ns with the corner-scaled
extraction, as revision A's R07 gave -0.433 ns, and the routed repair reported
+0.054 ns on its estimates. After its reroute and extraction one path missed
by 0.109 ns, from ``u_tile_accum.pair_index[0]`` to ``acc_syy[20]``, in logic
that revision B does not change. Before the repair it had 0.436 ns of slack.
The repair's electrical step had split a net of fanout 9 with a
``sg13g2_buf_1`` (``fanout12742``, 8 loads, 0.61 ns slew), whose new wires
the repair's estimates put lower than the extraction did::

     7    0.049    0.316    0.327    3.717 ^ place8929/X (sg13g2_buf_1)
     2    0.024    0.097    0.283    4.000 ^ place8928/X (sg13g2_buf_2)
     8    0.097    0.610    0.559    4.559 ^ fanout12742/X (sg13g2_buf_1)
                                    -0.109   slack (VIOLATED)

The miss is an estimate of the first repair round, not a spread of the tree,
so it was fixed by a second round on extracted wires rather than by a margin.
Revision B runs ``flow/finish.tcl`` twice: the first round writes
``repair.odb`` and its extraction, and stage ``eco`` repairs that database on
its own extraction and writes ``final.odb``. The second round resized one
cell and rerouted two nets.

.. table:: Revision B at each stage of R11 (setup at the slow corner, hold at the fast one)

   ======================  =========  =========  =========
   Stage                   Setup WNS  Setup TNS  Hold WNS
   ======================  =========  =========  =========
   Placement               +0.067     0.000      +0.088
   Global route, repaired  -0.101     -0.243     +0.052
   Detailed route          -0.352     -1.246     -0.002
   First routed repair     -0.109     -0.109     +0.071
   Second routed repair    +0.057     0.000      +0.071
   ======================  =========  =========  =========

Figures are in ns from the flow's own reports, with the route stage's
extraction scaled per corner as the signoff command's corners scale it.

In revision A's outline the scan-replaced netlist of revision B fills 51.7 %
of the core less the SRAMs (546,902 um2 of cells), against 50.6 % for
revision A. The requirements' figure of about 55 % and 33,000 instances is an
estimate, and revision B lands below both. The ``clk`` tree reaches its 4,908
flops at 2.369 to 2.919 ns (mean 2.579 ns) at the slow corner after the tree
stage, against revision A's mean of 2.389 ns in the final layout.

.. image:: r06_final_b.png
   :width: 100 %

The picture shows revision B's final layout of R11: the same SRAM rows and
pin zones as revision A, with the logic band between them.
