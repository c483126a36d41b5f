// Sample input: stream slave, capture framing and packing of two samples a word.
module input_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        test_enable,

  // sample stream
  input  logic [15:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  // control
  input  logic        capture_enable,
  input  logic        hold_input,
  input  logic  [1:0] half_free,

  // bank writes
  output logic        write_valid,
  output logic  [2:0] write_bank,
  output logic  [8:0] write_addr,
  output logic [31:0] write_data,

  // capture events, aligned with the write of the same sample
  output logic        capture_start,
  output logic        capture_end,
  output logic        capture_overflow,
  output logic [11:0] capture_last,
  output logic        store_half,
  output logic [11:0] store_words,
  output logic        idle
);

  // STREAM PORT
  logic        ready_q;
  logic        open_q;          // between the first sample of a capture and its tlast
  logic        target_half_q;   // half of the next capture
  logic        accept;
  logic        open_next;
  logic        begin_capture;
  logic        start_in_flight;
  logic        in_valid_q;
  logic        in_first_q;
  logic        in_last_q;
  logic        in_half_q;
  logic [15:0] in_data_q;

  assign accept = s_axis_tvalid & ready_q;
  assign begin_capture = accept & ~open_q;
  assign open_next = accept ? ~s_axis_tlast : open_q;

  // The half status lags a started capture by a few cycles, so a new capture waits for it.
  assign start_in_flight = begin_capture | (in_valid_q & in_first_q) | capture_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      open_q <= 1'b0;
      target_half_q <= 1'b0;
      in_valid_q <= 1'b0;
    end else if (clear) begin
      ready_q <= 1'b0;
      open_q <= 1'b0;
      target_half_q <= 1'b0;
      in_valid_q <= 1'b0;
    end else begin
      ready_q <= open_next
               | (~start_in_flight & capture_enable & ~hold_input
                  & half_free[begin_capture ? ~target_half_q : target_half_q]);
      open_q <= open_next;
      if (begin_capture)
        target_half_q <= ~target_half_q;
      in_valid_q <= accept;
    end
  end

  logic accept_clk;

  clock_gate u_accept_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gclk        (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    in_data_q <= s_axis_tdata;
    in_first_q <= ~open_q;
    in_last_q <= s_axis_tlast;
    if (!open_q)
      in_half_q <= target_half_q;
  end

  assign s_axis_tready = ready_q;

  // CAPTURE
  logic        storing_q;       // samples are being stored
  logic [11:0] count_q;         // sample number of the next sample
  logic [15:0] even_q;
  logic [11:0] number;
  logic        store;
  logic        ending;

  assign number = in_first_q ? 12'd0 : count_q;
  assign store = in_valid_q & (in_first_q | storing_q);
  assign ending = in_last_q | (number == 12'd4095);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      storing_q <= 1'b0;
      write_valid <= 1'b0;
      capture_start <= 1'b0;
      capture_end <= 1'b0;
      store_half <= 1'b0;
      store_words <= '0;
    end else if (clear) begin
      storing_q <= 1'b0;
      write_valid <= 1'b0;
      capture_start <= 1'b0;
      capture_end <= 1'b0;
      store_half <= 1'b0;
      store_words <= '0;
    end else begin
      write_valid <= store & (number[0] | in_last_q);
      capture_start <= store & in_first_q;
      capture_end <= store & ending;
      if (store) begin
        storing_q <= ~ending;
        if (in_first_q)
          store_half <= in_half_q;
        if (number[0] || in_last_q)
          store_words <= {1'b0, number[11:1]} + 12'd1;
        else if (in_first_q)
          store_words <= '0;
      end
    end
  end

  logic store_clk;

  clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store),
    .test_enable (test_enable),
    .gclk        (store_clk)
  );

  always_ff @(posedge store_clk) begin
    count_q <= number + 12'd1;
    if (!number[0])
      even_q <= in_data_q;
    write_bank <= {in_half_q, number[11:10]};
    write_addr <= number[9:1];
    write_data <= number[0] ? {in_data_q, even_q} : {16'h0000, in_data_q};
    capture_overflow <= ~in_last_q;
    capture_last <= number;
  end

  assign idle = ~ready_q & ~open_q & ~in_valid_q & ~write_valid & ~capture_start & ~capture_end;

endmodule
