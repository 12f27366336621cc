# Sign-off of the release from a clean build

# make signoff signs off every product in one call, one after the other: the slice's layout under
# both its configurations, the slice's limits at 1.0 GHz and the 1.1 GHz grade's, and then the
# wide-bank derivative's layout under its own. make signoff-slice and make signoff-wide make one
# product's call alone. Each step runs even where an earlier one fails, and the derivative's call
# runs even where the slice's failed, so that one call gives every open item, except that a layout
# that does not build stops the steps that judge it. The time of each step is kept for planning.
# SLICE_SIGNOFF_FLAGS, GRADE_SIGNOFF_FLAGS and WIDE_SIGNOFF_FLAGS pass options such as --release or
# --record; SIGNOFF_FLAGS passes them to all three.
SLICE_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
GRADE_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
WIDE_SIGNOFF_FLAGS  ?= $(SIGNOFF_FLAGS)
SIGNOFF_TIMES        = $(BUILD)/signoff_times.txt
RELEASE_STEPS        = $(if $(WIDE_BANKS),wide-signoff,slice-signoff grade-signoff) power-workloads checks views

.PHONY: signoff signoff-slice signoff-wide product-signoff slice-signoff grade-signoff wide-signoff
slice-signoff: $(FINAL_GDS)
	signoff run -j $(THREADS) signoff/$(TOP).toml $(SLICE_SIGNOFF_FLAGS)

grade-signoff: $(FINAL_GDS)
	signoff run -j $(THREADS) signoff/$(TOP)_1100mhz.toml $(GRADE_SIGNOFF_FLAGS)

# The wide-bank derivative at 1.0 GHz, under its own configuration
wide-signoff: $(FINAL_GDS)
	signoff run -j $(THREADS) signoff/$(PRODUCT).toml $(WIDE_SIGNOFF_FLAGS)

# Every product's whole call
signoff:
	@$(call prereqs,signoff)
	@$(MAKE) --no-print-directory maps-python
	@status=0; \
	for product in tl1_slice tl1_slice_wide; do \
	    echo "signoff: $$product"; \
	    $(MAKE) --no-print-directory PRODUCT=$$product product-signoff || status=1; \
	done; \
	echo "signoff: step times of both products"; \
	sed 's/^/tl1_slice: /' $(BASE_BUILD)/signoff_times.txt; \
	sed 's/^/tl1_slice_wide: /' $(BASE_BUILD)/wide/signoff_times.txt; \
	exit $$status

# One product's whole call: make signoff-slice SLICE_SIGNOFF_FLAGS=--release GRADE_SIGNOFF_FLAGS=--release,
# or make signoff-wide WIDE_SIGNOFF_FLAGS=--release
signoff-slice signoff-wide:
	@$(call prereqs,signoff)
	@$(MAKE) --no-print-directory maps-python
	@$(MAKE) --no-print-directory PRODUCT=$(if $(filter signoff-wide,$@),tl1_slice_wide,tl1_slice) product-signoff

product-signoff:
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
