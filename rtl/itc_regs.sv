// AHB-Lite registers, configuration transfer to mc_clk and event counters.
module itc_regs (
  input  logic            fab_clk,
  input  logic            fab_rst_n,       // synchronous to fab_clk
  input  logic            mc_clk,
  input  logic            mc_reset_n,      // synchronized to mc_clk
  input  logic            mc_rst_n,        // raw pin
  input  logic            scan_en,
  input  logic            test_mode,

  // AHB-LITE
  input  logic            ahb_hsel,
  input  logic [11:0]     ahb_haddr,
  input  logic [1:0]      ahb_htrans,
  input  logic            ahb_hwrite,
  input  logic [2:0]      ahb_hsize,
  input  logic [2:0]      ahb_hburst,
  input  logic [3:0]      ahb_hprot,
  input  logic            ahb_hmastlock,
  input  logic [31:0]     ahb_hwdata,
  input  logic            ahb_hready,
  output logic [31:0]     ahb_hrdata,
  output logic            ahb_hreadyout,
  output logic            ahb_hresp,

  // CORE
  input  logic            core_idle,
  input  logic            sweep_busy,
  input  logic [7:0]      event_pulse,
  output logic            cfg_ready,
  output logic            cfg_enable,
  output logic [3:0]      cfg_depth,
  output logic [45:6]     cfg_tree_base,
  output logic [8*29-1:0] cfg_pin_base,
  output logic [8*29-1:0] cfg_pin_limit,
  output logic [7:0]      cfg_pin_enable,
  output logic            sweep_request,
  output logic            flush_poison
);

  localparam int PINS = 8;
  localparam int LINE_BITS = 29;
  localparam int EVENTS = 8;
  localparam logic [3:0] DEPTH_RESET = 4'd8;

  typedef enum logic [3:0] {
    KIND_NONE,
    KIND_CTRL,
    KIND_DEPTH,
    KIND_BASE_LOW,
    KIND_BASE_HIGH,
    KIND_STATUS,
    KIND_PIN_BASE,
    KIND_PIN_LIMIT,
    KIND_PIN_CTRL,
    KIND_EVENT
  } register_kind_t;

  typedef enum logic [2:0] {
    BUS_READY,
    BUS_ERROR,
    BUS_ERROR_END,
    BUS_DEPTH_WAIT,
    BUS_COUNTER_WAIT
  } bus_state_t;

  typedef enum logic [1:0] {
    HANDSHAKE_IDLE,
    HANDSHAKE_REQUEST,
    HANDSHAKE_RELEASE
  } handshake_state_t;

  typedef enum logic [2:0] {
    TAKE_IDLE,
    TAKE_APPLY,
    TAKE_HOLD,
    TAKE_SWEEP,
    TAKE_SWEEP_WAIT,
    TAKE_ACK
  } take_state_t;

  // CROSSINGS
  logic       config_request;          // fab_clk
  logic       snapshot_request;        // fab_clk
  logic       config_ack;              // mc_clk
  logic       snapshot_ack;            // mc_clk
  logic       config_wanted;           // mc_clk, configuration asked after reset
  logic       status_idle;             // mc_clk
  logic [31:0] event_count [EVENTS];   // mc_clk
  logic [31:0] snapshot_value [EVENTS]; // mc_clk, held while snapshot_ack is high

  logic       mc_rst_fab_sync_n;
  logic       config_ack_fab;
  logic       snapshot_ack_fab;
  logic       config_wanted_fab;
  logic       mc_ready_sync_fab;
  logic       mc_idle_fab;

  logic       fab_rst_mc_sync_n;
  logic       config_request_mc;
  logic       snapshot_request_mc;

  itc_sync #(.WIDTH(1)) u_mc_reset_to_fab (
    .clk (fab_clk),
    .d   (mc_rst_n),
    .q   (mc_rst_fab_sync_n)
  );

  itc_sync #(.WIDTH(5)) u_status_to_fab (
    .clk (fab_clk),
    .d   ({config_ack, snapshot_ack, config_wanted, cfg_ready, status_idle}),
    .q   ({config_ack_fab, snapshot_ack_fab, config_wanted_fab, mc_ready_sync_fab, mc_idle_fab})
  );

  // The pin carries the whole AHB input budget, so it is registered in
  // fab_clk before it crosses, to keep the crossing within its bound.
  logic fab_rst_held_n;

  always_ff @(posedge fab_clk) begin
    fab_rst_held_n <= fab_rst_n;
  end

  itc_sync #(.WIDTH(1)) u_fab_reset_to_mc (
    .clk (mc_clk),
    .d   (fab_rst_held_n),
    .q   (fab_rst_mc_sync_n)
  );

  itc_sync #(.WIDTH(2)) u_request_to_mc (
    .clk (mc_clk),
    .d   ({config_request, snapshot_request}),
    .q   ({config_request_mc, snapshot_request_mc})
  );

  // Test mode takes the raw pins, as the top does for mc_clk's own reset.
  logic mc_in_reset_fab;
  logic fab_in_reset_mc;
  logic mc_ready_fab;

  assign mc_in_reset_fab = test_mode ? !mc_rst_n : !mc_rst_fab_sync_n;
  assign fab_in_reset_mc = test_mode ? !fab_rst_n : !fab_rst_mc_sync_n;
  assign mc_ready_fab = mc_ready_sync_fab & !mc_in_reset_fab;

  // ==========================================================================
  // FAB_CLK SIDE
  // ==========================================================================

  // REGISTERS
  logic                 ctrl_enable;
  logic                 ctrl_flush;
  logic                 invalidate_pending;
  logic [3:0]           depth;
  logic [31:6]          tree_base_low;
  logic [45:32]         tree_base_high;
  logic [LINE_BITS-1:0] pin_base [PINS];
  logic [LINE_BITS-1:0] pin_limit [PINS];
  logic [PINS-1:0]      pin_enable;
  logic                 config_dirty;

  // BUS STATE
  bus_state_t           bus_state;
  bus_state_t           bus_state_next;
  logic                 write_pending;        // zero-wait write in its data phase
  register_kind_t       data_kind;
  logic [2:0]           data_slot;

  handshake_state_t     config_state;
  handshake_state_t     config_state_next;
  handshake_state_t     snapshot_state;
  handshake_state_t     snapshot_state_next;

  // ADDRESS DECODE
  register_kind_t       address_kind;
  logic [2:0]           address_slot;

  always_comb begin
    address_kind = KIND_NONE;
    address_slot = 3'd0;
    if (ahb_haddr[11:8] == 4'h0) begin
      case (ahb_haddr[7:2])
        6'h00: address_kind = KIND_CTRL;
        6'h01: address_kind = KIND_DEPTH;
        6'h02: address_kind = KIND_BASE_LOW;
        6'h03: address_kind = KIND_BASE_HIGH;
        6'h04: address_kind = KIND_STATUS;
        default: begin
          if (ahb_haddr[7:6] == 2'b01 || ahb_haddr[7:6] == 2'b10) begin
            address_slot = ahb_haddr[6:4] + 3'd4;
            case (ahb_haddr[3:2])
              2'd0: address_kind = KIND_PIN_BASE;
              2'd1: address_kind = KIND_PIN_LIMIT;
              2'd2: address_kind = KIND_PIN_CTRL;
              default: address_kind = KIND_NONE;
            endcase
          end
        end
      endcase
    end else if (ahb_haddr[11:5] == 7'b0001000) begin
      address_kind = KIND_EVENT;
      address_slot = ahb_haddr[4:2];
    end
  end

  // ACCESS CHECKS
  logic address_phase;
  logic word_access;
  logic geometry_write;
  logic enable_now;
  logic access_error;

  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1]
                       & (bus_state == BUS_READY || bus_state == BUS_ERROR_END);
  assign word_access = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00);
  assign geometry_write = ahb_hwrite & (address_kind == KIND_DEPTH
                                     || address_kind == KIND_BASE_LOW
                                     || address_kind == KIND_BASE_HIGH);

  // A CTRL write still in its data phase decides the enable seen by the next access.
  assign enable_now = (write_pending && data_kind == KIND_CTRL) ? ahb_hwdata[0] : ctrl_enable;

  always_comb begin
    access_error = 1'b0;
    if (!word_access || address_kind == KIND_NONE) begin
      access_error = 1'b1;
    end else if (ahb_hwrite && (address_kind == KIND_STATUS || address_kind == KIND_EVENT)) begin
      access_error = 1'b1;
    end else if (geometry_write && (enable_now || !mc_idle_fab)) begin
      access_error = 1'b1;
    end else if (!ahb_hwrite && address_kind == KIND_EVENT && !mc_ready_fab) begin
      access_error = 1'b1;
    end
  end

  // COMMITS
  logic depth_valid;
  logic commit_ctrl;
  logic commit_depth;
  logic commit_base_low;
  logic commit_base_high;
  logic [PINS-1:0] commit_pin_base;
  logic [PINS-1:0] commit_pin_limit;
  logic [PINS-1:0] commit_pin_ctrl;
  logic any_commit;

  assign depth_valid = (ahb_hwdata[3:0] != 4'd0) && (ahb_hwdata[3:0] <= 4'd8);
  assign commit_ctrl = write_pending && data_kind == KIND_CTRL;
  assign commit_depth = bus_state == BUS_DEPTH_WAIT && depth_valid;
  assign commit_base_low = write_pending && data_kind == KIND_BASE_LOW;
  assign commit_base_high = write_pending && data_kind == KIND_BASE_HIGH;

  always_comb begin
    for (int n = 0; n < PINS; n++) begin
      commit_pin_base[n] = write_pending && data_kind == KIND_PIN_BASE && data_slot == n[2:0];
      commit_pin_limit[n] = write_pending && data_kind == KIND_PIN_LIMIT && data_slot == n[2:0];
      commit_pin_ctrl[n] = write_pending && data_kind == KIND_PIN_CTRL && data_slot == n[2:0];
    end
  end

  assign any_commit = commit_ctrl | commit_depth | commit_base_low | commit_base_high
                    | (|commit_pin_base) | (|commit_pin_limit) | (|commit_pin_ctrl);

  // BUS SEQUENCE
  // A DEPTH write takes one wait state because its value is checked on hwdata, which
  // arrives only in the data phase, and hresp must come from a register.
  logic counter_done;

  assign counter_done = snapshot_state == HANDSHAKE_REQUEST && snapshot_ack_fab;

  always_comb begin
    bus_state_next = bus_state;
    if (address_phase) begin
      if (access_error) begin
        bus_state_next = BUS_ERROR;
      end else if (ahb_hwrite && address_kind == KIND_DEPTH) begin
        bus_state_next = BUS_DEPTH_WAIT;
      end else if (!ahb_hwrite && address_kind == KIND_EVENT) begin
        bus_state_next = BUS_COUNTER_WAIT;
      end else begin
        bus_state_next = BUS_READY;
      end
    end else begin
      case (bus_state)
        BUS_ERROR: bus_state_next = BUS_ERROR_END;
        BUS_ERROR_END: bus_state_next = BUS_READY;
        BUS_DEPTH_WAIT: bus_state_next = depth_valid ? BUS_READY : BUS_ERROR;
        BUS_COUNTER_WAIT: begin
          if (!mc_ready_fab) begin
            bus_state_next = BUS_ERROR;
          end else if (counter_done) begin
            bus_state_next = BUS_READY;
          end
        end
        default: bus_state_next = BUS_READY;
      endcase
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      bus_state <= BUS_READY;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      write_pending <= 1'b0;
      data_kind <= KIND_NONE;
      data_slot <= 3'd0;
    end else begin
      bus_state <= bus_state_next;
      ahb_hreadyout <= bus_state_next == BUS_READY || bus_state_next == BUS_ERROR_END;
      ahb_hresp <= bus_state_next == BUS_ERROR || bus_state_next == BUS_ERROR_END;
      write_pending <= address_phase && !access_error && ahb_hwrite && address_kind != KIND_DEPTH;
      if (address_phase) begin
        data_kind <= address_kind;
        data_slot <= address_slot;
      end
    end
  end

  // READ DATA
  logic        config_pending;
  logic [31:0] register_value;
  logic [31:0] field_mask;
  logic        forward_write;
  logic        load_read;
  logic        load_counter;
  logic [31:0] snapshot_word;
  logic        read_data_clk;

  assign config_pending = config_dirty | (config_state == HANDSHAKE_REQUEST) | write_pending;

  always_comb begin
    register_value = 32'd0;
    field_mask = 32'd0;
    case (address_kind)
      KIND_CTRL: begin
        register_value = {29'd0, ctrl_flush, 1'b0, ctrl_enable};
        field_mask = 32'h0000_0005;
      end
      KIND_DEPTH: register_value = {28'd0, depth};
      KIND_BASE_LOW: begin
        register_value = {tree_base_low, 6'd0};
        field_mask = 32'hFFFF_FFC0;
      end
      KIND_BASE_HIGH: begin
        register_value = {18'd0, tree_base_high};
        field_mask = 32'h0000_3FFF;
      end
      KIND_STATUS: register_value = {29'd0, config_pending, mc_idle_fab, mc_ready_fab};
      KIND_PIN_BASE: begin
        register_value = {3'd0, pin_base[address_slot]};
        field_mask = 32'h1FFF_FFFF;
      end
      KIND_PIN_LIMIT: begin
        register_value = {3'd0, pin_limit[address_slot]};
        field_mask = 32'h1FFF_FFFF;
      end
      KIND_PIN_CTRL: begin
        register_value = {31'd0, pin_enable[address_slot]};
        field_mask = 32'h0000_0001;
      end
      default: register_value = 32'd0;
    endcase
  end

  // A read right behind a write to the same register returns the written value.
  assign forward_write = write_pending && data_kind == address_kind && data_slot == address_slot;
  assign load_read = address_phase && !access_error && !ahb_hwrite && address_kind != KIND_EVENT;
  assign load_counter = bus_state == BUS_COUNTER_WAIT && mc_ready_fab && counter_done;

  always_comb begin
    snapshot_word = 32'd0;
    for (int k = 0; k < EVENTS; k++) begin
      if (data_slot == k[2:0]) begin
        snapshot_word = snapshot_value[k];
      end
    end
  end

  itc_clock_gate u_gate_read_data (
    .clk         (fab_clk),
    .enable      (load_read | load_counter | !fab_rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (!fab_rst_n) begin
      ahb_hrdata <= 32'd0;
    end else if (load_counter) begin
      ahb_hrdata <= snapshot_word;
    end else if (forward_write) begin
      ahb_hrdata <= ahb_hwdata & field_mask;
    end else begin
      ahb_hrdata <= register_value;
    end
  end

  // CONTROL REGISTERS
  logic config_load;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_flush <= 1'b0;
      invalidate_pending <= 1'b0;
      depth <= DEPTH_RESET;
      pin_enable <= '0;
    end else begin
      if (commit_ctrl) begin
        ctrl_enable <= ahb_hwdata[0];
        ctrl_flush <= ahb_hwdata[2];
      end
      invalidate_pending <= (invalidate_pending & !config_load) | (commit_ctrl & ahb_hwdata[1]);
      if (commit_depth) begin
        depth <= ahb_hwdata[3:0];
      end
      for (int n = 0; n < PINS; n++) begin
        if (commit_pin_ctrl[n]) begin
          pin_enable[n] <= ahb_hwdata[0];
        end
      end
    end
  end

  // TREE BASE
  logic base_low_clk;
  logic base_high_clk;

  itc_clock_gate u_gate_base_low (
    .clk         (fab_clk),
    .enable      (commit_base_low | !fab_rst_n),
    .test_enable (scan_en),
    .gated_clk   (base_low_clk)
  );

  itc_clock_gate u_gate_base_high (
    .clk         (fab_clk),
    .enable      (commit_base_high | !fab_rst_n),
    .test_enable (scan_en),
    .gated_clk   (base_high_clk)
  );

  always_ff @(posedge base_low_clk) begin
    if (!fab_rst_n) begin
      tree_base_low <= '0;
    end else begin
      tree_base_low <= ahb_hwdata[31:6];
    end
  end

  always_ff @(posedge base_high_clk) begin
    if (!fab_rst_n) begin
      tree_base_high <= '0;
    end else begin
      tree_base_high <= ahb_hwdata[13:0];
    end
  end

  // PINNED RANGES
  for (genvar n = 0; n < PINS; n++) begin : g_pin
    logic                 base_clk;
    logic                 limit_clk;
    logic [LINE_BITS-1:0] base_value;
    logic [LINE_BITS-1:0] limit_value;

    itc_clock_gate u_gate_base (
      .clk         (fab_clk),
      .enable      (commit_pin_base[n] | !fab_rst_n),
      .test_enable (scan_en),
      .gated_clk   (base_clk)
    );

    itc_clock_gate u_gate_limit (
      .clk         (fab_clk),
      .enable      (commit_pin_limit[n] | !fab_rst_n),
      .test_enable (scan_en),
      .gated_clk   (limit_clk)
    );

    always_ff @(posedge base_clk) begin
      if (!fab_rst_n) begin
        base_value <= '0;
      end else begin
        base_value <= ahb_hwdata[LINE_BITS-1:0];
      end
    end

    always_ff @(posedge limit_clk) begin
      if (!fab_rst_n) begin
        limit_value <= '0;
      end else begin
        limit_value <= ahb_hwdata[LINE_BITS-1:0];
      end
    end

    assign pin_base[n] = base_value;
    assign pin_limit[n] = limit_value;
  end

  // CONFIGURATION TRANSFER, FAB SIDE
  logic                      transfer_clk;
  logic                      transfer_enable;
  logic                      transfer_flush;
  logic                      transfer_invalidate;
  logic [3:0]                transfer_depth;
  logic [45:6]               transfer_tree_base;
  logic [PINS*LINE_BITS-1:0] transfer_pin_base;
  logic [PINS*LINE_BITS-1:0] transfer_pin_limit;
  logic [PINS-1:0]           transfer_pin_enable;

  always_comb begin
    config_state_next = config_state;
    config_load = 1'b0;
    if (mc_in_reset_fab) begin
      config_state_next = HANDSHAKE_IDLE;
    end else begin
      case (config_state)
        HANDSHAKE_IDLE: begin
          if (!config_ack_fab && ((config_dirty && mc_ready_fab) || config_wanted_fab)) begin
            config_load = 1'b1;
            config_state_next = HANDSHAKE_REQUEST;
          end
        end
        HANDSHAKE_REQUEST: begin
          if (config_ack_fab) begin
            config_state_next = HANDSHAKE_RELEASE;
          end
        end
        default: begin
          if (!config_ack_fab) begin
            config_state_next = HANDSHAKE_IDLE;
          end
        end
      endcase
    end
  end

  // A transfer cut short by mc_clk's reset is sent again in full.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      config_state <= HANDSHAKE_IDLE;
      config_request <= 1'b0;
      config_dirty <= 1'b1;
    end else begin
      config_state <= config_state_next;
      config_request <= config_state_next == HANDSHAKE_REQUEST;
      config_dirty <= (config_dirty & !config_load) | any_commit
                    | (mc_in_reset_fab & config_state == HANDSHAKE_REQUEST);
    end
  end

  // The transfer register has no reset, so mc_clk never sees it change under a request.
  itc_clock_gate u_gate_transfer (
    .clk         (fab_clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    transfer_enable <= ctrl_enable;
    transfer_flush <= ctrl_flush;
    transfer_invalidate <= invalidate_pending;
    transfer_depth <= depth;
    transfer_tree_base <= {tree_base_high, tree_base_low};
    transfer_pin_enable <= pin_enable;
    for (int n = 0; n < PINS; n++) begin
      transfer_pin_base[n*LINE_BITS +: LINE_BITS] <= pin_base[n];
      transfer_pin_limit[n*LINE_BITS +: LINE_BITS] <= pin_limit[n];
    end
  end

  // SNAPSHOT REQUEST
  always_comb begin
    snapshot_state_next = snapshot_state;
    if (!mc_ready_fab) begin
      snapshot_state_next = HANDSHAKE_IDLE;
    end else begin
      case (snapshot_state)
        HANDSHAKE_IDLE: begin
          if (bus_state == BUS_COUNTER_WAIT && !snapshot_ack_fab) begin
            snapshot_state_next = HANDSHAKE_REQUEST;
          end
        end
        HANDSHAKE_REQUEST: begin
          if (snapshot_ack_fab) begin
            snapshot_state_next = HANDSHAKE_RELEASE;
          end
        end
        default: begin
          if (!snapshot_ack_fab) begin
            snapshot_state_next = HANDSHAKE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      snapshot_state <= HANDSHAKE_IDLE;
      snapshot_request <= 1'b0;
    end else begin
      snapshot_state <= snapshot_state_next;
      snapshot_request <= snapshot_state_next == HANDSHAKE_REQUEST;
    end
  end

  // ==========================================================================
  // MC_CLK SIDE
  // ==========================================================================

  // CONFIGURATION TAKE
  take_state_t take_state;
  take_state_t take_state_next;
  logic        config_armed;         // request seen low since reset
  logic        config_capture;
  logic        geometry_change;
  logic        geometry_load;
  logic        sweep_wanted;
  logic        sweep_needed;         // geometry changed since the last sweep
  logic        sweep_seen;
  logic        enable_next;
  logic        incoming_enable;
  logic        incoming_flush;       // acts from the capture on
  logic        flush_next;
  logic        flush_failure;
  logic [1:0]  flush_hold;
  logic        incoming_invalidate;
  logic [3:0]  incoming_depth;
  logic [45:6] incoming_tree_base;

  // Just after mc_clk's reset the synchronized request can still show a cut transfer, so
  // a request is taken only once it has been seen low.
  assign config_capture = take_state == TAKE_IDLE && config_armed && config_request_mc
                        && !fab_in_reset_mc;
  assign geometry_change = incoming_depth != cfg_depth || incoming_tree_base != cfg_tree_base;
  assign geometry_load = take_state == TAKE_HOLD && core_idle && !fab_in_reset_mc;
  assign sweep_wanted = incoming_invalidate | (sweep_needed & incoming_enable);
  assign flush_next = event_pulse[4] && incoming_flush;

  always_comb begin
    take_state_next = take_state;
    enable_next = cfg_enable;
    if (fab_in_reset_mc) begin
      take_state_next = TAKE_IDLE;
      enable_next = 1'b0;
    end else begin
      case (take_state)
        TAKE_IDLE: begin
          if (config_capture) begin
            take_state_next = TAKE_APPLY;
          end
        end
        TAKE_APPLY: begin
          if (geometry_change) begin
            take_state_next = TAKE_HOLD;
            enable_next = 1'b0;
          end else if (sweep_wanted) begin
            take_state_next = TAKE_SWEEP;
            enable_next = 1'b0;
          end else begin
            take_state_next = TAKE_ACK;
            enable_next = incoming_enable;
          end
        end
        TAKE_HOLD: begin
          if (core_idle) begin
            take_state_next = TAKE_APPLY;
          end
        end
        TAKE_SWEEP: take_state_next = TAKE_SWEEP_WAIT;

        // Enable waits for sweep_busy, so no request slips in before the sweep starts.
        TAKE_SWEEP_WAIT: begin
          if (sweep_busy) begin
            take_state_next = TAKE_ACK;
            enable_next = incoming_enable;
          end
        end
        default: begin
          if (!config_request_mc) begin
            take_state_next = TAKE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge mc_clk) begin
    if (!mc_reset_n) begin
      take_state <= TAKE_IDLE;
      config_ack <= 1'b0;
      config_armed <= 1'b0;
      cfg_enable <= 1'b0;
      cfg_ready <= 1'b0;
      config_wanted <= 1'b0;
      sweep_request <= 1'b0;
      flush_failure <= 1'b0;
      flush_hold <= 2'd0;
      sweep_needed <= 1'b0;
      sweep_seen <= 1'b0;
      status_idle <= 1'b1;
    end else begin
      take_state <= take_state_next;
      config_ack <= take_state_next == TAKE_ACK;
      config_armed <= config_armed | !config_request_mc;
      cfg_enable <= enable_next;
      sweep_request <= take_state_next == TAKE_SWEEP || flush_next;
      flush_failure <= flush_next;
      flush_hold <= {flush_hold[0], flush_failure};
      sweep_seen <= sweep_seen | sweep_busy;
      status_idle <= core_idle;
      if (take_state_next == TAKE_ACK) begin
        cfg_ready <= 1'b1;
        config_wanted <= 1'b0;
      end else if (!cfg_ready && sweep_seen && !sweep_busy) begin
        config_wanted <= 1'b1;
      end
      if (take_state_next == TAKE_SWEEP) begin
        sweep_needed <= 1'b0;
      end else if (geometry_load && cfg_ready) begin
        sweep_needed <= 1'b1;
      end
    end
  end

  // FLUSH POISON
  // Held for three cycles, because a read issued in the cycle of the sweep
  // request writes its walk entry only at the end of the third. No read issues
  // once the sweep is pending.
  assign flush_poison = flush_failure || (|flush_hold);

  // CAPTURED CONFIGURATION
  logic incoming_clk;
  logic pin_clk;
  logic geometry_clk;

  itc_clock_gate u_gate_incoming (
    .clk         (mc_clk),
    .enable      (config_capture),
    .test_enable (scan_en),
    .gated_clk   (incoming_clk)
  );

  always_ff @(posedge incoming_clk) begin
    incoming_enable <= transfer_enable;
    incoming_flush <= transfer_flush;
    incoming_invalidate <= transfer_invalidate;
    incoming_depth <= transfer_depth;
    incoming_tree_base <= transfer_tree_base;
  end

  // Pinned ranges apply at the capture, without waiting for the pipeline. They need no
  // reset because the core admits nothing before the first capture raises cfg_ready.
  itc_clock_gate u_gate_pins (
    .clk         (mc_clk),
    .enable      (config_capture),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    cfg_pin_base <= transfer_pin_base;
    cfg_pin_limit <= transfer_pin_limit;
    cfg_pin_enable <= transfer_pin_enable;
  end

  itc_clock_gate u_gate_geometry (
    .clk         (mc_clk),
    .enable      (geometry_load | !mc_reset_n),
    .test_enable (scan_en),
    .gated_clk   (geometry_clk)
  );

  always_ff @(posedge geometry_clk) begin
    if (!mc_reset_n) begin
      cfg_depth <= DEPTH_RESET;
      cfg_tree_base <= '0;
    end else begin
      cfg_depth <= incoming_depth;
      cfg_tree_base <= incoming_tree_base;
    end
  end

  // EVENT COUNTERS
  for (genvar k = 0; k < EVENTS; k++) begin : g_event
    logic        count_clk;
    logic [31:0] count;

    itc_clock_gate u_gate_count (
      .clk         (mc_clk),
      .enable      (event_pulse[k] | !mc_reset_n),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!mc_reset_n) begin
        count <= 32'd0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign event_count[k] = count;
  end

  // SNAPSHOT
  logic snapshot_capture;
  logic snapshot_clk;

  assign snapshot_capture = !snapshot_ack && snapshot_request_mc && !fab_in_reset_mc;

  always_ff @(posedge mc_clk) begin
    if (!mc_reset_n) begin
      snapshot_ack <= 1'b0;
    end else begin
      if (fab_in_reset_mc) begin
        snapshot_ack <= 1'b0;
      end else if (snapshot_capture) begin
        snapshot_ack <= 1'b1;
      end else if (!snapshot_request_mc) begin
        snapshot_ack <= 1'b0;
      end
    end
  end

  // The snapshot keeps its value through reset, so a word read across a reset is never torn.
  itc_clock_gate u_gate_snapshot (
    .clk         (mc_clk),
    .enable      (snapshot_capture),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    for (int k = 0; k < EVENTS; k++) begin
      snapshot_value[k] <= event_count[k];
    end
  end

endmodule
