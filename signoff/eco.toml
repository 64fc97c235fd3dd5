# Late change (eco revision): the patched tree, the ECO layout and what it keeps
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/mfc.v"
def = "build/eco/flow/final/mfc.def"
gds = "build/eco/flow/final/mfc.gds"

# The routed base database is the start
# New flops join existing leaves of the core tree, which adds sinks to those leaves.
[frozen]
start = "build/flow/final/mfc.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["u_atomic_unit/window_q*", "u_atomic_unit/window_line_q*", "u_axi_slave/window_count_q*"]
reason = "the late change's new flops (the window count, the window line and the core copy of the window field) hang on existing ungated clock leaves as the requirements ask; M8 and M9 carry power only and stay as the base grid drew them"

# Size of the change
[[goal]]
figure = "eco_added_or_resized"
value = "cells_added + cells_resized"
max = 250

[[goal]]
figure = "cells_moved"
max = 250
