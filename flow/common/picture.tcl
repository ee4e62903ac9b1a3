# Layout picture of a placed level: cells, macros, pins and the supply straps
source flow/common/session.tcl
read_views
read_def $::env(PICTURE_DEF)
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M8" visible true
gui::set_display_controls "Layers/M9" visible true
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
