Tile routing
============

This run takes the tile from placement to a routed, filled and checked database with its GDS and
routed timing views (``make final-tile check-tile``). Four things changed against tile_05: the
outline was frozen wider, the scan chains were stitched, the layout flow got its own SDC, and two
stages were added (``11_route`` and ``final``).

Outline
-------

Run tile_05 ended at 365,553 um2 of cells after the clock tree, repair and hold buffers, which is
76.7% of the 742.08 um outline, against the 68% the specification asks of a tile. The outline is now
frozen at that routed area over 0.68, for the fixed height of 168 rows: 846.72 x 635.04 um. The
routed tile of this run holds 364,241 um2, 67.7% of its core.

The wider outline adds no horizontal tracks across a vertical cut, since those are set by the rows,
so it does not by itself relieve Metal3. It lengthens every east-west wire by 14%, which the bypass
hop pays for below.

Scan chains
-----------

``stitch.tcl`` runs after global placement. Chain k takes a quarter of the control band's 112 flops
and then PE row k, walked in 20 um upright strips, so each chain has 594 flops. The RTL ties every
scan output low from one tie cell; the tie goes and each port gets its own buffer from the last flop,
and each scan input a buffer at its port. The first whole sign-off run found ``scan_in[3]`` reaching
its flop with no buffer, before the input buffers were added::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[3]

Layout SDC
----------

``constraints/dentil_tile_flow.sdc`` is the functional clock with ``scan_en`` and ``test_mode`` left
free, so that placement and repair see the scan paths and hold repair pads them. It also holds the
feedthrough capture (``west_ft_in``, ``east_ft_in``) 0.3 ns tighter than its budget, for the reason
below. Sign-off times each mode with its own SDC and the real budget.

Global route overflows, the detailed route closes
-------------------------------------------------

With the slices in their planned order the global route overflowed about 6,400 tracks, 4,600 of
them on Metal3. Two slice orders with the register file west of the operands were tried to shorten
its read wires, and both raised the Metal3 demand (116,387 to 127,061 and 132,549 tracks), because
the result then has to run back west to be written, so the order stayed. Lowering the Metal2
adjustment from 0.65 to 0.50 halved Metal2's overflow (2,617 to 1,423 tracks).

The crossing count tells why the overflow stays. About 1,450 nets cross any vertical cut between
x = 140 and 620 um, against 1,512 Metal3 tracks in the tile's height, less the 15% the global
router holds back. Most are the link inputs, which feed both the operand selects in the west and
the output registers in the east, the feedthroughs, and the multiplier's own wires.

The detailed router nevertheless finished with no violations, in 77 s on 8 threads:

::

    Metal3          139977        115514           82.52%             4 /  0 / 4772
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1539927 um.

Timing
------

On the first routed tile, setup missed by 0.375 ns in our extraction and by 0.448 ns in sign-off
(run tile-full-1, 29 endpoints). Every failing path started at a feedthrough input and ended at an
operand or output register, for example ``east_ft_in[14]`` into ``g_row[0].u_pe.operand_a[14]``,
which crosses the whole tile. On placed wires these paths had met with 0.4 ns to spare. Routing
around the crowded Metal3 and hold padding on the input side took that away, and repair on the
routed wires closed only half of it. Holding the feedthrough capture 0.3 ns tighter in the layout
flow lets placement and the tree's repair keep those paths short. A clock 0.1 ns faster for the whole
flow was tried as well and was far worse: it missed its own 6.35 ns clock by 1.27 ns after routing.

=========================================  ===========  ==========  ===========  ==========
run                                        setup WNS    setup TNS   hold WNS     cell area
=========================================  ===========  ==========  ===========  ==========
first route, flow's extraction             -0.375 ns    -2.31 ns    +0.060 ns    365,491
first route, sign-off (tile-full-1)        -0.448 ns    -3.59 ns    +0.076 ns    365,491
tight feedthrough capture, flow            +0.066 ns    0           +0.051 ns    364,241
tight feedthrough capture, sign-off        +0.110 ns    0           +0.053 ns    364,241
=========================================  ===========  ==========  ===========  ==========

The sign-off figures of the last row come from ``signoff run --only slack,electrical,gatesim`` (run
tile-slack-2), which passed all three groups. The worst setup path is now a multiplier path
(``g_row[1].u_pe.operand_a[3]`` to ``product[27]``).

Checks
------

``make check-tile`` runs ``flow/tile/check.tcl`` on the routed database in each mode. It fails on
timing gaps (unconstrained endpoints, unclocked registers, ports without budgets, loops), a
constraint that matches nothing, an unplaced or loose macro, an open supply pin, a net without wire
or with open wire, a rule violation of the router, or negative slack that ``signoff/pending`` does
not list. All three modes pass. It was seen to fail on an SDC with a 5.5 ns clock (setup -0.622 ns,
no pending row) and a constraint on an unknown port.

Run times with 6 threads (8 for routing): the whole tile from synthesis to GDS and views takes
2.5 minutes, of which detailed routing is 77 s.

Not checked here: crosstalk, the antenna rule beyond the router's own check (sign-off's antenna group
passed on the first routed tile), and the shift and BIST modes in the flow's own repair.
