// Timing set tables

module tg_set_tables (
  input  logic         tclk,
  input  logic         tclk_rst_n,
  input  logic         tclk_por_n,
  input  logic         mbist_select,
  output logic         tables_blocked,
  input  logic         prefetch_access,
  input  logic [7:0]   prefetch_index,
  output logic [31:0]  read_period,
  output logic [95:0]  read_ch0_offsets,
  output logic [95:0]  read_ch1_offsets,
  output logic [15:0]  read_ch0_format,
  output logic [15:0]  read_ch1_format,
  input  logic         table_request,
  input  logic         table_write,
  input  logic [2:0]   table_select,
  input  logic [7:0]   table_index,
  input  logic [63:0]  table_write_data,
  input  logic         table_data_changing,
  output logic         table_done,
  output logic [63:0]  table_read_data,
  input  logic         bist_access,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic [1:0]   bist_pattern,
  output logic [255:0] bist_read_data
);

  logic       table_launch;
  logic [1:0] select_history;
  logic       table_busy;
  logic       table_second;
  logic       table_third;
  logic [2:0] done_select;
  logic [63:0] read_select;
  logic [6:0] table_hit;
  logic [6:0] access;
  logic [6:0] write;
  logic [7:0] address;
  logic [31:0] period_word;
  logic [63:0] ch0_offset_a_word;
  logic [31:0] ch0_offset_b_word;
  logic [15:0] ch0_format_word;
  logic [63:0] ch1_offset_a_word;
  logic [31:0] ch1_offset_b_word;
  logic [15:0] ch1_format_word;

  // Hold functional accesses off the SRAMs for two clocks after the select falls. The wrappers
  // register A_BIST_EN one clock late, and the SRAMs allow no access in the clock before or after
  // it changes. The history is on the select's own reset, so a tclk domain reset does not shorten it.
  always_ff @(posedge tclk or negedge tclk_por_n) begin
    if (!tclk_por_n) begin
      select_history <= '0;
    end else begin
      select_history <= {select_history[0], mbist_select};
    end
  end

  assign tables_blocked = mbist_select | select_history[0] | select_history[1];

  // table_request is held by the register block until table_done, so an access in flight marks the
  // request busy to avoid launching it twice.
  // A table write waits out a clock in which a TABLE_DATA register loads, which gives the data two
  // clocks to reach the SRAM data pins.
  assign table_launch = table_request & !table_busy & !prefetch_access & !tables_blocked & !(table_write & table_data_changing);

  // Check the write data against its two-clock path
  // The constraints give the TABLE_DATA registers two clocks to reach the SRAM data pins, which holds
  // while no table write launches in a clock in which those registers load.
  assert property (@(posedge tclk) disable iff (!tclk_rst_n) !(table_launch && table_write && table_data_changing));

  // Decode the table of the access
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      table_hit[i] = table_launch & (table_select == 3'(i));
    end
  end

  // Share each SRAM between prefetch and table access
  assign access = {7{prefetch_access}} | table_hit;
  assign write = table_write ? table_hit : 7'b0;
  assign address = prefetch_access ? prefetch_index : table_index;

  // Follow the table access to its read data
  always_ff @(posedge tclk or negedge tclk_rst_n) begin
    if (!tclk_rst_n) begin
      table_busy <= 1'b0;
      table_second <= 1'b0;
      table_third <= 1'b0;
      table_done <= 1'b0;
      done_select <= '0;
    end else begin
      table_busy <= table_launch | (table_busy & !table_done);
      table_second <= table_launch;
      table_third <= table_second;
      table_done <= table_third;
      if (table_launch) begin
        done_select <= table_select;
      end
    end
  end

  // Select the table read data
  always_comb begin
    case (done_select)
      3'd0: read_select = {32'b0, period_word};
      3'd1: read_select = ch0_offset_a_word;
      3'd2: read_select = {32'b0, ch0_offset_b_word};
      3'd3: read_select = {48'b0, ch0_format_word};
      3'd4: read_select = ch1_offset_a_word;
      3'd5: read_select = {32'b0, ch1_offset_b_word};
      3'd6: read_select = {48'b0, ch1_format_word};
      default: read_select = '0;
    endcase
  end

  // Hold the read data for the TABLE_DATA registers
  // The selected word is registered a clock before table_done, so that the falling-edge TABLE_DATA
  // registers in the register block get half a clock from this register alone, not from the SRAMs.
  always_ff @(posedge tclk or negedge tclk_rst_n) begin
    if (!tclk_rst_n) begin
      table_read_data <= '0;
    end else if (table_third) begin
      table_read_data <= read_select;
    end
  end

  // Present the prefetch read data
  assign read_period = period_word;
  assign read_ch0_offsets = {ch0_offset_b_word, ch0_offset_a_word};
  assign read_ch1_offsets = {ch1_offset_b_word, ch1_offset_a_word};
  assign read_ch0_format = ch0_format_word;
  assign read_ch1_format = ch1_format_word;

  // Collect the memory test read data in table order
  assign bist_read_data = {ch1_format_word, ch1_offset_b_word, ch1_offset_a_word, ch0_format_word,
                           ch0_offset_b_word, ch0_offset_a_word, period_word};

  tg_sram_256x32 u_period (
    .clk(tclk),
    .rst_n(tclk_rst_n),
    .por_n(tclk_por_n),
    .bist_select(mbist_select),
    .access(access[0]),
    .write(write[0]),
    .address(address),
    .write_data(table_write_data[31:0]),
    .read_data(period_word),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_pattern(bist_pattern)
  );

  tg_sram_256x64 u_ch0_offset_a (
    .clk(tclk),
    .rst_n(tclk_rst_n),
    .por_n(tclk_por_n),
    .bist_select(mbist_select),
    .access(access[1]),
    .write(write[1]),
    .address(address),
    .write_data(table_write_data),
    .read_data(ch0_offset_a_word),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_pattern(bist_pattern)
  );

  tg_sram_256x32 u_ch0_offset_b (
    .clk(tclk),
    .rst_n(tclk_rst_n),
    .por_n(tclk_por_n),
    .bist_select(mbist_select),
    .access(access[2]),
    .write(write[2]),
    .address(address),
    .write_data(table_write_data[31:0]),
    .read_data(ch0_offset_b_word),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_pattern(bist_pattern)
  );

  tg_sram_256x16 u_ch0_format (
    .clk(tclk),
    .rst_n(tclk_rst_n),
    .por_n(tclk_por_n),
    .bist_select(mbist_select),
    .access(access[3]),
    .write(write[3]),
    .address(address),
    .write_data(table_write_data[15:0]),
    .read_data(ch0_format_word),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_pattern(bist_pattern)
  );

  tg_sram_256x64 u_ch1_offset_a (
    .clk(tclk),
    .rst_n(tclk_rst_n),
    .por_n(tclk_por_n),
    .bist_select(mbist_select),
    .access(access[4]),
    .write(write[4]),
    .address(address),
    .write_data(table_write_data),
    .read_data(ch1_offset_a_word),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_pattern(bist_pattern)
  );

  tg_sram_256x32 u_ch1_offset_b (
    .clk(tclk),
    .rst_n(tclk_rst_n),
    .por_n(tclk_por_n),
    .bist_select(mbist_select),
    .access(access[5]),
    .write(write[5]),
    .address(address),
    .write_data(table_write_data[31:0]),
    .read_data(ch1_offset_b_word),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_pattern(bist_pattern)
  );

  tg_sram_256x16 u_ch1_format (
    .clk(tclk),
    .rst_n(tclk_rst_n),
    .por_n(tclk_por_n),
    .bist_select(mbist_select),
    .access(access[6]),
    .write(write[6]),
    .address(address),
    .write_data(table_write_data[15:0]),
    .read_data(ch1_format_word),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_pattern(bist_pattern)
  );

endmodule
