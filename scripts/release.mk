# Sign-off of the release from a clean build

# Release 2.0's layout is judged under both its configurations: the slice's limits at 1.0 GHz and the
# 1.1 GHz grade's. The wide-bank derivative's layout is judged under its own. Each step runs even
# where an earlier one fails, so that one call gives every open item, except that a layout that does
# not build stops the steps that judge it. The time of each step is kept for planning.
# SLICE_SIGNOFF_FLAGS, GRADE_SIGNOFF_FLAGS and WIDE_SIGNOFF_FLAGS pass options such as --release or
# --record.
SLICE_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
GRADE_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
WIDE_SIGNOFF_FLAGS  ?= $(SIGNOFF_FLAGS)
SIGNOFF_TIMES        = $(BUILD)/signoff_times.txt
RELEASE_STEPS        = $(if $(WIDE_BANKS),wide-signoff,slice-signoff grade-signoff) power-workloads checks views

.PHONY: signoff slice-signoff grade-signoff wide-signoff signoff-wide
slice-signoff: $(FINAL_GDS)
	signoff run -j $(THREADS) signoff/$(TOP).toml $(SLICE_SIGNOFF_FLAGS)

grade-signoff: $(FINAL_GDS)
	signoff run -j $(THREADS) signoff/$(TOP)_1100mhz.toml $(GRADE_SIGNOFF_FLAGS)

# The wide-bank derivative at 1.0 GHz, under its own configuration
wide-signoff: $(FINAL_GDS)
	signoff run -j $(THREADS) signoff/$(PRODUCT).toml $(WIDE_SIGNOFF_FLAGS)

# The derivative's whole call: make signoff-wide WIDE_SIGNOFF_FLAGS=--release
signoff-wide:
	@$(MAKE) --no-print-directory PRODUCT=tl1_slice_wide signoff

signoff:
	@$(call prereqs,signoff)
	@mkdir -p $(BUILD)
	@rm -f $(SIGNOFF_TIMES)
	@status=0; \
	run_step() { \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$1 || { status=1; result=failed; }; \
	    echo "$$1 $$(( $$(date +%s) - start )) s $${result:-passed}" >> $(SIGNOFF_TIMES); result=; \
	}; \
	run_step $(FINAL_GDS); \
	if [ $$status -eq 0 ]; then for step in $(RELEASE_STEPS); do run_step $$step; done; fi; \
	echo "signoff: step times in $(SIGNOFF_TIMES)"; cat $(SIGNOFF_TIMES); \
	exit $$status
