Release 1.1 run
===============

Release 1.1 is the derivative outline (plan, Derivative outline), made from commit ``85d0d4a`` by
one ``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` run on a fresh clone with ``build/`` empty.
The run rebuilt both levels from the RTL through synthesis, layout, the ECO stage and the GDS,
ran our own checks of the routed levels and both equivalence proofs, and then the whole sign-off
of the tile and of the top. It took 31 minutes on the build machine, with a CI run beside it.
``make handoff``, ``make handoff-check``, ``make four-state`` and ``make floorplan-check`` followed
on the same build. The first ``make handoff-check`` failed on the top's three timing views (see
below), and passed once the check was corrected (commit ``399f124``, which changes nothing that
sign-off or the layout reads).

Verdicts
--------

::

    SIGNOFF PASS dentil_tile-1.1: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS dentil_cgra-1.1: 30 passed; not applicable: frozen, rebuilt, faults, record

Every group of both levels passed, the locked ``die_area_um2`` goals among them::

    goals  die_area_um2  5.3758e+05 (at most 5.38e+05)          dentil_tile-1.1
    goals  die_area_um2  5.1278e+06 (at most 5.27e+06)          dentil_cgra-1.1

``record`` is not applicable in a run with ``--record``, which wrote the figures below into
runs/signoff.csv.

Figures
-------

==================================  ===============  ==================  ================
figure                              ``dentil_tile``  ``dentil_cgra``     1.0 (tile, top)
==================================  ===============  ==================  ================
outline (um)                        756.48 x 710.64  6,398.88 x 801.36   846.72 x 635.04,
                                                                         6,920.16 x 801.36
die area (um2)                      537,585          5,127,806           537,701,
                                                                         5,545,539
setup slack, slow corner            +0.009 ns        +0.167 ns           +0.109, +0.186
hold slack, fast corner             +0.071 ns        +0.004 ns           +0.055, +0.060
standard-cell area (um2)            371,667          418,357             367,937, 416,586
utilization of the free rows        69.1%            59.1%               68.4%, 37%
power (typical corner, workload)    24.90 mW         186.2 mW (block)    24.77, 185.1
static IR drop, worst rail          0.07%            0.41%               0.04%, 0.42%
mutants caught, all and control     100% and 100%    100% and 95%        the same
lines and branches covered          100% and 100%    100% and 100%       the same
cells (logic, sign-off size group)  19,167           8,935               19,167, 8,973
==================================  ===============  ==================  ================

The tile's utilization here is sign-off's (cells over the core, 69.1%); the plan's 68% is the
frozen width formula's routed area of 365,553 um2, and the routed tile holds 371,667 um2 with its
port drivers sized (runs/tile_port_timing.rst). The top's is its cells over the rows that the
macros and their halos leave free (707,460 um2).

The top's control mutants stay at 95%: the one survivor is
``rtl/dentil_strip_stage.sv:35``, ``g_strip[3].u_strip_stage.column_active`` stuck at 1, as in
release 1.0. The testbench sources are locked, so no test was added for it here.

Our own checks on the same build
--------------------------------

=====================================  ==========================================================
check                                  result
=====================================  ==========================================================
layout check, each level, every mode   pass; tile setup +0.005 ns at slow, hold +0.072 ns at fast
slice sites (``make slice-check``)     1,008 registers, all at 0 rows from their sites, no order
                                       violation
scan shift, every chain                pass at both levels
clock report, slow (fast)              insertion 2.88 (1.23) ns, skew 0.43 (0.15) ns, tile trees
                                       1.46 ns with 0.15 ns inside, block pin to tile pins
                                       1.27 ns, adjacent tile pins 0.11 ns, read captures within
                                       0.08 ns of their SRAM
flat timing, both levels               setup +0.117 ns, hold +0.010 ns (fast), every
                                       tile-to-tile link +0.68 ns or more for hold and +1.00 ns
                                       for setup
equivalence, both routed netlists      equivalent
four-state, floorplan check            see the end of this record
hand-off check                         pass after the correction below
=====================================  ==========================================================

The top's hold at the fast corner is thin: sign-off reads +0.004 ns, and flat timing +0.010 ns on
``u_in_buffer_0.write_mask_pin[0]`` into its SRAM's ``A_BM[0]``. Before the ECO's port hold margin
(commit ``85d0d4a``) sign-off read +0.044 ns; the margin's hold buffers on the core inputs moved
the worst path.

Hand-off check
--------------

The first ``make handoff-check`` reported ``FAIL dentil_cgra slow view`` (and typical and fast):
``1 of 2 clocks with a tree delay``. The view had the tree: ``dentil_cgra_slow.lib`` holds
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on both ``clk`` and ``pclk``. The check
looked for the tree on the worst path ending at each clock, and in the derivative that path ends
at ``scan_out[30]``, whose clock-to-output arc already includes the tree. The check now takes the
worst path from the data inputs, and reads ``2 of 2 clocks with a tree delay`` on all three views.
