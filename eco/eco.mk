# Metal-only functional ECO on the routed layout

# The next functional change in metal alone comes as patches, which change a copy of the RTL, the
# reference model and the testbench in the build folder, so that the committed sources keep
# building the released layout. Name them with ECO_PATCHES, and the change's own sign-off
# configuration and design file, which read the copy, with ECO_CONFIG and ECO_DESIGN.
ECO_DIR         = $(BUILD)/eco
ECO_SRC         = $(ECO_DIR)/src
ECO_PATCHES    ?=
ECO_CONFIG     ?= signoff/tl1_slice_eco.toml
ECO_DESIGN     ?= eco/design.json
ECO_LIMITS     ?= signoff/tl1_slice.limits.toml
ECO_LOG_DIR     = $(ECO_DIR)/logs
ECO_REPORT_DIR  = $(ECO_DIR)/reports
ECO_STAMP_DIR   = $(ECO_DIR)/stamps
ECO_WORK_DIR    = $(ECO_DIR)/work
ECO_RTL_SOURCES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_SOURCES))

# Databases of the ECO, named apart from the flow's own timing ECO stage (ECO_ODB)
ECO_SYNTH_NETLIST = $(ECO_DIR)/1_synth.v
ECO_PLAN          = $(ECO_DIR)/eco_plan.json
ECO_FINAL_ODB           = $(ECO_DIR)/6_final.odb
ECO_GDS           = $(ECO_DIR)/6_final.gds

# The start: the released routed database and netlists
ECO_START_ODB     = $(FINAL_ODB)
ECO_START_NETLIST = $(FINAL_ODB:.odb=.v)

.PHONY: eco-src eco-synth eco-plan eco-route eco-final

eco-src: $(ECO_STAMP_DIR)/src.sha
eco-synth: $(ECO_SYNTH_NETLIST)
eco-plan: $(ECO_PLAN)
eco-route eco-final: $(ECO_GDS)

# Copy the sources and apply the patches
# The copy is redone only when a source or a patch changes its content.
$(ECO_STAMP_DIR)/src.sha: FORCE
	@test -n "$(ECO_PATCHES)" || { echo "eco: no change, name its patches with ECO_PATCHES"; exit 1; }
	@mkdir -p $(ECO_STAMP_DIR)
	@{ sha256sum $(ECO_PATCHES) $$(git ls-files rtl tb model 2> /dev/null || find rtl tb model -type f | sort); } \
	    | sha256sum > $@.new
	@if cmp -s $@.new $@ && [ -d $(ECO_SRC) ]; then rm $@.new; else \
	    rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb model $(ECO_SRC)/ \
	    && for patch in $(ECO_PATCHES); do \
	        patch -s -p1 -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; rm -f $@.new; exit 1; }; \
	    done \
	    && mv $@.new $@ && echo "eco: sources patched with $(ECO_PATCHES)"; fi

# Synthesize the patched RTL with the release's own script and settings
# The stamp takes the patched RTL's content, so that a change of the testbench patch alone does not
# synthesize again.
$(ECO_STAMP_DIR)/synth.sha: $(ECO_STAMP_DIR)/src.sha
	$(call eco_stamp,$@,$(ECO_RTL_SOURCES) tools/synth.tcl $(FUNC_SDC),$(SYNTH_LIBS))

$(ECO_SYNTH_NETLIST): $(ECO_STAMP_DIR)/synth.sha
	@mkdir -p $(ECO_LOG_DIR) $(ECO_REPORT_DIR)
	@echo "eco: synthesis of $(words $(ECO_RTL_SOURCES)) patched sources, log in $(ECO_LOG_DIR)/1_synth.log"
	@$(call synthesize,tools/synth.tcl,$@ $(ECO_REPORT_DIR)/synth $(FUNC_SDC) $(ECO_RTL_SOURCES),$(ECO_LOG_DIR)/1_synth.log) \
	    || { tail -n 20 $(ECO_LOG_DIR)/1_synth.log; exit 1; }

