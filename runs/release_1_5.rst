Release 1.5 run
===============

Release 1.5 is the top with the repairs of runs/repairs_1_5.rst, laid out with the tile at 6.06 ns
and signed off at 6.45 ns. It was made on a fresh clone of commit ``2f67602`` with ``build/`` empty
and an empty HOME: ``.ci/run`` (``make test`` with ``JOBS=8``, 25.9 minutes), then
``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` on the same build, which found the flow up to date,
ran our own checks of both levels again, the equivalence proofs and the hand-off timing read-back,
and then the whole sign-off of the tile and of the top (40.2 minutes).
``make antenna-strict``, ``make handoff``, ``make handoff-check``, ``make integration-tables``,
``make image-tile`` and ``make image-routed-top`` followed on that build. Later commits change
documents, run records, the pending list and the grade whose constraints the integration tables
read (155 MHz, pulled into the release clone before ``make integration-tables``), and ``.ci/run`` on a fresh clone of ``88d76e6``,
which holds them all but the generated tables and pictures, passed in 28.9 minutes.

The routed databases are those of the development build of the same RTL and flow: the DEF of the
top and of the tile, their netlists and the ECO stage reports are byte for byte equal.

Verdicts
--------

::

    SIGNOFF PASS dentil_tile-1.5: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS dentil_cgra-1.5: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

``lock`` had no locked folder beside the release clone to compare with; ``signoff lock`` on the
commit in the working checkout gives ``LOCK PASS``. The ``record`` group wrote the 1.5 rows of
runs/signoff.csv.

Figures
-------

==================================  ===================  ===================  =========================
figure                              ``dentil_tile``      ``dentil_cgra``      1.4 (tile, top)
==================================  ===================  ===================  =========================
outline (um)                        748.80 x 718.20      6,352.80 x 801.36    the same
setup slack, slow corner            +0.077 ns            +0.348 ns            +0.065, +0.154
hold slack, fast corner             +0.034 ns            +0.062 ns            +0.071, +0.061
standard-cell area (um2)            377,114              408,260              368,046, 419,141
utilization                         70.1% of the core    61.0% of the free    68.4%, 62.7%
                                                         rows
power (typical corner, workload)    25.20 mW             186.1 mW (block)     24.99, 186.7
static IR drop, worst rail          0.13%                0.42%                0.09%, 0.41%
cells (logic, sign-off size group)  18,749               9,085                19,167, 9,068
bench cycles, MACs a cycle          3,977, 20.00         3,977, 20.00         3,630, 20.00
coverage, lines and branches        100%, 100%           100%, 100%           the same
mutants caught, all and control     100%, 100%           100%, 100%           the same
==================================  ===================  ===================  =========================

The tile is the 6.06 ns tile of release 1.4's RTL, synthesized for speed (runs/speed_grade_165.rst),
so its area, power and IR differ from 1.4's. The bench gained the runs of the repairs, whose loads,
sweeps and kernels take 347 more cycles (3,977 against 3,630); throughput stays 20.00 MACs a cycle.

Our own checks on the same build
--------------------------------

=====================================  ==========================================================
check                                  result
=====================================  ==========================================================
layout check, each level, every mode,  pass at 6.45 ns: tile +0.066 ns setup with sign-off's
both library releases, both periods    libraries and +0.053 ns with the kit's, top +0.324 and
                                       +0.276 ns, hold +0.033 and +0.063 ns at the fast corner;
                                       at 6.06 ns the top's listed miss (-0.066 ns, -0.114 ns)
flat timing, both library releases     pass at 6.45 ns: setup +0.322 ns (+0.243 ns with the
                                       kit's), hold +0.063 ns (+0.050 ns); at 6.06 ns the listed
                                       misses
clock report, both corners             pass: insertion 2.738 and 1.168 ns, skew 0.438 and
                                       0.178 ns, SRAM read captures within 0.178 ns of their
                                       planned lead
utilization of the top's free rows     61.0%, the listed miss ``utilization_top_1.2``
slice sites (``make slice-check``)     pass, all 1,008 registers at 0 rows
scan shift, every chain                pass at both levels, 17,811 flops on the block's chains
configuration write check              pass, 0 of 112 and 0 of 224 placements
equivalence of the routed netlists     pass at both levels
hand-off timing read-back              pass at 6.45 ns: tile +0.054 ns, top +0.278 ns setup, hold
                                       +0.032 and +0.050 ns (kit's libraries); at 6.06 ns the
                                       listed ``handoff_setup_top_6.06`` (-0.112 ns)
outline and pins against release 1.4   the listed 113 moved top pins, the tile's pins equal
stricter antenna deck                  pass, no marker at the tile or the top
hand-off views read back               pass (``HANDOFF CHECK PASS``)
=====================================  ==========================================================

Not run: the 165 MHz sign-off configurations (``dentil_tile_165``, ``dentil_cgra_165``), since
that grade is deferred with the top's listed miss at 6.06 ns.
