module vmm_issue_decode
  import vmm_pkg::*;
(
  input  logic [31:0] issue_op,
  input  logic [3:0]  cfg_ctx_enable,
  input  logic        cfg_save_access,
  input  logic        cfg_operand_read,
  input  logic [7:0]  window,
  input  logic [7:0]  window_next,
  input  logic        advance,
  input  logic        take,
  input  logic        free,
  output logic        mul,
  output logic        other,
  output logic        ready
);

  logic [3:0] code;
  logic [3:0] area;
  logic [6:0] limbs;
  logic       enabled;
  logic       row;
  logic       load;
  logic       read;
  logic       state;
  logic       norm;
  logic       beyond;
  logic       work;

  // (count - 7) / 2 rounded down, for a count of 7 or more
  function automatic logic [6:0] limbs_done(input logic [7:0] count);
    return count[7:1] + {6'd0, count[0]} - 7'd4;
  endfunction

  assign code = issue_op[31:28];
  assign area = issue_op[25:22];
  assign limbs = issue_op[22:16];
  assign enabled = cfg_ctx_enable[issue_op[27:26]];

  // legal ops under the configuration of this cycle
  assign mul = code == OPCODE_MUL && enabled && issue_op[24:23] == 2'd0 && issue_op[15:0] == 16'd0 &&
               limbs >= 7'd2 && limbs <= 7'd80;

  assign row = issue_op[19:16] <= 4'd9 && issue_op[21:20] == 2'd0 && issue_op[15:0] == 16'd0;
  assign load = code == OPCODE_LOAD && enabled && row &&
                (area == AREA_A || area == AREA_B || area == AREA_M || (area == AREA_SAVE && cfg_save_access));
  assign read = code == OPCODE_READ && enabled && row &&
                (area == AREA_R || ((area == AREA_A || area == AREA_M) && cfg_operand_read) ||
                 (area == AREA_SAVE && cfg_save_access));
  assign state = (code == OPCODE_SAVE || code == OPCODE_RESTORE) && enabled && issue_op[25:0] == 26'd0;
  assign norm = code == OPCODE_NORM && issue_op[27:0] == 28'd0;
  assign other = load || read || state || norm;

  // a pass after the last: the window that the op will see is beyond 2k+6
  assign beyond = advance ? window_next >= 8'd7 && limbs <= limbs_done(window_next) :
                            window >= 8'd7 && limbs <= limbs_done(window);

  assign work = other || (mul && (issue_op[25] || !beyond));

  // issue_ready for the next cycle: an op that does nothing (NOP, illegal op,
  // pass after the last) leaves it high
  assign ready = free && !(take && work);

endmodule
