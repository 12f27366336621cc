# Layout flow of tl1_slice

TOP      = tl1_slice
FLOW_DIR = $(BUILD)/flow
PYTHON  ?= python3

RTL_SOURCES = rtl/tl1_pkg.sv $(filter-out rtl/tl1_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SHIFT_SDC   = constraints/shift.sdc

# Release 2.0's layout is built at the 1.1 GHz grade's core period, and the functional mode at
# 1.0 GHz signs off the same layout. The wide-bank derivative is built and signed off at 1.0 GHz.
FUNC_SDC    = $(if $(WIDE_BANKS),constraints/func.sdc,constraints/func_1100mhz.sdc)
SLICE_SDC   = constraints/func.sdc

# The port budget helper beside the sign-off command, which the constraints source in other sessions
SIGNOFF_HELPER ?= $(realpath $(dir $(realpath $(shell command -v signoff)))../sdc.tcl)

# Synthesis
SYNTH_VT    = LVT RVT SLVT
MACRO_COUNT = $(if $(WIDE_BANKS),8,12)
SYNTH_LIBS  = $(call cell_libs,SS,$(SYNTH_VT)) $(MACRO_LIBS)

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

# The wide-bank derivative's two macro columns stand 40 um apart, which keeps the data array within
# release 2.0's box, with the same area of channels
WIDE_CHANNEL = $(if $(WIDE_BANKS),40.0)
TAP_DISTANCE = 25

# Scan chains on core_clk, numbered first with their ports on the south edge; the rest of the
# RTL's scan ports serve the l2_clk chains from the north edge. 13 of 20 chains give 701 and 681
# flops at 8 translation-cache entries (ratio 1.03), and hold up to 17 entries.
SCAN_CORE_CHAINS = 13

# Power grid: strap pitches in um, and the bump array
M5_PITCH          = 5.4
M5_STRAP_WIDTH    = 0.216
TOP_STRAP_WIDTH   = 2.0
TOP_STRAP_SPACING = 1.0
STACK_ROWS        = 8
MACRO_M5_PITCH    = 2.16
BUMP_PITCH        = 50
PAD_SIZE          = 20
SOURCE_STEP       = 2.0
BUMPS_CSV         = flow/bumps.csv
POWER_SOURCES     = signoff/power_sources.toml

# Placement
PLACE_DENSITY   = 0.62

# Overflow below which the timing-driven placement keeps its repairs
# At 0 it times with them but keeps none: repair after placement buffers only for slew and load,
# and setup repair after the trees buffers only what still fails. Kept, they were 6,015 buffers in
# release 1.0.1, 1,460 of them on nets that broke no limit (run 16).
PLACE_KEEP_REPAIRS = 0
SIGNAL_LAYERS   = M2-M7
CLOCK_LAYERS    = M4-M7
LAYOUT_DONT_USE = DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7*

# Scan enable tree: the most pins on a leaf buffer, and the largest side in um of a leaf's group
SCAN_ENABLE_SINKS = 48
SCAN_ENABLE_SPAN  = 30

# Spare cell groups: the largest spacing in um of their grid over the core
# At 28 um the 4 um gap between data banks 1 and 2 stays within 25 um of the groups in the channels.
SPARE_PITCH = 28

# Cells kept out of the north-west corner, where release 1.2's IR hot points lay at the 1.1 GHz grade
# (run 25: the miss FIFO macro, its clock leaves and the MMU link registers, x 5 to 43 um and y 216
# to 254 um): the reverse map's one-hot set copy and its clock gate, box x0 y0 x1 y1 in um
KEEP_OUT_BOX   = 0 205 60 257.04
KEEP_OUT_CELLS = u_rmap.compare_select* u_rmap.u_select_gate*

# Clock trees: cells, aims in ps, and the layer that estimates clock wires
# The slew aim is 10 ps under the 60 ps that sign-off allows at the typical corner, because the routed
# leaf wires came out slower than their estimate (59.6 ps against an aim of 60).
CLOCK_BUFFERS     = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
CLOCK_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
CLOCK_WIRE_LAYER  = M5
CLOCK_MAX_SKEW    = 40
CLOCK_MAX_SLEW    = 50
CLOCK_LEAF_SINKS  = 20
CLOCK_LEAF_SPAN   = 20

# SRAMs clocked from the level above a leaf: the tag macro, the miss FIFO and the reverse maps
# The wide-bank derivative's data macros join them. Hung on a copy of the nearest leaf, their clock
# pins at the channel's ends came out 261 and 262 ps late, the latest sinks but one.
EARLY_SRAMS = fakeram7_64x256 fakeregfile_128x64 fakeram7_256x32 $(if $(WIDE_BANKS),fakeram7_256x256)

# Leaves whose latest sink arrives after their clock's aim in ps at the slow corner, estimated once
# the tree is built, are lifted one level up their tree. The aims are the plan's insertion target. An
# aim under the clock's mean arrival lifts most of its leaves: at 236 ps for l2_clk, 204 of them, and
# its skew rose to 90 ps routed (run 29).
CLOCK_LIFT_AIM = core_clk 250 l2_clk 250

# Lift the last leaf behind a parent whose other leaves were lifted, and remove the parent. Release
# 2.0 was built and signed off without this, and keeps its layout.
CLOCK_LIFT_LONE = $(if $(WIDE_BANKS),1,0)

# Timing repair margins in ps
# Just under zero, hold repair on estimated wires stops padding the ends that meet narrowly. The
# ECO on the extracted routed design repairs what then misses. The 10 ps hold uncertainty of the
# constraints comes on top of both.
SETUP_MARGIN = 0
HOLD_MARGIN  = -1

# Hold margin of the ECO on the routed design, on its own extraction
# With the platform's via resistances the flow's extraction read hold within 0.2 ps of sign-off's
# on the trials of release 1.1 (run 17), and the margin covers that with room.
ECO_HOLD_MARGIN = 3

# Routing: capacity taken off layers as {layers share} pairs, and the slack in ps beyond which
# detailed routing is not started
ROUTE_LAYER_ADJUSTMENT =
ROUTE_SLACK_LIMIT      = 20

# Finishing: decap cells, with fill cells for the odd gaps, extraction rules, and the GDS merge in KLayout
DECAP_CELLS  = $(foreach vt,$(VT_FLAVOURS),$(foreach size,10 6 4 2 1,DECAPx$(size)_ASAP7_75t_$(call vt_tag,$(vt))))
FILL_CELLS   = $(foreach vt,$(VT_FLAVOURS),FILLER_ASAP7_75t_$(call vt_tag,$(vt)) FILLERxp5_ASAP7_75t_$(call vt_tag,$(vt)))
RCX_RULES    = $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS     = $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
BLACK_BOXES  = $(MACROS)
GDS_PYTHON  ?= $(or $(PYTHON_EXE),$(PYTHON))

export SIGNOFF_HELPER SYNTH_LIBS

# Stage databases, with their logs, reports, stamps and generated scripts beside them
SYNTH_NETLIST = $(FLOW_DIR)/1_synth.v
FLOORPLAN_ODB = $(FLOW_DIR)/2_floorplan.odb
PLACE_ODB     = $(FLOW_DIR)/3_place.odb
CTS_ODB       = $(FLOW_DIR)/4_cts.odb
GRT_ODB       = $(FLOW_DIR)/5_1_grt.odb
ROUTE_ODB     = $(FLOW_DIR)/5_2_route.odb
ECO_ODB       = $(FLOW_DIR)/5_3_eco.odb
FINAL_ODB     = $(FLOW_DIR)/6_final.odb
FINAL_GDS     = $(FLOW_DIR)/6_final.gds
VIEW_DIR      = $(BUILD)/views
LOG_DIR       = $(FLOW_DIR)/logs
REPORT_DIR    = $(FLOW_DIR)/reports
STAMP_DIR     = $(FLOW_DIR)/stamps
WORK_DIR      = $(FLOW_DIR)/work

DIE_SIZE   = $(shell echo "$(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN)" | awk '{ printf "%.3f %.3f", $$1 + 2 * $$3, $$2 + 2 * $$3 }')

.PHONY: synth floorplan place cts route eco final views signoff bumps power-sources feed-files feed-placements floorplan-check FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_ODB)
place: $(PLACE_ODB)
cts: $(CTS_ODB)
route: $(ROUTE_ODB)
eco: $(ECO_ODB)
final: $(FINAL_GDS)

