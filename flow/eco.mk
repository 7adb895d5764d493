# metal-only ECO: CONTROL[2] forces both permits low
# Release 2.2 stays as it is. The ECO's RTL and test changes are a patch that is applied to a copy of
# the project, whose own build folder takes the patched synthesis, the ECO layout made from release
# 2.2's final database, its GDS and its sign-off run. The copy's make takes its final database as
# the layout stages would make it, since the ECO stage below has written it.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/permit_force.patch
ECO_PNR := $(ECO_SRC)/build/pnr
ECO_FROZEN := $(ECO_SRC)/build/frozen
ECO_CONFIG := signoff/$(TOP)_eco.toml
PROJECT_FILES = $(shell git ls-files)

$(ECO_DIR)/src.sha: FORCE
	$(call content_stamp,$(PROJECT_FILES),$(ECO_PATCH))

# the copy's build folder stays, since it holds the targets below
$(ECO_SRC)/.patched: $(ECO_DIR)/src.sha
	mkdir -p $(ECO_SRC)
	find $(ECO_SRC) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	git ls-files -z | xargs -0 cp --parents -t $(ECO_SRC)
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

eco-source: $(ECO_SRC)/.patched

# the frozen database, DEF and GDS
$(ECO_FROZEN)/7_final.odb: $(FINAL).odb $(FINAL).gds $(ECO_SRC)/.patched
	mkdir -p $(@D)
	cp $(FINAL).odb $(FINAL).def $(FINAL).gds $(@D)/

# The register takes the group nearest to CONTROL. The permits' groups are the nearest to them
# whose use keeps every cell within reach of a whole group: permit_a takes the nearest (154 um);
# permit_b's nearest, spare_9_11 of the east column, would leave 42 cells along the core's east edge
# beyond 200 um (266.9 um), so it takes spare_9_10, 274 um away (see the specification, Metal-only ECO).
PERMIT_FORCE_GROUPS := spare_6_7 spare_10_11 spare_9_10

ECO_INPUTS := $(ECO_FROZEN)/7_final.odb flow/setup.tcl flow/reports.tcl flow/eco_permit_force.tcl $(PNR_HOOKS)

$(ECO_DIR)/layout.sha: $(ECO_INPUTS) FORCE
	$(call content_stamp,$(ECO_INPUTS),$(ROUTE_SETTINGS) $(PERMIT_FORCE_GROUPS))

$(ECO_PNR)/7_final.odb $(ECO_PNR)/7_final.def $(ECO_PNR)/7_final.v $(ECO_PNR)/7_final_lvs.v &: $(ECO_DIR)/layout.sha
	@mkdir -p $(ECO_PNR)/logs $(ECO_PNR)/reports
	FROZEN_DIR=$(ECO_FROZEN) RESULTS_DIR=$(ECO_PNR) REPORTS_DIR=$(ECO_PNR)/reports $(STAGE_CORNERS) \
	  PERMIT_FORCE_GROUPS="$(PERMIT_FORCE_GROUPS)" \
	  $(PNR_RUN) flow/eco_permit_force.tcl > $(ECO_PNR)/logs/eco.log 2>&1 || { tail -40 $(ECO_PNR)/logs/eco.log; exit 1; }
	@grep -E '^(eco|clock)' $(ECO_PNR)/logs/eco.log || true

# the ECO's GDS is made by the copy's own flow from the ECO DEF, which it must not remake; the
# copy's content stamps decide whether the GDS is made again
$(ECO_PNR)/7_final.gds: $(ECO_PNR)/7_final.def FORCE
	$(MAKE) -C $(ECO_SRC) -o build/pnr/7_final.def -o build/pnr/7_final.sha build/pnr/7_final.gds

