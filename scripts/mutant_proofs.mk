# equivalence proofs of surviving mutants, and one caught mutant that must differ

MUTANT_PROOF_DIR := $(BUILD)/mutant_proofs
MUTANT_SOURCES := $(filter-out rtl/$(TOP).sv,$(RTL))
MUTANT_THREADS := 3
MUTANT_BUDGET_S ?= 900
MUTANT_CORE_CLOCKS := clk,fe_a_clk,fe_b_clk,spi_sclk

# patch in tests/cases, unit and its parameters, clocks, expected result
# Release 2.0's survivors 7 (the DRAIN decode) and 28 (a staged bound's gate enable); release 1.x's
# survivor 27 (the scan-out gate) is caught by release 2.0's benches. Survivor 2 (the cascade
# engine's slot_on_q without its reset) differs at blm_cascade's ports, where no clear pass need
# follow a reset, so it has no proof here.
MUTANT_CASES := \
	mutant_08_drain_state/blm_slot_timer/clk/equal \
	caught_102_drain_done/blm_slot_timer/clk/differ \
	mutant_02_bound_enable/blm_core/$(MUTANT_CORE_CLOCKS)/equal

.PHONY: mutant-proofs
mutant-proofs:
	@mkdir -p $(MUTANT_PROOF_DIR)
	@status=0; \
	for case in $(MUTANT_CASES); do \
	  IFS=/ read -r name unit clocks expected <<< "$$case"; \
	  start=$$(date +%s); \
	  EQUIV_THREADS=$(MUTANT_THREADS) MUTANT_BUDGET_S=$(MUTANT_BUDGET_S) $(MUTANT_EQUIV_RUN) tests/cases/$$name.patch \
	    $$unit $$clocks $(MUTANT_PROOF_DIR)/$$name $(MUTANT_SOURCES) > $(MUTANT_PROOF_DIR)/$$name.log 2>&1 \
	    && result=0 || result=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  case $$expected/$$result in \
	    equal/0) verdict="PASS proved equal at the ports of $$unit" ;; \
	    equal/1) verdict="FAIL differs at the ports of $$unit"; status=1 ;; \
	    equal/*) verdict="FAIL undecided or not run"; status=1 ;; \
	    differ/1) verdict="PASS differs, as it must" ;; \
	    differ/*) verdict="FAIL not shown to differ"; status=1 ;; \
	  esac; \
	  echo "mutant-proofs: $$name $$verdict ($$seconds s, $(MUTANT_PROOF_DIR)/$$name.log)"; \
	done; \
	exit $$status
