# Dentil-CGRA

Dentil-CGRA is the signal-processing array of a radiation-tolerant payload processor: six columns of
four processing elements (PEs) on IHP SG13G2 at 155 MHz, of which five do the work and one is a spare.
Each PE has a 16x16 signed multiplier, a 40-bit accumulator, an ALU, a four-entry register file, a
switch to its four neighbors and four configuration contexts. Samples enter and leave on 64-bit
AXI4-Stream ports, one Q1.15 sample per row per beat, through ten SRAMs, and software configures and
tests the array over APB. A BIST sweep between kernels finds a failed column, and the configuration
loader then routes around it on the feedthrough buses.

The block is hardened in two levels: six identical column tiles (`dentil_tile`) and the top
(`dentil_cgra`). The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst).

![Placed top, 6,160 x 830 um](doc/images/dentil_cgra_placed.png)

## Status

Both levels are placed at full size at 6.45 ns. Nothing is routed yet, so nothing is signed off.
The figures below are from the commit that carries this README, and each names its run record.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock, setup at the slow corner with OCV | 6.45 ns, WNS >= 0 | tile +0.242 ns, top +0.38 ns after placement, ideal clocks | runs/tile_04_bist_coverage.rst, runs/top_placement.rst |
| APB clock | 20 ns | timed in the top's func mode, no miss after placement | runs/top_placement.rst |
| hold at the fast corner | >= 0 | tile +0.030 ns, top -0.70 ns (slow, ideal clocks), before hold repair | runs/tile_04_bist_coverage.rst, runs/top_placement.rst |
| insertion delay, skew | 5.1 ns, 0.7 ns | tile tree only: 1.29 to 1.52 ns, spread 0.23 ns at the slow corner with derates; the top has no tree yet, and the block figure is not measured | runs/tile_05_clock_tree.rst |
| port budgets (stream in 2.9, stream out 2.6, APB 9 ns) | as stated | constraints pass the early sign-off at both levels | build by `make early` |
| throughput | 20 MACs a cycle | 20.00 (`bench_macs_per_cycle`, workload run, 480 beats) | `make bench` |
| utilization | tile 68%, top 62% | tile 68% at the floorplan, 73.2% placed; top 31% of its free rows | runs/tile_04_bist_coverage.rst, doc/plan.rst |
| channels between tiles | at most 25 um | 20.16 um | floorplan check |
| routing layers | tile Metal1-4, top Metal1-5 | set in the flow, pins checked | floorplan check |
| static IR drop | 3% per rail (1% tile, 2% top) | not run | |
| outline | 7 mm2 | 5.11 mm2 (6,160 x 830 um) | runs/top_placement.rst |
| cells | tile 17,000, top 25,000, block 127,000 | 19,167, 8,916, 123,918 | runs/tile_04_bist_coverage.rst, doc/plan.rst |

## Open

The testbench passes all nine runs at both levels, and the mutant check passes its bars at the top
(30 of 30 drawn mutants caught overall and 19 of 20 in control logic). The one survivor keeps a
retired column's clock running, which changes power only and shows at no port. Each level's placed netlist is proved
equal to the RTL. The tile's clock tree is built and meets its budget, but its first global route overflows on
Metal3 (2,623 tracks) because the bit slices run east to west and the tile keeps to Metal1 to
Metal4, and setup then misses by 0.38 ns (runs/tile_05_clock_tree.rst). Still to come: the top's
clock trunk, scan stitching in the tiles, a routable tile placement, routing, GDS, the tile's routed views, the whole sign-off at both levels, flat timing, the
clock measurements and coverage. The top's utilization target of 62% is missed (31%), because its
strips are sized by the SRAMs they hold and the top's own logic came out at a third of its plan.
The misses with their figures are listed in [signoff/pending](signoff/pending).

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off, `signoff help`), OpenROAD,
Verilator, Yosys and KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the team's synthesis, router,
simulator and equivalence tools named in [tools/README.rst](tools/README.rst).

The test command is

    make test

which `.ci/run` calls after installing what it uses. It runs the model's self-test, checks that the
generated golden signature and test vectors equal what their generators write, runs
`signoff run --only lock,design,bench` at both levels and the mutants at the top, places both levels
at full size, runs `signoff run --early` on each placed level, holds the placed levels to the
floorplan and scan targets with `scripts/check_floorplan.sh`, and proves each level's placed netlist
equal to the RTL with the equivalence checker (`make equiv`).

Other targets: `make place-tile`, `make views-tile`, `make place-top`, `make image-tile`,
`make image-top`, and `make signoff`, which runs the whole sign-off at both levels.

## Layout

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact reference model and the generators of the golden signature and vectors |
| tests/cases/ | test vectors written by the model |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, placement and view scripts of each level |
| scripts/ | the floorplan check and the layout picture |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| runs/ | the run table and a record of each run that decided something |
| tools/ | everything that names the team's tools |
