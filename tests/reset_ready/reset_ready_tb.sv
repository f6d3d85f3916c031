`timescale 1ns / 1ps

module reset_ready_tb;

  // clock edges in ps
  localparam longint SchedHalf   = 3571;
  localparam longint SchedPeriod = 2 * SchedHalf;
  localparam longint FabHalf     = 5000;
  localparam longint FabPeriod   = 2 * FabHalf;

  // fab_clk rises on even ps and sched_clk on odd ones, so their rising edges never meet, and
  // neither do the monitor's sample points, which sit an even number of ps from a fab_clk edge
  localparam longint FabStart = 1300;
  localparam longint Sample   = 50;
  localparam longint Judge    = 200;
  localparam longint Drive    = 1000;

  // least distance of a pin change from any clock edge
  localparam longint Clearance = 100;

  localparam longint LeastHold = 4 * SchedPeriod;
  localparam int     Offsets   = 32;
  localparam int     Quarters  = 4;
  localparam int     Trials    = 2 * Offsets;
  localparam int     Printed   = 400;
  localparam longint Never     = 64'd1 << 60;

  // clocks and resets
  logic sched_clk = 0;
  logic fab_clk = 0;
  logic sched_rst_n = 0;
  logic fab_rst_n = 0;

  // axi, index 0 is AR and 1 is AW
  logic [1:0]  valid = '0;
  logic [31:0] address [2];
  logic [5:0]  id [2];
  wire  [1:0]  ready;

  // the dfi, notice and fault outputs stay open
  sched_top dut (
    .sched_clk         (sched_clk),
    .fab_clk           (fab_clk),
    .scan_clk          (1'b0),
    .sched_rst_n       (sched_rst_n),
    .fab_rst_n         (fab_rst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (20'd0),
    .axi_arvalid       (valid[0]),
    .axi_arready       (ready[0]),
    .axi_araddr        (address[0]),
    .axi_arid          (id[0]),
    .axi_arqos         (4'd0),
    .axi_awvalid       (valid[1]),
    .axi_awready       (ready[1]),
    .axi_awaddr        (address[1]),
    .axi_awid          (id[1]),
    .axi_awqos         (4'd0),
    .ahb_hsel          (1'b0),
    .ahb_haddr         (12'd0),
    .ahb_htrans        (2'b00),
    .ahb_hwrite        (1'b0),
    .ahb_hsize         (3'd2),
    .ahb_hwdata        (32'd0),
    .ahb_hready        (1'b1),
    .dfi0_init_complete(1'b1),
    .dfi0_phyupd_req   (1'b0),
    .dfi1_init_complete(1'b1),
    .dfi1_phyupd_req   (1'b0),
    .dfi2_init_complete(1'b1),
    .dfi2_phyupd_req   (1'b0),
    .dfi3_init_complete(1'b1),
    .dfi3_phyupd_req   (1'b0)
  );

  initial begin
    fork
      forever #(ns(SchedHalf)) sched_clk = ~sched_clk;
      begin
        #(ns(FabStart));
        forever begin
          fab_clk = ~fab_clk;
          #(ns(FabHalf));
        end
      end
    join_none
  end

  // time in ps; $realtime inside an expression comes out in whole ns under Verilator, so it
  // is read into a variable first
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'($floor(now * 1000.0 + 0.5));
  endfunction

  function automatic real ns(longint ps);
    return real'(ps) / 1000.0;
  endfunction

  function automatic longint fab_edge_time(longint index);
    return FabStart + index * FabPeriod;
  endfunction

  // index of the last fab_clk rising edge at or before t
  function automatic longint fab_edge_index(longint t);
    return t < FabStart ? -1 : (t - FabStart) / FabPeriod;
  endfunction

  function automatic bit on_fab_edge(longint t);
    return t >= FabStart && (t - FabStart) % FabPeriod == 0;
  endfunction

  // number of sched_clk rising edges at or before t
  function automatic longint sched_edges(longint t);
    return t < SchedHalf ? 0 : (t - SchedHalf) / SchedPeriod + 1;
  endfunction

  function automatic bit on_sched_edge(longint t);
    return t >= SchedHalf && (t - SchedHalf) % SchedPeriod == 0;
  endfunction

  // distance from t to the nearest change of either clock
  function automatic longint clock_distance(longint t);
    longint sched_rest;
    longint fab_rest;
    sched_rest = t % SchedHalf;
    fab_rest = (t - FabStart + 2 * FabPeriod) % FabHalf;
    sched_rest = sched_rest < SchedHalf - sched_rest ? sched_rest : SchedHalf - sched_rest;
    fab_rest = fab_rest < FabHalf - fab_rest ? fab_rest : FabHalf - fab_rest;
    return sched_rest < fab_rest ? sched_rest : fab_rest;
  endfunction

  function automatic longint clear_of_edges(longint t);
    while (clock_distance(t) < Clearance) t += 250;
    return t;
  endfunction

  task automatic wait_until(longint t);
    if (t > now_ps()) #(ns(t - now_ps()));
  endtask

  function automatic string port_name(int port);
    return port == 0 ? "axi_arready" : "axi_awready";
  endfunction

  // reporting

  int errors = 0;
  int printed = 0;

  function automatic void fail(string message);
    errors++;
    if (printed < Printed) $display("BENCH FAIL %s", message);
    if (printed == Printed) $display("note: further BENCH FAIL lines are counted but not printed");
    printed++;
  endfunction

  function automatic void note(string message);
    $display("note: %s", message);
  endfunction

  // Bad input of the bench: +break=late judges transfers and the late fall from ready as it was
  // two fab_clk edges earlier, as a design whose ready fell two edges late would show it.
  string break_name;
  bit    break_late;

  initial begin
    if (!$value$plusargs("break=%s", break_name)) break_name = "";
    break_late = break_name == "late";
    if (break_name != "" && !break_late) fail($sformatf("unknown break %s", break_name));
  end

  // trial state, times in ps
  int     trial = -1;
  bit     watching = 0;
  longint pin_fall = -1;
  longint pin_rise = -1;
  longint fall_edge = 0;
  longint present_from [2] = '{Never, Never};
  longint present_until = -1;
  bit     late_reported [2];
  int     early_transfers [2] = '{0, 0};
  int     between_edges = 0;

  function automatic bit pin_low_at(longint t);
    return pin_fall >= 0 && pin_fall < t && (pin_rise < pin_fall || pin_rise > t);
  endfunction

  // dut.sched_reset_n, the sched_clk domain's reset

  longint reset_change = 0;
  longint reset_fell_at = -1;
  longint trial_reset_fall = -1;

  always @(dut.sched_reset_n) begin
    reset_change = now_ps();
    if (dut.sched_reset_n === 1'b0) begin
      reset_fell_at = reset_change;
      if (trial >= 0 && trial_reset_fall < 0 && pin_fall >= 0) trial_reset_fall = reset_change;
    end
  end

  // the value at t, from a later point with no second change since t
  function automatic bit reset_low_at(longint t);
    logic value;
    value = dut.sched_reset_n;
    if (reset_change > t) value = ~value;
    return value === 1'b0;
  endfunction

  // ready changes only at a fab_clk rising edge

  longint ready_rose_at [2] = '{-1, -1};

  for (genvar p = 0; p < 2; p++) begin : g_watch
    always @(ready[p]) begin
      longint t;
      t = now_ps();
      if (ready[p] === 1'b1) ready_rose_at[p] = t;
      if (watching && !on_fab_edge(t)) begin
        between_edges++;
        fail($sformatf("%s changed to %b at %0.3f ns between fab_clk edges (last fab_clk edge %0.3f ns, sched_rst_n fell at %0.3f ns, trial %0d)",
                       port_name(p), ready[p], ns(t), ns(fab_edge_time(fab_edge_index(t))), ns(pin_fall), trial));
      end
    end
  end

  // fab_clk edges: sample just ahead of the edge, judge after it, then drive the masters

  logic [1:0] ready_seen [3];
  logic [1:0] valid_seen;
  int         serial [2] = '{0, 0};

  always @(negedge fab_clk) begin
    longint edge_time;
    longint index;
    longint after_fall;
    logic [1:0] judged;
    logic [1:0] transfer;

    #(ns(FabHalf - Sample));
    ready_seen[2] = ready_seen[1];
    ready_seen[1] = ready_seen[0];
    ready_seen[0] = ready;
    valid_seen = valid;
    judged = break_late ? ready_seen[2] : ready_seen[0];
    transfer = valid_seen & ready_seen[0];

    #(ns(Sample + Judge));
    edge_time = now_ps() - Judge;
    index = fab_edge_index(edge_time);
    after_fall = index - fall_edge;
    for (int p = 0; p < 2; p++) begin
      if (!watching) continue;

      // no transfer while the sched_clk domain is in reset
      if (valid_seen[p] === 1'b1 && judged[p] === 1'b1 && reset_low_at(edge_time))
        fail($sformatf("trial %0d: %s took a transfer at fab_clk edge %0d after the pin fell, at %0.3f ns, with dut.sched_reset_n low since %0.3f ns",
                       trial, port_name(p), after_fall, ns(edge_time), ns(reset_fell_at)));

      // ready low from the third edge while the pin is low
      if (pin_low_at(edge_time) && after_fall >= 3 && judged[p] === 1'b1 && !late_reported[p]) begin
        late_reported[p] = 1;
        fail($sformatf("trial %0d: %s still 1 at fab_clk edge %0d after the pin fell, at %0.3f ns (fall at %0.3f ns)",
                       trial, port_name(p), after_fall, ns(edge_time), ns(pin_fall)));
      end

      if (pin_low_at(edge_time) && after_fall <= 2 && transfer[p] === 1'b1) early_transfers[p]++;
    end

    // masters: a request stays until taken, and new ones come only inside the trial's window
    #(ns(Drive - Judge));
    for (int p = 0; p < 2; p++) begin
      if (valid[p] && transfer[p] === 1'b1) valid[p] = 0;
      if (!valid[p] && index >= present_from[p] && index <= present_until) begin
        serial[p]++;
        address[p] = {18'd0, 8'(serial[p]), 6'd0};
        id[p] = 6'(serial[p]);
        valid[p] = 1;
      end
    end
  end

  // trials

  int quarter_trials [Quarters];

  task automatic bring_up();
    sched_rst_n = 0;
    fab_rst_n = 0;
    wait_until(clear_of_edges(fab_edge_time(6) + 2500));
    fab_rst_n = 1;
    wait_until(clear_of_edges(now_ps() + LeastHold / 2));
    sched_rst_n = 1;
    for (int k = 0; k < 40 && ready !== 2'b11; k++) @(negedge fab_clk);
    if (ready !== 2'b11) begin
      fail($sformatf("bring-up: axi_arready %b and axi_awready %b not 1 by %0.3f ns", ready[0], ready[1],
                     ns(now_ps())));
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
  endtask

  // Each offset from a fab_clk edge is tried twice, in opposite quarters of the sched_clk period.
  // The fab_clk cycle of the fall is chosen to give the quarter, and the masters present
  // requests from a few edges ahead of it.
  function automatic bit trial_place(int t, output longint fall, output longint edge_index);
    longint offset;
    longint phase;
    longint first;
    int     quarter;
    int     lead;
    offset = Clearance + (FabPeriod - 2 * Clearance) * (t % Offsets) / (Offsets - 1);
    quarter = (t + 2 * (t / Offsets)) % Quarters;
    lead = 2 + t % 3;
    first = fab_edge_index(now_ps()) + lead + 2;
    for (longint index = first; index < first + 12; index++) begin
      fall = fab_edge_time(index) + offset;
      phase = (fall - SchedHalf) % SchedPeriod;
      if (phase >= quarter * SchedPeriod / Quarters && phase < (quarter + 1) * SchedPeriod / Quarters &&
          clock_distance(fall) >= Clearance) begin
        edge_index = index;
        present_from[0] = index - lead;
        present_from[1] = index - lead + 1;
        present_until = index + 2;
        quarter_trials[quarter]++;
        return 1;
      end
    end
    return 0;
  endfunction

  // back is 0 when the ports did not come back and no further trial can run
  task automatic reset_trial(int t, output bit back);
    longint fall;
    longint rise;
    longint edge_index;
    longint edge_two;
    longint expected;
    longint release_edge;
    longint risen;
    back = 1;

    if (!trial_place(t, fall, edge_index)) begin
      fail($sformatf("trial %0d: no fab_clk cycle in the next 12 gives the wanted sched_clk phase", t));
      return;
    end

    // the pin falls with both ports ready
    wait_until(fall);
    for (int p = 0; p < 2; p++)
      if (ready[p] !== 1'b1)
        fail($sformatf("trial %0d: %s is %b, not 1, when sched_rst_n falls at %0.3f ns", t, port_name(p), ready[p],
                       ns(fall)));
    trial_reset_fall = -1;
    late_reported[0] = 0;
    late_reported[1] = 0;
    ready_rose_at[0] = -1;
    ready_rose_at[1] = -1;
    fall_edge = edge_index;
    pin_rise = -1;
    pin_fall = fall;
    sched_rst_n = 0;
    rise = clear_of_edges(fall + LeastHold + (t % 3) * SchedPeriod + 150);
    note($sformatf("trial %0d: sched_rst_n falls at %0.3f ns, %0.3f ns after a fab_clk edge and %0.3f ns after a sched_clk edge, for %0.3f ns",
                   t, ns(fall), ns(fall - fab_edge_time(edge_index)), ns((fall - SchedHalf) % SchedPeriod),
                   ns(rise - fall)));

    wait_until(rise);
    pin_rise = rise;
    sched_rst_n = 1;

    // ready back at edge 9 or 10, counted from the first edge that sees the pin high
    release_edge = fab_edge_index(rise) + 1;
    for (int k = 0; k < 40 && ready !== 2'b11; k++) @(negedge fab_clk);
    for (int p = 0; p < 2; p++) begin
      risen = fab_edge_index(ready_rose_at[p]) - release_edge;
      if (ready[p] !== 1'b1) begin
        fail($sformatf("trial %0d: %s not back to 1 by %0.3f ns, sched_rst_n released at %0.3f ns", t, port_name(p),
                       ns(now_ps()), ns(rise)));
        back = 0;
      end else if (ready_rose_at[p] >= 0 && risen != 9 && risen != 10) begin
        fail($sformatf("trial %0d: %s rose at %0.3f ns, fab_clk edge %0d after the release at %0.3f ns, not edge 9 or 10",
                       t, port_name(p), ns(ready_rose_at[p]), risen, ns(rise)));
      end
    end

    // the sched_clk domain takes the reset at its second edge after fab_clk edge 2
    edge_two = fab_edge_time(edge_index + 2);
    expected = SchedHalf + (sched_edges(edge_two) + 1) * SchedPeriod;
    if (trial_reset_fall < 0) begin
      fail($sformatf("trial %0d: dut.sched_reset_n did not fall after sched_rst_n fell at %0.3f ns", t, ns(fall)));
    end else if (!on_sched_edge(trial_reset_fall)) begin
      fail($sformatf("trial %0d: dut.sched_reset_n fell at %0.3f ns, between sched_clk edges", t,
                     ns(trial_reset_fall)));
    end else if (trial_reset_fall > edge_two && trial_reset_fall != expected) begin
      fail($sformatf("trial %0d: dut.sched_reset_n fell at %0.3f ns, at sched_clk edge %0d after fab_clk edge 2 (%0.3f ns), not edge 2",
                     t, ns(trial_reset_fall), sched_edges(trial_reset_fall) - sched_edges(edge_two), ns(edge_two)));
    end else if (trial_reset_fall <= edge_two) begin
      fail($sformatf("trial %0d: dut.sched_reset_n fell at %0.3f ns, at sched_clk edge %0d after the pin fell and before fab_clk edge 2 (%0.3f ns)",
                     t, ns(trial_reset_fall), sched_edges(trial_reset_fall) - sched_edges(fall), ns(edge_two)));
    end
  endtask

  initial begin
    bit back;
    for (int q = 0; q < Quarters; q++) quarter_trials[q] = 0;
    note($sformatf("sched_clk period %0.3f ns, fab_clk period %0.3f ns, break '%s'", ns(SchedPeriod),
                   ns(FabPeriod), break_name));
    bring_up();
    repeat (5) @(negedge fab_clk);
    watching = 1;

    back = 1;
    for (int t = 0; t < Trials && back; t++) begin
      trial = t;
      reset_trial(t, back);
      repeat (3 + t % 4) @(negedge fab_clk);
    end
    repeat (5) @(negedge fab_clk);
    watching = 0;

    note($sformatf("falls per sched_clk quarter: %0d %0d %0d %0d", quarter_trials[0], quarter_trials[1],
                   quarter_trials[2], quarter_trials[3]));
    note($sformatf("transfers at fab_clk edges 1 and 2 after a fall: AR %0d, AW %0d", early_transfers[0],
                   early_transfers[1]));
    note($sformatf("%0d trials, %0d ready changes between fab_clk edges", trial + 1, between_edges));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #100000.0;
    $display("BENCH FAIL watchdog: still running after 100 us, in trial %0d", trial);
    $finish;
  end

endmodule
