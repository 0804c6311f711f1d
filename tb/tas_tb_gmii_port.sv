// GMII port monitor, decoder and receive driver for the testbench

module tas_tb_gmii_port #(
  parameter int PORT = 0
) (
  input  logic       clk,
  input  logic [7:0] txd,
  input  logic       tx_en,
  output logic [7:0] rxd,
  output logic       rx_dv,
  output logic       rx_er
);

  import tas_pkg::*;
  import tas_tb_pkg::*;

  // Bursts seen on the wire, for tests that compare bytes directly
  Frame   bursts[$];
  bit     keep_bursts;
  bit     quiet_required;
  longint last_end;

  // Decoder state for preempted frames
  Frame   open_frame;
  int     open_count;
  int     next_fragment;
  int     frame_count;
  bit     frame_count_known;

  // Frames to drive into the receiver when not looped back, each stamped with the line cycles of its first and last byte
  Frame   inject[$];

  Frame   current;
  logic   previous_en;

  initial begin
    rxd = 0;
    rx_dv = 0;
    rx_er = 0;
    keep_bursts = 0;
    quiet_required = 0;
    previous_en = 0;
    last_end = -1000;
    frame_count_known = 0;
    open_frame = null;
  end

  function automatic void restart_decoder();
    open_frame = null;
    frame_count_known = 0;
  endfunction

  // Forget a start fragment whose remainder the port abandoned, and return it
  function automatic Frame abandon_open_frame();
    Frame frame;
    frame = open_frame;
    open_frame = null;
    return frame;
  endfunction

  // Report a wire fault unless a reset is expected to cut frames
  function automatic void wire_check(bit condition, string name, string detail);
    if (tolerate_wire_errors[PORT]) begin
      if (!condition)
        open_frame = null;
      return;
    end
    check(condition, name, $sformatf("port %0d: %s", PORT, detail));
  endfunction

  // Check the gate of one mPacket, byte by byte. An mPacket that may have begun before a time step began in
  // a window of the time before it, so it may instead keep to the gates of that time throughout.
  function automatic bit gate_kept(int klass, longint first, longint last, int skip);
    for (longint cycle = first; cycle <= last; cycle++)
      if (!gate_allows(PORT, klass, cycle, skip))
        return 0;
    return 1;
  endfunction

  function automatic void check_gate(int klass, longint first, longint last);
    int earlier;
    if (!schedule_checked[PORT] || first < schedule_from_cycle[PORT])
      return;
    if (gate_kept(klass, first, last, -1))
      return;
    earlier = step_before(first, last);
    if (earlier >= 0 && gate_kept(klass, first, last, earlier))
      return;
    for (longint cycle = first; cycle <= last; cycle++)
      if (!gate_allows(PORT, klass, cycle)) begin
        check(0, "bytes only while the gate is open",
              $sformatf("port %0d class %0d byte at line cycle %0d (%0d ns), mPacket cycles %0d to %0d",
                        PORT, klass, cycle, longint'(time_at(cycle)), first, last));
        return;
      end
  endfunction

  function automatic void deliver(Frame frame);
    frame.port = PORT;
    frames_sent[PORT]++;
    check_content(frame);
    for (int f = 0; f < frame.fragment_first.size(); f++)
      if (frame.klass >= 0)
        check_gate(frame.klass, frame.fragment_first[f], frame.fragment_last[f]);
    if (loopback[PORT])
      wire_frames[PORT][frame.express].push_back(frame);
  endfunction

  // Decode one mPacket into frames, as a standard 802.3br receiver would
  function automatic void decode(Frame burst);
    int preamble;
    int at;
    byte unsigned smd;
    int body;
    int length;
    Frame frame;
    logic [31:0] fcs;

    preamble = 0;
    while (preamble < burst.data.size() && burst.data[preamble] == 8'h55)
      preamble++;
    if (preamble >= burst.data.size()) begin
      wire_check(0, "mPacket format", $sformatf("burst of %0d bytes without a delimiter", burst.data.size()));
      return;
    end
    smd = burst.data[preamble];
    at = preamble + 1;

    // Express frame, or a frame without preemption
    if (smd == SMD_E) begin
      wire_check(preamble == 7, "preamble length", $sformatf("SMD-E after %0d preamble bytes", preamble));
      length = burst.data.size() - at - 4;
      if (length < 60) begin
        wire_check(0, "express frame length", $sformatf("%0d bytes", length + 4));
        return;
      end
      frame = new();
      for (int i = 0; i < length; i++)
        frame.data.push_back(burst.data[at + i]);
      fcs = fcs_of(frame.data, 0, length);
      if (!tail_is_fcs(burst.data, at + length, fcs)) begin
        wire_check(0, "FCS", $sformatf("express frame of %0d bytes at cycle %0d: FCS expected %08x actual %s",
                                       length, burst.first_cycle, fcs, bytes_text(burst.data, at + length, 4)));
        return;
      end
      frame.express = 1;
      frame.first_cycle = burst.first_cycle;
      frame.last_cycle = burst.last_cycle;
      frame.fragment_first.push_back(burst.first_cycle);
      frame.fragment_last.push_back(burst.last_cycle);
      deliver(frame);
      return;
    end

    // Verify and respond mPackets
    if (smd == SMD_V || smd == SMD_R) begin
      bit zeros;
      wire_check(preamble == 7, "preamble length", $sformatf("SMD %02x after %0d preamble bytes", smd, preamble));
      wire_check(burst.data.size() == at + 64, "verify mPacket length", $sformatf("%0d bytes after the SMD", burst.data.size() - at));
      if (burst.data.size() != at + 64)
        return;
      zeros = 1;
      for (int i = 0; i < 60; i++)
        if (burst.data[at + i] != 0)
          zeros = 0;
      wire_check(zeros, "verify mPacket body", "non-zero byte");
      wire_check(tail_is_mcrc(burst.data, at + 60, fcs_of(burst.data, at, 60)), "verify mPacket mCRC",
                 bytes_text(burst.data, at + 60, 4));
      if (smd == SMD_V)
        verify_sent[PORT]++;
      else
        respond_sent[PORT]++;
      return;
    end

    // Start fragment or whole preemptable frame
    for (int x = 0; x < 4; x++) begin
      if (smd == SMD_S[x]) begin
        wire_check(preamble == 7, "preamble length", $sformatf("SMD-S%0d after %0d preamble bytes", x, preamble));
        wire_check(open_frame == null, "no new frame while one is preempted",
                   $sformatf("SMD-S%0d at cycle %0d while frame SMD-S%0d waits for its continuation",
                             x, burst.first_cycle, open_count));
        if (frame_count_known)
          wire_check(x == (frame_count + 1) % 4, "frame count",
                     $sformatf("SMD-S%0d after SMD-S%0d", x, frame_count));
        frame_count = x;
        frame_count_known = 1;
        frame = new();
        frame.first_cycle = burst.first_cycle;
        body = burst.data.size() - at - 4;
        if (body < 0) begin
          wire_check(0, "fragment length", "start fragment too short");
          return;
        end
        for (int i = 0; i < body; i++)
          frame.data.push_back(burst.data[at + i]);
        frame.fragment_first.push_back(burst.first_cycle);
        frame.fragment_last.push_back(burst.last_cycle);
        fcs = fcs_of(frame.data, 0, frame.data.size());
        if (tail_is_fcs(burst.data, at + body, fcs)) begin
          frame.last_cycle = burst.last_cycle;
          open_frame = null;
          wire_check(body >= 60, "frame length", $sformatf("%0d bytes", body + 4));
          deliver(frame);
        end
        else if (tail_is_mcrc(burst.data, at + body, fcs)) begin
          wire_check(body + 4 >= 64 * (1 + port_frag_size[PORT]), "minimum fragment",
                     $sformatf("start fragment of %0d bytes with addFragSize %0d", body + 4, port_frag_size[PORT]));
          open_frame = frame;
          open_count = x;
          next_fragment = 0;
          holds_seen[PORT]++;
        end
        else begin
          wire_check(0, "FCS or mCRC", $sformatf("SMD-S%0d mPacket of %0d bytes at cycle %0d ends %s, FCS would be %08x",
                                                 x, body, burst.first_cycle, bytes_text(burst.data, at + body, 4), fcs));
          open_frame = null;
        end
        return;
      end
    end

    // Continuation fragment
    for (int x = 0; x < 4; x++) begin
      if (smd == SMD_C[x]) begin
        wire_check(preamble == 6, "preamble length", $sformatf("SMD-C%0d after %0d preamble bytes", x, preamble));
        if (open_frame == null) begin
          wire_check(0, "continuation of an open frame", $sformatf("SMD-C%0d at cycle %0d with no frame open", x, burst.first_cycle));
          return;
        end
        wire_check(x == open_count, "continuation frame count", $sformatf("SMD-C%0d for frame SMD-S%0d", x, open_count));
        if (burst.data.size() < at + 5) begin
          wire_check(0, "fragment length", "continuation too short");
          return;
        end
        wire_check(burst.data[at] == FRAG_COUNT[next_fragment % 4], "fragment count",
                   $sformatf("expected %02x actual %02x", FRAG_COUNT[next_fragment % 4], burst.data[at]));
        next_fragment++;
        at++;
        body = burst.data.size() - at - 4;
        frame = open_frame;
        for (int i = 0; i < body; i++)
          frame.data.push_back(burst.data[at + i]);
        frame.fragment_first.push_back(burst.first_cycle);
        frame.fragment_last.push_back(burst.last_cycle);
        fcs = fcs_of(frame.data, 0, frame.data.size());
        if (tail_is_fcs(burst.data, at + body, fcs)) begin
          wire_check(body + 4 >= 64, "final fragment minimum", $sformatf("%0d bytes", body + 4));
          frame.fragments = next_fragment + 1;
          frame.last_cycle = burst.last_cycle;
          open_frame = null;
          deliver(frame);
        end
        else if (tail_is_mcrc(burst.data, at + body, fcs)) begin
          wire_check(body + 4 >= 64 * (1 + port_frag_size[PORT]), "minimum fragment",
                     $sformatf("continuation of %0d bytes with addFragSize %0d", body + 4, port_frag_size[PORT]));
          holds_seen[PORT]++;
        end
        else begin
          wire_check(0, "FCS or mCRC", $sformatf("SMD-C%0d fragment at cycle %0d ends %s", x, burst.first_cycle,
                                                 bytes_text(burst.data, at + body, 4)));
          open_frame = null;
        end
        return;
      end
    end

    wire_check(0, "start delimiter", $sformatf("unknown delimiter %02x at cycle %0d", smd, burst.first_cycle));
  endfunction

  // Collect bursts at the falling edge, after the outputs have settled
  always @(negedge clk) begin
    if (!outputs_defined)
      previous_en = 0;
    else
      watch_wire();
  end

  function automatic void watch_wire();
    if (quiet_required && tx_en !== 1'b0)
      check(0, "gmii tx_en low", $sformatf("port %0d tx_en %b while the port must be quiet", PORT, tx_en));
    if (tx_en === 1'b1) begin
      if (!previous_en) begin
        current = new();
        current.port = PORT;
        current.first_cycle = line_cycle;
        if (line_cycle - last_end - 1 < 12) begin
          wire_check(0, "inter-frame gap", $sformatf("%0d idle cycles before the burst at cycle %0d",
                                                     line_cycle - last_end - 1, line_cycle));
        end
      end
      current.data.push_back(txd);
      current.last_cycle = line_cycle;
    end
    else if (previous_en) begin
      last_end = line_cycle - 1;
      if (keep_bursts)
        bursts.push_back(current);
      decode(current);
    end
    previous_en = (tx_en === 1'b1);
  endfunction

  // Drive the receiver: loop the transmitter back through one register, or play injected frames
  Frame   playing;
  int     play_at;
  int     play_gap;

  initial begin
    playing = null;
    play_gap = 0;
  end

  always @(posedge clk) begin
    if (loopback[PORT] && !outputs_defined) begin
      rxd <= 0;
      rx_dv <= 0;
      rx_er <= 0;
    end
    else if (loopback[PORT]) begin
      rxd <= txd;
      rx_dv <= (tx_en === 1'b1);
      rx_er <= 0;
    end
    else if (playing == null && play_gap > 0) begin
      play_gap--;
      rx_dv <= 0;
      rx_er <= 0;
    end
    else if (playing == null && inject.size() > 0) begin
      playing = inject.pop_front();
      playing.first_cycle = line_cycle;
      play_at = 0;
    end
    else if (playing == null) begin
      rx_dv <= 0;
      rx_er <= 0;
    end
    if (!loopback[PORT] && playing != null) begin
      rxd <= playing.data[play_at];
      rx_dv <= 1;
      rx_er <= (play_at == playing.error_byte);
      play_at++;
      if (play_at == playing.data.size()) begin
        playing.last_cycle = line_cycle;
        playing = null;
        play_gap = 12;
      end
    end
  end

endmodule
