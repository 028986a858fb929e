===============================================
R36: three port defects mended, layouts redone
===============================================

Three defects at the ports were found in rtl/, so in revisions A, B and B1,
the speed grade and revision LP's patch. R36 laid out revisions A, B and B1 and
the grade again from the mended RTL with ``make layouts THREADS=5`` (revision
A's grid, then A, B and the grade side by side, then B1's metal-only change of
B) in about 100 minutes, with a testbench run beside it. The signoff command
then ran on each configuration at four threads, first with the own scripts
(``make signoff-revision``) and then with ``--record``, which wrote their
figures to runs/signoff.csv. ``sifaka_rpe`` (29 checks passed), ``sifaka_rpe_b``
(30) and ``sifaka_rpe_b1`` (30) got SIGNOFF PASS, and the own scripts passed on
all three: scan shift 9 of 9, four-state 4 of 4, target check 2 of 2, floorplan
and scan check 35 of 35, timing models within 1.2 ps, and the SRAM path list.
The first sign-off of each failed only its record check against release 1.2's
figures, which the second replaced. The grade misses setup by 0.303 ns and is
not signed off.

Defects and their tests
=======================

A start transfer with ``tlast`` = 1 aborted the frame that it started, because
``rpe_pixel_in`` applied the line check to it (``start_pair = start &
~tlast``). In a frame it aborted two frames, the second held in
``abort_waiting``. The start transfer now always starts its frame and the
second abort is gone. The reference model's ``split_stream`` had the same rule
and was changed with it, and a model test (``test_start_tlast_unchecked``)
fails on the previous model. The testbench's start-error job, in which every
transfer had ``tuser`` and ``tlast`` and each was an aborted frame, became a
run of starts with ``tlast`` = 0. The minwidth run now sends frame 0 of the
checkerboard case with ``tlast`` on its start, first between frames and then
in the middle of a frame cut short. On the previous RTL it fails with::

   ERROR at 67676.49 ns: list 11 (frame 10) descriptor 0: got marker kind 2 frame 10 tlast,
   expected class 1 score 29a0 count 1 rows 0..0 columns 2..2 sector 0

and, with the first part left out, ``APB read of 0x044: 0x0003000d, expected
0x0002000d``, since two frames were aborted.

Lost markers owed behind a held list were the difference of two 16-bit frame
counts in ``rpe_ranker``, so 65,537 frames lost behind one list gave one lost
marker. ``frame_count`` and ``next_lost`` are now 32 bits, and markers still
carry bits [15:0]. The backpressure run sends 65,537 starts in consecutive
cycles and a 128 x 8 frame behind a held list, and expects 65,538 lists with
consecutive frame numbers. On the previous RTL::

   ERROR at 1976112.81 ns: 65536 expected descriptors never arrived,
   next: frame 11 marker kind 4 frame 11 tlast

A core reset cleared the status word ``st_data_q`` and its valid flag while
it raised the status acknowledge, so an APB read could sample a torn word.
The word and the flag now take no core reset. The flag is set at the capture
and cleared when the acknowledge falls. An assertion in ``rpe_cdc`` checks
that neither changes while the acknowledge stays asserted across a clock
edge. The registers run sweeps a core reset across a STATUS read in 24 trials
and requires a read without PSLVERR to return the word from before the reset
and a read with PSLVERR to end after the APB side has seen the reset. With
the previous ``rpe_cdc.sv`` and the assertion added, the run stops with::

   [55331000] %Error: rpe_cdc.sv:423: Assertion failed in sifaka_rpe_tb.dut.u_cdc:
   status word or its valid flag changed while the status ack was asserted

The sweep alone cannot show a torn word, because in a zero-delay simulation
every flop of a reset clears at once; it fails on the previous RTL through
the early PSLVERR of trials 5 to 10. A last registers trial pulses ``rst_n``
in test mode between two APB edges, so that the APB side sees the reset's
acknowledge but not the reset, and requires PSLVERR. It was added for mutant
106 (``status_done & status_valid`` stuck at 1), which survived in every
configuration before it, and does not fail on the previous RTL.

The benches of A, B, B1, LP and the grade pass, with 100 % of lines and
branches (LP 99.8 % of branches). The twelve runs take 3.8 to 5.2 s together.

Layouts
=======

