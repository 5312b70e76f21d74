Top: hold padding into the SRAMs, and antenna diodes at the tile pins
=====================================================================

The routed top (``runs/top_routing.rst``) carried two large groups of cells that did no logic
work: 1,421 hold cells, 1,216 of them on SRAM inputs, and 1,525 antenna diodes, 1,524 of them
placed by script beside every tile input and every gate that a tile drives. This record finds the
cause of each. The hold padding stays as it is, because no clock arrangement that we tried needed
fewer cells. The blanket diodes are gone, because the tile's abstract carries the antenna figures
that the router needs.

Every run below starts from the top's placement of commit ``0185552`` and goes through
``10_final`` with our own extraction, one run at a time on the top's 4 threads (about 25 s each).

Hold into the SRAMs
-------------------

An SRAM input must be held far longer after the clock edge than a flop's input. From the kit's
Liberty views (clock slew 0.1 ns, data slew 0.05 ns, the worse of rise and fall):

====================================================  =========  =========
item                                                  slow (ns)  fast (ns)
====================================================  =========  =========
hold of ``A_DIN``, ``A_BM`` (256x32 two-port)         1.03       0.38
hold of ``A_DIN``, ``A_BM`` (256x64 one-port)         1.04       0.39
hold of ``*_ADDR``                                    0.89       0.38
hold of ``*_MEN``, ``*_WEN``, ``*_REN``               0.42-0.46  0.20-0.23
pin register clock to ``Q`` (``sg13g2_sdfrbpq_1``)    0.33       0.14
``sg13g2_dlygate4sd3_1``                              0.58       0.26
====================================================  =========  =========

The tree lines the SRAMs up with the top's registers, as the plan asks. After the tree, before
any repair, the top's registers arrive at 2.038 to 2.379 ns and the SRAM clock pins at 2.039 to
2.324 ns at the slow corner (0.949 to 1.185 and 0.952 to 1.156 ns at the fast one, early to
late, with derates). So nothing is skewed against the SRAMs, and their inputs miss hold by about
the difference between the two lines above. The worst path after the tree, slow corner, with the
clock tree's buffers left out::

       0.000    2.046 ^ u_out_buffer_0.write_mask_pin[9]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.326    2.372 ^ u_out_buffer_0.write_mask_pin[9]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       0.000    2.372 ^ u_out_buffer_0.u_sram/A_BM[9] (RM_IHPSG13_2P_256x32_c2_bm_bist)
                2.372   data arrival time

       0.000    2.307 ^ u_out_buffer_0.u_sram/A_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
       0.050    2.357   clock uncertainty
      -0.156    2.201   clock reconvergence pessimism
       0.948    3.149   library hold time
                3.149   data required time
               -0.777   slack (VIOLATED)

The same path misses by 0.274 ns at the fast corner. The routed top (``10_final`` of commit
``0185552``, extracted) keeps that picture, early to late arrival with derates:

==============================================  ===============  ===============
sinks                                           slow (ns)        fast (ns)
==============================================  ===============  ===============
SRAM clock pins (18)                            1.940 - 2.240    0.844 - 1.001
registers that drive SRAM inputs (806)          1.913 - 2.363    0.844 - 1.032
==============================================  ===============  ===============

Over all SRAM inputs the worst misses before repair are -0.78 ns (mask), -0.74 ns (data) and -0.55
ns (address) at the slow corner, and -0.35, -0.32 and -0.26 ns at the fast one. Hold repair after
the tree found 749 endpoints and added 1,285 cells, global routing 136 more. It already uses delay
cells (1,334 of the 1,421 are ``sg13g2_dlygate4sd*``). 552 SRAM inputs carry two cells and 114 carry
one. The fast corner sets that count: an input needs up to 0.35 ns there plus the 0.1 ns margin, and
one ``sg13g2_dlygate4sd3_1`` gives 0.26 ns.

We tried to make the clock do part of the work:

* each SRAM clock pin one level up the tree (on the net that feeds its leaf buffer), which clocks
  the SRAMs about 0.15 ns early at the slow corner and 0.05 ns at the fast one,
* a clock buffer (``sg13g2_buf_2``), or two or three in series, in front of the pin registers on
  each of their 231 leaf nets, which clocks them later,
* both together,
* a latency of -0.2 ns on the SRAM clock pins and their read captures, built by the tree itself,
* the data and mask pin registers placed in the rows against the SRAM pins and fixed, as the read
  captures are,
