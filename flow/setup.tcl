# Block setup

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)

# Read technology, cells and register files
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}

# Read the corners that the stage times, the slow one unless it names more
# The register files have only a typical view, which every corner reads. The kit holds two
# fast RVT files of the simple cells, and the older one matches the other groups.
if {![info exists corners]} {
  set corners SS
}
define_corners {*}$corners
foreach corner $corners {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
      read_liberty -corner $corner [lindex $files 0]
    }
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# Read the design
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
}
read_sdc $::env(SDC_FUNC)

# Set wire parasitics
# Clock nets are estimated on M5, which the tree uses, instead of the kit's averaged clock value.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $::env(DONT_USE_CELLS)

# Keep signals off M8 and M9 once there are tracks
if {[info exists ::env(INPUT_DB)]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the scan shift mode beside the functional one, at every corner of the session
proc add_shift_mode {} {
  set_mode func
  read_sdc $::env(SDC_FUNC)
  read_sdc -mode shift $::env(SDC_SHIFT)
  foreach corner $::corners {
    set libraries {}
    foreach library [get_libs *] {
      set name [get_name $library]
      if {[string match *_${corner}_* $name] || [string match fakeregfile_* $name]} {
        lappend libraries $name
      }
    }
    define_scene shift_$corner -mode shift -liberty $libraries
  }

  # Read the shift constraints again now that the mode has scenes
  # The port budgets count from the mean scan_clk arrival, which a mode without scenes cannot
  # measure, so the first reading leaves every port on the ideal clock edge.
  set_mode shift
  read_sdc -mode shift $::env(SDC_SHIFT)
  set_mode func
}

# Write a stage's database and DEF
proc write_stage {} {
  set directory $::env(STAGE_DIR)
  write_db $directory/$::env(DESIGN_NAME).odb
  write_def $directory/$::env(DESIGN_NAME).def
  write_verilog $directory/$::env(DESIGN_NAME).v
}

# Give the cut layers the kit's via resistance before extraction
# The technology LEF leaves them at zero, and the kit states them only for estimates, in
# kilohms. Without them every via of a path was free in the extracted delays.
proc set_via_resistance {} {
  set rc_file [open $::platform/setRC.tcl]
  foreach line [split [read $rc_file] "\n"] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    }
  }
  close $rc_file
}
