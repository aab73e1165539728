# BASE LAYOUT
# The layout built from rtl/ by make final.
design = "design.json"

[files]
synth = "build/synth/chatham_itc.v"
def = "build/layout/final/chatham_itc.def"
gds = "build/layout/final/chatham_itc.gds"
