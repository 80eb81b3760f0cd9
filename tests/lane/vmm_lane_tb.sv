module vmm_lane_tb;
  import vmm_pkg::*;

  localparam int HIGH_BITS = ACC_BITS - WORD_BITS;

  logic clk;
  logic rst;
  logic [LIMB_BITS-1:0] bcast_limb;
  logic bcast_mac;
  logic bcast_last;
  logic bcast_fold;
  logic [2:0] bcast_op;
  logic [2:0] bcast_word;
  logic [WORD_BITS-1:0] mem_rdata;
  logic [WORD_BITS-1:0] mem_wdata;
  logic [CHAIN_BITS-1:0] chain_in;
  logic [CHAIN_BITS-1:0] chain_out;
  logic [WORD_BITS-1:0] res_out;
  logic scan_en;
  logic scan_in;
  logic scan_out;

  vmm_lane u_lane (
    .clk       (clk),
    .rst       (rst),
    .bcast_limb(bcast_limb),
    .bcast_mac (bcast_mac),
    .bcast_last(bcast_last),
    .bcast_fold(bcast_fold),
    .bcast_op  (bcast_op),
    .bcast_word(bcast_word),
    .mem_rdata (mem_rdata),
    .mem_wdata (mem_wdata),
    .chain_in  (chain_in),
    .chain_out (chain_out),
    .res_out   (res_out),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = !clk;
    end
  end

  // reference state, in whole numbers modulo 2^116
  logic [ACC_BITS-1:0] window_total;
  logic [ACC_BITS-1:0] closing_total;
  logic closing_fold;
  logic closing_pending;
  int since_last;
  logic [CHAIN_BITS-1:0] expect_chain;
  logic [WORD_BITS-1:0] expect_res;
  logic [WORD_BITS-1:0] expect_wdata;
  logic expect_wdata_known;
  logic pair_known;
  logic [ACC_BITS-1:0] pair_sum;
  logic [ACC_BITS-1:0] pair_carry;
  int busy_slots;

  int errors = 0;
  int checks = 0;
  int products = 0;
  int windows = 0;

  function automatic logic [WORD_BITS-1:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [LIMB_BITS-1:0] random_limb();
    case ($urandom_range(0, 7))
      0: return '0;
      1: return '1;
      2: return LIMB_BITS'(1) << $urandom_range(0, LIMB_BITS - 1);
      default: return LIMB_BITS'(random_word());
    endcase
  endfunction

  task automatic expect_equal(input string what, input logic [ACC_BITS-1:0] seen, input logic [ACC_BITS-1:0] wanted);
    checks++;
    if (seen !== wanted) begin
      errors++;
      if (errors <= 20) begin
        $display("FAIL %s at %0t: seen %h wanted %h", what, $time, seen, wanted);
      end
    end
  endtask

  task automatic reference_reset();
    window_total = '0;
    closing_total = '0;
    closing_fold = 1'b0;
    closing_pending = 1'b0;
    since_last = 0;
    expect_chain = '0;
    pair_known = 1'b1;
    pair_sum = '0;
    pair_carry = '0;
    busy_slots = 0;
  endtask

  // one slot: drive the ports, advance the reference, check after the edge
  task automatic slot(
    input logic mac,
    input logic [LIMB_BITS-1:0] local_limb,
    input logic [LIMB_BITS-1:0] broadcast,
    input logic last,
    input logic fold,
    input logic [2:0] op,
    input logic [2:0] word,
    input logic [WORD_BITS-1:0] data,
    input logic [CHAIN_BITS-1:0] chain
  );
    logic [ACC_BITS-1:0] value;
    logic [WORD_BITS-LIMB_BITS-1:0] junk;

    junk = (WORD_BITS-LIMB_BITS)'($urandom());
    rst = 1'b0;
    bcast_mac = mac;
    bcast_limb = broadcast;
    bcast_last = last;
    bcast_fold = fold;
    bcast_op = op;
    bcast_word = word;
    chain_in = chain;
    if (mac) begin
      mem_rdata = {junk, local_limb};
    end else begin
      mem_rdata = data;
    end

    if (op != OP_NONE && op != OP_READ && busy_slots > 0) begin
      $display("FAIL testbench issued op %0d with work in flight at %0t", op, $time);
      errors++;
    end
    if (last && closing_pending && since_last < 1) begin
      $display("FAIL testbench ended windows too close at %0t", $time);
      errors++;
    end

    since_last++;
    if (closing_pending && since_last == 2) begin
      value = closing_total + ACC_BITS'(chain);
      expect_chain = CHAIN_BITS'(value[LIMB_BITS-1:0]);
      window_total = window_total + (value >> LIMB_BITS);
      if (closing_fold) begin
        window_total = window_total + ACC_BITS'(value[LIMB_BITS-1:0]);
      end
      closing_pending = 1'b0;
      pair_known = 1'b0;
      windows++;
    end
    if (mac) begin
      window_total = window_total + ACC_BITS'(local_limb) * ACC_BITS'(broadcast);
      pair_known = 1'b0;
      products++;
    end
    if (last) begin
      closing_total = window_total;
      closing_fold = fold;
      closing_pending = 1'b1;
      window_total = '0;
      since_last = 0;
    end
    if (mac || last) begin
      busy_slots = 4;
    end else if (busy_slots > 0) begin
      busy_slots--;
    end

    expect_wdata_known = 1'b0;
    case (op)
      OP_CLEAR: begin
        window_total = '0;
        expect_chain = '0;
        pair_known = 1'b1;
        pair_sum = '0;
        pair_carry = '0;
      end
      OP_NORM_SPLIT: begin
        expect_chain = CHAIN_BITS'(window_total >> LIMB_BITS);
        window_total = ACC_BITS'(window_total[LIMB_BITS-1:0]);
        pair_known = 1'b1;
        pair_sum = window_total;
        pair_carry = '0;
      end
      OP_NORM_ADD: begin
        window_total = window_total + ACC_BITS'(chain);
        expect_chain = '0;
        pair_known = 1'b0;
        busy_slots = 2;
      end
      OP_RESTORE: begin
        case (word)
          WORD_SUM_LOW: pair_sum[WORD_BITS-1:0] = data;
          WORD_SUM_HIGH: pair_sum[ACC_BITS-1:WORD_BITS] = data[HIGH_BITS-1:0];
          WORD_CARRY_LOW: pair_carry[WORD_BITS-1:0] = data;
          WORD_CARRY_HIGH: pair_carry[ACC_BITS-1:WORD_BITS] = data[HIGH_BITS-1:0];
          WORD_CHAIN: expect_chain = data;
          default: ;
        endcase
        window_total = pair_sum + pair_carry;
      end
      OP_SAVE: begin
        expect_wdata_known = 1'b1;
        case (word)
          WORD_SUM_LOW: expect_wdata = pair_sum[WORD_BITS-1:0];
          WORD_SUM_HIGH: expect_wdata = WORD_BITS'(pair_sum[ACC_BITS-1:WORD_BITS]);
          WORD_CARRY_LOW: expect_wdata = pair_carry[WORD_BITS-1:0];
          WORD_CARRY_HIGH: expect_wdata = WORD_BITS'(pair_carry[ACC_BITS-1:WORD_BITS]);
          WORD_CHAIN: expect_wdata = expect_chain;
          default: expect_wdata = '0;
        endcase
        expect_wdata_known = pair_known || word == WORD_CHAIN;
      end
      OP_READ: expect_res = data;
      default: ;
    endcase

    @(posedge clk);
    #1;
    expect_equal("chain_out", ACC_BITS'(chain_out), ACC_BITS'(expect_chain));
    expect_equal("res_out", ACC_BITS'(res_out), ACC_BITS'(expect_res));
    expect_equal("scan_out", ACC_BITS'(scan_out), '0);
    if (expect_wdata_known) begin
      expect_equal("mem_wdata", ACC_BITS'(mem_wdata), ACC_BITS'(expect_wdata));
    end
  endtask

  task automatic idle(input int count);
    for (int i = 0; i < count; i++) begin
      slot(1'b0, random_limb(), random_limb(), 1'b0, 1'($urandom()), OP_NONE, 3'($urandom()), random_word(), random_word());
    end
  endtask

  task automatic mac(input logic [LIMB_BITS-1:0] a, input logic [LIMB_BITS-1:0] b, input logic last, input logic fold);
    slot(1'b1, a, b, last, fold, OP_NONE, 3'($urandom()), random_word(), random_word());
  endtask

  task automatic operation(input logic [2:0] op, input logic [2:0] word, input logic [WORD_BITS-1:0] data);
    slot(1'b0, random_limb(), random_limb(), 1'b0, 1'($urandom()), op, word, data, random_word());
  endtask

  // the pair sum of the saved words must match the reference, and a pair
  // known exactly must come back word for word
  task automatic save_and_check();
    logic [WORD_BITS-1:0] saved [5];
    logic [ACC_BITS-1:0] sum;
    logic [ACC_BITS-1:0] carry;

    idle(6);
    for (int w = 0; w < 5; w++) begin
      operation(OP_SAVE, 3'(w), random_word());
      saved[w] = mem_wdata;
    end
    expect_equal("save sum high zero", ACC_BITS'(saved[1][WORD_BITS-1:HIGH_BITS]), '0);
    expect_equal("save carry high zero", ACC_BITS'(saved[3][WORD_BITS-1:HIGH_BITS]), '0);
    sum = {saved[1][HIGH_BITS-1:0], saved[0]};
    carry = {saved[3][HIGH_BITS-1:0], saved[2]};
    expect_equal("saved pair", sum + carry, window_total);
    expect_equal("saved chain", ACC_BITS'(saved[4]), ACC_BITS'(expect_chain));
  endtask

  task automatic reset_lane(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      rst = 1'b1;
      bcast_mac = 1'($urandom());
      bcast_last = 1'($urandom());
      bcast_fold = 1'($urandom());
      bcast_op = 3'($urandom());
      bcast_word = 3'($urandom());
      bcast_limb = random_limb();
      mem_rdata = random_word();
      chain_in = random_word();
      if (bcast_op == OP_READ) begin
        expect_res = mem_rdata;
      end
      @(posedge clk);
      #1;
    end
    reference_reset();
    expect_equal("chain_out after reset", ACC_BITS'(chain_out), '0);
  endtask

  // single products of every digit shape, one window each
  task automatic booth_cases();
    for (int k = 0; k < LIMB_BITS; k++) begin
      mac(random_limb(), LIMB_BITS'(1) << k, 1'b1, 1'b0);
      idle(1);
      mac('1, LIMB_BITS'(1) << k, 1'b1, 1'($urandom()));
      idle(1);
    end
    for (int k = 0; k < LIMB_BITS; k++) begin
      mac(random_limb(), LIMB_BITS'(3) << k, 1'b1, 1'b0);
      idle(1);
      mac(LIMB_BITS'(1) << k, '1, 1'b1, 1'b0);
      idle(1);
      mac(random_limb(), ~(LIMB_BITS'(1) << k), 1'b1, 1'b0);
      idle(1);
    end
    mac(52'd1, 52'd2, 1'b1, 1'b0);
    idle(1);
    mac(52'd1, 52'd2, 1'b0, 1'b0);
    save_and_check();
    mac(52'd1, 52'd2, 1'b1, 1'b0);
    idle(4);
    operation(OP_CLEAR, 3'd0, '0);
    mac(52'd1, 52'd2, 1'b0, 1'b0);
    idle(4);
    operation(OP_NORM_SPLIT, 3'd0, '0);
    save_and_check();
    mac('1, '1, 1'b1, 1'b0);
    idle(1);
    mac('1, '1, 1'b0, 1'b0);
    mac('1, '1, 1'b1, 1'b1);
    idle(1);
    mac(52'h5555555555555, 52'haaaaaaaaaaaaa, 1'b0, 1'b0);
    mac(52'haaaaaaaaaaaaa, 52'h5555555555555, 1'b1, 1'b0);
    idle(1);
    mac('0, '1, 1'b1, 1'b0);
    idle(1);
    mac('1, '0, 1'b1, 1'b0);
    save_and_check();
  endtask

  // products every cycle and a window end every second slot
  task automatic dense_windows(input int count);
    for (int i = 0; i < count; i++) begin
      mac(random_limb(), random_limb(), 1'b0, 1'($urandom()));
      mac(random_limb(), random_limb(), 1'b1, 1'($urandom()));
    end
  endtask

  task automatic random_slots(input int count);
    logic last;
    logic active;
    for (int i = 0; i < count; i++) begin
      last = since_last >= 1 && $urandom_range(0, 3) == 0;
      active = $urandom_range(0, 4) != 0;
      if ($urandom_range(0, 15) == 0 && !last) begin
        operation(OP_READ, 3'($urandom()), random_word());
      end else begin
        slot(active, random_limb(), random_limb(), last, 1'($urandom()), OP_NONE, 3'($urandom()), random_word(), random_word());
      end
    end
  endtask

  task automatic long_windows(input int count, input int length);
    for (int i = 0; i < count; i++) begin
      for (int j = 0; j < length; j++) begin
        mac(random_limb(), random_limb(), j == length - 1, 1'($urandom()));
      end
    end
  endtask

  task automatic restore_words();
    logic [WORD_BITS-1:0] data [5];
    idle(6);
    for (int w = 0; w < 5; w++) begin
      data[w] = random_word();
    end
    for (int w = 4; w >= 0; w--) begin
      operation(OP_RESTORE, 3'(w), data[w]);
    end
    save_and_check();
    for (int w = 0; w < 5; w++) begin
      operation(OP_SAVE, 3'(w), random_word());
    end
  endtask

  task automatic normalize();
    idle(6);
    operation(OP_NORM_SPLIT, 3'($urandom()), random_word());
    save_and_check();
    operation(OP_NORM_ADD, 3'($urandom()), random_word());
    save_and_check();
  endtask

  initial begin
    scan_en = 1'b0;
    scan_in = 1'b0;
    expect_res = '0;
    reference_reset();
    reset_lane(2);
    operation(OP_READ, 3'd0, '0);
    save_and_check();

    booth_cases();
    dense_windows(300);
    save_and_check();

    for (int round = 0; round < 40; round++) begin
      random_slots(200);
      save_and_check();
      case (round % 5)
        0: normalize();
        1: restore_words();
        2: begin
          idle(6);
          operation(OP_CLEAR, 3'($urandom()), random_word());
          save_and_check();
        end
        3: dense_windows(50);
        default: long_windows(3, 40);
      endcase
      idle(1);
      mac(random_limb(), random_limb(), 1'b1, 1'b1);
      idle(1);
    end

    restore_words();
    dense_windows(20);
    normalize();
    random_slots(100);
    idle(1);
    mac('1, '1, 1'b1, 1'b1);
    idle(1);
    reset_lane(1);
    save_and_check();
    dense_windows(20);
    save_and_check();

    $display("lane_tb: %0d checks, %0d products, %0d windows, %0d errors", checks, products, windows, errors);
    if (errors != 0 || windows < 1000) begin
      $fatal(1, "lane_tb FAIL");
    end
    $display("lane_tb PASS");
    $finish;
  end

  initial begin
    #50000000;
    $fatal(1, "lane_tb FAIL: timeout");
  end

endmodule
