========================
Sifaka-RPE specification
========================

1 Design
========

Sifaka-RPE is the code region proposal engine of a tunnel-scanner barcode
reader. It finds 1D and 2D code regions in camera frames of up to
2048 x 1536 8-bit pixels, so that the decode processor reads only those
windows. Pixels arrive two per cycle on an AXI4-Stream port. Each frame is cut
into tiles of 8 x 8 pixels, and every tile is classed from its gradient
structure as none, bar, matrix or clutter. Neighbouring bar tiles and
neighbouring matrix tiles are merged into regions, and the best regions of the
frame leave as one ranked list of 64-bit descriptors on a second AXI4-Stream
port. Thresholds, frame size and status are reached over APB3 on a clock of
their own.

The block is hardened flat in IHP SG13G2 as one level, ``sifaka_rpe``, with
seven single-port SRAMs. It comes in three revisions with one outline and one
pinout. Revision A is the base design, and every sector field is 0 in it.
Revision B adds angle-gated merging, in which two bar tiles join only if their
orientations agree (section 11). Revision B1 shares revision B's base layers
and lets bar tiles join across two sectors (section 12). Sections 1 to 10
describe revision A, section 11 gives what revision B changes, and section 12
what revision B1 changes from revision B.

Revision A is also built as a speed grade with a core clock of 160 MHz. The
grade has revision A's RTL, netlist, function, outline and pinout. It differs
from revision A in its constraints, its flow settings and two layout steps of
its own, and revisions A, B and B1 stay at 140 MHz. Section 13 gives the
grade's targets, the margins that its shorter period needs and the figures of
its layout.

The ports, the register map and the behaviour at the ports are specified in
the document *Sifaka-RPE interface*.

2 Units
=======

The units form one pipeline from west to east in the order of the following
table. Each unit is one module. The cell counts are planning estimates, and
measured counts are recorded with the runs.

.. list-table::
   :header-rows: 1
   :widths: 16 22 40 14 8

   * - Unit
     - Module
     - Work
     - Memories
     - Planned cells
   * - Pixel input
     - ``rpe_pixel_in``
     - Stream handshake, frame and line counters, framing checks
     -
     - 500
   * - Gradient
     - ``rpe_gradient``
     - 3 x 3 Sobel on two pixels per cycle, edge test, orientation bin
     - LB0, LB1
     - 3,500
   * - Tile accumulator
     - ``rpe_tile_accum``
     - Tensor sums and orientation histogram of each tile
     - TENSOR, HIST
     - 5,500
   * - Tile classifier
     - ``rpe_tile_class``
     - Energy, coherence and parallelism tests, class and score
     -
     - 5,000
   * - Region merger
     - ``rpe_region_merge``
     - Tile labelling, union-find, region records, region close
     - LABEL, PARENT, REGION
     - 5,500
   * - Ranker and list stage
     - ``rpe_ranker``
     - Sorted array of the best regions of a frame in flops, list forming
     -
     - 7,000
   * - Candidate output
     - ``rpe_cand_out``
     - Descriptor stream, list count, interrupt
     -
     - 500
   * - Register block
     - ``rpe_apb_regs``, ``rpe_cdc``
     - APB3 registers, crossings between the two clocks
     -
     - 2,000
   * - Wrapped cells
     - ``rpe_sram_256x64``, ``rpe_sram_256x32``, ``rpe_sram_256x16``,
       ``rpe_clock_gate``, ``rpe_sync``, ``rpe_reset_sync``
     - Kit SRAMs, clock gates, synchronizers
     -
     - 1,000

The planned total is 30,500 instances, counted as the cells of the
synthesized netlist (buffers and ties included) plus the seven SRAMs. The only
top-level parameter is ``RANK_DEPTH``, the number of ranker entries, which
the plan allows from 16 to 48. It was planned at 32 entries of about 220 cells.
The first synthesis measured about 520 cells an entry, and the depth is set to
16, the value whose netlist comes nearest the planned instance count (31,515
cells with the SRAMs). Shared
constants are kept in the package ``rpe_pkg``.

The RTL of revision A is frozen at commit 9581595. The outline of section 10
is derived from that netlist and is kept for revision B.

The pixel input, gradient, tile accumulator and tile classifier form the
front end, which delivers one tile event at a time to the back end (region
merger, ranker and candidate output). The back end accepts every event, so there is
no back-pressure between the two.

3 Memories
==========

All seven memories are single-port IHP SRAMs 118.78 um tall, listed in the
following table with their accesses in one tile slot of four cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 30 36 22

   * - Name
     - Macro, width
     - Contents, per tile column or label
     - Accesses per tile slot
   * - LB0, LB1
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``, 784.48 um
     - The two previous pixel lines, 8 pixels a word
     - 1 read and 1 write, roles rotating each line
   * - TENSOR
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - Tensor sums of the tile row in progress
     - 1 read, 1 write
   * - HIST
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``, 416.64 um
     - Orientation histogram of the tile row in progress
     - 1 read, 1 write
   * - LABEL
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``, 236.8 um
     - Label and class of the previous tile row
     - 1 read of the next column, 1 write
   * - PARENT
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - Union-find parent and opening row of each label
     - 1 read, 1 write
   * - REGION
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - Region record of each label
     - 1 read of the upper record, 1 write of the run's record, plus the
       close sweep

Each macro sits behind a wrapper ``rpe_sram_256xN`` with the ports ``clk``,
``enable``, ``write``, ``address[7:0]``, ``write_data`` and ``read_data``. The
wrapper ties the byte mask to all ones, ``A_DLY`` to 1 and every BIST input to
0, and reads when ``enable`` is 1 and ``write`` is 0. Read data is valid in the
cycle after the read and holds until the next read. Every read is captured in
a flop placed beside the macro's pins, with no logic between the macro output
and that flop, and addresses and write data come straight from flops.

The word layouts are given in the following table. Bits not listed are 0.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Memory
     - Bits
     - Field
   * - LB0, LB1
     - [8i+7:8i]
     - Pixel 8w+i of the line, in word w (i = 0 .. 7)
   * - TENSOR
     - [20:0]
     - Sxx
   * -
     - [41:21]
     - Syy
   * -
     - [62:42]
     - Sxy, two's complement
   * - HIST
     - [6:0], [13:7], [20:14], [27:21]
     - h0, h1, h2, h3, edge pixels of the tile in orientation bins 0 to 3
   * - LABEL
     - [7:0]
     - Label
   * -
     - [9:8]
     - Class
   * -
     - [13:10]
     - Sector
   * -
     - [14]
     - ``left_lost``, set where a union at this column was lost by the left
       run's root
   * - PARENT
     - [7:0]
     - Parent label
   * -
     - [15:8]
     - Tile row in which the parent's region opened
   * - REGION
     - [63:62]
     - Class
   * -
     - [61:46]
     - Score code (section 4.10)
   * -
     - [45:36]
     - Tile count, saturating at 1023
   * -
     - [35:28]
     - First row
   * -
     - [27:20]
     - Column of the first tile
   * -
     - [19:12]
     - Left column
   * -
     - [11:4]
     - Right column
   * -
     - [3:0]
     - Sector of the first tile

Tile coordinates are 8 bits (256 columns, 192 rows) and labels are 8 bits, so
at most 256 regions are open at once. The last row of a region is not stored,
because it follows from the row at which the region closes. The flags of each
label (in use, extended in this row, merged as a child in this row) are flop
maps of 256 bits.

4 Function
==========

4.1 Settings set
----------------

The core works on one settings set of 63 bits, packed as in the following
table. The register fields that hold the same values, with their ranges and
reset values, are given in the interface document.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Use
   * - [8:0]
     - ``width_tiles``
     - TW, frame width in tiles, W = 8 TW pixels
   * - [16:9]
     - ``height_tiles``
     - TH, frame height in tiles, H = 8 TH lines
   * - [27:17]
     - ``edge_thr``
     - Edge threshold on \|Gx\| + \|Gy\|
   * - [43:28]
     - ``energy_min``
     - Least tile energy of a code tile
   * - [50:44]
     - ``edge_min``
     - Least edge count of a code tile
   * - [54:51]
     - ``coh_min``
     - Coherence threshold, in sixteenths
   * - [58:55]
     - ``par_min``
     - Share of the largest bin in a bar tile, in sixteenths
   * - [62:59]
     - ``mat_min``
     - Share of the larger bin pair in a matrix tile, in sixteenths

The smallest frame is 128 x 8 pixels.

4.2 Pixel input and framing
---------------------------

Each transfer carries two pixels, the even-x pixel in ``tdata[7:0]`` and the
next one in ``tdata[15:8]``. ``tuser`` marks the first transfer of a frame and
``tlast`` the last transfer of each line. The pixel input counts x, the
transfer in the line (0 to W/2 - 1), and y, the line (0 to H - 1). It is in
one of two states, WAIT_SOF (after a reset, after a frame end, after an abort)
and IN_FRAME. The transfers are handled as in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - State
     - Transfer
     - Action
   * - WAIT_SOF
     - ``tuser`` = 0
     - Discarded, not counted
   * - WAIT_SOF
     - ``tuser`` = 1
     - Starts a frame with this transfer as its first pixel pair, loads the
       frame's set and sets x = y = 0
   * - IN_FRAME
     - ``tuser`` = 1
     - Aborts the frame in progress and starts a new one as in WAIT_SOF
   * - IN_FRAME
     - ``tlast`` differs from (x = W/2 - 1)
     - Aborts the frame, discards the transfer, goes to WAIT_SOF
   * - IN_FRAME
     - x = W/2 - 1, y = H - 1, ``tlast`` = 1
     - Ends the frame, goes to WAIT_SOF

The ``tlast`` of a transfer that starts a frame is not checked, because that
transfer is always the first of its frame.

Frames are numbered from 0 in the order in which they start after a core
reset, modulo 2^16. Every started frame ends exactly once, normally or
aborted, and the ends reach the list stage in frame order.

4.3 Gradient and edge bins
--------------------------

For a pixel P[y][x] with 1 <= x <= W - 2 and 1 <= y <= H - 2 the gradient is

.. code-block:: text

   Gx = (P[y-1][x+1] + 2 P[y][x+1] + P[y+1][x+1]) - (P[y-1][x-1] + 2 P[y][x-1] + P[y+1][x-1])
   Gy = (P[y+1][x-1] + 2 P[y+1][x] + P[y+1][x+1]) - (P[y-1][x-1] + 2 P[y-1][x] + P[y-1][x+1])

Gx and Gy are 11-bit signed, and both are 0 on the border of the frame
(x = 0, x = W - 1, y = 0, y = H - 1). Row y is filtered while line y + 1
arrives, with lines y - 1 and y read from LB0 and LB1. Because row H - 1 is
zero, the last tile row is complete when the frame's last line has arrived.

A pixel is an edge pixel when \|Gx\| + \|Gy\| >= ``edge_thr``. With
``edge_thr`` = 0 every pixel is an edge pixel, border pixels included. With
ax = \|Gx\| and ay = \|Gy\|, an edge pixel falls into the orientation bin given
by the first of these tests that holds:

1. 5 ay <= 2 ax gives bin 0.
2. 5 ax <= 2 ay gives bin 2.
3. Gx Gy > 0 gives bin 1.
4. Otherwise the bin is 3.

4.4 Tile sums
-------------

Tile (r, c) holds the pixels of lines 8r to 8r + 7 and columns 8c to 8c + 7.
For each pixel the accumulator forms

.. code-block:: text

   txx = (Gx * Gx) >>> 6      tyy = (Gy * Gy) >>> 6      txy = (Gx * Gy) >>> 6

where >>> is the arithmetic shift, so that each term is rounded toward minus
infinity. Sxx, Syy and Sxy are the sums of these terms over the tile's 64
pixels. Sxx and Syy are below 2^20 and \|Sxy\| is below 2^20, so each fits
its 21-bit field. The histogram counts h0 to h3 are the tile's edge pixels in
each bin (0 to 64, 7 bits), and the edge count E = h0 + h1 + h2 + h3 is not
stored.

TENSOR and HIST are read, updated and written once per tile column in every
pixel row. The first pixel row of a tile row writes without reading.

