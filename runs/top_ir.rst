Top IR drop with the tiles' current
===================================

The top's sign-off IR check is now fed where the chip must feed the block, at the two ends and
the middle of each TopMetal2 stripe (plan, Power), and not along the stripes' whole length. Its
first run so fed (``cgra-ir-a3``, routed top of commit ``a23f50b``) read 0.153% on VDD, but its
log showed where that figure came from::

    Total power      : 3.58e-02 W

That is the top's own cells alone. The power run had given the six tile instances 0 W, so the
current that the tiles draw through the top's Metal5, TopMetal1 and TopMetal2 was left out. The
top's configuration now gives each tile instance the power of the tile's own sign-off run
(``macro_mw.dentil_tile = 24.74``, from ``power_mw`` in runs/signoff.csv), and the same check on
the routed top of commit ``41d16c8`` (``cgra-ir-macro``; only the stream handshake pins moved) draws
the whole block::

    Total power      : 1.85e-01 W

========================================  ===========  ==========  ==========
run                                       power drawn  worst drop  of 1.2 V
========================================  ===========  ==========  ==========
first top, fed along the stripes          ..           ..          0.08%
cgra-ir-a3, ends and middle, tiles 0 W    35.8 mW      1.83 mV     0.153%
cgra-ir-macro, ends and middle, tiles on  185 mW       4.95 mV     0.412%
========================================  ===========  ==========  ==========

The top's share is 2.0%. The tile's own drop (0.04% in its last whole run, supply pins ideal) adds
to it, well inside the 3% per rail.

Not checked: current density, which sign-off does not judge, and the tile's power under the
block's own workload, since the tile's figure comes from the tile's bench. If the tile's power
changes, its figure in signoff/dentil_cgra.toml must follow.
