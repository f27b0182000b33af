# power breakdown and clock networks from the sign-off folders
BUILD ?= build
POWER_OUT ?= $(BUILD)/power
POWER_LEVELS := track_engine otb_chip

.PHONY: power-breakdown power-breakdown-bad clock-network

power-breakdown:
	mkdir -p $(POWER_OUT)
	for level in $(POWER_LEVELS); do \
		$(PYTHON) scripts/power_breakdown.py $(BUILD)/signoff/$$level --out $(POWER_OUT)/$$level.csv || exit 1; \
	done

# The tree of the partition ends at its clock gate and the chip's at the partition pins, so each
# level is walked on its own layout.
CLOCK_ROOTS_track_engine := core_clk
CLOCK_BRANCHES_track_engine := u_gate.u_cell gated
CLOCK_ROOTS_otb_chip := core_clk cam_clk pmt_clk spi_clk out_clk=u_clkrst.u_out_mux.u_cell/A0
CLOCK_BRANCHES_otb_chip := clock_own_tap own clock_test_* test clock_tip_* trunk clock_spine* trunk clock_south* trunk

clock-network: $(foreach level,$(POWER_LEVELS),$(POWER_OUT)/clock_$(level).tsv)

$(POWER_OUT)/clock_%.tsv: $(BUILD)/signoff/%/layout/final.odb scripts/clock_network.tcl
	mkdir -p $(@D)
	CLOCK_SIGNOFF=$(BUILD)/signoff/$* CLOCK_OUT=$@ CLOCK_ROOTS="$(CLOCK_ROOTS_$*)" CLOCK_BRANCHES="$(CLOCK_BRANCHES_$*)" \
		CELL_LIB_TYP=$(CELL_LIB_TYP) IO_LIB_TYP=$(IO_LIB_TYP) \
		openroad -no_init -no_splash -threads $(THREADS) -exit scripts/clock_network.tcl > $(@D)/clock_$*.log 2>&1 \
		|| (tail -5 $(@D)/clock_$*.log; exit 1)
	cat $@

# a truncated power table must stop the breakdown
power-breakdown-bad:
	! $(PYTHON) scripts/power_breakdown.py tests/cases/power_breakdown/truncated > /dev/null

# standard cells by kind and their area, the spares apart, on each level's final DEF
.PHONY: cell-counts

cell-counts:
	mkdir -p $(POWER_OUT)
	$(PYTHON) scripts/cell_counts.py $(TE_FINAL).def --lef $(CELL_LEF) --spare-prefix te_spare_ > $(POWER_OUT)/cells_track_engine.csv
	$(PYTHON) scripts/cell_counts.py $(CHIP_FINAL).def --lef $(CELL_LEF) --spare-prefix chip_spare_ > $(POWER_OUT)/cells_otb_chip.csv
	cat $(POWER_OUT)/cells_track_engine.csv $(POWER_OUT)/cells_otb_chip.csv
