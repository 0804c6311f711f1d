// Transmit selection

module tas_tx_selector
  import tas_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  line_port_cfg_t                    cfg,
  input  gate_state_t                       gate,
  input  logic                              fabric_up,
  input  logic                              drain,

  // Descriptor queues and buffer release
  input  logic [NUM_CLASSES-1:0]            descriptor_valid,
  input  tx_descriptor_t [NUM_CLASSES-1:0]  descriptor,
  output logic [NUM_CLASSES-1:0]            descriptor_pop,
  output logic [NUM_CLASSES-1:0][8:0]       release_gray,

  // Merge state
  input  logic                              merge_idle,
  input  logic                              merge_quiet,
  input  logic                              split_legal,
  input  logic                              stream_enable,
  input  logic [7:0]                        stream_byte,
  input  logic [7:0]                        check_byte,
  input  logic                              preempt_active,
  input  logic                              remainder_waiting,
  input  logic [CLASS_BITS-1:0]             remainder_class,
  input  logic [WINDOW_BITS-1:0]            continuation_need,
  input  logic                              respond_pending,
  input  logic                              verify_pending,
  input  logic                              release_one,
  input  logic [CLASS_BITS-1:0]             release_class,
  input  logic                              abandon_release,
  input  logic [6:0]                        abandon_count,

  // Decision of this cycle
  output logic                              start,
  output logic [1:0]                        start_kind,
  output logic [CLASS_BITS-1:0]             start_class,
  output logic                              preempt,
  output logic                              dropped,

  output logic [7:0]                        gmii_txd,
  output logic                              gmii_tx_en,
  output logic                              idle
);

  localparam logic [1:0] START_FRAME = 2'd0;
  localparam logic [1:0] START_CONTINUATION = 2'd1;
  localparam logic [1:0] START_VERIFY = 2'd2;
  localparam logic [1:0] START_RESPOND = 2'd3;

  // Line time is 26 cycles plus 12 per transaction, or 72 for a padded frame
  localparam logic [WINDOW_BITS-1:0] FRAME_OVERHEAD = WINDOW_BITS'(26);
  localparam logic [WINDOW_BITS-1:0] SHORT_FRAME = WINDOW_BITS'(72);
  localparam logic [WINDOW_BITS-1:0] SPLIT_ALLOWANCE = WINDOW_BITS'(16);

  // Add the express reserve for preemptable classes
  logic [WINDOW_BITS-1:0] reserve;
  logic [WINDOW_BITS-1:0] preempt_overhead;
  logic [WINDOW_BITS-1:0] preempt_short_frame;

  assign reserve = preempt_active ? WINDOW_BITS'(cfg.express_reserve) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preempt_overhead <= FRAME_OVERHEAD;
      preempt_short_frame <= SHORT_FRAME;
    end else begin
      preempt_overhead <= FRAME_OVERHEAD + reserve;
      preempt_short_frame <= SHORT_FRAME + reserve;
    end
  end

  // Precompute each head's needed window
  logic [NUM_CLASSES-1:0]                  head_valid;
  logic [NUM_CLASSES-1:0][WINDOW_BITS-1:0] head_need;
  logic [WINDOW_BITS-1:0]                  express_split_need;
  logic [NUM_CLASSES-1:0]                  pop_now;

  for (genvar class_index = 0; class_index < NUM_CLASSES; class_index++) begin : g_head
    logic [6:0]             count;
    logic                   short_frame;
    logic [WINDOW_BITS-1:0] overhead;
    logic [WINDOW_BITS-1:0] short_need;
    logic [WINDOW_BITS-1:0] need;

    assign count = descriptor[class_index].transactions;
    assign short_frame = (count[6:2] == 5'd0);

    if (class_index == EXPRESS_CLASS) begin : g_express
      assign overhead = FRAME_OVERHEAD;
      assign short_need = SHORT_FRAME;
    end else begin : g_preempt
      assign overhead = preempt_overhead;
      assign short_need = preempt_short_frame;
    end

    assign need = short_frame ? short_need : ({2'b00, count, 3'b000} + {3'b000, count, 2'b00} + overhead);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_valid[class_index] <= 1'b0;
      end else begin
        head_valid[class_index] <= fabric_up & descriptor_valid[class_index] & ~pop_now[class_index] & ~descriptor_pop[class_index];
      end
    end

    always_ff @(posedge clk) begin
      head_need[class_index] <= need;
    end
  end

  // Add mCRC and gap for an express frame at a split
  logic [6:0] express_count;

  assign express_count = descriptor[EXPRESS_CLASS].transactions;

  always_ff @(posedge clk) begin
    if (express_count[6:2] == 5'd0) begin
      express_split_need <= SHORT_FRAME + SPLIT_ALLOWANCE;
    end else begin
      express_split_need <= {2'b00, express_count, 3'b000} + {3'b000, express_count, 2'b00} + FRAME_OVERHEAD + SPLIT_ALLOWANCE;
    end
  end

  // Compare with the windows
  logic [NUM_CLASSES-1:0] fits;
  logic [NUM_CLASSES-1:0] too_long;
  logic [NUM_CLASSES-1:0] eligible;
  logic                   express_split_fits;
  logic                   continuation_ok;

  for (genvar class_index = 0; class_index < NUM_CLASSES; class_index++) begin : g_compare
    assign fits[class_index] = (head_need[class_index] <= gate.close_cycles[class_index]);
    assign too_long[class_index] = (head_need[class_index] > gate.longest_cycles[class_index]);
    assign eligible[class_index] = head_valid[class_index] & gate.open[class_index] & fits[class_index] & ~too_long[class_index];
  end

  assign express_split_fits = (express_split_need <= gate.close_cycles[EXPRESS_CLASS]);

  // Compare the continuation with every class's window, then pick the
  // remainder's class, so that remainder_class selects a bit and not the
  // window ahead of a compare (run route13: its worst path ran from
  // remainder_class through the window select and this compare)
  logic [NUM_CLASSES-1:0] continuation_fits;

  for (genvar class_index = 0; class_index < NUM_CLASSES; class_index++) begin : g_continuation
    assign continuation_fits[class_index] = (continuation_need <= gate.close_cycles[class_index]);
  end

  assign continuation_ok = remainder_waiting & gate.open[remainder_class] & ~gate.list_switch
                         & continuation_fits[remainder_class];

  // Find the highest eligible preemptable class
  logic                  preempt_any;
  logic [CLASS_BITS-1:0] preempt_best;

  always_comb begin
    preempt_any = 1'b0;
    preempt_best = '0;
    for (int class_index = 0; class_index < EXPRESS_CLASS; class_index++) begin
      if (eligible[class_index]) begin
        preempt_any = 1'b1;
        preempt_best = CLASS_BITS'(class_index);
      end
    end
  end

  // Pick what starts on the next byte
  logic start_allowed;
  logic mpacket_fits;

  assign start_allowed = merge_idle & cfg.port_enable & fabric_up & ~drain;

  // Schedule an mPacket as a short express frame
  // It goes only while the express gate is open with room for its 72 line
  // cycles, and behind an eligible express frame, so it never holds back a
  // frame that waits for the express opening.
  assign mpacket_fits = gate.open[EXPRESS_CLASS] & (SHORT_FRAME <= gate.close_cycles[EXPRESS_CLASS]);

  always_comb begin
    start = 1'b0;
    start_kind = START_FRAME;
    start_class = CLASS_BITS'(EXPRESS_CLASS);
    if (start_allowed) begin
      if (remainder_waiting) begin
        if (eligible[EXPRESS_CLASS]) begin
          start = 1'b1;
        end else if (continuation_ok) begin
          start = 1'b1;
          start_kind = START_CONTINUATION;
          start_class = remainder_class;
        end
      end else if (eligible[EXPRESS_CLASS]) begin
        start = 1'b1;
      end else if (respond_pending && mpacket_fits) begin
        start = 1'b1;
        start_kind = START_RESPOND;
      end else if (verify_pending && mpacket_fits) begin
        start = 1'b1;
        start_kind = START_VERIFY;
      end else if (preempt_any) begin
        start = 1'b1;
        start_class = preempt_best;
      end
    end
  end

  // Split for an express frame only at a legal split point. This equals the compare that adds the distance to
  // that point, because the distance and the window count down together.
  assign preempt = split_legal & head_valid[EXPRESS_CLASS] & gate.open[EXPRESS_CLASS] & express_split_fits
                 & ~too_long[EXPRESS_CLASS] & ~gate.list_switch & cfg.port_enable & fabric_up & ~drain;

  // Register the output byte
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gmii_txd <= '0;
      gmii_tx_en <= 1'b0;
    end else if (start) begin
      gmii_txd <= PREAMBLE;
      gmii_tx_en <= 1'b1;
    end else if (preempt) begin
      gmii_txd <= check_byte;
      gmii_tx_en <= 1'b1;
    end else begin
      gmii_txd <= stream_byte;
      gmii_tx_en <= stream_enable;
    end
  end

  // Drop one class at a time, pop every class in a drain
  logic [NUM_CLASSES-1:0] drop_now;
  logic [NUM_CLASSES-1:0] drain_now;
  logic [NUM_CLASSES-1:0] start_now;
  logic                   queue_work;

  assign queue_work = fabric_up & ~abandon_release;

  always_comb begin
    drop_now = '0;
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      if (head_valid[class_index] & too_long[class_index] & queue_work & ~drain) begin
        drop_now = '0;
        drop_now[class_index] = 1'b1;
      end
    end
  end

  for (genvar class_index = 0; class_index < NUM_CLASSES; class_index++) begin : g_pop
    assign drain_now[class_index] = head_valid[class_index] & drain & queue_work;
    assign start_now[class_index] = start & (start_kind == START_FRAME) & (start_class == CLASS_BITS'(class_index));
  end

  assign pop_now = start_now | drop_now | drain_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_pop <= '0;
      dropped <= 1'b0;
    end else begin
      descriptor_pop <= pop_now;
      dropped <= |drop_now;
    end
  end

  // Step each release count by at most one per cycle, so only one Gray bit changes at a time
  logic [NUM_CLASSES-1:0] pending_zero;

  for (genvar class_index = 0; class_index < NUM_CLASSES; class_index++) begin : g_release
    logic [8:0] pending;
    logic [8:0] count;
    logic       abandoned;
    logic       bulk;
    logic [6:0] bulk_count;
    logic       sent;
    logic       step;
    logic       remainder_here;
    logic       sending;
    logic       sending_next;
    logic       held;

    assign abandoned = abandon_release & (remainder_class == CLASS_BITS'(class_index));
    assign bulk = abandoned | drop_now[class_index] | drain_now[class_index];
    assign bulk_count = abandoned ? abandon_count : descriptor[class_index].transactions;
    assign sent = release_one & (release_class == CLASS_BITS'(class_index));
    assign step = (pending != 9'd0) & ~sent & ~bulk & ~held;
    assign pending_zero[class_index] = (pending == 9'd0);

    // Track a frame of this class in the merge, from its start until the merge is idle with no remainder of it.
    // A dropped or drained frame lies behind that frame in the ring, so its release waits until the merge has
    // released every transaction of that frame, to avoid freeing words that are still to be read.
    assign remainder_here = remainder_waiting & (remainder_class == CLASS_BITS'(class_index));
    assign sending_next = start_now[class_index] | (sending & ~abandoned & ~(merge_idle & ~remainder_here));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending <= '0;
        count <= '0;
        sending <= 1'b0;
        held <= 1'b0;
        release_gray[class_index] <= '0;
      end else if (!fabric_up) begin
        pending <= '0;
        count <= '0;
        sending <= 1'b0;
        held <= 1'b0;
        release_gray[class_index] <= '0;
      end else begin
        sending <= sending_next;
        held <= (drop_now[class_index] | drain_now[class_index] | held) & sending_next;
        if (bulk) begin
          pending <= pending + {2'b00, bulk_count};
        end else if (step) begin
          pending <= pending - 9'd1;
        end
        if (sent | step) begin
          count <= count + 9'd1;
        end
        release_gray[class_index] <= count ^ (count >> 1);
      end
    end
  end

  // Report the drain done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= drain & merge_quiet & ~remainder_waiting & ~abandon_release & ~(|descriptor_valid) & ~(|descriptor_pop) & (&pending_zero);
    end
  end

endmodule
