module channel_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // partition inputs
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [5:0]  req_id,
  input  logic [2:0]  req_bank,
  input  logic [13:0] req_row,
  input  logic [6:0]  req_line,
  input  logic        cfg_valid, cfg_refresh_en, cfg_cke, cfg_odt_en,
  input  logic [3:0]  cfg_t_rcd, cfg_t_rp, cfg_t_rrd, cfg_t_rtp, cfg_t_rtw, cfg_t_rpa,
  input  logic [4:0]  cfg_t_ras, cfg_t_faw, cfg_t_wr, cfg_t_wtr, cfg_rd_idle, cfg_wr_idle,
  input  logic [5:0]  cfg_t_rc, cfg_t_mrd,
  input  logic [7:0]  cfg_t_rfc,
  input  logic [15:0] cfg_t_refi,
  input  logic        cfg_inject_valid, cfg_inject_ras_n, cfg_inject_cas_n, cfg_inject_we_n,
  input  logic [2:0]  cfg_inject_bank,
  input  logic [13:0] cfg_inject_address,
  input  logic        cfg_finj_valid,
  input  logic [4:0]  cfg_finj_bit,
  input  logic        dfi_init_complete, dfi_phyupd_req,

  // internal signals of primary timing
  input  logic        retire_valid,
  input  logic [2:0]  retire_bank,
  input  logic        issued_valid,
  input  logic [2:0]  issued_bank,
  input  logic        halt,
  input  logic        flush_start,

  // primary copy
  output logic        primary_req_valid,
  output logic        primary_req_write,
  output logic [5:0]  primary_req_id,
  output logic [2:0]  primary_req_bank,
  output logic [13:0] primary_req_row,
  output logic [6:0]  primary_req_line,
  output logic        primary_cfg_valid, primary_cfg_refresh_en, primary_cfg_cke, primary_cfg_odt_en,
  output logic [3:0]  primary_cfg_t_rcd, primary_cfg_t_rp, primary_cfg_t_rrd,
  output logic [3:0]  primary_cfg_t_rtp, primary_cfg_t_rtw, primary_cfg_t_rpa,
  output logic [4:0]  primary_cfg_t_ras, primary_cfg_t_faw, primary_cfg_t_wr,
  output logic [4:0]  primary_cfg_t_wtr, primary_cfg_rd_idle, primary_cfg_wr_idle,
  output logic [5:0]  primary_cfg_t_rc, primary_cfg_t_mrd,
  output logic [7:0]  primary_cfg_t_rfc,
  output logic [15:0] primary_cfg_t_refi,
  output logic        primary_cfg_inject_valid, primary_cfg_inject_ras_n,
  output logic        primary_cfg_inject_cas_n, primary_cfg_inject_we_n,
  output logic [2:0]  primary_cfg_inject_bank,
  output logic [13:0] primary_cfg_inject_address,
  output logic        primary_dfi_init_complete, primary_dfi_phyupd_req,

  // shadow copy, two cycles later
  output logic        shadow_rst_n,
  output logic        shadow_req_valid,
  output logic        shadow_req_write,
  output logic [5:0]  shadow_req_id,
  output logic [2:0]  shadow_req_bank,
  output logic [13:0] shadow_req_row,
  output logic [6:0]  shadow_req_line,
  output logic        shadow_cfg_valid, shadow_cfg_refresh_en, shadow_cfg_cke, shadow_cfg_odt_en,
  output logic [3:0]  shadow_cfg_t_rcd, shadow_cfg_t_rp, shadow_cfg_t_rrd,
  output logic [3:0]  shadow_cfg_t_rtp, shadow_cfg_t_rtw, shadow_cfg_t_rpa,
  output logic [4:0]  shadow_cfg_t_ras, shadow_cfg_t_faw, shadow_cfg_t_wr,
  output logic [4:0]  shadow_cfg_t_wtr, shadow_cfg_rd_idle, shadow_cfg_wr_idle,
  output logic [5:0]  shadow_cfg_t_rc, shadow_cfg_t_mrd,
  output logic [7:0]  shadow_cfg_t_rfc,
  output logic [15:0] shadow_cfg_t_refi,
  output logic        shadow_cfg_inject_valid, shadow_cfg_inject_ras_n,
  output logic        shadow_cfg_inject_cas_n, shadow_cfg_inject_we_n,
  output logic [2:0]  shadow_cfg_inject_bank,
  output logic [13:0] shadow_cfg_inject_address,
  output logic        shadow_dfi_init_complete, shadow_dfi_phyupd_req,
  output logic        shadow_retire_valid,
  output logic [2:0]  shadow_retire_bank,
  output logic        shadow_issued_valid,
  output logic [2:0]  shadow_issued_bank,
  output logic        shadow_halt,
  output logic        shadow_flush_start
);

  localparam int SETTINGS = 117;

  logic [SETTINGS-1:0] port_settings;
  logic [SETTINGS-1:0] primary_settings;
  logic [SETTINGS-1:0] shadow_settings;
  logic [30:0]         port_request;
  logic [30:0]         primary_request;
  logic [30:0]         middle_request;
  logic [30:0]         shadow_request;
  logic                middle_req_valid;
  logic                primary_finj_valid;
  logic [4:0]          primary_finj_bit;
  logic                finj_armed;
  logic [4:0]          finj_bit;
  logic                finj_now;
  logic [4:0]          finj_bit_now;
  logic [30:0]         flip;

  // request word, in the bit order of fault injection
  assign port_request = {req_write, req_id, req_line, req_bank, req_row};

  assign port_settings = {
    cfg_valid, cfg_refresh_en, cfg_cke, cfg_odt_en,
    cfg_t_rcd, cfg_t_rp, cfg_t_rrd, cfg_t_rtp, cfg_t_rtw, cfg_t_rpa,
    cfg_t_ras, cfg_t_faw, cfg_t_wr, cfg_t_wtr, cfg_rd_idle, cfg_wr_idle,
    cfg_t_rc, cfg_t_mrd, cfg_t_rfc, cfg_t_refi,
    cfg_inject_valid, cfg_inject_ras_n, cfg_inject_cas_n, cfg_inject_we_n,
    cfg_inject_bank, cfg_inject_address,
    dfi_init_complete, dfi_phyupd_req
  };

  // partition input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primary_req_valid  <= 1'b0;
      primary_request    <= '0;
      primary_settings   <= '0;
      primary_finj_valid <= 1'b0;
      primary_finj_bit   <= '0;
    end else begin
      primary_req_valid  <= req_valid;
      primary_request    <= port_request;
      primary_settings   <= port_settings;
      primary_finj_valid <= cfg_finj_valid;
      primary_finj_bit   <= cfg_finj_bit;
    end
  end

  assign {primary_req_write, primary_req_id, primary_req_line, primary_req_bank,
          primary_req_row} = primary_request;

  assign {
    primary_cfg_valid, primary_cfg_refresh_en, primary_cfg_cke, primary_cfg_odt_en,
    primary_cfg_t_rcd, primary_cfg_t_rp, primary_cfg_t_rrd, primary_cfg_t_rtp,
    primary_cfg_t_rtw, primary_cfg_t_rpa,
    primary_cfg_t_ras, primary_cfg_t_faw, primary_cfg_t_wr, primary_cfg_t_wtr,
    primary_cfg_rd_idle, primary_cfg_wr_idle,
    primary_cfg_t_rc, primary_cfg_t_mrd, primary_cfg_t_rfc, primary_cfg_t_refi,
    primary_cfg_inject_valid, primary_cfg_inject_ras_n, primary_cfg_inject_cas_n,
    primary_cfg_inject_we_n, primary_cfg_inject_bank, primary_cfg_inject_address,
    primary_dfi_init_complete, primary_dfi_phyupd_req
  } = primary_settings;

  // fault injection arm
  // a pulse takes effect on a request in the same cycle, and bit 31 selects no request bit
  assign finj_now     = primary_finj_valid | finj_armed;
  assign finj_bit_now = primary_finj_valid ? primary_finj_bit : finj_bit;
  assign flip         = (finj_now & primary_req_valid) ? 31'(1) << finj_bit_now : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finj_armed <= 1'b0;
      finj_bit   <= '0;
    end else begin
      finj_armed <= finj_now & !primary_req_valid;
      finj_bit   <= finj_bit_now;
    end
  end

  // shadow request delay, flipped on its first stage
  always_ff @(posedge clk) begin
    middle_req_valid <= primary_req_valid;
    middle_request   <= primary_request ^ flip;
    shadow_req_valid <= middle_req_valid;
    shadow_request   <= middle_request;
  end

  assign {shadow_req_write, shadow_req_id, shadow_req_line, shadow_req_bank,
          shadow_req_row} = shadow_request;

  delay_line #(
    .WIDTH(SETTINGS)
  ) u_settings_delay (
    .clk(clk),
    .d  (primary_settings),
    .q  (shadow_settings)
  );

  assign {
    shadow_cfg_valid, shadow_cfg_refresh_en, shadow_cfg_cke, shadow_cfg_odt_en,
    shadow_cfg_t_rcd, shadow_cfg_t_rp, shadow_cfg_t_rrd, shadow_cfg_t_rtp,
    shadow_cfg_t_rtw, shadow_cfg_t_rpa,
    shadow_cfg_t_ras, shadow_cfg_t_faw, shadow_cfg_t_wr, shadow_cfg_t_wtr,
    shadow_cfg_rd_idle, shadow_cfg_wr_idle,
    shadow_cfg_t_rc, shadow_cfg_t_mrd, shadow_cfg_t_rfc, shadow_cfg_t_refi,
    shadow_cfg_inject_valid, shadow_cfg_inject_ras_n, shadow_cfg_inject_cas_n,
    shadow_cfg_inject_we_n, shadow_cfg_inject_bank, shadow_cfg_inject_address,
    shadow_dfi_init_complete, shadow_dfi_phyupd_req
  } = shadow_settings;

  delay_line #(
    .WIDTH(10)
  ) u_internal_delay (
    .clk(clk),
    .d  ({retire_valid, retire_bank, issued_valid, issued_bank, halt, flush_start}),
    .q  ({shadow_retire_valid, shadow_retire_bank, shadow_issued_valid, shadow_issued_bank,
          shadow_halt, shadow_flush_start})
  );

  // shadow reset, released two edges after the partition's
  reset_sync u_shadow_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_sync(shadow_rst_n)
  );

endmodule
