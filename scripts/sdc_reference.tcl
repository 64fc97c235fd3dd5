# Committed constraints after the tree

# Read the committed SDC after the parasitics, with the clock tree built, so that its port
# budgets count from the mean clock arrival of the routed tree
# The helper that the SDC sources leaves the register files out of that mean only where the
# physical view is loaded, as at sign-off, so the LEFs are read first.
source [file join [file dirname [info script]] group_slack.tcl]
set clock_tree_built 1
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
read_corner_libraries $platform $::env(CHECK_CORNER)
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_COMMITTED_SDC)

# Write the worst slack of each group
set figures [time_groups]
set channel [open $::env(CHECK_FIGURES) w]
puts $channel $figures
close $channel
puts "sdc_reference: $::env(CHECK_MODE) $::env(CHECK_CORNER) [dict size $figures] group figures written"
