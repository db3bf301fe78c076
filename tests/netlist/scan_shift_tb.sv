// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real SHIFT_HALF_NS = 10.0;
  localparam real SCAN_START_NS = 20.0;
  localparam int PATTERN_BITS = 256;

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

  // Longest chain that the testbench can measure, +scan_max_length=N to change
  int max_length = 4096;

  // patterns, a different pseudo-random sequence on every chain, each starting with a 1
  logic [PATTERN_BITS-1:0] pattern [CHAINS];

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  initial begin
    logic [31:0] state;
    void'($value$plusargs("scan_max_length=%d", max_length));
    state = $urandom() | 32'd1;
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 0; k < PATTERN_BITS; k++) begin
        state = xorshift(state);
        pattern[c][k] = state[7];
      end
      pattern[c][0] = 1'b1;
    end
  end

  // Shift clock. tck follows clk, so that flip-flops on tck shift too
  // wherever the layout flow placed them on a chain.
  bit shifting = 1'b0;

  initial begin
    wait (shifting);
    forever begin
      #(SHIFT_HALF_NS);
      clk = 1'b1;
      tck = 1'b1;
      #(SHIFT_HALF_NS);
      clk = 1'b0;
      tck = 1'b0;
    end
  end

  // per chain results
  int errors = 0;
  int length [CHAINS];
  int undefined_at [CHAINS];
  int bad_bits [CHAINS];
  int first_bad [CHAINS];

  task automatic fail(input string message);
    errors = errors + 1;
    $display("scan: ERROR %s", message);
  endtask

  // sequence
  int shifts;
  int flush;
  int total;

  initial begin
    // Scan mode hands rst_n straight to the flip-flops, so it stays high while shifting.
    #(SCAN_START_NS);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    tap_trst_n = 1'b1;
    $display("scan: scan_mode and scan_en high at %0.1f ns, shift clock %0.1f MHz, chains up to %0d flip-flops",
             $realtime, 1000.0 / (2.0 * SHIFT_HALF_NS), max_length);
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = -1;
      undefined_at[c] = -1;
      bad_bits[c] = 0;
      first_bad[c] = -1;
    end
    shifting = 1'b1;

    // Flush with zeros, so that every chain holds a known state before the pattern.
    flush = max_length + 1;
    $display("scan: shifting %0d zeros into every chain", flush);
    repeat (flush) @(negedge clk);
    for (int c = 0; c < CHAINS; c++) begin
      if (scan_out[c] !== 1'b0) begin
        fail($sformatf("chain %0d: scan_out is %b after %0d zeros", c, scan_out[c], flush));
      end
    end

    // Shift the patterns followed by zeros. scan_in changes and scan_out is
    // sampled on the falling edge, so after n rising edges a chain of length
    // L shows the bit driven before edge n - L + 1.
    $display("scan: shifting a %0d-bit pattern into every chain", PATTERN_BITS);
    for (shifts = 0; shifts <= max_length + PATTERN_BITS; shifts++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if ($isunknown(scan_out[c])) begin
          if (undefined_at[c] < 0) begin
            undefined_at[c] = shifts;
          end
        end else if (length[c] < 0) begin
          if (scan_out[c] === 1'b1) begin
            length[c] = shifts;
          end
        end else if (shifts - length[c] < PATTERN_BITS) begin
          if (scan_out[c] !== pattern[c][shifts - length[c]]) begin
            if (first_bad[c] < 0) begin
              first_bad[c] = shifts - length[c];
            end
            bad_bits[c] = bad_bits[c] + 1;
          end
        end else if (scan_out[c] !== 1'b0) begin
          if (first_bad[c] < 0) begin
            first_bad[c] = shifts - length[c];
          end
          bad_bits[c] = bad_bits[c] + 1;
        end
      end
      scan_in = 16'd0;
      for (int c = 0; c < CHAINS; c++) begin
        if (shifts < PATTERN_BITS) begin
          scan_in[c] = pattern[c][shifts];
        end
      end
      @(negedge clk);
    end

    // report every chain
    total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (undefined_at[c] >= 0) begin
        fail($sformatf("chain %0d: scan_out undefined after %0d shifts", c, undefined_at[c]));
      end else if (length[c] < 0) begin
        fail($sformatf("chain %0d: pattern not seen at scan_out within %0d shifts", c, max_length + PATTERN_BITS));
      end else if (bad_bits[c] != 0) begin
        fail($sformatf("chain %0d: length %0d, %0d bits wrong from bit %0d of the pattern", c, length[c], bad_bits[c], first_bad[c]));
      end else if (length[c] == 0) begin
        fail($sformatf("chain %0d: scan_in reaches scan_out without a flip-flop", c));
      end else begin
        total = total + length[c];
        $display("scan: chain %2d: length %0d, pattern intact", c, length[c]);
      end
    end
    $display("scan: %0d flip-flops on the chains that passed", total);

    if (errors == 0) begin
      $display("scan: PASS");
      $finish;
    end else begin
      $display("scan: FAIL, %0d errors", errors);
      $fatal(1, "scan: FAIL");
    end
  end

  // time-out
  initial begin
    #100ms;
    $display("scan: FAIL, time-out");
    $fatal(1, "scan: time-out");
  end

endmodule
