// Gate control list walker

module tas_gate_scheduler
  import tas_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic [63:0]            time_ns,
  input  logic                   time_step,
  input  logic                   port_enable,
  input  logic                   switch_request,
  input  logic [63:0]            switch_base_time,
  input  logic [5:0]             switch_length,
  output logic                   switch_pending,
  output logic                   switch_settling,
  output logic                   running_bank,
  output logic                   list_running,
  output logic [5:0]             current_entry,
  output logic [NUM_CLASSES-1:0] class_can_open,
  output logic                   read_request,
  output logic [6:0]             read_addr,
  input  logic                   read_valid,
  input  logic [31:0]            read_data,
  output gate_state_t            gate
);

  // The gate state registered at an edge describes the network time 24 ns after that
  // edge, and the time compare runs two stages ahead of that register, so every
  // compare is made against the time 48 ns (6 line cycles) ahead.
  localparam logic [5:0] LEAD_NS = 6'd48;
  localparam logic [23:0] MIN_INTERVAL = 24'd160;
  localparam logic [12:0] OFFSET_MAX = 13'h1FFF;
  localparam logic [12:0] SCAN_LIMIT = 13'd4100;
  localparam logic [5:0] BANK_ENTRIES = 6'd48;

  // Compare kinds
  localparam logic [1:0] COMPARE_EDGE = 2'd0;
  localparam logic [1:0] COMPARE_PAST = 2'd1;
  localparam logic [1:0] COMPARE_SWITCH = 2'd2;

  typedef enum logic [3:0] {
    CONTROL_IDLE,
    CONTROL_UPDATE,
    CONTROL_START,
    CONTROL_PAST_COMPARE,
    CONTROL_PAST_WAIT,
    CONTROL_PAST_DECIDE,
    CONTROL_SWITCH_COMPARE,
    CONTROL_SWITCH_WAIT,
    CONTROL_CLAMP,
    CONTROL_SCAN,
    CONTROL_ANCHOR
  } control_t;

  control_t control;

  // Switch request
  logic        switch_accept;
  logic [63:0] switch_time;
  logic [5:0]  switch_entries;
  logic        switch_setup;
  logic        switch_at_boundary;
  logic        switch_at_once;
  logic        switch_armed;
  logic [5:0]  request_entries;

  // Running list
  logic [5:0]  running_entries;
  logic        current_last;
  logic        generation;
  logic [63:0] target;
  logic        target_generation;
  logic [27:0] update_low;
  logic [36:0] update_high;

  // Current and next entry
  logic [5:0]                   current_index;
  logic [NUM_CLASSES-1:0]       current_gates;
  logic signed [13:0]           current_step;
  logic                         current_crossed;
  logic                         current_truncated;
  logic [12:0]                  current_end_distance;
  logic [NUM_CLASSES-1:0][12:0] current_offset;

  logic                         next_ready;
  logic                         next_stale;
  logic                         next_new_list;
  logic [5:0]                   next_index;
  logic [NUM_CLASSES-1:0]       next_gates;
  logic [23:0]                  next_interval;
  logic signed [13:0]           next_step;
  logic                         next_crossed;
  logic [12:0]                  next_end_distance;
  logic [NUM_CLASSES-1:0][12:0] next_offset;

  // Entry cut by a pending switch, kept aside while the new list's first entry is scanned
  logic                         cut_valid;
  logic [5:0]                   cut_index;
  logic [NUM_CLASSES-1:0]       cut_gates;
  logic signed [13:0]           cut_step;
  logic [NUM_CLASSES-1:0]       entry_gates;
  logic signed [13:0]           entry_step;
  logic [NUM_CLASSES-1:0][12:0] entry_offset;

  // Time compare pipeline
  logic [63:0]        compare_left;
  logic [63:0]        compare_right;
  logic [1:0]         compare_kind;
  logic [31:0]        difference_high;
  logic [31:0]        difference_low;
  logic               difference_borrow;
  logic               difference_generation;
  logic [1:0]         difference_kind;

  logic               high_zero;
  logic               high_one;
  logic               high_ones;
  logic               exact_low;
  logic               exact_negative;
  logic               negative;
  logic signed [14:0] cycles;
  logic signed [14:0] cycles_ahead;
  logic signed [14:0] cycles_behind;
  logic signed [15:0] stepped_ahead;
  logic signed [15:0] stepped_behind;
  logic signed [15:0] stepped_negative;
  logic signed [15:0] stepped_far;
  logic signed [15:0] cycles_stepped;
  logic               passed;
  logic signed [13:0] step_select;

  logic               remaining_valid;
  logic               remaining_generation;
  logic               remaining_passed;
  logic signed [14:0] remaining_current;
  logic signed [15:0] remaining_stepped;

  logic               past;
  logic [28:0]        switch_units;
  logic [2:0]         switch_fraction;
  logic               switch_negative;
  logic               switch_zero;
  logic               switch_known;
  logic               next_switch_known;

  // Gate register stage
  logic                         advance;
  logic                         advance_switch;
  logic                         use_stepped;
  logic signed [15:0]           remaining;
  logic [1:0]                   blank;
  logic [1:0]                   step_hold;
  logic                         unsettled;
  logic [12:0]                  settle_limit;
  logic                         end_clamp;
  logic                         cut_fresh;
  logic [NUM_CLASSES-1:0]       open_next;
  logic [NUM_CLASSES-1:0][12:0] offset_next;
  logic [NUM_CLASSES-1:0][11:0] window_next;
  logic [12:0]                  clamp_limit;
  logic                         next_is_new_list;
  logic                         truncate_current;
  logic                         clamp_to_switch;

  // Look-ahead scan
  logic                         scan_active;
  logic                         scan_first;
  logic                         scan_decide;
  logic                         scan_new_list;
  logic                         scan_bank;
  logic [5:0]                   scan_entries;
  logic [5:0]                   scan_issue_index;
  logic [5:0]                   scan_index;
  logic                         scan_stop_at_end;
  logic                         scan_switch_limit;
  logic [12:0]                  scan_sum;
  logic [NUM_CLASSES-1:0]       scan_open;
  logic [12:0]                  scan_limit;
  logic [12:0]                  scan_to_limit;
  logic                         scan_limit_is_switch;
  logic signed [29:0]           scan_switch_units;
  logic                         scan_finish;
  logic                         scan_abort;
  logic                         scan_cut;
  logic                         decide_cut;

  // Longest windows of the pending list
  logic                         prepare_active;
  logic                         prepare_done;
  logic                         prepare_waiting;
  logic                         prepare_closing;
  logic [CLASS_BITS-1:0]        prepare_class;
  logic [5:0]                   prepare_index;
  logic                         prepare_wrap;
  logic [12:0]                  prepare_run;
  logic [12:0]                  prepare_best;
  logic                         prepare_always_open;
  logic [NUM_CLASSES-1:0][11:0] prepare_longest;

  // List memory reads
  logic                         read_busy;
  logic                         read_by_prepare;
  logic                         read_discard;
  logic                         read_free;
  logic                         scan_wants_read;
  logic                         prepare_wants_read;
  logic                         data_live;
  logic                         data_by_prepare;
  logic [NUM_CLASSES-1:0]       data_gates;
  logic [23:0]                  data_interval;
  logic [12:0]                  data_units;
  logic [23:0]                  read_interval;

  // Keep every register clock gate open in reset
  // A two-state simulation that starts with the reset already low sees no
  // falling edge, so the gated registers load their reset values on these
  // clock edges instead.
  logic reset_clock;

  assign reset_clock = ~rst_n;

  // Status outputs
  assign current_entry = current_index;

  for (genvar class_index = 0; class_index < NUM_CLASSES; class_index++) begin : g_can_open
    assign class_can_open[class_index] = |gate.longest_cycles[class_index];
  end

  // Accept a switch only when none is pending
  assign switch_accept = switch_request & ~switch_pending;

  // Report a switch as settling until its set-up is done
  // That is at the clamp after the base time compare, or, when the next
  // entry was looked ahead before the request, once it is looked ahead again.
  assign switch_settling = switch_pending & (switch_setup | unsettled | next_stale);

  always_comb begin
    request_entries = switch_length;
    if (switch_length == 6'd0) begin
      request_entries = 6'd1;
    end else if (switch_length > BANK_ENTRIES) begin
      request_entries = BANK_ENTRIES;
    end
  end

  //--------------------------------------------------------------------------
  // Time compare, stage 1: a 64-bit difference as two 32-bit halves

  always_comb begin
    compare_left = target;
    compare_right = time_ns;
    compare_kind = COMPARE_EDGE;
    if (control == CONTROL_PAST_COMPARE) begin
      compare_left = switch_time;
      compare_kind = COMPARE_PAST;
    end else if (control == CONTROL_SWITCH_COMPARE) begin
      compare_left = switch_time;
      compare_right = target;
      compare_kind = COMPARE_SWITCH;
    end
  end

  // Subtract in 8-bit blocks, each half on its own
  // Every block above the lowest of a half is subtracted with and without a
  // borrow in, and the borrow out of the block below selects one, so no
  // borrow ripples further than 8 bits. The borrowed block is written as
  // a + ~b, because a - b - 1 would share a - b and ripple on through a
  // decrement. Both blocks are kept and selected with AND-OR, because area
  // mapping otherwise folds the selection back into one long ripple.
  localparam int BLOCK_BITS = 8;
  localparam int HALF_BLOCKS = 4;
  localparam int BLOCKS = 2 * HALF_BLOCKS;

  logic [63:0]       difference;
  logic [BLOCKS-2:0] block_borrow;

  for (genvar block = 0; block < BLOCKS; block++) begin : g_subtract
    logic [BLOCK_BITS-1:0] left;
    logic [BLOCK_BITS-1:0] right;

    assign left = compare_left[block*BLOCK_BITS +: BLOCK_BITS];
    assign right = compare_right[block*BLOCK_BITS +: BLOCK_BITS];

    if (block % HALF_BLOCKS == 0) begin : g_lowest
      logic [BLOCK_BITS:0] plain;

      assign plain = {1'b0, left} - {1'b0, right};
      assign difference[block*BLOCK_BITS +: BLOCK_BITS] = plain[BLOCK_BITS-1:0];
      assign block_borrow[block] = plain[BLOCK_BITS];
    end else if (block < BLOCKS - 1) begin : g_select
      (* keep *) logic [BLOCK_BITS:0] plain;
      (* keep *) logic [BLOCK_BITS:0] borrowed;
      logic                           borrow_in;

      assign plain = {1'b0, left} - {1'b0, right};
      assign borrowed = {1'b0, left} + {1'b1, ~right};
      assign borrow_in = block_borrow[block-1];
      assign difference[block*BLOCK_BITS +: BLOCK_BITS] = (plain[BLOCK_BITS-1:0] & {BLOCK_BITS{~borrow_in}}) | (borrowed[BLOCK_BITS-1:0] & {BLOCK_BITS{borrow_in}});
      assign block_borrow[block] = (plain[BLOCK_BITS] & ~borrow_in) | (borrowed[BLOCK_BITS] & borrow_in);
    end else begin : g_top
      (* keep *) logic [BLOCK_BITS-1:0] plain;
      (* keep *) logic [BLOCK_BITS-1:0] borrowed;
      logic                             borrow_in;

      assign plain = left - right;
      assign borrowed = left + ~right;
      assign borrow_in = block_borrow[block-1];
      assign difference[block*BLOCK_BITS +: BLOCK_BITS] = (plain & {BLOCK_BITS{~borrow_in}}) | (borrowed & {BLOCK_BITS{borrow_in}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_high <= '0;
      difference_low <= '0;
      difference_borrow <= 1'b0;
      difference_generation <= 1'b0;
      difference_kind <= COMPARE_EDGE;
    end else begin
      difference_high <= difference[63:32];
      {difference_borrow, difference_low} <= {block_borrow[HALF_BLOCKS-1], difference[31:0]};
      difference_generation <= target_generation;
      difference_kind <= compare_kind;
    end
  end

  //--------------------------------------------------------------------------
  // Time compare, stage 2: classify the difference and count line cycles

  assign high_zero = (difference_high == 32'd0);
  assign high_one = (difference_high == 32'd1);
  assign high_ones = &difference_high;
  assign exact_low = (high_zero & ~difference_borrow) | (high_one & difference_borrow);
  assign exact_negative = (high_ones & ~difference_borrow) | (high_zero & difference_borrow);
  assign negative = difference_high[31] | (high_zero & difference_borrow);

  // Saturate a time far past its target low enough that neither the next
  // entry's step nor any look-ahead offset lifts its window above 0. Only a
  // step of the time leaves the target more than 4,096 cycles behind. The
  // value is the lowest that still takes the 6-cycle lead below in 15 bits.
  // Each count's sum with the rebase step is formed beside the
  // classification, which then picks one, so that no carry chain follows the
  // wide compares (run route12: the sum after the pick ended the worst path).
  assign cycles_ahead = {2'b00, difference_low[15:3]};
  assign cycles_behind = {3'b111, difference_low[14:3]};
  assign stepped_ahead = 16'(cycles_ahead) + 16'(step_select);
  assign stepped_behind = 16'(cycles_behind) + 16'(step_select);
  assign stepped_negative = 16'(15'sh4006) + 16'(step_select);
  assign stepped_far = 16'(15'sh1FFF) + 16'(step_select);

  always_comb begin
    if (exact_low && (difference_low[31:16] == '0)) begin
      cycles = cycles_ahead;
      cycles_stepped = stepped_ahead;
    end else if (exact_negative && (&difference_low[31:15])) begin
      cycles = cycles_behind;
      cycles_stepped = stepped_behind;
    end else if (negative) begin
      cycles = 15'sh4006;
      cycles_stepped = stepped_negative;
    end else begin
      cycles = 15'sh1FFF;
      cycles_stepped = stepped_far;
    end
  end

  assign passed = negative | (exact_low & (difference_low[31:6] == '0) & (difference_low[5:0] <= LEAD_NS));

  // Take the cut entry ahead of the prepared next entry
  assign entry_gates = cut_valid ? cut_gates : next_gates;
  assign entry_step = cut_valid ? cut_step : next_step;
  assign entry_offset = cut_valid ? '0 : next_offset;

  // Rebase a difference onto the end of the entry that follows its target
  assign step_select = (difference_generation == generation) ? entry_step : current_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining_valid <= 1'b0;
      remaining_generation <= 1'b0;
      remaining_passed <= 1'b0;
      remaining_current <= '0;
      remaining_stepped <= '0;
      past <= 1'b0;
      switch_units <= '0;
      switch_fraction <= '0;
      switch_negative <= 1'b0;
      switch_zero <= 1'b0;
      switch_known <= 1'b0;
      settle_limit <= '0;
    end else begin
      remaining_valid <= (difference_kind == COMPARE_EDGE);
      remaining_generation <= difference_generation;
      remaining_passed <= passed;
      remaining_current <= cycles - 15'sd6;
      remaining_stepped <= cycles_stepped;
      if (difference_kind == COMPARE_PAST) begin
        past <= negative;
      end

      // Count the line cycles left to a future base time
      // Every window is held to this count until the new list is set up. It
      // starts at 0 because the base time may be due before its compare
      // returns, and a past base time leaves it open. A time step makes the
      // count wrong, so it drops to 0 and holds every window it bounds there.
      if (switch_accept || (step_hold != 2'd0)) begin
        settle_limit <= '0;
      end else if (difference_kind == COMPARE_PAST) begin
        settle_limit <= negative ? OFFSET_MAX : (cycles < 15'sd6) ? '0 : 13'(cycles - 15'sd6);
      end else if (settle_limit != '0) begin
        settle_limit <= settle_limit - 13'd1;
      end

      // Distance from the end of the current entry to the switch, measured once and then carried
      // A compare made against a target that an advance has moved since is
      // dropped and made again after the update, because it measured from the
      // end of the entry that has just ended.
      if (difference_kind == COMPARE_SWITCH) begin
        if (advance || (difference_generation != generation)) begin
          switch_known <= 1'b0;
        end else begin
          switch_units <= exact_low ? difference_low[31:3] : '1;
          switch_fraction <= difference_low[2:0];
          switch_negative <= negative;
          switch_zero <= exact_low & (difference_low == '0);
          switch_known <= 1'b1;
        end
      end else if (advance) begin
        switch_units <= cut_valid ? '0 : scan_switch_units[28:0];
        switch_negative <= 1'b0;
        switch_zero <= cut_valid;
        switch_known <= (cut_valid | next_switch_known) & ~advance_switch;
      end else if (switch_accept) begin
        switch_known <= 1'b0;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Gate register: entry advance, open gates and windows

  // Hold every window at 0 for three cycles after a time step
  // The time base shows the stepped time two cycles after the step, and the
  // compare takes three more to reach the gate register, so until then the
  // windows still count from the old time. A switch request must come two or
  // more cycles after a step, or its base time compare may take the old time
  // and the count to the base time stays 0 through the set-up. The list
  // commit hold in tas_config_sync keeps them at least six cycles apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_hold <= '0;
    end else if (time_step) begin
      step_hold <= 2'd3;
    end else if (step_hold != 2'd0) begin
      step_hold <= step_hold - 2'd1;
    end
  end

  // The advance into a cut entry needs no scan, because the entry was kept at the decision
  assign advance_switch = next_new_list & ~cut_valid;
  assign advance = remaining_valid & remaining_passed & (remaining_generation == generation) &
                   (blank == 2'd0) & (cut_valid | (next_ready & (~next_new_list | prepare_done))) &
                   (list_running | switch_armed);
  assign use_stepped = advance | (remaining_generation != generation);
  assign remaining = use_stepped ? remaining_stepped : 16'(remaining_current);
  assign open_next = (advance ? entry_gates : current_gates) & {NUM_CLASSES{port_enable}};
  assign offset_next = advance ? entry_offset : current_offset;

  logic [NUM_CLASSES-1:0]                  gate_open;
  logic [NUM_CLASSES-1:0][WINDOW_BITS-1:0] gate_close_cycles;
  logic [NUM_CLASSES-1:0][WINDOW_BITS-1:0] gate_longest_cycles;
  logic                                    gate_list_switch;
  logic                                    longest_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_open <= '0;
      gate_list_switch <= 1'b0;
      gate_close_cycles <= '0;
    end else begin
      gate_open <= open_next;
      gate_list_switch <= advance & advance_switch;
      gate_close_cycles <= window_next;
    end
  end

  // Take the longest windows of the new list at the switch
  tas_clock_gate u_longest_gate (
    .clk(clk),
    .enable((advance & advance_switch) | reset_clock),
    .test_enable(test_mode),
    .gated_clk(longest_clk)
  );

  always_ff @(posedge longest_clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_longest_cycles <= '0;
    end else begin
      gate_longest_cycles <= prepare_longest;
    end
  end

  assign gate = '{
    open: gate_open,
    close_cycles: gate_close_cycles,
    longest_cycles: gate_longest_cycles,
    list_switch: gate_list_switch
  };

  // Count the window in line cycles, saturating, and zero while it is not known
  // Entries scanned before a switch request may run past its base time, so
  // their windows are held to the count until the set-up has clamped them.
  for (genvar class_index = 0; class_index < NUM_CLASSES; class_index++) begin : g_window
    logic [8:0]            window_lower;
    (* keep *) logic [8:0] window_upper_plain;
    (* keep *) logic [9:0] window_upper_carried;
    logic [8:0]            window_upper;
    logic signed [16:0]    window;
    logic signed [16:0]    bounded;

    // Add in an 8-bit and a 9-bit part, built like the time compare
    assign window_lower = {1'b0, remaining[7:0]} + {1'b0, offset_next[class_index][7:0]};
    assign window_upper_plain = {remaining[15], remaining[15:8]} + {4'b0, offset_next[class_index][12:8]};
    assign window_upper_carried = {remaining[15], remaining[15:8], 1'b1} + {4'b0, offset_next[class_index][12:8], 1'b1};
    assign window_upper = (window_upper_plain & {9{~window_lower[8]}}) | (window_upper_carried[9:1] & {9{window_lower[8]}});
    assign window = {window_upper, window_lower[7:0]};
    assign bounded = ((unsettled || next_stale || (advance && cut_fresh)) && (window > $signed({4'b0, settle_limit}))) ? $signed({4'b0, settle_limit}) : window;

    always_comb begin
      if (!open_next[class_index] || !remaining_valid || (blank != 2'd0) || (step_hold != 2'd0) || (window < 0)) begin
        window_next[class_index] = '0;
      end else if (bounded > 17'sd4095) begin
        window_next[class_index] = WINDOW_MAX;
      end else begin
        window_next[class_index] = bounded[11:0];
      end
    end
  end

  //--------------------------------------------------------------------------
  // Entry state

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      generation <= 1'b0;
      running_bank <= 1'b1;
      running_entries <= 6'd1;
      list_running <= 1'b0;
    end else begin
      if (advance) begin
        generation <= ~generation;
        if (advance_switch) begin
          running_bank <= ~running_bank;
          running_entries <= switch_entries;
          list_running <= 1'b1;
        end
      end
    end
  end

  // Take the next entry at an advance
  logic current_clk;

  tas_clock_gate u_current_gate (
    .clk(clk),
    .enable(advance | reset_clock),
    .test_enable(test_mode),
    .gated_clk(current_clk)
  );

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_index <= '0;
      current_gates <= '0;
      current_step <= '0;
      current_crossed <= 1'b0;
      current_end_distance <= '0;
      current_truncated <= 1'b0;
    end else begin
      current_index <= cut_valid ? cut_index : next_index;
      current_gates <= entry_gates;
      current_step <= entry_step;
      current_crossed <= next_crossed & ~cut_valid;
      current_end_distance <= cut_valid ? '0 : next_end_distance;
      current_truncated <= cut_valid;
    end
  end

  // Take the next offsets at an advance, or clamp them to a pending switch
  logic offset_clk;

  tas_clock_gate u_offset_gate (
    .clk(clk),
    .enable(advance | (control == CONTROL_CLAMP) | end_clamp | reset_clock),
    .test_enable(test_mode),
    .gated_clk(offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_offset <= '0;
    end else if (advance) begin
      current_offset <= entry_offset;
    end else begin
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        if (current_offset[class_index] > clamp_limit) begin
          current_offset[class_index] <= clamp_limit;
        end
      end
    end
  end

  // Windows of the current entry must end at a pending switch
  // Clamp to the end of the running cycle already at the decision on a past
  // base time. No advance can fall in that cycle, because the base time
  // compare has taken the compare pipeline.
  assign end_clamp = (control == CONTROL_PAST_DECIDE) & past & list_running;

  always_comb begin
    clamp_limit = OFFSET_MAX;
    if (switch_pending && (switch_at_boundary || end_clamp)) begin
      if (current_crossed) begin
        clamp_limit = current_end_distance;
      end
    end else if (switch_pending && !switch_at_once) begin
      if (switch_negative || switch_zero) begin
        clamp_limit = '0;
      end else if (switch_units[28:13] == '0) begin
        clamp_limit = switch_units[12:0];
      end
    end
  end

  //--------------------------------------------------------------------------
  // Target update sums, built like the time compare

  // Add the interval in 8-bit blocks
  logic [23:0] interval_sum;
  logic [2:0]  interval_carry;

  for (genvar block = 0; block < 3; block++) begin : g_interval
    logic [7:0] base;
    logic [7:0] addend;

    assign base = target[3+block*8 +: 8];
    assign addend = next_interval[block*8 +: 8];

    if (block == 0) begin : g_lowest
      logic [8:0] plain;

      assign plain = {1'b0, base} + {1'b0, addend};
      assign interval_sum[7:0] = plain[7:0];
      assign interval_carry[0] = plain[8];
    end else begin : g_select
      (* keep *) logic [8:0] plain;
      (* keep *) logic [9:0] carried;
      logic                  carry_in;

      assign plain = {1'b0, base} + {1'b0, addend};
      assign carried = {1'b0, base, 1'b1} + {1'b0, addend, 1'b1};
      assign carry_in = interval_carry[block-1];
      assign interval_sum[block*8 +: 8] = (plain[7:0] & {8{~carry_in}}) | (carried[8:1] & {8{carry_in}});
      assign interval_carry[block] = (plain[8] & ~carry_in) | (carried[9] & carry_in);
    end
  end

  // Increment the upper target bits in parts of 16, 16 and 5 bits
  (* keep *) logic [15:0] increment_middle;
  (* keep *) logic [4:0]  increment_upper;
  logic [16:0]            increment_lower;
  logic                   middle_carry;
  logic                   upper_carry;
  logic [36:0]            target_incremented;

  assign increment_lower = {1'b0, target[42:27]} + 17'd1;
  assign increment_middle = target[58:43] + 16'd1;
  assign increment_upper = target[63:59] + 5'd1;
  assign middle_carry = increment_lower[16];
  assign upper_carry = increment_lower[16] & (&target[58:43]);
  assign target_incremented = {upper_carry ? increment_upper : target[63:59], middle_carry ? increment_middle : target[58:43], increment_lower[15:0]};

  //--------------------------------------------------------------------------
  // Control: target update, switch set-up, clamp and scan start

  // Add the interval of the entry that has just started, selecting the upper part by the carry.
  // The next-entry registers still hold that entry until the following scan starts.
  assign update_low = {interval_carry[2], interval_sum, target[2:0]};

  // Increment the upper part of the target a cycle ahead
  // The increment would lengthen the interval sum's path. An update comes at
  // least two cycles after any load of the target: a load at the anchor or a
  // clamp blanks the advance for two cycles, and an update waits for the
  // two-stage compare of the target that it loaded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_high <= 37'd1;
    end else begin
      update_high <= target_incremented;
    end
  end

  assign current_last = (current_index == running_entries - 6'd1);
  assign next_is_new_list = ~list_running |
                            (switch_pending & switch_at_boundary & current_last & switch_known & (switch_negative | switch_zero)) |
                            (switch_pending & ~switch_at_boundary & ~switch_at_once & (switch_negative | switch_zero));
  assign truncate_current = list_running & switch_pending & ~switch_at_boundary & ~switch_at_once & switch_negative;
  assign clamp_to_switch = ~advance & (truncate_current | (~list_running & switch_pending & ~switch_at_once));

  // Load the target at an update, at a switch instant and at the anchor
  // A cut entry loads the switch time at its advance already, a cycle before
  // the update, so that the new list can follow a cut of three cycles.
  logic target_clk;

  tas_clock_gate u_target_gate (
    .clk(clk),
    .enable((control == CONTROL_UPDATE) | ((control == CONTROL_CLAMP) & clamp_to_switch) |
            ((control == CONTROL_ANCHOR) & prepare_done) | (advance & cut_valid) | reset_clock),
    .test_enable(test_mode),
    .gated_clk(target_clk)
  );

  always_ff @(posedge target_clk or negedge rst_n) begin
    if (!rst_n) begin
      target <= '0;
    end else if (control == CONTROL_UPDATE) begin
      target <= current_truncated ? switch_time : {update_low[27] ? update_high : target[63:27], update_low[26:0]};
    end else if (control == CONTROL_ANCHOR) begin
      target <= time_ns;
    end else begin
      target <= switch_time;
    end
  end

  // Hold the requested switch time and length
  // A past base time with a list running is no longer needed after its
  // decision, so the register takes the time of the decision instead. A cycle
  // end before it is one that a walk after a step passes, and is not taken.
  logic switch_clk;

  tas_clock_gate u_switch_gate (
    .clk(clk),
    .enable(switch_accept | end_clamp | reset_clock),
    .test_enable(test_mode),
    .gated_clk(switch_clk)
  );

  always_ff @(posedge switch_clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_time <= '0;
      switch_entries <= 6'd1;
    end else if (end_clamp) begin
      switch_time <= time_ns;
    end else begin
      switch_time <= switch_base_time;
      switch_entries <= request_entries;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= CONTROL_IDLE;
      target_generation <= 1'b0;
      switch_pending <= 1'b0;
      switch_setup <= 1'b0;
      switch_at_boundary <= 1'b0;
      switch_at_once <= 1'b0;
      switch_armed <= 1'b0;
      blank <= '0;
      unsettled <= 1'b0;
    end else begin
      if (blank != 2'd0) begin
        blank <= blank - 2'd1;
      end

      case (control)
        CONTROL_UPDATE: begin
          target_generation <= generation;
          control <= CONTROL_START;
        end

        CONTROL_START: begin
          if (switch_setup) begin
            control <= CONTROL_PAST_COMPARE;
          end else if (switch_pending && list_running && (!switch_at_boundary || current_last) && !switch_known) begin
            control <= CONTROL_SWITCH_COMPARE;
          end else if (switch_pending || list_running) begin
            control <= CONTROL_CLAMP;
          end else begin
            control <= CONTROL_IDLE;
          end
        end

        CONTROL_PAST_COMPARE: begin
          control <= CONTROL_PAST_WAIT;
        end

        CONTROL_PAST_WAIT: begin
          control <= CONTROL_PAST_DECIDE;
        end

        // Update a target that an advance during the compare has left
        CONTROL_PAST_DECIDE: begin
          switch_setup <= 1'b0;
          switch_at_boundary <= past & list_running;
          switch_at_once <= past & ~list_running;
          if (target_generation != generation) begin
            control <= CONTROL_UPDATE;
          end else begin
            control <= CONTROL_START;
          end
        end

        CONTROL_SWITCH_COMPARE: begin
          control <= CONTROL_SWITCH_WAIT;
        end

        CONTROL_SWITCH_WAIT: begin
          control <= CONTROL_CLAMP;
        end

        // A cut entry's successor is already scanned or still being scanned
        CONTROL_CLAMP: begin
          unsettled <= 1'b0;
          if (clamp_to_switch) begin
            switch_armed <= 1'b1;
            blank <= 2'd2;
          end
          if (current_truncated && !scan_active) begin
            control <= CONTROL_IDLE;
          end else begin
            control <= CONTROL_SCAN;
          end
        end

        CONTROL_SCAN: begin
          if (scan_finish && switch_pending && switch_at_once && !list_running) begin
            control <= CONTROL_ANCHOR;
          end else if (scan_finish) begin
            control <= CONTROL_IDLE;
          end
        end

        CONTROL_ANCHOR: begin
          if (prepare_done) begin
            switch_armed <= 1'b1;
            blank <= 2'd2;
            control <= CONTROL_IDLE;
          end
        end

        default: begin
        end
      endcase

      // Move the target to the end of the entry that has just started
      // A base time compare in flight finishes first, because its result
      // does not depend on the target.
      if (advance) begin
        if ((control != CONTROL_PAST_COMPARE) && (control != CONTROL_PAST_WAIT)) begin
          control <= CONTROL_UPDATE;
        end
        unsettled <= next_stale;
        if (cut_valid) begin
          target_generation <= ~generation;
        end
        if (advance_switch) begin
          switch_pending <= 1'b0;
          switch_at_boundary <= 1'b0;
          switch_at_once <= 1'b0;
          switch_armed <= 1'b0;
        end
      end

      // Take a new list; the update of a target in progress finishes first
      if (switch_accept) begin
        switch_pending <= 1'b1;
        switch_setup <= 1'b1;
        switch_at_boundary <= 1'b0;
        switch_at_once <= 1'b0;
        unsettled <= 1'b1;
        if (!advance && (control != CONTROL_UPDATE)) begin
          control <= CONTROL_PAST_COMPARE;
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // Look-ahead scan of the next entry and the close of each of its classes

  logic [13:0]            sum_wide;
  logic [12:0]            sum_next;
  logic                   limit_reached;
  logic [NUM_CLASSES-1:0] closing;
  logic [NUM_CLASSES-1:0] still_open;
  logic                   last_of_list;
  logic [12:0]            stop_offset;

  assign sum_wide = {1'b0, scan_sum} + {1'b0, data_units};
  assign sum_next = sum_wide[13] ? OFFSET_MAX : sum_wide[12:0];
  assign limit_reached = (data_units >= scan_to_limit);
  assign closing = scan_open & ~data_gates;
  assign still_open = scan_open & data_gates;
  assign last_of_list = (scan_index == scan_entries - 6'd1);

  // Bound a class still open at the scan limit by the intervals scanned
  // OFFSET_MAX can lie past its close. After a step that leaves the
  // time up to 4,095 cycles past the entry end, it lifts the window to 4,095.
  assign stop_offset = scan_limit_is_switch ? scan_limit : sum_next;
  assign scan_abort = (advance & ~cut_valid) | switch_accept;
  assign scan_cut = (scan_switch_units < 0) || ((scan_switch_units == 0) && (switch_fraction == 3'd0));
  assign decide_cut = scan_active & ~scan_abort & scan_decide & scan_cut;

  always_comb begin
    scan_finish = 1'b0;
    if (scan_active && !scan_abort) begin
      if (scan_decide) begin
        scan_finish = !scan_cut && (scan_open == '0);
      end else if (data_live && !data_by_prepare) begin
        if (scan_first) begin
          scan_finish = (scan_stop_at_end && last_of_list) || (!scan_switch_limit && (data_gates == '0));
        end else begin
          scan_finish = (scan_stop_at_end && last_of_list) || limit_reached || (still_open == '0);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_first <= 1'b0;
      scan_decide <= 1'b0;
      scan_new_list <= 1'b0;
      scan_bank <= 1'b0;
      scan_entries <= 6'd1;
      scan_issue_index <= '0;
      scan_index <= '0;
      scan_stop_at_end <= 1'b0;
      scan_switch_limit <= 1'b0;
      scan_sum <= '0;
      scan_open <= '0;
      scan_limit <= SCAN_LIMIT;
      scan_to_limit <= SCAN_LIMIT;
      scan_limit_is_switch <= 1'b0;
      scan_switch_units <= '0;
      next_switch_known <= 1'b0;
      cut_valid <= 1'b0;
      cut_fresh <= 1'b0;
      next_ready <= 1'b0;
      next_stale <= 1'b0;
      next_step <= '0;
      next_crossed <= 1'b0;
      next_end_distance <= '0;
      next_offset <= '0;
    end else begin
      if (scan_finish) begin
        scan_active <= 1'b0;
        next_ready <= 1'b1;
        next_stale <= 1'b0;
      end

      // Process one entry read for the scan
      if (scan_active && !scan_abort && data_live && !data_by_prepare) begin
        scan_index <= last_of_list ? 6'd0 : scan_index + 6'd1;
        if (scan_first) begin
          scan_first <= 1'b0;
          next_step <= 14'(data_units) - 14'sd6;
          next_crossed <= last_of_list;
          next_end_distance <= '0;
          scan_open <= data_gates;
          scan_sum <= '0;
          if (scan_switch_limit) begin
            scan_switch_units <= 30'(switch_units) - 30'(data_interval);
            scan_decide <= 1'b1;
          end
        end else begin
          for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
            if (closing[class_index]) begin
              next_offset[class_index] <= scan_sum;
            end else if (still_open[class_index] && scan_finish) begin
              next_offset[class_index] <= (scan_stop_at_end && last_of_list) ? sum_next : stop_offset;
            end
          end
          if (last_of_list && !next_crossed) begin
            next_crossed <= 1'b1;
            next_end_distance <= sum_next;
          end
          scan_open <= still_open;
          scan_sum <= sum_next;
          scan_to_limit <= scan_to_limit - data_units;
        end
      end

      // Cut the next entry at the switch, or limit its windows to it
      // A cut entry goes aside and the scan goes on with the new list's first
      // entry, so that the advance at the switch instant waits for no scan.
      if (scan_active && !scan_abort && scan_decide) begin
        scan_decide <= 1'b0;
        next_switch_known <= 1'b1;
        if (scan_cut) begin
          scan_first <= 1'b1;
          scan_new_list <= 1'b1;
          scan_bank <= ~running_bank;
          scan_entries <= switch_entries;
          scan_issue_index <= '0;
          scan_index <= '0;
          scan_stop_at_end <= 1'b0;
          scan_switch_limit <= 1'b0;
          scan_sum <= '0;
          scan_limit <= SCAN_LIMIT;
          scan_to_limit <= SCAN_LIMIT;
          scan_limit_is_switch <= 1'b0;
          next_offset <= '0;
          next_ready <= 1'b0;
          next_stale <= 1'b0;
        end else if (scan_switch_units < 30'(SCAN_LIMIT)) begin
          scan_limit <= scan_switch_units[12:0];
          scan_to_limit <= scan_switch_units[12:0];
          scan_limit_is_switch <= 1'b1;
        end
      end

      // Clamp the prepared entry to the end of its list cycle too
      if (end_clamp && next_crossed) begin
        for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
          if (next_offset[class_index] > next_end_distance) begin
            next_offset[class_index] <= next_end_distance;
          end
        end
      end

      // Start a scan once the current entry is settled
      if (control == CONTROL_CLAMP && !switch_accept && !current_truncated) begin
        scan_active <= 1'b1;
        scan_first <= 1'b1;
        scan_decide <= 1'b0;
        scan_sum <= '0;
        scan_limit <= SCAN_LIMIT;
        scan_to_limit <= SCAN_LIMIT;
        scan_limit_is_switch <= 1'b0;
        next_offset <= '0;
        next_switch_known <= 1'b0;
        if (next_is_new_list) begin
          scan_new_list <= 1'b1;
          scan_bank <= ~running_bank;
          scan_entries <= switch_entries;
          scan_issue_index <= '0;
          scan_index <= '0;
          scan_stop_at_end <= 1'b0;
          scan_switch_limit <= 1'b0;
          if (!next_new_list) begin
            next_ready <= 1'b0;
          end
        end else begin
          scan_new_list <= 1'b0;
          scan_bank <= running_bank;
          scan_entries <= running_entries;
          scan_issue_index <= (current_index == running_entries - 6'd1) ? 6'd0 : current_index + 6'd1;
          scan_index <= (current_index == running_entries - 6'd1) ? 6'd0 : current_index + 6'd1;
          scan_stop_at_end <= switch_pending & switch_at_boundary;
          scan_switch_limit <= switch_pending & ~switch_at_boundary & ~switch_at_once;
        end
      end

      // A scan in flight is dropped when the entry changes or a switch arrives
      if (scan_abort) begin
        scan_active <= 1'b0;
        scan_decide <= 1'b0;
      end
      if (advance && !cut_valid) begin
        next_ready <= 1'b0;
        next_stale <= 1'b0;
      end else if (switch_accept && next_ready) begin
        next_stale <= 1'b1;
      end

      // Mark a cut decided in the cycle before its advance
      // The advance then still carries the uncut entry's step, so its first
      // window is held to the count to the base time.
      cut_fresh <= decide_cut;

      // Hold a cut entry until its advance
      if (decide_cut) begin
        cut_valid <= 1'b1;
      end else if (advance || switch_accept) begin
        cut_valid <= 1'b0;
      end

      // Count issued reads of the scan
      if (read_free && scan_wants_read) begin
        scan_issue_index <= (scan_issue_index == scan_entries - 6'd1) ? 6'd0 : scan_issue_index + 6'd1;
      end
    end
  end

  // Take the entry that the scan reads first
  logic next_clk;

  tas_clock_gate u_next_gate (
    .clk(clk),
    .enable((scan_active & ~scan_abort & data_live & ~data_by_prepare & scan_first) | reset_clock),
    .test_enable(test_mode),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_new_list <= 1'b0;
      next_index <= '0;
      next_gates <= '0;
      next_interval <= '0;
    end else begin
      next_new_list <= scan_new_list;
      next_index <= scan_index;
      next_gates <= data_gates;
      next_interval <= data_interval;
    end
  end

  // Keep the cut entry and its length up to the switch
  logic cut_clk;

  tas_clock_gate u_cut_gate (
    .clk(clk),
    .enable(decide_cut | reset_clock),
    .test_enable(test_mode),
    .gated_clk(cut_clk)
  );

  always_ff @(posedge cut_clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_index <= '0;
      cut_gates <= '0;
      cut_step <= '0;
    end else begin
      cut_index <= next_index;
      cut_gates <= next_gates;
      cut_step <= ((switch_units[28:13] != '0) ? 14'(OFFSET_MAX) : 14'(switch_units[12:0])) - 14'sd6;
    end
  end

  //--------------------------------------------------------------------------
  // Longest run of each class over the pending list, one class at a time

  logic        data_class_open;
  logic [13:0] run_wide;
  logic [12:0] run_next;
  logic [12:0] run_longest;
  logic        last_of_pending;

  assign data_class_open = data_gates[prepare_class];
  assign run_wide = {1'b0, prepare_run} + {1'b0, data_units};
  assign run_next = !data_class_open ? '0 : run_wide[13] ? OFFSET_MAX : run_wide[12:0];
  assign last_of_pending = (prepare_index == switch_entries - 6'd1);
  assign run_longest = (prepare_run > prepare_best) ? prepare_run : prepare_best;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare_active <= 1'b0;
      prepare_done <= 1'b0;
      prepare_waiting <= 1'b0;
      prepare_closing <= 1'b0;
      prepare_class <= '0;
      prepare_index <= '0;
      prepare_wrap <= 1'b0;
      prepare_run <= '0;
      prepare_best <= '0;
      prepare_always_open <= 1'b1;
      prepare_longest <= '0;
    end else begin
      if (switch_accept) begin
        prepare_active <= 1'b1;
        prepare_done <= 1'b0;
        prepare_closing <= 1'b0;
        prepare_class <= '0;
        prepare_index <= '0;
        prepare_wrap <= 1'b0;
        prepare_run <= '0;
        prepare_best <= '0;
        prepare_always_open <= 1'b1;
      end else if (prepare_closing) begin
        // Store the class, taking in the run of the last entry read
        if (prepare_always_open || (run_longest > 13'd4095)) begin
          prepare_longest[prepare_class] <= WINDOW_MAX;
        end else begin
          prepare_longest[prepare_class] <= run_longest[11:0];
        end
        prepare_closing <= 1'b0;
        prepare_index <= '0;
        prepare_wrap <= 1'b0;
        prepare_run <= '0;
        prepare_best <= '0;
        prepare_always_open <= 1'b1;
        if (prepare_class == CLASS_BITS'(NUM_CLASSES - 1)) begin
          prepare_active <= 1'b0;
          prepare_done <= 1'b1;
        end else begin
          prepare_class <= prepare_class + 1'b1;
        end
      end else if (prepare_active) begin
        if (read_free && prepare_wants_read) begin
          prepare_waiting <= 1'b1;
        end
        if (data_live && data_by_prepare) begin
          prepare_waiting <= 1'b0;
          prepare_run <= run_next;
          prepare_best <= run_longest;
          prepare_always_open <= prepare_always_open & data_class_open;
          prepare_index <= last_of_pending ? 6'd0 : prepare_index + 6'd1;

          // The second pass only finishes a run that crosses the end of the list
          if (prepare_wrap && (!data_class_open || last_of_pending)) begin
            prepare_closing <= 1'b1;
          end else if (last_of_pending) begin
            prepare_wrap <= 1'b1;
          end
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // List memory port: one read outstanding, the scan ahead of the longest-window pass

  // Capture the read data every cycle; the word read stays on the bus until the next read
  assign read_interval = (read_data[23:0] < MIN_INTERVAL) ? MIN_INTERVAL : read_data[23:0];

  always_ff @(posedge clk) begin
    data_gates <= read_data[24 +: NUM_CLASSES];
    data_interval <= read_interval;
    data_units <= (read_interval[23:13] != '0) ? OFFSET_MAX : read_interval[12:0];
  end

  assign read_free = ~read_busy | read_valid;
  assign scan_wants_read = scan_active & ~scan_abort & ~scan_finish & ~scan_decide;
  assign prepare_wants_read = prepare_active & ~switch_accept & ~prepare_waiting & ~prepare_closing & ~scan_wants_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      read_addr <= '0;
      read_busy <= 1'b0;
      read_by_prepare <= 1'b0;
      read_discard <= 1'b0;
      data_live <= 1'b0;
      data_by_prepare <= 1'b0;
    end else begin
      data_live <= 1'b0;
      if (read_valid) begin
        read_request <= 1'b0;
        read_busy <= 1'b0;
        data_live <= ~read_discard & ~(~read_by_prepare & (scan_abort | decide_cut));
        data_by_prepare <= read_by_prepare;
      end

      // Drop the data of a scan read that is no longer wanted
      if (read_busy && !read_valid && !read_by_prepare && (scan_abort || scan_finish || decide_cut)) begin
        read_discard <= 1'b1;
      end

      if (read_free && scan_wants_read) begin
        read_request <= 1'b1;
        read_addr <= (scan_bank ? 7'(BANK_ENTRIES) : 7'd0) + 7'(scan_issue_index);
        read_busy <= 1'b1;
        read_by_prepare <= 1'b0;
        read_discard <= 1'b0;
      end else if (read_free && prepare_wants_read) begin
        read_request <= 1'b1;
        read_addr <= (running_bank ? 7'd0 : 7'(BANK_ENTRIES)) + 7'(prepare_index);
        read_busy <= 1'b1;
        read_by_prepare <= 1'b1;
        read_discard <= 1'b0;
      end else if (read_valid) begin
        read_discard <= 1'b0;
      end
    end
  end

endmodule
