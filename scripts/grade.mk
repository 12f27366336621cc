# The 1.1 GHz speed grade

GRADE_PERIOD_PS = 909
GRADE_SDC       = $(FUNC_SDC)

.PHONY: grade-constraints grade-constraints-check

# Write the grade's functional constraints from those at 1.0 GHz
grade-constraints:
	@$(PYTHON) scripts/grade_sdc.py --sdc $(SLICE_SDC) --period-ps $(GRADE_PERIOD_PS) --out $(GRADE_SDC)

grade-constraints-check:
	@$(PYTHON) scripts/grade_sdc.py --sdc $(SLICE_SDC) --period-ps $(GRADE_PERIOD_PS) --out $(GRADE_SDC) --check

# Inputs of the grade's timing, by default this build's layout and its grade sign-off run
GRADE_DIR           = $(BUILD)/grade
GRADE_ROUTED_DEF   ?= $(FINAL_ODB:.odb=.def)
GRADE_SPEF         ?= $(BUILD)/signoff/tl1_slice_1100mhz/parasitics/SS.spef
GRADE_SRC          ?= .
GRADE_RTL_SOURCES   = $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(RTL_SOURCES))
GRADE_SYNTH_NETLIST = $(GRADE_DIR)/1_synth.v
GRADE_STAMP_DIR     = $(GRADE_DIR)/stamps

.PHONY: grade-synth

grade-synth: $(GRADE_SYNTH_NETLIST)

