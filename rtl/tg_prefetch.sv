// Timing set prefetch

module tg_prefetch (
  input  logic        tclk,
  input  logic        tclk_rst_n,
  input  logic        tclk_flush,
  input  logic        mbist_select,
  input  logic        fifo_ready,
  input  logic [11:0] fifo_data,
  output logic        fifo_take,
  output logic        table_access,
  output logic [7:0]  table_index,
  input  logic [31:0] read_period,
  input  logic [95:0] read_ch0_offsets,
  input  logic [95:0] read_ch1_offsets,
  input  logic [15:0] read_ch0_format,
  input  logic [15:0] read_ch1_format,
  output logic        set_ready,
  input  logic        set_take,
  output logic [31:0] set_period,
  output logic [95:0] set_ch0_offsets,
  output logic [95:0] set_ch1_offsets,
  output logic [15:0] set_ch0_format,
  output logic [15:0] set_ch1_format,
  output logic [1:0]  set_ch0_code,
  output logic [1:0]  set_ch1_code
);

  localparam int SET_BITS = 260;

  // The ready buffer holds three sets: head, middle and back. A set taken in clock n frees its entry,
  // the read for it issues in clock n+1 and its set is ready in clock n+5, so three entries keep one
  // set per 2 clocks (the read rate) flowing at periods of 2 clocks, in a steady burst, after a skip
  // and after a restart. Two entries gave at most two sets per 5 clocks.
  logic                issue;
  logic [1:0]          reserved;
  logic [3:0]          index_codes;
  logic [3:0]          flight_codes;
  logic                read_second;
  logic                read_third;
  logic [SET_BITS-1:0] read_set;
  logic [SET_BITS-1:0] head_set;
  logic [SET_BITS-1:0] middle_set;
  logic [SET_BITS-1:0] back_set;
  logic                middle_valid;
  logic                back_valid;
  logic                head_from_middle;
  logic                middle_from_back;
  logic                head_from_read;
  logic                middle_from_read;
  logic                back_from_read;

  // Issue a read when a vector waits, no read ran in the last clock and a buffer entry is free
  assign issue = fifo_ready & !table_access & !mbist_select & !tclk_flush & !(&reserved);
  assign fifo_take = issue;

  // Count the sets held or in flight, at most three
  always_ff @(posedge tclk or negedge tclk_rst_n) begin
    if (!tclk_rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + {1'b0, issue} - {1'b0, set_take};
    end
  end

  // Load the index register
  always_ff @(posedge tclk or negedge tclk_rst_n) begin
    if (!tclk_rst_n) begin
      table_access <= 1'b0;
      table_index <= '0;
      index_codes <= '0;
    end else begin
      table_access <= issue;
      if (issue) begin
        table_index <= fifo_data[7:0];
        index_codes <= fifo_data[11:8];
      end
    end
  end

  // Track the read to the ready buffer
  always_ff @(posedge tclk or negedge tclk_rst_n) begin
    if (!tclk_rst_n) begin
      read_second <= 1'b0;
      read_third <= 1'b0;
      flight_codes <= '0;
    end else begin
      read_second <= table_access;
      read_third <= read_second;
      if (table_access) begin
        flight_codes <= index_codes;
      end
    end
  end

  // Gather the set as the buffer stores it
  assign read_set = {flight_codes, read_ch1_format, read_ch0_format, read_ch1_offsets, read_ch0_offsets,
                     read_period};

  // Steer the ready buffer
  // A take moves every entry one place towards the head, and a set from the read fills the first
  // entry that is empty after the move. The reservation count keeps a read from finding all three
  // entries full.
  assign head_from_middle = set_take & middle_valid;
  assign middle_from_back = set_take & back_valid;
  assign head_from_read = read_third & (set_take ? !middle_valid : !set_ready);
  assign middle_from_read = read_third & (set_take ? (middle_valid & !back_valid) : (set_ready & !middle_valid));
  assign back_from_read = read_third & !head_from_read & !middle_from_read;

  // Shift the ready buffer
  always_ff @(posedge tclk or negedge tclk_rst_n) begin
    if (!tclk_rst_n) begin
      set_ready <= 1'b0;
      middle_valid <= 1'b0;
      back_valid <= 1'b0;
      head_set <= '0;
      middle_set <= '0;
      back_set <= '0;
    end else begin
      set_ready <= (set_take ? middle_valid : set_ready) | head_from_read;
      middle_valid <= (set_take ? back_valid : middle_valid) | middle_from_read;
      back_valid <= (back_valid & !set_take) | back_from_read;
      if (head_from_middle) begin
        head_set <= middle_set;
      end else if (head_from_read) begin
        head_set <= read_set;
      end
      if (middle_from_back) begin
        middle_set <= back_set;
      end else if (middle_from_read) begin
        middle_set <= read_set;
      end
      if (back_from_read) begin
        back_set <= read_set;
      end
    end
  end

  // Present the head entry
  assign set_period = head_set[31:0];
  assign set_ch0_offsets = head_set[127:32];
  assign set_ch1_offsets = head_set[223:128];
  assign set_ch0_format = head_set[239:224];
  assign set_ch1_format = head_set[255:240];
  assign set_ch0_code = head_set[257:256];
  assign set_ch1_code = head_set[259:258];

endmodule
