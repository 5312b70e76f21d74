================
Dentil-CGRA plan
================

Dentil-CGRA is the signal-processing array of a radiation-tolerant payload
processor. It is a grid of six columns of four processing elements (PEs) on IHP
SG13G2, clocked at 155 MHz. Five columns do the work and one is a spare, so 20
PEs each do one multiply-accumulate a cycle. Samples arrive on a 64-bit
AXI4-Stream at the west edge, one 16-bit sample per PE row per beat, pass through
an input buffer per row into the array and leave through an output buffer per row
on a 64-bit AXI4-Stream at the east edge. Software loads the configuration, runs
the self-test and starts kernels over APB.

The block is hardened in two levels. Each PE column is one partition,
``dentil_tile``, placed six times (``u_tile_0`` in the west to ``u_tile_5`` in
the east). The top, ``dentil_cgra``, holds the stream ports, the row feeders and
collectors, the configuration loader, the BIST sequencer, array control, the APB
register block and all ten SRAMs. This document is the specification: the RTL,
the reference model and the testbench are checked against it, and each port and
register is listed in "Dentil-CGRA interface". The requirements are in "Dentil-CGRA
requirements" and the fixed names and first budgets in "Dentil-CGRA
architecture".

The RTL is frozen at commit ``07dee3e``. Three outlines are built from it by the
same scripts, and ``make OUTLINE=1.0``, ``1.1`` or ``1.2`` selects one:

=========== =============== ======================== =======================================
outline     tile (um)       top (um)                 where derived
=========== =============== ======================== =======================================
1.0         846.72 x 635.04 6,920.16 x 801.36        `Floorplan`_ (release 1.0)
1.1         756.48 x 710.64 6,398.88 x 801.36        `Derivative outline`_ (release 1.1)
1.2         748.80 x 718.20 6,352.80 x 801.36        `Area recovery outline`_ (release 1.2,
                                                     the default)
=========== =============== ======================== =======================================

The top's first outline (6,896.64 x 854.28 um, 5.89 mm2) filled only 32% of its
rows, and the locked limits then set a goal of 5,270,000 um2 on the die. Outline
1.0 brought the die to 5.55 mm2 with the tile as frozen, and the derivative
reshapes the tile to the memory column's height and meets the goal. Outline 1.2
takes two more rows from the south strip, so that the top's cells fill the
specification's 62% of its free rows. Since the freeze an RTL change needs a
reason from a report, a review or a failing test, named in its commit. The
floorplan sections describe outline 1.0, and the last two sections give what the
derivative and outline 1.2 change.

Numbers and names
=================

Samples and results are Q1.15. A product is exact (Q2.30, 32 bits), the
accumulator is 40 bits wide (Q10.30) and wraps, and a result is rounded half up
at bit 15 and saturated to 16 bits::

    result = clamp((acc + 2**14) >>> 15, -32768, 32767)

The addition of 2**14 is exact and never wraps. For example an accumulator of
0x00_0000_4000 (half an LSB of the result) rounds up to 1, and 0x7F_FFFF_FFFF
saturates to 32767.

``PE_ROWS``, the number of PE rows, is 4, and the requirements allow 2 to 4. It
is set once in ``dentil_pkg`` (``ARRAY_ROWS``), and both ``dentil_tile`` and ``dentil_cgra`` take
their ``PE_ROWS`` parameter from it by default. The top instantiates the tiles
without a parameter override, as a hardened block must be. Physical columns are numbered 0 to 5 from the
west, logical columns 0 to 4, and rows 0 to ``PE_ROWS``-1 from the south. PE
(c, r) is row r of physical column c. A link between PEs is 17 bits, a valid
bit (16) above the data (15:0). Row r of a tile edge bus is bits
``[17*r +: 17]``.

Processing element
==================

A PE has a 16x16 signed multiplier, a 40-bit accumulator, a 16-bit ALU, a
four-entry register file, four configuration contexts and a switch to its four
neighbors. It is a four-stage pipeline. Each register below belongs to one bit
slice (the slice placement is described under `Floorplan`_).

===== ============================================ ====================================
stage work                                         registers
===== ============================================ ====================================
S0    operand select                               ``operand_a``, ``operand_b``, ``valid0``
S1    multiply, ALU                                ``product``, ``alu_result``, ``valid1``
S2    accumulate                                   ``accumulator``, ``count``, ``valid2``
S3    round, saturate, switch, register file write ``out_east``, ``out_west``,
                                                   ``out_north``, ``out_south``, ``rf``
===== ============================================ ====================================

The accumulate loop (S2 into itself) is the critical path, and the multiplier has
S1 to itself before it. The product is a resolved two's-complement value because
two carry-save vectors can't be sign-extended into the 40-bit add.

Control
-------

The tile registers its south-edge inputs once in its control band (the ``_band``
registers), and each PE registers its controls again on each edge in
``control_q``, which is never stalled:

=============== ===================================================================
register        next value
=============== ===================================================================
``stall_q``     ``stall_band``
``bist_q``      ``bist_en_band``
``capture_q``   ``bist_capture_band``
``inject_q``    this PE's bit of ``bist_inject_band``
``ctl_q``       ``bist_control(bist_pattern_band)`` while ``bist_en_band`` is 1,
                else ``context[ctx_sel_band]`` (57 bits)
=============== ===================================================================

A context register is written when ``config_valid_band`` is 1 and the word's
column and row fields equal ``col_id_band`` and the PE's row. It takes bits 56:0
of the word, is written whether or not the array is stalled, and resets to 0.

The datapath registers of S0 to S3 update only on an edge where ``stall_q`` is
0. Such an edge is an *array cycle*.

Operands
--------

Each operand has a 3-bit source code and a 2-bit register file index.

==== ======================= ===========
code source                  valid bit
==== ======================= ===========
0    zero                    1
1    W (west link)           link bit 16
2    E (east link)           link bit 16
3    N (north link)          link bit 16
4    S (south link)          link bit 16
5    ``rf[index]``           1
6    ``imm``                 1
7    zero                    1
==== ======================= ===========

W is ``west_ft_in`` when the context's ``west_ft`` bit is set and ``west_data_in``
otherwise, and E likewise with ``east_ft``. N is ``out_south`` of the PE above
(invalid zero for the top row) and S is ``out_north`` of the PE below (invalid
zero for row 0).

The PE *fires* when all links that the two operands select are valid. On a firing
array cycle S0 loads both operands and sets ``valid0``. Otherwise the operands
hold and ``valid0`` clears. S1 computes ``product = operand_a * operand_b`` and
``alu_result`` only when ``valid0`` is set, and ``valid1`` follows ``valid0``.

ALU
---

The ALU takes the two operands as signed 16-bit values.

== ============================= == =================================
op result                        op result
== ============================= == =================================
0  a                             8  a xor b
1  b                             9  signed minimum
2  a + b, saturated              10 signed maximum
3  a - b, saturated              11 \|a\|, saturated (-32768 gives 32767)
4  a + b, wrapping               12 -a, saturated
5  a - b, wrapping               13 a >>> b[3:0] (arithmetic)
6  a and b                       14 a << b[3:0], wrapping
7  a or b                        15 not a
== ============================= == =================================

Accumulate
----------

S2 acts only when ``valid1`` is set. All sums are 40 bits and wrap, and
``sext40`` is sign extension to 40 bits.

====== ======== =====================================================================
mode   name     next accumulator
====== ======== =====================================================================
0      hold     unchanged
1      mac      ``acc + sext40(product)``, or ``sext40(product)`` on the first firing
                of a period
2      add      ``(sext40(alu_result) << 15) + sext40(product)``
3      load     ``sext40(alu_result) << 15``
====== ======== =====================================================================

``acc_period`` (6 bits) sets the period. With 0 the mac never restarts, ``count``
stays 0 and every firing is the last of its period. With N the 6-bit ``count``
runs 0 to N-1 on firings, the mac restarts when ``count`` is 0, and the firing
with ``count`` = N-1 is the last. ``count`` steps on each array cycle with
``valid1`` set, in all modes, hold included. If a new context leaves ``count``
at N or above, it counts on and wraps from 63 to 0. ``valid2`` is set after a
firing, but when ``emit_last`` is 1 only after the last firing of a period.

For example a 16-tap dot product uses mode 1, ``acc_period`` 16 and
``emit_last`` 1. It emits one valid result every 16 firings and restarts the sum
without a separate clear.

Switch and register file
------------------------

Each of the four output registers has its own 3-bit select:

==== ===================================
sel  next output register
==== ===================================
0    invalid zero
1    ``{valid2, result}``
2    ``{valid1, alu_result}``
3    W link
4    E link
5    N link
6    S link
7    invalid zero
==== ===================================

A select of 3 to 6 is a route-through and takes one array cycle. ``out_east``
drives the tile's ``east_data_out`` row, ``out_west`` its ``west_data_out`` row,
``out_north`` the S input of the PE above and ``out_south`` the N input of the PE
below.

With ``rf_we`` set, ``rf[rf_wi]`` takes ``alu_result`` when ``rf_wsrc`` is 0 and
``valid1`` is set, or ``result`` when ``rf_wsrc`` is 1 and ``valid2`` is set.

Latency
-------

A sample that enters column 0 in array cycle k and is routed straight east
reaches the collector's input in array cycle k+5 whichever column is retired,
because the feedthrough hop past the retired column adds no register. A mac in
one column adds three array cycles to that (S0 to S3 instead of one output
register). Software sets ``DRAIN_LENGTH`` from these counts.

Configuration word
==================

A configuration word is 64 bits. Software writes it with logical column numbers,
and the loader rewrites the column and routing fields before it leaves the top.

======= ============== ================================================================
bits    field          meaning
======= ============== ================================================================
63:61   column         logical 0 to 4 in the SRAM, physical 0 to 5 after the rewrite
60:59   row            0 to ``PE_ROWS``-1
58:57   context        0 to 3
56      ``east_ft``    E reads ``east_ft_in`` (set only by the rewrite)
55      ``west_ft``    W reads ``west_ft_in`` (set only by the rewrite)
54      ``emit_last``  result valid only on the last firing of a period
53:48   ``acc_period`` firings per period, 0 for no restart
47      ``rf_wsrc``    register file writes ``alu_result`` (0) or ``result`` (1)
46:45   ``rf_wi``      register file write index
44      ``rf_we``      register file write enable
43:41   ``sel_south``  output select of ``out_south``
40:38   ``sel_north``  output select of ``out_north``
37:35   ``sel_west``   output select of ``out_west``
34:32   ``sel_east``   output select of ``out_east``
31:30   ``acc_mode``   accumulate mode
29:26   ``alu_op``     ALU operation
25:24   ``rf_b``       register file index of operand b
23:21   ``src_b``      source of operand b
20:19   ``rf_a``       register file index of operand a
18:16   ``src_a``      source of operand a
15:0    ``imm``        Q1.15 immediate
======= ============== ================================================================

A context holds bits 56:0 of the word it was loaded from.

A word is an *error word* when its column is 5 to 7, its row is ``PE_ROWS`` or
more, or either routing bit is set. An error word is not sent to the array, and it
marks its context as failed (see `Configuration load`_).

Remap rewrite
-------------

With ``retired`` the physical column that the remap table retires, the loader
sets::

    physical = logical < retired ? logical : logical + 1
    west_ft  = (physical - 1 == retired)
    east_ft  = (physical + 1 == retired)

