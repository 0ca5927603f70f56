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
include flow/handoff.mk

# the layout antenna check (scripts/antenna_gds.py) on two small layouts: it
# must fail on a long wire into a gate, with the ratio read, and pass once a
# diode joins the wire
ANTENNA_TEST = build/tests/antenna_gds
.PHONY: test-antenna-gds
test-antenna-gds:
	$(PYTHON) tests/antenna_gds/fixture.py $(ANTENNA_TEST)
	! $(PYTHON) scripts/antenna_gds.py --gds $(ANTENNA_TEST)/long_wire.gds --top fixture --threads 2 --out $(ANTENNA_TEST)/long_wire
	grep -E "^GATE at .*highest ratio 49[0-9]\.[0-9], first rule Ant\.b_Metal2" $(ANTENNA_TEST)/long_wire/antenna_strict.txt
	$(PYTHON) scripts/antenna_gds.py --gds $(ANTENNA_TEST)/long_wire_diode.gds --top fixture --threads 2 --out $(ANTENNA_TEST)/long_wire_diode

# CI: function at both levels, mutants, the layout antenna check's test, the
# slice through global placement and the early constraint runs; see the README
ci:
	signoff run signoff/siena_slice.toml --only lock,design,bench --out build/ci/slice_bench
	signoff run signoff/siena_acq.toml --only lock,design,bench,coverage,mutants --out build/ci/top_bench
	scripts/reset_x.sh
	tb/clock_gates.sh
	$(MAKE) test-antenna-gds
	$(MAKE) ci-slice
	signoff run signoff/siena_slice.toml --early $(SLICE_RESULTS)/3_3_place_gp.odb --out build/ci/slice_early
	$(MAKE) synth-top SLICE_ABSTRACT=placed
	signoff run signoff/siena_acq.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/ci/top_early

# ADC views
views:
	$(PYTHON) views/make_adc_views.py

check-views:
	$(PYTHON) views/check_views.py

# own checks beside the sign-off command
CHECK_STAGE ?= 6_final
PLACED = build/checks/flat/placed

.PHONY: own-checks check-scan check-reset check-flat check-flat-placed check-budgets check-clock check-ir check-adc-supply check-clock-gates
.PHONY: check-diodes check-antenna-gds

own-checks: check-scan check-reset check-flat check-budgets check-clock check-ir check-adc-supply check-diodes check-antenna-gds

# a diode beside every guarded pin, on both levels' CHECK_STAGE databases
check-diodes:
	$(call stage,$(SLICE_ORFS) CHECK_STAGE=$(CHECK_STAGE),flow/tcl/check_diodes.tcl,check_diodes)
	$(call stage,$(TOP_ORFS) CHECK_STAGE=$(CHECK_STAGE),flow/tcl/check_diodes.tcl,check_diodes)

# antenna ratios on the streamed layouts, with the metal and gates inside the
# macros (scripts/antenna_gds.py); the top's run takes over half an hour
ANTENNA_GDS_OUT = build/checks/antenna_gds
ANTENNA_GDS_THREADS ?= 8
check-antenna-gds:
	$(PYTHON) scripts/antenna_gds.py --gds $(SLICE_RESULTS)/6_final.gds --top siena_slice --threads $(ANTENNA_GDS_THREADS) --out $(ANTENNA_GDS_OUT)/siena_slice
	$(PYTHON) scripts/antenna_gds.py --gds $(TOP_RESULTS)/6_final.gds --top siena_acq --threads $(ANTENNA_GDS_THREADS) --out $(ANTENNA_GDS_OUT)/siena_acq

check-scan:
	$(PYTHON) scripts/scan_shift.py --slice $(SLICE_RESULTS)/$(CHECK_STAGE).odb --top $(TOP_RESULTS)/$(CHECK_STAGE).odb

check-reset:
	scripts/reset_x.sh

# the clock gates against the specification's table, on the RTL
check-clock-gates:
	tb/clock_gates.sh

check-flat:
	sta -exit -no_splash scripts/flat_timing.tcl

