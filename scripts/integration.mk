CENSUS_DIR := $(BUILD)/census

# Tables of the specification and the integration notes, read from the final database as it stands.
# These targets build nothing, so they fail where the database is missing.
.PHONY: census integration-selftest

CENSUS = python3 scripts/cell_census.py --lef $(CHECK_LEFS)

census:
	$(CENSUS) --def $(FINAL_DEF) --netlist $(NETLIST) --out $(CENSUS_DIR)

integration-selftest:
	$(call expect_failure,census,$(CENSUS) --def tests/cases/census_bad.def --netlist tests/cases/census_bad.v \
	  --out $(CHECKS_DIR)/selftest/census,clone7 (sg13g2_nand2_1) in no class)

check-selftest: integration-selftest
