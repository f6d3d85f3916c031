// The router and the fault register as sched_top wires them, with every other input free: a
// request leaves for a channel only when the partition's fault_recovery was 0 two cycles before.
module router_closed (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ar_valid,
  input  logic [13:0]      ar_row,
  input  logic [2:0]       ar_bank,
  input  logic [1:0]       ar_channel,
  input  logic [6:0]       ar_line,
  input  logic [5:0]       ar_id,
  input  logic [3:0]       ar_qos,
  input  logic             aw_valid,
  input  logic [13:0]      aw_row,
  input  logic [2:0]       aw_bank,
  input  logic [1:0]       aw_channel,
  input  logic [6:0]       aw_line,
  input  logic [5:0]       aw_id,
  input  logic [3:0]       aw_qos,
  input  logic             cfg_valid,
  input  logic             cfg_enable,
  input  logic [3:0]       mismatch,
  input  logic [3:0]       recovery,
  input  logic [3:0]       frozen,
  input  logic [3:0]       clear,
  input  logic [3:0]       credit_valid,
  input  logic [3:0][2:0]  credit_bank
`ifdef RELEASE12
  ,
  input  logic [3:0]       copies_differ,
  input  logic             config_fault
`endif
);

  logic [3:0]       fault_channel;
  logic [3:0]       recovery_seen;
  logic [3:0]       frozen_seen;
  logic             ar_pop;
  logic             aw_pop;
  logic [3:0]       req_valid;
  logic [3:0]       req_write;
  logic [3:0][5:0]  req_id;
  logic [3:0][2:0]  req_bank;
  logic [3:0][13:0] req_row;
  logic [3:0][6:0]  req_line;
  logic [3:0]       drop_valid;
  logic [3:0]       recovery_past;
  logic [3:0]       recovery_past_2;

  fault_collect u_fault_collect (
    .clk           (clk),
    .rst_n         (rst_n),
    .mismatch      (mismatch),
`ifdef RELEASE12
    .copies_differ (copies_differ),
    .config_fault  (config_fault),
`endif
    .recovery      (recovery),
    .frozen        (frozen),
    .clear         (clear),
    .fault_channel (fault_channel),
    .fault_recovery(recovery_seen),
    .fault_frozen  (frozen_seen)
  );

  request_router u_router (
    .clk             (clk),
    .rst_n           (rst_n),
    .ar_valid        (ar_valid),
    .ar_row          (ar_row),
    .ar_bank         (ar_bank),
    .ar_channel      (ar_channel),
    .ar_line         (ar_line),
    .ar_id           (ar_id),
    .ar_qos          (ar_qos),
    .ar_pop          (ar_pop),
    .aw_valid        (aw_valid),
    .aw_row          (aw_row),
    .aw_bank         (aw_bank),
    .aw_channel      (aw_channel),
    .aw_line         (aw_line),
    .aw_id           (aw_id),
    .aw_qos          (aw_qos),
    .aw_pop          (aw_pop),
    .cfg_valid       (cfg_valid),
    .cfg_enable      (cfg_enable),
    .channel_recovery(recovery_seen),
    .channel_frozen  (frozen_seen),
    .credit_valid    (credit_valid),
    .credit_bank     (credit_bank),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_id          (req_id),
    .req_bank        (req_bank),
    .req_row         (req_row),
    .req_line        (req_line),
    .drop_valid      (drop_valid)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recovery_past   <= 4'd0;
      recovery_past_2 <= 4'd0;
    end else begin
      recovery_past   <= recovery;
      recovery_past_2 <= recovery_past;
    end
  end

  always_comb begin
    assert ((req_valid & recovery_past_2) == 4'd0);
  end

endmodule
