=====================================================
R37: the speed grade closed on the mended RTL
=====================================================

Run R36 laid out the mended RTL and left the speed grade 0.303 ns short of
setup, 1.76 ps over the typical corner's ``clk`` pin slew limit, and outside
its own clock and utilization targets. R37 keeps R36's layout up to the
shared route stage and redoes the grade's own steps after it: the routed
clock balance (``flow/grade_route.tcl``) with setup and hold bounds and a slew
repair, and a new skew and sizing step on the extraction
(``flow/grade_size.tcl``), ahead of the shared finish stage. The signoff
command gives ``sifaka_rpe_a160`` SIGNOFF PASS (30 checks passed) with
``--record``. The own target check still fails the ``clk`` spread and mean
insertion, and the floorplan check the placed utilization.

Cause
=====

Before the balance, R36's routed grade had a setup slack of -0.204 ns, worst
in the rank array's insertion compare, and the merger's sums had about
-0.09 ns. The route step then balanced the ``clk`` flops with no regard to
timing. It moved the merger's gate, whose flops capture the sums, about
0.4 ns up the tree and delayed the region table's read-capture flops, which
launch the sums, by two balance buffers (about 0.3 ns):

.. code-block:: text

   1.501 ^ clkbuf_3_7_0_clk_regs/X (sg13g2_buf_8)
   1.669 ^ clock_route_balance_1_26/X (sg13g2_buf_2)
   1.797 ^ clock_route_balance_2_35/X (sg13g2_buf_2)
   2.173 ^ u_region_merge.region_word[57]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
   ...
   7.490 ^ delaybuf_7_clk/X (sg13g2_buf_8)
   7.780 ^ u_region_merge.u_merged_gate.u_cell/GCLK (sg13g2_slgcp_1)
   8.165 ^ u_region_merge.merged_sum[31]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
  -0.303   slack (VIOLATED)

The finish stage's routed repair then counted gains that the extraction did
not give back: it re-estimates the nets of a resized cell without their wires
(``EST-0027 no estimated parasitics. Using wire load models``), so it expected
-0.161 ns and ended at -0.303 ns. The 8 ``clk`` pins over 150 ps at the
typical corner were the loads of ``sg13g2_buf_2`` balance buffers of the tree
step, each driving eight flops spread over 250 um (0.246 ns at the slow
corner).

Fixes
=====

* The route step bounds every edit by the slacks of the group that it moves:
  no edit may take a group's setup slack below 0.03 ns (or below its own)
  or its hold slack below zero, and a group with negative setup slack inside
  the window takes the edit that raises it most. Windows are ranked by the
  groups left outside, then by the predicted setup shortfall, then by the
  mean insertion and the edit count.
* Clock buffers whose output slew is over 0.20 ns at the slow corner take the
  next size before the balance (19 ``sg13g2_buf_2`` became ``sg13g2_buf_4``).
* A new step, between the balance and the finish stage, works on the
  balance's extraction. A clock gate whose flops capture with negative setup
  slack, and launch with room, gets up to two ``sg13g2_buf_2`` at its clock
  input, each kept only where the timer sees a gain. Then each cell of a
  failing path whose stage takes 0.12 ns or more tries the next drive
  strength of its cell, kept only where its endpoint gains. The resized cells
  keep their wires, so the timer reads the extraction for every net but the
  new clock buffers' short ones.
* The balance and the new step have stage keys of their own, so that a
  change to either does not route the design again. Since the route stage's
  key lost the balance's files, its key was rewritten and R36's routed
  database kept, because ``flow/route.tcl`` and every input of it are
  unchanged.

The first form of the new balance made two rounds, and the detailed router of
the second round stopped three times on a segmentation fault in its pin
access step (``drt::FlexPA::genPatternsGC``) at the same point, also after
the edit loop was made to drop removed cells and nets from its bookkeeping.
The grade now balances in one round. The first form of the new step, sizing
alone without the gate skew, ended at -0.094 ns after extraction, with the
merger's sums the only failing paths, and the gate skew was added for them.
Trial runs of each step's planning on R36's databases, stopped before any
routing, were used to check the bounds and the sizing's speed (about a
minute).

Results
=======

The step reports of R37 give:

.. code-block:: text

   grade_route  Round 1: 4946 flops, clk late arrival 1.739 to 2.492 ns, spread 0.753 ns, mean 2.133 ns, setup WNS -0.204 ns
                  window 1.879 to 2.219 ns, 375 edits, 20 leaf nets left outside, predicted mean 2.043 ns
                Final: 4946 flops, clk late arrival 1.761 to 2.339 ns, spread 0.578 ns, mean 2.066 ns, setup WNS -0.210 ns
   grade_size   Skew: u_region_merge.u_merged_gate.u_cell gets clock_skew_6, its flops' setup slack -0.114 to -0.022 ns
                Skew: u_region_merge.u_merged_gate.u_cell gets clock_skew_7, its flops' setup slack -0.022 to 0.066 ns
                Pass 1: setup WNS 0.048 ns, TNS 0.000 ns, 113 cells tried, 86 resized
                After the sizing, extracted again: setup WNS 0.018 ns, hold WNS -0.013 ns (fast)
   finish       Setup WNS 0.055 ns (slow corner), hold WNS 0.050 ns (fast corner), 0.083 ns (slow corner)

