// List mailbox and memory test testbench

`timescale 1ns / 1ps

module list_mailbox_tb;
  import tas_pkg::*;

  logic fabric_clk = 1'b0;
  logic line_clk = 1'b0;
  logic fabric_pin_rst_n = 1'b0;
  logic line_pin_rst_n = 1'b0;
  logic fabric_rst_n;
  logic line_rst_n;

  // Mailbox from the registers
  logic        mailbox_request = 1'b0;
  logic        mailbox_write = 1'b0;
  logic [15:0] mailbox_addr = '0;
  logic [31:0] mailbox_wdata = '0;
  logic        mailbox_done;
  logic        mailbox_error;
  logic [31:0] mailbox_rdata;

  // Line side outputs that this bench leaves unused
  line_port_cfg_t [NUM_PORTS-1:0] line_cfg;
  logic [31:0]                    time_incr_ns;
  logic [31:0]                    time_incr_frac;
  logic [63:0]                    time_offset;
  logic                           time_step;
  logic [63:0]                    time_ns = '0;
  logic [NUM_PORTS-1:0]           switch_request;
  logic [NUM_PORTS-1:0][63:0]     switch_base_time;
  logic [NUM_PORTS-1:0][5:0]      switch_length;
  logic                           commit_busy;
  logic [7:0]                     line_stat_addr;

  // List macros, one for each pair of ports
  logic [1:0]       list_request;
  logic             list_write;
  logic [7:0]       list_addr;
  logic [31:0]      list_wdata;
  logic [1:0]       list_done;
  logic [1:0][31:0] list_rdata;

  // Memory test of both list macros
  logic             mbist_run = 1'b0;
  logic             mbist_done;
  logic             mbist_fail;
  logic             bist_enable;
  logic             bist_write;
  logic             bist_read;
  logic [7:0]       bist_addr;
  logic [31:0]      bist_wdata;
  logic [1:0][31:0] bist_rdata;

  // Template and walker requests that keep a macro busy
  logic [1:0] macro_busy = '0;

  int passed = 0;
  int failed = 0;

  // Asynchronous clocks
  initial begin
    #3.3;
    forever #4 line_clk = ~line_clk;
  end

  always #5 fabric_clk = ~fabric_clk;

  // Reset pins through the synchronisers, as in the top level
  tas_reset_sync u_fabric_reset_sync (
    .clk(fabric_clk),
    .rst_n(fabric_pin_rst_n),
    .test_mode(1'b0),
    .rst_n_out(fabric_rst_n)
  );

  tas_reset_sync u_line_reset_sync (
    .clk(line_clk),
    .rst_n(line_pin_rst_n),
    .test_mode(1'b0),
    .rst_n_out(line_rst_n)
  );

  // No list runs and no port is enabled, so every list word is writable
  tas_config_sync u_config_sync (
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .line_clk(line_clk),
    .line_rst_n(line_rst_n),
    .test_mode(1'b0),
    .commit_request(1'b0),
    .commit_step(1'b0),
    .commit_busy(commit_busy),
    .admin_line_cfg('0),
    .admin_incr_ns(32'd8),
    .admin_incr_frac('0),
    .admin_offset('0),
    .admin_base_time('0),
    .admin_length('0),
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
    .switch_pending('0),
    .switch_settling('0),
    .running_bank('1),
    .list_running('0),
    .current_entry('0),
    .class_can_open('0),
    .verify_state('0),
    .list_request(list_request),
    .list_write(list_write),
    .list_addr(list_addr),
    .list_wdata(list_wdata),
    .list_done(list_done),
    .list_rdata(list_rdata),
    .list_bist_enable(bist_enable),
    .line_stat_addr(line_stat_addr),
    .line_stat_data('0)
  );

  // Both templates and both walkers of a busy macro ask in every cycle that
  // they may, which leaves the mailbox no grant
  for (genvar pair = 0; pair < 2; pair++) begin : g_list_memory
    logic [1:0]       walker_valid;
    logic [1:0][31:0] walker_data;
    logic [1:0]       template_valid;
    logic [1:0][31:0] template_data;

    tas_list_memory u_list_memory (
      .clk(line_clk),
      .rst_n(line_rst_n),
      .walker_request({2{macro_busy[pair]}}),
      .walker_addr('0),
      .walker_valid(walker_valid),
      .walker_data(walker_data),
      .template_request({2{macro_busy[pair]}}),
      .template_first(2'b00),
      .template_addr('0),
      .template_valid(template_valid),
      .template_data(template_data),
      .mailbox_request(list_request[pair]),
      .mailbox_write(list_write),
      .mailbox_addr(list_addr),
      .mailbox_wdata(list_wdata),
      .mailbox_done(list_done[pair]),
      .mailbox_rdata(list_rdata[pair]),
      .bist_enable(bist_enable),
      .bist_write(bist_write),
      .bist_read(bist_read),
      .bist_addr(bist_addr),
      .bist_wdata(bist_wdata),
      .bist_rdata(bist_rdata[pair])
    );
  end

  tas_mbist #(
    .NUM_MACROS(2),
    .ADDR_BITS(8)
  ) u_list_mbist (
    .clk(line_clk),
    .rst_n(line_rst_n),
    .test_mode(1'b0),
    .run(mbist_run),
    .done(mbist_done),
    .fail(mbist_fail),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_rdata(bist_rdata)
  );

  // Line cycles, and the cycles at which the memory test takes and releases the macros
  int   line_cycles = 0;
  int   test_start_cycle = 0;
  int   test_end_cycle = 0;
  logic bist_enable_previous = 1'b0;

  always_ff @(posedge line_clk) begin
    line_cycles <= line_cycles + 1;
    time_ns <= time_ns + 64'd8;
    bist_enable_previous <= bist_enable;
    if (bist_enable && !bist_enable_previous) begin
      test_start_cycle <= line_cycles;
    end
    if (!bist_enable && bist_enable_previous) begin
      test_end_cycle <= line_cycles;
    end
  end

  // Record every functional write that reaches a list macro
  logic [1:0]       macro_write;
  logic [1:0][7:0]  macro_addr;
  int               write_count = 0;
  int               write_pair [4096];
  logic [7:0]       write_addr [4096];
  logic [31:0]      write_data [4096];

  assign macro_write[0] = g_list_memory[0].u_list_memory.access_write;
  assign macro_write[1] = g_list_memory[1].u_list_memory.access_write;
  assign macro_addr[0] = g_list_memory[0].u_list_memory.access_addr;
  assign macro_addr[1] = g_list_memory[1].u_list_memory.access_addr;

  always @(posedge line_clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      if (macro_write[pair] && write_count < 4096) begin
        write_pair[write_count] = pair;
        write_addr[write_count] = macro_addr[pair];
        write_data[write_count] = list_wdata;
        write_count = write_count + 1;
      end
    end
  end

  // Count the memory test starts that find a list access not yet granted
  logic [1:0] mailbox_waiting;
  int         withdrawn_by_test = 0;

  assign mailbox_waiting[0] = list_request[0] && !g_list_memory[0].u_list_memory.in_flight[4];
  assign mailbox_waiting[1] = list_request[1] && !g_list_memory[1].u_list_memory.in_flight[4];

  always @(posedge line_clk) begin
    if (mailbox_waiting != '0 && bist_enable && !bist_enable_previous) begin
      withdrawn_by_test = withdrawn_by_test + 1;
    end
  end

  task automatic check(input logic condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // Macro address of a port's word: the port within the pair, then the word
  function automatic logic [7:0] word_addr(input int port, input int word);
    return {port[0], 7'(word)};
  endfunction

  // Word as the macro model holds it
  function automatic logic [31:0] macro_word(input int port, input int word);
    if (port < 2) begin
      return g_list_memory[0].u_list_memory.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word_addr(port, word)];
    end
    return g_list_memory[1].u_list_memory.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word_addr(port, word)];
  endfunction

  // Word that a memory test leaves behind: the checkerboard, odd words 0xAAAAAAAA
  function automatic logic [31:0] background(input int word);
    return word[0] ? 32'hAAAA_AAAA : 32'h5555_5555;
  endfunction

  // Present one list access as the registers do, holding its words until done
  int issue_cycle = 0;
  int done_cycle = 0;

  task automatic mailbox_issue(input logic write, input int port, input int word, input logic [31:0] wdata);
    @(negedge fabric_clk);
    mailbox_request = 1'b1;
    mailbox_write = write;
    mailbox_addr = 16'(16'h8000 + port * 16'h200 + word * 4);
    mailbox_wdata = wdata;
    issue_cycle = line_cycles;
    @(negedge fabric_clk);
    mailbox_request = 1'b0;
  endtask

  // Wait for the done, for at most limit line cycles from the request
  task automatic mailbox_wait(input int limit, output logic finished, output logic error, output logic [31:0] rdata);
    while (!mailbox_done && (line_cycles - issue_cycle) < limit) begin
      @(negedge fabric_clk);
    end
    finished = mailbox_done;
    error = mailbox_error;
    rdata = mailbox_rdata;
    done_cycle = line_cycles;
    mailbox_write = 1'b0;
    mailbox_addr = '0;
    mailbox_wdata = '0;
  endtask

  task automatic list_access(input logic write, input int port, input int word, input logic [31:0] wdata,
                             output logic [31:0] rdata);
    logic finished;
    logic error;
    mailbox_issue(write, port, word, wdata);
    mailbox_wait(64, finished, error, rdata);
    check(finished && !error, $sformatf("%s of port %0d word %0d completes with OKAY within 64 line cycles (done %0d, error %0d, %0d cycles)",
                                        write ? "write" : "read", port, word, finished, error, done_cycle - issue_cycle));
    if (!finished) begin
      recover();
    end
  endtask

  // Expect an access to end with ERROR within 64 line cycles and write nothing
  task automatic refused_access(input logic write, input int port, input int word, input logic [31:0] wdata, input string name);
    logic        finished;
    logic        error;
    logic [31:0] rdata;
    int          writes_before;
    writes_before = write_count;
    mailbox_issue(write, port, word, wdata);
    mailbox_wait(64, finished, error, rdata);
    check(finished && error, $sformatf("%s: %s of port %0d word %0d ends with ERROR within 64 line cycles (done %0d, error %0d, %0d cycles)",
                                       name, write ? "write" : "read", port, word, finished, error, done_cycle - issue_cycle));
    check(write_count == writes_before, $sformatf("%s: no macro write (%0d)", name, write_count - writes_before));
    if (!finished) begin
      recover();
    end
  endtask

  task automatic expect_word(input int port, input int word, input logic [31:0] value);
    logic [31:0] data;
    list_access(1'b0, port, word, '0, data);
    check(data == value, $sformatf("port %0d word %0d reads 0x%08x, expected 0x%08x", port, word, data, value));
  endtask

  // Drop whatever the registers present, as their own reset does
  task automatic drop_request();
    mailbox_request = 1'b0;
    mailbox_write = 1'b0;
    mailbox_addr = '0;
    mailbox_wdata = '0;
  endtask

  // Hold fabric_rst_n for its minimum of 64 fabric cycles and release it 1 ns
  // after an edge. The next mailbox_issue then presents its request in the
  // cycle after the third edge that samples the pin high, as the registers do
  // for a transfer whose address phase ends at that edge.
  task automatic fabric_reset();
    fabric_pin_rst_n = 1'b0;
    drop_request();
    repeat (64) @(posedge fabric_clk);
    #1;
    fabric_pin_rst_n = 1'b1;
    repeat (3) @(posedge fabric_clk);
  endtask

  // Release both pins together after the minimum length
  task automatic both_resets();
    fabric_pin_rst_n = 1'b0;
    line_pin_rst_n = 1'b0;
    drop_request();
    repeat (64) @(posedge fabric_clk);
    #1;
    fabric_pin_rst_n = 1'b1;
    line_pin_rst_n = 1'b1;
    repeat (3) @(posedge fabric_clk);
  endtask

  // Clear a hung access with both resets, after which the macros keep their words
  task automatic recover();
    $display("list_mailbox: access hung, resetting both domains");
    mbist_run = 1'b0;
    macro_busy = '0;
    both_resets();
    repeat (8) @(negedge fabric_clk);
  endtask

  // Start the memory test and wait until it owns the macros
  task automatic start_test();
    @(posedge line_clk);
    #1;
    mbist_run = 1'b1;
    while (!bist_enable) begin
      @(posedge line_clk);
    end
    @(posedge line_clk);
    #1;
  endtask

  // Let the test end and drop its request, so that a line reset does not start it again
  task automatic finish_test();
    while (bist_enable) begin
      @(posedge line_clk);
    end
    #1;
    mbist_run = 1'b0;
    check(mbist_done && !mbist_fail, "memory test passes");
  endtask

  // Check that every write since first went to one of the two expected places
  task automatic expect_writes(input int first, input int pair_a, input logic [7:0] addr_a, input logic [31:0] data_a,
                               input int pair_b, input logic [7:0] addr_b, input logic [31:0] data_b, input string name);
    for (int index = first; index < write_count; index++) begin
      automatic logic expected = (write_pair[index] == pair_a && write_addr[index] == addr_a && write_data[index] == data_a)
                              || (write_pair[index] == pair_b && write_addr[index] == addr_b && write_data[index] == data_b);
      check(expected, $sformatf("%s: write of 0x%08x reached macro %0d address 0x%02x", name,
                                write_data[index], write_pair[index], write_addr[index]));
    end
  endtask

  // Wait until the line side is idle again
  task automatic expect_line_idle(input int limit, input string name);
    int start;
    start = line_cycles;
    while ((list_request != '0 || u_config_sync.line_ack) && line_cycles - start < limit) begin
      @(posedge line_clk);
    end
    check(list_request == '0 && !u_config_sync.line_ack,
          $sformatf("%s: line side drops its list request and acknowledge within %0d line cycles", name, limit));
  endtask

  logic [31:0] data;
  logic [31:0] old_word;
  logic        finished;
  logic        error;
  int          bist_cycles;
  int          writes_before;
  int          busy_end;
  int          offsets [12] = '{-64, -12, -5, -3, -2, -1, 0, 1, 2, 4, 12, 64};

  initial begin
    // Reset needs an edge: gated clocks do not run during it
    $display("list_mailbox: reset");
    both_resets();
    repeat (8) @(negedge fabric_clk);

    $display("list_mailbox: word 7 of every port");
    for (int port = 0; port < NUM_PORTS; port++) begin
      writes_before = write_count;
      list_access(1'b1, port, 7, 32'(32'h7070_0000 + port), data);
      check(write_count == writes_before + 1 && write_pair[writes_before] == port / 2 && write_addr[writes_before] == word_addr(port, 7),
            $sformatf("write of port %0d word 7 reaches macro %0d address 0x%02x", port, port / 2, word_addr(port, 7)));
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      expect_word(port, 7, 32'(32'h7070_0000 + port));
    end

    $display("list_mailbox: memory test alone");
    start_test();
    finish_test();
    bist_cycles = test_end_cycle - test_start_cycle;
    $display("list_mailbox: the test holds the macros for %0d line cycles", bist_cycles);
    for (int port = 0; port < NUM_PORTS; port++) begin
      expect_word(port, 6, background(6));
      expect_word(port, 7, background(7));
    end

    // Every list access during a test is refused
    $display("list_mailbox: list accesses while the memory test runs");
    start_test();
    for (int port = 0; port < NUM_PORTS; port++) begin
      refused_access(1'b0, port, 11, '0, "during the test");
      refused_access(1'b1, port, 11, 32'(32'h1100_0000 + port), "during the test");
    end
    check(bist_enable, "the test still runs after the refused accesses");
    finish_test();
    for (int port = 0; port < NUM_PORTS; port++) begin
      expect_word(port, 11, background(11));
    end

    // A test that starts under an access waiting behind busy requesters
    $display("list_mailbox: memory test starts under a waiting list access");
    for (int write = 0; write < 2; write++) begin
      writes_before = write_count;
      macro_busy[1] = 1'b1;
      mailbox_issue(write[0], 2, 13, 32'h2200_0013);
      repeat (20) @(negedge line_clk);
      check(list_request[1] && !mailbox_done, "the access waits for its macro");
      start_test();
      mailbox_wait(120, finished, error, data);
      check(finished && error && done_cycle - test_start_cycle <= 64,
            $sformatf("waiting %s ends with ERROR within 64 line cycles of the start of the test (done %0d, error %0d, %0d cycles)",
                      write ? "write" : "read", finished, error, done_cycle - test_start_cycle));
      if (!finished) begin
        recover();
      end else begin
        macro_busy[1] = 1'b0;
        finish_test();
      end
      check(write_count == writes_before, $sformatf("waiting %s writes nothing", write ? "write" : "read"));
      expect_word(2, 13, background(13));
    end

    // Test start in each line cycle around a list write
    $display("list_mailbox: memory test start in each cycle of a list write");
    withdrawn_by_test = 0;
    for (int offset = 0; offset < 12; offset++) begin
      writes_before = write_count;
      mailbox_issue(1'b1, offset % 4, 15, 32'(32'h1500_0000 + offset));
      fork
        mailbox_wait(64, finished, error, data);
        begin
          repeat (offset) @(posedge line_clk);
          #1;
          mbist_run = 1'b1;
        end
      join
      check(finished, $sformatf("start %0d cycles after the request: the write ends within 64 line cycles", offset));
      if (!finished) begin
        recover();
      end else begin
        finish_test();
        if (error) begin
          check(write_count == writes_before, $sformatf("start %0d cycles after the request: the refused write reaches no macro", offset));
        end else begin
          check(write_count == writes_before + 1 && write_addr[writes_before] == word_addr(offset % 4, 15),
                $sformatf("start %0d cycles after the request: the completed write reaches its word once", offset));
        end
      end
      $display("list_mailbox: test start %0d cycles after the request, write %s", offset, error ? "refused" : "done");
    end
    $display("list_mailbox: %0d of 12 tests started under a waiting request", withdrawn_by_test);
    check(withdrawn_by_test > 0, "a test starts under a waiting request at least once");

    // Mailbox reads in the first cycles after a fabric reset
    $display("list_mailbox: list reads in the first cycles after a fabric reset");
    list_access(1'b1, 0, 17, 32'h0000_0017, data);
    for (int delay = 0; delay < 4; delay++) begin
      fabric_reset();
      repeat (delay) @(negedge fabric_clk);
      mailbox_issue(1'b0, 0, 17, '0);
      mailbox_wait(64, finished, error, data);
      check(finished && !error && data == 32'h0000_0017,
            $sformatf("read presented %0d cycles after the earliest after a fabric reset: done %0d, error %0d, 0x%08x", delay, finished, error, data));
      if (!finished) begin
        recover();
      end
    end

    // Fabric reset during a list read that waits behind busy requesters
    $display("list_mailbox: fabric reset cuts a waiting read of port 2");
    writes_before = write_count;
    old_word = macro_word(3, 7);
    macro_busy[1] = 1'b1;
    mailbox_issue(1'b0, 2, 7, '0);
    repeat (30) @(negedge fabric_clk);
    check(list_request[1] && !mailbox_done, "the read of port 2 word 7 waits for its macro");
    fork
      fabric_reset();
      expect_line_idle(8, "cut read");
    join
    mailbox_issue(1'b1, 1, 7, 32'h1111_0707);
    mailbox_wait(64, finished, error, data);
    check(finished && !error, $sformatf("the next write, to port 1 word 7, completes with OKAY within 64 line cycles (done %0d, error %0d)", finished, error));
    repeat (10) @(negedge fabric_clk);
    macro_busy[1] = 1'b0;
    repeat (10) @(negedge fabric_clk);
    if (!finished) begin
      recover();
    end
    expect_word(1, 7, 32'h1111_0707);
    expect_word(3, 7, old_word);
    expect_writes(writes_before, 0, word_addr(1, 7), 32'h1111_0707, 0, word_addr(1, 7), 32'h1111_0707, "next write after the reset");

    // Fabric reset during a list write that waits behind busy requesters
    $display("list_mailbox: fabric reset cuts a waiting write of port 2");
    writes_before = write_count;
    old_word = macro_word(2, 9);
    macro_busy[1] = 1'b1;
    mailbox_issue(1'b1, 2, 9, 32'h2222_0909);
    repeat (30) @(negedge fabric_clk);
    fork
      fabric_reset();
      expect_line_idle(8, "cut write");
    join
    repeat (20) @(negedge fabric_clk);
    macro_busy[1] = 1'b0;
    repeat (40) @(negedge fabric_clk);
    check(write_count == writes_before, $sformatf("the cut write is dropped (%0d macro writes)", write_count - writes_before));
    expect_word(2, 9, old_word);
    list_access(1'b1, 0, 9, 32'h0000_0909, data);
    expect_word(0, 9, 32'h0000_0909);

    // Release of a fabric reset around the end of the busy period
    $display("list_mailbox: fabric reset released around the release of the macro");
    for (int index = 0; index < 12; index++) begin
      automatic int held_port = index[0] ? 3 : 2;
      automatic int next_port = index[1] ? 2 + index[0] : index[0];
      automatic int word = 20 + index;
      automatic logic [31:0] held_old;
      held_old = macro_word(held_port, word);
      writes_before = write_count;
      macro_busy[1] = 1'b1;
      mailbox_issue(index[2], held_port, word, 32'(32'hDEAD_0000 + index));
      repeat (20) @(negedge fabric_clk);

      // Free the macro at the offset from the release of the reset, which
      // comes 80 line cycles after it asserts
      busy_end = line_cycles + 80 + offsets[index];
      fork
        begin
          while (line_cycles < busy_end) begin
            @(posedge line_clk);
          end
          #1;
          macro_busy[1] = 1'b0;
        end
      join_none
      fabric_reset();
      mailbox_issue(1'b1, next_port, word, 32'(32'hC0DE_0000 + index));
      mailbox_wait(64 + ((busy_end > issue_cycle && next_port >= 2) ? busy_end - issue_cycle : 0), finished, error, data);
      while (macro_busy[1]) begin
        @(posedge line_clk);
      end
      check(finished && !error, $sformatf("offset %0d: write of port %0d word %0d completes with OKAY within 64 line cycles of the request or of the release of its macro",
                                          offsets[index], next_port, word));
      $display("list_mailbox: macro released %0d line cycles from the reset release, write done %0d after %0d cycles",
               offsets[index], finished, done_cycle - issue_cycle);
      if (!finished) begin
        recover();
      end
      repeat (20) @(negedge fabric_clk);
      expect_word(next_port, word, 32'(32'hC0DE_0000 + index));
      if (held_port != next_port) begin
        expect_word(held_port, word, held_old);
      end
      expect_writes(writes_before, next_port / 2, word_addr(next_port, word), 32'(32'hC0DE_0000 + index),
                    next_port / 2, word_addr(next_port, word), 32'(32'hC0DE_0000 + index), $sformatf("offset %0d", offsets[index]));
    end

    // Fabric reset in each cycle of a list write, with the macros free
    $display("list_mailbox: fabric reset in each cycle of a list write");
    for (int offset = 0; offset < 24; offset++) begin
      automatic int cut_port = 2 + offset % 2;
      automatic int next_port = offset % 2;
      list_access(1'b0, cut_port, 40, '0, old_word);
      writes_before = write_count;
      mailbox_issue(1'b1, cut_port, 40, 32'(32'hA000_0000 + offset));
      repeat (offset) @(negedge fabric_clk);
      fabric_reset();
      mailbox_issue(1'b1, next_port, 40, 32'(32'hB000_0000 + offset));
      mailbox_wait(64, finished, error, data);
      check(finished && !error, $sformatf("cut after %0d cycles: the next write completes with OKAY within 64 line cycles", offset));
      if (!finished) begin
        recover();
      end
      expect_word(next_port, 40, 32'(32'hB000_0000 + offset));
      list_access(1'b0, cut_port, 40, '0, data);
      check(data == old_word || data == 32'(32'hA000_0000 + offset), $sformatf("cut after %0d cycles: the cut word holds its old or its new value", offset));
      expect_writes(writes_before, 1, word_addr(cut_port, 40), 32'(32'hA000_0000 + offset),
                    0, word_addr(next_port, 40), 32'(32'hB000_0000 + offset), $sformatf("cut after %0d cycles", offset));
    end

    // Line reset during a list read that waits behind busy requesters
    $display("list_mailbox: line reset cuts a waiting read");
    macro_busy[1] = 1'b1;
    mailbox_issue(1'b0, 3, 50, '0);
    repeat (30) @(negedge fabric_clk);
    line_pin_rst_n = 1'b0;
    mailbox_wait(140, finished, error, data);
    check(finished && error, "the cut read ends with ERROR");
    macro_busy[1] = 1'b0;
    mailbox_issue(1'b0, 3, 50, '0);
    mailbox_wait(64, finished, error, data);
    check(finished && error, "a read while the line domain is in reset ends with ERROR");
    repeat (64) @(posedge fabric_clk);
    @(posedge line_clk);
    #1;
    line_pin_rst_n = 1'b1;

    // An access whose address phase ends 60 ns after the release is served
    #60;
    @(posedge fabric_clk);
    writes_before = write_count;
    list_access(1'b1, 1, 50, 32'h1111_0050, data);
    check(!bist_enable, "the test does not start with the line reset");
    expect_word(1, 50, 32'h1111_0050);
    expect_writes(writes_before, 0, word_addr(1, 50), 32'h1111_0050, 0, word_addr(1, 50), 32'h1111_0050, "after the line reset");

    // Both resets during a waiting write
    $display("list_mailbox: both resets cut a waiting write");
    old_word = macro_word(2, 51);
    writes_before = write_count;
    macro_busy[1] = 1'b1;
    mailbox_issue(1'b1, 2, 51, 32'h2222_0051);
    repeat (30) @(negedge fabric_clk);
    fork
      both_resets();
      begin
        repeat (8) @(negedge fabric_clk);
        macro_busy[1] = 1'b0;
      end
    join
    list_access(1'b0, 2, 51, '0, data);
    check(data == old_word, $sformatf("read at the earliest cycle after both resets gives the old word (0x%08x)", data));
    check(write_count == writes_before, "the cut write is dropped");
    list_access(1'b1, 2, 51, 32'h2222_0151, data);
    expect_word(2, 51, 32'h2222_0151);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
