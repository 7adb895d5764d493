CENSUS_DIR := $(BUILD)/census

# Tables of the specification and the integration notes, read from the final database as it stands.
# These targets build nothing, so they fail where the database is missing.
.PHONY: census pad-list integration-selftest

CENSUS = python3 scripts/cell_census.py --lef $(CHECK_LEFS)
PAD_LIST = python3 scripts/pad_list.py --lef $(CHECK_LEFS)

census:
	$(CENSUS) --def $(FINAL_DEF) --netlist $(NETLIST) --out $(CENSUS_DIR)

pad-list:
	$(PAD_LIST) --def $(FINAL_DEF) --out $(CENSUS_DIR)

integration-selftest:
	$(call expect_failure,census,$(CENSUS) --def tests/cases/census_bad.def --netlist tests/cases/census_bad.v \
	  --out $(CHECKS_DIR)/selftest/census,clone7 (sg13g2_nand2_1) in no class)
	$(call expect_failure,pad-list,$(PAD_LIST) --def tests/cases/census_bad.def \
	  --out $(CHECKS_DIR)/selftest/pads,u_pad_n15_clk.u_cell has no bond pad)

check-selftest: integration-selftest
