# Clock skew and insertion delay

# Limits come as one word a clock, CLOCK:SKEW:LATENCY in ps, such as core_clk:40:450
set layout $::env(CLOCK_LAYOUT)
set corner $::env(CLOCK_CORNER)
set limits $::env(CLOCK_LIMITS)
set platform $::env(PLATFORM_DIR)
puts "clock_report: $layout at $corner, limits $limits"

# Read the kit views of the corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layout and time it with the tree built
if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_db $layout
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# Collect the clock pins of registers and register files by clock
proc clock_sinks {clock} {
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]

    # Skip registers that the clock reaches only through a mux input held off by case analysis
    # The AXI mux's scan input hangs on the core tree, and the register search follows it.
    if {[lsearch -exact [get_name [get_property $pin clocks]] $clock] < 0} {
      continue
    }
    if {[dict exists $::generators [get_full_name $cell]]} {
      puts [format "clock_report: %s clock generator %s at %.1f ps" $clock [get_full_name $pin] \
        [get_property $pin arrival_max_rise]]
    } elseif {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      lappend registers $pin
    }
  }
  set macros {}
  foreach inst [get_cells -hierarchical *] {
    if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects $inst -filter "is_clock==1"] {
      if {[lsearch -exact [get_name [get_property $pin clocks]] $clock] >= 0} {
        lappend macros $pin
      }
    }
  }
  return [list $registers $macros]
}

# Find the registers that generate clocks, such as the AXI divider
# Such a register is clocked early on purpose, to line its own tree up with the others, so it is
# reported on its own and left out of the skew.
set generators {}
set register_cells {}
foreach cell [all_registers -cells] {
  dict set register_cells [get_full_name $cell] 1
}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  set pins [get_property $clock sources]
  while {[llength $pins] > 0} {
    set pins [lassign $pins pin]
    set cell [get_cells -of_objects $pin]
    if {[dict exists $register_cells [get_full_name $cell]]} {
      dict set generators [get_full_name $cell] 1
      continue
    }
    foreach input [get_pins -of_objects $cell -filter "direction==input"] {
      set net [get_nets -quiet -of_objects $input]
      if {$net ne ""} {
        lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction==output"]
      }
    }
  }
}

set failed 0
foreach limit $limits {
  lassign [split $limit :] clock max_skew max_latency
  lassign [clock_sinks $clock] registers macros
  set arrivals {}
  foreach pin [concat $registers $macros] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals [list $arrival [get_full_name $pin]]
    }
  }
  if {[llength $arrivals] == 0} {
    puts "clock_report: FAIL $clock reaches no register or register file"
    incr failed
    continue
  }

  # Compare the spread and the latest arrival with the limits
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set sum 0.0
  foreach item $arrivals {
    set sum [expr {$sum + [lindex $item 0]}]
  }
  set skew [expr {$latest - $earliest}]
  set macro_arrivals {}
  foreach pin $macros {
    lappend macro_arrivals [get_property $pin arrival_max_rise]
  }
  puts [format "clock_report: %s %d register and %d register-file clock pins" $clock [llength $registers] [llength $macros]]
  puts [format "clock_report: %s insertion delay %.1f to %.1f ps, mean %.1f ps" $clock $earliest $latest \
    [expr {$sum / [llength $arrivals]}]]
  puts "clock_report: $clock earliest at $earliest_pin, latest at $latest_pin"
  if {[llength $macro_arrivals] > 0} {
    puts [format "clock_report: %s register files clocked at %.1f to %.1f ps" $clock \
      [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
  }

  # Judge skew and insertion delay as items of their own
  foreach {item value bound} [list skew $skew $max_skew "insertion delay" $latest $max_latency] {
    set verdict PASS
    if {$value > $bound} {
      set verdict FAIL
      incr failed
    }
    puts [format "clock_report: %s %s %s %.1f ps (limit %s ps)" $verdict $clock $item $value $bound]
  }
}

# Hold every register's clock pin to the slew limit of this corner
# Clock generators count too, since the AXI divider hangs on an upper level of the core tree.
if {[info exists ::env(CLOCK_PIN_SLEW)]} {
  set slew_limit $::env(CLOCK_PIN_SLEW)
  set worst 0.0
  set worst_pin ""
  set pins 0
  set over 0
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    incr pins
    if {$slew > $slew_limit} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set verdict PASS
  if {$pins == 0 || $over > 0} {
    set verdict FAIL
    incr failed
  }
  puts [format "clock_report: %s register clock-pin slew at most %.1f ps (limit %s) at %s, %d of %d pins over" \
    $verdict $worst $slew_limit $worst_pin $over $pins]
}

if {$failed > 0} {
  puts "clock_report: $failed checks over their limits"
  exit 1
}
puts "clock_report: every clock within its limits"
