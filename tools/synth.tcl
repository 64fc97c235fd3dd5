# mfc synthesis (gatesyn)

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top mfc
set out_dir [setting SYNTH_OUT build/synth]
set line_trackers [setting LINE_TRACKERS {}]
set threads [setting SYNTH_THREADS 3]
file mkdir $out_dir
set_thread_count $threads
puts "synth: $top, LINE_TRACKERS=[expr {$line_trackers eq "" ? "as in the RTL" : $line_trackers}], $threads threads, results in $out_dir"

# Read the slow-corner libraries
# A standard-cell library comes first because it sets the units (ps, fF); the register
# files are in ns and pF and go last. RVT holds the kit cells that the clock wrappers
# instantiate. SLVT is priced by its leakage, so it goes only where a path needs it;
# its share is counted at the end against the specification's 25%.
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set vts [setting SYNTH_VTS {RVT LVT SLVT}]
foreach vt $vts {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        if {[llength $found] != 1} { error "synth: expected one $group $vt SS library, found [llength $found]" }
        read_liberty $found
    }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
    read_liberty $lib_dir/$macro.lib
}
puts "synth: read [llength $vts] flavours ($vts) and 3 register-file views"

# Read the layout views for wire estimates
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach suffix {R L SL} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
    read_lef -library $platform/lef/$macro.lef
}

# Bar cells the layout can't use
# The platform bars the x1p and xp sizes. Flops without a scan twin (the Q-output x4
# sizes, the set/reset flop), negative-edge flops and latches are barred so that the scan
# swap finds an SDFH for every register; scan flops themselves come in only at layout.
set_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_*
    DFFLQx4_*
    DFFLQN*
    DFFASRHQN*
    DHL*
    DLL*
    SDF*
}

# Read the RTL
# Names of flattened modules are joined with '/', so that the constraints and the
# floorplan can name a leaf pin such as u_axi_clock_mux/u_mux/Y.
set_flatten_separator /
set sources [list rtl/mfc_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
    if {$file ni $sources} { lappend sources $file }
}
set parameters {}
if {$line_trackers ne ""} { lappend parameters -parameter LINE_TRACKERS=$line_trackers }
read_rtl -top $top {*}$parameters {*}$sources
puts "synth: [llength $sources] RTL files"

# Keep registers as written
# Equivalence and the scan flow pair registers by name, so no register is merged,
# dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep every register-file macro
# A queue slice whose read data holds only reserved command bits is read by nothing,
# and would otherwise be removed with the registers that write it.
set_design_rules -keep_macros

# Read the functional constraints
read_sdc -read_dir /opt/signoff constraints/mfc_func.sdc

# Keep the instantiated kit cells
# Clock gates and clock-mux cells are placed by hand in their wrappers; an always-on
# gate would otherwise be removed.
set kit_cells {}
foreach cell [get_cells -hierarchical *] {
    if {[string match *_ASAP7_75t_* [get_property $cell ref_name]]} { lappend kit_cells $cell }
}
set_dont_touch $kit_cells
puts "synth: [llength $kit_cells] instantiated kit cells kept"

# Synthesize
puts "synth: synthesizing"
synthesize -stages $out_dir/stages

# Write the netlist
write_netlist $out_dir/$top.v
puts "synth: wrote $out_dir/$top.v"

# Write the reports
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv

# Count cells by kind and flavour
set kinds {total 0 flops 0 clock_gates 0 macros 0 buffers 0 inverters 0 logic 0 SLVT 0 LVT 0 RVT 0}
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    dict incr kinds total
    if {[string match fakeregfile_* $name]} {
        dict incr kinds macros
        set macro_area [expr {$macro_area + $cell_area}]
        continue
    }
    set area [expr {$area + $cell_area}]
    switch -glob $name {
        DFF* - SDF* { dict incr kinds flops }
        ICG* { dict incr kinds clock_gates }
        BUF* - HB* { dict incr kinds buffers }
        INV* { dict incr kinds inverters }
        default { dict incr kinds logic }
    }
    switch -glob $name {
        *_ASAP7_75t_SL { dict incr kinds SLVT }
        *_ASAP7_75t_L { dict incr kinds LVT }
        *_ASAP7_75t_R { dict incr kinds RVT }
    }
}
set standard [expr {[dict get $kinds total] - [dict get $kinds macros]}]
set counts [open $out_dir/cell_counts.txt w]
puts $counts "LINE_TRACKERS [expr {$line_trackers eq "" ? "RTL" : $line_trackers}]"
dict for {kind count} $kinds {
    puts $counts [format "%-12s %7d" $kind $count]
}
puts $counts [format "%-12s %7.1f %%" slvt_share [expr {$standard ? 100.0 * [dict get $kinds SLVT] / $standard : 0.0}]]
puts $counts [format "%-12s %9.1f um2" cell_area $area]
puts $counts [format "%-12s %9.1f um2" macro_area $macro_area]
close $counts
puts "synth: [dict get $kinds total] cells ($standard standard cells, [dict get $kinds flops] flops), [format %.1f $area] um2 of standard cells"
