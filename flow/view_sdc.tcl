# Constraints view of one mode

# Load every corner of the views; the reference registers of the port budgets are chosen from
# the arrivals that view_arrivals.tcl read at each corner alone
set corners $::env(VIEW_CORNERS)
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set mode $::env(VIEW_MODE)

# Read the routed parasitics, then the mode's constraints again
# The new mode replaces the default one and drops its constraints, so no port delay is set twice.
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

# Read each corner's register arrivals, written by view_arrivals.tcl with that corner alone
set arrival_files $::env(VIEW_ARRIVALS)
set arrivals {}
set gated {}
foreach file $arrival_files {
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line clock instance_name pin_name early late is_gated
    dict lappend arrivals [list $clock $instance_name $pin_name] $early $late
    dict set gated [list $clock $instance_name $pin_name] $is_gated
  }
  close $channel
}

# Find the register of a clock whose early and late arrivals lie nearest the clock's means at
# every corner
# A port's setup budget counts from the reference's late arrival and its hold budget from the
# early one, and a register behind a clock gate has a wider spread between them than one that
# is not, so both are matched. The means count every register of the clock that has an arrival
# at every corner, gated or not; the candidates are the ungated registers, or the gated ones if
# asked.
proc nearest_register {clock want_gated} {
  set corners [expr {2 * [llength $::arrival_files]}]
  set sums [lrepeat $corners 0.0]
  set count 0
  dict for {key values} $::arrivals {
    if {[lindex $key 0] ne $clock || [llength $values] != $corners} {
      continue
    }
    set sums [lmap sum $sums value $values {expr {$sum + $value}}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  set means [lmap sum $sums {expr {$sum / $count}}]
  set best {}
  dict for {key values} $::arrivals {
    if {[lindex $key 0] ne $clock || [llength $values] != $corners || [dict get $::gated $key] != $want_gated} {
      continue
    }
    set distance [tcl::mathfunc::max {*}[lmap value $values mean $means {expr {abs($value - $mean)}}]]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance [lrange $key 1 2] $means]
    }
  }
  return $best
}

# Give each clock's port budgets one reference register, nearest the clock's mean arrival at
# every corner and behind no clock gate
# A reader built on OpenSTA, with the kit's Liberty, passes no rising edge through a clock gate
# whose test enable is held at 1, as in shift mode, so a budget that counted from a gated
# register would leave its ports untimed there. VIEW_REFERENCES=gated takes gated registers
# instead, to give the check a bad view.
set want_gated [expr {[info exists ::env(VIEW_REFERENCES)] && $::env(VIEW_REFERENCES) eq "gated"}]
set replaced {}
set chosen {}
foreach {match clock reference} [regexp -all -inline -- \
    {-clock \[get_clocks \{([^\}]*)\}\][^\n]* -reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
  if {[dict exists $replaced $reference]} {
    continue
  }
  if {![dict exists $chosen $clock]} {
    lassign [nearest_register $clock $want_gated] distance register means
    if {$register eq ""} {
      error "view_sdc: no register of $clock has an arrival at every corner of $arrival_files"
    }
    lassign $register instance_name pin_name
    set name [string map {/ \\/} $instance_name]/$pin_name
    dict set chosen $clock $name
    puts [format "view_sdc: %s reference %s, %.1f ps from the mean early and late arrival at most (means %s ps)" $clock $name \
      $distance [join [lmap mean $means {format %.1f $mean}] " "]]
  }
  dict set replaced $reference [dict get $chosen $clock]
  puts "view_sdc: $clock reference $reference replaced by [dict get $chosen $clock]"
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
