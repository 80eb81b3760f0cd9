module vmm_config (
  input  logic       clk,
  input  logic       rst,
  input  logic       ring_rst_n,
  input  logic [5:0] xfer_data,
  input  logic       xfer_req,
  output logic       xfer_ack,
  input  logic       apply,
  output logic [3:0] cfg_ctx_enable,
  output logic       cfg_save_access,
  output logic       cfg_operand_read
);

  logic req_sync;
  logic ring_ready;
  logic take;

  vmm_sync #(
    .STAGES(2)
  ) u_req_sync (
    .clk(clk),
    .rst(rst),
    .d  (xfer_req),
    .q  (req_sync)
  );

  // a request is ignored while the ring side is held in reset, because at
  // power-up the request flip-flop is random until the ring reset clears it
  vmm_sync #(
    .STAGES(2)
  ) u_ring_ready_sync (
    .clk(clk),
    .rst(rst),
    .d  (ring_rst_n),
    .q  (ring_ready)
  );

  assign take = req_sync && !xfer_ack && apply && ring_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ctx_enable <= 4'b1111;
      cfg_save_access <= 1'b0;
      cfg_operand_read <= 1'b1;
    end else if (take) begin
      cfg_ctx_enable <= xfer_data[3:0];
      cfg_save_access <= xfer_data[4];
      cfg_operand_read <= xfer_data[5];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      xfer_ack <= 1'b0;
    end else if (take) begin
      xfer_ack <= 1'b1;
    end else if (!req_sync) begin
      xfer_ack <= 1'b0;
    end
  end

endmodule
