// Slice interpolation lanes
module va_slice_lanes (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,

  input  logic        record_valid,
  input  logic [71:0] record_a0,
  input  logic [71:0] record_a1,
  input  logic [71:0] record_b0,
  input  logic [71:0] record_b1,
  input  logic [7:0]  record_fraction_a,
  input  logic [7:0]  record_fraction_b,
  input  logic        record_first,
  input  logic        record_last,
  output logic        record_pop,

  input  logic [7:0]  axial_a,
  input  logic [7:0]  axial_b,
  input  logic [31:0] weights_a,
  input  logic [31:0] weights_b,

  output logic        out_valid,
  output logic [2:0]  out_batch,
  output logic        out_first,
  output logic        out_last,
  output logic [31:0] out_voxels [va_pkg::LANES],
  output logic        credit
);

  localparam int LANES = va_pkg::LANES;
  localparam int BATCHES = (8 + LANES - 1) / LANES;
  localparam int STAGES = 4;

  logic [2:0] batch;
  logic       take;
  logic       stage_valid [STAGES];
  logic [2:0] stage_batch [STAGES];
  logic       stage_first [STAGES];
  logic       stage_last [STAGES];

  // Step through the batches of positions of the group at the head
  assign take = advance && record_valid;
  assign record_pop = take && batch == 3'(BATCHES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      batch <= '0;
    end else if (take) begin
      batch <= record_pop ? 3'd0 : batch + 3'd1;
    end
  end

  // Carry the batch and its group flags beside the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        stage_valid[s] <= 1'b0;
        stage_batch[s] <= '0;
        stage_first[s] <= 1'b0;
        stage_last[s] <= 1'b0;
      end
    end else if (advance) begin
      stage_valid[0] <= record_valid;
      stage_batch[0] <= batch;
      stage_first[0] <= record_first;
      stage_last[0] <= record_last;
      for (int s = 1; s < STAGES; s++) begin
        stage_valid[s] <= stage_valid[s - 1];
        stage_batch[s] <= stage_batch[s - 1];
        stage_first[s] <= stage_first[s - 1];
        stage_last[s] <= stage_last[s - 1];
      end
    end
  end

  assign out_valid = stage_valid[STAGES - 1];
  assign out_batch = stage_batch[STAGES - 1];
  assign out_first = stage_first[STAGES - 1];
  assign out_last = stage_last[STAGES - 1];

  // Pulse the credit when the last group of a step leaves the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= advance && out_valid && out_last && out_batch == 3'(BATCHES - 1);
    end
  end

  // Lanes
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    va_slice_lane #(
      .INDEX (i)
    ) u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .enable     (advance),
      .batch      (batch),
      .line_a0    (record_a0),
      .line_a1    (record_a1),
      .line_b0    (record_b0),
      .line_b1    (record_b1),
      .fraction_a (record_fraction_a),
      .fraction_b (record_fraction_b),
      .axial_a    (axial_a),
      .axial_b    (axial_b),
      .weights_a  (weights_a),
      .weights_b  (weights_b),
      .voxels     (out_voxels[i])
    );
  end

endmodule
