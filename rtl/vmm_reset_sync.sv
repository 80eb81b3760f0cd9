module vmm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic rst_n_sync;

  vmm_sync #(
    .STAGES(2)
  ) u_rst_n_sync (
    .clk(clk),
    .rst(1'b0),
    .d  (rst_n),
    .q  (rst_n_sync)
  );

  assign rst = !rst_n_sync;

endmodule
