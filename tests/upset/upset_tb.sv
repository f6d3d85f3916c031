`timescale 1ns / 1ps

module upset_tb;
  import sched_tb_pkg::*;

  sched_tb u_bench ();

  localparam int CHECKED = 42;

  // compare stage flops, each with its copy
  localparam int TARGETS = 6;
  localparam int CHECKED_A = 0;
  localparam int CHECKED_B = 1;
  localparam int BLOCKED_A = 2;
  localparam int BLOCKED_B = 3;
  localparam int FROZEN_A = 4;
  localparam int FROZEN_B = 5;

  string target_name [TARGETS] = '{"checked", "checked_copy_n", "blocked", "blocked_copy_n", "fault_frozen",
                                   "frozen_copy_n"};
  int    target_width [TARGETS] = '{CHECKED, CHECKED, 1, 1, 1, 1};
  int    rise_counts [TARGETS][41];

  logic [CHECKED-1:0] wide;
  logic               narrow;

  // A forced value stays in the flop after the release until its next load, which is how an upset
  // behaves. The force is applied after an edge and released before the next one.
  `define UPSET_WIDE(path) begin wide = path; wide[position] = ~wide[position]; force path = wide; \
    @(negedge u_bench.sched_clk); release path; end
  `define UPSET_NARROW(path) begin narrow = ~path; force path = narrow; @(negedge u_bench.sched_clk); \
    release path; end
  `define UPSET_CHANNEL(channel) \
    case (target) \
      CHECKED_A: `UPSET_WIDE(u_bench.dut.channel.u_compare.checked) \
      CHECKED_B: `UPSET_WIDE(u_bench.dut.channel.u_compare.checked_copy_n) \
      BLOCKED_A: `UPSET_NARROW(u_bench.dut.channel.u_compare.blocked) \
      BLOCKED_B: `UPSET_NARROW(u_bench.dut.channel.u_compare.blocked_copy_n) \
      FROZEN_A: `UPSET_NARROW(u_bench.dut.channel.u_compare.fault_frozen) \
      default: `UPSET_NARROW(u_bench.dut.channel.u_compare.frozen_copy_n) \
    endcase

  task automatic upset(int channel, int target, int position, output longint upset_edge);
    @(posedge u_bench.sched_clk);
    #1;
    upset_edge = sched_edges;
    faults_allowed[channel]++;

    // the upset value of the checked register is at the ports in the next cycle
    if (target == CHECKED_A) upset_cycle[channel] = sched_cycle + 2;
    case (channel)
      0: `UPSET_CHANNEL(u_channel0)
      1: `UPSET_CHANNEL(u_channel1)
      2: `UPSET_CHANNEL(u_channel2)
      default: `UPSET_CHANNEL(u_channel3)
    endcase
  endtask

  // Cycle U holds the upset value, and the upset returns in its middle. fault_channel and
  // fault_frozen are 1 in U+1 when the frozen flag itself was hit, and all three flags from U+2 on.
  task automatic judge_upset(int channel, int target, string what, longint upset_edge);
    longint risen;
    logic [31:0] status;
    risen = -1;
    for (int k = 1; k <= 40; k++) begin
      @(negedge u_bench.sched_clk);
      if (u_bench.fault_channel[channel] && risen < 0) risen = sched_edges - upset_edge;
      if (k == 1 && (u_bench.fault_channel[channel] != (target == FROZEN_A) ||
                     u_bench.fault_frozen[channel] != (target == FROZEN_A) || u_bench.fault_recovery[channel]))
        fail($sformatf("%s: fault_channel[%0d] %b, fault_recovery %b and fault_frozen %b in the cycle after the upset",
                       what, channel, u_bench.fault_channel[channel], u_bench.fault_recovery[channel],
                       u_bench.fault_frozen[channel]));
      if (k >= 2 && k <= 4 &&
          !(u_bench.fault_channel[channel] && u_bench.fault_recovery[channel] && u_bench.fault_frozen[channel]))
        fail($sformatf("%s: fault_channel[%0d] %b, fault_recovery %b and fault_frozen %b %0d cycles after the upset", what,
                       channel, u_bench.fault_channel[channel], u_bench.fault_recovery[channel],
                       u_bench.fault_frozen[channel], k));
      if (k >= 4 && risen >= 0) break;
    end
    if (risen < 0) fail($sformatf("%s: fault_channel[%0d] did not rise within 40 cycles", what, channel));
    else rise_counts[target][risen]++;
    u_bench.await_frozen(channel);
    u_bench.wait_sched(200);
    if (!u_bench.fault_recovery[channel]) fail($sformatf("%s: fault_recovery[%0d] fell after the freeze", what, channel));
    u_bench.ahb_read(REG_FAULT_STATUS, status);
    if (!status[8 + channel]) fail($sformatf("%s: FAULT_STATUS %h does not show the freeze", what, status));
  endtask

  task automatic restart(timing_t t);
    u_bench.sched_reset(4);
    u_bench.wait_config();
    for (int c = 0; c < 4; c++) upset_cycle[c] = NEVER;
    u_bench.close_banks();
    u_bench.set_control(1, 1, 0);
    for (int c = 0; c < 4; c++) calm[c] = 1;
  endtask

  task automatic run_upsets();
    timing_t t;
    int trials;
    t = reset_timing();
    u_bench.bring_up(t, 1, 0);
    for (int c = 0; c < 4; c++) calm[c] = 1;
    trials = 0;
    for (int busy = 0; busy < 2; busy++)
      for (int target = 0; target < TARGETS; target++)
        for (int position = 0; position < target_width[target]; position++) begin
          int channel;
          string what;
          longint upset_edge;
          channel = trials % 4;
          what = $sformatf("%s upset of ch %0d %s[%0d]", busy ? "mid-traffic" : "idle", channel, target_name[target],
                           position);
          if (busy) begin
            fork
              u_bench.random_traffic(40, 4'hF, 40, 1);
              begin
                u_bench.wait_sched($urandom_range(120, 60));
                upset(channel, target, position, upset_edge);
                judge_upset(channel, target, what, upset_edge);
              end
            join
          end else begin
            u_bench.wait_sched($urandom_range(20, 5));
            upset(channel, target, position, upset_edge);
            judge_upset(channel, target, what, upset_edge);
          end
          u_bench.drain();
          restart(t);
          trials++;
        end
    note($sformatf("%0d upsets", trials));
    for (int target = 0; target < TARGETS; target++)
      foreach (rise_counts[target][k])
        if (rise_counts[target][k] > 0)
          note($sformatf("%s: fault_channel %0d cycles after the upset in %0d trials", target_name[target], k,
                         rise_counts[target][k]));
  endtask

  // A mismatch between the two column commands of a write: the shadow's second column is given
  // another line, so the first column and its issue notice pass and the second is blocked.
  int override_bank = -1;
  int override_channel = 0;
  bit override_done = 0;

  `define OVERRIDE_WATCH(number, channel) \
    if (override_channel == number && u_bench.dut.channel.u_shadow.u_issue.second_pending && \
        u_bench.dut.channel.u_shadow.u_issue.second_write && \
        u_bench.dut.channel.u_shadow.u_issue.second_bank == 3'(override_bank)) begin \
      `UPSET_NARROW(u_bench.dut.channel.u_shadow.u_issue.second_line[0]) \
      override_done = 1; \
    end

  always @(posedge u_bench.sched_clk) begin
    #1;
    if (override_bank >= 0 && !override_done) begin
      `OVERRIDE_WATCH(0, u_channel0)
      else `OVERRIDE_WATCH(1, u_channel1)
      else `OVERRIDE_WATCH(2, u_channel2)
      else `OVERRIDE_WATCH(3, u_channel3)
    end
  end

  // W1 and W3 share bank 3, W2 is on bank 5, all three with ID 12, and a read with ID 12 waits behind W1
  task automatic override_case(int channel);
    int first;
    string what;
    what = $sformatf("override on ch %0d", channel);
    faults_allowed[channel]++;
    override_channel = channel;
    override_done = 0;
    override_bank = 3;
    first = requests.size();
    u_bench.send_raw(1, address_of(channel, 3, 5, 1), 12, 0);
    u_bench.send_raw(1, address_of(channel, 5, 6, 2), 12, 0);
    u_bench.send_raw(1, address_of(channel, 3, 7, 3), 12, 0);
    u_bench.send_raw(0, address_of(channel, 3, 7, 4), 12, 0);
    u_bench.await_recovery(channel, what);
    override_bank = -1;
    if (!override_done) fail($sformatf("%s: the shadow's second column was never changed", what));
    if (requests.size() != first + 4) fail($sformatf("%s: %0d requests accepted, 4 sent", what, requests.size() - first));
    for (int s = first; s < requests.size(); s++) begin
      bit victim;
      victim = requests[s].write && requests[s].bank == 3 && requests[s].row == 5;
      if (victim && (requests[s].state != FLUSHED || requests[s].notices != 2))
        fail($sformatf("%s: W1 ended in state %0d after %0d notices, expected an issue notice and its override", what,
                       requests[s].state, requests[s].notices));
      if (!victim && (requests[s].notices != 1 || !(requests[s].state inside {DONE, FLUSHED})))
        fail($sformatf("%s: request %0d ended in state %0d after %0d notices", what, s, requests[s].state,
                       requests[s].notices));
    end
    u_bench.clear_fault(channel);
    u_bench.drain();
  endtask

  task automatic run_override();
    timing_t t;
    t = reset_timing();
    u_bench.bring_up(t, 1, 0);
    for (int c = 0; c < 4; c++) calm[c] = 1;
    for (int c = 0; c < 4; c++) override_case(c);

    // traffic goes on after the recoveries
    u_bench.random_traffic(200, 4'hF);
    u_bench.drain();
  endtask

  // An upset of one recovery sequencer copy's state makes the copies differ. Copy B's outputs meet
  // the compare at once and copy A's two cycles later, and fault_frozen rises two cycles after
  // the compare finds the difference.
  `define UPSET_STATE(channel) \
    if (copy == 0) begin \
      wide[2:0] = u_bench.dut.channel.u_recovery_a.state_stored; wide[position] = ~wide[position]; \
      force u_bench.dut.channel.u_recovery_a.state_stored = wide[2:0]; @(negedge u_bench.sched_clk); \
      release u_bench.dut.channel.u_recovery_a.state_stored; \
    end else begin \
      wide[2:0] = u_bench.dut.channel.u_recovery_b.state_stored; wide[position] = ~wide[position]; \
      force u_bench.dut.channel.u_recovery_b.state_stored = wide[2:0]; @(negedge u_bench.sched_clk); \
      release u_bench.dut.channel.u_recovery_b.state_stored; \
    end

  task automatic run_recovery_upsets();
    timing_t t;
    int trials;
    t = reset_timing();
    u_bench.bring_up(t, 1, 0);
    for (int c = 0; c < 4; c++) calm[c] = 1;
    trials = 0;
    for (int channel = 0; channel < 4; channel++)
      for (int copy = 0; copy < 2; copy++)
        for (int position = 0; position < 3; position++) begin
          string what;
          longint upset_edge;
          longint risen;
          what = $sformatf("upset of ch %0d recovery copy %s state[%0d]", channel, copy ? "B" : "A", position);
          u_bench.wait_sched($urandom_range(20, 5));
          @(posedge u_bench.sched_clk);
          #1;
          upset_edge = sched_edges;
          faults_allowed[channel]++;
          case (channel)
            0: `UPSET_STATE(u_channel0)
            1: `UPSET_STATE(u_channel1)
            2: `UPSET_STATE(u_channel2)
            default: `UPSET_STATE(u_channel3)
          endcase
          risen = -1;
          for (int k = 0; k < 20 && risen < 0; k++) begin
            @(negedge u_bench.sched_clk);
            if (u_bench.fault_frozen[channel]) risen = sched_edges - upset_edge;
          end
          if (risen != (copy ? 2 : 4))
            fail($sformatf("%s: fault_frozen rose %0d cycles after the upset, expected %0d", what, risen, copy ? 2 : 4));
          if (!u_bench.fault_channel[channel]) fail($sformatf("%s: fault_channel[%0d] is 0", what, channel));
          u_bench.await_frozen(channel);
          u_bench.drain();
          restart(t);
          trials++;
        end
    note($sformatf("%0d recovery sequencer upsets", trials));
  endtask

  string test;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "";
    for (int c = 0; c < 4; c++) upset_cycle[c] = NEVER;
    wait (u_bench.started);
    if (test == "upset") begin
      run_upsets();
      u_bench.finish_run(test);
    end else if (test == "override") begin
      run_override();
      u_bench.finish_run(test);
    end else if (test == "recovery_upset") begin
      run_recovery_upsets();
      u_bench.finish_run(test);
    end
  end

endmodule
