Tile timing on the kit's cell libraries
=======================================

Sign-off and our layout checks time the cells with the flow platform's copies of the standard-cell
Liberty (release 0.1.3). The kit installs release 0.1.4, whose pin capacitance ranges are wider,
so every late load reads heavier, and a chip team will time the block with it. Release 1.2 signed
off the tile at +0.047 ns, but the hand-off views read back with the kit's libraries gave
-0.179 ns on a multiplier path. This record finds where the tile's time goes on both releases,
which stage of our flow saw a lighter load than sign-off, and what was tried for release 1.3.

Paths by class on the 1.2 tile
------------------------------

``make tile-path-classes`` (``scripts/tile_path_classes.tcl``) times the routed tile at the slow
corner in the ``func`` mode with the port budgets at sign-off's reference arrival, lists every
endpoint under +0.2 ns and sorts it into a class by its ends. For the worst path of each class it
splits the delay into the start's arrival (clock and clock to output), logic cells, hold delay
cells and wires, and gives the longest wire between two pins on the path. The figures below are
the 1.2 tile rebuilt at commit ``a672b80`` (the release 1.2 layout, with only checks and documents
changed since), on sign-off's own slow SPEF.

========================== ======== ========= ========= ======== ======== ====== ======= ==========
class                      release  endpoints worst     start    cells    stages delay   longest
                                    < 0.2 ns  slack ns  arrival  ns                cells   wire um
                                                        ns                         ns
========================== ======== ========= ========= ======== ======== ====== ======= ==========
multiplier S0 to S1        0.1.3    6         +0.118    2.076    5.271    28     0       65
multiplier S0 to S1        0.1.4    56        -0.100    2.106    5.467    28     0       65
other registers (ALU S1)   0.1.4    63        -0.035    2.165    5.360    32     0       297
accumulate S1 to S2        0.1.4    2         +0.098    2.227    5.154    28     0       234
signature ports            0.1.3    15        +0.047    2.435    0.288    3      1.131   400
signature ports            0.1.4    15        +0.035    2.464    0.288    3      1.136   400
link and feedthrough ports 0.1.3    5         +0.065    3.166    0.630    3      1.243   199
link and feedthrough ports 0.1.4    19        +0.058    3.190    0.635    3      1.244   199
========================== ======== ========= ========= ======== ======== ====== ======= ==========

Wires add less than 0.03 ns to the register paths; the time is in the cells and in the loads they
drive. The multiplier's worst path (``g_row[3].u_pe.operand_a[1]`` to ``product[23]``) is 28
cells deep and its longest wire is 65 um, so the slice placement of the operand and product
registers does not stretch it: the 0.22 ns between the two releases is all in the cells
(5.271 against 5.467 ns), where the kit's heavier pin loads slow every stage a little. On our own
extraction the same path reads +0.039 ns and -0.179 ns, 0.08 ns below sign-off's reading, which is
the extractor difference that ``flow_signoff_correlation.rst`` measured.

The port paths are different. Two hold delay cells carry 1.13 ns of the signature path (at
``bist_signature[32]``, a ``sg13g2_dlygate4sd3_1`` of 0.83 ns behind a 0.58 ns input slew, and a
``sg13g2_dlygate4sd2_1``), and two more carry 1.24 ns of the feedthrough ``east_data_in[17]`` to
``west_ft_out[17]``::

    Fanout  Cap    Slew   Delay  Time   Description
        4   0.090  0.575  0.748  2.435 ^ g_row[2].u_pe.signature[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
        1   0.003  0.059  0.825  3.260 ^ hold42466/X (sg13g2_dlygate4sd3_1)
        1   0.006  0.056  0.318  3.578 ^ hold42467/X (sg13g2_dlygate4sd2_1)
        1   0.003  0.034  0.141  3.719 ^ hold42505/X (sg13g2_buf_4)
        1   0.014  0.098  0.147  3.866 ^ output410/X (sg13g2_buf_1)
                                  3.913   data required time
                                  0.047   slack (MET)

Which repair saw a lighter load
-------------------------------

Each stage repairs on its own view of the wires and with the kit's libraries, except the ECO, which
reads sign-off's. The same path classes on the stage databases of the 1.2 tile:

================================================= =========== ========== =============
view of the 1.2 tile                              worst slack multiplier what it reads
================================================= =========== ========== =============
clock tree stage, placement estimate              -0.082      ..         0.1.4, 1.12 C
global route stage, its own estimate after repair -0.934      ..         0.1.4, 1.12 C
route stage, its repair's nominal extraction      -0.046      -0.030     0.1.4, 1.00 C
route database on our slow extraction             -0.273      -0.212     0.1.4, 1.12 C
route database on our slow extraction             -0.127      +0.010     0.1.3, 1.12 C
ECO stage after repair (what it judged)           +0.039      +0.039     0.1.3, 1.12 C
ECO database on our slow extraction               -0.179      -0.179     0.1.4, 1.12 C
================================================= =========== ========== =============

Two stages read a lighter load than sign-off. The route stage's repair extracts once with the
kit's nominal rules and times both corners on it, so it saw 12% less wire capacitance than the slow
corner's: 0.18 ns on the multiplier (-0.030 against -0.212 ns on the same database), and it ended
its rounds short of its own target. The ECO stage, which closes the tile, judged only with the
platform's release 0.1.3, whose pin loads are lighter (0.0227 against 0.0249 pF of pins on
``operand_a[3]`` in the correlation record): 0.22 ns on the multiplier. It closed the tile to
+0.039 ns on 0.1.3 and left -0.179 ns on 0.1.4. The route stage's repair also priced speed
against area and stopped where 1% of the period was worth 2.5% of area, and the global route
stage read 0.93 ns short on its pessimistic estimate.

