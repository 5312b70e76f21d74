====================
Dentil-CGRA releases
====================

Release 1.5
===========

Release 1.5 repairs four faults of the top's RTL, each shown first by a bench run or check of its
own (runs/repairs_1_5.rst). Both levels are laid out afresh from ``rtl/`` at 6.06 ns, the period of
the deferred 165 MHz grade, and signed off at the specification's 6.45 ns (155 MHz). The tile's RTL
is release 1.4's, now synthesized for speed. The top carries no ECO (``TOP_ECO`` = 0), and its flow
ends with ``10_final``. The release comes from a clean checkout of commit ``2f67602`` with
``build/`` empty and an empty HOME: ``.ci/run`` (``make test``), then ``make signoff
SIGNOFF_FLAGS=--record`` on the same build, followed by ``make antenna-strict``, ``make handoff``,
``make handoff-check`` and ``make integration-tables`` (runs/release_1_5.rst). It
is the default, and release 1.4 is rebuilt from commit ``3306c13``.

The repairs, as the interface sees them:

* A core register read cut by ``rst_n`` ends either with ``apb_pslverr`` and read data 0 or
  normally with the register's value, where in 1.4 it could end normally with data 0. The held
  read data and error load only on an access, and the acknowledge rises one edge after them, so a
  core register transfer takes about one ``pclk`` cycle longer.
* ``STATUS.load_busy``, ``sweep_busy`` and ``kernel_busy`` fall on the edge that sets the
  operation's bit in ``IRQ_STATUS``, together with the state they guard (the loaded marks, the
  remap table and FAULT_MAP), so a start or a ``STATUS`` read right after a busy bit falls sees the
  finished operation. ``sweep_busy`` falls one edge later than in 1.4.
* A configuration write cut by ``rst_n`` stores its word whole, at its own address, or not at all.
  The SRAM's write enable comes from a register one cycle after the write, so the word reaches the
  SRAM one ``clk`` edge later than in 1.4.
* A kernel whose selected rows fill very different numbers of results no longer hangs. Beyond a
  lag of 503 results between selected rows, stream out marks an output overrun, sends the beats
  that every selected row had filled and drops the rest, and the kernel completes with
  ``kernel_done`` (plan, Buffers).

For the chip, the outline, pin layers, supplies, port budgets and register map are those of 1.4. The
pin placer put 113 of the top's 288 pins elsewhere on their edges: 50 ``s_axis_tdata`` pins, 57
``m_axis_tdata`` pins, ``m_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast`` and ``scan_out[24]``,
``scan_out[26]`` and ``scan_out[27]``, each within 21.84 um of its 1.4 position along its edge, and
the two data buses within their 1.4 spans. ``make outline-pins-check`` compares the views with 1.4's tables in ``views/`` and
lists these pins as ``outline_pins_dentil_cgra``. The tile's pins equal 1.4's. The top's own scan
chains on ``clk`` are 399 to 596 flops long, and the chains hold 17,811 flops in all (integration
notes, Scan chains). At the slow corner ``clk`` reaches the block's registers with 2.74 ns of insertion and
0.44 ns of skew (2.70 ns and 0.45 ns in 1.4).

Sign-off
--------

The release run renews runs/signoff.csv and ends with::

    SIGNOFF PASS dentil_tile-1.5: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS dentil_cgra-1.5: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

================================== ==================== ==================== ==========
figure                             ``dentil_tile-1.5``  ``dentil_cgra-1.5``  limit
================================== ==================== ==================== ==========
verdict                            PASS                 PASS                 every group
setup slack, slow corner           +0.077 ns            +0.348 ns            >= 0
hold slack, fast corner            +0.034 ns            +0.062 ns            >= 0
insertion and skew, slow           ..                   2.74 ns, 0.44 ns     5.1, 0.7
static IR drop                     0.13%                0.42%                1%, 2%
utilization                        70.1% of the core    61.0% of the free    68%, 62%
                                                        rows