and leaves the other fields unchanged. For example, with column 2 retired, a
word for logical column 2 goes to physical column 3 with ``west_ft`` set, so its
W input is column 1's output carried across tile 2. A word for logical column 1
stays in column 1 and gets ``east_ft`` set. With column 5 retired (the reset
state) logical and physical columns are the same, and only column 4 gets
``east_ft``.

Tile
====

A tile is one column of ``PE_ROWS`` PEs, row 0 at the south, with its control
band along the south edge. At each east and west edge a row has four 17-bit
links: data out, data in and the two directions of the feedthrough bus. The
feedthrough is a buffered wire with no register (``east_ft_out = west_data_in``
and ``west_ft_out = east_data_in``), so a retired column k is skipped by one hop
from column k-1's output register, through tile k, into column k+1's operand
register.

The band registers ``config_data``, ``config_valid``, ``stall``, ``ctx_sel``,
``column_active``, ``bist_en``, ``bist_capture``, ``bist_pattern``,
``bist_inject`` and ``col_id`` once, on the ungated tile clock. The reset is not
registered in the tile (see `Resets`_), and ``scan_en`` and ``test_mode`` go
straight to the cells.

Each PE has its own clock gate (``dentil_clock_gate``) on all its registers. It
is open while ``column_active_band`` or ``bist_en_band`` is 1 and for two more
cycles after ``bist_en_band`` falls, and ``test_mode`` forces it open. A retired
column is therefore stopped except during a sweep, while its feedthrough stays
live. The two extra edges let a retired PE first clear ``bist_q`` and then its
MISR before its clock stops.

Top
===

============================ ===================================================== ===========
unit                         job                                                   place
============================ ===================================================== ===========
stream in                    AXI4-Stream slave, writes sample r of a beat into     west strip
                             input buffer r (port A)
row feeder (4)               reads input buffer r (port B), feeds row r of         west strip
                             ``u_tile_0``
row collector (4)            takes row r of the east edge of ``u_tile_5``, writes  east strip
                             output buffer r (port A)
stream out                   reads the output buffers (port B), AXI4-Stream master east strip
configuration loader         reads the configuration SRAMs, checks and rewrites    south strip
                             each word, broadcasts it to the tiles
remap table, fault map       retired column, 24 pass or fail bits                  south strip
BIST sequencer               pattern bus, capture window, signature compare        south strip
array control                kernels, stall, ``ctx_sel``, drain, refusals,         south strip
                             interrupt
APB register block           ``pclk`` domain, handshake to the core registers      south strip
============================ ===================================================== ===========

Buffers
-------

Each input buffer and each output buffer is a circular FIFO of 512 samples in one
``RM_IHPSG13_2P_256x32_c2_bm_bist``, two samples a word (sample 2w in bits 15:0
of word w, sample 2w+1 in bits 31:16). Port A writes with the bit mask selecting
the half word, and port B reads.

Every kernel starts its samples at word 0 of both the input and the output
buffers, because the pointers return to 0 when a kernel starts, and the reader
skips the unused half of a kernel's half-filled last word. The feeder reads a
word only when both its halves are written or the word is sealed by end of input,
and a writer reaches a word again only after the reader has finished with it.
Port A and port B therefore never address the same word in one cycle, and an
assertion in ``dentil_sram_2p`` checks this in every simulation.

Stream in accepts a beat when the core is out of reset, a kernel has been
started, its end of input has not been reached, and every row has room for one
sample. It writes the beat into all four buffers at once (port A, bit mask on the
half word), so all rows advance in lockstep. With ``PE_ROWS`` below 4, lanes
``PE_ROWS`` and above are ignored on the way in and are zero on the way out.

Feeder r reads one word every two array cycles, captures ``B_DOUT`` in the
register at the SRAM pins, and presents one sample per array cycle on row r of
``u_tile_0`` ``west_data_in`` through its output register.

