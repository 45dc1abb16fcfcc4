SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

THREADS ?= 4
SIGNOFF ?= signoff

.PHONY: all ci bench early signoff model unit clean

all: ci

include mk/unit.mk
include mk/flow.mk
include mk/model.mk

# CI
ci: bench unit gpl-slice early floorplan-check

bench:
	$(SIGNOFF) run signoff/slc_slice.toml -j $(THREADS) --only lock,design,bench --out build/signoff/ci_slc_slice
	$(SIGNOFF) run signoff/slc_top.toml -j $(THREADS) --only lock,design,bench --out build/signoff/ci_slc_top

early: gpl-slice synth-top
	$(SIGNOFF) run signoff/slc_slice.toml -j $(THREADS) --early build/slc_slice/3_3_place_gp.odb --out build/signoff/early_slc_slice
	$(SIGNOFF) run signoff/slc_top.toml -j $(THREADS) --early build/slc_top/1_synth.v --out build/signoff/early_slc_top

clean:
	rm -rf build/*
