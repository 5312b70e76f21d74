Tile port timing against sign-off
=================================

Our layout check of the routed tile read its worst path, ``west_data_out[4]``, at -0.005 ns at the
slow corner, where sign-off read the same path at +0.109 ns. Both time the output budget from the
clock arrival at a register near the mean arrival (``at_mean_arrival`` of sign-off's helper), and
both launched the path at 2.691 against 2.675 ns. The budget counted from 1.386 ns in our check and
from 1.485 ns in sign-off.

Cause
-----

Sign-off times every mode and corner in an OpenSTA session of its own, with one corner's SPEF, and
reads the SDC after the parasitics. Its helper takes the mean of the registers' clock arrivals
(midway between early and late) at that corner and gives the rising-edge register nearest it as
``-reference_pin``. OpenSTA then counts an output's setup budget from that register's late arrival,
and its hold budget from the early one, with no reconvergence credit. The release run's slow
session picked ``g_row[3].u_pe.contexts[2][34]`` and counted from its late arrival::

    0.0776    0.0020    7.9346 ^ g_row[3].u_pe.contexts[2][34]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                       -0.2000    7.7346   clock uncertainty
                        0.0000    7.7346   clock reconvergence pessimism
                       -4.9500    2.7846   output external delay

The router's timer treats the reference register like a capturing one. It counts the setup budget
from the register's early arrival, derated by 0.95, and adds the reconvergence credit of the clock
path that the launch shares with it. Our check picked ``g_row[1].u_pe.contexts[2][28]``, which
arrives at 1.349 ns early and 1.491 ns late, and timed the budget from 1.349 + 0.038 = 1.386 ns::

    1.3486    7.7986   clock network delay (propagated)
   -0.2000    7.5986   clock uncertainty
    0.0376    7.6362   clock reconvergence pessimism
   -4.9500    2.6862   output external delay

So nearly all of the 0.10 ns is the side of the arrival, not the register. The two picks differ
because our extraction reads about 3% more wire capacitance, and the registers near the mean lie
within a picosecond of each other. Read with sign-off's own slow SPEF, our pick rule below gives
1.485 ns and +0.1094 ns on ``west_data_out[4]``, the same as sign-off. The flow's stages differed
further, since they load both corners in one mode and the helper then picks one register for both,
and the ECO stage read the constraints before any extraction.

The flow also hid a margin. Every stage timed the output budgets 0.1 ns tighter than sign-off, so
the repairs drove those paths 0.1 ns further than asked. Once the stages read the budgets as
sign-off does, that margin is gone, and the ports are closed to the repairs' own margins (0.05 ns
at global route and route, 0.02 ns in the ECO).

Fix
---

``flow/parasitics.tcl`` gives each scene a mode of its own (``define_scene_modes``) and reads each
mode's constraints again once the tree is built (``read_port_budgets``). For every clock it picks
the reference register at that scene alone, by sign-off's rule, and while the SDC is read it turns
each delay with ``-reference_pin`` into a delay against the clock's edge with the register's late
arrival added on ``-max`` and its early arrival on ``-min``. The SDC files are unchanged, so
sign-off reads exactly what it read before. The clock tree, global route (on the routed wires),
route (on an extraction before the repair and again for the report), ECO (on its first extraction)
and layout check stages all use it. Each prints the register and arrivals it counted from::

    port budgets of clk at slow: g_row[0].u_pe.contexts[0][50]$_DFFE_PN0P_/CLK, late 1.496 ns, early 1.353 ns

Most of the tile's output ports were driven by ``sg13g2_buf_1`` (329 of 340), mostly placed beside
their source and driving a wire across the tile (up to 154 fF). After the tree, ``flow/tile/cts.tcl``
now gives each output's buffer, and a register that feeds one, the smallest size of its kind that
drives at most 20 fF for each unit of drive, before the stage's repair. Cells are never made
smaller, the slices' firm registers keep their size, and the inputs' buffers keep theirs. This
sized 27 buffers to ``buf_2``, 130 to ``buf_4`` and 102 to ``buf_8``, and 60 registers to
``sg13g2_sdfrbpq_2``. The outputs' buffers are then set dont_touch, as the inputs' already were. A
first build without that ended with 290 of them at ``buf_1`` again, because the later repairs had
taken 243 of the sized buffers back down where their paths had slack.

A trial that sized at global route on the routed loads, and also sized each input's buffer that
feeds an output's buffer, did worse (sign-off +0.017 ns setup, +0.040 ns hold at fast). The faster
feedthroughs took hold delay cells at the fast corner (two ``sg13g2_dlygate4sd3_1`` on
``west_ft_out[28]``, 1.4 ns at the slow corner), and an earlier variant of it left one router
violation that the ECO could not clear.

Results
-------

The tile was rebuilt from placement on outline 1.0 with ``TILE_THREADS=4 TILE_ROUTE_THREADS=4``
(``make OUTLINE=1.0 final-tile check-tile``, placement kept from the release build, since the
changed scripts do not act before the tree). Sign-off ran ``--only timing`` on the release tile
(run base-timing) and on the rebuilt one (run ports-timing). Setup
is at the slow corner and hold at the fast corner, ``func`` mode.

===============================================  ==============  ==============  ============  ===========
layout and reading                               reference (ns)  west_data_out   setup WNS     hold WNS
                                                 at slow         [4] (ns)        (ns)          fast (ns)
===============================================  ==============  ==============  ============  ===========
release tile, our check before                   1.386           -0.005          -0.005        +0.060
release tile, sign-off                           1.485           +0.109          +0.109        +0.055
release tile, our check with the new budgets     1.491           +0.100          +0.100        +0.060
rebuilt tile, our check                          1.496           +0.232          +0.007        +0.081
rebuilt tile, sign-off                           1.489           +0.237          +0.024        +0.077
===============================================  ==============  ==============  ============  ===========

The release tile's figures are the release build (6 threads, 8 for the router). On the rebuilt
tile our check and sign-off agree within 5 ps on ``west_data_out[4]``, 4 ps on hold and 7 ps on
their slow reference. Every check mode and corner passes without the ``setup_tile`` row of
``signoff/pending``, and sign-off's timing groups pass (8 of 8). The worst setup paths now differ
in kind. Sign-off's is the feedthrough ``west_ft_out[12]`` (+0.024 ns, two hold delay cells ahead of
an input's ``buf_2``), which our check reads at +0.019 ns. Our check's is the register path into
``g_row[2].u_pe.out_west[8]`` (+0.007 ns), which sign-off reads at +0.029 ns, because our extraction
gives about 3% more wire capacitance (runs/flow_signoff_correlation.rst). Of the 336 outputs'
buffers, 259 are ``buf_2`` or larger and 77 stay ``buf_1`` below 20 fF.

The tile's setup margin in sign-off fell from +0.109 to +0.024 ns, which is the hidden margin
above: the ports are now closed to the repairs' margins, and the ECO repaired 36 ends that the
route stage left (152 cells sized, 91 added). The placed cell area at the route stage is 371,399 um2
against 367,937 um2 in the release build, and the global route's overflow 5,884 tracks against
6,354. The build is deterministic at 4 threads: the step without dont_touch, built twice, gave the
same ECO report cell by cell.

Not run
-------

Outline 1.1 was not built. Nothing in the change depends on the logic rows, but its tile has not
been laid out or timed with it. The whole sign-off of the tile, the top's flow and checks, the
tile's views at the top, the flat timing and the equivalence check were not run on the rebuilt
tile. The router's repair on extracted wires still reads nominal wires at both corners.
