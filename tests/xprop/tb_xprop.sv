// Four-state check that no control output is unknown after reset.
`timescale 1ns/1ps
module tb_xprop;
  logic         mc_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         mc_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic [45:0]  req_addr = '0;
  logic         req_write = 1'b0;
  logic [5:0]   req_id = '0;
  logic         rsp_ready = 1'b1;
  logic         miss_ready = 1'b1;
  logic         fill_valid = 1'b0;
  logic [511:0] fill_node = '0;
  logic [45:0]  fill_addr = '0;
  logic         fill_verified = 1'b0;
  logic         fill_rewriting = 1'b0;
  logic [4:0]   fill_walk = '0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  wire          req_ready;
  wire          rsp_valid;
  wire [5:0]    rsp_id;
  wire [2:0]    rsp_status;
  wire [511:0]  rsp_node;
  wire          miss_valid;
  wire [45:0]   miss_addr;
  wire [2:0]    miss_level;
  wire [4:0]    miss_walk;
  wire [55:0]   miss_counter;
  wire          miss_root;
  wire          fill_ready;
  wire [31:0]   ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire [15:0]   scan_out;
  int           errors = 0;
  int           checked = 0;
  bit           armed = 1'b0;

  chatham_itc dut (
    .mc_clk, .fab_clk, .mc_rst_n, .fab_rst_n,
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'h0), .scan_out,
    .req_valid, .req_ready, .req_addr, .req_write, .req_id,
    .rsp_valid, .rsp_ready, .rsp_id, .rsp_status, .rsp_node,
    .miss_valid, .miss_ready, .miss_addr, .miss_level, .miss_walk, .miss_counter, .miss_root,
    .fill_valid, .fill_ready, .fill_node, .fill_addr, .fill_verified, .fill_rewriting, .fill_walk,
    .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize(3'd2), .ahb_hburst(3'd0),
    .ahb_hprot(4'd3), .ahb_hmastlock(1'b0), .ahb_hwdata, .ahb_hready(ahb_hreadyout),
    .ahb_hrdata, .ahb_hreadyout, .ahb_hresp
  );

  always #0.5 mc_clk = ~mc_clk;
  always #1.25 fab_clk = ~fab_clk;

  // CONTROL OUTPUTS
  always @(posedge mc_clk) begin
    if (armed) begin
      checked++;
      if ($isunknown({req_ready, rsp_valid, miss_valid, fill_ready, scan_out})) begin
        errors++;
        $display("XPROP FAIL %0t mc outputs req_ready=%b rsp_valid=%b miss_valid=%b fill_ready=%b", $time, req_ready, rsp_valid, miss_valid, fill_ready);
      end
      if (rsp_valid === 1'b1 && $isunknown({rsp_id, rsp_status})) begin
        errors++;
        $display("XPROP FAIL %0t response fields unknown while rsp_valid", $time);
      end
      if (miss_valid === 1'b1 && $isunknown({miss_addr, miss_level, miss_walk, miss_root})) begin
        errors++;
        $display("XPROP FAIL %0t miss fields unknown while miss_valid", $time);
      end
    end
  end

  always @(posedge fab_clk) begin
    if (armed && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      errors++;
      $display("XPROP FAIL %0t AHB outputs hreadyout=%b hresp=%b", $time, ahb_hreadyout, ahb_hresp);
    end
  end

  // AHB WRITE
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge fab_clk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    @(posedge fab_clk);
    while (ahb_hreadyout !== 1'b1) @(posedge fab_clk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= data;
    @(posedge fab_clk);
    while (ahb_hreadyout !== 1'b1) @(posedge fab_clk);
  endtask

  // SEQUENCE
  initial begin
    #20;
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    mc_rst_n = 1'b1;
    // Outputs are judged from the fifth edge after release, once the reset synchronizers have passed.
    repeat (5) @(posedge mc_clk);
    armed = 1'b1;
    ahb_write(12'h000, 32'h1);
    repeat (300) @(posedge mc_clk);
    req_valid <= 1'b1;
    req_addr <= 46'h40;
    repeat (40) @(posedge mc_clk);
    if (errors == 0 && checked > 300) begin
      $display("XPROP PASS %0d mc_clk edges checked", checked);
    end else begin
      $error("XPROP FAIL %0d unknown control outputs in %0d edges", errors, checked);
    end
    $finish;
  end
endmodule
