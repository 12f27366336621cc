# Layout flow of tl1_slice through placement

TOP      = tl1_slice
FLOW_DIR = $(BUILD)/flow
PYTHON  ?= python3

RTL_SOURCES = rtl/tl1_pkg.sv $(filter-out rtl/tl1_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC    = constraints/func.sdc
SHIFT_SDC   = constraints/shift.sdc

# The port budget helper beside the sign-off command, which the constraints source in other sessions
SIGNOFF_HELPER ?= $(realpath $(dir $(realpath $(shell command -v signoff)))../sdc.tcl)

# Synthesis
SYNTH_VT   = LVT RVT SLVT
SYNTH_LIBS = $(call cell_libs,SS,$(SYNTH_VT)) $(MACRO_LIBS)

# Floorplan: outline, macro sites and keep-outs in um
CORE_WIDTH   = 179.712
CORE_HEIGHT  = 252.72
CORE_MARGIN  = 2.16
MACRO_HALO   = 2.0
BANK_CHANNEL = 18.0
EAST_STRIP   = 16.0
NORTH_STRIP  = 36.0
PROBE_STRIP  = 14.0
MISS_CHANNEL = 16.0
TAP_DISTANCE = 25

# Power grid: strap pitches in um, and the bump array
M5_PITCH            = 5.4
M6_PITCH            = 5.4
BUMP_PITCH          = 50
UPPER_STRAP_WIDTH   = 1.6
UPPER_STRAP_SPACING = 2.4
BUMPS_CSV           = flow/bumps.csv

# Placement
PLACE_DENSITY   = 0.62
SIGNAL_LAYERS   = M2-M7
CLOCK_LAYERS    = M4-M7
LAYOUT_DONT_USE = DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7*

export SIGNOFF_HELPER SYNTH_LIBS

# Stage databases, with their logs, reports, stamps and generated scripts beside them
SYNTH_NETLIST = $(FLOW_DIR)/1_synth.v
FLOORPLAN_ODB = $(FLOW_DIR)/2_floorplan.odb
PLACE_ODB     = $(FLOW_DIR)/3_place.odb
LOG_DIR       = $(FLOW_DIR)/logs
REPORT_DIR    = $(FLOW_DIR)/reports
STAMP_DIR     = $(FLOW_DIR)/stamps
WORK_DIR      = $(FLOW_DIR)/work

DIE_SIZE   = $(shell echo "$(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN)" | awk '{ printf "%.3f %.3f", $$1 + 2 * $$3, $$2 + 2 * $$3 }')
STRAP_PAIR = $(shell echo "$(UPPER_STRAP_WIDTH) $(UPPER_STRAP_SPACING)" | awk '{ print $$1 + $$2 }')

.PHONY: synth floorplan place bumps floorplan-check FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_ODB)
place: $(PLACE_ODB)

# Stamp a stage with the content of its inputs
# $(call stamp,FILE,INPUT FILES,SETTINGS) rewrites FILE only when the sum of the inputs' content and
# the settings changes, so that make redoes a stage for a changed input and never for a touched one.
define stamp
@mkdir -p $(dir $(1)) $(LOG_DIR) $(REPORT_DIR)/$(basename $(notdir $(1))) $(WORK_DIR)
@{ sha256sum $(2); echo '$(strip $(3))'; } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(basename $(notdir $(1))): inputs changed"; fi
endef

# The layout stages pipe the router's output, so a failure must not be lost in the pipe
$(FLOORPLAN_ODB) $(PLACE_ODB): SHELL := /bin/bash
$(FLOORPLAN_ODB) $(PLACE_ODB): .SHELLFLAGS := -o pipefail -c

# Synthesis
$(STAMP_DIR)/synth.sha: FORCE
	$(call stamp,$@,$(RTL_SOURCES) tools/synth.tcl $(FUNC_SDC),$(SYNTH_LIBS))

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sha
	@echo "synth: $(words $(RTL_SOURCES)) sources, log in $(LOG_DIR)/1_synth.log"
	@$(call synthesize,tools/synth.tcl,$@ $(REPORT_DIR)/synth $(FUNC_SDC) $(RTL_SOURCES),$(LOG_DIR)/1_synth.log) \
	    || { tail -n 20 $(LOG_DIR)/1_synth.log; exit 1; }
	@grep -h "FLOW-040" $(LOG_DIR)/1_synth.log
	@$(PYTHON) flow/outline.py $(REPORT_DIR)/synth --core $(CORE_WIDTH) $(CORE_HEIGHT) | tee $(REPORT_DIR)/synth/outline.txt

# Bump list, a generated file that is kept with the flow
bumps:
	@mkdir -p $(WORK_DIR)
	$(PYTHON) flow/bumps.py $(BUMPS_CSV) --die $(DIE_SIZE) --pitch $(BUMP_PITCH) --strap-pair $(STRAP_PAIR) \
	    --sources $(WORK_DIR)/power_sources.toml