The figures of R32 (release 1.2) and R36 are given in the following table.
Slack, power, cells and mutants are the signoff command's, the clock figures
the own target check's at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Figure
     - A, R32
     - A, R36
     - B, R36
     - B1, R36
     - A160, R36
   * - Synthesized cells
     - 31,508
     - 31,805
     - 33,052
     - 33,032
     - 31,805
   * - Setup slack, slow
     - +0.182 ns
     - +0.064 ns
     - +0.076 ns
     - +0.078 ns
     - -0.303 ns
   * - Hold slack
     - +0.036 ns
     - +0.053 ns
     - +0.051 ns
     - +0.052 ns
     - +0.052 ns
   * - ``clk`` mean insertion / spread
     - 2.085 / 0.398 ns
     - 2.207 / 0.746 ns
     - 2.150 / 0.755 ns
     - 2.150 / 0.754 ns
     - 2.028 / 0.442 ns
   * - Placed utilization
     - 59.9 %
     - 60.2 %
     - 61.0 %
     - 61.0 %
     - 62.1 %
   * - Workload power, typical
     - 33.37 mW
     - 33.49 mW
     - 33.57 mW
     - 33.57 mW
     - 39.44 mW
   * - Mutants, all / control
     - 90 / 95 %
     - 86.7 / 95 %
     - 93.3 / 95 %
     - 93.3 / 95 %
     - 86.7 / 95 %

Revision A's worst path is the rank array's insertion compare (+0.064 ns,
``incoming_first_col[0]`` to ``g_entry[1].descriptor[11]``), as in R32 but
with less margin. The mended counts added about 300 cells. The tree builder's
trees of A and B came out with a wider ``clk`` spread than in R32 (0.746
against 0.398 ns for A); the 140 MHz revisions are not held to a spread, and
the signoff command's clock checks and hold pass on both. Revision B's second
routed repair changed one cell and B1's metal-only change used 14 spare cells,
as before, so no ECO script of the flow went out of use.

The speed grade
===============

The grade's flow ended at -0.303 ns of setup slack (19 endpoints, -2.22 ns in
all). The signoff command fails its slack check with the same figure and its
clocks check on the ``clk`` pin slew at the typical corner (151.76 ps against
150 ps at 8 of 5,159 pins, the worst at ``u_tile_class.stage_valid[5]``), and
passes the other 28 checks. The own target check fails the ``clk`` spread
(0.442 ns, at most 0.390 ns), the mean insertion (2.028 ns, at most 2.000 ns)
and the SRAM clock offsets (``tensor`` 0.550 ns and ``region_ram`` 0.639 ns
against 0.250 to 0.550 ns), and the floorplan check the placed utilization
(62.1 %, at most 61.5 %; R32 61.3 %). Two
path groups miss, as ``make REVISION=a160 path-classes`` reads them:

* The merger's sum register, ``region_word[57]`` to ``merged_sum[31]``:
  a carry chain of about 40 gates (4.7 ns), launched at 2.173 ns and captured
  through the merger's gate at 1.915 ns. The merger's RTL did not change. Its
  class had +0.161 ns in R32 and the tile accumulator's sums limited the grade
  at +0.024 ns; in R36 they have +0.180 ns. A chain like this one came out of
  R31's trial mapping, and the record *R30 to R32: synthesis for delay and
  release 1.2* found that a change in one unit moves the mapping of others.
  The two netlists were not compared, since R32's is no longer at hand.
* The rank array's clear, ``frame_count[1]`` to ``entry_valid[8]``
  (-0.12 ns): the 32-bit compare of the lost-marker count in the list
  stage's SEND_WAIT phase, new with the mended counts.

The grade's route step balanced the ``clk`` flops in its two rounds from a
spread of 0.753 to 0.440 ns (goal 0.34 ns) and a mean of 2.028 ns, and it
cost 0.11 ns of setup. The finish stage's routed repair then gained only
0.014 ns. No further attempt was made in R36. The likely fixes are a list
stage that decides on registered flags of the owed count (zero, one and all
ones) instead of the compare of two 32-bit counts, which changes every
layout, and a skew of the merger's gate on the routed database.

.. image:: r19_final_a160.png
   :width: 100 %

The picture shows the grade's routed layout of R36.

Not run
=======

The layouts were not repeated from a clean checkout, and no ``--release``
run was made, so the faults were not planted. Revision LP was not laid out
again. The ``clk`` spread of revisions A and B was not traced further.
