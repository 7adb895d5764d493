# The heaviest draw's events in the workload run, and the check that they coincide and lie in the
# power window. The bad case is the workload script of release 1.0, whose energy step came 27 us
# before the level-9 block end: it must fail.
WORKLOAD_EVENTS_DIR ?= $(BUILD)/workload_events
WORKLOAD_EVENTS = python3 scripts/workload_events.py --design design.json --signoff $(SIGNOFF_LAYOUT) \
  --models $(SIM_MODELS) --probe scripts/workload_events_tb.sv --simulator "$(CHECK_SIM)"

.PHONY: workload-events
workload-events: SIM_THREADS = 2
workload-events: $(CELL_MODELS)
	$(WORKLOAD_EVENTS) --work $(WORKLOAD_EVENTS_DIR)/run
	@if $(WORKLOAD_EVENTS) --script tests/cases/workload_events/release_1_0_script.hex --work $(WORKLOAD_EVENTS_DIR)/bad \
	  > $(WORKLOAD_EVENTS_DIR)/bad.log 2>&1; then \
	  cat $(WORKLOAD_EVENTS_DIR)/bad.log; echo "workload-events: the bad case passed"; exit 1; fi
	@grep 'workload-events: lane' $(WORKLOAD_EVENTS_DIR)/bad.log | grep -v ': energy\|: level\|: write\|: thresh\|: stag' || true
	@echo "workload-events: the bad case (release 1.0's workload script) fails as it must"
