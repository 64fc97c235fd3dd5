# The committed func constraints with 200 ps more setup uncertainty on core_clk
# The routed base layout then misses setup in func at SS, and meets every other item.
source constraints/mfc_func.sdc
set_clock_uncertainty -setup 230 [get_clocks core_clk]
