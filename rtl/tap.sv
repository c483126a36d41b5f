// IEEE 1149.1 test access port with IDCODE, BYPASS and the MBIST control register.
module tap (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // memory BIST
  output logic        run_request,
  input  logic        mbist_done,
  input  logic [10:0] mbist_fail
);

  localparam logic [3:0]  INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0]  INSTRUCTION_MBIST  = 4'b1000;
  localparam logic [3:0]  CAPTURE_IR_VALUE   = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE       = 32'h1B5C_1001;
  localparam int unsigned MBIST_LENGTH       = 13;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t  state_q;
  tap_state_t  state_d;
  logic [3:0]  instruction_q;
  logic [3:0]  ir_shift_q;
  logic [31:0] dr_shift_q;
  logic [31:0] dr_shifted;
  logic [31:0] dr_capture;
  logic        select_idcode;
  logic        select_mbist;
  logic        run_request_q;
  logic        done_rst_n;
  logic        done_sync;
  logic        tdo_q;

  // STATE MACHINE
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_d = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_d = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_d = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_d = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_d = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_d = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_d = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_d = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_d = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_d = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_d = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_d = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_d = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_d = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_d = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_d = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default:          state_d = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_d;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_IR) begin
      ir_shift_q <= CAPTURE_IR_VALUE;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      instruction_q <= INSTRUCTION_IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      instruction_q <= INSTRUCTION_IDCODE;
    end else if (state_q == UPDATE_IR) begin
      instruction_q <= ir_shift_q;
    end
  end

  assign select_idcode = (instruction_q == INSTRUCTION_IDCODE);
  assign select_mbist  = (instruction_q == INSTRUCTION_MBIST);

  // MBIST DONE SYNCHRONIZER
  // A core reset clears it at once as well, since the MBIST drops done at once and may start again
  // and clear its fail flags before two test_clk edges have passed.
  assign done_rst_n = rst_n & core_rst_n;

  sync_cell u_done (
    .clk   (tck),
    .rst_n (done_rst_n),
    .d     (mbist_done),
    .q     (done_sync)
  );

  // DATA REGISTERS
  // One shift register serves all three. The serial input enters at the top bit of the
  // selected register, and bypass is bit 0.
  always_comb begin
    dr_capture = 32'd0;
    if (select_idcode) begin
      dr_capture = IDCODE_VALUE;
    end else if (select_mbist) begin
      // The fail flags are stable only while the synchronized done is high.
      dr_capture[MBIST_LENGTH-1:0] = {done_sync ? mbist_fail : 11'd0, done_sync, run_request_q};
    end
  end

  always_comb begin
    dr_shifted = {tdi, dr_shift_q[31:1]};
    if (select_mbist) begin
      dr_shifted[MBIST_LENGTH-1] = tdi;
    end else if (!select_idcode) begin
      dr_shifted[0] = tdi;
    end
  end

  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_DR) begin
      dr_shift_q <= dr_capture;
    end else if (state_q == SHIFT_DR) begin
      dr_shift_q <= dr_shifted;
    end
  end

  // RUN REQUEST
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      run_request_q <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      run_request_q <= 1'b0;
    end else if (state_q == UPDATE_DR && select_mbist) begin
      run_request_q <= dr_shift_q[0];
    end
  end

  assign run_request = run_request_q;

  // TDO
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_shift_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

endmodule
