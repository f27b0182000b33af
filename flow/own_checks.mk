OWN_DIR := build/own_checks$(G)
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
TE_SPEF = $(TE_FINAL)_$(1).spef
TE_FLAT_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
CHIP_FLAT_LEFS := $(TE_FLAT_LEFS) $(IO_LEF) $(BONDPAD_LEF)
PARTITIONS := u_track0 u_track1 u_track2 u_track3

.PHONY: own-scan own-clocks own-flat-timing own-four-state own-bench own-checks own-checks-bad
.PHONY: own-scan-te own-scan-chip own-clocks-te own-clocks-chip own-flat-timing-te own-flat-timing-chip
.PHONY: own-four-state-te own-four-state-chip own-random-start-chip own-cases own-force own-edge-paths own-probes own-probes-bad \
	own-gated-paths

# every run reads the levels' build outputs as they stand and never names them as prerequisites,
# because a prerequisite out of date would start the layout flow of that level.
own-force:

own-checks: own-scan own-clocks own-flat-timing own-gated-paths own-four-state own-bench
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
	FLAT_LEFS="$(CHIP_FLAT_LEFS)" FLAT_EXTRA_LIBS=$(IO_LIB_$(word 1,$(subst _, ,$*))) FLAT_EDGE_REPORT=$(@D)/$*_edge.txt \
	$(if $(filter func,$(word 2,$(subst _, ,$*))),FLAT_GATED_REPORT=$(@D)/$*_gated.txt FLAT_GATED_BANKS="$(GATED_BANKS)") \
	$(if $(CHIP_FINAL_DB),FLAT_UNWIRED="=$(CHIP_BUILD)/$(CHIP_STAGE)_unwired.txt") \
	FLAT_REPORT=$@ $(PNR_LIMIT) $(PNR_RUN) -log $(@D)/$*.log scripts/flat_timing.tcl > /dev/null 2>&1 || tail -3 $(@D)/$*.log

# a report rule that fails leaves no report, which its check then fails on
own-flat-timing-te: $(TE_FLAT)
	$(PYTHON) scripts/check_flat_timing.py $^

own-flat-timing-chip: $(CHIP_FLAT)
	@echo "otb_chip at $(CHIP_STAGE)"
	$(PYTHON) scripts/check_flat_timing.py $^

# setup and hold into the gates of the chip's banks and their flops, at least 0.10 ns of setup at
# the slow corner
GATED_BANKS := hit_fifo u_hit.u_fifo.g_gated.g_entry hit_select u_iter.u_select.g_bank output_fifo u_out.g_entry
GATED_NAMES = $(foreach bank,$(GATED_BANKS),$(if $(findstring .,$(bank)),,$(bank)))

own-gated-paths: $(CHIP_FLAT)
	$(PYTHON) scripts/check_gated_paths.py --banks "$(GATED_NAMES)" \
		$(foreach corner,$(OWN_CORNERS),$(OWN_DIR)/otb_chip/flat/$(corner)_func_gated.txt)

# worst paths across the partition edge, from sign-off's timing and from the flat timing
CHIP_SIGNOFF_OUT := build/signoff/$(CHIP_NAME)

own-edge-paths: $(CHIP_FLAT)
	$(PYTHON) scripts/edge_paths.py --signoff $(CHIP_SIGNOFF_OUT)/timing --flat $(OWN_DIR)/otb_chip/flat \
		--out $(OWN_DIR)/otb_chip/edge_paths.txt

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
	$(if $(CHIP_FINAL_DB),FLAT_UNWIRED="=$(CHIP_BUILD)/$(CHIP_STAGE)_unwired.txt") \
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
	SIM=$(SIM) $(PYTHON) scripts/four_state.py tests/four_state/otb_chip_reset_tb.sv $(CHIP_SOURCES) $(CHIP_MODELS) \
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

PROBES_DIR ?= $(OWN_DIR)/probes

