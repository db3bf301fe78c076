// TAP access tasks of the netlist testbenches

  // Drive TMS and TDI on the falling edge, sample TDO on the rising edge
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  // Go from Run-Test/Idle through Capture and Shift of the IR or a DR, and back
  task automatic tap_shift(input bit ir, input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic tdo;
    data_out = 32'd0;
    tap_step(1'b1, 1'b0, tdo);
    if (ir) begin
      tap_step(1'b1, 1'b0, tdo);
    end
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [31:0] shifted;
    tap_shift(1'b1, 4, {28'd0, code}, shifted);
    captured = shifted[3:0];
  endtask

  task automatic tap_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    tap_shift(1'b0, length, data_in, data_out);
  endtask
