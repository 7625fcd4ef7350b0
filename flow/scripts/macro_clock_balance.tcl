# Balancing of the macro clock buffers against the register tree, for the
# clock tree and global routing hooks. The register mean takes in the flops
# behind clock gates too.

# Latency of a clock pin at one corner, the mean of early and late arrival
proc pin_latency {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner $pin}
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc register_means {} {
  if {![info exists ::register_pins]} {
    set ::register_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend ::register_pins [get_pins [$inst getName]/CLK]
      }
    }
  }
  set means {}
  foreach corner $::env(CORNERS) {
    set total 0.0
    foreach pin $::register_pins {
      set total [expr {$total + [pin_latency $pin $corner]}]
    }
    dict set means $corner [expr {$total / [llength $::register_pins]}]
  }
  return $means
}

# Summed distance of a macro's clock pins from the register mean at every
# corner
proc macro_offset {name pins means} {
  set cost 0.0
  dict for {corner mean} $means {
    foreach pin $pins {
      set cost [expr {$cost + abs([pin_latency [get_pins $name/$pin] $corner] - $mean)}]
    }
  }
  return $cost
}

# The macro clock buffers as they stand: macro name -> {buffer {input net} pins}
proc macro_clock_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match macro_clock_buffer_* [$inst getName]]} {
      continue
    }
    set macro ""
    set pins {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set macro [[$iterm getInst] getName]
        lappend pins [[$iterm getMTerm] getName]
      }
    }
    dict set found $macro [list $inst [list [[$inst findITerm A] getNet]] $pins]
  }
  return $found
}

# Each buffer tries every drive strength on each of its candidate nets (one
# option for all buffers at a time), and keeps the one that brings its macro
# nearest the register mean. The estimate command refreshes the parasitics.
proc balance_macro_clocks {buffers estimate} {
  set first [lindex [dict values $buffers] 0 0]
  set vt [lindex [split [[$first getMaster] getName] _] end]
  set strengths {}
  foreach drive {x2 x3 x4 x5 x6f x8 x10 x12 x12f x16f x24} {
    set master [[ord::get_db] findMaster "BUF${drive}_ASAP7_75t_$vt"]
    if {$master ne "NULL"} {
      lappend strengths $master
    }
  }
  set levels 0
  dict for {name entry} $buffers {
    set levels [tcl::mathfunc::max $levels [llength [lindex $entry 1]]]
  }

  set choices {}
  for {set level 0} {$level < $levels} {incr level} {
    foreach master $strengths {
      dict for {name entry} $buffers {
        lassign $entry buffer nets pins
        if {$level < [llength $nets]} {
          if {[[$buffer findITerm A] getNet] ne [lindex $nets $level]} {
            [$buffer findITerm A] connect [lindex $nets $level]
          }
          $buffer swapMaster $master
        }
      }
      eval $estimate
      set means [register_means]
      dict for {name entry} $buffers {
        lassign $entry buffer nets pins
        if {$level < [llength $nets]} {
          set cost [macro_offset $name $pins $means]
          if {![dict exists $choices $name] || $cost < [lindex [dict get $choices $name] 2]} {
            dict set choices $name [list $level $master $cost]
          }
        }
      }
    }
  }

  dict for {name entry} $buffers {
    lassign $entry buffer nets pins
    lassign [dict get $choices $name] level master cost
    if {[[$buffer findITerm A] getNet] ne [lindex $nets $level]} {
      [$buffer findITerm A] connect [lindex $nets $level]
    }
    $buffer swapMaster $master
    puts [format "macro clock %s: %s on %s, %.1f ps from the register mean over the corners" \
      $name [$master getName] [[lindex $nets $level] getName] $cost]
  }
  eval $estimate
}
