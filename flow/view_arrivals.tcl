# Register clock arrivals of one mode at one corner, for the constraints view
# A session with several corners loaded can give a generated clock a latency that mixes them, so
# each corner is read in a session of its own and view_sdc.tcl chooses the reference registers
# from the files these sessions write. Each line holds a clock, a register's instance and clock
# pin, the early and the late rising arrival, and 1 if a clock gate drives the pin.
set corners $::env(VIEW_CORNERS)
if {[llength $corners] != 1} {
  error "view_arrivals: one corner a session, not $corners"
}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set mode $::env(VIEW_MODE)
read_spef $::env(VIEW_SPEF)
set_mode $mode
read_sdc $::env(SDC_FUNC)

# Tell whether a clock gate drives a register's clock pin, through buffers and inverters
proc is_gated {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return 0
    }
    set iterm [$driver findITerm A]
  }
}

set scenes [lmap scene [get_scenes] {get_name $scene}]
if {[llength $scenes] != 1} {
  error "view_arrivals: $mode has the scenes {$scenes} at $corners, one expected"
}
set output [open $::env(VIEW_ARRIVALS).new w]
set count 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene [lindex $scenes 0] -digits 3 $pin]
    if {[regexp [format {\(%s \^\) r (-?[0-9.]+):(-?[0-9.]+)} $name] $text -> early late]} {
      puts $output [list $name [get_full_name [sta::db_inst_to_sta [$iterm getInst]]] \
        [[$iterm getMTerm] getName] $early $late [is_gated $iterm]]
      incr count
    }
  }
}
close $output
file rename -force $::env(VIEW_ARRIVALS).new $::env(VIEW_ARRIVALS)
puts "view_arrivals: $mode at $corners, $count register clock pins written"
