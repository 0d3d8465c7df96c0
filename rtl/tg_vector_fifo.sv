// Vector FIFO between bclk and tclk

module tg_vector_fifo (
  input  logic        bclk_clock,
  input  logic        bclk_rst_n,
  input  logic        bclk_flush,
  input  logic [11:0] capture_data,
  input  logic        capture_valid,
  output logic        stall_next,
  input  logic        tclk,
  input  logic        tclk_rst_n,
  input  logic        tclk_por_n,
  input  logic        tclk_flush,
  output logic        read_ready,
  output logic [11:0] read_data,
  input  logic        read_take,
  output logic        overflow_pulse,
  output logic        empty
);

  logic [11:0] storage [16];
  logic [4:0]  write_pointer;
  logic [4:0]  write_pointer_next;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray_synced;
  logic [4:0]  read_pointer_seen;
  logic [4:0]  used;
  logic        full;
  logic        write_enable;
  logic        overflow;
  logic        overflow_toggle;
  logic [4:0]  read_pointer;
  logic [4:0]  read_pointer_next;
  logic [4:0]  read_gray;
  logic [4:0]  write_gray_synced;
  logic        overflow_toggle_synced;
  logic        overflow_toggle_seen;

  // Bring each Gray pointer into the other clock
  for (genvar i = 0; i < 5; i++) begin : g_pointer_sync
    tg_sync u_read_gray_sync (
      .clock(bclk_clock),
      .rst_n(bclk_rst_n),
      .d(read_gray[i]),
      .q(read_gray_synced[i])
    );

    tg_sync u_write_gray_sync (
      .clock(tclk),
      .rst_n(tclk_rst_n),
      .d(write_gray[i]),
      .q(write_gray_synced[i])
    );
  end

  // Measure the fill against the read pointer
  // The synchronized copies have no clear of their own. The tclk copy of the write pointer must take
  // the cleared pointer before tclk_flush falls, four clocks after the domain reset's release, which
  // holds only with bclk at about 34 MHz (29.4 ns) or faster against the 7 ns crossing bound. At a
  // slower bclk a domain reset can replay flushed vectors, so only rst_n may reset the FIFO there.
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      read_pointer_seen[i] = ^(read_gray_synced >> i);
    end
  end

  assign used = write_pointer - read_pointer_seen;
  assign full = used[4];
  assign stall_next = (used >= 5'd13) | bclk_flush;

  // Write the captured vector, or drop it when full
  assign write_enable = capture_valid & !full & !bclk_flush;
  assign overflow = capture_valid & full & !bclk_flush;
  assign write_pointer_next = write_pointer + 5'd1;

  always_ff @(posedge bclk_clock or negedge bclk_rst_n) begin
    if (!bclk_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      overflow_toggle <= 1'b0;
    end else begin
      if (bclk_flush) begin
        write_pointer <= '0;
        write_gray <= '0;
      end else if (write_enable) begin
        write_pointer <= write_pointer_next;
        write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      end
      overflow_toggle <= overflow_toggle ^ overflow;
    end
  end

  // Store the word
  always_ff @(posedge bclk_clock or negedge bclk_rst_n) begin
    if (!bclk_rst_n) begin
      for (int i = 0; i < 16; i++) begin
        storage[i] <= '0;
      end
    end else if (write_enable) begin
      storage[write_pointer[3:0]] <= capture_data;
    end
  end

  // Offer the oldest word once its write pointer has crossed
  assign empty = read_gray == write_gray_synced;
  assign read_ready = !empty & !tclk_flush;
  assign read_data = storage[read_pointer[3:0]];
  assign read_pointer_next = read_pointer + 5'd1;

  // Advance or clear the read pointer
  always_ff @(posedge tclk or negedge tclk_rst_n) begin
    if (!tclk_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (tclk_flush) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_take) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // Bring the overflow toggle into tclk
  // The toggle lives in bclk and only rst_n resets it, so its receiver is reset by rst_n alone too: a
  // receiver cleared by a tclk domain reset would take the toggle's old value as a change after the
  // release, when the flush mask has already ended.
  tg_sync u_overflow_sync (
    .clock(tclk),
    .rst_n(tclk_por_n),
    .d(overflow_toggle),
    .q(overflow_toggle_synced)
  );

  always_ff @(posedge tclk or negedge tclk_por_n) begin
    if (!tclk_por_n) begin
      overflow_toggle_seen <= 1'b0;
    end else begin
      overflow_toggle_seen <= overflow_toggle_synced;
    end
  end

  // Changes during a flush are not reported
  always_ff @(posedge tclk or negedge tclk_rst_n) begin
    if (!tclk_rst_n) begin
      overflow_pulse <= 1'b0;
    end else begin
      overflow_pulse <= (overflow_toggle_synced ^ overflow_toggle_seen) & !tclk_flush;
    end
  end

endmodule
