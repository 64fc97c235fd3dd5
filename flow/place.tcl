# Placement

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

# Pad the cells where the late change will land, so that it finds room
set sparse_cells {}
foreach unit $::env(SPARSE_UNITS) {
  set sparse_cells [concat $sparse_cells [get_cells -quiet $unit/*]]
}
if {[llength $sparse_cells] > 0} {
  set_placement_padding -instances $sparse_cells -left $::env(SPARSE_PADDING_SITES) -right $::env(SPARSE_PADDING_SITES)
}
puts "place: [llength $sparse_cells] cells of $::env(SPARSE_UNITS) padded by $::env(SPARSE_PADDING_SITES) sites"

# Spread the cells
# Timing-driven placement buffers high-fanout nets, so scan_en is held back for its own tree.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Stitch the chains by location and buffer scan_en
stitch_scan_chains $::env(SCAN_CHAINS) $::env(AXI_SCAN_CHAIN) BUFx2_ASAP7_75t_R
unset_dont_touch [get_nets scan_en]
build_scan_enable_tree $::env(SCAN_ENABLE_FANOUT) $::env(SCAN_BUFFER)

# Buffer the ports
# This follows the scan_en tree, so that the port's buffer drives the tree's trunk.
buffer_ports

# Repair slew, load and fanout, then setup
estimate_parasitics -placement
repair_design
if {$::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup -repair_tns 100
}

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

write_stage

# Report utilization and timing at the slow corner
set stage_dir $::env(STAGE_DIR)
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set used 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
estimate_parasitics -placement
report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields {slew cap fanout} -digits 1 > $stage_dir/timing.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $stage_dir/timing.rpt
report_design_area
puts [format "place: utilization %.2f%%, %d cells, SLVT %.1f%%" [expr {100.0 * $used / $core_area}] $cells [expr {100.0 * $slvt / $cells}]]
puts [format "place: func slow corner WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]

# Count failing endpoints by unit
set by_unit {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set endpoint [get_full_name [$path_end pin]]
  set unit [lindex [split [string map {\\ {}} $endpoint] {/.}] 0]
  set slack [sta::time_sta_ui [$path_end slack]]
  if {![dict exists $by_unit $unit]} {
    dict set by_unit $unit [list 0 0.0]
  }
  lassign [dict get $by_unit $unit] count worst
  dict set by_unit $unit [list [incr count] [expr {min($worst, $slack)}]]
}
dict for {unit figures} $by_unit {
  puts [format "place: failing endpoints in %-24s %6d, worst %.1f ps" $unit {*}$figures]
}

# Estimate congestion with a global route
global_route -allow_congestion -verbose -congestion_report_file $stage_dir/congestion.rpt
