# Formal checks

PYTHON         ?= python3
FORMAL_DIR     = $(BUILD)/formal
FORMAL_TLB_RTL ?= rtl/tl1_tlb.sv
FORMAL_RMAP_RTL ?= rtl/tl1_rmap.sv
FORMAL_TIMEOUT ?= 900

.PHONY: formal-tlb formal-rmap-link formal-rmap-link-fault

# Decide the translation sequencer lines that simulation never reaches
# The source paths of the sby file are relative to its folder, so sby runs there. sby exits
# non-zero whenever a cover is unreached or an assertion fails, so its status is left to the
# comparison with the expected results that follows. sby can hang after a task times out, so the
# whole run is bounded to three rounds of four tasks.
formal-tlb: SHELL := /bin/bash
formal-tlb: .SHELLFLAGS := -o pipefail -c
formal-tlb:
	@rm -rf $(FORMAL_DIR)/tl1_tlb_cover $(FORMAL_DIR)/tl1_tlb_cover_*
	@mkdir -p $(FORMAL_DIR)
	@echo "formal: tl1_tlb from $(FORMAL_TLB_RTL)"
	@{ cd formal && TLB_RTL=$(abspath $(FORMAL_TLB_RTL)) FORMAL_TIMEOUT=$(FORMAL_TIMEOUT) \
	    timeout --kill-after=10 $$((3 * $(FORMAL_TIMEOUT) + 60)) \
	    sby -f -j $(THREADS) --prefix $(abspath $(FORMAL_DIR))/tl1_tlb_cover tl1_tlb_cover.sby \
	    || true; } 2>&1 | tee $(FORMAL_DIR)/tl1_tlb_cover.log | { grep --line-buffered -E '\] (DONE|ERROR)' || true; }
	@$(PYTHON) formal/sby_results.py formal/tl1_tlb_cover.expect $(FORMAL_DIR)/tl1_tlb_cover \
	    --report $(FORMAL_DIR)/tl1_tlb_cover_results.txt

# Prove that mutant 20 of the sign-off draw equals the design
# The mutant holds link_set_valid at 1 in the tag probe's link load of set 58 and way 2. The proof
# shows that link_set_valid is already 1 whenever a set's select is high and the link way is not 0,
# from the first reset on with scan off, so no bench can kill the mutant. It runs like formal-tlb,
# bounded to three rounds of one task.
formal-rmap-link: SHELL := /bin/bash
formal-rmap-link: .SHELLFLAGS := -o pipefail -c
formal-rmap-link:
	@rm -rf $(FORMAL_DIR)/tl1_rmap_link $(FORMAL_DIR)/tl1_rmap_link_*
	@mkdir -p $(FORMAL_DIR)
	@echo "formal: tl1_rmap from $(FORMAL_RMAP_RTL)"
	@{ cd formal && RMAP_RTL=$(abspath $(FORMAL_RMAP_RTL)) FORMAL_TIMEOUT=$(FORMAL_TIMEOUT) \
	    timeout --kill-after=10 $$((3 * $(FORMAL_TIMEOUT) + 60)) \
	    sby -f -j $(THREADS) --prefix $(abspath $(FORMAL_DIR))/tl1_rmap_link tl1_rmap_link.sby \
	    || true; } 2>&1 | tee $(FORMAL_DIR)/tl1_rmap_link.log | { grep --line-buffered -E '\] (DONE|ERROR)' || true; }
	@$(PYTHON) formal/sby_results.py formal/tl1_rmap_link.expect $(FORMAL_DIR)/tl1_rmap_link \
	    --report $(FORMAL_DIR)/tl1_rmap_link_results.txt

# Run the proof on a copy with a deliberate bug
# The bug lets an invalidation compare ask for a link load, so this target must fail.
formal-rmap-link-fault:
	@mkdir -p $(FORMAL_DIR)/fault
	@patch -s -o - rtl/tl1_rmap.sv tests/faults/rmap_inv_way.patch > $(FORMAL_DIR)/fault/tl1_rmap.sv
	@$(MAKE) --no-print-directory formal-rmap-link FORMAL_RMAP_RTL=$(FORMAL_DIR)/fault/tl1_rmap.sv
