OWN_DIR := build/own_checks
OWN_CORNERS := slow fast
OWN_MODES := func shift
PNR_LIMIT := timeout 1800

# simulation models
CELL_MODELS := $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
	$(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
PAD_MODELS := $(IO_DIR)/verilog/sg13g2_io.v tests/scan/bondpad_70x70.v
TE_MODELS := $(CELL_MODELS) $(SRAM_MODELS)
CHIP_MODELS := $(CELL_MODELS) $(SRAM_MODELS) $(PAD_MODELS)

# chip stage
# the chip is checked at its final stage once that exists, and at detailed placement until then.
# a placed chip is timed with ideal clocks and wires estimated from the placement.
CHIP_FINAL_DB ?= $(firstword $(wildcard $(CHIP_BUILD)/*_final.odb))
CHIP_STAGE_DB := $(or $(CHIP_FINAL_DB),$(CHIP_BUILD)/5_dpl.odb)
CHIP_STAGE := $(basename $(notdir $(CHIP_STAGE_DB)))
CHIP_STAGE_V := $(OWN_DIR)/otb_chip/$(CHIP_STAGE).v
ifeq ($(CHIP_FINAL_DB),)
CHIP_CLOCKS := ideal
CHIP_SPEF = $(OWN_DIR)/otb_chip/5_dpl_estimate.spef
else
CHIP_CLOCKS := propagated
CHIP_SPEF = $(firstword $(wildcard $(CHIP_BUILD)/$(CHIP_STAGE)_$(1).spef $(CHIP_BUILD)/$(CHIP_STAGE).spef))
endif

# views for the linked netlists
IO_LIB_slow := $(IO_LIB_SLOW)
IO_LIB_fast := $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
TE_SPEF = $(TE_BACKEND_SCRATCH)/11_final_$(1).spef
TE_FLAT_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
CHIP_FLAT_LEFS := $(TE_FLAT_LEFS) $(IO_LEF) $(BONDPAD_LEF)
PARTITIONS := u_track0 u_track1 u_track2 u_track3

.PHONY: own-scan own-clocks own-flat-timing own-four-state own-bench own-checks own-checks-bad
.PHONY: own-scan-te own-scan-chip own-clocks-te own-clocks-chip own-flat-timing-te own-flat-timing-chip
.PHONY: own-four-state-te own-four-state-chip own-random-start-chip own-cases own-force own-probes

# every run reads the levels' build outputs as they stand and never names them as prerequisites,
# because a prerequisite out of date would start the layout flow of that level.
own-force:

own-checks: own-scan own-clocks own-flat-timing own-four-state own-bench
own-scan: own-scan-te own-scan-chip
own-clocks: own-clocks-te own-clocks-chip
own-flat-timing: own-flat-timing-te own-flat-timing-chip
own-four-state: own-four-state-te own-four-state-chip own-random-start-chip

# chip netlist of the stage under check
$(CHIP_STAGE_V): own-force
	@mkdir -p $(@D)
	SCAN_DB=$(CHIP_STAGE_DB) SCAN_NETLIST=$@ $(PNR_LIMIT) $(PNR_RUN) -log $(@D)/$(CHIP_STAGE)_netlist.log scripts/scan_shift.tcl > /dev/null

# scan shift
own-scan-te:
	SIM=$(SIM) $(PYTHON) scripts/scan_shift.py track_engine $(TE_FINAL).v --models $(TE_MODELS) \
		--simulate "$(SIM_RUN) netlist" --work $(OWN_DIR)/track_engine/scan

own-scan-chip: $(CHIP_STAGE_V)
	@echo "otb_chip at $(CHIP_STAGE)"
	SIM=$(SIM) $(PYTHON) scripts/scan_shift.py otb_chip $< $(TE_FINAL).v --models $(CHIP_MODELS) \
		--simulate "$(SIM_RUN) netlist" --work $(OWN_DIR)/otb_chip/scan

# flat timing, one session a corner and mode
TE_FLAT := $(foreach corner,$(OWN_CORNERS),$(foreach mode,$(OWN_MODES),$(OWN_DIR)/track_engine/flat/$(corner)_$(mode).txt))
CHIP_FLAT := $(foreach corner,$(OWN_CORNERS),$(foreach mode,$(OWN_MODES),$(OWN_DIR)/otb_chip/flat/$(corner)_$(mode).txt))

$(OWN_DIR)/track_engine/flat/%.txt: own-force
	@mkdir -p $(@D)
	FLAT_CORNER=$(word 1,$(subst _, ,$*)) FLAT_MODE=$(word 2,$(subst _, ,$*)) SIGNOFF_MODE=$(word 2,$(subst _, ,$*)) \
	FLAT_TOP=track_engine FLAT_NETLISTS="$(TE_FINAL).v" FLAT_SDC=$(TE_SDC) FLAT_CLOCKS=propagated \
	FLAT_SPEFS="=$(call TE_SPEF,$(word 1,$(subst _, ,$*)))" FLAT_LEFS="$(TE_FLAT_LEFS)" FLAT_EXTRA_LIBS= \
	FLAT_REPORT=$@ $(PNR_LIMIT) $(PNR_RUN) -log $(@D)/$*.log scripts/flat_timing.tcl > /dev/null 2>&1 || tail -3 $(@D)/$*.log

$(OWN_DIR)/otb_chip/5_dpl_estimate.spef: own-force
	@mkdir -p $(@D)
	FLAT_CORNER=slow FLAT_REPORT=$(@D)/estimate.txt FLAT_ESTIMATE_DB=$(CHIP_BUILD)/5_dpl.odb FLAT_ESTIMATE_SPEF=$@ \
	FLAT_EXTRA_LIBS=$(IO_LIB_SLOW) FLAT_VIEW_LIBS=$(TE_LIB_SLOW) \
	$(PNR_LIMIT) $(PNR_RUN) -log $(@D)/5_dpl_estimate.log scripts/flat_timing.tcl > /dev/null

$(OWN_DIR)/otb_chip/flat/%.txt: $(CHIP_STAGE_V) $(if $(CHIP_FINAL_DB),,$(OWN_DIR)/otb_chip/5_dpl_estimate.spef)
	@mkdir -p $(@D)
	FLAT_CORNER=$(word 1,$(subst _, ,$*)) FLAT_MODE=$(word 2,$(subst _, ,$*)) \
	FLAT_TOP=otb_chip FLAT_NETLISTS="$(CHIP_STAGE_V) $(TE_FINAL).v" FLAT_CLOCKS=$(CHIP_CLOCKS) \
	FLAT_SDC=$(if $(filter shift,$(word 2,$(subst _, ,$*))),$(CHIP_SDC_SHIFT),$(CHIP_SDC)) \
	FLAT_SPEFS="=$(or $(call CHIP_SPEF,$(word 1,$(subst _, ,$*))),$(OWN_DIR)/otb_chip/missing_$(CHIP_STAGE).spef) \
		$(foreach partition,$(PARTITIONS),$(partition)=$(call TE_SPEF,$(word 1,$(subst _, ,$*))))" \
	FLAT_LEFS="$(CHIP_FLAT_LEFS)" FLAT_EXTRA_LIBS=$(IO_LIB_$(word 1,$(subst _, ,$*))) \
	FLAT_REPORT=$@ $(PNR_LIMIT) $(PNR_RUN) -log $(@D)/$*.log scripts/flat_timing.tcl > /dev/null 2>&1 || tail -3 $(@D)/$*.log

# a report rule that fails leaves no report, which its check then fails on
own-flat-timing-te: $(TE_FLAT)
	$(PYTHON) scripts/check_flat_timing.py $^

own-flat-timing-chip: $(CHIP_FLAT)
	@echo "otb_chip at $(CHIP_STAGE)"
	$(PYTHON) scripts/check_flat_timing.py $^

# clock insertion and skew on a routed level
TE_CLOCKS := $(foreach corner,$(OWN_CORNERS),$(OWN_DIR)/track_engine/clocks/$(corner).txt)
CHIP_CLOCK_REPORTS := $(foreach corner,$(OWN_CORNERS),$(OWN_DIR)/otb_chip/clocks/$(corner).txt)

$(OWN_DIR)/track_engine/clocks/%.txt: own-force
	@mkdir -p $(@D)
	FLAT_CORNER=$* FLAT_MODE=func SIGNOFF_MODE=func FLAT_TOP=track_engine FLAT_NETLISTS="$(TE_FINAL).v" \
	FLAT_SDC=$(TE_SDC) FLAT_CLOCKS=propagated FLAT_SPEFS="=$(call TE_SPEF,$*)" FLAT_LEFS="$(TE_FLAT_LEFS)" \
	FLAT_EXTRA_LIBS= FLAT_REPORT=$(@D)/$*_flat.txt CLOCK_REPORT=$@ \
	$(PNR_LIMIT) $(PNR_RUN) -log $(@D)/$*.log scripts/clock_report.tcl > /dev/null 2>&1 || tail -3 $(@D)/$*.log

$(OWN_DIR)/otb_chip/clocks/%.txt: $(CHIP_STAGE_V) $(if $(CHIP_FINAL_DB),,$(OWN_DIR)/otb_chip/5_dpl_estimate.spef)
	@mkdir -p $(@D)
	FLAT_CORNER=$* FLAT_MODE=func FLAT_TOP=otb_chip FLAT_NETLISTS="$(CHIP_STAGE_V) $(TE_FINAL).v" \
	FLAT_SDC=$(CHIP_SDC) FLAT_CLOCKS=$(CHIP_CLOCKS) \
	FLAT_SPEFS="=$(or $(call CHIP_SPEF,$*),$(OWN_DIR)/otb_chip/missing_$(CHIP_STAGE).spef) \
		$(foreach partition,$(PARTITIONS),$(partition)=$(call TE_SPEF,$*))" \
	FLAT_LEFS="$(CHIP_FLAT_LEFS)" FLAT_EXTRA_LIBS=$(IO_LIB_$*) \
	FLAT_REPORT=$(@D)/$*_flat.txt CLOCK_REPORT=$@ $(PNR_LIMIT) $(PNR_RUN) -log $(@D)/$*.log scripts/clock_report.tcl > /dev/null 2>&1 \
		|| tail -3 $(@D)/$*.log

own-clocks-te: $(TE_CLOCKS)
	$(PYTHON) scripts/check_clocks.py $^

own-clocks-chip: $(CHIP_CLOCK_REPORTS)
	@echo "otb_chip at $(CHIP_STAGE)"
	$(PYTHON) scripts/check_clocks.py $^

# four-state runs after reset
own-four-state-te:
	SIM=$(SIM) $(PYTHON) scripts/four_state.py tests/four_state/track_engine_reset_tb.sv $(TE_FINAL).v $(TE_MODELS) \
		--simulate "$(SIM_RUN) netlist" --work $(OWN_DIR)/track_engine/four_state

own-four-state-chip: $(CHIP_STAGE_V)
	SIM=$(SIM) $(PYTHON) scripts/four_state.py tests/four_state/otb_chip_reset_tb.sv $(CHIP_RTL) $(CHIP_MODELS) \
		--simulate "$(SIM_RUN) rtl" --work $(OWN_DIR)/otb_chip/four_state
	@echo "otb_chip at $(CHIP_STAGE)"
	SIM=$(SIM) $(PYTHON) scripts/four_state.py tests/four_state/otb_chip_reset_tb.sv $< $(TE_FINAL).v $(CHIP_MODELS) \
		--simulate "$(SIM_RUN) netlist" --work $(OWN_DIR)/otb_chip/four_state_netlist

# chip netlist from drawn start states, each run's seed in its log
own-random-start-chip: $(CHIP_STAGE_V)
	START_MODULE=otb_chip SIM=$(SIM) $(PYTHON) scripts/four_state.py tests/four_state/otb_chip_random_start_tb.sv \
		$< $(TE_FINAL).v $(CHIP_MODELS) --simulate "$(SIM_RUN) random" --seeds 3,5,11 \
		--work $(OWN_DIR)/otb_chip/random_start

# stop-restart figures of the testbench
BENCH_LOGS ?= $(CI_OUT)/otb_chip_function/bench

own-bench:
	$(PYTHON) scripts/check_bench.py $(BENCH_LOGS)

# testbench with the survivor probes, which the bench itself may not hold
BENCH_MODELS ?= $(CI_OUT)/otb_chip_function/bench/models.sv

own-probes:
	$(PYTHON) scripts/bench_probes.py --models $(BENCH_MODELS) --work $(OWN_DIR)/probes --jobs $(THREADS)

# bad inputs, on each of which a check must fail
OWN_CASES := $(OWN_DIR)/cases

own-cases:
	$(PYTHON) tests/cases/own_checks/make_cases.py --out $(OWN_CASES) --netlist $(TE_FINAL).v --rtl rtl

expect_failure = if $(1); then echo "own-checks-bad: $(2) passed a bad input"; exit 1; else echo "own-checks-bad: $(2) failed as it must"; fi

own-checks-bad: own-cases $(TE_CLOCKS)
	@$(call expect_failure,SIM=$(SIM) $(PYTHON) scripts/scan_shift.py track_engine $(OWN_CASES)/scan_cut_link.v \
		--models $(TE_MODELS) --simulate "$(SIM_RUN) netlist" --work $(OWN_CASES)/scan,scan shift)
	@$(call expect_failure,$(PYTHON) scripts/check_clocks.py $(TE_CLOCKS) --limit core_clk:all:skew=0.05,clock skew)
	@$(call expect_failure,FLAT_CORNER=slow FLAT_MODE=func SIGNOFF_MODE=func FLAT_TOP=track_engine \
		FLAT_NETLISTS="$(TE_FINAL).v" FLAT_SDC=$(TE_SDC) FLAT_CLOCKS=propagated \
		FLAT_SPEFS="=$(OWN_CASES)/missing.spef" FLAT_LEFS="$(TE_FLAT_LEFS)" FLAT_EXTRA_LIBS= \
		FLAT_REPORT=$(OWN_CASES)/flat_missing_spef.txt $(PNR_LIMIT) $(PNR_RUN) -log $(OWN_CASES)/flat_missing_spef.log \
		scripts/flat_timing.tcl > /dev/null 2>&1 || tail -1 $(OWN_CASES)/flat_missing_spef.log; \
		$(PYTHON) scripts/check_flat_timing.py $(OWN_CASES)/flat_missing_spef.txt,flat timing)
	@$(call expect_failure,SIM=$(SIM) $(PYTHON) scripts/four_state.py tests/four_state/otb_chip_reset_tb.sv \
		$(OWN_CASES)/rtl_unreset_divider/*.sv $(CHIP_MODELS) --simulate "$(SIM_RUN) rtl" \
		--work $(OWN_CASES)/four_state,four-state)
	@for case in bench_few_stops bench_slow_wake bench_cut_short; do \
		$(call expect_failure,$(PYTHON) scripts/check_bench.py tests/cases/own_checks/$$case,bench $$case) || exit 1; \
	done
	@mkdir -p $(OWN_CASES)/floorplan
	@awk '!/^ *sg13g2_dfrbpq_1 / || ++flops % 10' $(CHIP_NETLIST) > $(OWN_CASES)/floorplan/chip_sparse.v
	@$(call expect_failure,$(PYTHON) scripts/check_floorplan.py otb_chip $(CHIP_BUILD)/5_dpl.def \
		$(OWN_CASES)/floorplan/chip_sparse.v > $(OWN_CASES)/floorplan/chip_sparse.txt,chip floorplan with a sparse netlist)
	@grep -q 'starts .* full, outside' $(OWN_CASES)/floorplan/chip_sparse.txt
	@awk '$$2 == "u_track2" { $$(NF-3) += 40000 } { print }' $(CHIP_BUILD)/5_dpl.def > $(OWN_CASES)/floorplan/chip_wide_channel.def
	@$(call expect_failure,$(PYTHON) scripts/check_floorplan.py otb_chip $(OWN_CASES)/floorplan/chip_wide_channel.def \
		$(CHIP_NETLIST) > $(OWN_CASES)/floorplan/chip_wide_channel.txt,chip floorplan with a wide channel)
	@grep -q 'channel from u_track0 to u_track2 is' $(OWN_CASES)/floorplan/chip_wide_channel.txt