# Stamp a stage with the content of its inputs
# $(call stamp,FILE,INPUT FILES,SETTINGS) rewrites FILE only when the sum of the inputs' content and
# the settings changes, so that make redoes a stage for a changed input and never for a touched one.
define stamp
@mkdir -p $(dir $(1)) $(LOG_DIR) $(REPORT_DIR)/$(basename $(notdir $(1))) $(WORK_DIR)
@{ sha256sum $(2); echo '$(strip $(3))'; } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(basename $(notdir $(1))): inputs changed"; fi
endef

# The layout stages pipe the router's output, so a failure must not be lost in the pipe
LAYOUT_STAGES = $(FLOORPLAN_ODB) $(PLACE_ODB) $(CTS_ODB) $(ROUTE_ODB) $(ECO_ODB) $(FINAL_ODB) $(VIEW_DIR)/%.lib
$(LAYOUT_STAGES): SHELL := /bin/bash
$(LAYOUT_STAGES): .SHELLFLAGS := -o pipefail -c

# Synthesis
$(STAMP_DIR)/synth.sha: FORCE
	$(call stamp,$@,$(RTL_SOURCES) tools/synth.tcl $(FUNC_SDC),$(SYNTH_LIBS) $(RTL_DEFINES))

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sha
	@echo "synth: $(words $(RTL_SOURCES)) sources, log in $(LOG_DIR)/1_synth.log"
	@$(call synthesize,tools/synth.tcl,$@ $(REPORT_DIR)/synth $(FUNC_SDC) $(RTL_SOURCES),$(LOG_DIR)/1_synth.log) \
	    || { tail -n 20 $(LOG_DIR)/1_synth.log; exit 1; }
	@grep -h "FLOW-040" $(LOG_DIR)/1_synth.log
	@$(PYTHON) flow/outline.py $(REPORT_DIR)/synth --core $(CORE_WIDTH) $(CORE_HEIGHT) --macros $(MACRO_COUNT) | tee $(REPORT_DIR)/synth/outline.txt

