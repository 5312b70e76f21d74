=========================
Dentil-CGRA design review
=========================

The plan was reviewed before any design work by reading it against the
requirements, from three sides: ordinary operation, limits and mode changes, and
the budgets. Each finding below came with a failing case worked through the
plan, and each is fixed in the plan as it now stands. A second review, again by
reading alone, found six more cases (S1 to S6), and all six held for the plan.

The last column names the testbench run (``+test=NAME``) or the project script
that shows the case.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - The stall was raised two cycles ahead but passed three registers before
       it held a PE slice. After an input gap a feeder read a word that was not
       yet written, and under output backpressure a collector overwrote an
       unread word, so results stopped being bit-exact.
     - The stall depth L = 4 is stated. Array control plans each array cycle
       four edges ahead and grants it only when the feeders' next sample is in
       a complete buffer word and each selected output buffer has 7 free
       entries, and the feeders and collectors act on the plan at the same edge
       as the PEs.
     - ``stream_gaps`` (random ``s_axis_tvalid`` gaps and ``m_axis_tready``
       backpressure, including a gap that starts with exactly L samples left),
       bit-exact against the model
   * - R2
     - high
     - The retired column was clock-gated during BIST too, so column 5 kept its
       reset signature, failed every sweep and never came into service. One real
       fault then left only four working columns.
     - All columns are clocked during a sweep, each sweep rebuilds the fault map
       from its results, and the remap retires the one failed column or
       column 5. Two or more failed columns are fatal.
     - ``bist``: a clean sweep after reset keeps column 5 as spare, a fault
       injected in column 2 retires it and brings column 5 into service with
       bit-exact results, faults in two columns give the fatal status and a
       refused kernel, and a clean sweep restores service
   * - R3
     - high
     - In shift mode the reset stage is a scan flop, so a 0 shifted through it
       reset every tile and cleared the chains mid-shift.
     - In test mode a multiplexer after the stage drives every reset pin from
       ``rst_n``.
     - ``make scan-shift``: random data through all 32 chains of the routed
       block with the resets held released; with the multiplexer's select tied
       off in a scratch copy, 31 of 32 chains fail
   * - R4
     - medium
     - After a block's last sample the feeders ran dry, the empty stall froze the
       array with the last results inside, and the kernel never completed,
       never sent ``m_axis_tlast`` and never raised its interrupt.
     - End of input is explicit (``KERNEL_COUNT`` or ``s_axis_tlast``), the
       feeders then send invalid zeros, the empty stall is masked for the drain,
       and ``ctx_sel`` changes only after it.
     - ``back_to_back``: kernels with a context change between them, each block
       complete and bit-exact, ``m_axis_tlast`` and the interrupt on the last
       beat
   * - R5
     - medium
     - Contexts loaded before a sweep kept the old column map, so after a remap
       change the next kernel ran on a gated column without an error.
     - A change of the retired column marks all contexts not loaded, and a
       kernel on such a context is refused until it is reloaded.
     - ``bist``: load, sweep with an injected fault, start without a reload
       (refused, ``ERROR.not_loaded``), reload, start (bit-exact)
   * - R6
     - medium
     - Case analysis held the BIST-active flag at 0 in ``func`` and 1 in
       ``bist``, so no mode timed the paths it launches, and a late flag at a
       far tile could retire a healthy column.
     - Case analysis is applied only to ``scan_en`` and ``test_mode``, and the
       flag is free in ``func``.
     - sign-off timing in the ``func`` mode, whose reports show paths from the
       flag timed
   * - R7
     - medium
     - With ``presetn`` alone asserted during an APB write, a request already in
       the core synchronizer completed with address and data that the reset had
       just cleared.
     - The held address and data have no reset and load only while the request
       is low. A request past the synchronizer completes with its own data, and
       after ``presetn`` the APB side waits for the acknowledge to fall.
     - ``reset_apb`` and ``reset_both``: ``presetn`` asserted in each cycle of
       a core register write, alone and with ``rst_n``, the register checked
       afterwards, and an access in the first cycle after the reset ends
   * - R8
     - medium
     - Adjacent tiles could differ by the whole skew budget, and a neighbor link
       then missed hold by about 0.2 ns at the slow corner and 0.1 ns at the fast
       one, in channels that take no delay cells.
     - Adjacent tile clock pins arrive within 0.15 ns, and the tile constrains
       its link inputs 0.3 ns early so that it pads them itself.
     - ``make flat-timing``: every mode at both corners across both levels,
       with the worst hold on each tile-to-tile link (0.67 ns or more), and
       ``make clock-report`` (adjacent tile pins within 0.04 ns)
   * - R9
     - low
     - A software word that selected a feedthrough input could not be remapped
       correctly once a column moved.
     - Only the loader's rewrite sets the feedthrough bits. A software word with
       either bit set is an error word, its context fails, and a kernel on it is
       refused.
     - ``config_load``: words with either feedthrough bit, or with column 5 to
       7, fail their context, the kernel is refused with
       ``ERROR.context_failed``, and a later good load clears the mark
   * - R10
     - low
     - A 32-bit carry-save product can't be sign-extended into the 40-bit add
       (S = C = 0x8000_0000 gave -4.0 for a product of 0).
     - The product is resolved in S1.
     - ``arith``: products at the extremes (-32768 x -32768, -32768 x 32767)
       and accumulator wrap, bit-exact
   * - R11
     - low
     - The clock pin at the middle of the south edge sat on the seam of the two
       configuration SRAMs, which block Metal1 to Metal4, and the detour cost
       0.5 to 1 ns of insertion.
     - The two SRAMs stand apart, and ``clk`` and ``rst_n`` enter between
       them. Since routing they stand in the bottom corners of the die, so no
       macro lies near the clock pin (``runs/top_routing.rst``).
     - ``scripts/check_floorplan.sh`` (macro positions, orientation, pin
       sides, ``clk`` and ``rst_n`` between the SRAMs), ``make clock-report``
       (insertion 2.56 ns at the slow corner and 1.15 ns at the fast one)
   * - R12
     - low
     - The tile registered its reset again, so tile flops left reset one cycle
       after the top's.
     - The tile does not register its reset.
     - ``reset_core``: an access in the first cycle after ``rst_n`` ends, and
       the first kernel's first result as many cycles after its first beat as
       in steady operation
   * - S1
     - high
     - A stuck product bit in PE (2, 1) reached its neighbors through the
       switch during a sweep, so columns 1, 2 and 3 failed and the sweep was
       fatal where only column 2 should retire. Injection alone never showed
       this, because it flips only the chosen PE's signature.
     - During a sweep each PE takes its four links from the pattern bus,
       ahead of the operand select, and never from a neighbor.
     - ``tests/fault/run.sh``: stuck bits forced in PE (2, 1) on ``product``,
       ``out_east`` and ``out_west`` each retire column 2 alone, and stuck bits
       in columns 2 and 3 give the fatal status. ``bist`` covers retirement
       by injection
   * - S2
     - high
     - After a fatal sweep, a pulse on ``rst_n`` brought back the reset remap with
       only column 5 retired, and a reloaded kernel ran on the failed columns
       without an error.
     - ``rst_n`` leaves the array untested, and kernels are refused until a
       sweep ends with at most one failed column.
     - ``bist``: ``rst_n`` after a fatal sweep, then a reload and a start
       (refused, ``ERROR.untested``), then a clean sweep and a bit-exact
       kernel
   * - S3
     - high
     - With the output blocked, ``s_axis_tlast`` arrived while the input buffer
       held 300 samples. A drain count started at end of input ran out first,
       the empty stall returned with samples unread and the kernel hung.
     - The empty stall is masked from the arrival of the last sample, and the
       drain count starts only when the feeder has fed it.
     - ``stream_gaps``: backpressure holds the output while the source
       finishes, so the last beat arrives with the input buffer well filled
   * - S4
     - medium
     - After a kernel with an odd sample count the next kernel's first sample
       shared an SRAM word with the last one, so both ports could meet on that
       word, or the feeder read a stale half.
     - Each kernel starts on a new word in the input and output buffers, and
       the reader skips the unused half of a last word.
     - ``back_to_back`` with odd sample counts, and the buffer wrapper's
       assertion that the two ports never address one word in a cycle
   * - S5
     - medium
     - ``rst_n`` falling close to a clock edge cleared the registers on a
       configuration SRAM's address and enable inside its setup window, which
       can disturb stored words, and software then reloaded from the same words.
     - Each SRAM input pin is driven from a register without asynchronous
       reset, so ``rst_n`` never moves a pin between edges and the
       configuration SRAMs keep their contents, as the plan states.
     - ``config_load``: the SRAM words survive ``rst_n``, one asserted in
       mid-load included, and ``reset_core`` reloads from the words written
       before the reset and runs bit-exact
   * - S6
     - medium
     - A kernel with results on row 0 only left the other output buffers empty.
       Stream out waited for all four rows, row 0 filled, the full stall held
       the array and the kernel never completed.
     - ``OUT_ROW_MASK`` selects the rows that stream out. Only they are waited
       for, other lanes are zero, and the selected rows must produce equal
       counts.
     - ``back_to_back`` with a kernel that streams out row 0 only
       (``OUT_ROW_MASK`` = 1)

