// IDCODE version field
module va_idcode_version (
  output logic [3:0] version
);

  // One kit tie cell a bit, so that a metal-only change can step the
  // version by moving a bit onto the spare tie of the other polarity placed
  // beside it. Version 2.
  sg13g2_tielo u_bit0 (.L_LO(version[0]));
  sg13g2_tiehi u_bit1 (.L_HI(version[1]));
  sg13g2_tielo u_bit2 (.L_LO(version[2]));
  sg13g2_tielo u_bit3 (.L_LO(version[3]));

endmodule
