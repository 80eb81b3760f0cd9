module vmm_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] sync_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_stage <= '0;
    end else begin
      sync_stage <= {sync_stage[STAGES-2:0], d};
    end
  end

  assign q = sync_stage[STAGES-1];

endmodule
