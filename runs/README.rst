==============================
Sifaka-RPE implementation runs
==============================

Each row is one run of the flow. Figures come from the stage reports under
``build/sifaka_rpe/reports/`` (revision A), ``build/sifaka_rpe_b/reports/``
(revision B), ``build/sifaka_rpe_a160/reports/`` (speed grade) or ``build/sifaka_rpe_lp/reports/`` (revision LP) of that run. Timing is at the slow corner
(1.08 V, 125 C) with the specification's uncertainty and 5 % derates, hold at the fast
corner. A dash means the stage was not reached.

.. table:: Runs of revision A

   ===  =========  ==========  =======  ===========  =========  ========  ========  =====  ===========  ========================
   Run  Commit     Stage       Cells    WNS (ns)     TNS (ns)   Hold ns   Overflow  DRC    Area (um2)   Record
   ===  =========  ==========  =======  ===========  =========  ========  ========  =====  ===========  ========================
   R01  0ecd46e    synthesis   39,697   --           --         --        --        --     1,080,873    r01_first_synthesis.rst
   R02  c8432f1    synthesis   31,515   --           --         --        --        --     961,906      r01_first_synthesis.rst
   R03  c8432f1    placement   33,629   -0.366       -6.44      --        --        --     574,459      r02_first_placement.rst
   R04  c8432f1    placement   33,629   +0.344       0.000      +0.049    --        --     574,459      r02_first_placement.rst
   R05  --         bench       --       --           --         --        --        --     --           r03_mutants.rst
   R06  3fcd199    GDS         31,508   +0.195       0.000      -0.023    0         866    626,680      r04_first_full_pass.rst
   R07  0272c1d    GDS         31,508   +0.112       0.000      +0.052    0         0      634,329      r05_signoff_pass.rst
   R08  650ffb6    GDS         31,508   +0.112       0.000      +0.052    0         0      634,329      r05_signoff_pass.rst
   R13  eeab2ed    GDS         31,508   +0.075       0.000      +0.061    0         0      634,323      r07_release.rst
   R14  d76e6b3    GDS         31,508   +0.075       0.000      +0.061    0         0      634,323      r07_release.rst
   R15  264662b    GDS         31,508   +0.170       0.000      +0.040    0         0      --           r08_spare_cells.rst
   R16  9a884f7    global rt.  31,508   +0.001       0.000      +0.045    --        --     --           r09_clock_tree.rst
   R17  ffeaf37    GDS         31,508   +0.187       0.000      +0.035    0         0      634,566      r11_release_1_1.rst
   R27  1fbc5bb    GDS         31,508   +0.187       0.000      +0.035    0         0      634,566      r15_release_1_2.rst
   R28  86e626a    GDS         31,508   +0.187       0.000      +0.035    0         0      634,566      r16_release_1_2_bars.rst
   R29  3e579bc    GDS         31,508   +0.182       0.000      +0.036    0         0      634,476      r16_release_1_2_bars.rst
   R32  f3a0452    GDS         31,508   +0.182       0.000      +0.036    0         0      634,476      r17_release_1_2_closure.rst
   R33  198b2d2    GDS         31,508   +0.182       0.000      +0.036    0         0      634,476      r17_release_1_2_closure.rst
   R36  3f43542    GDS         31,805   +0.064       0.000      +0.053    0         0      637,792      r19_port_defects.rst
   R39  21aa0d0    GDS         31,840   +0.104       0.000      +0.044    0         0      639,990      r21_owed_flags.rst
   R40  39c06fa    GDS         31,545   +0.051       0.000      +0.054    0         0      636,590      r21_owed_flags.rst
   R43  6512d29    GDS         31,545   +0.064       0.000      +0.056    0         0      639,536      r24_sram_antennas.rst
   R44  d069eaa    GDS         31,545   +0.054       0.000      +0.051    0         0      639,462      r25_diode_nets.rst
   ===  =========  ==========  =======  ===========  =========  ========  ========  =====  ===========  ========================

