Release 1.3 run
===============

Release 1.3 keeps the area recovery outline of release 1.2 (plan, Area recovery outline) and
closes the tile's timing on the kit's own cell libraries (release 0.1.4) as well as on sign-off's
copies (0.1.3). It was made from commit ``38fc7dd`` by one ``make signoff JOBS=8
SIGNOFF_FLAGS=--record`` run on a fresh clone with ``build/`` empty. The run rebuilt both levels
from the RTL through synthesis, layout, the ECO stage and the GDS, ran our own checks of the routed
levels (both library releases, flat timing, the utilization of the top's free rows, the slice
sites, the scan shift, the clock report) and both equivalence proofs, read the hand-off views back
in the timer, and then ran the whole sign-off of the tile and of the top. It took 92
minutes on the build machine, with a CI run of the same commit beside it. ``make antenna-strict``
ran on the same build while sign-off ran. ``make handoff``, ``make handoff-check`` and
``make integration-tables`` followed on the same build at commit ``a5067fc``, which
changes only how the hand-off constraints write the port budgets (below) and documents.

What changed since 1.2
----------------------

The RTL, the constraints, both outlines and the synthesis settings are those of release 1.2; the
tile's netlist is the same, and the top's synthesis, which reads the tile's timing views, gave
8,873 logic cells against 8,870. The flow changed in four places (runs/tile_kit_libraries.rst):

* The tile's route stage keeps 0.03 ns of hold in hand instead of 0.05 ns, which keeps a repair
  round that takes the kit's setup from -0.202 to -0.114 ns on the stage's own extraction.
* The tile's ECO repairs every mode and corner with both library releases, aiming 0.05 ns above
  zero and asking 0.02 ns of setup. The top's ECO does the same, asking 0.03 ns (from the first
  1.3 session).
* The top's global route keeps the clock's trunk nets on Metal3 to Metal5 (plan, Insertion and
  skew), and the ECO's reroutes too.
* The top's route stage puts antenna diodes on nets by rule, not on one named net (plan,
  Antennas; from the first 1.3 session).

Verdicts
--------

::

    SIGNOFF PASS dentil_tile-1.3: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS dentil_cgra-1.3: 30 passed; not applicable: frozen, rebuilt, faults, record

Every group of both levels passed, the locked ``die_area_um2`` goals among them::

    goals  die_area_um2  5.3779e+05 (at most 5.38e+05)          dentil_tile-1.3
    goals  die_area_um2  5.0909e+06 (at most 5.27e+06)          dentil_cgra-1.3

Figures
-------

==================================  ===============  ==================  =========================
figure                              ``dentil_tile``  ``dentil_cgra``     1.2 (tile, top)
==================================  ===============  ==================  =========================
outline (um)                        748.80 x 718.20  6,352.80 x 801.36   the same
die area (um2)                      537,788          5,090,880           the same
setup slack, slow corner            +0.065 ns        +0.156 ns           +0.047, +0.180
hold slack, fast corner             +0.071 ns        +0.061 ns           +0.070, +0.046
standard-cell area (um2)            368,046          415,441             367,454, 418,992
utilization                         68.4% of the     62.1% of the free   68.3%, 62.6%
                                    core             rows
power (typical corner, workload)    25.00 mW         186.5 mW (block)    24.99, 186.3
static IR drop, worst rail          0.09%            0.41%               0.09%, 0.42%
cells (logic, sign-off size group)  19,167           8,873               19,167, 8,870
==================================  ===============  ==================  =========================

The tile's utilization is sign-off's (cells over the core). The top's is ``make
utilization-check``: its cells over the rows that the macros and their halos leave free, which must
be at least 62%; it stands 0.1 points over, the thinnest figure of the release. The outline, pin
layers and supplies are 1.2's; the pin placer, which follows the top's placement, put
``m_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``, the last ``s_axis_tdata`` pin and the
``scan_out`` pins a little elsewhere on their edges (doc/release.rst, Release 1.3).

Timing with both library releases
---------------------------------

Our checks of the same build, slow corner for setup and fast corner for hold, worst over the
``func`` and ``bist`` modes (``shift`` has more than 0.4 ns everywhere):

