# Hand-off constraints of one level in one mode, the committed SDC as sign-off reads it on the routed layout

# The SDC sets variables of its own at the global level, so the file names are fixed before it is read.
set views $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)
set parasitics $views/$::env(DESIGN_NAME).spef
set constraints_file $views/$::env(DESIGN_NAME)_$::env(HANDOFF_MODE).sdc

# Both corners are loaded, so that the port budgets count from a register
# near the mean clock arrival at each of them.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $parasitics
}

set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $constraints_file
