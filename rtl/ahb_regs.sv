module ahb_regs (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        either_rst_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // config_sync and fault status, from other reset or clock domains
  input  logic        config_running,
  input  logic        config_current,
  input  logic [3:0]  fault_channel,
  input  logic [3:0]  fault_recovery,
  input  logic [3:0]  fault_frozen,

  output logic [3:0]  ctrl,
  output logic [31:0] timing0,
  output logic [31:0] timing1,
  output logic [15:0] refresh,
  output logic [9:0]  phyupd,
  output logic [23:0] inject,
  output logic [6:0]  fault_inject,
  output logic        reg_write,
  output logic        inject_write,
  output logic        fault_inject_write,
  output logic        fault_clear_write,
  output logic [3:0]  fault_clear_mask
);

  localparam logic [2:0] AddrCtrl        = 3'd0;
  localparam logic [2:0] AddrTiming0     = 3'd1;
  localparam logic [2:0] AddrTiming1     = 3'd2;
  localparam logic [2:0] AddrRefresh     = 3'd3;
  localparam logic [2:0] AddrPhyupd      = 3'd4;
  localparam logic [2:0] AddrInject      = 3'd5;
  localparam logic [2:0] AddrFaultInject = 3'd6;
  localparam logic [2:0] AddrFaultStatus = 3'd7;

  // reset values: enable 0, refresh_en 0, cke 0, odt_en 0; timing in cycles
  localparam logic [3:0]  CtrlReset     = 4'b0000;
  localparam logic [31:0] Timing0Reset  = {4'd2, 5'd7, 4'd2, 6'd10, 5'd7, 4'd3, 4'd3};
  localparam logic [31:0] Timing1Reset  = {6'd2, 8'd20, 4'd4, 4'd3, 5'd5, 5'd6};
  localparam logic [15:0] RefreshReset  = 16'd1092;
  localparam logic [9:0]  PhyupdReset   = {5'd5, 5'd6};

  logic        accept;
  logic        current;
  logic        stale;
  logic [11:0] status;
  logic        address_phase;
  logic        mapped;
  logic [2:0]  read_index;
  logic        write_pending;
  logic [2:0]  write_index;
  logic        forward;
  logic [31:0] stored;
  logic [31:0] written;
  logic [31:0] read_word;
  logic [1:0]  ctrl_kept;
  logic [1:0]  ctrl_cleared;

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;

  // synchronizers
  // config_running comes from flops that the sched_clk reset clears at once;
  // it is resampled here so that a sched reset cannot disturb these registers
  sync_cell u_running_sync (
    .clk  (fab_clk),
    .rst_n(fab_rst_n),
    .d    (config_running),
    .q    (accept)
  );

  sync_cell u_current_sync (
    .clk  (fab_clk),
    .rst_n(fab_rst_n),
    .d    (config_current),
    .q    (current)
  );

  for (genvar i = 0; i < 4; i++) begin : g_status_sync
    sync_cell u_channel_sync (
      .clk  (fab_clk),
      .rst_n(fab_rst_n),
      .d    (fault_channel[i]),
      .q    (status[i])
    );

    sync_cell u_recovery_sync (
      .clk  (fab_clk),
      .rst_n(fab_rst_n),
      .d    (fault_recovery[i]),
      .q    (status[4+i])
    );

    sync_cell u_frozen_sync (
      .clk  (fab_clk),
      .rst_n(fab_rst_n),
      .d    (fault_frozen[i]),
      .q    (status[8+i])
    );
  end

  // address phase
  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1] & accept;
  assign mapped        = ahb_haddr[11:5] == 7'd0;
  assign read_index    = ahb_haddr[4:2];

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      write_pending <= 1'b0;
      write_index   <= 3'd0;
    end else begin
      write_pending <= address_phase & ahb_hwrite & mapped;
      write_index   <= read_index;
    end
  end

  // The copy-done flag reaches this side a few cycles late, so a write clears
  // it here at once and it may show again only after config_sync has seen the write.
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      stale <= 1'b0;
    end else if (write_pending) begin
      stale <= 1'b1;
    end else if (!current) begin
      stale <= 1'b0;
    end
  end

  // data phase writes
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      ctrl_kept    <= CtrlReset[3:2];
      timing0      <= Timing0Reset;
      timing1      <= Timing1Reset;
      refresh      <= RefreshReset;
      phyupd       <= PhyupdReset;
      inject       <= 24'd0;
      fault_inject <= 7'd0;
    end else if (write_pending) begin
      case (write_index)
        AddrCtrl:        ctrl_kept    <= ahb_hwdata[3:2];
        AddrTiming0:     timing0      <= ahb_hwdata;
        AddrTiming1:     timing1      <= ahb_hwdata;
        AddrRefresh:     refresh      <= ahb_hwdata[15:0];
        AddrPhyupd:      phyupd       <= ahb_hwdata[9:0];
        AddrInject:      inject       <= ahb_hwdata[23:0];
        AddrFaultInject: fault_inject <= ahb_hwdata[6:0];
        default:         ;
      endcase
    end
  end

  // A sched_clk reset clears enable and refresh_en as well. The scheduler then takes every bank
  // as closed, so no request and no REF may start before software has closed the open rows.
  always_ff @(posedge fab_clk or negedge either_rst_n) begin
    if (!either_rst_n) begin
      ctrl_cleared <= CtrlReset[1:0];
    end else if (write_pending && write_index == AddrCtrl) begin
      ctrl_cleared <= ahb_hwdata[1:0];
    end
  end

  assign ctrl = {ctrl_kept, ctrl_cleared};

  // strobes, one cycle after the register update
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      reg_write          <= 1'b0;
      inject_write       <= 1'b0;
      fault_inject_write <= 1'b0;
      fault_clear_write  <= 1'b0;
      fault_clear_mask   <= 4'd0;
    end else begin
      reg_write          <= write_pending;
      inject_write       <= write_pending & (write_index == AddrInject);
      fault_inject_write <= write_pending & (write_index == AddrFaultInject);
      fault_clear_write  <= write_pending & (write_index == AddrFaultStatus);
      fault_clear_mask   <= ahb_hwdata[3:0];
    end
  end

  // read data
  // A read right behind a write to the same register is answered with the
  // data being written, because both land on the same edge.
  always_comb begin
    case (read_index)
      AddrCtrl:        stored = {28'd0, ctrl};
      AddrTiming0:     stored = timing0;
      AddrTiming1:     stored = timing1;
      AddrRefresh:     stored = {16'd0, refresh};
      AddrPhyupd:      stored = {22'd0, phyupd};
      AddrFaultStatus: stored = {19'd0, current & ~stale & ~write_pending, status};
      default:         stored = 32'd0;
    endcase

    case (read_index)
      AddrCtrl:        written = {28'd0, ahb_hwdata[3:0]};
      AddrRefresh:     written = {16'd0, ahb_hwdata[15:0]};
      AddrPhyupd:      written = {22'd0, ahb_hwdata[9:0]};
      default:         written = ahb_hwdata;
    endcase
  end

  assign forward = write_pending & (write_index == read_index) & (read_index <= AddrPhyupd);
  assign read_word = forward ? written : stored;

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      ahb_hrdata <= 32'd0;
    end else if (address_phase & ~ahb_hwrite & mapped) begin
      ahb_hrdata <= read_word;
    end else begin
      ahb_hrdata <= 32'd0;
    end
  end

endmodule
