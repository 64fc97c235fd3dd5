# Base revision: files of the frozen design
[files]
synth = "build/synth/mfc.v"
def = "build/flow/final/mfc.def"
gds = "build/flow/final/mfc.gds"