power, typical corner              25.20 mW             186.1 mW (block)     ..
================================== ==================== ==================== ==========

The tile's worst setup path is the ``bist_signature[6]`` output port, and the top's a
configuration word bit into column 5's strip stage. With the kit's libraries our layout checks read
the tile at +0.053 ns and the top at +0.276 ns of setup, and +0.032 ns and +0.050 ns of hold at the
fast corner. Flat timing reads +0.243 ns of setup, on the staged core reset into ``u_tile_5``, and
+0.050 ns of hold, and the hand-off read-back gives +0.054 ns for the tile and +0.278 ns for the
top. Every tile-to-tile link holds by +0.57 ns or more (+0.52 ns with the kit's libraries).

Listed misses
-------------

================== ================================== ============================================
item               best figure                        cause
================== ================================== ============================================
top utilization    61.0% of the free rows against     The global placement's timing buffers come
                   62% (``utilization_top_1.2``)      out smaller for the repaired netlist
                                                      (runs/repairs_1_5.rst, Utilization). The
                                                      outline is frozen, and no cells are added
                                                      to fill it.
top pins           113 of 288 elsewhere on their      The pin placer works from the netlist, which
                   edges than in 1.4                  1.5 synthesizes afresh.
                   (``outline_pins_dentil_cgra``)
165 MHz grade      at 6.06 ns the top's setup         The grade is deferred. Every mode meets
                   -0.066 ns (-0.114 ns with the      6.45 ns (runs/repairs_1_5.rst).
                   kit's libraries), flat timing
                   -0.147 ns, hand-off read-back
                   -0.112 ns (the ``*_6.06`` rows)
tile cells         18,749 against the planned 17,000  As in 1.0.
top cells          9,085 against the planned 25,000   As in 1.0.
top equivalence    ``scan_out`` left out              As in 1.0.
================== ================================== ============================================

The thinnest figures are the tile's setup with the kit's libraries (+0.053 ns) and the tile's hold
at the fast corner (+0.034 ns in sign-off); both pass.


Release 1.4
===========

Release 1.4 adds the FAULT_HISTORY register (interface, section "FAULT_MAP, FAULT_HISTORY and
BIST_INJECT"): a sticky record, at 0x040, of every PE that a sweep has failed since software last
cleared it, so that flight software tells a transient failure from a permanent one. It is the one
RTL change since the freeze (commit ``09f5160``), also kept as one patch,
``eco/fault_history.patch``. The tile is release 1.3's. The top is release 1.3's routed top with
the change made as an ECO on its database: main rebuilds the base from release 1.3's RTL (the patch
reversed on a copy of ``rtl/``), ``scripts/eco_patch.py`` writes the gate-level patch from the
synthesis of ``rtl/`` against it, and ``flow/top/change.tcl`` places and routes that patch with
every cell of the base in its place (runs/functional_eco.rst). It comes from one ``make signoff``
run on a clean checkout of commit ``3306c13`` with ``build/`` empty, followed on that build by
``make antenna-strict``, ``make handoff``, ``make handoff-check`` and ``make integration-tables``
(runs/release_1_4.rst). It was the default until release 1.5; ``make OUTLINE=1.1`` and ``OUTLINE=1.0`` still build the
earlier outlines (without the change), and releases 1.2 and 1.3 are rebuilt from their commits.

For the chip, the block's outline, pins, pin order, supplies and port budgets are those of 1.3, and
the register map gains FAULT_HISTORY, with addresses from 0x044 up now ending with
``apb_pslverr`` (0x040 before). The top's scan chains 29 and 30 are 500 and 491 flops long (484
and 483 in 1.3), and the chains hold 17,808 flops in all (integration notes, Scan chains). The
top's clk skew across the block is 0.45 ns at the slow corner (0.33 ns in 1.3), since the new
flops come through new leaf buffers up to 0.12 ns after the other registers.

The ECO
-------

========================================  ==================================================
figure                                    release 1.4
========================================  ==================================================
changed endpoints (patch)                 25: ``read_data_hold[23:0]`` and ``error_hold``
cells the patch adds and removes          157 and 0 (24 flops, 24 a21o at the read data
                                          flops, one shared select, the flops' set and clear)
nets whose pins change (patch)            246
cells added in the layout                 244: 155 of the patch's, 3 clock leaf buffers, 86 of
                                          repair
cells removed, moved (sign-off)           0, 0
nets rerouted (sign-off, by wires)        1,794
run time                                  3.9 minutes from the changed synthesis to
                                          ``12_final``; 7.0 for the base top from synthesis
========================================  ==================================================

Sign-off
--------

================================== ==================== ==================== ==========
figure                             ``dentil_tile-1.4``  ``dentil_cgra-1.4``  limit
================================== ==================== ==================== ==========
verdict                            PASS                 PASS, ``[frozen]``   every group
setup slack, slow corner           +0.065 ns            +0.154 ns            >= 0
hold slack, fast corner            +0.071 ns            +0.061 ns            >= 0
insertion and skew, slow           ..                   2.70 ns, 0.45 ns     5.1, 0.7
static IR drop                     0.09%                0.41%                1%, 2%
utilization                        68.4% of the core    62.7% of the free    68%, 62%
                                                        rows
power, typical corner              24.99 mW             186.7 mW (block)     ..
================================== ==================== ==================== ==========

With the kit's libraries our layout checks read the changed top at +0.046 ns of setup and
+0.054 ns of hold; flat timing reads +0.013 ns (inside a tile, as in 1.3), and the hand-off
read-back +0.013 ns for the tile and +0.046 ns for the top.


Release 1.3
===========

Release 1.3 keeps the area recovery outline, RTL, constraints and synthesis settings of release 1.2, and
closes timing at both levels with the kit's own cell libraries (release 0.1.4) as well as with
sign-off's copies (0.1.3). The tile ``dentil_tile`` is 748.80 x 718.20 um, placed six times, and the
top ``dentil_cgra`` is 6,352.80 x 801.36 um (5.09 mm2) with its ten SRAMs. It comes from one
``make signoff`` run on a clean checkout of commit ``38fc7dd`` with ``build/`` empty, followed by
``make antenna-strict`` on that run's databases and by ``make handoff``, ``make handoff-check`` and
``make integration-tables`` at commit ``a5067fc``, which changes how the hand-off constraints
write the port budgets (runs/release_1_3.rst). It was the default until release 1.4; ``make OUTLINE=1.1`` and
``OUTLINE=1.0`` still build the earlier outlines, and release 1.2 is rebuilt from commit
``273143d``.

The views are those of 1.2, written by the same targets, with the same outline, pin layers and
supplies. For the chip, three things change. The tile and the top meet setup and hold with the
kit's libraries. The hand-off SDC counts each port budget from the reference register's late
arrival for maximum delays and its early arrival for minimum delays, as sign-off's timer does,
where 1.2's counted both from the midway arrival (integration notes, Port budgets). And the pin
placer, which follows the top's placement, put a few pins elsewhere on the same edges: the last
``s_axis_tdata`` pin 0.84 um further north, ``m_axis_tready``, ``m_axis_tvalid`` and
``m_axis_tlast`` at 323.40, 328.44 and 336.84 um on the east edge, and the ``scan_out`` pins within
864.96 to 5,423.04 um on the south edge; the top's own scan chains are 400 to 593 flops long
(integration notes, Outline and pins, Scan chains).

Sign-off
--------

================================== ==================== ==================== ==========
figure                             ``dentil_tile-1.3``  ``dentil_cgra-1.3``  limit
================================== ==================== ==================== ==========
verdict                            PASS                 PASS                 every group
setup slack, slow corner           +0.065 ns            +0.156 ns            >= 0
hold slack, fast corner            +0.071 ns            +0.061 ns            >= 0
insertion and skew, slow           ..                   2.58 ns, 0.33 ns     5.1, 0.7
static IR drop                     0.09%                0.41%                1%, 2%
die area                           537,788 um2          5,090,880 um2        538,000,
                                                                             5,270,000
utilization                        68.4% of the core    62.1% of the free    68%, 62%
                                                        rows
power, typical corner              25.00 mW             186.5 mW (block)     ..
================================== ==================== ==================== ==========

With the kit's libraries our layout checks read the tile at +0.013 ns and the top at +0.118 ns of
setup, and +0.046 ns and +0.054 ns of hold at the fast corner; flat timing reads +0.013 ns and
+0.054 ns, and the hand-off views read back give the same. Every tile-to-tile link holds by
+0.70 ns or more. The stricter antenna deck finds no marker on the merged GDS of either level.

What changed since 1.2
----------------------

* The tile's route stage keeps 0.03 ns of hold in hand, and its ECO repairs every mode and corner
  with both library releases, asking 0.02 ns of setup. The top's ECO does the same, asking 0.03 ns.
* The top's clock trunk nets route on Metal3 to Metal5 (plan, Insertion and skew).
* The top's antenna diodes go on every net of the top that reaches a tile input, feeds a gate of
  the top and has wire on Metal5, instead of one named net (plan, Antennas).
* ``make check-tile``, ``make check-top`` and ``make flat-timing`` time every mode and corner with
  both library releases, and ``make handoff-timing`` reads the hand-off views back with the kit's
  libraries in every ``make signoff``. ``make tile-path-classes`` lists the tile's setup paths
  under 0.2 ns by class.
* The hand-off SDC writes port budgets from the reference register's late and early arrivals.

Listed misses
-------------

================== ================================== ============================================
item               best figure                        cause
================== ================================== ============================================
tile cells         19,167 against the planned 17,000  As in 1.0.
top cells          8,873 against the planned 25,000   As in 1.0.
top equivalence    ``scan_out`` left out              As in 1.0.
================== ================================== ============================================

The tile's setup margin with the kit's libraries (+0.013 ns) and the top's utilization (0.1 points
over 62%) are the thinnest figures; both pass.

Release 1.2
===========

Release 1.2 is the area recovery outline: the same RTL, memories and locked limits as 1.1, with a
20-row south strip under the tile row and a tile of 190 rows (plan, Area recovery outline). The
tile ``dentil_tile`` is 748.80 x 718.20 um, placed six times, and the top ``dentil_cgra`` is
6,352.80 x 801.36 um (5.09 mm2) with its ten SRAMs. It comes from one ``make signoff`` run on a
clean checkout of commit ``273143d`` with ``build/`` empty, followed by ``make handoff``,
``make handoff-check`` and ``make antenna-strict`` on that run's databases (runs/release_1_2.rst).
It is the default outline; ``make OUTLINE=1.1`` and ``OUTLINE=1.0`` still build the earlier ones.

The views are those of 1.1, written by the same targets. For the chip, the outline and the pin
positions change (integration notes, Outline and pins): the die is 46.08 um narrower, the east-edge
pins move with it and ``clk`` stands at x = 3,136.32 um.

Sign-off
--------

================================== ==================== ==================== ==========
figure                             ``dentil_tile-1.2``  ``dentil_cgra-1.2``  limit
================================== ==================== ==================== ==========
verdict                            PASS                 PASS                 every group
setup slack, slow corner           +0.047 ns            +0.180 ns            >= 0
hold slack, fast corner            +0.070 ns            +0.046 ns            >= 0
insertion and skew, slow           ..                   2.50 ns, 0.37 ns     5.1, 0.7
static IR drop                     0.09%                0.42%                1%, 2%
die area                           537,788 um2          5,090,880 um2        538,000,
                                                                             5,270,000
utilization                        68.3% of the core    62.6% of the free    68%, 62%
                                                        rows
power, typical corner              24.99 mW             186.3 mW (block)     ..
================================== ==================== ==================== ==========

Flat timing across both levels gives setup +0.039 ns and hold +0.046 ns, and every tile-to-tile
link holds by +0.69 ns or more. The stricter antenna deck finds no marker on the merged GDS of
either level (runs/antenna_strict.rst).

What changed since 1.1
----------------------

* The tile is 190 rows: a 6-row control band and, for each PE, six logic rows under its 40 slices.
  The top's south strip is 20 rows, and the east corridor stays at 60 um.
* The top's global route holds back 90% of Metal1 and 20% of Metal3 (50% and none in 1.1), the
  shares that detailed routing fills in the strip (runs/top_strip_demand.rst). Detailed routing of
  the top takes 6 passes.
* The tile keeps its scan port buffers through placement repair, which had taken one out.
* The top's route stage puts diodes on the strip net ``g_strip[1].u_strip_stage.bist_pattern[9]``,
  which sign-off's antenna check read over the limit in the first release run.
* ``make utilization-check`` measures the top's cells over its free rows in every test run.

Listed misses
-------------

================== ================================== ============================================
item               best figure                        cause
================== ================================== ============================================
tile cells         19,167 against the planned 17,000  As in 1.0.
top cells          8,870 against the planned 25,000   As in 1.0.
top equivalence    ``scan_out`` left out              As in 1.0.
================== ================================== ============================================

The tile's setup margin (+0.047 ns, a port path through hold delay cells) and the top's utilization
(0.6 points over 62%) are the thinnest figures; both pass.

Release 1.1
===========

Release 1.1 is the derivative outline: the same RTL, memories and locked limits as 1.0, with the
tile reshaped to the height of the memory column (plan, Derivative outline). The tile
``dentil_tile`` is 756.48 x 710.64 um, placed six times, and the top ``dentil_cgra`` is
6,398.88 x 801.36 um (5.13 mm2) with its ten SRAMs. It comes from one ``make signoff`` run on a
clean checkout of commit ``85d0d4a`` with ``build/`` empty, followed by ``make handoff`` and
``make handoff-check`` on that run's databases (runs/release_1_1.rst). ``make OUTLINE=1.1`` builds
it, in ``build/outline-1.1``; since release 1.2 the flow keeps the tile's scan port buffers and adds
two antenna diodes, so a rebuild differs from the release in those cells.

The views are those of 1.0 (below), written by the same targets. Two things differ for the chip:
the outline and pin positions (integration notes, Outline and pins), and the tile's placement
script, which now takes its row arrangement from the outline's settings (``TILE_BAND_ROWS`` = 8 and
``TILE_LOGIC_ROWS`` = 5 for 1.1, 8 and 0 for 1.0).

