# Base revision: files of the frozen design
design = "design.json"

[files]
synth = "build/synth/mfc.v"
def = "build/flow/final/mfc.def"
gds = "build/flow/final/mfc.gds"

# Coverage
[[coverage.exclude]]
module = "mfc_snoop_unit"
text = ["end else if (retry_q[4][p]) begin"]
reason = "the base revision never answers a snoop RETRY; the branch carries the response code that the late change uses"