4.5 Tile classifier
-------------------

The classifier computes, from the sums of one tile,

.. code-block:: text

   sum    = Sxx + Syy                         (21 bits)
   energy = sum >> 5                          (16 bits)
   s      = max(0, bitlen(sum) - 12)          bitlen(0) = 0
   a = Sxx >> s     b = Syy >> s     xy = Sxy >>> s
   num = (a - b)^2 + 4 xy^2
   den = (a + b)^2
   coherent = (16 num >= coh_min * den)
   hmax = max(h0, h1, h2, h3)
   if h0 + h2 >= h1 + h3:  psum = h0 + h2,  pmin = min(h0, h2)
   else:                   psum = h1 + h3,  pmin = min(h1, h3)

and then classes the tile by the first row of the following table that holds.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Condition
     - Class
     - Tile score (16 bits)
   * - energy < ``energy_min`` or E < ``edge_min``
     - none (0)
     - 0
   * - coherent and 16 hmax >= ``par_min`` * E
     - bar (1)
     - min(65535, 16 E hmax)
   * - 16 psum >= ``mat_min`` * E and 8 pmin >= E
     - matrix (2)
     - min(65535, 16 E psum)
   * - otherwise
     - clutter (3)
     - 0

Bar and matrix are the code classes. Tiles reach the merger in raster order,
one every four cycles, during the first line of the next tile row. The tiles
of the last tile row reach it during the frame's last line.

4.6 Tile events
---------------

The front end hands each tile to the merger as one event of the following
table. Events are at least four cycles apart and in frame order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Meaning
   * - ``tile_valid``
     - A tile event
   * - ``tile_row[7:0]``, ``tile_col[7:0]``
     - Tile position r, c
   * - ``tile_class[1:0]``, ``tile_score[15:0]``
     - Class and tile score
   * - ``tile_sector[3:0]``
     - Orientation sector, 0 in revision A
   * - ``tile_row_end``
     - Last tile of its row
   * - ``tile_frame_end``
     - Last tile of the frame (``tile_row_end`` is then 1 too)
   * - ``frame_abort``
     - One-cycle pulse that aborts the frame in progress, never with
       ``tile_valid``

The abort of frame N + 1 is emitted after the last tile of frame N, however
early in frame N + 1 it happens.

4.7 Region merger
-----------------

The merger labels code tiles from their left and upper neighbours. Two tiles
join only if they have the same class. The left run is held in registers
(``left_valid``, ``left_root``, ``left_open``, ``left_class``,
``left_sector``), together with the cached record of the run's root.
``left_valid`` is 0 at the start of every row. The key of a root x is
(opening row of x, x), and a smaller key belongs to the older region.

For a code tile (r, c) of class k and tile score t:

1. The upper neighbour is valid when r > 0 and ``LABEL[c].class`` = k. Then
   u = ``LABEL[c].label`` and one read gives (U, Uo) = PARENT[u]. U is a root
   (section 4.8).
2. The tile joins left when ``left_valid`` = 1 and ``left_class`` = k, and
   joins up when the upper neighbour is valid.
3. With neither, the lowest free label n is allocated, PARENT[n] = (n, r), and
   a new record is started. With no free label the tile is dropped and
   counted, its frame becomes incomplete, and the tile is treated as class
   none from then on.
4. With left only the root is ``left_root``. With up only, or with both and
   U = ``left_root``, the root is U.
5. With both and U different from ``left_root``, the two regions are united.
   S is the one of the two with the smaller key and X is the other.
   PARENT[X] = (S, opening row of S), X is marked as a child in this row, the
   record of S absorbs the record of X, and ``LABEL[c].left_lost`` is set when
   X is ``left_root``. The root is S.
6. The tile is added to the root's record, the root is marked as extended in
   this row, LABEL[c] = (root, k, sector, ``left_lost``), and the left run
   becomes (1, root, opening row of root, k, sector).

A tile of class none or clutter writes LABEL[c] = (0, class, 0, 0), a
dropped tile writes LABEL[c] = (0, none, 0, 0), and both clear
``left_valid``.

The records change by the rules of the following table. Score sums are formed
on decoded values and encoded again (section 4.10).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - Record
   * - New region
     - Class k, score enc(t), count 1, first tile (r, c) with its sector, left
       and right column c
   * - Tile added
     - count = min(1023, count + 1), score = enc(dec(score) + t),
       left = min(left, c), right = max(right, c)
   * - Union with the tile
     - count = min(1023, count(S) + count(X) + 1),
       score = enc(dec(score(S)) + dec(score(X)) + t), first tile and its
       sector from the record whose first tile comes first in raster order
       (smaller first row, then smaller first column), left and right the
       extremes of both records and c

The first tile is taken in raster order whichever root survives, so the rank
key of a region (section 4.11) does not depend on the labels.

4.8 One parent read per tile
----------------------------

The merge loop reads PARENT once per tile and takes what it reads as a root.
This holds for three reasons.

1. At the start of a tile row every label held in LABEL is a root, because the
   flatten of the previous row end (section 4.9) wrote the final root into
   every code column.
2. A union keeps the region that opened in the earlier tile row, ties going
   to the smaller label. The opening row of a root is therefore the top row of
   its region.
3. Let u, read at column c, have lost a union earlier in the row to S. The
   tiles of u in the previous row, at the union and at column c, are joined by
   a path of u's region through the rows above, and the path closes a pocket
   over the row between them. A region that meets S between the two columns
   reaches the previous row only inside the pocket, below the path, so it
   opened later than u, and u opened no earlier than S. Such a region cannot
   win against S, so S is still a root when column c reads PARENT[u].

Within the row, a run whose root loses to an upper region at a later column
leaves its earlier LABEL entries pointing at the loser. These chains are
repaired by the flatten, which works from right to left and re-points the
loser (marked by ``left_lost``) before it reaches the loser's own columns.

The check model/check_merge.py runs the merger's exact algorithm from the
reference model against a flood-fill labeller, on the tile map of the failing
case of the design review and on random tile maps with reduced label widths,
so that labels are reused and run out. It fails on any PARENT read that is
not a root, on any LABEL entry that is not a root after the flatten, on any
region that differs from the flood fill, and on any record field that
disagrees with the region's tiles. With the option that decides unions by
label value alone it shows the region split that the key prevents. The RTL
asserts in simulation that U is a root.

On 6,000 random maps of 2 to 40 tiles a side with 8, 16, 32 and 256 labels
(seed 1), 5,744 maps reused labels and 1,263 ran out of them. Every one of the
326,344 regions matched the flood fill, with no PARENT read and no flattened
LABEL entry that was not a root. With unions decided by label value the same
maps gave 23 PARENT reads that were not a root and 15 maps that differ from the
flood fill, and the failing case of the design review split its 29-tile region
in two.

4.9 Row end, frame end and abort
--------------------------------

After the last tile of a row r < TH - 1 the merger does two pieces of work,
which may overlap.

Flatten
   For the columns from TW - 1 down to 0, where LABEL[c] holds a code class
   with label S: (F, Fo) = PARENT[S] and LABEL[c] = (F, class, sector, 0). If
   ``LABEL[c].left_lost`` was set, X is the label of column c - 1 before its
   own flatten, and PARENT[X] = (F, Fo).

Close
   Every label that is in use, not a child and not extended in row r closes,
   because its region gained no tile in row r. Its record leaves for the
   ranker with last row r - 1, in increasing label order. The close is a
   sweep that reads REGION for every label from 0 to the highest label
   allocated in the frame, one a cycle.

Then the labels of children and of closed regions are freed, and the extended
and child maps are cleared. The row-end work takes at most 4 TW + 16 cycles,
and the RTL asserts that it has ended when the next row's first tile arrives.
Section 10.7 derives the time that is available.

After the last tile of the frame there is no flatten. Every label that is in
use and not a child closes, in increasing label order, with last row TH - 1 if
it was extended in that row and TH - 2 otherwise. All maps are then cleared
and ``frame_done`` goes to the ranker. The frame is incomplete if any of its
tiles was dropped for lack of a label.

An abort makes the merger abandon the frame at once, in the middle of a row or
of row-end work. All maps are cleared, nothing more is sent for that frame,
and ``frame_aborted`` goes to the ranker after the previous frame's records
and its ``frame_done``.

4.10 Score code
---------------

A region score is a 16-bit code {e[4:0], m[10:0]} with

.. code-block:: text

   dec(e, m) = m                          if e = 0
             = (2048 + m) << (e - 1)      otherwise

   enc(v)    = {0, v}                     if v < 2048
             = {n - 11, (v >> (n - 12)) - 2048}   otherwise, n = bitlen(v)

for values v below 2^32. The encoding truncates, and an unsigned compare of
two codes orders their values. The largest true region score is
49,152 tiles x 65,535 = 3,221,176,320, which is below 2^32, and the truncated
sums never exceed the true ones.

4.11 Ranker
-----------

Each closed region reaches the ranker as its record and last row. The rank key
is the 32-bit value {score, 255 - first row, 255 - first-tile column}, and a
higher key ranks first. Two regions of one frame never share a first tile, so
keys are unique within a frame, and equal scores are ordered by the position
of the first tile.

The ranker holds up to ``RANK_DEPTH`` entries in flops in descending key
order. For an insert, every entry decides from its own compare with the new
key, and its neighbour's compare, whether to hold, to take the entry above or
to load the new record, in the same cycle as the move. A full array drops its
smallest entry, or the new record if that is the smallest. One record can be
inserted every cycle, back to back. The RTL asserts that the valid entries are
strictly descending after every cycle.

4.12 Descriptors and markers
----------------------------

A list holds descriptors, one for each ranked region, and markers. A
descriptor has the layout of the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [63:62]
     - Class, 1 bar, 2 matrix
   * - [61:46]
     - Score code
   * - [45:36]
     - Tile count
   * - [35:28]
     - First row
   * - [27:20]
     - Last row
   * - [19:12]
     - Left column
   * - [11:4]
     - Right column
   * - [3:0]
     - Sector of the first tile

A marker has class 0 in [63:62], its kind in [61:59] and a frame number in
[15:0], and all its other bits are 0. The kinds are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Kind
     - Name
     - Sent as
   * - 1
     - empty
     - The whole list of a frame that closed no region and is not incomplete
   * - 2
     - aborted
     - The whole list of a frame aborted by a framing error
   * - 3
     - reset
     - The first list after a core reset, with frame number 0
   * - 4
     - lost
     - The whole list of a frame that ended while an earlier list was pending
   * - 5
     - incomplete
     - The last word of the list of a frame that lost a tile or a region

4.13 List stage
---------------

The list stage is in the ranker. It is in state COLLECT while the regions of
the current frame are inserted, and in state SEND while a list is pending or
being sent. Every frame gets exactly one list, in frame order, and the last
word of a list has ``tlast``.

* At ``frame_done`` in COLLECT, the list is the array's entries in order,
  followed by an incomplete marker if the frame is incomplete. An empty array
  and a complete frame give a single empty marker. The state becomes SEND.
* At ``frame_aborted`` in COLLECT, the array is cleared and the list is a
  single aborted marker. The state becomes SEND.
* In SEND, a record that arrives is dropped and counted, and the frame it
  belongs to (the frame in progress at the merger) is marked incomplete. A
  ``frame_done`` or ``frame_aborted`` that arrives in SEND makes its frame
  lost. The frame is counted, and its list is a single lost marker.
* Lost markers are sent after the pending list, one list each, in frame
  order, with consecutive frame numbers. The markers owed are counted in 32
  bits, modulo 2^32, and the count carries registered flags for zero, one
  and all ones, from which the list stage decides when to send a lost marker
  and when the last one has been taken. Frame numbers are 16 bits.
* After a core reset the list stage starts in SEND with the reset marker.

The list stage returns to COLLECT when the last pending word, lost markers
included, has been accepted. Frame numbers count frame ends at the list stage
since the core reset, starting at 0, so they equal the numbers of the pixel
input.

4.14 Candidate output and interrupt
-----------------------------------

