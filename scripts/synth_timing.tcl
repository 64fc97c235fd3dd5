# Timing of the synthesized netlist

set netlist $env(TIMING_NETLIST)
set sdc $env(TIMING_SDC)
set report $env(TIMING_REPORT)
set platform $env(FLOW_HOME)/platforms/asap7

# Read the layout views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach suffix {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
    read_lef $platform/lef/$macro.lef
}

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

proc summary {channel label} {
    set line [format "%-10s setup WNS %8.1f ps, TNS %12.1f ps, hold WNS %7.1f ps" \
        $label [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
    puts "timing: $line"
    puts $channel $line
}

set channel [open $report w]
puts $channel "netlist $netlist"
puts $channel "constraints $sdc"
summary $channel netlist

# Buffer the nets that synthesis leaves to layout
# Clocks stay ideal and wires have no load, so these figures rank paths and do not
# predict the placed design.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
repair_design
summary $channel buffered

# Count failing register inputs by unit
set failing {}
set worst {}
foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack >= 0} continue
    set unit [lindex [split [get_full_name $pin] /] 0]
    dict incr failing $unit
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
        dict set worst $unit $slack
    }
}
puts $channel "\nfailing register inputs by unit, after buffering"
dict for {unit count} $failing {
    puts $channel [format "%-28s %6d  worst %7.1f ps" $unit $count [dict get $worst $unit]]
}
close $channel

report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report
report_clock_properties >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -digits 1 >> $report
