// Wrapper of one 128x64 SRAM macro with its BIST mux and port registers.
module u3a_sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        bist_select,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [6:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] rdata
);

  logic        ce_q;
  logic        we_q;
  logic [6:0]  addr_q;
  logic [63:0] wdata_q;
  logic        macro_ce;
  logic        read_done;  // the macro read at the last edge
  logic [63:0] macro_rdata;
  logic        capture_clk;
  logic        macro_clk;

  // INPUT REGISTER
  // ce_q loads every cycle. The other inputs load only for an access, so
  // that they and the macro stay still while it is idle.
  logic access;

  assign access = bist_select ? bist_ce : ce;

  always_ff @(posedge clk) begin
    ce_q <= access;
  end

  always_ff @(posedge clk) begin
    if (access) begin
      if (bist_select) begin
        we_q <= bist_we;
        addr_q <= bist_addr;
        wdata_q <= bist_wdata;
      end else begin
        we_q <= we;
        addr_q <= addr;
        wdata_q <= wdata;
      end
    end
  end

  // The input register is a scan flop, so its ce can be anything while
  // shifting. The macro must not be accessed then.
  assign macro_ce = ce_q & ~scan_en;

  // MACRO CLOCK GATE
  // The macro's Liberty charges its clock pin on every edge, enabled or not,
  // so its clock runs only in cycles with an access. The enable comes
  // straight from ce_q. The gate passes the clock while shifting, when
  // macro_ce keeps the macro idle.
  u3a_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (ce_q),
    .test_enable (scan_en),
    .gclk        (macro_clk)
  );

  // MACRO
  fakeram7_128x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr_q),
    .we_in   (we_q),
    .wd_in   (wdata_q),
    .clk     (macro_clk),
    .ce_in   (macro_ce)
  );

  // CAPTURE REGISTER
  always_ff @(posedge clk) begin
    read_done <= macro_ce & ~we_q;
  end

  // The capture register loads only after a read. It is clock gated rather
  // than given an enable mux, so nothing sits between rd_out and its D pin.
  u3a_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata <= macro_rdata;
  end

endmodule
