# ECO LAYOUT OF THE TRIAL CHANGE
# The base layout with the trial change of tests/cases/eco_trial/ on its
# spare cells, as make eco ECO_CHANGE=tests/cases/eco_trial leaves it. The
# RTL is the patched copy that make eco-sources writes. The trial qualifies
# the ECO stage and is never released.
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/chatham_itc.v"
def = "build/eco/final/chatham_itc.def"
gds = "build/eco/final/chatham_itc.gds"

# A metal-only change: the base layers, ports, pins and outline of the base
# layout stay as they are.
[frozen]
start = "build/layout/final/chatham_itc.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

# CROSSINGS OF THE CHANGE
# Which spare flops the trial takes depends on the base, so the entry names
# every spare flop. Of these only transfer_drop_sweep's flop is read in
# mc_clk, and only by incoming_drop_sweep's flop.
[[crossing]]
scheme = "qualified"
from = ["spare_*_flop_0"]
to = ["spare_*_flop_0"]
reason = "transfer_drop_sweep on a spare flop: the trial bit of the transfer register, loaded and held as the other transfer bits, and taken in mc_clk through the capture enable in front of incoming_drop_sweep's spare flop"
