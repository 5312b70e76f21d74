# Power of the top at outline 1.1. Written by scripts/power_sources.py from the routed
# top's DEF (make power-sources); do not edit by hand.
[power]
# Supply feed points: each TopMetal2 stripe at its two ends and its middle, as the integration
# notes ask of the chip. Fed along their whole length instead, the stripes' own drop would be left
# out of the figure.
# Each tile's power from the tile's own sign-off run (power_mw, runs/signoff.csv). Without it the
# top's power run gave the tile instances 0 W, and its IR check drew only the top's own cells.
macro_mw.dentil_tile = 24.83
sources.VDD = [["TopMetal2", 7.00, 41.28], ["TopMetal2", 3189.36, 41.28], ["TopMetal2", 6371.72, 41.28], ["TopMetal2", 7.00, 91.28], ["TopMetal2", 3189.36, 91.28], ["TopMetal2", 6371.72, 91.28], ["TopMetal2", 7.00, 141.28], ["TopMetal2", 3189.36, 141.28], ["TopMetal2", 6371.72, 141.28], ["TopMetal2", 7.00, 191.28], ["TopMetal2", 3189.36, 191.28], ["TopMetal2", 6371.72, 191.28], ["TopMetal2", 7.00, 241.28], ["TopMetal2", 3189.36, 241.28], ["TopMetal2", 6371.72, 241.28], ["TopMetal2", 7.00, 291.28], ["TopMetal2", 3189.36, 291.28], ["TopMetal2", 6371.72, 291.28], ["TopMetal2", 7.00, 341.28], ["TopMetal2", 3189.36, 341.28], ["TopMetal2", 6371.72, 341.28], ["TopMetal2", 7.00, 391.28], ["TopMetal2", 3189.36, 391.28], ["TopMetal2", 6371.72, 391.28], ["TopMetal2", 7.00, 441.28], ["TopMetal2", 3189.36, 441.28], ["TopMetal2", 6371.72, 441.28], ["TopMetal2", 7.00, 491.28], ["TopMetal2", 3189.36, 491.28], ["TopMetal2", 6371.72, 491.28], ["TopMetal2", 7.00, 541.28], ["TopMetal2", 3189.36, 541.28], ["TopMetal2", 6371.72, 541.28], ["TopMetal2", 7.00, 591.28], ["TopMetal2", 3189.36, 591.28], ["TopMetal2", 6371.72, 591.28], ["TopMetal2", 7.00, 641.28], ["TopMetal2", 3189.36, 641.28], ["TopMetal2", 6371.72, 641.28], ["TopMetal2", 7.00, 691.28], ["TopMetal2", 3189.36, 691.28], ["TopMetal2", 6371.72, 691.28], ["TopMetal2", 7.00, 741.28], ["TopMetal2", 3189.36, 741.28], ["TopMetal2", 6371.72, 741.28], ["TopMetal2", 7.00, 791.28], ["TopMetal2", 3189.36, 791.28], ["TopMetal2", 6371.72, 791.28]]
sources.VSS = [["TopMetal2", 7.00, 16.28], ["TopMetal2", 3189.36, 16.28], ["TopMetal2", 6371.72, 16.28], ["TopMetal2", 7.00, 66.28], ["TopMetal2", 3189.36, 66.28], ["TopMetal2", 6371.72, 66.28], ["TopMetal2", 7.00, 116.28], ["TopMetal2", 3189.36, 116.28], ["TopMetal2", 6371.72, 116.28], ["TopMetal2", 7.00, 166.28], ["TopMetal2", 3189.36, 166.28], ["TopMetal2", 6371.72, 166.28], ["TopMetal2", 7.00, 216.28], ["TopMetal2", 3189.36, 216.28], ["TopMetal2", 6371.72, 216.28], ["TopMetal2", 7.00, 266.28], ["TopMetal2", 3189.36, 266.28], ["TopMetal2", 6371.72, 266.28], ["TopMetal2", 7.00, 316.28], ["TopMetal2", 3189.36, 316.28], ["TopMetal2", 6371.72, 316.28], ["TopMetal2", 7.00, 366.28], ["TopMetal2", 3189.36, 366.28], ["TopMetal2", 6371.72, 366.28], ["TopMetal2", 7.00, 416.28], ["TopMetal2", 3189.36, 416.28], ["TopMetal2", 6371.72, 416.28], ["TopMetal2", 7.00, 466.28], ["TopMetal2", 3189.36, 466.28], ["TopMetal2", 6371.72, 466.28], ["TopMetal2", 7.00, 516.28], ["TopMetal2", 3189.36, 516.28], ["TopMetal2", 6371.72, 516.28], ["TopMetal2", 7.00, 566.28], ["TopMetal2", 3189.36, 566.28], ["TopMetal2", 6371.72, 566.28], ["TopMetal2", 7.00, 616.28], ["TopMetal2", 3189.36, 616.28], ["TopMetal2", 6371.72, 616.28], ["TopMetal2", 7.00, 666.28], ["TopMetal2", 3189.36, 666.28], ["TopMetal2", 6371.72, 666.28], ["TopMetal2", 7.00, 716.28], ["TopMetal2", 3189.36, 716.28], ["TopMetal2", 6371.72, 716.28], ["TopMetal2", 7.00, 766.28], ["TopMetal2", 3189.36, 766.28], ["TopMetal2", 6371.72, 766.28]]
