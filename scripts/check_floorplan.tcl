# Floorplan and scan check

# The specification's floorplan and scan targets
set target_utilization 62.0
set placed_utilization_max 72.0
set target_aspect_ratio 1.4
set aspect_tolerance 0.01
set max_die_area 34000.0
set top_signal_layer M7
set power_only_layers {M8 M9}
set min_channel 6.0
set chain_count 16
set axi_chain 15
set chain_balance 4
set macro_orientations {R0 MY}

set passed 0
set failed 0

proc result {ok item detail} {
  if {$ok} {
    incr ::passed
    puts "check_floorplan: PASS $item: $detail"
  } else {
    incr ::failed
    puts "check_floorplan: FAIL $item: $detail"
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Read the flow's settings
set settings {}
set file [open $::env(CHECK_SETTINGS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*([A-Z_]+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
proc setting {name} {
  if {![dict exists $::settings $name]} {
    result 0 settings "$name is not set"
    return ""
  }
  return [dict get $::settings $name]
}

# Read the layout
set layout $::env(CHECK_DB)
puts "check_floorplan: reading $layout"
if {[file extension $layout] eq ".def"} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
    read_lef $platform/lef/$macro.lef
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Check the settings against the targets
result [expr {[setting CORE_UTILIZATION] == $target_utilization}] "settings utilization" \
  "CORE_UTILIZATION [setting CORE_UTILIZATION], target $target_utilization"
result [expr {[setting DIE_ASPECT_RATIO] == $target_aspect_ratio}] "settings aspect ratio" \
  "DIE_ASPECT_RATIO [setting DIE_ASPECT_RATIO], target $target_aspect_ratio"
result [expr {[setting MACRO_CHANNEL_MIN] >= $min_channel}] "settings channels" \
  "MACRO_CHANNEL_MIN [setting MACRO_CHANNEL_MIN], at least $min_channel"
result [expr {[setting SCAN_CHAINS] == $chain_count && [setting AXI_SCAN_CHAIN] == $axi_chain}] "settings chains" \
  "SCAN_CHAINS [setting SCAN_CHAINS], AXI_SCAN_CHAIN [setting AXI_SCAN_CHAIN]"
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set signal_layers_ok [expr {[setting MAX_ROUTING_LAYER] eq $top_signal_layer}]
foreach name {MIN_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER NORTH_PIN_LAYER SOUTH_PIN_LAYER WEST_PIN_LAYER} {
  set layer [$tech findLayer [setting $name]]
  if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
    set signal_layers_ok 0
  }
}
result $signal_layers_ok "settings routing layers" \
  "signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER], pins [setting NORTH_PIN_LAYER] [setting SOUTH_PIN_LAYER] [setting WEST_PIN_LAYER], at most $top_signal_layer"
result [expr {[lsearch -exact $power_only_layers [setting POWER_PIN_LAYER]] >= 0}] "settings power pins" \
  "POWER_PIN_LAYER [setting POWER_PIN_LAYER]"

# Check the outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set ratio [expr {$die_width / $die_height}]
result [expr {abs($ratio - $target_aspect_ratio) <= $aspect_tolerance * $target_aspect_ratio}] outline \
  [format "die %.3f x %.3f um, %.3f:1, long edges north and south" $die_width $die_height $ratio]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
result [expr {abs($core_width - [setting CORE_WIDTH]) < 0.001 && abs($core_height - [setting CORE_HEIGHT]) < 0.001}] "frozen outline" \
  [format "core %.3f x %.3f um, frozen at %s x %s um" $core_width $core_height [setting CORE_WIDTH] [setting CORE_HEIGHT]]
result [expr {$die_width * $die_height <= $max_die_area}] "die area" \
  [format "%.1f um2, at most %.0f um2" [expr {$die_width * $die_height}] $max_die_area]

# Measure utilization: cells, taps and macros over the core
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $used / $core_area}]
result [expr {$utilization >= $target_utilization - 1.0 && $utilization <= $placed_utilization_max}] utilization \
  [format "%.2f%% of %.0f um2, between %.0f%% and %.0f%%" $utilization $core_area [expr {$target_utilization - 1.0}] $placed_utilization_max]

# Check macro orientation, channels and pairs
set halo_x [setting MACRO_HALO_X]
set halo_y [setting MACRO_HALO_Y]
set bad_orientation {}
set blocked_channels {}
set unpaired {}
set unit_count {}
foreach macro $macros {
  set name [string map {\\ {}} [$macro getName]]
  set unit [lindex [split $name {/.}] 0]
  dict incr unit_count $unit
  set orientation [$macro getOrient]
  if {[lsearch -exact $macro_orientations $orientation] < 0} {
    lappend bad_orientation "$name $orientation"
    continue
  }
  set box [$macro getBBox]
  set x0 [microns [$box xMin]]
  set x1 [microns [$box xMax]]
  set y0 [microns [$box yMin]]
  set y1 [microns [$box yMax]]
  if {$orientation eq "R0"} {
    set channel [list [expr {$x0 - $min_channel}] $x0]
    set back $x1
  } else {
    set channel [list $x1 [expr {$x1 + $min_channel}]]
    set back $x0
  }
  set partner 0
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    set other_box [$other getBBox]
    set ox0 [microns [$other_box xMin]]
    set ox1 [microns [$other_box xMax]]
    set oy0 [microns [$other_box yMin]]
    set oy1 [microns [$other_box yMax]]
    if {$oy1 <= $y0 || $oy0 >= $y1} {
      continue
    }
    if {$ox1 > [lindex $channel 0] + 0.001 && $ox0 < [lindex $channel 1] - 0.001} {
      lappend blocked_channels $name
    }
    set other_back [expr {[$other getOrient] eq "R0" ? $ox1 : $ox0}]
    if {[$other getOrient] ne $orientation && abs($other_back - $back) < 0.1} {
      set partner 1
    }
  }
  if {!$partner} {
    lappend unpaired $unit
  }
}
result [expr {[llength $bad_orientation] == 0}] "macro orientation" \
  "[expr {[llength $macros] - [llength $bad_orientation]}] of [llength $macros] in R0 or MY [lrange $bad_orientation 0 2]"
result [expr {[llength $blocked_channels] == 0}] "macro channels" \
  "pin edges face at least $min_channel um of free channel [lrange $blocked_channels 0 2]"
set pairing_ok 1
foreach unit [lsort -unique $unpaired] {
  set singles [llength [lsearch -all -exact $unpaired $unit]]
  if {$singles > 1 || [dict get $unit_count $unit] % 2 == 0} {
    set pairing_ok 0
  }
}
result $pairing_ok "macro pairs" "back to back, unpaired only as the odd one of a unit: [lsort -unique $unpaired]"

# Check that no cell lies in a macro's keep-out
set keepouts {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keepouts [list [expr {[microns [$box xMin]] - $halo_x + 0.001}] [expr {[microns [$box yMin]] - $halo_y + 0.001}] \
    [expr {[microns [$box xMax]] + $halo_x - 0.001}] [expr {[microns [$box yMax]] + $halo_y - 0.001}]]
}
set intruders {}
foreach cell $cells {
  if {![$cell isPlaced]} {
    continue
  }
  set box [$cell getBBox]
  set x0 [microns [$box xMin]]
  set x1 [microns [$box xMax]]
  set y0 [microns [$box yMin]]
  set y1 [microns [$box yMax]]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x1 > $kx0 && $x0 < $kx1 && $y1 > $ky0 && $y0 < $ky1} {
      lappend intruders [$cell getName]
      break
    }
  }
}
result [expr {[llength $intruders] == 0}] keep-outs \
  "[llength $intruders] cells within $halo_x x $halo_y um of a macro [lrange $intruders 0 2]"

