# Power grid

source [file join [file dirname [info script]] setup.tcl]

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source [file join [file dirname [info script]] power_grid.tcl]

pdngen

# Split each M9 supply pin into segments along its strap
# The parent grid joins the block at these segments, so the feed points spread over the whole
# core instead of one pin shape a strap.
set segment [expr {round($::env(POWER_PIN_SEGMENT) * $dbu)}]
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
  }
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    # Segments run along the strap's long side
    set vertical [expr {($y1 - $y0) > ($x1 - $x0)}]
    set start [expr {$vertical ? $y0 : $x0}]
    set end [expr {$vertical ? $y1 : $x1}]
    for {set at $start} {$at < $end} {incr at $segment} {
      set stop [expr {min($at + $segment, $end)}]
      set bpin [odb::dbBPin_create $bterm]
      $bpin setPlacementStatus FIRM
      if {$vertical} {
        odb::dbBox_create $bpin $layer $x0 $at $x1 $stop
      } else {
        odb::dbBox_create $bpin $layer $at $y0 $stop $y1
      }
    }
  }
  puts "power: $net_name has [llength [$bterm getBPins]] pin segments on $::env(POWER_PIN_LAYER)"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_stage