=================================  ==================  ==================  =======================
check                              sign-off's 0.1.3    kit's 0.1.4         1.2 (0.1.3, 0.1.4)
=================================  ==================  ==================  =======================
tile layout check, setup           +0.054 ns           +0.013 ns           +0.039, -0.179
tile layout check, hold            +0.072 ns           +0.046 ns           +0.070, ..
top layout check, setup            +0.161 ns           +0.118 ns           +0.039, +0.158
top layout check, hold             +0.064 ns           +0.054 ns           +0.032, ..
flat timing, setup                 +0.193 ns           +0.013 ns           +0.039, -0.179
flat timing, hold                  +0.064 ns           +0.054 ns           +0.046, ..
hand-off read-back, tile setup     ..                  +0.013 ns           .., -0.179
hand-off read-back, top setup      ..                  +0.120 ns           .., +0.158
=================================  ==================  ==================  =======================

The worst setup path with the kit's libraries is inside a tile, an ALU path of ``g_row[3]``
(``operand_a[0]`` to ``alu_result[3]``, 28 cells); the multiplier that read -0.179 ns in 1.2 holds
+0.036 ns (``make tile-path-classes``, runs/tile_kit_libraries.rst).

The hand-off read-back in ``make signoff`` of the release run still took the hand-off constraints
as commit ``38fc7dd`` wrote them, with every port budget counted from the registers' midway clock
arrival (1.589 ns in the tile at the slow corner). It read the tile at -0.048 ns, on the signature
output ``bist_signature[30]``, which signoff/pending listed then as ``handoff_setup_tile``. The same
read-back with sign-off's libraries, run by hand on the identical tile built before the release in
a folder of its own, gave -0.009 ns on a tile that sign-off passes at +0.065 ns, so the difference
was in the constraints, not the libraries: sign-off's timer counts a budget
against its reference register from that register's own derated arrival, late (1.693 ns) for a
maximum delay and early (1.484 ns) for a minimum delay, and the midway arrival asked about 0.105 ns
more at every output and less at every input, for setup and for hold alike. Commit ``a5067fc`` writes the budgets
from the reference register's late and early arrivals (``flow/handoff/sdc.tcl``), so the hand-off
constraints time the block as sign-off did; read back on this build they give the figures above
(tile +0.013 ns, top +0.120 ns, hold +0.046 ns and +0.054 ns at the fast corner), and the row left
signoff/pending.

Worst paths and margins
-----------------------

From sign-off's timing reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` of each level):

===========  =====  ===================================================================  =========
level        side   path                                                                 slack
===========  =====  ===================================================================  =========
tile         setup  input port ``east_data_in[17]`` to output port ``west_ft_out[17]``   +0.065 ns
                    (the feedthrough), slow corner, ``func`` and ``bist``
tile         hold   input port ``config_data[35]`` to ``config_data_band[35]``, fast     +0.071 ns
                    corner, every mode
top          setup  input port ``s_axis_tdata[20]`` to ``u_stream_in.buffer_lanes[20]``  +0.156 ns
                    (stream-in data), slow corner, ``func`` and ``bist``
top          hold   ``u_in_buffer_3.read_enable_pin`` to the SRAM's ``B_MEN``, fast      +0.061 ns
                    corner, every mode
===========  =====  ===================================================================  =========

* Tile setup. The feedthrough's input net runs through two ``sg13g2_dlygate4sd3_1`` cells
  (1.24 ns at the slow corner) into the input buffer, which also drives the operand select, whose
  capture registers need that padding for the link inputs' -0.30 ns hold budget; the output buffer
  then drives the port. The path has 1.5 ns of input budget and 2.8 ns of output budget around
  1.9 ns of cells (runs/tile_kit_libraries.rst, Hold budgets).
* Tile hold. The control band's input register takes ``config_data`` from the top's strip with a
  minimum input delay of 0.0 ns at the reference register's early arrival (0.646 ns at the fast
  corner). The band register's clock comes 0.06 ns later, and the input buffer alone (0.074 ns)
  leaves 0.071 ns after the 0.05 ns hold uncertainty and the register's -0.10 ns hold time; no
  delay cell sits on the path.
* Top setup. The stream input has its 2.9 ns budget, and the ECO's hold repair of the core
  inputs, which keeps 0.25 ns more than their budget for flat timing (runs/release_1_1.rst), put two
  delay cells on it (0.66 and 1.46 ns at the slow corner), the second driving 130 fF with a 0.83 ns
  slew. This is the path that read -1.543 ns after the ECO's first round, when those cells were
  new, and that its second and third rounds sized to +0.133 ns on the kit's libraries.
* Top hold. The SRAM's ``B_MEN`` asks 0.16 ns of hold at the fast corner; the pin register
  stands beside the SRAM, and one delay cell leaves 0.061 ns.

Margins against the flow-to-sign-off difference, measured again on this build (our layout check
with sign-off's libraries against sign-off's own reading, worst of each side):

