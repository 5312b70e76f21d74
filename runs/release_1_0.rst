Release 1.0 run
===============

Release 1.0 was made from commit ``7b6a5ed`` by one ``make signoff`` run on a fresh clone with
``build/`` empty (``make signoff JOBS=8 SIGNOFF_FLAGS=--record``, which renews runs/signoff.csv),
followed on the same build by ``make handoff``, ``make handoff-check``, ``make four-state`` and
``make floorplan-check``. The run rebuilt both levels from the RTL through synthesis, layout, the
ECO stage and the GDS, ran our own checks of the routed levels and both equivalence proofs, and
then the whole sign-off of the tile and of the top. It took 45 minutes on the build machine.

Verdicts
--------

::

    SIGNOFF PASS dentil_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF FAIL dentil_cgra (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, faults, record

The top's one failed group is ``goals``, the locked outline goal: ``die_area_um2`` is 5.5455e+06
against at most 5.27e+06, the miss that three floorplan attempts left (runs/top_floorplan.rst).
Every other group of both levels passed. The release commit listed that miss in
``signoff/pending`` under a key of our own (``die_area_um2``), which sign-off does not read, so
its verdict is FAIL and not OPEN. Commit ``69bd361`` writes the row in sign-off's key form
(``dentil_cgra:goals:die_area_um2``) and changes nothing else that sign-off reads. The whole
sign-off of the top was then run again on the same build, from a checkout of that commit
(``--out build/signoff/dentil_cgra_open``)::

    SIGNOFF FAIL dentil_cgra (not signed off): 29 passed; failed: record; open: goals; not applicable: frozen, rebuilt, faults

The goal now shows as open. The record group failed because that checkout's runs/signoff.csv did
not yet hold the figures that the release run had just recorded (its five main figures moved with
the new outline); the release run itself recorded them, and they are committed with this record.
A third whole run of the top, on the main build of the same layout with both the renewed file
and the row in sign-off's key form (commit ``8a1e8d9``, ``--out build/signoff/dentil_cgra_open2``),
then gave::

    SIGNOFF OPEN dentil_cgra (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

Figures
-------

==================================  ===============  ================
figure                              ``dentil_tile``  ``dentil_cgra``
==================================  ===============  ================
setup slack, slow corner            +0.109 ns        +0.186 ns
hold slack, fast corner             +0.055 ns        +0.060 ns
die area                            537,701 um2      5,545,539 um2
standard-cell area                  367,937 um2      416,586 um2
utilization of the free rows        68.4%            37%
power (typical corner, workload)    24.77 mW         185.1 mW (block)
static IR drop, worst rail          0.04%            0.42%
mutants caught, all and control     100% and 100%    100% and 95%
cells (logic, sign-off size group)  19,167           8,973
==================================  ===============  ================

Our own checks on the same build: the layout check of each level in every mode and corner, the
slice-site check (1,008 registers at their sites, no order violation), the scan shift of every
chain of the routed netlists, the clock report (insertion 2.37 ns slow and 1.01 ns fast,
skew 0.27 and 0.13 ns, read captures within 0.09 ns of their SRAM), flat timing (setup
+0.113 ns, hold +0.063 ns, every tile-to-tile link +0.77 ns or more), both equivalence
proofs, the four-state reset runs and the floorplan check all passed. ``make handoff`` wrote every
view and ``make handoff-check`` read each one back without a fault.

The tile's own layout check reads -0.005 ns on ``west_data_out[4]`` at the slow corner, which
``signoff/pending`` lists (row ``setup_tile``); sign-off reads that path at +0.109 ns.

Not checked in this run: current density, glitch power, and the stricter antenna deck of the
closing notes.
