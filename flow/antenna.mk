ANTENNA_DIR := build/antenna$(G)
ANTENNA_KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK := $(ANTENNA_DIR)/strict.drc
ANTENNA_ALLOWANCE := 220
ANTENNA_LIMIT := timeout 7200
ANTENNA_CASES := $(ANTENNA_DIR)/cases
ANTENNA_CHIP_GDS ?= $(CHIP_GDS)
ANTENNA_TE_GDS ?= $(TE_GDS)

.PHONY: antenna-strict antenna-strict-te antenna-strict-bad antenna-case

# strict copy of the kit's antenna deck
# The kit's deck takes a gate as protected once any diffusion joins its net, even where only a
# higher metal joins the driver, so it passes the nets whose gates a partition's or a pad's
# abstract hides. The copy takes a layer's ratio as zero only where a driver or diode is joined
# on that layer or below, and never applies the limit for protected gates. The copy is checked
# for each edit, since a kit with other lines would leave the deck as lenient as before.
$(ANTENNA_DECK): $(ANTENNA_KIT_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" $< > $@.new
	grep -q "put('has_diode', 0)" $@.new
	grep -q '{ "d" => diode, var =>' $@.new
	grep -q "area(d) > 0.16 ? 0 : area(#{var})" $@.new
	grep -q "^script_dir = '$(ANTENNA_KIT_DECKS)'" $@.new
	mv $@.new $@

# deck on one GDS: level, GDS, top cell
# The report is removed first, so that a deck that stops leaves no old report to pass.
antenna_run = rm -f $(ANTENNA_DIR)/$(1)/antenna.lyrdb; mkdir -p $(ANTENNA_DIR)/$(1); \
	test -f $(2) || { echo "antenna: FAIL, $(2) is missing"; exit 1; }; \
	start=$$(date +%s); \
	$(ANTENNA_LIMIT) klayout -b -r $(ANTENNA_DECK) -rd input=$(abspath $(2)) -rd topcell=$(3) \
		-rd report=$(abspath $(ANTENNA_DIR)/$(1)/antenna.lyrdb) -rd log=$(abspath $(ANTENNA_DIR)/$(1)/deck.log) \
		-rd threads=$(THREADS) > $(ANTENNA_DIR)/$(1)/run.log 2>&1 \
		|| { tail -5 $(ANTENNA_DIR)/$(1)/run.log; echo "antenna: FAIL, the deck stopped"; exit 1; }; \
	echo "antenna: deck took $$(( $$(date +%s) - start )) s"; \
	$(PYTHON) scripts/check_antenna.py $(ANTENNA_DIR)/$(1)/antenna.lyrdb --top $(3) --allowance $(ANTENNA_ALLOWANCE) \
		> $(ANTENNA_DIR)/$(1)/check.txt; status=$$?; cat $(ANTENNA_DIR)/$(1)/check.txt; exit $$status

# The layouts are read as they stand and never named as prerequisites, because a prerequisite
# out of date would start the layout flow.
antenna-strict: $(ANTENNA_DECK)
	@$(call antenna_run,otb_chip,$(ANTENNA_CHIP_GDS),otb_chip)

antenna-strict-te: $(ANTENNA_DECK)
	@$(call antenna_run,track_engine,$(ANTENNA_TE_GDS),track_engine)

# handmade layouts on which the check must fail, and one that must stand
antenna-strict-bad: $(ANTENNA_DECK)
	$(PYTHON) tests/cases/antenna/make_cases.py --out $(ANTENNA_CASES)
	@for case in over_allowance driver_above; do \
		$(call expect_failure,$(MAKE) -s antenna-case ANTENNA_CASE=$$case,antenna $$case) || exit 1; \
	done
	@$(MAKE) -s antenna-case ANTENNA_CASE=within_allowance
	@$(call expect_failure,$(PYTHON) scripts/check_antenna.py $(ANTENNA_CASES)/missing.lyrdb,antenna missing report)
	@head -c 2000 $(ANTENNA_DIR)/cases/over_allowance/antenna.lyrdb > $(ANTENNA_CASES)/cut_short.lyrdb
	@$(call expect_failure,$(PYTHON) scripts/check_antenna.py $(ANTENNA_CASES)/cut_short.lyrdb,antenna cut-short report)

antenna-case: $(ANTENNA_DECK)
	@$(call antenna_run,cases/$(ANTENNA_CASE),$(ANTENNA_CASES)/$(ANTENNA_CASE).gds,$(ANTENNA_CASE))
