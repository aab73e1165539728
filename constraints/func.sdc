# Times in ps, capacitance in fF

# SPEED GRADE
# The 1.1 GHz grade sets these figures before it reads this file. The mc_clk
# port budgets keep their share of the period in every grade.
if {![info exists mc_clk_period]} {
  set mc_clk_period 1000
  set pipeline_input_budget 400
  set pipeline_output_budget 450
  set mac_engine_budget 550
}

# CLOCKS
create_clock -name mc_clk -period $mc_clk_period [get_ports mc_clk]
set_clock_uncertainty -setup 30 [get_clocks mc_clk]
set_clock_uncertainty -hold 10 [get_clocks mc_clk]

create_clock -name fab_clk -period 2500 [get_ports fab_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 10 [get_clocks fab_clk]

# MODE
# Functional mode: the scan chains do not shift.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the resets go through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set request_inputs [get_ports {req_valid req_addr[*] req_write req_id[*]}]
set request_outputs [get_ports req_ready]
set response_inputs [get_ports rsp_ready]
set response_outputs [get_ports {rsp_valid rsp_id[*] rsp_status[*] rsp_node[*]}]
set_load 10 $request_outputs
set_load 10 $response_outputs

set miss_inputs [get_ports miss_ready]
set miss_outputs [get_ports {miss_valid miss_addr[*] miss_level[*] miss_walk[*] miss_counter[*] miss_root}]
set fill_inputs [get_ports {fill_valid fill_node[*] fill_addr[*] fill_verified fill_rewriting fill_walk[*]}]
set fill_outputs [get_ports fill_ready]
set_load 20 $miss_outputs
set_load 20 $fill_outputs

set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_load 10 $ahb_outputs

set_load 10 [get_ports {scan_out[*]}]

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
# Delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set mc_edge [at_mean_arrival mc_clk]
set fab_edge [at_mean_arrival fab_clk]

# Request and response: protection pipeline, adjacent
set_input_delay {*}$mc_edge -max $pipeline_input_budget $request_inputs
set_input_delay {*}$mc_edge -min 0 $request_inputs
set_input_delay {*}$mc_edge -max $pipeline_input_budget $response_inputs
set_input_delay {*}$mc_edge -min 0 $response_inputs
set_output_delay {*}$mc_edge -max $pipeline_output_budget $request_outputs
set_output_delay {*}$mc_edge -min 0 $request_outputs
set_output_delay {*}$mc_edge -max $pipeline_output_budget $response_outputs
set_output_delay {*}$mc_edge -min 0 $response_outputs

# Miss and fill: MAC engine, across the controller
set_input_delay {*}$mc_edge -max $mac_engine_budget $miss_inputs
set_input_delay {*}$mc_edge -min 0 $miss_inputs
set_input_delay {*}$mc_edge -max $mac_engine_budget $fill_inputs
set_input_delay {*}$mc_edge -min 0 $fill_inputs
set_output_delay {*}$mc_edge -max $mac_engine_budget $miss_outputs
set_output_delay {*}$mc_edge -min 0 $miss_outputs
set_output_delay {*}$mc_edge -max $mac_engine_budget $fill_outputs
set_output_delay {*}$mc_edge -min 0 $fill_outputs

# AHB-Lite, with the fabric's reset, whose edges are synchronous to fab_clk
set_input_delay {*}$fab_edge -max 1250 $ahb_inputs
set_input_delay {*}$fab_edge -min 0 $ahb_inputs
set_input_delay {*}$fab_edge -max 1250 [get_ports fab_rst_n]
set_input_delay {*}$fab_edge -min 0 [get_ports fab_rst_n]
set_output_delay {*}$fab_edge -max 1250 $ahb_outputs
set_output_delay {*}$fab_edge -min 0 $ahb_outputs

# CLOCK CROSSINGS
# mc_clk and fab_clk are asynchronous. Every crossing ends in a synchronizer or
# on data held until the handshake ends, so only its delay is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mc_clk] -to [get_clocks fab_clk]
# Asynchronous crossing, as above: bounded, never compared edge to edge.
set_false_path -hold -from [get_clocks mc_clk] -to [get_clocks fab_clk]
# Asynchronous crossing from the fabric, bounded like the other direction.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks mc_clk]
# Asynchronous crossing from the fabric: no hold relation between the clocks.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks mc_clk]

# RESET
# mc_rst_n is asynchronous at the pin and ends in a synchronizer in each clock
# domain, so its delay is bounded to one mc_clk period.
set_max_delay $mc_clk_period -ignore_clock_latency -from [get_ports mc_rst_n]
# mc_rst_n has no clock, so it has no hold relation to either domain.
set_false_path -hold -from [get_ports mc_rst_n]

# SCAN PORTS
# The tester holds scan_in steady and leaves scan_out unread in functional mode.
# Each port still gets a budget against its chain's clock, so that no port is
# left unconstrained. With scan_en held at 0 no path runs from scan_in.
set mc_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set mc_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$mc_edge -max $pipeline_input_budget $mc_scan_inputs
set_input_delay {*}$mc_edge -min 0 $mc_scan_inputs
set_output_delay {*}$mc_edge -max $pipeline_output_budget $mc_scan_outputs
set_output_delay {*}$mc_edge -min 0 $mc_scan_outputs
set_input_delay {*}$fab_edge -max 1250 [get_ports {scan_in[15]}]
set_input_delay {*}$fab_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fab_edge -max 1250 [get_ports {scan_out[15]}]
set_output_delay {*}$fab_edge -min 0 [get_ports {scan_out[15]}]