.. table:: Runs of revision B

   ===  =========  ==========  =======  ===========  =========  ========  ========  =====  ===========  ========================
   Run  Commit     Stage       Cells    WNS (ns)     TNS (ns)   Hold ns   Overflow  DRC    Area (um2)   Record
   ===  =========  ==========  =======  ===========  =========  ========  ========  =====  ===========  ========================
   R09  abad0f6    scan        32,616   --           --         --        --        --     --           r06_revision_b.rst
   R10  abad0f6    global rt.  32,616   -0.023       --         --        --        --     --           r06_revision_b.rst
   R11  650a5b7    GDS         32,626   +0.057       0.000      +0.071    0         --     641,822      r06_revision_b.rst
   R12  650a5b7    GDS         32,619   +0.057       0.000      +0.071    0         0      641,822      r06_revision_b.rst
   R13  eeab2ed    GDS         32,619   +0.057       0.000      +0.071    0         0      641,822      r07_release.rst
   R14  d76e6b3    GDS         32,619   +0.057       0.000      +0.071    0         0      641,822      r07_release.rst
   R15  264662b    GDS         32,762   +0.051       0.000      +0.051    0         0      --           r08_spare_cells.rst
   R16  9a884f7    global rt.  32,619   -0.080       -0.339     +0.018    --        --     --           r09_clock_tree.rst
   R17  ffeaf37    GDS         32,762   +0.176       0.000      +0.054    0         0      644,315      r11_release_1_1.rst
   R27  1fbc5bb    GDS         32,762   +0.176       0.000      +0.054    0         0      644,315      r15_release_1_2.rst
   R28  86e626a    GDS         32,762   +0.176       0.000      +0.054    0         0      644,315      r16_release_1_2_bars.rst
   R29  3e579bc    GDS         32,762   +0.176       0.000      +0.054    0         0      644,315      r16_release_1_2_bars.rst
   R32  f3a0452    GDS         32,762   +0.176       0.000      +0.054    0         0      644,315      r17_release_1_2_closure.rst
   R33  198b2d2    GDS         32,762   +0.176       0.000      +0.054    0         0      644,315      r17_release_1_2_closure.rst
   R36  3f43542    GDS         33,052   +0.076       0.000      +0.051    0         0      646,318      r19_port_defects.rst
   R40  39c06fa    GDS         32,773   +0.067       0.000      +0.053    0         0      647,230      r21_owed_flags.rst
   R43  6512d29    GDS         32,773   +0.137       0.000      +0.051    0         0      650,227      r24_sram_antennas.rst
   R44  d069eaa    GDS         32,773   +0.107       0.000      +0.044    0         0      650,256      r25_diode_nets.rst
   ===  =========  ==========  =======  ===========  =========  ========  ========  =====  ===========  ========================

.. table:: Runs of revision B1

   ===  =========  ==========  =======  ===========  =========  ========  ========  =====  ===========  ========================
   Run  Commit     Stage       Cells    WNS (ns)     TNS (ns)   Hold ns   Overflow  DRC    Area (um2)   Record
   ===  =========  ==========  =======  ===========  =========  ========  ========  =====  ===========  ========================
   R15  ffeaf37    GDS         32,755   +0.047       0.000      +0.051    --        0      --           r10_revision_b1.rst
   R17  ffeaf37    GDS         32,755   +0.171       0.000      +0.051    --        0      644,315      r10_revision_b1.rst
   R27  1fbc5bb    GDS         32,755   +0.170       0.000      +0.051    --        0      644,315      r15_release_1_2.rst
   R28  86e626a    GDS         32,755   +0.170       0.000      +0.051    --        0      644,315      r16_release_1_2_bars.rst
   R29  3e579bc    GDS         32,755   +0.170       0.000      +0.051    --        0      644,315      r16_release_1_2_bars.rst
   R32  f3a0452    GDS         32,755   +0.170       0.000      +0.051    --        0      644,315      r17_release_1_2_closure.rst
   R33  198b2d2    GDS         32,755   +0.170       0.000      +0.051    --        0      644,315      r17_release_1_2_closure.rst
   R36  3f43542    GDS         33,032   +0.078       0.000      +0.052    --        0      646,318      r19_port_defects.rst
   R40  39c06fa    GDS         32,767   +0.058       0.000      +0.053    --        0      647,230      r21_owed_flags.rst
   R43  6512d29    GDS         32,767   +0.135       0.000      +0.051    --        0      650,227      r24_sram_antennas.rst
   R44  d069eaa    GDS         32,767   +0.107       0.000      +0.044    --        0      650,256      r25_diode_nets.rst
   ===  =========  ==========  =======  ===========  =========  ========  ========  =====  ===========  ========================

