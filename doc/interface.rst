=====================
Dentil-CGRA interface
=====================

This is what the block shows at its ports and registers. The operation behind it
(the PE, kernels, the stall, loads, sweeps and resets) is described in
"Dentil-CGRA plan", and a number given there is not repeated here.

The block has two clocks. ``clk`` (155 MHz) runs the array, the buffers, the
loader, the BIST sequencer and the registers behind the APB block, and ``pclk``
(50 MHz, asynchronous to ``clk``) runs the APB block itself. Each port below
belongs to one of them, and a port is sampled or driven on the rising edge of
its clock.

Block ports
===========

``dentil_cgra`` has one parameter, ``PE_ROWS``, which defaults to the value in
``dentil_pkg`` (4, range 2 to 4). Beat lane r
(bits ``[16*r +: 16]``) of either stream belongs to PE row r. With ``PE_ROWS``
below 4 the upper lanes are ignored on input and zero on output.

.. list-table::
   :header-rows: 1
   :widths: 22 5 6 8 14 45

   * - port
     - dir
     - width
     - clock
     - in reset
     - function
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 6.45 ns
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - core reset, active low, asserted asynchronously, released through the
       core synchronizer
   * - ``pclk``
     - in
     - 1
     -
     -
     - APB clock, 20 ns
   * - ``presetn``
     - in
     - 1
     - async
     -
     - APB reset, active low, asserted asynchronously, released through the
       ``pclk`` synchronizer
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk``
     -
     - four samples, lane r for row r
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     -
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - 0
     - high only while a kernel is accepting input and every row has room
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     -
     - last beat of the kernel's input
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - 0
     - four results, lanes outside ``OUT_ROW_MASK`` zero
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - 0
     - beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     -
     - beat accepted
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - 0
     - last output beat of the kernel
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     -
     - byte address, bits 1:0 ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     -
     - APB controls
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     -
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - 0
     - read data, valid when ``apb_pready`` is high in a read
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - 0
     - transfer ends
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - 0
     - transfer refused, valid when ``apb_pready`` is high
   * - ``apb_irq``
     - out
     - 1
     - ``pclk``
     - 0
     - ``IRQ_STATUS`` and ``IRQ_ENABLE`` have a common bit set
   * - ``scan_en``
     - in
     - 1
     - ``clk``, ``pclk``
     -
     - scan shift enable, 0 in operation
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - test mode, 0 in operation
   * - ``scan_in``
     - in
     - 32
     - ``clk``, ``pclk``
     -
     - chain inputs, bits 4k to 4k+3 for ``u_tile_k``, 24 to 31 for the top
   * - ``scan_out``
     - out
     - 32
     - ``clk``, ``pclk``
     -
     - chain outputs, as ``scan_in``

The stream ports follow AXI4-Stream: a beat moves on an edge where valid and
ready are both high, and ``m_axis_tvalid``, ``m_axis_tdata`` and
``m_axis_tlast`` hold until the beat moves. ``s_axis_tready`` may fall without a
beat moving. The APB port follows APB3 with wait states and ``apb_pslverr``.

Tile ports
==========

``dentil_tile`` takes ``PE_ROWS`` from ``dentil_pkg`` and is placed six times
without a parameter override. Every
port is on ``clk``. The south-edge inputs are registered once in the tile's
control band, except ``rst_n``, ``scan_en`` and ``test_mode``. The link buses are
``17*PE_ROWS`` bits wide, row r in bits ``[17*r +: 17]``, bit 16 of each row the
valid bit.