Hold budgets
------------

The ports whose paths carry hold delay cells are the signature outputs and the link and
feedthrough ports. The flat hold of the same paths across the top (``make flat-timing``, fast
corner, sign-off's libraries) is the measure of what the top needs.

*Signature outputs.* The tile asks each ``bist_signature`` output to hold until its mean clock
arrival (``set_output_delay -min 0.0``). In the top each goes through three gates of the strip
stage's compare (``nand3``, ``nor4``, ``nand4``, 0.13 ns at the fast corner) into a
``signature_fail`` flop that the top's tree clocks 0.15 ns after the tile's registers (1.114 ns
against 0.96 ns from the block pin), and that flop's library hold time is -0.10 ns. The tightest
path (tile 2, row 0, no delay cell) holds by +0.262 ns flat. Put as a tile budget, the top needs
the port to hold until 0.08 ns before the tile's mean arrival, against the budget's 0.05 ns after
it (with the hold uncertainty). Those 0.13 ns are less than the skew that the plan allows between
the top's flops and the tiles' (0.14 ns measured at the fast corner), so the budget is right and
stays. It does not call for the delay cells either: on the placed and clock-tree tile, with the
global route's estimate, every signature output met its budget by +0.16 ns or more at the fast
corner before any hold repair. The cells come from the global route
stage's repair, which padded the register's output net ahead of the branch to the port, and the
final tile's port holds by +0.73 ns with them.

*Link and feedthrough ports.* Each link and feedthrough output has a minimum output delay of
0.20 ns, so with the 0.05 ns hold uncertainty it may change 0.15 ns before the tile's mean clock
arrival. A neighbour's clock pin arrives within 0.15 ns of ours (0.06 ns measured, 0.074 ns with
the derates on the two trunk branches that they do not share), so an input may change 0.30 ns
before our clock, which is the -0.30 ns minimum input delay. The budget is right, and it asks a
feedthrough for 0.15 ns at the fast corner, which its two buffers give. The flat hold of every
link and hop is +0.62 ns or more at the fast corner with the kit's libraries (+0.69 ns with
sign-off's). The delay cells on the feedthrough come from the input side: the port net of
``east_data_in[17]`` runs through two ``sg13g2_dlygate4sd3_1`` cells into the input buffer, which
the flow holds as it is, and that buffer drives both the feedthrough's output buffer and the
operand select, whose capture registers need the padding for the -0.30 ns budget. The feedthrough
output itself holds by +0.56 ns at the fast corner::

    hold42527/X (sg13g2_dlygate4sd3_1) -> hold42528/A
    hold42528/X (sg13g2_dlygate4sd3_1) -> input118/A
    input118/X (sg13g2_buf_1) -> _23213_/A1 output661/A
    west_ft_out[17] (output)                0.497    1.056    0.559 (MET)

So neither port class has a budget that asks for more than the top needs, and both budgets stay.
The delay cells on their paths serve other branches of the same nets. The ECO can't move them
without rerouting the ports, and they are listed as a weak point below.

Attempts
--------

Each was judged at the global route, where the flow's estimate reads about 0.6 ns pessimistic,
and carried to the ECO stage when it looked better. Slack is the ECO stage's own reading (our slow
extraction) with each release.

===================================== =========== ========== ========== ========== ============ ===========
attempt (build folder)                GR setup    GR TNS     GR over-   cell area  ECO setup    ECO setup
                                      (0.1.4)     ns         flow       um2 at GR  0.1.3        0.1.4
===================================== =========== ========== ========== ========== ============ ===========
1.2 as released                       -0.934      -108.0     1,930      366,240    +0.039       -0.179
A: ECO judges both releases           -0.934      -108.0     1,930      366,240    +0.034       0.000
B: synthesis at high effort           -0.291      -10.7      1,534      365,371    ..           ..
C: synthesis for speed, with A        -0.211      -6.65      1,845      368,465    +0.037       +0.032
D: C with link inputs at 0.0 ns       -0.095      -2.37      1,134      367,113    +0.032       +0.026
===================================== =========== ========== ========== ========== ============ ===========

