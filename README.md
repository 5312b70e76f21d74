# Dentil-CGRA

Dentil-CGRA is the signal-processing array of a radiation-tolerant payload processor: six columns of
four processing elements (PEs) on IHP SG13G2 at 155 MHz, of which five do the work and one is a spare.
Each PE has a 16x16 signed multiplier, a 40-bit accumulator, an ALU, a four-entry register file, a
switch to its four neighbors and four configuration contexts. Samples enter and leave on 64-bit
AXI4-Stream ports, one Q1.15 sample per row per beat, through ten SRAMs, and software configures and
tests the array over APB. A BIST sweep between kernels finds a failed column, and the configuration
loader then routes around it on the feedthrough buses.

The block is hardened in two levels: six identical column tiles (`dentil_tile`, 748.80 x 718.20 um)
and the top (`dentil_cgra`, 6,352.80 x 801.36 um). The specification is [doc/plan.rst](doc/plan.rst),
the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review findings with
their tests are in [doc/design_review.rst](doc/design_review.rst). What the chip team needs to place
the block is in [doc/integration.rst](doc/integration.rst).

![Routed top, 6,352.80 x 801.36 um](doc/images/dentil_cgra_routed.png)

## RTL freeze and releases

The RTL was frozen at commit `07dee3e` (the SRAM wrapper's two-port assertion moved onto the
requests). From there on an RTL change needs a reason from a report, a review or a failing test,
named in its commit. Two changes have been made since. Release 1.4 added the FAULT_HISTORY register
(commit `09f5160`) for the change request of the interface's section "FAULT_MAP, FAULT_HISTORY and
BIST_INJECT", placed and routed as an ECO on release 1.3's routed top. Release 1.5 repairs four
faults of the top, each shown first by a bench run or check of its own: a register read cut by
`rst_n` that ended normally with data 0, starts checked against a load or sweep that was still
ending, a configuration write cut by `rst_n` that could store a torn word, and a kernel that hung
when its selected rows filled very different numbers of results (runs/repairs_1_5.rst). The ECO's
patch ([eco/fault_history.patch](eco/fault_history.patch)) and stages (`TOP_ECO = 1`,
`make patch-top`, `make change-top`) stay in the tree outside the build and CI; they run at
commit `3306c13`, since release 1.5's RTL no longer reverses to release 1.3's.

Three outlines are built by the same scripts, and `make OUTLINE=1.0`, `1.1` or `1.2` selects one.
Each has its own build folder (`build/outline-1.0/` and `build/outline-1.1/` for the older ones),
sign-off names (`dentil_tile-1.0`, `dentil_cgra-1.5` and so on, set by `RELEASE`) and pictures
(`doc/images/outline-1.0/`, `doc/images/outline-1.1/`). Releases 1.2 to 1.5 share outline 1.2.
Release 1.5 lays both levels out afresh from `rtl/` (`TOP_ECO = 0`) at 6.06 ns, the period of a
165 MHz grade, and signs them off at the specification's 6.45 ns. The period is a setting of the
constraints (`CLOCK_PERIOD`, `constraints/dentil_grade.sdc`). The stream-out output register takes
its load choice in a kept two-way select (`rtl/dentil_output_select.sv`), and `make rtl-equiv`
proves the tile's RTL equal to release 1.4's; the top's differs by the repairs.

