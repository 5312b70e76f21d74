Runs
====

One row for each run that decided something, newest last within a level. Timing is at the slow
corner (1.08 V, 125 C) with 5% OCV and the specification's uncertainty, in the ``func`` mode, and
with ideal clocks until a clock tree is built. Hold is at the slow corner unless marked. Overflow
and DRC count stay empty until a level is routed. Area is the placed standard-cell area (tiles and
SRAMs apart).

eco_stage, no change                      tile      ECO         +0.065 ns  0          +0.054 f   ..        ..     ..        cfe6423
eco_stage, no change                      top       ECO         +0.217 ns  0          +0.057 f   ..        ..     ..        cfe6423
eco_stage, broken                         tile      ECO         +0.035 ns  0          +0.032 f   ..        0      ..        47d7a77
eco_stage, broken                         top       ECO         +0.217 ns  0          +0.021 f   ..        0      ..        47d7a77
top_hold_antennas                         top       det. route  +0.231 ns  0          +0.055 f   261 gr    0      401,694   cc9da47
top_test_signals                          top       det. route  +0.220 ns  0          +0.061 f   220 gr    0      423,111   b7b552f
========================================  ========  ==========  =========  =========  =========  ========  =====  ========  ===

".." is a figure that the stage does not give, and "f" marks hold at the fast corner. The
overflow of tile_05 counts the tracks over capacity on the first global route; "gr" marks the
global route's overflow on a tile whose detailed route then closed with no violations. The two
tile_06 rows are sign-off's own timing (runs tile-full-1 and tile-slack-2), and so are the
top_routing rows. In the flow_signoff_correlation rows, A is our own reading of the routed
database of each level as the flow stood and B sign-off's on the same database (runs
tile-slack-before and cgra-slack-before). C is the layout check's reading of each level rebuilt with
the corner parasitics and D sign-off's (runs tile-slack-end and cgra-slack-end). A commit of ".."
marks a run of a flow that was changed again before it was committed. The top_placement hold figures
are with ideal clocks and before hold repair, which waits for the clock tree.

The eco_stage rows are the stage's own timing, on wires extracted per corner and with sign-off's
cell Liberty; the broken rows are the repaired copies of runs 2 and 3 there.

Function runs that decided something are recorded beside them: ``bench_mutants.rst`` (the
testbench against the mutant flow).
