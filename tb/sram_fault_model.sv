// SRAM core model with fault injection

// Faults and rule checks shared by the testbench and every SRAM model
package sram_fault_pkg;

  localparam int FAULT_NONE = 0;
  localparam int FAULT_STUCK_BIT = 1;
  localparam int FAULT_ALIAS = 2;
  localparam int FAULT_LOST_WRITE = 3;
  localparam int FAULT_READ_NOT_FIRED = 4;

  // The model whose instance path contains fault_instance takes the fault
  int    fault_kind = FAULT_NONE;
  string fault_instance = "";
  int    fault_address = 0;
  int    fault_bit = 0;
  bit    fault_value = 1'b0;
  int    fault_alias = 0;

  // Access rule around A_BIST_EN, checked while watch is 1
  bit    watch = 1'b0;
  int    rule_violations = 0;
  string first_violation = "";

  // Memory test timing at the pins of each model, by instance path
  // bist_lead is the count of rising edges from A_BIST_EN rising to the first BIST access, that edge included,
  // and bist_length the number of BIST accesses in the last unbroken run.
  int    bist_lead [string];
  int    bist_length [string];

  // Time of the first rising edge at which a model saw A_BIST_EN high after it was low
  realtime bist_enable_rise = 0.0;

  // BIST writes with A_BIST_REN high, checked while watch is 1
  int    write_reads = 0;
  string first_write_read = "";

  function automatic bit path_has(string path, string part);
    if (part.len() == 0 || part.len() > path.len())
      return 1'b0;
    for (int start = 0; start + part.len() <= path.len(); start++)
      if (path.substr(start, start + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

endpackage

// Replaces the kit's core of the single-port SRAMs with the same behaviour: BIST port mux, masked write,
// write-through when A_REN is high in a write, and a read register that holds between reads
module SRAM_1P_behavioral_bm_bist #(
  parameter P_DATA_WIDTH = 24,
  parameter P_ADDR_WIDTH = 14
) (
  input  wire [P_ADDR_WIDTH-1:0] A_ADDR,
  input  wire [P_DATA_WIDTH-1:0] A_DIN,
  input  wire [P_DATA_WIDTH-1:0] A_BM,
  input  wire                    A_MEN,
  input  wire                    A_WEN,
  input  wire                    A_REN,
  input  wire                    A_CLK,
  input  wire                    A_DLY,
  output wire [P_DATA_WIDTH-1:0] A_DOUT,
  input  wire                    A_BIST_EN,
  input  wire [P_ADDR_WIDTH-1:0] A_BIST_ADDR,
  input  wire [P_DATA_WIDTH-1:0] A_BIST_DIN,
  input  wire [P_DATA_WIDTH-1:0] A_BIST_BM,
  input  wire                    A_BIST_MEN,
  input  wire                    A_BIST_WEN,
  input  wire                    A_BIST_REN,
  input  wire                    A_BIST_CLK
);

  reg [P_DATA_WIDTH-1:0] memory [0:2**P_ADDR_WIDTH-1];
  reg [P_DATA_WIDTH-1:0] read_register;

  wire [P_ADDR_WIDTH-1:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [P_DATA_WIDTH-1:0] write_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [P_DATA_WIDTH-1:0] write_mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire                    enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire                    write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire                    read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire                    clock = A_BIST_EN ? A_BIST_CLK : A_CLK;

  string path;
  bit    bist_enable_before;
  bit    access_before;
  bit    bist_enable_last;
  bit    lead_open;
  int    enable_rises;
  int    access_run;

  initial path = $sformatf("%m");

  // Tell whether this instance has the fault
  function automatic bit has_fault(int kind);
    return sram_fault_pkg::fault_kind == kind && sram_fault_pkg::path_has(path, sram_fault_pkg::fault_instance);
  endfunction

  // Run each access on the word that its address reaches, which an alias fault moves
  always @(posedge clock) begin
    int target;
    logic [P_DATA_WIDTH-1:0] word;
    target = int'(address);
    if (has_fault(sram_fault_pkg::FAULT_ALIAS) && target == sram_fault_pkg::fault_address)
      target = sram_fault_pkg::fault_alias % (2 ** P_ADDR_WIDTH);
    word = memory[target];
    if (enable && write) begin
      word = (word & ~write_mask) | (write_data & write_mask);
      if (!(has_fault(sram_fault_pkg::FAULT_LOST_WRITE) && target == sram_fault_pkg::fault_address))
        memory[target] <= word;
    end

    // Force a stuck cell on the word as it is read
    if (has_fault(sram_fault_pkg::FAULT_STUCK_BIT) && target == sram_fault_pkg::fault_address)
      word[sram_fault_pkg::fault_bit % P_DATA_WIDTH] = sram_fault_pkg::fault_value;

    // Leave the output holding the last read when the read of the faulty word does not fire
    if (enable && read && !(has_fault(sram_fault_pkg::FAULT_READ_NOT_FIRED) && target == sram_fault_pkg::fault_address))
      read_register <= word;
  end

  assign A_DOUT = read_register;

  // Record the memory test's timing and check that its writes do not read
  always @(posedge A_BIST_CLK) begin
    if (A_BIST_EN === 1'b1) begin
      enable_rises = bist_enable_last ? enable_rises + 1 : 1;
      if (!bist_enable_last)
        sram_fault_pkg::bist_enable_rise = $realtime;
      lead_open = bist_enable_last ? lead_open : 1'b1;
      if (A_BIST_MEN === 1'b1) begin
        if (lead_open)
          sram_fault_pkg::bist_lead[path] = enable_rises;
        lead_open = 1'b0;
        access_run++;
        if (sram_fault_pkg::watch && A_BIST_WEN === 1'b1 && A_BIST_REN !== 1'b0) begin
          sram_fault_pkg::write_reads++;
          if (sram_fault_pkg::write_reads == 1)
            sram_fault_pkg::first_write_read = $sformatf("%0t: %s writes word %0d with A_BIST_REN %b", $time, path,
                                                         A_BIST_ADDR, A_BIST_REN);
        end
      end
    end
    if (A_BIST_MEN !== 1'b1 || A_BIST_EN !== 1'b1) begin
      if (access_run > 0)
        sram_fault_pkg::bist_length[path] = access_run;
      access_run = 0;
    end
    bist_enable_last = A_BIST_EN === 1'b1;
  end

  // Check that no access meets a change of A_BIST_EN
  // An access is taken at a clock edge, so the edges on both sides of a change must be idle on both ports.
  always @(posedge A_CLK) begin
    if (sram_fault_pkg::watch) begin
      if (A_BIST_EN !== bist_enable_before && (access_before || A_MEN === 1'b1 || A_BIST_MEN === 1'b1)) begin
        sram_fault_pkg::rule_violations++;
        if (sram_fault_pkg::rule_violations == 1)
          sram_fault_pkg::first_violation = $sformatf("%0t: %s has an access next to A_BIST_EN changing to %b", $time, path, A_BIST_EN);
      end
    end
    bist_enable_before = A_BIST_EN;
    access_before = A_MEN === 1'b1 || A_BIST_MEN === 1'b1;
  end

endmodule
