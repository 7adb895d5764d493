# Release 1.0, the base of every later database, is rebuilt in a copy of the project whose RTL
# eco/release_1_0.patch turns back into release 1.0's. The copy runs the layout stages to its GDS,
# whose SHA-256 must equal release 1.0's.
BASE_DIR := $(BUILD)/base
BASE_SRC := $(BASE_DIR)/src
BASE_PATCH := eco/release_1_0.patch
BASE_PNR := $(BASE_SRC)/build/pnr
BASE_GDS_SHA256 := eco/release_1_0.sha256
BASE_SOURCES := $(BASE_PATCH) flow/eco_test_mode_exit.tcl

$(BASE_DIR)/src.sha: FORCE
	$(call content_stamp,$(PROJECT_FILES),$(BASE_PATCH))

# the copy's build folder stays, since its content stamps decide what is made again
$(BASE_SRC)/.patched: $(BASE_DIR)/src.sha
	mkdir -p $(BASE_SRC)
	find $(BASE_SRC) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	git ls-files -z | xargs -0 cp --parents -t $(BASE_SRC)
	patch -p1 -s -d $(BASE_SRC) < $(BASE_PATCH)
	touch $@

$(BASE_PNR)/7_final.odb $(BASE_PNR)/7_final.def $(BASE_PNR)/7_final.v $(BASE_PNR)/7_final.gds &: $(BASE_SRC)/.patched FORCE
	$(MAKE) -C $(BASE_SRC) FINAL_FROM=flow build/pnr/7_final.gds

# Release 1.1 keeps release 1.0's placement, so the floorplan check reads it. A fresh layout of the
# RTL of record places cells apart from it (see the README's open items).
FLOORPLAN_CHECK_DEF := $(BASE_PNR)/4_place.def

$(BASE_PNR)/4_place.def: $(BASE_SRC)/.patched FORCE
	$(MAKE) -C $(BASE_SRC) FINAL_FROM=flow build/pnr/4_place.def

$(BASE_DIR)/gds.pass: $(BASE_PNR)/7_final.gds $(BASE_GDS_SHA256)
	@expected=$$(awk '{print $$1}' $(BASE_GDS_SHA256)); actual=$$(sha256sum $< | cut -d' ' -f1); \
	if [ "$$actual" != "$$expected" ]; then echo "base: the rebuilt GDS is $$actual, release 1.0's is $$expected"; \
	  exit 1; fi; echo "base: the rebuilt GDS equals release 1.0's (SHA-256 $$actual)"
	touch $@

base: $(BASE_DIR)/gds.pass

.PHONY: base

# metal-only ECO of the test-mode exit on release 1.0's final database
# The spare group is named, so that the groups that the ECOs leave whole keep every cell within reach
# of a spare group (see the specification, Metal-only ECO).
TEST_MODE_EXIT_GROUP := spare_9_6
TEST_MODE_EXIT_INPUTS := $(BASE_PNR)/7_final.odb $(SDC_FUNC) $(SDC_SCAN) flow/setup.tcl flow/reports.tcl flow/eco_test_mode_exit.tcl \
  $(PNR_HOOKS)

$(FINAL).sha: $(TEST_MODE_EXIT_INPUTS) $(BASE_DIR)/gds.pass FORCE
	$(call content_stamp,$(TEST_MODE_EXIT_INPUTS),$(ROUTE_SETTINGS) $(TEST_MODE_EXIT_GROUP))

$(FINAL).odb $(FINAL).def $(FINAL).v $(FINAL)_lvs.v &: $(FINAL).sha
	@mkdir -p $(PNR_LOGS) $(PNR_REPORTS)
	BASE_DIR=$(BASE_PNR) TEST_MODE_EXIT_GROUP=$(TEST_MODE_EXIT_GROUP) $(STAGE_CORNERS) \
	  $(PNR_RUN) flow/eco_test_mode_exit.tcl > $(PNR_LOGS)/7_eco.log 2>&1 || { tail -40 $(PNR_LOGS)/7_eco.log; exit 1; }
	@grep -E '^(eco|clock)' $(PNR_LOGS)/7_eco.log || true

# picture of the ECO's wiring, from spare_9_6 to the SPI bit counter's reset multiplexer
$(PNR_DIR)/eco.png: $(FINAL).def scripts/eco_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_AREA="1350 1790 1450 1915" PICTURE_GROUPS="$(TEST_MODE_EXIT_GROUP)" \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init scripts/eco_picture.tcl > $(PNR_LOGS)/eco_picture.log 2>&1 \
	  || { tail -20 $(PNR_LOGS)/eco_picture.log; exit 1; }

