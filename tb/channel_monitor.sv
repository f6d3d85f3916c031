module channel_monitor
  import sched_tb_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic [1:0]  channel,
  input logic [13:0] address_p0,
  input logic [13:0] address_p1,
  input logic [2:0]  bank_p0,
  input logic [2:0]  bank_p1,
  input logic        ras_n_p0,
  input logic        cas_n_p0,
  input logic        we_n_p0,
  input logic        cs_n_p0,
  input logic        cke_p0,
  input logic        odt_p0,
  input logic        ras_n_p1,
  input logic        cas_n_p1,
  input logic        we_n_p1,
  input logic        cs_n_p1,
  input logic        cke_p1,
  input logic        odt_p1,
  input logic        init_complete,
  input logic        phyupd_req,
  input logic        phyupd_ack,
  input logic        issue_valid,
  input logic        issue_write,
  input logic        issue_flush,
  input logic [5:0]  issue_id,
  input logic [2:0]  issue_bank,
  input logic        issue_override,
  input logic        fault_channel,
  input logic        fault_recovery,
  input logic        fault_frozen
);

  // a word waits at most for the other banks' refills (two each) and the freed banks' turns,
  // then three cycles, before its head slot holds it
  localparam longint REFILL_BOUND = 40;

  // a flush notice can be a frozen channel's drop notice, which is at the port two cycles after its
  // request stood at the FIFO output, six cycles earlier than a first column command can be
  localparam longint DROP_LEAD = 6;

  // dram state seen at the port
  bit     bank_open [8];
  int     open_row [8];
  longint last_act [8];
  longint last_pre [8];
  longint last_read [8];
  longint last_write [8];
  longint act_history [$];
  longint last_act_any;
  longint last_read_any;
  longint last_write_any;
  longint last_single_pre;
  longint last_ref;
  longint last_prea;
  longint last_mrd;
  longint last_command;

  // request progress per bank
  longint first_column [8][2];
  bit     second_due;
  int     second_serial;
  longint missing_check_at;
  int     missing_serial;

  // refresh
  bit     have_refresh;
  longint last_refresh;
  longint refresh_base;
  longint phy_busy_cycles;
  bit     overdue_reported;

  // phy update
  bit     req_seen;
  bit     ack_seen;
  longint req_rise;
  longint req_fall;
  longint ack_fall;
  bit     ack_late_reported;

  // recovery
  bit     recovery_seen;
  longint recovery_rise;
  longint recovery_fall;
  int     recovery_prea;
  int     recovery_ref;
  bit     recovery_commands;
  bit     recovery_refresh;
  int     walk_bank;
  longint flushes_at_rise;
  bit     frozen_reported;
  bit     flag_seen;
  longint flag_rise;
  string  held_faults [$];

  // flush notices that no request takes, judged in the next cycle, when fault_frozen may have risen
  typedef struct {
    longint t;
    int     bank;
    bit     write;
    int     id;
    bit     override;
  } notice_t;
  notice_t held_notices [$];
  bit      frozen_seen;
  bit      frozen_port_seen;
  bit      frozen_port_reported;

  // init
  longint init_low_since;
  longint inject_done;
  longint last_reset;

  function automatic string name(int serial);
    request_t r;
    r = requests[serial];
    return $sformatf("request %0d (ch %0d bank %0d row %0d line %0d id %0d %s, %s)", serial, r.channel, r.bank,
                     r.row, r.line, r.id, r.write ? "write" : "read",
                     r.state == QUEUED ? "queued" : r.state == STARTED ? $sformatf("started %0d", r.started_at) : "final");
  endfunction

  function automatic void forget_dram();
    for (int b = 0; b < 8; b++) begin
      bank_open[b] = 0;
      open_row[b] = 0;
    end
  endfunction

  function automatic void clear_progress();
    for (int b = 0; b < 8; b++) begin
      first_column[b][0] = NEVER;
      first_column[b][1] = NEVER;
    end
    second_due = 0;
    missing_check_at = UNKNOWN;
    walk_bank = 0;
  endfunction

  initial begin
    for (int b = 0; b < 8; b++) begin
      last_act[b] = NEVER;
      last_pre[b] = NEVER;
      last_read[b] = NEVER;
      last_write[b] = NEVER;
    end
    last_act_any = NEVER;
    last_read_any = NEVER;
    last_write_any = NEVER;
    last_single_pre = NEVER;
    last_ref = NEVER;
    last_prea = NEVER;
    last_mrd = NEVER;
    last_command = NEVER;
    have_refresh = 0;
    last_refresh = NEVER;
    phy_busy_cycles = 0;
    overdue_reported = 0;
    req_seen = 0;
    ack_seen = 0;
    req_rise = NEVER;
    ack_late_reported = 0;
    recovery_prea = 0;
    recovery_ref = 0;
    recovery_commands = 1;
    frozen_reported = 0;
    frozen_seen = 0;
    frozen_port_seen = 0;
    frozen_port_reported = 0;
    flag_seen = 0;
    flag_rise = NEVER;
    flushes_at_rise = 0;
    missing_serial = 0;
    second_serial = 0;
    refresh_base = NEVER;
    req_fall = NEVER;
    ack_fall = NEVER;
    recovery_fall = NEVER;
    recovery_rise = NEVER;
    recovery_seen = 0;
    init_low_since = 0;
    inject_done = NEVER;
    last_reset = NEVER;
    forget_dram();
    clear_progress();
  end

  // timing rules

  function automatic bit met(longint t, longint since, int limit);
    return t - since >= at_least_one(limit);
  endfunction

  function automatic void rule(longint t, longint since, int limit, string what);
    if (!met(t, since, limit))
      fail($sformatf("ch %0d: %s violated, %0d cycles after the first command, needs %0d", channel, what,
                     t - since, at_least_one(limit)));
  endfunction

  function automatic bit any_ok(longint t);
    return met(t, last_ref, timing.t_rfc) && met(t, last_mrd, timing.t_mrd) && met(t, last_prea, timing.t_rpa);
  endfunction

  function automatic bit column_ok(longint t, int bank, int row, bit write);
    if (!bank_open[bank] || open_row[bank] != row) return 0;
    if (!met(t, last_act[bank], timing.t_rcd)) return 0;
    if (write && !met(t, last_read_any, timing.t_rtw)) return 0;
    if (!write && !met(t, last_write_any, timing.t_wtr)) return 0;
    return any_ok(t);
  endfunction

  function automatic bit act_ok(longint t, int bank);
    if (bank_open[bank]) return 0;
    if (!met(t, last_act[bank], timing.t_rc) || !met(t, last_pre[bank], timing.t_rp)) return 0;
    if (!met(t, last_act_any, timing.t_rrd)) return 0;
    if (act_history.size() >= 4 && !met(t, act_history[act_history.size() - 4], timing.t_faw)) return 0;
    return any_ok(t);
  endfunction

  function automatic bit pre_ok(longint t, int bank);
    if (!met(t, last_act[bank], timing.t_ras)) return 0;
    if (!met(t, last_read[bank], timing.t_rtp) || !met(t, last_write[bank], timing.t_wr)) return 0;
    return any_ok(t);
  endfunction

  function automatic void check_timing(longint t, int kind, int bank);
    rule(t, last_ref, timing.t_rfc, "t_rfc (REF to any command)");
    rule(t, last_mrd, timing.t_mrd, "t_mrd (injected command to any command)");
    rule(t, last_prea, timing.t_rpa, "t_rpa (PRE all to any command)");
    case (kind)
      CMD_ACT: begin
        if (bank_open[bank]) fail($sformatf("ch %0d: ACT to open bank %0d", channel, bank));
        rule(t, last_act[bank], timing.t_rc, "t_rc (ACT to ACT, same bank)");
        rule(t, last_pre[bank], timing.t_rp, "t_rp (PRE to ACT, same bank)");
        rule(t, last_act_any, timing.t_rrd, "t_rrd (ACT to ACT)");
        if (act_history.size() >= 4)
          rule(t, act_history[act_history.size() - 4], timing.t_faw, "t_faw (four-activate window)");
      end
      CMD_READ, CMD_WRITE: begin
        if (!bank_open[bank]) fail($sformatf("ch %0d: column command to closed bank %0d", channel, bank));
        rule(t, last_act[bank], timing.t_rcd, "t_rcd (ACT to column)");
        if (kind == CMD_READ) rule(t, last_write_any, timing.t_wtr, "t_wtr (WRITE to READ)");
        else rule(t, last_read_any, timing.t_rtw, "t_rtw (READ to WRITE)");
      end
      CMD_PRE: begin
        if (!bank_open[bank]) fail($sformatf("ch %0d: PRE of closed bank %0d", channel, bank));
        rule(t, last_act[bank], timing.t_ras, "t_ras (ACT to PRE)");
        rule(t, last_read[bank], timing.t_rtp, "t_rtp (READ to PRE)");
        rule(t, last_write[bank], timing.t_wr, "t_wr (WRITE to PRE)");
      end
      CMD_PREA: begin
        for (int b = 0; b < 8; b++) begin
          if (bank_open[b]) begin
            rule(t, last_act[b], timing.t_ras, "t_ras (ACT to PRE all)");
            rule(t, last_read[b], timing.t_rtp, "t_rtp (READ to PRE all)");
            rule(t, last_write[b], timing.t_wr, "t_wr (WRITE to PRE all)");
          end
        end
      end
      CMD_REF, CMD_MRS: begin
        for (int b = 0; b < 8; b++)
          if (bank_open[b]) fail($sformatf("ch %0d: REF or MRS with bank %0d open", channel, b));
        rule(t, last_single_pre, timing.t_rp, "t_rp (PRE to REF or MRS, all banks idle)");
      end
      default: ;
    endcase
  endfunction

  function automatic void update_dram(longint t, int kind, int bank, int address, bit injected);
    case (kind)
      CMD_ACT: begin
        bank_open[bank] = 1;
        open_row[bank] = address;
        last_act[bank] = t;
        last_act_any = t;
        act_history.push_back(t);
        if (act_history.size() > 4) void'(act_history.pop_front());
      end
      CMD_PRE: begin
        bank_open[bank] = 0;
        last_pre[bank] = t;
        last_single_pre = t;
      end
      CMD_PREA: begin
        for (int b = 0; b < 8; b++) begin
          bank_open[b] = 0;
          last_pre[b] = t;
        end
        last_prea = t;
      end
      CMD_READ: begin
        last_read[bank] = t;
        last_read_any = t;
      end
      CMD_WRITE: begin
        last_write[bank] = t;
        last_write_any = t;
      end
      CMD_REF: last_ref = t;
      default: ;
    endcase
    if (injected && kind != CMD_REF) last_mrd = t;
    last_command = t;
  endfunction

  // heads and age bounds

  function automatic void first_queued(int bank, output int first [2]);
    first[0] = -1;
    first[1] = -1;
    foreach (live[channel][bank][k]) begin
      int s;
      s = live[channel][bank][k];
      if (requests[s].state == QUEUED && first[requests[s].port] < 0) first[requests[s].port] = s;
    end
  endfunction

  // only the oldest queued request of each AXI channel can be the head, and of those two the
  // one that surely entered later cannot
  function automatic bit possible_head(int serial);
    int first [2];
    int port;
    first_queued(requests[serial].bank, first);
    port = requests[serial].port;
    if (first[port] != serial) return 0;
    if (first[1 - port] >= 0 && !requests[first[1 - port]].may_be_lost && surely_before(first[1 - port], serial))
      return 0;
    return 1;
  endfunction

  function automatic int only_head(int bank);
    int first [2];
    int found;
    first_queued(bank, first);
    found = -1;
    for (int p = 0; p < 2; p++) begin
      if (first[p] < 0) continue;
      if (requests[first[p]].may_be_lost) return -2;
      if (first[1 - p] >= 0 && !requests[first[1 - p]].may_be_lost && surely_before(first[1 - p], first[p]))
        continue;
      if (found >= 0) return -2;
      found = first[p];
    end
    return found;
  endfunction

  function automatic longint head_low(int serial);
    return max_of(first_column[requests[serial].bank][0] + 1, entry_low(serial));
  endfunction

  function automatic longint head_high(int serial);
    int bank;
    bank = requests[serial].bank;
    if (requests[serial].entered_by >= UNKNOWN) return UNKNOWN;
    if (first_column[bank][0] < entry_low(serial) - 3) return requests[serial].entered_by;
    return max_of(first_column[bank][0] + 1,
                  max_of(first_column[bank][1], requests[serial].entered_by) + REFILL_BOUND);
  endfunction

  // 0 nothing legal, 1 ACT or PRE legal, 2 column legal
  function automatic int legal_class(longint t, int serial);
    request_t r;
    r = requests[serial];
    if (column_ok(t, r.bank, r.row, r.write)) return 2;
    if (!bank_open[r.bank] && act_ok(t, r.bank)) return 1;
    if (bank_open[r.bank] && open_row[r.bank] != r.row && pre_ok(t, r.bank)) return 1;
    return 0;
  endfunction

  function automatic bit pick_exempt(longint t);
    if (!pick_check[channel] || t < quiet_until[channel] || frozen[channel]) return 1;
    if (fault_recovery || t < recovery_fall + 8) return 1;
    if (phyupd_req || phyupd_ack || t < ack_fall + 10 || t < req_fall + 14) return 1;
    if (inject_expect[channel].size() > 0 || t < inject_done + 2) return 1;
    if (ctrl_refresh && refresh_base > NEVER && t >= refresh_base + timing.t_refi - 4) return 1;
    if (ctrl_refresh && refresh_base == NEVER && t >= refresh_start[channel] + timing.t_refi - 64) return 1;
    return 0;
  endfunction

  // x_bank and x_low describe the command issued in cycle t (x_bank < 0: none)
  function automatic void check_pick(longint t, int kind, int x_bank, longint x_low);
    for (int b = 0; b < 8; b++) begin
      int y;
      longint high;
      int legal;
      if (b == x_bank) continue;
      y = only_head(b);
      if (y < 0) continue;
      high = head_high(y);
      if (high > t) continue;
      legal = legal_class(t, y);
      pick_checks[channel]++;
      if (legal == 0) continue;
      if (kind == CMD_NONE) begin
        fail($sformatf("ch %0d pick: nothing issued while %s had a legal %s", channel, name(y),
                       legal == 2 ? "column command" : "ACT or PRE"));
      end else if ((kind == CMD_ACT || kind == CMD_PRE) && legal == 2) begin
        fail($sformatf("ch %0d pick: %s on bank %0d while %s had a legal column command", channel,
                       kind == CMD_ACT ? "ACT" : "PRE", x_bank, name(y)));
      end else if (high < x_low && ((legal == 2) == (kind == CMD_READ || kind == CMD_WRITE))) begin
        fail($sformatf("ch %0d pick: bank %0d chosen although older head %s was legal", channel, x_bank,
                       name(y)));
      end
    end
  endfunction

  // notices

  function automatic string notice_text(int bank, bit write, int id, bit flush, bit override);
    return $sformatf("notice bank %0d id %0d %s flush %b override %b", bank, id, write ? "write" : "read", flush, override);
  endfunction

  function automatic void log_command(int kind, int bank, int address);
    if (logging && kind >= CMD_ACT && kind <= CMD_WRITE)
      command_log[channel].push_back((kind << 27) | (bank << 24) | address);
  endfunction

  function automatic void finish_request(int serial, state_t state);
    settle(serial, state);
    drop_live(serial);
  endfunction

  function automatic void judge_held();
    foreach (held_faults[k]) fail(held_faults[k]);
    held_faults.delete();
    foreach (held_notices[k])
      fail($sformatf("ch %0d: %s in cycle %0d matches no request, and the channel did not freeze", channel,
                     notice_text(held_notices[k].bank, held_notices[k].write, held_notices[k].id, 1,
                                 held_notices[k].override), held_notices[k].t));
    held_notices.delete();
  endfunction

  // a flush notice taken by its request
  function automatic void flushed(int x, bit override, longint t);
    if (override) begin
      if (requests[x].state == DONE) begin
        fail($sformatf("ch %0d: override of %s, whose second column command left", channel, name(x)));
        return;
      end
      if (requests[x].state != STARTED) begin
        fail($sformatf("ch %0d: override of %s, which has its final notice already", channel, name(x)));
        return;
      end
    end
    observed(x, t + DROP_LEAD);
    flush_notices[channel]++;
    take_notice(x, 0, override);
    finish_request(x, FLUSHED);
  endfunction

  // once the bench has seen the freeze, the requests inside are open to loss and held notices are judged again
  function automatic void judge_frozen();
    foreach (held_notices[k]) begin
      string problem;
      int x;
      x = notice_request(channel, held_notices[k].bank, held_notices[k].write, held_notices[k].id,
                         held_notices[k].override, problem);
      if (x < 0)
        fail($sformatf("ch %0d: %s in cycle %0d, before the freeze was seen: %s", channel,
                       notice_text(held_notices[k].bank, held_notices[k].write, held_notices[k].id, 1,
                                   held_notices[k].override), held_notices[k].t, problem));
      else
        flushed(x, held_notices[k].override, held_notices[k].t);
    end
    held_notices.delete();
  endfunction

  always @(posedge clk) if (sched_cycle >= 4) step();

  // per-cycle checks
  function automatic void step();
    longint t;
    int kind;
    int bank;
    int address;
    bit injected;
    bit is_second;
    int notice;
    t = sched_cycle;

    // an upset value of the checked register leaves the ports for one cycle, and the channel freezes
    if (t == upset_cycle[channel]) return;

    kind = CMD_NONE;
    bank = bank_p0;
    address = address_p0;
    injected = 0;
    is_second = 0;

    // decode
    if (!cs_n_p0) begin
      case ({ras_n_p0, cas_n_p0, we_n_p0})
        3'b011: kind = CMD_ACT;
        3'b101: kind = CMD_READ;
        3'b100: kind = CMD_WRITE;
        3'b010: kind = address_p0[10] ? CMD_PREA : CMD_PRE;
        3'b001: kind = CMD_REF;
        3'b000: kind = CMD_MRS;
        default: fail($sformatf("ch %0d: undefined command %b", channel, {ras_n_p0, cas_n_p0, we_n_p0}));
      endcase
    end else if ({ras_n_p0, cas_n_p0, we_n_p0} != 3'b111 || bank_p0 != 0 || address_p0 != 0) begin
      fail($sformatf("ch %0d: phase 0 deselected but not idle", channel));
    end
    if (!cs_n_p1 || {ras_n_p1, cas_n_p1, we_n_p1} != 3'b111 || bank_p1 != 0 || address_p1 != 0)
      fail($sformatf("ch %0d: phase 1 not deselected", channel));
    if (cke_p1 !== cke_p0 || odt_p1 !== odt_p0)
      fail($sformatf("ch %0d: phase 1 cke or odt differs from phase 0", channel));
    if (odt_p0 && kind != CMD_WRITE) fail($sformatf("ch %0d: odt without a WRITE", channel));
    if (t - config_changed_at > 64 && t - last_reset > 64 && rst_n) begin
      if (cke_p0 !== ctrl_cke) fail($sformatf("ch %0d: cke is %b, CTRL.cke is %b", channel, cke_p0, ctrl_cke));
      if (kind == CMD_WRITE && odt_p0 !== ctrl_odt)
        fail($sformatf("ch %0d: odt %b on a WRITE, CTRL.odt_en is %b", channel, odt_p0, ctrl_odt));
    end

    if (!rst_n) begin
      if (kind != CMD_NONE) fail($sformatf("ch %0d: command during sched_clk reset", channel));
      if (issue_valid) fail($sformatf("ch %0d: notice during sched_clk reset", channel));
      if (phyupd_ack) fail($sformatf("ch %0d: phyupd_ack during sched_clk reset", channel));
      if (fault_channel || fault_recovery || fault_frozen)
        fail($sformatf("ch %0d: fault output during sched_clk reset", channel));
      forget_dram();
      clear_progress();
      judge_held();
      last_reset = t;
      refresh_base = NEVER;
      have_refresh = 0;
      recovery_seen = 0;
      flag_seen = 0;
      ack_seen = 0;
      frozen_seen = 0;
      frozen_port_seen = 0;
      frozen_port_reported = 0;
    end else begin

      // freeze: the requests inside are lost, and notices from the cycle before may fall outside the rule
      if (fault_frozen && !frozen_port_seen) begin
        if (!fault_channel) fail($sformatf("ch %0d: fault_frozen rose without fault_channel", channel));
        frozen[channel] = 1;
        lose_frozen(channel);
        note($sformatf("ch %0d fault_frozen rises in cycle %0d", channel, t));
      end
      if (!fault_frozen && frozen_port_seen) fail($sformatf("ch %0d: fault_frozen fell without a sched_clk reset", channel));
      if (frozen[channel] && !fault_frozen && !frozen_port_reported) begin
        fail($sformatf("ch %0d: FAULT_STATUS shows the channel frozen, but fault_frozen is 0", channel));
        frozen_port_reported = 1;
      end
      frozen_port_seen = fault_frozen;
      if (frozen[channel] && !frozen_seen) judge_frozen();
      frozen_seen = frozen[channel];
      if (!frozen[channel]) begin
        foreach (held_notices[k])
          fail($sformatf("ch %0d: %s in cycle %0d matches no request, and fault_frozen did not rise in the next cycle",
                         channel, notice_text(held_notices[k].bank, held_notices[k].write, held_notices[k].id, 1,
                                              held_notices[k].override), held_notices[k].t));
        held_notices.delete();
      end

      // init and phy update
      if (init_complete) init_low_since = UNKNOWN;
      else if (init_low_since == UNKNOWN) init_low_since = t;
      if (kind != CMD_NONE && t - init_low_since >= 8)
        fail($sformatf("ch %0d: command while dfi_init_complete is 0", channel));

      if (phyupd_req && !req_seen) req_rise = t;
      if (!phyupd_req && req_seen) req_fall = t;
      req_seen = phyupd_req;
      if (phyupd_req || phyupd_ack) phy_busy_cycles++;
      if (phyupd_ack && !ack_seen) begin
        phyupd_acks[channel]++;
        if (!phyupd_req && t - req_fall > 12)
          fail($sformatf("ch %0d: phyupd_ack rose without phyupd_req", channel));
        if (t - last_read_any < timing.rd_idle)
          fail($sformatf("ch %0d: phyupd_ack %0d cycles after a READ, rd_idle is %0d", channel,
                         t - last_read_any, timing.rd_idle));
        if (t - last_write_any < timing.wr_idle)
          fail($sformatf("ch %0d: phyupd_ack %0d cycles after a WRITE, wr_idle is %0d", channel,
                         t - last_write_any, timing.wr_idle));
        ack_late_reported = 0;
      end
      if (!phyupd_ack && ack_seen) ack_fall = t;
      ack_seen = phyupd_ack;
      if (phyupd_ack && kind != CMD_NONE) fail($sformatf("ch %0d: command while phyupd_ack is 1", channel));
      if (phyupd_ack && fault_recovery) fail($sformatf("ch %0d: phyupd_ack during a recovery", channel));
      if (phyupd_ack && !phyupd_req && t - req_fall > 12 && !ack_late_reported) begin
        fail($sformatf("ch %0d: phyupd_ack still 1 %0d cycles after phyupd_req fell", channel, t - req_fall));
        ack_late_reported = 1;
      end

      // recovery
      if (t == recovery_rise + 3 && !fault_channel)
        fail($sformatf("ch %0d: fault_recovery without fault_channel", channel));
      if (fault_recovery && !recovery_seen) begin
        recovery_rise = t;
        flushes_at_rise = flush_notices[channel];
        note($sformatf("ch %0d recovery starts in cycle %0d, last command in cycle %0d", channel, t, last_command));
        recovery_prea = 0;
        recovery_ref = 0;
        walk_bank = 0;
        recoveries[channel]++;

        // the flip can land on a request that the bench handed over before the arm took effect
        if (fault_armed[channel]) fault_armed[channel] = 0;
        else if (faults_allowed[channel] > 0) faults_allowed[channel]--;
        else fail($sformatf("ch %0d: lockstep recovery with no fault injected", channel));

        // with CKE low or the PHY not initialized the recovery issues nothing and goes to the walk,
        // and with refresh disabled it issues no REF
        recovery_commands = ctrl_cke && init_complete;
        recovery_refresh = recovery_commands && ctrl_refresh;
      end
      if (!fault_recovery && recovery_seen) begin
        judge_held();
        recovery_fall = t;
        note($sformatf("ch %0d recovery from cycle %0d to %0d, %0d flush notices", channel, recovery_rise, t,
                       flush_notices[channel] - flushes_at_rise));
        if (recovery_prea != int'(recovery_commands) || recovery_ref != int'(recovery_refresh))
          fail($sformatf("ch %0d: recovery ended after %0d PRE all and %0d REF, expected %0d and %0d", channel,
                         recovery_prea, recovery_ref, recovery_commands, recovery_refresh));
        have_refresh = 0;
        clear_progress();
      end
      recovery_seen = fault_recovery;
      // an upset of the frozen flag raises fault_channel one cycle ahead of fault_recovery
      if (fault_channel && !flag_seen) flag_rise = t;
      if (t == flag_rise + 1 && !fault_recovery)
        fail($sformatf("ch %0d: fault_channel rose without fault_recovery in the next cycle", channel));
      flag_seen = fault_channel;
      if (frozen[channel]) held_faults.delete();
      if (fault_recovery && recovery_commands && !frozen[channel] && recovery_prea == 0 && t - recovery_rise > 120 &&
          !frozen_reported) begin
        fail($sformatf("ch %0d: no PRE all within 120 cycles of the recovery start", channel));
        frozen_reported = 1;
      end
      if (fault_recovery && kind != CMD_NONE && kind != CMD_PREA && kind != CMD_REF)
        fail($sformatf("ch %0d: command kind %0d during recovery", channel, kind));
      if (frozen[channel] && kind != CMD_NONE) fail($sformatf("ch %0d: command on a frozen channel", channel));

      // injected commands
      if (kind != CMD_NONE && inject_expect[channel].size() > 0) begin
        inject_t e;
        e = inject_expect[channel][0];
        if ({e.ras_n, e.cas_n, e.we_n} == {ras_n_p0, cas_n_p0, we_n_p0} && e.bank == bank_p0 &&
            e.address == address_p0) begin
          injected = 1;
          void'(inject_expect[channel].pop_front());
          inject_done = t;
        end
      end
      if (kind == CMD_MRS && !injected) fail($sformatf("ch %0d: MRS that was not injected", channel));

      // second column command
      if (second_due) begin
        request_t r;
        r = requests[second_serial];
        second_due = 0;
        if (kind == (r.write ? CMD_WRITE : CMD_READ) && bank == r.bank && address == {4'd0, r.line[6:0], 3'd4}) begin
          is_second = 1;
          finish_request(second_serial, DONE);
          column_count[channel]++;
        end else begin
          missing_check_at = t + 4;
          missing_serial = second_serial;
        end
      end
      if (t == missing_check_at) begin
        missing_check_at = UNKNOWN;
        if (!fault_channel && !fault_recovery)
          fail($sformatf("ch %0d: second column command of %s missing", channel, name(missing_serial)));
      end

      if (kind != CMD_NONE) check_timing(t, kind, bank);

      // once a REF is due no ACT and no new request starts
      if ((kind == CMD_ACT || ((kind == CMD_READ || kind == CMD_WRITE) && !is_second)) && have_refresh &&
          ctrl_refresh && !fault_recovery && t > last_refresh + timing.t_refi + 1)
        fail($sformatf("ch %0d: %s %0d cycles after a REF, with t_refi %0d the next REF was due", channel,
                       kind == CMD_ACT ? "ACT" : "column command", t - last_refresh, timing.t_refi));

      // the notice and the request it refers to
      notice = -1;
      if (issue_valid) begin
        string problem;
        if (issue_override && !issue_flush)
          fail($sformatf("ch %0d: override on a notice with flush 0", channel));
        notice = notice_request(channel, issue_bank, issue_write, issue_id, issue_override, problem);
        if (notice < 0) begin
          if (issue_flush && !frozen[channel]) begin
            notice_t held;
            held.t = t;
            held.bank = issue_bank;
            held.write = issue_write;
            held.id = issue_id;
            held.override = issue_override;
            held_notices.push_back(held);
          end else begin
            fail($sformatf("ch %0d: %s: %s", channel,
                           notice_text(issue_bank, issue_write, issue_id, issue_flush, issue_override), problem));
          end
        end
      end

      // first column command and its issue notice
      if ((kind == CMD_READ || kind == CMD_WRITE) && !is_second) begin
        int x;
        column_count[channel]++;
        if (address[13:10] != 0 || address[2:0] != 0)
          fail($sformatf("ch %0d: first column address %h is not {line, 000}", channel, address));
        x = -1;
        if (!issue_valid || issue_flush || issue_write != (kind == CMD_WRITE) || issue_bank != bank)
          fail($sformatf("ch %0d: first column command to bank %0d without its issue notice", channel, bank));
        else
          x = notice;
        if (x >= 0 && (requests[x].row != open_row[bank] || requests[x].line != address[9:3])) begin
          fail($sformatf("ch %0d: the issue notice refers to %s, but the column command is for row %0d line %0d",
                         channel, name(x), open_row[bank], address[9:3]));
          x = -1;
        end
        if (x >= 0) begin
          if (requests[x].must_cancel)
            fail($sformatf("ch %0d: column command of %s, which its case expects cancelled", channel, name(x)));
          foreach (live[channel][bank][k]) begin
            int q;
            q = live[channel][bank][k];
            if (q != x && requests[q].state == QUEUED && !requests[q].may_be_lost && surely_before(q, x))
              fail($sformatf("ch %0d same-bank order: %s issued before %s", channel, name(x), name(q)));
          end
          if (!pick_exempt(t)) check_pick(t, kind, bank, head_low(x));
          requests[x].state = STARTED;
          requests[x].started_at = t;
          if (requests[x].first_command == NEVER) requests[x].first_command = t;
          observed(x, t);
          take_notice(x, 1, 0);
          first_column[bank][1] = first_column[bank][0];
          first_column[bank][0] = t;
          second_due = 1;
          second_serial = x;
          if (logging) notice_log[channel].push_back((int'(issue_id) << 24) | (int'(kind == CMD_WRITE) << 23));
        end
      end else if (issue_valid && !issue_flush) begin
        fail($sformatf("ch %0d: issue notice without a first column command", channel));
      end

      // ACT and PRE belong to a head
      if ((kind == CMD_ACT || kind == CMD_PRE) && !fault_recovery) begin
        int match;
        longint low;
        match = 0;
        low = UNKNOWN;
        foreach (live[channel][bank][k]) begin
          int s;
          s = live[channel][bank][k];
          if (possible_head(s) && (kind == CMD_ACT ? requests[s].row == address : requests[s].row != open_row[bank])) begin
            match++;
            low = min_of(low, head_low(s));
            if (kind == CMD_ACT && requests[s].first_command == NEVER) requests[s].first_command = t;
          end
        end
        if (match == 0) begin
          bit lost_candidate;
          lost_candidate = 0;
          foreach (live[channel][bank][k]) if (requests[live[channel][bank][k]].may_be_lost) lost_candidate = 1;
          if (!lost_candidate)
            fail($sformatf("ch %0d: %s bank %0d row %0d serves no head", channel, kind == CMD_ACT ? "ACT" : "PRE",
                           bank, kind == CMD_ACT ? address : open_row[bank]));
        end else if (!pick_exempt(t)) begin
          check_pick(t, kind, bank, low);
        end
      end

      if (kind == CMD_NONE && !pick_exempt(t) && !(missing_check_at < UNKNOWN)) check_pick(t, kind, -1, 0);

      // flush notices
      if (issue_valid && issue_flush && notice >= 0) begin
        int x;
        x = notice;
        if (!fault_recovery && t - recovery_fall > 3)
          fail($sformatf("ch %0d: flush notice outside a recovery", channel));
        if (!frozen[channel]) begin
          string faults [$];
          if (requests[x].bank < walk_bank)
            faults.push_back($sformatf("ch %0d: walk flushed bank %0d after bank %0d", channel, requests[x].bank,
                                       walk_bank));
          walk_bank = requests[x].bank;
          foreach (live[channel][requests[x].bank][k]) begin
            int q;
            q = live[channel][requests[x].bank][k];
            if (q != x && !requests[q].may_be_lost && surely_before(q, x))
              faults.push_back($sformatf("ch %0d walk order: %s flushed before %s", channel, name(x), name(q)));
          end

          // a request surely inside before the recovery leaves only by the walk, but any other may
          // be a drop notice of a channel that froze, which FAULT_STATUS shows some cycles later,
          // so its faults wait for the end of the recovery or for the freeze
          if (requests[x].entered_by < recovery_rise) begin
            foreach (faults[k]) fail(faults[k]);
          end else begin
            foreach (faults[k]) held_faults.push_back($sformatf("%s, notice in cycle %0d", faults[k], t));
          end
        end
        flushed(x, issue_override, t);
        if (logging) notice_log[channel].push_back((int'(issue_id) << 24) | (int'(issue_write) << 23) | (1 << 22));
      end

      // refresh
      if (kind == CMD_REF && !injected) begin
        if (fault_recovery) begin
          recovery_ref++;
          refresh_base = t;
          have_refresh = 0;
        end else begin
          if (t - config_changed_at > 64 && !ctrl_refresh)
            fail($sformatf("ch %0d: REF with CTRL.refresh_en at 0", channel));
          if (have_refresh && t - last_refresh < timing.t_refi)
            fail($sformatf("ch %0d: REF %0d cycles after the previous one, t_refi is %0d", channel,
                           t - last_refresh, timing.t_refi));
          refreshes[channel]++;
          have_refresh = 1;
          last_refresh = t;
          refresh_base = t;
          phy_busy_cycles = 0;
          overdue_reported = 0;
        end
      end
      if (kind == CMD_PREA && fault_recovery && !injected) recovery_prea++;
      if (kind == CMD_PREA) prea_count[channel]++;
      if (have_refresh && ctrl_refresh && init_complete && !fault_recovery && !overdue_reported &&
          t - config_changed_at > 64 &&
          t - last_refresh > timing.t_refi + timing.t_ras + timing.t_rtp + timing.t_wr + timing.t_rpa + 12 +
                              phy_busy_cycles) begin
        fail($sformatf("ch %0d: REF overdue, %0d cycles since the previous one", channel, t - last_refresh));
        overdue_reported = 1;
      end
      if (t - config_changed_at <= 64) have_refresh = 0;

      if (kind != CMD_NONE) begin
        update_dram(t, kind, bank, address, injected);
        log_command(kind, bank, address);
        timed_log[channel].push_back({t[31:0], kind[3:0], bank[3:0], address[15:0], 7'd0, is_second});
      end
    end
  endfunction

endmodule
