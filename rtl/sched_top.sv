module sched_top (
  // clocks, resets and test
  input  logic        sched_clk,
  input  logic        fab_clk,
  input  logic        scan_clk,
  input  logic        sched_rst_n,
  input  logic        fab_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,

  // AXI4 read and write address channels
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [31:0] axi_araddr,
  input  logic [5:0]  axi_arid,
  input  logic [3:0]  axi_arqos,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_awaddr,
  input  logic [5:0]  axi_awid,
  input  logic [3:0]  axi_awqos,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // DFI 0
  output logic [13:0] dfi0_address_p0,
  output logic [13:0] dfi0_address_p1,
  output logic [2:0]  dfi0_bank_p0,
  output logic [2:0]  dfi0_bank_p1,
  output logic        dfi0_ras_n_p0,
  output logic        dfi0_ras_n_p1,
  output logic        dfi0_cas_n_p0,
  output logic        dfi0_cas_n_p1,
  output logic        dfi0_we_n_p0,
  output logic        dfi0_we_n_p1,
  output logic        dfi0_cs_n_p0,
  output logic        dfi0_cs_n_p1,
  output logic        dfi0_cke_p0,
  output logic        dfi0_cke_p1,
  output logic        dfi0_odt_p0,
  output logic        dfi0_odt_p1,
  output logic        dfi0_phyupd_ack,
  input  logic        dfi0_init_complete,
  input  logic        dfi0_phyupd_req,

  // DFI 1
  output logic [13:0] dfi1_address_p0,
  output logic [13:0] dfi1_address_p1,
  output logic [2:0]  dfi1_bank_p0,
  output logic [2:0]  dfi1_bank_p1,
  output logic        dfi1_ras_n_p0,
  output logic        dfi1_ras_n_p1,
  output logic        dfi1_cas_n_p0,
  output logic        dfi1_cas_n_p1,
  output logic        dfi1_we_n_p0,
  output logic        dfi1_we_n_p1,
  output logic        dfi1_cs_n_p0,
  output logic        dfi1_cs_n_p1,
  output logic        dfi1_cke_p0,
  output logic        dfi1_cke_p1,
  output logic        dfi1_odt_p0,
  output logic        dfi1_odt_p1,
  output logic        dfi1_phyupd_ack,
  input  logic        dfi1_init_complete,
  input  logic        dfi1_phyupd_req,

  // DFI 2
  output logic [13:0] dfi2_address_p0,
  output logic [13:0] dfi2_address_p1,
  output logic [2:0]  dfi2_bank_p0,
  output logic [2:0]  dfi2_bank_p1,
  output logic        dfi2_ras_n_p0,
  output logic        dfi2_ras_n_p1,
  output logic        dfi2_cas_n_p0,
  output logic        dfi2_cas_n_p1,
  output logic        dfi2_we_n_p0,
  output logic        dfi2_we_n_p1,
  output logic        dfi2_cs_n_p0,
  output logic        dfi2_cs_n_p1,
  output logic        dfi2_cke_p0,
  output logic        dfi2_cke_p1,
  output logic        dfi2_odt_p0,
  output logic        dfi2_odt_p1,
  output logic        dfi2_phyupd_ack,
  input  logic        dfi2_init_complete,
  input  logic        dfi2_phyupd_req,

  // DFI 3
  output logic [13:0] dfi3_address_p0,
  output logic [13:0] dfi3_address_p1,
  output logic [2:0]  dfi3_bank_p0,
  output logic [2:0]  dfi3_bank_p1,
  output logic        dfi3_ras_n_p0,
  output logic        dfi3_ras_n_p1,
  output logic        dfi3_cas_n_p0,
  output logic        dfi3_cas_n_p1,
  output logic        dfi3_we_n_p0,
  output logic        dfi3_we_n_p1,
  output logic        dfi3_cs_n_p0,
  output logic        dfi3_cs_n_p1,
  output logic        dfi3_cke_p0,
  output logic        dfi3_cke_p1,
  output logic        dfi3_odt_p0,
  output logic        dfi3_odt_p1,
  output logic        dfi3_phyupd_ack,
  input  logic        dfi3_init_complete,
  input  logic        dfi3_phyupd_req,

  // issue notices 0
  output logic        issue0_valid,
  output logic        issue0_write,
  output logic [5:0]  issue0_id,
  output logic        issue0_flush,
  output logic [2:0]  issue0_bank,
  output logic        issue0_override,

  // issue notices 1
  output logic        issue1_valid,
  output logic        issue1_write,
  output logic [5:0]  issue1_id,
  output logic        issue1_flush,
  output logic [2:0]  issue1_bank,
  output logic        issue1_override,

  // issue notices 2
  output logic        issue2_valid,
  output logic        issue2_write,
  output logic [5:0]  issue2_id,
  output logic        issue2_flush,
  output logic [2:0]  issue2_bank,
  output logic        issue2_override,

  // issue notices 3
  output logic        issue3_valid,
  output logic        issue3_write,
  output logic [5:0]  issue3_id,
  output logic        issue3_flush,
  output logic [2:0]  issue3_bank,
  output logic        issue3_override,

  // safety controller
  output logic [3:0]  fault_channel,
  output logic [3:0]  fault_recovery,
  output logic [3:0]  fault_frozen
);

  logic sched_clock;
  logic fab_clock;
  logic sched_reset_n;
  logic fab_reset_n;
  logic either_reset_n;
  logic test_enable;

  // ingress heads
  logic        ar_head_valid;
  logic [13:0] ar_head_row;
  logic [2:0]  ar_head_bank;
  logic [1:0]  ar_head_channel;
  logic [6:0]  ar_head_line;
  logic [5:0]  ar_head_id;
  logic [3:0]  ar_head_qos;
  logic        ar_pop;
  logic        aw_head_valid;
  logic [13:0] aw_head_row;
  logic [2:0]  aw_head_bank;
  logic [1:0]  aw_head_channel;
  logic [6:0]  aw_head_line;
  logic [5:0]  aw_head_id;
  logic [3:0]  aw_head_qos;
  logic        aw_pop;

  // router to partitions
  logic [3:0]       req_valid;
  logic [3:0]       req_write;
  logic [3:0][5:0]  req_id;
  logic [3:0][2:0]  req_bank;
  logic [3:0][13:0] req_row;
  logic [3:0][6:0]  req_line;
  logic [3:0]       drop_valid;

  // register file
  logic [3:0]  ctrl;
  logic [31:0] timing0;
  logic [31:0] timing1;
  logic [15:0] refresh;
  logic [9:0]  phyupd;
  logic [23:0] inject;
  logic [6:0]  fault_inject;
  logic        reg_write;
  logic        inject_write;
  logic        fault_inject_write;
  logic        fault_clear_write;
  logic [3:0]  fault_clear_mask;
  logic        config_running;
  logic        config_current;

  // copied configuration
  logic        cfg_valid;
  logic [3:0]  cfg_ctrl;
  logic [31:0] cfg_timing0;
  logic [31:0] cfg_timing1;
  logic [15:0] cfg_refresh;
  logic [9:0]  cfg_phyupd;
  logic [19:0] cfg_inject_command;
  logic [3:0]  cfg_inject_valid;
  logic [4:0]  cfg_finj_bit;
  logic [3:0]  cfg_finj_valid;
  logic [3:0]  cfg_fault_clear;

  // partition outputs
  logic [3:0][13:0] channel_address_p0;
  logic [3:0][2:0] channel_bank_p0;
  logic [3:0] channel_ras_n_p0;
  logic [3:0] channel_cas_n_p0;
  logic [3:0] channel_we_n_p0;
  logic [3:0] channel_cs_n_p0;
  logic [3:0] channel_cke_p0;
  logic [3:0] channel_odt_p0;
  logic [3:0] channel_phyupd_ack;
  logic [3:0]      init_complete;
  logic [3:0]      phyupd_req;
  logic [3:0]      issue_valid;
  logic [3:0]      issue_write;
  logic [3:0]      issue_flush;
  logic [3:0][5:0] issue_id;
  logic [3:0][2:0] issue_bank;
  logic [3:0]      issue_override;
  logic [3:0]      credit_valid;
  logic [3:0][2:0] credit_bank;
  logic [3:0]      fault_mismatch;
  logic [3:0]      channel_recovery;
  logic [3:0]      channel_frozen;
  logic [3:0]      recovery_seen;
  logic [3:0]      frozen_seen;

  // clocks
  clock_mux u_sched_clock_mux (
    .clk_func (sched_clk),
    .clk_scan (scan_clk),
    .test_mode(test_mode),
    .clk_out  (sched_clock)
  );

  clock_mux u_fab_clock_mux (
    .clk_func (fab_clk),
    .clk_scan (scan_clk),
    .test_mode(test_mode),
    .clk_out  (fab_clock)
  );

  // resets
  // The ingress write sides and the fab half of config_sync are reset by
  // either pin, so AxREADY drops at once on a sched_clk reset too. Their sched
  // halves follow through the handshake instead.
  reset_sync u_sched_reset_sync (
    .clk       (sched_clock),
    .rst_n     (sched_rst_n),
    .test_mode (test_mode),
    .rst_n_sync(sched_reset_n)
  );

  reset_sync u_fab_reset_sync (
    .clk       (fab_clock),
    .rst_n     (fab_rst_n),
    .test_mode (test_mode),
    .rst_n_sync(fab_reset_n)
  );

  reset_sync u_either_reset_sync (
    .clk       (fab_clock),
    .rst_n     (fab_rst_n & sched_rst_n),
    .test_mode (test_mode),
    .rst_n_sync(either_reset_n)
  );

  assign test_enable = test_mode | scan_en;

  // top chains are stitched by scan insertion
  assign scan_out[3:0] = 4'd0;

  // ingress
  axi_ingress u_ar_ingress (
    .fab_clk     (fab_clock),
    .fab_rst_n   (either_reset_n),
    .sched_clk   (sched_clock),
    .sched_rst_n (sched_reset_n),
    .test_enable (test_enable),
    .axi_valid   (axi_arvalid),
    .axi_ready   (axi_arready),
    .axi_addr    (axi_araddr),
    .axi_id      (axi_arid),
    .axi_qos     (axi_arqos),
    .head_valid  (ar_head_valid),
    .head_row    (ar_head_row),
    .head_bank   (ar_head_bank),
    .head_channel(ar_head_channel),
    .head_line   (ar_head_line),
    .head_id     (ar_head_id),
    .head_qos    (ar_head_qos),
    .head_pop    (ar_pop)
  );

  axi_ingress u_aw_ingress (
    .fab_clk     (fab_clock),
    .fab_rst_n   (either_reset_n),
    .sched_clk   (sched_clock),
    .sched_rst_n (sched_reset_n),
    .test_enable (test_enable),
    .axi_valid   (axi_awvalid),
    .axi_ready   (axi_awready),
    .axi_addr    (axi_awaddr),
    .axi_id      (axi_awid),
    .axi_qos     (axi_awqos),
    .head_valid  (aw_head_valid),
    .head_row    (aw_head_row),
    .head_bank   (aw_head_bank),
    .head_channel(aw_head_channel),
    .head_line   (aw_head_line),
    .head_id     (aw_head_id),
    .head_qos    (aw_head_qos),
    .head_pop    (aw_pop)
  );

  // routing
  request_router u_router (
    .clk             (sched_clock),
    .rst_n           (sched_reset_n),
    .ar_valid        (ar_head_valid),
    .ar_row          (ar_head_row),
    .ar_bank         (ar_head_bank),
    .ar_channel      (ar_head_channel),
    .ar_line         (ar_head_line),
    .ar_id           (ar_head_id),
    .ar_qos          (ar_head_qos),
    .ar_pop          (ar_pop),
    .aw_valid        (aw_head_valid),
    .aw_row          (aw_head_row),
    .aw_bank         (aw_head_bank),
    .aw_channel      (aw_head_channel),
    .aw_line         (aw_head_line),
    .aw_id           (aw_head_id),
    .aw_qos          (aw_head_qos),
    .aw_pop          (aw_pop),
    .cfg_valid       (cfg_valid),
    .cfg_enable      (cfg_ctrl[0]),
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

  // configuration
  ahb_regs u_ahb_regs (
    .fab_clk           (fab_clock),
    .fab_rst_n         (fab_reset_n),
    .either_rst_n      (either_reset_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .config_running    (config_running),
    .config_current    (config_current),
    .fault_channel     (fault_channel),
    .fault_recovery    (recovery_seen),
    .fault_frozen      (frozen_seen),
    .ctrl              (ctrl),
    .timing0           (timing0),
    .timing1           (timing1),
    .refresh           (refresh),
    .phyupd            (phyupd),
    .inject            (inject),
    .fault_inject      (fault_inject),
    .reg_write         (reg_write),
    .inject_write      (inject_write),
    .fault_inject_write(fault_inject_write),
    .fault_clear_write (fault_clear_write),
    .fault_clear_mask  (fault_clear_mask)
  );

  config_sync u_config_sync (
    .fab_clk           (fab_clock),
    .fab_rst_n         (either_reset_n),
    .sched_clk         (sched_clock),
    .sched_rst_n       (sched_reset_n),
    .test_enable       (test_enable),
    .ctrl              (ctrl),
    .timing0           (timing0),
    .timing1           (timing1),
    .refresh           (refresh),
    .phyupd            (phyupd),
    .inject            (inject),
    .fault_inject      (fault_inject),
    .reg_write         (reg_write),
    .inject_write      (inject_write),
    .fault_inject_write(fault_inject_write),
    .fault_clear_write (fault_clear_write),
    .fault_clear_mask  (fault_clear_mask),
    .fab_running       (config_running),
    .fab_current       (config_current),
    .cfg_valid         (cfg_valid),
    .cfg_ctrl          (cfg_ctrl),
    .cfg_timing0       (cfg_timing0),
    .cfg_timing1       (cfg_timing1),
    .cfg_refresh       (cfg_refresh),
    .cfg_phyupd        (cfg_phyupd),
    .cfg_inject_command(cfg_inject_command),
    .cfg_inject_valid  (cfg_inject_valid),
    .cfg_finj_bit      (cfg_finj_bit),
    .cfg_finj_valid    (cfg_finj_valid),
    .cfg_fault_clear   (cfg_fault_clear)
  );

  // faults
  fault_collect u_fault_collect (
    .clk           (sched_clock),
    .rst_n         (sched_reset_n),
    .mismatch      (fault_mismatch),
    .recovery      (channel_recovery),
    .frozen        (channel_frozen),
    .clear         (cfg_fault_clear),
    .fault_channel (fault_channel),
    .fault_recovery(recovery_seen),
    .fault_frozen  (frozen_seen)
  );

  assign fault_recovery = recovery_seen;
  assign fault_frozen   = frozen_seen;

  // channels, west to east
  sched_channel u_channel0 (
    .sched_clk         (sched_clock),
    .sched_rst_n       (sched_reset_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4]),
    .req_valid         (req_valid[0]),
    .req_write         (req_write[0]),
    .req_id            (req_id[0]),
    .req_bank          (req_bank[0]),
    .req_row           (req_row[0]),
    .req_line          (req_line[0]),
    .cfg_valid         (cfg_valid),
    .cfg_enable        (cfg_ctrl[0]),
    .cfg_refresh_en    (cfg_ctrl[1]),
    .cfg_cke           (cfg_ctrl[2]),
    .cfg_odt_en        (cfg_ctrl[3]),
    .cfg_t_rcd         (cfg_timing0[3:0]),
    .cfg_t_rp          (cfg_timing0[7:4]),
    .cfg_t_ras         (cfg_timing0[12:8]),
    .cfg_t_rc          (cfg_timing0[18:13]),
    .cfg_t_rrd         (cfg_timing0[22:19]),
    .cfg_t_faw         (cfg_timing0[27:23]),
    .cfg_t_rtp         (cfg_timing0[31:28]),
    .cfg_t_wr          (cfg_timing1[4:0]),
    .cfg_t_wtr         (cfg_timing1[9:5]),
    .cfg_t_rtw         (cfg_timing1[13:10]),
    .cfg_t_rpa         (cfg_timing1[17:14]),
    .cfg_t_rfc         (cfg_timing1[25:18]),
    .cfg_t_mrd         (cfg_timing1[31:26]),
    .cfg_t_refi        (cfg_refresh),
    .cfg_rd_idle       (cfg_phyupd[4:0]),
    .cfg_wr_idle       (cfg_phyupd[9:5]),
    .cfg_inject_valid  (cfg_inject_valid[0]),
    .cfg_inject_ras_n  (cfg_inject_command[0]),
    .cfg_inject_cas_n  (cfg_inject_command[1]),
    .cfg_inject_we_n   (cfg_inject_command[2]),
    .cfg_inject_bank   (cfg_inject_command[5:3]),
    .cfg_inject_address (cfg_inject_command[19:6]),
    .cfg_finj_valid    (cfg_finj_valid[0]),
    .cfg_finj_bit      (cfg_finj_bit),
    .dfi_init_complete (init_complete[0]),
    .dfi_phyupd_req    (phyupd_req[0]),
    .dfi_address_p0    (channel_address_p0[0]),
    .dfi_bank_p0       (channel_bank_p0[0]),
    .dfi_ras_n_p0      (channel_ras_n_p0[0]),
    .dfi_cas_n_p0      (channel_cas_n_p0[0]),
    .dfi_we_n_p0       (channel_we_n_p0[0]),
    .dfi_cs_n_p0       (channel_cs_n_p0[0]),
    .dfi_cke_p0        (channel_cke_p0[0]),
    .dfi_odt_p0        (channel_odt_p0[0]),
    .dfi_phyupd_ack    (channel_phyupd_ack[0]),
    .issue_valid       (issue_valid[0]),
    .issue_write       (issue_write[0]),
    .issue_flush       (issue_flush[0]),
    .issue_id          (issue_id[0]),
    .issue_bank        (issue_bank[0]),
    .issue_override    (issue_override[0]),
    .credit_valid      (credit_valid[0]),
    .credit_bank       (credit_bank[0]),
    .fault_mismatch    (fault_mismatch[0]),
    .fault_recovery    (channel_recovery[0]),
    .fault_frozen      (channel_frozen[0])
  );

  sched_channel u_channel1 (
    .sched_clk         (sched_clock),
    .sched_rst_n       (sched_reset_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8]),
    .req_valid         (req_valid[1]),
    .req_write         (req_write[1]),
    .req_id            (req_id[1]),
    .req_bank          (req_bank[1]),
    .req_row           (req_row[1]),
    .req_line          (req_line[1]),
    .cfg_valid         (cfg_valid),
    .cfg_enable        (cfg_ctrl[0]),
    .cfg_refresh_en    (cfg_ctrl[1]),
    .cfg_cke           (cfg_ctrl[2]),
    .cfg_odt_en        (cfg_ctrl[3]),
    .cfg_t_rcd         (cfg_timing0[3:0]),
    .cfg_t_rp          (cfg_timing0[7:4]),
    .cfg_t_ras         (cfg_timing0[12:8]),
    .cfg_t_rc          (cfg_timing0[18:13]),
    .cfg_t_rrd         (cfg_timing0[22:19]),
    .cfg_t_faw         (cfg_timing0[27:23]),
    .cfg_t_rtp         (cfg_timing0[31:28]),
    .cfg_t_wr          (cfg_timing1[4:0]),
    .cfg_t_wtr         (cfg_timing1[9:5]),
    .cfg_t_rtw         (cfg_timing1[13:10]),
    .cfg_t_rpa         (cfg_timing1[17:14]),
    .cfg_t_rfc         (cfg_timing1[25:18]),
    .cfg_t_mrd         (cfg_timing1[31:26]),
    .cfg_t_refi        (cfg_refresh),
    .cfg_rd_idle       (cfg_phyupd[4:0]),
    .cfg_wr_idle       (cfg_phyupd[9:5]),
    .cfg_inject_valid  (cfg_inject_valid[1]),
    .cfg_inject_ras_n  (cfg_inject_command[0]),
    .cfg_inject_cas_n  (cfg_inject_command[1]),
    .cfg_inject_we_n   (cfg_inject_command[2]),
    .cfg_inject_bank   (cfg_inject_command[5:3]),
    .cfg_inject_address (cfg_inject_command[19:6]),
    .cfg_finj_valid    (cfg_finj_valid[1]),
    .cfg_finj_bit      (cfg_finj_bit),
    .dfi_init_complete (init_complete[1]),
    .dfi_phyupd_req    (phyupd_req[1]),
    .dfi_address_p0    (channel_address_p0[1]),
    .dfi_bank_p0       (channel_bank_p0[1]),
    .dfi_ras_n_p0      (channel_ras_n_p0[1]),
    .dfi_cas_n_p0      (channel_cas_n_p0[1]),
    .dfi_we_n_p0       (channel_we_n_p0[1]),
    .dfi_cs_n_p0       (channel_cs_n_p0[1]),
    .dfi_cke_p0        (channel_cke_p0[1]),
    .dfi_odt_p0        (channel_odt_p0[1]),
    .dfi_phyupd_ack    (channel_phyupd_ack[1]),
    .issue_valid       (issue_valid[1]),
    .issue_write       (issue_write[1]),
    .issue_flush       (issue_flush[1]),
    .issue_id          (issue_id[1]),
    .issue_bank        (issue_bank[1]),
    .issue_override    (issue_override[1]),
    .credit_valid      (credit_valid[1]),
    .credit_bank       (credit_bank[1]),
    .fault_mismatch    (fault_mismatch[1]),
    .fault_recovery    (channel_recovery[1]),
    .fault_frozen      (channel_frozen[1])
  );

  sched_channel u_channel2 (
    .sched_clk         (sched_clock),
    .sched_rst_n       (sched_reset_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12]),
    .req_valid         (req_valid[2]),
    .req_write         (req_write[2]),
    .req_id            (req_id[2]),
    .req_bank          (req_bank[2]),
    .req_row           (req_row[2]),
    .req_line          (req_line[2]),
    .cfg_valid         (cfg_valid),
    .cfg_enable        (cfg_ctrl[0]),
    .cfg_refresh_en    (cfg_ctrl[1]),
    .cfg_cke           (cfg_ctrl[2]),
    .cfg_odt_en        (cfg_ctrl[3]),
    .cfg_t_rcd         (cfg_timing0[3:0]),
    .cfg_t_rp          (cfg_timing0[7:4]),
    .cfg_t_ras         (cfg_timing0[12:8]),
    .cfg_t_rc          (cfg_timing0[18:13]),
    .cfg_t_rrd         (cfg_timing0[22:19]),
    .cfg_t_faw         (cfg_timing0[27:23]),
    .cfg_t_rtp         (cfg_timing0[31:28]),
    .cfg_t_wr          (cfg_timing1[4:0]),
    .cfg_t_wtr         (cfg_timing1[9:5]),
    .cfg_t_rtw         (cfg_timing1[13:10]),
    .cfg_t_rpa         (cfg_timing1[17:14]),
    .cfg_t_rfc         (cfg_timing1[25:18]),
    .cfg_t_mrd         (cfg_timing1[31:26]),
    .cfg_t_refi        (cfg_refresh),
    .cfg_rd_idle       (cfg_phyupd[4:0]),
    .cfg_wr_idle       (cfg_phyupd[9:5]),
    .cfg_inject_valid  (cfg_inject_valid[2]),
    .cfg_inject_ras_n  (cfg_inject_command[0]),
    .cfg_inject_cas_n  (cfg_inject_command[1]),
    .cfg_inject_we_n   (cfg_inject_command[2]),
    .cfg_inject_bank   (cfg_inject_command[5:3]),
    .cfg_inject_address (cfg_inject_command[19:6]),
    .cfg_finj_valid    (cfg_finj_valid[2]),
    .cfg_finj_bit      (cfg_finj_bit),
    .dfi_init_complete (init_complete[2]),
    .dfi_phyupd_req    (phyupd_req[2]),
    .dfi_address_p0    (channel_address_p0[2]),
    .dfi_bank_p0       (channel_bank_p0[2]),
    .dfi_ras_n_p0      (channel_ras_n_p0[2]),
    .dfi_cas_n_p0      (channel_cas_n_p0[2]),
    .dfi_we_n_p0       (channel_we_n_p0[2]),
    .dfi_cs_n_p0       (channel_cs_n_p0[2]),
    .dfi_cke_p0        (channel_cke_p0[2]),
    .dfi_odt_p0        (channel_odt_p0[2]),
    .dfi_phyupd_ack    (channel_phyupd_ack[2]),
    .issue_valid       (issue_valid[2]),
    .issue_write       (issue_write[2]),
    .issue_flush       (issue_flush[2]),
    .issue_id          (issue_id[2]),
    .issue_bank        (issue_bank[2]),
    .issue_override    (issue_override[2]),
    .credit_valid      (credit_valid[2]),
    .credit_bank       (credit_bank[2]),
    .fault_mismatch    (fault_mismatch[2]),
    .fault_recovery    (channel_recovery[2]),
    .fault_frozen      (channel_frozen[2])
  );

  sched_channel u_channel3 (
    .sched_clk         (sched_clock),
    .sched_rst_n       (sched_reset_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[19:16]),
    .scan_out          (scan_out[19:16]),
    .req_valid         (req_valid[3]),
    .req_write         (req_write[3]),
    .req_id            (req_id[3]),
    .req_bank          (req_bank[3]),
    .req_row           (req_row[3]),
    .req_line          (req_line[3]),
    .cfg_valid         (cfg_valid),
    .cfg_enable        (cfg_ctrl[0]),
    .cfg_refresh_en    (cfg_ctrl[1]),
    .cfg_cke           (cfg_ctrl[2]),
    .cfg_odt_en        (cfg_ctrl[3]),
    .cfg_t_rcd         (cfg_timing0[3:0]),
    .cfg_t_rp          (cfg_timing0[7:4]),
    .cfg_t_ras         (cfg_timing0[12:8]),
    .cfg_t_rc          (cfg_timing0[18:13]),
    .cfg_t_rrd         (cfg_timing0[22:19]),
    .cfg_t_faw         (cfg_timing0[27:23]),
    .cfg_t_rtp         (cfg_timing0[31:28]),
    .cfg_t_wr          (cfg_timing1[4:0]),
    .cfg_t_wtr         (cfg_timing1[9:5]),
    .cfg_t_rtw         (cfg_timing1[13:10]),
    .cfg_t_rpa         (cfg_timing1[17:14]),
    .cfg_t_rfc         (cfg_timing1[25:18]),
    .cfg_t_mrd         (cfg_timing1[31:26]),
    .cfg_t_refi        (cfg_refresh),
    .cfg_rd_idle       (cfg_phyupd[4:0]),
    .cfg_wr_idle       (cfg_phyupd[9:5]),
    .cfg_inject_valid  (cfg_inject_valid[3]),
    .cfg_inject_ras_n  (cfg_inject_command[0]),
    .cfg_inject_cas_n  (cfg_inject_command[1]),
    .cfg_inject_we_n   (cfg_inject_command[2]),
    .cfg_inject_bank   (cfg_inject_command[5:3]),
    .cfg_inject_address (cfg_inject_command[19:6]),
    .cfg_finj_valid    (cfg_finj_valid[3]),
    .cfg_finj_bit      (cfg_finj_bit),
    .dfi_init_complete (init_complete[3]),
    .dfi_phyupd_req    (phyupd_req[3]),
    .dfi_address_p0    (channel_address_p0[3]),
    .dfi_bank_p0       (channel_bank_p0[3]),
    .dfi_ras_n_p0      (channel_ras_n_p0[3]),
    .dfi_cas_n_p0      (channel_cas_n_p0[3]),
    .dfi_we_n_p0       (channel_we_n_p0[3]),
    .dfi_cs_n_p0       (channel_cs_n_p0[3]),
    .dfi_cke_p0        (channel_cke_p0[3]),
    .dfi_odt_p0        (channel_odt_p0[3]),
    .dfi_phyupd_ack    (channel_phyupd_ack[3]),
    .issue_valid       (issue_valid[3]),
    .issue_write       (issue_write[3]),
    .issue_flush       (issue_flush[3]),
    .issue_id          (issue_id[3]),
    .issue_bank        (issue_bank[3]),
    .issue_override    (issue_override[3]),
    .credit_valid      (credit_valid[3]),
    .credit_bank       (credit_bank[3]),
    .fault_mismatch    (fault_mismatch[3]),
    .fault_recovery    (channel_recovery[3]),
    .fault_frozen      (channel_frozen[3])
  );

  dfi_retime u_dfi_retime0 (
    .clk               (sched_clock),
    .rst_n             (sched_reset_n),
    .address_p0        (channel_address_p0[0]),
    .bank_p0           (channel_bank_p0[0]),
    .ras_n_p0          (channel_ras_n_p0[0]),
    .cas_n_p0          (channel_cas_n_p0[0]),
    .we_n_p0           (channel_we_n_p0[0]),
    .cs_n_p0           (channel_cs_n_p0[0]),
    .cke_p0            (channel_cke_p0[0]),
    .odt_p0            (channel_odt_p0[0]),
    .phyupd_ack        (channel_phyupd_ack[0]),
    .init_complete     (init_complete[0]),
    .phyupd_req        (phyupd_req[0]),
    .dfi_address_p0    (dfi0_address_p0),
    .dfi_address_p1    (dfi0_address_p1),
    .dfi_bank_p0       (dfi0_bank_p0),
    .dfi_bank_p1       (dfi0_bank_p1),
    .dfi_ras_n_p0      (dfi0_ras_n_p0),
    .dfi_ras_n_p1      (dfi0_ras_n_p1),
    .dfi_cas_n_p0      (dfi0_cas_n_p0),
    .dfi_cas_n_p1      (dfi0_cas_n_p1),
    .dfi_we_n_p0       (dfi0_we_n_p0),
    .dfi_we_n_p1       (dfi0_we_n_p1),
    .dfi_cs_n_p0       (dfi0_cs_n_p0),
    .dfi_cs_n_p1       (dfi0_cs_n_p1),
    .dfi_cke_p0        (dfi0_cke_p0),
    .dfi_cke_p1        (dfi0_cke_p1),
    .dfi_odt_p0        (dfi0_odt_p0),
    .dfi_odt_p1        (dfi0_odt_p1),
    .dfi_phyupd_ack    (dfi0_phyupd_ack),
    .dfi_init_complete (dfi0_init_complete),
    .dfi_phyupd_req    (dfi0_phyupd_req)
  );

  dfi_retime u_dfi_retime1 (
    .clk               (sched_clock),
    .rst_n             (sched_reset_n),
    .address_p0        (channel_address_p0[1]),
    .bank_p0           (channel_bank_p0[1]),
    .ras_n_p0          (channel_ras_n_p0[1]),
    .cas_n_p0          (channel_cas_n_p0[1]),
    .we_n_p0           (channel_we_n_p0[1]),
    .cs_n_p0           (channel_cs_n_p0[1]),
    .cke_p0            (channel_cke_p0[1]),
    .odt_p0            (channel_odt_p0[1]),
    .phyupd_ack        (channel_phyupd_ack[1]),
    .init_complete     (init_complete[1]),
    .phyupd_req        (phyupd_req[1]),
    .dfi_address_p0    (dfi1_address_p0),
    .dfi_address_p1    (dfi1_address_p1),
    .dfi_bank_p0       (dfi1_bank_p0),
    .dfi_bank_p1       (dfi1_bank_p1),
    .dfi_ras_n_p0      (dfi1_ras_n_p0),
    .dfi_ras_n_p1      (dfi1_ras_n_p1),
    .dfi_cas_n_p0      (dfi1_cas_n_p0),
    .dfi_cas_n_p1      (dfi1_cas_n_p1),
    .dfi_we_n_p0       (dfi1_we_n_p0),
    .dfi_we_n_p1       (dfi1_we_n_p1),
    .dfi_cs_n_p0       (dfi1_cs_n_p0),
    .dfi_cs_n_p1       (dfi1_cs_n_p1),
    .dfi_cke_p0        (dfi1_cke_p0),
    .dfi_cke_p1        (dfi1_cke_p1),
    .dfi_odt_p0        (dfi1_odt_p0),
    .dfi_odt_p1        (dfi1_odt_p1),
    .dfi_phyupd_ack    (dfi1_phyupd_ack),
    .dfi_init_complete (dfi1_init_complete),
    .dfi_phyupd_req    (dfi1_phyupd_req)
  );

  dfi_retime u_dfi_retime2 (
    .clk               (sched_clock),
    .rst_n             (sched_reset_n),
    .address_p0        (channel_address_p0[2]),
    .bank_p0           (channel_bank_p0[2]),
    .ras_n_p0          (channel_ras_n_p0[2]),
    .cas_n_p0          (channel_cas_n_p0[2]),
    .we_n_p0           (channel_we_n_p0[2]),
    .cs_n_p0           (channel_cs_n_p0[2]),
    .cke_p0            (channel_cke_p0[2]),
    .odt_p0            (channel_odt_p0[2]),
    .phyupd_ack        (channel_phyupd_ack[2]),
    .init_complete     (init_complete[2]),
    .phyupd_req        (phyupd_req[2]),
    .dfi_address_p0    (dfi2_address_p0),
    .dfi_address_p1    (dfi2_address_p1),
    .dfi_bank_p0       (dfi2_bank_p0),
    .dfi_bank_p1       (dfi2_bank_p1),
    .dfi_ras_n_p0      (dfi2_ras_n_p0),
    .dfi_ras_n_p1      (dfi2_ras_n_p1),
    .dfi_cas_n_p0      (dfi2_cas_n_p0),
    .dfi_cas_n_p1      (dfi2_cas_n_p1),
    .dfi_we_n_p0       (dfi2_we_n_p0),
    .dfi_we_n_p1       (dfi2_we_n_p1),
    .dfi_cs_n_p0       (dfi2_cs_n_p0),
    .dfi_cs_n_p1       (dfi2_cs_n_p1),
    .dfi_cke_p0        (dfi2_cke_p0),
    .dfi_cke_p1        (dfi2_cke_p1),
    .dfi_odt_p0        (dfi2_odt_p0),
    .dfi_odt_p1        (dfi2_odt_p1),
    .dfi_phyupd_ack    (dfi2_phyupd_ack),
    .dfi_init_complete (dfi2_init_complete),
    .dfi_phyupd_req    (dfi2_phyupd_req)
  );

  dfi_retime u_dfi_retime3 (
    .clk               (sched_clock),
    .rst_n             (sched_reset_n),
    .address_p0        (channel_address_p0[3]),
    .bank_p0           (channel_bank_p0[3]),
    .ras_n_p0          (channel_ras_n_p0[3]),
    .cas_n_p0          (channel_cas_n_p0[3]),
    .we_n_p0           (channel_we_n_p0[3]),
    .cs_n_p0           (channel_cs_n_p0[3]),
    .cke_p0            (channel_cke_p0[3]),
    .odt_p0            (channel_odt_p0[3]),
    .phyupd_ack        (channel_phyupd_ack[3]),
    .init_complete     (init_complete[3]),
    .phyupd_req        (phyupd_req[3]),
    .dfi_address_p0    (dfi3_address_p0),
    .dfi_address_p1    (dfi3_address_p1),
    .dfi_bank_p0       (dfi3_bank_p0),
    .dfi_bank_p1       (dfi3_bank_p1),
    .dfi_ras_n_p0      (dfi3_ras_n_p0),
    .dfi_ras_n_p1      (dfi3_ras_n_p1),
    .dfi_cas_n_p0      (dfi3_cas_n_p0),
    .dfi_cas_n_p1      (dfi3_cas_n_p1),
    .dfi_we_n_p0       (dfi3_we_n_p0),
    .dfi_we_n_p1       (dfi3_we_n_p1),
    .dfi_cs_n_p0       (dfi3_cs_n_p0),
    .dfi_cs_n_p1       (dfi3_cs_n_p1),
    .dfi_cke_p0        (dfi3_cke_p0),
    .dfi_cke_p1        (dfi3_cke_p1),
    .dfi_odt_p0        (dfi3_odt_p0),
    .dfi_odt_p1        (dfi3_odt_p1),
    .dfi_phyupd_ack    (dfi3_phyupd_ack),
    .dfi_init_complete (dfi3_init_complete),
    .dfi_phyupd_req    (dfi3_phyupd_req)
  );

  notice_retime u_notice_retime0 (
    .clk            (sched_clock),
    .rst_n          (sched_reset_n),
    .issue_valid    (issue_valid[0]),
    .issue_write    (issue_write[0]),
    .issue_flush    (issue_flush[0]),
    .issue_id       (issue_id[0]),
    .issue_bank     (issue_bank[0]),
    .issue_override (issue_override[0]),
    .drop_valid     (drop_valid[0]),
    .drop_write     (req_write[0]),
    .drop_id        (req_id[0]),
    .drop_bank      (req_bank[0]),
    .notice_valid   (issue0_valid),
    .notice_write   (issue0_write),
    .notice_flush   (issue0_flush),
    .notice_id      (issue0_id),
    .notice_bank    (issue0_bank),
    .notice_override(issue0_override)
  );

  notice_retime u_notice_retime1 (
    .clk            (sched_clock),
    .rst_n          (sched_reset_n),
    .issue_valid    (issue_valid[1]),
    .issue_write    (issue_write[1]),
    .issue_flush    (issue_flush[1]),
    .issue_id       (issue_id[1]),
    .issue_bank     (issue_bank[1]),
    .issue_override (issue_override[1]),
    .drop_valid     (drop_valid[1]),
    .drop_write     (req_write[1]),
    .drop_id        (req_id[1]),
    .drop_bank      (req_bank[1]),
    .notice_valid   (issue1_valid),
    .notice_write   (issue1_write),
    .notice_flush   (issue1_flush),
    .notice_id      (issue1_id),
    .notice_bank    (issue1_bank),
    .notice_override(issue1_override)
  );

  notice_retime u_notice_retime2 (
    .clk            (sched_clock),
    .rst_n          (sched_reset_n),
    .issue_valid    (issue_valid[2]),
    .issue_write    (issue_write[2]),
    .issue_flush    (issue_flush[2]),
    .issue_id       (issue_id[2]),
    .issue_bank     (issue_bank[2]),
    .issue_override (issue_override[2]),
    .drop_valid     (drop_valid[2]),
    .drop_write     (req_write[2]),
    .drop_id        (req_id[2]),
    .drop_bank      (req_bank[2]),
    .notice_valid   (issue2_valid),
    .notice_write   (issue2_write),
    .notice_flush   (issue2_flush),
    .notice_id      (issue2_id),
    .notice_bank    (issue2_bank),
    .notice_override(issue2_override)
  );

  notice_retime u_notice_retime3 (
    .clk            (sched_clock),
    .rst_n          (sched_reset_n),
    .issue_valid    (issue_valid[3]),
    .issue_write    (issue_write[3]),
    .issue_flush    (issue_flush[3]),
    .issue_id       (issue_id[3]),
    .issue_bank     (issue_bank[3]),
    .issue_override (issue_override[3]),
    .drop_valid     (drop_valid[3]),
    .drop_write     (req_write[3]),
    .drop_id        (req_id[3]),
    .drop_bank      (req_bank[3]),
    .notice_valid   (issue3_valid),
    .notice_write   (issue3_write),
    .notice_flush   (issue3_flush),
    .notice_id      (issue3_id),
    .notice_bank    (issue3_bank),
    .notice_override(issue3_override)
  );

endmodule
