# Cells without function in a layout: hold buffers, repair buffers, QN inverters, enable registers

OPENROAD ?= openroad

# Layout to measure, by default the project's own build; the parasitics are those of a sign-off run
BASELINE_NETLIST   ?= $(FLOW_DIR)/6_final.v
BASELINE_ROUTED    ?= $(FLOW_DIR)/6_final.def
BASELINE_PLACED    ?= $(FLOW_DIR)/3_place.def
BASELINE_FAST_SPEF ?= $(BASE_BUILD)/signoff/$(PRODUCT)/parasitics/FF.spef
BASELINE_SLOW_SPEF ?= $(BASE_BUILD)/signoff/$(PRODUCT)/parasitics/SS.spef
BASELINE_DIR        = $(BUILD)/baseline
BASELINE_WORK       = $(BASELINE_DIR)/work

BASELINE_TRACE  = $(BASELINE_WORK)/trace.json
BASELINE_TABLES = $(addprefix $(BASELINE_WORK)/,hold_func.tsv hold_shift.tsv registers.tsv repair_nets.tsv)

.PHONY: baseline
baseline: $(BASELINE_TRACE) $(BASELINE_TABLES)
	@$(PYTHON) scripts/baseline_cells.py report --work $(BASELINE_WORK) --out $(BASELINE_DIR) --sdc $(FUNC_SDC)

# Trace the netlist, and write what the timing runs are to measure
$(BASELINE_TRACE): $(BASELINE_NETLIST) $(BASELINE_PLACED) scripts/baseline_cells.py scripts/gate_netlist.py scripts/size_breakdown.py
	@mkdir -p $(BASELINE_WORK)
	@$(PYTHON) scripts/baseline_cells.py trace --netlist $(BASELINE_NETLIST) --placement $(BASELINE_PLACED) \
	    --lef $(CELL_LEFS) $(MACRO_LEFS) --liberty $(filter-out $(MACRO_LIBS),$(SLOW_LIBS)) --rc $(RC_TCL) \
	    --work $(BASELINE_WORK)

# The trace rewrites a request file only when it changes, so a new trace alone reruns no timing
$(BASELINE_WORK)/%.txt: $(BASELINE_TRACE)
	@test -f $@ || { echo "baseline: the trace wrote no $@"; exit 1; }

# Run one timing task: $(call baseline_timing,TASK,DEF,LIBS,SPEF,SDC,REQUESTS,TABLE)
baseline_timing = BASELINE_TASK=$(1) BASELINE_DEF=$(2) BASELINE_LIBS='$(3)' BASELINE_SPEF=$(4) BASELINE_SDC=$(5) \
    BASELINE_REQUESTS=$(6) BASELINE_TABLE=$(7) SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) \
    $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/baseline_cells.tcl 2>&1 \
    | tee $(7:.tsv=.log) | grep --line-buffered '^baseline'

$(BASELINE_TABLES): SHELL := /bin/bash
$(BASELINE_TABLES): .SHELLFLAGS := -o pipefail -c

# Hold paths at the fast corner, the scan chains in the shift mode
$(BASELINE_WORK)/hold_func.tsv: $(BASELINE_WORK)/hold_func.txt $(BASELINE_ROUTED) $(BASELINE_FAST_SPEF) scripts/baseline_cells.tcl $(FUNC_SDC)
	@$(call baseline_timing,hold,$(BASELINE_ROUTED),$(FAST_LIBS),$(BASELINE_FAST_SPEF),$(FUNC_SDC),$(BASELINE_WORK)/hold_func.txt,$@)

$(BASELINE_WORK)/hold_shift.tsv: $(BASELINE_WORK)/hold_shift.txt $(BASELINE_ROUTED) $(BASELINE_FAST_SPEF) scripts/baseline_cells.tcl $(SHIFT_SDC)
	@$(call baseline_timing,hold,$(BASELINE_ROUTED),$(FAST_LIBS),$(BASELINE_FAST_SPEF),$(SHIFT_SDC),$(BASELINE_WORK)/hold_shift.txt,$@)

# Setup slack and clock arrivals of every register at the slow corner
$(BASELINE_WORK)/registers.tsv: $(BASELINE_WORK)/registers.txt $(BASELINE_ROUTED) $(BASELINE_SLOW_SPEF) scripts/baseline_cells.tcl $(FUNC_SDC)
	@$(call baseline_timing,registers,$(BASELINE_ROUTED),$(SLOW_LIBS),$(BASELINE_SLOW_SPEF),$(FUNC_SDC),$(BASELINE_WORK)/registers.txt,$@)

# The repaired nets of placement with their repair cells taken out
$(BASELINE_WORK)/repair_nets.tsv: $(BASELINE_WORK)/repair_nets.txt $(BASELINE_PLACED) scripts/baseline_cells.tcl $(FUNC_SDC)
	@$(call baseline_timing,repair,$(BASELINE_PLACED),$(SLOW_LIBS),,$(FUNC_SDC),$(BASELINE_WORK)/repair_nets.txt,$@)
