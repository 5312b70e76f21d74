Top clock tree, routing and GDS
===============================

The top now goes on from placement to a routed database and a GDS in four more stages, each one
restartable from its own database (``make gds-top image-routed-top``; the runs below read frozen
copies of the tile's views, named v0 and v1):

* ``7_cts`` builds the trees of ``clk`` and ``pclk``, reads the constraints again with propagated
  clocks and repairs setup and hold with the slow and fast views loaded together.
* ``8_groute`` puts an antenna diode beside every tile input and every gate a tile drives, routes
  globally on Metal1 to Metal5, repairs on the routed wires and repairs antennas.
* ``9_route`` routes in detail, repairs antennas, adds filler cells (no decap cells) and stops
  unless the router reports no violation.
* ``10_final`` writes the DEF, the netlist and the SPEF of both corners. KLayout then merges the
  GDS of the cells, the SRAMs and the tile (``scripts/merge_gds.py``).

Timing is in the ``func`` mode with 5% OCV and the specification's uncertainty. The runs up to G
read the tile's first views (v0: an early abstract and ideal-clock Liberty), the later ones the
routed tile's views (v1), whose Liberty carries the tile's own clock tree.

The floorplan had to change
---------------------------

The first global route, with the configuration SRAMs in the middle of the south strip as planned,
did not finish. Under tiles 2 and 3 the strip keeps only a 40 um channel above the SRAMs, and every
net along the strip has to pass there. The router found 985 nets that must cross the edge of the
area from (2592.0, 122.4) to (3369.6, 172.8) um over ``u_config_ram_0`` and ``u_tile_2``, against
304 tracks, and up to 359% of what detailed routing can fill near (2980.8, 172.8) um (its lines are
in ``tools/log_excerpts.rst``).

We moved each configuration SRAM under a buffer stack, into a corner of the die, still flipped so
that its pins face north (run B). The strip under the tiles is then free for logic and wires, but
the corners crowded: the channel between a configuration SRAM and the lowest buffer holds both
macros' pin registers. The memory column now sets the die height, with a 74 um shared channel
(run C). Three smaller findings took the overflow the rest of the way:

* A single tie cell held RESET_B of hundreds of flops without reset, and the placer's own repair
  had turned that constant into a fanout tree of 15 buffers across the strips. Each load gets its
  own tie cell ahead of global placement now (run D).
* The stream-out queue (about 40,000 um2) had no room beside the collectors and sat in the
  south-east corner, so its wires climbed the 90 um collector column. The east column is 180 um
  wide now (run E).
* Registers of one stream buffer spilled into the channel below, and their wires ran up the
  9.6 um margin west of the stack. A 10.08 um lane now runs along the die edge (run F).

========  =============================================  =================  ========
run       change                                         overflow           tightest
========  =============================================  =================  ========
A         planned floorplan (6,786 x 830 um)             20,808 (GRT-0116)  359%
B         configuration SRAMs in the corners             3,785              136%
C         memory column sets the height (854.28 um)      1,917              132%
D         a tie cell for each load                       1,402              120%
E         east column 180 um                             57                 89%
F         10 um lane at the die edges                    56                 92%
final     v1 views and the repairs below                 336                99%
========  =============================================  =================  ========

Overflow counts the tracks over the held-back capacity (0.65 on Metal2, 0.5 on Metal3, 0.15
above), and "tightest" is the fullest area against what detailed routing can fill. The final
route ends with ``Overflow: 336 tracks on 239 gcell edges, 0 edges short of tracks``, nearly all
of it in the south-east corner channel, and the route after the repairs sums to 378 there.
Detailed routing then closed with no violation. So the strict figure is not zero, and we started
detailed routing on it.

The tile's abstract blocked its own pins
----------------------------------------

The first detailed route left 1,116 shorts, every one at a south pin of a tile on Metal2::

    violation type: Short
        srcs: net:net11362 inst:u_tile_0
        bbox = (825.0200, 196.3400) - (825.2200, 197.5600) on Layer Metal2

The tile's LEF (v0 and v1 alike, ``write_abstract_lef -bloat_occupied_layers``) covers Metal1 to
Metal4 with one rectangle from ``0 -0.22`` to ``846.72 635.26``, the extent of the Metal1 rails.
Above Metal1 that overhang lies across the way into every south pin. The tile's GDS shows what
really reaches past the outline on Metal2 to Metal4: the via stacks under nine of the supply
stripes. ``scripts/clip_abstract.py`` therefore writes a copy for the top's layout, with the
blanket clipped to the outline, the nine stacks kept and a window opened around each edge pin in
which the tile's real shapes stand as obstructions.

==============================================================  =================
tile abstract read by the router                                 violations left
==============================================================  =================
as released (v0)                                                 1,116 shorts
clipped to the outline, every stripe end kept (v1)               144
clipped, only the stripe ends that the GDS has                   24 (spacing at 4 pins a tile)
clipped, with windows around the pins                            0
==============================================================  =================

The 24 spacing markers sat beside four pins of each tile (``config_data[37]``,
``config_data[44]``, ``bist_pattern[18]``, ``bist_signature[29]``) against the blanket, where
the GDS has no metal within 1.5 um of the pin. The clip has since moved into the tile's own view
(``make views-tile``), so the top's layout and its sign-off read one and the same LEF.

Clock tree
----------

The builder treats each tile's clock pin as a sink that stands for the tile's own tree, whose delay
it takes from ``max_clock_tree_path`` in the tile's Liberty (v1: 1.03 to 1.52 ns at the slow
corner, by input slew). It therefore drives the tile pins earlier by that much and lines the top's
registers and SRAMs up with the tiles' registers, not with their pins. We checked this on a
scratch copy of the v0 view with 1.45 ns set there: the tile pins moved from 1.75 ns to 0.67 to
0.89 ns, the top's registers stayed near 2.4 ns. A hand-built trunk with taps per tile and delay
towards the top's flops would do the same by hand and needs rebuilding for every new tile view, so
we let the builder read the view. Leaves drive at most eight sinks, skew is bounded at 0.15 ns and no
useful skew. ``pclk`` gets its own tree of 15 buffers (428 ps).