*A.* The ECO stage got a scene for each mode and corner with the kit's libraries beside sign-off's
(``flow/tile/eco.tcl``), so that it repairs for both. On the 1.2 route database it closed 66
failing endpoints of the kit's release (-0.273 ns) by sizing, to exactly 0.000 ns, with sign-off's
release at +0.034 ns. That closes the check but leaves nothing for the 0.08 ns by which our
extraction and sign-off's part.

*B.* Synthesis at high effort gave a netlist with 5% fewer cells and a global route 0.64 ns
better, but the detailed route did not converge: after 13 minutes it was still between 1 and 11
violations (19 passes, sixth start) and was stopped. Its cell area was also 67.9% of the tile at
the global route, under the specification's 68%.

*C.* Built for speed at high effort (``tools/synth.tcl``), the tile's netlist has 19,491 cells
without buffers and ties against 19,167, and 2.3% more cell area. The synthesis estimate of the
layout then gives a 6.15 ns period under the 6.45 ns clock, where the balanced build missed it by
0.11 ns. The multiplier went from 28 cells to 22 on its worst path, and the route converged. After
the ECO the multiplier read +0.176 ns on the kit's release, and the tile's thinnest paths were the
ports with delay cells (+0.032 ns).

*D.* C with every link and feedthrough input at a minimum input delay of 0.0 ns, from a first
reading of the budgets that took the outputs' minimum output delay of 0.20 ns as a hold of
0.20 ns after the clock. The input padding and the feedthrough's delay cells went, and the global
route read -0.095 ns with 1,134 tracks of overflow, the best of the four, with the ECO at
+0.032 ns (0.1.3) and +0.026 ns (0.1.4). A review of the change worked the budgets through the
timer's own arithmetic (required time 0.563 + 0.050 - 0.200 = 0.413 ns at a feedthrough output,
fast corner) and showed that an output may change 0.15 ns before its clock, so two tiles that each
met 0.0 ns could miss hold on a direct link by 0.30 ns. Flat timing passed only because the real
paths are longer than their budgets. D was dropped and the budgets stay at -0.30 ns
(doc/design_review.rst, Review of the release 1.3 timing changes).

C closed the tile on both releases, and its tile signed off (+0.0425 ns setup, +0.0718 ns hold),
but the top rebuilt around it did not finish its detailed route and ECO in the first release 1.3
session, and the default flow went back to release 1.2's tile.

Attempts on release 1.2's netlist
---------------------------------

