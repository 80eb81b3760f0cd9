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

endpackage
