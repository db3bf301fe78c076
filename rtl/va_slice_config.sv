// Slice configuration registers
module va_slice_config (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_in_valid,
  input  logic [7:0]  cfg_in_addr,
  input  logic [31:0] cfg_in_data,
  output logic        cfg_out_valid,
  output logic [7:0]  cfg_out_addr,
  output logic [31:0] cfg_out_data,

  input  logic        pass_first,

  output logic [7:0]  axial_a,
  output logic [7:0]  axial_b,
  output logic [31:0] weights_a,
  output logic [31:0] weights_b,
  output logic [15:0] drift_a,
  output logic [15:0] tilt_a,
  output logic [15:0] drift_b,
  output logic [15:0] tilt_b,
  output logic        correction_ready,
  output logic        correction_loaded,

  output logic        bist_start,
  output logic        bist_mode,
  output logic [20:0] bist_setup
);

  logic [15:0] geometry_pending;
  logic [31:0] weights_a_pending;
  logic [31:0] weights_b_pending;
  logic [31:0] correction_a [2];
  logic [31:0] correction_b [2];
  logic [1:0]  correction_b_valid;
  logic        pass_tag;
  logic        load_b;

  // Register the chain once at the west edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_out_valid <= 1'b0;
      cfg_out_addr <= '0;
      cfg_out_data <= '0;
    end else begin
      cfg_out_valid <= cfg_in_valid;
      cfg_out_addr <= cfg_in_addr;
      cfg_out_data <= cfg_in_data;
    end
  end

  assign load_b = cfg_out_valid && cfg_out_addr[7:1] == va_pkg::CHAIN_CORR_B[7:1];
  assign bist_start = cfg_out_valid && cfg_out_addr == va_pkg::CHAIN_BIST_START;

  // Keep pending copies and switch them in at a pass start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      geometry_pending <= '0;
      weights_a_pending <= va_pkg::WEIGHTS_A_RESET;
      weights_b_pending <= va_pkg::WEIGHTS_B_RESET;
      axial_a <= '0;
      axial_b <= '0;
      weights_a <= va_pkg::WEIGHTS_A_RESET;
      weights_b <= va_pkg::WEIGHTS_B_RESET;
    end else begin
      if (cfg_out_valid && cfg_out_addr == va_pkg::REG_GEOMETRY) begin
        geometry_pending <= cfg_out_data[15:0];
      end
      if (cfg_out_valid && cfg_out_addr == va_pkg::REG_WEIGHTS_A) begin
        weights_a_pending <= cfg_out_data;
      end
      if (cfg_out_valid && cfg_out_addr == va_pkg::REG_WEIGHTS_B) begin
        weights_b_pending <= cfg_out_data;
      end
      if (pass_first) begin
        axial_a <= geometry_pending[7:0];
        axial_b <= geometry_pending[15:8];
        weights_a <= weights_a_pending;
        weights_b <= weights_b_pending;
      end
    end
  end

  // Hold the corrections of both pass tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_a[0] <= '0;
      correction_a[1] <= '0;
      correction_b[0] <= '0;
      correction_b[1] <= '0;
      correction_b_valid <= '0;
      pass_tag <= 1'b1;
      correction_loaded <= 1'b0;
    end else begin
      correction_loaded <= load_b;
      if (cfg_out_valid && cfg_out_addr[7:1] == va_pkg::CHAIN_CORR_A[7:1]) begin
        correction_a[cfg_out_addr[0]] <= cfg_out_data;
      end
      if (load_b) begin
        correction_b[cfg_out_addr[0]] <= cfg_out_data;
        correction_b_valid[cfg_out_addr[0]] <= 1'b1;
      end
      // The first pass after reset takes tag 0, so the tag starts at 1.
      if (pass_first) begin
        pass_tag <= ~pass_tag;
        correction_b_valid[pass_tag] <= 1'b0;
      end
    end
  end

  assign drift_a = correction_a[pass_tag][15:0];
  assign tilt_a = correction_a[pass_tag][31:16];
  assign drift_b = correction_b[pass_tag][15:0];
  assign tilt_b = correction_b[pass_tag][31:16];
  assign correction_ready = correction_b_valid[pass_tag];

  // Latch the BIST request until core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mode <= 1'b0;
      bist_setup <= '0;
    end else if (bist_start) begin
      bist_mode <= 1'b1;
      bist_setup <= cfg_out_data[20:0];
    end
  end

endmodule
