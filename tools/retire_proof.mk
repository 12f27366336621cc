# Equivalence of the retire stage with release 1.2's

RETIRE_BASE    ?= 8973a6e98cb0571bf835ac2b08e9c795599d8fa4
RETIRE_DIR      = $(BUILD)/retire_proof
RETIRE_SOURCES  = rtl/tl1_pkg.sv rtl/tl1_clock_gate.sv rtl/tl1_rsp_out.sv rtl/tl1_retire.sv
RETIRE_NETLIST  = $(RETIRE_DIR)/synth/tl1_retire.v
RETIRE_PERIOD   = 909
RETIRE_BUDGET  ?= 600

# Synthesize the current stage with its registers kept
$(RETIRE_NETLIST): $(RETIRE_SOURCES) tools/unit_synth.tcl
	@rm -rf $(RETIRE_DIR)/synth && mkdir -p $(RETIRE_DIR)/synth
	@echo "retire-proof: synthesis of tl1_retire, log in $(RETIRE_DIR)/synth/synth.log"
	@$(call synthesize,tools/unit_synth.tcl,tl1_retire $@ $(RETIRE_DIR)/synth/stages $(RETIRE_PERIOD) $(RETIRE_SOURCES),$(RETIRE_DIR)/synth/synth.log) \
	    || { tail -n 20 $(RETIRE_DIR)/synth/synth.log; exit 1; }

# Prove the netlist against one reference: $(call retire_check,NAME,SOURCES)
# Mode reset with coupled power-ups claims equivalence both ways after a reset tick, and not only that
# the netlist is one of the reference's behaviours, so two passes on one netlist make the two
# references equal. Coupled power-ups need golden_x free, so the x arms of the reference must not show.
retire_check = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equivalence TOP=tl1_retire \
    EQ_NETLIST=$(RETIRE_NETLIST) EQ_HINTS=$(RETIRE_DIR)/synth/stages EQ_DIR=$(RETIRE_DIR)/$(1) RTL_SOURCES="$(2)" \
    EQ_CLOCKS=clk EQ_CONSTANTS= EQ_REMOVED_PORTS= EQ_BUDGET=$(RETIRE_BUDGET) \
    EQ_JOB_FLAGS="--mode reset --reset rst=1 --reset-cycles 1 --unset-registers coupled --golden-x free"

.PHONY: retire-proof retire-proof-fault

# Prove the netlist against the current RTL, then against release 1.2's
# The release's sources come from the history, so a clone without it fails here.
retire-proof: $(RETIRE_NETLIST)
	@rm -rf $(RETIRE_DIR)/release_rtl && mkdir -p $(RETIRE_DIR)/release_rtl/rtl
	@for source in $(RETIRE_SOURCES); do \
	    git show $(RETIRE_BASE):$$source > $(RETIRE_DIR)/release_rtl/$$source \
	    || { echo "retire-proof: no $$source of release 1.2 in the history"; exit 1; }; \
	done
	@echo "retire-proof: netlist against the current RTL"
	@$(call retire_check,current,$(RETIRE_SOURCES))
	@echo "retire-proof: netlist against release 1.2's RTL"
	@$(call retire_check,release,$(addprefix $(RETIRE_DIR)/release_rtl/,$(RETIRE_SOURCES)))
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) retire-proof-fault
	@echo "retire-proof: the retire stage equals release 1.2's"

# See the proof fail on a stage whose error bit takes the probe entry's while the head is valid
RETIRE_FAULT_RTL = $(RETIRE_DIR)/fault_rtl/rtl/tl1_retire.sv

retire-proof-fault: $(RETIRE_NETLIST)
	@mkdir -p $(dir $(RETIRE_FAULT_RTL))
	@sed 's/stage_error <= head_valid ? head_error : probe_error;/stage_error <= probe_error;/' \
	    rtl/tl1_retire.sv > $(RETIRE_FAULT_RTL)
	@! cmp -s rtl/tl1_retire.sv $(RETIRE_FAULT_RTL) || { echo "retire-proof: the fault does not apply"; exit 1; }
	@echo "retire-proof: netlist against a faulty stage, which must differ"
	@if $(call retire_check,fault,$(filter-out rtl/tl1_retire.sv,$(RETIRE_SOURCES)) $(RETIRE_FAULT_RTL)); then \
	    echo "retire-proof: the faulty stage passed"; exit 1; fi
	@test "$$(cat $(RETIRE_DIR)/fault/exit_status)" = 1 \
	    || { echo "retire-proof: the faulty stage ended without a difference"; exit 1; }
	@echo "retire-proof: the faulty stage differs, as it must"
