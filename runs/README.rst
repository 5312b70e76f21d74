Runs
====

One row for each run that decided something, newest last within a level. Timing is at the slow
corner (1.08 V, 125 C) with 5% OCV and the specification's uncertainty, in the ``func`` mode, and
with ideal clocks until a clock tree is built. Hold is at the slow corner unless marked. Overflow
and DRC count stay empty until a level is routed. Area is the placed standard-cell area (tiles and
SRAMs apart).

=========================  ========  ==========  =========  =========  =========  ========  =====  ========  ==========
record                     level     stage       setup WNS  setup TNS  hold WNS   overflow  DRC    area um2  commit
=========================  ========  ==========  =========  =========  =========  ========  =====  ========  ==========
tile_01_synthesis          tile      synthesis   -0.11 est  ..         ..         ..        ..     285,714   fe262ec
tile_02_placement, chain   tile      placement   -0.293 ns  -14.12 ns  +0.281 ns  ..        ..     342,593   fe262ec
tile_02_placement, tree    tile      placement   +0.333 ns  0          +0.281 ns  ..        ..     341,655   fe262ec
tile_03_sweep_exit         tile      placement   +0.351 ns  0          +0.289 ns  ..        ..     345,852   a973501
tile_04_bist_coverage      tile      placement   +0.242 ns  0          +0.288 ns  ..        ..     348,786   00a8f41
tile_05_clock_tree, cts    tile      clock tree  +0.059 ns  0          +0.050 f   ..        ..     358,043   6c73645
tile_05_clock_tree, route  tile      glob. rte   -0.380 ns  -4.59 ns   -0.013 f   2,623     ..     365,553   6c73645
tile_06_routing, first     tile      det. route  -0.448 ns  -3.59 ns   +0.076 f   6,412 gr  0      365,491   c525db7
tile_06_routing            tile      det. route  +0.110 ns  0          +0.053 f   6,445 gr  0      364,241   b1fc17d
top_placement A            top       placement   -0.74 ns   -4.67 ns   -0.67 ns   ..        ..     ..        6bd59c1
top_placement B            top       placement   -0.58 ns   -2.12 ns   -0.67 ns   ..        ..     ..        6bd59c1
top_placement C            top       placement   -1.96 ns   -2.50 ns   -0.68 ns   ..        ..     ..        6bd59c1
top_placement D            top       placement   +0.38 ns   0          -0.70 ns   ..        ..     ..        6bd59c1
top_placement E            top       placement   +0.38 ns   0          -0.69 ns   ..        ..     356,364   a973501
top_routing, first         top       det. route  -0.535 ns  ..         +0.019 f   ..        0      ..        ..
top_routing                top       det. route  +0.223 ns  0          +0.051 f   336 gr    0      413,718   66876ed
top_test_signals           top       det. route  +0.220 ns  0          +0.061 f   220 gr    0      423,111   b7b552f
=========================  ========  ==========  =========  =========  =========  ========  =====  ========  ==========

".." is a figure that the stage does not give, and "f" marks hold at the fast corner. The
overflow of tile_05 counts the tracks over capacity on the first global route; "gr" marks the
global route's overflow on a tile whose detailed route then closed with no violations. The two
tile_06 rows are sign-off's own timing (runs tile-full-1 and tile-slack-2), and so are the
top_routing and top_test_signals rows. A commit of ".." marks a run of a flow that was changed
again before it was committed. The top's hold figures are with ideal clocks and before hold
repair, which waits for the clock tree.

Function runs that decided something are recorded beside them: ``bench_mutants.rst`` (the
testbench against the mutant flow).
