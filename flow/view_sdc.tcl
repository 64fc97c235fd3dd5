# Constraints view of one mode

# Load every corner of the views, so that each port budget takes a reference register that
# lies near the mean clock arrival at all of them
set corners $::env(VIEW_CORNERS)
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set mode $::env(VIEW_MODE)

# Read the routed parasitics, then the mode's constraints again
# The reading in setup.tcl chose the reference registers from unannotated clock nets. The new
# mode replaces the default one and drops its constraints, so no port delay is set twice.
read_spef $::env(VIEW_SPEF)
set_mode $mode
read_sdc $::env(SDC_FUNC)
puts "view_sdc: $mode constraints read at $corners"

# Write the constraints as the timer holds them
set written $::env(VIEW_SDC).written
write_sdc -mode $mode -digits 4 $written
set input [open $written]
set text [read $input]
close $input
file delete $written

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

# Give the rising arrival of a clock at a pin in each scene, midway between early and late
proc rising_arrivals {clock iterm} {
  set arrivals {}
  foreach scene $::scenes {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 [sta::db_to_sta_pin $iterm]]
    if {![regexp [format {\(%s \^\) r (-?[0-9.]+):(-?[0-9.]+)} $clock] $text -> early late]} {
      return {}
    }
    lappend arrivals [expr {($early + $late) / 2.0}]
  }
  return $arrivals
}

# Find the register of a clock nearest a pin's arrival in every scene, gated or not as asked
proc nearest_register {clock iterm gated} {
  set target [rising_arrivals $clock $iterm]
  set best ""
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set candidate [sta::sta_to_db_pin $pin]
    if {[[[$candidate getInst] getMaster] isBlock] || [is_gated $candidate] != $gated} {
      continue
    }
    set arrivals [rising_arrivals $clock $candidate]
    if {[llength $arrivals] != [llength $target]} {
      continue
    }
    set distance [tcl::mathfunc::max {*}[lmap here $arrivals there $target {expr {abs($here - $there)}}]]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $candidate]
    }
  }
  return $best
}

# Give each port budget a reference register that no clock gate drives
# A reader built on OpenSTA, with the kit's Liberty, passes no rising edge through a clock gate
# whose test enable is held at 1, as in shift mode, so a budget that counted from a gated
# register would leave its ports untimed there. A gated reference takes the ungated register of the same clock whose
# arrival lies nearest its own at every corner. VIEW_REFERENCES=gated does the opposite, to
# give the check a bad view.
set scenes [lmap scene [get_scenes] {get_name $scene}]
set want_gated [expr {[info exists ::env(VIEW_REFERENCES)] && $::env(VIEW_REFERENCES) eq "gated"}]
set replaced {}
foreach {match clock reference} [regexp -all -inline -- \
    {-clock \[get_clocks \{([^\}]*)\}\][^\n]* -reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
  if {[dict exists $replaced $reference]} {
    continue
  }
  regexp {^(.*)/([^/]+)$} $reference -> instance_name pin_name
  set iterm [[$block findInst [string map {\\/ /} $instance_name]] findITerm $pin_name]
  dict set replaced $reference $reference
  if {[is_gated $iterm] == $want_gated} {
    continue
  }
  lassign [nearest_register $clock $iterm $want_gated] distance register
  if {$register eq ""} {
    error "view_sdc: no register of $clock can replace the reference $reference"
  }
  set instance_name [get_full_name [sta::db_inst_to_sta [$register getInst]]]
  set name [string map {/ \\/} $instance_name]/[[$register getMTerm] getName]
  dict set replaced $reference $name
  puts [format "view_sdc: %s reference %s replaced by %s, %.1f ps apart at most" $clock $reference $name $distance]
}
dict for {reference name} $replaced {
  set text [string map [list "-reference_pin \[get_pins {$reference}\]" "-reference_pin \[get_pins {$name}\]"] $text]
}

# Drop the library from each driving cell
# The writer names the library of the first corner read, which a session at another corner
# lacks. The cell name alone is found in whichever corner is loaded.
set output [open $::env(VIEW_SDC) w]
set driving_cells 0
foreach line [split [string trimright $text \n] \n] {
  if {[regsub {^(set_driving_cell) -library \S+} $line {\1} line]} {
    incr driving_cells
  }
  puts $output $line
}
close $output
puts "view_sdc: $mode constraints written, [dict size $replaced] reference registers, library dropped from $driving_cells driving cells"
