// Davao-TAS top level

module davao_tas
  import tas_pkg::*;
(
  // AHB-Lite slave
  input  logic                              ahb_hsel,
  input  logic [15:0]                       ahb_haddr,
  input  logic [1:0]                        ahb_htrans,
  input  logic                              ahb_hwrite,
  input  logic [2:0]                        ahb_hsize,
  input  logic [31:0]                       ahb_hwdata,
  input  logic                              ahb_hready,
  output logic                              ahb_hreadyout,
  output logic                              ahb_hresp,
  output logic [31:0]                       ahb_hrdata,

  // Transmit stream
  input  logic                              tx_valid,
  output logic                              tx_ready,
  input  logic [63:0]                       tx_data,
  input  logic [1:0]                        tx_port,
  input  logic [CLASS_BITS-1:0]             tx_class,
  output logic [NUM_PORTS*NUM_CLASSES-1:0]  tx_space,

  // Receive stream
  output logic                              rx_valid,
  input  logic                              rx_ready,
  output logic [63:0]                       rx_data,
  output logic [1:0]                        rx_port,
  output logic                              rx_express,
  output logic                              rx_last,
  output logic [2:0]                        rx_bytes,
  output logic                              rx_error,

  // Ethernet ports
  output logic [7:0]                        gmii0_txd,
  output logic                              gmii0_tx_en,
  input  logic [7:0]                        gmii0_rxd,
  input  logic                              gmii0_rx_dv,
  input  logic                              gmii0_rx_er,
  output logic [7:0]                        gmii1_txd,
  output logic                              gmii1_tx_en,
  input  logic [7:0]                        gmii1_rxd,
  input  logic                              gmii1_rx_dv,
  input  logic                              gmii1_rx_er,
  output logic [7:0]                        gmii2_txd,
  output logic                              gmii2_tx_en,
  input  logic [7:0]                        gmii2_rxd,
  input  logic                              gmii2_rx_dv,
  input  logic                              gmii2_rx_er,
  output logic [7:0]                        gmii3_txd,
  output logic                              gmii3_tx_en,
  input  logic [7:0]                        gmii3_rxd,
  input  logic                              gmii3_rx_dv,
  input  logic                              gmii3_rx_er,

  // Test access port
  input  logic                              tck,
  input  logic                              tms,
  input  logic                              tdi,
  output logic                              tdo,
  output logic                              tdo_en,
  input  logic                              trst_n,

  // Power control
  input  logic                              pm_sleep_req,
  input  logic                              pm_power_good,
  output logic                              pm_sleep_ack,

  // Clocks and resets
  input  logic                              line_clk,
  input  logic                              line_rst_n,
  input  logic                              fabric_clk,
  input  logic                              fabric_rst_n
);

  // Clocks and resets inside the block
  logic line_clk_root;
  logic fabric_clk_root;
  logic datapath_line_clk;
  logic datapath_fabric_clk;
  logic line_rst_n_sync;
  logic fabric_rst_n_sync;
  logic datapath_line_rst_n;
  logic datapath_fabric_rst_n;
  logic line_up_in_fabric;
  logic fabric_up_in_line;

  // Test control
  logic                  test_mode;
  logic                  scan_enable;
  logic                  capture_line;
  logic                  capture_fabric;
  logic [NUM_CHAINS-1:0] chain_in;
  logic [NUM_CHAINS-1:0] chain_out;

  // Power sequencing
  logic datapath_drain;
  logic datapath_drained;
  logic datapath_clock_enable;
  logic datapath_reset;
  logic isolate_n;
  logic [NUM_PORTS+1:0] isolate_copy_n;
  logic datapath_on;
  logic status_read_open;

  // Register bus
  logic        bus_request;
  logic        bus_write;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_capture;
  logic        bus_done;
  logic        bus_error;
  logic [31:0] bus_rdata;

  // Configuration
  fabric_port_cfg_t [NUM_PORTS-1:0] fabric_cfg;
  line_port_cfg_t   [NUM_PORTS-1:0] admin_line_cfg;
  line_port_cfg_t   [NUM_PORTS-1:0] line_cfg;
  logic [31:0]                      admin_incr_ns;
  logic [31:0]                      admin_incr_frac;
  logic [63:0]                      admin_offset;
  logic                             commit_request;
  logic                             commit_step;
  logic                             commit_busy;
  logic [NUM_PORTS-1:0][63:0]       admin_base_time;
  logic [NUM_PORTS-1:0][5:0]        admin_length;

  // Mailbox into the line domain
  logic        mailbox_request;
  logic        mailbox_write;
  logic [15:0] mailbox_addr;
  logic [31:0] mailbox_wdata;
  logic        mailbox_done;
  logic        mailbox_error;
  logic [31:0] mailbox_rdata;

  // Time base
  logic [31:0] time_incr_ns;
  logic [31:0] time_incr_frac;
  logic [63:0] time_offset;
  logic        time_step;
  logic [63:0] time_ns;
  logic        time_tick;

  // Schedulers
  logic [NUM_PORTS-1:0]                  switch_request;
  logic [NUM_PORTS-1:0][63:0]            switch_base_time;
  logic [NUM_PORTS-1:0][5:0]             switch_length;
  logic [NUM_PORTS-1:0]                  switch_pending;
  logic [NUM_PORTS-1:0]                  switch_settling;
  logic [NUM_PORTS-1:0]                  running_bank;
  logic [NUM_PORTS-1:0]                  list_running;
  logic [NUM_PORTS-1:0][5:0]             current_entry;
  logic [NUM_PORTS-1:0][NUM_CLASSES-1:0] class_can_open;
  logic [NUM_PORTS-1:0]                  walker_request;
  logic [NUM_PORTS-1:0][6:0]             walker_addr;
  logic [NUM_PORTS-1:0]                  walker_valid;
  logic [NUM_PORTS-1:0][31:0]            walker_data;
  gate_state_t [NUM_PORTS-1:0]           gate;

  // List memories
  logic [1:0]       list_mailbox_request;
  logic             list_mailbox_write;
  logic [7:0]       list_mailbox_addr;
  logic [31:0]      list_mailbox_wdata;
  logic [1:0]       list_mailbox_done;
  logic [1:0][31:0] list_mailbox_rdata;
  logic             list_bist_enable;
  logic             list_bist_write;
  logic             list_bist_read;
  logic [7:0]       list_bist_addr;
  logic [31:0]      list_bist_wdata;
  logic [1:0][31:0] list_bist_rdata;

  // Template fetch, datapath side before the clamps
  logic [NUM_PORTS-1:0]       template_request_raw;
  logic [NUM_PORTS-1:0]       template_first_raw;
  logic [NUM_PORTS-1:0][4:0]  template_addr_raw;
  logic [NUM_PORTS-1:0]       template_request;
  logic [NUM_PORTS-1:0]       template_first;
  logic [NUM_PORTS-1:0][4:0]  template_addr;
  logic [NUM_PORTS-1:0]       template_valid;
  logic [NUM_PORTS-1:0][31:0] template_data;

  // Statistics
  logic [7:0]  line_stat_addr;
  logic [31:0] line_stat_data_raw;
  logic [31:0] line_stat_data;
  logic [7:0]  fabric_stat_addr;
  logic [31:0] fabric_stat_data_raw;
  logic [31:0] fabric_stat_data;
  logic [NUM_PORTS-1:0][1:0] verify_state_raw;
  logic [NUM_PORTS-1:0][1:0] verify_state;

  // Memory BIST
  logic mbist_list_run_tck;
  logic mbist_buffer_run_tck;
  logic mbist_list_run_fabric;
  logic mbist_buffer_run_fabric;
  logic mbist_list_run_tck_synced;
  logic mbist_buffer_run_tck_synced;
  logic mbist_list_run_fabric_synced;
  logic mbist_buffer_run_fabric_synced;
  logic mbist_list_run;
  logic mbist_buffer_run;
  logic mbist_list_done;
  logic mbist_list_fail;
  logic mbist_buffer_done_raw;
  logic mbist_buffer_fail_raw;
  logic mbist_buffer_done;
  logic mbist_buffer_fail;

  // Datapath outputs before the clamps
  logic                             tx_ready_raw;
  logic [NUM_PORTS*NUM_CLASSES-1:0] tx_space_raw;
  logic                             rx_valid_raw;
  logic [63:0]                      rx_data_raw;
  logic [1:0]                       rx_port_raw;
  logic                             rx_express_raw;
  logic                             rx_last_raw;
  logic [2:0]                       rx_bytes_raw;
  logic                             rx_error_raw;
  logic [NUM_PORTS-1:0][7:0]        gmii_txd_raw;
  logic [NUM_PORTS-1:0]             gmii_tx_en_raw;
  logic [NUM_PORTS-1:0][7:0]        gmii_txd;
  logic [NUM_PORTS-1:0]             gmii_tx_en;
  logic [NUM_PORTS-1:0][7:0]        gmii_rxd;
  logic [NUM_PORTS-1:0]             gmii_rx_dv;
  logic [NUM_PORTS-1:0]             gmii_rx_er;
  logic                             datapath_drained_raw;

  // Chain tails are joined by scan insertion
  assign chain_out = '0;

  // Clocks, test muxes, datapath clock gates and reset synchronisers
  tas_clock_control u_clock_control (
    .line_clk(line_clk),
    .fabric_clk(fabric_clk),
    .tck(tck),
    .line_rst_n(line_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .capture_line(capture_line),
    .capture_fabric(capture_fabric),
    .datapath_clock_enable(datapath_clock_enable),
    .datapath_reset(datapath_reset),
    .line_clk_root(line_clk_root),
    .fabric_clk_root(fabric_clk_root),
    .datapath_line_clk(datapath_line_clk),
    .datapath_fabric_clk(datapath_fabric_clk),
    .line_rst_n_sync(line_rst_n_sync),
    .fabric_rst_n_sync(fabric_rst_n_sync),
    .datapath_line_rst_n(datapath_line_rst_n),
    .datapath_fabric_rst_n(datapath_fabric_rst_n),
    .line_up_in_fabric(line_up_in_fabric),
    .fabric_up_in_line(fabric_up_in_line)
  );

  // Test access port
  tas_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .capture_line(capture_line),
    .capture_fabric(capture_fabric),
    .chain_in(chain_in),
    .chain_out(chain_out),
    .mbist_list_run(mbist_list_run_tck),
    .mbist_buffer_run(mbist_buffer_run_tck),
    .mbist_list_done(mbist_list_done),
    .mbist_list_fail(mbist_list_fail),
    .mbist_buffer_done(mbist_buffer_done),
    .mbist_buffer_fail(mbist_buffer_fail)
  );

  // Power-down sequencer
  tas_power_sequencer #(
    .CLAMP_COPIES(NUM_PORTS+2)
  ) u_power_sequencer (
    .clk(fabric_clk_root),
    .rst_n(fabric_rst_n_sync),
    .pm_sleep_req(pm_sleep_req),
    .pm_power_good(pm_power_good),
    .test_mode(test_mode),
    .datapath_drained(datapath_drained),
    .status_read_open(status_read_open),
    .datapath_drain(datapath_drain),
    .datapath_clock_enable(datapath_clock_enable),
    .datapath_reset(datapath_reset),
    .isolate_n(isolate_n),
    .isolate_copy_n(isolate_copy_n),
    .pm_sleep_ack(pm_sleep_ack),
    .datapath_on(datapath_on)
  );

  // AHB-Lite slave and registers
  tas_ahb_slave u_ahb_slave (
    .clk(fabric_clk_root),
    .rst_n(fabric_rst_n_sync),
    .test_mode(test_mode),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .hrdata(ahb_hrdata),
    .bus_request(bus_request),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_capture(bus_capture),
    .bus_done(bus_done),
    .bus_error(bus_error),
    .bus_rdata(bus_rdata)
  );

  tas_registers u_registers (
    .clk(fabric_clk_root),
    .rst_n(fabric_rst_n_sync),
    .test_mode(test_mode),
    .bus_request(bus_request),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_capture(bus_capture),
    .bus_done(bus_done),
    .bus_error(bus_error),
    .bus_rdata(bus_rdata),
    .fabric_cfg(fabric_cfg),
    .admin_line_cfg(admin_line_cfg),
    .admin_incr_ns(admin_incr_ns),
    .admin_incr_frac(admin_incr_frac),
    .admin_offset(admin_offset),
    .commit_request(commit_request),
    .commit_step(commit_step),
    .commit_busy(commit_busy),
    .admin_base_time(admin_base_time),
    .admin_length(admin_length),
    .mailbox_request(mailbox_request),
    .mailbox_write(mailbox_write),
    .mailbox_addr(mailbox_addr),
    .mailbox_wdata(mailbox_wdata),
    .mailbox_done(mailbox_done),
    .mailbox_error(mailbox_error),
    .mailbox_rdata(mailbox_rdata),
    .fabric_stat_addr(fabric_stat_addr),
    .fabric_stat_data(fabric_stat_data),
    .datapath_on(datapath_on),
    .status_read_open(status_read_open),
    .pm_sleep_ack(pm_sleep_ack),
    .mbist_list_done(mbist_list_done),
    .mbist_list_fail(mbist_list_fail),
    .mbist_buffer_done(mbist_buffer_done),
    .mbist_buffer_fail(mbist_buffer_fail),
    .mbist_list_run(mbist_list_run_fabric),
    .mbist_buffer_run(mbist_buffer_run_fabric)
  );

  // Committed configuration and mailbox into the line domain
  tas_config_sync u_config_sync (
    .fabric_clk(fabric_clk_root),
    .fabric_rst_n(fabric_rst_n_sync),
    .line_clk(line_clk_root),
    .line_rst_n(line_rst_n_sync),
    .test_mode(test_mode),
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
    .list_request(list_mailbox_request),
    .list_write(list_mailbox_write),
    .list_addr(list_mailbox_addr),
    .list_wdata(list_mailbox_wdata),
    .list_done(list_mailbox_done),
    .list_rdata(list_mailbox_rdata),
    .list_bist_enable(list_bist_enable),
    .line_stat_addr(line_stat_addr),
    .line_stat_data(line_stat_data)
  );

  // Network time
  tas_time_base u_time_base (
    .clk(line_clk_root),
    .rst_n(line_rst_n_sync),
    .incr_ns(time_incr_ns),
    .incr_frac(time_incr_frac),
    .offset(time_offset),
    .step(time_step),
    .time_ns(time_ns),
    .tick(time_tick)
  );

  // Gate schedulers, one per port
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_scheduler
    tas_gate_scheduler u_gate_scheduler (
      .clk(line_clk_root),
      .rst_n(line_rst_n_sync),
      .test_mode(test_mode),
      .time_ns(time_ns),
      .time_step(time_step),
      .port_enable(line_cfg[port].port_enable),
      .switch_request(switch_request[port]),
      .switch_base_time(switch_base_time[port]),
      .switch_length(switch_length[port]),
      .switch_pending(switch_pending[port]),
      .switch_settling(switch_settling[port]),
      .running_bank(running_bank[port]),
      .list_running(list_running[port]),
      .current_entry(current_entry[port]),
      .class_can_open(class_can_open[port]),
      .read_request(walker_request[port]),
      .read_addr(walker_addr[port]),
      .read_valid(walker_valid[port]),
      .read_data(walker_data[port]),
      .gate(gate[port])
    );
  end

  // List memories, one for each pair of ports
  for (genvar pair = 0; pair < 2; pair++) begin : g_list_memory
    tas_list_memory u_list_memory (
      .clk(line_clk_root),
      .rst_n(line_rst_n_sync),
      .walker_request(walker_request[2*pair +: 2]),
      .walker_addr(walker_addr[2*pair +: 2]),
      .walker_valid(walker_valid[2*pair +: 2]),
      .walker_data(walker_data[2*pair +: 2]),
      .template_request(template_request[2*pair +: 2]),
      .template_first(template_first[2*pair +: 2]),
      .template_addr(template_addr[2*pair +: 2]),
      .template_valid(template_valid[2*pair +: 2]),
      .template_data(template_data[2*pair +: 2]),
      .mailbox_request(list_mailbox_request[pair]),
      .mailbox_write(list_mailbox_write),
      .mailbox_addr(list_mailbox_addr),
      .mailbox_wdata(list_mailbox_wdata),
      .mailbox_done(list_mailbox_done[pair]),
      .mailbox_rdata(list_mailbox_rdata[pair]),
      .bist_enable(list_bist_enable),
      .bist_write(list_bist_write),
      .bist_read(list_bist_read),
      .bist_addr(list_bist_addr),
      .bist_wdata(list_bist_wdata),
      .bist_rdata(list_bist_rdata[pair])
    );
  end

  // Memory BIST requests from the TAP and the registers
  tas_sync u_list_run_tck_sync (
    .clk(line_clk_root),
    .rst_n(line_rst_n_sync),
    .d(mbist_list_run_tck),
    .q(mbist_list_run_tck_synced)
  );

  tas_sync u_buffer_run_tck_sync (
    .clk(line_clk_root),
    .rst_n(line_rst_n_sync),
    .d(mbist_buffer_run_tck),
    .q(mbist_buffer_run_tck_synced)
  );

  tas_sync u_list_run_fabric_sync (
    .clk(line_clk_root),
    .rst_n(line_rst_n_sync),
    .d(mbist_list_run_fabric),
    .q(mbist_list_run_fabric_synced)
  );

  tas_sync u_buffer_run_fabric_sync (
    .clk(line_clk_root),
    .rst_n(line_rst_n_sync),
    .d(mbist_buffer_run_fabric),
    .q(mbist_buffer_run_fabric_synced)
  );

  assign mbist_list_run = mbist_list_run_tck_synced | mbist_list_run_fabric_synced;
  assign mbist_buffer_run = mbist_buffer_run_tck_synced | mbist_buffer_run_fabric_synced;

  // March test of the list macros
  tas_mbist #(
    .NUM_MACROS(2),
    .ADDR_BITS(8)
  ) u_list_mbist (
    .clk(line_clk_root),
    .test_mode(test_mode),
    .rst_n(line_rst_n_sync),
    .run(mbist_list_run),
    .done(mbist_list_done),
    .fail(mbist_list_fail),
    .bist_enable(list_bist_enable),
    .bist_write(list_bist_write),
    .bist_read(list_bist_read),
    .bist_addr(list_bist_addr),
    .bist_wdata(list_bist_wdata),
    .bist_rdata(list_bist_rdata)
  );

  // Switched datapath
  assign gmii_rxd = {gmii3_rxd, gmii2_rxd, gmii1_rxd, gmii0_rxd};
  assign gmii_rx_dv = {gmii3_rx_dv, gmii2_rx_dv, gmii1_rx_dv, gmii0_rx_dv};
  assign gmii_rx_er = {gmii3_rx_er, gmii2_rx_er, gmii1_rx_er, gmii0_rx_er};

  tas_datapath u_datapath (
    .line_clk(datapath_line_clk),
    .fabric_clk(datapath_fabric_clk),
    .line_rst_n(datapath_line_rst_n),
    .fabric_rst_n(datapath_fabric_rst_n),
    .line_up_in_fabric(line_up_in_fabric),
    .fabric_up_in_line(fabric_up_in_line),
    .test_mode(test_mode),
    .tx_valid(tx_valid),
    .tx_data(tx_data),
    .tx_port(tx_port),
    .tx_class(tx_class),
    .tx_ready(tx_ready_raw),
    .tx_space(tx_space_raw),
    .rx_valid(rx_valid_raw),
    .rx_ready(rx_ready),
    .rx_data(rx_data_raw),
    .rx_port(rx_port_raw),
    .rx_express(rx_express_raw),
    .rx_last(rx_last_raw),
    .rx_bytes(rx_bytes_raw),
    .rx_error(rx_error_raw),
    .gmii_txd(gmii_txd_raw),
    .gmii_tx_en(gmii_tx_en_raw),
    .gmii_rxd(gmii_rxd),
    .gmii_rx_dv(gmii_rx_dv),
    .gmii_rx_er(gmii_rx_er),
    .fabric_cfg(fabric_cfg),
    .line_cfg(line_cfg),
    .gate(gate),
    .time_tick(time_tick),
    .template_request(template_request_raw),
    .template_first(template_first_raw),
    .template_addr(template_addr_raw),
    .template_valid(template_valid),
    .template_data(template_data),
    .line_stat_addr(line_stat_addr),
    .line_stat_data(line_stat_data_raw),
    .fabric_stat_addr(fabric_stat_addr),
    .fabric_stat_data(fabric_stat_data_raw),
    .verify_state(verify_state_raw),
    .drain(datapath_drain),
    .drained(datapath_drained_raw),
    .mbist_run(mbist_buffer_run),
    .mbist_done(mbist_buffer_done_raw),
    .mbist_fail(mbist_buffer_fail_raw)
  );

  // Isolation clamps on every datapath output
  // The stream and GMII clamps take copies of the clamp register, to meet
  // their port budgets at the die edge
  tas_clamp_and #(.WIDTH(1)) u_clamp_tx_ready (
    .enable_n(isolate_copy_n[1]),
    .d(tx_ready_raw),
    .q(tx_ready)
  );

  tas_clamp_and #(.WIDTH(NUM_PORTS*NUM_CLASSES)) u_clamp_tx_space (
    .enable_n(isolate_copy_n[1]),
    .d(tx_space_raw),
    .q(tx_space)
  );

  tas_clamp_and #(.WIDTH(73)) u_clamp_rx (
    .enable_n(isolate_copy_n[0]),
    .d({rx_valid_raw, rx_data_raw, rx_port_raw, rx_express_raw, rx_last_raw, rx_bytes_raw, rx_error_raw}),
    .q({rx_valid, rx_data, rx_port, rx_express, rx_last, rx_bytes, rx_error})
  );

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_gmii_clamp
    tas_clamp_and #(.WIDTH(9)) u_clamp_gmii (
      .enable_n(isolate_copy_n[port+2]),
      .d({gmii_tx_en_raw[port], gmii_txd_raw[port]}),
      .q({gmii_tx_en[port], gmii_txd[port]})
    );
  end

  assign gmii0_txd = gmii_txd[0];
  assign gmii1_txd = gmii_txd[1];
  assign gmii2_txd = gmii_txd[2];
  assign gmii3_txd = gmii_txd[3];
  assign gmii0_tx_en = gmii_tx_en[0];
  assign gmii1_tx_en = gmii_tx_en[1];
  assign gmii2_tx_en = gmii_tx_en[2];
  assign gmii3_tx_en = gmii_tx_en[3];

  tas_clamp_and #(.WIDTH(NUM_PORTS*7)) u_clamp_template (
    .enable_n(isolate_n),
    .d({template_request_raw, template_first_raw, template_addr_raw}),
    .q({template_request, template_first, template_addr})
  );

  tas_clamp_and #(.WIDTH(64)) u_clamp_statistics (
    .enable_n(isolate_n),
    .d({line_stat_data_raw, fabric_stat_data_raw}),
    .q({line_stat_data, fabric_stat_data})
  );

  tas_clamp_and #(.WIDTH(2*NUM_PORTS+3)) u_clamp_status (
    .enable_n(isolate_n),
    .d({verify_state_raw, datapath_drained_raw, mbist_buffer_done_raw, mbist_buffer_fail_raw}),
    .q({verify_state, datapath_drained, mbist_buffer_done, mbist_buffer_fail})
  );

endmodule
