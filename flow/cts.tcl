# Clock tree

set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] report.tcl]

# Find the core clock root behind its mux
set clock_port_net [[$block findBTerm clk] getNet]
set core_mux [[lindex [$clock_port_net getITerms] 0] getInst]
set core_root [[$core_mux findITerm Y] getNet]

# Give each register file a clock buffer of its own beside its pins, on the core root
# The tree builder then times each register file behind its buffer as part of the register
# tree and balances it with the registers. Its two clock pins load a net like a hundred
# registers would. Left on the root as sinks, the register files got a tree of their own,
# clocked well ahead of the registers; hung on the built tree afterwards, their buffers loaded
# its branch nets, and whole branches came 40 to 60 ps behind the rest of the registers.
set buffer_master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
set serial 0
set macro_pins {}
foreach iterm [$core_root getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend macro_pins $inst $iterm
  }
}
dict for {inst iterms} $macro_pins {
  set pin_box [[lindex $iterms 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set buffer [odb::dbInst_create $block $buffer_master clock_macro_buffer_$serial]
  set net [odb::dbNet_create $block clock_macro_net_$serial]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $core_root
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }

  # Stand the buffer just outside the pin edge
  set macro_box [$inst getBBox]
  set gap [expr {round(($::env(MACRO_HALO_X) + 0.5) * $dbu)}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $gap - [$buffer_master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $gap}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  incr serial
}
detailed_placement
puts "cts: $serial register files clocked through buffers of their own on [$core_root getName]"

# Build the core and AXI trees
set_cts_config -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -apply_ndr $::env(CTS_NDR)
estimate_parasitics -placement
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)

# Keep each clock mux's select inverter beside its mux
# The tree builder moves the core mux to the middle of its registers, and an inverter left at
# the west edge drove the select pin over 110 um with a slew above the library's limit.
set axi_mux [[sta::sta_to_db_pin [lindex [get_property [get_clocks axi_clk] sources] 0]] getInst]
foreach mux [list $core_mux $axi_mux] {
  foreach iterm [$mux getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      set inverter [$driver getInst]
      if {![$driver isOutputSignal] || ![regexp {^INV} [[$inverter getMaster] getName]]} {
        continue
      }
      set select [[$inverter findITerm A] getNet]
      if {$select ne "NULL" && [lsearch -exact [lmap pin [$select getITerms] {$pin getInst}] $mux] >= 0} {
        lassign [$mux getLocation] x y
        $inverter setLocation $x $y
        puts "cts: [$inverter getName] moved beside [$mux getName]"
      }
    }
  }
}

# Find the buffers of the ungated core tree, the register files' own buffers left out
set tree_buffers {}
set nets [list $core_root]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || [lsearch -exact $::env(CTS_BUFFERS) [[$inst getMaster] getName]] < 0
        || [string match clock_macro_buffer_* [$inst getName]]} {
      continue
    }
    lappend nets [[$inst findITerm Y] getNet]
    lappend tree_buffers $inst
  }
}

# Report where the register files lie against the registers
proc is_block_pin {pin} {
  return [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]
}
estimate_parasitics -placement
set register_arrivals {}
set macro_arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] core_clk] < 0
      || [llength [get_property $pin clocks]] != 1} {
    continue
  }
  if {[is_block_pin $pin]} {
    lappend macro_arrivals [get_property $pin arrival_max_rise]
  } else {
    lappend register_arrivals [get_property $pin arrival_max_rise]
  }
}
puts [format "cts: registers at %.1f to %.1f ps, register files at %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals] \
  [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]

# Clock the AXI divider from the level of the core tree that lines the two trees up
# As a leaf of the core tree the divider starts the AXI tree only when the core registers are
# clocked, so AXI registers came about 370 ps late, and every crossing paid for that in hold buffers.
estimate_parasitics -placement
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set divider ""
foreach iterm [$axi_mux getITerms] {
  set chain {}
  set load $iterm
  while {$divider eq "" && [$load getIoType] eq "INPUT" && [$load getNet] ne "NULL"} {
    set net [$load getNet]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend chain [list $net $load]
    if {[is_register [$driver getMaster]]} {
      set divider $driver
      set divider_chain $chain
    } elseif {[regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
      set load [$driver findITerm A]
    } else {
      break
    }
  }
}
set divider_clock [get_pins -of_objects [sta::db_inst_to_sta $divider] -filter "is_clock==1"]
set axi_offset [expr {[mean_arrival [all_registers -clock axi_clk -clock_pins]] - [get_property $divider_clock arrival_max_rise]}]
set target [expr {[mean_arrival [all_registers -clock core_clk -clock_pins]] - $axi_offset}]
set best_net ""
foreach inst [concat $core_mux $tree_buffers] {
  set arrival [get_property [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction==output"] arrival_max_rise]
  if {$best_net eq ""} {
    set best_net $core_root
    set best_error [expr {abs($arrival - $target)}]
  }
  if {abs($arrival - $target) < $best_error} {
    set best_error [expr {abs($arrival - $target)}]
    set best_net [[$inst findITerm Y] getNet]
  }
}
set clock_iterm [sta::sta_to_db_pin $divider_clock]
$clock_iterm disconnect
$clock_iterm connect $best_net
puts [format "cts: %s clocked from %s, aimed at %.1f ps" [$divider getName] [$best_net getName] $target]

# Drive the divider's clock pin through a buffer beside the net's driver
# The net that lines the trees up is driven from the middle of the die, and the divider stands
# at the west edge beside the AXI mux. On the bare wire one layout gave its clock pin 103 ps of
# slew at TT, against the 60 ps that sign-off allows a clock pin there.
foreach iterm [$best_net getITerms] {
  if {[$iterm isOutputSignal]} {
    lassign [[$iterm getInst] getLocation] source_x source_y
  }
}
set divider_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] divider_clock_buffer]
set divider_net [odb::dbNet_create $block divider_clock_net]
$divider_net setSigType CLOCK
$clock_iterm disconnect
[$divider_buffer findITerm A] connect $best_net
[$divider_buffer findITerm Y] connect $divider_net
$clock_iterm connect $divider_net
$divider_buffer setLocation $source_x $source_y
$divider_buffer setPlacementStatus PLACED
puts "cts: [$divider getName] clocked through [$divider_buffer getName] from beside the driver of [$best_net getName]"

# Repeat the divider's clock wire where it runs far
# The net that lines the trees up can start across the die from the divider: on one layout
# the core mux stood 146 um from it, and the single buffer's wire gave the divider's clock
# pin 59.7 ps of slew at TT against the 60 ps that sign-off allows. Repeaters split the wire
# into even lengths of at most CTS_DIVIDER_SPAN.
lassign [$divider getLocation] divider_x divider_y
set span [expr {abs($divider_x - $source_x) + abs($divider_y - $source_y)}]
set lengths [expr {int(ceil(double($span) / ($::env(CTS_DIVIDER_SPAN) * $dbu)))}]
set feed_net $divider_net
for {set stage 1} {$stage < $lengths} {incr stage} {
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] divider_clock_repeater_$stage]
  set net [odb::dbNet_create $block divider_clock_net_$stage]
  $net setSigType CLOCK
  $clock_iterm disconnect
  [$repeater findITerm A] connect $feed_net
  [$repeater findITerm Y] connect $net
  $clock_iterm connect $net
  $repeater setLocation [expr {$source_x + ($divider_x - $source_x) * $stage / $lengths}] \
    [expr {$source_y + ($divider_y - $source_y) * $stage / $lengths}]
  $repeater setPlacementStatus PLACED
  set feed_net $net
}
puts [format "cts: the divider's clock wire of %.1f um runs through %d repeaters" [expr {$span / double($dbu)}] [expr {$lengths - 1}]]

