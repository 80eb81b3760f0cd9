module vmm_ring (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [7:0] ring_in,
  output logic [7:0] ring_out,
  output logic [5:0] xfer_data,
  output logic       xfer_req,
  input  logic       xfer_ack
);

  localparam logic [7:0] IDLE = 8'h80;
  localparam logic [7:0] UPDATE = 8'h81;
  localparam logic [6:0] CONFIG_RESET = 7'h2f;

  logic       ring_rst;
  logic       ack_sync;
  logic [6:0] config_bits;
  logic       update_pending;
  logic       update_seen;
  logic       transfer_start;

  vmm_reset_sync u_ring_reset_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .rst  (ring_rst)
  );

  // the acknowledge sync is not cleared by the ring reset, so that the next
  // transfer after a ring reset still sees an acknowledge left open
  vmm_sync #(
    .STAGES(2)
  ) u_ack_sync (
    .clk(ring_clk),
    .rst(1'b0),
    .d  (xfer_ack),
    .q  (ack_sync)
  );

  assign update_seen = !ring_rst && ring_in == UPDATE;
  assign transfer_start = (update_pending || update_seen) && !xfer_req && !ack_sync && !ring_rst;

  // shift and forward
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out <= IDLE;
      config_bits <= CONFIG_RESET;
    end else if (ring_in[7]) begin
      ring_out <= ring_in;
    end else begin
      ring_out <= {1'b0, config_bits};
      config_bits <= ring_in[6:0];
    end
  end

  // update handshake
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      update_pending <= 1'b0;
      xfer_req <= 1'b0;
    end else begin
      update_pending <= (update_pending || update_seen) && !transfer_start;
      if (transfer_start) begin
        xfer_req <= 1'b1;
      end else if (ack_sync) begin
        xfer_req <= 1'b0;
      end
    end
  end

  // transfer register, kept through a ring reset
  always_ff @(posedge ring_clk) begin
    if (transfer_start) begin
      xfer_data <= config_bits[5:0];
    end
  end

endmodule
