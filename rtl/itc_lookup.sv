// Tag and data banks with their arbiter, lookup pipeline, install and replacement.
module itc_lookup (
  input  logic            clk,
  input  logic            reset_n,

  // CONFIGURATION
  input  logic [3:0]      cfg_depth,
  input  logic [8*29-1:0] cfg_pin_base,
  input  logic [8*29-1:0] cfg_pin_limit,
  input  logic [7:0]      cfg_pin_enable,

  // SWEEP
  input  logic            sweep_request,
  output logic            sweep_busy,

  // FRONT HEAD
  input  logic            head_valid,
  input  logic            head_write,
  input  logic            head_outside,
  input  logic [28:0]     head_line,
  input  logic [5:0]      head_id,
  input  logic            head_topbit,
  output logic            head_issue,

  // TRUST CLEAR
  input  logic            clear_idle,
  input  logic            clear_active,
  input  logic            clear_read,
  input  logic [1:0]      clear_pair,
  input  logic [28:0]     clear_line,
  input  logic            clear_topbit,
  output logic            clear_start,
  input  logic            hazard_valid,
  input  logic [28:0]     hazard_line,
  input  logic            flush_poison,

  // RE-PROBE
  input  logic            reprobe_valid,
  input  logic [4:0]      reprobe_walk,
  input  logic [28:0]     reprobe_line,
  input  logic            reprobe_topbit,
  input  logic [1:0]      reprobe_pair,
  output logic            reprobe_issue,

  // INSTALL
  input  logic            install_load,
  input  logic [2:0]      install_level,
  input  logic [28:0]     install_line,
  input  logic            install_topbit,
  input  logic            install_poisoned,
  input  logic [511:0]    install_node,
  output logic            install_ready,
  output logic            install_write,

  // PROBE RESULTS
  output logic            result_valid,
  output logic            result_new,
  output logic [4:0]      result_walk,
  output logic [28:0]     result_line,
  output logic [5:0]      result_id,
  output logic            result_topbit,
  output logic            result_reprobe,
  output logic [1:0]      result_pair,
  output logic [2:0]      result_level,
  output logic            result_root,
  output logic [55:0]     result_counter,

  // HITS
  output logic            hit_valid,
  output logic [5:0]      hit_id,
  output logic            hit_bank,
  output logic [511:0]    bank0_data,
  output logic [511:0]    bank1_data,

  // STATUS
  output logic            lookup_idle
);

  localparam logic [2:0] OP_NONE    = 3'd0;
  localparam logic [2:0] OP_NEW     = 3'd1;
  localparam logic [2:0] OP_REPROBE = 3'd2;
  localparam logic [2:0] OP_CLEAR   = 3'd3;
  localparam logic [2:0] OP_INSTALL = 3'd4;

  // TREE GEOMETRY
  function automatic logic [4:0] level_shift(input logic [2:0] level);
    return {2'b00, level} + {1'b0, level, 1'b0};
  endfunction

  function automatic logic [5:0] node_set(input logic [28:0] line, input logic [2:0] level);
    logic [31:0] shifted;
    shifted = {3'b000, line} >> (level_shift(level) + 5'd3);
    return shifted[5:0];
  endfunction

  function automatic logic [19:0] node_tag(input logic [28:0] line, input logic [2:0] level);
    logic [31:0] shifted;
    shifted = {3'b000, line} >> (level_shift(level) + 5'd9);
    return shifted[19:0];
  endfunction

  function automatic logic [2:0] child_slot(input logic [28:0] line, input logic [2:0] level);
    logic [31:0] shifted;
    shifted = {3'b000, line} >> level_shift(level);
    return shifted[2:0];
  endfunction

  // Bit L is set when both lines share their level-L ancestor.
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

  // Covered lines of the node overlap an enabled pinned range.
  function automatic logic node_pinned(input logic [28:0] line, input logic [2:0] level,
                                       input logic [8*29-1:0] pin_base, input logic [8*29-1:0] pin_limit,
                                       input logic [7:0] pin_enable);
    logic [28:0] low_mask;
    logic [28:0] first_line;
    logic [28:0] last_line;
    logic        overlap;
    low_mask = ~(29'h1fff_ffff << (level_shift(level) + 5'd3));
    first_line = line & ~low_mask;
    last_line = line | low_mask;
    overlap = 1'b0;
    for (int range = 0; range < 8; range++) begin
      overlap = overlap | (pin_enable[range] &&
                           first_line <= pin_limit[29*range +: 29] &&
                           pin_base[29*range +: 29] <= last_line);
    end
    return overlap;
  endfunction

  function automatic logic [1:0] way_encode(input logic [3:0] onehot);
    return {onehot[3] | onehot[2], onehot[3] | onehot[1]};
  endfunction

  // SWEEP STATE
  logic       sweep_pending;
  logic       sweep_active;
  logic [5:0] sweep_set;
  logic       sweep_start;
  logic       sweep_write;

  // STAGE 1 REGISTERS
  logic [2:0]  s1_kind;
  logic [4:0]  s1_walk;
  logic [28:0] s1_line;
  logic [5:0]  s1_id;
  logic        s1_topbit;
  logic [1:0]  s1_pair;
  logic        s1_pin;
  logic [5:0]  s1_set    [2];
  logic [19:0] s1_tag    [2];
  logic [2:0]  s1_level  [2];
  logic        s1_active [2];

  // STAGE 2 REGISTERS
  logic [2:0]  s2_kind;
  logic [4:0]  s2_walk;
  logic [28:0] s2_line;
  logic [5:0]  s2_id;
  logic        s2_topbit;
  logic [1:0]  s2_pair;
  logic [5:0]  s2_set    [2];
  logic        s2_active [2];
  logic        s2_hit    [2];
  logic [1:0]  s2_way    [2];
  logic [2:0]  s2_slot   [2];

  // INSTALL DESCRIPTOR
  logic        desc_valid;
  logic        desc_issued;
  logic [2:0]  desc_level;
  logic [28:0] desc_line;
  logic        desc_topbit;
  logic        desc_poisoned;
  logic        desc_bank;
  logic        desc_pin;

  // PSEUDO-LRU STATE
  logic [2:0] plru [2][64];

  // MACRO PINS
  logic        tag_ce   [2][4];
  logic        tag_we   [2][4];
  logic [5:0]  tag_addr [2];
  logic [27:0] tag_wd   [2][4];
  logic [27:0] tag_rd   [2][4];
  logic        data_ce   [2];
  logic        data_we   [2];
  logic [7:0]  data_addr [2];
  logic [511:0] data_rd  [2];

  // BANK ARBITER
  logic write_slot;
  logic banks_open;
  logic new_in_flight;
  logic install_want;
  logic install_issue;
  logic clear_read_now;

  assign write_slot = (s1_kind == OP_CLEAR) || (s1_kind == OP_INSTALL);
  assign sweep_start = sweep_pending && !sweep_active && !write_slot && !clear_active;
  assign sweep_write = sweep_active || sweep_start;
  assign sweep_busy = sweep_pending || sweep_active;
  assign banks_open = !sweep_pending && !sweep_active && !write_slot && !clear_active;
  assign new_in_flight = (s1_kind == OP_NEW) || (s2_kind == OP_NEW);
  assign install_want = desc_valid && !desc_issued;
  assign clear_read_now = clear_active && clear_read;

  assign clear_start = banks_open && clear_idle && head_valid && head_write && !head_outside && !new_in_flight;
  assign install_issue = banks_open && !clear_start && install_want;
  assign reprobe_issue = banks_open && !clear_start && !install_want && reprobe_valid;
  assign head_issue = banks_open && !clear_start && !install_want && !reprobe_valid &&
                      head_valid && !head_write && !head_outside;

  // ISSUE STAGE
  logic [2:0]  op_kind;
  logic [28:0] op_line;
  logic        op_topbit;
  logic [1:0]  op_pair;
  logic [4:0]  op_walk;
  logic [2:0]  op_level  [2];
  logic        op_active [2];
  logic [5:0]  op_set    [2];
  logic [19:0] op_tag    [2];

  always_comb begin
    op_kind = OP_NONE;
    op_line = head_line;
    op_topbit = head_topbit;
    op_pair = 2'd0;
    op_walk = reprobe_walk;
    if (clear_read_now) begin
      op_kind = OP_CLEAR;
      op_line = clear_line;
      op_topbit = clear_topbit;
      op_pair = clear_pair;
    end else if (clear_start) begin
      op_kind = OP_CLEAR;
    end else if (install_issue) begin
      op_kind = OP_INSTALL;
      op_line = desc_line;
      op_topbit = desc_topbit;
    end else if (reprobe_issue) begin
      op_kind = OP_REPROBE;
      op_line = reprobe_line;
      op_topbit = reprobe_topbit;
      op_pair = reprobe_pair;
    end else if (head_issue) begin
      op_kind = OP_NEW;
    end
  end

  assign desc_bank = desc_level[0] ^ desc_topbit;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (op_kind == OP_INSTALL) begin
        op_level[bank] = desc_level;
        op_active[bank] = desc_bank == bank[0];
      end else begin
        op_level[bank] = {op_pair, bank[0] ^ op_topbit};
        op_active[bank] = (op_kind != OP_NONE) && ({1'b0, op_level[bank]} < cfg_depth);
      end
      op_set[bank] = node_set(op_line, op_level[bank]);
      op_tag[bank] = node_tag(op_line, op_level[bank]);
    end
  end

  assign desc_pin = node_pinned(desc_line, desc_level, cfg_pin_base, cfg_pin_limit, cfg_pin_enable);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_kind <= OP_NONE;
    end else begin
      s1_kind <= op_kind;
    end
    s1_walk <= op_walk;
    s1_line <= op_line;
    s1_id <= head_id;
    s1_topbit <= op_topbit;
    s1_pair <= op_pair;
    s1_pin <= desc_pin;
    for (int bank = 0; bank < 2; bank++) begin
      s1_set[bank] <= op_set[bank];
      s1_tag[bank] <= op_tag[bank];
      s1_level[bank] <= op_level[bank];
      s1_active[bank] <= op_active[bank];
    end
  end

  // TAG COMPARE AND WAY ENCODE
  logic [3:0] way_match   [2];
  logic [3:0] way_trusted [2];
  logic       bank_hit    [2];
  logic [1:0] hit_way     [2];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int way = 0; way < 4; way++) begin
        way_match[bank][way] = s1_active[bank] && tag_rd[bank][way][23] &&
                               tag_rd[bank][way][22:20] == s1_level[bank] &&
                               tag_rd[bank][way][19:0] == s1_tag[bank];
        way_trusted[bank][way] = way_match[bank][way] && tag_rd[bank][way][24];
      end
      bank_hit[bank] = |way_trusted[bank];
      hit_way[bank] = way_encode(way_trusted[bank]);
    end
  end

  // VICTIM CHOICE
  logic [1:0]  victim_way   [2];
  logic [3:0]  victim_onehot [2];
  logic        keep_pinned  [2];
  logic [2:0]  plru_read    [2];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic [3:0] valid;
      logic [3:0] pinned;
      logic [3:0] others_pinned;
      logic       any_match;
      logic [1:0] match_way;
      logic [1:0] invalid_way;
      logic       left_open;
      logic       right_open;
      logic       go_right;
      logic       left_pick;
      logic       right_pick;
      logic [1:0] plru_way;
      logic       pinned_full;

      plru_read[bank] = plru[bank][s1_set[bank]];
      for (int way = 0; way < 4; way++) begin
        valid[way] = tag_rd[bank][way][23];
        pinned[way] = tag_rd[bank][way][25] && tag_rd[bank][way][23];
      end
      others_pinned[0] = pinned[1] & pinned[2] & pinned[3];
      others_pinned[1] = pinned[0] & pinned[2] & pinned[3];
      others_pinned[2] = pinned[0] & pinned[1] & pinned[3];
      others_pinned[3] = pinned[0] & pinned[1] & pinned[2];

      any_match = |way_match[bank];
      match_way = way_encode(way_match[bank]);
      if (!valid[0]) begin
        invalid_way = 2'd0;
      end else if (!valid[1]) begin
        invalid_way = 2'd1;
      end else if (!valid[2]) begin
        invalid_way = 2'd2;
      end else begin
        invalid_way = 2'd3;
      end

      left_open = !pinned[0] || !pinned[1];
      right_open = !pinned[2] || !pinned[3];
      if (!left_open) begin
        go_right = 1'b1;
      end else if (!right_open) begin
        go_right = 1'b0;
      end else begin
        go_right = plru_read[bank][0];
      end
      left_pick = pinned[0] ? 1'b1 : (pinned[1] ? 1'b0 : plru_read[bank][1]);
      right_pick = pinned[2] ? 1'b1 : (pinned[3] ? 1'b0 : plru_read[bank][2]);
      plru_way = go_right ? {1'b1, right_pick} : {1'b0, left_pick};

      if (any_match) begin
        victim_way[bank] = match_way;
      end else if (!(&valid)) begin
        victim_way[bank] = invalid_way;
      end else begin
        victim_way[bank] = plru_way;
      end
      victim_onehot[bank] = 4'b0001 << victim_way[bank];

      // A node rewritten in place keeps its pinned bit.
      pinned_full = |others_pinned;
      keep_pinned[bank] = any_match ? pinned[match_way] : (s1_pin && !pinned_full);
    end
  end

  // TAG BANKS
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic [27:0] new_entry;
      new_entry = {2'b00, keep_pinned[bank], !desc_poisoned, 1'b1, s1_level[bank], s1_tag[bank]};
      if (sweep_write) begin
        tag_addr[bank] = sweep_set;
      end else if (write_slot) begin
        tag_addr[bank] = s1_set[bank];
      end else begin
        tag_addr[bank] = op_set[bank];
      end
      for (int way = 0; way < 4; way++) begin
        logic slot_we;
        slot_we = ((s1_kind == OP_CLEAR) && way_match[bank][way]) ||
                  ((s1_kind == OP_INSTALL) && s1_active[bank] && victim_onehot[bank][way]);
        tag_we[bank][way] = sweep_write || slot_we;
        tag_ce[bank][way] = sweep_write || slot_we || (!write_slot && op_active[bank]);
        if (sweep_write) begin
          tag_wd[bank][way] = 28'd0;
        end else if (s1_kind == OP_CLEAR) begin
          tag_wd[bank][way] = tag_rd[bank][way] & ~(28'd1 << 24);
        end else begin
          tag_wd[bank][way] = new_entry;
        end
      end
    end
  end

  assign install_write = s1_kind == OP_INSTALL;

  for (genvar bank = 0; bank < 2; bank++) begin : g_tag_bank
    for (genvar way = 0; way < 4; way++) begin : g_tag_way
      itc_tag_ram u_tag_ram (
        .clk          (clk),
        .chip_enable  (tag_ce[bank][way]),
        .write_enable (tag_we[bank][way]),
        .address      (tag_addr[bank]),
        .write_data   (tag_wd[bank][way]),
        .read_data    (tag_rd[bank][way])
      );
    end
  end

  // DATA BANKS
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic install_data;
      logic probe_read;
      install_data = (s2_kind == OP_INSTALL) && s2_active[bank];
      probe_read = ((s1_kind == OP_NEW) || (s1_kind == OP_REPROBE)) && bank_hit[bank];
      data_we[bank] = install_data;
      data_ce[bank] = install_data || probe_read;
      data_addr[bank] = install_data ? {s2_way[bank], s2_set[bank]} : {hit_way[bank], s1_set[bank]};
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_data_bank
    for (genvar slice = 0; slice < 8; slice++) begin : g_data_slice
      itc_data_ram u_data_ram (
        .clk          (clk),
        .chip_enable  (data_ce[bank]),
        .write_enable (data_we[bank]),
        .address      (data_addr[bank]),
        .write_data   (install_node[64*slice +: 64]),
        .read_data    (data_rd[bank][64*slice +: 64])
      );
    end
  end

  // STAGE 2 REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_kind <= OP_NONE;
    end else begin
      s2_kind <= (s1_kind == OP_CLEAR) ? OP_NONE : s1_kind;
    end
    s2_walk <= s1_walk;
    s2_line <= s1_line;
    s2_id <= s1_id;
    s2_topbit <= s1_topbit;
    s2_pair <= s1_pair;
    for (int bank = 0; bank < 2; bank++) begin
      s2_set[bank] <= s1_set[bank];
      s2_active[bank] <= s1_active[bank];
      s2_hit[bank] <= bank_hit[bank];
      s2_way[bank] <= (s1_kind == OP_INSTALL) ? victim_way[bank] : hit_way[bank];
      s2_slot[bank] <= child_slot(s1_line, s1_level[bank]);
    end
  end

  // PSEUDO-LRU UPDATE
  logic stop_touch [2];

  // Only the node that stops a lookup counts as used.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (bank[0] == s2_topbit) begin
        stop_touch[bank] = s2_hit[bank];
      end else begin
        stop_touch[bank] = s2_hit[bank] && !s2_hit[1 - bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      logic touch;
      touch = s2_active[bank] && ((s2_kind == OP_INSTALL) ||
              (((s2_kind == OP_NEW) || (s2_kind == OP_REPROBE)) && stop_touch[bank]));
      for (int set = 0; set < 64; set++) begin
        if (!reset_n || sweep_start) begin
          plru[bank][set] <= 3'd0;
        end else if (touch && s2_set[bank] == set[5:0]) begin
          plru[bank][set][0] <= !s2_way[bank][1];
          if (s2_way[bank][1]) begin
            plru[bank][set][2] <= !s2_way[bank][0];
          end else begin
            plru[bank][set][1] <= !s2_way[bank][0];
          end
        end
      end
    end
  end

  // PROBE RESULT
  logic        low_hit;
  logic        high_hit;
  logic [55:0] bank_counter [2];
  logic [55:0] low_counter;
  logic [55:0] high_counter;
  logic        probe_done;
  logic        top_reached;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_counter[bank] = data_rd[bank][56*s2_slot[bank] +: 56];
    end
  end

  assign low_hit = s2_topbit ? s2_hit[1] : s2_hit[0];
  assign high_hit = s2_topbit ? s2_hit[0] : s2_hit[1];
  assign low_counter = s2_topbit ? bank_counter[1] : bank_counter[0];
  assign high_counter = s2_topbit ? bank_counter[0] : bank_counter[1];
  assign probe_done = (s2_kind == OP_NEW) || (s2_kind == OP_REPROBE);
  assign top_reached = ({1'b0, s2_pair, 1'b0} + 4'd2) >= cfg_depth;

  assign hit_valid = (s2_kind == OP_NEW) && low_hit;
  assign hit_id = s2_id;
  assign hit_bank = s2_topbit;
  assign bank0_data = data_rd[0];
  assign bank1_data = data_rd[1];

  assign result_valid = probe_done && !hit_valid;
  assign result_new = s2_kind == OP_NEW;
  assign result_walk = s2_walk;
  assign result_line = s2_line;
  assign result_id = s2_id;
  assign result_topbit = s2_topbit;
  assign result_pair = s2_pair + 2'd1;

  always_comb begin
    result_reprobe = 1'b0;
    result_root = 1'b0;
    result_counter = 56'd0;
    result_level = cfg_depth[2:0] - 3'd1;
    if (low_hit) begin
      result_level = {s2_pair, 1'b0} - 3'd1;
      result_counter = low_counter;
    end else if (high_hit) begin
      result_level = {s2_pair, 1'b0};
      result_counter = high_counter;
    end else if (top_reached) begin
      result_root = 1'b1;
    end else begin
      result_reprobe = 1'b1;
    end
  end

  // INSTALL DESCRIPTOR
  logic [7:0]  load_shared;
  logic [7:0]  held_shared;
  logic        poison_load;
  logic        poison_held;

  assign load_shared = shared_levels(install_line, hazard_line);
  assign held_shared = shared_levels(desc_line, hazard_line);
  assign poison_load = hazard_valid && load_shared[install_level];
  assign poison_held = hazard_valid && held_shared[desc_level];
  assign install_ready = !desc_valid || (s2_kind == OP_INSTALL);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      desc_valid <= 1'b0;
      desc_issued <= 1'b0;
      desc_poisoned <= 1'b0;
    end else begin
      if (install_load) begin
        desc_valid <= 1'b1;
        desc_issued <= 1'b0;
        desc_poisoned <= install_poisoned || poison_load;
      end else begin
        if (s2_kind == OP_INSTALL) begin
          desc_valid <= 1'b0;
        end
        if (install_issue) begin
          desc_issued <= 1'b1;
        end
        // An install loaded while the flush poison is high waits for the sweep, so it
        // takes the poison here on the next edge.
        if (poison_held || flush_poison) begin
          desc_poisoned <= 1'b1;
        end
      end
    end
    if (install_load) begin
      desc_level <= install_level;
      desc_line <= install_line;
      desc_topbit <= install_topbit;
    end
  end

  // SWEEP
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_pending <= 1'b1;
      sweep_active <= 1'b0;
      sweep_set <= 6'd0;
    end else begin
      if (sweep_request) begin
        sweep_pending <= 1'b1;
      end else if (sweep_start) begin
        sweep_pending <= 1'b0;
      end
      if (sweep_write) begin
        sweep_set <= sweep_set + 6'd1;
        sweep_active <= sweep_set != 6'd63;
      end
    end
  end

  assign lookup_idle = (s1_kind == OP_NONE) && (s2_kind == OP_NONE) && !desc_valid;

endmodule
