// Interpolation lane
module va_slice_lane #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [2:0]  batch,
  input  logic [71:0] line_a0,
  input  logic [71:0] line_a1,
  input  logic [71:0] line_b0,
  input  logic [71:0] line_b1,
  input  logic [7:0]  fraction_a,
  input  logic [7:0]  fraction_b,
  input  logic [7:0]  axial_a,
  input  logic [7:0]  axial_b,
  input  logic [31:0] weights_a,
  input  logic [31:0] weights_b,
  output logic [31:0] voxels
);

  logic [2:0]  position;
  logic [15:0] axial_a0;
  logic [15:0] axial_a1;
  logic [15:0] axial_b0;
  logic [15:0] axial_b1;
  logic [7:0]  lateral_a;
  logic [7:0]  lateral_b;
  logic [15:0] high_a;
  logic [7:0]  low_a;
  logic [15:0] high_b;
  logic [7:0]  low_b;
  logic [7:0]  value_a;
  logic [7:0]  value_b;
  logic [7:0]  round_a;
  logic [7:0]  round_b;

  // Depth position within the group. Position 8 of the last batch is idle and reads position 0.
  assign position = 3'(va_pkg::LANES * int'(batch) + INDEX);

  // p x (256 - f) + q x f, written as p x 256 + (q - p) x f
  function automatic logic [15:0] blend(input logic [7:0] p, input logic [7:0] q, input logic [7:0] f);
    logic signed [9:0] difference;
    difference = $signed({2'b00, q}) - $signed({2'b00, p});
    return {p, 8'd0} + 16'(difference * $signed({1'b0, f}));
  endfunction

  function automatic logic [7:0] sample(input logic [71:0] line, input logic [2:0] index);
    return line[8 * index +: 8];
  endfunction

  function automatic logic [7:0] sample_next(input logic [71:0] line, input logic [2:0] index);
    return line[8 * index + 8 +: 8];
  endfunction

  // Interpolate along depth
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axial_a0 <= '0;
      axial_a1 <= '0;
      axial_b0 <= '0;
      axial_b1 <= '0;
      lateral_a <= '0;
      lateral_b <= '0;
    end else if (enable) begin
      axial_a0 <= blend(sample(line_a0, position), sample_next(line_a0, position), axial_a);
      axial_a1 <= blend(sample(line_a1, position), sample_next(line_a1, position), axial_a);
      axial_b0 <= blend(sample(line_b0, position), sample_next(line_b0, position), axial_b);
      axial_b1 <= blend(sample(line_b1, position), sample_next(line_b1, position), axial_b);
      lateral_a <= fraction_a;
      lateral_b <= fraction_b;
    end
  end

  // Only the upper byte of the low-byte blend reaches the result
  function automatic logic [7:0] blend_high(input logic [7:0] p, input logic [7:0] q, input logic [7:0] f);
    return 8'(blend(p, q, f) >> 8);
  endfunction

  // Interpolate across lines, high and low bytes apart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_a <= '0;
      low_a <= '0;
      high_b <= '0;
      low_b <= '0;
    end else if (enable) begin
      high_a <= blend(axial_a0[15:8], axial_a1[15:8], lateral_a);
      low_a <= blend_high(axial_a0[7:0], axial_a1[7:0], lateral_a);
      high_b <= blend(axial_b0[15:8], axial_b1[15:8], lateral_b);
      low_b <= blend_high(axial_b0[7:0], axial_b1[7:0], lateral_b);
    end
  end

  // Round, (256 x high + low + 32768) >> 16, which never exceeds 255
  assign round_a = 8'((high_a + {8'd0, low_a} + 16'd128) >> 8);
  assign round_b = 8'((high_b + {8'd0, low_b} + 16'd128) >> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_a <= '0;
      value_b <= '0;
    end else if (enable) begin
      value_a <= round_a;
      value_b <= round_b;
    end
  end

  // Compound the two frames into the four planes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      voxels <= '0;
    end else if (enable) begin
      for (int p = 0; p < 4; p++) begin
        voxels[8 * p +: 8] <= compound(weights_a[8 * p +: 8], value_a, weights_b[8 * p +: 8], value_b);
      end
    end
  end

  function automatic logic [7:0] compound(input logic [7:0] wa, input logic [7:0] va, input logic [7:0] wb, input logic [7:0] vb);
    logic [8:0] scaled;
    scaled = 9'((17'(wa) * 17'(va) + 17'(wb) * 17'(vb) + 17'd128) >> 8);
    return scaled[8] ? 8'hFF : scaled[7:0];
  endfunction

endmodule
