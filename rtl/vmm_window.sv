module vmm_window (
  input  logic [7:0] window,
  input  logic [7:0] window_plus,
  input  logic [6:0] limb_top,
  output logic       elements,
  output logic       newest,
  output logic [3:0] row_high,
  output logic [3:0] row_low,
  output logic [4:0] offset_last,
  output logic [7:0] position,
  output logic [1:0] reads,
  output logic       copy,
  output logic       fold,
  output logic       final_window,
  output logic       quotient_due,
  output logic       quotient_full,
  output logic       result_due,
  output logic [3:0] result_row
);

  logic [2:0] window_class;
  logic [4:0] group;
  logic signed [6:0] row_base;
  logic [3:0] limb_rows;
  logic class_present;
  logic borrow;
  logic [3:0] class_rows;
  logic signed [6:0] low_bound;
  logic [3:0] span;
  logic [4:0] last_offset;
  logic [5:0] quotient_index;
  logic [8:0] result_start;

  // class, row base and the class's row count
  assign window_class = window_plus[2:0];
  assign group = window_plus[7:3];
  assign row_base = $signed({1'b0, group}) - 7'sd1;
  assign limb_rows = limb_top[6:3];
  assign class_present = limb_top >= {4'd0, window_class};
  assign class_rows = 4'((limb_top - {4'd0, window_class}) >> 3);

  // rows of the stored elements, newest quotient at row 1
  assign low_bound = row_base - $signed({3'd0, class_rows});
  assign row_high = (row_base > $signed({3'd0, limb_rows})) ? limb_rows : row_base[3:0];
  assign row_low = (low_bound < 7'sd0) ? 4'd0 : low_bound[3:0];
  // limb rows plus class rows reach the row base, written without an adder:
  // the class has limb_rows - borrow rows, so the test is 2 limb_rows + 1 -
  // borrow >= group
  assign borrow = window_class > limb_top[2:0];
  assign elements = window >= 8'd7 && class_present && {limb_rows, !borrow} >= group;
  assign newest = elements && row_low <= 4'd1 && row_high >= 4'd1;

  // position span and row reads
  assign span = row_high - row_low;
  always_comb begin
    if (row_low == 4'd0) begin
      last_offset = {row_high, 1'b0};
    end else if (row_low == 4'd1) begin
      last_offset = {row_high - 4'd1, 1'b0};
    end else begin
      last_offset = {span, 1'b1};
    end
  end

  assign offset_last = last_offset;
  assign position = {5'd0, window_class} * 8'd21 + {3'd0, row_base[3:0] - row_high, 1'b0};
  assign reads = elements ? last_offset[4:3] + 2'd1 : 2'd0;

  // copy product, fold and the last window
  assign copy = window >= 8'd8 && window <= {1'b0, limb_top} + 8'd8;
  assign fold = window >= 8'd7 && window <= {1'b0, limb_top} + 8'd7;
  assign final_window = window == {limb_top, 1'b0} + 8'd8;

  // row writes due in this window
  assign quotient_index = window[7:3] - 5'd2;
  assign quotient_due = window[2:0] == 3'd0 && window >= 8'd16 && quotient_index[3:0] <= limb_rows &&
                        quotient_index[5:4] == 2'd0;
  assign quotient_full = {quotient_index[3:0], 3'd7} <= limb_top;
  assign result_start = {1'b0, window} - {2'd0, limb_top} - 9'd17;
  assign result_due = !result_start[8] && result_start[2:0] == 3'd0 && result_start[7:3] <= {1'b0, limb_rows};
  assign result_row = result_start[6:3];

endmodule
