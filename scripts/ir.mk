# Static IR drop of a sign-off run: hot-spot tables

# A run of the power and ir checks, by default the last whole sign-off
IR_RUN     ?= $(BUILD)/signoff/$(TOP)
IR_DIR      = $(BUILD)/ir
IR_LIMITS   = signoff/$(TOP).limits.toml

.PHONY: ir-hotspots

# Worst drop of each rail and its ten worst places, at least 10 um apart
ir-hotspots:
	@mkdir -p $(IR_DIR)
	@$(PYTHON) scripts/ir_hotspots.py $(IR_RUN) --lef $(CELL_LEFS) $(MACRO_LEFS) --limits $(IR_LIMITS) \
	    --rst $(IR_DIR)/$(TOP)_hotspots.rst --csv $(IR_DIR)/$(TOP)_hotspots.csv

