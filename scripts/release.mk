# Sign-off of the release from a clean build

# The layout is judged under both configurations: the slice's limits at 1.0 GHz and the 1.1 GHz
# grade's. Each step runs even where an earlier one fails, so that one call gives every open item,
# except that a layout that does not build stops the steps that judge it. The time of each step is
# kept for planning. SLICE_SIGNOFF_FLAGS and GRADE_SIGNOFF_FLAGS pass options such as --release or
# --record.
SLICE_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
GRADE_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_TIMES        = $(BUILD)/signoff_times.txt
RELEASE_STEPS        = slice-signoff grade-signoff power-workloads checks views

.PHONY: signoff slice-signoff grade-signoff
slice-signoff: $(FINAL_GDS)
	signoff run -j $(THREADS) signoff/$(TOP).toml $(SLICE_SIGNOFF_FLAGS)

grade-signoff: $(FINAL_GDS)
	signoff run -j $(THREADS) signoff/$(TOP)_1100mhz.toml $(GRADE_SIGNOFF_FLAGS)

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
