// Switched datapath

module tas_datapath
  import tas_pkg::*;
(
  input  logic                              line_clk,
  input  logic                              fabric_clk,
  input  logic                              line_rst_n,
  input  logic                              fabric_rst_n,
  input  logic                              line_up_in_fabric,
  input  logic                              fabric_up_in_line,
  input  logic                              test_mode,

  // Transmit stream
  input  logic                              tx_valid,
  input  logic [63:0]                       tx_data,
  input  logic [1:0]                        tx_port,
  input  logic [CLASS_BITS-1:0]             tx_class,
  output logic                              tx_ready,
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
  output logic [NUM_PORTS-1:0][7:0]         gmii_txd,
  output logic [NUM_PORTS-1:0]              gmii_tx_en,
  input  logic [NUM_PORTS-1:0][7:0]         gmii_rxd,
  input  logic [NUM_PORTS-1:0]              gmii_rx_dv,
  input  logic [NUM_PORTS-1:0]              gmii_rx_er,

  // Configuration and gate state
  input  fabric_port_cfg_t [NUM_PORTS-1:0]  fabric_cfg,
  input  line_port_cfg_t   [NUM_PORTS-1:0]  line_cfg,
  input  gate_state_t      [NUM_PORTS-1:0]  gate,
  input  logic                              time_tick,

  // Header template fetch
  output logic [NUM_PORTS-1:0]              template_request,
  output logic [NUM_PORTS-1:0]              template_first,
  output logic [NUM_PORTS-1:0][4:0]         template_addr,
  input  logic [NUM_PORTS-1:0]              template_valid,
  input  logic [NUM_PORTS-1:0][31:0]        template_data,

  // Statistics and status
  input  logic [7:0]                        line_stat_addr,
  output logic [31:0]                       line_stat_data,
  input  logic [7:0]                        fabric_stat_addr,
  output logic [31:0]                       fabric_stat_data,
  output logic [NUM_PORTS-1:0][1:0]         verify_state,

  // Power-down drain, fabric domain
  input  logic                              drain,
  output logic                              drained,

  // Memory BIST, line domain
  input  logic                              mbist_run,
  output logic                              mbist_done,
  output logic                              mbist_fail
);

  // Transmit ingress
  logic [NUM_PORTS-1:0]                  queue_valid;
  logic [CLASS_BITS-1:0]                 queue_class;
  logic [63:0]                           queue_data;
  logic [NUM_PORTS-1:0][NUM_CLASSES-1:0] queue_credit;
  logic [NUM_PORTS-1:0][NUM_CLASSES-1:0] queue_room;
  logic [NUM_PORTS-1:0][31:0]            refused_count;
  logic                                  ingress_idle;

  tas_tx_ingress u_tx_ingress (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .test_mode(test_mode),
    .line_up(line_up_in_fabric),
    .drain(drain),
    .tx_valid(tx_valid),
    .tx_data(tx_data),
    .tx_port(tx_port),
    .tx_class(tx_class),
    .tx_ready(tx_ready),
    .tx_space(tx_space),
    .queue_valid(queue_valid),
    .queue_class(queue_class),
    .queue_data(queue_data),
    .queue_credit(queue_credit),
    .queue_room(queue_room),
    .refused_count(refused_count),
    .idle(ingress_idle)
  );

  // Gate state retiming at the west edge
  gate_state_t [NUM_PORTS-1:0] gate_west;

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      gate_west <= '0;
    end else begin
      gate_west <= gate;
    end
  end

  // Per-port transmit and receive
  logic [NUM_PORTS-1:0]                   port_tx_idle;
  logic [NUM_PORTS-1:0]                   port_rx_idle;
  logic [NUM_PORTS-1:0]                   aggregator_idle;
  logic [NUM_PORTS-1:0][31:0]             no_window_count;
  logic [NUM_PORTS-1:0][31:0]             port_stat_data;

  logic [NUM_PORTS-1:0]                   rx_read_enable;
  logic [NUM_PORTS-1:0][8:0]              rx_read_addr;
  logic [NUM_PORTS-1:0][31:0]             rx_read_data;
  logic [NUM_PORTS-1:0][1:0][9:0]         rx_written_gray;
  logic [NUM_PORTS-1:0][1:0][9:0]         rx_read_gray;
  logic [NUM_PORTS-1:0]                   rx_marker_valid;
  rx_marker_t [NUM_PORTS-1:0]             rx_marker;
  logic [NUM_PORTS-1:0]                   rx_marker_pop;

  logic                                   bist_enable;
  logic                                   bist_write;
  logic                                   bist_read;
  logic [8:0]                             bist_addr;
  logic [31:0]                            bist_wdata;
  logic [3*NUM_PORTS-1:0][31:0]           bist_rdata;

  logic [NUM_PORTS-1:0] line_drain;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port

    // Bring the drain request to each port with its own synchroniser, because
    // one flop driving all four ports across the strip misses the line period
    tas_sync u_drain_sync (
      .clk(line_clk),
      .rst_n(line_rst_n),
      .d(drain),
      .q(line_drain[port])
    );

    // Retime the fabric-up level near each unit of the port, because one
    // synchroniser at the west end cannot drive all four ports across the
    // strip in a cycle, and one register per port still fans out to every
    // register of its units
    logic fabric_up_aggregator;
    logic fabric_up_selector;
    logic fabric_up_merge;
    logic fabric_up_reassembly;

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

    tas_copy_reg u_fabric_up_merge (
      .clk(line_clk),
      .rst_n(line_rst_n),
      .d(fabric_up_in_line),
      .q(fabric_up_merge)
    );

    tas_copy_reg u_fabric_up_reassembly (
      .clk(line_clk),
      .rst_n(line_rst_n),
      .d(fabric_up_in_line),
      .q(fabric_up_reassembly)
    );

    // Retime the line-up level beside the receive units
    // The wire from the synchroniser at the west end to the receive egress
    // takes a quarter of the fabric period. A line reset can then reach these
    // units up to two cycles after their pointer synchronisers, so the receive
    // side registers every pointer twice before it acts on it. The transmit
    // units keep the synchroniser's output, because a copy there let tx_space
    // rise for a full queue in the cycle before tx_ready fell.
    logic line_up_reassembly;

    tas_copy_reg u_line_up_reassembly (
      .clk(fabric_clk),
      .rst_n(fabric_rst_n),
      .d(line_up_in_fabric),
      .q(line_up_reassembly)
    );

    // Gate state retiming near the port
    gate_state_t gate_port;

    always_ff @(posedge line_clk or negedge line_rst_n) begin
      if (!line_rst_n) begin
        gate_port <= '0;
      end else begin
        gate_port <= gate_west[port];
      end
    end

    // Transmit buffers
    logic        express_write_enable;
    logic [8:0]  express_write_addr;
    logic [31:0] express_write_data;
    logic        express_read_enable;
    logic [8:0]  express_read_addr;
    logic [31:0] express_read_data;
    logic        preempt_write_enable;
    logic [8:0]  preempt_write_addr;
    logic [31:0] preempt_write_data;
    logic        preempt_read_enable;
    logic [8:0]  preempt_read_addr;
    logic [31:0] preempt_read_data;

    tas_sram_2p_512x32 u_express_buffer (
      .write_clk(fabric_clk),
      .write_enable(express_write_enable),
      .write_addr(express_write_addr),
      .write_data(express_write_data),
      .read_clk(line_clk),
      .read_enable(express_read_enable),
      .read_addr(express_read_addr),
      .read_data(express_read_data),
      .bist_enable(bist_enable),
      .bist_clk(line_clk),
      .bist_write(bist_write),
      .bist_read(bist_read),
      .bist_addr(bist_addr),
      .bist_wdata(bist_wdata),
      .bist_rdata(bist_rdata[3*port])
    );

    tas_sram_2p_512x32 u_preempt_buffer (
      .write_clk(fabric_clk),
      .write_enable(preempt_write_enable),
      .write_addr(preempt_write_addr),
      .write_data(preempt_write_data),
      .read_clk(line_clk),
      .read_enable(preempt_read_enable),
      .read_addr(preempt_read_addr),
      .read_data(preempt_read_data),
      .bist_enable(bist_enable),
      .bist_clk(line_clk),
      .bist_write(bist_write),
      .bist_read(bist_read),
      .bist_addr(bist_addr),
      .bist_wdata(bist_wdata),
      .bist_rdata(bist_rdata[3*port+1])
    );

    // Frame building
    logic [NUM_CLASSES-1:0]            descriptor_valid;
    tx_descriptor_t [NUM_CLASSES-1:0]  descriptor;
    logic [NUM_CLASSES-1:0]            descriptor_pop;
    logic [NUM_CLASSES-1:0][8:0]       release_gray;

    tas_tx_aggregator u_tx_aggregator (
      .fabric_clk(fabric_clk),
      .fabric_rst_n(fabric_rst_n),
      .line_clk(line_clk),
      .line_rst_n(line_rst_n),
      .test_mode(test_mode),
      .line_up(line_up_in_fabric),
      .fabric_up(fabric_up_aggregator),
      .cfg(fabric_cfg[port]),
      .in_valid(queue_valid[port]),
      .in_class(queue_class),
      .in_data(queue_data),
      .credit(queue_credit[port]),
      .room(queue_room[port]),
      .gate(gate_port),
      .express_write_enable(express_write_enable),
      .express_write_addr(express_write_addr),
      .express_write_data(express_write_data),
      .preempt_write_enable(preempt_write_enable),
      .preempt_write_addr(preempt_write_addr),
      .preempt_write_data(preempt_write_data),
      .descriptor_valid(descriptor_valid),
      .descriptor(descriptor),
      .descriptor_pop(descriptor_pop),
      .release_gray(release_gray),
      .no_window_count(no_window_count[port]),
      .idle(aggregator_idle[port])
    );

    // Receive side signals shared with the merge
    logic received_verify;
    logic received_respond;
    logic [TX_EVENTS-1:0] tx_events;
    logic [RX_EVENTS-1:0] rx_events;

    // Transmit selection and merge
    logic                         merge_idle;
    logic                         merge_quiet;
    logic                         split_legal;
    logic                         stream_enable;
    logic [7:0]                   stream_byte;
    logic [7:0]                   check_byte;
    logic                         preempt_active;
    logic                         remainder_waiting;
    logic [CLASS_BITS-1:0]        remainder_class;
    logic [WINDOW_BITS-1:0]       continuation_need;
    logic                         respond_pending;
    logic                         verify_pending;
    logic                         release_one;
    logic [CLASS_BITS-1:0]        release_class;
    logic                         abandon_release;
    logic [6:0]                   abandon_count;
    logic                         tx_start;
    logic [1:0]                   tx_start_kind;
    logic [CLASS_BITS-1:0]        tx_start_class;
    logic                         tx_preempt;
    logic                         tx_dropped;
    logic [8:0]                   tx_read_addr;

    assign express_read_addr = tx_read_addr;
    assign preempt_read_addr = tx_read_addr;

    tas_tx_selector u_tx_selector (
      .clk(line_clk),
      .rst_n(line_rst_n),
      .cfg(line_cfg[port]),
      .gate(gate_port),
      .fabric_up(fabric_up_selector),
      .drain(line_drain[port]),
      .descriptor_valid(descriptor_valid),
      .descriptor(descriptor),
      .descriptor_pop(descriptor_pop),
      .release_gray(release_gray),
      .merge_idle(merge_idle),
      .merge_quiet(merge_quiet),
      .split_legal(split_legal),
      .stream_enable(stream_enable),
      .stream_byte(stream_byte),
      .check_byte(check_byte),
      .preempt_active(preempt_active),
      .remainder_waiting(remainder_waiting),
      .remainder_class(remainder_class),
      .continuation_need(continuation_need),
      .respond_pending(respond_pending),
      .verify_pending(verify_pending),
      .release_one(release_one),
      .release_class(release_class),
      .abandon_release(abandon_release),
      .abandon_count(abandon_count),
      .start(tx_start),
      .start_kind(tx_start_kind),
      .start_class(tx_start_class),
      .preempt(tx_preempt),
      .dropped(tx_dropped),
      .gmii_txd(gmii_txd[port]),
      .gmii_tx_en(gmii_tx_en[port]),
      .idle(port_tx_idle[port])
    );

    tas_tx_merge u_tx_merge (
      .clk(line_clk),
      .rst_n(line_rst_n),
      .test_mode(test_mode),
      .cfg(line_cfg[port]),
      .fabric_up(fabric_up_merge),
      .drain(line_drain[port]),
      .list_switch(gate_port.list_switch),
      .start(tx_start),
      .start_kind(tx_start_kind),
      .start_class(tx_start_class),
      .preempt(tx_preempt),
      .dropped(tx_dropped),
      .descriptor(descriptor),
      .line_byte(gmii_txd[port]),
      .idle(merge_idle),
      .quiet(merge_quiet),
      .split_legal(split_legal),
      .stream_enable(stream_enable),
      .stream_byte(stream_byte),
      .check_byte(check_byte),
      .preempt_active(preempt_active),
      .remainder_waiting(remainder_waiting),
      .remainder_class(remainder_class),
      .continuation_need(continuation_need),
      .respond_pending(respond_pending),
      .verify_pending(verify_pending),
      .release_one(release_one),
      .release_class(release_class),
      .abandon_release(abandon_release),
      .abandon_count(abandon_count),
      .express_read_enable(express_read_enable),
      .preempt_read_enable(preempt_read_enable),
      .read_addr(tx_read_addr),
      .express_read_data(express_read_data),
      .preempt_read_data(preempt_read_data),
      .template_request(template_request[port]),
      .template_first(template_first[port]),
      .template_addr(template_addr[port]),
      .template_valid(template_valid[port]),
      .template_data(template_data[port]),
      .received_verify(received_verify),
      .received_respond(received_respond),
      .time_tick(time_tick),
      .events(tx_events),
      .verify_state(verify_state[port])
    );
    // End of transmit selection and merge

    // Receive buffer
    logic        rx_write_enable;
    logic [8:0]  rx_write_addr;
    logic [31:0] rx_write_data;

    tas_sram_2p_512x32 u_receive_buffer (
      .write_clk(line_clk),
      .write_enable(rx_write_enable),
      .write_addr(rx_write_addr),
      .write_data(rx_write_data),
      .read_clk(fabric_clk),
      .read_enable(rx_read_enable[port]),
      .read_addr(rx_read_addr[port]),
      .read_data(rx_read_data[port]),
      .bist_enable(bist_enable),
      .bist_clk(line_clk),
      .bist_write(bist_write),
      .bist_read(bist_read),
      .bist_addr(bist_addr),
      .bist_wdata(bist_wdata),
      .bist_rdata(bist_rdata[3*port+2])
    );

    // Receive reassembly
    tas_rx_reassembly u_rx_reassembly (
      .clk(line_clk),
      .rst_n(line_rst_n),
      .test_mode(test_mode),
      .fabric_clk(fabric_clk),
      .fabric_rst_n(fabric_rst_n),
      .fabric_up(fabric_up_reassembly),
      .line_up(line_up_reassembly),
      .cfg(line_cfg[port]),
      .drain(line_drain[port]),
      .gmii_rxd(gmii_rxd[port]),
      .gmii_rx_dv(gmii_rx_dv[port]),
      .gmii_rx_er(gmii_rx_er[port]),
      .write_enable(rx_write_enable),
      .write_addr(rx_write_addr),
      .write_data(rx_write_data),
      .written_gray(rx_written_gray[port]),
      .read_gray(rx_read_gray[port]),
      .marker_valid(rx_marker_valid[port]),
      .marker(rx_marker[port]),
      .marker_pop(rx_marker_pop[port]),
      .received_verify(received_verify),
      .received_respond(received_respond),
      .events(rx_events),
      .idle(port_rx_idle[port])
    );

    // Port counters
    tas_statistics u_statistics (
      .clk(line_clk),
      .rst_n(line_rst_n),
      .test_mode(test_mode),
      .tx_events(tx_events),
      .rx_events(rx_events),
      .read_index(line_stat_addr[3:0]),
      .read_data(port_stat_data[port])
    );

  end

  // Receive egress
  logic egress_idle;
  logic line_up_egress;

  tas_copy_reg u_line_up_egress (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .d(line_up_in_fabric),
    .q(line_up_egress)
  );

  tas_rx_egress u_rx_egress (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .test_mode(test_mode),
    .line_up(line_up_egress),
    .drain(drain),
    .cfg(fabric_cfg),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .rx_data(rx_data),
    .rx_port(rx_port),
    .rx_express(rx_express),
    .rx_last(rx_last),
    .rx_bytes(rx_bytes),
    .rx_error(rx_error),
    .read_enable(rx_read_enable),
    .read_addr(rx_read_addr),
    .read_data(rx_read_data),
    .written_gray(rx_written_gray),
    .read_gray(rx_read_gray),
    .marker_valid(rx_marker_valid),
    .marker(rx_marker),
    .marker_pop(rx_marker_pop),
    .idle(egress_idle)
  );

  // Line statistics read
  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      line_stat_data <= '0;
    end else begin
      line_stat_data <= port_stat_data[line_stat_addr[7:6]];
    end
  end

  // Fabric statistics read
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      fabric_stat_data <= '0;
    end else if (fabric_stat_addr[0]) begin
      fabric_stat_data <= no_window_count[fabric_stat_addr[7:6]];
    end else begin
      fabric_stat_data <= refused_count[fabric_stat_addr[7:6]];
    end
  end

  // Drain completion in the fabric domain
  logic line_idle;
  logic line_idle_synced;

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      line_idle <= 1'b0;
    end else begin
      line_idle <= (&line_drain) & (&port_tx_idle) & (&port_rx_idle);
    end
  end

  tas_sync u_line_idle_sync (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .d(line_idle),
    .q(line_idle_synced)
  );

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= drain & line_idle_synced & ingress_idle & (&aggregator_idle) & egress_idle;
    end
  end

  // Buffer memory BIST
  tas_mbist #(
    .NUM_MACROS(3*NUM_PORTS),
    .ADDR_BITS(9)
  ) u_buffer_mbist (
    .clk(line_clk),
    .test_mode(test_mode),
    .rst_n(line_rst_n),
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

endmodule
