# Static IR drop of a sign-off run: hot-spot tables and drop maps

# A run of the power and ir checks, by default the last whole sign-off
IR_RUN     ?= $(BASE_BUILD)/signoff/$(PRODUCT)
IR_DIR      = $(BUILD)/ir
IR_LIMITS   = signoff/$(PRODUCT).limits.toml
IR_MAP_PNG  = runs/$(PRODUCT)_drop_{net}.png

.PHONY: ir ir-hotspots ir-maps
ir: ir-hotspots ir-maps

# Worst drop of each rail and its ten worst places, at least 10 um apart
ir-hotspots:
	@mkdir -p $(IR_DIR)
	@$(PYTHON) scripts/ir_hotspots.py $(IR_RUN) --lef $(CELL_LEFS) $(MACRO_LEFS) --limits $(IR_LIMITS) \
	    --rst $(IR_DIR)/$(TOP)_hotspots.rst --csv $(IR_DIR)/$(TOP)_hotspots.csv

# Drop over the die, with the macros by role and the hot spots numbered
ir-maps: $(MAP_ENV_READY)
	@$(MAP_PYTHON) scripts/layout_maps.py drop $(IR_RUN) --lef $(CELL_LEFS) $(MACRO_LEFS) --png '$(IR_MAP_PNG)'

# Share of each group of grid layers in the worst drop of each rail
# The routed layout is solved again with the run's instance powers and the macros' stated power,
# once whole and once with each group nearly ideal.
IR_LAYERS_DIR = $(IR_DIR)/layers
IR_MACRO_MW   = $(shell $(PYTHON) -c "import tomllib; limits = tomllib.load(open('$(IR_LIMITS)', 'rb')); \
    print(' '.join(f'{name} {mw}' for name, mw in limits['power']['macro_mw'].items()))")

.PHONY: ir-layers
ir-layers: $(FINAL_ODB)
	@mkdir -p $(IR_LAYERS_DIR)
	@test -f $(IR_RUN)/power/instances.tsv || { echo "ir-layers: no instance powers in $(IR_RUN)"; exit 1; }
	@IR_ODB=$(FINAL_ODB) IR_POWERS=$(IR_RUN)/power/instances.tsv IR_SOURCES=$(POWER_SOURCES) \
	    IR_MACRO_MW='$(IR_MACRO_MW)' IR_SUPPLY=0.7 IR_SOURCE_SIZE=$(SOURCE_STEP) IR_ABLATE=1 \
	    IR_WORK=$(IR_LAYERS_DIR) IR_TABLE=$(IR_LAYERS_DIR)/$(TOP)_layers.csv \
	    TYPICAL_LIBS='$(call cell_libs,TT,$(VT_FLAVOURS)) $(MACRO_LIBS)' \
	    $(call route,scripts/ir_layers.tcl,$(IR_LAYERS_DIR)/ir_layers.log)
