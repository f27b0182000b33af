# TopMetal2 space beside wide lines (the recommended rule TM2.bR), on the chip's stream
TM2_DIR := build/drc_topmetal2$(G)
TM2_DECK := scripts/topmetal2_wide_space.drc
TM2_RULES := TM2.bR
TM2_LIMIT := timeout 3600
TM2_CASES := $(TM2_DIR)/cases
TM2_CHIP_GDS ?= $(CHIP_GDS)

.PHONY: drc-topmetal2 drc-topmetal2-bad drc-topmetal2-case

# deck on one GDS: folder, GDS, top cell
# The report is removed first, so that a deck that stops leaves no old report to pass.
tm2_run = rm -f $(TM2_DIR)/$(1)/tm2.lyrdb; mkdir -p $(TM2_DIR)/$(1); \
	test -f $(2) || { echo "drc-topmetal2: FAIL, $(2) is missing"; exit 1; }; \
	$(TM2_LIMIT) klayout -b -r $(TM2_DECK) -rd input=$(abspath $(2)) -rd top_cell=$(3) \
		-rd report=$(abspath $(TM2_DIR)/$(1)/tm2.lyrdb) -rd threads=$(THREADS) > $(TM2_DIR)/$(1)/run.log 2>&1 \
		|| { tail -5 $(TM2_DIR)/$(1)/run.log; echo "drc-topmetal2: FAIL, the deck stopped"; exit 1; }; \
	$(PYTHON) scripts/check_drc_report.py $(TM2_DIR)/$(1)/tm2.lyrdb --rules $(TM2_RULES) --top $(3) --name drc-topmetal2 \
		> $(TM2_DIR)/$(1)/check.txt; status=$$?; cat $(TM2_DIR)/$(1)/check.txt; exit $$status

# The chip's stream is read as it stands and never named as a prerequisite, because a
# prerequisite out of date would start the layout flow. It holds the partitions' streams.
drc-topmetal2:
	@$(call tm2_run,$(CHIP_NAME),$(TM2_CHIP_GDS),otb_chip)

# handmade layouts on which the check must fail, and those that must stand
drc-topmetal2-bad:
	$(PYTHON) tests/cases/drc_topmetal2/make_cases.py --out $(TM2_CASES)
	@$(call expect_failure,$(MAKE) -s drc-topmetal2-case TM2_CASE=wide_near,drc-topmetal2 wide_near) || exit 1
	@for case in wide_at_space wide_short_run narrow_near; do \
		$(MAKE) -s drc-topmetal2-case TM2_CASE=$$case || exit 1; \
	done
	@$(call expect_failure,$(PYTHON) scripts/check_drc_report.py $(TM2_CASES)/missing.lyrdb --rules $(TM2_RULES),drc-topmetal2 missing report)
	@head -c 600 $(TM2_DIR)/cases/wide_near/tm2.lyrdb > $(TM2_CASES)/cut_short.lyrdb
	@$(call expect_failure,$(PYTHON) scripts/check_drc_report.py $(TM2_CASES)/cut_short.lyrdb --rules $(TM2_RULES),drc-topmetal2 cut-short report)
	@$(call expect_failure,$(PYTHON) scripts/check_drc_report.py $(TM2_DIR)/cases/wide_at_space/tm2.lyrdb --rules $(TM2_RULES) TM2.b,drc-topmetal2 report without a rule)

drc-topmetal2-case:
	@$(call tm2_run,cases/$(TM2_CASE),$(TM2_CASES)/$(TM2_CASE).gds,$(TM2_CASE))
