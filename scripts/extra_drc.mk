# The kit's extra DRC rules, which the shared layout settings leave out, in a run of their own on the
# final database and on the ECO's. Each run lists its markers by rule for the run record.
EXTRA_DRC_CONFIG := signoff/$(TOP)_extra_drc.toml
EXTRA_DRC_DIR := $(BUILD)/signoff_extra_drc
EXTRA_DRC_ECO_DIR := $(BUILD)/signoff_extra_drc_eco

# signoff's verdict is kept for the exit status, and the markers are listed either way
define extra_drc_run
	status=0; \
	signoff run $(EXTRA_DRC_CONFIG) --only drc -j $(SIGNOFF_CORES) -D gds=$(1).gds -D def=$(1).def --out $(2) \
	  || status=1; \
	python3 scripts/drc_markers.py $(2)/drc > $(2)/markers.txt || status=1; \
	cat $(2)/markers.txt; \
	exit $$status
endef

extra-drc: $(FINAL).gds $(FINAL).def
	$(call extra_drc_run,$(FINAL),$(EXTRA_DRC_DIR))

eco-extra-drc: $(ECO_PNR)/7_final.gds $(ECO_PNR)/7_final.def
	$(call extra_drc_run,$(ECO_PNR)/7_final,$(EXTRA_DRC_ECO_DIR))

.PHONY: extra-drc eco-extra-drc
