ECO2_DIR := build/eco2$(G)
ECO2_RTL_DIR := $(ECO2_DIR)/rtl
ECO2_PATCH := eco/reset_assert.patch
ECO2_PATCHED := $(ECO2_DIR)/patched
ECO2_RTL := $(patsubst rtl/%,$(ECO2_RTL_DIR)/%,$(CHIP_RTL))
ECO2_BUILD := build/otb_chip_eco2
ECO2_SCRATCH := build/chip_eco2
ECO2_REFERENCE := $(ECO2_BUILD)/1_eco.v
ECO2_FINAL := $(ECO2_BUILD)/10_final
ECO2_SCRIPT := $(CHIP_FLOW)/eco_reset_assert.tcl
ECO2_SIGNOFF := signoff/otb_chip_eco2.toml

.PHONY: eco2-rtl eco2-layout eco2-gds signoff-chip-eco2

eco2-rtl: $(ECO2_PATCHED)
eco2-layout: $(ECO2_FINAL).def
eco2-gds: $(ECO2_FINAL).gds

# patched copy of the RTL, the SPI reset patch first
$(ECO2_PATCHED): $(CHIP_RTL) $(ECO_PATCH) $(ECO2_PATCH)
	rm -rf $(ECO2_RTL_DIR) $@
	mkdir -p $(ECO2_RTL_DIR)
	cp $(CHIP_RTL) $(ECO2_RTL_DIR)/
	patch -d $(ECO2_DIR) -p1 -F 0 --no-backup-if-mismatch -r - < $(ECO_PATCH)
	patch -d $(ECO2_DIR) -p1 -F 0 --no-backup-if-mismatch -r - < $(ECO2_PATCH)
	touch $@

$(ECO2_RTL): $(ECO2_PATCHED)

# the SPI reset ECO's reference with the second fix, the reference of this ECO's equivalence check
$(ECO2_REFERENCE): $(ECO_REFERENCE) scripts/eco_reset_netlist.py
	@mkdir -p $(ECO2_BUILD)
	$(PYTHON) scripts/eco_reset_netlist.py $< $@

# the change on the SPI reset ECO's routed database
$(ECO2_FINAL).odb: $(ECO_FINAL).odb $(ECO2_SCRIPT) $(CHIP_BACKEND_COMMON) $(CHIP_SDC) $(CHIP_SDC_SHIFT)
	@mkdir -p $(ECO2_BUILD)/logs $(ECO2_BUILD)/reports $(ECO2_SCRATCH)
	ECO_START=$(ECO_FINAL).odb CHIP_BUILD=$(ECO2_BUILD) CHIP_BACKEND_SCRATCH=$(ECO2_SCRATCH) \
		$(PNR_RUN) -log $(ECO2_BUILD)/logs/10_final.log $(ECO2_SCRIPT) > /dev/null 2>&1 || (tail -30 $(ECO2_BUILD)/logs/10_final.log; exit 1)
	@grep '^eco:' $(ECO2_BUILD)/logs/10_final.log

$(ECO2_FINAL).def $(ECO2_FINAL).v: $(ECO2_FINAL).odb
	@test -f $@

# stream-out as the chip's
ECO2_KLAYOUT := $(ECO2_SCRATCH)/klayout
ECO2_SEAL_RING := $(ECO2_SCRATCH)/seal_ring.gds
ECO2_UNFILLED := $(ECO2_SCRATCH)/10_unfilled.gds

$(ECO2_SEAL_RING): $(ECO2_FINAL).def
	@mkdir -p $(ECO2_SCRATCH)
	die=$$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print ($$7 - $$3) / unit, ($$8 - $$4) / unit; exit}' $<); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
		-rd width=$${die% *} -rd height=$${die#* } -rd output=$@ > $(ECO2_BUILD)/logs/10_seal_ring.log 2>&1 \
		|| (tail -20 $(ECO2_BUILD)/logs/10_seal_ring.log; exit 1)

$(ECO2_UNFILLED): $(ECO2_FINAL).def scripts/chip_gds.py $(TE_GDS) $(ECO2_SEAL_RING)
	@mkdir -p $(ECO2_KLAYOUT)
	cp $(CELL_DIR)/sg13g2.lyt $(CELL_DIR)/sg13g2.map $(CELL_DIR)/sg13g2.lyp $(ECO2_KLAYOUT)/
	klayout -zz -r scripts/chip_gds.py \
		-rd design=otb_chip -rd def_file=$< -rd out=$@ -rd tech=$(ECO2_KLAYOUT)/sg13g2.lyt \
		-rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(IO_LEF) $(BONDPAD_LEF) $(SRAM_LEFS) $(TE_LEF))" \
		-rd gds="$(abspath $(CELL_GDS) $(IO_GDS) $(BONDPAD_GDS) $(SRAM_GDS) $(TE_GDS))" -rd sealring=$(ECO2_SEAL_RING) \
		> $(ECO2_BUILD)/logs/10_gds.log 2>&1 || (tail -20 $(ECO2_BUILD)/logs/10_gds.log; exit 1)

