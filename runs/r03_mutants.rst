================================
R05: mutation check of the bench
================================

The first mutation run on the passing bench caught 22 of 30 mutants over all modules
(85 % needed) and 17 of 20 in control logic. The survivors showed four gaps in the
stimulus: no label still marked as the last root when a later row starts, no core reset
during a close-out, no reset landing on a start of frame, and no wrap of the 16-bit
frame count. A fifth survivor was a clock gate's test enable, visible only in scan
mode, which the configuration's ``[[inserted]]`` entry now holds at 0.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 280 s
         fail all: 73.333 % (at least 85), 22 of 30 caught
         note: survivor 8 (all): rtl/rpe_pixel_in.sv:178: u_pixel_in.pix_sof is never reset
         note: survivor 31 (all): rtl/rpe_region_merge.sv:237: u_region_merge.state is never reset

The bench was extended, not the design: rows of single-tile regions in the labels case,
a label-exhaustion frame whose dropped column is followed by a tile of its class, a core
reset 60 cycles after the last pixel of the 256-region frame, a one-edge reset pulse in
test mode on a start of frame, and 65,536 one-transfer frames behind a held list.

.. table:: Before and after

   ============  ===============  ===============
   Draw          Before           After
   ============  ===============  ===============
   Seed 1, all   22 of 30         27 of 30
   Seed 1, ctrl  17 of 20         18 of 20
   Seed 2, all   27 of 30         29 of 30
   Seed 2, ctrl  17 of 20         17 of 20
   ============  ===============  ===============

The survivors left were read against the RTL and judged unobservable at the ports of
revision A. None of them was proved by the tool.

- ``base_load`` stuck at 1 in the merger: the base registers are read only in stages 5
  and 6 of the same tile, and their inputs cannot change between stages 4 and 6 because
  tiles are at least 4 cycles apart.
- A carry of the prefix adder in the merged score sum: the faulty term matters only
  when bit 0 of both operands is 1, and a decoded region score is always even.
- ``flatten1_sector[1]`` inverted: sector bits go from LABEL back to LABEL only, and
  ``tile_sector`` is 0 in revision A. Revision B reads them.
- ``sweep_finished`` hold input inverted (seed 2): the row-end commit also waits for the
  flatten, which always ends later.

The bench's run time went from 3.4 s to about 5 s, within the 40 s allowed.

Status read and flatten survivors
---------------------------------

The whole sign-off run of revision A (output folder full2) passed the mutation check
with two survivors in control logic that were not explained above. Its report gave:

.. code-block:: text

   control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   note: survivor 107 (control): rtl/rpe_apb_regs.sv:144: 'status_done & status_valid' stuck at 1, in the logic of u_apb_regs.status_ok
   note: survivor 108 (control): rtl/rpe_region_merge.sv:137: 'class_code == CLASS_MATRIX' stuck at 1, in the logic of u_region_merge.parent_flatten_read

Survivor 107 can be seen at the APB port. The APB side takes the status word and its
valid flag without a synchronizer in the cycle that ends a read, and with the fault it
ignores the flag. When the core captures the word and a core reset then clears it in
the two APB cycles between the APB side sampling the acknowledge and answering, the
faulty block answers 0 without error. The interface description (section 8, Concurrent
requests) requires a read that is
waiting when the core enters reset to end with an error, and the intact block does so.
No run had a core reset inside a status read.

The registers run now makes 24 STATUS reads that each meet a core reset. In every
trial ``rst_n`` falls one core clock later than in the one before and is held for
eight APB cycles, so the APB side sees the reset. A read still waiting when the core
is cleared, right after the fourth core edge, must end with PSLVERR and ``apb_prdata``
0. A read answered before that must return the word from before the reset
(0x00090009 in the first trial, 0x00010001 once the reset marker has been taken).
With the fault put into a copy of the RTL outside the repository, the run failed:

.. code-block:: text

   ERROR at 55374.31 ns: STATUS read with the core cleared 29.02 ns before apb_pready rose: pslverr 0
   ERROR at 56014.31 ns: STATUS read with the core cleared 26.42 ns before apb_pready rose: pslverr 0
   STATUS reads across a core reset: 5 failed, 19 completed first
   BENCH FAIL (6 errors)

