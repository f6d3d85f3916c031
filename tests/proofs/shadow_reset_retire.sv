// In the write pointer's first lap after a reset, the shadow core never receives a retire for a
// bank whose retire pointer has reached its write pointer. The partition is replaced by the
// interface that shadow_reset_interface proves for it, and the sums below count every credit
// still owed to a bank against the words loaded from it.
module shadow_reset_retire (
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
  input  logic [31:0] read_data
);

  logic        credit_valid;
  logic [2:0]  credit_bank;
  logic        walk_done;
  logic [2:0]  started = 3'd0;
  logic [2:0]  credit_past_valid = 3'd0;
  logic [2:0][2:0] credit_past_bank;
  logic [2:0]  flush_past = 3'd0;
  logic [2:0]  reset_past = 3'd0;
  logic        halt_past = 1'b0;
  logic [2:0]  walk_done_past = 3'd0;
  logic [2:0]  alive;

  // the copy starts in a reset of three cycles or more
  always_ff @(posedge clk) begin
    started <= (started == 3'd7) ? started : started + 3'd1;
  end

  always_comb begin
    if (started < 3'd3) begin
      assume (!rst_n);
    end
  end

  // credit, flush and reset history, so that a retire can be traced to its own credit
  always_ff @(posedge clk) begin
    credit_past_valid <= {credit_past_valid[1:0], credit_valid};
    credit_past_bank  <= {credit_past_bank[1:0], credit_bank};
    flush_past        <= {flush_past[1:0], flush_start};
    reset_past        <= {reset_past[1:0], !rst_n};
    halt_past         <= halt;
    walk_done_past    <= {walk_done_past[1:0], walk_done};
  end

  // a credit stays retirable while no flush and no reset came after it
  assign alive[0] = !flush_past[0] && !reset_past[0];
  assign alive[1] = alive[0] && !flush_past[1] && !reset_past[1];
  assign alive[2] = alive[1] && !flush_past[2] && !reset_past[2];

  // the partition, as the partition proof shows it: a retire is the copy's own credit three cycles
  // earlier, a flush comes after a cycle of halt, and the walk runs under halt with no new flush
  always_comb begin
    if (rst_n) begin
      assume (!retire_valid || (credit_past_valid[2] && alive[2] && retire_bank == credit_past_bank[2]));
      assume (!flush_start || (halt && halt_past));
      assume (!(u_core.walk_active || walk_done) || (halt && !flush_start));
`ifdef RELEASE12
      assume (!align || walk_done_past[2]);
`endif
    end
  end

  sched_core #(
    .INVERT(1'b1)
  ) u_core (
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
    .cmd_valid(), .cmd_ras_n(), .cmd_cas_n(), .cmd_we_n(), .cmd_bank(), .cmd_address(),
    .cmd_odt(), .cmd_cke(), .notice_valid(), .notice_write(), .notice_flush(), .notice_id(),
    .notice_bank(), .notice_override(), .credit_valid(credit_valid), .credit_bank(credit_bank),
    .phyupd_ack(), .bank_open(), .walk_done(walk_done)
`ifdef RELEASE12
    , .align(align), .notice_parity_ok()
`endif
  );

  // walk reads never outlive the walk
  always_comb begin
    if (started >= 3'd3 && !(u_core.walk_active || walk_done)) begin
      assert (!(u_core.u_refill.access_valid && u_core.u_refill.access_walk));
      assert (!(u_core.u_refill.data_valid && u_core.u_refill.data_walk));
    end
  end

  // the age matrix is a strict order, so a pick names exactly one head
  always_comb begin
    for (int first = 0; first < 8; first++) begin
      for (int second = 0; second < 8; second++) begin
        for (int third = 0; third < 8; third++) begin
          if (first != second && second != third && first != third) begin
            assert (!(u_core.older[first*8+second] && u_core.older[second*8+third])
                    || u_core.older[first*8+third]);
          end
        end
      end
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic       lapped;
    logic [6:0] owed;
    logic [6:0] queued;
    logic [6:0] walked;
    logic [5:0] write_pointer;
    logic [5:0] read_pointer;
    logic [5:0] retire_pointer;

    assign write_pointer  = u_core.g_bank[bank].u_queue.write_pointer;
    assign read_pointer   = u_core.g_bank[bank].u_queue.read_pointer;
    assign retire_pointer = u_core.g_bank[bank].u_queue.retire_pointer;

    // the write pointer's first lap since the last reset
    always_ff @(posedge clk) begin
      lapped <= rst_n & (lapped | write_pointer[5]);
    end

    // credits of the bank on their way to the retire pointer
    assign owed = 7'(retire_pointer)
                + 7'(credit_valid && credit_bank == 3'(bank))
                + 7'(credit_past_valid[0] && credit_past_bank[0] == 3'(bank) && alive[0])
                + 7'(credit_past_valid[1] && credit_past_bank[1] == 3'(bank) && alive[1])
                + 7'(credit_past_valid[2] && credit_past_bank[2] == 3'(bank) && alive[2])
                + 7'(u_core.u_issue.second_pending && u_core.u_issue.second_bank == 3'(bank));

    // words loaded into the head slots or on their way there
    assign queued = 7'(u_core.g_bank[bank].u_queue.slot_valid[0])
                  + 7'(u_core.g_bank[bank].u_queue.slot_valid[1])
                  + 7'(u_core.g_bank[bank].u_queue.in_flight);

    // words read by the walk and not yet sent as its credits
    assign walked = 7'(u_core.u_refill.access_valid && u_core.u_refill.access_walk
                       && u_core.u_refill.access_bank == 3'(bank))
                  + 7'(u_core.u_refill.data_valid && u_core.u_refill.data_walk
                       && u_core.u_refill.data_bank == 3'(bank));

    always_comb begin
      if (started >= 3'd3 && rst_n && !lapped && !write_pointer[5]) begin
        // the property: the partition never retires a word of an empty bank
        assert (!u_core.g_bank[bank].u_queue.retire || retire_pointer != write_pointer);

        assert (read_pointer <= write_pointer);
        if (u_core.walk_active || walk_done) begin
          assert (owed + walked <= 7'(read_pointer));
        end else begin
          assert (owed + queued <= 7'(read_pointer));
        end
      end
    end
  end

endmodule