$(ECO2_FINAL).gds: $(ECO2_UNFILLED) scripts/chip_fill.py
	klayout -zz -r scripts/chip_fill.py -rd design=otb_chip -rd unfilled=$< -rd out=$@ -rd threads=$(THREADS) \
		> $(ECO2_BUILD)/logs/10_fill_gds.log 2>&1 || (tail -20 $(ECO2_BUILD)/logs/10_fill_gds.log; exit 1)
	@grep '^fill:' $(ECO2_BUILD)/logs/10_fill_gds.log

# sign-off of the product, after the partition's own as for the chip
signoff-chip-eco2: $(ECO2_PATCHED) $(ECO2_REFERENCE) $(ECO2_FINAL).def $(ECO2_FINAL).gds
	$(PYTHON) scripts/partition_run.py $(TE_SIGNOFF_REPORT) --need $(TE_GDS) $(TE_FINAL).def $(TE_BUILD)/1_synth.v \
		|| $(MAKE) signoff-track-engine
	$(PYTHON) scripts/partition_run.py $(TE_SIGNOFF_REPORT) --need $(TE_GDS) $(TE_FINAL).def $(TE_BUILD)/1_synth.v
	$(SIGNOFF) run $(ECO2_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# hand-off views of the product, and the gate-level runs on its netlists with the partition's
# from a random start
ECO2_VIEWS = $(VIEWS_DIR)/otb_chip_eco2
ECO2_GATES_DIR = $(VIEWS_DIR)/otb_chip_eco2_runs

.PHONY: views-eco2 gates-eco2

views-eco2:
	$(MAKE) views-chip CHIP_BUILD=$(ECO2_BUILD) CHIP_VIEWS=$(ECO2_VIEWS)

gates-eco2:
	$(MAKE) stop-restart-random reset-sweeps-random CHIP_VIEWS=$(ECO2_VIEWS) \
		STOP_RESTART_DIR=$(ECO2_GATES_DIR)/stop_restart RESET_SWEEPS_DIR=$(ECO2_GATES_DIR)/reset_sweeps

# the project's own checks on the product's netlist, as on the chip's
ECO2_OWN_DIR := build/own_checks_eco2

.PHONY: own-checks-eco2 base-layers-eco2

own-checks-eco2: $(ECO2_PATCHED)
	$(MAKE) -k own-scan-chip own-flat-timing-chip own-clocks-chip own-four-state-chip own-random-start-chip \
		CHIP_BUILD=$(ECO2_BUILD) OWN_DIR=$(ECO2_OWN_DIR) CHIP_SOURCES="$(ECO2_RTL)"

# only metal and vias against the SPI reset ECO, which this ECO starts from
base-layers-eco2:
	$(MAKE) base-layers base-layers-bad BASE_LAYERS_BASE_GDS=$(ECO_FINAL).gds BASE_LAYERS_ECO_GDS=$(ECO2_FINAL).gds \
		BASE_LAYERS_DIR=build/base_layers_eco2


# the product's picture, reduced as make pictures does
.PHONY: picture-eco2

picture-eco2:
	IMAGE_DEF=$(ECO2_FINAL).def IMAGE=$(ECO2_FINAL).png QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit \
		scripts/chip_image.tcl > $(ECO2_BUILD)/logs/10_image.log 2>&1 || (tail -20 $(ECO2_BUILD)/logs/10_image.log; exit 1)
	convert $(ECO2_FINAL).png -resize 640x640 -colors 64 doc/images/otb_chip_eco2_routed.png
