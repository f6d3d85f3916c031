`timescale 1ns / 1ps

module copy_status_tb;

  localparam real SchedPeriod = 7.142;
  localparam real FabPeriod   = 10.0;
  localparam int  Phases      = 16;
  localparam int  MaxGap      = 12;
  localparam int  ReadsAfter  = 24;
  localparam int  Transfers   = MaxGap + ReadsAfter + 2;

  // The interface specification gives no time by which FAULT_STATUS[12] must rise once the copy
  // is taken. This bench allows 10 fab_clk edges after the sched_clk edge that takes it, so
  // that a flag that never rises fails too.
  localparam int RiseBound = 10;

  localparam logic [11:0] RegTiming0     = 12'h004;
  localparam logic [11:0] RegTiming1     = 12'h008;
  localparam logic [11:0] RegFaultStatus = 12'h01C;

  // transfer kinds
  localparam int Idle  = 0;
  localparam int Read  = 1;
  localparam int Write = 2;

  logic        sched_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        sched_rst_n = 1'b0;
  logic        fab_rst_n = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;

  // the channels stay idle: CTRL.enable is 0 and nothing is injected
  sched_top dut (
    .sched_clk         (sched_clk),
    .fab_clk           (fab_clk),
    .scan_clk          (1'b0),
    .sched_rst_n       (sched_rst_n),
    .fab_rst_n         (fab_rst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (20'd0),
    .scan_out          (),
    .axi_arvalid       (1'b0),
    .axi_arready       (),
    .axi_araddr        (32'd0),
    .axi_arid          (6'd0),
    .axi_arqos         (4'd0),
    .axi_awvalid       (1'b0),
    .axi_awready       (),
    .axi_awaddr        (32'd0),
    .axi_awid          (6'd0),
    .axi_awqos         (4'd0),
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
    .dfi0_init_complete(1'b1),
    .dfi0_phyupd_req   (1'b0),
    .dfi1_init_complete(1'b1),
    .dfi1_phyupd_req   (1'b0),
    .dfi2_init_complete(1'b1),
    .dfi2_phyupd_req   (1'b0),
    .dfi3_init_complete(1'b1),
    .dfi3_phyupd_req   (1'b0)
  );

  // A phase request holds sched_clk low until the given time after the next fab_clk rising
  // edge. The longer low time makes one slow cycle between trials, while the block is idle.
  real align_offset = -1.0;

  initial forever #(FabPeriod / 2.0) fab_clk = ~fab_clk;

  initial begin
    forever begin
      if (align_offset >= 0.0) begin
        @(posedge fab_clk);
        #(align_offset);
        align_offset = -1.0;
      end
      sched_clk = 1'b1;
      #(SchedPeriod / 2.0);
      sched_clk = 1'b0;
      #(SchedPeriod / 2.0);
    end
  end

  // the copied registers as a partition sees them
  wire [31:0] partition_timing0 = {dut.u_channel0.cfg_t_rtp, dut.u_channel0.cfg_t_faw, dut.u_channel0.cfg_t_rrd,
                                   dut.u_channel0.cfg_t_rc, dut.u_channel0.cfg_t_ras, dut.u_channel0.cfg_t_rp,
                                   dut.u_channel0.cfg_t_rcd};
  wire [31:0] partition_timing1 = {dut.u_channel0.cfg_t_mrd, dut.u_channel0.cfg_t_rfc, dut.u_channel0.cfg_t_rpa,
                                   dut.u_channel0.cfg_t_rtw, dut.u_channel0.cfg_t_wtr, dut.u_channel0.cfg_t_wr};

  // a copy is taken at the sched_clk edge at which the partition's value first equals the
  // written one; the bench writes a value that differs from the register's earlier one
  logic [31:0] timing0_wanted;
  logic [31:0] timing1_wanted;
  bit          timing0_watch = 0;
  bit          timing1_watch = 0;
  real         timing0_taken;
  real         timing1_taken;

  always @(posedge sched_clk) begin
    real edge_time;
    edge_time = $realtime;
    #0.2;
    if (timing0_watch && partition_timing0 === timing0_wanted) begin
      timing0_taken = edge_time;
      timing0_watch = 0;
    end
    if (timing1_watch && partition_timing1 === timing1_wanted) begin
      timing1_taken = edge_time;
      timing1_watch = 0;
    end
  end

  // bench state
  int errors = 0;
  int printed = 0;
  int trials = 0;
  int judged_reads = 0;
  int rise_low = 1000;
  int rise_high = -1;
  int early_ones = 0;
  int failed_trials [MaxGap + 1];

  function automatic void fail(string message);
    errors++;
    if (printed < 60) begin
      $display("BENCH FAIL %s", message);
      printed++;
    end
  endfunction

  // one trial's transfers, by fab_clk edge of the address phase
  int          kind [Transfers];
  logic [11:0] address [Transfers];
  logic [31:0] data [Transfers];
  real         edge_time [Transfers];
  logic [31:0] read_data [Transfers];

  // Address phase k is driven 1 ns after edge k-1 and sampled at edge k, since the block's
  // clocks pass a clock_mux. Its read data is registered at edge k and sampled 1 ns later,
  // and a write's data is driven in the cycle after its address phase.
  task automatic run_transfers(int count);
    for (int k = 0; k <= count; k++) begin
      @(posedge fab_clk);
      if (k > 0) edge_time[k - 1] = $realtime;
      #1;
      if (k > 0) read_data[k - 1] = ahb_hrdata;
      ahb_hwdata = (k > 0 && kind[k - 1] == Write) ? data[k - 1] : 32'd0;
      if (k < count && kind[k] != Idle) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = kind[k] == Write;
        ahb_haddr = address[k];
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_haddr = 12'd0;
      end
    end
  endtask

  task automatic read_status(output logic [31:0] value);
    kind[0] = Read;
    address[0] = RegFaultStatus;
    run_transfers(1);
    value = read_data[0];
  endtask

  task automatic wait_copied(string what);
    logic [31:0] status;
    for (int k = 0; k < 200; k++) begin
      read_status(status);
      if (status[12] === 1'b1) return;
    end
    fail($sformatf("%s: FAULT_STATUS[12] not 1 within 200 reads", what));
  endtask

  // Judges the reads from the second transfer after the write at edge written up to edge
  // last, against the copy that took the write. A copy that was not seen counts as never taken.
  task automatic judge(int written, int last, real taken, string register_name, string situation);
    int first_after;
    int first_one;
    bit fell_reported;
    first_after = -1;
    first_one = -1;
    fell_reported = 0;
    for (int k = written + 2; k <= last; k++) begin
      bit flag;
      if (kind[k] != Read) continue;
      flag = read_data[k][12];
      judged_reads++;
      if (flag === 1'bx || flag === 1'bz) begin
        fail($sformatf("FAULT_STATUS[12] unknown in the read at %s write + %0d edges; %s", register_name, k - written,
                       situation));
      end else if (edge_time[k] <= taken) begin
        if (flag) begin
          early_ones++;
          fail($sformatf("FAULT_STATUS[12] reads 1 in the read at %s write + %0d edges, before the copy of that write is taken (%0.3f ns later); %s",
                         register_name, k - written, taken - edge_time[k], situation));
        end
      end else begin
        if (first_after < 0) first_after = k;
        if (flag && first_one < 0) begin
          first_one = k;
          rise_low = k - first_after < rise_low ? k - first_after : rise_low;
          rise_high = k - first_after > rise_high ? k - first_after : rise_high;
        end
        if (!flag && first_one >= 0 && !fell_reported) begin
          fail($sformatf("FAULT_STATUS[12] falls back to 0 in the read at %s write + %0d edges, after the copy was taken; %s",
                         register_name, k - written, situation));
          fell_reported = 1;
        end
        if (!flag && first_one < 0 && k - first_after >= RiseBound) begin
          fail($sformatf("FAULT_STATUS[12] still 0 in the read at %s write + %0d edges, %0d edges after the copy of that write; %s",
                         register_name, k - written, k - first_after + 1, situation));
          first_one = k;
        end
      end
    end
  endtask

  // A write of TIMING1 at edge 1 and of TIMING0 at edge 1 + gap, then a read of FAULT_STATUS
  // in every transfer. With reads_between the transfers between the two writes read
  // FAULT_STATUS too, else they are idle.
  logic [31:0] timing0_value = 32'h0;
  logic [31:0] timing1_value = 32'h0;

  task automatic trial(int gap, int phase, bit reads_between);
    string situation;
    string between;
    int timing0_edge;
    int count;
    logic [31:0] next_value;
    real never;
    int errors_before;
    errors_before = errors;
    between = "idle between the writes";
    if (reads_between) between = "reads between the writes";
    situation = $sformatf("gap %0d, sched_clk edge %0.3f ns after a fab_clk edge (phase %0d of %0d), %s", gap,
                          (phase + 0.5) * SchedPeriod / Phases, phase, Phases, between);
    trials++;

    // the earlier trial's copies are taken and the flag is 1
    wait_copied(situation);
    align_offset = (phase + 0.5) * SchedPeriod / Phases;
    @(posedge fab_clk);
    wait (align_offset < 0.0);

    next_value = 32'h9E37_79B1 * trials + 32'h0001_0203;
    if (next_value == timing1_value) next_value = ~next_value;
    timing1_value = next_value;
    next_value = 32'h7F4A_7C15 * trials + 32'h0A0B_0C0D;
    if (next_value == timing0_value) next_value = ~next_value;
    timing0_value = next_value;

    timing0_edge = 1 + gap;
    count = timing0_edge + ReadsAfter + 1;
    for (int k = 0; k < count; k++) begin
      kind[k] = (k == 0 || k > timing0_edge || (reads_between && k > 1)) ? Read : Idle;
      address[k] = RegFaultStatus;
      data[k] = 32'd0;
    end
    kind[1] = Write;
    address[1] = RegTiming1;
    data[1] = timing1_value;
    kind[timing0_edge] = Write;
    address[timing0_edge] = RegTiming0;
    data[timing0_edge] = timing0_value;

    never = 1.0e12;
    timing0_taken = never;
    timing1_taken = never;
    timing0_wanted = timing0_value;
    timing1_wanted = timing1_value;
    timing0_watch = 1;
    timing1_watch = 1;
    run_transfers(count);
    timing0_watch = 0;
    timing1_watch = 0;

    if (read_data[0][12] !== 1'b1) fail($sformatf("FAULT_STATUS[12] not 1 before the first write; %s", situation));
    if (timing1_taken == never) fail($sformatf("the copy of the TIMING1 write was not seen at the partition; %s", situation));
    if (timing0_taken == never) fail($sformatf("the copy of the TIMING0 write was not seen at the partition; %s", situation));
    if (timing0_taken < edge_time[timing0_edge])
      fail($sformatf("the partition shows the TIMING0 value before its write; %s", situation));
    judge(1, timing0_edge - 1, timing1_taken, "TIMING1", situation);
    judge(timing0_edge, count - 1, timing0_taken, "TIMING0", situation);
    if (errors > errors_before) failed_trials[gap]++;
  endtask

  initial begin
    logic [31:0] status;
    foreach (failed_trials[gap]) failed_trials[gap] = 0;
    $display("note: %0d gaps from 1 to %0d fab_clk cycles, %0d sched_clk phases, reads between the writes or not",
             MaxGap, MaxGap, Phases);

    // both resets, 8 fab_clk cycles
    #83.0;
    fab_rst_n = 1'b1;
    sched_rst_n = 1'b1;
    wait_copied("after the resets");
    read_status(status);
    if (status !== 32'h0000_1000) fail($sformatf("FAULT_STATUS %h after the resets", status));

    for (int gap = 1; gap <= MaxGap; gap++)
      for (int phase = 0; phase < Phases; phase++)
        for (int between = 0; between < 2; between++)
          trial(gap, phase, between);

    for (int gap = 1; gap <= MaxGap; gap++)
      $display("note: gap %0d: %0d of %0d trials failed", gap, failed_trials[gap], 2 * Phases);
    $display("note: %0d trials, %0d reads judged, %0d reads of 1 before the copy", trials, judged_reads, early_ones);
    if (rise_high >= 0)
      $display("note: FAULT_STATUS[12] rose %0d to %0d reads after the first read that follows the copy", rise_low,
               rise_high);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #5ms;
    $display("BENCH FAIL watchdog: still running after 5 ms of simulated time");
    $finish;
  end

endmodule