Collector r takes row r of ``u_tile_5`` ``east_data_out``, or of ``east_ft_out``
(which is column 4's output) when column 5 is retired, and writes each valid
value into output buffer r on array cycles. A collector whose row is not in
``OUT_ROW_MASK`` discards its values.

Stream out reads one word from all output buffers at once and sends its two
samples as two beats, with zero in the lanes of rows outside ``OUT_ROW_MASK``.
Until the kernel is complete it reads a word only when each selected row holds
at least one sample beyond it, so that it knows whether the word holds the last
beat. Once the kernel is complete it also sends the last word, and a half-filled
one as a single beat. Software must make the selected rows produce the same
number of results. If they differ, stream out sends as many beats as the shortest
row fills and drops the rest.

The buffers keep that outcome while the selected rows never differ by more than
503 results. A row that runs further ahead can lose its room (see `Stall`_) while
another row still holds fewer than three unread samples, and since only array
cycles can fill that row, the array would stall for good. Stream out marks this
as an output overrun, which lasts until the next kernel start. Array control then
runs the rest of the kernel without waiting for room and keeps no result of a
later array cycle, and stream out sends as many beats as the shortest row had
filled by then, with ``m_axis_tlast`` on the last, and drops the rest. The kernel
completes and raises ``kernel_done`` as usual. For example, a kernel whose row 0
passes every sample east while row 1 gives nothing sends no beat. The overrun is
seen only once stream out has read up to the short row, so with backpressure on
``m_axis_tready`` it can fall a few results later.

Kernel
======

A kernel is started by ``KERNEL_START``. Array control refuses the start, sets
the cause in ``ERROR`` and changes nothing else, when any of these holds:

* a kernel, a configuration load or a BIST sweep is running,
* the array is untested (from ``rst_n`` until a sweep ends with at most one failed
  column),
* the last sweep was fatal,
* the selected context has not been loaded since the last remap change or reset,
* the selected context received an error word in its last load.

An accepted kernel takes ``ctx_sel``, ``OUT_ROW_MASK``, ``KERNEL_COUNT`` and
``DRAIN_LENGTH`` from the registers at the start, and stream in then accepts
beats. Array control waits until the first word is in the input buffers, loads
sample 0 into the feeders' output registers without moving the array, and then
runs the array cycles below. After the last array cycle it waits eight cycles for
the last results to reach the output buffers, and the kernel is then complete.
It stays busy until stream out has sent the last beat.

Context select
--------------

``ctx_sel`` comes from array control, which takes it from ``KERNEL_CONFIG`` when
a kernel is accepted and keeps it until the next accepted start. It passes the
south strip stage and the tile band, and ``control_q`` picks
``context[ctx_sel_band]`` on each edge, stalled or not. The array is stalled
between kernels, so the new context is in ``control_q`` long before the first
array cycle, and a context can't change in the middle of a kernel because loads
are refused while one runs.

Array cycles of a kernel
------------------------

While idle the array is stalled. A kernel of N samples a row runs exactly
N + ``DRAIN_LENGTH`` array cycles, then the array is stalled again. In array
cycle k of the kernel, row r of ``u_tile_0`` ``west_data_in`` carries
``{1, x_r[k]}`` for k < N and ``{0, 0}`` from k = N on. The collector takes the
value that the east output register of row r holds during array cycle k, if it is
valid, for k < N + ``DRAIN_LENGTH``. The reference model runs exactly this, in
array cycles, and keeps the PE state from one kernel to the next.

The drain must be long enough to empty the pipeline. A valid value still on the
east edge after the last array cycle is not collected, and the model rejects such
a kernel.

End of input and drain
----------------------

Input ends after ``KERNEL_COUNT`` samples a row, or with the beat that carries
``s_axis_tlast``, whichever comes first. ``KERNEL_COUNT`` = 0 waits for
``s_axis_tlast``. From the moment the kernel's last sample is written into the
input buffer, the empty-buffer stall is masked, while the full-buffer stall still
applies. The drain count starts on the array cycle in which the PEs take that last
sample, so the kernel runs exactly N + ``DRAIN_LENGTH`` array cycles.

``m_axis_tlast`` marks the kernel's last output beat. The kernel-done interrupt
is raised when that beat is accepted, or at completion if the kernel sent no
result. ``ctx_sel`` changes only after the drain, at the next accepted start.

Stall
-----

The stall passes L = 4 registers before it holds a PE slice: the array control
register, a repeat in the south strip under each tile, the tile band and
``control_q``. Array control plans each array cycle in its stage-1 register (stage
1), and the feeders and collectors take the same plan through three more
registers, so all units move on the same edge, four edges after the plan.

Because of that delay the stall can't simply follow the buffer levels. Array
control grants an array cycle at stage 1 only when both of these hold:

* The sample the feeders load on that edge is already safe: it is the second half
  of a word the feeders hold, or it sits in a complete word of the input buffers
  (at least two samples written and not yet claimed by the feeders), or in a last
  word sealed by end of input, or the kernel has no samples left.
* Each output buffer in ``OUT_ROW_MASK`` has at least 7 free samples (it holds
  505 or fewer), as stream out registered them in the cycle before.

The feeders read a word in the cycle of the plan itself, so the input side needs
no margin beyond one word. The output side needs seven: a result planned at
stage 1 shows in the collector's write pointer five edges later, stream out
registers the level one edge after that, and array control decides one edge
later again, so up to seven planned results can be missing from the level it
sees. The array is also stalled while no kernel runs. After an output overrun
(see `Buffers`_) stream out reports room in every row.

With these rules results stay bit-exact under any pattern of gaps on
``s_axis_tvalid`` and any backpressure on ``m_axis_tready``.

Configuration load
==================

``LOAD_START`` makes the loader read ``LOAD_COUNT`` words (1 to 512) from
``LOAD_ADDRESS`` on, one word a cycle, from the two configuration SRAMs
(``u_config_ram_0`` holds words 0 to 255 and ``u_config_ram_1`` words 256 to
511). The address wraps from 511 to 0.

The loader checks and rewrites each word and broadcasts it to all tiles. Each
word meets its context register within the six-cycle cap of the requirements,
with one cycle to spare:

==== ==============================================================
edge register
==== ==============================================================
-1   the SRAM pin registers (address, enable) in ``dentil_sram_1p``
0    the SRAM read (``A_CLK``)
1    ``A_DOUT`` captured in the flop at the SRAM pins
2    the rewritten word and its valid in the loader
3    a repeat in the south strip under each tile
4    the tile band (``config_data_band``)
5    the PE context register
==== ==============================================================

A word whose SRAM read starts at edge e is in its context register after edge
e+5. The loader raises ``load_done`` one edge after the last context write, and
the load ends on the next edge. There ``STATUS.load_busy`` falls,
``IRQ_STATUS.load_done`` is set, and each context that received at least one
word in the load is marked *loaded*, and marked *failed* if any of its words was
an error word. A change of the retired column clears both marks of all contexts
on the edge that the remap table changes the column, and so does ``rst_n``.

While a load runs, an APB write of a configuration word is refused (see
"Dentil-CGRA interface", section "Where requests meet"), so the loader owns the
single port of the SRAMs. Words that software writes stay in the SRAMs across
``rst_n``.

BIST sweep
==========

A sweep is started by ``BIST_START``, and it is refused while a kernel or a load
runs. It clocks all six columns, the retired one too, and sets ``bist_en`` for its
whole length. While ``bist_q`` is 1 a PE takes its links from the pattern bus
(``p`` is ``bist_pattern_band`` in the same cycle) instead of its neighbors, so a
faulty PE never spoils a neighbor's signature:

==== ====================================
link value during a sweep
==== ====================================
W    ``{~(p[2] & p[7]), p[15:0]}``
E    ``{~(p[18] & p[23]), p[31:16]}``
N    ``{1, p[7:0], p[15:8]}``
S    ``{~(p[11] & p[29]), ~p[15:0]}``
==== ====================================

and ``ctl_q`` takes ``bist_control(p)``, a context built from the pattern:
``imm`` = p[15:0], ``src_a`` = p[18:16], ``rf_a`` = p[20:19], ``src_b`` =
p[23:21], ``rf_b`` = p[25:24], ``alu_op`` = p[29:26], ``acc_mode`` = p[31:30],
``sel_east`` = 1, ``sel_west`` = 2, ``sel_north`` = {p[0], p[5], p[10]},
``sel_south`` = {p[3], p[8], p[13]}, ``rf_we`` = 1, ``rf_wi`` = p[1:0] xor
p[17:16], ``rf_wsrc`` = p[4], and 0 in the other fields.

Counted in cycles t of the tile band from the first pattern, the band sees
``bist_en`` = 1 and ``stall`` = 0 throughout, the pattern
``s_0 = 0x1D872B41``, ``s_(t+1) = (s_t >> 1) xor (s_t[0] ? 0x80200003 : 0)``
(the Galois form of x^32 + x^22 + x^2 + x + 1), and ``bist_capture`` = 1 for
32 <= t < 288. The first 32 cycles flush whatever state the PE had before the
sweep.

Each PE keeps a 16-bit MISR, which is never stalled and resets to 0:

* while ``bist_q`` is 0 it clears,
* while ``capture_q`` is 1 it becomes ``{misr[14:0], 0} xor (misr[15] ? 0x002D :
  0) xor in``,
* otherwise it holds.

``in`` is the xor of the four output registers' data, their four valid bits in
bits 3:0 (east, west, north, south from bit 3 down), the accumulator folded to 16
bits (``acc[15:0] xor acc[31:16] xor acc[39:32]``) and ``inject_q`` in bit 0.
The three links whose valid bit falls now and then (about one cycle in four) make
stuck valid bits show, and the folded accumulator makes its low bits show, which
reach the outputs only through rounding carries.
All PEs see the same patterns, so each fault-free PE ends with the same
signature, ``BIST_GOLDEN`` in ``dentil_bist_pkg`` (written by the model's
generator).

After the capture window the sequencer reads the 24 signatures, rebuilds the
fault map from them and then lowers ``bist_en``:

=============== ==========================================================
failed columns  outcome
=============== ==========================================================
0               column 5 is retired, the array is tested
1               that column is retired, the array is tested
2 or more       fatal: the remap table and ``untested`` are unchanged, and
                kernels are refused
=============== ==========================================================

During a sweep a PE fires on each cycle, so its output registers end it
holding valid values that are not results. A PE therefore clears ``valid0``,
``valid1``, ``valid2`` and the valid bits of its four output registers on its
last BIST edge, where ``bist_q`` is 1 and ``bist_en_band`` is 0. The sweep's
stall release ends on the same edge, so ``stall_q`` is still 0 there. The data in the datapath registers and the register file stay
undefined, so a kernel after a sweep must set up whatever state it reads (the
reference model holds it as unknown and rejects a result that depends on it).

A sweep takes about 300 core cycles (2 us) from ``BIST_START`` to
``sweep_done``.

The fault-injection register ``BIST_INJECT`` holds one bit per PE, bit 4c + r for
PE (c, r) in physical numbering. During a sweep it flips bit 0 of the MISR input
of each marked PE on each capture cycle, which makes that PE fail. It lets
software and the testbench exercise retirement without a real fault.

Resets
======

``rst_n`` resets the core (``clk``) domain and ``presetn`` the APB (``pclk``)
domain. Each is asserted asynchronously and released through a two-flop
synchronizer in its own domain. The synchronized core reset passes one more
register stage and then drives all core reset pins, the tiles' included, and
the tile does not register it again, so all core flops leave reset on the same
edge. In test mode a multiplexer after that stage drives the reset pins straight
from ``rst_n``, because the stage is a scan flop and would clear the chains
while they shift.

A register that drives an SRAM input pin (address, enables, data, bit mask)
has no asynchronous reset. An asynchronous ``rst_n`` therefore never moves an SRAM
pin between clock edges, and the configuration SRAMs keep their contents across
``rst_n``.

The reset reaches each flop at some time within one core period, so a
configuration write must also survive a clear that arrives in parts. The address
and data pins of ``dentil_sram_1p`` load on every edge, and the write address and
data that feed them, and the loader's choice between read and write address,
have no reset. The write request that the core raises passes one more flop in
the loader, which ``rst_n`` clears, before it reaches the enables, and every
enable can only be lowered by a clear. If the reset arrives around the edge on
which the core takes a ``CONFIG_DATA_HIGH`` write, that flop is already held clear
on the next edge, and a write taken with partly cleared values is dropped. A
later reset can only drop the write, whose address and data it cannot reach. A
write cut by ``rst_n`` therefore leaves its word old or new, and no other word
changes. The software write reaches the SRAM on the third edge after the core
takes it.

========================== ==========================================================
reset                      effect
========================== ==========================================================
``rst_n`` alone            Every core register takes its reset value: kernels, loads
                           and sweeps stop, the buffers are emptied, contexts are 0
                           and not loaded, column 5 is retired, the fault map is clear
                           and the array is untested. ``s_axis_tready``,
                           ``m_axis_tvalid`` and ``m_axis_tlast`` are low. An APB
                           access to a core register ends with ``apb_pslverr`` and no
                           effect. The configuration SRAMs keep their words.
``presetn`` alone          The APB block resets and its outputs are low. A running
                           kernel, load or sweep goes on. A request that has already
                           reached the core synchronizer completes in the core
                           domain with its own held address and data. After
                           ``presetn`` the APB side waits for the synchronized
                           acknowledge to fall before its next request.
both                       Both of the above, released in either order.
========================== ==========================================================

The core leaves reset on the third or fourth ``clk`` edge after ``rst_n`` rises
(two synchronizer stages and the distribution stage), and the APB block on the
second or third ``pclk`` edge after ``presetn`` rises. The APB side learns that the core is in or
out of reset through a ``pclk`` synchronizer on the distributed core reset.

Minimum lengths
---------------

A reset must be held long enough for the synchronizers, pipelines and handshakes
it clears, counted in the slower of the clocks involved. The core reset is seen by
the APB side through a ``pclk`` synchronizer, and the handshake runs in both
clocks, so both resets are measured in ``pclk`` cycles.

=========== ============================ ===========================================
reset       minimum length               reason
=========== ============================ ===========================================
``rst_n``   4 ``pclk`` cycles (80 ns)    the APB side must see the core in reset
                                         and drop its request before the core leaves
                                         reset
``presetn`` 4 ``pclk`` cycles (80 ns)    the ``pclk`` reset synchronizer and the
                                         request line must clear
both        4 ``pclk`` cycles each       as above, with any overlap
=========== ============================ ===========================================

Both clocks must run during a reset.

Clocks and timing
=================

=========== ====================== ============ ======================================
clock       period                 modes        use
=========== ====================== ============ ======================================
``clk``     6.45 ns (155 MHz)      func, bist   core: array, buffers, loader, BIST,
                                                array control
``pclk``    20 ns (50 MHz)         func, bist   APB register block, asynchronous to
                                                ``clk``
both        40 ns (25 MHz)         shift        scan shift
=========== ====================== ============ ======================================

Setup uncertainty is 0.2 ns on ``clk`` and 0.6 ns on ``pclk``, hold uncertainty
50 ps, with 5% on-chip variation, at the slow corner (1.08 V, 125 C) and for hold
also at the fast corner. The ``func`` mode sets ``scan_en`` and ``test_mode`` to 0
and leaves the BIST-active flag free, so the paths from it are timed. The
``bist`` mode also holds that flag at 1 (the sequencer's ``bist_en`` register at
the top, the ``bist_en`` port in a tile). The ``shift`` mode sets ``scan_en`` and
``test_mode`` to 1.

Insertion and skew
------------------

``clk`` enters at the south edge under the middle of the tile row. The top builds
a balanced trunk along the south strip with one tap per tile clock pin (the middle
of each tile's south edge), and each tile builds its own tree. The budget at the
slow corner is:

============================================= ========= ========
segment                                       insertion skew
============================================= ========= ========
block pin to tile clock pins (top trunk)      2.8 ns    0.35 ns
tile clock pin to every tile flop             1.8 ns    0.2 ns
block pin to every flop and SRAM              4.6 ns    0.55 ns
cap of the requirements                       5.1 ns    0.7 ns
============================================= ========= ========

The top's own flops and SRAMs are balanced to the tile flops, so they arrive
within the same 0.55 ns window. That leaves 0.5 ns of insertion and 0.15 ns of
skew against the caps. We plan no useful skew.

The trunk's nets, those that reach no register or macro clock pin, route on
Metal3 to Metal5 only. The south strip is the top's most crowded area, and a
trunk net that the global router was free to lead over Metal1 went round the
whole strip once, with 1.1 ns of wire delay, which moved the tile clock pins
1.7 ns apart (runs/tile_kit_libraries.rst, The top around these tiles).

The clock pins of adjacent tiles must arrive within 0.15 ns of each other.
Links between tiles cross plain channels that take no delay cells, so a hold
fix must sit inside the tile. Each link and feedthrough output has a minimum
output delay of 0.20 ns, so with the 0.05 ns hold uncertainty it may change
0.15 ns before the tile's own clock edge at the earliest. A neighbour's clock
pin arrives up to 0.15 ns before ours, so each link and feedthrough input may
change 0.30 ns before our edge (a minimum input delay of -0.30 ns), which makes
the tile pad its inputs. A feedthrough, which has no register, must take
0.15 ns at the fast corner.

Both insertion and skew are measured at both corners, to all flop and SRAM
clock pins, by ``scripts/clock_report.tcl`` on the routed databases of both
levels together (``make clock-report``). The top's tree builder reads each tile's
tree latency from its timing view, so the top's flops and SRAMs line up with the
tile flops rather than with the tile pins.

The builder gives the SRAMs a branch of their own, balanced on estimated wires.
With the corner wire RC that branch reached ``u_out_buffer_0`` 0.64 ns after its
read captures on the routed top, and the read path missed by 0.2 ns. So after
the tree is built, each SRAM's clock pins move to a new leaf buffer that is a
sibling of one of its captures' leaf buffers, with the same parent and the same
cell, placed at the SRAM's clock pin (``flow/top/sram_clocks.tcl``). Measured on
the routed block (no derates, extracted wires):

============================================= =========== =========== ========
figure                                        slow        fast        limit
============================================= =========== =========== ========
block pin to tile clock pins                  0.77-0.81   0.32-0.37   2.8
tile tree (pin to its flops)                  1.46        0.62        1.8
skew inside a tile                            0.13        0.07        0.2
adjacent tile clock pins                      0.04        0.04        0.15
insertion to any flop or SRAM                 2.37        1.01        5.1
skew across the block                         0.27        0.13        0.7
read capture against its SRAM                 0.09        0.04        0.3
============================================= =========== =========== ========

The figures are from the routed databases of the release run (runs/release_1_0.rst,
``build/checks/clock_slow.txt`` and ``clock_fast.txt``).

Test signals
------------

``scan_en`` and ``test_mode`` enter on the south edge and reach loads along the whole width of
the die:

=============== ==================================================================
signal          loads at the top
=============== ==================================================================
``scan_en``     ``SCE`` of the top's 3,528 scan flops, ``scan_en`` of the six tiles
``test_mode``   ``test_mode`` of the six tiles, which holds the PE clock gates open,
                and the select of the two reset multiplexers
=============== ==================================================================

Both are static in every timing mode, so no timing check covers them, and a repair sees in
them only nets with too many loads. Left to the repairs, ``scan_en`` became a chain of 678
small buffers up to 20 deep, and its loads saw an edge between 0.3 and 6.8 ns after the pin.
A test needs every flop to see a change of ``scan_en`` well within one 40 ns shift cycle, with
clean edges, however the strips and macros move. One register stage per strip and tile group
would also give that, but it needs RTL and adds a cycle that the test program must allow for.
We build buffer trees instead, by script (``flow/top/test_signals.tcl``), after placement and
before any repair.

The method is that of "Improved control signal distribution for very wide VLSI data buses",
section 2.3: the signal crosses the wide structure on a trunk of its own, and the loads are
tapped off it in short local groups. The paper evens out the arrival along the trunk by sizing
the straps. Our trunk is a symmetric binary tree instead, which gives every tap the same length
of wire and the same number of stages, so it needs no new sizes when the floorplan moves.

* The loads are cut into 2^n sections of equal width along the die, none wider than 1,000 um.
  ``scan_en`` gets eight sections of about 860 um.
* Each section gets a local tree, made by halving its loads along the longer side of their box
  until a group fits under one buffer. All sections get as many levels as the heaviest needs
  (four for ``scan_en``, whose east strip holds over a thousand loads). In a lighter section a
  level may have one child, and is then a plain stage.
* Neighbouring sections join in pairs at a buffer midway between them, level by level, so both
  branches of a pair are equally long. A branch longer than 1,000 um gets repeaters, and every
  branch of its level gets the same number.
* A buffer at the pin drives the root of the trunk.
* No net drives more than eight pins, the kit's fanout limit. A tile pin counts twice, to
  leave room for an antenna diode beside it. Every buffer is ``sg13g2_buf_8``.

So every load sits the same number of buffers below the pin. Both trees are dont_touch, buffers
and nets, so that no repair sizes, removes or splits them, and global placement leaves both nets
unbuffered until the tree is built. On the routed top (``runs/top_test_signals.rst``, extracted
wires, late arrivals with 5% OCV):

=============================== =============== ===============
figure                          ``scan_en``     ``test_mode``
=============================== =============== ===============
loads                           3,534           8
buffers                         560             16
depth                           9               6
insertion, slow                 2.36 - 3.01 ns  1.40 - 1.66 ns
insertion, fast                 1.03 - 1.33 ns  0.60 - 0.71 ns
worst transition                0.18 ns         0.09 ns
=============================== =============== ===============

The trunk brings ``scan_en`` to all eight sections within 0.12 ns. Most of the 0.66 ns spread
comes from the last two levels, where a leaf over eight close flops is loaded less than one over
flops spread across an end strip. The latest load sees ``scan_en`` 3.0 ns after the pin, under a
tenth of the shift period. The final stage writes these figures to
``build/top/reports/10_final_test_signals.txt``.

SRAM read margin
----------------

Read data settles late, so ``B_DOUT`` and ``A_DOUT`` go straight into a flop at
the SRAM pins with no logic between. From the kit's slow-corner tables for
``RM_IHPSG13_2P_256x32_c2_bm_bist`` (clock slew 0.11 ns, 5 fF load):

=========================================== ==========
item                                        ns
=========================================== ==========
period                                      6.45
setup uncertainty                           -0.20
clock to ``B_DOUT`` (5.31 ns) with 5% OCV   -5.58
scan flop setup (``sg13g2_sdfrbpq_1``)      -0.34
margin                                      0.33
=========================================== ==========

The margin must also cover the skew between the SRAM clock pin and its capture
flop, which sit side by side. The single-port configuration SRAM is about 0.1 ns
faster. This is a hand calculation, and timing after routing replaces it.

SRAM hold
---------

An SRAM input must be held far longer after the clock edge than a flop's input.
From the kit's tables (clock slew 0.1 ns, data slew 0.05 ns):

============================================ ========== ==========
item                                         slow (ns)  fast (ns)
============================================ ========== ==========
hold of ``*_DIN`` and ``*_BM``               1.03-1.04  0.38-0.39
hold of ``*_ADDR``                           0.89       0.38
hold of ``*_MEN``, ``*_WEN``, ``*_REN``      0.42-0.46  0.20-0.23
pin register clock to output                 0.33       0.14
``sg13g2_dlygate4sd3_1``, one cell           0.58       0.26
============================================ ========== ==========

The tree clocks each SRAM and its pin registers alike, so before repair a data
or mask input misses hold by up to 0.78 ns at the slow corner and 0.35 ns at the
fast one, after the 50 ps uncertainty and on-chip variation. Hold repair pads each
input with delay cells and keeps 0.1 ns in hand. Most data and mask inputs
then take two cells, and the fast corner sets that count, because one cell gives
less there than an input needs. Moving the clocks does not lower it: the skew cap
leaves about 0.2 ns at the slow corner, under 0.1 ns at the fast one, and a pin
register clocked later needs the padding at its own input instead. The routed top
holds 1,434 hold cells, 1,205 of them on SRAM inputs (``runs/top_hold_antennas.rst``).

Bypass hop
----------

The longest link is the hop past a retired column: from column k's ``out_east``
register, across tile k+1 and two channels (about 887 um), into column k+2's
operand register, in one cycle. After the uncertainty, the two channels and the
skew of two neighbor pairs, 5.85 ns is left, which we share among the three
tiles:

============================================================= ====
segment                                                       ns
============================================================= ====
tile k: clock to ``out_east`` and wire to the east pin        1.30
channel                                                       0.05
clock skew between tiles k and k+1                            0.15
tile k+1: feedthrough, west pin to east pin                   1.95
channel                                                       0.05
clock skew between tiles k+1 and k+2                          0.15
tile k+2: west pin through the W and operand selects to setup 2.60
setup uncertainty                                             0.20
total                                                         6.45
============================================================= ====

Each tile meets its share with on-chip variation applied, so the shares become
the tile's port budgets. A link output must be valid 4.95 ns before the next edge,
a link input arrives 1.50 ns after it, a feedthrough input 3.65 ns after it, and
a feedthrough output must leave 2.80 ns before the next edge, all counted from the
mean clock arrival at the tile's registers. A direct link between neighbors uses
the same launch budget and leaves the capture side 4.75 ns. The whole hop is also
timed as one path across three tiles by the flat timing script, at both corners.
These are the shares of the 155 MHz grade. At 6.06 ns the launch and capture tiles
keep theirs and the feedthrough gets 1.56 ns (see `165 MHz budget`_).

Clock-domain crossings
----------------------

========================= ================ ========================================
signal                    from to          crossing
========================= ================ ========================================
request                   ``pclk`` ``clk`` ``dentil_sync2``
acknowledge               ``clk`` ``pclk`` ``dentil_sync2``
core reset status         ``clk`` ``pclk`` ``dentil_sync2``
interrupt                 ``clk`` ``pclk`` ``dentil_sync2``
held address, data, write ``pclk`` ``clk`` stable while the request is high
read data                 ``clk`` ``pclk`` stable while the acknowledge is high
========================= ================ ========================================

The core marks a request as served in a flop without reset, which falls only after the
synchronized request has been seen low, and raises the acknowledge, which ``rst_n`` clears, one
edge after the access. The held read data and error flag have no reset and load only on an
access. A reset that reaches these flops in any order therefore never starts a request twice or
changes the held data, and an access on an edge that the reset may already have reached is
never acknowledged.

A crossing, or an asynchronous input, must settle within one core period (6.45 ns).

Test
====

Every flop is a scan flop. The chains are stitched by location, never mix clocks
and never end on the first stage of a synchronizer. ``scan_in[4k+3:4k]`` and
``scan_out[4k+3:4k]`` belong to ``u_tile_k``, bits 24 to 30 to the top's core
chains and bit 31 to the chain of the APB block's ``pclk`` flops. ``test_mode``
bypasses the reset synchronizers and opens every clock gate
(``dentil_clock_gate``, which holds ``sg13g2_slgcp_1``). A tile has about 2,400
flops, so its four chains are about 600 long and a full load at 25 MHz takes
about 24 us.

Floorplan
=========

Cells
-----

A PE holds 566 flops:

============================================== ======
registers                                      flops
============================================== ======
four contexts (4 x 57)                         228
``control_q``                                  61
operands, product, ALU result, valid bits      83
accumulator and ``count``                      46
output registers (4 x 17)                      68
register file (4 x 16)                         64
MISR                                           16
============================================== ======

With its multiplier, accumulate adder, ALU, context multiplexer and switch this
comes to about 4,000 cells. A tile adds 112 band flops, the clock gates and the
feedthrough buffers, about 1,000 cells.

================ ========= ==============================================
level            planned   basis
================ ========= ==============================================
``dentil_tile``  17,000    four PEs of about 4,000, band and feedthrough
``dentil_cgra``  25,000    the top's own logic, SRAMs not counted
block            127,000   six tiles and the top
================ ========= ==============================================

Measured synthesis counts
-------------------------

The counts below exclude buffers and tie cells. The tile's come from the run in
``runs/tile_04_bist_coverage.rst`` (18,597 at the first synthesis,
``runs/tile_01_synthesis.rst``) and the top's from the whole sign-off run of the
frozen RTL (``runs/signoff_whole.rst``, 8,916 at ``runs/top_placement.rst``), both
synthesized at the slow corner, 6.45 ns, registers kept. The top reads the tile's
timing view in synthesis, and with the tile's views written from corner parasitics
its count in the release run is 8,973.

================ ========= ========== ========================= =====
level            planned   measured   run                       ratio
================ ========= ========== ========================= =====
``dentil_tile``  17,000    19,167     tile_04_bist_coverage     1.13
``dentil_cgra``  25,000    8,973      release run               0.36
block            127,000   123,975    six tiles and the top     0.98
================ ========= ========== ========================= =====

``PE_ROWS`` stays at 4. It is the value within 2 to 4 nearest the planned size:
three rows give 13,464 cells a tile and about 89,700 for the block, and two rows
9,366 and about 65,100, both much further from 127,000 than four rows. The
planned sizes are therefore corrected to the measured ones: a tile is about 19,200
cells and the top about 9,000. The tile's flops (566 a PE and 112 in the band)
match the plan, and the extra 13% is select logic around the contexts and the
operands and the signature's inputs. The top comes out at about a third of its plan because its FIFOs live in
the SRAMs and the remap table, fault map and loader are small. Nothing was added
or removed to move either count. Release 1.4 adds the FAULT_HISTORY register to the top, whose
sign-off then counts 9,068 logic cells (124,070 for the block, runs/release_1_4.rst).

Areas and utilization
---------------------

A scan flop (``sg13g2_sdfrbpq_1``) is 63.5 um2 and the datapath gates average
about 11.5 um2, so we plan with 18.8 um2 a cell. That gives 320,000 um2 of cells
in a tile and 470,000 um2 in the top.

The SRAMs take their kit sizes:

=================================== ===== ================= ==========
macro                               count size (um)         area (um2)
=================================== ===== ================= ==========
``RM_IHPSG13_2P_256x32_c2_bm_bist`` 8     702.83 x 136.97   770,133
``RM_IHPSG13_1P_256x64_c2_bm_bist`` 2     784.48 x 118.78   186,361
total                                                       956,494
=================================== ===== ================= ==========

Utilization is the standard-cell area over the rows left free by macros and
their 4 um halos. The specification asks for 68% in a tile and 62% in the top.

Tile
----

In a PE, bit slice b is one placement row, so a PE is 40 rows (151.2 um) tall and
four PEs are 160 rows. The control band takes 8 more rows at the south, so a tile
is 168 rows, 635.04 um. At 68% the planned 320,000 um2 of cells need 470,000 um2,
which at that height is 740.16 um (1,542 sites) wide.

The outline is fixed at RTL freeze from the measured cell area of a routed tile,
because the clock tree, repair and hold buffers add about 13% to the synthesized
area and the specification's 68% is the routed figure. The tile of
``runs/tile_05_clock_tree.rst`` held 365,553 um2 of cells after its tree, repair
and hold padding, so the core is

    365,553 um2 / 0.68 / 635.04 um = 846.5 um, rounded up to 1,764 sites = 846.72 um,

and a tile is 846.72 x 635.04 um (0.538 mm2). The routed tile of
``runs/tile_06_routing.rst`` holds 364,241 um2, 67.7% of it. The die and the core
are the same, since a tile has no margin inside its outline.

The scripted registers of slice b stand in that row in data-flow order, west to
east, and 16-bit registers fill slices 0 to 15. Each PE's control nets (``stall``,
``ctx_sel`` and its decoded controls) run up the 40 slices on a spine of strap
buffers placed by script, after "Improved control signal distribution for very
wide VLSI data buses", section 2.3.

West and east pins for bit b of row r sit on Metal3 at the middle of that slice,
at the same height on both edges, so each link crosses a channel as a straight
wire. The clock pin is at the middle of the south edge, with the other control
inputs along the south edge.

Die and strips
--------------

The six tiles stand in one row with plain 20.16 um channels (42 sites), so the
row is 6 x 846.72 + 5 x 20.16 = 5,181.12 um wide and 635.04 um tall. Everything
else sits in a strip at each end and a strip under the tile row. The outline is
set by the SRAMs, so we start from them.

What the SRAMs ask
~~~~~~~~~~~~~~~~~~

Every signal pin of both SRAM kinds is on one long edge (the south edge
unrotated), on Metal2, and the macros block Metal1 to Metal4 over their whole
area. Their supply pins run upright on Metal4 over the macro.
Metal5 runs over them, east to west only. So each SRAM needs a channel of rows
against its pin edge, and every net between that channel and the rest of the
design leaves through one of the channel's two ends.

================================ ======= ========= ============== ==============
SRAM                             pins    captures  pin registers  nets out of
                                 used    at pins   (inputs)       the channel
================================ ======= ========= ============== ==============
stream buffer (2P, 702.83 wide)  about   32        about 80       about 110
                                 120
configuration (1P, 784.48 wide)  about   64        about 140      about 200
                                 200
================================ ======= ========= ============== ==============

Only the read captures must stand at the pins (read data arrive 5.2 to 5.4 ns
after the clock, see SRAM read margin). The wrapper's input registers, the hold
cells in front of the inputs and the port logic go wherever the placer finds
room, and that is mostly the channel. In the first routed top a single buffer's
30 um channel held about 14,000 um2 of cells, and the channel shared by the
configuration SRAM and the lowest buffer (74 um) about 32,000 um2
(``runs/top_floorplan.rst``).

The binding figure is not the channel's area but its ends. A channel of h um
offers h / 0.42 tracks on each of Metal1, Metal3 and Metal5, and after the cells'
own use of Metal1 and the global router's reserve on Metal3 and Metal5 about 3
tracks per um in all. Two SRAMs whose pin edges
face each other can share one channel, which saves a halo and a channel, but
the channel then carries both SRAMs' nets through the same ends.

Two more facts shape the strips:

* Each stream buffer stays level with its PE row, so that stream data run west to
  east from the west edge through the input buffers, the tiles and the output
  buffers to the east edge. The four buffers of a column therefore stand in
  order, with the lowest next to the south strip.
* The configuration SRAM is 81.65 um wider than a buffer. A strip is at least a
  core margin and a configuration SRAM wide, and anything that the tile row does
  not cover must join the south strip through rows, not through a gap of a few
  microns between an SRAM corner and a tile.

Smallest outline
~~~~~~~~~~~~~~~~

With a core margin of 4.8 um at the sides and one row (3.78 um) at the top and
bottom, the narrowest strip is 4.8 + 784.48 + 4 (halo) = 793.28 um, and the die
is at least 5,181.12 + 2 x 793.44 = 6,768 um wide. The column holds 118.78 +
4 x 136.97 = 666.66 um of SRAMs, and at least three channels, with pairs
sharing. At the 30 um that a single buffer's channel needed, the column is about
760 um and the die 6,768 x 771 um = 5.22 mm2. That is the smallest outline that
the macros allow, and it lies under the 5.27 mm2 goal. It does not route
(attempt 1 below), so the outline is set by routing, not by area.

Attempts
~~~~~~~~

Three arrangements were laid out and judged at global route
(``runs/top_floorplan.rst`` has the figures and pictures):

1. The configuration SRAM at the core bottom with its pins north, sharing a
   channel with the lowest buffer; the buffers in facing pairs (rows 1 and 2
   share a channel, row 3 alone at the top); strips only as wide as the
   configuration SRAM; 30 to 34 um channels; 5.22 to 5.27 mm2. Global routing
   overflowed on about 10,000 to 14,000 gcell edges. The channel ends could not
   carry two SRAMs' nets, and where the configuration SRAM reached under the
   end tile, every net between the column and the south strip had to pass a
   10 um window.
2. As attempt 1, with channels of 48, 40 and 28 um and every register that
   drives an SRAM input placed against its pin, so that only the registers' own
   inputs leave the channel (5.44 mm2). The overflow rose to about 22,600: the
   registers' data, scan and clock nets filled the middle of each shared
   channel. Without the pin registers the same outline overflowed on about
   4,600 edges and missed setup at global route.
3. The configuration SRAM at the core bottom with its pins south, over a channel
   that runs straight into the south strip, so that the loader and the APB
   block reach it along the bottom rows. Above it the buffers stand in two
   facing pairs (rows 0 and 1, rows 2 and 3), each pair over one 46 um channel.
   Each strip has a corridor of rows between its configuration SRAM and the
   tile row, which joins the south strip to the logic beside the buffers. The
   stream-out queue sits in a 70 um lane at the east edge, beside its pins and
   its buffers' read ports, so that the output buffers' read data and the
   ``m_axis`` lanes leave their channels at the die edge and not at the tile
   side. 5.55 mm2; the global route overflowed on about 2,200 edges, the
   detailed router finished with no violation and the flow met timing at both
   corners.

Attempt 3 is the floorplan. Its column, from the core bottom up:

======================================== ========= ================================
item                                     height    pins
======================================== ========= ================================
channel                                  30        configuration SRAM's
configuration SRAM (R0)                  118.78    south
gap                                      2         none (Metal4 and N-well reach the edge)
input or output buffer, row 0 (MX)       136.97    north
channel                                  46        rows 0 and 1
buffer, row 1 (R0)                       136.97    south
gap                                      2
buffer, row 2 (MX)                       136.97    north
channel                                  46        rows 2 and 3
buffer, row 3 (R0)                       136.97    south
total                                    792.66
======================================== ========= ================================

Two SRAMs that stand back to back keep 2 um apart. With their outlines touching,
their Metal4 shapes shorted in 100 places, and 1 um apart the P-well between their
N-wells stayed under the kit's 1.8 um (NW.b1, 620 markers in sign-off's DRC).
Metal1 is blocked for 1 um round every SRAM: the SRAMs' own Metal1 is wide along
their edges, and a router wire 0.19 um below a buffer broke the kit's spacing for
wide lines (M1.e), which the router's own check does not hold against a macro.
The column is 210 rows (793.8 um), so
the core runs from 3.78 to 797.58 um and the die is 801.36 um tall. The tile row
stands at the core top, from 162.54 to 797.58 um, and the south strip takes the
158.76 um under it. The buffer of row r is level with PE row r: its centre lies
inside the PE row, at most 45.3 um from the row's centre (row 0).

