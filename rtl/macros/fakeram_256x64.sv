// Simulation model of the 256x64 single-port SRAM macro.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  localparam int DEPTH = 256;

  logic [63:0] memory [DEPTH];

  // FAULT
  // With +memory_fault every instance has one cell stuck at 1, so that the
  // testbench can check how BIST reports a faulty macro. The cell lies in the
  // upper half, which the 128-word macros lack.
  localparam int FAULT_WORD = 165;
  localparam int FAULT_BIT = 9;

  bit fault_on;

  initial fault_on = $test$plusargs("memory_fault");

  // An unknown enable, write enable or address can touch any word, so the
  // whole array goes to X. rd_out is X outside a read cycle so that a capture
  // taken in the wrong cycle shows up in simulation.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (ce_in !== 1'b1 || (^{we_in, addr_in}) === 1'bx) begin
      for (int word = 0; word < DEPTH; word++) begin
        memory[word] <= 'x;
      end
      rd_out <= 'x;
    end else if (we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= 'x;
    end else begin
      rd_out <= memory[addr_in];
      if (fault_on && addr_in == FAULT_WORD) rd_out[FAULT_BIT] <= 1'b1;
    end
  end

endmodule
