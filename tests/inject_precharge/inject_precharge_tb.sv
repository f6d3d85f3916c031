`timescale 1ns / 1ps

module inject_precharge_tb;
  import sched_tb_pkg::*;

  // the top-level bench, whose test upset starts no test of its own
  sched_tb u_bench ();

  // partition run: one sched_channel on the bench's sched_clk, driven directly
  logic        channel_rst_n = 1'b0;
  logic        configured = 1'b0;
  logic        req_valid = 1'b0;
  logic [5:0]  req_id = '0;
  logic [2:0]  req_bank = '0;
  logic [13:0] req_row = '0;
  logic [6:0]  req_line = '0;
  logic [3:0]  cfg_ctrl = '0;
  logic [31:0] cfg_timing0 = '0;
  logic [31:0] cfg_timing1 = '0;
  logic [15:0] cfg_refresh = '0;
  logic [9:0]  cfg_phyupd = '0;
  logic        inject_valid = 1'b0;
  logic        inject_ras_n = 1'b1;
  logic        inject_cas_n = 1'b1;
  logic        inject_we_n = 1'b1;
  logic [2:0]  inject_bank = '0;
  logic [13:0] inject_address = '0;

  wire  [13:0] channel_address;
  wire  [2:0]  channel_bank;
  wire         channel_ras_n;
  wire         channel_cas_n;
  wire         channel_we_n;
  wire         channel_cs_n;
  wire         channel_cke;
  wire         channel_odt;
  wire         channel_phyupd_ack;
  wire         notice_valid;
  wire         notice_write;
  wire         notice_flush;
  wire  [5:0]  notice_id;
  wire  [2:0]  notice_bank;
  wire         notice_override;
  wire         channel_mismatch;
  wire         channel_recovery;
  wire         channel_frozen;

  sched_channel u_channel (
    .sched_clk         (u_bench.sched_clk),
    .sched_rst_n       (channel_rst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (4'd0),
    .scan_out          (),
    .req_valid         (req_valid),
    .req_write         (1'b0),
    .req_id            (req_id),
    .req_bank          (req_bank),
    .req_row           (req_row),
    .req_line          (req_line),
    .cfg_valid         (configured),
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
    .cfg_inject_valid  (inject_valid),
    .cfg_inject_ras_n  (inject_ras_n),
    .cfg_inject_cas_n  (inject_cas_n),
    .cfg_inject_we_n   (inject_we_n),
    .cfg_inject_bank   (inject_bank),
    .cfg_inject_address(inject_address),
    .cfg_finj_valid    (1'b0),
    .cfg_finj_bit      (5'd31),
    .dfi_init_complete (1'b1),
    .dfi_phyupd_req    (1'b0),
    .dfi_address_p0    (channel_address),
    .dfi_bank_p0       (channel_bank),
    .dfi_ras_n_p0      (channel_ras_n),
    .dfi_cas_n_p0      (channel_cas_n),
    .dfi_we_n_p0       (channel_we_n),
    .dfi_cs_n_p0       (channel_cs_n),
    .dfi_cke_p0        (channel_cke),
    .dfi_odt_p0        (channel_odt),
    .dfi_phyupd_ack    (channel_phyupd_ack),
    .issue_valid       (notice_valid),
    .issue_write       (notice_write),
    .issue_flush       (notice_flush),
    .issue_id          (notice_id),
    .issue_bank        (notice_bank),
    .issue_override    (notice_override),
    .credit_valid      (),
    .credit_bank       (),
    .fault_mismatch    (channel_mismatch),
    .fault_recovery    (channel_recovery),
    .fault_frozen      (channel_frozen)
  );

  precharge_check u_channel_check (
    .clk    (u_bench.sched_clk),
    .rst_n  (channel_rst_n),
    .channel(2'd0),
    .cs_n   (channel_cs_n),
    .ras_n  (channel_ras_n),
    .cas_n  (channel_cas_n),
    .we_n   (channel_we_n),
    .bank   (channel_bank),
    .address(channel_address)
  );

  // top run: every DFI port of the top-level bench
  for (genvar c = 0; c < 4; c++) begin : g_top
    precharge_check u_check (
      .clk    (u_bench.sched_clk),
      .rst_n  (u_bench.sched_rst_n),
      .channel(2'(c)),
      .cs_n   (u_bench.dfi_cs_n_p0[c]),
      .ras_n  (u_bench.dfi_ras_n_p0[c]),
      .cas_n  (u_bench.dfi_cas_n_p0[c]),
      .we_n   (u_bench.dfi_we_n_p0[c]),
      .bank   (u_bench.dfi_bank_p0[c]),
      .address(u_bench.dfi_address_p0[c])
    );
  end

  // partition notices and faults
  int notices;

  always @(posedge u_bench.sched_clk) begin
    if (channel_rst_n) begin
      if (notice_valid && !notice_flush) notices++;
      if (notice_valid && notice_flush) u_channel_check.report(sched_cycle, "flush notice", "no lockstep fault was injected");
      if (channel_mismatch || channel_recovery || channel_frozen)
        u_channel_check.report(sched_cycle, "fault outputs", $sformatf("mismatch %b recovery %b frozen %b",
                                                                       channel_mismatch, channel_recovery, channel_frozen));
    end
  end

  // partition drivers: inputs change 1 ns after the edge, and a pulse lasts one cycle
  int requests_sent;

  task automatic step();
    @(posedge u_bench.sched_clk);
    #1;
    req_valid = 1'b0;
    inject_valid = 1'b0;
  endtask

  function automatic void put_request(int bank, int row, int line);
    req_valid = 1'b1;
    req_id = 6'(requests_sent);
    req_bank = 3'(bank);
    req_row = 14'(row);
    req_line = 7'(line);
    requests_sent++;
  endfunction

  function automatic void put_injection(logic [2:0] command, int bank, int address);
    inject_valid = 1'b1;
    inject_ras_n = command[2];
    inject_cas_n = command[1];
    inject_we_n = command[0];
    inject_bank = 3'(bank);
    inject_address = 14'(address);
    u_channel_check.expect_injection(command[2], command[1], command[0], bank, address);
  endfunction

  localparam logic [2:0] PrechargeCommand = 3'b010;
  localparam logic [2:0] RefreshCommand = 3'b001;
  localparam logic [2:0] ModeCommand = 3'b000;
  localparam int AllBanks = 14'h400;

  // scenarios of the partition run
  typedef enum int {CASE_A, IDLE_ALL, ONE_BANK, DUE_REFRESH, THEN_REFRESH, THEN_MODE} scenario_t;
  localparam int Scenarios = 6;
  string scenario_names [Scenarios] = '{"case A (a request for bank 1, an injected PRE all, a request for bank 2)",
                                        "PRE all with every bank closed, then bank 2",
                                        "PRE of one bank, then that bank",
                                        "PRE all with a REF falling due",
                                        "PRE all, then an injected REF",
                                        "PRE all, then an injected EMRS"};
  int case_a_delays [6] = '{1, 6, 12, 18, 24, 30};
  int one_bank_delays [3] = '{1, 12, 24};
  int trials_run [Scenarios];
  int trials_failed [Scenarios];

  function automatic string cycles(int count);
    if (count == 1) return "1 cycle";
    return $sformatf("%0d cycles", count);
  endfunction

  // One trial from a partition reset, with the DRAM's state forgotten. A trial fails when a
  // command breaks a timing rule at the DFI port, when an injection or a request does not
  // leave the partition, or when a fault output rises.
  task automatic channel_trial(scenario_t scenario, int t_rpa, int t_mrd, int delay, int bank, bit traffic, int t_refi);
    timing_t t;
    string detail;
    int errors_before;
    longint released_at;

    t = reset_timing();
    t.t_rp = 6;
    t.t_rpa = t_rpa;
    t.t_mrd = t_mrd;
    t.t_refi = t_refi;
    timing = t;
    cfg_timing0 = timing0_word(t);
    cfg_timing1 = timing1_word(t);
    cfg_refresh = 16'(t.t_refi);
    cfg_phyupd = phyupd_word(t);
    cfg_ctrl = scenario == DUE_REFRESH ? 4'b0111 : 4'b0101;

    step();
    channel_rst_n = 1'b0;
    configured = 1'b0;
    repeat (6) step();
    channel_rst_n = 1'b1;
    released_at = sched_cycle;
    case (scenario)
      CASE_A: detail = {"injection ", cycles(delay), " after the request"};
      IDLE_ALL: detail = "no earlier request";
      ONE_BANK: begin
        detail = $sformatf("PRE of bank %0d, no earlier request", bank);
        if (traffic) detail = $sformatf("PRE of bank %0d, injection %s after a request for bank 1", bank, cycles(delay));
      end
      DUE_REFRESH: detail = $sformatf("t_refi %0d, injection %s after the reset", t_refi, cycles(delay));
      THEN_REFRESH, THEN_MODE: detail = "each injection once the one before has left";
      default: detail = "";
    endcase
    u_channel_check.restart(released_at, $sformatf("%s, t_rp 6, t_rpa %0d, t_mrd %0d, %s", scenario_names[scenario], t_rpa,
                                               t_mrd, detail));
    errors_before = errors;
    requests_sent = 0;
    notices = 0;
    step();
    configured = 1'b1;
    repeat (3) step();

    case (scenario)
      CASE_A: begin
        put_request(1, 11, 3);
        repeat (delay) step();
        put_injection(PrechargeCommand, 0, AllBanks);
        step();
        put_request(2, 22, 7);
      end
      IDLE_ALL: begin
        put_injection(PrechargeCommand, 0, AllBanks);
        step();
        put_request(2, 22, 7);
      end
      ONE_BANK: begin
        if (traffic) begin
          put_request(1, 11, 3);
          repeat (delay) step();
        end
        put_injection(PrechargeCommand, bank, 0);
        step();
        put_request(bank, 33, 7);
        step();
        put_request(3, 44, 9);
      end
      DUE_REFRESH: begin
        repeat (delay) step();
        put_injection(PrechargeCommand, 0, AllBanks);
      end
      THEN_REFRESH, THEN_MODE: begin
        put_injection(PrechargeCommand, 0, AllBanks);
        for (int k = 0; k < 100 && u_channel_check.injected_seen == 0; k++) step();
        if (scenario == THEN_REFRESH) put_injection(RefreshCommand, 0, 0);
        else put_injection(ModeCommand, 1, 14'h004);
        step();
        put_request(2, 22, 7);
      end
      default: ;
    endcase
    step();
    repeat (120) step();

    if (u_channel_check.expected.size() > 0)
      u_channel_check.report(sched_cycle, "end of the trial", $sformatf("%0d injected commands did not leave the partition",
                                                                        u_channel_check.expected.size()));
    if (notices != requests_sent)
      u_channel_check.report(sched_cycle, "end of the trial", $sformatf("%0d issue notices for %0d requests", notices,
                                                                        requests_sent));
    trials_run[scenario]++;
    if (errors > errors_before) trials_failed[scenario]++;
  endtask

  // t_rp 6 with t_rpa 6 to 8 and t_mrd 0 to 2, each scenario over its delays. The scenarios but
  // the REF sweep also run with t_rpa 4 and 5, where an ACT waits for t_rp rather than t_rpa,
  // and with t_mrd 10, where every command waits for t_mrd.
  int mrd_values [4] = '{0, 1, 2, 10};

  task automatic run_channel();
    for (int s = 0; s < Scenarios; s++) begin
      trials_run[s] = 0;
      trials_failed[s] = 0;
    end
    for (int t_rpa = 4; t_rpa <= 8; t_rpa++) begin
      foreach (mrd_values[m]) begin
        int t_mrd;
        t_mrd = mrd_values[m];
        foreach (case_a_delays[k]) channel_trial(CASE_A, t_rpa, t_mrd, case_a_delays[k], 0, 1, 1092);
        channel_trial(IDLE_ALL, t_rpa, t_mrd, 0, 0, 0, 1092);
        for (int bank = 1; bank <= 2; bank++) begin
          foreach (one_bank_delays[k]) channel_trial(ONE_BANK, t_rpa, t_mrd, one_bank_delays[k], bank, 1, 1092);
          channel_trial(ONE_BANK, t_rpa, t_mrd, 0, bank, 0, 1092);
        end
        if (t_rpa >= 6 && t_mrd <= 2)
          for (int t_refi = 24; t_refi <= 48; t_refi++) channel_trial(DUE_REFRESH, t_rpa, t_mrd, 30, 0, 0, t_refi);
        channel_trial(THEN_REFRESH, t_rpa, t_mrd, 0, 0, 0, 1092);
        channel_trial(THEN_MODE, t_rpa, t_mrd, 0, 0, 0, 1092);
      end
    end
    for (int s = 0; s < Scenarios; s++)
      note($sformatf("partition: %s: %0d of %0d trials failed", scenario_names[s], trials_failed[s], trials_run[s]));
  endtask

  // top run, case B

  // writes in back-to-back transfers, which the bench's bus process never drives
  logic [11:0] burst_address [$];
  logic [31:0] burst_data [$];

  task automatic ahb_write_burst();
    wait (u_bench.ahb_completed == u_bench.ahb_issued);
    @(posedge u_bench.fab_clk);
    #1;
    u_bench.ahb_hsel = 1'b1;
    u_bench.ahb_htrans = 2'b10;
    u_bench.ahb_hwrite = 1'b1;
    u_bench.ahb_hsize = 3'd2;
    foreach (burst_address[k]) begin
      u_bench.ahb_haddr = burst_address[k];
      if (k > 0) u_bench.ahb_hwdata = burst_data[k - 1];
      @(posedge u_bench.fab_clk);
      #1;
    end
    u_bench.ahb_hsel = 1'b0;
    u_bench.ahb_htrans = 2'b00;
    u_bench.ahb_hwrite = 1'b0;
    u_bench.ahb_hwdata = burst_data[burst_data.size() - 1];
    @(posedge u_bench.fab_clk);
    foreach (burst_address[k]) register_written(burst_address[k], burst_data[k]);
    burst_address.delete();
    burst_data.delete();
  endtask

  function automatic void describe_top(string what);
    g_top[0].u_check.describe(sched_cycle, what);
    g_top[1].u_check.describe(sched_cycle, what);
    g_top[2].u_check.describe(sched_cycle, what);
    g_top[3].u_check.describe(sched_cycle, what);
  endfunction

  int top_trials;
  int top_failed;
  int top_one_copy;

  // the copy that carries the injection to channel 0, and the one that sets CTRL.enable there
  longint inject_copy;
  longint enable_copy;

  always @(posedge u_bench.sched_clk) begin
    if (u_bench.dut.u_channel0.cfg_inject_valid) inject_copy = sched_cycle;
    if (u_bench.dut.u_channel0.cfg_enable && enable_copy == NEVER) enable_copy = sched_cycle;
  end

  // Rows open in every bank of channel 0, a sched_clk reset alone of 6 fab_clk cycles, requests
  // for other rows of every bank, then TIMING1, INJECT (PRE all, channel 0) and CTRL = 7 in
  // back-to-back transfers, as in the interface specification, Enable and initialization. With
  // leading, a write of TIMING0 goes just ahead of them, so that its copy runs while INJECT and
  // CTRL are written and one copy carries both. Without it, the copy that TIMING1 starts can
  // carry INJECT too.
  task automatic case_b(int value, int t_mrd, bit leading, int trial);
    timing_t t;
    int errors_before;
    logic [31:0] inject_word;
    inject_t e;
    string writes;

    errors_before = errors;
    writes = "three writes";
    if (leading) writes = "TIMING0 written first";
    describe_top($sformatf("case B, t_rp = t_rpa = %0d, t_mrd %0d, %s, trial %0d", value, t_mrd, writes, trial));

    // refresh off while the timing changes
    u_bench.ahb_write(REG_CTRL, CTRL_CKE | CTRL_ENABLE);
    u_bench.wait_config();
    u_bench.wait_sched(40);
    t = timing;
    t.t_rp = value;
    t.t_rpa = value;
    t.t_mrd = t_mrd;
    u_bench.program_timing(t);
    u_bench.wait_config();
    u_bench.wait_sched(40);

    for (int b = 0; b < 8; b++) u_bench.send(0, b, 100 + trial, b, 0);
    u_bench.drain(4000);

    // the reset starts at a different point of the sched_clk cycle in each trial
    @(posedge u_bench.fab_clk);
    #(1.0 + 0.37 * (trial % 19));
    u_bench.sched_reset_begin();
    #60.0;
    u_bench.sched_rst_n = 1'b1;
    for (int c = 0; c < 4; c++) begin
      refresh_start[c] = sched_cycle;
      quiet_until[c] = sched_cycle + 300;
    end
    for (int b = 0; b < 8; b++) u_bench.send(0, b, 200 + trial, b + 8, 0);
    u_bench.wait_config();

    inject_word = {8'd0, 14'h400, 3'd0, 1'b0, 1'b1, 1'b0, 4'b0001};
    e.ras_n = 0;
    e.cas_n = 1;
    e.we_n = 0;
    e.bank = 0;
    e.address = 14'h400;
    inject_expect[0].push_back(e);
    g_top[0].u_check.expect_injection(1'b0, 1'b1, 1'b0, 0, 14'h400);
    inject_copy = NEVER;
    enable_copy = NEVER;
    if (leading) begin
      burst_address.push_back(REG_TIMING0);
      burst_data.push_back(timing0_word(t));
    end
    burst_address.push_back(REG_TIMING1);
    burst_data.push_back(timing1_word(t));
    burst_address.push_back(REG_INJECT);
    burst_data.push_back(inject_word);
    burst_address.push_back(REG_CTRL);
    burst_data.push_back(32'h7);
    ahb_write_burst();
    u_bench.drain(4000);
    u_bench.wait_sched(40);

    if (g_top[0].u_check.expected.size() > 0)
      g_top[0].u_check.report(sched_cycle, "end of the trial", "the injected PRE all did not leave channel 0");
    inject_expect[0].delete();
    if (inject_copy != NEVER && inject_copy == enable_copy) top_one_copy++;
    top_trials++;
    if (errors > errors_before) top_failed++;
  endtask

  task automatic run_top();
    timing_t t;
    t = reset_timing();
    t.t_rp = 8;
    t.t_rpa = 8;
    describe_top("bring-up");
    u_bench.bring_up(t, 0, 0);
    for (int c = 0; c < 4; c++) calm[c] = 0;
    top_trials = 0;
    top_failed = 0;
    top_one_copy = 0;
    for (int value = 8; value <= 15; value++)
      for (int t_mrd = 0; t_mrd <= 2; t_mrd++)
        for (int leading = 0; leading < 2; leading++)
          case_b(value, t_mrd, leading, top_trials);
    note($sformatf("top: case B: %0d of %0d trials failed", top_failed, top_trials));
    note($sformatf("top: case B: INJECT and CTRL carried by one copy in %0d of %0d trials", top_one_copy, top_trials));
  endtask

  // runs
  string run;

  initial begin
    if (!$value$plusargs("run=%s", run)) run = "";
    wait (u_bench.started);
    if (run == "channel") begin
      run_channel();
      u_bench.finish_run(run);
    end else if (run == "top") begin
      run_top();
      u_bench.finish_run(run);
    end else begin
      fail($sformatf("unknown run '%s'", run));
      u_bench.finish_run(run);
    end
  end

endmodule
