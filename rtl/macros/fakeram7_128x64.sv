// Simulation model of the 128x64 single-port SRAM macro.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  localparam int DEPTH = 128;

  logic [63:0] memory [DEPTH];

  // FAULT
  // With +memory_fault an instance has one cell stuck at 0 in BIST runs 1
  // and 2. Its byte lane moves with the engine and the run, so that over the
  // five engines and two runs every lane of every 128x64 macro is once the
  // only failing one. A run starts with a write of zeros to word 0 after at
  // least RUN_GAP idle cycles, longer than the 512 cycles in which BIST
  // leaves this macro idle while it walks the upper half. The idle count
  // starts at zero, so that accesses before reset are not taken for a run.
  // The clock pin stops while the macro is idle, so idle cycles are counted
  // from the time since the last access, in periods of the bench's core
  // clock.
  localparam int FAULT_WORD = 101;
  localparam int RUN_GAP = 1000;

  bit fault_on;
  int engine_index;
  int run_index;
  int idle_cycles;
  int fault_lane;
  real period_ns;
  realtime last_access;

  initial begin
    string path;
    fault_on = $test$plusargs("memory_fault");
    path = $sformatf("%m");
    engine_index = 0;
    for (int i = 0; i + 9 < path.len(); i++) begin
      if (path.substr(i, i + 8) == "g_engine[") begin
        engine_index = path.substr(i + 9, i + 9).atoi();
        break;
      end
    end
    run_index = -1;
    idle_cycles = 0;
    last_access = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.709;
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      idle_cycles = int'($floor(($realtime - last_access) / period_ns)) - 1;
      if (idle_cycles >= RUN_GAP && we_in === 1'b1 && addr_in === '0 && wd_in === '0) run_index++;
      last_access = $realtime;
    end
    fault_lane = (engine_index + 5 * (run_index - 1)) % 8;
  end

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
      if (fault_on && (run_index == 1 || run_index == 2) && addr_in == FAULT_WORD) rd_out[9 * fault_lane] <= 1'b0;
    end
  end

endmodule
