GATES_SDF_DIR ?= build/gates_sdf$(G)
SDF_CHIP_VIEWS ?= $(VIEWS_DIR)/otb_chip
SDF_TE_VIEWS ?= $(VIEWS_DIR)/track_engine
SDF_DIR = $(GATES_SDF_DIR)/sdf
SDF_PARTITIONS := u_track0 u_track1 u_track2 u_track3
SDF_WRITE_THREADS := 2
SDF_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
SDF_DELAYS_slow := max
SDF_DELAYS_fast := min
SDF_DELAYS_typ := typ
SDF_IO_LIB_slow = $(IO_LIB_SLOW)
SDF_IO_LIB_fast = $(IO_LIB_FAST)
SDF_IO_LIB_typ = $(IO_LIB_TYP)
SDF_LIMIT := timeout 3600

.PHONY: gates-sdf gates-sdf-slow gates-sdf-fast gates-sdf-typ gates-sdf-bad gates-sdf-files gates-sdf-force

# Every run reads the hand-off views as they stand and never names them as prerequisites, because
# the views' own rules would copy them again from the final databases.
gates-sdf-force:

gates-sdf-files: $(SDF_DIR)/slow.stamp $(SDF_DIR)/fast.stamp $(SDF_DIR)/typ.stamp

$(SDF_DIR)/%.stamp: THREADS := $(SDF_WRITE_THREADS)

# delay files of one corner
# The chip's file loses its partition cells, and its wires into each partition pin are added to the
# wires from that pin in the instance's own copy of the partition's file, because the simulator
# places a wire delay at the leaf input and takes none at a partition pin. The _func copies set the
# scan data checks to zero, because the kit's flip-flop models check SCD whether or not SCE selects
# it, and in functional use SCD comes from the chain, which crosses clock domains. The simulator
# clamps a negative delay to zero, so a cell's negative arc delays, a few ps where a fast input
# edge meets a light load, move past the cell onto its output wires or its loads.
$(SDF_DIR)/%.stamp: gates-sdf-force
	@mkdir -p $(@D) && rm -f $@
	@$(call need,$(SDF_CHIP_VIEWS)/otb_chip.v $(SDF_CHIP_VIEWS)/otb_chip_$*.spef $(SDF_CHIP_VIEWS)/otb_chip_func.sdc \
		$(SDF_TE_VIEWS)/track_engine.v $(SDF_TE_VIEWS)/track_engine_$*.spef $(SDF_TE_VIEWS)/track_engine_$*.lib \
		$(SDF_TE_VIEWS)/track_engine.lef $(SDF_TE_VIEWS)/track_engine.sdc)
	grep -v '^[[:space:]]*set_case_analysis' $(SDF_CHIP_VIEWS)/otb_chip_func.sdc > $(SDF_DIR)/otb_chip_$*_delays.sdc
	SDF_TOP=track_engine SDF_NETLIST=$(SDF_TE_VIEWS)/track_engine.v SDF_LEFS="$(SDF_LEFS)" \
		SDF_LIBS="$(LIBS_$(call uc,$*))" SDF_SPEF=$(SDF_TE_VIEWS)/track_engine_$*.spef \
		SDF_SDC=$(SDF_TE_VIEWS)/track_engine.sdc SDF_FILE=$(SDF_DIR)/track_engine_$*.sdf \
		$(SDF_LIMIT) $(PNR_RUN) -log $(SDF_DIR)/track_engine_$*.log scripts/write_sdf.tcl > /dev/null 2>&1 \
		|| (tail -5 $(SDF_DIR)/track_engine_$*.log; exit 1)
	SDF_TOP=otb_chip SDF_NETLIST=$(SDF_CHIP_VIEWS)/otb_chip.v \
		SDF_LEFS="$(SDF_LEFS) $(IO_LEF) $(BONDPAD_LEF) $(SDF_TE_VIEWS)/track_engine.lef" \
		SDF_LIBS="$(LIBS_$(call uc,$*)) $(SDF_IO_LIB_$*) $(SDF_TE_VIEWS)/track_engine_$*.lib views/bondpad_70x70.lib" \
		SDF_SPEF=$(SDF_CHIP_VIEWS)/otb_chip_$*.spef SDF_SDC=$(SDF_DIR)/otb_chip_$*_delays.sdc \
		SDF_FILE=$(SDF_DIR)/otb_chip_$*_written.sdf \
		$(SDF_LIMIT) $(PNR_RUN) -log $(SDF_DIR)/otb_chip_$*.log scripts/write_sdf.tcl > /dev/null 2>&1 \
		|| (tail -5 $(SDF_DIR)/otb_chip_$*.log; exit 1)
	$(PYTHON) scripts/sdf_edit.py strip $(SDF_DIR)/otb_chip_$*_written.sdf --cell-type track_engine \
		--out $(SDF_DIR)/otb_chip_$*_cells.sdf
	$(PYTHON) scripts/sdf_edit.py fold --chip $(SDF_DIR)/otb_chip_$*_cells.sdf --partition $(SDF_DIR)/track_engine_$*.sdf \
		$(foreach partition,$(SDF_PARTITIONS),--instance $(partition)) --chip-out $(SDF_DIR)/otb_chip_$*.sdf \
		--out-pattern "$(SDF_DIR)/track_engine_$*_{instance}.sdf"
	for name in otb_chip_$* $(foreach partition,$(SDF_PARTITIONS),track_engine_$*_$(partition)); do \
		$(PYTHON) scripts/sdf_edit.py negative $(SDF_DIR)/$$name.sdf --out $(SDF_DIR)/$$name.sdf || exit 1; \
		$(PYTHON) scripts/sdf_edit.py checks $(SDF_DIR)/$$name.sdf --pin SCD --out $(SDF_DIR)/$${name}_func.sdf || exit 1; \
	done
	touch $@

