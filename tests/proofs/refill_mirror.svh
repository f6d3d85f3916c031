  // Mutant 96 as its own core would see it: a second refill with the mutant, and bank 1's queue,
  // the age matrix and the pick behind it, all fed from this core's state. What the mirror hands on
  // must equal this core's value wherever the rest of the core uses it, so the mutant's core runs
  // in step with this one.
  logic              mirror_read_enable;
  logic [7:0]        mirror_read_address;
  logic [7:0]        mirror_read_issue;
  logic [$bits(capture_word)-1:0] mirror_capture_word;
  logic [7:0]        mirror_land;
  logic              mirror_walk_notice;
  logic [2:0]        mirror_walk_bank;
  logic [7:0][1:0]   mirror_in_flight;
  logic              mirror_reads_busy;
  logic [7:0]        mirror_want_read;
  logic [7:0]        mirror_want_read_freed;
  logic              mirror_want_read_bank;
  logic              mirror_want_read_freed_bank;
  logic              mirror_head_valid;
  logic              mirror_new_head;
  logic              mirror_head_hit;
  logic [27:0]       mirror_head_word;
  logic              mirror_bank_open;
  logic              mirror_unloaded;
  logic [4:0]        mirror_read_index;
  logic [4:0]        mirror_write_index;
  logic [63:0]       mirror_older;
  logic [7:0]        mirror_column_choice;
  logic              mirror_column_any;
  logic [7:0]        mirror_row_choice;
  logic              mirror_row_any;

  assign mirror_want_read       = {want_read[7:2], mirror_want_read_bank, want_read[0]};
  assign mirror_want_read_freed = {want_read_freed[7:2], mirror_want_read_freed_bank, want_read_freed[0]};

  refill #(
    .MUTATE(1'b1)
  ) u_refill_mirror (
    .clk            (clk),
    .rst_n          (rst_n),
    .walk_active    (walk_active),
    .unloaded       (unloaded),
    .want_read      (mirror_want_read),
    .want_read_freed(mirror_want_read_freed),
    .column_choice  (column_choice),
    .column_go      (column_go),
    .read_index     (read_index),
    .read_enable    (mirror_read_enable),
    .read_address   (mirror_read_address),
    .read_issue     (mirror_read_issue),
    .read_data      (read_data[$bits(capture_word)-1:0]),
    .capture_word   (mirror_capture_word),
    .land           (mirror_land),
    .walk_notice    (mirror_walk_notice),
    .walk_bank      (mirror_walk_bank),
    .in_flight      (mirror_in_flight),
    .reads_busy     (mirror_reads_busy)
  );

  bank_queue #(
    .HEAD_DEPTH(HEAD_DEPTH),
    .INVERT    (INVERT)
  ) u_queue_mirror (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .enqueue        (enqueue[1]),
    .enqueue_word   (request_word),
    .land           (mirror_land[1]),
    .land_word      (mirror_capture_word[27:0] ^ WordMask),
    .in_flight      (mirror_in_flight[1]),
    .read_issue     (mirror_read_issue[1]),
    .pop            (pop[1]),
    .activate       (activate[1]),
    .precharge      (precharge[1] | precharge_all),
    .retire         (retire[1]),
    .rewind         (flush_start),
`ifdef RELEASE12
    .align          (align & halt),
`endif
    .walk_active    (walk_active),
    .clear          (clear),
    .head_valid     (mirror_head_valid),
    .head_arrival   (mirror_new_head),
    .head_hit       (mirror_head_hit),
    .head_word      (mirror_head_word),
    .bank_open      (mirror_bank_open),
    .unloaded       (mirror_unloaded),
    .want_read      (mirror_want_read_bank),
    .want_read_freed(mirror_want_read_freed_bank),
    .read_index     (mirror_read_index),
    .write_index    (mirror_write_index)
  );

  age_matrix u_age_mirror (
    .clk     (clk),
    .rst_n   (rst_n),
    .new_head({new_head[7:2], mirror_new_head, new_head[0]}),
    .older   (mirror_older)
  );

  pick u_pick_mirror (
    .head_valid    ({head_valid[7:2], mirror_head_valid, head_valid[0]}),
    .head_hit      ({head_hit[7:2], mirror_head_hit, head_hit[0]}),
    .head_write    ({head_write[7:2], mirror_head_word[27], head_write[0]}),
    .bank_open     (bank_open),
    .act_ok        (act_ok),
    .pre_ok        (pre_ok),
    .col_ok        (col_ok),
    .act_channel_ok(act_channel_ok),
    .rd_ok         (rd_ok),
    .wr_ok         (wr_ok),
    .older         (mirror_older),
    .column_choice (mirror_column_choice),
    .column_any    (mirror_column_any),
    .row_choice    (mirror_row_choice),
    .row_any       (mirror_row_any)
  );

  always_comb begin
    // the refill's outputs, but the landing and reads in flight of bank 1, which only its queue takes
    assert (mirror_read_enable == read_enable && mirror_read_address == read_address &&
            mirror_read_issue == read_issue && mirror_capture_word == capture_word &&
            mirror_walk_notice == walk_notice && mirror_walk_bank == walk_bank &&
            mirror_reads_busy == reads_busy);
    assert ({mirror_land[7:2], mirror_land[0]} == {land[7:2], land[0]});
    assert ({mirror_in_flight[7:2], mirror_in_flight[0]} == {in_flight[7:2], in_flight[0]});

    // bank 1's queue: its pointers and open row always, and outside the walk and the clear its
    // head, whose word and row-hit flag count only while it is valid
    assert (mirror_bank_open == bank_open[1] && mirror_unloaded == unloaded[1] &&
            mirror_read_index == read_index[1] && mirror_write_index == write_index[1]);
    assert ((walk_active || clear) ||
            (mirror_head_valid == head_valid[1] &&
             (!head_valid[1] || (mirror_head_hit == head_hit[1] && mirror_head_word == head_word[1]))));

    // the pick, whenever the core may act on it
    assert (halt || (mirror_column_choice == column_choice && mirror_column_any == column_any &&
                     mirror_row_choice == row_choice && mirror_row_any == row_any));
  end
