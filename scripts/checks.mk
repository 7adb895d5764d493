CHECKS_DIR := $(BUILD)/checks

# Views of the last layout stage. The layout stages set these once the clock tree, routing and
# finishing exist; until then the checks run on the placed design.
FINAL_NETLIST ?= $(PLACED_NETLIST)
FINAL_DEF ?= $(PLACED_DEF)
FINAL_GDS ?=
CTS_DB ?= $(PNR_DIR)/4_place.odb

CHECK_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
CHECK_LAYER_MAP = $(PLATFORM_DIR)/sg13g2.map

# kit views by corner: cells, pads, memories
corner_libs = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_$(2).lib \
  $(foreach macro,$(SRAM_MACROS),$(KIT_LIBS)/sg13g2_sram/lib/$(macro)_$(3).lib)
LIBS_SLOW = $(call corner_libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)
LIBS_TYPICAL = $(call corner_libs,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C)
LIBS_FAST = $(call corner_libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)

# Simulation models. The cell models are the kit's with 0.1 ns from clock to Q in every register
# and latch, so that a register behind a deeper branch of the clock tree never samples a value
# launched at the same edge.
KIT_VERILOG = $(KIT_LIBS)/sg13g2_stdcell/verilog
MEMORY_VERILOG = $(KIT_LIBS)/sg13g2_sram/verilog
CELL_MODELS := $(CHECKS_DIR)/models/sg13g2_stdcell.v
MEMORY_CORES = $(MEMORY_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(MEMORY_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SIM_MODELS = $(KIT_VERILOG)/sg13g2_udp.v $(CELL_MODELS) $(KIT_LIBS)/sg13g2_io/verilog/sg13g2_io.v $(MEMORY_CORES) \
  $(foreach macro,$(SRAM_MACROS),$(MEMORY_VERILOG)/$(macro).v)
CHECK_SIM = $(SIM_RUN) +define+FUNCTIONAL

$(CELL_MODELS): $(KIT_VERILOG)/sg13g2_stdcell.v
	@mkdir -p $(@D)
	sed -E 's/^(\s*)(buf|not)(\s*)\((Q|Q_N)\s*,/\1\2 #(0.1)\3(\4,/' $< > $@.next
	@test "$$(grep -c '#(0.1)' $@.next)" -gt 0 || { echo "no register outputs found in $<"; exit 1; }
	mv $@.next $@

# the bad memory: the kit's channel memory model renamed, under a wrapper with a stuck bit
STUCK_MEMORY := $(CHECKS_DIR)/models/RM_IHPSG13_1P_512x32_c2_bm_bist_kit.v
BAD_SIM_MODELS = $(filter-out %/RM_IHPSG13_1P_512x32_c2_bm_bist.v,$(SIM_MODELS)) $(STUCK_MEMORY) \
  tests/cases/bist_stuck_bit.v

$(STUCK_MEMORY): $(MEMORY_VERILOG)/RM_IHPSG13_1P_512x32_c2_bm_bist.v
	@mkdir -p $(@D)
	sed 's/^module RM_IHPSG13_1P_512x32_c2_bm_bist (/module RM_IHPSG13_1P_512x32_c2_bm_bist_kit (/' $< > $@.next
	@grep -q '^module RM_IHPSG13_1P_512x32_c2_bm_bist_kit (' $@.next || { echo "no module renamed in $<"; exit 1; }
	mv $@.next $@

# command lines of the checks, also run on their bad cases
SCAN_CHECK = python3 scripts/check_scan.py --liberty $(LIBS_SLOW) --models $(SIM_MODELS) \
  --bench scripts/check_scan_tb.sv --simulator "$(CHECK_SIM)"
RESET4_CHECK = python3 scripts/check_reset4.py --design design.json --bench scripts/check_reset4_tb.sv \
  --simulator "$(CHECK_SIM)"
BIST_CHECK = python3 scripts/check_bist.py --bench scripts/check_bist_tb.sv --simulator "$(CHECK_SIM)"
PERMIT_CHECK = python3 scripts/check_permits.py --liberty $(LIBS_SLOW) --lef $(CHECK_LEFS) \
  --through 'u_core.u_permit.over_a_q*' 'u_core.u_permit.over_b_q*' \
  --common 'u_pad_n08_rst_n.u_cell' 'u_pad_n01_test_mode.u_cell' 'u_core.u_core_reset_sync.*'
UTILIZATION_CHECK = python3 scripts/check_utilization.py --lef $(CHECK_LEFS)
DECAP_CHECK = python3 scripts/check_decap.py --lef $(CHECK_LEFS)
SPARE_CHECK = python3 scripts/check_spares.py --lef $(CHECK_LEFS)
TM2_CHECK = $${PYTHON_EXE:?PYTHON_EXE names no Python with the klayout module} scripts/check_tm2.py \
  --lef $(CHECK_LEFS) --map $(CHECK_LAYER_MAP)
CLOCK_CHECK = python3 scripts/check_clock.py --runner "$(PNR_RUN)" --script scripts/check_clock.tcl \
  --corner slow "$(LIBS_SLOW)" --corner typical "$(LIBS_TYPICAL)" --corner fast "$(LIBS_FAST)" --rc $(SET_RC_TCL)

.PHONY: check-eco-xor checks check-scan check-reset4 check-bist check-permits check-utilization check-decap check-spares \
  check-tm2 check-clock check-selftest
checks: check-scan check-reset4 check-bist check-permits check-utilization check-decap check-spares check-tm2 \
  check-clock

check-scan: $(FINAL_NETLIST) $(CELL_MODELS)
	$(SCAN_CHECK) --netlist $(FINAL_NETLIST) --work $(CHECKS_DIR)/scan

check-reset4: $(CELL_MODELS)
	$(RESET4_CHECK) --models $(SIM_MODELS) --work $(CHECKS_DIR)/reset4

check-bist: $(FINAL_NETLIST) $(CELL_MODELS)
	$(BIST_CHECK) --netlist $(FINAL_NETLIST) --models $(SIM_MODELS) --work $(CHECKS_DIR)/bist

check-permits: $(FINAL_NETLIST) $(FINAL_DEF)
	$(PERMIT_CHECK) --netlist $(FINAL_NETLIST) --def $(FINAL_DEF)

check-utilization: $(FINAL_DEF)
	$(UTILIZATION_CHECK) --def $(FINAL_DEF)

check-decap: $(FINAL_DEF)
	$(DECAP_CHECK) --def $(FINAL_DEF)

check-spares: $(FINAL_DEF)
	$(SPARE_CHECK) --def $(FINAL_DEF)

check-tm2: $(or $(FINAL_GDS),$(FINAL_DEF))
	$(TM2_CHECK) --layout $<

XOR_CHECK = klayout -zz -rd threads=4 -r scripts/xor_base.py

# base layers of the ECO's GDS against the frozen database's
check-eco-xor: $(FINAL_GDS) $(ECO_PNR)/7_final.gds
	@mkdir -p $(CHECKS_DIR)
	$(XOR_CHECK) -rd frozen=$(FINAL_GDS) -rd eco=$(ECO_PNR)/7_final.gds -rd report=$(CHECKS_DIR)/eco_xor.txt

check-eco-permits: $(ECO_PNR)/7_final.v $(ECO_PNR)/7_final.def
	$(PERMIT_CHECK) --netlist $(ECO_PNR)/7_final.v --def $(ECO_PNR)/7_final.def

# the final database is timed with the parasitics extracted for the hand-off views
CLOCK_SPEFS := $(foreach corner,slow typ fast,$(VIEWS_DIR)/$(TOP)_$(corner).spef)

check-clock: $(CTS_DB) $(CLOCK_SPEFS)
	$(CLOCK_CHECK) --db $(CTS_DB) --mode func $(SDC_FUNC) --mode bist $(SDC_BIST) --mode scan $(SDC_SCAN) \
	  --skew-modes func bist --work $(CHECKS_DIR)/clock --spef slow $(word 1,$(CLOCK_SPEFS)) \
	  --spef typical $(word 2,$(CLOCK_SPEFS)) --spef fast $(word 3,$(CLOCK_SPEFS))

# Every check must fail on its bad case, and on each fault that the case was made for.
define expect_failure
	@mkdir -p $(CHECKS_DIR)/selftest
	@if $(2) > $(CHECKS_DIR)/selftest/$(1).log 2>&1; then \
	  cat $(CHECKS_DIR)/selftest/$(1).log; echo "$(1): the bad case passed"; exit 1; fi
	@faults='$(3)'; IFS=';'; for fault in $$faults; do grep -q -- "$$fault" $(CHECKS_DIR)/selftest/$(1).log || { \
	  cat $(CHECKS_DIR)/selftest/$(1).log; echo "$(1): the bad case failed, but not on '$$fault'"; exit 1; }; done
	@echo "$(1): the bad case fails as it must ($(3))"
endef

check-selftest: $(CELL_MODELS) $(STUCK_MEMORY) $(PLACED_NETLIST)
	$(call expect_failure,check-scan,$(SCAN_CHECK) --netlist tests/cases/scan_bad.v \
	  --work $(CHECKS_DIR)/selftest/scan,chain 1 off)
	$(call expect_failure,check-reset4,$(RESET4_CHECK) --sources tests/cases/reset4_bad.sv --models $(SIM_MODELS) \
	  --work $(CHECKS_DIR)/selftest/reset4,permit_a unknown)
	$(call expect_failure,check-bist,$(BIST_CHECK) --netlist $(PLACED_NETLIST) --models $(BAD_SIM_MODELS) \
	  --work $(CHECKS_DIR)/selftest/bist,BIST fails)
	$(call expect_failure,check-permits,$(PERMIT_CHECK) --netlist tests/cases/permits_bad.v \
	  --def tests/cases/layout_bad.def,gates in both cones;um apart)
	$(call expect_failure,check-utilization,$(UTILIZATION_CHECK) --def tests/cases/layout_bad.def,target 52 %)
	$(call expect_failure,check-decap,$(DECAP_CHECK) --def tests/cases/layout_bad.def,decap covers 0.0 %)
	$(call expect_failure,check-spares,$(SPARE_CHECK) --def tests/cases/layout_bad.def,from a group)
	$(call expect_failure,check-spares-used,$(SPARE_CHECK) --def tests/cases/spares_used_bad.def,spare_0_0 used by an ECO;u_core.near_inverter;from a group)
	$(call expect_failure,check-tm2,$(TM2_CHECK) --layout tests/cases/layout_bad.def,under 5 um where)
	@mkdir -p $(CHECKS_DIR)/selftest/xor && klayout -zz -rd out=$(CHECKS_DIR)/selftest/xor -r tests/cases/xor_bad.py
	$(call expect_failure,check-eco-xor,$(XOR_CHECK) -rd frozen=$(CHECKS_DIR)/selftest/xor/frozen.gds \
	  -rd eco=$(CHECKS_DIR)/selftest/xor/eco.gds -rd report=$(CHECKS_DIR)/selftest/xor/report.txt,1 of 1 base layers)
	$(call expect_failure,check-clock,$(CLOCK_CHECK) --def tests/cases/clock_bad.def --lef $(CHECK_LEFS) \
	  --mode func tests/cases/clock_bad.sdc --memories 0 --work $(CHECKS_DIR)/selftest/clock,insertion;skew;over the SDC)
