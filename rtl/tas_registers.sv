// Configuration and status registers

module tas_registers
  import tas_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,
  input  logic                              bus_request,
  input  logic                              bus_write,
  input  logic [15:0]                       bus_addr,
  input  logic [31:0]                       bus_wdata,
  output logic                              bus_capture,
  output logic                              bus_done,
  output logic                              bus_error,
  output logic [31:0]                       bus_rdata,
  output fabric_port_cfg_t [NUM_PORTS-1:0]  fabric_cfg,
  output line_port_cfg_t [NUM_PORTS-1:0]    admin_line_cfg,
  output logic [31:0]                       admin_incr_ns,
  output logic [31:0]                       admin_incr_frac,
  output logic [63:0]                       admin_offset,
  output logic                              commit_request,
  output logic                              commit_step,
  input  logic                              commit_busy,
  output logic [NUM_PORTS-1:0][63:0]        admin_base_time,
  output logic [NUM_PORTS-1:0][5:0]         admin_length,
  output logic                              mailbox_request,
  output logic                              mailbox_write,
  output logic [15:0]                       mailbox_addr,
  output logic [31:0]                       mailbox_wdata,
  input  logic                              mailbox_done,
  input  logic                              mailbox_error,
  input  logic [31:0]                       mailbox_rdata,
  output logic [7:0]                        fabric_stat_addr,
  input  logic [31:0]                       fabric_stat_data,
  input  logic                              datapath_on,
  output logic                              status_read_open,
  input  logic                              pm_sleep_ack,
  input  logic                              mbist_list_done,
  input  logic                              mbist_list_fail,
  input  logic                              mbist_buffer_done,
  input  logic                              mbist_buffer_fail,
  output logic                              mbist_list_run,
  output logic                              mbist_buffer_run
);


  // Reset split of the 512-word preemptable buffer, even sizes in class order

  // Global register indices (address bits 5:2)
  localparam logic [3:0] GLOBAL_ID = 4'd0;
  localparam logic [3:0] GLOBAL_COMMIT = 4'd1;
  localparam logic [3:0] GLOBAL_STATUS = 4'd2;
  localparam logic [3:0] GLOBAL_SCRATCH = 4'd3;
  localparam logic [3:0] GLOBAL_INCR_NS = 4'd4;
  localparam logic [3:0] GLOBAL_INCR_FRAC = 4'd5;
  localparam logic [3:0] GLOBAL_OFFSET_LO = 4'd6;
  localparam logic [3:0] GLOBAL_OFFSET_HI = 4'd7;
  localparam logic [3:0] GLOBAL_TIME_LO = 4'd8;
  localparam logic [3:0] GLOBAL_TIME_HI = 4'd9;
  localparam logic [3:0] GLOBAL_MBIST_CONTROL = 4'd10;
  localparam logic [3:0] GLOBAL_MBIST_STATUS = 4'd11;

  // Port register indices (address bits 6:2)
  localparam logic [4:0] PORT_CONTROL = 5'd0;
  localparam logic [4:0] PORT_EXPRESS_RESERVE = 5'd1;
  localparam logic [4:0] PORT_IDLE_CLOSE = 5'd2;
  localparam logic [4:0] PORT_WINDOW_MARGIN = 5'd3;
  localparam logic [4:0] PORT_RX_BOUNDARY = 5'd4;
  localparam logic [4:0] PORT_STATUS = 5'd5;
  localparam logic [4:0] PORT_BASE_LO = 5'd6;
  localparam logic [4:0] PORT_BASE_HI = 5'd7;
  localparam logic [4:0] PORT_LENGTH = 5'd8;
  localparam logic [4:0] PORT_LIST_COMMIT = 5'd9;
  localparam logic [4:0] PORT_LIST_STATUS = 5'd10;
  localparam logic [4:0] PORT_REGION = 5'd16;

  typedef enum logic [2:0] {
    REG_IDLE,
    REG_STALL,
    REG_STAT_FIRST,
    REG_STAT_SECOND,
    REG_MAILBOX
  } register_state_t;

  register_state_t state;

  // Administrative values
  logic [31:0]                                  scratch;
  logic [31:0]                                  incr_ns;
  logic [31:0]                                  incr_frac;
  logic [31:0]                                  offset_lo;
  logic [31:0]                                  offset_hi;
  logic [31:0]                                  time_high;
  logic [NUM_PORTS-1:0][4:0]                    control;
  logic [NUM_PORTS-1:0][9:0]                    express_reserve;
  logic [NUM_PORTS-1:0][15:0]                   idle_close;
  logic [NUM_PORTS-1:0][7:0]                    window_margin;
  logic [NUM_PORTS-1:0][8:0]                    rx_boundary;
  logic [NUM_PORTS-1:0][31:0]                   base_lo;
  logic [NUM_PORTS-1:0][31:0]                   base_hi;
  logic [NUM_PORTS-1:0][5:0]                    list_length;
  logic [NUM_PORTS-1:0][PREEMPT_CLASSES-1:0][8:0] region_base;
  logic [NUM_PORTS-1:0][PREEMPT_CLASSES-1:0][9:0] region_words;

  // Committed copy for the fabric domain
  logic [NUM_PORTS-1:0][3:0]                    committed_control;
  logic [NUM_PORTS-1:0][9:0]                    committed_reserve;
  logic [NUM_PORTS-1:0][15:0]                   committed_idle_close;
  logic [NUM_PORTS-1:0][7:0]                    committed_margin;
  logic [NUM_PORTS-1:0][8:0]                    committed_boundary;
  logic [NUM_PORTS-1:0][PREEMPT_CLASSES-1:0][8:0] committed_region_base;
  logic [NUM_PORTS-1:0][PREEMPT_CLASSES-1:0][9:0] committed_region_words;

  // Address decode
  logic       global_space;
  logic       port_space;
  logic       statistics_space;
  logic       list_space;
  logic [3:0] global_index;
  logic [4:0] port_index;
  logic [1:0] port;
  logic       line_statistic;
  logic       fabric_statistic;

  // Registers of the addressed port
  logic [4:0]                          port_control;
  logic [PREEMPT_CLASSES-1:0][8:0]     port_region_base;
  logic [PREEMPT_CLASSES-1:0][9:0]     port_region_words;

  // Access classification
  logic        mapped;
  logic        read_only;
  logic        committed;
  logic        through_mailbox;
  logic        time_capture;
  logic        access_error;
  logic [31:0] read_value;

  // Handshake
  logic commit_in_flight;
  logic write_now;
  logic write_pending;
  logic mailbox_read_now;
  logic mailbox_write_now;
  logic mailbox_write_pending;
  logic commit_now;
  logic expect_high;
  logic capture_high;

  // Write enables, one per register
  logic [15:0]                      global_write;
  logic [NUM_PORTS-1:0][31:0]       port_write;

  // Synchronised MBIST status
  logic mbist_list_done_sync;
  logic mbist_list_fail_sync;
  logic mbist_buffer_done_sync;
  logic mbist_buffer_fail_sync;

  // Decode the address
  assign global_space = (bus_addr[15:6] == 10'd0);
  assign port_space = (bus_addr[15:10] == 6'b000100);
  assign statistics_space = (bus_addr[15:10] == 6'b001000);
  assign list_space = (bus_addr[15:11] == 5'b10000);
  assign global_index = bus_addr[5:2];
  assign port_index = bus_addr[7] ? 5'd31 : bus_addr[6:2];
  assign port = bus_addr[9:8];
  assign line_statistic = statistics_space && (bus_addr[7:6] == 2'b00) && (bus_addr[5:2] <= 4'd13);
  assign fabric_statistic = statistics_space && (bus_addr[7:3] == 5'b01000);
  assign port_control = control[port];
  assign port_region_base = region_base[port];
  assign port_region_words = region_words[port];

  always_comb begin
    mapped = 1'b0;
    read_only = 1'b0;
    committed = 1'b0;
    through_mailbox = 1'b0;
    time_capture = 1'b0;
    read_value = '0;

    if (global_space) begin
      mapped = (global_index <= GLOBAL_MBIST_STATUS);
      case (global_index)
        GLOBAL_ID: begin
          read_only = 1'b1;
          read_value = BLOCK_ID;
        end
        GLOBAL_COMMIT: begin
          committed = 1'b1;
        end
        GLOBAL_STATUS: begin
          read_only = 1'b1;
          read_value = {29'd0, commit_in_flight, pm_sleep_ack, datapath_on};
        end
        GLOBAL_SCRATCH: begin
          read_value = scratch;
        end
        GLOBAL_INCR_NS: begin
          committed = 1'b1;
          read_value = incr_ns;
        end
        GLOBAL_INCR_FRAC: begin
          committed = 1'b1;
          read_value = incr_frac;
        end
        GLOBAL_OFFSET_LO: begin
          committed = 1'b1;
          read_value = offset_lo;
        end
        GLOBAL_OFFSET_HI: begin
          committed = 1'b1;
          read_value = offset_hi;
        end
        GLOBAL_TIME_LO: begin
          read_only = 1'b1;
          through_mailbox = 1'b1;
          time_capture = 1'b1;
        end
        GLOBAL_TIME_HI: begin
          read_only = 1'b1;
          read_value = time_high;
        end
        GLOBAL_MBIST_CONTROL: begin
          read_value = {30'd0, mbist_buffer_run, mbist_list_run};
        end
        GLOBAL_MBIST_STATUS: begin
          read_only = 1'b1;
          read_value = {28'd0, mbist_buffer_fail_sync, mbist_buffer_done_sync, mbist_list_fail_sync, mbist_list_done_sync};
        end
        default: begin
          mapped = 1'b0;
        end
      endcase
    end

    if (port_space) begin
      mapped = 1'b1;
      case (port_index)
        PORT_CONTROL: begin
          committed = 1'b1;
          read_value = {26'd0, port_control[4:3], 1'b0, port_control[2:0]};
        end
        PORT_EXPRESS_RESERVE: begin
          committed = 1'b1;
          read_value = {22'd0, express_reserve[port]};
        end
        PORT_IDLE_CLOSE: begin
          committed = 1'b1;
          read_value = {16'd0, idle_close[port]};
        end
        PORT_WINDOW_MARGIN: begin
          committed = 1'b1;
          read_value = {24'd0, window_margin[port]};
        end
        PORT_RX_BOUNDARY: begin
          committed = 1'b1;
          read_value = {23'd0, rx_boundary[port]};
        end
        // Read 0 without the mailbox while the datapath is down or waking
        PORT_STATUS: begin
          read_only = 1'b1;
          through_mailbox = datapath_on;
        end
        PORT_BASE_LO: begin
          read_value = base_lo[port];
        end
        PORT_BASE_HI: begin
          read_value = base_hi[port];
        end
        PORT_LENGTH: begin
          read_value = {26'd0, list_length[port]};
        end
        PORT_LIST_COMMIT: begin
          through_mailbox = bus_write;
        end
        PORT_LIST_STATUS: begin
          read_only = 1'b1;
          through_mailbox = 1'b1;
        end
        default: begin
          mapped = 1'b0;
          for (int class_index = 0; class_index < PREEMPT_CLASSES; class_index++) begin
            if (port_index == PORT_REGION + 5'(class_index)) begin
              mapped = 1'b1;
              committed = 1'b1;
              read_value = {6'd0, port_region_words[class_index], 7'd0, port_region_base[class_index]};
            end
          end
        end
      endcase
    end

    if (statistics_space) begin
      mapped = line_statistic || fabric_statistic;
      read_only = 1'b1;
      through_mailbox = line_statistic;
    end

    if (list_space) begin
      mapped = 1'b1;
      through_mailbox = 1'b1;
    end
  end

  // Refuse at once: unmapped, read-only, or statistics with the datapath off
  assign access_error = !mapped || (bus_write && read_only) || (statistics_space && !datapath_on);

  // Hold the datapath clocks while a statistics or PORT_STATUS read is open
  // The sequencer stops them only in a cycle without one, and datapath_on
  // falls at that edge, so every later read is refused or answered here.
  assign status_read_open = (statistics_space || (port_space && (port_index == PORT_STATUS))) &&
                            (((state == REG_IDLE) && bus_request && !access_error) || (state == REG_MAILBOX) ||
                             (state == REG_STAT_FIRST) || (state == REG_STAT_SECOND));

  // Count a commit in flight from the edge that completes its write
  // The busy level of the crossing rises an edge after the request, so both
  // are taken, by STATUS bit 2 and by the stall of committed writes alike.
  assign commit_in_flight = commit_busy || commit_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= REG_IDLE;
      expect_high <= 1'b0;
    end else begin
      case (state)
        REG_IDLE: begin
          if (bus_request && !access_error) begin
            if (through_mailbox) begin
              state <= REG_MAILBOX;
              expect_high <= time_capture;
            end else if (fabric_statistic) begin
              state <= REG_STAT_FIRST;
            end else if (bus_write && committed && commit_in_flight) begin
              state <= REG_STALL;
            end
          end
        end

        REG_STALL: begin
          if (!commit_in_flight) begin
            state <= REG_IDLE;
          end
        end

        REG_STAT_FIRST: begin
          state <= REG_STAT_SECOND;
        end

        REG_STAT_SECOND: begin
          state <= REG_IDLE;
        end

        // A time capture answers twice, with bits 63:32 for TIME_HI first
        default: begin
          if (mailbox_done && expect_high && !mailbox_error) begin
            expect_high <= 1'b0;
          end else if (mailbox_done) begin
            state <= REG_IDLE;
          end
        end
      endcase
    end
  end

  // Complete the bus access
  always_comb begin
    bus_done = 1'b0;
    bus_error = 1'b0;
    bus_rdata = read_value;
    case (state)
      REG_IDLE: begin
        bus_done = bus_request && (access_error || (!through_mailbox && !fabric_statistic && !(bus_write && committed && commit_in_flight)));
        bus_error = access_error;
      end
      REG_STALL: begin
        bus_done = !commit_in_flight;
      end
      REG_STAT_FIRST: begin
        bus_done = 1'b0;
      end
      REG_STAT_SECOND: begin
        bus_done = 1'b1;
        bus_rdata = fabric_stat_data;
      end
      default: begin
        bus_done = mailbox_done && !(expect_high && !mailbox_error);
        bus_error = mailbox_error;
        bus_rdata = mailbox_rdata;
      end
    endcase
  end

  // Decide a write now, or once the stall ends
  assign write_now = bus_write && (((state == REG_IDLE) && bus_request && !access_error && !through_mailbox && !(committed && commit_in_flight)) || ((state == REG_STALL) && !commit_in_flight));
  assign mailbox_read_now = (state == REG_IDLE) && bus_request && !access_error && through_mailbox && !bus_write;
  assign mailbox_write_now = (state == REG_IDLE) && bus_request && !access_error && through_mailbox && bus_write;
  assign capture_high = (state == REG_MAILBOX) && mailbox_done && expect_high && !mailbox_error;

  // Capture the data of a decided write beside the pins
  assign bus_capture = write_now || mailbox_write_now;

  // Write the target from the captured data one cycle after the decision
  // That cycle ends with the edge that completes the transfer, so the next
  // access is decoded only after the target holds the new value, and a COMMIT
  // raises its request before the next access checks the stall.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      mailbox_write_pending <= 1'b0;
    end else begin
      write_pending <= write_now;
      mailbox_write_pending <= mailbox_write_now;
    end
  end

  assign commit_now = write_pending && global_space && (global_index == GLOBAL_COMMIT) && bus_wdata[0];

  for (genvar index = 0; index < 16; index++) begin : g_global_write
    assign global_write[index] = write_pending && global_space && (global_index == 4'(index));
  end

  for (genvar port_number = 0; port_number < NUM_PORTS; port_number++) begin : g_port_write
    for (genvar index = 0; index < 32; index++) begin : g_index
      assign port_write[port_number][index] = write_pending && port_space && (port == 2'(port_number)) && (port_index == 5'(index));
    end
  end

  // Mailbox request into the line domain, a write's after its capture
  assign mailbox_request = mailbox_read_now || mailbox_write_pending;
  assign mailbox_write = bus_write;
  assign mailbox_addr = bus_addr;
  assign mailbox_wdata = bus_wdata;

  // Fabric statistics, read two cycles after the address
  assign fabric_stat_addr = {port, 5'd0, bus_addr[2]};

  // Commit pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_request <= 1'b0;
      commit_step <= 1'b0;
    end else begin
      commit_request <= commit_now;
      commit_step <= commit_now && bus_wdata[1];
    end
  end

  // Memory test requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_list_run <= 1'b0;
      mbist_buffer_run <= 1'b0;
    end else if (global_write[GLOBAL_MBIST_CONTROL]) begin
      mbist_list_run <= bus_wdata[0];
      mbist_buffer_run <= bus_wdata[1];
    end
  end

  // Memory test status from the line domain
  tas_sync u_list_done_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(mbist_list_done),
    .q(mbist_list_done_sync)
  );

  tas_sync u_list_fail_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(mbist_list_fail),
    .q(mbist_list_fail_sync)
  );

  tas_sync u_buffer_done_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(mbist_buffer_done),
    .q(mbist_buffer_done_sync)
  );

  tas_sync u_buffer_fail_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(mbist_buffer_fail),
    .q(mbist_buffer_fail_sync)
  );

  // Open every register clock gate in reset
  // A two-state simulation that starts with the synchronised reset already low
  // sees no falling edge, so the gated registers load their reset values on
  // these clock edges instead.
  logic reset_clock;

  assign reset_clock = ~rst_n;

  // Global registers
  logic scratch_clk;
  logic incr_ns_clk;
  logic incr_frac_clk;
  logic offset_lo_clk;
  logic offset_hi_clk;
  logic time_high_clk;
  logic commit_clk;

  tas_clock_gate u_scratch_gate (
    .clk(clk),
    .enable(global_write[GLOBAL_SCRATCH] | reset_clock),
    .test_enable(test_mode),
    .gated_clk(scratch_clk)
  );

  tas_clock_gate u_incr_ns_gate (
    .clk(clk),
    .enable(global_write[GLOBAL_INCR_NS] | reset_clock),
    .test_enable(test_mode),
    .gated_clk(incr_ns_clk)
  );

  tas_clock_gate u_incr_frac_gate (
    .clk(clk),
    .enable(global_write[GLOBAL_INCR_FRAC] | reset_clock),
    .test_enable(test_mode),
    .gated_clk(incr_frac_clk)
  );

  tas_clock_gate u_offset_lo_gate (
    .clk(clk),
    .enable(global_write[GLOBAL_OFFSET_LO] | reset_clock),
    .test_enable(test_mode),
    .gated_clk(offset_lo_clk)
  );

  tas_clock_gate u_offset_hi_gate (
    .clk(clk),
    .enable(global_write[GLOBAL_OFFSET_HI] | reset_clock),
    .test_enable(test_mode),
    .gated_clk(offset_hi_clk)
  );

  tas_clock_gate u_time_high_gate (
    .clk(clk),
    .enable(capture_high | reset_clock),
    .test_enable(test_mode),
    .gated_clk(time_high_clk)
  );

  tas_clock_gate u_commit_gate (
    .clk(clk),
    .enable(commit_now | reset_clock),
    .test_enable(test_mode),
    .gated_clk(commit_clk)
  );

  always_ff @(posedge scratch_clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= bus_wdata;
    end
  end

  always_ff @(posedge incr_ns_clk or negedge rst_n) begin
    if (!rst_n) begin
      incr_ns <= 32'd8;
    end else begin
      incr_ns <= bus_wdata;
    end
  end

  always_ff @(posedge incr_frac_clk or negedge rst_n) begin
    if (!rst_n) begin
      incr_frac <= '0;
    end else begin
      incr_frac <= bus_wdata;
    end
  end

  always_ff @(posedge offset_lo_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_lo <= '0;
    end else begin
      offset_lo <= bus_wdata;
    end
  end

  always_ff @(posedge offset_hi_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_hi <= '0;
    end else begin
      offset_hi <= bus_wdata;
    end
  end

  always_ff @(posedge time_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      time_high <= '0;
    end else begin
      time_high <= mailbox_rdata;
    end
  end

  // Port registers
  for (genvar port_number = 0; port_number < NUM_PORTS; port_number++) begin : g_port
    logic control_clk;
    logic reserve_clk;
    logic idle_clk;
    logic margin_clk;
    logic boundary_clk;
    logic base_lo_clk;
    logic base_hi_clk;
    logic length_clk;
    logic [4:0]   control_value;
    logic [9:0]   reserve_value;
    logic [15:0]  idle_value;
    logic [7:0]   margin_value;
    logic [8:0]   boundary_value;
    logic [31:0]  base_lo_value;
    logic [31:0]  base_hi_value;
    logic [5:0]   length_value;

    tas_clock_gate u_control_gate (
      .clk(clk),
      .enable(port_write[port_number][PORT_CONTROL] | reset_clock),
      .test_enable(test_mode),
      .gated_clk(control_clk)
    );

    tas_clock_gate u_reserve_gate (
      .clk(clk),
      .enable(port_write[port_number][PORT_EXPRESS_RESERVE] | reset_clock),
      .test_enable(test_mode),
      .gated_clk(reserve_clk)
    );

    tas_clock_gate u_idle_gate (
      .clk(clk),
      .enable(port_write[port_number][PORT_IDLE_CLOSE] | reset_clock),
      .test_enable(test_mode),
      .gated_clk(idle_clk)
    );

    tas_clock_gate u_margin_gate (
      .clk(clk),
      .enable(port_write[port_number][PORT_WINDOW_MARGIN] | reset_clock),
      .test_enable(test_mode),
      .gated_clk(margin_clk)
    );

    tas_clock_gate u_boundary_gate (
      .clk(clk),
      .enable(port_write[port_number][PORT_RX_BOUNDARY] | reset_clock),
      .test_enable(test_mode),
      .gated_clk(boundary_clk)
    );

    tas_clock_gate u_base_lo_gate (
      .clk(clk),
      .enable(port_write[port_number][PORT_BASE_LO] | reset_clock),
      .test_enable(test_mode),
      .gated_clk(base_lo_clk)
    );

    tas_clock_gate u_base_hi_gate (
      .clk(clk),
      .enable(port_write[port_number][PORT_BASE_HI] | reset_clock),
      .test_enable(test_mode),
      .gated_clk(base_hi_clk)
    );

    tas_clock_gate u_length_gate (
      .clk(clk),
      .enable(port_write[port_number][PORT_LENGTH] | reset_clock),
      .test_enable(test_mode),
      .gated_clk(length_clk)
    );

    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n) begin
        control_value <= '0;
      end else begin
        control_value <= {bus_wdata[5:4], bus_wdata[2:0]};
      end
    end

    always_ff @(posedge reserve_clk or negedge rst_n) begin
      if (!rst_n) begin
        reserve_value <= '0;
      end else begin
        reserve_value <= bus_wdata[9:0];
      end
    end

    always_ff @(posedge idle_clk or negedge rst_n) begin
      if (!rst_n) begin
        idle_value <= 16'd64;
      end else begin
        idle_value <= bus_wdata[15:0];
      end
    end

    always_ff @(posedge margin_clk or negedge rst_n) begin
      if (!rst_n) begin
        margin_value <= 8'd32;
      end else begin
        margin_value <= bus_wdata[7:0];
      end
    end

    always_ff @(posedge boundary_clk or negedge rst_n) begin
      if (!rst_n) begin
        boundary_value <= 9'd256;
      end else begin
        boundary_value <= bus_wdata[8:0];
      end
    end

    always_ff @(posedge base_lo_clk or negedge rst_n) begin
      if (!rst_n) begin
        base_lo_value <= '0;
      end else begin
        base_lo_value <= bus_wdata;
      end
    end

    always_ff @(posedge base_hi_clk or negedge rst_n) begin
      if (!rst_n) begin
        base_hi_value <= '0;
      end else begin
        base_hi_value <= bus_wdata;
      end
    end

    always_ff @(posedge length_clk or negedge rst_n) begin
      if (!rst_n) begin
        length_value <= '0;
      end else begin
        length_value <= bus_wdata[5:0];
      end
    end

    assign control[port_number] = control_value;
    assign express_reserve[port_number] = reserve_value;
    assign idle_close[port_number] = idle_value;
    assign window_margin[port_number] = margin_value;
    assign rx_boundary[port_number] = boundary_value;
    assign base_lo[port_number] = base_lo_value;
    assign base_hi[port_number] = base_hi_value;
    assign list_length[port_number] = length_value;

    // Preemptable regions
    for (genvar class_index = 0; class_index < PREEMPT_CLASSES; class_index++) begin : g_region
      logic       region_clk;
      logic [8:0] base_value;
      logic [9:0] words_value;

      tas_clock_gate u_region_gate (
        .clk(clk),
        .enable(port_write[port_number][PORT_REGION + class_index] | reset_clock),
        .test_enable(test_mode),
        .gated_clk(region_clk)
      );

      always_ff @(posedge region_clk or negedge rst_n) begin
        if (!rst_n) begin
          base_value <= 9'(class_index * REGION_RESET_WORDS);
          words_value <= REGION_RESET_WORDS;
        end else begin
          base_value <= bus_wdata[8:0];
          words_value <= bus_wdata[25:16];
        end
      end

      assign region_base[port_number][class_index] = base_value;
      assign region_words[port_number][class_index] = words_value;

      always_ff @(posedge commit_clk or negedge rst_n) begin
        if (!rst_n) begin
          committed_region_base[port_number][class_index] <= 9'(class_index * REGION_RESET_WORDS);
          committed_region_words[port_number][class_index] <= REGION_RESET_WORDS;
        end else begin
          committed_region_base[port_number][class_index] <= region_base[port_number][class_index];
          committed_region_words[port_number][class_index] <= region_words[port_number][class_index];
        end
      end

      assign fabric_cfg[port_number].region_base[class_index] = committed_region_base[port_number][class_index];
      assign fabric_cfg[port_number].region_words[class_index] = committed_region_words[port_number][class_index];
    end

    // The express class has its own buffer, one 512-word queue
    assign fabric_cfg[port_number].region_base[EXPRESS_CLASS] = 9'd0;
    assign fabric_cfg[port_number].region_words[EXPRESS_CLASS] = 10'd512;

    // Copy into the fabric domain at COMMIT
    always_ff @(posedge commit_clk or negedge rst_n) begin
      if (!rst_n) begin
        committed_control[port_number] <= '0;
        committed_reserve[port_number] <= '0;
        committed_idle_close[port_number] <= 16'd64;
        committed_margin[port_number] <= 8'd32;
        committed_boundary[port_number] <= 9'd256;
      end else begin
        committed_control[port_number] <= {control[port_number][4:3], control[port_number][1:0]};
        committed_reserve[port_number] <= express_reserve[port_number];
        committed_idle_close[port_number] <= idle_close[port_number];
        committed_margin[port_number] <= window_margin[port_number];
        committed_boundary[port_number] <= rx_boundary[port_number];
      end
    end

    assign fabric_cfg[port_number].port_enable = committed_control[port_number][0];
    assign fabric_cfg[port_number].preempt_enable = committed_control[port_number][1];
    assign fabric_cfg[port_number].add_frag_size = committed_control[port_number][3:2];
    assign fabric_cfg[port_number].express_reserve = committed_reserve[port_number];
    assign fabric_cfg[port_number].window_margin = committed_margin[port_number];
    assign fabric_cfg[port_number].idle_close = committed_idle_close[port_number];
    assign fabric_cfg[port_number].rx_express_words = committed_boundary[port_number];

    // Values for the line domain, copied there at COMMIT
    assign admin_line_cfg[port_number].port_enable = control[port_number][0];
    assign admin_line_cfg[port_number].preempt_enable = control[port_number][1];
    assign admin_line_cfg[port_number].verify_enable = control[port_number][2];
    assign admin_line_cfg[port_number].add_frag_size = control[port_number][4:3];
    assign admin_line_cfg[port_number].express_reserve = express_reserve[port_number];
    assign admin_line_cfg[port_number].rx_express_words = rx_boundary[port_number];
    assign admin_line_cfg[port_number].region_base[EXPRESS_CLASS] = 9'd0;
    assign admin_line_cfg[port_number].region_words[EXPRESS_CLASS] = 10'd512;

    for (genvar class_index = 0; class_index < PREEMPT_CLASSES; class_index++) begin : g_line_region
      assign admin_line_cfg[port_number].region_base[class_index] = region_base[port_number][class_index];
      assign admin_line_cfg[port_number].region_words[class_index] = region_words[port_number][class_index];
    end

    assign admin_base_time[port_number] = {base_hi[port_number], base_lo[port_number]};
    assign admin_length[port_number] = list_length[port_number];
  end

  assign admin_incr_ns = incr_ns;
  assign admin_incr_frac = incr_frac;
  assign admin_offset = {offset_hi, offset_lo};

endmodule
