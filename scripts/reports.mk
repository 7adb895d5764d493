# Reports on the final database with the parasitics of a whole sign-off run. They read the layout as
# it stands and never remake it, so the layout files are no prerequisites here.
SIGNOFF_OUT ?= $(BUILD)/signoff
REPORT_THREADS ?= 3
REPORT_RUNNER = openroad -no_splash -no_init -exit -threads

# The sign-off times with the flow platform's cell and memory views where it has them, so the reports
# take the same, and the kit's pad views.
report_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_$(2).lib \
  $(foreach macro,$(SRAM_MACROS),$(call platform_or_kit,lib,$(macro)_$(3).lib))
REPORT_LIBS_SLOW = $(call report_libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)
REPORT_LIBS_TYPICAL = $(call report_libs,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C)
REPORT_LIBS_FAST = $(call report_libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)

# power over the workload run: the sign-off window, the whole run and slices of it
POWER_DIR := $(BUILD)/power
POWER_SLICE_NS ?= 10000
POWER_FINE_NS ?= 1000
POWER_JOBS ?= 4

.PHONY: power-report power-peak path-report
power-report: SIM_THREADS = 1
power-report: $(CELL_MODELS)
	python3 scripts/power_slices.py --design design.json --signoff $(SIGNOFF_LAYOUT) --netlist $(FINAL_NETLIST) --def $(FINAL_DEF) \
	  --spef $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef --libs $(REPORT_LIBS_TYPICAL) --lef $(CHECK_LEFS) \
	  --sdc $(SDC_FUNC) --models $(SIM_MODELS) --simulator "$(CHECK_SIM)" --activity "$(SIM_ACTIVITY)" \
	  --until "$(SIM_UNTIL)" --runner "$(REPORT_RUNNER) $(REPORT_THREADS)" --script scripts/power_report.tcl \
	  --slice-ns $(POWER_SLICE_NS) --fine-ns $(POWER_FINE_NS) --jobs $(POWER_JOBS) --work $(POWER_DIR)

# A power estimate of a stage before routing (the clock tree's by default), over the same workload,
# with placement parasitics at the platform's layer RC: a change is judged with it before a full run.
# Its figures are estimates and stand in no record of the final database.
ESTIMATE_DB ?= $(CTS).odb
ESTIMATE_DIR ?= $(BUILD)/power_estimate

.PHONY: power-estimate
power-estimate: SIM_THREADS = 1
power-estimate: $(CELL_MODELS)
	@mkdir -p $(ESTIMATE_DIR)
	ESTIMATE_LIBS="$(REPORT_LIBS_TYPICAL)" ESTIMATE_DB=$(ESTIMATE_DB) ESTIMATE_SDC=$(SDC_FUNC) ESTIMATE_OUT=$(ESTIMATE_DIR) \
	  $(PNR_RUN) scripts/power_estimate.tcl > $(ESTIMATE_DIR)/stage.log 2>&1 || { tail -20 $(ESTIMATE_DIR)/stage.log; exit 1; }
	python3 scripts/power_slices.py --design design.json --signoff $(SIGNOFF_LAYOUT) --netlist $(ESTIMATE_DIR)/stage.v \
	  --def $(ESTIMATE_DIR)/stage.def --spef $(ESTIMATE_DIR)/stage.spef --libs $(REPORT_LIBS_TYPICAL) --lef $(CHECK_LEFS) \
	  --sdc $(SDC_FUNC) --models $(SIM_MODELS) --simulator "$(CHECK_SIM)" --activity "$(SIM_ACTIVITY)" \
	  --until "$(SIM_UNTIL)" --runner "$(REPORT_RUNNER) $(REPORT_THREADS)" --script scripts/power_report.tcl \
	  --slice-ns 100000 --fine-ns 0 --jobs $(POWER_JOBS) --work $(ESTIMATE_DIR)/power

# The sign-off's power and IR drop over the highest fine slice of the report alone, in a folder of
# its own. It reads the layout and the slices as they stand.
POWER_PEAK_DIR := $(BUILD)/power_peak
POWER_PEAK_CORES ?= 6

power-peak:
	@mkdir -p $(POWER_PEAK_DIR)
	python3 scripts/power_peak.py --signoff $(SIGNOFF_LAYOUT) --slices $(POWER_DIR)/slices.tsv \
	  --out $(POWER_PEAK_DIR)/$(TOP).toml
	signoff run $(POWER_PEAK_DIR)/$(TOP).toml -j $(POWER_PEAK_CORES) --only power,ir --out $(BUILD)/signoff_peak

# worst paths at the sign-off's corners: setup at slow in func and bist, hold at fast in func and
# scan, and the permit and interrupt pads' clock-to-pad at slow
PATHS_DIR := $(BUILD)/paths
PATHS_COUNT ?= 5

path-report:
	python3 scripts/worst_paths.py --def $(FINAL_DEF) --lef $(CHECK_LEFS) --parasitics $(SIGNOFF_OUT)/parasitics \
	  --corner slow slow_1p08V_125C "$(REPORT_LIBS_SLOW)" --corner fast fast_1p32V_m40C "$(REPORT_LIBS_FAST)" \
	  --mode func $(SDC_FUNC) --mode bist $(SDC_BIST) --mode scan $(SDC_SCAN) \
	  --ports 'permit_a permit_b irq' --bist-unit 'u_core.u_mbist.*' \
	  --runner "$(REPORT_RUNNER) 1" --script scripts/worst_paths.tcl \
	  --count $(PATHS_COUNT) --jobs $(REPORT_THREADS) --work $(PATHS_DIR)

# worst paths through the nets that the permit force added or reconnected, against the frozen
# database, with its own run's parasitics
ECO_PATHS_DIR := $(BUILD)/eco_paths
ECO_SIGNOFF_OUT ?= $(ECO_SRC)/build/signoff
ECO_PATHS = python3 scripts/worst_paths.py --lef $(CHECK_LEFS) \
  --corner slow slow_1p08V_125C "$(REPORT_LIBS_SLOW)" --corner fast fast_1p32V_m40C "$(REPORT_LIBS_FAST)" \
  --mode func $(SDC_FUNC) --mode bist $(SDC_BIST) --mode scan $(SDC_SCAN) \
  --runner "$(REPORT_RUNNER) 1" --script scripts/worst_paths.tcl --count 1 --jobs $(REPORT_THREADS)

.PHONY: eco-paths
eco-paths:
	@mkdir -p $(ECO_PATHS_DIR)
	python3 scripts/eco_nets.py --frozen $(FINAL_DEF) --eco $(ECO_PNR)/7_final.def \
	  --report $(ECO_PATHS_DIR)/permit_force_nets.tsv
	$(ECO_PATHS) --def $(ECO_PNR)/7_final.def --parasitics $(ECO_SIGNOFF_OUT)/parasitics \
	  --through $(ECO_PATHS_DIR)/permit_force_nets.tsv --work $(ECO_PATHS_DIR)/permit_force
