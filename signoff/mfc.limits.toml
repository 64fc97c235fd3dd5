# Sunward-MFC memory flow controller, one tile: the specification's limits
kind = "block"
kit = "asap7"

# Planned size is about 85,000 cells as placed; this is a ceiling at twice that
cells = 170000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_128x64 = 1.2
fakeregfile_64x64 = 1.2
fakeregfile_32x46 = 0.5

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.905
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Functional port budgets
[[timing.port]]
name = "snp_*"
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ls_*"
modes = ["func"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.95]
output_ns = [0.0, 0.95]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Scan shift port budgets
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Sustained workload: one line every 4 cycles in each direction at once
[[goal]]
figure = "get_cycles_per_line"
value = "bench_get_cycles / bench_get_lines"
max = 4.0

[[goal]]
figure = "put_cycles_per_line"
value = "bench_put_cycles / bench_put_lines"
max = 4.0

# The workload's fabric round trip lies within 8 cycles of twice the tracker count
[[goal]]
figure = "round_trip_shortfall_cycles"
value = "2 * bench_line_trackers - bench_round_trip_cycles"
max = 8

# Fixed latencies seen at the ports
[[goal]]
figure = "bench_snoop_response_cycles"
max = 5

[[goal]]
figure = "bench_get_retire_cycles"
min = 8
max = 8

[[goal]]
figure = "bench_put_forward_cycles"
min = 8
max = 8

# Outline from RTL freeze: 62% starting utilization at 1.4:1 for the frozen
# netlist of 96 line trackers gives a die of about 33,990 um2
[[goal]]
figure = "die_area_um2"
max = 34000
