Top test signals as buffer trees
================================

Until now the top's ``scan_en`` and ``test_mode`` were distributed by whatever the repairs
made of them. Both are held by case analysis in every timing mode, so no timing check looks at
them, and the repairs saw only nets with too many loads. The timing-driven global placement turned
``scan_en`` (3,528 scan flops and six tile pins) into a chain of 669 small buffers, and the repair
after global routing added nine more. On the routed top of commit ``0185552`` its loads saw the
edge anywhere from 0.30 to 6.77 ns after the pin. ``test_mode`` kept two ``sg13g2_buf_2`` on a
wire along all six tiles and reached them with 1.08 ns edges.

Both are now built as trees by ``flow/top/test_signals.tcl``, early in the ``6_placed`` stage,
after the port buffers and ahead of every repair. The structure and its reasons are in the plan
(Clocks and timing, Test signals). In short, the loads are cut into eight sections along the die,
each section gets a local tree of the same depth, and a symmetric trunk with repeaters joins the
sections to a port buffer at the pin. The stage log gives::

    scan_en: 3534 loads in 8 sections, 560 buffers, 4 levels under the trunk's 3
    test_mode: 8 loads in 8 sections, 16 buffers, 1 levels under the trunk's 3

What it took
------------

The first tree had its buffers and nets dont_touch, and the global route stage stopped at once,
because the antenna diode that it puts beside every tile input may not join a dont_touch net. With
only the buffers dont_touch, the repair after global routing split two leaf nets of ``scan_en`` in
the crowded corner of the east strip, each with seven or eight loads and about 50 um of wire, so
that a few loads sat one buffer deeper than the rest. The nets are dont_touch again, and
``flow/top/diodes.tcl`` lifts the flag while it connects a diode. Global placement also has to
leave both nets unbuffered, or the tree would start from the placer's chain. The script stops
when its net is buffered already, and it did so when it was run on the stitched database of
``0185552``::

    scan_en is buffered already, at rebuffer4775 (sg13g2_buf_4)

