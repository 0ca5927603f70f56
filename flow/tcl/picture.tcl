# Layout picture of a stage database, for the run records

source flow/tcl/open.tcl
read_db $::env(RESULTS_DIR)/$::env(PICTURE_STAGE).odb

set def_file $::env(OBJECTS_DIR)/$::env(PICTURE_STAGE)_picture.def
file mkdir $::env(OBJECTS_DIR)
write_def $def_file
set lefs [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
exec $::env(PYTHON_EXE) flow/layout_picture.py --def $def_file --lef {*}$lefs \
  --map $::env(PLATFORM_DIR)/sg13g2.map --width $::env(PICTURE_WIDTH) --out $::env(PICTURE_FILE) \
  {*}[expr {[string match 5_* $::env(PICTURE_STAGE)] || [string match 6_* $::env(PICTURE_STAGE)] ? "--routing" : ""}]