Sign-off
--------

================================== ==================== ==================== ==========
figure                             ``dentil_tile-1.1``  ``dentil_cgra-1.1``  limit
================================== ==================== ==================== ==========
verdict                            PASS                 PASS                 every group
setup slack, slow corner           +0.009 ns            +0.167 ns            >= 0
hold slack, fast corner            +0.071 ns            +0.004 ns            >= 0
insertion and skew, slow           ..                   2.88 ns, 0.43 ns     5.1, 0.7
static IR drop                     0.07%                0.41%                1%, 2%
die area                           537,585 um2          5,127,806 um2        538,000,
                                                                             5,270,000
utilization of the free rows       69.1%                59.1%                68%, 62%
power, typical corner              24.90 mW             186.2 mW (block)     ..
================================== ==================== ==================== ==========

Flat timing across both levels gives setup +0.117 ns and hold +0.010 ns, and every tile-to-tile
link holds by +0.68 ns or more. The stricter antenna deck finds no marker on the merged GDS of
either level (runs/antenna_strict.rst).

What changed since 1.0
----------------------

* The tile is 188 rows: the 8-row control band and, for each PE, five logic rows under its 40
  slices. The top's south strip is 22 rows, the height that its routing needs
  (runs/top_derivative_floorplan.rst), and its east corridor is 60 um.
