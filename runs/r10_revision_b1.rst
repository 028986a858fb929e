==========================================
R15 B1: revision B1 as a metal-only change
==========================================

Revision B1 is made by ``flow/metal_eco.tcl`` from revision B's final
database. Revision B's RTL holds each sector test in a module of its own
(``rpe_sector_near``, instances ``u_upper_near`` and ``u_left_near``, fed by
the 4-bit differences ``upper_difference`` and ``left_difference``) and the ID
value in ``rpe_id_value``, whose 32 bits each have a tie cell. The stage finds
these by name and by their connections, and it fails if a group reads other
nets than its difference or drives more than one net out of itself. Each new
sector test is

.. code-block:: text

   near = d[3] ? d[2] & d[1] : !(d[2] | d[1] & d[0])

on the difference d, which holds for d = 14, 15, 0, 1 and 2. It is built from
the ``a21oi``, ``and2`` and ``mux2`` of the spare cluster nearest the test's
loads. The ``mux2`` then drives the old test's output net, and the old gates
stay in place with their output open. Each ID bit that changes (8 of 32 from
0x5250_4542 to 0x5250_4231) leaves its tie cell for the nearest free spare
gate whose tied-low inputs give the new value. Only the changed nets lose
their wires and are routed again, by incremental global routing and detailed
routing. The stage checks that every cell keeps its master, place and
orientation, and it fails on any router violation or antenna net.

A trial on R15's routed database of revision B (before its routed repair)
showed the stage working, and the stage was then run on R15's final database
of revision B at 8 threads. Its report lists the spares used and the slack
through the changed nets before and after, in ns.

.. code-block:: text

   Spare cells used     14
   Spare diodes          0
   Rerouted nets        28
   Router DRC            0
   Antenna nets          0

   change                       net                                  spares
   u_region_merge.u_upper_near  u_region_merge.u_upper_near.near     spare_05 a21oi and2 mux2
   u_region_merge.u_left_near   u_region_merge.left_near             spare_18 a21oi and2 mux2
   ID bit 0                     u_apb_regs.id_value[0]               spare_25_nor2 (1)
   ID bit 1                     u_apb_regs.id_value[1]               spare_25_buf (0)
   ID bit 4                     u_apb_regs.id_value[4]               spare_25_a21oi (1)
   ID bit 5                     u_apb_regs.id_value[5]               spare_25_o21ai (1)
   ID bit 6                     u_apb_regs.id_value[6]               spare_25_mux2 (0)
   ID bit 8                     u_apb_regs.id_value[8]               spare_27_buf (0)
   ID bit 9                     u_apb_regs.id_value[9]               spare_27_xnor2 (1)
   ID bit 10                    u_apb_regs.id_value[10]              spare_27_mux2 (0)

   net                                  setup_before  setup_after  hold_before   hold_after
   u_region_merge.upper_difference[0]          5.197        4.791        0.292        0.355
   u_region_merge.upper_difference[3]          4.180        3.853        0.369        0.396
   u_region_merge.u_upper_near.near            4.180        3.853        0.292        0.355
   u_region_merge.left_difference[3]           3.879        3.691        0.428        0.487
   u_region_merge.left_near                    3.879        3.691        0.320        0.443

The rerouted nets are the eight differences, the two test outputs, the eight
ID bits, the four new nets between the spare gates and the six tie-low nets
of clusters 5 and 18 that lost pins. The changed paths keep more than 3.6 ns
of setup slack, and their hold slack grows. No net broke the antenna rule, so
no spare diode was used. The detailed router still reworked wires near the
changed nets on Metal1 to Metal5, as it does in every incremental run, and
the block's worst setup slack fell from +0.051 to +0.047 ns on paths the
change does not touch. Hold stayed at +0.051 ns (fast corner).

The signoff command ran every check of signoff/sifaka_rpe_b1.toml on this
layout in a scratch copy without the lock. Its ``[frozen]`` check found the
base layers (the same cells in the same places, fill included), ports, pins,
pin order and outline equal to revision B's final database, and its ``equiv``
check proved the layout equal to revision B1's synthesized RTL. Every other
check passed except ``record``, since the figures were not yet recorded.

In the release run R17 the stage ran again on R17's revision B, whose tree
was built with the 300 um trunk spacing. It chose the same 14 spares and
rerouted the same 28 nets, with no router violation, antenna net or spare
diode. The changed paths kept 3.69 ns or more of setup slack (left test
3.882 to 3.690 ns, upper test 4.226 to 3.973 ns) and gained hold slack (left
test 0.381 to 0.493 ns, upper test 0.293 to 0.368 ns). The block's worst
setup slack went from +0.175 to +0.170 ns in the flow's own timing, and the
signoff command gave +0.171 ns setup and +0.051 ns hold with every check
passing, its ``[frozen]`` check against R17's revision B included.

.. image:: r10_final_b1.png
   :width: 100 %

The picture shows revision B1's layout after the change.
