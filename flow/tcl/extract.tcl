# Parasitics of a routed stage, in a session of its own
#
# Extraction rewrites the order of the wires in the database, and the detailed
# router then stops on them (DRT-1010, non-orthogonal wire). The timing ECO
# therefore reads these parasitics from a file and never extracts before it
# routes.

source flow/tcl/open.tcl
set ::clock_tree_built 1
set stage $::env(EXTRACT_STAGE)
open_stage $stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$stage.spef

# corner copies
# The kit's rules hold one corner. Sign-off scales the extracted capacitance
# by 1.12 at the slow corner and by 0.88 at the fast one, through the SPEF's
# C_UNIT, so the ECO reads copies scaled the same way. With the plain file for
# both corners the flow read setup 0.94 ns better than sign-off on tall_e.
set scales {slow 1.12 fast 0.88 typ 1.0}
set file [open $::env(RESULTS_DIR)/$stage.spef]
set text [read $file]
close $file
foreach corner $::env(CORNERS) {
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $scales $corner] PF" scaled]} {
    error "extract: no C_UNIT line in $stage.spef"
  }
  set file [open $::env(RESULTS_DIR)/${stage}_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
}
