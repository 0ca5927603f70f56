# SIENA-ACQ build and check entry points

SHELL := /bin/bash
PYTHON ?= python3
export TMPDIR ?= /tmp

.PHONY: all cases model ci views check-views

all: place

# reference model and bench stimulus
cases:
	$(PYTHON) model/make_cases.py --out tests/cases

# protocol models, outside CI
model:
	$(MAKE) -C model/murphi

include flow/flow.mk

# CI: function at both levels, mutants, the slice through global placement and
# the early constraint runs; see the README
ci:
	signoff run signoff/siena_slice.toml --only lock,design,bench --out build/ci/slice_bench
	signoff run signoff/siena_acq.toml --only lock,design,bench,coverage,mutants --out build/ci/top_bench
	$(MAKE) ci-slice
	signoff run signoff/siena_slice.toml --early $(SLICE_RESULTS)/3_3_place_gp.odb --out build/ci/slice_early
	$(MAKE) synth-top
	signoff run signoff/siena_acq.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/ci/top_early

# ADC views
views:
	$(PYTHON) views/make_adc_views.py

check-views:
	$(PYTHON) views/check_views.py