.. list-table::
   :header-rows: 1
   :widths: 20 5 10 10 55

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - south
     - core clock, middle of the south edge
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset as distributed by the top, not registered in the tile
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - south
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - south
     - four chains (``scan_out`` is 0 before stitching)
   * - ``west_data_in``
     - in
     - 17R
     - west
     - eastbound output registers of tile k-1 (row feeders for tile 0)
   * - ``west_data_out``
     - out
     - 17R
     - west
     - this tile's ``out_west`` registers
   * - ``west_ft_in``
     - in
     - 17R
     - west
     - eastbound feedthrough from tile k-1 (0 for tile 0)
   * - ``west_ft_out``
     - out
     - 17R
     - west
     - ``east_data_in``, unregistered
   * - ``east_data_in``
     - in
     - 17R
     - east
     - westbound output registers of tile k+1 (0 for tile 5)
   * - ``east_data_out``
     - out
     - 17R
     - east
     - this tile's ``out_east`` registers
   * - ``east_ft_in``
     - in
     - 17R
     - east
     - westbound feedthrough from tile k+1 (0 for tile 5)
   * - ``east_ft_out``
     - out
     - 17R
     - east
     - ``west_data_in``, unregistered
   * - ``config_data``
     - in
     - 64
     - south
     - rewritten configuration word
   * - ``config_valid``
     - in
     - 1
     - south
     - ``config_data`` holds a word this cycle
   * - ``stall``
     - in
     - 1
     - south
     - array stall
   * - ``ctx_sel``
     - in
     - 2
     - south
     - active context
   * - ``column_active``
     - in
     - 1
     - south
     - 0 when this column is retired
   * - ``bist_en``
     - in
     - 1
     - south
     - a BIST sweep runs
   * - ``bist_capture``
     - in
     - 1
     - south
     - MISR capture window
   * - ``bist_pattern``
     - in
     - 32
     - south
     - pattern bus
   * - ``bist_inject``
     - in
     - R
     - south
     - fault injection, one bit per row
   * - ``col_id``
     - in
     - 3
     - south
     - physical column number, tied at the top
   * - ``bist_signature``
     - out
     - 16R
     - south
     - each PE's MISR, row r in bits ``[16*r +: 16]``

At the top, tile k's ``west_data_in`` and ``west_ft_in`` take tile k-1's
``east_data_out`` and ``east_ft_out``, and its ``east_data_in`` and
``east_ft_in`` take tile k+1's ``west_data_out`` and ``west_ft_out``. Tile 0's
``west_ft_in`` and tile 5's ``east_data_in`` and ``east_ft_in`` are 0.

The band registers reset to 0, except ``stall`` and ``column_active``, which
reset to 1. The PE clocks therefore run while ``rst_n`` is asserted.

Registers
=========

The registers are 32 bits wide at word addresses (``apb_paddr[11:2]``). Bits not
listed read 0 and ignore writes. ``ID`` lives in the APB block. Every other
register lives in the core domain and is reached through the request and
acknowledge handshake (see `Transfers`_).

====== ==================== ====== =========== ==================================================
offset name                 access reset       content
====== ==================== ====== =========== ==================================================
0x000  ``ID``               RO     0x4447_5241 block identifier
0x004  ``STATUS``           RO     0x0000_00A8 busy flags, test state, remap, contexts
0x008  ``COMMAND``          WO     0x0000_0000 start a kernel, a load or a sweep
0x00C  ``KERNEL_CONFIG``    RW     0x0000_00F0 context and output rows of the next kernel
0x010  ``KERNEL_COUNT``     RW     0x0000_0000 samples a row, 0 until ``s_axis_tlast``
0x014  ``DRAIN_LENGTH``     RW     0x0000_0000 array cycles after the last sample
0x018  ``LOAD_ADDRESS``     RW     0x0000_0000 first word of the next load
0x01C  ``LOAD_COUNT``       RW     0x0000_0000 words in the next load
0x020  ``CONFIG_ADDRESS``   RW     0x0000_0000 SRAM word that the next configuration write stores
0x024  ``CONFIG_DATA_LOW``  WO     0x0000_0000 bits 31:0 of that word
0x028  ``CONFIG_DATA_HIGH`` WO     0x0000_0000 bits 63:32, and stores the word
0x02C  ``FAULT_MAP``        RO     0x0000_0000 per-PE results of the last sweep
0x030  ``BIST_INJECT``      RW     0x0000_0000 per-PE fault injection
0x034  ``ERROR``            RW1C   0x0000_0000 causes of refused commands and writes
0x038  ``IRQ_STATUS``       RW1C   0x0000_0000 events
0x03C  ``IRQ_ENABLE``       RW     0x0000_0000 interrupt enables
0x040  ``FAULT_HISTORY``    RW1C   0x0000_0000 PEs that failed a sweep since the bit was last cleared
====== ==================== ====== =========== ==================================================

Reset values are those after ``rst_n``. A core register keeps its value through
``presetn`` alone.

STATUS
------

====== ================ ===================================================
bits   field            meaning
====== ================ ===================================================
0      ``kernel_busy``  from an accepted start until the kernel is complete and its last beat has left
1      ``load_busy``    a configuration load runs
2      ``sweep_busy``   a BIST sweep runs
3      ``untested``     no sweep has ended with at most one failed column since ``rst_n``
4      ``fatal``        the last sweep found two or more failed columns
7:5    ``retired``      physical column retired by the remap table (5 after reset)
11:8   ``loaded``       bit c: context c loaded since the last remap change or reset
15:12  ``failed``       bit c: context c received an error word in its last load
====== ================ ===================================================

