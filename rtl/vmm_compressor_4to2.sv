module vmm_compressor_4to2 #(
  parameter int WIDTH = 116
) (
  input  logic [WIDTH-1:0] in_a,
  input  logic [WIDTH-1:0] in_b,
  input  logic [WIDTH-1:0] in_c,
  input  logic [WIDTH-1:0] in_d,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] partial;
  logic [WIDTH-2:0] across;
  logic [WIDTH-1:0] across_in;
  logic [WIDTH-2:0] majority;

  // first full adder, its carry moves one column left
  assign partial = in_a ^ in_b ^ in_c;
  assign across = (in_a[WIDTH-2:0] & in_b[WIDTH-2:0]) | (in_a[WIDTH-2:0] & in_c[WIDTH-2:0]) | (in_b[WIDTH-2:0] & in_c[WIDTH-2:0]);
  assign across_in = {across, 1'b0};

  // second full adder
  assign sum = partial ^ in_d ^ across_in;
  assign majority = (partial[WIDTH-2:0] & in_d[WIDTH-2:0]) | (partial[WIDTH-2:0] & across_in[WIDTH-2:0]) | (in_d[WIDTH-2:0] & across_in[WIDTH-2:0]);
  assign carry = {majority, 1'b0};

endmodule
