Whole sign-off runs
===================

Each level was run whole with ``signoff run``, the tile first so that the top's levels check finds
its result, in the ``func``, ``bist`` and ``shift`` modes at the slow, typical and fast corners. The
first runs showed five classes of miss. Each was mended at its cause, and the last runs are quoted
at the end.

First run of the tile
---------------------

Run tile-full-1, on the first routed tile (commit ``c525db7``)::

    FAIL  electrical   27 of 28 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[3]
    FAIL  slack        61 of 63 items passed
            fail setup/func/slow_1p08V_125C: -0.44777 ns (at least 0), east_ft_in[14] to
            g_row[0].u_pe.operand_a[14]$_DFFE_PN0P_/D; 29 of 4756 endpoints miss, by 3.59 ns in all
    FAIL  gatesim      0 of 18 items passed
            fail synth/test=workload: fails from ones: %Error: dentil_sram_2p.sv:85: Assertion failed
            in dentil_tb.dut.u_in_buffer_0.a_ports_apart
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL dentil_tile (not signed off): 23 passed; failed: mutants, gatesim, slack, electrical, record

=================  ==================================================  =====================================
miss               cause                                               fix
=================  ==================================================  =====================================
port_buffers       the stitched scan inputs reached their first flop   a buffer at each scan input port
                   straight from the port
slack              feedthrough capture paths lost 0.4 ns from          the layout SDC holds them 0.3 ns
                   placement to the routed tile                        tighter (runs/tile_06_routing.rst)
gatesim            the gate simulation starts every register at one;   the two-port rule is checked on the
                   the SRAM pin registers, which have no reset, then   requests, which are the pins one
                   held a write and a read of one word until their     edge earlier (RTL commit ``07dee3e``)
                   first edge, and the wrapper's assertion fired
mutants            six context bits and the sweep's last edge never    the ``fields`` run rotates every
                   reached a port in any run                           kernel through every context after
                                                                       sweeps, with no setup kernel between
record             no row in ``runs/signoff.csv`` yet                  the run is recorded with ``--record``
=================  ==================================================  =====================================

The second whole run (tile-full-2, commit ``e4c55b9``, recorded) failed only its mutant check, with
setup +0.110 ns and hold +0.053 ns.

First run of the top
--------------------

Run cgra-full-1, on the routed top (commit ``e4c55b9``)::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input":
            apb_paddr[0], apb_paddr[1]
    FAIL  crossings    2 of 4 items passed
            fail unlisted/func: 2780 crossings with no [[crossing]] entry: presetn (asynchronous) to
            u_apb_reset.u_sync.q (pclk), rst_n (asynchronous) to u_core_reset.u_sync.q (clk),
            u_apb_regs.hold_address[9] (pclk) to u_core_regs.read_data_hold[9] (clk) and 8 more.

The byte address bits are ignored by the register map, so they are listed as unread inputs with
that reason. The crossings are the APB handshake: the request, its acknowledge, the interrupt and
the core-ready flag each pass a two-flop synchronizer, the two resets their reset synchronizers, and
the held address, write data, read data and error are qualified by the handshake. With the entries
in ``signoff/dentil_cgra.toml`` both groups pass (run cgra-cross, 7 of 7 and 9 of 9). Every other
group of the run passed, among them slack (69 of 69), electrical, LVS (12 of 12), gate simulation
(20 of 20), IR, the clocks and the macros.

Last runs
---------

Both were run whole with ``--record`` on the frozen RTL, the tile first (``build/signoff/dentil_tile``
and ``build/signoff/dentil_cgra``, figures in ``runs/signoff.csv``)::

    PASS  slack        63 of 63 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    figures: ... cell_area_um2=3.6424e+05 ... power_mw=24.74 period_ns=6.45 setup_slack_ns=0.11006
    hold_slack_ns=0.053396 timed_endpoints=22415
    SIGNOFF PASS dentil_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

    PASS  structure    7 of 7 items passed
    PASS  crossings    9 of 9 items passed
    PASS  slack        69 of 69 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    figures: ... die_area_um2=5.8917e+06 core_area_um2=5.7193e+06 cell_area_um2=4.1151e+05
    power_mw=184.75 period_ns=6.45 setup_slack_ns=0.21835 hold_slack_ns=0.056973 timed_endpoints=33645
    SIGNOFF PASS dentil_cgra: 30 passed; not applicable: frozen, rebuilt, faults, record

=====================  ===========  ===========  ==========  ==========  ==========
level                  setup slack  hold slack   cell area   power       DRC
=====================  ===========  ===========  ==========  ==========  ==========
``dentil_tile`` first  -0.448 ns    +0.076 ns    365,491     ..          0
``dentil_tile``        +0.110 ns    +0.053 ns    364,241     24.7 mW     0
``dentil_cgra`` first  +0.218 ns    +0.057 ns    411,510     184.8 mW    0
``dentil_cgra``        +0.218 ns    +0.057 ns    411,510     184.8 mW    0
=====================  ===========  ===========  ==========  ==========  ==========

The top's run takes about half an hour on 8 threads, most of it in the rule deck's extra rules,
which run on one core; the tile's about nine minutes. The notes of these runs that matter for the
next work: the equivalence of the routed tile is compared with ``scan_en`` at 0 and without the
scan outputs, and sign-off's rtl check rests 103 of the tile's 7,464 compare points (bits of the
product registers) on 20,000 random cycles rather than a proof; the extraction rules are nominal
only, so sign-off reads max and min RC as the capacitance times 1.12 and 0.88; the rule deck did not
check density; and power comes from a run without cell delays, so glitch power is left out.
