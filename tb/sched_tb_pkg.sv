package sched_tb_pkg;

  localparam longint NEVER = -64'sd1000000;
  localparam longint UNKNOWN = 64'sd1000000000000;
  localparam int MAX_PRINTED = 40;

  // registers
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_TIMING0 = 12'h004;
  localparam logic [11:0] REG_TIMING1 = 12'h008;
  localparam logic [11:0] REG_REFRESH = 12'h00C;
  localparam logic [11:0] REG_PHYUPD = 12'h010;
  localparam logic [11:0] REG_INJECT = 12'h014;
  localparam logic [11:0] REG_FAULT_INJECT = 12'h018;
  localparam logic [11:0] REG_FAULT_STATUS = 12'h01C;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_REFRESH = 32'h2;
  localparam logic [31:0] CTRL_CKE = 32'h4;
  localparam logic [31:0] CTRL_ODT = 32'h8;
  localparam logic [31:0] CTRL_RESET = 32'h0;

  // command kinds, as in the vector files
  localparam int CMD_NONE = 0;
  localparam int CMD_ACT = 1;
  localparam int CMD_PRE = 2;
  localparam int CMD_READ = 3;
  localparam int CMD_WRITE = 4;
  localparam int CMD_PREA = 5;
  localparam int CMD_REF = 6;
  localparam int CMD_MRS = 7;

  typedef struct {
    int t_rcd;
    int t_rp;
    int t_ras;
    int t_rc;
    int t_rrd;
    int t_faw;
    int t_rtp;
    int t_wr;
    int t_wtr;
    int t_rtw;
    int t_rpa;
    int t_rfc;
    int t_mrd;
    int t_refi;
    int rd_idle;
    int wr_idle;
  } timing_t;

  typedef enum int {QUEUED, STARTED, DONE, FLUSHED, LOST} state_t;

  typedef struct {
    int channel;
    int bank;
    int row;
    int line;
    int id;
    int port;
    int qos;
    bit write;
    longint accepted;
    longint accepted_fab;
    longint published;
    state_t state;
    bit may_be_lost;
    bit lose_on_reset;
    longint entered_by;
    longint started_at;
    longint first_command;
    bit must_cancel;
    int notices;
  } request_t;

  typedef struct {
    logic [31:0] address;
    int id;
    int qos;
    bit must_cancel;
  } send_t;

  timing_t timing;
  bit ctrl_enable;
  bit ctrl_refresh;
  bit ctrl_cke;
  bit ctrl_odt;
  longint config_changed_at;

  longint sched_cycle;
  longint sched_edges;
  longint fab_cycle;

  request_t requests[$];
  int live[4][8][$];

  // the data path's view: requests of each channel, bank and direction without a notice, in
  // acceptance order, and the latest one with an issue notice
  int unnoticed[4][8][2][$];
  int last_issued[4][8][2];
  int port_open[2][$];
  int port_last[2];
  bit lose_until_stopped[2];

  bit calm[4];
  bit pick_check[4];
  longint quiet_until[4];
  longint refresh_start[4];
  bit frozen[4];
  longint frozen_at[4];

  typedef struct {
    bit ras_n;
    bit cas_n;
    bit we_n;
    int bank;
    int address;
  } inject_t;
  inject_t inject_expect[4][$];

  // requests each AXI port took since the last reset, which clears both FIFO pointers
  int fifo_count[2];

  send_t send_queue[2][$];
  bit sender_busy[2];
  bit id_busy[4][2][64];
  longint prea_count[4];
  logic [63:0] timed_log[4][$];

  bit phy_init[4];
  int phy_updates[4];
  int phy_hold[4];

  int command_log[4][$];
  int notice_log[4][$];
  bit logging;

  longint column_count[4];
  longint phyupd_acks[4];
  longint refreshes[4];
  longint recoveries[4];
  longint flush_notices[4];
  longint pick_checks[4];

  // cycle in which an upset of a channel's checked register is at its ports, which the upset bench sets
  longint upset_cycle[4];

  // an armed fault injection allows one recovery, once a request has followed it
  bit fault_armed[4];
  int faults_allowed[4];

  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_PRINTED || (message.substr(0, 2) != "ch" && errors <= 4 * MAX_PRINTED))
      $display("BENCH FAIL %s (sched cycle %0d)", message, sched_cycle);
    if (errors == 2000) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("note: %s", message);
  endfunction

  function automatic int at_least_one(int value);
    return value < 1 ? 1 : value;
  endfunction

  function automatic timing_t reset_timing();
    timing_t t;
    t.t_rcd = 3;
    t.t_rp = 3;
    t.t_ras = 7;
    t.t_rc = 10;
    t.t_rrd = 2;
    t.t_faw = 7;
    t.t_rtp = 2;
    t.t_wr = 6;
    t.t_wtr = 5;
    t.t_rtw = 3;
    t.t_rpa = 4;
    t.t_rfc = 20;
    t.t_mrd = 2;
    t.t_refi = 1092;
    t.rd_idle = 6;
    t.wr_idle = 5;
    return t;
  endfunction

  function automatic logic [31:0] timing0_word(timing_t t);
    return {t.t_rtp[3:0], t.t_faw[4:0], t.t_rrd[3:0], t.t_rc[5:0], t.t_ras[4:0], t.t_rp[3:0], t.t_rcd[3:0]};
  endfunction

  function automatic logic [31:0] timing1_word(timing_t t);
    return {t.t_mrd[5:0], t.t_rfc[7:0], t.t_rpa[3:0], t.t_rtw[3:0], t.t_wtr[4:0], t.t_wr[4:0]};
  endfunction

  function automatic logic [31:0] phyupd_word(timing_t t);
    return {22'd0, t.wr_idle[4:0], t.rd_idle[4:0]};
  endfunction

  function automatic void register_written(logic [11:0] address, logic [31:0] data);
    if (address inside {REG_CTRL, REG_TIMING0, REG_TIMING1, REG_REFRESH, REG_PHYUPD}) config_changed_at = sched_cycle;
    case (address)
      REG_CTRL: begin
        ctrl_enable = data[0];
        ctrl_refresh = data[1];
        ctrl_cke = data[2];
        ctrl_odt = data[3];
      end
      REG_TIMING0: begin
        timing.t_rcd = data[3:0];
        timing.t_rp = data[7:4];
        timing.t_ras = data[12:8];
        timing.t_rc = data[18:13];
        timing.t_rrd = data[22:19];
        timing.t_faw = data[27:23];
        timing.t_rtp = data[31:28];
      end
      REG_TIMING1: begin
        timing.t_wr = data[4:0];
        timing.t_wtr = data[9:5];
        timing.t_rtw = data[13:10];
        timing.t_rpa = data[17:14];
        timing.t_rfc = data[25:18];
        timing.t_mrd = data[31:26];
      end
      REG_REFRESH: timing.t_refi = data[15:0];
      REG_PHYUPD: begin
        timing.rd_idle = data[4:0];
        timing.wr_idle = data[9:5];
      end
      REG_FAULT_INJECT: fault_armed[data[1:0]] = data[6:2] != 5'd31;
      default: ;
    endcase
  endfunction

  function automatic logic [31:0] ctrl_word();
    return {28'd0, ctrl_odt, ctrl_cke, ctrl_refresh, ctrl_enable};
  endfunction

  function automatic void registers_reset();
    timing = reset_timing();
    ctrl_enable = CTRL_RESET[0];
    ctrl_refresh = CTRL_RESET[1];
    ctrl_cke = CTRL_RESET[2];
    ctrl_odt = CTRL_RESET[3];
    config_changed_at = sched_cycle;
  endfunction

  function automatic logic [31:0] address_of(int channel, int bank, int row, int line);
    return {row[13:0], bank[2:0], channel[1:0], line[6:0], 6'd0};
  endfunction

  // scoreboard

  function automatic longint max_of(longint a, longint b);
    return a > b ? a : b;
  endfunction

  function automatic longint min_of(longint a, longint b);
    return a < b ? a : b;
  endfunction


  function automatic int live_count(int channel, int bank);
    return live[channel][bank].size();
  endfunction

  function automatic int accept(int port, logic [31:0] address, int id, int qos, bit must_cancel = 0);
    request_t r;
    int serial;
    r.port = port;
    r.write = (port == 1);
    r.line = address[12:6];
    r.channel = address[14:13];
    r.bank = address[17:15];
    r.row = address[31:18];
    r.id = id;
    r.qos = qos;
    r.accepted = sched_edges;
    r.accepted_fab = fab_cycle;
    r.published = NEVER;
    r.state = QUEUED;
    r.may_be_lost = 0;
    r.lose_on_reset = lose_until_stopped[port];
    r.started_at = NEVER;
    r.first_command = NEVER;
    r.entered_by = UNKNOWN;
    r.must_cancel = must_cancel;
    r.notices = 0;
    if (fault_armed[r.channel] && !frozen[r.channel]) begin
      fault_armed[r.channel] = 0;
      faults_allowed[r.channel]++;
    end
    if (frozen[r.channel]) begin
      r.entered_by = UNKNOWN;
    end else if (calm[r.channel] && qos == 0 && live_count(r.channel, r.bank) < 12) begin
      if (port_last[port] < 0) r.entered_by = r.accepted + 16;
      else if (requests[port_last[port]].entered_by < UNKNOWN)
        r.entered_by = max_of(r.accepted + 16, requests[port_last[port]].entered_by + 2);
    end
    requests.push_back(r);
    serial = requests.size() - 1;
    if (r.lose_on_reset) begin
      requests[serial].state = LOST;
    end else begin
      live[r.channel][r.bank].push_back(serial);
      unnoticed[r.channel][r.bank][r.write].push_back(serial);
    end
    port_open[port].push_back(serial);
    port_last[port] = serial;
    fifo_count[port]++;
    return serial;
  endfunction

  function automatic longint entry_low(int serial);
    return requests[serial].accepted + 9;
  endfunction

  // a request was seen at the port in cycle t, so it and every earlier one of its AXI
  // channel had left the ingress FIFO
  function automatic void observed(int serial, longint t);
    int port;
    int s;
    port = requests[serial].port;
    requests[serial].entered_by = min_of(requests[serial].entered_by, t);
    while (port_open[port].size() > 0 && port_open[port][0] <= serial) begin
      s = port_open[port].pop_front();
      if (s != serial) requests[s].entered_by = min_of(requests[s].entered_by, t - 1);
    end
  endfunction

  function automatic bit surely_before(int first, int second);
    if (requests[first].port == requests[second].port) return first < second;
    return requests[first].entered_by < entry_low(second);
  endfunction

  function automatic void settle(int serial, state_t state);
    requests[serial].state = state;
    id_busy[requests[serial].channel][requests[serial].write][requests[serial].id] = 0;
  endfunction

  function automatic void drop_unnoticed(int serial);
    int channel;
    int bank;
    bit write;
    channel = requests[serial].channel;
    bank = requests[serial].bank;
    write = requests[serial].write;
    foreach (unnoticed[channel][bank][write][k]) begin
      if (unnoticed[channel][bank][write][k] == serial) begin
        unnoticed[channel][bank][write].delete(k);
        return;
      end
    end
  endfunction

  function automatic void drop_live(int serial);
    int channel;
    int bank;
    channel = requests[serial].channel;
    bank = requests[serial].bank;
    foreach (live[channel][bank][k]) begin
      if (live[channel][bank][k] == serial) begin
        live[channel][bank].delete(k);
        return;
      end
    end
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    for (int c = 0; c < 4; c++)
      for (int b = 0; b < 8; b++)
        foreach (live[c][b][k])
          if (!requests[live[c][b][k]].may_be_lost) count++;
    return count;
  endfunction

  // every request still live is lost in a sched_clk reset, and so is every request accepted
  // before the write side of its FIFO has stopped
  function automatic void lose_all();
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < 8; b++) begin
        foreach (live[c][b][k]) settle(live[c][b][k], LOST);
        live[c][b].delete();
        for (int w = 0; w < 2; w++) begin
          unnoticed[c][b][w].delete();
          last_issued[c][b][w] = -1;
        end
      end
      fault_armed[c] = 0;
      faults_allowed[c] = 0;
    end
    port_open[0].delete();
    port_open[1].delete();
    port_last[0] = -1;
    port_last[1] = -1;
  endfunction

  function automatic void may_lose_all();
    for (int c = 0; c < 4; c++)
      for (int b = 0; b < 8; b++)
        foreach (live[c][b][k])
          if (requests[live[c][b][k]].state == QUEUED) requests[live[c][b][k]].may_be_lost = 1;
    port_last[0] = -1;
    port_last[1] = -1;
  endfunction

  function automatic void forget_may_be_lost();
    int serial;
    for (int c = 0; c < 4; c++)
      for (int b = 0; b < 8; b++)
        for (int k = live[c][b].size() - 1; k >= 0; k--) begin
          serial = live[c][b][k];
          if (requests[serial].may_be_lost) begin
            settle(serial, LOST);
            live[c][b].delete(k);
            drop_unnoticed(serial);
          end
        end
  endfunction

  // Requests inside a frozen channel are lost, but those still in an ingress FIFO or at the router
  // come back as drop notices, and the bench can't tell the two apart, so all are left open to either.
  function automatic void lose_frozen(int channel);
    for (int b = 0; b < 8; b++)
      foreach (live[channel][b][k]) requests[live[channel][b][k]].may_be_lost = 1;
  endfunction

  // The request that a notice refers to by the data path's rule, or -1 with the reason. A request
  // that may have been lost in a fab_clk reset or a freeze is passed over when its ID differs,
  // since it may never get a notice.
  function automatic int notice_request(int channel, int bank, bit write, int id, bit override, output string problem);
    int s;
    problem = "";
    if (override) begin
      s = last_issued[channel][bank][write];
      if (s < 0) begin
        problem = "override with no earlier issue notice on its bank and direction";
        return -1;
      end
      if (requests[s].id != id) begin
        problem = $sformatf("override refers to request %0d, whose id is %0d", s, requests[s].id);
        return -1;
      end
      return s;
    end
    foreach (unnoticed[channel][bank][write][k]) begin
      s = unnoticed[channel][bank][write][k];
      if (requests[s].id == id) return s;
      if (!requests[s].may_be_lost) begin
        problem = $sformatf("refers to request %0d, whose id is %0d", s, requests[s].id);
        return -1;
      end
    end
    problem = "no request of its bank and direction is without a notice";
    return -1;
  endfunction

  // the notice is taken by its request, and requests passed over ahead of it are lost
  function automatic void take_notice(int serial, bit issue, bit override);
    int channel;
    int bank;
    bit write;
    int s;
    channel = requests[serial].channel;
    bank = requests[serial].bank;
    write = requests[serial].write;
    requests[serial].notices++;
    if (issue) last_issued[channel][bank][write] = serial;
    if (override) return;
    while (unnoticed[channel][bank][write].size() > 0 && unnoticed[channel][bank][write][0] != serial) begin
      s = unnoticed[channel][bank][write].pop_front();
      if (!requests[s].may_be_lost) begin
        fail($sformatf("ch %0d: request %0d passed over by a notice", channel, s));
      end else begin
        settle(s, LOST);
        drop_live(s);
      end
    end
    if (unnoticed[channel][bank][write].size() > 0) void'(unnoticed[channel][bank][write].pop_front());
  endfunction

  function automatic void clear_bench();
    sched_cycle = 0;
    sched_edges = 0;
    fab_cycle = 0;
    requests.delete();
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < 8; b++) begin
        live[c][b].delete();
        for (int w = 0; w < 2; w++) begin
          unnoticed[c][b][w].delete();
          last_issued[c][b][w] = -1;
        end
      end
      calm[c] = 0;
      pick_check[c] = 0;
      quiet_until[c] = 0;
      refresh_start[c] = 0;
      frozen[c] = 0;
      inject_expect[c].delete();
      command_log[c].delete();
      notice_log[c].delete();
      column_count[c] = 0;
      prea_count[c] = 0;
      timed_log[c].delete();
      phy_init[c] = 0;
      phy_updates[c] = 0;
      phy_hold[c] = 4;
      for (int w = 0; w < 2; w++)
        for (int i = 0; i < 64; i++) id_busy[c][w][i] = 0;
      phyupd_acks[c] = 0;
      refreshes[c] = 0;
      recoveries[c] = 0;
      flush_notices[c] = 0;
      pick_checks[c] = 0;
      fault_armed[c] = 0;
      faults_allowed[c] = 0;
      upset_cycle[c] = NEVER;
    end
    port_open[0].delete();
    port_open[1].delete();
    send_queue[0].delete();
    send_queue[1].delete();
    port_last[0] = -1;
    port_last[1] = -1;
    fifo_count[0] = 0;
    fifo_count[1] = 0;
    lose_until_stopped[0] = 0;
    lose_until_stopped[1] = 0;
    logging = 0;
    errors = 0;
    registers_reset();
  endfunction

endpackage