The candidate port sends each list at one word a cycle while ``tready`` is
high. ``lists_done`` (8 bits, wrapping) counts the accepted words with
``tlast`` since the core reset, and ``lists_acked`` is the core's copy of the
LIST_ACK register, 0 after a core reset. The interrupt is the registered level
``lists_done != lists_acked``.

4.15 Status events
------------------

The core counts the events of the following table and keeps a sticky flag
for each. The counters saturate, and all are cleared by a core reset.
Their register fields are given in the interface document.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Event
     - Source
     - Counter and flag
   * - Frame started
     - ``rpe_pixel_in``
     - Frames started
   * - Frame aborted
     - ``rpe_pixel_in``
     - Frames aborted, flag frame aborted
   * - Tile dropped, no free label
     - ``rpe_region_merge``
     - Tiles dropped, flag tile dropped
   * - Region dropped in SEND
     - ``rpe_ranker``
     - Regions dropped, flag region dropped
   * - Frame lost
     - ``rpe_ranker``
     - Frames lost, flag frame lost

5 Timing
========

5.1 Frame timing
----------------

A line takes W/2 cycles and a frame W H / 2 cycles, with no gap between lines
or frames. Because row y is filtered while line y + 1 arrives, tile row r is
complete during line 8r + 8, the first line of the next tile row, and its
tiles reach the merger during that line. The merger and ranker are thus busy
during one line in eight. The last tile row is complete during the frame's
last line, one line earlier than the others.

The row-end work of row r runs in the lines between its tiles and those of
row r + 1. That is 7 lines for every row but the second-last, which has 6
lines because the last tile row comes one line early.

5.2 Frame-end budget
--------------------

The ranked list is complete when the first word of a frame's list is offered
on the candidate port. The specification's limit is 300 cycles from the
handshake of the frame's last pixel to ``tvalid`` of that word, provided that
the previous list had been taken. The worst case has 256 open regions at the
end of a 2048-wide frame. The budget is split as in the following table, and
the planned pipeline depths are given beside it.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Step
     - Planned
     - Budget
     - Unit
   * - Gradient and edge pipeline, accumulator and classifier, to the last
       tile
     - 16
     - 20
     - front end
   * - Merge of the last tile
     - 6
     - 6
     - merger
   * - Close sweep over 256 labels, one REGION read a cycle, plus the read
       and hand-over cycles
     - 258
     - 258
     - merger
   * - Ranker insert and output register, to ``tvalid``
     - 3
     - 5
     - ranker
   * - Total
     - 283
     - 289
     -

The budget leaves 11 cycles of the limit unallocated. The close is the only
step that grows with the number of regions, at one cycle a label. The
testbench checks the limit on every frame of every run whose previous list
had been taken, and the workload run reports the largest value as a figure.

5.3 Throughput
--------------

The pixel port's ``tready`` stays high once the core holds a settings set, so
frames run back to back at two pixels a cycle. At the core clock this is
280 Mpixel/s, and a full frame of 1,572,864 cycles takes 11.23 ms, or 89.0
frames a second. The close-out of frame N overlaps frame N + 1. The
specification's goal is at least 1,995 pixels accepted per 1,000 cycles,
measured in the testbench's workload run from the first to the last pixel over
back-to-back frames with the source never idle.

6 Settings handover
===================

Settings are written over APB into staged registers and handed to the core as
one set when software commits them. The committed copy stays in the APB
domain, and the four-phase settings channel carries all 63 bits to the core,
which keeps the last set it captured (``set_pending``). The set travels with
the frame. The pixel input loads ``set_pending`` into the frame's set at each
start of frame. It marks every pixel pair with its place in the frame (end of
line, last word of a line, last line), so the frame size travels with the
data, and the row and frame ends of the tiles follow from these marks. The
start of frame passes down the pipeline as a marker, and the gradient unit
and the classifier load their thresholds from the frame's set when the marker
reaches them. The last tiles and the close-out of frame N therefore still use
frame N's set while frame N + 1 arrives.

A set that is committed while a frame is in progress takes effect at the next
start of frame after it has arrived, and a set committed one register at a
time can never mix with the previous one.

7 Resets
========

Each clock domain has its own reset input (``rst_n`` for ``clk``,
``apb_presetn`` for ``apb_pclk``) and its own reset synchronizer,
``rpe_reset_sync``. The synchronizer is a chain of four flops without reset,
so both the assertion and the release are synchronized and no asynchronous
edge of the reset input reaches any other flop. The second stage is the
synchronous reset of the domain's port flops, and the fourth stage is the
asynchronous reset of every other flop but the held status word and its valid
flag (section 8.1). The port flops therefore clear one
clock before the rest of the domain, and no port accepts a transfer while the
logic behind it is in reset. The clock must run while a reset is held
(interface document, section 7). In scan modes (``test_mode`` = 1) both outputs follow the
reset input directly.

A core reset alone clears every frame in progress, the open regions, any list
in progress or pending, the lost-frame count, the status counters and flags,
``lists_done`` and the core's copy of LIST_ACK. After the release the core
asks for a fresh copy of the committed settings and holds the pixel port's
``tready`` low until it has arrived. The first list after a core reset is a
reset marker, which closes any list that the DMA still had open. The APB side
runs on undisturbed, and an access that needs the core while it is in reset
completes at once with an error.

An APB reset alone returns every register and the committed copy to their
reset values. The APB side then sends that copy to the core once, and the core
applies it at the next start of frame. LIST_ACK returns to 0 and is not sent,
and a status read or acknowledge transfer in flight is abandoned. The core
runs on undisturbed.

The sequence at the ports and the outcome of accesses around each reset are
given in the interface document.

8 Clocks, modes and test
========================

8.1 Clocks
----------

The block has two clocks, asynchronous to each other, with the periods and
uncertainties of the following table. Timing is signed off at the slow corner
(1.08 V, 125 C) with 5 % on-chip variation, and hold also at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 16 22 18 22 22

   * - Clock
     - Use
     - ``func``
     - ``shift``
     - Setup / hold uncertainty
   * - ``clk``
     - Core, 140 MHz
     - 7.14 ns
     - 40 ns
     - 0.21 / 0.05 ns
   * - ``apb_pclk``
     - APB, 50 MHz
     - 20 ns
     - 40 ns
     - 0.6 / 0.05 ns

All core flops are clocked on the rising edge of ``clk`` and all APB flops on
the rising edge of ``apb_pclk``. Every path between the clocks passes through
``rpe_cdc``. Each request, acknowledge and state signal that crosses goes
through a two-flop synchronizer (``rpe_sync``) whose first stage feeds only
the second. The data that crosses (settings, acknowledge value, status word)
is held stable by a four-phase handshake while it is sampled. The status word
and its valid flag take no core reset, because a core reset raises the status
acknowledge and a word cleared under it could be sampled torn. The flag is set
when the word is captured and cleared when the acknowledge falls, so an
acknowledge raised by a reset before the capture ends the read with PSLVERR.
These crossing paths and the paths from the asynchronous reset inputs are
bounded by a maximum delay of one core clock period.

The crossings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Crossing
     - Direction
     - Carries
   * - Settings channel
     - APB to core
     - The committed set, four-phase, started by a commit, by an APB reset
       or by the core's request ``want``
   * - Acknowledge channel
     - APB to core
     - LIST_ACK by value and the accumulated status clear mask, four-phase
   * - Status channel
     - core to APB
     - One status word, selected by a word index, four-phase
   * - ``core_up``
     - core to APB
     - 1 while the core is out of reset
   * - ``want``
     - core to APB
     - The core asks for a fresh settings set after its reset

8.2 Modes and scan
------------------

The modes are ``func`` and ``shift``. In ``func`` the inputs ``scan_en`` and
``test_mode`` are 0. In ``shift`` both are 1, every clock gate is open through
its test enable and the reset synchronizers are bypassed, so the reset inputs
must be held high while the chains shift.

Scan is full scan with 8 chains, so that no chain mixes clocks. Chains 0 to 6
are on ``clk`` and chain 7 is on ``apb_pclk``. The flops become scan flops at
the floorplan and the chains are stitched later in the flow. In the RTL the
inputs ``scan_in`` are unread and the outputs ``scan_out`` are tied to 0. The
SRAMs are not in the chains.

8.3 Clock gating
----------------

Clock gates are the kit's integrated gate ``sg13g2_slgcp_1`` behind the
wrapper ``rpe_clock_gate`` (ports ``clk``, ``enable``, ``test_enable``,
``gated_clk``). Every register bank of 16 bits or more that is loaded together
under one enable is clocked through a gate in the RTL, whose enable is the
load condition and whose test enable is ``scan_en``. Synthesis adds a gate of
the same kind, also with ``scan_en`` as test enable, to every other bank of
four or more flops that share an enable. Other flops are clocked directly.

Bit-addressed maps (revision LP only). A map whose bits are written one at a
time under an address has no bank that shares an enable, so the rule above
gates none of it. In revision LP such a map is clocked in banks of 16 bits,
each through a gate of its own, and a bank's enable is the OR of every
condition under which any of its bits can be written: the address's bank
with the write's own qualifier, and each operation that writes the whole map.
Each gate is then open in every cycle in which its bank's next value differs
from its value. The region merger's label maps follow this rule as section
14.3 gives, and the RTL asserts it for every bank in every functional cycle.

9 Floorplan and clocking
========================

The outline is 4:1 with the long edges east-west, between the image
compressor to the north and the decode subsystem to the south. The SRAMs stand
in two rows along the long edges, so that the logic band between them is
unbroken and the 64-bit paths between the accumulator, the classifier and the
region table stay inside the band. The north row is placed R0 with its pins
facing south, and the south row is mirrored (MX) with its pins facing north.
Each unit sits across the band from its memories, in data-flow order. The rows
are filled from west to east as in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Row
     - West to east
   * - North
     - LB0, TENSOR, REGION
   * - South
     - APB pin zone and register block, LB1, HIST, PARENT, LABEL, candidate
       pin zone and ranker

Signals cannot cross an SRAM from north to south, because Metal2 and Metal4
are blocked over the macros and TopMetal1 carries power. The south-edge pins
therefore stay in the two zones that no SRAM covers. The north row starts at
the west end of the core. The south row starts east of the APB pin zone and
leaves the candidate pin zone free at its east end. Every macro has a keep-out
halo of 10 um and the macros of a row are 10 um apart. The pins are placed by
interface in a fixed order, so that both revisions get the same pinout, as in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Pins
   * - West, within the logic band, Metal3
     - Test pins, ``rst_n``, ``clk``, pixel input
   * - South, west end, Metal2
     - ``apb_pclk``, ``apb_presetn``, APB
   * - South, east end, Metal2
     - ``irq_frame_done``, candidate port
   * - North and east
     - No signal pin

Signals are routed on Metal1 to Metal5. The power grid uses Metal5 and
TopMetal1. TopMetal1 straps run north-south over the whole core and are the
block's supply pins. Metal5 straps run east-west over every SRAM, where they
pick up the macros' Metal4 supply pins, and over the logic band. The Metal1
follow-pin rails are joined to TopMetal1 by via stacks. Each Metal5 strap is
centred midway between two Metal1 rails, so that the Metal5 pads of the rails'
via stacks keep the Metal5 spacing of 0.21 um to every strap. TopMetal2
belongs to the chip and is not used. The static drop is computed with feed
points where the chip's TopMetal2 straps are assumed to cross, and the
specification's limit is 3 % of the supply on each rail.

