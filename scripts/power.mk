# Power of the routed slice at three workloads

# The target takes the routed layout as it stands and never starts the flow. Set a variable to judge
# other files, and POWER_SAIFS to NAME=FILE pairs to take a workload's activity without simulating.
# The power-virus figure is compared with the sign-off run in POWER_SIGNOFF_RUN, which must exist
# unless the variable is set empty. The workloads run at the slice's 1.0 GHz, with its constraints and
# design file, and so does that sign-off run.
POWER_DIR          = $(BUILD)/power
POWER_NETLIST     ?= $(FINAL_ODB:.odb=.v)
POWER_ODB         ?= $(FINAL_ODB)
POWER_SPEF        ?= $(FINAL_ODB:.odb=.spef)
POWER_SDC         ?= $(SLICE_SDC)
POWER_LIBS         = $(call cell_libs,TT,$(VT_FLAVOURS)) $(MACRO_LIBS)
POWER_TESTS        = power_virus workload
POWER_IDLE_BENCH   = tests/idle/idle_tb.sv
POWER_IDLE_CYCLES ?= 4000
POWER_IDLE_ARGS   ?=
POWER_SAIFS       ?=
POWER_SEED        ?= 1
POWER_SIGNOFF_RUN ?= $(BASE_BUILD)/signoff/$(PRODUCT)

# At least this share of the pins must take its activity from the simulation, as sign-off asks
POWER_MIN_ANNOTATED = 95

.PHONY: power-workloads

# The timer runs in the router's session, which pipes its output, so the script runs it with pipefail
power-workloads: export POWER_TIMER = $(call route,{script},{log})
power-workloads:
	@mkdir -p $(POWER_DIR)
	@$(PYTHON) scripts/power_workloads.py --netlist $(POWER_NETLIST) --odb $(POWER_ODB) --spef $(POWER_SPEF) \
	    --sdc $(POWER_SDC) --libs $(POWER_LIBS) --design $(DESIGN_FILE) --cell-models $(ACTIVITY_CELLS) \
	    --macro-models $(ACTIVITY_MACROS) --tests $(POWER_TESTS) --idle-bench $(POWER_IDLE_BENCH) \
	    --idle-cycles $(POWER_IDLE_CYCLES) $(if $(POWER_IDLE_ARGS),--idle-plusargs $(POWER_IDLE_ARGS)) \
	    $(if $(POWER_SAIFS),--saif $(POWER_SAIFS)) --seed $(POWER_SEED) --threads $(THREADS) \
	    --memory-gb $(ACTIVITY_MEMORY_GB) --min-annotated $(POWER_MIN_ANNOTATED) \
	    $(if $(POWER_SIGNOFF_RUN),--signoff-run $(POWER_SIGNOFF_RUN)) --limits signoff/$(PRODUCT).limits.toml --out $(POWER_DIR)
