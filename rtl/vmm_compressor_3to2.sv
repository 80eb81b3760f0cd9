module vmm_compressor_3to2 #(
  parameter int WIDTH = 116
) (
  input  logic [WIDTH-1:0] in_a,
  input  logic [WIDTH-1:0] in_b,
  input  logic [WIDTH-1:0] in_c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-2:0] majority;

  assign sum = in_a ^ in_b ^ in_c;
  assign majority = (in_a[WIDTH-2:0] & in_b[WIDTH-2:0]) | (in_a[WIDTH-2:0] & in_c[WIDTH-2:0]) | (in_b[WIDTH-2:0] & in_c[WIDTH-2:0]);
  assign carry = {majority, 1'b0};

endmodule
