Repairs of release 1.5
======================

Verification of main against the specification found four faults in the top's RTL and one gap in
our layout checks. Each fault got a bench run or check of its own first, written from the
specification and seen to fail on the RTL as it stood (commit ``a1ad316``), and then the RTL
repair. The top was then laid out once more with all of them, by the flow as it stands (6.06 ns),
and checked at both periods. The tile's RTL and flow did not change, and the rebuilt tile is the
same as before (+0.035 ns setup with sign-off's libraries and +0.031 ns with the kit's at 6.06 ns,
hold +0.032 ns at the fast corner).

Faults and their tests
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - fault
     - test, before the repair
     - after
   * - A core register read cut by ``rst_n`` ended normally with data 0: ``read_data_hold`` and
       ``error_hold`` were cleared with the acknowledge while it still crossed to ``pclk``
     - ``reset_read``: 30 of 120 placements end with ``apb_pslverr`` 0 and data 0 (KERNEL_CONFIG
       and STATUS)
     - every read ends with ``apb_pslverr`` and 0, or normally with 0x73
   * - A start on the edge after a load or sweep ended was checked against stale state:
       ``load_busy`` fell one edge before the marks, ``sweep_busy`` one before the remap and two
       before the cleared marks
     - ``load_end``, ``sweep_end``: accepted starts (STATUS 0x000011A1, 0x00000041, 0x000001B1)
       and STATUS reads without the marks, 13 misses
     - pass, each busy bit falls on the edge of its IRQ_STATUS bit with the state it guards
   * - A configuration write cut by ``rst_n`` could store a torn word: reset-cleared registers fed
       the SRAM's address and data pin registers
     - ``make config-write-check``: 16 of 112 placements across a write and 96 of 224 across a
       load fail
     - 0 of 112 and 0 of 224
   * - Selected rows with result counts far apart hung the kernel: the lagging row kept stream out
       from reading, and the full row stalled the array
     - ``uneven_rows``: 1,030 of 1,200 input beats taken, no ``kernel_done``
     - no beat, the kernel completes and raises ``kernel_done``

The repairs, in the RTL:

* ``dentil_core_regs``: the held read data and error have no reset and load only on an access, and
  the acknowledge rises one edge after it, so a held value never changes while the acknowledge can
  still be high on the ``pclk`` side. A core register transfer takes about one ``pclk`` cycle more
  (6.9 against 6.0 cycles a transfer in the ``registers`` run).
* ``dentil_config_loader``, ``dentil_bist_sequencer``, ``dentil_remap_table``, ``dentil_array_control``:
  ``load_busy`` falls with the marks and ``load_done``, ``sweep_busy`` with FAULT_MAP,
  ``sweep_done``, the remap table and the cleared marks, and ``kernel_busy`` with ``kernel_done``.
  This moved ``sweep_busy`` one edge later, and the ``bist`` run's placed reads check the new
  order.
* ``dentil_core_regs``, ``dentil_config_loader``, ``dentil_sram_1p``: the write address and data have
  no reset and load only with a write, the address pin loads on every edge and takes its select
  from a register without reset, and the write enable comes from one reset-cleared register a cycle
  after the write. The SRAM now writes one edge later.
* ``dentil_stream_out``, ``dentil_array_control``: beyond a lag of 503 results between selected rows,
  stream out marks an output overrun, every row reports room, the collectors keep no later result,
  and the kernel completes with the beats that every row had filled (doc/plan.rst, Buffers).
  ``uneven_rows`` holds that outcome bit-exact for a row at one result in twenty, the input rate
  and ``kernel_done`` after an overrun, and a kernel started straight after one.

Sign-off takes at most twelve bench runs, so the four new runs share entries with older ones
(``+test=config_load,load_end``). One older check failed on the merged RTL in the sign-off bench at
6.06 ns: the kernel started right after a load ended before the two interrupt writes that followed
its start reached the core, with the handshake one ``pclk`` cycle longer, and its interrupt rose
with the enable write, 112 ns after the last beat. That kernel now waits for the load's end by
reading STATUS and enables its interrupt before the start; the start on the exact edge is the
``load_end`` run's.

Our checks before the repairs passed a layout that lost 155 MHz: ``check_slack`` and the flat timing
summary looked a pending row up by check, level and library release, so the 165 MHz rows covered a
miss at 6.45 ns of any size. The rows are now keyed by period (``setup_top_6.06``) and begin with
the worst slack they allow. On the tile weakened by ``tests/eco/downsize.tcl`` the layout check
failed at 6.45 ns (``setup slack -0.437 ns ... and signoff/pending has no row setup_tile_6.45``),
where the old scripts had passed all 24 sessions.

