// Test access port
module va_tap
  import va_pkg::*;
(
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        bist_start,
  output logic        bist_inject,
  output logic [4:0]  bist_macro,
  output logic [8:0]  bist_address,
  output logic [5:0]  bist_bit,

  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [4:0]  bist_fail_macro,
  input  logic [8:0]  bist_fail_address,
  input  logic [5:0]  bist_fail_bit
);

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t state;
  state_t next_state;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      default: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // instruction register
  logic [3:0] instruction;
  logic [3:0] instruction_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
      instruction_shift <= 4'd0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR: instruction_shift <= 4'b0001;
        SHIFT_IR: instruction_shift <= {tdi, instruction_shift[3:1]};
        UPDATE_IR: instruction <= instruction_shift;
        default: ;
      endcase
    end
  end

  // BIST control and the result copies
  logic [21:0] control;
  logic [21:0] status;
  logic        done_level;
  logic        done_previous;
  logic        armed;
  logic [1:0]  confirm;
  logic        held_fail;
  logic [4:0]  held_macro;
  logic [8:0]  held_address;
  logic [5:0]  held_bit;
  logic        result_done;
  logic        result_fail;
  logic [4:0]  result_macro;
  logic [8:0]  result_address;
  logic [5:0]  result_bit;
  logic        write_control;
  logic        start_written;

  assign bist_start = control[0];
  assign bist_inject = control[1];
  assign bist_macro = control[6:2];
  assign bist_address = control[15:7];
  assign bist_bit = control[21:16];
  assign status = {result_bit, result_address, result_macro, result_fail, result_done};

  va_sync u_done_sync (
    .clk(tck),
    .rst_n(trst_n),
    .d(bist_done),
    .q(done_level)
  );

  // IDCODE version from tie cells
  logic [3:0] version;

  va_idcode_version u_version (
    .version(version)
  );

  // data registers share one shift register, shifted in at the length of the selected one
  logic [31:0] data_shift;

  assign write_control = (state == UPDATE_DR) && (instruction == IR_MBIST_CTRL);
  assign start_written = write_control && data_shift[0] && !control[0];

  // Capture results only for a run started since the last TAP reset, so a
  // done level left over from before the reset is never taken as new. The
  // results are sampled when done rises and kept only if done is still high
  // three cycles later: a core reset clears them together with done, and the
  // synchronizer would otherwise pass on a done that the reset has already
  // removed. The third cycle looks at a done sampled a whole cycle after the
  // results, so a reset inside the sampling edge cannot keep a cleared fail.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      control <= 22'd0;
      done_previous <= 1'b0;
      armed <= 1'b0;
      confirm <= 2'd0;
      held_fail <= 1'b0;
      held_macro <= 5'd0;
      held_address <= 9'd0;
      held_bit <= 6'd0;
      result_done <= 1'b0;
      result_fail <= 1'b0;
      result_macro <= 5'd0;
      result_address <= 9'd0;
      result_bit <= 6'd0;
    end else begin
      done_previous <= done_level;
      if (write_control) begin
        control <= data_shift[21:0];
      end
      if (start_written) begin
        armed <= 1'b1;
        confirm <= 2'd0;
        result_done <= 1'b0;
        result_fail <= 1'b0;
        result_macro <= 5'd0;
        result_address <= 9'd0;
        result_bit <= 6'd0;
      end else if (armed && (confirm == 2'd0) && done_level && !done_previous) begin
        confirm <= 2'd3;
        held_fail <= bist_fail;
        held_macro <= bist_fail_macro;
        held_address <= bist_fail_address;
        held_bit <= bist_fail_bit;
      end else if (confirm != 2'd0) begin
        if (!done_level) begin
          armed <= 1'b0;
          confirm <= 2'd0;
        end else if (confirm == 2'd1) begin
          armed <= 1'b0;
          confirm <= 2'd0;
          result_done <= 1'b1;
          result_fail <= held_fail;
          result_macro <= held_macro;
          result_address <= held_address;
          result_bit <= held_bit;
        end else begin
          confirm <= confirm - 2'd1;
        end
      end
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= 32'd0;
    end else begin
      if (state == CAPTURE_DR) begin
        case (instruction)
          IR_IDCODE: data_shift <= {version, IDCODE_VALUE[27:0]};
          IR_MBIST_CTRL: data_shift <= {10'd0, control};
          IR_MBIST_STATUS: data_shift <= {10'd0, status};
          default: data_shift <= 32'd0;
        endcase
      end else if (state == SHIFT_DR) begin
        case (instruction)
          IR_IDCODE: data_shift <= {tdi, data_shift[31:1]};
          IR_MBIST_CTRL, IR_MBIST_STATUS: data_shift <= {10'd0, tdi, data_shift[21:1]};
          default: data_shift <= {31'd0, tdi};
        endcase
      end
    end
  end

  // TDO changes on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else begin
      case (state)
        SHIFT_IR: tdo <= instruction_shift[0];
        SHIFT_DR: tdo <= data_shift[0];
        default: tdo <= 1'b0;
      endcase
    end
  end

endmodule