The SRAMs' abstracts do not state all of the metal and gates inside the
macros, so the router's antenna check cannot judge a net that crosses a
macro's edge, and an SRAM input's own wire takes up to about 41 % of the
antenna ratio limit. Every net across an SRAM's edge is therefore protected
where its gates are. Each SRAM input pin, clock pins included, has an antenna
diode (``sg13g2_antennanp``) of its own within the halo and 60 um of the pin,
unless the cell that drives the net stands that near (most often the tie cell
of a tied pin), whose output diffusion protects the pin in the same way. Each
cell input that an SRAM output drives (the read flops) has a diode of its own
within 45 um of its cell. The global-route stage places the diodes after its
timing repair and before its last full routing pass, the routed repair adds
those that its own changes need, and each stage fails if a gate is left
without one. A diode adds its pin and a branch of wire to a net that the
stage's electrical repair has already judged, so each stage that places
diodes then holds every net that carries one to the slew, capacitance and
fanout limits: a net that its diode takes over the fanout limit hands its
SRAM pins and diodes (on a net without an SRAM pin, each diode and the gate
beside it) to a new ``sg13g2_buf_2`` among them, and a driver whose net's
slew or capacitance lies within 20 % of the limit is sized up within its
cell family. The global-route stage judges on its routed estimate and the
routed repair on the extraction, and both, and revision B1's metal-only
change, fail on a diode net over a limit on their last estimate or
extraction. The reach is set by the first rows in front of the wider SRAMs,
which hold their read flops, tie cells and hold cells, so that the legaliser
finds a free site up to about 55 um away. The router's own antenna measure
can read a little under the ratio of the GDS (199.8 against 200.3 on one
gate), so the routed repair also puts a diode beside each gate within 10 % of
its antenna bound by that measure. The final GDS, macros included, is judged
by ``make check-antenna``, which counts a driver or diode only from the metal
that joins it.

The core clock enters on the west edge and is distributed by a balanced tree
along the long axis. The SRAM clock pins are on the register tree and balanced
with the flops, because the SRAM read path has little margin (section 10.5).
The APB clock enters at the west end of the south edge, where the register
block sits. Skew and insertion delay are measured by the project's own
scripts.

If the core measured at RTL freeze is too short for the north row, PARENT and
LABEL move to the north row and REGION to the south row before anything else
is changed.

10 Derived sizes and margins
============================

10.1 Core outline
-----------------

Utilization is the standard-cell area of the synthesized, scan-inserted
netlist over the core area less the SRAM area, and it is 51 % at RTL freeze.
The planned cell area is 0.56 mm^2. The SRAM area follows from the macro
sizes in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Macro
     - Count
     - Area
   * - 256x64, 784.48 x 118.78 um
     - 4
     - 372,722 um^2
   * - 256x32, 416.64 x 118.78 um
     - 1
     - 49,488 um^2
   * - 256x16, 236.8 x 118.78 um
     - 2
     - 56,254 um^2
   * - Total
     - 7
     - 478,465 um^2

The core area is 0.478 mm^2 + 0.56 mm^2 / 0.51 = 1.577 mm^2, which gives a
core of 2,511 x 628 um at 4:1. The floorplan rounds the height up to whole
standard-cell rows of 3.78 um and the width to whole sites of 0.48 um, so the
planned netlist gets a core of 2,525.28 x 631.26 um (167 rows) at 50.2 %. The
die adds a margin of 10.08 um on the west and east and 11.34 um on the south
and north. The final outline is fixed at RTL freeze from the measured netlist
by the same rule. Revision B, at 33,000 planned instances and the same average
cell size, would fill this outline to 54.3 %. Its scan-inserted netlist fills
it to 51.7 % (run R11).

10.2 SRAM rows
--------------

The rows are checked against the core length in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Row
     - Starts at
     - Ends at
     - Free to the east
   * - North, LB0, TENSOR, REGION
     - 0 um
     - 2,373.44 um
     - 151.84 um
   * - South, LB1, HIST, PARENT, LABEL
     - 240 um
     - 1,944.72 um
     - 580.56 um
   * - North after the swap, LB0, TENSOR, PARENT, LABEL
     - 0 um
     - 2,072.56 um
     - 452.72 um
   * - South after the swap, LB1, HIST, REGION
     - 240 um
     - 2,245.60 um
     - 279.68 um

The south row sits on the south edge of the core and the north row on the
highest row boundary that fits it, at 510.30 um. This leaves a logic band of
391.52 um between the rows, 371.52 um inside the halos.

10.3 Pin zones
--------------

The pin zones are checked in the following table. The south pins are
1.92 um apart and the west pins 3.36 um apart.

.. list-table::
   :header-rows: 1
   :widths: 20 40 10 15 15

   * - Zone
     - Pins
     - Count
     - Span
     - Room
   * - West
     - 20 pixel, 2 clock and reset, 18 test
     - 40
     - 131.04 um
     - 371.52 um
   * - South, west end
     - 81 APB, ``apb_pclk``, ``apb_presetn``
     - 83
     - 157.44 um
     - 228.08 um
   * - South, east end
     - 67 candidate, 1 interrupt
     - 68
     - 128.64 um
     - 568.64 um

The room of a south zone is its length less the SRAM halo and one pin pitch
at the core corner.

10.4 Port budgets
-----------------

The external delays of the ports are given in the interface document and
count from the mean clock arrival at the port registers. The time left inside
the block is the clock period less the external delay and the setup
uncertainty, as in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 15 15

   * - Interface
     - Period
     - External delay
     - Uncertainty
     - Left
   * - Pixel input
     - 7.14 ns
     - 2.9 ns
     - 0.21 ns
     - 4.03 ns
   * - Candidates
     - 7.14 ns
     - 3.2 ns
     - 0.21 ns
     - 3.73 ns
   * - Interrupt
     - 7.14 ns
     - 3.9 ns
     - 0.21 ns
     - 3.03 ns
   * - APB
     - 20 ns
     - 10 ns
     - 0.6 ns
     - 9.4 ns

Every output comes straight from a flop, so the time left for an output
covers only the flop's clock-to-output delay and the buffers to the pin.

10.5 SRAM read margin
---------------------

The SRAM data out arrives 5.2 to 5.3 ns after the clock at the slow corner,
so every read is captured in a flop beside the macro. The margin of that path
is derived in the following table.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - Clock period
     - 7.14
   * - Setup uncertainty
     - -0.21
   * - Macro clock to data out, slow corner
     - -5.30
   * - On-chip variation, 5 % of the access time
     - -0.27
   * - Capture flop setup, slow corner
     - -0.20
   * - Margin before clock skew
     - 1.16

The margin is about one gate delay, so no logic may sit between the macro and
its capture flop, and the macro's clock pin must be balanced with the capture
flop's clock on the register tree.

10.6 Merge loop
---------------

Two pixels a cycle make one 8-pixel tile line every four cycles, so the merger
receives one tile every four cycles. The loop through PARENT, from one tile's
read to the next tile's read, must close in those four cycles. It is
scheduled as in the following table, with cycle 0 the cycle in which the tile
arrives.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - 0
     - The class tests against the left run and against the column's LABEL
       entry, which was fetched when the tile to the left arrived, are
       registered together with the PARENT read address.
   * - 1
     - PARENT is read.
   * - 2
     - The read data is captured in the flop beside the macro.
   * - 3
     - The merge decision (root compare, key compare and label select) is
       made from registered data. The result is registered with the
       PARENT write address and data and the new left run.
   * - 4
     - PARENT is written. The next tile arrives in this cycle, and its PARENT
       read in cycle 5 sees the write.

The free-label search takes two register stages over the in-use map, which is
updated at the end of cycle 4 of the tile before, so the lowest free label is
ready in cycle 3. The region record is updated in a pipeline that runs beside
the loop and keeps the run's record in registers, so REGION sees at most one
read and one write in each tile slot.

10.7 Row-end window
-------------------

The row-end work of a row must take at most 4 TW + 16 cycles (section 4.9).
The flatten takes two cycles a column. The close sweep takes one cycle a
label up to the highest label allocated in the frame, which stays below 2 TW,
because at most TW regions continue from the previous row and at most TW open
in the current one. The two run together, so the work takes about 2 TW cycles
and some pipeline cycles. The shortest window is the one before the last tile
row, 6 lines or 3 W = 24 TW cycles. At the minimum width of 16 tiles this is
384 cycles against the bound of 80, and at the full width of 256 tiles 6,144
cycles against 1,040.

10.8 Minimum frame
------------------

Frames of the smallest size give the shortest time from the close of one
frame to the first tile of the next. Such a frame has 64 transfers a line and
one tile row, which is complete during its eighth line. Its first tile needs
pixel 8 of that line, which arrives with transfer 452, counting the frame's
first transfer as cycle 0, so the tile cannot reach the merger before cycle
453. The frame before ended with its last pixel at cycle -1. Within the
budgets of section 5.2 its last tile and close are over at the merger by
cycle -1 + 20 + 264 = 283, even with 256 open regions. The first tile of the
new frame therefore finds the merger free with at least 170 cycles to spare,
whatever the size of the frame before.

10.9 Spare cells and placed utilization
---------------------------------------

Both revisions carry 28 clusters of spare cells for metal-only changes. They
are placed after global placement, 16 on a regular grid over the logic band
(8 columns and 2 rows between the SRAM rows) and four more over each of the
region merger, the tile classifier and the register block, at the quartiles
of the unit's placed cells, where late changes are most likely. The clusters
over the register block are clocked by ``apb_pclk`` and the others by
``clk``. Each cluster holds the cells of the following table.

.. list-table::
   :header-rows: 1
   :widths: 36 34 10 20

   * - Kind
     - Cell
     - Count
     - Area
   * - Inverter, buffer
     - ``sg13g2_inv_2``, ``sg13g2_buf_2``
     - 2
     - 16.3 um^2
   * - NAND, NOR, AND, OR (two inputs)
     - ``sg13g2_nand2_1``, ``nor2_1``, ``and2_1``, ``or2_1``
     - 4
     - 32.7 um^2
   * - XOR, XNOR
     - ``sg13g2_xor2_1``, ``xnor2_1``
     - 2
     - 29.0 um^2
   * - AOI, OAI, multiplexer
     - ``sg13g2_a21oi_1``, ``o21ai_1``, ``mux2_1``
     - 3
     - 36.3 um^2
   * - Scan flop with reset
     - ``sg13g2_sdfrbpq_1``
     - 1
     - 63.5 um^2
   * - Antenna diode
     - ``sg13g2_antennanp``
     - 1
     - 5.4 um^2
   * - Tie cells
     - ``sg13g2_tielo`` (3), ``sg13g2_tiehi``
     - 4
     - 29.0 um^2
   * - Cluster
     -
     - 17
     - 212.3 um^2

The gate inputs and the flop's data input are tied low, at most eight pins to
a tie cell because of the library's fanout limit, and the flop's reset is tied
high. The 308 spare gates are 1.0 % of revision A's 31,508 synthesized cells.
The 476 spare cells take 5,944 um^2, which is 0.56 points of the core less the
SRAMs (1,058,738 um^2).

The placed cells of every revision, spare cells included, must take at most
61.5 % of the core less the SRAMs. This is the highest placed utilization that
has routed on this outline with no global-route overflow and no router
violation: revision B with its spare cells reached 61.4 % in run R15 and
routed clean, with its setup and hold slack positive. Revision A with its
spare cells is below it, and revision B1 has revision B's cells.

11 Revision B
=============

Revision B gives each tile an orientation sector, lets two bar tiles join only
if their sectors are neighbours, and reports the sector of each region's first
tile. Everything not named in this section is as in revision A.

11.1 Orientation sector
-----------------------

The classifier finds the sector from the scaled tensor a, b and xy of section
4.5, within the pipeline cycles that it already has. With

.. code-block:: text

   X  = |a - b|                Y  = 2 |xy|
   c1 = (256 Y >= 51 X)        c2 = (256 Y >= 171 X)
   c3 = (171 Y >= 256 X)       c4 = (51 Y >= 256 X)
   m  = c1 + c2 + c3 + c4      (0 to 4)

the sector is given by the first row of the following table that holds.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Sector
   * - X = 0 and Y = 0
     - 0
   * - a >= b and xy >= 0
     - m
   * - a < b and xy >= 0
     - 8 - m
   * - a < b and xy < 0
     - 8 + m
   * - a >= b and xy < 0
     - (16 - m) mod 16

Sector k holds the tensors whose angle atan2(2 Sxy, Sxx - Syy) lies within
about 11.25 degrees of k x 22.5 degrees, so the gradient direction lies within
about 5.6 degrees of k x 11.25 degrees. The constants 51/256 and 171/256 stand
for tan 11.25 and tan 33.75 degrees (11.27 and 33.74 degrees). Sector 0 is
centred on a vertical bar (Sxy = 0, Sxx > Syy), sector 8 on a horizontal one,
and sectors 4 and 12 on the two diagonals (Sxx = Syy), so common codes lie in
the middle of a sector. A tensor that lies exactly on a compare takes the
higher m, and m is 4 when X is 0. The sector of a tile of class none or
clutter is computed but not used.

