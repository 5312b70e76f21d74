=============================
Dentil-CGRA integration notes
=============================

Dentil-CGRA (``dentil_cgra``) is a hard block: six identical column tiles
(``dentil_tile``) in one row, with the stream buffers, the configuration SRAMs and
the top's own logic in strips at the west and east ends and along the south edge.
It has two clocks, ``clk`` for the array and ``pclk`` for the APB block, and its
supply pins are stripes on TopMetal2. These notes are for the team that places it
on the chip: what it looks like from outside, what it expects of the chip's clocks,
resets, supply and test pins, and what we did not check. The ports and registers
are specified in "Dentil-CGRA interface", and the design behind them in
"Dentil-CGRA plan".

These notes describe release 1.5, built on the default outline
(``make OUTLINE=1.2``). Both levels are laid out afresh at 6.06 ns and signed
off at 6.45 ns (runs/release_1_5.rst). The outline, ports, pin layers and
supplies are those of release 1.4, and some stream and scan pins stand
elsewhere on their edges than in 1.4 (see "What was not checked").
Releases 1.1 and 1.0 have the same ports, clocks and supplies on wider outlines,
and their views come from ``make OUTLINE=1.1`` and ``OUTLINE=1.0``. Tables
marked as generated are written by ``scripts/integration_tables.py`` from the
hand-off views and the clock measurement (``make integration-tables``), and each
names the run it comes from. Every other
figure names its run in the text.

Views
=====

``make handoff`` writes the views of both levels from the routed databases that
sign-off judged, and ``make handoff-check`` reads each of them back: the LEF and
GDS in KLayout against the outline, the pins and the netlist's ports, the LVS
netlist against the simulation netlist, and the netlists, parasitics, constraints
and timing views in OpenSTA. On the build of the release 1.5 run (commit
``2f67602``, runs/release_1_5.rst) every read-back passed. The block's
files are in ``build/handoff/dentil_cgra``:

======================================== ================================================
file                                     contents
======================================== ================================================
``dentil_cgra.gds``                      layout with the tiles and SRAMs merged in
``dentil_cgra.lef``                      abstract with the outline, the signal pins and
                                         the TopMetal2 supply pins, every layer blocked
                                         over the die
``dentil_cgra_{slow,typ,fast}.lib``      timing view of each corner, with the clock tree
                                         delay of both clocks
``dentil_cgra.v``                        routed netlist, tiles as instances of
                                         ``dentil_tile``
``dentil_tile.v``                        routed tile netlist, beside it
``dentil_cgra_lvs.v``,                   the same with fill cells and supply
``dentil_tile_lvs.v``                    connections, for LVS
``dentil_cgra_{slow,fast}.spef``         parasitics of the top's own nets
``dentil_cgra_155_*.sdc``                constraints of the ``func``, ``bist`` and
                                         ``shift`` modes at the slow and fast corners
                                         at 155 MHz (6.45 ns); the
                                         ``dentil_cgra_165_*.sdc`` files hold the
                                         deferred 165 MHz grade (6.06 ns)
``scan_chains.tsv``                      chain, ``scan_in`` and ``scan_out`` port, clock
                                         and length
======================================== ================================================

The tile's folder (``build/handoff/dentil_tile``) holds the same views of the tile,
its SPEF, and the slice placement script with the sites that it writes
(``placement/``).

The parasitics come from one extraction with the kit's nominal rules, with the
capacitance scaled by 1.12 for the slow corner and 0.88 for the fast one, as
sign-off reads its corners (``flow/parasitics.tcl``).

Outline and pins
================

.. include:: generated/outline.rst

Stream in is on the west edge and stream out on the east edge, at the height of
the buffers that they serve. APB, the clocks, the resets and the test pins are on
the south edge, with ``clk`` and ``rst_n`` under the middle of the tile row. There
are no pins on the north edge. Inside, the block routes on Metal1 to Metal5, and
its grid takes Metal5 over the tiles and SRAMs, TopMetal1 and TopMetal2. The
abstract therefore blocks every layer from Metal1 to TopMetal2 over the whole
die, so no chip wire may cross the block. The pins are drawn in the GDS on their
layer's pin datatype, with a label of the port's name.

.. include:: generated/pins.rst

Positions are the pin centers along their edge, from the south-west corner. A bus
spans the range given, in bit order or in the order of its rows.

Supply
======

.. include:: generated/supplies.rst

``VDD`` and ``VSS`` stripes alternate on TopMetal2 and stop short of the west and
east edges, as the table gives. Under them, TopMetal1 straps run north to
south, Metal5 stripes join them to the tiles' Metal4 supply pins and to the
SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!``, and Metal1 rails feed the cells. The
SRAM array supply ``VDDARRAY!`` is joined to ``VDD`` inside the block, so the block
has one supply at 1.2 V nominal.

