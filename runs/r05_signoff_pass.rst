=========================================================
R07 and R08: the first whole sign-off runs without a miss
=========================================================

The flow was rebuilt from an empty build folder at commit 0272c1d with ``make gds``
(8 threads), and ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` then ran every check
of the signoff command and the project's own scripts on that layout in 21 minutes. The
signoff command gave its first pass, and the run's figures were written to
runs/signoff.csv.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 54 s
   PASS  slack        39 of 39 items passed, 54 s
   PASS  ir           2 of 2 items passed, 238 s
   PASS  mutants      2 of 2 items passed, 264 s
   PASS  lvs          12 of 12 items passed, 278 s
   PASS  drc          3 of 3 items passed, 1195 s
           note: density was not checked
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_pixels_per_kcycle=2000 bench_list_latency_cycles=45 synth_cells=31508 die_area_um2=1.6064e+06
            core_area_um2=1.5372e+06 cell_area_um2=6.3433e+05 wire_length_um=1.7234e+06 power_mw=34.62
            period_ns=7.14 setup_slack_ns=0.11214 hold_slack_ns=0.052317 timed_endpoints=31668
   SIGNOFF PASS sifaka_rpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The four misses of R06 were closed as follows.

- Metal5 spacing (M5.b). The 866 markers lay between the Metal5 pad of each Metal1 rail's
  via stack and the next Metal5 strap, 0.18 um apart. pdngen measures a strap's offset to
  its centre line, not to its edge, so the straps sat 0.49 um above a rail instead of
  midway between two. The straps are now centred between rails. A Metal5 space check on
  the grid alone then found no marker, and the kit's deck found none on the GDS.
- SRAM read outputs. Each flop that an ``A_DOUT`` pin drives is now placed in front of
  that pin before global placement, and the repairs keep 20 % below the capacitance and
  slew limits. No read output is over 64 fF.
- Clock fanout. After the tree is built, a clock buffer with more than eight loads is
  copied onto its own input net and the loads are shared by position. The tree stage
  copied four buffers and now fails if any clock net drives more than eight pins.
- Hold. Placement and global routing repair hold to 0.1 ns, and the repair on the routed
  database repairs both corners again from the extraction.

An interim run of the timing checks, on a layout built before the routed repair read
scaled extraction, found one setup miss that the flow had not seen. The flow gave +0.079 ns on the path below, and the
signoff command -0.433 ns, because the flow timed the slow corner with the nominal wire
capacitance, where the sign-off corners take it 12 % above nominal (12 % below at the
fast corner). The path's two single-drive gates each drove more than 100 fF.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.4328 ns (at least 0), u_region_merge.region_address[0]$_DFF_PN0_/Q
        to u_region_merge.sweep_close1$_DFF_PN0_/D; 1 of 10669 endpoints miss
     5  115.5830    1.4791    1.2914    4.7030 ^ u_region_merge._1138_/Y (sg13g2_nor2_1)
     8  124.8959    0.9207    1.3361    6.0391 v u_region_merge._3927_/Y (sg13g2_inv_1)
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_tile_accum.u_tensor.u_macro/A_DIN[58] 0.6244 ns (at most 0.5952)

The repair on the routed database now reads the route stage's extraction with the same
capacitance scaling for each corner, and repairs setup (0.05 ns margin) as well as slew,
capacitance and hold. On this layout it sized two gates up, added five buffers for slew
and 13 for hold, and the flow's final slack equalled the signoff command's to the
picosecond (+0.112 ns setup, +0.052 ns hold).

.. table:: Before and after

   ==================================  ====================  ====================
   Figure                              R06 (commit 3fcd199)  R07 (commit 0272c1d)
   ==================================  ====================  ====================
   Verdict                             FAIL (4 checks)       PASS
   Setup slack, slow corner            +0.195 ns             +0.112 ns
   Hold slack, worst corner            -0.023 ns             +0.052 ns
   DRC markers                         866                   0
   Worst SRAM read output load         80.34 fF              under 64 fF
   Largest clock-net fanout            16                    8
   Static drop, worst rail             0.06 % (ideal feeds)  0.067 % (assumed feeds)
   Power, workload                     34.19 mW              34.62 mW
   Standard-cell area                  626,680 um2           634,329 um2
   Wire length                         1.700 m               1.723 m
   ==================================  ====================  ====================

The project's own scripts passed in the same run: the scan shift simulation on all eight
chains (699, 698, 699, 698, 699, 698, 699 and 209 flops), the four-state Icarus run,
the target check (utilization 50.6 % at freeze, outline 4.000:1) and the floorplan and
scan check. After the run, the target check's clock figures were found to be wrong. It
timed both corners from the extractor's own annotation, which does not hold for two
corners in one session, and gave every SRAM clock pin the same arrival. It now reads the
extraction back for each corner with the corner's capacitance scaling. On this layout
it gives a mean ``clk`` insertion delay of 2.385 ns at the slow corner with a spread of
0.575 ns over the flops, and the SRAM clock pins within +0.092 ns of the flop mean. The
R06 figures of 1.69 ns and 0.74 ns came from the faulty method.

Not checked in this run: metal density (the signoff command's note) and the inside of
the SRAMs, which DRC and LVS take as black boxes. The record check wrote the figures and
compared nothing, as a recording run does.

The kit's density deck was run on the R07 GDS after the sign-off run and found only the
global minimum densities unmet, since the block carries no fill (Activ 34.1 %, Metal1
30.6 %, Metal2 17.6 %, Metal3 21.2 %, Metal4 18.1 %, Metal5 12.7 %, TopMetal1 10.2 %,
against 35 % on Activ and Metal1 to Metal5 and 25 % on TopMetal1). The integration notes
leave fill to the chip.

R08 repeated the whole build from a fresh clone at commit 650ffb6 (``make gds``, 8
threads, 37 minutes with other work on the machine), and ``make signoff THREADS=14``
then ran at commit 4cb9735, which adds bench checks only, in 26 minutes. The layout and
every figure equalled R07's, and the record check compared them with runs/signoff.csv.
The clone had no locked limits beside it, so the lock check had nothing to compare
there. R07 compared them and passed.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sifaka_rpe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

.. image:: r05_final.png
   :width: 100 %