11.2 Join rule
--------------

Two neighbouring tiles of classes k1 and k2 and sectors s1 and s2 join when

.. code-block:: text

   k1 = k2  and  (k1 != bar  or  (s1 - s2) mod 16 is 0, 1 or 15)

so the sectors of two bar tiles may differ by one at most, counted around the
circle (15 and 0 are neighbours), and matrix tiles join as in revision A,
whatever their sectors. Rules 1 and 2 of section 4.7 use this test in place of
the class test, with the sector of ``LABEL[c]`` for the upper neighbour and
``left_sector`` for the left one. ``left_sector`` is the sector of the tile to
the left, not of the run's root.

Both tests are made in cycle 0 of the merge loop (section 10.6), beside the
class tests, and registered as the two join terms. The decision in cycle 3
gains no logic. The column's ``LABEL`` entry is held in its capture register
only until the read for the next column, so a test made later would compare
the wrong tile.

11.3 Labels
-----------

Labels stay 8 bits wide, because ``PARENT``, ``LABEL`` and ``REGION`` have no
spare bits for more, so at most 256 regions are open at once. A region holds
its label from its first tile to the row end after its last row, and a
region that loses a union holds it to the end of that row. A band in which no
tile joins a neighbour holds two labels per tile column, one for the regions of
the previous row and one for those of the current row, so such a band uses
every label at a width of 128 tile columns. With sector gating a texture of bar
tiles can open one region per tile. The bands that use every label are given
for each revision in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Revision
     - Bands with no join between neighbours
   * - A
     - Bar and matrix tiles in a checkerboard
   * - B
     - As revision A, and bar tiles whose neighbours' sectors differ by two or
       more (a 0/2 checkerboard, for example)
   * - B1
     - As revision A, and bar tiles whose neighbours' sectors differ by three
       or more (a 0/3 checkerboard, for example)

In the run ``model/check_merge.py --exhaustion`` on the join rule of revision B
(every tile bar, heights of 2 to 192 rows, 8 seeds), the 0/2 checkerboard drops
its first tile at 129 columns at every height. Sectors drawn uniformly at
random, tile by tile, drop the first tile at 159 to 165 columns in bands of 64
rows or more and at 161 to 182 columns in bands of 2 to 24 rows.

When no label is free, the rule of section 4.7 applies unchanged. The tile
that needs a new label is dropped and counted, its frame becomes incomplete,
and the list of the frame ends with the incomplete marker. In revision B no bar
tiles are joined whose sectors differ by more than one.

11.4 Identification and outputs
-------------------------------

The ID register of revision B reads 0x5250_4542 ("RPEB" in ASCII). Bits [3:0]
of a descriptor and of the ``REGION`` record hold the sector of the region's
first tile, taken in raster order through every union (section 4.7). The
ports, the other registers and every timing figure are those of revision A.

12 Revision B1
==============

Revision B1 is a variant of revision B that shares its base layers and differs
from it in metal only. Bar tiles join across a sector step of two, and the ID
register reads another value. The orientation sector (section 11.1), the
sector field of the descriptor and of the ``REGION`` record, the ports, the
other registers and every timing figure are those of revision B.

12.1 Join rule
--------------

Two neighbouring tiles of classes k1 and k2 and sectors s1 and s2 join when

.. code-block:: text

   k1 = k2  and  (k1 != bar  or  (s1 - s2) mod 16 is 0, 1, 2, 14 or 15)

so the sectors of two bar tiles may differ by two at most, counted around the
circle (a bar tile of sector 0 joins bar tiles of sectors 14, 15, 0, 1 and 2),
and matrix tiles join whatever their sectors. The test takes the place of the
test of section 11.2 and is made in the same cycle, with the sector of
``LABEL[c]`` for the upper neighbour and ``left_sector``, the sector of the
tile to the left, for the left one. In revision B1 no bar tiles are joined
whose sectors differ by more than two.

12.2 Labels
-----------

Labels, and the tile that finds no free label, are handled as in section 11.3.
A band of bar tiles whose neighbours' sectors differ by three or more (a 0/3
checkerboard, for example) holds two labels per tile column and uses every
label at a width of 128 tile columns. A 0/2 checkerboard, which uses up the
labels of revision B, is one region in revision B1.

The run ``model/check_merge.py --exhaustion --revision b1`` measures the band
width at which the first tile is dropped, with every tile bar, heights of 2 to
192 rows and 8 seeds for the random sectors. Its results are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Sectors
     - Rows
     - First tile dropped at
   * - 0/2 checkerboard
     - 2 to 192
     - No drop up to 256 columns
   * - 0/3 checkerboard
     - 2 to 192
     - 129 columns
   * - Uniform random, tile by tile
     - 2 to 24
     - 203 to 226 columns
   * - Uniform random, tile by tile
     - 64 and 192
     - 196 to 210 columns

12.3 Identification
-------------------

The ID register of revision B1 reads 0x5250_4231 ("RPB1" in ASCII).

13 160 MHz speed grade
======================

The speed grade is revision A with a core clock period of 6.25 ns. It has
revision A's function, and its ID register reads revision A's value,
0x5250_4541. Its RTL is revision A's with one structural patch,
``eco/sifaka_rpe_a160_rtl.patch``, which gives the region merger's score sum
a module of its own (section 13.8); the signoff command's RTL check proves
the grade's netlist equal to revision A's RTL. The outline, the pins and their order, the TopMetal1
supply straps, the SRAM places and the spare-cell plan of section 10.9 are
those of revision A. Its functional constraints are revision A's with the
``clk`` period and every crossing and asynchronous-input bound set to 6.25 ns.
Revisions A, B and B1 are not changed by the grade and stay at 140 MHz. The
grade is built as the configuration ``sifaka_rpe_a160``.

The grade is synthesized by revision A's script. That script maps one
module at a time for minimum delay with area recovery and gives the mapper
no delay target, so a period of 6,250 ps maps as 7,140 ps does. Mapping
against the grade's period was built to a routed layout twice and ended
short of revision A's mapping both times (section 13.8). The patch's modules
keep the merger's adder a prefix tree, and the rest of the grade is closed
in the layout. Revision A's layout of release 1.1, timed with the grade's
constraints, fails setup by 0.708 ns, worst at
``u_cand_out.m_axis_cand_tdata[47]`` (section 13.8).

The layout is built in the steps of the following list, in flow order. Steps 4,
6, 8 and 9 are the grade's own, and the others run the stage scripts that
revisions A and B use, with the grade's constraints and settings.

1. Synthesis of revision A's RTL with the grade's patch, by revision A's
   script, with ``sg13g2_buf_1`` barred from the mapping and from every
   repair.
2. Start from revision A's grid database, which holds the outline, the pins,
   the SRAMs and the supply grid.
3. Placement and its repair.
4. Planned trees for ``scan_en`` and the two synchronized resets
   (``core_rst_n``, ``apb_rst_n``) in place of their repair trees
   (section 13.5).
5. Scan stitching and the clock tree.
6. The tree step. It removes chains of single-load repair buffers, buffers
   the weak clock gates, adds a buffer beside the ``clk`` pin, moves the
   late clock gates up the tree and delays the early leaf nets
   (section 13.7). It then advances the SRAM clocks
   (section 13.2), removes the hold cells that feed SRAM inputs only
   (section 13.3), repairs setup without new buffers and repairs hold.
7. Routing.
8. The route step. It balances the ``clk`` flops once more on the routed
   wires' extraction, in two passes of incremental routing, each an OpenROAD
   process of its own (section 13.7).
9. The skew and sizing step, on the route step's extraction. An SRAM whose
   clock leads its capture flops by more than 0.45 ns at the slow corner
   gets up to two ``sg13g2_buf_2`` at its clock pin, each kept only where the
   lead stays at 0.30 ns or more with no setup or hold slack taken below
   zero (section 13.4). Then a clock gate
   whose flops capture with negative setup slack, and launch with at least
   0.28 ns more, gets up to two ``sg13g2_buf_2`` (about 0.14 ns each) at its
   clock input, each kept only where the timer sees the total negative
   setup slack fall with no loss of worst setup slack and no hold slack
   taken below zero. Then each cell of a path with less than 0.05 ns of
   setup slack whose stage takes 0.12 ns or more tries the next drive
   strength of its own cell, and keeps it only where the timer sees the
   path's endpoint gain at least 2 ps with no loss of worst setup slack,
   total negative slack or hold slack. The new and resized cells are
   legalized around locked cells and their nets routed again.
10. Routed repair in two rounds, the second on the first round's
    extraction, as for revisions A and B, and GDS.

Hold is repaired to 0.05 ns of slack before routing (steps 3, 5 and 6 and
the global route), where revision A repairs it to 0.1 ns, and the routed
repair of step 10 repairs it to 0.05 ns on the extraction. This keeps the
hold cells of the grade inside the area bound of section 13.6.

Each round of the routed repair of step 10 estimates the nets of a cell
that it adds or resizes without their wires, so it counts gains that the
extraction does not give back and can leave a weak driver on a long net.
Its second round reads the first round's extraction and repairs what the
first left, and swaps no gate inputs, since a swap reroutes two nets that
the repair judged on their old wires and no later round would mend what that
costs. A net whose pins a round swapped is routed again. Step 9 reads the extraction of every wire, since a cell of the
next drive strength leaves the wires as they are; only the short nets of its
new clock buffers are without wires until they are routed.

Setup repair in the clock tree stage can string long chains of single-load
buffers on one side path and then fail on it (38 buffers of 0.11 ns each on
one net in run R18). The tree step therefore removes every repair buffer that
is the only load of another buffer, before it repairs setup again.

13.1 Targets
------------

The targets of the grade are compared with those of the 140 MHz revisions in
the following table. The port budgets are the external delays of the
neighbouring blocks, so they stay in nanoseconds at the faster clock, and the
time left inside the block (the period less the budget and the setup
uncertainty, as in section 10.4) loses the 0.89 ns by which the period
shrinks. Throughput and latency are counted in cycles and are unchanged. The
clock tree targets are given in section 13.7.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Revisions A, B, B1
     - Speed grade
   * - ``clk`` period in ``func``
     - 7.14 ns (140 MHz)
     - 6.25 ns (160 MHz)
   * - ``clk`` uncertainty, setup / hold
     - 0.21 / 0.05 ns
     - 0.21 / 0.05 ns
   * - ``apb_pclk`` period in ``func``
     - 20 ns
     - 20 ns
   * - Both clocks in ``shift``
     - 40 ns
     - 40 ns
   * - Pixel input, budget and time left
     - 2.9 ns, 4.03 ns
     - 2.9 ns, 3.14 ns
   * - Candidate output, budget and time left
     - 3.2 ns, 3.73 ns
     - 3.2 ns, 2.84 ns
   * - Interrupt, budget and time left
     - 3.9 ns, 3.03 ns
     - 3.9 ns, 2.14 ns
   * - APB, budget and time left
     - 10 ns, 9.4 ns
     - 10 ns, 9.4 ns
   * - Longest maximum delay (crossings, reset and test inputs)
     - 7.14 ns
     - 6.25 ns
   * - Throughput, bench workload
     - At least 1,995 pixels per 1,000 cycles
     - At least 1,995 pixels per 1,000 cycles
   * - Frame-end latency
     - At most 300 cycles (2.142 us)
     - At most 300 cycles (1.875 us)
   * - Pixel rate
     - 280 Mpixel/s
     - 320 Mpixel/s
   * - Frames of 2048 x 1536 pixels
     - 89.0 a second (11.23 ms)
     - 101.7 a second (9.83 ms)
   * - Static IR drop on each rail
     - At most 3 %
     - At most 3 %
   * - Top signal layer, supply pins
     - Metal5, TopMetal1
     - Metal5, TopMetal1
   * - Die outline
     - 2,499.84 x 642.60 um
     - 2,499.84 x 642.60 um
   * - Placed utilization, spare cells included
     - At most 61.5 %
     - At most 61.5 %

13.2 SRAM read and clock advance
--------------------------------

