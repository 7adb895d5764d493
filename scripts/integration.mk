CENSUS_DIR := $(BUILD)/census

# Tables of the specification and the integration notes, read from the final database as it stands.
# These targets build nothing, so they fail where the database is missing.
.PHONY: census pad-list clock-insertion integration-selftest

CENSUS = python3 scripts/cell_census.py --lef $(CHECK_LEFS)
PAD_LIST = python3 scripts/pad_list.py --lef $(CHECK_LEFS)

census:
	$(CENSUS) --def $(FINAL_DEF) --netlist $(NETLIST) --out $(CENSUS_DIR)

pad-list:
	$(PAD_LIST) --def $(FINAL_DEF) --out $(CENSUS_DIR)

# clock insertion and port timing at each corner, with the sign-off's parasitics where a sign-off run
# left them
INSERTION_SPEF_DIR ?= $(BUILD)/signoff/parasitics
INSERTION_RUN ?= $(PNR_RUN)
insertion_spef = $(wildcard $(INSERTION_SPEF_DIR)/$(1).spef)
CLOCK_INSERTION = python3 scripts/clock_insertion.py --runner "$(INSERTION_RUN)" --script scripts/clock_insertion.tcl \
  --rc $(SET_RC_TCL)

clock-insertion:
	$(CLOCK_INSERTION) --db $(FINAL).odb --corner slow "$(LIBS_SLOW)" "$(call insertion_spef,slow_1p08V_125C)" \
	  --corner typical "$(LIBS_TYPICAL)" "$(call insertion_spef,typ_1p20V_25C)" \
	  --corner fast "$(LIBS_FAST)" "$(call insertion_spef,fast_1p32V_m40C)" \
	  --mode func $(SDC_FUNC) --mode scan $(SDC_SCAN) --port-clocks spi_cs_n \
	  --work $(CENSUS_DIR)/insertion --out $(CENSUS_DIR)

integration-selftest:
	$(call expect_failure,census,$(CENSUS) --def tests/cases/census_bad.def --netlist tests/cases/census_bad.v \
	  --out $(CHECKS_DIR)/selftest/census,clone7 (sg13g2_nand2_1) in no class)
	$(call expect_failure,pad-list,$(PAD_LIST) --def tests/cases/census_bad.def \
	  --out $(CHECKS_DIR)/selftest/pads,u_pad_n15_clk.u_cell has no bond pad)
	$(call expect_failure,clock-insertion,$(CLOCK_INSERTION) --def tests/cases/clock_bad.def --lef $(CHECK_LEFS) \
	  --corner slow "$(LIBS_SLOW)" "" --mode func tests/cases/insertion_bad.sdc \
	  --work $(CHECKS_DIR)/selftest/insertion --out $(CHECKS_DIR)/selftest/insertion,has no arrival of clk)

check-selftest: integration-selftest