own-probes:
	$(PYTHON) scripts/bench_probes.py --models $(BENCH_MODELS) --work $(PROBES_DIR) --jobs $(THREADS)

# the probe's assertions on forced faults, on the build that own-probes left
own-probes-bad:
	@for fault in fifo shift forward peak; do \
		$(PROBES_DIR)/obj/bench +test=reset_cam +probe_bad=$$fault +period_ns=$(CORE_PERIOD_NS) > $(PROBES_DIR)/bad_$$fault.log 2>&1; \
		if grep -q '^BENCH PASS' $(PROBES_DIR)/bad_$$fault.log || ! grep -q 'Assertion failed.*PROBE' $(PROBES_DIR)/bad_$$fault.log; then \
			echo "own-probes-bad: the forced $$fault fault passed the probe's assertions"; exit 1; fi; \
		grep -m 1 'Assertion failed.*PROBE' $(PROBES_DIR)/bad_$$fault.log | sed "s/.*PROBE/  $$fault: PROBE/"; \
	done; \
	echo "own-probes-bad: every forced fault failed"

# bad inputs, on each of which a check must fail
OWN_CASES := $(OWN_DIR)/cases

own-cases:
	$(PYTHON) tests/cases/own_checks/make_cases.py --out $(OWN_CASES) --netlist $(TE_FINAL).v --rtl rtl

expect_failure = if $(1); then echo "own-checks-bad: $(2) passed a bad input"; exit 1; else echo "own-checks-bad: $(2) failed as it must"; fi

# The sparse chip netlist drops every fifth flop of the commonest kind, about 3.6 points of the own
# region's start; every tenth left a start of 52.9% inside the band.
own-checks-bad: own-cases $(TE_CLOCKS)
	@$(call expect_failure,SIM=$(SIM) $(PYTHON) scripts/scan_shift.py track_engine $(OWN_CASES)/scan_cut_link.v \
		--models $(TE_MODELS) --simulate "$(SIM_RUN) netlist" --work $(OWN_CASES)/scan,scan shift)
	@$(call expect_failure,SIM=$(SIM) $(PYTHON) scripts/scan_shift.py track_engine $(OWN_CASES)/scan_spare_in_chain.v \
		--models $(TE_MODELS) --simulate "$(SIM_RUN) netlist" --work $(OWN_CASES)/scan_spare \
		> $(OWN_CASES)/scan_spare_in_chain.txt,scan shift with a spare flop in the chain)
	@grep -q 'spare flop .* is in the chain' $(OWN_CASES)/scan_spare_in_chain.txt
	@$(call expect_failure,SIM=$(SIM) $(PYTHON) scripts/scan_shift.py track_engine $(OWN_CASES)/scan_bypassed_flop.v \
		--models $(TE_MODELS) --simulate "$(SIM_RUN) netlist" --work $(OWN_CASES)/scan_bypassed \
		> $(OWN_CASES)/scan_bypassed_flop.txt,scan shift with a flop left out of the chain)
	@grep -q 'the chains hold .* flops, spare flops apart' $(OWN_CASES)/scan_bypassed_flop.txt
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
	@$(call expect_failure,$(PYTHON) scripts/check_gated_paths.py --banks "$(GATED_NAMES)" \
		tests/cases/own_checks/gated_thin/slow_func_gated.txt,gated paths with a thin setup)
	@$(call expect_failure,$(PYTHON) scripts/check_gated_paths.py --banks "$(GATED_NAMES)" \
		tests/cases/own_checks/gated_short/slow_func_gated.txt,gated paths with a bank missing)
	@for case in bench_few_stops bench_slow_wake bench_cut_short; do \
		$(call expect_failure,$(PYTHON) scripts/check_bench.py tests/cases/own_checks/$$case,bench $$case) || exit 1; \
	done
	@mkdir -p $(OWN_CASES)/floorplan
	@awk '!/^ *sg13g2_dfrbpq_1 / || ++flops % 5' $(CHIP_NETLIST) > $(OWN_CASES)/floorplan/chip_sparse.v
	@$(call expect_failure,$(PYTHON) scripts/check_floorplan.py otb_chip $(CHIP_BUILD)/5_dpl.def \
		$(OWN_CASES)/floorplan/chip_sparse.v > $(OWN_CASES)/floorplan/chip_sparse.txt,chip floorplan with a sparse netlist)
	@grep -q 'starts .* full, outside' $(OWN_CASES)/floorplan/chip_sparse.txt
	@awk '$$2 == "u_track2" { $$(NF-3) += 40000 } { print }' $(CHIP_BUILD)/5_dpl.def > $(OWN_CASES)/floorplan/chip_wide_channel.def
	@$(call expect_failure,$(PYTHON) scripts/check_floorplan.py otb_chip $(OWN_CASES)/floorplan/chip_wide_channel.def \
		$(CHIP_NETLIST) > $(OWN_CASES)/floorplan/chip_wide_channel.txt,chip floorplan with a wide channel)
	@grep -q 'channel from u_track0 to u_track2 is' $(OWN_CASES)/floorplan/chip_wide_channel.txt
	@$(PYTHON) tests/cases/floorplan/spare_cases.py track_engine $(TE_BUILD)/5_dpl.def $(TE_BUILD)/1_synth.v \
		--out $(OWN_CASES)/floorplan/te_spares
	@$(PYTHON) tests/cases/floorplan/spare_cases.py otb_chip $(CHIP_BUILD)/5_dpl.def $(CHIP_NETLIST) \
		--out $(OWN_CASES)/floorplan/chip_spares
	@test -s $(TE_SIGNOFF_REPORT) || { echo "own-checks-bad: $(TE_SIGNOFF_REPORT) is missing"; exit 1; }
	@sed -e 's/\("build\/$(TE_NAME)\/11_final\.gds": "\)[0-9a-f]*/\1'$$(printf '0%.0s' $$(seq 64))'/' $(TE_SIGNOFF_REPORT) > $(OWN_CASES)/partition_run.json
	@! cmp -s $(TE_SIGNOFF_REPORT) $(OWN_CASES)/partition_run.json || { echo "own-checks-bad: no GDS digest to alter"; exit 1; }
	@$(call expect_failure,$(PYTHON) scripts/partition_run.py $(OWN_CASES)/partition_run.json --need $(TE_GDS),partition run on another GDS)

