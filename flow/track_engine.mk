TE_BUILD := build/$(TE_NAME)
TE_SCRATCH := build/te_flow$(G)
TE_RTL ?= rtl/track_engine.sv
TE_SDC := sdc/track_engine.sdc
TE_FLOW := flow/track_engine
TE_SIGNOFF ?= signoff/$(TE_NAME).toml
TE_COMMON := $(wildcard flow/common/*.tcl) $(TE_FLOW)/settings.tcl $(if $(GRADE),$(TE_FLOW)/grade_$(GRADE).tcl)

# views of the routed partition for the chip level
TE_LEF := $(TE_BUILD)/11_final.lef
TE_LIB_SLOW := $(TE_BUILD)/11_final_slow.lib
TE_LIB_TYP := $(TE_BUILD)/11_final_typ.lib
TE_LIB_FAST := $(TE_BUILD)/11_final_fast.lib

export TE_BUILD TE_SCRATCH TE_SDC

.PHONY: te-synth te-floorplan te-scan te-pdn te-gpl te-dpl te-place te-equiv te-check-floorplan te-floorplan-cases te-early te-ci

te-synth: $(TE_BUILD)/1_synth.v
te-floorplan: $(TE_BUILD)/2_floorplan.odb
te-scan: $(TE_BUILD)/3_scan.odb
te-pdn: $(TE_BUILD)/3_pdn.odb
te-gpl: $(TE_BUILD)/4_gpl.odb
te-dpl te-place: $(TE_BUILD)/5_dpl.def

# synthesis
$(TE_BUILD)/1_synth.v: $(TE_RTL) $(wildcard rtl/*.sv) $(TE_SDC) tools/synth.tcl
	@mkdir -p $(TE_BUILD)/logs
	$(SYNTH_RUN) track_engine $(TE_BUILD) $(TE_SDC) $(TE_RTL) > $(TE_BUILD)/logs/1_synth.log 2>&1 || (tail -20 $(TE_BUILD)/logs/1_synth.log; exit 1)
	@cat $(TE_BUILD)/synth_count.txt

# layout stages
$(TE_BUILD)/2_floorplan.odb: $(TE_BUILD)/1_synth.v $(TE_FLOW)/2_floorplan.tcl $(TE_COMMON) $(TE_SDC)
$(TE_BUILD)/3_scan.odb: $(TE_BUILD)/2_floorplan.odb $(TE_FLOW)/3_scan.tcl $(TE_COMMON)
$(TE_BUILD)/3_pdn.odb: $(TE_BUILD)/3_scan.odb $(TE_FLOW)/3_pdn.tcl $(TE_COMMON)
$(TE_BUILD)/4_gpl.odb: $(TE_BUILD)/3_pdn.odb $(TE_FLOW)/4_gpl.tcl $(TE_COMMON) $(TE_SDC)
$(TE_BUILD)/5_dpl.odb: $(TE_BUILD)/4_gpl.odb $(TE_FLOW)/5_dpl.tcl $(TE_COMMON) $(TE_SDC)

$(TE_BUILD)/%.odb:
	@mkdir -p $(TE_BUILD)/logs $(TE_BUILD)/reports
	$(PNR_RUN) -log $(TE_BUILD)/logs/$*.log $(TE_FLOW)/$*.tcl > /dev/null 2>&1 || (tail -30 $(TE_BUILD)/logs/$*.log; exit 1)

$(TE_BUILD)/5_dpl.def: $(TE_BUILD)/5_dpl.odb

# checks
te-equiv: $(TE_BUILD)/5_dpl.def
	$(EQUIV_RUN) track_engine $(TE_BUILD)/5_dpl.v $(TE_BUILD)/hints $(TE_SCRATCH)/equiv $(TE_RTL)

te-check-floorplan: $(TE_BUILD)/5_dpl.def
	$(PYTHON) scripts/check_floorplan.py track_engine $(TE_BUILD)/5_dpl.def $(TE_BUILD)/1_synth.v

te-early: $(TE_BUILD)/5_dpl.def
	signoff run $(TE_SIGNOFF) --early $(TE_BUILD)/5_dpl.def --out $(TE_SCRATCH)/early

te-floorplan-cases:
	$(PYTHON) tests/cases/floorplan/make_cases.py --check

te-ci: te-check-floorplan te-floorplan-cases te-equiv te-early

# picture of the placed partition, drawn from the DEF
te-image: $(TE_BUILD)/track_engine_placed.png

$(TE_BUILD)/track_engine_placed.png: $(TE_BUILD)/5_dpl.def scripts/te_image.tcl
	IMAGE_DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/te_image.tcl > $(TE_BUILD)/logs/image.log 2>&1
