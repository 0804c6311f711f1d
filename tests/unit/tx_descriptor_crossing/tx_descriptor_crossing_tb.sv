// Transmit descriptor crossing testbench

`timescale 1ns / 1ps

module tx_descriptor_crossing_tb;
  import tas_pkg::*;

  localparam int FRAME_TRANSACTIONS = 3;
  localparam int IDLE_CLOSE = 16;
  localparam int REGION_WORDS = 64;
  localparam int FRAMES_BEFORE_RESET = 5;
  localparam int FRAMES_AFTER_RESET = 2;
  localparam int POINTER_STATES = 8;
  localparam logic [1:0] START_FRAME = 2'd0;

  logic fabric_clk = 1'b0;
  logic line_clk = 1'b0;
  logic line_rst_n = 1'b0;
  logic test_mode = 1'b0;

  always #5 fabric_clk = ~fabric_clk;
  always #4 line_clk = ~line_clk;

  // The fabric reset reaches the aggregator's pointer flops through the reset
  // tree and the fabric-up synchroniser's D pin through a wire. Drive the two
  // as separate nets, so that a run can move one by a line cycle.
  logic pointer_rst_n = 1'b0;
  logic level_rst_n = 1'b0;

  // Up levels and the copy registers of the datapath
  logic line_up;
  logic fabric_up_in_line;
  logic fabric_up_aggregator;
  logic fabric_up_selector;

  tas_sync u_line_up_sync (
    .clk(fabric_clk),
    .rst_n(pointer_rst_n),
    .d(line_rst_n),
    .q(line_up)
  );

  tas_sync u_fabric_up_sync (
    .clk(line_clk),
    .rst_n(line_rst_n),
    .d(level_rst_n),
    .q(fabric_up_in_line)
  );

  tas_copy_reg u_fabric_up_aggregator (
    .clk(line_clk),
    .rst_n(line_rst_n),
    .d(fabric_up_in_line),
    .q(fabric_up_aggregator)
  );

  tas_copy_reg u_fabric_up_selector (
    .clk(line_clk),
    .rst_n(line_rst_n),
    .d(fabric_up_in_line),
    .q(fabric_up_selector)
  );

  // Configuration and gates, every gate open with the longest windows
  fabric_port_cfg_t fabric_cfg;
  line_port_cfg_t   line_cfg;
  gate_state_t      gate;

  initial begin
    fabric_cfg = '0;
    fabric_cfg.port_enable = 1'b1;
    fabric_cfg.idle_close = 16'(IDLE_CLOSE);
    fabric_cfg.window_margin = 8'd32;
    for (int class_index = 0; class_index < EXPRESS_CLASS; class_index++) begin
      fabric_cfg.region_base[class_index] = 9'(REGION_WORDS * class_index);
      fabric_cfg.region_words[class_index] = 10'(REGION_WORDS);
    end

    line_cfg = line_cfg_reset();
    line_cfg.port_enable = 1'b1;
    line_cfg.region_base = fabric_cfg.region_base;
    line_cfg.region_words = fabric_cfg.region_words;

    gate = '0;
    gate.open = '1;
    gate.close_cycles = '1;
    gate.longest_cycles = '1;
  end

  // Aggregator
  logic                              in_valid = 1'b0;
  logic [CLASS_BITS-1:0]             in_class = '0;
  logic [63:0]                       in_data = '0;
  logic [NUM_CLASSES-1:0]            credit;
  logic [NUM_CLASSES-1:0]            room;
  logic [NUM_CLASSES-1:0]            descriptor_valid;
  tx_descriptor_t [NUM_CLASSES-1:0]  descriptor;
  logic [NUM_CLASSES-1:0]            descriptor_pop;
  logic [NUM_CLASSES-1:0][8:0]       release_gray;
  logic [31:0]                       no_window_count;
  logic                              aggregator_idle;

  tas_tx_aggregator u_aggregator (
    .fabric_clk(fabric_clk),
    .fabric_rst_n(pointer_rst_n),
    .line_clk(line_clk),
    .line_rst_n(line_rst_n),
    .test_mode(test_mode),
    .line_up(line_up),
    .fabric_up(fabric_up_aggregator),
    .cfg(fabric_cfg),
    .in_valid(in_valid),
    .in_class(in_class),
    .in_data(in_data),
    .credit(credit),
    .room(room),
    .gate(gate),
    .express_write_enable(),
    .express_write_addr(),
    .express_write_data(),
    .preempt_write_enable(),
    .preempt_write_addr(),
    .preempt_write_data(),
    .descriptor_valid(descriptor_valid),
    .descriptor(descriptor),
    .descriptor_pop(descriptor_pop),
    .release_gray(release_gray),
    .no_window_count(no_window_count),
    .idle(aggregator_idle)
  );

  // Selector, with the merge modelled below
  logic                  merge_idle = 1'b1;
  logic                  split_legal = 1'b0;
  logic                  release_one = 1'b0;
  logic [CLASS_BITS-1:0] release_class = '0;
  logic                  start;
  logic [1:0]            start_kind;
  logic [CLASS_BITS-1:0] start_class;
  logic                  preempt;
  logic                  dropped;
  logic [7:0]            gmii_txd;
  logic                  gmii_tx_en;
  logic                  selector_idle;

  tas_tx_selector u_selector (
    .clk(line_clk),
    .rst_n(line_rst_n),
    .cfg(line_cfg),
    .gate(gate),
    .fabric_up(fabric_up_selector),
    .drain(1'b0),
    .descriptor_valid(descriptor_valid),
    .descriptor(descriptor),
    .descriptor_pop(descriptor_pop),
    .release_gray(release_gray),
    .merge_idle(merge_idle),
    .merge_quiet(merge_idle),
    .split_legal(split_legal),
    .stream_enable(1'b0),
    .stream_byte(8'd0),
    .check_byte(8'd0),
    .preempt_active(1'b0),
    .remainder_waiting(1'b0),
    .remainder_class('0),
    .continuation_need('0),
    .respond_pending(1'b0),
    .verify_pending(1'b0),
    .release_one(release_one),
    .release_class(release_class),
    .abandon_release(1'b0),
    .abandon_count(7'd0),
    .start(start),
    .start_kind(start_kind),
    .start_class(start_class),
    .preempt(preempt),
    .dropped(dropped),
    .gmii_txd(gmii_txd),
    .gmii_tx_en(gmii_tx_en),
    .idle(selector_idle)
  );

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("  FAIL: %s", what);
    end
  endtask

  // Frames queued on the fabric side and not yet started
  tx_descriptor_t queued [NUM_CLASSES][$];
  int             fill_offset [NUM_CLASSES];
  int             written [NUM_CLASSES];
  int             started = 0;
  int             unqueued_starts = 0;
  int             wrong_starts = 0;
  time            reset_edge = 0;

  // Take each started frame and release one transaction per cycle
  int                    release_left = 0;
  logic [CLASS_BITS-1:0] busy_class = '0;

  always @(posedge line_clk) begin
    tx_descriptor_t taken;
    tx_descriptor_t wanted;

    release_one <= 1'b0;

    if (!fabric_up_selector) begin
      merge_idle <= 1'b1;
      release_left = 0;
    end else if (start && start_kind == START_FRAME) begin
      taken = descriptor[start_class];
      started++;
      if (queued[start_class].size() == 0) begin
        unqueued_starts++;
        $display("  class %0d: frame started that was not queued (word %0d, %0d transactions) at line edge %0d",
                 start_class, taken.start_word, taken.transactions, line_edge());
      end else begin
        wanted = queued[start_class].pop_front();
        if (taken != wanted) begin
          wrong_starts++;
          $display("  class %0d: frame started with word %0d and %0d transactions, queued word %0d and %0d",
                   start_class, taken.start_word, taken.transactions, wanted.start_word, wanted.transactions);
        end
      end
      merge_idle <= 1'b0;
      busy_class = start_class;
      release_left = int'(taken.transactions);
    end else if (!merge_idle) begin
      if (release_left > 0) begin
        release_one <= 1'b1;
        release_class <= busy_class;
        release_left--;
      end else begin
        merge_idle <= 1'b1;
      end
    end
  end

  // Present one frame at a time, on room as the ingress does
  int send_left = 0;

  always @(posedge fabric_clk) begin
    if (send_left > 0 && line_up && room[in_class]) begin
      in_valid <= 1'b1;
      in_data <= {32'(in_class), 32'(send_left)};
      send_left--;
    end else begin
      in_valid <= 1'b0;
    end
  end

  task automatic send_frame(input int class_index);
    tx_descriptor_t frame;
    int region_base;
    int region_words;

    region_base = (class_index == EXPRESS_CLASS) ? 0 : int'(fabric_cfg.region_base[class_index]);
    region_words = (class_index == EXPRESS_CLASS) ? 512 : int'(fabric_cfg.region_words[class_index]);
    frame.start_word = 9'(region_base + fill_offset[class_index]);
    frame.transactions = 7'(FRAME_TRANSACTIONS);
    queued[class_index].push_back(frame);
    fill_offset[class_index] = (fill_offset[class_index] + 2 * FRAME_TRANSACTIONS) % region_words;
    written[class_index]++;

    @(posedge fabric_clk);
    in_class = CLASS_BITS'(class_index);
    send_left = FRAME_TRANSACTIONS;
    while (send_left > 0) begin
      @(posedge fabric_clk);
    end
    repeat (IDLE_CLOSE + 8) @(posedge fabric_clk);
  endtask

  function automatic int waiting();
    int total;
    total = 0;
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      total += queued[class_index].size();
    end
    return total;
  endfunction

  task automatic wait_sent(input string what);
    int cycles;
    cycles = 0;
    while ((waiting() != 0 || !merge_idle || descriptor_valid != '0) && cycles < 5000) begin
      @(posedge line_clk);
      cycles++;
    end
    repeat (8) @(posedge line_clk);
    check(waiting() == 0 && descriptor_valid == '0, $sformatf("%s: every queued frame started (%0d left)", what, waiting()));
  endtask

  task automatic wait_room();
    int cycles;
    cycles = 0;
    while (room != '1 && cycles < 1000) begin
      @(posedge fabric_clk);
      cycles++;
    end
    check(room == '1, $sformatf("room in every class %0d fabric cycles after both sides are up", cycles));
  endtask

  // Count line edges from the one before the reset asserts
  function automatic int line_edge();
    return int'(($time - reset_edge) / 8);
  endfunction

  // Watch the line side from the fabric reset until new traffic
  bit quiet = 1'b0;
  int shown_cycles = 0;
  int quiet_starts = 0;
  int quiet_pops = 0;
  int quiet_drops = 0;
  int quiet_splits = 0;

  always @(posedge line_clk) begin
    if (quiet) begin
      if (descriptor_valid != '0 && fabric_up_selector) begin
        shown_cycles++;
        $display("  descriptor_valid %b with fabric_up high at line edge %0d", descriptor_valid, line_edge());
      end
      if (start) begin
        quiet_starts++;
        $display("  start of kind %0d, class %0d at line edge %0d", start_kind, start_class, line_edge());
      end
      quiet_pops += (descriptor_pop != '0);
      quiet_drops += dropped;
      quiet_splits += preempt;
    end
  end

  // Fabric reset alone, its level at the synchroniser lagging the pointer reset by lag line cycles
  task automatic fabric_reset_alone(input int lag);
    string name;
    int    overlap_allowed;

    if (lag > 0) begin
      name = "fabric-up one line edge after the pointer";
    end else if (lag < 0) begin
      name = "fabric-up one line edge before the pointer";
    end else begin
      name = "fabric-up and pointer at one line edge";
    end
    $display("tx_descriptor_crossing: %s", name);
    unqueued_starts = 0;
    wrong_starts = 0;

    // Send frames through every class and let the line side empty each queue
    for (int round = 0; round < FRAMES_BEFORE_RESET; round++) begin
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        send_frame(class_index);
      end
    end
    wait_sent($sformatf("%s, traffic before the reset", name));
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      $display("  class %0d queue empty at pointer %0d", class_index, written[class_index] % POINTER_STATES);
    end

    // Start the fabric side's view afresh, as the reset drops queued frames
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      queued[class_index].delete();
      fill_offset[class_index] = 0;
      written[class_index] = 0;
    end

    // Clear the counts of the quiet window
    shown_cycles = 0;
    quiet_starts = 0;
    quiet_pops = 0;
    quiet_drops = 0;
    quiet_splits = 0;

    // Hold split_legal high, so that a stale express head would also show as a split
    split_legal = 1'b1;

    // Assert the reset 2 ns after a line edge, the level one line period apart when lagging
    @(posedge line_clk);
    reset_edge = $time;
    quiet = 1'b1;
    #2;
    if (lag >= 0) begin
      pointer_rst_n = 1'b0;
    end
    if (lag <= 0) begin
      level_rst_n = 1'b0;
    end
    #8;
    pointer_rst_n = 1'b0;
    level_rst_n = 1'b0;

    // Hold the reset past its minimum of 64 fabric cycles
    repeat (70) @(posedge fabric_clk);
    @(negedge fabric_clk);
    pointer_rst_n = 1'b1;
    level_rst_n = 1'b1;
    wait_room();
    repeat (20) @(posedge fabric_clk);
    quiet = 1'b0;
    split_legal = 1'b0;

    $display("  descriptor shown for %0d line cycles with fabric_up high, %0d starts, %0d pops, %0d drops, %0d splits",
             shown_cycles, quiet_starts, quiet_pops, quiet_drops, quiet_splits);
    check(quiet_starts == 0 && quiet_pops == 0 && quiet_drops == 0 && quiet_splits == 0,
          $sformatf("%s: no frame started, popped, dropped or split after the fabric reset", name));

    // A level that lags the pointer may overlap it by the lag, which the selector's head register covers
    overlap_allowed = (lag > 0) ? lag : 0;
    check(shown_cycles <= overlap_allowed,
          $sformatf("%s: descriptor at the selector with fabric_up high for %0d line cycles, at most %0d",
                    name, shown_cycles, overlap_allowed));

    // Send new frames, which must leave in order from the start of each region
    for (int round = 0; round < FRAMES_AFTER_RESET; round++) begin
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        send_frame(class_index);
      end
    end
    wait_sent($sformatf("%s, traffic after the reset", name));
    check(unqueued_starts == 0 && wrong_starts == 0,
          $sformatf("%s: every started frame was queued (%0d not queued, %0d not as queued)", name, unqueued_starts, wrong_starts));
  endtask

  initial begin
    $display("tx_descriptor_crossing: start, %0d classes", NUM_CLASSES);

    // Release the fabric side, then the line side
    repeat (4) @(posedge fabric_clk);
    @(negedge fabric_clk);
    pointer_rst_n = 1'b1;
    level_rst_n = 1'b1;
    repeat (2) @(posedge fabric_clk);
    @(negedge line_clk);
    line_rst_n = 1'b1;
    wait_room();

    fabric_reset_alone(1);
    fabric_reset_alone(0);
    fabric_reset_alone(-1);

    $display("tx_descriptor_crossing: %0d frames started", started);
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  initial begin
    #5ms;
    $display("tx_descriptor_crossing: timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish(0);
  end

endmodule
