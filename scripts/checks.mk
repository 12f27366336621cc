# The project's own checks of the targets that sign-off does not measure

CHECK_DIR   = $(BUILD)/checks
OPENROAD   ?= openroad
SCAN_SEED  ?= 1
XPROP_SEED ?= 1

# Designs to check
# Each check takes the newest of the stages that it can judge, chosen when it runs, so that a check
# made in the same call as the flow sees the stage just written and never a stale later one. Set a
# variable to judge another file.
CLOCK_TREE_DEF ?=
SLVT_DESIGN    ?=
SLVT_PLACEMENT ?=
SCAN_NETLIST   ?=
check_latest = $$(ls -1t $(1) 2>/dev/null | head -n 1)

CELL_SLOW_LIBS = $(filter-out $(MACRO_LIBS),$(SLOW_LIBS))
MACRO_MODELS   = $(filter-out tb/models/icg_cell.v,$(sort $(wildcard tb/models/*.v)))
XPROP_SOURCES  = $(RTL_SOURCES) $(sort $(wildcard tb/models/*.v)) tests/xprop/xprop_tb.sv

.PHONY: checks check-clock-tree check-slvt check-scan check-xprop check-recovery check-pending

# Run every check in turn, then list what the pending file needs
# The checks run one after another to stay within the thread budget, and a failed one does not
# stop the others.
checks:
	@status=0; \
	for check in check-clock-tree check-slvt check-scan check-xprop check-recovery port-registers; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-pending || status=1; \
	exit $$status

# Clock tree insertion, skew and port registers, at the slow corner
check-clock-tree: SHELL := /bin/bash
check-clock-tree: .SHELLFLAGS := -o pipefail -c
check-clock-tree:
	@mkdir -p $(CHECK_DIR)
	@def="$(or $(CLOCK_TREE_DEF),$(call check_latest,$(FLOW_DIR)/6_final.def $(FLOW_DIR)/4_cts.def))"; \
	if [ -z "$$def" ]; then def=$(FLOW_DIR)/4_cts.def; fi; \
	DESIGN_DEF=$$def DESIGN_SPEF=$${def%.def}.spef FUNC_SDC=$(FUNC_SDC) RC_TCL=$(RC_TCL) \
	    CLOCK_WIRE_LAYER=$(CLOCK_WIRE_LAYER) EARLY_SRAMS='$(EARLY_SRAMS)' CLOCK_TREE_JSON=$(CHECK_DIR)/clock_tree.json \
	    $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/clock_tree.tcl 2>&1 \
	    | tee $(CHECK_DIR)/clock_tree.log | grep --line-buffered -v '^\[\(INFO\|WARNING\)'

# SLVT share, utilization and placed instances
check-slvt:
	@mkdir -p $(CHECK_DIR)
	@design="$(or $(SLVT_DESIGN),$(call check_latest,$(FLOW_DIR)/6_final.def $(FLOW_DIR)/4_cts.def $(FLOW_DIR)/3_place.def))"; \
	$(PYTHON) scripts/slvt_share.py $${design:-$(FLOW_DIR)/6_final.def} --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --placement $(or $(SLVT_PLACEMENT),$(FLOW_DIR)/3_place.def) --json $(CHECK_DIR)/slvt_share.json

# Scan shift through every chain of the routed netlist, or of a netlist written from placement
check-scan:
	@mkdir -p $(CHECK_DIR)
	@netlist="$(or $(SCAN_NETLIST),$(call check_latest,$(FLOW_DIR)/6_final.v $(FLOW_DIR)/3_place.def))"; \
	$(PYTHON) scripts/scan_shift.py $${netlist:-$(FLOW_DIR)/6_final.v} --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --liberty $(CELL_SLOW_LIBS) --macro-models $(MACRO_MODELS) --bench tests/scan/scan_tb.sv \
	    --clock-gate tests/scan/clock_gate.sv --work $(CHECK_DIR)/scan --json $(CHECK_DIR)/scan_shift.json \
	    --seed $(SCAN_SEED) --threads $(THREADS) --timeout 300

# Four-state simulation of the RTL from an unknown start
check-xprop:
	@mkdir -p $(CHECK_DIR)
	@$(PYTHON) scripts/xprop.py $(XPROP_SOURCES) --top xprop_tb --seed $(XPROP_SEED) --work $(CHECK_DIR)/xprop \
	    --json $(CHECK_DIR)/xprop.json $(addprefix --define ,$(RTL_DEFINES))

# Power and area recovery targets of release 1.1 on the routed layout
# The figures come from the power at three workloads and from the whole sign-off run, so both must
# have run on this layout first. Release 1.0.1's figures are those of run 16.
RECOVERY_SIGNOFF_REPORT ?= $(BASE_BUILD)/signoff/$(PRODUCT)/report.json

check-recovery:
	@mkdir -p $(CHECK_DIR)
	@$(PYTHON) scripts/recovery_check.py --placed $(FLOW_DIR)/3_place.def --routed $(FLOW_DIR)/6_final.def \
	    --power $(POWER_DIR)/power_workloads.json --signoff-report $(RECOVERY_SIGNOFF_REPORT) \
	    --baseline runs/16_baseline.json --json $(CHECK_DIR)/recovery.json

# Rows for the pending list under the project's own keys
# The wide-bank derivative's rows start with its configuration's name and a dot.
check-pending:
	@$(PYTHON) scripts/pending_check.py $(CHECK_DIR) $(if $(wildcard signoff/pending),--pending signoff/pending) \
	    $(if $(WIDE_BANKS),--prefix $(PRODUCT).)

# Port registers by bus: clock offsets from the clock check and port slack at SS from sign-off runs
PORT_RUNS ?= 1.0GHz=$(BASE_BUILD)/signoff/$(PRODUCT) $(if $(WIDE_BANKS),,1.1GHz=$(BASE_BUILD)/signoff/$(TOP)_1100mhz)

.PHONY: port-registers
port-registers:
	@$(PYTHON) scripts/port_registers.py --offsets $(CHECK_DIR)/clock_tree_ports.tsv \
	    $(foreach run,$(PORT_RUNS),--run $(run)) --rst $(CHECK_DIR)/port_registers.rst --csv $(CHECK_DIR)/port_registers.csv

