# Late change on the routed base database

set corners {SS FF}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] report.tcl]
set stage_dir $::env(STAGE_DIR)

# Note where every cell of the base stands and what it is
set base_cells {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Take the fill out and start the incremental global route
remove_fillers
global_route -start_incremental

# Procedures that the patch calls
set added {}
set added_flops {}
set touched_nets {}
set removed {}

proc eco_add_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name is neither in the database nor made by the patch"
  }
  return $net
}

proc eco_add_cell {name master pins} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cell $name of $master could not be made"
  }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [eco_net $net]
    lappend ::touched_nets $net
  }
  lappend ::added $inst
  return $inst
}

# A new register is made as the scan twin of its flop
proc eco_add_flop {name master pins} {
  set twin [scan_twin [[ord::get_db] findMaster $master]]
  if {$twin eq ""} {
    error "eco: flop $name of $master has no scan twin"
  }
  set inst [eco_add_cell $name [$twin getName] $pins]
  lappend ::added_flops $inst
  return $inst
}

proc eco_connect {name pin net} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: cell $name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend ::touched_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect [eco_net $net]
  lappend ::touched_nets $net
}

proc eco_remove_cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: cell $name is not in the database"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend ::touched_nets [[$iterm getNet] getName]
    }
  }
  lappend ::removed $name
  odb::dbInst_destroy $inst
}

# Apply the patch
source $::env(ECO_PATCH)
puts "eco: [llength $added] cells added, [llength $added_flops] of them flops, [llength $removed] cells removed"

# Give the new gates the fastest threshold voltage
# The patch's gates lie on paths that the base closed without them: the window snoop
# stands between the line compare and every use of the snoop, and the window's close
# after the conditional put's decision. So they start as SLVT cells of the size that
# synthesis chose, and the repair sizes them from there. The new flops keep the base
# flops' flavour, for which the clock tree and hold margins were made.
set swapped 0
foreach inst $added {
  if {[lsearch -exact $added_flops $inst] >= 0} {
    continue
  }
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_[RL]$} $name {_ASAP7_75t_SL} fast] && $fast ne $name} {
    set master [[ord::get_db] findMaster $fast]
    if {$master eq "NULL"} {
      error "eco: $name has no SLVT twin $fast"
    }
    $inst swapMaster $master
    incr swapped
  }
}
puts "eco: $swapped new gates given SLVT"

# Size the new flops for their loads
# A new flop's output reaches every use of its bit in the new logic, up to a dozen pins,
# and the flop stands on an existing clock leaf, apart from some of its loads: with the
# x1 drive of the base flops that took 170 to 190 ps at the slow corner. Every new flop
# takes the strongest scan flop of its flavour, since the repair sizes no flop.
set upsized 0
foreach inst $added_flops {
  set name [[$inst getMaster] getName]
  if {[regsub {^(SDF[HL])x[123]_} $name {\1x4_} strong]} {
    set master [[ord::get_db] findMaster $strong]
    if {$master eq "NULL"} {
      error "eco: $name has no x4 twin $strong"
    }
    $inst swapMaster $master
    incr upsized
  }
}
puts "eco: $upsized new flops given x4 drive"

# Drop nets that the removed cells left without pins
set dropped 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dropped
  }
}
puts "eco: $dropped nets left without pins removed"

