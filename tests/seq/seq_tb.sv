module seq_tb;

  // item kinds of the sequencer, in declaration order
  localparam int ITEM_NONE = 0;
  localparam int ITEM_CLEAR_READ = 1;
  localparam int ITEM_START_READ = 2;
  localparam int ITEM_ELEMENT = 3;
  localparam int ITEM_NEWEST = 4;
  localparam int ITEM_QUOTIENT_ROW = 5;
  localparam int ITEM_RESULT_ROW = 6;
  localparam int ITEM_READ = 7;
  localparam int ITEM_END = 8;
  localparam int ITEM_TAIL = 9;

  localparam int WAIT_LIMIT = 200000;

  logic clk;
  logic rst_n;
  logic issue_valid;
  logic issue_ready;
  logic [31:0] issue_op;
  logic opnd_valid;
  logic opnd_ready;
  logic [511:0] opnd_data;
  logic wb_valid;
  logic wb_ready;
  logic [511:0] wb_data;
  logic ring_clk;
  logic ring_rst_n;
  logic [7:0] ring_in;
  logic [7:0] ring_out;
  logic scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  vmm dut (.*);

  logic [31:0] ops[$];
  logic [511:0] rows[$];
  logic [511:0] expects[$];
  bit expect_state[$];
  logic [511:0] state_got[4];
  logic [511:0] state_want[4];
  int state_rows;
  logic [7:0] ring_bytes[$];
  int cycle;
  int errors;
  int checked;
  bit issue_taken;
  bit row_taken;
  int trace_fd;
  bit tracing;
  int trace_start;
  int pass_number;
  bit pending;
  int pending_cycle;
  int pending_kind;
  int pending_window;
  int pending_index;
  int pending_row;
  bit pending_quotient;
  int pending_position;
  bit pending_finishes;
  bit pending_copy;
  bit after_last_pass;
  bit other_op;
  int wb_policy;

  always #0.5 clk = !clk;
  always #5 ring_clk = !ring_clk;

  always @(posedge clk) cycle <= cycle + 1;

  // issue port
  always @(negedge clk) begin
    if (issue_taken) begin
      void'(ops.pop_front());
    end
    issue_valid <= ops.size() > 0;
    issue_op <= ops.size() > 0 ? ops[0] : 32'd0;
  end

  always @(negedge clk) begin
    #0.1;
    issue_taken = issue_valid && issue_ready;
  end

  // operand port
  always @(negedge clk) begin
    if (row_taken) begin
      void'(rows.pop_front());
    end
    opnd_valid <= rows.size() > 0;
    opnd_data <= rows.size() > 0 ? rows[0] : '0;
  end

  always @(negedge clk) begin
    #0.1;
    row_taken = opnd_valid && opnd_ready;
  end

  // write-back port
  always @(negedge clk) begin
    wb_ready = (wb_policy == 0) ? 1'b1 : 1'($urandom_range(0, 2) != 0);
    #0.1;
    if (wb_valid && wb_ready) begin
      if (expects.size() == 0) begin
        $display("ERROR cycle %0d: unexpected write-back row %0h", cycle, wb_data);
        errors++;
      end else if (expect_state[0]) begin
        state_got[state_rows] = wb_data;
        state_want[state_rows] = expects[0];
        state_rows++;
        if (state_rows == 4) begin
          check_state();
          state_rows = 0;
        end
        checked++;
        void'(expects.pop_front());
        void'(expect_state.pop_front());
      end else begin
        if (wb_data !== expects[0]) begin
          $display("ERROR cycle %0d: write-back row %0h, expected %0h", cycle, wb_data, expects[0]);
          errors++;
        end
        checked++;
        void'(expects.pop_front());
        void'(expect_state.pop_front());
      end
    end
  end

  // accumulator words carry the lane's own split of sum and carry, so their total is compared
  function automatic void check_state();
    logic [115:0] got;
    logic [115:0] want;
    for (int slot = 0; slot < 8; slot++) begin
      got = {state_got[1][64*slot +: 52], state_got[0][64*slot +: 64]} +
            {state_got[3][64*slot +: 52], state_got[2][64*slot +: 64]};
      want = {state_want[1][64*slot +: 52], state_want[0][64*slot +: 64]} +
             {state_want[3][64*slot +: 52], state_want[2][64*slot +: 64]};
      if (got !== want) begin
        $display("ERROR cycle %0d: saved accumulator of lane %0d is %029h, expected %029h", cycle, 7 - slot,
                 got, want);
        errors++;
      end
    end
  endfunction

  // ring port, one byte a ring cycle
  always @(negedge ring_clk) begin
    if (ring_bytes.size() > 0) begin
      ring_in <= ring_bytes.pop_front();
    end else begin
      ring_in <= 8'h80;
    end
  end

  // slot trace of the multiplication passes
  function automatic string slot_text();
    string text;
    int mask;
    mask = int'(dut.u_sequencer.slot_mac);
    case (pending_kind)
      ITEM_CLEAR_READ, ITEM_START_READ, ITEM_READ:
        text = $sformatf("read %0d p0=%0d", pending_window, pending_position + 8 * pending_index);
      ITEM_ELEMENT:
        text = $sformatf("mac %0d %s %0d word=%0d mask=%02x last=%0d fold=%0d", pending_window,
                         pending_quotient ? "q" : "b", pending_window - 7 - 8 * pending_row,
                         int'(dut.u_sequencer.slot_word), mask, dut.u_sequencer.slot_last,
                         dut.u_sequencer.slot_fold);
      ITEM_NEWEST:
        text = $sformatf("mac %0d newest %0d word=%0d mask=%02x last=%0d fold=%0d", pending_window,
                         pending_window - 15, int'(dut.u_sequencer.slot_word), mask,
                         dut.u_sequencer.slot_last, dut.u_sequencer.slot_fold);
      ITEM_END:
        if (pending_copy) begin
          text = $sformatf("mac %0d copy %0d word=%0d mask=%02x last=%0d fold=%0d", pending_window,
                           pending_window - 8, int'(dut.u_sequencer.slot_word), mask,
                           dut.u_sequencer.slot_last, dut.u_sequencer.slot_fold);
        end else begin
          text = $sformatf("null %0d last=%0d", pending_window, dut.u_sequencer.slot_last);
        end
      ITEM_QUOTIENT_ROW:
        text = $sformatf("write %0d qrow=%0d", pending_window, int'(dut.u_sequencer.slot_position));
      ITEM_RESULT_ROW:
        text = $sformatf("write %0d rrow=%0d", pending_window, int'(dut.u_sequencer.slot_word) - 42);
      ITEM_TAIL:
        text = $sformatf("write %0d rrow=%0d", pending_window, pending_index);
      default:
        text = "unknown";
    endcase
    return text;
  endfunction

  always @(negedge clk) begin
    int kind;
    int label;
    bit in_pass;
    if (pending) begin
      $fdisplay(trace_fd, "%0d %s", pending_cycle, slot_text());
      if (pending_finishes) begin
        $fdisplay(trace_fd, "pass %0d end %0d", pass_number, pending_cycle);
        pass_number++;
      end
      pending = 1'b0;
    end

    // the model counts the slots of a pass afresh after any other legal op but a NOP
    if (dut.u_sequencer.start_other) begin
      other_op = 1'b1;
    end
    if (tracing && (dut.u_sequencer.start_first || dut.u_sequencer.start_resume ||
                    dut.u_sequencer.start_continue) && (trace_start < 0 || other_op)) begin
      trace_start = cycle;
      other_op = 1'b0;
    end
    if (after_last_pass && dut.u_sequencer.op_valid) begin
      $fdisplay(trace_fd, "figure %0d", cycle - trace_start);
      after_last_pass = 1'b0;
    end

    kind = int'(dut.u_sequencer.current.kind);
    in_pass = dut.u_sequencer.running || dut.u_sequencer.start_first || dut.u_sequencer.start_continue ||
              dut.u_sequencer.start_resume;
    if (trace_start >= 0 && in_pass && kind >= ITEM_CLEAR_READ && kind <= ITEM_TAIL) begin
      label = dut.u_sequencer.start_first ? 7 : int'(dut.u_sequencer.window) - (kind == ITEM_TAIL ? 1 : 0);
      if (dut.u_sequencer.go) begin
        pending = 1'b1;
        pending_cycle = cycle - trace_start;
        pending_kind = kind;
        pending_window = label;
        pending_index = int'(dut.u_sequencer.current.index);
        pending_row = int'(dut.u_sequencer.current.row);
        pending_quotient = dut.u_sequencer.current.quotient;
        pending_position = (kind == ITEM_READ) ? int'(dut.u_sequencer.next_position) :
                           (kind == ITEM_START_READ) ? int'(dut.u_sequencer.cur_position) : 0;
        pending_copy = dut.u_sequencer.cur_copy;
        pending_finishes = dut.u_sequencer.current.finishes;
        if (pending_finishes && (kind == ITEM_TAIL)) begin
          after_last_pass = 1'b1;
        end
      end else begin
        $fdisplay(trace_fd, "%0d idle %0d", cycle - trace_start, label);
      end
    end
  end

  // stream player
  task automatic drain();
    int start;
    start = cycle;
    while (ops.size() > 0 || rows.size() > 0 || expects.size() > 0 || !issue_ready ||
           dut.u_sequencer.running || dut.u_sequencer.op_valid || wb_valid) begin
      @(negedge clk);
      if (cycle - start > WAIT_LIMIT) begin
        $display("ERROR cycle %0d: stream stuck with %0d ops, %0d rows, %0d results pending", cycle,
                 ops.size(), rows.size(), expects.size());
        $finish;
      end
    end
    repeat (8) @(negedge clk);
  endtask

  task automatic configure(logic [7:0] cfg);
    drain();
    ring_bytes.push_back({1'b0, cfg[6:0]});
    ring_bytes.push_back(8'h81);
    repeat (30) @(negedge ring_clk);
  endtask

  initial begin
    string stream_path;
    string trace_path;
    int fd;
    int code;
    string directive;
    logic [511:0] value;
    logic [31:0] packet;

    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in = 8'h80;
    scan_en = 1'b0;
    scan_in = '0;
    wb_ready = 1'b1;
    trace_start = -1;
    if (!$value$plusargs("stream=%s", stream_path)) stream_path = "stream.txt";
    if (!$value$plusargs("trace=%s", trace_path)) trace_path = "trace.txt";
    if (!$value$plusargs("wb_policy=%d", wb_policy)) wb_policy = 0;
    trace_fd = $fopen(trace_path, "w");
    fd = $fopen(stream_path, "r");
    if (fd == 0) begin
      $display("ERROR: cannot open %s", stream_path);
      $finish;
    end

    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (10) @(negedge ring_clk);

    while (!$feof(fd)) begin
      code = $fscanf(fd, "%s", directive);
      if (code != 1) break;
      case (directive)
        "op": begin
          code = $fscanf(fd, "%h", packet);
          ops.push_back(packet);
        end
        "row": begin
          code = $fscanf(fd, "%h", value);
          rows.push_back(value);
        end
        "expect": begin
          code = $fscanf(fd, "%h", value);
          expects.push_back(value);
          expect_state.push_back(1'b0);
        end
        "expect_state": begin
          code = $fscanf(fd, "%h", value);
          expects.push_back(value);
          expect_state.push_back(1'b1);
        end
        "ring": begin
          code = $fscanf(fd, "%h", packet);
          configure(packet[7:0]);
        end
        "drain": drain();
        "trace": tracing = 1'b1;
        "untrace": tracing = 1'b0;
        default: begin
          $display("ERROR: unknown directive %s", directive);
          errors++;
        end
      endcase
    end
    drain();
    $fclose(trace_fd);
    if (errors == 0) begin
      $display("seq_tb PASS %0d rows checked", checked);
    end else begin
      $display("seq_tb FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