| release | outline | tile | top | commit | record |
|---|---|---|---|---|---|
| 1.0 | as frozen with the RTL | 846.72 x 635.04 um | 6,920.16 x 801.36 um | `7b6a5ed` | runs/release_1_0.rst |
| 1.1 | derivative, tiles shaped to the memory column (plan, Derivative outline) | 756.48 x 710.64 um | 6,398.88 x 801.36 um | `85d0d4a` | runs/release_1_1.rst |
| 1.2 | area recovery, 20-row south strip (plan, Area recovery outline) | 748.80 x 718.20 um | 6,352.80 x 801.36 um | `273143d` | runs/release_1_2.rst |
| 1.3 | as 1.2, tile and top closed on both cell library releases | 748.80 x 718.20 um | 6,352.80 x 801.36 um | `38fc7dd` | runs/release_1_3.rst |
| 1.4 | as 1.3, with FAULT_HISTORY as an ECO on 1.3's routed top | 748.80 x 718.20 um | 6,352.80 x 801.36 um | `3306c13` | runs/release_1_4.rst |
| 1.5 | as 1.4, with the top's repairs; both levels laid out at 6.06 ns and signed off at 6.45 ns | 748.80 x 718.20 um | 6,352.80 x 801.36 um | `2f67602` | runs/release_1_5.rst |

Release 1.5 is the release. Its tile has release 1.4's RTL, synthesized for speed and laid out at
6.06 ns; its top has the repaired RTL and is laid out afresh around that tile, on release 1.4's
outline, with 113 of its 288 pins elsewhere on their edges (see Open). Release 1.4's top was release
1.3's routed top with the FAULT_HISTORY change placed and routed as an ECO (runs/functional_eco.rst,
runs/release_1_4.rst). Release 1.3 kept 1.2's RTL, constraints, outline
and synthesis settings, and its flow repairs both levels with the kit's own cell libraries (0.1.4)
beside sign-off's copies (0.1.3). Since release 1.2 the flow keeps the tile's scan port buffers,
adds antenna diodes to the top and routes the top's clock trunks on the upper layers, so a rebuilt
1.0 or 1.1 differs from its release. Each release's figures are those of its own commit, and a
release is rebuilt by checking out that commit.

Each release is one `make signoff` run on a clean checkout with `build/` empty, then `make handoff`
and `make handoff-check` on it ([doc/release.rst](doc/release.rst)). A release is rebuilt from its
own commit (`git checkout 3306c13` for release 1.4, then `make signoff`). Main's `make signoff`
signs both levels off at 155 MHz (`dentil_tile`, `dentil_cgra`);
`make signoff SIGNOFF_CONFIGS="dentil_tile_165 dentil_tile dentil_cgra_165 dentil_cgra"` adds the
165 MHz grade.

### The 165 MHz grade

The 165 MHz grade is deferred. Both levels are laid out at its period, 6.06 ns: the tile closes
there on both cell library releases (+0.035 ns setup with sign-off's libraries, +0.031 ns with the
kit's, hold +0.032 ns), and the top reads -0.066 ns (-0.114 ns with the kit's libraries) on 18
endpoints, the staged core reset into `u_tile_5`, a configuration word bit, the held APB address and
15 SRAM read captures (runs/repairs_1_5.rst). The misses stand in signoff/pending, where each timing
row is keyed by the clock period and begins with the worst slack it allows
(`setup_top_6.06  -0.066 ns`). Our layout checks, flat timing and the hand-off read-back fail on a
slack that is worse or unlisted, and no row is keyed 6.45, so any negative slack at 6.45 ns fails.
The grade's budget and its review are in doc/plan.rst (165 MHz budget) and doc/design_review.rst
(Review of the 165 MHz budget), and its earlier attempts in runs/speed_grade_165.rst.

## Status

Release 1.5 gives `SIGNOFF PASS dentil_tile-1.5` and `SIGNOFF PASS dentil_cgra-1.5` with the locked
155 MHz limits, the die-area goals of both levels included (runs/release_1_5.rst). At 6.45 ns our
layout checks, flat timing and the hand-off read-back time both levels with sign-off's copies of
the cell libraries (0.1.3) and with the kit's own (0.1.4), and every one reads setup and hold of at
least zero. Two misses are listed in signoff/pending: the top's cells fill 61.0% of its free rows
against the specification's 62%, and 113 of its pins stand elsewhere on their edges than release
1.4 put them (see Open). Release 1.4 passed sign-off at both levels, its top as an ECO held to release 1.3's
routed top by the `[frozen]` table, release 1.3 passed on both library releases, and release 1.2
passed but missed setup by 0.179 ns on the kit's libraries. The columns of releases 1.0 to 1.2 are
in [doc/release.rst](doc/release.rst). Every figure below is from the release runs unless the last
column names another run; the 1.5 figures come from the build of commit `2f67602`, the 1.4
figures from that of `3306c13`, the 1.3 figures from that of `38fc7dd`.

