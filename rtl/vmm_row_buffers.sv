module vmm_row_buffers (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             capture,
  input  logic             capture_result,
  input  logic             capture_buffer,
  input  logic [2:0]       capture_slot,
  input  logic [51:0]      chain_digit,
  input  logic             restore,
  input  logic [1:0]       restore_buffer,
  input  logic [7:0][63:0] read_data,
  input  logic             clear,
  input  logic             newest,
  input  logic [15:0]      newest_select,
  output logic [51:0]      newest_digit,
  input  logic [7:0]       window,
  input  logic [4:0]       select,
  output logic [7:0][63:0] row_word
);

  logic [5:2] capture_stage;
  logic [1:0] capture_target [5:2];
  logic [2:0] capture_sram [5:2];
  logic [31:0] arriving;
  logic [3:2] restore_stage;
  logic [1:0] restore_target [3:2];
  logic [3:2] clear_stage;
  logic newest_clk;
  logic [51:0] newest_next;
  logic restore_now;
  logic clear_now;
  logic [32*52-1:0] digits;
  logic capture_now;
  logic [7:0][51:0] load_word;

  // window end at slot edge n, lane 7's chain register is taken at n+3
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_stage <= '0;
      arriving <= '0;
      restore_stage <= '0;
      clear_stage <= '0;
    end else begin
      capture_stage <= {capture_stage[4:2], capture};
      arriving <= capture_stage[5] ? 32'd1 << {capture_target[5], capture_sram[5]} : 32'd0;
      restore_stage <= {restore_stage[2], restore};
      clear_stage <= {clear_stage[2], clear};
    end
  end

  always_ff @(posedge clk) begin
    capture_target[2] <= {capture_result, capture_buffer};
    capture_sram[2] <= capture_slot;
    capture_target[3] <= capture_target[2];
    capture_target[4] <= capture_target[3];
    capture_target[5] <= capture_target[4];
    capture_sram[3] <= capture_sram[2];
    capture_sram[4] <= capture_sram[3];
    capture_sram[5] <= capture_sram[4];
    restore_target[2] <= restore_buffer;
    restore_target[3] <= restore_target[2];
  end

  // reset only opens the gates: the stage registers are clear from the
  // second reset edge on, so the digits load zero
  assign restore_now = restore_stage[3];
  assign clear_now = clear_stage[3] || rst;
  assign capture_now = |arriving;

  // one input word per SRAM, shared by its four digits
  for (genvar sram = 0; sram < 8; sram++) begin : loads
    assign load_word[sram] = restore_now ? read_data[sram][51:0] : chain_digit & {52{capture_now}};
  end

  // digit registers, one clock gate per digit
  for (genvar buffer = 0; buffer < 4; buffer++) begin : buffers
    for (genvar sram = 0; sram < 8; sram++) begin : srams
      logic enable;
      logic digit_clk;
      logic [51:0] digit;

      assign enable = clear_now || arriving[8*buffer+sram] || (restore_now && restore_target[3] == 2'(buffer));

      vmm_clock_gate u_digit_gate (
        .clk        (clk),
        .enable     (enable),
        .test_enable(scan_en),
        .gated_clk  (digit_clk)
      );

      always_ff @(posedge digit_clk) begin
        digit <= load_word[sram];
      end

      assign digits[52*(8*buffer+sram) +: 52] = digit;
    end
  end

  // newest quotient, taken one edge ahead of the broadcast register
  vmm_clock_gate u_newest_gate (
    .clk        (clk),
    .enable     (newest),
    .test_enable(scan_en),
    .gated_clk  (newest_clk)
  );

  always_comb begin
    newest_next = '0;
    for (int index = 0; index < 16; index++) begin
      newest_next = newest_next | ({52{newest_select[index]}} & digits[52*index +: 52]);
    end
  end

  always_ff @(posedge newest_clk) begin
    newest_digit <= newest_next;
  end

  // row word per SRAM, taking a digit that arrives at the same edge; the
  // window counter is saved as word 9 of lane 0
  for (genvar sram = 0; sram < 8; sram++) begin : words
    logic bypass;
    logic [51:0] word;

    always_comb begin
      bypass = 1'b0;
      word = '0;
      for (int buffer = 0; buffer < 4; buffer++) begin
        bypass = bypass || (select[buffer] && arriving[8*buffer+sram]);
        word = word | ({52{select[buffer]}} & digits[52*(8*buffer+sram) +: 52]);
      end
      if (sram == 0) begin
        word = word | ({52{select[4]}} & {44'd0, window});
      end
    end

    assign row_word[sram] = {12'd0, bypass ? chain_digit : word};
  end

endmodule