# flat timing before routing: placed netlists, parasitics estimated from placement, ideal clock
check-flat-placed:
	mkdir -p $(PLACED)
	PLACED_DB=$(SLICE_RESULTS)/3_place.odb PLACED_NETLIST=$(PLACED)/siena_slice.v PLACED_SPEF=$(PLACED)/siena_slice.spef \
	  openroad -exit -no_init -no_splash scripts/placed_parasitics.tcl
	PLACED_DB=$(TOP_RESULTS)/3_place.odb PLACED_NETLIST=$(PLACED)/siena_acq.v PLACED_SPEF=$(PLACED)/siena_acq.spef \
	  openroad -exit -no_init -no_splash scripts/placed_parasitics.tcl
	FLAT_OUT=$(PLACED) FLAT_PROPAGATED=0 FLAT_TOP_NETLIST=$(PLACED)/siena_acq.v FLAT_SLICE_NETLIST=$(PLACED)/siena_slice.v \
	  FLAT_TOP_SPEF=$(PLACED)/siena_acq.spef FLAT_SLICE_SPEF=$(PLACED)/siena_slice.spef \
	  sta -exit -no_splash scripts/flat_timing.tcl

# the broadcast pipeline's four stages, flat, on sign-off's layouts and extraction
.PHONY: broadcast-stages
broadcast-stages:
	sta -exit -no_splash scripts/broadcast_stages.tcl

# the slice's port budgets against the flat sessions of check-flat
check-budgets:
	sta -exit -no_splash scripts/slice_budgets.tcl

check-clock:
	CLOCK_STAGE=$(CHECK_STAGE) CLOCK_TOP_DB=$(TOP_RESULTS)/$(CHECK_STAGE).odb \
	  CLOCK_SLICE_SPEF=build/signoff/siena_slice/parasitics/CORNER.spef CLOCK_TOP_SPEF=build/signoff/siena_acq/parasitics/CORNER.spef \
	  openroad -exit -no_init -no_splash scripts/clock_report.tcl

check-ir:
	$(PYTHON) scripts/ir_split.py --report build/handoff/reports/ir_drop.rpt

check-adc-supply:
	$(PYTHON) scripts/adc_supply.py --odb $(TOP_RESULTS)/$(CHECK_STAGE).odb --report build/handoff/reports/adc_supply.rpt

# wire values for the estimates of global routing and the ECO, fitted to the
# routed top's extraction (flow/tcl/wire_rc.tcl, generated): name the run
# that built the stage in WIRE_RC_RUN
WIRE_RC_STAGE ?= 5_route
WIRE_RC_RUN ?= unnamed
.PHONY: wire-rc
wire-rc:
	mkdir -p build/wire_rc
	echo "read_db $(TOP_RESULTS)/$(WIRE_RC_STAGE).odb; write_def build/wire_rc/$(WIRE_RC_STAGE).def" > build/wire_rc/write_def.tcl
	openroad -exit -no_init -no_splash build/wire_rc/write_def.tcl
	$(PYTHON) scripts/wire_rc_fit.py --def build/wire_rc/$(WIRE_RC_STAGE).def --spef $(TOP_RESULTS)/$(WIRE_RC_STAGE).spef \
	  --run $(WIRE_RC_RUN) --out flow/tcl/wire_rc.tcl

# the flow's timing view against sign-off's, endpoint by endpoint
VIEW_OUT = build/checks/view_agreement
.PHONY: check-view-agreement
check-view-agreement:
	for mode in func shift; do \
	  $(call stage,$(TOP_ORFS) SIGNOFF_MODE=$$mode VIEW_STAGE=$(CHECK_STAGE) VIEW_OUT=$(VIEW_OUT),scripts/view_agreement.tcl,view_agreement_$$mode) || exit 1; \
	done
	$(PYTHON) scripts/view_agreement.py --flow $(VIEW_OUT) --signoff build/signoff/siena_acq/timing

# full rebuild and sign-off of both levels from a clean checkout, outside CI
.PHONY: signoff
# The slice's sign-off run goes on beside the top's layout, which needs only
# the slice's views.
.PHONY: signoff-slice layout-top-signoff
signoff:
	$(MAKE) final-slice abstract-slice
	$(MAKE) -j 2 signoff-slice layout-top-signoff
	signoff run signoff/siena_acq.toml -D variant=tall -j 8 --out build/signoff/siena_acq --record
	$(MAKE) -k TOP_VARIANT=tall own-checks

signoff-slice:
	signoff run signoff/siena_slice.toml -j 6 --record

layout-top-signoff:
	$(MAKE) TOP_VARIANT=tall final-top
