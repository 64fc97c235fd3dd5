# Timing of the synthesized netlist

set netlist $env(TIMING_NETLIST)
set sdc $env(TIMING_SDC)
set report $env(TIMING_REPORT)
set platform $env(FLOW_HOME)/platforms/asap7

# Read the slow-corner libraries
# Standard cells come first, since they set the units; the register files follow.
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Link the netlist and read the mode's constraints
read_verilog $netlist
link_design mfc
read_sdc $sdc
puts "timing: $netlist with $sdc"

# Write the summary and the worst paths
set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]
set total_setup [total_negative_slack -max]
puts "timing: setup WNS [format %.1f $worst_setup] ps, TNS [format %.1f $total_setup] ps, hold WNS [format %.1f $worst_hold] ps"

set channel [open $report w]
puts $channel "netlist $netlist"
puts $channel "constraints $sdc"
puts $channel [format "setup_wns_ps %.1f" $worst_setup]
puts $channel [format "setup_tns_ps %.1f" $total_setup]
puts $channel [format "hold_wns_ps %.1f" $worst_hold]
close $channel

report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report
report_clock_properties >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
