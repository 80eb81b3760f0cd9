module vmm_sequencer
  import vmm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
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

  localparam logic [3:0] OPCODE_LOAD = 4'd1;
  localparam logic [3:0] OPCODE_READ = 4'd2;
  localparam logic [3:0] OPCODE_MUL = 4'd3;
  localparam logic [3:0] OPCODE_SAVE = 4'd4;
  localparam logic [3:0] OPCODE_RESTORE = 4'd5;
  localparam logic [3:0] OPCODE_NORM = 4'd6;

  localparam logic [3:0] AREA_A = 4'd0;
  localparam logic [3:0] AREA_B = 4'd1;
  localparam logic [3:0] AREA_M = 4'd2;
  localparam logic [3:0] AREA_R = 4'd3;
  localparam logic [3:0] AREA_SAVE = 4'd4;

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
    ITEM_SETUP,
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
    WAIT_SETUP
  } wait_t;

  // one slot of the program: ends closes its window, closes is the last slot
  // of its window's share, finishes is the last slot of the op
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

  typedef struct packed {
    logic [2:0]      pass;
    logic [2:0]      lane;
    logic [2:0]      end_1;
    logic [2:0]      end_2;
    logic [2:0][1:0] read;
  } ages_t;

  localparam item_t FIRST_ELEMENT = '{
    kind: ITEM_ELEMENT, row: 4'd0, quotient: 1'b0, offset: 5'd0, index: 4'd0,
    wait_on: WAIT_READ_END, ends: 1'b1, closes: 1'b0, finishes: 1'b0
  };

  localparam item_t CLEAR_READ = '{
    kind: ITEM_CLEAR_READ, row: 4'd0, quotient: 1'b0, offset: 5'd0, index: 4'd0,
    wait_on: WAIT_DRAIN_PASS, ends: 1'b0, closes: 1'b0, finishes: 1'b0
  };

  localparam item_t SETUP = '{
    kind: ITEM_SETUP, row: 4'd0, quotient: 1'b0, offset: 5'd0, index: 4'd0,
    wait_on: WAIT_SETUP, ends: 1'b0, closes: 1'b0, finishes: 1'b0
  };

  // window 7 is the same for every k
  localparam window_t FIRST_WINDOW = '{
    elements: 1'b1, newest: 1'b0, row_high: 4'd0, row_low: 4'd0, offset_last: 5'd0,
    position: 8'd0, reads: 2'd1, copy: 1'b0, fold: 1'b1, final_window: 1'b0,
    quotient_due: 1'b0, quotient_full: 1'b0, result_due: 1'b0, result_row: 4'd0
  };

  // op register and decode
  logic        op_valid;
  logic [31:0] op;
  logic        op_mul_shape;
  logic        op_continues;
  logic        op_clk;
  logic        take;
  logic [3:0]  opcode;
  logic [1:0]  op_context;
  logic        op_first;
  logic [3:0]  op_area;
  logic [3:0]  op_row;
  logic [6:0]  op_limbs;
  logic        op_enabled;
  logic        row_legal;
  logic        load_legal;
  logic        read_legal;
  logic        mul_legal;
  logic        save_legal;
  logic        restore_legal;
  logic        norm_legal;
  logic        pass_in_range;
  logic        start_first;
  logic        start_continue;
  logic        start_setup;
  logic        start_other;

  // sequencer state
  logic        running;
  item_t       item;
  item_t       current;
  item_t       successor;
  item_t       start_item;
  item_t       follow;
  logic        go;
  logic        go_first;
  logic        go_item;
  logic        advance;
  logic        pass_over;
  logic        running_next;
  logic        finish_ahead;
  logic [6:0]  limbs;
  logic [6:0]  limb_top;
  logic [1:0]  context_index;
  logic        prefetch_valid;
  logic [2:0]  windows_left;
  logic        last_pass_window;
  logic        setup_active;
  logic [1:0]  setup_step;
  logic        setup_abort;
  window_t     window_cur;
  window_t     window_next;
  window_t     window_ahead;
  window_t     window_new;
  logic [7:0]  plan;
  logic [7:0]  plan_next;
  facts_t      facts_cur;
  facts_t      facts_next;
  facts_t      facts_pass;
  ages_t       ages;
  ages_t       ages_next;
  logic [2:0]  end_age;
  logic [2:0]  end_age_next;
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

  function automatic logic satisfied(input wait_t wait_on, input logic [1:0] read_index, input ages_t age,
                                     input logic operand, input logic writeback);
    logic ok;
    case (wait_on)
      WAIT_NONE: ok = 1'b1;
      WAIT_DRAIN_PASS: ok = age.pass >= 3'd5;
      WAIT_DRAIN: ok = age.lane >= 3'd5;
      WAIT_READ: ok = age.read[read_index] >= 2'd2;
      WAIT_READ_END: ok = age.read[read_index] >= 2'd2 && age.end_1 >= 3'd2;
      WAIT_END: ok = age.end_1 >= 3'd2;
      WAIT_COPY: ok = age.end_1 >= 3'd4;
      WAIT_PREVIOUS: ok = age.end_2 >= 3'd5;
      WAIT_LAST: ok = age.end_1 >= 3'd5;
      WAIT_OPERAND: ok = operand;
      WAIT_WRITEBACK: ok = writeback;
      default: ok = 1'b0;
    endcase
    return ok;
  endfunction

  function automatic logic window_slot(input item_kind_t kind);
    return kind inside {ITEM_CLEAR_READ, ITEM_START_READ, ITEM_ELEMENT, ITEM_NEWEST, ITEM_QUOTIENT_ROW,
                        ITEM_RESULT_ROW, ITEM_READ, ITEM_END, ITEM_TAIL};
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
    slot.wait_on = facts.copy ? WAIT_COPY : WAIT_END;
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
    slot.wait_on = facts.quotient_full ? WAIT_PREVIOUS : WAIT_NONE;
    return facts.quotient_due ?
           closing(slot, !facts.result_due && !facts.reads_follow && !facts.end_follows, facts.pass_end) :
           after_quotient(facts);
  endfunction

  function automatic item_t after_elements(input facts_t facts);
    item_t slot;
    slot = '0;
    slot.kind = ITEM_NEWEST;
    slot.ends = !facts.copy;
    slot.wait_on = facts.copy ? WAIT_NONE : WAIT_END;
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
    slot.wait_on = slot.ends ? WAIT_READ_END : WAIT_READ;
    return closing(slot, last_element && !facts.newest && !facts.quotient_due && !facts.result_due &&
                   !facts.reads_follow && !facts.copy, facts.pass_end);
  endfunction

  function automatic item_t first_item(input facts_t facts);
    return facts.elements ? element_item(facts.row_high, 1'b0, 5'd0, facts) : after_elements(facts);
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
    slot.wait_on = (previous && index == first) ? WAIT_PREVIOUS : WAIT_LAST;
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

  // a pass that continues the run is recognised on its way in
  vmm_clock_gate u_op_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op <= issue_op;
    op_mul_shape <= issue_op[31:28] == OPCODE_MUL && issue_op[24:23] == 2'd0 && issue_op[15:0] == 16'd0 &&
                    issue_op[22:16] >= 7'd2 && issue_op[22:16] <= 7'd80;
    op_continues <= issue_op == {OPCODE_MUL, context_index, 3'd0, limbs, 16'd0};
  end

  // op decode
  assign opcode = op[31:28];
  assign op_context = op[27:26];
  assign op_first = op[25];
  assign op_area = op[25:22];
  assign op_row = op[19:16];
  assign op_limbs = op[22:16];
  assign op_enabled = cfg_ctx_enable[op_context];
  assign row_legal = op_row <= 4'd9 && op[21:20] == 2'd0 && op[15:0] == 16'd0;

  assign load_legal = opcode == OPCODE_LOAD && op_enabled && row_legal &&
                      (op_area == AREA_A || op_area == AREA_B || op_area == AREA_M ||
                       (op_area == AREA_SAVE && cfg_save_access));
  assign read_legal = opcode == OPCODE_READ && op_enabled && row_legal &&
                      (op_area == AREA_R || ((op_area == AREA_A || op_area == AREA_M) && cfg_operand_read) ||
                       (op_area == AREA_SAVE && cfg_save_access));
  assign mul_legal = op_mul_shape && op_enabled;
  assign save_legal = opcode == OPCODE_SAVE && op_enabled && op[25:0] == 26'd0;
  assign restore_legal = opcode == OPCODE_RESTORE && op_enabled && op[25:0] == 26'd0;
  assign norm_legal = opcode == OPCODE_NORM && op[27:0] == 28'd0;

  // a held run implies that its next window is in range; other passes check during setup
  assign start_first = op_valid && mul_legal && op_first;
  assign start_continue = op_valid && op_continues && prefetch_valid && cfg_ctx_enable[context_index];
  assign start_setup = op_valid && mul_legal && !op_first && !(op_continues && prefetch_valid);
  assign pass_in_range = window <= {limbs, 1'b0} + 8'd6;
  assign start_other = op_valid && (load_legal || read_legal || save_legal || restore_legal || norm_legal);

  // window parameters, three windows ahead of the current one
  always_ff @(posedge clk) begin
    if (start_first) begin
      plan <= 8'd8;
      plan_next <= 8'd9;
    end else if (start_setup) begin
      plan <= window;
      plan_next <= window + 8'd1;
    end else if (setup_active || (go_item && advance)) begin
      plan <= plan_next;
      plan_next <= plan_next + 8'd1;
    end
  end

  vmm_window u_window (
    .window       (plan),
    .window_plus  (plan_next),
    .limb_top     (limb_top),
    .elements     (window_new.elements),
    .newest       (window_new.newest),
    .row_high     (window_new.row_high),
    .row_low      (window_new.row_low),
    .offset_last  (window_new.offset_last),
    .position     (window_new.position),
    .reads        (window_new.reads),
    .copy         (window_new.copy),
    .fold         (window_new.fold),
    .final_window (window_new.final_window),
    .quotient_due (window_new.quotient_due),
    .quotient_full(window_new.quotient_full),
    .result_due   (window_new.result_due),
    .result_row   (window_new.result_row)
  );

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
  end

  // tail rows follow window 2k+6, the first of them may wait on window 2k+5
  assign tail_first = (limbs <= 7'd9) ? 4'd0 : 4'((limbs - 7'd2) >> 3);
  assign tail_last = limb_top[6:3];
  assign tail_previous = limbs >= 7'd9 && limb_top[2:0] == 3'd0;

  // slot choice
  assign current = start_first ? CLEAR_READ : item;
  assign writeback_free = read_flight == 4'd0 && !writeback_valid;
  assign go_first = start_first && ages.pass >= 3'd5;
  assign go_item = (running || start_continue) && satisfied(item.wait_on, item.offset[4:3], ages, operand_full,
                                                            writeback_free);
  assign go = go_first || go_item;

  always_comb begin
    successor = item;
    advance = 1'b0;
    case (item.kind)
      ITEM_CLEAR_READ: begin
        successor = FIRST_ELEMENT;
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
      ITEM_SAVE, ITEM_RESTORE: begin
        successor = step_item(item.kind, item.index + 4'd1, item.index == 4'd8);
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

  // first slot of a pass that fetches its own rows
  always_comb begin
    if (window_cur.reads != 2'd0) begin
      follow = step_item(ITEM_START_READ, 4'd0, 1'b0);
    end else begin
      follow = first_item(facts_cur);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      item <= SETUP;
    end else begin
      running <= running_next;
      if (start_first) begin
        item <= go_first ? FIRST_ELEMENT : CLEAR_READ;
      end else if (start_setup) begin
        item <= SETUP;
      end else if (start_other) begin
        item <= start_item;
      end else if (go) begin
        item <= successor;
      end else if (setup_active && setup_step == 2'd2 && item.kind == ITEM_SETUP) begin
        item <= follow;
      end
    end
  end

  assign setup_abort = setup_active && setup_step == 2'd0 && item.kind == ITEM_SETUP && !pass_in_range;

  always_comb begin
    running_next = running || start_first || start_continue || start_setup || start_other;
    if ((go && current.finishes) || setup_abort) begin
      running_next = 1'b0;
    end
  end

  // issue_ready rises for the last cycle of the op; a pass looks one slot ahead
  always_comb begin
    if (go_item) begin
      finish_ahead = window_slot(successor.kind) && successor.finishes &&
                     satisfied(successor.wait_on, successor.offset[4:3], ages_next, 1'b0, 1'b0);
    end else begin
      finish_ahead = window_slot(current.kind) && current.finishes &&
                     satisfied(current.wait_on, current.offset[4:3], ages_next, 1'b0, 1'b0);
    end
    finish_ahead = finish_ahead && running_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_ready <= 1'b0;
    end else begin
      issue_ready <= !take && (!running_next || finish_ahead);
    end
  end

  assign apply = issue_ready;

  // multiplication state
  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_valid <= 1'b0;
    end else if (start_first || start_setup || start_other) begin
      prefetch_valid <= 1'b0;
    end else if (pass_over) begin
      prefetch_valid <= 1'b1;
    end else if (go && current.kind == ITEM_TAIL && current.finishes) begin
      prefetch_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_first || start_setup) begin
      limbs <= op_limbs;
      limb_top <= op_limbs - 7'd1;
    end
    if (start_first || start_setup || start_other) begin
      context_index <= op_context;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window <= 8'd7;
    end else if (start_first) begin
      window <= 8'd7;
    end else if (counter_stage[3]) begin
      window <= counter_data;
    end else if (go_item && advance) begin
      window <= window + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_first || start_continue || start_setup) begin
      windows_left <= 3'd7;
    end else if (go_item && advance) begin
      windows_left <= last_pass_window ? 3'd7 : windows_left - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      setup_active <= 1'b0;
      setup_step <= 2'd0;
    end else if (start_first) begin
      setup_active <= 1'b1;
      setup_step <= 2'd1;
    end else if (start_setup) begin
      setup_active <= 1'b1;
      setup_step <= 2'd0;
    end else if (setup_active) begin
      setup_active <= setup_step != 2'd2 && !setup_abort;
      setup_step <= setup_step + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_first) begin
      window_cur <= FIRST_WINDOW;
    end else if (setup_active && setup_step == 2'd0) begin
      window_cur <= window_new;
    end else if (go_item && advance) begin
      window_cur <= window_next;
    end

    if (setup_active && setup_step == 2'd1) begin
      window_next <= window_new;
    end else if (go_item && advance) begin
      window_next <= window_ahead;
    end

    if ((setup_active && setup_step == 2'd2) || (go_item && advance)) begin
      window_ahead <= window_new;
    end
  end

  // slot timing
  always_comb begin
    end_age_next = (go && current.ends) ? 3'd1 : inc3(end_age);
    if (start_first) begin
      ages_next.end_1 = 3'd7;
      ages_next.end_2 = 3'd7;
    end else if (go_item && advance) begin
      ages_next.end_1 = end_age_next;
      ages_next.end_2 = inc3(ages.end_1);
    end else begin
      ages_next.end_1 = inc3(ages.end_1);
      ages_next.end_2 = inc3(ages.end_2);
    end

    for (int index = 0; index < 3; index++) begin
      if (go && current.kind inside {ITEM_CLEAR_READ, ITEM_START_READ, ITEM_READ} &&
          current.index[1:0] == 2'(index)) begin
        ages_next.read[index] = 2'd1;
      end else begin
        ages_next.read[index] = inc2(ages.read[index]);
      end
    end

    if (go && current.kind inside {ITEM_ELEMENT, ITEM_NEWEST, ITEM_END}) begin
      ages_next.pass = 3'd1;
      ages_next.lane = 3'd1;
    end else begin
      ages_next.pass = inc3(ages.pass);
      ages_next.lane = (go && current.kind == ITEM_NORM && current.index == 4'd2) ? 3'd1 : inc3(ages.lane);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ages <= '1;
      end_age <= '1;
    end else begin
      ages <= ages_next;
      end_age <= end_age_next;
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

  assign operand_release = go && current.finishes && current.kind inside {ITEM_LOAD, ITEM_LOAD_COPY};

  // digits of the current window
  assign column = window[4:0] - 5'd7;
  assign result_digit = column[3:0] - limbs[3:0];
  assign newest_digit = window[4:0] - 5'd15;
  assign quotient_row = window[6:3] - 4'd2;
  assign element_mask = mask_from($signed({1'b0, current.row, 3'd0}) + 9'sd8 - $signed({2'd0, limbs}));
  assign newest_mask = mask_from(9'sd16 - $signed({2'd0, limbs}));
  assign copy_mask = (limbs >= 7'd8) ? 8'hfe : mask_from(9'sd9 - $signed({2'd0, limbs}));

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
      slot_fold <= current.ends && window_cur.fold;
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
          if (window_cur.copy) begin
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
          slot_data_lane <= current.index inside {[4'd3 : 4'd7]};
        end
        ITEM_RESTORE: begin
          slot_op <= (current.index inside {[4'd1 : 4'd5]}) ? OP_RESTORE : OP_NONE;
          slot_access <= (current.index == 4'd0) ? 8'h01 : 8'hff;
          slot_row_restore <= current.index >= 4'd6;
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
    slot_context <= start_first ? op_context : context_index;
    slot_op_word <= (current.kind == ITEM_RESTORE) ? 3'(current.index - 4'd1) : current.index[2:0];
    slot_entry <= {current.offset[4:3], window_cur.position[2:0] + current.offset[2:0]};
    slot_newest_select <= 16'd1 << {newest_digit[3], quotient_sram(newest_digit)};
    slot_fill_row <= current.index[1:0];
    slot_capture_result <= !window_cur.fold;
    slot_capture_buffer <= window_cur.fold ? column[3] : result_digit[3];
    slot_capture_slot <= window_cur.fold ? quotient_sram(column) : 3'd7 - result_digit[2:0];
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
        slot_position <= window_cur.position;
      end
      ITEM_CLEAR_READ: begin
        slot_kind <= KIND_ROW_READ;
      end
      ITEM_READ: begin
        slot_kind <= KIND_ROW_READ;
        slot_position <= window_next.position;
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
        slot_word <= R_WORD + {2'd0, window_cur.result_row};
        slot_row_select <= window_cur.result_row[0] ? 5'b01000 : 5'b00100;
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
