ECO stage
=========

Both levels now end their layout with an ECO stage on the routed database (``make eco-tile``,
stage ``11_1_eco``; ``make eco-top``, stage ``9_1_eco``), and the final files, the tile's views and
abstract, and the layout checks read its database. The stage times the level in each sign-off mode
(``func``, ``bist``, ``shift``, each from its own SDC) at the slow and fast corners, on wires
extracted once and scaled to each corner as sign-off scales them (capacitance 1.12 and 0.88 of the
nominal rules). A level that meets every scene is passed on as it is. Otherwise the stage repairs
the slew, capacitance and fanout limits, then setup by sizing alone, then setup with buffers, then
hold at the ends that miss, all in place (no logic rebuilt, no cell moved for wire length). The
changed cells are legalized with every other cell locked, the wires of the nets they touch are
destroyed, and those nets are routed again incrementally. A round is judged on a new extraction, and
the stage stops with an error if three rounds leave a miss or the router leaves a violation. Its
report (``reports/11_1_eco.txt`` and ``reports/9_1_eco.txt``) gives the slack of every scene before
and after and lists, by name, each cell sized, added, removed or moved, each net rerouted and each
other net whose wire the router moved.

Sign-off's cell Liberty
-----------------------

The first no-op run on the closed tile found it missing setup by 0.067 ns (func and bist, slow),
where sign-off had passed it at +0.110 ns. The same path timed in OpenROAD with sign-off's own parasitics
gave -0.006 ns with the kit's Liberty and +0.21 ns with the flow platform's, and the worst path then
came out at sign-off's +0.110 ns. Sign-off reads the platform's copy of the cell Liberty (revision
0.1.3), while the project's stages read the kit's newer one (0.1.4), which is slower on some arcs.
The ECO stage and the layout checks (``check-tile``, ``check-top``) therefore read the platform's
copy; synthesis and the other layout stages still read the kit's.

Run 1: no change on the closed levels
-------------------------------------

On the routed tile and top of the current flow (copied from the finished build of the frozen RTL),
both stages found every scene met and changed nothing. The stage's database and DEF are byte for
byte the routed ones, the top's final DEF equals the earlier one, and ``check-tile`` and
``check-top`` passed in all three modes. The tile's stage took 2.9 s and the top's 4.9 s of wall
time.

::

    ECO of the routed top, from 9_route (rounds of repair: 0)
    func_slow    setup     0.217     0.000      0      0.217     0.000      0
    func_fast    hold      0.057     0.000      0      0.057     0.000      0
    No change: every mode and corner meets setup, hold and the slew, capacitance and fanout limits.

The stage's worst slack agrees with sign-off's at the top (+0.217 against +0.218 ns setup, +0.057
against +0.057 ns hold). At the tile it reads setup 0.045 to 0.067 ns worse (+0.065 ns in func
and +0.043 ns in bist, against +0.110 ns in both), mainly because its timer takes the SDC's mean
clock arrival at another register than sign-off's timer does, and hold at +0.054 against +0.053 ns.

Run 2: a broken copy of the tile
--------------------------------

``tests/eco/downsize.tcl`` makes a broken copy of a routed level. On the tile it takes fourteen
cells on the worst setup paths to their weakest size, six hold buffers out of the closest hold
paths at the fast corner and two fanout buffers out, which leaves two registers driving nine loads
against the fanout limit of 8. It then routes the touched nets again, so the copy is a clean routed
layout. Registers, clock, port and spine cells are not touched, since they are placed by script and
the repair does not size them. The script runs in the router like any layout script, with
``ECO_LEVEL=tile``, ``ECO_SOURCE=build/tile/11_route`` and ``ECO_BROKEN=build/broken/tile/11_route``
in a copy of the tile's build folder, and ``make BUILD=build/broken eco-tile check-tile final-tile``
then runs the stage on it.

Before the stage, ``check-tile`` failed on the copy (``setup slack -0.200 ns at slow``), and so did
sign-off's slack and electrical checks. The stage closed it in one round of 9.4 s. It sized 8 cells
back up, added 2 fanout buffers and a slew buffer for the two registers and 2 hold buffers, and
rerouted the 31 nets on their pins, and the router moved the wires of 8 other nets beside them with
no violation left. ``check-tile`` then passed in all three modes, as did the slice check, and
``final-tile`` wrote the DEF, GDS, abstract and views from the stage's database.

::

    Cells added: 5
      load_slew51049  sg13g2_buf_1
      fanout51050  sg13g2_buf_2
      fanout51051  sg13g2_buf_2
      hold51052  sg13g2_buf_1
      hold51053  sg13g2_buf_1

=======================  ==========  ==========  ==========  ==========  ==========
broken tile              setup WNS   setup TNS   hold WNS    limits      sign-off
=======================  ==========  ==========  ==========  ==========  ==========
stage, before            -0.382 ns   -2.787 ns   -0.011 f    2           ..
stage, after             +0.035 ns   0           +0.028 f    0           ..
sign-off, before         -0.313 ns   ..          -0.015 f    9 items     FAIL
sign-off, after          +0.099 ns   ..          +0.033 f    0           PASS
=======================  ==========  ==========  ==========  ==========  ==========

The stage's figures are its worst over the three modes (hold in ``bist`` and ``shift`` at the fast
corner), and its limits count the pins over a limit in each scene. Sign-off's are from
``signoff run --only slack`` and ``--only electrical`` on the copy before and after (runs
tile-slack-broken, tile-electrical-broken, tile-slack-eco-broken and tile-electrical-eco-broken),
where the limits are the failed fanout items.

Run 3: a broken copy of the top
-------------------------------

The same script with ``ECO_LEVEL=top`` took twelve cells of the top down a size (among them four
strong buffers on long wires, from 8 or 16 to 1) and six hold buffers out. The two fanout buffers
it chose drive ports, so they stayed and no limit broke. Before the stage ``check-top`` failed
(``hold slack -0.464 ns at slow``), and sign-off's slack check failed. The stage closed it in one
round of 16.7 s. It sized one buffer back up, added four hold cells (three delay cells and a
buffer) and rerouted 10 nets, and the router moved no other wire. ``final-top`` and ``check-top``
then passed, and so did sign-off's slack and electrical checks (run top-slack-eco-broken).

=======================  ==========  ==========  ==========  ==========
broken top               setup WNS   setup TNS   hold WNS    sign-off
=======================  ==========  ==========  ==========  ==========
stage, before            -0.156 ns   -2.218 ns   -0.457 ns   ..
stage, after             +0.217 ns   0           +0.021 f    ..
sign-off, before         -0.159 ns   ..          -0.436 ns   FAIL
sign-off, after          +0.217 ns   ..          +0.038 f    PASS
=======================  ==========  ==========  ==========  ==========

Notes on the repair
-------------------

A first version padded every hold end within the 0.02 ns margin, as the router's hold repair does
by default, and added 46 buffers for the one end that missed. Hold repair now treats only the ends
that miss. A first broken copy also took registers down a size. The repair leaves registers placed
by script alone, so the stage stopped with an error, setup still 0.28 ns short after its second
round.

Left unchecked
--------------

No copy broke a slew or capacitance limit, so limit repair has only met fanout. The antenna rounds
after the incremental route found nothing to repair in any run. The extraction here is a stand-in
that scales one extraction per corner. The whole sign-off was not run on the stage's output.

The runs also showed that the slack check of ``check-tile`` and ``check-top`` read only the first
path group's worst path (the reset's recovery checks), so a tile 0.454 ns short of setup passed it.
It now takes the worst path of all groups.
