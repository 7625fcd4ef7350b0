# Scan swap at the top

source [file join [file dirname [info script]] scan_swap.tcl]

# A synchronizer's first stage must feed its second stage and nothing else,
# so it can't drive a scan input. Those flops go back to the plain flop of
# the same drive and Vt and stay off the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $::env(SCAN_SKIP_FLOPS) $name]} {
    continue
  }
  if {![regexp {^SDFHx(\d)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    utl::error FLW 851 "$name matches SCAN_SKIP_FLOPS but is no scan flop."
  }
  set plain_master [$db findMaster "DFFHQNx${drive}_ASAP7_75t_${vt}"]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $plain_master $name]
  foreach pin {D CLK QN} {
    [$flop findITerm $pin] connect [dict get $nets $pin]
  }
  $flop setLocation {*}$location
  $flop setOrient $orient
  $flop setPlacementStatus $status
  lappend kept $name
}

if {[llength $kept] == 0} {
  utl::error FLW 852 "No flop matches SCAN_SKIP_FLOPS ($::env(SCAN_SKIP_FLOPS))."
}
foreach name [lsort $kept] {
  utl::info FLW 853 "Kept off the chains: $name"
}