Found since
-----------

A stuck-fault scan of PE (2, 1), one sweep for each of 376 faults (every bit of nine
datapath registers stuck at 0 and at 1), found no fault that reached another column, but
some that the sweep missed altogether. Bits 0 to 13 of ``product`` and ``accumulator``
stuck at 0, and bits 0 to 10 (product) or 0 to 11 (accumulator) stuck at 1, never
reached the signature, because they sit below the rounding point and the 256 patterns
rarely carry out of them. The valid bits of ``out_east`` and ``out_west`` stuck at 1
were missed too, because every link was valid throughout the sweep.

.. list-table::
   :header-rows: 1
   :widths: 8 10 30 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - F1
     - high
     - A PE with a stuck low product or accumulator bit, or a stuck valid bit,
       passed the sweep and stayed in service.
     - The signature takes the accumulator folded to 16 bits, and three of the
       sweep's pattern links are invalid about one cycle in four.
     - ``tests/fault/run.sh``: all 376 stuck faults retire column 2 alone
       (``make fault-test``)

Review of the top's second floorplan
------------------------------------

The top was laid out again to bring its outline toward the locked area goal (plan, Die and
strips). Before the detailed layout, the new floorplan was reviewed by reading alone, against the
requirements and the plan, with the kit's LEF and Liberty files for figures. The review found the
cases below. Densities in the last column are measured on the routed top of commit ``a23f50b``
(cells over the rows of that region).

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - T1
     - high
     - The 30 um channel under each configuration SRAM holds about 204 pin
       registers and 140 hold cells (about 91% of its six rows), and 139 to 200
       nets must leave it through its ends against about 90 to 140 tracks.
     - None in the plan. The channel's east end opens into the corridor and
       the full height of the south strip, so the nets leave over 160 um and
       not 30. Only the 64 read captures are fixed at the pins, and the placer
       places the rest. The channels hold 47% (east) and 54% (west) of their
       rows. They carry the global route's largest
       overflow, which the detailed router closes.
     - ``make check-top`` (no router violation, no unrouted net in any mode),
       ``runs/top_floorplan.rst`` (attempt 3)
   * - T2
     - high
     - The 46 um channel that two input buffers share sends about 188 nets out
       of its east end, against 138 to 219 tracks.
     - None in the plan. The wrapper's input registers and hold cells fill the
       channel (75% west, 70% east), and the nets leave at both ends and over
       Metal5. The routed top has no router violation there.
     - ``make check-top``, ``runs/top_floorplan.rst``
   * - T3
     - high
     - The plan's opening still gave the first outline (6,896.64 x 854.28 um) as
       frozen with the RTL, while the floorplan derives 6,920.16 x 801.36 um.
     - The opening now says that the tile's outline is frozen with the RTL and
       that the top was laid out again on the frozen RTL for the locked area
       goal. The RTL did not change.
     - ``scripts/check_floorplan.sh`` reads the die from the placed top
   * - T4
     - medium
     - The east lane holds the 40,000 um2 stream-out queue in about 52,600 um2
       of rows (76%), with 128 read-data nets and 67 ``m_axis`` pins beside it.
     - None. The placer spread the queue over the lane and the corridor; the
       lane holds 48% of its rows.
     - ``make check-top``, ``runs/top_floorplan.rst``
   * - T5
     - medium
     - The plan gave no stripe widths, pitches or block current, so the IR split
       could not be checked, and TopMetal2 fed only at its ends drops about 24 mV
       in the stripes alone (the reviewer's estimate with eight stripes a rail
       was 48 mV).
     - The plan (Power) gives the grid and the current, and requires the chip
       to feed every TopMetal2 stripe at its ends and at least once between
       them, no more than 3.46 mm apart. Sign-off's IR check feeds the stripes
       there.
     - sign-off ``ir`` of ``dentil_cgra`` with those feed points
   * - T6
     - medium
     - With the SRAM column setting the height, the south strip is at least
       155 um tall, and the top cannot reach 62% utilization in any of the
       arrangements tried.
     - None: nothing is padded or removed to move the figure. The miss is
       listed in ``signoff/pending`` with its cause.
     - ``runs/top_floorplan.rst``
   * - T7
     - low
     - Stale figures: the bypass hop given as about 780 um (887 um now), halos
       of 5 um (4 um), buffer levels within 46 um (46.3 um, now 45.3), ``clk`` and
       ``rst_n`` at one x, SRAM pins on Metal1 to Metal4 (Metal2), and the
       clock table from the first floorplan.
     - Each corrected in the plan; the clock table is measured again on the
       routed top.
     - ``make clock-report``

