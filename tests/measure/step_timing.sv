// Output step timing
module step_timing;

  // testbench, unchanged
  chipinge_va_tb tb ();

  longint cycle = 0;
  longint previous = 0;
  longint first = 0;
  int beat = 0;
  int step = 0;
  int pass = -1;
  int idle = 0;
  string gaps = "";

  // Print each step's first and last beat and its idle runs, sampled on the
  // rising edge before the edge's own updates
  always @(posedge tb.clk) begin
    if (tb.rst_n === 1'b0) begin
      beat = 0;
    end else if (tb.m_axis_tvalid === 1'b1 && tb.m_axis_tready === 1'b1 && tb.m_axis_tuser[0] === 1'b0) begin
      if (beat == 0) begin
        if (tb.m_axis_tuser[1] === 1'b1) begin
          pass = pass + 1;
          step = 0;
        end
        first = cycle;
        idle = 0;
        gaps = "";
      end else if (cycle - previous > 1) begin
        idle = idle + int'(cycle - previous - 1);
        gaps = {gaps, $sformatf(" %0d:%0d", beat, cycle - previous - 1)};
      end
      previous = cycle;
      if (beat == tb.STEP_BEATS - 1) begin
        $display("step_timing: pass %0d step %0d first %0d last %0d idle %0d gaps%s", pass, step, first, cycle,
                 idle, gaps);
        step = step + 1;
        beat = 0;
      end else begin
        beat = beat + 1;
      end
    end
    cycle = cycle + 1;
  end

endmodule