# the ECO's GDS and netlists beside the main views, and its base-layer XOR result as a view whose
# header names the last change to the ECO's sources and the ECO's run record
ECO_VIEWS_DIR := $(VIEWS_DIR)/eco
ECO_COMMIT = $(shell git -c core.abbrev=7 log -1 --format=%h -- $(LAYOUT_SOURCES) $(ECO_PATCH) \
  flow/eco_permit_force.tcl 2>/dev/null)
ECO_RUN := 14-release-2.3

$(ECO_VIEWS_DIR)/$(TOP).gds: $(ECO_PNR)/7_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS_DIR)/$(TOP).v: $(ECO_PNR)/7_final.v
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS_DIR)/$(TOP)_lvs.v: $(ECO_PNR)/7_final_lvs.v
	@mkdir -p $(@D)
	cp $< $@

# the spare-cell map of the ECO, with the cells that each ECO uses
$(ECO_VIEWS_DIR)/$(TOP)_spares.csv: $(ECO_PNR)/7_final.def $(ECO_FROZEN)/7_final.odb scripts/spare_map.py \
  scripts/view_header.py
	@mkdir -p $(VIEW_WORK) $(@D)
	python3 scripts/spare_map.py --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --def $< --label permit_force \
	  --out $(VIEW_WORK)/$(TOP)_eco_spares.csv
	python3 scripts/view_header.py --generator scripts/spare_map.py --commit '$(ECO_COMMIT)' --run '$(ECO_RUN)' \
	  $(VIEW_WORK)/$(TOP)_eco_spares.csv $@

eco-layout: $(ECO_PNR)/7_final.gds $(addprefix $(ECO_VIEWS_DIR)/,$(TOP).gds $(TOP).v $(TOP)_lvs.v $(TOP)_spares.csv)

$(ECO_VIEWS_DIR)/$(TOP)_xor.txt: check-eco-xor scripts/view_header.py
	python3 scripts/view_header.py --generator scripts/xor_base.py --commit '$(ECO_COMMIT)' --run '$(ECO_RUN)' \
	  $(CHECKS_DIR)/eco_xor.txt $@

# picture of the ECO's wiring, from the CONTROL register's corner to the permit registers
$(ECO_PNR)/eco.png: $(ECO_PNR)/7_final.def scripts/eco_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_AREA="1500 1350 2420 2120" PICTURE_GROUPS="$(PERMIT_FORCE_GROUPS)" \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init scripts/eco_picture.tcl > $(ECO_PNR)/logs/eco_picture.log 2>&1 \
	  || { tail -20 $(ECO_PNR)/logs/eco_picture.log; exit 1; }

eco-picture: $(ECO_PNR)/eco.png

# the copy's synthesis, which the sign-off run proves the ECO netlist equal to
eco-synth: $(ECO_SRC)/.patched
	$(MAKE) -C $(ECO_SRC) synth

# The ECO's configuration takes the main one's committed views, which it compares with the main build's.
eco-signoff: views eco-layout eco-synth check-eco-xor check-eco-permits $(ECO_VIEWS_DIR)/$(TOP)_xor.txt
	cd $(ECO_SRC) && signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) -D views=$(abspath $(VIEWS_DIR)) \
	  --out build/signoff

.PHONY: eco-source eco-layout eco-picture eco-synth eco-signoff

# the project's own checks on the ECO layout and netlist, run in the copy on its build folder, whose
# layout views the ECO stage made and its flow must not remake
ECO_KEEP := $(foreach view,odb def v gds sha,-o build/pnr/7_final.$(view))

eco-checks: eco-layout eco-nets
	$(MAKE) -C $(ECO_SRC) $(ECO_KEEP) -k checks

# nets whose wiring the ECO changed: those it reconnected, and neighbours that the router moved
eco-nets: $(FINAL).def $(ECO_PNR)/7_final.def
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/eco_nets.py --frozen $(FINAL).def --eco $(ECO_PNR)/7_final.def --report $(CHECKS_DIR)/eco_nets.tsv

.PHONY: eco-checks eco-nets
