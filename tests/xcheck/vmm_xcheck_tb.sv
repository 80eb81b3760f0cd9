`timescale 1ns / 1ps

module vmm_xcheck_tb;

  localparam int RESET_CYCLES = 4;
  localparam int RING_RESET_CYCLES = 3;
  localparam int FIRST_CHECKED_EDGE = 3;
  localparam int IDLE_CYCLES = 50;
  localparam int ISSUE_LIMIT = 20;
  localparam int DRAIN_CYCLES = 40;
  localparam logic [31:0] OP_NOP = 32'h0000_0000;
  localparam logic [31:0] OP_READ_R_ROW_0 = {4'd2, 2'd0, 4'd3, 2'd0, 4'd0, 16'd0};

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

  logic [2:0] control;
  int clk_edges;
  int ring_edges;
  int wb_rises;
  int wb_transfers;
  logic wb_valid_last;

  task automatic fail(input string reason);
    $display("XCHECK FAIL: %s", reason);
    $fatal(1);
  endtask

  // clocks, 1.111 ns and 10 ns
  initial begin
    clk = 1'b0;
    forever begin
      #0.556 clk = 1'b1;
      #0.555 clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    forever #5 ring_clk = !ring_clk;
  end

  // icarus 13 returns 1 for $isunknown of any concatenation
  assign control = {issue_ready, opnd_ready, wb_valid};

  // clk side outputs as the core samples them
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      clk_edges++;
    end
    if (clk_edges >= FIRST_CHECKED_EDGE) begin
      if ($isunknown(control)) begin
        fail($sformatf("clk edge %0d after rst_n rose: issue_ready=%b opnd_ready=%b wb_valid=%b",
                       clk_edges, issue_ready, opnd_ready, wb_valid));
      end
      if (wb_valid && !wb_valid_last) begin
        wb_rises++;
      end
      if (wb_valid && wb_ready) begin
        wb_transfers++;
      end
      wb_valid_last = wb_valid;
    end
  end

  // ring side
  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b1) begin
      ring_edges++;
    end
    if (ring_edges >= FIRST_CHECKED_EDGE && $isunknown(ring_out)) begin
      fail($sformatf("ring_clk edge %0d after ring_rst_n rose: ring_out=%b", ring_edges, ring_out));
    end
  end

  initial begin
    clk_edges = 0;
    ring_edges = 0;
    wb_rises = 0;
    wb_transfers = 0;
    wb_valid_last = 1'b0;

    // known inputs, both resets asserted
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    issue_valid = 1'b0;
    issue_op = '0;
    opnd_valid = 1'b0;
    opnd_data = '0;
    wb_ready = 1'b0;
    ring_in = 8'h00;
    scan_en = 1'b0;
    scan_in = '0;

    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join

    // idle after reset
    wait (clk_edges >= FIRST_CHECKED_EDGE);
    repeat (IDLE_CYCLES) @(posedge clk);
    if (wb_rises != 0) begin
      fail($sformatf("wb_valid rose %0d times with no op issued", wb_rises));
    end

    // one nop and one read of row 0 of area r
    @(negedge clk);
    wb_ready = 1'b1;
    issue_op_once(OP_NOP);
    issue_op_once(OP_READ_R_ROW_0);

    repeat (DRAIN_CYCLES) @(posedge clk);
    if (wb_rises != 1 || wb_transfers != 1) begin
      fail($sformatf("wb_valid rose %0d times and transferred %0d rows after one read", wb_rises,
                     wb_transfers));
    end
    if (ring_edges < FIRST_CHECKED_EDGE) begin
      fail("ring_out was checked at no ring_clk edge");
    end

    $display("checked %0d clk edges and %0d ring_clk edges", clk_edges - FIRST_CHECKED_EDGE + 1,
             ring_edges - FIRST_CHECKED_EDGE + 1);
    $display("XCHECK PASS");
    $finish(0);
  end

  task automatic issue_op_once(input logic [31:0] op);
    int waited;
    issue_valid = 1'b1;
    issue_op = op;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > ISSUE_LIMIT) begin
        fail($sformatf("op %08h not taken within %0d cycles", op, ISSUE_LIMIT));
      end
    end while (issue_ready !== 1'b1);
    @(negedge clk);
    issue_valid = 1'b0;
    issue_op = '0;
  endtask

endmodule
