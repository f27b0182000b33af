# bad inputs of the testbench, on each of which a run must fail
BENCH_CHECKS_DIR := build/bench_checks
FIRST_TRANSFER_DIR = $(BENCH_CHECKS_DIR)/first_transfer
FIRST_TRANSFER_RUN := reset_spi
FIRST_TRANSFER_SLAVE := tests/cases/first_transfer/spi_slave.sv
FIRST_TRANSFER_FAULT := first write after rst_n|write first after rst_n

.PHONY: first-transfer-bad

first-transfer-bad: THREADS := 4

# the chip's RTL, and the same RTL with the slave that writes twice
# The two runs go one after the other, so that the simulator keeps to its thread count.
first-transfer-bad: $(CHIP_RTL) $(FIRST_TRANSFER_SLAVE)
	rm -rf $(FIRST_TRANSFER_DIR)
	for copy in design bad; do \
		mkdir -p $(FIRST_TRANSFER_DIR)/$$copy/rtl; \
		cp $(CHIP_RTL) $(FIRST_TRANSFER_DIR)/$$copy/rtl/; \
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

# bad inputs of the reset assertion sweeps
# The sweeps run on the chip's RTL, which must pass, and on copies that must fail: the RTL of
# release 1.6, which fails rst_n_link at zero delay, and that RTL with the late clear of each race
# that the layout of release 1.6 has, as transport delays. The same late clears on the chip's RTL
# must pass. Release 1.6's RTL is the chip's RTL of commit 1c794bc with the SPI reset patch, so the
# target needs the clone's history.
RESET_SWEEPS_BAD_DIR := $(BENCH_CHECKS_DIR)/reset_sweeps
RESET_SWEEPS_RELEASED := 1c794bc
RESET_SWEEPS_PATCH := eco/spi_reset.patch
RESET_SWEEPS_CLEARS := tests/cases/reset_sweeps/late_clears.py

.PHONY: reset-sweeps-bad

reset-sweeps-bad: THREADS := 4

reset-sweeps-bad: $(CHIP_RTL) $(RESET_SWEEPS_PATCH) $(RESET_SWEEPS_CLEARS)
	rm -rf $(RESET_SWEEPS_BAD_DIR)
	mkdir -p $(RESET_SWEEPS_BAD_DIR)/released $(RESET_SWEEPS_BAD_DIR)/product/rtl
	git archive $(RESET_SWEEPS_RELEASED) rtl | tar -x -C $(RESET_SWEEPS_BAD_DIR)/released \
		|| { echo "reset-sweeps-bad: FAIL, commit $(RESET_SWEEPS_RELEASED) is not in this clone"; exit 1; }
	patch -d $(RESET_SWEEPS_BAD_DIR)/released -p1 -F 0 --no-backup-if-mismatch -r - < $(RESET_SWEEPS_PATCH)
	cp $(CHIP_RTL) $(RESET_SWEEPS_BAD_DIR)/product/rtl/
	for race in offer drop link; do \
		for copy in released product; do \
			$(PYTHON) $(RESET_SWEEPS_CLEARS) $(RESET_SWEEPS_BAD_DIR)/$$copy $(RESET_SWEEPS_BAD_DIR)/$${copy}_$$race --race $$race || exit 1; \
		done; \
	done
	status=0; \
	for run in product:reset_offer:pass product:reset_link_valid:pass product:reset_drop:pass product:rst_n_link:pass \
		released:rst_n_link:fail product_offer:reset_offer:pass released_offer:reset_offer:fail \
		product_drop:reset_drop:pass released_drop:reset_drop:fail product_link:reset_link_valid:pass \
		released_link:reset_link_valid:fail; do \
		copy=$${run%%:*}; rest=$${run#*:}; test=$${rest%%:*}; expect=$${rest#*:}; \
		folder=$(RESET_SWEEPS_BAD_DIR)/$$copy; \
		{ realpath tb/otb_chip_tb.sv; realpath $$folder/rtl/*.sv $(CHIP_MODELS); echo "+test=$$test"; } > $$folder/$$test.f; \
		THREADS=$(THREADS) SIM=$(SIM) $(SIM_RUN) rtl $$folder/$$test.f otb_chip_tb $$folder/$$test.log || true; \
		case $$test in \
			rst_n_link) fault='out_clk is 1 at the end of rst_n' ;; \
			reset_offer) fault='belongs to no trigger|mismatch for trigger' ;; \
			reset_drop) fault='HITS_DROPPED rose by' ;; \
			*) fault='ns after the reset started' ;; \
		esac; \
		if grep -q "^BENCH PASS" $$folder/$$test.log; then verdict=pass; \
		elif grep -Eq "^BENCH FAIL at .*($$fault)" $$folder/$$test.log; then verdict=fail; \
		else verdict="a failure of another kind"; fi; \
		if [ "$$verdict" = $$expect ]; then \
			echo "reset-sweeps-bad: $$test on $$copy: $$verdict as it must$$(grep -m1 '^BENCH FAIL at' $$folder/$$test.log | sed 's/^/, /')"; \
		else \
			echo "reset-sweeps-bad: FAIL, $$test on $$copy: $$verdict, expected $$expect"; \
			grep -m3 "^BENCH FAIL" $$folder/$$test.log; status=1; \
		fi; \
	done; \
	exit $$status
