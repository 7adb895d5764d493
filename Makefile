SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

TOP := outwash_blm
BUILD := build
SIGNOFF_CONFIG := signoff/$(TOP).toml
# the settings that both databases share: memories, modes, corners, power
SIGNOFF_LAYOUT := signoff/$(TOP)_layout.toml
SIGNOFF_CORES ?= 8
# --record renews runs/signoff.csv from a whole run
SIGNOFF_FLAGS ?=

include tools/tools.mk

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC := constraints/func.sdc
SDC_SCAN := constraints/scan.sdc
SDC_BIST := constraints/bist.sdc

.PHONY: all synth equiv-synth equiv-placed signoff signoff-ci model-check early early-synth test clean FORCE
.DEFAULT_GOAL := all

# A stage depends on a stamp that holds a hash of its inputs' content. The stamp is
# rewritten only when that hash changes, so dates alone never redo a stage.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

FORCE:

# synthesis
SYN_DIR := $(BUILD)/syn
NETLIST := $(SYN_DIR)/$(TOP).v

$(SYN_DIR)/inputs.sha: $(RTL) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(call content_stamp,$(RTL) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_VERSION))

$(NETLIST): $(SYN_DIR)/inputs.sha
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_RUN) $(SYN_DIR) $(SDC_FUNC) $(RTL) > $(SYN_DIR)/synth.log 2>&1 || { tail -30 $(SYN_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYN_DIR)/synth.log || true
	@cat $(SYN_DIR)/cells.txt

synth: $(NETLIST)

# layout stages
include flow/flow.mk
include flow/eco.mk
include scripts/checks.mk
include scripts/reports.mk
include scripts/integration.mk
include scripts/test_mode_exit.mk
include scripts/spi_answer_order.mk
include scripts/mutant_proofs.mk
include scripts/workload_events.mk
include scripts/gate_checks.mk
include scripts/gate_equiv_open.mk
include scripts/extra_drc.mk
include scripts/gate_cosim.mk

all: synth $(SIGNOFF_INPUTS)

# equivalence of the synthesized and the placed netlists against the RTL
$(SYN_DIR)/equiv.sha: $(NETLIST) FORCE
	$(call content_stamp,$(NETLIST) $(RTL) $(EQUIV_SCRIPT),$(EQUIV_VERSION))

$(SYN_DIR)/equiv.pass: $(SYN_DIR)/equiv.sha
	$(EQUIV_RUN) $(NETLIST) $(SYN_DIR)/stages $(SYN_DIR)/equiv $(RTL)
	touch $@

equiv-synth: $(SYN_DIR)/equiv.pass

$(PNR_DIR)/equiv.sha: $(PLACED_NETLIST) FORCE
	$(call content_stamp,$(PLACED_NETLIST) $(RTL) $(EQUIV_SCRIPT),$(EQUIV_VERSION))

$(PNR_DIR)/equiv.pass: $(PNR_DIR)/equiv.sha
	$(EQUIV_RUN) $(PLACED_NETLIST) $(SYN_DIR)/stages $(PNR_DIR)/equiv $(RTL)
	touch $@

equiv-placed: $(PNR_DIR)/equiv.pass

# Equivalence of the final netlist with the RTL, test_mode free. The sign-off's own check holds
# test_mode at 0, where the test-mode exit's change of release 1.1 is never selected, so here the
# netlist must also differ from release 1.0's RTL, which eco/release_1_0.patch makes of a copy.
FINAL_EQUIV_DIR := $(BUILD)/equiv_final
RELEASE_1_0_RTL := $(FINAL_EQUIV_DIR)/release_1_0_rtl

$(RELEASE_1_0_RTL)/.patched: $(RTL) $(SDC_SCAN) eco/release_1_0.patch
	rm -rf $(@D) && mkdir -p $(@D)
	cp --parents -t $(@D) $(RTL) $(SDC_SCAN)
	patch -p1 -s -d $(@D) < eco/release_1_0.patch
	touch $@

equiv-final: $(FINAL_NETLIST) $(NETLIST) $(RELEASE_1_0_RTL)/.patched
	@mkdir -p $(FINAL_EQUIV_DIR)
	$(EQUIV_RUN) $(FINAL_NETLIST) $(SYN_DIR)/stages $(FINAL_EQUIV_DIR)/final $(RTL)
	@if $(EQUIV_RUN) $(FINAL_NETLIST) $(SYN_DIR)/stages $(FINAL_EQUIV_DIR)/release_1_0 \
	  $(addprefix $(RELEASE_1_0_RTL)/,$(RTL)) > $(FINAL_EQUIV_DIR)/release_1_0.log 2>&1; then \
	  cat $(FINAL_EQUIV_DIR)/release_1_0.log; echo "equiv-final: the netlist passed against release 1.0's RTL"; exit 1; fi
	@grep -q 'difference' $(FINAL_EQUIV_DIR)/release_1_0/equiv.log && ! grep -q 'No difference' $(FINAL_EQUIV_DIR)/release_1_0/equiv.log \
	  || { cat $(FINAL_EQUIV_DIR)/release_1_0.log; echo "equiv-final: release 1.0's RTL failed without a difference"; exit 1; }
	@echo "equiv-final: the netlist differs from release 1.0's RTL, as it must"

.PHONY: equiv-final

# sign-off
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_DEF) --out $(BUILD)/signoff_early

early-synth: $(NETLIST)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(NETLIST) --out $(BUILD)/signoff_early_synth

# The hand-off views come first, since both sign-off runs compare the committed views with them. Then
# the command's verdict, the project's own scripts and the ECO's; all of them always run.
signoff: $(NETLIST) $(SIGNOFF_INPUTS)
	status=0; \
	$(MAKE) -k views check-liberty || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff || status=1; \
	$(MAKE) -k checks equiv-final || status=1; \
	$(MAKE) eco-signoff || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

# reference model: its own cases, and the testbench cases against a fresh generation, which must
# also fail on a changed copy
model-check:
	python3 model/blm_model.py --selftest
	python3 model/check_cases.py
	@rm -rf $(BUILD)/model_bad && mkdir -p $(BUILD)/model_bad && cp tests/cases/*.hex $(BUILD)/model_bad/
	@first=$$(ls $(BUILD)/model_bad/*_stream.hex | head -1); sed -i '1s/^./x/' $$first
	@if python3 model/check_cases.py --cases $(BUILD)/model_bad > $(BUILD)/model_bad.log 2>&1; then \
	  cat $(BUILD)/model_bad.log; echo "model-check: a changed case passed"; exit 1; fi
	@echo "model-check: a changed case fails as it must"

# continuous integration
test: signoff-ci model-check workload-events test-mode-exit gate-equiv gate-equiv-open gate-wrong-enable \
  gate-wrong-enable-selftest gate-cosim spi-answer-order \
  equiv-placed early check-floorplan check-selftest

clean:
	rm -rf $(BUILD)/syn $(BUILD)/signoff $(BUILD)/signoff_ci $(BUILD)/signoff_early $(BUILD)/signoff_early_synth
