# Routed layout check

# Time one corner a session, as sign-off does
set corners $::env(CHECK_CORNER)
if {[llength $corners] != 1} {
  puts "check_layout: give one corner, not '$corners'"
  exit 1
}
# The revision names the layout in every item
set revision $::env(CHECK_REVISION)
if {$revision ni {base eco}} {
  puts "check_layout: unknown revision '$revision'"
  exit 1
}
set clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup.tcl]

# Read the SDC again and note every query in it that matches nothing
set empty_matches {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
  rename $command unchecked_$command
  proc $command {args} [format {
    set result [unchecked_%1$s {*}$args]
    if {[llength $result] == 0} {
      lappend ::empty_matches "%1$s $args"
    }
    return $result
  } $command]
}
read_sdc $::env(SDC_FUNC)
foreach command $queries {
  rename $command {}
  rename unchecked_$command $command
}

# Name every item after its check, the revision whose layout it judges and the corner
# The check lists nothing itself: every item that misses fails it, and the callers judge
# each item's verdict against the rows of the pending file under that item's key.
set passed 0
set failed 0
proc result {item ok detail} {
  set key [layout_key $item]
  if {$ok} {
    incr ::passed
    puts "check_layout: PASS $key: $detail"
  } else {
    incr ::failed
    puts "check_layout: FAIL $key: $detail"
  }
}

# layout-slack/setup/func becomes layout-slack/base/setup/func/SS on the base layout at SS
proc layout_key {item} {
  set parts [split $item /]
  return [join [list [lindex $parts 0] $::revision {*}[lrange $parts 1 end] $::corners] /]
}

# Constraints
result layout-sdc-matches [expr {[llength $empty_matches] == 0}] \
  "[llength $empty_matches] SDC object queries match nothing [lrange $empty_matches 0 2]"
set constrained [check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock]
result layout-constrained [expr {$constrained == 1}] "check_setup finds no unconstrained endpoint, port or clock pin"

# Macros
set core [$block getCoreArea]
set macros {}
set faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "$name stands in [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
result layout-macros [expr {[llength $macros] > 0 && [llength $faults] == 0}] \
  "[llength $macros] macros, [llength $faults] faults [lrange $faults 0 2]"

# Supplies
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set grid_faults 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    incr grid_faults
    puts "check_layout: $net: $message"
  }
}
result layout-supply [expr {[llength $open_supplies] == 0 && $grid_faults == 0}] \
  "[llength $open_supplies] supply pins unconnected [lrange $open_supplies 0 2], $grid_faults grids with faults"

# Routing
set unrouted {}
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
result layout-unrouted [expr {$signal_nets > 0 && [llength $unrouted] == 0}] \
  "[llength $unrouted] of $signal_nets nets without wires [lrange $unrouted 0 2]"
set drc_report $::env(CHECK_DRC)
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  result layout-drc [expr {$violations == 0}] "$violations router violations in $drc_report"
} else {
  result layout-drc 0 "no router report at $drc_report"
}

# Slack in each mode at each corner on the extracted parasitics
add_shift_mode
read_spef $::env(CHECK_SPEF)
foreach corner $corners {
  foreach {mode scene} [list func $corner shift shift_$corner] {
    foreach {check delay} {setup max hold min} {
      set slack [worst_slack -$delay -scene $scene]
      result "layout-slack/$check/$mode" [expr {$slack >= 0}] \
        [format "WNS %.1f ps, TNS %.1f ps" $slack [total_negative_slack -$delay -scene $scene]]
    }
  }
}

# Slew and capacitance against the library's limits, as the sign-off electrical check reads them
# The scan enable is held constant in both modes, so its case analysis is lifted here
# to give its nets a slew, as sign-off does.
set limits_report [file join $::env(CHECK_OUT) check_limits_$corners.rpt]
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators > $limits_report
set_case_analysis 0 [get_ports scan_en]
set limits_file [open $limits_report]
set limits_text [read $limits_file]
close $limits_file
set over [regexp -all {\(VIOLATED\)} $limits_text]
result layout-limits [expr {$over == 0}] "$over pins over the slew or capacitance limit (report in $limits_report)"

puts "check_layout: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
