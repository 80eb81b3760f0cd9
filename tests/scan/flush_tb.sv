`timescale 1ns/1ps
module flush_tb;
  localparam int LENGTH = `LENGTH;
  localparam bit INVERTED = `INVERTED;
  localparam int CYCLES = LENGTH + 300;
  logic clk = 0, scan_en = 1, scan_in = 0;
  wire scan_out;
  logic [CYCLES-1:0] sent;
  int errors = 0, checked = 0, seed = 3;

  // the other inputs stay open: with scan_en at 1 every flop takes its scan input and every clock gate is open
  vmm_lane dut (.clk(clk), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out), .rst(1'b0));

  always #5 clk = ~clk;

  initial begin
    for (int i = 0; i < CYCLES; i++) sent[i] = $random(seed) & 1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= LENGTH) begin
        checked++;
        if (scan_out !== (sent[cycle - LENGTH] ^ INVERTED)) begin
          if (errors < 5) $display("cycle %0d: scan_out %b, expected %b", cycle, scan_out, sent[cycle - LENGTH] ^ INVERTED);
          errors++;
        end
      end
      scan_in = sent[cycle];
    end
    $display("flush: %0d flops, inverted %0d, %0d bits checked, %0d wrong", LENGTH, INVERTED, checked, errors);
    if (errors == 0 && checked > 0) $display("FLUSH PASS"); else $display("FLUSH FAIL");
    $finish;
  end
endmodule