The strips are a core margin, a lane at the die edge, the configuration SRAM and
a corridor to the tile row:

* west: 4.8 + 10 + 784.48 + 40 = 839.52 um (whole sites). The feeders and stream
  in fill the corridor and the 81.65 um beside the narrower buffers.
* east: 4.8 + 70 + 784.48 + 40 = 899.52 um. The 70 um lane holds the stream-out
  queue (about 40,000 um2 of cells) by the ``m_axis`` pins.

So the die is

    839.52 + 5,181.12 + 899.52 = 6,920.16 um by 801.36 um = 5.546 mm2,

6% less than the first routed floorplan (5.89 mm2) and within the 7 mm2 cap, but
above the 5.27 mm2 goal. The goal is listed as missed, with this figure and its
cause: the column's channels, not its SRAMs, set the height, and channels narrow
enough to reach the goal did not route. The floorplan script derives every size
from the tile's abstract, the SRAM sizes and the column list, so a change of any
of them shows in the die.

The macros leave 1.125 mm2 of rows. The top's routed cells (about 420,000 um2
with scan, tree, repair and antenna diodes) fill 37% of them, against the
specification's 62%. The south strip is the cause: the column sets the die
height, and the south strip under the 635 um tile row is then 158.76 um tall
(0.82 mm2 of rows) for about 200,000 um2 of logic. Nothing is padded to move
the figure, and it stays listed as open.

