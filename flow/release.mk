# digests of the netlists and final layouts of a release, and the check of a build against them
# The partition is checked against the release that first built it, release 1.3 in the released
# grade and release 1.6 in the 130 MHz grade. The chip is laid out anew from rtl/ in both grades,
# so its files get new digests at each release and are never checked against an older one.
TE_RELEASE_FILES := track_engine/1_synth.v track_engine/11_final.v track_engine/11_final.def
CHIP_RELEASE_FILES := otb_chip/1_synth.v otb_chip/10_final.v otb_chip/10_final.def
BASE_RELEASE ?= 1.3
GRADE_RELEASE_FILES := track_engine_130/1_synth.v track_engine_130/11_final.v track_engine_130/11_final.def \
	otb_chip_130/1_synth.v otb_chip_130/10_final.v otb_chip_130/10_final.def
GRADE_BASE_RELEASE ?= 1.6
RELEASE_WORK := build/release

.PHONY: release-hashes release-hashes-check release-hashes-bad release-hashes-130 release-hashes-check-te130

# the partition's rows of a digest table: table, output
partition_hashes = mkdir -p $(RELEASE_WORK) && grep -v ',otb_chip' $(1) > $(2)

release-hashes:
	$(PYTHON) scripts/release_hashes.py write --run final-$(RELEASE) --build build --out runs/hashes_$(RELEASE).csv \
		$(TE_RELEASE_FILES) $(CHIP_RELEASE_FILES)

release-hashes-check:
	$(call partition_hashes,runs/hashes_$(BASE_RELEASE).csv,$(RELEASE_WORK)/hashes_te_$(BASE_RELEASE).csv)
	$(PYTHON) scripts/release_hashes.py check $(RELEASE_WORK)/hashes_te_$(BASE_RELEASE).csv --build build

release-hashes-130:
	$(PYTHON) scripts/release_hashes.py write --run final-$(RELEASE) --build build --out runs/hashes_130_$(RELEASE).csv $(GRADE_RELEASE_FILES)

release-hashes-check-te130:
	$(call partition_hashes,runs/hashes_130_$(GRADE_BASE_RELEASE).csv,$(RELEASE_WORK)/hashes_te130_$(GRADE_BASE_RELEASE).csv)
	$(PYTHON) scripts/release_hashes.py check $(RELEASE_WORK)/hashes_te130_$(GRADE_BASE_RELEASE).csv --build build

# a changed netlist, a missing layout and an unreadable row must each fail
release-hashes-bad:
	! $(PYTHON) scripts/release_hashes.py check tests/cases/release_hashes/changed.csv --build tests/cases/release_hashes
	! $(PYTHON) scripts/release_hashes.py check tests/cases/release_hashes/missing.csv --build tests/cases/release_hashes
	! $(PYTHON) scripts/release_hashes.py check tests/cases/release_hashes/unreadable.csv --build tests/cases/release_hashes
	$(PYTHON) scripts/release_hashes.py check tests/cases/release_hashes/equal.csv --build tests/cases/release_hashes
