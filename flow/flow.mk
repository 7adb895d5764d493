PNR_DIR := $(BUILD)/pnr
PNR_LOGS := $(PNR_DIR)/logs
PNR_REPORTS := $(PNR_DIR)/reports

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# The layout is made with the views that sign-off reads: the flow platform's copies of the kit's
# technology, cell, pad and bond pad abstracts, and the kit's own memory views where the platform has none.
platform_or_kit = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2)) $(KIT_LIBS)/sg13g2_sram/$(1)/$(2))
export DESIGN_NAME := $(TOP)
export SYNTH_NETLIST_FILES := $(NETLIST)
export SDC_FILE := $(SDC_FUNC)
export RESULTS_DIR := $(PNR_DIR)
export REPORTS_DIR := $(PNR_REPORTS)
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
  $(foreach macro,$(SRAM_MACROS),$(call platform_or_kit,lef,$(macro).lef))
export LIB_FILES := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(KIT_LIBS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
export SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
export NUM_CORES := $(PNR_THREADS)

# The clock tree and later stages time both modes at the slow and the fast corner.
export SLOW_LIB_FILES := $(LIB_FILES)
export FAST_LIB_FILES := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach macro,$(SRAM_MACROS),$(KIT_LIBS)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
export SDC_SCAN
export TYP_LIB_FILES := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach macro,$(SRAM_MACROS),$(KIT_LIBS)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
STAGE_CORNERS := CORNERS="slow fast"

# settings by stage
export MIN_ROUTING_LAYER := Metal2
export MAX_ROUTING_LAYER := Metal5
export PLACE_DENSITY := 0.60
export PERMIT_DISTANCE := 50

PNR_SETTINGS := $(PNR_VERSION) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(PLACE_DENSITY) $(PERMIT_DISTANCE) $(PNR_THREADS)

# clock tree
export TRUNK_LAYERS := Metal4-Metal5
export TRUNK_BUFFER := sg13g2_buf_16
export TRUNK_SPACING := 600
# The tree is built of cells no larger than sg13g2_buf_8: with sg13g2_buf_16 free, the builder drove
# four leaves in five with it, for 1.5 mW more over the power window at the same slack (see the run
# record of release 2.0).
export CTS_BUFFERS := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_ROOT_BUFFER := sg13g2_buf_8
export CTS_SINK_BUFFER := sg13g2_buf_4
export CTS_DONT_USE := sg13g2_buf_16
export CTS_CLUSTER_SIZE := 8
export CTS_MAX_SLEW := 0.18
export CTS_MAX_SKEW := 0.25
export BRANCH_TOLERANCE := 0.3
export QUADRANT_TOLERANCE := 0.05
export SRAM_CLOCK_BUFFER := sg13g2_buf_4
export SRAM_CLOCK_LEAD := 0.15
export SETUP_SLACK_MARGIN := 0.0
export HOLD_SLACK_MARGIN := 0.1

# routing
export ROUTING_LAYER_ADJUSTMENTS := Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15
export CAP_MARGIN := 30
export ANTENNA_DIODE := sg13g2_antennanp
export ANTENNA_RATIO_MARGIN := 30
export DECAP_CELLS := sg13g2_decap_8 sg13g2_decap_4
export DECAP_SHARE := 0.6
export DECAP_SHARE_MIN := 0.5
export DETAILED_ROUTE_TIME_LIMIT := 7200

# finishing
export FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

CTS_SETTINGS := $(PNR_SETTINGS) $(TRUNK_LAYERS) $(TRUNK_BUFFER) $(TRUNK_SPACING) $(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CTS_SINK_BUFFER) $(CTS_DONT_USE) $(CTS_CLUSTER_SIZE) \
  $(CTS_MAX_SLEW) $(CTS_MAX_SKEW) $(BRANCH_TOLERANCE) $(QUADRANT_TOLERANCE) $(SRAM_CLOCK_BUFFER) $(SRAM_CLOCK_LEAD) \
  $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN)
ROUTE_SETTINGS := $(CTS_SETTINGS) $(ROUTING_LAYER_ADJUSTMENTS) $(CAP_MARGIN) $(ANTENNA_DIODE) $(ANTENNA_RATIO_MARGIN) \
  $(DECAP_CELLS) $(DECAP_SHARE) $(DECAP_SHARE_MIN) $(DETAILED_ROUTE_TIME_LIMIT)
