# Sunward-MFC functional mode

# Core clock
create_clock -name core_clk -period 952 [get_ports clk]

# AXI clock
# The divide-by-2 clock is created on the AXI clock mux output rather than on the divider
# register, because the clock tree builder fails on a generated clock at a register output.
create_generated_clock -name axi_clk -source [get_ports clk] -master_clock core_clk \
    -divide_by 2 [get_pins u_axi_clock_mux/u_mux/Y]

# Test controls
# Hold test_mode low, so that both clock muxes pass the functional clocks and scan_clk reaches no register.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low, so that scan flops capture functional data and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have only a typical view, so their delays get 10% on each side.
set register_files [get_lib_cells */fakeregfile_*]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late 1.10 -cell_delay $register_files

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl

proc set_port_budget {reference ports input_max output_max} {
    set inputs {}
    set outputs {}
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    set_input_delay {*}$reference -max $input_max $inputs
    set_input_delay {*}$reference -min 0 $inputs
    set_output_delay {*}$reference -max $output_max $outputs
    set_output_delay {*}$reference -min 0 $outputs
}

set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# Fabric
set_port_budget $core [get_ports fab_*] 400 400

# Snoop
set_port_budget $core [get_ports snp_*] 430 380

# Local store
set_port_budget $core [get_ports ls_*] 340 360

# Core command
set_port_budget $core [get_ports cmd_*] 450 450

# AXI4-Lite
set_port_budget $axi [get_ports s_axi_*] 950 950

# Scan chain of the AXI domain
# Chain 15 holds the AXI-domain flops, so its ends are timed on the clock that drives them.
set axi_chain_ports [get_ports {scan_in[15] scan_out[15]}]
set_port_budget $axi $axi_chain_ports 450 450

# Resets, phase, test and the core scan chains
set other_ports {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_name $port]
    if {![regexp {^(fab|snp|ls|cmd|s_axi)_} $name] && $name ni {scan_in[15] scan_out[15]}} {
        lappend other_ports $port
    }
}
set_port_budget $core $other_ports 450 450
