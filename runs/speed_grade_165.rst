Speed grade: the block at 165 MHz
==================================

Release 1.5 lays the tile and the top out afresh at 6.06 ns (165 MHz) in release 1.4's outline and
pins, and the same layout is checked at 6.45 ns (155 MHz). The budget that the layout aims at is the
plan's "165 MHz budget" section, derived from release 1.4's layout timed at 6.06 ns before any
layout was made at that period, and reviewed (doc/design_review.rst, Review of the 165 MHz budget).
This record follows the attempts: what each changed, the figures at each stage, and why the next
one differed. Slack is our own extraction at the slow corner in the ``func`` mode, with the kit's
cell libraries (release 0.1.4) and, where marked, sign-off's copies (0.1.3); hold is at the fast
corner.

Where release 1.4 stood at 6.06 ns
----------------------------------

Release 1.4's routed tile and top, timed at 6.06 ns with the new constraints (the plan's 165 MHz
budget gives every figure), missed in every PE stage by 0.30 to 0.38 ns on the kit's libraries, at
the feedthrough by 0.34 ns (1.25 ns of hold repair's cells ahead of its branch), at the SRAM read
captures by up to 0.19 ns and at the pclk to clk crossing by 0.34 ns. Trial synthesis of release
1.4's RTL at 6.06 ns:

========================== ======= ================ ===================================
synthesis                  cells   cell area um2    synthesis's own layout estimate
========================== ======= ================ ===================================
balanced (release 1.4)     20,448  290,584          misses 6.06 ns by 0.11 ns
high effort for speed      19,392  284,616          misses 6.06 ns by 0.11 ns
speed, 6.06 ns budgets     20,558  296,307          5.85 ns period
========================== ======= ================ ===================================

The last row is the tile's synthesis of the release flow (``tools/synth.tcl``), with the port
budgets of the 165 MHz grade, where the feedthrough gives up the 0.39 ns and the launch and capture
tiles keep their shares.

Changes carried into every attempt
----------------------------------

* The core period is a setting of the constraints (``constraints/dentil_grade.sdc``); the tile's
  port budgets follow it.
* The tile is synthesized at high effort for speed.
* Hold repair's cells go behind the branch and next to their loads (``flow/hold_loads.tcl``) after
  every hold repair of the placed levels, and first thing in the ECO stage, which then routes them.
* A feedthrough's input buffer is sized for its load like the outputs' buffers.
* An SRAM's read clock leads its captures by one buffer level of the tree
  (``flow/top/sram_clocks.tcl``).

Tile, attempt 1: release 1.4's RTL
----------------------------------

The first tile closed at 6.06 ns on both library releases:

================ ============ ========= ========= ========== =========
stage            setup (kit)  TNS       hold      overflow   area um2
================ ============ ========= ========= ========== =========
clock tree       -0.037       -0.211    +0.025    ..         370,923
global route     -0.543       -23.69    +0.024    1,675      376,709
detailed route   -0.059       ..        +0.020    ..         377,207
ECO              +0.025       0         +0.020    0 DRC      377,207
================ ============ ========= ========= ========== =========

Sign-off's own timing of it (``--only slack,electrical`` of ``dentil_tile_165``) read +0.034 ns
setup and +0.021 ns hold. Five chains of hold repair's cells still sat ahead of a feedthrough's
input buffer: the route stage's repair had put them there after the global route stage had moved
its own. The ECO stage now moves them first, and a rebuild of the ECO alone moved all five onto
the operand select's branch with hold unchanged (+0.020 ns) and setup +0.028 ns.

Tile, attempt 2: the restructured datapath
------------------------------------------

The PE's RTL was rewritten within its stages: prefix adders for the ALU's sum, difference and
negate, the 40-bit accumulate and the rounding increment, a saturation decided on the kept bits
before the increment, a radix-4 Booth multiplier with a carry-save tree and a prefix adder, and the
operand firing with each link's valid bit at its last gate. Each change was proved equal to
release 1.4's RTL register by register (``make rtl-equiv``) and gained on its own class's slack in
trial synthesis before repair (ALU -0.772 ns to about -0.5 ns, round and switch -0.699 ns to
+1.276 ns, operand select -0.963 ns to -0.649 ns at the default effort, multiplier -0.723 ns to
about -0.4 ns). Built whole, the tile grew and its estimate fell behind:

=================================== ======= ============== ===============================
tile synthesis at 6.06 ns           cells   cell area um2  synthesis's layout estimate
=================================== ======= ============== ===============================
release 1.4's RTL                   20,558  296,307        5.85 ns period
restructured, all changes           22,635  324,137        misses by 0.42 ns
restructured, without the multiplier 21,553 309,312        misses by 0.19 ns
=================================== ======= ============== ===============================

The multiplier is a module of its own, which synthesis builds once with a guessed share of the
period at its borders. The whole build also stopped at the tile's scan stitching, whose outputs
are tied low in the RTL and were now driven by a constant shared out of the rounding adder's
module. At 70% utilization in a fixed outline, 9.4% more cell area and a worse estimate were not
carried to layout, since release 1.4's RTL already closed. The RTL is back to release 1.4's, and
the two mutants that the locked bench did not catch in the restructured RTL went with it.

That comparison is weaker than it looks. Where modules are kept whole, synthesis replaces its
layout estimate with a timing of the whole on longer wires and less repair, so the two estimates
above are not like for like. A later version of the restructured RTL, with the adders' constant
inputs made parameters so that stitching finds its tie cell, was placed with the flow's repair and
the kit's libraries (ideal clocks, placement wires): worst +0.313 ns against +0.113 ns for release
1.4's RTL, multiplier +0.335 against +0.113 ns, at 371,789 against 351,418 um2 of placed cells (69%
against 65%). That version is not in this repository's history and was never routed; it is the
first thing to try if the tile's margin is needed.

