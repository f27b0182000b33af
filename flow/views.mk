VIEWS_DIR := build/views$(G)
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_THREADS := 2
TE_VIEWS := $(VIEWS_DIR)/track_engine
CHIP_VIEWS := $(VIEWS_DIR)/otb_chip
VIEW_CORNERS := slow typ fast

.PHONY: views views-track-engine views-chip views-force views-bad stop-restart stop-restart-rtl stop-restart-gates \
	stop-restart-random reset-sweeps-random views-compare views-compare-bad

# Every view is made from the final databases as they stand, which are never prerequisites here,
# because a prerequisite out of date would start the layout flow of that level.
views-force:

need = for file in $(1); do test -s $$file || { echo "views: $$file is missing; the layout flow makes it"; exit 1; }; done

# A copied layout or view must not be older than the final database it belongs to.
need_fresh = test ! $(2) -nt $(1) || { echo "views: $(1) is older than $(2); the layout flow remakes it"; exit 1; }

# Each level reports whether its build still follows its sources, and the manifest records it.
build_state = $$($(MAKE) --no-print-directory -q $(1) > /dev/null 2>&1 && echo "up to date" || echo "out of date")

views: views-track-engine views-chip

$(VIEWS_DIR)/%: THREADS := $(VIEWS_THREADS)

# partition: layout and views as the flow built them, netlists and parasitics from the final database
TE_VIEW_FILES := $(foreach name,track_engine.gds track_engine.lef track_engine.v track_engine_power.v track_engine.sdc \
	$(foreach corner,$(VIEW_CORNERS),track_engine_$(corner).lib track_engine_$(corner).spef),$(TE_VIEWS)/$(name))

views-track-engine: $(TE_VIEW_FILES)
	@state="$(call build_state,te-backend)"; echo "track_engine build: $$state"; \
	$(PYTHON) scripts/check_views.py track_engine $(TE_VIEWS) --sdc $(TE_VIEWS)/track_engine.sdc \
		--source $(TE_FINAL).odb --note "track_engine build $$state"

$(TE_VIEWS)/track_engine.gds: views-force
	@mkdir -p $(@D)
	@$(call need,$(TE_GDS) $(TE_FINAL).odb)
	@$(call need_fresh,$(TE_GDS),$(TE_FINAL).odb)
	cp $(TE_GDS) $@

$(TE_VIEWS)/track_engine.lef: views-force
	@mkdir -p $(@D)
	@$(call need,$(TE_ROUTED_LEF) $(TE_FINAL).odb)
	@$(call need_fresh,$(TE_ROUTED_LEF),$(TE_FINAL).odb)
	cp $(TE_ROUTED_LEF) $@

$(TE_VIEWS)/track_engine_%.lib: views-force
	@mkdir -p $(@D)
	@$(call need,$(TE_FINAL)_$*.lib $(TE_FINAL).odb)
	@$(call need_fresh,$(TE_FINAL)_$*.lib,$(TE_FINAL).odb)
	cp $(TE_FINAL)_$*.lib $@

$(TE_VIEWS)/track_engine_%.spef: views-force
	@mkdir -p $(@D)
	@$(call need,$(TE_FINAL)_$*.spef $(TE_FINAL).odb)
	@$(call need_fresh,$(TE_FINAL)_$*.spef,$(TE_FINAL).odb)
	cp $(TE_FINAL)_$*.spef $@

# The hand-off constraints carry the grade's period and uncertainties in place of the grade table.
$(TE_VIEWS)/track_engine.sdc: views-force
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_sdc.py $(TE_SDC) --grade "$(GRADE)" --out $@

$(TE_VIEWS)/track_engine.v $(TE_VIEWS)/track_engine_power.v &: views-force
	@mkdir -p $(@D) $(VIEWS_WORK)
	@$(call need,$(TE_FINAL).odb)
	VIEW_TASK=layout VIEW_TOP=track_engine VIEW_DB=$(TE_FINAL).odb VIEW_OUT=$(TE_VIEWS) VIEW_LIBS="$(LIBS_SLOW)" \
		$(PNR_RUN) -log $(VIEWS_WORK)/track_engine_layout.log scripts/handoff_views.tcl > /dev/null 2>&1 \
		|| (tail -20 $(VIEWS_WORK)/track_engine_layout.log; exit 1)

# chip: layout with fill and seal ring as streamed, everything else from the final database
CHIP_VIEW_FILES := $(foreach name,otb_chip.gds otb_chip.lef otb_chip.v otb_chip_power.v otb_chip_func.sdc otb_chip_shift.sdc \
	pads.txt $(foreach corner,$(VIEW_CORNERS),otb_chip_$(corner).lib otb_chip_$(corner).spef),$(CHIP_VIEWS)/$(name))