* Our layout check and the flow's stages time the tile's output ports from sign-off's reference
  arrival, and the tile's port drivers are sized for their loads (runs/tile_port_timing.rst).
* The top's ECO repairs the core inputs against a 0.25 ns hold margin, for flat timing.
* ``make antenna-strict`` runs the stricter antenna deck on both levels.

Listed misses
-------------

================== ================================== ============================================
item               best figure                        cause
================== ================================== ============================================
top utilization    59.1% of the free rows against     The 62% point is a 21-row south strip,
                   62%                                which did not route
                                                      (runs/top_derivative_floorplan.rst).
tile cells         19,167 against the planned 17,000  As in 1.0.
top cells          8,935 against the planned 25,000   As in 1.0.
top equivalence    ``scan_out`` left out              As in 1.0.
================== ================================== ============================================

The margins are thin in two places: the tile's setup (+0.009 ns) and the top's hold at the fast
corner (+0.004 ns). Both pass sign-off.

Release 1.0
===========

Release 1.0 is the block as it goes to chip integration: the six-column Dentil-CGRA array on IHP
SG13G2 at 155 MHz, hardened as the tile ``dentil_tile`` (846.72 x 635.04 um, placed six times)
and the top ``dentil_cgra`` (6,920.16 x 801.36 um, 5.55 mm2) with its ten SRAMs. Everything in it
comes from one ``make signoff`` run on a clean checkout of the release commit, with ``build/``
empty, followed by ``make handoff`` on that run's databases (runs/release_1_0.rst).