Pins
----

Stream in (``s_axis_*``) is on the west edge and stream out (``m_axis_*``) on the
east edge. The 16 data pins of row r sit at the height of the channel of the
buffer of row r, in the half of a shared channel next to that buffer's pins, and
the handshakes in the configuration SRAM's channel at the bottom. APB, the
clocks, the resets and the scan ports are on the south edge, with ``clk`` under
the middle of the tile row (x = 3,430.08 um), ``rst_n`` 8.64 um east of it and
the APB pins beside the APB block.

Power
-----

A tile routes signals on Metal1 to Metal4. Its grid has Metal1 rails and Metal4
stripes, and those stripes are its supply pins. The top routes on Metal1 to
Metal5, and its grid is Metal5, TopMetal1 and TopMetal2, with Metal5 stripes
joining the tiles' Metal4 pins and the SRAMs' ``VDD!``, ``VDDARRAY!`` and
``VSS!``. The block's supply pins are its TopMetal2 stripes.

============ ================= ======== ======== ===========================
layer        where             width    pitch    joins
============ ================= ======== ======== ===========================
Metal1       top's rows        0.44     3.78     cell rails
Metal4       tile              2.0      40.0     tile rails, tile's pins
Metal5       over tiles        2.0      20.16    tile pins to TopMetal1
Metal5       over SRAMs        2.0      15.12    SRAM pins to TopMetal1
TopMetal1    die, upright      2.2      50.4     Metal1 rails, Metal5
TopMetal2    die, along        5.0      50.0     block pins
============ ================= ======== ======== ===========================

