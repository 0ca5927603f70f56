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

# ADC views
views:
	$(PYTHON) views/make_adc_views.py

check-views:
	$(PYTHON) views/check_views.py