* a hold margin of 0.05 ns instead of 0.1 ns.

===============================  ==========  =====  =====  ==========  ========  =========  =========  ======
arrangement                      hold cells  SRAMs  other  clock bufs  cell um2  hold slow  hold fast  spread
===============================  ==========  =====  =====  ==========  ========  =========  =========  ======
as built (kept)                  1,421       1,216  205    696         411,510   +0.104     +0.054     0.466
hold margin 0.05 ns              1,411       1,220  191    696         411,014   +0.094     +0.057     0.435
SRAM clock pins one level up     1,407       1,193  214    696         410,669   +0.108     +0.036     0.571
pin registers one buffer later   1,389       1,145  244    927         412,377   +0.071     +0.043     0.596
pin registers two buffers later  1,472       1,055  417    1,158       414,759   +0.056     +0.052     0.723
SRAMs up, registers two later    1,354       945    409    1,158       412,945   +0.080     +0.035     0.846
SRAMs up, registers three later  1,372       774    598    1,389       415,068   +0.091     +0.072     0.912
SRAMs, captures -0.2 ns          1,794       1,204  590    727         420,547   +0.014     +0.013     0.668
registers at the SRAM pins       2,052       1,594  458    642         416,252   +0.099     +0.038     0.893
===============================  ==========  =====  =====  ==========  ========  =========  =========  ======

"SRAMs" counts the hold cells on SRAM inputs and "other" those on every other endpoint, most of them
the pin registers' own data inputs. Spread is the top flow's figure over the whole block at the slow
corner, with derates (the cap of 0.7 ns is judged without them). Cell area is the top's standard
cells without fill.

No arrangement saves cells. A pin register clocked later needs the padding at its own input instead,
where the paths from the stream, collector and loader registers are short: its data inputs have only
0.16 ns of hold slack at the fast corner before repair, and its scan inputs 0.09 ns. Clocking the
SRAMs earlier is bounded by the skew cap, since the block's clock already spreads 0.49 ns of the 0.7
ns at the slow corner (``make clock-report``), and the 0.15 ns that fits there is only 0.05 ns at
the fast corner that sets the count. The clock buffers that these arrangements add also outnumber
the hold cells that they save. The tree's own latency (the -0.2 ns run) moved the read captures
early with the SRAMs, and their loads then needed 385 more hold cells while setup failed. Pin
registers fixed at the pins lost the wire that the placer had given them, crowded the channels and
failed setup by 1.66 ns, and the detailed route took 11 minutes instead of 6 s. A margin of 0.05 ns
changes the count by ten cells, so the 0.1 ns that the top's routing record found necessary stays.

Antenna diodes at the tile pins
-------------------------------

The diodes were added on the grounds that the tile's abstract has no antenna figures. It has.
The router writes them into the abstract from the routed tile, and the clip keeps them: each of
the 390 input pins has its gate area (``ANTENNAGATEAREA``, 0.11 to 1.45 um2, with
``ANTENNAMODEL OXIDE1``), each of the 340 output pins the diffusion of its driver
(``ANTENNADIFFAREA``, 0.71 to 2.83 um2), and every pin the partial areas and cumulative ratios of
the tile's own wire to its gates. We summed the cells' LEF figures over each pin's net in the
tile's routed DEF, and all 730 pins agree with the abstract. The router's check at the top uses
them: its verbose report for ``u_tile_0/west_data_in[33]`` counts a cumulative ratio of 125 at
the tile pin on Metal4, the tile's own part, with the driver's diffusion behind it.

So the script that placed the diodes is removed, and the top's router checks and repairs antennas
where a net needs it (``repair_antennas`` after global routing, and up to three rounds after
detailed routing). The clip of the abstract now stops if a signal pin has no figures; a copy of
the abstract with the gate area of ``config_data[37]`` deleted stopped it.

=====================================================  ===============  ===============
routed top                                              with diodes      without
=====================================================  ===============  ===============
antenna cells                                           1,525            3
antenna violations after global routing, repaired       1                1
bridges the detailed router added for antennas          294              380
router's antenna check after detailed routing           0                0
sign-off ``antenna`` (check on the routed wires)        pass             pass
stricter copy of the kit's antenna deck on the GDS      not run          no marker
cell area without fill (um2)                            411,510          401,694
hold cells (on SRAM inputs)                             1,421 (1,216)    1,434 (1,205)
global route overflow, after repair (tracks)            261              261
wire length (um)                                        2,772,435        2,736,245
=====================================================  ===============  ===============

