// Control and status registers

module tg_regs #(
  parameter int HQ_DEPTH = 16
) (
  input  logic        tclk,
  input  logic        tclk_rst_n,
  input  logic        tclk_por_n,
  input  logic [6:0]  write_address,
  input  logic [15:0] write_data,
  input  logic        write_toggle,
  input  logic [6:0]  read_address,
  input  logic        read_toggle,
  output logic [15:0] read_value,
  output logic        reset_tclk_start,
  output logic        reset_bclk_start,
  input  logic        reset_tclk_busy,
  input  logic        reset_bclk_busy,
  output logic        mbist_select,
  output logic        mbist_start,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic [6:0]  mbist_fail,
  output logic        table_request,
  output logic        table_write,
  output logic [2:0]  table_select,
  output logic [7:0]  table_index,
  output logic [63:0] table_write_data,
  input  logic        table_done,
  input  logic [63:0] table_read_data,
  output logic        table_data_changing,
  input  logic        running,
  input  logic        underrun_pulse,
  input  logic        skipped_pulse,
  input  logic        vector_pulse,
  input  logic        fifo_overflow_pulse,
  input  logic        fifo_empty,
  input  logic        ch0_edge_sent,
  input  logic [3:0]  ch0_coalesced,
  input  logic        ch0_late,
  input  logic        ch0_queue_full,
  input  logic [4:0]  ch0_queue_occupancy,
  input  logic        ch1_edge_sent,
  input  logic [3:0]  ch1_coalesced,
  input  logic        ch1_late,
  input  logic        ch1_queue_full,
  input  logic [4:0]  ch1_queue_occupancy
);

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CTRL = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS = 7'h02;
  localparam logic [6:0] ADDRESS_MBIST_STATUS = 7'h03;
  localparam logic [6:0] ADDRESS_TABLE_ADDRESS = 7'h04;
  localparam logic [6:0] ADDRESS_TABLE_COMMAND = 7'h05;
  localparam logic [6:0] ADDRESS_TABLE_DATA0 = 7'h06;
  localparam logic [6:0] ADDRESS_TABLE_DATA1 = 7'h07;
  localparam logic [6:0] ADDRESS_TABLE_DATA2 = 7'h08;
  localparam logic [6:0] ADDRESS_TABLE_DATA3 = 7'h09;
  localparam logic [6:0] ADDRESS_VECTOR_COUNT = 7'h0A;
  localparam logic [6:0] ADDRESS_UNDERRUN_COUNT = 7'h0B;
  localparam logic [6:0] ADDRESS_SKIPPED_COUNT = 7'h0C;
  localparam logic [6:0] ADDRESS_CONFIG = 7'h0D;
  localparam logic [6:0] ADDRESS_CH0_EDGE_COUNT = 7'h10;
  localparam logic [6:0] ADDRESS_CH0_COALESCED = 7'h11;
  localparam logic [6:0] ADDRESS_CH0_LATE_COUNT = 7'h12;
  localparam logic [6:0] ADDRESS_CH0_QUEUE_PEAK = 7'h13;
  localparam logic [6:0] ADDRESS_CH1_EDGE_COUNT = 7'h14;
  localparam logic [6:0] ADDRESS_CH1_COALESCED = 7'h15;
  localparam logic [6:0] ADDRESS_CH1_LATE_COUNT = 7'h16;
  localparam logic [6:0] ADDRESS_CH1_QUEUE_PEAK = 7'h17;
  localparam logic [15:0] CHIP_ID = 16'h7A62;
  localparam logic [4:0] QUEUE_DEPTH = 5'(HQ_DEPTH);
  localparam int COUNTS = 9;
  localparam logic [COUNTS-1:0] COUNT_SATURATES = 9'b110_110_110;

  logic        write_toggle_synced;
  logic        write_toggle_seen;
  logic        write_strobe;
  logic        read_toggle_synced;
  logic        read_toggle_seen;
  logic        read_strobe;
  logic        write_ctrl;
  logic        write_status;
  logic        write_table_address;
  logic        write_table_command;
  logic        command_valid;
  logic        clear_counts;
  logic [6:0]  status_events;
  logic [6:0]  status_flags;
  logic [10:0] table_address;
  logic [1:0]  table_command;
  logic [2:0]  command_age;
  logic        table_finish;
  logic [15:0] table_data0;
  logic [15:0] table_data1;
  logic [15:0] table_data2;
  logic [15:0] table_data3;
  logic [15:0] table_value0;
  logic [15:0] table_value1;
  logic [15:0] table_value2;
  logic [15:0] table_value3;
  logic        table_load;
  logic [3:0]  table_data_write;
  logic [3:0]  count_amounts [COUNTS];
  logic [15:0] counts [COUNTS];
  logic [4:0]  ch0_queue_peak;
  logic [4:0]  ch1_queue_peak;
  logic [15:0] read_mux;

  // Receive SPI writes
  // Reset by rst_n alone, so that a tclk domain reset started by a write does not see that write again
  tg_sync u_write_sync (
    .clock(tclk),
    .rst_n(tclk_por_n),
    .d(write_toggle),
    .q(write_toggle_synced)
  );

  always_ff @(posedge tclk or negedge tclk_por_n) begin
    if (!tclk_por_n) begin
      write_toggle_seen <= 1'b0;
    end else begin
      write_toggle_seen <= write_toggle_synced;
    end
  end

  assign write_strobe = write_toggle_synced ^ write_toggle_seen;

  // Decode writes
  assign write_ctrl = write_strobe && (write_address == ADDRESS_CTRL);
  assign write_status = write_strobe && (write_address == ADDRESS_STATUS);
  assign write_table_address = write_strobe && (write_address == ADDRESS_TABLE_ADDRESS);
  assign write_table_command = write_strobe && (write_address == ADDRESS_TABLE_COMMAND);
  // Only the values 1 and 2 are commands: every other value, whatever its upper bits, is ignored
  assign command_valid = (write_data == 16'd1) || (write_data == 16'd2);

  // Start domain resets
  always_ff @(posedge tclk or negedge tclk_por_n) begin
    if (!tclk_por_n) begin
      reset_tclk_start <= 1'b0;
      reset_bclk_start <= 1'b0;
    end else begin
      reset_tclk_start <= write_ctrl && write_data[0];
      reset_bclk_start <= write_ctrl && write_data[1];
    end
  end

  // Memory test select
  // The constraints hold mbist_select by case analysis, so it stays a plain register. It is reset by
  // rst_n alone, so that a tclk domain reset during the memory test leaves A_BIST_EN still while the
  // test engine stops.
  always_ff @(posedge tclk or negedge tclk_por_n) begin
    if (!tclk_por_n) begin
      mbist_select <= 1'b0;
    end else if (write_ctrl && (write_data[4] || !mbist_busy)) begin
      mbist_select <= write_data[4];
    end
  end

  // Memory test start and the count clear
  always_ff @(posedge tclk or negedge tclk_rst_n) begin
    if (!tclk_rst_n) begin
      mbist_start <= 1'b0;
      clear_counts <= 1'b0;
    end else begin
      clear_counts <= write_ctrl && write_data[2];
      mbist_start <= write_ctrl && write_data[5];
    end
  end

  // Sticky status flags
  // An event in the clock of a clear sets its flag again, so no event is lost
  assign status_events = {
    fifo_overflow_pulse,
    ch1_queue_full,
    ch0_queue_full,
    ch1_late,
    ch0_late,
    skipped_pulse,
    underrun_pulse
  };

  always_ff @(posedge tclk or negedge tclk_rst_n) begin
    if (!tclk_rst_n) begin
      status_flags <= '0;
    end else if (clear_counts) begin
      status_flags <= status_events;
    end else if (write_status) begin
      status_flags <= (status_flags & ~write_data[6:0]) | status_events;
    end else begin
      status_flags <= status_flags | status_events;
    end
  end

  // Event counts
  // Counts 0, 3 and 6 wrap and the others saturate at 0xFFFF. A channel can coalesce several edges in
  // one clock, so its coalesced count adds an amount.
  assign count_amounts[0] = {3'd0, vector_pulse};
  assign count_amounts[1] = {3'd0, underrun_pulse};
  assign count_amounts[2] = {3'd0, skipped_pulse};
  assign count_amounts[3] = {3'd0, ch0_edge_sent};
  assign count_amounts[4] = ch0_coalesced;
  assign count_amounts[5] = {3'd0, ch0_late};
  assign count_amounts[6] = {3'd0, ch1_edge_sent};
  assign count_amounts[7] = ch1_coalesced;
  assign count_amounts[8] = {3'd0, ch1_late};

  for (genvar index = 0; index < COUNTS; index++) begin : g_count
    logic [15:0] base;
    logic [16:0] sum;

    assign base = clear_counts ? 16'd0 : counts[index];
    assign sum = {1'b0, base} + {13'd0, count_amounts[index]};

    always_ff @(posedge tclk or negedge tclk_rst_n) begin
      if (!tclk_rst_n) begin
        counts[index] <= '0;
      end else if (COUNT_SATURATES[index] && sum[16]) begin
        counts[index] <= 16'hFFFF;
      end else begin
        counts[index] <= sum[15:0];
      end
    end
  end

  // Queue peaks
  always_ff @(posedge tclk or negedge tclk_rst_n) begin
    if (!tclk_rst_n) begin
      ch0_queue_peak <= '0;
      ch1_queue_peak <= '0;
    end else begin
      if (clear_counts) begin
        ch0_queue_peak <= ch0_queue_occupancy;
      end else if (ch0_queue_occupancy > ch0_queue_peak) begin
        ch0_queue_peak <= ch0_queue_occupancy;
      end
      if (clear_counts) begin
        ch1_queue_peak <= ch1_queue_occupancy;
      end else if (ch1_queue_occupancy > ch1_queue_peak) begin
        ch1_queue_peak <= ch1_queue_occupancy;
      end
    end
  end

  // Table address and command
  // A done pulse in the three clocks after a command write belongs to the access it replaced, because
  // tg_set_tables answers three clocks after its launch, so such a pulse is ignored
  assign table_finish = table_done && (command_age == 3'd0);

  always_ff @(posedge tclk or negedge tclk_rst_n) begin
    if (!tclk_rst_n) begin
      table_address <= '0;
      table_command <= '0;
      table_request <= 1'b0;
      command_age <= '0;
    end else begin
      if (write_table_address) begin
        table_address <= write_data[10:0];
      end
      command_age <= {command_age[1:0], 1'b0};
      if (write_table_command && command_valid) begin
        table_command <= write_data[1:0];
        table_request <= 1'b1;
        command_age <= 3'b001;
      end else if (table_finish) begin
        table_request <= 1'b0;
      end
    end
  end

  assign table_write = table_command[0];
  assign table_select = table_address[10:8];
  assign table_index = table_address[7:0];

  // Decode table data writes a clock ahead
  always_ff @(posedge tclk or negedge tclk_rst_n) begin
    if (!tclk_rst_n) begin
      table_data_write <= '0;
    end else begin
      table_data_write[0] <= write_strobe && (write_address == ADDRESS_TABLE_DATA0);
      table_data_write[1] <= write_strobe && (write_address == ADDRESS_TABLE_DATA1);
      table_data_write[2] <= write_strobe && (write_address == ADDRESS_TABLE_DATA2);
      table_data_write[3] <= write_strobe && (write_address == ADDRESS_TABLE_DATA3);
    end
  end

  // Table data on the falling edge
  // These registers drive the SRAM data pins directly, and the falling edge gives those pins half a clock of hold
  assign table_load = table_finish && !table_write;

  always_ff @(negedge tclk or negedge tclk_rst_n) begin
    if (!tclk_rst_n) begin
      table_data0 <= '0;
      table_data1 <= '0;
      table_data2 <= '0;
      table_data3 <= '0;
    end else if (table_load) begin
      table_data0 <= table_read_data[15:0];
      table_data1 <= table_read_data[31:16];
      table_data2 <= table_read_data[47:32];
      table_data3 <= table_read_data[63:48];
    end else begin
      if (table_data_write[0]) begin
        table_data0 <= write_data;
      end
      if (table_data_write[1]) begin
        table_data1 <= write_data;
      end
      if (table_data_write[2]) begin
        table_data2 <= write_data;
      end
      if (table_data_write[3]) begin
        table_data3 <= write_data;
      end
    end
  end

  // Keep a rising-edge copy of the table data for SPI read-back
  // The copy takes the same loads and writes half a clock after the falling-edge registers, so that
  // the read mux and read_value are timed over a full clock. Reads from the falling-edge registers
  // were half-clock paths that also paid the slower falling edge of the tclk pad.
  always_ff @(posedge tclk or negedge tclk_rst_n) begin
    if (!tclk_rst_n) begin
      table_value0 <= '0;
      table_value1 <= '0;
      table_value2 <= '0;
      table_value3 <= '0;
    end else if (table_load) begin
      table_value0 <= table_read_data[15:0];
      table_value1 <= table_read_data[31:16];
      table_value2 <= table_read_data[47:32];
      table_value3 <= table_read_data[63:48];
    end else begin
      if (table_data_write[0]) begin
        table_value0 <= write_data;
      end
      if (table_data_write[1]) begin
        table_value1 <= write_data;
      end
      if (table_data_write[2]) begin
        table_value2 <= write_data;
      end
      if (table_data_write[3]) begin
        table_value3 <= write_data;
      end
    end
  end

  assign table_write_data = {table_data3, table_data2, table_data1, table_data0};
  assign table_data_changing = |table_data_write;

  // Answer SPI reads
  tg_sync u_read_sync (
    .clock(tclk),
    .rst_n(tclk_por_n),
    .d(read_toggle),
    .q(read_toggle_synced)
  );

  always_ff @(posedge tclk or negedge tclk_por_n) begin
    if (!tclk_por_n) begin
      read_toggle_seen <= 1'b0;
    end else begin
      read_toggle_seen <= read_toggle_synced;
    end
  end

  assign read_strobe = read_toggle_synced ^ read_toggle_seen;

  // Select the register read
  always_comb begin
    case (read_address)
      ADDRESS_ID: read_mux = CHIP_ID;
      ADDRESS_CTRL: read_mux = {11'd0, mbist_select, 2'd0, reset_bclk_busy, reset_tclk_busy};
      ADDRESS_STATUS: read_mux = {6'd0, fifo_empty, running, 1'b0, status_flags};
      ADDRESS_MBIST_STATUS: read_mux = {7'd0, mbist_fail, mbist_done, mbist_busy};
      ADDRESS_TABLE_ADDRESS: read_mux = {5'd0, table_address};
      ADDRESS_TABLE_COMMAND: read_mux = {table_request, 13'd0, table_command};
      ADDRESS_TABLE_DATA0: read_mux = table_value0;
      ADDRESS_TABLE_DATA1: read_mux = table_value1;
      ADDRESS_TABLE_DATA2: read_mux = table_value2;
      ADDRESS_TABLE_DATA3: read_mux = table_value3;
      ADDRESS_VECTOR_COUNT: read_mux = counts[0];
      ADDRESS_UNDERRUN_COUNT: read_mux = counts[1];
      ADDRESS_SKIPPED_COUNT: read_mux = counts[2];
      ADDRESS_CONFIG: read_mux = {11'd0, QUEUE_DEPTH};
      ADDRESS_CH0_EDGE_COUNT: read_mux = counts[3];
      ADDRESS_CH0_COALESCED: read_mux = counts[4];
      ADDRESS_CH0_LATE_COUNT: read_mux = counts[5];
      ADDRESS_CH0_QUEUE_PEAK: read_mux = {11'd0, ch0_queue_peak};
      ADDRESS_CH1_EDGE_COUNT: read_mux = counts[6];
      ADDRESS_CH1_COALESCED: read_mux = counts[7];
      ADDRESS_CH1_LATE_COUNT: read_mux = counts[8];
      ADDRESS_CH1_QUEUE_PEAK: read_mux = {11'd0, ch1_queue_peak};
      default: read_mux = '0;
    endcase
  end

  // Hold the value for the SPI side
  always_ff @(posedge tclk or negedge tclk_por_n) begin
    if (!tclk_por_n) begin
      read_value <= '0;
    end else if (read_strobe) begin
      read_value <= read_mux;
    end
  end

endmodule