A busy bit falls on the edge that sets the operation's bit in ``IRQ_STATUS``,
and the operation's changes to ``STATUS`` are made on that edge too (the marks
of the contexts that a load reached, and a sweep's changes listed in `FAULT_MAP,
FAULT_HISTORY and BIST_INJECT`_). A ``STATUS`` read with a busy bit at 0 shows
the operation's results, and a start that the core performs in the same cycle is
checked against them.

COMMAND
-------

A write with bit 0 set is ``KERNEL_START``, bit 1 ``LOAD_START`` and bit 2
``BIST_START``. The bits act once and read 0, and a write with none of them set
does nothing. A start is checked against the state in the cycle the core performs
the write. A start that is refused sets its cause in ``ERROR`` and changes
nothing else.

=================== ==========================================================
command             refused when
=================== ==========================================================
``KERNEL_START``    a kernel, load or sweep runs, the array is untested or
                    fatal, or the selected context is not loaded or has failed
``LOAD_START``      a kernel, load or sweep runs, or ``LOAD_COUNT`` is 0 or
                    above 512
``BIST_START``      a kernel, load or sweep runs
=================== ==========================================================

KERNEL_CONFIG
-------------

====== ================== ====================================================
bits   field              meaning
====== ================== ====================================================
1:0    ``ctx_sel``        context that the next kernel runs
7:4    ``out_row_mask``   rows whose results stream out (bit r for row r)
====== ================== ====================================================

``KERNEL_CONFIG``, ``KERNEL_COUNT`` (bits 15:0) and ``DRAIN_LENGTH`` (bits 7:0)
are taken when a kernel starts. Bits of ``out_row_mask`` at or above
``PE_ROWS`` read back as written and count as 0. ``LOAD_ADDRESS`` (bits 8:0) and
``LOAD_COUNT`` (bits 9:0, 1 to 512) are taken when a load starts.

Configuration words
-------------------

Software writes a configuration word as ``CONFIG_DATA_LOW`` then
``CONFIG_DATA_HIGH``. The write of ``CONFIG_DATA_HIGH`` stores the 64-bit word at
``CONFIG_ADDRESS`` (bits 8:0, words 0 to 255 in ``u_config_ram_0`` and 256 to
511 in ``u_config_ram_1``) and then increments ``CONFIG_ADDRESS``, from 511 to 0.
While a load runs, that write ends with ``apb_pslverr``, stores nothing, leaves
``CONFIG_ADDRESS`` unchanged and sets ``ERROR.config_write``.

FAULT_MAP, FAULT_HISTORY and BIST_INJECT
----------------------------------------

Bit 4c + r of the three registers belongs to PE (c, r) in physical numbering,
for bits 0 to 23, and bits 31:24 read 0. ``FAULT_MAP`` bit set means that PE's
signature differed from ``BIST_GOLDEN`` in the last sweep. Each sweep rebuilds
it, fatal ones too. A ``BIST_INJECT`` bit set makes that PE fail each sweep that
runs while it is set.

``FAULT_HISTORY`` keeps every failure since software last cleared it. Every
sweep in which a PE fails sets that PE's bit, whether or not its ``FAULT_MAP``
bit was already 1, fatal sweeps and failures made by ``BIST_INJECT`` included.
A PE that passes leaves its bit as it is. Writing 1 to a bit clears it, and a
sweep that sets the bit on the same edge wins over the clear. ``rst_n`` clears
the register, ``presetn`` alone leaves it as it is, and no interrupt or
``STATUS`` bit follows it. With ``PE_ROWS`` below 4, bits 4c + r with r at or
above ``PE_ROWS`` read 0 in ``FAULT_MAP`` and ``FAULT_HISTORY``, since no sweep
fails a PE that does not exist.

A sweep writes all 24 bits of ``FAULT_MAP`` and ``FAULT_HISTORY`` on one ``clk``
edge. That edge also sets ``IRQ_STATUS.sweep_done``, lowers ``STATUS.sweep_busy``
and updates ``retired``, ``untested`` and ``fatal``, and if ``retired`` changes,
it clears the loaded and failed marks of every context. A ``STATUS`` read with
``sweep_busy`` at 0 therefore shows the sweep, and so does every read after it.

Read together, the two registers tell what the last sweep alone can't. A bit set
in ``FAULT_HISTORY`` with ``FAULT_MAP`` clear marks a PE that failed at least
once since the clear and passed the last sweep, so its failure was transient. A
bit set in both marks a PE that failed the last sweep, and only a further sweep
tells whether that failure stays. For example, sweeps that fail PE (2, 1) and
then pass leave ``FAULT_MAP`` at 0 and ``FAULT_HISTORY`` at 0x0000_0200 until
software writes 0x0000_0200 to it. A clear while a sweep runs can erase the
sweep's own result, so software clears ``FAULT_HISTORY`` only while
``STATUS.sweep_busy`` is 0, and after ``presetn`` it reads the register again
before it repeats a clear that got no response.

``FAULT_HISTORY`` and the decode edge at 0x040 are new in release 1.4. In
earlier releases a transfer to 0x040 ends with ``apb_pslverr`` and no effect.

ERROR, IRQ_STATUS and IRQ_ENABLE
--------------------------------

====== ==================== ==================================================
bit    ``ERROR`` field      set when
====== ==================== ==================================================
0      ``busy``             a start was refused because a kernel, load or
                            sweep runs, or ``COMMAND`` had more than one bit
                            set
1      ``untested``         ``KERNEL_START`` was written on an untested array
2      ``fatal``            ``KERNEL_START`` was written after a fatal sweep
3      ``not_loaded``       ``KERNEL_START`` was written for a context that is
                            not loaded
4      ``context_failed``   ``KERNEL_START`` was written for a failed context
5      ``config_write``     a configuration write was refused during a load
6      ``load_count``       ``LOAD_START`` was written with ``LOAD_COUNT`` 0 or
                            above 512
====== ==================== ==================================================

A refused start sets every cause that holds, so for example a start on
an untested array with an unloaded context sets bits 1 and 3.

====== ================== ====================================================
bit    ``IRQ_STATUS``     set when
====== ================== ====================================================
0      ``kernel_done``    the kernel's last beat is accepted, or the kernel
                          completes without a beat
1      ``load_done``      the last word of a load has reached its context
2      ``sweep_done``     a sweep has updated the fault map and remap table
3      ``error``          an event sets an ``ERROR`` bit, whether or not the
                          bit is already 1
====== ================== ====================================================

Writing 1 to a bit of ``ERROR`` or ``IRQ_STATUS`` clears it, and an event in the
same cycle wins over the clear. The two registers are cleared separately.
``IRQ_ENABLE`` has the same bit positions as ``IRQ_STATUS``. ``apb_irq`` is high
while ``IRQ_STATUS & IRQ_ENABLE`` is not zero. That term is registered in the
core and passed through a ``pclk`` synchronizer, so ``apb_irq`` follows an
``IRQ_STATUS`` change one ``clk`` edge and two or three ``pclk`` edges late.
``kernel_done`` is set on the third ``clk`` edge after the edge that accepts the
kernel's last beat, or after completion for a kernel without beats.

Transfers
=========

The APB block registers ``apb_pready``, so each transfer has at least one wait
state. A transfer to ``ID`` ends, at the earliest, in the cycle after its access phase
begins. A
transfer to any other address raises the request to the core, which performs it
once and acknowledges, and it ends (``apb_pready`` high for one cycle) when the
acknowledge arrives back in the ``pclk`` domain. The request then falls, and the
APB block takes no new transfer until the acknowledge has fallen again. The address,
write data and write flag are held for the core in registers that load only
while no request is out and have no reset.

A transfer to a word address (``apb_paddr[11:2]``) above 0x010, which is a byte
address of 0x044 or more, passes through the handshake and ends with
``apb_pslverr`` and no effect. Byte addresses 0x040 to 0x043 reach
``FAULT_HISTORY``, since bits 1:0 of the address are ignored. A write to a read-only register and a read
of a write-only register end normally, with no effect and 0 read. While the APB
block sees the core in reset, a core transfer waits up to four ``pclk`` cycles
for the core to leave it. If the core leaves reset in that time, the transfer
goes on normally, and otherwise it ends with ``apb_pslverr`` and no effect after
five wait states. A transfer already waiting for the core's acknowledge ends
with ``apb_pslverr`` as soon as the APB block sees the reset.

Where requests meet
===================

Where two requests can reach one address
or resource, the outcome is one of those below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - APB configuration write and the loader, on the configuration SRAMs
     - The loader owns the SRAMs while ``load_busy`` is set. A
       ``CONFIG_DATA_HIGH`` write in that time ends with ``apb_pslverr`` and
       stores nothing. APB transfers are sequential, so a ``LOAD_START`` and a
       configuration write are taken in program order.
   * - port A and port B of an input or output buffer
     - They never address the same word in one cycle. Each kernel starts its
       samples at word 0, the reader takes a word only once it is complete or
       sealed by end of input, and the writer writes only words the reader has
       finished with. An assertion in the buffer wrapper checks this in each
       simulation.
   * - selected rows that produce different numbers of results, on the
       output buffers
     - Stream out sends as many beats as the shortest row fills and drops the
       rest, within the bound that "Dentil-CGRA plan", Buffers, gives. A kernel
       beyond it completes too, and sends the beats of the results that every
       row had filled when its output overran.
   * - ``KERNEL_START`` while a sweep runs, ``BIST_START`` while a kernel or load
       runs
     - Refused, ``ERROR.busy`` set, the running operation goes on.
   * - ``LOAD_START`` while a kernel or sweep runs
     - Refused, ``ERROR.busy`` set. Contexts are never written during a kernel.
   * - a second start of the same kind while one runs
     - Refused, ``ERROR.busy`` set.
   * - ``COMMAND`` with more than one bit set
     - All starts are refused. ``ERROR.busy`` is set, together with every
       other cause that holds for a start that the write requests.
   * - a sweep that changes the retired column, and loaded contexts
     - All contexts lose their ``loaded`` and ``failed`` marks. A later kernel
       start is refused (``ERROR.not_loaded``) until the context is reloaded.
   * - a write to ``KERNEL_CONFIG``, ``KERNEL_COUNT``, ``DRAIN_LENGTH``,
       ``LOAD_ADDRESS`` or ``LOAD_COUNT`` while its operation runs
     - The register takes the value, and the running operation keeps the value it
       started with.
   * - a write to ``BIST_INJECT`` during a sweep
     - It reaches the tile bands two edges later and the PEs one edge after
       that, so the sweep's result for the PEs whose bits changed may go either
       way. Software writes it between sweeps.
   * - a configuration write during a kernel or a sweep
     - Stored normally. Contexts change only through a load.
   * - a write of 1 to an ``ERROR``, ``IRQ_STATUS`` or ``FAULT_HISTORY`` bit in
       the cycle that the bit is set again
     - The bit stays set.
   * - a read of ``FAULT_MAP`` or ``FAULT_HISTORY`` in the cycle that a sweep
       updates it
     - The core takes the read data in the cycle that it performs the read, so
       the read returns the value from before that sweep, and the next read
       shows the sweep. ``FAULT_MAP`` shows either the whole earlier sweep or
       the whole new one. Bits of ``FAULT_HISTORY`` that earlier sweeps set,
       and that were not cleared since, read 1 either way.
   * - ``s_axis_tlast`` and the ``KERNEL_COUNT``-th beat
     - Input ends at the first of the two. Later beats wait (``s_axis_tready``
       low) for the next kernel.
   * - a core register transfer while ``rst_n`` is asserted
     - Ends with ``apb_pslverr`` and no effect, read data 0. ``ID`` answers
       normally.
   * - a core register transfer that starts within 100 ns after ``rst_n``
       rises
     - Ends either normally or with ``apb_pslverr`` and no effect, depending on
       when the ``pclk`` domain sees the core leave reset. A transfer that starts
       100 ns or more after ``rst_n`` rises ends normally.
   * - ``presetn`` asserted during a core register write
     - The write takes effect completely, with its own address and data, or not
       at all. Which of the two happens depends on whether the request had
       reached the core synchronizer, and is not specified.
   * - ``rst_n`` asserted during a core register write
     - The register ends at its reset value. The transfer ends normally if the
       acknowledge reached the ``pclk`` domain before the reset did, and
       otherwise with ``apb_pslverr``.
   * - an APB transfer while ``presetn`` is asserted, or starting in the first
       cycles after it rises
     - Not accepted while ``presetn`` is asserted (``apb_pready`` low), and a
       transfer that was in progress when it was asserted gets no response and
       must be started again. A transfer that starts after ``presetn`` rises
       waits with ``apb_pready`` low until the APB block is out of reset and the
       acknowledge of any request from before the reset has fallen, and then
       proceeds normally.
   * - ``rst_n`` during a kernel, load or sweep
     - The operation stops and is lost, the buffers empty, and the stream ports
       go idle (``s_axis_tready``, ``m_axis_tvalid`` and ``m_axis_tlast`` low)
       without completing the beat in progress. The configuration SRAMs keep
       their words, so software can load again from the same addresses.
   * - ``presetn`` during a kernel, load or sweep
     - The operation goes on. Its ``IRQ_STATUS`` bit is set as usual, and
       ``apb_irq`` shows it once the APB block is out of reset.
