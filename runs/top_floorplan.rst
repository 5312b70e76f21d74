Top floorplan at the specified utilization
==========================================

The first routed top (6,896.64 x 854.28 um, 5.89 mm2) filled only 32% of its free rows. Its die
height was set by the memory column at each end (configuration SRAM, a 74 um channel, four stream
buffers and three 30 um channels, 830.66 um), and most of the 196 um south strip under the tile
row was empty. The locked goal for the top's outline is 5,270,000 um2. The plan (Die and strips)
derives the smallest outline that the macros allow, about 6,768 x 771 um (5.22 mm2), and we laid
out three different arrangements near it. Each was judged at global route with the same netlist,
tile views and flow settings, from commit a23f50b with the column list and strip widths below.
Timing is the flow's own at the slow corner, hold at the fast corner.

What the first floorplan's cells told us
----------------------------------------

Binning the routed first top by region gave about 14,000 um2 of cells in each 30 um buffer
channel (the wrapper's pin registers, hold cells and repair buffers), 32,000 um2 in the 74 um
channel that the configuration SRAM shared with the lowest buffer, 88,000 um2 in the west strip,
127,000 um2 in the east strip (the stream-out queue, 40,000 um2, among them) and 194,000 um2 in
the south strip. A channel's rows were not full; what limits a channel is the number of nets that
leave it through its two ends.

Attempts
--------

1. Smallest outline. Configuration SRAM at the core bottom with its pins north, sharing a 32 um
   channel with the lowest buffer; buffers in facing pairs (rows 1 and 2 share 30 um, row 3 alone
   under the core top, 26 um); strips only as wide as the configuration SRAM plus a corridor of
   40 um (west) and 90 um (east); tile row at the core top. The first try without corridors
   (6,768.00 x 771.12 um, 5.219 mm2) overflowed on 14,258 gcell edges: the configuration SRAM
   reached under the end tiles, and the router counted 802 nets that had to cross a 10 um window
   between the SRAM's corner and tile 5 against 681 tracks. With the corridors the overflow
   stayed near 11,000, now at the mouths of the shared channels (up to 211% of what detailed
   routing can fill at the east end of the channel of rows 1 and 2). Not routable.
2. Registers at the pins. As attempt 1 with channels of 48, 40 and 28 um, lanes of 10 um at the
   die edges and corridors of 24 and 50 um, and every register that drives an SRAM input placed
   against its pin as the read captures are (1,190 registers), so that only their own inputs
   would leave the channels. The overflow rose to about 27,000, up to 408% in the middle of the
   west channel of rows 1 and 2, where 807 nets had to cross against 236 tracks: the registers'
   data, scan and clock nets fill the middle of the channel. The same outline without the pin
   registers overflowed on 4,576 edges and missed setup at global route by 0.104 ns. Wider
   shared channels (56, 50 and 28 um, 5.545 mm2) brought it to 2,325, and the column in its old
   order with narrower strips (5.622 mm2) to 2,613; both still crowded the east corner, where the
   configuration SRAM's read data met the stream-out logic.
3. Configuration SRAM pins south. The configuration SRAM stands at the core bottom over a 30 um
   channel of its own, with its pins south, so its 200 nets run along the bottom rows straight
   into the south strip, where the loader and the APB block are. The buffers stand above it in
   two facing pairs (rows 0 and 1, rows 2 and 3), each over one 46 um channel. The stream-out
   queue moved to a 70 um lane at the east edge, beside its ``m_axis`` pins and its buffers' read
   ports, and the corridors are 40 um. The first try shorted in 100 places on Metal4 where the
   configuration SRAM and the buffer above it stood back to back; 1 um between them cleared it.
   6,920.16 x 801.36 um, 5.546 mm2. Global route overflowed on 2,176 edges, the detailed router
   finished with no violation, and the flow's final timing met setup and hold.

=============  ============  ======  ======  ========  =========  =========  ==========
attempt        die (um)      mm2     rows    overflow  setup WNS  hold WNS   routed
                                     mm2     (edges)   (groute)   fast
=============  ============  ======  ======  ========  =========  =========  ==========
first top      6,896.64 x    5.889   1.286   261       +0.245     +0.093     0 DRC
               854.28
1              6,889.92 x    5.261   0.862   11,015    +0.228     +0.100     not tried
               763.56
2              6,854.40 x    5.441   1.034   26,997    +0.143     +0.100     not tried
               793.80
2, no pin      6,854.40 x    5.441   1.034   4,576     -0.104     +0.044     not tried
registers      793.80
3              6,920.16 x    5.546   1.125   2,176     -0.558     +0.069     0 DRC
               801.36
=============  ============  ======  ======  ========  =========  =========  ==========

The rows are those left after the macros' 4 um halos and the plain channels between tiles. The
setup figure of attempt 3 at global route is one reset recovery path from the core reset stage to
the stream-out registers at the east edge, through a chain of repair buffers; the routed and
extracted top met it (+0.089 ns setup, +0.055 ns hold at the flow's final stage, run of commit
a23f50b). Attempt 3's placed cells (380,000 um2) fill 34% of its rows, and the routed ones 37%.

Pictures
--------

``runs/images/top_floorplan_attempt_1.png``, ``_2.png`` and ``_3.png`` show each attempt after
its clock tree, drawn from its DEF at 4 um a pixel.

Decision
--------

Attempt 3 is the floorplan. The outline goal of 5.27 mm2 is missed by 0.28 mm2 (5%) after the
three attempts, and the top's utilization stays at 37% against 62%. The cause is the same for both:
the column's channels, not its SRAMs, set the die height, channels narrow enough for the goal did
not route, and with the height fixed by the column the south strip under the tile row is 158.76 um
tall for about 200,000 um2 of logic. Both are listed in ``signoff/pending`` with these figures.

Not checked here: sign-off's own timing and layout checks of each attempt (only attempt 3 goes on
to sign-off), and the detailed route of attempts 1 and 2, which were stopped at global route.
