=====================================================================
R44: diode nets held to their electrical limits
=====================================================================

Run R43's layouts of revisions B and B1 failed the signoff command's
electrical check on one SRAM input: the slow-corner slew at the tensor
table's ``A_DIN[53]`` was 0.5955 ns against the pin's limit of 0.5952 ns, in
both modes. R44 holds every net that carries an antenna diode to its slew,
capacitance and fanout limits in each stage that places diodes, and lays out
the four configurations again from the global-route stage on.

Cause
=====

The global-route stage places the SRAM-edge diodes after its electrical and
timing repair, just before its last full routing pass, and no later step
that may size a driver up or add a buffer ran on the placement estimate.
Each diode adds its pin and a wire to a site up to 69.5 um away. The net of
``A_DIN[53]`` ran 213 um from a ``sg13g2_buf_1`` (``place11263``) and also
joined a diode 21 um from the pin. The routed repair, whose
``repair_design -match_cell_footprint`` keeps each cell's footprint, counted
the pin among five slew violations with its 20 % margin in both rounds and
changed nothing for it.

The mend
========

``flow/diode_nets.tcl`` (commit 841d444) reads ``report_check_types -max_slew
-max_capacitance -max_fanout -net`` for each net that carries a diode and
takes the worst pin of each kind; a line that it cannot read fails the stage.
Each stage that places diodes then:

- splits a net that its diode takes over the fanout limit: its SRAM pins and
  diodes (on a net without an SRAM pin, each diode and the gate nearest it)
  move to a new ``sg13g2_buf_2`` placed among them, whose output diffusion
  also protects those gates;
- sizes the driver of each diode net up within its cell family
  (``sg13g2_buf_1`` to ``sg13g2_buf_2`` and so on, ``DONT_USE_CELLS``
  respected) until its slew lies 20 % (``SLEW_MARGIN``) and its capacitance
  20 % (``CAP_MARGIN``) under the limit; a hold cell has no stronger member
  and is listed as it is;
- fails if a diode net is over a limit on its last estimate or extraction.

The global-route stage does this after its router's antenna repair, on the
global router's estimate, in two incremental routing steps (split, then
size), with every other cell held around the legaliser; the routed repair
does it after its own repair on the extraction that it reads, and again for
the nets of its margin diodes; revision B1's metal-only change, which can
resize nothing, only checks. ``insert_buffer`` stopped on the global
router's estimate (EST-0104, revision A's first trial), so the split is made
with odb. Each stage lists its splits and sizings in
``reports/<stage>_diode_split.txt`` and ``<stage>_diode_sizing.txt`` and every
diode net against its limits in ``reports/<stage>_diode_nets.txt``.

The check was first run on R43's final database of revision B with its
extraction (scratch session): it failed on ``net11263``, slew 0.59545 ns
against 0.59520 ns at ``A_DIN[53]``, the signoff command's figure. The sizing
on the same database sized five ``sg13g2_buf_1`` drivers of the tensor
table's inputs to ``sg13g2_buf_2``, after which the check passed (worst slew
78 % of its limit).

Global route
============

In the first trial revision A's stage stopped on its own check: the router's
antenna repair and the SRAM-edge diodes had taken four nets over Liberty's
fanout limit of 8 (three at 9, one at 10), among them ``net11183``, a
``sg13g2_buf_4`` that drives seven gates and the region table's
``A_ADDR[0]`` 350 um away. R43's routed repair had buffered such nets for
fanout before its final database (R43's revision A reads no diode net over a
limit), but the global-route stage had judged its timing with them over.

.. code-block:: text

   configuration   diode nets   split   sized up   worst slew / capacitance share
   revision A      529          4       1          84.7 % / 34.1 %
   revision B      540          0       3          82.0 % / 35.1 %
   grade A160      551          2       0          75.2 % / 20.7 %

(``reports/grt.txt``; the worst slew share above 80 % is a hold cell,
``sg13g2_dlygate4sd3_1``, in front of an SRAM input, which has no stronger
member.)

Routed repair
=============

On the route stage's extraction the routed repair of revision B sized
``place11263`` and three more drivers of the tensor table's inputs
(``A_DIN[22]``, ``[50]``, ``[51]``) from ``sg13g2_buf_1`` to
``sg13g2_buf_2``; the global router's estimate had put ``A_DIN[53]`` under
80 % of its limit, the extraction at 0.5954 ns. Its second round sized one
more (``A_DIN[46]``, 0.5097 ns). Revision A's routed repair found nothing to
change on its diode nets.

.. code-block:: text

   configuration   stage       diode nets   split   sized up   worst slew / capacitance share
   revision A      finish      541          0       0          79.0 % / 70.9 %
   revision A      eco         541          0       0          79.0 % / 70.9 %
   revision B      finish      548          0       4          85.6 % / 44.8 %
   revision B      eco         548          0       1          78.4 % / 44.8 %
   revision B1     metal_eco   548          --      --         78.4 % / 44.8 %
   grade A160      finish      557          0       1          79.6 % / 25.8 %
   grade A160      eco         557          0       0          79.6 % / 25.8 %

