Flow timing against sign-off
============================

The first sign-off run of the routed top missed setup by 0.535 ns on a path that our flow read at
+0.024 ns (``top_routing.rst``). The flow got round it with larger repair margins at the top and by
leaving ``sg13g2_buf_1`` out of the top's repairs. This record finds where our timing and
sign-off's part, brings our parasitics and libraries to what sign-off reads, and then revisits
those margins.

How sign-off reads the corners
------------------------------

Sign-off extracts the routed layout once with the kit's extraction rules, which are nominal only,
and writes each corner's SPEF with its capacitance unit scaled. Its ``corners`` check says so (run
tile-corners)::

    PASS  corners      15 of 15 items passed, 81 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

The slow corner (1.08 V, 125 C) is therefore timed on 1.12 times the nominal capacitance and the
fast corner (1.32 V, -40 C) on 0.88 times, ground and coupling alike, while resistance stays
nominal. Before extracting, sign-off sets each via layer to the resistance that the technology LEF
states (20 ohm a cut on Via1 to Via4). Each mode and corner is timed in a session of its own, with
the flow platform's copies of the cell libraries.

Our flow differed in four ways:

* One extraction served both corners, so our slow corner read 12% less capacitance than sign-off's
  and our fast corner 12% more. The placement and global-route estimates had one set as well.
* The platform's estimate values set 2 ohm a via, and a saved database keeps what was set last, so
  our extraction ran with a tenth of sign-off's via resistance.
* We read the kit's own cell libraries, one release newer than the platform's copies. Their delay
  tables differ a little and their pin capacitance ranges are wider. The timer takes the upper end
  of a range on late paths, so every load read heavier than in sign-off (for example 0.0249 against
  0.0227 pF of pins on ``g_row[0].u_pe.operand_a[3]``).
* The tile's layout check took the first path of the first path group, which is the asynchronous
  one, so a setup miss on ``clk`` could pass it.

Changes
-------

``flow/parasitics.tcl`` holds the corner handling of both levels:

* ``corner_wire_rc`` gives each corner scene the platform's layer values with the capacitance
  scaled by 1.12 (slow) or 0.88 (fast), and the LEF's via resistance. It replaces the platform's
  ``setRC.tcl`` in every stage. A session with a single corner gets that corner's values.
* ``extract_corners`` extracts once with the nominal rules and the LEF's vias, writes
  ``*_typ.spef`` and the scaled ``*_slow.spef`` and ``*_fast.spef``, and reads each into its scene.
  The stages read the constraints again afterwards, so that the port budgets take their reference
  register from the extracted tree, as sign-off does.

The tile's final stage writes the three SPEF files and each timing view of the tile reads its own
corner's file. The top's final stage writes its slow and fast files and its check reads both. The
layout checks and the tile's timing views read sign-off's libraries (``SIGNOFF_LIBS`` in
``mk/pdk.mk``), and the tile's check runs one corner a session. The slack check now takes the worst
path over every group. Run on the base tile with the corner parasitics, it failed as it should::

    FAULT: setup slack -0.083 ns at slow, and signoff/pending has no row setup_tile

Synthesis and layout stay on the kit's libraries. With the platform's copies throughout, the tile
closed worse in sign-off (-0.038 ns, run tile-slack-after, and -0.099 ns with setup margins of
0.2 ns after the tree and 0.15 ns at global route, run tile-slack-m2). With the kit's libraries the
same flow leaves +0.109 ns, because their heavier loads keep setup in hand where the router's own
repair reads only nominal wires.

Correlation on one database
---------------------------

Each row compares our reading with sign-off's (``signoff run ... --only slack``) on the same routed
database, in the ``func`` mode. Setup is at the slow corner and hold at the fast corner, where it is
tightest at both levels. Sign-off's TNS was zero on every row. Our readings of the base databases
come from sessions set up as the layout checks were, with both corners loaded.

======================================================  =========  =========  ========  =========  ========
database and our reading                                setup WNS  setup TNS  hold WNS  sign-off   sign-off
                                                                                        setup      hold
======================================================  =========  =========  ========  =========  ========
tile, base: flow as it was                              +0.066     0          +0.051    +0.110     +0.053
tile, base: corner parasitics, kit libraries            -0.083     -0.687     +0.028    +0.110     +0.053
tile, base: corner parasitics, sign-off's libraries     +0.045     0          +0.055    +0.110     +0.053
tile, base: sign-off's own SPEF and libraries           +0.059     0          +0.054    +0.110     +0.053
top, base: flow as it was                               +0.209     0          +0.054    +0.218     +0.057
top, base: corner parasitics, kit libraries             +0.203     0          +0.041    +0.218     +0.057
top, base: corner parasitics, sign-off's libraries      +0.221     0          +0.058    +0.218     +0.057
tile, rebuilt: ``make check-tile``                      -0.005     -0.005     +0.060    +0.109     +0.055
top, rebuilt, old margins: ``make check-top``           +0.218     0          +0.086    +0.218     +0.084
top, rebuilt, new margins: ``make check-top``           +0.216     0          +0.032    +0.216     +0.025
======================================================  =========  =========  ========  =========  ========

