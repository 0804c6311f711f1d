// Configuration transfer and mailbox testbench

`timescale 1ns / 1ps

module config_sync_tb;
  import tas_pkg::*;

  logic fabric_clk = 1'b0;
  logic line_clk = 1'b0;
  logic fabric_rst_n = 1'b1;
  logic line_rst_n = 1'b1;

  // Fabric side
  logic                                  commit_request = 1'b0;
  logic                                  commit_step = 1'b0;
  logic                                  commit_busy;
  line_port_cfg_t [NUM_PORTS-1:0]        admin_line_cfg = '0;
  logic [31:0]                           admin_incr_ns = 32'd8;
  logic [31:0]                           admin_incr_frac = '0;
  logic [63:0]                           admin_offset = '0;
  logic [NUM_PORTS-1:0][63:0]            admin_base_time = '0;
  logic [NUM_PORTS-1:0][5:0]             admin_length = '0;
  logic                                  mailbox_request = 1'b0;
  logic                                  mailbox_write = 1'b0;
  logic [15:0]                           mailbox_addr = '0;
  logic [31:0]                           mailbox_wdata = '0;
  logic                                  mailbox_done;
  logic                                  mailbox_error;
  logic [31:0]                           mailbox_rdata;

  // Line side
  line_port_cfg_t [NUM_PORTS-1:0]        line_cfg;
  logic [31:0]                           time_incr_ns;
  logic [31:0]                           time_incr_frac;
  logic [63:0]                           time_offset;
  logic                                  time_step;
  logic [63:0]                           time_ns = '0;
  logic [NUM_PORTS-1:0]                  switch_request;
  logic [NUM_PORTS-1:0][63:0]            switch_base_time;
  logic [NUM_PORTS-1:0][5:0]             switch_length;
  logic [NUM_PORTS-1:0]                  switch_pending = '0;
  logic [NUM_PORTS-1:0]                  switch_settling;
  logic [NUM_PORTS-1:0]                  running_bank = '1;
  logic [NUM_PORTS-1:0]                  list_running = '0;
  logic [NUM_PORTS-1:0][5:0]             current_entry = '0;
  logic [NUM_PORTS-1:0][NUM_CLASSES-1:0] class_can_open = '0;
  logic [NUM_PORTS-1:0][1:0]             verify_state = '0;
  logic [1:0]                            list_request;
  logic                                  list_write;
  logic [7:0]                            list_addr;
  logic [31:0]                           list_wdata;
  logic [1:0]                            list_done = '0;
  logic [1:0][31:0]                      list_rdata = '0;
  logic                                  list_test = 1'b0;
  logic [7:0]                            line_stat_addr;
  logic [31:0]                           line_stat_data;

  int passed = 0;
  int failed = 0;

  // Asynchronous clocks
  initial begin
    #3.3;
    forever #4 line_clk = ~line_clk;
  end

  always #5 fabric_clk = ~fabric_clk;

  tas_config_sync u_config_sync (
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .line_clk(line_clk),
    .line_rst_n(line_rst_n),
    .test_mode(1'b0),
    .commit_request(commit_request),
    .commit_step(commit_step),
    .commit_busy(commit_busy),
    .admin_line_cfg(admin_line_cfg),
    .admin_incr_ns(admin_incr_ns),
    .admin_incr_frac(admin_incr_frac),
    .admin_offset(admin_offset),
    .admin_base_time(admin_base_time),
    .admin_length(admin_length),
    .mailbox_request(mailbox_request),
    .mailbox_write(mailbox_write),
    .mailbox_addr(mailbox_addr),
    .mailbox_wdata(mailbox_wdata),
    .mailbox_done(mailbox_done),
    .mailbox_error(mailbox_error),
    .mailbox_rdata(mailbox_rdata),
    .line_cfg(line_cfg),
    .time_incr_ns(time_incr_ns),
    .time_incr_frac(time_incr_frac),
    .time_offset(time_offset),
    .time_step(time_step),
    .time_ns(time_ns),
    .switch_request(switch_request),
    .switch_base_time(switch_base_time),
    .switch_length(switch_length),
    .switch_pending(switch_pending),
    .switch_settling(switch_settling),
    .running_bank(running_bank),
    .list_running(list_running),
    .current_entry(current_entry),
    .class_can_open(class_can_open),
    .verify_state(verify_state),
    .list_request(list_request),
    .list_write(list_write),
    .list_addr(list_addr),
    .list_wdata(list_wdata),
    .list_done(list_done),
    .list_rdata(list_rdata),
    .list_bist_enable(list_test),
    .line_stat_addr(line_stat_addr),
    .line_stat_data(line_stat_data)
  );

  // Time and statistics, registered twice behind the address as in the datapath
  logic [31:0] stat_stage;
  int          line_cycles = 0;

  always_ff @(posedge line_clk) begin
    time_ns <= time_ns + 64'd8;
    line_cycles <= line_cycles + 1;
    stat_stage <= {8'hA0, line_stat_addr, 16'h1234};
    line_stat_data <= stat_stage;
  end

  // List memories: grant a request after a random wait, never while a memory
  // test runs, and answer two cycles after the grant as the macro does. The
  // model drives 1 ns after the clock edge, as a flop would, to keep clear of
  // the edge.
  logic [31:0] list_memory [2][256];
  int          list_delay = 0;
  int          list_accesses = 0;

  for (genvar pair = 0; pair < 2; pair++) begin : g_list
    initial begin
      forever begin
        @(posedge line_clk);
        if (list_request[pair] && line_rst_n) begin
          automatic int wait_cycles = (list_delay > 0) ? list_delay : $urandom_range(1, 24);
          automatic logic granted = 1'b0;
          automatic logic [31:0] grant_data;
          while (!granted && list_request[pair] && line_rst_n) begin
            @(posedge line_clk);
            #1;
            if (wait_cycles > 1) begin
              wait_cycles--;
            end else if (list_request[pair] && !list_test) begin
              granted = 1'b1;
            end
          end
          if (granted) begin
            list_accesses++;
            if (list_write) begin
              list_memory[pair][list_addr] = list_wdata;
            end
            grant_data = list_memory[pair][list_addr];
            @(posedge line_clk);
            #1;
            list_rdata[pair] = grant_data;
            list_done[pair] = 1'b1;
            @(posedge line_clk);
            #1;
            list_done[pair] = 1'b0;
            list_rdata[pair] = 32'hDEAD_BEEF;
          end
        end
      end
    end
  end

  // Line-side events
  int          steps = 0;
  int          switches [NUM_PORTS];
  logic [63:0] step_offset;
  logic [63:0] switch_time;
  logic [5:0]  switch_entries;

  always @(posedge line_clk) begin
    if (time_step) begin
      steps <= steps + 1;
      step_offset <= time_offset;
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (switch_request[port]) begin
        switches[port] <= switches[port] + 1;
        switch_time <= switch_base_time[port];
        switch_entries <= switch_length[port];
      end
    end
  end

  // A switch settles from the cycle after its request, as the scheduler reports it
  int settle_length = 0;
  int settle_left [NUM_PORTS];

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_settle
    initial settle_left[port] = 0;

    always @(posedge line_clk) begin
      if (switch_request[port]) begin
        settle_left[port] <= settle_length;
      end else if (settle_left[port] > 0) begin
        settle_left[port] <= settle_left[port] - 1;
      end
    end

    assign switch_settling[port] = (settle_left[port] > 0);
  end

  // Catch a copy or a step made while a switch settled or was requested
  logic                           hold_last = 1'b0;
  line_port_cfg_t [NUM_PORTS-1:0] cfg_last;
  int                             held_copies = 0;
  int                             held_commits = 0;
  logic                           commit_was_held = 1'b0;

  always @(posedge line_clk) begin
    if (line_rst_n && hold_last && (time_step || line_cfg != cfg_last)) begin
      held_copies <= held_copies + 1;
    end
    if (u_config_sync.commit_held_line && !u_config_sync.commit_ack && (switch_settling != '0 || switch_request != '0)) begin
      commit_was_held <= 1'b1;
    end
    hold_last <= (switch_settling != '0) || (switch_request != '0);
    cfg_last <= line_cfg;
  end

  // Line cycles of the last copy, step and switch request, and the last cycle of each settle
  int copy_cycle = 0;
  int step_cycle = 0;
  int request_cycle [NUM_PORTS];
  int settling_cycle [NUM_PORTS];

  always @(posedge line_clk) begin
    if (u_config_sync.commit_copy) copy_cycle <= line_cycles;
    if (time_step) step_cycle <= line_cycles;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (switch_request[port]) request_cycle[port] <= line_cycles;
      if (switch_settling[port]) settling_cycle[port] <= line_cycles;
    end
  end

  // Commit, then issue list commits to consecutive ports from a given one
  // A lag of 0 starts the first list commit one fabric cycle after the commit
  // request, the earliest at which the registers can.
  task automatic commit_then_list(input int lag, input int first_port, input int count, output int errors);
    logic [31:0] rdata;
    logic        list_error;
    logic [31:0] list_high;
    int          list_cycles;
    errors = 0;
    fork
      commit(1'b1);
      begin
        @(posedge commit_request);
        repeat (lag) @(negedge fabric_clk);
        for (int index = 0; index < count; index++) begin
          mailbox(1'b1, 16'(16'h1024 + ((first_port + index) % NUM_PORTS) * 16'h100), 32'h1, rdata, list_error, list_high, list_cycles);
          if (list_error) errors++;
        end
      end
    join
  endtask

  task automatic check(input logic condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // Commit as the registers do, and wait until the line side has it
  task automatic commit(input logic step);
    @(negedge fabric_clk);
    while (commit_busy) @(negedge fabric_clk);
    commit_request = 1'b1;
    commit_step = step;
    @(negedge fabric_clk);
    commit_request = 1'b0;
    commit_step = 1'b0;
    check(commit_busy || !line_up_seen(), "commit busy after the request");
    while (commit_busy) @(negedge fabric_clk);
  endtask

  function automatic logic line_up_seen();
    return u_config_sync.line_up_fabric;
  endfunction

  // Mailbox access as the registers issue it; a time capture returns two words
  task automatic mailbox(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                         output logic [31:0] rdata, output logic error, output logic [31:0] high,
                         output int cycles);
    int start;
    @(negedge fabric_clk);
    start = line_cycles;
    mailbox_request = 1'b1;
    mailbox_write = write;
    mailbox_addr = addr;
    mailbox_wdata = wdata;
    @(negedge fabric_clk);
    mailbox_request = 1'b0;
    while (!mailbox_done && line_cycles - start < 2000) @(negedge fabric_clk);
    if (!mailbox_done) begin
      check(1'b0, $sformatf("mailbox access to 0x%04x ends within 2,000 line cycles", addr));
    end
    rdata = mailbox_rdata;
    error = mailbox_error;
    high = '0;
    if (!error && !addr[15] && !addr[13] && !addr[12]) begin
      high = mailbox_rdata;
      @(negedge fabric_clk);
      check(mailbox_done, "time capture gives a second done");
      rdata = mailbox_rdata;
    end
    cycles = line_cycles - start;
    mailbox_write = 1'b0;
    mailbox_addr = 16'h5555;
    mailbox_wdata = 32'h5555_5555;
  endtask

  task automatic list_access(input logic write, input int port, input int word, input logic [31:0] wdata,
                             input logic expect_error, output logic [31:0] rdata);
    logic        error;
    logic [31:0] high;
    int          cycles;
    mailbox(write, 16'(16'h8000 + port * 16'h200 + word * 4), wdata, rdata, error, high, cycles);
    check(error == expect_error, $sformatf("%s port %0d word %0d response %0d, expected %0d", write ? "write" : "read", port, word, error, expect_error));
    check(cycles < 64, $sformatf("list access took %0d line cycles", cycles));
  endtask

  function automatic logic [31:0] memory_word(input int port, input int word);
    return list_memory[port / 2][{port[0], 7'(word)}];
  endfunction

  task automatic memory_write(input int port, input int word, input logic [31:0] value);
    list_memory[port / 2][{port[0], 7'(word)}] = value;
  endtask

  logic [31:0] data;
  logic [31:0] high;
  logic        error;
  int          cycles;
  int          list_before;
  logic        traffic_done;
  line_port_cfg_t [NUM_PORTS-1:0] expected_cfg;

  initial begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      switches[port] = 0;
      request_cycle[port] = 0;
      settling_cycle[port] = 0;
    end
    for (int index = 0; index < 256; index++) begin
      list_memory[0][index] = '0;
      list_memory[1][index] = '0;
    end

    // Reset needs an edge: gated clocks do not run during it
    $display("config sync: reset");
    #1;
    fabric_rst_n = 1'b0;
    line_rst_n = 1'b0;
    #700;
    fabric_rst_n = 1'b1;
    line_rst_n = 1'b1;
    repeat (6) @(negedge fabric_clk);
    for (int port = 0; port < NUM_PORTS; port++) begin
      check(!line_cfg[port].port_enable && line_cfg[port].rx_express_words == 9'd256 && line_cfg[port].express_reserve == 10'd0, "line configuration reset");
    end
    check(time_incr_ns == 32'd8 && time_incr_frac == 32'd0, "time increment resets to 8 ns");
    check(!commit_busy && !time_step && switch_request == '0 && list_request == '0, "quiet after reset");

    // Commit without and with a step
    $display("config sync: commit");
    for (int round = 0; round < 4; round++) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        admin_line_cfg[port] = line_port_cfg_t'($urandom());
      end
      admin_incr_ns = $urandom();
      admin_incr_frac = $urandom();
      admin_offset = {$urandom(), $urandom()};
      expected_cfg = admin_line_cfg;
      commit(round[0]);
      repeat (2) @(negedge line_clk);
      check(line_cfg == expected_cfg, "line configuration copied");
      check(time_incr_ns == admin_incr_ns && time_incr_frac == admin_incr_frac, "time increment copied");
      check(steps == (round + 1) / 2, $sformatf("time step count %0d after round %0d", steps, round));
      if (round[0]) begin
        check(step_offset == admin_offset, "step carries the committed offset");
      end
    end

    // List memory through the mailbox
    $display("config sync: list memory");
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int index = 0; index < 6; index++) begin
        automatic int word = (index < 4) ? $urandom_range(0, 95) : $urandom_range(96, 127);
        automatic logic [31:0] value = $urandom();
        list_access(1'b1, port, word, value, 1'b0, data);
        check(memory_word(port, word) == value, $sformatf("port %0d word %0d written at {port bit 0, word}", port, word));
        list_access(1'b0, port, word, 32'h0, 1'b0, data);
        check(data == value, $sformatf("list word reads back (0x%08x, expected 0x%08x)", data, value));
      end
    end

    // Error rules for list writes
    $display("config sync: list write rules");
    list_running[1] = 1'b1;
    running_bank[1] = 1'b0;
    list_before = list_accesses;
    list_access(1'b1, 1, 5, 32'h1, 1'b1, data);
    check(list_accesses == list_before && memory_word(1, 5) != 32'h1, "refused write never reaches the list memory");
    list_access(1'b1, 1, 47, 32'h2, 1'b1, data);
    list_access(1'b1, 1, 48, 32'h3, 1'b0, data);
    list_access(1'b0, 1, 5, 32'h0, 1'b0, data);
    running_bank[1] = 1'b1;
    list_access(1'b1, 1, 60, 32'h4, 1'b1, data);
    list_access(1'b1, 1, 95, 32'h5, 1'b1, data);
    list_access(1'b1, 1, 7, 32'h6, 1'b0, data);
    switch_pending[1] = 1'b1;
    list_access(1'b1, 1, 7, 32'h7, 1'b1, data);
    list_access(1'b1, 1, 60, 32'h8, 1'b1, data);
    list_access(1'b0, 1, 60, 32'h0, 1'b0, data);
    list_running[1] = 1'b0;
    switch_pending[1] = 1'b0;
    list_access(1'b1, 1, 7, 32'h9, 1'b0, data);
    list_access(1'b1, 1, 60, 32'hA, 1'b0, data);
    check(memory_word(1, 7) == 32'h9 && memory_word(1, 60) == 32'hA, "both banks writable before a list runs");

    // Templates: locked while the port is enabled and the class can open
    admin_line_cfg[2] = '0;
    admin_line_cfg[2].port_enable = 1'b1;
    commit(1'b0);
    repeat (2) @(negedge line_clk);
    class_can_open[2] = '0;
    class_can_open[2][1] = 1'b1;
    list_access(1'b1, 2, 96 + 4 + 2, 32'hB, 1'b1, data);
    list_access(1'b1, 2, 96 + 0 + 2, 32'hC, 1'b0, data);
    list_access(1'b1, 2, 96 + 4 * NUM_CLASSES, 32'hD, 1'b0, data);
    list_access(1'b0, 2, 96 + 4 + 2, 32'h0, 1'b0, data);
    list_access(1'b1, 3, 96 + 4 + 2, 32'hE, 1'b0, data);
    admin_line_cfg[2].port_enable = 1'b0;
    commit(1'b0);
    repeat (2) @(negedge line_clk);
    list_access(1'b1, 2, 96 + 4 + 2, 32'hF, 1'b0, data);
    check(memory_word(2, 96 + 6) == 32'hF, "template writable once the port is disabled");
    class_can_open[2] = '0;

    // List commit
    $display("config sync: list commit");
    admin_base_time[0] = 64'h0000_0012_3456_7800;
    admin_length[0] = 6'd17;
    mailbox(1'b1, 16'h1024, 32'h1, data, error, high, cycles);
    repeat (2) @(negedge line_clk);
    check(!error && switches[0] == 1 && switch_time == admin_base_time[0] && switch_entries == 6'd17, "LIST_COMMIT requests a switch with base time and length");
    switch_pending[0] = 1'b1;
    mailbox(1'b1, 16'h1024, 32'h1, data, error, high, cycles);
    repeat (2) @(negedge line_clk);
    check(error && switches[0] == 1, "LIST_COMMIT while a switch is pending is refused");
    switch_pending[0] = 1'b0;
    mailbox(1'b1, 16'h1324, 32'h0, data, error, high, cycles);
    check(!error && switches[3] == 0, "LIST_COMMIT with bit 0 clear does nothing");

    // Commits around a list commit, each held while its switch settles
    $display("config sync: commit during a list switch set-up");
    for (int trial = 0; trial < 32; trial++) begin
      automatic int port = trial % NUM_PORTS;
      automatic int lag = trial % 16;
      automatic int steps_before = steps;
      automatic int switches_before = switches[port];
      settle_length = (trial % 5 == 0) ? 1 : $urandom_range(2, 200);
      admin_offset = {$urandom(), $urandom()};
      for (int index = 0; index < NUM_PORTS; index++) begin
        admin_line_cfg[index] = line_port_cfg_t'($urandom());
      end
      commit_was_held = 1'b0;
      fork
        mailbox(1'b1, 16'(16'h1024 + port * 16'h100), 32'h1, data, error, high, cycles);
        begin
          repeat (lag) @(negedge fabric_clk);
          commit(1'b1);
        end
      join
      while (switch_settling != '0) @(negedge line_clk);
      repeat (4) @(negedge line_clk);
      if (commit_was_held) held_commits++;
      check(!error && switches[port] == switches_before + 1, $sformatf("trial %0d: the list commit requests one switch", trial));
      check(steps == steps_before + 1 && step_offset == admin_offset, $sformatf("trial %0d: one step with the committed offset", trial));
      check(line_cfg == admin_line_cfg, $sformatf("trial %0d: the configuration is copied", trial));
    end
    $display("config sync: %0d of 32 commits held by a settling switch, %0d copies made while one settled", held_commits, held_copies);
    check(held_copies == 0, "no commit copied while a switch settles");
    check(held_commits >= 8, "commits meet a settling switch");
    settle_length = 0;

    // List commits written 0 to 15 fabric cycles after the earliest, behind a stepping commit
    // Each must reach the scheduler after the commit and at least 5 line
    // cycles after its step, so that its base time is compared with the
    // stepped time.
    $display("config sync: list commits written after a stepping commit");
    begin
      automatic int early = 0;
      automatic int before_copy = 0;
      automatic int gap_least = 1_000_000;
      for (int trial = 0; trial < 64; trial++) begin
        automatic int port = trial % NUM_PORTS;
        automatic int switches_before = switches[port];
        automatic int steps_before = steps;
        automatic int errors;
        automatic int gap;
        admin_offset = {$urandom(), $urandom()};
        commit_then_list(trial % 16, port, 1, errors);
        repeat (4) @(negedge line_clk);
        gap = request_cycle[port] - step_cycle;
        if (gap < gap_least) gap_least = gap;
        if (request_cycle[port] < copy_cycle) before_copy++;
        else if (gap < 5) early++;
        check(errors == 0 && switches[port] == switches_before + 1 && steps == steps_before + 1,
              $sformatf("trial %0d: one switch and one step", trial));
      end
      $display("config sync: of 64 requests %0d came before the copy and %0d within 4 cycles of the step, the closest %0d cycles after it",
               before_copy, early, gap_least);
      check(before_copy == 0 && early == 0, "a list commit written after a commit reaches the scheduler at least 5 cycles after the step");
    end

    // A commit that waits for port 0 to settle, then list commits to the other three ports
    // The commit must take effect as soon as port 0 has settled, and the
    // later list commits after it, in the order written.
    $display("config sync: list commits written while a commit waits for a settling switch");
    begin
      automatic int late_copies = 0;
      automatic int out_of_order = 0;
      for (int trial = 0; trial < 24; trial++) begin
        automatic int errors;
        automatic int steps_before = steps;
        settle_length = $urandom_range(60, 200);
        mailbox(1'b1, 16'h1024, 32'h1, data, error, high, cycles);
        check(!error, $sformatf("trial %0d: port 0 list commit accepted", trial));
        commit_then_list(trial % 12, 1, 3, errors);
        while (switch_settling != '0) @(negedge line_clk);
        repeat (4) @(negedge line_clk);
        if (copy_cycle != settling_cycle[0] + 1) late_copies++;
        for (int port = 1; port < NUM_PORTS; port++) begin
          if (request_cycle[port] < step_cycle + 5) out_of_order++;
        end
        check(errors == 0 && steps == steps_before + 1, $sformatf("trial %0d: three list commits and one step", trial));
      end
      $display("config sync: %0d of 24 commits copied after port 0 had settled, %0d of 72 list commits ahead of the commit",
               late_copies, out_of_order);
      check(late_copies == 0, "a waiting commit takes effect once the switches accepted before it have settled");
      check(out_of_order == 0, "list commits written after a waiting commit take effect after it");
      settle_length = 0;
    end

    // Fabric reset under a LIST_COMMIT held behind a waiting commit
    // The reset clears both requests at once, but their synchronisers can
    // show the fall a cycle apart. Force the commit side to fall 1 to 3 line
    // cycles ahead of the mailbox side, and then the other way round.
    $display("config sync: fabric reset under a list commit held behind a commit");
    for (int trial = 0; trial < 6; trial++) begin
      automatic int  lead = 1 + trial % 3;
      automatic logic commit_first = (trial < 3);
      automatic int  switches_before;
      automatic int  steps_before = steps;
      settle_length = 150;
      mailbox(1'b1, 16'h1024, 32'h1, data, error, high, cycles);
      check(!error, $sformatf("trial %0d: port 0 list commit accepted", trial));
      switches_before = switches[1];
      fork
        commit(1'b1);
      join_none

      // Write the port 1 list commit once the line side sees the commit
      while (!u_config_sync.commit_held_line) @(negedge fabric_clk);
      mailbox_request = 1'b1;
      mailbox_write = 1'b1;
      mailbox_addr = 16'h1124;
      mailbox_wdata = 32'h1;
      @(negedge fabric_clk);
      mailbox_request = 1'b0;
      repeat (6) @(negedge line_clk);
      check(u_config_sync.mailbox_held_line && u_config_sync.list_commit_held, $sformatf("trial %0d: port 1 list commit held", trial));

      // Reset with one synchroniser held up for a few more cycles
      @(negedge line_clk);
      if (commit_first) begin
        force u_config_sync.mailbox_held_line = 1'b1;
      end else begin
        force u_config_sync.commit_held_line = 1'b1;
      end
      fabric_rst_n = 1'b0;
      if (commit_first) begin
        while (u_config_sync.u_commit_request_sync.q) @(negedge line_clk);
        repeat (lead) @(negedge line_clk);
        release u_config_sync.mailbox_held_line;
      end else begin
        while (u_config_sync.u_mailbox_request_sync.q) @(negedge line_clk);
        repeat (lead) @(negedge line_clk);
        release u_config_sync.commit_held_line;
      end
      repeat (64) @(negedge fabric_clk);
      disable fork;
      commit_request = 1'b0;
      mailbox_write = 1'b0;
      mailbox_addr = 16'h0;
      mailbox_wdata = 32'h0;
      check(switches[1] == switches_before, $sformatf("trial %0d: %s side seen %0d cycles first, the cut list commit starts no switch",
                                                     trial, commit_first ? "commit" : "mailbox", lead));
      check(steps == steps_before, $sformatf("trial %0d: the dropped commit makes no step", trial));
      $display("config sync: %s side seen falling %0d cycles first, %0d switch requests for port 1",
               commit_first ? "commit" : "mailbox", lead, switches[1] - switches_before);
      fabric_rst_n = 1'b1;
      while (switch_settling != '0) @(negedge line_clk);
      repeat (8) @(negedge fabric_clk);
      switches_before = switches[1];
      mailbox(1'b1, 16'h1124, 32'h1, data, error, high, cycles);
      repeat (4) @(negedge line_clk);
      check(!error && switches[1] == switches_before + 1, $sformatf("trial %0d: the next list commit is served", trial));
    end
    settle_length = 0;

    // Status and statistics
    $display("config sync: status and statistics");
    verify_state = {2'd3, 2'd2, 2'd1, 2'd0};
    current_entry[2] = 6'd41;
    list_running[2] = 1'b1;
    switch_pending[2] = 1'b1;
    running_bank[2] = 1'b0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      mailbox(1'b0, 16'(16'h1014 + port * 16'h100), 32'h0, data, error, high, cycles);
      check(!error && data == 32'(port), $sformatf("PORT_STATUS of port %0d = %0d", port, data));
    end
    mailbox(1'b0, 16'h1228, 32'h0, data, error, high, cycles);
    check(!error && data == {18'd0, 6'd41, 5'd0, 3'b110}, $sformatf("LIST_STATUS = 0x%08x", data));
    for (int offset = 0; offset < 'h40; offset += 4) begin
      automatic int port = $urandom_range(0, 3);
      mailbox(1'b0, 16'(16'h2000 + port * 16'h100 + offset), 32'h0, data, error, high, cycles);
      check(!error && data == {8'hA0, 2'(port), 2'b00, 4'(offset >> 2), 16'h1234}, $sformatf("statistic 0x%02x of port %0d = 0x%08x", offset, port, data));
      check(cycles < 64, "statistics read within 64 line cycles");
    end
    mailbox(1'b0, 16'h0020, 32'h0, data, error, high, cycles);
    check(!error && {high, data} <= time_ns && {high, data} + 64'(8 * cycles) >= time_ns, $sformatf("TIME_LO capture 0x%08x_%08x", high, data));
    check({high, data} != 64'd0 && data[2:0] == 3'd0, "time capture is one whole line cycle");
    list_running = '0;
    switch_pending = '0;
    running_bank = '1;

    // Line reset alone during a list access
    $display("config sync: line reset alone");
    list_delay = 40;
    fork
      mailbox(1'b0, 16'h8010, 32'h0, data, error, high, cycles);
      begin
        repeat (10) @(negedge line_clk);
        line_rst_n = 1'b0;
      end
    join
    check(error, "access cut by a line reset ends with an error");
    list_delay = 0;
    mailbox(1'b0, 16'h8010, 32'h0, data, error, high, cycles);
    check(error, "access while the line side is in reset ends with an error");
    admin_line_cfg[0].port_enable = 1'b1;
    commit(1'b0);
    check(!commit_busy, "commit during a line reset does not hang");
    repeat (64) @(negedge fabric_clk);
    line_rst_n = 1'b1;
    repeat (2) @(negedge fabric_clk);
    check(!line_cfg[0].port_enable && time_incr_ns == 32'd8, "line reset clears the line configuration");
    repeat (6) @(negedge fabric_clk);
    list_access(1'b1, 0, 3, 32'h3333, 1'b0, data);
    list_access(1'b0, 0, 3, 32'h0, 1'b0, data);
    check(data == 32'h3333, "mailbox works after the line reset");
    commit(1'b0);
    check(line_cfg[0].port_enable, "commit works after the line reset");

    // Fabric reset alone during a list access
    $display("config sync: fabric reset alone");
    list_delay = 30;
    list_before = list_accesses;
    fork
      begin
        mailbox_request = 1'b0;
        @(negedge fabric_clk);
        mailbox_request = 1'b1;
        mailbox_write = 1'b1;
        mailbox_addr = 16'h8614;
        mailbox_wdata = 32'h7777_0000;
        @(negedge fabric_clk);
        mailbox_request = 1'b0;
      end
      begin
        repeat (8) @(negedge fabric_clk);
        fabric_rst_n = 1'b0;
      end
    join
    mailbox_addr = 16'h0;
    mailbox_wdata = 32'h0;
    repeat (64) @(negedge fabric_clk);
    check(list_accesses == list_before && memory_word(3, 5) != 32'h7777_0000 && list_request == '0, "line side drops the list write that the reset cut");
    check(u_config_sync.line_ack == 1'b0, "line side drops its acknowledge");
    fabric_rst_n = 1'b1;
    list_delay = 0;
    @(negedge fabric_clk);
    list_access(1'b0, 3, 5, 32'h0, 1'b0, data);
    check(data != 32'h7777_0000, "mailbox works in the first cycles after the fabric reset");
    check(line_cfg[0].port_enable, "fabric reset leaves the line configuration");

    // Mailbox reads at the earliest cycles after a fabric reset alone. The
    // registers present a transfer whose address phase ends at the third edge
    // after the pin rises in the cycle after the second edge that samples
    // this synchronised reset high.
    $display("config sync: mailbox reads in the first cycles after a fabric reset");
    memory_write(1, 33, 32'h0133_0133);
    verify_state = {2'd1, 2'd2, 2'd3, 2'd1};
    for (int delay = 0; delay < 4; delay++) begin
      for (int kind = 0; kind < 5; kind++) begin
        automatic logic [15:0] addresses [5] = '{16'h8000 + 16'h200 + 16'd33 * 4, 16'h2114, 16'h0020, 16'h1114, 16'h1128};
        @(negedge fabric_clk);
        fabric_rst_n = 1'b0;
        repeat (64) @(posedge fabric_clk);
        #1;
        fabric_rst_n = 1'b1;
        @(posedge fabric_clk);
        repeat (delay) @(negedge fabric_clk);
        mailbox(1'b0, addresses[kind], 32'h0, data, error, high, cycles);
        check(!error, $sformatf("read of 0x%04x presented %0d cycles after the earliest ends with OKAY", addresses[kind], delay));
        check(cycles < 64, $sformatf("read of 0x%04x within 64 line cycles (%0d)", addresses[kind], cycles));
        if (kind == 0) begin
          check(data == 32'h0133_0133, $sformatf("list word reads 0x%08x", data));
        end else if (kind == 1) begin
          check(data == {8'hA0, 2'd1, 2'b00, 4'd5, 16'h1234}, $sformatf("statistic reads 0x%08x", data));
        end else if (kind == 3) begin
          check(data == 32'd3, $sformatf("PORT_STATUS of port 1 reads %0d", data));
        end
      end
    end
    verify_state = '0;

    // List accesses while a memory test holds the macros
    $display("config sync: list accesses during a memory test");
    list_test = 1'b1;
    repeat (2) @(negedge line_clk);
    for (int port = 0; port < NUM_PORTS; port++) begin
      list_before = list_accesses;
      memory_write(port, 34, 32'h0034_0034);
      list_access(1'b0, port, 34, 32'h0, 1'b1, data);
      list_access(1'b1, port, 34, 32'h3434_0000, 1'b1, data);
      check(list_accesses == list_before && memory_word(port, 34) == 32'h0034_0034, $sformatf("port %0d: refused accesses reach no list memory", port));
    end
    begin
      automatic int switches_before = switches[1];
      mailbox(1'b1, 16'h1124, 32'h1, data, error, high, cycles);
      repeat (2) @(negedge line_clk);
      check(error && switches[1] == switches_before && cycles < 64, "LIST_COMMIT during a memory test is refused");
    end
    mailbox(1'b0, 16'h2304, 32'h0, data, error, high, cycles);
    check(!error && cycles < 64, "statistics read is served during a memory test");
    mailbox(1'b0, 16'h0020, 32'h0, data, error, high, cycles);
    check(!error && cycles < 64, "TIME_LO read is served during a memory test");
    list_test = 1'b0;
    repeat (2) @(negedge line_clk);

    // A memory test that starts while a list access waits for its grant
    $display("config sync: memory test starts under a waiting list access");
    for (int write = 0; write < 2; write++) begin
      list_delay = 40;
      list_before = list_accesses;
      memory_write(2, 35, 32'h0035_0035);
      fork
        mailbox(write[0], 16'h8000 + 16'h400 + 16'd35 * 4, 32'h3535_0000, data, error, high, cycles);
        begin
          repeat (12) @(negedge line_clk);
          list_test = 1'b1;
        end
      join
      check(error && cycles < 64, $sformatf("waiting %s ends with ERROR within 64 line cycles (%0d)", write ? "write" : "read", cycles));
      repeat (40) @(negedge line_clk);
      check(list_accesses == list_before && memory_word(2, 35) == 32'h0035_0035, "the waiting access reaches no list memory");
      list_test = 1'b0;
      list_delay = 0;
      list_access(1'b0, 2, 35, 32'h0, 1'b0, data);
      check(data == 32'h0035_0035, "list access served once the test has ended");
    end

    // Resets at random points of transfers
    $display("config sync: resets at random points");
    for (int round = 0; round < 24; round++) begin
      automatic int delay = $urandom_range(0, 40);
      automatic logic line_side = round[0];
      automatic logic [31:0] old_word = memory_word(round % 4, 64);
      traffic_done = 1'b0;
      fork
        begin
          commit(1'b1);
          mailbox(1'b1, 16'(16'h8000 + (round % 4) * 16'h200 + 16'h100), 32'(round), data, error, high, cycles);
          traffic_done = 1'b1;
        end
      join_none
      repeat (delay) @(negedge fabric_clk);
      if (line_side) begin
        line_rst_n = 1'b0;
      end else begin
        fabric_rst_n = 1'b0;
      end
      repeat (64) @(negedge fabric_clk);

      // The registers reset with the fabric side and drop their access
      if (line_side) begin
        check(traffic_done, $sformatf("round %0d: traffic ends during the line reset", round));
      end
      disable fork;
      commit_request = 1'b0;
      mailbox_request = 1'b0;
      line_rst_n = 1'b1;
      fabric_rst_n = 1'b1;
      repeat (8) @(negedge fabric_clk);
      check(memory_word(round % 4, 64) == old_word || memory_word(round % 4, 64) == 32'(round),
            $sformatf("round %0d: the cut write leaves its old or its new word", round));
      list_access(1'b1, round % 4, 70, 32'(round + 1000), 1'b0, data);
      list_access(1'b0, round % 4, 70, 32'h0, 1'b0, data);
      check(data == 32'(round + 1000), $sformatf("round %0d: mailbox recovers", round));
      check(!commit_busy, $sformatf("round %0d: commit not stuck", round));
      $display("config sync: round %0d done, %s reset after %0d cycles", round, line_side ? "line" : "fabric", delay);
    end

    // Accesses that follow a write at once, as the registers issue them from
    // the capture register
    $display("config sync: accesses straight after a write");
    list_access(1'b1, 2, 9, 32'hC0FF_EE09, 1'b0, data);
    list_access(1'b0, 2, 9, 32'h0, 1'b0, data);
    check(data == 32'hC0FF_EE09, "read right after a list write returns the new word");
    list_running[2] = 1'b1;
    running_bank[2] = 1'b0;
    list_access(1'b1, 2, 9, 32'hBAD0_0009, 1'b1, data);
    list_access(1'b0, 2, 9, 32'h0, 1'b0, data);
    check(data == 32'hC0FF_EE09, "read right after a refused list write returns the old word");
    list_access(1'b1, 2, 57, 32'hC0FF_EE57, 1'b0, data);
    list_access(1'b0, 2, 57, 32'h0, 1'b0, data);
    check(data == 32'hC0FF_EE57, "write right after a refused write lands");
    list_running[2] = 1'b0;
    running_bank[2] = 1'b1;

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #3ms;
    $display("FAIL: timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
