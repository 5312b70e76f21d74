Top after the merged flow changes
=================================

The corner parasitics, the ECO stage, the test signal trees and the top without blanket diodes
were developed apart on the first floorplan. Put together on the new floorplan, the top failed
three times before it closed. Each run below is a fresh ``make flow`` in its own build folder.

SRAM read capture
-----------------

The first run stopped in the ECO stage, which left 13 setup misses in ``func`` at the slow corner
(worst -0.157 ns after two rounds). Before the ECO the route stage read -0.205 ns on the read
path of ``u_out_buffer_0``::

    clkbuf_leaf_174_clk/X (sg13g2_buf_4)                  3.095 ^    SRAM clock pin
    u_out_buffer_0.u_sram/B_DOUT[30]      5.564           8.660 ^
    clkbuf_leaf_483_clk/X (sg13g2_buf_4)                  8.901 ^    capture clock (6.45 ns later)
                                                         -0.205      slack (VIOLATED)

The SRAM's clock came 0.64 ns after its captures' clock. The tree builder had given the SRAMs a
branch of their own, balanced on estimated wires that now carry the slow corner's capacitance and
the LEF's via resistance. No repair can move a clock pin, so the tree script now moves each SRAM's
clock pins to a new leaf buffer beside its captures' leaf buffers (``flow/top/sram_clocks.tcl``,
commit ``f5b5624``). The next run passed the ECO stage with setup +0.076 ns and hold +0.066 ns, and
every read capture lies within 0.22 ns of its SRAM's clock at the slow corner (``make
clock-report``, limit 0.3 ns).

Names sign-off could not read
-----------------------------

Sign-off's parasitics group then failed: "10 of 23528 loaded nets have no or partial parasitics",
the ten new SRAM clock nets. Each leaf buffer and its net had the same name, which a netlist cannot
hold. The buffers are now ``*_clock_leaf`` and their nets ``*_clock``.

Antennas at the tile's scan_in[1]
---------------------------------

Sign-off's antenna group failed two nets into ``u_tile_0`` and ``u_tile_1`` ``scan_in[1]`` at
ratios of 273 and 276 against 200 (``runs/top_hold_antennas.rst`` has the cause). Six diodes, one
beside each tile's ``scan_in[1]``, cleared it (commit ``c78f90a``).

========================  =========  =========  ===========  ========  =================
run (build folder)        setup      hold       ECO changes  antenna   sign-off groups
========================  =========  =========  ===========  ========  =================
integ, first              -0.157     +0.062     17 sized,    ..        not run
                                                6 added
integ, SRAM clocks        +0.076     +0.066     limits only  ..        parasitics failed
build, names fixed        +0.053     +0.067     1 path       fail (2)  slack, electrical
build, tile pin diodes    +0.155     +0.035     4 sized      pass      slack +0.158 ns,
                                                (limits)               hold +0.039 ns
========================  =========  =========  ===========  ========  =================

SRAM edges in the kit's DRC
---------------------------

The first whole sign-off of this top (run ``dentil_cgra`` in the main build, commit ``c78f90a``)
passed every group but DRC and the area goal. DRC found 620 markers of NW.b1 ("Min. PWell width
between NWell regions (different net) is 1.8 um") on the lines midway between back-to-back SRAMs,
such as (6823.74, 474.00): their N-wells reach the outlines, and the outlines stood 1 um apart.
They now stand 2 um apart (commit ``bc7d464``). The DRC of that layout (run ``cgra-drc-gap2``)
then found three markers of M1.e ("Min. space of Metal1 lines if at least one line is wider than
0.15 um and the parallel run is more than 1.0 um is 0.22 um"), each between a router wire on
Metal1 at y = 337.34 um and the wide Metal1 at the bottom edge of ``u_out_buffer_1`` at
y = 337.53 um. The router's own check does not hold that rule against a macro, so Metal1 is now
blocked for 1 um round every SRAM (commit ``e70e279``); the SRAM pins are on Metal2.

Setup and hold are the ECO stage's own figures at the slow and fast corners in ``func``, after its
repair; the last column is sign-off's (runs cgra-check5 and cgra-check6). Not run here: sign-off's
DRC, LVS and the rest, which the whole runs cover.
