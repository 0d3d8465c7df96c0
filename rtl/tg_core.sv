// Core logic

module tg_core #(
  parameter int HQ_DEPTH = 12
) (
  input  logic        tclk,
  input  logic        bclk,
  input  logic        spi_sck,
  input  logic        rst_n,
  input  logic        test_mode,
  // Connected to the scan flops when the chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0] vec_data,
  input  logic        vec_valid,
  output logic        vec_stall,
  output logic [18:0] ev0_data,
  output logic        ev0_clk,
  output logic [18:0] ev1_data,
  output logic        ev1_clk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso
);

  // Clocks and resets
  logic         tclk_rst_n;
  logic         tclk_por_n;
  logic         bclk_clock;
  logic         bclk_rst_n;
  logic         spi_clock;
  logic         spi_frame_rst_n;
  logic         spi_por_n;
  logic         test_mode_synced;
  logic         tclk_flush;
  logic         bclk_flush;
  logic         reset_tclk_start;
  logic         reset_bclk_start;
  logic         reset_tclk_busy;
  logic         reset_bclk_busy;

  // Vector path
  logic [11:0]  capture_data;
  logic         capture_valid;
  logic         stall_next;
  logic         fifo_ready;
  logic [11:0]  fifo_data;
  logic         fifo_take;
  logic         fifo_overflow_pulse;
  logic         fifo_empty;

  // Tables
  logic         prefetch_access;
  logic [7:0]   prefetch_index;
  logic [31:0]  read_period;
  logic [95:0]  read_ch0_offsets;
  logic [95:0]  read_ch1_offsets;
  logic [15:0]  read_ch0_format;
  logic [15:0]  read_ch1_format;
  logic         table_request;
  logic         table_write;
  logic [2:0]   table_select;
  logic [7:0]   table_index;
  logic [63:0]  table_write_data;
  logic         table_done;
  logic [63:0]  table_read_data;

  // Ready sets
  logic         set_ready;
  logic         set_take;
  logic [31:0]  set_period;
  logic [95:0]  set_ch0_offsets;
  logic [95:0]  set_ch1_offsets;
  logic [15:0]  set_ch0_format;
  logic [15:0]  set_ch1_format;
  logic [1:0]   set_ch0_code;
  logic [1:0]   set_ch1_code;

  // Dispatch
  logic [1:0]   ch0_generator_busy;
  logic [1:0]   ch1_generator_busy;
  logic         dispatch_valid;
  logic         dispatch_generator;
  logic [17:0]  dispatch_start;
  logic [95:0]  dispatch_ch0_offsets;
  logic [95:0]  dispatch_ch1_offsets;
  logic [15:0]  dispatch_ch0_format;
  logic [15:0]  dispatch_ch1_format;
  logic [1:0]   dispatch_ch0_code;
  logic [1:0]   dispatch_ch1_code;
  logic [11:0]  time_base;
  logic         running;
  logic         underrun_pulse;
  logic         skipped_pulse;
  logic         vector_pulse;

  // Channel status
  logic         ch0_edge_sent;
  logic [3:0]   ch0_coalesced;
  logic         ch0_late;
  logic         ch0_queue_full;
  logic [4:0]   ch0_queue_occupancy;
  logic         ch1_edge_sent;
  logic [3:0]   ch1_coalesced;
  logic         ch1_late;
  logic         ch1_queue_full;
  logic [4:0]   ch1_queue_occupancy;

  // SPI crossing
  logic [6:0]   write_address;
  logic [15:0]  write_data;
  logic         write_toggle;
  logic [6:0]   read_address;
  logic         read_toggle;
  logic [15:0]  read_value;

  // Memory test
  logic         mbist_select;
  logic         tables_blocked;
  logic         table_data_changing;
  logic         mbist_start;
  logic         mbist_busy;
  logic         mbist_done;
  logic [6:0]   mbist_fail;
  logic         bist_access;
  logic         bist_write;
  logic [7:0]   bist_address;
  logic [1:0]   bist_pattern;
  logic [255:0] bist_read_data;

  // Scan-in and scan-out placeholders
  // Scan stitching starts each chain at a scan-in mux and ends it at a scan-out mux. The scan-in
  // muxes pass vec_data[3:0] only in test mode, so in functional mode the chain heads see a constant
  // and no path runs from the bclk-timed vector pads into tclk scan inputs.
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  assign scan_out = '0;

  tg_scan_mux u_scan_in_mux_0 (
    .data(1'b0),
    .scan(vec_data[0]),
    .select(test_mode_synced),
    .out(scan_in[0])
  );

  tg_scan_mux u_scan_in_mux_1 (
    .data(1'b0),
    .scan(vec_data[1]),
    .select(test_mode_synced),
    .out(scan_in[1])
  );

  tg_scan_mux u_scan_in_mux_2 (
    .data(1'b0),
    .scan(vec_data[2]),
    .select(test_mode_synced),
    .out(scan_in[2])
  );

  tg_scan_mux u_scan_in_mux_3 (
    .data(1'b0),
    .scan(vec_data[3]),
    .select(test_mode_synced),
    .out(scan_in[3])
  );

  tg_clock_reset u_clock_reset (
    .tclk(tclk),
    .bclk(bclk),
    .spi_sck(spi_sck),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .spi_cs_n(spi_cs_n),
    .reset_tclk_start(reset_tclk_start),
    .reset_bclk_start(reset_bclk_start),
    .reset_tclk_busy(reset_tclk_busy),
    .reset_bclk_busy(reset_bclk_busy),
    .tclk_rst_n(tclk_rst_n),
    .tclk_por_n(tclk_por_n),
    .bclk_clock(bclk_clock),
    .bclk_rst_n(bclk_rst_n),
    .spi_clock(spi_clock),
    .spi_frame_rst_n(spi_frame_rst_n),
    .spi_por_n(spi_por_n),
    .test_mode_synced(test_mode_synced),
    .tclk_flush(tclk_flush),
    .bclk_flush(bclk_flush)
  );

  tg_vector_rx u_vector_rx (
    .bclk_clock(bclk_clock),
    .bclk_rst_n(bclk_rst_n),
    .bclk_flush(bclk_flush),
    .vec_data(vec_data),
    .vec_valid(vec_valid),
    .capture_data(capture_data),
    .capture_valid(capture_valid),
    .stall_next(stall_next),
    .vec_stall(vec_stall)
  );

  tg_vector_fifo u_vector_fifo (
    .bclk_clock(bclk_clock),
    .bclk_rst_n(bclk_rst_n),
    .bclk_flush(bclk_flush),
    .capture_data(capture_data),
    .capture_valid(capture_valid),
    .stall_next(stall_next),
    .tclk(tclk),
    .tclk_rst_n(tclk_rst_n),
    .tclk_por_n(tclk_por_n),
    .tclk_flush(tclk_flush),
    .read_ready(fifo_ready),
    .read_data(fifo_data),
    .read_take(fifo_take),
    .overflow_pulse(fifo_overflow_pulse),
    .empty(fifo_empty)
  );

  tg_prefetch u_prefetch (
    .tclk(tclk),
    .tclk_rst_n(tclk_rst_n),
    .tclk_flush(tclk_flush),
    .mbist_select(tables_blocked),
    .fifo_ready(fifo_ready),
    .fifo_data(fifo_data),
    .fifo_take(fifo_take),
    .table_access(prefetch_access),
    .table_index(prefetch_index),
    .read_period(read_period),
    .read_ch0_offsets(read_ch0_offsets),
    .read_ch1_offsets(read_ch1_offsets),
    .read_ch0_format(read_ch0_format),
    .read_ch1_format(read_ch1_format),
    .set_ready(set_ready),
    .set_take(set_take),
    .set_period(set_period),
    .set_ch0_offsets(set_ch0_offsets),
    .set_ch1_offsets(set_ch1_offsets),
    .set_ch0_format(set_ch0_format),
    .set_ch1_format(set_ch1_format),
    .set_ch0_code(set_ch0_code),
    .set_ch1_code(set_ch1_code)
  );

  tg_set_tables u_tables (
    .tclk(tclk),
    .tclk_rst_n(tclk_rst_n),
    .tclk_por_n(tclk_por_n),
    .mbist_select(mbist_select),
    .tables_blocked(tables_blocked),
    .prefetch_access(prefetch_access),
    .prefetch_index(prefetch_index),
    .read_period(read_period),
    .read_ch0_offsets(read_ch0_offsets),
    .read_ch1_offsets(read_ch1_offsets),
    .read_ch0_format(read_ch0_format),
    .read_ch1_format(read_ch1_format),
    .table_request(table_request),
    .table_write(table_write),
    .table_select(table_select),
    .table_index(table_index),
    .table_write_data(table_write_data),
    .table_data_changing(table_data_changing),
    .table_done(table_done),
    .table_read_data(table_read_data),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_pattern(bist_pattern),
    .bist_read_data(bist_read_data)
  );

  tg_cycle_acc u_cycle_acc (
    .tclk(tclk),
    .tclk_rst_n(tclk_rst_n),
    .set_ready(set_ready),
    .set_take(set_take),
    .set_period(set_period),
    .set_ch0_offsets(set_ch0_offsets),
    .set_ch1_offsets(set_ch1_offsets),
    .set_ch0_format(set_ch0_format),
    .set_ch1_format(set_ch1_format),
    .set_ch0_code(set_ch0_code),
    .set_ch1_code(set_ch1_code),
    .ch0_generator_busy(ch0_generator_busy),
    .ch1_generator_busy(ch1_generator_busy),
    .dispatch_valid(dispatch_valid),
    .dispatch_generator(dispatch_generator),
    .dispatch_start(dispatch_start),
    .dispatch_ch0_offsets(dispatch_ch0_offsets),
    .dispatch_ch1_offsets(dispatch_ch1_offsets),
    .dispatch_ch0_format(dispatch_ch0_format),
    .dispatch_ch1_format(dispatch_ch1_format),
    .dispatch_ch0_code(dispatch_ch0_code),
    .dispatch_ch1_code(dispatch_ch1_code),
    .time_base(time_base),
    .running(running),
    .underrun_pulse(underrun_pulse),
    .skipped_pulse(skipped_pulse),
    .vector_pulse(vector_pulse)
  );

  tg_channel #(
    .HQ_DEPTH(HQ_DEPTH)
  ) u_channel0 (
    .tclk(tclk),
    .tclk_rst_n(tclk_rst_n),
    .test_mode_synced(test_mode_synced),
    .dispatch_valid(dispatch_valid),
    .dispatch_generator(dispatch_generator),
    .dispatch_start(dispatch_start),
    .dispatch_offsets(dispatch_ch0_offsets),
    .dispatch_format(dispatch_ch0_format),
    .dispatch_code(dispatch_ch0_code),
    .time_base(time_base),
    .generator_busy(ch0_generator_busy),
    .scan_out(scan_out[1:0]),
    .ev_data(ev0_data),
    .ev_clk(ev0_clk),
    .edge_sent_pulse(ch0_edge_sent),
    .coalesced_count(ch0_coalesced),
    .late_pulse(ch0_late),
    .queue_full(ch0_queue_full),
    .queue_occupancy(ch0_queue_occupancy)
  );

  tg_channel #(
    .HQ_DEPTH(HQ_DEPTH)
  ) u_channel1 (
    .tclk(tclk),
    .tclk_rst_n(tclk_rst_n),
    .test_mode_synced(test_mode_synced),
    .dispatch_valid(dispatch_valid),
    .dispatch_generator(dispatch_generator),
    .dispatch_start(dispatch_start),
    .dispatch_offsets(dispatch_ch1_offsets),
    .dispatch_format(dispatch_ch1_format),
    .dispatch_code(dispatch_ch1_code),
    .time_base(time_base),
    .generator_busy(ch1_generator_busy),
    .scan_out(scan_out[3:2]),
    .ev_data(ev1_data),
    .ev_clk(ev1_clk),
    .edge_sent_pulse(ch1_edge_sent),
    .coalesced_count(ch1_coalesced),
    .late_pulse(ch1_late),
    .queue_full(ch1_queue_full),
    .queue_occupancy(ch1_queue_occupancy)
  );

  tg_spi u_spi (
    .spi_clock(spi_clock),
    .spi_frame_rst_n(spi_frame_rst_n),
    .spi_por_n(spi_por_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .write_address(write_address),
    .write_data(write_data),
    .write_toggle(write_toggle),
    .read_address(read_address),
    .read_toggle(read_toggle),
    .read_value(read_value)
  );

  tg_regs #(
    .HQ_DEPTH(HQ_DEPTH)
  ) u_regs (
    .tclk(tclk),
    .tclk_rst_n(tclk_rst_n),
    .tclk_por_n(tclk_por_n),
    .write_address(write_address),
    .write_data(write_data),
    .write_toggle(write_toggle),
    .read_address(read_address),
    .read_toggle(read_toggle),
    .read_value(read_value),
    .reset_tclk_start(reset_tclk_start),
    .reset_bclk_start(reset_bclk_start),
    .reset_tclk_busy(reset_tclk_busy),
    .reset_bclk_busy(reset_bclk_busy),
    .mbist_select(mbist_select),
    .mbist_start(mbist_start),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .table_request(table_request),
    .table_write(table_write),
    .table_select(table_select),
    .table_index(table_index),
    .table_write_data(table_write_data),
    .table_done(table_done),
    .table_read_data(table_read_data),
    .table_data_changing(table_data_changing),
    .running(running),
    .underrun_pulse(underrun_pulse),
    .skipped_pulse(skipped_pulse),
    .vector_pulse(vector_pulse),
    .fifo_overflow_pulse(fifo_overflow_pulse),
    .fifo_empty(fifo_empty),
    .ch0_edge_sent(ch0_edge_sent),
    .ch0_coalesced(ch0_coalesced),
    .ch0_late(ch0_late),
    .ch0_queue_full(ch0_queue_full),
    .ch0_queue_occupancy(ch0_queue_occupancy),
    .ch1_edge_sent(ch1_edge_sent),
    .ch1_coalesced(ch1_coalesced),
    .ch1_late(ch1_late),
    .ch1_queue_full(ch1_queue_full),
    .ch1_queue_occupancy(ch1_queue_occupancy)
  );

  tg_mbist u_mbist (
    .tclk(tclk),
    .tclk_rst_n(tclk_rst_n),
    .test_mode_synced(test_mode_synced),
    .mbist_select(mbist_select),
    .mbist_start(mbist_start),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_pattern(bist_pattern),
    .bist_read_data(bist_read_data)
  );

endmodule
