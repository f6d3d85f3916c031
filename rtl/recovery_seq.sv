module recovery_seq #(
  parameter bit INVERT = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,

  input  logic       cfg_valid,
  input  logic       cfg_refresh_en,
  input  logic       init_complete,
  input  logic [4:0] cfg_t_ras,
  input  logic [3:0] cfg_t_rtp,
  input  logic [4:0] cfg_t_wr,
  input  logic [7:0] cfg_t_rfc,
  input  logic [5:0] cfg_t_mrd,
  input  logic [3:0] cfg_t_rpa,

  // checked stream
  input  logic       checked_cs_n,
  input  logic       checked_ras_n,
  input  logic       checked_cas_n,
  input  logic       checked_we_n,
  input  logic       checked_cke,
  input  logic       checked_phyupd_ack,
  input  logic       checked_walk_done,

  output logic       halt,
  output logic       precharge_all,
  output logic       refresh,
  output logic       flush_start,
  output logic       walk
);

  localparam logic [2:0] IDLE           = 3'd0;
  localparam logic [2:0] DRAIN          = 3'd1;
  localparam logic [2:0] PRECHARGE      = 3'd2;
  localparam logic [2:0] PRECHARGE_WAIT = 3'd3;
  localparam logic [2:0] REFRESH        = 3'd4;
  localparam logic [2:0] REFRESH_WAIT   = 3'd5;
  localparam logic [2:0] FLUSH          = 3'd6;
  localparam logic [2:0] WALK           = 3'd7;

  localparam logic [2:0] POLARITY = {3{INVERT}};

  // a command chosen in this cycle reaches the checked register four cycles later, so a drain
  // timer at this value or below has run out by then
  localparam logic [7:0] LEAD = 8'd5;

  logic [2:0] state_stored;
  logic [2:0] state;
  logic [2:0] state_next;
  logic       command;
  logic       seen_activate;
  logic       seen_read;
  logic       seen_write;
  logic       seen_refresh;
  logic       seen_mode;
  logic [4:0] ras_count;
  logic [3:0] rtp_count;
  logic [4:0] wr_count;
  logic [7:0] rfc_count;
  logic [5:0] mrd_count;
  logic [7:0] step_count;
  logic [7:0] step_value;
  logic       step_load;
  logic       drained;
  logic       commands_allowed;
  logic       step_done;

  assign state = state_stored ^ POLARITY;

  // checked command decode
  assign command       = !checked_cs_n;
  assign seen_activate = command & ({checked_ras_n, checked_cas_n, checked_we_n} == 3'b011);
  assign seen_read     = command & ({checked_ras_n, checked_cas_n, checked_we_n} == 3'b101);
  assign seen_write    = command & ({checked_ras_n, checked_cas_n, checked_we_n} == 3'b100);
  assign seen_refresh  = command & ({checked_ras_n, checked_cas_n, checked_we_n} == 3'b001);
  assign seen_mode     = command & ({checked_ras_n, checked_cas_n, checked_we_n} == 3'b000);

  // running dram timing
  wait_timer #(
    .WIDTH (5),
    .INVERT(INVERT)
  ) u_ras (
    .clk  (clk),
    .rst_n(rst_n),
    .load (seen_activate),
    .value(cfg_t_ras),
    .count(ras_count)
  );

  wait_timer #(
    .WIDTH (4),
    .INVERT(INVERT)
  ) u_rtp (
    .clk  (clk),
    .rst_n(rst_n),
    .load (seen_read),
    .value(cfg_t_rtp),
    .count(rtp_count)
  );

  wait_timer #(
    .WIDTH (5),
    .INVERT(INVERT)
  ) u_wr (
    .clk  (clk),
    .rst_n(rst_n),
    .load (seen_write),
    .value(cfg_t_wr),
    .count(wr_count)
  );

  wait_timer #(
    .WIDTH (8),
    .INVERT(INVERT)
  ) u_rfc (
    .clk  (clk),
    .rst_n(rst_n),
    .load (seen_refresh),
    .value(cfg_t_rfc),
    .count(rfc_count)
  );

  wait_timer #(
    .WIDTH (6),
    .INVERT(INVERT)
  ) u_mrd (
    .clk  (clk),
    .rst_n(rst_n),
    .load (seen_mode),
    .value(cfg_t_mrd),
    .count(mrd_count)
  );

  assign drained = (8'(ras_count) <= LEAD) & (8'(rtp_count) <= LEAD) & (8'(wr_count) <= LEAD)
                 & (rfc_count <= LEAD) & (8'(mrd_count) <= LEAD) & !checked_phyupd_ack;

  // with the dram uninitialized or in power-down, the flush follows at once
  assign commands_allowed = cfg_valid & init_complete & checked_cke;

  // sequence steps
  assign step_load  = (state_next == PRECHARGE) | (state_next == REFRESH);
  assign step_value = (state_next == PRECHARGE) ? 8'(cfg_t_rpa) : cfg_t_rfc;
  assign step_done  = step_count <= 8'd1;

  wait_timer #(
    .WIDTH (8),
    .INVERT(INVERT)
  ) u_step (
    .clk  (clk),
    .rst_n(rst_n),
    .load (step_load),
    .value(step_value),
    .count(step_count)
  );

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drained) begin
          state_next = commands_allowed ? PRECHARGE : FLUSH;
        end
      end
      // no REF before software has enabled refresh, since the dram may still be initializing
      PRECHARGE, PRECHARGE_WAIT: begin
        if (step_done) begin
          state_next = cfg_refresh_en ? REFRESH : FLUSH;
        end else begin
          state_next = PRECHARGE_WAIT;
        end
      end
      REFRESH, REFRESH_WAIT: begin
        state_next = step_done ? FLUSH : REFRESH_WAIT;
      end
      FLUSH: begin
        state_next = WALK;
      end
      WALK: begin
        if (checked_walk_done) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_stored <= IDLE ^ POLARITY;
    end else begin
      state_stored <= state_next ^ POLARITY;
    end
  end

  assign halt          = state != IDLE;
  assign precharge_all = state == PRECHARGE;
  assign refresh       = state == REFRESH;
  assign flush_start   = state == FLUSH;
  assign walk          = state == WALK;

endmodule
