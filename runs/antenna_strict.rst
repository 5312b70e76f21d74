Antennas at the hard-block edges: the stricter deck on the merged GDS
=====================================================================

A net that crosses a tile's or an SRAM's edge is judged by sign-off's antenna group and by our
router only through the figures of the block's abstract. Those give the metal that a pin reaches on
each layer, summed, and lose where the router split a run with a bridge to a higher layer. The
kit's own antenna deck, which reads the real shapes, counts a net as protected as soon as any
diffusion joins it, on any layer, so it passes a gate whose driver arrives only through a metal
above the one being judged. ``make antenna-strict`` (``mk/antenna.mk``,
``scripts/check_antennas_strict.py``) therefore runs a stricter copy of the kit's deck on the
merged GDS of the tile (``$(TILE_FINAL)/dentil_tile.gds``) and of the top (``$(TOP_GDS)``), one
after the other, and writes the deck, the KLayout report, its log and a summary to
``$(BUILD)/antenna_strict/``.

The deck
--------

The script writes the copy into the build folder at each run from the kit's
``libs.tech/klayout/tech/drc/rule_decks/antenna.drc`` with the three edits of the sign-off notes
for ihp-sg13g2, and stops if any of them no longer matches exactly once:

=================================  ===============================  ===============================
item                               kit's deck                       stricter copy
=================================  ===============================  ===============================
net with a driver or diode         held to Ant.e (20,000) and       held to Ant.b (200) and Ant.d
                                   Ant.f (500)                      (20), like every other net
metal or via area of one layer     counted on a net with no         counted unless a diffusion
                                   diffusion on any layer           joins the net through that
                                                                    layer or those below it
rule values                        ``sg13g2_tech_default.json``     the same file, read from the
                                   beside the deck                  kit's folder
=================================  ===============================  ===============================

A layer's share is judged on the net as it stands when that layer is etched, and the shares add up
from Metal1 (vias from Via1). A driver that reaches the gate only through Metal4 therefore protects
nothing on Metal1 to Metal3.

The check accepts an Ant.b marker with a ratio of at most 220 against the limit of 200, because the
sign-off command's notes for this kit let that stand on this copy of the deck. Every other marker
fails the target, an Ant.d (via) marker at any ratio among them, and so does a run that could not
finish: klayout's exit code, an ``ERROR`` line in its log, a missing or unreadable report, a report
for another top cell, or any of the 31 rules missing from it (exit 2, against 1 for a violation).
The summary names the net at each marker from the routed DEF of the level, and of the tile inside
the top. It traces the gate's poly through its contact to the cell's input pin, and follows the net
up through the tile pin that it crosses. A gate inside an SRAM is named by the SRAM's instance only.

Results
-------

Release 1.0 was rebuilt on main at commit ``740b694``, and the 1.1 derivative was taken from main's
build once its top was final (commit ``6e3c418``). Each GDS was copied into our own build folder and
checked there with ``make antenna-strict OUTLINE=1.0`` and ``OUTLINE=1.1``, with 4 threads allowed.
KLayout used one core for nearly all of each run.

=======  =====  ==========  =======  ===========  ========  ===========
release  level  polygons    markers  worst ratio  run time  peak memory
=======  =====  ==========  =======  ===========  ========  ===========
1.0      tile   3,357,122   0        below 200    3.9 min   1.8 GB
1.0      top    68,694,257  0        below 200    15.3 min  2.9 GB
1.1      tile   3,306,939   0        below 200    4.7 min   1.8 GB
1.1      top    66,852,476  0        below 200    12.2 min  2.7 GB
=======  =====  ==========  =======  ===========  ========  ===========

The release 1.1 run (commit ``85d0d4a``) changed the top after that copy: its ECO added hold buffers
on the core inputs. Its top GDS from the release build was checked again with the same script,
outside make, with 4 threads allowed::

    rules run: 31, in 15.5 min with 4 threads allowed
    markers: 0 (one for each rule and each placement of its cell), at 0 gates
    ANTENNA STRICT PASS (0 gates accepted)

The release's tile is the one checked above (the tile did not change after commit ``6e3c418``). The
margin trial below was not repeated on the release top.

Release 1.2 (commit ``273143d``) was checked with ``make antenna-strict`` on its release build, with
4 threads allowed: no marker on the tile (4.5 min) or on the top (14.0 min), and nothing accepted
under the 220 allowance. Its top carries the two diodes that the first release 1.2 run called for
on ``g_strip[1].u_strip_stage.bist_pattern[9]`` (runs/release_1_2.rst); the stricter deck had not
been run on that first top.

No rule marked anything in either release, so nothing rests on the 220 allowance. The summary of
the release top closes with::

    rules run: 31, in 15.3 min with 4 threads allowed
    markers: 0 (one for each rule and each placement of its cell), at 0 gates
    ANTENNA STRICT PASS (0 gates accepted)

Margin
------

To see how close the nets come, we ran the same copy once more on each GDS with Ant.b lowered to
100 (a copy of the rule values given as ``drc_json_default``, not kept) and judged the reports with
the script. Most inputs near 200 are on nets inside one level, which the router's own check sees
whole. The nets across an edge come as close, and every one stays below the limit:

