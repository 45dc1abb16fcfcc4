SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

THREADS ?= 6
SIGNOFF ?= signoff

.PHONY: all ci bench early floorplan-check formal metrics-slice metrics-top metrics-selftest clean

all: ci

include mk/unit.mk
include mk/flow.mk
include mk/model.mk
include mk/own.mk
include mk/backend.mk
include mk/own_layout.mk
include mk/top_backend.mk
include mk/signoff.mk

# CI
# The own checks' self-tests run here too, so that a check that stops failing
# on its bad input is seen.
ci: bench unit floorplan-check early signoff-own signoff-own-selftest metrics-selftest

bench:
	$(SIGNOFF) run signoff/slc_slice.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_slc_slice
	$(SIGNOFF) run signoff/slc_top.toml -j $(THREADS) -D slice_views=build/slc_slice/views --only lock,design,bench,coverage,mutants --out build/signoff/ci_slc_top

# Halos and utilization are judged on the legalized database.
floorplan-check: place-slice
	openroad -no_init -exit -python scripts/check_floorplan.py build/slc_slice/8_detail_place.odb slc_slice

early: floorplan-check synth-top
	$(SIGNOFF) run signoff/slc_slice.toml -j $(THREADS) --early build/slc_slice/8_detail_place.odb --out build/signoff/early_slc_slice
	$(SIGNOFF) run signoff/slc_top.toml -j $(THREADS) -D slice_views=build/slc_slice/views --early build/slc_top/1_synth.v --out build/signoff/early_slc_top

# OWN LAYOUT METRICS
# SLVT share, hold buffers, utilization and clock skew, which sign-off does not
# measure. The self-test runs on the placed slice, whose ideal clocks must fail.
METRICS = FLOW_DONT_USE="$(FLOW_DONT_USE)" SIGNOFF_MODE=func openroad -no_init -threads 1 -exit scripts/layout_metrics.tcl

metrics-slice:
	@mkdir -p build/metrics
	LEVEL=slc_slice INPUT=build/slc_slice/final.odb SDC_FILE=constraints/slc_slice.sdc \
	  METRICS_SPEF=build/slc_slice/12_final.spef \
	  REPORT=build/metrics/slc_slice.txt $(METRICS) > build/metrics/slc_slice.log 2>&1
	cat build/metrics/slc_slice.txt

metrics-top:
	@mkdir -p build/metrics
	LEVEL=slc_top INPUT=build/slc_top/final.odb SDC_FILE=constraints/slc_top.sdc \
	  SLICE_VIEW_DIR=$(TOP_ROUTE_VIEW_DIR) METRICS_SPEF=build/slc_top/12_final.spef \
	  REPORT=build/metrics/slc_top.txt $(METRICS) > build/metrics/slc_top.log 2>&1
	cat build/metrics/slc_top.txt

metrics-selftest: place-slice
	@mkdir -p build/metrics
	if LEVEL=slc_slice INPUT=build/slc_slice/8_detail_place.odb SDC_FILE=constraints/slc_slice.sdc \
	  REPORT=build/metrics/selftest.txt $(METRICS) > build/metrics/selftest.log 2>&1; then \
	  echo "metrics self-test: the check passed a database without a clock tree"; exit 1; fi
	grep -q "is ideal" build/metrics/selftest.txt
	echo "metrics self-test: failed on ideal clocks as it must"

# PROOF
formal:
	cd formal && sby -f -d ../build/formal/table_sync slc_table_sync.sby prove

clean:
	rm -rf build/*
