`timescale 1ns / 1ps

`define PRIMARY_WORDS dut.u_primary.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr
`define SHADOW_WORDS dut.u_shadow.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr

module recovery_walk_tb #(
  parameter int HEAD_DEPTH = 3
);

  localparam real    Period   = 7.142;
  localparam int     Capacity = 256;
  localparam int     Credits  = 32;
  localparam longint Never    = -1000000;

  // timing registers, in cycles
  localparam int TimeRcd  = 3;
  localparam int TimeRp   = 4;
  localparam int TimeRas  = 8;
  localparam int TimeRc   = 12;
  localparam int TimeRrd  = 2;
  localparam int TimeFaw  = 8;
  localparam int TimeRtp  = 2;
  localparam int TimeWr   = 6;
  localparam int TimeWtr  = 4;
  localparam int TimeRtw  = 3;
  localparam int TimeRpa  = 5;
  localparam int TimeRfc  = 16;
  localparam int TimeMrd  = 2;
  localparam int TimeRefi = 60000;

  // bounds of the bench, in cycles
  localparam int MismatchBound = 200;
  localparam int RecoveryBound = 1000;
  localparam int QuietBound    = 2000;
  localparam int AckBound      = 20;

  // A request sent in cycle c is registered on entry and written by the primary in c+1, by the
  // shadow two cycles later, and fault_mismatch follows that compare cycle.
  localparam int PortWriteMismatch = 4;

  // command kinds
  localparam int None    = 0;
  localparam int Act     = 1;
  localparam int Read    = 2;
  localparam int Write   = 3;
  localparam int Pre     = 4;
  localparam int PreAll  = 5;
  localparam int Refresh = 6;
  localparam int Mode    = 7;

  // case kinds
  localparam int Injected   = 0;
  localparam int WordQueued = 1;
  localparam int WordInHead = 2;

  // SRAM word fields
  localparam int WordId    = 21;
  localparam int WordWrite = 27;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        req_valid = 1'b0;
  logic        req_write = 1'b0;
  logic [5:0]  req_id = '0;
  logic [2:0]  req_bank = '0;
  logic [13:0] req_row = '0;
  logic [6:0]  req_line = '0;
  logic        cfg_valid = 1'b0;
  logic        cfg_finj_valid = 1'b0;
  logic [4:0]  cfg_finj_bit = '0;
  logic        phyupd_req = 1'b0;

  wire  [3:0]  scan_out;
  wire  [13:0] dfi_address_p0;
  wire  [2:0]  dfi_bank_p0;
  wire         dfi_ras_n_p0;
  wire         dfi_cas_n_p0;
  wire         dfi_we_n_p0;
  wire         dfi_cs_n_p0;
  wire         dfi_cke_p0;
  wire         dfi_odt_p0;
  wire         dfi_phyupd_ack;
  wire         issue_valid;
  wire         issue_write;
  wire         issue_flush;
  wire  [5:0]  issue_id;
  wire  [2:0]  issue_bank;
  wire         issue_override;
  wire         credit_valid;
  wire  [2:0]  credit_bank;
  wire         fault_mismatch;
  wire         fault_recovery;
  wire         fault_frozen;

  sched_channel #(
    .HEAD_DEPTH(HEAD_DEPTH)
  ) dut (
    .sched_clk         (clk),
    .sched_rst_n       (rst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (4'd0),
    .scan_out          (scan_out),
    .req_valid         (req_valid),
    .req_write         (req_write),
    .req_id            (req_id),
    .req_bank          (req_bank),
    .req_row           (req_row),
    .req_line          (req_line),
    .cfg_valid         (cfg_valid),
    .cfg_enable        (1'b1),
    .cfg_refresh_en    (1'b1),
    .cfg_cke           (1'b1),
    .cfg_odt_en        (1'b1),
    .cfg_t_rcd         (4'(TimeRcd)),
    .cfg_t_rp          (4'(TimeRp)),
    .cfg_t_ras         (5'(TimeRas)),
    .cfg_t_rc          (6'(TimeRc)),
    .cfg_t_rrd         (4'(TimeRrd)),
    .cfg_t_faw         (5'(TimeFaw)),
    .cfg_t_rtp         (4'(TimeRtp)),
    .cfg_t_wr          (5'(TimeWr)),
    .cfg_t_wtr         (5'(TimeWtr)),
    .cfg_t_rtw         (4'(TimeRtw)),
    .cfg_t_rpa         (4'(TimeRpa)),
    .cfg_t_rfc         (8'(TimeRfc)),
    .cfg_t_mrd         (6'(TimeMrd)),
    .cfg_t_refi        (16'(TimeRefi)),
    .cfg_rd_idle       (5'd6),
    .cfg_wr_idle       (5'd5),
    .cfg_inject_valid  (1'b0),
    .cfg_inject_ras_n  (1'b1),
    .cfg_inject_cas_n  (1'b1),
    .cfg_inject_we_n   (1'b1),
    .cfg_inject_bank   (3'd0),
    .cfg_inject_address(14'd0),
    .cfg_finj_valid    (cfg_finj_valid),
    .cfg_finj_bit      (cfg_finj_bit),
    .dfi_init_complete (1'b1),
    .dfi_phyupd_req    (phyupd_req),
    .dfi_address_p0    (dfi_address_p0),
    .dfi_bank_p0       (dfi_bank_p0),
    .dfi_ras_n_p0      (dfi_ras_n_p0),
    .dfi_cas_n_p0      (dfi_cas_n_p0),
    .dfi_we_n_p0       (dfi_we_n_p0),
    .dfi_cs_n_p0       (dfi_cs_n_p0),
    .dfi_cke_p0        (dfi_cke_p0),
    .dfi_odt_p0        (dfi_odt_p0),
    .dfi_phyupd_ack    (dfi_phyupd_ack),
    .issue_valid       (issue_valid),
    .issue_write       (issue_write),
    .issue_flush       (issue_flush),
    .issue_id          (issue_id),
    .issue_bank        (issue_bank),
    .issue_override    (issue_override),
    .credit_valid      (credit_valid),
    .credit_bank       (credit_bank),
    .fault_mismatch    (fault_mismatch),
    .fault_recovery    (fault_recovery),
    .fault_frozen      (fault_frozen)
  );

  always #(Period / 2.0) clk = ~clk;

  // Bad inputs of the bench, each as the bench sees the ports: +break=walk changes the ID of
  // every flush notice, +break=refresh hides the recovery's REF, +break=column moves every
  // column command to another column, +break=timing expects the recovery's PRE all and REF
  // one cycle later and a longer t_rfc after the REF, and +break=update sees phyupd_ack as 1
  // through every recovery.
  string break_name = "";
  bit    break_walk;
  bit    break_refresh;
  bit    break_column;
  bit    break_timing;
  bit    break_update;
  int    rfc_expected;
  int    late;
  wire   refresh_seen;
  wire   column_seen;
  wire   cs_n_seen;
  wire   ack_seen;
  wire   [5:0] issue_id_seen;
  wire   [13:0] address_seen;

  initial begin
    if (!$value$plusargs("break=%s", break_name)) break_name = "";
    break_walk = break_name == "walk";
    break_refresh = break_name == "refresh";
    break_column = break_name == "column";
    break_timing = break_name == "timing";
    break_update = break_name == "update";
    rfc_expected = break_timing ? TimeRfc + 40 : TimeRfc;
    late = break_timing ? 1 : 0;
    if (break_name != "" && !break_walk && !break_refresh && !break_column && !break_timing && !break_update)
      $display("BENCH FAIL unknown break %s", break_name);
  end

  assign refresh_seen  = !dfi_cs_n_p0 && {dfi_ras_n_p0, dfi_cas_n_p0, dfi_we_n_p0} == 3'b001;
  assign column_seen   = !dfi_cs_n_p0 && {dfi_ras_n_p0, dfi_cas_n_p0} == 2'b10;
  assign cs_n_seen     = dfi_cs_n_p0 | (break_refresh & fault_recovery & refresh_seen);
  assign ack_seen      = dfi_phyupd_ack | (break_update & fault_recovery);
  assign issue_id_seen = issue_id ^ {5'd0, break_walk & issue_valid & issue_flush};
  assign address_seen  = dfi_address_p0 ^ {10'd0, break_column & column_seen, 3'd0};

  longint cycle = 0;
  always @(posedge clk) cycle++;

  // results
  string  case_name = "";
  int     case_errors = 0;
  int     total_errors = 0;
  int     cases_run = 0;
  string  failed_cases = "";

  function automatic void fail(string message);
    case_errors++;
    total_errors++;
    if (case_errors <= 16) $display("BENCH FAIL %s: %s (cycle %0d)", case_name, message, cycle);
  endfunction

  function automatic int at_least_one(int value);
    return value < 1 ? 1 : value;
  endfunction

  // requests of the running case, by serial
  int  request_bank [Capacity];
  int  request_row [Capacity];
  int  request_line [Capacity];
  int  request_id [Capacity];
  bit  request_write [Capacity];
  int  request_issued [Capacity];
  int  request_flushed [Capacity];
  bit  request_second [Capacity];
  bit  request_retired [Capacity];
  longint request_sent [Capacity];
  int  request_count = 0;
  int  next_send = 0;

  // live requests of each bank in arrival order, retired by credits
  int  live [8][Capacity];
  int  live_head [8];
  int  live_tail [8];

  // the walk expected at the first flush notice
  int  walk_list [Capacity];
  int  walk_size = 0;
  int  walk_next = 0;
  bit  walk_taken = 0;

  // recovery
  bit     in_recovery = 0;
  longint recovery_rise = Never;
  longint recovery_fall = Never;
  int     recovery_prea = 0;
  int     recovery_ref = 0;
  int     recoveries = 0;
  int     recoveries_expected = 1;
  int     overrides = 0;
  int     mismatches = 0;
  longint first_mismatch = Never;
  longint frozen_at = Never;
  bit     recovery_one_back = 0;
  bit     recovery_two_back = 0;
  bit     freeze_expected = 0;
  bit     router_upset = 0;

  // DRAM state at the port
  bit     bank_open [8];
  int     open_row [8];
  longint last_act = Never;
  longint last_read = Never;
  longint last_write = Never;
  longint last_prea = Never;
  longint last_ref = Never;
  longint last_ack = Never;
  bit     second_due = 0;
  bit     cke_up = 0;
  int     second_serial = 0;
  int     second_kind = None;

  // string literals of a conditional are padded to one width, so names are chosen by if
  function automatic string direction(bit write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic string copy_name(bit shadow);
    if (shadow) return "shadow";
    return "primary";
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      Act: return "ACT";
      Read: return "READ";
      Write: return "WRITE";
      Pre: return "PRE";
      PreAll: return "PRE all";
      Refresh: return "REF";
      Mode: return "MRS";
      default: return "no command";
    endcase
  endfunction

  function automatic string request_text(int serial);
    return $sformatf("request %0d (bank %0d row %0d line %0d id %0d %s)", serial, request_bank[serial],
                     request_row[serial], request_line[serial], request_id[serial],
                     direction(request_write[serial]));
  endfunction

  function automatic string notice_text(int bank, bit write, int id, bit override);
    return $sformatf("bank %0d id %0d %s override %b", bank, id, direction(write), override);
  endfunction

  function automatic void clear_model();
    request_count = 0;
    next_send = 0;
    for (int b = 0; b < 8; b++) begin
      live_head[b] = 0;
      live_tail[b] = 0;
      bank_open[b] = 0;
      open_row[b] = 0;
    end
    walk_size = 0;
    walk_next = 0;
    walk_taken = 0;
    in_recovery = 0;
    recovery_rise = Never;
    recovery_fall = Never;
    recovery_prea = 0;
    recovery_ref = 0;
    recoveries = 0;
    overrides = 0;
    mismatches = 0;
    first_mismatch = Never;
    frozen_at = Never;
    recovery_one_back = 0;
    recovery_two_back = 0;
    last_act = Never;
    last_read = Never;
    last_write = Never;
    last_prea = Never;
    last_ref = Never;
    last_ack = Never;
    second_due = 0;
    cke_up = 0;
  endfunction

  function automatic int live_count();
    int count;
    count = 0;
    for (int b = 0; b < 8; b++) count += live_tail[b] - live_head[b];
    return count;
  endfunction

  // the oldest request of a bank and direction that has had no notice
  function automatic int oldest_unnoticed(int bank, bit write);
    for (int s = 0; s < next_send; s++)
      if (request_bank[s] == bank && request_write[s] == write && request_issued[s] == 0 && request_flushed[s] == 0)
        return s;
    return -1;
  endfunction

  // checks, once per cycle in its second half

  always @(negedge clk) begin
    if (rst_n) check_cycle();
    drive();
  end

  function automatic void check_cycle();
    int kind;
    int bank;
    int serial;
    bit first_column;
    kind = None;
    bank = dfi_bank_p0;
    first_column = 0;

    if (!cs_n_seen) begin
      case ({dfi_ras_n_p0, dfi_cas_n_p0, dfi_we_n_p0})
        3'b011: kind = Act;
        3'b101: kind = Read;
        3'b100: kind = Write;
        3'b010: kind = address_seen[10] ? PreAll : Pre;
        3'b001: kind = Refresh;
        default: kind = Mode;
      endcase
    end
    if (dfi_cke_p0 === 1'b1) cke_up = 1;
    else if (cke_up) fail($sformatf("CKE is %b", dfi_cke_p0));
    if (dfi_odt_p0 !== (kind == Write)) fail($sformatf("ODT %b with %s", dfi_odt_p0, kind_name(kind)));
    if (ack_seen) begin
      if (kind != None) fail($sformatf("%s while phyupd_ack is 1", kind_name(kind)));
      last_ack = cycle;
    end

    // fault flags
    if (fault_frozen && frozen_at == Never) begin
      frozen_at = cycle;
      if (!freeze_expected) fail("fault_frozen rose, the channel froze instead of recovering");
    end
    if (fault_mismatch) begin
      mismatches++;
      if (first_mismatch == Never && !in_recovery) first_mismatch = cycle;
    end
    if (fault_recovery && !in_recovery) begin
      in_recovery = 1;
      recovery_rise = cycle;
      recovery_prea = 0;
      recovery_ref = 0;
      walk_taken = 0;
      walk_size = 0;
      walk_next = 0;
      recoveries++;
      $display("note: %s: fault_recovery rises in cycle %0d, %0d requests live", case_name, cycle, live_count());
    end

    // DRAM timing after the recovery's commands
    if (kind != None) begin
      if (cycle - last_ref < at_least_one(rfc_expected))
        fail($sformatf("%s %0d cycles after REF, t_rfc is %0d", kind_name(kind), cycle - last_ref, rfc_expected));
      if (cycle - last_prea < at_least_one(TimeRpa))
        fail($sformatf("%s %0d cycles after PRE all, t_rpa is %0d", kind_name(kind), cycle - last_prea, TimeRpa));
    end

    // commands
    case (kind)
      Act: begin
        if (fault_recovery) fail("ACT during the recovery");
        bank_open[bank] = 1;
        open_row[bank] = address_seen;
        last_act = cycle;
      end
      Read, Write: begin
        if (fault_recovery) fail("column command during the recovery");
        if (second_due) begin
          serial = second_serial;
          if (kind != second_kind || bank != request_bank[serial] ||
              address_seen != {4'd0, 7'(request_line[serial]), 3'b100})
            fail($sformatf("second column command %s bank %0d address %h does not follow %s", kind_name(kind), bank,
                           address_seen, request_text(serial)));
          request_second[serial] = 1;
          second_due = 0;
        end else begin
          first_column = 1;
          if (!(issue_valid && !issue_flush && issue_bank == bank && issue_write == (kind == Write))) begin
            fail($sformatf("%s bank %0d without its issue notice", kind_name(kind), bank));
          end else begin
            serial = oldest_unnoticed(bank, kind == Write);
            if (serial < 0) begin
              fail($sformatf("issue notice %s for no waiting request",
                             notice_text(issue_bank, issue_write, issue_id_seen, 0)));
            end else begin
              if (request_id[serial] != issue_id_seen)
                fail($sformatf("issue notice %s, the oldest waiting request is %s",
                               notice_text(issue_bank, issue_write, issue_id_seen, issue_override), request_text(serial)));
              if (issue_override) fail("override on an issue notice");
              if (address_seen != {4'd0, 7'(request_line[serial]), 3'b000})
                fail($sformatf("first column command address %h for %s", address_seen, request_text(serial)));
              if (!bank_open[bank] || open_row[bank] != request_row[serial])
                fail($sformatf("column command to bank %0d, whose open row is %0d, for %s", bank, open_row[bank],
                               request_text(serial)));
              request_issued[serial]++;
              second_due = 1;
              second_serial = serial;
              second_kind = kind;
            end
          end
        end
        if (kind == Read) last_read = cycle;
        else last_write = cycle;
      end
      Pre: begin
        if (fault_recovery) fail("PRE of one bank during the recovery");
        bank_open[bank] = 0;
      end
      PreAll: begin
        if (fault_recovery) begin
          recovery_prea++;
          if (cycle != precharge_due())
            fail($sformatf("recovery's PRE all in cycle %0d, the specification's recovery gives cycle %0d", cycle,
                           precharge_due()));
          if (cycle - last_act < at_least_one(TimeRas))
            fail($sformatf("recovery's PRE all %0d cycles after ACT, t_ras is %0d", cycle - last_act, TimeRas));
          if (cycle - last_read < at_least_one(TimeRtp))
            fail($sformatf("recovery's PRE all %0d cycles after READ, t_rtp is %0d", cycle - last_read, TimeRtp));
          if (cycle - last_write < at_least_one(TimeWr))
            fail($sformatf("recovery's PRE all %0d cycles after WRITE, t_wr is %0d", cycle - last_write, TimeWr));
        end else begin
          fail("PRE all outside a recovery");
        end
        for (int b = 0; b < 8; b++) bank_open[b] = 0;
        last_prea = cycle;
      end
      Refresh: begin
        if (!fault_recovery) fail("REF outside a recovery");
        else if (recovery_prea == 0) fail("recovery's REF before its PRE all");
        else if (cycle != last_prea + at_least_one(TimeRpa) + late)
          fail($sformatf("recovery's REF %0d cycles after its PRE all, the specification's recovery gives t_rpa, %0d",
                         cycle - last_prea, TimeRpa + late));
        recovery_ref++;
        last_ref = cycle;
      end
      Mode: fail($sformatf("unexpected command %b", {dfi_ras_n_p0, dfi_cas_n_p0, dfi_we_n_p0}));
      default: ;
    endcase

    // a second column command blocked by the mismatch leaves its request half issued
    if (second_due && kind != Read && kind != Write) begin
      if (!fault_recovery) fail($sformatf("second column command of %s missing", request_text(second_serial)));
      second_due = 0;
    end
    if (issue_valid && !issue_flush && !first_column) fail("issue notice without a first column command");

    // flush notices: every live request once, in bank order and in queue order within a bank
    if (issue_valid && issue_flush) check_flush();

    // credits
    if (credit_valid) begin
      bank = credit_bank;
      if (live_head[bank] == live_tail[bank]) begin
        fail($sformatf("credit for bank %0d with no live request", bank));
      end else begin
        serial = live[bank][live_head[bank]];
        live_head[bank]++;
        request_retired[serial] = 1;
        if (request_flushed[serial] == 0 && !(request_issued[serial] > 0 && request_second[serial]))
          fail($sformatf("credit for %s before its notice", request_text(serial)));
      end
    end

    if (!fault_recovery && in_recovery) begin
      in_recovery = 0;
      recovery_fall = cycle;
      judge_recovery();
    end
  endfunction

  // The recovery's PRE all comes in the first cycle from F+6 on, F+1 being the cycle of
  // fault_mismatch, that meets t_ras, t_rtp, t_wr and t_rfc from the last ACT, READ, WRITE and REF
  // at the port and comes 4 cycles after phyupd_ack is low (specification, Recovery and
  // cancellation).
  function automatic longint precharge_due();
    longint due;
    due = first_mismatch + 5;
    if (last_ack + 5 > due) due = last_ack + 5;
    if (last_act + at_least_one(TimeRas) > due) due = last_act + at_least_one(TimeRas);
    if (last_read + at_least_one(TimeRtp) > due) due = last_read + at_least_one(TimeRtp);
    if (last_write + at_least_one(TimeWr) > due) due = last_write + at_least_one(TimeWr);
    if (last_ref + at_least_one(TimeRfc) > due) due = last_ref + at_least_one(TimeRfc);
    return due + late;
  endfunction

  function automatic void check_flush();
    int serial;
    int named;
    bit expected_override;
    if (!fault_recovery) begin
      fail($sformatf("flush notice %s outside a recovery",
                     notice_text(issue_bank, issue_write, issue_id_seen, issue_override)));
      return;
    end
    if (!walk_taken) begin
      walk_taken = 1;
      walk_size = 0;
      walk_next = 0;
      for (int b = 0; b < 8; b++)
        for (int k = live_head[b]; k < live_tail[b]; k++) begin
          walk_list[walk_size] = live[b][k];
          walk_size++;
        end
      $display("note: %s: first flush notice in cycle %0d, %0d after fault_mismatch, %0d requests to cancel",
               case_name, cycle, cycle - first_mismatch, walk_size);
    end
    if (walk_next >= walk_size) begin
      fail($sformatf("flush notice %s after the last live request", notice_text(issue_bank, issue_write, issue_id_seen,
                                                                                issue_override)));
      return;
    end
    serial = walk_list[walk_next];
    expected_override = request_issued[serial] > 0;
    if (issue_bank != request_bank[serial] || issue_write != request_write[serial] || issue_id_seen != request_id[serial] ||
        issue_override != expected_override) begin
      fail($sformatf("flush notice %0d of the walk is %s, expected %s with override %b", walk_next,
                     notice_text(issue_bank, issue_write, issue_id_seen, issue_override), request_text(serial),
                     expected_override));

      // find the request that it names, so that one notice out of order gives one failure
      named = -1;
      for (int k = walk_next + 1; k < walk_size && named < 0; k++)
        if (request_bank[walk_list[k]] == issue_bank && request_write[walk_list[k]] == issue_write &&
            request_id[walk_list[k]] == issue_id_seen && request_flushed[walk_list[k]] == 0)
          named = walk_list[k];
      if (named >= 0) begin
        request_flushed[named]++;
        return;
      end
    end
    if (request_flushed[serial] != 0) fail($sformatf("second flush notice for %s", request_text(serial)));
    if (expected_override) overrides++;
    request_flushed[serial]++;
    walk_next++;
  endfunction

  function automatic void judge_recovery();
    int missing;
    $display("note: %s: fault_recovery falls in cycle %0d, %0d fault_mismatch pulses, %0d flush notices, %0d with override, %0d PRE all, %0d REF",
             case_name, cycle, mismatches, walk_next, overrides, recovery_prea, recovery_ref);
    if (recovery_prea != 1) fail($sformatf("the recovery issued %0d PRE all, expected 1", recovery_prea));
    if (recovery_ref != 1) fail($sformatf("the recovery issued %0d REF, expected 1", recovery_ref));
    missing = 0;
    for (int s = 0; s < next_send; s++) begin
      if (!request_retired[s]) begin
        missing++;
        if (missing <= 6) fail($sformatf("%s still live when the recovery ended", request_text(s)));
      end
    end
    if (missing > 6) fail($sformatf("%0d requests in all still live when the recovery ended", missing));
  endfunction

  // The router: a request register in front of the partition, closed from the cycle after the
  // top has registered fault_recovery, as in the top. With router_upset set it sends one request
  // in the cycle in which the primary's walk_done is 1, as after an upset of fault_recovery.

  function automatic void drive();
    int s;
    bit open;
    bit upset_open;
    upset_open = router_upset && dut.primary_walk_done === 1'b1;
    open = rst_n && cfg_valid && (!recovery_two_back || upset_open) && frozen_at == Never;
    if (open && next_send < request_count &&
        live_tail[request_bank[next_send]] - live_head[request_bank[next_send]] < Credits) begin
      s = next_send;
      request_sent[s] = cycle;
      next_send++;
      req_valid = 1'b1;
      req_write = request_write[s];
      req_id = 6'(request_id[s]);
      req_bank = 3'(request_bank[s]);
      req_row = 14'(request_row[s]);
      req_line = 7'(request_line[s]);
      live[request_bank[s]][live_tail[request_bank[s]]] = s;
      live_tail[request_bank[s]]++;
      if (upset_open) begin
        router_upset = 0;
        $display("note: %s: %s sent into the halted channel in cycle %0d", case_name, request_text(s), cycle);
      end
    end else begin
      req_valid = 1'b0;
    end
    recovery_two_back = recovery_one_back;
    recovery_one_back = rst_n && fault_recovery;
  endfunction

  // traffic

  int case_number = 0;

  function automatic int request(int bank, int row_choice, bit write);
    int s;
    s = request_count;
    request_count++;
    request_bank[s] = bank;
    request_row[s] = 256 * case_number + 16 * bank + row_choice;
    request_line[s] = (37 * case_number + 11 * s) % 128;
    request_id[s] = (5 * s + 3) % 64;
    request_write[s] = write;
    request_issued[s] = 0;
    request_flushed[s] = 0;
    request_second[s] = 0;
    request_retired[s] = 0;
    return s;
  endfunction

  // banks of a case, chosen so that a flipped bank bit of bank 0 lands on a bank in use
  function automatic int bank_of(int index);
    case (index % 4)
      0: return 0;
      1: return 1;
      2: return 2;
      default: return 4;
    endcase
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_sent();
    while (next_send < request_count && frozen_at == Never) @(negedge clk);
  endtask

  task automatic wait_quiet(string what);
    for (int k = 0; k < QuietBound; k++) begin
      @(negedge clk);
      if (next_send == request_count && live_count() == 0 && !second_due) return;
      if (frozen_at != Never) break;
    end
    fail($sformatf("%s: %0d requests not served within %0d cycles", what, live_count() + request_count - next_send,
                   QuietBound));
  endtask

  task automatic reset_channel();
    @(negedge clk);
    rst_n = 1'b0;
    cfg_valid = 1'b0;
    req_valid = 1'b0;
    cfg_finj_valid = 1'b0;
    phyupd_req = 1'b0;
    wait_cycles(6);
    clear_model();
    rst_n = 1'b1;
    wait_cycles(4);
    cfg_valid = 1'b1;
    for (int k = 0; k < 20 && !cke_up; k++) @(negedge clk);
    if (!cke_up) fail("CKE still 0 20 cycles after the configuration was taken");
  endtask

  // rows are opened on every bank in use, so that the faulty request can hit or miss
  task automatic warm_up(int banks);
    for (int k = 0; k < banks; k++) begin
      void'(request(bank_of(k), 0, 0));
      void'(request(bank_of(k), 0, 1));
    end
    wait_quiet("warm-up traffic");
  endtask

  task automatic arm(int bit_number);
    @(negedge clk);
    cfg_finj_valid = 1'b1;
    cfg_finj_bit = 5'(bit_number);
    @(negedge clk);
    cfg_finj_valid = 1'b0;
    wait_cycles(3);
  endtask

  // the faulty request, then three requests per bank in use, hits and misses mixed
  task automatic faulty_burst(int banks, output int faulty);
    faulty = request(0, 1, 0);
    for (int k = 0; k < 3 * banks; k++)
      void'(request(bank_of(k % banks), (k / banks) % 2, (k % 3) == 1));
  endtask

  task automatic await_recovery(int faulty);
    longint start;
    start = cycle;
    while (first_mismatch == Never && frozen_at == Never && cycle - start < MismatchBound) @(negedge clk);
    if (first_mismatch == Never) begin
      fail($sformatf("no fault_mismatch within %0d cycles of %s", MismatchBound, request_text(faulty)));
      return;
    end
    while ((in_recovery || recovery_fall == Never) && frozen_at == Never && cycle - first_mismatch < RecoveryBound)
      @(negedge clk);
    if (frozen_at == Never && (recovery_fall == Never || in_recovery))
      fail($sformatf("fault_recovery did not fall within %0d cycles of fault_mismatch", RecoveryBound));
  endtask

  // requests that got no notice of either kind, as after a freeze
  function automatic void report_unnoticed();
    int count;
    count = 0;
    for (int s = 0; s < next_send; s++)
      if (!request_retired[s] && request_flushed[s] == 0) begin
        count++;
        if (count <= 4) fail($sformatf("%s got no flush notice", request_text(s)));
      end
    if (count > 4) fail($sformatf("%0d requests in all got no flush notice", count));
  endfunction

  // after the recovery the channel takes and serves new requests on every bank in use and one more
  task automatic after_recovery(int banks);
    if (frozen_at != Never) return;
    for (int k = 0; k < 2 * banks + 2; k++) void'(request(k < 2 * banks ? bank_of(k % banks) : 7, 2 + k % 2, k % 2));
    wait_quiet("new requests after the recovery");
  endtask

  // The SRAM word of a request in one copy, found by its fields in bits 27 to 0. Bits 31 to 28
  // are left out, so that a check bit kept there does not hide the word.
  function automatic int word_address(int serial, bit shadow);
    logic [27:0] word;
    logic [31:0] stored;
    int found;
    int address;
    word = {request_write[serial], 6'(request_id[serial]), 7'(request_line[serial]), 14'(request_row[serial])};
    if (shadow) word = ~word;
    found = 0;
    address = -1;
    for (int index = 0; index < 32; index++) begin
      stored = shadow ? `SHADOW_WORDS[{3'(request_bank[serial]), 5'(index)}] :
                        `PRIMARY_WORDS[{3'(request_bank[serial]), 5'(index)}];
      if (stored[27:0] === word) begin
        found++;
        address = {request_bank[serial], 5'(index)};
      end
    end
    if (found != 1) begin
      fail($sformatf("%0d words of %s in the %s SRAM", found, request_text(serial), copy_name(shadow)));
      return -1;
    end
    return address;
  endfunction

  task automatic upset_word(int serial, bit shadow, int bit_number);
    int address;
    address = word_address(serial, shadow);
    if (address < 0) return;
    if (shadow) `SHADOW_WORDS[address][bit_number] = ~`SHADOW_WORDS[address][bit_number];
    else `PRIMARY_WORDS[address][bit_number] = ~`PRIMARY_WORDS[address][bit_number];
    $display("note: %s: bit %0d of SRAM word %0d flipped in the %s copy, %s", case_name, bit_number, address,
             copy_name(shadow), request_text(serial));
  endtask

  // PHY update held, so that no command leaves and requests wait in their queues
  task automatic hold_updates();
    @(negedge clk);
    phyupd_req = 1'b1;
    for (int k = 0; k < AckBound && !dfi_phyupd_ack; k++) @(negedge clk);
    if (!dfi_phyupd_ack) fail($sformatf("phyupd_ack still 0 %0d cycles after phyupd_req", AckBound));
  endtask

  task automatic release_updates();
    @(negedge clk);
    phyupd_req = 1'b0;
  endtask

  task automatic expect_another_recovery();
    first_mismatch = Never;
    recovery_fall = Never;
    mismatches = 0;
    overrides = 0;
  endtask

  task automatic begin_case(string name);
    case_number++;
    case_name = $sformatf("depth%0d %s", HEAD_DEPTH, name);
    case_errors = 0;
    cases_run++;
    recoveries_expected = 1;
    freeze_expected = 0;
    router_upset = 0;
    reset_channel();
  endtask

  task automatic end_case();
    if (frozen_at != Never && !freeze_expected) report_unnoticed();
    if (fault_frozen && !freeze_expected) fail("fault_frozen is 1 at the end of the case");
    if (recoveries != recoveries_expected)
      fail($sformatf("%0d recoveries, expected %0d", recoveries, recoveries_expected));
    if (case_errors == 0) begin
      $display("note: %s passed", case_name);
    end else begin
      $display("note: %s failed with %0d errors", case_name, case_errors);
      if (failed_cases != "") failed_cases = {failed_cases, ", "};
      failed_cases = {failed_cases, case_name};
    end
  endtask

  // FAULT_INJECT bit numbers: row 0 to 13, bank 14 to 16, line 17 to 23, ID 24 to 29, write 30
  task automatic injected_case(int bit_number, int banks);
    int faulty;
    string field;
    if (bit_number < 14) field = "row";
    else if (bit_number < 17) field = "bank";
    else if (bit_number < 24) field = "line";
    else if (bit_number < 30) field = "id";
    else field = "write";
    begin_case($sformatf("%s_bit%0d_banks%0d", field, bit_number, banks));
    warm_up(banks);
    arm(bit_number);
    faulty_burst(banks, faulty);
    await_recovery(faulty);
    if (request_issued[faulty] != 0)
      fail($sformatf("%s, flipped in the shadow, got an issue notice", request_text(faulty)));
    after_recovery(banks);
    end_case();
  endtask

  // A word waits in SRAM behind requests that each need PRE and ACT, and is upset there before
  // the refill reads it.
  task automatic queued_word_case(string field, bit shadow);
    int target;
    int bit_number;
    begin_case($sformatf("sram_%s_%s_queued", field, copy_name(shadow)));
    bit_number = field == "id" ? WordId + 1 : WordWrite;
    warm_up(2);
    for (int k = 0; k < HEAD_DEPTH + 4; k++) begin
      int s;
      s = request(2, k % 2 + 1, k == HEAD_DEPTH + 2);
      if (k == HEAD_DEPTH + 2) target = s;
    end
    void'(request(0, 1, 0));
    void'(request(1, 0, 1));
    wait_sent();
    wait_cycles(6);
    upset_word(target, shadow, bit_number);
    await_recovery(target);
    after_recovery(3);
    end_case();
  endtask

  // A word of a request that waits in its head slot is upset in SRAM, and a row bit flipped
  // at the shadow's input starts a recovery whose walk reads the word.
  task automatic head_word_case(string field, bit shadow);
    int faulty;
    int target;
    int bit_number;
    begin_case($sformatf("sram_%s_%s_head", field, copy_name(shadow)));
    bit_number = field == "id" ? WordId + 1 : WordWrite;
    warm_up(2);
    arm(3);
    faulty = request(0, 1, 0);
    target = request(1, 1, 1);
    void'(request(1, 1, 0));
    wait_sent();
    wait_cycles(4);
    upset_word(target, shadow, bit_number);
    await_recovery(faulty);
    if (request_issued[target] != 0) fail($sformatf("%s was issued before the recovery, so the walk did not read it",
                                                    request_text(target)));
    after_recovery(2);
    end_case();
  endtask

  // The first write of bank 0 waits in SRAM behind full head slots, and its primary word is
  // upset to a read before the refill loads it. The primary then picks a READ, and the walk must
  // send the request's notice with the shadow's write flag.
  task automatic walk_primary_parity();
    int target;
    begin_case("walk_primary_parity");
    warm_up(2);
    hold_updates();
    for (int k = 0; k < HEAD_DEPTH; k++) void'(request(0, 0, k % 2));
    target = request(0, 1, 1);
    void'(request(0, 1, 0));
    void'(request(1, 1, 1));
    wait_sent();
    wait_cycles(4);
    upset_word(target, 0, WordWrite);
    release_updates();
    await_recovery(target);
    if (request_issued[target] != 0) fail($sformatf("%s got an issue notice", request_text(target)));
    if (request_flushed[target] != 1)
      fail($sformatf("%s got %0d flush notices", request_text(target), request_flushed[target]));
    after_recovery(2);
    end_case();
  endtask

  // A bank flip files a write for bank 1 under bank 0 of the shadow. After its recovery a read
  // and a write of bank 0 are served, and a row flip on a bank 3 request starts a second
  // recovery, whose walk starts from the retire pointers that the first walk left.
  task automatic walk_align();
    int faulty;
    begin_case("walk_align");
    recoveries_expected = 2;
    warm_up(2);
    arm(14);
    faulty = request(1, 1, 1);
    await_recovery(faulty);
    if (frozen_at != Never) begin
      end_case();
      return;
    end
    void'(request(0, 2, 0));
    void'(request(0, 2, 1));
    wait_quiet("read and write of bank 0 after the first recovery");
    expect_another_recovery();
    arm(3);
    faulty = request(3, 1, 0);
    void'(request(3, 1, 1));
    void'(request(0, 3, 0));
    void'(request(1, 3, 1));
    await_recovery(faulty);
    after_recovery(2);
    end_case();
  endtask

  // A bank flip of a bank 0 request, then requests to banks 0 and 1. The shadow's port A write
  // of the flipped request, two cycles after the primary's, must start the recovery, so the
  // requests behind it never enter queues that differ between the copies outside a recovery.
  task automatic walk_bank_order();
    int faulty;
    begin_case("walk_bank_order");
    warm_up(2);
    arm(14);
    faulty = request(0, 1, 1);
    for (int k = 0; k < 2 * HEAD_DEPTH + 2; k++) void'(request(k % 2, (k / 2) % 2, (k % 3) == 0));
    await_recovery(faulty);
    if (first_mismatch != Never)
      $display("note: %s: fault_mismatch %0d cycles after the flipped request was sent", case_name,
               first_mismatch - request_sent[faulty]);
    if (first_mismatch != Never && first_mismatch - request_sent[faulty] > PortWriteMismatch)
      fail($sformatf("fault_mismatch %0d cycles after %s was sent, the shadow's port A write gives %0d",
                     first_mismatch - request_sent[faulty], request_text(faulty), PortWriteMismatch));
    after_recovery(2);
    end_case();
  endtask

  // Bank 0 holds 32 requests behind a PHY update, and a bank flip files a read for bank 1 as a
  // 33rd word of the shadow's bank 0, whose SRAM overwrites the oldest one. The recovery starts
  // at the shadow's write, while the update still holds every command.
  task automatic walk_full_queue();
    int faulty;
    begin_case("walk_full_queue");
    warm_up(2);
    hold_updates();
    for (int k = 0; k < Credits; k++) void'(request(0, k % 2, (k % 3) == 1));
    wait_sent();
    arm(14);
    faulty = request(1, 1, 0);
    void'(request(1, 1, 1));
    wait_sent();
    while (cycle <= request_sent[faulty] + PortWriteMismatch) @(negedge clk);
    if (first_mismatch == Never || first_mismatch > request_sent[faulty] + PortWriteMismatch)
      fail($sformatf("no fault_mismatch within %0d cycles of sending %s, while phyupd_ack is 1", PortWriteMismatch,
                     request_text(faulty)));
    release_updates();
    await_recovery(faulty);
    if (walk_next != Credits + 2)
      fail($sformatf("%0d flush notices, expected %0d", walk_next, Credits + 2));
    after_recovery(2);
    end_case();
  endtask

  // A row flip starts a recovery, and once the primary's walk has passed bank 0 and ended, the
  // router sends a read for bank 0 into the halted channel. The request arrives too late for the
  // walk, so the channel must freeze at the shadow's port A write, and every other request must
  // have had its flush notice. The request itself then has no notice, and the data path takes
  // it as lost with the freeze. A channel that does not freeze must give the request a notice
  // and keep its bank's queue intact, which a second recovery with a bank 0 request shows.
  task automatic walk_write_in_halt();
    int faulty;
    int late_request;
    int second_first;
    begin_case("walk_write_in_halt");
    freeze_expected = 1;
    warm_up(2);
    arm(3);
    faulty = request(0, 1, 0);
    for (int k = 0; k < 6; k++) void'(request(k % 2, 1 + (k / 2) % 2, (k % 3) == 1));
    wait_sent();
    while (!recovery_two_back && cycle < request_sent[faulty] + MismatchBound) @(negedge clk);
    late_request = request(0, 3, 0);
    router_upset = 1;
    while (router_upset && cycle < request_sent[faulty] + RecoveryBound) @(negedge clk);
    if (router_upset) begin
      fail("the primary's walk did not end");
      end_case();
      return;
    end
    while (frozen_at == Never && cycle <= request_sent[late_request] + PortWriteMismatch) @(negedge clk);
    if (frozen_at == Never) begin
      fail($sformatf("fault_frozen did not rise within %0d cycles of sending %s into the halted channel",
                     PortWriteMismatch, request_text(late_request)));
    end else begin
      $display("note: %s: fault_frozen %0d cycles after the request was sent", case_name,
               frozen_at - request_sent[late_request]);
    end
    wait_cycles(20);
    for (int s = 0; s < next_send; s++)
      if (s != late_request && !request_retired[s] && request_flushed[s] == 0)
        fail($sformatf("%s got no notice before the freeze", request_text(s)));
    if (frozen_at == Never) begin
      while (in_recovery && cycle < request_sent[faulty] + RecoveryBound) @(negedge clk);
      wait_quiet("the request sent into the halted channel");
      if (request_issued[late_request] == 0 && request_flushed[late_request] == 0)
        fail($sformatf("%s got no notice, and the channel did not freeze", request_text(late_request)));
      after_recovery(2);
      recoveries_expected = 2;
      expect_another_recovery();
      arm(3);
      second_first = request_count;
      faulty = request(3, 1, 0);
      void'(request(3, 1, 1));
      void'(request(0, 3, 0));
      void'(request(1, 3, 1));
      await_recovery(faulty);
      for (int s = second_first; s < next_send; s++)
        if (!request_retired[s])
          fail($sformatf("%s got no flush notice from the second recovery's walk", request_text(s)));
      after_recovery(2);
    end else if (request_issued[late_request] != 0 || request_flushed[late_request] != 0) begin
      fail($sformatf("%s got a notice in the frozen channel", request_text(late_request)));
    end
    end_case();
  endtask

  initial begin
    $display("note: sched_channel with HEAD_DEPTH %0d", HEAD_DEPTH);
    wait_cycles(2);

    // row and line bits end in a completed recovery already
    injected_case(3, 2);
    injected_case(19, 3);

    // ID, write and bank bits
    injected_case(25, 1);
    injected_case(25, 4);
    injected_case(30, 2);
    injected_case(30, 3);
    injected_case(14, 3);
    injected_case(15, 4);
    injected_case(16, 1);
    injected_case(16, 2);

    // one upset in a live SRAM word of either copy
    queued_word_case("id", 0);
    queued_word_case("id", 1);
    queued_word_case("write", 0);
    queued_word_case("write", 1);
    head_word_case("id", 0);
    head_word_case("write", 1);

    // cases of the message model
    walk_primary_parity();
    walk_align();
    walk_bank_order();
    walk_full_queue();

    // a request that reaches the halted channel after the walk has ended
    walk_write_in_halt();

    $display("note: %0d cases run", cases_run);
    if (total_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in %s", total_errors, failed_cases);
    $finish;
  end

  // watchdog
  initial begin
    #(Period * 400000);
    $display("BENCH FAIL watchdog: still running after 400000 cycles in %s", case_name);
    $finish;
  end

endmodule