.. table:: Runs of the speed grade A160

   ===  =========  ==========  =======  ===========  =========  ========  ========  =====  ===========  ========================
   Run  Commit     Stage       Cells    WNS (ns)     TNS (ns)   Hold ns   Overflow  DRC    Area (um2)   Record
   ===  =========  ==========  =======  ===========  =========  ========  ========  =====  ===========  ========================
   R18  b2163dc+   final       31,515   +0.051       0.000      +0.054    0         --     648,650      r12_speed_grade.rst
   R19  b2163dc+   final       31,515   +0.025       0.000      +0.053    0         --     647,851      r12_speed_grade.rst
   R20  bee61bd+   final       31,515   +0.024       0.000      +0.071    0         --     648,936      r12_speed_grade.rst
   R21  00ffe6f    GDS         31,508   +0.024       0.000      +0.071    0         0      648,936      r13_release_1_2.rst
   R22  b97d29b+   final       31,508   +0.062       0.000      +0.070    0         --     649,207      r14_routed_balance.rst
   R23  b97d29b+   route       31,508   --           --         --        0         --     --           r14_routed_balance.rst
   R24  b97d29b+   route       31,508   --           --         --        0         --     --           r14_routed_balance.rst
   R25  b97d29b+   route       31,508   --           --         --        0         --     --           r14_routed_balance.rst
   R26  708b80c    final       31,508   +0.024       0.000      +0.088    0         --     648,913      r14_routed_balance.rst
   R27  1fbc5bb    GDS         31,508   +0.024       0.000      +0.088    0         0      648,913      r15_release_1_2.rst
   R28  86e626a    GDS         31,508   +0.024       0.000      +0.088    0         0      648,913      r16_release_1_2_bars.rst
   R29  3e579bc    GDS         31,508   +0.024       0.000      +0.088    0         0      648,913      r16_release_1_2_bars.rst
   R30  e0ba7a1+   final       31,191   -0.043       -0.253     +0.053    0         --     647,815      r17_release_1_2_closure.rst
   R31  e0ba7a1+   final       31,454   -0.614       -3.217     +0.056    0         --     645,828      r17_release_1_2_closure.rst
   R32  f3a0452    GDS         31,508   +0.024       0.000      +0.088    0         0      648,913      r17_release_1_2_closure.rst
   R33  198b2d2    GDS         31,508   +0.024       0.000      +0.088    0         0      648,913      r17_release_1_2_closure.rst
   R36  3f43542    GDS         31,805   -0.303       -2.221     +0.052    0         0      657,956      r19_port_defects.rst
   R37  47570b3    GDS         31,805   +0.055       0.000      +0.050    0         0      658,994      r20_grade_closure.rst
   R39  21aa0d0+   final       31,840   -0.245       -0.677     +0.050    0         --     644,154      r21_owed_flags.rst
   R40  39c06fa    GDS         31,545   -0.169       -0.446     +0.050    0         0      642,650      r21_owed_flags.rst
   R41  b5e2d38    GDS         31,918   +0.142       0.000      +0.053    0         0      646,661      r22_grade_sum.rst
   R42  22ca104    GDS         31,918   +0.190       0.000      +0.053    0         0      645,520      r23_grade_clock.rst
   R43  6512d29    GDS         31,918   +0.112       0.000      +0.054    0         0      648,487      r24_sram_antennas.rst
   R44  d069eaa    GDS         31,918   +0.117       0.000      +0.053    0         0      648,987      r25_diode_nets.rst
   ===  =========  ==========  =======  ===========  =========  ========  ========  =====  ===========  ========================

A commit followed by + means that the run was made on the working tree after
that commit, with changes that its record gives, so that no commit holds its
exact inputs. R18 to R20 ran on the working tree around commits b2163dc and
bee61bd (the record *R18 to R20: closing the 160 MHz speed grade* says what each added). Their WNS and hold figures are the flow's own after the routed
repair; R18's were confirmed by the signoff command's timing checks (setup +0.051 ns,
hold +0.054 ns). The signoff command's whole run on R20 passed 30 checks, drc and lvs
included, and failed only the record check, since runs/signoff.csv had no row for the
grade yet; its faults are planted only at a release and were not run.

.. table:: Runs of revision LP

   ===  =========  ==========  =======  ===========  =========  ========  ========  =====  ===========  ========================
   Run  Commit     Stage       Cells    WNS (ns)     TNS (ns)   Hold ns   Overflow  DRC    Area (um2)   Record
   ===  =========  ==========  =======  ===========  =========  ========  ========  =====  ===========  ========================
   R34  41e377b    GDS         31,667   +0.093       0.000      +0.051    0         --     639,973      r18_revision_lp.rst
   R35  93bb19d    GDS         31,667   +0.055       0.000      +0.018    0         --     632,327      r18_revision_lp.rst
   ===  =========  ==========  =======  ===========  =========  ========  ========  =====  ===========  ========================

R34 built revision LP to GDS with ``THREADS=5`` and R35 with ``THREADS=10``; their WNS
and hold figures are the flow's own, and the signoff command ran only its power check
on them (25.488 and 23.635 mW).
The tree trials e1 to e11 of the same record ran the tree stage alone on R34's scan
database and have no row.

R22 to R26 started from R21's routed database in a work folder of their own and ran
the grade's route step and the finish stage (record *R22 to R26: clock balance on the routed wires*). R22 ran on
the working tree after b97d29b with the step's first form, and R26 on the settings
and step of commit 708b80c. Their WNS and hold figures are the flow's own. R23, R24 and
R25 were stopped inside the route step and have no final figures.

