class bus_transfer;
  bit write;
  bit error;
  bit [31:0] rdata;
  realtime at;
endclass

class resets_steps;

  // SETTINGS
  static int mc_resets;
  static int both_resets;
  static int burst_cycles;
  static int settle_reads;
  static bit [45:0] base;

  // RESULTS
  static int status_reads;
  static int status_bad;
  static int depth_writes;
  static int depth_errors;
  static int depth_readbacks;
  static int depth_wrong;
  static int trials;
  static int trials_bad;
  static int trials_unsettled;
  static int lines_shown;

  // TIMES OF THE CURRENT TRIAL
  static realtime asserted_at;
  static realtime released_at;
  static real phase;

  static function automatic int failures();
    return status_bad + depth_errors + depth_wrong + trials_unsettled;
  endfunction

  static function automatic string summary();
    return $sformatf("%0d of %0d STATUS reads without MC_IDLE, %0d of %0d DEPTH writes ended ERROR, %0d of %0d DEPTH read-backs wrong, %0d of %0d trials failed, %0d of %0d trials not back at STATUS 0x3",
                     status_bad, status_reads, depth_errors, depth_writes, depth_wrong, depth_readbacks,
                     trials_bad, trials, trials_unsettled, trials);
  endfunction

  static function automatic void show(string message);
    if (lines_shown < 60) note(message);
    lines_shown++;
  endfunction

  // A reset edge that would fall within 20 ps of a rising mc_clk edge is
  // moved 50 ps later, because the bench's own edge count and the
  // synchronizer could see different values on the edge itself.
  static function automatic real clear_of_mc_edge(real delay);
    real offset;
    offset = $realtime + delay - mc_edge_time;
    offset = offset - mc_period * $floor(offset / mc_period);
    if (offset < 0.02 || offset > mc_period - 0.02) return delay + 0.05;
    return delay;
  endfunction

  static function automatic real random_length();
    return 10.0 + 0.02 * real'(rnd(1001));
  endfunction

  // BACK-TO-BACK TRANSFERS
  // The first address phase is driven on entry. Later ones follow every
  // fab_clk edge that ends a data phase, so the bus is never idle.
  static task automatic drive_address(bit write);
    ahb_hsel_pin = 1;
    ahb_htrans_pin = 2'b10;
    ahb_haddr_pin = write ? REG_DEPTH : REG_STATUS;
    ahb_hwrite_pin = write;
    ahb_hsize_pin = 3'd2;
    ahb_hburst_pin = 3'd0;
    ahb_hprot_pin = 4'b0011;
    -> pins_changed;
  endtask

  static task automatic burst(bit write, int cycles, ref bus_transfer done[$]);
    bit in_address;
    bit in_data;
    bit ready;
    int edges;
    realtime sampled_at;
    ahb_master::ahb_busy = 1;
    drive_address(write);
    in_address = 1;
    in_data = 0;
    edges = 0;
    while (in_address || in_data) begin
      @(posedge fab_clk);
      edges++;
      ready = ahb_hready;
      if (in_data && ready) begin
        bus_transfer transfer;
        transfer = new;
        transfer.write = write;
        transfer.error = ahb_hresp;
        transfer.rdata = ahb_hrdata;
        transfer.at = sampled_at;
        done.push_back(transfer);
        if (write && !ahb_hresp) register_store(REG_DEPTH, 32'(reg_depth));
      end
      if (ready) begin
        sampled_at = $realtime;
        in_data = in_address;
        in_address = edges < cycles;
      end
      #0.1;
      if (ready) begin
        if (in_address) drive_address(write);
        else ahb_master::ahb_idle();
        ahb_hwdata_pin = write ? 32'(reg_depth) : 32'(rnd64());
        -> pins_changed;
      end
    end
    ahb_master::ahb_busy = 0;
  endtask

  // CHECKS OF A TRIAL
  // The counts of a trial are taken as differences of the run's totals,
  // because the simulator (Verilator 5.046) drops the increments of a
  // variable that the function sets before a loop whose body calls a
  // function.
  static int status_not_ready;

  static function automatic bit judge(string name, bus_transfer done[$]);
    int failed_before;
    int not_ready_before;
    int failed;
    failed_before = status_bad + depth_errors;
    not_ready_before = status_not_ready;
    foreach (done[i]) begin
      real since;
      since = done[i].at - released_at;
      if (done[i].write) begin
        depth_writes++;
        if (done[i].error) begin
          depth_errors++;
          show($sformatf("%s: DEPTH write sampled %0.3f ns after the mc_rst_n release ended ERROR", name, since));
        end
      end else begin
        status_reads++;
        if (!done[i].error && !done[i].rdata[0]) status_not_ready++;
        if (done[i].error || !done[i].rdata[1]) begin
          status_bad++;
          show($sformatf("%s: STATUS read sampled %0.3f ns after the mc_rst_n release %s", name, since,
                         done[i].error ? "ended ERROR" : $sformatf("returned %h, MC_IDLE 0", done[i].rdata)));
        end
      end
    end
    failed = status_bad + depth_errors - failed_before;
    note($sformatf("%s: mc_rst_n low %0.3f ns, %0d %s, %0d failed%s", name, released_at - asserted_at, done.size(),
                   done.size() > 0 && done[0].write ? "DEPTH writes" : "STATUS reads", failed,
                   done.size() > 0 && !done[0].write ? $sformatf(", %0d with MC_READY 0", status_not_ready - not_ready_before) : ""));
    return failed > 0;
  endfunction

  // STATUS is polled until 0x3, and DEPTH must still hold its value
  static task automatic settle(string name, output bit bad);
    bit [31:0] status;
    bit [31:0] depth;
    int earlier;
    earlier = failures();
    status = '0;
    for (int reads = 0; reads < settle_reads && status != 32'h3; reads++) begin
      ahb_master::read_status(status);
      status_reads++;
      if (!status[1]) begin
        status_bad++;
        show($sformatf("%s: STATUS read %h, MC_IDLE 0, %0.3f ns after the mc_rst_n release", name, status, $realtime - released_at));
      end
    end
    if (status != 32'h3) begin
      trials_unsettled++;
      show($sformatf("%s: STATUS still %h after %0d reads", name, status, settle_reads));
    end
    ahb_master::reg_read(REG_DEPTH, depth);
    depth_readbacks++;
    if (depth != register_value(REG_DEPTH)) begin
      depth_wrong++;
      show($sformatf("%s: DEPTH reads %h, expected %h", name, depth, register_value(REG_DEPTH)));
    end
    bad = failures() != earlier;
  endtask

  // BRING-UP
  static task automatic bring_up(string name);
    bench_steps::configure(8, base);
    for (int n = 0; n < 8; n++) ahb_master::reg_write(REG_PIN + 12'(16 * n + 8), 0);
    bench_steps::enable_block();
    bench_steps::disable_block();
    ahb_master::wait_status(32'h7, 32'h3, 300, $sformatf("0x3 after %s", name));
  endtask

  // MC_RST_N ALONE
  static task automatic mc_reset_trial(int number, bit write);
    bus_transfer done[$];
    string name;
    real delay;
    real length;
    bit bad;
    bit unsettled;
    name = $sformatf("mc_rst_n trial %0d", number);
    @(posedge fab_clk);
    #0.1;
    delay = clear_of_mc_edge(fab_period * real'(rnd(1000)) / 1000.0);
    fork
      burst(write, burst_cycles, done);
      begin
        #(delay);
        mc_rst_pin = 0;
        -> pins_changed;
        asserted_at = $realtime;
        phase = asserted_at - fab_edge_time;
        length = clear_of_mc_edge(random_length());
        #(length);
        mc_rst_pin = 1;
        -> pins_changed;
        released_at = $realtime;
        bench_steps::after_mc_reset();
      end
    join
    trials++;
    bad = judge($sformatf("%s, %0.3f ns after a fab_clk edge", name, phase), done);
    settle(name, unsettled);
    if (bad || unsettled) trials_bad++;
  endtask

  // BOTH RESETS
  // fab_rst_n falls and rises at one offset after a fab_clk edge, within
  // its input budget, and mc_rst_n falls with it. The bus is used from the
  // first edge after the fab_rst_n release.
  static task automatic both_reset_trial(int number, bit write);
    bus_transfer done[$];
    string name;
    real offset;
    real length;
    int fab_cycles;
    bit bad;
    bit unsettled;
    name = $sformatf("both resets trial %0d", number);
    @(posedge fab_clk);
    offset = clear_of_mc_edge(0.1 + 0.001 * real'(rnd(1001)));
    #(offset);
    fab_cycles = 4 + rnd(9);
    fab_rst_pin = 0;
    mc_rst_pin = 0;
    -> pins_changed;
    asserted_at = $realtime;
    registers_reset();
    fork
      begin
        length = clear_of_mc_edge(random_length());
        #(length);
        mc_rst_pin = 1;
        -> pins_changed;
        released_at = $realtime;
        bench_steps::after_mc_reset();
      end
      begin
        repeat (fab_cycles) @(posedge fab_clk);
        #(offset);
        fab_rst_pin = 1;
        -> pins_changed;
        burst(write, burst_cycles, done);
      end
    join
    trials++;
    bad = judge($sformatf("%s, fab_rst_n low %0d cycles at %0.3f ns past the edge", name, fab_cycles, offset), done);
    settle(name, unsettled);
    if (bad || unsettled) trials_bad++;
    bring_up(name);
  endtask

  // TEST
  static task automatic test_resets();
    if (!$value$plusargs("resets=%d", mc_resets)) mc_resets = 24;
    if (!$value$plusargs("both_resets=%d", both_resets)) both_resets = 8;
    if (!$value$plusargs("burst_cycles=%d", burst_cycles)) burst_cycles = 50;
    if (!$value$plusargs("settle_reads=%d", settle_reads)) settle_reads = 300;
    bench_steps::start_up();
    bench_steps::calm_knobs();
    base = bench_steps::random_base();
    bring_up("bring-up");
    note($sformatf("resets: DEPTH %0d, TREE_BASE %h, %0d mc_rst_n trials and %0d with both resets, %0d fab_clk cycles of transfers each",
                   reg_depth, reg_base, mc_resets, both_resets, burst_cycles));

    for (int trial = 0; trial < mc_resets; trial++) mc_reset_trial(trial, trial % 2);
    for (int trial = 0; trial < both_resets; trial++) both_reset_trial(trial, trial % 2);
    note($sformatf("resets: %s", summary()));
  endtask

endclass