Review of the derivative outline
--------------------------------

The derivative outline (plan, Derivative outline) was reviewed by reading its
first draft against the requirements alone, with the same brief: area and pins
against the floorplan, the bypass hop and the accumulate loop at the new width,
the control nets, the south strip's congestion and the clock caps. The figures
in the failing cases are the review's own.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D1
     - high
     - The draft said that a 62% top needs the 19-row south strip, which did
       not route. At the tile's 68% a 22-row strip gives 60.8%, 21 rows 62.5%,
       20 rows 64.3% and 19 rows about 66%, so 19 rows overshoots, and the
       62% point (21 rows) was never laid out.
     - The 21-row strip (189-row tile, 9-row band) was laid out too. Its
       global route had 3.8% of the die above capacity and its detailed route
       still had 50 violations after 13 iterations and 17 minutes, against 0
       after 4 iterations at 22 rows. The strip keeps 22 rows, and the plan
       gives the 60.8% with that cause. The miss stays listed.
     - ``runs/top_derivative_floorplan.rst``, ``signoff/pending``
       (``utilization_top``)
   * - D2
     - medium
     - A PE is now 45 rows, an odd number, so slice b's row faces the other
       way in PEs 1 and 3 than in PEs 0 and 2. A register or strap placed
       with 1.0's orientation for its slice would sit upside down on the
       rails.
     - The slice script already takes each register's orientation from the
       row it is placed in, and the spine straps are legalized by detailed
       placement. The plan says so.
     - sign-off ``placement`` and ``lvs`` of ``dentil_tile-1.1``,
       ``make slice-check``
   * - D3
     - medium
     - Loads placed in the logic rows join the lowest spine segment, which then
       spans ten rows. A decoded ALU control with one load per bit in slices 0
       to 16 could put 17 loads on one strap over twice the length.
     - The spine script splits each segment's loads into groups of at most
       eight, each on a strap of its own, so no strap drives more than eight
       loads. The plan says so. Arrival spread along a spine is not measured
       on its own, and slack covers it.
     - sign-off ``electrical`` (fanout) and ``slack`` of ``dentil_tile-1.1``,
       ``build/tile/reports/spines.txt``
   * - D4
     - medium
     - The bypass budgets (1.30 + 1.95 + 2.60 = 5.85 ns) leave 0.40 ns of the
       6.45 ns cycle for uncertainty aside, setup, OCV and the skew between
       columns k and k+2. A skew above about 0.3 ns fails a hop whose three
       segments each meet their budgets.
     - None to the budgets, which are unchanged from 1.0. The plan's clock
       section holds adjacent tile clock pins within 0.15 ns, and flat timing
       of the routed block times every hop with the real clock arrivals at
       both corners.
     - ``make flat-timing``, ``make clock-report``
   * - D5
     - low
     - The draft's strip fills did not follow from its cell areas (it gave
       1.0's end-strip cells beside the derivative's fills).
     - The plan gives each strip's cells and rows from the derivative's own
       routed top.
     - ``runs/top_derivative_floorplan.rst``
   * - D6
     - low
     - The tile's outline is less than one site column under its 538,000 um2
       goal, and its width comes from a run before routing.
     - None: the width formula is fixed, so more cells raise the tile's
       utilization and not its area. The routed derivative tile holds 68.4%.
     - sign-off ``goals`` (``die_area_um2``) of ``dentil_tile-1.1``
   * - D7
     - low
     - Arithmetic: the PE areas were given in row-micrometres, the die as
       5,111,631 um2 (5,111,651), a row-width micrometre as 801 um2 of rows
       (793.8), and the 19-row trial without its tile.
     - Corrected in the plan.
     - reading

