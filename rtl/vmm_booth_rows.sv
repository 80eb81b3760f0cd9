module vmm_booth_rows
  import vmm_pkg::*;
#(
  localparam int ROWS = DIGIT_BITS / 2 + 1
) (
  input  logic [LIMB_BITS-1:0]             multiplicand,
  input  logic [DIGIT_BITS-1:0]            multiplier,
  output logic [ROWS-1:0][ACC_BITS-1:0]    rows
);

  localparam int SIGNED_ROWS = ROWS - 1;
  localparam int FIELD_BITS = LIMB_BITS + 1;

  logic [DIGIT_BITS:0] multiplier_window;
  logic [FIELD_BITS-1:0] multiplicand_once;
  logic [FIELD_BITS-1:0] multiplicand_twice;
  logic [SIGNED_ROWS-1:0] digit_one;
  logic [SIGNED_ROWS-1:0] digit_two;
  logic [SIGNED_ROWS-1:0] digit_negative;
  logic [LIMB_BITS-1:0] top_product;

  assign multiplier_window = {multiplier, 1'b0};
  assign multiplicand_once = {1'b0, multiplicand};
  assign multiplicand_twice = {multiplicand, 1'b0};

  for (genvar i = 0; i < SIGNED_ROWS; i++) begin : g_signed_row
    logic low;
    logic middle;
    logic high;
    logic [FIELD_BITS-1:0] field;

    // radix-4 recoding of bits 2i+1, 2i, 2i-1
    assign low = multiplier_window[2*i];
    assign middle = multiplier_window[2*i+1];
    assign high = multiplier_window[2*i+2];
    assign digit_one[i] = middle ^ low;
    assign digit_two[i] = (high && !middle && !low) || (!high && middle && low);
    assign digit_negative[i] = high;

    assign field = (({FIELD_BITS{digit_one[i]}} & multiplicand_once) | ({FIELD_BITS{digit_two[i]}} & multiplicand_twice)) ^ {FIELD_BITS{digit_negative[i]}};

    // the sign extension is folded into the constant bits of each row
    if (i == 0) begin : g_first
      assign rows[i] = ACC_BITS'({!digit_negative[i], digit_negative[i], digit_negative[i], field});
    end else if (i < SIGNED_ROWS - 1) begin : g_middle
      assign rows[i] = (ACC_BITS'({1'b1, !digit_negative[i], field}) << (2 * i)) | (ACC_BITS'(digit_negative[i-1]) << (2 * i - 2));
    end else begin : g_last
      assign rows[i] = ({ACC_BITS{1'b1}} << (2 * i + FIELD_BITS + 1)) | (ACC_BITS'({!digit_negative[i], field}) << (2 * i)) | (ACC_BITS'(digit_negative[i-1]) << (2 * i - 2));
    end
  end

  // the top digit is the multiplier's last bit and never negative
  assign top_product = multiplicand & {LIMB_BITS{multiplier[DIGIT_BITS-1]}};
  assign rows[ROWS-1] = (ACC_BITS'(top_product) << (2 * SIGNED_ROWS)) | (ACC_BITS'(digit_negative[SIGNED_ROWS-1]) << (2 * SIGNED_ROWS - 2));

endmodule
