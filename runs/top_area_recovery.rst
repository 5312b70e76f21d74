Area recovery: arrangements of the south strip
================================================

The top of release 1.1 fills 59.1% of its free rows against the specification's 62%. At 1.1's
418,357 um2 of cells, 62% needs no more than about 674,800 um2 of rows, and a 21-row south strip
with the 60 um east corridor leaves about 688,000 (61%), so the strip must lose two rows, or one
row and the corridor's extra 20 um. We took the 20-row strip with a 190-row tile (band 6, six logic
rows a PE, 748.80 x 718.20 um), since the 40 um corridor had failed on the stream-out nets in 1.1.
The causes are in ``runs/top_strip_demand.rst``. Each arrangement below comes from one of them and
was judged at global route before it went further.

All runs start from commit 1732d59 with the outline given on make's command line
(``TILE_BAND_ROWS=6 TILE_LOGIC_ROWS=6``), each in a build folder of its own, with the changes
named. Setup is the flow's reading at the slow corner and hold at the fast one; the routed figures
are the ECO stage's, in every mode with sign-off's libraries and corner parasitics.

The tile
--------

The 190-row tile routed and closed in its ECO at +0.014 ns setup and +0.063 ns hold. Sign-off's
``slack`` and ``electrical`` groups on it (run t20-slack) read +0.034 ns and +0.056 ns and failed
one item::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[2]

The stitching puts a buffer at each scan port, and the detailed-placement stage's setup repair had
taken ``scan_in_buffer_2`` out, leaving the port on a flop's scan input. Release 1.1's tile had lost
``scan_in_buffer_0`` the same way, but a hold cell later took its place. The scan port buffers are
now ``dont_touch`` from that stage on (``flow/tile/detail.tcl``), at every outline.

Arrangements at global route
----------------------------

=================================  ==========  ==========  ==========  ============  ==============
20-row strip, 60 um corridor       reference   A: layer    B: regions  D: east       A at 21 rows
unless named                                   capacities  in data-    region, 40
                                                           flow order  um corridor
=================================  ==========  ==========  ==========  ============  ==============
placement, HPWL (um)               ..          2,460,036   3,197,135   4,711,223     ..
global route, setup slow (ns)      +0.038      -0.725      ..          ..            -1.671
global route, hold fast (ns)       +0.060      +0.037      ..          ..            +0.060
die above routing capacity         4.6%        5.0%        ..          27.5%         4.1%
gcell edges over capacity (total)  34,799      25,983      ..          189,230       ..
clock spread, global route (ns)    0.63        0.70        ..          ..            3.30
detailed route                     0 after 30  0 after 11  not run     not run       not run
                                   passes,     passes,
                                   16 min      53 s
ECO, setup slow (ns)               +0.005      +0.037      ..          ..            ..
ECO, hold fast (ns)                +0.020      +0.023      ..          ..            ..
cells over free rows (routed)      63.5%       63.1%       ..          ..            ..
=================================  ==========  ==========  ==========  ============  ==============

Reference. The 20-row strip with 1.1's settings routes, but its global route puts up to 74 strip
nets on Metal1 and its detailed route needs 30 passes and 16 minutes, against 5 passes in 1.1.
Such a top is at the edge of routing: the 21-row top of the same commit lost its clock tree to
detours at global route (``runs/top_strip_demand.rst``).

A, layer capacities from detailed routing. Detailed routing filled up to 86% of Metal3 and 84% of
Metal5 across 1.1's strip and under a tenth of Metal1, where the global router held back 50% of
Metal3 and nothing of Metal1. A holds back 90% of Metal1 and 20% of Metal3 (Metal2 65%, Metal4 and
Metal5 15% as before). On the 20-row strip the global route reads worse on setup (-0.725 ns, before
the route stage's repair), since it now sees Metal1 full and overflows there (140% of its held
capacity), but the detailed router takes what the guides give: 11 passes and 53 seconds, against
30 passes and 16 minutes, and a 0.03 ns better ECO. The detailed route's own fill at the cut
x = 3,000 um is Metal3 155 and Metal5 154 of 180 tracks (86%), as in 1.1. On the 21-row strip A did
not help: the global route still sent the clock over the tiles (spread 3.30 ns) and Metal1
overflowed at 110%, so it was not carried further.

.. image:: images/top_strip_20_congestion.png
.. image:: images/top_strip_20_capacity_congestion.png

The first map is the reference, the second A; both gather at the channels' mouths and along the
strip, A's with 25% fewer edges over capacity.

.. image:: images/top_strip_20_capacity_groute.png

B, units in data-flow order. The BIST pattern's repair tree doubled its bus west of the middle
because its sources were spread, so B puts each strip stage in the eight rows under its own tile,
and the loader, BIST sequencer, array control and remap table round the clock pin, the core
registers east of them and the APB block by its pins, by inclusive regions for the global
placement (``odb::dbRegion_create`` with a group of each unit's cells), on top of A. Four tries:

* Regions over the whole strip stopped the global placement: the placer keeps every cell that is
  not in a region out of it, so the rest of the logic had 3,844% of the room left to it.
* Regions in the strip's upper eight and lower nine rows placed, but the legaliser stopped in the
  clock tree stage, since clock and repair buffers belong to no region and may not
  stand in one.
* The same regions removed after the global placement: the units kept their order, but the
  wirelength went from 2.46 to 6.88 mm of HPWL, the repair more than doubled the top's buffers
  (388,000 um2 of cells outside the units) and the global route ended with 56.6% of the die above
  capacity.
* Regions at about half the units' density, removed after the global placement: 3.20 mm of HPWL,
  30% more than A, because the SRAM wrappers' registers and the buffers were pushed out of the
  strip's middle. The clock tree stage then stopped in our SRAM clock script: every leaf buffer of
  ``u_out_buffer_2``'s read captures already drove eight sinks.

B never reached detailed routing, and its best try not global routing.

.. image:: images/top_strip_20_regions_placed.png

D, the east strip's units held in the east strip, 40 um corridor. On A, with the east corridor
back at 40 um (die 6,332.64 um wide, about 15,800 um2 fewer rows), a region kept stream out, the
collectors and the east SRAMs' wrapper registers east of the tile row, since 1.1's 40 um corridor
had failed on stream-out registers placed under tile 5. The same exclusion doubled the
wirelength (4.71 mm of HPWL), and the global route ended with overflow, 27.5% of the die
above capacity:

.. image:: images/top_strip_20_east_region_congestion.png

Decision
--------

Outline 1.2 is the 20-row strip with the 190-row tile, the 60 um east corridor and A's layer
capacities, set for that outline only (``TOP_ROUTING_ADJUSTMENT`` in the Makefile), so that 1.0 and
1.1 build as they were released. The regions of B and D were not kept. The 1.2 build with the
tile's scan port buffers kept routed in 6 passes, closed its ECO at +0.039 ns setup (``bist``
mode) and +0.032 ns hold, and fills 62.6% of its free rows (``make utilization-check``, which fails
on 1.1's routed top at 59.1% as it should). Its sign-off is in ``runs/release_1_2.rst``.

Not tried: an RTL change to the configuration SRAMs' write bus, which runs 64 bits wide to both
SRAMs while APB delivers 32 bits a write, and would take about 32 nets off every cut of the strip.
It would also take about 100 flops and their buffers out of the top, and the 20-row top's margin
over 62% is about 4,300 um2 of cells, so it was left for an outline that needs the tracks.
