// Memory BIST testbench through the TAP
`timescale 1ns/1ps

module bist_tb;

  import bist_record_pkg::*;

  localparam real CLK_HALF_NS = 4.0;
  localparam real TCK_HALF_NS = 25.0;
  localparam logic [31:0] IDCODE_VALUE = 32'h2C5A_0C0B;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam int POLL_LIMIT = 200;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] s_axis_tdata = 64'd0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic [1:0]  s_axis_tuser = 2'd0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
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

  // BIST port monitors on every SRAM
  bind RM_IHPSG13_1P_512x64_c2_bm_bist bist_macro_monitor #(
    .ADDRESS_BITS(9),
    .WIDTH(64)
  ) u_bist_monitor (
    .clk(A_BIST_CLK),
    .bist_en(A_BIST_EN),
    .men(A_BIST_MEN),
    .wen(A_BIST_WEN),
    .ren(A_BIST_REN),
    .address(A_BIST_ADDR),
    .din(A_BIST_DIN),
    .dout(A_DOUT)
  );

  bind RM_IHPSG13_1P_256x32_c2_bm_bist bist_macro_monitor #(
    .ADDRESS_BITS(8),
    .WIDTH(32)
  ) u_bist_monitor (
    .clk(A_BIST_CLK),
    .bist_en(A_BIST_EN),
    .men(A_BIST_MEN),
    .wen(A_BIST_WEN),
    .ren(A_BIST_REN),
    .address(A_BIST_ADDR),
    .din(A_BIST_DIN),
    .dout(A_DOUT)
  );

  // clocks, tck at a phase drawn from the seed
  real tck_phase_ns;

  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    tck_phase_ns = $urandom_range(49999) / 1000.0;
    #(tck_phase_ns);
    forever #(TCK_HALF_NS) tck = ~tck;
  end

  // cycle counter
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // failures, in all and in the current run
  int errors = 0;
  int run_errors = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    run_errors = run_errors + 1;
    $display("bist: ERROR at %0.1f ns: %s", $realtime, message);
  endtask

  // TDO moves only on a falling tck edge or with the TAP reset
  realtime last_tck_fall = -1.0;
  int tdo_moves = 0;

  always @(negedge tck) begin
    last_tck_fall = $realtime;
  end

  always @(tap_tdo) begin
    if (tap_trst_n === 1'b1 && $realtime != last_tck_fall) begin
      tdo_moves = tdo_moves + 1;
      if (tdo_moves <= 5) begin
        fail($sformatf("tap_tdo changed to %b away from a falling tck edge", tap_tdo));
      end
    end
  end

  // TAP access
  `include "tap_tasks.svh"

  task automatic load_ir(input logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("Capture-IR shifted out %b, expected 0001", captured));
    end
  endtask

  // MBIST_CTRL write, checking the value shifted out against the last one written
  logic [21:0] control_written = 22'd0;

  task automatic write_control(input logic [21:0] control);
    logic [31:0] previous;
    load_ir(IR_MBIST_CTRL);
    tap_dr(22, {10'd0, control}, previous);
    if (previous[21:0] !== control_written) begin
      fail($sformatf("MBIST_CTRL read back %h, expected %h", previous[21:0], control_written));
    end
    control_written = control;
  endtask

  function automatic string status_text(input logic [21:0] status);
    return $sformatf("%h (done %b, fail %b, macro %0d, address 0x%h, bit %0d)",
                     status, status[0], status[1], status[6:2], status[15:7], status[21:16]);
  endfunction

  // Reset the core and the TAP together, then read IDCODE
  task automatic reset_all(input string name);
    logic [31:0] idcode;
    rst_n = 1'b0;
    @(negedge tck);
    tap_trst_n = 1'b0;
    tap_tms = 1'b1;
    repeat (8) @(posedge clk);
    @(negedge tck);
    tap_trst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    control_written = 22'd0;
    $display("bist: run %s: core and TAP resets released at %0.1f ns", name, $realtime);
    repeat (4) @(posedge clk);

    @(negedge tck);
    tap_tms = 1'b0;
    @(posedge tck);
    tap_dr(32, 32'd0, idcode);
    if (idcode !== IDCODE_VALUE) begin
      fail($sformatf("run %s: IDCODE %h, expected %h", name, idcode, IDCODE_VALUE));
    end else begin
      $display("bist: run %s: IDCODE %h as expected", name, idcode);
    end
  endtask

  // BIST run: start, poll until done, compare with the expected status and the monitors
  task automatic bist_run(input string name, input bit inject, input int macro, input int address, input int bit_index);
    bist_sequence(name, inject, macro, address, bit_index);
    if (run_errors == 0) begin
      $display("bist: run %s: PASS", name);
    end else begin
      $display("bist: run %s: FAIL, %0d error%s", name, run_errors, run_errors == 1 ? "" : "s");
    end
  endtask

  task automatic bist_sequence(input string name, input bit inject, input int macro, input int address, input int bit_index);
    logic [21:0] control;
    logic [21:0] expected;
    logic [31:0] status;
    longint started;
    int polls;
    int first_macro;
    int writes_expected;

    control = {6'(bit_index), 9'(address), 5'(macro), inject, 1'b1};
    expected = inject ? {6'(bit_index), 9'(address), 5'(macro), 2'b11} : 22'h1;
    run_errors = 0;
    if (inject) begin
      $display("bist: run %s, MBIST_CTRL %h, fault at macro %0d (%s), address 0x%03h, bit %0d",
               name, control, macro, macro_name(macro), address, bit_index);
    end else begin
      $display("bist: run %s, MBIST_CTRL %h, no fault", name, control);
    end
    reset_all(name);

    write_control(22'd0);
    run = run + 1;
    write_control(control);
    started = cycle;

    // poll MBIST_STATUS
    load_ir(IR_MBIST_STATUS);
    polls = 0;
    do begin
      tap_dr(22, 32'd0, status);
      polls = polls + 1;
    end while (status[0] !== 1'b1 && polls < POLL_LIMIT);
    if (status[0] !== 1'b1) begin
      fail($sformatf("run %s not done after %0d polls (%0d clk cycles), MBIST_STATUS %s",
                     name, polls, cycle - started, status_text(status[21:0])));
      return;
    end
    $display("bist: run %s done within %0d clk cycles of the start write, %0d polls", name, cycle - started, polls);

    // the TAP's result
    tap_dr(22, 32'd0, status);
    if (status[21:0] !== expected) begin
      fail($sformatf("run %s: MBIST_STATUS %s, expected %s", name, status_text(status[21:0]), status_text(expected)));
    end else begin
      $display("bist: run %s: MBIST_STATUS %s as expected", name, status_text(status[21:0]));
    end

    // every macro at its BIST port
    first_macro = -1;
    for (int m = 0; m < MACROS; m++) begin
      string verdict;
      writes_expected = 5 * macro_words(m);
      if (first_operation[m] >= 0 && (first_macro < 0 || first_operation[m] < first_operation[first_macro])) begin
        first_macro = m;
      end
      if (writes[m] != writes_expected || reads[m] != writes_expected
          || words[m] != macro_words(m) || addresses_written[m] != words[m] || addresses_read[m] != words[m]
          || unwritten_reads[m] != 0 || undefined_operations[m] != 0) begin
        verdict = "incomplete";
        fail($sformatf("run %s: macro %0d ran %0d writes and %0d reads over %0d and %0d addresses, %0d reads before a write, %0d undefined operations, expected March C- over %0d words",
                       name, m, writes[m], reads[m], addresses_written[m], addresses_read[m], unwritten_reads[m], undefined_operations[m], macro_words(m)));
      end else if (failing_reads[m] == 0) begin
        verdict = "passed";
      end else begin
        verdict = $sformatf("failed, %0d failing reads (%0d stray), first at operation %0d, address 0x%03h, bit %0d",
                            failing_reads[m], stray_failing_reads[m], first_operation[m], first_address[m], first_bit[m]);
      end
      $display("bist: run %s: macro %2d (%s): %0d writes, %0d reads, %0d addresses, %0d injected writes: %s",
               name, m, macro_name(m), writes[m], reads[m], addresses_written[m], injected_writes[m], verdict);
      // The fault flips its bit on the five writes to its address, so each of
      // the five reads that follow fails at that bit alone.
      if (inject && m == macro) begin
        if (injected_writes[m] == 0) begin
          fail($sformatf("run %s: no write to macro %0d carried an injected bit, expected five at address 0x%03h, bit %0d",
                         name, m, 9'(address), bit_index));
        end else if (injected_writes[m] != 5 || injected_address[m] != address || injected_bit[m] != bit_index) begin
          fail($sformatf("run %s: %0d writes to macro %0d carried an injected bit, the last at address 0x%03h, bit %0d, expected five at address 0x%03h, bit %0d",
                         name, injected_writes[m], m, 9'(injected_address[m]), injected_bit[m], 9'(address), bit_index));
        end
        if (failing_reads[m] != 5 || stray_failing_reads[m] != 0) begin
          fail($sformatf("run %s: macro %0d has %0d failing reads, %0d of them away from the injected bit, expected five at that bit alone",
                         name, m, failing_reads[m], stray_failing_reads[m]));
        end
      end else if (injected_writes[m] != 0 || failing_reads[m] != 0) begin
        fail($sformatf("run %s: macro %0d has %0d injected writes and %0d failing reads, expected none",
                       name, m, injected_writes[m], failing_reads[m]));
      end
    end
    $display("bist: run %s covered macros 0 to %0d", name, MACROS - 1);

    // the first failure seen at the ports against the TAP
    if (!inject && first_macro >= 0) begin
      fail($sformatf("run %s: failing reads at the ports of macro %0d, but no fault was injected", name, first_macro));
    end
    if (inject) begin
      if (first_macro != macro || first_address[first_macro] != address || first_bit[first_macro] != bit_index) begin
        fail($sformatf("run %s: first failing read at the ports is macro %0d, address 0x%03h, bit %0d",
                       name, first_macro, first_macro < 0 ? 0 : first_address[first_macro], first_macro < 0 ? 0 : first_bit[first_macro]));
      end else begin
        $display("bist: run %s: first failing read at the ports is macro %0d, address 0x%03h, bit %0d, as the TAP reports",
                 name, first_macro, first_address[first_macro], first_bit[first_macro]);
      end
    end
  endtask

  // Runs: one without a fault, then one fault in every macro. Every window
  // slice gets the top address with the top bit and two complementary
  // patterns in both fields, so that each bit of the reported address and bit
  // is seen at 0 and at 1 from every slice position.
  typedef struct {
    string name;
    bit    inject;
    int    macro;
    int    address;
    int    bit_index;
  } run_t;

  run_t runs [$];

  function automatic void add_fault(input int macro, input int address, input int bit_index);
    runs.push_back('{$sformatf("inject-%0d", macro), 1'b1, macro, address, bit_index});
  endfunction

  initial begin
    runs.push_back('{"clean", 1'b0, 0, 0, 0});
    add_fault(0, 9'h000, 0);
    add_fault(1, 9'h155, 21);
    add_fault(2, 9'h0AA, 42);
    add_fault(3, 9'h1FF, 63);
    add_fault(4, 9'h0AA, 21);
    add_fault(5, 9'h155, 42);
    add_fault(6, 9'h1A5, 37);
    add_fault(7, 9'h1FF, 63);
    add_fault(8, 9'h155, 21);
    add_fault(9, 9'h0AA, 42);
    add_fault(10, 9'h0CC, 12);
    add_fault(11, 9'h1FF, 63);
    add_fault(12, 9'h0AA, 21);
    add_fault(13, 9'h0F0, 51);
    add_fault(14, 9'h155, 42);
    add_fault(15, 9'h1FF, 63);
    add_fault(16, 8'hFF, 31);
    add_fault(17, 8'h55, 10);
  end

  // sequence
  initial begin
    string names;
    int passed;

    $display("bist: tck period %0.1f ns at phase %0.3f ns, clk period %0.1f ns", 2.0 * TCK_HALF_NS, tck_phase_ns, 2.0 * CLK_HALF_NS);

    // Check the monitors after time 0, once every one has registered.
    #1;
    for (int m = 0; m < MACROS; m++) begin
      if (monitors[m] != 1) begin
        fail($sformatf("macro %0d has %0d monitors, expected one", m, monitors[m]));
      end
    end

    // plan
    names = "";
    for (int r = 0; r < runs.size(); r++) begin
      names = {names, " ", runs[r].name};
    end
    $display("bist: plan of %0d runs:%s", runs.size(), names);

    passed = 0;
    for (int r = 0; r < runs.size(); r++) begin
      bist_run(runs[r].name, runs[r].inject, runs[r].macro, runs[r].address, runs[r].bit_index);
      if (run_errors == 0) begin
        passed = passed + 1;
      end
    end

    if (errors == 0 && passed == runs.size()) begin
      $display("bist: %0d of %0d runs passed", passed, runs.size());
      $display("bist: PASS");
      $finish;
    end else begin
      $display("bist: %0d of %0d runs passed, %0d errors", passed, runs.size(), errors);
      $fatal(1, "bist: FAIL");
    end
  end

  // Stop a hung simulation, about ten times the length of the runs.
  initial begin
    #10ms;
    $display("bist: FAIL, time-out");
    $fatal(1, "bist: time-out");
  end

endmodule
