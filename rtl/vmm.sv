module vmm (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         issue_valid,
  output logic         issue_ready,
  input  logic [31:0]  issue_op,
  input  logic         opnd_valid,
  output logic         opnd_ready,
  input  logic [511:0] opnd_data,
  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [511:0] wb_data,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic rst;
  logic lane_rst;

  logic [5:0] xfer_data;
  logic xfer_req;
  logic xfer_ack;
  logic apply;
  logic [3:0] cfg_ctx_enable;
  logic cfg_save_access;
  logic cfg_operand_read;

  logic operand_full;
  logic operand_release;
  logic [7:0] window;

  logic [7:0] slot_mac;
  logic slot_last;
  logic slot_fold;
  logic [2:0] slot_op;
  logic [2:0] slot_op_word;
  logic slot_source_limb;
  logic slot_source_newest;
  logic slot_source_copy;
  logic [4:0] slot_entry;
  logic [15:0] slot_newest_select;
  logic slot_fill;
  logic [1:0] slot_fill_row;
  logic slot_capture;
  logic slot_capture_result;
  logic slot_capture_buffer;
  logic [2:0] slot_capture_slot;
  logic slot_row_restore;
  logic [1:0] slot_row_restore_buffer;
  logic slot_row_clear;
  logic slot_wrap;
  logic slot_collect;
  logic slot_keep_upper;
  logic [7:0] slot_access;
  logic slot_write;
  logic [1:0] slot_kind;
  logic [5:0] slot_word;
  logic [7:0] slot_position;
  logic [1:0] slot_read_index;
  logic [1:0] slot_context;
  logic slot_data_lane;
  logic [4:0] slot_row_select;
  logic slot_operand_plain;
  logic slot_operand_copy;
  logic [3:0] slot_operand_b;

  logic [51:0] bcast_limb;
  logic [7:0] bcast_mac;
  logic bcast_last;
  logic bcast_fold;
  logic [2:0] bcast_op;
  logic [2:0] bcast_word;
  logic [51:0] newest_digit;
  logic [63:0] chain_first;

  logic [7:0][63:0] read_data;
  logic [7:0][63:0] save_word;
  logic [7:0][63:0] lane_result;
  logic [7:0][63:0] chain;
  logic [7:0][63:0] chain_in;
  logic [7:0] fold;
  logic [7:0][63:0] operand_word;
  logic [7:0][63:0] row_word;
  logic [7:0] lane_scan_out;

  // resets
  vmm_reset_sync u_reset_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .rst  (rst)
  );

  always_ff @(posedge clk) begin
    lane_rst <= rst;
  end

  // configuration ring
  vmm_ring u_ring (
    .ring_clk  (ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in   (ring_in),
    .ring_out  (ring_out),
    .xfer_data (xfer_data),
    .xfer_req  (xfer_req),
    .xfer_ack  (xfer_ack)
  );

  vmm_config u_config (
    .clk             (clk),
    .rst             (rst),
    .ring_rst_n      (ring_rst_n),
    .xfer_data       (xfer_data),
    .xfer_req        (xfer_req),
    .xfer_ack        (xfer_ack),
    .apply           (apply),
    .cfg_ctx_enable  (cfg_ctx_enable),
    .cfg_save_access (cfg_save_access),
    .cfg_operand_read(cfg_operand_read)
  );

  // sequencer
  vmm_sequencer u_sequencer (
    .clk                    (clk),
    .rst                    (rst),
    .issue_valid            (issue_valid),
    .issue_ready            (issue_ready),
    .issue_op               (issue_op),
    .cfg_ctx_enable         (cfg_ctx_enable),
    .cfg_save_access        (cfg_save_access),
    .cfg_operand_read       (cfg_operand_read),
    .apply                  (apply),
    .operand_full           (operand_full),
    .operand_release        (operand_release),
    .writeback_valid        (wb_valid),
    .counter_data           (read_data[0][7:0]),
    .window                 (window),
    .slot_mac               (slot_mac),
    .slot_last              (slot_last),
    .slot_fold              (slot_fold),
    .slot_op                (slot_op),
    .slot_op_word           (slot_op_word),
    .slot_source_limb       (slot_source_limb),
    .slot_source_newest     (slot_source_newest),
    .slot_source_copy       (slot_source_copy),
    .slot_entry             (slot_entry),
    .slot_newest_select     (slot_newest_select),
    .slot_fill              (slot_fill),
    .slot_fill_row          (slot_fill_row),
    .slot_capture           (slot_capture),
    .slot_capture_result    (slot_capture_result),
    .slot_capture_buffer    (slot_capture_buffer),
    .slot_capture_slot      (slot_capture_slot),
    .slot_row_restore       (slot_row_restore),
    .slot_row_restore_buffer(slot_row_restore_buffer),
    .slot_row_clear         (slot_row_clear),
    .slot_wrap              (slot_wrap),
    .slot_collect           (slot_collect),
    .slot_keep_upper        (slot_keep_upper),
    .slot_access            (slot_access),
    .slot_write             (slot_write),
    .slot_kind              (slot_kind),
    .slot_word              (slot_word),
    .slot_position          (slot_position),
    .slot_read_index        (slot_read_index),
    .slot_context           (slot_context),
    .slot_data_lane         (slot_data_lane),
    .slot_row_select        (slot_row_select),
    .slot_operand_plain     (slot_operand_plain),
    .slot_operand_copy      (slot_operand_copy),
    .slot_operand_b         (slot_operand_b)
  );

  // limb buffer, broadcast and wrap
  vmm_broadcast u_broadcast (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .mac          (slot_mac),
    .last         (slot_last),
    .fold         (slot_fold),
    .op           (slot_op),
    .op_word      (slot_op_word),
    .source_limb  (slot_source_limb),
    .source_newest(slot_source_newest),
    .source_copy  (slot_source_copy),
    .entry        (slot_entry),
    .fill         (slot_fill),
    .fill_row     (slot_fill_row),
    .wrap         (slot_wrap),
    .read_data    (read_data),
    .newest_digit (newest_digit),
    .chain_last   (chain[7]),
    .bcast_limb   (bcast_limb),
    .bcast_mac    (bcast_mac),
    .bcast_last   (bcast_last),
    .bcast_fold   (bcast_fold),
    .bcast_op     (bcast_op),
    .bcast_word   (bcast_word),
    .chain_first  (chain_first)
  );

  // quotient and result row buffers
  vmm_row_buffers u_row_buffers (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .capture       (slot_capture),
    .capture_result(slot_capture_result),
    .capture_buffer(slot_capture_buffer),
    .capture_slot  (slot_capture_slot),
    .chain_digit   (chain[7][51:0]),
    .restore       (slot_row_restore),
    .restore_buffer(slot_row_restore_buffer),
    .read_data     (read_data),
    .clear         (slot_row_clear),
    .newest        (slot_source_newest),
    .newest_select (slot_newest_select),
    .newest_digit  (newest_digit),
    .window        (window),
    .select        (slot_row_select),
    .row_word      (row_word)
  );

  // operand register
  vmm_operand u_operand (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .opnd_valid  (opnd_valid),
    .opnd_ready  (opnd_ready),
    .opnd_data   (opnd_data),
    .release_row (operand_release),
    .select_plain(slot_operand_plain),
    .select_copy (slot_operand_copy),
    .select_b    (slot_operand_b),
    .keep_upper  (slot_keep_upper),
    .full        (operand_full),
    .lane_word   (operand_word)
  );

  // write-back register
  vmm_collect u_collect (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .collect    (slot_collect),
    .keep_upper (slot_keep_upper),
    .lane_result(lane_result),
    .wb_valid   (wb_valid),
    .wb_ready   (wb_ready),
    .wb_data    (wb_data)
  );

  // lanes and their memories; only lane 7 folds, lane 0 takes the wrap
  assign chain_in = {chain[6:0], chain_first};
  assign fold = {bcast_fold, 7'd0};

  for (genvar lane = 0; lane < 8; lane++) begin : lanes
    vmm_lane u_lane (
      .clk       (clk),
      .rst       (lane_rst),
      .bcast_limb(bcast_limb),
      .bcast_mac (bcast_mac[lane]),
      .bcast_last(bcast_last),
      .bcast_fold(fold[lane]),
      .bcast_op  (bcast_op),
      .bcast_word(bcast_word),
      .mem_rdata (read_data[lane]),
      .mem_wdata (save_word[lane]),
      .chain_in  (chain_in[lane]),
      .chain_out (chain[lane]),
      .res_out   (lane_result[lane]),
      .scan_en   (scan_en),
      .scan_in   (scan_in[lane]),
      .scan_out  (lane_scan_out[lane])
    );

    vmm_sram #(
      .LANE(lane)
    ) u_sram (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .access       (slot_access[lane]),
      .write        (slot_write),
      .kind         (slot_kind),
      .word         (slot_word),
      .position     (slot_position),
      .read_index   (slot_read_index),
      .context_index(slot_context),
      .data_lane    (slot_data_lane),
      .operand_word (operand_word[lane]),
      .row_word     (row_word[lane]),
      .save_word    (save_word[lane]),
      .read_data    (read_data[lane])
    );
  end

  // chains are stitched in layout
  assign scan_out = '0;

endmodule
