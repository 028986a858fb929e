==============================================
R01, R02: first synthesis and the ranker depth
==============================================

The first synthesis of the whole design at ``RANK_DEPTH`` = 32 gave 39,697 cells with
the seven SRAMs, 30 % over the planned 30,500 instances. The per-unit table showed where
the plan's estimates were low.

.. code-block:: text

   unit                  cells
   u_ranker              16600    (RANK_DEPTH = 32)
   u_region_merge         9804
   u_tile_accum           4473
   total                 39697    (with the seven SRAMs)

The ranker at 32 entries needs about 520 cells an entry against the plan's 220. Each
entry holds a 72-bit record and decides hold, shift or load from its own 32-bit key
compare in the same cycle, and a 64-bit select feeds the output. These are the
structures the design review asked for (DR-10), so the entry was not trimmed.
The region merger is 1.8 times its estimate, mostly the three 256-bit label maps with
their priority encoders and the score adders.

The plan sets ``RANK_DEPTH`` from 16 to 48 to come nearest 30,500 instances. At 16 the
netlist has 31,515 cells (R02), 3.3 % over, and no depth in the range comes nearer, so
the depth is 16. The cases were regenerated for 16 entries and the testbench passes.

.. code-block:: text

   unit                  cells  buffers   ties  flops  gates sram     area_um2
   u_cand_out              127        0      0     75      2    0         4171
   u_ranker               8529      893      0   1308     20    0       126514
   u_region_merge         9804     1027    331   1510     19    3       292615
   u_tile_class           3863      202      4    457     11    0        54588
   u_tile_accum           4473      153    321    611      4    2       210379
   u_gradient             2962      110    412    596      7    2       236662
   u_pixel_in              372        3      1    129      4    0         8330
   u_cdc                   757        8      1    297     12    0        18855
   u_apb_regs              454        8     35    108      5    0         8166
   reset synchronizers      28        0      8      8      0    0          566
   top level               146      138      8      0      0    0         1060
   total                 31515     2542   1121   5099     84    7       961906

Unit areas include their SRAMs. Without buffers and ties the netlist has 27,852 cells.
The 1,121 ties are mostly the SRAM wrappers' constant pins (bit masks and test inputs),
one tie cell per pin as the mapper leaves them.

Not done in these runs: no timing beyond the synthesis constraints.
