// Transmit frame aggregator

module tas_tx_aggregator
  import tas_pkg::*;
(
  input  logic                              fabric_clk,
  input  logic                              fabric_rst_n,
  input  logic                              line_clk,
  input  logic                              line_rst_n,
  input  logic                              test_mode,
  input  logic                              line_up,
  input  logic                              fabric_up,
  input  fabric_port_cfg_t                  cfg,
  input  logic                              in_valid,
  input  logic [CLASS_BITS-1:0]             in_class,
  input  logic [63:0]                       in_data,
  output logic [NUM_CLASSES-1:0]            credit,
  output logic [NUM_CLASSES-1:0]            room,
  input  gate_state_t                       gate,
  output logic                              express_write_enable,
  output logic [8:0]                        express_write_addr,
  output logic [31:0]                       express_write_data,
  output logic                              preempt_write_enable,
  output logic [8:0]                        preempt_write_addr,
  output logic [31:0]                       preempt_write_data,
  output logic [NUM_CLASSES-1:0]            descriptor_valid,
  output tx_descriptor_t [NUM_CLASSES-1:0]  descriptor,
  input  logic [NUM_CLASSES-1:0]            descriptor_pop,
  input  logic [NUM_CLASSES-1:0][8:0]       release_gray,
  output logic [31:0]                       no_window_count,
  output logic                              idle
);

  localparam int STAGE_DEPTH = 3;
  localparam int BUFFERS = 2;
  localparam int EXPRESS_BUFFER = 0;
  localparam int PREEMPT_BUFFER = 1;

  // Window figures are at most 26 line cycles old when the next snapshot replaces them
  localparam int SNAPSHOT_AGE = 32;

  // A frame of n transactions takes 26 + 12n line cycles, and at least 72
  localparam int SHORT_FRAME_CYCLES = 72;

  // Class regions
  logic [NUM_CLASSES-1:0][8:0] region_base;
  logic [NUM_CLASSES-1:0][9:0] region_words;
  logic [NUM_CLASSES-1:0][8:0] region_size;
  logic [NUM_CLASSES-1:0][6:0] frame_limit;
  logic [NUM_CLASSES-1:0]      class_buffer;
  logic [NUM_CLASSES-1:0]      region_moved;

  for (genvar class_index = 0; class_index < NUM_CLASSES; class_index++) begin : g_region
    if (class_index == EXPRESS_CLASS) begin : g_express
      assign region_base[class_index] = '0;
      assign region_words[class_index] = 10'd512;
      assign region_size[class_index] = 9'd256;
      assign frame_limit[class_index] = 7'(MAX_FRAME_TRANSACTIONS);
      assign class_buffer[class_index] = 1'(EXPRESS_BUFFER);
      assign region_moved[class_index] = 1'b0;
    end else begin : g_preempt
      logic [9:0] spare_words;
      logic [7:0] half_spare;
      logic [8:0] base_held;
      logic [9:0] words_held;

      assign region_base[class_index] = cfg.region_base[class_index];
      assign region_words[class_index] = cfg.region_words[class_index];
      assign region_size[class_index] = cfg.region_words[class_index][9:1];

      // Take min(125, (R - 4) / 2) transactions, and at least one
      assign spare_words = cfg.region_words[class_index] - 10'd8;
      assign half_spare = spare_words[9:2];

      always_comb begin
        if (cfg.region_words[class_index] < 10'd12) begin
          frame_limit[class_index] = 7'd1;
        end else if (half_spare > 8'(MAX_FRAME_TRANSACTIONS)) begin
          frame_limit[class_index] = 7'(MAX_FRAME_TRANSACTIONS);
        end else begin
          frame_limit[class_index] = half_spare[6:0];
        end
      end

      assign class_buffer[class_index] = 1'(PREEMPT_BUFFER);

      // Flag a committed region change
      always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
        if (!fabric_rst_n) begin
          base_held <= '0;
          words_held <= '0;
        end else begin
          base_held <= cfg.region_base[class_index];
          words_held <= cfg.region_words[class_index];
        end
      end

      assign region_moved[class_index] = (base_held != cfg.region_base[class_index]) | (words_held != cfg.region_words[class_index]);
    end
  end

  // Window snapshot, line side
  logic                                    request;
  logic                                    request_line;
  logic                                    acknowledge;
  logic                                    acknowledge_fabric;
  logic                                    capture;
  logic                                    capture_clk;
  logic [NUM_CLASSES-1:0]                  held_open;
  logic [NUM_CLASSES-1:0][WINDOW_BITS-1:0] held_close;
  logic [NUM_CLASSES-1:0][WINDOW_BITS-1:0] held_longest;

  tas_sync u_request_sync (
    .clk(line_clk),
    .rst_n(line_rst_n),
    .d(request),
    .q(request_line)
  );

  assign capture = (request_line != acknowledge);

  tas_clock_gate u_capture_gate (
    .clk(line_clk),
    .enable(capture),
    .test_enable(test_mode),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    held_open <= gate.open;
    held_close <= gate.close_cycles;
    held_longest <= gate.longest_cycles;
  end

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_line;
    end
  end

  tas_sync u_acknowledge_sync (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .d(acknowledge),
    .q(acknowledge_fabric)
  );

  // Window snapshot, fabric side
  typedef enum logic [1:0] {
    SNAPSHOT_IDLE,
    SNAPSHOT_WAIT,
    SNAPSHOT_SCAN
  } snapshot_state_t;

  snapshot_state_t       snapshot_state;
  logic [CLASS_BITS-1:0] scan_class;
  logic                  window_valid;

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      snapshot_state <= SNAPSHOT_IDLE;
      request <= 1'b0;
      scan_class <= '0;
    end else if (!line_up) begin
      snapshot_state <= SNAPSHOT_IDLE;
      request <= 1'b0;
      scan_class <= '0;
    end else begin
      case (snapshot_state)
        SNAPSHOT_IDLE: begin
          request <= 1'b1;
          snapshot_state <= SNAPSHOT_WAIT;
        end
        SNAPSHOT_WAIT: begin
          scan_class <= '0;
          if (acknowledge_fabric == request) begin
            snapshot_state <= SNAPSHOT_SCAN;
          end
        end
        default: begin
          scan_class <= scan_class + 1'b1;
          if (scan_class == CLASS_BITS'(NUM_CLASSES - 1)) begin
            request <= ~request;
            snapshot_state <= SNAPSHOT_WAIT;
          end
        end
      endcase
    end
  end

  // Offsets: margin, class allowance, and 2 for the compare below
  logic [10:0] offset_preempt;
  logic [10:0] offset_express;
  logic [8:0]  split_allowance;

  assign split_allowance = cfg.preempt_enable ? {({1'b0, cfg.add_frag_size} + 3'd1), 6'd0} + 9'd16 : 9'd0;

  always_ff @(posedge fabric_clk) begin
    offset_preempt <= 11'(cfg.window_margin) + 11'(cfg.express_reserve) + 11'd2;
    offset_express <= 11'(cfg.window_margin) + 11'(split_allowance) + 11'd2;
  end

  // Scan stage 1: subtract offsets and the snapshot age
  logic [WINDOW_BITS-1:0] scan_longest;
  logic [WINDOW_BITS-1:0] scan_close;
  logic [10:0]            scan_offset;
  logic                   first_valid;
  logic [CLASS_BITS-1:0]  first_class;
  logic                   first_open;
  logic                   first_no_window;
  logic [WINDOW_BITS:0]   first_longest;
  logic [WINDOW_BITS:0]   first_close;

  assign scan_longest = held_longest[scan_class];
  assign scan_close = held_close[scan_class];
  assign scan_offset = (scan_class == CLASS_BITS'(EXPRESS_CLASS)) ? offset_express : offset_preempt;

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= line_up & (snapshot_state == SNAPSHOT_SCAN);
    end
  end

  always_ff @(posedge fabric_clk) begin
    first_class <= scan_class;
    first_open <= held_open[scan_class];
    first_no_window <= (scan_longest == '0);
    first_longest <= {1'b0, scan_longest} - (WINDOW_BITS + 1)'(scan_offset);
    first_close <= {1'b0, scan_close} - (WINDOW_BITS + 1)'(scan_offset) - (WINDOW_BITS + 1)'(SNAPSHOT_AGE);
  end

  // Scan stage 2: window in units of 4 line cycles, 0 when one transaction does not fit
  logic [WINDOW_BITS-3:0] fit_longest;
  logic [WINDOW_BITS-3:0] fit_close;
  logic                   second_valid;
  logic [CLASS_BITS-1:0]  second_class;
  logic                   second_no_window;
  logic [WINDOW_BITS-3:0] second_window;
  logic [WINDOW_BITS-3:0] second_longest;

  assign fit_longest = (first_longest[WINDOW_BITS] | (first_longest[WINDOW_BITS-1:0] < WINDOW_BITS'(SHORT_FRAME_CYCLES - 2)))
                     ? '0 : first_longest[WINDOW_BITS-1:2];
  assign fit_close = (first_close[WINDOW_BITS] | (first_close[WINDOW_BITS-1:0] < WINDOW_BITS'(SHORT_FRAME_CYCLES - 2)))
                   ? '0 : first_close[WINDOW_BITS-1:2];

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= line_up & first_valid;
    end
  end

  always_ff @(posedge fabric_clk) begin
    second_class <= first_class;
    second_no_window <= first_no_window;
    second_window <= (first_open & (fit_close < fit_longest)) ? fit_close : fit_longest;
    second_longest <= fit_longest;
  end

  // Scan stage 3: limits on three times the frame count, frame limit included
  logic [WINDOW_BITS-3:0] window_spare;
  logic [WINDOW_BITS-3:0] longest_spare;
  logic [6:0]             cap_frames;
  logic [8:0]             cap_limit;
  logic [8:0]             new_limit;
  logic [8:0]             new_longest_limit;

  assign window_spare = (second_window < 10'd9) ? '0 : second_window - 10'd9;
  assign longest_spare = (second_longest < 10'd9) ? '0 : second_longest - 10'd9;
  assign cap_frames = frame_limit[second_class];
  assign cap_limit = {2'b00, cap_frames} + {1'b0, cap_frames, 1'b0} - 9'd1;
  assign new_limit = (window_spare < {1'b0, cap_limit}) ? window_spare[8:0] : cap_limit;
  assign new_longest_limit = (longest_spare < {1'b0, cap_limit}) ? longest_spare[8:0] : cap_limit;

  logic [NUM_CLASSES-1:0][8:0] limit;
  logic [NUM_CLASSES-1:0][8:0] longest_limit;
  logic [NUM_CLASSES-1:0]      no_window;

  for (genvar class_index = 0; class_index < NUM_CLASSES; class_index++) begin : g_limit
    always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
      if (!fabric_rst_n) begin
        limit[class_index] <= '0;
        longest_limit[class_index] <= '0;
        no_window[class_index] <= 1'b0;
      end else if (second_valid & (second_class == CLASS_BITS'(class_index))) begin
        limit[class_index] <= new_limit;
        longest_limit[class_index] <= new_longest_limit;
        no_window[class_index] <= second_no_window;
      end
    end
  end

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      window_valid <= 1'b0;
    end else if (!line_up) begin
      window_valid <= 1'b0;
    end else if (second_valid & (second_class == CLASS_BITS'(NUM_CLASSES - 1))) begin
      window_valid <= 1'b1;
    end
  end

  // Arrivals
  logic [NUM_CLASSES-1:0] arrive;
  logic [NUM_CLASSES-1:0] accept;
  logic [NUM_CLASSES-1:0][8:0] fill_addr;
  logic [8:0]             arrival_addr;
  logic [BUFFERS-1:0]     buffer_push;
  logic [BUFFERS-1:0]     buffer_arrive;
  logic                   discard;

  for (genvar class_index = 0; class_index < NUM_CLASSES; class_index++) begin : g_arrive
    assign arrive[class_index] = in_valid & (in_class == CLASS_BITS'(class_index));
    assign accept[class_index] = arrive[class_index] & ~no_window[class_index];
  end

  assign arrival_addr = fill_addr[in_class];
  assign discard = |(arrive & no_window);

  always_comb begin
    buffer_push = '0;
    buffer_arrive = '0;
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      buffer_push[class_buffer[class_index]] |= accept[class_index];
      buffer_arrive[class_buffer[class_index]] |= arrive[class_index];
    end
  end

  // Staging and buffer writes, one transaction per buffer every second cycle
  logic [BUFFERS-1:0]        stage_write;
  logic [BUFFERS-1:0][8:0]   stage_addr;
  logic [BUFFERS-1:0][31:0]  stage_word;
  logic [BUFFERS-1:0]        stage_credit;
  logic [BUFFERS-1:0]        stage_room;
  logic [BUFFERS-1:0]        stage_empty;
  logic [NUM_CLASSES-1:0]    descriptor_empty;

  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : g_stage
    logic [STAGE_DEPTH-1:0][63:0] entry_data;
    logic [STAGE_DEPTH-1:0][8:0]  entry_addr;
    logic [1:0]                   fill_index;
    logic [1:0]                   head_index;
    logic [1:0]                   count;
    logic                         second_word;
    logic                         finish;
    logic                         next_finish;
    logic [1:0]                   load;

    for (genvar index = 0; index < STAGE_DEPTH; index++) begin : g_entry
      logic entry_clk;

      tas_clock_gate u_entry_gate (
        .clk(fabric_clk),
        .enable(buffer_push[buffer] & (fill_index == 2'(index))),
        .test_enable(test_mode),
        .gated_clk(entry_clk)
      );

      logic [63:0] data;
      logic [8:0]  addr;

      always_ff @(posedge entry_clk) begin
        data <= in_data;
        addr <= arrival_addr;
      end

      assign entry_data[index] = data;
      assign entry_addr[index] = addr;
    end

    assign finish = (count != 2'd0) & second_word;

    always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
      if (!fabric_rst_n) begin
        fill_index <= '0;
        head_index <= '0;
        count <= '0;
        second_word <= 1'b0;
      end else if (!line_up) begin
        fill_index <= '0;
        head_index <= '0;
        count <= '0;
        second_word <= 1'b0;
      end else begin
        if (buffer_push[buffer]) begin
          fill_index <= (fill_index == 2'(STAGE_DEPTH - 1)) ? 2'd0 : fill_index + 2'd1;
        end
        if (finish) begin
          head_index <= (head_index == 2'(STAGE_DEPTH - 1)) ? 2'd0 : head_index + 2'd1;
        end
        if (count != 2'd0) begin
          second_word <= ~second_word;
        end
        count <= count + {1'b0, buffer_push[buffer]} - {1'b0, finish};
      end
    end

    // First word is tx_data[63:32]
    assign stage_write[buffer] = (count != 2'd0);
    assign stage_addr[buffer] = entry_addr[head_index] + {8'd0, second_word};
    assign stage_word[buffer] = second_word ? entry_data[head_index][31:0] : entry_data[head_index][63:32];

    // Entries held after this cycle, counting the transaction presented now
    assign load = count - {1'b0, finish} + {1'b0, buffer_arrive[buffer]};
    assign next_finish = (count != 2'd0) & ~second_word;
    assign stage_credit[buffer] = (load <= 2'd1);
    assign stage_room[buffer] = ((load - {1'b0, next_finish}) <= 2'(STAGE_DEPTH - 1));
    assign stage_empty[buffer] = (count == 2'd0);
  end

  assign express_write_enable = stage_write[EXPRESS_BUFFER];
  assign express_write_addr = stage_addr[EXPRESS_BUFFER];
  assign express_write_data = stage_word[EXPRESS_BUFFER];
  assign preempt_write_enable = stage_write[PREEMPT_BUFFER];
  assign preempt_write_addr = stage_addr[PREEMPT_BUFFER];
  assign preempt_write_data = stage_word[PREEMPT_BUFFER];

  assign idle = &stage_empty;

  // Open frames, space and descriptors per class
  for (genvar class_index = 0; class_index < NUM_CLASSES; class_index++) begin : g_class
    logic [8:0]  fill_offset;
    logic [9:0]  fill_step;
    logic [8:0]  allocated;
    logic [8:0]  released;
    logic [8:0]  release_binary;
    logic [8:0]  release_synced;
    logic [8:0]  release_plus_size;
    logic [8:0]  free;
    logic        frame_open;
    logic [8:0]  frame_start;
    logic [6:0]  frame_count;
    logic [8:0]  frame_count3;
    logic [15:0] idle_left;
    logic        window_full;
    logic        idle_expired;
    logic        close;
    logic        fifo_full;
    logic [2:0]  fifo_free;
    logic [7:0]  count_next;
    logic        descriptor_credit;
    logic        descriptor_room;
    logic        space_credit;
    logic        space_room;
    tx_descriptor_t closed;

    // Fill position, stepping like the line side's reads
    assign fill_step = {1'b0, fill_offset} + 10'd2;
    assign fill_addr[class_index] = region_base[class_index] + fill_offset;

    // Restart at the region base when the region changes. The region may only change while the class
    // holds no unsent words, and an old offset can lie outside the new region.
    always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
      if (!fabric_rst_n) begin
        fill_offset <= '0;
        allocated <= '0;
      end else if (!line_up) begin
        fill_offset <= '0;
        allocated <= '0;
      end else begin
        if (region_moved[class_index]) begin
          fill_offset <= '0;
        end else if (accept[class_index]) begin
          fill_offset <= (fill_step >= region_words[class_index]) ? 9'(fill_step - region_words[class_index]) : fill_step[8:0];
        end
        if (accept[class_index]) begin
          allocated <= allocated + 9'd1;
        end
      end
    end

    // Released transactions from the line side
    for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_release_sync
      tas_sync u_release_sync (
        .clk(fabric_clk),
        .rst_n(fabric_rst_n),
        .d(release_gray[class_index][bit_index]),
        .q(release_synced[bit_index])
      );
    end

    assign release_binary[8] = release_synced[8];

    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_release_binary
      assign release_binary[bit_index] = release_binary[bit_index + 1] ^ release_synced[bit_index];
    end

    assign released = line_up ? release_binary : '0;

    always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
      if (!fabric_rst_n) begin
        release_plus_size <= '0;
      end else begin
        release_plus_size <= region_size[class_index] + released;
      end
    end

    assign free = release_plus_size - allocated;

    // Close when the frame cannot take one more transaction, or has been idle. A close waits while the
    // descriptor queue is full. Closing can precede the last buffer write by up to five cycles, which the
    // line side covers because it reads payload after preamble and header.
    assign frame_count3 = {2'b00, frame_count} + {1'b0, frame_count, 1'b0};
    assign window_full = (frame_count3 > limit[class_index]);
    assign idle_expired = (idle_left[15:1] == 15'd0);
    assign close = frame_open & ~fifo_full & (window_full | idle_expired);

    always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
      if (!fabric_rst_n) begin
        frame_open <= 1'b0;
        frame_start <= '0;
        frame_count <= '0;
        idle_left <= '0;
      end else if (!line_up) begin
        frame_open <= 1'b0;
        frame_start <= '0;
        frame_count <= '0;
        idle_left <= '0;
      end else begin
        if (accept[class_index]) begin
          idle_left <= cfg.idle_close;
        end else if (frame_open & (idle_left != 16'd0)) begin
          idle_left <= idle_left - 16'd1;
        end
        if (accept[class_index] & (close | ~frame_open)) begin
          frame_open <= 1'b1;
          frame_start <= fill_addr[class_index];
          frame_count <= 7'd1;
        end else if (accept[class_index]) begin
          frame_count <= frame_count + 7'd1;
        end else if (close) begin
          frame_open <= 1'b0;
        end
      end
    end

    // Descriptor crossing
    assign closed.start_word = frame_start;
    assign closed.transactions = frame_count;

    // Register the synchronised write pointer twice more. A fabric reset alone clears the write pointer at
    // once, and its synchroniser can take the cleared value a line edge before the fabric-up synchroniser
    // sees the reset, so a descriptor sent long ago could otherwise start while fabric_up is still high.
    tas_async_fifo #(
      .WIDTH($bits(tx_descriptor_t)),
      .DEPTH_BITS(2),
      .RETIME_WRITE_POINTER(2)
    ) u_descriptor_fifo (
      .write_clk(fabric_clk),
      .write_rst_n(fabric_rst_n),
      .test_mode(test_mode),
      .write_clear(~line_up),
      .write_enable(close),
      .write_data(closed),
      .write_full(fifo_full),
      .write_free(fifo_free),
      .read_clk(line_clk),
      .read_rst_n(line_rst_n),
      .read_clear(~fabric_up),
      .read_enable(descriptor_pop[class_index]),
      .read_data(descriptor[class_index]),
      .read_empty(descriptor_empty[class_index])
    );

    logic [2:0] free_after;
    logic [7:0] count_after;
    logic [9:0] count_after3;
    logic [7:0] extra_needed;
    logic [9:0] extra_needed3;

    // Take the descriptor slots and the open frame as they stand after this cycle's close
    assign count_next = (frame_open ? {1'b0, frame_count} : 8'd0) + {7'd0, arrive[class_index]};
    assign free_after = fifo_free - {2'b00, close};
    assign count_after = close ? {7'd0, arrive[class_index]} : count_next;
    assign count_after3 = {2'b00, count_after} + {1'b0, count_after, 1'b0};

    // Grant credit only if the reserve fits in the worst packing, counted as transactions that the last open
    // frame must take beyond its first. With k slots left every frame may close on its first transaction
    // (IDLE_CLOSE 1, or a window that fits one), so the slots take k - 1 of the reserve and the frame held open
    // at the end takes the rest. A frame of n transactions fits while 3 x (n - 1) is within the limit.
    always_comb begin
      if (free_after == 3'd0) begin
        extra_needed = count_after + 8'(CREDIT_RESERVE - 1);
      end else if (free_after >= 3'(CREDIT_RESERVE)) begin
        extra_needed = 8'd0;
      end else begin
        extra_needed = 8'(CREDIT_RESERVE) - {5'd0, free_after};
      end
    end

    assign extra_needed3 = {2'b00, extra_needed} + {1'b0, extra_needed, 1'b0};

    // Hold the open frame to its longest window limit once no slot is left, because a longer frame is never sent
    assign descriptor_credit = (extra_needed3 <= {1'b0, longest_limit[class_index]});
    assign descriptor_room = (free_after != 3'd0) | (count_after3 <= {1'b0, longest_limit[class_index]});
    assign space_credit = (free >= 9'(CREDIT_RESERVE) + {8'd0, arrive[class_index]});
    assign space_room = (free >= 9'd1 + {8'd0, arrive[class_index]});

    assign credit[class_index] = line_up & window_valid & space_credit & descriptor_credit & stage_credit[class_buffer[class_index]];
    assign room[class_index] = line_up & window_valid & space_room & descriptor_room & stage_room[class_buffer[class_index]];
  end

  assign descriptor_valid = ~descriptor_empty;

  // Transactions for a class without a window
  logic no_window_clk;

  // Open the gate in reset, so the count also clears when a simulation starts with the reset already low
  tas_clock_gate u_no_window_gate (
    .clk(fabric_clk),
    .enable((discard & ~(&no_window_count)) | ~fabric_rst_n),
    .test_enable(test_mode),
    .gated_clk(no_window_clk)
  );

  always_ff @(posedge no_window_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      no_window_count <= '0;
    end else begin
      no_window_count <= no_window_count + 32'd1;
    end
  end

endmodule