| target (specification) | limit | release 1.3 | release 1.4 | release 1.5 | run |
|---|---|---|---|---|---|
| core clock, setup at the slow corner with OCV | 6.45 ns, WNS >= 0 | tile +0.065 ns, top +0.156 ns; flat +0.193 ns | tile +0.065 ns, top +0.154 ns; flat +0.123 ns | tile +0.077 ns, top +0.348 ns; flat +0.322 ns | release runs, `make flat-timing` |
| setup with the kit's cell libraries (0.1.4), slow corner | WNS >= 0 | tile +0.013 ns, top +0.118 ns; flat +0.013 ns; hand-off read-back tile +0.013 ns, top +0.120 ns | tile +0.013 ns, top +0.046 ns; flat +0.013 ns; hand-off read-back tile +0.013 ns, top +0.046 ns | tile +0.053 ns, top +0.276 ns; flat +0.243 ns; hand-off read-back tile +0.054 ns, top +0.278 ns | `make check-tile`, `make check-top`, `make flat-timing`, `make handoff-timing` |
| hold, every corner | >= 0 | tile +0.071 ns, top +0.061 ns; flat +0.064 ns (+0.054 ns with the kit's libraries); links +0.70 ns or more | tile +0.071 ns, top +0.061 ns; flat +0.064 ns (+0.054 ns with the kit's libraries) | tile +0.034 ns, top +0.062 ns; flat +0.063 ns (+0.050 ns with the kit's libraries) | release runs, `make flat-timing` |
| APB clock | 20 ns | met in every mode | met in every mode | met in every mode | release runs (sign-off slack group) |
| insertion delay, block pin to any flop or SRAM | 5.1 ns | 2.58 ns slow, 1.17 ns fast | 2.70 ns slow, 1.22 ns fast | 2.74 ns slow, 1.17 ns fast | `make clock-report` |
| skew across the block | 0.7 ns | 0.33 ns slow, 0.19 ns fast | 0.45 ns slow, 0.24 ns fast | 0.44 ns slow, 0.18 ns fast | `make clock-report` |
| tile tree, skew inside a tile | 1.8 ns, 0.2 ns | 1.66 ns, 0.16 ns (slow) | 1.66 ns, 0.16 ns (slow) | 1.57 ns, 0.17 ns (slow) | `make clock-report` |
| block pin to tile pins, adjacent tile pins | 2.8 ns, 0.15 ns | 0.86 ns, 0.09 ns (slow) | 0.86 ns, 0.09 ns (slow) | 1.05 ns, 0.11 ns (slow) | `make clock-report` |
| SRAM read capture against its SRAM's clock | 0.3 ns | 0.14 ns (slow) | 0.14 ns (slow) | 0.18 ns (slow), counted from the planned lead | `make clock-report` |
| port budgets (stream in 2.9, stream out 2.6, APB 9 ns) | as stated | sign-off passes at both levels | sign-off passes at both levels | sign-off passes at both levels | release runs |
| throughput | 20 MACs a cycle | 20.00 | 20.00 | 20.00 | release runs (`bench_macs_per_cycle`) |
| scripted registers after routing | within two rows of their sites, in slice and bit order | all 1,008 at 0 rows | all 1,008 at 0 rows | all 1,008 at 0 rows | `make slice-check` |
| utilization | tile 68%, top 62% | tile 68.4%; top 62.1% of its free rows | tile 68.4%; top 62.7% of its free rows | tile 70.1%; top 61.0% of its free rows (missed) | release runs, `make utilization-check` |
| die area (outline goal of the locked limits) | tile 538,000 um2, top 5,270,000 um2 | tile 537,788 um2; top 5,090,880 um2 | tile 537,788 um2; top 5,090,880 um2 | tile 537,788 um2; top 5,090,880 um2 | release runs (sign-off goals) |
| channels between tiles | at most 25 um | 20.16 um | 20.16 um | 20.16 um | `make floorplan-check` |
| routing layers | tile Metal1-4, top Metal1-5 | as set; router and sign-off DRC clean | as set; router and sign-off DRC clean | as set; router and sign-off DRC clean | release runs |
| static IR drop | 3% per rail (1% tile, 2% top) | tile 0.09%, top 0.41% | tile 0.09%, top 0.41% | tile 0.13%, top 0.42% | release runs, runs/top_ir.rst |
| antennas on the merged GDS, nets across tile and SRAM edges included | kit's ratio of 200 (220 accepted on the stricter deck) | no marker at the tile or the top | no marker at the tile or the top | no marker at the tile or the top | `make antenna-strict`, runs/antenna_strict.rst |
| outline cap | 7 mm2 | 5.09 mm2 | 5.09 mm2 | 5.09 mm2 | doc/plan.rst |
| coverage | 90% of lines and branches | 100% and 100% at both levels | 100% and 100% at both levels | 100% and 100% at both levels | release runs |
| mutants caught | 85% of all, 70% in control logic | tile 100% and 100%, top 100% and 95% | tile 100% and 100%, top 100% and 100% | tile 100% and 100%, top 100% and 100% | release runs |
| cells | tile 17,000, top 25,000, block 127,000 | 19,167, 8,873, 123,875 (open) | 19,167, 9,068, 124,070 (open) | 18,749, 9,085, 121,579 (open) | release runs (size group) |

The stricter antenna deck stands in where sign-off's antenna check cannot see: sign-off does not
follow a net across a tile's or an SRAM's edge, so `make antenna-strict` runs the kit's antenna
deck, made stricter at run time, on the merged GDS of each level. It is our own check, not part of
sign-off, and it does not run in CI (4 to 40 minutes a level). Its 1.1 to 1.4 results are from
the release builds of commits `85d0d4a` (1.1), `273143d` (1.2), `38fc7dd` (1.3) and `3306c13` (1.4).

## Open

Listed with their figures in [signoff/pending](signoff/pending), none of them a sign-off check of
release 1.5:

- The top's cells fill 61.0% of its free rows against the specification's 62%
  (`utilization_top_1.2`). The repairs add about 480 um2; the drop from 62.8% comes from the timing
  buffers of global placement, which the repaired netlist sizes smaller (runs/repairs_1_5.rst,
  Utilization). The outline is the frozen one, and no cells are added to fill it.
- 113 of the top's 288 pins (the stream ports and three scan outputs) stand elsewhere on their
  edges than in release 1.4, since the floorplan places pins from the freshly synthesized netlist;
  the outline, the layers and the tile's pins are release 1.4's (`outline_pins_dentil_cgra`,
  `make outline-pins-check`). The flow must place every top pin from the release 1.4 table.
- The 165 MHz grade, deferred: the top misses 6.06 ns (see The 165 MHz grade; `setup_top_6.06`,
  `setup_top_kit_6.06`, `flat_setup_6.06` and `handoff_setup_top_6.06`, 0.147 ns in flat timing
  and 0.112 ns in the hand-off read-back).
- The design review of the 165 MHz budget (G1 to G8) has findings that no run covers yet, among
  them the reading of the skew cap with OCV (G3) and the SRAM lead's size (G2).
- The cell counts differ from the plan's estimates (doc/plan.rst, Measured synthesis counts).
- The top's equivalence proof leaves the whole scan output port out; the scan shift simulation
  covers it.
- The older releases keep their misses, each under its own key: release 1.1's top fills 59.1% of its
  free rows and release 1.0's 37% (`utilization_top_1.1`, `utilization_top_1.0`), and release 1.0's
  top die (5.55 mm2) misses the area goal (`dentil_cgra-1.0:goals:die_area_um2`). Release 1.2
  missed setup by 0.179 ns with the kit's cell libraries; that release stays as it was made, and
  the rows that listed its miss left signoff/pending with release 1.3.

Not run: the design review's case H7 of failures in sweeps 1 and 3 of three, and every
`PE_ROWS` other than 4 (H6); doc/design_review.rst, Review of the FAULT_HISTORY change.

Closed in release 1.5 (runs/repairs_1_5.rst, runs/release_1_5.rst): a register read cut by `rst_n`
that ended normally with data 0 (`reset_read`), starts and STATUS reads on the edge after a load or
sweep ended (`load_end`, `sweep_end`), configuration writes cut by `rst_n` (`make
config-write-check`), kernels whose selected rows fill very different numbers of results
(`uneven_rows`), and layout checks that let a miss at 6.45 ns pass under a 165 MHz row.
Closed in release 1.4 (runs/release_1_4.rst, runs/functional_eco.rst): the FAULT_HISTORY register,
in the RTL, the model and the bench (its directed tests, the random register traffic, and a port
level test that catches `column_active` held at 1 in a retired column's strip stage, the mutant that
survived every earlier release), placed and routed as an ECO on release 1.3's routed top with every
start cell kept (`SIGNOFF PASS dentil_cgra-1.4` with the `[frozen]` table). Closed in release 1.3
(runs/release_1_3.rst, runs/tile_kit_libraries.rst): timing with the kit's own cell libraries at
both levels, the top's clock trunks kept to Metal3 to Metal5, antenna diodes by rule, and hand-off
constraints that count each port budget as sign-off does. Closed in release 1.2: the top's
utilization (runs/top_strip_demand.rst, runs/top_area_recovery.rst). Closed in 1.1: the top's area
goal and the tile's output ports (runs/tile_port_timing.rst).

Weak points that no check fails on, listed so they are not lost:

- At 6.06 ns a feedthrough can carry hold repair's cells on its own branch, for its own hold: on
  `east_data_in[9]` two delay cells give 0.385 ns at the fast corner where the path missed the
  repair's 0.05 ns margin by 0.004 ns, and cost 0.94 ns of its setup at the slow corner
  (+0.031 ns left). The signature outputs carry 1.3 to 1.5 ns of delay cells between the register
  and the output buffer. Neither shares its cells with another capture (`make delay-cells-report`).
- The top's ECO stage at 6.06 ns reads worst after its first round (-0.723 ns with the kit's
  libraries in release 1.5, -3.0 ns in the attempts before it) and wins it back over the next
  rounds; the cause, hold repair padding paths whose wires it has just removed, is inferred and not
  traced.
