// Integrity-tree shortcut cache of one DDR5 channel.
module chatham_itc #(
  parameter int WALKS = 20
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

  // RESETS
  logic mc_reset_sync_n;
  logic mc_reset_n;

  itc_sync #(.WIDTH(1)) u_mc_reset_sync (
    .clk (mc_clk),
    .d   (mc_rst_n),
    .q   (mc_reset_sync_n)
  );

  assign mc_reset_n = test_mode ? mc_rst_n : mc_reset_sync_n;

  assign scan_out = 16'd0;

  // CONFIGURATION
  logic            core_idle;
  logic            sweep_busy;
  logic [7:0]      event_pulse;
  logic            cfg_ready;
  logic            cfg_enable;
  logic [3:0]      cfg_depth;
  logic [45:6]     cfg_tree_base;
  logic [8*29-1:0] cfg_pin_base;
  logic [8*29-1:0] cfg_pin_limit;
  logic [7:0]      cfg_pin_enable;
  logic            sweep_request;
  logic            flush_poison;

  itc_regs u_regs (
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .mc_clk         (mc_clk),
    .mc_reset_n     (mc_reset_n),
    .mc_rst_n       (mc_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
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
    .ahb_hresp      (ahb_hresp),
    .core_idle      (core_idle),
    .sweep_busy     (sweep_busy),
    .event_pulse    (event_pulse),
    .cfg_ready      (cfg_ready),
    .cfg_enable     (cfg_enable),
    .cfg_depth      (cfg_depth),
    .cfg_tree_base  (cfg_tree_base),
    .cfg_pin_base   (cfg_pin_base),
    .cfg_pin_limit  (cfg_pin_limit),
    .cfg_pin_enable (cfg_pin_enable),
    .sweep_request  (sweep_request),
    .flush_poison   (flush_poison)
  );

  // FRONT END
  logic        head_valid;
  logic        head_write;
  logic        head_outside;
  logic [28:0] head_line;
  logic [5:0]  head_id;
  logic        head_topbit;
  logic        head_issue;
  logic        outside_free;
  logic        outside_push;
  logic        front_empty;
  logic        write_waiting_next;
  logic        rsp_release_hit;
  logic        walk_freed;
  logic        clear_start;
  logic        clear_busy_next;

  logic        result_valid;
  logic        result_new;
  logic [4:0]  result_walk;
  logic [28:0] result_line;
  logic [5:0]  result_id;
  logic        result_topbit;
  logic        result_reprobe;
  logic [1:0]  result_pair;
  logic [2:0]  result_level;
  logic        result_root;
  logic [55:0] result_counter;
  logic        hit_valid;
  logic [5:0]  hit_id;
  logic        hit_bank;
  logic [511:0] bank0_data;
  logic [511:0] bank1_data;

  itc_front #(.WALKS(WALKS)) u_front (
    .clk               (mc_clk),
    .reset_n           (mc_reset_n),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_addr          (req_addr),
    .req_write         (req_write),
    .req_id            (req_id),
    .cfg_depth         (cfg_depth),
    .cfg_ready         (cfg_ready),
    .cfg_enable        (cfg_enable),
    .sweep_hold        (sweep_busy || sweep_request),
    .clear_busy_next   (clear_busy_next),
    .rsp_release_hit   (rsp_release_hit),
    .rsp_release_walk  (result_valid && result_new),
    .walk_release_hit  (hit_valid),
    .walk_release_free (walk_freed),
    .head_valid        (head_valid),
    .head_write        (head_write),
    .head_outside      (head_outside),
    .head_line         (head_line),
    .head_id           (head_id),
    .head_topbit       (head_topbit),
    .head_issue        (head_issue),
    .clear_start       (clear_start),
    .outside_free      (outside_free),
    .outside_push      (outside_push),
    .front_empty       (front_empty),
    .write_waiting_next (write_waiting_next)
  );

  // TRUST CLEAR
  logic        clear_idle;
  logic        clear_active;
  logic        clear_read;
  logic [1:0]  clear_pair;
  logic [28:0] clear_line;
  logic        clear_topbit;
  logic        hazard_valid;
  logic [28:0] hazard_line;
  logic        write_done_valid;
  logic [5:0]  write_done_id;
  logic        write_done_grant;

  itc_clear u_clear (
    .clk              (mc_clk),
    .reset_n          (mc_reset_n),
    .cfg_depth        (cfg_depth),
    .clear_start      (clear_start),
    .head_line        (head_line),
    .head_id          (head_id),
    .head_topbit      (head_topbit),
    .clear_idle       (clear_idle),
    .clear_active     (clear_active),
    .clear_read       (clear_read),
    .clear_pair       (clear_pair),
    .clear_line       (clear_line),
    .clear_topbit     (clear_topbit),
    .clear_busy_next  (clear_busy_next),
    .hazard_valid     (hazard_valid),
    .hazard_line      (hazard_line),
    .write_done_valid (write_done_valid),
    .write_done_id    (write_done_id),
    .write_done_grant (write_done_grant)
  );

  // LOOKUP
  logic        reprobe_valid;
  logic [4:0]  reprobe_walk;
  logic [28:0] reprobe_line;
  logic        reprobe_topbit;
  logic [1:0]  reprobe_pair;
  logic        reprobe_issue;
  logic        install_load;
  logic [2:0]  install_level;
  logic [28:0] install_line;
  logic        install_topbit;
  logic        install_poisoned;
  logic [511:0] install_node;
  logic        install_ready;
  logic        install_write;
  logic        lookup_idle;

  itc_lookup u_lookup (
    .clk              (mc_clk),
    .reset_n          (mc_reset_n),
    .cfg_depth        (cfg_depth),
    .cfg_pin_base     (cfg_pin_base),
    .cfg_pin_limit    (cfg_pin_limit),
    .cfg_pin_enable   (cfg_pin_enable),
    .sweep_request    (sweep_request),
    .sweep_busy       (sweep_busy),
    .head_valid       (head_valid),
    .head_write       (head_write),
    .head_outside     (head_outside),
    .head_line        (head_line),
    .head_id          (head_id),
    .head_topbit      (head_topbit),
    .head_issue       (head_issue),
    .clear_idle       (clear_idle),
    .clear_active     (clear_active),
    .clear_read       (clear_read),
    .clear_pair       (clear_pair),
    .clear_line       (clear_line),
    .clear_topbit     (clear_topbit),
    .clear_start      (clear_start),
    .hazard_valid     (hazard_valid),
    .hazard_line      (hazard_line),
    .flush_poison     (flush_poison),
    .reprobe_valid    (reprobe_valid),
    .reprobe_walk     (reprobe_walk),
    .reprobe_line     (reprobe_line),
    .reprobe_topbit   (reprobe_topbit),
    .reprobe_pair     (reprobe_pair),
    .reprobe_issue    (reprobe_issue),
    .install_load     (install_load),
    .install_level    (install_level),
    .install_line     (install_line),
    .install_topbit   (install_topbit),
    .install_poisoned (install_poisoned),
    .install_node     (install_node),
    .install_ready    (install_ready),
    .install_write    (install_write),
    .result_valid     (result_valid),
    .result_new       (result_new),
    .result_walk      (result_walk),
    .result_line      (result_line),
    .result_id        (result_id),
    .result_topbit    (result_topbit),
    .result_reprobe   (result_reprobe),
    .result_pair      (result_pair),
    .result_level     (result_level),
    .result_root      (result_root),
    .result_counter   (result_counter),
    .hit_valid        (hit_valid),
    .hit_id           (hit_id),
    .hit_bank         (hit_bank),
    .bank0_data       (bank0_data),
    .bank1_data       (bank1_data),
    .lookup_idle      (lookup_idle)
  );

  // WALK TABLE
  logic         fill_take;
  logic         walk_rsp_valid;
  logic [5:0]   walk_rsp_id;
  logic [2:0]   walk_rsp_status;
  logic [511:0] walk_rsp_node;
  logic         walk_rsp_grant;
  logic         walks_idle;
  logic         event_walk_started;
  logic         event_miss_sent;
  logic         event_integrity_fail;
  logic         event_dropped_fill;
  logic         event_poisoned_walk;

  itc_walks #(.WALKS(WALKS)) u_walks (
    .clk                  (mc_clk),
    .reset_n              (mc_reset_n),
    .scan_en              (scan_en),
    .cfg_depth            (cfg_depth),
    .cfg_tree_base        (cfg_tree_base),
    .fill_hold            (sweep_busy || sweep_request || write_waiting_next || clear_busy_next),
    .result_valid         (result_valid),
    .result_new           (result_new),
    .result_walk          (result_walk),
    .result_line          (result_line),
    .result_id            (result_id),
    .result_topbit        (result_topbit),
    .result_reprobe       (result_reprobe),
    .result_pair          (result_pair),
    .result_level         (result_level),
    .result_root          (result_root),
    .result_counter       (result_counter),
    .reprobe_valid        (reprobe_valid),
    .reprobe_walk         (reprobe_walk),
    .reprobe_line         (reprobe_line),
    .reprobe_topbit       (reprobe_topbit),
    .reprobe_pair         (reprobe_pair),
    .reprobe_issue        (reprobe_issue),
    .miss_valid           (miss_valid),
    .miss_ready           (miss_ready),
    .miss_addr            (miss_addr),
    .miss_level           (miss_level),
    .miss_walk            (miss_walk),
    .miss_counter         (miss_counter),
    .miss_root            (miss_root),
    .fill_valid           (fill_valid),
    .fill_ready           (fill_ready),
    .fill_addr            (fill_addr),
    .fill_verified        (fill_verified),
    .fill_rewriting       (fill_rewriting),
    .fill_walk            (fill_walk),
    .fill_take            (fill_take),
    .install_ready        (install_ready),
    .install_load         (install_load),
    .install_level        (install_level),
    .install_line         (install_line),
    .install_topbit       (install_topbit),
    .install_poisoned     (install_poisoned),
    .install_node         (install_node),
    .hazard_valid         (hazard_valid),
    .hazard_line          (hazard_line),
    .flush_poison         (flush_poison),
    .walk_rsp_valid       (walk_rsp_valid),
    .walk_rsp_id          (walk_rsp_id),
    .walk_rsp_status      (walk_rsp_status),
    .walk_rsp_node        (walk_rsp_node),
    .walk_rsp_grant       (walk_rsp_grant),
    .walks_idle           (walks_idle),
    .walk_freed           (walk_freed),
    .event_walk_started   (event_walk_started),
    .event_miss_sent      (event_miss_sent),
    .event_integrity_fail (event_integrity_fail),
    .event_dropped_fill   (event_dropped_fill),
    .event_poisoned_walk  (event_poisoned_walk)
  );

  // DATAPATH
  itc_datapath u_datapath (
    .clk              (mc_clk),
    .reset_n          (mc_reset_n),
    .scan_en          (scan_en),
    .fill_take        (fill_take),
    .fill_node        (fill_node),
    .install_load     (install_load),
    .install_node     (install_node),
    .hit_valid        (hit_valid),
    .hit_id           (hit_id),
    .hit_bank         (hit_bank),
    .bank0_data       (bank0_data),
    .bank1_data       (bank1_data),
    .walk_rsp_valid   (walk_rsp_valid),
    .walk_rsp_id      (walk_rsp_id),
    .walk_rsp_status  (walk_rsp_status),
    .walk_rsp_node    (walk_rsp_node),
    .walk_rsp_grant   (walk_rsp_grant),
    .outside_push     (outside_push),
    .outside_id       (head_id),
    .outside_free     (outside_free),
    .write_done_valid (write_done_valid),
    .write_done_id    (write_done_id),
    .write_done_grant (write_done_grant),
    .rsp_valid        (rsp_valid),
    .rsp_ready        (rsp_ready),
    .rsp_id           (rsp_id),
    .rsp_status       (rsp_status),
    .rsp_node         (rsp_node),
    .rsp_release_hit  (rsp_release_hit)
  );

  // EVENTS AND IDLE
  always_ff @(posedge mc_clk) begin
    if (!mc_reset_n) begin
      event_pulse <= 8'd0;
      core_idle <= 1'b1;  // nothing is open in reset
    end else begin
      event_pulse <= {event_dropped_fill, event_poisoned_walk, clear_start, event_integrity_fail,
                      install_write, event_miss_sent, event_walk_started, hit_valid};
      core_idle <= front_empty && lookup_idle && walks_idle && clear_idle;
    end
  end

endmodule
