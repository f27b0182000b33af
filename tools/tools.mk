# kit views
# Cells come from the open flow's platform, whose LEF is the one that sign-off reads the layout with.
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(KIT_DIR)/sg13g2_sram

TECH_LEF := $(CELL_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(CELL_DIR)/lef/sg13g2_stdcell.lef
SRAM_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)

CELL_LIB_SLOW := $(CELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_TYP := $(CELL_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_FAST := $(CELL_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LIBS_SLOW := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
SRAM_LIBS_TYP := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
SRAM_LIBS_FAST := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
LIBS_SLOW := $(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)
LIBS_TYP := $(CELL_LIB_TYP) $(SRAM_LIBS_TYP)
LIBS_FAST := $(CELL_LIB_FAST) $(SRAM_LIBS_FAST)
WIRE_RC := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# runs
THREADS := 4
PYTHON := $(or $(PYTHON_EXE),python3)
SIGNOFF_SDC_DIR := /opt/signoff

# cells that synthesis never chooses
# Flip-flops stay plain because the layout swaps every one for its scan twin.
DONT_USE := sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn*

# tools
SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
SIM := poppy

SYNTH_RUN = $(SYNTH) tools/synth.tcl
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(THREADS)
EQUIV_RUN = tools/equiv.sh
SIM_RUN = tools/simulate.sh

# the tree builder spends skew on timing unless it is bounded
CTS_ARGS := -max_skew 0.3
export CTS_ARGS

export PDK_ROOT KIT_DIR TECH_LEF CELL_LEF SRAM_LEFS THREADS WIRE_RC SYNTH EQUIV
export LIBS_SLOW LIBS_TYP LIBS_FAST DONT_USE SIGNOFF_SDC_DIR
