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

The RTL is frozen at commit `07dee3e` (the last change to `rtl/`, which moved the SRAM wrapper's
two-port assertion onto the requests). From there on an RTL change needs a reason from a report, a
review or a failing test, named in its commit, and none has been made.

Three outlines are built from the frozen RTL by the same scripts, and `make OUTLINE=1.0`, `1.1` or
`1.2` selects one. Each has its own build folder (`build/outline-1.0/` and `build/outline-1.1/` for
the older ones), sign-off names (`dentil_tile-1.0`, `dentil_cgra-1.3` and so on, set by `RELEASE`)
and pictures (`doc/images/outline-1.0/`, `doc/images/outline-1.1/`). Releases 1.2 and 1.3 share
outline 1.2, and main builds 1.3 on it.

| release | outline | tile | top | commit | record |
|---|---|---|---|---|---|
| 1.0 | as frozen with the RTL | 846.72 x 635.04 um | 6,920.16 x 801.36 um | `7b6a5ed` | runs/release_1_0.rst |
| 1.1 | derivative, tiles shaped to the memory column (plan, Derivative outline) | 756.48 x 710.64 um | 6,398.88 x 801.36 um | `85d0d4a` | runs/release_1_1.rst |
| 1.2 | area recovery, 20-row south strip (plan, Area recovery outline) | 748.80 x 718.20 um | 6,352.80 x 801.36 um | `273143d` | runs/release_1_2.rst |
| 1.3 (default) | as 1.2, tile and top closed on both cell library releases | 748.80 x 718.20 um | 6,352.80 x 801.36 um | `38fc7dd` | runs/release_1_3.rst |

Release 1.3 is the release. It keeps 1.2's RTL, constraints, outline and synthesis settings, and its flow
repairs the tile and the top with the kit's own cell libraries (0.1.4) beside sign-off's copies
(0.1.3), keeps the top's clock trunks on Metal3 to Metal5, and puts the top's antenna diodes on
nets by rule (runs/release_1_3.rst, What changed since 1.2). Its hand-off constraints were written
again at commit `a5067fc`, which counts each port budget as sign-off does. Since release 1.2 the
flow keeps the tile's scan port buffers, adds antenna diodes to the top and routes the top's clock
trunks on the upper layers, so a rebuilt 1.0 or 1.1 differs from its release. Each release's
figures are those of its own commit, and a release is rebuilt by checking out that commit.

Each release is one `make signoff` run on a clean checkout with `build/` empty, then `make handoff`
and `make handoff-check` on it ([doc/release.rst](doc/release.rst)).

## Status

Release 1.3 gives `SIGNOFF PASS dentil_tile-1.3` and `SIGNOFF PASS dentil_cgra-1.3` with the locked
limits, the die-area goals of both levels included, and its top's cells fill 62.1% of its free rows,
the specification's 62% (`make utilization-check`). Our layout checks and flat timing time both
levels with sign-off's copies of the cell libraries (0.1.3) and with the kit's own (0.1.4), the
hand-off read-back times the hand-off views with the kit's, and every one reads setup and hold of at
least zero. Release 1.2 passed
sign-off at both levels but missed setup by 0.179 ns on the kit's libraries, release 1.1 passed with
59.1% of the top's free rows, and release 1.0 gave `SIGNOFF PASS` for its tile and `SIGNOFF OPEN`
for its top, whose die missed the area goal. Every figure below is from the release runs unless
the last column names another run; the 1.3 figures come from the build of commit `38fc7dd`.

