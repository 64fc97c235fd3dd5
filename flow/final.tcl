# Final database

set corners {SS}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
set stage_dir $::env(STAGE_DIR)

# Fill the rows
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# Connect every supply pin, fill and taps included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
puts "final: $open_supplies supply pins left unconnected"

# Write the database before extraction, which drops the router's patches
write_stage

set_via_resistance

# Extract once for every corner
# The kit has one set of extraction rules, so the slow and fast corners read the same
# parasitics. Each corner is timed in a session of its own (final_timing.tcl).
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$::env(DESIGN_NAME).spef
read_spef $stage_dir/$::env(DESIGN_NAME).spef
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt
check_setup -verbose > $stage_dir/check_setup.rpt
report_stage_cells final
