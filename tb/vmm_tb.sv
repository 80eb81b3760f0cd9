`timescale 1ns/1ps

module vmm_tb;

  typedef logic [51:0] limb_t;
  typedef logic [63:0] word_t;
  typedef logic [115:0] value_t;
  typedef logic [511:0] row_t;
  typedef logic [4223:0] num_t;

  typedef struct {
    int ctx;
    int k;
    num_t m;
    num_t a;
    num_t b;
    num_t t;
  } mul_t;

  localparam int AREA_A = 0;
  localparam int AREA_B = 1;
  localparam int AREA_M = 2;
  localparam int AREA_R = 3;
  localparam int AREA_SAVE = 4;

  localparam logic [3:0] OP_NOP = 4'd0;
  localparam logic [3:0] OP_LOAD = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_MUL = 4'd3;
  localparam logic [3:0] OP_SAVE = 4'd4;
  localparam logic [3:0] OP_RESTORE = 4'd5;
  localparam logic [3:0] OP_NORM = 4'd6;

  localparam logic [7:0] RING_IDLE = 8'h80;
  localparam logic [7:0] RING_UPDATE = 8'h81;

  // config bits: ctx_enable in 3:0, save_access in 4, operand_read in 5
  localparam logic [5:0] CFG_RESET = 6'b10_1111;
  localparam logic [5:0] CFG_ALL = 6'b11_1111;

  localparam int WB_READY = 0;
  localparam int WB_RANDOM = 1;
  localparam int WB_STALL = 2;

  // directed limb patterns
  localparam int PAT_RANDOM = 0;
  localparam int PAT_ALT10 = 1;
  localparam int PAT_ALT01 = 2;
  localparam int PAT_ONES = 3;
  localparam int PAT_BIT = 4;
  localparam int PAT_BIT_SHIFTED = 5;
  localparam int PAT_ONE = 6;
  localparam int PAT_TWO = 7;
  localparam int PAT_PAIRS10 = 8;
  localparam int PAT_PAIRS01 = 9;
  localparam int PAT_TOP = 10;

  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.7183;
  localparam int WAIT_LIMIT = 4000;

  // ports
  logic clk;
  logic rst_n;
  logic issue_valid;
  logic issue_ready;
  logic [31:0] issue_op;
  logic opnd_valid;
  logic opnd_ready;
  row_t opnd_data;
  logic wb_valid;
  logic wb_ready;
  row_t wb_data;
  logic ring_clk;
  logic ring_rst_n;
  logic [7:0] ring_in;
  logic [7:0] ring_out;
  logic scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  // the ports are driven from copies that module code writes, because Verilator does not always
  // re-evaluate the logic behind an input that a class method writes
  logic port_issue_valid;
  logic [31:0] port_issue_op;
  logic port_opnd_valid;
  logic [511:0] port_opnd_data;
  logic port_wb_ready;

  vmm dut (
    .clk(clk),
    .rst_n(rst_n),
    .issue_valid(port_issue_valid),
    .issue_ready(issue_ready),
    .issue_op(port_issue_op),
    .opnd_valid(port_opnd_valid),
    .opnd_ready(opnd_ready),
    .opnd_data(port_opnd_data),
    .wb_valid(wb_valid),
    .wb_ready(port_wb_ready),
    .wb_data(wb_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test;
  int seed;
  real period_ns;
  real skew_ns;
  real watchdog_us;
  logic [5:0] cfg;

  // port driver state
  logic [31:0] op_queue[$];
  row_t row_queue[$];
  row_t expect_data[$];
  row_t expect_mask[$];
  string expect_what[$];
  row_t captured[$];
  logic [31:0] taken_ops[$];
  int taken_cycles[$];
  bit taken_waited[$];
  bit issue_waiting;
  bit capture_mode;
  int cycle;
  int takes;
  int rows_taken;
  int rows_received;
  int last_take;
  int wb_policy;
  int opnd_gaps;
  bit issue_hold;
  bit judge;
  bit reset_acted;
  int low_edges;
  int high_edges;
  int fall_cycle;
  bit rst_at_edge;
  bit seen_issue_ready;
  bit seen_opnd_ready;
  bit seen_wb_valid;
  row_t seen_wb_data;
  bit tick;

  // ring driver state
  logic [7:0] ring_queue[$];
  int ring_cycle;
  int ring_low_edges;
  int ring_high_edges;
  logic [6:0] ring_reg;
  bit ring_reg_known;
  int ring_updates;
  int ring_update_cycle;
  int ring_update_mark;
  bit ring_rst_at_edge;
  bit ring_junk;
  bit ring_tick;
  bit ring_update_driven;

  // shadow of the storage
  word_t shadow[4][5][10][8];
  word_t known[4][5][10][8];

  // reporting
  int errors;
  bit failed;

  class vmm_bench;

    function void finish_fail(string why);
      if (failed) return;
      failed = 1'b1;
      $display("BENCH FAIL %s: %s", test, why);
      $finish;
    endfunction

    function void error(string msg);
      if (failed) return;
      errors++;
      $display("ERROR %s cycle %0d: %s", test, cycle, msg);
      if (errors >= 10) finish_fail("too many errors");
    endfunction

    function void fatal(string msg);
      if (failed) return;
      errors++;
      $display("ERROR %s cycle %0d: %s", test, cycle, msg);
      finish_fail(msg);
    endfunction

    // port driver
    function row_t random_row();
      row_t r;
      for (int i = 0; i < 16; i++) r[32*i +: 32] = $urandom;
      return r;
    endfunction

    function void compare_row(row_t got, row_t want, row_t mask, string what);
      row_t diff = (got ^ want) & mask;
      if (diff != '0) begin
        error($sformatf("mismatch on %s", what));
        for (int s = 0; s < 8; s++)
          if (diff[64*s +: 64] != '0)
            $display("  slot %0d: got %016h expected %016h (checked bits %016h)",
                     s, got[64*s +: 64], want[64*s +: 64], mask[64*s +: 64]);
      end
    endfunction

    function void receive(row_t data);
      rows_received++;
      if (capture_mode) begin
        captured.push_back(data);
        return;
      end
      if (expect_data.size() == 0) begin
        error($sformatf("unexpected write-back row %0h", data));
        return;
      end
      compare_row(data, expect_data[0], expect_mask[0], expect_what[0]);
      void'(expect_data.pop_front());
      void'(expect_mask.pop_front());
      void'(expect_what.pop_front());
    endfunction

    function void drive(bit issue_free, bit opnd_free);
      if (issue_free) begin
        if (op_queue.size() > 0 && !issue_hold) begin
          issue_valid = 1'b1;
          issue_op = op_queue[0];
        end else begin
          issue_valid = 1'b0;
          issue_op = $urandom;
        end
      end
      if (opnd_free) begin
        if (row_queue.size() > 0 && (opnd_gaps == 0 || $urandom_range(opnd_gaps) == 0)) begin
          opnd_valid = 1'b1;
          opnd_data = row_queue[0];
        end else begin
          opnd_valid = 1'b0;
          opnd_data = random_row();
        end
      end
      case (wb_policy)
        WB_READY: wb_ready = 1'b1;
        WB_RANDOM: wb_ready = 1'($urandom);
        default: wb_ready = 1'b0;
      endcase
    endfunction

    // raises a valid at once after a test queued something; never withdraws one
    function void drive_now();
      drive(!issue_valid, !opnd_valid);
    endfunction

    function void step();
      bit issue_take;
      bit opnd_take;
      bit wb_take;

      cycle++;
      if (rst_at_edge) begin
        high_edges++;
        low_edges = 0;
      end else begin
        if (low_edges == 0) fall_cycle = cycle;
        low_edges++;
        high_edges = 0;
      end

      // transfers at this edge
      issue_take = judge && issue_valid && seen_issue_ready;
      opnd_take = judge && opnd_valid && seen_opnd_ready;
      wb_take = judge && wb_ready && seen_wb_valid;
      if (issue_take) begin
        taken_ops.push_back(op_queue.pop_front());
        taken_cycles.push_back(cycle);
        taken_waited.push_back(issue_waiting);
        takes++;
        last_take = cycle;
      end
      issue_waiting = issue_valid && !issue_take && !seen_issue_ready ? 1'b1 : issue_take ? 1'b0 : issue_waiting;
      if (opnd_take) begin
        void'(row_queue.pop_front());
        rows_taken++;
      end
      if (wb_take) receive(seen_wb_data);

      // write-back sender rules
      if (judge && rst_at_edge && low_edges == 0 && high_edges > 3 && seen_wb_valid && !wb_take) begin
        if (!wb_valid) error("wb_valid fell before its row was taken");
        else if (wb_data !== seen_wb_data) error("wb_data changed while wb_valid waited for wb_ready");
      end

      seen_issue_ready = issue_ready;
      seen_opnd_ready = opnd_ready;
      seen_wb_valid = wb_valid;
      seen_wb_data = wb_data;

      // handshake outputs around a reset
      if (!rst_at_edge && low_edges >= 3) begin
        reset_acted = 1'b1;
        if (issue_ready || opnd_ready || wb_valid)
          error($sformatf("%0d edges into rst_n: issue_ready %b opnd_ready %b wb_valid %b, expected all 0",
                          low_edges, issue_ready, opnd_ready, wb_valid));
      end
      if (rst_at_edge && reset_acted && high_edges <= 2 && (issue_ready || opnd_ready || wb_valid))
        error($sformatf("%0d edges after rst_n rose: issue_ready %b opnd_ready %b wb_valid %b, expected all 0",
                        high_edges, issue_ready, opnd_ready, wb_valid));
      if (rst_at_edge && reset_acted && high_edges == 3 && !(issue_ready && opnd_ready && !wb_valid))
        error($sformatf("3 edges after rst_n rose: issue_ready %b opnd_ready %b wb_valid %b, expected 1 1 0",
                        issue_ready, opnd_ready, wb_valid));

      drive(!issue_valid || issue_take, !opnd_valid || opnd_take);
    endfunction

    // ring driver
    function void ring_step();
      logic [7:0] byte_in = ring_in;
      logic [7:0] expected = RING_IDLE;
      bit check = 1'b0;
      bit data_out = 1'b0;

      ring_cycle++;
      if (ring_rst_at_edge) begin
        ring_high_edges++;
        ring_low_edges = 0;
      end else begin
        ring_low_edges++;
        ring_high_edges = 0;
      end

      if (!ring_rst_at_edge) begin
        ring_reg_known = 1'b0;
        check = ring_low_edges >= 3;
      end else if (ring_high_edges <= 2) begin
        ring_reg_known = 1'b0;
        check = 1'b1;
      end else if (byte_in[7]) begin
        expected = byte_in;
        check = 1'b1;
        if (byte_in == RING_UPDATE) begin
          ring_updates++;
          ring_update_cycle = ring_cycle;
        end
      end else begin
        expected = {1'b0, ring_reg};
        check = ring_reg_known;
        data_out = !ring_reg_known;
        ring_reg = byte_in[6:0];
        ring_reg_known = 1'b1;
      end
      if (check && ring_out !== expected)
        error($sformatf("ring_out %02h after ring edge %0d (%0d edges into ring_rst_n, %0d after it), expected %02h",
                        ring_out, ring_cycle, ring_low_edges, ring_high_edges, expected));
      if (data_out && ring_out[7] !== 1'b0)
        error($sformatf("ring_out %02h after a data byte, expected a data byte", ring_out));

      if (ring_queue.size() > 0) ring_in = ring_queue.pop_front();
      else if (ring_junk) ring_in = $urandom;
      else ring_in = RING_IDLE;
    endfunction

    // op packets
    function logic [31:0] op_rows(logic [3:0] opcode, int ctx, int area, int row);
      return {opcode, 2'(ctx), 4'(area), 2'b00, 4'(row), 16'h0000};
    endfunction

    function logic [31:0] op_mul(int ctx, bit first, int k);
      return {OP_MUL, 2'(ctx), first, 2'b00, 7'(k), 16'h0000};
    endfunction

    function logic [31:0] op_ctx(logic [3:0] opcode, int ctx);
      return {opcode, 2'(ctx), 26'h0};
    endfunction

    function logic [31:0] op_nop();
      return 32'h0;
    endfunction

    function logic [31:0] op_norm();
      return {OP_NORM, 28'h0};
    endfunction

    function bit legal(logic [31:0] op, logic [5:0] config_bits);
      logic [3:0] opcode = op[31:28];
      int area = int'(op[25:22]);
      int row = int'(op[19:16]);
      int k = int'(op[22:16]);
      bit enabled = config_bits[op[27:26]];
      bit fields = op[21:20] == 2'b00 && op[15:0] == 16'h0 && row <= 9;
      case (opcode)
        OP_NOP, OP_NORM: return op[27:0] == 28'h0;
        OP_LOAD:
          return enabled && fields &&
                 (area == AREA_A || area == AREA_B || area == AREA_M || (area == AREA_SAVE && config_bits[4]));
        OP_READ:
          return enabled && fields &&
                 (area == AREA_R || ((area == AREA_A || area == AREA_M) && config_bits[5]) ||
                  (area == AREA_SAVE && config_bits[4]));
        OP_MUL: return enabled && op[24:23] == 2'b00 && op[15:0] == 16'h0 && k >= 2 && k <= 80;
        OP_SAVE, OP_RESTORE: return enabled && op[25:0] == 26'h0;
        default: return 1'b0;
      endcase
    endfunction

    // shadow storage
    function void forget_area(int ctx, int area);
      for (int r = 0; r < 10; r++)
        for (int s = 0; s < 8; s++) known[ctx][area][r][s] = '0;
    endfunction

    function void forget_all();
      for (int c = 0; c < 4; c++)
        for (int a = 0; a < 5; a++) forget_area(c, a);
    endfunction

    function void store(int ctx, int area, int row, row_t data);
      for (int s = 0; s < 8; s++) begin
        shadow[ctx][area][row][s] = area == AREA_SAVE ? data[64*s +: 64] : {12'h0, data[64*s +: 52]};
        known[ctx][area][row][s] = '1;
      end
    endfunction

    function void expected_row(int ctx, int area, int row, output row_t want, output row_t mask);
      for (int s = 0; s < 8; s++) begin
        want[64*s +: 64] = shadow[ctx][area][row][s] & known[ctx][area][row][s];
        mask[64*s +: 64] = known[ctx][area][row][s];
        if (area != AREA_SAVE) begin
          want[64*s+52 +: 12] = 12'h0;
          mask[64*s+52 +: 12] = 12'hfff;
        end
      end
    endfunction

    function string area_name(int area);
      case (area)
        AREA_A: return "A";
        AREA_B: return "B";
        AREA_M: return "M";
        AREA_R: return "R";
        AREA_SAVE: return "SAVE";
        default: return $sformatf("area %0d", area);
      endcase
    endfunction

    // queued ops
    function void push_op(logic [31:0] op);
      op_queue.push_back(op);
    endfunction

    function void push_load(int ctx, int area, int row, row_t data, bit with_row = 1'b1);
      logic [31:0] op = op_rows(OP_LOAD, ctx, area, row);
      if (legal(op, cfg)) begin
        if (with_row) row_queue.push_back(data);
        store(ctx, area, row, data);
      end
      push_op(op);
    endfunction

    function void expect_read(int ctx, int area, int row);
      row_t want;
      row_t mask;
      expected_row(ctx, area, row, want, mask);
      expect_data.push_back(want);
      expect_mask.push_back(mask);
      expect_what.push_back($sformatf("READ ctx %0d %s row %0d", ctx, area_name(area), row));
    endfunction

    function void push_read(int ctx, int area, int row);
      logic [31:0] op = op_rows(OP_READ, ctx, area, row);
      if (legal(op, cfg)) expect_read(ctx, area, row);
      push_op(op);
    endfunction

    function void push_read_area(int ctx, int area);
      for (int r = 0; r < 10; r++) push_read(ctx, area, r);
    endfunction

    // a SAVE rewrites words 0 to 8 and word 9 of lane 0, which sits in slot 7
    function void push_save(int ctx, int window = -1);
      push_op(op_ctx(OP_SAVE, ctx));
      if (!legal(op_ctx(OP_SAVE, ctx), cfg)) return;
      for (int r = 0; r < 9; r++)
        for (int s = 0; s < 8; s++) known[ctx][AREA_SAVE][r][s] = '0;
      known[ctx][AREA_SAVE][9][7] = '0;
      if (window >= 0) begin
        shadow[ctx][AREA_SAVE][9][7] = word_t'(window & 8'hff);
        known[ctx][AREA_SAVE][9][7] = 64'hff;
      end
    endfunction

    // waits
    task cycles(int n);
      repeat (n) @(tick);
    endtask

    function int progress();
      return takes + rows_taken + rows_received;
    endfunction

    // time-outs count from the last transfer on any port
    task wait_taken(string what = "op queue");
      int start = cycle;
      int seen = progress();
      while (op_queue.size() > 0) begin
        @(tick);
        if (progress() != seen) begin
          seen = progress();
          start = cycle;
        end
        if (cycle - start > WAIT_LIMIT)
          fatal($sformatf("timeout: %s, %0d ops not taken, head %08h", what, op_queue.size(), op_queue[0]));
      end
    endtask

    task drain(string what = "drain");
      int start = cycle;
      int seen = progress();
      while (op_queue.size() > 0 || row_queue.size() > 0 || expect_data.size() > 0 || !seen_issue_ready) begin
        @(tick);
        if (progress() != seen) begin
          seen = progress();
          start = cycle;
        end
        if (cycle - start > WAIT_LIMIT)
          fatal($sformatf("timeout in %s: %0d ops, %0d operand rows and %0d results pending, issue_ready %b",
                          what, op_queue.size(), row_queue.size(), expect_data.size(), seen_issue_ready));
      end
    endtask

    task ring_cycles(int n);
      repeat (n) @(ring_tick);
    endtask

    // big numbers
    function limb_t random_limb();
      return {20'($urandom), 32'($urandom)};
    endfunction

    function num_t random_bits(int bits);
      num_t x = '0;
      for (int i = 0; i < bits; i += 32) x[i +: 32] = $urandom;
      if (bits < $bits(num_t)) x &= (num_t'(1) << bits) - num_t'(1);
      return x;
    endfunction

    function int bit_length(num_t x);
      for (int i = $bits(num_t) - 1; i >= 0; i--)
        if (x[i]) return i + 1;
      return 0;
    endfunction

    function num_t random_below(num_t limit);
      int bits = bit_length(limit);
      num_t x;
      do x = random_bits(bits); while (x >= limit);
      return x;
    endfunction

    function num_t premultiplied_modulus(int bits);
      num_t n = random_bits(bits);
      logic [63:0] n0;
      logic [63:0] inverse;
      limb_t factor;
      n[bits - 1] = 1'b1;
      n[0] = 1'b1;
      n0 = n[63:0];
      inverse = n0;
      repeat (6) inverse = inverse * (64'd2 - n0 * inverse);
      factor = limb_t'(-inverse);
      return num_t'(factor) * n;
    endfunction

    // T = (A B + Q M) / 2^(52k), with the limbs of A, B and M from index k on taken as zero
    function num_t montgomery(num_t a, num_t b, num_t m, int k);
      logic [63:0] t[0:167];
      limb_t al[0:79];
      limb_t bl[0:79];
      limb_t ml[0:79];
      logic [127:0] acc;
      logic [63:0] carry;
      limb_t q;
      num_t result = '0;

      for (int i = 0; i < 168; i++) t[i] = '0;
      for (int i = 0; i < k; i++) begin
        al[i] = a[52*i +: 52];
        bl[i] = b[52*i +: 52];
        ml[i] = m[52*i +: 52];
      end

      for (int i = 0; i < k; i++) begin
        carry = '0;
        for (int j = 0; j < k; j++) begin
          acc = 128'(t[i+j]) + 128'(al[j]) * 128'(bl[i]) + 128'(carry);
          t[i+j] = 64'(acc[51:0]);
          carry = acc[115:52];
        end
        for (int j = i + k; carry != '0; j++) begin
          acc = 128'(t[j]) + 128'(carry);
          t[j] = 64'(acc[51:0]);
          carry = acc[115:52];
        end
      end

      for (int i = 0; i < k; i++) begin
        q = t[i][51:0];
        carry = '0;
        for (int j = 0; j < k; j++) begin
          acc = 128'(t[i+j]) + 128'(q) * 128'(ml[j]) + 128'(carry);
          t[i+j] = 64'(acc[51:0]);
          carry = acc[115:52];
        end
        for (int j = i + k; carry != '0; j++) begin
          acc = 128'(t[j]) + 128'(carry);
          t[j] = 64'(acc[51:0]);
          carry = acc[115:52];
        end
        if (t[i] != '0) return '1;
      end

      for (int i = 0; i <= k; i++) result[52*i +: 52] = t[k+i][51:0];
      return result;
    endfunction

    function int passes(int k);
      return (2 * k + 7) / 8;
    endfunction

    function int modulus_bits(int k);
      if (k == 41) return 2048;
      if (k == 80) return 4096;
      return 52 * k - 54 - $urandom_range(0, 24);
    endfunction

    function mul_t solved(mul_t x);
      x.t = montgomery(x.a, x.b, x.m, x.k);
      return x;
    endfunction

    function bit sound(mul_t x);
      num_t twice = x.m << 1;
      return x.m[51:0] == '1 && (x.m << 2) < (num_t'(1) << (52 * x.k)) && x.a < twice && x.b < twice && x.t < twice;
    endfunction

    function mul_t new_mul(int ctx, int k);
      mul_t x;
      x.ctx = ctx;
      x.k = k;
      x.m = premultiplied_modulus(modulus_bits(k));
      x.a = random_below(x.m << 1);
      x.b = random_below(x.m << 1);
      return solved(x);
    endfunction

    function limb_t pattern_limb(int kind, int i);
      case (kind)
        PAT_ALT10: return 52'haaaaaaaaaaaaa;
        PAT_ALT01: return 52'h5555555555555;
        PAT_ONES: return '1;
        PAT_BIT: return limb_t'(1) << (i % 52);
        PAT_BIT_SHIFTED: return limb_t'(1) << ((i + 26) % 52);
        PAT_ONE: return 52'd1;
        PAT_TWO: return 52'd2;
        PAT_PAIRS10: return 52'hccccccccccccc;
        PAT_PAIRS01: return 52'h3333333333333;
        PAT_TOP: return 52'h8000000000001;
        default: return random_limb();
      endcase
    endfunction

    // the top limb stays below the top limb of M, so the operand stays below M
    function num_t pattern_operand(num_t m, int k, int kind);
      num_t x = '0;
      limb_t top = m[52*(k-1) +: 52];
      limb_t last = pattern_limb(kind, k - 1);
      for (int i = 0; i < k - 1; i++) x[52*i +: 52] = pattern_limb(kind, i);
      x[52*(k-1) +: 52] = top == '0 ? '0 : last % top;
      return x;
    endfunction

    // operand loading
    function row_t operand_row(num_t x, int k, int row, bit junk);
      row_t d;
      for (int s = 0; s < 8; s++) begin
        int i = 8 * row + s;
        limb_t limb = i < k ? x[52*i +: 52] : (junk ? random_limb() : '0);
        d[64*s +: 64] = {junk ? 12'($urandom) : 12'h0, limb};
      end
      return d;
    endfunction

    function void push_operands(mul_t x, bit junk = 1'b1);
      for (int r = 0; r <= (x.k - 1) / 8; r++) begin
        push_load(x.ctx, AREA_A, r, operand_row(x.a, x.k, r, junk));
        push_load(x.ctx, AREA_B, r, operand_row(x.b, x.k, r, junk));
        push_load(x.ctx, AREA_M, r, operand_row(x.m, x.k, r, junk));
      end
    endfunction

    // R rows written once `done` passes have run: row t goes out in window k + 8t + 16, the rest after the last window
    function void note_result(mul_t x, int done);
      int last_window = done >= passes(x.k) ? 1000 : 6 + 8 * done;
      for (int t = 0; 8 * t <= x.k - 1; t++)
        if (x.k + 8 * t + 16 <= last_window)
          for (int s = 0; s < 8; s++) begin
            int i = 8 * t + s;
            shadow[x.ctx][AREA_R][t][s] = i < x.k ? {12'h0, x.t[52*i +: 52]} : '0;
            known[x.ctx][AREA_R][t][s] = i < x.k ? '1 : '0;
          end
    endfunction

    // stored elements of window w by position, and whether the newest quotient comes from the row buffer
    function void window_elements(int k, int w, output int position[20], output int count, output bit newest);
      int c = (w + 1) % 8;
      int low = w - k - 6 > 0 ? w - k - 6 : 0;
      count = 0;
      newest = 1'b0;
      for (int n = 0; n < 10 && c + 8 * n <= k - 1; n++) begin
        int y = c + 8 * n;
        if (low <= y && y <= w - 7) position[count++] = 21 * c + 2 * n;
        if (low <= y && y <= w - 15) begin
          if (y == w - 15) newest = 1'b1;
          else position[count++] = 21 * c + 2 * n + 1;
        end
      end
    endfunction

    // slots of each pass of a run of passes that starts at window w with nothing pending in the lanes
    function void pass_lengths(int k, int w, output int length[20]);
      int slot = 0;
      int window_end[0:167];
      int last_end = 0;
      bit have_last = 1'b0;
      int read_first = 0;
      int read_slot[0:15];
      int position[20];
      int count;
      bit newest;

      for (int i = 0; i < 168; i++) window_end[i] = -1;
      for (int p = 0; w <= 2 * k + 6; p++) begin
        int start = slot;
        int stop = w + 7 < 2 * k + 6 ? w + 7 : 2 * k + 6;

        // reads of the first window unless the pass before fetched them
        if (p == 0) begin
          window_elements(k, w, position, count, newest);
          if (count > 0) begin
            read_first = position[0];
            for (int i = 0; i < (position[count - 1] - position[0] + 8) / 8; i++) read_slot[i] = slot++;
          end
        end

        for (; w <= stop; w++) begin
          bit copy = w - 8 >= 0 && w - 8 <= k - 1;
          int last = -1;
          int macs;
          window_elements(k, w, position, count, newest);
          macs = count + int'(newest);

          // A and B
          for (int i = 0; i < macs; i++) begin
            bit ends = i == macs - 1 && !copy;
            int earliest = 0;
            if (i < count) earliest = read_slot[(position[i] - read_first) / 8] + 2;
            if (ends && have_last && last_end + 2 > earliest) earliest = last_end + 2;
            if (slot < earliest) slot = earliest;
            if (ends) last = slot;
            slot++;
          end

          // C
          for (int r = 0; r < 10; r++)
            if (w == 8 * r + 16 && 8 * r <= k - 1) begin
              int made = window_end[(8 * r + 7 < k - 1 ? 8 * r + 7 : k - 1) + 7];
              if (made >= 0 && slot < made + 5) slot = made + 5;
              slot++;
            end
          for (int t = 0; t < 10; t++)
            if (w == k + 8 * t + 16 && 8 * t <= k - 1) begin
              int made = window_end[k + (8 * t + 7 < k - 1 ? 8 * t + 7 : k - 1) + 7];
              if (made >= 0 && slot < made + 5) slot = made + 5;
              slot++;
            end

          // D
          if (w < 2 * k + 6) begin
            int next_position[20];
            int next_count;
            bit next_newest;
            window_elements(k, w + 1, next_position, next_count, next_newest);
            if (next_count > 0) begin
              read_first = next_position[0];
              for (int i = 0; i < (next_position[next_count - 1] - next_position[0] + 8) / 8; i++)
                read_slot[i] = slot++;
            end
          end

          // E, or a null slot
          if (copy || last < 0) begin
            int earliest = have_last ? last_end + (copy ? 4 : 2) : 0;
            if (slot < earliest) slot = earliest;
            last = slot;
            slot++;
          end
          window_end[w] = last;
          last_end = last;
          have_last = 1'b1;
        end

        // result rows after the last window
        if (stop == 2 * k + 6)
          for (int t = 0; t < 10; t++)
            if (8 * t <= k - 1 && k + 8 * t + 16 > 2 * k + 6) begin
              int made = window_end[k + (8 * t + 7 < k - 1 ? 8 * t + 7 : k - 1) + 7];
              if (slot < made + 5) slot = made + 5;
              slot++;
            end
        length[p] = slot - start;
      end
    endfunction

    function void clear_take_log();
      taken_ops.delete();
      taken_cycles.delete();
      taken_waited.delete();
    endfunction

    // only passes whose length the log shows: the op after waited for issue_ready, and the pass ran back to back
    // with the one before or began a run at least five cycles after the last pass, so no rule reaches across the gap
    function void check_pass_timing(string what);
      int window = -1;
      int lanes_k = -1;
      bit complete = 1'b1;
      int saved_window[4] = '{-1, -1, -1, -1};
      int saved_k[4] = '{-1, -1, -1, -1};
      int run_start = -1;
      int run_index = 0;
      int length[20];
      int last_pass = -1;
      bit ended = 1'b1;

      for (int i = 0; i < taken_ops.size(); i++) begin
        logic [31:0] op = taken_ops[i];
        int ctx = int'(op[27:26]);
        if (!legal(op, cfg)) continue;
        case (op[31:28])
          OP_MUL: begin
            int k = int'(op[22:16]);
            bit first = op[25];
            int start = first ? 7 : lanes_k == k ? window : -1;
            bit quiet = last_pass < 0 || taken_cycles[i] - taken_cycles[last_pass + 1] >= 5;
            if (start < 0 || start > 2 * k + 6) begin
              run_start = -1;
            end else if (!first && last_pass == i - 1 && run_start >= 0) begin
              run_index++;
            end else if (first ? complete || quiet : ended && quiet) begin
              run_start = start;
              run_index = 0;
              pass_lengths(k, start, length);
            end else begin
              run_start = -1;
            end
            if (run_start >= 0 && i + 1 < taken_ops.size() && taken_waited[i + 1] &&
                taken_cycles[i + 1] - taken_cycles[i] != length[run_index])
              error($sformatf("%s: the pass from window %0d with k = %0d ran %0d cycles, the schedule has %0d slots",
                              what, start, k, taken_cycles[i + 1] - taken_cycles[i], length[run_index]));
            if (start >= 0 && start <= 2 * k + 6) begin
              window = (start + 7 < 2 * k + 6 ? start + 7 : 2 * k + 6) + 1;
              lanes_k = k;
              complete = window > 2 * k + 6;
            end
            last_pass = i;
            ended = 1'b0;
          end
          OP_SAVE: begin
            saved_window[ctx] = window;
            saved_k[ctx] = lanes_k;
            ended = 1'b1;
          end
          OP_RESTORE: begin
            window = saved_window[ctx];
            lanes_k = saved_k[ctx];
            complete = 1'b0;
            ended = 1'b1;
          end
          OP_NOP: ;
          default: ended = 1'b1;
        endcase
      end
    endfunction

    function void push_pass(mul_t x, int number);
      push_op(op_mul(x.ctx, number == 0, x.k));
      if (legal(op_mul(x.ctx, number == 0, x.k), cfg)) note_result(x, number + 1);
    endfunction

    function void push_mul(mul_t x);
      if (!sound(x)) fatal("bench arithmetic: the operands break the conditions of Arithmetic");
      for (int p = 0; p < passes(x.k); p++) push_pass(x, p);
    endfunction

    function void push_result_reads(int ctx);
      push_read_area(ctx, AREA_R);
    endfunction

    task multiply(mul_t x, bit junk = 1'b1);
      push_operands(x, junk);
      push_mul(x);
      push_result_reads(x.ctx);
    endtask

    // configuration ring
    function void ring_queue_update(logic [5:0] value);
      ring_queue.push_back({1'b0, 1'($urandom), value});
      ring_queue.push_back(RING_UPDATE);
      ring_update_mark = ring_updates;
    endfunction

    task wait_update_taken();
      int start = ring_cycle;
      while (ring_updates == ring_update_mark) begin
        @(ring_tick);
        if (ring_cycle - start > 100) fatal("timeout: the ring took no update");
      end
    endtask

    // the 10 ring_clk cycles allowed from an update at ring_in to its effect
    task wait_update_effect();
      wait_update_taken();
      while (ring_cycle < ring_update_cycle + 10) @(ring_tick);
    endtask

    task ring_send(logic [5:0] value);
      ring_queue_update(value);
      wait_update_taken();
    endtask

    task set_config(logic [5:0] value);
      drain("config");
      ring_queue_update(value);
      wait_update_effect();
      @(tick);
      cfg = value;
    endtask

    // a READ followed by a NOP: the row, if any, arrives before the NOP has long been taken
    task probe(logic [31:0] op, output bit seen);
      row_t want;
      row_t mask;
      drain("probe");
      capture_mode = 1'b1;
      captured.delete();
      push_op(op);
      push_op(op_nop());
      wait_taken("probe");
      cycles(8);
      seen = captured.size() > 0;
      if (captured.size() > 1) error($sformatf("%0d rows for one READ %08h", captured.size(), op));
      if (seen) begin
        expected_row(int'(op[27:26]), int'(op[25:22]), int'(op[19:16]), want, mask);
        compare_row(captured[0], want, mask, $sformatf("probe READ %08h", op));
      end
      captured.delete();
      capture_mode = 1'b0;
    endtask

    function logic [31:0] config_probe(int i);
      int ctx = i % 4;
      case (i / 4)
        0: return op_rows(OP_READ, ctx, AREA_R, 0);
        1: return op_rows(OP_READ, ctx, AREA_A, 0);
        default: return op_rows(OP_READ, ctx, AREA_SAVE, 0);
      endcase
    endfunction

    function logic [11:0] config_signature(logic [5:0] value);
      logic [11:0] s;
      for (int i = 0; i < 12; i++) s[i] = legal(config_probe(i), value);
      return s;
    endfunction

    task observe_config(output logic [11:0] s);
      for (int i = 0; i < 12; i++) probe(config_probe(i), s[i]);
    endtask

    task check_config(logic [5:0] value, string what);
      logic [11:0] s;
      observe_config(s);
      if (s != config_signature(value))
        error($sformatf("%s: ops legal as %03h, expected %03h for configuration %06b",
                        what, s, config_signature(value), value));
      cfg = value;
    endtask

    // either configuration, whole; cfg follows what was seen
    task check_config_either(logic [5:0] first, logic [5:0] second, string what);
      logic [11:0] s;
      observe_config(s);
      if (s == config_signature(first)) cfg = first;
      else if (s == config_signature(second)) cfg = second;
      else
        fatal($sformatf("%s: ops legal as %03h, neither %03h (%06b) nor %03h (%06b)", what, s,
                        config_signature(first), first, config_signature(second), second));
    endtask

    // resets
    function void flush_ports();
      op_queue.delete();
      row_queue.delete();
      expect_data.delete();
      expect_mask.delete();
      expect_what.delete();
      issue_valid = 1'b0;
      opnd_valid = 1'b0;
    endfunction

    // what an op cut short by a reset may have left behind
    function void forget_op(logic [31:0] op);
      int ctx = int'(op[27:26]);
      int area = int'(op[25:22]);
      int row = int'(op[19:16]);
      if (!legal(op, cfg)) return;
      case (op[31:28])
        OP_LOAD: for (int s = 0; s < 8; s++) known[ctx][area][row][s] = '0;
        OP_MUL: forget_area(ctx, AREA_R);
        OP_SAVE: forget_area(ctx, AREA_SAVE);
        default: ;
      endcase
    endfunction

    // rst_n low for low_cycles edges from just after a tick; returns with rst_n high, right after a tick
    task core_reset(int low_cycles = 4);
      rst_n = 1'b0;
      while (low_edges < 3) @(tick);
      for (int i = 0; i < taken_ops.size(); i++)
        if (taken_cycles[i] >= fall_cycle - 200) forget_op(taken_ops[i]);
      foreach (op_queue[i]) forget_op(op_queue[i]);
      flush_ports();
      while (low_edges < low_cycles) @(tick);
      rst_n = 1'b1;
      cfg = CFG_RESET;
    endtask

    // the op offered in the first cycle after the reset is taken at the fourth edge
    task offer_after_reset(logic [31:0] op);
      int rise = cycle;
      int prior = takes;
      push_op(op);
      if (op[31:28] == OP_READ && legal(op, cfg)) expect_read(int'(op[27:26]), int'(op[25:22]), int'(op[19:16]));
      drive_now();
      wait_taken("op after reset");
      if (last_take != rise + 4 || takes != prior + 1)
        error($sformatf("op offered as rst_n rose was taken %0d edges later, expected 4", last_take - rise));
    endtask

    // idle for the first edges, where the ring still works, then junk that it must ignore up to the third edge after
    task ring_reset(int low_cycles = 4);
      ring_rst_n = 1'b0;
      ring_queue.delete();
      ring_queue.push_back(RING_IDLE);
      ring_queue.push_back(RING_IDLE);
      repeat (low_cycles - 1) ring_queue.push_back(ring_junk_byte());
      while (ring_low_edges < low_cycles) @(ring_tick);
      ring_rst_n = 1'b1;
    endtask

    function logic [7:0] ring_junk_byte();
      case ($urandom_range(3))
        0: return RING_UPDATE;
        1: return 8'h83;
        default: return {1'b0, 7'($urandom)};
      endcase
    endfunction

    task power_up();
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      issue_valid = 1'b0;
      issue_op = '0;
      opnd_valid = 1'b0;
      opnd_data = '0;
      wb_ready = 1'b0;
      ring_in = RING_IDLE;
      scan_en = 1'b0;
      scan_in = '0;
      judge = 1'b0;
      wb_policy = WB_READY;
      opnd_gaps = 0;
      issue_hold = 1'b0;
      capture_mode = 1'b0;
      ring_junk = 1'b0;
      forget_all();
      cycles(12);
      while (ring_low_edges < 4) @(ring_tick);
      ring_rst_n = 1'b1;
      @(tick);
      rst_n = 1'b1;
      judge = 1'b1;
      cfg = CFG_RESET;
      cycles(4);
      while (ring_high_edges < 4) @(ring_tick);
      @(tick);
    endtask

    // smoke
    task test_smoke();
      multiply(new_mul(0, 2));
      push_read(0, AREA_A, 0);
      push_read(0, AREA_M, 0);
      drain("smoke");
    endtask

    // multiplications
    task directed(int ctx, int k, int a_kind, int b_kind);
      mul_t x = new_mul(ctx, k);
      x.a = pattern_operand(x.m, k, a_kind);
      x.b = pattern_operand(x.m, k, b_kind);
      multiply(solved(x));
    endtask

    task special(int ctx, int k, int which);
      mul_t x = new_mul(ctx, k);
      num_t top = (x.m << 1) - num_t'(1);
      case (which)
        0: begin x.a = num_t'(1); x.b = num_t'(2); end
        1: begin x.a = '0; end
        2: begin x.a = top; x.b = top; end
        3: begin x.a = top; x.b = num_t'(1); end
        default: begin x.a = x.m; x.b = x.m; end
      endcase
      multiply(solved(x));
    endtask

    task directed_set(int k, ref int ctx);
      int kinds[12][2] = '{
        '{PAT_RANDOM, PAT_ALT10}, '{PAT_RANDOM, PAT_ALT01}, '{PAT_ONES, PAT_ONES},
        '{PAT_RANDOM, PAT_BIT}, '{PAT_RANDOM, PAT_BIT_SHIFTED}, '{PAT_ONE, PAT_TWO},
        '{PAT_PAIRS10, PAT_PAIRS01}, '{PAT_ALT10, PAT_ALT10}, '{PAT_ONES, PAT_ALT10},
        '{PAT_TOP, PAT_ONES}, '{PAT_BIT, PAT_ONES}, '{PAT_ALT01, PAT_PAIRS10}};
      foreach (kinds[i]) begin
        directed(ctx, k, kinds[i][0], kinds[i][1]);
        ctx = (ctx + 1) % 4;
      end
      for (int i = 0; i < 5; i++) begin
        special(ctx, k, i);
        ctx = (ctx + 1) % 4;
      end
    endtask

    task test_mul2048();
      int ctx = 0;
      int short_k[5] = '{2, 3, 8, 9, 16};
      foreach (short_k[i]) begin
        multiply(new_mul(ctx, short_k[i]));
        directed(ctx, short_k[i], PAT_ONES, PAT_ONES);
        directed(ctx, short_k[i], PAT_RANDOM, PAT_ALT10);
        special(ctx, short_k[i], 2);
        ctx = (ctx + 1) % 4;
      end
      drain("short_k multiplications");
      directed_set(41, ctx);
      for (int i = 0; i < 3; i++) begin
        multiply(new_mul(ctx, 41));
        ctx = (ctx + 1) % 4;
      end
      drain("2048-bit multiplications");
      check_pass_timing("mul2048");
    endtask

    task test_mul4096();
      int ctx = 1;
      int other[6] = '{17, 40, 64, 72, 73, 79};
      directed(0, 80, PAT_RANDOM, PAT_BIT);
      directed(1, 80, PAT_RANDOM, PAT_ALT10);
      directed(2, 80, PAT_ONES, PAT_ONES);
      directed(3, 80, PAT_ONE, PAT_TWO);
      special(0, 80, 2);
      multiply(new_mul(1, 80));
      multiply(new_mul(2, 80));
      foreach (other[i]) begin
        multiply(new_mul(ctx, other[i]));
        ctx = (ctx + 1) % 4;
      end
      drain("4096-bit multiplications");
      check_pass_timing("mul4096");
    endtask

    // sustained 2048-bit work, passes back to back
    task test_workload();
      mul_t x[4];
      int figure = 0;
      int first = -1;
      real busy_from = $realtime;
      for (int round = 0; round < 2; round++) begin
        for (int c = 0; c < 4; c++) begin
          x[c] = new_mul(c, 41);
          push_operands(x[c]);
        end
        drain("workload operands");
        clear_take_log();
        for (int c = 0; c < 4; c++) push_mul(x[c]);
        for (int c = 0; c < 4; c++)
          for (int r = 0; r < 6; r++) push_read(c, AREA_R, r);
        drain("workload");
        check_pass_timing("workload");
        for (int c = 0; c < 4; c++) begin
          int n = taken_cycles[11 * (c + 1)] - taken_cycles[11 * c];
          for (int p = 0; p < 11; p++)
            if (taken_ops[11 * c + p] != op_mul(c, p == 0, 41)) fatal("workload: ops taken out of order");
          if (first < 0) first = n;
          if (n != first)
            error($sformatf("2048-bit multiplication %0d took %0d cycles, the first one %0d", 4 * round + c, n, first));
          if (n > figure) figure = n;
        end
      end
      $display("FIGURE mm2048_cycles %0d", figure);
      $display("FIGURE digit_bits 52");
      $display("FIGURE workload_from_ns %0.1f", busy_from);
      $display("FIGURE workload_to_ns %0.1f", $realtime);
      if (figure > 660) error($sformatf("mm2048_cycles %0d is above its limit of 660", figure));
    endtask

    // context switches at every pass boundary
    task switch_pass(mul_t x, int p);
      push_op(op_ctx(OP_RESTORE, x.ctx));
      push_pass(x, p);
      push_save(x.ctx, p + 1 < passes(x.k) ? 7 + 8 * (p + 1) : -1);
      push_read(x.ctx, AREA_SAVE, 9);
      push_result_reads(x.ctx);
    endtask

    task test_switch();
      mul_t work[3];
      mul_t again;
      int done[3] = '{0, 0, 0};
      bit active[3] = '{1'b1, 1'b1, 1'b0};
      set_config(CFG_ALL);
      for (int c = 0; c < 4; c++) push_load(c, AREA_SAVE, 9, random_row());
      work[0] = new_mul(0, 41);
      work[1] = new_mul(1, 80);
      work[2] = new_mul(2, 16);
      work[2].a = num_t'(1) << 52;
      work[2].b = num_t'(1) << 364;
      work[2] = solved(work[2]);
      for (int i = 0; i < 3; i++) push_operands(work[i]);
      drain("switch operands");

      while (active[0] || active[1] || active[2]) begin
        for (int i = 0; i < 3; i++)
          if (active[i]) begin
            switch_pass(work[i], done[i]);
            done[i]++;
            if (done[i] == passes(work[i].k)) begin
              active[i] = 1'b0;
              if (i == 0) active[2] = 1'b1;
            end
          end
        drain("switch");
      end

      // k = 23: a restore followed at once by a pass whose first slot writes a result row
      work[0] = new_mul(0, 23);
      work[1] = new_mul(1, 23);
      done = '{0, 0, 0};
      for (int i = 0; i < 2; i++) push_operands(work[i]);
      drain("switch operands");
      while (done[0] < passes(23) || done[1] < passes(23)) begin
        for (int i = 0; i < 2; i++)
          if (done[i] < passes(23)) begin
            switch_pass(work[i], done[i]);
            done[i]++;
          end
        drain("switch");
      end

      again = work[0];
      again.ctx = 3;
      multiply(again);
      drain("uninterrupted");
      check_pass_timing("switch");
    endtask

    // lane state at the start of window w of a multiplication begun by a first pass: in window W lane j
    // accumulates the products of its class in column W - j and the copy product, then resolves with the
    // chain digit from the west; digits[0:1] are the quotient row buffers, digits[2:3] the result row buffers
    function void lane_state(mul_t x, int w, output value_t acc[8], output word_t chain[8],
                             output limb_t digits[4][8], output num_t made);
      limb_t al[0:79];
      limb_t bl[0:79];
      limb_t ml[0:79];
      limb_t q[0:79];
      logic [127:0] total[8];

      for (int i = 0; i < 80; i++) begin
        al[i] = i < x.k ? x.a[52*i +: 52] : '0;
        bl[i] = i < x.k ? x.b[52*i +: 52] : '0;
        ml[i] = i < x.k ? x.m[52*i +: 52] : '0;
        q[i] = '0;
      end
      for (int j = 0; j < 8; j++) begin
        acc[j] = '0;
        chain[j] = '0;
        for (int b = 0; b < 4; b++) digits[b][j] = '0;
      end
      made = '0;

      for (int window = 7; window < w; window++) begin
        int column = window - 7;

        for (int j = 0; j < 8; j++) begin
          total[j] = 128'(acc[j]) + 128'(j == 0 ? 64'd0 : chain[j - 1]);
          for (int i = 7 - j; i < x.k; i += 8) begin
            int y = window - j - i;
            if (y >= 0 && y < x.k) begin
              total[j] += 128'(al[i]) * 128'(bl[y]);
              if (i >= 8) total[j] += 128'(ml[i]) * 128'(q[y]);
            end
          end
          if (j >= 1 && 8 - j < x.k && window - 8 >= 0 && window - 8 < x.k)
            total[j] += 128'(ml[8 - j]) * 128'(q[window - 8]);
        end

        for (int j = 0; j < 8; j++) begin
          value_t v = value_t'(total[j]);
          chain[j] = word_t'(v[51:0]);
          acc[j] = value_t'(v[115:52]);
          if (j == 7 && column < x.k) acc[j] += value_t'(v[51:0]);
        end

        if (column < x.k) begin
          q[column] = chain[7][51:0];
          digits[(column / 8) % 2][(5 * (column % 8) + 2 * (column / 8) + 1) % 8] = chain[7][51:0];
        end else begin
          int i = column - x.k;
          if (i < x.k) made[52*i +: 52] = chain[7][51:0];
          digits[2 + (i / 8) % 2][7 - i % 8] = chain[7][51:0];
        end
      end
    endfunction

    function void lane_rows(int w, value_t acc[8], word_t chain[8], limb_t digits[4][8], ref row_t rows[10]);
      for (int r = 0; r < 10; r++) rows[r] = random_row();
      for (int j = 0; j < 8; j++) begin
        int s = 7 - j;
        rows[0][64*s +: 64] = acc[j][63:0];
        rows[1][64*s +: 64] = {12'h0, acc[j][115:64]};
        rows[2][64*s +: 64] = '0;
        rows[3][64*s +: 64] = '0;
        rows[4][64*s +: 64] = chain[j];
        for (int b = 0; b < 4; b++) rows[5 + b][64*s +: 64] = {12'h0, digits[b][j]};
      end
      rows[9][64*7 +: 64] = word_t'(w);
    endfunction

    // the rest of a multiplication from a state stored here: RESTORE and passes from window w
    task resume(mul_t x, int w, bit read_between);
      value_t acc[8];
      word_t chain[8];
      limb_t digits[4][8];
      num_t made;
      row_t rows[10];
      int length[20];
      int count = (2 * x.k + 6 - w) / 8 + 1;

      lane_state(x, 2 * x.k + 7, acc, chain, digits, made);
      for (int i = 0; i < x.k; i++)
        if (made[52*i +: 52] != x.t[52*i +: 52]) fatal("bench arithmetic: the lane state model misses the product");
      lane_state(x, w, acc, chain, digits, made);
      lane_rows(w, acc, chain, digits, rows);

      push_operands(x);
      for (int r = 0; r < 10; r++) push_load(x.ctx, AREA_SAVE, r, rows[r]);
      drain("resume setup");
      clear_take_log();
      push_op(op_ctx(OP_RESTORE, x.ctx));
      if (read_between) push_read(x.ctx, AREA_SAVE, 9);
      for (int p = 0; p < count; p++) push_op(op_mul(x.ctx, 1'b0, x.k));

      // rows due in window w or later are written by these passes
      forget_area(x.ctx, AREA_R);
      for (int t = 0; 8 * t <= x.k - 1; t++)
        if (x.k + 8 * t + 16 >= w)
          for (int s = 0; s < 8; s++) begin
            int i = 8 * t + s;
            shadow[x.ctx][AREA_R][t][s] = i < x.k ? {12'h0, x.t[52*i +: 52]} : '0;
            known[x.ctx][AREA_R][t][s] = i < x.k ? '1 : '0;
          end
      push_result_reads(x.ctx);
      drain("resumed multiplication");

      pass_lengths(x.k, w, length);
      for (int p = 0; p < count; p++) begin
        int i = p + 1 + int'(read_between);
        if (!taken_waited[i + 1] || taken_cycles[i + 1] - taken_cycles[i] != length[p])
          error($sformatf("pass %0d resumed from window %0d with k = %0d ran %0d cycles, the schedule has %0d slots",
                          p, w, x.k, taken_cycles[i + 1] - taken_cycles[i], length[p]));
      end
    endtask

    // passes that end in a copy slot, then at once SAVE or NORM
    task pass_then(int ctx, int done, bit norm);
      mul_t x = new_mul(ctx, 41);
      value_t acc[8];
      word_t chain[8];
      limb_t digits[4][8];
      num_t made;
      value_t expected[8];
      row_t got[10];
      int window = 7 + 8 * done;

      push_operands(x);
      for (int p = 0; p < done; p++) push_pass(x, p);
      if (norm) push_op(op_norm());
      push_save(ctx, window);
      read_save_rows(ctx, got);

      lane_state(x, window, acc, chain, digits, made);
      for (int j = 0; j < 8; j++) begin
        expected[j] = norm ? value_t'(acc[j][51:0]) + value_t'(acc[(j + 7) % 8][115:52]) : acc[j];
        if (norm) chain[j] = '0;
      end
      for (int j = 0; j < 8; j++) begin
        int s = 7 - j;
        value_t total = {got[1][64*s +: 52], got[0][64*s +: 64]} + {got[3][64*s +: 52], got[2][64*s +: 64]};
        if (total != expected[j])
          error($sformatf("%0d passes%s, lane %0d: sum + carry %029h, expected %029h", done, norm ? " and NORM" : "",
                          j, total, expected[j]));
        if (got[4][64*s +: 64] != chain[j])
          error($sformatf("%0d passes%s, lane %0d: chain %016h, expected %016h", done, norm ? " and NORM" : "", j,
                          got[4][64*s +: 64], chain[j]));
        for (int b = 0; b < 4; b++)
          if (got[5 + b][64*s +: 64] != {12'h0, digits[b][j]})
            error($sformatf("%0d passes, lane %0d: save word %0d %016h, expected %016h", done, j, 5 + b,
                            got[5 + b][64*s +: 64], {12'h0, digits[b][j]}));
      end
      if (got[9][64*7 +: 8] != 8'(window))
        error($sformatf("%0d passes: window counter %0d, expected %0d", done, got[9][64*7 +: 8], window));
    endtask

    // NORM on lane values set through SAVE and RESTORE
    task read_save_rows(int ctx, output row_t rows[10]);
      int start = cycle;
      drain("save rows");
      capture_mode = 1'b1;
      captured.delete();
      for (int r = 0; r < 10; r++) push_op(op_rows(OP_READ, ctx, AREA_SAVE, r));
      while (captured.size() < 10) begin
        @(tick);
        if (cycle - start > WAIT_LIMIT) fatal("timeout reading the SAVE area");
      end
      for (int r = 0; r < 10; r++) rows[r] = captured[r];
      captured.delete();
      capture_mode = 1'b0;
      drain("save rows");
    endtask

    function value_t random_value();
      return {20'($urandom), 32'($urandom), 32'($urandom), 32'($urandom)};
    endfunction

    task test_norm();
      set_config(CFG_ALL);
      for (int round = 0; round < 8; round++) begin
        int ctx = round % 4;
        int other = (round + 1) % 4;
        int norms = round == 0 ? 0 : (round == 4 || round == 7) ? 2 : 1;
        value_t sum[8];
        value_t carry[8];
        value_t v[8];
        value_t expected[8];
        row_t rows[10];
        row_t got[10];
        logic [7:0] window = 8'($urandom_range(7, 166));

        for (int j = 0; j < 8; j++) begin
          sum[j] = random_value();
          carry[j] = random_value();
          case (round)
            2: begin sum[j] = random_value(); carry[j] = (value_t'(1) << 100) + 116'd7 - sum[j]; end
            3: begin sum[j] = '1 - value_t'($urandom_range(0, 3)); carry[j] = value_t'($urandom_range(0, 9)); end
            4: if (j != 7) begin sum[j] = value_t'(random_limb()); carry[j] = '0; end
            5: begin sum[j] = '0; carry[j] = '0; end
            6: begin sum[j] = value_t'(random_limb()) >> 1; carry[j] = value_t'(random_limb()) >> 1; end
            7: if (j == 0) begin sum[j] = '1; carry[j] = '0; end
            default: ;
          endcase
          v[j] = sum[j] + carry[j];
        end

        for (int r = 0; r < 10; r++) rows[r] = random_row();
        for (int j = 0; j < 8; j++) begin
          int s = 7 - j;
          rows[0][64*s +: 64] = sum[j][63:0];
          rows[1][64*s +: 64] = {12'h0, sum[j][115:64]};
          rows[2][64*s +: 64] = carry[j][63:0];
          rows[3][64*s +: 64] = {12'h0, carry[j][115:64]};
          for (int r = 5; r < 9; r++) rows[r][64*s+52 +: 12] = 12'h0;
        end
        rows[9][64*7 +: 64] = {56'h0, window};

        for (int r = 0; r < 10; r++) begin
          push_load(ctx, AREA_SAVE, r, rows[r]);
          push_load(other, AREA_SAVE, r, random_row());
        end
        push_op(op_ctx(OP_RESTORE, ctx));
        repeat (norms) push_op(op_norm());
        push_save(other, window);
        push_read_area(ctx, AREA_SAVE);
        read_save_rows(other, got);

        for (int j = 0; j < 8; j++) expected[j] = v[j];
        for (int n = 0; n < norms; n++) begin
          value_t previous[8];
          previous = expected;
          for (int i = 0; i < 8; i++)
            expected[i] = value_t'(previous[i][51:0]) + value_t'(previous[(i + 7) % 8][115:52]);
        end

        for (int j = 0; j < 8; j++) begin
          int s = 7 - j;
          value_t got_sum = {got[1][64*s +: 52], got[0][64*s +: 64]};
          value_t got_carry = {got[3][64*s +: 52], got[2][64*s +: 64]};
          value_t total = got_sum + got_carry;
          if (norms == 0) begin
            if (got_sum != sum[j] || got_carry != carry[j])
              error($sformatf("round %0d lane %0d: RESTORE then SAVE gave sum %029h carry %029h, expected %029h %029h",
                              round, j, got_sum, got_carry, sum[j], carry[j]));
            if (got[4][64*s +: 64] != rows[4][64*s +: 64])
              error($sformatf("round %0d lane %0d: chain %016h came back as %016h", round, j,
                              rows[4][64*s +: 64], got[4][64*s +: 64]));
          end else begin
            if (total != expected[j])
              error($sformatf("round %0d lane %0d: after %0d NORM sum + carry is %029h, expected %029h (v %029h)",
                              round, j, norms, total, expected[j], v[j]));
            if (got[4][64*s +: 64] != '0)
              error($sformatf("round %0d lane %0d: chain %016h after NORM, expected 0", round, j, got[4][64*s +: 64]));
          end
          for (int r = 5; r < 9; r++)
            if (got[r][64*s +: 52] != rows[r][64*s +: 52])
              error($sformatf("round %0d lane %0d: save word %0d came back as %013h, expected %013h", round, j, r,
                              got[r][64*s +: 52], rows[r][64*s +: 52]));
        end
        if (got[9][64*7 +: 8] != window)
          error($sformatf("round %0d: window counter came back as %0d, expected %0d", round, got[9][64*7 +: 8], window));
        for (int s = 0; s < 7; s++)
          if (got[9][64*s +: 64] != shadow[other][AREA_SAVE][9][s])
            error($sformatf("round %0d: save word 9 of lane %0d changed to %016h, expected %016h", round, 7 - s,
                            got[9][64*s +: 64], shadow[other][AREA_SAVE][9][s]));
      end

      // the lane pipeline drained by the op after a pass
      for (int i = 0; i < 4; i++) pass_then(i, i < 2 ? 1 : 3, i % 2 == 1);

      // passes from a restored window: before window 7, after window 7, the last window with a result row due
      resume(new_mul(1, 41), 6, 1'b0);
      resume(new_mul(2, 41), 8, 1'b0);
      resume(new_mul(3, 18), 42, 1'b1);
      resume(new_mul(0, 18), 42, 1'b0);
    endtask

    // ports: back-pressure, every area and row, operand timing
    task wait_rows_taken(int count, string what);
      int start = cycle;
      while (rows_taken < count) begin
        @(tick);
        if (cycle - start > WAIT_LIMIT) fatal($sformatf("timeout: %s", what));
      end
    endtask

    // cycles with opnd_ready at 0 after the edge at which a LOAD meets its row
    task operand_gap(int ctx, int area, int row, bit row_first, output int gap);
      row_t data = random_row();
      int start;
      drain("operand gap");
      if (row_first) begin
        row_queue.push_back(data);
        drive_now();
        wait_rows_taken(rows_taken + 1, "operand row");
        cycles(3);
        if (seen_opnd_ready) error("opnd_ready is 1 while a row waits for its LOAD");
        push_load(ctx, area, row, data, 1'b0);
        drive_now();
        wait_taken("LOAD");
      end else begin
        push_load(ctx, area, row, data, 1'b0);
        drive_now();
        wait_taken("LOAD");
        cycles(3);
        if (!seen_opnd_ready) error("opnd_ready is 0 with the operand register empty");
        row_queue.push_back(data);
        drive_now();
        wait_rows_taken(rows_taken + 1, "operand row");
      end
      start = cycle;
      gap = 0;
      while (!seen_opnd_ready) begin
        gap++;
        @(tick);
        if (cycle - start > 100) fatal("timeout: opnd_ready stays 0 after a LOAD");
      end
      push_read(ctx, area, row);
    endtask

    task test_ports();
      int areas_in[4] = '{AREA_A, AREA_B, AREA_M, AREA_SAVE};
      int areas_out[4] = '{AREA_A, AREA_M, AREA_SAVE, AREA_R};
      int others[5][2] = '{'{AREA_B, 3}, '{AREA_M, 5}, '{AREA_SAVE, 2}, '{AREA_A, 9}, '{AREA_M, 1}};
      row_t late[$];
      mul_t x;
      int gap_a;
      int gap;
      set_config(CFG_ALL);

      // every legal area and row, write-back ready at random
      wb_policy = WB_RANDOM;
      opnd_gaps = 2;
      for (int c = 0; c < 4; c++)
        foreach (areas_in[a])
          for (int r = 0; r < 10; r++) push_load(c, areas_in[a], r, random_row());
      for (int c = 0; c < 4; c++)
        foreach (areas_out[a])
          for (int r = 0; r < 10; r++) push_read(c, areas_out[a], r);
      drain("every area");

      // rows offered in every cycle ahead of their LOADs
      opnd_gaps = 0;
      wb_policy = WB_READY;
      issue_hold = 1'b1;
      for (int i = 0; i < 24; i++) push_load(i % 4, areas_in[i % 3], (i * 7) % 10, random_row());
      cycles(20);
      if (rows_taken == 0 || seen_opnd_ready) error("the operand register did not take a row ahead of its LOAD");
      issue_hold = 1'b0;
      drive_now();
      for (int i = 0; i < 24; i++)
        if (areas_in[i % 3] != AREA_B) push_read(i % 4, areas_in[i % 3], (i * 7) % 10);
      drain("early rows");

      // LOADs ahead of their rows
      for (int i = 0; i < 16; i++) begin
        row_t data = random_row();
        late.push_back(data);
        push_load((i + 1) % 4, areas_in[i % 4], (i * 3) % 10, data, 1'b0);
      end
      cycles(30);
      if (op_queue.size() < 15) error("LOADs went ahead without their operand rows");
      while (late.size() > 0) begin
        cycles($urandom_range(0, 4));
        row_queue.push_back(late.pop_front());
        drive_now();
      end
      for (int i = 0; i < 16; i++)
        if (areas_in[i % 4] != AREA_B) push_read((i + 1) % 4, areas_in[i % 4], (i * 3) % 10);
      drain("late rows");

      // write-back held low: one row in flight, the sequencer stops at the next READ
      wb_policy = WB_STALL;
      for (int i = 0; i < 6; i++) push_read(2, AREA_A, i);
      cycles(60);
      if (!seen_wb_valid) error("no row offered while wb_ready is held low");
      if (op_queue.size() < 4) error($sformatf("%0d READs taken while the write-back row waits", 6 - op_queue.size()));
      wb_policy = WB_READY;
      drain("write-back held low");
      for (int round = 0; round < 12; round++) begin
        for (int i = 0; i < 4; i++) push_read(round % 4, areas_out[i], (round + i) % 10);
        wb_policy = round % 3 == 0 ? WB_STALL : WB_RANDOM;
        cycles($urandom_range(5, 30));
      end
      wb_policy = WB_READY;
      drain("write-back stalls");

      // the extra memory cycle of M row 0
      for (int mode = 0; mode < 2; mode++) begin
        operand_gap(0, AREA_A, 0, mode, gap_a);
        operand_gap(0, AREA_M, 0, mode, gap);
        if (gap != gap_a + 1)
          error($sformatf("opnd_ready 0 for %0d cycles for M row 0, %0d for A row 0, expected one more", gap, gap_a));
        foreach (others[i]) begin
          operand_gap(1, others[i][0], others[i][1], mode, gap);
          if (gap != gap_a)
            error($sformatf("opnd_ready 0 for %0d cycles for %s row %0d, %0d for A row 0", gap,
                            area_name(others[i][0]), others[i][1], gap_a));
        end
      end
      drain("operand timing");

      // LOAD of M row 0 followed at once by a multiplication
      for (int i = 0; i < 2; i++) begin
        x = new_mul(1 + i, i == 0 ? 9 : 41);
        for (int r = 0; r <= (x.k - 1) / 8; r++) begin
          push_load(x.ctx, AREA_A, r, operand_row(x.a, x.k, r, 1'b1));
          push_load(x.ctx, AREA_B, r, operand_row(x.b, x.k, r, 1'b1));
          if (r > 0) push_load(x.ctx, AREA_M, r, operand_row(x.m, x.k, r, 1'b1));
        end
        drain("operands");
        push_load(x.ctx, AREA_M, 0, operand_row(x.m, x.k, 0, 1'b1));
        push_mul(x);
        push_result_reads(x.ctx);
        drain("M row 0 then MUL");
      end

      // other traffic between the passes, write-back at random
      wb_policy = WB_RANDOM;
      opnd_gaps = 3;
      x = new_mul(0, 41);
      push_operands(x);
      for (int p = 0; p < passes(x.k); p++) begin
        push_pass(x, p);
        push_read(2, AREA_A, p % 10);
        push_load(3, AREA_M, p % 10, random_row());
        push_read(3, AREA_M, p % 10);
        if (p % 3 == 0) push_read(0, AREA_R, p % 6);
      end
      push_result_reads(0);
      drain("traffic between passes");
      check_pass_timing("ports");
      wb_policy = WB_READY;
      opnd_gaps = 0;
    endtask

    // illegal ops
    function void illegal_ops(ref logic [31:0] list[$], input int busy_ctx, input int busy_k);
      logic [31:0] all[$];
      for (int opcode = 7; opcode < 16; opcode++) begin
        all.push_back({4'(opcode), 28'h0});
        all.push_back({4'(opcode), 28'($urandom)});
        all.push_back({4'(opcode), 2'(busy_ctx), 1'b0, 2'b00, 7'(busy_k), 16'h0});
        all.push_back({4'(opcode), 2'(busy_ctx), 4'(AREA_A), 2'b00, 4'd0, 16'h0});
      end
      for (int b = 0; b < 28; b++) begin
        all.push_back(op_nop() | (32'd1 << b));
        all.push_back(op_norm() | (32'd1 << b));
      end
      for (int c = 0; c < 4; c++) begin
        for (int area = 0; area < 16; area++) begin
          all.push_back(op_rows(OP_LOAD, c, area, 1));
          all.push_back(op_rows(OP_READ, c, area, 1));
        end
        for (int row = 10; row < 16; row++) begin
          all.push_back(op_rows(OP_LOAD, c, AREA_A, row));
          all.push_back(op_rows(OP_READ, c, AREA_R, row));
          all.push_back(op_rows(OP_LOAD, c, AREA_M, row));
        end
        for (int b = 0; b < 22; b++)
          if (b < 16 || b == 20 || b == 21) begin
            all.push_back(op_rows(OP_LOAD, c, AREA_B, 2) | (32'd1 << b));
            all.push_back(op_rows(OP_READ, c, AREA_R, 2) | (32'd1 << b));
            all.push_back(op_rows(OP_LOAD, c, AREA_SAVE, 2) | (32'd1 << b));
          end
        for (int k = 0; k < 128; k++)
          if (k < 2 || k > 80) begin
            all.push_back(op_mul(c, 1'b0, k));
            if (k % 5 == 0 || k < 2 || k == 81 || k == 127) all.push_back(op_mul(c, 1'b1, k));
          end
        for (int b = 0; b < 25; b++)
          if (b < 16 || b == 23 || b == 24) begin
            all.push_back(op_mul(c, 1'b0, busy_k) | (32'd1 << b));
            all.push_back(op_mul(c, 1'b1, busy_k) | (32'd1 << b));
          end
        for (int b = 0; b < 26; b++) begin
          all.push_back(op_ctx(OP_SAVE, c) | (32'd1 << b));
          all.push_back(op_ctx(OP_RESTORE, c) | (32'd1 << b));
        end
        all.push_back(op_mul(c, 1'b0, busy_k));
        all.push_back(op_mul(c, 1'b1, busy_k));
        all.push_back(op_ctx(OP_SAVE, c));
        all.push_back(op_ctx(OP_RESTORE, c));
        for (int area = 0; area < 5; area++) begin
          all.push_back(op_rows(OP_LOAD, c, area, 4));
          all.push_back(op_rows(OP_READ, c, area, 4));
        end
      end
      list.delete();
      foreach (all[i])
        if (!legal(all[i], cfg)) list.push_back(all[i]);
    endfunction

    // a burst of illegal ops; with a row held, it must stay in the operand register for the LOAD after
    task illegal_burst(int busy_ctx, int busy_k, int count, bit hold_row);
      logic [31:0] list[$];
      row_t data = random_row();
      int start = cycle;
      int first;
      int prior_errors;
      illegal_ops(list, busy_ctx, busy_k);
      list.shuffle();
      if (count > 0) while (list.size() > count) void'(list.pop_back());
      drain("before illegal ops");
      if (hold_row) begin
        row_queue.push_back(data);
        drive_now();
        wait_rows_taken(rows_taken + 1, "held operand row");
      end
      foreach (list[i]) push_op(list[i]);
      first = taken_ops.size();
      start = cycle;
      while (op_queue.size() > 0) begin
        int prior = takes;
        @(tick);
        if (hold_row && seen_opnd_ready) begin
          error($sformatf("opnd_ready rose during illegal ops, near %08h", taken_ops[$]));
          hold_row = 1'b0;
        end
        if (takes != prior) start = cycle;
        if (cycle - start > 100) fatal($sformatf("timeout: illegal op %08h not taken", op_queue[0]));
      end

      // one edge each; only the first late take of a burst is reported
      prior_errors = errors;
      for (int i = first; i + 1 < taken_ops.size() && errors == prior_errors; i++)
        check_next_take(i, "illegal ops in a burst");
      cycles(4);
      if (hold_row) begin
        if (seen_opnd_ready) error("the held operand row was consumed by an illegal op");
        for (int c = 3; c >= 0; c--)
          if (c != busy_ctx && cfg[c]) begin
            push_load(c, AREA_A, $urandom_range(5, 9), data, 1'b0);
            break;
          end
      end
    endtask

    // NOP, dropped ops and passes after the last take one cycle each
    function void check_next_take(int i, string what);
      if (i + 1 >= taken_ops.size())
        error($sformatf("%s: no op taken after %08h", what, taken_ops[i]));
      else if (taken_cycles[i + 1] != taken_cycles[i] + 1)
        error($sformatf("%s: %08h taken %0d edges after %08h, expected 1", what, taken_ops[i + 1],
                        taken_cycles[i + 1] - taken_cycles[i], taken_ops[i]));
    endfunction

    function void check_taken(logic [31:0] offered[$], string what);
      foreach (offered[i])
        if (i >= taken_ops.size() || taken_ops[i] != offered[i])
          fatal($sformatf("%s: ops taken out of order, expected %08h as op %0d", what, offered[i], i));
    endfunction

    // the op before may stand in for one idle slot of the pass; a broken run would read its first window again
    function void check_pass_behind(int i, int length, string what);
      int ran = taken_cycles[i + 1] - taken_cycles[i];
      if (ran != length && ran != length - 1)
        error($sformatf("%s: the pass ran %0d cycles, expected %0d or one less", what, ran, length));
    endfunction

    task one_cycle_ops();
      mul_t x = new_mul(0, 9);
      logic [31:0] extra = op_mul(0, 1'b0, 9);
      logic [31:0] run[$];
      logic [31:0] outside[$];
      logic [31:0] after_reset[$];
      int length[20];
      int rise;

      // NOP and illegal op between the passes of k = 9, then passes after the last
      push_operands(x);
      drain("operands for k = 9");
      clear_take_log();
      run = '{op_mul(0, 1'b1, 9), op_nop(), extra, 32'hf000_0000, extra, extra, extra};
      foreach (run[i]) push_op(run[i]);
      note_result(x, passes(x.k));
      push_result_reads(0);
      drain("passes with a NOP and an illegal op between them");
      check_taken(run, "passes with a NOP and an illegal op between them");
      check_next_take(1, "NOP between passes");
      check_next_take(3, "illegal op between passes");
      check_next_take(5, "pass after the last, behind the last pass");
      check_next_take(6, "pass after the last, behind the last pass");
      pass_lengths(x.k, 7, length);
      check_pass_behind(2, length[1], "pass behind a NOP");
      check_pass_behind(4, length[2], "pass behind an illegal op");
      check_pass_timing("passes with a NOP and an illegal op between them");

      // passes after the last outside a run
      cycles(12);
      clear_take_log();
      outside = '{extra, op_nop(), extra, op_mul(0, 1'b1, 81)};
      foreach (outside[i]) push_op(outside[i]);
      push_read(0, AREA_R, 1);
      drain("passes after the last, outside a run");
      check_taken(outside, "passes after the last, outside a run");
      foreach (outside[i]) check_next_take(i, "outside a run");

      // right after rst_n, with SAVE access off again
      core_reset();
      rise = cycle;
      clear_take_log();
      after_reset = '{op_nop(), op_rows(OP_LOAD, 0, AREA_SAVE, 0)};
      foreach (after_reset[i]) push_op(after_reset[i]);
      push_read(0, AREA_A, 1);
      drive_now();
      drain("NOP and illegal op after rst_n");
      check_taken(after_reset, "NOP and illegal op after rst_n");
      if (taken_cycles[0] != rise + 4)
        error($sformatf("NOP offered as rst_n rose was taken %0d edges later, expected 4", taken_cycles[0] - rise));
      foreach (after_reset[i]) check_next_take(i, "after rst_n");
      clear_take_log();
    endtask

    task test_illegal();
      mul_t x;
      mul_t y;
      mul_t spare[2];
      int areas_in[4] = '{AREA_A, AREA_B, AREA_M, AREA_SAVE};
      one_cycle_ops();

      set_config(CFG_ALL);
      for (int c = 0; c < 4; c++)
        foreach (areas_in[a])
          for (int r = 0; r < 10; r++) push_load(c, areas_in[a], r, random_row());
      spare[0] = new_mul(1, 24);
      spare[1] = new_mul(3, 33);
      push_operands(spare[0]);
      push_operands(spare[1]);
      drain("illegal setup");

      // reset configuration: no SAVE access; a pass run by an illegal op would write R rows early
      set_config(CFG_RESET);
      multiply(new_mul(0, 41));
      x = new_mul(0, 41);
      push_operands(x);
      for (int p = 0; p < passes(x.k); p++) begin
        push_pass(x, p);
        push_result_reads(0);
        illegal_burst(0, 41, p == 0 ? 0 : 24, p % 2 == 0);
      end
      push_result_reads(0);
      drain("illegal ops between passes");
      check_pass_timing("illegal");
      clear_take_log();

      // contexts 1 and 3 off, SAVE access on, no operand reads
      set_config(6'b01_0101);
      y = new_mul(2, 16);
      push_operands(y);
      for (int p = 0; p < passes(y.k); p++) begin
        if (p > 0) push_op(op_ctx(OP_RESTORE, 2));
        push_pass(y, p);
        push_save(2, p + 1 < passes(y.k) ? 7 + 8 * (p + 1) : -1);
        push_read(2, AREA_SAVE, 9);
        illegal_burst(2, 16, p == 1 ? 0 : 24, p % 2 == 1);
      end
      push_result_reads(2);
      drain("illegal ops, second configuration");
      check_pass_timing("illegal");
      clear_take_log();

      // nothing changed
      set_config(CFG_ALL);
      for (int c = 0; c < 4; c++) begin
        push_read_area(c, AREA_A);
        push_read_area(c, AREA_M);
        push_read_area(c, AREA_SAVE);
        push_read_area(c, AREA_R);
      end
      push_mul(spare[0]);
      push_result_reads(1);
      push_mul(spare[1]);
      push_result_reads(3);
      drain("after illegal ops");
    endtask

    // core reset alone
    task reset_in_pass(int ctx, int k, int delay);
      mul_t x = new_mul(ctx, k);
      push_operands(x);
      drain("operands");
      for (int p = 0; p < passes(k); p++) push_op(op_mul(ctx, p == 0, k));
      cycles(delay);
      core_reset();
      forget_area(ctx, AREA_R);
      offer_after_reset(op_rows(OP_READ, ctx, AREA_A, 0));
      push_read_area(ctx, AREA_M);
      for (int c = 0; c < 4; c++) push_read_area(c, AREA_A);
      multiply(x);
      drain("multiplication after a reset");
    endtask

    task test_reset_core();
      logic [5:0] update = 6'b01_1010;
      set_config(CFG_ALL);
      for (int c = 0; c < 4; c++)
        for (int r = 0; r < 10; r++) begin
          push_load(c, AREA_A, r, random_row());
          push_load(c, AREA_M, r, random_row());
          push_load(c, AREA_SAVE, r, random_row());
        end
      drain("reset setup");

      // during a pass
      reset_in_pass(0, 41, $urandom_range(20, 120));
      reset_in_pass(1, 41, $urandom_range(200, 600));
      reset_in_pass(2, 80, $urandom_range(300, 1800));

      // every few cycles across a 2048-bit multiplication
      begin
        mul_t x = new_mul(3, 41);
        push_operands(x);
        drain("operands");
        for (int d = 0; d < 660; d += 7) begin
          for (int p = 0; p < passes(41); p++) push_op(op_mul(3, p == 0, 41));
          cycles(d);
          core_reset();
          offer_after_reset(op_nop());
        end
        forget_area(3, AREA_R);
        multiply(x);
        drain("multiplication after resets");
      end

      // during a LOAD with its row in flight
      for (int d = 0; d < 6; d++)
        for (int i = 0; i < 2; i++) begin
          int ctx = (d + i) % 4;
          int area = i == 0 ? AREA_M : AREA_A;
          int row = i == 0 ? 0 : 3;
          int prior = rows_taken;
          drain("load before reset");
          push_load(ctx, area, row, random_row());
          push_load(ctx, AREA_A, 7, random_row());
          while (rows_taken == prior) @(tick);
          cycles(d);
          core_reset();
          offer_after_reset(op_rows(OP_READ, (ctx + 1) % 4, AREA_A, 5));
          push_read_area(ctx, AREA_A);
          push_read_area(ctx, AREA_M);
          push_load(ctx, area, row, random_row());
          push_read(ctx, area, row);
          drain("after a reset during a LOAD");
        end

      // during a READ with wb_valid high
      for (int i = 0; i < 6; i++) begin
        int start = cycle;
        drain("read before reset");
        wb_policy = WB_STALL;
        push_read(i % 4, AREA_A, i);
        push_read(i % 4, AREA_M, i);
        push_read(i % 4, AREA_R, i);
        while (!seen_wb_valid) begin
          @(tick);
          if (cycle - start > 100) fatal("timeout: no row offered for a READ");
        end
        cycles(i % 3);
        wb_policy = i < 3 ? WB_READY : WB_RANDOM;
        core_reset();
        wb_policy = WB_READY;
        offer_after_reset(op_rows(OP_READ, (i + 2) % 4, AREA_M, 9 - i));
        drain("after a reset during a READ");
      end

      // rst_n in each clk cycle of a configuration transfer
      for (int d = 0; d < 32; d += 2) begin
        ring_queue_update(update);
        @(ring_update_driven);
        @(tick);
        cycles(d);
        core_reset();
        offer_after_reset(op_nop());
        wait_update_effect();
        check_config_either(CFG_RESET, update, $sformatf("rst_n %0d cycles into a transfer", d));
        set_config(6'b11_0110);
        check_config(6'b11_0110, "update after rst_n");
        set_config(CFG_RESET);
      end
    endtask

    // ring reset alone
    task test_reset_ring();
      logic [5:0] choices[2] = '{6'b01_1011, 6'b10_0111};
      set_config(CFG_ALL);
      for (int c = 0; c < 4; c++) push_load(c, AREA_SAVE, 0, random_row());
      drain("ring reset setup");
      for (int d = 0; d < 8; d++) begin
        logic [5:0] old = cfg;
        logic [5:0] update = choices[d % 2];
        mul_t x = new_mul(0, 41);
        push_operands(x);
        push_mul(x);
        cycles($urandom_range(50, 150));
        ring_queue.push_back({1'b0, 1'($urandom), update});
        ring_queue.push_back(RING_UPDATE);
        @(ring_update_driven);
        ring_cycles(d);
        ring_reset();
        ring_queue.push_back(8'h85);
        ring_queue.push_back(8'($urandom_range(0, 127)));
        ring_queue.push_back(8'($urandom_range(0, 127)));
        drain("multiplication across a ring reset");
        push_result_reads(0);
        drain("result after a ring reset");
        ring_cycles(12);
        check_config_either(old, update, $sformatf("ring_rst_n %0d ring cycles after an update", d));
        set_config(choices[(d + 1) % 2]);
        check_config(choices[(d + 1) % 2], "update after ring_rst_n");
        set_config(CFG_ALL);
      end

      // the ring side resets alone: the clk side keeps its configuration
      set_config(6'b10_0110);
      ring_cycles(3);
      ring_reset(5);
      ring_cycles(8);
      check_config(6'b10_0110, "configuration after ring_rst_n alone");
    endtask

    // configuration updates against running ops
    task test_config();
      logic [5:0] during = 6'b01_1011;
      logic [5:0] first_update = 6'b11_0101;
      logic [5:0] second_update = 6'b00_1110;
      mul_t x;
      mul_t y;
      int prior;
      int start;

      set_config(CFG_ALL);
      for (int c = 0; c < 4; c++) push_load(c, AREA_SAVE, 0, random_row());
      drain("config setup");

      // an update while the passes of a 4096-bit multiplication run back to back
      x = new_mul(0, 80);
      push_operands(x);
      drain("operands");
      prior = takes;
      for (int p = 0; p < 10; p++) push_pass(x, p);
      cfg = during;
      for (int i = 0; i < 12; i++) push_read(i % 4, i / 4 == 0 ? AREA_R : i / 4 == 1 ? AREA_A : AREA_SAVE, 0);
      for (int p = 10; p < passes(x.k); p++) begin
        push_pass(x, p);
        if (p % 4 == 0) push_read(p % 3 == 0 ? 3 : 1, AREA_SAVE, 0);
      end
      push_result_reads(0);
      while (takes == prior) @(tick);
      ring_send(during);
      drain("update during a multiplication");
      check_config(during, "update during a multiplication");

      // the multiplying context switched off and on again between its passes
      set_config(CFG_ALL);
      y = new_mul(1, 41);
      push_operands(y);
      drain("operands");
      prior = takes;
      for (int p = 0; p < passes(y.k); p++) push_op(op_mul(1, p == 0, 41));
      while (takes < prior + 3) @(tick);
      ring_send(6'b11_1101);
      drain("passes of a context switched off");
      while (ring_cycle < ring_update_cycle + 10) @(ring_tick);
      cfg = 6'b11_1101;
      set_config(CFG_ALL);
      for (int p = 0; p < passes(y.k); p++) push_op(op_mul(1, 1'b0, 41));
      note_result(y, passes(y.k));
      push_result_reads(1);
      drain("passes after the context came back");

      // two updates back to back: the second waits for the first handshake
      ring_queue.push_back({1'b0, 1'($urandom), first_update});
      ring_queue.push_back(RING_UPDATE);
      ring_queue.push_back({1'b0, 1'($urandom), second_update});
      ring_queue.push_back(RING_UPDATE);
      ring_cycles(16);
      check_config(second_update, "two updates back to back");

      // updates held while a READ waits for the write-back port
      set_config(CFG_ALL);
      wb_policy = WB_STALL;
      push_read(2, AREA_R, 1);
      push_read(2, AREA_R, 2);
      push_read(0, AREA_R, 3);
      start = cycle;
      while (!seen_wb_valid) begin
        @(tick);
        if (cycle - start > 100) fatal("timeout: no row offered for a READ");
      end
      ring_send(first_update);
      ring_cycles(2);
      ring_send(second_update);
      ring_cycles(12);
      wb_policy = WB_READY;
      drain("reads under held updates");
      ring_cycles(20);
      check_config(second_update, "updates held behind a READ");

      // other commands pass the ring and change nothing
      for (int i = 0; i < 40; i++)
        ring_queue.push_back(i % 3 == 0 ? RING_IDLE : 8'($urandom_range(8'h82, 8'hff)));
      ring_cycles(44);
      check_config(second_update, "other ring commands");

      // both resets together in mid-traffic, with an update in flight
      set_config(CFG_ALL);
      for (int i = 0; i < 2; i++) begin
        x = new_mul(3, 41);
        push_operands(x);
        push_mul(x);
        cycles($urandom_range(100, 400));
        if (i == 1) begin
          ring_queue.push_back({1'b0, 1'($urandom), first_update});
          ring_queue.push_back(RING_UPDATE);
          @(ring_update_driven);
        end
        @(tick);
        fork
          ring_reset(4);
        join_none
        core_reset(6);
        offer_after_reset(op_nop());
        while (!ring_rst_n) @(ring_tick);
        ring_cycles(14);
        if (i == 0) check_config(CFG_RESET, "both resets together");
        else check_config_either(CFG_RESET, first_update, "both resets together with an update in flight");
        forget_area(3, AREA_R);
        set_config(CFG_ALL);
        multiply(x);
        drain("multiplication after both resets");
      end
    endtask

    // random traffic
    task test_random();
      mul_t x;
      for (int iteration = 0; iteration < 40; iteration++) begin
        int ctx = $urandom_range(0, 3);
        int k = $urandom_range(0, 2) == 0 ? $urandom_range(17, 80) : $urandom_range(2, 16);
        int choice = $urandom_range(0, 9);
        wb_policy = $urandom_range(0, 2) == 0 ? WB_RANDOM : WB_READY;
        opnd_gaps = $urandom_range(0, 3);
        if (choice == 0) begin
          logic [5:0] value = 6'($urandom) | 6'b00_0001;
          drain("random");
          check_pass_timing("random");
          clear_take_log();
          set_config(value);
        end else if (choice == 1) begin
          logic [31:0] list[$];
          illegal_ops(list, ctx, k);
          list.shuffle();
          for (int i = 0; i < 20; i++) push_op(list[i]);
        end else if (choice == 2) begin
          for (int i = 0; i < 12; i++) begin
            int area = $urandom_range(0, 4);
            int row = $urandom_range(0, 9);
            if (area == AREA_R || area == AREA_B) push_read(ctx, area, row);
            else begin
              push_load(ctx, area, row, random_row());
              push_read(ctx, area, row);
            end
          end
        end else begin
          if (!cfg[ctx]) begin
            for (int c = 0; c < 4; c++) if (cfg[c]) ctx = c;
            if (!cfg[ctx]) continue;
          end
          x = new_mul(ctx, k);
          push_operands(x);
          if ($urandom_range(0, 3) == 0) begin
            int stop = $urandom_range(0, passes(k) - 1);
            for (int p = 0; p <= stop; p++) push_op(op_mul(ctx, p == 0, k));
            forget_area(ctx, AREA_R);
          end
          for (int p = 0; p < passes(k); p++) begin
            push_pass(x, p);
            case ($urandom_range(0, 5))
              0: begin
                push_save(ctx);
                push_op(op_ctx(OP_RESTORE, ctx));
              end
              1: push_read(ctx, AREA_R, $urandom_range(0, 9));
              2: push_read((ctx + 1) % 4, AREA_M, $urandom_range(0, 9));
              3: push_op({4'($urandom_range(7, 15)), 28'($urandom)});
              default: ;
            endcase
          end
          if ($urandom_range(0, 2) == 0) push_op(op_mul(ctx, 1'b0, k));
          push_result_reads(ctx);
          if ($urandom_range(0, 3) == 0) push_op(op_norm());
        end
        if ($urandom_range(0, 1) == 0) drain("random");
      end
      wb_policy = WB_READY;
      drain("random");
      check_pass_timing("random");
    endtask

    task run_test();
      case (test)
        "smoke": test_smoke();
        "mul2048": test_mul2048();
        "mul4096": test_mul4096();
        "workload": test_workload();
        "switch": test_switch();
        "norm": test_norm();
        "ports": test_ports();
        "illegal": test_illegal();
        "reset_core": test_reset_core();
        "reset_ring": test_reset_ring();
        "config": test_config();
        "random": test_random();
        default: fatal($sformatf("unknown test %s", test));
      endcase
    endtask

  endclass

  // clocks and drivers
  vmm_bench bench = new;

  initial clk = 1'b0;
  initial ring_clk = 1'b0;

  always @(posedge clk) rst_at_edge = rst_n;

  always @(negedge clk) begin
    port_issue_valid = issue_valid;
    port_issue_op = issue_op;
    port_opnd_valid = opnd_valid;
    port_opnd_data = opnd_data;
    port_wb_ready = wb_ready;
  end


  always @(posedge clk) begin
    #(skew_ns);
    bench.step();
    port_issue_valid = issue_valid;
    port_issue_op = issue_op;
    port_opnd_valid = opnd_valid;
    port_opnd_data = opnd_data;
    port_wb_ready = wb_ready;
    tick = !tick;
  end

  always @(posedge ring_clk) ring_rst_at_edge = ring_rst_n;

  // toggles rather than named events: a named event once fired wakes a later wait at once in this simulator
  always @(negedge ring_clk) begin
    bench.ring_step();
    ring_tick = !ring_tick;
    if (ring_in == RING_UPDATE && ring_rst_n) ring_update_driven = !ring_update_driven;
  end

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "smoke";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 150.0;
    void'($urandom(seed));
    skew_ns = period_ns / 4.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    issue_valid = 1'b0;
    opnd_valid = 1'b0;
    wb_ready = 1'b0;
    ring_in = RING_IDLE;
    scan_en = 1'b0;
    scan_in = '0;
    errors = 0;
    failed = 1'b0;
    cycle = 0;
    ring_cycle = 0;
    takes = 0;
    rows_taken = 0;
    rows_received = 0;
    low_edges = 0;
    high_edges = 0;
    ring_low_edges = 0;
    ring_high_edges = 0;
    ring_updates = 0;
    reset_acted = 1'b0;
    judge = 1'b0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(RING_PHASE_NS);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
      end
      begin
        #(watchdog_us * 1000.0);
        bench.fatal($sformatf("watchdog: no verdict after %0.1f us", watchdog_us));
      end
    join_none

    bench.power_up();
    bench.run_test();
    bench.cycles(4);
    if (op_queue.size() > 0 || expect_data.size() > 0)
      bench.error($sformatf("%0d ops and %0d results still pending at the end", op_queue.size(), expect_data.size()));
    $display("%s: %0d cycles, %0d ops taken, %0d operand rows taken, %0d result rows checked",
             test, cycle, takes, rows_taken, rows_received);
    if (errors > 0) bench.finish_fail($sformatf("%0d errors", errors));
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
