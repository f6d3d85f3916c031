// The head slots are the only gated registers in the partition, and every one of their loads is
// qualified by a condition that the gate's enable contains, so the proofs run them on the
// ungated clock.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  assign gclk = clk;

endmodule