# Stamp an ECO step with the content of its inputs: $(call eco_stamp,FILE,INPUT FILES,SETTINGS)
define eco_stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo '$(strip $(3))'; } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "eco: $(basename $(notdir $(1))) inputs changed"; fi
endef

# Find the registers that the patch changes and map each change onto the nearest spare cells
ECO_LIBS = $(filter-out $(MACRO_LIBS),$(SLOW_LIBS))

$(ECO_STAMP_DIR)/plan.sha: FORCE | $(ECO_SYNTH_NETLIST) $(FINAL_GDS)
	$(call eco_stamp,$@,$(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST) $(ECO_START_NETLIST) $(ECO_START_ODB:.odb=.def) eco/find_patch.py,$(ECO_LIBS))

$(ECO_PLAN): $(ECO_STAMP_DIR)/plan.sha
	@mkdir -p $(ECO_WORK_DIR)
	@$(PYTHON) eco/find_patch.py --old-synth $(SYNTH_NETLIST) --new-synth $(ECO_SYNTH_NETLIST) \
	    --routed $(ECO_START_NETLIST) --def $(ECO_START_ODB:.odb=.def) --liberty $(ECO_LIBS) --top $(TOP) \
	    --plan $@ --tcl $(ECO_WORK_DIR)/eco_plan.tcl | tee $(ECO_LOG_DIR)/2_plan.log

# Connect the spares on the routed release, route the touched nets, extract and report
$(ECO_FINAL_ODB): SHELL := /bin/bash
$(ECO_FINAL_ODB): .SHELLFLAGS := -o pipefail -c

$(ECO_STAMP_DIR)/route.sha: FORCE | $(ECO_PLAN)
	$(call eco_stamp,$@,$(ECO_PLAN) $(ECO_START_ODB) eco/spare_eco.tcl flow/clock_report.tcl $(FUNC_SDC) $(SHIFT_SDC),$(FINAL_SETTINGS))

$(ECO_FINAL_ODB): $(ECO_STAMP_DIR)/route.sha
	@echo "eco: router log in $(ECO_LOG_DIR)/3_route.log"
	@START_ODB=$(ECO_START_ODB) ECO_PLAN_TCL=$(ECO_WORK_DIR)/eco_plan.tcl FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
	    SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) CLOCK_REPORT_TCL=flow/clock_report.tcl \
	    DECAP_CELLS='$(DECAP_CELLS)' FILL_CELLS='$(FILL_CELLS)' RCX_RULES=$(RCX_RULES) \
	    STAGE_REPORTS=$(ECO_REPORT_DIR)/route STAGE_WORK=$(ECO_WORK_DIR) \
	    STAGE_ODB=$@ STAGE_DEF=$(@:.odb=.def) STAGE_NETLIST=$(@:.odb=.v) STAGE_SPEF=$(@:.odb=.spef) \
	    STAGE_SDC=$(@:.odb=.sdc) STAGE_PICTURE=$(@:.odb=.png) \
	    $(call route,eco/spare_eco.tcl,$(ECO_LOG_DIR)/3_route.log) \
	    || { tail -n 20 $(ECO_LOG_DIR)/3_route.log; exit 1; }

# Merge the cell layouts into the ECO's routed design
$(ECO_GDS): $(ECO_FINAL_ODB) flow/merge_gds.py
	$(GDS_PYTHON) flow/merge_gds.py $(ECO_FINAL_ODB:.odb=.def) $@ --top $(TOP) --technology $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --black-box $(BLACK_BOXES) \
	    > $(ECO_LOG_DIR)/4_gds.log 2>&1 || { tail -n 20 $(ECO_LOG_DIR)/4_gds.log; exit 1; }
	@grep "^merge:" $(ECO_LOG_DIR)/4_gds.log

# Sign-off of the ECO, its views and its own targets
ECO_SIGNOFF_RUN    = $(BUILD)/signoff/$(basename $(notdir $(ECO_CONFIG)))
ECO_CHECK_DIR      = $(ECO_DIR)/checks
ECO_IR_SWAPPED_RUN = $(ECO_DIR)/signoff_swapped
ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

