# Layout view for layout_picture.tcl: cells, macros, pins and signal wires,
# without the supply nets, which would cover everything else

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# A coarser scale drops the standard cells under the GUI's drawing limit.
set scale "-resolution 0.2"
set out $::env(PICTURE_OUT)
# The routed view shows cells, macros and the clock tree's wires; a second
# picture adds every signal wire, which on six layers hides the cells.
if {$::env(PICTURE_VIEW) eq "placed"} {
  gui::set_display_controls "Nets/Signal" visible false
  save_image {*}$scale $out.png
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  save_image {*}$scale ${out}_congestion.png
} else {
  gui::set_display_controls "Nets/Signal" visible false
  save_image {*}$scale $out.png
  gui::set_display_controls "Nets/Signal" visible true
  save_image {*}$scale ${out}_wires.png
}
