# Stage reports

# Print setup and hold slack at each corner, and write the worst paths
proc report_stage_timing {stage} {
  set report $::env(STAGE_DIR)/timing.rpt
  if {[info exists ::env(TIMING_REPORT)]} {
    set report $::env(TIMING_REPORT)
  }
  file delete $report
  foreach scene [lmap item [get_scenes] {get_name $item}] {
    foreach {check delay} {setup max hold min} {
      report_checks -path_delay $delay -scenes $scene -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
      puts [format "%s: %s %s WNS %.1f ps, TNS %.1f ps" $stage $check $scene \
        [worst_slack -$delay -scene $scene] [total_negative_slack -$delay -scene $scene]]
    }
  }
}

# Print cell count, utilization and SLVT share, fill and taps left out of the count
proc report_stage_cells {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set used 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name]} {
      continue
    }
    set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock] || [string match TAPCELL* $name]} {
      continue
    }
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  puts [format "%s: %d cells, utilization %.2f%%, SLVT %.1f%%" $stage $cells \
    [expr {100.0 * $used / $core_area}] [expr {100.0 * $slvt / $cells}]]
}