# Put each new cell at the centre of the cells it connects to
# New cells then stand beside the atomic-line register files and the snoop registers that they
# serve. Cells that reach only other new cells are placed in a second pass.
proc connected_centre {inst placed} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} {
        continue
      }
      lassign [$neighbour getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set placed $base_cells
set waiting $added
for {set pass 0} {$pass < 4 && [llength $waiting] > 0} {incr pass} {
  set next {}
  foreach inst $waiting {
    set centre [connected_centre $inst $placed]
    if {$centre eq ""} {
      lappend next $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  set waiting $next
}
if {[llength $waiting] > 0} {
  error "eco: [llength $waiting] new cells reach no placed cell, such as [[lindex $waiting 0] getName]"
}


# Join each new flop to the clock leaf of the nearest register of its clock
# The patch hangs a new flop on the root of its clock, as the synthesized netlist has it.
# It is moved to the leaf of the nearest register that the same root clocks through buffers
# alone, so the tree is not changed and no clock gate stands in front of the new flop.
proc nearest_registers {inst clock count} {
  lassign [$inst getLocation] x y
  set candidates {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$register eq $inst || [[$register getMaster] isBlock] || [lsearch -exact $::added_flops $register] >= 0} {
      continue
    }
    lassign [$register getLocation] rx ry
    lappend candidates [list [expr {abs($rx - $x) + abs($ry - $y)}] $register]
  }
  return [lmap item [lrange [lsort -integer -index 0 $candidates] 0 [expr {$count - 1}]] {lindex $item 1}]
}

# Follow a clock net up through the tree's buffers to the net that feeds them
# A leaf behind a clock gate ends at the gate's output, not at the root.
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc chain_successor {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_scan_flop $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return ""
}

# Find the scan output that a flop's chain ends at
proc chain_output {flop} {
  set last $flop
  while {[set next [chain_successor $last]] ne ""} {
    set last [$next getInst]
  }
  set nets [list [[$last findITerm QN] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Spread the new flops over the chains, one a chain while chains remain
# The chains then stay within one flop of each other's length.
set chain_load {}
set chain_limit [expr {([llength $added_flops] + $::env(SCAN_CHAINS) - 2) / ($::env(SCAN_CHAINS) - 1)}]
foreach flop $added_flops {
  set clock_iterm [$flop findITerm CLK]
  if {[$clock_iterm getNet] eq "NULL"} {
    error "eco: the patch left the clock of [$flop getName] open"
  }
  set clocks [get_property [sta::db_to_sta_pin $clock_iterm] clocks]
  if {[llength $clocks] != 1} {
    error "eco: [$flop getName] is on [llength $clocks] clocks"
  }
  set root [$clock_iterm getNet]
  set neighbour ""
  set fallback ""
  foreach candidate [nearest_registers $flop [get_name [lindex $clocks 0]] 2000] {
    if {![is_scan_flop [$candidate getMaster]] || [tree_root [[$candidate findITerm CLK] getNet]] ne $root
        || [chain_successor $candidate] eq ""} {
      continue
    }
    if {$fallback eq ""} {
      set fallback $candidate
    }
    set chain [chain_output $candidate]
    if {![dict exists $chain_load $chain] || [dict get $chain_load $chain] < $chain_limit} {
      set neighbour $candidate
      break
    }
  }

  # A domain with one chain takes all its new flops there
  if {$neighbour eq ""} {
    set neighbour $fallback
  }
  if {$neighbour ne ""} {
    dict incr chain_load [chain_output $neighbour]
  }
  if {$neighbour eq ""} {
    error "eco: no register on an ungated leaf of [$root getName] near [$flop getName] is inside a chain"
  }
  set leaf [[$neighbour findITerm CLK] getNet]
  $clock_iterm disconnect
  $clock_iterm connect $leaf
  [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
  lappend touched_nets [[[$flop findITerm SE] getNet] getName]
  puts "eco: [$flop getName] clocked from [$leaf getName] beside [$neighbour getName]"

  # Insert the flop into the neighbour's chain, in front of the flop that follows it
  # Hold buffers may stand on the chain between the two, so the scan input after the
  # neighbour is found through buffers, and the new flop takes over that input's net.
  set successor [chain_successor $neighbour]
  set chain_net [$successor getNet]
  $successor disconnect
  $successor connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect $chain_net
  lappend touched_nets [$chain_net getName] [[[$flop findITerm QN] getNet] getName] [$leaf getName]
  puts "eco: [$flop getName] joins the chain to [chain_output $flop] after [$neighbour getName]"
}

# Legalize the new cells with every base cell locked
proc legalize_new_cells {base_cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $base_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
# Take the late new gates' inputs from ahead of the base's buffers
# The patch connects a new gate to a net of the base function that it needs, preferring the
# net named as in the eco netlist, and that can be the end of a chain of base buffers: on one
# ECO the fill path read a line's state through a buffer and two inverters, some 70 ps after
# the register. A new gate whose output lacks slack on estimated wires takes each input from
# the first net of its chain that carries the same value: up through buffers, and through
# pairs of inverters. The drivers so loaded are looked at again before the repair.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc chain_input {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return ""
  }
  return [$input getNet]
}
proc chain_root {net} {
  while {[$net getSigType] ne "CLOCK"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^BUFx} $master]} {
      set up [chain_input $driver]
    } elseif {[regexp {^INVx} $master]} {
      set middle [chain_input $driver]
      if {$middle eq ""} {
        break
      }
      set first [net_driver $middle]
      if {$first eq "" || ![regexp {^INVx} [[$first getMaster] getName]]} {
        break
      }
      set up [chain_input $first]
    } else {
      break
    }
    if {$up eq "" || [$up getSigType] eq "CLOCK"} {
      break
    }
    set net $up
  }
  return $net
}
estimate_parasitics -placement
set bypassed 0
foreach inst $added {
  if {[lsearch -exact $added_flops $inst] >= 0} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"
      || [get_property [sta::db_to_sta_pin $output] slack_max] >= 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
      continue
    }
    set net [$iterm getNet]
    set root [chain_root $net]
    if {$root ne $net} {
      $iterm disconnect
      $iterm connect $root
      lappend touched_nets [$net getName] [$root getName]
      incr bypassed
    }
  }
}
puts "eco: $bypassed inputs of late new gates taken from ahead of base buffer chains"

