module sched_core #(
  parameter int HEAD_DEPTH = 2,
  parameter bit INVERT = 1'b0            // shadow: 1, stores every queue bit inverted
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,       // clock gates open (test_mode | scan_en)
  // request (already registered by channel_input; shadow: two cycles later)
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [5:0]  req_id,
  input  logic [2:0]  req_bank,
  input  logic [13:0] req_row,
  input  logic [6:0]  req_line,
  // configuration (names as the partition ports, registered by channel_input)
  input  logic        cfg_valid, cfg_refresh_en, cfg_cke, cfg_odt_en,
  input  logic [3:0]  cfg_t_rcd, cfg_t_rp, cfg_t_rrd, cfg_t_rtp, cfg_t_rtw, cfg_t_rpa,
  input  logic [4:0]  cfg_t_ras, cfg_t_faw, cfg_t_wr, cfg_t_wtr, cfg_rd_idle, cfg_wr_idle,
  input  logic [5:0]  cfg_t_rc, cfg_t_mrd,
  input  logic [7:0]  cfg_t_rfc,
  input  logic [15:0] cfg_t_refi,
  input  logic        cfg_inject_valid, cfg_inject_ras_n, cfg_inject_cas_n, cfg_inject_we_n,
  input  logic [2:0]  cfg_inject_bank,
  input  logic [13:0] cfg_inject_address,
  input  logic        dfi_init_complete, dfi_phyupd_req,
  // from the checked stream and recovery (shadow: two cycles later)
  input  logic        retire_valid,      // checked credit return
  input  logic [2:0]  retire_bank,
  input  logic        issued_valid,      // checked issue notice
  input  logic [2:0]  issued_bank,
  input  logic        halt,              // recovery running: pick nothing, ack no PHY update
  input  logic        flush_start,       // one-cycle pulse: start the walk
  // compared outputs, all registered (the primary command register)
  output logic        cmd_valid,
  output logic        cmd_ras_n, cmd_cas_n, cmd_we_n,
  output logic [2:0]  cmd_bank,
  output logic [13:0] cmd_address,
  output logic        cmd_odt, cmd_cke,
  output logic        notice_valid, notice_write, notice_flush,
  output logic [5:0]  notice_id,
  output logic [2:0]  notice_bank,
  output logic        notice_override,
  output logic        credit_valid,
  output logic [2:0]  credit_bank,
  output logic        phyupd_ack,
  output logic [7:0]  bank_open,
  output logic        walk_done
);

  localparam logic [27:0] WordMask = {28{INVERT}};

  logic              start_ok;
  logic [27:0]       request_word;
  logic [7:0]        enqueue;
  logic [7:0]        retire;
  logic [7:0]        head_valid;
  logic [7:0]        head_hit;
  logic [7:0][27:0]  head_word;
  logic [7:0]        head_write;
  logic [7:0]        unloaded;
  logic [7:0]        want_read;
  logic [7:0]        want_read_freed;
  logic [7:0][4:0]   read_index;
  logic [7:0][4:0]   write_index;
  logic [7:0]        act_ok;
  logic [7:0]        pre_ok;
  logic [7:0]        col_ok;
  logic              act_channel_ok;
  logic              rd_ok;
  logic              wr_ok;
  logic              any_ok;
  logic              rd_idle;
  logic              wr_idle;
  logic [63:0]       older;
  logic [7:0]        new_head;
  logic [7:0]        column_choice;
  logic              column_any;
  logic [7:0]        row_choice;
  logic              row_any;
  logic              column_go;
  logic [7:0]        pop;
  logic [7:0]        activate;
  logic [7:0]        precharge;
  logic              precharge_all;
  logic              refresh;
  logic              inject;
  logic              inject_refresh;
  logic [7:0]        column_read;
  logic [7:0]        column_write;
  logic              refresh_due;
  logic              inject_pending;
  logic              inject_ras_n;
  logic              inject_cas_n;
  logic              inject_we_n;
  logic [2:0]        inject_bank;
  logic [13:0]       inject_address;
  logic              read_enable;
  logic [7:0]        read_address;
  logic [7:0]        read_issue;
  logic [31:0]       read_data;
  logic [27:0]       capture_word;
  logic [27:0]       land_word;
  logic [7:0]        land;
  logic              walk_notice;
  logic [2:0]        walk_bank;
  logic [7:0][1:0]   in_flight;
  logic              reads_busy;
  logic              walk_active;
  logic              clear;

  assign start_ok = cfg_valid & dfi_init_complete;

  // queue entry with row, line, id and write
  assign request_word = {req_write, req_id, req_line, req_row};

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    assign enqueue[bank] = req_valid & (req_bank == 3'(bank));
    assign retire[bank]  = retire_valid & (retire_bank == 3'(bank));

    bank_queue #(
      .HEAD_DEPTH(HEAD_DEPTH),
      .INVERT    (INVERT)
    ) u_queue (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_enable    (test_enable),
      .enqueue        (enqueue[bank]),
      .enqueue_word   (request_word),
      .land           (land[bank]),
      .land_word      (land_word),
      .in_flight      (in_flight[bank]),
      .read_issue     (read_issue[bank]),
      .pop            (pop[bank]),
      .activate       (activate[bank]),
      .precharge      (precharge[bank] | precharge_all),
      .retire         (retire[bank]),
      .rewind         (flush_start),
      .walk_active    (walk_active),
      .clear          (clear),
      .head_valid     (head_valid[bank]),
      .head_arrival   (new_head[bank]),
      .head_hit       (head_hit[bank]),
      .head_word      (head_word[bank]),
      .bank_open      (bank_open[bank]),
      .unloaded       (unloaded[bank]),
      .want_read      (want_read[bank]),
      .want_read_freed(want_read_freed[bank]),
      .read_index     (read_index[bank]),
      .write_index    (write_index[bank])
    );

    assign head_write[bank] = head_word[bank][27];

    bank_timer u_timer (
      .clk      (clk),
      .rst_n    (rst_n),
      .clear    (clear),
      .activate (activate[bank]),
      .precharge(precharge[bank] | precharge_all),
      .read     (column_read[bank]),
      .write    (column_write[bank]),
      .cfg_t_rcd(cfg_t_rcd),
      .cfg_t_rp (cfg_t_rp),
      .cfg_t_rtp(cfg_t_rtp),
      .cfg_t_ras(cfg_t_ras),
      .cfg_t_wr (cfg_t_wr),
      .cfg_t_rc (cfg_t_rc),
      .act_ok   (act_ok[bank]),
      .pre_ok   (pre_ok[bank]),
      .col_ok   (col_ok[bank])
    );
  end

  // every request is written on port A in its arrival cycle
  queue_sram u_sram (
    .clk    (clk),
    .wr_en  (req_valid),
    .wr_addr({req_bank, write_index[req_bank]}),
    .wr_data({4'd0, request_word} ^ {32{INVERT}}),
    .rd_en  (read_enable),
    .rd_addr(read_address),
    .rd_data(read_data)
  );

  refill u_refill (
    .clk            (clk),
    .rst_n          (rst_n),
    .walk_active    (walk_active),
    .unloaded       (unloaded),
    .want_read      (want_read),
    .want_read_freed(want_read_freed),
    .column_choice  (column_choice),
    .column_go      (column_go),
    .read_index     (read_index),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_issue     (read_issue),
    .read_data      (read_data[27:0]),
    .capture_word   (capture_word),
    .land           (land),
    .walk_notice    (walk_notice),
    .walk_bank      (walk_bank),
    .in_flight      (in_flight),
    .reads_busy     (reads_busy)
  );

  assign land_word = capture_word ^ WordMask;

  // channel timing
  channel_timer u_channel_timer (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .activate      (|activate),
    .read          (|column_read),
    .write         (|column_write),
    .precharge_all (precharge_all),
    .refresh       (refresh),
    .inject        (inject),
    .inject_refresh(inject_refresh),
    .cfg_t_rrd     (cfg_t_rrd),
    .cfg_t_faw     (cfg_t_faw),
    .cfg_t_wtr     (cfg_t_wtr),
    .cfg_t_rtw     (cfg_t_rtw),
    .cfg_t_rpa     (cfg_t_rpa),
    .cfg_t_rfc     (cfg_t_rfc),
    .cfg_t_mrd     (cfg_t_mrd),
    .cfg_rd_idle   (cfg_rd_idle),
    .cfg_wr_idle   (cfg_wr_idle),
    .act_ok        (act_channel_ok),
    .rd_ok         (rd_ok),
    .wr_ok         (wr_ok),
    .any_ok        (any_ok),
    .rd_idle       (rd_idle),
    .wr_idle       (wr_idle)
  );

  refresh_control u_refresh (
    .clk               (clk),
    .rst_n             (rst_n),
    .enable            (start_ok & cfg_refresh_en),
    .cfg_t_refi        (cfg_t_refi),
    .restart           (refresh | flush_start),
    .cfg_inject_valid  (cfg_inject_valid),
    .cfg_inject_ras_n  (cfg_inject_ras_n),
    .cfg_inject_cas_n  (cfg_inject_cas_n),
    .cfg_inject_we_n   (cfg_inject_we_n),
    .cfg_inject_bank   (cfg_inject_bank),
    .cfg_inject_address(cfg_inject_address),
    .inject_issued     (inject),
    .refresh_due       (refresh_due),
    .inject_pending    (inject_pending),
    .inject_ras_n      (inject_ras_n),
    .inject_cas_n      (inject_cas_n),
    .inject_we_n       (inject_we_n),
    .inject_bank       (inject_bank),
    .inject_address    (inject_address)
  );

  // pick
  age_matrix u_age (
    .clk     (clk),
    .rst_n   (rst_n),
    .new_head(new_head),
    .older   (older)
  );

  pick u_pick (
    .head_valid    (head_valid),
    .head_hit      (head_hit),
    .head_write    (head_write),
    .bank_open     (bank_open),
    .act_ok        (act_ok),
    .pre_ok        (pre_ok),
    .col_ok        (col_ok),
    .act_channel_ok(act_channel_ok),
    .rd_ok         (rd_ok),
    .wr_ok         (wr_ok),
    .older         (older),
    .column_choice (column_choice),
    .column_any    (column_any),
    .row_choice    (row_choice),
    .row_any       (row_any)
  );

  command_issue u_issue (
    .clk           (clk),
    .rst_n         (rst_n),
    .start_ok      (start_ok),
    .halt          (halt),
    .phyupd_req    (dfi_phyupd_req),
    .column_choice (column_choice),
    .column_any    (column_any),
    .row_choice    (row_choice),
    .row_any       (row_any),
    .bank_open     (bank_open),
    .head_word     (head_word),
    .act_ok        (act_ok),
    .pre_ok        (pre_ok),
    .any_ok        (any_ok),
    .rd_idle       (rd_idle),
    .wr_idle       (wr_idle),
    .refresh_due   (refresh_due),
    .inject_pending(inject_pending),
    .inject_ras_n  (inject_ras_n),
    .inject_cas_n  (inject_cas_n),
    .inject_we_n   (inject_we_n),
    .inject_bank   (inject_bank),
    .inject_address(inject_address),
    .cfg_cke       (cfg_cke),
    .cfg_odt_en    (cfg_odt_en),
    .walk_notice   (walk_notice),
    .walk_bank     (walk_bank),
    .walk_write    (land_word[27]),
    .walk_id       (land_word[26:21]),
    .issued_valid  (issued_valid),
    .issued_bank   (issued_bank),
    .retire_valid  (retire_valid),
    .retire_bank   (retire_bank),
    .column_go     (column_go),
    .pop           (pop),
    .activate      (activate),
    .precharge     (precharge),
    .precharge_all (precharge_all),
    .refresh       (refresh),
    .inject        (inject),
    .inject_refresh(inject_refresh),
    .column_read   (column_read),
    .column_write  (column_write),
    .cmd_valid     (cmd_valid),
    .cmd_ras_n     (cmd_ras_n),
    .cmd_cas_n     (cmd_cas_n),
    .cmd_we_n      (cmd_we_n),
    .cmd_bank      (cmd_bank),
    .cmd_address   (cmd_address),
    .cmd_odt       (cmd_odt),
    .cmd_cke       (cmd_cke),
    .notice_valid  (notice_valid),
    .notice_write  (notice_write),
    .notice_flush  (notice_flush),
    .notice_id     (notice_id),
    .notice_bank   (notice_bank),
    .notice_override(notice_override),
    .credit_valid  (credit_valid),
    .credit_bank   (credit_bank),
    .phyupd_ack    (phyupd_ack)
  );

  // walk
  flush_walk u_walk (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush_start (flush_start),
    .any_unloaded(|unloaded),
    .reads_busy  (reads_busy),
    .walk_active (walk_active),
    .walk_done   (walk_done)
  );

  // the clear is registered and acts in the cycle after the walk ends
  assign clear = walk_done;

endmodule
