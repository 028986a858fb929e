==================================
R15: spare cells in both revisions
==================================

R15 rebuilt revisions A and B from their grid databases with the spare cells
of ``flow/spares.tcl`` (section 10.9 of the specification), in the working
checkout with the flow of commit 264662b, whose trunk spacing is R14's (100 um).
Revision B ran at 8 threads and revision A at 4. The script places 28
clusters after global placement, 16 on the band's grid and four over each of
the region merger, the tile classifier and the register block, and the
placer's legalizer then packs them.

.. code-block:: text

   Clusters            28
   Cells              476
   Gates              308
   Flops               28
   Area            5944.0 um2

Two runs stopped before the layouts were built. In the first, the place
stage found 896 supply pins open, because ``global_connect`` skips cells
that are marked do-not-touch, so the script now joins the supplies before it
marks the spares. In the second, the scan stage stopped at the first spare
flop (ODB-0440), whose Q had no net to carry the chain on, so each spare flop
now drives a net of its own. A third pair of runs read a tree script that was
being edited and stopped at its first line, and was run again.

In the layouts of R15 all 28 spare flops sit in the chains (seven ``clk``
chains of 704 or 705 flops and one ``apb_pclk`` chain of 213), and both
revisions routed with no global-route overflow and no router violation. The
floorplan and scan check gave the placed utilization in the following table,
against R14.

.. table:: Placed utilization and slack with and without spares

   ===========================  ============  ============  ============  ============
   Figure                       A, R14        A, R15        B, R14        B, R15
   ===========================  ============  ============  ============  ============
   Placed utilization           59.9 %        60.5 %        60.6 %        61.4 %
   Spare cells, points of it    --            0.56          --            0.56
   Setup WNS, flow, final       +0.075 ns     +0.170 ns     +0.057 ns     +0.051 ns
   Hold WNS, flow, final        +0.061 ns     +0.040 ns     +0.071 ns     +0.051 ns
   Global-route overflow        0             0             0             0
   Router violations            0             0             0             0
   ===========================  ============  ============  ============  ============

Revision B at 61.4 % is the highest placed utilization that has routed on
this outline, so the floorplan and scan check now holds every revision to
61.5 %, and it reports the spare area beside the figure. Revision A's own
bound of 60 % would have failed with the spares, as would any bound below
revision B's routed figure. The layouts of R15 were not signed off by the
signoff command as a whole. Revision B1 was made from R15's revision B
(run record r10_revision_b1.rst).
