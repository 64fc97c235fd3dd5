# Sign-off configuration of the mfc level, base revision and late change
include = ["signoff/mfc.limits.toml", "signoff/$variant.toml"]
name = "mfc-$variant"
patience = 3

[vars]
variant = "base"

# Register-file macros, with models that carry the LEF's pins
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/models/fakeregfile_32x46.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mfc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mfc_shift.sdc"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chains stitched after global placement"

# Byte offset of AXI4-Lite addresses
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is 32 bits wide and decoded on address bits [7:2]; the byte offset within a word carries no information, as the interface specification states"

# Coverage
[[coverage.exclude]]
module = "mfc_atomic_unit"
text = ["end else if (cancel_match[l]) begin"]
reason = "a write-through is cancelled only after a snooped WRITE marked its tracker, and that snoop made the held line invalid in the cycle it arrived, so no line is still being written when the cancel comes"
