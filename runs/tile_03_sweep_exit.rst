Tile after the sweep-exit change
================================

The PE now clears its valid bits on the last edge of a BIST sweep, because the model showed that a
column's east output still held a valid sweep result when the next kernel began, and the collector
would have taken it as the kernel's first result. The change adds one gate on each valid bit, and
the tile package now carries ``ARRAY_ROWS`` so that the top instantiates the tile without a
parameter override. We reran ``make place-tile timing-tile`` from synthesis.

=================  ================  ================
figure             before (+0.333)   after
=================  ================  ================
setup WNS, slow    +0.333 ns         +0.351 ns
setup TNS, slow    0                 0
hold WNS, slow     +0.281 ns         +0.289 ns
hold WNS, fast     -0.003 ns         -0.008 ns
cell area          341,655 um2       345,852 um2
utilization        72.5%             73.4%
=================  ================  ================

The fast-corner hold miss is on the link inputs (``east_ft_in`` into the output registers of a
route-through), which the constraints give a minimum input delay 0.3 ns before the tile's clock, so
the tile must pad them. Hold repair waits for the clock tree and is not run yet. Nothing else moved
at the level of the worst paths: the bypass hop's capture side and the multiplier lead at both
corners.
