`timescale 1ns / 1ps

module ctrl_reset_tb;

  localparam real SchedPeriod = 7.142;
  localparam real FabPeriod   = 10.0;

  // where in the cycle after E0 the pin falls, in ns
  localparam int  Offsets = 4;
  localparam real FallOffset [Offsets] = '{1.5, 4.0, 6.5, 8.5};

  // edges after the release at which the first transfer is taken at the latest (interface
  // specification, Resets), and the reset's length in fab_clk cycles
  localparam int FirstTransfer = 12;
  localparam int ResetCycles   = 30;

  localparam logic [11:0] RegCtrl        = 12'h000;
  localparam logic [11:0] RegTiming0     = 12'h004;
  localparam logic [11:0] RegTiming1     = 12'h008;
  localparam logic [11:0] RegRefresh     = 12'h00C;
  localparam logic [11:0] RegFaultStatus = 12'h01C;

  // TIMING1's reset value, whose bit 1 is set; the values written to TIMING0 and REFRESH set
  // bits 1:0 and 12 too, so a read in the window shows a bit cleared in the wrong register
  localparam logic [31:0] Timing1Reset = {6'd2, 8'd20, 4'd4, 4'd3, 5'd5, 5'd6};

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

  // the channels stay idle, with no AXI request and nothing injected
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

  initial forever #(FabPeriod / 2.0) fab_clk = ~fab_clk;
  initial forever #(SchedPeriod / 2.0) sched_clk = ~sched_clk;

  int errors = 0;
  int printed = 0;
  int trials = 0;
  int judged = 0;

  function automatic void fail(string message);
    errors++;
    if (printed < 60) begin
      $display("BENCH FAIL %s", message);
      printed++;
    end
  endfunction

  // One run of transfers, by fab_clk edge of the address phase. Address phase k is driven 1 ns
  // after edge k-1 and sampled at edge k, a write's data is driven 1 ns after its address phase's
  // edge, and read data is sampled 0.5 ns before the edge that ends its data phase, as a master
  // takes it there. With fall_edge at 0 or more, sched_rst_n, or fab_rst_n with fall_fab, falls
  // fall_offset ns after edge fall_edge.
  localparam int Slots = 8;
  int          kind [Slots];
  logic [11:0] address [Slots];
  logic [31:0] data [Slots];
  logic [31:0] read_data [Slots];
  int          fall_edge = -1;
  bit          fall_fab = 0;
  real         fall_offset = 0.0;

  task automatic clear_slots();
    for (int k = 0; k < Slots; k++) begin
      kind[k] = Idle;
      address[k] = 12'd0;
      data[k] = 32'd0;
      read_data[k] = 32'd0;
    end
  endtask

  task automatic run_transfers(int count);
    for (int k = 0; k <= count; k++) begin
      @(posedge fab_clk);
      if (k > 0 && k - 1 == fall_edge) begin
        fork
          #(fall_offset) if (fall_fab) fab_rst_n = 1'b0; else sched_rst_n = 1'b0;
        join_none
      end
      #1;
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
      if (k > 0) begin
        #(FabPeriod - 1.5);
        read_data[k - 1] = ahb_hrdata;
      end
    end
    fall_edge = -1;
  endtask

  task automatic write_register(logic [11:0] where, logic [31:0] value);
    clear_slots();
    kind[0] = Write;
    address[0] = where;
    data[0] = value;
    run_transfers(1);
  endtask

  task automatic read_register(logic [11:0] where, output logic [31:0] value);
    clear_slots();
    kind[0] = Read;
    address[0] = where;
    run_transfers(1);
    value = read_data[0];
  endtask

  task automatic wait_copied(string what);
    logic [31:0] status;
    for (int k = 0; k < 100; k++) begin
      read_register(RegFaultStatus, status);
      if (status[12] === 1'b1) return;
    end
    fail($sformatf("%s: FAULT_STATUS[12] not 1 within 100 reads", what));
  endtask

  function automatic void expect_read(string situation, string what, logic [31:0] value, logic [31:0] wanted);
    judged++;
    if (value !== wanted)
      fail($sformatf("%s: %s returned 0x%h, expected 0x%h", situation, what, value, wanted));
  endfunction

  // register values before the reset of a trial
  logic [31:0] timing0_value = 32'h0;

  // sched_rst_n alone falls between edges E0 and E1. The address phases at E1 and E2 are still
  // taken, and at E2 the fab_clk side takes the reset, which clears CTRL.enable and
  // CTRL.refresh_en and starts a new copy, so the read at E2 returns them and FAULT_STATUS[12]
  // as 0. Other registers keep their values through the reset.
  //   case 0: CTRL 0x4; E1 write CTRL 0xf; E2 read CTRL (0xc); E3 read CTRL (ignored, 0)
  //   case 1: CTRL 0x7; E1 read CTRL (0x7, not yet cleared); E2 read CTRL (0x4)
  //   case 2: CTRL 0x4; E0 write CTRL 0xb; E1 read CTRL (0xb); E2 read CTRL (0x8)
  //   case 3: CTRL 0x7; E1 write TIMING0; E2 read TIMING0 (as written)
  //   case 4: CTRL 0x7; E1 write REFRESH 0x1403; E2 read REFRESH (0x1403)
  //   case 5: CTRL 0x7; E2 read TIMING1 (its reset value, bit 1 set)
  //   case 6: CTRL 0x7; E1 read FAULT_STATUS (0x1000, copied); E2 read FAULT_STATUS (0)
  //   case 7: CTRL 0x7; fab_rst_n alone falls; E1 read CTRL, E2 read TIMING1 (0, in reset)
  localparam int Cases = 8;

  task automatic trial(int which, int offset);
    string       situation;
    logic [31:0] ctrl_before;
    logic [31:0] ctrl_after;
    logic [31:0] value;
    trials++;
    situation = $sformatf("case %0d, %s falls %0.1f ns after E0", which, which == 7 ? "fab_rst_n" : "sched_rst_n",
                          FallOffset[offset]);

    // set-up, with the copy taken
    ctrl_before = (which == 0 || which == 2) ? 32'h4 : 32'h7;
    write_register(RegCtrl, ctrl_before);
    write_register(RegTiming1, Timing1Reset);
    timing0_value = (32'h1234_4670 + 32'h0101_0100 * trials) | 32'h0000_1003;
    wait_copied(situation);

    // E0 to E3 are the edges of slots 0 to 3
    clear_slots();
    case (which)
      0: begin
        kind[1] = Write; address[1] = RegCtrl; data[1] = 32'hf;
        kind[2] = Read;  address[2] = RegCtrl;
        kind[3] = Read;  address[3] = RegCtrl;
      end
      1: begin
        kind[1] = Read;  address[1] = RegCtrl;
        kind[2] = Read;  address[2] = RegCtrl;
      end
      2: begin
        kind[0] = Write; address[0] = RegCtrl; data[0] = 32'hb;
        kind[1] = Read;  address[1] = RegCtrl;
        kind[2] = Read;  address[2] = RegCtrl;
      end
      3: begin
        kind[1] = Write; address[1] = RegTiming0; data[1] = timing0_value;
        kind[2] = Read;  address[2] = RegTiming0;
      end
      4: begin
        kind[1] = Write; address[1] = RegRefresh; data[1] = 32'h1403;
        kind[2] = Read;  address[2] = RegRefresh;
      end
      5: begin
        kind[2] = Read;  address[2] = RegTiming1;
      end
      6: begin
        kind[1] = Read;  address[1] = RegFaultStatus;
        kind[2] = Read;  address[2] = RegFaultStatus;
      end
      default: begin
        kind[1] = Read;  address[1] = RegCtrl;
        kind[2] = Read;  address[2] = RegTiming1;
      end
    endcase
    fall_edge = 0;
    fall_fab = which == 7;
    fall_offset = FallOffset[offset];
    run_transfers(4);

    case (which)
      0: begin
        expect_read(situation, "the read of CTRL at E2", read_data[2], 32'hc);
        expect_read(situation, "the read of CTRL at E3", read_data[3], 32'h0);
        ctrl_after = 32'hc;
      end
      1: begin
        expect_read(situation, "the read of CTRL at E1", read_data[1], 32'h7);
        expect_read(situation, "the read of CTRL at E2", read_data[2], 32'h4);
        ctrl_after = 32'h4;
      end
      2: begin
        expect_read(situation, "the read of CTRL at E1", read_data[1], 32'hb);
        expect_read(situation, "the read of CTRL at E2", read_data[2], 32'h8);
        ctrl_after = 32'h8;
      end
      3: begin
        expect_read(situation, "the read of TIMING0 at E2", read_data[2], timing0_value);
        ctrl_after = 32'h4;
      end
      4: begin
        expect_read(situation, "the read of REFRESH at E2", read_data[2], 32'h1403);
        ctrl_after = 32'h4;
      end
      5: begin
        expect_read(situation, "the read of TIMING1 at E2", read_data[2], Timing1Reset);
        ctrl_after = 32'h4;
      end
      6: begin
        expect_read(situation, "the read of FAULT_STATUS at E1", read_data[1], 32'h1000);
        expect_read(situation, "the read of FAULT_STATUS at E2", read_data[2], 32'h0);
        ctrl_after = 32'h4;
      end
      default: begin
        expect_read(situation, "the read of CTRL at E1", read_data[1], 32'h0);
        expect_read(situation, "the read of TIMING1 at E2", read_data[2], 32'h0);
        ctrl_after = 32'h0;
      end
    endcase

    // the reset held, released between edges, and the documented wait
    repeat (ResetCycles) @(posedge fab_clk);
    #3.3;
    sched_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (FirstTransfer) @(posedge fab_clk);
    read_register(RegCtrl, value);
    expect_read(situation, "the read of CTRL after the release", value, ctrl_after);
    if (which == 3) begin
      read_register(RegTiming0, value);
      expect_read(situation, "the read of TIMING0 after the release", value, timing0_value);
    end
    if (which == 4) begin
      read_register(RegRefresh, value);
      expect_read(situation, "the read of REFRESH after the release", value, 32'h1403);
      write_register(RegRefresh, 32'd1092);
    end
  endtask

  initial begin
    $display("note: %0d cases, %0d offsets of the pin's fall after E0", Cases, Offsets);

    // both resets, 8 fab_clk cycles
    #83.0;
    fab_rst_n = 1'b1;
    sched_rst_n = 1'b1;
    wait_copied("after the resets");

    for (int which = 0; which < Cases; which++)
      for (int offset = 0; offset < Offsets; offset++)
        trial(which, offset);

    $display("note: %0d trials, %0d reads judged", trials, judged);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog: still running after 2 ms of simulated time");
    $finish;
  end

endmodule
