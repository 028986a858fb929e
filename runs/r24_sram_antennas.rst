=====================================================================
R43: antenna diodes at the SRAM edges
=====================================================================

The final GDS of revision A and of the speed grade broke the kit's antenna
rule on nets into SRAM address pins: metal area, summed from Metal1 up, over
gate area, with a driver or diode counted only from the metal that joins it,
was 233 and 263 on Metal4 at the tensor and histogram tables' ``A_ADDR``
pins in revision A and 239 at the histogram table's ``A_ADDR[4]`` in the
grade, against the technology LEF's limit of 200, as measured on the GDS of
commit 1e27f94 (those layouts were not kept, and the project's own check
below was not run on them). The signoff command's
antenna check, which runs ``check_antennas`` on the routed database, passed
them, and so does the kit's antenna deck. R43 protects every net across an
SRAM's edge, adds a check of the final GDS that sees such faults, and lays
out revisions A, B and B1 and the grade again from a clean build folder.

Cause
=====

The SRAMs' abstracts give each pin its gate area and a partial metal area of
its own wire (12.2 um^2 on Metal2 at ``A_ADDR[4]`` of the 256 x 64 table,
gate 0.20 um^2, a ratio of 61), but not all of the macro's metal and gates,
so the router's check reads a net into an SRAM input as far safer than it
is. The kit's deck, for its part, takes any diode or diffusion on a net as
protecting the net on every layer (the ``Ant.e`` bound of 20,000), even where
only a higher metal joins it: a net whose driver joins the SRAM side only
through Metal5 charges the Metal4 wire at the pin with nothing to drain it.

Diodes at the SRAM edges
========================

``flow/diodes.tcl`` (commits 3ff4489 and beb0d4a) protects every gate of a
net across an SRAM's edge where it stands:

- each SRAM input pin, clock pins included, gets an ``sg13g2_antennanp`` of
  its own within the halo and 60 um of the pin, unless the net's driver
  stands that near (the tie cell of a tied pin, or a hold cell), whose output
  diffusion protects the pin in the same way;
- each cell input that an SRAM output drives (the read flops) gets one within
  45 um of its cell.

The global-route stage places them after its timing repair and before its
last full routing pass, with every other cell locked, and the routed repair
adds those that its own changes need once its cells are legal. Each of these
stages, and revision B1's metal-only change, fails if a gate is left without
a diode or driver within reach, and lists every gate with its protection in
``reports/<stage>_macro_diodes.txt``.

A first placement of one diode for every gate within the halo and 15 um left
281 gates of revision A without one: the first rows in front of the wider
SRAMs hold their read flops, tie cells and hold cells, and the legaliser took
diodes up to 53 um away. Counting a driver that stands beside the pin, and a
reach of the halo and 60 um, gave every gate its protection:

.. code-block:: text

   configuration   gates   own diode   driver beside   farthest
   revision A      1,776   551         1,225           68.90 um
   revision B      1,776   560         1,216           69.50 um
   grade A160      1,776   556         1,220           67.30 um

(global-route stage reports; the routed repair then added up to two more.)

The first clean layout of revision B stopped in its routed repair, because a
hold buffer in front of the tensor table's ``A_DIN[24]`` counted as the pin's
driver at its spot before the legaliser, which then moved it 30 um farther;
the diodes are now added after that legaliser (commit beb0d4a).

The strict check
================

``make check-antenna`` (``scripts/antenna_strict.sh``) runs a copy of the
kit's antenna deck, made at run time, in which each layer's ratio counts as
zero where a diffusion of at least 0.16 um^2 already joins the gate on that
layer, and all other metal counts against the unprotected bound of 200
(``Ant.b``; ``Ant.d`` for vias, 20), summed from Metal1 up. It reads the
whole GDS with the SRAMs' own layouts, and it fails on any marker, on a deck
that no longer takes the three edits, and on a report without the cumulative
rules. ``make signoff`` runs it for each configuration.

Its own test (``make check-antenna-cases``, a CI step and a step of ``make
check-bad-inputs``) draws an inverter whose input carries a 20 x 20 um
Metal2 plate (ratio 1,671): the check fails it with no diode and with a
diode joined only through Metal3, and passes it with the diode joined on
Metal2. The kit's deck, run once on the same layouts outside the project's scripts, failed the
first and passed the second (0 markers).

The check took about 10 minutes a layout at four threads.

First clean layouts
===================

The layouts with the SRAM-edge diodes routed with no router violation and no
antenna net by ``check_antennas``. The strict check passed revisions B and
B1 and failed revision A and the grade on one standard-cell gate each, far
from any SRAM:

.. code-block:: text

   revision A   gate at (2118.4, 440) um   Metal4   202.6
   grade A160   u_gradient._1886_/B         Metal4   200.3

In both the driver joins the gate's long Metal4 wire only through Metal5
(the grade's ``_02254_`` runs 240 um from ``u_gradient._1883_``). The router's
check, which measures the wires by the abstracts' model, read the grade's
gate at 199.81, just under the bound. ``repair_antennas -ratio_margin 10``
inserted no diode there, since its margin applies to partial ratios and the
kit bounds only the cumulative ratio of the metals (tried once in the
routed repair, commit e2c3b4c replaces it). The routed repair now reads
``check_antennas -verbose``, gives a diode beside the cell of every gate
within ``ANTENNA_MARGIN`` (10 %) of its bound by the router's measure, and
routes those nets again (``flow/antenna_margin.tcl``, commit e2c3b4c).

Final layouts
=============

Only the routed repair ran again. The first round added 10, 4 and 5 such
diodes in revision A, revision B and the grade, and the second round none;
revision B1's metal-only change keeps revision B's diodes:

.. code-block:: text

   configuration   margin diodes   SRAM-edge gates: own diode / driver beside   farthest
   revision A      10              551 / 1,225                                   68.90 um
   revision B       4              560 / 1,216                                   69.50 um
   revision B1      (B's)          560 / 1,216                                   69.50 um
   grade A160       5              555 / 1,221                                   67.30 um

(``reports/finish.txt``, ``eco.txt`` and ``metal_eco.txt`` of each build folder.)
The strict check then passed all four final GDS with no marker in its 31
rules, and no router violation or ``check_antennas`` net remained.

Timing and the grade's targets moved little. The signoff command's figures
with ``--record`` (``runs/signoff.csv``) are:

.. code-block:: text

   configuration   setup      hold       power      cell area      (R40 / R42 before)
   revision A      +0.064 ns  +0.056 ns  33.51 mW   639,536 um^2   +0.051 / +0.054, 636,591
   revision B      +0.137 ns  +0.051 ns  33.20 mW   650,227 um^2   +0.067 / +0.053, 647,227
   revision B1     +0.135 ns  +0.051 ns  33.20 mW   650,227 um^2   +0.058 / +0.053, 647,227
   grade A160      +0.112 ns  +0.054 ns  39.51 mW   648,487 um^2   +0.190 / +0.053, 645,524

The grade's own target check on its final database: ``clk`` spread 0.363 ns
(at most 0.39), mean insertion 1.970 ns (at most 2.00), SRAM offsets 0.326 to
0.432 ns at the slow corner and 0.121 to 0.157 ns at the fast corner, placed
utilization 61.3 % (at most 61.5 %). The diodes take about 3,000 um^2 of
each layout.

Release run
===========

``make signoff SIGNOFF_FLAGS=--release THREADS=15`` on a clean clone of
commit 6512d29 whose build folder held these layouts: every stage key
matched, and no stage ran again (in earlier release runs synthesis had run
again; commit e2c3b4c writes the stage keys atomically). The clone has no
lock folder beside it, so the lock check was not applicable; the lock passed
in the working checkout.

.. code-block:: text

   configuration   signoff, release bars                        own scripts
   revision A      SIGNOFF PASS, 30 passed, faults 6 of 6       pass, antenna no marker
   revision B      SIGNOFF FAIL, 30 passed, electrical failed   pass, antenna no marker
   revision B1     SIGNOFF FAIL, 30 passed, electrical failed   pass, antenna no marker
   grade A160      SIGNOFF PASS, 31 passed, faults 8 of 8       pass, antenna no marker

Each configuration's faults include the new ``gate_charged_before_its_diode``
(the late-diode layout as the final GDS), which the strict check caught.
Revisions B and B1 failed one item of the electrical check at the slow
corner, in both modes:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst
        u_tile_accum.u_tensor.u_macro/A_DIN[53] 0.5955 ns (at most 0.5952)

The pin's net runs 213 um from a ``sg13g2_buf_1`` (``place11263``) and now
also joins an SRAM-edge diode 21 um from the pin. The routed repair, which
keeps each cell's footprint, counted five slew violations in revision B's
second round and mended none (RSZ-0034, no resize or buffer). Revision B1
keeps revision B's cells. A sizing of SRAM input drivers by their slew limit
in the routed repair is not written yet, so both stand in signoff/pending
and R43 is not a release.

.. image:: r24_final_a.png
   :width: 100 %

Revision A's final layout in R43.
