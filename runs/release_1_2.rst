Release 1.2 run
===============

Release 1.2 is the area recovery outline (plan, Area recovery outline), made from commit
``273143d`` by one ``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` run on a fresh clone with
``build/`` empty. The run rebuilt both levels from the RTL through synthesis, layout, the ECO stage
and the GDS, ran our own checks of the routed levels (the top's utilization of its free rows among
them) and both equivalence proofs, and then the whole sign-off of the tile and of the top. It took
36 minutes on the build machine, with a CI run beside it. ``make handoff``,
``make handoff-check`` and ``make antenna-strict`` followed on the same build.

A first run of the same kind, on commit ``c336aac``, failed the top's antenna group on one net and
passed every other group of both levels::

    FAIL  antenna      0 of 1 items passed, 33 s
            fail nets: 1 nets break an antenna rule: g_strip[1].u_strip_stage.bist_pattern[9] on
            Metal4 at u_tile_1/bist_pattern[9] (ratio 206.82, at most 200.00)
    SIGNOFF FAIL dentil_cgra-1.2 (not signed off): 29 passed; failed: antenna

The net runs from strip stage 1's register to tile 1's input and to the next scan flop's scan input,
and crosses over on Metal5. Sign-off counts the Metal4 wire into the tile's pin against the scan
flop's gate (206.82); the router's own check counts it against the tile's gate and read 26.69, so
its repair left the net alone. A diode beside the scan flop alone moved the miss to the tile's own
input (208.34), since each side of the Metal5 crossing has no diffusion until Metal5. Commit
``273143d`` puts a diode beside each gate of the top on that net and one below the tile's input,
on the routed database, and routes that net again; the ECO's figures were unchanged, and sign-off's
antenna group then passed on the rebuilt top (run cgra-antenna).

Verdicts
--------

::

    SIGNOFF PASS dentil_tile-1.2: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS dentil_cgra-1.2: 30 passed; not applicable: frozen, rebuilt, faults, record

Every group of both levels passed, the locked ``die_area_um2`` goals among them::

    goals  die_area_um2  5.3779e+05 (at most 5.38e+05)          dentil_tile-1.2
    goals  die_area_um2  5.0909e+06 (at most 5.27e+06)          dentil_cgra-1.2

Figures
-------

==================================  ===============  ==================  =========================
figure                              ``dentil_tile``  ``dentil_cgra``     1.1 (tile, top)
==================================  ===============  ==================  =========================
outline (um)                        748.80 x 718.20  6,352.80 x 801.36   756.48 x 710.64,
                                                                         6,398.88 x 801.36
die area (um2)                      537,788          5,090,880           537,585, 5,127,806
setup slack, slow corner            +0.047 ns        +0.180 ns           +0.009, +0.167
hold slack, fast corner             +0.070 ns        +0.046 ns           +0.071, +0.004
standard-cell area (um2)            367,454          418,992             371,667, 418,357
utilization                         68.3% of the     62.6% of the free   69.1%, 59.1%
                                    core             rows
power (typical corner, workload)    24.99 mW         186.3 mW (block)    24.90, 186.2
static IR drop, worst rail          0.09%            0.42%               0.07%, 0.41%
cells (logic, sign-off size group)  19,167           8,870               19,167, 8,935
mutants caught, all and control     100% and 100%    100% and 95%        the same
lines and branches covered          100% and 100%    100% and 100%       the same
==================================  ===============  ==================  =========================

The top's one surviving control mutant is that of 1.0 and 1.1, ``rtl/dentil_strip_stage.sv:35``,
``g_strip[3].u_strip_stage.column_active`` stuck at 1; the testbench sources are locked.

The tile's utilization is sign-off's (cells over the core). The top's is ``make
utilization-check``: its cells over the rows that the macros and their halos leave free
(668,802 um2), which must be at least 62%.

Worst paths and margins
-----------------------

From sign-off's timing reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` of each level):

===========  =====  ===================================================================  =========
level        side   path                                                                 slack
===========  =====  ===================================================================  =========
tile         setup  ``g_row[2].u_pe.signature[0]`` to the output port                    +0.047 ns
                    ``bist_signature[32]``, slow corner, ``func`` and ``bist``
tile         hold   input port ``east_data_in[66]`` to output port ``west_ft_out[66]``   +0.070 ns
                    (the feedthrough), fast corner
top          setup  ``u_out_buffer_2.u_sram`` ``B_DOUT[2]`` to its read capture,        +0.180 ns
                    slow corner
top          hold   ``u_config_ram_0.enable_pin`` to the SRAM's ``A_MEN``, fast corner,  +0.046 ns
                    ``bist`` and ``func``
