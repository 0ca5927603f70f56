# Hand-off views of both levels, from the signed-off databases

HANDOFF ?= build/handoff
HANDOFF_CORES = 4
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
HANDOFF_LEVELS = siena_slice siena_acq

# The signed-off layouts are named by absolute path, so make takes them as
# plain files and never rebuilds them, or the stages before them, through the
# flow's own rules.
HANDOFF_LAYOUT_siena_slice = $(abspath $(SLICE_RESULTS))/6_final
HANDOFF_LAYOUT_siena_acq = $(abspath $(TOP_RESULTS))/6_final
HANDOFF_ORFS_siena_slice = $(SLICE_ORFS)
HANDOFF_ORFS_siena_acq = $(TOP_ORFS)

# an ORFS variable of one level ($(1), its ORFS command), read when a recipe runs
orfs_value = $(shell $(1) print-$(2) | sed -n 's/^$(2): //p')
HANDOFF_INNER_siena_slice =
HANDOFF_INNER_siena_acq = $(SLICE_ORFS)

handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .spef $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc))

# netlists and parasitics that each level's Liberty is timed on, and its outline
HANDOFF_TIMING_INPUTS_siena_slice = $(addprefix $(HANDOFF)/siena_slice/siena_slice,.v .spef .lef $(HANDOFF_CORNERS:%=_%.spef))
HANDOFF_TIMING_INPUTS_siena_acq = $(HANDOFF_TIMING_INPUTS_siena_slice) $(addprefix $(HANDOFF)/siena_acq/siena_acq,.v .spef .lef $(HANDOFF_CORNERS:%=_%.spef))
upper = $(subst slow,SLOW,$(subst typ,TYP,$(subst fast,FAST,$(1))))

.PHONY: handoff check-handoff
handoff: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)))

# views of one level ($(1)): GDS, then parasitics, netlist and LEF in one
# session, a Liberty file for each corner and an SDC file for each mode
define handoff_level
$(1)_HANDOFF = $$(HANDOFF_ORFS_$(1)) NUM_CORES=$$(HANDOFF_CORES) LOG_DIR=$$(HANDOFF)/logs HANDOFF_DIR=$$(HANDOFF)

$$(HANDOFF)/$(1)/$(1).gds: $$(HANDOFF_LAYOUT_$(1)).gds
	mkdir -p $$(@D)
	cp $$< $$@

$$(HANDOFF)/$(1)/$(1).spef $$(HANDOFF_CORNERS:%=$$(HANDOFF)/$(1)/$(1)_%.spef) $$(HANDOFF)/$(1)/$(1).v $$(HANDOFF)/$(1)/$(1).lef &: $$(HANDOFF_LAYOUT_$(1)).odb flow/tcl/handoff_layout.tcl
	mkdir -p $$(@D) $$(HANDOFF)/logs
	$$(call stage,$$($(1)_HANDOFF),flow/tcl/handoff_layout.tcl,$(1)_layout)

# The Liberty files are written in sta, which ORFS's run target starts in
# place of openroad. The top's session also reads the slice's netlist, and with
# it the libraries of the slice's own macros.
$(1)_INNER_LIBRARIES = $$(if $$(HANDOFF_INNER_$(1)),$$(call orfs_value,$$(HANDOFF_INNER_$(1)),$$(call upper,$$*)_LIB_FILES))
$$(HANDOFF)/$(1)/$(1)_%.lib: $$(HANDOFF_TIMING_INPUTS_$(1)) constraints/$(1).sdc flow/tcl/handoff_timing.tcl
	$$(call stage,$$($(1)_HANDOFF) OPENROAD_CMD='sta -exit' HANDOFF_CORNER=$$* HANDOFF_INNER_LIBRARIES='$$($(1)_INNER_LIBRARIES)',flow/tcl/handoff_timing.tcl,$(1)_timing_$$*)

$$(HANDOFF)/$(1)/$(1)_%.sdc: $$(HANDOFF_LAYOUT_$(1)).odb $$(HANDOFF)/$(1)/$(1).spef constraints/$(1).sdc flow/tcl/handoff_sdc.tcl
	$$(call stage,$$($(1)_HANDOFF) HANDOFF_MODE=$$*,flow/tcl/handoff_sdc.tcl,$(1)_sdc_$$*)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

check-handoff:
	$(PYTHON) scripts/check_handoff.py --views $(HANDOFF) --slice-layout $(SLICE_RESULTS)/6_final \
	  --top-layout $(TOP_RESULTS)/6_final --top-variant $(TOP_VARIANT)