# Check pin sides, lanes and layers
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set lane_buses {fab_rd_data 256 fab_wr_data 256 fab_wr_be 32 ls_wr_data 256 ls_rd_data 256 ls_wr_be 32}
set wrong_side {}
set wrong_lane {}
set wrong_layer {}
set unplaced_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[lsearch -exact $power_only_layers [[$box getTechLayer] getName]] < 0} {
          lappend wrong_layer "[$bterm getName] [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced_pins $name
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  if {[$layer getRoutingLevel] > $top_level} {
    lappend wrong_layer "$name [$layer getName]"
  }
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set distances [list [expr {$die_height - $y}] north $y south $x west [expr {$die_width - $x}] east]
  set side [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  set base $name
  set index 0
  regexp {^(\w+)\[(\d+)\]$} $name -> base index
  if {[regexp {^(fab|snp)_} $base]} {
    set expected north
  } elseif {[regexp {^ls_} $base]} {
    set expected south
  } else {
    set expected west
  }
  if {$side ne $expected} {
    lappend wrong_side "$name $side"
    continue
  }
  if {[dict exists $lane_buses $base]} {
    set lane [expr {$index * 4 / [dict get $lane_buses $base]}]
    set from [expr {$core_x0 + $lane * $core_width / 4.0}]
    if {$x < $from || $x > $from + $core_width / 4.0} {
      lappend wrong_lane "$name lane $lane"
    }
  } elseif {$expected eq "west"} {
    set third [expr {int(3.0 * ($y - $core_y0) / $core_height)}]
    set wanted [expr {[regexp {^cmd_} $base] ? 2 : ([regexp {^s_axi_} $base] ? 0 : 1)}]
    if {$third != $wanted} {
      lappend wrong_lane "$name third $third"
    }
  }
}
result [expr {[llength $unplaced_pins] == 0}] "pins placed" "[llength $unplaced_pins] unplaced [lrange $unplaced_pins 0 2]"
result [expr {[llength $wrong_side] == 0}] "pin sides" \
  "fab_ and snp_ north, ls_ south, the rest west; [llength $wrong_side] wrong [lrange $wrong_side 0 2]"
result [expr {[llength $wrong_lane] == 0}] "pin lanes" \
  "lane buses over their lanes, west pins in their thirds; [llength $wrong_lane] wrong [lrange $wrong_lane 0 2]"

# Check that signals stay at or below the top signal layer
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      lappend wrong_layer "[$net getName] [[$shape getTechLayer] getName]"
      break
    }
  }
}
result [expr {[llength $wrong_layer] == 0}] "routing layers" \
  "signals on $top_signal_layer or below, supply pins on $power_only_layers; [llength $wrong_layer] wrong [lrange $wrong_layer 0 2]"

