# The bench's spi run with the request's answer one spi_sclk edge behind the cancel's, on the RTL and with
# release 2.2's cancel condition, which must fail on the answer-order case. Part of make test.
SPI_ANSWER_ORDER_DIR ?= $(BUILD)/spi_answer_order

.PHONY: spi-answer-order
spi-answer-order: SIM_THREADS = 2
spi-answer-order: $(CELL_MODELS)
	python3 scripts/spi_answer_order.py --design design.json --signoff $(SIGNOFF_CONFIG) --models $(SIM_MODELS) \
	  --late-patch tests/cases/spi_late_request_answer.patch --release-patch tests/cases/spi_cancel_from_answers.patch \
	  --simulator "$(CHECK_SIM)" --work $(SPI_ANSWER_ORDER_DIR)
