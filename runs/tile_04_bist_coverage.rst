Tile after the sweep coverage fix
=================================

The stuck-fault scan of ``tests/fault`` showed that the BIST sweep missed stuck-at faults on the
low product and accumulator bits and on two valid bits. The signature now also takes the
accumulator folded to 16 bits, and three of the pattern links drop their valid bit about one cycle
in four. The golden signature moved from 0x19B7 to 0x1BCD (``model/gen_bist_golden.py``). With it
all 376 faults of the scan retire column 2 alone, against 322 before. We reran
``make place-tile timing-tile`` from synthesis.

=================  ================  ================
figure             before            after
=================  ================  ================
setup WNS, slow    +0.351 ns         +0.242 ns
setup TNS, slow    0                 0
hold WNS, slow     +0.289 ns         +0.288 ns
hold WNS, fast     -0.008 ns         +0.030 ns
cell area          345,852 um2       348,786 um2
=================  ================  ================

Synthesis (``build/tile/synth/summary.txt``) grew by the xor tree and the valid gating: 20,364 cells,
19,167 without buffers and ties (18,597 before), 2,376 flops, 289,277 um2, or 323,863 um2 with every
flop counted as its scan flop. The outline follows at 68%: 750.24 x 635.04 um (1,563 sites).

The worst setup path is now the reset recovery from ``rst_n`` (3.0 ns of input budget) into an
output register of PE 2, not the signature logic. The xor tree in front of the signature register
has more than 2 ns to spare. Hold repair is still not run.
