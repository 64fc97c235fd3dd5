# Clock of the weak-driver case

create_clock -name core_clk -period 952 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay -clock core_clk 100 [get_ports data]