uc = $(shell echo $(1) | tr a-z A-Z)

# runs of one corner, each judged on its own
# The reset assertion sweeps follow. rst_n_link fails on every netlist built without the reset
# assertion fix, such as release 1.6's product and the 130 MHz grade of final-1.6.
SDF_TESTS := workload stop_restart reset_cam reset_pmt reset_partition reset_all reset_spi reset_core reset_link \
	reset_offer reset_link_valid reset_drop rst_n_link counters_cut reset_link_edge reset_link_fall reset_counts \
	link_release trigger_queue end_mark_lost frame_numbers window_numbers lost_count partial_count idle_frame_marks \
	idle_t0_places flood_late_frame
SDF_WINDOWS := cam_early_ns=1.0 cam_late_ns=5.0 pmt_early_ns=1.0 pmt_late_ns=4.5 mosi_late_ns=40.0
SDF_NETLISTS = $(SDF_CHIP_VIEWS)/otb_chip.v $(SDF_TE_VIEWS)/track_engine.v

# out_clk reaches its pin 11.0 ns after core_clk at the slow corner and 5.1 ns at the fast one by
# the timer, more than one core_clk period at the slow corner. The workload measures the delay
# within a period, and the later runs shift the link checks of the testbench by it. In the 130 MHz
# grade's runs out_clk rises at its pin 11.9 ns after core_clk at the slow corner and 4.9 ns at the
# fast one, so the same whole periods hold at 7.692 ns.
SDF_LINK_PERIODS_slow := 1
SDF_LINK_PERIODS_fast := 0
# the grade's core period, which the testbench and the link lag take
SDF_PERIOD = $(if $(GRADE), --plusarg period_ns=$(CORE_PERIOD_NS) --core-period-ns $(CORE_PERIOD_NS))
sdf_files = --sdf =$(SDF_DIR)/otb_chip_$(1)$(2).sdf \
	$(foreach partition,$(SDF_PARTITIONS),--sdf $(partition)=$(SDF_DIR)/track_engine_$(1)_$(partition)$(2).sdf)
