// TAP driver and port monitor for the testbench

module tas_tb_tap_driver (
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo,
  input  logic tdo_en
);

  import tas_tb_pkg::*;

  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  bit         shift_dr_edge;
  bit         checking;
  realtime    last_fall;
  int         tdo_en_errors;
  int         tdo_edge_errors;

  initial begin
    tms = 1;
    tdi = 0;
    state = TEST_LOGIC_RESET;
    shift_dr_edge = 0;
    checking = 0;
    last_fall = 0;
  end

  function automatic tap_state_t next_state(tap_state_t current, bit mode);
    case (current)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
      default:          return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // Track the state, and check tdo_en against it before each rising edge
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
      shift_dr_edge <= 0;
    end
    else begin
      shift_dr_edge <= (state == SHIFT_DR);
      if (checking) begin
        bit shifting;
        shifting = (state == SHIFT_DR) || (state == SHIFT_IR);
        if (tdo_en !== shifting) begin
          tdo_en_errors++;
          check(0, "tdo_en only in Shift-IR and Shift-DR",
                $sformatf("TAP state %s tdo_en %b", state.name(), tdo_en));
        end
      end
      state <= next_state(state, tms);
    end
  end

  always @(negedge tck)
    last_fall = $realtime;

  // tdo may change only at a falling tck edge
  always @(tdo) begin
    if (checking && trst_n && !(tck == 1'b0 && $realtime - last_fall < 0.5)) begin
      tdo_edge_errors++;
      check(0, "tdo changes on the falling edge", $sformatf("tdo changed to %b at %0t with tck %b", tdo, $realtime, tck));
    end
  end

  // One TCK cycle: drive at the falling edge, sample tdo before the rising edge
  task automatic step(input bit mode, input bit data, output bit sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic idle(input int cycles);
    bit unused;
    for (int i = 0; i < cycles; i++)
      step(0, 0, unused);
  endtask

  // Five ones reach Test-Logic-Reset from any state
  task automatic reset_by_tms();
    bit unused;
    for (int i = 0; i < 5; i++)
      step(1, 0, unused);
    step(0, 0, unused);
  endtask

  // Shift a register from Run-Test/Idle and return there, least significant bit first
  task automatic shift(input bit instruction, input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    bit sampled;
    data_out = 0;
    step(1, 0, sampled);
    if (instruction)
      step(1, 0, sampled);
    step(0, 0, sampled);
    step(0, 0, sampled);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], sampled);
      data_out[i] = sampled;
    end
    step(1, 0, sampled);
    step(0, 0, sampled);
  endtask

  // Shift a register as above, but after the first bits pass through Exit1, Pause and Exit2 and resume.
  // With finish_early set the shift ends at Exit2 and goes straight to Update.
  task automatic shift_paused(input bit instruction, input logic [63:0] data_in, input int length, input int first,
                              input int pause, input bit finish_early, output logic [63:0] data_out);
    bit sampled;
    data_out = 0;
    step(1, 0, sampled);
    if (instruction)
      step(1, 0, sampled);
    step(0, 0, sampled);
    step(0, 0, sampled);
    for (int i = 0; i < length; i++) begin
      step(i == first - 1 || i == length - 1, data_in[i], sampled);
      data_out[i] = sampled;
      if (i == first - 1) begin
        repeat (pause)
          step(0, 0, sampled);
        step(1, 0, sampled);
        if (finish_early)
          break;
        step(0, 0, sampled);
      end
    end
    step(1, 0, sampled);
    step(0, 0, sampled);
  endtask

  // Shift alternating bits, 0 first, through Shift-DR from Run-Test/Idle, with a pause in Pause-DR halfway
  task automatic shift_alternating(input int length, input int pause);
    bit unused;
    step(1, 0, unused);
    step(0, 0, unused);
    step(0, 0, unused);
    for (int i = 0; i < length; i++) begin
      step(i == length / 2 - 1 || i == length - 1, i[0], unused);
      if (i == length / 2 - 1) begin
        repeat (pause)
          step(0, 0, unused);
        step(1, 0, unused);
        step(0, 0, unused);
      end
    end
    step(1, 0, unused);
    step(0, 0, unused);
  endtask

  // Pass through Capture-IR straight to Exit1-IR and Update-IR, so the captured value becomes the instruction
  task automatic capture_ir_update();
    bit unused;
    step(1, 0, unused);
    step(1, 0, unused);
    step(0, 0, unused);
    step(1, 0, unused);
    step(1, 0, unused);
    step(0, 0, unused);
  endtask

  // Pass through Capture-DR without shifting and return to Run-Test/Idle
  task automatic capture_dr();
    bit unused;
    step(1, 0, unused);
    step(0, 0, unused);
    step(1, 0, unused);
    step(1, 0, unused);
    step(0, 0, unused);
  endtask

  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [63:0] out;
    shift(1, 64'(code), 4, out);
    captured = out[3:0];
  endtask

  task automatic shift_dr(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    shift(0, data_in, length, data_out);
  endtask

endmodule
