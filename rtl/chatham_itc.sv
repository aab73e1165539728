// Integrity-tree shortcut cache of one DDR5 channel.
module chatham_itc #(
  parameter int WALKS = 16
) (
  // CLOCKS AND RESETS
  input  logic         mc_clk,
  input  logic         fab_clk,
  input  logic         mc_rst_n,
  input  logic         fab_rst_n,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // REQUEST
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [45:0]  req_addr,
  input  logic         req_write,
  input  logic [5:0]   req_id,

  // RESPONSE
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [5:0]   rsp_id,
  output logic [2:0]   rsp_status,
  output logic [511:0] rsp_node,

  // MISS
  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [45:0]  miss_addr,
  output logic [2:0]   miss_level,
  output logic [4:0]   miss_walk,
  output logic [55:0]  miss_counter,
  output logic         miss_root,

  // FILL
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [511:0] fill_node,
  input  logic [45:0]  fill_addr,
  input  logic         fill_verified,
  input  logic         fill_rewriting,
  input  logic [4:0]   fill_walk,

  // AHB-LITE
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp
);

endmodule
