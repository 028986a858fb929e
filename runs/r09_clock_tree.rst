====================================
R16: clock tree insertion and spread
====================================

R16 rebuilt the tree and global route of revisions A and B from the scan
databases of R14, at 4 threads, to find why the ``clk`` tree took 2.4 to
2.9 ns at the slow corner and spread over 0.52 to 0.55 ns against a setup
slack of about +0.06 ns. Each trial ran the cts and grt stages alone. Route,
finish and the signoff command were not run in R16. The tree of the release
is measured again in the release run.

Causes
======

The clock pins are on the west edge of a die 2,500 um long, and the roots of
both trees stand near x = 1,150 to 1,200 um. With ``CTS_BUF_DISTANCE`` at
100 um, the tree builder put a buffer on every wire segment of its trunks
(about 190 um), so each trunk branch was a chain of four single-fanout
``sg13g2_buf_8``. Each buffer took about 0.135 ns at the slow corner against
0.03 ns for the wire that it drove. At 300 um each chain has two buffers.

Below each clock gate the tree builder halves the sinks until a leaf has 8
flops or fewer, because of the library's fanout limit, and it does not
cluster nets of fewer than 200 sinks. A gate of 72 flops therefore gets five
buffer levels (about 0.65 ns) below the gate's own 0.18 to 0.28 ns. The
builder then balances every other branch to the slowest gated branch in whole
``buf_8`` steps of 0.10 to 0.17 ns, before legalization and before the SRAM
clock pins are joined, which sets most of the spread. In revision B the gate
clock arrivals ran from 1.56 to 2.49 ns, and the latest flops sat below
8-flop gates behind seven balancing buffers. The ungated tree spreads by
0.32 ns on its own: single-flop clusters hang on level-5 buffers and arrive
about 0.1 ns early, and some leaf clusters hang on a branch about 450 um away
and arrive about 0.15 ns late. Each of the ranker's 16 entry gates clocks 72
flops over about 540 x 450 um, which spreads 0.1 to 0.22 ns inside the group
whatever the tree. The gates sit a median 23 um (at most 132 um) from the
centre of their flops, so their placement is not a cause.

Fix and result
==============

``CTS_BUF_DISTANCE`` is 300 um. The following table gives the tree at the
slow corner (insertion over the ``clk`` flops and SRAM clock pins) and the
slack after the tree and at global route, before and after the change.

.. table:: Tree and slack at 100 um and 300 um trunk spacing (R16)

   ===============================  ==================  ==================  ==================  ==================
   Figure                           A, 100 um           A, 300 um           B, 100 um           B, 300 um
   ===============================  ==================  ==================  ==================  ==================
   Insertion min / mean / max       2.411/2.628/2.934   2.061/2.323/2.575   2.369/2.579/2.919   2.111/2.317/2.626
   SRAM clock pins                  2.552 to 2.680      2.188 to 2.301      2.490 to 2.700      2.184 to 2.395
   Spread                           0.523               0.514               0.550               0.515
   Tree levels, port to flop        12 to 17            7 to 13             11 to 17            7 to 14
   Clock buffers, area (um2)        1,720, 40,570       1,470, 34,673       1,673, 39,461       1,444, 34,060
   Setup WNS / TNS after the tree   +0.091 / 0          +0.217 / 0          +0.140 / 0          +0.030 / 0
   Setup WNS / TNS at global route  -0.134 / -0.615     +0.001 / 0          -0.101 / -0.243     -0.080 / -0.339
   Hold WNS, fast, global route     -0.043              +0.045              +0.052              +0.018
   Hold WNS, slow, global route     -0.201              -0.014              +0.002              -0.066
   ===============================  ==================  ==================  ==================  ==================

The change took about 0.3 ns out of the insertion of both revisions and 14 %
out of the clock buffer area, but moved the spread by 0.01 to 0.035 ns only.
Revision B lost 0.068 ns of slow-corner hold at global route on
``u_tile_accum.u_tensor`` ``A_DIN[50]`` (gated launch flops at 1.92 ns, the
SRAM clock at 2.35 ns) and 0.096 ns of setup TNS, which the routed repair
must recover. The release run R17 built both revisions with the new spacing
(and the spare cells), and the routed repair recovered it. The routed
figures are given in the following table, against R13 and R14.

.. table:: Routed tree and slack before (R13, R14) and after (R17)

   ======================================  ==========  ==========  ==========  ==========
   Figure                                  A, R14      A, R17      B, R14      B, R17
   ======================================  ==========  ==========  ==========  ==========
   ``clk`` insertion mean, own check       2.389 ns    2.070 ns    2.375 ns    2.049 ns
   ``clk`` spread over the flops           0.585 ns    0.397 ns    0.556 ns    0.561 ns
   Clock skew, signoff clocks check        0.557 ns    0.378 ns    0.529 ns    0.534 ns
   Setup WNS, signoff                      +0.075 ns   +0.187 ns   +0.057 ns   +0.176 ns
   Hold WNS, signoff                       +0.061 ns   +0.035 ns   +0.071 ns   +0.054 ns
   ======================================  ==========  ==========  ==========  ==========

In revision A the routed spread fell with the insertion, while revision B
kept its spread, because its latest flops still sit below the small gates
that the balancer pads to the slowest gated branch.

A second trial built trees of at most two or three levels below each gate
ahead of the tree builder and balanced each gate group and each free subtree
of up to 100 flops from timed arrivals after legalization. It brought the
spread of revision A to 0.43 ns (0.23 ns without two late gate groups) with
37 % less clock buffer area, but its balance held at the slow corner only: at
global route the ``u_tensor`` SRAM clock arrived about 0.3 ns after gated
launch flops at the fast corner, and hold fell to -0.135 ns (fast) and
-0.222 ns (slow). It also needed 583 ``buf_2`` delay cells. It was not kept.

What limits the spread is therefore the tree builder's coarse balancing of
gated against free branches, and the spread of the ranker's gate groups. The
insertion is limited by the west clock pin and the 1,150 um wire to the roots
(0.41 ns unbuffered).

Weak buffers on the worst path
==============================

Revision B's worst setup path carried ``sg13g2_buf_1`` drivers with 8 loads
at 0.35 to 0.6 ns slew (``fanout12556``, ``place8575``). The ``place*``
buffers come from the repair inside timing-driven global placement (4,540
buffers on 605 nets in revision B, mostly for the fanout limit of 8), and
``fanout12556`` from the repair at global route, after scan stitching gave
``u_ranker.incoming_descriptor[60]`` a ninth load. Fanout repair splits a net
with the smallest buffer and sizes only to meet Liberty's limits (0.3 pF and
2.507 ns, with a 20 % capacitance margin before routing). A ``buf_1`` with 8
loads at 0.055 pF and 0.6 ns is far inside them, and timing repair resizes
only paths below its margin (0 before routing, 0.05 ns in the routed
repair), which this path was not. The repair therefore has no reason to
change them. A flow-only slew target before ``repair_design`` (0.4 ns, for
example) would upsize them. It was not run, and it is left open.
