# Routed wire length by net class

# The layout is the project's own build, checked against its sign-off run's wire length. Set
# WIRE_SIGNOFF to a figure in um, to another report.json, or to none. Set WIRE_BASE_ROUTED to a
# second routed DEF, such as an earlier release's, to compare the two.
WIRE_DIR      = $(BUILD)/wire
WIRE_NAME    ?= build
WIRE_ROUTED  ?= $(FLOW_DIR)/6_final.def
WIRE_NETLIST ?= $(WIRE_ROUTED:.def=.v)
WIRE_PLACED  ?= $(dir $(WIRE_ROUTED))3_place.def
WIRE_SIGNOFF ?= $(BASE_BUILD)/signoff/$(PRODUCT)/report.json

WIRE_BASE_NAME    ?= base
WIRE_BASE_ROUTED  ?=
WIRE_BASE_NETLIST ?= $(WIRE_BASE_ROUTED:.def=.v)
WIRE_BASE_PLACED  ?= $(dir $(WIRE_BASE_ROUTED))3_place.def
WIRE_BASE_SIGNOFF ?= none

# Both products' data macros, so that either layout can be compared with the other
WIRE_MACRO_LEFS = $(sort $(MACRO_LEFS) $(foreach macro,fakeram_256x128 fakeram7_256x256,$(LEF_DIR)/$(macro).lef))

WIRE_CLOCKS      = core_clk l2_clk
WIRE_SCAN_ENABLE = scan_en
WIRE_SCAN_PORTS  = scan_in scan_out

wire_layout = --name $(1) --routed $(2) --netlist $(3) --placed $(4) --signoff $(or $(5),none)

.PHONY: wire-classes
wire-classes:
	@mkdir -p $(WIRE_DIR)
	@$(PYTHON) scripts/wire_classes.py \
	    $(if $(WIRE_BASE_ROUTED),$(call wire_layout,$(WIRE_BASE_NAME),$(WIRE_BASE_ROUTED),$(WIRE_BASE_NETLIST),$(WIRE_BASE_PLACED),$(WIRE_BASE_SIGNOFF))) \
	    $(call wire_layout,$(WIRE_NAME),$(WIRE_ROUTED),$(WIRE_NETLIST),$(WIRE_PLACED),$(WIRE_SIGNOFF)) \
	    --lef $(CELL_LEFS) $(WIRE_MACRO_LEFS) --clocks $(WIRE_CLOCKS) --scan-enable $(WIRE_SCAN_ENABLE) \
	    --scan-ports $(WIRE_SCAN_PORTS) --out $(WIRE_DIR)
