source flow/common/lefs.tcl
read_def $::env(FLOW_RESULTS)/$::env(FLOW_STAGE_IN).def

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false

# the default resolution makes an image too large to write
save_image -resolution 0.1 $::env(FLOW_REPORTS)/[[ord::get_db_block] getName]_placed.png