- The repairs' parts that only a reset arriving between clock edges can show (the acknowledge's
  reset, the configuration write request's reset) are invisible to the zero-delay bench, so a
  mutant there would survive. `make config-write-check` covers the configuration SRAM path on the
  synthesized top at 6.45 ns with every reset-cleared flop unknown for one period; a slower reset
  tree, the routed netlist and the stream buffers are not covered, and a write whose enable is
  unknown but whose address and data are the expected word is accepted.
- The loader's read address keeps its reset, so a path from a reset-cleared register into the
  configuration SRAM's address pin remains during a load; a read changes no word.
- A core register transfer takes about one `pclk` cycle more since the read repair (6.9 against
  6.0 cycles a transfer in the `registers` run).
- Beyond the 503-result bound between selected rows, the point of the output overrun, and with it
  the number of beats, can move by a result with backpressure on `m_axis_tready`.
- The restructured PE datapath (prefix adders, a Booth multiplier) stands in the history
  (commits `ce9c025` to `f544968`) and was never laid out; two mutants survived it.

- The gate-level patch matches logic by random-pattern signatures (65,536 patterns). A match that
  rests on a name instead of the routed net's own function once took FAULT_HISTORY[3]'s clear from
  the wrong polarity; sign-off's `equiv` and `rtl` checks, our equivalence proof and two gate-level
  bench runs failed on it before the fix (runs/functional_eco.rst). The shared select of the read
  data was chosen on 10 covering patterns; the proofs, not the patterns, confirm it.
