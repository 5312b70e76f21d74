Tile synthesis at 6.45 ns
=========================

The first full synthesis of ``dentil_tile`` with the PE RTL, at the slow corner, with registers kept
under their RTL names, no inverted registers, the four clock gates kept and the functional
constraints (``make synth-tile``). The counts come from ``build/tile/synth/summary.txt``, with
buffers and tie cells counted apart.

============================== =========== =========== ======
item                           first RTL   current RTL plan
============================== =========== =========== ======
cells                          20,810      19,835
buffers and delay cells        1,409       1,237
tie cells                      1           1
cells without buffers, ties    19,400      18,597      17,000
flip-flops                     2,376       2,376       2,375
cell area (um2)                287,302     285,714
area with scan flops (um2)     321,790     320,292     320,000
============================== =========== =========== ======

The tile comes out 9% over the planned 17,000 cells. The flops match the plan (566 in each PE and
112 in the band, one more than planned for the BIST tail of the clock gate enable), so the excess
is logic, mostly the 4:1 context select and the operand and output selects, which are built from
``a22oi`` and ``a221oi`` cells. The area with every flop counted as its scan twin is within 0.1% of
the plan's 320,000 um2, so the outline keeps the planned height and comes out 742.08 um wide
(1,546 sites) at 68%.

The synthesis estimate missed the clock by 0.11 ns, on ``out_east`` to ``east_data_out``. It
counts output delays from the clock source and so charges the clock tree to that path, while
our budgets count from the mean clock arrival at the registers. After placement the same path has
1.3 ns to spare, so nothing was changed for it.

Not checked here: equivalence of the netlist against the RTL (the stages are written for it), and
the cell count after scan stitching.