The chip's grid must reach every stripe. TopMetal2 is the top layer of the kit, so
the chip joins a stripe on TopMetal2 itself, at its ends or by a bump or pad
opening on it, and never crosses it with a strap of the other net.

The requirements allow 3% of static IR drop per rail for the block, counted from
its TopMetal2 stripes. A tile's drop adds to the top's, so that is split as 1% in
a tile and 2% in the top. Whatever budget the chip sets from its pads to a
transistor, it must keep those 3 points for the block, and its own grid may take
the rest.

The chip must feed every TopMetal2 stripe at both ends and at least once between
them, with no two feed points more than 3.18 mm apart. Each stripe runs the
whole 6.35 mm width, sixteen a rail, and fed at its ends only the stripes alone
would drop about 24 mV (2%) at the block's middle with its whole current (plan,
Power). Sign-off's IR check of the top is fed at exactly the ends and the middle
of each stripe. See "What was not checked" for the current it leaves out.

The release 1.5 run gives 25.20 mW for a tile and 186.1 mW for the block, the six
tiles' own power included, both from a simulation without cell delays, so glitch
power is left out. The top's IR drop in that run is 0.42% and a tile's 0.13%.

Clocks
======

``clk`` runs at 6.45 ns (155 MHz) in operation and ``pclk`` at 20 ns (50 MHz). The
two are asynchronous, and every crossing between them inside the block is
synchronized, so the chip owes no phase relation between them. A core register
transfer crosses into the ``clk`` domain and back, so it has several wait states
("Dentil-CGRA interface", section "Transfers"), and in release 1.5 it takes about
one ``pclk`` cycle more than in 1.4. In the ``shift`` mode both run at 40 ns
(25 MHz). Every register uses the rising edge, and the clock gates
(``sg13g2_slgcp_1``) take their enable while the clock is low, so the block was
timed with a 50% duty cycle.

Sign-off timed the block with a setup uncertainty of 0.2 ns on ``clk`` and 0.6 ns
on ``pclk``, a hold uncertainty of 50 ps, and an ``sg13g2_buf_4`` driving each
input, the clock pins included. The chip's jitter must fit in that uncertainty,
and its clock must reach the pin with a slew no slower than that buffer gives.

The block builds its own trees. ``clk`` runs along the south strip on a balanced
trunk to each tile's clock pin, and each tile has its own tree. Insertion is
measured from the block's clock pin to every flop and SRAM clock pin, with
extracted wires and without derates. The limits are 5.1 ns of insertion and
0.7 ns of skew across the block, 2.8 ns from the block pin to the tile pins, 1.8 ns
inside a tile and 0.15 ns between adjacent tile pins.

.. include:: generated/clocks.rst

All figures are in ns. The budget reference is the mean arrival at the top's own
registers, which the port budgets count from (see below). The chip must treat the
block as a macro with this much insertion. To line the block's registers up with
the chip's registers that it exchanges data with, the chip's tree delivers ``clk``
to the block's pin earlier than to those registers by about the budget reference.
The timing views carry the top's own tree as the Liberty clock tree delay of ``clk`` and
``pclk``, and each tile's tree inside its arcs. The clock figures are from ``make
clock-report`` on the build of the release 1.5 run. At the slow corner the skew
across the block lies between the earliest SRAM and tile registers (2.30 ns) and
the top's own latest registers (2.74 ns).

Resets
======

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are active
low, may be asserted at any time, and are released through a
two-flop synchronizer in their own domain. The chip needs no order between them.

=========== ========================= =============================================
reset       minimum length            what it does alone
=========== ========================= =============================================
``rst_n``   4 ``pclk`` cycles (80 ns) stops any kernel, load or sweep, empties the
                                      buffers, marks every context not loaded,
                                      retires column 5 and marks the array
                                      untested. The stream ports go idle, and an
                                      APB access to a core register ends with
                                      ``apb_pslverr``. The configuration SRAMs
                                      keep their words.
``presetn`` 4 ``pclk`` cycles (80 ns) resets the APB block and holds its outputs
                                      low. A running kernel, load or sweep goes
                                      on, and a register write that has already
                                      reached the core completes there.
=========== ========================= =============================================

Both clocks must run while either reset is asserted. The core leaves reset on the
third or fourth ``clk`` edge after ``rst_n`` rises, and the APB block on the
second or third ``pclk`` edge after ``presetn`` rises. A core register access that
starts within 100 ns after ``rst_n`` rises may still end with ``apb_pslverr``, and
one that starts later ends normally. The details are in "Dentil-CGRA plan", section
"Resets", and "Dentil-CGRA interface", section "Where requests meet".

