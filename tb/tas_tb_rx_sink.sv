// Receive stream sink for the testbench

module tas_tb_rx_sink (
  input  logic        clk,
  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [63:0] rx_data,
  input  logic [1:0]  rx_port,
  input  logic        rx_express,
  input  logic        rx_last,
  input  logic [2:0]  rx_bytes,
  input  logic        rx_error
);

  import tas_tb_pkg::*;
  import tas_pkg::*;

  // Controls set by the test
  int     ready_mode;
  bit     expect_quiet;
  bit     enders_only;
  bit     protocol_checked;
  bit     keep_frames;

  // Observations
  Frame   open_frame[NUM_PORTS][2];
  int     transactions;
  longint first_cycle;
  longint last_cycle;
  int     enders;
  int     error_ends;
  int     quiet_violations;
  Frame   kept_frames[$];

  logic        held_valid;
  logic [63:0] held_data;
  logic [7:0]  held_fields;

  initial begin
    rx_ready = 1;
    ready_mode = 0;
    expect_quiet = 0;
    enders_only = 0;
    protocol_checked = 1;
    keep_frames = 0;
    transactions = 0;
    first_cycle = -1;
    last_cycle = -1;
    held_valid = 0;
    enders = 0;
    error_ends = 0;
  end

  function automatic void clear_counts();
    transactions = 0;
    first_cycle = -1;
    last_cycle = -1;
    enders = 0;
  endfunction

  // Forget partial frames, as a consumer that was itself reset would
  function automatic void drop_open();
    for (int p = 0; p < NUM_PORTS; p++)
      for (int k = 0; k < 2; k++)
        open_frame[p][k] = null;
  endfunction

  function automatic int open_count();
    int total;
    total = 0;
    for (int p = 0; p < NUM_PORTS; p++)
      for (int k = 0; k < 2; k++)
        if (open_frame[p][k] != null)
          total++;
    return total;
  endfunction

  always @(posedge clk) begin
    bit taken;
    taken = (rx_valid === 1'b1) && rx_ready && outputs_defined;
    if (!outputs_defined)
      held_valid = 0;

    // Outputs hold while a transaction waits
    if (protocol_checked && held_valid) begin
      check(rx_valid === 1'b1 && rx_data === held_data && {rx_port, rx_express, rx_last, rx_bytes, rx_error} === held_fields,
            "rx outputs hold while rx_ready is low",
            $sformatf("rx_valid %b data %016x port %0d (held data %016x)", rx_valid, rx_data, rx_port, held_data));
    end
    held_valid = (rx_valid === 1'b1) && !rx_ready && outputs_defined;
    held_data = rx_data;
    held_fields = {rx_port, rx_express, rx_last, rx_bytes, rx_error};

    if (expect_quiet && rx_valid !== 1'b0) begin
      quiet_violations++;
      check(0, "rx_valid low", $sformatf("rx_valid %b while it must be held low", rx_valid));
    end

    if (taken) begin
      int port;
      int kind;
      int count;
      Frame frame;
      port = rx_port;
      kind = rx_express;
      transactions++;
      if (first_cycle < 0)
        first_cycle = fabric_cycle;
      last_cycle = fabric_cycle;
      if (enders_only)
        check(rx_last && rx_error && rx_bytes == 0, "only frame ends while the other side is in reset",
              $sformatf("port %0d last %b error %b bytes %0d", port, rx_last, rx_error, rx_bytes));
      if (open_frame[port][kind] == null) begin
        frame = new();
        frame.port = port;
        frame.express = kind;
        frame.first_cycle = fabric_cycle;
        open_frame[port][kind] = frame;
      end
      frame = open_frame[port][kind];
      count = (rx_last && rx_bytes != 0) ? int'(rx_bytes) : 8;
      for (int i = 0; i < count; i++)
        frame.data.push_back(rx_data[63 - 8 * i -: 8]);
      if (!rx_last)
        check(!rx_error, "rx_error only with rx_last", $sformatf("port %0d rx_error without rx_last", port));
      if (rx_last) begin
        frame.error = rx_error;
        frame.last_bytes = rx_bytes;
        frame.last_cycle = fabric_cycle;
        if (rx_error && rx_bytes == 0)
          enders++;
        if (rx_error)
          error_ends++;
        if (keep_frames)
          kept_frames.push_back(frame);
        else
          rx_frames.push_back(frame);
        open_frame[port][kind] = null;
      end
    end

    // Set the ready for the next cycle
    case (ready_mode)
      0: rx_ready <= 1;
      1: rx_ready <= 0;
      default: rx_ready <= ($urandom_range(0, 3) != 0);
    endcase
  end

endmodule
