// Gate scheduler testbench

`timescale 1ns / 1ps

module gate_scheduler_tb;
  import tas_pkg::*;

  logic                   clk;
  logic                   rst_n;
  logic [63:0]            time_ns;
  logic                   time_step;
  logic                   port_enable;
  logic                   switch_request;
  logic [63:0]            switch_base_time;
  logic [5:0]             switch_length;
  logic                   switch_pending;
  logic                   switch_settling;
  logic                   running_bank;
  logic                   list_running;
  logic [5:0]             current_entry;
  logic [NUM_CLASSES-1:0] class_can_open;
  logic                   read_request;
  logic [6:0]             read_addr;
  logic                   read_valid;
  logic [31:0]            read_data;
  gate_state_t            gate;

  tas_gate_scheduler u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .time_ns(time_ns),
    .time_step(time_step),
    .port_enable(port_enable),
    .switch_request(switch_request),
    .switch_base_time(switch_base_time),
    .switch_length(switch_length),
    .switch_pending(switch_pending),
    .switch_settling(switch_settling),
    .running_bank(running_bank),
    .list_running(list_running),
    .current_entry(current_entry),
    .class_can_open(class_can_open),
    .read_request(read_request),
    .read_addr(read_addr),
    .read_valid(read_valid),
    .read_data(read_data),
    .gate(gate)
  );

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  int passed;
  int failed;

  // Check that every target update takes a current upper increment, which
  // the scheduler registers a cycle ahead
  int updates;
  int stale_updates;

  always @(posedge clk) begin
    if (rst_n && (u_dut.control == u_dut.CONTROL_UPDATE)) begin
      updates++;
      if (u_dut.update_high != u_dut.target[63:27] + 37'd1) begin
        stale_updates++;
      end
    end
  end

  task automatic check(input string name, input logic condition);
    if (condition) begin
      passed++;
      $display("  pass  %s", name);
    end else begin
      failed++;
      $display("  FAIL  %s", name);
    end
  endtask

  //--------------------------------------------------------------------------
  // Network time: 32.32 fixed point, starting at 0 after reset

  longint unsigned time_fixed;
  longint unsigned increment_fixed;
  longint          step_offset_ns;
  logic            step_late;

  // Add a step two cycles after its pulse, as the time base does
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_fixed <= 0;
      step_late <= 1'b0;
    end else begin
      step_late <= time_step;
      time_fixed <= time_fixed + increment_fixed + (step_late ? longint'(step_offset_ns) << 32 : 0);
    end
  end

  assign time_ns = {32'b0, time_fixed[63:32]};

  //--------------------------------------------------------------------------
  // Behavioural list memory: the read port of one scheduler behind some contention

  logic [31:0] memory [128];
  logic        memory_busy;
  int          memory_wait;
  logic [6:0]  memory_addr;
  int          read_count;
  int          protocol_errors;
  int          max_wait;
  logic        delay_every_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_busy <= 1'b0;
      read_valid <= 1'b0;
      read_data <= '0;
      memory_wait <= 0;
      memory_addr <= '0;
    end else begin
      read_valid <= 1'b0;
      if (memory_busy) begin
        if (read_addr != memory_addr || !read_request) protocol_errors <= protocol_errors + 1;
        if (memory_wait == 1) begin
          read_valid <= 1'b1;
          read_data <= memory[memory_addr];
          memory_busy <= 1'b0;
          read_count <= read_count + 1;
        end
        memory_wait <= memory_wait - 1;
      end else if (read_request && !read_valid) begin
        memory_busy <= 1'b1;
        memory_addr <= read_addr;
        memory_wait <= 1 + ((delay_every_read || $urandom_range(0, 3) == 0) ? max_wait : 0);
      end
    end
  end

  //--------------------------------------------------------------------------
  // Lists and the expected timeline

  typedef struct {
    int          entries;
    logic [31:0] word [48];
  } gate_list_t;

  localparam int SEGMENTS = 4096;
  localparam longint FOREVER = 64'h7FFF_FFFF_FFFF_FFFF;

  longint segment_start [SEGMENTS];
  longint segment_end [SEGMENTS];
  int     segment_gates [SEGMENTS];
  int     segment_index [SEGMENTS];
  int     segment_count;

  // Pending switch as the scheduler should see it
  longint switch_instant;
  logic   model_pending;
  int     relax_until;
  int     cycle;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic longint unit_interval(input logic [31:0] word);
    return (word[23:0] < 160) ? 160 : longint'(word[23:0]);
  endfunction

  // Replace the timeline from an instant on with a list repeated from that instant
  task automatic start_list(input gate_list_t list, input longint start, input longint horizon);
    longint at;
    int     index;
    while (segment_count > 0 && segment_start[segment_count-1] >= start) segment_count--;
    if (segment_count > 0 && segment_end[segment_count-1] > start) segment_end[segment_count-1] = start;
    if (segment_count == 0 || segment_end[segment_count-1] < start) begin
      segment_start[segment_count] = (segment_count == 0) ? 0 : segment_end[segment_count-1];
      segment_end[segment_count] = start;
      segment_gates[segment_count] = 0;
      segment_index[segment_count] = -1;
      segment_count++;
    end
    at = start;
    index = 0;
    while (at < horizon && segment_count < SEGMENTS) begin
      segment_start[segment_count] = at;
      segment_end[segment_count] = at + 8 * unit_interval(list.word[index]);
      segment_gates[segment_count] = list.word[index][24 +: NUM_CLASSES];
      segment_index[segment_count] = index;
      at = segment_end[segment_count];
      segment_count++;
      index = (index + 1) % list.entries;
    end
  endtask

  function automatic int find_segment(input longint instant);
    int low;
    int high;
    low = 0;
    high = segment_count - 1;
    if (segment_count == 0 || instant < segment_start[0]) return -1;
    while (low < high) begin
      int middle;
      middle = (low + high + 1) / 2;
      if (segment_start[middle] <= instant) low = middle;
      else high = middle - 1;
    end
    return (instant < segment_end[low]) ? low : -1;
  endfunction

  function automatic int gates_at(input longint instant);
    int segment;
    segment = find_segment(instant);
    return (segment < 0) ? 0 : segment_gates[segment];
  endfunction

  // The instant a class open at an instant next closes
  function automatic longint close_after(input longint instant, input int class_index);
    int segment;
    segment = find_segment(instant);
    while (segment >= 0 && segment < segment_count) begin
      if (!segment_gates[segment][class_index]) return segment_start[segment];
      segment++;
    end
    return FOREVER;
  endfunction

  // Line cycles from the output cycle, three after the one at a given time, whose time is before an instant
  function automatic longint cycles_before_from(input longint unsigned start_fixed, input longint instant);
    longint ratio;
    longint remainder;
    if (instant >= 64'd1 << 30) return 1 << 20;
    ratio = ((instant << 32) - longint'(start_fixed)) / longint'(increment_fixed);
    remainder = ((instant << 32) - longint'(start_fixed)) % longint'(increment_fixed);
    if (remainder > 0) ratio++;
    return (ratio - 3 < 0) ? 0 : ratio - 3;
  endfunction

  // The same count from this cycle
  function automatic longint cycles_before(input longint instant);
    return cycles_before_from(time_fixed, instant);
  endfunction

  // Longest open run of each class, joined across the end of the list
  function automatic int longest_run(input gate_list_t list, input int class_index);
    longint best;
    longint run;
    int     closed;
    best = 0;
    run = 0;
    closed = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int index = 0; index < list.entries; index++) begin
        if (list.word[index][24 + class_index]) begin
          run += unit_interval(list.word[index]);
          if (run > best) best = run;
        end else begin
          run = 0;
          closed = 1;
        end
      end
    end
    if (!closed || best > 4095) return 4095;
    return int'(best);
  endfunction

  //--------------------------------------------------------------------------
  // Per-cycle checks of the registered gate state against the timeline

  logic checking;
  logic model_enable;
  int   switch_late_ns;
  int   switch_late_cycles;
  logic windows_may_shrink;
  int   window_short;
  logic exact_time;
  int   edge_errors;
  int   edge_late;
  int   window_errors;
  int   window_over;
  int   window_checks;
  int   entry_errors;
  int   saturated_seen;
  int   cross_entry_seen;
  longint last_report;

  // Sample just after the edge, away from the stimulus on the falling edge
  always @(posedge clk) begin
    #1;
    if (checking && rst_n) begin
      longint instant;
      int     expected;
      int     segment;
      instant = longint'(time_ns) + 24;
      expected = model_enable ? gates_at(instant) : 0;
      if (gate.open != expected[NUM_CLASSES-1:0]) begin
        int early;
        int late;
        early = model_enable ? gates_at(instant - 8) : 0;
        late = model_enable ? gates_at(instant + 8) : 0;
        if (instant >= switch_instant && instant < switch_instant + switch_late_ns + 8 &&
            gate.open == NUM_CLASSES'(gates_at(switch_instant - 1))) begin
          switch_late_cycles++;
        end else if (gate.open == early[NUM_CLASSES-1:0] || gate.open == late[NUM_CLASSES-1:0]) begin
          edge_late++;
        end else begin
          edge_errors++;
          if (edge_errors < 6) $display("  edge error at %0d ns: open %b, expected %b", instant, gate.open, expected[NUM_CLASSES-1:0]);
        end
      end

      segment = find_segment(instant);
      if (model_enable && segment >= 0 && segment_index[segment] >= 0 &&
          find_segment(instant - 8 - switch_late_ns) == segment && find_segment(instant + 8) == segment &&
          current_entry != 6'(segment_index[segment])) begin
        entry_errors++;
      end

      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        if (gate.open[class_index] && expected[class_index] &&
            gates_at(instant - 8) == expected && gates_at(instant + 8) == expected) begin
          longint close_real;
          longint close_expected;
          longint real_count;
          longint expected_count;
          int     got;
          close_real = close_after(instant, class_index);
          close_expected = close_real;
          if (model_pending && instant < switch_instant && switch_instant < close_expected) close_expected = switch_instant;
          real_count = cycles_before(close_real);
          expected_count = cycles_before(close_expected);
          got = gate.close_cycles[class_index];
          window_checks++;
          if (got > real_count) begin
            window_over++;
            if (window_over < 6) $display("  window overstated at %0d ns class %0d: %0d, at most %0d", instant, class_index, got, real_count);
          end
          if (cycle > relax_until) begin
            if (expected_count >= 4096 && got == 4095) begin
              saturated_seen++;
            end else if (windows_may_shrink && got < ((expected_count > 4095) ? 4095 : expected_count)) begin
              window_short++;
            end else if (exact_time ? (got != ((expected_count > 4095) ? 4095 : expected_count)) :
                         (got < ((expected_count > 4095) ? 4095 : expected_count) - 2)) begin
              window_errors++;
              if (window_errors < 6) $display("  window error at %0d ns class %0d: %0d, expected %0d", instant, class_index, got, expected_count);
            end else if (close_expected > segment_end[segment]) begin
              cross_entry_seen++;
            end
          end
        end else if (!gate.open[class_index] && gate.close_cycles[class_index] != 0) begin
          window_errors++;
        end
      end
    end
  end

  // Record open windows from the cycle after an accepted request until the new list runs
  typedef struct {
    longint unsigned time_fixed;
    longint          instant;
    int              class_index;
    int              window;
    int              cycle;
    int              entry;
  } window_sample_t;

  // Track the longest run of windows held at 0
  // A cycle counts when its class is open, the scheduler is in the
  // timeline's entry and the close is 8 or more cycles away.
  int zero_run [NUM_CLASSES];
  int zero_last [NUM_CLASSES];

  task automatic note_zero(input window_sample_t sample, input longint bound, inout int most);
    int class_index;
    int segment;
    class_index = sample.class_index;
    segment = find_segment(sample.instant);
    if (sample.window != 0 || bound < 8 || segment < 0 || segment_index[segment] != sample.entry) return;
    zero_run[class_index] = (zero_last[class_index] == sample.cycle - 1) ? zero_run[class_index] + 1 : 1;
    zero_last[class_index] = sample.cycle;
    if (zero_run[class_index] > most) most = zero_run[class_index];
  endtask

  window_sample_t held_samples [$];
  window_sample_t step_samples [$];
  logic           holding;
  logic           step_recording;

  // Record through a set-up, and from the first cycle with a stepped time
  always @(posedge clk) begin
    #1;
    if (gate.list_switch) holding = 1'b0;
    if ((holding || step_recording) && rst_n) begin
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        if (gate.open[class_index]) begin
          window_sample_t sample;
          sample.time_fixed = time_fixed;
          sample.instant = longint'(time_ns) + 24;
          sample.class_index = class_index;
          sample.window = gate.close_cycles[class_index];
          sample.cycle = cycle;
          sample.entry = int'(current_entry);
          if (holding) held_samples.push_back(sample);
          if (step_recording) step_samples.push_back(sample);
        end
      end
    end
  end

  task automatic clear_counts();
    edge_errors = 0;
    edge_late = 0;
    window_errors = 0;
    window_over = 0;
    window_checks = 0;
    entry_errors = 0;
    saturated_seen = 0;
    cross_entry_seen = 0;
    protocol_errors = 0;
  endtask

  task automatic report_counts(input string name, input logic allow_late);
    $display("  %s: %0d window checks, %0d edges one cycle off, %0d saturated, %0d across entries",
             name, window_checks, edge_late, saturated_seen, cross_entry_seen);
    check({name, ": every gate edge within one cycle of its instant"}, edge_errors == 0 && (allow_late || edge_late == 0));
    check({name, ": no window overstated"}, window_over == 0);
    check({name, ": windows match the look-ahead"}, window_errors == 0);
    check({name, ": current entry follows the list"}, entry_errors == 0);
    check({name, ": reads held until valid"}, protocol_errors == 0);
  endtask

  //--------------------------------------------------------------------------
  // Stimulus tasks

  task automatic load_list(input gate_list_t list, input logic bank);
    for (int index = 0; index < list.entries; index++) begin
      memory[(bank ? 48 : 0) + index] = list.word[index];
    end
  endtask

  task automatic request_switch(input gate_list_t list, input longint base);
    @(negedge clk);
    switch_request = 1'b1;
    switch_base_time = base;
    switch_length = 6'(list.entries);
    @(negedge clk);
    switch_request = 1'b0;
    relax_until = cycle + 40;
  endtask

  task automatic run_until(input longint instant);
    while (longint'(time_ns) < instant) @(negedge clk);
  endtask

  // Set the time increment and the model for a sweep
  task automatic start_sweep(input longint unsigned increment, input logic exact);
    increment_fixed = increment;
    exact_time = exact;
    model_enable = 1'b1;
    port_enable = 1'b1;
    max_wait = 2;
    delay_every_read = 1'b0;
    switch_late_ns = 0;
    windows_may_shrink = 1'b0;
  endtask

  // Reset the scheduler and clear the expected timeline
  task automatic reset_scheduler();
    rst_n = 1'b0;
    checking = 1'b0;
    holding = 1'b0;
    step_recording = 1'b0;
    segment_count = 0;
    model_pending = 1'b0;
    switch_pulses = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  // Restart the scheduler with a list running from 40,000 ns
  task automatic restart_with(input gate_list_t list, input longint horizon);
    reset_scheduler();
    load_list(list, 1'b0);
    start_list(list, 40_000, horizon);
    request_switch(list, 40_000);
    run_until(50_000);
  endtask

  function automatic logic [31:0] entry(input int gates, input int interval);
    return {8'(gates), 24'(interval)};
  endfunction

  gate_list_t list_a;
  gate_list_t list_c;
  gate_list_t list_d;
  gate_list_t list_e;
  gate_list_t list_f;

  int     switch_pulses;
  longint switch_pulse_time;

  // Longest look-ahead, from an entry start to the next entry being ready
  int look_ahead_cycles;
  int look_ahead_max;

  always @(posedge clk) begin
    if (u_dut.advance) begin
      look_ahead_cycles <= 0;
    end else if (!u_dut.next_ready) begin
      look_ahead_cycles <= look_ahead_cycles + 1;
    end else if (look_ahead_cycles > look_ahead_max && list_running) begin
      look_ahead_max <= look_ahead_cycles;
    end
  end

  always @(negedge clk) begin
    if (gate.list_switch) begin
      switch_pulses++;
      switch_pulse_time = longint'(time_ns) + 24;
    end
  end

  task automatic check_longest(input string name, input gate_list_t list);
    logic good;
    good = 1'b1;
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      if (gate.longest_cycles[class_index] != 12'(longest_run(list, class_index))) begin
        good = 1'b0;
        $display("  longest class %0d: %0d, expected %0d", class_index, gate.longest_cycles[class_index], longest_run(list, class_index));
      end
      if (class_can_open[class_index] != (longest_run(list, class_index) != 0)) good = 1'b0;
    end
    check(name, good);
  endtask

  // One full pass of the scenarios at one time increment
  task automatic run_scenarios(input string name, input longint unsigned increment, input logic exact);
    longint now;
    longint base;
    longint boundary;
    int     segment;

    $display("gate_scheduler: %s increment", name);
    start_sweep(increment, exact);
    reset_scheduler();
    check({name, ": reset state is no list, bank 1, nothing pending"},
          !list_running && running_bank && !switch_pending && gate.open == '0 && class_can_open == '0);

    // List A, with the review case at its start, from a future base time with no list running
    load_list(list_a, 1'b0);
    base = 40_000;
    start_list(list_a, base, 2_000_000);
    clear_counts();
    checking = 1'b1;
    request_switch(list_a, base);
    check({name, ": a switch becomes pending"}, switch_pending && !list_running);
    model_pending = 1'b1;
    switch_instant = base;
    run_until(base + 200);
    model_pending = 1'b0;
    check({name, ": list A takes effect at its base time"}, switch_pulses == 1 && list_running && !switch_pending &&
          !running_bank && switch_pulse_time >= base - 8 && switch_pulse_time <= base + 8);
    check_longest({name, ": longest windows of list A, joined across the end"}, list_a);
    run_until(base + 3 * 30_400 + 5_000);
    report_counts({name, " list A"}, !exact);

    // List C from a future base time in the middle of an entry of list A
    load_list(list_c, 1'b1);
    now = longint'(time_ns);
    base = now + 45_000 + 8 * 37;
    clear_counts();
    segment = find_segment(base);
    check({name, ": list C base time lies inside an entry of list A"}, segment > 0 && segment_start[segment] < base);
    request_switch(list_c, base);
    model_pending = 1'b1;
    switch_instant = base;
    start_list(list_c, base, 2_000_000);
    run_until(base + 200);
    model_pending = 1'b0;
    check({name, ": list C takes effect at its base time"}, switch_pulses == 2 && running_bank &&
          switch_pulse_time >= base - 8 && switch_pulse_time <= base + 8);
    check_longest({name, ": longest windows of list C, short interval taken as 160"}, list_c);
    run_until(base + 3 * 6_260 * 8);
    report_counts({name, " list C with saturation"}, !exact);

    // List D from a base time already past: at the next cycle boundary of list C
    load_list(list_d, 1'b0);
    now = longint'(time_ns);
    segment = find_segment(now + 24);
    boundary = segment_end[segment];
    while (segment_index[segment] != list_c.entries - 1) begin
      segment++;
      boundary = segment_end[segment];
    end
    clear_counts();
    request_switch(list_d, 1_000);
    model_pending = 1'b1;
    switch_instant = boundary;
    start_list(list_d, boundary, 2_000_000);
    run_until(boundary + 200);
    model_pending = 1'b0;
    $display("  requested at %0d ns, switched at %0d ns, list C cycle ends at %0d ns", now, switch_pulse_time, boundary);
    check({name, ": list D with a past base time takes effect at the end of list C's cycle"}, switch_pulses == 3 &&
          !running_bank && switch_pulse_time >= boundary - 8 && switch_pulse_time <= boundary + 8);
    check_longest({name, ": longest windows of list D"}, list_d);
    run_until(boundary + 3 * 3_000 * 8);
    report_counts({name, " list D"}, !exact);

    // Port disabled: gates closed, the walk goes on
    clear_counts();
    port_enable = 1'b0;
    model_enable = 1'b0;
    run_until(longint'(time_ns) + 40_000);
    model_enable = 1'b1;
    port_enable = 1'b1;
    relax_until = cycle + 4;
    run_until(longint'(time_ns) + 40_000);
    report_counts({name, " port disabled and enabled"}, !exact);

    // Single-entry list F from a base time exactly on an entry boundary of list D
    load_list(list_f, 1'b1);
    now = longint'(time_ns);
    segment = find_segment(now + 24);
    boundary = segment_end[segment + 3];
    clear_counts();
    request_switch(list_f, boundary);
    model_pending = 1'b1;
    switch_instant = boundary;
    start_list(list_f, boundary, 2_000_000);
    run_until(boundary + 200);
    model_pending = 1'b0;
    check({name, ": list F takes effect on the entry boundary of list D that is its base time"}, switch_pulses == 4 &&
          running_bank && switch_pulse_time >= boundary - 8 && switch_pulse_time <= boundary + 8);
    check_longest({name, ": longest windows of a single-entry list"}, list_f);
    run_until(boundary + 20_000);
    report_counts({name, " list F"}, !exact);
    checking = 1'b0;
  endtask

  // Switches whose base time falls a few units into an entry of the running
  // list, alternating between a list of long entries and one whose look-ahead
  // needs the longest scan
  gate_list_t list_g;
  gate_list_t list_h;

  task automatic run_cut_sweep(input string name, input longint unsigned increment, input logic exact);
    int     cuts [12];
    longint base;
    longint now;
    int     segment;
    int     units;
    int     late_cycles;
    int     allowed;
    int     entry_index;
    logic   bank;
    logic   to_h;

    $display("gate_scheduler: %s increment, bases inside an entry", name);
    cuts = '{0, 1, 2, 3, 4, 5, 6, 8, 15, 20, 100, -1};
    start_sweep(increment, exact);
    delay_every_read = 1'b1;
    switch_late_cycles = 0;
    reset_scheduler();

    // Start list G from a future base time
    load_list(list_g, 1'b0);
    base = 40_000;
    start_list(list_g, base, base + 400_000);
    request_switch(list_g, base);
    model_pending = 1'b1;
    switch_instant = base;
    run_until(base + 200);
    model_pending = 1'b0;
    check({name, ": list G runs"}, switch_pulses == 1 && list_running);
    clear_counts();
    checking = 1'b1;
    to_h = 1'b1;

    foreach (cuts[index]) begin
      // Find an entry far enough ahead that can hold the cut
      now = longint'(time_ns);
      segment = find_segment(now + 30_000);
      units = cuts[index];
      while (segment_end[segment] - segment_start[segment] <= 8 * longint'(units)) segment++;
      if (units < 0) units = int'((segment_end[segment] - segment_start[segment]) / 8) - 1;
      base = segment_start[segment] + 8 * longint'(units);
      entry_index = segment_index[segment];
      bank = ~running_bank;

      if (to_h) begin
        load_list(list_h, bank);
        request_switch(list_h, base);
      end else begin
        load_list(list_g, bank);
        request_switch(list_g, base);
      end
      // A cut of one or two units ends at the third cycle after its own advance
      allowed = (units >= 1 && units <= 2) ? 3 - units : 0;
      switch_late_ns = 8 * allowed;
      model_pending = 1'b1;
      switch_instant = base;
      start_list(to_h ? list_h : list_g, base, base + 400_000);
      run_until(base + 200);
      model_pending = 1'b0;

      // Count the line cycles from the first one whose gate state covers the base time
      late_cycles = int'((switch_pulse_time - base) / 8);
      $display("  %s: base %0d units into entry %0d, new gates %0d ns after it (%0d cycles late)",
               to_h ? "G to H" : "H to G", units, entry_index, switch_pulse_time - base, late_cycles);
      check($sformatf("%s: base %0d units into an entry, new list within %0d cycles", name, units, allowed),
            switch_pulses == index + 2 && running_bank == bank && switch_pulse_time >= base &&
            late_cycles <= allowed);
      run_until(base + 4_000);
      switch_late_ns = 0;
      to_h = ~to_h;
    end

    checking = 1'b0;
    $display("  %0d cycles of old gates after a base time one or two units into an entry", switch_late_cycles);
    report_counts({name, " bases inside an entry"}, !exact);
    delay_every_read = 1'b0;
  endtask

  // Requests that arrive in each cycle around an entry advance, so that the
  // scheduler's compare against the switch time meets the advance
  task automatic run_request_sweep(input string name);
    longint base;
    longint boundary;
    int     segment;
    int     misses;
    logic   to_h;

    $display("gate_scheduler: %s, requests around an entry advance", name);
    start_sweep(exact_increment, 1'b1);
    reset_scheduler();
    load_list(list_g, 1'b0);
    base = 40_000;
    start_list(list_g, base, base + 2_000_000);
    request_switch(list_g, base);
    run_until(base + 200);
    clear_counts();
    checking = 1'b1;
    misses = 0;
    to_h = 1'b1;

    // A request just before an advance can leave the entry that starts there
    // with windows cut at its end, so only overstated windows fail here
    windows_may_shrink = 1'b1;
    window_short = 0;

    for (int offset = 0; offset < 24; offset++) begin
      segment = find_segment(longint'(time_ns) + 2_000);
      boundary = segment_end[segment];
      base = segment_end[segment + 3] + 8 * 37;
      run_until(boundary - 8 * offset);
      if (to_h) begin
        load_list(list_h, ~running_bank);
        request_switch(list_h, base);
      end else begin
        load_list(list_g, ~running_bank);
        request_switch(list_g, base);
      end
      model_pending = 1'b1;
      switch_instant = base;
      start_list(to_h ? list_h : list_g, base, base + 2_000_000);
      run_until(base + 200);
      model_pending = 1'b0;
      if (switch_pulses != offset + 2 || switch_pulse_time < base || switch_pulse_time >= base + 8) begin
        misses++;
        $display("  request %0d cycles before an advance: switched at %0d ns, base %0d ns", offset, switch_pulse_time, base);
      end
      run_until(base + 30_000);
      to_h = ~to_h;
    end

    checking = 1'b0;
    windows_may_shrink = 1'b0;
    check($sformatf("%s: every request around an advance switches at its base time", name), misses == 0);
    $display("  %0d window checks short of the look-ahead after a request", window_short);
    report_counts({name, " requests around an advance"}, 1'b1);
  endtask

  //--------------------------------------------------------------------------
  // Windows through a switch set-up

  // Commits shortly before class 0 opens, alternating between lists J and K,
  // with the base time a few units into the opening entry or already past
  gate_list_t list_j;
  gate_list_t list_k;
  logic       running_j;
  int         held_checks;
  int         held_over;
  int         held_zero_most;
  int         held_misses;
  int         found_past;
  logic       decided_past;

  // Capture the scheduler's decision on whether the base time has passed
  always @(posedge clk) begin
    if (u_dut.control == u_dut.CONTROL_PAST_DECIDE) decided_past = u_dut.past;
  end

  // Segment of entry 0 that holds an instant, or else the next one
  function automatic int entry_zero_segment(input longint instant);
    int segment;
    segment = find_segment(instant);
    while (segment_index[segment] != 0) segment++;
    return segment;
  endfunction

  // Start of the next entry after an instant in which class 0 opens
  function automatic longint next_opening(input longint after);
    int segment;
    segment = find_segment(after);
    while (segment >= 0 && segment + 1 < segment_count) begin
      segment++;
      if (segment_gates[segment][0] && !segment_gates[segment - 1][0]) return segment_start[segment];
    end
    return FOREVER;
  endfunction

  // End of the last list cycle before the switch, where a switch with a past base time takes effect
  function automatic longint past_switch_instant(input longint request_time, input longint otherwise);
    longint instant;
    int     segment;
    instant = otherwise;
    segment = find_segment(request_time);
    while (segment >= 0 && segment + 1 < segment_count && segment_end[segment] <= switch_pulse_time + 8) begin
      if (segment_index[segment + 1] == 0) instant = segment_end[segment];
      segment++;
    end
    return instant;
  endfunction

  // Wait up to 20,000 cycles for the next switch
  task automatic await_switch(input int pulses_before);
    int waited;
    waited = 0;
    while (switch_pulses == pulses_before && waited < 20_000) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // Commit the other list and check the windows of its set-up
  task automatic commit_and_hold(input longint base, input logic past_base);
    gate_list_t next_list;
    longint     request_time;
    longint     limit;
    int         pulses_before;

    // Request the switch and record until the new list runs
    next_list = running_j ? list_k : list_j;
    load_list(next_list, ~running_bank);
    checking = 1'b0;
    decided_past = 1'b0;
    pulses_before = switch_pulses;
    request_time = longint'(time_ns);
    request_switch(next_list, past_base ? 64'd8 : base);
    held_samples.delete();
    holding = 1'b1;
    await_switch(pulses_before);
    holding = 1'b0;
    if (switch_pulses == pulses_before) begin
      held_misses++;
      $display("  no switch within 20,000 cycles of a request at %0d ns", request_time);
      return;
    end

    // Take the switch instant from the scheduler's decision
    // A base time only a few cycles ahead of the request can have passed by
    // the time the scheduler's compare returns, so a past decision is taken
    // as correct for a base time less than 8 cycles ahead.
    if (decided_past && !past_base) found_past++;
    if (decided_past != past_base && (past_base || base >= request_time + 8 * 8)) begin
      held_misses++;
      $display("  base time %0d ns decided %s on a request at %0d ns", base, decided_past ? "past" : "future", request_time);
    end
    limit = decided_past ? past_switch_instant(request_time, 0) : base;
    if (decided_past ? (switch_pulse_time < limit - 8 || switch_pulse_time > limit + 8) : (switch_pulse_time < base)) begin
      held_misses++;
      $display("  switch at %0d ns after a request at %0d ns, expected at or after %0d ns", switch_pulse_time, request_time, limit);
    end

    // Compare each window with the line cycles left to its true close
    foreach (held_samples[index]) begin
      longint instant;
      longint close;
      int     class_index;
      int     gates;
      instant = held_samples[index].instant;
      class_index = held_samples[index].class_index;
      close = limit;
      if (instant < limit) begin
        // Skip a gate that the model shows closed. A trimmed time base can
        // move an edge by a cycle, and the edge check covers that outside
        // the set-up.
        gates = gates_at(instant);
        if (!gates[class_index]) continue;
        close = close_after(instant, class_index);
        if (close > limit) close = limit;
      end
      note_zero(held_samples[index], cycles_before_from(held_samples[index].time_fixed, close), held_zero_most);
      if (held_samples[index].window == 0) continue;
      held_checks++;
      if (held_samples[index].window > cycles_before_from(held_samples[index].time_fixed, close)) begin
        held_over++;
        if (held_over < 6) begin
          $display("  window overstated in a set-up at %0d ns class %0d: %0d, at most %0d (request at %0d ns, switch instant %0d ns)",
                   instant, class_index, held_samples[index].window,
                   cycles_before_from(held_samples[index].time_fixed, close), request_time, limit);
        end
      end
    end

    // Continue on the new list and check it again once it has settled
    start_list(next_list, limit, limit + 200_000);
    running_j = ~running_j;
    run_until(switch_pulse_time + 8 * 2_000);
    checking = 1'b1;
  endtask

  task automatic run_hold_sweep(input string name, input longint unsigned increment, input logic exact);
    int     depths [6];
    longint opening;
    int     checks_before;
    int     over_before;
    int     past_before;

    $display("gate_scheduler: %s increment, windows through a switch set-up", name);
    depths = '{1, 2, 3, 5, 20, 100};
    start_sweep(increment, exact);
    held_checks = 0;
    held_over = 0;
    held_zero_most = 0;
    held_misses = 0;
    found_past = 0;
    clear_counts();

    // Future base times inside the entry in which class 0 opens
    foreach (depths[depth_index]) begin
      restart_with(list_j, 240_000);
      running_j = 1'b1;
      checking = 1'b1;
      checks_before = held_checks;
      over_before = held_over;
      past_before = found_past;
      for (int lead = 0; lead <= 40; lead++) begin
        opening = next_opening(longint'(time_ns) + 6_000);
        run_until(opening - 8 * (lead + 1));
        commit_and_hold(opening + 8 * depths[depth_index], 1'b0);
      end
      $display("  base %0d units into the opening entry, commits 0 to 40 cycles ahead: %0d windows, %0d overstated, %0d bases found past",
               depths[depth_index], held_checks - checks_before, held_over - over_before, found_past - past_before);
      check($sformatf("%s: base %0d units into the opening entry, no window overstated in the set-up", name, depths[depth_index]),
            held_over == over_before);
    end

    // Past base times around an opening
    restart_with(list_j, 240_000);
    running_j = 1'b1;
    checking = 1'b1;
    checks_before = held_checks;
    over_before = held_over;
    for (int lead = -6; lead <= 20; lead++) begin
      opening = next_opening(longint'(time_ns) + 6_000);
      run_until(opening - 8 * (lead + 1));
      commit_and_hold(8, 1'b1);
    end
    checking = 1'b0;
    $display("  past base time, commits 20 cycles before to 6 after an opening: %0d windows, %0d overstated",
             held_checks - checks_before, held_over - over_before);
    $display("  %0d windows in set-ups in all, %0d overstated, %0d switches missed, windows held at 0 for up to %0d cycles",
             held_checks, held_over, held_misses, held_zero_most);
    check({name, ": no window held at 0 for more than 5 cycles in a set-up"}, held_zero_most <= 5);
    check({name, ": past base time around an opening, no window overstated in the set-up"}, held_over == over_before);
    check({name, ": every switch at its base time or later, or at the end of the running cycle"}, held_misses == 0);
    report_counts({name, " between switches"}, !exact);
  endtask

  //--------------------------------------------------------------------------
  // Windows around a time step

  // Class 0 open for 6,000 units from entry 0, so a step can leave the
  // target more than 4,096 cycles behind with a long entry to follow
  gate_list_t list_l;

  longint         trial_switch;
  int             step_checks;
  int             step_over;
  int             step_over_most;
  int             step_model_errors;
  int             step_switch_misses;
  longint         last_step_instant;
  int             walks;
  int             walk_misses;
  int             walk_gap_most;
  int             step_zero_most;
  int             step_pulse_cycle;
  int             exact_trials;
  int             decision_errors;
  int             settle_cycles;
  int             settle_max;

  task automatic clear_step_counts();
    trial_switch = FOREVER;
    step_checks = 0;
    step_over = 0;
    step_over_most = 0;
    step_model_errors = 0;
    step_switch_misses = 0;
    exact_trials = 0;
    decision_errors = 0;
    walks = 0;
    walk_misses = 0;
    walk_gap_most = 0;
  endtask

  always @(posedge clk) begin
    if (time_step) step_pulse_cycle <= cycle;
  end

  // Measure how long a switch settles, which a commit must wait for
  always @(posedge clk) begin
    if (!rst_n || !switch_settling) begin
      settle_cycles <= 0;
    end else begin
      settle_cycles <= settle_cycles + 1;
      if (settle_cycles + 1 > settle_max) settle_max <= settle_cycles + 1;
    end
  end

  // Line cycles that a window may count: to its class's close, or to the
  // switch instant if that comes first, and none while the class is closed.
  // A trimmed time base can bring a gate edge or the switch a cycle early,
  // so a class that opens in the next cycle counts from there, and in the
  // last cycle before the switch the new list's window counts too.
  function automatic longint true_count(input window_sample_t sample);
    longint close;
    int     gates;
    int     later;
    gates = gates_at(sample.instant);
    later = gates_at(sample.instant + 8);
    if (gates[sample.class_index]) begin
      close = close_after(sample.instant, sample.class_index);
    end else if (later[sample.class_index]) begin
      close = close_after(sample.instant + 8, sample.class_index);
    end else begin
      return 0;
    end
    if (sample.instant + 8 < trial_switch && trial_switch < close) close = trial_switch;
    return cycles_before_from(sample.time_fixed, close);
  endfunction

  task automatic judge_step_samples(input string what);
    foreach (step_samples[index]) begin
      longint bound;
      bound = true_count(step_samples[index]);
      if (step_samples[index].instant < trial_switch) note_zero(step_samples[index], bound, step_zero_most);
      if (step_samples[index].window == 0) continue;
      step_checks++;
      if (step_samples[index].window > bound) begin
        step_over++;
        if (step_samples[index].window - bound > step_over_most) step_over_most = int'(step_samples[index].window - bound);
        if (step_over < 8) begin
          $display("  window overstated after %s at %0d ns class %0d: %0d, at most %0d", what,
                   step_samples[index].instant, step_samples[index].class_index, step_samples[index].window, bound);
        end
      end
    end
    step_samples.delete();
  endtask

  // Judge the recorded windows, then check gates and windows for 1,000 cycles
  task automatic judge_then_check(input string what);
    judge_step_samples(what);
    trial_switch = FOREVER;
    relax_until = cycle + 8;
    checking = 1'b1;
    repeat (1_000) @(negedge clk);
    checking = 1'b0;
  endtask

  // Let a running entry begin at an earlier instant, dropping what lay between
  task automatic stretch_segment(input int segment, input longint from);
    int first;
    int keep;
    int dropped;
    first = find_segment(from);
    if (first < 0 || first >= segment) return;
    keep = (segment_start[first] < from) ? first + 1 : first;
    if (keep == first + 1) segment_end[first] = from;
    dropped = segment - keep;
    for (int index = keep; index + dropped < segment_count; index++) begin
      segment_start[index] = segment_start[index + dropped];
      segment_end[index] = segment_end[index + dropped];
      segment_gates[index] = segment_gates[index + dropped];
      segment_index[index] = segment_index[index + dropped];
    end
    segment_count -= dropped;
    segment_start[keep] = from;
  endtask

  // Step the time and record every window from the first stepped cycle on
  // After a step back the entry that was running lasts until its own end, so
  // the expected timeline stretches that entry back to the new time. Within
  // a few cycles of an entry boundary the scheduler may be in either entry
  // when the step reaches it, so the entry is taken from the scheduler there.
  task automatic apply_step(input longint offset_ns);
    longint step_instant;
    int     segment;
    @(negedge clk);
    step_offset_ns = offset_ns;
    time_step = 1'b1;
    step_instant = longint'(time_ns) + 24;
    last_step_instant = step_instant;
    @(negedge clk);
    time_step = 1'b0;
    step_recording = 1'b1;
    @(negedge clk);
    if (offset_ns < 0) begin
      segment = find_segment(step_instant);
      repeat (3) @(negedge clk);
      if (segment >= 0 && segment_index[segment] != int'(current_entry)) begin
        if (segment + 1 < segment_count && step_instant >= segment_end[segment] - 64 &&
            segment_index[segment + 1] == int'(current_entry)) begin
          segment++;
        end else if (segment > 0 && step_instant < segment_start[segment] + 64 &&
                     segment_index[segment - 1] == int'(current_entry)) begin
          segment--;
        end
      end
      if (segment < 0 || segment_index[segment] != int'(current_entry)) begin
        step_model_errors++;
        $display("  step of %0d ns at %0d ns: entry %0d runs, expected %0d", offset_ns, step_instant, current_entry,
                 (segment < 0) ? -1 : segment_index[segment]);
      end else begin
        stretch_segment(segment, step_instant + offset_ns);
      end
    end
  endtask

  // Count entry advances and the cycles between the last two
  int advance_count;
  int advance_cycle;
  int advance_gap;

  always @(posedge clk) begin
    if (rst_n && u_dut.advance) begin
      advance_count <= advance_count + 1;
      advance_gap <= cycle - advance_cycle;
      advance_cycle <= cycle;
    end
  end

  // One step outside a switch, then the windows and gates once settled
  // A step forward that passes entry ends makes the scheduler walk through
  // them, one advance after another, and the walk is timed from the step.
  // Gate edges and exact windows are checked again from 160 cycles after the
  // step or the walk, when the look-ahead of the entry then running has ended.
  task automatic step_alone(input longint offset_ns, input int record_cycles);
    int passed_ends;
    int advances_before;
    int first;
    int walk_cycles;

    checking = 1'b0;
    trial_switch = FOREVER;
    advances_before = advance_count;
    advance_cycle = cycle;
    apply_step(offset_ns);

    // Bound the walk at 120 cycles an entry
    // Entries go on ending while the walk runs, so the walk lasts until it
    // has caught up with the time, not only over the ends the step passed.
    // The stepped time reaches the compare up to 8 cycles after the step.
    walk_cycles = 0;
    first = find_segment(last_step_instant);
    if (offset_ns > 0) begin
      passed_ends = 0;
      while (first + passed_ends + 1 < segment_count &&
             segment_end[first + passed_ends] <= last_step_instant + offset_ns + 8 * (8 + 120 * (passed_ends + 1))) begin
        passed_ends++;
      end
      walk_cycles = 8 + 120 * passed_ends;
    end
    // Time only the advances into entries that ended 8 or more cycles ago
    for (int waited = 3; waited < walk_cycles; waited++) begin
      int walked;
      @(negedge clk);
      walked = advance_count - advances_before;
      if (walked > 0 && walked <= find_segment(longint'(time_ns) + 24 - 64) - first && advance_cycle == cycle - 1 &&
          advance_gap > walk_gap_most) begin
        walk_gap_most = advance_gap;
      end
    end

    // Check that every entry ended by now has been walked
    if (offset_ns > 0) begin
      passed_ends = find_segment(longint'(time_ns) + 24) - find_segment(last_step_instant);
      if (passed_ends > 0) walks++;
      if (advance_count - advances_before < passed_ends) walk_misses++;
    end
    repeat (160) @(negedge clk);
    relax_until = cycle;
    checking = 1'b1;
    repeat (record_cycles) @(negedge clk);
    step_recording = 1'b0;
    judge_step_samples($sformatf("a step of %0d ns", offset_ns));
    repeat (1_000) @(negedge clk);
    checking = 1'b0;
  endtask

  // Timeline as it stood before a future base time was applied
  longint saved_start [SEGMENTS];
  longint saved_end [SEGMENTS];
  int     saved_gates [SEGMENTS];
  int     saved_index [SEGMENTS];
  int     saved_count;

  task automatic save_timeline();
    saved_start = segment_start;
    saved_end = segment_end;
    saved_gates = segment_gates;
    saved_index = segment_index;
    saved_count = segment_count;
  endtask

  task automatic restore_timeline();
    segment_start = saved_start;
    segment_end = saved_end;
    segment_gates = saved_gates;
    segment_index = saved_index;
    segment_count = saved_count;
  endtask

  // A step a few cycles before a request, or a few cycles after its switch
  // has settled, the two orders that a held commit and a held list commit
  // leave. A future base time goes into the timeline at once, because a step
  // back can stretch an entry of either list. A step forward can make the
  // scheduler find the base time past, and the timeline is then rebuilt with
  // the switch at the end of the running cycle. Against a future base time
  // that the computation of the new list's longest windows meets, gates and
  // windows are checked exactly from 160 cycles after a step that passes no
  // entry end.
  task automatic step_near_request(input gate_list_t next_list, input longint base, input logic past_base,
                                   input logic step_first, input int lag, input longint offset_ns);
    longint request_time;
    longint stepped_time;
    longint limit;
    int     pulses_before;
    int     waited;
    logic   exact_from_160;

    load_list(next_list, ~running_bank);
    checking = 1'b0;
    decided_past = 1'b0;
    pulses_before = switch_pulses;
    stepped_time = 0;

    // Step, and request lag cycles after the step pulse
    if (step_first) begin
      fork
        apply_step(offset_ns);
        begin
          @(posedge time_step);
          repeat (lag) @(negedge clk);
          request_time = longint'(time_ns);
          switch_request = 1'b1;
          switch_base_time = past_base ? 64'd8 : base;
          switch_length = 6'(next_list.entries);
          @(negedge clk);
          switch_request = 1'b0;

          // Judge the windows of the cycles before the accept against the running list alone
          judge_step_samples($sformatf("a step of %0d ns, before the request", offset_ns));
          if (!past_base) begin
            save_timeline();
            start_list(next_list, base, base + 400_000);
          end
          @(negedge clk);
          stepped_time = longint'(time_ns) - 16;
        end
      join

    // Or request, and step lag cycles after the switch has settled
    end else begin
      if (!past_base) begin
        save_timeline();
        start_list(next_list, base, base + 400_000);
      end
      request_time = longint'(time_ns);
      request_switch(next_list, past_base ? 64'd8 : base);
      while (switch_settling) @(negedge clk);
      repeat (lag) @(negedge clk);
      apply_step(offset_ns);
    end
    exact_from_160 = !past_base && ((offset_ns < 0) || (find_segment(last_step_instant + 16 + offset_ns) == find_segment(last_step_instant)));

    // Wait for the switch, checking exactly from 160 cycles after the step
    waited = 0;
    while (switch_pulses == pulses_before && waited < 20_000) begin
      @(negedge clk);
      waited++;
      if (exact_from_160 && !decided_past && u_dut.prepare_done && !checking && cycle >= step_pulse_cycle + 160 &&
          longint'(time_ns) < base - 64) begin
        model_pending = 1'b1;
        switch_instant = base;
        relax_until = cycle;
        checking = 1'b1;
        exact_trials++;
      end
    end
    repeat (400) @(negedge clk);
    step_recording = 1'b0;
    checking = 1'b0;
    model_pending = 1'b0;
    if (switch_pulses == pulses_before) begin
      step_switch_misses++;
      $display("  no switch within 20,000 cycles of a request at %0d ns", request_time);
      step_samples.delete();
      return;
    end

    // Compare the decision with the stepped time, outside 8 cycles of the base time
    if (step_first && (past_base ? !decided_past :
                       (base < stepped_time - 64 || base > stepped_time + 64) && decided_past != (base < stepped_time))) begin
      decision_errors++;
      $display("  base time %0d ns decided %s after a step of %0d ns to %0d ns, %0d cycles before the request", base,
               decided_past ? "past" : "future", offset_ns, stepped_time, lag);
    end

    // Take the switch instant from the scheduler's decision
    limit = base;
    if (decided_past) begin
      if (!past_base) restore_timeline();
      limit = past_switch_instant(request_time, base);
      start_list(next_list, limit, limit + 400_000);
    end
    trial_switch = limit;
    judge_then_check($sformatf("a step of %0d ns %0d cycles %s", offset_ns, lag,
                               step_first ? "before a request" : "after a switch settled"));
  endtask

  // A step forward while a switch is pending after its set-up
  task automatic step_past_base(input longint base, input longint land);
    gate_list_t next_list;
    int         pulses_before;

    next_list = running_j ? list_k : list_j;
    load_list(next_list, ~running_bank);
    checking = 1'b0;
    pulses_before = switch_pulses;
    request_switch(next_list, base);
    repeat (300) @(negedge clk);
    trial_switch = base;
    start_list(next_list, base, base + 400_000);
    apply_step(land - (longint'(time_ns) + 8));
    await_switch(pulses_before);
    repeat (600) @(negedge clk);
    step_recording = 1'b0;
    if (switch_pulses == pulses_before) begin
      step_switch_misses++;
      $display("  no switch within 20,000 cycles of a step to %0d ns, base %0d ns", land, base);
    end
    running_j = ~running_j;
    judge_then_check($sformatf("a step to %0d ns with the base time at %0d ns", land, base));
  endtask

  // Step near a switch to the other list, from a number of cycles before the next class 0 opening
  // A future base time lies depth units into the opening entry.
  task automatic near_opening(input int lead, input logic past_base, input int depth, input logic step_first,
                              input int lag, input longint offset_ns);
    longint opening;
    opening = next_opening(longint'(time_ns) + 6_000);
    run_until(opening - 8 * lead);
    step_near_request(running_j ? list_k : list_j, past_base ? 8 : opening + 8 * depth, past_base, step_first, lag,
                      offset_ns);
    running_j = ~running_j;
  endtask

  task automatic run_step_sweep(input string name, input longint unsigned increment, input logic exact);
    longint forward [5];
    int     positions [12];
    int     depths [2];
    int     leads [4];
    int     step_leads [5];
    int     settle_lags [6];
    longint setup_steps [4];
    longint opening;
    longint start;
    longint base;
    int     segment;
    int     over_before;
    int     checks_before;

    $display("gate_scheduler: %s increment, windows around time steps", name);
    forward = '{8, 240, 1_000, 2_400, 30_000};
    positions = '{-6, -3, -1, 0, 1, 2, 3, 5, 20, 100, 290, 296};
    start_sweep(increment, exact);
    clear_step_counts();
    clear_counts();

    // Steps forward at every position around the class 0 opening of list J
    restart_with(list_j, 3_000_000);
    running_j = 1'b1;
    foreach (forward[size]) begin
      over_before = step_over;
      checks_before = step_checks;
      foreach (positions[position]) begin
        opening = next_opening(longint'(time_ns) + 6_000);
        run_until(opening - 24 + 8 * positions[position]);
        step_alone(forward[size], (forward[size] > 10_000) ? 3_000 : 500);
      end
      $display("  step of +%0d ns around an opening: %0d windows, %0d overstated", forward[size],
               step_checks - checks_before, step_over - over_before);
    end

    // Steps back inside the opened entry, well clear of its end
    foreach (forward[size]) begin
      over_before = step_over;
      checks_before = step_checks;
      foreach (positions[position]) begin
        if (positions[position] < 0 || positions[position] > 100) continue;
        opening = next_opening(longint'(time_ns) + 6_000);
        run_until(opening - 24 + 8 * positions[position]);
        step_alone(-forward[size], 500);
      end
      $display("  step of -%0d ns after an opening: %0d windows, %0d overstated", forward[size],
               step_checks - checks_before, step_over - over_before);
    end
    $display("  %0d steps over entry ends, walked at up to %0d cycles an entry", walks, walk_gap_most);
    check({name, ": every walk after a step ends"}, walks > 0 && walk_misses == 0);
    check({name, ": a walk takes at most 120 cycles an entry"}, walk_gap_most <= 120);
    report_counts({name, " after steps"}, !exact);

    // Steps that leave the target more than 4,096 cycles behind
    over_before = step_over;
    checks_before = step_checks;
    restart_with(list_l, 3_000_000);
    foreach (positions[position]) begin
      if (positions[position] < 0 || positions[position] > 20) continue;
      segment = entry_zero_segment(longint'(time_ns) + 1_000);
      start = segment_start[segment];
      run_until(start + 8 * 20);
      step_alone(8 * (5_900 + 500 * positions[position]), 2_000);
    end
    $display("  steps from entry 0 of list L into entries 1 and 2: %0d windows, %0d overstated",
             step_checks - checks_before, step_over - over_before);

    // Steps 2 to 8 cycles before a late request, and 0 to 16 cycles after the switch of one in time settles
    // Every read is delayed, which makes the set-up and the computation of
    // the longest windows as long as they get.
    depths = '{20, 100};
    leads = '{0, 3, 10, 25};
    step_leads = '{2, 3, 4, 6, 8};
    settle_lags = '{0, 1, 2, 4, 8, 16};
    setup_steps = '{240, -240, 1_000, 80};
    over_before = step_over;
    checks_before = step_checks;
    step_zero_most = 0;
    delay_every_read = 1'b1;
    restart_with(list_j, 3_000_000);
    running_j = 1'b1;
    foreach (setup_steps[size]) begin
      foreach (depths[depth]) begin
        foreach (leads[lead]) begin
          foreach (step_leads[lag])
            near_opening(leads[lead] + step_leads[lag] + 1, 1'b0, depths[depth], 1'b1, step_leads[lag], setup_steps[size]);
          foreach (settle_lags[lag])
            near_opening(leads[lead] + 500, 1'b0, depths[depth], 1'b0, settle_lags[lag], setup_steps[size]);
        end
      end

      // Past base times, committed around an opening
      foreach (step_leads[lag])
        near_opening(3 * lag + step_leads[lag], 1'b1, 0, 1'b1, step_leads[lag], setup_steps[size]);
      foreach (settle_lags[lag])
        near_opening(3 * lag - 2, 1'b1, 0, 1'b0, settle_lags[lag], setup_steps[size]);
    end
    delay_every_read = 1'b0;
    $display("  steps 2 to 8 cycles before a request or 0 to 16 after its switch settles: %0d windows, %0d overstated",
             step_checks - checks_before, step_over - over_before);
    $display("  %0d base time decisions off the stepped time, %0d trials checked exactly from 160 cycles after the step",
             decision_errors, exact_trials);
    $display("  windows held at 0 for up to %0d cycles in these set-ups", step_zero_most);

    // Steps forward over a future base time after the set-up
    over_before = step_over;
    checks_before = step_checks;
    for (int target = 1; target <= 2; target++) begin
      for (int land = 0; land < 5; land++) begin
        longint landing;
        segment = find_segment(longint'(time_ns) + 4_000);
        base = segment_end[segment + target - 1] + 8 * 37;
        landing = (land == 0) ? base - 8 * 20 : (land == 1) ? base + 8 * 5 : (land == 2) ? base + 8 * 300 :
                  (land == 3) ? segment_end[segment + target - 1] - 8 * 10 : base + 25_000;
        step_past_base(base, landing);
      end
    end
    $display("  steps over a pending base time: %0d windows, %0d overstated", step_checks - checks_before,
             step_over - over_before);

    $display("  %0d windows after steps in all, %0d overstated by up to %0d cycles", step_checks, step_over, step_over_most);
    check({name, ": no window overstated after a step"}, step_over == 0);
    check({name, ": the running entry lasts through a step back"}, step_model_errors == 0);
    check({name, ": every switch follows a step"}, step_switch_misses == 0);
    check({name, ": every base time compared with the stepped time"}, decision_errors == 0 && exact_trials > 0);
    report_counts({name, " after steps around switches"}, !exact);
  endtask

  // Commits with a base time beyond the look-ahead, late in the long entry
  // of list M and with every read delayed, so that the set-up scans 4,095
  // cycles of short entries. This is the longest that a switch can settle.
  gate_list_t list_m;

  // Steps forward that leave a long-open class in an entry already ended
  // Class 0 stays open through entries 1 to 27, so it is still open at the
  // look-ahead's scan limit of 4,100 units. A step of 24 to 40 us leaves the
  // time less than 4,096 cycles past the end of entry 0, and the walk through
  // the ended entries then takes about 180 cycles.
  task automatic run_long_open_sweep();
    gate_list_t list_long;
    longint     sizes [3];
    longint     start;
    int         segment;
    int         over_before;

    $display("gate_scheduler: steps forward past an entry end with a class open beyond the scan limit");
    sizes = '{24_000, 36_000, 40_000};
    list_long.entries = 29;
    list_long.word[0] = entry(4'b0001, 1000);
    for (int index = 1; index < 28; index++) begin
      list_long.word[index] = entry(4'b0001, 160);
    end
    list_long.word[28] = entry(4'b0000, 1000);
    start_sweep(exact_increment, 1'b1);
    clear_step_counts();
    clear_counts();
    restart_with(list_long, 20_000_000);

    // Step at 9 positions from 8 cycles before entry 0 starts to 120 into it
    foreach (sizes[size]) begin
      over_before = step_over;
      for (int lag = -8; lag <= 120; lag += 16) begin
        segment = entry_zero_segment(longint'(time_ns) + 2_000);
        start = segment_start[segment];
        run_until(start + 8 * lag);
        step_alone(sizes[size], 400);
      end
      $display("  steps of +%0d ns: %0d windows overstated", sizes[size], step_over - over_before);
    end
    $display("  %0d windows after steps, %0d overstated by up to %0d cycles", step_checks, step_over, step_over_most);
    $display("  %0d walks, %0d unfinished, at up to %0d cycles an entry", walks, walk_misses, walk_gap_most);
    check("no window overstated after a step with a class open beyond the scan limit", step_over == 0);
    check("long-open list: every walk after a step ends", walks > 0 && walk_misses == 0);
    check("long-open list: a walk takes at most 120 cycles an entry", walk_gap_most <= 120);
    report_counts("long-open list after each step or walk", 1'b0);
  endtask

  task automatic run_settle_sweep();
    longint base;
    int     segment;
    int     misses;
    longint offsets [4];
    int     step_leads [5];
    int     settle_lags [6];

    $display("gate_scheduler: settling under the longest look-ahead");
    start_sweep(exact_increment, 1'b1);
    max_wait = 1;
    delay_every_read = 1'b1;
    settle_max = 0;
    misses = 0;
    restart_with(list_m, 3_000_000);
    for (int trial = 0; trial < 12; trial++) begin
      segment = entry_zero_segment(longint'(time_ns) + 2_000);
      run_until(segment_start[segment] + 8 * (150 + 11 * trial));
      base = segment_end[segment + 30];
      load_list(list_m, ~running_bank);
      request_switch(list_m, base);
      start_list(list_m, base, base + 400_000);
      run_until(base + 2_000);
      if (switch_pending || switch_pulse_time < base - 8 || switch_pulse_time > base + 8) misses++;
    end
    $display("  longest settling %0d cycles", settle_max);
    check("a switch beyond the look-ahead settles within 200 cycles", settle_max > 0 && settle_max < 200);
    check("every switch beyond the look-ahead at its base time", misses == 0);

    // Steps 2 to 8 cycles before such a commit and 0 to 16 cycles after it settles, every read taking 3 cycles
    // The step falls well inside a long entry, so a window may read 0 only in
    // the 3 cycles with the stepped time and in the 5 after the accept. A
    // count to the base time that the step leaves at 0 holds every window at
    // 0 for the whole set-up instead.
    $display("gate_scheduler: steps around a set-up under the longest look-ahead");
    max_wait = 2;
    settle_max = 0;
    step_zero_most = 0;
    misses = 0;
    clear_step_counts();
    clear_counts();
    offsets = '{240, 8, -240, -8};
    step_leads = '{2, 3, 4, 6, 8};
    settle_lags = '{0, 1, 2, 4, 8, 16};
    foreach (offsets[size]) begin
      for (int trial = 0; trial < 11; trial++) begin
        segment = entry_zero_segment(longint'(time_ns) + 2_000);
        run_until(segment_start[segment] + 8 * (150 + 11 * trial));
        base = segment_end[segment + 30];
        if (trial < 5) begin
          step_near_request(list_m, base, 1'b0, 1'b1, step_leads[trial], offsets[size]);
        end else begin
          step_near_request(list_m, base, 1'b0, 1'b0, settle_lags[trial - 5], offsets[size]);
        end
        if (switch_pulse_time < base - 8 || switch_pulse_time > base + 8) misses++;
      end
    end
    delay_every_read = 1'b0;
    $display("  %0d windows, %0d overstated, %0d trials checked exactly from 160 cycles after the step, settling up to %0d cycles",
             step_checks, step_over, exact_trials, settle_max);
    $display("  windows held at 0 for up to %0d cycles", step_zero_most);
    check("no window held at 0 beyond the 3 cycles of a step and the 5 of a set-up", step_zero_most <= 8);
    check("no window overstated around a step near a long set-up", step_over == 0);
    check("every base time compared with the stepped time", decision_errors == 0 && step_switch_misses == 0 && exact_trials == 44);
    check("every switch at its base time after a step near its set-up", misses == 0);
    report_counts("steps around a long set-up", 1'b0);
  endtask

  //--------------------------------------------------------------------------

  longint unsigned exact_increment;
  longint unsigned fast_increment;
  longint unsigned slow_increment;
  longint anchor;
  int     wait_cycles;

  initial begin
    passed = 0;
    failed = 0;
    cycle = 0;
    rst_n = 1'b0;
    checking = 1'b0;
    port_enable = 1'b1;
    switch_request = 1'b0;
    switch_base_time = '0;
    switch_length = '0;
    read_count = 0;
    protocol_errors = 0;
    max_wait = 2;
    delay_every_read = 1'b0;
    relax_until = 0;
    switch_late_ns = 0;
    switch_instant = 0;
    windows_may_shrink = 1'b0;
    holding = 1'b0;
    time_step = 1'b0;
    step_offset_ns = 0;
    step_recording = 1'b0;
    settle_max = 0;
    advance_count = 0;
    advance_cycle = 0;
    advance_gap = 0;
    for (int index = 0; index < 128; index++) memory[index] = '0;

    // Review case: class 0 open across entries 0 and 1, and across the list end from entry 3
    list_a.entries = 4;
    list_a.word[0] = entry(4'b0001, 2000);
    list_a.word[1] = entry(4'b0011, 1000);
    list_a.word[2] = entry(4'b0100, 500);
    list_a.word[3] = entry(4'b1011, 300);

    // Long windows that saturate, a short interval and a closed entry
    list_c.entries = 5;
    list_c.word[0] = entry(4'b0011, 5000);
    list_c.word[1] = entry(4'b0010, 200);
    list_c.word[2] = entry(4'b0100, 100);
    list_c.word[3] = entry(4'b0000, 300);
    list_c.word[4] = entry(4'b1000, 600);

    // The review case as it stands: class 0 always open
    list_d.entries = 2;
    list_d.word[0] = entry(4'b0001, 2000);
    list_d.word[1] = entry(4'b0011, 1000);

    // One entry, so every scan reads the same entry again
    list_f.entries = 1;
    list_f.word[0] = entry(4'b1100, 400);

    // Many short entries, so the look-ahead needs its longest scan
    list_e.entries = 30;
    for (int index = 0; index < 30; index++) begin
      list_e.word[index] = entry((index == 29) ? 4'b0010 : 4'b0011, 160);
    end

    // Class 0 alone, class 1 alone, both
    list_g.entries = 3;
    list_g.word[0] = entry(4'b0001, 400);
    list_g.word[1] = entry(4'b0000, 400);
    list_g.word[2] = entry(4'b0010, 200);

    // Class 1 open through 26 short entries, so the scan covers 4,095 cycles
    list_h.entries = 30;
    for (int index = 0; index < 30; index++) begin
      list_h.word[index] = entry((index % 3 == 2) ? 4'b0010 : 4'b0011, 160);
    end

    // Class 0 opens after a closed entry, class 1 open across two entries
    list_j.entries = 4;
    list_j.word[0] = entry(4'b0001, 600);
    list_j.word[1] = entry(4'b0000, 200);
    list_j.word[2] = entry(4'b0011, 300);
    list_j.word[3] = entry(4'b0010, 160);

    // Class 0 opens twice and stays open across the list end
    list_k.entries = 5;
    list_k.word[0] = entry(4'b0001, 400);
    list_k.word[1] = entry(4'b0010, 160);
    list_k.word[2] = entry(4'b0001, 500);
    list_k.word[3] = entry(4'b0010, 200);
    list_k.word[4] = entry(4'b0011, 160);

    list_m.entries = 30;
    list_m.word[0] = entry(4'b0011, 2000);
    for (int index = 1; index < 30; index++) begin
      list_m.word[index] = list_h.word[index];
    end

    list_l.entries = 3;
    list_l.word[0] = entry(4'b0001, 1000);
    list_l.word[1] = entry(4'b0001, 5000);
    list_l.word[2] = entry(4'b0000, 5000);

    exact_increment = 64'd8 << 32;
    fast_increment = exact_increment + (exact_increment / 10_000);
    slow_increment = exact_increment - (exact_increment / 10_000);

    run_scenarios("exact", exact_increment, 1'b1);
    run_scenarios("100 ppm fast", fast_increment, 1'b0);
    run_scenarios("100 ppm slow", slow_increment, 1'b0);
    run_cut_sweep("exact", exact_increment, 1'b1);
    run_cut_sweep("100 ppm fast", fast_increment, 1'b0);
    run_request_sweep("exact");
    run_hold_sweep("exact", exact_increment, 1'b1);
    run_hold_sweep("100 ppm fast", fast_increment, 1'b0);
    run_hold_sweep("100 ppm slow", slow_increment, 1'b0);
    run_step_sweep("exact", exact_increment, 1'b1);
    run_step_sweep("100 ppm fast", fast_increment, 1'b0);
    run_step_sweep("100 ppm slow", slow_increment, 1'b0);
    run_settle_sweep();
    run_long_open_sweep();

    // No list running and a past base time: the list starts at once
    $display("gate_scheduler: switch with no list running and a past base time");
    start_sweep(exact_increment, 1'b1);
    reset_scheduler();

    // Idle 2,000 cycles in all after reset
    repeat (1_996) @(negedge clk);
    load_list(list_e, 1'b0);
    request_switch(list_e, 8);
    wait_cycles = 0;
    while (!gate.list_switch && wait_cycles < 5000) begin
      @(negedge clk);
      wait_cycles++;
    end
    $display("  list started %0d cycles after the request", wait_cycles);
    check("list E starts at once, after its longest windows are known", gate.list_switch && list_running && wait_cycles < 1500);
    repeat (4) @(negedge clk);
    anchor = longint'(u_dut.target) - 8 * 160;
    start_list(list_e, anchor, 2_000_000);
    model_pending = 1'b0;
    model_enable = 1'b1;
    check_longest("longest windows of list E", list_e);
    clear_counts();
    checking = 1'b1;
    relax_until = cycle + 8;
    max_wait = 1;
    delay_every_read = 1'b1;
    look_ahead_max = 0;
    run_until(longint'(time_ns) + 5 * 30 * 160 * 8);
    checking = 1'b0;
    report_counts("list E at once, 160-unit entries with every read delayed", 1'b0);
    $display("  longest look-ahead %0d cycles of the 160-cycle minimum entry", look_ahead_max);
    check("look-ahead ends within the minimum entry interval", look_ahead_max < 150);

    $display("  %0d list reads in all", read_count);
    check($sformatf("upper target increment current at %0d updates", updates), stale_updates == 0);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