The TopMetal2 stripes run the whole 6.92 mm width, sixteen for each rail. At
0.0145 ohm a square they are 20 ohm each end to end, 1.25 ohm for a rail's
sixteen in parallel. The block draws about 154 mA (185 mW at 1.2 V in sign-off's
power run of the first top), so fed at the two ends only, a rail would drop about
154 mA x 1.25 ohm / 8 = 24 mV (2%) in the stripes alone, the top's whole share.
Fed also at the middle, the stripes' part falls to a quarter, 6 mV (0.5%). The
chip must therefore feed every TopMetal2 stripe at its ends and at least once
between them, no more than 3.46 mm apart (integration notes), and sign-off's IR
check of the top is fed at exactly those points: the two ends and the middle of
each stripe.

Static IR drop is at most 3% per rail. A tile's drop and the top's drop add,
because a tile's supply pins sit on the top grid, so the limit is split: 1.0% in a
tile (12 mV of the nominal 1.2 V), with its supply pins taken as ideal, and 2.0%
(24 mV) in the top from the block's pins to the tile pins and the top's cells.
The top gets the larger share because its grid carries the whole block's current
over 6 mm.

Antennas
--------

The tile's abstract gives each of its pins the antenna figures of the tile's own
layout: the gate area behind an input and the diffusion of the driver behind an
output. The top's router therefore checks a net that crosses a tile edge as a
whole, with the tile's part of it, and adds a diode only where the net breaks the
rule. The routed top needs 3 diodes (``runs/top_hold_antennas.rst``). The clip of
the abstract stops on a signal pin without these figures, since the check at the
top would then miss the gates behind it.

One kind of net slipped through. The tile's ``scan_in[1]`` runs on Metal3 inside
the tile to a gate of 0.11 um2, so the tile's own metal is 295 times its gate
area. The top's router accepted the nets into it, and sign-off's antenna check
found ratios of 273 and 276 against 200 at tiles 0 and 1. So every tile input
whose own metal already uses more than half of the ratio of 200 gets a diode
beside its pin before the global route (``flow/top/tile_diodes.tcl``, which reads
the figures from the tile's view). Today that is ``scan_in[1]`` alone, six diodes.

Sign-off's antenna check reads a net that enters a tile against the gates of the
top alone, so it can see a ratio that the router's check does not. A net that
crosses on Metal5 leaves each side of that crossing without diffusion until
Metal5 is made, and in the first release 1.2 run the strip stage's
``bist_pattern[9]`` read 206.82 in sign-off against 26.69 in the router's check.
The top's route stage therefore puts a diode beside each gate of the top and
beside each tile input on every net of the top that reaches a tile input, feeds
a gate of the top and has wire on Metal5, and routes those nets again
(``flow/top/route.tcl``). A net with no gate of the top gives sign-off nothing to
count against, and the stricter deck below reads it whole.

Both checks above read the abstract's figures, which sum a pin's metal on each
layer however the router has split it. We therefore also check the merged GDS of
each level with a stricter copy of the kit's antenna deck (``make
antenna-strict``). The kit's deck counts a net as protected once any diffusion
joins it, even through a metal above the layer it judges. The copy counts a
layer's metal unless a driver or diode already joins the net through that layer
or those below it, and holds every net to the plain limits (200 for metal, 20
for vias). It is written into the build folder at run time from the kit's deck.
A ratio up to 220 on this deck is accepted, as the sign-off command's notes for
this kit allow, and anything else fails the target. In release 1.0 the tile's
Metal4 bridges leave ``scan_in[1]`` at 140 times its gate area at the gate itself,
and the derivative's tile buffers it at the pin (``runs/antenna_strict.rst``).

Derivative outline
==================

Release 1.0 signs off the tile, but its top misses the locked die-area goal
(5,545,539 um2 against 5,270,000) and fills only 37% of its free rows against
the specification's 62%. The memory column at each end sets the die height
(210 rows, 793.8 um of core), while the tile row is 168 rows (635.04 um). The
south strip under the tile row is then 158.76 um tall and 5,181 um wide, 0.78 mm2
of rows for about 200,000 um2 of logic. The derivative keeps the RTL, the
memories, the column list and the locked limits, and reshapes the tile so that
the tile row takes the height that the memory column already has. The same
scripts build both outlines, and ``make OUTLINE=1.0`` or ``OUTLINE=1.1``
selects one (release 1.0 is the first, release 1.1 the derivative).

The tile's area stays where 1.0 put it: the routed cell area of
``runs/tile_05_clock_tree.rst`` (365,553 um2) at 68%, so a tile of h um is
365,553 / 0.68 / h wide, rounded up to whole sites. Each um taken off the
tile row's width takes 793.8 um2 of rows (the core's height) off the top, so the
tile should be as tall as the south strip allows.

South strip
-----------

The south strip holds the loader, array control, the BIST sequencer, the APB
and core registers, the remap table and the register stages in front of each
tile's control band, about 200,000 um2 of cells in 1.0's routed top. Every
tile's south pins and the buses that run along the row (configuration word,
BIST pattern, signatures, scan) cross the strip sideways, so its height is set
by horizontal routing as much as by area. The two rows under the tile row are
lost to the 4 um halo. Three heights were laid out and judged at global and
detailed route (``runs/top_derivative_floorplan.rst``). The top's utilization
is the first routed derivative top's 420,083 um2 of cells over its free rows.

======== ============= ============ ============== ====================== ===========
strip    tile          strip rows   global route   detailed route         top
rows     (band, logic) of cells     above capacity                        utilization
======== ============= ============ ============== ====================== ===========
22       188 (8, 5)    350,760 um2  2.8% of die    0 violations after     60.8%
                                                   4 iterations, 2 min
21       189 (9, 5)    331,567 um2  3.8% of die    50 violations after    62.5%
                                                   13 iterations, 17 min,
                                                   stopped
19       191 (7, 6)    293,704 um2  5.3% of die    74 violations and 31   about 66%
                                                   antenna faults, failed
======== ============= ============ ============== ====================== ===========

The strip keeps 22 rows, and the tile takes the other 188 rows of the column.
The top's cells then fill 60.8% of its rows, and 59.0% once the east corridor
is widened (see Top), against the specification's 62%. The 62% point lies at a
21-row strip, which did not route, so the figure stays under the target with
that cause.

Tile
----

A tile of 188 rows (710.64 um) is 365,553 / 0.68 / 710.64 = 756.46 um wide,
rounded up to 1,576 sites, 756.48 um. Its area is 537,585 um2, under the
tile's 538,000 um2 goal by less than one site column (336 um2), and the routed
derivative tile holds 367,748 um2 of cells, 68.4% of it.