Review of the area recovery outline
-----------------------------------

The area recovery outline (plan, Area recovery outline) was reviewed by reading its
first draft against the requirements alone: the strip's track budget, the tile
and die arithmetic, the bypass hop and the tile links, the stream-out and loader
paths, hold at the SRAM inputs, the clock caps and the utilization claim. The
figures in the failing cases are the review's own. The review also checked
without fault the tile's and the die's arithmetic, the strip table, the PE rows
against the buffers and the bypass hop's length. It could not check the six-cycle
configuration path, hold at the SRAM inputs or the stream-out budget from the
section, which the outline does not change; the release run covers them.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - A1
     - high
     - With the shares held back, the 20-row strip offers 18 + 144 + 153 = 315
       horizontal tracks at global route against the 330 to 350 nets that
       cross it, so the global route cannot fit the strip and will detour nets
       as in the 21-row trial.
     - None to the settings: the global route does end over capacity (4.3% of
       the die in the 1.2 build), and the detailed route then places the nets
       on Metal3 and Metal5 in 6 passes. The plan now says that the capacities
       move the excess off Metal1 rather than remove it, with the overflow and
       the detailed route's fill.
     - ``runs/top_area_recovery.rst``, router and sign-off ``routing`` and
       ``drc`` of ``dentil_cgra-1.2``
   * - A2
     - medium
     - Holding back 20% of Metal3 allows 80% of its tracks, below the 86% that
       the stated reason quotes, and the text gave Metal5 86% where the table
       gave 84%.
     - The plan says that a few points are kept in hand and quotes 84% for
       Metal5 in both places.
     - reading
   * - A3
     - high
     - The section gave no clock figure for the 20-row top, only the 21-row
       trial's spread of 2.51 ns at global route against the 0.7 ns cap.
     - The plan and the release record give the routed 1.2 top's insertion and
       spread at both corners.
     - ``make clock-report``, ``runs/release_1_2.rst``
   * - A4
     - high
     - The requirements fix the outline at RTL freeze, and 1.2 narrows the die
       by 46.08 um, moving the east-edge pins and ``clk`` (x = 3,159.36 to
       3,136.32 um).
     - None to the outline: it is a release of its own, with its own views,
       pin positions in the integration notes and sign-off, and 1.1 still
       builds with ``make OUTLINE=1.1``. The RTL is unchanged. The rebuilt 1.1
       tile differs from release 1.1 in its scan port buffers, which 1.2's flow
       keeps.
     - ``doc/integration.rst``, ``make other-outline``
   * - A5
     - medium
     - The tile's width formula gives 365,553 / 537,788 = 67.97%, under 68%,
       while the top is held to at least 62%.
     - None: both targets are read as at least, and the tile's is met by its
       routed cells, not by the formula's 1.0 area (see the release record for
       the routed tile's figure).
     - sign-off ``placement`` of ``dentil_tile-1.2``, ``runs/release_1_2.rst``
   * - A6
     - low
     - The draft said the two band rows give each of the four PEs a sixth logic
       row; two rows cannot serve four PEs.
     - Corrected: two rows from the strip and two from the band.
     - reading
   * - A7
     - low
     - The band's fill in 6 rows was estimated from 1.0's tile, not 1.1's.
     - The plan marks it as an estimate from 1.0's placement. The routed 1.2
       tile closes and signs off.
     - sign-off of ``dentil_tile-1.2``
   * - A8
     - low
     - The 4,300 um2 margin over 62% rests on cells that grew in the end strips
       and shrank in the south strip with the same RTL; 1.1's cells on 1.2's
       rows would give a 3,188 um2 margin.
     - None: the repair buffers follow the layout, and the figure is measured
       on the routed top, not carried from 1.1. The plan says that a change
       which takes buffers out can bring the top under 62% again.
     - ``make utilization-check`` in CI and ``make signoff``
   * - A9
     - low
     - Slice sites, link pins and spines are given as in the derivative, which
       the section does not describe.
     - None: the derivative's section of the plan gives them, and the 1.2 rows
       change only the row numbers, which the section's table gives.
     - ``make slice-check``, ``make floorplan-check``

