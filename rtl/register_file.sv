// Configuration and status registers on the core clock, with the core half of the ring crossing.
module register_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        ring_ready,       // the ring node is out of reset and has seen the core ready

  // crossing from the ring node
  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic [1:0]  response_status,

  // configuration
  output logic        capture_enable,
  output logic        set_request,
  output logic [7:0]  threshold,
  output logic [3:0]  loop_kp,
  output logic [3:0]  loop_ki,

  // status
  input  logic        active_set,
  input  logic        search_running,
  input  logic        refinement_running,
  input  logic        mbist_active,
  input  logic [7:0]  next_sequence,
  input  logic [7:0]  overflow_count,
  input  logic [7:0]  detection_count,

  // sample input handshake
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tready,

  // pattern store port
  output logic        pattern_request,
  output logic        pattern_write,
  output logic [7:0]  pattern_index,
  output logic [31:0] pattern_wdata,
  input  logic        pattern_done,
  input  logic        pattern_refused,
  input  logic [31:0] pattern_rdata
);

  localparam logic [7:0]  ADDRESS_ID            = 8'h00;
  localparam logic [7:0]  ADDRESS_CONTROL       = 8'h01;
  localparam logic [7:0]  ADDRESS_STATUS        = 8'h02;
  localparam logic [7:0]  ADDRESS_THRESHOLD     = 8'h03;
  localparam logic [7:0]  ADDRESS_LOOP          = 8'h04;
  localparam logic [7:0]  ADDRESS_PATTERN_INDEX = 8'h05;
  localparam logic [7:0]  ADDRESS_PATTERN_DATA  = 8'h06;

  localparam logic [31:0] BLOCK_ID              = 32'h4253_5902;   // register-map revision in bits 7:0

  localparam logic [1:0]  STATUS_DONE           = 2'd0;
  localparam logic [1:0]  STATUS_REFUSED        = 2'd1;
  localparam logic [1:0]  STATUS_NO_REGISTER    = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    PATTERN,
    ACKNOWLEDGE
  } state_t;

  state_t      state_q;
  logic        request_sync;
  logic [1:0]  settle_q;
  logic        ring_saw_reset_q;
  logic        armed_q;
  logic        abandon_q;        // ring reset seen during the access
  logic        finish;
  logic        finish_quiet;
  logic [31:0] finish_data;
  logic [1:0]  finish_status;

  logic        captured_write;
  logic [7:0]  captured_address;
  logic [31:0] captured_data;

  logic [1:0]  control_q;
  logic [7:0]  threshold_q;
  logic [3:0]  loop_kp_q;
  logic [3:0]  loop_ki_q;
  logic [7:0]  index_q;
  logic        pattern_request_q;

  logic        held_q;           // input held since the last clear
  logic        held_clear;
  logic [31:0] status_word;
  logic [31:0] read_word;
  logic        known_address;

  // REQUEST SYNCHRONIZER
  sync_cell u_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // REQUEST ARMING
  // After a core reset no request is taken until the ring node has shown that it saw the reset
  // (ring_ready low) and the request line has then been seen low with the node ready again. A
  // request raised before the reset ended is therefore dropped by the node with status 3 and never
  // executed here. settle_q waits for both synchronizers to hold samples taken after the reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q         <= 2'b00;
      ring_saw_reset_q <= 1'b0;
      armed_q          <= 1'b0;
    end else begin
      settle_q         <= {settle_q[0], 1'b1};
      ring_saw_reset_q <= ring_saw_reset_q | (settle_q[1] & ~ring_ready);
      armed_q          <= ring_saw_reset_q & ring_ready & (armed_q | ~request_sync);
    end
  end

  // REQUEST CAPTURE
  // No reset, so that an asynchronous reset can never change them under a register write.
  logic capture;
  logic capture_clk;

  assign capture = state_q == IDLE && request_sync && armed_q;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured_write   <= request_write;
    captured_address <= request_address;
    captured_data    <= request_data;
  end

  // READ DATA
  assign status_word = {detection_count, overflow_count, next_sequence, 3'd0, held_q,
                        mbist_active, refinement_running, search_running, active_set};

  always_comb begin
    known_address = 1'b1;
    case (captured_address)
      ADDRESS_ID:            read_word = BLOCK_ID;
      ADDRESS_CONTROL:       read_word = {30'd0, control_q};
      ADDRESS_STATUS:        read_word = status_word;
      ADDRESS_THRESHOLD:     read_word = {24'd0, threshold_q};
      ADDRESS_LOOP:          read_word = {20'd0, loop_ki_q, 4'd0, loop_kp_q};
      ADDRESS_PATTERN_INDEX: read_word = {24'd0, index_q};
      default: begin
        read_word     = 32'd0;
        known_address = (captured_address == ADDRESS_PATTERN_DATA);
      end
    endcase
  end

  // ACCESS COMPLETION
  always_comb begin
    finish        = 1'b0;
    finish_data   = 32'd0;
    finish_status = STATUS_DONE;
    if (state_q == EXECUTE && captured_address != ADDRESS_PATTERN_DATA) begin
      finish = 1'b1;
      if (!known_address) begin
        finish_status = STATUS_NO_REGISTER;
      end else if (!captured_write) begin
        finish_data = read_word;
      end
    end else if (state_q == PATTERN && pattern_request_q && pattern_done) begin
      finish = 1'b1;
      if (captured_write && pattern_refused) begin
        finish_status = STATUS_REFUSED;
      end else if (!captured_write) begin
        finish_data = pattern_rdata;
      end
    end
  end

  // An access finished after a ring reset gets no acknowledge, since the ring half has already
  // forgotten it.
  assign finish_quiet = abandon_q | ~ring_ready;

  // HANDSHAKE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q           <= IDLE;
      abandon_q         <= 1'b0;
      acknowledge       <= 1'b0;
      pattern_request_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          abandon_q <= 1'b0;
          if (request_sync && armed_q) begin
            state_q <= EXECUTE;
          end
        end

        EXECUTE: begin
          abandon_q <= finish_quiet;
          if (captured_address == ADDRESS_PATTERN_DATA) begin
            state_q <= PATTERN;
          end
        end

        PATTERN: begin
          abandon_q <= finish_quiet;
          // The store belongs to the memory BIST while it runs.
          if (!pattern_request_q) begin
            pattern_request_q <= ~mbist_active;
          end else if (pattern_done) begin
            pattern_request_q <= 1'b0;
          end
        end

        ACKNOWLEDGE: begin
          if (!request_sync || !ring_ready) begin
            acknowledge <= 1'b0;
            state_q     <= IDLE;
          end
        end

        default: state_q <= IDLE;
      endcase

      if (finish) begin
        if (finish_quiet) begin
          state_q <= IDLE;
        end else begin
          acknowledge     <= 1'b1;
          state_q         <= ACKNOWLEDGE;
        end
      end
    end
  end

  // ACCESS CLOCK GATE
  // Responses and register writes happen only in the two access states. The gate also opens
  // while the reset is low, so that a simulation whose reset starts low, with no falling edge,
  // still resets these registers at a clock edge.
  logic access;
  logic access_clk;

  assign access = state_q == EXECUTE || state_q == PATTERN || !rst_n;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (test_enable),
    .gclk        (access_clk)
  );

  // RESPONSE
  // No reset, because the ring node can still be taking them while a core reset starts. They
  // change only at the end of the next access, which the node requests after it has taken these.
  always_ff @(posedge access_clk) begin
    if (finish && !finish_quiet) begin
      response_data   <= finish_data;
      response_status <= finish_status;
    end
  end

  // REGISTERS
  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      control_q   <= 2'b01;
      threshold_q <= 8'h28;
      loop_kp_q   <= 4'd1;
      loop_ki_q   <= 4'd8;
      index_q     <= 8'd0;
    end else begin
      if (state_q == EXECUTE && captured_write) begin
        case (captured_address)
          ADDRESS_CONTROL:       control_q   <= captured_data[1:0];
          ADDRESS_THRESHOLD:     threshold_q <= captured_data[7:0];
          ADDRESS_LOOP: begin
            loop_kp_q <= captured_data[3:0];
            loop_ki_q <= captured_data[11:8];
          end
          ADDRESS_PATTERN_INDEX: index_q     <= captured_data[7:0];
          default: ;
        endcase
      end

      if (state_q == PATTERN && pattern_request_q && pattern_done &&
          !(captured_write && pattern_refused)) begin
        index_q <= index_q + 8'd1;
      end
    end
  end

  // INPUT HELD FLAG
  // A hold in the cycle of a clearing write wins, so that no hold goes unseen.
  assign held_clear = state_q == EXECUTE && captured_write && captured_address == ADDRESS_STATUS
                    && captured_data[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q <= 1'b0;
    end else begin
      held_q <= (s_axis_tvalid & ~s_axis_tready) | (held_q & ~held_clear);
    end
  end

  assign capture_enable  = control_q[0];
  assign set_request     = control_q[1];
  assign threshold       = threshold_q;
  assign loop_kp         = loop_kp_q;
  assign loop_ki         = loop_ki_q;

  assign pattern_request = pattern_request_q;
  assign pattern_write   = captured_write;
  assign pattern_index   = index_q;
  assign pattern_wdata   = captured_data;

endmodule
