Tile clock tree and global route
================================

Two new stages after placement (``make cts-tile groute-tile``), both timed with the slow and the fast
library loaded in one session. ``9_cts`` builds the tree with leaves of at most eight registers and
a skew bound of 0.15 ns, which leaves 50 ps of the 0.2 ns budget for the routed wires and spends
none on timing. The SDC is then read again with the tree built, so the port budgets count from the
mean arrival at the registers, and setup (0.1 ns margin) and hold (0.05 ns margin, both corners) are
repaired. ``10_groute`` routes on Metal1 to Metal4 with 0.65 held back on Metal2 and 0.15 on Metal3
and Metal4, repairs on the routed wires, routes again and adds antenna diodes.

Hold repair turned port buffers into delay cells
------------------------------------------------

The first tree met setup at +0.104 ns and missed hold at the fast corner by 84 ps, on link and
feedthrough inputs (-0.30 ns of input budget). Both repairs ended with every check met, but once
legalized the worst setup was -0.116 ns (-0.177 ns with a second setup pass). Hold repair had made the port buffer of
``west_ft_in[49]`` a delay cell, and legalization moved that cell to its port, where it then drove
the wire across the tile:

::

     1    0.078    0.411    0.616    5.762 v input359/X (sg13g2_dlygate4sd2_1)
     ...
                                    -0.116   slack (VIOLATED)

The port buffers now have ``set_dont_touch`` before repair, so hold padding goes behind them. Setup
then held at +0.059 ns with 255 hold buffers.

The tree
--------

::

    [INFO CTS-0016]     Fanout distribution for the current clock = 3:1, 4:3, 5:3, 6:11, 7:32, 8:257..

The tree builder reports latencies of 1402.7 to 1448.8 ps, 46.0 ps of skew and 42,880 um of wire
(its line is in ``tools/log_excerpts.rst``).

385 buffers, 8 to 10 levels; the first clock gate is reached 1.17 ns before the last register. The
latency reports include the 5% early and late derates, which by themselves make about 0.14 ns of the
spread at the slow corner.

================================ ================ ================
figure                           slow             fast
================================ ================ ================
tree arrivals, no derates        1.403 - 1.449    not reported
latency with derates, 9_cts      1.291 - 1.521    0.580 - 0.734
spread with derates, 9_cts       0.230 ns         0.154 ns
latency with derates, 10_groute  1.384 - 1.823    0.621 - 0.843
spread with derates, 10_groute   0.438 ns         0.223 ns
================================ ================ ================

Timing
------

======================= ============ ============ ============ ============ ============
stage                   setup WNS    setup TNS    hold WNS     hold WNS     cell area
                        slow         slow         slow         fast         um2
======================= ============ ============ ============ ============ ============
8_placed (ideal clock)  +0.242 ns    0            +0.288 ns    +0.030 ns    348,786
tree, before repair     +0.104 ns    0            +0.081 ns    -0.084 ns
9_cts                   +0.059 ns    0            +0.156 ns    +0.050 ns    358,043
10_groute, unrepaired   -1.744 ns    -45.73 ns    +0.137 ns    +0.009 ns    358,103
10_groute               -0.380 ns    -4.59 ns     +0.225 ns    -0.013 ns    365,553
======================= ============ ============ ============ ============ ============

The fast corner meets setup everywhere (+0.742 ns at 10_groute, ``west_data_out[53]``).

Global route overflows
----------------------

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2           38106         30903           81.10%             0 /  3 / 368
    Metal3          124267        110122           88.62%             3 /  0 / 2200
    Metal4          112317         57213           50.94%             0 /  2 / 55

The router adds that 61% of the die asks for more than detailed routing can fill, up to 137% near
(475.2, 216.0) um (``tools/log_excerpts.rst``).

Overflow is 2,623 tracks on gcell edges, 2,200 of them on Metal3. After the repair on routed wires
the second route reports 2,677 tracks over 115% and up to 141%, around the same spot. The slices run
east to west, so the datapath wires are horizontal, and with signals held below Metal5 only Metal3
carries them (Metal1 adds 4,916 more). Metal4 is half empty. The tightest gcell, x = 475 um
(0.63 of the width) in slice 5 of PE 1, lies in the output register columns beside the
accumulator. Unrepaired, detours load single gates far beyond their placement estimate
(``_18099_``, an ``o21ai_1``, drives 0.196 pF at a 2.9 ns slew, -1.744 ns). Repair on the routes
recovers most of it, but the final reroute moves wires again. The worst path is now the feedthrough
capture ``east_ft_in[3]`` into ``g_row[0].u_pe.operand_b[3]``. The clock routes also detour: the
slow late latency rises by 0.30 ns to 1.82 ns, over the 1.8 ns budget with derates.

This cannot be closed at this stage. The placement has to give the horizontal wires room, either
by placement density and routability in the crowded band or by the slice plan. Detailed routing
(``11_route``) was not attempted.

Run times with 6 threads: ``9_cts`` 7 s, ``10_groute`` 26 s (global route 17 s, incremental 6 s).

Not checked: the tree's own arrivals without derates at the fast corner, clock slew at the typical
corner, extracted parasitics, the shift and BIST modes (only the functional SDC is timed), the
equivalence of the repaired netlists (setup repair rebuilt about 520 cones of logic at each stage),
and detailed routing.
