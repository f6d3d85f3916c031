`timescale 1ns / 1ps

module sched_tb;
  import sched_tb_pkg::*;

  // clocks, resets and test pins
  real         sched_period;
  logic        sched_clk = 0;
  logic        fab_clk = 0;
  logic        scan_clk = 0;
  logic        sched_rst_n = 0;
  logic        fab_rst_n = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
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
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1;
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

  for (genvar c = 0; c < 4; c++) begin : g_channel
    phy_model u_phy (
      .clk          (sched_clk),
      .channel      (2'(c)),
      .init_complete(dfi_init_complete[c]),
      .phyupd_req   (dfi_phyupd_req[c]),
      .phyupd_ack   (dfi_phyupd_ack[c])
    );

    channel_monitor u_monitor (
      .clk           (sched_clk),
      .rst_n         (sched_rst_n),
      .channel       (2'(c)),
      .address_p0    (dfi_address_p0[c]),
      .address_p1    (dfi_address_p1[c]),
      .bank_p0       (dfi_bank_p0[c]),
      .bank_p1       (dfi_bank_p1[c]),
      .ras_n_p0      (dfi_ras_n_p0[c]),
      .cas_n_p0      (dfi_cas_n_p0[c]),
      .we_n_p0       (dfi_we_n_p0[c]),
      .cs_n_p0       (dfi_cs_n_p0[c]),
      .cke_p0        (dfi_cke_p0[c]),
      .odt_p0        (dfi_odt_p0[c]),
      .ras_n_p1      (dfi_ras_n_p1[c]),
      .cas_n_p1      (dfi_cas_n_p1[c]),
      .we_n_p1       (dfi_we_n_p1[c]),
      .cs_n_p1       (dfi_cs_n_p1[c]),
      .cke_p1        (dfi_cke_p1[c]),
      .odt_p1        (dfi_odt_p1[c]),
      .init_complete (dfi_init_complete[c]),
      .phyupd_req    (dfi_phyupd_req[c]),
      .phyupd_ack    (dfi_phyupd_ack[c]),
      .issue_valid   (issue_valid[c]),
      .issue_write   (issue_write[c]),
      .issue_flush   (issue_flush[c]),
      .issue_id      (issue_id[c]),
      .issue_bank    (issue_bank[c]),
      .issue_override(issue_override[c]),
      .fault_channel (fault_channel[c]),
      .fault_recovery(fault_recovery[c]),
      .fault_frozen  (fault_frozen[c])
    );
  end

  // clocks and cycle counters
  initial begin
    if (!$value$plusargs("period_ns=%f", sched_period)) sched_period = 7.142;
    fork
      forever #(sched_period / 2.0) sched_clk = ~sched_clk;
      begin
        // the odd offset keeps fab_clk edges off sched_clk edges
        #1.301;
        forever #5.0 fab_clk = ~fab_clk;
      end
    join_none
  end

  always @(negedge sched_clk) sched_cycle++;
  always @(posedge sched_clk) sched_edges++;
  always @(negedge fab_clk) fab_cycle++;

  // the write pointer is published on the fab_clk edge after the handshake
  int unpublished = 0;
  always @(posedge fab_clk) begin
    while (unpublished < requests.size() && requests[unpublished].accepted_fab < fab_cycle) begin
      requests[unpublished].published = sched_edges;
      unpublished++;
    end
  end

  // ahb slave answers with no wait state and OKAY
  always @(posedge fab_clk) begin
    if (fab_rst_n && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail($sformatf("ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp));
  end

  // ahb master: one process runs the bus, so that the many calls stay small
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic        select;
    logic        ready;
    bit          modelled;
    bit          now;
  } ahb_job_t;

  ahb_job_t    ahb_jobs [$];
  longint      ahb_issued = 0;
  longint      ahb_completed = 0;
  logic [31:0] ahb_data;

  // inputs change 1 ns after the clock edge, because the block's clocks pass a clock_mux
  // and its registers would otherwise see a value driven on their own edge
  initial begin
    ahb_job_t job;
    forever begin
      wait (ahb_jobs.size() > 0);
      job = ahb_jobs.pop_front();
      if (!job.now) begin
        @(posedge fab_clk);
        #1;
      end
      ahb_hsel = job.select;
      ahb_haddr = job.address;
      ahb_htrans = job.trans;
      ahb_hwrite = job.write;
      ahb_hsize = job.size;
      ahb_hready = job.ready;
      @(posedge fab_clk);
      #1;
      ahb_hsel = 0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 0;
      ahb_hready = 1;
      if (job.write) ahb_hwdata = job.data;
      @(posedge fab_clk);
      ahb_data = ahb_hrdata;
      if (job.write && job.modelled && job.select && job.trans[1] && job.ready) register_written(job.address, job.data);
      ahb_completed++;
    end
  end

  task automatic ahb_run(ahb_job_t job);
    ahb_jobs.push_back(job);
    ahb_issued++;
    wait (ahb_completed == ahb_issued);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'd2,
                           logic [1:0] trans = 2'b10, logic select = 1, logic ready = 1, bit modelled = 1);
    ahb_job_t job;
    job.write = 1;
    job.address = address;
    job.data = data;
    job.size = size;
    job.trans = trans;
    job.select = select;
    job.ready = ready;
    job.modelled = modelled;
    job.now = 0;
    ahb_run(job);
  endtask

  // two writes back to back, which the bus process never drives
  task automatic ahb_write_pair(logic [11:0] first, logic [31:0] first_data, logic [11:0] second,
                                logic [31:0] second_data);
    wait (ahb_completed == ahb_issued);
    @(posedge fab_clk);
    #1;
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1;
    ahb_hsize = 3'd2;
    ahb_haddr = first;
    @(posedge fab_clk);
    #1;
    ahb_haddr = second;
    ahb_hwdata = first_data;
    @(posedge fab_clk);
    #1;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hwdata = second_data;
    @(posedge fab_clk);
    register_written(first, first_data);
    register_written(second, second_data);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, input logic [2:0] size = 3'd2,
                          input bit now = 0);
    ahb_job_t job;
    job.write = 0;
    job.address = address;
    job.data = 0;
    job.size = size;
    job.trans = 2'b10;
    job.select = 1;
    job.ready = 1;
    job.modelled = 0;
    job.now = now;
    ahb_run(job);
    data = ahb_data;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    ahb_read(address, value);
    if (value !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic wait_sched(int cycles);
    repeat (cycles) @(posedge sched_clk);
  endtask

  task automatic wait_fab(int cycles);
    repeat (cycles) @(posedge fab_clk);
  endtask

  task automatic wait_config();
    logic [31:0] status;
    for (int k = 0; k < 400; k++) begin
      ahb_read(REG_FAULT_STATUS, status);
      if (status[12]) begin
        wait_sched(12);
        return;
      end
    end
    fail("FAULT_STATUS[12] never reported the configuration copy");
  endtask

  task automatic program_timing(timing_t t);
    ahb_write(REG_TIMING0, timing0_word(t));
    ahb_write(REG_TIMING1, timing1_word(t));
    ahb_write(REG_REFRESH, {16'd0, t.t_refi[15:0]});
    ahb_write(REG_PHYUPD, phyupd_word(t));
  endtask

  task automatic inject(logic [3:0] mask, logic [2:0] command, int bank, int address);
    inject_t e;
    e.ras_n = command[2];
    e.cas_n = command[1];
    e.we_n = command[0];
    e.bank = bank;
    e.address = address;
    for (int c = 0; c < 4; c++) if (mask[c]) inject_expect[c].push_back(e);
    ahb_write(REG_INJECT, {8'd0, address[13:0], bank[2:0], command[0], command[1], command[2], mask});
    for (int k = 0; k < 3000; k++) begin
      @(posedge sched_clk);
      if (inject_expect[0].size() + inject_expect[1].size() + inject_expect[2].size() + inject_expect[3].size() == 0)
        return;
    end
    fail($sformatf("injected command %b bank %0d address %h did not appear", command, bank, address));
    for (int c = 0; c < 4; c++) inject_expect[c].delete();
  endtask

  task automatic close_banks();
    inject(4'hF, 3'b010, 0, 14'h400);
    wait_sched(40);
  endtask

  task automatic set_control(bit enable, bit refresh, bit odt);
    ahb_write(REG_CTRL, (enable ? CTRL_ENABLE : 0) | (refresh ? CTRL_REFRESH : 0) | CTRL_CKE | (odt ? CTRL_ODT : 0));
    wait_config();
  endtask

  task automatic quiet_all(int cycles);
    for (int c = 0; c < 4; c++) quiet_until[c] = sched_cycle + cycles;
  endtask

  task automatic bring_up(timing_t t, bit refresh, bit odt);
    logic [31:0] status;
    sched_rst_n = 0;
    fab_rst_n = 0;
    lose_all();
    registers_reset();
    wait_fab(6);
    @(negedge fab_clk) fab_rst_n = 1;
    @(negedge sched_clk) sched_rst_n = 1;
    wait_config();
    ahb_read(REG_FAULT_STATUS, status);
    if (status !== 32'h0000_1000) fail($sformatf("FAULT_STATUS after reset is %h", status));
    program_timing(t);
    ahb_write(REG_CTRL, CTRL_CKE);
    wait_config();
    for (int c = 0; c < 4; c++) phy_init[c] = 1;
    wait_sched(16);

    // ddr2 initialization through INJECT
    inject(4'hF, 3'b010, 0, 14'h400);
    inject(4'hF, 3'b000, 2, 14'h000);
    inject(4'hF, 3'b000, 3, 14'h000);
    inject(4'hF, 3'b000, 1, 14'h004);
    inject(4'hF, 3'b000, 0, 14'h742);
    inject(4'hF, 3'b010, 0, 14'h400);
    inject(4'hF, 3'b001, 0, 14'h000);
    inject(4'hF, 3'b001, 0, 14'h000);
    inject(4'hF, 3'b000, 0, 14'h642);

    set_control(1, refresh, odt);
    for (int c = 0; c < 4; c++) begin
      refresh_start[c] = sched_cycle;
      quiet_until[c] = sched_cycle + 40;
      pick_check[c] = 1;
    end
  endtask

  // traffic

  function automatic int free_id(int channel, bit write);
    static int next_id = 0;
    for (int k = 0; k < 64; k++) begin
      int i;
      i = (next_id + k) % 64;
      if (!id_busy[channel][write][i]) begin
        id_busy[channel][write][i] = 1;
        next_id = i + 1;
        return i;
      end
    end
    return -1;
  endfunction

  task automatic send_raw(bit write, logic [31:0] address, int id, int qos, bit must_cancel = 0);
    send_t s;
    s.address = address;
    s.id = id;
    s.qos = qos;
    s.must_cancel = must_cancel;
    send_queue[write].push_back(s);
  endtask

  task automatic send(int channel, int bank, int row, int line, bit write, int qos = 0);
    int id;
    id = free_id(channel, write);
    while (id < 0) begin
      @(negedge fab_clk);
      id = free_id(channel, write);
    end
    send_raw(write, address_of(channel, bank, row, line), id, qos);
  endtask

  task automatic drain(int limit = 20000);
    for (int k = 0; k < limit; k += 8) begin
      if (outstanding() == 0 && !sender_busy[0] && !sender_busy[1] && send_queue[0].size() == 0 &&
          send_queue[1].size() == 0) begin
        wait_sched(8);

        // a flipped request that has left without a mismatch allows none later
        for (int c = 0; c < 4; c++) faults_allowed[c] = 0;
        return;
      end
      wait_sched(8);
    end
    fail($sformatf("%0d requests still outstanding after %0d cycles", outstanding(), limit));
    report_outstanding();
  endtask

  function automatic void report_outstanding();
    int shown;
    shown = 0;
    for (int c = 0; c < 4; c++)
      for (int b = 0; b < 8; b++)
        foreach (live[c][b][k]) begin
          request_t r;
          r = requests[live[c][b][k]];
          if (shown < 8 && !r.may_be_lost)
            $display("  outstanding: request %0d ch %0d bank %0d row %0d line %0d id %0d %s state %0d accepted %0d",
                     live[c][b][k], c, b, r.row, r.line, r.id, r.write ? "write" : "read", r.state, r.accepted);
          shown++;
        end
  endfunction

  int hot_row [4][8] = '{default: '{default: 0}};

  task automatic random_traffic(int count, logic [3:0] channels, int write_percent = 30, int max_gap = 3);
    for (int i = 0; i < count; i++) begin
      int channel;
      int bank;
      int row;
      bit write;
      do channel = $urandom_range(3); while (!channels[channel]);
      bank = ($urandom_range(99) < 40) ? (channel + 2) % 8 : $urandom_range(7);
      if ($urandom_range(99) < 25) hot_row[channel][bank] = $urandom_range(5);
      row = 64 * bank + hot_row[channel][bank];
      write = $urandom_range(99) < write_percent;
      repeat ($urandom_range(max_gap)) @(negedge fab_clk);
      if ($urandom_range(999) < 4) repeat ($urandom_range(80)) @(negedge fab_clk);
      while (send_queue[write].size() > 2) @(negedge fab_clk);
      send(channel, bank, row, $urandom_range(127), write);
    end
  endtask

  task automatic bank_burst(int channel, int bank, int row, int count, bit write);
    for (int i = 0; i < count; i++) begin
      while (send_queue[write].size() > 2) @(negedge fab_clk);
      send(channel, bank, row, i % 128, write);
    end
  endtask

  function automatic timing_t random_timing();
    timing_t t;
    t.t_rcd = $urandom_range(6, 1);
    t.t_rp = $urandom_range(6, 1);
    t.t_ras = $urandom_range(15, 4);
    t.t_rc = t.t_ras + t.t_rp + $urandom_range(3);
    t.t_rrd = $urandom_range(5, 1);
    t.t_faw = $urandom_range(20, 4);
    t.t_rtp = $urandom_range(4, 1);
    t.t_wr = $urandom_range(10, 2);
    t.t_wtr = $urandom_range(8, 1);
    t.t_rtw = $urandom_range(6, 1);
    t.t_rpa = t.t_rp + 1;
    t.t_rfc = $urandom_range(40, 8);
    t.t_mrd = $urandom_range(6, 1);
    t.t_refi = $urandom_range(900, 300);
    t.rd_idle = $urandom_range(12, 1);
    t.wr_idle = $urandom_range(12, 1);
    if ($urandom_range(3) == 0) t.t_rcd = 0;
    if ($urandom_range(3) == 0) t.t_rrd = 0;
    return t;
  endfunction

  function automatic string timing_text(timing_t t);
    return $sformatf("t_rcd %0d t_rp %0d t_ras %0d t_rc %0d t_rrd %0d t_faw %0d t_rtp %0d t_wr %0d t_wtr %0d t_rtw %0d t_rpa %0d t_rfc %0d t_mrd %0d t_refi %0d rd_idle %0d wr_idle %0d",
                     t.t_rcd, t.t_rp, t.t_ras, t.t_rc, t.t_rrd, t.t_faw, t.t_rtp, t.t_wr, t.t_wtr, t.t_rtw,
                     t.t_rpa, t.t_rfc, t.t_mrd, t.t_refi, t.rd_idle, t.wr_idle);
  endfunction

  // log entries: cycle [63:32], kind [31:28], bank [27:24], address [23:8], second column [0]
  function automatic longint log_cycle(logic [63:0] entry);
    return longint'(entry[63:32]);
  endfunction

  function automatic int log_kind(logic [63:0] entry);
    return int'(entry[31:28]);
  endfunction

  function automatic bit is_column(logic [63:0] entry);
    return log_kind(entry) == CMD_READ || log_kind(entry) == CMD_WRITE;
  endfunction

  // latency of a request on an idle channel: the fab_clk edge after the handshake publishes the
  // write pointer, two sched_clk edges synchronize it and the third loads the FIFO's head
  // register, so the request stands at the FIFO output (cycle 1 of the pipeline table) after
  // the third sched_clk edge
  function automatic longint idle_latency(int serial);
    return requests[serial].first_command - requests[serial].published - 2;
  endfunction

  task automatic test_workload();
    timing_t t;
    int first;
    int total;
    longint first_column;
    longint last_column;
    longint start;
    longint busy [$];
    int count;
    t = reset_timing();
    bring_up(t, 1, 1);
    for (int c = 0; c < 4; c++) calm[c] = 1;
    timed_log[0].delete();
    first = requests.size();
    total = 700;
    for (int i = 0; i < total; i++) begin
      while (send_queue[0].size() > 2) @(negedge fab_clk);
      send(0, 3, 100, i % 128, 0);
    end
    drain();

    // the window is the first 1000 cycles of the stream without refresh
    first_column = UNKNOWN;
    last_column = 0;
    foreach (timed_log[0][k]) begin
      if (is_column(timed_log[0][k])) begin
        first_column = min_of(first_column, log_cycle(timed_log[0][k]));
        last_column = max_of(last_column, log_cycle(timed_log[0][k]));
      end else begin
        busy.push_back(log_cycle(timed_log[0][k]));
      end
    end
    start = first_column + 16;
    foreach (busy[k]) if (busy[k] >= start && busy[k] < start + 1000) start = busy[k] + timing.t_rfc + 16;
    foreach (busy[k]) if (busy[k] >= start && busy[k] < start + 1000) start = busy[k] + timing.t_rfc + 16;
    if (start + 1000 > last_column) begin
      fail($sformatf("workload: no refresh-free window of 1000 cycles between %0d and %0d", first_column, last_column));
    end else begin
      count = 0;
      foreach (timed_log[0][k])
        if (is_column(timed_log[0][k]) && log_cycle(timed_log[0][k]) >= start && log_cycle(timed_log[0][k]) < start + 1000)
          count++;
      $display("FIGURE rowhit_cas_per_1000 %0d", count);
      $display("note: window from cycle %0d, stream %0d to %0d, %0d refreshes", start, first_column, last_column,
               refreshes[0]);
      if (count != 1000) fail($sformatf("workload: %0d column commands in 1000 cycles, expected 1000", count));
    end
    $display("FIGURE idle_latency_cycles %0d", idle_latency(first));
    if (idle_latency(first) > 11) fail($sformatf("idle latency %0d cycles exceeds the bound of 11", idle_latency(first)));
  endtask

  task automatic test_idle_latency();
    timing_t t;
    longint worst;
    int samples;
    t = reset_timing();
    bring_up(t, 0, 0);
    for (int c = 0; c < 4; c++) calm[c] = 1;
    worst = 0;
    samples = 0;
    for (int round = 0; round < 3; round++)
      for (int c = 0; c < 4; c++)
        for (int w = 0; w < 2; w++)
          for (int hit = 0; hit < 2; hit++) begin
            int serial;
            longint latency;
            wait_sched(24);
            repeat ($urandom_range(7)) @(negedge fab_clk);
            serial = requests.size();
            send(c, 2 * round + w, 40 + round, 3 * hit + w, w);
            drain(400);
            if (serial >= requests.size()) continue;
            latency = idle_latency(serial);
            samples++;
            worst = max_of(worst, latency);
            if (latency != 9)
              fail($sformatf("idle latency %0d cycles on ch %0d (%s, %s), the specification gives 9", latency, c,
                             w ? "AW" : "AR", hit ? "row hit" : "bank closed"));
          end
    $display("note: %0d idle-latency samples, counted from the FIFO output",
             samples);
    $display("FIGURE idle_latency_cycles %0d", worst);
    if (worst > 11) fail($sformatf("idle latency %0d cycles exceeds the bound of 11", worst));
  endtask

  task automatic test_random();
    timing_t t;
    t = random_timing();
    $display("note: %s", timing_text(t));
    bring_up(t, 1, $urandom_range(1));
    for (int c = 0; c < 4; c++) calm[c] = 1;
    fork
      random_traffic(2200, 4'hF);
      begin
        wait_sched(400);
        bank_burst(1, 6, 9, 40, 0);
      end
      begin
        for (int k = 0; k < 10; k++) begin
          int c;
          wait_sched($urandom_range(1200, 200));
          c = $urandom_range(3);
          phy_hold[c] = $urandom_range(30, 1);
          phy_updates[c]++;
        end
      end
    join
    inject(4'b0101, 3'b001, 0, 0);
    random_traffic(300, 4'hF);
    drain();
  endtask

  task automatic test_refresh_phyupd();
    timing_t t;
    longint refs [$];
    longint columns [$];
    int windows;
    t = reset_timing();
    t.t_refi = 420;
    bring_up(t, 1, 0);
    for (int c = 0; c < 4; c++) calm[c] = 1;

    // full rate between refreshes
    timed_log[1].delete();
    for (int i = 0; i < 700; i++) begin
      while (send_queue[0].size() > 2) @(negedge fab_clk);
      send(1, 2, 7, i % 128, 0);
    end
    drain();
    foreach (timed_log[1][k]) begin
      if (log_kind(timed_log[1][k]) == CMD_REF) refs.push_back(log_cycle(timed_log[1][k]));
      if (is_column(timed_log[1][k])) columns.push_back(log_cycle(timed_log[1][k]));
    end
    windows = 0;
    for (int r = 0; r + 1 < refs.size(); r++) begin
      longint first;
      longint last;
      int count;
      first = UNKNOWN;
      last = 0;
      count = 0;
      foreach (columns[k]) begin
        if (columns[k] > refs[r] && columns[k] < refs[r + 1]) begin
          first = min_of(first, columns[k]);
          last = max_of(last, columns[k]);
          count++;
        end
      end
      if (count == 0 || last >= columns[columns.size() - 1]) continue;
      windows++;
      if (count != last - first + 1)
        fail($sformatf("refresh: %0d column commands in the %0d cycles between refreshes at %0d and %0d",
                       count, last - first + 1, refs[r], refs[r + 1]));
    end
    $display("note: %0d refresh intervals with the stream at full rate", windows);
    if (windows < 2) fail($sformatf("refresh: only %0d refresh intervals inside the stream", windows));

    // phy updates in mixed traffic, during refresh and on every channel at once
    fork
      random_traffic(900, 4'hF, 40);
      begin
        for (int k = 0; k < 12; k++) begin
          int c;
          wait_sched($urandom_range(300, 60));
          c = k % 4;
          phy_hold[c] = $urandom_range(30, 1);
          phy_updates[c]++;
        end
        for (int c = 0; c < 4; c++) phy_updates[c]++;
        begin
          longint seen;
          seen = prea_count[2];
          for (int k = 0; k < 3000 && prea_count[2] == seen; k++) @(posedge sched_clk);
          phy_updates[2]++;
        end
      end
    join
    drain();
    for (int c = 0; c < 4; c++)
      if (phyupd_acks[c] < 4) fail($sformatf("ch %0d: only %0d PHY updates acknowledged", c, phyupd_acks[c]));

    // every bank of every channel refills from the SRAM after its picks
    for (int c = 0; c < 4; c++) hold_channel(c, 120);
    await_phy_ack(4'hF);
    for (int k = 0; k < 4; k++)
      for (int c = 0; c < 4; c++)
        for (int b = 0; b < 8; b++) begin
          while (send_queue[b % 2].size() > 2) @(negedge fab_clk);
          send(c, b, 30 + b, 8 * k + c, b % 2);
        end
    drain();

    // the 33rd request to a bank waits for a credit at the FIFO output and stops its AXI channel
    for (int r = 0; r < 16; r++) begin
      int held [2];
      int bank [2];
      int first;
      held[0] = r % 4;
      bank[0] = 2 * (r / 4);
      held[1] = (r + 2) % 4;
      bank[1] = 2 * (r / 4) + 1;
      hold_channel(held[0], 90);
      hold_channel(held[1], 90);
      await_phy_ack((4'b1 << held[0]) | (4'b1 << held[1]));
      first = requests.size();
      fork
        begin
          bank_burst(held[0], bank[0], 20 + r, 33, 0);
          send((held[0] + 1) % 4, 0, 500 + r, 0, 0);
        end
        begin
          bank_burst(held[1], bank[1], 20 + r, 33, 1);
          send((held[1] + 1) % 4, 0, 500 + r, 1, 1);
        end
      join
      while (dfi_phyupd_req[held[0]] && dfi_phyupd_req[held[1]]) @(posedge sched_clk);
      for (int p = 0; p < 2; p++) begin
        int marker;
        marker = -1;
        for (int s = first; s < requests.size(); s++)
          if (requests[s].channel == (held[p] + 1) % 4 && requests[s].row == 500 + r) marker = s;
        if (marker < 0)
          fail($sformatf("credits: the request behind the 33rd one to ch %0d bank %0d was not accepted", held[p],
                         bank[p]));
        else if (requests[marker].first_command != NEVER)
          fail($sformatf("credits: %s request to ch %0d issued before ch %0d bank %0d returned a credit",
                         p ? "AW" : "AR", requests[marker].channel, held[p], bank[p]));
      end
      drain();
    end
  endtask

  task automatic hold_channel(int channel, int cycles);
    phy_hold[channel] = cycles;
    phy_updates[channel]++;
  endtask

  task automatic await_phy_ack(logic [3:0] channels);
    for (int k = 0; k < 400; k++) begin
      bit all;
      all = 1;
      for (int c = 0; c < 4; c++) if (channels[c] && !dfi_phyupd_ack[c]) all = 0;
      if (all) return;
      @(posedge sched_clk);
    end
    fail($sformatf("channels %b: no PHY update acknowledge within 400 cycles", channels));
  endtask

  // fault injection

  task automatic arm_fault(int channel, int bit_number);
    ahb_write(REG_FAULT_INJECT, {25'd0, bit_number[4:0], channel[1:0]});
    wait_config();
  endtask

  task automatic await_recovery(int channel, string what, logic [3:0] held = 4'd0);
    logic [31:0] status;
    bit running_seen;
    longint start;
    int k;
    for (k = 0; k < 4000 && !fault_recovery[channel]; k++) @(posedge sched_clk);
    if (!fault_recovery[channel]) begin
      fail($sformatf("%s: no recovery on ch %0d", what, channel));
      return;
    end
    running_seen = 0;
    start = sched_cycle;
    while (fault_recovery[channel]) begin
      ahb_read(REG_FAULT_STATUS, status);
      if (status[4 + channel]) running_seen = 1;
      if (sched_cycle - start > 4000) begin
        fail($sformatf("%s: recovery on ch %0d does not end", what, channel));
        return;
      end
    end
    if (!running_seen) fail($sformatf("%s: FAULT_STATUS never showed the recovery of ch %0d", what, channel));
    wait_sched(50);
    if (!fault_channel[channel]) fail($sformatf("%s: fault_channel[%0d] not held after the recovery", what, channel));
    ahb_read(REG_FAULT_STATUS, status);
    if (status[3:0] != (held | (4'b1 << channel)) || status[11:4] != 0)
      fail($sformatf("%s: FAULT_STATUS %h after the recovery of ch %0d", what, status, channel));
  endtask

  task automatic clear_fault(int channel);
    logic [31:0] status;
    ahb_write(REG_FAULT_STATUS, 32'(1) << channel);
    wait_config();
    if (fault_channel[channel]) fail($sformatf("fault_channel[%0d] not cleared through FAULT_STATUS", channel));
    ahb_read(REG_FAULT_STATUS, status);
    if (status[channel]) fail($sformatf("FAULT_STATUS[%0d] still set after the clear", channel));
  endtask

  task automatic expect_flushed(int serial, string what);
    if (requests[serial].state != FLUSHED)
      fail($sformatf("%s: the corrupted request %0d was not cancelled (state %0d)", what, serial, requests[serial].state));
  endtask

  task automatic test_faults();
    timing_t t;
    int victim;
    int neighbour;
    longint refs_before [4];
    t = reset_timing();
    t.t_ras = 15;
    t.t_refi = 300;
    bring_up(t, 1, 1);

    // mid-stream, with a full bank queue on both sides of the recovery
    fork
      bank_burst(0, 1, 9, 160, 0);
      begin
        wait_sched(60);
        arm_fault(0, 17);
        await_recovery(0, "mid-stream");
      end
    join
    clear_fault(0);
    bank_burst(0, 1, 9, 40, 0);
    drain();

    // right after an ACT: the PHY update holds both requests until they are heads
    phy_hold[1] = 260;
    phy_updates[1]++;
    wait_sched(30);
    neighbour = requests.size();
    send(1, 2, 10, 1, 0);
    wait_sched(30);
    arm_fault(1, 3);
    victim = requests.size();
    send(1, 3, 20, 2, 0);
    await_recovery(1, "after an ACT");
    expect_flushed(victim, "after an ACT");
    expect_flushed(neighbour, "after an ACT");
    clear_fault(1);
    drain();

    // right after a WRITE, in a row-hit write stream
    fork
      bank_burst(2, 4, 3, 160, 1);
      begin
        wait_sched(40);
        arm_fault(2, 18);
        await_recovery(2, "after a WRITE");
      end
    join
    clear_fault(2);
    drain();

    // the first command after a REF
    send(3, 5, 1, 0, 0);
    drain();
    arm_fault(3, 5);
    begin
      longint seen;
      seen = prea_count[3];
      for (int k = 0; k < 2000 && prea_count[3] == seen; k++) @(posedge sched_clk);
    end
    victim = requests.size();
    send(3, 6, 2, 3, 0);
    await_recovery(3, "after a REF");
    expect_flushed(victim, "after a REF");
    clear_fault(3);
    drain();

    // repeated: a second fault armed during a recovery hits the first request after it
    arm_fault(1, 20);
    victim = requests.size();
    send(1, 0, 4, 5, 1);
    for (int k = 0; k < 2000 && !fault_recovery[1]; k++) @(posedge sched_clk);
    arm_fault(1, 21);
    neighbour = requests.size();
    send(1, 0, 4, 6, 1);
    for (int k = 0; k < 4000 && fault_recovery[1]; k++) @(posedge sched_clk);
    await_recovery(1, "fault armed during a recovery");
    expect_flushed(victim, "repeated");
    expect_flushed(neighbour, "repeated");
    clear_fault(1);
    drain();

    // bit 31 disarms, and a PHY update asked for during a recovery waits for its end
    arm_fault(3, 9);
    arm_fault(3, 31);
    send(3, 1, 2, 3, 0);
    drain();
    if (fault_channel[3]) fail("a fault disarmed with bit 31 still flipped a request");
    arm_fault(0, 19);
    send(0, 2, 2, 2, 0);
    for (int k = 0; k < 2000 && !fault_recovery[0]; k++) @(posedge sched_clk);
    phy_hold[0] = 5;
    phy_updates[0]++;
    await_recovery(0, "PHY update during a recovery");
    clear_fault(0);
    drain();

    // write recovery longer than every other wait, so that it times each PRE and the recovery's PRE all
    wait_sched(40);
    t.t_wr = 31;
    ahb_write(REG_TIMING1, timing1_word(t));
    wait_config();
    for (int c = 0; c < 4; c++)
      for (int b = 0; b < 8; b++) begin
        send(c, b, 11, b, 1);
        send(c, b, 12, b, 1);
      end
    drain();
    begin
      logic [3:0] held;
      held = 0;
      for (int c = 0; c < 4; c++) begin
        fork
          bank_burst(c, 4, 3, 80, 1);
          begin
            wait_sched(40);
            arm_fault(c, 18);
            await_recovery(c, "after a WRITE with t_wr 31", held);
          end
        join
        held[c] = 1;
        drain();
      end

      // each flag clears alone, also when its clear meets the copy that the write before it starts
      for (int c = 0; c < 4; c++) begin
        held[c] = 0;
        ahb_write_pair(REG_REFRESH, {16'd0, t.t_refi[15:0]}, REG_FAULT_STATUS, 32'(1) << c);
        wait_config();
        if (fault_channel !== held)
          fail($sformatf("fault_channel %b after the clear of bit %0d, expected %b", fault_channel, c, held));
        expect_register(REG_FAULT_STATUS, {19'd0, 1'b1, 8'd0, held}, $sformatf("after the clear of bit %0d", c));
      end
    end

    // a t_rfc raise that meets a REF on its way to the checked register
    ahb_write(REG_REFRESH, 32'd120);
    wait_config();
    drain();
    rfc_race(t, 2, 9, 11);
    ahb_write(REG_REFRESH, {16'd0, t.t_refi[15:0]});
    wait_config();

    // Walks that end on each bank of each channel: a PHY update holds the channel while banks 0 to
    // the last get three requests each, and the row flip of the first one starts the recovery at
    // its ACT, so the walk's last reads come from the last bank.
    for (int c = 0; c < 4; c++)
      for (int last = 0; last < 8; last++) begin
        int first;
        bit flushed [8];
        string what;
        what = $sformatf("walk ending on bank %0d of ch %0d", last, c);
        hold_channel(c, 60 + 8 * last);
        await_phy_ack(4'b1 << c);
        arm_fault(c, 2);
        first = requests.size();
        for (int k = 0; k < 3 * (last + 1); k++) begin
          while (send_queue[k % 2].size() > 2) @(negedge fab_clk);
          send(c, k % (last + 1), 60 + k / (last + 1), k, k % 2);
        end
        await_recovery(c, what, 4'(0));
        foreach (flushed[b]) flushed[b] = 0;
        for (int s = first; s < requests.size(); s++) if (requests[s].state == FLUSHED) flushed[requests[s].bank] = 1;
        if (!flushed[last]) fail($sformatf("%s: no request of bank %0d cancelled", what, last));
        clear_fault(c);
        drain();
      end

    // no further mismatch over three refresh intervals after the recoveries
    for (int c = 0; c < 4; c++) refs_before[c] = refreshes[c];
    random_traffic(1200, 4'hF, 30, 6);
    drain();
    for (int c = 0; c < 4; c++) begin
      if (refreshes[c] - refs_before[c] < 3)
        fail($sformatf("ch %0d: only %0d refreshes after the recoveries", c, refreshes[c] - refs_before[c]));
      if (fault_channel[c] || fault_recovery[c]) fail($sformatf("ch %0d: mismatch after the recoveries", c));
    end
    expect_register(REG_FAULT_STATUS, 32'h0000_1000, "after the recoveries");
  endtask

  // same ID and direction on several banks of one channel

  task automatic await_state(int serial, state_t state, string what);
    for (int k = 0; k < 2000; k++) begin
      if (serial < requests.size() && requests[serial].state == state) return;
      @(posedge sched_clk);
    end
    fail($sformatf("%s: request %0d never reached state %0d", what, serial, state));
  endtask

  task automatic expect_ending(int serial, state_t state, string what);
    if (serial >= requests.size()) begin
      fail($sformatf("%s: request %0d was never accepted", what, serial));
      return;
    end
    if (requests[serial].state != state || requests[serial].notices != 1)
      fail($sformatf("%s: request %0d ended in state %0d after %0d notices, expected state %0d after one", what, serial,
                     requests[serial].state, requests[serial].notices, state));
  endtask

  task automatic test_flush_same_id();
    timing_t t;
    int first;
    int second;
    int stream;
    int flushed;
    t = reset_timing();
    bring_up(t, 1, 0);
    for (int c = 0; c < 4; c++) calm[c] = 1;

    // the message model's case: write 5 to bank 1 is issued, and the flush notice of write 5 to
    // bank 0 at the recovery must not be taken for an override of the first one's issue notice
    first = requests.size();
    send_raw(1, address_of(0, 1, 20, 3), 5, 0);
    await_state(first, DONE, "flush_same_id");
    arm_fault(0, 17);
    second = requests.size();
    send_raw(1, address_of(0, 0, 21, 4), 5, 0);
    await_recovery(0, "flush_same_id");
    expect_ending(first, DONE, "flush_same_id, the issued write");
    expect_ending(second, FLUSHED, "flush_same_id, the cancelled write");
    clear_fault(0);
    drain();

    // both writes queued at the recovery: two flush notices with one ID, told apart by their bank
    hold_channel(0, 60);
    await_phy_ack(4'b0001);
    arm_fault(0, 19);
    first = requests.size();
    send_raw(1, address_of(0, 6, 22, 5), 5, 0);
    send_raw(1, address_of(0, 2, 23, 6), 5, 0);
    await_recovery(0, "flush_same_id, both queued");
    expect_ending(first, FLUSHED, "flush_same_id, both queued");
    expect_ending(first + 1, FLUSHED, "flush_same_id, both queued");
    clear_fault(0);
    drain();

    // a stream of writes with one ID over every bank of channel 0, reads with the same ID among them
    stream = requests.size();
    for (int k = 0; k < 96; k++) begin
      while (send_queue[1].size() > 2 || send_queue[0].size() > 2) @(negedge fab_clk);
      send_raw(1, address_of(0, k % 8, 30 + k / 24, k % 128), 9, 0);
      if (k % 3 == 0) send_raw(0, address_of(0, (k + 3) % 8, 30, k % 128), 9, 0);
    end
    drain();
    for (int s = stream; s < requests.size(); s++) expect_ending(s, DONE, "same-ID stream");

    // the same stream with a recovery in its middle, whose walk cancels same-ID requests in every bank
    stream = requests.size();
    fork
      for (int k = 0; k < 96; k++) begin
        while (send_queue[1].size() > 2 || send_queue[0].size() > 2) @(negedge fab_clk);
        send_raw(1, address_of(0, k % 8, 40 + k / 12, k % 128), 9, 0);
        if (k % 3 == 0) send_raw(0, address_of(0, (k + 5) % 8, 40 + k / 12, k % 128), 9, 0);
      end
      begin
        wait (requests.size() > stream + 30);
        arm_fault(0, 20);
        await_recovery(0, "same-ID stream with a recovery");
      end
    join
    drain();
    flushed = 0;
    for (int s = stream; s < requests.size(); s++) begin
      if (requests[s].state == FLUSHED) flushed++;
      if (requests[s].notices != 1 || !(requests[s].state inside {DONE, FLUSHED}))
        fail($sformatf("same-ID stream with a recovery: request %0d ended in state %0d after %0d notices", s,
                       requests[s].state, requests[s].notices));
    end
    note($sformatf("same-ID stream with a recovery: %0d of %0d requests cancelled", flushed, requests.size() - stream));
    if (flushed < 2) fail($sformatf("same-ID stream with a recovery: only %0d requests cancelled", flushed));
    clear_fault(0);
    drain();
  endtask

  // the recovery times t_rfc from the checked REF and the cores from the picked one, so a raise that
  // lands between the two leaves the drain a longer wait; each trial moves the write a cycle earlier,
  // and the timing model keeps the lower t_rfc, which every REF meets
  task automatic rfc_race(timing_t t, int channel, int first, int trials);
    timing_t raised;
    longint ref_at;
    longint period;
    longint rise;
    longint seen;
    int victim;
    int longer_waits;
    raised = t;
    raised.t_rfc = t.t_rfc + 40;
    longer_waits = 0;

    // refresh period of the idle channel
    seen = refreshes[channel];
    for (int k = 0; k < 2000 && refreshes[channel] == seen; k++) @(negedge sched_clk);
    ref_at = sched_cycle;
    seen = refreshes[channel];
    for (int k = 0; k < 2000 && refreshes[channel] == seen; k++) @(negedge sched_clk);
    period = sched_cycle - ref_at;

    for (int trial = 0; trial < trials; trial++) begin
      arm_fault(channel, 5);
      seen = refreshes[channel];
      for (int k = 0; k < 2000 && refreshes[channel] == seen; k++) @(negedge sched_clk);
      ref_at = sched_cycle;
      while (sched_cycle < ref_at + period - first - trial) @(negedge sched_clk);
      quiet_all(600);
      ahb_write(REG_TIMING1, timing1_word(raised), 3'd2, 2'b10, 1, 1, 0);

      // a row bit flipped in the shadow makes the ACT after the REF differ
      seen = refreshes[channel];
      for (int k = 0; k < 2000 && refreshes[channel] == seen; k++) @(negedge sched_clk);
      victim = requests.size();
      send(channel, 3, 5, trial, 0);
      for (int k = 0; k < 2000 && !fault_recovery[channel]; k++) @(negedge sched_clk);
      rise = sched_cycle;
      seen = prea_count[channel];
      for (int k = 0; k < 400 && prea_count[channel] == seen; k++) @(negedge sched_clk);
      note($sformatf("t_rfc raised %0d cycles before the expected REF: PRE all %0d cycles into the recovery",
                     first + trial, sched_cycle - rise));
      if (sched_cycle - rise > 20) longer_waits++;
      await_recovery(channel, $sformatf("t_rfc raised %0d cycles before a REF", first + trial));
      expect_flushed(victim, "t_rfc raised before a REF");
      ahb_write(REG_TIMING1, timing1_word(t));
      wait_config();
      clear_fault(channel);
      drain();
    end
    if (longer_waits == 0) fail("no TIMING1 write reached the channel between a REF's pick and its check");
  endtask

  task automatic await_frozen(int channel);
    logic [31:0] status;
    for (int k = 0; k < 300; k++) begin
      ahb_read(REG_FAULT_STATUS, status);
      if (status[8 + channel]) begin
        frozen[channel] = 1;
        lose_frozen(channel);
        $display("note: ch %0d frozen at cycle %0d", channel, sched_cycle);
        return;
      end
    end
    fail($sformatf("ch %0d did not freeze", channel));
  endtask

  // every request sent to a channel after its freeze was seen comes back as a flush notice
  task automatic dropped_requests(int channel, int row, int count);
    int seen;
    seen = 0;
    foreach (requests[k]) begin
      if (requests[k].channel != channel || requests[k].row != row) continue;
      seen++;
      if (requests[k].state != FLUSHED)
        fail($sformatf("ch %0d: request %0d to the frozen channel ended in state %0d, not with a flush notice", channel,
                       k, requests[k].state));
    end
    if (seen != count) fail($sformatf("ch %0d: %0d requests to the frozen channel accepted, %0d sent", channel, seen, count));
  endtask

  task automatic test_frozen();
    timing_t t;
    t = reset_timing();
    bring_up(t, 1, 0);
    fork
      random_traffic(1500, 4'b1001, 30, 4);
      begin
        // an ID bit flipped in the shadow makes the walk's notices differ
        arm_fault(2, 24);
        for (int k = 0; k < 10; k++) send(2, k % 2, 3, k, 0);
        await_frozen(2);
        if (!fault_channel[2] || !fault_recovery[2]) fail("ch 2 frozen without fault_channel and fault_recovery");
        for (int k = 0; k < 30; k++) send(2, k % 8, 5, k, k % 3 == 0);
        wait_sched(200);

        // a bank bit flipped puts the request into another queue of the shadow
        arm_fault(1, 14);
        for (int k = 0; k < 6; k++) send(1, 3, 7, k, 0);
        await_frozen(1);
        for (int k = 0; k < 20; k++) send(1, k % 8, 2, k, 1);
      end
    join
    drain();
    dropped_requests(2, 5, 30);
    dropped_requests(1, 2, 20);
    if (!fault_recovery[2] || !fault_recovery[1]) fail("fault_recovery of a frozen channel fell");

    // a sched_clk reset ends the freeze
    sched_reset(4);
    check_after_sched_reset("the reset that ends the freeze");
    expect_register(REG_FAULT_STATUS, 32'h0000_1000, "after the reset that ends the freeze");
    random_traffic(300, 4'hF);
    drain();
  endtask

  // resets

  task automatic after_sched_release();
    logic [31:0] status;
    for (int c = 0; c < 4; c++) begin
      refresh_start[c] = sched_cycle;
      quiet_until[c] = sched_cycle + 300;
    end
    phy_hold[0] = 3;
    phy_updates[0]++;
  endtask

  function automatic void sched_reset_begin();
    sched_rst_n = 0;
    fifo_count[0] = 0;
    fifo_count[1] = 0;
    note($sformatf("sched_clk reset asserted after request %0d", requests.size() - 1));
    ctrl_enable = 0;
    ctrl_refresh = 0;
    config_changed_at = sched_cycle;
    lose_all();
    lose_until_stopped[0] = 1;
    lose_until_stopped[1] = 1;
    for (int c = 0; c < 4; c++) begin
      frozen[c] = 0;
      calm[c] = 0;
      inject_expect[c].delete();
    end
  endfunction

  function automatic void fab_reset_begin();
    fab_rst_n = 0;
    fifo_count[0] = 0;
    fifo_count[1] = 0;
    note($sformatf("fab_clk reset asserted after request %0d", requests.size() - 1));
    may_lose_all();
    registers_reset();
    for (int c = 0; c < 4; c++) calm[c] = 0;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
  endfunction

  task automatic sched_reset(int cycles, bit at_once = 0);
    if (!at_once) begin
      @(posedge sched_clk);
      #(sched_period * real'($urandom_range(90, 5)) / 100.0);
    end
    sched_reset_begin();
    #(sched_period * cycles);
    sched_rst_n = 1;
    after_sched_release();
  endtask

  task automatic fab_reset(int cycles, bit at_once = 0);
    if (!at_once) begin
      @(posedge fab_clk);
      #(real'($urandom_range(90, 5)) / 10.0);
    end
    fab_reset_begin();
    #(10.0 * cycles);
    fab_rst_n = 1;
  endtask

  // an AHB access in the first fab_clk cycle after the reset
  task automatic ahb_read_now(logic [11:0] address, output logic [31:0] data);
    ahb_read(address, data, 3'd2, 1);
  endtask

  task automatic restore_after_fab_reset(timing_t t, string what);
    logic [31:0] value;
    ahb_read_now(REG_FAULT_STATUS, value);
    if (value !== 0) fail($sformatf("%s: AHB read during the configuration handshake returned %h", what, value));
    ahb_write(REG_CTRL, 32'hF, 3'd2, 2'b10, 1, 1, 0);
    wait_config();
    expect_register(REG_CTRL, CTRL_RESET, {what, ", CTRL after a write during the handshake"});
    expect_register(REG_REFRESH, 32'd1092, {what, ", REFRESH after the reset"});
    program_timing(t);
    set_control(1, 1, 1);
    for (int c = 0; c < 4; c++) quiet_until[c] = sched_cycle + 100;
  endtask

  // after a sched_clk reset software closes the open rows and enables the channels again
  task automatic check_after_sched_reset(string what);
    logic [31:0] value;
    bit odt;
    ahb_read(REG_FAULT_STATUS, value);
    if (value[11:0] !== 0) fail($sformatf("%s: FAULT_STATUS %h right after the sched_clk reset", what, value));
    wait_config();
    expect_register(REG_CTRL, ctrl_word(), {what, ", CTRL after the sched_clk reset"});
    odt = ctrl_odt;
    close_banks();
    set_control(1, 1, odt);
  endtask

  task automatic probe(string what);
    for (int c = 0; c < 4; c++) send(c, $urandom_range(7), $urandom_range(20), $urandom_range(127), c % 2);
    drain(4000);
    forget_may_be_lost();
  endtask

  // The fab_clk edge that takes the first transfer of each port after a reset's release, counted
  // from edge 0, the first edge after the release. Each AXI master holds a request from before the
  // release, the AHB master reads TIMING0 in every cycle, and both FIFO pointers stand at the given
  // value when the reset comes. The handshake ends one edge earlier when the first sched_clk edge
  // after edge 5 comes early enough for the third one to be seen by edge 8.
  task automatic first_transfer(int kind, int pointer, timing_t t);
    string what;
    int first;
    int needed [2];
    longint release_cycle;
    bit release_low;
    longint ahb_cycle;
    real length;
    realtime edge5;
    bit early;
    int ar;
    int aw;
    int ahb;
    int expected;
    what = $sformatf("%s, FIFO pointers at %0d", kind == 0 ? "fab_clk reset" : kind == 1 ? "sched_clk reset" : "both resets",
                     pointer);

    // FIFO pointers
    for (int p = 0; p < 2; p++) begin
      needed[p] = (pointer - fifo_count[p] % 16 + 16) % 16;
      for (int k = 0; k < needed[p]; k++) send($urandom_range(3), $urandom_range(7), 3, $urandom_range(127), p);
    end
    drain();
    wait (ahb_completed == ahb_issued);

    // the reset, held for its minimum length and released at a random phase off every clock edge
    @(posedge fab_clk);
    #(real'($urandom_range(8, 1)));
    if (kind != 1) fab_reset_begin();
    if (kind != 0) sched_reset_begin();
    first = requests.size();
    send_raw(0, address_of(1, 2, 9, pointer), 60, 0);
    send_raw(1, address_of(2, 3, 9, pointer), 61, 0);
    length = (kind == 1 ? 4.0 * sched_period : 40.0) + real'($urandom_range(8, 1)) + 0.5;
    ahb_cycle = -1;
    fork
      begin
        #(length);
        if (kind != 0) sched_rst_n = 1;
        if (kind != 1) fab_rst_n = 1;
        release_cycle = fab_cycle;
        release_low = !fab_clk;
        repeat (6) @(posedge fab_clk);
        edge5 = $realtime;
        @(posedge sched_clk);
        early = $realtime - edge5 < 2.0 * 10.0 - 2.0 * sched_period;
      end
      begin
        longint previous;
        bit after;
        after = 0;
        previous = fab_cycle;
        for (int k = 0; k < 200 && ahb_cycle < 0; k++) begin
          @(posedge fab_clk);
          if (after && ahb_hrdata !== 32'd0) ahb_cycle = previous;
          after = sched_rst_n && fab_rst_n;
          previous = fab_cycle;
          #1;
          ahb_hsel = 1;
          ahb_htrans = 2'b10;
          ahb_hwrite = 0;
          ahb_haddr = REG_TIMING0;
          ahb_hready = 1;
        end
        ahb_hsel = 0;
        ahb_htrans = 2'b00;
      end
    join
    for (int k = 0; k < 200 && requests.size() < first + 2; k++) @(posedge fab_clk);
    ar = -1;
    aw = -1;
    for (int s = first; s < requests.size(); s++) begin
      if (requests[s].port == 0 && ar < 0) ar = int'(requests[s].accepted_fab - release_cycle) + int'(release_low) - 1;
      if (requests[s].port == 1 && aw < 0) aw = int'(requests[s].accepted_fab - release_cycle) + int'(release_low) - 1;
    end
    ahb = ahb_cycle < 0 ? -1 : int'(ahb_cycle - release_cycle) + int'(release_low) - 1;
    expected = early ? 10 : 11;
    if (ar != expected || aw != expected || ahb != expected + 1)
      fail($sformatf("%s: first transfer at fab_clk edge %0d on AR, %0d on AW and %0d on AHB, expected %0d, %0d and %0d",
                     what, ar, aw, ahb, expected, expected, expected + 1));
    first_transfers[early]++;

    // back to traffic
    if (kind == 1) begin
      after_sched_release();
      wait_config();
    end else begin
      wait_config();
      program_timing(t);
    end
    set_control(1, 1, 1);
    drain();
    forget_may_be_lost();
  endtask

  int first_transfers [2];

  // After a sched_clk reset no command leaves any channel until software sets CTRL.refresh_en, and
  // from then on a REF leaves every t_refi cycles on an idle channel. The first one falls due t_refi
  // cycles after the copy, which lands a few cycles after the write.
  task automatic refresh_after_reset(timing_t t);
    localparam int Interval = 150;
    longint enabled_at;
    longint refs [$];
    ahb_write(REG_REFRESH, Interval);
    set_control(1, 1, 0);
    wait_sched(2 * Interval);
    drain();
    sched_reset(4);
    for (int c = 0; c < 4; c++) timed_log[c].delete();
    wait_config();
    expect_register(REG_CTRL, CTRL_CKE, "CTRL after a sched_clk reset");
    wait_sched(4 * Interval);
    ahb_write(REG_CTRL, CTRL_ENABLE | CTRL_CKE);
    wait_config();
    wait_sched(2 * Interval);
    for (int c = 0; c < 4; c++)
      foreach (timed_log[c][k])
        fail($sformatf("refresh after a sched_clk reset: ch %0d command kind %0d in cycle %0d with CTRL.refresh_en at 0", c,
                       log_kind(timed_log[c][k]), log_cycle(timed_log[c][k])));
    ahb_write(REG_CTRL, CTRL_ENABLE | CTRL_REFRESH | CTRL_CKE);
    enabled_at = sched_cycle;
    wait_sched(4 * Interval + 40);
    for (int c = 0; c < 4; c++) begin
      refs.delete();
      foreach (timed_log[c][k]) begin
        if (log_kind(timed_log[c][k]) == CMD_REF) refs.push_back(log_cycle(timed_log[c][k]));
        else fail($sformatf("refresh after a sched_clk reset: ch %0d command kind %0d on an idle channel", c,
                            log_kind(timed_log[c][k])));
      end
      if (refs.size() < 4) begin
        fail($sformatf("refresh after a sched_clk reset: %0d REFs on ch %0d in %0d cycles after the enable", refs.size(), c,
                       4 * Interval + 40));
        continue;
      end
      if (refs[0] - enabled_at < Interval || refs[0] - enabled_at > Interval + 30)
        fail($sformatf("refresh after a sched_clk reset: first REF on ch %0d %0d cycles after the enable, t_refi %0d", c,
                       refs[0] - enabled_at, Interval));
      for (int k = 1; k < refs.size(); k++)
        if (refs[k] - refs[k - 1] != Interval)
          fail($sformatf("refresh after a sched_clk reset: REF on ch %0d %0d cycles after the previous one, t_refi %0d", c,
                         refs[k] - refs[k - 1], Interval));
      if (c == 0) note($sformatf("refresh after a sched_clk reset: first REF %0d cycles after the enable", refs[0] - enabled_at));
    end
    ahb_write(REG_REFRESH, t.t_refi);
    wait_config();
  endtask

  task automatic await_accept(int count);
    for (int k = 0; k < 400 && requests.size() < count; k++) @(posedge fab_clk or posedge sched_clk);
  endtask

  task automatic test_resets();
    timing_t t;
    t = reset_timing();
    bring_up(t, 1, 1);

    // mid-traffic, from a random state
    fork
      random_traffic(500, 4'hF);
      begin
        wait_sched(500);
        sched_reset(4);
        check_after_sched_reset("sched_clk reset in traffic");
      end
    join
    drain();
    fork
      random_traffic(500, 4'hF);
      begin
        wait_sched(500);
        fab_reset(4);
        restore_after_fab_reset(t, "fab_clk reset in traffic");
      end
    join
    drain();
    forget_may_be_lost();
    fork
      random_traffic(500, 4'hF);
      begin
        wait_sched(500);
        fork
          fab_reset(4);
          begin
            #($urandom_range(9) * 1.0);
            sched_reset(4, 1);
          end
        join
        restore_after_fab_reset(t, "both resets");
      end
    join
    drain();
    forget_may_be_lost();
    probe("both resets");

    // each cycle of the FIFO pointer transfer, both directions
    for (int d = 0; d < 8; d++) begin
      int count;
      count = requests.size() + 1;
      send(d % 4, d, 3, d, d % 2);
      await_accept(count);
      wait_sched(d);
      #(sched_period * 0.3);
      sched_reset(4, 1);
      check_after_sched_reset($sformatf("sched_clk reset %0d cycles after a handshake", d));
      probe("sched_clk reset after a handshake");
    end
    for (int d = 0; d < 6; d++) begin
      int count;
      count = requests.size() + 1;
      send(d % 4, d, 3, d, d % 2);
      await_accept(count);
      wait_fab(d);
      #3.0;
      fab_reset(4, 1);
      restore_after_fab_reset(t, $sformatf("fab_clk reset %0d cycles after a handshake", d));
      probe("fab_clk reset after a handshake");
    end

    // each cycle of the configuration copy
    for (int d = 0; d < 7; d++) begin
      ahb_write(REG_REFRESH, 32'd1092);
      wait_sched(d);
      #(sched_period * 0.4);
      sched_reset(4, 1);
      check_after_sched_reset($sformatf("sched_clk reset %0d cycles into a configuration copy", d));
      expect_register(REG_REFRESH, 32'd1092, "REFRESH kept through a sched_clk reset");
      probe("sched_clk reset in a configuration copy");
    end
    for (int d = 0; d < 5; d++) begin
      ahb_write(REG_PHYUPD, 32'h0000_00A6);
      wait_fab(d);
      #2.0;
      fab_reset(4, 1);
      restore_after_fab_reset(t, $sformatf("fab_clk reset %0d cycles into a configuration copy", d));
      probe("fab_clk reset in a configuration copy");
    end

    refresh_after_reset(t);

    // first transfer after each kind of reset, with the FIFO pointers at every value
    first_transfers[0] = 0;
    first_transfers[1] = 0;
    for (int kind = 0; kind < 3; kind++)
      for (int pointer = 0; pointer < 16; pointer++) first_transfer(kind, pointer, t);
    note($sformatf("first transfers: %0d trials with the early sched_clk edge, %0d without", first_transfers[1],
                   first_transfers[0]));
    if (first_transfers[0] == 0 || first_transfers[1] == 0) fail("first transfers: one of the two clock phases never came");

    // a request that waits at the FIFO output for a credit is lost in a fab_clk reset, also when the
    // credit comes back while the FIFO handshake is still running
    for (int d = 1; d < 6; d += 4) begin
      stale_head_reset(t, 0, d);
      stale_head_reset(t, 1, d);
    end
  endtask

  // t_rcd is raised for the trial, so that the ACT tells when the credit of the first request comes back
  task automatic stale_head_reset(timing_t t, bit port, int delay);
    timing_t slow;
    int bank;
    int stale;
    int columns;
    longint act_at;
    longint reset_at;
    longint returned;
    string what;
    what = $sformatf("fab_clk reset %0d cycles after the ACT, %s request waiting for a credit", delay,
                     port ? "AW" : "AR");
    bank = 1 + port;
    slow = t;
    slow.t_rcd = 12;
    close_banks();
    ahb_write(REG_TIMING0, timing0_word(slow));
    wait_config();
    hold_channel(0, 60);
    await_phy_ack(4'b0001);
    bank_burst(0, bank, 5, 33, port);
    wait_fab(12);
    stale = -1;
    foreach (requests[s]) if (requests[s].channel == 0 && requests[s].bank == bank) stale = s;
    timed_log[0].delete();
    act_at = UNKNOWN;
    for (int k = 0; k < 400 && act_at == UNKNOWN; k++) begin
      @(negedge sched_clk);
      foreach (timed_log[0][j])
        if (log_kind(timed_log[0][j]) == CMD_ACT && timed_log[0][j][27:24] == bank)
          act_at = log_cycle(timed_log[0][j]);
    end
    wait_sched(delay);
    #(sched_period * 0.3);
    quiet_all(300);
    reset_at = sched_cycle;
    fab_reset(4, 1);
    restore_after_fab_reset(t, what);

    // the requests inside the channel are still issued, and only then can the others be given up
    columns = -1;
    for (int k = 0; k < 40 && columns != column_count[0]; k++) begin
      columns = column_count[0];
      wait_sched(50);
    end
    drain();
    forget_may_be_lost();
    returned = UNKNOWN;
    foreach (timed_log[0][k])
      if (timed_log[0][k][0] && timed_log[0][k][27:24] == bank && returned == UNKNOWN)
        returned = log_cycle(timed_log[0][k]);
    note($sformatf("%s: ACT %0d, credit back %0d cycles after the reset, request %0d %s", what, act_at - reset_at,
                   returned - reset_at, stale, requests[stale].state == LOST ? "lost" : "issued"));
    if (act_at == UNKNOWN || returned == UNKNOWN) fail($sformatf("%s: no ACT or no column command", what));
    else if (returned - reset_at >= 7 && requests[stale].state != LOST)
      fail($sformatf("%s: the request was issued after the reset", what));
  endtask

  // registers

  task automatic test_ahb();
    timing_t t;
    timing_t r;
    logic [31:0] value;
    logic [11:0] unmapped [7] = '{12'h020, 12'h024, 12'h03C, 12'h100, 12'h404, 12'h804, 12'hFFC};
    logic [11:0] writable [5] = '{REG_CTRL, REG_TIMING0, REG_TIMING1, REG_REFRESH, REG_PHYUPD};
    logic [31:0] masks [5] = '{32'h0000_000F, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0000_03FF};
    r = reset_timing();
    sched_rst_n = 0;
    fab_rst_n = 0;
    wait_fab(6);
    @(negedge fab_clk) fab_rst_n = 1;
    @(negedge sched_clk) sched_rst_n = 1;
    wait_config();

    // reset values
    expect_register(REG_CTRL, CTRL_RESET, "reset value");
    expect_register(REG_TIMING0, timing0_word(r), "reset value");
    expect_register(REG_TIMING1, timing1_word(r), "reset value");
    expect_register(REG_REFRESH, 32'd1092, "reset value");
    expect_register(REG_PHYUPD, phyupd_word(r), "reset value");
    expect_register(REG_INJECT, 0, "reset value");
    expect_register(REG_FAULT_INJECT, 0, "reset value");
    expect_register(REG_FAULT_STATUS, 32'h1000, "reset value");
    foreach (unmapped[k]) expect_register(unmapped[k], 0, "unmapped address");

    // write and read back
    foreach (writable[k]) begin
      logic [31:0] pattern;
      ahb_write(writable[k], 32'hFFFF_FFFF);
      expect_register(writable[k], masks[k], "all ones");
      ahb_write(writable[k], 32'h0);
      expect_register(writable[k], 32'h0, "all zeros");
      pattern = $urandom();
      ahb_write(writable[k], pattern);
      expect_register(writable[k], pattern & masks[k], "pattern");
    end
    ahb_write(REG_CTRL, CTRL_RESET);
    ahb_write(REG_TIMING0, timing0_word(r));
    ahb_write(REG_TIMING1, timing1_word(r));
    ahb_write(REG_PHYUPD, phyupd_word(r));

    // writes that must change nothing
    foreach (unmapped[k]) ahb_write(unmapped[k], 32'h1234_5678 ^ k, 3'd2, 2'b10, 1, 1, 0);
    expect_register(REG_TIMING0, timing0_word(r), "after writes to unmapped addresses");
    expect_register(REG_CTRL, CTRL_RESET, "after writes to unmapped addresses");
    foreach (unmapped[k]) expect_register(unmapped[k], 0, "unmapped address after a write");
    ahb_write(REG_INJECT, 32'h00FF_FFF0, 3'd2, 2'b10, 1, 1, 0);
    expect_register(REG_INJECT, 0, "INJECT is write-only");
    ahb_write(REG_FAULT_INJECT, 32'h0000_007C, 3'd2, 2'b10, 1, 1, 0);
    expect_register(REG_FAULT_INJECT, 0, "FAULT_INJECT is write-only");
    ahb_write(REG_FAULT_STATUS, 32'hFFFF_FFFF, 3'd2, 2'b10, 1, 1, 0);
    wait_config();
    expect_register(REG_FAULT_STATUS, 32'h1000, "FAULT_STATUS with no fault");
    ahb_write(REG_REFRESH, 32'd777);
    ahb_write(REG_REFRESH, 32'd111, 3'd2, 2'b00, 1, 1, 0);
    ahb_write(REG_REFRESH, 32'd222, 3'd2, 2'b01, 1, 1, 0);
    ahb_write(REG_REFRESH, 32'd333, 3'd2, 2'b10, 0, 1, 0);
    ahb_write(REG_REFRESH, 32'd444, 3'd2, 2'b10, 1, 0, 0);
    expect_register(REG_REFRESH, 32'd777, "after IDLE, BUSY, unselected and not-ready transfers");
    ahb_write(REG_REFRESH, 32'd555, 3'd2, 2'b11);
    expect_register(REG_REFRESH, 32'd555, "SEQ transfer");
    ahb_write(REG_REFRESH, 32'h0001_0666, 3'd0);
    ahb_read(REG_REFRESH, value, 3'd1);
    if (value !== 32'h0666) fail($sformatf("byte-size write and halfword read of REFRESH gave %h", value));

    // pipelined transfers: two writes back to back, then a read in the next cycle
    @(posedge fab_clk);
    #1;
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1;
    ahb_hsize = 3'd2;
    ahb_haddr = REG_PHYUPD;
    @(posedge fab_clk);
    #1;
    ahb_haddr = REG_REFRESH;
    ahb_hwdata = 32'h0000_0123;
    @(posedge fab_clk);
    #1;
    ahb_hwrite = 0;
    ahb_haddr = REG_PHYUPD;
    ahb_hwdata = 32'h0000_0999;
    @(posedge fab_clk);
    #1;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    @(posedge fab_clk);
    if (ahb_hrdata !== 32'h0000_0123) fail($sformatf("pipelined read of PHYUPD gave %h", ahb_hrdata));
    register_written(REG_PHYUPD, 32'h0000_0123);
    register_written(REG_REFRESH, 32'h0000_0999);
    expect_register(REG_REFRESH, 32'h0000_0999, "second of two pipelined writes");

    // the values reach the scheduler
    t = reset_timing();
    t.t_rcd = 9;
    t.t_ras = 13;
    t.t_rp = 6;
    t.t_rc = 22;
    t.t_rtp = 4;
    t.t_refi = 150;
    t.rd_idle = 20;
    bring_up(t, 1, 1);
    for (int c = 0; c < 4; c++) calm[c] = 1;
    timed_log[0].delete();
    send(0, 1, 5, 0, 0);
    send(0, 1, 6, 1, 0);
    drain();
    begin
      longint act [$];
      longint read_at [$];
      longint pre_at [$];
      foreach (timed_log[0][k]) begin
        if (log_kind(timed_log[0][k]) == CMD_ACT) act.push_back(log_cycle(timed_log[0][k]));
        if (log_kind(timed_log[0][k]) == CMD_READ) read_at.push_back(log_cycle(timed_log[0][k]));
        if (log_kind(timed_log[0][k]) == CMD_PRE) pre_at.push_back(log_cycle(timed_log[0][k]));
      end
      if (act.size() != 2 || read_at.size() != 4 || pre_at.size() != 1) begin
        fail($sformatf("register check: %0d ACT, %0d READ, %0d PRE on ch 0", act.size(), read_at.size(), pre_at.size()));
      end else begin
        if (read_at[0] - act[0] != 9) fail($sformatf("ACT to READ %0d cycles with t_rcd 9", read_at[0] - act[0]));
        if (pre_at[0] - act[0] != 14)
          fail($sformatf("ACT to PRE %0d cycles, t_ras 13 and t_rtp 4 after the second READ give 14", pre_at[0] - act[0]));
        if (act[1] - act[0] != 22) fail($sformatf("ACT to ACT %0d cycles with t_rc 22 and t_rp 6", act[1] - act[0]));
      end
    end
    wait_sched(500);
    for (int c = 0; c < 4; c++)
      if (refreshes[c] < 3) fail($sformatf("ch %0d: %0d refreshes in 500 cycles with t_refi 150", c, refreshes[c]));
    begin
      longint start;
      send(1, 0, 1, 0, 0);
      drain();
      phy_hold[1] = 2;
      phy_updates[1]++;
      start = sched_cycle;
      for (int k = 0; k < 200 && phyupd_acks[1] == 0; k++) @(posedge sched_clk);
      if (phyupd_acks[1] == 0) fail("PHY update not acknowledged");
    end
    ahb_write(REG_CTRL, CTRL_ENABLE | CTRL_REFRESH);
    wait_config();
    wait_sched(80);
    ahb_write(REG_CTRL, CTRL_ENABLE | CTRL_REFRESH | CTRL_CKE | CTRL_ODT);
    wait_config();
    send(2, 2, 2, 2, 1);
    drain();
  endtask

  // directed vectors from the reference model

  logic [63:0] vectors [0:16383];

  // a case record waits [63:52] fab_clk cycles after the previous one, and bits [40:32] give its opcode
  // opcode 0 sends a request with write [51], qos [50:47], ID [46:41] and AXI address [31:0]
  // opcode 1 writes [31:0] to the register at word address [50:41] and waits as the bench's own task for it does
  // opcode 2 waits until the recovery of channel [42:41] has ended, and the case fails if the channel freezes instead
  // opcode 3 expects later requests of channel [42:41] with IDs in mask [31:0] (offset 32 if [43]) to be cancelled before any column
  localparam logic [8:0] RECORD_REQUEST = 9'h000;
  localparam logic [8:0] RECORD_WRITE = 9'h001;
  localparam logic [8:0] RECORD_RECOVERY = 9'h002;
  localparam logic [8:0] RECORD_CANCEL = 9'h003;

  task automatic run_vectors(string file, output int cases);
    int index;
    int fixed;
    int number;
    logic [63:0] word;
    logic [63:0] records [$];
    int expected [4][$];
    int notices [4][$];
    cases = 0;
    index = 0;
    for (int k = 0; k < 16384; k++) vectors[k] = 'x;
    $readmemh(file, vectors);
    forever begin
      word = vectors[index];
      index++;
      if ($isunknown(word)) begin
        fail($sformatf("%s ends without its end marker", file));
        return;
      end
      if (word == 64'hFFFF_FFFE_FFFF_FFFF) return;
      case (word[40:32])
        9'h104: begin
          number = word[31:16];
          fixed = int'(word[2:0]);
          records.delete();
          for (int c = 0; c < 4; c++) begin
            expected[c].delete();
            notices[c].delete();
          end
        end
        RECORD_REQUEST, RECORD_WRITE, RECORD_RECOVERY, RECORD_CANCEL: records.push_back(word);
        9'h102: expected[word[31:30]].push_back(int'(word[29:0]));
        9'h103: notices[word[31:30]].push_back(int'(word[29:0]));
        9'h1FF: begin
          run_case(file, number, fixed, records, expected, notices);
          cases++;
        end
        default: fail($sformatf("%s: unknown record %h", file, word));
      endcase
    end
  endtask

  function automatic string command_text(int word);
    string kinds [8] = '{"none", "ACT", "PRE", "RD", "WR", "PREA", "REF", "MRS"};
    return $sformatf("%s b%0d %0d", kinds[(word >> 27) & 7], (word >> 24) & 7, word & 16'h3FFF);
  endfunction

  // a register written by a case gets the same waits as through the bench's own tasks
  task automatic case_register(logic [11:0] address, logic [31:0] data);
    if (address == REG_INJECT) begin
      inject(data[3:0], {data[4], data[5], data[6]}, data[9:7], data[23:10]);
    end else begin
      ahb_write(address, data);
      wait_config();
    end
  endtask

  task automatic case_recovery(int channel, ref longint seen [4], input string what);
    logic [31:0] status;
    for (int k = 0; k < 1500; k++) begin
      if (recoveries[channel] > seen[channel] && !fault_recovery[channel]) begin
        seen[channel] = recoveries[channel];
        return;
      end
      ahb_read(REG_FAULT_STATUS, status);
      if (status[8 + channel]) begin
        fail($sformatf("%s: ch %0d froze, the case expects its recovery to end", what, channel));
        frozen[channel] = 1;
        lose_frozen(channel);
        return;
      end
    end
    fail($sformatf("%s: no completed recovery on ch %0d", what, channel));
  endtask

  task automatic run_case(string file, int number, int fixed, ref logic [63:0] records [$],
                          ref int expected [4][$], ref int notices [4][$]);
    string what;
    int first;
    longint seen [4];
    logic [63:0] cancel_ids [4];
    what = $sformatf("%s case %0d", file, number);
    close_banks();
    wait_sched(20);
    for (int c = 0; c < 4; c++) begin
      command_log[c].delete();
      notice_log[c].delete();
      seen[c] = recoveries[c];
      cancel_ids[c] = '0;
    end
    first = requests.size();
    logging = 1;
    foreach (records[k]) begin
      logic [63:0] record;
      int channel;
      record = records[k];
      channel = record[42:41];
      repeat (record[63:52]) @(negedge fab_clk);
      case (record[40:32])
        RECORD_REQUEST: send_raw(record[51], record[31:0], record[46:41], record[50:47],
                                 cancel_ids[record[14:13]][record[46:41]]);
        RECORD_WRITE: case_register({record[50:41], 2'b00}, record[31:0]);
        RECORD_RECOVERY: case_recovery(channel, seen, what);
        RECORD_CANCEL: begin
          if (record[43]) cancel_ids[channel][63:32] = cancel_ids[channel][63:32] | record[31:0];
          else cancel_ids[channel][31:0] = cancel_ids[channel][31:0] | record[31:0];
        end
        default: ;
      endcase
    end
    drain(6000);
    logging = 0;

    // requests that the case expects cancelled
    for (int s = first; s < requests.size(); s++)
      if (requests[s].must_cancel && requests[s].state != FLUSHED)
        fail($sformatf("%s: request %0d (ch %0d id %0d) was not cancelled (state %0d)", what, s, requests[s].channel,
                       requests[s].id, requests[s].state));

    // a case with a fault injection has no expected stream
    if (fixed[2]) begin
      for (int c = 0; c < 4; c++)
        if (expected[c].size() != 0 || notices[c].size() != 0)
          fail($sformatf("%s: expected stream for a case whose order is not fixed", what));
      return;
    end

    for (int c = 0; c < 4; c++) begin
      bit same;
      for (int b = 0; b < 8 && fixed[1]; b++) begin
        int want [$];
        int got [$];
        foreach (expected[c][k]) if (((expected[c][k] >> 24) & 7) == b) want.push_back(expected[c][k]);
        foreach (command_log[c][k]) if (((command_log[c][k] >> 24) & 7) == b) got.push_back(command_log[c][k]);
        if (want != got) begin
          fail($sformatf("%s ch %0d bank %0d: %0d commands, expected %0d", what, c, b, got.size(), want.size()));
          for (int k = 0; k < want.size() || k < got.size(); k++)
            $display("  %0d: got %s expected %s", k, k < got.size() ? command_text(got[k]) : "-",
                     k < want.size() ? command_text(want[k]) : "-");
        end
      end
      if (fixed[0]) begin
        same = expected[c].size() == command_log[c].size();
        foreach (expected[c][k]) if (same && expected[c][k] != command_log[c][k]) same = 0;
        if (!same) begin
          fail($sformatf("%s ch %0d: command order differs from the model", what, c));
          for (int k = 0; k < expected[c].size() || k < command_log[c].size(); k++)
            $display("  %0d: got %s expected %s", k, k < command_log[c].size() ? command_text(command_log[c][k]) : "-",
                     k < expected[c].size() ? command_text(expected[c][k]) : "-");
        end
        if (notices[c] != notice_log[c])
          fail($sformatf("%s ch %0d: notice order differs from the model", what, c));
      end else begin
        int want [$];
        int got [$];
        want = notices[c];
        got = notice_log[c];
        want.sort();
        got.sort();
        if (want != got) fail($sformatf("%s ch %0d: notices differ from the model", what, c));
      end
    end
  endtask

  task automatic test_vectors(string file, bit calm_flow, bit need_cases);
    timing_t t;
    int cases;
    t = reset_timing();
    bring_up(t, 0, 0);
    for (int c = 0; c < 4; c++) calm[c] = calm_flow;
    run_vectors(file, cases);
    $display("note: %0d cases from %s", cases, file);
    if (need_cases && cases == 0) fail($sformatf("%s holds no case", file));
  endtask

  // run
  string test;
  bit    started = 0;

  initial begin
    int seed;
    real limit_us;
    clear_bench();
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    case (test)
      "workload", "idle_latency", "random", "order", "pick", "cases", "flush_same_id", "refresh_phyupd", "faults",
      "frozen", "resets": ;

      // run by the upset bench around this one, which flips flops inside the block
      "upset", "override", "recovery_upset": ;
      default: begin
        fail($sformatf("unknown test %s", test));
        finish_run(test);
      end
    endcase
    limit_us = (test inside {"random", "faults", "resets", "frozen", "flush_same_id"}) ? 900 : test == "upset" ? 4000 : 400;
    $display("note: test %s, sched_clk period %0.3f ns, fab_clk period 10.000 ns", test, sched_period);
    started = 1;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test, limit_us));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // each test has its own process, which keeps the generated C++ functions small
  initial begin wait (started); if (test == "workload") begin test_workload(); finish_run(test); end end
  initial begin wait (started); if (test == "idle_latency") begin test_idle_latency(); finish_run(test); end end
  initial begin wait (started); if (test == "random") begin test_random(); finish_run(test); end end
  initial begin wait (started); if (test == "order") begin test_vectors("tests/cases/order.hex", 0, 1); finish_run(test); end end
  initial begin wait (started); if (test == "pick") begin test_vectors("tests/cases/pick.hex", 1, 1); finish_run(test); end end
  initial begin wait (started); if (test == "cases") begin test_vectors("tests/cases/cases.hex", 0, 1); finish_run(test); end end
  initial begin wait (started); if (test == "refresh_phyupd") begin test_refresh_phyupd(); finish_run(test); end end
  initial begin wait (started); if (test == "faults") begin test_faults(); finish_run(test); end end
  initial begin wait (started); if (test == "frozen") begin test_frozen(); finish_run(test); end end
  initial begin wait (started); if (test == "resets") begin test_ahb(); test_resets(); finish_run(test); end end
  initial begin wait (started); if (test == "flush_same_id") begin test_flush_same_id(); finish_run(test); end end

  task automatic finish_run(string test);
    int accepted;
    int lost;
    wait_sched(20);
    if (outstanding() != 0) begin
      fail($sformatf("%0d accepted requests without a notice at the end", outstanding()));
      report_outstanding();
    end
    accepted = requests.size();
    lost = 0;
    foreach (requests[k]) if (requests[k].state == LOST) lost++;
    $display("note: %0d requests accepted, %0d lost in resets or freezes", accepted, lost);
    for (int c = 0; c < 4; c++)
      $display("note: ch %0d: %0d column commands, %0d refreshes, %0d PHY updates, %0d recoveries, %0d flush notices, %0d head checks",
               c, column_count[c], refreshes[c], phyupd_acks[c], recoveries[c], flush_notices[c], pick_checks[c]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in test %s", errors, test);
    $finish;
  endtask

endmodule
