// Configuration transfer into the line domain

module tas_config_sync
  import tas_pkg::*;
(
  input  logic                                  fabric_clk,
  input  logic                                  fabric_rst_n,
  input  logic                                  line_clk,
  input  logic                                  line_rst_n,
  input  logic                                  test_mode,
  input  logic                                  commit_request,
  input  logic                                  commit_step,
  output logic                                  commit_busy,
  input  line_port_cfg_t [NUM_PORTS-1:0]        admin_line_cfg,
  input  logic [31:0]                           admin_incr_ns,
  input  logic [31:0]                           admin_incr_frac,
  input  logic [63:0]                           admin_offset,
  input  logic [NUM_PORTS-1:0][63:0]            admin_base_time,
  input  logic [NUM_PORTS-1:0][5:0]             admin_length,
  input  logic                                  mailbox_request,
  input  logic                                  mailbox_write,
  input  logic [15:0]                           mailbox_addr,
  input  logic [31:0]                           mailbox_wdata,
  output logic                                  mailbox_done,
  output logic                                  mailbox_error,
  output logic [31:0]                           mailbox_rdata,
  output line_port_cfg_t [NUM_PORTS-1:0]        line_cfg,
  output logic [31:0]                           time_incr_ns,
  output logic [31:0]                           time_incr_frac,
  output logic [63:0]                           time_offset,
  output logic                                  time_step,
  input  logic [63:0]                           time_ns,
  output logic [NUM_PORTS-1:0]                  switch_request,
  output logic [NUM_PORTS-1:0][63:0]            switch_base_time,
  output logic [NUM_PORTS-1:0][5:0]             switch_length,
  input  logic [NUM_PORTS-1:0]                  switch_pending,
  input  logic [NUM_PORTS-1:0]                  switch_settling,
  input  logic [NUM_PORTS-1:0]                  running_bank,
  input  logic [NUM_PORTS-1:0]                  list_running,
  input  logic [NUM_PORTS-1:0][5:0]             current_entry,
  input  logic [NUM_PORTS-1:0][NUM_CLASSES-1:0] class_can_open,
  input  logic [NUM_PORTS-1:0][1:0]             verify_state,
  output logic [1:0]                            list_request,
  output logic                                  list_write,
  output logic [7:0]                            list_addr,
  output logic [31:0]                           list_wdata,
  input  logic [1:0]                            list_done,
  input  logic [1:0][31:0]                      list_rdata,
  input  logic                                  list_bist_enable,
  output logic [7:0]                            line_stat_addr,
  input  logic [31:0]                           line_stat_data
);

  // Both transfers use a request level and an acknowledge level, each through
  // tas_sync, instead of toggles. A reset of either side alone then leaves no
  // stale toggle behind, because the side that stays up sees the level fall and
  // finishes its half.

  // Line side up, seen from the fabric side
  logic line_up;
  logic line_up_fabric;

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      line_up <= 1'b0;
    end else begin
      line_up <= 1'b1;
    end
  end

  tas_sync u_line_up_sync (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .d(line_up),
    .q(line_up_fabric)
  );

  // The fabric reset also clears line_up_fabric, which then reads 0 for two
  // cycles although the line side may be up. Mark when it has refilled, so
  // that a mailbox access in those cycles waits instead of being refused.
  logic [1:0] line_up_valid;

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      line_up_valid <= '0;
    end else begin
      line_up_valid <= {line_up_valid[0], 1'b1};
    end
  end

  // Commit

  localparam line_port_cfg_t LINE_CFG_RESET = line_cfg_reset();

  logic commit_held;
  logic commit_step_held;
  logic commit_held_line;
  logic commit_ack;
  logic commit_ack_fabric;
  logic commit_copy;
  logic commit_wait;
  logic commit_clk;

  // Raise the request
  // A commit while the line side is in reset is dropped, and the line side
  // comes out of reset with its reset values.
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      commit_held <= 1'b0;
      commit_step_held <= 1'b0;
    end else if (commit_request && !commit_busy && line_up_fabric) begin
      commit_held <= 1'b1;
      commit_step_held <= commit_step;
    end else if (commit_ack_fabric || !line_up_fabric) begin
      commit_held <= 1'b0;
    end
  end

  assign commit_busy = commit_held || commit_ack_fabric;

  tas_sync u_commit_request_sync (
    .clk(line_clk),
    .rst_n(line_rst_n),
    .d(commit_held),
    .q(commit_held_line)
  );

  tas_sync u_commit_ack_sync (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .d(commit_ack),
    .q(commit_ack_fabric)
  );

  // Hold a commit while a list switch settles
  // A step in that time would leave the scheduler's base time compare and
  // its count to the base time on the old time.
  assign commit_wait = (switch_settling != '0) || (switch_request != '0);

  // Copy once per request and acknowledge
  assign commit_copy = commit_held_line && !commit_ack && !commit_wait;

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      commit_ack <= 1'b0;
      time_step <= 1'b0;
    end else begin
      commit_ack <= commit_copy || (commit_held_line && commit_ack);
      time_step <= commit_copy && commit_step_held;
    end
  end

  // Keep the gate open in reset, so the reset values also load in a two-state
  // simulation that starts with the reset low
  tas_clock_gate u_commit_gate (
    .clk(line_clk),
    .enable(commit_copy | ~line_rst_n),
    .test_enable(test_mode),
    .gated_clk(commit_clk)
  );

  always_ff @(posedge commit_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      line_cfg <= {NUM_PORTS{LINE_CFG_RESET}};
      time_incr_ns <= 32'd8;
      time_incr_frac <= '0;
    end else begin
      line_cfg <= admin_line_cfg;
      time_incr_ns <= admin_incr_ns;
      time_incr_frac <= admin_incr_frac;
    end
  end

  // The offset and the list switch values are held by the fabric side while
  // their request is up, so the line side takes them directly.
  assign time_offset = admin_offset;
  assign switch_base_time = admin_base_time;
  assign switch_length = admin_length;

  // Mailbox, fabric side
  typedef enum logic [1:0] {
    MAILBOX_IDLE,
    MAILBOX_WAIT,
    MAILBOX_HIGH
  } mailbox_state_t;

  mailbox_state_t mailbox_state;
  logic           mailbox_held;
  logic           mailbox_pending;
  logic           mailbox_ack_fabric;
  logic           mailbox_start;
  logic           mailbox_refuse;
  logic           mailbox_abort;
  logic           mailbox_select_high;
  logic           held_clk;
  logic           held_write;
  logic [15:2]    held_addr;
  logic [31:0]    held_wdata;
  logic           held_time;

  // Start once the line side has dropped the last acknowledge
  assign mailbox_start = (mailbox_request || mailbox_pending) && (mailbox_state == MAILBOX_IDLE) && !mailbox_ack_fabric && line_up_fabric;
  assign mailbox_refuse = (mailbox_request || mailbox_pending) && (mailbox_state == MAILBOX_IDLE) && line_up_valid[1] && !line_up_fabric;

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      mailbox_state <= MAILBOX_IDLE;
      mailbox_held <= 1'b0;
      mailbox_pending <= 1'b0;
      mailbox_done <= 1'b0;
      mailbox_abort <= 1'b0;
      mailbox_select_high <= 1'b0;
    end else begin
      mailbox_done <= 1'b0;
      case (mailbox_state)
        MAILBOX_IDLE: begin
          if (mailbox_start) begin
            mailbox_state <= MAILBOX_WAIT;
            mailbox_held <= 1'b1;
            mailbox_pending <= 1'b0;
          end else if (mailbox_refuse) begin
            mailbox_pending <= 1'b0;
            mailbox_done <= 1'b1;
            mailbox_abort <= 1'b1;
          end else if (mailbox_request) begin
            mailbox_pending <= 1'b1;
          end
        end

        MAILBOX_WAIT: begin
          if (mailbox_ack_fabric && held_time) begin
            mailbox_state <= MAILBOX_HIGH;
            mailbox_done <= 1'b1;
            mailbox_abort <= 1'b0;
            mailbox_select_high <= 1'b1;
          end else if (mailbox_ack_fabric) begin
            mailbox_state <= MAILBOX_IDLE;
            mailbox_held <= 1'b0;
            mailbox_done <= 1'b1;
            mailbox_abort <= 1'b0;
          end else if (!line_up_fabric) begin
            mailbox_state <= MAILBOX_IDLE;
            mailbox_held <= 1'b0;
            mailbox_done <= 1'b1;
            mailbox_abort <= 1'b1;
          end
        end

        // A time capture returns bits 63:32 first, then bits 31:0
        default: begin
          mailbox_state <= MAILBOX_IDLE;
          mailbox_held <= 1'b0;
          mailbox_done <= 1'b1;
          mailbox_select_high <= 1'b0;
        end
      endcase
    end
  end

  // Hold the request words
  // The registers keep them stable until the start, which may wait for the
  // last acknowledge to fall.
  tas_clock_gate u_held_gate (
    .clk(fabric_clk),
    .enable(mailbox_start),
    .test_enable(test_mode),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= mailbox_write;
    held_addr <= mailbox_addr[15:2];
    held_wdata <= mailbox_wdata;
  end

  // Only TIME_LO reaches the mailbox from the global registers
  assign held_time = (held_addr[15:12] == 4'd0);

  // Mailbox, line side
  typedef enum logic [1:0] {
    LINE_IDLE,
    LINE_LIST,
    LINE_STATISTIC,
    LINE_ACK
  } line_state_t;

  line_state_t line_state;
  logic        mailbox_held_line;
  logic        line_start;
  logic        line_ack;
  logic        line_error;
  logic [31:0] line_response;
  logic [31:0] line_time_high;
  logic [1:0]  statistic_wait;

  // Decoded request
  logic        access_list;
  logic        access_statistic;
  logic        access_port;
  logic [1:0]  port;
  logic [6:0]  word;
  logic        pair;
  logic        entry_bank;
  logic        template_word;
  logic [2:0]  template_class;
  logic        bank_locked;
  logic        template_locked;
  logic [7:0]  template_can_open;
  logic        switch_refused;
  logic        request_refused;
  logic        port_status;
  logic        list_status;
  logic        list_commit;
  logic        list_commit_held;
  logic        commit_waiting;
  logic        commit_withdrawn;
  logic        list_commit_cut;

  // Response capture
  logic        response_load;
  logic        response_clk;
  logic        time_load;
  logic        time_clk;
  logic [31:0] response_value;

  tas_sync u_mailbox_request_sync (
    .clk(line_clk),
    .rst_n(line_rst_n),
    .d(mailbox_held),
    .q(mailbox_held_line)
  );

  tas_sync u_mailbox_ack_sync (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .d(line_ack),
    .q(mailbox_ack_fabric)
  );

  // Decode the held words
  assign access_list = held_addr[15];
  assign access_statistic = held_addr[13];
  assign access_port = held_addr[12];
  assign port = access_list ? held_addr[10:9] : held_addr[9:8];
  assign word = held_addr[8:2];
  assign pair = port[1];
  assign port_status = access_port && (held_addr[5:2] == 4'd5);
  assign list_commit = access_port && (held_addr[5:2] == 4'd9);
  assign list_status = access_port && (held_addr[5:2] == 4'd10);

  // Words 0 to 47 are bank 0, 48 to 95 bank 1, 96 to 127 the templates
  assign template_word = (word[6:5] == 2'b11);
  assign entry_bank = (word >= 7'd48);
  assign template_class = word[4:2];

  // Error rules, from the scheduler status of this cycle
  assign bank_locked = (list_running[port] && (entry_bank == running_bank[port])) || (switch_pending[port] && (entry_bank != running_bank[port]));
  assign template_can_open = 8'(class_can_open[port]);
  assign template_locked = line_cfg[port].port_enable && template_can_open[template_class];
  assign switch_refused = held_wdata[0] && (switch_pending[port] || list_bist_enable);
  assign request_refused = (access_list && list_bist_enable) || (held_write && ((access_list && (template_word ? template_locked : bank_locked)) || (list_commit && switch_refused)));

  // Hold a LIST_COMMIT behind a commit that the line side has seen
  // The commit waits only for switches already accepted, so the two never
  // wait for each other. The hold lasts until the acknowledge falls, which
  // puts the switch request at least 6 cycles after the step, so the
  // scheduler compares its base time with the stepped time.
  assign list_commit_held = list_commit && held_write && (commit_held_line || commit_ack || commit_waiting || list_commit_cut);

  // Drop a held LIST_COMMIT whose commit was withdrawn without a copy
  // Only a fabric reset withdraws a commit before its copy, and it clears the
  // mailbox request and the list switch registers as well. The two requests
  // have their own synchronisers and can be seen falling a cycle apart, so
  // the LIST_COMMIT stays held until the line side sees its own request fall.
  assign commit_withdrawn = commit_waiting && !commit_held_line;

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      commit_waiting <= 1'b0;
      list_commit_cut <= 1'b0;
    end else begin
      commit_waiting <= commit_held_line && !commit_ack && !commit_copy;
      list_commit_cut <= mailbox_held_line && (list_commit_cut || commit_withdrawn);
    end
  end

  assign line_start = (line_state == LINE_IDLE) && mailbox_held_line && !list_commit_held;

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      line_state <= LINE_IDLE;
      line_ack <= 1'b0;
      line_error <= 1'b0;
      list_request <= '0;
      switch_request <= '0;
      line_stat_addr <= '0;
      statistic_wait <= '0;
    end else begin
      switch_request <= '0;
      case (line_state)
        LINE_IDLE: begin
          // Load the statistics address outside the refusal's branch, so
          // that the refusal stays off its enable
          if (line_start && !access_list && access_statistic) begin
            line_stat_addr <= {port, 2'b00, held_addr[5:2]};
            statistic_wait <= 2'd2;
          end
          if (line_start) begin
            line_error <= request_refused;
            if (request_refused) begin
              line_state <= LINE_ACK;
              line_ack <= 1'b1;
            end else if (access_list) begin
              line_state <= LINE_LIST;
              list_request[pair] <= 1'b1;
            end else if (access_statistic) begin
              line_state <= LINE_STATISTIC;
            end else begin
              line_state <= LINE_ACK;
              line_ack <= 1'b1;
              if (list_commit && held_write && held_wdata[0]) begin
                switch_request[port] <= 1'b1;
              end
            end
          end
        end

        // The request stays up until the list memory completes it. A fabric
        // reset or a starting memory test withdraws it. An access granted
        // just before still returns within two cycles, so wait that long
        // before ending with an error.
        LINE_LIST: begin
          if (list_done[pair]) begin
            line_state <= LINE_ACK;
            line_ack <= 1'b1;
            list_request <= '0;
          end else if (list_request == '0) begin
            if (statistic_wait == 2'd0) begin
              line_state <= LINE_ACK;
              line_ack <= 1'b1;
              line_error <= 1'b1;
            end else begin
              statistic_wait <= statistic_wait - 2'd1;
            end
          end else if (!mailbox_held_line || list_bist_enable) begin
            list_request <= '0;
            statistic_wait <= 2'd1;
          end
        end

        // Statistics data is valid two cycles after the address
        LINE_STATISTIC: begin
          if (statistic_wait == 2'd0) begin
            line_state <= LINE_ACK;
            line_ack <= 1'b1;
          end else begin
            statistic_wait <= statistic_wait - 2'd1;
          end
        end

        default: begin
          if (!mailbox_held_line) begin
            line_state <= LINE_IDLE;
            line_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // List memory access from the held words
  assign list_write = held_write;
  assign list_addr = {port[0], word};
  assign list_wdata = held_wdata;

  // Capture the response
  assign response_load = (line_start && !access_list && !access_statistic)
                      || ((line_state == LINE_LIST) && list_done[pair])
                      || ((line_state == LINE_STATISTIC) && (statistic_wait == 2'd0));
  assign time_load = line_start && !access_list && !access_statistic && !access_port;

  always_comb begin
    if (line_state == LINE_LIST) begin
      response_value = list_rdata[pair];
    end else if (line_state == LINE_STATISTIC) begin
      response_value = line_stat_data;
    end else if (port_status) begin
      response_value = {30'd0, verify_state[port]};
    end else if (list_status) begin
      // Report bank 0 until a list runs, although the scheduler marks bank 1
      // as running then so that bank 0 is the admin bank.
      response_value = {18'd0, current_entry[port], 5'd0, list_running[port], switch_pending[port], running_bank[port] & list_running[port]};
    end else begin
      response_value = time_ns[31:0];
    end
  end

  tas_clock_gate u_response_gate (
    .clk(line_clk),
    .enable(response_load),
    .test_enable(test_mode),
    .gated_clk(response_clk)
  );

  tas_clock_gate u_time_gate (
    .clk(line_clk),
    .enable(time_load),
    .test_enable(test_mode),
    .gated_clk(time_clk)
  );

  always_ff @(posedge response_clk) begin
    line_response <= response_value;
  end

  always_ff @(posedge time_clk) begin
    line_time_high <= time_ns[63:32];
  end

  // Return the line side's held response
  assign mailbox_error = mailbox_abort || line_error;
  assign mailbox_rdata = mailbox_select_high ? line_time_high : line_response;

endmodule
