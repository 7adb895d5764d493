# tool commands, included by the top Makefile

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# versions the flow was brought up with
SYNTH_VERSION := 0.19.0
PNR_VERSION := 0.25.0
SIM_VERSION := 2026-12-14
EQUIV_VERSION := 0.14.0

SYNTH_THREADS ?= 8
PNR_THREADS ?= 8
EQUIV_THREADS ?= 8
SIM_THREADS ?= 4

# synthesis: the script takes the output folder, the constraints and the sources
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# layout: a Tcl script with OpenROAD's commands, and the tool's own steps in a file of hooks
PNR_RUN = $(PNR_TOOL) -no_init -no_splash -exit -threads $(PNR_THREADS)
export PNR_HOOKS := tools/pnr_hooks.tcl

# equivalence of a netlist against the RTL
EQUIV_SCRIPT := tools/equiv.sh
EQUIV_RUN = EQUIV_THREADS=$(EQUIV_THREADS) $(EQUIV_SCRIPT)

# simulation of a file list
SIM_RUN = $(SIM_TOOL) sim --threads $(SIM_THREADS)

# Switching activity of a run as SAIF, counted from a time in ps. A run cut at its end time exits 1
# with no message, so its caller judges the log and the SAIF's duration instead.
SIM_ACTIVITY = --activity {saif} --activity-from {from_ps}
SIM_UNTIL = -timeout {to_ps}

.PHONY: tool-versions
tool-versions:
	@$(SYNTH_TOOL) --version | grep -q '^$(SYNTH_TOOL) $(SYNTH_VERSION) ' || { echo "$(SYNTH_TOOL): expected $(SYNTH_VERSION), found: `$(SYNTH_TOOL) --version`"; exit 1; }
	@$(PNR_TOOL) -version | grep -q '^$(PNR_VERSION) ' || { echo "$(PNR_TOOL): expected $(PNR_VERSION), found: `$(PNR_TOOL) -version`"; exit 1; }
	@$(SIM_TOOL) --version | grep -q '^$(SIM_TOOL) $(SIM_VERSION) ' || { echo "$(SIM_TOOL): expected $(SIM_VERSION), found: `$(SIM_TOOL) --version`"; exit 1; }
	@$(EQUIV_TOOL) --version | grep -q '^$(EQUIV_TOOL) $(EQUIV_VERSION) ' || { echo "$(EQUIV_TOOL): expected $(EQUIV_VERSION), found: `$(EQUIV_TOOL) --version`"; exit 1; }
	@echo "tools: $(SYNTH_TOOL) $(SYNTH_VERSION), $(PNR_TOOL) $(PNR_VERSION), $(SIM_TOOL) $(SIM_VERSION), $(EQUIV_TOOL) $(EQUIV_VERSION)"

# equivalence of a patched copy of the RTL with the RTL, unit by unit, from a reset
MUTANT_EQUIV_SCRIPT := tools/mutant_equiv.sh
MUTANT_EQUIV_RUN = $(MUTANT_EQUIV_SCRIPT)

# equivalence of a unit of the RTL with a release's, clock gates taken as enables and test_enable low
GATE_EQUIV_SCRIPT := tools/gate_equiv.sh
GATE_EQUIV_RUN = $(GATE_EQUIV_SCRIPT)