# Bump list and the supplies' feed points under the pads, generated files that are kept with the flow
bumps:
	@mkdir -p $(WORK_DIR)
	$(PYTHON) flow/bumps.py $(BUMPS_CSV) --die $(DIE_SIZE) --pitch $(BUMP_PITCH)

power-sources: $(FLOORPLAN_ODB) feed-files
	cp $(WORK_DIR)/power_sources.toml $(POWER_SOURCES)
	cp $(FEED_DIR)/R0_swapped.toml $(POWER_SOURCES_SWAPPED)

# Feed points of every placement that the integration guide allows
# Each orientation meets the chip's checkerboard in either phase. The centred array keeps every bump
# on the same sites, so each placement's file must equal one of the two that are kept.
BUMP_PLACEMENTS       = $(foreach orientation,R0 MX MY R180,$(orientation)_even $(orientation)_swapped)
FEED_DIR              = $(WORK_DIR)/feeds
POWER_SOURCES_SWAPPED = signoff/power_sources_swapped.toml

feed-files: SHELL := /bin/bash
feed-files: .SHELLFLAGS := -o pipefail -c
feed-files: $(FLOORPLAN_ODB)
	@mkdir -p $(FEED_DIR)
	@for placement in $(BUMP_PLACEMENTS); do \
	    $(PYTHON) flow/bumps.py $(FEED_DIR)/$$placement.csv --die $(DIE_SIZE) --pitch $(BUMP_PITCH) \
	        --orientation $${placement%_*} $$([ $${placement#*_} = swapped ] && echo --swap) > /dev/null || exit 1; \
	done
	@FLOORPLAN_ODB=$(FLOORPLAN_ODB) FEED_DIR=$(FEED_DIR) BUMP_PLACEMENTS="$(BUMP_PLACEMENTS)" \
	    PAD_SIZE=$(PAD_SIZE) SOURCE_STEP=$(SOURCE_STEP) \
	    $(call route,flow/feed_variant.tcl,$(LOG_DIR)/2_feed_placements.log) \
	    || { tail -n 20 $(LOG_DIR)/2_feed_placements.log; exit 1; }

feed-placements: feed-files
	@$(PYTHON) flow/feed_placements.py $(FEED_DIR) $(BUMP_PLACEMENTS) \
	    --kept R0_even=$(POWER_SOURCES) R0_swapped=$(POWER_SOURCES_SWAPPED)

# Floorplan, pins, taps, power grid and scan flops
FLOORPLAN_SETTINGS = $(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN) $(MACRO_HALO) $(BANK_CHANNEL) $(EAST_STRIP) \
    $(NORTH_STRIP) $(PROBE_STRIP) $(MISS_CHANNEL) $(WIDE_CHANNEL) $(TAP_DISTANCE) $(SCAN_CORE_CHAINS) $(M5_PITCH) $(M5_STRAP_WIDTH) $(BUMP_PITCH) \
    $(TOP_STRAP_WIDTH) $(TOP_STRAP_SPACING) $(STACK_ROWS) $(MACRO_M5_PITCH) $(PAD_SIZE) $(SOURCE_STEP) $(SLOW_LIBS) $(CELL_LEFS) $(MACRO_LEFS)

$(STAMP_DIR)/floorplan.sha: FORCE | $(SYNTH_NETLIST)
	$(call stamp,$@,$(SYNTH_NETLIST) flow/floorplan.tcl flow/power_grid.tcl flow/feed_points.tcl flow/floorplan.py flow/pins.py flow/scan_swap.tcl \
	    flow/bumps.py $(BUMPS_CSV) $(FUNC_SDC),$(FLOORPLAN_SETTINGS))

$(FLOORPLAN_ODB): $(STAMP_DIR)/floorplan.sha
	@$(PYTHON) flow/bumps.py $(WORK_DIR)/bumps.csv --die $(DIE_SIZE) --pitch $(BUMP_PITCH) > /dev/null
	@cmp -s $(WORK_DIR)/bumps.csv $(BUMPS_CSV) || { echo "floorplan: $(BUMPS_CSV) does not fit the outline, run make bumps"; exit 1; }
	@$(PYTHON) flow/floorplan.py $(SYNTH_NETLIST) $(WORK_DIR)/macro_sites.tcl $(WORK_DIR)/pins.tcl \
	    --core $(CORE_WIDTH) $(CORE_HEIGHT) --margin $(CORE_MARGIN) --halo $(MACRO_HALO) \
	    --bank-channel $(BANK_CHANNEL) --east-strip $(EAST_STRIP) --north-strip $(NORTH_STRIP) \
	    --probe-strip $(PROBE_STRIP) --miss-channel $(MISS_CHANNEL) --core-chains $(SCAN_CORE_CHAINS) \
	    $(addprefix --wide-channel ,$(WIDE_CHANNEL))
	@echo "floorplan: router log in $(LOG_DIR)/2_floorplan.log"
	@NETLIST=$(SYNTH_NETLIST) FUNC_SDC=$(FUNC_SDC) PLAN_TCL=$(WORK_DIR)/macro_sites.tcl PINS_TCL=$(WORK_DIR)/pins.tcl \
	    CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT) CORE_MARGIN=$(CORE_MARGIN) MACRO_HALO=$(MACRO_HALO) \
	    TAP_DISTANCE=$(TAP_DISTANCE) M5_PITCH=$(M5_PITCH) M5_STRAP_WIDTH=$(M5_STRAP_WIDTH) BUMPS_CSV=$(BUMPS_CSV) POWER_GRID_TCL=flow/power_grid.tcl \
	    BUMP_PITCH=$(BUMP_PITCH) TOP_STRAP_WIDTH=$(TOP_STRAP_WIDTH) TOP_STRAP_SPACING=$(TOP_STRAP_SPACING) STACK_ROWS=$(STACK_ROWS) MACRO_M5_PITCH=$(MACRO_M5_PITCH) PAD_SIZE=$(PAD_SIZE) SOURCE_STEP=$(SOURCE_STEP) POWER_SOURCES=$(WORK_DIR)/power_sources.toml \
	    SCAN_SWAP_TCL=flow/scan_swap.tcl STAGE_ODB=$@ STAGE_DEF=$(@:.odb=.def) \
	    $(call route,flow/floorplan.tcl,$(LOG_DIR)/2_floorplan.log) \
	    || { tail -n 20 $(LOG_DIR)/2_floorplan.log; exit 1; }

# Global placement, scan stitching, repair and legalization
PLACE_SETTINGS = $(SCAN_CORE_CHAINS) $(PLACE_DENSITY) $(PLACE_KEEP_REPAIRS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(LAYOUT_DONT_USE) $(SPARE_PITCH) \
    $(SCAN_ENABLE_SINKS) $(SCAN_ENABLE_SPAN) $(KEEP_OUT_BOX) $(KEEP_OUT_CELLS)

$(STAMP_DIR)/place.sha: FORCE | $(FLOORPLAN_ODB)
	$(call stamp,$@,$(STAMP_DIR)/floorplan.sha flow/place.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl flow/spares.tcl flow/keep_out.tcl $(FUNC_SDC),$(PLACE_SETTINGS))

$(PLACE_ODB): $(STAMP_DIR)/place.sha
	@cmp -s $(WORK_DIR)/power_sources.toml $(POWER_SOURCES) \
	    || { echo "place: $(POWER_SOURCES) does not match the power grid, run make power-sources"; exit 1; }
	@echo "place: router log in $(LOG_DIR)/3_place.log"
	@FLOORPLAN_ODB=$(FLOORPLAN_ODB) FUNC_SDC=$(FUNC_SDC) PLACE_DENSITY=$(PLACE_DENSITY) PLACE_KEEP_REPAIRS=$(PLACE_KEEP_REPAIRS) \
	    SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) LAYOUT_DONT_USE='$(LAYOUT_DONT_USE)' \
	    SCAN_STITCH_TCL=flow/scan_stitch.tcl SCAN_CORE_CHAINS=$(SCAN_CORE_CHAINS) SPARES_TCL=flow/spares.tcl SPARE_PITCH=$(SPARE_PITCH) \
	    SCAN_ENABLE_TREE_TCL=flow/scan_enable_tree.tcl SCAN_ENABLE_SINKS=$(SCAN_ENABLE_SINKS) SCAN_ENABLE_SPAN=$(SCAN_ENABLE_SPAN) \
	    KEEP_OUT_TCL=flow/keep_out.tcl KEEP_OUT_BOX='$(KEEP_OUT_BOX)' KEEP_OUT_CELLS='$(KEEP_OUT_CELLS)' \
	    STAGE_REPORTS=$(REPORT_DIR)/place STAGE_WORK=$(WORK_DIR) \
	    STAGE_ODB=$@ STAGE_DEF=$(@:.odb=.def) \
	    $(call route,flow/place.tcl,$(LOG_DIR)/3_place.log) \
	    || { tail -n 20 $(LOG_DIR)/3_place.log; exit 1; }

# Clock trees, setup and hold repair at both corners, and legalization
CTS_SETTINGS = $(PLACE_SETTINGS) $(CLOCK_BUFFERS) $(CLOCK_ROOT_BUFFER) $(CLOCK_WIRE_LAYER) $(CLOCK_MAX_SKEW) \
    $(CLOCK_MAX_SLEW) $(CLOCK_LEAF_SINKS) $(CLOCK_LEAF_SPAN) $(EARLY_SRAMS) $(CLOCK_LIFT_AIM) $(CLOCK_LIFT_LONE) $(SETUP_MARGIN) $(HOLD_MARGIN) $(FAST_LIBS)

$(STAMP_DIR)/cts.sha: FORCE | $(PLACE_ODB)
	$(call stamp,$@,$(STAMP_DIR)/place.sha flow/cts.tcl flow/clock_report.tcl $(FUNC_SDC) $(SHIFT_SDC),$(CTS_SETTINGS))

$(CTS_ODB): $(STAMP_DIR)/cts.sha
	@echo "cts: router log in $(LOG_DIR)/4_cts.log"
	@PLACE_ODB=$(PLACE_ODB) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) CLOCK_REPORT_TCL=flow/clock_report.tcl \
	    SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) LAYOUT_DONT_USE='$(LAYOUT_DONT_USE)' \
	    CLOCK_BUFFERS='$(CLOCK_BUFFERS)' CLOCK_ROOT_BUFFER=$(CLOCK_ROOT_BUFFER) CLOCK_WIRE_LAYER=$(CLOCK_WIRE_LAYER) \
	    CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) CLOCK_MAX_SLEW=$(CLOCK_MAX_SLEW) \
	    CLOCK_LEAF_SINKS=$(CLOCK_LEAF_SINKS) CLOCK_LEAF_SPAN=$(CLOCK_LEAF_SPAN) EARLY_SRAMS='$(EARLY_SRAMS)' CLOCK_LIFT_AIM='$(CLOCK_LIFT_AIM)' \
	    CLOCK_LIFT_LONE=$(CLOCK_LIFT_LONE) \
	    SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) \
	    STAGE_REPORTS=$(REPORT_DIR)/cts STAGE_ODB=$@ STAGE_DEF=$(@:.odb=.def) \
	    $(call route,flow/cts.tcl,$(LOG_DIR)/4_cts.log) \
	    || { tail -n 20 $(LOG_DIR)/4_cts.log; exit 1; }