legalize_new_cells $base_cells
check_placement -verbose

# Route the changed nets again
proc reroute {nets} {
  set block [ord::get_db_block]
  set rerouted 0
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  global_route -end_incremental -congestion_report_file $::stage_dir/congestion.rpt
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_time_limit $::env(ROUTE_TIME_LIMIT) -output_drc $::stage_dir/drc.rpt -verbose 1
  return $rerouted
}
set rerouted [reroute $touched_nets]
puts "eco: $rerouted nets routed again after the patch"

# Repair setup and hold on the extracted wires
# Only new and resized cells move, as in the base revision's last repair.
set_via_resistance
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/patched.spef
add_shift_mode
read_spef $stage_dir/patched.spef
report_stage_timing eco_patched
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Give the drivers that the patch's loads slowed a stronger cell
# A base driver of a changed net now charges the new loads too. Where its output's slew
# at the slow corner passes 100 ps, some three to four times that of the nets around it
# on these paths, every path through it slows, and the repair sizes no flop. Such a
# driver on a path within the repair's margin takes the next stronger cell of its
# function and flavour (a flop the x4 one); a base cell counts as resized.
proc stronger_master {master} {
  if {![regexp {^(.*)x([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> function drive fast suffix]} {
    return NULL
  }
  # A flop takes the strongest of its kind at once, since none is stronger than x4
  set sizes {2 3 4 5 6 8 10 12 16}
  if {[is_register $master]} {
    set sizes {4}
  }
  foreach size $sizes {
    if {$size <= $drive} {
      continue
    }
    foreach ending [list $fast "" f] {
      set stronger [[ord::get_db] findMaster ${function}x${size}${ending}_$suffix]
      if {$stronger ne "NULL"} {
        return $stronger
      }
    }
  }
  return NULL
}
proc strengthen_slow_drivers {when} {
  set block [ord::get_db_block]
  set strengthened 0
  # A cell that took another size loads its own drivers differently, so the nets into the
  # cells that changed size count as changed nets here too
  set nets $::touched_nets
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::masters $name] && [dict get $::masters $name] ne [[$inst getMaster] getName]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [[$iterm getNet] getName]
        }
      }
    }
  }
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      # The database escapes the hierarchy and brackets of flattened names; the timer
      # takes them plain, with brackets escaped for its pattern
      set plain [string map {"\\" ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
      set pin [get_pins -quiet [string map {"[" "\\[" "]" "\\]"} $plain]]
      if {[llength $pin] != 1} {
        error "eco: the timer has no pin $plain"
      }
      if {[get_property $pin slew_max] <= 100 || [get_property $pin slack_max] >= $::env(ROUTE_SETUP_MARGIN)} {
        continue
      }
      set stronger [stronger_master [$inst getMaster]]
      if {$stronger ne "NULL"} {
        puts [format "eco: %s (%s) drives a changed net at %.0f ps; %s takes its place" $plain \
          [[$inst getMaster] getName] [get_property $pin slew_max] [$stronger getName]]
        # The repair's bars on base cells do not hold for this step
        set barred [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $stronger
        $inst setDoNotTouch $barred
        incr strengthened
      }
    }
  }
  puts "eco: $strengthened drivers of changed nets given a stronger cell $when"
}
strengthen_slow_drivers "before the repair"

