// Output queue: two packet memories used in turn, read out as an AXI4-Stream master.
module output_queue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             test_mode,
  input  logic             test_enable,
  output logic             slot_free,
  input  logic             open_packet,
  input  logic             header_valid,
  input  logic [31:0]      header_data,
  input  logic             header_last,
  input  logic             symbol_valid,
  input  logic [1:0]       symbol_code,
  input  logic             trailer_valid,
  input  logic [7:0]       timing_offset,
  input  logic [10:0]      symbol_count,
  input  logic             overflow,
  output logic [31:0]      m_axis_tdata,
  output logic             m_axis_tvalid,
  output logic             m_axis_tlast,
  output logic             m_axis_tuser,
  input  logic             m_axis_tready,
  output logic             idle,
  input  logic             bist_en,
  input  logic [1:0]       bist_men,
  input  logic [1:0]       bist_wen,
  input  logic [1:0]       bist_ren,
  input  logic [8:0]       bist_addr,
  input  logic [31:0]      bist_din,
  output logic [1:0][31:0] bist_rdata
);

  // SLOTS
  // Packets take the two memories in turn, so the slot of the next packet is fixed.
  logic            write_slot;                  // slot of the packet opened last
  logic            read_slot;                   // slot of the oldest packet
  logic [1:0]      slot_open;                   // opened and not yet read to its last word
  logic [1:0]      slot_complete;               // last word written
  logic [1:0][7:0] write_pointer;
  logic [7:0]      read_pointer;

  assign slot_free = !slot_open[!write_slot];

  // PACKER
  logic [29:0] packed_symbols;
  logic [3:0]  packed_count;
  logic        word_ready;                      // sixteenth symbol of a word
  logic        partial_pending;
  logic        trailer_pending;
  logic        trailer_slot;
  logic [19:0] trailer_fields;

  assign word_ready = symbol_valid && (packed_count == 4'd15);

  // WRITE CHOICE
  // The header goes first because it is not held. A trailer waits behind an unfinished word,
  // and both wait behind a header.
  logic        write_request;
  logic        write_target;
  logic [31:0] write_data;
  logic        write_last;
  logic        header_target;
  logic        header_write;
  logic        word_write;
  logic        partial_write;
  logic        trailer_write;

  assign header_target = open_packet ? !write_slot : write_slot;
  assign header_write  = header_valid;
  assign word_write    = !header_write && word_ready;
  assign partial_write = !header_write && !word_ready && partial_pending;
  assign trailer_write = !header_write && !word_ready && !partial_pending && trailer_pending;
  assign write_request = header_write || word_write || partial_write || trailer_write;

  always_comb begin
    write_target = write_slot;
    write_data   = {2'b00, packed_symbols};
    write_last   = 1'b0;
    if (header_write) begin
      write_target = header_target;
      write_data   = header_data;
      write_last   = header_last;
    end else if (word_write) begin
      write_data = {symbol_code, packed_symbols};
    end else if (partial_write) begin
      write_target = trailer_slot;
    end else if (trailer_write) begin
      write_target = trailer_slot;
      write_data   = {12'd0, trailer_fields};
      write_last   = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packed_count    <= '0;
      partial_pending <= 1'b0;
      trailer_pending <= 1'b0;
    end else if (clear) begin
      packed_count    <= '0;
      partial_pending <= 1'b0;
      trailer_pending <= 1'b0;
    end else begin
      if (symbol_valid) begin
        packed_count <= packed_count + 4'd1;
      end
      if (trailer_valid) begin
        partial_pending <= (packed_count != 4'd0);
        trailer_pending <= 1'b1;
      end else begin
        if (partial_write) begin
          partial_pending <= 1'b0;
          packed_count    <= '0;
        end
        if (trailer_write) begin
          trailer_pending <= 1'b0;
        end
      end
    end
  end

  // A full word is written only with a symbol, so the packer's gate needs no term for it, and a
  // packer clocked without emptying always has a symbol.
  logic packer_enable;
  logic packer_clk;
  logic trailer_clk;

  assign packer_enable = symbol_valid || partial_write || clear;

  clock_gate u_packer_gate (
    .clk         (clk),
    .enable      (packer_enable),
    .test_enable (test_enable),
    .gclk        (packer_clk)
  );

  clock_gate u_trailer_gate (
    .clk         (clk),
    .enable      (trailer_valid),
    .test_enable (test_enable),
    .gclk        (trailer_clk)
  );

  // Unused symbols of the last word must read as zero, so a reset and every written word empty
  // the packer.
  always_ff @(posedge packer_clk or negedge rst_n) begin
    if (!rst_n) begin
      packed_symbols <= '0;
    end else if (word_write || partial_write || clear) begin
      packed_symbols <= '0;
    end else begin
      for (int n = 0; n < 15; n++) begin
        if (packed_count == 4'(n)) begin
          packed_symbols[2 * n +: 2] <= symbol_code;
        end
      end
    end
  end

  always_ff @(posedge trailer_clk) begin
    trailer_slot   <= write_slot;
    trailer_fields <= {symbol_count, overflow, timing_offset};
  end

  // READ CHOICE
  // At most two words are in flight or waiting, which the output register and the skid buffer
  // hold. A macro port takes a write before a read.
  logic       read_valid_1;
  logic       read_valid_2;
  logic       read_valid_3;
  logic [2:0] read_slot_pipe;
  logic [2:0] read_first_pipe;
  logic [2:0] read_last_pipe;
  logic       skid_valid;
  logic [1:0] outstanding;
  logic       read_issue;
  logic       read_final;

  assign outstanding = 2'(read_valid_1) + 2'(read_valid_2) + 2'(read_valid_3) + 2'(m_axis_tvalid) + 2'(skid_valid);
  assign read_final  = slot_complete[read_slot] && (read_pointer + 8'd1 == write_pointer[read_slot]);
  assign read_issue  = slot_open[read_slot]
                    && (read_pointer != write_pointer[read_slot])
                    && !(write_request && (write_target == read_slot))
                    && (outstanding < 2'd2);

  // SLOT STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot    <= 1'b1;
      read_slot     <= 1'b0;
      slot_open     <= '0;
      slot_complete <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else if (clear) begin
      write_slot    <= 1'b1;
      read_slot     <= 1'b0;
      slot_open     <= '0;
      slot_complete <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (open_packet) begin
        write_slot                 <= !write_slot;
        slot_open[!write_slot]     <= 1'b1;
        write_pointer[!write_slot] <= '0;
      end
      if (write_request) begin
        write_pointer[write_target] <= (open_packet && header_write) ? 8'd1 : write_pointer[write_target] + 8'd1;
        if (write_last) begin
          slot_complete[write_target] <= 1'b1;
        end
      end
      if (read_issue) begin
        if (read_final) begin
          read_slot                <= !read_slot;
          read_pointer             <= '0;
          slot_open[read_slot]     <= 1'b0;
          slot_complete[read_slot] <= 1'b0;
        end else begin
          read_pointer <= read_pointer + 8'd1;
        end
      end
    end
  end

  // MACRO PORTS
  logic [1:0]      port_men;
  logic [1:0]      port_wen;
  logic [1:0]      port_ren;
  logic [1:0][7:0] port_addr;
  logic [31:0]     port_din;
  logic [1:0][31:0] rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_men <= '0;
      port_wen <= '0;
      port_ren <= '0;
    end else if (clear) begin
      port_men <= '0;
      port_wen <= '0;
      port_ren <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        port_wen[slot] <= write_request && (write_target == 1'(slot));
        port_ren[slot] <= read_issue && (read_slot == 1'(slot));
        port_men[slot] <= (write_request && (write_target == 1'(slot))) || (read_issue && (read_slot == 1'(slot)));
      end
    end
  end

  logic port_enable;
  logic address_clk;
  logic data_clk;

  assign port_enable = write_request || read_issue;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (port_enable),
    .test_enable (test_enable),
    .gclk        (address_clk)
  );

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write_request),
    .test_enable (test_enable),
    .gclk        (data_clk)
  );

  always_ff @(posedge address_clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (write_request && (write_target == 1'(slot))) begin
        port_addr[slot] <= (open_packet && header_write) ? 8'd0 : write_pointer[slot];
      end else if (read_issue && (read_slot == 1'(slot))) begin
        port_addr[slot] <= read_pointer;
      end
    end
  end

  always_ff @(posedge data_clk) begin
    port_din <= write_data;
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_queue
    sram_256x32 u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .men       (port_men[slot]),
      .wen       (port_wen[slot]),
      .ren       (port_ren[slot]),
      .addr      (port_addr[slot]),
      .din       (port_din),
      .bist_en   (bist_en),
      .bist_men  (bist_men[slot]),
      .bist_wen  (bist_wen[slot]),
      .bist_ren  (bist_ren[slot]),
      .bist_addr (bist_addr[7:0]),
      .bist_din  (bist_din),
      .rdata     (rdata[slot])
    );
  end

  assign bist_rdata = rdata;

  // READ PIPELINE
  // Port register, macro access, then the wrapper's DOUT capture.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      read_valid_3 <= 1'b0;
    end else if (clear) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      read_valid_3 <= 1'b0;
    end else begin
      read_valid_1 <= read_issue;
      read_valid_2 <= read_valid_1;
      read_valid_3 <= read_valid_2;
    end
  end

  always_ff @(posedge clk) begin
    read_slot_pipe  <= {read_slot_pipe[1:0], read_slot};
    read_first_pipe <= {read_first_pipe[1:0], read_pointer == 8'd0};
    read_last_pipe  <= {read_last_pipe[1:0], read_final};
  end

  // OUTPUT REGISTER AND SKID BUFFER
  // m_axis_tready reaches only the output register's load enable and the skid buffer's select.
  // With two words outstanding at most, nothing arrives while the skid buffer is full, so it
  // takes every arriving word and is marked valid only when the output register is stalled.
  logic [31:0] arrival_data;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        skid_user;
  logic        output_load;

  assign arrival_data = rdata[read_slot_pipe[2]];
  assign output_load  = m_axis_tready || !m_axis_tvalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      m_axis_tuser  <= 1'b0;
      skid_valid    <= 1'b0;
    end else if (clear) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      m_axis_tuser  <= 1'b0;
      skid_valid    <= 1'b0;
    end else if (output_load) begin
      m_axis_tvalid <= skid_valid || read_valid_3;
      m_axis_tlast  <= skid_valid ? skid_last : read_last_pipe[2];
      m_axis_tuser  <= skid_valid ? skid_user : read_first_pipe[2];
      skid_valid    <= 1'b0;
    end else if (read_valid_3) begin
      skid_valid    <= 1'b1;
    end
  end

  logic skid_clk;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (read_valid_3),
    .test_enable (test_enable),
    .gclk        (skid_clk)
  );

  always_ff @(posedge clk) begin
    if (output_load) begin
      m_axis_tdata <= skid_valid ? skid_data : arrival_data;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= arrival_data;
    skid_last <= read_last_pipe[2];
    skid_user <= read_first_pipe[2];
  end

  assign idle = !(|slot_open) && !partial_pending && !trailer_pending
             && !read_valid_1 && !read_valid_2 && !read_valid_3 && !m_axis_tvalid && !skid_valid;

  // ASSUMPTIONS ON THE WRITER
  a_open_free: assert property (@(posedge clk) disable iff (!rst_n || test_mode) open_packet |-> slot_free);
  a_symbol_alone: assert property (@(posedge clk) disable iff (!rst_n || test_mode) symbol_valid |-> !header_valid && !partial_pending && !trailer_pending);
  a_skid_free: assert property (@(posedge clk) disable iff (!rst_n || test_mode) read_valid_3 |-> !skid_valid);
  a_trailer_once: assert property (@(posedge clk) disable iff (!rst_n || test_mode) trailer_valid |-> !trailer_pending && !symbol_valid);

endmodule