FINISH_SETTINGS := $(ROUTE_SETTINGS) $(FILL_CELLS) $(RCX_RULES)

FLOORPLAN := $(PNR_DIR)/2_floorplan
PDN := $(PNR_DIR)/3_pdn
PLACE := $(PNR_DIR)/4_place
PLACED_DEF := $(PLACE).def
PLACED_NETLIST := $(PLACE).v
CTS := $(PNR_DIR)/5_cts
GROUTE := $(PNR_DIR)/6_1_grt
ROUTE := $(PNR_DIR)/6_2_route
FINAL := $(PNR_DIR)/7_final
SIGNOFF_INPUTS := $(FINAL).def $(FINAL).gds

# inputs of the project's own sign-off scripts
FINAL_NETLIST := $(FINAL).v
FINAL_DEF := $(FINAL).def
FINAL_GDS := $(FINAL).gds
CTS_DB := $(FINAL).odb

# run a stage script, keep its log, and show its end when it fails
define pnr_stage
	@mkdir -p $(PNR_LOGS) $(PNR_REPORTS)
	$(3) $(PNR_RUN) $(1) > $(PNR_LOGS)/$(2).log 2>&1 || { tail -40 $(PNR_LOGS)/$(2).log; exit 1; }
	@grep -E '^(floorplan|scan|ring feed|spares|soft blockage|permit_|clock|sram clock|decap|[0-9]_[a-z_]+:)' $(PNR_LOGS)/$(2).log || true
endef

FLOORPLAN_INPUTS := $(NETLIST) flow/setup.tcl flow/floorplan.tcl flow/scan_replace.tcl
PDN_INPUTS := $(FLOORPLAN).odb flow/setup.tcl flow/pdn.tcl flow/pad_feeds.tcl
PLACE_INPUTS := $(PDN).odb $(SDC_FUNC) flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl

$(FLOORPLAN).sha: $(FLOORPLAN_INPUTS) FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS),$(PNR_SETTINGS))

$(FLOORPLAN).odb $(FLOORPLAN).def &: $(FLOORPLAN).sha
	$(call pnr_stage,flow/floorplan.tcl,2_floorplan)

$(PDN).sha: $(PDN_INPUTS) FORCE
	$(call content_stamp,$(PDN_INPUTS),$(PNR_SETTINGS))

$(PDN).odb $(PDN).def &: $(PDN).sha
	$(call pnr_stage,flow/pdn.tcl,3_pdn)

$(PLACE).sha: $(PLACE_INPUTS) FORCE
	$(call content_stamp,$(PLACE_INPUTS),$(PNR_SETTINGS))

$(PLACE).odb $(PLACE).def $(PLACE).v &: $(PLACE).sha
	$(call pnr_stage,flow/place.tcl,4_place)

CTS_INPUTS := $(PLACE).odb $(SDC_FUNC) $(SDC_SCAN) flow/setup.tcl flow/reports.tcl flow/cts.tcl $(PNR_HOOKS)

$(CTS).sha: $(CTS_INPUTS) FORCE
	$(call content_stamp,$(CTS_INPUTS),$(CTS_SETTINGS))

$(CTS).odb $(CTS).def &: $(CTS).sha
	$(call pnr_stage,flow/cts.tcl,5_cts,$(STAGE_CORNERS))

ROUTE_INPUTS := $(CTS).odb $(SDC_FUNC) $(SDC_SCAN) flow/setup.tcl flow/reports.tcl flow/route.tcl $(PNR_HOOKS)

$(ROUTE).sha: $(ROUTE_INPUTS) FORCE
	$(call content_stamp,$(ROUTE_INPUTS),$(ROUTE_SETTINGS))

$(GROUTE).odb $(GROUTE).def $(ROUTE).odb $(ROUTE).def &: $(ROUTE).sha
	$(call pnr_stage,flow/route.tcl,6_route,$(STAGE_CORNERS))

FINISH_INPUTS := $(ROUTE).odb $(SDC_FUNC) $(SDC_SCAN) flow/setup.tcl flow/reports.tcl flow/finish.tcl $(PNR_HOOKS)

$(FINAL).sha: $(FINISH_INPUTS) FORCE
	$(call content_stamp,$(FINISH_INPUTS),$(FINISH_SETTINGS))

$(FINAL).odb $(FINAL).def $(FINAL).v $(FINAL)_lvs.v &: $(FINAL).sha
	$(call pnr_stage,flow/finish.tcl,7_final,$(STAGE_CORNERS))

