// Request front end with admission credits and window check.
module itc_front #(
  parameter int WALKS = 16
) (
  input  logic        clk,
  input  logic        reset_n,

  // REQUEST PORT
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [45:0] req_addr,
  input  logic        req_write,
  input  logic [5:0]  req_id,

  // ADMISSION
  input  logic [3:0]  cfg_depth,
  input  logic        cfg_ready,
  input  logic        cfg_enable,
  input  logic        sweep_hold,
  input  logic        clear_busy_next,
  input  logic        rsp_release_hit,
  input  logic        rsp_release_walk,
  input  logic        walk_release_hit,
  input  logic        walk_release_free,

  // HEAD
  output logic        head_valid,
  output logic        head_write,
  output logic        head_outside,
  output logic [28:0] head_line,
  output logic [5:0]  head_id,
  output logic        head_topbit,
  input  logic        head_issue,
  input  logic        clear_start,

  // OUTSIDE RESPONSES
  input  logic        outside_free,
  output logic        outside_push,

  output logic        front_empty,
  output logic        write_waiting_next     // a write is in the front end after this edge
);

  localparam int RSP_SLOTS = 4;

  // WINDOW CHECK
  logic [45:0] window_mask;
  logic        arrive_outside;
  logic        arrive_topbit;
  logic [28:0] arrive_line;
  logic [31:0] line_shifted;

  always_comb begin
    for (int bit_index = 0; bit_index < 46; bit_index++) begin
      window_mask[bit_index] = bit_index >= 3 * int'(cfg_depth) + 11;
    end
  end

  assign arrive_line = req_addr[34:6];
  assign arrive_outside = |(req_addr & window_mask);
  assign line_shifted = {3'b000, arrive_line} >> ({1'b0, cfg_depth} + {cfg_depth, 1'b0});
  assign arrive_topbit = line_shifted[0];

  // REQUEST AND SKID REGISTERS
  logic        accept;
  logic        head_pop;
  logic        head_free;
  logic        skid_valid;
  logic        skid_write;
  logic        skid_outside;
  logic [28:0] skid_line;
  logic [5:0]  skid_id;
  logic        skid_topbit;
  logic        head_valid_next;
  logic        skid_valid_next;
  logic        head_write_next;
  logic        skid_write_next;

  assign accept = req_valid && req_ready;
  assign outside_push = head_valid && head_outside && outside_free;
  assign head_pop = head_issue || clear_start || outside_push;
  assign head_free = !head_valid || head_pop;

  always_comb begin
    head_valid_next = head_valid;
    skid_valid_next = skid_valid;
    head_write_next = head_valid && head_write;
    skid_write_next = skid_valid && skid_write;
    if (head_free) begin
      if (skid_valid) begin
        head_valid_next = 1'b1;
        head_write_next = skid_write;
        skid_valid_next = accept;
        skid_write_next = accept && req_write;
      end else begin
        head_valid_next = accept;
        head_write_next = accept && req_write;
      end
    end else if (accept) begin
      skid_valid_next = 1'b1;
      skid_write_next = req_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
    end
    if (head_free) begin
      if (skid_valid) begin
        head_write <= skid_write;
        head_outside <= skid_outside;
        head_line <= skid_line;
        head_id <= skid_id;
        head_topbit <= skid_topbit;
      end else if (accept) begin
        head_write <= req_write;
        head_outside <= arrive_outside;
        head_line <= arrive_line;
        head_id <= req_id;
        head_topbit <= arrive_topbit;
      end
    end
    if (accept && !(head_free && !skid_valid)) begin
      skid_write <= req_write;
      skid_outside <= arrive_outside;
      skid_line <= arrive_line;
      skid_id <= req_id;
      skid_topbit <= arrive_topbit;
    end
  end

  // ADMISSION CREDITS
  logic       claim;
  logic [2:0] rsp_claims;
  logic [2:0] rsp_claims_next;
  logic [5:0] walk_claims;
  logic [5:0] walk_claims_next;
  logic       ready_next;

  assign claim = accept && !req_write && !arrive_outside;
  assign rsp_claims_next = rsp_claims + 3'(claim) - 3'(rsp_release_hit) - 3'(rsp_release_walk);
  assign walk_claims_next = walk_claims + 6'(claim) - 6'(walk_release_hit) - 6'(walk_release_free);

  // A write holds admission from its handshake until its response leaves.
  assign ready_next = cfg_ready && cfg_enable && !sweep_hold && !clear_busy_next &&
                      !head_write_next && !skid_write_next && !skid_valid_next &&
                      rsp_claims_next < 3'(RSP_SLOTS) && walk_claims_next < 6'(WALKS);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_claims <= 3'd0;
      walk_claims <= 6'd0;
      req_ready <= 1'b0;
    end else begin
      rsp_claims <= rsp_claims_next;
      walk_claims <= walk_claims_next;
      req_ready <= ready_next;
    end
  end

  assign front_empty = !head_valid && !skid_valid;
  assign write_waiting_next = head_write_next || skid_write_next;

endmodule