# exception tables, one session a level and mode at the slow corner
# Each level is read from its final database with the sign-off command's parasitics, and its
# totals are compared with the sign-off's exceptions item when that report is there.
EXC_DIR := build/exceptions$(G)
SIGNOFF_OUT ?= build/signoff
EXC_CORNER := slow_1p08V_125C
EXC_REASONS := sdc/exception_reasons.toml
EXCEPTIONS_RUN ?= commit $(shell git rev-parse --short HEAD)
TE_EXC_LIBS = $(LIBS_SLOW)
CHIP_EXC_LIBS = $(LIBS_SLOW) $(IO_LIB_SLOW) $(TE_LIB_SLOW) views/bondpad_70x70.lib
TE_EXC_SPEF = $(SIGNOFF_OUT)/$(TE_NAME)/parasitics/$(EXC_CORNER).spef
CHIP_EXC_SPEF = $(SIGNOFF_OUT)/$(CHIP_NAME)/parasitics/$(EXC_CORNER).spef

.PHONY: exceptions exceptions-te exceptions-chip exceptions-bad

exceptions: exceptions-te exceptions-chip

# one session: database, views, parasitics, constraints, mode, report
exceptions_session = EXC_DB=$(1) EXC_LIBS="$(2)" EXC_SPEF=$(3) EXC_SDC=$(4) EXC_MODE=$(5) EXC_REPORT=$(6) \
	$(PNR_LIMIT) $(PNR_RUN) -log $(basename $(6)).log scripts/count_exceptions.tcl > /dev/null 2>&1 \
	|| (tail -3 $(basename $(6)).log; exit 1)