- The ECO raises the top's clk skew across the block from 0.33 to 0.45 ns at the slow corner (limit
  0.7 ns), and takes the top's setup with the kit's libraries from +0.118 to +0.046 ns on the read
  data paths, which carry the new a21o and the address bits' new loads; a further change to the core
  registers' read path has little room left.

- The tile's setup margin with the kit's libraries is +0.013 ns (an ALU path of `g_row[3]`; the
  multiplier holds +0.036 ns). It is what in-place sizing and buffering give on the balanced
  synthesis: asked for more, the ECO ended at -0.002 ns (runs/tile_kit_libraries.rst). Synthesis
  for speed gave the multiplier +0.176 ns (attempt C), but its top was not carried through.
- The top's utilization rests on repair buffers that follow the layout: one buffering pass of
  global placement swings it by about 1.35 points between two states (runs/repairs_1_5.rst).
- The top's routability is sensitive to the tile's views: of two tiles whose views differ by a few
  hundredths of a nanosecond on most arcs, one gave a top that routed in 8 passes and the other a
  top that did not route. With the clock trunks kept off Metal1 and Metal2 both routed, but the
  second top still missed setup by 0.21 ns after its ECO (runs/tile_kit_libraries.rst, The top
  around these tiles). The 20-row south strip still overflows the global route's held capacity, and the
  configuration SRAMs' 64-bit read and write buses run along the whole strip and are 40% of its long
  nets (runs/top_area_recovery.rst).
