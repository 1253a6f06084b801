# Pictures of the routed design: every wire, then the clock nets alone

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution 2.0 $::env(PICTURE_DIR)/routed.png

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
save_image -resolution 2.0 $::env(PICTURE_DIR)/routed_clock.png

# Spare clusters in the highlight colour, over the cells without wires
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
select -type Inst -name spare_* -highlight 0
save_image -resolution 2.0 $::env(PICTURE_DIR)/routed_spares.png
