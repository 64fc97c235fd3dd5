# Stand-alone constraints view check

set sdc $::env(CHECK_SDC)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set label "$mode $corner"

source [file join [file dirname [info script]] group_slack.tcl]

set passed 0
set failed 0
proc result {key ok detail} {
  if {$ok} {
    incr ::passed
    puts "check_sdc_view: PASS $::label $key: $detail"
  } else {
    incr ::failed
    puts "check_sdc_view: FAIL $::label $key: $detail"
  }
}

# Compare the view's slack of each group with a reference
proc compare_groups {name reference view tolerance} {
  result $name-groups [expr {[dict size $reference] > 0 && [lsort [dict keys $reference]] eq [lsort [dict keys $view]]}] \
    "$name [lsort [dict keys $reference]], view [lsort [dict keys $view]]"
  foreach key [lsort [dict keys $reference]] {
    if {![dict exists $view $key]} {
      continue
    }
    lassign $key check group
    set expected [dict get $reference $key]
    set difference [expr {[dict get $view $key] - $expected}]
    result "$name-$check-$group" [expr {abs($difference) <= $tolerance}] [format \
      "%s %.1f ps, view %.1f ps, difference %+.1f ps (at most %s)" $name $expected [dict get $view $key] $difference $tolerance]
  }
}

# Split the file into commands
set channel [open $sdc]
set text [read $channel]
close $channel
set commands {}
set pending ""
foreach line [split $text \n] {
  append pending $line \n
  if {[info complete $pending] && ![regexp {\\\n$} $pending]} {
    set command [string trim $pending]
    if {$command ne "" && ![string match #* $command]} {
      lappend commands $command
    }
    set pending ""
  }
}

# Hold every command to plain SDC
# A reader that is not a Tcl shell knows these commands and object queries, and no variables.
# Names in braces are taken as written, so a register named with a dollar sign is no variable.
set sdc_commands {
  current_design set_units create_clock create_generated_clock set_propagated_clock
  set_clock_uncertainty set_clock_latency set_clock_transition set_clock_groups set_clock_sense
  set_input_delay set_output_delay set_load set_driving_cell set_input_transition
  set_case_analysis set_timing_derate set_false_path set_multicycle_path set_max_delay
  set_min_delay set_disable_timing set_max_transition set_max_capacitance set_max_fanout
  set_ideal_network set_operating_conditions set_wire_load_model group_path
}
set query_commands {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs
  all_inputs all_outputs all_clocks all_registers
}
set foreign {}
set references {}
set port_delays 0
set unreferenced {}
foreach command $commands {
  set name [lindex [regexp -inline {^\S+} $command] 0]
  if {$name ni $sdc_commands} {
    lappend foreign $name
  }
  set unquoted $command
  while {[regsub -all {\{[^{}]*\}} $unquoted {} unquoted]} {}
  foreach {match query} [regexp -all -inline {\[\s*([^\s\]]+)} $unquoted] {
    if {$query ni $query_commands} {
      lappend foreign $query
    }
  }
  if {[string first \$ $unquoted] >= 0} {
    lappend foreign "\$ (a variable)"
  }
  if {$name in {set_input_delay set_output_delay}} {
    incr port_delays
    if {[regexp -- {-clock \[get_clocks \{([^\}]*)\}\].* -reference_pin \[get_pins \{([^\}]*)\}\]} $command -> clock pin]} {
      dict set references [list $clock $pin] 1
    } else {
      lappend unreferenced [lindex [regexp -inline {\[get_ports \{[^\}]*\}\]$} $command] 0]
    }
  }
}
set foreign [lsort -unique $foreign]
result plain-sdc [expr {[llength $commands] > 0 && [llength $foreign] == 0}] \
  "[llength $commands] commands, [llength $foreign] names that plain SDC lacks [lrange $foreign 0 4]"
result budgets-referenced [expr {$port_delays > 0 && [llength $unreferenced] == 0}] \
  "$port_delays port delays, [llength $unreferenced] without a reference pin [lrange $unreferenced 0 2]"

# Read the corner's libraries and the routed netlist
read_corner_libraries $::env(PLATFORM_DIR) $corner
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
puts "check_sdc_view: $label netlist and libraries read"

# Read the view and note every query in it that matches nothing
set empty_matches {}
foreach query $query_commands {
  rename $query unchecked_$query
  proc $query {args} [format {
    set result [unchecked_%1$s {*}$args]
    if {[llength $result] == 0} {
      lappend ::empty_matches "%1$s $args"
    }
    return $result
  } $query]
}
set read_error ""
if {[catch {read_sdc $sdc} message]} {
  set read_error $message
}
foreach query $query_commands {
  rename $query {}
  rename unchecked_$query $query
}
result reads-alone [expr {$read_error eq ""}] "read_sdc [expr {$read_error eq "" ? "ran every command" : "stopped: $read_error"}]"
result matches [expr {[llength $empty_matches] == 0}] \
  "[llength $empty_matches] object queries match nothing [lrange $empty_matches 0 2]"

set clocks [all_clocks]
set ideal {}
foreach clock $clocks {
  if {![get_property $clock is_propagated]} {
    lappend ideal [get_name $clock]
  }
}
result propagated [expr {[llength $clocks] > 0 && [llength $ideal] == 0}] \
  "[llength $clocks] clocks, ideal: [expr {[llength $ideal] ? $ideal : "none"}]"

read_spef $::env(CHECK_SPEF)
puts "check_sdc_view: $label parasitics read"

# See the clock's rising edge reach every reference register
# A budget counts from that edge, so its ports go untimed where it does not arrive.
set unclocked {}
foreach key [dict keys $references] {
  lassign $key clock pin
  set object [get_pins -quiet $pin]
  set arrival ""
  if {[llength $object] == 1} {
    with_output_to_variable arrival [list report_arrival $object]
  }
  if {![regexp [format {\(%s \^\) r -?[0-9]} $clock] $arrival]} {
    lappend unclocked "$pin ($clock)"
  }
}
result references-clocked [expr {[llength $unclocked] == 0}] \
  "[dict size $references] reference registers, [llength $unclocked] without a rising edge of their clock [lrange $unclocked 0 1]"

# Compare each group with the committed SDC read after the tree, in the same timer
# Only the constraints differ between the two, so they must agree closely.
set view [time_groups]
set channel [open $::env(CHECK_FIGURES)]
set reference [read $channel]
close $channel
compare_groups committed $reference $view [dict get $::env(CHECK_TOLERANCE) $mode]

# Compare each group with the flow's final timing of the same corner
# Groups whose worst path starts or ends at a port differ by the two timers' reading of the
# reference pin.
set channel [open $::env(CHECK_TIMING)]
set flow [worst_by_group [read $channel] $mode]
close $channel
compare_groups flow $flow $view $::env(CHECK_FLOW_TOLERANCE)

puts "check_sdc_view: $label $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