The detailed router now repairs more nets with bridges (a jump to a higher layer near the gate),
and its run took about the same 8 s. The router's lines are in ``tools/log_excerpts.rst``.

Sign-off's antenna group reads the routed DEF with the LEF figures, so it sees no more than our
router does. The kit's own antenna deck counts a net as protected when a driver's diffusion
joins it on any layer, even one above the layer being judged, so it passes most of what a missing
diode would cause. We therefore ran the stricter copy of that deck from the sign-off notes, which
counts a diode only on the layers that join it, on the top's GDS without the diodes: 19 minutes
on 3 threads, and no marker in any category (``Ant.a`` to ``Ant.i``). The same deck, on a small
test layout with a 1,000 um2 Metal1 plate on one inverter's input and no diode, marked it on
every layer from Metal1 to TopMetal2.

Figures
-------

Sign-off's groups on the routed top without the diodes (``--only slack,electrical,antenna,routing``
and ``--only placement --record``, in ``build/signoff/cgra-slack`` and ``cgra-placement``), against
the last whole run of the top with them (``runs/signoff_whole.rst``):

=======================================  ==================  ==================
figure                                   with diodes         without
=======================================  ==================  ==================
setup slack, every mode and corner       +0.218 ns           +0.231 ns
hold slack, every mode and corner        +0.057 ns           +0.055 ns
cell area (um2)                          411,510             401,694
wire length (um)                         2,772,440           2,736,200
antenna, routing, electrical             pass                pass
=======================================  ==================  ==================

The worst hold is still on the SRAM inputs, at every corner::

    hold/func/slow_1p08V_125C: 0.12161 ns, u_out_buffer_0.write_data_pin[1]$_DFF_P_/Q to
        u_out_buffer_0.u_sram/A_DIN[1]
    hold/func/typ_1p20V_25C: 0.097675 ns, u_out_buffer_0.read_address_pin[3]$_DFF_P_/Q to
        u_out_buffer_0.u_sram/B_ADDR[3]
    hold/func/fast_1p32V_m40C: 0.054665 ns, u_config_ram_1.data_pin[29]$_DFF_P_/Q to
        u_config_ram_1.u_sram/A_DIN[29]

The cell area moved by more than 2%, so it was recorded again in ``runs/signoff.csv``. Our own
checks of the routed top pass as well: ``make check-top`` in every mode, and ``make flat-checks``
with setup +0.094 ns and hold +0.040 ns (fast) across both levels, insertion 2.547 ns and skew
0.493 ns at the slow corner (1.134 and 0.232 ns at the fast one), and every read capture within
0.1 ns of its SRAM. ``make equiv-top`` proves the routed netlist equal to the RTL.

What failed or went unchecked
-----------------------------

* The stricter antenna deck was run on the GDS without diodes only, not on the one before.
  It is not part of sign-off, and the deck file is not kept in the project.
* Sign-off's DRC group was started on the new layout and stopped after 32 minutes, because it
  would not have ended before this work had to: one of its six parts of the extra rules had
  finished with no marker, and the main rules had not started. LVS was not run. Only the diodes
  and the detailed route changed, and the router's own check and sign-off's routing group found
  no violation.
* The clock arrangements were judged on our own timing at ``10_final``; none went to sign-off.
* The whole sign-off of the top was not run again, so power and IR drop are the figures of the
  last whole run, and ``runs/signoff.csv`` holds the new cell area beside them.

Later: the tile's scan_in[1]
----------------------------

On the re-laid top (commit ``f5b5624`` and after), sign-off's antenna group failed two nets::

    fail nets: 2 nets break an antenna rule: net11289 on Metal3 at u_tile_0/scan_in[1] (ratio
    273.22, at most 200.00), net11305 on Metal3 at u_tile_1/scan_in[1] (ratio 276.34, at most
    200.00)

Almost all of that ratio is the tile's own: its view gives ``scan_in[1]`` 29.28 um2 of Metal3
over a gate of 0.1092 um2, 268 times, and the router's check passed the net. The top now puts a
diode beside every tile input whose own metal uses more than half of the ratio of 200
(``flow/top/tile_diodes.tcl``); that is ``scan_in[1]`` on each of the six tiles. With them the
antenna group passes (run ``cgra-check6``: setup +0.158 ns, hold +0.039 ns on the same flow).
