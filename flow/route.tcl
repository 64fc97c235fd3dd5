# Routing

set corners {SS FF}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
set stage_dir $::env(STAGE_DIR)

# Keep vias off the register-file pins
# The macros' M4 supply stripes start 48 nm behind the pins, so a via dropped onto a pin from
# M5 shorts its enclosure to a stripe. Nets that cross over their own macro took that way at
# hundreds of pins. The strip makes every pin be entered on M4 from the channel.
set tech [[ord::get_db] getTech]
set strip [expr {round($::env(ROUTE_PIN_STRIP) * $dbu)}]
set outside [expr {round(0.02 * $dbu)}]
set strips 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set x0 [expr {[$box xMin] - $outside}]
    set x1 [expr {[$box xMin] + $strip}]
  } else {
    set x0 [expr {[$box xMax] - $strip}]
    set x1 [expr {[$box xMax] + $outside}]
  }
  foreach layer {V4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x0 [$box yMin] $x1 [$box yMax]
  }
  incr strips
}
puts "route: vias kept off the pin edges of $strips register files"

# Route globally and stop on overflow
# A quarter of every layer is held back for pin access and detours, which took a
# fifth off the markers that detailed routing left.
foreach {layer share} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}

global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) -verbose \
  -congestion_report_file $stage_dir/congestion.rpt

# Repair setup and hold on the global routes, in both modes
add_shift_mode
estimate_parasitics -global_routing
report_stage_timing route_global
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns $::env(CTS_REPAIR_TNS) -setup_margin $::env(ROUTE_SETUP_MARGIN) -skip_cell_moves
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt
check_placement -verbose

# Route in detail on M2 to M7
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_time_limit $::env(ROUTE_TIME_LIMIT) -output_drc $stage_dir/drc.rpt -verbose 1

write_stage