# Find the clock domain of a register by tracing its clock back to a clock mux
set domain_of_net {}
proc clock_domain {net} {
  if {$net eq "NULL"} {
    return none
  }
  if {[dict exists $::domain_of_net [$net getName]]} {
    return [dict get $::domain_of_net [$net getName]]
  }
  set domain none
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set name [string map {\\ {}} [$driver getName]]
    if {[string match u_core_clock_mux* $name]} {
      set domain core
    } elseif {[string match u_axi_clock_mux* $name]} {
      set domain axi
    } else {
      foreach pin {A CLK} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL"} {
          set domain [clock_domain [$input getNet]]
          break
        }
      }
    }
  }
  dict set ::domain_of_net [$net getName] $domain
  return $domain
}

# Collect the pins and ports that a net reaches, through buffers and inverters that repair may have added
proc downstream {net} {
  set pins {}
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lassign [downstream [[$inst findITerm Y] getNet]] more_pins more_ports
      set pins [concat $pins $more_pins]
      set ports [concat $ports $more_ports]
    } else {
      lappend pins $iterm
    }
  }
  return [list $pins $ports]
}

# Trace the scan chains from their inputs to their outputs
set registers {}
set plain_flops {}
foreach cell $cells {
  set master_name [[$cell getMaster] getName]
  if {[regexp {^SDF[HL]x} $master_name]} {
    dict set registers [$cell getName] 0
  } elseif {[regexp {^(DFF|ASYNC_DFF)} $master_name]} {
    lappend plain_flops [$cell getName]
  }
}
result [expr {[llength $plain_flops] == 0 && [dict size $registers] > 0}] "full scan" \
  "[dict size $registers] scan flops, [llength $plain_flops] plain flops [lrange $plain_flops 0 2]"

set chain_lengths {}
set chain_faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "chain $chain has no input"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set domains {}
  while {1} {
    lassign [downstream $net] pins ports
    set next ""
    foreach iterm $pins {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      if {[lsearch -exact $ports "scan_out\[$chain\]"] < 0} {
        lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
      }
      break
    }
    set name [$next getName]
    if {![dict exists $registers $name] || [dict get $registers $name]} {
      lappend chain_faults "chain $chain meets $name twice or off the scan flops"
      break
    }
    dict set registers $name [expr {$chain + 1}]
    incr length
    dict set domains [clock_domain [[$next findITerm CLK] getNet]] 1
    set net [[$next findITerm QN] getNet]
  }
  set wanted [expr {$chain == $axi_chain ? "axi" : "core"}]
  if {[dict keys $domains] ne [list $wanted]} {
    lappend chain_faults "chain $chain holds [dict keys $domains], not $wanted only"
  }
  lappend chain_lengths $length
}
set unchained 0
dict for {name chain} $registers {
  if {$chain == 0} {
    incr unchained
  }
}
result [expr {[llength $chain_faults] == 0 && $unchained == 0}] "scan chains" \
  "$chain_count chains of [join $chain_lengths { }] flops, $unchained unchained; [lrange $chain_faults 0 2]"
set core_lengths [lreplace $chain_lengths $axi_chain $axi_chain]
if {[llength $core_lengths] > 0} {
  set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
} else {
  set spread 0
}
result [expr {[llength $core_lengths] == $chain_count - 1 && $spread <= $chain_balance}] "chain balance" \
  "core chains differ by $spread flops, at most $chain_balance"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
