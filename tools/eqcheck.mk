# Equivalence of a netlist and the RTL with eqcheck

EQCHECK = eqcheck

# Netlist, the stages of the synthesis run that made it, work folder, threads and wall-time budget
# in seconds. Without the stages the search finds no relation between the registers of the placed
# design within 15 minutes, and with them it ends in about a minute.
EQ_NETLIST ?= $(PLACE_ODB:.odb=.v)
EQ_HINTS   ?= $(REPORT_DIR)/synth/stages
EQ_DIR     ?= $(BUILD)/eqcheck
EQ_THREADS ?= $(THREADS)
EQ_BUDGET  ?= 900

# Further settings of the job, such as the mode
EQ_JOB_FLAGS ?=

# Clocks, and the scan ports that the RTL leaves idle
# scan_en is held low, and the chains' outputs are taken off both designs because the RTL ties them low.
EQ_CLOCKS        = core_clk l2_clk
EQ_CONSTANTS     = scan_en=0
EQ_REMOVED_PORTS = scan_out

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# real folder behind EQ_DIR with its inputs one level down. Only exit 0 is a proof: 1 is a
# difference, 2 no answer within the budget, and 3 to 5 a refused input or a failed run.
.PHONY: equivalence
equivalence: SHELL := /bin/bash
equivalence:
	@rm -rf $(EQ_DIR)
	@mkdir -p $(EQ_DIR)/inputs
	@test -d $(EQ_HINTS) || { echo "equivalence: no synthesis stages in $(EQ_HINTS), which synthesize -stages writes"; exit 1; }
	@cp -r $(EQ_HINTS) $(EQ_DIR)/inputs/stages
	@echo "equivalence: reference from $(words $(RTL_SOURCES)) sources, log in $(EQ_DIR)/reference.log"
	@$(SYNTHESIS) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --remove-port ,$(EQ_REMOVED_PORTS)) \
	    --ignore-assertions $(addprefix -D ,$(RTL_DEFINES)) --threads $(EQ_THREADS) --findings $(EQ_DIR)/inputs/findings.txt \
	    -o $(EQ_DIR)/inputs/reference.v $(RTL_SOURCES) > $(EQ_DIR)/reference.log 2>&1 \
	    || { tail -n 20 $(EQ_DIR)/reference.log; exit 1; }
	@$(if $(EQ_REMOVED_PORTS),$(PYTHON) tools/eqcheck_job.py strip $(EQ_NETLIST) $(EQ_DIR)/inputs/netlist.v --top $(TOP) \
	    $(addprefix --port ,$(EQ_REMOVED_PORTS)),cp $(EQ_NETLIST) $(EQ_DIR)/inputs/netlist.v)
	@$(PYTHON) tools/eqcheck_job.py job $(EQ_DIR)/job.yaml --top $(TOP) --golden inputs/reference.v \
	    --candidate inputs/netlist.v --boxes inputs/reference.v.boxes --lib $(SLOW_LIBS) \
	    $(addprefix --clock ,$(EQ_CLOCKS)) $(addprefix --constant ,$(EQ_CONSTANTS)) \
	    --hints inputs/stages --budget $(EQ_BUDGET) --threads $(EQ_THREADS) $(EQ_JOB_FLAGS)
	@echo "equivalence: $(EQCHECK) at $(EQ_THREADS) threads, log in $(EQ_DIR)/eqcheck.out"
	@cd "$$(realpath $(EQ_DIR))" \
	    && { $(EQCHECK) --config job.yaml; echo $$? > exit_status; } 2>&1 | tee eqcheck.out \
	    | grep --line-buffered -E "^eqcheck: |Verdict" | sed -u 's/^\(\[[^]]*\] \)*//; s/^eqcheck: //; s/^/equivalence: /'
	@status=$$(cat $(EQ_DIR)/exit_status 2> /dev/null || echo 5); \
	    if [ "$$status" -ne 0 ]; then \
	        grep -h "Found difference\|diagnosis" $(EQ_DIR)/eqcheck.out | sed 's/^\(\[[^]]*\] \)*//; s/^/equivalence: /' | cut -c 1-400 | head -n 6; \
	        echo "equivalence: failed with exit $$status"; \
	    fi; \
	    exit $$status