CHIP_VIEW_LIBS_slow := $(LIBS_SLOW) $(IO_LIB_SLOW) $(TE_VIEWS)/track_engine_slow.lib
CHIP_VIEW_LIBS_typ := $(LIBS_TYP) $(IO_LIB_TYP) $(TE_VIEWS)/track_engine_typ.lib
CHIP_VIEW_LIBS_fast := $(LIBS_FAST) $(IO_LIB_FAST) $(TE_VIEWS)/track_engine_fast.lib

views-chip: $(CHIP_VIEW_FILES)
	@state="$(call build_state,chip-final chip-gds)"; echo "otb_chip build: $$state"; \
	$(PYTHON) scripts/check_views.py otb_chip $(CHIP_VIEWS) \
		--sdc $(CHIP_VIEWS)/otb_chip_func.sdc $(CHIP_VIEWS)/otb_chip_shift.sdc --timing-sdc $(VIEWS_WORK)/otb_chip_timing.sdc \
		--source $(CHIP_FINAL).odb $(TE_VIEWS)/track_engine.lef --note "otb_chip build $$state"

$(CHIP_VIEWS)/otb_chip.gds: views-force
	@mkdir -p $(@D)
	@$(call need,$(CHIP_GDS) $(CHIP_FINAL).odb)
	@$(call need_fresh,$(CHIP_GDS),$(CHIP_FINAL).odb)
	cp $(CHIP_GDS) $@

$(CHIP_VIEWS)/otb_chip_%.spef: views-force
	@mkdir -p $(@D)
	@$(call need,$(CHIP_FINAL)_$*.spef $(CHIP_FINAL).odb)
	@$(call need_fresh,$(CHIP_FINAL)_$*.spef,$(CHIP_FINAL).odb)
	cp $(CHIP_FINAL)_$*.spef $@

$(CHIP_VIEWS)/otb_chip_func.sdc: views-force
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_sdc.py $(CHIP_SDC) --grade "$(GRADE)" --out $@

$(CHIP_VIEWS)/otb_chip_shift.sdc: views-force
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_sdc.py $(CHIP_SDC_SHIFT) --grade "$(GRADE)" --out $@

$(CHIP_VIEWS)/pads.txt: views-force
	@mkdir -p $(@D)
	@$(call need,$(CHIP_FINAL).def)
	$(PYTHON) scripts/pad_table.py $(CHIP_FINAL).def > $@ || (cat $@; exit 1)

$(CHIP_VIEWS)/otb_chip.v $(CHIP_VIEWS)/otb_chip_power.v $(CHIP_VIEWS)/otb_chip.lef &: \
		views-force $(TE_VIEWS)/track_engine_slow.lib
	@mkdir -p $(@D) $(VIEWS_WORK)
	@$(call need,$(CHIP_FINAL).odb)
	VIEW_TASK=layout VIEW_ABSTRACT=1 VIEW_TOP=otb_chip VIEW_DB=$(CHIP_FINAL).odb VIEW_OUT=$(CHIP_VIEWS) \
		VIEW_LIBS="$(CHIP_VIEW_LIBS_slow)" \
		$(PNR_RUN) -log $(VIEWS_WORK)/otb_chip_layout.log scripts/handoff_views.tcl > /dev/null 2>&1 \
		|| (tail -20 $(VIEWS_WORK)/otb_chip_layout.log; exit 1)

# The timing views are written in func mode from the constraints without their board drivers.
$(VIEWS_WORK)/otb_chip_timing.sdc: views-force
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $(CHIP_SDC) > $@

$(CHIP_VIEWS)/otb_chip_%.lib: views-force $(CHIP_VIEWS)/otb_chip_%.spef $(VIEWS_WORK)/otb_chip_timing.sdc $(TE_VIEWS)/track_engine_%.lib
	VIEW_TASK=timing VIEW_CORNER=$* VIEW_TOP=otb_chip VIEW_DB=$(CHIP_FINAL).odb VIEW_OUT=$(CHIP_VIEWS) \
		VIEW_LIBS="$(CHIP_VIEW_LIBS_$*)" VIEW_SDC=$(VIEWS_WORK)/otb_chip_timing.sdc \
		$(PNR_RUN) -log $(VIEWS_WORK)/otb_chip_$*.log scripts/handoff_views.tcl > /dev/null 2>&1 \
		|| (tail -20 $(VIEWS_WORK)/otb_chip_$*.log; exit 1)