sdf_bench = SIM=$(SIM) $(PYTHON) scripts/gates_sdf.py bench $(SDF_NETLISTS) --models $(CHIP_MODELS) \
	--simulate "$(SIM_RUN) sdf" --delays $(SDF_DELAYS_$(1)) $(foreach window,$(SDF_WINDOWS),--plusarg $(window))$(SDF_PERIOD)
sdf_scan = SIM=$(SIM) $(PYTHON) scripts/gates_sdf.py scan $(SDF_NETLISTS) --models $(CHIP_MODELS) \
	--simulate "$(SIM_RUN) sdf" --reference "$(SIM_RUN) netlist" --delays $(SDF_DELAYS_$(1))

gates-sdf-slow gates-sdf-fast: gates-sdf-%: $(SDF_DIR)/%.stamp
	@mkdir -p $(GATES_SDF_DIR)/$*
	@status=0; \
	for test in $(SDF_TESTS); do \
		$(call sdf_bench,$*) $(call sdf_files,$*,_func) --test $$test --work $(GATES_SDF_DIR)/$*/$$test \
			$$(test $$test = workload || echo --link-lag-from $(GATES_SDF_DIR)/$*/workload/workload.log \
			--link-lag-periods $(SDF_LINK_PERIODS_$*)) \
			--label sdf-$*-$$test > $(GATES_SDF_DIR)/$*/$$test.txt 2>&1 || status=1; \
		tail -1 $(GATES_SDF_DIR)/$*/$$test.txt; \
	done; \
	$(call sdf_scan,$*) $(call sdf_files,$*,) --work $(GATES_SDF_DIR)/$*/scan --label sdf-$*-scan \
		> $(GATES_SDF_DIR)/$*/scan.txt 2>&1 || status=1; \
	tail -1 $(GATES_SDF_DIR)/$*/scan.txt; \
	exit $$status

gates-sdf:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j 2 gates-sdf-slow gates-sdf-fast

# typical corner, whole workload, with the activity of the chip for its power
# The run with activity takes one core and more than 100 minutes, so the 130 MHz grade gives it three
# hours where the judge's default is one.
SDF_TYP_TIMEOUT = $(if $(GRADE), --timeout 10800)

gates-sdf-typ: $(SDF_DIR)/typ.stamp
	@mkdir -p $(GATES_SDF_DIR)/typ
	$(call sdf_bench,typ) $(call sdf_files,typ,_func) --test workload --work $(GATES_SDF_DIR)/typ/workload \
		--activity $(GATES_SDF_DIR)/typ/workload/activity.txt --activity-scope otb_chip_tb.dut --label sdf-typ-workload$(SDF_TYP_TIMEOUT) \
		> $(GATES_SDF_DIR)/typ/workload.txt 2>&1; status=$$?; tail -1 $(GATES_SDF_DIR)/typ/workload.txt; exit $$status

# bad delay files, each of which must fail the workload or reset_link, and bad inputs of the judge
# The edits are described in tests/cases/gates_sdf/README.rst.
SDF_BAD = $(GATES_SDF_DIR)/bad
sdf_expect_failure = if $(1) > $(SDF_BAD)/$(2).txt 2>&1; then echo "gates-sdf-bad: $(2) passed a bad input"; exit 1; \
	elif grep -m1 -E '$(3)' $(SDF_BAD)/$(2).txt > $(SDF_BAD)/$(2).reason; then \
	echo "gates-sdf-bad: $(2) failed as it must: $$(sed 's/^ *//' $(SDF_BAD)/$(2).reason)"; \
	else echo "gates-sdf-bad: $(2) failed, but not on $(3): $$(grep -m1 FAIL $(SDF_BAD)/$(2).txt)"; exit 1; fi
SDF_FAULT := FAULT |BENCH FAIL at
comma := ,
sdf_bad_run = $(call sdf_bench,$(1)) $(2) --test workload --work $(SDF_BAD)/$(3) --label sdf-bad-$(3)
sdf_bad_chip = --sdf =$(SDF_BAD)/$(2).sdf \
	$(foreach partition,$(SDF_PARTITIONS),--sdf $(partition)=$(SDF_DIR)/track_engine_$(1)_$(partition)_func.sdf)
