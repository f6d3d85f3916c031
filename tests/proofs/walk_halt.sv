// While a copy walks its queues, and in the cycle of the clear after the walk, the recovery holds
// that copy halted, no request enters it and no new walk starts, so nothing is picked or refilled
// from what the walk left in its head slots.
module walk_halt_property (
  input logic walk_active,
  input logic clear,
  input logic halt,
  input logic req_valid,
  input logic flush_start
);

  always_comb begin
    assert (!(walk_active || clear) || halt);
    assert (!(walk_active || clear) || !req_valid);
    assert (!(walk_active || clear) || !flush_start);
  end

endmodule

module walk_halt_assumption (
  input logic walk_active,
  input logic clear,
  input logic halt,
  input logic req_valid,
  input logic flush_start
);

  always_comb begin
    assume (!(walk_active || clear) || halt);
    assume (!(walk_active || clear) || !req_valid);
    assume (!(walk_active || clear) || !flush_start);
  end

endmodule

// The router takes no request for a channel whose fault_recovery it has seen, and it sees the
// partition's flag through the fault register, so a request reaches the partition only when the
// partition's fault_recovery was 0 two cycles before.
module router_closed_assumption (
  input logic clk,
  input logic rst_n,
  input logic req_valid,
  input logic fault_recovery
);

  logic recovery_past;
  logic recovery_past_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recovery_past   <= 1'b0;
      recovery_past_2 <= 1'b0;
    end else begin
      recovery_past   <= fault_recovery;
      recovery_past_2 <= recovery_past;
    end
  end

  always_comb begin
    assume (!req_valid || !recovery_past_2);
  end

endmodule