# The views of the ECO layout are made by the release's rules, pointed at the ECO's files
ECO_VIEW_VARS = VIEW_ODB=$(ECO_FINAL_ODB) VIEW_GDS=$(ECO_GDS) VIEW_DIR=$(ECO_DIR)/views \
    VIEW_IR_RUN=$(ECO_SIGNOFF_RUN) IR_SWAPPED_RUN=$(ECO_IR_SWAPPED_RUN) VIEW_CONFIG=$(ECO_CONFIG) \
    VIEW_LIMITS=$(ECO_LIMITS) VIEW_DESIGN=$(ECO_DESIGN)

.PHONY: eco-signoff eco-views eco-checks eco-equivalence

eco-signoff: $(ECO_GDS)
	signoff run -j $(THREADS) $(ECO_CONFIG) $(ECO_SIGNOFF_FLAGS)

eco-views: $(ECO_GDS)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views $(ECO_VIEW_VARS)

# Cells and nets against the release, timing and drop of the sign-off runs, and scan on the ECO netlist
eco-checks: $(ECO_GDS)
	@mkdir -p $(ECO_CHECK_DIR)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO_IR_SWAPPED_RUN)/report.json $(ECO_VIEW_VARS)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan SCAN_NETLIST=$(ECO_FINAL_ODB:.odb=.v) \
	    CHECK_DIR=$(ECO_CHECK_DIR)
	@test -f $(CHECK_DIR)/scan_shift.json || $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan \
	    SCAN_NETLIST=$(ECO_START_NETLIST)
	@$(PYTHON) eco/check_eco.py --start-def $(ECO_START_ODB:.odb=.def) --eco-def $(ECO_FINAL_ODB:.odb=.def) --plan $(ECO_PLAN) \
	    --touched $(ECO_REPORT_DIR)/route/touched_nets.txt --signoff-report $(ECO_SIGNOFF_RUN)/report.json \
	    --swapped-report $(ECO_IR_SWAPPED_RUN)/report.json --scan $(ECO_CHECK_DIR)/scan_shift.json \
	    --release-scan $(CHECK_DIR)/scan_shift.json --limits $(ECO_LIMITS) \
	    --pending signoff/pending --json $(ECO_CHECK_DIR)/eco.json

# Equivalence of the patched synthesis and the patched RTL
# The sign-off command's equivalence check then proves the ECO's routed netlist equal to this
# synthesis. The routed netlist itself found no answer within 900 s here (run 21).
ECO_EQ_NETLIST ?= $(ECO_SYNTH_NETLIST)

eco-equivalence: $(ECO_SYNTH_NETLIST)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equivalence EQ_NETLIST=$(ECO_EQ_NETLIST) \
	    EQ_HINTS=$(ECO_REPORT_DIR)/synth/stages EQ_DIR=$(ECO_DIR)/equivalence RTL_SOURCES="$(ECO_RTL_SOURCES)"

# Picture of the rerouted nets: the patch's in one colour, the router's other moves in another
ECO_PICTURE_PNG ?= $(ECO_DIR)/eco_nets.png

.PHONY: eco-picture
eco-picture:
	@test -f $(ECO_CHECK_DIR)/eco_rerouted_nets.txt || { echo "eco-picture: no list of rerouted nets, run make eco-checks"; exit 1; }
	@PICTURE_DEF=$(ECO_FINAL_ODB:.odb=.def) RE_ROUTED=$(ECO_CHECK_DIR)/eco_rerouted_nets.txt PICTURE_PNG=$(abspath $(ECO_PICTURE_PNG)) \
	    QT_QPA_PLATFORM=offscreen timeout 600 openroad -exit -no_splash -gui eco/picture.tcl > $(ECO_WORK_DIR)/picture.log 2>&1 \
	    || { tail -n 20 $(ECO_WORK_DIR)/picture.log; exit 1; }
	@grep "^picture:" $(ECO_WORK_DIR)/picture.log
