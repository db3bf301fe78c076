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

  // Cell probes from the scan-cell map, where the run gives them
`ifdef SCAN_PROBES
  scan_probes u_probes ();
`endif

  // Longest chain that the testbench can measure, +scan_max_length=N to change
  int max_length = 4096;

  // Patterns: after a flush of zeros, a one walks down every chain ahead of
  // a pseudo-random tail, different on each chain. While the one passes
  // position p, every position behind it still holds a zero, so a check of
  // every cell at every shift tells each pair of positions apart.
  logic [PATTERN_BITS-1:0] pattern [CHAINS];

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic bit_at(input int c, input int k);
    if (k < 0 || k >= PATTERN_BITS) begin
      return 1'b0;
    end
    return pattern[c][k];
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
  int reported = 0;
  int length [CHAINS];
  int undefined_at [CHAINS];
  int bad_bits [CHAINS];
  int first_bad [CHAINS];
  int cell_errors [CHAINS];
  int probe_errors [];

  task automatic fail(input string message);
    errors = errors + 1;
    $display("scan: ERROR %s", message);
  endtask

  // Drive bit k a quarter period after the rising edge, so that it is
  // stable at the falling edge, where the head registers take it, and
  // sample a quarter period after the falling edge. A cell at position p
  // then holds bit k - p at sample k.
  task automatic shift_cycle(input logic [CHAINS-1:0] bits);
    @(posedge clk);
    #(SHIFT_HALF_NS / 2.0);
    scan_in = bits;
    @(negedge clk);
    #(SHIFT_HALF_NS / 2.0);
  endtask

  // Compare every probed cell with the bit it must hold at sample k
  task automatic check_cells(input int k);
`ifdef SCAN_PROBES
    for (int i = 0; i < u_probes.COUNT; i++) begin
      int c;
      logic expected;
      c = u_probes.chain[i];
      expected = bit_at(c, k - u_probes.position[i]);
      if (u_probes.value[i] !== expected) begin
        cell_errors[c] = cell_errors[c] + 1;
        probe_errors[i] = probe_errors[i] + 1;
        errors = errors + 1;
        if (reported < 20) begin
          reported = reported + 1;
          $display("scan: ERROR chain %0d position %0d (%s) holds %b at shift %0d, expected %b",
                   c, u_probes.position[i], u_probes.name[i], u_probes.value[i], k, expected);
        end
      end
    end
`endif
  endtask

  // List the first failing positions of every chain with cell errors. A
  // lockup latch shares its position with the flip-flop before it, so a
  // position is listed once.
  task automatic report_cells();
`ifdef SCAN_PROBES
    for (int c = 0; c < CHAINS; c++) begin
      string listed;
      int count;
      int last;
      if (cell_errors[c] == 0) begin
        continue;
      end
      listed = "";
      count = 0;
      last = -1;
      for (int i = 0; i < u_probes.COUNT; i++) begin
        if (u_probes.chain[i] == c && probe_errors[i] != 0 && u_probes.position[i] != last) begin
          last = u_probes.position[i];
          if (count < 8) begin
            listed = {listed, $sformatf(" %0d", last)};
          end
          count = count + 1;
        end
      end
      if (count > 8) begin
        listed = {listed, $sformatf(" and %0d more", count - 8)};
      end
      $display("scan: ERROR chain %0d: %0d cell errors at positions%s", c, cell_errors[c], listed);
    end
`endif
  endtask

  // sequence
  int flush;
  int total;
  int probed;

  initial begin
    // Scan mode hands rst_n straight to the flip-flops, so it stays high while shifting.
    #(SCAN_START_NS);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    tap_trst_n = 1'b1;
    probed = 0;
`ifdef SCAN_PROBES
    probed = u_probes.COUNT;
    probe_errors = new[u_probes.COUNT];
    foreach (probe_errors[i]) begin
      probe_errors[i] = 0;
    end
    max_length = 0;
    for (int c = 0; c < CHAINS; c++) begin
      max_length = u_probes.positions[c] > max_length ? u_probes.positions[c] : max_length;
    end
    max_length = max_length + 16;
`endif
    $display("scan: scan_mode and scan_en high at %0.1f ns, shift clock %0.1f MHz, chains up to %0d shifts, %0d cells probed",
             $realtime, 1000.0 / (2.0 * SHIFT_HALF_NS), max_length, probed);
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = -1;
      undefined_at[c] = -1;
      bad_bits[c] = 0;
      first_bad[c] = -1;
      cell_errors[c] = 0;
    end
    shifting = 1'b1;

    // Flush with zeros, so that every chain holds a known state before the pattern.
    flush = max_length + 1;
    $display("scan: shifting %0d zeros into every chain", flush);
    repeat (flush) shift_cycle('0);
    for (int c = 0; c < CHAINS; c++) begin
      if (scan_out[c] !== 1'b0) begin
        fail($sformatf("chain %0d: scan_out is %b after %0d zeros", c, scan_out[c], flush));
      end
    end

    // Shift the patterns followed by zeros, and check scan_out and every
    // probed cell at each sample
    $display("scan: shifting a %0d-bit pattern into every chain", PATTERN_BITS);
    for (int k = 0; k <= max_length + PATTERN_BITS; k++) begin
      logic [CHAINS-1:0] bits;
      for (int c = 0; c < CHAINS; c++) begin
        bits[c] = bit_at(c, k);
      end
      shift_cycle(bits);
      check_cells(k);
      for (int c = 0; c < CHAINS; c++) begin
        if ($isunknown(scan_out[c])) begin
          if (undefined_at[c] < 0) begin
            undefined_at[c] = k;
          end
        end else if (length[c] < 0) begin
          if (scan_out[c] === 1'b1) begin
            length[c] = k;
          end
        end else if (scan_out[c] !== bit_at(c, k - length[c])) begin
          if (first_bad[c] < 0) begin
            first_bad[c] = k - length[c];
          end
          bad_bits[c] = bad_bits[c] + 1;
        end
      end
    end

    // report every chain
    total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (undefined_at[c] >= 0) begin
        fail($sformatf("chain %0d: scan_out undefined after %0d shifts", c, undefined_at[c]));
      end else if (length[c] < 0) begin
        fail($sformatf("chain %0d: pattern not seen at scan_out within %0d shifts", c, max_length + PATTERN_BITS));
      end else if (bad_bits[c] != 0) begin
        fail($sformatf("chain %0d: %0d bits wrong at scan_out from bit %0d of the pattern, %0d shifts behind scan_in",
                       c, bad_bits[c], first_bad[c], length[c]));
      end else begin
`ifdef SCAN_PROBES
        // The last position holds bit k - (positions - 1) at sample k
        if (length[c] != u_probes.positions[c] - 1) begin
          fail($sformatf("chain %0d: scan_out follows scan_in by %0d shifts, the map has %0d positions",
                         c, length[c], u_probes.positions[c]));
        end
`endif
        total = total + length[c];
        $display("scan: chain %2d: scan_out follows scan_in by %0d shifts, pattern intact, %0d cell errors",
                 c, length[c], cell_errors[c]);
      end
    end
    report_cells();
    $display("scan: %0d shifts through the chains that passed, %0d probed cells checked at every shift", total, probed);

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
