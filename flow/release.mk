# digests of the netlists and final layouts of a release, and the check of a build against them
RELEASE_FILES := track_engine/1_synth.v track_engine/11_final.v track_engine/11_final.def \
	otb_chip/1_synth.v otb_chip/10_final.v otb_chip/10_final.def \
	otb_chip_eco/1_eco.v otb_chip_eco/10_final.v otb_chip_eco/10_final.def
BASE_RELEASE ?= 1.3
# the 130 MHz grade's files, held from release 1.6 on as the released grade's are
GRADE_RELEASE_FILES := track_engine_130/1_synth.v track_engine_130/11_final.v track_engine_130/11_final.def \
	otb_chip_130/1_synth.v otb_chip_130/10_final.v otb_chip_130/10_final.def
GRADE_BASE_RELEASE ?= 1.6

.PHONY: release-hashes release-hashes-check release-hashes-bad release-hashes-130 release-hashes-check-130 release-hashes-check-te130 release-hashes-eco2

release-hashes:
	$(PYTHON) scripts/release_hashes.py write --run final-$(RELEASE) --build build --out runs/hashes_$(RELEASE).csv $(RELEASE_FILES)

release-hashes-check:
	$(PYTHON) scripts/release_hashes.py check runs/hashes_$(BASE_RELEASE).csv --build build

release-hashes-130:
	$(PYTHON) scripts/release_hashes.py write --run final-$(RELEASE) --build build --out runs/hashes_130_$(RELEASE).csv $(GRADE_RELEASE_FILES)

release-hashes-check-130:
	$(PYTHON) scripts/release_hashes.py check runs/hashes_130_$(GRADE_BASE_RELEASE).csv --build build

# the product's files from release 1.7 on
PRODUCT_RELEASE_FILES := otb_chip_eco2/1_eco.v otb_chip_eco2/10_final.v otb_chip_eco2/10_final.def

release-hashes-eco2:
	$(PYTHON) scripts/release_hashes.py write --run final-$(RELEASE) --build build --out runs/hashes_eco2_$(RELEASE).csv $(PRODUCT_RELEASE_FILES)

# the grade's partition alone, which release 1.7 keeps as release 1.6 built it
release-hashes-check-te130:
	@mkdir -p build/release
	grep -v ',otb_chip_130/' runs/hashes_130_1.6.csv > build/release/hashes_te130_1.6.csv
	$(PYTHON) scripts/release_hashes.py check build/release/hashes_te130_1.6.csv --build build

# a changed netlist, a missing layout and an unreadable row must each fail
release-hashes-bad:
	! $(PYTHON) scripts/release_hashes.py check tests/cases/release_hashes/changed.csv --build tests/cases/release_hashes
	! $(PYTHON) scripts/release_hashes.py check tests/cases/release_hashes/missing.csv --build tests/cases/release_hashes
	! $(PYTHON) scripts/release_hashes.py check tests/cases/release_hashes/unreadable.csv --build tests/cases/release_hashes
	$(PYTHON) scripts/release_hashes.py check tests/cases/release_hashes/equal.csv --build tests/cases/release_hashes
