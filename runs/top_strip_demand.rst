South strip: what fills its horizontal tracks
==============================================

Release 1.1's top fills 59.1% of its free rows against the specification's 62%, because its
22-row south strip is half empty (51.6%) and one row less did not route in the derivative trials
(runs/top_derivative_floorplan.rst). Before changing the arrangement we counted what runs along the
strip. Both tops below were built from commit 1732d59 (release 1.1's settings) with build/ empty:
the 22-row top of release 1.1, and a 21-row top on a 189-row tile (band 9, logic rows 5) given by
``TILE_BAND_ROWS`` and ``TILE_LOGIC_ROWS`` on make's command line, in a build folder of its own
(run strip-21).

``scripts/strip_demand.tcl`` (``make strip-demand``) reads the global route guides of the top and
counts, every 50 um along the tile row, the nets that cross that vertical cut on each horizontal
layer inside the strip. A net that repair buffers have cut into pieces counts in the group of the
register or port that drives it, traced back through the repeaters, and a net from combinational
logic counts in the group of the register that it reaches. The same cuts were counted on the
routed wires of release 1.1's DEF, to see what detailed routing achieves.

Demand and supply
-----------------

The 22-row strip is 83.16 um tall, 198 tracks on each of Metal1, Metal3 and Metal5 at 0.42 um.
The 21-row strip has 189.

================  ============  =======  =======  =======  =================================
cut (x, um)       route         Metal1   Metal3   Metal5   nets crossing, all horizontal
================  ============  =======  =======  =======  =================================
2,000             22, global    43       142      182      367
3,000             22, global    73       169      177      419
3,000             21, global    86       170      175      431
2,500             22, detailed  17       171      158      346
3,000             22, detailed  14       148      167      329
4,000             22, detailed  14       171      149      334
================  ============  =======  =======  =======  =================================

Detailed routing fills up to 86% of the Metal3 and 84% of the Metal5 tracks across the 22-row
strip and leaves Metal1 to the cells' pins (at most 17 nets). The global router was given Metal3
at half its tracks (``set_global_routing_layer_adjustment Metal3 0.5``) and Metal1 at all of them,
so it routed 43 to 86 strip nets along Metal1 that detailed routing must move, and believed Metal3
full at 99 nets, where detailed routing later put 171. Its picture of the strip was therefore far
more crowded than the real one: 84% of Metal3 in use and 16,120 gcell edges over capacity.

The groups at the cut at x = 3,000 um (global route), and their share of all crossings summed over
the cuts:

=========================================  =========  =========  ================
net group                                  22 rows    21 rows    share, 22 rows
=========================================  =========  =========  ================
configuration SRAM read data               55         71         18%
configuration SRAM write data and address  90         97         22%
configuration word to the strip stages     74         67         16%
BIST pattern and signature fails           60         65         14%
APB and core registers                     43         34         6%
scan enable, test mode and clocks          16         15         5%
strip stages, array control, remap         21         9          6%
others (mostly repair chains)              60         73         13%
=========================================  =========  =========  ================

The configuration SRAMs are the largest user. Both sit at the foot of the end columns, while the
loader that reads and writes them stands in the south strip, so each SRAM's 64 read bits and its
64 write bits with the address run half the strip, and the rewritten word runs back the whole of it
to the six strip stages. 110 of these nets are longer than 1,000 um in the 21-row top. The BIST
pattern is a 32-bit bus but crosses the cuts west of the middle 55 to 86 times: the repair built
its fan-out to the six strip stages as parallel branches, since the BIST sequencer's cells are
spread from x = 1,568 to 3,890 um and the core registers from 2,099 to 4,115 um (placed 1.1 top).
The strip stages themselves stand under their tiles.

Where the 21-row top struggles
------------------------------

At this commit the 21-row top routes. Its global route ends with 30,789 gcell edges over capacity,
and the congestion map shows them along the whole strip and at the mouth of every channel between
tiles, where nets climb the channels to run on Metal5 over the tiles:

.. image:: images/top_strip_21_congestion.png

The detailed router started from 13,186 violations (Metal2 shorts 4,733, Metal5 shorts 3,905 and
Metal2 spacing 1,455, the Metal2 ones round the cells' pins where global routing had used Metal1),
had 167 after its third pass (117 on Metal5, in the strip between x = 1,500 and 4,000 um and over
the east strip near x = 5,500 um), a handful for six more passes and none at the end, after
67 seconds on four threads. The 50 violations
of the earlier 21-row trial (commit b38b9f4, 40 um east corridor, before the tile's port drivers
were sized) did not come back.

Timing is what the 21-row top lost. The global router detoured nets out of the strip, the clock's
among them: ``clknet_8_2_0_clk``, a branch of the top's tree between x = 1,220 and 2,655 um, went up
the channel between tiles 1 and 2 onto Metal5 and came back, 2,333 um of wire and 0.74 pF. At global
route the tree's spread over the block rose from 0.48 to 2.51 ns and its latest sink to 4.48 ns,
and setup read -1.19 ns on the reset's recovery paths (a chain of 20 repair buffers to
``u_core_regs``). The ECO took setup from -1.585 to -0.033 ns and left one endpoint missing.

.. image:: images/top_strip_21_groute.png

What follows
------------

* The global router's layer capacities are far from what detailed routing achieves in the strip:
  Metal3 is under-counted by about a third and Metal1 over-counted. The detours that this causes
  cost timing more than the tracks themselves do.
* The configuration SRAMs' buses, the configuration word and the BIST pattern are three quarters
  of the long nets, and the BIST pattern's branches double its bus where its sources are spread.
* The derivative keeps the 60 um east corridor (1.1) for the stream-out nets; the 40 um corridor
  was lost to the stream-out registers that the placer put under tile 5.

The arrangements tried on these causes are in ``runs/top_area_recovery.rst``.

Not run: the 21-row top was not taken to GDS or sign-off.
