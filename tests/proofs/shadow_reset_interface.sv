// What the partition gives its shadow core: a retire is the shadow's own credit three cycles
// earlier, with no flush and no shadow reset since, a flush comes after a cycle of halt, and the
// walk and its clear run under halt with no new flush. From release 1.2 a walk after a port A
// difference passes the primary's credits, whose banks follow the primary's queues, so a retire's
// bank is then free; and an alignment comes three cycles after the shadow's own walk end.
module shadow_reset_interface_property (
  input logic       clk,
  input logic       rst_n,
  input logic       shadow_rst_n,
  input logic       retire_valid,
  input logic [2:0] retire_bank,
  input logic       credit_valid,
  input logic [2:0] credit_bank,
  input logic       halt,
  input logic       flush_start,
  input logic       walk_active,
  input logic       walk_done,
  input logic       align,
  input logic       order_free
);

  logic [2:0]      started = 3'd0;
  logic [2:0]      low_cycles = 3'd0;
  logic [2:0]      credit_past_valid = 3'd0;
  logic [2:0][2:0] credit_past_bank;
  logic [2:0]      flush_past = 3'd0;
  logic [2:0]      reset_past = 3'd0;
  logic            halt_past = 1'b0;
  logic [2:0]      walk_done_past = 3'd0;
  logic [2:0]      order_free_past = 3'd0;

  // every reset lasts four cycles or more, the first one from the start
  always_ff @(posedge clk) begin
    started    <= (started == 3'd7) ? started : started + 3'd1;
    low_cycles <= rst_n ? 3'd0 : (low_cycles == 3'd4) ? low_cycles : low_cycles + 3'd1;
  end

  always_comb begin
    if (started < 3'd4 || (low_cycles != 3'd0 && low_cycles < 3'd4)) begin
      assume (!rst_n);
    end
  end

  always_ff @(posedge clk) begin
    credit_past_valid <= {credit_past_valid[1:0], credit_valid};
    credit_past_bank  <= {credit_past_bank[1:0], credit_bank};
    flush_past        <= {flush_past[1:0], flush_start};
    reset_past        <= {reset_past[1:0], !shadow_rst_n};
    halt_past         <= halt;
    walk_done_past    <= {walk_done_past[1:0], walk_done};
    order_free_past   <= {order_free_past[1:0], order_free};
  end

  always_comb begin
    if (started >= 3'd4 && shadow_rst_n) begin
      assert (!retire_valid || (credit_past_valid[2] && (retire_bank == credit_past_bank[2] || order_free_past[2])
                                && flush_past == 3'd0 && reset_past == 3'd0));
      assert (!flush_start || (halt && halt_past));
      assert (!(walk_active || walk_done) || (halt && !flush_start));
      assert (!align || walk_done_past[2]);
    end
  end

endmodule
