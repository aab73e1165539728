// Walk table with its miss port, fill matching, poison and node buffers.
module itc_walks #(
  parameter int WALKS = 16
) (
  input  logic           clk,
  input  logic           reset_n,
  input  logic           scan_en,

  // CONFIGURATION
  input  logic [3:0]     cfg_depth,
  input  logic [45:6]    cfg_tree_base,
  input  logic           fill_hold,

  // PROBE RESULTS
  input  logic           result_valid,
  input  logic           result_new,
  input  logic [4:0]     result_walk,
  input  logic [28:0]    result_line,
  input  logic [5:0]     result_id,
  input  logic           result_topbit,
  input  logic           result_reprobe,
  input  logic [1:0]     result_pair,
  input  logic [2:0]     result_level,
  input  logic           result_root,
  input  logic [55:0]    result_counter,

  // RE-PROBE
  output logic           reprobe_valid,
  output logic [4:0]     reprobe_walk,
  output logic [28:0]    reprobe_line,
  output logic           reprobe_topbit,
  output logic [1:0]     reprobe_pair,
  input  logic           reprobe_issue,

  // MISS PORT
  output logic           miss_valid,
  input  logic           miss_ready,
  output logic [45:0]    miss_addr,
  output logic [2:0]     miss_level,
  output logic [4:0]     miss_walk,
  output logic [55:0]    miss_counter,
  output logic           miss_root,

  // FILL PORT
  input  logic           fill_valid,
  output logic           fill_ready,
  input  logic [45:0]    fill_addr,
  input  logic           fill_verified,
  input  logic           fill_rewriting,
  input  logic [4:0]     fill_walk,
  output logic           fill_take,

  // INSTALL
  input  logic           install_ready,
  output logic           install_load,
  output logic [2:0]     install_level,
  output logic [28:0]    install_line,
  output logic           install_topbit,
  output logic           install_poisoned,
  input  logic [511:0]   install_node,

  // HAZARD
  input  logic           hazard_valid,
  input  logic [28:0]    hazard_line,
  input  logic           flush_poison,

  // RESPONSES
  output logic           walk_rsp_valid,
  output logic [5:0]     walk_rsp_id,
  output logic [2:0]     walk_rsp_status,
  output logic [511:0]   walk_rsp_node,
  input  logic           walk_rsp_grant,

  // STATUS AND EVENTS
  output logic           walks_idle,
  output logic           walk_freed,
  output logic           event_walk_started,
  output logic           event_miss_sent,
  output logic           event_integrity_fail,
  output logic           event_dropped_fill,
  output logic           event_poisoned_walk
);

  localparam logic [2:0] WALK_FREE        = 3'd0;
  localparam logic [2:0] WALK_REPROBE     = 3'd1;
  localparam logic [2:0] WALK_PROBING     = 3'd2;
  localparam logic [2:0] WALK_MISS_READY  = 3'd3;
  localparam logic [2:0] WALK_MISS_QUEUED = 3'd4;
  localparam logic [2:0] WALK_WAIT_FILL   = 3'd5;
  localparam logic [2:0] WALK_FILLED      = 3'd6;
  localparam logic [2:0] WALK_RESPOND     = 3'd7;

  localparam logic [2:0] STATUS_READ_DONE      = 3'd0;
  localparam logic [2:0] STATUS_INTEGRITY_FAIL = 3'd2;
  localparam logic [2:0] STATUS_RETRY          = 3'd3;

  // TREE GEOMETRY
  function automatic logic [4:0] level_shift(input logic [2:0] level);
    return {2'b00, level} + {1'b0, level, 1'b0};
  endfunction

  function automatic logic [2:0] child_slot(input logic [28:0] line, input logic [2:0] level);
    logic [31:0] shifted;
    shifted = {3'b000, line} >> level_shift(level);
    return shifted[2:0];
  endfunction

  // Levels are stored leaf first, so the level offset sits above the index bits.
  function automatic logic [45:0] node_address(input logic [45:6] base, input logic [3:0] depth,
                                               input logic [28:0] line, input logic [2:0] level);
    logic [31:0] index;
    logic [45:0] offset;
    int          top;
    top = depth[3] ? 8 : int'(depth[2:0]);
    offset = 46'd0;
    for (int below = 0; below < 7; below++) begin
      if (below < int'(level)) begin
        offset[3*top + 8 - 3*below] = 1'b1;
      end
    end
    index = {3'b000, line} >> (level_shift(level) + 5'd3);
    offset[37:6] = offset[37:6] | index;
    return {base, 6'd0} + offset;
  endfunction

  function automatic logic [7:0] shared_levels(input logic [28:0] line_a, input logic [28:0] line_b);
    logic [8:0] group_equal;
    logic [7:0] shared;
    for (int group = 0; group < 8; group++) begin
      group_equal[group] = line_a[3*group+3 +: 3] == line_b[3*group+3 +: 3];
    end
    group_equal[8] = line_a[28:27] == line_b[28:27];
    shared[7] = group_equal[8] & group_equal[7];
    for (int level = 6; level >= 0; level--) begin
      shared[level] = shared[level+1] & group_equal[level];
    end
    return shared;
  endfunction

  function automatic logic [WALKS-1:0] lowest_set(input logic [WALKS-1:0] request);
    return request & ~(request - WALKS'(1));
  endfunction

  // Walks are served in turn: the search starts just above the walk picked last.
  function automatic logic [WALKS-1:0] pick_in_turn(input logic [WALKS-1:0] request,
                                                    input logic [WALKS-1:0] above_last);
    logic [WALKS-1:0] above;
    above = request & above_last;
    return (|above) ? lowest_set(above) : lowest_set(request);
  endfunction

  function automatic logic [WALKS-1:0] walks_above(input logic [WALKS-1:0] onehot);
    return ~(onehot | (onehot - WALKS'(1)));
  endfunction

  function automatic logic [4:0] onehot_index(input logic [WALKS-1:0] onehot);
    logic [4:0] index;
    index = 5'd0;
    for (int walk = 0; walk < WALKS; walk++) begin
      index = index | ({5{onehot[walk]}} & 5'(walk));
    end
    return index;
  endfunction

  // WALK TABLE
  logic [2:0]  walk_state     [WALKS];
  logic [5:0]  walk_id        [WALKS];
  logic [28:0] walk_line      [WALKS];
  logic        walk_topbit    [WALKS];
  logic [2:0]  walk_level     [WALKS];
  logic        walk_root      [WALKS];
  logic [55:0] walk_counter   [WALKS];
  logic [7:0]  walk_poison    [WALKS];
  logic [45:0] walk_miss_addr [WALKS];
  logic [2:0]  walk_status    [WALKS];
  logic [WALKS-1:0] poison_report;
  logic [511:0] walk_node     [WALKS];

  logic [WALKS-1:0] state_free;
  logic [WALKS-1:0] state_reprobe;
  logic [WALKS-1:0] state_miss_ready;
  logic [WALKS-1:0] state_respond;

  always_comb begin
    for (int walk = 0; walk < WALKS; walk++) begin
      state_free[walk] = walk_state[walk] == WALK_FREE;
      state_reprobe[walk] = walk_state[walk] == WALK_REPROBE;
      state_miss_ready[walk] = walk_state[walk] == WALK_MISS_READY;
      state_respond[walk] = walk_state[walk] == WALK_RESPOND;
    end
  end

  // ALLOCATION
  logic [WALKS-1:0] alloc_onehot;
  logic [WALKS-1:0] result_onehot;

  assign alloc_onehot = lowest_set(state_free);

  always_comb begin
    for (int walk = 0; walk < WALKS; walk++) begin
      result_onehot[walk] = result_valid && (result_new ? alloc_onehot[walk] : result_walk == 5'(walk));
    end
  end

  // RE-PROBE PICK
  logic [WALKS-1:0] reprobe_pick;
  logic [WALKS-1:0] reprobe_above;
  logic             reprobe_load;

  assign reprobe_pick = pick_in_turn(state_reprobe, reprobe_above);
  assign reprobe_load = (!reprobe_valid || reprobe_issue) && (|state_reprobe);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reprobe_valid <= 1'b0;
      reprobe_above <= '0;
    end else if (reprobe_load) begin
      reprobe_valid <= 1'b1;
      reprobe_above <= walks_above(reprobe_pick);
    end else if (reprobe_issue) begin
      reprobe_valid <= 1'b0;
    end
    if (reprobe_load) begin
      logic [28:0] line;
      logic        topbit;
      logic [1:0]  pair;
      line = 29'd0;
      topbit = 1'b0;
      pair = 2'd0;
      for (int walk = 0; walk < WALKS; walk++) begin
        line = line | ({29{reprobe_pick[walk]}} & walk_line[walk]);
        topbit = topbit | (reprobe_pick[walk] & walk_topbit[walk]);
        pair = pair | ({2{reprobe_pick[walk]}} & walk_level[walk][1:0]);
      end
      reprobe_walk <= onehot_index(reprobe_pick);
      reprobe_line <= line;
      reprobe_topbit <= topbit;
      reprobe_pair <= pair;
    end
  end

  // MISS PICK
  logic [WALKS-1:0] miss_pick;
  logic [WALKS-1:0] miss_above;
  logic             pick_valid;
  logic             pick_first;
  logic [4:0]       pick_walk;
  logic [28:0]      pick_line;
  logic [2:0]       pick_level;
  logic [55:0]      pick_counter;
  logic             pick_root;
  logic             pick_load;
  logic             pick_send;
  logic [45:0]      pick_address;

  // The pick register loads only when empty, so miss_ready reaches no more than the port registers.
  assign miss_pick = pick_in_turn(state_miss_ready, miss_above);
  assign pick_send = pick_valid && (!miss_valid || miss_ready);
  assign pick_load = !pick_valid && (|state_miss_ready);
  assign pick_address = node_address(cfg_tree_base, cfg_depth, pick_line, pick_level);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pick_valid <= 1'b0;
      pick_first <= 1'b0;
      miss_above <= '0;
    end else begin
      pick_first <= pick_load;
      if (pick_load) begin
        pick_valid <= 1'b1;
        miss_above <= walks_above(miss_pick);
      end else if (pick_send) begin
        pick_valid <= 1'b0;
      end
    end
    if (pick_load) begin
      logic [28:0] line;
      logic [2:0]  level;
      logic [55:0] counter;
      logic        root;
      line = 29'd0;
      level = 3'd0;
      counter = 56'd0;
      root = 1'b0;
      for (int walk = 0; walk < WALKS; walk++) begin
        line = line | ({29{miss_pick[walk]}} & walk_line[walk]);
        level = level | ({3{miss_pick[walk]}} & walk_level[walk]);
        counter = counter | ({56{miss_pick[walk]}} & walk_counter[walk]);
        root = root | (miss_pick[walk] & walk_root[walk]);
      end
      pick_walk <= onehot_index(miss_pick);
      pick_line <= line;
      pick_level <= level;
      pick_counter <= root ? 56'd0 : counter;
      pick_root <= root;
    end
  end

  // MISS PORT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      miss_valid <= 1'b0;
      miss_addr <= 46'd0;
      miss_level <= 3'd0;
      miss_walk <= 5'd0;
      miss_counter <= 56'd0;
      miss_root <= 1'b0;
    end else if (pick_send) begin
      miss_valid <= 1'b1;
      miss_addr <= pick_address;
      miss_level <= pick_level;
      miss_walk <= pick_walk;
      miss_counter <= pick_counter;
      miss_root <= pick_root;
    end else if (miss_ready) begin
      miss_valid <= 1'b0;
    end
  end

  // FILL REGISTER
  logic        fill_held;
  logic [45:0] fill_held_addr;
  logic        fill_held_verified;
  logic        fill_held_rewriting;
  logic [4:0]  fill_held_walk;
  logic        fill_consume;
  logic        fill_held_next;

  assign fill_take = fill_valid && fill_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_held <= 1'b0;
      fill_ready <= 1'b0;
    end else begin
      fill_held <= fill_held_next;
      fill_ready <= !fill_hold && !fill_held_next;
    end
    if (fill_take) begin
      fill_held_addr <= fill_addr;
      fill_held_verified <= fill_verified;
      fill_held_rewriting <= fill_rewriting;
      fill_held_walk <= fill_walk;
    end
  end

  // FILL MATCH
  logic [WALKS-1:0] fill_onehot;
  logic [2:0]       match_state;
  logic [45:0]      match_address;
  logic [2:0]       match_level;
  logic [28:0]      match_line;
  logic             match_topbit;
  logic [7:0]       match_poison;
  logic             fill_match;
  logic             fill_fail;
  logic             fill_drop;
  logic [2:0]       fail_status;

  always_comb begin
    match_state = 3'd0;
    match_address = 46'd0;
    match_level = 3'd0;
    match_line = 29'd0;
    match_topbit = 1'b0;
    match_poison = 8'd0;
    for (int walk = 0; walk < WALKS; walk++) begin
      fill_onehot[walk] = fill_held_walk == 5'(walk);
      match_state = match_state | ({3{fill_onehot[walk]}} & walk_state[walk]);
      match_address = match_address | ({46{fill_onehot[walk]}} & walk_miss_addr[walk]);
      match_level = match_level | ({3{fill_onehot[walk]}} & walk_level[walk]);
      match_line = match_line | ({29{fill_onehot[walk]}} & walk_line[walk]);
      match_topbit = match_topbit | (fill_onehot[walk] & walk_topbit[walk]);
      match_poison = match_poison | ({8{fill_onehot[walk]}} & walk_poison[walk]);
    end
  end

  assign fill_match = fill_held && (|fill_onehot) && match_state == WALK_WAIT_FILL &&
                      match_address == fill_held_addr;
  assign install_load = fill_match && fill_held_verified && install_ready;
  assign fill_fail = fill_match && !fill_held_verified;
  assign fill_drop = fill_held && !fill_match;
  assign fill_consume = fill_held && (install_ready || !fill_match || !fill_held_verified);
  assign fill_held_next = (fill_held && !fill_consume) || fill_take;
  assign fail_status = (fill_held_rewriting || match_poison[match_level]) ? STATUS_RETRY : STATUS_INTEGRITY_FAIL;

  assign install_level = match_level;
  assign install_line = match_line;
  assign install_topbit = match_topbit;
  assign install_poisoned = match_poison[match_level];

  // INSTALLED FILL
  logic        fresh_valid;
  logic [4:0]  fresh_walk;
  logic [2:0]  fresh_level;
  logic [2:0]  fresh_slot;
  logic [55:0] fresh_counter;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fresh_valid <= 1'b0;
    end else begin
      fresh_valid <= install_load;
    end
    if (install_load) begin
      fresh_walk <= fill_held_walk;
      fresh_level <= match_level;
      fresh_slot <= child_slot(match_line, match_level);
    end
  end

  assign fresh_counter = install_node[56*fresh_slot +: 56];

  // RESPONSE PICK
  logic [WALKS-1:0] respond_ready;
  logic [WALKS-1:0] respond_pick;
  logic [WALKS-1:0] respond_above;
  logic [WALKS-1:0] respond_onehot;
  logic [WALKS-1:0] respond_node_select;
  logic             respond_load;

  assign respond_ready = state_respond & ~(walk_rsp_valid ? respond_onehot : '0);
  assign respond_pick = pick_in_turn(respond_ready, respond_above);
  assign respond_load = (!walk_rsp_valid || walk_rsp_grant) && (|respond_ready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_rsp_valid <= 1'b0;
      respond_above <= '0;
      respond_onehot <= '0;
      respond_node_select <= '0;
    end else if (respond_load) begin
      logic [5:0] id;
      logic [2:0] status;
      id = 6'd0;
      status = 3'd0;
      for (int walk = 0; walk < WALKS; walk++) begin
        id = id | ({6{respond_pick[walk]}} & walk_id[walk]);
        status = status | ({3{respond_pick[walk]}} & walk_status[walk]);
      end
      walk_rsp_valid <= 1'b1;
      respond_above <= walks_above(respond_pick);
      walk_rsp_id <= id;
      walk_rsp_status <= status;
      respond_onehot <= respond_pick;
      respond_node_select <= (status == STATUS_READ_DONE) ? respond_pick : '0;
    end else if (walk_rsp_grant) begin
      walk_rsp_valid <= 1'b0;
      respond_onehot <= '0;
      respond_node_select <= '0;
    end
  end

  // The node select is registered, so the table read has a full cycle.
  always_comb begin
    walk_rsp_node = 512'd0;
    for (int walk = 0; walk < WALKS; walk++) begin
      walk_rsp_node = walk_rsp_node | ({512{respond_node_select[walk]}} & walk_node[walk]);
    end
  end

  // NODE BUFFERS
  for (genvar walk = 0; walk < WALKS; walk++) begin : g_node_buffer
    logic node_enable;
    logic node_clk;

    assign node_enable = fresh_valid && fresh_walk == 5'(walk) && fresh_level == 3'd0;

    itc_clock_gate u_node_gate (
      .clk         (clk),
      .enable      (node_enable),
      .test_enable (scan_en),
      .gated_clk   (node_clk)
    );

    logic [511:0] node;

    always_ff @(posedge node_clk) begin
      node <= install_node;
    end

    assign walk_node[walk] = node;
  end

  // HAZARD COMPARE
  logic [7:0] depth_mask;
  logic [7:0] hazard_mask [WALKS];

  always_comb begin
    for (int level = 0; level < 8; level++) begin
      depth_mask[level] = 4'(level) < cfg_depth;
    end
    for (int walk = 0; walk < WALKS; walk++) begin
      hazard_mask[walk] = (hazard_valid && !state_free[walk]) ?
                          (shared_levels(walk_line[walk], hazard_line) & depth_mask) : 8'd0;
    end
  end

  // POISONED WALK EVENTS
  logic [WALKS-1:0] report_pick;
  logic [WALKS-1:0] report_above;

  assign report_pick = pick_in_turn(poison_report, report_above);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      report_above <= '0;
    end else if (|poison_report) begin
      report_above <= walks_above(report_pick);
    end
  end

  // WALK ENTRIES
  always_ff @(posedge clk) begin
    for (int walk = 0; walk < WALKS; walk++) begin
      if (!reset_n) begin
        walk_state[walk] <= WALK_FREE;
        walk_poison[walk] <= 8'd0;
        poison_report[walk] <= 1'b0;
      end else begin
        if (result_onehot[walk]) begin
          walk_state[walk] <= result_reprobe ? WALK_REPROBE : WALK_MISS_READY;
        end
        if (reprobe_load && reprobe_pick[walk]) begin
          walk_state[walk] <= WALK_PROBING;
        end
        if (pick_load && miss_pick[walk]) begin
          walk_state[walk] <= WALK_MISS_QUEUED;
        end
        if (pick_first && pick_walk == 5'(walk)) begin
          walk_state[walk] <= WALK_WAIT_FILL;
        end
        if (fill_onehot[walk] && install_load) begin
          walk_state[walk] <= WALK_FILLED;
        end
        if (fill_onehot[walk] && fill_fail) begin
          walk_state[walk] <= WALK_RESPOND;
        end
        if (fresh_valid && fresh_walk == 5'(walk)) begin
          walk_state[walk] <= (fresh_level == 3'd0) ? WALK_RESPOND : WALK_MISS_READY;
        end
        if (walk_rsp_grant && respond_onehot[walk]) begin
          walk_state[walk] <= WALK_FREE;
        end

        // A flush poisons free entries too. Allocation overwrites them.
        if (result_valid && result_new && alloc_onehot[walk]) begin
          walk_poison[walk] <= {8{flush_poison}};
        end else begin
          walk_poison[walk] <= walk_poison[walk] | hazard_mask[walk] | {8{flush_poison}};
        end
        if (walk_poison[walk] == 8'd0 && hazard_mask[walk] != 8'd0) begin
          poison_report[walk] <= 1'b1;
        end else if (report_pick[walk]) begin
          poison_report[walk] <= 1'b0;
        end
      end

      if (result_valid && result_new && alloc_onehot[walk]) begin
        walk_id[walk] <= result_id;
        walk_line[walk] <= result_line;
        walk_topbit[walk] <= result_topbit;
      end
      if (result_onehot[walk]) begin
        walk_level[walk] <= result_reprobe ? {1'b0, result_pair} : result_level;
        walk_root[walk] <= result_root;
        walk_counter[walk] <= result_counter;
      end
      if (fresh_valid && fresh_walk == 5'(walk)) begin
        walk_level[walk] <= fresh_level - 3'd1;
        walk_root[walk] <= 1'b0;
        walk_counter[walk] <= fresh_counter;
        walk_status[walk] <= STATUS_READ_DONE;
      end
      if (pick_first && pick_walk == 5'(walk)) begin
        walk_miss_addr[walk] <= pick_address;
      end
      if (fill_onehot[walk] && fill_fail) begin
        walk_status[walk] <= fail_status;
      end
    end
  end

  // STATUS AND EVENTS
  assign walks_idle = (&state_free) && !pick_valid && !miss_valid && !fill_held && !fresh_valid;
  assign walk_freed = walk_rsp_grant;
  assign event_walk_started = result_valid && result_new;
  assign event_miss_sent = miss_valid && miss_ready;
  assign event_integrity_fail = fill_fail && fail_status == STATUS_INTEGRITY_FAIL;
  assign event_dropped_fill = fill_drop;
  assign event_poisoned_walk = |poison_report;

endmodule
