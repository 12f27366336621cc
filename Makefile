# Dolly-TL1 build

# Product: release 2.0 (tl1_slice), or the wide-bank derivative (tl1_slice_wide), which builds each
# data bank from one 256-bit macro in a build folder of its own
PRODUCT    ?= tl1_slice
BASE_BUILD ?= build
ifeq ($(PRODUCT),tl1_slice_wide)
BUILD       ?= $(BASE_BUILD)/wide
DATA_MACRO   = fakeram7_256x256
DESIGN_FILE  = design_wide.json
RTL_DEFINES  = TL1_WIDE_BANKS
WIDE_BANKS   = yes
else ifeq ($(PRODUCT),tl1_slice)
BUILD       ?= $(BASE_BUILD)
DATA_MACRO   = fakeram_256x128
DESIGN_FILE  = design.json
RTL_DEFINES  =
WIDE_BANKS   =
else
$(error PRODUCT is tl1_slice or tl1_slice_wide, not $(PRODUCT))
endif

# The layout repeats exactly only at a fixed thread count, and release 2.0 was built at 8
THREADS ?= 8

.PHONY: all help
all: place

help:
	@echo "targets: synth, floorplan, place, cts, route, final, views, picture, pictures, density-picture, ir, ir-hotspots, ir-maps, checks, model, model-test, signoff, signoff-slice, signoff-wide, maps-python, ci"

include tools/tools.mk
include scripts/maps_python.mk
include tools/checks.mk
include flow/flow.mk
include ci/ci.mk
include model/model.mk
include scripts/checks.mk
include scripts/baseline.mk
include scripts/ir.mk
include scripts/power.mk
include eco/eco.mk
include scripts/release.mk
include scripts/grade.mk
include scripts/wire.mk
include formal/formal.mk