# Keep the repair to the patch
# The repair sizes the new cells alone, and gives them other threshold voltages, but adds
# no buffer and resizes no base cell, so that it adds nothing to the counts against the
# limits. Base cells and the nets the patch left alone are not touched; a base path whose
# slack moved by extraction alone is then left for the report.
set open_cells {}
foreach inst $added {
  dict set open_cells [$inst getName] 1
}
set open_nets [lsort -unique $touched_nets]
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name] && ![dict exists $open_cells $name]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [lsearch -sorted -exact $open_nets [$net getName]] < 0} {
    $net setDoNotTouch 1
  }
}
puts "eco: repair may size [dict size $open_cells] new cells on [llength $open_nets] changed nets, $kept base cells kept"

# Cell area counts for little in a change of some hundred cells on a core with room,
# so the repair may spend area to gain time. It aims at the margin of the base's route
# repair, because with the final repair's smaller margin it stopped short of the new
# cells' sizes that the paths need.
set_opt_config -area_per_period 30
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -sequence size,vt_swap

# Then size the base cells on the changed nets too
# The patch loads base nets that the base sized for fewer pins, and its cuts feed base
# cells from new drivers, so a path can need a base cell of another size. Each one
# counts as resized against the limit; buffers are still not added.
set opened 0
foreach name $open_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch] && ![is_register [$inst getMaster]]} {
      $inst setDoNotTouch 0
      incr opened
    }
  }
}
puts "eco: repair may also size $opened base cells on the changed nets"
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -sequence size,vt_swap

# Then size the base cells that the worst paths share
# The patch's late paths run on through base logic that its nets do not reach, such as a
# fill path's twelve base gates from the line compare to the tracker entries' clock-gate
# enables. Base gates whose output slack lies within 10 ps of the worst may be sized too;
# each counts as resized, and the give-back below returns those the timing does not need.
set worst [worst_slack -max]
set trunk 0
if {$worst < 0} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isDoNotTouch] || [$master isBlock] || [is_register $master] || [$inst isFixed]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
        set output $iterm
      }
    }
    if {$output eq ""} {
      continue
    }
    if {[get_property [sta::db_to_sta_pin $output] slack_max] <= $worst + 10.0} {
      $inst setDoNotTouch 0
      incr trunk
    }
  }
  puts "eco: repair may also size $trunk base cells on the paths within 10 ps of the worst ([format %.1f $worst] ps)"
  repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -sequence size,vt_swap
}

# The new gates stay SLVT
# Sizing may give a new gate a slower flavour where its path had slack when the repair
# looked at it, and then a later move used that slack. The paths through new gates are
# the late ones, so each new gate takes the SLVT flavour again at the size chosen.
set reswapped 0
foreach inst $added {
  if {[lsearch -exact $added_flops $inst] >= 0} {
    continue
  }
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_[RL]$} $name {_ASAP7_75t_SL} fast] && $fast ne $name} {
    $inst swapMaster [[ord::get_db] findMaster $fast]
    incr reswapped
  }
}
puts "eco: $reswapped new gates given SLVT again after the setup repair"

