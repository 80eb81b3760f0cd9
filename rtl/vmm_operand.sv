module vmm_operand (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             opnd_valid,
  output logic             opnd_ready,
  input  logic [511:0]     opnd_data,
  input  logic             release_row,
  input  logic             select_plain,
  input  logic             select_copy,
  input  logic [3:0]       select_b,
  input  logic             keep_upper,
  output logic             full,
  output logic [7:0][63:0] lane_word
);

  logic take;
  logic full_next;
  logic row_clk;
  logic [511:0] row;

  // handshake
  assign take = opnd_valid && opnd_ready;
  assign full_next = take || (full && !release_row);

  always_ff @(posedge clk) begin
    if (rst) begin
      full <= 1'b0;
      opnd_ready <= 1'b0;
    end else begin
      full <= full_next;
      opnd_ready <= !full_next;
    end
  end

  // row register
  vmm_clock_gate u_row_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row <= opnd_data;
  end

  // limb slot s goes to lane 7-s, its copy m_s to lane 8-s, and B row i
  // rotates slot s to SRAM (5s + 2i) mod 8
  for (genvar sram = 0; sram < 8; sram++) begin : srams
    logic [63:0] word;

    always_comb begin
      word = {64{select_plain}} & row[64*(7-sram) +: 64];
      for (int rotation = 0; rotation < 4; rotation++) begin
        word = word | ({64{select_b[rotation]}} & row[64*((5*(sram-2*rotation)) & 7) +: 64]);
      end
      if (sram != 0) begin
        word = word | ({64{select_copy}} & row[64*((8-sram) & 7) +: 64]);
      end
    end

    assign lane_word[sram] = {word[63:52] & {12{keep_upper}}, word[51:0]};
  end

endmodule
