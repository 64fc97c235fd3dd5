# Scan insertion

# Find the scan twin of a plain flop master, or return nothing
# The kit's DFFHQx4 has no twin, so synthesis must not use it.
proc scan_twin {master} {
  set name [$master getName]
  if {[regexp {^DFF([HL])QNx([123])_(ASAP7_75t_\w+)$} $name -> edge drive suffix]} {
    return [[ord::get_db] findMaster SDF${edge}x${drive}_$suffix]
  }
  return ""
}

proc is_scan_flop {master} {
  return [regexp {^SDF[HL]x} [$master getName]]
}

proc is_register {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]
}

# Replace every plain flop by its scan twin under the same name
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set left {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_register $master] || [is_scan_flop $master]} {
      continue
    }
    set twin [scan_twin $master]
    if {$twin eq ""} {
      lappend left [$inst getName]
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
  if {[llength $left] > 0} {
    puts "scan: [llength $left] flops have no scan twin, such as [lindex $left 0]"
  }
  return $swapped
}

# Order a chain's flops along a U inside its band, so that it starts and ends at the west edge
proc order_chain {flops} {
  set ys {}
  foreach flop $flops {
    lappend ys [lindex [$flop getLocation] 1]
  }
  set ys [lsort -integer $ys]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set outward {}
  set inward {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    if {$y >= $middle} {
      lappend outward [list $x $flop]
    } else {
      lappend inward [list $x $flop]
    }
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $outward] {
    lappend ordered [lindex $item 1]
  }
  foreach item [lsort -integer -decreasing -index 0 $inward] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

# Split flops into bands of equal count by height, one band a chain
proc split_into_chains {flops count} {
  set by_height {}
  foreach flop $flops {
    lappend by_height [list [lindex [$flop getLocation] 1] $flop]
  }
  set by_height [lsort -integer -decreasing -index 0 $by_height]
  set total [llength $by_height]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members {}
    foreach item [lrange $by_height $first $last] {
      lappend members [lindex $item 1]
    }
    lappend chains [order_chain $members]
  }
  return $chains
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Join one chain from its scan input port to its scan output port
proc connect_chain {block index flops buffer_master} {
  set previous [port_net $block "scan_in\[$index\]"]
  foreach flop $flops {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # Drive the scan output through a buffer in place of the RTL's tie
  set out_net [port_net $block "scan_out\[$index\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[driver_is_unused $driver]} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $flops end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc driver_is_unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Stitch the chains by location, the AXI domain on its own chain
proc stitch_scan_chains {chain_count axi_chain buffer_name} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $buffer_name]

  set axi_names {}
  foreach cell [all_registers -clock axi_clk -cells] {
    dict set axi_names [[sta::sta_to_db_inst $cell] getName] 1
  }
  set core_flops {}
  set axi_flops {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop [$inst getMaster]]} {
      continue
    }
    if {[dict exists $axi_names [$inst getName]]} {
      lappend axi_flops $inst
    } else {
      lappend core_flops $inst
    }
  }

  set core_chains [split_into_chains $core_flops [expr {$chain_count - 1}]]
  set chains [linsert $core_chains $axi_chain [order_chain $axi_flops]]
  for {set index 0} {$index < $chain_count} {incr index} {
    set flops [lindex $chains $index]
    connect_chain $block $index $flops $buffer_master
    puts [format "scan: chain %2d  %5d flops  %s" $index [llength $flops] \
      [expr {$index == $axi_chain ? "axi_clk" : "core_clk"}]]
  }
}

# Buffer scan_en as a two-level tree of clusters by location
proc build_scan_enable_tree {fanout buffer_name} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $buffer_name]
  set root [[$block findBTerm scan_en] getNet]

  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set leaves [cluster_loads $block $root $loads $fanout $buffer_master scan_en_leaf]
  set trunks [cluster_loads $block $root $leaves $fanout $buffer_master scan_en_trunk]
  puts "scan: scan_en drives [llength $loads] pins over [llength $leaves] leaf and [llength $trunks] trunk buffers"
}

# Group loads in strips by location, put a buffer at each group's centre, and move the group to it
proc cluster_loads {block root loads fanout buffer_master prefix} {
  set items {}
  foreach iterm $loads {
    lassign [iterm_location $iterm] x y
    lappend items [list $x $y $iterm]
  }
  set groups [expr {([llength $items] + $fanout - 1) / $fanout}]
  set strips [expr {max(1, int(sqrt($groups)))}]
  set per_strip [expr {([llength $items] + $strips - 1) / $strips}]
  set items [lsort -integer -index 1 $items]
  set buffers {}
  set serial 0
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members [lsort -integer -index 0 [lrange $items [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]]
    for {set first 0} {$first < [llength $members]} {incr first $fanout} {
      set group [lrange $members $first [expr {$first + $fanout - 1}]]
      set name ${prefix}_$serial
      incr serial
      set net [odb::dbNet_create $block ${name}_net]
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign $item x y iterm
        incr sum_x $x
        incr sum_y $y
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $net
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $root
      [$buffer findITerm Y] connect $net
      lappend buffers [$buffer findITerm A]
    }
  }
  return $buffers
}

proc iterm_location {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
