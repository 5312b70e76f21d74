Release 1.4 run
===============

Release 1.4 adds the FAULT_HISTORY register (interface, section "FAULT_MAP, FAULT_HISTORY and
BIST_INJECT") to release 1.3 as an ECO on 1.3's routed top (runs/functional_eco.rst). It was made
from commit ``3306c13`` by one ``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` run on a fresh clone
with ``build/`` empty and an empty HOME. The run rebuilt the tile and the base top from release
1.3's RTL (``eco/fault_history.patch`` reversed on a copy of ``rtl/``, checked against release
1.3's checksums), synthesized ``rtl/``, wrote the gate-level patch, ran the ECO stage on the routed
base and the final stage (``12_final``), merged the GDS, ran our own checks of both levels (both
library releases, flat timing, utilization, slice sites, scan shift, clock report) and both
equivalence proofs, read the hand-off views back in the timer, and ran the whole sign-off of the
tile and of the changed top. It took 89 minutes, with a CI run of the same commit beside it.
``make antenna-strict`` ran on the same build while sign-off ran, and ``make handoff``,
``make handoff-check``, ``make integration-tables`` and ``make image-routed-top`` followed on it.

The base top that this run rebuilt is release 1.3's: its netlist ``10_final.v`` is byte for byte
that of the 1.3 build that the ECO was developed on, and the changed top's ``12_final.v`` is byte
for byte that of the development build of the same commit.

Verdicts
--------

::

    SIGNOFF PASS dentil_tile-1.4: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS dentil_cgra-1.4: 30 passed; not applicable: lock, rebuilt, faults, record

The top's ``frozen`` check passed all 7 items against release 1.3's routed top as main rebuilds it
(``build/top/10_final.def``): ports, pins, pin order, outline and placement unchanged, and the clock
tree with 27 changes that ``frozen.except`` allows (24 new flops and 3 new leaf buffers). Its
figures: 244 cells added, 0 removed, 0 resized, 0 moved, 1,794 nets rerouted by their wires. The
goals passed: ``cells_moved`` and ``cells_removed`` at most 0, ``cells_added`` at least 160 and
``nets_rerouted`` at least 246 (the patch's list), and the locked ``die_area_um2`` goals.

``lock`` had nothing to compare in the release clone, which stood outside this workspace;
``signoff lock`` on the commit in the working checkout gives ``LOCK PASS``.

Figures
-------

==================================  ===============  ==================  =========================
figure                              ``dentil_tile``  ``dentil_cgra``     1.3 (tile, top)
==================================  ===============  ==================  =========================
outline (um)                        748.80 x 718.20  6,352.80 x 801.36   the same
die area (um2)                      537,788          5,090,880           the same
setup slack, slow corner            +0.065 ns        +0.154 ns           +0.065, +0.156
hold slack, fast corner             +0.071 ns        +0.061 ns           +0.071, +0.061
standard-cell area (um2)            368,046          419,141             368,046, 415,441
utilization                         68.4% of the     62.7% of the free   68.4%, 62.1%
                                    core             rows
power (typical corner, workload)    24.99 mW         186.7 mW (block)    25.00, 186.5
static IR drop, worst rail          0.09%            0.41%               0.09%, 0.41%
cells (logic, sign-off size group)  19,167           9,068               19,167, 8,873
bench cycles, MACs a cycle          3,630, 20.00     3,630, 20.00        3,611, 20.00
coverage, lines and branches        100%, 100%       100%, 100%          the same
mutants caught, all and control     100%, 100%       100%, 100%          100% and 100%, 100% and 95%
==================================  ===============  ==================  =========================

The tile is release 1.3's; its figures are the same but power, which the new bench's workload
moves by 0.01 mW. The bench gained the FAULT_HISTORY tests, whose sweeps and register traffic take
19 more cycles (3,630 against 3,611), and throughput stays 20.00 MACs a cycle. The top's control
mutants are all caught now: the ``stream_gaps`` run's retired-column probe catches
``g_strip[3].u_strip_stage.column_active`` held at 1, which survived every earlier release.

Our own checks on the same build
--------------------------------

=====================================  ==========================================================
check                                  result
=====================================  ==========================================================
layout check, each level, every mode,  pass; the changed top +0.123 ns setup with sign-off's
both library releases                  libraries and +0.046 ns with the kit's, hold +0.064 and
                                       +0.054 ns at the fast corner (the ECO stage's report)
flat timing, both levels, both         pass: setup +0.123 ns (sign-off's libraries), +0.013 ns
library releases                       (kit's, a path inside a tile); hold +0.064 and +0.054 ns
utilization of the top's free rows     62.7% (``PASS utilization: 62.7% of the free rows``)
slice sites (``make slice-check``)     pass
scan shift, every chain                pass at both levels, with the ECO's chain table (chains 29
                                       and 30 of the top 500 and 491 flops long)
clock report, slow (fast)              insertion 2.70 (1.22) ns, skew across the block 0.45
                                       (0.24) ns, tile trees up to 1.66 ns with 0.156 ns inside,
                                       block pin to tile pins 0.75 to 0.86 ns, adjacent tile pins
                                       0.085 ns, read captures within 0.135 ns of their SRAM
equivalence, both routed netlists      equivalent at both levels (scan enable held at 0); the
                                       top's ``12_final`` against ``rtl/``
hand-off read-back, kit's libraries    tile +0.013 ns, top +0.046 ns setup; +0.046 and +0.054 ns
                                       hold at the fast corner
hand-off check                         pass (``HANDOFF CHECK PASS``)
stricter antenna deck                  no marker on either level (``ANTENNA STRICT PASS``),
                                       nothing accepted under the 220 allowance
CI on commit ``3306c13``               ``.ci/run`` passed on a fresh clone with an empty HOME and
                                       JOBS=6 in 45.4 minutes, beside the release run
=====================================  ==========================================================

What the ECO costs the top
--------------------------

The clock report's slow-corner skew across the block rose from 0.33 to 0.45 ns (limit 0.7 ns), and
the latest register arrival from 2.58 to 2.70 ns: the latest five are new ``fault_history`` flops,
whose new leaf buffers hang on last-level nets up to 93 um away. The top's setup with the kit's
libraries fell from +0.118 to +0.046 ns, on the read data paths that now carry the new a21o and the
address bits' new loads; sign-off's own setup fell by 0.002 ns, since its worst path is the
stream input, which the change leaves alone. The top's utilization rose from 62.1% to 62.7% with
the 244 new cells, and the top's logic cells from 8,873 to 9,068.
