CHIP_BUILD := build/$(CHIP_NAME)
CHIP_SCRATCH := build/chip_flow$(G)
CHIP_FLOW := flow/otb_chip
CHIP_SDC := sdc/otb_chip_func.sdc
CHIP_SDC_SHIFT := sdc/otb_chip_shift.sdc
CHIP_NETLIST := $(CHIP_BUILD)/1_synth.v
CHIP_COMMON := $(wildcard flow/common/*.tcl) $(CHIP_FLOW)/views.tcl $(CHIP_FLOW)/settings.tcl $(if $(GRADE),$(CHIP_FLOW)/grade_$(GRADE).tcl)

# The partition's Liberty cell takes the place of its RTL in synthesis.
CHIP_RTL ?= $(wildcard rtl/*.sv)

# Both grades synthesize the RTL in rtl/.
CHIP_SOURCES := $(CHIP_RTL)

# pads, with the platform's LEF beside its cells
IO_DIR := $(KIT_DIR)/sg13g2_io
IO_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef
IO_LIB_SLOW := $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
BONDPAD_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef

export CHIP_BUILD CHIP_SDC CHIP_SDC_SHIFT CHIP_NETLIST IO_LEF IO_LIB_SLOW BONDPAD_LEF
export TE_LEF TE_LIB_SLOW

.PHONY: chip-synth chip-floorplan chip-scan chip-pdn chip-gpl chip-place chip-image chip-shift-timing chip-early chip-check-floorplan

chip-synth: $(CHIP_NETLIST)
chip-floorplan: $(CHIP_BUILD)/2_floorplan.odb
chip-scan: $(CHIP_BUILD)/3_scan.odb
chip-pdn: $(CHIP_BUILD)/3_pdn.odb
chip-gpl: $(CHIP_BUILD)/4_gpl.odb
chip-place: $(CHIP_BUILD)/5_dpl.odb
chip-image: $(CHIP_BUILD)/otb_chip_placed.png

# synthesis, with the pads and the partition's slow view beside the cells
$(CHIP_NETLIST): $(CHIP_SOURCES) $(CHIP_SDC) tools/synth.tcl $(TE_LIB_SLOW)
	@mkdir -p $(CHIP_BUILD)/logs
	LIBS_SLOW="$(LIBS_SLOW) $(IO_LIB_SLOW) $(TE_LIB_SLOW)" $(SYNTH_RUN) otb_chip $(CHIP_BUILD) $(CHIP_SDC) $(CHIP_SOURCES) > $(CHIP_BUILD)/logs/1_synth.log 2>&1 || (tail -20 $(CHIP_BUILD)/logs/1_synth.log; exit 1)
	@cat $(CHIP_BUILD)/synth_count.txt

# layout stages
$(CHIP_BUILD)/2_floorplan.odb: $(CHIP_NETLIST) $(TE_LEF) $(CHIP_FLOW)/2_floorplan.tcl $(CHIP_COMMON) $(CHIP_SDC)
$(CHIP_BUILD)/3_scan.odb: $(CHIP_BUILD)/2_floorplan.odb $(CHIP_FLOW)/3_scan.tcl $(CHIP_COMMON)
$(CHIP_BUILD)/3_pdn.odb: $(CHIP_BUILD)/3_scan.odb $(CHIP_FLOW)/3_pdn.tcl $(CHIP_COMMON)
$(CHIP_BUILD)/4_gpl.odb: $(CHIP_BUILD)/3_pdn.odb $(CHIP_FLOW)/4_gpl.tcl $(CHIP_COMMON) $(CHIP_SDC)
$(CHIP_BUILD)/5_dpl.odb: $(CHIP_BUILD)/4_gpl.odb $(CHIP_FLOW)/5_dpl.tcl $(CHIP_FLOW)/reset_lines.tcl $(CHIP_COMMON) $(CHIP_SDC)

$(CHIP_BUILD)/%.odb:
	@mkdir -p $(CHIP_BUILD)/logs $(CHIP_BUILD)/reports
	$(PNR_RUN) -log $(CHIP_BUILD)/logs/$*.log $(CHIP_FLOW)/$*.tcl > /dev/null 2>&1 || (tail -30 $(CHIP_BUILD)/logs/$*.log; exit 1)

$(CHIP_BUILD)/5_dpl.def: $(CHIP_BUILD)/5_dpl.odb

# shift mode after placement
chip-shift-timing: $(CHIP_BUILD)/5_dpl.odb $(CHIP_FLOW)/shift_timing.tcl $(CHIP_SDC_SHIFT)
	$(PNR_RUN) -log $(CHIP_BUILD)/logs/shift_timing.log $(CHIP_FLOW)/shift_timing.tcl > /dev/null 2>&1 || (tail -30 $(CHIP_BUILD)/logs/shift_timing.log; exit 1)
	@head -2 $(CHIP_BUILD)/reports/5_dpl_shift.txt

# picture of the placed chip, drawn from the DEF
$(CHIP_BUILD)/otb_chip_placed.png: $(CHIP_BUILD)/5_dpl.def $(CHIP_FLOW)/image.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(CHIP_FLOW)/image.tcl > $(CHIP_BUILD)/logs/image.log 2>&1

# checks
chip-check-floorplan: $(CHIP_BUILD)/5_dpl.def
	$(PYTHON) scripts/check_floorplan.py otb_chip $(CHIP_BUILD)/5_dpl.def $(CHIP_NETLIST)

chip-early: $(CHIP_BUILD)/5_dpl.def $(TE_LIB_SLOW) $(TE_LIB_TYP) $(TE_LIB_FAST)
	$(SIGNOFF) run signoff/$(CHIP_NAME).toml --early $(CHIP_BUILD)/5_dpl.def --out $(CHIP_SCRATCH)/early