# stop-restart run of the testbench on the RTL and on the hand-off netlists, with its figures
STOP_RESTART_DIR := $(VIEWS_DIR)/stop_restart

stop-restart: stop-restart-rtl stop-restart-gates stop-restart-random

stop-restart-rtl stop-restart-gates stop-restart-random: THREADS := $(VIEWS_THREADS)

stop-restart-rtl:
	SIM=$(SIM) $(PYTHON) scripts/stop_restart.py $(CHIP_SOURCES) $(CHIP_MODELS) --simulate "$(SIM_RUN) rtl" \
		--work $(STOP_RESTART_DIR)/rtl --label rtl

stop-restart-gates:
	SIM=$(SIM) $(PYTHON) scripts/stop_restart.py $(CHIP_VIEWS)/otb_chip.v $(TE_VIEWS)/track_engine.v $(CHIP_MODELS) \
		--simulate "$(SIM_RUN) netlist" --work $(STOP_RESTART_DIR)/gates --label gates

# The random start draws every register and memory bit of the chip from the seed, and runs at the
# simulator's plain pace (about four minutes).
STOP_RESTART_SEED := 5

stop-restart-random:
	START_SEED=$(STOP_RESTART_SEED) START_MODULE=otb_chip SIM=$(SIM) $(PYTHON) scripts/stop_restart.py \
		$(CHIP_VIEWS)/otb_chip.v $(TE_VIEWS)/track_engine.v $(CHIP_MODELS) --simulate "$(SIM_RUN) random" \
		--work $(STOP_RESTART_DIR)/random --label "gates from random start $(STOP_RESTART_SEED)"

# reset sweeps of the testbench on the hand-off netlists from a random start, two runs side by side
RESET_SWEEPS_DIR := $(VIEWS_DIR)/reset_sweeps
RESET_SWEEPS_SEED := 5

reset-sweeps-random: THREADS := $(VIEWS_THREADS)

reset-sweeps-random:
	START_SEED=$(RESET_SWEEPS_SEED) START_MODULE=otb_chip SIM=$(SIM) $(PYTHON) scripts/reset_sweeps.py \
		$(CHIP_VIEWS)/otb_chip.v $(TE_VIEWS)/track_engine.v $(CHIP_MODELS) --simulate "$(SIM_RUN) random" \
		--work $(RESET_SWEEPS_DIR) --label "gates from random start $(RESET_SWEEPS_SEED)"

# bad inputs, on each of which a check must fail
VIEWS_BAD := $(VIEWS_WORK)/bad
views_expect_failure = if $(1) > $(VIEWS_BAD)/last.txt 2>&1; then echo "views-bad: $(2) passed a bad input"; exit 1; \
	else echo "views-bad: $(2) failed as it must: $$(grep -m1 FAIL $(VIEWS_BAD)/last.txt)"; fi

