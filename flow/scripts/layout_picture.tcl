# Pictures of a level from its DEF. The display settings hold only inside
# the GUI's own session, so the view script runs there without a window.

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::show "source [file join [file dirname [info script]] layout_view.tcl]" false
