Runs
====

One row for each run that decided something, newest last within a level. Timing is at the slow
corner (1.08 V, 125 C) with 5% OCV and the specification's uncertainty, in the ``func`` mode, and
with ideal clocks until a clock tree is built. Hold is at the slow corner unless marked. Overflow
and DRC count stay empty until a level is routed. Area is the placed standard-cell area (tiles and
SRAMs apart).

========================================  ========  ==========  =========  =========  =========  ========  =====  ========  ==========
record                                    level     stage       setup WNS  setup TNS  hold WNS   overflow  DRC    area um2  commit
========================================  ========  ==========  =========  =========  =========  ========  =====  ========  ==========
tile_01_synthesis                         tile      synthesis   -0.11 est  ..         ..         ..        ..     285,714   fe262ec
tile_02_placement, chain                  tile      placement   -0.293 ns  -14.12 ns  +0.281 ns  ..        ..     342,593   fe262ec
tile_02_placement, tree                   tile      placement   +0.333 ns  0          +0.281 ns  ..        ..     341,655   fe262ec
tile_03_sweep_exit                        tile      placement   +0.351 ns  0          +0.289 ns  ..        ..     345,852   a973501
tile_04_bist_coverage                     tile      placement   +0.242 ns  0          +0.288 ns  ..        ..     348,786   00a8f41
tile_05_clock_tree, cts                   tile      clock tree  +0.059 ns  0          +0.050 f   ..        ..     358,043   6c73645
tile_05_clock_tree, route                 tile      glob. rte   -0.380 ns  -4.59 ns   -0.013 f   2,623     ..     365,553   6c73645
tile_06_routing, first                    tile      det. route  -0.448 ns  -3.59 ns   +0.076 f   6,412 gr  0      365,491   c525db7
tile_06_routing                           tile      det. route  +0.110 ns  0          +0.053 f   6,445 gr  0      364,241   b1fc17d
top_placement A                           top       placement   -0.74 ns   -4.67 ns   -0.67 ns   ..        ..     ..        6bd59c1
top_placement B                           top       placement   -0.58 ns   -2.12 ns   -0.67 ns   ..        ..     ..        6bd59c1
top_placement C                           top       placement   -1.96 ns   -2.50 ns   -0.68 ns   ..        ..     ..        6bd59c1
top_placement D                           top       placement   +0.38 ns   0          -0.70 ns   ..        ..     ..        6bd59c1
top_placement E                           top       placement   +0.38 ns   0          -0.69 ns   ..        ..     356,364   a973501
top_routing, first                        top       det. route  -0.535 ns  ..         +0.019 f   ..        0      ..        ..
top_routing                               top       det. route  +0.223 ns  0          +0.051 f   336 gr    0      413,718   66876ed
flow_signoff_correlation, A               tile      det. route  +0.066 ns  0          +0.051 f   5,569 gr  0      364,241   0185552
flow_signoff_correlation, B               tile      det. route  +0.110 ns  0          +0.053 f   5,569 gr  0      364,241   0185552
flow_signoff_correlation, C               tile      det. route  -0.005 ns  -0.005 ns  +0.060 f   6,354 gr  0      367,937   b441473
flow_signoff_correlation, D               tile      det. route  +0.109 ns  0          +0.055 f   6,354 gr  0      367,937   b441473
flow_signoff_correlation, A               top       det. route  +0.209 ns  0          +0.054 f   261 gr    0      411,510   0185552
flow_signoff_correlation, B               top       det. route  +0.218 ns  0          +0.057 f   261 gr    0      411,510   0185552
flow_signoff_correlation, C               top       det. route  +0.216 ns  0          +0.032 f   817 gr    0      418,635   b441473
flow_signoff_correlation, D               top       det. route  +0.216 ns  0          +0.025 f   817 gr    0      418,635   b441473
eco_stage, no change                      tile      ECO         +0.065 ns  0          +0.054 f   ..        ..     ..        cfe6423
eco_stage, no change                      top       ECO         +0.217 ns  0          +0.057 f   ..        ..     ..        cfe6423
eco_stage, broken                         tile      ECO         +0.035 ns  0          +0.032 f   ..        0      ..        47d7a77
eco_stage, broken                         top       ECO         +0.217 ns  0          +0.021 f   ..        0      ..        47d7a77
top_hold_antennas                         top       det. route  +0.231 ns  0          +0.055 f   261 gr    0      401,694   cc9da47
top_test_signals                          top       det. route  +0.220 ns  0          +0.061 f   220 gr    0      423,111   b7b552f
top_floorplan, attempt 1                  top       glob. rte   +0.228 ns  0          +0.100 f   11,015    ..     ..        a23f50b
top_floorplan, attempt 2                  top       glob. rte   +0.143 ns  0          +0.100 f   26,997    ..     ..        a23f50b
top_floorplan, attempt 3                  top       det. route  +0.089 ns  0          +0.055 f   2,176 gr  0      ..        a23f50b
top_ir, tiles at 0 W                      top       IR          ..         ..         ..         ..        ..     ..        a23f50b
top_ir, tiles on                          top       IR          ..         ..         ..         ..        ..     ..        41d16c8
top_integration, first                    top       ECO         -0.157 ns  -0.779 ns  +0.062 f   ..        ..     ..        4a85932
top_integration, final                    top       det. route  +0.158 ns  0          +0.039 f   ..        0      ..        c78f90a
top_derivative_floorplan, 1.0 rebuilt     top       det. route  +0.181 ns  0          +0.063 f   372       0      ..        740b694
top_derivative_floorplan, 22 rows         top       det. route  +0.041 ns  0          +0.026 f   1,856     0      420,083   b38b9f4
top_derivative_floorplan, 21 rows         top       det. route  -0.254 gr  -0.602 gr  +0.063 f   ..        50     ..        b38b9f4
top_derivative_floorplan, 19 rows         top       det. route  +0.104 gr  0 gr       +0.067 f   ..        74     ..        b38b9f4
top_derivative_floorplan, tile 22 rows    tile      det. route  +0.016 ns  0          +0.071 f   1,303     0      367,748   b38b9f4
tile_port_timing, release tile            tile      det. route  +0.100 ns  0          +0.060 f   6,354 gr  0      367,937   59d29a4
tile_port_timing, check                   tile      det. route  +0.007 ns  0          +0.081 f   5,884 gr  0      371,399   924d640
tile_port_timing, sign-off                tile      det. route  +0.024 ns  0          +0.077 f   5,884 gr  0      371,399   924d640
antenna_strict, 1.0                       tile      GDS         ..         ..         ..         ..        0      ..        740b694
antenna_strict, 1.0                       top       GDS         ..         ..         ..         ..        0      ..        740b694
antenna_strict, 1.1                       tile      GDS         ..         ..         ..         ..        0      ..        6e3c418
antenna_strict, 1.1                       top       GDS         ..         ..         ..         ..        0      ..        6e3c418
antenna_strict, 1.1 release               top       GDS         ..         ..         ..         ..        0      ..        85d0d4a
antenna_strict, 1.2 release               tile      GDS         ..         ..         ..         ..        0      ..        273143d
antenna_strict, 1.2 release               top       GDS         ..         ..         ..         ..        0      ..        273143d
antenna_strict, 1.3 release               tile      GDS         ..         ..         ..         ..        0      ..        38fc7dd
antenna_strict, 1.3 release               top       GDS         ..         ..         ..         ..        0      ..        38fc7dd
top_derivative_floorplan, east 40 um      top       ECO         -0.311 ns  -3.318 ns  +0.066 f   ..        0      ..        fd5c077
top_derivative_floorplan, east 60 um      top       ECO         +0.159 ns  0          +0.045 f   ..        0      417,637   fd5c077
top_derivative_floorplan, east 80 um      top       ECO         +0.030 ns  0          +0.009 f   ..        0      ..        fd5c077
release_1_1                               tile      sign-off    +0.009 ns  0          +0.071 f   ..        0      371,667   85d0d4a
release_1_1                               top       sign-off    +0.167 ns  0          +0.004 f   ..        0      418,357   85d0d4a
top_strip_demand, 22 rows                 top       glob. rte   -0.003 ns  -0.005 ns  +0.054 f   21,879    ..     ..        1732d59
top_strip_demand, 21 rows                 top       glob. rte   -1.190 ns  -43.41 ns  +0.029 f   30,789    ..     ..        1732d59
top_strip_demand, 21 rows                 top       ECO         -0.033 ns  -0.033 ns  +0.020 f   ..        0      ..        1732d59
top_area_recovery, tile 190 rows          tile      ECO         +0.014 ns  0          +0.063 f   ..        0      ..        1732d59
top_area_recovery, tile 190 rows          tile      sign-off    +0.034 ns  0          +0.056 f   ..        ..     ..        1732d59
top_area_recovery, reference              top       ECO         +0.005 ns  0          +0.020 f   34,799    0      424,791   1732d59
top_area_recovery, A capacities           top       ECO         +0.037 ns  0          +0.023 f   25,983    0      422,305   ..
top_area_recovery, A at 21 rows           top       glob. rte   -1.671 ns  -153.0 ns  +0.060 f   19,565    ..     ..        ..
top_area_recovery, B regions              top       placement   +0.38 ns   0          -0.68 ns   ..        ..     ..        ..
top_area_recovery, D east region          top       placement   -0.08 ns   -0.27 ns   -0.68 ns   189,230   ..     ..        ..
top_area_recovery, outline 1.2            top       ECO         +0.039 ns  0          +0.032 f   22,316    0      418,981   2412214
release_1_2, first run                    top       sign-off    +0.180 ns  0          +0.046 f   ..        0      418,981   c336aac
release_1_2                               tile      sign-off    +0.047 ns  0          +0.070 f   ..        0      367,454   273143d
release_1_2                               top       sign-off    +0.180 ns  0          +0.046 f   ..        0      418,992   273143d
tile_kit_libraries, 1.2 on 0.1.4          tile      det. route  -0.100 ns  ..         ..         ..        ..     367,454   a672b80
tile_kit_libraries, A                     tile      ECO         0.000 ns   0          +0.055 f   ..        0      ..        ..
tile_kit_libraries, B                     tile      glob. rte   -0.291 ns  -10.7 ns   ..         1,534     ..     365,371   ..
tile_kit_libraries, C                     tile      ECO         +0.032 ns  0          +0.017 f   1,845     0      369,031   ..
tile_kit_libraries, D                     tile      ECO         +0.026 ns  0          ..         1,134     0      367,113   ..
release_1_3 attempt                       tile      sign-off    +0.043 ns  0          +0.072 f   ..        0      369,045   3a42d2b
release_1_3 attempt                       top       ECO         -0.811 ns  -17.17 ns  -0.141 f   15,635    11     ..        ..
release_1_3, default build                top       sign-off    +0.176 ns  0          +0.059 f   ..        0      421,090   bf51909
tile_kit_libraries, E1                    tile      ECO         -0.002 ns  -0.002 ns  +0.057 f   ..        0      ..        ..
tile_kit_libraries, E2                    tile      ECO         -0.056 ns  -0.154 ns  +0.045 f   ..        0      ..        ..
tile_kit_libraries, E3                    tile      ECO         -0.002 ns  -0.002 ns  +0.057 f   ..        0      ..        ..
tile_kit_libraries, E4                    tile      ECO         0.000 ns   0          +0.055 f   ..        0      ..        ..
tile_kit_libraries, F                     tile      ECO         +0.010 ns  0          +0.048 f   ..        0      ..        ..
tile_kit_libraries, G                     tile      ECO         +0.013 ns  0          +0.047 f   ..        0      ..        ..
tile_kit_libraries, top around E4         top       det. route  ..         ..         ..         ..        69418  ..        ..
tile_kit_libraries, E4, trunks M3-M5      top       ECO         -0.210 ns  ..         +0.031 f   ..        0      ..        ..
tile_kit_libraries, G                     top       ECO         +0.065 ns  0          +0.052 f   ..        0      ..        ..
tile_kit_libraries, G, trunks M3-M5       top       ECO         +0.133 ns  0          +0.053 f   ..        0      ..        ..
release_1_3                               tile      sign-off    +0.065 ns  0          +0.071 f   ..        0      368,046   38fc7dd
release_1_3                               top       sign-off    +0.156 ns  0          +0.061 f   ..        0      415,441   38fc7dd
release_1_4                               tile      sign-off    +0.065 ns  0          +0.071 f   ..        0      368,046   3306c13
release_1_4                               top       sign-off    +0.154 ns  0          +0.061 f   ..        0      419,141   3306c13
functional_eco, A                         top       ECO route   ..         ..         ..         10,683    4,488  ..        6c5c4ec
functional_eco, B                         top       ECO route   ..         ..         ..         4,954     4,200  ..        6c5c4ec
functional_eco, C                         top       ECO route   ..         ..         ..         10,597    4,532  ..        6c5c4ec
functional_eco, P (clock joins)           top       placement   ..         ..         ..         ..        ..     ..        ..
functional_eco, U (shared select)         top       ECO route   -3.865 ns  -62.36 ns  +0.064 f   3,856 gr  0      ..        ..
functional_eco, V (pinned, repair)        top       ECO route   -0.108 ns  -0.35 ns   -0.038 f   2,050 gr  0      ..        ..
functional_eco, stage                     top       ECO route   +0.123 ns  0          +0.064 f   1,935 gr  0      ..        3306c13
speed_grade_165, tile 1                   tile      ECO         +0.025 ns  0          +0.020 f   1,675 gr  0      377,207   93fc95e
speed_grade_165, tile 2 (RTL)             tile      synthesis   -0.42 est  ..         ..         ..        ..     324,137   2eb1cd1
speed_grade_165, tile 1b                  tile      ECO         +0.031 ns  0          +0.032 f   1,675 gr  0      377,092   561378f
speed_grade_165, top 1                    top       det. route  -0.689 gr  -46.9 gr   ..         ..        401    ..        a3b3a25
speed_grade_165, top 2                    top       ECO         -0.076 ns  -1.61 ns   +0.054 f   ..        0      ..        561378f
speed_grade_165, top 4                    top       ECO         -0.853 ns  -9.29 ns   -0.147 f   ..        0      ..        6e80c14
speed_grade_165, top 6                    top       ECO         -0.188 ns  -3.59 ns   +0.054 f   ..        0      ..        cf52174
speed_grade_165, top 7                    top       glob. rte   -1.855 gr  -24.7 gr   ..         ..        ..     ..        cf52174
speed_grade_165, top 8                    top       ECO         -0.176 ns  -3.29 ns   +0.014 f   ..        0      ..        ..
repairs_1_5                               top       ECO         -0.114 ns  -1.38 ns   +0.042 f   ..        0      408,260   a66373a
release_1_5                               tile      sign-off    +0.077 ns  0          +0.034 f   ..        0      377,114   2f67602
release_1_5                               top       sign-off    +0.348 ns  0          +0.062 f   ..        0      408,260   2f67602
antenna_strict, 1.5 release               tile      GDS         ..         ..         ..         ..        0      ..        2f67602
antenna_strict, 1.5 release               top       GDS         ..         ..         ..         ..        0      ..        2f67602
========================================  ========  ==========  =========  =========  =========  ========  =====  ========  ==========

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
cell Liberty; the broken rows are the repaired copies of runs 2 and 3 there. The top_hold_antennas
and top_test_signals rows are sign-off's own timing of the top as those records left it. The
top_floorplan rows are the flow's own timing at global route of each attempt (setup at the slow
corner after repair, hold at the fast corner), and for attempt 3 at the flow's final stage after
detailed routing; their overflow counts gcell edges over capacity at the first global route. The
top_ir rows are sign-off's IR group: 0.153% with the tiles drawing nothing, 0.412% with each tile
at its own power (runs/top_ir.rst). The top_integration rows are the ECO stage's own figures of the
first merged flow and sign-off's slack group on the closed top (run cgra-check6). The tile_port_timing
rows are the layout check's reading of the release tile with the port budgets at sign-off's
reference arrival, and the check's and sign-off's readings of the tile rebuilt with its port
drivers sized (run ports-timing).
The top_strip_demand and top_area_recovery rows of the top are the flow's own timing (global route
after its repair, or the ECO stage in every mode), with the overflow as the total of gcell edges over
capacity at global route; each ran in a build folder of its own with the outline given on make's
command line. The tile's sign-off row there is run t20-slack (slack and electrical groups only). B
and D stopped before detailed routing, B in the clock tree stage and D at global route; their hold
is with ideal clocks. The first release_1_2 run failed only sign-off's antenna group, on one net.
The tile_kit_libraries rows read the kit's cell library release (0.1.4): the first on sign-off's own
extraction of the 1.2 tile (rebuilt at a672b80, the release 1.2 layout), the others the ECO stage's
own reading of attempts A to D, each in a build folder of its own with the flow as it stood then.
Their overflow is the global route's after repair. D was dropped after a review
(runs/tile_kit_libraries.rst). The release_1_3 rows are the attempt at a release with C: its tile's
sign-off, and its top's ECO stage with the timing it started from and the violations its detailed
route still had when it was stopped. The default build row is the sign-off of the flow as it landed,
whose top failed only the record group (runs/release_1_3.rst). The second group of
tile_kit_libraries rows (E1 to G) are the ECO stage's own reading with the kit's libraries of
attempts on release 1.2's netlist, each in a build folder of its own, hold at the fast corner with
the kit's libraries; the top rows are the top built around those tiles, with and without the clock
trunks on Metal3 to Metal5: the first was stopped in its first detailed route (its DRC column is
the violation count then), the others are their ECO stage's own reading with the kit's libraries.
The release_1_3 rows are the release run's sign-off (runs/release_1_3.rst).
The speed_grade_165 rows are the 6.06 ns attempts (runs/speed_grade_165.rst): the ECO stage's own
reading with the kit's libraries, the global route's estimate ("gr") where a run stopped there, the
synthesis estimate for the restructured RTL, and in top 1's DRC column the violations of its first
detailed route. A commit names the flow that the run used, with its tile rebuilt from release 1.4's
RTL.
The repairs_1_5 row is the ECO stage's own reading at 6.06 ns with the kit's libraries of the top
laid out with the repaired RTL (runs/repairs_1_5.rst); at 6.45 ns it meets in every mode. The
release_1_5 rows are the release run's sign-off (runs/release_1_5.rst).
The antenna_strict rows give in the DRC column the markers of the stricter copy of the kit's
antenna deck on the merged GDS of each release, and the commit whose layout was checked.

Function runs that decided something are recorded beside them: ``bench_mutants.rst`` (the
testbench against the mutant flow).
