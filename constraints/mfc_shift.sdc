# Sunward-MFC scan shift mode

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Test controls
# Hold test_mode high, so that scan_clk drives the roots of both the core and the AXI tree.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high, so that every scan flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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

set scan [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$scan -max 4000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 4000 $outputs
set_output_delay {*}$scan -min 0 $outputs
