// Davao-TAS top-level testbench

`timescale 1ns / 1ps

module davao_tas_tb;

  import tas_pkg::*;
  import tas_tb_pkg::*;

  localparam real LINE_PERIOD = 8.0;
  localparam real FABRIC_PERIOD = 10.0;
  localparam real TCK_PERIOD = 50.0;
  localparam real INPUT_SKEW = 1.0;
  localparam int RESET_FABRIC_CYCLES = 64;
  localparam int RESET_TCK_CYCLES = 5;
  localparam int EXPRESS = EXPRESS_CLASS;
  localparam int TOP_PREEMPTABLE = NUM_CLASSES - 2;
  localparam int PREEMPTABLE_WORDS = 512;
  localparam int MIN_REGION_WORDS = 28;
  localparam real LIST_LEAD_NS = 24000.0;
  localparam real LIST_SETTLE_NS = 500.0;
  localparam logic [7:0] ALL_GATES = 8'((1 << NUM_CLASSES) - 1);

  // Longer than the longest scan chain of the final netlist (2,753 flops in run route3)
  localparam int SCAN_FILL_SHIFTS = 4096;

  // Clocks and resets
  logic line_clk = 0;
  logic fabric_clk = 0;
  logic tck = 0;
  logic line_rst_n = 1;
  logic fabric_rst_n = 1;
  logic trst_n = 1;
  logic pm_sleep_req = 0;
  logic pm_power_good = 1;
  logic pm_sleep_ack;

  // Keep the three clocks out of phase, as they are asynchronous
  initial begin
    #1.3;
    forever #(LINE_PERIOD / 2) line_clk = ~line_clk;
  end

  initial begin
    #3.1;
    forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  initial begin
    #7.7;
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  initial begin
    line_cycle = 0;
    fabric_cycle = 0;
  end

  always @(posedge line_clk)
    line_cycle <= line_cycle + 1;

  always @(posedge fabric_clk)
    fabric_cycle <= fabric_cycle + 1;

  // Block ports
  logic                               ahb_hsel;
  logic [15:0]                        ahb_haddr;
  logic [1:0]                         ahb_htrans;
  logic                               ahb_hwrite;
  logic [2:0]                         ahb_hsize;
  logic [31:0]                        ahb_hwdata;
  logic                               ahb_hready;
  logic                               ahb_hreadyout;
  logic                               ahb_hresp;
  logic [31:0]                        ahb_hrdata;
  logic                               tx_valid;
  logic                               tx_ready;
  logic [63:0]                        tx_data;
  logic [1:0]                         tx_port;
  logic [CLASS_BITS-1:0]              tx_class;
  logic [NUM_PORTS*NUM_CLASSES-1:0]   tx_space;
  logic                               rx_valid;
  logic                               rx_ready;
  logic [63:0]                        rx_data;
  logic [1:0]                         rx_port;
  logic                               rx_express;
  logic                               rx_last;
  logic [2:0]                         rx_bytes;
  logic                               rx_error;
  logic [7:0]                         gmii_txd [NUM_PORTS];
  logic                               gmii_tx_en [NUM_PORTS];
  logic [7:0]                         gmii_rxd [NUM_PORTS];
  logic                               gmii_rx_dv [NUM_PORTS];
  logic                               gmii_rx_er [NUM_PORTS];
  logic                               tms;
  logic                               tdi;
  logic                               tdo;
  logic                               tdo_en;

  // Agent outputs, before the input skew
  logic                               ahb_hsel_drive;
  logic [15:0]                        ahb_haddr_drive;
  logic [1:0]                         ahb_htrans_drive;
  logic                               ahb_hwrite_drive;
  logic [2:0]                         ahb_hsize_drive;
  logic [31:0]                        ahb_hwdata_drive;
  logic                               ahb_hready_drive;
  logic                               tx_valid_drive;
  logic [63:0]                        tx_data_drive;
  logic [1:0]                         tx_port_drive;
  logic [CLASS_BITS-1:0]              tx_class_drive;
  logic                               rx_ready_drive;
  logic [7:0]                         gmii_rxd_drive [NUM_PORTS];
  logic                               gmii_rx_dv_drive [NUM_PORTS];
  logic                               gmii_rx_er_drive [NUM_PORTS];
  logic                               tms_drive;
  logic                               tdi_drive;

  // Delay every input past the clock edge. The block's clocks pass through gates and muxes, so an input
  // that changes in the same time step as the edge would reach some flops one cycle early.
  assign #(INPUT_SKEW) ahb_hsel = ahb_hsel_drive;
  assign #(INPUT_SKEW) ahb_haddr = ahb_haddr_drive;
  assign #(INPUT_SKEW) ahb_htrans = ahb_htrans_drive;
  assign #(INPUT_SKEW) ahb_hwrite = ahb_hwrite_drive;
  assign #(INPUT_SKEW) ahb_hsize = ahb_hsize_drive;
  assign #(INPUT_SKEW) ahb_hwdata = ahb_hwdata_drive;
  assign #(INPUT_SKEW) ahb_hready = ahb_hready_drive;
  assign #(INPUT_SKEW) tx_valid = tx_valid_drive;
  assign #(INPUT_SKEW) tx_data = tx_data_drive;
  assign #(INPUT_SKEW) tx_port = tx_port_drive;
  assign #(INPUT_SKEW) tx_class = tx_class_drive;
  assign #(INPUT_SKEW) rx_ready = rx_ready_drive;
  assign #(INPUT_SKEW) tms = tms_drive;
  assign #(INPUT_SKEW) tdi = tdi_drive;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : gmii_skew
    assign #(INPUT_SKEW) gmii_rxd[p] = gmii_rxd_drive[p];
    assign #(INPUT_SKEW) gmii_rx_dv[p] = gmii_rx_dv_drive[p];
    assign #(INPUT_SKEW) gmii_rx_er[p] = gmii_rx_er_drive[p];
  end

  davao_tas dut (
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .tx_data       (tx_data),
    .tx_port       (tx_port),
    .tx_class      (tx_class),
    .tx_space      (tx_space),
    .rx_valid      (rx_valid),
    .rx_ready      (rx_ready),
    .rx_data       (rx_data),
    .rx_port       (rx_port),
    .rx_express    (rx_express),
    .rx_last       (rx_last),
    .rx_bytes      (rx_bytes),
    .rx_error      (rx_error),
    .gmii0_txd     (gmii_txd[0]),
    .gmii0_tx_en   (gmii_tx_en[0]),
    .gmii0_rxd     (gmii_rxd[0]),
    .gmii0_rx_dv   (gmii_rx_dv[0]),
    .gmii0_rx_er   (gmii_rx_er[0]),
    .gmii1_txd     (gmii_txd[1]),
    .gmii1_tx_en   (gmii_tx_en[1]),
    .gmii1_rxd     (gmii_rxd[1]),
    .gmii1_rx_dv   (gmii_rx_dv[1]),
    .gmii1_rx_er   (gmii_rx_er[1]),
    .gmii2_txd     (gmii_txd[2]),
    .gmii2_tx_en   (gmii_tx_en[2]),
    .gmii2_rxd     (gmii_rxd[2]),
    .gmii2_rx_dv   (gmii_rx_dv[2]),
    .gmii2_rx_er   (gmii_rx_er[2]),
    .gmii3_txd     (gmii_txd[3]),
    .gmii3_tx_en   (gmii_tx_en[3]),
    .gmii3_rxd     (gmii_rxd[3]),
    .gmii3_rx_dv   (gmii_rx_dv[3]),
    .gmii3_rx_er   (gmii_rx_er[3]),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .trst_n        (trst_n),
    .pm_sleep_req  (pm_sleep_req),
    .pm_power_good (pm_power_good),
    .pm_sleep_ack  (pm_sleep_ack),
    .line_clk      (line_clk),
    .line_rst_n    (line_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n)
  );

  // Bench agents
  tas_tb_ahb_master ahb (
    .clk       (fabric_clk),
    .hsel      (ahb_hsel_drive),
    .haddr     (ahb_haddr_drive),
    .htrans    (ahb_htrans_drive),
    .hwrite    (ahb_hwrite_drive),
    .hsize     (ahb_hsize_drive),
    .hwdata    (ahb_hwdata_drive),
    .hready    (ahb_hready_drive),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  tas_tb_tap_driver tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms_drive),
    .tdi    (tdi_drive),
    .tdo    (tdo),
    .tdo_en (tdo_en)
  );

  tas_tb_tx_source source (
    .clk      (fabric_clk),
    .tx_valid (tx_valid_drive),
    .tx_ready (tx_ready),
    .tx_data  (tx_data_drive),
    .tx_port  (tx_port_drive),
    .tx_class (tx_class_drive),
    .tx_space (tx_space)
  );

  tas_tb_rx_sink sink (
    .clk        (fabric_clk),
    .rx_valid   (rx_valid),
    .rx_ready   (rx_ready_drive),
    .rx_data    (rx_data),
    .rx_port    (rx_port),
    .rx_express (rx_express),
    .rx_last    (rx_last),
    .rx_bytes   (rx_bytes),
    .rx_error   (rx_error)
  );

  tas_tb_gmii_port #(.PORT(0)) gmii0 (
    .clk (line_clk), .txd (gmii_txd[0]), .tx_en (gmii_tx_en[0]),
    .rxd (gmii_rxd_drive[0]), .rx_dv (gmii_rx_dv_drive[0]), .rx_er (gmii_rx_er_drive[0])
  );

  tas_tb_gmii_port #(.PORT(1)) gmii1 (
    .clk (line_clk), .txd (gmii_txd[1]), .tx_en (gmii_tx_en[1]),
    .rxd (gmii_rxd_drive[1]), .rx_dv (gmii_rx_dv_drive[1]), .rx_er (gmii_rx_er_drive[1])
  );

  tas_tb_gmii_port #(.PORT(2)) gmii2 (
    .clk (line_clk), .txd (gmii_txd[2]), .tx_en (gmii_tx_en[2]),
    .rxd (gmii_rxd_drive[2]), .rx_dv (gmii_rx_dv_drive[2]), .rx_er (gmii_rx_er_drive[2])
  );

  tas_tb_gmii_port #(.PORT(3)) gmii3 (
    .clk (line_clk), .txd (gmii_txd[3]), .tx_en (gmii_tx_en[3]),
    .rxd (gmii_rxd_drive[3]), .rx_dv (gmii_rx_dv_drive[3]), .rx_er (gmii_rx_er_drive[3])
  );

  // Pair received frames with sent ones as they arrive
  always @(posedge fabric_clk)
    match_rx();

  // Port rules checked while a flag is set. During a wake the stream stays closed while pm_sleep_ack is high.
  bit tx_blocked_required;
  bit asleep_required;
  bit ahb_idle_required;

  always @(posedge fabric_clk) begin
    if (tx_blocked_required || (asleep_required && pm_sleep_ack !== 1'b0))
      check(tx_ready !== 1'b1 && tx_space == '0, "tx_ready and tx_space low",
            $sformatf("tx_ready %b tx_space %h while they must be low", tx_ready, tx_space));
    if (asleep_required && pm_sleep_ack !== 1'b0)
      check(rx_valid !== 1'b1, "rx_valid low until pm_sleep_ack falls", "rx_valid high during the wake");
    if (ahb_idle_required)
      check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, "AHB idle in fabric reset",
            $sformatf("hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
  end

  // Outputs that only an edge of their own domain can change while the inputs hold
  localparam int FABRIC_OUTPUT_BITS = 108 + NUM_PORTS * NUM_CLASSES;
  logic [FABRIC_OUTPUT_BITS-1:0] fabric_outputs;
  logic [9*NUM_PORTS-1:0]        line_outputs;

  assign fabric_outputs = {ahb_hreadyout, ahb_hresp, ahb_hrdata, tx_ready, tx_space,
                           rx_valid, rx_data, rx_port, rx_express, rx_last, rx_bytes, rx_error};

  for (genvar p = 0; p < NUM_PORTS; p++) begin : line_output_bits
    assign line_outputs[9*p +: 9] = {gmii_txd[p], gmii_tx_en[p]};
  end

  // In test mode with no capture bit set, only a Shift-DR cycle may clock the domains. Outputs are
  // compared at the falling tck edge, half a cycle after the rising edge that may have clocked them.
  bit                                        still_required;
  int                                        still_faults;
  string                                     first_still_fault;
  logic [FABRIC_OUTPUT_BITS+9*NUM_PORTS-1:0] settled_outputs;

  always @(negedge tck) begin
    if (still_required && !tap.shift_dr_edge && {fabric_outputs, line_outputs} !== settled_outputs) begin
      if (still_faults == 0)
        first_still_fault = $sformatf("at %0t fabric outputs %h line outputs %h", $realtime, fabric_outputs, line_outputs);
      still_faults++;
    end
    settled_outputs = {fabric_outputs, line_outputs};
  end

  // Run selection and watchdog
  string  test_name;
  real    watchdog_ns;
  string  figure_lines[$];

  // Waits on each clock
  task automatic wait_fabric(input int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  task automatic wait_line(input int cycles);
    repeat (cycles) @(posedge line_clk);
  endtask

  task automatic wait_line_cycle(input longint cycle);
    while (line_cycle < cycle)
      @(posedge line_clk);
  endtask

  task automatic wait_time_ns(input real instant);
    wait_line_cycle(cycle_at(instant));
  endtask

  function automatic real now_ns();
    return time_at(line_cycle);
  endfunction

  // Print the counts and end the run
  task automatic finish_run();
    wait_fabric(4);
    foreach (figure_lines[i])
      $display("%s", figure_lines[i]);
    $display("%s: %0d checks, %0d failed", test_name, checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d of %0d checks failed", errors, checks);
    $finish;
  endtask

  function automatic void figure(string name, longint value, longint goal);
    figure_lines.push_back($sformatf("FIGURE %s %0d", name, value));
    if (goal >= 0)
      check(value >= 0 && value <= goal, $sformatf("figure %s", name),
            $sformatf("measured %0d, goal at most %0d", value, goal));
  endfunction

  function automatic void check_bench_crc();
    byte unsigned text[$];
    string digits;
    digits = "123456789";
    for (int i = 0; i < digits.len(); i++)
      text.push_back(digits[i]);
    check(fcs_of(text, 0, 9) == 32'hCBF43926, "bench CRC-32", $sformatf("CRC of 123456789 is %08x", fcs_of(text, 0, 9)));
  endfunction

  // Reset every domain together and set the time origin
  task automatic reset_all();
    pm_sleep_req = 0;
    pm_power_good = 1;

    // Assert from high with the clocks running, since a reset that is low from time 0 gives no falling edge
    trst_n = 1;
    fabric_rst_n = 1;
    line_rst_n = 1;
    wait_fabric(2);
    @(negedge tck);
    #0.9;
    trst_n = 0;
    fabric_rst_n = 0;
    line_rst_n = 0;

    // Judge the outputs from here on, and require every port closed for the rest of the reset
    wait_fabric(RESET_FABRIC_CYCLES);
    sink.drop_open();
    outputs_defined = 1;
    tx_blocked_required = 1;
    ahb_idle_required = 1;
    sink.expect_quiet = 1;
    for (int p = 0; p < NUM_PORTS; p++)
      set_quiet(p, 1);
    wait_fabric(16);

    // Release, the stream ports staying closed for 8 fabric cycles after the later reset
    ahb_idle_required = 0;
    @(negedge tck);
    trst_n = 1;
    @(posedge fabric_clk);
    #(INPUT_SKEW) fabric_rst_n = 1;
    for (int p = 0; p < NUM_PORTS; p++)
      set_quiet(p, 0);
    release_line_reset();
    wait_fabric(8);
    tx_blocked_required = 0;
    sink.expect_quiet = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_preempt[p] = 0;
      port_frag_size[p] = 0;
    end
    for (int q = 0; q < NUM_QUEUES; q++)
      sequence_next[q] = 0;
    wait_fabric(8);
  endtask

  // Release the line reset just after an edge. Line cycle 0 starts at the next edge, and the time
  // reads 0 up to line cycle 2 and 8 ns more in each cycle after it.
  task automatic release_line_reset();
    @(posedge line_clk);
    #(INPUT_SKEW) line_rst_n = 1;
    time_base_cycle = line_cycle + 3;
    time_base_ns = 0.0;
    time_rate_ns = 8.0;
    clear_steps();
  endtask

  // Header template of each port and class: destination, source, EtherType
  function automatic void default_templates();
    for (int p = 0; p < NUM_PORTS; p++)
      for (int c = 0; c < NUM_CLASSES; c++) begin
        template_words[p][c][0] = {8'h02, 8'h00, 8'(p), 8'(c)};
        template_words[p][c][1] = {8'h5E, 8'hA1, 8'h02, 8'h10};
        template_words[p][c][2] = {8'h00, 8'(p), 8'h0C, 8'(c)};
        template_words[p][c][3] = {8'h88, 8'hB5, 8'h00, 8'h00};
      end
  endfunction

  function automatic logic [31:0] entry(input logic [7:0] gates, input int interval);
    return {gates, 24'(interval)};
  endfunction

  task automatic wait_commit();
    logic [31:0] status;
    for (int i = 0; i < 50; i++) begin
      ahb.read_ok(REG_STATUS, status);
      if (!status[2])
        return;
    end
    check(0, "COMMIT completes", "STATUS commit busy stayed high");
  endtask

  task automatic commit();
    ahb.write_ok(REG_COMMIT, 32'h1);
    wait_commit();
  endtask

  task automatic write_templates(input int port);
    for (int c = 0; c < NUM_CLASSES; c++)
      for (int k = 0; k < 4; k++)
        ahb.write_ok(list_word(port, 96 + 4 * c + k), template_words[port][c][k]);
  endtask

  // Per-port settings held by the bench between configurations
  logic [31:0] port_control_value[NUM_PORTS];
  int          idle_close_value[NUM_PORTS];
  int          reserve_value[NUM_PORTS];
  logic [31:0] region_value[NUM_PORTS][NUM_CLASSES];

  function automatic logic [31:0] region(input int base, input int words);
    return {6'd0, 10'(words), 7'd0, 9'(base)};
  endfunction

  function automatic void default_settings(input int port);
    int size;
    size = (512 / (NUM_CLASSES - 1)) & ~1;
    port_control_value[port] = 32'h1;
    idle_close_value[port] = 64;
    reserve_value[port] = 0;
    for (int c = 0; c < NUM_CLASSES; c++)
      region_value[port][c] = (c < NUM_CLASSES - 1) ? region(c * size, size) : 32'h0;
  endfunction

  // Give class 0 the buffer and every other preemptable class the smallest legal region
  function automatic void wide_regions(input int port);
    int first;
    first = PREEMPTABLE_WORDS - MIN_REGION_WORDS * (NUM_CLASSES - 2);
    region_value[port][0] = region(0, first);
    for (int c = 1; c < NUM_CLASSES - 1; c++)
      region_value[port][c] = region(first + MIN_REGION_WORDS * (c - 1), MIN_REGION_WORDS);
  endfunction

  // Give class 0 a set size and share the rest among the other preemptable classes
  function automatic void narrow_regions(input int port, input int words);
    int size;
    size = (NUM_CLASSES > 2) ? ((PREEMPTABLE_WORDS - words) / (NUM_CLASSES - 2)) & ~1 : 0;
    region_value[port][0] = region(0, words);
    for (int c = 1; c < NUM_CLASSES - 1; c++)
      region_value[port][c] = region(words + size * (c - 1), size);
  endfunction

  // Share the buffer between the lowest and the highest preemptable class, the others at the minimum
  function automatic void busy_regions(input int port);
    int middle;
    int size;
    int base;
    middle = (NUM_CLASSES > 3) ? NUM_CLASSES - 3 : 0;
    size = ((PREEMPTABLE_WORDS - MIN_REGION_WORDS * middle) / ((NUM_CLASSES > 2) ? 2 : 1)) & ~1;
    base = 0;
    for (int c = 0; c < NUM_CLASSES - 1; c++) begin
      int words;
      words = (c == 0 || c == TOP_PREEMPTABLE) ? size : MIN_REGION_WORDS;
      region_value[port][c] = region(base, words);
      base += words;
    end
  endfunction

  function automatic int region_transactions(input int port, input int klass);
    return (klass == EXPRESS) ? 256 : int'(region_value[port][klass][25:16]) / 2;
  endfunction

  // Frame limit, min(125, (R - 4) / 2) for a region of R transactions
  function automatic int frame_limit(input int port, input int klass);
    int transactions;
    transactions = region_transactions(port, klass);
    if ((transactions - 4) / 2 < MAX_FRAME_TRANSACTIONS)
      return (transactions - 4) / 2;
    return MAX_FRAME_TRANSACTIONS;
  endfunction

  function automatic int line_cycles(input int transactions);
    return 8 + ((14 + 12 * transactions < 60) ? 60 : 14 + 12 * transactions) + 4;
  endfunction

  function automatic logic [31:0] control(input bit preempt, input int frag_size, input bit verify);
    return 32'h1 | (32'(preempt) << 1) | (32'(verify) << 2) | (32'(frag_size) << 4);
  endfunction

  // Write a list and its base time into the admin bank
  task automatic stage_list(input int port, input word_queue_t entries, input longint base_ns);
    logic [31:0] status;
    int bank;
    ahb.read_ok(port_reg(port, LIST_STATUS), status);
    bank = status[2] ? int'(!status[0]) : 0;
    foreach (entries[i])
      ahb.write_ok(list_word(port, 48 * bank + i), entries[i]);
    ahb.write_ok(port_reg(port, ADMIN_LENGTH), 32'(entries.size()));
    ahb.write_ok(port_reg(port, ADMIN_BASE_LO), base_ns[31:0]);
    ahb.write_ok(port_reg(port, ADMIN_BASE_HI), base_ns[63:32]);
  endtask

  // Write a list into the admin bank and commit it, to switch at the base time
  task automatic program_list(input int port, input word_queue_t entries, input longint base_ns);
    stage_list(port, entries, base_ns);
    ahb.write_ok(port_reg(port, LIST_COMMIT), 32'h1);
    schedule_list(port, entries, base_ns, base_ns);
  endtask

  task automatic write_settings(input int port);
    ahb.write_ok(port_reg(port, PORT_CONTROL), port_control_value[port]);
    ahb.write_ok(port_reg(port, IDLE_CLOSE), 32'(idle_close_value[port]));
    ahb.write_ok(port_reg(port, EXPRESS_RESERVE), 32'(reserve_value[port]));
    for (int c = 0; c < NUM_CLASSES - 1; c++)
      ahb.write_ok(port_reg(port, REGION_BASE + 16'(4 * c)), region_value[port][c]);
    port_preempt[port] = port_control_value[port][1];
    port_frag_size[port] = port_control_value[port][5:4];
  endtask

  // Full configuration of a port that has no list running
  task automatic configure_port(input int port, input word_queue_t entries, input longint base_ns);
    write_templates(port);
    write_settings(port);
    commit();
    program_list(port, entries, base_ns);
  endtask

  // Wait until the port runs its newest list, then 40 fabric cycles more for frame building to follow it.
  // A list with a past base time starts only at the end of the running list's cycle, so poll for that cycle
  // and the 2,000 line cycles that a list may take to compute.
  task automatic wait_list_running(input int port);
    logic [31:0] status;
    real limit;
    limit = $realtime + real'(previous_cycle_ns[port]) + 2000.0 * LINE_PERIOD;
    do begin
      ahb.read_ok(port_reg(port, LIST_STATUS), status);
      if (status[2] && !status[1]) begin
        wait_fabric(40);
        return;
      end
      wait_fabric(20);
    end while ($realtime < limit);
    check(0, "list starts", $sformatf("port %0d LIST_STATUS %08x", port, status));
  endtask

  int open_interval = 1000;

  function automatic word_queue_t always_open();
    word_queue_t entries;
    entries.push_back(entry(ALL_GATES, open_interval));
    return entries;
  endfunction

  // Bring the block up with the bench's settings and every port open to every class
  task automatic bring_up();
    reset_all();
    for (int p = 0; p < NUM_PORTS; p++) begin
      write_templates(p);
      write_settings(p);
    end
    commit();
    for (int p = 0; p < NUM_PORTS; p++)
      program_list(p, always_open(), 0);
    for (int p = 0; p < NUM_PORTS; p++)
      wait_list_running(p);
  endtask

  task automatic bring_up_open(input bit preempt, input int frag_size);
    default_templates();
    for (int p = 0; p < NUM_PORTS; p++) begin
      default_settings(p);
      port_control_value[p] = control(preempt, frag_size, 0);
    end
    bring_up();
  endtask

  // Wait until every accepted transaction has been seen on the wire and received
  task automatic drain(input real limit_ns, input string what);
    real start;
    start = $realtime;
    while ((outstanding_total() > 0 || wire_waiting() > 0 || rx_frames.size() > 0 || sink.open_count() > 0)
           && $realtime - start < limit_ns)
      wait_fabric(16);
    wait_fabric(64);
    check(outstanding_total() == 0, $sformatf("%s: every transaction sent", what),
          $sformatf("%0d transactions not seen on the wire", outstanding_total()));
    check(wire_waiting() == 0 && rx_frames.size() == 0, $sformatf("%s: every frame received", what),
          $sformatf("%0d sent frames not received, %0d received frames not matched", wire_waiting(), rx_frames.size()));
    if (outstanding_total() > 0)
      for (int q = 0; q < NUM_QUEUES; q++)
        if (expected_tx[q].size() + pending[q].size() > 0)
          note($sformatf("port %0d class %0d: %0d accepted and %0d pending not seen", q / NUM_CLASSES, q % NUM_CLASSES,
                         expected_tx[q].size(), pending[q].size()));
  endtask

  task automatic read_stat(input int port, input logic [15:0] offset, output logic [31:0] value);
    ahb.read_ok(stat_reg(port, offset), value);
  endtask

  task automatic expect_stat(input int port, input logic [15:0] offset, input longint expected, input string name);
    logic [31:0] value;
    read_stat(port, offset, value);
    check(value == 32'(expected), $sformatf("statistic %s", name),
          $sformatf("port %0d expected %0d actual %0d", port, expected, value));
  endtask

  // Push one frame's worth of transactions and let it close on the idle time
  task automatic send_frame(input int port, input int klass, input int count);
    int queue;
    queue = queue_of(port, klass);
    send(port, klass, count);
    while (pending[queue].size() > 0)
      @(posedge fabric_clk);
    wait_fabric(idle_close_value[port] + 16);
  endtask

  // Access to each port's burst record
  function automatic int burst_count(input int port);
    case (port)
      0: return gmii0.bursts.size();
      1: return gmii1.bursts.size();
      2: return gmii2.bursts.size();
      default: return gmii3.bursts.size();
    endcase
  endfunction

  function automatic Frame burst_at(input int port, input int index);
    if (index >= burst_count(port))
      return null;
    case (port)
      0: return gmii0.bursts[index];
      1: return gmii1.bursts[index];
      2: return gmii2.bursts[index];
      default: return gmii3.bursts[index];
    endcase
  endfunction

  function automatic void clear_bursts(input int port);
    case (port)
      0: gmii0.bursts.delete();
      1: gmii1.bursts.delete();
      2: gmii2.bursts.delete();
      default: gmii3.bursts.delete();
    endcase
  endfunction

  function automatic void keep_bursts(input int port, input bit keep);
    case (port)
      0: gmii0.keep_bursts = keep;
      1: gmii1.keep_bursts = keep;
      2: gmii2.keep_bursts = keep;
      default: gmii3.keep_bursts = keep;
    endcase
  endfunction

  function automatic void inject_burst(input int port, input Frame burst);
    case (port)
      0: gmii0.inject.push_back(burst);
      1: gmii1.inject.push_back(burst);
      2: gmii2.inject.push_back(burst);
      default: gmii3.inject.push_back(burst);
    endcase
  endfunction

  function automatic void stop_injection(input int port);
    case (port)
      0: gmii0.inject.delete();
      1: gmii1.inject.delete();
      2: gmii2.inject.delete();
      default: gmii3.inject.delete();
    endcase
  endfunction

  function automatic bit receiver_busy(input int port);
    case (port)
      0: return gmii0.playing != null || gmii0.inject.size() > 0;
      1: return gmii1.playing != null || gmii1.inject.size() > 0;
      2: return gmii2.playing != null || gmii2.inject.size() > 0;
      default: return gmii3.playing != null || gmii3.inject.size() > 0;
    endcase
  endfunction

  function automatic void set_quiet(input int port, input bit quiet);
    case (port)
      0: gmii0.quiet_required = quiet;
      1: gmii1.quiet_required = quiet;
      2: gmii2.quiet_required = quiet;
      default: gmii3.quiet_required = quiet;
    endcase
  endfunction

  function automatic void restart_decoder(input int port);
    case (port)
      0: gmii0.restart_decoder();
      1: gmii1.restart_decoder();
      2: gmii2.restart_decoder();
      default: gmii3.restart_decoder();
    endcase
  endfunction

  // Build an mPacket around frame bytes, with an FCS or an mCRC
  function automatic Frame wrap_frame(input Frame frame, input byte unsigned smd);
    Frame burst;
    logic [31:0] fcs;
    burst = new();
    repeat (7) burst.data.push_back(8'h55);
    burst.data.push_back(smd);
    foreach (frame.data[i])
      burst.data.push_back(frame.data[i]);
    fcs = fcs_of(frame.data, 0, frame.data.size());
    for (int i = 0; i < 4; i++)
      burst.data.push_back(fcs[8 * i +: 8]);
    return burst;
  endfunction

  function automatic Frame random_frame(input int port, input bit express, input int length);
    Frame frame;
    frame = new();
    frame.port = port;
    frame.express = express;
    for (int i = 0; i < length; i++)
      frame.data.push_back(8'($urandom()));
    return frame;
  endfunction

  // Build one fragment of a frame: bytes first to last - 1, then the FCS if last ends the frame, else the mCRC.
  // A continuation carries 6 preamble bytes and its fragment-count byte.
  function automatic Frame wrap_fragment(input Frame frame, input int first, input int last, input byte unsigned smd,
                                         input int fragment_code);
    Frame burst;
    logic [31:0] tail;
    burst = new();
    repeat ((fragment_code < 0) ? 7 : 6) burst.data.push_back(8'h55);
    burst.data.push_back(smd);
    if (fragment_code >= 0)
      burst.data.push_back(8'(fragment_code));
    for (int i = first; i < last; i++)
      burst.data.push_back(frame.data[i]);
    tail = fcs_of(frame.data, 0, last);
    if (last < frame.data.size())
      tail ^= 32'hFFFF_0000;
    for (int i = 0; i < 4; i++)
      burst.data.push_back(tail[8 * i +: 8]);
    return burst;
  endfunction

  // Play a burst into a receiver and expect its frame to arrive with rx_error
  function automatic void inject_failing(input int port, input Frame frame, input Frame burst);
    wire_frames[port][frame.express].push_back(frame);
    inject_burst(port, burst);
  endfunction
  // Peak workload: four ports, preemption, loopback, both streams full
  bit feeding;

  // Keep the lowest and highest preemptable classes busy and trickle into the others
  task automatic feed_preemptable(input int port);
    while (feeding) begin
      for (int c = 0; c < NUM_CLASSES - 1; c++)
        if (c == 0 || c == TOP_PREEMPTABLE) begin
          if (outstanding(port, c) < 130)
            send(port, c, 10);
        end
        else if (outstanding(port, c) < 3)
          send(port, c, 1);
      wait_fabric(8);
    end
  endtask

  // Send each express frame only after every earlier one has left, since with a full buffer the credit returns
  // more slowly than IDLE_CLOSE and the frame would close early. The random delay then places most of them in
  // the middle of a preemptable frame.
  task automatic feed_express(input int port, input int sizes[$]);
    int queue;
    queue = queue_of(port, EXPRESS);
    foreach (sizes[i]) begin
      while (outstanding(port, EXPRESS) > 0)
        @(posedge fabric_clk);
      wait_line($urandom_range(100, 1000));
      send(port, EXPRESS, sizes[i]);
    end
    while (pending[queue].size() > 0)
      @(posedge fabric_clk);
  endtask

  task automatic run_workload();
    int sizes[NUM_PORTS][$];
    longint frame_cycles;
    longint start_cycle;
    longint busy;
    real start_ns;
    logic [31:0] value;

    note("bring-up: four ports open to every class, preemption on, loopback");
    default_templates();
    for (int p = 0; p < NUM_PORTS; p++) begin
      default_settings(p);
      port_control_value[p] = control(1, 0, 0);
      idle_close_value[p] = 24;
      busy_regions(p);
    end
    bring_up();
    for (int p = 0; p < NUM_PORTS; p++)
      keep_bursts(p, 1);
    source.enable = 1;
    source.check_ready = 1;
    start_ns = $realtime;
    start_cycle = line_cycle;

    note("aligned maximum express frames on all four ports");
    for (int p = 0; p < NUM_PORTS; p++)
      send(p, EXPRESS, 2 * MAX_FRAME_TRANSACTIONS);
    while (pending_total() > 0)
      @(posedge fabric_clk);

    note($sformatf("express frames of every size from 1 to 125 transactions, preemptable traffic in classes 0 to %0d",
                   TOP_PREEMPTABLE));
    for (int n = 1; n <= MAX_FRAME_TRANSACTIONS; n++)
      sizes[(n - 1) % NUM_PORTS].push_back(n);
    for (int p = 0; p < NUM_PORTS; p++)
      sizes[p].shuffle();
    feeding = 1;
    fork
      feed_preemptable(0);
      feed_preemptable(1);
      feed_preemptable(2);
      feed_preemptable(3);
    join_none
    fork
      feed_express(0, sizes[0]);
      feed_express(1, sizes[1]);
      feed_express(2, sizes[2]);
      feed_express(3, sizes[3]);
    join
    feeding = 0;

    note("drain");
    drain(400000.0, "workload");
    source.check_ready = 0;

    note("frame spacing, sizes and preemption");
    frame_cycles = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      Frame first;
      Frame second;
      first = burst_at(p, 0);
      second = burst_at(p, 1);
      if (first == null || second == null) begin
        check(0, "aligned maximum frames", $sformatf("port %0d sent fewer than two frames", p));
        continue;
      end
      check(first.data.size() == 1526 && second.data.size() == 1526, "aligned maximum frames",
            $sformatf("port %0d first bursts of %0d and %0d bytes, 1526 expected", p, first.data.size(), second.data.size()));
      if (second.first_cycle - first.first_cycle > frame_cycles)
        frame_cycles = second.first_cycle - first.first_cycle;
    end
    for (int n = 1; n <= MAX_FRAME_TRANSACTIONS; n++)
      check(express_sizes_seen[n], "express frame sizes", $sformatf("no express frame of %0d transactions", n));
    note($sformatf("preemptions per port: %0d %0d %0d %0d", holds_seen[0], holds_seen[1], holds_seen[2], holds_seen[3]));
    for (int p = 0; p < NUM_PORTS; p++)
      check(holds_seen[p] > 0, "preemption under load", $sformatf("port %0d never preempted", p));
    check(rx_error_frames == 0, "rx_error low", $sformatf("%0d frames with rx_error", rx_error_frames));

    note("statistics against the frames seen");
    for (int p = 0; p < NUM_PORTS; p++) begin
      expect_stat(p, TX_FRAMES, frames_sent[p], "TX_FRAMES");
      expect_stat(p, TX_EXPRESS_FRAMES, frames_seen[p][EXPRESS], "TX_EXPRESS_FRAMES");
      expect_stat(p, TX_HOLDS, holds_seen[p], "TX_HOLDS");
      expect_stat(p, TX_FRAGMENTS, holds_seen[p], "TX_FRAGMENTS");
      expect_stat(p, RX_FRAMES, frames_sent[p], "RX_FRAMES");
      expect_stat(p, RX_EXPRESS_FRAMES, frames_seen[p][EXPRESS], "RX_EXPRESS_FRAMES");
      expect_stat(p, RX_FRAGMENTS, holds_seen[p], "RX_FRAGMENTS");
      expect_stat(p, RX_CRC_ERRORS, 0, "RX_CRC_ERRORS");
      expect_stat(p, RX_SEQUENCE_ERRORS, 0, "RX_SEQUENCE_ERRORS");
      expect_stat(p, RX_DROPPED, 0, "RX_DROPPED");
      expect_stat(p, TX_REFUSED, 0, "TX_REFUSED");
    end

    busy = 0;
    for (int p = 0; p < NUM_PORTS; p++)
      for (int i = 0; i < burst_count(p); i++)
        busy += burst_at(p, i).data.size();
    note($sformatf("%0d frames sent, %0d received intact, %0d line cycles",
                   frames_sent[0] + frames_sent[1] + frames_sent[2] + frames_sent[3], rx_matched, line_cycle - start_cycle));
    figure("tx_frame_cycles", frame_cycles, 1538);
    figure("workload_start_ns", longint'(start_ns), -1);
    figure("workload_end_ns", longint'($realtime), -1);
    figure("workload_frames", rx_matched, -1);
    figure("workload_line_busy_percent", 100 * busy / (NUM_PORTS * (line_cycle - start_cycle)), -1);
    finish_run();
  endtask

  // Throughput and latency figures
  task automatic run_figures();
    longint starts[$];
    longint first_index;
    longint stream_cycles;
    longint rx_cycles;
    longint latency;
    longint worst_latency;
    longint rise;
    longint opening;
    real base;
    int full_queue;
    int full_cycles;
    bit full_held;
    Frame frame;

    note("bring-up, preemption off, port 2 class 0 region of 170 words");
    bring_up_open(0, 0);
    narrow_regions(2, 170);
    write_settings(2);
    commit();
    source.enable = 1;

    note("tx_frame_cycles: three maximum frames on port 0");
    gmii0.keep_bursts = 1;
    send(0, EXPRESS, 3 * MAX_FRAME_TRANSACTIONS);
    while (gmii0.bursts.size() < 3 && line_cycle < time_base_cycle + 20000)
      wait_line(64);
    if (gmii0.bursts.size() >= 3) begin
      longint spacing;
      spacing = 0;
      for (int i = 0; i < 3; i++)
        check(gmii0.bursts[i].data.size() == 1526, "maximum frame on the wire",
              $sformatf("burst %0d of %0d bytes, 1526 expected", i, gmii0.bursts[i].data.size()));
      for (int i = 1; i < 3; i++)
        if (gmii0.bursts[i].first_cycle - gmii0.bursts[i - 1].first_cycle > spacing)
          spacing = gmii0.bursts[i].first_cycle - gmii0.bursts[i - 1].first_cycle;
      figure("tx_frame_cycles", spacing, 1538);
    end
    else begin
      check(0, "maximum frames on the wire", $sformatf("%0d bursts on port 0", gmii0.bursts.size()));
      figure("tx_frame_cycles", -1, 1538);
    end
    gmii0.keep_bursts = 0;
    drain(100000.0, "tx_frame_cycles");

    note("tx_stream_cycles: port 2 class 0 full behind a closed gate");
    full_queue = queue_of(2, 0);
    begin
      word_queue_t entries;
      entries.push_back(entry(8'h00, 6000));
      entries.push_back(entry(8'h01, 4000));
      base = now_ns() + LIST_LEAD_NS;
      program_list(2, entries, longint'(base));
      schedule_checked[2] = 1;
      schedule_from_cycle[2] = cycle_at(base);
    end
    wait_time_ns(base + LIST_SETTLE_NS);
    send(2, 0, 120);

    // Wait for the credit to stay low, since it also dips for a few cycles while a burst is written
    full_cycles = 0;
    for (int i = 0; i < 4000 && full_cycles < 64; i++) begin
      wait_fabric(1);
      full_cycles = (tx_space[full_queue] === 1'b0) ? full_cycles + 1 : 0;
    end
    check(tx_space[full_queue] === 1'b0 && pending[full_queue].size() > 0, "queue full for the stream figure",
          $sformatf("tx_space bit %b with %0d pending", tx_space[full_queue], pending[full_queue].size()));
    first_index = accept_cycles.size();
    send(0, EXPRESS, 128);
    send(1, EXPRESS, 128);
    full_held = 1;
    while (accept_cycles.size() < first_index + 256 && fabric_cycle < 200000000) begin
      @(posedge fabric_clk);
      if (tx_space[full_queue] !== 1'b0)
        full_held = 0;
      if ($realtime > base + 40000.0)
        break;
    end
    check(full_held, "queue stays full during the stream figure", "port 2 class 0 credit rose");
    if (accept_cycles.size() >= first_index + 256)
      stream_cycles = accept_cycles[first_index + 255] - accept_cycles[first_index] + 1;
    else
      stream_cycles = -1;
    figure("tx_stream_cycles", stream_cycles, 256);
    drain(200000.0, "tx_stream_cycles");

    note("rx_stream_cycles: two ports' buffers read back to back");
    sink.ready_mode = 1;
    wait_fabric(4);
    for (int p = 0; p < 2; p++) begin
      loopback[p] = 0;
      for (int kind = 1; kind >= 0; kind--) begin
        Frame expected;
        expected = random_frame(p, kind, 512);
        wire_frames[p][kind].push_back(expected);
        inject_burst(p, wrap_frame(expected, kind ? SMD_E : SMD_S[0]));
      end
    end
    wait_line(2 * 536 + 200);
    sink.clear_counts();
    sink.ready_mode = 0;
    for (int i = 0; i < 2000 && sink.transactions < 256; i++)
      wait_fabric(1);
    rx_cycles = (sink.transactions >= 256) ? sink.last_cycle - sink.first_cycle + 1 : -1;
    check(sink.transactions == 256, "receive transactions", $sformatf("%0d received, 256 expected", sink.transactions));
    figure("rx_stream_cycles", rx_cycles, 256);
    wait_fabric(32);
    check(wire_waiting() == 0, "frames read back intact", $sformatf("%0d frames unmatched", wire_waiting()));
    loopback[0] = 1;
    loopback[1] = 1;

    note("gate_latency_cycles: a waiting frame on every port, gate opening at a known instant");
    wait_fabric(20);
    base = now_ns() + 30000.0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      word_queue_t entries;
      entries.push_back(entry(8'h00, 600));
      entries.push_back(entry(8'h01, 2000));
      entries.push_back(entry(8'h00, 100000));
      program_list(p, entries, longint'(base));
      schedule_checked[p] = 1;
      schedule_from_cycle[p] = cycle_at(base);
    end
    opening = cycle_at(base + 8.0 * 600);
    wait_time_ns(base + LIST_SETTLE_NS);
    for (int p = 0; p < NUM_PORTS; p++) begin
      clear_bursts(p);
      keep_bursts(p, 1);
      send(p, 0, 4);
    end
    wait_line_cycle(opening + 200);
    worst_latency = -1;
    for (int p = 0; p < NUM_PORTS; p++) begin
      frame = burst_at(p, 0);
      rise = (frame == null) ? -1 : frame.first_cycle;
      latency = (rise < 0) ? 999 : rise - opening;
      note($sformatf("port %0d gate opens at line cycle %0d, tx_en rises at %0d", p, opening, rise));
      check(latency >= 0 && latency <= GATE_LATENCY_MAX, "gate latency",
            $sformatf("port %0d tx_en rose %0d cycles after the opening", p, latency));
      if (latency > worst_latency)
        worst_latency = latency;
      keep_bursts(p, 0);
    end
    figure("gate_latency_cycles", worst_latency, GATE_LATENCY_MAX);
    drain(50000.0, "gate latency");
    finish_run();
  endtask
  // Preemption against the model's byte vectors
  localparam int CASE_WORDS = 28;
  localparam int CASE_REGIONS = 7;
  logic [31:0] case_table [0:255];
  logic [63:0] case_payloads [0:1023];
  logic [31:0] case_wire [0:16383];
  logic [31:0] case_templates [0:127];
  logic [31:0] verify_words [0:255];

  function automatic int case_word(input int number, input int index);
    return int'(case_table[2 + CASE_WORDS * number + index]);
  endfunction

  function automatic Frame vector_burst(input int at, output int next);
    Frame burst;
    burst = new();
    for (int i = 0; i < int'(case_wire[at]); i++)
      burst.data.push_back(case_wire[at + 1 + i][7:0]);
    next = at + 1 + int'(case_wire[at]);
    return burst;
  endfunction

  function automatic Frame verify_burst(input int index);
    Frame burst;
    int at;
    at = 0;
    if (index == 1)
      at = 1 + int'(verify_words[0]);
    burst = new();
    for (int i = 0; i < int'(verify_words[at]); i++)
      burst.data.push_back(verify_words[at + 1 + i][7:0]);
    return burst;
  endfunction

  // Compare one burst on the wire with its vector
  function automatic void compare_burst(input int port, input int index, input Frame expected, input Frame actual);
    int first;
    if (actual == null) begin
      check(0, "burst against vector", $sformatf("port %0d burst %0d missing (%0d bytes expected)", port, index, expected.data.size()));
      return;
    end
    first = 0;
    while (first < expected.data.size() && first < actual.data.size() && expected.data[first] == actual.data[first])
      first++;
    check(first == expected.data.size() && first == actual.data.size(), "burst against vector",
          $sformatf("port %0d burst %0d at cycle %0d: %0d bytes expected, %0d sent, first difference at byte %0d (expected %s actual %s)",
                    port, index, actual.first_cycle, expected.data.size(), actual.data.size(), first,
                    bytes_text(expected.data, first, 6), bytes_text(actual.data, first, 6)));
  endfunction

  task automatic push_case_frames(input int number, input int port);
    int at;
    at = case_word(number, 26);
    for (int f = 0; f < case_word(number, 5); f++) begin
      int klass;
      int count;
      klass = case_word(number, 6 + 2 * f);
      count = case_word(number, 7 + 2 * f);
      for (int i = 0; i < count; i++)
        pending[queue_of(port, klass)].push_back(case_payloads[at + i]);
      at += count;
      while (pending[queue_of(port, klass)].size() > 0)
        @(posedge fabric_clk);
      wait_fabric(idle_close_value[port] + 16);
    end
  endtask

  task automatic run_preempt();
    int cases;
    real base;
    int sequence_before;
    int transactions;
    int verify_first[NUM_PORTS];

    $readmemh("tb/vectors/preempt_cases.hex", case_table);
    $readmemh("tb/vectors/preempt_tx.hex", case_payloads);
    $readmemh("tb/vectors/preempt_wire.hex", case_wire);
    $readmemh("tb/vectors/preempt_templates.hex", case_templates);
    $readmemh("tb/vectors/verify.hex", verify_words);
    cases = int'(case_table[0]);
    check(int'(case_table[1]) == NUM_CLASSES && cases == NUM_PORTS, "vectors match the build",
          $sformatf("NUM_CLASSES %0d, vectors for %0d classes, %0d cases", NUM_CLASSES, case_table[1], cases));
    if (int'(case_table[1]) != NUM_CLASSES || cases != NUM_PORTS)
      finish_run();

    note("bring-up with the model's templates, one case per port");
    reset_all();
    for (int p = 0; p < NUM_PORTS; p++)
      for (int c = 0; c < NUM_CLASSES; c++)
        for (int k = 0; k < 4; k++)
          template_words[p][c][k] = case_templates[4 * (NUM_CLASSES * p + c) + k];
    for (int n = 0; n < cases; n++) begin
      int p;
      p = case_word(n, 0);
      default_settings(p);
      port_control_value[p] = control(1, case_word(n, 1), 0);
      idle_close_value[p] = 32;
      for (int c = 0; c < NUM_CLASSES - 1; c++)
        region_value[p][c] = 32'(case_word(n, 18 + c));
      write_templates(p);
      write_settings(p);
    end
    commit();
    base = now_ns() + 30000.0;
    for (int n = 0; n < cases; n++) begin
      word_queue_t entries;
      int p;
      p = case_word(n, 0);
      entries.push_back(entry(8'h00, 1600));
      entries.push_back(entry(8'(case_word(n, 3)), case_word(n, 2)));
      entries.push_back(entry(8'(case_word(n, 4)), 3000));
      entries.push_back(entry(8'h00, 100000));
      program_list(p, entries, longint'(base));
      schedule_checked[p] = 1;
      schedule_from_cycle[p] = cycle_at(base);
      clear_bursts(p);
      keep_bursts(p, 1);
    end
    source.enable = 1;

    note("cases: splits at the first legal point, no split before a short final fragment, R7 continuation first");
    wait_time_ns(base + LIST_SETTLE_NS);
    fork
      push_case_frames(0, case_word(0, 0));
      push_case_frames(1, case_word(1, 0));
      push_case_frames(2, case_word(2, 0));
      push_case_frames(3, case_word(3, 0));
    join
    check(now_ns() < base + 8.0 * 1600, "case frames queued before the gates open", "pushing overran the closed entry");
    wait_time_ns(base + 8.0 * (1600 + 160 + 3000) + 4000.0);

    for (int n = 0; n < cases; n++) begin
      int p;
      int at;
      int next;
      int count;
      Frame expected[$];
      p = case_word(n, 0);
      count = case_word(n, 25);
      at = case_word(n, 27);
      for (int b = 0; b < count; b++) begin
        expected.push_back(vector_burst(at, next));
        at = next;
      end
      check(burst_count(p) == count, "burst count", $sformatf("port %0d sent %0d bursts, %0d expected", p, burst_count(p), count));
      for (int b = 0; b < count; b++) begin
        Frame actual;
        actual = burst_at(p, b);
        compare_burst(p, b, expected[b], actual);
        if (b > 0 && actual != null && burst_at(p, b - 1) != null && expected[b].data[7] == SMD_E
            && expected[b - 1].data[7] != SMD_E)
          check(actual.first_cycle - burst_at(p, b - 1).last_cycle - 1 == 12, "gap after a preempted fragment",
                $sformatf("port %0d %0d idle cycles before express burst %0d, 12 expected", p,
                          actual.first_cycle - burst_at(p, b - 1).last_cycle - 1, b));
      end
      note($sformatf("port %0d: %0d bursts compared", p, count));
    end
    drain(20000.0, "preemption cases");

    note("statistics of the cases");
    for (int n = 0; n < cases; n++) begin
      int p;
      p = case_word(n, 0);
      expect_stat(p, TX_HOLDS, holds_seen[p], "TX_HOLDS");
      expect_stat(p, TX_FRAGMENTS, holds_seen[p], "TX_FRAGMENTS");
      expect_stat(p, RX_FRAGMENTS, holds_seen[p], "RX_FRAGMENTS");
      expect_stat(p, RX_CRC_ERRORS, 0, "RX_CRC_ERRORS");
      keep_bursts(p, 0);
      clear_bursts(p);
    end

    note("SMD-V in, SMD-R out on port 0; own verification on port 1");
    base = now_ns() + LIST_LEAD_NS;
    for (int p = 0; p < 2; p++) begin
      program_list(p, always_open(), longint'(base));
      schedule_checked[p] = 0;
      loopback[p] = 0;
      keep_bursts(p, 1);
    end
    wait_time_ns(base + 1000.0);
    clear_bursts(0);
    clear_bursts(1);
    inject_burst(0, verify_burst(0));

    // Enable the verification while a maximum express frame is on port 1, so its first verify mPacket waits
    send(1, EXPRESS, MAX_FRAME_TRANSACTIONS);
    for (int i = 0; i < 2000 && gmii_tx_en[1] !== 1'b1; i++)
      @(posedge line_clk);
    port_control_value[1] = control(1, 0, 1);
    ahb.write_ok(port_reg(1, PORT_CONTROL), port_control_value[1]);
    commit();
    wait_line(3000);
    compare_burst(0, 0, verify_burst(1), burst_at(0, 0));
    check(burst_count(0) == 1 && respond_sent[0] == 1, "one respond mPacket",
          $sformatf("port 0 sent %0d bursts, %0d of them respond mPackets", burst_count(0), respond_sent[0]));
    expect_stat(0, RX_VERIFY, 1, "RX_VERIFY");
    compare_burst(1, 1, verify_burst(0), burst_at(1, 1));
    check(verify_sent[1] == 1, "verify mPacket sent", $sformatf("port 1 sent %0d verify mPackets", verify_sent[1]));
    inject_burst(1, verify_burst(1));

    // Play an unsolicited respond into port 0 too. Its receiver counts it once and then stays idle.
    inject_burst(0, verify_burst(1));
    wait_line(2000);
    expect_stat(1, RX_RESPOND, 1, "RX_RESPOND");
    expect_stat(0, RX_RESPOND, 1, "RX_RESPOND of an unsolicited respond");
    expect_stat(0, RX_VERIFY, 1, "RX_VERIFY after a respond");
    ahb.read_expect(port_reg(1, PORT_STATUS), 32'h2, 32'h3, "PORT_STATUS verify succeeded");
    check(burst_count(1) == 2, "no verify repeat after the respond", $sformatf("port 1 sent %0d bursts", burst_count(1)));

    // Answer two more verify mPackets, so RX_VERIFY counts past 2
    inject_burst(0, verify_burst(0));
    inject_burst(0, verify_burst(0));
    wait_line(2000);
    check(respond_sent[0] == 3, "one respond mPacket for each verify mPacket",
          $sformatf("port 0 sent %0d respond mPackets for 3 verify mPackets", respond_sent[0]));
    expect_stat(0, RX_VERIFY, 3, "RX_VERIFY after three verify mPackets");

    note("R9: express window of 300 units beside continuous preemptable traffic");
    base = now_ns() + LIST_LEAD_NS;
    for (int p = 2; p < 4; p++) begin
      word_queue_t entries;
      entries.push_back(entry(8'h01, 1000));
      entries.push_back(entry(8'h01 | 8'(1 << EXPRESS), 300));
      program_list(p, entries, longint'(base));
      schedule_from_cycle[p] = cycle_at(base);
      schedule_checked[p] = 1;
    end
    wait_time_ns(base + LIST_SETTLE_NS);
    for (int p = 2; p < 4; p++) begin
      send(p, 0, 120);
      send(p, EXPRESS, 20);
    end
    drain(150000.0, "R9");
    for (int p = 2; p < 4; p++)
      check(frames_seen[p][EXPRESS] >= 3, "express frames sized to the window",
            $sformatf("port %0d carried 20 express transactions in %0d frames", p, frames_seen[p][EXPRESS] - 1));

    note("remainder waiting for its window, abandoned at a list switch");
    loopback[2] = 0;
    default_settings(2);
    wide_regions(2);
    port_control_value[2] = control(1, 0, 0);
    idle_close_value[2] = 32;
    write_settings(2);
    commit();
    base = now_ns() + LIST_LEAD_NS;
    begin
      word_queue_t entries;
      entries.push_back(entry(8'h00, 1600));
      entries.push_back(entry(8'h01 | 8'(1 << EXPRESS), 2000));
      entries.push_back(entry(8'(1 << EXPRESS), 3000));
      entries.push_back(entry(8'h00, 100000));
      program_list(2, entries, longint'(base));
      schedule_from_cycle[2] = cycle_at(base);
    end
    wait_time_ns(base + LIST_SETTLE_NS);
    sequence_before = sequence_next[queue_of(2, 0)];
    transactions = frame_limit(2, 0);
    send(2, 0, transactions);
    wait_time_ns(base + 8.0 * 1600);
    for (int i = 0; i < 2000 && gmii_tx_en[2] !== 1'b1; i++)
      @(posedge line_clk);
    wait_line(100);

    // Preempt with a maximum express frame, so that the remainder cannot fit what is left of the 2,000-unit
    // window even when a small class 0 region limits the frame
    send(2, EXPRESS, MAX_FRAME_TRANSACTIONS);
    wait_time_ns(base + 8.0 * 3600 + 2000.0);
    check(gmii2.open_frame != null, "remainder waits past its window", "no start fragment waiting for its continuation");
    expect_stat(2, TX_ABANDONED, 0, "TX_ABANDONED while the remainder waits");
    base = now_ns() + LIST_LEAD_NS;
    program_list(2, always_open(), longint'(base));
    schedule_from_cycle[2] = cycle_at(base);
    wait_time_ns(base + LIST_SETTLE_NS);
    expect_stat(2, TX_ABANDONED, 1, "TX_ABANDONED after the list switch");
    begin
      Frame cut;
      int whole;
      cut = gmii2.abandon_open_frame();
      whole = (cut == null) ? 0 : (cut.data.size() - 14) / 12;
      for (int i = 0; i < transactions; i++)
        void'(expected_tx[queue_of(2, 0)].pop_front());
      sequence_next[queue_of(2, 0)] = sequence_before + whole;
      sequence_slack[queue_of(2, 0)] = (cut != null) && ((cut.data.size() - 14) % 12 != 0);
    end
    send(2, 0, 4);
    drain(20000.0, "after the abandoned remainder");
    check(gmii2.open_frame == null, "no continuation after the switch", "a frame is still open on port 2");
    loopback[2] = 1;

    note("verification without an answer fails after three attempts, on every port");

    // Run network time at 4,096 ns per line cycle, so 10 ms pass in 2,441 cycles. The list's one long entry
    // keeps every gate open at that rate.
    for (int p = 0; p < NUM_PORTS; p++) begin
      loopback[p] = 0;
      schedule_checked[p] = 0;
      clear_bursts(p);
      keep_bursts(p, 1);
    end
    base = now_ns() + LIST_LEAD_NS;
    begin
      word_queue_t entries;
      entries.push_back(entry(ALL_GATES, 16000000));
      for (int p = 0; p < NUM_PORTS; p++)
        program_list(p, entries, longint'(base));
    end
    wait_time_ns(base + LIST_SETTLE_NS);
    ahb.write_ok(REG_TIME_INCR_NS, 32'd4096);
    commit();
    time_base_ns = time_at(line_cycle);
    time_base_cycle = line_cycle;
    time_rate_ns = 4096.0;

    // Turn verification off first, so that port 1 forgets its earlier success
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_control_value[p] = control(1, 0, 0);
      ahb.write_ok(port_reg(p, PORT_CONTROL), port_control_value[p]);
    end
    commit();
    for (int p = 0; p < NUM_PORTS; p++) begin
      verify_first[p] = verify_sent[p];
      port_control_value[p] = control(1, 0, 1);
      ahb.write_ok(port_reg(p, PORT_CONTROL), port_control_value[p]);
    end
    commit();
    for (int p = 0; p < NUM_PORTS; p++)
      port_preempt[p] = 0;
    wait_line(1000);
    for (int p = 0; p < NUM_PORTS; p++)
      ahb.read_expect(port_reg(p, PORT_STATUS), 32'h1, 32'h3, "PORT_STATUS verify running");
    wait_line(4 * 2442 + 1000);
    for (int p = 0; p < NUM_PORTS; p++) begin
      check(verify_sent[p] - verify_first[p] == 3, "three verify attempts",
            $sformatf("port %0d sent %0d verify mPackets", p, verify_sent[p] - verify_first[p]));
      for (int i = 1; i < burst_count(p); i++) begin
        longint spacing;
        spacing = burst_at(p, i).first_cycle - burst_at(p, i - 1).first_cycle;
        check(spacing >= 2441 - 80 && spacing <= 2441 + 160, "verify attempts 10 ms apart",
              $sformatf("port %0d attempts %0d and %0d %0d line cycles apart, 2441 expected", p, i - 1, i, spacing));
      end
      ahb.read_expect(port_reg(p, PORT_STATUS), 32'h3, 32'h3, "PORT_STATUS verify failed");
    end

    // Preemption stays off after a failed verification, so class 0 goes out whole with SMD-E
    for (int p = 0; p < NUM_PORTS; p++)
      send(p, 0, 4);
    drain(20000.0, "after the failed verification");
    finish_run();
  endtask

  // March C- ends on a read of its last background, all zeros or a checkerboard
  function automatic bit is_background(input logic [31:0] even_word, input logic [31:0] odd_word);
    if (even_word == 32'h0 && odd_word == 32'h0)
      return 1;
    return (even_word == 32'h5555_5555 || even_word == 32'hAAAA_AAAA) && odd_word == ~even_word;
  endfunction

  // In test mode each Capture-DR must clock only the domains whose capture bit is set. Frames stopped in their
  // payload on every port make a line edge visible at the GMII outputs, and a presented AHB read makes a fabric
  // edge visible at ahb_hreadyout.
  task automatic check_capture_domains();
    logic [63:0] out;
    logic [3:0] captured;
    logic [FABRIC_OUTPUT_BITS-1:0] fabric_before;
    logic [9*NUM_PORTS-1:0] line_before;

    note("test mode: a Capture-DR clocks only the domain whose capture bit is set");
    bring_up_open(0, 0);
    tap.idle(1);
    source.enable = 1;
    for (int p = 0; p < NUM_PORTS; p++) begin
      loopback[p] = 0;
      send(p, EXPRESS, MAX_FRAME_TRANSACTIONS);
    end
    for (int i = 0; i < 4000 && !(gmii_tx_en[0] === 1'b1 && gmii_tx_en[1] === 1'b1 && gmii_tx_en[2] === 1'b1 &&
                                   gmii_tx_en[3] === 1'b1); i++)
      @(posedge line_clk);
    wait_line(300);
    check(gmii_tx_en[0] === 1'b1 && gmii_tx_en[1] === 1'b1 && gmii_tx_en[2] === 1'b1 && gmii_tx_en[3] === 1'b1,
          "frames on every port before test mode", "a port is not sending");

    // The frames stop in test mode and the reset below cuts them, so the wire is not judged until then
    outputs_defined = 0;

    // Line domain alone
    tap.shift_ir(4'b0110, captured);
    tap.shift_dr(64'b000_011, 6, out);
    tap.shift_ir(4'b0011, captured);
    ahb.present_read(REG_ID);
    tap.idle(4);
    line_before = line_outputs;
    fabric_before = fabric_outputs;
    tap.capture_dr();
    tap.idle(2);
    check(line_outputs !== line_before, "line capture bit clocks the line domain",
          $sformatf("GMII outputs %h before and after Capture-DR", line_before));
    check(fabric_outputs === fabric_before, "no fabric edge in a line domain capture",
          $sformatf("fabric outputs %h before, %h after Capture-DR", fabric_before, fabric_outputs));

    // Fabric domain alone
    tap.shift_ir(4'b0110, captured);
    tap.shift_dr(64'b000_101, 6, out);
    tap.shift_ir(4'b0011, captured);
    tap.idle(4);
    line_before = line_outputs;
    fabric_before = fabric_outputs;
    tap.capture_dr();
    tap.idle(2);
    check(fabric_outputs !== fabric_before && ahb_hreadyout === 1'b0, "fabric capture bit clocks the fabric domain",
          $sformatf("hreadyout %b, fabric outputs %h before and after Capture-DR", ahb_hreadyout, fabric_before));
    check(line_outputs === line_before, "no line edge in a fabric domain capture",
          $sformatf("GMII outputs %h before, %h after Capture-DR", line_before, line_outputs));
    ahb.withdraw();

    // Leave test mode and start again from a reset
    tap.reset_by_tms();
    for (int q = 0; q < NUM_QUEUES; q++) begin
      pending[q].delete();
      expected_tx[q].delete();
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      loopback[p] = 1;
      restart_decoder(p);
    end
    source.enable = 0;
    reset_all();
    tap.idle(1);
  endtask

  // Test access port
  task automatic run_tap();
    logic [63:0] out;
    logic [3:0] captured;
    logic [FABRIC_OUTPUT_BITS-1:0] outputs_before;
    int polls;

    note("IDCODE after trst_n");
    reset_all();
    tap.checking = 1;
    @(negedge tck);
    tap.idle(1);
    tap.shift_dr(64'h0, 32, out);
    check(out[31:0] == JTAG_IDCODE, "IDCODE after trst_n", $sformatf("expected %08x actual %08x", JTAG_IDCODE, out[31:0]));

    note("instruction capture and BYPASS");
    tap.shift_ir(4'b1111, captured);
    check(captured == 4'b0001, "instruction register captures 0001", $sformatf("captured %b", captured));
    tap.shift_dr(64'h1_5A, 9, out);
    check(out[0] == 1'b0 && out[8:1] == 8'h5A, "BYPASS", $sformatf("shifted out %03x for 15a", out[8:0]));
    tap.shift_ir(4'b1010, captured);
    tap.shift_dr(64'h0_A5, 9, out);
    check(out[0] == 1'b0 && out[8:1] == 8'hA5, "unused code selects BYPASS", $sformatf("shifted out %03x for 0a5", out[8:0]));

    note("IDCODE after Test-Logic-Reset by TMS");
    tap.reset_by_tms();
    tap.shift_dr(64'h0, 32, out);
    check(out[31:0] == JTAG_IDCODE, "IDCODE after Test-Logic-Reset", $sformatf("actual %08x", out[31:0]));
    tap.shift_ir(4'b0010, captured);
    tap.shift_dr(64'hFFFF_FFFF, 32, out);
    check(out[31:0] == JTAG_IDCODE, "IDCODE instruction", $sformatf("actual %08x", out[31:0]));

    note("shifts paused in Pause-IR and Pause-DR, and Update from Exit2");
    tap.shift_paused(1, 64'h2, 4, 2, 3, 0, out);
    check(out[3:0] == 4'b0001, "instruction capture across Pause-IR", $sformatf("captured %b", out[3:0]));
    tap.shift_paused(0, 64'h0, 32, 16, 5, 0, out);
    check(out[31:0] == JTAG_IDCODE, "IDCODE across Pause-DR", $sformatf("actual %08x", out[31:0]));
    tap.shift_paused(0, 64'h0, 32, 32, 2, 1, out);
    check(out[31:0] == JTAG_IDCODE, "IDCODE ended through Pause-DR and Exit2-DR", $sformatf("actual %08x", out[31:0]));
    tap.shift_paused(1, 64'hF, 4, 4, 2, 1, out);
    tap.shift_dr(64'h1_3C, 9, out);
    check(out[0] == 1'b0 && out[8:1] == 8'h3C, "BYPASS loaded through Exit2-IR to Update-IR",
          $sformatf("shifted out %03x for 13c", out[8:0]));
    tap.capture_ir_update();
    tap.shift_dr(64'h1_C3, 9, out);
    check(out[0] == 1'b0 && out[8:1] == 8'hC3, "captured 0001 taken as the instruction selects BYPASS",
          $sformatf("shifted out %03x for 1c3", out[8:0]));

    // The chains are only stitched in the netlist, so only the instruction and the shift are exercised here
    note("SCAN_ALL selected and shifted outside test mode");
    tap.shift_ir(4'b0100, captured);
    tap.shift_dr(64'hA5, 8, out);
    tap.shift_ir(4'b0010, captured);
    tap.shift_dr(64'h0, 32, out);
    check(out[31:0] == JTAG_IDCODE, "IDCODE after SCAN_ALL", $sformatf("actual %08x", out[31:0]));

    note("MBIST of both controllers started through the TAP, status read through the TAP and AHB");
    ahb.read_expect(REG_MBIST_STATUS, 32'h0, 32'hF, "MBIST_STATUS after reset");
    tap.shift_ir(4'b0101, captured);
    tap.shift_dr(64'h0, 4, out);
    check(out[3:0] == 4'b0000, "MBIST status after reset", $sformatf("captured %b", out[3:0]));

    // Read list words back to back while the TAP starts the tests, and go on for 12 reads after the Update-DR
    begin
      logic [31:0] known [NUM_PORTS];
      bit started;
      int served;
      int refused;
      transfer_t items[$];
      for (int p = 0; p < NUM_PORTS; p++)
        ahb.read_ok(list_word(p, 8 + p), known[p]);
      started = 0;
      served = 0;
      refused = 0;
      fork
        begin
          tap.shift_dr(64'h3, 4, out);
          started = 1;
        end
        begin
          int after;
          int port;
          after = 0;
          while (after < 12) begin
            port = (served + refused) % NUM_PORTS;
            items = {transfer(0, list_word(port, 8 + port))};
            ahb.run_sequence(items);
            check(items[0].shape_ok && (items[0].error || items[0].rdata == known[port]),
                  "list read across a list memory test started through the TAP",
                  $sformatf("port %0d expected %08x, read %08x; %s", port, known[port], items[0].rdata, response_text(items[0])));
            expect_list_bound(items[0], "list read across a TAP start within 64 line cycles");
            if (items[0].error)
              refused++;
            else
              served++;
            if (started)
              after++;
          end
        end
      join
      note($sformatf("%0d list reads served and %0d refused across the TAP start", served, refused));
      check(served > 0 && refused > 0 && items[0].error, "list reads refused once the TAP starts the list memory test",
            $sformatf("%0d reads served and %0d refused, the last %s", served, refused, response_text(items[0])));
      for (int p = 0; p < NUM_PORTS; p++) begin
        items = {transfer(1, list_word(p, 8 + p), 32'hBAD0_0800 | 32'(p))};
        ahb.run_sequence(items);
        expect_refused(items[0], -1, "list write during a list memory test started through the TAP");
        expect_list_bound(items[0], "list write refused within 64 line cycles");
      end
    end
    polls = 0;
    do begin
      tap.idle(300);
      tap.shift_dr(64'h3, 4, out);
      polls++;
    end while ((out[0] == 0 || out[2] == 0) && polls < 100);
    check(out[3:0] == 4'b0101, "MBIST through the TAP", $sformatf("captured %b after %0d polls", out[3:0], polls));
    ahb.read_expect(REG_MBIST_STATUS, 32'h5, 32'hF, "MBIST_STATUS after the TAP run");
    tap.shift_dr(64'h0, 4, out);

    note("list macros left holding a March C- background");
    for (int p = 0; p < NUM_PORTS; p += 2)
      for (int w = 0; w < 8; w += 2) begin
        logic [31:0] even_word;
        logic [31:0] odd_word;
        ahb.read_ok(list_word(p, w), even_word);
        ahb.read_ok(list_word(p, w + 1), odd_word);
        check(is_background(even_word, odd_word), "list memory holds a test background after MBIST",
              $sformatf("port %0d words %0d and %0d read %08x %08x", p, w, w + 1, even_word, odd_word));
      end
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [31:0] even_word;
      logic [31:0] odd_word;
      ahb.read_ok(list_word(p, (8 + p) & ~1), even_word);
      ahb.read_ok(list_word(p, (8 + p) | 1), odd_word);
      check(is_background(even_word, odd_word), "refused list write leaves the test background",
            $sformatf("port %0d words %0d and %0d read %08x %08x", p, (8 + p) & ~1, (8 + p) | 1, even_word, odd_word));
    end

    note("TEST register read back");
    tap.shift_ir(4'b0110, captured);
    tap.shift_dr(64'b101_110, 6, out);
    check(out[0] == 1'b0, "test mode off after reset", $sformatf("TEST captured %b", out[5:0]));
    tap.shift_dr(64'b010_100, 6, out);
    check(out[5:0] == 6'b101_110, "TEST captures its value", $sformatf("captured %b, 101110 written", out[5:0]));
    tap.shift_dr(64'b000_000, 6, out);
    check(out[5:0] == 6'b010_100, "TEST captures its value", $sformatf("captured %b, 010100 written", out[5:0]));

    note("test mode: the fabric domain is clocked only by its capture bit");
    tap.shift_dr(64'b000_101, 6, out);
    tap.shift_ir(4'b0011, captured);
    ahb.present_read(REG_ID);
    tap.idle(8);
    check(ahb_hreadyout === 1'b1, "fabric domain still between captures in test mode",
          $sformatf("hreadyout %b with no capture clock", ahb_hreadyout));
    tap.capture_dr();
    check(ahb_hreadyout === 1'b0, "fabric capture clock takes the address phase",
          $sformatf("hreadyout %b after Capture-DR", ahb_hreadyout));
    ahb.withdraw();
    tap.idle(8);
    check(ahb_hreadyout === 1'b0, "fabric domain still between captures in test mode",
          $sformatf("hreadyout %b in the wait state with no capture clock", ahb_hreadyout));
    tap.capture_dr();
    check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0 && ahb_hrdata === BLOCK_ID, "register read by capture clocks",
          $sformatf("hreadyout %b hresp %b hrdata %08x after the second Capture-DR", ahb_hreadyout, ahb_hresp, ahb_hrdata));
    tap.reset_by_tms();
    wait_fabric(8);
    ahb.read_expect(REG_ID, BLOCK_ID, 32'hFFFF_FFFF, "ID after test mode");
    check_capture_domains();

    // On a netlist with scan flops these edges shift the chains, while the RTL and the synthesised netlist
    // clock their functional state. The presented read makes an edge visible on the models without scan, and
    // alternating bits in every chain make each scan flop toggle at every further edge. The ports are
    // undefined afterwards, so the section ends with a reset.
    note("test mode: every Shift-DR edge of SCAN clocks the domains, with no capture bit set");
    tap.shift_ir(4'b0110, captured);
    tap.shift_dr(64'b000_001, 6, out);
    tap.shift_ir(4'b0011, captured);
    ahb.present_read(REG_ID);
    still_faults = 0;
    still_required = 1;
    tap.idle(8);
    tap.capture_dr();
    check(ahb_hreadyout === 1'b1, "no fabric capture edge with the capture bit clear",
          $sformatf("hreadyout %b after Capture-DR", ahb_hreadyout));
    ahb.withdraw();

    // Fill the chains
    note($sformatf("test mode: %0d Shift-DR cycles of alternating bits, paused halfway", SCAN_FILL_SHIFTS));
    outputs_defined = 0;
    tap.shift_alternating(SCAN_FILL_SHIFTS, 8);

    // Shift twice, one edge at a time
    note("test mode: two single Shift-DR cycles with an AHB read presented");
    ahb.present_read(REG_ID);
    tap.idle(8);
    outputs_before = fabric_outputs;
    tap.shift_dr(64'h0, 1, out);
    check(fabric_outputs !== outputs_before, "one shift edge moves the fabric domain",
          $sformatf("fabric outputs %h before and after one Shift-DR cycle", outputs_before));
    ahb.withdraw();
    tap.idle(8);
    outputs_before = fabric_outputs;
    tap.shift_dr(64'h1, 1, out);
    check(fabric_outputs !== outputs_before, "a second shift edge moves the fabric domain again",
          $sformatf("fabric outputs %h before and after the second Shift-DR cycle", outputs_before));
    tap.idle(8);
    still_required = 0;
    check(still_faults == 0, "domains still between shifts in test mode",
          $sformatf("%0d output changes with no Shift-DR cycle, first %s", still_faults, first_still_fault));

    // Reset the scrambled state
    note("reset after shifting in test mode");
    reset_all();
    tap.idle(1);
    ahb.read_expect(REG_ID, BLOCK_ID, 32'hFFFF_FFFF, "ID after shifting in test mode");
    tap.shift_ir(4'b0110, captured);

    note("test mode holds pm_sleep_ack low, Test-Logic-Reset clears it");
    pm_sleep_req = 1;
    for (int i = 0; i < 4000 && pm_sleep_ack !== 1'b1; i++)
      wait_fabric(1);
    check(pm_sleep_ack === 1'b1, "pm_sleep_ack before test mode", "the sleep request was not acknowledged");
    tap.shift_dr(64'b000_001, 6, out);
    tap.idle(4);
    check(pm_sleep_ack === 1'b0, "pm_sleep_ack low in test mode", $sformatf("pm_sleep_ack %b", pm_sleep_ack));
    tap.shift_dr(64'b000_001, 6, out);
    check(out[5:0] == 6'b000_001, "TEST captures test mode", $sformatf("captured %b", out[5:0]));
    tap.reset_by_tms();
    wait_fabric(8);
    check(pm_sleep_ack === 1'b1, "pm_sleep_ack again after Test-Logic-Reset", $sformatf("pm_sleep_ack %b", pm_sleep_ack));
    tap.shift_ir(4'b0110, captured);
    tap.shift_dr(64'h0, 6, out);
    check(out[0] == 1'b0, "test mode cleared by Test-Logic-Reset", $sformatf("TEST captured %b", out[5:0]));

    note("tdo and tdo_en rules");
    check(tap.tdo_en_errors == 0 && tap.tdo_edge_errors == 0, "TAP output timing",
          $sformatf("%0d tdo_en and %0d tdo edge faults", tap.tdo_en_errors, tap.tdo_edge_errors));
    finish_run();
  endtask

  // Back-to-back transfers and the checks of their responses
  function automatic string response_text(transfer_t item);
    string kind;
    string response;
    string shape;
    kind = item.write ? "write" : "read";
    response = item.error ? "ERROR" : "OKAY";
    shape = item.shape_ok ? "good" : "broken";
    return $sformatf("%s of %04x: %s after %0d wait states, first ERROR cycle %0d, shape %s", kind, item.address, response,
                     item.waits, item.error_cycle, shape);
  endfunction

  function automatic void expect_served(transfer_t item, string name);
    check(!item.error && item.shape_ok, $sformatf("%s: served", name), response_text(item));
  endfunction

  function automatic void expect_read(transfer_t item, logic [31:0] expected, logic [31:0] mask, string name);
    check(!item.error && item.shape_ok && (item.rdata & mask) == (expected & mask), name,
          $sformatf("expected %08x (mask %08x), read %08x; %s", expected, mask, item.rdata, response_text(item)));
  endfunction

  // The first ERROR cycle counts from the cycle after the edge that ends the address phase, and -1 takes any
  function automatic void expect_refused(transfer_t item, int error_cycle, string name);
    check(item.error && item.shape_ok && (error_cycle < 0 || item.error_cycle == error_cycle),
          $sformatf("%s: ERROR", name),
          $sformatf("%s, first ERROR cycle %0d expected", response_text(item), error_cycle));
  endfunction

  // Register map, errors and wait states
  task automatic check_rw(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] restore, input string name);
    ahb.write_ok(address, 32'hFFFF_FFFF);
    ahb.read_expect(address, mask, 32'hFFFF_FFFF, $sformatf("%s reads back ones in its fields", name));
    ahb.write_ok(address, 32'hA5A5_5A5A);
    ahb.read_expect(address, 32'hA5A5_5A5A & mask, 32'hFFFF_FFFF, $sformatf("%s reads back a pattern", name));
    ahb.write_ok(address, restore);
  endtask

  task automatic run_ahb();
    real taken;
    logic [31:0] value;
    logic [31:0] previous_value;
    logic [31:0] status;
    longint start_cycle;
    longint end_cycle;
    int size;
    logic [15:0] unmapped [10];
    logic [15:0] read_only [5];

    unmapped = '{16'h0030, 16'h0FFC, 16'h102C, 16'h1400, 16'h2038, 16'h2048, 16'h2400, 16'h4000, 16'h8800, 16'hFFFC};
    read_only = '{REG_ID, REG_STATUS, REG_TIME_LO, REG_TIME_HI, REG_MBIST_STATUS};

    note("reset values");
    reset_all();
    default_templates();
    ahb.read_expect(REG_ID, BLOCK_ID, 32'hFFFF_FFFF, "ID");
    ahb.read_expect(REG_STATUS, 32'h0, 32'h6, "STATUS bits 2:1 after reset");
    ahb.read_expect(REG_STATUS, 32'h1, 32'h1, "STATUS datapath on after reset");
    ahb.read_expect(REG_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH reset");
    ahb.read_expect(REG_TIME_INCR_NS, 32'h8, 32'hFFFF_FFFF, "TIME_INCR_NS reset");
    ahb.read_expect(REG_TIME_INCR_FRAC, 32'h0, 32'hFFFF_FFFF, "TIME_INCR_FRAC reset");
    ahb.read_expect(REG_TIME_OFFSET_LO, 32'h0, 32'hFFFF_FFFF, "TIME_OFFSET_LO reset");
    ahb.read_expect(REG_TIME_OFFSET_HI, 32'h0, 32'hFFFF_FFFF, "TIME_OFFSET_HI reset");
    ahb.read_expect(REG_TIME_HI, 32'h0, 32'hFFFF_FFFF, "TIME_HI reset");
    ahb.read_expect(REG_MBIST_CONTROL, 32'h0, 32'hFFFF_FFFF, "MBIST_CONTROL reset");
    ahb.read_expect(REG_MBIST_STATUS, 32'h0, 32'hFFFF_FFFF, "MBIST_STATUS reset");
    size = (512 / (NUM_CLASSES - 1)) & ~1;
    for (int p = 0; p < NUM_PORTS; p++) begin
      ahb.read_expect(port_reg(p, PORT_CONTROL), 32'h0, 32'hFFFF_FFFF, "PORT_CONTROL reset");
      ahb.read_expect(port_reg(p, EXPRESS_RESERVE), 32'h0, 32'hFFFF_FFFF, "EXPRESS_RESERVE reset");
      ahb.read_expect(port_reg(p, IDLE_CLOSE), 32'd64, 32'hFFFF_FFFF, "IDLE_CLOSE reset");
      ahb.read_expect(port_reg(p, WINDOW_MARGIN), 32'd32, 32'hFFFF_FFFF, "WINDOW_MARGIN reset");
      ahb.read_expect(port_reg(p, RX_BOUNDARY), 32'd256, 32'hFFFF_FFFF, "RX_BOUNDARY reset");
      ahb.read_expect(port_reg(p, PORT_STATUS), 32'h0, 32'hFFFF_FFFF, "PORT_STATUS reset");
      ahb.read_expect(port_reg(p, ADMIN_BASE_LO), 32'h0, 32'hFFFF_FFFF, "ADMIN_BASE_LO reset");
      ahb.read_expect(port_reg(p, ADMIN_BASE_HI), 32'h0, 32'hFFFF_FFFF, "ADMIN_BASE_HI reset");
      ahb.read_expect(port_reg(p, ADMIN_LENGTH), 32'h0, 32'hFFFF_FFFF, "ADMIN_LENGTH reset");
      ahb.read_expect(port_reg(p, LIST_STATUS), 32'h0, 32'hFFFF_FFFF, "LIST_STATUS reset");
      for (int c = 0; c < NUM_CLASSES - 1; c++)
        ahb.read_expect(port_reg(p, REGION_BASE + 16'(4 * c)), region(c * size, size), 32'hFFFF_FFFF,
                        $sformatf("REGION_%0d reset", c));
      for (int s = 0; s < 14; s++)
        ahb.read_expect(stat_reg(p, 16'(4 * s)), 32'h0, 32'hFFFF_FFFF, $sformatf("statistic %02x reset", 4 * s));
      ahb.read_expect(stat_reg(p, TX_REFUSED), 32'h0, 32'hFFFF_FFFF, "TX_REFUSED reset");
      ahb.read_expect(stat_reg(p, TX_NO_WINDOW), 32'h0, 32'hFFFF_FFFF, "TX_NO_WINDOW reset");
    end

    note("read and write of every RW register");
    check_rw(REG_SCRATCH, 32'hFFFF_FFFF, 32'h0, "SCRATCH");
    check_rw(REG_TIME_INCR_NS, 32'hFFFF_FFFF, 32'h8, "TIME_INCR_NS");
    check_rw(REG_TIME_INCR_FRAC, 32'hFFFF_FFFF, 32'h0, "TIME_INCR_FRAC");
    check_rw(REG_TIME_OFFSET_LO, 32'hFFFF_FFFF, 32'h0, "TIME_OFFSET_LO");
    check_rw(REG_TIME_OFFSET_HI, 32'hFFFF_FFFF, 32'h0, "TIME_OFFSET_HI");
    for (int p = 0; p < NUM_PORTS; p++) begin
      check_rw(port_reg(p, PORT_CONTROL), 32'h37, 32'h0, "PORT_CONTROL");
      check_rw(port_reg(p, EXPRESS_RESERVE), 32'h3FF, 32'h0, "EXPRESS_RESERVE");
      check_rw(port_reg(p, IDLE_CLOSE), 32'hFFFF, 32'd64, "IDLE_CLOSE");
      check_rw(port_reg(p, WINDOW_MARGIN), 32'hFF, 32'd32, "WINDOW_MARGIN");
      check_rw(port_reg(p, RX_BOUNDARY), 32'h1FF, 32'd256, "RX_BOUNDARY");
      check_rw(port_reg(p, ADMIN_BASE_LO), 32'hFFFF_FFFF, 32'h0, "ADMIN_BASE_LO");
      check_rw(port_reg(p, ADMIN_BASE_HI), 32'hFFFF_FFFF, 32'h0, "ADMIN_BASE_HI");
      check_rw(port_reg(p, ADMIN_LENGTH), 32'h3F, 32'h0, "ADMIN_LENGTH");
      for (int c = 0; c < NUM_CLASSES - 1; c++)
        check_rw(port_reg(p, REGION_BASE + 16'(4 * c)), 32'h03FF_01FF, region(c * size, size), $sformatf("REGION_%0d", c));
    end

    note("wait states");
    ahb.read_ok(REG_SCRATCH, value);
    check(ahb.last_waits == 1, "register read wait states", $sformatf("%0d wait states, 1 expected", ahb.last_waits));
    ahb.write_ok(REG_SCRATCH, 32'h1234_5678);
    check(ahb.last_waits == 1, "register write wait states", $sformatf("%0d wait states, 1 expected", ahb.last_waits));
    ahb.read_ok(list_word(2, 100), value);
    check(ahb.last_waits >= 1 && ahb.last_waits <= 80, "list memory wait states", $sformatf("%0d wait states", ahb.last_waits));

    // Read a template word of each port at each phase of the 40 ns clock pattern
    // No list runs and no port sends yet, so neither list macro has a fetch or a
    // walker for the mailbox to wait behind, and every port must answer alike.
    for (int phase = 0; phase < 4; phase++) begin
      int port_0_waits;
      port_0_waits = 0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        do
          @(posedge fabric_clk);
        while (fabric_cycle % 4 != phase);
        ahb.read_ok(list_word(p, 100), value);
        if (p == 0)
          port_0_waits = ahb.last_waits;
        check(ahb.last_waits == port_0_waits, "idle list macros answer every port alike",
              $sformatf("port %0d read at phase %0d took %0d wait states, port 0 took %0d", p, phase, ahb.last_waits,
                        port_0_waits));
      end
    end
    ahb.read_ok(stat_reg(1, TX_FRAMES), value);
    check(ahb.last_waits >= 1 && ahb.last_waits <= 80, "statistics wait states", $sformatf("%0d wait states", ahb.last_waits));

    note("error responses: size, alignment, unmapped, read-only");
    ahb.expect_error(0, REG_SCRATCH, 0, 3'd0, "byte read is an error");
    ahb.expect_error(1, REG_SCRATCH, 32'hFF, 3'd1, "halfword write is an error");
    ahb.expect_error(0, REG_SCRATCH + 16'h2, 0, 3'd2, "misaligned read is an error");
    ahb.expect_error(1, REG_SCRATCH + 16'h1, 32'h1, 3'd2, "misaligned write is an error");
    ahb.read_expect(REG_SCRATCH, 32'h1234_5678, 32'hFFFF_FFFF, "SCRATCH unchanged by refused writes");
    foreach (unmapped[i])
      ahb.expect_error(0, unmapped[i], 0, 3'd2, $sformatf("unmapped read %04x is an error", unmapped[i]));
    foreach (read_only[i])
      ahb.expect_error(1, read_only[i], 32'hFFFF_FFFF, 3'd2, $sformatf("write to read-only %04x is an error", read_only[i]));
    ahb.expect_error(1, port_reg(0, PORT_STATUS), 32'h3, 3'd2, "write to PORT_STATUS is an error");
    ahb.expect_error(1, port_reg(0, LIST_STATUS), 32'h7, 3'd2, "write to LIST_STATUS is an error");
    ahb.expect_error(1, stat_reg(0, TX_FRAMES), 32'h7, 3'd2, "write to a statistic is an error");
    ahb.read_expect(REG_ID, BLOCK_ID, 32'hFFFF_FFFF, "ID unchanged by a refused write");

    note("list and template protection (R17)");
    default_settings(0);
    write_templates(0);
    write_settings(0);
    commit();
    begin
      word_queue_t entries;
      entries.push_back(entry(8'h01, 1000));
      entries.push_back(entry(8'h00, 1000));
      program_list(0, entries, 0);
    end
    wait_list_running(0);
    ahb.read_ok(port_reg(0, LIST_STATUS), status);
    ahb.read_ok(list_word(0, 48 * status[0]), previous_value);
    ahb.expect_error(1, list_word(0, 48 * status[0]), 32'hFF00_0200, 3'd2, "write to the running bank is an error");
    ahb.read_expect(list_word(0, 48 * status[0]), previous_value, 32'hFFFF_FFFF, "running bank unchanged");
    ahb.expect_error(1, list_word(0, 96 + 1), 32'hDEAD_BEEF, 3'd2, "write to an open class's template is an error");
    ahb.read_expect(list_word(0, 96 + 1), template_words[0][0][1], 32'hFFFF_FFFF, "open class's template unchanged");
    ahb.write_ok(list_word(0, 96 + 4 * 1 + 1), 32'h0102_0304);
    ahb.read_expect(list_word(0, 96 + 4 * 1 + 1), 32'h0102_0304, 32'hFFFF_FFFF, "template of a class with no window is written");
    ahb.write_ok(list_word(0, 96 + 4 * 1 + 1), template_words[0][1][1]);
    ahb.write_ok(list_word(0, 48 * (1 - status[0])), entry(8'h03, 500));
    ahb.write_ok(port_reg(0, ADMIN_LENGTH), 32'h1);
    ahb.write_ok(port_reg(0, ADMIN_BASE_LO), 32'hF000_0000);
    ahb.write_ok(port_reg(0, ADMIN_BASE_HI), 32'h0);
    ahb.write_ok(port_reg(0, LIST_COMMIT), 32'h1);
    ahb.read_expect(port_reg(0, LIST_STATUS), 32'h2, 32'h2, "LIST_STATUS switch pending");
    ahb.expect_error(1, list_word(0, 48 * (1 - status[0])), entry(8'h07, 500), 3'd2, "write to the pending bank is an error");
    ahb.read_expect(list_word(0, 48 * (1 - status[0])), entry(8'h03, 500), 32'hFFFF_FFFF, "pending bank unchanged");
    ahb.expect_error(1, port_reg(0, LIST_COMMIT), 32'h1, 3'd2, "LIST_COMMIT while pending is an error");
    ahb.write_ok(list_word(1, 0), entry(8'h01, 700));
    ahb.read_expect(list_word(1, 0), entry(8'h01, 700), 32'hFFFF_FFFF, "admin bank of an idle port is written");

    note("mailbox reads of line statistics after traffic");
    default_settings(1);
    write_templates(1);
    write_settings(1);
    commit();
    program_list(1, always_open(), 0);
    wait_list_running(1);
    source.enable = 1;
    send_frame(1, EXPRESS, 3);
    send_frame(1, 0, 5);
    send_frame(1, EXPRESS, 30);
    drain(40000.0, "statistics traffic");
    expect_stat(1, TX_FRAMES, 3, "TX_FRAMES");
    expect_stat(1, TX_EXPRESS_FRAMES, 2, "TX_EXPRESS_FRAMES");
    expect_stat(1, RX_FRAMES, 3, "RX_FRAMES");
    // Preemption is off, so the class 0 frame also goes out with SMD-E and arrives as express
    expect_stat(1, RX_EXPRESS_FRAMES, 3, "RX_EXPRESS_FRAMES");
    expect_stat(1, TX_HOLDS, 0, "TX_HOLDS");
    expect_stat(1, RX_CRC_ERRORS, 0, "RX_CRC_ERRORS");
    expect_stat(2, TX_FRAMES, 0, "TX_FRAMES of an idle port");

    note("back to back: a write and a read of the same register");
    begin
      logic [15:0] targets [$];
      logic [31:0] values [$];
      logic [31:0] masks [$];
      targets.push_back(REG_SCRATCH);
      values.push_back(32'h5A5A_1234);
      masks.push_back(32'hFFFF_FFFF);
      targets.push_back(port_reg(2, PORT_CONTROL));
      values.push_back(32'h37);
      masks.push_back(32'h37);
      targets.push_back(port_reg(2, ADMIN_BASE_LO));
      values.push_back(32'h8765_4321);
      masks.push_back(32'hFFFF_FFFF);
      targets.push_back(REG_TIME_INCR_NS);
      values.push_back(32'd24);
      masks.push_back(32'hFFFF_FFFF);
      targets.push_back(port_reg(2, REGION_BASE));
      values.push_back(region(100, 60));
      masks.push_back(32'h03FF_01FF);
      foreach (targets[i]) begin
        transfer_t items[$];
        ahb.read_ok(targets[i], previous_value);
        items = {transfer(1, targets[i], values[i]), transfer(0, targets[i])};
        ahb.run_sequence(items);
        expect_served(items[0], $sformatf("write of %04x", targets[i]));
        expect_read(items[1], values[i], masks[i], $sformatf("read of %04x right after its write", targets[i]));
        ahb.write_ok(targets[i], previous_value);
      end
    end

    note("back to back: two writes and a read");
    begin
      transfer_t items[$];
      items = {transfer(1, REG_SCRATCH, 32'h1111_2222), transfer(1, REG_SCRATCH, 32'h3333_4444), transfer(0, REG_SCRATCH)};
      ahb.run_sequence(items);
      expect_served(items[0], "first of two writes");
      expect_served(items[1], "second of two writes");
      expect_read(items[2], 32'h3333_4444, 32'hFFFF_FFFF, "read after two writes");
      items = {transfer(1, REG_SCRATCH, 32'h5555_6666), transfer(1, port_reg(3, IDLE_CLOSE), 32'd77), transfer(0, REG_SCRATCH),
               transfer(0, port_reg(3, IDLE_CLOSE))};
      ahb.run_sequence(items);
      expect_read(items[2], 32'h5555_6666, 32'hFFFF_FFFF, "read after writes to two registers");
      expect_read(items[3], 32'd77, 32'hFFFF, "second register after writes to two registers");
      ahb.write_ok(port_reg(3, IDLE_CLOSE), 32'd64);
    end

    note("back to back: a list word written and read through the mailbox");
    begin
      transfer_t items[$];
      items = {transfer(1, list_word(2, 7), entry(8'h02, 1234)), transfer(0, list_word(2, 7))};
      ahb.run_sequence(items);
      expect_served(items[0], "list word write");
      expect_read(items[1], entry(8'h02, 1234), 32'hFFFF_FFFF, "list word read right after its write");
    end

    note("back to back: PORT_CONTROL then COMMIT, and COMMIT then PORT_CONTROL, seen in the SMD of port 1");
    begin
      transfer_t items[$];
      port_control_value[1] = control(1, 0, 0);
      items = {transfer(1, port_reg(1, PORT_CONTROL), port_control_value[1]), transfer(1, REG_COMMIT, 32'h1)};
      ahb.run_sequence(items);
      expect_served(items[0], "PORT_CONTROL write before COMMIT");
      expect_served(items[1], "COMMIT right after PORT_CONTROL");
      wait_commit();
      port_preempt[1] = 1;
      send_frame(1, 0, 5);
      drain(20000.0, "preemption committed right after its write");

      // The copy holds the values written before the COMMIT, so the frame still goes out with SMD-S
      port_control_value[1] = control(0, 0, 0);
      items = {transfer(1, REG_COMMIT, 32'h1), transfer(1, port_reg(1, PORT_CONTROL), port_control_value[1])};
      ahb.run_sequence(items);
      expect_served(items[0], "COMMIT before PORT_CONTROL");
      expect_served(items[1], "PORT_CONTROL right after COMMIT");
      wait_commit();
      ahb.read_expect(port_reg(1, PORT_CONTROL), port_control_value[1], 32'hFFFF_FFFF, "PORT_CONTROL written after COMMIT");
      send_frame(1, 0, 5);
      drain(20000.0, "PORT_CONTROL written after the COMMIT");
      commit();
      port_preempt[1] = 0;
      send_frame(1, 0, 5);
      drain(20000.0, "preemption off at the next COMMIT");
    end

    note("back to back: TIME_OFFSET_HI then a COMMIT that steps the time");
    begin
      transfer_t items[$];
      logic [63:0] time_before;
      logic [63:0] time_after;
      longint first_cycle;
      longint moved;
      ahb.write_ok(REG_TIME_OFFSET_LO, 32'hFFFF_FF00);
      ahb.write_ok(REG_TIME_OFFSET_HI, 32'h0);
      first_cycle = line_cycle;
      ahb.read_ok(REG_TIME_LO, time_before[31:0]);
      ahb.read_ok(REG_TIME_HI, time_before[63:32]);
      items = {transfer(1, REG_TIME_OFFSET_HI, 32'hFFFF_FFFF), transfer(1, REG_COMMIT, 32'h3)};
      ahb.run_sequence(items);
      expect_served(items[1], "COMMIT with step right after TIME_OFFSET_HI");
      wait_commit();
      ahb.read_ok(REG_TIME_LO, time_after[31:0]);
      ahb.read_ok(REG_TIME_HI, time_after[63:32]);

      // The time runs on, so the step of -256 ns is judged against the line cycles that passed
      moved = longint'(time_after - time_before) + 256;
      check(moved >= 0 && moved <= 8 * (line_cycle - first_cycle), "step by a TIME_OFFSET_HI written just before",
            $sformatf("time %016x then %016x over %0d line cycles, a step of -256 ns expected", time_before, time_after,
                      line_cycle - first_cycle));
      time_base_ns -= 256.0;
      ahb.write_ok(REG_TIME_OFFSET_LO, 32'h0);
      ahb.write_ok(REG_TIME_OFFSET_HI, 32'h0);
    end

    note("back to back: ADMIN_BASE_HI then LIST_COMMIT on port 2");
    begin
      transfer_t items[$];
      logic [63:0] base;
      word_queue_t entries;
      default_settings(2);
      write_settings(2);
      commit();
      ahb.read_ok(port_reg(2, LIST_STATUS), status);
      check(status[2:1] == 2'b00, "port 2 has no list", $sformatf("LIST_STATUS %08x", status));
      entries.push_back(entry(ALL_GATES, 1000));
      ahb.write_ok(list_word(2, 0), entries[0]);
      ahb.write_ok(port_reg(2, ADMIN_LENGTH), 32'h1);
      base = 64'(longint'(now_ns() + 20000.0));
      ahb.write_ok(port_reg(2, ADMIN_BASE_LO), base[31:0]);
      ahb.write_ok(port_reg(2, ADMIN_BASE_HI), base[63:32] + 32'h1);
      items = {transfer(1, port_reg(2, ADMIN_BASE_HI), base[63:32]), transfer(1, port_reg(2, LIST_COMMIT), 32'h1)};
      ahb.run_sequence(items);
      expect_served(items[1], "LIST_COMMIT right after ADMIN_BASE_HI");
      schedule_list(2, entries, longint'(base), longint'(base));
      wait_time_ns(real'(base) - 2000.0);
      ahb.read_expect(port_reg(2, LIST_STATUS), 32'h2, 32'h6, "switch pending before the new base time");
      wait_time_ns(real'(base) + 1000.0);
      ahb.read_expect(port_reg(2, LIST_STATUS), 32'h4, 32'h7, "switch at the base time written just before LIST_COMMIT");
    end

    note("each refusal followed at once by a read and by a write");
    begin
      transfer_t refusals [$];
      int        error_cycles [$];
      string     names [$];
      logic [31:0] scratch;
      logic [31:0] running_word;
      ahb.read_ok(port_reg(0, LIST_STATUS), status);
      check(status[1] == 1'b1, "port 0 switch still pending", $sformatf("LIST_STATUS %08x", status));
      ahb.read_ok(list_word(0, 48 * status[0]), running_word);

      // Size and alignment are refused by the slave, the rest by the registers or the line domain
      refusals = {transfer(1, REG_SCRATCH, 32'hBAD0_0001, 3'd1), transfer(1, REG_SCRATCH + 16'h2, 32'hBAD0_0002),
                  transfer(1, 16'h0030, 32'hBAD0_0003), transfer(1, REG_ID, 32'hBAD0_0004),
                  transfer(1, list_word(0, 48 * status[0]), 32'hBAD0_0005), transfer(1, port_reg(0, LIST_COMMIT), 32'h1)};
      error_cycles = {0, 0, 1, 1, -1, -1};
      names = {"halfword write", "unaligned write", "unmapped write", "write to ID", "write to the running bank",
               "LIST_COMMIT while pending"};
      scratch = 32'h0000_5C00;
      ahb.write_ok(REG_SCRATCH, scratch);
      foreach (refusals[i]) begin
        transfer_t items[$];
        items = {refusals[i], transfer(0, REG_SCRATCH)};
        ahb.run_sequence(items);
        expect_refused(items[0], error_cycles[i], $sformatf("%s followed by a read", names[i]));
        expect_read(items[1], scratch, 32'hFFFF_FFFF, $sformatf("SCRATCH read right after a refused %s", names[i]));
        items = {refusals[i], transfer(1, REG_SCRATCH, scratch + 1)};
        ahb.run_sequence(items);
        expect_refused(items[0], error_cycles[i], $sformatf("%s followed by a write", names[i]));
        expect_served(items[1], $sformatf("SCRATCH write right after a refused %s", names[i]));
        scratch++;
        ahb.read_expect(REG_SCRATCH, scratch, 32'hFFFF_FFFF, $sformatf("SCRATCH written after a refused %s", names[i]));
      end
      ahb.read_expect(list_word(0, 48 * status[0]), running_word, 32'hFFFF_FFFF, "running bank unchanged by refused writes");
      ahb.read_expect(port_reg(0, LIST_STATUS), status, 32'h7, "pending switch unchanged by a refused LIST_COMMIT");

      // Statistics are refused at once while the datapath sleeps
      sleep("statistics refused while asleep", taken);
      for (int write = 0; write < 2; write++) begin
        transfer_t items[$];
        items = {transfer(write, stat_reg(1, TX_FRAMES), 32'hBAD0_0006), transfer(!write, REG_SCRATCH, scratch + 1)};
        ahb.run_sequence(items);
        expect_refused(items[0], 1, $sformatf("statistics %s while asleep", write ? "write" : "read"));
        if (write)
          expect_read(items[1], scratch + 1, 32'hFFFF_FFFF, "SCRATCH read right after a refused statistics write");
        else
          expect_served(items[1], "SCRATCH write right after a refused statistics read");
      end
      wake("wake after the statistics refusals");
    end

    note("TIME_LO and TIME_HI");
    start_cycle = line_cycle;
    ahb.read_ok(REG_TIME_LO, value);
    end_cycle = line_cycle;
    check(real'(value) >= time_at(start_cycle) - 16.0 && real'(value) <= time_at(end_cycle) + 16.0, "TIME_LO capture",
          $sformatf("read %0d ns, bench time %0d to %0d ns", value, longint'(time_at(start_cycle)), longint'(time_at(end_cycle))));
    ahb.read_expect(REG_TIME_HI, 32'h0, 32'hFFFF_FFFF, "TIME_HI of the capture");
    ahb.write_ok(REG_TIME_INCR_NS, 32'd16);
    commit();
    ahb.read_ok(REG_TIME_LO, previous_value);
    start_cycle = line_cycle;
    wait_line(1000);
    ahb.read_ok(REG_TIME_LO, value);
    end_cycle = line_cycle;
    check(value - previous_value >= 16 * (end_cycle - start_cycle - 40) && value - previous_value <= 16 * (end_cycle - start_cycle + 40),
          "TIME_INCR_NS rate", $sformatf("%0d ns in about %0d line cycles at 16 ns", value - previous_value, end_cycle - start_cycle));
    ahb.write_ok(REG_TIME_INCR_NS, 32'd8);
    ahb.write_ok(REG_TIME_OFFSET_LO, 32'h0);
    ahb.write_ok(REG_TIME_OFFSET_HI, 32'h1);
    ahb.write_ok(REG_COMMIT, 32'h3);
    wait_commit();
    ahb.read_ok(REG_TIME_LO, value);
    ahb.read_expect(REG_TIME_HI, 32'h1, 32'hFFFF_FFFF, "TIME_HI after a step by TIME_OFFSET");

    note("steps of a stopped time add TIME_OFFSET exactly");
    ahb.write_ok(REG_TIME_INCR_NS, 32'd0);
    commit();
    wait_line(8);
    for (int i = 0; i < 3; i++) begin
      logic [63:0] time_before;
      logic [63:0] time_after;
      logic [63:0] offset;
      offset = (i == 0) ? 64'h0000_0123_4567_89B0 : (i == 1) ? 64'h0000_0000_0000_0010 : 64'hFFFF_FFFF_FFFF_FFE8;
      ahb.read_ok(REG_TIME_LO, time_before[31:0]);
      ahb.read_ok(REG_TIME_HI, time_before[63:32]);
      ahb.read_ok(REG_TIME_LO, value);
      check(value == time_before[31:0], "time stands still with a zero increment",
            $sformatf("TIME_LO read %08x, then %08x", time_before[31:0], value));
      ahb.write_ok(REG_TIME_OFFSET_LO, offset[31:0]);
      ahb.write_ok(REG_TIME_OFFSET_HI, offset[63:32]);
      ahb.write_ok(REG_COMMIT, 32'h3);
      wait_commit();
      wait_line(8);
      ahb.read_ok(REG_TIME_LO, time_after[31:0]);
      ahb.read_ok(REG_TIME_HI, time_after[63:32]);
      check(time_after == time_before + offset, "step by TIME_OFFSET",
            $sformatf("%016x stepped by %016x reads %016x", time_before, offset, time_after));
    end

    // Only whole-ns increments have been committed since the reset, so the fraction is 0 here. After k cycles
    // at 2^32 - 256 units the time stands 256 k units short of k ns on, and 128 units per cycle then carry it
    // into that ns after exactly 2 k cycles. A fraction other than 0 at the start would move the carry.
    note("a fraction of 128 units per cycle carries into the ns");
    begin
      logic [63:0] start_time;
      logic [63:0] middle_time;
      logic [63:0] final_time;
      longint      first_cycle;
      longint      gap;
      int          first_cycles;

      // Run just under 1 ns per cycle for about 200 cycles
      ahb.read_ok(REG_TIME_LO, start_time[31:0]);
      ahb.read_ok(REG_TIME_HI, start_time[63:32]);
      first_cycle = line_cycle;
      ahb.write_ok(REG_TIME_INCR_FRAC, 32'hFFFF_FF00);
      commit();
      wait_line(200);
      ahb.write_ok(REG_TIME_INCR_FRAC, 32'h0);
      commit();
      gap = line_cycle - first_cycle;
      ahb.read_ok(REG_TIME_LO, middle_time[31:0]);
      ahb.read_ok(REG_TIME_HI, middle_time[63:32]);
      check(middle_time - start_time >= 64'd100 && middle_time - start_time < 64'(gap),
            "time at 2^32 - 256 units per cycle",
            $sformatf("%016x to %016x in at most %0d line cycles", start_time, middle_time, gap));

      // Add 128 units per cycle for more than the 2 k cycles that the carry needs
      first_cycles = int'(middle_time - start_time) + 1;
      ahb.write_ok(REG_TIME_INCR_FRAC, 32'h80);
      commit();
      wait_line(2 * first_cycles + 200);
      ahb.write_ok(REG_TIME_INCR_FRAC, 32'h0);
      commit();
      ahb.read_ok(REG_TIME_LO, final_time[31:0]);
      ahb.read_ok(REG_TIME_HI, final_time[63:32]);
      check(final_time == middle_time + 64'd1, "fraction carried into the ns",
            $sformatf("%016x after %0d cycles at 2^32 - 256 units, then %016x", middle_time, first_cycles, final_time));
    end

    // The copy of a COMMIT holds the values written before it, so an increment written while it is busy
    // waits in its data phase and leaves the time standing until the next COMMIT
    note("a committed register written while a COMMIT is busy joins the next copy");
    ahb.write_ok(REG_COMMIT, 32'h1);
    ahb.write_ok(REG_TIME_INCR_NS, 32'd8);
    wait_commit();
    ahb.read_ok(REG_TIME_LO, previous_value);
    wait_line(100);
    ahb.read_expect(REG_TIME_LO, previous_value, 32'hFFFF_FFFF, "increment written during a COMMIT waits for the next");
    ahb.read_expect(REG_TIME_INCR_NS, 32'd8, 32'hFFFF_FFFF, "increment written during a COMMIT reads back");
    commit();
    ahb.read_ok(REG_TIME_LO, value);
    check(value != previous_value, "time runs after the next COMMIT", $sformatf("TIME_LO still %08x", value));

    // Just under 1 ns per cycle keeps the fraction near all ones, so the carry runs through every lane of the
    // accumulator when the nanoseconds pass 2^40
    note("a time of just under 1 ns per cycle carries across 2^40 ns");
    begin
      logic [63:0] now;
      logic [63:0] before_carry;
      logic [63:0] after_carry;
      longint      first_cycle;
      longint      gap;
      ahb.write_ok(REG_TIME_INCR_NS, 32'd0);
      ahb.write_ok(REG_TIME_INCR_FRAC, 32'hFFFF_FFFF);
      commit();
      ahb.read_ok(REG_TIME_LO, now[31:0]);
      ahb.read_ok(REG_TIME_HI, now[63:32]);
      now = 64'h0000_00FF_FFFF_FC00 - now;
      ahb.write_ok(REG_TIME_OFFSET_LO, now[31:0]);
      ahb.write_ok(REG_TIME_OFFSET_HI, now[63:32]);
      ahb.write_ok(REG_COMMIT, 32'h3);
      wait_commit();
      first_cycle = line_cycle;
      ahb.read_ok(REG_TIME_LO, before_carry[31:0]);
      ahb.read_ok(REG_TIME_HI, before_carry[63:32]);
      wait_line(1400);
      gap = line_cycle - first_cycle;
      ahb.read_ok(REG_TIME_LO, after_carry[31:0]);
      ahb.read_ok(REG_TIME_HI, after_carry[63:32]);
      check(before_carry < 64'h0000_0100_0000_0000 && after_carry >= 64'h0000_0100_0000_0000,
            "time read on both sides of 2^40 ns", $sformatf("read %016x and %016x", before_carry, after_carry));
      check(after_carry - before_carry >= 64'(gap - 20) && after_carry - before_carry <= 64'(gap + 20),
            "time across 2^40 ns at just under 1 ns per cycle",
            $sformatf("%016x to %016x in about %0d line cycles", before_carry, after_carry, gap));
      ahb.write_ok(REG_TIME_INCR_NS, 32'd8);
      ahb.write_ok(REG_TIME_INCR_FRAC, 32'h0);
      commit();
    end

    note("MBIST_CONTROL fields");
    check_rw(REG_MBIST_CONTROL, 32'h3, 32'h0, "MBIST_CONTROL");
    begin
      transfer_t items[$];
      items = {transfer(1, REG_MBIST_CONTROL, 32'h2), transfer(0, REG_MBIST_CONTROL), transfer(1, REG_MBIST_CONTROL, 32'h0),
               transfer(0, REG_MBIST_CONTROL)};
      ahb.run_sequence(items);
      expect_read(items[1], 32'h2, 32'hFFFF_FFFF, "MBIST_CONTROL read right after its write");
      expect_read(items[3], 32'h0, 32'hFFFF_FFFF, "MBIST_CONTROL read right after it is cleared");
    end

    // The field checks above started a list test. Lists still run on ports 0 to 2, but every list access must
    // be refused until the test ends, whatever the bank.
    note("list accesses while the list memory test runs");
    begin
      transfer_t items[$];
      logic [31:0] frames [NUM_PORTS];
      logic [31:0] time_during;
      logic [31:0] time_after;
      longint during_cycle;
      wait_line(100);
      for (int p = 0; p < NUM_PORTS; p++) begin
        items = {transfer(0, list_word(p, 16 + p))};
        ahb.run_sequence(items);
        expect_refused(items[0], -1, "list read while the list memory test runs");
        expect_list_bound(items[0], "list read refused within 64 line cycles");
        items = {transfer(1, list_word(p, 16 + p), 32'hBAD0_1600 | 32'(p))};
        ahb.run_sequence(items);
        expect_refused(items[0], -1, "list write while the list memory test runs");
        expect_list_bound(items[0], "list write refused within 64 line cycles");
        items = {transfer(0, stat_reg(p, TX_FRAMES))};
        ahb.run_sequence(items);
        expect_served(items[0], "statistics read while the list memory test runs");
        frames[p] = items[0].rdata;
      end
      items = {transfer(0, REG_TIME_LO)};
      ahb.run_sequence(items);
      during_cycle = line_cycle;
      time_during = items[0].rdata;
      expect_served(items[0], "TIME_LO read while the list memory test runs");

      // The test itself finds a word that a refused write changed
      for (int i = 0; i < 40; i++) begin
        ahb.read_ok(REG_MBIST_STATUS, status);
        if (status[0])
          break;
        wait_line(200);
      end
      check(status[1:0] == 2'b01, "list memory test passes with refused list accesses", $sformatf("MBIST_STATUS %08x", status));
      ahb.read_ok(REG_TIME_LO, time_after);
      end_cycle = line_cycle;
      check(time_after - time_during >= 8 * (end_cycle - during_cycle - 40) && time_after - time_during <= 8 * (end_cycle - during_cycle),
            "TIME_LO read while the list memory test runs",
            $sformatf("TIME_LO %0d during the test and %0d after it, %0d line cycles later", time_during, time_after,
                      end_cycle - during_cycle));
      for (int p = 0; p < NUM_PORTS; p++) begin
        logic [31:0] even_word;
        logic [31:0] odd_word;
        ahb.read_expect(stat_reg(p, TX_FRAMES), frames[p], 32'hFFFF_FFFF, "statistics read while the list memory test runs");
        ahb.read_ok(list_word(p, (16 + p) & ~1), even_word);
        ahb.read_ok(list_word(p, (16 + p) | 1), odd_word);
        check(is_background(even_word, odd_word), "refused list write leaves the test background",
              $sformatf("port %0d words %0d and %0d read %08x %08x", p, (16 + p) & ~1, (16 + p) | 1, even_word, odd_word));
      end
    end

    // Start from a reset, so that no list runs and every list word can be written. At offset -1 the access
    // ends before the write's address phase, and at offset 0 it ends at the edge at which the write takes effect.
    note("list accesses whose address phase ends -1 to 2 cycles from the MBIST_CONTROL write");
    reset_all();
    for (int offset = -1; offset < 3; offset++) begin
      transfer_t items[$];
      transfer_t access;
      int port;
      int word;
      logic [31:0] known;
      port = (offset + 1) % NUM_PORTS;
      word = 24 + offset + 1;
      known = 32'h2400_0000 | 32'(word);
      ahb.write_ok(list_word(port, word), known);
      ahb.write_ok(REG_MBIST_CONTROL, 32'h0);
      access = transfer(bit'((offset + 1) % 2), list_word(port, word), 32'hB0B0_0000 | 32'(word));
      @(posedge fabric_clk);
      if (offset == -1) begin
        items = {access, transfer(1, REG_MBIST_CONTROL, 32'h1)};
        ahb.run_sequence(items);
        start_cycle = line_cycle;
        access = items[0];
        expect_read(access, known, 32'hFFFF_FFFF, "list read just before the list memory test starts");
      end
      else if (offset == 0) begin
        items = {transfer(1, REG_MBIST_CONTROL, 32'h1), access};
        ahb.run_sequence(items);
        start_cycle = line_cycle;
        access = items[1];
      end
      else begin
        items = {transfer(1, REG_MBIST_CONTROL, 32'h1)};
        ahb.run_sequence(items);
        start_cycle = line_cycle;
        repeat (offset - 1)
          @(posedge fabric_clk);
        items = {access};
        ahb.run_sequence(items);
        access = items[0];
      end
      note($sformatf("%0d cycles from the write: %s", offset, response_text(access)));
      check(access.shape_ok, "list access at the list memory test start ends with OKAY or ERROR", response_text(access));
      expect_list_bound(access, "list access at the list memory test start within 64 line cycles");
      if (!access.write)
        check(access.error || access.rdata == known, "list read at the list memory test start returns its word",
              $sformatf("expected %08x; %s, data %08x", known, response_text(access), access.rdata));
      wait_line_cycle(start_cycle + 5124 + 64);
      ahb.read_expect(REG_MBIST_STATUS, 32'h1, 32'h3, "list memory test passes with a list access at its start");
    end
    ahb.write_ok(REG_MBIST_CONTROL, 32'h0);

    // Start again from a reset, because the memory tests just started destroy the lists. The new base time
    // differs from the time by 2^32 ns and 30 us, so only the upper words of the two tell that it is far ahead.
    note("a list based 2^32 ns ahead stays pending");
    reset_all();
    for (int p = 0; p < NUM_PORTS; p++)
      program_list(p, always_open(), 0);
    for (int p = 0; p < NUM_PORTS; p++)
      wait_list_running(p);
    begin
      logic [63:0] now;
      logic [63:0] base;
      logic [31:0] list_status [NUM_PORTS];
      ahb.read_ok(REG_TIME_LO, now[31:0]);
      ahb.read_ok(REG_TIME_HI, now[63:32]);
      base = now + 64'h1_0000_0000 + 64'd30000;
      for (int p = 0; p < NUM_PORTS; p++) begin
        ahb.read_ok(port_reg(p, LIST_STATUS), list_status[p]);
        ahb.write_ok(list_word(p, 48 * int'(!list_status[p][0])), entry(ALL_GATES, 1000));
        ahb.write_ok(port_reg(p, ADMIN_LENGTH), 32'h1);
        ahb.write_ok(port_reg(p, ADMIN_BASE_LO), base[31:0]);
        ahb.write_ok(port_reg(p, ADMIN_BASE_HI), base[63:32]);
        ahb.write_ok(port_reg(p, LIST_COMMIT), 32'h1);
      end
      wait_line(7500);
      for (int p = 0; p < NUM_PORTS; p++)
        ahb.read_expect(port_reg(p, LIST_STATUS), {29'd0, 2'b11, list_status[p][0]}, 32'h7,
                        $sformatf("port %0d list based at %016x still pending", p, base));
    end

    finish_run();
  endtask
  // Resets alone, together, and swept over a transfer between clocks
  task automatic random_traffic(input int frames);
    for (int i = 0; i < frames; i++)
      send($urandom_range(0, NUM_PORTS - 1), $urandom_range(0, NUM_CLASSES - 1), $urandom_range(1, 12));
  endtask

  function automatic string ready_name(bit low);
    if (low)
      return "low";
    return "high";
  endfunction

  // Quiet the GMII inputs and require the transmit stream closed after a line reset
  task automatic close_after_line_reset();
    fork
      begin
        wait_line(1);
        for (int p = 0; p < NUM_PORTS; p++)
          set_quiet(p, 1);
      end
      begin
        wait_fabric(6);
        tx_blocked_required = 1;
      end
    join
    wait_fabric(14);
    sink.ready_mode = 0;
  endtask

  // Loosen the scoreboard for frames that a reset may cut or drop
  function automatic void expect_disruption();
    for (int p = 0; p < NUM_PORTS; p++) begin
      tolerate_wire_errors[p] = 1;
      restart_decoder(p);
    end
    for (int q = 0; q < NUM_QUEUES; q++)
      resync[q] = 1;
  endfunction

  // Look for the first surviving transaction again, since frames may end while a reset is held.
  // Only the line reset restarts the sequence numbers.
  function automatic void resync_after_reset(input bit line_side);
    for (int q = 0; q < NUM_QUEUES; q++) begin
      resync[q] = 1;
      if (line_side)
        sequence_next[q] = 0;
    end
  endfunction

  // Reprogram after a reset, send a frame to every queue, and hold the scoreboard strict again
  task automatic recover(input bit registers_lost, input string what);
    if (registers_lost)
      for (int p = 0; p < NUM_PORTS; p++)
        write_settings(p);
    commit();
    for (int p = 0; p < NUM_PORTS; p++)
      program_list(p, always_open(), 0);
    for (int p = 0; p < NUM_PORTS; p++)
      wait_list_running(p);
    for (int p = 0; p < NUM_PORTS; p++)
      for (int c = 0; c < NUM_CLASSES; c++)
        send(p, c, 2);
    drain(60000.0, what);
    for (int p = 0; p < NUM_PORTS; p++)
      tolerate_wire_errors[p] = 0;
    for (int q = 0; q < NUM_QUEUES; q++)
      resync[q] = 0;
  endtask

  task automatic wait_accept(input int limit);
    int count;
    count = accept_cycles.size();
    for (int i = 0; i < limit && accept_cycles.size() == count; i++)
      @(posedge fabric_clk);
  endtask

  task automatic line_reset_case(input int offset, input bit ready_low);
    int accepted;
    int enders;
    random_traffic(16);
    wait_fabric($urandom_range(100, 300));
    wait_accept(200);

    // Start a list memory read that the reset cuts while it waits for the line domain
    if (offset == 2)
      fork
        begin
          logic [31:0] value;
          bit error;
          ahb.read(list_word(0, 0), value, error);
          check(error, "mailbox read cut by a line reset ends with ERROR", $sformatf("read OKAY with %08x", value));
        end
      join_none
    wait_fabric(offset);
    if (ready_low)
      sink.ready_mode = 1;
    expect_disruption();
    enders = sink.enders;
    #0.7 line_rst_n = 0;
    close_after_line_reset();
    wait_fabric(30);
    check(sink.open_count() == 0, "open receive frames ended on a line reset",
          $sformatf("%0d frames still open %0d fabric cycles after line_rst_n fell", sink.open_count(), 50));
    sink.expect_quiet = 1;
    if (offset == 3)
      fork
        begin
          logic [31:0] value;
          bit error;
          ahb.read(REG_TIME_LO, value, error);
          check(error, "mailbox read during a line reset ends with ERROR", $sformatf("TIME_LO read OKAY with %08x", value));
        end
      join_none
    wait_fabric(RESET_FABRIC_CYCLES - 50);
    for (int p = 0; p < NUM_PORTS; p++)
      set_quiet(p, 0);
    release_line_reset();
    resync_after_reset(1);

    // Stream transfer in the first fabric cycle after the release
    @(posedge fabric_clk);
    accepted = accept_cycles.size();
    send(0, EXPRESS, 1);
    wait_fabric(8);
    tx_blocked_required = 0;
    sink.expect_quiet = 0;
    for (int i = 0; i < 60 && accept_cycles.size() == accepted; i++)
      @(posedge fabric_clk);
    check(accept_cycles.size() > accepted, "transfer after a line reset completes",
          $sformatf("offset %0d: transfer presented after the release not taken in 68 cycles", offset));
    recover(0, $sformatf("line reset at offset %0d", offset));
  endtask

  task automatic fabric_reset_case(input int offset);
    longint frame_end;
    logic [31:0] value;
    bit error;
    random_traffic(16);
    wait_fabric($urandom_range(100, 300));
    frame_end = gmii0.last_end;
    for (int i = 0; i < 4000 && gmii0.last_end == frame_end; i++)
      @(posedge line_clk);
    wait_line(offset);
    expect_disruption();
    #0.3 fabric_rst_n = 0;
    sink.drop_open();
    sink.protocol_checked = 0;
    wait_fabric(1);
    tx_blocked_required = 1;
    ahb_idle_required = 1;
    wait_fabric(RESET_FABRIC_CYCLES - 1);
    ahb_idle_required = 0;
    @(posedge fabric_clk);
    #(INPUT_SKEW) fabric_rst_n = 1;
    resync_after_reset(0);

    // AHB access in the first fabric cycle after the release
    fork
      begin
        ahb.read(REG_ID, value, error);
        check(error, "ERROR in the first cycle after a fabric reset",
              $sformatf("offset %0d: ID read OKAY with %08x", offset, value));
      end
      begin
        wait_fabric(8);
        tx_blocked_required = 0;
      end
    join
    ahb.read_expect(REG_ID, BLOCK_ID, 32'hFFFF_FFFF, "ID after a fabric reset");
    ahb.read_expect(REG_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH cleared by a fabric reset");
    sink.protocol_checked = 1;
    recover(1, $sformatf("fabric reset at offset %0d", offset));
  endtask

  // Hold fabric_rst_n low for its minimum length with the bus idle, and check the slave from the first edge
  task automatic hold_fabric_reset();
    #0.3 fabric_rst_n = 0;
    sink.drop_open();
    sink.protocol_checked = 0;
    @(posedge fabric_clk);
    #(INPUT_SKEW);
    check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, "AHB idle from the first edge in reset",
          $sformatf("hreadyout %b hresp %b after the first edge", ahb_hreadyout, ahb_hresp));
    tx_blocked_required = 1;
    ahb_idle_required = 1;
    wait_fabric(RESET_FABRIC_CYCLES - 1);
  endtask

  // Release fabric_rst_n at a phase of the fabric period, with a SCRATCH write whose address phase ends at the
  // given edge after the release. The first two edges that sample the pin high still refuse it.
  task automatic fabric_release_case(input real phase, input int release_edge);
    transfer_t items[$];
    logic [31:0] value;
    value = 32'hC0DE_0000 | (32'(release_edge) << 8) | 32'(int'(phase * 10.0));
    hold_fabric_reset();
    @(posedge fabric_clk);
    ahb_idle_required = 0;
    fork
      #(phase) fabric_rst_n = 1;
      begin
        repeat (release_edge - 1) @(posedge fabric_clk);
        items = {transfer(1, REG_SCRATCH, value)};
        ahb.run_sequence(items);
      end
    join
    if (release_edge < 3)
      expect_refused(items[0], -1, $sformatf("address phase at edge %0d after a release %0.1f ns into the cycle",
                                             release_edge, phase));
    else
      expect_served(items[0], $sformatf("address phase at edge %0d after a release %0.1f ns into the cycle", release_edge,
                                        phase));
    wait_fabric(8);
    tx_blocked_required = 0;
    sink.protocol_checked = 1;
    ahb.read_expect(REG_SCRATCH, (release_edge < 3) ? 32'h0 : value, 32'hFFFF_FFFF,
                    $sformatf("SCRATCH after a write at edge %0d after the release", release_edge));
  endtask

  // Every list memory access, ERROR included, ends within 64 line cycles of its address phase
  function automatic void expect_list_bound(transfer_t item, string name);
    check(real'(item.waits + 1) * FABRIC_PERIOD <= 64.0 * LINE_PERIOD, name,
          $sformatf("%s, more than 64 line cycles", response_text(item)));
  endfunction

  // Release fabric_rst_n at a phase of the fabric period, with one read whose address phase ends at the given edge
  // that samples the pin high
  task automatic mailbox_release_case(input real phase, input int release_edge, input logic [15:0] address,
                                      output transfer_t item, output longint first_cycle, output longint last_cycle);
    transfer_t items[$];
    hold_fabric_reset();
    @(posedge fabric_clk);
    ahb_idle_required = 0;
    fork
      begin
        #(phase) fabric_rst_n = 1;
        wait_fabric(8);
        tx_blocked_required = 0;
      end
      begin
        repeat (release_edge - 1) @(posedge fabric_clk);
        items = {transfer(0, address)};
        first_cycle = line_cycle;
        ahb.run_sequence(items);
        last_cycle = line_cycle;
      end
    join
    item = items[0];
    sink.protocol_checked = 1;
  endtask

  // Cut a list write of one port with fabric_rst_n, then write another port's word at the third edge after the release
  task automatic list_write_cut_case(input int offset);
    int port;
    int other;
    int word;
    int other_word;
    bit completed;
    string outcome;
    logic [31:0] status;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] next_value;
    logic [31:0] value;
    logic [31:0] same_word [NUM_PORTS];
    logic [31:0] next_word [NUM_PORTS];
    transfer_t cut[$];
    transfer_t next[$];

    // Pick a word of each admin bank, so that both writes are allowed
    port = offset % NUM_PORTS;
    other = (port + 1) % NUM_PORTS;
    ahb.read_ok(port_reg(port, LIST_STATUS), status);
    word = 48 * int'(status[2] && !status[0]) + 40 + offset % 4;
    ahb.read_ok(port_reg(other, LIST_STATUS), status);
    other_word = 48 * int'(status[2] && !status[0]) + 47 - offset % 4;
    old_value = 32'h0A00_0000 | (32'(offset) << 8) | 32'(port);
    new_value = 32'h0B00_0000 | (32'(offset) << 8) | 32'(port);
    next_value = 32'h0C00_0000 | (32'(offset) << 8) | 32'(other);
    ahb.write_ok(list_word(port, word), old_value);
    for (int p = 0; p < NUM_PORTS; p++) begin
      ahb.read_ok(list_word(p, word), same_word[p]);
      ahb.read_ok(list_word(p, other_word), next_word[p]);
    end

    // Assert the reset just after the edge that lies offset cycles past the end of the address phase
    @(posedge fabric_clk);
    fork
      begin
        cut = {transfer(1, list_word(port, word), new_value)};
        ahb.run_sequence(cut);
        completed = (fabric_rst_n === 1'b1);
      end
      begin
        repeat (offset + 1) @(posedge fabric_clk);
        hold_fabric_reset();
      end
    join
    @(posedge fabric_clk);
    ahb_idle_required = 0;
    fork
      begin
        #(INPUT_SKEW) fabric_rst_n = 1;
        wait_fabric(8);
        tx_blocked_required = 0;
      end
      begin
        repeat (2) @(posedge fabric_clk);
        next = {transfer(1, list_word(other, other_word), next_value)};
        ahb.run_sequence(next);
      end
    join
    sink.protocol_checked = 1;
    outcome = completed ? "completed" : "cut";
    note($sformatf("port %0d word %0d, fabric_rst_n %0d cycles after the address phase (write %s), port %0d word %0d written at the third edge",
                   port, word, offset, outcome, other, other_word));

    // Check the next write, the cut word and the same words of the other ports
    expect_served(next[0], "list write at the third edge after a fabric reset cut a list write");
    expect_list_bound(next[0], "list write after a cut list write within 64 line cycles");
    if (completed)
      check(!cut[0].error, "list write completed before the fabric reset", response_text(cut[0]));
    ahb.read_ok(list_word(port, word), value);
    check(value == new_value || (!completed && value == old_value), "list word cut by a fabric reset holds its old or new value",
          $sformatf("port %0d word %0d reads %08x, old %08x new %08x, write %s", port, word, value, old_value, new_value,
                    outcome));
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (p != port)
        ahb.read_expect(list_word(p, word), same_word[p], 32'hFFFF_FFFF, "same word of the other ports kept by a cut list write");
      ahb.read_expect(list_word(p, other_word), (p == other) ? next_value : next_word[p], 32'hFFFF_FFFF,
                      "list write after a cut list write lands at its own word");
    end
  endtask

  // Hold line_rst_n alone for its minimum length and release it after the given line edge, then place an access whose
  // address phase ends at the first fabric edge 60 ns or more after the release
  task automatic line_release_case(input int line_edges, input bit commit_case);
    real released;
    real ended;
    int port;
    string kind;
    transfer_t items[$];
    port = line_edges % NUM_PORTS;
    #0.7 line_rst_n = 0;
    wait_line(1);
    for (int p = 0; p < NUM_PORTS; p++)
      set_quiet(p, 1);
    wait_fabric(6);
    tx_blocked_required = 1;
    wait_fabric(RESET_FABRIC_CYCLES - 6);
    for (int p = 0; p < NUM_PORTS; p++)
      set_quiet(p, 0);
    wait_line(line_edges);
    release_line_reset();
    released = $realtime;
    resync_after_reset(1);
    fork
      begin
        wait_fabric(8);
        tx_blocked_required = 0;
      end
    join_none
    while ($realtime + FABRIC_PERIOD < released + 60.0)
      @(posedge fabric_clk);
    ended = $realtime + FABRIC_PERIOD;
    if (commit_case) begin
      items = {transfer(1, REG_COMMIT, 32'h3)};
      ahb.run_sequence(items);
      expect_served(items[0], "COMMIT 60 ns after a line release");
      wait_commit();
      ahb.read_ok(REG_TIME_LO, items[0].rdata);
      ahb.read_expect(REG_TIME_HI, 32'h1, 32'hFFFF_FFFF, "COMMIT 60 ns after a line release steps the time");
    end
    else begin
      items = {transfer(0, list_word(port, 96 + 4 * EXPRESS))};
      ahb.run_sequence(items);
      expect_read(items[0], template_words[port][EXPRESS][0], 32'hFFFF_FFFF, "list read 60 ns after a line release");
    end
    kind = commit_case ? "COMMIT" : "list read";
    note($sformatf("line_rst_n released %0d line edges on, %s address phase ended %0.1f ns after the release", line_edges,
                   kind, ended - released));
  endtask

  // Frames played into the receivers around a line reset
  class PlayedFrame;
    Frame frame;
    Frame head;
    Frame tail;
    bit   after_release;
  endclass

  PlayedFrame played[NUM_PORTS][2][$];
  int         start_count[NUM_PORTS];
  int         reset_whole;
  int         reset_cut;
  int         reset_lost;
  int         reset_after;

  function automatic PlayedFrame new_played(input int port, input bit express, input int length, input bit after_release);
    PlayedFrame item;
    item = new();
    item.frame = random_frame(port, express, length);
    item.after_release = after_release;
    played[port][express].push_back(item);
    return item;
  endfunction

  // Mark every burst unplayed until its receiver driver stamps it
  function automatic void queue_burst(input int port, input Frame burst);
    burst.first_cycle = -1;
    burst.last_cycle = -1;
    inject_burst(port, burst);
  endfunction

  function automatic PlayedFrame play_whole(input int port, input bit express, input int length, input bit after_release);
    PlayedFrame item;
    item = new_played(port, express, length, after_release);
    if (express)
      item.head = wrap_frame(item.frame, SMD_E);
    else begin
      item.head = wrap_frame(item.frame, SMD_S[start_count[port] % 4]);
      start_count[port]++;
    end
    item.tail = item.head;
    queue_burst(port, item.head);
    return item;
  endfunction

  // Play a preemptable frame in two fragments with an express frame between them
  function automatic PlayedFrame play_preempted(input int port, input int length, input int express_length);
    PlayedFrame item;
    int frame_count;
    frame_count = start_count[port] % 4;
    start_count[port]++;
    item = new_played(port, 0, length, 0);
    item.head = wrap_fragment(item.frame, 0, 64, SMD_S[frame_count], -1);
    item.tail = wrap_fragment(item.frame, 64, length, SMD_C[frame_count], FRAG_COUNT[0]);
    queue_burst(port, item.head);
    void'(play_whole(port, 1, express_length, 0));
    queue_burst(port, item.tail);
    return item;
  endfunction

  function automatic bit is_prefix(input Frame cut, input Frame whole);
    int length;
    length = cut.data.size() - 8;
    if (length > whole.data.size())
      return 0;
    for (int i = 0; i < length; i++)
      if (cut.data[i] != whole.data[i])
        return 0;
    return 1;
  endfunction

  // Pair what the stream delivered with what the receivers were given. A frame may arrive whole only when its
  // last byte and the fall of rx_dv were sampled before line_rst_n fell, and may start on the stream only
  // when its first byte was. The one line cycle of slack covers a reset in the same time step as a line edge.
  task automatic check_reset_deliveries(input longint asserted, input longint released, input string where,
                                        output int whole, output int cut, output int lost, output int after);
    whole = 0;
    cut = 0;
    lost = 0;
    after = 0;
    for (int p = 0; p < NUM_PORTS; p++)
      for (int k = 0; k < 2; k++) begin
        int cursor;
        cursor = 0;
        foreach (sink.kept_frames[d]) begin
          Frame received;
          PlayedFrame item;
          int found;
          bit ender;
          received = sink.kept_frames[d];
          if (received.port != p || received.express != k)
            continue;
          ender = received.error;

          // Check the end of a cut frame
          if (ender) begin
            check(received.last_bytes == 0, "frame cut by a line reset ends with rx_bytes 0",
                  $sformatf("%s: port %0d %s frame of %0d bytes ends with rx_error and rx_bytes %0d", where, p,
                            kind_name(k), received.data.size(), received.last_bytes));
            check(received.data.size() > 8, "only an open frame gets an end",
                  $sformatf("%s: port %0d %s frame end with no transaction before it", where, p, kind_name(k)));
          end
          found = -1;
          for (int j = cursor; j < played[p][k].size() && found < 0; j++)
            if (ender ? is_prefix(received, played[p][k][j].frame) : received.data == played[p][k][j].frame.data)
              found = j;
          if (found < 0) begin
            check(0, ender ? "frame cut by a line reset begins a received frame" : "delivered frame is a whole received frame",
                  $sformatf("%s: port %0d %s, %0d bytes with rx_error %b and rx_bytes %0d, taken in fabric cycles %0d to %0d, starting %s, matches no frame not yet delivered",
                            where, p, kind_name(k), received.data.size(), received.error, received.last_bytes,
                            received.first_cycle, received.last_cycle, bytes_text(received.data, 0, 16)));
            continue;
          end

          // Count frames passed over as lost, which only a reset may cause
          for (int j = cursor; j < found; j++) begin
            check(!played[p][k][j].after_release, "no frame lost after a line reset",
                  $sformatf("%s: port %0d %s frame %0d of %0d bytes played after the release never arrived", where, p,
                            kind_name(k), j, played[p][k][j].frame.data.size()));
            lost++;
          end
          cursor = found + 1;
          item = played[p][k][found];
          if (item.after_release) begin
            check(!ender, "frame after a line reset arrives whole",
                  $sformatf("%s: port %0d %s frame of %0d bytes ended with rx_error after %0d bytes", where, p,
                            kind_name(k), item.frame.data.size(), received.data.size() - 8));
            after++;
            continue;
          end
          check(received.last_cycle < released, "no frame received before a line reset delivered after it",
                $sformatf("%s: port %0d %s frame taken in fabric cycles %0d to %0d, line_rst_n released at %0d", where,
                          p, kind_name(k), received.first_cycle, received.last_cycle, released));
          check(item.head.first_cycle >= 0 && item.head.first_cycle < asserted, "nothing of a frame begun in a line reset",
                $sformatf("%s: port %0d %s frame first byte at line cycle %0d, line_rst_n fell in cycle %0d", where, p,
                          kind_name(k), item.head.first_cycle, asserted));
          if (ender)
            cut++;
          else begin
            check(item.tail.last_cycle >= 0 && item.tail.last_cycle + 2 <= asserted,
                  "frame cut by a line reset is not delivered whole",
                  $sformatf("%s: port %0d %s frame of %0d bytes delivered without rx_error, last byte at line cycle %0d, line_rst_n fell in cycle %0d",
                            where, p, kind_name(k), item.frame.data.size(), item.tail.last_cycle, asserted));
            whole++;
          end
        end

        // Count what never arrived
        for (int j = cursor; j < played[p][k].size(); j++) begin
          check(!played[p][k][j].after_release, "no frame lost after a line reset",
                $sformatf("%s: port %0d %s frame %0d of %0d bytes played after the release never arrived", where, p,
                          kind_name(k), j, played[p][k][j].frame.data.size()));
          lost++;
        end
      end
  endtask

  function automatic string edge_name(bit line_edge);
    if (line_edge)
      return "line";
    return "fabric";
  endfunction

  // Assert line_rst_n while all four receivers take frames and the stream drains them, at a line cycle
  // offset from the last byte of one port's frame and a phase of a fabric or line edge. A phase of 0 asserts
  // the reset in the time step of the edge itself, because an asynchronous reset can meet an edge and the
  // block's synchronisers may then see it at different edges.
  task automatic line_reset_receive_case(input int trial, input int boundary, input real phase, input bit line_edge);
    PlayedFrame anchor;
    longint target;
    longint asserted;
    longint released;
    int anchor_port;
    int whole;
    int cut;
    int lost;
    int after;
    string where;

    anchor_port = trial % NUM_PORTS;
    where = $sformatf("trial %0d", trial);
    note($sformatf("%s: line_rst_n %0.1f ns after a %s edge, %0d line cycles from the last byte of a port %0d frame", where,
                   phase, edge_name(line_edge), boundary, anchor_port));
    sink.kept_frames.delete();
    for (int p = 0; p < NUM_PORTS; p++)
      for (int k = 0; k < 2; k++)
        played[p][k].delete();

    // Fill the four receivers, each port a few cycles behind the one before
    for (int p = 0; p < NUM_PORTS; p++) begin
      wait_line(1 + (trial + 3 * p) % 7);
      for (int i = 0; i < 4; i++) begin
        PlayedFrame item;
        if (i == 1 && (trial + p) % 3 == 0)
          item = play_preempted(p, $urandom_range(124, 180), $urandom_range(60, 90));
        else
          item = play_whole(p, (i + p + trial) % 2, $urandom_range(60, 120), 0);
        if (p == anchor_port && i == 2)
          anchor = item;
      end
    end
    if (trial % 2)
      sink.ready_mode = 2;

    // Place the reset against the anchor frame's last byte and the chosen edge
    while (anchor.head.first_cycle < 0)
      @(posedge line_clk);
    target = anchor.head.first_cycle + anchor.head.data.size() - 1 + boundary;
    wait_line_cycle(target);
    if (line_edge)
      @(posedge line_clk);
    else
      @(posedge fabric_clk);
    if (phase > 0.0)
      #(phase);
    expect_disruption();
    line_rst_n = 0;
    asserted = line_cycle;

    // Expect open frames to end and the ports to close
    close_after_line_reset();
    for (int p = 0; p < NUM_PORTS; p++)
      stop_injection(p);
    wait_fabric(30);
    check(sink.open_count() == 0, "open receive frames ended on a line reset",
          $sformatf("%s: %0d frames still open 50 fabric cycles after line_rst_n fell", where, sink.open_count()));
    sink.expect_quiet = 1;
    wait_fabric(RESET_FABRIC_CYCLES - 50);

    // Release only once the wires are idle, so that no frame runs across the release
    for (int p = 0; p < NUM_PORTS; p++)
      while (receiver_busy(p))
        @(posedge line_clk);
    wait_line(4 + trial % 5);
    for (int p = 0; p < NUM_PORTS; p++)
      set_quiet(p, 0);
    release_line_reset();
    released = fabric_cycle;
    resync_after_reset(1);
    wait_fabric(8);
    tx_blocked_required = 0;
    sink.expect_quiet = 0;

    // Play fresh frames of both kinds into every port
    wait_fabric(20);
    for (int p = 0; p < NUM_PORTS; p++) begin
      void'(play_whole(p, p % 2, $urandom_range(60, 120), 1));
      void'(play_whole(p, !(p % 2), $urandom_range(60, 120), 1));
    end
    for (int p = 0; p < NUM_PORTS; p++)
      while (receiver_busy(p))
        @(posedge line_clk);
    wait_fabric(60);

    check_reset_deliveries(asserted, released, where, whole, cut, lost, after);
    reset_whole += whole;
    reset_cut += cut;
    reset_lost += lost;
    reset_after += after;
    for (int p = 0; p < NUM_PORTS; p++)
      expect_stat(p, RX_FRAMES, 2, $sformatf("RX_FRAMES counts only the frames after a line reset (%s)", where));
  endtask

  // Sweep line resets over frame boundaries and clock phases while the receivers are busy
  task automatic line_reset_receive_sweep();
    int boundaries [4];
    real phases [12];
    bit line_edges [12];
    int trial;
    boundaries = '{-6, -1, 2, 7};
    phases = '{0.0, 1.0, 2.5, 4.0, 5.0, 6.5, 8.0, 9.5, 10.0, 0.0, 4.0, 8.0};
    line_edges = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1};
    reset_whole = 0;
    reset_cut = 0;
    reset_lost = 0;
    reset_after = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      loopback[p] = 0;
      start_count[p] = 0;
    end
    sink.keep_frames = 1;
    wait_line(20);
    trial = 0;
    foreach (boundaries[b])
      foreach (phases[i]) begin
        line_reset_receive_case(trial, boundaries[b], phases[i], line_edges[i]);
        trial++;
      end
    sink.keep_frames = 0;
    sink.kept_frames.delete();
    for (int p = 0; p < NUM_PORTS; p++)
      loopback[p] = 1;
    note($sformatf("%0d line resets: %0d frames whole before the reset, %0d cut with rx_error, %0d lost, %0d after the release",
                   trial, reset_whole, reset_cut, reset_lost, reset_after));
    check(reset_cut > 0 && reset_whole > 0 && reset_lost > 0, "line resets cut frames on the stream",
          $sformatf("%0d whole, %0d cut, %0d lost", reset_whole, reset_cut, reset_lost));
  endtask

  task automatic run_resets();
    logic [63:0] out;
    logic [31:0] value;
    bit error;

    note("bring-up with random traffic");
    open_interval = 200;
    bring_up_open(0, 0);
    rx_resync = 1;
    rx_errors_allowed = 1;
    source.enable = 1;
    random_traffic(40);
    wait_fabric($urandom_range(400, 1200));

    for (int offset = 0; offset < 6; offset++) begin
      note($sformatf("line_rst_n alone, %0d fabric cycles after a stream handshake, rx_ready %s", offset,
                     ready_name(offset % 2)));
      line_reset_case(offset, offset % 2);
    end
    for (int offset = 0; offset < 6; offset++) begin
      note($sformatf("fabric_rst_n alone, %0d line cycles after a frame end on port 0", offset));
      fabric_reset_case(offset);
    end

    note("fabric_rst_n released at five phases of the fabric period, a write at the first, second and third edge");
    begin
      real phases [5];
      phases = '{1.0, 3.0, 5.5, 8.0, 9.5};
      foreach (phases[i]) begin
        note($sformatf("fabric_rst_n released %0.1f ns after a fabric edge", phases[i]));
        for (int release_edge = 1; release_edge <= 3; release_edge++)
          fabric_release_case(phases[i], release_edge);
      end
    end

    note("transfers presented while fabric_rst_n is low");
    begin
      transfer_t items[$];
      hold_fabric_reset();
      ahb_idle_required = 0;
      items = {transfer(1, REG_SCRATCH, 32'hBAD0_0007), transfer(0, REG_ID)};
      ahb.run_sequence(items);
      expect_refused(items[0], -1, "write in reset");
      expect_refused(items[1], -1, "read in reset");
      wait_fabric(1);
      ahb_idle_required = 1;
      wait_fabric(4);
      ahb_idle_required = 0;
      @(posedge fabric_clk);
      #(INPUT_SKEW) fabric_rst_n = 1;
      wait_fabric(8);
      tx_blocked_required = 0;
      sink.protocol_checked = 1;
      ahb.read_expect(REG_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH after a write in reset");
    end
    recover(1, "fabric reset release sweep");

    note("trst_n alone in mid-traffic, IDCODE in the first TCK cycle after");
    tap.checking = 1;
    random_traffic(16);
    wait_fabric(200);
    @(negedge tck);
    #3 trst_n = 0;
    repeat (RESET_TCK_CYCLES) @(negedge tck);
    trst_n = 1;
    tap.idle(1);
    tap.shift_dr(64'h0, 32, out);
    check(out[31:0] == JTAG_IDCODE, "IDCODE after trst_n", $sformatf("actual %08x", out[31:0]));
    drain(60000.0, "trst_n alone");

    note("all resets together, then an access on every interface");
    random_traffic(24);
    wait_fabric($urandom_range(200, 600));
    expect_disruption();
    #0.9;
    line_rst_n = 0;
    fabric_rst_n = 0;
    trst_n = 0;
    sink.drop_open();
    sink.protocol_checked = 0;
    wait_fabric(1);
    tx_blocked_required = 1;
    wait_fabric(RESET_FABRIC_CYCLES);
    @(negedge tck);
    trst_n = 1;
    @(posedge fabric_clk);
    #(INPUT_SKEW) fabric_rst_n = 1;
    release_line_reset();
    resync_after_reset(1);
    fork
      begin
        ahb.read(REG_ID, value, error);
        check(error, "ERROR in the first cycle after all resets", $sformatf("ID read OKAY with %08x", value));
      end
      begin
        tap.idle(1);
        tap.shift_dr(64'h0, 32, out);
        check(out[31:0] == JTAG_IDCODE, "IDCODE after all resets", $sformatf("actual %08x", out[31:0]));
      end
      begin
        send(1, EXPRESS, 1);
        wait_fabric(8);
        tx_blocked_required = 0;
      end
    join
    sink.protocol_checked = 1;
    recover(1, "all resets");
    check(tap.tdo_en_errors == 0 && tap.tdo_edge_errors == 0, "TAP output timing around resets",
          $sformatf("%0d tdo_en and %0d tdo edge faults", tap.tdo_en_errors, tap.tdo_edge_errors));

    note("mailbox reads at the third edge after a fabric release and one to three cycles later");
    begin
      real phases [3];
      string names [5];
      logic [31:0] frames [NUM_PORTS];
      logic [31:0] list_status [NUM_PORTS];
      phases = '{1.0, 5.5, 9.5};
      names = '{"list word", "statistic", "TIME_LO", "PORT_STATUS", "LIST_STATUS"};
      for (int p = 0; p < NUM_PORTS; p++) begin
        read_stat(p, TX_FRAMES, frames[p]);
        ahb.read_ok(port_reg(p, LIST_STATUS), list_status[p]);
      end
      foreach (phases[i])
        for (int delay = 0; delay < 4; delay++)
          for (int target = 0; target < 5; target++) begin
            transfer_t item;
            longint first_cycle;
            longint last_cycle;
            logic [15:0] address;
            logic [31:0] expected;
            string name;
            int port;
            port = (i + delay + target) % NUM_PORTS;
            case (target)
              0: begin
                address = list_word(port, 96 + 4 * EXPRESS);
                expected = template_words[port][EXPRESS][0];
              end
              1: begin
                address = stat_reg(port, TX_FRAMES);
                expected = frames[port];
              end
              2: address = REG_TIME_LO;
              3: begin
                address = port_reg(port, PORT_STATUS);
                expected = 32'h0;
              end
              default: begin
                address = port_reg(port, LIST_STATUS);
                expected = list_status[port];
              end
            endcase
            mailbox_release_case(phases[i], 3 + delay, address, item, first_cycle, last_cycle);
            name = (delay == 0) ? "mailbox read at the third edge after a fabric release"
                                : "mailbox read after the third edge after a fabric release";
            if (target == 2)
              check(!item.error && item.shape_ok && real'(item.rdata) >= time_at(first_cycle) - 16.0 &&
                    real'(item.rdata) <= time_at(last_cycle) + 16.0, name,
                    $sformatf("TIME_LO at edge %0d after a release %0.1f ns into the cycle: %0d ns, bench time %0d to %0d ns; %s",
                              3 + delay, phases[i], item.rdata, longint'(time_at(first_cycle)),
                              longint'(time_at(last_cycle)), response_text(item)));
            else
              check(!item.error && item.shape_ok && item.rdata == expected, name,
                    $sformatf("%s of port %0d at edge %0d after a release %0.1f ns into the cycle: expected %08x, read %08x; %s",
                              names[target], port, 3 + delay, phases[i], expected, item.rdata, response_text(item)));
          end
    end

    note("fabric_rst_n asserted in each cycle of a list write");
    for (int offset = 0; offset < 16; offset++)
      list_write_cut_case(offset);

    note("line_rst_n alone, then an access and a COMMIT 60 ns after the release");
    ahb.write_ok(REG_TIME_OFFSET_LO, 32'h0);
    ahb.write_ok(REG_TIME_OFFSET_HI, 32'h1);
    for (int line_edges = 0; line_edges < 5; line_edges++) begin
      line_release_case(line_edges, 0);
      line_release_case(line_edges, 1);
    end
    ahb.write_ok(REG_TIME_OFFSET_HI, 32'h0);

    // The third fabric edge comes less than 60 ns after line_rst_n rises, so the read may still be refused there.
    // A read served there, and the next one in any case, must return the word written before the resets.
    note("both functional resets released together, a list read at the third fabric edge");
    begin
      transfer_t items[$];
      logic [31:0] kept;
      kept = 32'h5EED_0345;
      ahb.write_ok(list_word(3, 45), kept);
      #0.9;
      line_rst_n = 0;
      fabric_rst_n = 0;
      sink.drop_open();
      sink.protocol_checked = 0;
      wait_fabric(1);
      tx_blocked_required = 1;
      ahb_idle_required = 1;
      wait_fabric(RESET_FABRIC_CYCLES);
      ahb_idle_required = 0;
      @(posedge fabric_clk);
      fork
        begin
          #(INPUT_SKEW);
          fabric_rst_n = 1;
          line_rst_n = 1;
          time_base_cycle = line_cycle + 3;
          time_base_ns = 0.0;
          time_rate_ns = 8.0;
          wait_fabric(8);
          tx_blocked_required = 0;
        end
        begin
          repeat (2) @(posedge fabric_clk);
          items = {transfer(0, list_word(3, 45))};
          ahb.run_sequence(items);
        end
      join
      resync_after_reset(1);
      note($sformatf("list read at the third edge after both releases: %s", response_text(items[0])));
      check(items[0].shape_ok && (items[0].error || items[0].rdata == kept), "list word kept through both resets",
            $sformatf("expected %08x, read %08x; %s", kept, items[0].rdata, response_text(items[0])));
      expect_list_bound(items[0], "list read after both resets within 64 line cycles");
      ahb.read_expect(list_word(3, 45), kept, 32'hFFFF_FFFF, "list word kept through both resets");
      sink.protocol_checked = 1;
    end
    recover(1, "mailbox reset cases");

    note("line_rst_n alone while every receiver takes frames and the stream drains them");
    line_reset_receive_sweep();
    recover(0, "line resets under receive traffic");
    finish_run();
  endtask

  // Sleep and wake
  task automatic sleep(input string what, output real taken_ns);
    real start;
    real bound;
    int enders;
    start = $realtime;
    enders = sink.enders;
    rx_errors_allowed = 1;
    pm_sleep_req = 1;
    wait_fabric(6);
    tx_blocked_required = 1;
    bound = 1538.0 * LINE_PERIOD + 300.0 * FABRIC_PERIOD + 10.0 * FABRIC_PERIOD;
    while (pm_sleep_ack !== 1'b1 && $realtime - start < bound + 2000.0)
      @(posedge fabric_clk);
    taken_ns = $realtime - start;
    check(pm_sleep_ack === 1'b1 && taken_ns <= bound, $sformatf("%s: drain bound", what),
          $sformatf("pm_sleep_ack after %0d ns, bound %0d ns", longint'(taken_ns), longint'(bound)));
    check(sink.open_count() == 0, $sformatf("%s: open frames ended before the ack", what),
          $sformatf("%0d receive frames still open", sink.open_count()));
    for (int p = 0; p < NUM_PORTS; p++)
      set_quiet(p, 1);
    sink.expect_quiet = 1;

    // Forget what the sleep dropped: queued transmit frames and frames that the receivers refused
    for (int p = 0; p < NUM_PORTS; p++) begin
      wire_frames[p][0].delete();
      wire_frames[p][1].delete();
    end
    for (int q = 0; q < NUM_QUEUES; q++) begin
      expected_tx[q].delete();
      sequence_next[q] = 0;
    end
    rx_frames.delete();
  endtask

  // The clamps open 16 fabric cycles before pm_sleep_ack falls, and a port whose verification restarts may send
  // its verify mPacket from then on. The GMII outputs are therefore watched here until pm_sleep_ack falls, and
  // must stay low until 18 fabric cycles before it.
  task automatic wake(input string what);
    int count;
    int first_output;
    pm_sleep_req = 0;
    asleep_required = 1;
    tx_blocked_required = 0;
    for (int p = 0; p < NUM_PORTS; p++)
      set_quiet(p, 0);
    count = 0;
    first_output = -1;
    while (pm_sleep_ack !== 1'b0 && count < 200) begin
      @(posedge fabric_clk);
      count++;
      if (first_output < 0 && (gmii_tx_en[0] === 1'b1 || gmii_tx_en[1] === 1'b1 || gmii_tx_en[2] === 1'b1 ||
                               gmii_tx_en[3] === 1'b1))
        first_output = count;
    end
    check(pm_sleep_ack === 1'b0, $sformatf("%s: wake", what), $sformatf("pm_sleep_ack still %b after %0d fabric cycles", pm_sleep_ack, count));
    check(first_output < 0 || first_output >= count - 18, $sformatf("%s: GMII quiet until the clamps open", what),
          $sformatf("gmii tx_en high %0d fabric cycles before pm_sleep_ack fell", count - first_output));
    asleep_required = 0;
    for (int p = 0; p < NUM_PORTS; p++)
      restart_decoder(p);
    sink.expect_quiet = 0;
    rx_errors_allowed = 0;
  endtask

  // Sleep with the request at a fixed phase of line_clk, so that an idle datapath always drains in the same number
  // of cycles. A statistics read can be placed with its address phase ending a given number of fabric edges after
  // the request.
  task automatic aligned_sleep(input string what, input int read_edge, output int ack_edges, output transfer_t item);
    transfer_t items[$];
    real taken;
    do
      @(posedge fabric_clk);
    while (fabric_cycle % 4 != 0);
    item = transfer(0, stat_reg(0, TX_FRAMES));
    fork
      begin
        #(INPUT_SKEW);
        sleep(what, taken);
      end
      begin
        ack_edges = 0;
        while (pm_sleep_ack !== 1'b1 && ack_edges < 4000) begin
          @(posedge fabric_clk);
          ack_edges++;
        end
      end
      if (read_edge > 0) begin
        repeat (read_edge - 1) @(posedge fabric_clk);
        items = {item};
        ahb.run_sequence(items);
        item = items[0];
      end
    join
  endtask

  // Read PORT_STATUS of a port without pause, noting the pins at each completion
  bit          status_reading;
  logic [31:0] status_values[$];
  bit          status_errors[$];
  int          status_phases[$];

  task automatic read_status_continuously(input int port);
    bit slept;
    slept = 0;
    while (status_reading) begin
      transfer_t items[$];
      items = {transfer(0, port_reg(port, PORT_STATUS))};
      ahb.run_sequence(items);
      status_values.push_back(items[0].rdata);
      status_errors.push_back(items[0].error);
      if (pm_sleep_ack === 1'b1)
        slept = 1;
      if (pm_sleep_req && pm_sleep_ack !== 1'b1)
        status_phases.push_back(1);
      else if (pm_sleep_req)
        status_phases.push_back(2);
      else if (pm_sleep_ack === 1'b1)
        status_phases.push_back(3);
      else
        status_phases.push_back(slept ? 4 : 0);
      wait_fabric($urandom_range(0, 2));
    end
  endtask

  task automatic run_power();
    logic [31:0] template_before;
    logic [31:0] time_before;
    logic [31:0] value;
    real taken;
    Frame long_frame;
    Frame frame;
    longint fragment_seen;

    note("bring-up, traffic on ports 0 to 2, a long frame arriving on port 3");
    bring_up_open(1, 0);
    loopback[3] = 0;
    ahb.write_ok(REG_SCRATCH, 32'hC0FF_EE01);
    ahb.read_ok(list_word(2, 96 + 5), template_before);
    source.enable = 1;
    for (int i = 0; i < 30; i++)
      send($urandom_range(0, 2), $urandom_range(0, NUM_CLASSES - 1), $urandom_range(1, 30));
    long_frame = random_frame(3, 1, 1000);
    inject_burst(3, wrap_frame(long_frame, SMD_E));
    wait_line(400);

    note("sleep in mid-traffic");
    check(sink.open_frame[3][1] != null, "port 3 frame in reception at the request", "its first bytes were not delivered");
    value = sink.error_ends;
    sleep("sleep in mid-traffic", taken);
    check(sink.error_ends > value, "frame in reception ended with rx_error", "no frame ended with rx_last and rx_error");

    note("asleep: ports clamped, registers answer, statistics refused");
    ahb.read_expect(REG_STATUS, 32'h2, 32'h3, "STATUS asleep");
    ahb.expect_error(0, stat_reg(0, TX_FRAMES), 0, 3'd2, "statistics read while asleep is an error");
    check(ahb.last_waits <= 2, "statistics error at once", $sformatf("%0d wait states", ahb.last_waits));
    ahb.read_expect(REG_SCRATCH, 32'hC0FF_EE01, 32'hFFFF_FFFF, "SCRATCH while asleep");
    ahb.read_expect(list_word(2, 96 + 5), template_before, 32'hFFFF_FFFF, "template while asleep");
    ahb.read_ok(REG_TIME_LO, time_before);
    pm_power_good = 0;
    wait_fabric(200);
    ahb.read_ok(REG_TIME_LO, value);
    check(value - time_before >= 1500, "time runs while asleep", $sformatf("TIME_LO %0d then %0d", time_before, value));
    pm_power_good = 1;
    wait_fabric(20);

    note("wake: state kept, statistics cleared, traffic passes");
    wake("wake");
    loopback[3] = 1;
    ahb.read_expect(REG_STATUS, 32'h1, 32'h3, "STATUS awake");
    ahb.read_expect(REG_SCRATCH, 32'hC0FF_EE01, 32'hFFFF_FFFF, "SCRATCH kept");
    ahb.read_expect(port_reg(2, PORT_CONTROL), port_control_value[2], 32'hFFFF_FFFF, "PORT_CONTROL kept");
    ahb.read_expect(list_word(2, 96 + 5), template_before, 32'hFFFF_FFFF, "template kept");
    ahb.read_expect(port_reg(2, LIST_STATUS), 32'h4, 32'h4, "list still running");
    ahb.read_ok(REG_TIME_LO, value);
    check(value > time_before, "time kept", $sformatf("TIME_LO %0d after %0d", value, time_before));
    for (int p = 0; p < NUM_PORTS; p++) begin
      expect_stat(p, TX_FRAMES, 0, "TX_FRAMES cleared by wake");
      expect_stat(p, RX_FRAMES, 0, "RX_FRAMES cleared by wake");
    end
    for (int p = 0; p < NUM_PORTS; p++)
      for (int c = 0; c < NUM_CLASSES; c++)
        send(p, c, 3);
    drain(40000.0, "traffic after wake");

    note("sleep during a preemption: remainder abandoned within the drain bound (R8)");
    port_control_value[0] = control(1, 3, 0);
    ahb.write_ok(port_reg(0, PORT_CONTROL), port_control_value[0]);
    commit();
    port_frag_size[0] = 3;
    clear_bursts(0);
    keep_bursts(0, 1);
    send(0, 0, 125);
    for (int i = 0; i < 20000 && burst_count(0) == 0 && gmii_tx_en[0] !== 1'b1; i++)
      @(posedge line_clk);
    wait_line(100);
    send(0, EXPRESS, 3);
    fragment_seen = -1;
    for (int i = 0; i < 4000 && fragment_seen < 0; i++) begin
      @(negedge line_clk);
      if (burst_count(0) > 0 && gmii_tx_en[0] === 1'b1 && gmii_txd[0] == SMD_E) begin
        frame = burst_at(0, 0);
        if (frame.data.size() < 400)
          fragment_seen = line_cycle;
      end
    end
    check(fragment_seen >= 0, "preemption before the sleep", "no express frame started after a start fragment");
    sleep("sleep during a preemption", taken);
    for (int i = 0; i < burst_count(0); i++)
      check(burst_at(0, i).data[6] == 8'h55, "remainder abandoned", $sformatf("burst %0d is a continuation", i));
    wait_fabric(100);
    wake("wake after the preemption");
    send(0, 0, 4);
    send(0, EXPRESS, 4);
    drain(40000.0, "traffic after the second wake");
    keep_bursts(0, 0);

    note("statistics reads ending at each cycle around the clock stop: own counter with OKAY, or ERROR");
    begin
      int ack_edges;
      int first_error;
      int last_okay;
      transfer_t item;
      logic [31:0] value;
      aligned_sleep("sleep without a read", 0, ack_edges, item);
      note($sformatf("pm_sleep_ack seen %0d fabric edges after the aligned request", ack_edges));

      // The clocks stop six cycles before pm_sleep_ack rises. Each trial gives port 0 one frame, so TX_FRAMES
      // reads 1, and leaves TX_DROPPED (0) as the last statistic read before the one that is placed.
      first_error = 99;
      last_okay = -99;
      for (int offset = -3; offset <= 2; offset++) begin
        int trial_edges;
        wake("wake between the clock stop reads");
        send_frame(0, EXPRESS, 2);
        drain(20000.0, "frame before a clock stop read");
        read_stat(0, TX_DROPPED, value);
        aligned_sleep("sleep with a statistics read", ack_edges - 7 + offset, trial_edges, item);
        note($sformatf("read ending %0d edges after the request: %s, data %08x, pm_sleep_ack after %0d edges",
                       ack_edges - 7 + offset, response_text(item), item.rdata, trial_edges));
        if (item.error) begin
          expect_refused(item, 1, "statistics read at the clock stop");
          if (offset < first_error)
            first_error = offset;
        end
        else begin
          expect_read(item, 32'h1, 32'hFFFF_FFFF, "statistics read at the clock stop returns its own counter");
          last_okay = offset;
        end
      end
      check(last_okay > -99 && first_error < 99 && last_okay < first_error, "reads served before the clock stop, refused after",
            $sformatf("last OKAY at offset %0d, first ERROR at offset %0d", last_okay, first_error));
      wake("wake after the clock stop reads");
    end

    note("verification failed on ports 2 and 3, time at 16,384 ns per line cycle");
    begin
      word_queue_t entries;
      logic [31:0] value;
      int verify_before;
      real taken;

      // One long entry keeps every gate open at the fast rate
      entries.push_back(entry(ALL_GATES, 16000000));
      for (int p = 0; p < NUM_PORTS; p++)
        program_list(p, entries, 0);
      for (int p = 0; p < NUM_PORTS; p++)
        wait_list_running(p);
      ahb.write_ok(REG_TIME_INCR_NS, 32'd16384);
      commit();
      time_base_ns = time_at(line_cycle);
      time_base_cycle = line_cycle;
      time_rate_ns = 16384.0;
      for (int p = 2; p < NUM_PORTS; p++) begin
        loopback[p] = 0;
        port_control_value[p] = control(1, 0, 1);
        ahb.write_ok(port_reg(p, PORT_CONTROL), port_control_value[p]);
        port_preempt[p] = 0;
      end
      commit();
      for (int i = 0; i < 40; i++) begin
        ahb.read_ok(port_reg(3, PORT_STATUS), value);
        if (value == 32'h3)
          break;
        wait_line(200);
      end
      ahb.write_ok(REG_TIME_INCR_NS, 32'd8);
      commit();
      time_base_ns = time_at(line_cycle);
      time_base_cycle = line_cycle;
      time_rate_ns = 8.0;
      for (int p = 2; p < NUM_PORTS; p++)
        ahb.read_expect(port_reg(p, PORT_STATUS), 32'h3, 32'hFFFF_FFFF, "PORT_STATUS verify failed before the sleep");

      note("PORT_STATUS of port 2 read without pause through sleep and wake");
      verify_before = verify_sent[2];
      status_values.delete();
      status_errors.delete();
      status_phases.delete();
      status_reading = 1;
      fork
        read_status_continuously(2);
      join_none
      wait_fabric(40);
      sleep("sleep with PORT_STATUS reads", taken);
      wait_fabric(60);
      wake("wake with PORT_STATUS reads");
      for (int i = 0; i < 200 && (status_values.size() == 0 || status_values[$] != 32'h1); i++)
        wait_fabric(10);
      wait_fabric(40);
      status_reading = 0;
      wait_fabric(40);

      begin
        int counts [5];
        bit stopped;
        bit running;
        counts = '{0, 0, 0, 0, 0};
        stopped = 0;
        running = 0;
        foreach (status_values[i]) begin
          int phase;
          logic [31:0] read_value;
          bit good;
          phase = status_phases[i];
          read_value = status_values[i];
          counts[phase]++;
          case (phase)
            0: good = (read_value == 32'h3);
            1: good = (read_value == 32'h3 && !stopped) || read_value == 32'h0;
            2, 3: good = (read_value == 32'h0);
            default: good = (read_value == 32'h0 && !running) || read_value == 32'h1;
          endcase
          if (read_value == 32'h0)
            stopped = 1;
          if (read_value == 32'h1)
            running = 1;
          check(good && !status_errors[i], "PORT_STATUS through sleep and wake",
                $sformatf("read %0d of %0d in phase %0d returned %08x%s", i, status_values.size(), phase, read_value,
                          status_errors[i] ? " with ERROR" : ""));
        end
        note($sformatf("PORT_STATUS reads: %0d awake, %0d draining, %0d asleep, %0d waking, %0d after the wake",
                       counts[0], counts[1], counts[2], counts[3], counts[4]));
        check(counts[0] > 0 && counts[1] > 0 && counts[2] > 0 && counts[3] > 0 && counts[4] > 0,
              "PORT_STATUS read in every phase of sleep and wake",
              $sformatf("%0d %0d %0d %0d %0d reads", counts[0], counts[1], counts[2], counts[3], counts[4]));
        check(running, "verification running again after wake", "PORT_STATUS never read 1 after the wake");
      end
      for (int i = 0; i < 3000 && verify_sent[2] == verify_before; i++)
        @(posedge line_clk);
      check(verify_sent[2] > verify_before, "verify mPacket after wake", "port 2 sent no verify mPacket after the wake");

      for (int p = 2; p < NUM_PORTS; p++) begin
        port_control_value[p] = control(1, 0, 0);
        ahb.write_ok(port_reg(p, PORT_CONTROL), port_control_value[p]);
        port_preempt[p] = 1;
        loopback[p] = 1;
        restart_decoder(p);
      end
      commit();
      send(2, 0, 4);
      drain(20000.0, "after verification");
    end
    finish_run();
  endtask

  // Directed cases of the design review
  task automatic run_review();
    word_queue_t entries;
    logic [31:0] value;
    real base;
    longint accepted_at;
    longint start;
    longint opening;
    longint latency_first;
    longint latency_last;
    int refused;
    int transactions;
    int frames_before;
    int breaks;
    int waits;
    int errors_before;
    logic [31:0] crc_errors;
    logic [31:0] sequence_errors;
    Frame frame;
    logic [31:0] dropped_before[NUM_PORTS];
    int frames_before_port[NUM_PORTS];
    int holds_before;

    note("bring-up, preemption on, port 2 class 0 region of 170 words");
    bring_up_open(1, 0);
    narrow_regions(2, 170);
    write_settings(2);
    commit();
    source.enable = 1;
    for (int p = 0; p < NUM_PORTS; p++)
      keep_bursts(p, 1);

    note("R4: a three-transaction express message leaves within the idle time");
    clear_bursts(0);
    send(0, EXPRESS, 3);
    while (pending[queue_of(0, EXPRESS)].size() > 0)
      @(posedge fabric_clk);
    accepted_at = line_cycle;
    wait_line(400);
    frame = burst_at(0, 0);
    check(frame != null && (frame.first_cycle - accepted_at) * LINE_PERIOD <= idle_close_value[0] * FABRIC_PERIOD + 600.0,
          "short message leaves", $sformatf("frame start %0d line cycles after the last transfer",
                                            frame == null ? -1 : frame.first_cycle - accepted_at));

    note("R2: express frames of 41, 42 and 125 transactions");
    send_frame(0, EXPRESS, 41);
    send_frame(0, EXPRESS, 42);
    send_frame(0, EXPRESS, 125);
    drain(60000.0, "R2 sizes");
    for (int n = 41; n <= 42; n++)
      check(express_sizes_seen[n], "R2 sizes", $sformatf("no express frame of %0d transactions", n));
    check(express_sizes_seen[125], "R2 sizes", "no express frame of 125 transactions");

    note("R2: rx_ready low past the region fills, frame truncated with rx_error and counted");
    loopback[1] = 0;
    sink.ready_mode = 1;
    rx_errors_allowed = 1;
    frame = random_frame(1, 1, 1514);
    wire_frames[1][1].push_back(frame);
    inject_burst(1, wrap_frame(frame, SMD_E));
    wait_line(1700);
    sink.ready_mode = 0;
    wait_fabric(400);
    check(rx_error_frames == 1, "truncated frame carries rx_error", $sformatf("%0d frames with rx_error", rx_error_frames));
    expect_stat(1, RX_DROPPED, 1, "RX_DROPPED");
    rx_errors_allowed = 0;
    frame = random_frame(1, 1, 300);
    wire_frames[1][1].push_back(frame);
    inject_burst(1, wrap_frame(frame, SMD_E));
    wait_line(600);
    check(wire_waiting() == 0, "frame after a truncation", $sformatf("%0d frames not received", wire_waiting()));

    note("receive errors: FCS, rx_er, length, mCRC, fragment count and frame count");
    read_stat(1, RX_CRC_ERRORS, crc_errors);
    read_stat(1, RX_SEQUENCE_ERRORS, sequence_errors);
    read_stat(1, RX_FRAMES, value);
    frames_before = int'(value);
    errors_before = rx_error_frames;
    rx_errors_allowed = 1;
    begin
      Frame bad;
      Frame burst;

      // Wrong FCS, rx_er on one byte, too short, too long
      bad = random_frame(1, 1, 100);
      burst = wrap_frame(bad, SMD_E);
      burst.data[burst.data.size() - 1] ^= 8'h01;
      inject_failing(1, bad, burst);
      bad = random_frame(1, 1, 100);
      burst = wrap_frame(bad, SMD_E);
      burst.error_byte = 50;
      inject_failing(1, bad, burst);
      bad = random_frame(1, 1, 40);
      inject_failing(1, bad, wrap_frame(bad, SMD_E));
      bad = random_frame(1, 1, 1600);
      inject_failing(1, bad, wrap_frame(bad, SMD_E));

      // Start fragment whose mCRC is wrong, with no continuation
      bad = random_frame(1, 0, 200);
      burst = wrap_fragment(bad, 0, 100, SMD_S[0], -1);
      burst.data[burst.data.size() - 2] ^= 8'h80;
      inject_failing(1, bad, burst);
      wait_line(600);

      // Continuation with the wrong fragment count, then one with the wrong frame count
      bad = random_frame(1, 0, 200);
      inject_burst(1, wrap_fragment(bad, 0, 100, SMD_S[1], -1));
      inject_failing(1, bad, wrap_fragment(bad, 100, 200, SMD_C[1], FRAG_COUNT[1]));
      bad = random_frame(1, 0, 200);
      inject_burst(1, wrap_fragment(bad, 0, 100, SMD_S[2], -1));
      inject_failing(1, bad, wrap_fragment(bad, 100, 200, SMD_C[3], FRAG_COUNT[0]));
    end
    wait_line(3000);
    check(rx_error_frames - errors_before == 7, "every failing frame ends with rx_error",
          $sformatf("%0d of 7 frames ended with rx_error", rx_error_frames - errors_before));
    check(wire_waiting() == 0, "failing frames delivered", $sformatf("%0d frames not received", wire_waiting()));
    expect_stat(1, RX_CRC_ERRORS, crc_errors + 5, "RX_CRC_ERRORS");
    expect_stat(1, RX_SEQUENCE_ERRORS, sequence_errors + 2, "RX_SEQUENCE_ERRORS");
    expect_stat(1, RX_FRAMES, frames_before, "RX_FRAMES without the failing frames");

    note("receive errors: a new SMD-S ends the open frame in error, and the new frame arrives intact");
    errors_before = rx_error_frames;
    begin
      Frame cut;
      Frame whole;
      cut = random_frame(1, 0, 200);
      inject_failing(1, cut, wrap_fragment(cut, 0, 100, SMD_S[3], -1));
      whole = random_frame(1, 0, 150);
      wire_frames[1][0].push_back(whole);
      inject_burst(1, wrap_frame(whole, SMD_S[0]));
    end
    wait_line(800);
    rx_errors_allowed = 0;
    check(rx_error_frames - errors_before == 1, "open frame ended by SMD-S",
          $sformatf("%0d frames ended with rx_error, 1 expected", rx_error_frames - errors_before));
    check(wire_waiting() == 0, "frame after the cut frame", $sformatf("%0d frames not received", wire_waiting()));
    expect_stat(1, RX_FRAMES, frames_before + 1, "RX_FRAMES after the cut frame");

    note("receive runts: preamble alone, SMD-C without its count, and a verify mPacket with rx_er go unanswered");
    begin
      Frame runt;
      Frame bad_verify;
      Frame whole;
      logic [31:0] verify_before;
      int respond_before;
      read_stat(1, RX_VERIFY, verify_before);
      respond_before = respond_sent[1];
      errors_before = rx_error_frames;
      runt = new();
      repeat (7) runt.data.push_back(8'h55);
      inject_burst(1, runt);
      runt = new();
      repeat (6) runt.data.push_back(8'h55);
      runt.data.push_back(SMD_C[0]);
      inject_burst(1, runt);
      $readmemh("tb/vectors/verify.hex", verify_words);
      bad_verify = verify_burst(0);
      bad_verify.error_byte = 20;
      inject_burst(1, bad_verify);
      whole = random_frame(1, 1, 80);
      wire_frames[1][1].push_back(whole);
      inject_burst(1, wrap_frame(whole, SMD_E));
      wait_line(800);
      check(rx_error_frames == errors_before, "runts deliver nothing",
            $sformatf("%0d frames ended with rx_error", rx_error_frames - errors_before));
      check(wire_waiting() == 0, "frame after the runts", $sformatf("%0d frames not received", wire_waiting()));
      check(respond_sent[1] == respond_before, "no respond to a verify mPacket with rx_er",
            $sformatf("%0d respond mPackets sent", respond_sent[1] - respond_before));
      expect_stat(1, RX_VERIFY, verify_before, "RX_VERIFY without the errored verify mPacket");
      expect_stat(1, RX_FRAMES, frames_before + 2, "RX_FRAMES after the runts");
    end
    loopback[1] = 1;

    note("R4: frame limit of a small region closes the frames");

    // Hold off the idle close, which would otherwise end a frame while the source waits for credit
    narrow_regions(1, 40);
    idle_close_value[1] = 3000;
    write_settings(1);
    commit();
    frames_before = frames_seen[1][0];
    send(1, 0, 30);
    drain(60000.0, "small region");
    check(frames_seen[1][0] - frames_before == 4, "frame limit of a 40-word region",
          $sformatf("30 transactions in %0d frames, 4 of at most %0d expected", frames_seen[1][0] - frames_before, frame_limit(1, 0)));
    idle_close_value[1] = 64;
    write_settings(1);
    commit();

    note("R3: a source that breaks the credit rule is refused and counted");
    entries = {};
    entries.push_back(entry(8'h00, 5000));
    entries.push_back(entry(8'h01, 3000));
    base = now_ns() + LIST_LEAD_NS;
    program_list(2, entries, longint'(base));
    wait_time_ns(base + LIST_SETTLE_NS);
    source.ignore_credit[queue_of(2, 0)] = 1;
    breaks = source.rule_breaks[queue_of(2, 0)];
    waits = source.rule_waits[queue_of(2, 0)];
    send(2, 0, 120);
    refused = 0;
    while (pending[queue_of(2, 0)].size() > 0 && now_ns() < base + 8.0 * 9000) begin
      @(posedge fabric_clk);
      if (tx_valid && !tx_ready && tx_port == 2)
        refused++;
    end
    source.ignore_credit[queue_of(2, 0)] = 0;
    check(refused > 0, "rule breaker sees tx_ready low", "tx_ready never fell");
    drain(60000.0, "credit rule");
    read_stat(2, TX_REFUSED, value);
    breaks = source.rule_breaks[queue_of(2, 0)] - breaks;
    waits = source.rule_waits[queue_of(2, 0)] - waits;
    note($sformatf("%0d of 120 transactions presented without credit, %0d of them refused at once, TX_REFUSED %0d",
                   breaks, waits, value));
    check(value == 32'(waits), "TX_REFUSED", $sformatf("%0d counted, %0d rule-breaking transactions refused at once",
                                                   value, waits));
    program_list(2, always_open(), 0);
    wait_list_running(2);

    note("R5: traffic queued behind a closed gate forms full frames");

    // Give class 0 room for all 80 transactions. In a smaller region the source waits for credit, and the idle
    // close ends frames short.
    wide_regions(3);
    write_settings(3);
    commit();
    entries = {};
    entries.push_back(entry(8'h00, 1000));
    entries.push_back(entry(8'h01, 1000));
    base = now_ns() + LIST_LEAD_NS;
    program_list(3, entries, longint'(base));
    wait_time_ns(base + LIST_SETTLE_NS);
    frames_seen[3][0] = 0;
    send(3, 0, 80);
    drain(40000.0, "closed gate");

    // Count the frames that the size limit and the longest window less the margin allow
    transactions = frame_limit(3, 0);
    while (line_cycles(transactions) > 1000 - 32)
      transactions--;
    check(frames_seen[3][0] == (80 + transactions - 1) / transactions, "full frames from a closed gate",
          $sformatf("80 transactions in %0d frames, at most %0d each", frames_seen[3][0], transactions));

    note("R5: the express class has no window, so it discards and counts");
    read_stat(3, TX_NO_WINDOW, value);
    transactions = int'(value);
    frames_before = frames_seen[3][EXPRESS];
    send(3, EXPRESS, 10);
    while (pending[queue_of(3, EXPRESS)].size() > 0)
      @(posedge fabric_clk);
    wait_fabric(200);
    expected_tx[queue_of(3, EXPRESS)].delete();
    expect_stat(3, TX_NO_WINDOW, transactions + 10, "TX_NO_WINDOW");
    check(frames_seen[3][EXPRESS] == frames_before, "no frame of a class with no window",
          $sformatf("%0d frames", frames_seen[3][EXPRESS] - frames_before));

    note("R5: a list switch that leaves the queued frame one cycle too long drops it");

    // Give port 1 its full region back, so that its frames can outgrow the new window
    default_settings(1);
    port_control_value[1] = control(1, 0, 0);
    write_settings(1);
    commit();
    entries = {};
    entries.push_back(entry(8'h01, 1000));
    entries.push_back(entry(8'h00, 4000));
    base = now_ns() + LIST_LEAD_NS;
    program_list(1, entries, longint'(base));
    program_list(3, entries, longint'(base));
    wait_time_ns(base + 8.0 * 1000 + 200.0);
    send(1, 0, 12);
    send(3, 0, 12);
    wait_fabric(200);

    // A 12-transaction frame takes 170 line cycles, against a longest window of 169
    entries = {};
    entries.push_back(entry(8'h01, 169));
    entries.push_back(entry(8'h00, 1000));
    program_list(1, entries, longint'(base) + 8 * 5000);
    program_list(3, entries, longint'(base) + 8 * 5000);
    wait_time_ns(base + 8.0 * 5000 + 4000.0);
    for (int p = 1; p < NUM_PORTS; p += 2) begin
      expect_stat(p, TX_DROPPED, 1, "TX_DROPPED");
      for (int i = 0; i < 12; i++)
        void'(expected_tx[queue_of(p, 0)].pop_front());
      send(p, 0, 4);
    end
    drain(40000.0, "list switch");

    note("R6: a gate open across entries keeps maximum frames back to back");
    wide_regions(0);
    write_settings(0);
    commit();
    transactions = frame_limit(0, 0);
    entries = {};
    entries.push_back(entry(8'h01, 2000));
    entries.push_back(entry(8'h01 | 8'(1 << EXPRESS), 1000));
    base = now_ns() + LIST_LEAD_NS;
    program_list(0, entries, longint'(base));
    wait_time_ns(base + LIST_SETTLE_NS);
    clear_bursts(0);
    send(0, 0, 3 * transactions);
    drain(100000.0, "R6");
    for (int i = 1; i < 3 && i < burst_count(0); i++)
      check(burst_at(0, i).first_cycle - burst_at(0, i - 1).first_cycle == line_cycles(transactions) + 12,
            "back-to-back frames across entries",
            $sformatf("frames %0d and %0d of %0d transactions start %0d cycles apart", i - 1, i, transactions,
                      burst_at(0, i).first_cycle - burst_at(0, i - 1).first_cycle));

    note("case 4: a window that saturates lets a maximum express frame preempt");

    // Switch at a base time ahead. A past base time would switch at the end of the running cycle, which the
    // bench's gate model does not follow.
    base = now_ns() + LIST_LEAD_NS;
    program_list(0, always_open(), longint'(base));
    wait_time_ns(base);
    wait_list_running(0);
    transactions = holds_seen[0];
    clear_bursts(0);
    send(0, 0, MAX_FRAME_TRANSACTIONS);
    for (int i = 0; i < 20000 && gmii_tx_en[0] !== 1'b1; i++)
      @(posedge line_clk);
    wait_line(200);
    send(0, EXPRESS, MAX_FRAME_TRANSACTIONS);
    drain(60000.0, "saturated window");
    check(holds_seen[0] > transactions, "maximum express frame preempts", "the preemptable frame was not split");

    note("R8 and case 3: remainders and frames sized to the windows");
    default_settings(1);
    port_control_value[1] = control(1, 0, 0);
    reserve_value[1] = 100;
    write_settings(1);
    commit();
    reserve_value[3] = 200;
    write_settings(3);
    commit();
    entries = {};
    entries.push_back(entry(8'h01 | 8'(1 << EXPRESS), 700));
    entries.push_back(entry(8'(1 << EXPRESS), 1000));
    base = now_ns() + LIST_LEAD_NS;
    program_list(1, entries, longint'(base));
    schedule_from_cycle[1] = cycle_at(base);
    schedule_checked[1] = 1;
    entries = {};
    entries.push_back(entry(8'h01 | 8'(1 << EXPRESS), 600));
    entries.push_back(entry(8'h00, 600));
    program_list(3, entries, longint'(base));
    schedule_from_cycle[3] = cycle_at(base);
    schedule_checked[3] = 1;
    wait_time_ns(base + LIST_SETTLE_NS);
    send(1, 0, 120);
    send(3, 0, 60);
    send(3, EXPRESS, 60);
    for (int i = 0; i < 8; i++) begin
      send(1, EXPRESS, 10);
      wait_fabric(300);
    end
    drain(150000.0, "R8");
    check(frames_seen[3][0] >= 3, "preemptable frames sized to window less reserve",
          $sformatf("port 3 class 0: %0d frames for 60 transactions, at most 28 each", frames_seen[3][0]));
    check(frames_seen[3][EXPRESS] >= 2, "express frames sized to window less split allowance",
          $sformatf("port 3 express: %0d frames for 60 transactions, at most 38 each", frames_seen[3][EXPRESS]));
    schedule_checked[1] = 0;
    schedule_checked[3] = 0;

    note("R15: same-cycle starts on both ports of a list macro, with a mailbox write pending");
    base = now_ns() + LIST_LEAD_NS;
    for (int p = 0; p < 2; p++) begin
      entries = {};
      entries.push_back(entry(8'h00, 400));
      entries.push_back(entry(8'h01, 2000));
      program_list(p, entries, longint'(base));
      schedule_from_cycle[p] = cycle_at(base);
      schedule_checked[p] = 1;
      clear_bursts(p);
    end
    wait_time_ns(base + LIST_SETTLE_NS);
    send(0, 0, 5);
    send(1, 0, 5);
    opening = cycle_at(base + 8.0 * 400);
    wait_line_cycle(opening - 6);
    ahb.write_ok(list_word(0, 96 + 4 * EXPRESS + 3), template_words[0][EXPRESS][3]);
    wait_line_cycle(opening + 200);
    for (int p = 0; p < 2; p++) begin
      frame = burst_at(p, 0);
      check(frame != null && frame.first_cycle - opening >= 0 && frame.first_cycle - opening <= GATE_LATENCY_MAX,
            "same-cycle start", $sformatf("port %0d start %0d cycles after the opening", p, frame == null ? -1 : frame.first_cycle - opening));
    end
    drain(40000.0, "R15");

    note("R16: gate edges on network time with a +100 ppm increment");
    ahb.write_ok(REG_TIME_INCR_FRAC, 32'd3435974);
    commit();
    time_base_ns = time_at(line_cycle);
    time_base_cycle = line_cycle;
    time_rate_ns = 8.0 + 3435974.0 / 4294967296.0;
    entries = {};
    entries.push_back(entry(8'h00, 100000));
    entries.push_back(entry(8'h01, 1000));
    program_list(2, entries, 0);
    wait_list_running(2);
    send_frame(2, 0, 2);
    entries = {};
    entries.push_back(entry(8'h01, 1000));
    entries.push_back(entry(8'h00, 19000));
    base = now_ns() + LIST_LEAD_NS;
    program_list(2, entries, longint'(base));
    clear_bursts(2);
    opening = cycle_at(base);
    wait_line_cycle(opening + 100);
    frame = burst_at(2, 0);
    latency_first = (frame == null) ? 999 : frame.first_cycle - opening;
    wait_line(1200);
    send_frame(2, 0, 2);
    opening = cycle_at(base + 8.0 * 20000);
    wait_line_cycle(opening + 100);
    frame = burst_at(2, 1);
    latency_last = (frame == null) ? 999 : frame.first_cycle - opening;
    note($sformatf("gate latency %0d cycles at the first edge, %0d cycles 160 us later", latency_first, latency_last));
    check(latency_first >= 0 && latency_first <= GATE_LATENCY_MAX && latency_last >= 0 && latency_last <= GATE_LATENCY_MAX
          && latency_last - latency_first <= 1 && latency_first - latency_last <= 1, "trimmed gate edges",
          $sformatf("latencies %0d and %0d, within one cycle of each other expected", latency_first, latency_last));
    drain(20000.0, "R16");

    note("case 5: a frame limited to half its region keeps the port busy with a slow source");
    narrow_regions(1, 100);
    reserve_value[1] = 0;
    write_settings(1);
    commit();
    base = now_ns() + LIST_LEAD_NS;
    program_list(1, always_open(), longint'(base));
    wait_time_ns(base);
    wait_list_running(1);
    clear_bursts(1);
    source.spacing[queue_of(1, 0)] = 9;
    send(1, 0, 23 * 6);
    drain(60000.0, "slow source");
    source.spacing[queue_of(1, 0)] = 0;
    for (int i = 3; i < burst_count(1); i++)
      check(burst_at(1, i).first_cycle - burst_at(1, i - 1).last_cycle - 1 == 12, "port kept busy",
            $sformatf("%0d idle cycles before frame %0d", burst_at(1, i).first_cycle - burst_at(1, i - 1).last_cycle - 1, i));

    note("a switch at the cycle boundary cuts a window that runs across the list end");
    for (int p = 1; p < 3; p++) begin
      default_settings(p);
      wide_regions(p);
      port_control_value[p] = control(1, 0, 0);
      write_settings(p);
      schedule_checked[p] = 0;
    end
    commit();

    // Run the case twice, the closed entry one unit longer the second time, so the cut is also checked with the
    // look-ahead of the last entry finishing one cycle later against the entry boundary
    for (int variant = 0; variant < 2; variant++) begin
      entries = {};
      entries.push_back(entry(8'h01, 600));
      entries.push_back(entry(8'h00, 1000 + variant));
      entries.push_back(entry(8'h01 | 8'(1 << EXPRESS), 700));
      base = now_ns() + LIST_LEAD_NS;
      for (int p = 1; p < 3; p++)
        program_list(p, entries, longint'(base));

      // Queue an express frame of 446 line cycles and a class 0 frame of 506 behind it
      wait_time_ns(base + 8.0 * 800);
      for (int p = 1; p < 3; p++) begin
        read_stat(p, TX_DROPPED, dropped_before[p]);
        frames_before_port[p] = frames_seen[p][0];
        send(p, EXPRESS, 35);
        send(p, 0, 40);
      end

      // Commit a list whose base time has passed while the express frame is sent in the last entry. The class 0
      // window left after it, joined across the list end, still fits the class 0 frame. Cut at the switch it does not.
      wait_time_ns(base + 8.0 * (1620 + variant));
      entries = {};
      entries.push_back(entry(8'h00, 1000));
      entries.push_back(entry(8'h01, 200));
      for (int p = 1; p < 3; p++)
        program_list(p, entries, 0);
      wait_time_ns(base + 8.0 * (3500 + variant) + 1000.0);
      for (int p = 1; p < 3; p++) begin
        expect_stat(p, TX_DROPPED, dropped_before[p] + 1, "TX_DROPPED after a switch at the cycle boundary");
        check(frames_seen[p][0] == frames_before_port[p], "no frame past a switch at the cycle boundary",
              $sformatf("port %0d variant %0d sent %0d class 0 frames", p, variant, frames_seen[p][0] - frames_before_port[p]));
        for (int i = 0; i < 40; i++)
          void'(expected_tx[queue_of(p, 0)].pop_front());
      end
    end

    note("a switch at the cycle boundary committed in the first entry waits for the list end");
    begin
      logic [31:0] status;
      logic        old_bank;
      entries = {};
      entries.push_back(entry(8'h01, 600));
      entries.push_back(entry(8'h01, 1000));
      entries.push_back(entry(8'h01, 700));
      base = now_ns() + LIST_LEAD_NS;
      program_list(3, entries, longint'(base));
      wait_time_ns(base + 8.0 * 100);
      ahb.read_ok(port_reg(3, LIST_STATUS), status);
      old_bank = status[0];
      entries = {};
      entries.push_back(entry(8'h00, 1000));
      entries.push_back(entry(8'h01, 200));
      program_list(3, entries, 0);
      wait_time_ns(base + 8.0 * 2200);
      ahb.read_ok(port_reg(3, LIST_STATUS), status);
      check(status[2:0] == {2'b11, old_bank} && status[13:8] == 6'd2, "switch waits for the end of the running list",
            $sformatf("LIST_STATUS %08x in the last entry", status));
      wait_time_ns(base + 8.0 * 2300 + 1000.0);
      ahb.read_ok(port_reg(3, LIST_STATUS), status);
      check(status[2:0] == {2'b10, !old_bank}, "switch at the end of the running list",
            $sformatf("LIST_STATUS %08x after the list end", status));
      program_list(3, always_open(), 0);
      wait_list_running(3);
    end

    note("a new list based 100 units into an entry of the running list opens its gate on time");
    begin
      real new_base;
      longint latency;
      entries = {};
      entries.push_back(entry(8'h00, 400));
      entries.push_back(entry(8'h00, 400));
      entries.push_back(entry(8'(1 << EXPRESS), 200));
      base = now_ns() + LIST_LEAD_NS;
      program_list(3, entries, longint'(base));
      wait_time_ns(base + 8.0 * 500);
      new_base = base + 8.0 * (1000 * 5 + 500);
      entries = {};
      entries.push_back(entry(8'(1 << EXPRESS), 1000));
      program_list(3, entries, longint'(new_base));
      wait_time_ns(base + 8.0 * (1000 * 5 + 50));
      clear_bursts(3);
      keep_bursts(3, 1);
      send(3, EXPRESS, 2);
      wait_line_cycle(cycle_at(new_base) + 200);
      frame = burst_at(3, 0);
      latency = (frame == null) ? 999 : frame.first_cycle - cycle_at(new_base);
      check(latency >= 0 && latency <= GATE_LATENCY_MAX, "gate latency of a list based inside an entry",
            $sformatf("port 3: tx_en rose %0d cycles after the new base time", latency));
      keep_bursts(3, 0);
      program_list(3, always_open(), 0);
    end

    note("an express frame preempts when its line time and split allowance just fit the window");
    entries = {};
    entries.push_back(entry(8'h01, 1000));
    entries.push_back(entry(8'(1 << EXPRESS), 1000));
    entries.push_back(entry(8'h00, 3000));
    base = now_ns() + LIST_LEAD_NS;
    program_list(2, entries, longint'(base));
    wait_time_ns(base + 8.0 * 2000 + 200.0);
    holds_before = holds_seen[2];
    frames_before = frames_seen[2][EXPRESS];
    send(2, 0, 40);
    send(2, EXPRESS, 10);
    wait_fabric(200);

    // The express frame takes 146 line cycles, 162 with the split allowance, in a window of 168. The 6 cycles
    // left over cover the gate pipeline, which may see the opening up to 5 cycles late.
    entries = {};
    entries.push_back(entry(8'h01, 300));
    entries.push_back(entry(8'h01 | 8'(1 << EXPRESS), 168));
    entries.push_back(entry(8'h01, 1000));
    program_list(2, entries, longint'(base) + 8 * 5000);
    wait_time_ns(base + 8.0 * (5000 + 300 + 168) + 500.0);
    check(holds_seen[2] == holds_before + 1 && frames_seen[2][EXPRESS] == frames_before + 1,
          "express frame preempts in a window it just fits",
          $sformatf("%0d splits and %0d express frames in the window", holds_seen[2] - holds_before,
                    frames_seen[2][EXPRESS] - frames_before));
    for (int p = 1; p < 3; p++)
      program_list(p, always_open(), 0);
    drain(60000.0, "windows at the limit");

    // Lists of one 160-unit entry based on a multiple of 1,280 ns keep every entry boundary on such a multiple,
    // so each commit can be placed one line cycle later against the boundary than the one before
    note("LIST_COMMIT swept across the entry boundary of a running list");
    begin
      logic [31:0] status;
      longint aligned;
      int bank;
      int late;
      aligned = 1280 * (longint'((now_ns() + LIST_LEAD_NS) / 1280.0) + 1);
      entries = {};
      entries.push_back(entry(ALL_GATES, 160));
      program_list(3, entries, aligned);
      wait_time_ns(real'(aligned) + LIST_SETTLE_NS);
      wait_list_running(3);
      late = 0;
      for (int trial = 0; trial < 32; trial++) begin
        real boundary;
        ahb.read_ok(port_reg(3, LIST_STATUS), status);
        bank = int'(!status[0]);
        ahb.write_ok(list_word(3, 48 * bank), entry(ALL_GATES, 160));
        ahb.write_ok(port_reg(3, ADMIN_LENGTH), 32'd1);
        ahb.write_ok(port_reg(3, ADMIN_BASE_LO), aligned[31:0]);
        ahb.write_ok(port_reg(3, ADMIN_BASE_HI), aligned[63:32]);
        boundary = 1280.0 * real'(longint'(now_ns() / 1280.0) + 2);
        wait_time_ns(boundary - 8.0 * (36 - trial));
        ahb.write_ok(port_reg(3, LIST_COMMIT), 32'h1);
        for (int i = 0; i < 40; i++) begin
          ahb.read_ok(port_reg(3, LIST_STATUS), status);
          if (status[2:0] == {2'b10, 1'(bank)})
            break;
          wait_fabric(20);
        end
        if (status[2:0] != {2'b10, 1'(bank)})
          late++;
      end
      check(late == 0, "every commit of the sweep switches", $sformatf("%0d of 32 commits did not switch", late));
    end
    finish_run();
  endtask

  // List switches at base times across the entries of a running list. The running list opens the express class
  // in its first entry and class 0 in the four after it. Each new list is the same, so it becomes the running list
  // of the next round, and its base falls at a sweep position inside one cycle of the running list.
  localparam int SWEEP_ROUNDS = 5;
  localparam int SWEEP_CYCLE_UNITS = 2260;
  localparam int SWEEP_EXPRESS_UNITS = 500;

  int sweep_offsets [10] = '{1101, 1102, 1103, 1107, 1115, 1120, 1100, 1859, 1860, 2260};
  int commit_distances[$];

  function automatic word_queue_t sweep_list();
    word_queue_t entries;
    entries.push_back(entry(8'(1 << EXPRESS), SWEEP_EXPRESS_UNITS));
    entries.push_back(entry(8'h01, 600));
    entries.push_back(entry(8'h01, 600));
    entries.push_back(entry(8'h01, 160));
    entries.push_back(entry(8'h01, 400));
    return entries;
  endfunction

  // At the list end the express gate of the running list would open, while this list keeps it closed 1,000 units
  function automatic word_queue_t list_end_list();
    word_queue_t entries;
    entries.push_back(entry(8'h01, 1000));
    entries.push_back(entry(8'(1 << EXPRESS), 500));
    entries.push_back(entry(8'h01, 760));
    return entries;
  endfunction

  function automatic string position_name(int offset);
    if (offset == SWEEP_CYCLE_UNITS)
      return "at the list end";
    if (offset == 1100 || offset == 1860)
      return $sformatf("on the entry boundary %0d units into the cycle", offset);
    if (offset == 1859)
      return "in the last unit of a 160-unit entry";
    return $sformatf("%0d units into an entry", offset - 1100);
  endfunction

  // First entry boundary of a list at or after an instant
  function automatic longint boundary_after(word_queue_t entries, longint base_ns, real instant);
    longint cycle_ns;
    longint start;
    cycle_ns = list_cycle_ns(entries);
    start = base_ns;
    if (instant > real'(base_ns))
      start += cycle_ns * longint'($floor((instant - real'(base_ns)) / real'(cycle_ns)));
    forever
      foreach (entries[i]) begin
        if (real'(start) >= instant)
          return start;
        start += 8 * entry_interval(entries[i]);
      end
  endfunction

  // Start of the first cycle of a list at or after an instant
  function automatic longint cycle_start_after(longint base_ns, longint cycle_ns, real instant);
    if (instant <= real'(base_ns))
      return base_ns;
    return base_ns + cycle_ns * longint'($ceil((instant - real'(base_ns)) / real'(cycle_ns)));
  endfunction

  function automatic int burst_class(Frame burst);
    if (burst.data.size() < 26)
      return -1;
    return burst.data[25] & 7;
  endfunction

  function automatic Frame first_burst(int port, int klass, longint from_cycle);
    for (int i = 0; i < burst_count(port); i++) begin
      Frame burst;
      burst = burst_at(port, i);
      if (burst.first_cycle >= from_cycle && burst_class(burst) == klass)
        return burst;
    end
    return null;
  endfunction

  // Commit a staged list so that the write completes a number of line cycles before a boundary, and return the
  // distance reached. LIST_COMMIT waits for the line domain, so each port starts its next commit earlier by the
  // time that its last one took.
  int commit_line_cycles [NUM_PORTS] = '{12, 12, 12, 12};

  task automatic commit_before(input int port, input longint boundary_cycle, input int distance, output int reached);
    longint start;
    wait_line_cycle(boundary_cycle - distance - commit_line_cycles[port] - 40);
    ahb.hold();
    wait_line_cycle(boundary_cycle - distance - commit_line_cycles[port]);
    start = line_cycle;
    ahb.write_held(port_reg(port, LIST_COMMIT), 32'h1);
    commit_line_cycles[port] = int'(line_cycle - start);
    reached = int'(boundary_cycle - line_cycle);
  endtask

  task automatic sweep_port(input int port);
    word_queue_t running;
    longint running_base;
    running = schedule_entries[port];
    running_base = schedule_base_ns[port];
    keep_bursts(port, 1);
    for (int round = 0; round < SWEEP_ROUNDS; round++) begin
      word_queue_t entries;
      int position;
      int offset;
      int reached;
      bit opening;
      longint boundary;
      longint cycle_start;
      longint base;
      string where;
      position = 2 * round + port / 2;
      offset = sweep_offsets[position];
      opening = (offset == SWEEP_CYCLE_UNITS) || ((port + round) % 2 == 0);
      entries = (offset == SWEEP_CYCLE_UNITS) ? list_end_list() : sweep_list();
      where = position_name(offset);
      clear_bursts(port);

      // Stage the list, then commit it a few line cycles before an entry boundary of the running list. Each port
      // takes another boundary, since the lists of all ports are nearly aligned and one write is placed at a time.
      boundary = boundary_after(running, running_base, now_ns() + 8000.0);
      for (int i = 0; i < 2 * port; i++)
        boundary = boundary_after(running, running_base, real'(boundary) + 1.0);
      cycle_start = cycle_start_after(running_base, 8 * SWEEP_CYCLE_UNITS, real'(boundary) + LIST_LEAD_NS - 8.0 * offset);
      base = cycle_start + 8 * offset;
      stage_list(port, entries, base);
      commit_before(port, cycle_at(real'(boundary)), 2 + 4 * round + port, reached);
      commit_distances.push_back(reached);
      schedule_list(port, entries, base, base);

      if (opening) begin
        longint queued;
        longint opening_cycle;
        longint latency;
        Frame frame;

        // An express frame waits from the second entry of the running list for the new list
        wait_time_ns(real'(cycle_start) + 8.0 * 600);
        queued = line_cycle;
        send(port, EXPRESS, 2);
        opening_cycle = cycle_at(real'(base) + ((offset == SWEEP_CYCLE_UNITS) ? 8000.0 : 0.0));
        wait_line_cycle(opening_cycle + 300);
        frame = first_burst(port, EXPRESS, queued);
        latency = (frame == null) ? 999 : frame.first_cycle - opening_cycle;
        note($sformatf("port %0d: base %s, commit %0d cycles before a boundary, express starts %0d cycles after its opening",
                       port, where, reached, latency));
        check(latency >= 0 && latency <= GATE_LATENCY_MAX, "gate latency at a list switch",
              $sformatf("port %0d base %s: express frame started %0d cycles after the opening at line cycle %0d", port,
                        where, latency, opening_cycle));
      end
      else begin
        longint closed_from;
        longint closed_to;
        longint last_byte;
        int waiting;

        // A maximum class 0 frame is queued while the running list holds the gate closed, so it is ready when the
        // gate opens but never fits the window that the switch cuts
        wait_time_ns(real'(cycle_start) + 8.0 * 100);
        send(port, 0, MAX_FRAME_TRANSACTIONS);
        wait_time_ns(real'(base));
        waiting = outstanding(port, 0);
        closed_from = cycle_at(real'(base)) + GATE_LATENCY_MAX;
        closed_to = cycle_at(real'(base) + 8.0 * SWEEP_EXPRESS_UNITS);
        wait_line_cycle(closed_to + 50);
        last_byte = -1;
        for (int i = 0; i < burst_count(port); i++) begin
          Frame burst;
          burst = burst_at(port, i);
          if (burst_class(burst) == 0 && burst.first_cycle < closed_to) begin
            last_byte = burst.last_cycle;
            check(burst.last_cycle < closed_from, "no byte of a closing class after the base time",
                  $sformatf("port %0d base %s at line cycle %0d: class 0 burst from %0d to %0d", port, where,
                            closed_from - GATE_LATENCY_MAX, burst.first_cycle, burst.last_cycle));
          end
        end
        note($sformatf("port %0d: base %s, commit %0d cycles before a boundary, %0d class 0 transactions held back%s",
                       port, where, reached, waiting,
                       last_byte < 0 ? "" : $sformatf(", last class 0 byte %0d cycles before the base",
                                                      closed_from - GATE_LATENCY_MAX - last_byte)));
        check(waiting > 0, "class 0 traffic waits at the switch", $sformatf("port %0d base %s: nothing queued", port, where));
      end
      running = entries;
      running_base = base;
    end
  endtask

  // A 48-entry list committed about 100 line cycles before its base time switches when its windows are computed,
  // within 2,000 line cycles, with entry 0 at the base time. Entry 10 opens the express class 4,000 units after it.
  task automatic late_commit(input int port);
    word_queue_t entries;
    logic [31:0] status;
    longint base;
    longint commit_cycle;
    longint switch_cycle;
    longint opening_cycle;
    longint latency;
    int bank;
    Frame frame;
    for (int i = 0; i < 48; i++)
      entries.push_back((i == 10) ? entry(8'(1 << EXPRESS), 400) : entry(8'h00, (i < 10) ? 400 : 160));
    ahb.read_ok(port_reg(port, LIST_STATUS), status);
    bank = int'(!status[0]);
    foreach (entries[i])
      ahb.write_ok(list_word(port, 48 * bank + i), entries[i]);
    ahb.write_ok(port_reg(port, ADMIN_LENGTH), 32'd48);
    base = 8 * (longint'(now_ns() / 8.0) + 112);
    ahb.write_ok(port_reg(port, ADMIN_BASE_LO), base[31:0]);
    ahb.write_ok(port_reg(port, ADMIN_BASE_HI), base[63:32]);
    ahb.write_ok(port_reg(port, LIST_COMMIT), 32'h1);
    commit_cycle = line_cycle;
    check(cycle_at(real'(base)) - commit_cycle >= 80 && cycle_at(real'(base)) - commit_cycle <= 120,
          "late commit placed about 100 cycles before the base time",
          $sformatf("commit %0d line cycles before the base time", cycle_at(real'(base)) - commit_cycle));

    // Watch LIST_STATUS for the switch
    switch_cycle = -1;
    for (int i = 0; i < 400 && switch_cycle < 0; i++) begin
      ahb.read_ok(port_reg(port, LIST_STATUS), status);
      if (status[2:0] == {2'b10, 1'(bank)})
        switch_cycle = line_cycle;
      else
        wait_fabric(8);
    end
    note($sformatf("port %0d: 48-entry list committed %0d cycles before its base time, running %0d cycles after the commit",
                   port, cycle_at(real'(base)) - commit_cycle, switch_cycle - commit_cycle));
    check(switch_cycle >= cycle_at(real'(base)) && switch_cycle - commit_cycle <= 2000 + 20,
          "late commit switches at the end of the computation",
          $sformatf("switch seen %0d line cycles after the commit, base time %0d cycles after it", switch_cycle - commit_cycle,
                    cycle_at(real'(base)) - commit_cycle));
    schedule_list(port, entries, base, longint'(time_at(switch_cycle)));

    // Queue an express frame once the new list runs
    wait_line_cycle(commit_cycle + 2100);
    clear_bursts(port);
    send(port, EXPRESS, 2);
    opening_cycle = cycle_at(real'(base) + 8.0 * 4000);
    wait_line_cycle(opening_cycle + 300);
    frame = first_burst(port, EXPRESS, commit_cycle);
    latency = (frame == null) ? 999 : frame.first_cycle - opening_cycle;
    note($sformatf("port %0d: express starts %0d cycles after entry 10 of the late list opens", port, latency));
    check(latency >= 0 && latency <= GATE_LATENCY_MAX, "entries of a late list counted from its base time",
          $sformatf("port %0d: express frame started %0d cycles after entry 10 opened", port, latency));
  endtask

  // A list with a base time in the past, committed while a list runs, starts its entry 0 at the end of the running
  // list's cycle. Its entry 1 opens the express class 400 units later, while the running list would open it at once.
  task automatic past_commit(input int port);
    word_queue_t entries;
    logic [31:0] status;
    longint cycle_end;
    longint opening_cycle;
    longint latency;
    longint queued;
    Frame frame;
    entries.push_back(entry(8'h00, 400));
    entries.push_back(entry(8'(1 << EXPRESS), 1000));
    cycle_end = cycle_start_after(schedule_base_ns[port], 8 * SWEEP_CYCLE_UNITS, now_ns() + 8.0 * 1600);
    stage_list(port, entries, 0);
    wait_time_ns(real'(cycle_end) - 8.0 * 1200);
    ahb.write_ok(port_reg(port, LIST_COMMIT), 32'h1);
    schedule_list(port, entries, cycle_end, cycle_end);
    wait_time_ns(real'(cycle_end) - 8.0 * 300);
    queued = line_cycle;
    send(port, EXPRESS, 2);
    ahb.read_expect(port_reg(port, LIST_STATUS), 32'h6, 32'h6, "past base time: pending until the cycle end");
    opening_cycle = cycle_at(real'(cycle_end) + 8.0 * 400);
    wait_line_cycle(opening_cycle + 300);
    frame = first_burst(port, EXPRESS, queued);
    latency = (frame == null) ? 999 : frame.first_cycle - opening_cycle;
    note($sformatf("port %0d: past base time, express starts %0d cycles after entry 1 of the new list opens", port, latency));
    check(latency >= 0 && latency <= GATE_LATENCY_MAX, "list with a past base time starts at the running cycle's end",
          $sformatf("port %0d: express frame started %0d cycles after the opening at line cycle %0d", port, latency,
                    opening_cycle));
  endtask

  // Opening case lists. Class 0 opens for 160 units, too short for the queued frame, and later for 400 units.
  localparam int OPENING_TRIALS = 12;
  localparam int OPENING_TRANSACTIONS = 20;

  function automatic word_queue_t opening_list();
    word_queue_t entries;
    entries.push_back(entry(8'h00, 400));
    entries.push_back(entry(8'h01, 160));
    entries.push_back(entry(8'h00, 160));
    entries.push_back(entry(8'h01, 400));
    return entries;
  endfunction

  function automatic word_queue_t filler_list();
    word_queue_t entries;
    entries.push_back(entry(ALL_GATES, 400));
    return entries;
  endfunction

  // A class 0 frame of 266 line cycles waits while the filler list is committed just before the 160-unit window. Both
  // commits have past base times, so the filler list runs for one cycle after the running list's cycle, and the
  // running list then comes back for the next trial.
  task automatic opening_port(input int port, input longint base);
    word_queue_t running;
    word_queue_t filler;
    logic [31:0] status;
    longint trial_ns;
    int bank;

    running = opening_list();
    filler = filler_list();
    trial_ns = list_cycle_ns(running) + list_cycle_ns(filler);
    keep_bursts(port, 1);
    program_list(port, running, base);

    // Stage the filler list in the other bank, with a past base time
    wait_time_ns(real'(base) + 300.0);
    ahb.read_ok(port_reg(port, LIST_STATUS), status);
    bank = int'(!status[0]);
    ahb.write_ok(list_word(port, 48 * bank), filler[0]);
    ahb.write_ok(port_reg(port, ADMIN_BASE_LO), 32'h0);
    ahb.write_ok(port_reg(port, ADMIN_BASE_HI), 32'h0);

    for (int trial = 0; trial < OPENING_TRIALS; trial++) begin
      longint start;
      longint filler_start;
      longint short_cycle;
      longint long_cycle;
      longint latency;
      int reached;
      Frame frame;
      start = base + trial * trial_ns;
      filler_start = start + list_cycle_ns(running);
      short_cycle = cycle_at(real'(start) + 8.0 * 400);
      long_cycle = cycle_at(real'(start) + 8.0 * 720);

      // Queue the frame while class 0 is closed
      wait_time_ns(real'(start) + 500.0);
      clear_bursts(port);
      send(port, 0, OPENING_TRANSACTIONS);

      // Commit the filler list 4 to 15 line cycles before the short window opens
      ahb.write_ok(port_reg(port, ADMIN_LENGTH), 32'd1);
      commit_before(port, short_cycle, 4 + trial, reached);
      schedule_list(port, filler, filler_start, filler_start);

      // Check where the frame started
      wait_time_ns(real'(filler_start) + 300.0);
      frame = first_burst(port, 0, cycle_at(real'(start)));
      latency = (frame == null) ? 999 : frame.first_cycle - long_cycle;
      note($sformatf("port %0d: commit %0d cycles before a 160-unit window, class 0 starts %0d cycles after the 400-unit window opens",
                     port, reached, latency));
      check(latency >= 0 && latency <= GATE_LATENCY_MAX, "a frame waits for the window that it fits",
            $sformatf("port %0d commit %0d cycles before the short window: class 0 frame started %0d cycles after the long window opened",
                      port, reached, latency));
      ahb.read_expect(port_reg(port, LIST_STATUS), {29'd0, 3'b100 | 3'(bank)}, 32'h7, "filler list running");

      // Commit the running list back, to switch at the end of the filler list's cycle
      ahb.write_ok(port_reg(port, ADMIN_LENGTH), 32'(running.size()));
      ahb.write_ok(port_reg(port, LIST_COMMIT), 32'h1);
      schedule_list(port, running, filler_start + list_cycle_ns(filler), filler_start + list_cycle_ns(filler));
    end
    wait_time_ns(real'(base + OPENING_TRIALS * trial_ns) + 300.0);
    ahb.read_expect(port_reg(port, LIST_STATUS), {29'd0, 3'b100 | 3'(!bank)}, 32'h7, "running list back");
    keep_bursts(port, 0);
  endtask

  // Commits around an opening. Class 0 opens for 400 units, which the queued frame fits. A cycle of 1,211 units
  // moves each opening by one line cycle against the fabric clock from one cycle to the next, so a commit that
  // misses its distance lands at another one in the next trial.
  localparam int NEAR_FIRST = 6;
  localparam int NEAR_LAST = -3;

  function automatic word_queue_t near_list();
    word_queue_t entries;
    entries.push_back(entry(8'h00, 400));
    entries.push_back(entry(8'h01, 400));
    entries.push_back(entry(8'h00, 411));
    return entries;
  endfunction

  function automatic string commit_place(int reached);
    if (reached == 1)
      return "commit 1 line cycle before the opening";
    if (reached == -1)
      return "commit 1 line cycle after the opening";
    if (reached > 0)
      return $sformatf("commit %0d line cycles before the opening", reached);
    if (reached < 0)
      return $sformatf("commit %0d line cycles after the opening", -reached);
    return "commit at the opening";
  endfunction

  // One trial commits the running list again around its class 0 opening while a class 0 frame waits for it. A past
  // base time switches at the end of this cycle, a future one two cycles on, more than 2,000 line cycles after the
  // commit. Either way the new list carries on the old one's schedule.
  task automatic near_trial(input int port, input word_queue_t running, input longint start, input bit future,
                            input int distance, output int reached);
    longint next_start;
    longint opening_cycle;
    longint latency;
    string kind;
    Frame frame;
    next_start = start + (future ? 2 : 1) * list_cycle_ns(running);
    opening_cycle = cycle_at(real'(start) + 8.0 * 400);
    kind = future ? "future base" : "past base";

    // Queue the frame while class 0 is closed, and stage the list
    wait_time_ns(real'(start) + 500.0);
    clear_bursts(port);
    send(port, 0, OPENING_TRANSACTIONS);
    stage_list(port, running, future ? next_start : 0);

    // Commit it around the opening
    commit_before(port, opening_cycle, distance, reached);
    schedule_list(port, running, next_start, next_start);

    // Check when the frame started
    wait_time_ns(real'(start) + 8.0 * 800 + 300.0);
    frame = first_burst(port, 0, cycle_at(real'(start)));
    latency = (frame == null) ? 999 : frame.first_cycle - opening_cycle;
    note($sformatf("port %0d: %s, %s, class 0 starts %0d cycles after it", port, kind, commit_place(reached), latency));
    check(latency >= 0 && latency <= GATE_LATENCY_MAX, "gate latency with a commit around the opening",
          $sformatf("port %0d %s, %s: class 0 frame started %0d cycles after the opening at line cycle %0d", port,
                    kind, commit_place(reached), latency, opening_cycle));
  endtask

  // Aim each trial at the farthest distance not yet reached, until every one from first down to last is reached
  task automatic near_port(input int port, input longint base, input int first, input int last);
    word_queue_t running;
    longint start;
    running = near_list();
    keep_bursts(port, 1);
    program_list(port, running, base);
    start = base;
    for (int future = 0; future < 2; future++) begin
      bit placed [int];
      int target;
      int trials;
      placed.delete();
      target = first;
      trials = 0;
      while (target >= last && trials < 2 * (first - last + 1)) begin
        int reached;
        near_trial(port, running, start, future, target, reached);
        start += (future ? 2 : 1) * list_cycle_ns(running);
        trials++;
        placed[reached] = 1;
        while (target >= last && placed.exists(target))
          target--;
      end
      check(target < last, "commit placed at every distance around the opening",
            $sformatf("port %0d %s base: none of %0d trials placed a %s", port, future ? "future" : "past", trials,
                      commit_place(target)));
    end
    wait_time_ns(real'(start) + 300.0);
    keep_bursts(port, 0);
  endtask

  // Commits of a list whose base time cuts a class 0 window that opens during the set-up. The running list is
  // committed again with its base time 332 units into its 501-unit class 0 window, so that its entry 0 closes
  // class 0 there. A class 0 frame of 338 line cycles waits for that window, which would take it 5 line cycles past
  // the base time, so it must wait for the opening 400 units after the base time.
  localparam int SETTLE_TRANSACTIONS = 26;
  localparam int SETTLE_BASE_UNITS = 332;
  localparam int SETTLE_FIRST = 14;
  localparam int SETTLE_LAST = 8;

  function automatic word_queue_t settle_list();
    word_queue_t entries;
    entries.push_back(entry(8'h00, 400));
    entries.push_back(entry(8'h01, 501));
    return entries;
  endfunction

  // One trial commits the running list again just before its class 0 opening. A commit 8 to 14 line cycles ahead
  // reaches the scheduler while it still works through the look-ahead of the entry that opens, so the first window
  // of that entry is held to the count of line cycles left to the base time.
  task automatic settle_trial(input int port, input word_queue_t running, input longint start, input int distance,
                              output int reached, output longint base);
    longint opening_cycle;
    longint base_cycle;
    longint reopening_cycle;
    Frame frame;
    base = start + 8 * (400 + SETTLE_BASE_UNITS);
    opening_cycle = cycle_at(real'(start) + 8.0 * 400);
    base_cycle = cycle_at(real'(base));
    reopening_cycle = cycle_at(real'(base) + 8.0 * 400);

    // Queue the frame while class 0 is closed, and stage the list
    wait_time_ns(real'(start) + 500.0);
    clear_bursts(port);
    send(port, 0, SETTLE_TRANSACTIONS);
    stage_list(port, running, base);

    // Commit it just before the opening
    commit_before(port, opening_cycle, distance, reached);
    schedule_list(port, running, base, base);

    // Check that the frame waited for the window of the new list
    wait_line_cycle(reopening_cycle + 400);
    frame = first_burst(port, 0, cycle_at(real'(start)));
    if (frame == null) begin
      check(0, "frame sent after a switch that cuts its window",
            $sformatf("port %0d, %s: no class 0 frame", port, commit_place(reached)));
      return;
    end
    note($sformatf("port %0d: base %0d units into the window, %s, class 0 from %0d to %0d cycles after the base time",
                   port, SETTLE_BASE_UNITS, commit_place(reached), frame.first_cycle - base_cycle,
                   frame.last_cycle - base_cycle));
    check(frame.first_cycle >= base_cycle || frame.last_cycle < base_cycle,
          "no frame of a closing class starts that would end after the switch",
          $sformatf("port %0d, %s: class 0 frame from line cycle %0d to %0d, base time at line cycle %0d", port,
                    commit_place(reached), frame.first_cycle, frame.last_cycle, base_cycle));
    check(frame.first_cycle >= reopening_cycle && frame.first_cycle - reopening_cycle <= GATE_LATENCY_MAX,
          "frame starts in the first window of the new list",
          $sformatf("port %0d, %s: class 0 frame started %0d cycles after the opening at line cycle %0d", port,
                    commit_place(reached), frame.first_cycle - reopening_cycle, reopening_cycle));
  endtask

  // Aim each trial at the farthest distance not yet reached, as near_port does
  task automatic settle_port(input int port, input longint base, input int first, input int last);
    word_queue_t running;
    longint start;
    bit placed [int];
    int target;
    int trials;
    running = settle_list();
    keep_bursts(port, 1);
    program_list(port, running, base);
    start = base;
    target = first;
    trials = 0;
    while (target >= last && trials < 2 * (first - last + 1)) begin
      int reached;
      longint next_base;
      settle_trial(port, running, start, target, reached, next_base);
      start = next_base + list_cycle_ns(running);
      trials++;
      placed[reached] = 1;
      while (target >= last && placed.exists(target))
        target--;
    end
    check(target < last, "commit placed at every distance before the opening",
          $sformatf("port %0d: none of %0d trials placed a %s", port, trials, commit_place(target)));
    wait_time_ns(real'(start) + 300.0);
    keep_bursts(port, 0);
  endtask

  // Time steps. A step of 400 ns moves the time 50 line cycles. Every port sees each step, so each list is
  // based to meet the step at the phase that its case needs, for any step cycle within STEP_SPREAD of the
  // COMMIT's completing edge.
  localparam longint STEP_NS = 400;
  localparam int STEP_SPREAD = 34;
  localparam int STEP_TRANSACTIONS = 22;
  localparam int SETTLE_CYCLES = 200;

  // Rough allowance for the COMMIT's own crossings and the STATUS read that sees it done
  localparam int COMMIT_RETURN_CYCLES = 50;

  task automatic write_offset(input longint offset_ns);
    ahb.write_ok(REG_TIME_OFFSET_LO, offset_ns[31:0]);
    ahb.write_ok(REG_TIME_OFFSET_HI, offset_ns[63:32]);
  endtask

  // Poll STATUS until a stepping COMMIT is done. The step takes effect between the edge that completes the
  // COMMIT and the read that finds bit 2 low, and the time read after that must have moved once by the offset.
  task automatic await_step(input longint offset_ns, input longint written_cycle, input longint limit_cycle,
                            input string what, output longint done_cycle);
    logic [31:0] status;
    logic [31:0] time_low;
    logic [31:0] time_high;
    longint      start_cycle;
    longint      end_cycle;
    real         read_ns;
    bit          first;

    first = 1;
    do begin
      ahb.read_ok(REG_STATUS, status);
      if (first)
        check(status[2], "STATUS commit busy after a stepping COMMIT",
              $sformatf("%s: first STATUS read %08x", what, status));
      first = 0;
    end while (status[2] && line_cycle < limit_cycle + 400);
    done_cycle = line_cycle;
    check(!status[2] && done_cycle <= limit_cycle, "stepping COMMIT done within its bound",
          $sformatf("%s: STATUS bit 2 low %0d line cycles after the COMMIT, at most %0d allowed", what,
                    done_cycle - written_cycle, limit_cycle - written_cycle));
    add_step(written_cycle, done_cycle, real'(offset_ns));
    ahb.read_expect(REG_STATUS, 32'h0, 32'h4, "STATUS commit busy stays low after a step");

    // Read the time back
    start_cycle = line_cycle;
    ahb.read_ok(REG_TIME_LO, time_low);
    end_cycle = line_cycle;
    ahb.read_ok(REG_TIME_HI, time_high);
    read_ns = real'({time_high, time_low});
    check(read_ns >= time_at(start_cycle) - 16.0 && read_ns <= time_at(end_cycle) + 16.0, "time stepped once by TIME_OFFSET",
          $sformatf("%s: read %0d ns, stepped bench time %0d to %0d ns", what, longint'(read_ns),
                    longint'(time_at(start_cycle)), longint'(time_at(end_cycle))));
  endtask

  // Place a stepping COMMIT so that it completes at a planned cycle or just after it
  task automatic step_at(input longint offset_ns, input longint planned, input string what, output longint written,
                         output longint done);
    write_offset(offset_ns);
    ahb.hold();
    wait_line_cycle(planned - 1);
    ahb.write_held(REG_COMMIT, 32'h3);
    written = line_cycle;
    await_step(offset_ns, written, written + SETTLE_CYCLES + COMMIT_RETURN_CYCLES, what, done);
    note($sformatf("%s: COMMIT done %0d line cycles after the planned edge, seen done %0d cycles later", what,
                   written - planned, done - written));
    check(written >= planned && done <= planned + STEP_SPREAD, "step placed where the lists need it",
          $sformatf("%s: COMMIT done at line cycle %0d and seen done at %0d, planned %0d to %0d", what, written, done,
                    planned, planned + STEP_SPREAD));
    write_offset(0);
  endtask

  function automatic int start_latency(Frame frame, longint opening_cycle);
    return (frame == null) ? 999 : int'(frame.first_cycle - opening_cycle);
  endfunction

  // Port 0: the step lands 15 to 49 units into a 300-unit class 0 window, which then no longer takes the frame
  function automatic word_queue_t walk_list();
    return '{entry(8'h00, 1000), entry(8'h01, 300), entry(8'h00, 300), entry(8'h01, 400)};
  endfunction

  // Port 1: the express gate opens 300 units after the step
  function automatic word_queue_t express_list();
    return '{entry(8'h00, 1000), entry(8'(1 << EXPRESS), 500), entry(8'h00, 500)};
  endfunction

  // Port 2: the step passes the base time of a pending list, which ends a class 0 window 250 units long
  function automatic word_queue_t pass_list();
    return '{entry(8'(1 << EXPRESS), 200), entry(8'h00, 500), entry(8'h01, 1300)};
  endfunction

  function automatic word_queue_t passed_list();
    return '{entry(8'h00, 400), entry(8'(1 << EXPRESS), 400), entry(8'h01, 1200)};
  endfunction

  // Port 3: the step back leaves the time before a 286-unit class 0 window, too short for the frame, that it
  // met up to 34 units in. The first entry gives class 0 a longest window that takes the frame.
  function automatic word_queue_t back_list();
    return '{entry(8'h01, 400), entry(8'h00, 600), entry(8'h01, 286),
             entry(8'h00, 200), entry(8'(1 << EXPRESS), 300), entry(8'h00, 600)};
  endfunction

  // Port 2, later: a list based in a closed entry opens class 0 for 160 units, too short for the frame
  function automatic word_queue_t short_first_list();
    return '{entry(8'h01, 160), entry(8'h00, 840), entry(8'(1 << EXPRESS), 400), entry(8'h01, 600)};
  endfunction

  // Port 1, later: a step of 52 us from the closed entry passes the whole 6,000-unit class 0 entry. The target
  // is then 6,400 cycles behind the time, beyond the 4,095 cycles that a window counts.
  function automatic word_queue_t long_list();
    return '{entry(8'h00, 1000), entry(8'h01, 6000), entry(8'h00, 2000)};
  endfunction

  // Steps forward and back on four running lists, with frames waiting
  task automatic step_lists();
    longint forward_ns;
    longint back_ns;
    longint walk_open;
    longint express_open;
    longint pass_base;
    longint back_open;
    longint short_base;
    longint long_base;
    longint base [NUM_PORTS];
    longint queued;
    longint written;
    longint done;
    int latency;
    Frame frame;

    // Base each list for its phase at the steps
    forward_ns = 8 * longint'((now_ns() + LIST_LEAD_NS + 40000.0) / 8.0);
    back_ns = forward_ns + STEP_NS + 8 * 5000;
    walk_open = forward_ns + 8 * 35;
    express_open = forward_ns + 8 * 300;
    pass_base = forward_ns + 8 * 40;
    back_open = back_ns;
    base[0] = walk_open - 8 * 1000 - 2 * list_cycle_ns(walk_list());
    base[1] = express_open - 8 * 1000 - 2 * list_cycle_ns(express_list());
    base[2] = pass_base - 8 * (250 + 500 + 200) - 2 * list_cycle_ns(pass_list());
    base[3] = back_open - 8 * 1000 - 2 * list_cycle_ns(back_list());
    program_list(0, walk_list(), base[0]);
    program_list(1, express_list(), base[1]);
    program_list(2, pass_list(), base[2]);
    program_list(3, back_list(), base[3]);
    for (int p = 0; p < NUM_PORTS; p++)
      keep_bursts(p, 1);

    // Commit port 2's next list in time, based just ahead of the forward step
    wait_time_ns(real'(pass_base) - LIST_LEAD_NS);
    program_list(2, passed_list(), pass_base);

    // Queue the frames while their gates are closed
    wait_time_ns(real'(forward_ns) - 8.0 * 600);
    for (int p = 0; p < NUM_PORTS; p++)
      clear_bursts(p);
    queued = line_cycle;
    send(0, 0, STEP_TRANSACTIONS);
    send(1, EXPRESS, 2);
    send(2, 0, STEP_TRANSACTIONS);
    send(2, EXPRESS, 2);

    step_at(STEP_NS, cycle_at(real'(forward_ns)), "step of +400 ns", written, done);

    // Check where each frame started
    wait_line_cycle(cycle_at(real'(pass_base) + 8.0 * 800) + line_cycles(STEP_TRANSACTIONS) + 100);
    frame = first_burst(0, 0, queued);
    latency = start_latency(frame, cycle_at(real'(walk_open) + 8.0 * 600));
    note($sformatf("port 0: step into a 300-unit window, class 0 starts %0d cycles after the next window opens", latency));
    check(latency >= 0 && latency <= GATE_LATENCY_MAX, "frame waits for a window that the stepped time leaves long enough",
          $sformatf("port 0: class 0 frame started %0d cycles after the 400-unit window opened", latency));
    frame = first_burst(1, EXPRESS, queued);
    latency = start_latency(frame, cycle_at(real'(express_open)));
    note($sformatf("port 1: express starts %0d cycles after an opening 300 units past the step", latency));
    check(latency >= 0 && latency <= GATE_LATENCY_MAX, "gate latency after a step forward",
          $sformatf("port 1: express frame started %0d cycles after its opening", latency));
    frame = first_burst(2, EXPRESS, queued);
    latency = start_latency(frame, cycle_at(real'(pass_base) + 8.0 * 400));
    note($sformatf("port 2: step over the base time, express starts %0d cycles after entry 1 of the new list opens", latency));
    check(latency >= 0 && latency <= GATE_LATENCY_MAX, "list counted from its base time after a step over it",
          $sformatf("port 2: express frame started %0d cycles after entry 1 opened", latency));
    frame = first_burst(2, 0, queued);
    latency = start_latency(frame, cycle_at(real'(pass_base) + 8.0 * 800));
    note($sformatf("port 2: class 0 starts %0d cycles after entry 2 of the new list opens", latency));
    check(latency >= 0 && latency <= GATE_LATENCY_MAX, "frame held at a base time that a step passes",
          $sformatf("port 2: class 0 frame started %0d cycles after entry 2 opened", latency));

    // Commit the lists of the later steps. Port 2's is based inside the express entry of its running list.
    short_base = cycle_start_after(pass_base, list_cycle_ns(passed_list()), real'(forward_ns) + 48000.0) + 8 * 700;
    long_base = short_base + 8 * 3000;
    program_list(2, short_first_list(), short_base);
    program_list(1, long_list(), long_base);

    // Step back with port 3's frames waiting. The running entry keeps class 0 open until its own end.
    wait_time_ns(real'(back_open) - 8.0 * 500);
    clear_bursts(3);
    queued = line_cycle;
    send(3, 0, STEP_TRANSACTIONS);
    send(3, EXPRESS, 2);
    held_step[3] = step_last.size();
    held_from_ns[3] = real'(back_ns - STEP_NS);
    held_to_ns[3] = real'(back_open) + 8.0 * 286;
    held_gates[3] = 8'h01;
    step_at(-STEP_NS, cycle_at(real'(back_ns)), "step of -400 ns", written, done);

    wait_line_cycle(cycle_at(real'(back_open) + 8.0 * 486) + 200);
    frame = first_burst(3, 0, queued);
    note($sformatf("port 3: step back, class 0 from %0d to %0d cycles after the step's COMMIT, window end %0d cycles after it",
                   (frame == null) ? -1 : frame.first_cycle - written, (frame == null) ? -1 : frame.last_cycle - written,
                   cycle_at(real'(back_open) + 8.0 * 286) - written));
    check(frame != null && frame.first_cycle >= written && frame.first_cycle < cycle_at(real'(back_open) + 8.0 * 286),
          "frame starts in a window that a step back lengthens",
          $sformatf("port 3: class 0 frame %s", (frame == null) ? "not sent" :
                    $sformatf("started at line cycle %0d, step COMMIT at %0d", frame.first_cycle, written)));
    frame = first_burst(3, EXPRESS, queued);
    latency = start_latency(frame, cycle_at(real'(back_open) + 8.0 * 486));
    note($sformatf("port 3: express starts %0d cycles after its opening, reached again after the step back", latency));
    check(latency >= 0 && latency <= GATE_LATENCY_MAX, "running entry lasts to its scheduled end after a step back",
          $sformatf("port 3: express frame started %0d cycles after its opening", latency));
    held_step[3] = -1;

    // Step 3 us from a closed entry over port 2's pending base time, 40 to 74 units into a 160-unit window
    wait_time_ns(real'(short_base) - 8.0 * 600);
    clear_bursts(2);
    queued = line_cycle;
    send(2, 0, OPENING_TRANSACTIONS);
    step_at(3000, cycle_at(real'(short_base) - 8.0 * 335), "step of +3,000 ns", written, done);
    wait_line_cycle(cycle_at(real'(short_base) + 8.0 * 1400) + line_cycles(OPENING_TRANSACTIONS) + 100);
    frame = first_burst(2, 0, queued);
    latency = start_latency(frame, cycle_at(real'(short_base) + 8.0 * 1400));
    note($sformatf("port 2: step into a 160-unit window of the new list, class 0 starts %0d cycles after the next window opens",
                   latency));
    check(latency >= 0 && latency <= GATE_LATENCY_MAX, "frame waits after a step over a base time into a short window",
          $sformatf("port 2: class 0 frame started %0d cycles after the 600-unit window opened", latency));

    // Step 52 us over port 1's class 0 entry with a maximum frame waiting
    wait_time_ns(real'(long_base) + 8.0 * 50);
    clear_bursts(1);
    queued = line_cycle;
    send(1, 0, frame_limit(1, 0));
    step_at(52000, cycle_at(real'(long_base) + 8.0 * 900), "step of +52 us", written, done);
    wait_line_cycle(cycle_at(real'(long_base) + 8.0 * 10000) + line_cycles(frame_limit(1, 0)) + 100);
    frame = first_burst(1, 0, queued);
    latency = start_latency(frame, cycle_at(real'(long_base) + 8.0 * 10000));
    note($sformatf("port 1: step over a whole class 0 entry, class 0 starts %0d cycles after the next one opens", latency));
    check(latency >= 0 && latency <= GATE_LATENCY_MAX, "no window in entries that a step passes",
          $sformatf("port 1: class 0 frame started %0d cycles after the next class 0 entry opened", latency));
    for (int p = 0; p < NUM_PORTS; p++)
      keep_bursts(p, 0);
  endtask

  // Closed, express, then class 0 for 1,600 units, enough for a maximum frame and the window margin
  function automatic word_queue_t settle_step_list();
    word_queue_t entries;
    entries.push_back(entry(8'h00, 400));
    entries.push_back(entry(8'(1 << EXPRESS), 400));
    for (int i = 0; i < 10; i++)
      entries.push_back(entry(8'h01, 160));
    return entries;
  endfunction

  // One trial commits the running list again, based 20 units beyond a maximum class 0 frame after the class 0
  // opening, and then a step of +400 ns 0 to 3 fabric cycles after the LIST_COMMIT. The frame fits the window
  // to the base time only as the time stood before the step.
  task automatic settle_step_trial(input int port, input longint start, input int distance, input int gap);
    word_queue_t entries;
    longint opening;
    longint base;
    longint commit_start;
    longint list_done;
    longint written;
    longint done;
    int transactions;
    int length;
    int reached;
    int latency;
    string what;
    Frame frame;

    entries = settle_step_list();
    transactions = frame_limit(port, 0);
    length = line_cycles(transactions);
    opening = start + 8 * 800;
    base = opening + 8 * (length + 20);

    // Queue a maximum frame while class 0 is closed, and stage the list
    wait_time_ns(real'(start) + 8.0 * 100);
    clear_bursts(port);
    send(port, 0, transactions);
    stage_list(port, entries, base);
    write_offset(STEP_NS);

    // Commit the list before the opening and the step just after it
    ahb.hold();
    wait_line_cycle(cycle_at(real'(opening)) - distance - commit_line_cycles[port]);
    commit_start = line_cycle;
    ahb.write_held(port_reg(port, LIST_COMMIT), 32'h1);
    list_done = line_cycle;
    commit_line_cycles[port] = int'(list_done - commit_start);
    reached = int'(cycle_at(real'(opening)) - list_done);
    repeat (gap) @(posedge fabric_clk);
    ahb.write_ok(REG_COMMIT, 32'h3);
    written = line_cycle;
    schedule_list(port, entries, base, base);
    what = $sformatf("port %0d, LIST_COMMIT %0d cycles before the opening, COMMIT %0d fabric cycles after it", port,
                     reached, gap);
    await_step(STEP_NS, written, list_done + SETTLE_CYCLES + COMMIT_RETURN_CYCLES, what, done);
    note($sformatf("%s: step seen done %0d line cycles after the LIST_COMMIT", what, done - list_done));
    write_offset(0);

    // An express frame waits for the new list
    wait_time_ns(real'(opening) + 8.0 * 50);
    send(port, EXPRESS, 2);

    // Check where the frames started
    wait_line_cycle(cycle_at(real'(base) + 8.0 * 800) + length + 50);
    frame = first_burst(port, EXPRESS, cycle_at(real'(opening)));
    latency = start_latency(frame, cycle_at(real'(base) + 8.0 * 400));
    note($sformatf("%s: express starts %0d cycles after entry 1 of the new list opens", what, latency));
    check(latency >= 0 && latency <= GATE_LATENCY_MAX, "gate latency of a list committed with a step",
          $sformatf("%s: express frame started %0d cycles after entry 1 opened", what, latency));
    frame = first_burst(port, 0, cycle_at(real'(start)));
    if (frame != null && frame.first_cycle < done) begin
      note($sformatf("%s: class 0 starts %0d cycles after the opening, before the step was seen done", what,
                     frame.first_cycle - cycle_at(real'(opening))));
    end
    else begin
      latency = start_latency(frame, cycle_at(real'(base) + 8.0 * 800));
      note($sformatf("%s: class 0 starts %0d cycles after entry 2 of the new list opens", what, latency));
      check(latency >= 0 && latency <= GATE_LATENCY_MAX, "frame that the step leaves too long waits for the new list",
            $sformatf("%s: class 0 frame started %0d cycles after entry 2 opened", what, latency));
    end
  endtask

  // The class 0 opening falls inside the settling in the first trials and after it in the last
  int settle_distances [NUM_PORTS] = '{20, 30, 40, 60};

  task automatic settle_steps();
    longint base [NUM_PORTS];
    longint cycle_ns;

    cycle_ns = list_cycle_ns(settle_step_list());
    for (int p = 0; p < NUM_PORTS; p++) begin
      base[p] = 8 * longint'((now_ns() + LIST_LEAD_NS) / 8.0) + 2000 * p;
      program_list(p, settle_step_list(), base[p]);
      keep_bursts(p, 1);
    end
    wait_time_ns(real'(base[NUM_PORTS - 1]) + LIST_SETTLE_NS);
    for (int p = 0; p < NUM_PORTS; p++) begin
      settle_step_trial(p, cycle_start_after(base[p], cycle_ns, now_ns() + 400.0), settle_distances[p], p);
      keep_bursts(p, 0);
    end
  endtask

  task automatic run_switch();
    real base;
    longint opening;
    int distinct;
    bit seen [25];

    // Give class 0 the wide region, so that the frames of 20 to 26 transactions stay whole at every class count
    note("bring-up, every class open, class 0 with the wide region");
    default_templates();
    for (int p = 0; p < NUM_PORTS; p++) begin
      default_settings(p);
      wide_regions(p);
    end
    bring_up();
    source.enable = 1;

    note("running list on every port: an express window, then four class 0 entries");
    base = now_ns() + LIST_LEAD_NS;
    for (int p = 0; p < NUM_PORTS; p++) begin
      program_list(p, sweep_list(), longint'(base));
      schedule_checked[p] = 1;
      schedule_from_cycle[p] = cycle_at(base);
    end
    wait_time_ns(base + LIST_SETTLE_NS);

    note("new lists based across an entry and at its boundaries, each committed just before an entry boundary");
    fork
      sweep_port(0);
      sweep_port(1);
      sweep_port(2);
      sweep_port(3);
    join

    distinct = 0;
    foreach (commit_distances[i])
      if (commit_distances[i] >= 1 && commit_distances[i] <= 24 && !seen[commit_distances[i]]) begin
        seen[commit_distances[i]] = 1;
        distinct++;
      end
    check(distinct >= 12, "commits placed at many distances before an entry boundary",
          $sformatf("%0d distinct distances from 1 to 24 line cycles", distinct));

    note("a late commit of 48 entries on port 0 and a past base time on port 1");
    fork
      late_commit(0);
      past_commit(1);
    join
    drain(40000.0, "list switches");

    // Ports sharing a list macro are 2,000 ns apart, so neither one's list reads fall near the other's commit
    note("a commit just before a gate opening, with a frame that fits only a later window");
    opening = 8 * (longint'((now_ns() + LIST_LEAD_NS) / 8.0));
    fork
      opening_port(0, opening);
      opening_port(1, opening + 2000);
      opening_port(2, opening + 1000);
      opening_port(3, opening + 3000);
    join
    drain(40000.0, "list switches");

    note("a commit from 6 line cycles before a gate opening to 3 after it, with a frame that fits the window");
    opening = 8 * (longint'((now_ns() + LIST_LEAD_NS) / 8.0));
    fork
      near_port(0, opening, NEAR_FIRST, NEAR_LAST);
      near_port(1, opening + 2000, NEAR_FIRST, NEAR_LAST);
      near_port(2, opening + 1000, NEAR_FIRST, NEAR_LAST);
      near_port(3, opening + 3000, NEAR_FIRST, NEAR_LAST);
    join
    drain(40000.0, "commits around an opening");

    note("a commit just before a gate opening, with a base time that cuts the window short of the waiting frame");
    opening = 8 * (longint'((now_ns() + LIST_LEAD_NS) / 8.0));
    fork
      settle_port(0, opening, SETTLE_FIRST, SETTLE_LAST);
      settle_port(1, opening + 2000, SETTLE_FIRST, SETTLE_LAST);
      settle_port(2, opening + 1000, SETTLE_FIRST, SETTLE_LAST);
      settle_port(3, opening + 3000, SETTLE_FIRST, SETTLE_LAST);
    join
    drain(40000.0, "commits before a cut window");

    note("a step forward and a step back on running lists, with frames waiting");
    step_lists();
    drain(40000.0, "steps on running lists");

    note("a step committed while a list switch settles, with a maximum frame waiting");
    settle_steps();
    drain(40000.0, "steps while a switch settles");
    finish_run();
  endtask

  // STATUS behind a COMMIT. A back-to-back read has its address phase end at the edge that completes the COMMIT.
  task automatic status_behind_commit();
    for (int trial = 0; trial < 4; trial++) begin
      transfer_t items[$];

      // Read STATUS back to back with the COMMIT
      items = {transfer(1, REG_COMMIT, 32'h1), transfer(0, REG_STATUS)};
      ahb.run_sequence(items);
      expect_served(items[0], "COMMIT");
      expect_read(items[1], 32'h5, 32'h7,
                  "AHB-Lite slave: a read right behind a COMMIT sees STATUS bit 2 set until the COMMIT takes effect");
      wait_commit();

      // Read STATUS with its address phase one cycle after the COMMIT completes
      ahb.write_ok(REG_COMMIT, 32'h1);
      ahb.read_expect(REG_STATUS, 32'h5, 32'h7,
                      "Register map: STATUS bit 2 reads 1 in a read one cycle after a COMMIT");
      wait_commit();

      // Move the next COMMIT against the line clock
      wait_line(trial + 1);
    end
  endtask

  // Past base time after a forward step. The running cycle is 12,800 ns and the admin cycle 8,896 ns, which
  // divides neither one nor two running cycles, so a switch at an earlier end of the running cycle shows as a
  // shifted gate phase.
  localparam longint PAST_STEP_NS = 24000;
  localparam longint RUNNING_CYCLE_NS = 8 * 1600;
  localparam longint ADMIN_CYCLE_NS = 8 * 1112;

  int past_idle_cycles [NUM_PORTS] = '{0, 3, 8, 16};

  function automatic word_queue_t past_running_list();
    return '{entry(ALL_GATES, 900), entry(8'h00, 700)};
  endfunction

  function automatic word_queue_t past_admin_list();
    return '{entry(ALL_GATES, 500), entry(8'h00, 612)};
  endfunction

  // Write a stepping COMMIT, then LIST_COMMIT with its address phase ending a number of fabric edges after the
  // edge that completes the COMMIT. A sequential access adds one edge, so 0 needs the pipelined pair.
  task automatic step_then_list_commit(input int port, input int idle);
    transfer_t items[$];
    if (idle == 0) begin
      items = {transfer(1, REG_COMMIT, 32'h3), transfer(1, port_reg(port, LIST_COMMIT), 32'h1)};
      ahb.run_sequence(items);
      expect_served(items[0], "stepping COMMIT");
      expect_served(items[1], "LIST_COMMIT right behind a stepping COMMIT");
      return;
    end
    ahb.write_ok(REG_COMMIT, 32'h3);
    repeat (idle - 1) @(posedge fabric_clk);
    ahb.write_ok(port_reg(port, LIST_COMMIT), 32'h1);
  endtask

  task automatic past_switch_trial(input int port, input int idle);
    word_queue_t admin;
    logic [31:0] status;
    longint running_base;
    longint cycle_start;
    longint written;
    longint done;
    longint switch_ns;
    longint switch_cycle;
    longint early_cycle;
    longint late_cycle;
    longint opening;
    longint queued;
    logic [31:0] early_status;
    logic [31:0] late_status;
    bit old_bank;
    int latency;
    string what;
    Frame frame;

    admin = past_admin_list();
    running_base = schedule_base_ns[port];
    what = $sformatf("port %0d, LIST_COMMIT %0d idle cycles after the COMMIT", port, idle);

    // Stage the admin list based 12,000 ns after a commit planned 6,000 ns into an open entry
    cycle_start = cycle_start_after(running_base, RUNNING_CYCLE_NS, now_ns() + 2000.0);
    ahb.read_ok(port_reg(port, LIST_STATUS), status);
    old_bank = status[0];
    stage_list(port, admin, cycle_start + 6000 + 12000);
    write_offset(PAST_STEP_NS);
    clear_bursts(port);

    // Step the time past the base time and commit the list behind the step
    wait_time_ns(real'(cycle_start) + 6000.0);
    written = line_cycle;
    step_then_list_commit(port, idle);
    done = line_cycle;
    add_step(written, done, real'(PAST_STEP_NS));
    write_offset(0);

    // Expect the switch at the first end of the running cycle after the commit
    switch_ns = cycle_start_after(running_base, RUNNING_CYCLE_NS, time_at(done));
    switch_cycle = cycle_at(real'(switch_ns));
    schedule_list(port, admin, switch_ns, switch_ns);
    note($sformatf("%s: committed at %0d ns after the step, running cycle ends at %0d ns", what,
                   longint'(time_at(done)), switch_ns));

    // Poll LIST_STATUS until just after that end
    early_cycle = -1;
    late_cycle = -1;
    while (line_cycle < switch_cycle + 100) begin
      longint start;
      start = line_cycle;
      ahb.read_ok(port_reg(port, LIST_STATUS), status);
      if (early_cycle < 0 && line_cycle < switch_cycle && (status[0] != old_bank || !status[1])) begin
        early_cycle = line_cycle;
        early_status = status;
      end
      if (late_cycle < 0 && start > switch_cycle + GATE_LATENCY_MAX && (status[0] == old_bank || status[1])) begin
        late_cycle = start;
        late_status = status;
      end
    end
    check(early_cycle < 0, "List switch: a past base time switches at the first end of the running cycle after the commit",
          $sformatf("%s: LIST_STATUS %08x at line cycle %0d, %0d cycles before that end", what, early_status,
                    early_cycle, switch_cycle - early_cycle));
    check(late_cycle < 0, "List switch: a past base time switches at the first end of the running cycle after the commit",
          $sformatf("%s: LIST_STATUS %08x at line cycle %0d, %0d cycles after that end", what, late_status, late_cycle,
                    late_cycle - switch_cycle));

    // Queue an express frame in the closed entry, to wait for the opening one admin cycle after the switch. Look
    // for it up to one more admin cycle on, so that a shifted phase shows by how much.
    wait_time_ns(real'(switch_ns) + 8.0 * 600);
    queued = line_cycle;
    send(port, EXPRESS, 2);
    opening = cycle_at(real'(switch_ns + ADMIN_CYCLE_NS));
    wait_line_cycle(opening + ADMIN_CYCLE_NS / 8 + 200);
    frame = first_burst(port, EXPRESS, queued);
    latency = start_latency(frame, opening);
    note($sformatf("%s: express starts %0d cycles after the second opening of the new list", what, latency));
    check(latency >= 0 && latency <= GATE_LATENCY_MAX,
          "List switch: entries of a list with a past base time count from the end of the running cycle",
          $sformatf("%s: express frame started %0d line cycles after the opening at %0d ns", what, latency,
                    switch_ns + ADMIN_CYCLE_NS));
  endtask

  // Verify mPackets before an express opening
  int verify_leads [NUM_PORTS] = '{8, 10, 30, 60};

  function automatic word_queue_t verify_list();
    return '{entry(8'h00, 3000), entry(8'(1 << EXPRESS), 600)};
  endfunction

  function automatic Frame verify_mpacket();
    Frame burst;
    byte unsigned body[$];
    logic [31:0] mcrc;
    burst = new();
    repeat (7) burst.data.push_back(8'h55);
    burst.data.push_back(SMD_V);
    repeat (60) body.push_back(8'h00);
    foreach (body[i])
      burst.data.push_back(body[i]);
    mcrc = fcs_of(body, 0, 60) ^ 32'hFFFF_0000;
    for (int i = 0; i < 4; i++)
      burst.data.push_back(mcrc[8 * i +: 8]);
    return burst;
  endfunction

  // The last byte of the verify mPacket is on gmii_rxd the given number of line cycles before the express opening
  task automatic verify_trial(input int port, input longint base, input int lead);
    Frame verify;
    Frame frame;
    longint opening;
    longint start;
    longint queued;
    int responds;
    int latency;
    int lead_seen;
    string what;

    verify = verify_mpacket();
    opening = cycle_at(real'(base) + 8.0 * 3000);
    what = $sformatf("port %0d, verify mPacket ending %0d line cycles before the express opening", port, lead);
    responds = respond_sent[port];

    // Queue one express transaction in the closed entry
    wait_time_ns(real'(base) + 8000.0);
    clear_bursts(port);
    queued = line_cycle;
    send(port, EXPRESS, 1);

    // Drive the first verify byte at the line edge after cycle start
    start = opening - lead - verify.data.size();
    wait_line_cycle(start - 2);
    #(INPUT_SKEW);
    while (line_cycle < start) begin
      @(posedge line_clk);
      #(INPUT_SKEW);
    end
    inject_burst(port, verify);

    wait_line_cycle(opening + 300);
    lead_seen = int'(opening - verify.last_cycle - 1);
    check(lead_seen == lead, "verify mPacket placed before the opening",
          $sformatf("%s: it ended %0d cycles before", what, lead_seen));
    frame = first_burst(port, EXPRESS, queued);
    latency = start_latency(frame, opening);
    note($sformatf("%s: express starts %0d cycles after the opening", what, latency));
    check(latency >= 0 && latency <= GATE_LATENCY_MAX,
          "Gate schedule: a waiting frame starts within 5 line cycles of its opening, whatever mPacket was received",
          $sformatf("%s: express frame started %0d line cycles after the opening", what, latency));

    // Allow the respond to wait up to the end of the next express window
    wait_time_ns(real'(base) + 2.0 * 8.0 * 3600);
    check(respond_sent[port] == responds + 1, "Verification: a received verify mPacket is answered with a respond",
          $sformatf("%s: %0d respond mPackets sent", what, respond_sent[port] - responds));
  endtask

  task automatic run_schedule();
    real base;

    note("bring-up, every class open");
    bring_up_open(0, 0);
    source.enable = 1;

    note("STATUS read right behind a COMMIT, and one cycle after it");
    status_behind_commit();

    note("past base time committed behind a step of 24,000 ns, 0, 3, 8 and 16 idle cycles after the COMMIT");
    base = now_ns() + LIST_LEAD_NS;
    for (int p = 0; p < NUM_PORTS; p++) begin
      program_list(p, past_running_list(), longint'(base));
      keep_bursts(p, 1);
    end
    wait_time_ns(base + LIST_SETTLE_NS);
    for (int p = 0; p < NUM_PORTS; p++)
      past_switch_trial(p, past_idle_cycles[p]);
    drain(40000.0, "past base times behind a step");

    note("verify mPackets received just before an express opening, without preemption");
    base = now_ns() + LIST_LEAD_NS;
    for (int p = 0; p < NUM_PORTS; p++) begin
      program_list(p, verify_list(), longint'(base) + 1000 * p);
      loopback[p] = 0;
    end
    fork
      verify_trial(0, longint'(base), verify_leads[0]);
      verify_trial(1, longint'(base) + 1000, verify_leads[1]);
      verify_trial(2, longint'(base) + 2000, verify_leads[2]);
      verify_trial(3, longint'(base) + 3000, verify_leads[3]);
    join
    drain(40000.0, "frames behind verify mPackets");
    for (int p = 0; p < NUM_PORTS; p++) begin
      loopback[p] = 1;
      keep_bursts(p, 0);
    end
    finish_run();
  endtask

  // Transmit frame cases
  typedef logic [63:0] payload_t[$];

  localparam logic [7:0] EXPRESS_GATE = 8'(1 << EXPRESS);
  localparam int FRAMES_MARGIN = 32;

  function automatic void append_payload(ref payload_t into, input payload_t more);
    foreach (more[i])
      into.push_back(more[i]);
  endfunction

  // Queue transactions for the source and return a copy of their data
  function automatic payload_t send_kept(input int port, input int klass, input int count);
    payload_t data;
    int queue;
    queue = queue_of(port, klass);
    send(port, klass, count);
    for (int i = pending[queue].size() - count; i < pending[queue].size(); i++)
      data.push_back(pending[queue][i]);
    return data;
  endfunction

  // Push one frame's worth of transactions, keep their data and let the frame close on the idle time
  task automatic send_frame_kept(input int port, input int klass, input int count, output payload_t data);
    data = send_kept(port, klass, count);
    while (pending[queue_of(port, klass)].size() > 0)
      @(posedge fabric_clk);
    wait_fabric(idle_close_value[port] + 16);
  endtask

  // Transactions of a frame sent whole, in wire order
  function automatic payload_t burst_payload(Frame burst);
    payload_t data;
    int at;
    bit last;

    // Skip the preamble, SMD-E and header template
    at = 22;
    last = 0;
    while (!last && at + 12 <= burst.data.size()) begin
      logic [63:0] word;
      last = burst.data[at + 3][7];
      for (int i = 0; i < 8; i++)
        word[63 - 8 * i -: 8] = burst.data[at + 4 + i];
      data.push_back(word);
      at += 12;
    end
    return data;
  endfunction

  // Every transaction of one class that the port sent from a line cycle on
  function automatic payload_t wire_payload(input int port, input int klass, input longint from_cycle);
    payload_t data;
    for (int i = 0; i < burst_count(port); i++) begin
      Frame burst;
      burst = burst_at(port, i);
      if (burst.first_cycle >= from_cycle && burst_class(burst) == klass)
        append_payload(data, burst_payload(burst));
    end
    return data;
  endfunction

  // The serial number of the bench's payload sits in bits 55:32
  function automatic void compare_payload(input payload_t expected, input payload_t actual, input string rule,
                                          input string what);
    int first;
    first = 0;
    while (first < expected.size() && first < actual.size() && expected[first] == actual[first])
      first++;
    if (first < expected.size() && first < actual.size())
      check(0, rule, $sformatf("%s: transaction %0d of %0d carries serial %0d (%016x), expected serial %0d (%016x)",
                               what, first, expected.size(), actual[first][55:32], actual[first],
                               expected[first][55:32], expected[first]));
    else
      check(first == expected.size() && first == actual.size(), rule,
            $sformatf("%s: %0d transactions sent, %0d expected, the first %0d in order", what, actual.size(),
                      expected.size(), first));
  endfunction

  // Wait until one port has sent and received everything accepted for it
  task automatic drain_port(input int port, input real limit_ns, input string what);
    real start;
    int left;
    start = $realtime;
    do begin
      wait_fabric(16);
      left = 0;
      for (int c = 0; c < NUM_CLASSES; c++)
        left += outstanding(port, c);
    end while ((left > 0 || wire_frames[port][0].size() + wire_frames[port][1].size() > 0) && $realtime - start < limit_ns);
    wait_fabric(64);
    check(left == 0, $sformatf("%s: every transaction of a rule-abiding source is sent", what),
          $sformatf("port %0d: %0d transactions not seen on the wire after %0d ns", port, left, longint'(limit_ns)));
    check(wire_frames[port][0].size() + wire_frames[port][1].size() == 0, $sformatf("%s: every frame received", what),
          $sformatf("port %0d: %0d sent frames not received", port, wire_frames[port][0].size() + wire_frames[port][1].size()));
  endtask

  function automatic word_queue_t full_queue_list();
    return '{entry(8'h00, 8000), entry(EXPRESS_GATE, 240)};
  endfunction

  function automatic word_queue_t full_queue_preempt_list();
    return '{entry(8'h01, 1000), entry(EXPRESS_GATE, 180)};
  endfunction

  function automatic word_queue_t drop_running_list(input int klass);
    return '{entry(8'h00, 6000), entry(8'(1 << klass), 2400)};
  endfunction

  function automatic word_queue_t drop_new_list(input int klass);
    return '{entry(8'(1 << klass), 600), entry(8'h00, 4800)};
  endfunction

  // Express frames against their window while the descriptor queue is full. A frame may take at most 15
  // transactions, since 26 + 12n line cycles must fit the 240-cycle window less WINDOW_MARGIN.
  task automatic full_queue_case(input int port, input real base);
    payload_t kept;
    payload_t part;
    payload_t later;
    int queue;
    int accepted;
    int window_limit;
    longint opening_cycle;
    longint from_cycle;
    longint cycle_ns;

    queue = queue_of(port, EXPRESS);
    window_limit = 240 - FRAMES_MARGIN;
    cycle_ns = list_cycle_ns(full_queue_list());
    wait_time_ns(base + 8.0 * 150);

    note($sformatf("port %0d: four one-transaction express frames fill the descriptor queue in the closed entry", port));
    for (int i = 0; i < 4; i++) begin
      send_frame_kept(port, EXPRESS, 1, part);
      append_payload(kept, part);
    end

    note($sformatf("port %0d: 20 more express transactions under the credit rule", port));
    append_payload(kept, send_kept(port, EXPRESS, 20));
    opening_cycle = cycle_at(base + 8.0 * 8000);
    wait_line_cycle(opening_cycle - 40);
    accepted = 20 - pending[queue].size();
    check(line_cycles(accepted) <= window_limit, "frame building: the open frame stops at its window limit while the descriptor queue is full",
          $sformatf("port %0d: %0d transactions taken into the open frame, %0d line cycles against %0d",
                    port, accepted, line_cycles(accepted), window_limit));
    check(tx_space[queue] === 1'b0 && pending[queue].size() > 0,
          "tx_space falls while the descriptor queue is full and the open frame is at its window limit",
          $sformatf("port %0d: tx_space bit %b with %0d of 20 transactions taken", port, tx_space[queue], accepted));

    wait_line_cycle(opening_cycle + 100);
    check(start_latency(first_burst(port, EXPRESS, 0), opening_cycle) inside {[0:GATE_LATENCY_MAX]},
          "a queued frame starts within 5 line cycles of its gate opening",
          $sformatf("port %0d: first express frame %0d line cycles after the opening", port,
                    start_latency(first_burst(port, EXPRESS, 0), opening_cycle)));

    note($sformatf("port %0d: drain the 24 transactions", port));
    drain_port(port, 5.0 * cycle_ns, "window limit with a full descriptor queue");
    compare_payload(kept, wire_payload(port, EXPRESS, 0), "every accepted transaction is sent once, in order",
                    $sformatf("port %0d express", port));
    for (int i = 0; i < burst_count(port); i++) begin
      int count;
      count = burst_payload(burst_at(port, i)).size();
      check(line_cycles(count) <= window_limit, "frame building: line time within the longest window less WINDOW_MARGIN",
            $sformatf("port %0d: express frame of %0d transactions takes %0d line cycles, limit %0d",
                      port, count, line_cycles(count), window_limit));
    end

    note($sformatf("port %0d: the express class keeps sending", port));
    from_cycle = line_cycle;
    later = send_kept(port, EXPRESS, 3);
    drain_port(port, 2.0 * cycle_ns, "express class after a full descriptor queue");
    compare_payload(later, wire_payload(port, EXPRESS, from_cycle), "the express class keeps sending",
                    $sformatf("port %0d express", port));
    expect_stat(port, TX_DROPPED, 0, "TX_DROPPED without a list switch");
  endtask

  // The same with preemption on. The express allowance of 80 and the margin leave 68 line cycles of the 180-cycle
  // window, less than the 72 of a one-transaction frame, so every express frame closes on its first transaction.
  task automatic full_queue_preempt_case(input int port, input real base);
    payload_t kept;
    payload_t part;

    wait_time_ns(base + 8.0 * 150);
    note($sformatf("port %0d: preemption on, four express frames and 20 more transactions behind 180-unit windows", port));
    for (int i = 0; i < 4; i++) begin
      send_frame_kept(port, EXPRESS, 1, part);
      append_payload(kept, part);
    end
    append_payload(kept, send_kept(port, EXPRESS, 20));
    drain_port(port, 20.0 * list_cycle_ns(full_queue_preempt_list()), "short express windows with preemption");
    compare_payload(kept, wire_payload(port, EXPRESS, 0), "every accepted transaction is sent once, in order",
                    $sformatf("port %0d express", port));
    expect_stat(port, TX_DROPPED, 0, "TX_DROPPED without a list switch");
  endtask

  // A frame dropped at a list switch while the frame ahead of it in the same class is on the wire. The source
  // waits for credit, so words of the frame on the wire that are freed too early are written again before
  // they are sent.
  task automatic drop_case(input int port, input int klass, input real base);
    payload_t first;
    payload_t dropped;
    payload_t third;
    payload_t fourth;
    payload_t later;
    payload_t expected;
    payload_t remaining;
    bit is_dropped[logic [63:0]];
    Frame sent;
    int queue;
    int dropped_count;
    int behind_count;
    real new_base;
    longint new_cycle;

    queue = queue_of(port, klass);
    wait_time_ns(base + 8.0 * 150);

    // Size the frames to the region. The four must fit in it together, or the source waits for credit until the
    // gate opens. A region of 172 transactions (class 0 at eight classes) takes frames of 30, 84, 27 and 27.
    dropped_count = (frame_limit(port, klass) < 110) ? frame_limit(port, klass) : 110;
    behind_count = (region_transactions(port, klass) - CREDIT_RESERVE - 30 - dropped_count) / 2;
    if (behind_count > 40)
      behind_count = 40;

    note($sformatf("port %0d: class %0d frames of 30, %0d, %0d and %0d transactions in the closed entry", port, klass,
                   dropped_count, behind_count, behind_count));
    send_frame_kept(port, klass, 30, first);
    send_frame_kept(port, klass, dropped_count, dropped);
    send_frame_kept(port, klass, behind_count, third);
    send_frame_kept(port, klass, behind_count, fourth);
    later = send_kept(port, klass, 50);
    wait_fabric(200);
    note($sformatf("port %0d: %0d of 50 further transactions taken, the rest wait for credit", port,
                   50 - pending[queue].size()));

    // Commit 2,100 line cycles ahead, inside the running list's closed entry
    new_base = 8.0 * $ceil((now_ns() + 8.0 * 2100) / 8.0);
    check(new_base < base + 8.0 * 6000, "bench: new base time inside the closed entry",
          $sformatf("port %0d: base %0d ns, closed entry ends at %0d ns", port, longint'(new_base),
                    longint'(base + 8.0 * 6000)));
    program_list(port, drop_new_list(klass), longint'(new_base));
    new_cycle = cycle_at(new_base);
    wait_time_ns(new_base + 8.0 * 600 + 200.0);

    expect_stat(port, TX_DROPPED, 1, "TX_DROPPED: a queued frame longer than the new longest window");
    sent = first_burst(port, klass, new_cycle);
    check(sent != null, "a frame that fits the new window starts at the base time",
          $sformatf("port %0d: no class %0d frame after the switch", port, klass));
    if (sent == null)
      return;
    compare_payload(first, burst_payload(sent),
                    "a frame on the wire carries its own transactions while the frame behind it is dropped",
                    $sformatf("port %0d first frame at the switch", port));

    // Take the dropped frame out of the scoreboard
    foreach (dropped[i])
      is_dropped[dropped[i]] = 1;
    foreach (expected_tx[queue][i])
      if (!is_dropped.exists(expected_tx[queue][i]))
        remaining.push_back(expected_tx[queue][i]);
    expected_tx[queue] = remaining;

    note($sformatf("port %0d: drain the frames behind the dropped one", port));
    drain_port(port, 5.0 * list_cycle_ns(drop_new_list(klass)), "frames behind a dropped frame");
    expected = third;
    append_payload(expected, fourth);
    append_payload(expected, later);
    compare_payload(expected, wire_payload(port, klass, sent.last_cycle + 1),
                    "every frame sent after a drop carries its own transactions, in order",
                    $sformatf("port %0d class %0d", port, klass));
    expect_stat(port, TX_DROPPED, 1, "TX_DROPPED: only the frame that no longer fits");
  endtask

  // A region moved as the register map allows: port disabled, class 0 empty
  task automatic region_case(input int port);
    int earlier;
    longint from_cycle;
    payload_t kept;

    wait_list_running(port);
    earlier = (NUM_CLASSES == 2) ? 130 : 30;
    note($sformatf("port %0d: %0d transactions through class 0 before the region change", port, earlier));
    send(port, 0, earlier);
    drain_port(port, 40000.0, "traffic before the region change");

    note($sformatf("port %0d: disable, move class 0, enable, and send 10 transactions", port));
    ahb.write_ok(port_reg(port, PORT_CONTROL), 32'h0);
    commit();
    region_value[port][0] = (NUM_CLASSES == 2) ? region(288, 152) : region(484, 28);
    ahb.write_ok(port_reg(port, REGION_BASE), region_value[port][0]);
    ahb.write_ok(port_reg(port, PORT_CONTROL), 32'h1);
    commit();
    from_cycle = line_cycle;
    kept = send_kept(port, 0, 10);
    drain_port(port, 40000.0, "traffic after the region change");
    compare_payload(kept, wire_payload(port, 0, from_cycle),
                    "every frame carries its own transactions after a region change with the port disabled",
                    $sformatf("port %0d class 0", port));
  endtask

  // Move the port to an open list once its full queue case is done
  task automatic full_queue_region_cases(input int port, input real base);
    real open_base;
    full_queue_case(port, base);
    open_base = 8.0 * $ceil((now_ns() + LIST_LEAD_NS) / 8.0);
    program_list(port, always_open(), longint'(open_base));
    wait_time_ns(open_base);
    region_case(port);
  endtask

  task automatic run_frames();
    real base;

    note("bring-up: one class per list on every port, class 0 on port 0 and the express class on the others");
    reset_all();
    default_templates();
    for (int p = 0; p < NUM_PORTS; p++) begin
      default_settings(p);
      if (p == 0)
        wide_regions(p);
      if (p == 1)
        port_control_value[p] = control(1, 0, 0);
      write_templates(p);
      write_settings(p);
      ahb.write_ok(port_reg(p, WINDOW_MARGIN), 32'(FRAMES_MARGIN));
      keep_bursts(p, 1);
    end
    commit();
    base = 8.0 * $ceil((now_ns() + LIST_LEAD_NS) / 8.0);
    program_list(0, drop_running_list(0), longint'(base));
    program_list(1, full_queue_preempt_list(), longint'(base));
    program_list(2, drop_running_list(EXPRESS), longint'(base));
    program_list(3, full_queue_list(), longint'(base));
    for (int p = 0; p < NUM_PORTS; p++) begin
      schedule_checked[p] = 1;
      schedule_from_cycle[p] = cycle_at(base);
    end
    source.enable = 1;
    source.check_ready = 1;

    fork
      drop_case(0, 0, base);
      full_queue_preempt_case(1, base);
      drop_case(2, EXPRESS, base);
      full_queue_region_cases(3, base);
    join
    finish_run();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    current_test = test_name;
    tx_blocked_required = 0;
    asleep_required = 0;
    ahb_idle_required = 0;
    still_required = 0;
    still_faults = 0;
    time_base_cycle = 0;
    time_base_ns = 0.0;
    time_rate_ns = 8.0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      loopback[p] = 1;
      tolerate_wire_errors[p] = 0;
      schedule_checked[p] = 0;
      schedule_switch_ns[p] = 0;
      schedule_base_ns[p] = 0;
      previous_base_ns[p] = 0;
      schedule_cycle_ns[p] = 1;
      previous_cycle_ns[p] = 1;
      held_step[p] = -1;
      port_preempt[p] = 0;
      port_frag_size[p] = 0;
    end
    $display("%s: start", test_name);
    check_bench_crc();
    case (test_name)
      "workload": begin watchdog_ns = 1.0e6; fork run_workload(); join_none end
      "figures":  begin watchdog_ns = 0.4e6; fork run_figures(); join_none end
      "preempt":  begin watchdog_ns = 0.8e6; fork run_preempt(); join_none end
      "resets":   begin watchdog_ns = 1.4e6; fork run_resets(); join_none end
      "power":    begin watchdog_ns = 0.4e6; fork run_power(); join_none end
      "tap":      begin watchdog_ns = 2.0e6; fork run_tap(); join_none end
      "ahb":      begin watchdog_ns = 0.8e6; fork run_ahb(); join_none end
      "review":   begin watchdog_ns = 1.4e6; fork run_review(); join_none end
      "switch":   begin watchdog_ns = 2.0e6; fork run_switch(); join_none end
      "frames":   begin watchdog_ns = 0.8e6; fork run_frames(); join_none end
      "schedule": begin watchdog_ns = 0.8e6; fork run_schedule(); join_none end
      default: begin
        $display("%s: unknown run", test_name);
        $display("BENCH FAIL unknown run %s", test_name);
        $finish;
      end
    endcase
    #(watchdog_ns);
    $display("%s: watchdog expired at %0d ns in step \"%s\" after %0d checks, %0d failed",
             test_name, $time, current_step, checks, errors);
    $display("BENCH FAIL watchdog in step %s", current_step);
    $finish;
  end

endmodule
