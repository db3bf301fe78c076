// Drift and tilt line fit
module va_line_fit
  import va_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clear,
  input  logic        shift_valid,
  input  logic        shift_final,
  input  logic [2:0]  shift_block,
  input  logic [6:0]  shift_value,
  input  logic [6:0]  start_beat,
  input  logic [1:0]  stride,

  input  logic        base_request,
  input  logic [31:0] correction_in,

  output logic        result_valid,
  output logic        result_base,
  output logic [31:0] result_correction,
  output logic        result_saturated
);

  localparam int SHIFT_WEIGHT = 3121;
  localparam logic signed [16:0] TILT_HIGH = 17'(TILT_LIMIT);
  localparam logic signed [16:0] TILT_LOW = -17'(TILT_LIMIT);
  localparam logic signed [25:0] LIMIT_NUMERATOR = 26'(SHIFT_LIMIT * 256 + 255);

  // stage 1: accumulate the shifts and the weighted shifts
  typedef logic signed [15:0] weight_table_t [8];

  function automatic weight_table_t build_weights();
    weight_table_t table_out;
    for (int block = 0; block < 8; block++) begin
      table_out[block] = 16'((2 * block - 7) * SHIFT_WEIGHT);
    end
    return table_out;
  endfunction

  localparam weight_table_t BLOCK_WEIGHTS = build_weights();

  logic signed [22:0] weight_term;
  logic signed [22:0] weighted_sum;
  logic signed [9:0]  shift_sum;
  logic signed [15:0] drift_a;
  logic signed [15:0] tilt_a;
  logic               fit_valid;
  logic               fit_base;

  assign weight_term = 23'(BLOCK_WEIGHTS[shift_block]) * 23'(signed'(shift_value));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weighted_sum <= 23'sd0;
      shift_sum <= 10'sd0;
      fit_valid <= 1'b0;
      fit_base <= 1'b0;
      drift_a <= 16'sd0;
      tilt_a <= 16'sd0;
    end else begin
      if (clear || base_request) begin
        weighted_sum <= 23'sd0;
        shift_sum <= 10'sd0;
      end else if (shift_valid) begin
        weighted_sum <= weighted_sum + weight_term;
        shift_sum <= shift_sum + 10'(signed'(shift_value));
      end
      fit_valid <= base_request || (shift_valid && shift_final);
      fit_base <= base_request;
      if (base_request || (shift_valid && shift_final)) begin
        drift_a <= correction_in[15:0];
        tilt_a <= correction_in[31:16];
      end
    end
  end

  // stage 2: relative tilt, its depth lever in two halves, and the sums with frame A
  // The lever 16 b0 + 56 * stride + 15 is twice the depth of the blocks' centre.
  logic signed [13:0] tilt_relative;
  logic [11:0]        lever;
  logic signed [20:0] lever_low;
  logic signed [20:0] lever_high;
  logic signed [16:0] tilt_raw;
  logic signed [16:0] drift_sum;
  logic               lever_valid;
  logic               lever_base;

  always_comb begin
    case (stride)
      2'd1: tilt_relative = 14'(weighted_sum >>> 11);
      2'd2: tilt_relative = 14'(weighted_sum >>> 12);
      2'd3: tilt_relative = 14'(weighted_sum >>> 13);
      default: tilt_relative = 14'(weighted_sum >>> 10);
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lever <= 12'd127;
    end else begin
      lever <= {1'b0, start_beat, 4'b0000} + (12'd112 << stride) + 12'd15;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lever_valid <= 1'b0;
      lever_base <= 1'b0;
      lever_low <= 21'sd0;
      lever_high <= 21'sd0;
      tilt_raw <= 17'sd0;
      drift_sum <= 17'sd0;
    end else begin
      lever_valid <= fit_valid;
      lever_base <= fit_base;
      if (fit_valid) begin
        lever_low <= tilt_relative * signed'({1'b0, lever[5:0]});
        lever_high <= tilt_relative * signed'({1'b0, lever[11:6]});
        tilt_raw <= 17'(tilt_a) + 17'(tilt_relative);
        drift_sum <= 17'(drift_a) + (17'(shift_sum) <<< 1);
      end
    end
  end

  // stage 3: drift sum and tilt limit
  // D_A + 32 S1 - ((T * lever) >>> 9) is formed as one sum of three terms
  // shifted right by 9. The 511 turns the floor of the product into the
  // ceiling that its subtraction needs.
  logic signed [16:0] drift_raw;
  logic signed [25:0] drift_scaled_sum;
  logic signed [16:0] tilt_abs_raw;
  logic signed [15:0] tilt_limited;
  logic [9:0]         tilt_abs;
  logic               tilt_changed;
  logic               limit_valid;
  logic               limit_base;

  assign drift_scaled_sum = {drift_sum, 9'h1FF} - (26'(lever_high) <<< 6) - 26'(lever_low);
  assign tilt_abs_raw = (tilt_raw < 0) ? -tilt_raw : tilt_raw;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_valid <= 1'b0;
      limit_base <= 1'b0;
      drift_raw <= 17'sd0;
      tilt_limited <= 16'sd0;
      tilt_abs <= 10'd0;
      tilt_changed <= 1'b0;
    end else begin
      limit_valid <= lever_valid;
      limit_base <= lever_base;
      if (lever_valid) begin
        drift_raw <= 17'(drift_scaled_sum >>> 9);
        if (tilt_raw > TILT_HIGH) begin
          tilt_limited <= 16'(TILT_HIGH);
        end else if (tilt_raw < TILT_LOW) begin
          tilt_limited <= 16'(TILT_LOW);
        end else begin
          tilt_limited <= 16'(tilt_raw);
        end
        tilt_abs <= (tilt_abs_raw > TILT_HIGH) ? 10'(TILT_LIMIT) : tilt_abs_raw[9:0];
        tilt_changed <= (tilt_abs_raw > TILT_HIGH);
      end
    end
  end

  // stage 4: drift limit
  // The limit 3328 - ((|T| * 1023) >> 8) is compared as 256 * D against
  // 852223 - 1023 * |T|, which avoids a subtraction before the compare.
  logic signed [25:0] limit_numerator;
  logic signed [25:0] drift_scaled;
  logic signed [16:0] drift_limit;
  logic               drift_high;
  logic               drift_low;

  assign limit_numerator = LIMIT_NUMERATOR - signed'(26'(tilt_abs)) * 26'sd1023;
  assign drift_scaled = 26'(drift_raw) <<< 8;
  assign drift_limit = 17'(limit_numerator >>> 8);
  assign drift_high = drift_scaled > limit_numerator;
  assign drift_low = drift_scaled + limit_numerator < 26'sd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_base <= 1'b0;
      result_correction <= 32'd0;
      result_saturated <= 1'b0;
    end else begin
      result_valid <= limit_valid;
      result_base <= limit_base;
      if (limit_valid) begin
        result_correction[31:16] <= tilt_limited;
        if (drift_high) begin
          result_correction[15:0] <= 16'(drift_limit);
        end else if (drift_low) begin
          result_correction[15:0] <= 16'(-drift_limit);
        end else begin
          result_correction[15:0] <= 16'(drift_raw);
        end
        result_saturated <= tilt_changed || drift_high || drift_low;
      end
    end
  end

endmodule