The access time of the kit's SRAMs does not scale with the period, so at
6.25 ns the read path of section 10.5 has almost no margin when the macro's
clock arrives with that of its capture flops. The access times from
``A_CLK`` to ``A_DOUT`` are read from the kit's Liberty tables, at the slow
corner (1.08 V, 125 C) and the fast corner (1.32 V, -55 C), at clock slews
of 0.1072 and 0.1920 ns and loads of 0.0339 and 0.0640 pF (the table points
nearest 0.1 to 0.19 ns and 34 to 64 fF, 64 fF being the output's load limit).
The fast tables have other slew points, and 0.1120 and 0.2016 ns are used
there. The setup of the capture flop ``sg13g2_sdfrbpq_1`` is interpolated in
its table at the macro's output slew for each load (0.152 to 0.234 ns rising,
0.118 to 0.175 ns falling) and at the same clock slews. The rising output is
the longer one in every macro, and its figures are given in the following
table. The margin is the period less the setup uncertainty, the access time
with the 5 % late derate and the setup, each access taken with the setup of
the same table point.

.. list-table::
   :header-rows: 1
   :widths: 14 17 17 17 17 18

   * - Macro
     - Access, slow
     - With 5 % derate
     - Flop setup, slow
     - Margin, clocks together
     - Access, fast
   * - 256x64
     - 5.270 to 5.348 ns
     - 5.533 to 5.615 ns
     - 0.330 to 0.375 ns
     - 0.066 to 0.160 ns
     - 1.941 to 1.983 ns
   * - 256x32
     - 5.245 to 5.323 ns
     - 5.507 to 5.589 ns
     - 0.330 to 0.375 ns
     - 0.092 to 0.186 ns
     - 1.933 to 1.975 ns
   * - 256x16
     - 5.113 to 5.191 ns
     - 5.368 to 5.451 ns
     - 0.330 to 0.375 ns
     - 0.231 to 0.325 ns
     - 1.888 to 1.931 ns

A margin of 0.07 ns leaves no room for skew between a macro and its capture
flops, so the grade clocks every SRAM ahead of its own capture flops. The
offset of an SRAM is the mean late arrival of the clock at its capture flops
less the late arrival at its ``A_CLK`` pin, at the slow corner. The flow aims
at an offset of 0.30 ns, and section 13.4 gives the windows that the offset
must keep.

The 5 % derate acts on the parts of the two clock branches that the macro and
its capture flops do not share. With Ls the delay of the macro's branch and Lc
that of the flops' branch, both from the point where they part, the setup
slack of the read is

.. code-block:: text

   slack = T - U - t_su - 1.05 t_acc + 0.95 Lc - 1.05 Ls
         = m + o - 0.10 Lc          o = 1.05 (Lc - Ls)

where T is the period, U the setup uncertainty, m the margin with the clocks
together and o the offset as defined above. The common part of the branches
cancels through the reconvergence credit. The macro's own clock buffer (one
``sg13g2_buf_8`` stage) takes about 0.17 ns at the slow corner in revision
A's layout of run R17, so an offset of 0.30 ns puts Lc near 0.46 ns, and the
derate costs about 0.05 ns. The read of the 256x64 macro is then budgeted as
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - Clock period
     - 6.25
   * - Setup uncertainty
     - -0.21
   * - Macro clock to data out, slow corner, with 5 % late derate
     - -5.53 to -5.62
   * - Capture flop setup, slow corner
     - -0.33 to -0.38
   * - Margin with the clocks together
     - 0.07 to 0.16
   * - SRAM clock offset
     - +0.30
   * - Early derate on the flops' own branch, 0.10 Lc
     - -0.05
   * - Margin with the offset
     - 0.32 to 0.41

With the same offset the 256x32 macro keeps 0.35 to 0.44 ns and the 256x16
macro 0.49 to 0.58 ns. The capture flop still sits beside the macro's pins
with no logic in between (section 3). Its load of a few femtofarads makes the
access about 0.05 ns shorter than at 34 fF (table point 0.0100 pF), which the
budget does not count.

The shared clock tree stage hangs each SRAM on a clock buffer of its own,
driven from the input net of the nearest leaf buffer. The tree step moves the
input of that buffer up the tree, one buffer level at a time, on the
placement estimate of the parasitics. It keeps the level whose offset lies
nearest the aim without falling below the aim less 0.05 ns, and no clock net
is given more than 8 loads. The read slack of every macro at the slow corner
in run R32, as the signoff command times it, is given in the following table
with its budget (``make REVISION=a160 sram-paths``).

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Macro
     - Size
     - Budget, offset 0.30 ns
     - Read slack, run R32
   * - LB0
     - 256x64
     - 0.32 to 0.41 ns
     - 0.459 ns
   * - LB1
     - 256x64
     - 0.32 to 0.41 ns
     - 0.640 ns
   * - TENSOR
     - 256x64
     - 0.32 to 0.41 ns
     - 0.499 ns
   * - REGION
     - 256x64
     - 0.32 to 0.41 ns
     - 0.607 ns
   * - HIST
     - 256x32
     - 0.35 to 0.44 ns
     - 0.585 ns
   * - LABEL
     - 256x16
     - 0.49 to 0.58 ns
     - 0.796 ns
   * - PARENT
     - 256x16
     - 0.49 to 0.58 ns
     - 0.792 ns

Every read keeps more than its budget. The offsets of run R32 lie between
0.277 ns (LB0) and 0.489 ns (LB1), and the budget takes the access at 34 fF.

13.3 SRAM inputs and hold
-------------------------

The flops that drive the macro inputs sit on the same register tree as the
capture flops, so the offset also moves the macro's clock edge ahead of its
input paths. Each input path loses the offset from its setup time and gains
it in hold. The constraints of the macro inputs are read from the kit's
Liberty tables over the whole table and over clock slews of 0.1072 to
0.1920 ns and data slews of 0.0288 to 0.3496 ns (at the fast corner the
nearest points, 0.1120 to 0.2016 ns and 0.0344 to 0.3800 ns). The ranges over
the three macros are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Pin
     - Setup, slow, whole table
     - Setup, slow, in range
     - Hold, slow, in range
     - Hold, fast, in range
   * - ``A_ADDR``
     - -1.27 to -0.07 ns
     - -0.89 to -0.38 ns
     - 0.49 to 1.00 ns
     - 0.08 to 0.48 ns
   * - ``A_DIN``, ``A_BM``
     - -1.10 to -0.05 ns
     - -0.97 to -0.30 ns
     - 0.40 to 1.09 ns
     - 0.00 to 0.43 ns
   * - ``A_MEN``
     - -0.21 to +0.97 ns
     - +0.17 to +0.65 ns
     - 0.15 to 0.53 ns
     - -0.04 to 0.32 ns
   * - ``A_WEN``
     - -0.22 to +0.97 ns
     - +0.16 to +0.64 ns
     - 0.15 to 0.52 ns
     - -0.05 to 0.31 ns
   * - ``A_REN``
     - -0.61 to +0.65 ns
     - -0.23 to +0.34 ns
     - 0.19 to 0.56 ns
     - -0.03 to 0.33 ns

``A_BM`` is tied to all ones by the wrapper and is not timed in this design.
Address and write data have negative setup and lose little to the offset.
The enables have the only positive setup. After the period, the
setup uncertainty, an offset of 0.30 ns and the setup, an enable path has
6.25 - 0.21 - 0.30 - 0.97 = 4.77 ns at the table's worst and 5.09 ns at the
worst of the range, against a flop's clock-to-output delay of about 0.3 ns and
its wire.

Hold at a macro input needs a path delay d from the launching flop's output
of at least

.. code-block:: text

   d = t_hold + 0.05 - o - 0.95 t_cq

with 0.05 ns the hold uncertainty and t_cq the launching flop's
clock-to-output delay (0.31 ns at the slow corner and 0.13 ns at the fast
corner in the kit's tables, at 5 fF and light clock slew). For the largest
hold in range (1.09 ns at the slow corner, 0.48 ns at the fast corner), this
is 0.84 and 0.41 ns with the clocks together, and 0.54 and 0.28 ns with
offsets of 0.30 and 0.13 ns. The offset therefore reduces the hold repair at
the macro inputs, which holds 535 of the 1,429 delay cells of revision A's
layout of run R17.

The hold cells in front of the macros are placed by placement repair with
ideal clocks and by the clock tree stage before the advance. The tree step
removes every hold cell that feeds SRAM inputs only (315 in run R32) once the
clocks are advanced, and hold repair then puts back what the advanced clocks
still need.

The read data's hold at the capture flops is checked at the fast corner. The
shortest access in the fast tables is 1.797 ns (256x16) to 1.850 ns (256x64),
1.707 to 1.757 ns with the 5 % early derate, and the flop's hold is -0.08 to
-0.11 ns in the kit's fast tables. With an offset of 0.13 ns and the 0.05 ns
hold uncertainty the hold slack is about 1.6 ns (1.61 to 1.66 ns).

In run R32, as the signoff command times it, the worst enable path (LB1,
``A_MEN``) keeps 3.752 ns of setup at the slow corner, against the 4.77 to
5.09 ns less a flop's clock-to-output delay and wire that the budget leaves.
At the fast corner the enables keep at least 0.101 ns of hold and the read
data 1.578 ns, against about 1.6 ns by the budget. The run record *R30 to
R32: synthesis for delay and release 1.2* lists every macro's read, enable
and input slacks at both corners.

13.4 SRAM clock offset by corner
--------------------------------

A buffer stage of the clock tree takes 0.40 to 0.45 of its slow-corner delay
at the fast corner in the kit's tables (``sg13g2_buf_2``, ``buf_4`` and
``buf_8`` driving 60 to 300 um of clock wire at their own output slew, with
the wire capacitance 12 % above nominal at the slow corner and 12 % below it at
the fast one). The fast offset is measured with early arrivals, so an offset
of 0.30 ns at the slow corner is about 0.12 to 0.13 ns at the fast corner.
The project's own target check measures the offset of every SRAM against its
own capture flops on the flow's extraction and holds it inside the windows of
the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 16 20 26 26

   * - Corner
     - Aim
     - Window
     - Run R32
     - Run R42
   * - Slow
     - 0.30 ns
     - 0.25 to 0.55 ns
     - 0.277 ns (LB0) to 0.489 ns (LB1)
     - 0.330 ns (parent table) to 0.367 ns (LB1)
   * - Fast
     - About 0.13 ns
     - 0.08 to 0.25 ns
     - 0.116 to 0.178 ns
     - 0.108 to 0.127 ns

The windows follow from sections 13.2 and 13.3. The advance moves a macro's
clock in whole buffer levels, so an offset can land well above the aim, and
the slow window therefore reaches up to 0.55 ns. The tree step sets each
offset on the placement estimate, and the route step then moves capture
flops without regard to their SRAM. The skew and sizing step therefore
measures each offset again on the extraction and gives a macro that leads
by more than 0.45 ns up to two ``sg13g2_buf_2`` at its clock pin (about
0.10 ns each at the slow corner), while its lead stays at 0.30 ns or more
and no setup or hold slack is taken below zero. At the low end of the slow
window the 256x64 read keeps 0.28 to 0.37 ns by the budget. At 0.55 ns an
enable path keeps 4.52 ns at the table's worst setup before its launching
flop and wire, and the worst enable path of run R32 (LB1, at 0.489 ns) would
keep about 3.7 ns. At the top of the fast window the read data keeps 1.49 ns
of hold.

This offset is an exception to section 9, which places the SRAM clock pins
on the register tree balanced with the flops, and to the balance that
section 10.5 asks for. The grade's other exception to section 9 is the skew
that its skew and sizing step (section 13, step 9) may give the clock gates
of a few groups of flops that capture late paths (none in run R42). Every
other rule of sections 8 and 9 holds for the grade.

13.5 Reset and scan-enable trees
--------------------------------

The core reset and ``scan_en`` each reach nearly every ``clk`` flop. At
140 MHz both are built by fanout repair, mostly from ``sg13g2_buf_1``. In the
grade, placement repair without ``sg13g2_buf_1`` builds ``scan_en``,
``core_rst_n`` and ``apb_rst_n`` from 947, 803 and 27 buffers (runs R19 and
R20). The grade removes every buffer below each of the three nets after
placement and builds a planned tree in its place.

