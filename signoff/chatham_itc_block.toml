kind = "block"

# The router's rule check on this layout ran past the tool's 30-minute
# time-out twice on a loaded machine, and took about 12 minutes alone.
# Every time-out is doubled.
patience = 2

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

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "a zero-wait slave of single word accesses needs neither the burst, protection and lock qualifiers nor the NONSEQ and SEQ difference"

[[allow]]
what = "unread_input"
names = ["req_addr[0]", "req_addr[1]", "req_addr[2]", "req_addr[3]", "req_addr[4]", "req_addr[5]"]
reason = "the cache works on 64-byte lines, so the byte offset inside the line is not used"

# CROSSINGS

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["mc_rst_n"]
to = ["u_mc_reset_sync.first_stage", "u_regs.u_mc_reset_to_fab.first_stage"]
reason = "the asynchronous mc_clk reset pin enters a two-flop synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_regs.fab_rst_held_n"]
reason = "the fabric reset, registered in fab_clk, enters a two-flop synchronizer in mc_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_ready", "u_regs.config_ack", "u_regs.config_request", "u_regs.config_wanted", "u_regs.snapshot_ack", "u_regs.snapshot_request", "u_regs.status_idle"]
reason = "four-phase request and acknowledge levels of the configuration and snapshot handshakes, and the STATUS levels"

[[crossing]]
scheme = "qualified"
from = ["u_regs.transfer_tree_base", "u_regs.transfer_invalidate", "u_regs.transfer_enable", "u_regs.transfer_flush", "u_regs.transfer_depth", "u_regs.transfer_pin_limit", "u_regs.transfer_pin_enable", "u_regs.transfer_pin_base"]
reason = "the transfer register is loaded before the request rises and held until the acknowledge falls; mc_clk captures it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot_value"]
to = ["u_regs.ahb_hrdata"]
reason = "the snapshot is held while the acknowledge is high; fab_clk captures it on the synchronized acknowledge"