========  =====  ============  ============  ===========
level     side   our check     sign-off      difference
========  =====  ============  ============  ===========
tile      setup  +0.054 ns     +0.065 ns     0.011 ns
tile      hold   +0.072 ns     +0.071 ns     0.001 ns
top       setup  +0.161 ns     +0.156 ns     0.005 ns
top       hold   +0.064 ns     +0.061 ns     0.003 ns
========  =====  ============  ============  ===========

Our check reads the tile's setup 0.011 ns pessimistic, on the same feedthrough path, and the hold
within a picosecond. At the top our check reads setup 0.005 ns and hold 0.003 ns below sign-off.
Every sign-off margin is larger than the difference on its side. The correlation record's 0.066 ns on the tile's register paths (runs/flow_signoff_correlation.rst)
was measured on a layout whose worst path was a register path; here the tile's worst sign-off path
is a port path and our check reads it 0.011 ns low, and the tile's register paths have more in hand
(+0.193 ns flat with sign-off's libraries).

Our own checks on the same build
--------------------------------

=====================================  ==========================================================
check                                  result
=====================================  ==========================================================
layout check, each level, every mode,  pass (table above)
both library releases
utilization of the top's free rows     62.1% (``PASS utilization: 62.1% of the free rows``)
slice sites (``make slice-check``)     1,008 registers, all at their sites, no order violation
scan shift, every chain                pass at both levels
clock report, slow (fast)              insertion 2.58 (1.17) ns, skew 0.33 (0.19) ns, tile trees
                                       1.63 to 1.66 ns with 0.156 ns inside, block pin to tile
                                       pins 0.75 to 0.86 ns, adjacent tile pins 0.086 ns, read
                                       captures within 0.135 ns of their SRAM
flat timing, both levels, both         pass (table above)
library releases
equivalence, both routed netlists      equivalent at both levels (scan enable held at 0)
hand-off read-back                     pass (table above)
hand-off check                         pass (``HANDOFF CHECK PASS``), with the read-back above
stricter antenna deck                  no marker on the tile (14.8 min) or the top (38.7 min),
                                       nothing accepted under the 220 allowance
CI on commit ``38fc7dd``               ``.ci/run`` passed on a fresh clone with an empty HOME and
                                       JOBS=4 in 54.6 minutes, beside the release run, and on
                                       commit ``1a95316`` (this record's first version) in 42.9
                                       minutes
=====================================  ==========================================================

Attempt C's top
---------------

The first 1.3 session built the top around attempt C's tile (synthesized for speed, commit
``3a42d2b``) and stopped it in its first detailed route:

========================================= ======================================================
step of the top around attempt C's tile   what was seen
========================================= ======================================================
global route                              overflow 15,635 tracks at the end, 5% of the die over
                                          its held capacity, up to 141% near (2332.8, 86.4) um;
                                          the congestion report's total overflow 24,232 tracks
                                          against 18,736 in the default build, most of the
                                          difference in the strip between x = 1,200 and 4,000 um
first detailed route                      39,174 violations at its first pass and 158,226 after
                                          its second (13,112 shorts, 8,595 of them on Metal5 in
                                          the south strip), about 40 minutes to converge; the
                                          default build's begins at 12,335 and ends in 4 passes
diodes on every Metal5 net into a tile    140 nets, 227 diodes, then 175 antenna violations,
                                          repaired in one round
ECO                                       from -0.811 ns setup (60 endpoints) and -0.141 ns hold
                                          (22) with sign-off's libraries, 99 buffers and 27 hold
                                          cells added; its detailed route then stayed between 11
                                          and 47 violations for 30 minutes and was stopped
========================================= ======================================================

That session's record counted 5,234 ``rebuffer`` cells after placement repair as a sign of
trouble; it is the usual number (5,301 in the default build). What differed was the strip: 3,621
``rebuffer`` cells there against 3,213, and the congestion above. C's tile has a clock tree
0.18 ns shorter than 1.2's, and its band inputs ask 0.16 to 0.20 ns more setup, which tightens the
strip's paths into the tiles. The top around C was not built again with the clock trunk layers of
release 1.3, so whether those alone would have routed it is not known.

Not run
-------

The run did not build outlines 1.0 and 1.1; CI places 1.1 at both levels on every landing. The
tile's setup margin on the kit's libraries (+0.013 ns) and the top's utilization (0.1 points over
62%) rest on this one layout: the run repeats exactly at its thread counts, but a change to the
tile's views or to the top's buffering moves both (runs/tile_kit_libraries.rst, The top around
these tiles).
