# Team tools and the ASAP7 views

THREADS ?= 4

# Commands
SYNTHESIS = gatesyn
ROUTER    = laypnr

# The router's own repair of a routed design, which the ECO stage sources
ROUTED_REPAIR_TCL = tools/routed_repair.tcl

# Run a synthesis script into a log: $(call synthesize,SCRIPT,WORDS,LOG)
synthesize = $(SYNTHESIS) $(1) $(2) > $(3) 2>&1

# Run a layout stage into a log, passing on the stage's own progress lines: $(call route,SCRIPT,LOG)
# The recipe needs a shell with pipefail, or a failed stage would pass.
route = $(ROUTER) -exit -no_splash -threads $(THREADS) -log $(2) $(1) 2>&1 \
    | awk '/^[a-z][a-z ]*: / { print; fflush() }'

# Platform
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR      = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      = $(PLATFORM_DIR)/lef

# Threshold flavours in order of preference, and their file tags
VT_FLAVOURS = LVT RVT SLVT
vt_tag      = $(patsubst LVT,L,$(patsubst RVT,R,$(patsubst SLVT,SL,$(1))))

# Liberty of one corner for some flavours: $(call cell_libs,CORNER,FLAVOURS)
cell_libs = $(foreach vt,$(2),\
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

# The macros have one typical view each, which every corner reads last
MACROS     = $(DATA_MACRO) fakeram7_64x256 fakeregfile_128x64 fakeram7_256x32
MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
SLOW_LIBS  = $(call cell_libs,SS,$(VT_FLAVOURS)) $(MACRO_LIBS)
FAST_LIBS  = $(call cell_libs,FF,$(VT_FLAVOURS)) $(MACRO_LIBS)

# LEF
TECH_LEF   = $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS  = $(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
MACRO_LEFS = $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# Platform scripts that the stages source where they lie
TRACKS_TCL = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RC_TCL     = $(PLATFORM_DIR)/setRC.tcl

export THREADS PLATFORM_DIR SLOW_LIBS FAST_LIBS TECH_LEF CELL_LEFS MACRO_LEFS MACROS TRACKS_TCL RC_TCL RTL_DEFINES DATA_MACRO

# Tool versions
.PHONY: tool-versions
tool-versions:
	@$(SYNTHESIS) --version
	@$(ROUTER) --version

# Equivalence check
include tools/eqcheck.mk
include tools/retire_proof.mk

# Prerequisites of the long targets
# Each long target checks its commands and Python packages first, so that a missing one stops it in
# seconds and not an hour in. Every module is checked in the interpreter that imports it.
PREREQ_COMMANDS_ci      = signoff $(SYNTHESIS) $(ROUTER) eqcheck verilator yosys sby openroad
PREREQ_COMMANDS_signoff = signoff $(SYNTHESIS) $(ROUTER) poppy verilator yosys openroad klayout
PREREQ_MODULES_ci       = $(PYTHON):pytest $(PYTHON):tomllib
PREREQ_MODULES_signoff  = $(PYTHON):tomllib $(GDS_PYTHON):klayout $(PREREQ_MODULES_maps)
# The maps' own environment is made from $(PYTHON) with venv; an interpreter given as MAP_PYTHON must
# hold the maps' packages itself
PREREQ_MODULES_maps     = $(if $(MAP_ENV_READY),$(PYTHON):venv $(PYTHON):ensurepip,\
    $(MAP_PYTHON):numpy $(MAP_PYTHON):matplotlib $(MAP_PYTHON):PIL)
PREREQ_FOLDERS          = $(PLATFORM_DIR)

# Check the prerequisites of one target: $(call prereqs,TARGET)
prereqs = $(PYTHON) tools/prereqs.py --target $(1) $(addprefix --command ,$(PREREQ_COMMANDS_$(1))) \
    $(addprefix --module ,$(PREREQ_MODULES_$(1))) $(addprefix --folder ,$(PREREQ_FOLDERS))

.PHONY: prereqs-ci prereqs-signoff
prereqs-ci prereqs-signoff:
	@$(call prereqs,$(@:prereqs-%=%))