================================================  =========  ==========  =========  ==========
figure at the gate (stricter deck)                1.0 tile   1.0 top     1.1 tile   1.1 top
================================================  =========  ==========  =========  ==========
inputs at 100 or more                             152        1,682       122        1,376
inputs at 180 or more                             9          146         11         132
largest ratio                                     196.6      199.8       199.9      199.9
largest on a net across a tile edge               139.9      198.1       158.1      195.9
largest inside an SRAM                            ..         171.0       ..         199.2
largest on a tile's ``scan_in`` net               139.9      174.8       158.1      150.4
================================================  =========  ==========  =========  ==========

In the tile columns a net across an edge is one from the tile's own input pin. The nets of the
derivative's top that come nearest the limit across an edge are:

======================================================================  =====  ======================================
gate and net                                                            ratio  edge crossed
======================================================================  =====  ======================================
``u_config_ram_1.u_sram``, 7 um inside, by ``A_DIN[10]``                199.2  the SRAM's pin edge
``rebuffer5003`` A, ``net5003``                                         195.9  driven by ``u_tile_5/scan_out[0]``
``u_tile_1/input304`` A, ``west_data_in[5]``                            195.7  from ``u_tile_0/east_data_out[5]``
``rebuffer4994`` A, ``net4994``                                         195.1  driven by ``u_tile_3/scan_out[0]``
``u_tile_2`` to ``u_tile_5``, ``input304`` A, ``west_data_in[5]``       194.1  from the tile to the west
``u_tile_1/scan_in_buffer_1`` A, ``scan_in[1]``                         150.4  top net ``net11184``
======================================================================  =====  ======================================

A tile's ``scan_in`` reads differently in each tile, because the top's own wire to the pin counts
until the top's driver joins the net. In release 1.0 the tile alone reads 139.9 on ``scan_in[1]``
at ``hold43567``, which is exactly the cumulative ratio that the router writes into the tile's view
for that pin (``ANTENNAMAXAREACAR 139.94`` on Metal4). The 295 of the plan is the pin's Metal2 to
Metal4 summed over the gate, as the diode rule at the top reads it. The router split the Metal3 run
with Metal4 bridges, so the 145 um on the pin's side, which make the view's 29.28 um2 of Metal3, join
the gate only at Metal4, and at the Metal3 step the gate sees the last 64 um. In the top the driver
and the diode join the net by Metal4, and the same gate reads 125.9. So the tile's GDS alone is no bad
input for this deck. The derivative's tile buffers ``scan_in[1]`` at the pin (``scan_in_buffer_1``),
and that input reads under 100 there.

A layout that must fail
-----------------------

``scripts/antenna_case.py`` writes a small layout with the same receiver as ``scan_in[1]``
(``sg13g2_dlygate4sd2_1``) and the 29.28 um2 of Metal3 that the tile's view gives that pin, once with
no driver and once with a ``sg13g2_buf_1`` that joins the wire only through a Metal4 bridge::

    scripts/antenna_case.py --output build/antenna_case/antenna_case.gds
    scripts/check_antennas_strict.py --gds build/antenna_case/antenna_case.gds --top antenna_case \
        --out build/antenna_case/strict --threads 1

The check fails on both receivers, with exit code 1::

    markers: 20 (one for each rule and each placement of its cell), at 4 gates
      (0.595, 0.800) um, gate 0.0546 um2: Ant.b_Metal3 and 4 higher, ratio 273.7: FAIL
      (0.625, 2.765) um, gate 0.0546 um2: Ant.b_Metal3 and 4 higher, ratio 273.7: FAIL
      (0.595, 20.800) um, gate 0.0546 um2: Ant.b_Metal3 and 4 higher, ratio 273.7: FAIL
      (0.625, 22.765) um, gate 0.0546 um2: Ant.b_Metal3 and 4 higher, ratio 273.7: FAIL
    ANTENNA STRICT FAIL (4 gates not accepted, 0 accepted)

The kit's own deck on the same layout marks only the two gates of the receiver without a driver (10
markers, Ant.b_Metal3 to Ant.b_TopMetal2), and passes the one driven through Metal4. The same
report with its ratios edited to 210.5 passes as accepted, and the check stopped with exit 2 on a
missing layout, a missing kit deck, a wrong top cell, a report that is not XML and a report with no
rules.

What failed or went unchecked
-----------------------------

* The first run on release 1.0 lost its report: KLayout reads a relative report path from the
  layout's folder, could not write it there, printed ``ERROR: ... Unable to open file`` and still
  exited with 0. The check failed on the missing report. It now passes absolute paths and also
  fails on any ``ERROR`` line in the log.
* The check is not part of sign-off or of CI, since the top alone takes a quarter of an hour.
* The deck has no side-area rule, so the side-area figures of the tile's view
  (``ANTENNAPARTIALMETALSIDEAREA``) are judged by the router and sign-off only.
* The gate of a marker inside an SRAM is not traced to a pin. The runs at the real limits had none.
* The SRAM gate at 199.2 was located by its position only. It lies 7.1 um from ``A_DIN[10]`` and 7.2
  um from ``A_BIST_DIN[10]``, so either pin may lead to it.
