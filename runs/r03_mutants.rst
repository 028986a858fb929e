==============================
R05: mutation check of the bench
==============================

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
