# Continuous integration

CI_DIR          = $(BUILD)/ci
CI_FLOW_DIR     = $(CI_DIR)/flow
CI_LOG_DIR      = $(CI_DIR)/logs
CI_VERDICT_DIR  = $(CI_DIR)/verdicts
CI_PLACED       = $(CI_DIR)/placed

# Sign-off groups of the bench step
CI_SIGNOFF_ONLY = lock,design,bench,coverage,mutants

# Threads of each step, and how many steps run side by side
# The bench step, with the mutant check, runs beside the flow, and the three checks of the placed
# design beside each other and the bench step once the flow is done, so that no more than the
# machine's 15 cores are asked for at once. The bench step is the longest.
CI_FLOW_THREADS   ?= 8
CI_BENCH_THREADS  ?= 6
CI_EQ_THREADS     ?= 4
CI_EARLY_THREADS  ?= 4
CI_JOBS           ?= 4
CI_EQ_BUDGET      ?= 600

CI_STEPS   = model-tests formal signoff-bench place-gates equivalence signoff-early floorplan-check signoff-start grade-bench \
    wide-signoff-bench wide-place-gates wide-equivalence wide-signoff-early wide-floorplan-check
CI_TARGETS = $(addprefix ci-,$(CI_STEPS))

# Gates on the placed design: constraints of both modes, macros and supplies
# The netlist for the equivalence check is written beside the database on the way.
.PHONY: gates
gates: SHELL := /bin/bash
gates: .SHELLFLAGS := -o pipefail -c
gates:
	@test -f $(PLACE_ODB) || { echo "gates: no $(PLACE_ODB), run make place first"; exit 1; }
	@rm -f $(PLACE_ODB:.odb=.v)
	@echo "gates: router log in $(LOG_DIR)/3_gates.log"
	@PLACE_ODB=$(PLACE_ODB) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) MACRO_HALO=$(MACRO_HALO) \
	    GATE_NETLIST=$(PLACE_ODB:.odb=.v) \
	    $(call route,flow/check_gates.tcl,$(LOG_DIR)/3_gates.log)

# Commands of the steps
# A step that finds nothing to test exits with 77 and counts as skipped.
ci-model-tests: CI_COMMAND = \
    if [ -z "$$(find model -name 'test_*.py' -o -name '*_test.py' 2> /dev/null)" ]; then \
        echo "no tests in model/"; exit 77; \
    fi; \
    python3 -m pytest -q -p no:cacheprovider model; status=$$?; \
    [ $$status -eq 5 ] && exit 77; exit $$status

# Run the proofs one after the other, and fail the step if either fails
# A single make call with both targets would run them side by side under the jobs of make ci, with
# twice the step's threads.
ci-formal: CI_COMMAND = \
    status=0; \
    for proof in formal-tlb formal-rmap-link; do \
        $(MAKE) --no-print-directory $$proof THREADS=$(CI_EARLY_THREADS) || status=1; \
    done; \
    exit $$status

ci-signoff-bench: CI_COMMAND = \
    signoff run signoff/$(TOP).toml --only $(CI_SIGNOFF_ONLY) --out $(CI_DIR)/signoff_bench -j $(CI_BENCH_THREADS)

ci-place-gates: CI_COMMAND = \
    $(MAKE) --no-print-directory place FLOW_DIR=$(CI_FLOW_DIR) THREADS=$(CI_FLOW_THREADS) \
    && touch $(CI_PLACED) \
    && $(MAKE) --no-print-directory gates FLOW_DIR=$(CI_FLOW_DIR) THREADS=$(CI_FLOW_THREADS)

ci-equivalence: CI_COMMAND = \
    $(ci_need_placement) \
    $(MAKE) --no-print-directory equivalence FLOW_DIR=$(CI_FLOW_DIR) EQ_DIR=$(CI_DIR)/equivalence \
        EQ_THREADS=$(CI_EQ_THREADS) EQ_BUDGET=$(CI_EQ_BUDGET)

ci-signoff-early: CI_COMMAND = \
    $(ci_need_placement) \
    signoff run signoff/$(TOP)_1100mhz.toml --early $(CI_FLOW_DIR)/3_place.def --out $(CI_DIR)/signoff_early \
        -j $(CI_EARLY_THREADS)

ci-floorplan-check: CI_COMMAND = \
    $(ci_need_placement) \
    $(MAKE) --no-print-directory floorplan-check FLOW_DIR=$(CI_FLOW_DIR)

# The start of make signoff on a clean machine: its prerequisites, then the maps' environment made
# from the pinned list, with the placed design's density drawn in it into the CI folder
ci-signoff-start: CI_COMMAND = \
    $(ci_need_placement) \
    $(MAKE) --no-print-directory prereqs-signoff \
    && $(MAKE) --no-print-directory density-picture DENSITY_DEF=$(CI_FLOW_DIR)/3_place.def \
        DENSITY_PNG=$(CI_DIR)/density.png \
    && test -s $(CI_DIR)/density.png

# The 1.1 GHz grade's constraints and bench
ci-grade-bench: CI_COMMAND = \
    $(MAKE) --no-print-directory grade-constraints-check \
    && signoff run signoff/tl1_slice_1100mhz.toml --only design,bench --out $(CI_DIR)/signoff_grade_bench \
        -j $(CI_EARLY_THREADS)

ci_need_placement = \
    [ -f $(CI_PLACED) ] || { echo "no placed design, because the flow failed"; exit 1; };

