SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

THREADS ?= 6
SIGNOFF ?= signoff

.PHONY: all ci bench early floorplan-check formal clean

all: ci

include mk/unit.mk
include mk/flow.mk
include mk/model.mk

# CI
ci: bench unit floorplan-check early

bench:
	$(SIGNOFF) run signoff/slc_slice.toml -j $(THREADS) --only lock,design,bench,mutants --out build/signoff/ci_slc_slice
	$(SIGNOFF) run signoff/slc_top.toml -j $(THREADS) --only lock,design,bench,mutants --out build/signoff/ci_slc_top

# Halos and utilization are judged on the legalized database.
floorplan-check: place-slice
	openroad -no_init -exit -python scripts/check_floorplan.py build/slc_slice/8_detail_place.odb slc_slice

early: floorplan-check synth-top
	$(SIGNOFF) run signoff/slc_slice.toml -j $(THREADS) --early build/slc_slice/8_detail_place.odb --out build/signoff/early_slc_slice
	$(SIGNOFF) run signoff/slc_top.toml -j $(THREADS) --early build/slc_top/1_synth.v --out build/signoff/early_slc_top

# PROOF
formal:
	cd formal && sby -f -d ../build/formal/table_sync slc_table_sync.sby prove

clean:
	rm -rf build/*