$(EXC_DIR)/track_engine/%.tsv: own-force
	@mkdir -p $(@D)
	$(call exceptions_session,$(TE_FINAL).odb,$(TE_EXC_LIBS),$(TE_EXC_SPEF),$(TE_SDC),$*,$@)

$(EXC_DIR)/otb_chip/%.tsv: own-force
	@mkdir -p $(@D)
	$(call exceptions_session,$(CHIP_FINAL).odb,$(CHIP_EXC_LIBS),$(CHIP_EXC_SPEF),$(if $(filter shift,$*),$(CHIP_SDC_SHIFT),$(CHIP_SDC)),$*,$@)

# one table: reports, title, sign-off folder, layout, output, record
exceptions_table = $(PYTHON) scripts/format_exceptions.py $(1) --reasons $(EXC_REASONS) --partitions track_engine \
	--title "$(2), $(EXCEPTIONS_RUN)" --signoff $(3)/report.json $(if $(4),--layout $(4)) --out $(5) \
	$(if $(and $(6),$(EXCEPTIONS_RECORD)),--into $(6))

exceptions-te: $(EXC_DIR)/track_engine/func.tsv $(EXC_DIR)/track_engine/shift.tsv
	@echo "exceptions: track_engine from $(TE_FINAL).odb with $(SIGNOFF_OUT)/$(TE_NAME)"
	$(call exceptions_table,$^,Exceptions of the partition,$(SIGNOFF_OUT)/$(TE_NAME),$(TE_FINAL).def,\
		$(EXC_DIR)/track_engine.rst,runs/$(TE_NAME)_signoff.rst)

exceptions-chip: $(EXC_DIR)/otb_chip/func.tsv $(EXC_DIR)/otb_chip/shift.tsv
	@echo "exceptions: otb_chip from $(CHIP_FINAL).odb and $(TE_LIB_SLOW) with $(SIGNOFF_OUT)/$(CHIP_NAME)"
	$(call exceptions_table,$^,Exceptions of the chip,$(SIGNOFF_OUT)/$(CHIP_NAME),$(CHIP_FINAL).def,\
		$(EXC_DIR)/otb_chip.rst,runs/$(CHIP_NAME)_signoff.rst)

# bad inputs of the exception tables, made from the partition and chip as built
EXC_BAD := $(EXC_DIR)/bad
EXC_CASES := tests/cases/own_checks
EXC_NO_PATH = $(call exceptions_session,$(CHIP_FINAL).odb,$(CHIP_EXC_LIBS),$(CHIP_EXC_SPEF),$(EXC_BAD)/no_path.sdc,func,$(EXC_BAD)/no_path.tsv)
EXC_UNPARSABLE = $(call exceptions_session,$(TE_FINAL).odb,$(TE_EXC_LIBS),$(TE_EXC_SPEF),$(EXC_BAD)/unparsable.sdc,func,$(EXC_BAD)/unparsable.tsv)
EXC_UNPARSABLE_TABLE = $(call exceptions_table,$(EXC_BAD)/unparsable.tsv,Unparsable,$(EXC_BAD),,$(EXC_BAD)/unparsable.rst)
EXC_NO_SPEF = $(call exceptions_session,$(TE_FINAL).odb,$(TE_EXC_LIBS),$(EXC_BAD)/missing.spef,$(TE_SDC),func,$(EXC_BAD)/missing.tsv)
EXC_MISCOUNTED_TABLE = $(call exceptions_table,$(EXC_DIR)/track_engine/func.tsv $(EXC_DIR)/track_engine/shift.tsv,Miscounted,$(EXC_BAD)/signoff,$(TE_FINAL).def,$(EXC_BAD)/miscounted.rst)

