# Cone resynthesis (gatesyn)

set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set threads [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 1}]
set_thread_count $threads

# Read the RVT and LVT cells
# A cone without a clock is built for area; the layout ECO gives the new gates their
# threshold voltage.
foreach vt {RVT LVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        if {[llength $found] != 1} { error "cone: expected one $group $vt SS library, found [llength $found]" }
        read_liberty $found
    }
}

# Bar the cells that the layout bars
set_dont_use $env(CONE_DONT_USE)

# Build the cone
read_rtl -top $env(CONE_TOP) $env(CONE_VERILOG)
synthesize -goal area -effort high
write_netlist $env(CONE_NETLIST)
report_cell_usage
