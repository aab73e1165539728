// Trust clearer for write notifications.
module itc_clear (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [3:0]  cfg_depth,

  // START
  input  logic        clear_start,
  input  logic [28:0] head_line,
  input  logic [5:0]  head_id,
  input  logic        head_topbit,

  // BANK SLOTS
  output logic        clear_idle,
  output logic        clear_active,
  output logic        clear_read,
  output logic [1:0]  clear_pair,
  output logic [28:0] clear_line,
  output logic        clear_topbit,
  output logic        clear_busy_next,

  // HAZARD COMPARE
  output logic        hazard_valid,
  output logic [28:0] hazard_line,

  // RESPONSE
  output logic        write_done_valid,
  output logic [5:0]  write_done_id,
  input  logic        write_done_grant
);

  logic [2:0] slot;
  logic [2:0] last_slot;
  logic [2:0] pairs;

  // Each level pair takes a read slot and a write slot in both banks.
  assign pairs = 3'(cfg_depth[3:1]) + 3'(cfg_depth[0]);
  assign last_slot = {pairs[1:0], 1'b0} - 3'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_active <= 1'b0;
      write_done_valid <= 1'b0;
      slot <= 3'd0;
    end else begin
      if (clear_start) begin
        clear_active <= 1'b1;
        slot <= 3'd1;
      end else if (clear_active) begin
        slot <= slot + 3'd1;
        if (slot == last_slot) begin
          clear_active <= 1'b0;
          write_done_valid <= 1'b1;
        end
      end
      if (write_done_grant) begin
        write_done_valid <= 1'b0;
      end
    end
    if (clear_start) begin
      clear_line <= head_line;
      clear_topbit <= head_topbit;
      write_done_id <= head_id;
    end
  end

  assign clear_read = clear_active && !slot[0];
  assign clear_pair = slot[2:1];
  assign clear_idle = !clear_active && !write_done_valid;
  assign clear_busy_next = clear_start || clear_active || (write_done_valid && !write_done_grant);

  // The first write slot carries the compare, from the line register beside the walk table.
  assign hazard_valid = clear_active && slot == 3'd1;
  assign hazard_line = clear_line;

endmodule
