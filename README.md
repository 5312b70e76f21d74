# Dentil-CGRA

Dentil-CGRA is the signal-processing array of a radiation-tolerant payload processor: six columns of
four processing elements (PEs) on IHP SG13G2 at 155 MHz, of which five do the work and one is a spare.
Each PE has a 16x16 signed multiplier, a 40-bit accumulator, an ALU, a four-entry register file, a
switch to its four neighbors and four configuration contexts. Samples enter and leave on 64-bit
AXI4-Stream ports, one Q1.15 sample per row per beat, through ten SRAMs, and software configures and
tests the array over APB. A BIST sweep between kernels finds a failed column, and the configuration
loader then routes around it on the feedthrough buses.

The block is hardened in two levels: six identical column tiles (`dentil_tile`, 846.72 x 635.04 um)
and the top (`dentil_cgra`, 6,920.16 x 801.36 um). The specification is [doc/plan.rst](doc/plan.rst),
the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review findings with
their tests are in [doc/design_review.rst](doc/design_review.rst). What the chip team needs to place
the block is in [doc/integration.rst](doc/integration.rst).

![Routed top, 6,920.16 x 801.36 um](doc/images/dentil_cgra_routed.png)

## RTL freeze and release

The RTL is frozen at commit `07dee3e` (the last change to `rtl/`, which moved the SRAM wrapper's
two-port assertion onto the requests), and the tile's outline with it. The top was laid out again
on the frozen RTL for the locked area goal (plan, Die and strips). From here on an RTL change needs
a reason from a report, a review or a failing test, named in its commit.

Release 1.0 is commit `7b6a5ed`: one `make signoff` run on a clean checkout with `build/`
empty, then `make handoff` and `make handoff-check` on it (runs/release_1_0.rst,
[doc/release.rst](doc/release.rst)).

## Status

Every figure below is from the release run unless the last column names another run.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock, setup at the slow corner with OCV | 6.45 ns, WNS >= 0 | tile +0.109 ns, top +0.186 ns (sign-off); flat across both levels +0.113 ns | release run, `make flat-timing` |
| hold, every corner | >= 0 | tile +0.055 ns, top +0.060 ns (sign-off); flat +0.063 ns; every tile-to-tile link +0.77 ns or more | release run, `make flat-timing` |
| APB clock | 20 ns | met in every mode (sign-off slack group) | release run |
| insertion delay, block pin to any flop or SRAM | 5.1 ns | 2.37 ns slow, 1.01 ns fast | `make clock-report` |
| skew across the block | 0.7 ns | 0.27 ns slow, 0.13 ns fast | `make clock-report` |
| tile tree, skew inside a tile | 1.8 ns, 0.2 ns | 1.46 ns, 0.13 ns (slow) | `make clock-report` |
| block pin to tile pins, adjacent tile pins | 2.8 ns, 0.15 ns | 0.81 ns, 0.04 ns (slow) | `make clock-report` |
| SRAM read capture against its SRAM's clock | 0.3 ns | 0.09 ns (slow) | `make clock-report` |
| port budgets (stream in 2.9, stream out 2.6, APB 9 ns) | as stated | sign-off's sdc and slack groups pass at both levels | release run |
| throughput | 20 MACs a cycle | 20.00 (`bench_macs_per_cycle`, workload run) | release run |
| scripted registers after routing | within two rows of their sites, in slice and bit order | all 1,008 at 0 rows, no order violation | `make slice-check` |
| utilization | tile 68%, top 62% | tile 68.4%; top 37% of its free rows (open) | release run, runs/top_floorplan.rst |
| die area (outline goal of the locked limits) | tile 538,000 um2, top 5,270,000 um2 | tile 537,701 um2; top 5,545,539 um2 (open) | release run (goals), runs/top_floorplan.rst |
| channels between tiles | at most 25 um | 20.16 um | `make floorplan-check` |
| routing layers | tile Metal1-4, top Metal1-5 | as set; router and sign-off DRC clean | release run |
| antennas on the merged GDS, nets across tile and SRAM edges included | kit's ratio of 200 (220 accepted on the stricter deck) | no marker at the tile or the top, in 1.0 and 1.1 | `make antenna-strict`, runs/antenna_strict.rst |
| static IR drop | 3% per rail (1% tile, 2% top) | tile 0.04%, top 0.42% (fed at the ends and middle of each TopMetal2 stripe, each tile at its own power) | release run, runs/top_ir.rst |
| outline cap | 7 mm2 | 5.55 mm2 | doc/plan.rst |
| coverage | 90% of lines and branches | 100% and 100% at both levels | release run |
| mutants caught | 85% of all, 70% in control logic | tile 100% and 100%, top 100% and 95% | release run |
| cells | tile 17,000, top 25,000, block 127,000 | 19,167, 8,973, 123,975 (open) | release run (size group), doc/plan.rst |

## Open

The release run gives `SIGNOFF PASS dentil_tile` and, for the top, 29 groups passed with only the
area goal failed (`SIGNOFF FAIL dentil_cgra`), so the top is not signed off on its outline goal.
The release commit listed that miss under a key of our own, which sign-off does not read; the row
now has sign-off's key, and a second run of the top on the same build shows the goal as open, with
its record group failed only because its checkout's runs/signoff.csv predated the release run's
renewal. A third run of the top on the same layout, with both in place, gives `SIGNOFF OPEN dentil_cgra (not signed off)` (runs/release_1_0.rst). Listed with their figures in [signoff/pending](signoff/pending): the
top's die is 5.55 mm2 against the 5.27 mm2 goal after three floorplan attempts,
and its cells fill 37% of its free rows against 62%, because the SRAM column's pin channels set
the die height and leave the south strip taller than its logic needs (runs/top_floorplan.rst); the
cell counts differ from the plan; the top's equivalence proof leaves the whole scan output port out
(the scan shift simulation covers it); and our own layout check of the tile reads one output port
at -0.005 ns where sign-off reads +0.109 ns, because the router's timer counts that port's budget
from an earlier clock arrival.

Weak points that no check fails on, listed so they are not lost: both global routes report
overflow against their held-back capacity, which only the detailed router resolves; the router's
repair on extracted wires reads nominal wires at both corners, 12% lighter than sign-off's slow
corner (the ECO stage after it times the corners); the tile's `scan_in[1]` runs 295 times its gate
area in Metal3 inside the tile, which the top mends with a diode beside each tile pin; one strip
net in the west strip keeps a ring of wire that the router could not open (no open, listed by the
layout check); the
top's IR run takes each tile's power from the tile's own bench, entered in the top's configuration;
and sign-off's RTL check rests 103 of the tile's 7,464 compare points, all product bits, on random
cycles.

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
checks of the routed levels (`make layout-checks`): each level's layout check in every mode (timing
gaps, constraints that match nothing, macros, supplies, unrouted nets, router violations, and negative
slack that `signoff/pending` does not list), the slice-site check of the routed tile, the scan shift
through every chain of the routed netlists, the clock measurement and flat timing. Last come the
equivalence proofs of both routed netlists, `signoff run --early` on each placed level and the
floorplan check. On the build machine the whole run takes about twenty minutes.

`make signoff` rebuilds both levels and runs every check and then the whole sign-off of the tile and
of the top, in that order (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv). Other targets: `make eco-tile`, `make eco-top`, `make final-tile`, `make gds-top`, `make image-tile`,
`make image-routed-top`, `make check-tile`, `make check-top`, `make clock-report`, `make flat-timing`.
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