exceptions-bad: $(EXC_DIR)/track_engine/func.tsv $(EXC_DIR)/track_engine/shift.tsv
	@mkdir -p $(EXC_BAD)/signoff
	@cat $(CHIP_SDC) $(EXC_CASES)/exceptions_no_path.sdc > $(EXC_BAD)/no_path.sdc
	@$(call expect_failure,$(EXC_NO_PATH),exceptions with a line that matches nothing)
	@grep -q 'matches no path in mode func' $(EXC_BAD)/no_path.log
	@cat $(TE_SDC) $(EXC_CASES)/exceptions_unparsable.sdc > $(EXC_BAD)/unparsable.sdc
	@$(EXC_UNPARSABLE)
	@$(call expect_failure,$(EXC_UNPARSABLE_TABLE) 2> $(EXC_BAD)/unparsable.txt,exceptions with a line that cannot be parsed)
	@grep -q 'cannot be parsed' $(EXC_BAD)/unparsable.txt
	@$(call expect_failure,$(EXC_NO_SPEF),exceptions without parasitics)
	@grep -q 'missing.spef is missing' $(EXC_BAD)/missing.log
	@test -f $(SIGNOFF_OUT)/$(TE_NAME)/report.json || (echo "exceptions-bad: no report.json in $(SIGNOFF_OUT)/$(TE_NAME)"; exit 1)
	@$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
		report["checks"]["exceptions"]["figures"]["excepted_endpoints"]["value"] += 1; \
		json.dump(report, open(sys.argv[2], "w"))' $(SIGNOFF_OUT)/$(TE_NAME)/report.json $(EXC_BAD)/signoff/report.json
	@$(call expect_failure,$(EXC_MISCOUNTED_TABLE) 2> $(EXC_BAD)/miscounted.txt,exceptions against a sign-off report that counts one more)
	@grep -q 'counts differ' $(EXC_BAD)/miscounted.txt

# fill timing
# Each level is extracted and timed in every mode and corner without its fill and with it, and the
# chip with fill reads the partition's views written from the filled partition. A third chip run
# takes those views without the chip's own fill, to tell the two apart. The chip's runs also give
# the worst paths through the partitions' pins (edge.txt).
FILL_DIR := $(OWN_DIR)/fill_timing
# The 130 MHz grade keeps 0.020 ns of hold with fill in every mode and corner.
FILL_HOLD_FLOOR := $(if $(GRADE),--hold-floor 0.020)
FILL_TE_SCENES := slow,typ,fast
FILL_CHIP_SCENES := func_slow,func_typ,func_fast,shift_slow,shift_typ,shift_fast
FILL_STAGE_track_engine := 11_final
FILL_STAGE_otb_chip := 10_final
fill_views = TE_LIB_SLOW=$(1)/11_final_slow.lib TE_LIB_TYP=$(1)/11_final_typ.lib TE_LIB_FAST=$(1)/11_final_fast.lib
fill_timing = $(PNR_LIMIT) $(PNR_RUN) -log $(1)/fill_timing.log scripts/fill_timing.tcl > /dev/null 2>&1 \
	|| (tail -5 $(1)/fill_timing.log; exit 1)

.PHONY: fill-timing fill-timing-bad

$(FILL_DIR)/track_engine_fill.txt: own-force
	@mkdir -p $(@D)
	klayout -zz -r scripts/fill_shapes.py -rd gds=$(TE_GDS) -rd design=track_engine -rd out=$@

$(FILL_DIR)/otb_chip_fill.txt: own-force
	@mkdir -p $(@D)
	klayout -zz -r scripts/fill_shapes.py -rd gds=$(CHIP_GDS) -rd design=otb_chip -rd out=$@

$(FILL_DIR)/track_engine/without/summary.txt: own-force
	@mkdir -p $(@D) && rm -f $@
	FILL_LEVEL=track_engine FILL_OUT=$(@D) FILL_WRITE_DB=$(@D)/11_final.odb $(call fill_timing,$(@D))