# Sizing a driver's loads loads it more, so the drivers are looked at again, and the
# repair sizes once more for what they changed
strengthen_slow_drivers "after the repair"
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -sequence size,vt_swap

# Pad hold only where a path lies inside the hold margin
# With every hold slack above the margin the repair still padded endpoints that it judged
# narrow for coupling and variation (6 buffers on one ECO), each of them counted as added.
set hold_worst [worst_slack -min]
if {$hold_worst < $::env(REPAIR_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN)
} else {
  puts [format "eco: hold slack %.1f ps in every mode and corner is above the %s ps margin, no hold repair" \
    $hold_worst $::env(REPAIR_HOLD_MARGIN)]
}

# Give back the resizes of base cells that the timing does not need
# Each resized base cell counts against the limit, and the repair also changed some base
# cells to a slower flavour or a smaller size on paths with slack. Each one in turn takes
# its base cell again, and keeps it where neither the worst nor the total negative setup
# slack, nor the worst hold slack, gets worse.
proc slack_state {} {
  return [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}
set given_back 0
set state [slack_state]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    continue
  }
  set base_master [lindex [dict get $base_cells $name] 0]
  set master [$inst getMaster]
  if {[$master getName] eq $base_master} {
    continue
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $base_master]
  set trial [slack_state]
  if {[lindex $trial 0] >= [lindex $state 0] - 0.05 && [lindex $trial 1] >= [lindex $state 1] - 0.05
      && [lindex $trial 2] >= min([lindex $state 2], $::env(REPAIR_HOLD_MARGIN))} {
    set state $trial
    incr given_back
  } else {
    $inst swapMaster $master
  }
  $inst setDoNotTouch $kept
}
puts [format "eco: %d base cells given back their base cell, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  $given_back {*}$state]

# Give back more while the change is over its limit and setup still holds
# Past the limit of 250 cells added or resized, a resize whose return leaves setup met
# (WNS at least 0, no negative slack) and hold as before is returned too.
proc change_count {base_cells} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name] || [lindex [dict get $base_cells $name] 0] ne [[$inst getMaster] getName]} {
      incr count
    }
  }
  return $count
}
set change [change_count $base_cells]
set over_limit_back 0
if {$change > 250 && [lindex $state 0] >= 0} {
  foreach inst [$block getInsts] {
    if {$change <= 250} {
      break
    }
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
      continue
    }
    set base_master [lindex [dict get $base_cells $name] 0]
    set master [$inst getMaster]
    if {[$master getName] eq $base_master} {
      continue
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $base_master]
    set trial [slack_state]
    if {[lindex $trial 0] >= 0 && [lindex $trial 1] >= 0
        && [lindex $trial 2] >= min([lindex $state 2], $::env(REPAIR_HOLD_MARGIN))} {
      set state $trial
      incr over_limit_back
      incr change -1
    } else {
      $inst swapMaster $master
    }
    $inst setDoNotTouch $kept
  }
  puts [format "eco: %d more base cells given back over the limit, %d added or resized, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    $over_limit_back $change {*}$state]
}

# Repair slew and capacitance on the changed nets, the scan enable included
# The new flops' scan enable joins an existing net, which the modes hold constant.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set repaired_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend repaired_nets [[$iterm getNet] getName]
    }
  }
}
legalize_new_cells $base_cells
set rerouted [expr {$rerouted + [reroute $repaired_nets]}]

# Count the change against the base
set cells_added 0
set cells_resized 0
set cells_moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $base_cells $name]} {
    incr cells_added
    continue
  }
  lassign [dict get $base_cells $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    incr cells_resized
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr cells_moved
  }
}
set cells_removed [expr {[dict size $base_cells] - ([llength [$block getInsts]] - $cells_added)}]
puts [format "eco: cells added %d, resized %d (added and resized %d, limit 250), moved %d (limit 250), removed %d, nets routed again %d" \
  $cells_added $cells_resized [expr {$cells_added + $cells_resized}] $cells_moved $cells_removed $rerouted]

write_stage
report_stage_cells eco