::

    [INFO CTS-0018]     Created 619 clock buffers.

The builder reports latencies of 1173.3 to 2331.9 ps and 1158.7 ps of skew
(``tools/log_excerpts.rst``). That skew counts the tile pins as plain sinks. ``flow/top/clock_report.tcl`` measures
each sink with the timer, and the block-wide figures add the tile's tree as its view gives it
(``report_clock_latency -include_internal_latency``). At ``10_final``, extracted, with derates:

==================================================  ===============  ===============  =====
figure                                              slow             fast             limit
==================================================  ===============  ===============  =====
block pin to tile clock pins                        1.055 - 1.238    0.460 - 0.565    2.8
adjacent tile clock pins, largest difference        0.040            0.040            0.15
top registers                                       1.955 - 2.449    0.845 - 1.075
SRAM clock pins                                     1.949 - 2.289    0.845 - 1.015
read capture flop against its SRAM, largest         0.107            0.073            0.3
insertion to any register or SRAM, tiles included   2.449            1.075            5.1
spread over the whole block, tiles included         0.500            0.230            0.7
==================================================  ===============  ===============  =====

Timing closure
--------------

Hold into the SRAM inputs (-0.81 ns at the slow corner once the tree stood) took 1,301 hold
buffers at ``7_cts`` with the 0.1 ns margin. Our own timing met at every stage, but the first
sign-off run of the routed top missed setup by 0.535 ns::

    fail setup/func/slow_1p08V_125C: -0.53525 ns (at least 0),
        u_config_ram_1.read_data[23]$_DFF_P_/Q to u_config_loader.config_data[23]$_DFF_P_/D

       Cap      Slew     Delay
     151.0859    0.9567    0.9092    4.3756 ^ rebuffer7929/X (sg13g2_buf_1)
     148.5645    0.9396    1.0292    5.4048 ^ rebuffer7930/X (sg13g2_buf_1)
     161.8486    1.0224    1.0713    6.4761 ^ rebuffer7931/X (sg13g2_buf_1)