On the intact RTL, 11 reads fail and 13 are answered first. The mutation check of the
extended bench (output folder mutants_status) catches 107 in the registers run:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 24 s
   PASS  mutants      2 of 2 items passed, 216 s
         control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
         note: survivor 108 (control): rtl/rpe_region_merge.sv:137: 'class_code == CLASS_MATRIX' stuck at 1, in the logic of u_region_merge.parent_flatten_read

Survivor 108 was read against the RTL and judged unobservable at the ports. It was not
proved, and the tool did not set it aside. The fault makes the row-end flatten read
PARENT for every column, and not only for a column whose label entry holds a bar or
matrix tile. The extra reads take the flatten's own read slots, which come every two
cycles and never meet its parent writes. No tile reaches the merger before the
row-end work has finished, which the merger's own assertion checks in every run, so the
parent table port check still holds. The entry of a column without a code tile
has label 0, so the extra read returns PARENT[0]. That word reaches only
``carry_root``, ``carry_open`` and ``flatten3_root``, which are used only when the
same column writes its label entry back or carries a lost left root to the next
column. Both need a code tile in the column. A tile uses the parent word only when it
joins its upper neighbour, and it then uses the word of its own read.

.. table:: Before and after the STATUS reads across a core reset

   ============  ===============  ===============
   Draw          Before (full2)   After
   ============  ===============  ===============
   Seed 1, all   27 of 30         27 of 30
   Seed 1, ctrl  18 of 20         19 of 20
   Seed 2, all   not run          29 of 30
   Seed 2, ctrl  not run          17 of 20
   ============  ===============  ===============

The seed 2 draw (output folder mutants_status_seed2) was not run on the bench before
this change. Its control survivors are 95 (``cache_valid`` stuck at 0 in the merger),
99 (``~commit_ready`` stuck at 0 in the set of ``commit_wait_q``) and 104
(``stage_valid[3]`` inverted in the update of ``label_high``), and they have not been
examined. The registers run now makes 25 core resets instead of 1, and the twelve runs
took 2.7 s together in the mutants_status run. The gate-level check passed on both
netlists with the extended bench (24 of 24 items, output folder gatesim_status).

Seed 2 control survivors
------------------------

The seed 2 draw on the bench of the section above (output folder mutants_seed2_b)
passed with the three control survivors named there:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 163 s
         note: survivor 95 (control): rtl/rpe_region_merge.sv:530: u_region_merge.cache_valid stuck at 0 in 'if (keep) begin', in the logic of u_region_merge.cache_valid
         note: survivor 99 (control): rtl/rpe_apb_regs.sv:159: '~commit_ready' stuck at 0, in the logic of u_apb_regs.commit_wait_q
         note: survivor 104 (control): rtl/rpe_region_merge.sv:528: u_region_merge.stage_valid[3] inverted as the condition of 'if (stage_valid[3]) begin', in the logic of u_region_merge.label_high

Survivor 104 can be seen at the candidate port. With the fault the label high-water
mark is updated in every cycle but the decision cycle, from the tile held in the slot
and the free-label search. The search still shows the old maps for two cycles after
a frame closes, so when the frame's last tile opened a label, the next frame starts
with its mark at the lowest label that was free. Its close sweep then reads those
labels as well, and its list starts late. The specification (section 4.9, Row end,
frame end and abort) sweeps only up to the highest label allocated in the frame, and
section 5.2 (Frame-end budget) gives the cycles of every other step. The bench held
lists only to the 300-cycle limit. The merger's own assertion on the mark fails in the
minwidth and resets runs with the fault in a copy of the RTL, but the mutation check
simulates without assertions.

Every flat or line frame whose list latency the bench measures now has to start its
list within 34 cycles, the budget with a one-label sweep (front end 20, merge 6,
sweep 1 + 2, ranker 5), because neither kind allocates a label above 0. The minwidth
run then replays
frame 0 of its case, a checkerboard of bar and matrix tiles whose last tile opens
label 31 with labels 0 to 31 in use, and follows it with a line frame of 16 x 1 tiles.
With the mutation check's netlist and the fault selected (``+signoff_mutant=104``),
the run failed:

.. code-block:: text

   ERROR at 64163.61 ns: frame 9: first descriptor 59 cycles after the last pixel, limit 34
   line frame 9 after the checkerboard: list after 59 cycles, limit 34
   BENCH FAIL (1 errors)

On the intact RTL that list starts after 27 cycles, and every flat or line frame of
the twelve runs is within the limit.

