module vmm_sequencer
  import vmm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        issue_valid,
  output logic        issue_ready,
  input  logic [31:0] issue_op,
  input  logic [3:0]  cfg_ctx_enable,
  input  logic        cfg_save_access,
  input  logic        cfg_operand_read,
  output logic        apply,
  input  logic        operand_full,
  output logic        operand_release,
  input  logic        writeback_valid,
  input  logic [7:0]  counter_data,
  output logic [7:0]  window,
  output logic [7:0]  slot_mac,
  output logic        slot_last,
  output logic        slot_fold,
  output logic [2:0]  slot_op,
  output logic [2:0]  slot_op_word,
  output logic        slot_source_limb,
  output logic        slot_source_newest,
  output logic        slot_source_copy,
  output logic [4:0]  slot_entry,
  output logic [15:0] slot_newest_select,
  output logic        slot_fill,
  output logic [1:0]  slot_fill_row,
  output logic        slot_capture,
  output logic        slot_capture_result,
  output logic        slot_capture_buffer,
  output logic [2:0]  slot_capture_slot,
  output logic        slot_row_restore,
  output logic [1:0]  slot_row_restore_buffer,
  output logic        slot_row_clear,
  output logic        slot_wrap,
  output logic        slot_collect,
  output logic        slot_keep_upper,
  output logic [7:0]  slot_access,
  output logic        slot_write,
  output logic [1:0]  slot_kind,
  output logic [5:0]  slot_word,
  output logic [7:0]  slot_position,
  output logic [1:0]  slot_read_index,
  output logic [1:0]  slot_context,
  output logic        slot_data_lane,
  output logic [4:0]  slot_row_select,
  output logic        slot_operand_plain,
  output logic        slot_operand_copy,
  output logic [3:0]  slot_operand_b
);

  localparam logic [1:0] KIND_WORD = 2'd0;
  localparam logic [1:0] KIND_ROW_READ = 2'd1;
  localparam logic [1:0] KIND_QUOTIENT = 2'd2;
  localparam logic [1:0] KIND_B = 2'd3;

  localparam logic [5:0] A_WORD = 6'd0;
  localparam logic [5:0] M_WORD = 6'd10;
  localparam logic [5:0] COPY_WORD = 6'd20;
  localparam logic [5:0] R_WORD = 6'd42;
  localparam logic [5:0] SAVE_WORD = 6'd52;

  typedef enum logic [3:0] {
    ITEM_NONE,
    ITEM_CLEAR_READ,
    ITEM_START_READ,
    ITEM_ELEMENT,
    ITEM_NEWEST,
    ITEM_QUOTIENT_ROW,
    ITEM_RESULT_ROW,
    ITEM_READ,
    ITEM_END,
    ITEM_TAIL,
    ITEM_LOAD,
    ITEM_LOAD_COPY,
    ITEM_READ_ROW,
    ITEM_SAVE,
    ITEM_RESTORE,
    ITEM_NORM
  } item_kind_t;

  typedef enum logic [3:0] {
    WAIT_NONE,
    WAIT_DRAIN_PASS,
    WAIT_DRAIN,
    WAIT_READ,
    WAIT_READ_END,
    WAIT_END,
    WAIT_COPY,
    WAIT_PREVIOUS,
    WAIT_LAST,
    WAIT_OPERAND,
    WAIT_WRITEBACK,
    WAIT_READS,
    WAIT_NEVER
  } wait_t;

  // a slot of the program: ends marks the lanes' window end, closes the last
  // slot of the window's share and finishes the last slot of the op
  typedef struct packed {
    item_kind_t kind;
    logic [3:0] row;
    logic       quotient;
    logic [4:0] offset;
    logic [3:0] index;
    wait_t      wait_on;
    logic       ends;
    logic       closes;
    logic       finishes;
  } item_t;

  typedef struct packed {
    logic       elements;
    logic       newest;
    logic [3:0] row_high;
    logic [3:0] row_low;
    logic [4:0] offset_last;
    logic [7:0] position;
    logic [1:0] reads;
    logic       copy;
    logic       fold;
    logic       final_window;
    logic       quotient_due;
    logic       quotient_full;
    logic       result_due;
    logic [3:0] result_row;
  } window_t;

  typedef struct packed {
    logic       elements;
    logic       newest;
    logic       quotient_due;
    logic       quotient_full;
    logic       result_due;
    logic       copy;
    logic       end_follows;
    logic       reads_follow;
    logic [1:0] next_reads;
    logic [4:0] offset_last;
    logic [3:0] row_high;
    logic       pass_end;
  } facts_t;

  // op register and decode
  logic        op_valid;
  logic [31:16] op;
  logic        op_mul;
  logic        op_continues;
  logic        op_other;
  logic [6:0]  op_limb_top;
  logic [7:0]  op_last_window;
  logic        take;
  logic        take_mul;
  logic        take_other;
  logic [7:0]  take_last_window;
  logic        free_next;
  logic        ready_next;
  logic [3:0]  opcode;
  logic [1:0]  op_context;
  logic        op_first;
  logic [3:0]  op_area;
  logic [3:0]  op_row;
  logic [6:0]  op_limbs;
  logic        pass_in_range;
  logic        start_first;
  logic        start_continue;
  logic        start_resume;
  logic        resume_candidate;
  logic        start_other;
  logic        decode;

  // sequencer state
  logic        running;
  item_t       item;
  item_t       current;
  item_t       successor;
  item_t       start_item;
  item_t       resume_first;
  item_t       resume_after;
  logic        go;
  logic        go_first;
  logic        go_resume;
  logic        go_item;
  logic        advance;
  logic        advance_now;
  logic        pass_over;
  logic        running_next;
  logic        finish_ahead;
  logic [6:0]  limbs;
  logic [6:0]  limb_top;
  logic [6:0]  limbs_now;
  logic [6:0]  limb_top_now;
  logic [1:0]  context_index;
  logic        prefetch_valid;
  logic [2:0]  windows_left;
  logic        last_pass_window;
  logic        refill;
  logic        refill_first;
  logic [7:0]  plan;
  logic [7:0]  plan_plus;
  logic [7:0]  window_1;
  logic [7:0]  window_2;
  logic [7:0]  window_3;
  logic [7:0]  window_4;
  window_t     window_cur;
  window_t     window_next;
  window_t     window_ahead;
  window_t     window_a;
  window_t     window_b;
  window_t     window_c;
  logic [7:0]  cur_position;
  logic        cur_fold;
  logic        cur_copy;
  logic [3:0]  cur_result_row;
  logic [7:0]  next_position;
  facts_t      facts_cur;
  facts_t      facts_next;
  facts_t      facts_pass;
  facts_t      facts_a;
  facts_t      facts_b;
  logic [2:0]  pass_age;
  logic [2:0]  pass_age_next;
  logic [2:0]  lane_age;
  logic [2:0]  lane_age_next;
  logic [2:0]  end_age;
  logic [2:0]  end_age_next;
  logic [2:0]  end_age_1;
  logic [2:0]  end_age_1_next;
  logic [2:0]  end_age_2;
  logic [2:0]  end_age_2_next;
  logic [2:0][1:0] read_age;
  logic [2:0][1:0] read_age_next;
  logic [3:0]  read_flight;
  logic        writeback_free;
  logic [3:1]  counter_stage;

  // tail rows and lane masks of this k
  logic [3:0]  tail_first;
  logic [3:0]  tail_last;
  logic        tail_previous;
  logic [7:0]  newest_mask;
  logic [7:0]  copy_mask;
  logic [7:0]  element_mask;

  // digits of the current window
  logic [4:0]  column;
  logic [3:0]  result_digit;
  logic [4:0]  newest_digit;
  logic [3:0]  quotient_row;

  function automatic logic [7:0] mask_from(input logic signed [8:0] low);
    logic [7:0] mask;
    if (low <= 9'sd0) begin
      mask = 8'hff;
    end else if (low >= 9'sd8) begin
      mask = 8'h00;
    end else begin
      mask = 8'hff << low[2:0];
    end
    return mask;
  endfunction

  function automatic logic [2:0] quotient_sram(input logic [4:0] digit);
    return 3'(5 * digit[2:0]) + {digit[4:3], 1'b0} + 3'd1;
  endfunction

  function automatic logic [2:0] inc3(input logic [2:0] age);
    return (age == 3'd7) ? age : age + 3'd1;
  endfunction

  function automatic logic [1:0] inc2(input logic [1:0] age);
    return (age == 2'd3) ? age : age + 2'd1;
  endfunction

  function automatic logic satisfied(input wait_t wait_on, input logic [1:0] read_index, input logic [2:0] pass,
                                     input logic [2:0] lane, input logic [2:0] end_1, input logic [2:0] end_2,
                                     input logic [2:0][1:0] read, input logic operand, input logic writeback,
                                     input logic more_reads);
    logic ok;
    case (wait_on)
      WAIT_NONE: ok = 1'b1;
      WAIT_DRAIN_PASS: ok = pass >= 3'd5;
      WAIT_DRAIN: ok = lane >= 3'd5;
      WAIT_READ: ok = read[read_index] >= 2'd2;
      WAIT_READ_END: ok = read[read_index] >= 2'd2 && end_1 >= 3'd2;
      WAIT_END: ok = end_1 >= 3'd2;
      WAIT_COPY: ok = end_1 >= 3'd4;
      WAIT_PREVIOUS: ok = end_2 >= 3'd5;
      WAIT_LAST: ok = end_1 >= 3'd5;
      WAIT_OPERAND: ok = operand;
      WAIT_WRITEBACK: ok = writeback;
      WAIT_READS: ok = more_reads;
      default: ok = 1'b0;
    endcase
    return ok;
  endfunction

  function automatic logic window_slot(input item_kind_t kind);
    return kind >= ITEM_CLEAR_READ && kind <= ITEM_TAIL;
  endfunction

  // slot builders
  function automatic item_t closing(input item_t slot, input logic closes, input logic pass_end);
    item_t result;
    result = slot;
    result.closes = closes;
    result.finishes = closes && pass_end;
    return result;
  endfunction

  function automatic item_t end_item(input facts_t facts);
    item_t slot;
    slot = '0;
    slot.kind = ITEM_END;
    if (facts.copy) begin
      slot.wait_on = WAIT_COPY;
    end else begin
      slot.wait_on = WAIT_END;
    end
    slot.ends = 1'b1;
    return closing(slot, 1'b1, facts.pass_end);
  endfunction

  function automatic item_t read_item(input logic [1:0] index, input facts_t facts);
    item_t slot;
    slot = '0;
    slot.kind = ITEM_READ;
    slot.index = {2'd0, index};
    slot.wait_on = WAIT_NONE;
    return closing(slot, index + 2'd1 == facts.next_reads && !facts.end_follows, facts.pass_end);
  endfunction

  function automatic item_t after_result(input facts_t facts);
    return facts.reads_follow ? read_item(2'd0, facts) : end_item(facts);
  endfunction

  function automatic item_t after_quotient(input facts_t facts);
    item_t slot;
    slot = '0;
    slot.kind = ITEM_RESULT_ROW;
    slot.wait_on = WAIT_PREVIOUS;
    return facts.result_due ? closing(slot, !facts.reads_follow && !facts.end_follows, facts.pass_end) :
                              after_result(facts);
  endfunction

  function automatic item_t after_newest(input facts_t facts);
    item_t slot;
    slot = '0;
    slot.kind = ITEM_QUOTIENT_ROW;
    if (facts.quotient_full) begin
      slot.wait_on = WAIT_PREVIOUS;
    end
    return facts.quotient_due ?
           closing(slot, !facts.result_due && !facts.reads_follow && !facts.end_follows, facts.pass_end) :
           after_quotient(facts);
  endfunction

  function automatic item_t after_elements(input facts_t facts);
    item_t slot;
    slot = '0;
    slot.kind = ITEM_NEWEST;
    slot.ends = !facts.copy;
    if (!facts.copy) begin
      slot.wait_on = WAIT_END;
    end
    return facts.newest ?
           closing(slot, !facts.quotient_due && !facts.result_due && !facts.reads_follow && !facts.copy,
                   facts.pass_end) :
           after_newest(facts);
  endfunction

  function automatic item_t element_item(input logic [3:0] row, input logic quotient, input logic [4:0] offset,
                                         input facts_t facts);
    item_t slot;
    logic last_element;
    slot = '0;
    slot.kind = ITEM_ELEMENT;
    slot.row = row;
    slot.quotient = quotient;
    slot.offset = offset;
    last_element = offset == facts.offset_last;
    slot.ends = last_element && !facts.newest && !facts.copy;
    if (slot.ends) begin
      slot.wait_on = WAIT_READ_END;
    end else begin
      slot.wait_on = WAIT_READ;
    end
    return closing(slot, last_element && !facts.newest && !facts.quotient_due && !facts.result_due &&
                   !facts.reads_follow && !facts.copy, facts.pass_end);
  endfunction

  function automatic item_t first_item(input facts_t facts);
    return facts.elements ? element_item(facts.row_high, 1'b0, 5'd0, facts) : after_elements(facts);
  endfunction

  function automatic item_t fixed_item(input item_kind_t kind, input wait_t wait_on, input logic ends);
    item_t slot;
    slot = '0;
    slot.kind = kind;
    slot.wait_on = wait_on;
    slot.ends = ends;
    return slot;
  endfunction

  function automatic window_t first_window();
    window_t first;
    first = '0;
    first.elements = 1'b1;
    first.reads = 2'd1;
    first.fold = 1'b1;
    return first;
  endfunction

  function automatic item_t step_item(input item_kind_t kind, input logic [3:0] index, input logic finishes);
    item_t slot;
    slot = '0;
    slot.kind = kind;
    slot.index = index;
    slot.finishes = finishes;
    return slot;
  endfunction

  function automatic item_t tail_item(input logic [3:0] index, input logic [3:0] first, input logic previous,
                                      input logic [3:0] last);
    item_t slot;
    slot = '0;
    slot.kind = ITEM_TAIL;
    slot.index = index;
    if (previous && index == first) begin
      slot.wait_on = WAIT_PREVIOUS;
    end else begin
      slot.wait_on = WAIT_LAST;
    end
    slot.finishes = index == last;
    return slot;
  endfunction

  // op register
  assign take = issue_valid && issue_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= take;
    end
  end

  // legality is judged as the op is taken, against the configuration of that
  // cycle and the window that the op register will see, and a pass that
  // continues the run is recognised there too
  vmm_issue_decode u_issue_decode (
    .issue_op        (issue_op),
    .cfg_ctx_enable  (cfg_ctx_enable),
    .cfg_save_access (cfg_save_access),
    .cfg_operand_read(cfg_operand_read),
    .window          (window),
    .window_next     (window_1),
    .advance         (advance_now),
    .take            (take),
    .free            (free_next),
    .mul             (take_mul),
    .other           (take_other),
    .ready           (ready_next)
  );

  assign take_last_window = {issue_op[22:16], 1'b0} + 8'd6;

  always_ff @(posedge clk) begin
    if (take) begin
      op <= issue_op[31:16];
      op_mul <= take_mul;
      op_continues <= issue_op == {OPCODE_MUL, context_index, 3'd0, limbs, 16'd0} && cfg_ctx_enable[context_index];
      op_other <= take_other;
      op_limb_top <= issue_op[22:16] - 7'd1;
      op_last_window <= take_last_window;
    end
  end

  assign opcode = op[31:28];
  assign op_context = op[27:26];
  assign op_first = op[25];
  assign op_area = op[25:22];
  assign op_row = op[19:16];
  assign op_limbs = op[22:16];

  // a held run implies that its next window is in range
  assign pass_in_range = window <= op_last_window;
  assign start_first = op_valid && op_mul && op_first;
  assign start_continue = op_valid && op_continues && prefetch_valid;
  assign resume_candidate = op_valid && op_mul && !op_first && !(op_continues && prefetch_valid);
  assign start_resume = resume_candidate && pass_in_range;
  assign start_other = op_valid && op_other;
  assign decode = start_first || start_resume;

  // window parameters: a resumed pass computes windows W to W+2 for its k, a
  // window advance the window three ahead; a first pass takes window 7 as it
  // is for every k and fills windows 8 and 9 in the next cycle, and a resumed
  // pass that closes its first window at once refills the third in the next
  vmm_window u_window_a (
    .window       (window),
    .window_plus  (window_1),
    .limb_top     (op_limb_top),
    .elements     (window_a.elements),
    .newest       (window_a.newest),
    .row_high     (window_a.row_high),
    .row_low      (window_a.row_low),
    .offset_last  (window_a.offset_last),
    .position     (window_a.position),
    .reads        (window_a.reads),
    .copy         (window_a.copy),
    .fold         (window_a.fold),
    .final_window (window_a.final_window),
    .quotient_due (window_a.quotient_due),
    .quotient_full(window_a.quotient_full),
    .result_due   (window_a.result_due),
    .result_row   (window_a.result_row)
  );

  vmm_window u_window_b (
    .window       (window_1),
    .window_plus  (window_2),
    .limb_top     (op_limb_top),
    .elements     (window_b.elements),
    .newest       (window_b.newest),
    .row_high     (window_b.row_high),
    .row_low      (window_b.row_low),
    .offset_last  (window_b.offset_last),
    .position     (window_b.position),
    .reads        (window_b.reads),
    .copy         (window_b.copy),
    .fold         (window_b.fold),
    .final_window (window_b.final_window),
    .quotient_due (window_b.quotient_due),
    .quotient_full(window_b.quotient_full),
    .result_due   (window_b.result_due),
    .result_row   (window_b.result_row)
  );

  always_comb begin
    if (resume_candidate || refill || refill_first) begin
      plan = window_2;
      plan_plus = window_3;
    end else begin
      plan = window_3;
      plan_plus = window_4;
    end
  end

  vmm_window u_window_c (
    .window       (plan),
    .window_plus  (plan_plus),
    .limb_top     ((start_first || resume_candidate) ? op_limb_top : limb_top),
    .elements     (window_c.elements),
    .newest       (window_c.newest),
    .row_high     (window_c.row_high),
    .row_low      (window_c.row_low),
    .offset_last  (window_c.offset_last),
    .position     (window_c.position),
    .reads        (window_c.reads),
    .copy         (window_c.copy),
    .fold         (window_c.fold),
    .final_window (window_c.final_window),
    .quotient_due (window_c.quotient_due),
    .quotient_full(window_c.quotient_full),
    .result_due   (window_c.result_due),
    .result_row   (window_c.result_row)
  );

  assign cur_position = start_resume ? window_a.position : window_cur.position;
  assign cur_fold = start_resume ? window_a.fold : window_cur.fold;
  assign cur_copy = start_resume ? window_a.copy : window_cur.copy;
  assign cur_result_row = start_resume ? window_a.result_row : window_cur.result_row;
  assign next_position = start_resume ? window_b.position : window_next.position;
  assign limbs_now = start_resume ? op_limbs : limbs;
  assign limb_top_now = start_resume ? op_limb_top : limb_top;

  assign last_pass_window = windows_left == 3'd0 || window_cur.final_window;

  always_comb begin
    facts_cur.elements = window_cur.elements;
    facts_cur.newest = window_cur.newest;
    facts_cur.quotient_due = window_cur.quotient_due;
    facts_cur.quotient_full = window_cur.quotient_full;
    facts_cur.result_due = window_cur.result_due;
    facts_cur.copy = window_cur.copy;
    facts_cur.end_follows = window_cur.copy || !(window_cur.elements || window_cur.newest);
    facts_cur.reads_follow = !window_cur.final_window && window_next.reads != 2'd0;
    facts_cur.next_reads = window_next.reads;
    facts_cur.offset_last = window_cur.offset_last;
    facts_cur.row_high = window_cur.row_high;
    facts_cur.pass_end = windows_left == 3'd0 && !window_cur.final_window;

    facts_next.elements = window_next.elements;
    facts_next.newest = window_next.newest;
    facts_next.quotient_due = window_next.quotient_due;
    facts_next.quotient_full = window_next.quotient_full;
    facts_next.result_due = window_next.result_due;
    facts_next.copy = window_next.copy;
    facts_next.end_follows = window_next.copy || !(window_next.elements || window_next.newest);
    facts_next.reads_follow = !window_next.final_window && window_ahead.reads != 2'd0;
    facts_next.next_reads = window_ahead.reads;
    facts_next.offset_last = window_next.offset_last;
    facts_next.row_high = window_next.row_high;
    facts_next.pass_end = windows_left == 3'd1 && !window_next.final_window;

    facts_pass = facts_next;
    facts_pass.pass_end = 1'b0;

    facts_a.elements = window_a.elements;
    facts_a.newest = window_a.newest;
    facts_a.quotient_due = window_a.quotient_due;
    facts_a.quotient_full = window_a.quotient_full;
    facts_a.result_due = window_a.result_due;
    facts_a.copy = window_a.copy;
    facts_a.end_follows = window_a.copy || !(window_a.elements || window_a.newest);
    facts_a.reads_follow = !window_a.final_window && window_b.elements;
    facts_a.next_reads = window_b.reads;
    facts_a.offset_last = window_a.offset_last;
    facts_a.row_high = window_a.row_high;
    facts_a.pass_end = 1'b0;

    facts_b.elements = window_b.elements;
    facts_b.newest = window_b.newest;
    facts_b.quotient_due = window_b.quotient_due;
    facts_b.quotient_full = window_b.quotient_full;
    facts_b.result_due = window_b.result_due;
    facts_b.copy = window_b.copy;
    facts_b.end_follows = window_b.copy || !(window_b.elements || window_b.newest);
    facts_b.reads_follow = !window_b.final_window && window_c.elements;
    facts_b.next_reads = window_c.reads;
    facts_b.offset_last = window_b.offset_last;
    facts_b.row_high = window_b.row_high;
    facts_b.pass_end = 1'b0;
  end

  // tail rows follow window 2k+6, the first of them may wait on window 2k+5
  assign tail_first = (limbs_now <= 7'd9) ? 4'd0 : 4'((limbs_now - 7'd2) >> 3);
  assign tail_last = limb_top_now[6:3];
  assign tail_previous = limbs_now >= 7'd9 && limb_top_now[2:0] == 3'd0;

  // first slots of a pass that fetches its own rows, built from the quick
  // window flags only: with elements it opens with its row reads, and a
  // second read waits one cycle until the read count is registered
  always_comb begin
    if (window_a.elements) begin
      resume_first = step_item(ITEM_START_READ, 4'd0, 1'b0);
      resume_after = fixed_item(ITEM_START_READ, WAIT_READS, 1'b0);
      resume_after.index = 4'd1;
    end else begin
      resume_first = after_elements(facts_a);
      case (resume_first.kind)
        ITEM_QUOTIENT_ROW: resume_after = after_quotient(facts_a);
        ITEM_RESULT_ROW: resume_after = after_result(facts_a);
        ITEM_READ: resume_after = (window_b.reads != 2'd1) ? read_item(2'd1, facts_a) : end_item(facts_a);
        default: begin
          if (window_a.final_window) begin
            resume_after = tail_item(tail_first, tail_first, tail_previous, tail_last);
          end else begin
            resume_after = after_elements(facts_b);
          end
        end
      endcase
    end
  end

  // slot choice
  assign current = start_first ? fixed_item(ITEM_CLEAR_READ, WAIT_DRAIN_PASS, 1'b0) :
                   start_resume ? resume_first : item;
  assign writeback_free = read_flight == 4'd0 && !writeback_valid;
  assign go_first = start_first && pass_age >= 3'd5;
  assign go_resume = start_resume && satisfied(resume_first.wait_on, 2'd0, pass_age, lane_age, end_age_1, end_age_2,
                                               read_age, 1'b0, 1'b0, 1'b0);
  assign go_item = (running || start_continue) && satisfied(item.wait_on, item.offset[4:3], pass_age, lane_age,
                                                            end_age_1, end_age_2, read_age, operand_full,
                                                            writeback_free, window_cur.reads[1]);
  assign go = go_first || go_resume || go_item;
  assign advance_now = (go_item && advance) || (go_resume && resume_first.closes);

  always_comb begin
    successor = item;
    advance = 1'b0;
    case (item.kind)
      ITEM_CLEAR_READ: begin
        successor = fixed_item(ITEM_ELEMENT, WAIT_READ_END, 1'b1);
      end
      ITEM_START_READ: begin
        if (item.index[1:0] + 2'd1 != window_cur.reads) begin
          successor = step_item(ITEM_START_READ, item.index + 4'd1, 1'b0);
        end else begin
          successor = first_item(facts_cur);
        end
      end
      ITEM_ELEMENT: begin
        if (item.closes) begin
          advance = 1'b1;
        end else if (!item.quotient && item.row >= 4'd2) begin
          successor = element_item(item.row, 1'b1, item.offset + 5'd1, facts_cur);
        end else if (item.row > window_cur.row_low) begin
          successor = element_item(item.row - 4'd1, 1'b0,
                                   item.offset + (item.quotient ? 5'd1 : 5'd2), facts_cur);
        end else begin
          successor = after_elements(facts_cur);
        end
      end
      ITEM_NEWEST: begin
        advance = item.closes;
        successor = after_newest(facts_cur);
      end
      ITEM_QUOTIENT_ROW: begin
        advance = item.closes;
        successor = after_quotient(facts_cur);
      end
      ITEM_RESULT_ROW: begin
        advance = item.closes;
        successor = after_result(facts_cur);
      end
      ITEM_READ: begin
        advance = item.closes;
        if (item.index[1:0] + 2'd1 != window_next.reads) begin
          successor = read_item(item.index[1:0] + 2'd1, facts_cur);
        end else begin
          successor = end_item(facts_cur);
        end
      end
      ITEM_END: begin
        advance = 1'b1;
      end
      ITEM_TAIL: begin
        successor = tail_item(item.index + 4'd1, tail_first, tail_previous, tail_last);
      end
      ITEM_LOAD: begin
        successor = step_item(ITEM_LOAD_COPY, 4'd0, 1'b1);
      end
      ITEM_SAVE: begin
        successor = step_item(item.kind, item.index + 4'd1, item.index == 4'd8);
      end
      // two idle slots after the last read, so that its data is in the row buffers before the next op's first slot
      ITEM_RESTORE: begin
        successor = step_item(item.kind, item.index + 4'd1, item.index == 4'd10);
      end
      ITEM_NORM: begin
        successor = step_item(ITEM_NORM, item.index + 4'd1, item.index == 4'd1);
      end
      default: begin
        successor = item;
      end
    endcase

    if (advance) begin
      if (!last_pass_window) begin
        successor = first_item(facts_next);
      end else if (window_cur.final_window) begin
        successor = tail_item(tail_first, tail_first, tail_previous, tail_last);
      end else begin
        successor = first_item(facts_pass);
      end
    end
  end

  assign pass_over = go_item && advance && last_pass_window && !window_cur.final_window;

  // op start slots
  always_comb begin
    start_item = step_item(ITEM_SAVE, 4'd0, 1'b0);
    start_item.wait_on = WAIT_DRAIN;
    case (opcode)
      OPCODE_LOAD: begin
        start_item = step_item(ITEM_LOAD, 4'd0, !(op_area == AREA_M && op_row == 4'd0));
        start_item.wait_on = WAIT_OPERAND;
      end
      OPCODE_READ: begin
        start_item = step_item(ITEM_READ_ROW, 4'd0, 1'b1);
        start_item.wait_on = WAIT_WRITEBACK;
      end
      OPCODE_RESTORE: begin
        start_item = step_item(ITEM_RESTORE, 4'd0, 1'b0);
        start_item.wait_on = WAIT_DRAIN;
      end
      OPCODE_NORM: begin
        start_item = step_item(ITEM_NORM, 4'd0, 1'b0);
        start_item.wait_on = WAIT_DRAIN;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      item <= fixed_item(ITEM_NONE, WAIT_NEVER, 1'b0);
    end else begin
      running <= running_next;
      if (start_first && go_first) begin
        item <= fixed_item(ITEM_ELEMENT, WAIT_READ_END, 1'b1);
      end else if (start_first) begin
        item <= fixed_item(ITEM_CLEAR_READ, WAIT_DRAIN_PASS, 1'b0);
      end else if (start_resume) begin
        item <= go_resume ? resume_after : resume_first;
      end else if (start_other) begin
        item <= start_item;
      end else if (go) begin
        item <= successor;
      end else if (item.wait_on == WAIT_READS) begin
        item <= first_item(facts_cur);
      end
    end
  end

  always_comb begin
    running_next = running || start_first || start_continue || start_resume || start_other;
    if (go && current.finishes) begin
      running_next = 1'b0;
    end
  end

  // issue_ready rises for the last cycle of the op; a pass looks one slot ahead
  always_comb begin
    finish_ahead = 1'b0;
    if (go_resume) begin
      finish_ahead = window_slot(resume_after.kind) && resume_after.finishes &&
                     satisfied(resume_after.wait_on, resume_after.offset[4:3], pass_age_next, lane_age_next,
                               end_age_1_next, end_age_2_next, read_age_next, 1'b0, 1'b0, 1'b0);
    end else if (go_item) begin
      finish_ahead = window_slot(successor.kind) && successor.finishes &&
                     satisfied(successor.wait_on, successor.offset[4:3], pass_age_next, lane_age_next,
                               end_age_1_next, end_age_2_next, read_age_next, 1'b0, 1'b0, 1'b0);
    end else if (!go_first) begin
      finish_ahead = window_slot(current.kind) && current.finishes &&
                     satisfied(current.wait_on, current.offset[4:3], pass_age_next, lane_age_next,
                               end_age_1_next, end_age_2_next, read_age_next, 1'b0, 1'b0, 1'b0);
    end
    finish_ahead = finish_ahead && running_next;
  end

  assign free_next = !running_next || finish_ahead;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_ready <= 1'b0;
    end else begin
      issue_ready <= ready_next;
    end
  end

  assign apply = issue_ready;

  // multiplication state
  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_valid <= 1'b0;
    end else if (start_first || start_resume || start_other) begin
      prefetch_valid <= 1'b0;
    end else if (pass_over) begin
      prefetch_valid <= 1'b1;
    end else if (go && current.kind == ITEM_TAIL && current.finishes) begin
      prefetch_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decode) begin
      limbs <= op_limbs;
      limb_top <= op_limb_top;
    end
    if (decode || start_other) begin
      context_index <= op_context;
    end
  end

  // window counter and the three windows after it
  always_ff @(posedge clk) begin
    if (rst || start_first) begin
      window <= 8'd7;
      window_1 <= 8'd8;
      window_2 <= 8'd9;
      window_3 <= 8'd10;
      window_4 <= 8'd11;
    end else if (counter_stage[3]) begin
      window <= counter_data;
      window_1 <= counter_data + 8'd1;
      window_2 <= counter_data + 8'd2;
      window_3 <= counter_data + 8'd3;
      window_4 <= counter_data + 8'd4;
    end else if (advance_now) begin
      window <= window_1;
      window_1 <= window_2;
      window_2 <= window_3;
      window_3 <= window_4;
      window_4 <= window_4 + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_first || start_continue || start_resume) begin
      windows_left <= advance_now ? 3'd6 : 3'd7;
    end else if (advance_now) begin
      windows_left <= last_pass_window ? 3'd7 : windows_left - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      refill <= 1'b0;
      refill_first <= 1'b0;
    end else begin
      refill <= start_resume && advance_now;
      refill_first <= start_first;
    end
  end

  always_ff @(posedge clk) begin
    if (start_first) begin
      window_cur <= first_window();
    end else if (start_resume && advance_now) begin
      window_cur <= window_b;
      window_next <= window_c;
    end else if (start_resume) begin
      window_cur <= window_a;
      window_next <= window_b;
      window_ahead <= window_c;
    end else if (refill_first) begin
      window_next <= window_b;
      window_ahead <= window_c;
    end else if (refill) begin
      window_ahead <= window_c;
    end else if (advance_now) begin
      window_cur <= window_next;
      window_next <= window_ahead;
      window_ahead <= window_c;
    end
  end

  // slot timing: ages of the events that the slot rules count from
  always_comb begin
    end_age_next = (go && current.ends) ? 3'd1 : inc3(end_age);
    if (start_first) begin
      end_age_1_next = 3'd7;
      end_age_2_next = 3'd7;
    end else if (advance_now) begin
      end_age_1_next = end_age_next;
      end_age_2_next = inc3(end_age_1);
    end else begin
      end_age_1_next = inc3(end_age_1);
      end_age_2_next = inc3(end_age_2);
    end

    read_age_next[0] = inc2(read_age[0]);
    read_age_next[1] = inc2(read_age[1]);
    read_age_next[2] = inc2(read_age[2]);
    if (go && (current.kind == ITEM_CLEAR_READ || current.kind == ITEM_START_READ || current.kind == ITEM_READ)) begin
      case (current.index[1:0])
        2'd0: read_age_next[0] = 2'd1;
        2'd1: read_age_next[1] = 2'd1;
        default: read_age_next[2] = 2'd1;
      endcase
    end

    if (go && (current.kind == ITEM_ELEMENT || current.kind == ITEM_NEWEST || current.kind == ITEM_END)) begin
      pass_age_next = 3'd1;
      lane_age_next = 3'd1;
    end else begin
      pass_age_next = inc3(pass_age);
      lane_age_next = (go && current.kind == ITEM_NORM && current.index == 4'd2) ? 3'd1 : inc3(lane_age);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_age <= '1;
      lane_age <= '1;
      end_age <= '1;
      end_age_1 <= '1;
      end_age_2 <= '1;
      read_age <= '1;
    end else begin
      pass_age <= pass_age_next;
      lane_age <= lane_age_next;
      end_age <= end_age_next;
      end_age_1 <= end_age_1_next;
      end_age_2 <= end_age_2_next;
      read_age <= read_age_next;
    end
  end

  // a READ waits for the write-back register and the row in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      read_flight <= '0;
    end else begin
      read_flight <= {read_flight[2:0], go && current.kind == ITEM_READ_ROW};
    end
  end

  // window counter restore, read at slot edge n-1
  always_ff @(posedge clk) begin
    if (rst) begin
      counter_stage <= '0;
    end else begin
      counter_stage <= {counter_stage[2:1], go && current.kind == ITEM_RESTORE && current.index == 4'd0};
    end
  end

  assign operand_release = go && current.finishes && (current.kind == ITEM_LOAD || current.kind == ITEM_LOAD_COPY);

  // digits of the current window
  assign column = window[4:0] - 5'd7;
  assign result_digit = column[3:0] - limbs_now[3:0];
  assign newest_digit = window[4:0] - 5'd15;
  assign quotient_row = window[6:3] - 4'd2;
  assign element_mask = mask_from($signed({1'b0, current.row, 3'd0}) + 9'sd8 - $signed({2'd0, limbs}));
  assign newest_mask = mask_from(9'sd16 - $signed({2'd0, limbs_now}));
  assign copy_mask = (limbs_now >= 7'd8) ? 8'hfe : mask_from(9'sd9 - $signed({2'd0, limbs_now}));

  // slot record
  always_ff @(posedge clk) begin
    if (rst || !go) begin
      slot_mac <= '0;
      slot_last <= 1'b0;
      slot_fold <= 1'b0;
      slot_op <= OP_NONE;
      slot_source_limb <= 1'b0;
      slot_source_newest <= 1'b0;
      slot_source_copy <= 1'b0;
      slot_fill <= 1'b0;
      slot_capture <= 1'b0;
      slot_row_restore <= 1'b0;
      slot_row_clear <= 1'b0;
      slot_wrap <= 1'b0;
      slot_collect <= 1'b0;
      slot_access <= '0;
      slot_write <= 1'b0;
      slot_data_lane <= 1'b0;
    end else begin
      slot_mac <= '0;
      slot_last <= current.ends;
      slot_fold <= current.ends && cur_fold;
      slot_op <= OP_NONE;
      slot_source_limb <= 1'b0;
      slot_source_newest <= 1'b0;
      slot_source_copy <= 1'b0;
      slot_fill <= 1'b0;
      slot_capture <= current.ends && window >= 8'd7;
      slot_row_restore <= 1'b0;
      slot_row_clear <= 1'b0;
      slot_wrap <= 1'b0;
      slot_collect <= 1'b0;
      slot_access <= '0;
      slot_write <= 1'b0;
      slot_data_lane <= 1'b0;
      case (current.kind)
        ITEM_CLEAR_READ: begin
          slot_op <= OP_CLEAR;
          slot_row_clear <= 1'b1;
          slot_fill <= 1'b1;
          slot_access <= 8'hff;
        end
        ITEM_START_READ, ITEM_READ: begin
          slot_fill <= 1'b1;
          slot_access <= 8'hff;
        end
        ITEM_ELEMENT: begin
          slot_mac <= element_mask;
          slot_access <= element_mask;
          slot_source_limb <= 1'b1;
        end
        ITEM_NEWEST: begin
          slot_mac <= newest_mask;
          slot_access <= newest_mask;
          slot_source_newest <= 1'b1;
        end
        ITEM_END: begin
          if (cur_copy) begin
            slot_mac <= copy_mask;
            slot_access <= copy_mask;
            slot_source_copy <= 1'b1;
          end
        end
        ITEM_QUOTIENT_ROW, ITEM_RESULT_ROW, ITEM_TAIL: begin
          slot_access <= 8'hff;
          slot_write <= 1'b1;
        end
        ITEM_LOAD, ITEM_LOAD_COPY: begin
          slot_access <= (current.kind == ITEM_LOAD_COPY) ? 8'hfe : 8'hff;
          slot_write <= 1'b1;
        end
        ITEM_READ_ROW: begin
          slot_op <= OP_READ;
          slot_access <= 8'hff;
          slot_collect <= 1'b1;
        end
        ITEM_SAVE: begin
          slot_op <= (current.index <= 4'd4) ? OP_SAVE : OP_NONE;
          slot_access <= (current.index == 4'd9) ? 8'h01 : 8'hff;
          slot_write <= 1'b1;
          slot_data_lane <= current.index >= 4'd3 && current.index <= 4'd7;
        end
        ITEM_RESTORE: begin
          slot_op <= (current.index >= 4'd1 && current.index <= 4'd5) ? OP_RESTORE : OP_NONE;
          slot_access <= (current.index == 4'd0) ? 8'h01 : (current.index <= 4'd9) ? 8'hff : 8'h00;
          slot_row_restore <= current.index >= 4'd6 && current.index <= 4'd9;
        end
        ITEM_NORM: begin
          slot_op <= (current.index == 4'd0) ? OP_NORM_SPLIT : (current.index == 4'd2) ? OP_NORM_ADD : OP_NONE;
          slot_wrap <= current.index == 4'd0;
        end
        default: begin
        end
      endcase
    end
  end

  // slot record fields that need no reset
  always_ff @(posedge clk) begin
    slot_context <= decode ? op_context : context_index;
    slot_op_word <= (current.kind == ITEM_RESTORE) ? 3'(current.index - 4'd1) : current.index[2:0];
    slot_entry <= {current.offset[4:3], cur_position[2:0] + current.offset[2:0]};
    slot_newest_select <= 16'd1 << {newest_digit[3], quotient_sram(newest_digit)};
    slot_fill_row <= current.index[1:0];
    slot_capture_result <= !cur_fold;
    slot_capture_buffer <= cur_fold ? column[3] : result_digit[3];
    slot_capture_slot <= cur_fold ? quotient_sram(column) : 3'd7 - result_digit[2:0];
    slot_row_restore_buffer <= 2'(current.index - 4'd6);
    slot_keep_upper <= op_area == AREA_SAVE;
    slot_read_index <= current.index[1:0];
    slot_operand_plain <= !(op_area == AREA_B) && current.kind == ITEM_LOAD;
    slot_operand_copy <= current.kind == ITEM_LOAD_COPY;
    slot_operand_b <= (current.kind == ITEM_LOAD && op_area == AREA_B) ? 4'b0001 << op_row[1:0] : 4'd0;

    slot_kind <= KIND_WORD;
    slot_word <= A_WORD;
    slot_position <= 8'd0;
    slot_row_select <= 5'd0;
    case (current.kind)
      ITEM_START_READ: begin
        slot_kind <= KIND_ROW_READ;
        slot_position <= cur_position;
      end
      ITEM_CLEAR_READ: begin
        slot_kind <= KIND_ROW_READ;
      end
      ITEM_READ: begin
        slot_kind <= KIND_ROW_READ;
        slot_position <= next_position;
      end
      ITEM_ELEMENT: begin
        slot_word <= (current.quotient ? M_WORD : A_WORD) + {2'd0, current.row};
      end
      ITEM_NEWEST: begin
        slot_word <= M_WORD + 6'd1;
      end
      ITEM_END: begin
        slot_word <= COPY_WORD;
      end
      ITEM_QUOTIENT_ROW: begin
        slot_kind <= KIND_QUOTIENT;
        slot_position <= {4'd0, quotient_row};
        slot_row_select <= quotient_row[0] ? 5'b00010 : 5'b00001;
      end
      ITEM_RESULT_ROW: begin
        slot_word <= R_WORD + {2'd0, cur_result_row};
        slot_row_select <= cur_result_row[0] ? 5'b01000 : 5'b00100;
      end
      ITEM_TAIL: begin
        slot_word <= R_WORD + {2'd0, current.index};
        slot_row_select <= current.index[0] ? 5'b01000 : 5'b00100;
      end
      ITEM_LOAD, ITEM_LOAD_COPY, ITEM_READ_ROW: begin
        if (current.kind == ITEM_LOAD_COPY) begin
          slot_word <= COPY_WORD;
        end else if (current.kind == ITEM_LOAD && op_area == AREA_B) begin
          slot_kind <= KIND_B;
          slot_position <= {4'd0, op_row};
        end else begin
          case (op_area)
            AREA_M: slot_word <= M_WORD + {2'd0, op_row};
            AREA_R: slot_word <= R_WORD + {2'd0, op_row};
            AREA_SAVE: slot_word <= SAVE_WORD + {2'd0, op_row};
            default: slot_word <= A_WORD + {2'd0, op_row};
          endcase
        end
      end
      ITEM_SAVE: begin
        case (current.index)
          4'd0: slot_word <= SAVE_WORD + 6'd5;
          4'd1: slot_word <= SAVE_WORD + 6'd6;
          4'd2: slot_word <= SAVE_WORD + 6'd7;
          4'd8: slot_word <= SAVE_WORD + 6'd8;
          4'd9: slot_word <= SAVE_WORD + 6'd9;
          default: slot_word <= SAVE_WORD + 6'(current.index - 4'd3);
        endcase
        case (current.index)
          4'd0: slot_row_select <= 5'b00001;
          4'd1: slot_row_select <= 5'b00010;
          4'd2: slot_row_select <= 5'b00100;
          4'd8: slot_row_select <= 5'b01000;
          4'd9: slot_row_select <= 5'b10000;
          default: slot_row_select <= 5'b00000;
        endcase
      end
      ITEM_RESTORE: begin
        slot_word <= (current.index == 4'd0) ? SAVE_WORD + 6'd9 : SAVE_WORD + 6'(current.index - 4'd1);
      end
      default: begin
      end
    endcase
  end

endmodule
