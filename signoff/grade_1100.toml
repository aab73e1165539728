# MODES

[[mode]]
name = "func"
sdc = ["constraints/func_1100.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN PORTS IN FUNCTIONAL MODE
# The tester holds scan_in and leaves scan_out unread; the ports take the
# budgets of their chain's functional interface.
[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.250]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.409]

# POWER
# The workload runs at this grade's period. It is given as plusargs, since
# the ECO's bench runs the workload as a run of two passes.
[power]
workload = "+test=workload +period_ns=0.909"
