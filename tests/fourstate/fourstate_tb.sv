`timescale 1ns / 1ps

module fourstate_tb;

  localparam real SchedPeriod = 7.142;
  localparam real FabPeriod   = 10.0;
  localparam real ScanPeriod  = 40.0;

  // Both resets are held for 8 fab_clk cycles (11 sched_clk cycles), twice the minimum, and
  // released off every clock edge. The idle run covers one refresh interval at the reset value
  // of t_refi (1092 cycles), in which no command may leave while CTRL.refresh_en is still 0.
  // Software then sets it with a shorter t_refi, and a REF passes through every channel's
  // command path at that interval.
  localparam real ResetLength  = 83.0;
  localparam int  ActedCycles  = 2;
  localparam int  RunCycles    = 1200;
  localparam int  Interval     = 200;
  localparam int  EnableCycles = 4 * Interval + 60;

  // output groups
  localparam int Groups     = 11;
  localparam int IssueGroup = 4;
  localparam int FaultGroup = 5;
  localparam int AxiGroup   = 6;
  localparam int AhbGroup   = 7;
  localparam int DfiData    = 8;
  localparam int IssueData  = 9;
  localparam int AhbData    = 10;

  // clocks, resets and test pins
  logic        sched_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        sched_rst_n;
  logic        fab_rst_n;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire  [19:0] scan_out;

  // axi, idle
  logic        axi_arvalid = 1'b0;
  logic [31:0] axi_araddr = '0;
  logic [5:0]  axi_arid = '0;
  logic [3:0]  axi_arqos = '0;
  logic        axi_awvalid = 1'b0;
  logic [31:0] axi_awaddr = '0;
  logic [5:0]  axi_awid = '0;
  logic [3:0]  axi_awqos = '0;
  wire         axi_arready;
  wire         axi_awready;

  // ahb, idle
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;

  // dfi, by channel; the PHYs report initialization done and request no update
  logic [3:0]       init_complete = 4'hf;
  logic [3:0]       phyupd_req = 4'h0;
  wire  [3:0][13:0] address_p0;
  wire  [3:0][13:0] address_p1;
  wire  [3:0][2:0]  bank_p0;
  wire  [3:0][2:0]  bank_p1;
  wire  [3:0]       ras_n_p0;
  wire  [3:0]       ras_n_p1;
  wire  [3:0]       cas_n_p0;
  wire  [3:0]       cas_n_p1;
  wire  [3:0]       we_n_p0;
  wire  [3:0]       we_n_p1;
  wire  [3:0]       cs_n_p0;
  wire  [3:0]       cs_n_p1;
  wire  [3:0]       cke_p0;
  wire  [3:0]       cke_p1;
  wire  [3:0]       odt_p0;
  wire  [3:0]       odt_p1;
  wire  [3:0]       phyupd_ack;

  // notices and faults
  wire  [3:0]      issue_valid;
  wire  [3:0]      issue_write;
  wire  [3:0]      issue_flush;
  wire  [3:0][5:0] issue_id;
  wire  [3:0][2:0] issue_bank;
  wire  [3:0]      issue_override;
  wire  [3:0]      fault_channel;
  wire  [3:0]      fault_recovery;
  wire  [3:0]      fault_frozen;

  sched_top dut (
    .sched_clk         (sched_clk),
    .fab_clk           (fab_clk),
    .scan_clk          (scan_clk),
    .sched_rst_n       (sched_rst_n),
    .fab_rst_n         (fab_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_arid          (axi_arid),
    .axi_arqos         (axi_arqos),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_awid          (axi_awid),
    .axi_awqos         (axi_awqos),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .dfi0_address_p0   (address_p0[0]),
    .dfi0_address_p1   (address_p1[0]),
    .dfi0_bank_p0      (bank_p0[0]),
    .dfi0_bank_p1      (bank_p1[0]),
    .dfi0_ras_n_p0     (ras_n_p0[0]),
    .dfi0_ras_n_p1     (ras_n_p1[0]),
    .dfi0_cas_n_p0     (cas_n_p0[0]),
    .dfi0_cas_n_p1     (cas_n_p1[0]),
    .dfi0_we_n_p0      (we_n_p0[0]),
    .dfi0_we_n_p1      (we_n_p1[0]),
    .dfi0_cs_n_p0      (cs_n_p0[0]),
    .dfi0_cs_n_p1      (cs_n_p1[0]),
    .dfi0_cke_p0       (cke_p0[0]),
    .dfi0_cke_p1       (cke_p1[0]),
    .dfi0_odt_p0       (odt_p0[0]),
    .dfi0_odt_p1       (odt_p1[0]),
    .dfi0_phyupd_ack   (phyupd_ack[0]),
    .dfi0_init_complete(init_complete[0]),
    .dfi0_phyupd_req   (phyupd_req[0]),
    .dfi1_address_p0   (address_p0[1]),
    .dfi1_address_p1   (address_p1[1]),
    .dfi1_bank_p0      (bank_p0[1]),
    .dfi1_bank_p1      (bank_p1[1]),
    .dfi1_ras_n_p0     (ras_n_p0[1]),
    .dfi1_ras_n_p1     (ras_n_p1[1]),
    .dfi1_cas_n_p0     (cas_n_p0[1]),
    .dfi1_cas_n_p1     (cas_n_p1[1]),
    .dfi1_we_n_p0      (we_n_p0[1]),
    .dfi1_we_n_p1      (we_n_p1[1]),
    .dfi1_cs_n_p0      (cs_n_p0[1]),
    .dfi1_cs_n_p1      (cs_n_p1[1]),
    .dfi1_cke_p0       (cke_p0[1]),
    .dfi1_cke_p1       (cke_p1[1]),
    .dfi1_odt_p0       (odt_p0[1]),
    .dfi1_odt_p1       (odt_p1[1]),
    .dfi1_phyupd_ack   (phyupd_ack[1]),
    .dfi1_init_complete(init_complete[1]),
    .dfi1_phyupd_req   (phyupd_req[1]),
    .dfi2_address_p0   (address_p0[2]),
    .dfi2_address_p1   (address_p1[2]),
    .dfi2_bank_p0      (bank_p0[2]),
    .dfi2_bank_p1      (bank_p1[2]),
    .dfi2_ras_n_p0     (ras_n_p0[2]),
    .dfi2_ras_n_p1     (ras_n_p1[2]),
    .dfi2_cas_n_p0     (cas_n_p0[2]),
    .dfi2_cas_n_p1     (cas_n_p1[2]),
    .dfi2_we_n_p0      (we_n_p0[2]),
    .dfi2_we_n_p1      (we_n_p1[2]),
    .dfi2_cs_n_p0      (cs_n_p0[2]),
    .dfi2_cs_n_p1      (cs_n_p1[2]),
    .dfi2_cke_p0       (cke_p0[2]),
    .dfi2_cke_p1       (cke_p1[2]),
    .dfi2_odt_p0       (odt_p0[2]),
    .dfi2_odt_p1       (odt_p1[2]),
    .dfi2_phyupd_ack   (phyupd_ack[2]),
    .dfi2_init_complete(init_complete[2]),
    .dfi2_phyupd_req   (phyupd_req[2]),
    .dfi3_address_p0   (address_p0[3]),
    .dfi3_address_p1   (address_p1[3]),
    .dfi3_bank_p0      (bank_p0[3]),
    .dfi3_bank_p1      (bank_p1[3]),
    .dfi3_ras_n_p0     (ras_n_p0[3]),
    .dfi3_ras_n_p1     (ras_n_p1[3]),
    .dfi3_cas_n_p0     (cas_n_p0[3]),
    .dfi3_cas_n_p1     (cas_n_p1[3]),
    .dfi3_we_n_p0      (we_n_p0[3]),
    .dfi3_we_n_p1      (we_n_p1[3]),
    .dfi3_cs_n_p0      (cs_n_p0[3]),
    .dfi3_cs_n_p1      (cs_n_p1[3]),
    .dfi3_cke_p0       (cke_p0[3]),
    .dfi3_cke_p1       (cke_p1[3]),
    .dfi3_odt_p0       (odt_p0[3]),
    .dfi3_odt_p1       (odt_p1[3]),
    .dfi3_phyupd_ack   (phyupd_ack[3]),
    .dfi3_init_complete(init_complete[3]),
    .dfi3_phyupd_req   (phyupd_req[3]),
    .issue0_valid      (issue_valid[0]),
    .issue0_write      (issue_write[0]),
    .issue0_id         (issue_id[0]),
    .issue0_flush      (issue_flush[0]),
    .issue0_bank       (issue_bank[0]),
    .issue0_override   (issue_override[0]),
    .issue1_valid      (issue_valid[1]),
    .issue1_write      (issue_write[1]),
    .issue1_id         (issue_id[1]),
    .issue1_flush      (issue_flush[1]),
    .issue1_bank       (issue_bank[1]),
    .issue1_override   (issue_override[1]),
    .issue2_valid      (issue_valid[2]),
    .issue2_write      (issue_write[2]),
    .issue2_id         (issue_id[2]),
    .issue2_flush      (issue_flush[2]),
    .issue2_bank       (issue_bank[2]),
    .issue2_override   (issue_override[2]),
    .issue3_valid      (issue_valid[3]),
    .issue3_write      (issue_write[3]),
    .issue3_id         (issue_id[3]),
    .issue3_flush      (issue_flush[3]),
    .issue3_bank       (issue_bank[3]),
    .issue3_override   (issue_override[3]),
    .fault_channel     (fault_channel),
    .fault_recovery    (fault_recovery),
    .fault_frozen      (fault_frozen)
  );

`ifdef RESET_STATE
  // The voted lanes of the ECO's retiming units from the resets' assertion on, for the check
  // that each lane flop resets asynchronously (tests/fourstate/lane_reset.py).
  initial begin
    $dumpfile(`RESET_STATE);
    $dumpvars(0, dut.u_dfi_retime0, dut.u_dfi_retime1, dut.u_dfi_retime2, dut.u_dfi_retime3,
              dut.u_notice_retime0, dut.u_notice_retime1, dut.u_notice_retime2, dut.u_notice_retime3);
  end
`endif

  // clocks
  always #(SchedPeriod / 2) sched_clk = ~sched_clk;
  always #(FabPeriod / 2) fab_clk = ~fab_clk;
  always #(ScanPeriod / 2) scan_clk = ~scan_clk;

  int sched_cycle = 0;
  int fab_cycle = 0;

  always @(posedge sched_clk) sched_cycle <= sched_cycle + 1;
  always @(posedge fab_clk) fab_cycle <= fab_cycle + 1;

  // results by group
  string    group_name [Groups];
  int       group_outputs [Groups];
  int       group_samples [Groups];
  int       group_unknown [Groups];
  string    first_output [Groups];
  string    first_value [Groups];
  realtime  first_time [Groups];
  int       first_sched_cycle [Groups];
  int       first_fab_cycle [Groups];
  realtime  last_time [Groups];
  logic     judging = 1'b0;
  logic     released = 1'b0;
  realtime  judge_start;
  int       release_cycle;
  int       commands [4];
  int       early_commands [4];
  int       other_commands [4];
  int       refreshes [4];
  int       bad_intervals [4];
  int       first_refresh [4];
  int       last_refresh [4];
  logic     refresh_enabled = 1'b0;
  int       enable_cycle;
  int       fault_samples = 0;

  initial begin
    for (int c = 0; c < 4; c++) begin
      group_name[c] = $sformatf("dfi%0d control", c);
    end
    group_name[IssueGroup] = "issue control";
    group_name[FaultGroup] = "fault";
    group_name[AxiGroup]   = "axi ready";
    group_name[AhbGroup]   = "ahb response";
    group_name[DfiData]    = "dfi address and bank (data)";
    group_name[IssueData]  = "issue id (data)";
    group_name[AhbData]    = "ahb read data (data)";
  end

  // X, or Z from an undriven port, in any bit
  task automatic judge(input int group, input string name, input logic [31:0] value, input int width);
    if (group_samples[group] == 0) begin
      group_outputs[group]++;
      $display("judged %s", name);
    end
    if ((^value) === 1'bx) begin
      if (group_unknown[group] == 0) begin
        first_output[group]      = name;
        first_value[group]       = "";
        for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
          first_value[group] = {first_value[group], $sformatf("%b", value[bit_index])};
        end
        first_time[group]        = $realtime;
        first_sched_cycle[group] = sched_cycle;
        first_fab_cycle[group]   = fab_cycle;
      end
      group_unknown[group]++;
      last_time[group] = $realtime;
    end
  endtask

  task automatic count_sample(input int first, input int last);
    for (int group = first; group <= last; group++) begin
      group_samples[group]++;
    end
  endtask

  // Each domain's outputs are sampled at its own falling edge, halfway between the edges that
  // move them.
  always @(negedge sched_clk) begin
    if (judging) begin
      for (int c = 0; c < 4; c++) begin
        judge(c, $sformatf("dfi%0d_cs_n_p0", c), cs_n_p0[c], 1);
        judge(c, $sformatf("dfi%0d_cs_n_p1", c), cs_n_p1[c], 1);
        judge(c, $sformatf("dfi%0d_ras_n_p0", c), ras_n_p0[c], 1);
        judge(c, $sformatf("dfi%0d_ras_n_p1", c), ras_n_p1[c], 1);
        judge(c, $sformatf("dfi%0d_cas_n_p0", c), cas_n_p0[c], 1);
        judge(c, $sformatf("dfi%0d_cas_n_p1", c), cas_n_p1[c], 1);
        judge(c, $sformatf("dfi%0d_we_n_p0", c), we_n_p0[c], 1);
        judge(c, $sformatf("dfi%0d_we_n_p1", c), we_n_p1[c], 1);
        judge(c, $sformatf("dfi%0d_cke_p0", c), cke_p0[c], 1);
        judge(c, $sformatf("dfi%0d_cke_p1", c), cke_p1[c], 1);
        judge(c, $sformatf("dfi%0d_odt_p0", c), odt_p0[c], 1);
        judge(c, $sformatf("dfi%0d_odt_p1", c), odt_p1[c], 1);
        judge(c, $sformatf("dfi%0d_phyupd_ack", c), phyupd_ack[c], 1);
        judge(IssueGroup, $sformatf("issue%0d_valid", c), issue_valid[c], 1);
        judge(IssueGroup, $sformatf("issue%0d_write", c), issue_write[c], 1);
        judge(IssueGroup, $sformatf("issue%0d_flush", c), issue_flush[c], 1);
        judge(IssueGroup, $sformatf("issue%0d_override", c), issue_override[c], 1);
        judge(FaultGroup, $sformatf("fault_channel[%0d]", c), fault_channel[c], 1);
        judge(FaultGroup, $sformatf("fault_recovery[%0d]", c), fault_recovery[c], 1);
        judge(FaultGroup, $sformatf("fault_frozen[%0d]", c), fault_frozen[c], 1);
        judge(DfiData, $sformatf("dfi%0d_address_p0", c), address_p0[c], 14);
        judge(DfiData, $sformatf("dfi%0d_address_p1", c), address_p1[c], 14);
        judge(DfiData, $sformatf("dfi%0d_bank_p0", c), bank_p0[c], 3);
        judge(DfiData, $sformatf("dfi%0d_bank_p1", c), bank_p1[c], 3);
        judge(IssueData, $sformatf("issue%0d_id", c), issue_id[c], 6);
        judge(IssueData, $sformatf("issue%0d_bank", c), issue_bank[c], 3);
      end
      for (int c = 0; c < 4; c++) begin
        if (released && cs_n_p0[c] === 1'b0) begin
          commands[c]++;
          $display("command dfi%0d cycle %0d ras_n %b cas_n %b we_n %b bank %0d address %h", c,
                   sched_cycle - release_cycle, ras_n_p0[c], cas_n_p0[c], we_n_p0[c], bank_p0[c], address_p0[c]);
          if (!refresh_enabled) begin
            early_commands[c]++;
          end else if ({ras_n_p0[c], cas_n_p0[c], we_n_p0[c]} !== 3'b001) begin
            other_commands[c]++;
          end else begin
            if (refreshes[c] > 0 && sched_cycle - last_refresh[c] != Interval) bad_intervals[c]++;
            if (refreshes[c] == 0) first_refresh[c] = sched_cycle - enable_cycle;
            refreshes[c]++;
            last_refresh[c] = sched_cycle;
          end
        end
      end
      if ((|fault_channel) === 1'b1 || (|fault_recovery) === 1'b1 || (|fault_frozen) === 1'b1) begin
        fault_samples++;
      end
      count_sample(0, FaultGroup);
      count_sample(DfiData, IssueData);
    end
  end

  always @(negedge fab_clk) begin
    if (judging) begin
      judge(AxiGroup, "axi_arready", axi_arready, 1);
      judge(AxiGroup, "axi_awready", axi_awready, 1);
      judge(AhbGroup, "ahb_hreadyout", ahb_hreadyout, 1);
      judge(AhbGroup, "ahb_hresp", ahb_hresp, 1);
      judge(AhbData, "ahb_hrdata", ahb_hrdata, 32);
      count_sample(AxiGroup, AhbGroup);
      count_sample(AhbData, AhbData);
    end
  end

  // reset, release and idle run
  initial begin
    sched_rst_n = 1'b0;
    fab_rst_n   = 1'b0;

    repeat (ActedCycles) @(posedge sched_clk);
    repeat (ActedCycles) @(posedge fab_clk);
`ifdef SCHED_RESET_EDGES
    repeat (`SCHED_RESET_EDGES) @(posedge sched_clk);
`endif
    judging     = 1'b1;
    judge_start = $realtime;

    #(ResetLength - $realtime);
    sched_rst_n   = 1'b1;
    fab_rst_n     = 1'b1;
    released      = 1'b1;
    release_cycle = sched_cycle;

    repeat (RunCycles) @(posedge sched_clk);

    // software enables refresh with a shorter interval, the copy arrives a few cycles later
    ahb_write(12'h00C, Interval);
    ahb_write(12'h000, 32'h6);
    refresh_enabled = 1'b1;
    enable_cycle    = sched_cycle;
    repeat (EnableCycles) @(posedge sched_clk);
    @(negedge sched_clk);
    @(negedge fab_clk);
    judging = 1'b0;
    report();
    $finish;
  end

  // one write with no wait state: address phase, then data phase
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge fab_clk);
    #1;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr  = address;
    @(posedge fab_clk);
    #1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    @(posedge fab_clk);
    #1;
  endtask

  task automatic report();
    int failed = 0;
    string when;

    for (int group = 0; group < Groups; group++) begin
      if (group_samples[group] == 0) begin
        $display("FAIL %s: never sampled", group_name[group]);
        failed++;
      end else if (group_unknown[group] == 0) begin
        $display("PASS %s: %0d outputs known in %0d samples from %.1f ns to %.1f ns", group_name[group],
                 group_outputs[group], group_samples[group], judge_start, $realtime);
      end else begin
        when = first_time[group] < ResetLength ? "in reset" : "after release";
        $display("FAIL %s: %s = %s at %.3f ns (sched_clk cycle %0d, fab_clk cycle %0d, %s), unknown in %0d output samples, the last at %.3f ns",
                 group_name[group], first_output[group], first_value[group], first_time[group],
                 first_sched_cycle[group], first_fab_cycle[group], when, group_unknown[group], last_time[group]);
        failed++;
      end
    end

    // The AXI ready outputs rise only when both domains have left reset and the ingress
    // handshake has ended, which shows that the run went past the reset. An idle run raises
    // no fault flag.
    if (axi_arready !== 1'b1 || axi_awready !== 1'b1) begin
      $display("FAIL run: AXI ready is %b%b at the end, so the block did not leave reset", axi_arready, axi_awready);
      failed++;
    end else if (fault_samples != 0) begin
      $display("FAIL run: a fault flag was 1 in %0d samples of an idle run", fault_samples);
      failed++;
    end else begin
      $display("PASS run: reset released at %.1f ns (sched_clk cycle %0d), %0d sched_clk cycles after it, AXI ready high at the end, no fault flag, DFI commands %0d %0d %0d %0d",
               ResetLength, release_cycle, sched_cycle - release_cycle, commands[0], commands[1], commands[2], commands[3]);
    end

    // no command before software sets CTRL.refresh_en, then REFs alone at t_refi
    for (int c = 0; c < 4; c++) begin
      if (early_commands[c] != 0) begin
        $display("FAIL refresh: dfi%0d issued %0d commands after the reset with CTRL.refresh_en at 0", c, early_commands[c]);
        failed++;
      end else if (other_commands[c] != 0 || refreshes[c] < 4 || bad_intervals[c] != 0 ||
                   first_refresh[c] < Interval || first_refresh[c] > Interval + 30) begin
        $display("FAIL refresh: dfi%0d after the enable: %0d REFs, the first %0d cycles after the write, %0d intervals other than %0d, %0d other commands",
                 c, refreshes[c], first_refresh[c], bad_intervals[c], Interval, other_commands[c]);
        failed++;
      end else begin
        $display("PASS refresh: dfi%0d no command in %0d cycles after the reset, then %0d REFs %0d cycles apart, the first %0d cycles after the write",
                 c, RunCycles, refreshes[c], Interval, first_refresh[c]);
      end
    end

    if (failed == 0) begin
      $display("FOURSTATE PASS: %0d groups, every judged output known from %.1f ns", Groups + 5, judge_start);
    end else begin
      $display("FOURSTATE FAIL: %0d of %0d groups failed", failed, Groups + 5);
    end
  endtask

endmodule