# GDS: the routed DEF with the cells' layouts, then the kit's seal ring, then density fill
KLAYOUT_TECH := $(PLATFORM_DIR)/sg13g2.lyt
KLAYOUT_MAP := $(PLATFORM_DIR)/sg13g2.map
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_KLAYOUT_RUN := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz
GDS_FILES := $(KIT_LIBS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_LIBS)/sg13g2_io/gds/sg13g2_io.gds \
  $(PLATFORM_DIR)/gds/bondpad_70x70.gds $(foreach macro,$(SRAM_MACROS),$(KIT_LIBS)/sg13g2_sram/gds/$(macro).gds)
# the kit's SRAM layouts hold empty placeholders for their corner, edge and tap cells
GDS_ALLOW_EMPTY := RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
DIE_SIZE = $$(awk '/^DIEAREA/ {printf "%.3f", $$7 / 1000}' $(FINAL).def)
POLY_FILL_SHARE := 0.5

GDS_INPUTS := $(FINAL).def scripts/gds_merge.py scripts/metal_fill.py scripts/active_fill.py

$(PNR_DIR)/7_gds.sha: $(GDS_INPUTS) FORCE
	$(call content_stamp,$(GDS_INPUTS),$(GDS_FILES) $(GDS_ALLOW_EMPTY) $(KLAYOUT_TECH) $(POLY_FILL_SHARE))

$(PNR_DIR)/7_merged.gds: $(PNR_DIR)/7_gds.sha
	klayout -zz -rd tech=$(KLAYOUT_TECH) -rd layer_map=$(KLAYOUT_MAP) -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  -rd cells_gds="$(GDS_FILES)" -rd layout_def=$(FINAL).def -rd top=$(TOP) -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd out=$@ -r scripts/gds_merge.py > $(PNR_LOGS)/7_merged.log 2>&1 || { tail -20 $(PNR_LOGS)/7_merged.log; exit 1; }
	@tail -1 $(PNR_LOGS)/7_merged.log

$(PNR_DIR)/7_sealed.gds: $(PNR_DIR)/7_merged.gds
	$(KIT_KLAYOUT_RUN) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) \
	  -rd input=$< -rd output=$@ > $(PNR_LOGS)/7_sealed.log 2>&1 || { tail -20 $(PNR_LOGS)/7_sealed.log; exit 1; }

# Metal1 to Metal5 are filled by an own script, densely enough for the windows over the logic, and the
# top metals by the kit's fill script. The kit's Activ and GatPoly step takes too long on a die of this
# size, so those two layers are filled in tiles by an own script too.
FILL_THREADS ?= 4

$(FINAL).gds: $(PNR_DIR)/7_sealed.gds
	klayout -zz -rd gds_in=$< -rd gds_out=$(PNR_DIR)/7_metal_fill.gds -rd threads=$(FILL_THREADS) \
	  -r scripts/metal_fill.py > $(PNR_LOGS)/7_fill.log 2>&1 || { tail -20 $(PNR_LOGS)/7_fill.log; exit 1; }
	$(KIT_KLAYOUT_RUN) -r $(KIT_KLAYOUT)/tech/scripts/filler.py -rd output_file=$(PNR_DIR)/7_top_fill.gds -rd no_activ \
	  -rd no_metal $(PNR_DIR)/7_metal_fill.gds >> $(PNR_LOGS)/7_fill.log 2>&1 || { tail -20 $(PNR_LOGS)/7_fill.log; exit 1; }
	klayout -zz -rd gds_in=$(PNR_DIR)/7_top_fill.gds -rd gds_out=$@ -rd poly_share=$(POLY_FILL_SHARE) \
	  -r scripts/active_fill.py >> $(PNR_LOGS)/7_fill.log 2>&1 || { tail -20 $(PNR_LOGS)/7_fill.log; exit 1; }
	@grep -E '^(active|metal) fill' $(PNR_LOGS)/7_fill.log

# hand-off views: GDS, netlists, abstract, one timing model and SPEF per corner, the constraints of each
# mode, the spare-cell map and the summaries of the scan and BIST simulations
VIEWS_DIR := $(BUILD)/views
VIEW_WORK := $(BUILD)/views_work
VIEW_CORNERS := slow typ fast
VIEW_MODES := func $(SDC_FUNC) scan $(SDC_SCAN) bist $(SDC_BIST)
VIEW_INPUTS := $(FINAL).odb flow/views.tcl $(SDC_FUNC) $(SDC_SCAN) $(SDC_BIST)