- The tile's worst sign-off path is a feedthrough port (+0.065 ns) whose delay is mostly two hold
  delay cells on the input's port net, which serve the operand select behind the input buffer, not
  the feedthrough's own budget (runs/tile_kit_libraries.rst, Hold budgets).
- The top's ECO's first round left -1.543 ns of setup once its hold buffers on the stream-in lane
  registers were routed; its next two rounds closed it, but one round's estimate can be far from
  the routed result (runs/release_1_3.rst).
- Sign-off's antenna check and the router's read nets into a tile's input differently: one strip net
  read 206.82 in sign-off and 26.69 in the router's check in release 1.2. The top's route stage puts
  diodes on every net of that kind by rule, but the rule's premise, that a Metal5 crossing is what
  leaves a side without diffusion, rests on that one net, and only sign-off and the stricter deck
  would show a net of another kind.
- The control mutant that survived every release up to 1.3
  (`g_strip[3].u_strip_stage.column_active` stuck at 1) is caught in 1.4 by a port-level probe of
  the `stream_gaps` run alone; no assertion in the bench watches `column_active` itself, since
  sign-off's design check rejects hierarchical probes.
- The ECO stage's repair rounds are bounded at three; in development one round's repair moved a
  base cell that was only held by `dont_touch`, and the stage now also locks every base cell and
  stops if one moved (runs/functional_eco.rst).
- The top's IR run takes each tile's power from the tile's own bench, entered in the top's
  configuration, and sign-off's RTL check rests 112 of the tile's 7,464 compare points (103 in
  1.2), all product bits, on random cycles.
- The nets closest to the antenna limit cross hard-block edges: a gate inside `u_config_ram_1` at a
  ratio of 199.2 and tile-to-tile links at about 196 on the stricter deck in 1.1
  (runs/antenna_strict.rst).

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off, `signoff help`), OpenROAD,
Verilator, Yosys and KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the team's synthesis, router,
simulator and equivalence tools named in [tools/README.rst](tools/README.rst).