A second round of attempts kept release 1.2's synthesis and placement, each from the route stage or
the ECO stage of the default build (commit ``bf51909``'s flow, each in a build folder of its own),
and carried the best through the top. The ECO stage now prints its worst setup and hold after each
round (``flow/eco.tcl``), which gave the figures below; slack is our slow extraction with the kit's
libraries (0.1.4) unless marked.

======================================================= ================================ =========
attempt                                                 rounds (worst setup, kit)        result
======================================================= ================================ =========
E1: ECO on both releases, aims 0.05 ns, asks 0.03 ns    three, ending at -0.002 ns       failed
E1b: E1 with cell moves, pin swaps and gate copies      the same: the repair made no     failed
allowed in its buffering pass                           move, swap or copy
E2: route stage with 12% more wire capacitance near its route database -0.247 ns (TNS    failed
target, six rounds, hold kept at 0.03 ns; ECO as E1     -25.1 against -0.273 and -16.2);
                                                        ECO ended at -0.056 ns
E3: ECO aims 0.05 ns, asks 0                            -0.024, -0.006, -0.002 ns        failed
E4 (as A): ECO aims 0.02 ns, asks 0                     -0.020, 0.000 ns                 closed,
                                                                                         check
                                                                                         -0.000 ns
F: route stage keeps 0.03 ns of hold; ECO as E4         +0.010 ns in one round           closed
G: F with the ECO aiming 0.05 ns and asking 0.02 ns     +0.011, +0.013 ns (the second    closed,
                                                        round rerouted nothing)          chosen
======================================================= ================================ =========

The ECO repairs on global routes of the nets it touches, and they come out of detailed routing
slower: E3's first round repaired to its aim by its own estimate and read -0.024 ns once routed
and extracted. More rounds did not gain, so on release 1.2's route database the kit's multiplier
stops at about zero however the ECO is asked (E1 to E4; E4 read 0.000 ns in the ECO and -0.000 ns,
under a picosecond negative, in ``make check-tile``).

F is the change that gained. The route stage's log showed a round that took the kit's setup from
-0.202 to -0.114 ns on its nominal extraction and was undone because it left hold at 0.043 ns,
under the stage's hold margin of 0.05 ns; the third round was kept at -0.143 ns (the router's
lines are in tools/log_excerpts.rst). With 0.03 ns the round is kept (-0.143 ns after round 2 on the stage's nominal extraction), the
route database reads the same -0.273 ns worst at the slow corner but with less to mend behind it,
and the ECO closes the kit's release in one round. G, the flow of release 1.3, ends at +0.013 ns
with the kit's libraries and +0.054 ns with sign-off's, hold +0.047 ns and +0.071 ns at the fast
corner, and the tile's path classes (``make tile-path-classes``, our slow SPEF) read:

============================= ========= ========= ============ ======= ===========
class (kit's libraries)       endpoints worst     start        stages  delay cells
                              < 0.2 ns  slack ns  arrival ns           ns
============================= ========= ========= ============ ======= ===========
other register (ALU S1)       53        +0.013    2.192        28      0
multiplier S0 to S1           50        +0.036    2.130        27      0
link and feedthrough port     27        +0.048    3.196        3       1.247
signature port                17        +0.054    2.459        3       1.042
round and switch S2 to S3     9         +0.060    2.381        15      0
accumulate S1 to S2           4         +0.064    2.131        28      0
operand select into S0        2         +0.093    2.221        9       0
============================= ========= ========= ============ ======= ===========

The worst is now an ALU path of ``g_row[3]`` (``operand_a[0]`` to ``alu_result[3]``, 28 cells),
and the multiplier holds +0.036 ns. The margin is thin; it is what in-place sizing and buffering
give on this netlist, and attempt C's synthesis for speed gave more (+0.176 ns on the
multiplier).

The top around these tiles
--------------------------

The tiles of E4 and G differ from release 1.2's by the ECO's sizing and buffers. E4's slow timing
view differs from 1.2's by under 0.04 ns on most port arcs, and by up to 0.2 ns on a few signature
outputs and 0.4 ns on a few feedthrough arcs. Yet the top built around E4's tile did not route:
its first detailed route began with 52,275 violations and rose to 69,418, where the default build
begins with 12,335 and ends in four passes. The cause was the clock: at the global route the tile
clock pin of ``u_tile_0`` arrived at 2.277 ns at the slow corner against 0.600 ns after the
tree, and ``u_tile_2`` at 1.589 ns. The trunk net ``clknet_2_0__f_clk``, from the strip's
level-two inverter to the leaf buffers of tiles 0 to 2, had been routed round the full strip: from
x = 2,162 um east on Metal1 to 2,368 um, up the channel beside tile 3 to the die's north edge,
1.5 mm west on Metal5, down beside tile 0 and back east, about 3.5 mm in all and 550 um of it on
Metal1, which added 1.09 ns of wire delay at the fast corner::

    4  0.459  0.065  0.066  0.379 ^ clkbuf_2_0__f_clk/Y (sg13g2_inv_16)
              2.070  1.089  1.467 ^ clkbuf_leaf_0_clk/A (sg13g2_buf_8)
    1  0.025  0.068  0.263  1.731 ^ clkbuf_leaf_0_clk/X (sg13g2_buf_8)
              0.068  0.003  1.734 ^ u_tile_0/clk (dentil_tile)

The global router gave up the net's non-default rule to reduce congestion and led it wherever
capacity was left. Hold repair then met tile clock pins 1.7 ns apart with 1,435 hold buffers
(release 1.2's build: 349), 1,329 of them in the south strip, and the strip did not route.

The top's global route now keeps the clock's trunk nets (those that reach no register or macro
clock pin) on Metal3 to Metal5 (``flow/top/groute.tcl``, and the ECO's reroutes): Metal1 has
13 times Metal5's resistance per micron. Around E4's tile the tile pins then came within 0.042 ns
of each other and the first detailed route converged (14,490 violations to none), though the
trunk still ran long on the upper layers and the top's ECO ended at -0.210 ns, so E4 was not
carried on. Around G's tile the top was built both ways:

=============================== ============= ============ ============ ===========================
top around G's tile             hold buffers  first route  passes to    ECO, kit's libraries
                                at global     violations   no           (setup, hold)
                                route                      violation
=============================== ============= ============ ============ ===========================
clock trunks on Metal1-Metal5   145           11,441       8            closed, +0.065 ns setup
clock trunks on Metal3-Metal5   86            11,130       7            +0.133 ns, +0.053 ns
=============================== ============= ============ ============ ===========================

Both routed; the second is the flow of release 1.3 (runs/release_1_3.rst). Attempt C's top was
not rebuilt with the trunk layers. Its record (runs/release_1_3.rst, Attempt C's top) is corrected
there: the 5,234 ``rebuffer`` cells counted after its placement are the usual number (5,301 in the
default build), and what differed was the congestion of the south strip.