Tile, attempt 1b: the released flow
-----------------------------------

Release 1.4's RTL with every change above, the ECO stage's first move included:

================ ============ ========= ========= ========== =========
stage            setup (kit)  TNS       hold      overflow   area um2
================ ============ ========= ========= ========== =========
clock tree       -0.037       -0.211    +0.025    ..         370,923
global route     -0.955       -32.35    ..        1,675      376,709
detailed route   -0.249       ..        ..        ..         377,092
ECO              +0.031       0         +0.032    0 DRC      377,092
================ ============ ========= ========= ========== =========

Sign-off's libraries read +0.035 ns setup and +0.033 ns hold. By class (``make tile-path-classes``,
our slow extraction, kit's libraries):

============================= ========= ========= ======= ============
class                         endpoints worst ns  stages  delay cells
                              < 0.2 ns                    ns
============================= ========= ========= ======= ============
link and feedthrough port     2         +0.031    4       0.942
signature port                13        +0.053    3       1.321
multiplier S0 to S1           19        +0.077    21      0
other register (ALU S1)       15        +0.089    22      0
operand select into S0        1         +0.191    12      0
============================= ========= ========= ======= ============

The worst feedthrough (``east_data_in[9]`` to ``west_ft_out[9]``) carries two delay cells on its
own branch, behind the branch to the operand select: they serve its own hold, which reads +0.431 ns
at the fast corner with them and would read +0.046 ns without, under the repair's 0.05 ns margin.
The repair's smallest step there is a pair of delay cells (0.385 ns at the fast corner, 0.94 ns at
the slow one), so the feedthrough pays about ten times what its hold asks. The signature outputs
carry their cells between the register and the output buffer, on their own branch as well.

Top, attempt 1
--------------

The first top around attempt 1's tile led the whole of each SRAM's clock, write port included. At
the global route it read -0.689 ns (TNS -46.9 ns) with 1,943 hold cells, against 1,388 in release
1.4's build. About 70 of them stood between ``u_out_buffer_0`` and ``u_out_buffer_1`` in the east
strip, and the first detailed route ended with 401 violations, 274 of them Metal5 shorts there. The
route stage's repair rounds then stayed between 400 and 1,000 violations for 14 iterations, and the
run was stopped after 51 minutes. Which pins the extra hold cells served was not traced: a lead of
the SRAM's clock should ease its inputs' hold, not load it, and attempt 2 also differed in its tile.
From attempt 2 on only the read port's clock (``B_CLK``) leads, and the top routed.

