// Volume assembler slice
module va_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [1:0]  slice_id,
  output logic        credit,
  output logic        correction_loaded,

  input  logic        fwd_in_valid,
  input  logic [63:0] fwd_in_data,
  input  logic        fwd_in_last,
  input  logic        fwd_in_frame,
  input  logic        fwd_in_first,
  input  logic        fwd_in_end,
  output logic        fwd_out_valid,
  output logic [63:0] fwd_out_data,
  output logic        fwd_out_last,
  output logic        fwd_out_frame,
  output logic        fwd_out_first,
  output logic        fwd_out_end,

  input  logic        cfg_in_valid,
  input  logic [7:0]  cfg_in_addr,
  input  logic [31:0] cfg_in_data,
  output logic        cfg_out_valid,
  output logic [7:0]  cfg_out_addr,
  output logic [31:0] cfg_out_data,

  input  logic        ret_in_valid,
  input  logic [63:0] ret_in_data,
  input  logic        ret_in_last,
  input  logic        ret_in_first,
  input  logic        ret_in_bist,
  output logic        ret_in_ready,
  output logic        ret_out_valid,
  output logic [63:0] ret_out_data,
  output logic        ret_out_last,
  output logic        ret_out_first,
  output logic        ret_out_bist,
  input  logic        ret_out_ready,

  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int LANES = va_pkg::LANES;

  // Input stage
  logic [3:0]  write_enable;
  logic [8:0]  write_address;
  logic        line_b_done;
  logic        pass_first;
  logic        pass_end;

  // Configuration
  logic [7:0]  axial_a;
  logic [7:0]  axial_b;
  logic [31:0] weights_a;
  logic [31:0] weights_b;
  logic [15:0] drift_a;
  logic [15:0] tilt_a;
  logic [15:0] drift_b;
  logic [15:0] tilt_b;
  logic        correction_ready;
  logic        bist_start;
  logic        bist_mode;
  logic [20:0] bist_setup;

  // Tap stage
  logic        read_enable;
  logic [8:0]  read_address [4];
  logic [63:0] read_data [4];
  logic        record_pop;
  logic        record_valid;
  logic [71:0] record_a0;
  logic [71:0] record_a1;
  logic [71:0] record_b0;
  logic [71:0] record_b1;
  logic [7:0]  record_fraction_a;
  logic [7:0]  record_fraction_b;
  logic        record_first;
  logic        record_last;
  logic        step_zero_lines_ready;

  // Lanes and output
  logic        advance;
  logic        lanes_valid;
  logic [2:0]  lanes_batch;
  logic        lanes_first;
  logic        lanes_last;
  logic [31:0] lanes_voxels [LANES];

  // BIST
  logic        bist_enable;
  logic        bist_request;
  logic        bist_write;
  logic [8:0]  bist_address;
  logic [63:0] bist_data [4];
  logic        bist_done;
  logic [47:0] bist_result;

  // The four chains of the slice are stitched in layout
  logic unused_scan;

  assign unused_scan = ^{scan_mode, scan_in};
  assign scan_out = '0;

  va_slice_input u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .slice_id      (slice_id),
    .bist_mode     (bist_mode),
    .fwd_in_valid  (fwd_in_valid),
    .fwd_in_data   (fwd_in_data),
    .fwd_in_last   (fwd_in_last),
    .fwd_in_frame  (fwd_in_frame),
    .fwd_in_first  (fwd_in_first),
    .fwd_in_end    (fwd_in_end),
    .fwd_out_valid (fwd_out_valid),
    .fwd_out_data  (fwd_out_data),
    .fwd_out_last  (fwd_out_last),
    .fwd_out_frame (fwd_out_frame),
    .fwd_out_first (fwd_out_first),
    .fwd_out_end   (fwd_out_end),
    .write_enable  (write_enable),
    .write_address (write_address),
    .line_b_done   (line_b_done),
    .pass_first    (pass_first),
    .pass_end      (pass_end)
  );

  va_slice_config u_config (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_in_valid      (cfg_in_valid),
    .cfg_in_addr       (cfg_in_addr),
    .cfg_in_data       (cfg_in_data),
    .cfg_out_valid     (cfg_out_valid),
    .cfg_out_addr      (cfg_out_addr),
    .cfg_out_data      (cfg_out_data),
    .pass_first        (pass_first),
    .axial_a           (axial_a),
    .axial_b           (axial_b),
    .weights_a         (weights_a),
    .weights_b         (weights_b),
    .drift_a           (drift_a),
    .tilt_a            (tilt_a),
    .drift_b           (drift_b),
    .tilt_b            (tilt_b),
    .correction_ready  (correction_ready),
    .correction_loaded (correction_loaded),
    .bist_start        (bist_start),
    .bist_mode         (bist_mode),
    .bist_setup        (bist_setup)
  );

  va_slice_window u_window (
    .clk           (clk),
    .scan_en       (scan_en),
    .bist_mode     (bist_mode),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (fwd_out_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .bist_enable   (bist_enable),
    .bist_request  (bist_request),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data)
  );

  va_slice_tap u_tap (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .slice_id              (slice_id),
    .bist_mode             (bist_mode),
    .pass_first            (pass_first),
    .pass_end              (pass_end),
    .line_b_done           (line_b_done),
    .drift_a               (drift_a),
    .tilt_a                (tilt_a),
    .drift_b               (drift_b),
    .tilt_b                (tilt_b),
    .correction_ready      (correction_ready),
    .write_busy            (|write_enable),
    .read_enable           (read_enable),
    .read_address          (read_address),
    .read_data             (read_data),
    .record_pop            (record_pop),
    .record_valid          (record_valid),
    .record_a0             (record_a0),
    .record_a1             (record_a1),
    .record_b0             (record_b0),
    .record_b1             (record_b1),
    .record_fraction_a     (record_fraction_a),
    .record_fraction_b     (record_fraction_b),
    .record_first          (record_first),
    .record_last           (record_last),
    .step_zero_lines_ready (step_zero_lines_ready)
  );

  va_slice_lanes u_lanes (
    .clk               (clk),
    .rst_n             (rst_n),
    .advance           (advance),
    .record_valid      (record_valid),
    .record_a0         (record_a0),
    .record_a1         (record_a1),
    .record_b0         (record_b0),
    .record_b1         (record_b1),
    .record_fraction_a (record_fraction_a),
    .record_fraction_b (record_fraction_b),
    .record_first      (record_first),
    .record_last       (record_last),
    .record_pop        (record_pop),
    .axial_a           (axial_a),
    .axial_b           (axial_b),
    .weights_a         (weights_a),
    .weights_b         (weights_b),
    .out_valid         (lanes_valid),
    .out_batch         (lanes_batch),
    .out_first         (lanes_first),
    .out_last          (lanes_last),
    .out_voxels        (lanes_voxels),
    .credit            (credit)
  );

  va_slice_output u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .slice_id      (slice_id),
    .in_valid      (lanes_valid),
    .in_batch      (lanes_batch),
    .in_first      (lanes_first),
    .in_last       (lanes_last),
    .in_voxels     (lanes_voxels),
    .advance       (advance),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_result   (bist_result),
    .ret_in_valid  (ret_in_valid),
    .ret_in_data   (ret_in_data),
    .ret_in_last   (ret_in_last),
    .ret_in_first  (ret_in_first),
    .ret_in_bist   (ret_in_bist),
    .ret_in_ready  (ret_in_ready),
    .ret_out_valid (ret_out_valid),
    .ret_out_data  (ret_out_data),
    .ret_out_last  (ret_out_last),
    .ret_out_first (ret_out_first),
    .ret_out_bist  (ret_out_bist),
    .ret_out_ready (ret_out_ready)
  );

  va_slice_bist u_bist (
    .clk          (clk),
    .rst_n        (rst_n),
    .slice_id     (slice_id),
    .start        (bist_start),
    .setup        (bist_setup),
    .bist_enable  (bist_enable),
    .bist_request (bist_request),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .read_data    (read_data),
    .done         (bist_done),
    .result       (bist_result)
  );

  // Matcher deadline: in a pass of 15 lines or more, step 0 never waits for its corrections
  a_step_zero_corrected : assert property (
    @(posedge clk) disable iff (!rst_n)
    !step_zero_lines_ready || correction_ready
  );

endmodule
