# After the first global placement: link port buffers into their strips,
# then the scan chains by location

set scripts [file dirname [info script]]
source [file join $scripts top_strip_cells.tcl]
source [file join $scripts top_scan_stitch.tcl]