Top, attempts 2 to 7
--------------------

Each attempt rebuilt the top from the stage that its change touched, around attempt 1b's tile.
Setup is at the slow corner with sign-off's cell libraries and, after the slash, the kit's; hold is
the worst of the fast corner.

=========== ================================================ ============ ============== ===================== ===================
attempt     change                                           global route before the ECO  ECO, first round      ECO, end
=========== ================================================ ============ ============== ===================== ===================
2           read ports lead, write ports keep a sibling leaf -0.274       -0.062/-0.132, -1.404 (404 nets)     -0.058/-0.076,
                                                                          hold -0.205                          hold met; stage
                                                                                                               stopped with an
                                                                                                               error
3           chains to their loads on the stream inputs only  -0.274       as 2           -1.419                -0.058/-0.076
4           stream-out load choice kept as the last gate     -0.325       -0.486/-0.566, -3.036 (858 nets)     -0.805/-0.853,
            (RTL)                                                         hold -0.118                          hold -0.147
5           no chain moved to its loads in the ECO;          -0.337       -0.171/-0.259, -3.021 (637 nets)     -0.160/-0.188,
            configuration SRAMs lead                                      hold -0.166                          hold -0.044
6           five ECO rounds                                  as 5         as 5           as 5                  -0.160/-0.188,
                                                                                                               hold +0.054
7           an SRAM with a full level above its captures'    -1.855       ..             ..                    stopped
            leaves leads two levels up
8           as 7, the first of the two buffers beside the    -0.128       -0.705/-0.885, -3.537 (874 nets)     -0.151/-0.176,
            upper level's driver                                          hold -0.186                          hold +0.014
=========== ================================================ ============ ============== ===================== ===================

In attempts 2 and 3 the ECO's first round also moved the APB inputs' and then the stream inputs'
new chains of hold cells to their loads, 200 to 740 um away, among the routed top's locked cells,
where the legalization put them far from both ends. The first round still reads worst without
those moves (attempt 5): its hold repair pads paths whose wires it has just taken away, and the
later rounds win setup back. Rounds four and five of attempt 6 mended the last hold miss and
rerouted nothing more for setup.

Attempt 4's RTL change took ``m_axis_tready`` off the worst paths: its load choice had been folded
into the queue's read multiplexer, 14 cells behind the port, and now stands in a kept two-way
select before each register (proved equal to release 1.4's RTL, mutants 100% and 100% at both
levels). Its placement differed enough that the configuration SRAMs' read captures read -0.32 ns
at the global route, so attempt 5 leads their single port too.

Attempt 6 ended with 32 endpoints under zero at 6.06 ns, and every mode met at 6.45 ns
(``make check-top``). 29 of the 32 were the read captures of ``u_in_buffer_3``, whose read port had
found no room a level above its captures' leaves and kept no lead (-0.160 ns); the other three were
stream inputs (-0.051 ns). Attempt 7 gives such an SRAM its lead two levels up, through two buffers
in a row.

