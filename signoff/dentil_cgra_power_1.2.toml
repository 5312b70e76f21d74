# Power of the top at outline 1.2. Written by scripts/power_sources.py from the routed
# top's DEF (make power-sources); do not edit by hand.
[power]
# Supply feed points: each TopMetal2 stripe at its two ends and its middle, as the integration
# notes ask of the chip. Fed along their whole length instead, the stripes' own drop would be left
# out of the figure.
# Each tile's power from the tile's own sign-off run (power_mw, runs/signoff.csv). Without it the
# top's power run gave the tile instances 0 W, and its IR check drew only the top's own cells.
macro_mw.dentil_tile = 25.00
sources.VDD = [["TopMetal2", 7.00, 41.28], ["TopMetal2", 3176.16, 41.28], ["TopMetal2", 6345.32, 41.28], ["TopMetal2", 7.00, 91.28], ["TopMetal2", 3176.16, 91.28], ["TopMetal2", 6345.32, 91.28], ["TopMetal2", 7.00, 141.28], ["TopMetal2", 3176.16, 141.28], ["TopMetal2", 6345.32, 141.28], ["TopMetal2", 7.00, 191.28], ["TopMetal2", 3176.16, 191.28], ["TopMetal2", 6345.32, 191.28], ["TopMetal2", 7.00, 241.28], ["TopMetal2", 3176.16, 241.28], ["TopMetal2", 6345.32, 241.28], ["TopMetal2", 7.00, 291.28], ["TopMetal2", 3176.16, 291.28], ["TopMetal2", 6345.32, 291.28], ["TopMetal2", 7.00, 341.28], ["TopMetal2", 3176.16, 341.28], ["TopMetal2", 6345.32, 341.28], ["TopMetal2", 7.00, 391.28], ["TopMetal2", 3176.16, 391.28], ["TopMetal2", 6345.32, 391.28], ["TopMetal2", 7.00, 441.28], ["TopMetal2", 3176.16, 441.28], ["TopMetal2", 6345.32, 441.28], ["TopMetal2", 7.00, 491.28], ["TopMetal2", 3176.16, 491.28], ["TopMetal2", 6345.32, 491.28], ["TopMetal2", 7.00, 541.28], ["TopMetal2", 3176.16, 541.28], ["TopMetal2", 6345.32, 541.28], ["TopMetal2", 7.00, 591.28], ["TopMetal2", 3176.16, 591.28], ["TopMetal2", 6345.32, 591.28], ["TopMetal2", 7.00, 641.28], ["TopMetal2", 3176.16, 641.28], ["TopMetal2", 6345.32, 641.28], ["TopMetal2", 7.00, 691.28], ["TopMetal2", 3176.16, 691.28], ["TopMetal2", 6345.32, 691.28], ["TopMetal2", 7.00, 741.28], ["TopMetal2", 3176.16, 741.28], ["TopMetal2", 6345.32, 741.28], ["TopMetal2", 7.00, 791.28], ["TopMetal2", 3176.16, 791.28], ["TopMetal2", 6345.32, 791.28]]
sources.VSS = [["TopMetal2", 7.00, 16.28], ["TopMetal2", 3176.16, 16.28], ["TopMetal2", 6345.32, 16.28], ["TopMetal2", 7.00, 66.28], ["TopMetal2", 3176.16, 66.28], ["TopMetal2", 6345.32, 66.28], ["TopMetal2", 7.00, 116.28], ["TopMetal2", 3176.16, 116.28], ["TopMetal2", 6345.32, 116.28], ["TopMetal2", 7.00, 166.28], ["TopMetal2", 3176.16, 166.28], ["TopMetal2", 6345.32, 166.28], ["TopMetal2", 7.00, 216.28], ["TopMetal2", 3176.16, 216.28], ["TopMetal2", 6345.32, 216.28], ["TopMetal2", 7.00, 266.28], ["TopMetal2", 3176.16, 266.28], ["TopMetal2", 6345.32, 266.28], ["TopMetal2", 7.00, 316.28], ["TopMetal2", 3176.16, 316.28], ["TopMetal2", 6345.32, 316.28], ["TopMetal2", 7.00, 366.28], ["TopMetal2", 3176.16, 366.28], ["TopMetal2", 6345.32, 366.28], ["TopMetal2", 7.00, 416.28], ["TopMetal2", 3176.16, 416.28], ["TopMetal2", 6345.32, 416.28], ["TopMetal2", 7.00, 466.28], ["TopMetal2", 3176.16, 466.28], ["TopMetal2", 6345.32, 466.28], ["TopMetal2", 7.00, 516.28], ["TopMetal2", 3176.16, 516.28], ["TopMetal2", 6345.32, 516.28], ["TopMetal2", 7.00, 566.28], ["TopMetal2", 3176.16, 566.28], ["TopMetal2", 6345.32, 566.28], ["TopMetal2", 7.00, 616.28], ["TopMetal2", 3176.16, 616.28], ["TopMetal2", 6345.32, 616.28], ["TopMetal2", 7.00, 666.28], ["TopMetal2", 3176.16, 666.28], ["TopMetal2", 6345.32, 666.28], ["TopMetal2", 7.00, 716.28], ["TopMetal2", 3176.16, 716.28], ["TopMetal2", 6345.32, 716.28], ["TopMetal2", 7.00, 766.28], ["TopMetal2", 3176.16, 766.28], ["TopMetal2", 6345.32, 766.28]]
