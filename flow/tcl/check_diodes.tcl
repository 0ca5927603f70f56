# Every guarded pin of a stage's database has a diode beside it
# (flow/tcl/diodes.tcl); run by make check-diodes on CHECK_STAGE

source flow/tcl/open.tcl
open_stage $::env(CHECK_STAGE)
source flow/tcl/diodes.tcl
check_guard_diodes $::env(REPORTS_DIR)/$::env(CHECK_STAGE)_diodes.rpt
