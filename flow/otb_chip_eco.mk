ECO_DIR := build/eco$(G)
ECO_RTL_DIR := $(ECO_DIR)/rtl
ECO_PATCH := eco/spi_reset.patch
ECO_PATCHED := $(ECO_DIR)/patched
ECO_RTL := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(CHIP_RTL))
ECO_BUILD := build/otb_chip_eco$(G)
ECO_SCRATCH := build/chip_eco$(G)
ECO_NETLIST := $(ECO_BUILD)/1_synth.v
ECO_REFERENCE := $(ECO_BUILD)/1_eco.v
ECO_FINAL := $(ECO_BUILD)/10_final
ECO_SCRIPT := $(CHIP_FLOW)/eco_spi_reset.tcl
ECO_SIGNOFF := signoff/otb_chip_eco.toml

.PHONY: eco-rtl eco-synth eco-layout eco-gds signoff-chip-eco

eco-rtl: $(ECO_PATCHED)
eco-synth: $(ECO_NETLIST)
eco-layout: $(ECO_FINAL).def
eco-gds: $(ECO_FINAL).gds

# patched copy of the RTL
# The patch must apply without fuzz, so that it never lands on RTL that has moved under it.
$(ECO_PATCHED): $(CHIP_RTL) $(ECO_PATCH)
	rm -rf $(ECO_RTL_DIR) $@
	mkdir -p $(ECO_RTL_DIR)
	cp $(CHIP_RTL) $(ECO_RTL_DIR)/
	patch -d $(ECO_DIR) -p1 -F 0 --no-backup-if-mismatch -r - < $(ECO_PATCH)
	touch $@

$(ECO_RTL): $(ECO_PATCHED)

# synthesis of the patched RTL, as the chip's
$(ECO_NETLIST): $(ECO_PATCHED) $(CHIP_SDC) tools/synth.tcl $(TE_LIB_SLOW)
	@mkdir -p $(ECO_BUILD)/logs
	LIBS_SLOW="$(LIBS_SLOW) $(IO_LIB_SLOW) $(TE_LIB_SLOW)" $(SYNTH_RUN) otb_chip $(ECO_BUILD) $(CHIP_SDC) $(ECO_RTL) > $(ECO_BUILD)/logs/1_synth.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/1_synth.log; exit 1)
	@cat $(ECO_BUILD)/synth_count.txt

# the frozen synthesis with the fix, the reference of the ECO's equivalence check
$(ECO_REFERENCE): $(CHIP_NETLIST) scripts/eco_netlist.py
	@mkdir -p $(ECO_BUILD)
	$(PYTHON) scripts/eco_netlist.py $< $@

# the change on the chip's routed database
$(ECO_FINAL).odb: $(CHIP_FINAL).odb $(ECO_SCRIPT) $(CHIP_BACKEND_COMMON) $(CHIP_SDC) $(CHIP_SDC_SHIFT)
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports $(ECO_SCRATCH)
	ECO_START=$(CHIP_FINAL).odb CHIP_BUILD=$(ECO_BUILD) CHIP_BACKEND_SCRATCH=$(ECO_SCRATCH) \
		$(PNR_RUN) -log $(ECO_BUILD)/logs/10_final.log $(ECO_SCRIPT) > /dev/null 2>&1 || (tail -30 $(ECO_BUILD)/logs/10_final.log; exit 1)
	@grep '^eco:' $(ECO_BUILD)/logs/10_final.log

$(ECO_FINAL).def $(ECO_FINAL).v: $(ECO_FINAL).odb
	@test -f $@

# stream-out as the chip's
ECO_KLAYOUT := $(ECO_SCRATCH)/klayout
ECO_SEAL_RING := $(ECO_SCRATCH)/seal_ring.gds
ECO_UNFILLED := $(ECO_SCRATCH)/10_unfilled.gds

$(ECO_SEAL_RING): $(ECO_FINAL).def
	@mkdir -p $(ECO_SCRATCH)
	die=$$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print ($$7 - $$3) / unit, ($$8 - $$4) / unit; exit}' $<); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
		-rd width=$${die% *} -rd height=$${die#* } -rd output=$@ > $(ECO_BUILD)/logs/10_seal_ring.log 2>&1 \
		|| (tail -20 $(ECO_BUILD)/logs/10_seal_ring.log; exit 1)

$(ECO_UNFILLED): $(ECO_FINAL).def scripts/chip_gds.py $(TE_GDS) $(ECO_SEAL_RING)
	@mkdir -p $(ECO_KLAYOUT)
	cp $(CELL_DIR)/sg13g2.lyt $(CELL_DIR)/sg13g2.map $(CELL_DIR)/sg13g2.lyp $(ECO_KLAYOUT)/
	klayout -zz -r scripts/chip_gds.py \
		-rd design=otb_chip -rd def_file=$< -rd out=$@ -rd tech=$(ECO_KLAYOUT)/sg13g2.lyt \
		-rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(IO_LEF) $(BONDPAD_LEF) $(SRAM_LEFS) $(TE_LEF))" \
		-rd gds="$(abspath $(CELL_GDS) $(IO_GDS) $(BONDPAD_GDS) $(SRAM_GDS) $(TE_GDS))" -rd sealring=$(ECO_SEAL_RING) \
		> $(ECO_BUILD)/logs/10_gds.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/10_gds.log; exit 1)

$(ECO_FINAL).gds: $(ECO_UNFILLED) scripts/chip_fill.py
	klayout -zz -r scripts/chip_fill.py -rd design=otb_chip -rd unfilled=$< -rd out=$@ -rd threads=$(THREADS) \
		> $(ECO_BUILD)/logs/10_fill_gds.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/10_fill_gds.log; exit 1)
	@grep '^fill:' $(ECO_BUILD)/logs/10_fill_gds.log

# sign-off of the changed chip, after the partition's own as for the chip
signoff-chip-eco: $(ECO_PATCHED) $(ECO_REFERENCE) $(ECO_FINAL).def $(ECO_FINAL).gds
	$(PYTHON) scripts/partition_run.py $(TE_SIGNOFF_REPORT) --need $(TE_GDS) $(TE_FINAL).def $(TE_BUILD)/1_synth.v \
		|| $(MAKE) signoff-track-engine
	$(PYTHON) scripts/partition_run.py $(TE_SIGNOFF_REPORT) --need $(TE_GDS) $(TE_FINAL).def $(TE_BUILD)/1_synth.v
	$(SIGNOFF) run $(ECO_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# hand-off views of the chip with the ECO, which is the product, and the gate-level runs on its
# netlists with the partition's from a random start
ECO_VIEWS = $(VIEWS_DIR)/otb_chip_eco
ECO_GATES_DIR = $(VIEWS_DIR)/otb_chip_eco_runs

.PHONY: views-eco gates-eco

views-eco:
	$(MAKE) views-chip CHIP_BUILD=$(ECO_BUILD) CHIP_VIEWS=$(ECO_VIEWS)

gates-eco:
	$(MAKE) stop-restart-random reset-sweeps-random CHIP_VIEWS=$(ECO_VIEWS) \
		STOP_RESTART_DIR=$(ECO_GATES_DIR)/stop_restart RESET_SWEEPS_DIR=$(ECO_GATES_DIR)/reset_sweeps