In test mode (``test_mode`` = 1) the synchronizers are bypassed and every reset
pin follows ``rst_n`` and ``presetn`` directly. Both resets must then stay high
through a scan shift, or they clear the chains.

Port budgets
============

Each interface gets a share of its clock's period at the block's pins, counted
from the mean clock arrival at the block's registers. An input may arrive at the pin
up to that long after the clock edge, and an output must reach its pin that long
before the next edge, because the logic outside takes the rest of the period.
The budgets are the specification's (stream in 2.9 ns, stream out 2.6 ns, APB
9 ns), and a scan port gets a quarter of the 40 ns shift period. Each side of a
stream or APB handshake shares its budget (``s_axis_tready`` leaves within the
stream-in budget, for example). Sign-off timed each with an ``sg13g2_buf_4``
driving every input and 10 fF on every output.

In the hand-off SDC each budget is written out against the clock edge at the
block's clock port, as sign-off's timer counts it from its reference register
(the register nearest the mean arrival): that register's late arrival is added
to an input's maximum budget and taken from an output's, and its early arrival
likewise for the minimum budgets, at each corner. Release 1.2's SDC counted
both from the midway arrival, which asked the derates' half spread (0.105 ns in
the tile at the slow corner) more at the outputs and less at the inputs than
sign-off. For example, stream-in data launched on a
``clk`` edge must reach the block's pins no earlier than the budget reference and
no later than 2.9 ns after it, both counted from the moment that edge reaches the
block's clock pin, and the SDC states the two as ``set_input_delay -min`` and
``-max``. The budgets and the SDC's ``-max`` and ``-min`` values, in ns, from the
155 MHz ``func`` and ``shift`` files:

.. include:: generated/budgets.rst

``rst_n`` and ``presetn`` are asynchronous, and the block only asks that an
assertion reaches every reset pin within one core period (6.45 ns), which it
meets inside. ``scan_en`` and ``test_mode`` are static in every mode and have no
budget.

The hand-off SDC holds the constraints that sign-off read, written out by the timer
on the routed database. Read back on the hand-off netlist in OpenSTA with the hand-off
SPEF and the kit's cell libraries (release 0.1.4), it gives the block a worst setup
slack of +0.278 ns at the slow corner and a worst hold slack of +0.050 ns at the
fast corner in the ``func`` mode at 6.45 ns, and the tile +0.054 ns and
+0.032 ns (``make handoff-timing`` on the build of the release 1.5 run). That
run's sign-off, with the flow platform's copies of the libraries (0.1.3) and its
own extraction, gave the top +0.348 ns and +0.062 ns and the tile +0.077 ns and
+0.034 ns.

Modes and test pins
===================

========= ============ ============= =========================================
mode      ``scan_en``  ``test_mode`` clocks
========= ============ ============= =========================================
``func``  0            0             ``clk`` 6.45 ns, ``pclk`` 20 ns
``bist``  0            0             as ``func``, while a sweep runs
``shift`` 1            1             both 40 ns
========= ============ ============= =========================================

The ``bist`` mode is no pin setting. It is the ``func`` mode while the BIST
sequencer holds its flag, which sign-off times separately. In operation the chip
ties ``scan_en`` and ``test_mode`` low, and ``scan_in`` may be tied to any level.

Scan chains
===========

Every flop is a scan flop, stitched by location into 32 chains that never mix
clocks. Chain c runs from ``scan_in[c]`` to ``scan_out[c]`` without inverting the
data.

.. include:: generated/scan.rst

To shift, the tester holds ``test_mode`` and ``scan_en`` at 1 and both resets
high, runs ``clk`` and ``pclk`` at 40 ns, and changes each ``scan_in`` bit within a
quarter period (10 ns) after the rising edge. Each ``scan_out`` bit is valid from a
quarter period before the next rising edge. The longest chain is 596 flops, so a
full load takes 596 cycles, about 24 us. The project's scan shift test (``make
scan-shift``) shifts random data through every chain of the routed netlists in
this way.

BIST and retirement
===================

The block tests itself between kernels and routes around a failed column. After
``rst_n`` the array is untested and column 5 is the spare, so software must run a
sweep before the first kernel:

#. Write ``COMMAND`` with bit 2 (``BIST_START``) while no kernel or load runs.
#. Wait for ``IRQ_STATUS.sweep_done`` (about 300 core cycles, 2 us), by
   interrupt or by polling.
