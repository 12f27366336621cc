# Hand-off views of tl1_slice

include tools/activity.mk

VIEW_CORNERS = slow typical fast
VIEW_MODES   = func $(if $(WIDE_BANKS),,func_1100mhz) shift
VIEW_WORK   ?= $(VIEW_DIR)/work
VIEW_RECORD  = $(PYTHON) scripts/view_record.py
VIEW_LAYOUT  = $(VIEW_ODB) $(VIEW_ODB:.odb=.v) $(VIEW_ODB:.odb=.spef) $(VIEW_GDS)
view_tag     = $(patsubst slow,SS,$(patsubst typical,TT,$(patsubst fast,FF,$(1))))
view_libs    = $(call cell_libs,$(call view_tag,$(1)),$(VT_FLAVOURS)) $(MACRO_LIBS)

# Ports left out of the model check, and the clock of every other port by name
# The resets and scan ports are bounded by maximum delays in the functional constraints, which the
# model turns into plain setup and hold arcs, and scan_en is held by case analysis.
VIEW_UNCOMPARED_PORTS = core_rst_n l2_rst_n scan_en scan_in* scan_out*
VIEW_PORT_CLOCKS      = l2_ l2_clk req_ core_clk rsp_ core_clk mmu_ core_clk
VIEW_OUTPUT_LOAD      = 8

# Figures where the router's model is known to be pessimistic, as PORT:FIGURE:EDGE:PS
# In the derivative's layout the model asks req_valid to hold a falling edge 5.83 ps (SS), 3.61 ps (TT)
# and 2.61 ps (FF) longer than the flat design needs. Flat timing in the router and in OpenSTA agree
# on the flat figure (110.70 and 110.62 ps at SS), and OpenSTA's own model of the same layout, without
# derates, gives the flat figure too; the cause inside the router's model writer was not found. The
# check lets this one figure be later than flat by up to 6 ps, never earlier, and lists it.
VIEW_MODEL_KNOWN = $(if $(WIDE_BANKS),req_valid:hold:fall:6)

# Power-virus activity on the routed netlist
ACTIVITY_TEST      = power_virus
ACTIVITY_SEED     ?= 1
ACTIVITY_MEMORY_GB = 12
ACTIVITY_CELLS     = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_*.v))
ACTIVITY_MACROS    = $(foreach macro,$(MACROS),tb/models/$(macro).v)

# IR report: hot spots and drop maps of a sign-off run with the power and ir checks, at the 1.1 GHz
# grade's power for release 2.0 and at 1.0 GHz for the wide-bank derivative
# It joins the views once that run exists, and the run must be newer than the layout, or its drop
# would belong to another grid.
VIEW_SIGNOFF = $(if $(WIDE_BANKS),$(PRODUCT),$(TOP)_1100mhz)
VIEW_IR_RUN ?= $(BASE_BUILD)/signoff/$(VIEW_SIGNOFF)

# Layout, sign-off configuration and design file, which an ECO replaces with its own
VIEW_ODB    ?= $(FINAL_ODB)
VIEW_GDS    ?= $(FINAL_GDS)
VIEW_CONFIG ?= signoff/$(VIEW_SIGNOFF).toml
VIEW_LIMITS ?= signoff/$(VIEW_SIGNOFF).limits.toml
VIEW_DESIGN ?= $(if $(WIDE_BANKS),$(DESIGN_FILE),design_1100mhz.json)
VIEW_IR      = $(if $(wildcard $(VIEW_IR_RUN)/ir),$(addprefix $(VIEW_DIR)/$(TOP)_,ir.rst ir.csv drop_vdd.png drop_vss.png \
    drop_swapped_vdd.png drop_swapped_vss.png))

# The other phase of the bump checkerboard
# Every placement that the integration guide allows meets one of the two phases (make feed-placements),
# so sign-off's power and IR checks run once more with the other phase's feed points.
IR_SWAPPED_RUN ?= $(BUILD)/signoff_swapped

