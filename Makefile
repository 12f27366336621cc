# Dolly-TL1 build

BUILD   ?= build
THREADS ?= 4

.PHONY: all help
all: place

help:
	@echo "targets: sim, model, synth, floorplan, place, cts, route, final, views, signoff, ci"

include tools/tools.mk
include tools/checks.mk
include flow/flow.mk
include ci/ci.mk
include model/model.mk
include scripts/checks.mk
