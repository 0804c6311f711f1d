// Receive reassembly

module tas_rx_reassembly
  import tas_pkg::*;
  import tas_crc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  fabric_clk,
  input  logic                  fabric_rst_n,
  input  logic                  fabric_up,
  input  logic                  line_up,
  input  logic                  test_mode,
  input  line_port_cfg_t        cfg,
  input  logic                  drain,
  input  logic [7:0]            gmii_rxd,
  input  logic                  gmii_rx_dv,
  input  logic                  gmii_rx_er,
  output logic                  write_enable,
  output logic [8:0]            write_addr,
  output logic [31:0]           write_data,
  output logic [1:0][9:0]       written_gray,
  input  logic [1:0][9:0]       read_gray,
  output logic                  marker_valid,
  output rx_marker_t            marker,
  input  logic                  marker_pop,
  output logic                  received_verify,
  output logic                  received_respond,
  output logic [RX_EVENTS-1:0]  events,
  output logic                  idle
);

  // Sixteen markers cover the shortest frames arriving for 1,000 line cycles
  // while the stream is stopped, which the receive stream allows without loss.
  localparam int MARKER_DEPTH_BITS = 4;
  localparam logic [10:0] MAX_DATA_BYTES = 11'd1514;
  localparam logic [10:0] MIN_DATA_BYTES = 11'd60;
  localparam logic PREEMPT = 1'b0;
  localparam logic EXPRESS = 1'b1;

  typedef enum logic [2:0] {
    RX_IDLE,
    RX_PREAMBLE,
    RX_FRAG_COUNT,
    RX_DATA,
    RX_DISCARD
  } rx_state_t;

  function automatic logic [9:0] binary_to_gray(input logic [9:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [9:0] gray_to_binary(input logic [9:0] gray);
    logic [9:0] binary;
    binary[9] = gray[9];
    for (int bit_index = 8; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // Register the GMII inputs
  logic       in_valid;
  logic       in_error;
  logic [7:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_error <= 1'b0;
      in_data <= '0;
    end else begin
      in_valid <= gmii_rx_dv;
      in_error <= gmii_rx_er;
      in_data <= gmii_rxd;
    end
  end

  // Decode delimiters
  logic       is_preamble;
  logic       is_smd_e;
  logic       is_smd_v;
  logic       is_smd_r;
  logic       is_smd_s;
  logic       is_smd_c;
  logic [1:0] smd_index;

  always_comb begin
    is_smd_s = 1'b0;
    is_smd_c = 1'b0;
    smd_index = '0;
    for (int index = 0; index < 4; index++) begin
      if (in_data == SMD_S[index]) begin
        is_smd_s = 1'b1;
        smd_index = 2'(index);
      end
      if (in_data == SMD_C[index]) begin
        is_smd_c = 1'b1;
        smd_index = 2'(index);
      end
    end
  end

  assign is_preamble = (in_data == PREAMBLE);
  assign is_smd_e = (in_data == SMD_E);
  assign is_smd_v = (in_data == SMD_V);
  assign is_smd_r = (in_data == SMD_R);

  // Parser state
  rx_state_t   state;
  logic        data_region;
  logic        mpacket;
  logic        respond;
  logic        mpacket_bad;
  logic [1:0]  continuation_index;
  logic [31:0] tail;
  logic [2:0]  tail_count;

  // Region state
  logic [1:0]        open;
  logic [1:0]        check_error;
  logic [1:0]        sequence_error;
  logic [1:0]        truncated;
  logic [1:0]        dropping;
  logic [1:0]        has_data;
  logic [1:0][31:0]  crc;
  logic [1:0][10:0]  length;
  logic [1:0][23:0]  pack;
  logic [1:0][1:0]   byte_index;
  logic [1:0]        word_parity;
  logic [1:0][8:0]   allocated;
  logic [1:0][8:0]   write_pointer;
  logic [1:0]        room;
  logic [1:0]        frame_index;
  logic [1:0]        next_fragment;

  // Finish requests
  logic [1:0]        pending;
  logic [1:0]        pending_check;
  logic [1:0]        pending_sequence;
  logic [1:0]        pending_truncated;
  logic [1:0]        pending_abort;
  logic [1:0]        pending_has_data;
  logic [1:0][2:0]   pending_bytes;

  // Marker reservations
  logic [MARKER_DEPTH_BITS:0] reserved_markers;
  logic [MARKER_DEPTH_BITS:0] popped_markers;
  logic [MARKER_DEPTH_BITS:0] markers_in_use;
  logic                       marker_room;

  // Stop taking frames while draining or while the fabric side is in reset
  logic clear;
  logic halt;

  assign clear = ~fabric_up;
  assign halt = drain | clear;

  // Delimiter events
  logic smd_seen;
  logic admit_frame;
  logic start_express;
  logic start_preempt;
  logic start_mpacket;
  logic refused;
  logic restart_while_open;

  assign smd_seen = (state == RX_PREAMBLE) & in_valid & ~is_preamble & ~in_error & ~halt;
  assign admit_frame = marker_room;
  assign start_express = smd_seen & is_smd_e & admit_frame;
  assign start_preempt = smd_seen & is_smd_s & admit_frame;
  assign start_mpacket = smd_seen & (is_smd_v | is_smd_r);
  assign refused = smd_seen & (is_smd_e | is_smd_s) & ~admit_frame;
  assign restart_while_open = smd_seen & is_smd_s & open[PREEMPT];

  // Continuation checks
  logic count_byte;
  logic continuation_ok;
  logic continuation_bad;
  logic continuation_orphan;

  assign count_byte = (state == RX_FRAG_COUNT) & in_valid & ~halt;
  assign continuation_ok = count_byte & open[PREEMPT] & (continuation_index == frame_index)
                         & (in_data == FRAG_COUNT[next_fragment]);
  assign continuation_bad = count_byte & open[PREEMPT] & ~continuation_ok;
  assign continuation_orphan = count_byte & ~open[PREEMPT];

  // Hold back four bytes until the fragment shows whether they are a check sequence
  logic data_byte;
  logic fragment_end;
  logic tail_full;
  logic commit;
  logic [7:0] commit_byte;

  assign data_byte = (state == RX_DATA) & in_valid & ~halt;
  assign fragment_end = (state == RX_DATA) & ~in_valid & ~halt;
  assign tail_full = tail_count[2];
  assign commit = data_byte & tail_full;
  assign commit_byte = tail[31:24];

  // Compare the held-back bytes with the running CRC
  logic [31:0] check_word;
  logic [31:0] fcs_expected;
  logic        fcs_match;
  logic        mcrc_match;

  assign check_word = {tail[7:0], tail[15:8], tail[23:16], tail[31:24]};
  assign fcs_expected = ~crc[data_region];
  assign fcs_match = tail_full & (check_word == fcs_expected);
  assign mcrc_match = tail_full & (check_word == (fcs_expected ^ MCRC_MASK));

  // Advance the CRC of the region receiving bytes
  logic [31:0] crc_next;

  assign crc_next = crc32_byte(crc[data_region], commit_byte);

  // Fragment ends
  logic fragment_continues;
  logic frame_end;
  logic final_check_error;
  logic verify_ok;
  logic respond_ok;

  assign fragment_continues = fragment_end & ~mpacket & (data_region == PREEMPT) & mcrc_match;
  assign frame_end = fragment_end & ~mpacket & ~fragment_continues;
  assign final_check_error = ~fcs_match | (length[data_region] < MIN_DATA_BYTES);
  assign verify_ok = fragment_end & mpacket & ~respond & mcrc_match & ~mpacket_bad;
  assign respond_ok = fragment_end & mpacket & respond & mcrc_match & ~mpacket_bad;

  // Parser
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RX_IDLE;
      data_region <= 1'b0;
      mpacket <= 1'b0;
      respond <= 1'b0;
      continuation_index <= '0;
    end else begin
      case (state)
        RX_IDLE: begin
          if (in_valid) begin
            state <= is_preamble ? RX_PREAMBLE : RX_DISCARD;
          end
        end
        RX_PREAMBLE: begin
          if (!in_valid) begin
            state <= RX_IDLE;
          end else if (!is_preamble) begin
            state <= RX_DISCARD;
            if (start_express | start_preempt | start_mpacket) begin
              state <= RX_DATA;
            end
            if (smd_seen & is_smd_c) begin
              state <= RX_FRAG_COUNT;
            end
            data_region <= start_express | start_mpacket;
            mpacket <= start_mpacket;
            respond <= is_smd_r;
            continuation_index <= smd_index;
          end
        end
        RX_FRAG_COUNT: begin
          if (!in_valid) begin
            state <= RX_IDLE;
          end else begin
            state <= continuation_ok ? RX_DATA : RX_DISCARD;
            data_region <= 1'b0;
            mpacket <= 1'b0;
          end
        end
        RX_DATA: begin
          if (!in_valid) begin
            state <= RX_IDLE;
          end else if (halt) begin
            state <= RX_DISCARD;
          end
        end
        default: begin
          if (!in_valid) begin
            state <= RX_IDLE;
          end
        end
      endcase
    end
  end

  // Track the held-back bytes
  logic data_enter;
  logic tail_clock;

  assign data_enter = start_express | start_preempt | start_mpacket | continuation_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_count <= '0;
    end else if (data_enter) begin
      tail_count <= '0;
    end else if (data_byte & ~tail_full) begin
      tail_count <= tail_count + 3'd1;
    end
  end

  tas_clock_gate u_tail_gate (
    .clk(clk),
    .enable(data_byte),
    .test_enable(test_mode),
    .gated_clk(tail_clock)
  );

  always_ff @(posedge tail_clock) begin
    tail <= {tail[23:0], in_data};
  end

  // Mark a bad mPacket
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mpacket_bad <= 1'b0;
    end else if (start_mpacket) begin
      mpacket_bad <= 1'b0;
    end else if (data_byte & mpacket & (in_error | (length[EXPRESS] == MAX_DATA_BYTES))) begin
      mpacket_bad <= 1'b1;
    end
  end

  // Frame and fragment counts of the open preemptable frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_index <= '0;
      next_fragment <= '0;
    end else if (start_preempt) begin
      frame_index <= smd_index;
      next_fragment <= '0;
    end else if (continuation_ok) begin
      next_fragment <= next_fragment + 2'd1;
    end
  end

  // Finish sequencer, express region first
  logic       finish_region;
  logic       finish_partial;
  logic       finish_flush;
  logic       finish_mark;
  logic [31:0] flush_word;

  assign finish_region = pending[EXPRESS];
  assign finish_partial = (byte_index[finish_region] != 2'd0) | word_parity[finish_region];
  assign finish_flush = (|pending) & finish_partial;
  assign finish_mark = (|pending) & ~finish_partial;

  always_comb begin
    case (byte_index[finish_region])
      2'd1: flush_word = {pack[finish_region][7:0], 24'h0};
      2'd2: flush_word = {pack[finish_region][15:0], 16'h0};
      2'd3: flush_word = {pack[finish_region][23:0], 8'h0};
      default: flush_word = '0;
    endcase
  end

  // Per-region frame state and writes
  logic [1:0] trigger;
  logic [1:0] trigger_sequence;
  logic [1:0] trigger_check;
  logic [1:0] region_commit;
  logic [1:0] word_done;
  logic [1:0] admit;
  logic [1:0] truncate;
  logic [1:0] too_long;
  logic [1:0] flush_here;
  logic [1:0] mark_here;
  logic [1:0] start_here;
  logic [1:0][8:0] read_words;
  logic [1:0][8:0] occupancy;
  logic [1:0][8:0] region_transactions;

  assign start_here[PREEMPT] = start_preempt;
  assign start_here[EXPRESS] = start_express;

  for (genvar region = 0; region < 2; region++) begin : g_region
    logic        frame_commit;
    logic        error_here;
    logic        store_commit;
    logic        transaction_start;
    logic        pack_shift;
    logic        crc_clock;
    logic        pack_clock;
    logic        crc_load;
    logic [31:0] crc_value;
    logic [23:0] pack_value;
    logic [9:0]  read_gray_synced;
    logic [9:0]  read_binary;
    logic [8:0]  pointer_next;

    assign region_commit[region] = commit & (data_region == region);
    assign frame_commit = region_commit[region] & ~mpacket;
    assign too_long[region] = frame_commit & (length[region] == MAX_DATA_BYTES);
    assign store_commit = frame_commit & ~dropping[region] & ~too_long[region];
    assign transaction_start = store_commit & (byte_index[region] == 2'd0) & ~word_parity[region];
    assign admit[region] = transaction_start & room[region];
    assign truncate[region] = transaction_start & ~room[region];
    assign pack_shift = store_commit & ~truncate[region];
    assign word_done[region] = pack_shift & (byte_index[region] == 2'd3);
    assign flush_here[region] = finish_flush & (finish_region == region);
    assign mark_here[region] = finish_mark & (finish_region == region);

    // Finish triggers
    if (region == PREEMPT) begin : g_preempt_trigger
      assign trigger_sequence[region] = restart_while_open | continuation_bad;
    end else begin : g_express_trigger
      assign trigger_sequence[region] = 1'b0;
    end
    assign trigger_check[region] = frame_end & (data_region == region) & final_check_error;
    assign trigger[region] = (frame_end & (data_region == region)) | trigger_sequence[region]
                           | (drain & open[region] & ~pending[region]);

    // Frame flags
    if (region == PREEMPT) begin : g_preempt_error
      assign error_here = (data_byte & in_error & ~mpacket & (data_region == region)) | (continuation_ok & in_error);
    end else begin : g_express_error
      assign error_here = data_byte & in_error & ~mpacket & (data_region == region);
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        open[region] <= 1'b0;
        check_error[region] <= 1'b0;
        sequence_error[region] <= 1'b0;
        truncated[region] <= 1'b0;
        dropping[region] <= 1'b0;
        has_data[region] <= 1'b0;
      end else if (clear) begin
        open[region] <= 1'b0;
        check_error[region] <= 1'b0;
        sequence_error[region] <= 1'b0;
        truncated[region] <= 1'b0;
        dropping[region] <= 1'b0;
        has_data[region] <= 1'b0;
      end else if (start_here[region]) begin
        open[region] <= 1'b1;
        check_error[region] <= 1'b0;
        sequence_error[region] <= 1'b0;
        truncated[region] <= 1'b0;
        dropping[region] <= 1'b0;
        has_data[region] <= 1'b0;
      end else if (trigger[region]) begin
        open[region] <= 1'b0;
      end else begin
        if (error_here | too_long[region]) begin
          check_error[region] <= 1'b1;
        end
        if (too_long[region] | truncate[region]) begin
          dropping[region] <= 1'b1;
        end
        if (truncate[region]) begin
          truncated[region] <= 1'b1;
        end
        if (admit[region]) begin
          has_data[region] <= 1'b1;
        end
      end
    end

    // Finish request
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending[region] <= 1'b0;
        pending_check[region] <= 1'b0;
        pending_sequence[region] <= 1'b0;
        pending_truncated[region] <= 1'b0;
        pending_abort[region] <= 1'b0;
        pending_has_data[region] <= 1'b0;
        pending_bytes[region] <= '0;
      end else if (clear) begin
        pending[region] <= 1'b0;
      end else if (trigger[region]) begin
        pending[region] <= 1'b1;
        pending_check[region] <= check_error[region] | trigger_check[region];
        pending_sequence[region] <= sequence_error[region] | trigger_sequence[region];
        pending_truncated[region] <= truncated[region];
        pending_abort[region] <= drain;
        pending_has_data[region] <= has_data[region];
        pending_bytes[region] <= {word_parity[region], byte_index[region]};
      end else if (mark_here[region]) begin
        pending[region] <= 1'b0;
      end
    end

    // Running CRC, kept across the fragments of a preemptable frame
    if (region == EXPRESS) begin : g_express_crc_load
      assign crc_load = start_express | start_mpacket;
    end else begin : g_preempt_crc_load
      assign crc_load = start_preempt;
    end

    tas_clock_gate u_crc_gate (
      .clk(clk),
      .enable(crc_load | region_commit[region]),
      .test_enable(test_mode),
      .gated_clk(crc_clock)
    );

    always_ff @(posedge crc_clock) begin
      if (crc_load) begin
        crc_value <= CRC_INIT;
      end else begin
        crc_value <= crc_next;
      end
    end

    assign crc[region] = crc_value;

    // Frame length in stored bytes
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        length[region] <= '0;
      end else if (crc_load) begin
        length[region] <= '0;
      end else if (region_commit[region] & (length[region] != MAX_DATA_BYTES)) begin
        length[region] <= length[region] + 11'd1;
      end
    end

    // Pack bytes into words
    tas_clock_gate u_pack_gate (
      .clk(clk),
      .enable(pack_shift),
      .test_enable(test_mode),
      .gated_clk(pack_clock)
    );

    always_ff @(posedge pack_clock) begin
      pack_value <= {pack_value[15:0], commit_byte};
    end

    assign pack[region] = pack_value;

    // Word position inside the transaction
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        byte_index[region] <= '0;
        word_parity[region] <= 1'b0;
      end else if (clear) begin
        byte_index[region] <= '0;
        word_parity[region] <= 1'b0;
      end else if (flush_here[region]) begin
        byte_index[region] <= '0;
        word_parity[region] <= ~word_parity[region];
      end else if (pack_shift) begin
        byte_index[region] <= byte_index[region] + 2'd1;
        if (byte_index[region] == 2'd3) begin
          word_parity[region] <= ~word_parity[region];
        end
      end
    end

    // Step the write pointer; the preemptable region is filled downwards from
    // word 511 so that both regions start at a fixed address after reset.
    if (region == EXPRESS) begin : g_express_step
      logic [9:0] pointer_up;

      assign pointer_up = {1'b0, write_pointer[region]} + 10'd1;
      assign pointer_next = (pointer_up >= {1'b0, cfg.rx_express_words}) ? 9'd0 : pointer_up[8:0];
    end else begin : g_preempt_step
      assign pointer_next = (write_pointer[region] <= cfg.rx_express_words) ? 9'd511 : write_pointer[region] - 9'd1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer[region] <= (region == EXPRESS) ? 9'd0 : 9'd511;
      end else if (clear) begin
        write_pointer[region] <= (region == EXPRESS) ? 9'd0 : 9'd511;
      end else if (word_done[region] | flush_here[region]) begin
        write_pointer[region] <= pointer_next;
      end
    end

    // Allocate whole transactions and publish the completed ones
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        allocated[region] <= '0;
        written_gray[region] <= '0;
      end else if (clear) begin
        allocated[region] <= '0;
        written_gray[region] <= '0;
      end else begin
        if (admit[region]) begin
          allocated[region] <= allocated[region] + 9'd1;
        end
        if (admit[region] | (mark_here[region] & pending_has_data[region])) begin
          written_gray[region] <= binary_to_gray({allocated[region], 1'b0});
        end
      end
    end

    // Free space from the egress read count
    for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : g_read_sync
      tas_sync u_read_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(read_gray[region][bit_index]),
        .q(read_gray_synced[bit_index])
      );
    end

    assign read_binary = gray_to_binary(read_gray_synced);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_words[region] <= '0;
        occupancy[region] <= '0;
        region_transactions[region] <= '0;
        room[region] <= 1'b0;
      end else begin
        read_words[region] <= read_binary[9:1];
        occupancy[region] <= allocated[region] - read_words[region];
        if (region == EXPRESS) begin
          region_transactions[region] <= {1'b0, cfg.rx_express_words[8:1]};
        end else begin
          region_transactions[region] <= 9'd256 - {1'b0, cfg.rx_express_words[8:1]} - {8'd0, cfg.rx_express_words[0]};
        end
        room[region] <= occupancy[region] < region_transactions[region];
      end
    end

  end

  // Buffer write port
  logic        write_next;
  logic        write_clock;
  logic [31:0] write_data_next;
  logic [8:0]  write_addr_next;

  assign write_next = (|word_done) | finish_flush;
  assign write_addr_next = finish_flush ? write_pointer[finish_region] : write_pointer[data_region];
  assign write_data_next = finish_flush ? flush_word : {pack[data_region], commit_byte};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_addr <= '0;
    end else begin
      write_enable <= write_next;
      write_addr <= write_addr_next;
    end
  end

  tas_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_next),
    .test_enable(test_mode),
    .gated_clk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data <= write_data_next;
  end

  // Frame-end markers
  logic       marker_write;
  rx_marker_t marker_next;
  logic       marker_empty;
  logic       release_marker;
  logic       finish_error;

  assign finish_error = pending_check[finish_region] | pending_sequence[finish_region]
                      | pending_truncated[finish_region] | pending_abort[finish_region];
  assign marker_write = finish_mark & pending_has_data[finish_region];
  assign release_marker = finish_mark & ~pending_has_data[finish_region];
  assign marker_next.error = finish_error;
  assign marker_next.bytes = pending_bytes[finish_region];
  assign marker_next.express = finish_region;
  assign marker_next.end_count = {allocated[finish_region], 1'b0};

  // The marker enters the FIFO in the cycle that publishes the frame's last
  // words. The next frame of a region is at least 20 line cycles later (gap
  // and preamble), so the egress sees the marker before any later word.
  // Register the synchronised write pointer once more, as the egress does with
  // the written counts. A line reset can reach that synchroniser one fabric
  // edge before the line-up synchroniser, and the cleared pointer would
  // otherwise show a stale marker in the egress's last cycle of service.
  tas_async_fifo #(
    .WIDTH($bits(rx_marker_t)),
    .DEPTH_BITS(MARKER_DEPTH_BITS),
    .RETIME_WRITE_POINTER(1'b1)
  ) u_marker_fifo (
    .write_clk(clk),
    .write_rst_n(rst_n),
    .test_mode(test_mode),
    .write_clear(clear),
    .write_enable(marker_write),
    .write_data(marker_next),
    .write_full(),
    .write_free(),
    .read_clk(fabric_clk),
    .read_rst_n(fabric_rst_n),
    .read_clear(~line_up),
    .read_enable(marker_pop),
    .read_data(marker),
    .read_empty(marker_empty)
  );

  assign marker_valid = ~marker_empty;

  // Count markers taken by the egress
  logic [MARKER_DEPTH_BITS:0] pop_count;
  logic [MARKER_DEPTH_BITS:0] pop_count_next;
  logic [MARKER_DEPTH_BITS:0] pop_gray;
  logic [MARKER_DEPTH_BITS:0] pop_gray_synced;
  logic [MARKER_DEPTH_BITS:0] popped_binary;

  assign pop_count_next = pop_count + 1'b1;

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      pop_count <= '0;
      pop_gray <= '0;
    end else if (!line_up) begin
      pop_count <= '0;
      pop_gray <= '0;
    end else if (marker_pop & ~marker_empty) begin
      pop_count <= pop_count_next;
      pop_gray <= pop_count_next ^ (pop_count_next >> 1);
    end
  end

  for (genvar bit_index = 0; bit_index <= MARKER_DEPTH_BITS; bit_index++) begin : g_pop_sync
    tas_sync u_pop_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(pop_gray[bit_index]),
      .q(pop_gray_synced[bit_index])
    );
  end

  always_comb begin
    popped_binary[MARKER_DEPTH_BITS] = pop_gray_synced[MARKER_DEPTH_BITS];
    for (int bit_index = MARKER_DEPTH_BITS - 1; bit_index >= 0; bit_index--) begin
      popped_binary[bit_index] = popped_binary[bit_index+1] ^ pop_gray_synced[bit_index];
    end
  end

  // Reserve a marker slot for every admitted frame
  assign markers_in_use = reserved_markers - popped_markers;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved_markers <= '0;
      popped_markers <= '0;
      marker_room <= 1'b0;
    end else if (clear) begin
      reserved_markers <= '0;
      popped_markers <= '0;
      marker_room <= 1'b0;
    end else begin
      popped_markers <= popped_binary;
      marker_room <= ~markers_in_use[MARKER_DEPTH_BITS];
      if ((start_express | start_preempt) & ~release_marker) begin
        reserved_markers <= reserved_markers + 1'b1;
      end else if (release_marker & ~(start_express | start_preempt)) begin
        reserved_markers <= reserved_markers - 1'b1;
      end
    end
  end

  // Statistics events and mPacket pulses
  logic mark_clean;

  assign mark_clean = marker_write & ~finish_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
      received_verify <= 1'b0;
      received_respond <= 1'b0;
      idle <= 1'b0;
    end else begin
      events[0] <= mark_clean;
      events[1] <= mark_clean & finish_region;
      events[2] <= continuation_ok;
      events[3] <= finish_mark & pending_check[finish_region];
      events[4] <= (finish_mark & pending_sequence[finish_region]) | continuation_orphan;
      events[5] <= (finish_mark & pending_truncated[finish_region]) | refused;
      events[6] <= verify_ok;
      events[7] <= respond_ok;
      received_verify <= verify_ok;
      received_respond <= respond_ok;
      idle <= drain & ~(|open) & ~(|pending);
    end
  end

endmodule
