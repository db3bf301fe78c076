// IDCODE testbench through the TAP
`timescale 1ns/1ps

module idcode_tb;

  localparam real CLK_HALF_NS = 4.0;
  localparam real TCK_HALF_NS = 25.0;
  localparam logic [31:0] IDCODE_VALUE = 32'h2C5A_0C0B;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] scan_out;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [1:0]  m_axis_tuser;
  logic        tck = 1'b0;
  logic        tap_trst_n = 1'b0;
  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
  logic        tap_tdo;

  chipinge_va u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(64'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(1'b0),
    .s_axis_tuser(2'd0),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .tck(tck),
    .tap_trst_n(tap_trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo)
  );

  always #(CLK_HALF_NS) clk = ~clk;
  always #(TCK_HALF_NS) tck = ~tck;

  int errors = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("idcode: ERROR at %0.1f ns: %s", $realtime, message);
  endtask

  `include "tap_tasks.svh"

  task automatic check_idcode(input string where);
    logic [31:0] value;
    tap_dr(32, 32'd0, value);
    if (value !== IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE %h, expected %h", where, value, IDCODE_VALUE));
    end else begin
      $display("idcode: %s: IDCODE %h, version %0d", where, value, value[31:28]);
    end
  endtask

  initial begin
    logic tdo;
    logic [3:0] captured;

    $display("idcode: expecting IDCODE %h, version %0d", IDCODE_VALUE, IDCODE_VALUE[31:28]);

    // Release both resets with the TAP in Test-Logic-Reset
    repeat (4) @(negedge tck);
    tap_trst_n = 1'b1;
    rst_n = 1'b1;
    tap_tms = 1'b0;
    @(posedge tck);
    check_idcode("after tap_trst_n");

    // Select another instruction, then IDCODE again
    tap_ir(IR_BYPASS, captured);
    tap_ir(IR_IDCODE, captured);
    check_idcode("after loading IDCODE");

    // Reset the TAP with five TMS cycles
    tap_ir(IR_BYPASS, captured);
    repeat (5) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    check_idcode("after five TMS cycles");

    if (errors == 0) begin
      $display("idcode: PASS");
      $finish;
    end else begin
      $display("idcode: FAIL, %0d errors", errors);
      $fatal(1, "idcode: FAIL");
    end
  end

  initial begin
    #1ms;
    $display("idcode: FAIL, time-out");
    $fatal(1, "idcode: time-out");
  end

endmodule
