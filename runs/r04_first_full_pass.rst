=================================================
R06: first pass to GDS and the whole sign-off run
=================================================

The flow took revision A from the netlist to GDS at commit 3fcd199: eight scan chains
stitched by location, the clock tree with the SRAM clock pins on the register tree,
global routing with no overflow, detailed routing with no router marker, one round of
antenna repair, a scripted hold ECO on the routed database, fill and stream-out. The
whole ``signoff run signoff/sifaka_rpe.toml`` then ran on that layout (output folder
full1). It passed 26 checks and failed four.

.. code-block:: text

   PASS  bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, size
   PASS  placement, macros, grid, routing, antenna, power, ir, lvs
   PASS  corners, parasitics, clocks, sdc, constrained, exceptions, goals, lock, design
   FAIL  drc          rule/M5.b: 866 of 'M5.b: Min. Metal5 space or notch: 0.21 um' at (1881.18, 499.36) ...
   FAIL  slack        hold/func/fast_1p32V_m40C: -0.022793 ns, u_gradient.line_word[2] to u_gradient.u_lb1.u_macro/A_DIN[2]
                      hold/func/slow_1p08V_125C: -0.014124 ns, u_region_merge.cache_record[4] to u_region_merge.u_region_ram.u_macro/A_DIN[4]
   FAIL  electrical   capacitance: u_gradient.u_lb1.u_macro/A_DOUT[59] 80.34 fF (at most 64)
                      fanout: clkbuf_0_u_cand_out.data_clock/X 16 (at most 8)
   ERROR record       runs/signoff.csv has no row for sifaka_rpe
   figures: setup_slack_ns=0.195 hold_slack_ns=-0.022793 power_mw=34.185 synth_cells=31508
            core_area_um2=1.5372e+06 cell_area_um2=6.2668e+05 wire_length_um=1.6999e+06

No check called for an RTL change: the bench on the RTL and on both netlists, the
equivalence of the final netlist with the synthesized one and with the RTL, and the
crossings all passed. The RTL is frozen at commit 9581595, the last commit that
changed it.

The project's own scripts ran on the same layout: the scan shift simulation passed on
all eight chains (699, 698, 699, 698, 699, 698, 699 flops on ``clk`` and 209 on
``apb_pclk``), the four-state Icarus run found no unknown control output after reset,
and the target check gave an outline aspect of 4.000 with a mean ``clk`` insertion delay
of 1.69 ns and a spread of 0.74 ns at the slow corner.

Diagnosis and next fixes:

- M5.b: the markers lie along the SRAM rows, where the Metal5 straps of the macro grid
  meet other Metal5 shapes. The strap placement over the SRAMs in flow/pdn.tcl is to be
  moved off those shapes.
- Hold: repair used estimated wires and a 0.05 ns margin, and the extracted SRAM input
  paths read up to 45 ps worse. The next run repairs with a 0.1 ns margin and repairs
  both corners again in the routed-database ECO from the extracted parasitics.
- Capacitance: the read-capture flops of LB1 were placed far from the macro's output
  pins. The next run keeps every capture flop beside its macro.
- Fanout: the tree below five clock gates put 16 sinks on one buffer. The tree
  stage must hold every clock net to the fanout limit of 8 and fail otherwise.

The static drop in this run was computed with the block's TopMetal1 pin shapes as
ideal supplies (0.06 %). The configuration now gives the assumed chip feed points of
the integration notes instead; that drop has not been run yet.

.. table:: Before and after the routed-database ECO

   ==============================  ==============  ==============
   Figure                          Route stage     Final (R06)
   ==============================  ==============  ==============
   Setup WNS, slow (flow, ns)      --              +0.421
   Hold WNS, fast (flow, ns)       --              -0.001
   Setup WNS, slow (signoff, ns)   --              +0.195
   Hold WNS (signoff, ns)          --              -0.023
   Router DRC                      0               0
   Antenna nets                    2               0
   ==============================  ==============  ==============

.. image:: r04_final.png
   :width: 100 %