===========  =====  ===================================================================  =========

* Tile setup. The signature register drives its MISR feedback and the port, 90 fF with a
  0.57 ns slew from a ``sg13g2_sdfrbpq_1`` (0.75 ns), and the route stage's hold repair put two
  delay cells (1.14 ns) and a buffer on the way to the port's ``sg13g2_buf_1``, because the port's
  hold budget asks for that much delay. This was also 1.1's kind of worst path (a port path), and
  release 1.1's record did not name it.
* Tile hold. The feedthrough carries the east neighbour's output across the tile without a
  register; the path is two buffers, and its budgets leave it the least hold of the tile.
* Top setup. The output buffer's read access is 5.56 ns at the slow corner, so the capture at the
  pins has 0.18 ns left after its setup time in the 6.45 ns cycle. The SRAM's clock leaf and its
  captures arrive within 0.07 ns of each other (``make clock-report``).
* Top hold. The pin register stands beside the SRAM, and the SRAM's ``A_MEN`` asks 0.14 ns of hold
  at the fast corner; the repair's two buffers leave 0.046 ns.

``runs/flow_signoff_correlation.rst`` measured our readings within 7 ps of sign-off's at the top
and, on the tile's register paths, 0.066 ns more pessimistic than sign-off (our extractor's 3% more
capacitance). In this run the layout checks read the tile at +0.039 ns setup and +0.070 ns hold and
the top at +0.039 ns (``bist``) and +0.032 ns, so the flow was 8 ps under sign-off on the tile's
setup and 14 ps under on the top's hold. Three of the four margins are thicker than those
differences. The tile's setup margin (+0.047 ns) is thinner than the 0.066 ns that the correlation
record gives for register paths, and it is a port path whose delay is mostly the hold repair's
delay cells, so a change to the port's hold budget or to the repair moves it directly.

Flat timing across both levels (``make flat-timing``) reads setup +0.039 ns inside tile 3
(``g_row[3].u_pe.operand_a[1]`` to ``product[23]``, the multiplier) and hold +0.046 ns on the same
``A_MEN`` path; every tile-to-tile link holds by +0.69 ns or more at the fast corner and meets setup
by +0.81 ns or more. The hand-off SDC read back on the hand-off netlists with the kit's libraries
gives the top +0.158 ns and +0.033 ns, and the tile -0.179 ns on the same multiplier path (release
1.1's tile read -0.043 ns there). That read-back takes the kit's own cell libraries, whose heavier
pin loads the correlation record measured, where sign-off and flat timing take the platform's
copies; it is a reading of the views, not a sign-off figure.

Our own checks on the same build
--------------------------------

=====================================  ==========================================================
check                                  result
=====================================  ==========================================================
layout check, each level, every mode   pass; tile setup +0.039 ns at slow, hold +0.070 ns at fast
utilization of the top's free rows     62.6% (418,992 um2 of cells in 668,802 um2 of rows): west
                                       64.8%, south 56.3%, east 70.5%
slice sites (``make slice-check``)     1,008 registers, all at 0 rows from their sites, no order
                                       violation
scan shift, every chain                pass at both levels
clock report, slow (fast)              insertion 2.50 (1.08) ns, skew 0.37 (0.14) ns, tile trees
                                       1.63 to 1.65 ns with 0.155 ns inside, block pin to tile
                                       pins 0.64 to 0.70 ns, adjacent tile pins 0.06 ns, read
                                       captures within 0.13 ns of their SRAM
flat timing, both levels               setup +0.039 ns, hold +0.046 ns (fast)
equivalence, both routed netlists      equivalent at both levels (scan enable held at 0)
four-state, floorplan check            pass, pass
hand-off check                         pass after the correction below
stricter antenna deck                  no marker on the tile (4.5 min) or the top (14.0 min)
=====================================  ==========================================================

Hand-off check
--------------

The first ``make handoff-check`` failed the tile's layout: every east pin "reaches outside the
outline" and "is not on the outline". The pins were on the edge: the check compared coordinates in
micrometres read from two files, and the 1.2 tile's east edge came out as 748.8 from the DEF and
748.8000000000001 from the LEF. The check now compares edges within a thousandth of a database unit
(commit ``b12d0d4``, which changes nothing that sign-off or the layout reads), passes on this
build, and still fails on a copy of the tile's LEF with ``east_data_in[0]`` moved 0.5 um inward.

Not run
-------

The run did not build outlines 1.0 and 1.1; CI places 1.1 at both levels on every landing. The
cells over free rows of 1.2 rest on this one layout: another run of the same commit gives the same
figure, but any change to the top's buffering moves it.