Contents
--------

The repository at the release commit holds the RTL and its testbench, the reference model, the
constraints of each mode, every layout stage from synthesis to the ECO stage and GDS, the sign-off
configurations and the run records. The views are written into ``build/handoff/`` and are not
committed:

========================================== ======================================================
view                                       how it is made
========================================== ======================================================
GDS of each level                          KLayout merges the cells', SRAMs' and tile's layouts
                                           into the routed DEF (``scripts/merge_gds.py``)
tile LEF                                   the router's abstract of the routed tile, clipped to
                                           the outline with the real shapes round each edge pin
                                           and the antenna figures of every pin
                                           (``scripts/clip_abstract.py``)
top LEF                                    the router's abstract of the routed top, with its
                                           signal pins and the TopMetal2 supply pins
Liberty, three corners, each level         the timer's model of the routed level with extracted
                                           wires, one corner a session, from an SDC without
                                           driving cells; the top's carries the clock insertion
routed netlists                            the ECO stage's database without fill cells (for
                                           simulation) and with fill and supplies (for LVS); the
                                           top's keeps the tiles as instances
SPEF, slow and fast                        one extraction with the kit's nominal rules, its
                                           capacitance scaled by 1.12 and 0.88, as sign-off reads
                                           the corners (``flow/parasitics.tcl``)
