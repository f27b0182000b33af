# bad inputs of the testbench, on each of which a run must fail
BENCH_CHECKS_DIR := build/bench_checks
FIRST_TRANSFER_DIR = $(BENCH_CHECKS_DIR)/first_transfer
FIRST_TRANSFER_RUN := reset_spi
FIRST_TRANSFER_SLAVE := tests/cases/first_transfer/spi_slave.sv
FIRST_TRANSFER_FAULT := first write after rst_n|write first after rst_n

.PHONY: first-transfer-bad

first-transfer-bad: THREADS := 4

# the ECO's RTL as the product has it, and the same RTL with the slave that writes twice
# The two runs go one after the other, so that the simulator keeps to its thread count.
first-transfer-bad: $(ECO_PATCHED)
	rm -rf $(FIRST_TRANSFER_DIR)
	for copy in design bad; do \
		mkdir -p $(FIRST_TRANSFER_DIR)/$$copy/rtl; \
		cp $(ECO_RTL) $(FIRST_TRANSFER_DIR)/$$copy/rtl/; \
		{ realpath tb/otb_chip_tb.sv; realpath $(FIRST_TRANSFER_DIR)/$$copy/rtl/*.sv $(CHIP_MODELS); \
		  echo "+test=$(FIRST_TRANSFER_RUN)"; } > $(FIRST_TRANSFER_DIR)/$$copy/files.f; \
	done
	cp $(FIRST_TRANSFER_SLAVE) $(FIRST_TRANSFER_DIR)/bad/rtl/spi_slave.sv
	status=0; \
	for copy in design bad; do \
		THREADS=$(THREADS) SIM=$(SIM) $(SIM_RUN) rtl $(FIRST_TRANSFER_DIR)/$$copy/files.f otb_chip_tb \
			$(FIRST_TRANSFER_DIR)/$$copy/$(FIRST_TRANSFER_RUN).log || true; \
	done; \
	design=$(FIRST_TRANSFER_DIR)/design/$(FIRST_TRANSFER_RUN).log; \
	bad=$(FIRST_TRANSFER_DIR)/bad/$(FIRST_TRANSFER_RUN).log; \
	if grep -q "^BENCH PASS" $$design; then echo "first-transfer-bad: the design passes $(FIRST_TRANSFER_RUN)"; \
	else echo "first-transfer-bad: FAIL, the design does not pass $(FIRST_TRANSFER_RUN)"; tail -5 $$design; status=1; fi; \
	if grep -q "^BENCH FAIL (" $$bad && grep -Eq "$(FIRST_TRANSFER_FAULT)" $$bad; then \
		echo "first-transfer-bad: the slave that writes twice fails $(FIRST_TRANSFER_RUN) as it must:"; \
		grep -E -m3 "$(FIRST_TRANSFER_FAULT)" $$bad; \
	else echo "first-transfer-bad: FAIL, the slave that writes twice is not caught by the first transfers"; \
		tail -5 $$bad; status=1; fi; \
	exit $$status
