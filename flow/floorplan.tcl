# Floorplan

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Sum the cell area as it will be once the flops are swapped for scan flops
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    incr macro_count
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# Take the frozen outline and report the utilization it gives this netlist
# The core was sized once from the frozen netlist at the starting utilization and
# aspect ratio (see the plan, Die size). The late change keeps this outline.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set margin $::env(CORE_MARGIN)
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6 ||
    abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
  error "floorplan: core $core_width x $core_height um is off the placement grid"
}
set rows [expr {round($core_height / $row_height)}]
set taps [expr {$rows * (ceil($core_width / (2.0 * $::env(TAP_DISTANCE))) + 2)}]
set tap_area [expr {$taps * [master_area [[ord::get_db] findMaster $::env(TAP_CELL)]]}]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]
set start_utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2 (scan flops counted), taps %.1f um2, %d macros %.1f um2" \
  $cell_area $tap_area $macro_count $macro_area]
puts [format "floorplan: frozen core %.3f x %.3f um, die %.3f x %.3f um (%.3f:1, %.1f um2), starting utilization %.1f%%" \
  $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] \
  [expr {$die_width * $die_height}] $start_utilization]

# Stop where the netlist has outgrown the outline
if {$start_utilization > $::env(CORE_UTILIZATION) + 3.0} {
  error [format "floorplan: starting utilization %.1f%% is over %s%% by more than 3 points" \
    $start_utilization $::env(CORE_UTILIZATION)]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Find the macros by master and instance path
set read_buffer {}
set put_buffer {}
set list_macro ""
set outbound_macro ""
set command_queue {}
set proxy_queue {}
set atomic_unit {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set lane 0
  set bank 0
  set slice 0
  regexp {g_lane\[(\d+)\]} $name -> lane
  regexp {g_bank\[(\d+)\]} $name -> bank
  regexp {g_slice\[(\d+)\]} $name -> slice
  switch -regexp -- $name {
    {^u_read_buffer[./]}    { lappend read_buffer [list $lane $bank $inst] }
    {^u_put_buffer[./]}     { lappend put_buffer [list $lane $bank $inst] }
    {^u_list_unit[./]}      { set list_macro $inst }
    {^u_outbound_queue[./]} { set outbound_macro $inst }
    {^u_command_queue[./]}  { lappend command_queue [list $slice $inst] }
    {^u_proxy_queue[./]}    { lappend proxy_queue [list $slice $inst] }
    {^u_atomic_unit[./]}    { lappend atomic_unit [list $slice $inst] }
    default { error "floorplan: macro $name belongs to no unit of the plan" }
  }
}
set read_buffer [lsort -integer -index 0 [lsort -integer -index 1 $read_buffer]]
set put_buffer [lsort -integer -index 0 [lsort -integer -index 1 $put_buffer]]
set command_queue [lsort -integer -index 0 $command_queue]
set proxy_queue [lsort -integer -index 0 $proxy_queue]
set atomic_unit [lsort -integer -index 0 $atomic_unit]

# Place a macro with its lower left corner at x y
proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc macro_width {inst} {
  return [microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [microns [[$inst getMaster] getHeight]]
}

# Place two macros back to back, pins facing out to their channels
proc put_pair {west east x y} {
  put_macro $west $x $y R0
  put_macro $east [expr {$x + [macro_width $west]}] $y MY
}

# Place a unit's macros as pairs from x eastwards, an odd one last in R0
proc put_pairs {macros x y channel} {
  set insts {}
  foreach item $macros {
    lappend insts [lindex $item end]
  }
  for {set index 0} {$index + 1 < [llength $insts]} {incr index 2} {
    set west [lindex $insts $index]
    put_pair $west [lindex $insts [expr {$index + 1}]] $x $y
    set x [expr {$x + 2 * [macro_width $west] + $channel}]
  }
  if {$index < [llength $insts]} {
    put_macro [lindex $insts $index] $x $y R0
  }
}

set core_x [expr {$margin}]
set core_y [expr {$margin}]
set core_top [expr {$margin + $core_height}]
set core_right [expr {$margin + $core_width}]
set lane_width [expr {$core_width / 4.0}]

# Set the band heights from the macros
# The south band is as tall as the proxy queue, so the lower macro row sits on it and leaves no short rows.
set wide_width [macro_width [lindex $read_buffer 0 end]]
set wide_height [macro_height [lindex $read_buffer 0 end]]
set narrow_width [macro_width [lindex $proxy_queue 0 end]]
set narrow_height [macro_height [lindex $proxy_queue 0 end]]
set south_height [expr {ceil($narrow_height / $row_height) * $row_height}]
set lower_row_y [expr {$core_y + $south_height}]

# Stand each row a few M4 tracks above the one below
# Abutted rows left the lowest pins of the upper macros one track above the lower macros'
# M4 obstruction, too close for the wire that enters them.
set upper_row_y [expr {$lower_row_y + $wide_height + $::env(MACRO_ROW_GAP)}]
set north_y [expr {$upper_row_y + $wide_height + $::env(MACRO_ROW_GAP)}]

# Spread pairs evenly over a stretch of a row and return their x positions
proc spread_pairs {count from to width} {
  set channel [expr {($to - $from - $count * 2 * $width) / ($count + 1)}]
  if {$channel < $::env(MACRO_CHANNEL_MIN)} {
    error [format "floorplan: macro channels of %.2f um are under %.2f um" $channel $::env(MACRO_CHANNEL_MIN)]
  }
  puts [format "floorplan: %d pairs from %.2f to %.2f um, channels %.2f um" $count $from $to $channel]
  set positions {}
  for {set index 0} {$index < $count} {incr index} {
    lappend positions [expr {$from + $channel + $index * (2 * $width + $channel)}]
  }
  return $positions
}

# Place the read buffer in the upper row, its pairs in lane order
# With an odd bank count, the odd banks of lanes 0 and 1 (and of 2 and 3) stand back to back
# across the lane boundary, so that every macro keeps a partner and stays in its own lane.
set banks [expr {[llength $read_buffer] / 4}]
if {$banks < 2 || $banks > 4} {
  error "floorplan: $banks read-buffer banks a lane; the upper row holds two to four"
}
set lane_pairs {}
set odd_banks {}
foreach item $read_buffer {
  lassign $item lane bank inst
  if {$bank == $banks - 1 && $banks % 2 == 1} {
    dict lappend odd_banks [expr {$lane / 2}] $inst
  } else {
    dict lappend lane_pairs $lane $inst
  }
}
if {$banks % 2 == 0} {
  set stretches [list [list $core_x $core_right {0 1 2 3}]]
} else {
  set stretches {}
  set previous $core_x
  foreach {group lanes} {0 {0} 1 {1 2}} {
    set boundary [expr {$core_x + (2 * $group + 1) * $lane_width}]
    lassign [dict get $odd_banks $group] west east
    put_pair $west $east [expr {$boundary - $wide_width}] $upper_row_y
    lappend stretches [list $previous [expr {$boundary - $wide_width}] $lanes]
    set previous [expr {$boundary + $wide_width}]
  }
  lappend stretches [list $previous $core_right {3}]
}
foreach stretch $stretches {
  lassign $stretch from to lanes
  set pairs {}
  foreach lane $lanes {
    foreach {west east} [dict get $lane_pairs $lane] {
      lappend pairs [list $west $east]
    }
  }
  foreach pair $pairs x [spread_pairs [llength $pairs] $from $to $wide_width] {
    put_pair {*}$pair $x $upper_row_y
  }
}

# Place the lower row: each lane's put pair, then lane 0's with the list and outbound queues
set lane_x {}
set lower_pairs [list [list $list_macro $outbound_macro]]
foreach {west east} $put_buffer {
  lappend lower_pairs [list [lindex $west end] [lindex $east end]]
}
for {set lane 1} {$lane < 4} {incr lane} {
  set from [expr {$core_x + $lane * $lane_width}]
  set x [spread_pairs 1 $from [expr {$from + $lane_width}] $wide_width]
  put_pair {*}[lindex $lower_pairs [expr {$lane + 1}]] $x $lower_row_y
  lappend lane_x $x
}

# Spread lane 0's two pairs up to lane 1's pair
# Within lane 0 alone the three channels came to 6.6 um, and the router could not reach
# the register-file pins on both sides of the middle one.
set lane_0_x [spread_pairs 2 $core_x [lindex $lane_x 0] $wide_width]
put_pair {*}[lindex $lower_pairs 0] [lindex $lane_0_x 0] $lower_row_y
put_pair {*}[lindex $lower_pairs 1] [lindex $lane_0_x 1] $lower_row_y

# Place the command queue at the north-west and the atomic unit at the north-east, on the macro field
set channel [expr {2.0 * $::env(MACRO_CHANNEL_MIN)}]
set west_x [expr {$core_x + $channel}]
put_pairs $command_queue $west_x $north_y $channel
set atomic_pairs [expr {[llength $atomic_unit] / 2}]
set atomic_x [expr {$core_right - $atomic_pairs * (2 * $narrow_width + $channel)}]
put_pairs $atomic_unit $atomic_x $north_y $channel

# Place the proxy queue at the south-west
put_pairs $proxy_queue $west_x $core_y $channel

# Cut rows around the macros and add taps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)

# Place pins by side, the lane buses above and below their lanes
proc snap_to_track {layer_name value direction} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set dbu [$block getDbUnitsPerMicron]
  if {$direction eq "x"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set position [lsearch -integer -sorted -bisect $tracks [expr {round($value * $dbu)}]]
  return [expr {[lindex $tracks [expr {max(0, $position)}]] / double($dbu)}]
}

proc spread_pins {names edge layer from to} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / double($count)}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    switch $edge {
      north { set location [list [snap_to_track $layer $position x] $::die_height] }
      south { set location [list [snap_to_track $layer $position x] 0] }
      west  { set location [list 0 [snap_to_track $layer $position y]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set lane_buses {fab_rd_data fab_wr_data fab_wr_be ls_wr_data ls_rd_data ls_wr_be}
set bus_width {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> base index]} {
    if {![dict exists $bus_width $base] || [dict get $bus_width $base] <= $index} {
      dict set bus_width $base [expr {$index + 1}]
    }
  }
}
set lane_pins {}
set control_pins {north {} south {}}
set west_pins {upper {} middle {} lower {}}
foreach bterm [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
  set base $bterm
  set index 0
  regexp {^(\w+)\[(\d+)\]$} $bterm -> base index
  if {[lsearch -exact $lane_buses $base] >= 0} {
    set lane_bits [expr {[dict get $bus_width $base] / 4}]
    set edge [expr {[string match ls_* $base] ? "south" : "north"}]
    dict lappend lane_pins "$edge [expr {$index / $lane_bits}]" \
      [list [expr {double($index % $lane_bits) / $lane_bits}] $bterm]
  } elseif {[regexp {^(fab|snp)_} $base]} {
    dict lappend control_pins north $bterm
  } elseif {[regexp {^ls_} $base]} {
    dict lappend control_pins south $bterm
  } elseif {[regexp {^cmd_} $base]} {
    dict lappend west_pins upper $bterm
  } elseif {[regexp {^s_axi_} $base]} {
    dict lappend west_pins lower $bterm
  } else {
    dict lappend west_pins middle $bterm
  }
}

# Keep each edge's control pins in a strip at its centre, between lanes 1 and 2
set inset 0.5
foreach edge {north south} {
  set names [dict get $control_pins $edge]
  set half [expr {[llength $names] * $::env(CONTROL_PIN_PITCH) / 2.0}]
  set centre [expr {$core_x + $core_width / 2.0}]
  spread_pins $names $edge $::env([string toupper $edge]_PIN_LAYER) [expr {$centre - $half}] [expr {$centre + $half}]
  for {set lane 0} {$lane < 4} {incr lane} {
    set from [expr {$core_x + $lane * $lane_width + $inset}]
    set to [expr {$core_x + ($lane + 1) * $lane_width - $inset}]
    if {$lane == 1} {
      set to [expr {$centre - $half - $inset}]
    } elseif {$lane == 2} {
      set from [expr {$centre + $half + $inset}]
    }
    set ordered [lmap item [lsort -real -index 0 [lsort -dictionary -index 1 [dict get $lane_pins "$edge $lane"]]] {lindex $item 1}]
    spread_pins $ordered $edge $::env([string toupper $edge]_PIN_LAYER) $from $to
  }
}

# Split the west edge in thirds: command, then clocks, resets and test, then AXI4-Lite
set third [expr {$core_height / 3.0}]
spread_pins [dict get $west_pins upper] west $::env(WEST_PIN_LAYER) [expr {$core_y + 2 * $third + $inset}] [expr {$core_top - $inset}]
spread_pins [dict get $west_pins middle] west $::env(WEST_PIN_LAYER) [expr {$core_y + $third + $inset}] [expr {$core_y + 2 * $third - $inset}]
spread_pins [dict get $west_pins lower] west $::env(WEST_PIN_LAYER) [expr {$core_y + $inset}] [expr {$core_y + $third - $inset}]

# Swap the flops for scan flops
swap_scan_flops

# Report what the floorplan holds
set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [master_area [$inst getMaster]]}]
}
puts [format "floorplan: utilization %.2f%% with scan flops, taps and macros" \
  [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

write_stage