SDC of each mode and corner                written by the timer from the project's constraints,
                                           with every object named and the port budgets as numbers
slice placement script and sites           the tile's ``flow/tile/slices.tcl`` and the sites it
                                           wrote for the routed tile
scan chain table                           chain, ports, clock and length, traced in the netlists
========================================== ======================================================

``make handoff-check`` reads each view back: the LEF and GDS in KLayout against the outline and
pins, the LVS netlists against the simulation netlists, and the netlists, SPEF, SDC and Liberty in
the timer with no object left unmatched.

Sign-off
--------

Figures of the release run; the full list is in runs/release_1_0.rst.

================================== ==================== ==================== ==========
figure                             ``dentil_tile``      ``dentil_cgra``      limit
================================== ==================== ==================== ==========
verdict                            PASS                 only the area goal   every group
                                                        failed
setup slack, slow corner           +0.109 ns            +0.186 ns            >= 0
hold slack, fast corner            +0.055 ns            +0.060 ns            >= 0
insertion and skew, slow           ..                   2.37 ns, 0.27 ns       5.1, 0.7
static IR drop                     0.04%                0.42%                1%, 2%
die area                           537,701 um2          5,545,539 um2        538,000,
                                                                             5,270,000
utilization of the free rows       68.4%                37%                  68%, 62%
power, typical corner              24.77 mW             185.1 mW (block)     ..
================================== ==================== ==================== ==========

