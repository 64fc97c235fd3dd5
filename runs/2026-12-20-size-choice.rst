Size choice at the first synthesis
==================================

The size rule sets ``LINE_TRACKERS``, within 64 to 160 in steps of 32, to the
value whose placed cell count comes nearest 85,000. The first full synthesis
ran at the planned 128 and again at 96, from the same RTL and synthesis script
(commit ``b478588``), in the slow corner with the functional constraints.

The 128-tracker netlist was also placed with scan flops (commit ``f00dab1``),
which grew it by 12% (repair buffers, scan enable tree). The 96-tracker count
as placed is that growth applied to its synthesized count.

=============  ============  ======  ======  ==========  ===============
Trackers       Synthesized   Flops   Macros  Cell area   As placed
=============  ============  ======  ======  ==========  ===============
128            88,558        20,129  38      12,963 um2  99,198 (placed)
96             77,510        18,124  34      11,294 um2  about 86,800
=============  ============  ======  ======  ==========  ===============

96 comes nearest, so ``LINE_TRACKERS`` is 96 from commit ``5a8a332`` on. Only
about 2,000 flops and 11,000 cells follow the tracker count, because the
256-bit data paths, queues and port registers do not scale with it. The read
buffer keeps one macro a lane for every 32 trackers, so it has three macros a
lane and the block has 34 macros in all, not the 38 of the plan's 128. The
workload then runs at a fabric round trip of 2 x 96 - 8 = 184 cycles.

The floorplan pairs the odd read-buffer macros of lanes 0 and 1, and of lanes
2 and 3, across the lane boundary, so every macro still stands in a
back-to-back pair.
