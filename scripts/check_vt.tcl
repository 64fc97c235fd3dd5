#!/usr/bin/env tclsh
# Threshold-voltage share check

# Read the arguments
if {[llength $argv] < 1 || [llength $argv] > 2} {
    puts stderr "usage: check_vt.tcl LAYOUT.def \[MAX_SLVT_PERCENT\]"
    exit 2
}
set def_file [lindex $argv 0]
set max_percent [expr {[llength $argv] == 2 ? [lindex $argv 1] : 25.0}]
if {![file readable $def_file]} {
    puts "FAIL vt: cannot read $def_file"
    exit 1
}

# Count standard cells by flavour
# Taps, fill and decap are physical cells and are not counted as logic.
set counts [dict create L 0 R 0 SL 0]
set in_components 0
set channel [open $def_file r]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*COMPONENTS\s+\d+} $line]} {
        set in_components 1
        continue
    }
    if {$in_components && [regexp {^\s*END\s+COMPONENTS} $line]} {
        set in_components 0
        break
    }
    if {!$in_components} {
        continue
    }
    if {![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|FILLERxp5|DECAP)} $master]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        dict incr counts $flavour
    }
}
close $channel

# Judge the SLVT share
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
    puts "FAIL vt: no standard cells found in $def_file"
    exit 1
}
set percent [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "vt: %d cells, LVT %d, RVT %d, SLVT %d (%.2f%%, limit %.1f%%)" \
    $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] $percent $max_percent]
if {$percent > $max_percent} {
    puts "FAIL vt: SLVT share over the limit"
    exit 1
}
puts "PASS vt"