# Floorplan, pins, taps, power grid and scan flops
FLOORPLAN_SETTINGS = $(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN) $(MACRO_HALO) $(BANK_CHANNEL) $(EAST_STRIP) \
    $(NORTH_STRIP) $(PROBE_STRIP) $(MISS_CHANNEL) $(TAP_DISTANCE) $(M5_PITCH) $(M6_PITCH) $(BUMP_PITCH) \
    $(UPPER_STRAP_WIDTH) $(UPPER_STRAP_SPACING) $(SLOW_LIBS) $(CELL_LEFS) $(MACRO_LEFS)

$(STAMP_DIR)/floorplan.sha: FORCE | $(SYNTH_NETLIST)
	$(call stamp,$@,$(SYNTH_NETLIST) flow/floorplan.tcl flow/floorplan.py flow/pins.py flow/scan_swap.tcl \
	    flow/bumps.py $(BUMPS_CSV) $(FUNC_SDC),$(FLOORPLAN_SETTINGS))

$(FLOORPLAN_ODB): $(STAMP_DIR)/floorplan.sha
	@$(PYTHON) flow/bumps.py $(WORK_DIR)/bumps.csv --die $(DIE_SIZE) --pitch $(BUMP_PITCH) --strap-pair $(STRAP_PAIR) > /dev/null
	@cmp -s $(WORK_DIR)/bumps.csv $(BUMPS_CSV) || { echo "floorplan: $(BUMPS_CSV) does not fit the outline, run make bumps"; exit 1; }
	@$(PYTHON) flow/floorplan.py $(SYNTH_NETLIST) $(WORK_DIR)/macro_sites.tcl $(WORK_DIR)/pins.tcl \
	    --core $(CORE_WIDTH) $(CORE_HEIGHT) --margin $(CORE_MARGIN) --halo $(MACRO_HALO) \
	    --bank-channel $(BANK_CHANNEL) --east-strip $(EAST_STRIP) --north-strip $(NORTH_STRIP) \
	    --probe-strip $(PROBE_STRIP) --miss-channel $(MISS_CHANNEL)
	@echo "floorplan: router log in $(LOG_DIR)/2_floorplan.log"
	@NETLIST=$(SYNTH_NETLIST) FUNC_SDC=$(FUNC_SDC) PLAN_TCL=$(WORK_DIR)/macro_sites.tcl PINS_TCL=$(WORK_DIR)/pins.tcl \
	    CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT) CORE_MARGIN=$(CORE_MARGIN) MACRO_HALO=$(MACRO_HALO) \
	    TAP_DISTANCE=$(TAP_DISTANCE) M5_PITCH=$(M5_PITCH) M6_PITCH=$(M6_PITCH) BUMPS_CSV=$(BUMPS_CSV) \
	    BUMP_PITCH=$(BUMP_PITCH) UPPER_STRAP_WIDTH=$(UPPER_STRAP_WIDTH) UPPER_STRAP_SPACING=$(UPPER_STRAP_SPACING) \
	    SCAN_SWAP_TCL=flow/scan_swap.tcl STAGE_ODB=$@ STAGE_DEF=$(@:.odb=.def) \
	    $(call route,flow/floorplan.tcl,$(LOG_DIR)/2_floorplan.log) \
	    || { tail -n 20 $(LOG_DIR)/2_floorplan.log; exit 1; }

# Global placement, scan stitching, repair and legalization
PLACE_SETTINGS = $(PLACE_DENSITY) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(LAYOUT_DONT_USE)

$(STAMP_DIR)/place.sha: FORCE | $(FLOORPLAN_ODB)
	$(call stamp,$@,$(STAMP_DIR)/floorplan.sha flow/place.tcl flow/scan_stitch.tcl $(FUNC_SDC),$(PLACE_SETTINGS))

$(PLACE_ODB): $(STAMP_DIR)/place.sha
	@echo "place: router log in $(LOG_DIR)/3_place.log"
	@FLOORPLAN_ODB=$(FLOORPLAN_ODB) FUNC_SDC=$(FUNC_SDC) PLACE_DENSITY=$(PLACE_DENSITY) \
	    SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) LAYOUT_DONT_USE='$(LAYOUT_DONT_USE)' \
	    SCAN_STITCH_TCL=flow/scan_stitch.tcl STAGE_REPORTS=$(REPORT_DIR)/place STAGE_WORK=$(WORK_DIR) \
	    STAGE_ODB=$@ STAGE_DEF=$(@:.odb=.def) \
	    $(call route,flow/place.tcl,$(LOG_DIR)/3_place.log) \
	    || { tail -n 20 $(LOG_DIR)/3_place.log; exit 1; }

# Floorplan and scan targets of the placed design
floorplan-check: $(PLACE_ODB)
	$(PYTHON) flow/check_floorplan.py --floorplan $(FLOORPLAN_ODB:.odb=.def) --placed $(PLACE_ODB:.odb=.def) \
	    --lef $(CELL_LEFS) $(MACRO_LEFS) --core $(CORE_WIDTH) $(CORE_HEIGHT) --halo $(MACRO_HALO) \
	    --signal-layers $(SIGNAL_LAYERS) --clock-layers $(CLOCK_LAYERS)

FORCE:
