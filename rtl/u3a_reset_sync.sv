// Reset synchronizer from an active-low pin to an active-high synchronous reset.
module u3a_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic [1:0] stage;         // rst_n, two clocks late
  logic       test_mode_n;

  // Plain flops only, because no ASAP7 scan flop has an asynchronous clear.
  // Assertion therefore also waits for two edges of clk.
  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_n};
  end

  // RESET SELECT
  // Scan drives the resets straight from the pins. The select is built from
  // kit cells, so that synthesis cannot fold the raw pin into the logic behind
  // the reset, where holding test_mode low would no longer cut it off.
  INVx1_ASAP7_75t_R u_test_mode_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AOI22x1_ASAP7_75t_R u_select (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (test_mode_n),
    .B2 (stage[1]),
    .Y  (reset)
  );

endmodule
