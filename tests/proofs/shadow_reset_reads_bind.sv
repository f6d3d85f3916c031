bind bank_queue shadow_reset_words_property u_words (
  .clk           (clk),
  .rst_n         (rst_n),
  .enqueue       (enqueue),
  .read_issue    (read_issue),
  .retire        (retire),
  .write_pointer (write_pointer),
  .read_pointer  (read_pointer),
  .retire_pointer(retire_pointer)
);

bind sched_core shadow_reset_address_property u_address (
  .rd_en     (read_enable),
  .rd_addr   (read_address),
  .read_issue(read_issue),
  .read_index(read_index)
);
