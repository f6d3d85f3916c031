`timescale 1ns / 1ps

module frozen_tb;
  import sched_tb_pkg::*;

  // the top-level bench, whose test upset starts no test of its own
  sched_tb u_bench ();

  // Each force is applied after an edge and released before the next one, so the flop holds the
  // upset value for one cycle, as after a real upset.
  task automatic await_recovery_start(int channel, output bit seen);
    seen = 0;
    for (int k = 0; k < 4000 && !seen; k++) begin
      @(posedge u_bench.sched_clk);
      seen = u_bench.fault_recovery[channel];
    end
    if (!seen) fail($sformatf("ch %0d: no recovery started, so the upset was not applied", channel));
  endtask

  // recovery copy B's state, so the two sequencer copies differ
  task automatic upset_recovery_state();
    logic [2:0] state;
    bit seen;
    await_recovery_start(2, seen);
    if (!seen) return;
    @(posedge u_bench.sched_clk);
    #1;
    state = u_bench.dut.u_channel2.u_recovery_b.state_stored ^ 3'b100;
    force u_bench.dut.u_channel2.u_recovery_b.state_stored = state;
    @(negedge u_bench.sched_clk);
    release u_bench.dut.u_channel2.u_recovery_b.state_stored;
  endtask

  // the primary's write pointer of the empty bank 7, so its walk takes one more step
  task automatic upset_write_pointer();
    logic [5:0] pointer;
    bit seen;
    await_recovery_start(1, seen);
    if (!seen) return;
    @(posedge u_bench.sched_clk);
    #1;
    pointer = u_bench.dut.u_channel1.u_primary.g_bank[7].u_queue.write_pointer ^ 6'd1;
    force u_bench.dut.u_channel1.u_primary.g_bank[7].u_queue.write_pointer = pointer;
    @(negedge u_bench.sched_clk);
    release u_bench.dut.u_channel1.u_primary.g_bank[7].u_queue.write_pointer;
  endtask

  // Each step runs in its own process and no process forks, as in the tests of the bench, which
  // keeps the generated C++ functions small. Verilator otherwise can split one between a fork and
  // its join when it splits functions for coverage.
  string test;
  bit    brought_up = 0;
  bit    traffic_done = 0;
  bit    freezes_done = 0;
  bit    state_armed = 0;
  bit    state_done = 0;
  bit    pointer_armed = 0;
  bit    pointer_done = 0;

  initial begin
    timing_t t;
    if (!$value$plusargs("test=%s", test)) test = "";
    wait (u_bench.started);
    if (test != "upset") begin
      fail($sformatf("frozen_tb needs +test=upset, got test %s", test));
      u_bench.finish_run("frozen");
    end
    t = reset_timing();
    u_bench.bring_up(t, 1, 0);
    brought_up = 1;
  end

  // traffic on channels 0 and 3 during both freezes
  initial begin
    wait (brought_up);
    u_bench.random_traffic(1500, 4'b1001, 30, 4);
    traffic_done = 1;
  end

  initial begin
    wait (state_armed);
    upset_recovery_state();
    state_done = 1;
  end

  initial begin
    wait (pointer_armed);
    upset_write_pointer();
    pointer_done = 1;
  end

  initial begin
    wait (brought_up);

    // an ID bit flipped in the shadow, then the recovery state upset
    u_bench.arm_fault(2, 24);
    state_armed = 1;
    for (int k = 0; k < 10; k++) u_bench.send(2, k % 2, 3, k, 0);
    wait (state_done);
    u_bench.await_frozen(2);
    if (!u_bench.fault_channel[2] || !u_bench.fault_recovery[2])
      fail("ch 2 frozen without fault_channel and fault_recovery");
    for (int k = 0; k < 30; k++) u_bench.send(2, k % 8, 5, k, k % 3 == 0);
    u_bench.wait_sched(200);

    // a bank bit flipped in the shadow, then the write pointer upset
    u_bench.arm_fault(1, 14);
    pointer_armed = 1;
    for (int k = 0; k < 6; k++) u_bench.send(1, 3, 7, k, 0);
    wait (pointer_done);
    u_bench.await_frozen(1);
    for (int k = 0; k < 20; k++) u_bench.send(1, k % 8, 2, k, 1);
    freezes_done = 1;
  end

  initial begin
    wait (traffic_done && freezes_done);
    u_bench.drain();
    u_bench.dropped_requests(2, 5, 30);
    u_bench.dropped_requests(1, 2, 20);
    if (!u_bench.fault_recovery[2] || !u_bench.fault_recovery[1]) fail("fault_recovery of a frozen channel fell");

    // a sched_clk reset ends the freeze
    u_bench.sched_reset(4);
    u_bench.check_after_sched_reset("the reset that ends the freeze");
    u_bench.expect_register(REG_FAULT_STATUS, 32'h0000_1000, "after the reset that ends the freeze");
    u_bench.random_traffic(300, 4'hF);
    u_bench.drain();
    u_bench.finish_run("frozen");
  end

  // the frozen run's own limit, shorter than the one that the bench gives test upset
  initial begin
    wait (u_bench.started);
    #900us;
    fail("watchdog: test frozen still running after 900 us");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