$(FILL_DIR)/track_engine/with/summary.txt: $(FILL_DIR)/track_engine_fill.txt
	@mkdir -p $(@D) && rm -f $@
	FILL_LEVEL=track_engine FILL_OUT=$(@D) FILL_SHAPES=$< FILL_WRITE_DB=$(@D)/11_final.odb $(call fill_timing,$(@D))

# partition views, one session a corner, from the copy of the database beside each run
$(FILL_DIR)/track_engine/%/11_final_slow.lib: $(FILL_DIR)/track_engine/%/summary.txt
	CORNER=slow TIMING_VIEW=1 TE_BUILD=$(@D) $(PNR_LIMIT) $(PNR_RUN) -log $(@D)/views_slow.log $(TE_FLOW)/views.tcl > /dev/null
$(FILL_DIR)/track_engine/%/11_final_typ.lib: $(FILL_DIR)/track_engine/%/summary.txt
	CORNER=typ TIMING_VIEW=1 TE_BUILD=$(@D) $(PNR_LIMIT) $(PNR_RUN) -log $(@D)/views_typ.log $(TE_FLOW)/views.tcl > /dev/null
$(FILL_DIR)/track_engine/%/11_final_fast.lib: $(FILL_DIR)/track_engine/%/summary.txt
	CORNER=fast TIMING_VIEW=1 TE_BUILD=$(@D) $(PNR_LIMIT) $(PNR_RUN) -log $(@D)/views_fast.log $(TE_FLOW)/views.tcl > /dev/null

FILL_TE_VIEWS = $(foreach corner,slow typ fast,$(FILL_DIR)/track_engine/$(1)/11_final_$(corner).lib)

$(FILL_DIR)/otb_chip/without/summary.txt: $(call FILL_TE_VIEWS,without)
	@mkdir -p $(@D) && rm -f $@
	FILL_LEVEL=otb_chip FILL_OUT=$(@D) $(call fill_views,$(<D)) $(call fill_timing,$(@D))

$(FILL_DIR)/otb_chip/views/summary.txt: $(call FILL_TE_VIEWS,with)
	@mkdir -p $(@D) && rm -f $@
	FILL_LEVEL=otb_chip FILL_OUT=$(@D) $(call fill_views,$(<D)) $(call fill_timing,$(@D))

$(FILL_DIR)/otb_chip/with/summary.txt: $(call FILL_TE_VIEWS,with) $(FILL_DIR)/otb_chip_fill.txt
	@mkdir -p $(@D) && rm -f $@
	FILL_LEVEL=otb_chip FILL_OUT=$(@D) FILL_SHAPES=$(lastword $^) $(call fill_views,$(<D)) $(call fill_timing,$(@D))

# added capacitance, from the typical files, whose capacitance is not scaled
$(FILL_DIR)/%_added.txt: $(FILL_DIR)/%/without/summary.txt $(FILL_DIR)/%/with/summary.txt
	$(PYTHON) scripts/fill_compare.py $(FILL_DIR)/$*/without/$(FILL_STAGE_$*)_typ.spef \
		$(FILL_DIR)/$*/with/$(FILL_STAGE_$*)_typ.spef > $@

FILL_RUNS := --run track_engine $(FILL_TE_SCENES) $(FILL_DIR)/track_engine/without/summary.txt $(FILL_DIR)/track_engine/with/summary.txt \
	--run otb_chip $(FILL_CHIP_SCENES) $(FILL_DIR)/otb_chip/without/summary.txt $(FILL_DIR)/otb_chip/with/summary.txt \
	--run otb_chip_views $(FILL_CHIP_SCENES) $(FILL_DIR)/otb_chip/without/summary.txt $(FILL_DIR)/otb_chip/views/summary.txt \
	--run otb_chip_edge $(FILL_CHIP_SCENES) $(FILL_DIR)/otb_chip/without/edge.txt $(FILL_DIR)/otb_chip/with/edge.txt \
	--run otb_chip_views_edge $(FILL_CHIP_SCENES) $(FILL_DIR)/otb_chip/without/edge.txt $(FILL_DIR)/otb_chip/views/edge.txt