# Global routing, repair on its wires, and detailed routing
ROUTE_SETTINGS = $(CTS_SETTINGS) $(ROUTE_LAYER_ADJUSTMENT) $(ROUTE_SLACK_LIMIT) $(DECAP_CELLS) $(FILL_CELLS)

$(STAMP_DIR)/route.sha: FORCE | $(CTS_ODB)
	$(call stamp,$@,$(STAMP_DIR)/cts.sha flow/route.tcl $(FUNC_SDC) $(SHIFT_SDC),$(ROUTE_SETTINGS))

$(ROUTE_ODB): $(STAMP_DIR)/route.sha
	@echo "route: router log in $(LOG_DIR)/5_route.log"
	@CTS_ODB=$(CTS_ODB) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) \
	    LAYOUT_DONT_USE='$(LAYOUT_DONT_USE)' ROUTE_LAYER_ADJUSTMENT='$(ROUTE_LAYER_ADJUSTMENT)' \
	    ROUTE_SLACK_LIMIT=$(ROUTE_SLACK_LIMIT) SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) \
	    DECAP_CELLS='$(DECAP_CELLS)' FILL_CELLS='$(FILL_CELLS)' STAGE_REPORTS=$(REPORT_DIR)/route GRT_ODB=$(GRT_ODB) \
	    STAGE_ODB=$@ STAGE_DEF=$(@:.odb=.def) \
	    $(call route,flow/route.tcl,$(LOG_DIR)/5_route.log) \
	    || { tail -n 20 $(LOG_DIR)/5_route.log; exit 1; }

