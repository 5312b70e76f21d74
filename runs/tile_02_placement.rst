Tile placement at 6.45 ns
=========================

The first placements of ``dentil_tile`` (``make place-tile timing-tile``), at the slow corner with
scan flops, clock gates, 5% OCV and 0.2 ns of setup uncertainty. The clock is ideal with zero
latency: the port budgets count from the mean clock arrival, so the planned 1.8 ns of tile
insertion cancels, and the 0.2 ns of skew allowed inside the tile has to come out of the margin.

Chains on the reset
-------------------

With timing-driven global placement allowed to buffer, the placer strung over 70 buffers in a row on
``rst_n`` between the port and the flops, and the worst recovery path missed by 6.9 ns. Global
placement now leaves the netlist as it is, which the control spines need anyway. The repair after
placement then made the same mistake in a milder form, a chain of 30 large buffers that crossed the
tile (``load_slew*``, 0.1 ns each), and recovery still missed:

::

                            3.000    3.000 ^ input external delay
     1    0.018    0.053    0.023    3.023 ^ rst_n (in)
     1    0.045    0.039    0.120    3.143 ^ load_slew24585/X (sg13g2_buf_16)
     ...
     5    0.032    0.034    0.108    6.331 ^ load_slew26430/X (sg13g2_buf_16)
                           -0.210    6.040   library recovery time
                                    -0.293   slack (VIOLATED)

The spine stage now builds the reset and scan enable distribution itself. The 2,376 loads are split
by place into groups of at most eight, and a buffer at the middle of each group drives it, up to the
port buffer, which gives four levels. The worst recovery slack went to +0.98 ns.

Output registers beside the accumulator
---------------------------------------

The first slice plan put ``out_west`` at the west edge and ``out_east`` at the east edge. Before
repair, the worst register path ran from the accumulator through round and saturate into
``out_west`` across 380 um, and the last two gates drove 50 fF each (-0.78 ns). The output
registers now stand beside the accumulator, and the wires to the edge pins come out of the launch
budget of 1.30 ns, which they meet with time to spare.

Results
-------

===================== ============ ============ ============ ========== ======
run                   setup WNS    setup TNS    hold WNS     cell area  util
===================== ============ ============ ============ ========== ======
reset as a chain      -0.293 ns    -14.12 ns    0.281 ns     342,593    72.8%
reset as a tree       +0.333 ns    0            0.281 ns     341,655    72.5%
===================== ============ ============ ============ ========== ======

Hold is at the slow corner. The worst setup paths are now the capture side of the bypass hop
(``east_ft_in[33]`` into ``g_row[1].u_pe.operand_b[9]``, +0.333 ns, through the operand valid that
enables all 32 operand bits) and the multiplier (``operand_a[2]`` to ``product[28]``, +0.335 ns).
No RTL change is needed at this point.

The placed tile has 22,742 cells: 2,376 scan flops, 1,008 of them fixed in their slices, 91
control spines with 472 straps, and the reset and scan enable trees, built with 585 buffers each before repair resized them.

Not checked: hold at the fast corner with repair (a quick look without repair shows the link input
``east_ft_in[58]`` into ``g_row[3].u_pe.out_south[7]`` missing hold by 3 ps, which the hold repair
after the clock tree must pad), the clock tree, routing and extracted parasitics.
