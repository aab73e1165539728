# ECO LAYOUT (RELEASE 1.3.1)
# The base layout with FLUSH_ON_FAIL on its spare cells (make eco). The RTL
# and the testbench are the patched copies that make eco-sources writes.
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
[[crossing]]
scheme = "qualified"
from = ["spare_g16_flop_0"]
reason = "transfer_flush on a spare flop: the FLUSH_ON_FAIL bit of the transfer register, loaded and held as the other transfer bits"