The loads of a net are split in halves along the longer side of their
bounding box until each group holds at most 8, the library's fanout limit. A
buffer is placed at the centre of each group, and these buffers become the
loads of the next level up, until the net's own driver takes at most 8 of
them. The levels use ``sg13g2_buf_2``, ``buf_4``, ``buf_8`` and ``buf_16``
from the leaves up. The trees have no trunk. The top buffers stand at the
centres of their parts of the core, and the net's own driver (the output gate
of a reset synchronizer, or the ``scan_en`` pin) reaches them over a long
wire, which later repair can buffer like any other. The ``scan_en`` pin's own
input buffer is removed with its repair tree. The trees are given in the
following table, as built in run R32 and in every run of the grade since
R20.

.. list-table::
   :header-rows: 1
   :widths: 18 12 30 10 14 16

   * - Net
     - Loads
     - Buffers by level, leaves first
     - Levels
     - Buffers
     - Repair buffers replaced
   * - ``scan_en``
     - 5,211
     - 652, 82, 11, 2
     - 4
     - 747
     - 947
   * - ``core_rst_n``
     - 4,885
     - 611, 77, 10, 2
     - 4
     - 700
     - 803
   * - ``apb_rst_n``
     - 171
     - 22, 3
     - 2
     - 25
     - 27

The flow's own timing leaves ``scan_en`` and ``test_mode`` switching and
bounds each by one core period from its pin. The ``func`` constraints of the
sign-off hold both at 0, so the signoff command does not time this bound.
The project's own target check times it on the final layout
(``scan_enable_bound``) and fails the grade if any scan enable
or reset bypass arrives late or is not timed. The core reset is timed by the
signoff command as a recovery check. Both are given in the following table at
the slow corner on the flow's extraction, for revision A's layout timed with
the grade's constraints, for run R18, which kept the repair trees, and for the
grade's final layout of run R32.

.. list-table::
   :header-rows: 1
   :widths: 16 36 16 16 16

   * - Net
     - Bound
     - Revision A at 6.25 ns
     - Run R18
     - Run R32
   * - ``scan_en``
     - 6.25 ns from the pin to the ``SCE`` pins, less their setup
     - +0.178 ns
     - +0.088 ns
     - +3.928 ns
   * - ``test_mode``
     - 6.25 ns from the pin through the reset bypass
     - +1.380 ns
     - Not measured
     - +2.895 ns
   * - Core reset
     - Recovery at the ``RESET_B`` pins within one ``clk`` period
     - +0.870 ns
     - +1.400 ns
     - +2.474 ns

The reset slack is timed with the propagated clock at the synchronizer and at
every flop, so it includes the clock spread of section 13.7.

13.6 Cell area
--------------

The placed cells of the grade must take at most 61.5 % of the core less the
SRAMs (section 10.9). The core of 2,479.68 x 619.92 um is 1,537,203 um^2, and
less the SRAMs' 478,465 um^2 it leaves 1,058,738 um^2, of which 61.5 % is
651,124 um^2. Revision A placed 634,476 um^2 (59.93 %) in run R29, which
leaves 16,648 um^2, 2.6 % of its cell area. The cell areas are the kit's LEF
sizes (``sg13g2_buf_2`` 9.0720 um^2, ``buf_4`` 14.5152 um^2, ``buf_8``
23.5872 um^2, ``buf_16`` 45.3600 um^2).

Before the grade was built, its slew sizing was estimated from revision A's
layout of run R17: every ``sg13g2_buf_1`` (4,014, of which 3,831 come from
placement and fanout repair) becomes a ``sg13g2_buf_2``, 1.8144 um^2 larger,
which adds 7,283 um^2 and puts the grade at 60.62 %. Timing and hold repair
at the shorter period were not estimated.

The measured budget is given in the following table. It is read by
``make area-budget`` from the final databases of revision A (run R29) and
of the grade (run R32). Each cell added after synthesis is counted by the step
that added it, from its name, and each change of a synthesized cell's size by
the stage in which it happened.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Line
     - Revision A, R29
     - Speed grade, R32
     - Grade less revision A
   * - Synthesized cells at their mapped size
     - 535,163 um^2
     - 535,165 um^2
     - +2 um^2
   * - Slew sizing: placement's fanout, slew and load repair
     - 31,667 um^2
     - 26,178 um^2
     - -5,489 um^2
   * - Slew sizing: planned ``scan_en`` and reset trees
     - 0
     - 14,686 um^2
     - +14,686 um^2
   * - Slew sizing: port buffers
     - 1,207 um^2
     - 1,497 um^2
     - +290 um^2
   * - Timing repair: setup buffers
     - 51 um^2
     - 1,998 um^2
     - +1,947 um^2
   * - Timing repair: resized cells
     - 16 um^2
     - 615 um^2
     - +599 um^2
   * - Hold repair
     - 23,545 um^2
     - 24,378 um^2
     - +833 um^2
   * - Clock tree
     - 36,531 um^2
     - 38,144 um^2
     - +1,613 um^2
   * - Spare cells, scan port buffers, antenna diodes
     - 6,296 um^2
     - 6,252 um^2
     - -44 um^2
   * - Placed cells
     - 634,476 um^2
     - 648,913 um^2
     - +14,437 um^2
   * - Placed utilization
     - 59.93 %
     - 61.29 %
     - +1.36 points
   * - Room to the 61.5 % bound
     - 16,648 um^2
     - 2,211 um^2
     -

The three lines of the budget are therefore slew sizing (+9,487 um^2, of
which the planned trees replace 1,777 repair buffers), timing repair
(+2,546 um^2) and hold repair (+833 um^2), with 1,613 um^2 more in the clock
tree (section 13.7). Slew sizing came out 2,204 um^2 above its estimate,
because the planned trees are built of ``sg13g2_buf_2`` to ``buf_16`` and
not only of ``buf_2``. Hold repair grew little, because the hold cells in
front of the macros that the advanced SRAM clocks no longer need are taken
out (section 13.3). Resizing is
counted as timing repair, although placement repair and hold repair can
resize cells too, because nearly all of it happens in the repair at global
routing (494 um^2), where setup repair resized 191 cells up.

On the present RTL the grade's placed cells take 645,524 um^2 (60.97 %) in run
R42, inside the bound with 5,600 um^2 to spare; the synthesized logic, with
the patch's score sum (section 13.8), takes 541,192 um^2 of it. Its hold
cells take 15,580 um^2, since hold is repaired to 0.05 ns before routing
(section 13), and its clock tree 38,712 um^2; at the 0.1 ns of revision A the
hold cells took 28,530 um^2 in run R37 and put the grade at 62.24 %.

13.7 Clock tree targets
-----------------------

A shorter insertion delay shortens every branch, and with it the share of the
5 % derate that section 13.2 charges on the branches that two flops do not
share. The grade's targets for the ``clk`` flops at the slow corner are a mean
insertion delay of at most 2.00 ns and a spread of at most 0.39 ns. The spread
is the latest late arrival less the earliest, and the insertion the mean late
arrival. Both are measured by the project's own target check on the flow's
extraction.

The shared clock tree stage builds the grade's tree as it builds revision A's.
The tree step changes it in the first three ways of the following list, on
the placement estimate, and the route step in the fourth, on the routed
wires.

1. The kit's only clock gate, ``sg13g2_slgcp_1``, is a weak driver, and the
   shared stage hangs a gated subtree's root buffer and its fanout copies on
   its output. A gate whose output slew is over 0.25 ns at the slow corner
   drives its loads through a ``sg13g2_buf_8`` beside it (five gates in runs
   R19 and R20, with slews of up to 0.51 ns).
2. The tree's root buffers stand at the centre of their sinks, so the port's
   assumed driver (``sg13g2_buf_4``) would drive the wire from the pin to
   them, about 0.25 pF and 0.4 ns at the slow corner by estimate. A
   ``sg13g2_buf_16`` beside the ``clk`` pin drives that wire instead.
3. A clock gate whose flops' mean arrival is more than 0.12 ns after the
   median of the leaf means moves its clock input up the tree, one buffer
   level at a time onto a net with fewer than 8 loads, while that mean stays
   no more than 0.12 ns before the median. Every leaf net whose flops arrive
   more than 0.12 ns ahead of the median then gets one ``sg13g2_buf_2``
   between its driver and its flops. Leaf nets that clock an SRAM, an SRAM
   capture flop or a cell other than a scan flop or a dummy load are left
   alone. Both are done before hold repair, which would otherwise fix the
   paths that a late gate's flops launch at their late clock, after which
   the route step could no longer move them up. The step aims at the median
   rather than higher, since the route step corrects both sides and cannot
   take back a delay that leaves a group inside its window.
4. Once the layout is routed, the route step first gives every clock buffer
   whose output slew is over 0.20 ns at the slow corner the next size, since
   a ``sg13g2_buf_2`` of item 3 on eight spread loads can pass the sign-off
   limit of 150 ps at the typical corner. It then measures each ``clk``
   flop's late arrival at the slow corner on the extraction, with the worst
   setup and hold slack of the paths that each flop launches and captures,
   and chooses a window of 0.30 ns. A group is the flops behind one clock
   gate, or those of one leaf net. Each group outside the window is moved by
   one edit: its gate's or leaf buffer's input pin moves one or two buffer
   levels up the tree, never across a clock gate and onto no net with 8
   loads, or gets a ``sg13g2_buf_2`` of its own (+0.14 ns), or a balance
   buffer of item 3 is taken out. A leaf net that also drives buffers, gates
   or SRAM clock buffers is edited below its driver instead: its flops alone
   move to a ``sg13g2_buf_2`` of their own, since an edit at the driver's
   input would move the whole subtree below it as well. No edit may take a
   group's setup slack below 0.03 ns (or below its own, where that is lower)
   or its hold slack below zero, with hold taken to move by 0.6 of the shift
   at the slow corner, so a group that no edit can move within these bounds
   stays outside. A group inside the window whose setup slack is negative
   takes the edit that raises it most while it stays inside. Each window is
   also tried with one chain buffer of the tree taken out, a buffer alone on
   its input net with 100 flops or more below it. Of the windows, the one
   that leaves the fewest groups outside is taken, then the one with the
   least predicted setup shortfall summed over the groups, then the one
   whose predicted mean arrival is least over 1.95 ns, then the one with the
   fewest edits. New buffers whose output slew on the placement estimate is
   over 0.20 ns take the next size, all are legalized around locked cells,
   and the changed nets are routed again and extracted. The step runs in two
   passes, each an OpenROAD process of its own, the second on the first's
   routed database and extraction, because the detailed router of a second
   round in the same process stopped on a segmentation fault in its pin
   access step. The window of 0.30 ns and the mean goal of 1.95 ns keep
   0.09 ns and 0.05 ns against the targets for edits that land off their
   predicted shift once routed and extracted.

Item 4 works on the extraction, because the placement estimate read the
spread at 0.74 ns where the extraction of the routed layout read 0.53 ns
(run R20).

The targets are compared with revision A's figures of run R17 and the grade's
of runs R32 (release 1.2) and R42 (the present RTL) in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Revision A, R17
     - Speed grade, target
     - Speed grade, R32
     - Speed grade, R42
   * - Spread over the ``clk`` flops
     - 0.397 ns
     - At most 0.39 ns
     - 0.348 ns
     - 0.363 ns
   * - Mean insertion delay
     - 2.070 ns
     - At most 2.00 ns
     - 1.948 ns
     - 1.965 ns

In run R42 the tree step moves 21 clock gates up and delays 71 leaf nets.
The routed tree has a spread of 0.492 ns and a mean of 1.942 ns, the first
pass of the route step ends at 0.373 and 1.949 ns with 84 edits, and the
second at 0.284 and 1.953 ns with 119. The SRAM step of step 9 then moves
the clock buffers of LB0 and LB1 up onto a register-tree net whose 677 flops
come out up to 0.12 ns later once routed, which sets the final spread of
0.363 ns and mean of 1.965 ns (own target check). The signoff command reads
a setup slack of +0.190 ns and a hold slack of +0.053 ns.