Setup repair had sized the read data's 3.5 mm way from the east corner to the loader down to a
chain of ``sg13g2_buf_1``, each driving 150 fF with 1 ns edges. Our extraction read the same path
at +0.024 ns. Sign-off's slow corner reads about 11% more wire, and on such edges that made half a
nanosecond. Margins on setup repair (0.3 ns after the tree, 0.2 ns at global route) were not
enough (-0.414 ns on the next layout). Leaving ``sg13g2_buf_1`` out of every repair was. The same
sign-off runs also found ``rst_n``, and later ``s_axis_tlast``, without a port buffer, and one SRAM
enable over its 0.595 ns slew limit. ``rst_n`` now gets its own buffer, every buffer at a port is
kept as it is, and electrical repair keeps 20% of each slew and load limit in hand.

=============================================  ===========  ==========  ==============
sign-off ``--only slack,electrical``           setup WNS    hold WNS    electrical
=============================================  ===========  ==========  ==============
first routed top                               -0.535 ns    +0.019 ns   rst_n unbuffered
repair margins 0.3 / 0.2 ns                    -0.414 ns    +0.052 ns   pass
no ``sg13g2_buf_1``                            +0.267 ns    +0.043 ns   2 misses
port buffers kept, 20% slew margin (final)     +0.223 ns    +0.051 ns   pass
=============================================  ===========  ==========  ==============

Stages of the final run
-----------------------

Our own figures, on estimated wires up to ``9_route`` and on the extraction at ``10_final``.
Area is the top's standard cells, diodes included, fill and macros not.

=====================  =========  =========  =========  =========  ========  ===  ========
stage                  setup WNS  setup TNS  hold slow  hold fast  overflow  DRC  area um2
=====================  =========  =========  =========  =========  ========  ===  ========
6_placed (ideal)       +0.39      0          -0.70      ..         ..        ..   370,499
tree, before repair    +0.199     0          -0.814     -0.350     ..        ..   ..
7_cts                  +0.198     0          +0.158     +0.100     ..        ..   399,426
8_groute, unrepaired   +0.149     0          -0.035     -0.109     336       ..   ..
8_groute               +0.149     0          +0.172     +0.098     378       ..   413,718
9_route                +0.146     0          +0.172     +0.098     ..        0    413,718
10_final               +0.213     0          +0.149     +0.055     ..        ..   413,718
=====================  =========  =========  =========  =========  ========  ===  ========

The top's cells fill 32% of the 1.29 mm2 of rows left free by the macros. The 1,525 antenna cells
are the 1,524 tile-edge diodes and one from the repair. The check afterwards finds no antenna
violation at either routing stage.

Runtime
-------

A clean run from synthesis to GDS, 4 threads:

=========================  ======
stage                      s
=========================  ======
synthesis                  1.4
1_floorplan                8.0
2_scan to 5_stitch         2.6
6_placed                   1.6
7_cts                      6.5
8_groute                   8.0
9_route                    8.5
10_final                   2.7
GDS merge                  6.6
total                      46
=========================  ======

The run is
deterministic: a second run from scratch wrote the same ``10_final.def``.

What failed or went unchecked
-----------------------------

* Global routing ends 336 tracks over the held-back capacity in the south-east corner channel
  (no gcell edge short of tracks, detailed routing clean). It moved between 56 and 378 with small
  changes to the repairs.
* The platform's extraction rules hold one process model, so ``10_final_slow.spef`` and
  ``10_final_fast.spef`` are the same extraction. Our slow-corner figures therefore read about 11%
  less wire than sign-off's, which is why the setup repair keeps extra margin.
* Within this run only ``--only slack,electrical`` of sign-off was run, on the top's Liberty view
  of the tile. Since then the clip has moved into the tile's own view, the equivalence checker has
  proved ``10_final.v`` equal to the RTL, flat timing across both levels has met in every mode at
  both corners, and the whole sign-off of the top has passed (``runs/signoff_whole.rst``). The
  stricter antenna deck of the kit was not run.
