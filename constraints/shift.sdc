# Times in ps, capacitance in fF

# CLOCKS
create_clock -name mc_clk -period 10000 [get_ports mc_clk]
set_clock_uncertainty -setup 30 [get_clocks mc_clk]
set_clock_uncertainty -hold 10 [get_clocks mc_clk]

create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 10 [get_clocks fab_clk]

# MODE
# Shift mode: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the tester drives both resets straight, past their synchronizers.
set_case_analysis 1 [get_ports test_mode]
# The tester holds mc_rst_n inactive while the chains shift.
set_case_analysis 1 [get_ports mc_rst_n]
# The tester holds fab_rst_n inactive while the chains shift.
set_case_analysis 1 [get_ports fab_rst_n]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set mc_inputs [get_ports {req_valid req_addr[*] req_write req_id[*] rsp_ready miss_ready fill_valid fill_node[*] fill_addr[*] fill_verified fill_rewriting fill_walk[*]}]
set mc_outputs [get_ports {req_ready rsp_valid rsp_id[*] rsp_status[*] rsp_node[*]}]
set mac_outputs [get_ports {miss_valid miss_addr[*] miss_level[*] miss_walk[*] miss_counter[*] miss_root fill_ready}]
set_load 10 $mc_outputs
set_load 20 $mac_outputs

set fab_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready}]
set fab_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_load 10 $fab_outputs

# Chains 0 to 14 run on mc_clk, chain 15 on fab_clk
set mc_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set mc_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set fab_scan_inputs [get_ports {scan_in[15]}]
set fab_scan_outputs [get_ports {scan_out[15]}]
set_load 10 $mc_scan_outputs
set_load 10 $fab_scan_outputs

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only. Late arcs and the setup and hold
# checks take the kit's slow to typical ratio of 1.4, and the late arcs also
# the 5% of every other cell, so 1.47. The output transition stays typical.
set sram_cells [get_lib_cells {*/fakeram7_64x28 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.47 -cell_delay $sram_cells
set_timing_derate -late 1.40 -cell_check $sram_cells
set_timing_derate -early 1.40 -cell_check $sram_cells

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers. The tester
# gives every port the same budget on the clock of the logic behind it.
source /opt/signoff/sdc.tcl
set mc_edge [at_mean_arrival mc_clk]
set fab_edge [at_mean_arrival fab_clk]

# mc_clk ports and chains 0 to 14
set_input_delay {*}$mc_edge -max 2500 $mc_inputs
set_input_delay {*}$mc_edge -min 0 $mc_inputs
set_input_delay {*}$mc_edge -max 2500 $mc_scan_inputs
set_input_delay {*}$mc_edge -min 0 $mc_scan_inputs
set_output_delay {*}$mc_edge -max 2500 $mc_outputs
set_output_delay {*}$mc_edge -min 0 $mc_outputs
set_output_delay {*}$mc_edge -max 2500 $mac_outputs
set_output_delay {*}$mc_edge -min 0 $mac_outputs
set_output_delay {*}$mc_edge -max 2500 $mc_scan_outputs
set_output_delay {*}$mc_edge -min 0 $mc_scan_outputs

# fab_clk ports and chain 15
set_input_delay {*}$fab_edge -max 2500 $fab_inputs
set_input_delay {*}$fab_edge -min 0 $fab_inputs
set_input_delay {*}$fab_edge -max 2500 $fab_scan_inputs
set_input_delay {*}$fab_edge -min 0 $fab_scan_inputs
set_output_delay {*}$fab_edge -max 2500 $fab_outputs
set_output_delay {*}$fab_edge -min 0 $fab_outputs
set_output_delay {*}$fab_edge -max 2500 $fab_scan_outputs
set_output_delay {*}$fab_edge -min 0 $fab_scan_outputs

# CLOCK CROSSINGS
# The clocks stay asynchronous in shift mode and no chain crosses between
# them. Functional crossings end in synchronizers, so only delay is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mc_clk] -to [get_clocks fab_clk]
# Asynchronous crossing, as above: bounded, never compared edge to edge.
set_false_path -hold -from [get_clocks mc_clk] -to [get_clocks fab_clk]
# Asynchronous crossing from the fabric, bounded like the other direction.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks mc_clk]
# Asynchronous crossing from the fabric: no hold relation between the clocks.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks mc_clk]