The layout
----------

The repaired top went through the whole top flow at 6.06 ns. Its ECO stage:

=================  ========================  ========================
scene              before (setup, hold)      after 3 rounds
=================  ========================  ========================
func_slow          -0.342 ns, -0.065 ns      -0.066 ns, +0.146 ns
func_kit_slow      -0.392 ns, -0.107 ns      -0.114 ns, +0.127 ns
func_fast          +1.965 ns, -0.180 ns      +1.835 ns, +0.063 ns
func_kit_fast      +1.925 ns, -0.207 ns      +1.795 ns, +0.042 ns
=================  ========================  ========================

At 6.06 ns 18 endpoints miss with sign-off's libraries: the staged core reset into ``u_tile_5``
(-0.066 ns), a configuration word bit into column 5's strip stage (-0.044 ns), the held APB
address into the core's read data (-0.035 ns) and 15 read captures of ``u_in_buffer_1``,
``u_in_buffer_2`` and ``u_out_buffer_1`` (-0.027 ns or less). Before the repairs the top read
-0.160 ns on 32 endpoints. At 6.45 ns every mode meets:

===========================================  =====================  =====================
check, 6.45 ns                               sign-off's libraries   kit's libraries
===========================================  =====================  =====================
``make check-top``, setup, slow corner       +0.324 ns              +0.276 ns
``make check-top``, hold, fast corner        +0.063 ns              +0.050 ns
``make flat-timing``, setup                  +0.322 ns              +0.243 ns
``make flat-timing``, hold                   +0.063 ns              +0.050 ns
``make handoff-timing``, top, setup, hold    ..                     +0.278 ns, +0.050 ns
===========================================  =====================  =====================

The clock report gives 2.738 ns of insertion and 0.438 ns of skew at the slow corner (1.168 and
0.178 ns fast), tile trees of 1.548 to 1.569 ns with 0.168 ns of skew, and adjacent tile pins within
0.109 ns. Its fast corner first failed on ``u_config_ram_1``: the captures sit -0.051 to +0.070 ns
after the SRAM's clock pin, 0.301 ns from the buffers' planned lead of 0.25 ns that the check applied
to every SRAM. The plan asks 0.1 ns of a configuration SRAM, and the check now counts each SRAM from
its own planned offset (0.151 ns for ``u_config_ram_1``, limit 0.3 ns). Scan shift through every
chain, the slice sites, equivalence of both routed netlists and the configuration write check pass.

Utilization
-----------

The top's cells fill 61.0% of its free rows (``FAIL utilization: 61.0% of the free rows, under
62%``), against 62.8% for the top of ``a1ad316`` rebuilt by the same flow. The repairs add about
480 um2 of logic and registers; the drop is the global placement's timing buffers:

==================================================  ========  ========  =======
cell class (um2)                                    a1ad316   repaired  change
==================================================  ========  ========  =======
timing buffers of global placement                  58,843    49,840    -9,003
setup buffers of the ECO stage                      2,368     0         -2,368
hold buffers at the clock tree and global route     24,874    22,845    -2,029
clock tree buffers                                  11,643    11,131    -512
placement repair                                    5,940     6,976     +1,036
synthesized logic and registers                     275,109   275,586   +477
other repair, diodes, ties and port buffers         41,558    41,882    +324
total                                               420,335   408,260   -12,075
==================================================  ========  ========  =======

The timing-driven placement makes about the same number of buffers for both netlists (4,311 and
4,329) but sizes them differently: 110 ``buf_16`` and 682 ``buf_8`` for ``a1ad316`` against 10 and
126 now. Placing both netlists again with the area's price of the period held at either end of its
range gave large buffers for both (59.7k and 59.9k um2) or small ones for both (49.0k and 50.3k
um2), so the repaired netlist tipped that one pass into its low-area state, and no single new path
does it (a false path on the new stream-out paths left 48.4k um2). The top's setup came out better
for it (-0.114 ns against -0.188 ns at 6.06 ns with the kit's libraries). The outline is the frozen
one, and cells are not added to fill it, so the miss stands as ``utilization_top_1.2``.

Not run or not covered
----------------------

The configuration write check covers the configuration SRAMs on the synthesized top at 6.45 ns,
with every reset-cleared flop unknown for one period; a reset tree slower than a period, the
routed netlist and the stream buffers (whose contents ``rst_n`` discards) are not covered. The
parts of the repairs that only a reset arriving between clock edges can show (the acknowledge's
reset, the write request's reset) are invisible to the zero-delay bench, so a mutant there would
survive. The 165 MHz grade stays open.
