module lockstep_compare (
  input  logic        clk,
  input  logic        rst_n,

  // primary outputs, two cycles late
  input  logic        primary_cmd_valid,
  input  logic        primary_cmd_ras_n, primary_cmd_cas_n, primary_cmd_we_n,
  input  logic [2:0]  primary_cmd_bank,
  input  logic [13:0] primary_cmd_address,
  input  logic        primary_cmd_odt, primary_cmd_cke,
  input  logic        primary_notice_valid, primary_notice_write, primary_notice_flush,
  input  logic [5:0]  primary_notice_id,
  input  logic [2:0]  primary_notice_bank,
  input  logic        primary_notice_override,
  input  logic        primary_credit_valid,
  input  logic [2:0]  primary_credit_bank,
  input  logic        primary_phyupd_ack,
  input  logic [7:0]  primary_bank_open,
  input  logic        primary_walk_done,

  // shadow outputs
  input  logic        shadow_cmd_valid,
  input  logic        shadow_cmd_ras_n, shadow_cmd_cas_n, shadow_cmd_we_n,
  input  logic [2:0]  shadow_cmd_bank,
  input  logic [13:0] shadow_cmd_address,
  input  logic        shadow_cmd_odt, shadow_cmd_cke,
  input  logic        shadow_notice_valid, shadow_notice_write, shadow_notice_flush,
  input  logic [5:0]  shadow_notice_id,
  input  logic [2:0]  shadow_notice_bank,
  input  logic        shadow_notice_override,
  input  logic        shadow_credit_valid,
  input  logic [2:0]  shadow_credit_bank,
  input  logic        shadow_phyupd_ack,
  input  logic [7:0]  shadow_bank_open,
  input  logic        shadow_walk_done,

  // recovery copy A two cycles late, and copy B
  input  logic        recovery_a_halt, recovery_a_precharge_all, recovery_a_refresh,
  input  logic        recovery_a_flush_start, recovery_a_walk,
  input  logic        recovery_b_halt, recovery_b_precharge_all, recovery_b_refresh,
  input  logic        recovery_b_flush_start, recovery_b_walk,
  input  logic        recovery_running,
  input  logic        phyupd_req,

  // checked register
  output logic        checked_cs_n,
  output logic        checked_ras_n, checked_cas_n, checked_we_n,
  output logic [2:0]  checked_bank,
  output logic [13:0] checked_address,
  output logic        checked_odt, checked_cke,
  output logic        checked_phyupd_ack,
  output logic        checked_notice_valid, checked_notice_write, checked_notice_flush,
  output logic [5:0]  checked_notice_id,
  output logic [2:0]  checked_notice_bank,
  output logic        checked_notice_override,
  output logic        checked_credit_valid,
  output logic [2:0]  checked_credit_bank,
  output logic        checked_walk_done,

  output logic        recovery_start,
  output logic        fault_mismatch,
  output logic        fault_recovery,
  output logic        fault_frozen
);

  localparam int CHECKED = 42;
  localparam int CKE_BIT = 19;
  localparam int ACK_BIT = 18;

  // checked register, idle command and nothing to report
  localparam logic [CHECKED-1:0] CheckedReset = {4'b1111, 38'd0};

  logic        outputs_equal;
  logic        cores_equal;
  logic        walk_equal;
  logic        copies_equal;
  logic        duplicates_equal;
  logic        blocked;
  logic        blocked_copy_n;
  logic        blocked_copy;
  logic        blocked_next;
  logic        frozen_copy_n;
  logic        frozen_copy;
  logic        frozen_next;
  logic        start_event;
  logic        freeze_event;
  logic        pass;
  logic        load_recovery;

  logic [CHECKED-1:0] checked;
  logic [CHECKED-1:0] checked_copy_n;
  logic [CHECKED-1:0] checked_copy;
  logic [CHECKED-1:0] checked_next;
  logic               cke_hold;
  logic               phyupd_ack_hold;

  logic        cs_n_next;
  logic        ras_n_next, cas_n_next, we_n_next;
  logic [2:0]  bank_next;
  logic [13:0] address_next;
  logic        odt_next, cke_next, phyupd_ack_next;
  logic        notice_valid_next, notice_write_next, notice_flush_next;
  logic [5:0]  notice_id_next;
  logic [2:0]  notice_bank_next;
  logic        notice_override_next;
  logic        credit_valid_next;
  logic [2:0]  credit_bank_next;
  logic        walk_done_next;

  assign outputs_equal = {primary_cmd_valid, primary_cmd_ras_n, primary_cmd_cas_n,
                          primary_cmd_we_n, primary_cmd_bank, primary_cmd_address,
                          primary_cmd_odt, primary_cmd_cke,
                          primary_notice_valid, primary_notice_write, primary_notice_flush,
                          primary_notice_id, primary_notice_bank, primary_notice_override,
                          primary_credit_valid, primary_credit_bank,
                          primary_phyupd_ack, primary_walk_done}
                      == {shadow_cmd_valid, shadow_cmd_ras_n, shadow_cmd_cas_n,
                          shadow_cmd_we_n, shadow_cmd_bank, shadow_cmd_address,
                          shadow_cmd_odt, shadow_cmd_cke,
                          shadow_notice_valid, shadow_notice_write, shadow_notice_flush,
                          shadow_notice_id, shadow_notice_bank, shadow_notice_override,
                          shadow_credit_valid, shadow_credit_bank,
                          shadow_phyupd_ack, shadow_walk_done};

  // the open flags keep the state of the mismatch until the walk ends, so the walk skips them
  assign cores_equal = outputs_equal & (primary_bank_open == shadow_bank_open);

  assign copies_equal = {recovery_a_halt, recovery_a_precharge_all, recovery_a_refresh,
                         recovery_a_flush_start, recovery_a_walk}
                     == {recovery_b_halt, recovery_b_precharge_all, recovery_b_refresh,
                         recovery_b_flush_start, recovery_b_walk};

  // own state against its inverted copy
  assign duplicates_equal = {checked, blocked, fault_frozen}
                         == {checked_copy, blocked_copy, frozen_copy};

  // fault decisions
  assign walk_equal    = recovery_a_walk & outputs_equal;
  assign freeze_event  = !duplicates_equal
                       | (!fault_frozen & (!copies_equal | (recovery_a_walk & !outputs_equal)));

  // a core difference while blocked is ignored, since the recovery is already timing the dram
  assign start_event   = !fault_frozen & duplicates_equal & copies_equal & !recovery_a_walk
                       & !blocked & !cores_equal;
  assign pass          = !fault_frozen & duplicates_equal & copies_equal
                       & (walk_equal | (!blocked & cores_equal));
  assign load_recovery = !fault_frozen & duplicates_equal & copies_equal
                       & (recovery_a_precharge_all | recovery_a_refresh);
  assign blocked_next  = (blocked | start_event) & !recovery_a_walk;
  assign frozen_next   = fault_frozen | freeze_event;

  // A held field whose two copies differ is taken from the scheduler copies instead, so the
  // upset value leaves for one cycle only.
  assign cke_hold        = (checked_cke != checked_copy[CKE_BIT])
                         ? primary_cmd_cke : checked_cke;
  assign phyupd_ack_hold = (checked_phyupd_ack != checked_copy[ACK_BIT])
                         ? primary_phyupd_ack : checked_phyupd_ack;

  // output multiplexer
  always_comb begin
    cs_n_next            = 1'b1;
    ras_n_next           = 1'b1;
    cas_n_next           = 1'b1;
    we_n_next            = 1'b1;
    bank_next            = '0;
    address_next         = '0;
    odt_next             = 1'b0;
    cke_next             = cke_hold;
    phyupd_ack_next      = phyupd_ack_hold & phyupd_req;
    notice_valid_next    = 1'b0;
    notice_write_next    = 1'b0;
    notice_flush_next    = 1'b0;
    notice_id_next       = '0;
    notice_bank_next     = '0;
    notice_override_next = 1'b0;
    credit_valid_next    = 1'b0;
    credit_bank_next     = '0;
    walk_done_next       = 1'b0;

    if (load_recovery) begin
      cs_n_next        = 1'b0;
      ras_n_next       = 1'b0;
      cas_n_next       = recovery_a_precharge_all;
      we_n_next        = recovery_a_refresh;
      address_next[10] = recovery_a_precharge_all;
    end else if (pass) begin
      cke_next             = primary_cmd_cke;
      phyupd_ack_next      = primary_phyupd_ack;
      notice_valid_next    = primary_notice_valid;
      notice_write_next    = primary_notice_write;
      notice_flush_next    = primary_notice_flush;
      notice_id_next       = primary_notice_id;
      notice_bank_next     = primary_notice_bank;
      notice_override_next = primary_notice_override;
      credit_valid_next    = primary_credit_valid;
      credit_bank_next     = primary_credit_bank;
      walk_done_next       = primary_walk_done;
      if (primary_cmd_valid) begin
        cs_n_next    = 1'b0;
        ras_n_next   = primary_cmd_ras_n;
        cas_n_next   = primary_cmd_cas_n;
        we_n_next    = primary_cmd_we_n;
        bank_next    = primary_cmd_bank;
        address_next = primary_cmd_address;
        odt_next     = primary_cmd_odt;
      end
    end
  end

  assign checked_next = {cs_n_next, ras_n_next, cas_n_next, we_n_next, bank_next, address_next,
                         odt_next, cke_next, phyupd_ack_next,
                         notice_valid_next, notice_write_next, notice_flush_next, notice_id_next,
                         notice_bank_next, notice_override_next,
                         credit_valid_next, credit_bank_next, walk_done_next};

  // checked register and its inverted copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checked <= CheckedReset;
    end else begin
      checked <= checked_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checked_copy_n <= ~CheckedReset;
    end else begin
      checked_copy_n <= ~checked_next;
    end
  end

  assign checked_copy = ~checked_copy_n;

  assign {checked_cs_n, checked_ras_n, checked_cas_n, checked_we_n, checked_bank,
          checked_address, checked_odt, checked_cke, checked_phyupd_ack,
          checked_notice_valid, checked_notice_write, checked_notice_flush, checked_notice_id,
          checked_notice_bank, checked_notice_override,
          checked_credit_valid, checked_credit_bank, checked_walk_done} = checked;

  // fault state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocked        <= 1'b0;
      recovery_start <= 1'b0;
      fault_mismatch <= 1'b0;
      fault_recovery <= 1'b0;
      fault_frozen   <= 1'b0;
    end else begin
      blocked        <= blocked_next;
      recovery_start <= start_event;
      fault_mismatch <= start_event | freeze_event;
      fault_recovery <= blocked_next | frozen_next | recovery_running;
      fault_frozen   <= frozen_next;
    end
  end

  // inverted copies of the two flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocked_copy_n <= 1'b1;
      frozen_copy_n  <= 1'b1;
    end else begin
      blocked_copy_n <= ~blocked_next;
      frozen_copy_n  <= ~frozen_next;
    end
  end

  assign blocked_copy = ~blocked_copy_n;
  assign frozen_copy  = ~frozen_copy_n;

endmodule