Review of the release 1.3 timing changes
----------------------------------------

The first draft of release 1.3 also lowered the tile's link and feedthrough inputs to a minimum
input delay of 0.0 ns (plan, Insertion and skew). That draft was reviewed by reading it against
the requirements, the plan and the tile's constraints, and by timing the routed tile of that
draft with each budget. The figures in the failing cases are the review's own.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - T1
     - high
     - A minimum output delay of 0.20 ns lets an output change 0.15 ns before the tile's
       reference arrival (required time 0.563 + 0.050 - 0.200 = 0.413 ns at
       ``east_ft_out[43]``, fast corner), not hold 0.20 ns after it. With inputs at 0.0 ns two
       tiles that each meet their budgets could miss hold on a direct link by 0.30 ns, and the
       tile's repair no longer saw 114 feedthrough captures that miss the -0.30 ns budget by up
       to 0.056 ns.
     - The inputs stay at -0.30 ns, which is the value the two budgets and the 0.15 ns between
       adjacent clock pins give. The plan's sentence now states the output budget the right way
       round, and that a feedthrough needs 0.15 ns.
     - ``make check-tile`` in every mode with both cell library releases, and ``make
       flat-timing`` (every link and hop at both corners)
   * - T2
     - medium
     - The 0.15 ns between adjacent tile clock pins is a figure without derates. With 5% OCV on
       the trunk branches that two neighbours do not share, tiles 3 and 4 differ by 0.074 ns
       (pins at 0.644 and 0.673 ns, slow), and at the plan's own budgets (pins up to 2.8 ns) the
       difference could reach 0.40 ns.
     - None in the budgets: the measured 0.074 ns lies inside the 0.15 ns that the -0.30 ns
       input budget allows, and flat timing times every link with the derates on both clock
       paths. The plan's 2.8 ns budget is far above the 0.70 ns measured.
     - ``make flat-timing`` and ``make clock-report`` at both corners
   * - T3
     - low
     - The tile constraints' comment and the run record repeated the draft's derivation with a
       feedthrough need of 0.25 ns.
     - The constraints are back to release 1.2's, and the run record gives the right
       derivation and keeps the draft as a dropped attempt (runs/tile_kit_libraries.rst).
     - Reading the plan and the record

The review also checked without fault the spread of register clock arrivals inside a tile
against the mean-arrival reference, OCV inside the tiles, scan shift, the array's edges (the
feeders into tile 0 and tile 5 into the collectors) and the antenna diodes, which only add load to
a hold path.