The test command is

    make test

which `.ci/run` calls after installing what it uses. It runs the model's self-test, checks that the
generated golden signature and test vectors equal what their generators write, runs
`signoff run --only lock,design,bench` at both levels, sign-off's coverage group and the mutants at
both levels, the stuck-fault test, the four-state reset runs and the configuration write check
(`make config-write-check`, tests/config_write/), which places `rst_n` across configuration SRAM
writes and loads on the top's synthesized netlist with reset flops that clear anywhere within one
core period. It then builds both levels at full
size through detailed routing and the ECO stage, with their GDS and the tile's views (`make flow`),
and runs our own
checks of the routed levels (`make layout-checks`): each level's layout check in every mode, with
sign-off's copies of the cell libraries and with the kit's own release (timing
gaps, constraints that match nothing, macros, supplies, unrouted nets, router violations, and negative
slack beyond what `signoff/pending` lists for the run's clock period), the slice-site check of the routed tile, the scan shift
through every chain of the routed netlists, the clock measurement, flat timing with both library
releases and the top's
utilization of its free rows (`make utilization-check`). Last come the
equivalence proofs of both routed netlists, `signoff run --early` on each placed level and the
floorplan check, and outline 1.1 is placed at both levels and held to its floorplan targets
(`make other-outline`). On the build machine the whole run took 45 to 55 minutes with `JOBS=4`
or 6 beside other runs.

Release 1.4's top was the FAULT_HISTORY ECO on release 1.3's routed top (`TOP_ECO = 1`):
`make patch-top` wrote the gate-level patch, `make change-top` applied it to the routed base and the
final stage wrote `12_final`. Those stages run at commit `3306c13`; main's flow ends with `10_final`,
which the checks, the GDS, the hand-off and sign-off read.

`make signoff` rebuilds both levels and runs every check, the hand-off timing read-back with the
kit's cell libraries (`make handoff-timing`) and then the whole sign-off of the tile and of the top
at 155 MHz, in that order (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv). Other targets: `make eco-tile`, `make eco-top`, `make patch-top`, `make change-top`, `make final-tile`, `make gds-top`, `make image-tile`,
`make image-routed-top`, `make check-tile`, `make check-top`, `make clock-report`, `make flat-timing`.
`make tile-path-classes` lists the tile's setup paths under 0.2 ns by class, with both library
releases (runs/tile_kit_libraries.rst).
`make strip-demand` counts the nets across the top's south strip by layer and group at global route
and draws its congestion map (runs/top_strip_demand.rst).
`make antenna-strict` checks the merged GDS of both levels with a stricter copy of the kit's antenna
deck, which sign-off does not run (about 20 minutes, runs/antenna_strict.rst).

`make handoff` writes the views of both levels (GDS, LEF, Liberty at three corners, netlists, SPEF, the
SDC of each mode, the slice placement script and the scan chain table) into `build/handoff/` from the
routed databases, without running sign-off again, and `make handoff-check` reads each of them back.
`make integration-tables` writes the generated tables of the integration notes from those views.

## Layout

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| eco/ | the FAULT_HISTORY change as one patch, and release 1.3's RTL checksums that its reversal must give (release 1.4's ECO, run at commit `3306c13`) |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact reference model and the generators of the golden signature and vectors |
| tests/ | test vectors written by the model, the stuck-fault test, the scan shift test and the configuration write check |
| constraints/ | SDC by level and mode, and the tile's layout SDC |
| flow/ | the layout stages of each level |
| scripts/ | checks of our own, the GDS merge, the abstract clip and the layout picture |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| runs/ | the run table and a record of each run that decided something |
| tools/ | everything that names the team's tools |
| views/ | release 1.4's outline and pin tables, which `make outline-pins-check` holds the new build to |
