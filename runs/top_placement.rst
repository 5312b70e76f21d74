Top placement at 6.45 ns
========================

The first placements of ``dentil_cgra`` on its planned floorplan: six tiles in one row with
20.16 um channels, the stream buffers stacked in the west and east strips, the configuration
SRAMs in the south strip with ``clk`` and ``rst_n`` between them. Timing is at the slow corner with
ideal clocks, 5% OCV and 0.2 ns (``clk``) and 0.6 ns (``pclk``) setup uncertainty, in the ``func``
mode. Scan flops replace every flop of the top and the eight top chains are stitched.

Runs A to D rest on a timing view of the tile that had its pins but no arcs, because the tile's
Liberty did not exist yet, so paths into and out of the tiles were not timed there. Run E reads
the tile's own slow view.

Runs
----

=====  ===============================================  =========  ========  ========
run    change                                           setup WNS  TNS       hold WNS
=====  ===============================================  =========  ========  ========
A      first placement, scratch tile abstract           -0.74 ns   -4.67 ns  -0.67 ns
B      read capture registers fixed at the SRAM pins    -0.58 ns   -2.12 ns  -0.67 ns
C      tile LEF from the tile flow (742.08 um wide)     -1.96 ns   -2.50 ns  -0.68 ns
D      setup repair after detailed placement            +0.38 ns   0.00 ns   -0.70 ns
E      tile timing view from the tile flow              +0.38 ns   0.00 ns   -0.69 ns
=====  ===============================================  =========  ========  ========

Run A: SRAM read data
---------------------

Besides the stream-in paths below, the SRAM read captures missed by up to 0.18 ns. The placer had
pulled the capture registers away from their SRAM towards the logic that reads them, so the data
output drove 0.15 pF of wire::

    5.446  5.446 ^ u_config_ram_1.u_sram/A_DOUT[48] (RM_IHPSG13_1P_256x64_c2_bm_bist)
    0.161  5.607 v rebuffer1972/Y (sg13g2_inv_4)
    0.369  5.976 ^ rebuffer1973/Y (sg13g2_inv_4)
           6.029   arrival at u_config_ram_1.read_data[48]$_DFF_P_/D
          -0.183   slack (VIOLATED)

The access time alone is 5.45 ns of the 6.25 ns left after uncertainty, so there is no room for
wire. Each register whose D pin is on an SRAM data output is now placed by script in the row next
to its pin and fixed before global placement (``flow/top/sram_registers.tcl``); a configuration
SRAM's 64 outputs are 12 um apart, so its registers take two rows. Run B has no SRAM path in the
worst list.

Run C: wire-bound stream logic
------------------------------

With the tile's own LEF the row moved 5 um and the placer spread the stream-out queue differently.
Its worst path was sizing and wire, not logic depth::

    0.438  0.438 v u_stream_out.queue_tail[1]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
    1.000  3.703 ^ rebuffer4281/Y (sg13g2_inv_1)         0.167 pF
    1.563  5.266 v _15388_/Y (sg13g2_a22oi_1)            0.134 pF
    2.146  7.411 ^ _15390_/Y (sg13g2_o21ai_1)            0.129 pF
          -1.955   slack (VIOLATED)

Single-drive cells were driving several hundred micrometres. Placement ended with electrical repair
only, so the fix was a setup repair and a second legalization after detailed placement (run D).
Setup then closes with 0.38 ns, and the worst paths are the SRAM read captures, which is the
margin the plan expects for them.

Run E: the tile's timing view
-----------------------------

With the tile's view read, the early sign-off found 68 unconstrained endpoints at
``u_tile_4/east_ft_in``. They are driven by ``u_tile_5/west_ft_out``, which inside the tile is a
wire from ``east_data_in``, tied low at the top. The view has no logic function, so the constant
stops at the tile. The constraints now set ``u_tile_5/west_ft_out`` to 0, with that reason beside
it, and the constrained check passes. Setup is unchanged at +0.38 ns. The paths that cross a tile
edge all meet, the closest being the reset into ``u_tile_5`` (+0.56 ns against the tile's 3.0 ns
input budget) and the links and feedthroughs (+1.3 ns and more).

What remains
------------

* Hold reads -0.70 ns into the SRAM data and mask inputs, whose hold time is about 0.9 ns. With
  ideal clocks this means little; it is repaired once the clock tree exists.
* The core reset stage drives every reset pin of the top, 5.3 mm wide, through 30 buffers: 5.87 ns
  against 5.995 ns required (recovery), 0.13 ns to spare before the tree.
* The stream-in paths from ``s_axis_tvalid`` (2.9 ns of input budget, then 15 to 20 levels to
  ``u_stream_in.final_by_count``) and the stream-out tail decode now meet only through repair.
* The clock tree, routing, IR drop, the fast corner and the ``bist`` and ``shift`` modes were not
  timed here. The early sign-off reads all three modes, and its ``sdc`` check still fails, because
  no port budget in the limits covers the clocks, resets and test pins in any mode, nor the scan
  ports outside ``shift`` and the stream and APB ports inside it.
