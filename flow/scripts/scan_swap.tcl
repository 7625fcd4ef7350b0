# Scan swap. Every DFFHQN becomes the SDFH of the same drive and Vt, under
# the same name, so registers still pair with the RTL. SE goes to scan_en.
# SI takes the flop's own QN until the chains are stitched after the first
# global placement; with SE low that changes nothing.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    [$flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  $flop setLocation {*}$location
  $flop setOrient $orient
  $flop setPlacementStatus $status
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "scan swap: $swapped flops, $left left unswapped"
if {$left > 0} {
  error "$left flops have no scan twin"
}
