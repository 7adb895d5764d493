# The bench's test_mode_exit run, on the RTL and on release 1.0's, which loses the first SPI frame after
# test mode on some exits. Part of make test.
TEST_MODE_EXIT_DIR ?= $(BUILD)/test_mode_exit

.PHONY: test-mode-exit
test-mode-exit: SIM_THREADS = 2
test-mode-exit: $(CELL_MODELS)
	python3 scripts/test_mode_exit.py --design design.json --signoff $(SIGNOFF_CONFIG) --models $(SIM_MODELS) \
	  --release-patch eco/release_1_0.patch --simulator "$(CHECK_SIM)" --work $(TEST_MODE_EXIT_DIR)
