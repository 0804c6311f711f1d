// Asynchronous FIFO with Gray pointers

module tas_async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_BITS = 2,
  parameter int RETIME_WRITE_POINTER = 0
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             test_mode,
  input  logic             write_clear,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  output logic [DEPTH_BITS:0] write_free,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_clear,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty
);

  localparam int DEPTH = 1 << DEPTH_BITS;

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [DEPTH_BITS:0] write_binary;
  logic [DEPTH_BITS:0] write_gray;
  logic [DEPTH_BITS:0] read_binary;
  logic [DEPTH_BITS:0] read_gray;
  logic [DEPTH_BITS:0] write_gray_synced;
  logic [DEPTH_BITS:0] write_gray_seen;
  logic [DEPTH_BITS:0] read_gray_synced;
  logic [DEPTH_BITS:0] write_binary_next;
  logic [DEPTH_BITS:0] read_binary_next;
  logic [DEPTH_BITS:0] read_binary_synced;

  // Write side
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable && !write_full) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Clock each entry only when it is written
  // Every entry is its own variable, because Yosys drops an unpacked array
  // that is loaded from several gated processes.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    tas_clock_gate u_entry_gate (
      .clk(write_clk),
      .enable(write_enable & ~write_full & (write_binary[DEPTH_BITS-1:0] == DEPTH_BITS'(entry))),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
    end

    assign storage[entry] = entry_data;
  end

  assign write_full = (write_gray == {~read_gray_synced[DEPTH_BITS:DEPTH_BITS-1], read_gray_synced[DEPTH_BITS-2:0]});

  // Count free entries as seen from the write side
  assign read_binary_synced[DEPTH_BITS] = read_gray_synced[DEPTH_BITS];

  for (genvar bit_index = 0; bit_index < DEPTH_BITS; bit_index++) begin : g_read_binary
    assign read_binary_synced[bit_index] = read_binary_synced[bit_index + 1] ^ read_gray_synced[bit_index];
  end

  assign write_free = (DEPTH_BITS + 1)'(DEPTH) - (write_binary - read_binary_synced);

  // Read side
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_enable && !read_empty) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  assign read_empty = (read_gray == write_gray_seen);
  assign read_data = storage[read_binary[DEPTH_BITS-1:0]];

  // Pointer crossings
  for (genvar bit_index = 0; bit_index <= DEPTH_BITS; bit_index++) begin : g_pointer_sync
    tas_sync u_write_to_read (
      .clk(read_clk),
      .rst_n(read_rst_n),
      .d(write_gray[bit_index]),
      .q(write_gray_synced[bit_index])
    );

    tas_sync u_read_to_write (
      .clk(write_clk),
      .rst_n(write_rst_n),
      .d(read_gray[bit_index]),
      .q(read_gray_synced[bit_index])
    );
  end

  // Retime the synchronised write pointer by RETIME_WRITE_POINTER registers
  if (RETIME_WRITE_POINTER > 0) begin : g_write_retime
    logic [RETIME_WRITE_POINTER-1:0][DEPTH_BITS:0] write_gray_delay;

    always_ff @(posedge read_clk or negedge read_rst_n) begin
      if (!read_rst_n) begin
        write_gray_delay <= '0;
      end else begin
        write_gray_delay[0] <= write_gray_synced;
        for (int stage = 1; stage < RETIME_WRITE_POINTER; stage++) begin
          write_gray_delay[stage] <= write_gray_delay[stage - 1];
        end
      end
    end

    assign write_gray_seen = write_gray_delay[RETIME_WRITE_POINTER-1];
  end else begin : g_write_direct
    assign write_gray_seen = write_gray_synced;
  end

endmodule
