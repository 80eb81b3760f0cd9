module vmm_broadcast (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [7:0]       mac,
  input  logic             last,
  input  logic             fold,
  input  logic [2:0]       op,
  input  logic [2:0]       op_word,
  input  logic             source_limb,
  input  logic             source_newest,
  input  logic             source_copy,
  input  logic [4:0]       entry,
  input  logic             fill,
  input  logic [1:0]       fill_row,
  input  logic             wrap,
  input  logic [7:0][63:0] read_data,
  input  logic [51:0]      newest_digit,
  input  logic [63:0]      chain_last,
  output logic [51:0]      bcast_limb,
  output logic [7:0]       bcast_mac,
  output logic             bcast_last,
  output logic             bcast_fold,
  output logic [2:0]       bcast_op,
  output logic [2:0]       bcast_word,
  output logic [63:0]      chain_first
);

  logic [7:0] mac_q;
  logic last_q;
  logic fold_q;
  logic [2:0] op_q;
  logic [2:0] word_q;
  logic [23:0] entry_select;
  logic newest_select;
  logic copy_select;
  logic [3:2] fill_stage;
  logic [1:0] fill_row_q [3:2];
  logic [4:2] wrap_stage;
  logic [24*52-1:0] limbs;
  logic [51:0] limb_next;
  logic limb_clk;

  // slot controls one edge ahead of the lane registers
  always_ff @(posedge clk) begin
    if (rst) begin
      mac_q <= '0;
      last_q <= 1'b0;
      fold_q <= 1'b0;
      op_q <= '0;
      entry_select <= '0;
      newest_select <= 1'b0;
      copy_select <= 1'b0;
      fill_stage <= '0;
      wrap_stage <= '0;
    end else begin
      mac_q <= mac;
      last_q <= last;
      fold_q <= fold;
      op_q <= op;
      entry_select <= {23'd0, source_limb} << entry;
      newest_select <= source_newest;
      copy_select <= source_copy;
      fill_stage <= {fill_stage[2], fill};
      wrap_stage <= {wrap_stage[3:2], wrap};
    end
  end

  always_ff @(posedge clk) begin
    word_q <= op_word;
    fill_row_q[2] <= fill_row;
    fill_row_q[3] <= fill_row_q[2];
  end

  // lane control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      bcast_mac <= '0;
      bcast_last <= 1'b0;
      bcast_fold <= 1'b0;
      bcast_op <= '0;
    end else begin
      bcast_mac <= mac_q;
      bcast_last <= last_q;
      bcast_fold <= fold_q;
      bcast_op <= op_q;
    end
  end

  always_ff @(posedge clk) begin
    bcast_word <= word_q;
  end

  // limb buffer, one row per row read of the window
  for (genvar row = 0; row < 3; row++) begin : rows
    logic row_clk;

    vmm_clock_gate u_row_gate (
      .clk        (clk),
      .enable     (fill_stage[3] && fill_row_q[3] == 2'(row)),
      .test_enable(scan_en),
      .gated_clk  (row_clk)
    );

    for (genvar sram = 0; sram < 8; sram++) begin : srams
      logic [51:0] limb;

      always_ff @(posedge row_clk) begin
        limb <= read_data[sram][51:0];
      end

      assign limbs[52*(8*row+sram) +: 52] = limb;
    end
  end

  // broadcast register
  always_comb begin
    limb_next = ({52{newest_select}} & newest_digit) | ({52{copy_select}} & chain_last[51:0]);
    for (int index = 0; index < 24; index++) begin
      limb_next = limb_next | ({52{entry_select[index]}} & limbs[52*index +: 52]);
    end
  end

  vmm_clock_gate u_limb_gate (
    .clk        (clk),
    .enable     (|entry_select || newest_select || copy_select),
    .test_enable(scan_en),
    .gated_clk  (limb_clk)
  );

  always_ff @(posedge limb_clk) begin
    bcast_limb <= limb_next;
  end

  // lane 0's chain input, lane 7's rest during a normalization
  always_ff @(posedge clk) begin
    if (rst) begin
      chain_first <= '0;
    end else begin
      chain_first <= chain_last & {64{wrap_stage[4]}};
    end
  end

endmodule