| target (specification) | limit | release 1.0 | release 1.1 | release 1.2 | release 1.3 | run |
|---|---|---|---|---|---|---|
| core clock, setup at the slow corner with OCV | 6.45 ns, WNS >= 0 | tile +0.109 ns, top +0.186 ns; flat +0.113 ns | tile +0.009 ns, top +0.167 ns; flat +0.117 ns | tile +0.047 ns, top +0.180 ns; flat +0.039 ns | tile +0.065 ns, top +0.156 ns; flat +0.193 ns | release runs, `make flat-timing` |
| setup with the kit's cell libraries (0.1.4), slow corner | WNS >= 0 | .. | tile -0.043 ns (hand-off read-back) | tile -0.179 ns, top +0.158 ns; flat -0.179 ns (missed) | tile +0.013 ns, top +0.118 ns; flat +0.013 ns; hand-off read-back tile +0.013 ns, top +0.120 ns | `make check-tile`, `make check-top`, `make flat-timing`, `make handoff-timing` |
| hold, every corner | >= 0 | tile +0.055 ns, top +0.060 ns; flat +0.063 ns; links +0.77 ns or more | tile +0.071 ns, top +0.004 ns; flat +0.010 ns; links +0.68 ns or more | tile +0.070 ns, top +0.046 ns; flat +0.046 ns; links +0.69 ns or more | tile +0.071 ns, top +0.061 ns; flat +0.064 ns (+0.054 ns with the kit's libraries); links +0.70 ns or more | release runs, `make flat-timing` |
| APB clock | 20 ns | met in every mode | met in every mode | met in every mode | met in every mode | release runs (sign-off slack group) |
| insertion delay, block pin to any flop or SRAM | 5.1 ns | 2.37 ns slow, 1.01 ns fast | 2.88 ns slow, 1.23 ns fast | 2.50 ns slow, 1.08 ns fast | 2.58 ns slow, 1.17 ns fast | `make clock-report` |
| skew across the block | 0.7 ns | 0.27 ns slow, 0.13 ns fast | 0.43 ns slow, 0.15 ns fast | 0.37 ns slow, 0.14 ns fast | 0.33 ns slow, 0.19 ns fast | `make clock-report` |
| tile tree, skew inside a tile | 1.8 ns, 0.2 ns | 1.46 ns, 0.13 ns (slow) | 1.46 ns, 0.15 ns (slow) | 1.65 ns, 0.16 ns (slow) | 1.66 ns, 0.16 ns (slow) | `make clock-report` |
| block pin to tile pins, adjacent tile pins | 2.8 ns, 0.15 ns | 0.81 ns, 0.04 ns (slow) | 1.27 ns, 0.11 ns (slow) | 0.70 ns, 0.06 ns (slow) | 0.86 ns, 0.09 ns (slow) | `make clock-report` |
| SRAM read capture against its SRAM's clock | 0.3 ns | 0.09 ns (slow) | 0.08 ns (slow) | 0.13 ns (slow) | 0.14 ns (slow) | `make clock-report` |
| port budgets (stream in 2.9, stream out 2.6, APB 9 ns) | as stated | sign-off passes at both levels | sign-off passes at both levels | sign-off passes at both levels | sign-off passes at both levels | release runs |
| throughput | 20 MACs a cycle | 20.00 | 20.00 | 20.00 | 20.00 | release runs (`bench_macs_per_cycle`) |
| scripted registers after routing | within two rows of their sites, in slice and bit order | all 1,008 at 0 rows | all 1,008 at 0 rows | all 1,008 at 0 rows | all 1,008 at 0 rows | `make slice-check` |
| utilization | tile 68%, top 62% | tile 68.4%; top 37% of its free rows (open) | tile 69.1%; top 59.1% of its free rows (open) | tile 68.3%; top 62.6% of its free rows | tile 68.4%; top 62.1% of its free rows | release runs, `make utilization-check` |
| die area (outline goal of the locked limits) | tile 538,000 um2, top 5,270,000 um2 | tile 537,701 um2; top 5,545,539 um2 (missed) | tile 537,585 um2; top 5,127,806 um2 | tile 537,788 um2; top 5,090,880 um2 | tile 537,788 um2; top 5,090,880 um2 | release runs (sign-off goals) |
| channels between tiles | at most 25 um | 20.16 um | 20.16 um | 20.16 um | 20.16 um | `make floorplan-check` |
| routing layers | tile Metal1-4, top Metal1-5 | as set; router and sign-off DRC clean | as set; router and sign-off DRC clean | as set; router and sign-off DRC clean | as set; router and sign-off DRC clean | release runs |
| static IR drop | 3% per rail (1% tile, 2% top) | tile 0.04%, top 0.42% | tile 0.07%, top 0.41% | tile 0.09%, top 0.42% | tile 0.09%, top 0.41% | release runs, runs/top_ir.rst |
| antennas on the merged GDS, nets across tile and SRAM edges included | kit's ratio of 200 (220 accepted on the stricter deck) | no marker at the tile or the top | no marker at the tile or the top | no marker at the tile or the top | no marker at the tile or the top | `make antenna-strict`, runs/antenna_strict.rst |
| outline cap | 7 mm2 | 5.55 mm2 | 5.13 mm2 | 5.09 mm2 | 5.09 mm2 | doc/plan.rst |
| coverage | 90% of lines and branches | 100% and 100% at both levels | 100% and 100% at both levels | 100% and 100% at both levels | 100% and 100% at both levels | release runs |
| mutants caught | 85% of all, 70% in control logic | tile 100% and 100%, top 100% and 95% | tile 100% and 100%, top 100% and 95% | tile 100% and 100%, top 100% and 95% | tile 100% and 100%, top 100% and 95% | release runs |
| cells | tile 17,000, top 25,000, block 127,000 | 19,167, 8,973, 123,975 (open) | 19,167, 8,935, 123,937 (open) | 19,167, 8,870, 123,872 (open) | 19,167, 8,873, 123,875 (open) | release runs (size group) |

The stricter antenna deck stands in where sign-off's antenna check cannot see: sign-off does not
follow a net across a tile's or an SRAM's edge, so `make antenna-strict` runs the kit's antenna
deck, made stricter at run time, on the merged GDS of each level. It is our own check, not part of
sign-off, and it does not run in CI (4 to 40 minutes a level). Its 1.1, 1.2 and 1.3 results are
from the release builds of commits `85d0d4a` (1.1), `273143d` (1.2) and `38fc7dd` (1.3).

## Open

Listed with their figures in [signoff/pending](signoff/pending), none of them a sign-off check of
release 1.3:

- The FAULT_HISTORY register (doc/interface.rst) is specified for release 1.4 and stands as
  [eco/fault_history.patch](eco/fault_history.patch), with a gate-level patch made by
  `make patch-top`. Its ECO on the routed top has not yet routed clean (runs/functional_eco.rst),
  so release 1.4 is not made and rtl/ holds release 1.3's RTL.
- The cell counts differ from the plan's estimates (doc/plan.rst, Measured synthesis counts).
- The top's equivalence proof leaves the whole scan output port out; the scan shift simulation
  covers it.
- The older releases keep their misses, each under its own key: release 1.1's top fills 59.1% of its
  free rows and release 1.0's 37% (`utilization_top_1.1`, `utilization_top_1.0`), and release 1.0's
  top die (5.55 mm2) misses the area goal (`dentil_cgra-1.0:goals:die_area_um2`). Release 1.2
  missed setup by 0.179 ns with the kit's cell libraries; that release stays as it was made, and
  the rows that listed its miss left signoff/pending with release 1.3.

Closed in release 1.3 (runs/release_1_3.rst, runs/tile_kit_libraries.rst): timing with the kit's
own cell libraries at both levels, in flat timing and in the hand-off read-back (tile +0.013 ns,
where 1.2 read -0.179 ns), after the tile's route stage kept a repair round that its hold margin had
undone and its ECO repaired with both library releases; the top's clock trunks, which the global
router could lead round the whole south strip on Metal1, now keep to Metal3 to Metal5; the antenna
diodes follow a rule instead of a named net; and the hand-off constraints count each port budget
as sign-off does. Closed in release 1.2: the top's utilization, 62.6% of its free rows with a
20-row south strip (runs/top_strip_demand.rst, runs/top_area_recovery.rst). Closed in 1.1: the
top's area goal and the tile's output ports (runs/tile_port_timing.rst).

Weak points that no check fails on, listed so they are not lost:

- The tile's setup margin with the kit's libraries is +0.013 ns (an ALU path of `g_row[3]`; the
  multiplier holds +0.036 ns). It is what in-place sizing and buffering give on the balanced
  synthesis: asked for more, the ECO ended at -0.002 ns (runs/tile_kit_libraries.rst). Synthesis
  for speed gave the multiplier +0.176 ns (attempt C), but its top was not carried through.
- The top's utilization stands 0.1 points over 62%, and the cells are mostly repair buffers that
  follow the layout, so a change that takes buffers out of the top can bring it under 62% again.
  `make utilization-check` runs in CI and fails then.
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
- One control mutant of the top survives in every release
  (`g_strip[3].u_strip_stage.column_active` stuck at 1); the testbench sources are locked, and no
  other bench was added for it.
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
both levels, the stuck-fault test and the four-state reset runs. It then builds both levels at full
size through detailed routing and the ECO stage, with their GDS and the tile's views (`make flow`),
and runs our own
checks of the routed levels (`make layout-checks`): each level's layout check in every mode, with
sign-off's copies of the cell libraries and with the kit's own release (timing
gaps, constraints that match nothing, macros, supplies, unrouted nets, router violations, and negative
slack that `signoff/pending` does not list), the slice-site check of the routed tile, the scan shift
through every chain of the routed netlists, the clock measurement, flat timing with both library
releases and the top's
utilization of its free rows (`make utilization-check`). Last come the
equivalence proofs of both routed netlists, `signoff run --early` on each placed level and the
floorplan check, and outline 1.1 is placed at both levels and held to its floorplan targets
(`make other-outline`). On the build machine the whole run took 45 to 55 minutes with `JOBS=4`
beside other runs.

`make signoff` rebuilds both levels and runs every check, the hand-off timing read-back with the
kit's cell libraries (`make handoff-timing`) and then the whole sign-off of the tile and of the top,
in that order (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv). Other targets: `make eco-tile`, `make eco-top`, `make final-tile`, `make gds-top`, `make image-tile`,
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
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact reference model and the generators of the golden signature and vectors |
| tests/ | test vectors written by the model, the stuck-fault test and the scan shift test |
| constraints/ | SDC by level and mode, and the tile's layout SDC |
| flow/ | the layout stages of each level |
| scripts/ | checks of our own, the GDS merge, the abstract clip and the layout picture |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| runs/ | the run table and a record of each run that decided something |
| tools/ | everything that names the team's tools |
