# Hand-off views

# Load one corner alone, because with several loaded every timing model gets the slow
# corner's clock-to-output.
set corners $::env(VIEW_CORNER)
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set views $::env(VIEW_DIR)
set design $::env(DESIGN_NAME)

# Extract the routed wires
set_via_resistance
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$corners.spef
read_spef $views/${design}_$corners.spef
puts [format "views: %s setup WNS %.1f ps, hold WNS %.1f ps" $corners [worst_slack -max] [worst_slack -min]]

# Write the timing model of the corner
write_timing_model -corner $corners -library_name ${design}_$corners $views/${design}_$corners.lib

# Write the abstract once
if {[info exists ::env(VIEW_ABSTRACT)]} {
  write_abstract_lef $views/$design.lef
}
