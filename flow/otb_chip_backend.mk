CHIP_BACKEND_SCRATCH := build/chip_backend$(G)
CHIP_BACKEND_COMMON := $(CHIP_COMMON) $(CHIP_FLOW)/backend.tcl
CHIP_FINAL := $(CHIP_BUILD)/10_final

# corner views beside the slow ones of the front end
IO_LIB_TYP := $(IO_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
IO_LIB_FAST := $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib

export IO_LIB_TYP IO_LIB_FAST TE_LIB_TYP TE_LIB_FAST CHIP_BACKEND_SCRATCH

# layouts merged into the stream
IO_GDS := $(CELL_DIR)/gds/sg13g2_io.gds
BONDPAD_GDS := $(CELL_DIR)/gds/bondpad_70x70.gds
CHIP_KLAYOUT := $(CHIP_BACKEND_SCRATCH)/klayout
CHIP_GDS := $(CHIP_FINAL).gds
CHIP_UNFILLED := $(CHIP_BACKEND_SCRATCH)/10_unfilled.gds
CHIP_IMAGE := $(CHIP_FINAL).png
SEAL_RING := $(CHIP_BACKEND_SCRATCH)/seal_ring.gds
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

.PHONY: chip-cts chip-grt chip-route chip-eco chip-final chip-gds chip-backend

chip-cts: $(CHIP_BUILD)/reports/6_cts.clocks.rpt
chip-grt: $(CHIP_BUILD)/7_grt.odb
chip-route: $(CHIP_BUILD)/8_drt.odb
chip-eco: $(CHIP_BUILD)/8_1_eco.odb
chip-final: $(CHIP_FINAL).def $(CHIP_BUILD)/reports/10_final.clocks.rpt
chip-gds: $(CHIP_GDS) $(CHIP_IMAGE)
chip-backend: chip-cts chip-final chip-gds

# layout stages, run by the chip's rule for every stage database
$(CHIP_BUILD)/6_cts.odb: $(CHIP_BUILD)/5_dpl.odb $(CHIP_FLOW)/6_cts.tcl $(CHIP_FLOW)/reset_lines.tcl $(CHIP_BACKEND_COMMON) $(CHIP_SDC) \
	$(TE_LIB_TYP) $(TE_LIB_FAST)
$(CHIP_BUILD)/7_grt.odb: $(CHIP_BUILD)/6_cts.odb $(CHIP_FLOW)/7_grt.tcl $(CHIP_BACKEND_COMMON) $(CHIP_SDC)
$(CHIP_BUILD)/8_drt.odb: $(CHIP_BUILD)/7_grt.odb $(CHIP_FLOW)/8_drt.tcl $(CHIP_BACKEND_COMMON)
$(CHIP_BUILD)/8_1_eco.odb: $(CHIP_BUILD)/8_drt.odb $(CHIP_FLOW)/8_1_eco.tcl $(CHIP_BACKEND_COMMON) $(CHIP_SDC) $(CHIP_SDC_SHIFT)
$(CHIP_BUILD)/9_fill.odb: $(CHIP_BUILD)/8_1_eco.odb $(CHIP_FLOW)/9_fill.tcl $(CHIP_BACKEND_COMMON)
$(CHIP_FINAL).odb: $(CHIP_BUILD)/9_fill.odb $(CHIP_FLOW)/10_final.tcl $(CHIP_BACKEND_COMMON) $(CHIP_SDC) $(CHIP_SDC_SHIFT)

$(CHIP_FINAL).def $(CHIP_FINAL).v: $(CHIP_FINAL).odb
	@test -f $@

# clock insertion and skew in func mode at the slow corner
$(CHIP_BUILD)/reports/%.clocks.rpt: $(CHIP_BUILD)/%.odb $(CHIP_FLOW)/clocks.tcl $(CHIP_BACKEND_COMMON)
	CLOCK_STAGE=$* $(PNR_RUN) -log $(CHIP_BUILD)/logs/$*_clocks.log $(CHIP_FLOW)/clocks.tcl > /dev/null 2>&1 \
		|| (tail -30 $(CHIP_BUILD)/logs/$*_clocks.log; exit 1)
	@cat $@

# seal ring from the kit's generator, to the die size of the final DEF
$(SEAL_RING): $(CHIP_FINAL).def
	@mkdir -p $(CHIP_BACKEND_SCRATCH)
	die=$$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print ($$7 - $$3) / unit, ($$8 - $$4) / unit; exit}' $<); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
		-rd width=$${die% *} -rd height=$${die#* } -rd output=$@ > $(CHIP_BUILD)/logs/10_seal_ring.log 2>&1 \
		|| (tail -20 $(CHIP_BUILD)/logs/10_seal_ring.log; exit 1)

# stream-out with a run-time copy of the kit's layer table, with the seal ring merged flat
$(CHIP_UNFILLED): $(CHIP_FINAL).def scripts/chip_gds.py $(TE_GDS) $(SEAL_RING)
	@mkdir -p $(CHIP_KLAYOUT)
	cp $(CELL_DIR)/sg13g2.lyt $(CELL_DIR)/sg13g2.map $(CELL_DIR)/sg13g2.lyp $(CHIP_KLAYOUT)/
	klayout -zz -r scripts/chip_gds.py \
		-rd design=otb_chip -rd def_file=$< -rd out=$@ -rd tech=$(CHIP_KLAYOUT)/sg13g2.lyt \
		-rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(IO_LEF) $(BONDPAD_LEF) $(SRAM_LEFS) $(TE_LEF))" \
		-rd gds="$(abspath $(CELL_GDS) $(IO_GDS) $(BONDPAD_GDS) $(SRAM_GDS) $(TE_GDS))" -rd sealring=$(SEAL_RING) \
		> $(CHIP_BUILD)/logs/10_gds.log 2>&1 || (tail -20 $(CHIP_BUILD)/logs/10_gds.log; exit 1)

# metal and Activ fill in tiles inside the seal ring, up to the density rules' floor
$(CHIP_GDS): $(CHIP_UNFILLED) scripts/chip_fill.py
	klayout -zz -r scripts/chip_fill.py -rd design=otb_chip -rd unfilled=$< -rd out=$@ -rd threads=$(THREADS) \
		> $(CHIP_BUILD)/logs/10_fill_gds.log 2>&1 || (tail -20 $(CHIP_BUILD)/logs/10_fill_gds.log; exit 1)
	@grep '^fill:' $(CHIP_BUILD)/logs/10_fill_gds.log

$(CHIP_IMAGE): $(CHIP_FINAL).def scripts/chip_image.tcl
	IMAGE_DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/chip_image.tcl \
		> $(CHIP_BUILD)/logs/10_image.log 2>&1 || (tail -20 $(CHIP_BUILD)/logs/10_image.log; exit 1)