sdf_bad_partition = --sdf =$(SDF_DIR)/otb_chip_$(1)_func.sdf $(foreach partition,$(SDF_PARTITIONS),--sdf $(partition)=$(if \
	$(filter $(3),$(partition)),$(SDF_BAD)/$(2).sdf,$(SDF_DIR)/track_engine_$(1)_$(partition)_func.sdf))
SDF_GOOD_RUN = $(GATES_SDF_DIR)/slow/workload

# instances of the bad delay files, each grade's from its own netlists
# The second stage's D fails only between its setup limit and its negative hold limit, about 0.33 to
# 0.25 ns before the edge, so the late input is set for each grade's period and first-stage delay.
ifneq ($(GRADE),)
SDF_BAD_SETUP_CELL := _34652_
SDF_BAD_HOLD_CELLS := hold4762 hold4783 hold4763
SDF_BAD_PARTITION_CELL := _12528_
SDF_BAD_STAGE_NS := 7.03
else
SDF_BAD_SETUP_CELL := _33662_
SDF_BAD_HOLD_CELLS := hold2427 hold2428 hold2622
SDF_BAD_PARTITION_CELL := _11263_
SDF_BAD_STAGE_NS := 7.9
endif

# The link's pointers clear late enough that out_valid is loaded from the old pointers at the out_clk
# falling edge after a core reset, so one more word leaves in reset_link.
SDF_CLEAR_CELLS = $(foreach bit,0 1 2 3 4 5,u_out.read_pointer[$(bit)]$$_DFFE_NN0P_ u_out.published_pointer[$(bit)]$$_DFFE_PN0P_)
SDF_CLEAR_NS := 4.0