Survivor 95 was read against the RTL and judged unobservable at the ports. It was not
proved, and the proof cannot settle it because it cuts out the SRAMs. The fault makes
the cache flag follow the keep decision of every tile, so a tile that is not kept
clears it. The flag chooses the cached record over REGION only for a tile that joins
its upper neighbour alone, with that root cached, and for the close sweep. A join to
the left uses the cache without the flag and needs a kept tile just before, which sets
the flag in both designs. A tile that is not kept writes the cached record back in its
stage 4 if it is newer, and the write lands before the next tile's REGION read in its
stage 3 and before a sweep's first read. From then on REGION and the cache hold the
same record. A tile that joins up then reads the record from REGION and folds it in
the merged stage, which gives the same count, score sum, columns and first tile,
because the upper record's first tile lies in an earlier row.

Survivor 99 was also judged unobservable, for a master that keeps to APB3, and was not
proved. The fault never sets ``commit_wait_q``, so a COMMIT that meets a settings
transfer in flight is taken again in every cycle while ``apb_psel`` stays high. Each
retake decodes the same address and data against the same staged frame size and
selects no other register. In the first cycle with ``commit_ready`` set, it gives the
commit pulse and ``apb_pready`` at the same edge as the intact block. The two differ
only when the master changes or drops the transfer before ``apb_pready``, which the
interface description (section 5.1, Transfers) does not allow. A probe in a copy of
the RTL showed that no run sets ``commit_wait_q``. A trial bench outside the
repository wrote COMMIT twice back to back six times. Each second write waited 5 or 6
wait states, and the registers run passed both with no fault selected and with
the fault.

.. table:: Before and after the one-label latency checks

   ============  =====================  =====================
   Draw          Before                 After
   ============  =====================  =====================
   Seed 1, all   27 of 30               27 of 30
   Seed 1, ctrl  19 of 20               19 of 20
   Seed 2, all   29 of 30               29 of 30
   Seed 2, ctrl  17 of 20               18 of 20
   ============  =====================  =====================

The before figures are those of mutants_status and mutants_seed2_b, and the after
figures those of mutants_seed1_after and mutants_seed2_after. The seed 2 draw now
ends with:

.. code-block:: text

   control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   note: survivor 95 (control): rtl/rpe_region_merge.sv:530: u_region_merge.cache_valid stuck at 0 in 'if (keep) begin', in the logic of u_region_merge.cache_valid
   note: survivor 99 (control): rtl/rpe_apb_regs.sv:159: '~commit_ready' stuck at 0, in the logic of u_apb_regs.commit_wait_q

The seed 1 survivors are unchanged. The twelve runs took 2.8 s together in the bench
run (output folder bench_seed2_b), and the gate-level check passed on both netlists
with the extended bench (24 of 24 items, output folder gatesim_seed2_b). No run makes
a COMMIT wait for a settings transfer, so the wait-state case of the interface
description (section 8, Concurrent requests) is still unchecked.

The registers run now makes a COMMIT meet a settings transfer in four trials. Each
trial commits a set with the frame size of another frame of the settings case, writes
FRAME_SIZE and commits again with no idle cycle or one in between, and then runs the
frame whose set was committed second against the model's list. The second COMMIT must
complete without error, at least six APB cycles after the first, because both
acknowledge edges of the four-phase transfer pass two-flop synchronizers into the APB
domain (specification, section 8.1, Clocks), and within 12 wait states, twice the six of
a status handshake (interface description, section 5.1, Transfers). On the intact RTL
the second COMMITs took 2 to 4 wait states, and a probe in a copy of the bench outside
the repository saw ``commit_wait_q`` set in 11 APB cycles, against none before. With
``commit_ready`` ignored in a copy of the RTL, and the crossing's own assertion removed
as in the mutation check, the run failed with ``commit trial 0: second COMMIT completed
4 APB cycles after the first, 0 wait states`` and ``BENCH FAIL (5 errors)``. Survivor 99
is not caught, because its ports behave as those of the intact block. The bench run
(output folder bench_commit) passed 16 of 16 items, with the twelve runs taking 3.9 s
together, and the mutation checks mutants_commit and mutants_commit_seed2 passed with
27 of 30 and 19 of 20 for seed 1 and 29 of 30 and 18 of 20 for seed 2, the same counts
as before.
