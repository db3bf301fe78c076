// Scan enable register
module va_scan_enable (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en_in,
  output logic scan_en_out
);

  // Register the pin once, so that the enable has a whole shift cycle to
  // spread over the strip. The falling-edge flip-flops sample it half a cycle
  // after the pin's 8 ns budget, which no tree across the die could meet.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_en_out <= 1'b0;
    end else begin
      scan_en_out <= scan_en_in;
    end
  end

endmodule
