// Four-state reset testbench
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_HALF_NS = 4.0;
  localparam real TCK_HALF_NS = 25.0;
  localparam real TCK_PHASE_NS = 1.3;
  localparam int RESET_CYCLES = 16;
  localparam int STALLED_CYCLES = 64;
  localparam int FLOWING_CYCLES = 32;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] s_axis_tdata = 64'd0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic [1:0]  s_axis_tuser = 2'd0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        m_axis_tlast;
  logic [1:0]  m_axis_tuser;
  logic [15:0] scan_in = 16'd0;
  logic [15:0] scan_out;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic        tck = 1'b0;
  logic        tap_trst_n = 1'b0;
  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
  logic        tap_tdo;

  chipinge_va u_dut (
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

  // clocks
  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(TCK_PHASE_NS);
    forever #(TCK_HALF_NS) tck = ~tck;
  end

  // failures
  int errors = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("reset_x: ERROR at %0.1f ns: %s", $realtime, message);
  endtask

  // failing samples by check, reported at the end
  localparam int CHECKS = 8;
  localparam string CHECK_NAMES [CHECKS] = '{
    "s_axis_tready defined",
    "m_axis_tvalid defined",
    "m_axis_tlast defined",
    "m_axis_tuser defined",
    "tap_tdo defined",
    "m_axis_tdata defined while m_axis_tvalid is high",
    "s_axis_tready and m_axis_tvalid low in reset",
    "tap_tdo low outside Shift-IR and Shift-DR"
  };

  int failing [CHECKS] = '{default: 0};
  real failing_first [CHECKS];
  int samples [CHECKS] = '{default: 0};

  task automatic sample(input int index, input bit failed);
    samples[index] = samples[index] + 1;
    if (failed) begin
      if (failing[index] == 0) begin
        failing_first[index] = $realtime;
      end
      failing[index] = failing[index] + 1;
    end
  endtask

  // output checks
  bit core_checks = 1'b0;
  bit core_in_reset = 1'b1;
  bit tap_checks = 1'b0;

  function automatic string control_outputs();
    return $sformatf("s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b, m_axis_tuser %b",
                     s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser);
  endfunction

  // Sample between edges, so that every output has settled after the rising edge.
  always @(negedge clk) begin
    if (core_checks) begin
      sample(0, $isunknown(s_axis_tready));
      sample(1, $isunknown(m_axis_tvalid));
      sample(2, $isunknown(m_axis_tlast));
      sample(3, $isunknown(m_axis_tuser));
      if (m_axis_tvalid === 1'b1) begin
        sample(5, $isunknown(m_axis_tdata));
      end
      if (core_in_reset) begin
        sample(6, s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0);
      end
    end
  end

  always @(posedge tck) begin
    if (tap_checks) begin
      sample(4, $isunknown(tap_tdo));
      sample(7, tap_tdo === 1'b1);
    end
  end

  task automatic report_checks();
    for (int i = 0; i < CHECKS; i++) begin
      if (samples[i] == 0) begin
        $display("reset_x: %s: not sampled", CHECK_NAMES[i]);
      end else if (failing[i] == 0) begin
        $display("reset_x: %s: holds in all %0d samples", CHECK_NAMES[i], samples[i]);
      end else begin
        fail($sformatf("%s: fails in %0d of %0d samples, first at %0.1f ns",
                       CHECK_NAMES[i], failing[i], samples[i], failing_first[i]));
      end
    end
  endtask

  // sequence
  initial begin
    $display("reset_x: rst_n and tap_trst_n low, clk and tck running, scan_en and scan_mode low");
    repeat (2) @(posedge clk);
    core_checks = 1'b1;
    repeat (RESET_CYCLES - 2) @(posedge clk);
    @(negedge tck);
    tap_checks = 1'b1;

    // release the TAP, then the core between clock edges
    tap_trst_n = 1'b1;
    $display("reset_x: tap_trst_n released at %0.1f ns", $realtime);
    @(posedge clk);
    #(CLK_HALF_NS / 2.0);
    rst_n = 1'b1;
    $display("reset_x: rst_n released at %0.1f ns", $realtime);

    // leave reset on the second rising edge, ready for a beat at once
    @(posedge clk);
    #1;
    if (s_axis_tready !== 1'b0) begin
      fail($sformatf("s_axis_tready %b after the first rising edge, expected 0", s_axis_tready));
    end
    @(posedge clk);
    #1;
    core_in_reset = 1'b0;
    if (s_axis_tready !== 1'b1) begin
      fail($sformatf("s_axis_tready %b after the second rising edge, expected 1", s_axis_tready));
    end else begin
      $display("reset_x: s_axis_tready high after the second rising edge of clk");
    end

    $display("reset_x: checking %0d cycles with m_axis_tready low", STALLED_CYCLES);
    repeat (STALLED_CYCLES) @(posedge clk);
    @(negedge clk);
    m_axis_tready = 1'b1;
    $display("reset_x: checking %0d cycles with m_axis_tready high", FLOWING_CYCLES);
    repeat (FLOWING_CYCLES) @(posedge clk);
    @(negedge clk);

    $display("reset_x: final %s, tap_tdo %b", control_outputs(), tap_tdo);
    report_checks();
    if (errors == 0) begin
      $display("reset_x: PASS");
      $finish;
    end else begin
      $display("reset_x: FAIL, %0d errors", errors);
      $fatal(1, "reset_x: FAIL");
    end
  end

  // time-out
  initial begin
    #50us;
    $display("reset_x: FAIL, time-out");
    $fatal(1, "reset_x: time-out");
  end

endmodule
