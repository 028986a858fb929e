======================================
R13 and R14: both revisions signed off
======================================

R13 is the recording sign-off of both revisions at commit eeab2ed, in the
working checkout, with the layouts of R11 (revision B) and of revision A's
build rebuilt at the changed scan and finish scripts. Revision A's scan
stage rerun gave a database of identical content, so the later stages were
not rerun, and its finish stage gave a DEF of identical content. The signoff
command ran with ``--record`` on each configuration (7 threads each, side by
side), followed by the project's own scripts.

.. code-block:: text

   SIGNOFF PASS sifaka_rpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sifaka_rpe_b: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       4 of 4 items passed            (sifaka_rpe_b: ports, pins, pin order, outline)

The own scripts passed on both revisions: scan shift (9 of 9, every chain),
four-state reset run (4 of 4, with each revision's ID), target check (2 of 2)
and floorplan and scan check (34 of 34 for revision B, whose placed
utilization of 60.6 % is recorded without a bound).

The figures of revision A differ from those of R07 (setup +0.075 ns against
+0.112 ns, hold +0.061 ns against +0.052 ns, cell area 634,323 against 634,329
um2). The layout in the build folder came from a rebuild of the previous
session after a change to the flow's report procedures, and R13 timed that
layout. Both pass, and runs/signoff.csv now holds R13's figures for both
revisions.

.. table:: Sign-off figures of R13

   ============================  ============  ============
   Figure                        Revision A    Revision B
   ============================  ============  ============
   Setup slack, slow corner      +0.075 ns     +0.057 ns
   Hold slack, worst corner      +0.061 ns     +0.071 ns
   Cell area                     634,323 um2   641,822 um2
   Synthesized cells             31,508        32,619
   Power, workload, typical      34.62 mW      34.08 mW
   Static IR drop                0.067 %       0.074 %
   Mutants caught (all/control)  27/30, 19/20  28/30, 19/20
   Largest frame-end latency     282 cycles    282 cycles
   ============================  ============  ============

Timing models against the block
===============================

``make compare-models`` times the block (final database, the corner's
extraction, propagated clocks) and a one-instance wrapper of each timing
model with the functional constraints, and compares the figures at every data
port. The worst differences (model less block, in ps) are given in the
following table. A positive setup or negative hold difference at an input,
and a negative late or positive early difference at an output, makes the
model look better than the block.

.. table:: Worst difference per port group, model less block (ps)

   ==================  =========  =========  =========  =========
   Group, figure       A slow     A fast     B slow     B fast
   ==================  =========  =========  =========  =========
   Candidate, late     +33.5      +39.6      +46.0      +44.5
   Candidate, early    +21.0      +31.5      +32.2      +36.0
   APB out, late       +45.3      +29.1      +45.5      +29.0
   APB out, early      +31.4      +22.0      +31.7      +22.0
   Pixel in, setup     +133.5     +74.5      +128.9     +75.0
   Pixel in, hold      -225.5     -64.4      -209.0     -59.1
   APB in, setup       +153.6     +65.2      +139.6     +63.0
   APB in, hold        -141.2     -47.9      -147.8     -49.7
   ==================  =========  =========  =========  =========

Removing the clock ports' driving cell from the model sessions took about
250 to 270 ps out of every ``clk`` arc at the slow corner. What remains at the
inputs is mainly the 5 % on-chip derate, which write_timing_model leaves out
of the setup and hold values, so the models are optimistic there by up to
0.23 ns at the slow corner. The outputs' early arrivals are optimistic by up
to 36 ps. The integration notes ask the chip to keep these differences as
margin. Seven APB inputs that the register block does not decode have no
path in either. No limit is set on the differences, so the comparison is a
record and not a pass or fail check.

R14: the release run from a fresh clone
=======================================

R14 cloned the repository next to the locked limits at commit dac101a and ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` with an empty build
folder. Revision A's grid came first, then both layouts side by side (70
minutes for the whole run), then the sign-off of each revision. Every stage
repeated the working checkout's results: revision A's final DEF had the same
SHA-256 as R13's, and revision B's routed repairs reported the same slack to
the picosecond (+0.057 ns setup, +0.071 ns hold). The record check compared
both revisions' figures with runs/signoff.csv and passed (17 of 17 items for
revision B).

Every check passed but one fault entry in each configuration. The release
bars plant one bad input for each own script, and the floorplan fault named a
database that only the fault makes, so its command failed on the clean copy
too::

   ERROR faults       3 of 4 items passed, 79 s
           error floorplan_broken: the command fails without the fault: FAIL    error    missing build/sifaka_rpe/broken.odb

The fault now replaces the final database with the broken one, and the
command checks the final database. The same clone was brought to commit
d76e6b3, which changes only those two entries, and ``make signoff`` ran again
with the same flags. Its layout stages found every input unchanged, so the
run repeated the sign-off alone.

The second run gave SIGNOFF PASS for both configurations with the release
bars, in 14 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  faults       4 of 4 items passed, 102 s
   PASS  record       17 of 17 items passed
   SIGNOFF PASS sifaka_rpe: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  frozen       4 of 4 items passed, 209 s
   PASS  faults       4 of 4 items passed, 101 s
   PASS  record       17 of 17 items passed
   SIGNOFF PASS sifaka_rpe_b: 32 passed; not applicable: rebuilt, levels

Each fault entry planted one bad input for one own script and saw it fail:
a scan flop bypassed in the final netlist (scan shift), ``apb_pslverr``
without its reset (four-state run), the final layout in place of the
freeze database (target check), and a broken floorplan (floorplan and scan
check). The own scripts passed on both revisions in the same run: scan shift
9 of 9, four-state 4 of 4, target check 2 of 2, floorplan and scan check 35
of 35 (revision A) and 34 of 34 (revision B). The figures equal R13's.

The release notes of the signoff command say that the kit's extra DRC rules
were not run, because the design has over 10,000 cells. Metal density and
the inside of the SRAMs were not checked, as in R13.
