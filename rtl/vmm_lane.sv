module vmm_lane
  import vmm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic [LIMB_BITS-1:0]  bcast_limb,
  input  logic                  bcast_mac,
  input  logic                  bcast_last,
  input  logic                  bcast_fold,
  input  logic [2:0]            bcast_op,
  input  logic [2:0]            bcast_word,
  input  logic [WORD_BITS-1:0]  mem_rdata,
  output logic [WORD_BITS-1:0]  mem_wdata,
  input  logic [CHAIN_BITS-1:0] chain_in,
  output logic [CHAIN_BITS-1:0] chain_out,
  output logic [WORD_BITS-1:0]  res_out,
  input  logic                  scan_en,
  input  logic                  scan_in,
  output logic                  scan_out
);

  localparam int BOOTH_ROWS = DIGIT_BITS / 2 + 1;
  localparam int HIGH_BITS = ACC_BITS - WORD_BITS;
  localparam int REST_BITS = ACC_BITS - LIMB_BITS;

  if (DIGIT_BITS != 52) begin : g_digit_check
    $error("vmm_lane supports a digit width of 52 bits only");
  end

  logic op_clear;
  logic op_norm_split;
  logic op_norm_add;
  logic op_restore;
  logic op_save;
  logic op_read;
  logic restore_sum_low;
  logic restore_sum_high;
  logic restore_carry_low;
  logic restore_carry_high;
  logic restore_chain;
  logic flush;

  logic operand_enable;
  logic operand_clk;
  logic [LIMB_BITS-1:0] local_limb;
  logic [DIGIT_BITS-1:0] broadcast_limb;
  logic slot_active;
  logic slot_last;
  logic slot_fold;

  logic [BOOTH_ROWS-1:0][ACC_BITS-1:0] booth_rows;
  logic [ACC_BITS-1:0] tree_sum_next;
  logic [ACC_BITS-1:0] tree_carry_next;
  logic tree_enable;
  logic tree_clk;
  logic [ACC_BITS-1:0] tree_sum;
  logic [ACC_BITS-1:0] tree_carry;
  logic tree_valid;
  logic tree_dirty;
  logic tree_last;
  logic tree_fold;

  logic [ACC_BITS-1:0] acc_sum;
  logic [ACC_BITS-1:0] acc_carry;
  logic [ACC_BITS-1:0] acc_sum_next;
  logic [ACC_BITS-1:0] acc_carry_next;
  logic acc_zero;
  logic acc_fold;
  logic acc_update;
  logic sum_low_clk;
  logic sum_high_clk;
  logic carry_low_clk;
  logic carry_high_clk;
  logic [WORD_BITS-1:0] sum_low;
  logic [HIGH_BITS-1:0] sum_high;
  logic [WORD_BITS-1:0] carry_low;
  logic [HIGH_BITS-1:0] carry_high;

  logic [CHAIN_BITS-1:0] resolve_chain;
  logic [ACC_BITS-1:0] resolved;
  logic chain_enable;
  logic chain_clk;
  logic rest_enable;
  logic rest_clk;
  logic [REST_BITS-1:0] rest;
  logic rest_pending;

  logic res_clk;
  logic save_clk;
  logic [WORD_BITS-1:0] save_word;

  // op decode
  assign op_clear = bcast_op == OP_CLEAR;
  assign op_norm_split = bcast_op == OP_NORM_SPLIT;
  assign op_norm_add = bcast_op == OP_NORM_ADD;
  assign op_restore = bcast_op == OP_RESTORE;
  assign op_save = bcast_op == OP_SAVE;
  assign op_read = bcast_op == OP_READ;
  assign restore_sum_low = op_restore && bcast_word == WORD_SUM_LOW;
  assign restore_sum_high = op_restore && bcast_word == WORD_SUM_HIGH;
  assign restore_carry_low = op_restore && bcast_word == WORD_CARRY_LOW;
  assign restore_carry_high = op_restore && bcast_word == WORD_CARRY_HIGH;
  assign restore_chain = op_restore && bcast_word == WORD_CHAIN;
  assign flush = rst || op_clear;

  // operand stage
  // an idle slot after an active one still loads, so that a rest entering
  // the tree alone meets a zero local limb
  assign operand_enable = bcast_mac || bcast_last || slot_active || rst;

  vmm_clock_gate u_operand_gate (
    .clk        (clk),
    .enable     (operand_enable),
    .test_enable(scan_en),
    .gated_clk  (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (bcast_mac && !rst) begin
      local_limb <= mem_rdata[LIMB_BITS-1:0];
    end else begin
      local_limb <= '0;
    end
    broadcast_limb <= bcast_limb;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_active <= 1'b0;
      slot_last <= 1'b0;
      slot_fold <= 1'b0;
    end else begin
      slot_active <= bcast_mac || bcast_last;
      slot_last <= bcast_last;
      slot_fold <= bcast_last && bcast_fold;
    end
  end

  // tree stage
  vmm_booth_rows u_booth_rows (
    .multiplicand(local_limb),
    .multiplier  (broadcast_limb),
    .rows        (booth_rows)
  );

  vmm_compressor_tree u_tree (
    .rows ({ACC_BITS'(rest), booth_rows}),
    .sum  (tree_sum_next),
    .carry(tree_carry_next)
  );

  // one more load after any work leaves a pair of value zero behind, which
  // the normalize split relies on
  assign tree_enable = slot_active || rest_pending || tree_dirty;

  vmm_clock_gate u_tree_gate (
    .clk        (clk),
    .enable     (tree_enable),
    .test_enable(scan_en),
    .gated_clk  (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    tree_sum <= tree_sum_next;
    tree_carry <= tree_carry_next;
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      tree_valid <= 1'b0;
      tree_dirty <= 1'b1;
      tree_last <= 1'b0;
      tree_fold <= 1'b0;
    end else begin
      tree_valid <= slot_active || rest_pending;
      tree_dirty <= slot_active || rest_pending;
      tree_last <= slot_last;
      tree_fold <= slot_fold;
    end
  end

  // accumulate loop
  assign acc_sum = {sum_high, sum_low};
  assign acc_carry = {carry_high, carry_low};

  vmm_compressor_4to2 #(
    .WIDTH(ACC_BITS)
  ) u_accumulate (
    .in_a (acc_sum),
    .in_b (acc_carry),
    .in_c (tree_sum),
    .in_d (tree_carry),
    .sum  (acc_sum_next),
    .carry(acc_carry_next)
  );

  // a window end hands the whole pair to the resolve and restarts from zero,
  // or from the low digit when folding; the digit enters here rather than as
  // a second feedback row, which would cost the tree a level
  assign acc_zero = flush || tree_last;
  assign acc_fold = tree_last && tree_fold;
  assign acc_update = flush || op_norm_split || tree_valid;

  vmm_clock_gate u_sum_low_gate (
    .clk        (clk),
    .enable     (acc_update || restore_sum_low),
    .test_enable(scan_en),
    .gated_clk  (sum_low_clk)
  );

  vmm_clock_gate u_sum_high_gate (
    .clk        (clk),
    .enable     (acc_update || restore_sum_high),
    .test_enable(scan_en),
    .gated_clk  (sum_high_clk)
  );

  vmm_clock_gate u_carry_low_gate (
    .clk        (clk),
    .enable     (acc_update || restore_carry_low),
    .test_enable(scan_en),
    .gated_clk  (carry_low_clk)
  );

  vmm_clock_gate u_carry_high_gate (
    .clk        (clk),
    .enable     (acc_update || restore_carry_high),
    .test_enable(scan_en),
    .gated_clk  (carry_high_clk)
  );

  always_ff @(posedge sum_low_clk) begin
    if (flush) begin
      sum_low <= '0;
    end else if (op_norm_split || acc_fold) begin
      sum_low <= WORD_BITS'(resolved[LIMB_BITS-1:0]);
    end else if (tree_last) begin
      sum_low <= '0;
    end else if (restore_sum_low) begin
      sum_low <= mem_rdata;
    end else begin
      sum_low <= acc_sum_next[WORD_BITS-1:0];
    end
  end

  always_ff @(posedge sum_high_clk) begin
    if (acc_zero || op_norm_split) begin
      sum_high <= '0;
    end else if (restore_sum_high) begin
      sum_high <= mem_rdata[HIGH_BITS-1:0];
    end else begin
      sum_high <= acc_sum_next[ACC_BITS-1:WORD_BITS];
    end
  end

  always_ff @(posedge carry_low_clk) begin
    if (acc_zero || op_norm_split) begin
      carry_low <= '0;
    end else if (restore_carry_low) begin
      carry_low <= mem_rdata;
    end else begin
      carry_low <= acc_carry_next[WORD_BITS-1:0];
    end
  end

  always_ff @(posedge carry_high_clk) begin
    if (acc_zero || op_norm_split) begin
      carry_high <= '0;
    end else if (restore_carry_high) begin
      carry_high <= mem_rdata[HIGH_BITS-1:0];
    end else begin
      carry_high <= acc_carry_next[ACC_BITS-1:WORD_BITS];
    end
  end

  // resolve beside the loop
  assign resolve_chain = chain_in & {CHAIN_BITS{tree_last}};

  vmm_resolve_adder u_resolve (
    .sum  (acc_sum_next),
    .carry(acc_carry_next),
    .chain(resolve_chain),
    .value(resolved)
  );

  assign chain_enable = flush || op_norm_split || op_norm_add || restore_chain || tree_last;

  vmm_clock_gate u_chain_gate (
    .clk        (clk),
    .enable     (chain_enable),
    .test_enable(scan_en),
    .gated_clk  (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    if (flush || op_norm_add) begin
      chain_out <= '0;
    end else if (restore_chain) begin
      chain_out <= mem_rdata;
    end else if (op_norm_split) begin
      chain_out <= resolved[ACC_BITS-1:LIMB_BITS];
    end else begin
      chain_out <= CHAIN_BITS'(resolved[LIMB_BITS-1:0]);
    end
  end

  // rest feedback, zeroed again once the tree has taken it
  assign rest_enable = flush || op_norm_add || tree_last || rest_pending;

  vmm_clock_gate u_rest_gate (
    .clk        (clk),
    .enable     (rest_enable),
    .test_enable(scan_en),
    .gated_clk  (rest_clk)
  );

  always_ff @(posedge rest_clk) begin
    if (flush) begin
      rest <= '0;
    end else if (tree_last) begin
      rest <= resolved[ACC_BITS-1:LIMB_BITS];
    end else if (op_norm_add) begin
      rest <= chain_in;
    end else begin
      rest <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      rest_pending <= 1'b0;
    end else begin
      rest_pending <= tree_last || op_norm_add;
    end
  end

  // read feed-through
  vmm_clock_gate u_res_gate (
    .clk        (clk),
    .enable     (op_read),
    .test_enable(scan_en),
    .gated_clk  (res_clk)
  );

  always_ff @(posedge res_clk) begin
    res_out <= mem_rdata;
  end

  // save word
  always_comb begin
    case (bcast_word)
      WORD_SUM_LOW: save_word = sum_low;
      WORD_SUM_HIGH: save_word = WORD_BITS'(sum_high);
      WORD_CARRY_LOW: save_word = carry_low;
      WORD_CARRY_HIGH: save_word = WORD_BITS'(carry_high);
      WORD_CHAIN: save_word = chain_out;
      default: save_word = '0;
    endcase
  end

  vmm_clock_gate u_save_gate (
    .clk        (clk),
    .enable     (op_save),
    .test_enable(scan_en),
    .gated_clk  (save_clk)
  );

  always_ff @(posedge save_clk) begin
    mem_wdata <= save_word;
  end

  assign scan_out = 1'b0;

endmodule
