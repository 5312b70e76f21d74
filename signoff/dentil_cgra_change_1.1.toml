# Top at outline 1.1: the routed top as the flow leaves it, without the FAULT_HISTORY ECO, which only
# outline 1.2 carries (release 1.4)
# Sign-off of this outline from main compares the layout with rtl/, which holds release 1.4's RTL, so
# its rtl check fails; release 1.1 is signed off from its own commit.
[files]
synth = "$levels/top/synth/dentil_cgra.v"
def = "$levels/top/10_final.def"
gds = "$levels/top/10_final.gds"