# Fullest windows of the routed wires over the data array, by layer
.PHONY: array-usage
array-usage:
	@test -f $(ROUTE_ODB:.odb=.def) || { echo "array usage: no $(ROUTE_ODB:.odb=.def), run make route"; exit 1; }
	@$(PYTHON) scripts/array_usage.py $(ROUTE_ODB:.odb=.def) --tech-lef $(TECH_LEF) --height 84.0 \
	    --macro-lef $(LEF_DIR)/$(DATA_MACRO).lef \
	    --out $(REPORT_DIR)/route/array_usage.txt

# Timing ECO on the extracted routed design
ECO_SETTINGS = $(ROUTE_SETTINGS) $(RCX_RULES) $(ECO_HOLD_MARGIN)

$(STAMP_DIR)/eco.sha: FORCE | $(ROUTE_ODB)
	$(call stamp,$@,$(STAMP_DIR)/route.sha flow/eco.tcl $(ROUTED_REPAIR_TCL) $(FUNC_SDC) $(SHIFT_SDC),$(ECO_SETTINGS))

$(ECO_ODB): $(STAMP_DIR)/eco.sha
	@echo "eco: router log in $(LOG_DIR)/5_eco.log"
	@ROUTE_ODB=$(ROUTE_ODB) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) \
	    LAYOUT_DONT_USE='$(LAYOUT_DONT_USE)' RCX_RULES=$(RCX_RULES) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	    ROUTED_REPAIR_TCL=$(ROUTED_REPAIR_TCL) STAGE_WORK=$(WORK_DIR) STAGE_ODB=$@ STAGE_DEF=$(@:.odb=.def) \
	    $(call route,flow/eco.tcl,$(LOG_DIR)/5_eco.log) \
	    || { tail -n 20 $(LOG_DIR)/5_eco.log; exit 1; }

