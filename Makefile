# speed grade, tool names, kit views and command lines
include flow/grade.mk
include tools/tools.mk
include flow/track_engine.mk
include flow/track_engine_backend.mk
include flow/otb_chip.mk
include flow/otb_chip_backend.mk
include flow/own_checks.mk
include flow/sram_separation.mk
include flow/reset_assert.mk
include flow/antenna.mk
include flow/drc_topmetal2.mk
include flow/views.mk
include flow/power.mk
include flow/release.mk
include flow/formal.mk
include flow/bench_checks.mk
include flow/gates_sdf.mk
include flow/glitch_power.mk
include flow/link_request.mk

SIGNOFF := signoff
CI_OUT := build/ci

.PHONY: all model-test cases bench bench-track-engine mutants early ci signoff signoff-track-engine signoff-chip pictures clean release-figures \
	ci-130 bench-grade signoff-130 signoff-grade views-130

all: te-place chip-place

# reference model and cases
model-test:
	$(PYTHON) model/self_test.py

cases:
	$(PYTHON) model/generate_cases.py

# testbench on the RTL
bench:
	$(SIGNOFF) run signoff/otb_chip.toml --only lock,design,bench,coverage --out $(CI_OUT)/otb_chip_function

bench-track-engine:
	$(SIGNOFF) run signoff/track_engine.toml --only lock,design,bench,coverage --out $(CI_OUT)/track_engine_function

mutants:
	$(SIGNOFF) run signoff/otb_chip.toml --only mutants -j 8 --out $(CI_OUT)/otb_chip_mutants

# constraints before routing
early: te-early chip-early

ci: model-test bench bench-track-engine mutants te-ci chip-early ci-130

# the 130 MHz grade in CI: lock, design and testbench of both levels, and the constraints on placements
ci-130:
	$(MAKE) GRADE=130 bench-grade te-ci chip-early

bench-grade:
	$(SIGNOFF) run signoff/$(CHIP_NAME).toml --only lock,design,bench,coverage --out $(CI_OUT)/$(CHIP_NAME)_function
	$(SIGNOFF) run signoff/$(TE_NAME).toml --only lock,design,bench,coverage --out $(CI_OUT)/$(TE_NAME)_function

# every level from the RTL to GDS, the sign-off command on each, then the own checks
# The chip's run reads the partition's report, so the partition is signed off first. Each step
# runs even when an earlier one fails, and the target fails if any of them did.
# SIGNOFF_FLAGS=--record writes the figures into runs/signoff.csv, SIGNOFF_FLAGS=--release applies
# the release bars.
SIGNOFF_JOBS := 6
SIGNOFF_FLAGS ?=

signoff-track-engine: te-backend
	$(SIGNOFF) run signoff/$(TE_NAME).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The chip's power and static drop count each partition with the power of the partition's own
# run, which must be a whole run on the GDS and netlist of this build. Otherwise the partition is
# signed off first.
TE_SIGNOFF_REPORT := build/signoff/$(TE_NAME)/report.json

signoff-chip: chip-backend
	$(PYTHON) scripts/partition_run.py $(TE_SIGNOFF_REPORT) --need $(TE_GDS) $(TE_FINAL).def $(TE_BUILD)/1_synth.v \
		|| $(MAKE) signoff-track-engine
	$(PYTHON) scripts/partition_run.py $(TE_SIGNOFF_REPORT) --need $(TE_GDS) $(TE_FINAL).def $(TE_BUILD)/1_synth.v
	$(SIGNOFF) run signoff/$(CHIP_NAME).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff: te-backend chip-backend
	status=0; mkdir -p build; \
	$(MAKE) signoff-130 > build/signoff_130.log 2>&1 & grade=$$!; \
	$(MAKE) antenna-strict-te antenna-strict antenna-strict-bad > build/antenna_strict.log 2>&1 & antenna=$$!; \
	$(MAKE) signoff-track-engine || status=1; \
	$(MAKE) signoff-chip || status=1; \
	$(MAKE) -k bench own-checks own-checks-bad te-check-floorplan chip-check-floorplan || status=1; \
	$(MAKE) -k -j 2 reset-assert reset-assert-bad || status=1; \
	$(MAKE) -k link-request-check link-request-check-bad || status=1; \
	$(MAKE) sram-separation || status=1; \
	$(MAKE) -k drc-topmetal2 drc-topmetal2-bad || status=1; \
	$(MAKE) -k exceptions exceptions-bad own-edge-paths fill-timing fill-timing-bad || status=1; \
	$(MAKE) -k views stop-restart-random reset-sweeps-random || status=1; \
	wait $$antenna || status=1; cat build/antenna_strict.log; \
	wait $$grade || { status=1; echo "signoff: the 130 MHz grade failed (build/signoff_130.log)"; }; \
	exit $$status

# The 130 MHz grade alone, in its own make. Its partition and chip are laid out and signed off in
# turn, then its own checks, views and gate-level runs follow, each running even when an earlier
# one fails.
signoff-130:
	$(MAKE) GRADE=130 signoff-grade

signoff-grade: te-backend chip-backend
	status=0; mkdir -p $(ANTENNA_DIR); \
	$(MAKE) antenna-strict-te antenna-strict > $(ANTENNA_DIR)/strict.log 2>&1 & antenna=$$!; \
	$(MAKE) signoff-track-engine || status=1; \
	$(MAKE) signoff-chip || status=1; \
	$(MAKE) -k own-checks own-checks-bad te-check-floorplan chip-check-floorplan \
		BENCH_LOGS=build/signoff/$(CHIP_NAME)/bench || status=1; \
	$(MAKE) -k -j 2 reset-assert reset-assert-bad || status=1; \
	$(MAKE) sram-separation sram-separation-bad || status=1; \
	$(MAKE) drc-topmetal2 || status=1; \
	$(MAKE) -k exceptions exceptions-bad own-edge-paths fill-timing fill-timing-bad || status=1; \
	$(MAKE) -k views stop-restart-random reset-sweeps-random || status=1; \
	wait $$antenna || status=1; cat $(ANTENNA_DIR)/strict.log; \
	exit $$status

# hand-off views of the 130 MHz grade
views-130:
	$(MAKE) GRADE=130 views

# the committed pictures, reduced from the layout images
pictures: $(TE_IMAGE) $(CHIP_BUILD)/otb_chip_placed.png $(CHIP_BUILD)/10_final.png $(CHIP_BUILD)/7_grt.odb
	$(PYTHON) scripts/congestion_map.py $(CHIP_BUILD)/5_dpl.def $(CHIP_BUILD)/reports/7_grt.congestion.rpt \
		doc/images/otb_chip_congestion.png --lef $(TECH_LEF) $(SRAM_LEFS) $(TE_LEF) --size 640
	convert $(CHIP_BUILD)/otb_chip_placed.png -resize 640x640 -colors 64 doc/images/otb_chip_placed.png
	convert $(CHIP_BUILD)/10_final.png -resize 640x640 -colors 64 doc/images/otb_chip_routed.png
	convert $(TE_IMAGE) -resize 700x -colors 64 doc/images/track_engine_routed.png

clean:
	rm -rf build/track_engine build/otb_chip build/ci
	rm -rf build/track_engine_130 build/otb_chip_130

# figures of the sign-off reports of a release, for its runs record
RELEASE ?= 1.2
release-figures:
	$(PYTHON) scripts/release_figures.py extract --run final-$(RELEASE) --out runs/figures_$(RELEASE).csv \
		build/signoff/track_engine/report.json build/signoff/otb_chip/report.json
