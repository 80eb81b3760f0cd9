module vmm_resolve_adder
  import vmm_pkg::*;
(
  input  logic [ACC_BITS-1:0]   sum,
  input  logic [ACC_BITS-1:0]   carry,
  input  logic [CHAIN_BITS-1:0] chain,
  output logic [ACC_BITS-1:0]   value
);

  localparam int LEVELS = $clog2(ACC_BITS);

  logic [ACC_BITS-1:0] operand_a;
  logic [ACC_BITS-1:0] operand_b;
  logic [ACC_BITS-1:0] half_sum;
  logic [LEVELS:0][ACC_BITS-1:0] generate_span;
  logic [LEVELS-1:0][ACC_BITS-1:0] propagate_span;
  logic [ACC_BITS-1:0] carry_in;

  vmm_compressor_3to2 #(
    .WIDTH(ACC_BITS)
  ) u_chain_add (
    .in_a (sum),
    .in_b (carry),
    .in_c (ACC_BITS'(chain)),
    .sum  (operand_a),
    .carry(operand_b)
  );

  assign half_sum = operand_a ^ operand_b;
  assign generate_span[0] = operand_a & operand_b;
  assign propagate_span[0] = half_sum;

  // kogge-stone prefix
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int DISTANCE = 1 << level;

    for (genvar bit_index = 0; bit_index < ACC_BITS; bit_index++) begin : g_bit
      if (bit_index < DISTANCE) begin : g_pass
        assign generate_span[level+1][bit_index] = generate_span[level][bit_index];
      end else begin : g_merge
        assign generate_span[level+1][bit_index] = generate_span[level][bit_index] | (propagate_span[level][bit_index] & generate_span[level][bit_index-DISTANCE]);
      end

      if (level < LEVELS - 1) begin : g_span
        if (bit_index < DISTANCE) begin : g_pass
          assign propagate_span[level+1][bit_index] = propagate_span[level][bit_index];
        end else begin : g_merge
          assign propagate_span[level+1][bit_index] = propagate_span[level][bit_index] & propagate_span[level][bit_index-DISTANCE];
        end
      end
    end
  end

  assign carry_in = {generate_span[LEVELS][ACC_BITS-2:0], 1'b0};
  assign value = half_sum ^ carry_in;

endmodule