# Fill, the final database, netlist, parasitics, constraints and picture
FINAL_SETTINGS = $(ECO_SETTINGS)

$(STAMP_DIR)/final.sha: FORCE | $(ECO_ODB)
	$(call stamp,$@,$(STAMP_DIR)/eco.sha flow/finish.tcl flow/clock_report.tcl $(FUNC_SDC) $(SHIFT_SDC),$(FINAL_SETTINGS))

$(FINAL_ODB): $(STAMP_DIR)/final.sha
	@echo "finish: router log in $(LOG_DIR)/6_finish.log"
	@ROUTE_ODB=$(ECO_ODB) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) CLOCK_REPORT_TCL=flow/clock_report.tcl \
	    DECAP_CELLS='$(DECAP_CELLS)' FILL_CELLS='$(FILL_CELLS)' \
	    RCX_RULES=$(RCX_RULES) STAGE_REPORTS=$(REPORT_DIR)/final STAGE_WORK=$(WORK_DIR) \
	    STAGE_ODB=$@ STAGE_DEF=$(@:.odb=.def) STAGE_NETLIST=$(@:.odb=.v) STAGE_SPEF=$(@:.odb=.spef) \
	    STAGE_SDC=$(@:.odb=.sdc) STAGE_PICTURE=$(@:.odb=.png) \
	    $(call route,flow/finish.tcl,$(LOG_DIR)/6_finish.log) \
	    || { tail -n 20 $(LOG_DIR)/6_finish.log; exit 1; }