13.8 Path classes and synthesis for delay
-----------------------------------------

The worst setup slack of each class of path is given in the following table
for revision A's final layout of run R29 timed with the grade's constraints
and for the grade's final layouts of runs R32 and R42. All are read by
``make REVISION=a160 path-classes`` at the slow corner on the flow's
extraction, with ``scan_en`` and ``test_mode`` left free as in the flow.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Revision A at 6.25 ns
     - Speed grade, run R32
     - Speed grade, run R42
   * - Tile accumulator sums (``acc_sxx``, ``acc_syy``, ``acc_sxy``)
     - -0.442 ns
     - +0.024 ns
     - +0.287 ns
   * - Merger sums (``merged_sum``)
     - -0.296 ns
     - +0.161 ns
     - +0.701 ns
   * - Merger row-end close (``sweep_close1``)
     - -0.620 ns
     - +0.652 ns
     - +0.816 ns
   * - Ranker output multiplexer (``read_pointer`` to ``m_axis_cand_tdata``)
     - -0.708 ns
     - +1.114 ns
     - +0.529 ns
   * - SRAM read data
     - +0.122 ns
     - +0.459 ns
     - +0.342 ns
   * - SRAM enables
     - +3.549 ns
     - +3.752 ns
     - +3.822 ns
   * - Core reset recovery
     - +0.870 ns
     - +2.474 ns
     - +2.440 ns
   * - ``scan_en`` and ``test_mode`` against 6.25 ns
     - +0.178 ns
     - +3.928 ns
     - +3.825 ns
   * - Input ports
     - -0.153 ns
     - +0.411 ns
     - +0.356 ns
   * - Output ports
     - +0.117 ns
     - +0.612 ns
     - +0.590 ns

The ranker's output multiplexer and the row-end close are closed by the
placement and routed repair once ``sg13g2_buf_1`` is barred, so that their
fanout trees are built of stronger buffers. The tile accumulator's tensor
sums are mapped as chains of about 20 NAND stages behind the operand select.
In run R42 the worst flop-to-flop path ends at the gradient unit's
``window_smooth[19]`` (+0.190 ns), which is also the signoff command's worst
setup slack.

The merger's sum ``merged_sum = base_sum + decode(score code)`` is written in
rtl/ as a parallel-prefix adder inside ``rpe_region_merge``. The synthesis
script maps one module at a time, and the mapper's area recovery relaxes
every path of a module up to that module's longest, so it maps the sum as a
score decode and a carry chain of about 35 NAND stages: 4.4 to 4.7 ns in
every inline form synthesized (run record *R39 and R40: owed-count flags,
the grade's attempts, a clean release*), which revision A's period allows.
The grade's patch (``eco/sifaka_rpe_a160_rtl.patch``) moves the sum into a
module of its own, ``rpe_region_sum``, with each of the five levels of its
Kogge-Stone carry tree in a module of its own, ``rpe_prefix_level``, each
module in a file that the patch adds, and each level one
inverting gate deep (AOI and NAND levels alternating with OAI and NOR
levels). In unit synthesis the path from ``region_word`` to ``merged_sum``
takes 3.12 ns against 4.70 ns, for 3,651 um^2 more cells, and in run R42 the
sums have +0.701 ns with no skew at the merger's gate. The list stage's
decisions read registered flags of its owed count (section 4.13), so the
rank array's clear is no longer a class of its own.

Mapping for delay against the period was tried in two layouts built with the
grade's other settings unchanged. In run R30 the mapper was given the period
as its delay target (``map -D 6250`` followed by sizing against the same
target). In run R31 the adders and comparators were also built as Sklansky
prefix trees before mapping. The results are compared with run R32 in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run R32, revision A's netlist
     - Run R30, delay target
     - Run R31, target and prefix adders
   * - Synthesized cell area with SRAMs
     - 965,371 um^2
     - 960,678 um^2
     - 961,791 um^2
   * - Setup slack after the routed repair, flow's figure
     - +0.024 ns
     - -0.043 ns
     - -0.614 ns
   * - Tile accumulator sums
     - +0.024 ns
     - +0.067 ns
     - +0.184 ns
   * - Merger sums
     - +0.161 ns
     - +0.149 ns
     - -0.614 ns
   * - Worst path
     - ``acc_sxy[20]``
     - ``u_ranker`` descriptor
     - ``merged_sum[30]``
   * - Placed utilization
     - 61.29 %
     - 61.19 %
     - 61.00 %

A delay target at the period is loose for most of each unit, because the
mapper times each unit alone without wires or clock skew. Its area recovery
then gives back speed where the target allows it, and in run R31 it turned
the merger's 32-bit sum into a chain of 38 gates that lost 0.78 ns against
run R32. The prefix adders gained 0.16 ns at the tensor sums. A netlist-level
comparison also showed that the mapping of one unit can change when another
unit changes: building only the tile accumulator's adders as prefix trees
changed the cell count of the merger, the classifier and the gradient unit
and moved the merger's sums by 0.64 ns in an unplaced timing without wires.
No mapping that was tried closed the grade with more margin than revision
A's mapping, so the grade keeps that script and changes only the structure
of the merger's sum.


14 Revision LP
==============

Revision LP is revision A with a quarter less workload power: revision A's
function, register map and identification value at 140 MHz, in revision A's
outline, pins, pin order and TopMetal1 supply straps, so that it replaces
revision A in new chips without a change of software or floorplan. Its
sign-off configuration is ``signoff/sifaka_rpe_lp.toml`` (revision A's limits
and a goal of at most 25.0 mW on ``power_mw``), its make variable
``REVISION=lp``, its build folder ``build/sifaka_rpe_lp/`` and its RTL patch
``eco/sifaka_rpe_lp_rtl.patch``. Its layout starts from revision A's grid
database, and its ``[frozen]`` table keeps revision A's ports, pins, pin order,
outline and TopMetal1. Revision LP is not signed off: the figures below name
the runs that made them, and the targets that no run has met are marked open.

14.1 Power of revision A by class
---------------------------------

The signoff command's power check of revision A (run R33, per-instance table,
workload at the typical corner, 7.14 ns) gives 33.37 mW: flops 14.97 mW
(5,127), clock buffers 10.97 mW (1,786 instances of the tree builder and the
tree stage), SRAMs 4.92 mW (7), logic and data buffers 2.24 mW, clock gates
0.28 mW (84). The own target check counts 556 full-rate ``clk`` buffers in
R33, all ``sg13g2_buf_8``, switching 24.49 pF with the clock net (slow
corner, wire x1.12), where a buffer is full-rate when its input toggles at
least 90 % as often as the clock port in the sign-off's workload activity.
The region merger's label maps and free-label search (848 flops) are clocked
every cycle, although a bit changes only on a decision's write, a row-end
commit or a clear.

14.2 Targets and budget
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Revision A (R33)
     - Budget or target
     - Revision LP (R34; R35)
   * - Workload power, typical corner (``power_mw``)
     - 33.37 mW
     - 25.0 mW max
     - 25.49 mW; 23.64 mW
   * - Flops
     - 14.97 mW
     - 9.9 mW
     - 9.84 mW; 9.85 mW
   * - Clock buffers
     - 10.97 mW
     - 5.5 mW
     - 8.13 mW; 6.22 mW (open)
   * - Clock gates
     - 0.28 mW
     - 0.4 mW
     - 0.39 mW; 0.36 mW
   * - SRAMs
     - 4.92 mW
     - 4.92 mW
     - 4.92 mW; 4.92 mW
   * - Logic and data buffers
     - 2.24 mW
     - 2.3 mW
     - 2.22 mW; 2.29 mW
   * - Sum of the budget lines
     -
     - 23.0 mW
     -
   * - ``clk`` spread, slow corner
     - 0.398 ns
     - 0.40 ns max
     - 0.542 ns; 0.990 ns (open)
   * - ``clk`` mean insertion, slow corner
     - 2.085 ns
     - 2.00 ns max
     - 2.390 ns; 3.048 ns (open)
   * - Clock gate output slew, slow corner
     - 0.475 ns worst
     - 0.30 ns max
     - 0.496 ns; 0.382 ns worst (open)

The budget lines add up to 23.0 mW, which leaves 2.0 mW for timing and hold
repair and for the difference between a tree-stage estimate and the layout.
The flop line is revision A's less the map flops' 5.09 mW, and R34 measured
9.84 mW. The clock buffer line is the plan's; R34's
tree, built for power by the tree builder alone, reached 8.13 mW. Period,
uncertainty, port budgets, modes, supply drop, layers, outline, throughput,
latency and the 61.5 % placed bound are revision A's.

14.3 Gated label maps
---------------------

The one RTL change gates the region merger's label maps by the rule for
bit-addressed maps of section 8.3. Each of ``in_use``, ``extended`` and
``is_child`` is held in 16 banks of 16 labels, each bank behind its own
``rpe_clock_gate`` (48 gates), and ``group_full`` and ``group_zero`` behind
one more. The decision is made in cycle 3 and the maps are written at the end
of cycle 4 (section 10.6), so the enables are:

* ``in_use`` bank g: ``stage_valid[4]`` and ``decided_new`` with
  ``decided_root`` in bank g;
* ``extended`` bank g: ``stage_valid[4]`` and ``decided_keep`` with
  ``decided_root`` in bank g;
* ``is_child`` bank g: ``stage_valid[4]`` and ``decided_union`` with
  ``decided_child`` in bank g, which can be another bank than the root's;
* every bank, in addition: ``row_end_commit`` or ``map_clear``;
* the search: a flop loaded every cycle with the OR of the ``in_use``
  enables, so that the search flops, which follow ``in_use`` one cycle late,
  are clocked in the cycle after any ``in_use`` bank was, the free label is
  settled in cycle 6 as in revision A, and the next decision in cycle 7
  sees it.

Each bank's next value is the value that revision A's always-clocked logic
would load. A bank's bits change only in a cycle in which that logic writes
one of them, and every such cycle is one of the conditions of its enable, so
each gate is open in every cycle in which its bank's next value differs from
its value. The RTL asserts this for every bank and for the search in every
functional cycle (immediate assertions in a clocked block), and the gate
check runs the locked bench under those assertions (``make REVISION=lp
gate-check``). Throughput and latency are revision A's (run R34's bench:
2,000 pixels per thousand cycles and a 45-cycle list latency in the workload).

14.4 Clock tree
---------------

Revision LP's tree is built by the shared tree stage with its own cells
(``flow/lp_tree.tcl``): tree levels ``sg13g2_buf_8``, leaf clusters of at most
eight sinks on ``sg13g2_buf_2``, the root ``sg13g2_buf_8``, then each clock
buffer sized down, from the leaves up, to the smallest cell of
``LP_SIZE_CELLS`` that keeps the slew at its output and loads within
``LP_SLEW_LIMIT`` at the slow corner. The tree builder balances the branches
with its own delay buffers. R34 (no sizing) has 467 full-rate ``clk``
buffers (349 ``sg13g2_buf_8``, 118 ``sg13g2_buf_2``) switching 19.14 pF, a
spread of 0.542 ns and a mean insertion of 2.390 ns at the slow corner, and
0.206 and 0.875 ns at the fast corner. The plan's tree (gates at their flops'
centroid driving at most four flops or ``sg13g2_buf_2`` leaves of at most
eight, delay for the balance in single-fanout chains at the roots of
branches) is not built; spread, insertion and gate slew are open. R35 sizes
every clock buffer to ``sg13g2_buf_4`` or ``sg13g2_buf_8`` at a 0.20 ns slew
limit at the slow corner: its 467 full-rate buffers are all ``sg13g2_buf_4``
and switch 18.01 pF, the clock buffers take 6.22 mW, and the tree, no longer
balanced after sizing, spreads over 0.990 ns with a mean insertion of
3.048 ns at the slow corner (0.322 and 1.075 ns at the fast corner).

14.5 Cell area
--------------

Revision LP adds 49 clock gates and a flop to revision A's netlist and
changes the tree's cells; its placed utilization is checked against the same
61.5 % bound by the floorplan and scan check (35 of 35 on LP's scan
database).
