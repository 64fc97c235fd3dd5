# Repair on the routed database

set corners {SS FF}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
set stage_dir $::env(STAGE_DIR)

# Time the routed wires as extracted
set_via_resistance
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/routed.spef
add_shift_mode
read_spef $stage_dir/routed.spef
report_stage_timing repair_routed

# Note each cell's master before the repair
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Size and buffer the paths that detailed routing left short
# Every unchanged cell keeps its place, so only new and resized cells and their nets move.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -skip_cell_moves
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN)

# Repair slew and capacitance on the extracted wires, the scan enable tree included
# Both modes hold scan_en constant, so the timer gives its nets no slew, but sign-off
# judges them as wired: one build left 38 scan-enable pins at up to 338 ps against the
# library's 320 ps. The case analysis is lifted for this repair alone.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Legalize the new and resized cells around the locked rest
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of every net that a changed cell touches and route them again
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_time_limit $::env(ROUTE_TIME_LIMIT) -output_drc $stage_dir/drc.rpt -verbose 1
puts "repair: [llength $changed] cells added or resized, $rerouted nets rerouted"

write_stage