Flat timing across both levels gives setup +0.113 ns and hold +0.063 ns, and every
tile-to-tile link holds by +0.77 ns or more.

Listed misses
-------------

Each stands in ``signoff/pending`` with its figure and cause. None of them is a sign-off check.

================== ================================== ============================================
item               best figure                        cause
================== ================================== ============================================
top outline goal   5,545,539 um2 against 5,270,000    The memory column's pin channels, not its
                                                      SRAMs, set the die height, and channels
                                                      narrow enough for the goal did not route in
                                                      three floorplan attempts
                                                      (runs/top_floorplan.rst).
top utilization    37% of the free rows against  With the column setting the height, the
                   62%                                south strip under the tile row is 158.76 um
                                                      tall for about 200,000 um2 of logic.
tile cells         19,167 against the planned 17,000  Select logic round the contexts, operands and
                                                      signature inputs (plan, Measured synthesis
                                                      counts). Nothing added or removed.
top cells          8,973 against the planned 25,000   The FIFOs live in the SRAMs, and the remap
                                                      table, fault map and loader are small.
tile layout check  -0.005 ns on ``west_data_out[4]``  The router's timer counts the port budget
                                                      from a reference clock 0.10 ns earlier than
                                                      sign-off's, which reads +0.109 ns
                                                      (runs/flow_signoff_correlation.rst).
top equivalence    ``scan_out`` left out              Only whole ports can be removed from the
                                                      proof; the scan shift simulation of the
                                                      routed block covers the tiles' scan outputs.
================== ================================== ============================================

What was not checked
--------------------

The SRAMs are the kit's macros, timed by the kit's Liberty and checked as black boxes by LVS.
Power and IR drop rest on the testbench's workload without cell delays, so glitch power is left
out, and each tile draws its own bench's power in the top's IR run. Current density is not judged.
DRC runs the kit's deck with its extra rules. The stricter antenna deck was run on this release's
layout after the release, with no marker at either level (runs/antenna_strict.rst). Detailed lists are in the
integration notes (What was not checked) and each run record.

Figures of releases 1.0 to 1.2
------------------------------

The README status table gives releases 1.3 to 1.5. These are the columns of the three older
releases that it no longer holds, as each release run measured them (runs/release_1_0.rst,
runs/release_1_1.rst, runs/release_1_2.rst).

