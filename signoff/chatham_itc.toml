include = "signoff/chatham_itc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/chatham_itc.v"
def = "build/layout/final/chatham_itc.def"
gds = "build/layout/final/chatham_itc.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# PORTS BEYOND THE LOCKED LIST

# The fabric's AHB reset is synchronous to fab_clk, so it takes the AHB budget.
[[timing.port]]
name = ["fab_rst_n"]
modes = ["func"]
input_ns = [0.0, 1.250]

# In functional mode the tester holds scan_in and leaves scan_out unread; the
# ports take the budgets of their chain's functional interface.
[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.250]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# OWN CHECKS, EACH SHOWN TO FAIL

[[fault]]
name = "fill_held_no_reset"
patch = "tests/faults/fill_held_no_reset.patch"
command = "make xprop"
says = "XPROP FAIL"
