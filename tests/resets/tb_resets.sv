`timescale 1ns/1ps

module tb_resets;

  // CLOCKS AND RESETS
  logic         mc_clk;
  logic         fab_clk;
  logic         mc_rst_n;
  logic         fab_rst_n;
  real          mc_period;
  real          fab_period;
  real          fab_phase;

  // TEST
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // REQUEST
  logic         req_valid;
  logic         req_ready;
  logic [45:0]  req_addr;
  logic         req_write;
  logic [5:0]   req_id;

  // RESPONSE
  logic         rsp_valid;
  logic         rsp_ready;
  logic [5:0]   rsp_id;
  logic [2:0]   rsp_status;
  logic [511:0] rsp_node;

  // MISS
  logic         miss_valid;
  logic         miss_ready;
  logic [45:0]  miss_addr;
  logic [2:0]   miss_level;
  logic [4:0]   miss_walk;
  logic [55:0]  miss_counter;
  logic         miss_root;

  // FILL
  logic         fill_valid;
  logic         fill_ready;
  logic [511:0] fill_node;
  logic [45:0]  fill_addr;
  logic         fill_verified;
  logic         fill_rewriting;
  logic [4:0]   fill_walk;

  // AHB-LITE
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic         ahb_hmastlock;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  chatham_itc dut (
    .mc_clk         (mc_clk),
    .fab_clk        (fab_clk),
    .mc_rst_n       (mc_rst_n),
    .fab_rst_n      (fab_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_addr       (req_addr),
    .req_write      (req_write),
    .req_id         (req_id),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_id         (rsp_id),
    .rsp_status     (rsp_status),
    .rsp_node       (rsp_node),
    .miss_valid     (miss_valid),
    .miss_ready     (miss_ready),
    .miss_addr      (miss_addr),
    .miss_level     (miss_level),
    .miss_walk      (miss_walk),
    .miss_counter   (miss_counter),
    .miss_root      (miss_root),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_node      (fill_node),
    .fill_addr      (fill_addr),
    .fill_verified  (fill_verified),
    .fill_rewriting (fill_rewriting),
    .fill_walk      (fill_walk),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hmastlock  (ahb_hmastlock),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp)
  );

  // PIN COPIES
  // The test steps are class methods, and the simulator does not re-evaluate
  // the design's logic when a class method writes one of its inputs. They
  // write these copies and raise pins_changed, and the process below drives
  // the pins.
  logic         mc_rst_pin;
  logic         fab_rst_pin;
  logic         ahb_hsel_pin;
  logic [11:0]  ahb_haddr_pin;
  logic [1:0]   ahb_htrans_pin;
  logic         ahb_hwrite_pin;
  logic [2:0]   ahb_hsize_pin;
  logic [2:0]   ahb_hburst_pin;
  logic [3:0]   ahb_hprot_pin;
  logic [31:0]  ahb_hwdata_pin;
  logic         other_active_pin;
  logic         other_ready_pin;
  event         pins_changed;

  `include "itc_reference_model.sv"
  `include "itc_bench_ports.sv"
  `include "itc_bench_ahb.sv"
  `include "itc_bench_tests.sv"
  `include "itc_bench_flush.sv"
  `include "itc_bench_resets.sv"

  always @(pins_changed) begin
    mc_rst_n = mc_rst_pin;
    fab_rst_n = fab_rst_pin;
    ahb_hsel = ahb_hsel_pin;
    ahb_haddr = ahb_haddr_pin;
    ahb_htrans = ahb_htrans_pin;
    ahb_hwrite = ahb_hwrite_pin;
    ahb_hsize = ahb_hsize_pin;
    ahb_hburst = ahb_hburst_pin;
    ahb_hprot = ahb_hprot_pin;
    ahb_hwdata = ahb_hwdata_pin;
    other_slave_active = other_active_pin;
    other_slave_ready = other_ready_pin;
  end

  // CLOCK GENERATORS
  initial begin
    mc_clk = 0;
    if (!$value$plusargs("period_ns=%f", mc_period)) mc_period = 1.0;
    forever #(mc_period / 2.0) mc_clk = ~mc_clk;
  end

  // fab_clk starts at a phase that the seed picks
  initial begin
    int unsigned phase_seed;
    fab_clk = 0;
    fab_period = 2.5;
    if (!$value$plusargs("seed=%d", phase_seed)) phase_seed = 1;
    fab_phase = 0.1 + 0.01 * real'(mix64(64'(phase_seed))[7:0] % 100);
    #(fab_phase);
    forever #(fab_period / 2.0) fab_clk = ~fab_clk;
  end

  // RUN SELECTION
  string test_name;
  int unsigned seed;
  real watchdog_ns;

  initial begin
    test_name = "resets";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    bench_steps::fresh_state(seed);
    ahb_trace = $test$plusargs("trace");
    port_trace = $test$plusargs("ports");
    other_slave_active = 0;
    other_slave_ready = 1;
    mc_rst_n = 0;
    fab_rst_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    req_valid = 0;
    req_addr = '0;
    req_write = 0;
    req_id = '0;
    rsp_ready = 0;
    miss_ready = 0;
    fill_valid = 0;
    fill_node = '0;
    fill_addr = '0;
    fill_verified = 0;
    fill_rewriting = 0;
    fill_walk = '0;
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hmastlock = 0;
    ahb_hwdata = '0;
    #(0.01);
    note($sformatf("test %s seed %0d, mc_clk %0.3f ns, fab_clk %0.3f ns", test_name, seed, mc_period, fab_period));
    resets_steps::test_resets();
    if (errors == 0 && resets_steps::failures() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s, %0d other errors", resets_steps::summary(), errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) watchdog_ns = 100000.0;
    #(watchdog_ns);
    $display("BENCH FAIL: watchdog at %0t ns", $realtime);
    $finish;
  end

endmodule