# Synthesize the RTL of GRADE_SRC at the grade's period
# The stamp takes the sources' content, so that a new copy of the same sources does not synthesize
# again.
$(GRADE_STAMP_DIR)/synth.sha: FORCE
	@mkdir -p $(GRADE_STAMP_DIR)
	@{ sha256sum $(GRADE_RTL_SOURCES) tools/synth.tcl $(GRADE_SDC); echo '$(strip $(SYNTH_LIBS))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "grade: synthesis inputs changed"; fi

$(GRADE_SYNTH_NETLIST): $(GRADE_STAMP_DIR)/synth.sha
	@mkdir -p $(GRADE_DIR)/logs
	@echo "grade: synthesis of $(words $(GRADE_RTL_SOURCES)) sources at $(GRADE_PERIOD_PS) ps, log in $(GRADE_DIR)/logs/1_synth.log"
	@$(call synthesize,tools/synth.tcl,$@ $(GRADE_DIR)/reports/synth $(GRADE_SDC) $(GRADE_RTL_SOURCES),$(GRADE_DIR)/logs/1_synth.log) \
	    || { tail -n 20 $(GRADE_DIR)/logs/1_synth.log; exit 1; }

# Timing of the routed release at the slow corner, and of the synthesis alone
OPENROAD            ?= openroad
GRADE_SIGNOFF_REPORT ?= $(BUILD)/signoff/tl1_slice_1100mhz/report.json
GRADE_ROUTED_DUMP    = $(GRADE_DIR)/routed_paths.tsv
GRADE_CHECK_DUMP     = $(GRADE_DIR)/routed_paths_func.tsv
GRADE_SYNTH_DUMP     = $(GRADE_DIR)/synth_paths.tsv
GRADE_CONES          = $(GRADE_DIR)/cones.txt

.PHONY: grade-timing grade-synth-timing

# Run one timing session: $(call grade_paths,STAGE,DESIGN,SPEF,SDC,DUMP,CONES)
grade_paths = GRADE_STAGE=$(1) GRADE_DESIGN=$(2) GRADE_SPEF=$(3) GRADE_TIMING_SDC=$(4) GRADE_DUMP=$(5) \
    GRADE_CONES=$(6) GRADE_LIBS='$(SLOW_LIBS)' \
    $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/grade_paths.tcl 2>&1 \
    | tee $(5:.tsv=.log) | grep --line-buffered '^grade'

$(GRADE_ROUTED_DUMP) $(GRADE_CHECK_DUMP) $(GRADE_SYNTH_DUMP): SHELL := /bin/bash
$(GRADE_ROUTED_DUMP) $(GRADE_CHECK_DUMP) $(GRADE_SYNTH_DUMP): .SHELLFLAGS := -o pipefail -c

# Failing paths of the routed layout at the grade's period, and at 1.0 GHz as a check
$(GRADE_ROUTED_DUMP): $(GRADE_ROUTED_DEF) $(GRADE_SPEF) $(GRADE_SDC) scripts/grade_paths.tcl
	@mkdir -p $(GRADE_DIR)
	@$(call grade_paths,routed,$(GRADE_ROUTED_DEF),$(GRADE_SPEF),$(GRADE_SDC),$@,)

$(GRADE_CHECK_DUMP): $(GRADE_ROUTED_DEF) $(GRADE_SPEF) $(SLICE_SDC) scripts/grade_paths.tcl
	@mkdir -p $(GRADE_DIR)
	@$(call grade_paths,routed,$(GRADE_ROUTED_DEF),$(GRADE_SPEF),$(SLICE_SDC),$@,)

# Group the routed failures into cones, each a start and an end register group
$(GRADE_CONES): $(GRADE_ROUTED_DUMP) scripts/grade_cones.py
	@$(PYTHON) scripts/grade_cones.py requests --routed $(GRADE_ROUTED_DUMP) --out $@

grade-timing: $(GRADE_ROUTED_DUMP) $(GRADE_CHECK_DUMP)
	@$(PYTHON) scripts/grade_cones.py report --routed $(GRADE_ROUTED_DUMP) --check $(GRADE_CHECK_DUMP) \
	    --signoff-report $(GRADE_SIGNOFF_REPORT) --period-ps $(GRADE_PERIOD_PS) --out $(GRADE_DIR)

# The same cones in the grade's synthesis, with ideal clocks and no wires
$(GRADE_SYNTH_DUMP): $(GRADE_SYNTH_NETLIST) $(GRADE_CONES) $(GRADE_SDC) scripts/grade_paths.tcl
	@$(call grade_paths,synth,$(GRADE_SYNTH_NETLIST),,$(GRADE_SDC),$@,$(GRADE_CONES))

grade-synth-timing: $(GRADE_ROUTED_DUMP) $(GRADE_CHECK_DUMP) $(GRADE_SYNTH_DUMP)
	@$(PYTHON) scripts/grade_cones.py report --routed $(GRADE_ROUTED_DUMP) --check $(GRADE_CHECK_DUMP) \
	    --synth $(GRADE_SYNTH_DUMP) --signoff-report $(GRADE_SIGNOFF_REPORT) --period-ps $(GRADE_PERIOD_PS) \
	    --out $(GRADE_DIR)

# Each cone's worst path at placement with ideal clocks, after the tree with propagated clocks, and
# routed, for the grade's freeze
GRADE_STAGE_CONES ?= runs/29_grade_cones.txt
GRADE_STAGE_DIR    = $(GRADE_DIR)/stages
GRADE_STAGE_DUMPS  = $(addprefix $(GRADE_STAGE_DIR)/,placed.tsv tree.tsv routed.tsv)
GRADE_PLACED_DEF  ?= $(PLACE_ODB:.odb=.def)
GRADE_TREE_DEF    ?= $(CTS_ODB:.odb=.def)

.PHONY: grade-stages

$(GRADE_STAGE_DUMPS): SHELL := /bin/bash
$(GRADE_STAGE_DUMPS): .SHELLFLAGS := -o pipefail -c
$(GRADE_STAGE_DUMPS): export CLOCK_WIRE_LAYER := $(CLOCK_WIRE_LAYER)

$(GRADE_STAGE_DIR)/placed.tsv: $(GRADE_PLACED_DEF) $(GRADE_SDC) $(GRADE_STAGE_CONES) scripts/grade_paths.tcl
	@mkdir -p $(GRADE_STAGE_DIR)
	@$(call grade_paths,placed,$(GRADE_PLACED_DEF),,$(GRADE_SDC),$@,$(GRADE_STAGE_CONES))

$(GRADE_STAGE_DIR)/tree.tsv: $(GRADE_TREE_DEF) $(GRADE_SDC) $(GRADE_STAGE_CONES) scripts/grade_paths.tcl
	@mkdir -p $(GRADE_STAGE_DIR)
	@$(call grade_paths,tree,$(GRADE_TREE_DEF),,$(GRADE_SDC),$@,$(GRADE_STAGE_CONES))

$(GRADE_STAGE_DIR)/routed.tsv: $(GRADE_ROUTED_DEF) $(GRADE_SPEF) $(GRADE_SDC) $(GRADE_STAGE_CONES) scripts/grade_paths.tcl
	@mkdir -p $(GRADE_STAGE_DIR)
	@$(call grade_paths,routed,$(GRADE_ROUTED_DEF),$(GRADE_SPEF),$(GRADE_SDC),$@,$(GRADE_STAGE_CONES))

grade-stages: $(GRADE_STAGE_DUMPS)
	@$(PYTHON) scripts/grade_cones.py stages --dump $(foreach dump,$(GRADE_STAGE_DUMPS),$(basename $(notdir $(dump)))=$(dump)) \
	    --cones $(GRADE_STAGE_CONES) --out $(GRADE_STAGE_DIR)
