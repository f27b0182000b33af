# power of the workload with and without the layout's delays, at the typical corner
GLITCH_DIR ?= build/glitch_power$(G)
GLITCH_CHIP_VIEWS ?= $(VIEWS_DIR)/otb_chip
GLITCH_TE_VIEWS ?= $(VIEWS_DIR)/track_engine
GLITCH_SDF_CHIP ?= $(GATES_SDF_DIR)/sdf/otb_chip_typ.sdf
GLITCH_SDF_TE ?= $(GATES_SDF_DIR)/sdf/track_engine_typ_{instance}.sdf
GLITCH_TESTBENCH ?= tb/otb_chip_tb.sv
ZERO_ACTIVITY ?= $(GLITCH_DIR)/zero/activity.saif
GLITCH_ACTIVITY ?= $(GLITCH_DIR)/glitch/activity.saif
GLITCH_SCOPE := otb_chip_tb.dut
GLITCH_PARTITIONS := u_track0 u_track1 u_track2 u_track3
GLITCH_THREADS := 3
GLITCH_PERIOD_NS := $(CORE_PERIOD_NS)

.PHONY: glitch-power glitch-power-bad

glitch-power: $(GLITCH_DIR)/glitch_power.csv

$(GLITCH_DIR)/glitch_power.csv: $(GLITCH_DIR)/zero/power/groups.txt $(GLITCH_DIR)/glitch/power/groups.txt scripts/glitch_power.py
	$(PYTHON) scripts/glitch_power.py $(GLITCH_DIR)/zero/power $(GLITCH_DIR)/glitch/power \
		--zero-activity $(ZERO_ACTIVITY) --glitch-activity $(GLITCH_ACTIVITY) --out $@ > /dev/null
	grep -E '^(all,total|chip,total|u_track[0-9],total),' $@

# workload runs
# The activity covers the whole run, which is the window that sign-off takes for power.
glitch_power_list = { $(foreach file,$(GLITCH_TESTBENCH) $(GLITCH_CHIP_VIEWS)/otb_chip.v $(GLITCH_TE_VIEWS)/track_engine.v \
	$(CHIP_MODELS),echo $(abspath $(file));) echo +test=workload; echo +period_ns=$(GLITCH_PERIOD_NS); } > $(1)
glitch_power_ended = grep -m1 '^run workload ends' $(1) || { echo "glitch power: the workload did not end, see $(1)"; exit 1; }; \
	grep -m1 '^BENCH' $(1)

$(GLITCH_DIR)/zero/activity.saif:
	@mkdir -p $(@D)
	$(call glitch_power_list,$(@D)/workload.f)
	ACTIVITY=$@ ACTIVITY_SCOPE=$(GLITCH_SCOPE) THREADS=$(GLITCH_THREADS) \
		$(SIM_RUN) netlist $(@D)/workload.f otb_chip_tb $(@D)/workload.log || true
	@$(call glitch_power_ended,$(@D)/workload.log)

# Every partition instance takes its own delay file, and the input windows of the runs with delays
# are left out, because an input held at X would drop its toggles from the activity.
$(GLITCH_DIR)/glitch/activity.saif:
	@mkdir -p $(@D)
	@for file in $(GLITCH_SDF_CHIP) $(foreach partition,$(GLITCH_PARTITIONS),$(subst {instance},$(partition),$(GLITCH_SDF_TE))); do \
		test -s $$file || { echo "glitch power: $$file is missing; make gates-sdf-files writes it"; exit 1; }; done
	$(call glitch_power_list,$(@D)/workload.f)
	SDF_DELAYS=typ TIMING_REPORT=$(@D)/violations.tsv \
		SDF_ANNOTATE="$(GLITCH_SCOPE)=$(GLITCH_SDF_CHIP) $(foreach partition,$(GLITCH_PARTITIONS),$(GLITCH_SCOPE).$(partition)=$(subst {instance},$(partition),$(GLITCH_SDF_TE)))" \
		ACTIVITY=$@ ACTIVITY_SCOPE=$(GLITCH_SCOPE) THREADS=$(GLITCH_THREADS) \
		$(SIM_RUN) sdf $(@D)/workload.f otb_chip_tb $(@D)/workload.log || true
	@$(call glitch_power_ended,$(@D)/workload.log)

# power of one run
# The timer runs in OpenROAD, which sign-off computes power with. The router's own timer gave every
# flip-flop 2.5 to 2.9 uW less internal power on the same pin activity.
glitch_power_run = ACTIVITY_FILE=$(1) ACTIVITY_SCOPE=$(GLITCH_SCOPE) POWER_DIR=$(2) \
	POWER_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(IO_LEF) $(BONDPAD_LEF)" \
	POWER_LIBS="$(CELL_LIB_TYP) $(IO_LIB_TYP) views/bondpad_70x70.lib" POWER_MACRO_LIBS="$(SRAM_LIBS_TYP)" \
	POWER_NETLISTS="$(GLITCH_CHIP_VIEWS)/otb_chip.v $(GLITCH_TE_VIEWS)/track_engine.v" POWER_TOP=otb_chip \
	POWER_SPEF=$(GLITCH_CHIP_VIEWS)/otb_chip_typ.spef PARTITION_SPEF=$(GLITCH_TE_VIEWS)/track_engine_typ.spef \
	PARTITIONS="$(GLITCH_PARTITIONS)" POWER_SDC=sdc/otb_chip_func.sdc \
	openroad -no_init -no_splash -exit -threads $(GLITCH_THREADS) scripts/glitch_power.tcl > $(2).log 2>&1

$(GLITCH_DIR)/zero/power/groups.txt: $(ZERO_ACTIVITY) scripts/glitch_power.tcl
	@mkdir -p $(@D)
	$(call glitch_power_run,$<,$(@D)) || (tail -3 $(@D).log; exit 1)
	grep '^glitch power:' $(@D).log

$(GLITCH_DIR)/glitch/power/groups.txt: $(GLITCH_ACTIVITY) scripts/glitch_power.tcl
	@mkdir -p $(@D)
	$(call glitch_power_run,$<,$(@D)) || (tail -3 $(@D).log; exit 1)
	grep '^glitch power:' $(@D).log

# bad activity files, on each of which the power script must stop
GLITCH_BAD := truncated foreign_scope sparse missing

glitch-power-bad:
	@mkdir -p $(GLITCH_DIR)/bad
	@for case in $(GLITCH_BAD); do \
		if $(call glitch_power_run,tests/cases/glitch_power/$$case.saif,$(GLITCH_DIR)/bad/$$case); then \
			echo "glitch-power-bad: $$case passed"; exit 1; fi; \
		grep -m1 '^Error: .*glitch power:' $(GLITCH_DIR)/bad/$$case.log \
			|| { echo "glitch-power-bad: $$case failed for another reason"; tail -3 $(GLITCH_DIR)/bad/$$case.log; exit 1; }; \
	done
