# Dolly-TL1 build

BUILD   ?= build
# The layout repeats exactly only at a fixed thread count, and release 2.0 was built at 8
THREADS ?= 8

.PHONY: all help
all: place

help:
	@echo "targets: synth, floorplan, place, cts, route, final, views, picture, pictures, density-picture, ir, ir-hotspots, ir-maps, checks, model, model-test, signoff, ci"

include tools/tools.mk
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