The 20 rows beyond 1.0's 168 go into the PEs. In 1.0's placed tile the rows of
slices 0 to 16, which hold every 16-bit register with the multiplier's partial
products, the ALU, rounding and the switch, are about 73% full, slices 17 to 39
(the accumulator's upper bits) about 60% and the control band 43%. So each PE
gets five logic rows under its slice 0, where the placer can spread the
multiplier and ALU logic of the crowded low slices, and the control band stays
at 8 rows. A PE is then 45 rows, 45 x 3.78 x 756.48 = 128,677 um2, against
40 x 3.78 x 846.72 = 128,024 um2 in 1.0, so each PE keeps its share of the tile.

============ ========== ================ ====================================
rows         count      tile rows        holds
============ ========== ================ ====================================
band         8          0 to 7           south pins' registers, clock gates
PE r logic   5          8 + 45r + 0..4   multiplier, ALU and switch logic
PE r slices  40         8 + 45r + 5..44  slice b in row 8 + 45r + 5 + b
============ ========== ================ ====================================

The slice sites, the link pins and the spines follow from that row function, so
nothing else moves:

* Scripted registers stand in slice b's row in data-flow order, west to east, at
  the same shares of the tile's width as in 1.0. A PE is now an odd number of
  rows, so a slice's row faces the other way from one PE to the next, and the
  script takes each register's orientation from its row. The routed check
  holds them within two rows of their sites, in slice and bit order.
* West and east link pins for bit b of row r stay on Metal3 at the middle of
  slice b, on the same tracks on both edges, so every link still crosses its
  channel as a straight wire. The logic rows carry no link pin.
* Each PE's control spine still runs up its 40 contiguous slices with one strap
  inverter for every five slices, after "Improved control signal distribution
  for very wide VLSI data buses", section 2.3. A load placed in the logic rows
  joins the lowest segment, and every segment's loads are split into groups of
  at most eight, each on a strap of its own.
* The 40-bit accumulate loop keeps its 40 contiguous slices (151.2 um). The
  multiplier's columns between the operands and the product are 159 um wide
  (0.19 to 0.40 of the width) against 178 um in 1.0, and the five logic rows
  under them add 18.9 um of height.
* The bypass hop crosses one tile: 756.48 um of wire through tile k+1's
  feedthrough against 846.72 um in 1.0, with the same 1.30 / 1.95 / 2.60 ns
  budgets.

Top
---

The tile row is 6 x 756.48 + 5 x 20.16 = 4,639.68 um wide and stands at the core
top, from 86.94 to 797.58 um. The memory column and the west strip are as in
1.0. The east corridor is 60 um where 1.0 has 40: the 83 um south strip meets it
in a window that at 40 um could not carry the nets between the stream-out logic,
the collectors and the configuration SRAM's read data in the east and the south
strip's logic (``runs/top_derivative_floorplan.rst``). So the east strip is
4.8 + 70 + 784.48 + 60 = 919.28 um, 919.68 in whole sites, and the die is

    839.52 + 4,639.68 + 919.68 = 6,398.88 um by 801.36 um = 5,127,806 um2,

2.7% under the 5,270,000 um2 goal and 7.5% under 1.0's die.

The pins keep their rules (see Pins), so ``clk`` moves with the tile row's middle to
x = 3,159.36 um and the stream pins stay level with their buffers.

Each buffer stays level with its PE row. With the column as in 1.0, PE row r
spans 117.18 + 170.1 r to 287.28 + 170.1 r um, and the buffer centres lie 20.8,
33.7, 2.6 and 15.4 um from the PE row centres (rows 0 to 3), all inside their rows.

The derivative's routed top holds 417,637 um2 of cells in 707,460 um2 of free
rows (59.0%, against the specification's 62%):

============ ============ ============ ============
strip        cells (um2)  rows (um2)   filled
============ ============ ============ ============
west         93,028       144,510      64.4%
south        180,919      350,760      51.6%
east         143,690      212,190      67.7%
============ ============ ============ ============

Area recovery outline
=====================

Release 1.1 meets every locked limit, but its top's cells fill 59.1% of its free
rows against the specification's 62%, and the 22-row south strip under the tile
row is only 51.6% full. Outline 1.2 takes two rows from that strip and gives them
to the tile, as the derivative did, and changes how the top's global route counts
the strip's tracks, which is what kept the strip at 22 rows. The RTL, the
memories, the memory column, the pins' rules and the east corridor of 1.1 stay.
``make OUTLINE=1.2`` builds it, and it is the default.

Why the strip was 22 rows
-------------------------

The strip's height is set by the nets that run along it, not by its cells
(``runs/top_strip_demand.rst``). Across a cut under the middle of the tile row
about 330 to 350 nets run side by side in 1.1: the configuration SRAMs' read and
write buses, which run from the foot of each end column to the loader, are 40% of
them, the configuration word on its way to the six strip stages 16%, and the BIST
pattern, whose repair tree branches where its sources are spread, 14%. Detailed
routing fills up to 86% of the Metal3 and Metal5 tracks across the strip and
leaves Metal1 to the cells' pins. The global router was set to hold back half of
Metal3 and none of Metal1, so it saw the strip as overfull, routed up to 86 nets
along Metal1 and sent others, a clock branch among them, up the tile channels and
over the tiles on Metal5. In the 21-row trial that detour took the clock tree's
spread from 0.48 to 2.51 ns at global route.

The fix is in the global router's capacities, which 1.2 sets from what detailed
routing filled in 1.1's strip, with a few points in hand on Metal3 and Metal5:

======== ============= ============ ===============================================
layer    direction     held back    reason
======== ============= ============ ===============================================
Metal1   horizontal    90%          cells' pins and rails, at most 17 nets across
                                    the strip after detailed routing
Metal2   vertical      65%          pins of the cells, as in 1.1
Metal3   horizontal    20%          up to 86% of its tracks filled after detailed
                                    routing, where 1.1 held back 50%
Metal4   vertical      15%          as in 1.1
Metal5   horizontal    15%          up to 84% of its tracks filled, as in 1.1
======== ============= ============ ===============================================

These capacities do not make the strip's nets fit at global route. The 20-row
strip has 180 tracks on each horizontal layer, 315 in all after the shares held
back, against about 330 nets at its busiest cuts, so the global route still ends
with a few per cent of the die above capacity (4.3% in the 1.2 build, against
4.6% with 1.1's settings). What changes is where the excess is put: with Metal1
counted as nearly full, the global router keeps the nets on Metal3 and Metal5,
where detailed routing can place them, instead of on Metal1, from which detailed
routing must move them. The same settings on the 20-row strip took detailed
routing from 30 passes and 16 minutes to 11 passes and under a minute, and it
filled 86% of the Metal3 and Metal5 tracks at the busiest cut, as in 1.1
(``runs/top_area_recovery.rst``). Two
placement arrangements, regions for the strip's units in data-flow order and a
region for the east strip's units with a 40 um corridor, were also tried and did
worse, because the placer keeps every other cell out of a region.

South strip and tile
--------------------

The strip keeps 20 rows (75.6 um), of which the top two lie in the tile's halo,
so the tile takes 190 of the memory column's 210 rows (718.2 um). A 190-row tile
is 365,553 / 0.68 / 718.2 = 748.51 um wide, rounded up to 1,560 sites, 748.80 um,
for 537,788 um2, under the tile's 538,000 um2 goal by 212 um2.

The 190 rows are a 6-row band and four PEs of 46 rows, 6 logic rows under 40
slices. Against 1.1's 188 rows (an 8-row band and PEs of 45), the two rows from
the strip and two rows from the band give each PE a sixth logic row, next to the
low slices, which were the fullest rows in 1.0. In 1.0 the band was 43% full in 8
rows of a 846.72 um tile, about 11,000 um2 of cells, which would fill 6 rows of
the 748.80 um tile to about 65%; this is an estimate from 1.0's placement, and
the routed 1.2 tile is the check.

============ ========== ================ ====================================
rows         count      tile rows        holds
============ ========== ================ ====================================
band         6          0 to 5           south pins' registers, clock gates
PE r logic   6          6 + 46r + 0..5   multiplier, ALU and switch logic
PE r slices  40         6 + 46r + 6..45  slice b in row 12 + 46r + b
============ ========== ================ ====================================

Slice sites, link pins and spines follow from that row function as in the
derivative: link pins for bit b of row r sit at the middle of slice b on both
edges, and a PE's 46 rows are even, so slice b faces the same way in every PE.
The bypass hop crosses 748.80 um of tile k+1, against 756.48 um in 1.1, with the
same budgets.

Top
---

The tile row is 6 x 748.80 + 5 x 20.16 = 4,593.60 um wide and stands at the core
top, from 79.38 to 797.58 um. The west strip (839.52 um), the east strip with its
60 um corridor (919.68 um) and the memory column are as in 1.1, so the die is

    839.52 + 4,593.60 + 919.68 = 6,352.80 um by 801.36 um = 5,090,880 um2,

3.4% under the 5,270,000 um2 goal and 0.7% under 1.1's die. ``clk`` stays at the
middle of the tile row, now x = 3,136.32 um.

PE row r spans 102.06 + 173.88 r to 275.94 + 173.88 r um. The buffers' centres
lie 34.1, 43.1, 8.2 and 17.3 um above the PE rows' centres (rows 0 to 3), all
inside their rows, so each buffer stays level with its PE row.

The routed top of the 1.2 build holds 418,981 um2 of cells in 668,802 um2 of free
rows (62.6%):

============ ============ ============ ============
strip        cells (um2)  rows (um2)   filled
============ ============ ============ ============
west         93,658       144,477      64.8%
south        176,044      312,549      56.3%
east         149,280      211,777      70.5%
total        418,981      668,802      62.6%
============ ============ ============ ============

The release 1.2 run (``runs/release_1_2.rst``) measured the routed top's clock at
2.50 ns of insertion and 0.37 ns of skew at the slow corner (1.08 and 0.14 ns at
the fast one), each tile's tree at 1.65 ns with 0.16 ns inside, and the tile pins
0.64 to 0.70 ns from the block pin, within 0.06 ns of their neighbours, all under
their caps.

``make utilization-check`` measures the utilization on the routed top and fails under 62%.
The margin is 4,300 um2 of cells, about 0.6 points, so a change that takes
buffers out of the top can bring it under the specification again.

165 MHz budget
==============

Release 1.5 closes the same block, in the same outline and pins, at 6.06 ns (165 MHz), and the same
layout must still pass at 6.45 ns. The clock period is a setting of the constraints
(``CLOCK_PERIOD``, read by ``constraints/dentil_grade.sdc``), so one flow builds both grades. The
faster clock takes 0.39 ns from every path of one cycle. This section shares that cut out before any
layout at 6.06 ns.

The figures come from two sources. The release 1.4 layout (commit ``3306c13``, tile ``11_1_eco`` and
top ``12_final``) was timed at 6.06 ns at the slow corner on our own extraction, the tile alone with
its port budgets at sign-off's reference arrival, as ``make check-tile`` times it, and the block
flat, as ``make flat-timing`` does. Both cell library releases were read: the kit's (0.1.4), which
reads slower on every path here, and sign-off's copy (0.1.3). The logic of each PE stage also comes
from the trial synthesis of the 1.4 tile RTL at 6.06 ns, at default effort and at high effort for
speed, timed with an ideal clock and pin loads only, beside 1.4's own netlist timed the same way.
The trial netlists have not been laid out, so the stage figures below are estimates.

PE stages
---------

A register-to-register path in the tile has the period less the uncertainty, the clock's part, the
launch register's clock to output and the capture register's setup time for its logic. The clock's
part is the launch register's late arrival less the capture register's early one, less the
reconvergence credit of their shared tree. On the 1.4 tile this is 0.06 to 0.08 ns for a stage
inside a PE, and 0.20 ns for the operand select, whose band register sits on another branch. With
the kit's libraries, at 6.06 ns:

=========================== ===== ======== ====== ========= ========= ======= =========
stage (worst path)          clock clock to setup  time for  1.4 logic 1.4     stages
                                  output          logic     and wires slack
=========================== ===== ======== ====== ========= ========= ======= =========
S0 to S1, multiplier        0.063 0.469    0.349  4.979     5.334     -0.354  27
S1, ALU                     0.065 0.531    0.496  4.768     5.146     -0.377  28
S1 to S2, accumulate        0.062 0.439    0.334  5.025     5.351     -0.326  28
S2 to S3, round and switch  0.081 0.688    0.389  4.702     5.032     -0.330  15
into S0, operand select     0.201 0.486    0.338  4.835     5.131     -0.297  9
=========================== ===== ======== ====== ========= ========= ======= =========

For example the ALU has 6.06 - 0.20 - 0.065 - 0.531 - 0.496 = 4.768 ns for its 28 cells, which
took 5.146 ns on the 1.4 layout. Wires between the cells add under 0.03 ns to any of these paths.
The time is in the cells and the loads they drive. With sign-off's libraries the same stages read
-0.151, -0.193, -0.095, -0.113 and -0.197 ns.

The trial synthesis shortens the logic of three stages. Timed with pin loads only, the logic of the
worst path of each stage reads (ns):

=========================== ============ ============== ============ ========== ==========
stage                       1.4 netlist  trial, default trial, speed best gain  estimate,
                            (6.45 ns)                                           kit
=========================== ============ ============== ============ ========== ==========
S0 to S1, multiplier        4.507        4.155          4.172        0.352      -0.00
S1, ALU                     4.388        4.108          4.121        0.280      -0.10
S1 to S2, accumulate        4.373        4.169          4.154        0.219      -0.11
S2 to S3, round and switch  3.559        3.235          3.651        0.324      -0.01
=========================== ============ ============== ============ ========== ==========

The estimate adds the best gain to the 1.4 slack. The layout stretched 1.4's logic in the three deep
stages by 17 to 22% over these pin-load figures, so the real gain can be somewhat larger, and the
repairs at 6.06 ns will push harder than 1.4's, which stopped once 6.45 ns was met. Even so,
synthesis alone leaves the ALU and the 40-bit accumulate about 0.1 ns short on the kit's libraries,
and every stage needs some margin. The RTL restructuring within their stages must therefore gain
about 0.15 ns on the ALU and the accumulate loop. The multiplier and the round and switch stage sit
at zero and want about 0.1 ns more. The speed synthesis made the round and switch stage slower
(3.651 against 3.559 ns), so neither setting is the better one on every stage.

The operand select into S0 is not a logic problem. Its worst path runs from ``bist_pattern_band[0]``
through a ``sg13g2_buf_1`` that drives six loads across the PE (0.91 ns) and a ``sg13g2_nand4_1``
driving 92 fF (1.44 ns), so the repair at 6.06 ns must size it. It had +0.093 ns at 6.45 ns and the
repair left it there.

Bypass hop at 6.06 ns
---------------------

The hop keeps its structure: two channels of 0.05 ns, two neighbour pairs of clock pins 0.15 ns
apart and the 0.20 ns uncertainty. That leaves

    6.06 - 0.20 - 2 x 0.05 - 2 x 0.15 = 5.46 ns

for the three tiles, against 5.85 ns at 6.45 ns. The launch and the capture tile carry registers and
logic, and the feedthrough is only buffers and wire, so the feedthrough takes the whole cut:

============================================================= ========= =========
segment                                                       6.45 ns   6.06 ns
============================================================= ========= =========
tile k: clock to ``out_east`` and wire to the east pin        1.30      1.30
channel                                                       0.05      0.05
clock skew between tiles k and k+1                            0.15      0.15
tile k+1: feedthrough, west pin to east pin                   1.95      1.56
channel                                                       0.05      0.05
clock skew between tiles k+1 and k+2                          0.15      0.15
tile k+2: west pin through the W and operand selects to setup 2.60      2.60
setup uncertainty                                             0.20      0.20
total                                                         6.45      6.06
============================================================= ========= =========

Against the 1.4 layout at 6.06 ns (kit's libraries, sign-off's in brackets):

====================================================== ================ ======== ========
piece                                                  measured         share    margin
====================================================== ================ ======== ========
launch, register to ``*_data_out`` from the mean clock 1.128 (1.125)    1.30     +0.17
feedthrough, ``*_data_in`` to ``*_ft_out``             1.720 (1.718)    1.56     -0.16
capture, ``*_ft_in`` to the operand register           2.472 (2.367)    2.60     +0.13
direct link capture, ``*_data_in`` to a register       4.464 (4.338)    4.36     -0.10
channel, tile edge to the next tile's first cell       0.003 to 0.073   0.05
adjacent tile clock pins (no derates), slow and fast   0.085, 0.065     0.15
====================================================== ================ ======== ========

The feedthrough figure leaves out the two hold delay cells that ``east_data_in[17]`` carries ahead
of the branch to ``west_ft_out[17]`` (1.25 ns). The flow will move those cells behind the branch,
onto the operand select whose capture needs them, so the budget does not count them. Even without
them the feedthrough misses its share by 0.16 ns. Its worst path is two ``sg13g2_buf_1``, the input
buffer driving the tile's whole width and the output buffer taking nearly all of the 1.720 ns, because the flow
holds every input buffer at its synthesized size. The flow must size a feedthrough's input buffer
for its wire as it sizes the output buffers, which gains far more than 0.16 ns. A faster feedthrough
must still take 0.15 ns at the fast corner for hold, which a 750 um wire with two buffers does. The
direct link misses on the valid bit's fire logic, where a ``sg13g2_a22oi_1`` drives the operand
enables across the PE (1.36 ns), which the repair at 6.06 ns must size.

The real hops, timed flat across three tiles at 6.06 ns, meet by +0.35 ns or more (kit's libraries)
on all eight, and the direct links by +0.26 ns, so the shares are about the tiles' independence, not
the block's timing.

Tile port budgets
-----------------

The shares give the tile's port budgets, counted from the mean clock arrival at the tile's
registers. Each is a function of the period in ``constraints/dentil_tile.sdc``, and at 6.45 ns every
value is that of release 1.4, so the one layout that meets 6.06 ns also meets the 155 MHz budgets.
The hold side does not depend on the period: outputs may change 0.15 ns before the tile's own clock
and inputs 0.30 ns before it (see Insertion and skew), at both grades.

=================== ====== =============== =============== =========================================
ports               side   6.45 ns         6.06 ns         rule
                           (min, max)      (min, max)
=================== ====== =============== =============== =========================================
``*_data_out*``     output 0.20, 4.95      0.20, 4.56      period less 0.20 and the launch share
``*_data_in*``      input  -0.30, 1.50     -0.30, 1.50     launch share, channel and skew
``*_ft_out*``       output 0.20, 2.80      0.20, 2.80      capture share, channel and skew
``*_ft_in*``        input  -0.30, 3.65     -0.30, 3.26     period less 0.20 and the capture share
band inputs         input  0.0, 3.0        0.0, 3.0        the strip keeps 3.0 ns
``bist_signature*`` output 0.0, 4.0        0.0, 3.61       the tile keeps 2.25 ns
``rst_n``           input  0.0, 3.0        0.0, 2.805      (period - 0.45) / 2
``scan_in*``,       both   a quarter of    as at 6.45 ns   shift mode, 40 ns
``scan_out*``              the period
=================== ====== =============== =============== =========================================

The band inputs are the band registers' own, with the strip stage under the tile as the source. At
6.06 ns the tile side meets its 2.86 ns by +0.72 ns and the strip side reaches the tile pins at most
about 1.7 ns after the tile's mean clock, so the 3.0 ns stays. The signature path takes 2.2 ns in
the tile with its two delay cells, which the flow will also move behind the branch, and the top
needs about 2.4 ns of its 3.61 ns to the strip stage's compare. The reset fans out to thousands of
flops on both sides: at 6.06 ns the tile needs 2.88 ns of its 3.055 ns and the top about 2.74 ns of
its 2.805 ns, so the reset is the tightest boundary of the tile after the feedthrough. The flow's
copy of the constraints asks 0.30 ns more of the feedthrough captures, as before (3.95 and 3.56 ns).
For the sign-off configurations the 6.06 ns column gives the ``[[timing.port]]`` figures, with the
reset's maximum as 2.80 ns, under the constraints' 2.805.

On the 1.4 tile at 6.06 ns these budgets leave the link outputs at +0.17 ns, the feedthrough
captures at +0.13 ns, the signature outputs at +0.05 ns and the reset at +0.18 ns (kit's libraries),
where 1.4's fixed values read -0.22, -0.26, -0.34 and -0.02 ns.

Stream ports
------------

The top's port budgets are the specification's and do not move with the period, so the logic behind
each port loses the whole 0.39 ns:

================================ ======= ======= ====== ========== =================================
path                             budget  left at slack, slack,     limited by
                                 (ns)    6.06 ns kit    sign-off's
================================ ======= ======= ====== ========== =================================
``s_axis_tdata`` to a register   2.9 in  2.96    -0.22  -0.17      two hold delay cells, 2.12 ns
``s_axis_tvalid``, ``tlast``     2.9 in  2.96    +0.38  +0.45      logic
register to ``s_axis_tready``    2.9 out 2.96    +1.20  +1.23
register to ``m_axis_*``         2.6 out 3.26    +0.73  +0.78
``m_axis_tready`` to a register  2.6 in  3.26    -0.03  +0.07      a 2.73 ns buffer tree to the 64
                                                                   data enables
APB (``pclk``, 20 ns)            9.0     10.4    +6.76  +6.82
================================ ======= ======= ====== ========== =================================

On the stream-in lanes the delay cells sit between the input buffer and the branch to the lane's
captures, and without them the lane meets by about +1.9 ns. They move behind the branch with the
tile's. The ready of stream out reaches the 64 data registers through a tree of buffers that the
repair built for 6.45 ns, and the layout at 6.06 ns must build it 0.1 ns faster, by placing the
stream-out queue closer to its port or sizing the tree.

SRAM read capture
-----------------

The read capture loses its margin at 6.06 ns. For the output buffers:

=========================================== ========== ==========
item                                        6.45 ns    6.06 ns
=========================================== ========== ==========
period                                      6.45       6.06
setup uncertainty                           -0.20      -0.20
clock to ``B_DOUT`` (5.30 ns) with 5% OCV   -5.57      -5.57
scan flop setup                             -0.32      -0.32
capture clock against the SRAM's            -0.15      -0.15
margin                                      +0.22      -0.17
=========================================== ========== ==========

The last row is measured on the 1.4 top with derates and the reconvergence credit
(``u_out_buffer_1``, read data bit 0). Flat at 6.06 ns the input buffers read -0.10 ns, the output
buffers -0.17 ns and the configuration SRAMs +0.02 ns (-0.12, -0.19 and +0.01 ns with the kit's
libraries). No logic sits between the macro and the flop, so only the clock can pay: each buffer's
captures must be clocked about 0.25 ns after its SRAM at the slow corner, which leaves 0.08 ns, and
each configuration SRAM's captures about 0.1 ns after it. Leading the SRAM's clock pin serves better
than delaying the captures, since the SRAM's inputs have nanoseconds to spare for setup and gain the
same 0.25 ns for hold, so fewer delay cells are needed in front of them (see SRAM hold). The clock
report's check of a capture's spread against its SRAM (0.3 ns) must then count from the planned
offset, 0.25 ns for a buffer and 0.1 ns for a configuration SRAM. The flow leads the read port's
clock (``B_CLK`` of the two-port SRAMs and the one port of each configuration SRAM) by one buffer
level of the tree, which gives 0.16 to 0.19 ns at the slow corner rather than 0.25 ns, and the
write ports of the buffers keep a leaf beside their captures' leaves.

Crossings
---------

A crossing between ``clk`` and ``pclk`` must settle within one core period, now 6.06 ns, on the data
path alone. The worst runs from the APB block's held address (``hold_address[9]``) through the core
register decode and read multiplexer into ``u_core_regs.read_data_hold[7]``, with 5.22 ns of wire
and logic and a setup time of 0.34 ns, so it misses by 0.27 ns (0.34 ns with the kit's libraries).
It passes the 1.4 ECO's patch of the read multiplexer and a ``sg13g2_a221oi_1`` that drives 71 fF in
1.19 ns. The top of release 1.5 is synthesized from ``rtl/`` and laid out afresh at 6.06 ns, and its
repair must bring that path under 5.72 ns. The crossings from ``clk`` to ``pclk`` meet by +4.4 ns,
and the reset ports by +5.1 ns.

Clock and useful skew
---------------------

The clock does not change with the period. Release 1.4's routed block measures (release run, ``make
clock-report``, no derates):

============================================= =========== =========== ========
figure                                        slow        fast        limit
============================================= =========== =========== ========
insertion to any flop or SRAM                 2.70        1.22        5.1
skew across the block                         0.45        0.24        0.7
block pin to tile clock pins                  0.75-0.86   0.34-0.42   2.8
adjacent tile clock pins                      0.085       0.065       0.15
tile tree and skew inside a tile              1.66, 0.16  0.69, 0.05  1.8, 0.2
============================================= =========== =========== ========

The insertion cap leaves 2.4 ns at the slow corner, so it binds nothing. The skew cap binds: it
leaves 0.25 ns at the slow corner and 0.46 ns at the fast one. In 1.4 the top's latest flops are the
ECO's new ones (2.70 ns), and release 1.3's top, without them, spread only 0.33 ns, which leaves
0.37 ns. The read captures use that room: with each SRAM's clock pin 0.25 ns earlier the earliest
sink moves from 2.25 to about 2.08 ns, and the block spreads about 0.50 ns without the ECO's leaves
(0.62 ns with them). No other useful skew is planned, because the tile stages and the tile ports
count from the mean arrival, and a register clocked apart from it moves its slack from one side of a
port to the other.

What must change
----------------

================================= ============= ===================================================
path                              kit at 6.06   change
                                  ns, 1.4
================================= ============= ===================================================
S1 ALU, S1 to S2 accumulate       -0.38, -0.33  synthesis for speed and RTL restructuring within
                                                the stage, about 0.15 ns beyond synthesis
S0 to S1 multiplier, S2 to S3     -0.35, -0.33  synthesis (at zero), about 0.1 ns from the RTL or
                                                the repair
operand select into S0            -0.30         repair sizing the BIST pattern's loads
feedthrough                       -0.16         delay cells behind the branch, input buffer sized
                                                for its wire (flow)
direct link capture               -0.10         repair sizing the valid bit's fire logic
signature outputs, stream-in      +0.05, -0.22  delay cells behind the branch (flow)
SRAM read capture                 -0.19         SRAM clock pins 0.25 ns ahead of their captures
                                                (flow)
``pclk`` to ``clk`` crossing      -0.34         repair of the fresh top at 6.06 ns
``m_axis_tready``                 -0.03         stream-out placement or its ready tree
link outputs, feedthrough         -0.22, -0.26  the budgets above
captures, reset                   -0.02
================================= ============= ===================================================
