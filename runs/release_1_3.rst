Release 1.3 attempt
===================

Release 1.3 was to be the area recovery outline of release 1.2 with a tile that meets timing with
the kit's own cell libraries (0.1.4) as well as with sign-off's copies (0.1.3), attempt C of
runs/tile_kit_libraries.rst: the tile synthesized for speed at high effort, and the ECO stage of
both levels repairing in every mode and corner with both library releases. The tile closed and
signed off. The top, rebuilt around the new tile, did not finish its detailed route and ECO within
the time left for a release run, so no release 1.3 was made and release 1.2 stays the release.
The default flow went back to release 1.2's tile synthesis and tile ECO; the checks on both library
releases, the hand-off timing read-back, the path classes, the antenna rule and the top's ECO on
both releases stay.

The tile
--------

The tile of attempt C was built in its own folder by ``make flow`` at the state of commit
``3a42d2b`` and signed off there by ``signoff run signoff/dentil_tile.toml -D release=1.3 --record``
(the figures were not kept in runs/signoff.csv, since no release followed)::

    SIGNOFF PASS dentil_tile-1.3: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

================================== ================= ================= ===========================
figure                             release 1.2       attempt C         run
================================== ================= ================= ===========================
sign-off setup, slow corner        +0.047 ns         +0.0425 ns        sign-off slack group
sign-off hold, fast corner         +0.070 ns         +0.0718 ns        sign-off slack group
our check, setup, 0.1.3            +0.039 ns         +0.037 ns         ``make check-tile``
our check, setup, 0.1.4            -0.179 ns         +0.032 ns         ``make check-tile``
our check, hold, 0.1.4, fast       ..                +0.017 ns         ECO stage (``bist``)
multiplier, worst path, 0.1.4      -0.179 ns         +0.176 ns         ``make tile-path-classes``
synthesized cells (all, logic)     20,364, 19,167    21,625, 19,491    synthesis summary
cell area, utilization             367,454, 68.3%    369,045, 68.6%    sign-off size figures
power, typical corner              24.99 mW          24.56 mW          sign-off power group
================================== ================= ================= ===========================

Sign-off's worst setup path of attempt C is the feedthrough ``east_data_in[29]`` to
``west_ft_out[29]``, whose two delay cells (1.25 ns at the slow corner) sit on the input's port net
ahead of the input buffer and serve the operand select behind it. Its worst hold path is
``west_ft_in[31]`` into ``g_row[1].u_pe.out_west[14]``. Sign-off read setup 0.0055 ns better than
our check.

The top
-------

========================================= ======================================================
step of the top around attempt C's tile   what was seen
========================================= ======================================================
placement repair                          5,234 ``rebuffer`` cells in the top after placement
global route                              overflow 15,635 tracks at the end, 5% of the die over
                                          its held capacity, up to 141% near (2332.8, 86.4) um
first detailed route                      158,226 violations after its second pass (13,112
                                          shorts, 8,595 of them on Metal5 in the south strip),
                                          about 40 minutes to converge; release 1.2's took 6
                                          passes and 44 seconds
diodes on every Metal5 net into a tile    140 nets, 227 diodes, then 175 antenna violations,
                                          repaired in one round
ECO                                       from -0.811 ns setup (60 endpoints) and -0.141 ns hold
                                          (22) with sign-off's libraries, 99 buffers and 27 hold
                                          cells added; its detailed route then stayed between 11
                                          and 47 violations for 30 minutes and was stopped
diodes only on nets that feed a gate of   first detailed route again about 40 minutes; after two
the top (commit ``3a42d2b``)              antenna rounds the route stage stayed at 12 violations
                                          and was stopped
release run, fresh clone of ``3a42d2b``   started, stopped in the top's first detailed route
========================================= ======================================================

The violations of the ECO's route lay along Metal5 at y = 79.3 um, just under the tile row, beside
the ``test_mode`` trunk that the first diode rule had routed again, and at the crowded mouth of the
strip near x = 2,375 um. The same top flow around attempt D's tile (links at 0.0 ns, dropped after
review) routed and closed in about ten minutes: ECO at +0.086 ns setup and +0.076 ns hold with
sign-off's libraries and +0.042 ns and +0.051 ns with the kit's, and ``make check-top`` passed in
every mode with both. The two tops differ only in the placement that their tiles' timing views
led to, and the top's strip is at the edge of what routes (runs/top_strip_demand.rst), so the cause
was not settled in the time left.

What stays
----------

* ``make check-tile``, ``make check-top`` and ``make flat-timing`` read both library releases,
  ``make handoff-timing`` reads the hand-off views back with the kit's and runs in ``make signoff``,
  and ``make tile-path-classes`` lists the tile's thin paths by class. Each failed on the 1.2 tile
  at -0.179 ns before that miss was listed in signoff/pending::

      FAULT: setup slack -0.179 ns at slow with the kit libraries, and signoff/pending has no row setup_tile_kit
      setup func   kit_slow    -0.179  not in signoff/pending
      dentil_tile func slow: setup slack -0.179 ns, and signoff/pending has no row handoff_setup_tile

* The link and feedthrough budgets are stated the right way round in the plan, and stay.
* The top's antenna diodes follow a rule in place of one named net (plan, Antennas): every net of
  the top that reaches a tile input, feeds a gate of the top and has wire on Metal5. Around the 1.2
  tile that is 58 nets and 121 diodes, and the top routes as quickly as release 1.2's.
* The top's ECO repairs with both library releases and closes setup with 0.03 ns in hand. With the
  diodes, the reset's recovery path from ``u_core_reset`` to the west feeders read -0.040 ns with
  the kit's libraries after release 1.2's ECO; this ECO left +0.147 ns with sign-off's libraries
  and +0.042 ns with the kit's, and hold at +0.062 ns and +0.055 ns at the fast corner.
* The default build (this flow at commit ``bf51909``, in a folder of its own) was signed off at both
  levels without ``--record``. The tile is release 1.2's and passed
  (``SIGNOFF PASS dentil_tile-1.2: 29 passed``). The top passed every group but ``record``, which
  compares its figures with those recorded for release 1.2::

      PASS  antenna      1 of 1 items passed, 104 s
      PASS  slack        69 of 69 items passed, 243 s
      PASS  drc          3 of 3 items passed, 2198 s
      FAIL  record       18 of 19 items passed, 0 s
              fail excepted_endpoints: 4028, recorded as 4016 (within 0.02)
      SIGNOFF FAIL dentil_cgra-1.2 (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

  Its setup is +0.176 ns (slow corner) and its hold +0.059 ns (fast corner), with 421,090 um2 of
  cells and 186.3 mW. The record's miss is listed in signoff/pending, since the recorded figures
  stay those of the release.
* The tile's ECO went back to release 1.2's, since a tile closed on both releases changes the views
  that the top is placed by, and the top around attempt C did not route in time.

Not done
--------

No ``make handoff``, ``make handoff-check`` or ``make antenna-strict`` ran on a 1.3 build, and the
top of attempt C was never signed off. The three attempts on the kit's libraries that reached the
ECO stage (A, C and D of runs/tile_kit_libraries.rst) are recorded with their figures, and the miss
stays in signoff/pending with release 1.2's figure, -0.179 ns.
