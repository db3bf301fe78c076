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
  int first_operation [MACROS];
  int first_address [MACROS];
  int first_bit [MACROS];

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
    first_operation[macro] = -1;
    first_address[macro] = -1;
    first_bit[macro] = -1;
  endfunction

endpackage
