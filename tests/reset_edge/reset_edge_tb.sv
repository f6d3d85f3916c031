`timescale 1ns / 1ps

module reset_edge_tb;
  import sched_tb_pkg::*;

  localparam real SchedPeriod = 7.142;
  localparam int  Offsets     = 16;
  localparam int  Kinds       = 4;
  localparam int  Printed     = 40;

  // trial kinds: what stands at the ports when the reset pin falls
  localparam int BusyNotice = 0;
  localparam int WriteOdt   = 1;
  localparam int PhyUpdate  = 2;
  localparam int ThreeBusy  = 3;

  // the sched_clk edge after the fab_clk edge that takes the reset, counted from 1, from which the
  // ports must be idle
  int idle_edge;

  // clocks, resets and test pins
  logic        sched_clk = 0;
  logic        fab_clk = 0;
  logic        scan_clk = 0;
  logic        sched_rst_n = 0;
  logic        fab_rst_n = 0;
  logic [19:0] scan_in = '0;
  wire  [19:0] scan_out;

  // axi
  wire         axi_arvalid;
  wire         axi_arready;
  wire  [31:0] axi_araddr;
  wire  [5:0]  axi_arid;
  wire  [3:0]  axi_arqos;
  wire         axi_awvalid;
  wire         axi_awready;
  wire  [31:0] axi_awaddr;
  wire  [5:0]  axi_awid;
  wire  [3:0]  axi_awqos;

  // ahb
  logic        ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 0;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;

  // dfi, notices and faults
  wire  [13:0] dfi_address_p0 [4];
  wire  [13:0] dfi_address_p1 [4];
  wire  [2:0]  dfi_bank_p0 [4];
  wire  [2:0]  dfi_bank_p1 [4];
  wire         dfi_ras_n_p0 [4];
  wire         dfi_cas_n_p0 [4];
  wire         dfi_we_n_p0 [4];
  wire         dfi_cs_n_p0 [4];
  wire         dfi_cke_p0 [4];
  wire         dfi_odt_p0 [4];
  wire         dfi_ras_n_p1 [4];
  wire         dfi_cas_n_p1 [4];
  wire         dfi_we_n_p1 [4];
  wire         dfi_cs_n_p1 [4];
  wire         dfi_cke_p1 [4];
  wire         dfi_odt_p1 [4];
  wire         dfi_phyupd_ack [4];
  wire         dfi_init_complete [4];
  wire         dfi_phyupd_req [4];
  wire         issue_valid [4];
  wire         issue_write [4];
  wire  [5:0]  issue_id [4];
  wire         issue_flush [4];
  wire  [2:0]  issue_bank [4];
  wire         issue_override [4];
  wire  [3:0]  fault_channel;
  wire  [3:0]  fault_recovery;
  wire  [3:0]  fault_frozen;

  sched_top dut (
    .sched_clk         (sched_clk),
    .fab_clk           (fab_clk),
    .scan_clk          (scan_clk),
    .sched_rst_n       (sched_rst_n),
    .fab_rst_n         (fab_rst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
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
    .ahb_hsize         (3'd2),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (1'b1),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .dfi0_address_p0   (dfi_address_p0[0]),
    .dfi0_bank_p0      (dfi_bank_p0[0]),
    .dfi0_ras_n_p0     (dfi_ras_n_p0[0]),
    .dfi0_cas_n_p0     (dfi_cas_n_p0[0]),
    .dfi0_we_n_p0      (dfi_we_n_p0[0]),
    .dfi0_cs_n_p0      (dfi_cs_n_p0[0]),
    .dfi0_cke_p0       (dfi_cke_p0[0]),
    .dfi0_odt_p0       (dfi_odt_p0[0]),
    .dfi0_address_p1   (dfi_address_p1[0]),
    .dfi0_bank_p1      (dfi_bank_p1[0]),
    .dfi0_ras_n_p1     (dfi_ras_n_p1[0]),
    .dfi0_cas_n_p1     (dfi_cas_n_p1[0]),
    .dfi0_we_n_p1      (dfi_we_n_p1[0]),
    .dfi0_cs_n_p1      (dfi_cs_n_p1[0]),
    .dfi0_cke_p1       (dfi_cke_p1[0]),
    .dfi0_odt_p1       (dfi_odt_p1[0]),
    .dfi0_phyupd_ack   (dfi_phyupd_ack[0]),
    .dfi0_init_complete(dfi_init_complete[0]),
    .dfi0_phyupd_req   (dfi_phyupd_req[0]),
    .dfi1_address_p0   (dfi_address_p0[1]),
    .dfi1_bank_p0      (dfi_bank_p0[1]),
    .dfi1_ras_n_p0     (dfi_ras_n_p0[1]),
    .dfi1_cas_n_p0     (dfi_cas_n_p0[1]),
    .dfi1_we_n_p0      (dfi_we_n_p0[1]),
    .dfi1_cs_n_p0      (dfi_cs_n_p0[1]),
    .dfi1_cke_p0       (dfi_cke_p0[1]),
    .dfi1_odt_p0       (dfi_odt_p0[1]),
    .dfi1_address_p1   (dfi_address_p1[1]),
    .dfi1_bank_p1      (dfi_bank_p1[1]),
    .dfi1_ras_n_p1     (dfi_ras_n_p1[1]),
    .dfi1_cas_n_p1     (dfi_cas_n_p1[1]),
    .dfi1_we_n_p1      (dfi_we_n_p1[1]),
    .dfi1_cs_n_p1      (dfi_cs_n_p1[1]),
    .dfi1_cke_p1       (dfi_cke_p1[1]),
    .dfi1_odt_p1       (dfi_odt_p1[1]),
    .dfi1_phyupd_ack   (dfi_phyupd_ack[1]),
    .dfi1_init_complete(dfi_init_complete[1]),
    .dfi1_phyupd_req   (dfi_phyupd_req[1]),
    .dfi2_address_p0   (dfi_address_p0[2]),
    .dfi2_bank_p0      (dfi_bank_p0[2]),
    .dfi2_ras_n_p0     (dfi_ras_n_p0[2]),
    .dfi2_cas_n_p0     (dfi_cas_n_p0[2]),
    .dfi2_we_n_p0      (dfi_we_n_p0[2]),
    .dfi2_cs_n_p0      (dfi_cs_n_p0[2]),
    .dfi2_cke_p0       (dfi_cke_p0[2]),
    .dfi2_odt_p0       (dfi_odt_p0[2]),
    .dfi2_address_p1   (dfi_address_p1[2]),
    .dfi2_bank_p1      (dfi_bank_p1[2]),
    .dfi2_ras_n_p1     (dfi_ras_n_p1[2]),
    .dfi2_cas_n_p1     (dfi_cas_n_p1[2]),
    .dfi2_we_n_p1      (dfi_we_n_p1[2]),
    .dfi2_cs_n_p1      (dfi_cs_n_p1[2]),
    .dfi2_cke_p1       (dfi_cke_p1[2]),
    .dfi2_odt_p1       (dfi_odt_p1[2]),
    .dfi2_phyupd_ack   (dfi_phyupd_ack[2]),
    .dfi2_init_complete(dfi_init_complete[2]),
    .dfi2_phyupd_req   (dfi_phyupd_req[2]),
    .dfi3_address_p0   (dfi_address_p0[3]),
    .dfi3_bank_p0      (dfi_bank_p0[3]),
    .dfi3_ras_n_p0     (dfi_ras_n_p0[3]),
    .dfi3_cas_n_p0     (dfi_cas_n_p0[3]),
    .dfi3_we_n_p0      (dfi_we_n_p0[3]),
    .dfi3_cs_n_p0      (dfi_cs_n_p0[3]),
    .dfi3_cke_p0       (dfi_cke_p0[3]),
    .dfi3_odt_p0       (dfi_odt_p0[3]),
    .dfi3_address_p1   (dfi_address_p1[3]),
    .dfi3_bank_p1      (dfi_bank_p1[3]),
    .dfi3_ras_n_p1     (dfi_ras_n_p1[3]),
    .dfi3_cas_n_p1     (dfi_cas_n_p1[3]),
    .dfi3_we_n_p1      (dfi_we_n_p1[3]),
    .dfi3_cs_n_p1      (dfi_cs_n_p1[3]),
    .dfi3_cke_p1       (dfi_cke_p1[3]),
    .dfi3_odt_p1       (dfi_odt_p1[3]),
    .dfi3_phyupd_ack   (dfi_phyupd_ack[3]),
    .dfi3_init_complete(dfi_init_complete[3]),
    .dfi3_phyupd_req   (dfi_phyupd_req[3]),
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

  axi_master u_ar_master (
    .clk        (fab_clk),
    .rst_n      (fab_rst_n),
    .sched_rst_n(sched_rst_n),
    .port       (1'b0),
    .valid      (axi_arvalid),
    .address    (axi_araddr),
    .id         (axi_arid),
    .qos        (axi_arqos),
    .ready      (axi_arready)
  );

  axi_master u_aw_master (
    .clk        (fab_clk),
    .rst_n      (fab_rst_n),
    .sched_rst_n(sched_rst_n),
    .port       (1'b1),
    .valid      (axi_awvalid),
    .address    (axi_awaddr),
    .id         (axi_awid),
    .qos        (axi_awqos),
    .ready      (axi_awready)
  );

  for (genvar c = 0; c < 4; c++) begin : g_phy
    phy_model u_phy (
      .clk          (sched_clk),
      .channel      (2'(c)),
      .init_complete(dfi_init_complete[c]),
      .phyupd_req   (dfi_phyupd_req[c]),
      .phyupd_ack   (dfi_phyupd_ack[c])
    );
  end

  // clocks and cycle counters; the odd offset keeps fab_clk edges off sched_clk edges
  initial begin
    fork
      forever #(SchedPeriod / 2.0) sched_clk = ~sched_clk;
      begin
        #1.301;
        forever #5.0 fab_clk = ~fab_clk;
      end
    join_none
  end

  realtime last_edge = 0.0;
  always @(posedge sched_clk) begin
    last_edge = $realtime;
    sched_edges++;
  end
  always @(negedge sched_clk) sched_cycle++;
  always @(negedge fab_clk) fab_cycle++;

  // output ports, as fields of one vector per channel

  localparam int DfiFields   = 17;
  localparam int IssueFields = 6;

  function automatic string dfi_field(int index);
    case (index)
      0: return "address_p0";
      1: return "address_p1";
      2: return "bank_p0";
      3: return "bank_p1";
      4: return "ras_n_p0";
      5: return "ras_n_p1";
      6: return "cas_n_p0";
      7: return "cas_n_p1";
      8: return "we_n_p0";
      9: return "we_n_p1";
      10: return "cs_n_p0";
      11: return "cs_n_p1";
      12: return "cke_p0";
      13: return "cke_p1";
      14: return "odt_p0";
      15: return "odt_p1";
      default: return "phyupd_ack";
    endcase
  endfunction

  function automatic int dfi_width(int index);
    if (index < 2) return 14;
    if (index < 4) return 3;
    return 1;
  endfunction

  function automatic string issue_field(int index);
    case (index)
      0: return "valid";
      1: return "write";
      2: return "id";
      3: return "flush";
      4: return "bank";
      default: return "override";
    endcase
  endfunction

  function automatic int issue_width(int index);
    if (index == 2) return 6;
    if (index == 4) return 3;
    return 1;
  endfunction

  // a change of an output at any time other than a sched_clk rising edge

  bit      watching = 0;
  realtime reset_fall = 0.0;
  int      trial = -1;
  int      between_edges = 0;
  int      trial_between [64];
  int      printed = 0;
  bit      port_printed [string];

  function automatic void between_edge_change(string port, realtime at);
    between_edges++;
    if (trial >= 0) trial_between[trial]++;
    if (printed < Printed || !port_printed.exists(port)) begin
      printed++;
      port_printed[port] = 1;
      $display("BENCH FAIL %s changed at %0.3f ns between clock edges (last sched_clk edge %0.3f ns, sched_rst_n fell at %0.3f ns, trial %0d)",
               port, at, last_edge, reset_fall, trial);
    end
  endfunction

  // the field list runs from the most significant bits down
  function automatic void port_change(string prefix, logic [46:0] previous, logic [46:0] current, bit dfi);
    int top;
    int width;
    logic [46:0] difference;
    if (!watching || $realtime == last_edge) return;
    difference = previous ^ current;
    top = dfi ? 47 : 13;
    for (int f = 0; f < (dfi ? DfiFields : IssueFields); f++) begin
      width = dfi ? dfi_width(f) : issue_width(f);
      if (((difference >> (top - width)) & ((47'd1 << width) - 1)) != 0)
        between_edge_change({prefix, dfi ? dfi_field(f) : issue_field(f)}, $realtime);
      top -= width;
    end
  endfunction

  wire [46:0] dfi_port [4];
  wire [12:0] issue_port [4];

  for (genvar c = 0; c < 4; c++) begin : g_watch
    logic [46:0] dfi_previous;
    logic [12:0] issue_previous;

    assign dfi_port[c] = {dfi_address_p0[c], dfi_address_p1[c], dfi_bank_p0[c], dfi_bank_p1[c], dfi_ras_n_p0[c],
                          dfi_ras_n_p1[c], dfi_cas_n_p0[c], dfi_cas_n_p1[c], dfi_we_n_p0[c], dfi_we_n_p1[c],
                          dfi_cs_n_p0[c], dfi_cs_n_p1[c], dfi_cke_p0[c], dfi_cke_p1[c], dfi_odt_p0[c], dfi_odt_p1[c],
                          dfi_phyupd_ack[c]};
    assign issue_port[c] = {issue_valid[c], issue_write[c], issue_id[c], issue_flush[c], issue_bank[c],
                            issue_override[c]};

    initial begin
      dfi_previous = dfi_port[c];
      issue_previous = issue_port[c];
    end

    always @(dfi_port[c]) begin
      port_change($sformatf("dfi%0d_", c), 47'(dfi_previous), 47'(dfi_port[c]), 1);
      dfi_previous = dfi_port[c];
    end

    always @(issue_port[c]) begin
      port_change($sformatf("issue%0d_", c), 47'(issue_previous), 47'(issue_port[c]), 0);
      issue_previous = issue_port[c];
    end
  end

  // Bad inputs of the bench: +break=late shows the idle check the ports three edges late, as a
  // design whose reset reaches them late would, +break=quiet leaves the traffic off after the
  // last trial, and +break=noupdate requests no PHY update for the trials that need one.
  string break_name;
  bit    break_late;
  bit    break_quiet;
  bit    break_noupdate;
  logic [46:0] dfi_late [4][3];
  logic [12:0] issue_late [4][3];

  initial begin
    if (!$value$plusargs("break=%s", break_name)) break_name = "";
    break_late = break_name == "late";
    break_quiet = break_name == "quiet";
    break_noupdate = break_name == "noupdate";
    if (break_name != "" && !break_late && !break_quiet && !break_noupdate)
      fail($sformatf("unknown break %s", break_name));
  end

  always @(posedge sched_clk) begin
    for (int c = 0; c < 4; c++) begin
      dfi_late[c][2] <= dfi_late[c][1];
      dfi_late[c][1] <= dfi_late[c][0];
      dfi_late[c][0] <= dfi_port[c];
      issue_late[c][2] <= issue_late[c][1];
      issue_late[c][1] <= issue_late[c][0];
      issue_late[c][0] <= issue_port[c];
    end
  end

  // the ports of a channel with no command, no notice and CKE 0
  function automatic bit idle(int c, output logic [46:0] dfi, output logic [12:0] issue);
    dfi = break_late ? dfi_late[c][2] : dfi_port[c];
    issue = break_late ? issue_late[c][2] : issue_port[c];
    return dfi === {14'd0, 14'd0, 3'd0, 3'd0, 8'hFF, 2'b00, 2'b00, 1'b0} && issue === 13'd0;
  endfunction

  // ahb master, one transfer at a time; inputs change 1 ns after the fab_clk edge

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    @(posedge fab_clk);
    #1;
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1;
    @(posedge fab_clk);
    #1;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hwdata = data;
    @(posedge fab_clk);
    register_written(address, data);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    @(posedge fab_clk);
    #1;
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 0;
    @(posedge fab_clk);
    #1;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    @(posedge fab_clk);
    data = ahb_hrdata;
  endtask

  task automatic wait_sched(int cycles);
    repeat (cycles) @(posedge sched_clk);
  endtask

  task automatic wait_config(string what);
    logic [31:0] status;
    for (int k = 0; k < 400; k++) begin
      ahb_read(REG_FAULT_STATUS, status);
      if (status[12]) begin
        wait_sched(12);
        return;
      end
    end
    fail($sformatf("%s: FAULT_STATUS[12] never reported the configuration copy", what));
  endtask

  // PRE all to every channel, which closes the rows that the DRAMs still hold after a reset
  task automatic close_banks();
    ahb_write(REG_INJECT, {8'd0, 14'h400, 3'd0, 1'b0, 1'b1, 1'b0, 4'hF});
    wait_sched(60);
  endtask

  task automatic enable_channels(string what);
    close_banks();
    ahb_write(REG_CTRL, CTRL_ENABLE | CTRL_REFRESH | CTRL_CKE | CTRL_ODT);
    wait_config(what);
  endtask

  // traffic on every channel from both AXI ports, mostly row hits

  bit traffic_on = 0;
  int hot_row [4][8];

  initial begin
    for (int c = 0; c < 4; c++)
      for (int b = 0; b < 8; b++) hot_row[c][b] = 2 * b;
    forever begin
      @(negedge fab_clk);
      if (traffic_on) begin
        for (int port = 0; port < 2; port++) begin
          if (send_queue[port].size() < 3) begin
            send_t s;
            int channel;
            int bank;
            channel = $urandom_range(3);
            bank = $urandom_range(7);
            if ($urandom_range(99) < 15) hot_row[channel][bank] = 2 * bank + $urandom_range(1);
            s.address = address_of(channel, bank, hot_row[channel][bank], $urandom_range(127));
            s.id = $urandom_range(63);
            s.qos = 0;
            s.must_cancel = 0;
            send_queue[port].push_back(s);
          end
        end
      end
    end
  end

  task automatic bring_up();
    sched_rst_n = 0;
    fab_rst_n = 0;
    lose_all();
    registers_reset();
    repeat (6) @(posedge fab_clk);
    @(negedge fab_clk) fab_rst_n = 1;
    @(negedge sched_clk) sched_rst_n = 1;
    wait_config("bring-up");
    ahb_write(REG_REFRESH, 32'd300);
    ahb_write(REG_CTRL, CTRL_CKE);
    wait_config("bring-up");
    for (int c = 0; c < 4; c++) phy_init[c] = 1;
    wait_sched(16);
    enable_channels("bring-up");
  endtask

  // trials

  function automatic bit wanted(int kind, output string seen);
    int busy;
    int notices;
    int odt;
    int acks;
    busy = 0;
    notices = 0;
    odt = 0;
    acks = 0;
    for (int c = 0; c < 4; c++) begin
      if (dfi_cs_n_p0[c] === 1'b0) busy++;
      if (issue_valid[c] === 1'b1) notices++;
      if (dfi_odt_p0[c] === 1'b1) odt++;
      if (dfi_phyupd_ack[c] === 1'b1) acks++;
    end
    seen = $sformatf("%0d commands, %0d notices, %0d WRITE with ODT, %0d phyupd_ack", busy, notices, odt, acks);
    case (kind)
      BusyNotice: return busy >= 2 && notices >= 1;
      WriteOdt: return busy >= 2 && odt >= 1;
      PhyUpdate: return acks >= 1 && busy >= 1;
      default: return busy >= 3;
    endcase
  endfunction

  int  satisfied [Kinds];
  int  judged_edges = 0;
  int  idle_failures = 0;

  // Waits up to 400 cycles for a cycle with the kind's ports, then asserts the reset pin at the
  // offset after that cycle's edge, and holds it for 1 to 3 cycles past the first idle edge.
  task automatic reset_trial(int kind, real offset);
    string   seen;
    bit      found;
    int      hold;
    int      edges;
    int      after_fab;
    realtime fab_taken;
    found = 0;
    if (kind == PhyUpdate && !break_noupdate) begin
      phy_hold[(trial / Kinds) % 4] = 60;
      phy_updates[(trial / Kinds) % 4]++;
    end
    for (int k = 0; k < 400 && !found; k++) begin
      @(posedge sched_clk);
      #0.001;
      found = wanted(kind, seen);
    end
    if (!found) begin
      fail($sformatf("trial %0d: no cycle of kind %0d came within 400 cycles", trial, kind));
      return;
    end
    satisfied[kind]++;
    #(offset - 0.001);
    reset_fall = $realtime;
    note($sformatf("trial %0d: sched_rst_n falls %0.3f ns after the edge at %0.3f ns, with %s", trial, offset,
                   last_edge, seen));

    // the bench's own bookkeeping of a sched_clk reset, as in the top-level testbench
    sched_rst_n = 0;
    fifo_count[0] = 0;
    fifo_count[1] = 0;
    ctrl_enable = 0;
    ctrl_refresh = 0;
    config_changed_at = sched_cycle;
    lose_all();
    lose_until_stopped[0] = 1;
    lose_until_stopped[1] = 1;
    if (break_quiet && trial == 2 * Offsets - 1) begin
      send_queue[0].delete();
      send_queue[1].delete();
    end

    // the fab_clk side takes the reset at the second fab_clk edge after the fall
    fab_taken = 0.0;
    fork
      begin
        repeat (2) @(posedge fab_clk);
        fab_taken = $realtime;
      end
    join_none

    // idle from the stated edge while the pin is low
    hold = idle_edge + 1 + trial % 3;
    edges = 0;
    after_fab = 0;
    while (edges < 4 || after_fab < hold) begin
      @(posedge sched_clk);
      edges++;
      if (fab_taken > 0.0 && $realtime > fab_taken) after_fab++;
      #0.5;
      if (after_fab >= idle_edge) begin
        judged_edges++;
        for (int c = 0; c < 4; c++) begin
          logic [46:0] dfi;
          logic [12:0] issue;
          if (!idle(c, dfi, issue)) begin
            idle_failures++;
            fail($sformatf("trial %0d: dfi%0d and issue%0d not idle with CKE 0 at sched_clk edge %0d after the fab_clk side took the reset: dfi %h issue %h",
                           trial, c, c, after_fab, dfi, issue));
          end
        end
      end
    end
    #(SchedPeriod * 0.37);
    sched_rst_n = 1;
    for (int c = 0; c < 4; c++) begin
      phy_updates[c] = 0;
      phy_hold[c] = 4;
    end
    traffic_on = 0;
    wait_config($sformatf("trial %0d", trial));
    enable_channels($sformatf("trial %0d", trial));
    traffic_on = !(break_quiet && trial == 2 * Offsets - 1);
  endtask

  // column commands after the last trial, so that the channels are seen to run again
  longint columns [4];
  bit     counting = 0;

  always @(posedge sched_clk) begin
    if (counting)
      for (int c = 0; c < 4; c++)
        if (dfi_cs_n_p0[c] === 1'b0 && dfi_ras_n_p0[c] === 1'b1 && dfi_cas_n_p0[c] === 1'b0) columns[c]++;
  end

  initial begin
    int kind;
    real offset;
    if (!$value$plusargs("idle_edge=%d", idle_edge)) idle_edge = 3;
    clear_bench();
    for (int k = 0; k < Kinds; k++) satisfied[k] = 0;
    for (int t = 0; t < 64; t++) trial_between[t] = 0;
    note($sformatf("sched_clk period %0.3f ns, ports idle with CKE 0 from sched_clk edge %0d after the fab_clk side takes the reset",
                   SchedPeriod, idle_edge));
    bring_up();
    watching = 1;
    traffic_on = 1;
    wait_sched(200);

    // Each offset is tried with two kinds of port state. The first and last offsets are 10 ps
    // from an edge, the others spread over the cycle.
    for (int t = 0; t < 2 * Offsets; t++) begin
      trial = t;
      kind = (t + t / Offsets) % Kinds;
      if (t % Offsets == 0) offset = 0.010;
      else if (t % Offsets == Offsets - 1) offset = SchedPeriod - 0.010;
      else offset = SchedPeriod * real'(t % Offsets) / real'(Offsets - 1);
      reset_trial(kind, offset);
      wait_sched(150 + 17 * (t % 5));
    end
    trial = -1;

    counting = 1;
    wait_sched(300);
    traffic_on = 0;
    wait_sched(200);

    for (int k = 0; k < Kinds; k++)
      if (satisfied[k] == 0) fail($sformatf("no trial of kind %0d found its port state", k));
    for (int c = 0; c < 4; c++)
      if (columns[c] == 0) fail($sformatf("dfi%0d issued no column command after the last reset", c));
    for (int t = 0; t < 2 * Offsets; t++)
      if (trial_between[t] != 0) note($sformatf("trial %0d: %0d port changes between clock edges", t, trial_between[t]));
    note($sformatf("%0d trials, %0d port changes between clock edges, %0d idle checks at %0d edges failed",
                   2 * Offsets, between_edges, idle_failures, judged_edges));
    note($sformatf("column commands after the last reset: %0d %0d %0d %0d", columns[0], columns[1], columns[2],
                   columns[3]));
    if (between_edges != 0)
      $display("BENCH FAIL %0d port changes between clock edges in %0d trials", between_edges, 2 * Offsets);
    if (errors == 0 && between_edges == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors and %0d port changes between clock edges", errors, between_edges);
    $finish;
  end

  // watchdog
  initial begin
    #2000000.0;
    $display("BENCH FAIL watchdog: still running after 2 ms, in trial %0d", trial);
    $finish;
  end

endmodule
