# Pictures of a placed level from its DEF: the layout, and the estimated
# routing congestion (RUDY) over it.

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -width 1200 -display_option {"Nets/Signal" false} $::env(PICTURE_OUT).png
save_image -width 1200 -display_option {"Heat Maps/Estimated Congestion (RUDY)" true} $::env(PICTURE_OUT)_congestion.png
