# Reset assertion through the clear and preset arcs (specification, Reset assertion)
# The run is made in the open timer, since the layout's timer has no clear or preset arcs
# (tools/README.rst).
RESET_DIR := build/reset_assert$(G)
RESET_TABLE := sdc/reset_assertion.toml
RESET_GRADE := $(if $(GRADE),$(GRADE),released)
RESET_CHIP := $(CHIP_FINAL)
RESET_CORNERS := slow fast
RESET_LIMIT := timeout 1800
TIMER_RUN = openroad -no_init -no_splash -exit -threads $(THREADS)
RESET_CASES := tests/cases/reset_assert
RESET_COMPANIONS := u_spi.u_reset_core.reset_out* u_out.link_request*/Q
export RESET_COMPANIONS

.PHONY: reset-assert reset-assert-bad reset-assert-force

must_fail = if $(1) > $(RESET_DIR)/bad/last.txt 2>&1; then cat $(RESET_DIR)/bad/last.txt; \
	echo "reset-assert-bad: $(2) passed a bad input"; exit 1; \
	else echo "reset-assert-bad: $(2) failed as it must: $$(grep -m1 FAIL $(RESET_DIR)/bad/last.txt)"; fi

# every run reads the levels' final outputs as they stand and never names them as prerequisites,
# because a prerequisite out of date would start the layout flow of that level.
reset-assert-force:

# one session a corner
# RESET_ENV adds settings to a run, such as a bad input's delay.
define reset_run
	@mkdir -p $(dir $(1))
	@$(call need,$(RESET_CHIP).v $(RESET_CHIP)_$(2).spef $(TE_FINAL).v $(call TE_SPEF,$(2)))
	FLAT_CORNER=$(2) FLAT_MODE=func FLAT_TOP=otb_chip FLAT_CLOCKS=propagated FLAT_SDC=$(CHIP_SDC) \
	FLAT_NETLISTS="$(RESET_CHIP).v $(TE_FINAL).v" \
	FLAT_SPEFS="=$(RESET_CHIP)_$(2).spef $(foreach partition,$(PARTITIONS),$(partition)=$(call TE_SPEF,$(2)))" \
	FLAT_LEFS="$(CHIP_FLAT_LEFS)" FLAT_EXTRA_LIBS=$(IO_LIB_$(2)) RESET_REPORT=$(1) $(3) \
	$(RESET_LIMIT) $(TIMER_RUN) -log $(basename $(1)).log scripts/reset_assert.tcl > /dev/null 2>&1 \
		|| (tail -3 $(basename $(1)).log; rm -f $(1))
endef

$(RESET_DIR)/%.txt: reset-assert-force
	$(call reset_run,$@,$*)

# a report rule that fails leaves no report, which the check then fails on
reset-assert: $(foreach corner,$(RESET_CORNERS),$(RESET_DIR)/$(corner).txt)
	$(PYTHON) scripts/check_reset_assert.py --table $(RESET_TABLE) --grade $(RESET_GRADE) $^

# bad inputs, each of which must fail: the layout with 4 ns on the last cell of the worst clear
# path into a counter, the run with its masks off, a report cut short, a line that the check
# does not understand, a missing report, and a listed miss that passes
# The counter is one that both grades' runs time and meet, HITS_TRUNCATED. Its reset line gives
# it 2.25 ns in the 130 MHz grade of release 1.9, so the delay must be larger than that.
RESET_BAD_COUNTER := u_spi.hits_truncated*/D
RESET_BAD_DELAY := 4.0

$(RESET_DIR)/bad/late_counter.txt: reset-assert-force
	$(call reset_run,$@,slow,RESET_BAD_ENDPOINT='$(RESET_BAD_COUNTER)' RESET_BAD_DELAY=$(RESET_BAD_DELAY))

$(RESET_DIR)/bad/no_masks.txt: reset-assert-force
	$(call reset_run,$@,slow,RESET_BAD_NO_MASKS=1)

reset-assert-bad: $(RESET_DIR)/bad/late_counter.txt $(RESET_DIR)/bad/no_masks.txt
	@mkdir -p $(RESET_DIR)/bad
	@$(call must_fail,$(PYTHON) scripts/check_reset_assert.py --table $(RESET_TABLE) --grade $(RESET_GRADE) $<,late counter clear)
	@$(call must_fail,$(PYTHON) scripts/check_reset_assert.py --table $(RESET_TABLE) --grade $(RESET_GRADE) $(word 2,$^),run without masks)
	@$(call must_fail,$(PYTHON) scripts/check_reset_assert.py --table $(RESET_TABLE) --grade case $(RESET_CASES)/cut_short.txt,report cut short)
	@$(call must_fail,$(PYTHON) scripts/check_reset_assert.py --table $(RESET_TABLE) --grade case $(RESET_CASES)/unknown_line.txt,unknown line)
	@$(call must_fail,$(PYTHON) scripts/check_reset_assert.py --table $(RESET_TABLE) --grade case $(RESET_CASES)/missing.txt,missing report)
	@cat $(RESET_TABLE) $(RESET_CASES)/passing_miss_row.toml > $(RESET_DIR)/bad/passing_miss.toml
	@$(call must_fail,$(PYTHON) scripts/check_reset_assert.py --table $(RESET_DIR)/bad/passing_miss.toml --grade case $(RESET_CASES)/good.txt,listed miss that passes)
	@$(call must_fail,$(PYTHON) scripts/check_reset_assert.py --table $(RESET_TABLE) --grade case $(RESET_CASES)/no_number.txt,path with no number)
	@$(call must_fail,$(PYTHON) scripts/check_reset_assert.py --table $(RESET_TABLE) --grade case $(RESET_CASES)/masked_high.txt,out_valid held high by the masks)
	$(PYTHON) scripts/check_reset_assert.py --table $(RESET_TABLE) --grade case $(RESET_CASES)/good.txt
	@$(call must_fail,$(PYTHON) scripts/check_reset_assert.py --table $(RESET_TABLE) --grade case $(RESET_CASES)/companion_unlisted.txt,companion that the table does not name)
	$(PYTHON) scripts/check_reset_assert.py --table $(RESET_TABLE) --grade case $(RESET_CASES)/masked_low.txt
	$(PYTHON) scripts/check_reset_assert.py --table $(RESET_TABLE) --grade case $(RESET_CASES)/companion.txt
