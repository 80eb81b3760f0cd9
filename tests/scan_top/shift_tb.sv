`timescale 1ns/1ps
module shift_tb;
  localparam int CHAINS = `CHAINS;
  localparam int SAMPLES = 16;

  logic clk = 0, ring_clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire issue_ready, opnd_ready, wb_valid;
  wire [7:0] ring_out;
  wire [511:0] wb_data;

  int length [CHAINS];
  bit inverted [CHAINS];
  logic [CHAINS-1:0] sent [];
  int cycles, window, now, stride, sample, seed = 7;

  int checked [CHAINS], wrong [CHAINS], unknown [CHAINS], first_wrong [CHAINS];
  int flops [CHAINS], wrong_flops [CHAINS], first_position [CHAINS];
  string first_flop [CHAINS];
  bit flop_wrong [];

  // the resets are synchronous and scan_en selects every flop's scan input, so the functional inputs only sit idle
  vmm dut (
    .clk(clk), .ring_clk(ring_clk), .rst_n(1'b1), .ring_rst_n(1'b1),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .issue_valid(1'b0), .issue_op(32'b0), .issue_ready(issue_ready),
    .opnd_valid(1'b0), .opnd_data(512'b0), .opnd_ready(opnd_ready),
    .wb_ready(1'b0), .wb_valid(wb_valid), .wb_data(wb_data),
    .ring_in(8'b0), .ring_out(ring_out)
  );

  // both clocks at 10 ns and in phase, each chain is on one clock only
  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  task automatic check_flop(int chain, int position, bit parity, logic value, string name);
    logic [CHAINS-1:0] bits;
    logic expected;
    bits = sent[now - position];
    expected = bits[chain] ^ parity;
    if (sample == 0) flops[chain]++;
    if (value !== expected && !flop_wrong[chain * stride + position - 1]) begin
      flop_wrong[chain * stride + position - 1] = 1;
      if (wrong_flops[chain] == 0 || position < first_position[chain]) begin
        first_flop[chain] = name;
        first_position[chain] = position;
      end
      wrong_flops[chain]++;
    end
  endtask

  `include "chains.svh"

  task automatic check_scan_out(int chain);
    logic [CHAINS-1:0] bits;
    logic expected;
    bits = sent[now - length[chain]];
    expected = bits[chain] ^ inverted[chain];
    checked[chain]++;
    if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) unknown[chain]++;
    if (scan_out[chain] !== expected) begin
      if (wrong[chain] == 0) first_wrong[chain] = now;
      wrong[chain]++;
    end
  endtask

  initial begin
    logic [CHAINS-1:0] bits;
    int failed;

    failed = 0;
    if (!$value$plusargs("window=%d", window)) window = 500;
    load_chains();
    stride = 0;
    for (int chain = 0; chain < CHAINS; chain++) if (length[chain] > stride) stride = length[chain];
    cycles = stride + window;
    flop_wrong = new[CHAINS * stride];
    sent = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) bits[chain] = $random(seed);
      sent[cycle] = bits;
    end

    // shift, sent[cycle] is applied at one falling edge and taken at the next rising one
    sample = 0;
    for (now = 0; now <= cycles; now++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) if (now >= length[chain]) check_scan_out(chain);
      // every listed flop is also read on the last cycles, which places a break to the flop
      if (now > cycles - SAMPLES) begin
        check_flops();
        sample++;
      end
      if (now < cycles) scan_in = sent[now];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      string verdict;
      verdict = (checked[chain] >= window && wrong[chain] == 0 && unknown[chain] == 0 && wrong_flops[chain] == 0 &&
                 flops[chain] == length[chain]) ? "pass" : "FAIL";
      if (verdict != "pass") failed++;
      $display("chain %0d: length %0d, inverted %0d, %0d bits at scan_out[%0d], %0d wrong, %0d X/Z, %0d of %0d flops wrong: %s",
               chain, length[chain], inverted[chain], checked[chain], chain, wrong[chain], unknown[chain],
               wrong_flops[chain], flops[chain], verdict);
      if (wrong[chain] > 0)
        $display("  first wrong bit at scan_out[%0d] on cycle %0d, sent on cycle %0d", chain, first_wrong[chain],
                 first_wrong[chain] - length[chain]);
      if (wrong_flops[chain] > 0)
        $display("  first wrong flop at position %0d: %s", first_position[chain], first_flop[chain]);
    end
    if (failed == 0) $display("SCAN_TOP PASS"); else $display("SCAN_TOP FAIL");
    $finish;
  end
endmodule
