module notice_retime (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       issue_valid,
  input  logic       issue_write,
  input  logic       issue_flush,
  input  logic [5:0] issue_id,
  input  logic [2:0] issue_bank,
  input  logic       issue_override,
  input  logic       drop_valid,
  input  logic       drop_write,
  input  logic [5:0] drop_id,
  input  logic [2:0] drop_bank,
  output logic       notice_valid,
  output logic       notice_write,
  output logic       notice_flush,
  output logic [5:0] notice_id,
  output logic [2:0] notice_bank,
  output logic       notice_override
);

  // A drop notice exists only for a frozen channel, whose partition sends no
  // notice of its own, so the two never meet in one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notice_valid    <= 1'b0;
      notice_write    <= 1'b0;
      notice_flush    <= 1'b0;
      notice_id       <= 6'd0;
      notice_bank     <= 3'd0;
      notice_override <= 1'b0;
    end else if (issue_valid) begin
      notice_valid    <= 1'b1;
      notice_write    <= issue_write;
      notice_flush    <= issue_flush;
      notice_id       <= issue_id;
      notice_bank     <= issue_bank;
      notice_override <= issue_override;
    end else if (drop_valid) begin
      notice_valid    <= 1'b1;
      notice_write    <= drop_write;
      notice_flush    <= 1'b1;
      notice_id       <= drop_id;
      notice_bank     <= drop_bank;
      notice_override <= 1'b0;
    end else begin
      notice_valid    <= 1'b0;
      notice_write    <= 1'b0;
      notice_flush    <= 1'b0;
      notice_id       <= 6'd0;
      notice_bank     <= 3'd0;
      notice_override <= 1'b0;
    end
  end

endmodule
