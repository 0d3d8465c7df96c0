// March C- memory test

module tg_mbist (
  input  logic         tclk,
  input  logic         tclk_rst_n,
  input  logic         test_mode_synced,
  input  logic         mbist_select,
  input  logic         mbist_start,
  output logic         mbist_busy,
  output logic         mbist_done,
  output logic [6:0]   mbist_fail,
  output logic         bist_access,
  output logic         bist_write,
  output logic [7:0]   bist_address,
  output logic [1:0]   bist_pattern,
  input  logic [255:0] bist_read_data
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       clock_enable;
  logic       test_clock;
  logic       start_request;
  logic       select_seen;
  logic       test_start;
  logic       pipeline_empty;
  logic       running;
  logic       finishing;
  logic [2:0] element;
  logic [7:0] address;
  logic       second_operation;
  logic       descending;
  logic       single_operation;
  logic       operation_write;
  logic       word_end;
  logic       compare_valid_1;
  logic       compare_value_1;
  logic       compare_valid_2;
  logic       compare_value_2;
  logic [6:0] mismatch;

  // Run the test clock only while the SRAMs are selected or a test is under way
  // The gate enable is a register of its own, so holding mbist_select by case analysis still leaves this logic clocked
  always_ff @(posedge tclk or negedge tclk_rst_n) begin
    if (!tclk_rst_n) begin
      clock_enable <= 1'b0;
    end else begin
      clock_enable <= mbist_select || start_request || running || finishing;
    end
  end

  tg_clock_gate u_clock_gate (
    .clock(tclk),
    .enable(clock_enable),
    .test_enable(test_mode_synced),
    .gated_clock(test_clock)
  );

  // Check that the gate is closed while no test is selected or under way
  // The gate latches clock_enable while tclk is low, so a tclk rise passes no pulse when select, start, run and
  // finish were all low at the rise before. Test mode opens the gate through test_enable and is left out.
  // Icarus, which runs the four-state reset simulation, cannot compile a concurrent assertion, so it skips it.
`ifndef __ICARUS__
  gate_closed_when_idle : assert property (@(posedge tclk) disable iff (!tclk_rst_n)
    !test_mode_synced && $past(!(mbist_select || start_request || running || finishing)) |-> !clock_enable);
`endif

  // Hold a start until the test takes it
  always_ff @(posedge tclk or negedge tclk_rst_n) begin
    if (!tclk_rst_n) begin
      start_request <= 1'b0;
    end else if (mbist_start && !mbist_busy) begin
      start_request <= 1'b1;
    end else if (running) begin
      start_request <= 1'b0;
    end
  end

  assign mbist_busy = start_request || running || finishing;

  // Wait two clocks after the select rises
  // The wrappers register the select into A_BIST_EN one clock late, and the SRAMs take no access next to that change
  always_ff @(posedge test_clock or negedge tclk_rst_n) begin
    if (!tclk_rst_n) begin
      select_seen <= 1'b0;
    end else begin
      select_seen <= mbist_select;
    end
  end

  assign test_start = start_request && mbist_select && select_seen && !running && !finishing;
  assign pipeline_empty = !bist_access && !compare_valid_1 && !compare_valid_2;

  // Step through the March elements
  // Elements 0 to 5 are up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign single_operation = (element == 3'd0) || (element == LAST_ELEMENT);
  assign operation_write = (element == 3'd0) || second_operation;
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign word_end = single_operation || second_operation;

  always_ff @(posedge test_clock or negedge tclk_rst_n) begin
    if (!tclk_rst_n) begin
      running <= 1'b0;
      finishing <= 1'b0;
      element <= '0;
      address <= '0;
      second_operation <= 1'b0;
    end else if (running) begin
      second_operation <= !word_end;
      if (word_end && descending) begin
        address <= address - 8'd1;
      end else if (word_end) begin
        address <= address + 8'd1;
      end
      if (word_end && (address == (descending ? 8'd0 : 8'd255))) begin
        if (element == LAST_ELEMENT) begin
          running <= 1'b0;
          finishing <= 1'b1;
        end else begin
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
        end
      end
    end else if (finishing) begin
      if (pipeline_empty) begin
        finishing <= 1'b0;
      end
    end else if (test_start) begin
      running <= 1'b1;
      element <= '0;
      address <= '0;
      second_operation <= 1'b0;
    end
  end

  // Launch each operation from a register
  // Writes of elements 0, 2 and 4 store the lowest address bit and those of 1 and 3 its complement, on every bit
  always_ff @(posedge test_clock or negedge tclk_rst_n) begin
    if (!tclk_rst_n) begin
      bist_access <= 1'b0;
      bist_write <= 1'b0;
      bist_address <= '0;
      bist_pattern <= '0;
    end else begin
      bist_access <= running;
      bist_write <= running && operation_write;
      bist_address <= address;
      bist_pattern <= {2{element[0] ^ address[0]}};
    end
  end

  // Expect each read two clocks after its launch
  // Reads of elements 1, 3 and 5 expect the lowest address bit and those of 2 and 4 its complement.
  // Each read thus expects the opposite of the read before it, so an SRAM whose read does not fire and holds
  // its output fails. Only where elements 1 and 2, and 3 and 4, meet do two reads in a row expect the same
  // value, and the words read second there (0 and 255) fail in the other elements that read them.
  always_ff @(posedge test_clock or negedge tclk_rst_n) begin
    if (!tclk_rst_n) begin
      compare_valid_1 <= 1'b0;
      compare_value_1 <= 1'b0;
      compare_valid_2 <= 1'b0;
      compare_value_2 <= 1'b0;
    end else begin
      compare_valid_1 <= bist_access && !bist_write;
      compare_value_1 <= !bist_pattern[0];
      compare_valid_2 <= compare_valid_1;
      compare_value_2 <= compare_value_1;
    end
  end

  // Compare each SRAM word
  assign mismatch[0] = bist_read_data[31:0] != {32{compare_value_2}};
  assign mismatch[1] = bist_read_data[95:32] != {64{compare_value_2}};
  assign mismatch[2] = bist_read_data[127:96] != {32{compare_value_2}};
  assign mismatch[3] = bist_read_data[143:128] != {16{compare_value_2}};
  assign mismatch[4] = bist_read_data[207:144] != {64{compare_value_2}};
  assign mismatch[5] = bist_read_data[239:208] != {32{compare_value_2}};
  assign mismatch[6] = bist_read_data[255:240] != {16{compare_value_2}};

  // Record the result
  always_ff @(posedge test_clock or negedge tclk_rst_n) begin
    if (!tclk_rst_n) begin
      mbist_fail <= '0;
      mbist_done <= 1'b0;
    end else if (test_start) begin
      mbist_fail <= '0;
      mbist_done <= 1'b0;
    end else begin
      if (compare_valid_2) begin
        mbist_fail <= mbist_fail | mismatch;
      end
      if (finishing && pipeline_empty) begin
        mbist_done <= 1'b1;
      end
    end
  end

endmodule
