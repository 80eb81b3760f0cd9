module ring_tb;

  localparam realtime CLK_HALF = 555.5;
  localparam realtime RING_HALF = 5000.0;
  localparam logic [7:0] IDLE = 8'h80;
  localparam logic [7:0] UPDATE = 8'h81;
  localparam logic [5:0] CORE_RESET_CONFIG = 6'b10_1111;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [7:0] ring_in = IDLE;
  logic [1:0] apply = 2'b00;
  logic apply_random = 1'b0;

  logic core_rst;
  logic [2:0][7:0] ring_link;
  logic [1:0][5:0] xfer_data;
  logic [1:0] xfer_req;
  logic [1:0] xfer_ack;
  logic [1:0][3:0] ctx_enable;
  logic [1:0] save_access;
  logic [1:0] operand_read;
  logic [1:0][6:0] config_probe;
  logic [1:0] pending_probe;
  logic [1:0] ring_rst_probe;
  logic [1:0] ack_seen_probe;

  // unrelated start offsets; clk drifts 1 ps against ring_clk every ring_clk cycle
  initial begin
    #141.421;
    forever #CLK_HALF clk = !clk;
  end

  initial begin
    #2718.28;
    forever #RING_HALF ring_clk = !ring_clk;
  end

  // two blocks in series on one ring
  assign ring_link[0] = ring_in;

  vmm_reset_sync u_core_reset_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .rst  (core_rst)
  );

  for (genvar b = 0; b < 2; b++) begin : block
    vmm_ring u_ring (
      .ring_clk  (ring_clk),
      .ring_rst_n(ring_rst_n),
      .ring_in   (ring_link[b]),
      .ring_out  (ring_link[b+1]),
      .xfer_data (xfer_data[b]),
      .xfer_req  (xfer_req[b]),
      .xfer_ack  (xfer_ack[b])
    );

    vmm_config u_config (
      .clk             (clk),
      .rst             (core_rst),
      .ring_rst_n      (ring_rst_n),
      .xfer_data       (xfer_data[b]),
      .xfer_req        (xfer_req[b]),
      .xfer_ack        (xfer_ack[b]),
      .apply           (apply[b]),
      .cfg_ctx_enable  (ctx_enable[b]),
      .cfg_save_access (save_access[b]),
      .cfg_operand_read(operand_read[b])
    );

    assign config_probe[b] = u_ring.config_bits;
    assign pending_probe[b] = u_ring.update_pending;
    assign ring_rst_probe[b] = u_ring.ring_rst;
    assign ack_seen_probe[b] = |u_ring.u_ack_sync.sync_stage;
  end

  function automatic logic [5:0] config_of(int b);
    return {operand_read[b], save_access[b], ctx_enable[b]};
  endfunction

  task automatic fail(string message);
    $fatal(1, "FAIL at %t: %s", $realtime, message);
  endtask

  // ring reference model
  logic [1:0] model_reset_stage = 2'b00;
  logic [1:0][7:0] model_out;
  logic [1:0][6:0] model_config;
  logic model_valid = 1'b0;

  always @(posedge ring_clk) begin
    model_reset_stage <= {model_reset_stage[0], ring_rst_n};
    if (!model_reset_stage[1]) begin
      model_out <= {IDLE, IDLE};
      model_config <= {2{7'h2f}};
      model_valid <= 1'b1;
    end else begin
      for (int b = 0; b < 2; b++) begin
        logic [7:0] byte_in;
        byte_in = b == 0 ? ring_in : model_out[0];
        if (byte_in[7]) begin
          model_out[b] <= byte_in;
        end else begin
          model_out[b] <= {1'b0, model_config[b]};
          model_config[b] <= byte_in[6:0];
        end
      end
    end
  end

  // ring side monitors
  logic [1:0][5:0] previous_data;
  logic [1:0] previous_req = 2'b00;
  int request_count [2] = '{0, 0};

  always @(negedge ring_clk) begin
    if (model_valid) begin
      for (int b = 0; b < 2; b++) begin
        if (ring_link[b+1] !== model_out[b]) begin
          fail($sformatf("block %0d ring_out %h, model %h", b, ring_link[b+1], model_out[b]));
        end
        if (config_probe[b] !== model_config[b]) begin
          fail($sformatf("block %0d configuration register %h, model %h", b, config_probe[b], model_config[b]));
        end
        if (xfer_data[b] !== previous_data[b] && !(xfer_req[b] && !previous_req[b])) begin
          fail($sformatf("block %0d xfer_data moved outside a request start", b));
        end
        if (xfer_req[b] && !previous_req[b]) begin
          request_count[b]++;
        end
      end
    end
    previous_data <= xfer_data;
    previous_req <= xfer_req;
  end

  for (genvar b = 0; b < 2; b++) begin : request_check
    always @(posedge xfer_req[b]) begin
      if (xfer_ack[b] !== 1'b0) begin
        fail($sformatf("block %0d request raised while the acknowledge is open", b));
      end
    end
  end

  // clk side history of taken configurations
  logic [5:0] history [2][$];
  logic [1:0][5:0] last_config;
  logic last_core_rst = 1'b1;
  int late_takes = 0;

  always @(negedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (config_of(b) !== last_config[b] && !last_core_rst) begin
        if (config_of(b) !== xfer_data[b]) begin
          fail($sformatf("block %0d took %h while xfer_data is %h", b, config_of(b), xfer_data[b]));
        end
        if (!xfer_req[b]) begin
          late_takes++;
        end
        history[b].push_back(config_of(b));
      end
      last_config[b] <= config_of(b);
    end
    last_core_rst <= core_rst;
  end

  // handshake flip-flop model for the reset edge checks
  logic ready_model = 1'b0;

  always @(posedge clk) begin
    if (core_rst) begin
      ready_model <= 1'b0;
    end else begin
      ready_model <= 1'b1;
    end
  end

  always @(posedge clk) begin
    #100;
    if (apply_random) begin
      apply = 2'($urandom_range(0, 3));
    end
  end

  // stimulus helpers
  task automatic send_bytes(input logic [7:0] bytes [$]);
    foreach (bytes[i]) begin
      @(posedge ring_clk);
      #1000;
      ring_in = bytes[i];
    end
    @(posedge ring_clk);
    #1000;
    ring_in = IDLE;
  endtask

  task automatic configure(input logic [6:0] config_0, input logic [6:0] config_1);
    send_bytes('{{1'b0, config_1}, {1'b0, config_0}, UPDATE});
  endtask

  task automatic set_apply(input logic [1:0] value);
    apply_random = 1'b0;
    @(posedge clk);
    #100;
    apply = value;
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic wait_settled();
    int quiet = 0;
    int waited = 0;
    while (quiet < 8) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("handshake did not settle: req %b ack %b pending %b ring reset %b", xfer_req, xfer_ack, pending_probe, ring_rst_probe));
      end
      if (xfer_req == 0 && xfer_ack == 0 && pending_probe == 0 && ring_rst_probe == 0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic expect_config(int b, logic [5:0] expected, string what);
    if (config_of(b) !== expected) begin
      fail($sformatf("%s: block %0d configuration %h, expected %h", what, b, config_of(b), expected));
    end
  endtask

  task automatic clear_history();
    history[0].delete();
    history[1].delete();
  endtask

  task automatic expect_history(int b, int count, logic [6:0] first_taken, logic [6:0] second_taken, string what);
    logic [5:0] expected [$];
    expected.push_back(first_taken[5:0]);
    if (count == 2) begin
      expected.push_back(second_taken[5:0]);
    end
    if (history[b] != expected) begin
      fail($sformatf("%s: block %0d took %p, expected %p", what, b, history[b], expected));
    end
  endtask

  task automatic apply_known(input logic [6:0] config_0, input logic [6:0] config_1);
    set_apply(2'b11);
    configure(config_0, config_1);
    wait_settled();
    expect_config(0, config_0[5:0], "configure");
    expect_config(1, config_1[5:0], "configure");
  endtask

  function automatic logic [6:0] random_config();
    logic [6:0] value;
    value = 7'($urandom);
    while (value[5:0] == CORE_RESET_CONFIG) begin
      value = 7'($urandom);
    end
    return value;
  endfunction

  // core reset edges
  task automatic core_reset_edges(realtime phase);
    wait_ring(2);
    @(posedge clk);
    if (ready_model !== 1'b1) begin
      fail("handshake model not ready before the core reset");
    end
    #phase;
    rst_n = 1'b0;
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      @(posedge clk);
      #50;
      if (ready_model !== (edge_count < 3)) begin
        fail($sformatf("ready %b at clk edge %0d after rst_n fell", ready_model, edge_count));
      end
    end
    expect_config(0, CORE_RESET_CONFIG, "core reset");
    expect_config(1, CORE_RESET_CONFIG, "core reset");
    #(phase - 50);
    rst_n = 1'b1;
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(posedge clk);
      #50;
      if (ready_model !== (edge_count == 3)) begin
        fail($sformatf("ready %b at clk edge %0d after rst_n rose", ready_model, edge_count));
      end
    end
  endtask

  // minimum ring reset and the first byte after it
  task automatic ring_reset_first_byte();
    wait_settled();
    @(posedge ring_clk);
    #2000;
    ring_rst_n = 1'b0;
    wait_ring(3);
    #1000;
    ring_in = UPDATE;
    @(posedge ring_clk);
    #2000;
    ring_rst_n = 1'b1;

    @(posedge ring_clk);
    #1000;
    ring_in = 8'h33;
    @(posedge ring_clk);
    #1000;
    if (ring_link[1] !== IDLE || config_probe[0] !== 7'h2f) begin
      fail("byte at the second ring_clk edge after reset was taken");
    end
    ring_in = 8'h55;
    @(posedge ring_clk);
    #1000;
    if (ring_link[1] !== 8'h2f || config_probe[0] !== 7'h55) begin
      fail("byte at the third ring_clk edge after reset was not taken");
    end
    ring_in = IDLE;

    wait_ring(4);
    if (xfer_req !== 2'b00 || pending_probe !== 2'b00) begin
      fail("update during ring reset was not ignored");
    end
    set_apply(2'b11);
    send_bytes('{UPDATE});
    wait_settled();
    expect_config(0, 6'h15, "first byte after ring reset");
    expect_config(1, 6'h2f, "first byte after ring reset");
  endtask

  // sweeps and scenarios
  int outcome_old [2] = '{0, 0};
  int outcome_new [2] = '{0, 0};
  int retaken = 0;

  task automatic ring_reset_sweep_step(realtime offset);
    logic [6:0] old_config [2];
    logic [6:0] new_config [2];
    logic [5:0] held_data;
    for (int b = 0; b < 2; b++) begin
      old_config[b] = random_config();
      new_config[b] = old_config[b] ^ 7'h3f;
    end
    apply_known(old_config[0], old_config[1]);
    set_apply(2'b00);
    clear_history();

    // the update is sampled 50 ns after this edge
    @(posedge ring_clk);
    fork
      send_bytes('{IDLE, {1'b0, new_config[1]}, {1'b0, new_config[0]}, UPDATE});
      begin
        #(50000 + offset);
        ring_rst_n = 1'b0;
        #40000;
        held_data = xfer_data[0];
        ring_rst_n = 1'b1;
      end
      begin
        #(50000 + 9500);
        @(posedge clk);
        #100;
        apply = 2'b11;
      end
    join

    wait_settled();
    if (xfer_data[0] !== held_data) begin
      fail("xfer_data changed after the ring reset");
    end
    for (int b = 0; b < 2; b++) begin
      if (config_of(b) === old_config[b][5:0] && history[b].size() == 0) begin
        outcome_old[b]++;
      end else if (config_of(b) === new_config[b][5:0] && history[b].size() == 1) begin
        outcome_new[b]++;
      end else begin
        fail($sformatf("ring reset at %0.2f ns: block %0d took %p, old %h, new %h", offset / 1000.0, b,
                       history[b], old_config[b][5:0], new_config[b][5:0]));
      end
    end
  endtask

  task automatic core_reset_sweep_step(realtime offset);
    logic [6:0] old_config [2];
    logic [6:0] new_config [2];
    logic [1:0] open_after_reset;
    for (int b = 0; b < 2; b++) begin
      old_config[b] = random_config();
      new_config[b] = old_config[b] ^ 7'h3f;
      if (new_config[b][5:0] == CORE_RESET_CONFIG) begin
        new_config[b] = old_config[b];
        old_config[b] = old_config[b] ^ 7'h3f;
      end
    end
    apply_known(old_config[0], old_config[1]);
    set_apply(2'b00);

    // the update is sampled 50 ns after this edge
    @(posedge ring_clk);
    fork
      send_bytes('{IDLE, {1'b0, new_config[1]}, {1'b0, new_config[0]}, UPDATE});
      begin
        #(50000 + offset);
        rst_n = 1'b0;
        #(4 * 2 * CLK_HALF);
        rst_n = 1'b1;
        @(negedge core_rst);
        open_after_reset = xfer_req & ~ack_seen_probe;
      end
      begin
        #(50000 + 9500);
        @(posedge clk);
        #100;
        apply = 2'b11;
      end
    join

    wait_settled();
    for (int b = 0; b < 2; b++) begin
      if (open_after_reset[b]) begin
        retaken++;
        expect_config(b, new_config[b][5:0], "request open after a core reset");
      end else if (config_of(b) !== new_config[b][5:0] && config_of(b) !== CORE_RESET_CONFIG) begin
        fail($sformatf("core reset at %0.2f ns: block %0d configuration %h", offset / 1000.0, b, config_of(b)));
      end
    end
  endtask

  initial begin
    logic [6:0] first [2];
    logic [6:0] second [2];
    logic [6:0] previous [2];
    logic [7:0] traffic [$];
    logic [7:0] seen [$];
    logic [7:0] expected_bytes [$];
    int count_before [2];

    // power-up
    $timeformat(-9, 3, " ns", 0);
    wait_ring(5);
    @(posedge ring_clk);
    #2000;
    ring_rst_n = 1'b1;
    @(posedge clk);
    #300;
    rst_n = 1'b1;
    wait_ring(4);
    expect_config(0, CORE_RESET_CONFIG, "power-up");
    expect_config(1, CORE_RESET_CONFIG, "power-up");

    core_reset_edges(100.0);
    core_reset_edges(555.5);
    core_reset_edges(1011.0);
    $display("core reset edges: pass");

    ring_reset_first_byte();
    $display("minimum ring reset and first byte: pass");

    // forwarding and whole updates
    previous = '{7'h55, 7'h2f};
    for (int i = 0; i < 16; i++) begin
      first[0] = random_config();
      first[1] = random_config();
      set_apply(2'b00);
      apply_random = 1'b1;
      seen.delete();
      fork
        configure(first[0], first[1]);
        repeat (6) begin
          @(negedge ring_clk);
          if (ring_link[2] !== IDLE) begin
            seen.push_back(ring_link[2]);
          end
        end
      join
      expected_bytes = '{{1'b0, previous[1]}, {1'b0, previous[0]}, UPDATE};
      if (seen != expected_bytes) begin
        fail($sformatf("block 1 forwarded %p", seen));
      end
      wait_settled();
      expect_config(0, first[0][5:0], "update");
      expect_config(1, first[1][5:0], "update");
      previous = first;
    end

    count_before = request_count;
    traffic.delete();
    for (int i = 0; i < 64; i++) begin
      logic [7:0] value;
      value = 8'($urandom);
      if (value == UPDATE) begin
        value = 8'hc1;
      end
      traffic.push_back(value);
    end
    send_bytes(traffic);
    wait_ring(4);
    if (request_count != count_before) begin
      fail("a command other than update raised a request");
    end
    $display("forwarding and update: pass");

    // back to back updates
    for (int i = 0; i < 8; i++) begin
      first[0] = random_config();
      first[1] = random_config();
      second[0] = first[0] ^ 7'h2a;
      second[1] = first[1] ^ 7'h15;
      apply_known(second[0] ^ 7'h3f, second[1] ^ 7'h3f);
      clear_history();
      if (i % 2 == 0) begin
        set_apply(2'b11);
      end else begin
        apply_random = 1'b1;
      end
      send_bytes('{{1'b0, first[1]}, {1'b0, first[0]}, UPDATE, {1'b0, second[1]}, {1'b0, second[0]}, UPDATE});
      wait_settled();
      expect_history(0, 2, first[0], second[0], "back to back");
      expect_history(1, 2, first[1], second[1], "back to back");
    end

    count_before = request_count;
    clear_history();
    set_apply(2'b11);
    send_bytes('{{1'b0, first[1]}, {1'b0, first[0]}, UPDATE, UPDATE});
    wait_settled();
    if (request_count[0] != count_before[0] + 2 || request_count[1] != count_before[1] + 2) begin
      fail("two update commands did not make two requests");
    end
    expect_history(0, 1, first[0], first[0], "repeated update");
    expect_history(1, 1, first[1], first[1], "repeated update");
    $display("back to back updates: pass");

    // pending update while apply is held at 0
    first[0] = random_config();
    first[1] = random_config();
    second[0] = first[0] ^ 7'h3f;
    second[1] = first[1] ^ 7'h3f;
    previous[0] = first[0] ^ 7'h0f;
    previous[1] = first[1] ^ 7'h30;
    apply_known(previous[0], previous[1]);
    clear_history();
    set_apply(2'b00);
    configure(first[0], first[1]);
    wait_ring(50);
    if (xfer_req !== 2'b11) begin
      fail("request not open while apply is 0");
    end
    configure(second[0], second[1]);
    wait_ring(300);
    if (pending_probe !== 2'b11 || xfer_req !== 2'b11) begin
      fail("update not held pending");
    end
    expect_config(0, previous[0][5:0], "apply held at 0");
    expect_config(1, previous[1][5:0], "apply held at 0");
    set_apply(2'b11);
    wait_settled();
    expect_history(0, 2, first[0], second[0], "pending update");
    expect_history(1, 2, first[1], second[1], "pending update");
    $display("pending update: pass");

    // ring reset in mid-shift
    first[0] = random_config();
    first[1] = random_config();
    apply_known(first[0], first[1]);
    clear_history();
    count_before = request_count;
    traffic.delete();
    for (int i = 0; i < 12; i++) begin
      traffic.push_back({1'b0, 7'($urandom)});
    end
    fork
      send_bytes(traffic);
      begin
        wait_ring(5);
        #3000;
        ring_rst_n = 1'b0;
        #40000;
        ring_rst_n = 1'b1;
      end
    join
    wait_settled();
    if (request_count != count_before || history[0].size() != 0 || history[1].size() != 0) begin
      fail("ring reset in mid-shift reached the clk side");
    end
    expect_config(0, first[0][5:0], "ring reset in mid-shift");
    expect_config(1, first[1][5:0], "ring reset in mid-shift");
    apply_known(first[0] ^ 7'h3f, first[1] ^ 7'h3f);
    $display("ring reset in mid-shift: pass");

    // ring reset with a request open and apply at 0
    first[0] = random_config();
    first[1] = random_config();
    apply_known(first[0], first[1]);
    clear_history();
    set_apply(2'b00);
    configure(first[0] ^ 7'h3f, first[1] ^ 7'h3f);
    wait_ring(20);
    if (xfer_req !== 2'b11) begin
      fail("request not open before the ring reset");
    end
    @(posedge ring_clk);
    #4000;
    ring_rst_n = 1'b0;
    wait_ring(4);
    ring_rst_n = 1'b1;
    wait_ring(1);
    if (xfer_req !== 2'b00) begin
      fail("ring reset did not withdraw the request");
    end
    set_apply(2'b11);
    wait_settled();
    if (history[0].size() != 0 || history[1].size() != 0) begin
      fail("withdrawn request was taken");
    end
    apply_known(first[0] ^ 7'h15, first[1] ^ 7'h2a);
    $display("ring reset with a request open: pass");

    // ring reset swept over a whole handshake
    for (realtime offset = -35000.0; offset <= 65000.0; offset += 370.0) begin
      ring_reset_sweep_step(offset);
    end
    $display("ring reset sweep: old %0d/%0d, new %0d/%0d, taken during withdrawal %0d",
             outcome_old[0], outcome_old[1], outcome_new[0], outcome_new[1], late_takes);
    if (outcome_old[0] == 0 || outcome_new[0] == 0 || outcome_old[1] == 0 || outcome_new[1] == 0) begin
      fail("ring reset sweep missed an outcome");
    end

    // core reset with a request open and apply at 0
    first[0] = random_config();
    first[1] = random_config();
    apply_known(first[0], first[1]);
    set_apply(2'b00);
    configure(first[0] ^ 7'h3f, first[1] ^ 7'h3f);
    wait_ring(10);
    @(posedge clk);
    #300;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    expect_config(0, CORE_RESET_CONFIG, "core reset during a request");
    expect_config(1, CORE_RESET_CONFIG, "core reset during a request");
    if (xfer_req !== 2'b11) begin
      fail("core reset withdrew the request");
    end
    set_apply(2'b11);
    wait_settled();
    expect_config(0, first[0][5:0] ^ 6'h3f, "request taken again after a core reset");
    expect_config(1, first[1][5:0] ^ 6'h3f, "request taken again after a core reset");
    $display("core reset during a request: pass");

    // core reset swept over a whole handshake
    for (realtime offset = -10000.0; offset <= 65000.0; offset += 230.0) begin
      core_reset_sweep_step(offset);
    end
    $display("core reset sweep: requests taken again %0d", retaken);
    if (retaken == 0) begin
      fail("core reset sweep never left a request open");
    end

    // core reset clears the clk side only
    first[0] = random_config();
    first[1] = random_config();
    apply_known(first[0], first[1]);
    count_before = request_count;
    @(posedge clk);
    #300;
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    wait_settled();
    expect_config(0, CORE_RESET_CONFIG, "core reset");
    expect_config(1, CORE_RESET_CONFIG, "core reset");
    if (request_count != count_before || config_probe[0] !== first[0] || config_probe[1] !== first[1]) begin
      fail("core reset disturbed the ring");
    end
    send_bytes('{UPDATE});
    wait_settled();
    expect_config(0, first[0][5:0], "update after a core reset");
    expect_config(1, first[1][5:0], "update after a core reset");
    $display("core reset values: pass");

    $display("PASS");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL: simulation timeout");
  end

endmodule
