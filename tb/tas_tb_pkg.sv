// Davao-TAS testbench shared state

package tas_tb_pkg;

  import tas_pkg::*;

  localparam int NUM_QUEUES = NUM_PORTS * NUM_CLASSES;

  typedef logic [31:0] word_queue_t[$];

  // One AHB transfer of a back-to-back sequence, with what the master saw in its data phase
  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [31:0] rdata;
    bit          error;
    int          waits;
    int          error_cycle;
    bit          shape_ok;
  } transfer_t;

  typedef transfer_t transfer_queue_t[$];

  function automatic transfer_t transfer(bit write, logic [15:0] address, logic [31:0] wdata = 0, logic [2:0] size = 3'd2);
    transfer_t item;
    item.write = write;
    item.address = address;
    item.wdata = wdata;
    item.size = size;
    item.rdata = 0;
    item.error = 0;
    item.waits = 0;
    item.error_cycle = -1;
    item.shape_ok = 1;
    return item;
  endfunction
  localparam int GATE_LATENCY_MAX = 5;

  // Global register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_COMMIT = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_SCRATCH = 16'h000C;
  localparam logic [15:0] REG_TIME_INCR_NS = 16'h0010;
  localparam logic [15:0] REG_TIME_INCR_FRAC = 16'h0014;
  localparam logic [15:0] REG_TIME_OFFSET_LO = 16'h0018;
  localparam logic [15:0] REG_TIME_OFFSET_HI = 16'h001C;
  localparam logic [15:0] REG_TIME_LO = 16'h0020;
  localparam logic [15:0] REG_TIME_HI = 16'h0024;
  localparam logic [15:0] REG_MBIST_CONTROL = 16'h0028;
  localparam logic [15:0] REG_MBIST_STATUS = 16'h002C;

  // Port register offsets
  localparam logic [15:0] PORT_CONTROL = 16'h00;
  localparam logic [15:0] EXPRESS_RESERVE = 16'h04;
  localparam logic [15:0] IDLE_CLOSE = 16'h08;
  localparam logic [15:0] WINDOW_MARGIN = 16'h0C;
  localparam logic [15:0] RX_BOUNDARY = 16'h10;
  localparam logic [15:0] PORT_STATUS = 16'h14;
  localparam logic [15:0] ADMIN_BASE_LO = 16'h18;
  localparam logic [15:0] ADMIN_BASE_HI = 16'h1C;
  localparam logic [15:0] ADMIN_LENGTH = 16'h20;
  localparam logic [15:0] LIST_COMMIT = 16'h24;
  localparam logic [15:0] LIST_STATUS = 16'h28;
  localparam logic [15:0] REGION_BASE = 16'h40;

  // Statistics offsets
  localparam logic [15:0] TX_FRAMES = 16'h00;
  localparam logic [15:0] TX_EXPRESS_FRAMES = 16'h04;
  localparam logic [15:0] TX_FRAGMENTS = 16'h08;
  localparam logic [15:0] TX_HOLDS = 16'h0C;
  localparam logic [15:0] TX_DROPPED = 16'h10;
  localparam logic [15:0] TX_ABANDONED = 16'h14;
  localparam logic [15:0] RX_FRAMES = 16'h18;
  localparam logic [15:0] RX_EXPRESS_FRAMES = 16'h1C;
  localparam logic [15:0] RX_FRAGMENTS = 16'h20;
  localparam logic [15:0] RX_CRC_ERRORS = 16'h24;
  localparam logic [15:0] RX_SEQUENCE_ERRORS = 16'h28;
  localparam logic [15:0] RX_DROPPED = 16'h2C;
  localparam logic [15:0] RX_VERIFY = 16'h30;
  localparam logic [15:0] RX_RESPOND = 16'h34;
  localparam logic [15:0] TX_REFUSED = 16'h40;
  localparam logic [15:0] TX_NO_WINDOW = 16'h44;

  function automatic logic [15:0] port_reg(int port, logic [15:0] offset);
    return 16'h1000 + 16'(port) * 16'h100 + offset;
  endfunction

  function automatic logic [15:0] stat_reg(int port, logic [15:0] offset);
    return 16'h2000 + 16'(port) * 16'h100 + offset;
  endfunction

  function automatic logic [15:0] list_word(int port, int word);
    return 16'h8000 + 16'(port) * 16'h200 + 16'(4 * word);
  endfunction

  // One frame, mPacket or burst with its timing
  class Frame;
    byte unsigned data[$];
    int           port;
    bit           express;
    bit           error;
    int           last_bytes;
    int           fragments;
    int           klass;
    int           error_byte;
    longint       first_cycle;
    longint       last_cycle;
    longint       fragment_first[$];
    longint       fragment_last[$];

    function new();
      port = 0;
      express = 0;
      error = 0;
      last_bytes = 0;
      fragments = 1;
      klass = -1;
      error_byte = -1;
      first_cycle = 0;
      last_cycle = 0;
    endfunction
  endclass

  // Clock counters, advanced by the top
  longint line_cycle;
  longint fabric_cycle;

  // Outputs mean nothing until the first reset has been held for its minimum length, so the monitors start then
  bit outputs_defined;

  // Check counters
  int checks;
  int errors;
  string current_test = "";
  string current_step = "start";

  function automatic void check(bit condition, string name, string detail);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 60)
        $display("CHECK FAIL %s [%s] line cycle %0d fabric cycle %0d: %s",
                 name, current_test, line_cycle, fabric_cycle, detail);
    end
  endfunction

  function automatic string kind_name(bit express);
    if (express)
      return "express";
    return "preemptable";
  endfunction

  function automatic void note(string text);
    current_step = text;
    $display("%s: %s", current_test, text);
  endfunction

  // IEEE 802.3 CRC-32, reflected
  function automatic logic [31:0] crc_byte(logic [31:0] crc, byte unsigned value);
    logic [31:0] next;
    next = crc ^ 32'(value);
    for (int i = 0; i < 8; i++)
      next = next[0] ? (next >> 1) ^ 32'hEDB88320 : (next >> 1);
    return next;
  endfunction

  function automatic logic [31:0] fcs_of(input byte unsigned data[$], int first, input int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = first; i < first + count; i++)
      crc = crc_byte(crc, data[i]);
    return ~crc;
  endfunction

  // Compare four sent bytes with an FCS value, least significant byte first
  function automatic bit tail_is_fcs(input byte unsigned data[$], int at, input logic [31:0] fcs);
    for (int i = 0; i < 4; i++)
      if (data[at + i] != fcs[8*i +: 8])
        return 0;
    return 1;
  endfunction

  // The mCRC sends the FCS's first two bytes and complements the last two
  function automatic bit tail_is_mcrc(input byte unsigned data[$], int at, input logic [31:0] fcs);
    logic [31:0] mcrc;
    mcrc = fcs ^ 32'hFFFF_0000;
    return tail_is_fcs(data, at, mcrc);
  endfunction

  // Port configuration that the checkers need
  bit     port_preempt[NUM_PORTS];
  int     port_frag_size[NUM_PORTS];
  bit     loopback[NUM_PORTS];
  bit     tolerate_wire_errors[NUM_PORTS];
  logic [31:0] template_words[NUM_PORTS][NUM_CLASSES][4];

  // Gate schedule per port, for the conformance check. The previous list holds until the switch instant.
  bit          schedule_checked[NUM_PORTS];
  longint      schedule_base_ns[NUM_PORTS];
  logic [31:0] schedule_entries[NUM_PORTS][$];
  longint      schedule_from_cycle[NUM_PORTS];
  longint      schedule_switch_ns[NUM_PORTS];
  longint      previous_base_ns[NUM_PORTS];
  logic [31:0] previous_entries[NUM_PORTS][$];
  longint      schedule_cycle_ns[NUM_PORTS];
  longint      previous_cycle_ns[NUM_PORTS];

  // After a step back the running entry lasts until its own end, so its gates hold over a span of time that
  // the list gives to the entries before it
  int          held_step[NUM_PORTS];
  real         held_from_ns[NUM_PORTS];
  real         held_to_ns[NUM_PORTS];
  logic [7:0]  held_gates[NUM_PORTS];

  // Network time against line cycles: time(c) = base_ns + rate * (c - base_cycle), plus the steps before c
  longint time_base_cycle;
  real    time_base_ns;
  real    time_rate_ns;

  // Time steps. The ports show only a range of line cycles in which a step takes effect: from the edge that
  // completes its COMMIT to the STATUS read that finds the commit done.
  longint step_first[$];
  longint step_last[$];
  real    step_offset[$];

  function automatic void clear_steps();
    step_first.delete();
    step_last.delete();
    step_offset.delete();
  endfunction

  function automatic void add_step(longint first, longint last, real offset);
    step_first.push_back(first);
    step_last.push_back(last);
    step_offset.push_back(offset);
  endfunction

  // Take each step at its first or its last possible cycle, and leave one out when told
  function automatic bit step_taken(int index, longint cycle, bit early, int skip);
    if (index == skip)
      return 0;
    return cycle >= (early ? step_first[index] : step_last[index]);
  endfunction

  function automatic real time_of(longint cycle, bit early, int skip);
    real value;
    value = time_base_ns + time_rate_ns * real'(cycle - time_base_cycle);
    foreach (step_offset[i])
      if (step_taken(i, cycle, early, skip))
        value += step_offset[i];
    return value;
  endfunction

  function automatic real time_at(longint cycle);
    return time_of(cycle, 0, -1);
  endfunction

  // First line cycle whose time is at least the given instant, after the latest step that it follows.
  // An instant that a step forward passes over maps to the step's last cycle.
  function automatic longint cycle_at(real instant);
    longint cycle;
    longint from;
    longint limit;
    from = time_base_cycle;
    limit = -1;
    for (int i = step_last.size() - 1; i >= 0; i--) begin
      if (instant >= time_at(step_last[i])) begin
        from = step_last[i];
        break;
      end
      limit = step_last[i];
    end
    cycle = from + longint'((instant - time_at(from)) / time_rate_ns) - 2;
    if (from != time_base_cycle && cycle < from)
      cycle = from;
    if (limit >= 0 && cycle > limit)
      cycle = limit;
    while (time_at(cycle) < instant)
      cycle++;
    return cycle;
  endfunction

  function automatic int entry_interval(logic [31:0] entry);
    int interval;
    interval = int'(entry[23:0]);
    return (interval < 160) ? 160 : interval;
  endfunction

  function automatic longint list_cycle_ns(logic [31:0] entries[$]);
    longint total;
    total = 0;
    foreach (entries[i])
      total += 8 * entry_interval(entries[i]);
    return total;
  endfunction

  // Make a committed list the port's schedule from its switch instant on
  function automatic void schedule_list(int port, logic [31:0] entries[$], longint base_ns, longint switch_ns);
    previous_entries[port] = schedule_entries[port];
    previous_base_ns[port] = schedule_base_ns[port];
    previous_cycle_ns[port] = schedule_cycle_ns[port];
    schedule_entries[port] = entries;
    schedule_base_ns[port] = base_ns;
    schedule_switch_ns[port] = switch_ns;
    schedule_cycle_ns[port] = list_cycle_ns(entries);
  endfunction

  // Gate of a class in the port's newest list, or in the list before it
  function automatic bit list_gate(int port, bit previous, int klass, real instant);
    longint base_ns;
    longint offset;
    int interval;
    base_ns = previous ? previous_base_ns[port] : schedule_base_ns[port];
    if (instant < real'(base_ns))
      return 0;
    offset = longint'(instant - real'(base_ns)) % (previous ? previous_cycle_ns[port] : schedule_cycle_ns[port]);
    for (int i = 0; i < (previous ? previous_entries[port].size() : schedule_entries[port].size()); i++) begin
      logic [31:0] item;
      item = previous ? previous_entries[port][i] : schedule_entries[port][i];
      interval = entry_interval(item);
      if (offset < 8 * interval)
        return item[24 + klass];
      offset -= 8 * interval;
    end
    return 0;
  endfunction

  function automatic bit gate_open(int port, int klass, real instant);
    return list_gate(port, instant < real'(schedule_switch_ns[port]), klass, instant);
  endfunction

  function automatic bit gate_seen(int port, int klass, longint cycle, bit early, int skip);
    real instant;
    instant = time_of(cycle, early, skip);
    if (held_step[port] >= 0 && step_taken(held_step[port], cycle, early, skip)
        && instant >= held_from_ns[port] && instant < held_to_ns[port])
      return held_gates[port][klass];
    return gate_open(port, klass, instant);
  endfunction

  // A byte on the wire at this cycle must have had its gate open within the gate pipeline. Around a step
  // either time will do, and a burst that may have begun before a step can be judged without it.
  function automatic bit gate_allows(int port, int klass, longint cycle, int skip = -1);
    for (int lag = 0; lag <= GATE_LATENCY_MAX; lag++)
      if (gate_seen(port, klass, cycle - lag, 0, skip) || gate_seen(port, klass, cycle - lag, 1, skip))
        return 1;
    return 0;
  endfunction

  // Latest step that a burst from this cycle may have begun before, or -1
  function automatic int step_before(longint first, longint last);
    for (int i = step_last.size() - 1; i >= 0; i--)
      if (first < step_last[i] && last + GATE_LATENCY_MAX >= step_first[i])
        return i;
    return -1;
  endfunction

  // Transmit scoreboard
  logic [63:0] pending[NUM_QUEUES][$];
  logic [63:0] expected_tx[NUM_QUEUES][$];
  int          sequence_next[NUM_QUEUES];
  bit          sequence_slack[NUM_QUEUES];
  bit          resync[NUM_QUEUES];
  longint      accept_cycles[$];
  int          frames_seen[NUM_PORTS][NUM_CLASSES];
  bit          express_sizes_seen[126];
  int          data_serial;

  function automatic int queue_of(int port, int klass);
    return port * NUM_CLASSES + klass;
  endfunction

  // Build a unique payload: port, class and serial in the upper half
  function automatic logic [63:0] make_data(int port, int klass);
    logic [31:0] noise;
    data_serial++;
    noise = $urandom();
    return {4'(port), 4'(klass), 24'(data_serial), noise};
  endfunction

  function automatic void send(int port, int klass, int count);
    for (int i = 0; i < count; i++)
      pending[queue_of(port, klass)].push_back(make_data(port, klass));
  endfunction

  function automatic int pending_total();
    int total;
    total = 0;
    for (int q = 0; q < NUM_QUEUES; q++)
      total += pending[q].size();
    return total;
  endfunction

  function automatic int outstanding(int port, int klass);
    return expected_tx[queue_of(port, klass)].size() + pending[queue_of(port, klass)].size();
  endfunction

  function automatic int outstanding_total();
    int total;
    total = 0;
    for (int q = 0; q < NUM_QUEUES; q++)
      total += expected_tx[q].size() + pending[q].size();
    return total;
  endfunction

  // Frames rebuilt from the wire, and frames taken from the receive stream
  Frame wire_frames[NUM_PORTS][2][$];
  Frame rx_frames[$];
  int   verify_sent[NUM_PORTS];
  int   respond_sent[NUM_PORTS];
  int   frames_sent[NUM_PORTS];
  int   holds_seen[NUM_PORTS];
  int   rx_matched;
  int   rx_error_frames;
  bit   rx_resync;
  bit   rx_errors_allowed;

  function automatic string bytes_text(input byte unsigned data[$], int first, input int count);
    string text;
    text = "";
    for (int i = first; i < first + count && i < data.size(); i++)
      text = {text, $sformatf("%02x", data[i])};
    return text;
  endfunction

  // Check a frame from the wire against the templates and the accepted transactions
  function automatic void check_content(Frame frame);
    int port;
    int klass;
    int count;
    int at;
    int queue;
    int expected_length;
    logic [63:0] data;
    logic [63:0] expected;
    int header_sequence;
    bit last;

    port = frame.port;
    if (frame.data.size() < 18) begin
      check(0, "frame length", $sformatf("port %0d frame of %0d bytes", port, frame.data.size()));
      return;
    end
    klass = frame.data[17] & 7;
    frame.klass = klass;
    if (klass >= NUM_CLASSES) begin
      check(0, "sub-header class", $sformatf("port %0d class field %0d", port, klass));
      return;
    end
    queue = queue_of(port, klass);

    // Header template
    for (int i = 0; i < 14; i++) begin
      byte unsigned want;
      want = template_words[port][klass][i / 4][8 * (3 - i % 4) +: 8];
      if (frame.data[i] != want) begin
        check(0, "header template", $sformatf("port %0d class %0d byte %0d expected %02x actual %02x",
                                              port, klass, i, want, frame.data[i]));
        return;
      end
    end

    // SMD type against class
    if (port_preempt[port])
      check(frame.express == (klass == EXPRESS_CLASS), "SMD against class",
            $sformatf("port %0d class %0d sent as %s", port, klass, kind_name(frame.express)));
    else
      check(frame.express, "SMD-E while preemption is off", $sformatf("port %0d class %0d frame sent with SMD-S", port, klass));

    // Transactions
    count = 0;
    at = 14;
    last = 0;
    while (!last) begin
      if (at + 12 > frame.data.size()) begin
        check(0, "frame ends inside a transaction", $sformatf("port %0d class %0d at byte %0d of %0d",
                                                             port, klass, at, frame.data.size()));
        return;
      end
      header_sequence = {frame.data[at], frame.data[at + 1]};
      last = frame.data[at + 3][7];
      check(frame.data[at + 2] == count, "sub-header index",
            $sformatf("port %0d class %0d transaction %0d index %0d", port, klass, count, frame.data[at + 2]));
      check((frame.data[at + 3] & 8'h7F) == klass, "sub-header class",
            $sformatf("port %0d class %0d byte 3 %02x", port, klass, frame.data[at + 3]));
      for (int i = 0; i < 8; i++)
        data[63 - 8 * i -: 8] = frame.data[at + 4 + i];

      // Drop transactions lost to a reset before the first one that arrives. The sequence number counts
      // only transactions sent, so it stays checked across the gap.
      if (resync[queue]) begin
        while (expected_tx[queue].size() > 0 && expected_tx[queue][0] != data)
          void'(expected_tx[queue].pop_front());
        resync[queue] = 0;
      end
      if (expected_tx[queue].size() == 0) begin
        check(0, "unexpected transaction", $sformatf("port %0d class %0d data %016x", port, klass, data));
        return;
      end
      expected = expected_tx[queue].pop_front();

      // After an abandoned remainder the transaction cut by the split may or may not count as sent
      if (sequence_slack[queue] && header_sequence == ((sequence_next[queue] + 1) & 16'hFFFF))
        sequence_next[queue]++;
      sequence_slack[queue] = 0;
      check(data == expected, "transaction data",
            $sformatf("port %0d class %0d transaction %0d expected %016x actual %016x", port, klass, count, expected, data));
      check(header_sequence == (sequence_next[queue] & 16'hFFFF), "sub-header sequence",
            $sformatf("port %0d class %0d expected %0d actual %0d", port, klass, sequence_next[queue] & 16'hFFFF, header_sequence));
      sequence_next[queue] = header_sequence + 1;
      count++;
      at += 12;
    end

    // Pad and length
    expected_length = (14 + 12 * count < 60) ? 60 : 14 + 12 * count;
    check(frame.data.size() == expected_length, "frame length",
          $sformatf("port %0d class %0d %0d transactions expected %0d bytes actual %0d",
                    port, klass, count, expected_length, frame.data.size()));
    for (int i = at; i < frame.data.size(); i++)
      if (frame.data[i] != 0) begin
        check(0, "pad", $sformatf("port %0d class %0d byte %0d is %02x", port, klass, i, frame.data[i]));
        break;
      end
    frames_seen[port][klass]++;
    if (klass == EXPRESS_CLASS && count <= 125)
      express_sizes_seen[count] = 1;
  endfunction

  // Pair frames from the receive stream with the frames sent to that port
  function automatic void match_rx();
    while (rx_frames.size() > 0) begin
      Frame received;
      Frame sent;
      int port;
      int kind;
      received = rx_frames[0];
      port = received.port;
      kind = received.express;
      if (received.error) begin
        rx_error_frames++;
        check(rx_errors_allowed, "rx_error",
              $sformatf("port %0d %s frame of %0d bytes ended with rx_error", port,
                        kind_name(kind), received.data.size()));
        void'(rx_frames.pop_front());
        if (!rx_resync && wire_frames[port][kind].size() > 0)
          void'(wire_frames[port][kind].pop_front());
        continue;
      end
      if (wire_frames[port][kind].size() == 0)
        return;

      // After a reset, skip sent frames that the receiver lost
      if (rx_resync) begin
        int found;
        found = -1;
        foreach (wire_frames[port][kind][i])
          if (found < 0 && wire_frames[port][kind][i].data == received.data)
            found = i;
        if (found < 0) begin
          if (received.data.size() >= 60)
            check(0, "received frame matches a sent frame",
                  $sformatf("port %0d %0d bytes starting %s not sent", port, received.data.size(),
                            bytes_text(received.data, 0, 24)));
          void'(rx_frames.pop_front());
          continue;
        end
        for (int i = 0; i < found; i++)
          void'(wire_frames[port][kind].pop_front());
      end

      sent = wire_frames[port][kind].pop_front();
      void'(rx_frames.pop_front());
      if (sent.data != received.data) begin
        int first;
        first = 0;
        while (first < sent.data.size() && first < received.data.size() && sent.data[first] == received.data[first])
          first++;
        check(0, "received frame",
              $sformatf("port %0d %s: sent %0d bytes, received %0d, first difference at byte %0d (sent %s received %s)",
                        port, kind_name(kind), sent.data.size(), received.data.size(), first,
                        bytes_text(sent.data, first, 8), bytes_text(received.data, first, 8)));
      end
      else begin
        checks++;
        rx_matched++;
      end
    end
  endfunction

  function automatic int wire_waiting();
    int total;
    total = 0;
    for (int p = 0; p < NUM_PORTS; p++)
      total += wire_frames[p][0].size() + wire_frames[p][1].size();
    return total;
  endfunction

endpackage
