TE_BACKEND_SCRATCH := build/te_backend$(G)
TE_BACKEND_COMMON := $(TE_COMMON) $(TE_FLOW)/backend.tcl
TE_FINAL := $(TE_BUILD)/11_final

# stream-out and views of the routed partition
TE_GDS := $(TE_FINAL).gds
TE_IMAGE := $(TE_FINAL).png
TE_ROUTED_LEF := $(TE_FINAL).lef
TE_ROUTED_LIBS := $(foreach corner,slow typ fast,$(TE_FINAL)_$(corner).lib)
CELL_GDS := $(CELL_DIR)/gds/sg13g2_stdcell.gds
SRAM_GDS := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
RCX_RULES := $(CELL_DIR)/rcx_patterns.rules
KLAYOUT_DIR := $(TE_BACKEND_SCRATCH)/klayout

export RCX_RULES TE_BACKEND_SCRATCH

.PHONY: te-stitch te-cts te-grt te-route te-eco te-final te-gds te-views te-backend

te-stitch: $(TE_BUILD)/6_stitch.odb
te-cts: $(TE_BUILD)/7_cts.odb
te-grt: $(TE_BUILD)/8_grt.odb
te-route: $(TE_BUILD)/9_drt.odb
te-eco: $(TE_BUILD)/9_1_eco.odb
te-final: $(TE_FINAL).def
te-gds: $(TE_GDS) $(TE_IMAGE)
te-views: $(TE_ROUTED_LEF) $(TE_ROUTED_LIBS)
te-backend: te-gds te-views

# layout stages, run by the rule for every stage database
$(TE_BUILD)/6_stitch.odb: $(TE_BUILD)/5_dpl.odb $(TE_FLOW)/6_stitch.tcl $(TE_BACKEND_COMMON) $(TE_SDC)
$(TE_BUILD)/7_cts.odb: $(TE_BUILD)/6_stitch.odb $(TE_FLOW)/7_cts.tcl $(TE_BACKEND_COMMON) $(TE_SDC)
$(TE_BUILD)/8_grt.odb: $(TE_BUILD)/7_cts.odb $(TE_FLOW)/8_grt.tcl $(TE_BACKEND_COMMON) $(TE_SDC)
$(TE_BUILD)/9_drt.odb: $(TE_BUILD)/8_grt.odb $(TE_FLOW)/9_drt.tcl $(TE_BACKEND_COMMON)
$(TE_BUILD)/9_1_eco.odb: $(TE_BUILD)/9_drt.odb $(TE_FLOW)/9_1_eco.tcl $(TE_BACKEND_COMMON) $(TE_SDC)
$(TE_BUILD)/10_fill.odb: $(TE_BUILD)/9_1_eco.odb $(TE_FLOW)/10_fill.tcl $(TE_BACKEND_COMMON)
$(TE_FINAL).odb: $(TE_BUILD)/10_fill.odb $(TE_FLOW)/11_final.tcl $(TE_BACKEND_COMMON) $(TE_SDC)

$(TE_FINAL).def $(TE_FINAL).v: $(TE_FINAL).odb
	@test -f $@

# stream-out with a run-time copy of the kit's layer table
TE_UNFILLED := $(TE_BACKEND_SCRATCH)/11_unfilled.gds

$(TE_UNFILLED): $(TE_FINAL).def scripts/te_gds.py
	@mkdir -p $(KLAYOUT_DIR)
	cp $(CELL_DIR)/sg13g2.lyt $(CELL_DIR)/sg13g2.map $(CELL_DIR)/sg13g2.lyp $(KLAYOUT_DIR)/
	klayout -zz -r scripts/te_gds.py \
		-rd design=track_engine -rd def_file=$< -rd out=$@ -rd tech=$(KLAYOUT_DIR)/sg13g2.lyt \
		-rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" -rd gds="$(CELL_GDS) $(SRAM_GDS)" \
		> $(TE_BUILD)/logs/11_gds.log 2>&1 || (tail -20 $(TE_BUILD)/logs/11_gds.log; exit 1)

# The partition carries its own metal and Activ fill inside its outline, where its abstract blocks
# every metal layer, so that its own sign-off checks the fill. The chip's fill keeps out of it.
# The floor is the 25% minimum of any 800 um window, because the global minimum of 35% binds the
# die, which the chip's fill counts with the partitions' fill in.
$(TE_GDS): $(TE_UNFILLED) scripts/chip_fill.py
	klayout -zz -r scripts/chip_fill.py -rd design=track_engine -rd unfilled=$< -rd out=$@ -rd threads=$(THREADS) -rd floor=0.25 \
		> $(TE_BUILD)/logs/11_fill_gds.log 2>&1 || (tail -20 $(TE_BUILD)/logs/11_fill_gds.log; exit 1)
	@grep '^fill:' $(TE_BUILD)/logs/11_fill_gds.log

$(TE_IMAGE): $(TE_FINAL).def scripts/te_image.tcl
	IMAGE_DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/te_image.tcl \
		> $(TE_BUILD)/logs/11_image.log 2>&1 || (tail -20 $(TE_BUILD)/logs/11_image.log; exit 1)

# abstract and timing views, one session a corner, from constraints without the port drivers
$(TE_ROUTED_LEF) $(TE_FINAL)_slow.lib: $(TE_FINAL).odb $(TE_FLOW)/views.tcl $(TE_SDC)
	@mkdir -p $(TE_BACKEND_SCRATCH)
	CORNER=slow TIMING_VIEW=1 $(PNR_RUN) -log $(TE_BUILD)/logs/11_views_slow.log $(TE_FLOW)/views.tcl > /dev/null
$(TE_FINAL)_typ.lib: $(TE_FINAL).odb $(TE_FLOW)/views.tcl $(TE_SDC)
	CORNER=typ TIMING_VIEW=1 $(PNR_RUN) -log $(TE_BUILD)/logs/11_views_typ.log $(TE_FLOW)/views.tcl > /dev/null
$(TE_FINAL)_fast.lib: $(TE_FINAL).odb $(TE_FLOW)/views.tcl $(TE_SDC)
	CORNER=fast TIMING_VIEW=1 $(PNR_RUN) -log $(TE_BUILD)/logs/11_views_fast.log $(TE_FLOW)/views.tcl > /dev/null
