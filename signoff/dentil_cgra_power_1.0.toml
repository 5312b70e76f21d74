# Power of the top at outline 1.0 (6,920.16 x 801.36 um), written by hand for release 1.0;
# make OUTLINE=1.0 power-sources gives the same points within 0.16 um.
[power]
# Supply feed points: each TopMetal2 stripe at its two ends and its middle, as the integration
# notes ask of the chip. Fed along their whole length instead, the stripes' own drop would be left
# out of the figure.
# Each tile's power from the tile's own sign-off run (power_mw, runs/signoff.csv). Without it the
# top's power run gave the tile instances 0 W, and its IR check drew only the top's own cells.
macro_mw.dentil_tile = 24.74
sources.VDD = [["TopMetal2", 7.00, 41.28], ["TopMetal2", 3460.08, 41.28], ["TopMetal2", 6913.00, 41.28], ["TopMetal2", 7.00, 91.28], ["TopMetal2", 3460.08, 91.28], ["TopMetal2", 6913.00, 91.28], ["TopMetal2", 7.00, 141.28], ["TopMetal2", 3460.08, 141.28], ["TopMetal2", 6913.00, 141.28], ["TopMetal2", 7.00, 191.28], ["TopMetal2", 3460.08, 191.28], ["TopMetal2", 6913.00, 191.28], ["TopMetal2", 7.00, 241.28], ["TopMetal2", 3460.08, 241.28], ["TopMetal2", 6913.00, 241.28], ["TopMetal2", 7.00, 291.28], ["TopMetal2", 3460.08, 291.28], ["TopMetal2", 6913.00, 291.28], ["TopMetal2", 7.00, 341.28], ["TopMetal2", 3460.08, 341.28], ["TopMetal2", 6913.00, 341.28], ["TopMetal2", 7.00, 391.28], ["TopMetal2", 3460.08, 391.28], ["TopMetal2", 6913.00, 391.28], ["TopMetal2", 7.00, 441.28], ["TopMetal2", 3460.08, 441.28], ["TopMetal2", 6913.00, 441.28], ["TopMetal2", 7.00, 491.28], ["TopMetal2", 3460.08, 491.28], ["TopMetal2", 6913.00, 491.28], ["TopMetal2", 7.00, 541.28], ["TopMetal2", 3460.08, 541.28], ["TopMetal2", 6913.00, 541.28], ["TopMetal2", 7.00, 591.28], ["TopMetal2", 3460.08, 591.28], ["TopMetal2", 6913.00, 591.28], ["TopMetal2", 7.00, 641.28], ["TopMetal2", 3460.08, 641.28], ["TopMetal2", 6913.00, 641.28], ["TopMetal2", 7.00, 691.28], ["TopMetal2", 3460.08, 691.28], ["TopMetal2", 6913.00, 691.28], ["TopMetal2", 7.00, 741.28], ["TopMetal2", 3460.08, 741.28], ["TopMetal2", 6913.00, 741.28], ["TopMetal2", 7.00, 791.28], ["TopMetal2", 3460.08, 791.28], ["TopMetal2", 6913.00, 791.28]]
sources.VSS = [["TopMetal2", 7.00, 16.28], ["TopMetal2", 3460.08, 16.28], ["TopMetal2", 6913.00, 16.28], ["TopMetal2", 7.00, 66.28], ["TopMetal2", 3460.08, 66.28], ["TopMetal2", 6913.00, 66.28], ["TopMetal2", 7.00, 116.28], ["TopMetal2", 3460.08, 116.28], ["TopMetal2", 6913.00, 116.28], ["TopMetal2", 7.00, 166.28], ["TopMetal2", 3460.08, 166.28], ["TopMetal2", 6913.00, 166.28], ["TopMetal2", 7.00, 216.28], ["TopMetal2", 3460.08, 216.28], ["TopMetal2", 6913.00, 216.28], ["TopMetal2", 7.00, 266.28], ["TopMetal2", 3460.08, 266.28], ["TopMetal2", 6913.00, 266.28], ["TopMetal2", 7.00, 316.28], ["TopMetal2", 3460.08, 316.28], ["TopMetal2", 6913.00, 316.28], ["TopMetal2", 7.00, 366.28], ["TopMetal2", 3460.08, 366.28], ["TopMetal2", 6913.00, 366.28], ["TopMetal2", 7.00, 416.28], ["TopMetal2", 3460.08, 416.28], ["TopMetal2", 6913.00, 416.28], ["TopMetal2", 7.00, 466.28], ["TopMetal2", 3460.08, 466.28], ["TopMetal2", 6913.00, 466.28], ["TopMetal2", 7.00, 516.28], ["TopMetal2", 3460.08, 516.28], ["TopMetal2", 6913.00, 516.28], ["TopMetal2", 7.00, 566.28], ["TopMetal2", 3460.08, 566.28], ["TopMetal2", 6913.00, 566.28], ["TopMetal2", 7.00, 616.28], ["TopMetal2", 3460.08, 616.28], ["TopMetal2", 6913.00, 616.28], ["TopMetal2", 7.00, 666.28], ["TopMetal2", 3460.08, 666.28], ["TopMetal2", 6913.00, 666.28], ["TopMetal2", 7.00, 716.28], ["TopMetal2", 3460.08, 716.28], ["TopMetal2", 6913.00, 716.28], ["TopMetal2", 7.00, 766.28], ["TopMetal2", 3460.08, 766.28], ["TopMetal2", 6913.00, 766.28]]

