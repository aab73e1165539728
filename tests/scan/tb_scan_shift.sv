`timescale 1ns/1ps
module tb_scan_shift;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int MAX_PATTERN = 2 * MAX_LENGTH;

  // SHIFT MODE
  logic        mc_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  chatham_itc dut (
    .mc_clk         (mc_clk),
    .fab_clk        (fab_clk),
    .mc_rst_n       (1'b1),
    .fab_rst_n      (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .req_valid      (1'b0),
    .req_ready      (),
    .req_addr       (46'd0),
    .req_write      (1'b0),
    .req_id         (6'd0),
    .rsp_valid      (),
    .rsp_ready      (1'b0),
    .rsp_id         (),
    .rsp_status     (),
    .rsp_node       (),
    .miss_valid     (),
    .miss_ready     (1'b0),
    .miss_addr      (),
    .miss_level     (),
    .miss_walk      (),
    .miss_counter   (),
    .miss_root      (),
    .fill_valid     (1'b0),
    .fill_ready     (),
    .fill_node      (512'd0),
    .fill_addr      (46'd0),
    .fill_verified  (1'b0),
    .fill_rewriting (1'b0),
    .fill_walk      (5'd0),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (12'd0),
    .ahb_htrans     (2'd0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd0),
    .ahb_hburst     (3'd0),
    .ahb_hprot      (4'd0),
    .ahb_hmastlock  (1'b0),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1),
    .ahb_hrdata     (),
    .ahb_hreadyout  (),
    .ahb_hresp      ()
  );

  int          length [CHAINS];
  logic        pattern [CHAINS][MAX_PATTERN];
  int          errors [CHAINS];
  int          longest;
  int          pattern_length;

  // CHAIN LENGTHS FROM THE SCAN ORDER
  task automatic read_chains(input string path);
    int file, chain, position, fields, lines;
    reg [8*1024-1:0] clock_name, flop_name;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot open %0s", path);
      $finish;
    end
    lines = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %s %s\n", chain, position, clock_name, flop_name);
      if (fields == -1) break;
      if (fields != 4 || chain < 0 || chain >= CHAINS || position != length[chain]) begin
        $display("SCAN FAIL line %0d of %0s is out of order or unreadable", lines + 1, path);
        $finish;
      end
      length[chain]++;
      lines++;
    end
    $fclose(file);
  endtask

  // ALTERNATING, WALKING AND RANDOM BITS
  task automatic make_patterns();
    int unsigned state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 * (chain + 1);
      for (int t = 0; t < pattern_length; t++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        if (t < 256)
          pattern[chain][t] = (t + chain) % 2;
        else if (t < 384)
          pattern[chain][t] = (t % 32) == chain;
        else if (t < 512)
          pattern[chain][t] = (t % 32) != chain;
        else
          pattern[chain][t] = state[7];
      end
    end
  endtask

  initial begin
    string chain_file;
    int    expected;
    bit    failed;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN FAIL no +chains=<scan order file>");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      errors[chain] = 0;
    end
    read_chains(chain_file);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0 || length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL chain %0d has %0d flops in %0s", chain, length[chain], chain_file);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end
    pattern_length = 2 * longest;
    make_patterns();

    // SHIFT AND COMPARE
    // A sample taken before the rising edge of cycle c shows the bit shifted in at c - length,
    // inverted once per flop because the scan flops only have QN.
    for (int cycle = 0; cycle < pattern_length + longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle - length[chain] < pattern_length) begin
          expected = pattern[chain][cycle - length[chain]] ^ length[chain][0];
          if (scan_out[chain] !== expected[0]) begin
            if (errors[chain] < 3)
              $display("SCAN MISMATCH chain %0d cycle %0d bit %0d: got %b, expected %b",
                       chain, cycle, cycle - length[chain], scan_out[chain], expected[0]);
            errors[chain]++;
          end
        end
        scan_in[chain] = cycle < pattern_length ? pattern[chain][cycle] : 1'b0;
      end
      #5 {mc_clk, fab_clk} = 2'b11;
      #5 {mc_clk, fab_clk} = 2'b00;
    end

    // SUMMARY
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %4d  inverted %0d  bits %0d  mismatches %0d",
               chain, length[chain], length[chain] % 2, pattern_length, errors[chain]);
      if (errors[chain] != 0) failed = 1;
    end
    if (failed) $display("SCAN FAIL");
    else $display("SCAN PASS");
    $finish;
  end

endmodule