(``reports/finish.txt``, ``eco.txt`` and ``metal_eco.txt``, from the layouts
of commit be04a7e. The first round of the grade sized ``place10742``, in
front of the tensor table's ``A_DIN[59]``, up to ``sg13g2_buf_4``. The routed
repair's margin diodes, 9, 4 and 7 in revisions A and B and the grade, needed
no split or sizing.)

Two open nets in revision A
===========================

The first full layout of revision A with this mend failed the signoff
command's routing check (``signoff run --only ... --record``):

.. code-block:: text

   fail opens: 2 of 36709 signal nets open: _09121_ (u_ranker._5394_/A on
        Metal1 at 2409.150 138.162 um does not reach u_ranker._5425_/B1),
        _09130_ (u_ranker._5394_/C on Metal1 ...)

The second round of the routed repair (stage ``eco``) had swapped the A and
C inputs of the ``sg13g2_nand3_1`` ``u_ranker._5394_`` in its setup repair,
back to how the route stage had them (the first round had swapped them the
other way). A pin swap changes no cell, so the stage counted no change, left
the detailed router out, and the two nets, whose wires the incremental
global router had dropped, stayed without wires (read with odb: both nets
without a wire in ``final.odb``, both wired in the first round's
``repair.odb``; revisions B and B1 and the grade had none). R43's layouts
had no such swap in a round without other changes. The routed repair now
compares each signal net's pins with those before the repair and routes
every net whose pins changed, and it fails on any signal net with two pins
or more and no wires after its routing (commit eacd3a8). That check was
seen to fail on the bad layout: the routed repair run in a scratch folder on
the failed ``final.odb`` and its extraction (stage name ``bad_open``, two
threads, commit be04a7e's stage script) found nothing to repair, routed
nothing, and stopped with ``2 signal nets without wires after the routed
repair, first _09121_``.

With that, revision A's second round routed the two nets again, but its
final setup slack read -0.003 ns (TNS -0.005 ns) on its extraction, against
+0.031 ns before the round: the swap had made ``u_ranker._5394_`` slower on
a path that also runs through the split buffer ``diode_buffer_2`` of the
global-route stage (0.18 ns), and no later round mends it. The second round
now swaps no pins (commit be04a7e); the first round still may, and the
second mends what its swaps cost on their new wires. Revisions A and B and
the grade ran the routed repair again from the route stage for each of the
two commits.

Final layouts and release run
=============================

The signoff command's figures with ``--record`` on the final layouts
(``runs/signoff.csv``, commit d069eaa):

.. code-block:: text

   configuration   setup      hold       power      cell area      (R43 before)
   revision A      +0.054 ns  +0.051 ns  33.51 mW   639,462 um^2   +0.064 / +0.056, 639,536
   revision B      +0.107 ns  +0.044 ns  33.20 mW   650,256 um^2   +0.137 / +0.051, 650,227
   revision B1     +0.107 ns  +0.044 ns  33.20 mW   650,256 um^2   +0.135 / +0.051, 650,227
   grade A160      +0.117 ns  +0.053 ns  39.77 mW   648,987 um^2   +0.112 / +0.054, 648,487

The grade's own target check on its final database: ``clk`` spread 0.323 ns
(at most 0.39), mean insertion 1.975 ns (at most 2.00), SRAM offsets 0.362 to
0.430 ns at the slow corner and 0.130 to 0.147 ns at the fast corner, placed
utilization 61.3 % (at most 61.5 %).

``make signoff SIGNOFF_FLAGS=--release THREADS=15`` on a clean clone of
commit d069eaa whose build folder held these layouts: every stage key
matched, and no stage ran again. The clone has no lock folder beside it, so
the lock check was not applicable; the lock passed in the working checkout.

.. code-block:: text

   configuration   signoff, release bars                  own scripts
   revision A      SIGNOFF PASS, 30 passed, faults 6/6    pass: models 1.6 ps, read +1.007 ns, antenna no marker
   revision B      SIGNOFF PASS, 31 passed, faults 6/6    pass: models 1.0 ps, read +0.989 ns, antenna no marker
   revision B1     SIGNOFF PASS, 31 passed, faults 6/6    pass: models 1.1 ps, read +0.989 ns, antenna no marker
   grade A160      SIGNOFF PASS, 31 passed, faults 8/8    pass: models 1.2 ps, read +0.476 ns, antenna no marker

(Own scripts: scan shift, four-state reset run, target check, floorplan and
scan check, timing models against the block, SRAM path list and the strict
antenna check, each passing; the figures are the largest model error, the
worst SRAM read slack at the slow corner, and the strict check's result.)

The electrical check passed on every configuration. Its worst slow-corner
slew is at an SRAM input in each: 0.4702 ns at the tensor table's
``A_DIN[41]`` in revision A, 0.4664 ns at ``A_DIN[23]`` in revisions B and
B1, and 0.474 ns at ``A_DIN[57]`` in the grade, against 0.5952 ns
(``A_DIN[53]``, 0.5955 ns in R43, is no longer the worst). The signoff command's
antenna check passed as before, and its fault ``gate_charged_before_its_diode``
was caught by the strict check, as in R43, not by the signoff command.

.. image:: r25_final_b.png
   :width: 100 %

Revision B's final layout in R44.
