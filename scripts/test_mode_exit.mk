# Ways back from test mode, each with a register write read back. It fails while the RTL loses the
# first SPI frame after test mode, and is no part of make test.
TEST_MODE_EXIT_DIR ?= $(BUILD)/test_mode_exit

.PHONY: test-mode-exit
test-mode-exit: SIM_THREADS = 2
test-mode-exit: $(CELL_MODELS)
	python3 scripts/test_mode_exit.py --design design.json --signoff $(SIGNOFF_CONFIG) --models $(SIM_MODELS) \
	  --cases tests/cases/test_mode_exit --simulator "$(CHECK_SIM)" --work $(TEST_MODE_EXIT_DIR)