Sign-off's ``structure``, ``crossings`` and ``equiv`` groups could not read the first tree's final
netlist, because its buffers and their output nets shared names, which a Verilog module does not
allow (our own equivalence check and the scan shift had read it without complaint)::

    Cannot add cell `\scan_en_branch_108' because a signal with the same name was already created

The nets now carry a suffix. The layout and its timing came out the same.

Leaves of ``sg13g2_buf_4`` under branches of ``sg13g2_buf_4`` gave a spread of 1.21 ns and 0.34 ns
edges, because a branch buffer in the sparse end strips drove eight children over up to 1 mm of
wire. ``sg13g2_buf_8`` for the branches brought that to 0.77 ns and 0.29 ns, and for every buffer
to 0.66 ns and 0.18 ns, for about 4,300 um2 more than the mixed tree.

Results
-------

From ``reports/10_final_test_signals.txt`` (extracted wires, late arrivals with 5% OCV, timed from
the pin with the case analysis lifted). The figures before are the same report run on the routed
top of ``0185552``.

=======================================  ===================  ===================
figure                                   before               after
=======================================  ===================  ===================
``scan_en`` buffers                      678 (652 ``buf_2``,  560 (``buf_8``)
                                         26 ``buf_4``)
``scan_en`` depth                        0 to 20              9 at every load
insertion at scan flops, slow            0.30 - 6.77 ns       2.36 - 3.01 ns
spread over all loads, slow              6.48 ns              0.66 ns
insertion at scan flops, fast            0.12 - 2.88 ns       1.03 - 1.33 ns
insertion at tile pins, slow             2.06 - 5.04 ns       2.39 - 2.56 ns
worst transition at a load               0.655 ns             0.179 ns
``test_mode`` buffers                    2 (``buf_2``)        16 (``buf_8``)
``test_mode`` depth                      0 to 1               6 at every load
``test_mode`` insertion, slow            0.25 - 1.34 ns       1.40 - 1.66 ns
``test_mode`` worst transition           1.079 ns             0.094 ns
=======================================  ===================  ===================

The trunk delivers ``scan_en`` to the eight section trees within 0.12 ns of each other, and most
of the spread builds up in the last two levels, where a leaf of eight close flops is loaded less
than one whose flops are spread over a strip::

    level        buffers  least worst spread
    4                 4  1.304  1.341  0.037
    5                 8  1.599  1.713  0.115
    6                11  1.751  1.905  0.154
    7                62  1.964  2.273  0.309
    8               469  2.184  2.734  0.549

Sign-off's ``slack`` and ``electrical`` groups pass before (a run on ``0185552``) and after
(``build/signoff/cgra-after``):

=======================================  ===========  ===========
sign-off figure                          before       after
=======================================  ===========  ===========
setup, ``func``, slow                    +0.223 ns    +0.220 ns
hold, ``func``, fast                     +0.051 ns    +0.061 ns
setup, ``shift``, slow                   +1.305 ns    +1.007 ns
hold, ``shift``, slow                    +0.170 ns    +0.161 ns
hold, ``shift``, fast                    +0.051 ns    +0.061 ns
electrical (slew, load, fanout)          pass         pass
=======================================  ===========  ===========

The worst ``shift`` setup path is neither scan nor ``scan_en``. It is a crossing from the APB
holding registers into the core registers, bounded at 6.45 ns, which moved with the new placement
(``u_apb_regs.hold_address[4]`` to ``u_core_regs.bist_inject[3]``). The scan outputs keep 27.4 ns.

The top's standard cells grew from 411,510 to 423,111 um2. The new trees are 13,590 um2 against
about 6,310 um2 of the old buffers, and the clock tree and timing repair of the new placement take
the rest (777 clock buffers against 696).

Checks run on this layout
-------------------------

* ``make check-top``: PASS in ``func``, ``bist`` and ``shift``.
* ``make scan-shift``: SCAN SHIFT PASS, every chain of both levels.
* ``make equiv-top``: equivalent, with ``scan_en`` held at 0.
* ``make flat-checks``: PASS, no negative slack in any mode or corner. The figures against the
  same checks on the layout of ``0185552`` (run into ``build/checks_base``) moved with the new
  placement, none of them on a path through the trees:

  ==========================================  ===========  ===========
  flat figure                                 before       after
  ==========================================  ===========  ===========
  ``clk`` insertion, slow and fast            2.56, 1.15   2.72, 1.21
  ``clk`` skew across the block, slow, fast   0.51, 0.25   0.47, 0.20
  setup, ``func``, slow                       +0.094 ns    +0.094 ns
  recovery from ``rst_n``, ``shift``, slow    +0.852 ns    +0.427 ns
  hold, fast (every mode)                     +0.039 ns    +0.016 ns
  ==========================================  ===========  ===========

  The hold figure is a scan input port into the first scan flop of a tile (``scan_in[12]`` into
  ``u_tile_3`` before, ``scan_in[4]`` into ``u_tile_1`` after). The recovery figure is the
  repairs' own chain of buffers that carries ``rst_n`` through the test-mode multiplexer into
  ``u_tile_5``, bounded at 6.45 ns, which came out four buffers longer.
* Sign-off's ``structure``, ``crossings``, ``equiv``, ``placement``, ``grid``, ``routing`` and
  ``antenna`` groups: PASS (``build/signoff/cgra-after``). Before the rename of the nets,
  ``clocks``, ``sdc``, ``constrained``, ``exceptions`` and ``macros`` passed on the same
  geometry, and ``lvs`` passed 12 of its 13 items. The one left asks for the tile's own
  sign-off first, which was not run in this build folder.
* A second run of the flow from global placement wrote the same ``10_final.def`` (before the
  rename of the nets, which changed only names).

What stayed unchecked
---------------------

The whole sign-off was not run. Its DRC was stopped unfinished, so the kit's rule deck has not seen
the new layout, nor has LVS as a whole, nor the stricter antenna deck. The router reported no
violation, and both its antenna check and sign-off's passed. Whether the repair of antennas would
add a diode to a dont_touch net was not seen, because none of the trees' nets needed one. The
insertion figures stop at the tile pins, and the tile's own distribution of ``scan_en`` is not part
of them.