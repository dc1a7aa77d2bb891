# Picture of a layout for the documents
# Environment: LEFS (technology first), DEF, IMAGE

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal1" visible false
gui::set_display_controls "Layers/TopMetal1" visible true
save_image -resolution 4 $::env(IMAGE)
