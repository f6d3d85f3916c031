// A refill or walk read of a bank must find a word written since the last reset cycle, in an
// earlier cycle. One index per bank is watched, chosen freely and held, so that one flag stands
// for every word of the bank.
module shadow_reset_words_property (
  input logic       clk,
  input logic       rst_n,
  input logic       enqueue,
  input logic       read_issue,
  input logic       retire,
  input logic [5:0] write_pointer,
  input logic [5:0] read_pointer,
  input logic [5:0] retire_pointer
);

  logic [4:0] watched;
  logic       written;
  logic       lapped;
  logic [1:0] started = 2'd0;

  always_ff @(posedge clk) begin
    watched <= watched;
    written <= rst_n & (written | (enqueue & (write_pointer[4:0] == watched)));
    lapped  <= rst_n & (lapped | write_pointer[5]);
    started <= (started == 2'd3) ? started : started + 2'd1;
  end

  always_comb begin
    if (started < 2'd3) begin
      assume (!rst_n);
    end

    // in the write pointer's first lap the partition retires a word only for a bank that holds one
    if (rst_n && !lapped && !write_pointer[5]) begin
      assume (!retire || retire_pointer != write_pointer);
    end

    assert (!read_issue || (rst_n && (read_pointer[4:0] != watched || written)));

    // until the watched word is written, the pointers stay in the first lap below it
    if (started != 2'd0 && !written) begin
      assert (!lapped);
      assert (write_pointer <= {1'b0, watched});
      assert (retire_pointer <= write_pointer);
      assert (read_pointer <= write_pointer);
    end
  end

endmodule

// Port B reads the word of the one bank that issues a read, at that bank's read pointer.
module shadow_reset_address_property (
  input logic            rd_en,
  input logic [7:0]      rd_addr,
  input logic [7:0]      read_issue,
  input logic [7:0][4:0] read_index
);

  logic [7:0] expected;

  always_comb begin
    expected = '0;
    for (int bank = 0; bank < 8; bank++) begin
      if (read_issue[bank]) begin
        expected = {3'(bank), read_index[bank]};
      end
    end
    assert (rd_en == (read_issue != '0));
    assert (!rd_en || (read_issue & (read_issue - 8'd1)) == 8'd0);
    assert (!rd_en || rd_addr == expected);
  end

endmodule