# Take the divider's data loads off its clock net
# The divider now switches well before the core registers that read it, and hold repair
# pads no clock net, so those loads get a data net of their own.
foreach item $divider_chain {
  lassign $item net clock_load
  set data_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && $iterm ne $clock_load} {
      lappend data_loads [sta::db_to_sta_pin $iterm]
    }
  }
  if {[llength $data_loads] > 0} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $data_loads \
      -buffer_name divider_data_buffer -net_name divider_data
    puts "cts: [llength $data_loads] data loads of [$net getName] moved to a net of their own"
  }
}
detailed_placement

# Time with propagated clocks from here on
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

# Feed the AXI mux's scan input from the divider's clock net through a delay chain
# From the scan_clk port the AXI tree started about 180 ps ahead of the core tree in shift,
# because it skipped the core tree down to the divider and the divider's clock-to-output. Both
# trees now start at the core mux in shift, and the chain stands in for the divider, so the AXI
# tree keeps the offset of the functional mode, whose hold repair then covers the crossings. The
# mux still selects scan_clk in shift and the divider otherwise, so its function is kept.
add_shift_mode
proc arrival_in {mode pin} {
  set_mode $mode
  set arrival [get_property $pin arrival_max_rise]
  set_mode func
  return $arrival
}
set scan_input [$axi_mux findITerm B1]
set scan_pin [sta::db_to_sta_pin $scan_input]
set divider_pin $divider_clock
set offset [expr {[arrival_in func [sta::db_to_sta_pin [$axi_mux findITerm A1]]] - [arrival_in func $divider_pin]}]
set chain_net [$clock_iterm getNet]
set chain_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
lassign [$axi_mux getLocation] mux_x mux_y
$scan_input disconnect
$scan_input connect $chain_net
estimate_parasitics -placement
set lag [expr {[arrival_in shift $scan_pin] - [arrival_in shift $divider_pin]}]
set stages 0
while {$lag < $offset && $stages < 16} {
  set buffer [odb::dbInst_create $block $chain_master axi_scan_delay_$stages]
  set net [odb::dbNet_create $block axi_scan_delay_net_$stages]
  $net setSigType CLOCK
  $scan_input disconnect
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm Y] connect $net
  $scan_input connect $net
  $buffer setLocation $mux_x $mux_y
  $buffer setPlacementStatus PLACED
  set chain_net $net
  incr stages
  estimate_parasitics -placement
  set lag [expr {[arrival_in shift $scan_pin] - [arrival_in shift $divider_pin]}]
}
puts [format "cts: %s fed through %d buffers, %.1f ps behind the divider clock against %.1f ps in func" \
  [$axi_mux getName]/B1 $stages $lag $offset]
detailed_placement
estimate_parasitics -placement

# Repair limits, setup, then hold at both corners of both modes
# Setup repair keeps every cell where it stands, because moving registers along late paths
# stretched their leaf nets and tripled the skew of the tree.
repair_design
repair_timing -setup -repair_tns $::env(CTS_REPAIR_TNS) -skip_cell_moves
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
detailed_placement
check_placement -verbose

write_stage

# Report the tree and the timing at each corner
estimate_parasitics -placement
report_cts
report_stage_timing cts
report_stage_cells cts
