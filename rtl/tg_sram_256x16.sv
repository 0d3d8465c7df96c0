// Table SRAM, 256 words of 16 bits

module tg_sram_256x16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        por_n,
  input  logic        bist_select,
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [15:0] write_data,
  output logic [15:0] read_data,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic [1:0]  bist_pattern
);

  logic        macro_access;
  logic        macro_write;
  logic        macro_read;
  logic [7:0]  macro_address;
  logic        bist_enable;
  logic        bist_macro_access;
  logic        bist_macro_write;
  logic        bist_macro_read;
  logic [7:0]  bist_macro_address;
  logic [1:0]  bist_macro_pattern;
  logic [15:0] bist_write_data;
  logic [15:0] read_word;

  // Launch the macro inputs on the falling edge, which gives them half a clock of hold at the macro.
  // The select gates each port's enable, so that no functional access reaches the macro at the edge
  // where A_BIST_EN changes, and each mode times only its own port. The registers are kept in every
  // wrapper, because synthesis otherwise merges the equal address and memory test registers of all
  // seven SRAMs into one set that drives every macro across the die.
  (* keep *)
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_access <= 1'b0;
      macro_write <= 1'b0;
      macro_read <= 1'b0;
      macro_address <= '0;
      bist_macro_access <= 1'b0;
      bist_macro_write <= 1'b0;
      bist_macro_read <= 1'b0;
      bist_macro_address <= '0;
      bist_macro_pattern <= '0;
    end else begin
      macro_access <= access & !bist_select;
      macro_write <= write;
      macro_read <= !write;
      macro_address <= address;
      bist_macro_access <= bist_access & bist_select;
      bist_macro_write <= bist_write;
      bist_macro_read <= !bist_write;
      bist_macro_address <= bist_address;
      bist_macro_pattern <= bist_pattern;
    end
  end

  // Register the BIST port select so that A_BIST_EN is timed
  // Reset by rst_n alone, like the select, so that a tclk domain reset never moves A_BIST_EN
  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      bist_enable <= 1'b0;
    end else begin
      bist_enable <= bist_select;
    end
  end

  // Spread the pattern bits over even and odd data bits
  assign bist_write_data = {8{bist_macro_pattern}};

  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(macro_access),
    .A_WEN(macro_write),
    .A_REN(macro_read),
    .A_ADDR(macro_address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(read_word),
    .A_BM({16{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_enable),
    .A_BIST_MEN(bist_macro_access),
    .A_BIST_WEN(bist_macro_write),
    .A_BIST_REN(bist_macro_read),
    .A_BIST_ADDR(bist_macro_address),
    .A_BIST_DIN(bist_write_data),
    .A_BIST_BM({16{1'b1}})
  );

  // Capture read data next to the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= read_word;
    end
  end

endmodule
