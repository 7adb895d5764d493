# Checks of the clock gates. gate-equiv proves listed units equal to release 1.1's with each gate
# taken as an enable, and the bad case, a narrowed enable, must differ. gate-wrong-enable runs the
# bench on each wrong-enable patch, which must fail on an assertion of the RTL.
GATE_EQUIV_DIR ?= $(BUILD)/gate_equiv
GATE_EQUIV_UNITS := tests/cases/gate_equiv_units.txt
RELEASE_1_1 := 943b643
# later functional changes of the RTL, applied to release 1.1's before the gates are compared
RELEASE_1_1_CHANGES := 749e6a8 0173317 39d144a
RELEASE_1_1_PATCH := eco/release_1_1.patch
GATE_EQUIV_BUDGET_S ?= 600

.PHONY: gate-equiv release-1-1-patch
gate-equiv: EQUIV_THREADS = 4
gate-equiv:
	python3 scripts/gate_equiv.py --design design.json --units $(GATE_EQUIV_UNITS) --release-patch $(RELEASE_1_1_PATCH) \
	  --bad-patch tests/cases/equiv_narrow_enable.patch --prover "$(GATE_EQUIV_RUN)" --threads $(EQUIV_THREADS) \
	  --budget $(GATE_EQUIV_BUDGET_S) --work $(GATE_EQUIV_DIR)

# written from git, so run it in a checkout, after the RTL has been committed
release-1-1-patch:
	scripts/release_patch.sh $(RELEASE_1_1) 1.1 $(RELEASE_1_1_CHANGES) > $(RELEASE_1_1_PATCH).next
	mv $(RELEASE_1_1_PATCH).next $(RELEASE_1_1_PATCH)

# The RTL engineers' patches, and one that breaks a port check of the lane, which must fire too.
GATE_WRONG_ENABLE_DIR ?= $(BUILD)/gate_wrong_enable
GATE_WRONG_PATCHES = $(sort $(wildcard tests/cases/gate_*_wrong.patch)) tests/cases/lane_port_check_wrong.patch
GATE_WRONG_ENABLE = python3 scripts/gate_wrong_enable.py --design design.json --signoff $(SIGNOFF_CONFIG) \
  --models $(SIM_MODELS) --simulator "$(CHECK_SIM)" --jobs 2

.PHONY: gate-wrong-enable
gate-wrong-enable: SIM_THREADS = 2
gate-wrong-enable: $(CELL_MODELS)
	$(GATE_WRONG_ENABLE) --patches $(GATE_WRONG_PATCHES) --work $(GATE_WRONG_ENABLE_DIR)

# bad inputs, on each of which the check must fail: a weakened assertion that never fires, a patch
# that breaks the build, and one that does not apply
GATE_WRONG_BAD_CASES := wrong_enable_quiet/passes wrong_enable_broken/not.on.an.assertion wrong_enable_stale/does.not.apply

.PHONY: gate-wrong-enable-selftest
gate-wrong-enable-selftest: SIM_THREADS = 2
gate-wrong-enable-selftest: $(CELL_MODELS)
	@mkdir -p $(GATE_WRONG_ENABLE_DIR)/selftest
	@status=0; \
	for case in $(GATE_WRONG_BAD_CASES); do \
	  name=$${case%%/*}; reason=$${case#*/}; reason=$${reason//./ }; \
	  if $(GATE_WRONG_ENABLE) --patches tests/cases/$$name.patch --work $(GATE_WRONG_ENABLE_DIR)/selftest \
	    > $(GATE_WRONG_ENABLE_DIR)/selftest/$$name.log 2>&1; then \
	    echo "gate-wrong-enable-selftest: $$name passed the check"; status=1; \
	  elif ! grep -q "FAIL .*$$reason" $(GATE_WRONG_ENABLE_DIR)/selftest/$$name.log; then \
	    cat $(GATE_WRONG_ENABLE_DIR)/selftest/$$name.log; echo "gate-wrong-enable-selftest: $$name failed, but not as: $$reason"; status=1; \
	  else \
	    echo "gate-wrong-enable-selftest: $$name fails as it must: $$(grep -o "FAIL .*$$reason" $(GATE_WRONG_ENABLE_DIR)/selftest/$$name.log)"; \
	  fi; \
	done; \
	exit $$status
