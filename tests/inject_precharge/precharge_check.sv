module precharge_check
  import sched_tb_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic [1:0]  channel,
  input logic        cs_n,
  input logic        ras_n,
  input logic        cas_n,
  input logic        we_n,
  input logic [2:0]  bank,
  input logic [13:0] address
);

  // The DRAM keeps its open rows and its timing through a sched_clk reset, while the scheduler
  // takes every bank as closed after it. A command that matches the oldest expected injection
  // is taken as the injected one when no bank is open in the scheduler's view, since an
  // injected command follows the scheduler's own PRE all of every open bank.
  bit     dram_open [8];
  int     open_row [8];
  bit     scheduler_open [8];
  longint last_act [8];
  longint last_pre [8];
  string  last_pre_name [8];
  longint last_read [8];
  longint last_write [8];
  longint act_times [$];
  longint last_act_any;
  longint last_read_any;
  longint last_write_any;
  longint last_pre_any;
  string  last_pre_any_name;
  longint last_prea;
  string  last_prea_name;
  longint last_ref;
  string  last_ref_name;
  longint last_injected;
  string  last_injected_name;

  inject_t expected [$];
  int      injected_seen;
  longint  origin;
  string   situation;

  // each trial prints its first two failures and counts the rest
  localparam int PrintedPerTrial = 2;
  localparam int PrintedLimit = 400;
  int printed;
  int printed_total = 0;

  function automatic void describe(longint start, string what);
    origin = start;
    situation = what;
    printed = 0;
  endfunction

  function automatic void restart(longint start, string what);
    for (int b = 0; b < 8; b++) begin
      dram_open[b] = 0;
      open_row[b] = 0;
      scheduler_open[b] = 0;
      last_act[b] = NEVER;
      last_pre[b] = NEVER;
      last_pre_name[b] = "";
      last_read[b] = NEVER;
      last_write[b] = NEVER;
    end
    act_times.delete();
    last_act_any = NEVER;
    last_read_any = NEVER;
    last_write_any = NEVER;
    last_pre_any = NEVER;
    last_prea = NEVER;
    last_ref = NEVER;
    last_injected = NEVER;
    expected.delete();
    injected_seen = 0;
    describe(start, what);
  endfunction

  // +trace lists every command at the port
  bit trace;

  initial begin
    trace = $test$plusargs("trace");
    restart(0, "");
  end

  function automatic void expect_injection(bit ras, bit cas, bit we, int to_bank, int to_address);
    inject_t e;
    e.ras_n = ras;
    e.cas_n = cas;
    e.we_n = we;
    e.bank = to_bank;
    e.address = to_address;
    expected.push_back(e);
  endfunction

  function automatic bit scheduler_idle();
    for (int b = 0; b < 8; b++) if (scheduler_open[b]) return 0;
    return 1;
  endfunction

  function automatic string cycle_text(longint t);
    return $sformatf("cycle %0d", t - origin);
  endfunction

  function automatic void report(longint t, string command, string problem);
    errors++;
    if (printed < PrintedPerTrial && printed_total < PrintedLimit) begin
      $display("BENCH FAIL ch %0d %s: %s: %s; %s (sched cycle %0d)", channel, cycle_text(t), command, problem, situation,
               sched_cycle);
      printed++;
      printed_total++;
    end
  endfunction

  function automatic void rule(longint t, string command, longint since, string since_name, int limit, string rule_name);
    string distance;
    if (since == NEVER || t - since >= at_least_one(limit)) return;
    distance = $sformatf("%0d cycles", t - since);
    if (t - since == 1) distance = "1 cycle";
    report(t, command, $sformatf("%s after the %s of %s, %s needs %0d", distance, since_name, cycle_text(since), rule_name,
                                 at_least_one(limit)));
  endfunction

  always @(posedge clk) begin
    longint t;
    int kind;
    bit injected;
    string command;
    string name;
    t = sched_cycle;
    if (!rst_n) begin
      for (int b = 0; b < 8; b++) scheduler_open[b] = 0;
    end else if (!cs_n) begin
      case ({ras_n, cas_n, we_n})
        3'b011: kind = CMD_ACT;
        3'b101: kind = CMD_READ;
        3'b100: kind = CMD_WRITE;
        3'b010: kind = address[10] ? CMD_PREA : CMD_PRE;
        3'b001: kind = CMD_REF;
        3'b000: kind = CMD_MRS;
        default: kind = CMD_NONE;
      endcase

      injected = 0;
      if (expected.size() > 0 && scheduler_idle() && {expected[0].ras_n, expected[0].cas_n, expected[0].we_n} ==
          {ras_n, cas_n, we_n} && expected[0].bank == bank && expected[0].address == address) begin
        injected = 1;
        void'(expected.pop_front());
        injected_seen++;
      end

      case (kind)
        CMD_ACT: name = $sformatf("ACT bank %0d row %0d", bank, address);
        CMD_READ: name = $sformatf("READ bank %0d", bank);
        CMD_WRITE: name = $sformatf("WRITE bank %0d", bank);
        CMD_PRE: name = $sformatf("PRE bank %0d", bank);
        CMD_PREA: name = "PRE all";
        CMD_REF: name = "REF";
        CMD_MRS: name = $sformatf("MRS bank %0d address %h", bank, address);
        default: name = $sformatf("undefined command %b", {ras_n, cas_n, we_n});
      endcase
      command = injected ? {"injected ", name} : name;
      if (trace) $display("trace: ch %0d %s: %s", channel, cycle_text(t), command);
      if (kind == CMD_NONE) report(t, command, "not a command of the interface specification");

      // any command
      rule(t, command, last_prea, last_prea_name, timing.t_rpa, "t_rpa (PRE all to any command)");
      rule(t, command, last_ref, last_ref_name, timing.t_rfc, "t_rfc (REF to any command)");
      rule(t, command, last_injected, last_injected_name, timing.t_mrd, "t_mrd (injected command other than REF to any command)");

      case (kind)
        CMD_ACT: begin
          if (dram_open[bank]) report(t, command, $sformatf("the bank holds row %0d open", open_row[bank]));
          rule(t, command, last_pre[bank], last_pre_name[bank], timing.t_rp, "t_rp (PRE to ACT, same bank)");
          rule(t, command, last_act[bank], "ACT", timing.t_rc, "t_rc (ACT to ACT, same bank)");
          rule(t, command, last_act_any, "ACT", timing.t_rrd, "t_rrd (ACT to ACT, any bank)");
          if (act_times.size() >= 4)
            rule(t, command, act_times[act_times.size() - 4], "first of four ACTs", timing.t_faw,
                 "t_faw (the first of four ACTs to a fifth ACT)");
        end
        CMD_READ, CMD_WRITE: begin
          if (!dram_open[bank]) report(t, command, "the bank is closed");
          rule(t, command, last_act[bank], "ACT", timing.t_rcd, "t_rcd (ACT to READ or WRITE, same bank)");
          if (kind == CMD_READ) rule(t, command, last_write_any, "WRITE", timing.t_wtr, "t_wtr (WRITE to READ, any bank)");
          else rule(t, command, last_read_any, "READ", timing.t_rtw, "t_rtw (READ to WRITE, any bank)");
        end
        CMD_PRE: begin
          rule(t, command, last_act[bank], "ACT", timing.t_ras, "t_ras (ACT to PRE, same bank)");
          rule(t, command, last_read[bank], "READ", timing.t_rtp, "t_rtp (READ to PRE, same bank)");
          rule(t, command, last_write[bank], "WRITE", timing.t_wr, "t_wr (WRITE to PRE, same bank)");
        end
        CMD_PREA: begin
          for (int b = 0; b < 8; b++) begin
            if (!dram_open[b]) continue;
            rule(t, command, last_act[b], $sformatf("ACT of bank %0d", b), timing.t_ras, "t_ras (ACT to PRE, same bank)");
            rule(t, command, last_read[b], $sformatf("READ of bank %0d", b), timing.t_rtp, "t_rtp (READ to PRE, same bank)");
            rule(t, command, last_write[b], $sformatf("WRITE of bank %0d", b), timing.t_wr, "t_wr (WRITE to PRE, same bank)");
          end
        end
        default: ;
      endcase

      // a REF and an injected command
      if (kind == CMD_REF || injected) begin
        rule(t, command, last_pre_any, last_pre_any_name, timing.t_rp, "t_rp (PRE of any bank to a REF or an injected command)");
        rule(t, command, last_act_any, "ACT", timing.t_rc, "t_rc (ACT of any bank to a REF or an injected command)");
      end
      if (kind == CMD_REF || kind == CMD_MRS)
        for (int b = 0; b < 8; b++)
          if (dram_open[b]) report(t, command, $sformatf("bank %0d holds row %0d open", b, open_row[b]));

      // state
      case (kind)
        CMD_ACT: begin
          dram_open[bank] = 1;
          open_row[bank] = address;
          scheduler_open[bank] = 1;
          last_act[bank] = t;
          last_act_any = t;
          act_times.push_back(t);
          if (act_times.size() > 4) void'(act_times.pop_front());
        end
        CMD_READ: begin
          last_read[bank] = t;
          last_read_any = t;
        end
        CMD_WRITE: begin
          last_write[bank] = t;
          last_write_any = t;
        end
        CMD_PRE: begin
          dram_open[bank] = 0;
          scheduler_open[bank] = 0;
          last_pre[bank] = t;
          last_pre_name[bank] = command;
          last_pre_any = t;
          last_pre_any_name = command;
        end
        CMD_PREA: begin
          for (int b = 0; b < 8; b++) begin
            dram_open[b] = 0;
            scheduler_open[b] = 0;
            last_pre[b] = t;
            last_pre_name[b] = command;
          end
          last_pre_any = t;
          last_pre_any_name = command;
          last_prea = t;
          last_prea_name = command;
        end
        CMD_REF: begin
          last_ref = t;
          last_ref_name = command;
        end
        default: ;
      endcase
      if (injected && kind != CMD_REF) begin
        last_injected = t;
        last_injected_name = command;
      end
    end
  end

endmodule
