module vmm_collect (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             collect,
  input  logic             keep_upper,
  input  logic [7:0][63:0] lane_result,
  output logic             wb_valid,
  input  logic             wb_ready,
  output logic [511:0]     wb_data
);

  logic collect_2;
  logic collect_3;
  logic collect_4;
  logic keep_2;
  logic keep_3;
  logic keep_4;
  logic row_clk;

  // the lanes load res_out at slot edge n, the row is taken one edge later
  always_ff @(posedge clk) begin
    if (rst) begin
      collect_2 <= 1'b0;
      collect_3 <= 1'b0;
      collect_4 <= 1'b0;
    end else begin
      collect_2 <= collect;
      collect_3 <= collect_2;
      collect_4 <= collect_3;
    end
  end

  always_ff @(posedge clk) begin
    keep_2 <= keep_upper;
    keep_3 <= keep_2;
    keep_4 <= keep_3;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_valid <= 1'b0;
    end else if (collect_4) begin
      wb_valid <= 1'b1;
    end else if (wb_ready) begin
      wb_valid <= 1'b0;
    end
  end

  // write-back register, slot s from lane 7-s
  vmm_clock_gate u_row_gate (
    .clk        (clk),
    .enable     (collect_4),
    .test_enable(scan_en),
    .gated_clk  (row_clk)
  );

  for (genvar slot = 0; slot < 8; slot++) begin : slots
    always_ff @(posedge row_clk) begin
      wb_data[64*slot +: 64] <= {lane_result[7 - slot][63:52] & {12{keep_4}}, lane_result[7 - slot][51:0]};
    end
  end

endmodule
