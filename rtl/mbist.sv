// Memory BIST controller running March C- on the BIST ports of all eleven macros.
module mbist (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  // control
  input  logic              run_request,
  input  logic              datapath_idle,
  output logic              hold_input,
  output logic              datapath_clear,
  output logic              active,

  // macro BIST ports
  output logic              bist_en,
  output logic [10:0]       bist_men,
  output logic [10:0]       bist_wen,
  output logic [10:0]       bist_ren,
  output logic [8:0]        bist_addr,
  output logic [31:0]       bist_din,
  input  logic [10:0][31:0] rdata,

  // result
  output logic              done,
  output logic [10:0]       fail
);

  localparam int unsigned MACROS     = 11;
  localparam logic [2:0]  LAST_BANK  = 3'd7;
  localparam logic [2:0]  LAST_STEP  = 3'd5;
  localparam logic [1:0]  LAST_DRAIN = 2'd3;

  typedef enum logic [3:0] {
    IDLE,
    HOLD,
    ENABLE,
    SETTLE,
    RUN,
    DRAIN,
    DISABLE,
    CLEAR,
    DONE
  } state_t;

  state_t              state_q;
  state_t              state_d;
  logic                run_sync;
  logic                aborted_q;
  logic [1:0]          drain_count_q;
  logic                busy_q;
  logic                clear_q;
  logic                done_q;
  logic                bist_en_q;

  logic                engine_enable;
  logic                engine_clk;
  logic                start;
  logic                issue;

  logic [2:0]          bank_q;
  logic [2:0]          step_q;          // March C- element, 0 to 5
  logic [8:0]          address_q;
  logic                second_q;        // write half of a read-write element
  logic                finished_q;

  logic                step_reads;
  logic                step_writes;
  logic                step_down;
  logic                is_read;
  logic                read_value;
  logic                write_value;
  logic                address_done;
  logic                step_done;
  logic [2:0]          next_step;
  logic [MACROS-1:0]   macro_select;

  logic [MACROS-1:0]   men_q;
  logic                write_q;
  logic                read_q;
  logic [8:0]          address_out_q;
  logic                data_q;
  logic                expect_q;
  logic [MACROS-1:0]   check_macro_q;
  logic                check_expect_q;
  logic [MACROS-1:0]   compare_macro_q;
  logic                compare_expect_q;
  logic [MACROS-1:0]   mismatch;
  logic [MACROS-1:0]   mismatch_q;
  logic [MACROS-1:0]   fail_q;

  // RUN REQUEST SYNCHRONIZER
  sync_cell u_run_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (run_request),
    .q     (run_sync)
  );

  // SEQUENCER
  always_comb begin
    state_d = state_q;
    case (state_q)
      IDLE:    if (run_sync) state_d = HOLD;
      HOLD: begin
        if (!run_sync) begin
          state_d = IDLE;
        end else if (datapath_idle) begin
          state_d = ENABLE;
        end
      end
      ENABLE:  state_d = SETTLE;
      SETTLE:  state_d = RUN;
      RUN:     if (!run_sync || finished_q) state_d = DRAIN;
      DRAIN:   if (drain_count_q == LAST_DRAIN) state_d = DISABLE;
      DISABLE: state_d = CLEAR;
      CLEAR:   state_d = aborted_q ? IDLE : DONE;
      DONE:    if (!run_sync) state_d = IDLE;
      default: state_d = IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= IDLE;
      aborted_q     <= 1'b0;
      drain_count_q <= 2'd0;
      busy_q        <= 1'b0;
      clear_q       <= 1'b0;
      done_q        <= 1'b0;
    end else begin
      state_q <= state_d;

      if (state_q == HOLD) begin
        aborted_q <= 1'b0;
      end else if (state_q == RUN && !run_sync) begin
        aborted_q <= 1'b1;
      end

      if (state_q == DRAIN) begin
        drain_count_q <= drain_count_q + 2'd1;
      end else begin
        drain_count_q <= 2'd0;
      end

      busy_q  <= (state_d != IDLE) && (state_d != DONE);
      clear_q <= (state_d == CLEAR);
      done_q  <= (state_d == DONE);
    end
  end

  // BIST ENABLE
  // Left without an asynchronous reset on purpose. A core reset drops the BIST enables at once,
  // and this register follows the reset sequencer state at the next edge, which keeps the
  // macros' rule on A_BIST_EN.
  always_ff @(posedge clk) begin
    bist_en_q <= (state_d == SETTLE) || (state_d == RUN) || (state_d == DRAIN);
  end

  assign hold_input     = busy_q;
  assign active         = busy_q;
  assign datapath_clear = clear_q;
  assign done           = done_q;
  assign bist_en        = bist_en_q;

  // ENGINE CLOCK GATE
  assign engine_enable = run_sync | busy_q;

  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (test_enable),
    .gclk        (engine_clk)
  );

  // MARCH ELEMENTS
  // 0: up w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0, 5: up r0
  assign step_reads   = (step_q != 3'd0);
  assign step_writes  = (step_q != LAST_STEP);
  assign step_down    = (step_q == 3'd3) || (step_q == 3'd4);
  assign is_read      = step_reads && !second_q;
  assign read_value   = (step_q == 3'd2) || (step_q == 3'd4);
  assign write_value  = (step_q == 3'd1) || (step_q == 3'd3);
  assign address_done = !(step_reads && step_writes) || second_q;
  assign step_done    = address_done && (step_down ? (address_q == 9'd0) : (address_q == 9'd511));
  assign next_step    = (step_q == LAST_STEP) ? 3'd0 : step_q + 3'd1;

  // Each bank runs alone or with one 256x32 macro, which sees only the lower half of the addresses.
  always_comb begin
    macro_select[7:0]    = 8'd1 << bank_q;
    macro_select[8]      = (bank_q == 3'd0) && !address_q[8];
    macro_select[9]      = (bank_q == 3'd1) && !address_q[8];
    macro_select[10]     = (bank_q == 3'd2) && !address_q[8];
  end

  assign start = (state_q == IDLE) && run_sync;
  assign issue = (state_q == RUN) && !finished_q;

  // MARCH SEQUENCE
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_q     <= 3'd0;
      step_q     <= 3'd0;
      address_q  <= 9'd0;
      second_q   <= 1'b0;
      finished_q <= 1'b0;
    end else if (start) begin
      bank_q     <= 3'd0;
      step_q     <= 3'd0;
      address_q  <= 9'd0;
      second_q   <= 1'b0;
      finished_q <= 1'b0;
    end else if (issue) begin
      if (!address_done) begin
        second_q <= 1'b1;
      end else begin
        second_q <= 1'b0;
        if (!step_done) begin
          address_q <= step_down ? address_q - 9'd1 : address_q + 9'd1;
        end else begin
          step_q    <= next_step;
          address_q <= (next_step == 3'd3 || next_step == 3'd4) ? 9'd511 : 9'd0;
          if (step_q == LAST_STEP) begin
            bank_q     <= bank_q + 3'd1;
            finished_q <= (bank_q == LAST_BANK);
          end
        end
      end
    end
  end

  // BIST PORT REGISTERS
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q         <= '0;
      write_q       <= 1'b0;
      read_q        <= 1'b0;
      address_out_q <= 9'd0;
      data_q        <= 1'b0;
      expect_q      <= 1'b0;
    end else begin
      men_q         <= issue ? macro_select : '0;
      write_q       <= issue && !is_read;
      read_q        <= issue && is_read;
      address_out_q <= address_q;
      data_q        <= write_value;
      expect_q      <= read_value;
    end
  end

  assign bist_men  = men_q;
  assign bist_wen  = {MACROS{write_q}};
  assign bist_ren  = {MACROS{read_q}};
  assign bist_addr = address_out_q;
  assign bist_din  = {32{data_q}};

  // COMPARATORS
  // A read reaches the macro one edge after these registers, and its word is in the wrapper's
  // capture register one edge later, so the check is delayed to line up with it.
  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      mismatch[macro] = compare_macro_q[macro] &&
                        (compare_expect_q ? !(&rdata[macro]) : (|rdata[macro]));
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_macro_q    <= '0;
      check_expect_q   <= 1'b0;
      compare_macro_q  <= '0;
      compare_expect_q <= 1'b0;
      mismatch_q       <= '0;
    end else begin
      check_macro_q    <= read_q ? men_q : '0;
      check_expect_q   <= expect_q;
      compare_macro_q  <= check_macro_q;
      compare_expect_q <= check_expect_q;
      mismatch_q       <= mismatch;
    end
  end

  // FAIL FLAGS
  // No reset, so that a core reset never changes them while the TAP may still be capturing them.
  // A start clears them, and the TAP masks them until its synchronized done is high.
  always_ff @(posedge engine_clk) begin
    if (start) begin
      fail_q <= '0;
    end else begin
      fail_q <= fail_q | mismatch_q;
    end
  end

  assign fail = fail_q;

endmodule