Review of the FAULT_HISTORY change
----------------------------------

The specification of the FAULT_HISTORY register (interface, section "FAULT_MAP, FAULT_HISTORY
and BIST_INJECT") was read once before the RTL, against the requirements, the plan and the
reference model, hunting failures at limits, errors and mode changes. Nine findings came back
(H1 to H9), each with its failing case, and the specification was corrected for all that needed
it. The last column names the test that covers each finding in release 1.4 (the bench runs are
those of tb/README.rst), or says that none does.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix or reason for none
     - test that must cover it
   * - H1
     - medium
     - The decode edge was given as byte address 0x040 while bits 1:0 of the address are
       ignored, so a write to 0x041 could either clear FAULT_HISTORY or end with
       ``apb_pslverr``.
     - The edge is a word address: above 0x010 (byte 0x044 and up) ends with ``apb_pslverr``,
       and bytes 0x040 to 0x043 reach FAULT_HISTORY.
     - ``registers`` run: single bits cleared and read at bytes 0x041 to 0x043; 0x044, 0x047
       and above (0x440 and 0xC40 among them) end with ``apb_pslverr`` and leave the register
   * - H2
     - medium
     - The row on reads during a sweep's update said that bits set by earlier sweeps read 1
       either way, for FAULT_MAP too, which each sweep rebuilds.
     - The sentence holds for FAULT_HISTORY alone; FAULT_MAP shows the whole earlier sweep or
       the whole new one.
     - ``bist`` run: reads of FAULT_MAP across the sweep that replaces the failure of PE (2, 1)
       by a passing sweep give the whole old or the whole new value
   * - H3
     - medium
     - A PE that failed, was cleared and failed again wrote 1 over 1 in FAULT_MAP, so a reading
       of "set when FAULT_MAP changes to 1" left FAULT_HISTORY clear.
     - Every sweep in which a PE fails sets its bit, whether or not FAULT_MAP already had it.
     - ``registers`` run: a second failure of PE (2, 1) after a clear sets the bit again while
       FAULT_MAP keeps 1
   * - H4
     - medium
     - The interface promised FAULT_HISTORY at 0x040 while release 1.3 ends that access with
       ``apb_pslverr``.
     - The interface names release 1.4 as the first that has the register.
     - ``registers`` run of each release: in 1.4 bytes 0x040 to 0x043 reach the register; release
       1.3's bench, rebuilt from its own commit, ends 0x040 with ``apb_pslverr``
   * - H5
     - low
     - Nothing said that the 24 bits change on one edge, or how that edge relates to
       ``STATUS.sweep_busy``.
     - Both registers are written on the edge that sets ``IRQ_STATUS.sweep_done`` and lowers
       ``sweep_busy``.
     - ``bist`` run: reads across the sweep with new failures in columns 0 and 5 at once, each
       all old or all new, and the update edge found by placed reads
   * - H6
     - low
     - With ``PE_ROWS`` below 4 the bits of missing PEs were unspecified.
     - They read 0 in FAULT_MAP and FAULT_HISTORY, since no sweep fails a PE that does not
       exist.
     - None: the bench runs at the default ``PE_ROWS`` of 4 only
   * - H7
     - low
     - A failure in the last sweep looks the same in both registers whether it is transient or
       permanent.
     - The interface says what the two registers tell together, and that only a further sweep
       tells a lasting failure.
     - ``bist`` run: the failure of PE (2, 1) kept in FAULT_HISTORY through the passing sweep
       after it while FAULT_MAP reads 0. The case of failures in sweeps 1 and 3 of three is not
       run
   * - H8
     - low
     - A clear that lands just after a sweep set the bit erases that sweep's result, and a clear
       repeated after ``presetn`` can do the same.
     - Software clears only while ``sweep_busy`` is 0, and reads again after ``presetn`` before
       repeating a clear.
     - ``bist`` run: clears placed from one edge before the update edge to four after keep the
       bit up to that edge and lose it after; ``reset_apb`` run: ``presetn`` in each cycle of a
       clear
   * - H9
     - low
     - The 24 new flops change the lengths of the top's scan chains, and so the tester's load.
     - None in the interface; the chain table is generated from the new netlist.
     - ``make scan-shift`` on the changed layout with the ECO's chain table (chains 29 and 30
       grow by 16 and 8 flops), and the hand-off chain table traced from the changed netlist

Review of the 165 MHz budget
----------------------------

