// Chipinge-VA top-level testbench
`timescale 1ns/1ps

module chipinge_va_tb;

  // sizes
  localparam int BEATS_MAX = 1 << 17;
  localparam int REPLIES_MAX = 1 << 12;
  localparam int STEPS_MAX = 1 << 10;
  localparam int STEP_BEATS = 512;
  localparam int STALL_CYCLES = 20000;
  localparam int STATUS_STALL_CYCLES = 3000;
  localparam int ERRORS_SHOWN = 60;

  // At most 16 steps wait in the window when a pass ends, and each leaves in
  // about 550 cycles with the output always ready.
  localparam int DRAIN_CYCLES = 16 * 600;

  // TAP states
  localparam logic [3:0] TLR = 4'd0;
  localparam logic [3:0] RTI = 4'd1;
  localparam logic [3:0] SEL_DR = 4'd2;
  localparam logic [3:0] CAP_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPD_DR = 4'd8;
  localparam logic [3:0] SEL_IR = 4'd9;
  localparam logic [3:0] CAP_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPD_IR = 4'd15;

  // TAP instructions and values
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h2C5A_0C0B;
  localparam int BIST_MIN_CYCLES = 5120;
  localparam int BIST_MAX_CYCLES = 20000;

  // The matcher's engine has finished its 2,560 operations by then, and the
  // window engines are still in their fourth March element.
  localparam int SCAN_HOLD_CYCLES = 3500;
  localparam int SCAN_FLUSH_CYCLES = 2000;
  localparam int SCAN_TRAFFIC_CYCLES = 6000;

  // injected faults
  localparam logic [4:0] FAULT_MACRO = 5'd6;
  localparam logic [8:0] FAULT_ADDRESS = 9'h1A5;
  localparam logic [5:0] FAULT_BIT = 6'd37;
  localparam logic [4:0] MATCHER_MACRO = 5'd17;
  localparam logic [8:0] MATCHER_ADDRESS = 9'h03C;
  localparam logic [5:0] MATCHER_BIT = 6'd5;

  // clocks and resets
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tck = 1'b0;
  logic tap_trst_n = 1'b0;
  real clk_half_ns = 4.0;
  real tck_half_ns = 25.0;
  real tck_phase_ns = 1.3;

  // input stream
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic [1:0] s_axis_tuser = '0;

  // output stream
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic m_axis_tlast;
  logic [1:0] m_axis_tuser;

  // scan and TAP
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_tdo;

  chipinge_va dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .tck(tck),
    .tap_trst_n(tap_trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo)
  );

  // run settings
  string test_name = "";
  int seed = 1;
  int errors = 0;
  bit finished = 1'b0;
  longint cycle = 0;
  longint watchdog_cycles = 2000000;

  // case vectors
  logic [67:0] case_in [BEATS_MAX];
  logic [67:0] case_out [BEATS_MAX];
  logic [67:0] case_rep [REPLIES_MAX];
  int case_in_count = 0;

  // stimulus and expected streams
  logic [66:0] stim [BEATS_MAX];
  int stim_count = 0;
  logic [66:0] expect_out [BEATS_MAX];
  int expect_out_count = 0;
  logic [66:0] expect_rep [REPLIES_MAX];
  int expect_rep_count = 0;

  // driver state
  bit drive_on = 1'b0;
  int stim_next = 0;
  int stim_taken = 0;
  int gap_left = 0;
  int gap_percent = 0;
  int gap_long_per_mille = 0;
  longint last_input_cycle = 0;

  // output ready policy
  int ready_percent = 100;
  int hold_per_mille = 0;
  int hold_max = 0;
  int hold_left = 0;

  // monitor state
  bit check_on = 1'b0;
  int out_seen = 0;
  int rep_seen = 0;
  int step_beat = 0;
  int mismatches = 0;
  longint last_output_cycle = 0;
  longint step_end_cycle [STEPS_MAX];
  bit m_pending = 1'b0;
  logic [66:0] m_pending_beat = '0;

  // reset checks
  int high_edges = 0;
  bit reset_checks_armed = 1'b0;
  bit first_accept_check = 1'b0;

  // BIST quiet window
  bit quiet_request = 1'b0;
  bit quiet_active = 1'b0;
  bit quiet_held = 1'b0;

  // TAP tracking
  logic [3:0] tap_state = TLR;
  bit tap_checks_armed = 1'b0;
  realtime last_tck_fall = 0.0;
  longint update_cycle = 0;
  longint capture_cycle = 0;
  event tap_update;

  // codes that select BYPASS
  logic [3:0] bypass_codes [4] = '{4'b1111, 4'b0000, 4'b0101, 4'b1110};

  // random streams
  logic [31:0] drive_random = 32'h1;
  logic [31:0] ready_random = 32'h2;
  logic [31:0] test_random = 32'h3;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic int draw_drive(input int range);
    drive_random = xorshift(drive_random);
    return int'(drive_random % range);
  endfunction

  function automatic int draw_ready(input int range);
    ready_random = xorshift(ready_random);
    return int'(ready_random % range);
  endfunction

  function automatic int draw_test(input int range);
    test_random = xorshift(test_random);
    return int'(test_random % range);
  endfunction

  task automatic fail(input string message);
    errors = errors + 1;
    if (!finished && errors <= ERRORS_SHOWN) begin
      $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    end
  endtask

  // clocks
  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 8.0;
    end
    clk_half_ns = period / 2.0;
    forever #(clk_half_ns) clk = ~clk;
  end

  initial begin
    #(tck_phase_ns);
    forever #(tck_half_ns) tck = ~tck;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle > watchdog_cycles && !finished) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", watchdog_cycles));
      finish_bench();
    end
  end

  // count rising edges since rst_n rose; the core leaves reset on the second
  function automatic int edges_now();
    return rst_n ? high_edges + 1 : 0;
  endfunction

  always @(posedge clk) begin
    if (edges_now() < 1000) begin
      high_edges <= edges_now();
    end
  end

  // input driver
  always @(posedge clk) begin
    bit taken;
    bit slot_free;
    taken = s_axis_tvalid && s_axis_tready;
    slot_free = !s_axis_tvalid || s_axis_tready;
    if (taken) begin
      stim_taken = stim_taken + 1;
      last_input_cycle = cycle;
    end
    if (!rst_n) begin
      s_axis_tvalid <= 1'b0;
    end else if (slot_free) begin
      if (drive_on && edges_now() >= 2 && stim_next < stim_count && gap_left == 0) begin
        {s_axis_tuser, s_axis_tlast, s_axis_tdata} <= stim[stim_next];
        s_axis_tvalid <= 1'b1;
        stim_next = stim_next + 1;
        gap_left = next_gap();
      end else begin
        s_axis_tvalid <= 1'b0;
        if (gap_percent > 0) begin
          s_axis_tdata <= {drive_random, xorshift(drive_random)};
          s_axis_tlast <= drive_random[7];
          s_axis_tuser <= drive_random[9:8];
        end
        if (drive_on && edges_now() >= 2 && gap_left > 0) begin
          gap_left = gap_left - 1;
        end
      end
    end
  end

  function automatic int next_gap();
    if (gap_percent == 0) begin
      return 0;
    end
    if (gap_long_per_mille > 0 && draw_drive(1000) < gap_long_per_mille) begin
      return 20 + draw_drive(400);
    end
    if (draw_drive(100) < gap_percent) begin
      return 1 + draw_drive(4);
    end
    return 0;
  endfunction

  // output ready
  always @(posedge clk) begin
    if (hold_left > 0) begin
      hold_left = hold_left - 1;
      m_axis_tready <= 1'b0;
    end else if (hold_per_mille > 0 && draw_ready(1000) < hold_per_mille) begin
      hold_left = 1 + draw_ready(hold_max);
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= draw_ready(100) < ready_percent;
    end
  end

  // output monitor
  always @(posedge clk) begin
    logic [66:0] beat;
    int edges;
    edges = edges_now();
    beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};

    // core held in reset
    if (reset_checks_armed && edges <= 2) begin
      if (s_axis_tready !== 1'b0) begin
        fail($sformatf("s_axis_tready is %b while the core is in reset (edge %0d after release)", s_axis_tready, edges));
      end
      if (m_axis_tvalid !== 1'b0) begin
        fail($sformatf("m_axis_tvalid is %b while the core is in reset (edge %0d after release)", m_axis_tvalid, edges));
      end
    end
    if (first_accept_check && edges == 3) begin
      first_accept_check = 1'b0;
      if (!(s_axis_tvalid && s_axis_tready === 1'b1)) begin
        fail("the beat offered in the first cycle after reset was not accepted");
      end
    end

    // held beat must stay
    if (rst_n && m_pending) begin
      if (m_axis_tvalid !== 1'b1) begin
        fail("m_axis_tvalid fell before the beat was taken");
      end else if (beat !== m_pending_beat) begin
        fail($sformatf("m_axis beat changed while held: %h to %h", m_pending_beat, beat));
      end
    end
    m_pending = rst_n && edges >= 3 && m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
    m_pending_beat = beat;

    // no traffic after a BIST start
    if (quiet_request && !quiet_active) begin
      quiet_active = 1'b1;
      quiet_held = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
    end else if (quiet_active) begin
      if (s_axis_tready !== 1'b0) begin
        fail("s_axis_tready is high after a BIST start");
      end
      if (m_axis_tvalid !== 1'b0 && !quiet_held) begin
        fail("m_axis_tvalid is high after a BIST start");
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        quiet_held = 1'b0;
      end
    end
    if (!quiet_request) begin
      quiet_active = 1'b0;
    end

    // step position
    if (!rst_n) begin
      step_beat = 0;
    end

    // compare taken beats
    if (rst_n && edges >= 3 && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      last_output_cycle = cycle;
      if (m_axis_tuser[0] === 1'b1) begin
        if (step_beat != 0) begin
          fail($sformatf("reply beat %0d inside a step, after voxel beat %0d of the step", rep_seen, step_beat - 1));
        end
        if (check_on) begin
          if (rep_seen >= expect_rep_count) begin
            fail($sformatf("extra reply beat %h", beat));
          end else if (beat !== expect_rep[rep_seen]) begin
            mismatch("reply", rep_seen, expect_rep[rep_seen], beat);
          end
        end
        rep_seen = rep_seen + 1;
      end else begin
        if (check_on) begin
          if (out_seen >= expect_out_count) begin
            fail($sformatf("extra voxel beat %h", beat));
          end else if (beat !== expect_out[out_seen]) begin
            mismatch("voxel", out_seen, expect_out[out_seen], beat);
          end
        end
        if (m_axis_tlast === 1'b1 && out_seen / STEP_BEATS < STEPS_MAX) begin
          step_end_cycle[out_seen / STEP_BEATS] = cycle;
        end
        out_seen = out_seen + 1;
        step_beat = step_beat == STEP_BEATS - 1 ? 0 : step_beat + 1;
      end
    end
  end

  task automatic mismatch(input string stream, input int index, input logic [66:0] expected, input logic [66:0] seen);
    mismatches = mismatches + 1;
    fail($sformatf("%s beat %0d (step %0d, beat %0d) expected tuser %b tlast %b data %h, got tuser %b tlast %b data %h",
                   stream, index, index / STEP_BEATS, index % STEP_BEATS, expected[66:65], expected[64], expected[63:0],
                   seen[66:65], seen[64], seen[63:0]));
  endtask

  // TAP state tracking
  function automatic logic [3:0] tap_next(input logic [3:0] state, input logic tms);
    case (state)
      TLR: return tms ? TLR : RTI;
      RTI: return tms ? SEL_DR : RTI;
      SEL_DR: return tms ? SEL_IR : CAP_DR;
      CAP_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms ? UPD_DR : PAUSE_DR;
      PAUSE_DR: return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms ? UPD_DR : SHIFT_DR;
      UPD_DR: return tms ? SEL_DR : RTI;
      SEL_IR: return tms ? TLR : CAP_IR;
      CAP_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms ? UPD_IR : PAUSE_IR;
      PAUSE_IR: return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms ? UPD_IR : SHIFT_IR;
      default: return tms ? SEL_DR : RTI;
    endcase
  endfunction

  always @(posedge tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      tap_state <= TLR;
    end else begin
      if (tap_checks_armed && tap_state != SHIFT_DR && tap_state != SHIFT_IR && tap_tdo !== 1'b0) begin
        fail($sformatf("tap_tdo is %b outside Shift-DR and Shift-IR (state %0d)", tap_tdo, tap_state));
      end
      tap_state <= tap_next(tap_state, tap_tms);
    end
  end

  always @(negedge tck) begin
    last_tck_fall = $realtime;
  end

  // TDO may move only on a falling tck edge or with the TAP reset
  always @(tap_tdo) begin
    if (tap_checks_armed && tap_trst_n && $realtime != last_tck_fall) begin
      fail("tap_tdo changed away from a falling tck edge");
    end
  end

  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    logic [3:0] state;
    @(negedge tck);
    state = tap_state;
    if (state == UPD_DR) begin
      update_cycle = cycle;
      -> tap_update;
    end
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
    if (state == CAP_DR) begin
      capture_cycle = cycle;
    end
  endtask

  task automatic tap_reset_by_tms();
    logic tdo;
    repeat (5) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // read the state only at falling edges, where it is settled
  task automatic tap_to_idle();
    logic [3:0] state;
    do begin
      @(negedge tck);
      state = tap_state;
      tap_tms = state != RTI && state != TLR;
    end while (state != RTI);
  endtask

  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    logic tdo;
    tap_to_idle();
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_load_ir(input logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("Capture-IR gave %b, expected 0001", captured));
    end
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic tdo;
    data_out = '0;
    tap_to_idle();
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // DR scan split by a stay in Pause-DR, left through Exit2-DR to Update-DR
  task automatic tap_dr_paused(input int length, input int split, input logic [63:0] data_in, output logic [63:0] data_out);
    logic tdo;
    data_out = '0;
    tap_to_idle();
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == split - 1 || i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
      if (i == split - 1) begin
        repeat (3) tap_step(1'b0, 1'b1, tdo);
        tap_step(1'b1, 1'b1, tdo);
        tap_step(1'b0, 1'b1, tdo);
      end
    end
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // IR scan split the same way
  task automatic tap_ir_paused(input logic [3:0] code, output logic [3:0] captured);
    logic tdo;
    tap_to_idle();
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 1 || i == 3, code[i], tdo);
      captured[i] = tdo;
      if (i == 1) begin
        repeat (2) tap_step(1'b0, 1'b1, tdo);
        tap_step(1'b1, 1'b1, tdo);
        tap_step(1'b0, 1'b1, tdo);
      end
    end
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // Capture, Exit1 and Update with no shift in between
  task automatic tap_dr_empty();
    logic tdo;
    tap_to_idle();
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b1, tdo);
    tap_step(1'b1, 1'b1, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_ir_empty();
    logic tdo;
    tap_to_idle();
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b1, tdo);
    tap_step(1'b1, 1'b1, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_pulse_reset();
    @(negedge tck);
    tap_trst_n = 1'b0;
    @(negedge tck);
    tap_trst_n = 1'b1;
  endtask

  task automatic tap_read_idcode(input string where);
    logic [63:0] value;
    tap_dr(32, 64'h0, value);
    if (value[31:0] !== IDCODE) begin
      fail($sformatf("%s: IDCODE read %h, expected %h", where, value[31:0], IDCODE));
    end
  endtask

  task automatic bist_write_ctrl(input logic [21:0] control);
    logic [63:0] ignored;
    tap_dr(22, {42'h0, control}, ignored);
  endtask

  task automatic bist_read_status(output logic [21:0] status);
    logic [63:0] value;
    tap_load_ir(IR_MBIST_STATUS);
    tap_dr(22, 64'h0, value);
    status = value[21:0];
    tap_load_ir(IR_MBIST_CTRL);
  endtask

  function automatic logic [21:0] bist_control(input bit inject, input logic [4:0] macro, input logic [8:0] address, input logic [5:0] bit_index);
    return {bit_index, address, macro, inject, 1'b0};
  endfunction

  function automatic logic [21:0] bist_failure(input logic [4:0] macro, input logic [8:0] address, input logic [5:0] bit_index);
    return {bit_index, address, macro, 1'b1, 1'b1};
  endfunction

  // align tck with clk so that every trial sees the same phase
  task automatic tap_align();
    do begin
      @(negedge tck);
    end while ($rtoi(($realtime - tck_phase_ns) / (2.0 * tck_half_ns)) % 4 != 1);
  endtask

  // start a run from MBIST_CTRL already selected
  task automatic bist_start(input logic [21:0] control);
    bist_write_ctrl(control & ~22'h1);
    tap_align();
    bist_write_ctrl(control | 22'h1);
  endtask

  // poll done with one-bit scans of MBIST_STATUS
  task automatic bist_wait_done(output longint done_at, output longint last_not_done);
    logic [63:0] value;
    longint start;
    start = update_cycle;
    done_at = -1;
    last_not_done = 0;
    tap_load_ir(IR_MBIST_STATUS);
    while (done_at < 0 && cycle - start < BIST_MAX_CYCLES) begin
      tap_dr(1, 64'h0, value);
      if (value[0] === 1'b1) begin
        done_at = capture_cycle - start;
      end else begin
        last_not_done = capture_cycle - start;
      end
    end
    tap_load_ir(IR_MBIST_CTRL);
    if (done_at < 0) begin
      fail($sformatf("BIST not done %0d cycles after start", BIST_MAX_CYCLES));
    end else if (done_at < BIST_MIN_CYCLES) begin
      fail($sformatf("BIST done after %0d cycles, faster than a March C- pass over 512 words", done_at));
    end else begin
      $display("BIST done seen %0d cycles after start (not done at %0d)", done_at, last_not_done);
    end
  endtask

  task automatic bist_expect(input string where, input logic [21:0] expected);
    logic [21:0] status;
    bist_read_status(status);
    if (status !== expected) begin
      fail($sformatf("%s: MBIST_STATUS %h, expected %h", where, status, expected));
    end else begin
      $display("%s: MBIST_STATUS %h as expected", where, status);
    end
  endtask

  // case files
  localparam int VECTORS_IN = 0;
  localparam int VECTORS_OUT = 1;
  localparam int VECTORS_REPLY = 2;

  task automatic read_vectors(input string path, input int kind, output int count);
    int file;
    int depth;
    file = $fopen(path, "r");
    count = -1;
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      count = 0;
      return;
    end
    $fclose(file);
    depth = kind == VECTORS_REPLY ? REPLIES_MAX : BEATS_MAX;
    case (kind)
      VECTORS_IN: begin
        for (int i = 0; i < depth; i++) case_in[i] = '0;
        $readmemh(path, case_in);
        for (int i = depth - 1; i >= 0; i--) if (case_in[i][67]) count = i;
      end
      VECTORS_OUT: begin
        for (int i = 0; i < depth; i++) case_out[i] = '0;
        $readmemh(path, case_out);
        for (int i = depth - 1; i >= 0; i--) if (case_out[i][67]) count = i;
      end
      default: begin
        for (int i = 0; i < depth; i++) case_rep[i] = '0;
        $readmemh(path, case_rep);
        for (int i = depth - 1; i >= 0; i--) if (case_rep[i][67]) count = i;
      end
    endcase
    if (count < 0) begin
      fail($sformatf("%s has no end-of-file marker within %0d beats", path, depth));
      count = 0;
    end
  endtask

  // load a case into the stimulus and the expected streams
  task automatic load_case(input string name, input int extra_per_cent);
    string folder;
    int out_count;
    int rep_count;
    logic [31:0] shadow [2:4];
    folder = {"tests/cases/", name, "/"};
    read_vectors({folder, "in.hex"}, VECTORS_IN, case_in_count);
    read_vectors({folder, "out.hex"}, VECTORS_OUT, out_count);
    read_vectors({folder, "rep.hex"}, VECTORS_REPLY, rep_count);
    for (int i = 0; i < out_count; i++) begin
      expect_out[i] = case_out[i][66:0];
    end
    for (int i = 0; i < rep_count; i++) begin
      expect_rep[i] = case_rep[i][66:0];
    end
    expect_out_count = out_count;
    expect_rep_count = rep_count;

    // copy the input, adding packets that change nothing after some lines
    shadow[2] = 32'h0;
    shadow[3] = 32'h2060_A0E0;
    shadow[4] = 32'hE0A0_6020;
    stim_count = 0;
    for (int i = 0; i < case_in_count; i++) begin
      logic [67:0] beat;
      beat = case_in[i];
      stim[stim_count] = beat[66:0];
      stim_count = stim_count + 1;
      if (beat[65] && beat[63:56] == 8'h01 && beat[55:48] >= 8'h02 && beat[55:48] <= 8'h04) begin
        shadow[beat[50:48]] = beat[31:0];
      end
      if (extra_per_cent > 0 && !beat[65] && beat[64] && i < case_in_count - 1 && draw_test(100) < extra_per_cent) begin
        int length;
        length = 1 + draw_test(6);
        for (int k = 0; k < length; k++) begin
          logic [7:0] opcode;
          logic [7:0] address;
          logic [31:0] data;
          if (draw_test(2) == 0) begin
            address = 8'(2 + draw_test(3));
            opcode = 8'h01;
            data = shadow[address[2:0]];
          end else begin
            opcode = 8'(draw_test(256));
            if (opcode == 8'h01 || opcode == 8'h02) begin
              opcode = 8'h00;
            end
            address = 8'(draw_test(256));
            data = xorshift(test_random);
          end
          stim[stim_count] = {2'b01, k == length - 1, opcode, address, 16'(draw_test(65536)), data};
          stim_count = stim_count + 1;
        end
      end
    end
    $display("case %s: %0d input beats (%0d with added packets), %0d voxel beats, %0d replies",
             name, case_in_count, stim_count, expect_out_count, expect_rep_count);
  endtask

  // traffic control, called between clock edges
  task automatic set_traffic(input int gaps, input int long_gaps, input int ready, input int holds, input int hold_length);
    gap_percent = gaps;
    gap_long_per_mille = long_gaps;
    ready_percent = ready;
    hold_per_mille = holds;
    hold_max = hold_length;
  endtask

  task automatic start_traffic();
    @(negedge clk);
    stim_next = 0;
    stim_taken = 0;
    gap_left = 0;
    out_seen = 0;
    rep_seen = 0;
    mismatches = 0;
    last_input_cycle = cycle;
    last_output_cycle = cycle;
    check_on = 1'b1;
    drive_on = 1'b1;
  endtask

  task automatic stop_traffic();
    @(negedge clk);
    drive_on = 1'b0;
    check_on = 1'b0;
  endtask

  // stop offering and checking before the stimulus is replaced
  task automatic halt_traffic();
    @(negedge clk);
    drive_on = 1'b0;
    check_on = 1'b0;
  endtask

  // assert rst_n across a number of rising clk edges and release it between
  // edges, optionally with tap_trst_n for one tck period; the loaded case is
  // offered from the first cycle out of reset when asked
  task automatic core_reset(input int edges, input bit start_after, input bit with_tap);
    @(negedge clk);
    drive_on = 1'b0;
    check_on = 1'b0;
    rst_n = 1'b0;
    if (with_tap) begin
      tap_trst_n = 1'b0;
    end
    fork
      begin
        if (with_tap) begin
          #(2.0 * tck_half_ns);
          tap_trst_n = 1'b1;
        end
      end
      begin
        repeat (edges) @(negedge clk);
        rst_n = 1'b1;
        if (start_after) begin
          stim_next = 0;
          stim_taken = 0;
          gap_left = 0;
          out_seen = 0;
          rep_seen = 0;
          mismatches = 0;
          last_input_cycle = cycle;
          last_output_cycle = cycle;
          check_on = 1'b1;
          drive_on = 1'b1;
          first_accept_check = stim_count > 0;
        end
      end
    join
  endtask

  function automatic bit traffic_complete();
    return stim_taken >= stim_count && out_seen >= expect_out_count && rep_seen >= expect_rep_count;
  endfunction

  // wait for a case to finish and check that nothing more comes out
  task automatic finish_traffic(input string label, input int stall_limit = STALL_CYCLES);
    bit stalled;
    stalled = 1'b0;
    while (!traffic_complete() && !stalled) begin
      @(negedge clk);
      if (cycle - last_input_cycle > stall_limit && cycle - last_output_cycle > stall_limit) begin
        stalled = 1'b1;
      end
    end
    repeat (600) @(negedge clk);
    if (stalled) begin
      fail($sformatf("%s: stalled with %0d of %0d input beats taken, %0d of %0d voxel beats and %0d of %0d replies out",
                     label, stim_taken, stim_count, out_seen, expect_out_count, rep_seen, expect_rep_count));
    end
    $display("%s: %0d input beats, %0d voxel beats, %0d replies, %0d mismatches",
             label, stim_taken, out_seen, rep_seen, mismatches);
    drive_on = 1'b0;
    check_on = 1'b0;
  endtask

  task automatic wait_until_out(input int beats);
    while (out_seen < beats && cycle - last_output_cycle < STALL_CYCLES) begin
      @(negedge clk);
    end
    if (out_seen < beats) begin
      fail($sformatf("output stalled at voxel beat %0d, waiting for %0d", out_seen, beats));
    end
  endtask

  task automatic wait_until_in(input int beats);
    while (stim_taken < beats && cycle - last_input_cycle < STALL_CYCLES) begin
      @(negedge clk);
    end
    if (stim_taken < beats) begin
      fail($sformatf("input stalled at beat %0d, waiting for %0d", stim_taken, beats));
    end
  endtask

  // reset, then play a case from the first cycle out of reset
  task automatic play_case(input string name, input int extra_per_cent);
    load_case(name, extra_per_cent);
    core_reset(4, 1'b1, 1'b0);
    finish_traffic(name);
  endtask

  // read STATUS through the stream right after a reset
  task automatic stream_status_check(input string label, input logic [15:0] tag);
    stim[0] = {2'b01, 1'b1, 8'h02, 8'h08, tag, 32'h0};
    stim_count = 1;
    expect_out_count = 0;
    expect_rep[0] = {2'b01, 1'b1, 8'h02, 8'h08, tag, 32'h0};
    expect_rep_count = 1;
    repeat (20) @(negedge clk);
    start_traffic();
    finish_traffic(label, STATUS_STALL_CYCLES);
  endtask

  // sixteen reads with the output held: eight replies wait, then the input stops
  task automatic reply_backpressure();
    localparam int READS = 16;
    int taken_held;
    for (int i = 0; i < READS; i++) begin
      logic [7:0] address;
      logic [31:0] value;
      logic [15:0] tag;
      address = 8'(i % 4 == 3 ? 8'h05 : (i % 4 == 2 ? 8'h03 : (i % 4 == 1 ? 8'h10 + 8'(i) : 8'h00)));
      value = address == 8'h00 ? 32'h5641_0100 : (address == 8'h03 ? 32'h2060_A0E0 : (address == 8'h05 ? 32'h0000_3808 : 32'h0));
      tag = 16'hB000 + 16'(i * 37);
      stim[i] = {2'b01, i == READS - 1, 8'h02, address, tag, 32'h0};
      expect_rep[i] = {2'b01, 1'b1, 8'h02, address, tag, value};
    end
    stim_count = READS;
    expect_out_count = 0;
    expect_rep_count = READS;
    set_traffic(0, 0, 0, 0, 0);
    core_reset(4, 1'b1, 1'b0);
    repeat (100) @(negedge clk);
    taken_held = stim_taken;
    repeat (200) @(negedge clk);
    if (stim_taken != taken_held) begin
      fail($sformatf("read beats still taken with the output held: %0d, then %0d", taken_held, stim_taken));
    end
    $display("output held: %0d of %0d read beats taken, s_axis_tready %b", taken_held, READS, s_axis_tready);

    // Allow two commands in the entry registers and two replies that have left the
    // queue for the output register and its skid, so at most 12 beats are taken.
    if (taken_held < 8 || taken_held > 12) begin
      fail($sformatf("%0d read beats taken with m_axis_tready low, expected 8 to 12", taken_held));
    end
    if (s_axis_tready !== 1'b0) begin
      fail("s_axis_tready is high with eight replies held");
    end
    if (rep_seen != 0) begin
      fail($sformatf("%0d replies taken with m_axis_tready low", rep_seen));
    end
    set_traffic(0, 0, 60, 0, 0);
    finish_traffic("reply back-pressure", STATUS_STALL_CYCLES);
  endtask

  // workload figure: cycles between step ends, from step 2 of each pass on
  task automatic report_step_cycles();
    longint total;
    int count;
    int steps;
    total = 0;
    count = 0;
    steps = expect_out_count / STEP_BEATS;
    for (int s = 2; s < steps && s < STEPS_MAX; s++) begin
      if (!expect_out[s * STEP_BEATS][66] && !expect_out[(s - 1) * STEP_BEATS][66]) begin
        total = total + (step_end_cycle[s] - step_end_cycle[s - 1]);
        count = count + 1;
      end
    end
    if (count < 16) begin
      fail($sformatf("only %0d steps measured for the step figure, 16 needed", count));
    end
    if (count > 0) begin
      $display("step figure over %0d steps: %0d cycles in all", count, total);
      $display("FIGURE step_cycles %0d", (total + count / 2) / count);
    end
  endtask

  // final register value of a case, from the generator's notes
  task automatic case_fact(input string name, input string key, output logic [31:0] value);
    int file;
    string text;
    string found;
    logic [31:0] number;
    bit seen;
    seen = 1'b0;
    value = '0;
    file = $fopen({"tests/cases/", name, "/info.txt"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot read the notes of case %s", name));
      return;
    end
    while (!seen && $fgets(text, file) > 0) begin
      if ($sscanf(text, "%s 0x%h", found, number) == 2 && found == key) begin
        value = number;
        seen = 1'b1;
      end
    end
    $fclose(file);
    if (!seen) begin
      fail($sformatf("case %s gives no %s", name, key));
    end
  endtask

  // read the results of a drained case through the stream
  task automatic read_back(input string name);
    logic [7:0] addresses [5] = '{8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C};
    string keys [5] = '{"status", "corr_a", "corr_b", "match", "pass_count"};
    for (int i = 0; i < 5; i++) begin
      logic [31:0] value;
      logic [15:0] tag;
      case_fact(name, keys[i], value);
      tag = 16'hD000 + 16'(i);
      stim[i] = {2'b01, i == 4, 8'h02, addresses[i], tag, 32'h0};
      expect_rep[i] = {2'b01, 1'b1, 8'h02, addresses[i], tag, value};
    end
    stim_count = 5;
    expect_out_count = 0;
    expect_rep_count = 5;
    start_traffic();
    finish_traffic({name, ": results read after the drain"}, STATUS_STALL_CYCLES);
  endtask

  // play a case that ends with end_pass, then time its drain and read its results
  task automatic play_drained(input string name, input bit timed);
    longint drain;
    load_case(name, 0);
    core_reset(4, 1'b1, 1'b0);
    finish_traffic(name);
    drain = last_output_cycle - last_input_cycle;
    $display("%s: last voxel beat %0d cycles after the last input beat", name, drain);
    if (out_seen < expect_out_count) begin
      fail($sformatf("%s: output stopped at step %0d of %0d after the end of the pass", name,
                     out_seen / STEP_BEATS, expect_out_count / STEP_BEATS));
    end else if (timed && drain > DRAIN_CYCLES) begin
      fail($sformatf("%s: the pass took %0d cycles to drain after end_pass, limit %0d", name, drain, DRAIN_CYCLES));
    end
    read_back(name);
  endtask

  // A start bit left high through a core reset must not start a new run.
  task automatic start_held_checks(input string label, input logic [21:0] control, input logic [21:0] expected);
    logic [63:0] value;
    stream_status_check({label, ": STATUS right after the reset"}, 16'hC301);
    repeat (BIST_MIN_CYCLES + 200) @(negedge clk);
    stream_status_check({label, ": STATUS one run length later"}, 16'hC302);
    set_traffic(20, 0, 80, 0, 0);
    load_case("reset_after", 0);
    start_traffic();
    finish_traffic({label, ": reset_after without a further reset"});
    bist_expect({label, ", after traffic"}, expected);
    tap_dr(22, {42'h0, control}, value);
    if (value[21:0] !== control) begin
      fail($sformatf("%s: MBIST_CTRL read %h, expected %h with start still high", label, value[21:0], control));
    end
  endtask

  // start a run from MBIST_CTRL with the update on a chosen tck slot of four
  task automatic bist_start_slot(input logic [21:0] control, input int slot);
    bist_write_ctrl(control & ~22'h1);
    do begin
      @(negedge tck);
    end while ($rtoi(($realtime - tck_phase_ns) / (2.0 * tck_half_ns)) % 4 != slot);
    bist_write_ctrl(control | 22'h1);
  endtask

  // A failing run with rst_n falling 1 ns before (or after) a given rising tck
  // edge, counted from the edge that writes the start bit.
  task automatic done_reset_trial(input int slot, input int edge_index, input bit after, input int length,
                                  output logic [21:0] status);
    fork
      bist_start_slot(bist_control(1'b1, FAULT_MACRO, FAULT_ADDRESS, FAULT_BIT), slot);
      begin
        @(tap_update);
        @(tap_update);
        repeat (edge_index) @(posedge tck);
        if (after) begin
          #1.0;
        end else begin
          #(2.0 * tck_half_ns - 1.0);
        end
        rst_n = 1'b0;
        repeat (length) @(posedge clk);
        #1.0;
        rst_n = 1'b1;
      end
    join
    repeat (40) @(negedge clk);
    bist_read_status(status);
  endtask

  // core resets across the done crossing at three clk to tck phases
  task automatic bist_done_resets();
    logic [21:0] failure;
    logic [21:0] status;
    longint done_at;
    longint not_done;
    int low;
    int high;
    failure = bist_failure(FAULT_MACRO, FAULT_ADDRESS, FAULT_BIT);
    tap_load_ir(IR_MBIST_CTRL);

    // bracket the run length in tck edges, then find the first edge before
    // which a reset leaves the result
    bist_start(bist_control(1'b1, FAULT_MACRO, FAULT_ADDRESS, FAULT_BIT));
    bist_wait_done(done_at, not_done);
    low = int'(real'(not_done) * 2.0 * clk_half_ns / (2.0 * tck_half_ns)) - 10;
    high = int'(real'(done_at) * 2.0 * clk_half_ns / (2.0 * tck_half_ns)) + 2;
    core_reset(4, 1'b0, 1'b0);
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      done_reset_trial(1, middle, 1'b0, 4, status);
      if (status === failure) begin
        high = middle;
      end else begin
        low = middle;
      end
    end
    $display("done crossing: a reset before tck edge %0d after the start leaves the result", high + 1);

    // sweep the edges around it
    for (int slot = 1; slot < 4; slot++) begin
      int captured;
      int aborted;
      string outcomes;
      captured = 0;
      aborted = 0;
      outcomes = "";
      for (int offset = -4; offset <= 1; offset++) begin
        for (int kind = 0; kind < 3; kind++) begin
          int length;
          length = kind == 2 ? 40 : 4;
          if (kind == 2 && offset < -2) begin
            continue;
          end
          done_reset_trial(slot, high + offset, kind == 1, length, status);
          outcomes = {outcomes, status === failure ? "R" : (status === 22'h0 ? "0" : "X")};
          if (status === failure) begin
            captured = captured + 1;
          end else if (status === 22'h0) begin
            aborted = aborted + 1;
          end else begin
            fail($sformatf("core reset of %0d cycles 1 ns %s tck edge %0d (slot %0d): MBIST_STATUS %h, expected 0 or %h",
                           length, kind == 1 ? "after" : "before", high + offset + (kind == 1 ? 0 : 1), slot,
                           status, failure));
          end
        end
      end
      $display("done crossing, tck slot %0d: %0d resets left the result, %0d aborted the run (%s)", slot, captured, aborted,
               outcomes);
      if (captured == 0 || aborted == 0) begin
        fail($sformatf("tck slot %0d: the resets did not straddle the done crossing", slot));
      end
    end
  endtask

  // With scan_en high every SRAM access is held off, so the engines read
  // stale data. The matcher's engine reaches each March element after half
  // the operations of the window engines, so with scan_en high for the whole
  // run it fails first. Raised only once the matcher's engine has finished,
  // scan_en fails the window memories alone.
  // Wait for a run made with scan_en high. In a netlist the flip-flops
  // shift while scan_en is high and the run never ends, so only a passing
  // result counts as an error there; the RTL must end with a failure.
  task automatic bist_wait_scan_hold(input string where, output logic [21:0] status, output bit done);
    logic [63:0] value;
    longint start;
    start = update_cycle;
    done = 1'b0;
    tap_load_ir(IR_MBIST_STATUS);
    while (!done && cycle - start < BIST_MAX_CYCLES) begin
      tap_dr(1, 64'h0, value);
      done = (value[0] === 1'b1);
    end
    tap_load_ir(IR_MBIST_CTRL);
    scan_en = 1'b0;
    status = '0;
    if (done) begin
      bist_read_status(status);
    end
    if (done && status[1] !== 1'b1) begin
      fail($sformatf("%s: MBIST_STATUS %h, a passing result with the SRAMs held off", where, status));
    end else if (!done) begin
      $display("%s: not done after %0d cycles, as in a netlist whose chains shift", where, BIST_MAX_CYCLES);
    end
  endtask

  // Make a whole run with scan_en high, after long enough to flush any
  // chains with zeros, so that a netlist's done stays low rather than passing
  // random bits to the TAP. It ends with a failure in the RTL and never ends
  // in a netlist whose chains shift.
  task automatic bist_run_scan_held(input string where, output logic [21:0] status, output bit done);
    tap_load_ir(IR_MBIST_CTRL);
    scan_in = '0;
    scan_en = 1'b1;
    repeat (SCAN_FLUSH_CYCLES) @(negedge clk);
    bist_start(22'h0);
    bist_wait_scan_hold(where, status, done);
  endtask

  task automatic bist_scan_hold();
    logic [21:0] status;
    bit done;

    // scan_en high for the whole run
    bist_run_scan_held("run with scan_en high", status, done);
    if (!done) begin
      $display("the run from a set cycle is left out, since the chains have shifted");
      return;
    end else if (status[1:0] !== 2'b11 || status[6:2] < 5'd16) begin
      fail($sformatf("run with scan_en high: MBIST_STATUS %h, expected a failure in macro 16 or 17", status));
    end else begin
      $display("run with scan_en high: MBIST_STATUS %h, macro %0d failed first", status, status[6:2]);
    end

    // scan_en high after the matcher's engine has finished
    fork
      bist_start(22'h0);
      begin
        @(tap_update);
        @(tap_update);
        repeat (SCAN_HOLD_CYCLES) @(negedge clk);
        scan_en = 1'b1;
      end
    join
    bist_wait_scan_hold("run with scan_en high from a set cycle", status, done);
    if (!done) begin
      fail("run with scan_en high from a set cycle: not done, though the first run ended");
    end else if (status[1:0] !== 2'b11 || status[6:2] >= 5'd16) begin
      fail($sformatf("run with scan_en high from cycle %0d: MBIST_STATUS %h, expected a failure in macro 0 to 15",
                     SCAN_HOLD_CYCLES, status));
    end else begin
      $display("run with scan_en high from cycle %0d: MBIST_STATUS %h, macro %0d failed first", SCAN_HOLD_CYCLES,
               status, status[6:2]);
    end
  endtask

  // framing set and clear in one cycle, scan_en in traffic

  function automatic logic [63:0] draw_word();
    logic [31:0] high;
    test_random = xorshift(test_random);
    high = test_random;
    test_random = xorshift(test_random);
    return {high, test_random};
  endfunction

  // The block takes one beat a cycle, so only a configuration beat inside a
  // line can set framing in the cycle of a clearing write, and only when it is
  // that write. Each step has a write of 1 to bit 3 after a chosen beat, then a
  // packet that reads, clears and reads again: 8, then 0.
  task automatic framing_set_wins();
    localparam int LINE_BEATS = 128;
    int positions [3] = '{1, 127, LINE_BEATS + 64};
    int count;
    int replies;
    count = 0;
    replies = 0;
    for (int step = 0; step < 3; step++) begin
      for (int index = 0; index < 2 * LINE_BEATS; index++) begin
        logic [15:0] tag;
        tag = 16'hF000 + 16'(count);
        if (index == positions[step]) begin
          stim[count] = {2'b01, 1'b1, 8'h01, 8'h08, tag, 32'h8};
          count = count + 1;
        end
        stim[count] = {step == 0 && index == 0 ? 2'b10 : 2'b00, index % LINE_BEATS == LINE_BEATS - 1, draw_word()};
        count = count + 1;
      end
      for (int k = 0; k < 3; k++) begin
        logic [15:0] tag;
        tag = 16'hF100 + 16'(step * 4 + k);
        if (k == 1) begin
          stim[count] = {2'b01, 1'b0, 8'h01, 8'h08, tag, 32'h8};
        end else begin
          stim[count] = {2'b01, k == 2, 8'h02, 8'h08, tag, 32'h0};
          expect_rep[replies] = {2'b01, 1'b1, 8'h02, 8'h08, tag, k == 0 ? 32'h8 : 32'h0};
          replies = replies + 1;
        end
        count = count + 1;
      end
    end
    stim_count = count;
    expect_out_count = 0;
    expect_rep_count = replies;
    set_traffic(30, 0, 80, 0, 0);
    core_reset(4, 1'b1, 1'b0);
    finish_traffic("clearing writes inside lines", STATUS_STALL_CYCLES);
  endtask

  // The SRAM wrappers assert that no enable pin is high at a rising edge while
  // the registered scan_en is high. scan_en rises after 64 input beats and
  // stays high over the patch capture, the match and the first steps, so that
  // every wrapper is written and read under it. The held-off accesses corrupt
  // the output, which goes unchecked until the case is played again. Both
  // resets follow the pulse, because in a netlist with stitched chains the
  // pulse also shifts the BIST start synchronizer, which only tap_trst_n
  // clears.
  task automatic scan_hold_traffic();
    set_traffic(10, 0, 90, 0, 0);
    load_case("reset_after", 0);
    core_reset(4, 1'b1, 1'b0);
    wait_until_in(64);
    check_on = 1'b0;
    scan_en = 1'b1;
    repeat (SCAN_TRAFFIC_CYCLES) @(negedge clk);
    scan_en = 1'b0;
    $display("scan_en high for %0d cycles in traffic, up to input beat %0d and voxel beat %0d", SCAN_TRAFFIC_CYCLES,
             stim_taken, out_seen);
    halt_traffic();
    load_case("reset_after", 0);
    core_reset(4, 1'b1, 1'b1);
    finish_traffic("reset_after, after scan_en in traffic");
  endtask

  // runs
  task automatic run_workload();
    set_traffic(0, 0, 100, 0, 0);
    load_case("workload", 0);
    watchdog_cycles = 2 * expect_out_count + 200000;
    core_reset(4, 1'b1, 1'b0);
    finish_traffic("workload");
    report_step_cycles();
  endtask

  task automatic run_config();
    set_traffic(30, 4, 70, 3, 1500);
    play_case("config", 0);
  endtask

  // The framing case reads and clears STATUS.framing after each misframed
  // line, the config case then reads STATUS on a well-formed stream, and
  // clearing writes inside lines must leave the flag set.
  task automatic run_framing();
    set_traffic(25, 2, 75, 1, 300);
    play_case("framing", 30);
    run_config();
    framing_set_wins();
  endtask

  task automatic run_replies();
    reply_backpressure();
  endtask

  task automatic run_registration();
    set_traffic(25, 2, 80, 1, 300);
    play_case("sweeps", 60);
    play_case("subline", 60);
    play_case("short_passes", 60);
  endtask

  task automatic run_limits();
    set_traffic(20, 2, 75, 1, 300);
    play_case("limits", 0);
  endtask

  task automatic run_pass_end();
    set_traffic(0, 0, 100, 0, 0);
    play_drained("last_pass", 1'b1);
    play_drained("last_five", 1'b1);
    play_drained("last_seven", 1'b1);
    play_drained("last_three", 1'b1);
    set_traffic(20, 2, 70, 2, 300);
    play_drained("last_pass", 1'b0);
  endtask

  task automatic run_pass_writes();
    set_traffic(15, 2, 75, 1, 400);
    play_drained("pass_writes", 1'b0);
    set_traffic(25, 1, 85, 1, 200);
    play_drained("short_runs", 1'b0);
  endtask

  task automatic run_bist();
    logic [3:0] captured;
    logic [63:0] value;
    longint done_at;
    longint not_done;

    // IDCODE after TAP reset and after five TMS cycles
    tap_read_idcode("after tap_trst_n");
    tap_ir(IR_BYPASS, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("Capture-IR gave %b, expected 0001", captured));
    end
    tap_reset_by_tms();
    tap_read_idcode("after five TMS cycles");
    tap_load_ir(IR_IDCODE);
    tap_read_idcode("after loading IDCODE");

    // BYPASS and unused codes
    foreach (bypass_codes[i]) begin
      logic [3:0] code;
      logic [15:0] pattern;
      code = bypass_codes[i];
      pattern = 16'(draw_test(65536)) | 16'h8001;
      tap_load_ir(code);
      tap_dr(16, {48'h0, pattern}, value);
      if (value[15:0] !== {pattern[14:0], 1'b0}) begin
        fail($sformatf("IR %b: shifted %h, got %h, expected a one-bit delay", code, pattern, value[15:0]));
      end
    end

    // MBIST_CTRL read back
    tap_load_ir(IR_MBIST_CTRL);
    bist_write_ctrl(22'h2A_5A5A & ~22'h1);
    tap_dr(22, {42'h0, 22'h2A_5A5A & ~22'h1}, value);
    if (value[21:0] !== (22'h2A_5A5A & ~22'h1)) begin
      fail($sformatf("MBIST_CTRL read %h, expected %h", value[21:0], 22'h2A_5A5A & ~22'h1));
    end
    tap_dr(22, 64'h0, value);
    bist_expect("before any run", 22'h0);

    // scans through Pause-DR and Pause-IR
    tap_load_ir(IR_MBIST_CTRL);
    tap_dr_paused(22, 9, {42'h0, 22'h1B_3C96}, value);
    if (value[21:0] !== 22'h0) begin
      fail($sformatf("paused MBIST_CTRL scan shifted out %h, expected 0", value[21:0]));
    end
    tap_dr(22, {42'h0, 22'h1B_3C96}, value);
    if (value[21:0] !== 22'h1B_3C96) begin
      fail($sformatf("MBIST_CTRL read %h after a paused scan, expected 1b3c96", value[21:0]));
    end

    // Update-DR straight from Capture-DR keeps the register
    tap_dr_empty();
    tap_dr(22, 64'h0, value);
    if (value[21:0] !== 22'h1B_3C96) begin
      fail($sformatf("MBIST_CTRL read %h after an empty scan, expected 1b3c96", value[21:0]));
    end

    // Update-IR straight from Capture-IR selects IDCODE
    tap_load_ir(IR_BYPASS);
    tap_ir_empty();
    tap_read_idcode("after an empty IR scan");
    tap_ir_paused(IR_MBIST_CTRL, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("paused Capture-IR gave %b, expected 0001", captured));
    end
    tap_dr(22, 64'h0, value);
    if (value[21:0] !== 22'h0) begin
      fail($sformatf("MBIST_CTRL read %h after a paused IR scan, expected 0", value[21:0]));
    end

    // clean run
    bist_start(22'h0);
    bist_wait_done(done_at, not_done);
    bist_expect("clean run", 22'h1);

    // MBIST_STATUS ignores what is shifted in
    tap_load_ir(IR_MBIST_STATUS);
    tap_dr(22, {42'h0, 22'h3F_FFFF}, value);
    bist_expect("after shifting ones into MBIST_STATUS", 22'h1);
    if (s_axis_tready !== 1'b0) begin
      fail("s_axis_tready is high after a BIST run without a core reset");
    end

    // fault in a window SRAM
    bist_start(bist_control(1'b1, FAULT_MACRO, FAULT_ADDRESS, FAULT_BIT));
    bist_wait_done(done_at, not_done);
    bist_expect("fault in macro 6", bist_failure(FAULT_MACRO, FAULT_ADDRESS, FAULT_BIT));

    // fault in the matcher's search SRAM
    bist_start(bist_control(1'b1, MATCHER_MACRO, MATCHER_ADDRESS, MATCHER_BIT));
    bist_wait_done(done_at, not_done);
    bist_expect("fault in macro 17", bist_failure(MATCHER_MACRO, MATCHER_ADDRESS, MATCHER_BIT));

    // top address and bit of several macros
    for (int macro = 0; macro < 18; macro++) begin
      logic [5:0] bit_index;
      logic [8:0] address;
      bit_index = macro >= 16 ? 6'd31 : 6'd63;
      address = macro >= 16 ? 9'h0FF : 9'h1FF;
      if (macro % 5 == 0 || macro == 16) begin
        bist_start(bist_control(1'b1, 5'(macro), address, bit_index));
        bist_wait_done(done_at, not_done);
        bist_expect($sformatf("fault in macro %0d", macro), bist_failure(5'(macro), address, bit_index));
      end
    end

    // traffic comes back after a core reset
    set_traffic(20, 0, 80, 0, 0);
    play_case("reset_after", 0);
    bist_expect("after core reset", bist_failure(5'd16, 9'h0FF, 6'd31));

    // core resets across the done crossing of a failing run
    bist_done_resets();

    // SRAM accesses held off by scan_en
    bist_scan_hold();
  endtask

  task automatic run_bist_traffic();
    longint done_at;
    longint not_done;

    // BIST while traffic flows
    set_traffic(20, 2, 70, 1, 200);
    load_case("config", 0);
    tap_load_ir(IR_MBIST_CTRL);
    bist_write_ctrl(22'h0);
    core_reset(4, 1'b1, 1'b0);
    wait_until_out(STEP_BEATS + 180);
    fork
      bist_start(22'h0);
      begin
        @(tap_update);
        @(tap_update);
        repeat (64) @(negedge clk);
        quiet_request = 1'b1;
      end
    join
    $display("BIST started after %0d voxel beats and %0d input beats", out_seen, stim_taken);
    bist_wait_done(done_at, not_done);
    bist_expect("run started in traffic", 22'h1);
    @(negedge clk);
    quiet_request = 1'b0;
    $display("traffic held: %0d voxel beats and %0d input beats, %0d mismatches", out_seen, stim_taken, mismatches);
    play_case("reset_after", 0);

    // failure survives a core reset
    bist_start(bist_control(1'b1, FAULT_MACRO, FAULT_ADDRESS, FAULT_BIT));
    bist_wait_done(done_at, not_done);
    core_reset(4, 1'b0, 1'b0);
    bist_expect("core reset after a failing run", bist_failure(FAULT_MACRO, FAULT_ADDRESS, FAULT_BIT));
    start_held_checks("start held after a failing run", bist_control(1'b1, FAULT_MACRO, FAULT_ADDRESS, FAULT_BIT) | 22'h1,
                      bist_failure(FAULT_MACRO, FAULT_ADDRESS, FAULT_BIT));

    // core reset during a run
    bist_start(22'h0);
    repeat (2500) @(negedge clk);
    core_reset(4, 1'b0, 1'b0);
    repeat (BIST_MIN_CYCLES) @(negedge clk);
    bist_expect("core reset during a run", 22'h0);
    start_held_checks("start held through a reset in mid-run", 22'h1, 22'h0);
    play_case("reset_after", 0);

    // BIST started around the first match, with a fault in u_slice0
    bist_during_match();

    // BIST started with the last beat of a step waiting at u_slice0
    bist_at_step_end();

    // first failure among the engines, by scan_en
    bist_first_failure();
  endtask

  // The start lands before, during and after the match of the first pass, so
  // a frame B correction can follow the start message down the chain.
  task automatic bist_during_match();
    longint done_at;
    longint not_done;
    for (int trial = 0; trial < 6; trial++) begin
      logic [4:0] macro;
      logic [8:0] address;
      logic [5:0] bit_index;
      macro = 5'(trial % 4);
      address = 9'h0C3 + 9'(trial * 61);
      bit_index = 6'(5 + trial * 11);
      set_traffic(0, 0, 100, 0, 0);
      load_case("reset_after", 0);
      tap_load_ir(IR_MBIST_CTRL);
      bist_write_ctrl(22'h0);
      core_reset(4, 1'b1, 1'b0);
      wait_until_in(1650 + trial * 150);
      $display("BIST start requested at input beat %0d", stim_taken);
      bist_start(bist_control(1'b1, macro, address, bit_index));
      bist_wait_done(done_at, not_done);
      halt_traffic();
      bist_expect($sformatf("fault in macro %0d, start near the match (trial %0d)", macro, trial),
                  bist_failure(macro, address, bit_index));
    end
    play_case("reset_after", 0);
  endtask

  // BIST start against a held step end
  //
  // With m_axis_tready low the return chain fills up to u_slice1. The merger
  // drops what it holds as soon as BIST starts, a few cycles before the start
  // message reaches u_slice0, so u_slice1 moves on by a few beats. One of the
  // trials below leaves beat 511 of step 0, the one with last, on u_slice1's
  // output in the cycle after u_slice0 takes the start (beat 504 held on the
  // port, in the current RTL). u_slice0 must drop that beat, or it ends its
  // return of results early and the fault in u_slice3 never arrives.
  task automatic bist_at_step_end();
    localparam logic [4:0] SLICE3_MACRO = 5'd14;
    localparam logic [8:0] SLICE3_ADDRESS = 9'h0F1;
    localparam logic [5:0] SLICE3_BIT = 6'd50;
    longint done_at;
    longint not_done;
    for (int trial = 0; trial < 12; trial++) begin
      int held;
      held = STEP_BEATS - 14 + trial;
      set_traffic(0, 0, 100, 0, 0);
      load_case("reset_after", 0);
      tap_load_ir(IR_MBIST_CTRL);
      bist_write_ctrl(22'h0);
      core_reset(4, 1'b1, 1'b0);
      wait_until_out(held - 1);
      ready_percent = 0;
      repeat (100) @(negedge clk);
      $display("output held after %0d voxel beats, BIST start", out_seen);
      bist_start(bist_control(1'b1, SLICE3_MACRO, SLICE3_ADDRESS, SLICE3_BIT));
      bist_wait_done(done_at, not_done);
      bist_expect($sformatf("start with voxel beat %0d held on the port", out_seen),
                  bist_failure(SLICE3_MACRO, SLICE3_ADDRESS, SLICE3_BIT));
      ready_percent = 100;
      repeat (20) @(negedge clk);
      halt_traffic();
    end
  endtask

  // First failure among the engines
  //
  // While scan_en is high no SRAM access starts, and each engine keeps reading
  // the word that its memories gave last. A window engine then fails at the
  // first read whose expected value differs, the first read of the next March
  // element. Raised around the first read of element 4 (down r1 w0, operation
  // 3,584), scan_en fails the engines that have not yet made that read at
  // address 511, all at the same count, and the others only in element 5, at
  // address 0. Each slice starts one cycle after its west neighbour, so from
  // one trial to the next the first failure must step from macro 0 to 4, 8
  // and 12, one trial each, and then to macro 0 at address 0. The trials reach
  // 4 cycles past both ends of those steps in the current RTL.
  task automatic bist_first_failure();
    localparam int FIRST_DELAY = 3594;
    localparam int TRIALS = 12;
    logic [21:0] outcomes [5];
    int seen [5];
    int previous;
    longint done_at;
    longint not_done;
    logic [21:0] probe_status;
    bit probe_done;

    // A netlist with stitched chains shifts while scan_en is high, which
    // scrambles the engines, so the trials follow only a held run that ended
    bist_run_scan_held("run with scan_en high before the trials", probe_status, probe_done);
    if (!probe_done) begin
      $display("first-failure trials left out, since the chains have shifted");
      return;
    end

    outcomes[0] = bist_failure(5'd0, 9'd511, 6'd0);
    outcomes[1] = bist_failure(5'd4, 9'd511, 6'd0);
    outcomes[2] = bist_failure(5'd8, 9'd511, 6'd0);
    outcomes[3] = bist_failure(5'd12, 9'd511, 6'd0);
    outcomes[4] = bist_failure(5'd0, 9'd0, 6'd0);
    seen = '{default: 0};
    previous = 0;
    for (int trial = 0; trial < TRIALS; trial++) begin
      logic [21:0] status;
      int outcome;
      fork
        bist_start(22'h0);
        begin
          @(tap_update);
          @(tap_update);
          repeat (FIRST_DELAY + trial) @(negedge clk);
          scan_en = 1'b1;
        end
      join
      bist_wait_done(done_at, not_done);
      scan_en = 1'b0;
      bist_read_status(status);
      outcome = -1;
      for (int i = 0; i < 5; i++) begin
        if (status === outcomes[i]) begin
          outcome = i;
        end
      end
      $display("scan_en high from cycle %0d: MBIST_STATUS %h", FIRST_DELAY + trial, status);
      if (outcome < 0) begin
        fail($sformatf("scan_en high from cycle %0d: MBIST_STATUS %h, expected macro 0, 4, 8 or 12 at address 511, or macro 0 at 0",
                       FIRST_DELAY + trial, status));
      end else begin
        if (outcome < previous) begin
          fail($sformatf("scan_en high from cycle %0d: first failure went back to macro %0d", FIRST_DELAY + trial,
                         status[6:2]));
        end
        previous = outcome;
        seen[outcome] = seen[outcome] + 1;
      end
    end
    $display("first failures over %0d trials: %0d, %0d, %0d, %0d and %0d", TRIALS, seen[0], seen[1], seen[2], seen[3], seen[4]);
    if (seen[0] == 0 || seen[1] != 1 || seen[2] != 1 || seen[3] != 1 || seen[4] == 0) begin
      fail("the first failure did not pass through macros 0, 4, 8 and 12 one cycle each");
    end
  endtask

  // one BIST start with a core reset a given number of cycles after the update
  task automatic bist_reset_trial(input logic [21:0] control, input int delay, input int settle, output logic [21:0] status);
    fork
      bist_start(control);
      begin
        @(tap_update);
        @(tap_update);
        repeat (delay) @(posedge clk);
        core_reset(4, 1'b0, 1'b0);
      end
    join
    repeat (settle) @(negedge clk);
    bist_read_status(status);
  endtask

  // in scan mode rst_n reaches the core without the synchronizer
  task automatic scan_mode_reset();
    @(negedge clk);
    halt_traffic();
    reset_checks_armed = 1'b0;
    scan_mode = 1'b1;
    rst_n = 1'b0;
    #1;
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
      fail($sformatf("scan mode reset: s_axis_tready %b, m_axis_tvalid %b while rst_n is low", s_axis_tready, m_axis_tvalid));
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    #1;
    if (s_axis_tready !== 1'b1) begin
      fail("scan mode reset: s_axis_tready is not high at once when rst_n rises");
    end
    repeat (4) @(negedge clk);
    scan_mode = 1'b0;
    repeat (4) @(negedge clk);
    reset_checks_armed = 1'b1;
  endtask

  task automatic run_resets();
    logic [63:0] value;
    logic [21:0] status;
    logic [21:0] failure;
    longint done_at;
    longint not_done;
    int low;
    int high;
    int first_done;
    int captured;
    int aborted;

    // TAP keeps its registers through a core reset
    tap_load_ir(IR_MBIST_CTRL);
    bist_write_ctrl(22'h15_A5A4);

    // core reset in mid-step
    set_traffic(25, 0, 75, 1, 200);
    load_case("config", 0);
    core_reset(4, 1'b1, 1'b0);
    wait_until_out(STEP_BEATS + STEP_BEATS / 2 + draw_test(64));
    $display("core reset at voxel beat %0d, input beat %0d", out_seen, stim_taken);
    halt_traffic();
    load_case("reset_after", 0);
    core_reset(4, 1'b1, 1'b0);
    finish_traffic("reset_after, after a reset in mid-step");
    tap_dr(22, {42'h0, 22'h15_A5A4}, value);
    if (value[21:0] !== 22'h15_A5A4) begin
      fail($sformatf("MBIST_CTRL read %h after a core reset, expected 15a5a4", value[21:0]));
    end

    // scan mode bypass of the reset synchronizer
    scan_mode_reset();

    // SRAM accesses held off by scan_en in traffic
    scan_hold_traffic();

    // core reset in the registration band of the first pass
    load_case("config", 0);
    core_reset(4, 1'b1, 1'b0);
    wait_until_in(3 * 128 + 40 + draw_test(40));
    $display("core reset at input beat %0d, voxel beat %0d", stim_taken, out_seen);
    halt_traffic();
    load_case("reset_after", 0);
    core_reset(4, 1'b1, 1'b0);
    finish_traffic("reset_after, after a reset in the patch band");

    // TAP reset alone in mid-shift, traffic unaffected
    load_case("reset_after", 0);
    core_reset(4, 1'b1, 1'b0);
    begin
      logic tdo;
      tap_to_idle();
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      repeat (9) tap_step(1'b0, 1'b1, tdo);
      tap_pulse_reset();
    end
    tap_read_idcode("after a TAP reset in mid-shift");
    tap_load_ir(IR_MBIST_CTRL);
    tap_dr(22, 64'h0, value);
    if (value[21:0] !== 22'h0) begin
      fail($sformatf("MBIST_CTRL read %h after a TAP reset, expected 0", value[21:0]));
    end
    finish_traffic("reset_after, with a TAP reset in mid-shift");

    // both resets together at their minimum lengths
    load_case("config", 0);
    core_reset(4, 1'b1, 1'b0);
    wait_until_out(STEP_BEATS / 3);
    halt_traffic();
    load_case("reset_after", 0);
    core_reset(4, 1'b1, 1'b1);
    tap_read_idcode("after both resets");
    finish_traffic("reset_after, after both resets");

    // core reset at each cycle of the start crossing
    tap_load_ir(IR_MBIST_CTRL);
    for (int delay = 0; delay < 16; delay++) begin
      bist_reset_trial(22'h0, delay, 40, status);
      if (status !== 22'h0) begin
        fail($sformatf("core reset %0d cycles after the start update: MBIST_STATUS %h, expected 0", delay, status));
      end
      stream_status_check($sformatf("STATUS after a reset %0d cycles into the start crossing", delay), 16'(delay));
    end

    // core reset in the middle of a run
    bist_reset_trial(22'h0, 2500, BIST_MIN_CYCLES, status);
    if (status !== 22'h0) begin
      fail($sformatf("core reset in mid-run: MBIST_STATUS %h, expected 0", status));
    end
    stream_status_check("STATUS after a reset in mid-run", 16'h00AA);

    // find when done reaches the TAP
    failure = bist_failure(FAULT_MACRO, FAULT_ADDRESS, FAULT_BIT);
    bist_start(bist_control(1'b1, FAULT_MACRO, FAULT_ADDRESS, FAULT_BIT));
    bist_wait_done(done_at, not_done);
    core_reset(4, 1'b0, 1'b0);
    low = int'(not_done) - 24;
    high = int'(done_at) + 2;
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      bist_reset_trial(bist_control(1'b1, FAULT_MACRO, FAULT_ADDRESS, FAULT_BIT), middle, 80, status);
      if (status === failure) begin
        high = middle;
      end else begin
        low = middle;
      end
    end
    first_done = high;
    $display("earliest core reset that leaves the result: %0d cycles after the start update", first_done);

    // core reset at each cycle of the done crossing
    captured = 0;
    aborted = 0;
    for (int delay = first_done - 22; delay <= first_done + 2; delay++) begin
      bist_reset_trial(bist_control(1'b1, FAULT_MACRO, FAULT_ADDRESS, FAULT_BIT), delay, 80, status);
      if (status === failure) begin
        captured = captured + 1;
      end else if (status === 22'h0) begin
        aborted = aborted + 1;
      end else begin
        fail($sformatf("core reset %0d cycles after the start update: MBIST_STATUS %h, expected 0 or %h",
                       delay, status, failure));
      end
    end
    $display("done crossing: %0d resets left the result, %0d aborted the run", captured, aborted);

    // failure persists after a reset well after the run
    bist_reset_trial(bist_control(1'b1, FAULT_MACRO, FAULT_ADDRESS, FAULT_BIT), first_done + 60, 80, status);
    if (status !== failure) begin
      fail($sformatf("core reset after the run: MBIST_STATUS %h, expected %h", status, failure));
    end

    // TAP reset during a run: not captured, core stays held
    bist_start(22'h0);
    repeat (2000) @(negedge clk);
    tap_pulse_reset();
    repeat (BIST_MIN_CYCLES) @(negedge clk);
    tap_load_ir(IR_MBIST_CTRL);
    bist_expect("TAP reset during a run", 22'h0);
    if (s_axis_tready !== 1'b0) begin
      fail("s_axis_tready is high after a BIST run without a core reset");
    end
    set_traffic(20, 0, 80, 0, 0);
    play_case("reset_after", 0);
  endtask

  // end of run
  task automatic finish_bench();
    @(negedge clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    finished = 1'b1;
    $finish;
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    drive_random = xorshift(32'h9E37_79B9 ^ 32'(seed));
    ready_random = xorshift(32'h7F4A_7C15 ^ (32'(seed) << 8));
    test_random = xorshift(32'h85EB_CA6B ^ (32'(seed) << 16));
    $display("test %s, seed %0d", test_name, seed);

    // power-on reset of both domains
    rst_n = 1'b0;
    tap_trst_n = 1'b0;
    repeat (6) @(negedge clk);
    reset_checks_armed = 1'b1;
    rst_n = 1'b1;
    @(negedge tck);
    tap_trst_n = 1'b1;
    tap_checks_armed = 1'b1;

    case (test_name)
      "workload": run_workload();
      "config": run_config();
      "replies": run_replies();
      "framing": run_framing();
      "registration": run_registration();
      "limits": run_limits();
      "resets": run_resets();
      "bist": run_bist();
      "bist_traffic": run_bist_traffic();
      "pass_end": run_pass_end();
      "pass_writes": run_pass_writes();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
