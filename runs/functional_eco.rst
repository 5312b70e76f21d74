FAULT_HISTORY as an ECO on the routed top
=========================================

The FAULT_HISTORY register (Dentil-CGRA interface, section "FAULT_MAP, FAULT_HISTORY and
BIST_INJECT") is to enter release 1.4 as an ECO on release 1.3's routed top. This record covers
the first attempts, made on the release 1.3 build (commit 38fc7dd's layout, rebuilt unchanged) with
the scripts of commit 6c5c4ec. None routed clean, so release 1.4 is not made and rtl/ stays at
release 1.3's RTL, with the change in ``eco/fault_history.patch``.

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

Next steps
----------

- Spread the new flops along the strip beside the read data flops of their bits.
- Route in two steps, the nets of new cells first with the others' wires kept, so that the router
  starts from fewer open nets.

Not run: timing after the change, the frozen and equivalence checks of sign-off, the scan shift
through the new chains and every later check, since no attempt reached a routed database.