views-bad:
	@$(call need,$(TE_VIEW_FILES) $(CHIP_VIEWS)/otb_chip.v $(STOP_RESTART_DIR)/rtl/stop_restart.log $(CHIP_FINAL).def \
		$(RESET_SWEEPS_DIR)/reset_link.log)
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)/pin $(VIEWS_BAD)/corner
	@cp $(TE_VIEW_FILES) $(VIEWS_BAD)/pin/ && cp $(TE_VIEW_FILES) $(VIEWS_BAD)/corner/
	@sed -i '/^  PIN scan_in$$/,/^  END scan_in$$/d' $(VIEWS_BAD)/pin/track_engine.lef
	@$(call views_expect_failure,$(PYTHON) scripts/check_views.py track_engine $(VIEWS_BAD)/pin \
		--sdc $(VIEWS_BAD)/pin/track_engine.sdc,abstract without a pin)
	@cp $(VIEWS_BAD)/corner/track_engine_slow.lib $(VIEWS_BAD)/corner/track_engine_fast.lib
	@$(call views_expect_failure,$(PYTHON) scripts/check_views.py track_engine $(VIEWS_BAD)/corner \
		--sdc $(VIEWS_BAD)/corner/track_engine.sdc,fast view with the slow delays)
	@sed -e 's/IO_BOND_u_pad_rst_n\.u_pad /IO_BOND_u_pad_lost.u_pad /' $(CHIP_FINAL).def > $(VIEWS_BAD)/unpaired.def
	@$(call views_expect_failure,$(PYTHON) scripts/pad_table.py $(VIEWS_BAD)/unpaired.def,pad table with a bond pad and no pad cell)
	@sed -e 's/matched \([0-9]*\)/matched 0/' $(STOP_RESTART_DIR)/rtl/stop_restart.log > $(VIEWS_BAD)/lost.log
	@$(call views_expect_failure,$(PYTHON) scripts/stop_restart.py --log $(VIEWS_BAD)/lost.log,stop-restart figures with lost events)
	@sed -e '/u_track2/s/restarts [0-9]*/restarts 3/' $(STOP_RESTART_DIR)/rtl/stop_restart.log > $(VIEWS_BAD)/gate.log
	@$(call views_expect_failure,$(PYTHON) scripts/stop_restart.py --log $(VIEWS_BAD)/gate.log,stop-restart figures with a gate that restarted too few times)
	@grep -v '^core reset over the output link' $(RESET_SWEEPS_DIR)/reset_link.log > $(VIEWS_BAD)/unswept.log
	@$(call views_expect_failure,$(PYTHON) scripts/reset_sweeps.py --log $(VIEWS_BAD)/unswept.log,reset sweeps without the link sweep)
	@grep -v '^TALLY' $(STOP_RESTART_DIR)/rtl/stop_restart.log > $(VIEWS_BAD)/untallied.log
	@$(call views_expect_failure,$(PYTHON) scripts/stop_restart.py --log $(VIEWS_BAD)/untallied.log,stop-restart figures without a tally)
	@awk '/\.X\(peak_votes\[0\]\)\);/ { sub(/sg13g2_buf_[0-9]+/, "sg13g2_inv_1", previous); sub(/\.X\(/, ".Y(") } \
		NR > 1 { print previous } { previous = $$0 } END { print previous }' $(TE_VIEWS)/track_engine.v > $(VIEWS_BAD)/inverted.v
	@grep -q 'sg13g2_inv_1 output' $(VIEWS_BAD)/inverted.v || { echo "views-bad: no output buffer to invert"; exit 1; }
	@$(call views_expect_failure,SIM=$(SIM) THREADS=$(VIEWS_THREADS) $(PYTHON) scripts/stop_restart.py $(CHIP_VIEWS)/otb_chip.v \
		$(VIEWS_BAD)/inverted.v $(CHIP_MODELS) --simulate "$(SIM_RUN) netlist" --work $(VIEWS_BAD)/inverted,stop-restart on a partition with an inverted output)
	@$(call views_expect_failure,$(PYTHON) scripts/handoff_sdc.py $(CHIP_SDC) --grade unknown --out $(VIEWS_BAD)/unknown.sdc,hand-off constraints of an unknown grade)
	@sed 's|^source sdc/grade.tcl|&\n&|' $(CHIP_SDC) > $(VIEWS_BAD)/twice.sdc
	@$(call views_expect_failure,$(PYTHON) scripts/handoff_sdc.py $(VIEWS_BAD)/twice.sdc --grade "$(GRADE)" --out $(VIEWS_BAD)/twice_out.sdc,hand-off constraints that read the grade table twice)

# views against an earlier run's, every difference listed in runs/views_expected.csv
views-compare:
	@test -n "$(VIEWS_BEFORE)" || { echo "views-compare: VIEWS_BEFORE must name the views folder to compare with"; exit 1; }
	$(PYTHON) scripts/compare_views.py $(VIEWS_BEFORE) $(VIEWS_DIR) --expected runs/views_expected.csv

# The pair before and after differs only as listed and must pass. Each bad folder must fail on its own changed file.
VIEWS_COMPARE_CASES := tests/cases/views_compare
VIEWS_COMPARE_BAD := value:track_engine/track_engine.sdc layout:track_engine/track_engine.gds lost:track_engine/track_engine.v

views-compare-bad:
	@result=$$($(PYTHON) scripts/compare_views.py $(VIEWS_COMPARE_CASES)/before $(VIEWS_COMPARE_CASES)/after \
		--expected runs/views_expected.csv) || { echo "$$result"; echo "views-compare-bad: the listed differences failed"; exit 1; }; \
		echo "$$result" | tail -1
	@for bad in $(VIEWS_COMPARE_BAD); do \
		folder=$(VIEWS_COMPARE_CASES)/bad_$${bad%%:*}; file=$${bad#*:}; \
		if result=$$($(PYTHON) scripts/compare_views.py $(VIEWS_COMPARE_CASES)/before $$folder --expected runs/views_expected.csv); then \
			echo "views-compare-bad: $$folder passed"; exit 1; fi; \
		echo "$$result" | grep '^compare views: FAIL' | grep -q "$$file" \
			|| { echo "$$result"; echo "views-compare-bad: $$folder did not fail on $$file"; exit 1; }; \
		echo "views-compare-bad: $$folder failed as it must: $$(echo "$$result" | tail -1)"; \
	done
