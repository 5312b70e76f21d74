# Power of the top at outline 1.1. Written by scripts/power_sources.py from the routed
# top's DEF (make power-sources); do not edit by hand.
[power]
# Supply feed points: each TopMetal2 stripe at its two ends and its middle, as the integration
# notes ask of the chip. Fed along their whole length instead, the stripes' own drop would be left
# out of the figure.
# Each tile's power from the tile's own sign-off run (power_mw, runs/signoff.csv). Without it the
# top's power run gave the tile instances 0 W, and its IR check drew only the top's own cells.
macro_mw.dentil_tile = 24.90
sources.VDD = [["TopMetal2", 7.00, 41.28], ["TopMetal2", 3199.45, 41.28], ["TopMetal2", 6391.90, 41.28], ["TopMetal2", 7.00, 91.28], ["TopMetal2", 3199.45, 91.28], ["TopMetal2", 6391.90, 91.28], ["TopMetal2", 7.00, 141.28], ["TopMetal2", 3199.45, 141.28], ["TopMetal2", 6391.90, 141.28], ["TopMetal2", 7.00, 191.28], ["TopMetal2", 3199.45, 191.28], ["TopMetal2", 6391.90, 191.28], ["TopMetal2", 7.00, 241.28], ["TopMetal2", 3199.45, 241.28], ["TopMetal2", 6391.90, 241.28], ["TopMetal2", 7.00, 291.28], ["TopMetal2", 3199.45, 291.28], ["TopMetal2", 6391.90, 291.28], ["TopMetal2", 7.00, 341.28], ["TopMetal2", 3199.45, 341.28], ["TopMetal2", 6391.90, 341.28], ["TopMetal2", 7.00, 391.28], ["TopMetal2", 3199.45, 391.28], ["TopMetal2", 6391.90, 391.28], ["TopMetal2", 7.00, 441.28], ["TopMetal2", 3199.45, 441.28], ["TopMetal2", 6391.90, 441.28], ["TopMetal2", 7.00, 491.28], ["TopMetal2", 3199.45, 491.28], ["TopMetal2", 6391.90, 491.28], ["TopMetal2", 7.00, 541.28], ["TopMetal2", 3199.45, 541.28], ["TopMetal2", 6391.90, 541.28], ["TopMetal2", 7.00, 591.28], ["TopMetal2", 3199.45, 591.28], ["TopMetal2", 6391.90, 591.28], ["TopMetal2", 7.00, 641.28], ["TopMetal2", 3199.45, 641.28], ["TopMetal2", 6391.90, 641.28], ["TopMetal2", 7.00, 691.28], ["TopMetal2", 3199.45, 691.28], ["TopMetal2", 6391.90, 691.28], ["TopMetal2", 7.00, 741.28], ["TopMetal2", 3199.45, 741.28], ["TopMetal2", 6391.90, 741.28], ["TopMetal2", 7.00, 791.28], ["TopMetal2", 3199.45, 791.28], ["TopMetal2", 6391.90, 791.28]]
sources.VSS = [["TopMetal2", 7.00, 16.28], ["TopMetal2", 3199.44, 16.28], ["TopMetal2", 6391.88, 16.28], ["TopMetal2", 7.00, 66.28], ["TopMetal2", 3199.44, 66.28], ["TopMetal2", 6391.88, 66.28], ["TopMetal2", 7.00, 116.28], ["TopMetal2", 3199.44, 116.28], ["TopMetal2", 6391.88, 116.28], ["TopMetal2", 7.00, 166.28], ["TopMetal2", 3199.44, 166.28], ["TopMetal2", 6391.88, 166.28], ["TopMetal2", 7.00, 216.28], ["TopMetal2", 3199.44, 216.28], ["TopMetal2", 6391.88, 216.28], ["TopMetal2", 7.00, 266.28], ["TopMetal2", 3199.44, 266.28], ["TopMetal2", 6391.88, 266.28], ["TopMetal2", 7.00, 316.28], ["TopMetal2", 3199.44, 316.28], ["TopMetal2", 6391.88, 316.28], ["TopMetal2", 7.00, 366.28], ["TopMetal2", 3199.44, 366.28], ["TopMetal2", 6391.88, 366.28], ["TopMetal2", 7.00, 416.28], ["TopMetal2", 3199.44, 416.28], ["TopMetal2", 6391.88, 416.28], ["TopMetal2", 7.00, 466.28], ["TopMetal2", 3199.44, 466.28], ["TopMetal2", 6391.88, 466.28], ["TopMetal2", 7.00, 516.28], ["TopMetal2", 3199.44, 516.28], ["TopMetal2", 6391.88, 516.28], ["TopMetal2", 7.00, 566.28], ["TopMetal2", 3199.44, 566.28], ["TopMetal2", 6391.88, 566.28], ["TopMetal2", 7.00, 616.28], ["TopMetal2", 3199.44, 616.28], ["TopMetal2", 6391.88, 616.28], ["TopMetal2", 7.00, 666.28], ["TopMetal2", 3199.44, 666.28], ["TopMetal2", 6391.88, 666.28], ["TopMetal2", 7.00, 716.28], ["TopMetal2", 3199.44, 716.28], ["TopMetal2", 6391.88, 716.28], ["TopMetal2", 7.00, 766.28], ["TopMetal2", 3199.44, 766.28], ["TopMetal2", 6391.88, 766.28]]
