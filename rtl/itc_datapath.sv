// Fill and install registers, response queue and response arbiter.
module itc_datapath (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // FILL AND INSTALL
  input  logic         fill_take,
  input  logic [511:0] fill_node,
  input  logic         install_load,
  output logic [511:0] install_node,

  // HITS
  input  logic         hit_valid,
  input  logic [5:0]   hit_id,
  input  logic         hit_bank,
  input  logic [511:0] bank0_data,
  input  logic [511:0] bank1_data,

  // WALK RESPONSES
  input  logic         walk_rsp_valid,
  input  logic [5:0]   walk_rsp_id,
  input  logic [2:0]   walk_rsp_status,
  input  logic [511:0] walk_rsp_node,
  output logic         walk_rsp_grant,

  // OUTSIDE AND WRITE RESPONSES
  input  logic         outside_push,
  input  logic [5:0]   outside_id,
  output logic         outside_free,
  input  logic         write_done_valid,
  input  logic [5:0]   write_done_id,
  output logic         write_done_grant,

  // RESPONSE PORT
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [5:0]   rsp_id,
  output logic [2:0]   rsp_status,
  output logic [511:0] rsp_node,

  output logic         rsp_release_hit
);

  localparam logic [2:0] STATUS_READ_DONE  = 3'd0;
  localparam logic [2:0] STATUS_WRITE_DONE = 3'd1;
  localparam logic [2:0] STATUS_OUTSIDE    = 3'd4;

  // FILL REGISTER
  logic         fill_clk;
  logic [511:0] fill_held_node;
  logic         install_clk;

  itc_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_take),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_held_node <= fill_node;
  end

  // INSTALL REGISTER
  itc_clock_gate u_install_gate (
    .clk         (clk),
    .enable      (install_load),
    .test_enable (scan_en),
    .gated_clk   (install_clk)
  );

  always_ff @(posedge install_clk) begin
    install_node <= fill_held_node;
  end

  // OUTSIDE RESPONSE
  logic       outside_valid;
  logic [5:0] outside_held_id;
  logic       outside_grant;

  assign outside_free = !outside_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outside_valid <= 1'b0;
    end else if (outside_push) begin
      outside_valid <= 1'b1;
    end else if (outside_grant) begin
      outside_valid <= 1'b0;
    end
    if (outside_push) begin
      outside_held_id <= outside_id;
    end
  end

  // RESPONSE ARBITER
  logic       out_free;
  logic       queue_nonempty;
  logic       hit_class;
  logic       other_valid;
  logic       other_turn;
  logic       grant_other;
  logic       grant_hit;
  logic       queue_pop;
  logic       hit_direct;
  logic       hit_to_queue;
  logic [2:0] queue_count;

  assign out_free = !rsp_valid || rsp_ready;
  assign queue_nonempty = queue_count != 3'd0;
  assign hit_class = queue_nonempty || hit_valid;
  assign other_valid = write_done_valid || outside_valid || walk_rsp_valid;
  assign grant_other = out_free && other_valid && (!hit_class || other_turn);
  assign grant_hit = out_free && hit_class && !grant_other;
  assign queue_pop = grant_hit && queue_nonempty;
  assign hit_direct = grant_hit && !queue_nonempty;
  assign hit_to_queue = hit_valid && !hit_direct;
  assign write_done_grant = grant_other && write_done_valid;
  assign outside_grant = grant_other && !write_done_valid && outside_valid;
  assign walk_rsp_grant = grant_other && !write_done_valid && !outside_valid && walk_rsp_valid;
  assign rsp_release_hit = grant_hit;

  // Turns alternate while both classes wait, so hits cannot starve the walks.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      other_turn <= 1'b0;
    end else if (grant_hit) begin
      other_turn <= 1'b1;
    end else if (grant_other) begin
      other_turn <= 1'b0;
    end
  end

  // RESPONSE SKID QUEUE
  logic [511:0] hit_node;
  logic [1:0]   queue_write;
  logic [1:0]   queue_read;
  logic [511:0] queue_node [4];
  logic [5:0]   queue_id   [4];

  assign hit_node = hit_bank ? bank1_data : bank0_data;

  for (genvar entry = 0; entry < 4; entry++) begin : g_queue_entry
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = hit_to_queue && queue_write == 2'(entry);

    itc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [511:0] node;
    logic [5:0]   id;

    always_ff @(posedge entry_clk) begin
      node <= hit_node;
      id <= hit_id;
    end

    assign queue_node[entry] = node;
    assign queue_id[entry] = id;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (hit_to_queue) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(hit_to_queue) - 3'(queue_pop);
    end
  end

  // RESPONSE REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_valid <= 1'b0;
      rsp_id <= 6'd0;
      rsp_status <= 3'd0;
    end else if (out_free) begin
      rsp_valid <= grant_other || grant_hit;
      if (write_done_grant) begin
        rsp_id <= write_done_id;
        rsp_status <= STATUS_WRITE_DONE;
      end else if (outside_grant) begin
        rsp_id <= outside_held_id;
        rsp_status <= STATUS_OUTSIDE;
      end else if (walk_rsp_grant) begin
        rsp_id <= walk_rsp_id;
        rsp_status <= walk_rsp_status;
      end else if (queue_pop) begin
        rsp_id <= queue_id[queue_read];
        rsp_status <= STATUS_READ_DONE;
      end else if (hit_direct) begin
        rsp_id <= hit_id;
        rsp_status <= STATUS_READ_DONE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (walk_rsp_grant) begin
        rsp_node <= walk_rsp_node;
      end else if (grant_other) begin
        rsp_node <= 512'd0;
      end else if (queue_pop) begin
        rsp_node <= queue_node[queue_read];
      end else if (hit_direct) begin
        rsp_node <= hit_node;
      end
    end
  end

endmodule
