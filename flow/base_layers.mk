BASE_LAYERS_DIR := build/base_layers$(G)
BASE_LAYERS_CASES := $(BASE_LAYERS_DIR)/cases
BASE_LAYERS_BASE_GDS ?= $(CHIP_FINAL).gds
BASE_LAYERS_ECO_GDS ?= $(ECO_FINAL).gds
BASE_LAYERS_TABLE ?= $(CELL_DIR)/sg13g2.lyp
BASE_LAYERS_LIMIT := timeout 1800

.PHONY: base-layers base-layers-bad

# The layouts are read as they stand and never named as prerequisites, because a prerequisite
# out of date would start the layout flow.
base_layers_need = for file in $(1); do test -s $$file || { echo "base-layers: FAIL, $$file is missing; the layout flow makes it"; exit 1; }; done

# comparison: report folder, base GDS, changed GDS, layer table
base_layers_run = ( mkdir -p $(1); \
	$(BASE_LAYERS_LIMIT) klayout -zz -r scripts/compare_base_layers.py -rd base=$(2) -rd eco=$(3) -rd top=otb_chip \
		-rd table=$(or $(4),$(BASE_LAYERS_TABLE)) -rd threads=$(THREADS) -rd work=$(1) > $(1)/report.txt 2>&1; \
	status=$$?; cat $(1)/report.txt; exit $$status )

base-layers:
	@$(call base_layers_need,$(BASE_LAYERS_BASE_GDS) $(BASE_LAYERS_ECO_GDS))
	@$(call base_layers_run,$(BASE_LAYERS_DIR),$(BASE_LAYERS_BASE_GDS),$(BASE_LAYERS_ECO_GDS))

# Each bad layout is the changed chip with one cell altered and is compared with that chip, so
# that it fails for its own cell whatever the changed chip holds. The control case changes metal
# only and must pass.
base-layers-bad:
	@$(call base_layers_need,$(BASE_LAYERS_BASE_GDS) $(BASE_LAYERS_ECO_GDS))
	@rm -rf $(BASE_LAYERS_CASES) && mkdir -p $(BASE_LAYERS_CASES)
	$(PYTHON) tests/cases/base_layers_cases.py $(BASE_LAYERS_ECO_GDS) --out $(BASE_LAYERS_CASES)
	@$(call expect_failure,$(call base_layers_run,$(BASE_LAYERS_CASES)/moved,$(BASE_LAYERS_ECO_GDS),$(BASE_LAYERS_CASES)/moved.gds),base layers with a moved cell)
	@grep -q "base layers* differs* (Activ.drawing" $(BASE_LAYERS_CASES)/moved/report.txt
	@$(call expect_failure,$(call base_layers_run,$(BASE_LAYERS_CASES)/added,$(BASE_LAYERS_ECO_GDS),$(BASE_LAYERS_CASES)/added.gds),base layers with an added cell)
	@grep -q "base layers* differs* (Activ.drawing" $(BASE_LAYERS_CASES)/added/report.txt
	@$(call expect_failure,$(call base_layers_run,$(BASE_LAYERS_CASES)/doubled,$(BASE_LAYERS_ECO_GDS),$(BASE_LAYERS_CASES)/doubled.gds),base layers with a cell placed twice)
	@grep -q 'FAIL, 1 cell placement differs' $(BASE_LAYERS_CASES)/doubled/report.txt
	@$(call expect_failure,$(call base_layers_run,$(BASE_LAYERS_CASES)/unchanged,$(BASE_LAYERS_BASE_GDS),$(BASE_LAYERS_BASE_GDS)),base layers of an unchanged chip)
	@grep -q 'FAIL, no metal or via shape changed$$' $(BASE_LAYERS_CASES)/unchanged/report.txt
	@$(call expect_failure,$(call base_layers_run,$(BASE_LAYERS_CASES)/missing,$(BASE_LAYERS_BASE_GDS),$(BASE_LAYERS_CASES)/missing.gds),base layers with a missing GDS)
	@sed 's|<name>Activ.drawing</name>|<name>Activ drawing</name>|' $(BASE_LAYERS_TABLE) > $(BASE_LAYERS_CASES)/unnamed.lyp
	@$(call expect_failure,$(call base_layers_run,$(BASE_LAYERS_CASES)/unnamed,$(BASE_LAYERS_BASE_GDS),$(BASE_LAYERS_ECO_GDS),$(BASE_LAYERS_CASES)/unnamed.lyp),base layers with an entry of the table that cannot be classified)
	@grep -q "cannot be classified: 'Activ drawing' 1/0" $(BASE_LAYERS_CASES)/unnamed/report.txt
	@$(call base_layers_run,$(BASE_LAYERS_CASES)/metal,$(BASE_LAYERS_ECO_GDS),$(BASE_LAYERS_CASES)/metal.gds)
	@echo "base-layers-bad: every bad layout failed and the metal-only one passed"
