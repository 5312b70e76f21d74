FAULT_HISTORY as an ECO on the routed top
=========================================

The FAULT_HISTORY register (Dentil-CGRA interface, section "FAULT_MAP, FAULT_HISTORY and
BIST_INJECT") enters release 1.4 as an ECO on release 1.3's routed top. This record covers the
first attempts (A to C, scripts of commit 6c5c4ec), which did not route, the probes that found
their cause, and the stage that routes and meets timing (commit 7cfa584, with the patch fix of
commit aef10f0; released from 3306c13). All ran on the release
1.3 build (commit 38fc7dd's layout, rebuilt unchanged), at 4 threads.

Base and changed synthesis
--------------------------

The top synthesized from the reversed patch gave a netlist identical to release 1.3's, byte for
byte (9,577 cells). The changed RTL gave 9,700 cells.

Gate-level patch
----------------

``make patch-top`` writes ``build/top/change/patch.txt`` and its summary before any layout step.
We tried three ways of matching the logic:

========================================  ========  =========  ==========  ===============
matching                                  changed   cells      cells       nets whose
                                          ends      to add     to remove   pins change
========================================  ========  =========  ==========  ===============
structure of each cone                    1,444     5,132      7,088       14,663
function, 65,536 random patterns          25        300        231         833
function, with one-gate rectification     25        291        161         739
========================================  ========  =========  ==========  ===============

Matching by structure alone fails because synthesis maps the whole top again, so that cones far
from the change come out built differently. Matched by function, the changed ends are exactly the
24 read data bits of ``read_data_hold`` and ``error_hold``, plus the 24 new flops. Seven of the
read data bits then keep their old cone behind one added gate. The rest of the read multiplexer is
rebuilt, since its ``access`` and ``hold_write`` terms come last, so no single net of the new cone
serves as the added term. About eight cells a bit is also what the rebuilt multiplexer costs. Nets
are matched only where their patterns are neither nearly constant nor rare (at least 1/64 ones and
zeros), and the equivalence proof of the patched layout is to check every match.

Layout attempts
---------------

``flow/top/change.tcl`` removes the dead cells, places the new ones at the mean of the pins they
join, legalizes them with every base cell locked, joins clock, reset and scan enable pins to the
nearest branch of their trees with room under the fanout limit of 8, stitches each new flop after
the nearest flop of the top's clk chains, and routes the touched nets again.

========  ==================================  ===============  =================  ===========
attempt   change                              global overflow  router violations  run time
========  ==================================  ===============  =================  ===========
A         3 free sites each side of new       10,683           22,404 first pass, 7.8 min
          cells                                                4,488 at the end
B         A, and no global-route capacity     4,954            21,826 first pass, 8 min
          held back on any layer                               4,200 at the end
C         A, with each new logic cell on the  10,597           22,121 first pass, 18 min
          freed site of a removed cell within                  4,532 at the end
          40 um of its target
========  ==================================  ===============  =================  ===========

In each the router stopped after two starts without progress (see tools/log_excerpts.rst for the
router's messages), and 25 to 29 antenna violations remained after three rounds of repair.
Nearly all violations lie where the new cells stand, 2,300 to 3,100 um along the south strip
and below 100 um (3,593 markers of attempt A's last report: 707 in the 100 um square at 2,600 um).
The new flops were legalized up to 118 um from their targets, since the strip has no free rows
near the core registers.

The cause is the placement of the patch, not its size alone. The 291 new cells are pulled to one
point by the mean of their pins, into the middle of the south strip, which release 1.3 already
routed at its limit (runs/top_strip_demand.rst). The 161 removed cells free sites scattered over
the same area. Padding the new cells spread them by a few microns only, and attempt C, which put the new logic on
the sites of the removed cells, gave the same first-pass congestion. The room the patch needs is
therefore not taken by its cells but by its 631 rerouted nets, which all converge on the core
registers from across the strip.

What the first attempts missed
------------------------------

Attempts A to C blamed the congestion on the rerouted nets. Probes D to R, run with the patch of
6c5c4ec, tested that and found two other causes. Runs D to W used working versions of the scripts
between commits 6c5c4ec and 7cfa584, each change below committed with the stage.

========  ===================================================  ==================================
attempt   change                                               result
========  ===================================================  ==================================
D, E      A, and every signal net whose wires pass within 20   the global router refused
          or 60 um of a new cell routed again with the patch   (GRT-0232, 31,439 and 32,879 of
          (1,279 and 1,423 nets more)                          overflow)
F         A, with every signal net routed again                refused (68,035 of overflow)
G         D, with a whole global route in place of the         3,364 violations after 24 passes;
          incremental one                                      the router rested
H         F, with a whole global route                         179,347 violations in the second
                                                               pass; stopped by hand
P         placement only, with a report of every touched       the joins of the 24 new flops'
          net's span                                           clock pins ran 962 to 2,798 um
========  ===================================================  ==================================

Probe P showed the first cause. The rule "join the nearest leaf of the clock tree with room under
the fanout limit of 8" found every leaf near the core registers full, and the nearest with room
stood in the south strip's west end, so 15 clock nets of up to 2.8 mm crossed the strip on Metal3
to Metal5, the layers the strip had least of. Each group of up to 8 new flops now gets a leaf
buffer of its own, of the master of the leaves beside it, on the nearest net of the tree's last
level with room (under 100 um away): the new flops are clocked through as many buffers as their
neighbours, and no cell or sink of the tree changes. With that alone (Q, incremental route) the
router still had 11,071 violations after 8 passes, and with a whole global route and the 20 um
rip-up (R) 5,085 after 6; both were stopped by hand.

The second cause was the patch itself. It rebuilt 17 of the 24 read data bits' multiplexer, whose
inputs are core registers spread over 2 mm, so its 291 cells pulled their joins to the strip's
middle from across it. ``scripts/eco_patch.py`` now finds the new arm that the changed endpoints
share: each read data bit keeps its old cone and takes ``old | (FAULT_HISTORY[i] AND select)`` in
one a21o, with the select (the word address 0x010 and the access) built once, and ``error_hold``
takes ``old AND NOT select``. The select's literals are taken greedily among nets that lie in the
new cone of every endpoint that shares it, and every endpoint is checked on all 65,536 patterns;
the equivalence proofs of the routed netlist (below) confirm the result. Base cells go only where
the patch leaves them without loads; the older script also took out four clock leaf buffers that
the base already left unloaded.

========================================  ========  =========  ==========  ===============
patch                                     changed   cells      cells       nets whose
                                          ends      to add     to remove   pins change
========================================  ========  =========  ==========  ===============
function, one-gate rectification (A-C)    25        291        161         739
function, shared select (S onwards)       25        157        0           246
========================================  ========  =========  ==========  ===============

The list (``build/top/change/patch_summary.txt``) also says that the layout stage adds 3 clock
leaf buffers for the 24 new flops. Two more faults of the layout stage came out on the way: it set
outline 1.1's global-route capacities instead of outline 1.2's (``TOP_ROUTING_ADJUSTMENT``), and
its scan chain walk stopped at the inverter pairs of setup repair, which gave four chains too short
in the renewed chain table (fixed in 7cfa584, before any check read it).

========  ===================================================  ==================================
attempt   change                                               result
========  ===================================================  ==================================
S         shared-select patch, new clock leaves                converging (3 violations after 51
                                                               passes); stopped for U
T         S, whole global route and 20 um rip-up               converging; stopped for U
U         S, outline 1.2's capacities                          routed clean; setup -3.865 ns: the
                                                               a21o of a read data bit stood up to
                                                               200 um from its register
V         U, a new cell that drives a base register's input    routed clean; setup -0.108 ns,
          placed at that input; repair of the new nets         hold -0.069 ns (kit, fast), one
          (fanout, slew, setup, hold) before the route         limit
W         V, and up to three rounds of repair on the routed    routed clean, met every mode at
          wires, each on a new extraction                      both library releases
========  ===================================================  ==================================

W's repair could still move or buffer base cells that the change does not touch: in one build a
hold round added buffers on the west SRAM's write data, 2 mm from the change, and moved a base
buffer onto a fill cell. The committed stage (7cfa584) therefore holds every base cell locked and
``dont_touch`` during repair, and every base net but those the change joins and those on paths into
endpoints that miss the stage's targets; its legalization stops if a base cell moved.

Sign-off's ``equiv`` and ``rtl`` checks of 7cfa584's layout then failed on one register,
``u_core_regs.fault_history[3]``, and the ``registers`` and ``reset_apb`` gate-level runs with it
(writing 0 cleared bit 3). The patch script mapped each synthesized base net to the routed net of
the same driver, and the base's repair had swapped an inverter pair behind new buffers, so the
routed ``_03056_`` carried ``hold_write_data[3]`` where the synthesized one carried its complement.
Commit aef10f0 reuses base nets by the routed netlist's own patterns; the patch changed in that one
connection, and every check of the release passes on it.

The ECO stage
-------------

``make change-top`` (flow/top/change.tcl, from ``10_final``, writes ``11_change``), then the final
stage (``12_final``):

1. The fill cells are recorded and taken out, the patch applied (no cell removed), and each new
   cell placed at the mean of the pins it joins, or at the base register's input it drives, then
   legalized with every base cell locked.
2. Clock pins get the new leaves above; reset and scan enable pins join the nearest branch of
   their trees with room under the fanout limit; each new flop goes into the top clk chain of the
   nearest flop, right after it, and the chain table is written anew
   (``reports/11_scan_chains.txt``: chain 29 grows from 484 to 500 flops and chain 30 from 483 to
   491).
3. Repair before the route, with the base held as above, on the placement's estimate.
4. The touched nets' wires are destroyed, the incremental global route updated, and the router
   routes them, with the antenna rule (three rounds of repair at most).
5. Up to three rounds of repair on the routed wires, each legalized and routed as in 4.
6. The base's fill cells go back where no new cell stands; new fill closes the gaps.

Predicted and measured counts
-----------------------------

From the release run of commit 3306c13 (``reports/11_change.txt``; sign-off's ``frozen`` figures
agree on cells):

====================  =========  ========  ==================================================
figure                predicted  measured  cause of the difference
====================  =========  ========  ==================================================
cells added           160        244       155 of the patch's 157 cells and the 3 clock leaves
                                           stand; repair before the route took out the 2
                                           buffers that the changed synthesis had put on the
                                           select's fanout and built its own tree. 86 repair
                                           cells came in: 49 buffers and inverters of setup
                                           repair, 32 of fanout, slew and capacitance repair
                                           (the select drives 24 gates, the new flops' set and
                                           clear 24 each) and 5 hold cells
cells removed         0          0
cells moved           0          0
base fill cells out   ..         458       the list does not foretell fill
nets rerouted         246        412       the repair cells' nets and the nets their joins
                                           split (sign-off counts 1,794, by wires, the moved
                                           ones included)
other nets moved      ..         1,015     the router moves wires of untouched nets to make
                                           way; their pins do not change
====================  =========  ========  ==================================================

The goals in ``signoff/dentil_cgra_change_1.2.toml`` hold the list's counts as a floor and cells
moved and removed at 0. The floor counts cells, so it does not by itself show that each listed cell
stands; the two buffers above are the only ones that do not.

Slack on the paths the change joins
-----------------------------------

Worst slack into ``read_data_hold``, ``error_hold`` and (after) ``fault_history``, ``func`` mode
(``reports/11_change_joins.txt`` of the release run):

=============================  ==========  =========
scene                          before      after
=============================  ==========  =========
slow, sign-off's libraries     +0.459 ns   +0.123 ns
slow, kit libraries            +0.401 ns   +0.046 ns
fast, sign-off's libraries     +0.246 ns   +0.246 ns  (hold)
fast, kit libraries            +0.242 ns   +0.242 ns  (hold)
=============================  ==========  =========

The whole top after the ECO, in the stage's own timing: setup +0.123 ns (sign-off's libraries) and
+0.046 ns (kit's), against +0.177 and +0.133 ns before; hold +0.064 and +0.054 ns at the fast
corner, as before; no slew, capacitance or fanout limit missed, in every mode. Sign-off reads the
changed top at +0.154 ns setup and +0.061 ns hold (runs/release_1_4.rst). The read data paths lose
most: the a21o and the new loads on the address bits come on top of the base's read multiplexer,
and the pclk-to-clk ``max_delay`` of 6.45 ns binds them.

Run time
--------

In the release run of commit 3306c13 (runs/release_1_4.rst), on a fresh clone with ``build/``
empty, the ECO took 3.9 minutes from the changed synthesis to ``12_final`` at 4 threads: 5 s of
synthesis, about 30 s for the gate-level patch, 3.2 minutes for the ECO stage itself and 5 s for the
final stage. Rebuilding the base top from synthesis to ``10_final`` took 7.0 minutes in the same run
(the tile's views written at 18:30:29, ``10_final`` at 18:37:26, by the logs' times). The ECO is
therefore not quicker by much here; its worth is that the base's cells and clock tree stay as
signed off in release 1.3.
