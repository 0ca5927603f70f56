# Layout picture of a stage database, for the run records

source flow/tcl/open.tcl
read_db $::env(RESULTS_DIR)/$::env(PICTURE_STAGE).odb

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/Signal" visible false

# Power straps stay visible, signal wiring does not.
set die [[design_block] getDieArea]
set width [microns [$die dx]]
save_image -resolution [expr { $width / 1400.0 }] $::env(PICTURE_FILE)