VIEW_FILES = $(addprefix $(VIEW_DIR)/$(TOP),.gds .lef _pins.csv .v) \
    $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib $(VIEW_DIR)/$(TOP)_$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(TOP)_$(mode).sdc) \
    $(VIEW_DIR)/$(TOP)_$(ACTIVITY_TEST).saif $(VIEW_DIR)/$(TOP)_power.rpt $(VIEW_IR)

.PHONY: views
views: $(VIEW_DIR)/$(TOP).manifest

# Keep each corner's model and each mode's constraints once the view is made from them
.PRECIOUS: $(VIEW_WORK)/%/model.lib $(VIEW_WORK)/%.sdc

# The router's sessions pipe their output, so a failure must not be lost in the pipe
$(VIEW_WORK)/%/model.lib $(VIEW_WORK)/%.sdc: SHELL := /bin/bash
$(VIEW_WORK)/%/model.lib $(VIEW_WORK)/%.sdc: .SHELLFLAGS := -o pipefail -c
$(VIEW_WORK)/abstract.lef $(VIEW_WORK)/power.rpt: SHELL := /bin/bash
$(VIEW_WORK)/abstract.lef $(VIEW_WORK)/power.rpt: .SHELLFLAGS := -o pipefail -c

# Fingerprint the final layout
# The views are redone when its content changes. VIEW_KEEP_LAYOUT=1 takes the layout as it stands,
# without bringing the flow up to date first.
$(VIEW_WORK)/layout.sha: FORCE | $(if $(filter 1,$(VIEW_KEEP_LAYOUT)),,$(VIEW_GDS))
	@mkdir -p $(dir $@) $(VIEW_DIR)
	@for file in $(VIEW_LAYOUT); do test -f $$file || { echo "views: no $$file, build the layout first"; exit 1; }; done
	@sha256sum $(VIEW_LAYOUT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: layout $$(head -c 12 $@) taken"; fi

# GDS and routed netlist
$(VIEW_DIR)/$(TOP).gds: $(VIEW_WORK)/layout.sha
	cp $(VIEW_GDS) $@

$(VIEW_DIR)/$(TOP).v: $(VIEW_WORK)/layout.sha scripts/view_record.py
	@$(VIEW_RECORD) stamp $(VIEW_ODB:.odb=.v) $@ --layout $< --note "Routed netlist of $(TOP), fill and decap cells left out"

# Abstract: size, pins on their edges, obstructions up to M8 and the M9 supply straps as pins
$(VIEW_WORK)/abstract.lef: $(VIEW_WORK)/layout.sha flow/views.tcl
	@echo "views: abstract, router log in $(VIEW_WORK)/abstract.log"
	@VIEW_JOB=abstract VIEW_LIBS='$(call view_libs,slow)' FINAL_ODB=$(VIEW_ODB) VIEW_OUT=$@ \
	    $(call route,flow/views.tcl,$(VIEW_WORK)/abstract.log) \
	    || { tail -n 20 $(VIEW_WORK)/abstract.log; exit 1; }

$(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP)_pins.csv &: $(VIEW_WORK)/abstract.lef scripts/abstract_lef.py scripts/view_record.py
	@$(PYTHON) scripts/abstract_lef.py $< $(VIEW_WORK)/abstract_top.lef --obstruct M1 M2 M3 M4 M5 M6 M7 M8 \
	    --supply-layer M9 --edge-layers north=M5,M7 south=M5,M7 east=M4,M6 west=M4,M6 --pins $(VIEW_DIR)/$(TOP)_pins.csv
	@$(VIEW_RECORD) stamp $(VIEW_WORK)/abstract_top.lef $(VIEW_DIR)/$(TOP).lef --layout $(VIEW_WORK)/layout.sha \
	    --note "Abstract of $(TOP): M1 to M8 blocked, VDD and VSS pins on the M9 straps"

# Timing model of each corner, in a session with that corner alone
# The model comes from constraints without driving cells, which would otherwise count the clock
# port's driver into every arc.
$(VIEW_WORK)/func_views.sdc: $(FUNC_SDC)
	@mkdir -p $(dir $@)
	grep -v "^set_driving_cell" $< > $@

$(VIEW_WORK)/%/model.lib: $(VIEW_WORK)/layout.sha $(VIEW_WORK)/func_views.sdc flow/views.tcl
	@mkdir -p $(dir $@)
	@echo "views: $* corner, router log in $(dir $@)model.log"
	@VIEW_JOB=model VIEW_LIBS='$(call view_libs,$*)' FINAL_ODB=$(VIEW_ODB) FINAL_SPEF=$(VIEW_ODB:.odb=.spef) \
	    VIEW_SDC=$(VIEW_WORK)/func_views.sdc VIEW_CORNER=$* VIEW_OUT=$@ VIEW_PORTS=$(dir $@)ports.tsv \
	    VIEW_UNCOMPARED_PORTS='$(VIEW_UNCOMPARED_PORTS)' VIEW_PORT_CLOCKS='$(VIEW_PORT_CLOCKS)' \
	    $(call route,flow/views.tcl,$(dir $@)model.log) \
	    || { tail -n 20 $(dir $@)model.log; exit 1; }

# Check each model against the flat design's port paths at its own corner before it is handed off
$(VIEW_DIR)/$(TOP)_%.lib: $(VIEW_WORK)/%/model.lib scripts/check_timing_model.py scripts/view_record.py
	@$(PYTHON) scripts/check_timing_model.py $< $(VIEW_WORK)/$*/ports.tsv --load $(VIEW_OUTPUT_LOAD) \
	    $(addprefix --known ,$(VIEW_MODEL_KNOWN)) --report $(VIEW_WORK)/$*/model_check.txt | tee $(VIEW_WORK)/$*/model_check.log
	@grep -q "^timing model: pass" $(VIEW_WORK)/$*/model_check.log
	@known="$$(sed -n 's/^timing model:   known: //p' $(VIEW_WORK)/$*/model_check.log)"; \
	$(VIEW_RECORD) stamp $< $@ --layout $(VIEW_WORK)/layout.sha \
	    --note "Timing model of $(TOP) at the $* corner ($(call view_tag,$*)), func mode at the core period of $(FUNC_SDC)" \
	    --note "Setup and hold include the slice's 5% derates; clock-to-output leaves them to the top" \
	    --note "$$(sed -n 's/.*, \([0-9]*\) with a macro as their register/\1/p' $(VIEW_WORK)/$*/model_check.log) of the checked port paths start or end at an SRAM macro." \
	    --note "The macros have typical views only, so any figure through them at this corner is an estimate." \
	    $${known:+--note "Pessimistic against the flat design beyond the check's tolerance: $$known"}

# See the model check fail: the slow model against the fast corner's paths
$(VIEW_WORK)/model_check_fault.log: $(VIEW_WORK)/slow/model.lib $(VIEW_WORK)/fast/model.lib scripts/check_timing_model.py
	@echo "views: the model check must fail on the slow model against the fast corner's paths"
	@if $(PYTHON) scripts/check_timing_model.py $< $(VIEW_WORK)/fast/ports.tsv --load $(VIEW_OUTPUT_LOAD) > $@; then \
	    echo "views: the model check passed a wrong corner"; exit 1; fi
	@grep "FAIL" $@

# Parasitics of each corner
$(VIEW_DIR)/$(TOP)_%.spef: $(VIEW_WORK)/layout.sha scripts/view_record.py
	@$(VIEW_RECORD) stamp $(VIEW_ODB:.odb=.spef) $@ --layout $< \
	    --note "Parasitics of $(TOP) for the $* corner" \
	    --note "The kit has one set of extraction rules, so every corner carries this same extraction"

# Constraints of each mode, resolved against the layout's clock arrivals at the slow corner
$(VIEW_WORK)/%.sdc: $(VIEW_WORK)/layout.sha constraints/%.sdc flow/views.tcl
	@echo "views: $* constraints, router log in $(VIEW_WORK)/$*_sdc.log"
	@VIEW_JOB=constraints VIEW_LIBS='$(call view_libs,slow)' FINAL_ODB=$(VIEW_ODB) FINAL_SPEF=$(VIEW_ODB:.odb=.spef) \
	    VIEW_SDC=constraints/$*.sdc VIEW_OUT=$@ \
	    $(call route,flow/views.tcl,$(VIEW_WORK)/$*_sdc.log) \
	    || { tail -n 20 $(VIEW_WORK)/$*_sdc.log; exit 1; }

$(VIEW_DIR)/$(TOP)_%.sdc: $(VIEW_WORK)/%.sdc scripts/view_record.py
	@$(VIEW_RECORD) stamp $< $@ --layout $(VIEW_WORK)/layout.sha \
	    --note "Constraints of the $* mode (constraints/$*.sdc), with the port budgets counted from this layout's mean clock arrival"

# Switching activity of the power-virus run on the routed netlist
$(VIEW_DIR)/$(TOP)_$(ACTIVITY_TEST).saif: $(VIEW_WORK)/layout.sha scripts/activity.py tools/activity.mk $(VIEW_DESIGN) \
    $(wildcard tb/*.sv) $(ACTIVITY_MACROS)
	@$(PYTHON) scripts/activity.py $(VIEW_ODB:.odb=.v) --design $(VIEW_DESIGN) --cell-models $(ACTIVITY_CELLS) \
	    --macro-models $(ACTIVITY_MACROS) --test $(ACTIVITY_TEST) --seed $(ACTIVITY_SEED) --threads $(THREADS) \
	    --memory-gb $(ACTIVITY_MEMORY_GB) --saif $(VIEW_WORK)/activity/$(ACTIVITY_TEST).saif \
	    --work $(VIEW_WORK)/activity --json $(VIEW_WORK)/activity/activity.json
	@$(VIEW_RECORD) stamp $(VIEW_WORK)/activity/$(ACTIVITY_TEST).saif $@ --layout $< \
	    --note "Activity of +test=$(ACTIVITY_TEST) +seed=$(ACTIVITY_SEED) on the routed netlist of $(TOP), scope tl1_tb/dut"

# Power at the typical corner with that activity, read through the views themselves
$(VIEW_WORK)/power.rpt: $(VIEW_DIR)/$(TOP)_$(ACTIVITY_TEST).saif $(VIEW_DIR)/$(TOP)_typical.spef flow/views.tcl
	@echo "views: power, router log in $(VIEW_WORK)/power.log"
	@VIEW_JOB=power VIEW_LIBS='$(call view_libs,typical)' FINAL_ODB=$(VIEW_ODB) FINAL_SPEF=$(VIEW_DIR)/$(TOP)_typical.spef \
	    VIEW_SDC=$(FUNC_SDC) VIEW_SAIF=$< VIEW_SAIF_SCOPE=tl1_tb/dut VIEW_OUT=$@ \
	    $(call route,flow/views.tcl,$(VIEW_WORK)/power.log) \
	    || { tail -n 20 $(VIEW_WORK)/power.log; exit 1; }

$(VIEW_DIR)/$(TOP)_power.rpt: $(VIEW_WORK)/power.rpt scripts/view_record.py
	@$(VIEW_RECORD) stamp $< $@ --layout $(VIEW_WORK)/layout.sha \
	    --note "Power of $(TOP) at the typical corner with the $(ACTIVITY_TEST) activity" \
	    --note "Estimate: the SRAM macros' power comes from their typical-only abstract views" \
	    --note "$$(tail -n 3 $(VIEW_WORK)/power.rpt.annotation | tr -s ' \n' ' ')"

# IR report
# The report ends with the record of the grid and clock-buffer changes: the figures before and
# after, with setup slack, and the ten worst places of each rail before them.
IR_HISTORY = runs/09_power_grid.rst runs/09_ir_before.rst

$(VIEW_WORK)/ir_swapped.sha: FORCE
	$(call stamp,$@,$(VIEW_ODB:.odb=.def) $(VIEW_CONFIG) $(VIEW_LIMITS) $(POWER_SOURCES_SWAPPED) $(VIEW_DESIGN),)

$(IR_SWAPPED_RUN)/report.json: $(VIEW_WORK)/ir_swapped.sha
	@echo "views: power and IR checks with the swapped bump phase, log in $(VIEW_WORK)/ir_swapped.log"
	@signoff run $(VIEW_CONFIG) -D feed=$(POWER_SOURCES_SWAPPED) --only power,ir --out $(IR_SWAPPED_RUN) \
	    -j $(THREADS) > $(VIEW_WORK)/ir_swapped.log 2>&1 || { tail -n 20 $(VIEW_WORK)/ir_swapped.log; exit 1; }
	@grep -E "^(PASS|FAIL|SIGNOFF)" $(VIEW_WORK)/ir_swapped.log

$(addprefix $(VIEW_DIR)/$(TOP)_,ir.rst ir.csv drop_vdd.png drop_vss.png drop_swapped_vdd.png drop_swapped_vss.png) &: \
    $(VIEW_WORK)/layout.sha $(IR_SWAPPED_RUN)/report.json scripts/ir_hotspots.py scripts/layout_maps.py $(IR_HISTORY) $(MAP_ENV_READY)
	@test $(VIEW_IR_RUN)/ir -nt $(VIEW_ODB) || { echo "views: $(VIEW_IR_RUN) is older than the layout"; exit 1; }
	@$(PYTHON) scripts/ir_hotspots.py $(VIEW_IR_RUN) --limits $(VIEW_LIMITS) --out $(VIEW_DIR)/$(TOP)_ir.rst \
	    --title "Bump phase of the integration guide, sign-off run"
	@$(PYTHON) scripts/ir_hotspots.py $(IR_SWAPPED_RUN) --limits $(VIEW_LIMITS) --rst $(VIEW_WORK)/ir_swapped.rst --csv $(VIEW_WORK)/ir_swapped.csv \
	    --title "Swapped bump phase, power and IR checks with $(POWER_SOURCES_SWAPPED)"
	@{ printf '\n'; cat $(VIEW_WORK)/ir_swapped.rst; } >> $(VIEW_DIR)/$(TOP)_ir.rst
	@{ printf '\nBefore and after the grid and clock-buffer changes\n==================================================\n\n'; \
	    sed -n '/^After$$/,$$p' runs/09_power_grid.rst | tail -n +4; \
	    printf '\nBefore the changes\n==================\n\n'; cat runs/09_ir_before.rst; } >> $(VIEW_DIR)/$(TOP)_ir.rst
	@$(MAP_PYTHON) scripts/layout_maps.py drop $(VIEW_IR_RUN) --lef $(CELL_LEFS) $(MACRO_LEFS) \
	    --png '$(VIEW_DIR)/$(TOP)_drop_{net}.png'
	@$(MAP_PYTHON) scripts/layout_maps.py drop $(IR_SWAPPED_RUN) --lef $(CELL_LEFS) $(MACRO_LEFS) \
	    --png '$(VIEW_DIR)/$(TOP)_drop_swapped_{net}.png'

# List every view with its hash, once the layout is seen unchanged
$(VIEW_DIR)/$(TOP).manifest: $(VIEW_FILES) $(VIEW_WORK)/model_check_fault.log scripts/view_record.py
	@$(VIEW_RECORD) manifest $@ $(VIEW_FILES) --layout $(VIEW_WORK)/layout.sha \
	    $(if $(VIEW_IR),--note "IR report from $(VIEW_IR_RUN)",--note "IR report not built: no sign-off run in $(VIEW_IR_RUN)")
	@$(if $(VIEW_IR),,echo "views: IR report left out, no sign-off run in $(VIEW_IR_RUN)")