.. list-table::
   :header-rows: 1
   :widths: 24 14 20 21 21

   * - target (specification)
     - limit
     - release 1.0
     - release 1.1
     - release 1.2
   * - core clock, setup at the slow corner with OCV
     - 6.45 ns, WNS >= 0
     - tile +0.109 ns, top +0.186 ns; flat +0.113 ns
     - tile +0.009 ns, top +0.167 ns; flat +0.117 ns
     - tile +0.047 ns, top +0.180 ns; flat +0.039 ns
   * - setup with the kit's cell libraries (0.1.4), slow corner
     - WNS >= 0
     - ..
     - tile -0.043 ns (hand-off read-back)
     - tile -0.179 ns, top +0.158 ns; flat -0.179 ns (missed)
   * - hold, every corner
     - >= 0
     - tile +0.055 ns, top +0.060 ns; flat +0.063 ns; links +0.77 ns or more
     - tile +0.071 ns, top +0.004 ns; flat +0.010 ns; links +0.68 ns or more
     - tile +0.070 ns, top +0.046 ns; flat +0.046 ns; links +0.69 ns or more
   * - APB clock
     - 20 ns
     - met in every mode
     - met in every mode
     - met in every mode
   * - insertion delay, block pin to any flop or SRAM
     - 5.1 ns
     - 2.37 ns slow, 1.01 ns fast
     - 2.88 ns slow, 1.23 ns fast
     - 2.50 ns slow, 1.08 ns fast
   * - skew across the block
     - 0.7 ns
     - 0.27 ns slow, 0.13 ns fast
     - 0.43 ns slow, 0.15 ns fast
     - 0.37 ns slow, 0.14 ns fast
   * - tile tree, skew inside a tile
     - 1.8 ns, 0.2 ns
     - 1.46 ns, 0.13 ns (slow)
     - 1.46 ns, 0.15 ns (slow)
     - 1.65 ns, 0.16 ns (slow)
   * - block pin to tile pins, adjacent tile pins
     - 2.8 ns, 0.15 ns
     - 0.81 ns, 0.04 ns (slow)
     - 1.27 ns, 0.11 ns (slow)
     - 0.70 ns, 0.06 ns (slow)
   * - SRAM read capture against its SRAM's clock
     - 0.3 ns
     - 0.09 ns (slow)
     - 0.08 ns (slow)
     - 0.13 ns (slow)
   * - port budgets (stream in 2.9, stream out 2.6, APB 9 ns)
     - as stated
     - sign-off passes at both levels
     - sign-off passes at both levels
     - sign-off passes at both levels
   * - throughput
     - 20 MACs a cycle
     - 20.00
     - 20.00
     - 20.00
   * - scripted registers after routing
     - within two rows of their sites, in slice and bit order
     - all 1,008 at 0 rows
     - all 1,008 at 0 rows
     - all 1,008 at 0 rows
   * - utilization
     - tile 68%, top 62%
     - tile 68.4%; top 37% of its free rows (open)
     - tile 69.1%; top 59.1% of its free rows (open)
     - tile 68.3%; top 62.6% of its free rows
   * - die area (outline goal of the locked limits)
     - tile 538,000 um2, top 5,270,000 um2
     - tile 537,701 um2; top 5,545,539 um2 (missed)
     - tile 537,585 um2; top 5,127,806 um2
     - tile 537,788 um2; top 5,090,880 um2
   * - channels between tiles
     - at most 25 um
     - 20.16 um
     - 20.16 um
     - 20.16 um
   * - routing layers
     - tile Metal1-4, top Metal1-5
     - as set; router and sign-off DRC clean
     - as set; router and sign-off DRC clean
     - as set; router and sign-off DRC clean
   * - static IR drop
     - 3% per rail (1% tile, 2% top)
     - tile 0.04%, top 0.42%
     - tile 0.07%, top 0.41%
     - tile 0.09%, top 0.42%
   * - antennas on the merged GDS, nets across tile and SRAM edges included
     - kit's ratio of 200 (220 accepted on the stricter deck)
     - no marker at the tile or the top
     - no marker at the tile or the top
     - no marker at the tile or the top
   * - outline cap
     - 7 mm2
     - 5.55 mm2
     - 5.13 mm2
     - 5.09 mm2
   * - coverage
     - 90% of lines and branches
     - 100% and 100% at both levels
     - 100% and 100% at both levels
     - 100% and 100% at both levels
   * - mutants caught
     - 85% of all, 70% in control logic
     - tile 100% and 100%, top 100% and 95%
     - tile 100% and 100%, top 100% and 95%
     - tile 100% and 100%, top 100% and 95%
   * - cells
     - tile 17,000, top 25,000, block 127,000
     - 19,167, 8,973, 123,975 (open)
     - 19,167, 8,935, 123,937 (open)
     - 19,167, 8,870, 123,872 (open)
