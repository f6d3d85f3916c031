module command_issue (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start_ok,
  input  logic              halt,
  input  logic              phyupd_req,
  input  logic [7:0]        column_choice,
  input  logic              column_any,
  input  logic [7:0]        row_choice,
  input  logic              row_any,
  input  logic [7:0]        bank_open,
  input  logic [7:0][27:0]  head_word,
  input  logic [7:0]        act_ok,
  input  logic [7:0]        pre_ok,
  input  logic              any_ok,
  input  logic              rd_idle,
  input  logic              wr_idle,
  input  logic              refresh_due,
  input  logic              inject_pending,
  input  logic              inject_ras_n,
  input  logic              inject_cas_n,
  input  logic              inject_we_n,
  input  logic [2:0]        inject_bank,
  input  logic [13:0]       inject_address,
  input  logic              cfg_cke,
  input  logic              cfg_odt_en,
  input  logic              walk_notice,
  input  logic [2:0]        walk_bank,
  input  logic              walk_write,
  input  logic [5:0]        walk_id,
  input  logic              issued_valid,
  input  logic [2:0]        issued_bank,
  input  logic              retire_valid,
  input  logic [2:0]        retire_bank,
  output logic              column_go,
  output logic [7:0]        pop,
  output logic [7:0]        activate,
  output logic [7:0]        precharge,
  output logic              precharge_all,
  output logic              refresh,
  output logic              inject,
  output logic              inject_refresh,
  output logic [7:0]        column_read,
  output logic [7:0]        column_write,
  output logic              cmd_valid,
  output logic              cmd_ras_n,
  output logic              cmd_cas_n,
  output logic              cmd_we_n,
  output logic [2:0]        cmd_bank,
  output logic [13:0]       cmd_address,
  output logic              cmd_odt,
  output logic              cmd_cke,
  output logic              notice_valid,
  output logic              notice_write,
  output logic              notice_flush,
  output logic [5:0]        notice_id,
  output logic [2:0]        notice_bank,
  output logic              notice_override,
  output logic              credit_valid,
  output logic [2:0]        credit_bank,
  output logic              phyupd_ack
);

  logic        second_pending;
  logic [2:0]  second_bank;
  logic [6:0]  second_line;
  logic        second_write;
  logic        may_start;
  logic        special;
  logic        normal_go;
  logic        special_go;
  logic        row_go;
  logic        any_open;
  logic        open_pre_ok;
  logic        all_act_ok;
  logic [7:0]  chosen;
  logic [2:0]  chosen_bank;
  logic [27:0] chosen_word;
  logic        chosen_open;
  logic        column_is_write;
  logic [7:0]  column_bank;
  logic        next_valid;
  logic        next_ras_n;
  logic        next_cas_n;
  logic        next_we_n;
  logic [2:0]  next_bank;
  logic [13:0] next_address;
  logic        next_notice;
  logic        next_notice_write;
  logic        next_notice_flush;
  logic [5:0]  next_notice_id;
  logic [2:0]  next_notice_bank;
  logic        next_notice_override;
  logic        notified;
  logic [2:0]  notified_bank;
  logic        walk_override;
  logic        next_credit;
  logic [2:0]  next_credit_bank;

  // a new command may start only outside a pending second column and any halt or PHY update
  assign may_start = start_ok & ~second_pending & ~halt & ~phyupd_req & any_ok;
  assign special   = refresh_due | inject_pending;

  assign normal_go  = may_start & ~special;
  assign special_go = may_start & special;
  assign column_go  = normal_go & column_any;
  assign row_go     = normal_go & ~column_any & row_any;

  // refresh and injection close every bank first, then wait for t_rpa and for each bank's t_rp and t_rc
  assign any_open    = |bank_open;
  assign open_pre_ok = &(~bank_open | pre_ok);
  assign all_act_ok  = &act_ok;

  assign precharge_all  = special_go & any_open & open_pre_ok;
  assign refresh        = special_go & ~any_open & all_act_ok & refresh_due;
  assign inject         = special_go & ~any_open & all_act_ok & ~refresh_due;
  assign inject_refresh = ~inject_ras_n & ~inject_cas_n & inject_we_n;

  // chosen head
  assign chosen = column_any ? column_choice : row_choice;

  always_comb begin
    chosen_bank = '0;
    chosen_word = '0;
    chosen_open = 1'b0;
    for (int bank = 0; bank < 8; bank++) begin
      chosen_bank = chosen_bank | ({3{chosen[bank]}} & 3'(bank));
      chosen_word = chosen_word | ({28{chosen[bank]}} & head_word[bank]);
      chosen_open = chosen_open | (chosen[bank] & bank_open[bank]);
    end
  end

  assign pop       = {8{column_go}} & column_choice;
  assign activate  = {8{row_go}} & row_choice & ~bank_open;
  assign precharge = {8{row_go}} & row_choice & bank_open;

  // column commands of this cycle, first or second, for the timers
  assign column_is_write = second_pending ? second_write : chosen_word[27];
  assign column_bank     = second_pending ? 8'(1) << second_bank : {8{column_go}} & column_choice;
  assign column_read     = column_bank & {8{~column_is_write}};
  assign column_write    = column_bank & {8{column_is_write}};

  // second column of the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
      second_bank    <= 3'd0;
      second_line    <= 7'd0;
      second_write   <= 1'b0;
    end else begin
      second_pending <= column_go;
      if (column_go) begin
        second_bank  <= chosen_bank;
        second_line  <= chosen_word[20:14];
        second_write <= chosen_word[27];
      end
    end
  end

  // next command
  always_comb begin
    next_valid   = 1'b1;
    next_ras_n   = 1'b1;
    next_cas_n   = 1'b1;
    next_we_n    = 1'b1;
    next_bank    = 3'd0;
    next_address = 14'd0;
    if (second_pending) begin
      next_cas_n   = 1'b0;
      next_we_n    = ~second_write;
      next_bank    = second_bank;
      next_address = {4'd0, second_line, 3'b100};
    end else if (column_go) begin
      next_cas_n   = 1'b0;
      next_we_n    = ~chosen_word[27];
      next_bank    = chosen_bank;
      next_address = {4'd0, chosen_word[20:14], 3'b000};
    end else if (row_go) begin
      next_ras_n   = 1'b0;
      next_we_n    = ~chosen_open;
      next_bank    = chosen_bank;
      next_address = chosen_open ? 14'd0 : chosen_word[13:0];
    end else if (precharge_all) begin
      next_ras_n   = 1'b0;
      next_we_n    = 1'b0;
      next_address = 14'h0400;
    end else if (refresh) begin
      next_ras_n   = 1'b0;
      next_cas_n   = 1'b0;
    end else if (inject) begin
      next_ras_n   = inject_ras_n;
      next_cas_n   = inject_cas_n;
      next_we_n    = inject_we_n;
      next_bank    = inject_bank;
      next_address = inject_address;
    end else begin
      next_valid   = 1'b0;
    end
  end

  // Request whose issue notice passed the compare and whose credit has not. Only a mismatch
  // between its two column commands leaves it set, and the walk reaches that request first in
  // its bank, because the walk starts each bank at the oldest word without a checked credit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notified      <= 1'b0;
      notified_bank <= 3'd0;
    end else if (issued_valid) begin
      notified      <= 1'b1;
      notified_bank <= issued_bank;
    end else if (walk_override || (retire_valid && retire_bank == notified_bank)) begin
      notified      <= 1'b0;
    end
  end

  assign walk_override = walk_notice & notified & (walk_bank == notified_bank);

  // walk notices never meet issue notices, because the walk runs under halt
  always_comb begin
    if (walk_notice) begin
      next_notice          = 1'b1;
      next_notice_write    = walk_write;
      next_notice_flush    = 1'b1;
      next_notice_id       = walk_id;
      next_notice_bank     = walk_bank;
      next_notice_override = walk_override;
      next_credit          = 1'b1;
      next_credit_bank     = walk_bank;
    end else begin
      next_notice          = column_go;
      next_notice_write    = column_go & chosen_word[27];
      next_notice_flush    = 1'b0;
      next_notice_id       = {6{column_go}} & chosen_word[26:21];
      next_notice_bank     = {3{column_go}} & chosen_bank;
      next_notice_override = 1'b0;
      next_credit          = second_pending;
      next_credit_bank     = {3{second_pending}} & second_bank;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid       <= 1'b0;
      cmd_ras_n       <= 1'b1;
      cmd_cas_n       <= 1'b1;
      cmd_we_n        <= 1'b1;
      cmd_bank        <= 3'd0;
      cmd_address     <= 14'd0;
      cmd_odt         <= 1'b0;
      cmd_cke         <= 1'b0;
      notice_valid    <= 1'b0;
      notice_write    <= 1'b0;
      notice_flush    <= 1'b0;
      notice_id       <= 6'd0;
      notice_bank     <= 3'd0;
      notice_override <= 1'b0;
      credit_valid    <= 1'b0;
      credit_bank     <= 3'd0;
      phyupd_ack      <= 1'b0;
    end else begin
      cmd_valid       <= next_valid;
      cmd_ras_n       <= next_ras_n;
      cmd_cas_n       <= next_cas_n;
      cmd_we_n        <= next_we_n;
      cmd_bank        <= next_bank;
      cmd_address     <= next_address;
      cmd_odt         <= cfg_odt_en & next_valid & next_ras_n & ~next_cas_n & ~next_we_n;
      cmd_cke         <= cfg_cke;
      notice_valid    <= next_notice;
      notice_write    <= next_notice_write;
      notice_flush    <= next_notice_flush;
      notice_id       <= next_notice_id;
      notice_bank     <= next_notice_bank;
      notice_override <= next_notice_override;
      credit_valid    <= next_credit;
      credit_bank     <= next_credit_bank;
      phyupd_ack      <= phyupd_req & ~halt & rd_idle & wr_idle & ~second_pending;
    end
  end

endmodule
