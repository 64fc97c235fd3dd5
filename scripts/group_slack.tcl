# Path group slack

# Read the libraries of one corner
# The register files have only a typical view, which every corner reads.
proc read_corner_libraries {platform corner} {
  set libraries $platform/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [lindex [lsort [glob $libraries/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
    read_liberty $libraries/$macro.lib
  }
}

# Take the worst slack of each check and path group from a path report
# With a mode named, paths of other modes are skipped.
proc worst_by_group {report {wanted_mode ""}} {
  set worst {}
  foreach block [lrange [split [string map [list "Startpoint:" \x01] $report] \x01] 1 end] {
    if {![regexp {Path Group: (\S+)} $block -> group] || ![regexp {Path Type: (max|min)} $block -> type] ||
        ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $block -> slack]} {
      continue
    }
    if {$wanted_mode ne "" && (![regexp {Mode: (\S+)} $block -> mode] || $mode ne $wanted_mode)} {
      continue
    }
    set key [list [expr {$type eq "max" ? "setup" : "hold"}] $group]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
  }
  return $worst
}

# Time the loaded design and give the worst slack of each check and path group
proc time_groups {} {
  set report ""
  foreach delay {max min} {
    with_output_to_variable paths [list report_checks -path_delay $delay -group_path_count 1 -digits 1]
    append report $paths
  }
  return [worst_by_group $report]
}
