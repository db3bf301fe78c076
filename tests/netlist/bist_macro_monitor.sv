// SRAM BIST port monitor
`timescale 1ns/1ps

module bist_macro_monitor #(
  parameter int ADDRESS_BITS = 9,
  parameter int WIDTH = 64
) (
  input logic                    clk,
  input logic                    bist_en,
  input logic                    men,
  input logic                    wen,
  input logic                    ren,
  input logic [ADDRESS_BITS-1:0] address,
  input logic [WIDTH-1:0]        din,
  input logic [WIDTH-1:0]        dout
);

  localparam int WORDS = 1 << ADDRESS_BITS;

  // Find the macro number from the instance path, as the one entry of the
  // specification's numbering whose two instance words it contains.
  function automatic bit contains(input string text, input string word);
    for (int i = 0; i + word.len() <= text.len(); i++) begin
      if (text.substr(i, i + word.len() - 1) == word) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int macro_number(input string path);
    int found;
    found = -1;
    for (int m = 0; m < bist_record_pkg::MACROS; m++) begin
      if (contains(path, bist_record_pkg::scope_word(m)) && contains(path, bist_record_pkg::memory_word(m))) begin
        if (found >= 0) begin
          return -1;
        end
        found = m;
      end
    end
    return found;
  endfunction

  string path;
  int macro;
  int seen_run = -1;
  int operations;
  logic [WIDTH-1:0] intended [WORDS];
  bit written [WORDS];
  bit was_read [WORDS];

  initial begin
    path = $sformatf("%m");
    macro = macro_number(path);
    if (macro < 0) begin
      $display("bist: ERROR no single macro number for %s", path);
    end else begin
      bist_record_pkg::monitors[macro] = bist_record_pkg::monitors[macro] + 1;
      bist_record_pkg::words[macro] = WORDS;
      bist_record_pkg::clear(macro);
    end
  end

  // new run
  task automatic start_run();
    seen_run = bist_record_pkg::run;
    operations = 0;
    for (int i = 0; i < WORDS; i++) begin
      written[i] = 1'b0;
      was_read[i] = 1'b0;
    end
    bist_record_pkg::clear(macro);
  endtask

  // operations at the BIST port
  bit read_pending = 1'b0;
  int read_operation;
  int read_address;
  logic [WIDTH-1:0] read_expected;

  always @(posedge clk) begin
    if (macro >= 0 && bist_en === 1'b1 && men !== 1'b0) begin
      if (seen_run != bist_record_pkg::run) begin
        start_run();
      end
      if ($isunknown({men, wen, ren, address}) || (wen === 1'b1 && $isunknown(din))) begin
        bist_record_pkg::undefined_operations[macro] = bist_record_pkg::undefined_operations[macro] + 1;
      end else if (wen) begin
        operations = operations + 1;
        bist_record_pkg::writes[macro] = bist_record_pkg::writes[macro] + 1;
        if (!written[address]) begin
          bist_record_pkg::addresses_written[macro] = bist_record_pkg::addresses_written[macro] + 1;
        end
        written[address] = 1'b1;
        // March words are all zeros or all ones, so a minority bit is an injected one.
        intended[address] = ($countones(din) > WIDTH / 2) ? '1 : '0;
        if (din != intended[address]) begin
          bist_record_pkg::injected_writes[macro] = bist_record_pkg::injected_writes[macro] + 1;
          bist_record_pkg::injected_address[macro] = address;
          for (int i = WIDTH - 1; i >= 0; i--) begin
            if (din[i] != intended[address][i]) begin
              bist_record_pkg::injected_bit[macro] = i;
            end
          end
        end
      end else if (ren) begin
        operations = operations + 1;
        bist_record_pkg::reads[macro] = bist_record_pkg::reads[macro] + 1;
        if (!was_read[address]) begin
          bist_record_pkg::addresses_read[macro] = bist_record_pkg::addresses_read[macro] + 1;
        end
        was_read[address] = 1'b1;
        if (!written[address]) begin
          bist_record_pkg::unwritten_reads[macro] = bist_record_pkg::unwritten_reads[macro] + 1;
        end else begin
          read_pending = 1'b1;
          read_operation = operations;
          read_address = address;
          read_expected = intended[address];
        end
      end
    end
  end

  // read data, half a cycle after the read edge
  always @(negedge clk) begin
    if (read_pending) begin
      read_pending = 1'b0;
      if (dout !== read_expected) begin
        bist_record_pkg::failing_reads[macro] = bist_record_pkg::failing_reads[macro] + 1;
        // Count every failure but the injected bit at the injected address as stray.
        if (read_address != bist_record_pkg::injected_address[macro] || bist_record_pkg::injected_bit[macro] < 0
            || (dout ^ read_expected) !== (WIDTH'(1) << bist_record_pkg::injected_bit[macro])) begin
          bist_record_pkg::stray_failing_reads[macro] = bist_record_pkg::stray_failing_reads[macro] + 1;
        end
        if (bist_record_pkg::first_operation[macro] < 0) begin
          bist_record_pkg::first_operation[macro] = read_operation;
          bist_record_pkg::first_address[macro] = read_address;
          for (int i = WIDTH - 1; i >= 0; i--) begin
            if (dout[i] !== read_expected[i]) begin
              bist_record_pkg::first_bit[macro] = i;
            end
          end
        end
      end
    end
  end

endmodule
