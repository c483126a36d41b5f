// Register ring node on the ring clock, with the ring half of the register crossing.
module ring_node (
  input  logic        clk,
  input  logic        rst_n,

  // ring
  input  logic [7:0]  in_data,
  input  logic        in_valid,
  output logic [7:0]  out_data,
  output logic        out_valid,

  // crossing to the register file
  input  logic        core_rst_n,
  output logic        core_ready,       // the node has seen the core out of reset
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic [1:0]  response_status
);

  localparam logic [1:0] STATUS_NOT_READY = 2'd3;
  localparam int unsigned LAST_BYTE = 6;

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE,
    SEND
  } state_t;

  state_t      state_q;
  logic        core_up_q;
  logic        acknowledge_sync;

  logic        line_busy_q;       // in_valid of the previous cycle
  logic        packet_start;
  logic        hold_valid_d;
  logic        hold_valid_q;      // hold stage carries a byte of a packet being served
  logic [2:0]  hold_position_q;   // byte number in the hold stage, saturates at 7
  logic [7:0]  hold_data_q;

  logic        first_byte;
  logic        is_response;
  logic        hop_zero;
  logic        forward_now;
  logic        decrement;
  logic        forward_q;
  logic        take_q;
  logic        take_done;

  logic        request_q;
  logic [1:0]  status_q;
  logic [31:0] response_q;
  logic        send_start;
  logic        sending_q;
  logic [2:0]  send_count_q;
  logic [2:0]  send_index;
  logic [7:0]  send_byte;

  // SYNCHRONIZERS
  // core_up_q is cleared at once by every core reset, however short, and rises at the first ring
  // edge after it. The sync_cell then holds core_ready low for at least one ring cycle, so the
  // node drops any access that the reset met.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_up_q <= 1'b0;
    end else begin
      core_up_q <= 1'b1;
    end
  end

  sync_cell u_core_ready (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_up_q),
    .q     (core_ready)
  );

  sync_cell u_acknowledge (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // INPUT STAGE
  // line_busy_q resets high, so a packet already under way when the reset ends is ignored
  // up to its end. A packet that starts while a response is being sent is ignored whole.
  assign packet_start = in_valid & ~line_busy_q;
  assign hold_valid_d = in_valid & (packet_start ? ~sending_q : hold_valid_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_busy_q     <= 1'b1;
      hold_valid_q    <= 1'b0;
      hold_position_q <= 3'd7;
    end else begin
      line_busy_q  <= in_valid;
      hold_valid_q <= hold_valid_d;
      if (packet_start) begin
        hold_position_q <= 3'd0;
      end else if (hold_position_q != 3'd7) begin
        hold_position_q <= hold_position_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    hold_data_q <= in_data;
  end

  // PACKET DECISION
  // A zero first byte is either a request for this node or a response, and only the second
  // byte tells them apart. The decision is therefore taken while byte 0 is in the hold stage
  // and byte 1 is on in_data.
  assign first_byte  = hold_valid_q & (hold_position_q == 3'd0);
  assign is_response = in_valid & in_data[7];
  assign hop_zero    = (hold_data_q == 8'd0);
  assign forward_now = first_byte ? (is_response | ~hop_zero) : (hold_valid_q & forward_q);
  assign decrement   = first_byte & ~is_response & ~hop_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_q <= 1'b0;
      take_q    <= 1'b0;
    end else if (first_byte) begin
      forward_q <= is_response | ~hop_zero;
      take_q    <= ~is_response & hop_zero & (state_q == IDLE);
    end
  end

  // REQUEST CAPTURE
  // No reset, so that a ring reset never changes the payload under the core's capture.
  always_ff @(posedge clk) begin
    if (hold_valid_q && take_q) begin
      case (hold_position_q)
        3'd1:    request_write         <= hold_data_q[0];
        3'd2:    request_address       <= hold_data_q;
        3'd3:    request_data[7:0]     <= hold_data_q;
        3'd4:    request_data[15:8]    <= hold_data_q;
        3'd5:    request_data[23:16]   <= hold_data_q;
        3'd6:    request_data[31:24]   <= hold_data_q;
        default: ;
      endcase
    end
  end

  assign take_done = hold_valid_q & take_q & (hold_position_q == 3'(LAST_BYTE));

  // ACCESS CONTROL
  // A new request is raised only once the acknowledge of the previous one has fallen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q      <= IDLE;
      request_q    <= 1'b0;
      status_q     <= 2'd0;
      response_q   <= 32'd0;
      sending_q    <= 1'b0;
      send_count_q <= 3'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (take_done) begin
            if (core_ready) begin
              state_q <= REQUEST;
            end else begin
              status_q   <= STATUS_NOT_READY;
              response_q <= 32'd0;
              state_q    <= SEND;
            end
          end
        end

        REQUEST: begin
          if (!core_ready) begin
            request_q  <= 1'b0;
            status_q   <= STATUS_NOT_READY;
            response_q <= 32'd0;
            state_q    <= RELEASE;
          end else if (!request_q) begin
            request_q <= ~acknowledge_sync;
          end else if (acknowledge_sync) begin
            request_q  <= 1'b0;
            status_q   <= response_status;
            response_q <= response_data;
            state_q    <= RELEASE;
          end
        end

        RELEASE: begin
          if (!acknowledge_sync) begin
            state_q <= SEND;
          end
        end

        SEND: begin
          if (send_start) begin
            sending_q    <= 1'b1;
            send_count_q <= 3'd1;
          end else if (sending_q) begin
            send_count_q <= send_count_q + 3'd1;
            if (send_count_q == 3'(LAST_BYTE)) begin
              sending_q <= 1'b0;
              state_q   <= IDLE;
            end
          end
        end

        default: state_q <= IDLE;
      endcase
    end
  end

  assign request = request_q;

  // RESPONSE BYTES
  // The response waits for a cycle in which the line, the hold stage and the output are idle,
  // which keeps a gap before it.
  assign send_start = (state_q == SEND) & ~sending_q & ~in_valid & ~hold_valid_q & ~out_valid;
  assign send_index = sending_q ? send_count_q : 3'd0;

  always_comb begin
    case (send_index)
      3'd0:    send_byte = 8'h00;
      3'd1:    send_byte = {1'b1, 1'b0, status_q, 3'b000, request_write};
      3'd2:    send_byte = request_address;
      3'd3:    send_byte = response_q[7:0];
      3'd4:    send_byte = response_q[15:8];
      3'd5:    send_byte = response_q[23:16];
      default: send_byte = response_q[31:24];
    endcase
  end

  // OUTPUT STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= 8'd0;
    end else if (send_start || sending_q) begin
      out_valid <= 1'b1;
      out_data  <= send_byte;
    end else if (forward_now) begin
      out_valid <= 1'b1;
      out_data  <= decrement ? hold_data_q - 8'd1 : hold_data_q;
    end else begin
      out_valid <= 1'b0;
      out_data  <= 8'd0;
    end
  end

endmodule
