====================================
R03, R04: first placement at 140 MHz
====================================

The first placement (R03) used wirelength-driven global placement followed by repair at
both corners. It ended at WNS -0.366 ns and TNS -6.44 ns at the slow corner. The
failing paths fell into three groups.

.. code-block:: text

   rpe_tile_accum.sv  pair_index[0] -> column_start -> base_* select (91 bits) -> next_yy adder   -0.297 ns
   rpe_gradient.sv    u_pixel_in.pix_x[0] -> pair_phase -> window_smooth                           -0.13 ns
   rpe_ranker.sv      incoming_descriptor -> key compare -> entry select                           -0.18 ns

In each group about a third of the path was wire and buffering of one high-fanout
select, and the placer had spread the loads over the band. Timing-driven global
placement (R04, same netlist and floorplan) weights those nets and closed setup with
WNS +0.344 ns and TNS 0. Hold at the fast corner is +0.049 ns after repair, the worst
paths being write data into the SRAMs, whose inputs need about 0.43 ns of hold.

.. code-block:: text

   Startpoint: u_ranker.incoming_descriptor[61]$_DFF_PN0_
   Endpoint: u_ranker.g_entry[8].descriptor[57]$_DFF_PN0_
        8    0.077    0.723    0.643    5.177 v u_ranker._4989_/Y (sg13g2_nand2_1)
        6    0.082    0.096    0.374    5.551 v place7759/X (sg13g2_buf_8)
                                        6.192   data arrival time
                                        6.536   data required time
                                        0.344   slack (MET)

.. table:: Before and after

   ============================  ============  =============
   Figure                        R03           R04
   ============================  ============  =============
   Global placement              wirelength    timing-driven
   Setup WNS (ns)                -0.366        +0.344
   Setup TNS (ns)                -6.44         0.000
   Hold WNS (ns), fast           --            +0.049
   Utilization, core less SRAM   54.3 %        54.3 %
   ============================  ============  =============

The worst remaining path is the ranker's insert compare into the entry select. It is
the first to watch after the clock tree.

.. image:: r02_place.png
   :width: 100 %

Not done in these runs: clock tree, routing and parasitic extraction. The outline is
derived from the netlist at each run (2,479.68 x 619.92 um core at 50.6 %) until RTL
freeze.