This review was made by reading the plan's 165 MHz budget section against the requirements only,
and its figures are its own, worked from the constraints, the locked limits and both releases of
the cell and SRAM libraries.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - high
     - The estimate takes each stage's best of the two trial netlists, but the tile is
       synthesized once, at high effort for speed. That netlist makes round and switch (S2 to
       S3) slower than 1.4's (3.651 against 3.559 ns), so at 6.06 ns and the slow corner the
       stage reads -0.330 - 0.092 = -0.42 ns with the kit's libraries (0.1.4) and -0.21 ns with
       sign-off's (0.1.3), or about -0.46 ns if the layout stretches the loss as it stretched
       this stage's logic in 1.4 (41%). The plan asks only 0.1 ns of this stage.
     - The estimate is given for the setting that is built (for speed: multiplier -0.02, ALU
       -0.11, accumulate -0.11 and round and switch -0.42 ns on the kit's libraries). Round and
       switch then needs about 0.5 ns from the RTL or the repair, like the ALU and the
       accumulate.
     - Tile 1b of runs/speed_grade_165.rst: at 6.06 ns no round and switch path is under +0.2 ns,
       so no RTL change was needed there
   * - G2
     - medium
     - The flow leads each SRAM's clock by one buffer stage, and one stage is 0.25 ns only for a
       weak buffer. At the slow corner, with 20 to 50 fF and a 0.15 ns input slew, a
       ``sg13g2_buf_8`` takes 0.17 to 0.19 ns and a ``sg13g2_buf_16`` 0.16 to 0.17 ns in both
       releases, and the captures' early clock counts the stage at 95%. With a ``sg13g2_buf_8``
       stage the read capture of ``u_out_buffer_1`` (read data bit 0) ends near -0.02 ns with the
       kit's libraries and 0.00 ns with sign-off's, not +0.08 ns. At the fast corner the same
       stage is 0.09 to 0.10 ns, so an SRAM input gains about 0.1 ns of hold and not 0.25 ns. A
       data or mask input that misses by 0.35 ns there before repair, with 0.10 ns kept in hand,
       still needs 0.35 ns, more than one ``sg13g2_dlygate4sd3_1`` gives (0.26 ns, 0.25 ns
       derated), and keeps its two cells.
     - The lead is planned as a delay of 0.25 ns at the slow corner. After the tree the flow
       measures each SRAM's lead and stops below 0.25 ns, also where the level above the
       captures is full (which now only prints a message), and takes a second level where one
       is short. The claim that the lead saves hold cells is dropped.
     - open; the flow leads by one buffer level, and top attempt 6 (runs/speed_grade_165.rst) left
       one SRAM without a lead
   * - G3
     - medium
     - The requirements list the insertion and skew caps among the targets at the slow corner
       with OCV, and the plan's clock figures have no derates. With 5% late on the latest sink
       and 5% early on the earliest, 1.4 already spreads 2.70 x 1.05 - 2.25 x 0.95 = 0.70 ns,
       and with the planned lead the block spreads 2.70 x 1.05 - 2.08 x 0.95 = 0.86 ns (0.73 ns
       without the ECO's leaves), before the credit for the shared root of the tree. Under that
       reading the 0.25 ns that the plan spends on the lead is not there.
     - The plan states which reading of the cap binds. If it is read with OCV, the clock report
       measures late minus early arrival with the shared path's credit, the lead is held to
       what that leaves (about 0.2 ns on 1.3's spread of 0.33 ns), and the rest of the read
       path's 0.19 ns is found outside the clock.
     - open
   * - G4
     - medium
     - No sign-off configuration includes the 165 MHz limits, and neither sets
       ``CLOCK_PERIOD`` in its modes, so both time the period that make exports (6.06 ns unless
       set). At 6.06 ns the tile's constraints give ``*_data_out*`` a maximum of 4.56 ns where
       the configuration asks at least 4.95 ns (3.26 against 3.65 ns on ``*_ft_in*``, 3.61
       against 4.0 ns on the signatures and 2.805 against 3.0 ns on ``rst_n``), so the tile
       fails. With ``CLOCK_PERIOD=6.45`` both levels can pass while nothing holds the layout to
       the 165 MHz limits (6.06 ns clock and crossing bound). Both grades' records would also
       share the names ``dentil_tile-1.5`` and ``dentil_cgra-1.5``.
     - One configuration for each level and grade, which includes that grade's limits, sets
       ``CLOCK_PERIOD`` in every mode's variables and names the grade (``dentil_tile-1.5-165``).
       Both take the port figures of the 6.06 ns column, which the 6.45 ns constraints also
       meet, and ``make signoff`` runs all four.
     - signoff/dentil_tile_165.toml and signoff/dentil_cgra_165.toml with the 6.06 ns port figures;
       ``make bench`` runs all four configurations in CI
   * - G5
     - high
     - The hand-off constraints carry no grade. ``make handoff`` writes
       ``dentil_cgra_func_slow.sdc`` and its siblings from the ``CLOCK_PERIOD`` that make
       exports, and their rules do not depend on it, so a second run at the other grade
       rebuilds nothing. Written at 6.45 ns and handed over with the 165 MHz part, they give
       ``clk`` 6.45 ns and bound the crossings and ``rst_n`` at 6.45 ns. The chip's timing,
       like the project's own read-back of the same files, then passes the crossing from
       ``hold_address[9]`` to ``u_core_regs.read_data_hold[7]`` that 1.4 misses by 0.27 ns at
       6.06 ns. The view check (``scripts/handoff_model.tcl``) sets ``clk`` to 6.45 ns whatever
       the grade.
     - Each grade's constraints are written under a name or folder of their own
       (``dentil_cgra_func_slow_165.sdc``) and rebuilt when the period changes, and the view
       check takes the period from the same setting. The integration notes give both grades'
       periods and bounds.
     - ``make handoff`` writes each grade's constraints under its own name, and ``make handoff-
       check`` reads both back (run on release 1.4's layout, where 6.06 ns fails as it must); not
       yet run on a 1.5 layout
   * - G6
     - medium
     - In the ``shift`` mode ``test_mode`` is 1 and ``rst_n`` drives every reset pin through
       the core reset's multiplexer, under the bound of one core period. The timer adds neither
       uncertainty nor clock latency to that bound. By the plan's own figures the path is the
       top's reset distribution behind the stage register (2.74 ns less the stage's clock to
       output, about 2.3 ns) and the tile's 2.88 ns with recovery, at least 5.2 ns before the
       wire from the pin to the multiplexer, so at most about 0.9 ns is left at 6.06 ns. The
       +5.1 ns that the section gives the reset ports can only be the functional mode's paths
       into the synchronizers.
     - The section budgets this path and gives its slack in the ``shift`` mode at both periods,
       beside the reset's split.
     - ``make check-top`` times the ``shift`` mode at both periods; top attempt 6 met it at 6.06 ns
       (+0.450 ns with the kit's libraries)
   * - G7
     - low
     - Each ``s_axis_tdata`` bit has one capture (``buffer_lanes``, loaded on every edge for
       that reason), so its 2.12 ns of hold cells serve that capture, and the flow only moves
       them beside it. The lane keeps them. With the chain driving a few fF
       (``sg13g2_dlygate4sd3_1`` at 0.61 to 0.64 ns each, slow, 5% derate) the lane takes about
       1.06 + 1.3 = 2.4 ns of its 2.96 ns, which is +0.6 ns and not +1.9 ns. The signature
       outputs' two cells follow a register, and the flow moves only chains on an input port's
       net, so they stay too and the signatures keep the +0.05 ns that the new budget gives
       them on 1.4 (kit's libraries).
     - The section gives the lane's margin with its cells. If the signatures need more than
       +0.05 ns, the flow also moves a chain behind a register that drives an output.
     - open
   * - G8
     - low
     - Arithmetic: the tile's reset need is given as 2.91 ns, where the +0.179 ns at 2.805 ns
       (and -0.016 ns at 3.0 ns) give 6.06 - 0.20 - 2.805 - 0.179 = 2.876 ns. The feedthrough's
       two buffers (1.07 + 0.69 = 1.76 ns) take more than the 1.720 ns measured for its whole
       path. The table of changes lists the signatures at -0.34 ns under the delay cell fix,
       which is the old fixed budget's figure, while the new budget already brings them to
       +0.05 ns. The SRAM table takes 5.30 x 1.05 as 5.56 ns (5.565), and the SRAM read margin
       section gives 5.31 ns.
     - The figures are corrected in the plan.
     - corrected in doc/plan.rst

The review also checked without fault the period and its cut of 0.39 ns, the PE stage
arithmetic, the hop's 5.46 ns and its shares, and every tile port budget at both grades. No
6.45 ns budget asks more than its 6.06 ns one, the outputs keep the same required time at both
periods, and the minimum delays do not move, so a layout that meets 6.06 ns meets 6.45 ns at the
tile ports, the stream and APB ports and the crossings. The stream, APB and read capture
arithmetic, the reset's split (2.805 + 3.055 = 5.86 ns), the crossing's 5.72 ns target (the timer
counts no uncertainty against that bound) and the insertion cap also hold. A feedthrough with its
input buffer sized from ``sg13g2_buf_4`` to ``sg13g2_buf_16`` still takes 0.18 to 0.21 ns over
750 um of Metal3 at the fast corner with derates, above its 0.15 ns, in both releases. The two
library releases differ in pin capacitance ranges rather than delay tables, so the kit's release
reads maximum paths slower and minimum paths slightly faster.

No synthesis, layout or timing run was made for this review. The figures of the 1.4 layout and
of the trial netlists are taken as the plan gives them, and the shared-path credit of the clock
tree, the hop through bit 17 with its hold cells in flat timing, the ``bist`` and ``shift``
modes' tile budgets and the configuration SRAMs' read capture were not worked.
