# Co-simulation of units of the RTL against release 1.1's, side by side under one stimulus, with
# every output compared every cycle. The lane is also run with a broken gate enable, which must
# differ.
GATE_COSIM_DIR ?= $(BUILD)/gate_cosim
GATE_COSIM_WRONG := tests/cases/cosim_spare_gate_wrong.patch

.PHONY: gate-cosim
gate-cosim: SIM_THREADS = 1
gate-cosim: $(CELL_MODELS)
	python3 scripts/gate_cosim.py --design design.json --release-patch $(RELEASE_1_1_PATCH) \
	  --wrong-patch $(GATE_COSIM_WRONG) --fifo-bench scripts/gate_cosim_fifo_tb.sv \
	  --lane-bench scripts/gate_cosim_lane_tb.sv --models $(SIM_MODELS) --simulator "$(CHECK_SIM)" \
	  --seed 1 --jobs 3 --work $(GATE_COSIM_DIR)
