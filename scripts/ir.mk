# Static IR drop of a sign-off run: hot-spot tables and drop maps

# A run of the power and ir checks, by default the last whole sign-off
IR_RUN     ?= $(BUILD)/signoff/$(TOP)
IR_DIR      = $(BUILD)/ir
IR_LIMITS   = signoff/$(TOP).limits.toml
IR_MAP_PNG  = runs/$(TOP)_drop_{net}.png
MAP_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

.PHONY: ir ir-hotspots ir-maps
ir: ir-hotspots ir-maps

# Worst drop of each rail and its ten worst places, at least 10 um apart
ir-hotspots:
	@mkdir -p $(IR_DIR)
	@$(PYTHON) scripts/ir_hotspots.py $(IR_RUN) --lef $(CELL_LEFS) $(MACRO_LEFS) --limits $(IR_LIMITS) \
	    --rst $(IR_DIR)/$(TOP)_hotspots.rst --csv $(IR_DIR)/$(TOP)_hotspots.csv

# Drop over the die, with the macros by role and the hot spots numbered
ir-maps:
	@$(MAP_PYTHON) scripts/layout_maps.py drop $(IR_RUN) --lef $(CELL_LEFS) $(MACRO_LEFS) --png '$(IR_MAP_PNG)'