# Merge the cell layouts into the routed design; the SRAMs have none and stay black boxes
$(FINAL_GDS): $(FINAL_ODB) flow/merge_gds.py
	$(GDS_PYTHON) flow/merge_gds.py $(FINAL_ODB:.odb=.def) $@ --top $(TOP) --technology $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --black-box $(BLACK_BOXES) \
	    > $(LOG_DIR)/6_gds.log 2>&1 || { tail -n 20 $(LOG_DIR)/6_gds.log; exit 1; }
	@grep "^merge:" $(LOG_DIR)/6_gds.log

# Floorplan and scan targets of the placed design
# The wide-bank derivative keeps release 2.0's pins, so its check reads the base's floorplan too.
BASE_FLOW_DIR     ?= $(BASE_BUILD)/flow
BASE_FLOORPLAN_DEF = $(BASE_FLOW_DIR)/2_floorplan.def

floorplan-check: $(PLACE_ODB) $(if $(WIDE_BANKS),base-floorplan)
	$(PYTHON) flow/check_floorplan.py --floorplan $(FLOORPLAN_ODB:.odb=.def) --placed $(PLACE_ODB:.odb=.def) \
	    --lef $(CELL_LEFS) $(MACRO_LEFS) --core $(CORE_WIDTH) $(CORE_HEIGHT) --halo $(MACRO_HALO) \
	    --signal-layers $(SIGNAL_LAYERS) --clock-layers $(CLOCK_LAYERS) --config signoff/$(PRODUCT).toml \
	    $(if $(WIDE_BANKS),--wide-banks --base-floorplan $(BASE_FLOORPLAN_DEF))

.PHONY: base-floorplan
base-floorplan:
	@$(MAKE) --no-print-directory PRODUCT=tl1_slice BUILD=$(BASE_BUILD) FLOW_DIR=$(BASE_FLOW_DIR) floorplan

FORCE:

include flow/views.mk
include flow/pictures.mk