# The committed views carry a header with the commit of the last change to the layout's sources (the
# files that the stage stamps hash) and the record of the run that made the layout. Neither moves
# with other commits, so a view rebuilt from the same layout equals the committed one.
LAYOUT_SOURCES := $(sort $(filter-out $(BUILD)/%,$(RTL) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk \
  $(FLOORPLAN_INPUTS) $(PDN_INPUTS) $(PLACE_INPUTS) $(CTS_INPUTS) $(ROUTE_INPUTS) $(FINISH_INPUTS) $(GDS_INPUTS)))
LAYOUT_COMMIT = $(shell git -c core.abbrev=7 log -1 --format=%h -- $(LAYOUT_SOURCES) 2>/dev/null)
LAYOUT_RUN := 14-release-2.3
view_header = python3 scripts/view_header.py --generator '$(1)' --commit '$(LAYOUT_COMMIT)' --run '$(LAYOUT_RUN)' $(2) $@

$(VIEW_WORK)/model.sdc: $(SDC_FUNC)
	@mkdir -p $(@D) $(VIEWS_DIR)
	grep -v '^set_driving_cell' $< > $@

$(VIEW_WORK)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(VIEW_INPUTS) $(VIEW_WORK)/model.sdc
	VIEW_CORNER=$* VIEW_SDC=$(VIEW_WORK)/model.sdc VIEW_MODES="$(VIEW_MODES)" VIEWS_DIR=$(VIEWS_DIR) \
	  VIEW_WORK=$(VIEW_WORK) $(PNR_RUN) flow/views.tcl > $(VIEW_WORK)/views_$*.log 2>&1 \
	  || { tail -20 $(VIEW_WORK)/views_$*.log; exit 1; }

$(VIEW_WORK)/$(TOP).lef $(foreach mode,func scan bist,$(VIEW_WORK)/$(TOP)_$(mode).sdc): $(VIEW_WORK)/$(TOP)_slow.lib

.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/$(TOP)_$(corner).lib)

# The timing models take the I/O supply's voltage, the operating conditions and each pad pin's supplies
# from the kit's pad library of their corner.
view_pads = $(strip $(foreach lib,$(SLOW_LIB_FILES) $(TYP_LIB_FILES) $(FAST_LIB_FILES),\
  $(if $(findstring /sg13g2_io_$(1)_,$(lib)),$(lib))))

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEW_WORK)/$(TOP)_%.lib $(FINAL).v scripts/liberty_supplies.py scripts/view_header.py
	python3 scripts/liberty_supplies.py --model $< --netlist $(FINAL).v --out $(VIEW_WORK)/$(TOP)_$*_pads.lib \
	  --pad-liberty $(call view_pads,$*)
	$(call view_header,flow/views.tcl and scripts/liberty_supplies.py,$(VIEW_WORK)/$(TOP)_$*_pads.lib)

$(VIEWS_DIR)/$(TOP).lef: $(VIEW_WORK)/$(TOP).lef scripts/view_header.py
	$(call view_header,flow/views.tcl,$<)

$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEW_WORK)/$(TOP)_%.sdc scripts/view_header.py
	$(call view_header,flow/views.tcl,$<)

$(VIEWS_DIR)/$(TOP).gds: $(FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(FINAL).v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP)_lvs.v: $(FINAL)_lvs.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP)_spares.csv: $(FINAL).def scripts/spare_map.py scripts/view_header.py
	@mkdir -p $(VIEW_WORK) $(@D)
	python3 scripts/spare_map.py --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --def $< \
	  --out $(VIEW_WORK)/$(TOP)_spares.csv
	$(call view_header,scripts/spare_map.py,$(VIEW_WORK)/$(TOP)_spares.csv)

# the summaries are what the scan and BIST checks print on the final netlist
$(VIEWS_DIR)/$(TOP)_scan.txt: $(FINAL).v scripts/check_scan.py scripts/check_scan_tb.sv scripts/gate_netlist.py \
  scripts/sim_run.py scripts/view_header.py
	@mkdir -p $(VIEW_WORK) $(@D)
	$(MAKE) -s --no-print-directory check-scan | tee $(VIEW_WORK)/$(TOP)_scan.txt
	$(call view_header,scripts/check_scan.py,$(VIEW_WORK)/$(TOP)_scan.txt)

