# write-to-read separation of the partition's banks
# Port B writes a word at one edge and port A reads it at the next, so the time between them is the
# period less the lead of port A. The macro's views state no rule between the ports, so the allowance
# is the grade's band (port A at most 0.38 ns ahead at the tree stage) and 0.02 ns for the routed wires.
SEPARATION_DIR := $(OWN_DIR)/track_engine/sram_separation
SEPARATION_CORNERS := slow fast
SEPARATION_BANKS := 4
SEPARATION_ALLOWANCE := 0.40
SEPARATION_REPORTS := $(foreach corner,$(SEPARATION_CORNERS),$(SEPARATION_DIR)/$(corner).txt)
SEPARATION_CASES := tests/cases/sram_separation

.PHONY: sram-separation sram-separation-bad

# one session: corner, constraints, report
separation_session = FLAT_CORNER=$(1) FLAT_MODE=func SIGNOFF_MODE=func FLAT_TOP=track_engine \
	FLAT_NETLISTS="$(TE_FINAL).v" FLAT_SDC=$(2) FLAT_CLOCKS=propagated FLAT_SPEFS="=$(call TE_SPEF,$(1))" \
	FLAT_LEFS="$(TE_FLAT_LEFS)" FLAT_EXTRA_LIBS= FLAT_REPORT=$(basename $(3))_flat.txt SEPARATION_REPORT=$(3) \
	$(PNR_LIMIT) $(PNR_RUN) -log $(basename $(3)).log scripts/sram_separation.tcl > /dev/null 2>&1 \
	|| tail -3 $(basename $(3)).log

separation_check = $(PYTHON) scripts/check_sram_separation.py --banks $(SEPARATION_BANKS) \
	--allowance $(SEPARATION_ALLOWANCE) $(1)

# a session that fails leaves no report, which the check then fails on
$(SEPARATION_DIR)/%.txt: own-force
	@mkdir -p $(@D) && rm -f $@
	$(call separation_session,$*,$(TE_SDC),$@)

sram-separation: $(SEPARATION_REPORTS)
	@echo "sram separation: $(TE_NAME) from $(TE_FINAL).v"
	$(call separation_check,--period $(CORE_PERIOD_NS) $^) > $(SEPARATION_DIR)/check.txt; \
		status=$$?; cat $(SEPARATION_DIR)/check.txt; exit $$status

# bad inputs, each of which the check must fail on
# The first run delays the B_CLK wire of one bank by 0.5 ns, which puts port B behind port A beyond
# the allowance in either grade. A delay on port A alone would lengthen the separation.
SEPARATION_BAD := $(SEPARATION_DIR)/bad
separation_fails = if $(1); then echo "sram-separation-bad: $(2) passed a bad input"; exit 1; \
	else echo "sram-separation-bad: $(2) failed as it must"; fi

sram-separation-bad:
	@mkdir -p $(SEPARATION_BAD) && rm -f $(SEPARATION_BAD)/late_port_b.txt
	@cat $(TE_SDC) $(SEPARATION_CASES)/late_port_b.sdc > $(SEPARATION_BAD)/late_port_b.sdc
	@$(call separation_session,slow,$(SEPARATION_BAD)/late_port_b.sdc,$(SEPARATION_BAD)/late_port_b.txt)
	@$(call separation_fails,$(call separation_check,--period $(CORE_PERIOD_NS) $(SEPARATION_BAD)/late_port_b.txt) \
		> $(SEPARATION_BAD)/late_port_b_check.txt,sram separation with a late port B clock)
	@grep 'g_bank\[1\].* separation .* under' $(SEPARATION_BAD)/late_port_b_check.txt
	@$(call separation_fails,$(call separation_check,$(SEPARATION_CASES)/short_separation.txt) \
		> $(SEPARATION_BAD)/short_separation.txt,sram separation with a short separation)
	@grep 'g_bank\[2\].* separation 7.262 ns under 7.292' $(SEPARATION_BAD)/short_separation.txt
	@$(call separation_fails,$(call separation_check,$(SEPARATION_CASES)/missing_bank.txt) \
		> $(SEPARATION_BAD)/missing_bank.txt,sram separation with a bank missing)
	@grep '3 banks, where 4 are expected' $(SEPARATION_BAD)/missing_bank.txt
	@$(call separation_fails,$(call separation_check,$(SEPARATION_CASES)/unparsed_line.txt) \
		> $(SEPARATION_BAD)/unparsed_line.txt,sram separation with an unparsed line)
	@grep 'unparsed line' $(SEPARATION_BAD)/unparsed_line.txt
	@$(call separation_fails,$(call separation_check,$(SEPARATION_BAD)/missing.txt) \
		> $(SEPARATION_BAD)/missing_report.txt,sram separation without a report)
	@grep 'is missing' $(SEPARATION_BAD)/missing_report.txt