#. Read ``STATUS``. With ``untested`` and ``fatal`` at 0, ``retired`` names the
   column that is out of service, and ``FAULT_MAP`` holds one bit per PE that
   failed.
#. If the retired column changed, every context has lost its ``loaded`` mark, so
   load the contexts again (``LOAD_START``) before the next kernel.

A sweep that finds two or more failed columns sets ``fatal``, and kernels are
refused until a later sweep passes. ``BIST_INJECT`` makes chosen PEs fail each
sweep while it is set, so software can exercise retirement in the field. The
registers and the refusals are specified in "Dentil-CGRA interface", sections
"Registers" and "Where requests meet", and the sweep in "Dentil-CGRA plan",
section "BIST sweep".

SRAM timing models
==================

The ten SRAMs are the kit's ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (eight stream
buffers) and ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (two configuration memories),
each timed by the kit's Liberty views at the slow (1.08 V, 125 C), typical and fast
(1.32 V, -55 C) corners. No figure in these notes rests on a typical-only SRAM
model. Note that the fast SRAM view is characterized at -55 C while the cells' fast
corner is -40 C, so fast-corner figures mix two temperatures. The SRAM read margin
in "Dentil-CGRA plan", section "SRAM read margin", is a hand calculation from the
slow tables and an estimate, which the routed timing replaces.

The top's sign-off timing reads each tile through its timing view, which is an
abstract model, so the top's setup and hold figures are estimates in that sense.
Flat timing across both levels, which reads both netlists, confirms them: setup
+0.322 ns at the slow corner and hold +0.063 ns at the fast one with sign-off's
libraries, +0.243 ns and +0.050 ns with the kit's, and every hold path between
tiles has +0.57 ns or more (``make flat-timing`` at 6.45 ns in the release 1.5
run). The timing views in this hand-off are abstract models too. The view
writer leaves out path exceptions that use ``-through`` or ``-to``, so the
chip's timer may see a view arc tighter than the block's own constraints allow.

What was not checked
====================

* The LVS netlists are held only to the simulation netlists and to the fill cells of
  the DEF, not compared with the layout. Sign-off's LVS ran on its own netlist and
  passed.
* The slow and fast SPEF are one extraction with its capacitance scaled, as
  sign-off does it; no corner has its own extraction rules. No typical SDC is
  written.
* The hierarchical netlist was linked as a whole only by the scan chain table,
  which traces every chain through the top and the tile netlists. The timer
  reads the top with the tiles as their timing views.
* The IR figures assume the TopMetal2 stripes held at the supply at their ends
  and middles, and each tile drawing the power of the tile's own bench. Current
  density was not judged.
* The layout has no metal fill, and sign-off's rule deck did not check density.
* No mode times a capture cycle (``scan_en`` at 0 with ``test_mode`` at 1), and no
  test patterns were generated.
* Shift at 25 MHz passes; a faster shift was not tried.
* The top's equivalence proof leaves the whole ``scan_out`` port out, so the
  tiles' ``scan_out`` to ``scan_out[23:0]`` connections are covered by the scan
  shift test only.
* Sign-off's antenna check does not follow a net across a tile's or an SRAM's
  edge. The kit's antenna deck, made stricter, runs on the merged GDS of both
  levels (``make antenna-strict``, runs/antenna_strict.rst), and on release
  1.5 it found no marker at either level. The nets closest to the limit cross those
  edges (199.2 inside a configuration SRAM in release 1.1).
* The thinnest margins are the tile's. Its setup with the kit's own cell
  libraries (release 0.1.4) is +0.053 ns at 6.45 ns in our layout check
  (+0.054 ns in the hand-off read-back), and in sign-off, with the flow
  platform's copies (0.1.3), +0.077 ns on the ``bist_signature[6]`` output
  port. Its hold at the fast corner is +0.034 ns in sign-off (+0.032 ns with
  the kit's libraries). A chip team that times with either library release
  sees the block meet 155 MHz, with little in hand at the tile.
* A chip that placed release 1.4 must connect again to 113 of the top's 288
  pins, which stand elsewhere on the same edges: 50 ``s_axis_tdata`` pins,
  57 ``m_axis_tdata`` pins, ``m_axis_tready``, ``m_axis_tvalid``,
  ``m_axis_tlast`` and ``scan_out[24]``, ``scan_out[26]`` and ``scan_out[27]``.
  Each moved by at most 21.84 um, and the data buses keep their spans. The pin placer
  works from the netlist, which release 1.5 synthesized afresh.
  ``make outline-pins-check`` holds every other pin, the outline and the
  layers to release 1.4's tables in ``views/``, and lists these pins as
  ``outline_pins_dentil_cgra`` in signoff/pending.