"Base" is the routed database of commit ``0185552`` (sign-off runs tile-slack-before and
cgra-slack-before). The rebuilt tile is run tile-slack-end, and the rebuilt top runs
cgra-slack-final (old margins) and cgra-slack-end (new margins).

On the worst register path of the base tile the pieces add up as follows. The flow as it was read
+0.094 ns and sign-off +0.200 ns. The corner parasitics alone took our reading to -0.083 ns, since
the kit's libraries had been hiding the missing 12%. With sign-off's libraries as well we read
+0.133 ns, and with sign-off's own SPEF +0.199 ns, so the two timers agree once they read the same
libraries and wires. The remaining 0.066 ns is our extractor, which gives about 3% more wire
capacitance than sign-off's from the same rules (351.3 against 342.0 pF over the tile's nets at the
slow corner).

The tile's worst port path still reads 0.114 ns apart: ``west_data_out[4]`` at -0.005 ns in our
check and +0.109 ns in sign-off, with the same launch (2.691 against 2.675 ns). Both take the
output budget from a register near the mean clock arrival, but our timer reaches it at 1.386 ns
(reconvergence credit included) and sign-off at 1.485 ns. That miss stands in ``signoff/pending``
as ``setup_tile`` until the two read port budgets alike. At the top our readings now lie within
7 ps of sign-off's, against 9 ps on setup and 33 ps on hold before.

Margins
-------

With the slow corner's capacitance in the estimates, the top's large setup margins and its hold
margin of 0.1 ns no longer stand in for extraction. Both levels were routed to the end with each
setting (``make flow``) and judged by ``signoff run --only slack,electrical``:

===================================================  =========  ========  ============  ==========
top, margins after the tree / at global route (ns)   setup      hold      electrical    cell area
===================================================  =========  ========  ============  ==========
setup 0.3 / 0.2, hold 0.1 / 0.1, no buf_1            +0.218     +0.084    ..            419,669
setup 0.1 / 0.05, hold 0.05 / 0.05, buf_1 allowed    +0.198     +0.033    1 pin over    417,026
setup 0.1 / 0.05, hold 0.05 / 0.05, no buf_1         +0.216     +0.025    pass          418,635
===================================================  =========  ========  ============  ==========

The second row is run cgra-slack-margins, and the last is the new setting (runs cgra-slack-t3 and
cgra-slack-end). The first row's run, cgra-slack-final, covered slack only. Allowed again, ``sg13g2_buf_1`` left one SRAM address pin
switching too slowly::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_in_buffer_2.u_sram/B_ADDR[0] 0.67 ns (at most 0.5952)

so it stays out of the top's repairs. Extraction took 0.03 to 0.04 ns of hold at the fast corner
from the global-route estimate in both margin settings, which the 0.05 ns margin covers. Setup
margins are no longer binding at the top, whose global-route estimate read 0.12 ns worse than the
extraction.

The tile keeps its margins (setup 0.1 ns after the tree, 0.05 ns at global route and route; hold
0.05 ns). Its route stage repairs with the router's own extraction, which is nominal at both corners.
A larger route setup margin made that repair stop sooner: at 0.1 ns the check read -0.013 ns
against -0.005 ns, and at 0.15 ns with the platform's libraries -0.123 ns against -0.102 ns. The
tile has never carried an exclusion of ``sg13g2_buf_1``.

==========================  ===========  ==========  ==========  ==========  =============
level (run)                 setup WNS    setup TNS   hold WNS    cell area   GR overflow
==========================  ===========  ==========  ==========  ==========  =============
tile, base (before)         +0.110 ns    0           +0.053 ns   364,241     5,569
tile (tile-slack-end)       +0.109 ns    0           +0.055 ns   367,937     6,354
top, base (before)          +0.218 ns    0           +0.057 ns   411,510     261
top (cgra-slack-end)        +0.216 ns    0           +0.025 ns   418,635     817
==========================  ===========  ==========  ==========  ==========  =============

Both levels pass ``make flow``. ``check-top`` passes in every mode, ``check-tile`` in every mode
and corner with its one port miss listed, and the detailed routes close with no violation.
Overflow is the last figure of each global route, after repair, against the held-back capacity. The top's rose from 261 to 817 tracks, and its cells grew
by 1.7%. Most of that came with the corner parasitics and the new tile views (419,669 um2 at the
old margins), and the smaller margins saved about 1,000 um2 of it. The tile's cells grew by 1.0%.

Flat timing across both levels (``make flat-timing``) now reads the tile's slow and fast SPEF and
sign-off's libraries. On the rebuilt layout it passes with +0.113 ns setup and +0.032 ns hold. With
the kit's libraries it had failed at -0.051 ns on 48 register paths inside the tiles.

Both levels then passed their whole sign-off on the rebuilt layout, the tile first (runs
dentil_tile and dentil_cgra, with 24.8 and 185.7 mW against 24.7 and 184.8 mW before)::

    SIGNOFF PASS dentil_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS dentil_cgra: 30 passed; not applicable: lock, frozen, rebuilt, faults

Not checked
-----------

The router's repair on extracted wires still times both corners on the nominal extraction.
Our tile check reads the output port budgets about 0.1 ns tighter than sign-off does, as above, and
our top check reads hold at the fast corner 7 ps looser.