R28 and R29 are release runs with the release bars (record *R28 and R29: release 1.2 with the release bars*).
R28's grade failed only the faults check, on a fault that the signoff command refused;
R29 gave all four configurations SIGNOFF PASS. R32 repeated R29's layouts byte for byte
from a clean checkout of f3a0452, with the grade's ``scan_en`` check and the SRAM
path list added, and gave all four configurations SIGNOFF PASS with the release bars
(record *R30 to R32: synthesis for delay and release 1.2*). R33 repeated R32 on a
replaced machine from a clean checkout of 198b2d2, whose changes after f3a0452 are
documents and one script header, with the same figures and SIGNOFF PASS for all four
configurations (same record). R30 and R31 built the grade with netlists mapped
for delay at 6.25 ns in work folders of their own; their figures are the flow's own. Revision A's layout in R29 differs
slightly from R27's and R28's from the same stage inputs, since the placer's mirroring
step of the installed OpenROAD orders nets of equal wire length by memory address.

R36 laid out the mended RTL of commit b543a1f in the working checkout of commit
3f43542 at five threads a layout; its figures are the signoff command's, from runs at
commit 3e68864 (record *R36: three port defects mended, layouts redone*). The grade's
sign-off failed its slack and clocks checks. R37 ran the grade's routed balance, its
new skew and sizing step and the finish stage again on R36's routed database, at
commit 47570b3, first at twelve threads and then at five with the same databases; its
figures are the signoff command's, which gave it SIGNOFF PASS (record *R37: the speed
grade closed on the mended RTL*). R38 ran the signoff command with the release bars on
R36's layouts of A, B and B1 and R37's grade at commit 0ea506a; it is a sign-off run
with no layout and no row, and the same record gives its results.

R39 built trial layouts of the ranker of commit 21aa0d0 at four threads in working
checkouts, on a floorplan one step larger than revision A's outline: revision A to GDS
(its figures the signoff command's, which failed it on the die-area goal and the record
check), and the grade's first attempt to its final database (the flow's figures); its
other attempts stopped earlier and have no row (record *R39 and R40: owed-count flags,
the grade's attempts, a clean release*). R40 laid out the four configurations from a
clean checkout of commit 39c06fa, with revision A's routed repair redone at commit
0e74516; its figures are the signoff command's, from the release run at commit aae2bbd
(the grade's at 440736a).

R41 laid out the grade again at five threads in a working checkout with the RTL patch
and the Makefile change of commit b5e2d38, whose netlist that commit repeats byte for
byte; its figures are the signoff command's, from the release run at commit 8ebbbad
on a clean checkout, where every stage key of the grade's and of R40's layouts of A,
B and B1 matched, so that nothing but synthesis ran again (record *R41: the grade's
merger sum as a prefix tree, and a clean release*). Revisions A, B and B1 have no R41
row, since their layouts are R40's.

R42 laid out the grade again at five threads in clean clones, from synthesis to the
route stage at commit c4bb9b3 and from the route step on at commit 22ca104, whose
build folder was given the first clone's (every stage key up to the route stage
matched); its figures are the signoff command's, from the release run at commit
764313b on a clean checkout (record *R42: the grade's clock tree balanced to its
targets*). Revisions A, B and B1 have no R42 row, since their layouts are R40's.

R43 laid out the four configurations from an empty build folder with antenna diodes
at the SRAM edges and beside gates near the antenna bound, at five threads a layout,
in the working checkout at commits 3ff4489 to ec0b7d3 (the first routing passes at
3ff4489, the routed repair again at ec0b7d3); every stage key then matched in the
release run on a clean checkout of commit 6512d29, so the row names that commit. Its
figures are the signoff command's (record *R43: antenna diodes at the SRAM edges*).
Revision A and the grade passed the release bars there; revisions B and B1 failed the
electrical check on one SRAM pin's slew (0.5955 ns, limit 0.5952 ns).

R44 laid out the four configurations again from the global-route stage on, from R43's
clock-tree databases, at five threads a layout in the working checkout: the global-route
stage of commit 841d444 and the routed repair of commit be04a7e (revision B1's
metal-only change then ran again on revision B's new final database). Its figures are
the signoff command's with ``--record``, on those layouts (record *R44: diode nets held
to their electrical limits*).

R10's WNS is the tree stage's repair result, and the run stopped in global routing.
R11's figures are the flow's own, and R12's the signoff command's on the R11 layout.

Cells count every instance of the netlist at that stage, buffers and ties included,
with the seven SRAMs. Area is the synthesized area with the SRAMs (synthesis rows) or
the placed standard-cell area without them (placement rows).

R15's and R16's figures are the flow's own, R16's at global route with the 300 um trunk
spacing on R14's scan databases. The timing of R06 to R08, R13, R14, R17, R21, R27 to R29, R32, R33, R36, R37, R39's revision A, R40, R41, R42 and R43 is the signoff command's, on its own extraction. Their DRC
count is the kit's deck on the GDS, and their cell count is the synthesized netlist's.
