# Team tool commands; every other make file uses only these variables
SYNTH      ?= gatesyn
PNR        ?= laypnr
SIM        ?= poppy
EQUIV      ?= eqcheck

# Hooks that hold the router's own commands, sourced by every layout script
PNR_HOOKS  ?= $(CURDIR)/tools/pnr_hooks.tcl
export PNR_HOOKS

# Synthesis and place-and-route command lines
SYNTH_RUN   = $(SYNTH)
PNR_RUN     = $(PNR) -no_init -exit
SIM_RUN     = $(SIM) sim
EQUIV_RUN   = $(EQUIV) --config

# Every team tool present
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