# The wide-bank derivative's steps, in a build folder of its own
# Its floorplan check reads release 2.0's floorplan from the step above, whose pins it must keep.
WIDE_CI_MAKE     = $(MAKE) --no-print-directory PRODUCT=tl1_slice_wide BUILD=$(BUILD)/wide
WIDE_CI_FLOW_DIR = $(CI_DIR)/wide_flow
WIDE_CI_PLACED   = $(CI_DIR)/wide_placed

ci-wide-signoff-bench: CI_COMMAND = \
    signoff run signoff/tl1_slice_wide.toml --only $(CI_SIGNOFF_ONLY) --out $(CI_DIR)/wide_signoff_bench -j $(CI_BENCH_THREADS)

ci-wide-place-gates: CI_COMMAND = \
    $(WIDE_CI_MAKE) place FLOW_DIR=$(WIDE_CI_FLOW_DIR) THREADS=$(CI_FLOW_THREADS) \
    && touch $(WIDE_CI_PLACED) \
    && $(WIDE_CI_MAKE) gates FLOW_DIR=$(WIDE_CI_FLOW_DIR) THREADS=$(CI_FLOW_THREADS)

ci-wide-equivalence: CI_COMMAND = \
    $(wide_need_placement) \
    $(WIDE_CI_MAKE) equivalence FLOW_DIR=$(WIDE_CI_FLOW_DIR) EQ_DIR=$(CI_DIR)/wide_equivalence \
        EQ_THREADS=$(CI_EQ_THREADS) EQ_BUDGET=$(CI_EQ_BUDGET)

ci-wide-signoff-early: CI_COMMAND = \
    $(wide_need_placement) \
    signoff run signoff/tl1_slice_wide.toml --early $(WIDE_CI_FLOW_DIR)/3_place.def --out $(CI_DIR)/wide_signoff_early \
        -j $(CI_EARLY_THREADS)

ci-wide-floorplan-check: CI_COMMAND = \
    $(ci_need_placement) $(wide_need_placement) \
    $(WIDE_CI_MAKE) floorplan-check FLOW_DIR=$(WIDE_CI_FLOW_DIR) BASE_FLOW_DIR=$(CI_FLOW_DIR)

wide_need_placement = \
    [ -f $(WIDE_CI_PLACED) ] || { echo "no placed wide-bank design, because its flow failed"; exit 1; };

# Order of the steps
# Each product's flow takes 8 threads, so the derivative's flow follows the base's, and each bench
# step with its mutant check follows the other.
ci-equivalence ci-signoff-early ci-floorplan-check ci-signoff-start ci-wide-place-gates: ci-place-gates
ci-wide-equivalence ci-wide-signoff-early ci-wide-floorplan-check: ci-wide-place-gates
ci-wide-floorplan-check: ci-place-gates
ci-wide-signoff-bench: ci-signoff-bench

# The grade's bench waits for the early sign-off, so that no more than the machine's cores are asked for
ci-grade-bench: ci-signoff-early

# The formal step is short, and waits for the model tests
ci-formal: ci-model-tests

# Run one step
# Its output goes into its log and to the screen behind its name. The verdict goes into a file, and
# the recipe always succeeds, so that every step runs and the summary counts them all.
.PHONY: ci $(CI_TARGETS)
ci $(CI_TARGETS): SHELL := /bin/bash
$(CI_TARGETS): .SHELLFLAGS := -o pipefail -c
$(CI_TARGETS):
	@mkdir -p $(CI_LOG_DIR) $(CI_VERDICT_DIR)
	@step=$(@:ci-%=%); \
	    echo "ci: $$step started"; \
	    start=$$(date +%s); \
	    status=0; \
	    ( $(CI_COMMAND) ) 2>&1 | tee $(CI_LOG_DIR)/$$step.log | sed -u "s/^/[$$step] /" || status=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    case $$status in \
	        0) verdict=passed ;; \
	        77) verdict=skipped ;; \
	        *) verdict=failed ;; \
	    esac; \
	    echo "$$verdict $$seconds" > $(CI_VERDICT_DIR)/$$step; \
	    echo "ci: $$step $$verdict in $$seconds s$$([ $$verdict = failed ] && echo ", log in $(CI_LOG_DIR)/$$step.log")"

# Run every step, then count the verdicts
ci:
	@$(call prereqs,ci)
	@rm -rf $(CI_VERDICT_DIR) $(CI_PLACED) $(WIDE_CI_PLACED)
	@echo "ci: $(words $(CI_STEPS)) steps, up to $(CI_JOBS) side by side"
	@start=$$(date +%s); \
	    $(MAKE) --no-print-directory -j $(CI_JOBS) $(CI_TARGETS); \
	    passed=0; failed=0; skipped=0; \
	    echo "ci: verdicts after $$(( $$(date +%s) - start )) s"; \
	    for step in $(CI_STEPS); do \
	        read -r verdict seconds < $(CI_VERDICT_DIR)/$$step 2> /dev/null || { verdict=failed; seconds=-; }; \
	        printf "ci:   %-16s %-8s %6s s\n" $$step $$verdict $$seconds; \
	        case $$verdict in \
	            passed) passed=$$((passed + 1)) ;; \
	            skipped) skipped=$$((skipped + 1)) ;; \
	            *) failed=$$((failed + 1)) ;; \
	        esac; \
	    done; \
	    echo "$$passed passed, $$failed failed$$([ $$skipped -gt 0 ] && echo ", $$skipped skipped")"; \
	    [ $$failed -eq 0 ]
