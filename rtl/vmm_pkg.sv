package vmm_pkg;

  localparam int LIMB_BITS = 52;
  localparam int DIGIT_BITS = 52;
  localparam int ACC_BITS = 116;
  localparam int CHAIN_BITS = 64;
  localparam int WORD_BITS = 64;
  localparam int LANES = 8;

  // bcast_op
  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_CLEAR = 3'd1;
  localparam logic [2:0] OP_NORM_SPLIT = 3'd2;
  localparam logic [2:0] OP_NORM_ADD = 3'd3;
  localparam logic [2:0] OP_RESTORE = 3'd4;
  localparam logic [2:0] OP_SAVE = 3'd5;
  localparam logic [2:0] OP_READ = 3'd6;

  // bcast_word
  localparam logic [2:0] WORD_SUM_LOW = 3'd0;
  localparam logic [2:0] WORD_SUM_HIGH = 3'd1;
  localparam logic [2:0] WORD_CARRY_LOW = 3'd2;
  localparam logic [2:0] WORD_CARRY_HIGH = 3'd3;
  localparam logic [2:0] WORD_CHAIN = 3'd4;

  // opcodes
  localparam logic [3:0] OPCODE_LOAD = 4'd1;
  localparam logic [3:0] OPCODE_READ = 4'd2;
  localparam logic [3:0] OPCODE_MUL = 4'd3;
  localparam logic [3:0] OPCODE_SAVE = 4'd4;
  localparam logic [3:0] OPCODE_RESTORE = 4'd5;
  localparam logic [3:0] OPCODE_NORM = 4'd6;

  // op areas
  localparam logic [3:0] AREA_A = 4'd0;
  localparam logic [3:0] AREA_B = 4'd1;
  localparam logic [3:0] AREA_M = 4'd2;
  localparam logic [3:0] AREA_R = 4'd3;
  localparam logic [3:0] AREA_SAVE = 4'd4;

endpackage