That attempt read -1.855 ns at the global route (-0.337 ns in attempt 5), on paths from the BIST
sequencer into the remap table, and was stopped there. The likely cause, which was not traced, is
the new load on an upper tree net that now reached the SRAM's pins across the strip and delayed
every sink under it. Attempt 8 put the first of the two buffers beside the driver of the level it
joins, so that the upper net takes no wire across the strip: the global route read its best,
-0.128 ns (TNS -2.45 ns), but after the ECO ``u_in_buffer_3``'s read captures still read -0.151 ns
(-0.176 ns with the kit's libraries), with four stream inputs at -0.086 ns and the configuration
SRAM's captures at zero. The long wire from that buffer to the SRAM's leaf takes back most of the
lead. A gain of 0.009 ns did not justify the change, and the flow of this commit is attempt 6's,
with the lead at one level.

Where the top stands
--------------------

Attempt 6 is the best 6.06 ns top so far: -0.160 ns at the slow corner with sign-off's cell
libraries and -0.188 ns with the kit's, on 32 endpoints, hold met at every corner, and every mode
met at 6.45 ns. The misses stand in signoff/pending (``setup_top``, ``setup_top_kit``,
``flat_setup``). The changes so far (the SRAM clock lead in three forms, the stream-out RTL, the
ECO's rounds) each moved the worst path, and none closed 6.06 ns; the top is not signed off at
165 MHz, and the work goes on. What is left to try:

* a lead for ``u_in_buffer_3``'s read port that does not load an upper tree net across the strip,
  for example a leaf placed between the upper buffer and the SRAM, or a leaf level with room made by
  splitting a full parent,
* a first ECO round that repairs setup before hold, since its hold repair pads paths whose wires
  it has just taken away,
* the stream inputs' hold cells sized or moved at the global route stage.

Our checks on the build of this flow
------------------------------------

A fresh clone of commit ``3a38dd6`` built with ``.ci/run`` (empty home folder) gave the same tile
and the same top as tile 1b and top attempt 6, to the picosecond. On that build:

================================= ====================================================================
check                             result
================================= ====================================================================
``make check-tile``               every mode, corner and library release met at 6.06 and 6.45 ns
``make check-top``                6.06 ns: -0.160 ns (-0.188 ns kit) in func and bist, listed; shift
                                  met; hold +0.062 ns (+0.054 ns kit); 6.45 ns: every mode met
``make flat-timing``              6.06 ns: the same four misses, listed; 6.45 ns: met
``make clock-report``             insertion 2.506 ns slow, 1.090 ns fast; skew 0.384 ns slow,
                                  0.176 ns fast; read captures within 0.245 ns of the planned lead
``make utilization-check``        62.8% of the top's free rows
``make scan-shift``, ``equiv``    pass at both levels
``make floorplan-check``          pass at both levels
================================= ====================================================================

The clock report first failed there: counted from each SRAM's own arrival, the read captures of
``u_in_buffer_0`` and ``u_out_buffer_1`` stood 0.302 and 0.301 ns after their SRAMs, over the
0.3 ns limit, because the lead puts them there on purpose. The report now counts from the planned
0.25 ns lead, as the plan asks, and with the limit lowered to 0.2 ns it fails on ``u_in_buffer_3``
(0.245 ns slow, 0.277 ns fast), the SRAM without a lead.

The outline and pin check then failed on the top: 120 of its 288 pins (``s_axis_tdata``, the
``m_axis`` port and four ``scan_out`` bits) stand elsewhere on their edges than in release 1.4,
because the floorplan stage places the pins within their regions from the netlist, which 1.5
synthesizes afresh. The outline, every layer and the tile's 732 pins equal release 1.4's. The miss
stands in signoff/pending (``outline_pins_dentil_cgra``); the check passes a listed move of pins
but never an outline change, a missing pin or a new one. The fix is to place every top pin from
release 1.4's table, which moves the top's layout again, so it waits for the next top attempt.

``.ci/run`` then passed on a fresh clone of commit ``fcd8b26`` with an empty home folder (JOBS=12,
45.9 minutes), with the top's listed misses reported as pending.

What was not run
----------------

No ``make signoff`` of release 1.5, no sign-off of the 6.06 ns top, no hand-off of 1.5, no
``make antenna-strict``, IR drop or power of a finished 1.5 top. The tile's
sign-off slack and electrical groups were run once on attempt 1's tile (``dentil_tile_165``:
setup +0.034 ns, hold +0.021 ns); the tile of this commit's flow is built with a later ECO stage
(no chain moved to its loads, five rounds), whose figures come from the CI run of this commit.
The restructured datapath RTL (attempt 2 of the tile) was never laid out.
