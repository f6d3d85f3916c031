// Two shadow cores with the same inputs start in a reset, so every flop with a reset holds its
// reset value in both, while the flops without one (head-slot words, the refill capture register
// and each macro's output register) start free and independent. A read returns one word that both
// copies share, which shadow_reset_reads justifies for the words they read. The copies then give
// the same outputs and drive their macros alike in every cycle.
module shadow_reset_core (
  input  logic        clk,
  input  logic        rst_n,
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
  input  logic        dfi_init_complete, dfi_phyupd_req,
  input  logic        retire_valid,
  input  logic [2:0]  retire_bank,
  input  logic        issued_valid,
  input  logic [2:0]  issued_bank,
  input  logic        halt,
  input  logic        flush_start,
`ifdef RELEASE12
  input  logic        align,
`endif
  input  logic [31:0] shared_read_data,
  // sram ports of both copies, connected by the proof script
  input  logic        first_rd_en,
  input  logic [7:0]  first_rd_addr,
  input  logic        first_wr_en,
  input  logic [7:0]  first_wr_addr,
  input  logic [31:0] first_wr_data,
  input  logic        second_rd_en,
  input  logic [7:0]  second_rd_addr,
  input  logic        second_wr_en,
  input  logic [7:0]  second_wr_addr,
  input  logic [31:0] second_wr_data
);

  logic [97:0]  first_outputs;
  logic [97:0]  second_outputs;
  (* keep *) logic [31:0] first_read_data;
  (* keep *) logic [31:0] second_read_data;
  logic         started = 1'b0;

  // both copies start inside a reset, with the flops that have a reset at their reset values
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // macro output register: a read returns the word that both copies share, and without a read
  // each copy holds its own last word, which starts free
  always_ff @(posedge clk) begin
    if (first_rd_en) begin
      first_read_data <= shared_read_data;
    end
    if (second_rd_en) begin
      second_read_data <= shared_read_data;
    end
  end

  sched_core #(
    .INVERT(1'b1)
  ) u_first (
    .clk(clk), .rst_n(rst_n), .test_enable(1'b0),
    .req_valid(req_valid), .req_write(req_write), .req_id(req_id), .req_bank(req_bank),
    .req_row(req_row), .req_line(req_line),
    .cfg_valid(cfg_valid), .cfg_refresh_en(cfg_refresh_en), .cfg_cke(cfg_cke), .cfg_odt_en(cfg_odt_en),
    .cfg_t_rcd(cfg_t_rcd), .cfg_t_rp(cfg_t_rp), .cfg_t_rrd(cfg_t_rrd), .cfg_t_rtp(cfg_t_rtp),
    .cfg_t_rtw(cfg_t_rtw), .cfg_t_rpa(cfg_t_rpa), .cfg_t_ras(cfg_t_ras), .cfg_t_faw(cfg_t_faw),
    .cfg_t_wr(cfg_t_wr), .cfg_t_wtr(cfg_t_wtr), .cfg_rd_idle(cfg_rd_idle), .cfg_wr_idle(cfg_wr_idle),
    .cfg_t_rc(cfg_t_rc), .cfg_t_mrd(cfg_t_mrd), .cfg_t_rfc(cfg_t_rfc), .cfg_t_refi(cfg_t_refi),
    .cfg_inject_valid(cfg_inject_valid), .cfg_inject_ras_n(cfg_inject_ras_n),
    .cfg_inject_cas_n(cfg_inject_cas_n), .cfg_inject_we_n(cfg_inject_we_n),
    .cfg_inject_bank(cfg_inject_bank), .cfg_inject_address(cfg_inject_address),
    .dfi_init_complete(dfi_init_complete), .dfi_phyupd_req(dfi_phyupd_req),
    .retire_valid(retire_valid), .retire_bank(retire_bank),
    .issued_valid(issued_valid), .issued_bank(issued_bank),
    .halt(halt), .flush_start(flush_start),
    .cmd_valid(first_outputs[0]), .cmd_ras_n(first_outputs[1]), .cmd_cas_n(first_outputs[2]),
    .cmd_we_n(first_outputs[3]), .cmd_bank(first_outputs[6:4]), .cmd_address(first_outputs[20:7]),
    .cmd_odt(first_outputs[21]), .cmd_cke(first_outputs[22]),
    .notice_valid(first_outputs[23]), .notice_write(first_outputs[24]), .notice_flush(first_outputs[25]),
    .notice_id(first_outputs[31:26]), .notice_bank(first_outputs[34:32]),
    .notice_override(first_outputs[35]), .credit_valid(first_outputs[36]),
    .credit_bank(first_outputs[39:37]), .phyupd_ack(first_outputs[40]),
    .bank_open(first_outputs[48:41]), .walk_done(first_outputs[49])
`ifdef RELEASE12
    , .align(align), .notice_parity_ok(first_outputs[97])
`endif
  );

  sched_core #(
    .INVERT(1'b1)
  ) u_second (
    .clk(clk), .rst_n(rst_n), .test_enable(1'b0),
    .req_valid(req_valid), .req_write(req_write), .req_id(req_id), .req_bank(req_bank),
    .req_row(req_row), .req_line(req_line),
    .cfg_valid(cfg_valid), .cfg_refresh_en(cfg_refresh_en), .cfg_cke(cfg_cke), .cfg_odt_en(cfg_odt_en),
    .cfg_t_rcd(cfg_t_rcd), .cfg_t_rp(cfg_t_rp), .cfg_t_rrd(cfg_t_rrd), .cfg_t_rtp(cfg_t_rtp),
    .cfg_t_rtw(cfg_t_rtw), .cfg_t_rpa(cfg_t_rpa), .cfg_t_ras(cfg_t_ras), .cfg_t_faw(cfg_t_faw),
    .cfg_t_wr(cfg_t_wr), .cfg_t_wtr(cfg_t_wtr), .cfg_rd_idle(cfg_rd_idle), .cfg_wr_idle(cfg_wr_idle),
    .cfg_t_rc(cfg_t_rc), .cfg_t_mrd(cfg_t_mrd), .cfg_t_rfc(cfg_t_rfc), .cfg_t_refi(cfg_t_refi),
    .cfg_inject_valid(cfg_inject_valid), .cfg_inject_ras_n(cfg_inject_ras_n),
    .cfg_inject_cas_n(cfg_inject_cas_n), .cfg_inject_we_n(cfg_inject_we_n),
    .cfg_inject_bank(cfg_inject_bank), .cfg_inject_address(cfg_inject_address),
    .dfi_init_complete(dfi_init_complete), .dfi_phyupd_req(dfi_phyupd_req),
    .retire_valid(retire_valid), .retire_bank(retire_bank),
    .issued_valid(issued_valid), .issued_bank(issued_bank),
    .halt(halt), .flush_start(flush_start),
    .cmd_valid(second_outputs[0]), .cmd_ras_n(second_outputs[1]), .cmd_cas_n(second_outputs[2]),
    .cmd_we_n(second_outputs[3]), .cmd_bank(second_outputs[6:4]), .cmd_address(second_outputs[20:7]),
    .cmd_odt(second_outputs[21]), .cmd_cke(second_outputs[22]),
    .notice_valid(second_outputs[23]), .notice_write(second_outputs[24]), .notice_flush(second_outputs[25]),
    .notice_id(second_outputs[31:26]), .notice_bank(second_outputs[34:32]),
    .notice_override(second_outputs[35]), .credit_valid(second_outputs[36]),
    .credit_bank(second_outputs[39:37]), .phyupd_ack(second_outputs[40]),
    .bank_open(second_outputs[48:41]), .walk_done(second_outputs[49])
`ifdef RELEASE12
    , .align(align), .notice_parity_ok(second_outputs[97])
`endif
  );

  // sram ports beside the core outputs, bit 28 the parity of release 1.2 and a constant before
  assign first_outputs[96:50]  = {first_rd_en, first_rd_addr, first_wr_en, first_wr_addr, first_wr_data[28:0]};
  assign second_outputs[96:50] = {second_rd_en, second_rd_addr, second_wr_en, second_wr_addr, second_wr_data[28:0]};

`ifndef RELEASE12
  assign first_outputs[97]  = 1'b0;
  assign second_outputs[97] = 1'b0;
`endif

  always_comb begin
    assert (first_outputs == second_outputs);
  end

  // induction strengthening: every flop with a reset is equal in both copies, and a word without
  // a reset is equal where it is valid
  always_comb begin
    assert (u_first.any_ok == u_second.any_ok);
    assert (u_first.inject_address == u_second.inject_address);
    assert (u_first.inject_bank == u_second.inject_bank);
    assert (u_first.inject_cas_n == u_second.inject_cas_n);
    assert (u_first.inject_pending == u_second.inject_pending);
    assert (u_first.inject_ras_n == u_second.inject_ras_n);
    assert (u_first.inject_we_n == u_second.inject_we_n);
    assert (u_first.older == u_second.older);
    assert (u_first.rd_idle == u_second.rd_idle);
    assert (u_first.rd_ok == u_second.rd_ok);
    assert (u_first.u_channel_timer.faw_slot == u_second.u_channel_timer.faw_slot);
    assert (u_first.u_channel_timer.rrd_elapsed == u_second.u_channel_timer.rrd_elapsed);
    assert (u_first.u_channel_timer.u_any.remaining == u_second.u_channel_timer.u_any.remaining);
    assert (u_first.u_channel_timer.u_rd_idle.remaining == u_second.u_channel_timer.u_rd_idle.remaining);
    assert (u_first.u_channel_timer.u_rrd.remaining == u_second.u_channel_timer.u_rrd.remaining);
    assert (u_first.u_channel_timer.u_rtw.elapsed == u_second.u_channel_timer.u_rtw.elapsed);
    assert (u_first.u_channel_timer.u_rtw.remaining == u_second.u_channel_timer.u_rtw.remaining);
    assert (u_first.u_channel_timer.u_wr_idle.elapsed == u_second.u_channel_timer.u_wr_idle.elapsed);
    assert (u_first.u_channel_timer.u_wr_idle.remaining == u_second.u_channel_timer.u_wr_idle.remaining);
    assert (u_first.u_channel_timer.u_wtr.remaining == u_second.u_channel_timer.u_wtr.remaining);
    assert (u_first.u_issue.notified == u_second.u_issue.notified);
    assert (u_first.u_issue.notified_bank == u_second.u_issue.notified_bank);
    assert (u_first.u_issue.second_bank == u_second.u_issue.second_bank);
    assert (u_first.u_issue.second_line == u_second.u_issue.second_line);
    assert (u_first.u_issue.second_pending == u_second.u_issue.second_pending);
    assert (u_first.u_issue.second_write == u_second.u_issue.second_write);
    assert (u_first.u_refill.access_bank == u_second.u_refill.access_bank);
    assert (u_first.u_refill.access_valid == u_second.u_refill.access_valid);
    assert (u_first.u_refill.access_walk == u_second.u_refill.access_walk);
    assert (u_first.u_refill.data_bank == u_second.u_refill.data_bank);
    assert (u_first.u_refill.data_valid == u_second.u_refill.data_valid);
    assert (u_first.u_refill.data_walk == u_second.u_refill.data_walk);
    assert (u_first.u_refresh.interval_elapsed == u_second.u_refresh.interval_elapsed);
    assert (u_first.u_refresh.u_interval.remaining == u_second.u_refresh.u_interval.remaining);
    assert (u_first.u_walk.walk_active == u_second.u_walk.walk_active);
    assert (!u_first.u_refill.access_valid || first_read_data == second_read_data);
    assert (!u_first.u_refill.data_valid || u_first.u_refill.capture_word == u_second.u_refill.capture_word);
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_state
    always_comb begin
      assert (u_first.g_bank[bank].u_queue.bank_open == u_second.g_bank[bank].u_queue.bank_open);
      assert (u_first.g_bank[bank].u_queue.head_hit == u_second.g_bank[bank].u_queue.head_hit);
      assert (u_first.g_bank[bank].u_queue.open_row == u_second.g_bank[bank].u_queue.open_row);
      assert (u_first.g_bank[bank].u_queue.read_pointer == u_second.g_bank[bank].u_queue.read_pointer);
      assert (u_first.g_bank[bank].u_queue.retire_pointer == u_second.g_bank[bank].u_queue.retire_pointer);
      assert (u_first.g_bank[bank].u_queue.u_slots.valid_stored == u_second.g_bank[bank].u_queue.u_slots.valid_stored);
      assert (u_first.g_bank[bank].u_queue.write_pointer == u_second.g_bank[bank].u_queue.write_pointer);
      assert (u_first.g_bank[bank].u_timer.col_ok == u_second.g_bank[bank].u_timer.col_ok);
      assert (u_first.g_bank[bank].u_timer.ras_elapsed == u_second.g_bank[bank].u_timer.ras_elapsed);
      assert (u_first.g_bank[bank].u_timer.rc_elapsed == u_second.g_bank[bank].u_timer.rc_elapsed);
      assert (u_first.g_bank[bank].u_timer.rp_elapsed == u_second.g_bank[bank].u_timer.rp_elapsed);
      assert (u_first.g_bank[bank].u_timer.rtp_elapsed == u_second.g_bank[bank].u_timer.rtp_elapsed);
      assert (u_first.g_bank[bank].u_timer.u_ras.remaining == u_second.g_bank[bank].u_timer.u_ras.remaining);
      assert (u_first.g_bank[bank].u_timer.u_rc.remaining == u_second.g_bank[bank].u_timer.u_rc.remaining);
      assert (u_first.g_bank[bank].u_timer.u_rcd.remaining == u_second.g_bank[bank].u_timer.u_rcd.remaining);
      assert (u_first.g_bank[bank].u_timer.u_rp.remaining == u_second.g_bank[bank].u_timer.u_rp.remaining);
      assert (u_first.g_bank[bank].u_timer.u_rtp.remaining == u_second.g_bank[bank].u_timer.u_rtp.remaining);
      assert (u_first.g_bank[bank].u_timer.u_wr.elapsed == u_second.g_bank[bank].u_timer.u_wr.elapsed);
      assert (u_first.g_bank[bank].u_timer.u_wr.remaining == u_second.g_bank[bank].u_timer.u_wr.remaining);
      for (int slot = 0; slot < 2; slot++) begin
        assert (!u_first.g_bank[bank].u_queue.slot_valid[slot]
                || u_first.g_bank[bank].u_queue.u_slots.word_stored[slot]
                   == u_second.g_bank[bank].u_queue.u_slots.word_stored[slot]);
      end
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_faw_state
    always_comb begin
      assert (u_first.u_channel_timer.g_faw[slot].u_faw.elapsed == u_second.u_channel_timer.g_faw[slot].u_faw.elapsed);
      assert (u_first.u_channel_timer.g_faw[slot].u_faw.remaining == u_second.u_channel_timer.g_faw[slot].u_faw.remaining);
    end
  end

endmodule