Eight skew buffers went to five gates: the merger's sum gate and the gates of
rank entries 4, 5, 11 and 15. The balance left 20 leaf nets outside its
window, among them the merger's and the tile classifier's gated groups, which
no bounded edit could move. The figures of R36 and R37 are compared in the
following table. Slack, power and cells are the signoff command's, the clock
and area figures the own scripts'.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Target
     - Grade, R36
     - Grade, R37
   * - Setup slack, slow corner
     - 0 ns
     - -0.303 ns
     - +0.055 ns
   * - Hold slack
     - 0 ns
     - +0.052 ns
     - +0.050 ns
   * - ``clk`` pin slew, typical corner
     - 150 ps max
     - 151.76 ps
     - 120.46 ps
   * - ``clk`` spread, slow
     - 0.39 ns max
     - 0.442 ns
     - 0.776 ns
   * - ``clk`` mean insertion, slow
     - 2.00 ns max
     - 2.028 ns
     - 2.081 ns
   * - SRAM offsets, slow
     - 0.25 to 0.55 ns
     - 0.41 to 0.64 ns
     - 0.277 to 0.524 ns
   * - SRAM offsets, fast
     - 0.08 to 0.25 ns
     - --
     - 0.100 to 0.190 ns
   * - Placed utilization
     - 61.5 % max
     - 62.1 %
     - 62.2 %
   * - Workload power, typical
     - --
     - 39.44 mW
     - 39.30 mW
   * - Worst SRAM read slack
     - 0 ns
     - +0.443 ns
     - +0.486 ns

The path classes of ``make REVISION=a160 path-classes`` on R37's final
database are: flop to flop +0.055 ns (``u_ranker.entry_valid[8]``, the list
stage's lost-count compare), merger sums +0.097 ns, tile accumulator sums
+0.168 ns, merger row-end close +0.652 ns, ranker output multiplexer
+0.901 ns, input ports +0.571 ns, output ports +0.886 ns.

The spread and insertion got worse, because the skew buffers make the merger's
and four rank entries' groups the latest (2.537 ns) and the balance had no
second round. The placed utilization misses by 0.7 points: the mended RTL
added 4,049 um^2 of synthesized logic over release 1.2's, and hold repair
added 4,152 um^2 more than in R32 (28,530 against 24,378 um^2). In R36,
10,304 um^2 of the hold cells fed scan data inputs. R37's layout routed with no violation at 62.2 %, as
R36's did at 62.1 %.

.. image:: r20_final_a160.png
   :width: 100 %

The picture shows the grade's routed layout of R37.

How it was run
==============

The grade's steps after the route stage ran first at twelve threads in the
working checkout, and the signoff command and the own scripts ran on that
layout (``make REVISION=a160 SIGNOFF_FLAGS=--record signoff-revision``). The
steps were then run again at five threads, the count that ``make layouts``
gives a layout on this machine, from R36's routed database: the balanced and
sized databases came out byte for byte the same.

R38: the release bars
=====================

The signoff command then ran with ``--release`` on R36's layouts of
revisions A, B and B1 and on R37's grade, at commit 0ea506a in the working
checkout, three threads a configuration, each with the own scripts
(``make SIGNOFF_FLAGS=--release signoff-revision``):

.. code-block:: text

   SIGNOFF PASS sifaka_rpe: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS sifaka_rpe_b: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS sifaka_rpe_b1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF FAIL sifaka_rpe_a160 (not signed off): 31 passed; failed: faults; not applicable: rebuilt, levels
   ERROR faults       3 of 7 items passed, 257 s
           error freeze_outline_from_the_layout: the command fails without the fault: make[1]: *** [Makefile:475: check-targets] Error 1
           error floorplan_broken: the command fails without the fault: make[1]: *** [Makefile:466: check-floorplan] Error 1

Revisions A, B and B1 pass the release bars, their five planted faults each
caught and their figures equal to runs/signoff.csv. Four of the grade's
seven faults are caught by the own target check or the floorplan check,
which fail on the grade's clean layout (spread, insertion and utilization),
so the signoff command cannot see them caught, and the grade fails the
release bars. Its other checks, record included, pass.

Not run
=======

No layout was built from a clean checkout. The grade's spread, insertion
and utilization targets stay open, and with them its release bars. A second balance round was not
run, since it crashed, and the spread that skew at the gates costs was not
traded against the setup that it buys.
