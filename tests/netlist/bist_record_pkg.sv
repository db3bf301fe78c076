// BIST activity record
package bist_record_pkg;

  localparam int MACROS = 18;

  // run number set by the testbench, so that every monitor clears itself when it changes
  int run = 0;

  int monitors [MACROS];
  int words [MACROS];
  int writes [MACROS];
  int reads [MACROS];
  int addresses_written [MACROS];
  int addresses_read [MACROS];
  int injected_writes [MACROS];
  int injected_address [MACROS];
  int injected_bit [MACROS];
  int unwritten_reads [MACROS];
  int undefined_operations [MACROS];
  int failing_reads [MACROS];
  int stray_failing_reads [MACROS];
  int first_operation [MACROS];
  int first_address [MACROS];
  int first_bit [MACROS];

  // Macro numbers of the specification: 4 x slice + index for the window
  // memories, 16 and 17 for the matcher's. The two words name the instances
  // on the path to the macro, which the RTL and the netlists share.
  function automatic string scope_word(input int macro);
    if (macro >= 16) begin
      return "u_matcher";
    end
    return $sformatf("u_slice%0d", macro / 4);
  endfunction

  function automatic string memory_word(input int macro);
    if (macro == 16) begin
      return "u_reference";
    end
    if (macro == 17) begin
      return "u_search";
    end
    return $sformatf("g_memory[%0d]", macro % 4);
  endfunction

  function automatic int macro_words(input int macro);
    return macro >= 16 ? 256 : 512;
  endfunction

  function automatic string macro_name(input int macro);
    string role [4] = '{"frame A even lines", "frame A odd lines", "frame B even lines", "frame B odd lines"};
    if (macro == 16) begin
      return "matcher reference, 256 x 32";
    end
    if (macro == 17) begin
      return "matcher search, 256 x 32";
    end
    return $sformatf("u_slice%0d window %0d, %s, 512 x 64", macro / 4, macro % 4, role[macro % 4]);
  endfunction

  function automatic void clear(input int macro);
    writes[macro] = 0;
    reads[macro] = 0;
    addresses_written[macro] = 0;
    addresses_read[macro] = 0;
    injected_writes[macro] = 0;
    injected_address[macro] = -1;
    injected_bit[macro] = -1;
    unwritten_reads[macro] = 0;
    undefined_operations[macro] = 0;
    failing_reads[macro] = 0;
    stray_failing_reads[macro] = 0;
    first_operation[macro] = -1;
    first_address[macro] = -1;
    first_bit[macro] = -1;
  endfunction

endpackage
