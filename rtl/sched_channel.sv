module sched_channel #(
  parameter int HEAD_DEPTH = 2
) (
  input  logic        sched_clk,
  input  logic        sched_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        req_valid,
  input  logic        req_write,
  input  logic [5:0]  req_id,
  input  logic [2:0]  req_bank,
  input  logic [13:0] req_row,
  input  logic [6:0]  req_line,

  input  logic        cfg_valid,
  input  logic        cfg_enable,
  input  logic        cfg_refresh_en,
  input  logic        cfg_cke,
  input  logic        cfg_odt_en,
  input  logic [3:0]  cfg_t_rcd,
  input  logic [3:0]  cfg_t_rp,
  input  logic [4:0]  cfg_t_ras,
  input  logic [5:0]  cfg_t_rc,
  input  logic [3:0]  cfg_t_rrd,
  input  logic [4:0]  cfg_t_faw,
  input  logic [3:0]  cfg_t_rtp,
  input  logic [4:0]  cfg_t_wr,
  input  logic [4:0]  cfg_t_wtr,
  input  logic [3:0]  cfg_t_rtw,
  input  logic [3:0]  cfg_t_rpa,
  input  logic [7:0]  cfg_t_rfc,
  input  logic [5:0]  cfg_t_mrd,
  input  logic [15:0] cfg_t_refi,
  input  logic [4:0]  cfg_rd_idle,
  input  logic [4:0]  cfg_wr_idle,
  input  logic        cfg_inject_valid,
  input  logic        cfg_inject_ras_n,
  input  logic        cfg_inject_cas_n,
  input  logic        cfg_inject_we_n,
  input  logic [2:0]  cfg_inject_bank,
  input  logic [13:0] cfg_inject_address,
  input  logic        cfg_finj_valid,
  input  logic [4:0]  cfg_finj_bit,

  input  logic        dfi_init_complete,
  input  logic        dfi_phyupd_req,
  output logic [13:0] dfi_address_p0,
  output logic [2:0]  dfi_bank_p0,
  output logic        dfi_ras_n_p0,
  output logic        dfi_cas_n_p0,
  output logic        dfi_we_n_p0,
  output logic        dfi_cs_n_p0,
  output logic        dfi_cke_p0,
  output logic        dfi_odt_p0,
  output logic        dfi_phyupd_ack,

  output logic        issue_valid,
  output logic        issue_write,
  output logic        issue_flush,
  output logic [5:0]  issue_id,
  output logic [2:0]  issue_bank,
  output logic        issue_override,
  output logic        credit_valid,
  output logic [2:0]  credit_bank,

  output logic        fault_mismatch,
  output logic        fault_recovery,
  output logic        fault_frozen
);

  localparam int COMPARED = 50;

  logic        test_enable;
  logic        shadow_rst_n;

  // primary inputs
  logic        primary_req_valid, primary_req_write;
  logic [5:0]  primary_req_id;
  logic [2:0]  primary_req_bank;
  logic [13:0] primary_req_row;
  logic [6:0]  primary_req_line;
  logic        primary_cfg_valid, primary_cfg_refresh_en, primary_cfg_cke, primary_cfg_odt_en;
  logic [3:0]  primary_cfg_t_rcd, primary_cfg_t_rp, primary_cfg_t_rrd;
  logic [3:0]  primary_cfg_t_rtp, primary_cfg_t_rtw, primary_cfg_t_rpa;
  logic [4:0]  primary_cfg_t_ras, primary_cfg_t_faw, primary_cfg_t_wr;
  logic [4:0]  primary_cfg_t_wtr, primary_cfg_rd_idle, primary_cfg_wr_idle;
  logic [5:0]  primary_cfg_t_rc, primary_cfg_t_mrd;
  logic [7:0]  primary_cfg_t_rfc;
  logic [15:0] primary_cfg_t_refi;
  logic        primary_cfg_inject_valid, primary_cfg_inject_ras_n;
  logic        primary_cfg_inject_cas_n, primary_cfg_inject_we_n;
  logic [2:0]  primary_cfg_inject_bank;
  logic [13:0] primary_cfg_inject_address;
  logic        primary_dfi_init_complete, primary_dfi_phyupd_req;

  // shadow inputs
  logic        shadow_req_valid, shadow_req_write;
  logic [5:0]  shadow_req_id;
  logic [2:0]  shadow_req_bank;
  logic [13:0] shadow_req_row;
  logic [6:0]  shadow_req_line;
  logic        shadow_cfg_valid, shadow_cfg_refresh_en, shadow_cfg_cke, shadow_cfg_odt_en;
  logic [3:0]  shadow_cfg_t_rcd, shadow_cfg_t_rp, shadow_cfg_t_rrd;
  logic [3:0]  shadow_cfg_t_rtp, shadow_cfg_t_rtw, shadow_cfg_t_rpa;
  logic [4:0]  shadow_cfg_t_ras, shadow_cfg_t_faw, shadow_cfg_t_wr;
  logic [4:0]  shadow_cfg_t_wtr, shadow_cfg_rd_idle, shadow_cfg_wr_idle;
  logic [5:0]  shadow_cfg_t_rc, shadow_cfg_t_mrd;
  logic [7:0]  shadow_cfg_t_rfc;
  logic [15:0] shadow_cfg_t_refi;
  logic        shadow_cfg_inject_valid, shadow_cfg_inject_ras_n;
  logic        shadow_cfg_inject_cas_n, shadow_cfg_inject_we_n;
  logic [2:0]  shadow_cfg_inject_bank;
  logic [13:0] shadow_cfg_inject_address;
  logic        shadow_dfi_init_complete, shadow_dfi_phyupd_req;
  logic        shadow_retire_valid;
  logic [2:0]  shadow_retire_bank;
  logic        shadow_issued_valid;
  logic [2:0]  shadow_issued_bank;
  logic        shadow_halt, shadow_flush_start;

  // core outputs
  logic        primary_cmd_valid, primary_cmd_ras_n, primary_cmd_cas_n, primary_cmd_we_n;
  logic [2:0]  primary_cmd_bank;
  logic [13:0] primary_cmd_address;
  logic        primary_cmd_odt, primary_cmd_cke;
  logic        primary_notice_valid, primary_notice_write, primary_notice_flush;
  logic [5:0]  primary_notice_id;
  logic [2:0]  primary_notice_bank;
  logic        primary_notice_override;
  logic        primary_credit_valid;
  logic [2:0]  primary_credit_bank;
  logic        primary_phyupd_ack;
  logic [7:0]  primary_bank_open;
  logic        primary_walk_done;

  logic        shadow_cmd_valid, shadow_cmd_ras_n, shadow_cmd_cas_n, shadow_cmd_we_n;
  logic [2:0]  shadow_cmd_bank;
  logic [13:0] shadow_cmd_address;
  logic        shadow_cmd_odt, shadow_cmd_cke;
  logic        shadow_notice_valid, shadow_notice_write, shadow_notice_flush;
  logic [5:0]  shadow_notice_id;
  logic [2:0]  shadow_notice_bank;
  logic        shadow_notice_override;
  logic        shadow_credit_valid;
  logic [2:0]  shadow_credit_bank;
  logic        shadow_phyupd_ack;
  logic [7:0]  shadow_bank_open;
  logic        shadow_walk_done;

  // primary outputs after the delay line
  logic [COMPARED-1:0] primary_compared;
  logic [COMPARED-1:0] delayed_compared;
  logic        delayed_cmd_valid, delayed_cmd_ras_n, delayed_cmd_cas_n, delayed_cmd_we_n;
  logic [2:0]  delayed_cmd_bank;
  logic [13:0] delayed_cmd_address;
  logic        delayed_cmd_odt, delayed_cmd_cke;
  logic        delayed_notice_valid, delayed_notice_write, delayed_notice_flush;
  logic [5:0]  delayed_notice_id;
  logic [2:0]  delayed_notice_bank;
  logic        delayed_notice_override;
  logic        delayed_credit_valid;
  logic [2:0]  delayed_credit_bank;
  logic        delayed_phyupd_ack;
  logic [7:0]  delayed_bank_open;
  logic        delayed_walk_done;

  // checked register
  logic        checked_cs_n, checked_ras_n, checked_cas_n, checked_we_n;
  logic [2:0]  checked_bank;
  logic [13:0] checked_address;
  logic        checked_odt, checked_cke, checked_phyupd_ack;
  logic        checked_notice_valid, checked_notice_write, checked_notice_flush;
  logic [5:0]  checked_notice_id;
  logic [2:0]  checked_notice_bank;
  logic        checked_notice_override;
  logic        checked_credit_valid;
  logic [2:0]  checked_credit_bank;
  logic        checked_walk_done;
  logic        retire_valid;
  logic        issued_valid;

  // recovery
  logic        recovery_start;
  logic        recovery_a_halt, recovery_a_precharge_all, recovery_a_refresh;
  logic        recovery_a_flush_start, recovery_a_walk;
  logic        delayed_a_precharge_all, delayed_a_refresh, delayed_a_walk;
  logic        recovery_b_halt, recovery_b_precharge_all, recovery_b_refresh;
  logic        recovery_b_flush_start, recovery_b_walk;
  logic        late_start;
  logic        late_cs_n, late_ras_n, late_cas_n, late_we_n;
  logic        late_cke, late_phyupd_ack, late_walk_done;

  assign test_enable = test_mode | scan_en;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  channel_input u_input (
    .clk                        (sched_clk),
    .rst_n                      (sched_rst_n),
    .test_mode                  (test_mode),
    .req_valid                  (req_valid),
    .req_write                  (req_write),
    .req_id                     (req_id),
    .req_bank                   (req_bank),
    .req_row                    (req_row),
    .req_line                   (req_line),
    .cfg_valid                  (cfg_valid),
    .cfg_refresh_en             (cfg_refresh_en),
    .cfg_cke                    (cfg_cke),
    .cfg_odt_en                 (cfg_odt_en),
    .cfg_t_rcd                  (cfg_t_rcd),
    .cfg_t_rp                   (cfg_t_rp),
    .cfg_t_rrd                  (cfg_t_rrd),
    .cfg_t_rtp                  (cfg_t_rtp),
    .cfg_t_rtw                  (cfg_t_rtw),
    .cfg_t_rpa                  (cfg_t_rpa),
    .cfg_t_ras                  (cfg_t_ras),
    .cfg_t_faw                  (cfg_t_faw),
    .cfg_t_wr                   (cfg_t_wr),
    .cfg_t_wtr                  (cfg_t_wtr),
    .cfg_rd_idle                (cfg_rd_idle),
    .cfg_wr_idle                (cfg_wr_idle),
    .cfg_t_rc                   (cfg_t_rc),
    .cfg_t_mrd                  (cfg_t_mrd),
    .cfg_t_rfc                  (cfg_t_rfc),
    .cfg_t_refi                 (cfg_t_refi),
    .cfg_inject_valid           (cfg_inject_valid),
    .cfg_inject_ras_n           (cfg_inject_ras_n),
    .cfg_inject_cas_n           (cfg_inject_cas_n),
    .cfg_inject_we_n            (cfg_inject_we_n),
    .cfg_inject_bank            (cfg_inject_bank),
    .cfg_inject_address         (cfg_inject_address),
    .cfg_finj_valid             (cfg_finj_valid),
    .cfg_finj_bit               (cfg_finj_bit),
    .dfi_init_complete          (dfi_init_complete),
    .dfi_phyupd_req             (dfi_phyupd_req),
    .retire_valid               (retire_valid),
    .retire_bank                (checked_credit_bank),
    .issued_valid               (issued_valid),
    .issued_bank                (checked_notice_bank),
    .halt                       (recovery_a_halt),
    .flush_start                (recovery_a_flush_start),
    .primary_req_valid          (primary_req_valid),
    .primary_req_write          (primary_req_write),
    .primary_req_id             (primary_req_id),
    .primary_req_bank           (primary_req_bank),
    .primary_req_row            (primary_req_row),
    .primary_req_line           (primary_req_line),
    .primary_cfg_valid          (primary_cfg_valid),
    .primary_cfg_refresh_en     (primary_cfg_refresh_en),
    .primary_cfg_cke            (primary_cfg_cke),
    .primary_cfg_odt_en         (primary_cfg_odt_en),
    .primary_cfg_t_rcd          (primary_cfg_t_rcd),
    .primary_cfg_t_rp           (primary_cfg_t_rp),
    .primary_cfg_t_rrd          (primary_cfg_t_rrd),
    .primary_cfg_t_rtp          (primary_cfg_t_rtp),
    .primary_cfg_t_rtw          (primary_cfg_t_rtw),
    .primary_cfg_t_rpa          (primary_cfg_t_rpa),
    .primary_cfg_t_ras          (primary_cfg_t_ras),
    .primary_cfg_t_faw          (primary_cfg_t_faw),
    .primary_cfg_t_wr           (primary_cfg_t_wr),
    .primary_cfg_t_wtr          (primary_cfg_t_wtr),
    .primary_cfg_rd_idle        (primary_cfg_rd_idle),
    .primary_cfg_wr_idle        (primary_cfg_wr_idle),
    .primary_cfg_t_rc           (primary_cfg_t_rc),
    .primary_cfg_t_mrd          (primary_cfg_t_mrd),
    .primary_cfg_t_rfc          (primary_cfg_t_rfc),
    .primary_cfg_t_refi         (primary_cfg_t_refi),
    .primary_cfg_inject_valid   (primary_cfg_inject_valid),
    .primary_cfg_inject_ras_n   (primary_cfg_inject_ras_n),
    .primary_cfg_inject_cas_n   (primary_cfg_inject_cas_n),
    .primary_cfg_inject_we_n    (primary_cfg_inject_we_n),
    .primary_cfg_inject_bank    (primary_cfg_inject_bank),
    .primary_cfg_inject_address (primary_cfg_inject_address),
    .primary_dfi_init_complete  (primary_dfi_init_complete),
    .primary_dfi_phyupd_req     (primary_dfi_phyupd_req),
    .shadow_rst_n               (shadow_rst_n),
    .shadow_req_valid           (shadow_req_valid),
    .shadow_req_write           (shadow_req_write),
    .shadow_req_id              (shadow_req_id),
    .shadow_req_bank            (shadow_req_bank),
    .shadow_req_row             (shadow_req_row),
    .shadow_req_line            (shadow_req_line),
    .shadow_cfg_valid           (shadow_cfg_valid),
    .shadow_cfg_refresh_en      (shadow_cfg_refresh_en),
    .shadow_cfg_cke             (shadow_cfg_cke),
    .shadow_cfg_odt_en          (shadow_cfg_odt_en),
    .shadow_cfg_t_rcd           (shadow_cfg_t_rcd),
    .shadow_cfg_t_rp            (shadow_cfg_t_rp),
    .shadow_cfg_t_rrd           (shadow_cfg_t_rrd),
    .shadow_cfg_t_rtp           (shadow_cfg_t_rtp),
    .shadow_cfg_t_rtw           (shadow_cfg_t_rtw),
    .shadow_cfg_t_rpa           (shadow_cfg_t_rpa),
    .shadow_cfg_t_ras           (shadow_cfg_t_ras),
    .shadow_cfg_t_faw           (shadow_cfg_t_faw),
    .shadow_cfg_t_wr            (shadow_cfg_t_wr),
    .shadow_cfg_t_wtr           (shadow_cfg_t_wtr),
    .shadow_cfg_rd_idle         (shadow_cfg_rd_idle),
    .shadow_cfg_wr_idle         (shadow_cfg_wr_idle),
    .shadow_cfg_t_rc            (shadow_cfg_t_rc),
    .shadow_cfg_t_mrd           (shadow_cfg_t_mrd),
    .shadow_cfg_t_rfc           (shadow_cfg_t_rfc),
    .shadow_cfg_t_refi          (shadow_cfg_t_refi),
    .shadow_cfg_inject_valid    (shadow_cfg_inject_valid),
    .shadow_cfg_inject_ras_n    (shadow_cfg_inject_ras_n),
    .shadow_cfg_inject_cas_n    (shadow_cfg_inject_cas_n),
    .shadow_cfg_inject_we_n     (shadow_cfg_inject_we_n),
    .shadow_cfg_inject_bank     (shadow_cfg_inject_bank),
    .shadow_cfg_inject_address  (shadow_cfg_inject_address),
    .shadow_dfi_init_complete   (shadow_dfi_init_complete),
    .shadow_dfi_phyupd_req      (shadow_dfi_phyupd_req),
    .shadow_retire_valid        (shadow_retire_valid),
    .shadow_retire_bank         (shadow_retire_bank),
    .shadow_issued_valid        (shadow_issued_valid),
    .shadow_issued_bank         (shadow_issued_bank),
    .shadow_halt                (shadow_halt),
    .shadow_flush_start         (shadow_flush_start)
  );

  sched_core #(
    .HEAD_DEPTH(HEAD_DEPTH),
    .INVERT    (1'b0)
  ) u_primary (
    .clk               (sched_clk),
    .rst_n             (sched_rst_n),
    .test_enable       (test_enable),
    .req_valid         (primary_req_valid),
    .req_write         (primary_req_write),
    .req_id            (primary_req_id),
    .req_bank          (primary_req_bank),
    .req_row           (primary_req_row),
    .req_line          (primary_req_line),
    .cfg_valid         (primary_cfg_valid),
    .cfg_refresh_en    (primary_cfg_refresh_en),
    .cfg_cke           (primary_cfg_cke),
    .cfg_odt_en        (primary_cfg_odt_en),
    .cfg_t_rcd         (primary_cfg_t_rcd),
    .cfg_t_rp          (primary_cfg_t_rp),
    .cfg_t_rrd         (primary_cfg_t_rrd),
    .cfg_t_rtp         (primary_cfg_t_rtp),
    .cfg_t_rtw         (primary_cfg_t_rtw),
    .cfg_t_rpa         (primary_cfg_t_rpa),
    .cfg_t_ras         (primary_cfg_t_ras),
    .cfg_t_faw         (primary_cfg_t_faw),
    .cfg_t_wr          (primary_cfg_t_wr),
    .cfg_t_wtr         (primary_cfg_t_wtr),
    .cfg_rd_idle       (primary_cfg_rd_idle),
    .cfg_wr_idle       (primary_cfg_wr_idle),
    .cfg_t_rc          (primary_cfg_t_rc),
    .cfg_t_mrd         (primary_cfg_t_mrd),
    .cfg_t_rfc         (primary_cfg_t_rfc),
    .cfg_t_refi        (primary_cfg_t_refi),
    .cfg_inject_valid  (primary_cfg_inject_valid),
    .cfg_inject_ras_n  (primary_cfg_inject_ras_n),
    .cfg_inject_cas_n  (primary_cfg_inject_cas_n),
    .cfg_inject_we_n   (primary_cfg_inject_we_n),
    .cfg_inject_bank   (primary_cfg_inject_bank),
    .cfg_inject_address(primary_cfg_inject_address),
    .dfi_init_complete (primary_dfi_init_complete),
    .dfi_phyupd_req    (primary_dfi_phyupd_req),
    .retire_valid      (retire_valid),
    .retire_bank       (checked_credit_bank),
    .issued_valid      (issued_valid),
    .issued_bank       (checked_notice_bank),
    .halt              (recovery_a_halt),
    .flush_start       (recovery_a_flush_start),
    .cmd_valid         (primary_cmd_valid),
    .cmd_ras_n         (primary_cmd_ras_n),
    .cmd_cas_n         (primary_cmd_cas_n),
    .cmd_we_n          (primary_cmd_we_n),
    .cmd_bank          (primary_cmd_bank),
    .cmd_address       (primary_cmd_address),
    .cmd_odt           (primary_cmd_odt),
    .cmd_cke           (primary_cmd_cke),
    .notice_valid      (primary_notice_valid),
    .notice_write      (primary_notice_write),
    .notice_flush      (primary_notice_flush),
    .notice_id         (primary_notice_id),
    .notice_bank       (primary_notice_bank),
    .notice_override   (primary_notice_override),
    .credit_valid      (primary_credit_valid),
    .credit_bank       (primary_credit_bank),
    .phyupd_ack        (primary_phyupd_ack),
    .bank_open         (primary_bank_open),
    .walk_done         (primary_walk_done)
  );

  sched_core #(
    .HEAD_DEPTH(HEAD_DEPTH),
    .INVERT    (1'b1)
  ) u_shadow (
    .clk               (sched_clk),
    .rst_n             (shadow_rst_n),
    .test_enable       (test_enable),
    .req_valid         (shadow_req_valid),
    .req_write         (shadow_req_write),
    .req_id            (shadow_req_id),
    .req_bank          (shadow_req_bank),
    .req_row           (shadow_req_row),
    .req_line          (shadow_req_line),
    .cfg_valid         (shadow_cfg_valid),
    .cfg_refresh_en    (shadow_cfg_refresh_en),
    .cfg_cke           (shadow_cfg_cke),
    .cfg_odt_en        (shadow_cfg_odt_en),
    .cfg_t_rcd         (shadow_cfg_t_rcd),
    .cfg_t_rp          (shadow_cfg_t_rp),
    .cfg_t_rrd         (shadow_cfg_t_rrd),
    .cfg_t_rtp         (shadow_cfg_t_rtp),
    .cfg_t_rtw         (shadow_cfg_t_rtw),
    .cfg_t_rpa         (shadow_cfg_t_rpa),
    .cfg_t_ras         (shadow_cfg_t_ras),
    .cfg_t_faw         (shadow_cfg_t_faw),
    .cfg_t_wr          (shadow_cfg_t_wr),
    .cfg_t_wtr         (shadow_cfg_t_wtr),
    .cfg_rd_idle       (shadow_cfg_rd_idle),
    .cfg_wr_idle       (shadow_cfg_wr_idle),
    .cfg_t_rc          (shadow_cfg_t_rc),
    .cfg_t_mrd         (shadow_cfg_t_mrd),
    .cfg_t_rfc         (shadow_cfg_t_rfc),
    .cfg_t_refi        (shadow_cfg_t_refi),
    .cfg_inject_valid  (shadow_cfg_inject_valid),
    .cfg_inject_ras_n  (shadow_cfg_inject_ras_n),
    .cfg_inject_cas_n  (shadow_cfg_inject_cas_n),
    .cfg_inject_we_n   (shadow_cfg_inject_we_n),
    .cfg_inject_bank   (shadow_cfg_inject_bank),
    .cfg_inject_address(shadow_cfg_inject_address),
    .dfi_init_complete (shadow_dfi_init_complete),
    .dfi_phyupd_req    (shadow_dfi_phyupd_req),
    .retire_valid      (shadow_retire_valid),
    .retire_bank       (shadow_retire_bank),
    .issued_valid      (shadow_issued_valid),
    .issued_bank       (shadow_issued_bank),
    .halt              (shadow_halt),
    .flush_start       (shadow_flush_start),
    .cmd_valid         (shadow_cmd_valid),
    .cmd_ras_n         (shadow_cmd_ras_n),
    .cmd_cas_n         (shadow_cmd_cas_n),
    .cmd_we_n          (shadow_cmd_we_n),
    .cmd_bank          (shadow_cmd_bank),
    .cmd_address       (shadow_cmd_address),
    .cmd_odt           (shadow_cmd_odt),
    .cmd_cke           (shadow_cmd_cke),
    .notice_valid      (shadow_notice_valid),
    .notice_write      (shadow_notice_write),
    .notice_flush      (shadow_notice_flush),
    .notice_id         (shadow_notice_id),
    .notice_bank       (shadow_notice_bank),
    .notice_override   (shadow_notice_override),
    .credit_valid      (shadow_credit_valid),
    .credit_bank       (shadow_credit_bank),
    .phyupd_ack        (shadow_phyupd_ack),
    .bank_open         (shadow_bank_open),
    .walk_done         (shadow_walk_done)
  );

  // compared set of the primary, two cycles late
  assign primary_compared = {
    primary_cmd_valid, primary_cmd_ras_n, primary_cmd_cas_n, primary_cmd_we_n,
    primary_cmd_bank, primary_cmd_address, primary_cmd_odt, primary_cmd_cke,
    primary_notice_valid, primary_notice_write, primary_notice_flush, primary_notice_id,
    primary_notice_bank, primary_notice_override, primary_credit_valid, primary_credit_bank,
    primary_phyupd_ack, primary_bank_open, primary_walk_done
  };

  delay_line #(
    .WIDTH(COMPARED)
  ) u_delay (
    .clk(sched_clk),
    .d  (primary_compared),
    .q  (delayed_compared)
  );

  assign {
    delayed_cmd_valid, delayed_cmd_ras_n, delayed_cmd_cas_n, delayed_cmd_we_n,
    delayed_cmd_bank, delayed_cmd_address, delayed_cmd_odt, delayed_cmd_cke,
    delayed_notice_valid, delayed_notice_write, delayed_notice_flush, delayed_notice_id,
    delayed_notice_bank, delayed_notice_override, delayed_credit_valid, delayed_credit_bank,
    delayed_phyupd_ack, delayed_bank_open, delayed_walk_done
  } = delayed_compared;

  lockstep_compare u_compare (
    .clk                     (sched_clk),
    .rst_n                   (sched_rst_n),
    .primary_cmd_valid       (delayed_cmd_valid),
    .primary_cmd_ras_n       (delayed_cmd_ras_n),
    .primary_cmd_cas_n       (delayed_cmd_cas_n),
    .primary_cmd_we_n        (delayed_cmd_we_n),
    .primary_cmd_bank        (delayed_cmd_bank),
    .primary_cmd_address     (delayed_cmd_address),
    .primary_cmd_odt         (delayed_cmd_odt),
    .primary_cmd_cke         (delayed_cmd_cke),
    .primary_notice_valid    (delayed_notice_valid),
    .primary_notice_write    (delayed_notice_write),
    .primary_notice_flush    (delayed_notice_flush),
    .primary_notice_id       (delayed_notice_id),
    .primary_notice_bank     (delayed_notice_bank),
    .primary_notice_override (delayed_notice_override),
    .primary_credit_valid    (delayed_credit_valid),
    .primary_credit_bank     (delayed_credit_bank),
    .primary_phyupd_ack      (delayed_phyupd_ack),
    .primary_bank_open       (delayed_bank_open),
    .primary_walk_done       (delayed_walk_done),
    .shadow_cmd_valid        (shadow_cmd_valid),
    .shadow_cmd_ras_n        (shadow_cmd_ras_n),
    .shadow_cmd_cas_n        (shadow_cmd_cas_n),
    .shadow_cmd_we_n         (shadow_cmd_we_n),
    .shadow_cmd_bank         (shadow_cmd_bank),
    .shadow_cmd_address      (shadow_cmd_address),
    .shadow_cmd_odt          (shadow_cmd_odt),
    .shadow_cmd_cke          (shadow_cmd_cke),
    .shadow_notice_valid     (shadow_notice_valid),
    .shadow_notice_write     (shadow_notice_write),
    .shadow_notice_flush     (shadow_notice_flush),
    .shadow_notice_id        (shadow_notice_id),
    .shadow_notice_bank      (shadow_notice_bank),
    .shadow_notice_override  (shadow_notice_override),
    .shadow_credit_valid     (shadow_credit_valid),
    .shadow_credit_bank      (shadow_credit_bank),
    .shadow_phyupd_ack       (shadow_phyupd_ack),
    .shadow_bank_open        (shadow_bank_open),
    .shadow_walk_done        (shadow_walk_done),
    .recovery_a_halt         (shadow_halt),
    .recovery_a_precharge_all(delayed_a_precharge_all),
    .recovery_a_refresh      (delayed_a_refresh),
    .recovery_a_flush_start  (shadow_flush_start),
    .recovery_a_walk         (delayed_a_walk),
    .recovery_b_halt         (recovery_b_halt),
    .recovery_b_precharge_all(recovery_b_precharge_all),
    .recovery_b_refresh      (recovery_b_refresh),
    .recovery_b_flush_start  (recovery_b_flush_start),
    .recovery_b_walk         (recovery_b_walk),
    .recovery_running        (recovery_a_halt),
    .phyupd_req              (primary_dfi_phyupd_req),
    .checked_cs_n            (checked_cs_n),
    .checked_ras_n           (checked_ras_n),
    .checked_cas_n           (checked_cas_n),
    .checked_we_n            (checked_we_n),
    .checked_bank            (checked_bank),
    .checked_address         (checked_address),
    .checked_odt             (checked_odt),
    .checked_cke             (checked_cke),
    .checked_phyupd_ack      (checked_phyupd_ack),
    .checked_notice_valid    (checked_notice_valid),
    .checked_notice_write    (checked_notice_write),
    .checked_notice_flush    (checked_notice_flush),
    .checked_notice_id       (checked_notice_id),
    .checked_notice_bank     (checked_notice_bank),
    .checked_notice_override (checked_notice_override),
    .checked_credit_valid    (checked_credit_valid),
    .checked_credit_bank     (checked_credit_bank),
    .checked_walk_done       (checked_walk_done),
    .recovery_start          (recovery_start),
    .fault_mismatch          (fault_mismatch),
    .fault_recovery          (fault_recovery),
    .fault_frozen            (fault_frozen)
  );

  // every checked credit retires its word, so the walk's credits bring the retire pointers up
  // to the write pointers
  assign retire_valid = checked_credit_valid;

  // a checked issue notice tells both copies which request may need an override at the walk
  assign issued_valid = checked_notice_valid & ~checked_notice_flush;

  // recovery, copy A on primary timing
  recovery_seq #(
    .INVERT(1'b0)
  ) u_recovery_a (
    .clk               (sched_clk),
    .rst_n             (sched_rst_n),
    .start             (recovery_start),
    .cfg_valid         (primary_cfg_valid),
    .cfg_refresh_en    (primary_cfg_refresh_en),
    .init_complete     (primary_dfi_init_complete),
    .cfg_t_ras         (primary_cfg_t_ras),
    .cfg_t_rtp         (primary_cfg_t_rtp),
    .cfg_t_wr          (primary_cfg_t_wr),
    .cfg_t_rfc         (primary_cfg_t_rfc),
    .cfg_t_mrd         (primary_cfg_t_mrd),
    .cfg_t_rpa         (primary_cfg_t_rpa),
    .checked_cs_n      (checked_cs_n),
    .checked_ras_n     (checked_ras_n),
    .checked_cas_n     (checked_cas_n),
    .checked_we_n      (checked_we_n),
    .checked_cke       (checked_cke),
    .checked_phyupd_ack(checked_phyupd_ack),
    .checked_walk_done (checked_walk_done),
    .halt              (recovery_a_halt),
    .precharge_all     (recovery_a_precharge_all),
    .refresh           (recovery_a_refresh),
    .flush_start       (recovery_a_flush_start),
    .walk              (recovery_a_walk)
  );

  // halt and flush_start of copy A reach the compare through the shadow's own delay
  delay_line #(
    .WIDTH(3)
  ) u_recovery_delay (
    .clk(sched_clk),
    .d  ({recovery_a_precharge_all, recovery_a_refresh, recovery_a_walk}),
    .q  ({delayed_a_precharge_all, delayed_a_refresh, delayed_a_walk})
  );

  // recovery, copy B two cycles late
  delay_line #(
    .WIDTH(8)
  ) u_late_delay (
    .clk(sched_clk),
    .d  ({recovery_start, checked_cs_n, checked_ras_n, checked_cas_n, checked_we_n,
          checked_cke, checked_phyupd_ack, checked_walk_done}),
    .q  ({late_start, late_cs_n, late_ras_n, late_cas_n, late_we_n,
          late_cke, late_phyupd_ack, late_walk_done})
  );

  recovery_seq #(
    .INVERT(1'b1)
  ) u_recovery_b (
    .clk               (sched_clk),
    .rst_n             (shadow_rst_n),
    .start             (late_start),
    .cfg_valid         (shadow_cfg_valid),
    .cfg_refresh_en    (shadow_cfg_refresh_en),
    .init_complete     (shadow_dfi_init_complete),
    .cfg_t_ras         (shadow_cfg_t_ras),
    .cfg_t_rtp         (shadow_cfg_t_rtp),
    .cfg_t_wr          (shadow_cfg_t_wr),
    .cfg_t_rfc         (shadow_cfg_t_rfc),
    .cfg_t_mrd         (shadow_cfg_t_mrd),
    .cfg_t_rpa         (shadow_cfg_t_rpa),
    .checked_cs_n      (late_cs_n),
    .checked_ras_n     (late_ras_n),
    .checked_cas_n     (late_cas_n),
    .checked_we_n      (late_we_n),
    .checked_cke       (late_cke),
    .checked_phyupd_ack(late_phyupd_ack),
    .checked_walk_done (late_walk_done),
    .halt              (recovery_b_halt),
    .precharge_all     (recovery_b_precharge_all),
    .refresh           (recovery_b_refresh),
    .flush_start       (recovery_b_flush_start),
    .walk              (recovery_b_walk)
  );

  // checked outputs, phase 1 deselected
  assign dfi_cs_n_p0    = checked_cs_n;
  assign dfi_ras_n_p0   = checked_ras_n;
  assign dfi_cas_n_p0   = checked_cas_n;
  assign dfi_we_n_p0    = checked_we_n;
  assign dfi_bank_p0    = checked_bank;
  assign dfi_address_p0 = checked_address;
  assign dfi_odt_p0     = checked_odt;
  assign dfi_cke_p0     = checked_cke;
  assign dfi_phyupd_ack = checked_phyupd_ack;

  assign issue_valid    = checked_notice_valid;
  assign issue_write    = checked_notice_write;
  assign issue_flush    = checked_notice_flush;
  assign issue_id       = checked_notice_id;
  assign issue_bank     = checked_notice_bank;
  assign issue_override = checked_notice_override;
  assign credit_valid   = checked_credit_valid;
  assign credit_bank    = checked_credit_bank;

endmodule