$(VIEWS_DIR)/$(TOP)_bist.txt: $(FINAL).v scripts/check_bist.py scripts/check_bist_tb.sv scripts/check_spi.svh \
  scripts/sim_run.py scripts/view_header.py
	@mkdir -p $(VIEW_WORK) $(@D)
	$(MAKE) -s --no-print-directory check-bist | tee $(VIEW_WORK)/$(TOP)_bist.txt
	$(call view_header,scripts/check_bist.py,$(VIEW_WORK)/$(TOP)_bist.txt)

VIEWS := $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef) $(TOP).lef \
  $(foreach mode,func scan bist,$(TOP)_$(mode).sdc) $(TOP).gds $(TOP).v $(TOP)_lvs.v $(TOP)_spares.csv \
  $(TOP)_scan.txt $(TOP)_bist.txt

views: $(addprefix $(VIEWS_DIR)/,$(VIEWS))

# the timing models read back by the static timer at their corners, after their bad case
LIBERTY_CHECK = python3 scripts/check_liberty.py --runner "$(PNR_RUN)" --script scripts/check_liberty.tcl \
  --untimed 'scan_*' test_mode

check-liberty: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
	@if $(LIBERTY_CHECK) --model slow tests/cases/liberty_bad.lib $(call view_pads,slow) \
	  --work $(VIEW_WORK)/liberty_bad > $(VIEW_WORK)/liberty_bad.log 2>&1; then \
	  cat $(VIEW_WORK)/liberty_bad.log; echo "check-liberty: the bad case passed"; exit 1; fi
	@for fault in 'IOVDD at 1.08 V' 'no operating conditions' 'without related_power_pin' 'without an arc'; do \
	  grep -q "$$fault" $(VIEW_WORK)/liberty_bad.log || { cat $(VIEW_WORK)/liberty_bad.log; \
	  echo "check-liberty: the bad case failed, but not on '$$fault'"; exit 1; }; done
	@echo "check-liberty: the bad case fails as it must ($$(grep -c '^FAIL' $(VIEW_WORK)/liberty_bad.log) faults)"
	$(LIBERTY_CHECK) $(foreach corner,$(VIEW_CORNERS),--model $(corner) $(VIEWS_DIR)/$(TOP)_$(corner).lib \
	  $(call view_pads,$(corner))) --work $(VIEW_WORK)/liberty

# size and SHA-256 of every built view, for the release notes
views-checksums:
	@printf '%-28s %12s  %s\n' view bytes sha256
	@cd $(VIEWS_DIR) && find . -type f | sed 's|^\./||' | sort | while read -r view; do \
	  printf '%-28s %12d  %s\n' "$$view" "$$(stat -c %s "$$view")" "$$(sha256sum "$$view" | cut -d' ' -f1)"; done

.PHONY: floorplan pdn place cts route finish gds layout-pictures check-floorplan views check-liberty \
  views-checksums
floorplan: $(FLOORPLAN).odb
pdn: $(PDN).odb
place: $(PLACE).odb
cts: $(CTS).odb
route: $(ROUTE).odb
finish: $(FINAL).odb
gds: $(FINAL).gds

# pictures of the floorplan and of the placed design
$(PNR_DIR)/%.png: $(PNR_DIR)/%.def scripts/layout_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -gui -no_init scripts/layout_picture.tcl \
	  > $(PNR_LOGS)/$*_picture.log 2>&1 || { tail -20 $(PNR_LOGS)/$*_picture.log; exit 1; }

layout-pictures: $(FLOORPLAN).png $(PLACE).png $(FINAL).png

# floorplan and scan targets, seen to fail on a bad case first
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
  --min-layer $(MIN_ROUTING_LAYER) --max-layer $(MAX_ROUTING_LAYER)

# the placement that the final database keeps
FLOORPLAN_CHECK_DEF := $(PLACED_DEF)

check-floorplan: $(FLOORPLAN_CHECK_DEF)
	@mkdir -p $(PNR_LOGS)
	@if $(FLOORPLAN_CHECK) --def tests/cases/floorplan_bad.def > $(PNR_LOGS)/check_floorplan_bad.log 2>&1; then \
	  cat $(PNR_LOGS)/check_floorplan_bad.log; echo "check-floorplan: the bad case passed"; exit 1; fi
	@echo "check-floorplan: the bad case fails as it must ($$(grep -c '^FAIL' $(PNR_LOGS)/check_floorplan_bad.log) failures)"
	$(FLOORPLAN_CHECK) --def $(FLOORPLAN_CHECK_DEF)
