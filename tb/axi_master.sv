module axi_master
  import sched_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sched_rst_n,
  input  logic        port,
  output wire         valid,
  output logic [31:0] address,
  output logic [5:0]  id,
  output logic [3:0]  qos,
  input  logic        ready
);

  send_t  current;
  bit     holding;
  logic   presenting;
  int     sched_reset_edges;
  int     fab_release_edges;
  int     sched_release_edges;
  bit     reset_acted;

  // valid is masked by the reset so that a held request is presented in the first cycle after it
  assign valid = presenting && rst_n;

  initial begin
    presenting = 0;
    fab_release_edges = 0;
    sched_release_edges = 0;
    address = 0;
    id = 0;
    qos = 0;
    holding = 0;
    sched_reset_edges = 0;
    reset_acted = 0;
  end

  always @(posedge clk) begin
    sched_reset_edges = sched_rst_n ? 0 : sched_reset_edges + 1;
    fab_release_edges = rst_n ? fab_release_edges + 1 : 0;
    sched_release_edges = sched_rst_n ? sched_release_edges + 1 : 0;

    // a port in reset, or behind a domain in reset, takes nothing; AxREADY is judged from the
    // first edge after one fab_clk edge inside the reset, since the block may start in any state
    // and its reset acts on that edge
    if (reset_acted && ready && !rst_n) fail($sformatf("AxREADY of port %0d high during fab_clk reset", port));
    if (reset_acted && ready && sched_reset_edges >= 3)
      fail($sformatf("AxREADY of port %0d high %0d fab_clk edges into a sched_clk reset", port, sched_reset_edges));
    if (reset_acted && ready && fab_release_edges <= 2)
      fail($sformatf("AxREADY of port %0d high %0d fab_clk edges after the fab_clk reset", port, fab_release_edges));
    if (reset_acted && ready && sched_release_edges <= 1)
      fail($sformatf("AxREADY of port %0d high %0d fab_clk edges after the sched_clk reset", port, sched_release_edges));
    if (!ready) lose_until_stopped[port] = 0;
    if (!rst_n) reset_acted = 1;

    // a request queued during a reset is held, so that it is presented from the release on
    if (rst_n && valid && ready) begin
      void'(accept(port, address, id, qos, current.must_cancel));
      holding = 0;
    end
    if (!holding && send_queue[port].size() > 0) begin
      current = send_queue[port].pop_front();
      holding = 1;
    end
    sender_busy[port] = holding || send_queue[port].size() > 0;

    // the block's clock passes a clock_mux, so its inputs change after the edge
    #1;
    presenting = holding;
    address = current.address;
    id = current.id[5:0];
    qos = current.qos[3:0];
  end

endmodule
