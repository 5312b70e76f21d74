Derivative outline: height of the tile row
==========================================

Release 1.0's top is 6,920.16 x 801.36 um and its cells fill 37% of its free rows, because the
memory column at each end sets the die height while the 168-row tile row leaves a 42-row south
strip under it. The derivative (plan, Derivative outline) keeps the memory column and gives the
tile the rows that the south strip does not need. We laid out three heights of the south strip
on the same RTL, column list and flow, judged each top at global route and then routed it. The
tiles were built with ``make OUTLINE=1.1`` at commit b38b9f4, the 21- and 19-row trials with
``TILE_BAND_ROWS`` and ``TILE_LOGIC_ROWS`` given on make's command line, each in a build folder
of its own. Timing is the flow's own (slow corner for setup, fast for hold), and the routed
figures are the ECO stage's reading in every mode with sign-off's libraries and corner
parasitics.

Tile
----

Each PE gets its logic rows under slice 0, and the width follows from the routed cell area at
68% (1.0's placed tile has slices 0 to 16 at about 73%, the upper slices at 60% and the band at
43%, so the spare rows go next to the low slices).

============================ =============== =============== ===============
                             1.0 (168 rows)  22-row strip    19-row strip
============================ =============== =============== ===============
band, logic rows a PE        8, 0            8, 5            7, 6
outline (um)                 846.72 x 635.04 756.48 x 710.64 744.96 x 721.98
global route, setup slow     -0.342 ns       -0.314 ns       -0.218 ns
global route, hold fast      +0.038 ns       +0.015 ns       +0.045 ns
die above routing capacity   56%             41%             42%
routed, setup (ECO reading)  +0.017 ns       +0.016 ns       +0.035 ns
routed, hold fast            +0.063 ns       +0.071 ns       ..
============================ =============== =============== ===============

The tile itself routes better in the derivative than in 1.0: the share of the die that asks for
more than detailed routing can fill falls from 56% to 41%, and no gcell edge is short of free
tracks (826 in 1.0). Sign-off's whole run of the 22-row tile (run d1-tile) passed every group but
``record``, which needs the first ``--record`` run of the new name: setup +0.128 ns, hold +0.083 ns.
The 21-row strip's tile (band 9, logic 5, 752.64 x 714.42 um) read -0.298 ns at global route and
+0.041 ns after the ECO.

Top
---

=============================== =============== =============== =============== ===============
                                1.0             22-row strip    21-row strip    19-row strip
=============================== =============== =============== =============== ===============
die (um)                        6,920.16 x      6,378.72 x      6,355.68 x      6,309.60 x
                                801.36          801.36          801.36          801.36
die area (um2)                  5,545,539       5,111,651       5,093,188       5,056,261
south strip rows of cells (um2) 783,385         350,760         331,567         293,704
global route, setup slow        +0.016 ns       -0.641 ns       -0.254 ns       +0.104 ns
global route, hold fast         +0.044 ns       +0.055 ns       +0.063 ns       +0.067 ns
congested gcells (report)       1,244           8,067           9,534           8,240
die above capacity              0.3%            2.8%            3.8%            5.3%
detailed route                  0 violations    0 after 4       50 after 13     74 after 8
                                                iterations      iterations,     rounds and 31
                                                (2 min)         stopped at      antenna faults,
                                                                17 min          flow failed
routed, setup slow (ECO)        +0.181 ns       +0.041 ns       ..              ..
routed, hold fast (ECO)         +0.063 ns       +0.026 ns       ..              ..
cells over free rows            37%             60.8%           62.5% (est.)    about 66% (est.)
=============================== =============== =============== =============== ===============

The congestion of every derivative sits in the south strip, spread along it from x = 1,500 to
5,250 um, on horizontal edges: 8,067 congested gcells in the 22-row top against 1,244 in 1.0,
where the east corridor was the tightest place. The nets in the report are the tiles' south
buses, the stream-out queue's wires to array control, scan enable branches and repair buffers.
The 22-row strip still routes in four iterations; one row less doubles the detailed router's
work and leaves it oscillating between 36 and 96 violations, and three rows less fail.

The worst path of the 22-row top at global route, -0.641 ns, ran from the stream-out queue's
``output_room[3]`` at the east end of the strip to ``u_array_control.pending_half`` through a
``sg13g2_buf_2`` that the repair left driving 0.436 pF (1.28 ns). The route stage's repair on the
extracted wires took it back; the routed top met setup at +0.041 ns in every mode.

The utilization figures of the 21- and 19-row tops are estimates: the routed 22-row top's cells
(420,083 um2) over their free rows. Pictures at global route, supplies hidden:

.. image:: images/top_derivative_strip_22.png
.. image:: images/top_derivative_strip_21.png
.. image:: images/top_derivative_strip_19.png

East corridor
-------------

The tile was then rebuilt with its port drivers sized for their loads (runs/tile_port_timing.rst),
which changed its timing views and so the top's synthesis and placement. The same 22-row top then
routed only after more than 20 iterations, and its ECO left setup at -0.311 ns (30 endpoints): the
``m_axis_tready`` fan-out to the stream-out output registers, some of which the placer had put in
the south strip under tile 5, ran through a ``sg13g2_buf_2`` driving 1,928 um of wire
(0.249 pF, 0.73 ns). The tightest area of its global route was the window where the south strip
meets the east corridor (x = 5,500 um, y under 115 um, 165% of what detailed routing can fill):
with the strip only 83 um tall, the nets between the east strip (stream out, collectors, output
buffers, the configuration SRAM's read data) and the south strip pass a window of 40 x 83 um,
against 40 x 159 um in 1.0. We widened the east corridor, a setting of the outline
(``TOP_EAST_CORRIDOR``), and judged two widths on the same tile (commit fd5c077 with the width
changed):

==================================  ================  ================  ================
east corridor                       40 um             60 um             80 um
==================================  ================  ================  ================
die (um)                            6,378.72          6,398.88          6,418.56
global route, setup slow            -0.093 ns         -0.003 ns         +0.027 ns
die above capacity                  2.9%              1.8%              3.9%
tightest area                       the east window   under tile 2      under tile 2
detailed route                      0 after more      0 after 3         0 after 4
                                    than 20           iterations        iterations
ECO, setup slow                     -0.311 ns         +0.159 ns         +0.030 ns
ECO, hold fast                      +0.066 ns         +0.045 ns         +0.009 ns
layout check, every mode            failed (ECO)      pass              setup -0.017 ns
==================================  ================  ================  ================

The derivative takes the 60 um corridor. The die grows by 20.16 um to 6,398.88 x 801.36 um, still
under the goal.

Decision
--------

The derivative keeps the 22-row south strip and a 188-row tile (8-row band, five logic rows a
PE), with a 60 um east corridor: die 6,398.88 x 801.36 um, under the 5,270,000 um2 goal. The 62% point lies at the 21-row strip, which did not route,
so the utilization stays listed under ``utilization_top``.

Not run: the 21-row top was stopped in detailed routing and the 19-row top failed there, so
neither has an ECO, a GDS or sign-off; neither of their tiles went to sign-off.
