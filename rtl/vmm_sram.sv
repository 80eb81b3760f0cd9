module vmm_sram #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        access,
  input  logic        write,
  input  logic [1:0]  kind,
  input  logic [5:0]  word,
  input  logic [7:0]  position,
  input  logic [1:0]  read_index,
  input  logic [1:0]  context_index,
  input  logic        data_lane,
  input  logic [63:0] operand_word,
  input  logic [63:0] row_word,
  input  logic [63:0] save_word,
  output logic [63:0] read_data
);

  localparam logic [1:0] KIND_WORD = 2'd0;
  localparam logic [1:0] KIND_ROW_READ = 2'd1;
  localparam logic [1:0] KIND_QUOTIENT = 2'd2;
  localparam logic [1:0] KIND_B = 2'd3;

  logic [5:0] offset;
  logic [63:0] data;
  logic enable_q;
  logic write_q;
  logic [7:0] address_q;
  logic [63:0] data_q;
  logic data_clk;

  // word of quotient row r in this SRAM
  function automatic logic [5:0] quotient_offset(input logic [3:0] row);
    int digit;
    digit = (5 * (LANE - 2 * int'(row) - 1)) & 7;
    return 6'(21 + (21 * digit + 2 * int'(row) + 1) / 8);
  endfunction

  // word of B row i in this SRAM
  function automatic logic [5:0] b_offset(input logic [3:0] row);
    int slot;
    slot = (5 * (LANE - 2 * int'(row))) & 7;
    return 6'(21 + (21 * slot + 2 * int'(row)) / 8);
  endfunction

  // address of this lane's word
  always_comb begin
    case (kind)
      KIND_ROW_READ: offset = 6'd21 + {1'b0, position[7:3]} + {4'd0, read_index} + 6'(LANE < position[2:0]);
      KIND_QUOTIENT: offset = quotient_offset(position[3:0]);
      KIND_B: offset = b_offset(position[3:0]);
      KIND_WORD: offset = word;
    endcase
  end

  // write data; operand and row words are zero unless their slot selects them
  assign data = operand_word | row_word | ({64{data_lane}} & save_word);

  // input registers beside the macro
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= access;
      write_q <= access && write;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= {context_index, offset};
  end

  vmm_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (access && write),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= data;
  end

  fakeram_256x64 u_macro (
    .rd_out (read_data),
    .addr_in(address_q),
    .we_in  (write_q),
    .wd_in  (data_q),
    .clk    (clk),
    .ce_in  (enable_q)
  );

endmodule