gates-sdf-bad: $(SDF_DIR)/slow.stamp $(SDF_DIR)/fast.stamp
	@rm -rf $(SDF_BAD) && mkdir -p $(SDF_BAD)
	@$(PYTHON) scripts/sdf_edit.py delay $(SDF_DIR)/otb_chip_slow_func.sdf --instance $(SDF_BAD_SETUP_CELL) --add 4.0 \
		--out $(SDF_BAD)/slow_setup.sdf
	@$(call sdf_expect_failure,$(call sdf_bad_run,slow,$(call sdf_bad_chip,slow,slow_setup),slow_setup),slow_setup,$(SDF_FAULT))
	@$(PYTHON) scripts/sdf_edit.py delay $(SDF_DIR)/track_engine_fast_u_track0_func.sdf --zero \
		$(foreach cell,$(SDF_BAD_HOLD_CELLS),--instance $(cell)) --out $(SDF_BAD)/fast_hold.sdf
	@$(call sdf_expect_failure,$(call sdf_bad_run,fast,$(call sdf_bad_partition,fast,fast_hold,u_track0),fast_hold),fast_hold,$(SDF_FAULT))
	@$(PYTHON) scripts/sdf_edit.py delay $(SDF_DIR)/track_engine_slow_u_track2_func.sdf --instance $(SDF_BAD_PARTITION_CELL) --add 9.0 \
		--out $(SDF_BAD)/partition_setup.sdf
	@$(call sdf_expect_failure,$(call sdf_bad_run,slow,$(call sdf_bad_partition,slow,partition_setup,u_track2),partition_setup),partition_setup,$(SDF_FAULT))
	@$(PYTHON) scripts/sdf_edit.py interconnect $(SDF_DIR)/track_engine_slow_u_track2_func.sdf --source "hit_index[0]" \
		--add 10.0 --out $(SDF_BAD)/partition_pin.sdf
	@$(call sdf_expect_failure,$(call sdf_bad_run,slow,$(call sdf_bad_partition,slow,partition_pin,u_track2),partition_pin),partition_pin,$(SDF_FAULT))
	@$(PYTHON) scripts/sdf_edit.py delay $(SDF_DIR)/otb_chip_slow_func.sdf --instance u_pad_out_data_0.u_pad --add 3.0 \
		--out $(SDF_BAD)/output_pad.sdf
	@$(call sdf_expect_failure,$(call sdf_bad_run,slow,$(call sdf_bad_chip,slow,output_pad),output_pad),output_pad,link words late.*FAIL)
	@$(PYTHON) scripts/sdf_edit.py interconnect $(SDF_DIR)/otb_chip_slow_func.sdf \
		--pin 'u_clkrst.u_cam_frame_sync.q$$_DFF_PN0_/D' --add $(SDF_BAD_STAGE_NS) --out $(SDF_BAD)/second_stage.sdf
	@$(call sdf_expect_failure,$(call sdf_bad_run,slow,$(call sdf_bad_chip,slow,second_stage),second_stage),second_stage,FAULT .*u_cam_frame_sync.q )
	@$(call sdf_expect_failure,$(call sdf_bad_run,slow,$(call sdf_bad_chip,slow,missing),missing),missing_file,FAIL$(comma) missing)
	@test -s $(SDF_GOOD_RUN)/workload.log || { echo "gates-sdf-bad: $(SDF_GOOD_RUN) is missing; gates-sdf makes it"; exit 1; }
	@$(PYTHON) scripts/sdf_edit.py delay $(SDF_DIR)/otb_chip_slow_func.sdf --pin RESET_B \
		$(foreach cell,$(SDF_CLEAR_CELLS),--instance '$(cell)') --add $(SDF_CLEAR_NS) --out $(SDF_BAD)/link_clear.sdf
	@$(call sdf_expect_failure,$(call sdf_bench,slow) $(call sdf_bad_chip,slow,link_clear) --test reset_link \
		--work $(SDF_BAD)/link_clear --link-lag-from $(SDF_GOOD_RUN)/workload.log --link-lag-periods $(SDF_LINK_PERIODS_slow) \
		--label sdf-bad-link_clear,link_clear,word [0-9]* left [0-9.]* ns after the reset started)
	@mkdir -p $(SDF_BAD)/unresolved $(SDF_BAD)/unlisted
	@cp $(SDF_GOOD_RUN)/workload.log $(SDF_GOOD_RUN)/workload_timing.tsv $(SDF_BAD)/unresolved/
	@sed 's/wires_unresolved=\([0-9]*\)/wires_unresolved=1\1/' $(SDF_GOOD_RUN)/workload.log.annotation \
		> $(SDF_BAD)/unresolved/workload.log.annotation
	@$(call sdf_expect_failure,$(PYTHON) scripts/gates_sdf.py judge $(SDF_NETLISTS) $(call sdf_files,slow,_func) \
		--log $(SDF_BAD)/unresolved/workload.log --label sdf-bad-unresolved,judge_unresolved,wires unresolved.*FAIL)
	@cp $(SDF_GOOD_RUN)/workload.log $(SDF_BAD)/unlisted/
	@awk -F '\t' -v OFS='\t' '{ print } NR == 2 { $$1 = 200000000; $$2 = "otb_chip_tb.dut.u_iter.rd_index[1]$$_DFF_P_"; print }' \
		$(SDF_GOOD_RUN)/workload_timing.tsv > $(SDF_BAD)/unlisted/workload_timing.tsv
	@awk '$$1 == "violations" { split($$2, pair, "="); $$2 = "count=" pair[2] + 1 } { print }' \
		$(SDF_GOOD_RUN)/workload.log.annotation > $(SDF_BAD)/unlisted/workload.log.annotation
	@$(call sdf_expect_failure,$(PYTHON) scripts/gates_sdf.py judge $(SDF_NETLISTS) $(call sdf_files,slow,_func) \
		--log $(SDF_BAD)/unlisted/workload.log --label sdf-bad-unlisted,judge_unlisted,FAULT .*rd_index)