# a run that fails leaves no summary, which the table then fails on
fill-timing: own-force
	rm -f $(FILL_DIR)/*/*/summary.txt $(FILL_DIR)/*/*/edge.txt
	$(MAKE) --no-print-directory -k $(FILL_DIR)/track_engine_added.txt $(FILL_DIR)/otb_chip_added.txt \
		$(FILL_DIR)/otb_chip/views/summary.txt || echo "fill timing: a run failed"
	$(PYTHON) scripts/fill_table.py $(FILL_RUNS) $(FILL_HOLD_FLOOR) --out $(FILL_DIR)/fill_timing.txt

# bad inputs for the fill table, after a run of fill-timing
# The first grows each fill square of the partition by 0.4 um on every side, so that the nearest
# stand 0.03 um from wires where the fill keeps 0.43 um, and times the partition with them.
FILL_BAD := $(FILL_DIR)/bad
FILL_TE_WITHOUT := $(FILL_DIR)/track_engine/without/summary.txt
FILL_TE_WITH := $(FILL_DIR)/track_engine/with/summary.txt
fill_table_bad = $(PYTHON) scripts/fill_table.py --run track_engine $(FILL_TE_SCENES) $(FILL_TE_WITHOUT) $(1) --out $(FILL_BAD)/$(2).txt

fill-timing-bad: own-force
	@for file in $(FILL_TE_WITHOUT) $(FILL_TE_WITH) $(FILL_DIR)/track_engine_fill.txt; do \
		test -s $$file || { echo "fill-timing-bad: $$file is missing; fill-timing makes it"; exit 1; }; done
	@mkdir -p $(FILL_BAD)/thick && rm -f $(FILL_BAD)/thick/summary.txt
	awk '{ print $$1, $$2 - 400, $$3 - 400, $$4 + 400, $$5 + 400 }' $(FILL_DIR)/track_engine_fill.txt > $(FILL_BAD)/thick_fill.txt
	FILL_LEVEL=track_engine FILL_OUT=$(FILL_BAD)/thick FILL_SHAPES=$(FILL_BAD)/thick_fill.txt $(call fill_timing,$(FILL_BAD)/thick)
	@$(call expect_failure,$(call fill_table_bad,$(FILL_BAD)/thick/summary.txt,thick),fill table with grown squares)
	@grep 'slack with fill is -' $(FILL_BAD)/thick.txt
	@sed '0,/ setup /s/ setup  *[0-9.]* / setup   -0.010 /' $(FILL_TE_WITH) > $(FILL_BAD)/negative_summary.txt
	@$(call expect_failure,$(call fill_table_bad,$(FILL_BAD)/negative_summary.txt,negative),fill table with a negative slack)
	@grep 'slack with fill is -0.010' $(FILL_BAD)/negative.txt
	@grep -v '^typ ' $(FILL_TE_WITH) > $(FILL_BAD)/short_summary.txt
	@$(call expect_failure,$(call fill_table_bad,$(FILL_BAD)/short_summary.txt,short),fill table without the typical corner)
	@grep 'no figure for typ setup, typ hold' $(FILL_BAD)/short.txt
	@$(call expect_failure,$(call fill_table_bad,$(FILL_BAD)/missing/summary.txt,missing),fill table without a run)
	@grep 'No such file' $(FILL_BAD)/missing.txt
	@sed '0,/ hold /s/ hold  *[0-9.]* / hold    0.010 /' $(FILL_TE_WITH) > $(FILL_BAD)/thin_summary.txt
	@$(call expect_failure,$(call fill_table_bad,$(FILL_BAD)/thin_summary.txt,thin) --hold-floor 0.020,fill table with hold under the floor)
	@grep 'slack with fill is +0.010 ns, under +0.020' $(FILL_BAD)/thin.txt
