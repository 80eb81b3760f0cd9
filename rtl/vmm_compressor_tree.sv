module vmm_compressor_tree
  import vmm_pkg::*;
(
  input  logic [27:0][ACC_BITS-1:0] rows,
  output logic [ACC_BITS-1:0]       sum,
  output logic [ACC_BITS-1:0]       carry
);

  logic [18:0][ACC_BITS-1:0] level_one;
  logic [12:0][ACC_BITS-1:0] level_two;
  logic [8:0][ACC_BITS-1:0] level_three;
  logic [5:0][ACC_BITS-1:0] level_four;
  logic [3:0][ACC_BITS-1:0] level_five;
  logic [2:0][ACC_BITS-1:0] level_six;

  // 28 rows to 19, the early feedback row waits
  for (genvar g = 0; g < 9; g++) begin : g_level_one
    vmm_compressor_3to2 #(
      .WIDTH(ACC_BITS)
    ) u_compressor (
      .in_a (rows[3*g]),
      .in_b (rows[3*g+1]),
      .in_c (rows[3*g+2]),
      .sum  (level_one[2*g]),
      .carry(level_one[2*g+1])
    );
  end

  assign level_one[18] = rows[27];

  // 19 rows to 13
  for (genvar g = 0; g < 6; g++) begin : g_level_two
    vmm_compressor_3to2 #(
      .WIDTH(ACC_BITS)
    ) u_compressor (
      .in_a (level_one[3*g]),
      .in_b (level_one[3*g+1]),
      .in_c (level_one[3*g+2]),
      .sum  (level_two[2*g]),
      .carry(level_two[2*g+1])
    );
  end

  assign level_two[12] = level_one[18];

  // 13 rows to 9
  for (genvar g = 0; g < 4; g++) begin : g_level_three
    vmm_compressor_3to2 #(
      .WIDTH(ACC_BITS)
    ) u_compressor (
      .in_a (level_two[3*g]),
      .in_b (level_two[3*g+1]),
      .in_c (level_two[3*g+2]),
      .sum  (level_three[2*g]),
      .carry(level_three[2*g+1])
    );
  end

  assign level_three[8] = level_two[12];

  // 9 rows to 6
  for (genvar g = 0; g < 3; g++) begin : g_level_four
    vmm_compressor_3to2 #(
      .WIDTH(ACC_BITS)
    ) u_compressor (
      .in_a (level_three[3*g]),
      .in_b (level_three[3*g+1]),
      .in_c (level_three[3*g+2]),
      .sum  (level_four[2*g]),
      .carry(level_four[2*g+1])
    );
  end

  // 6 rows to 4
  for (genvar g = 0; g < 2; g++) begin : g_level_five
    vmm_compressor_3to2 #(
      .WIDTH(ACC_BITS)
    ) u_compressor (
      .in_a (level_four[3*g]),
      .in_b (level_four[3*g+1]),
      .in_c (level_four[3*g+2]),
      .sum  (level_five[2*g]),
      .carry(level_five[2*g+1])
    );
  end

  // 4 rows to 3
  vmm_compressor_3to2 #(
    .WIDTH(ACC_BITS)
  ) u_level_six (
    .in_a (level_five[0]),
    .in_b (level_five[1]),
    .in_c (level_five[2]),
    .sum  (level_six[0]),
    .carry(level_six[1])
  );

  assign level_six[2] = level_five[3];

  // 3 rows to 2
  vmm_compressor_3to2 #(
    .WIDTH(ACC_BITS)
  ) u_level_seven (
    .in_a (level_six[0]),
    .in_b (level_six[1]),
    .in_c (level_six[2]),
    .sum  (sum),
    .carry(carry)
  );

endmodule
