// BIST sequencer
module va_bist_controller (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tap_rst_n,

  input  logic        start_request,
  input  logic        inject_request,
  input  logic [4:0]  inject_macro_request,
  input  logic [8:0]  inject_address_request,
  input  logic [5:0]  inject_bit_request,

  output logic        chain_request,
  output logic [20:0] chain_data,
  input  logic        chain_taken,

  output logic        patch_start,
  output logic        inject,
  output logic [4:0]  inject_macro,
  output logic [8:0]  inject_address,
  output logic [5:0]  inject_bit,
  input  logic        patch_done,
  input  logic        patch_fail,
  input  logic        patch_fail_macro,
  input  logic [7:0]  patch_fail_address,
  input  logic [4:0]  patch_fail_bit,
  input  logic [15:0] patch_fail_count,

  input  logic        result_valid,
  input  logic        result_fail,
  input  logic [1:0]  result_index,
  input  logic [8:0]  result_address,
  input  logic [5:0]  result_bit,
  input  logic [15:0] result_count,

  output logic        bist_mode,
  output logic        done,
  output logic        fail,
  output logic [4:0]  fail_macro,
  output logic [8:0]  fail_address,
  output logic [5:0]  fail_bit
);

  // start level from the TAP
  logic start_level;
  logic start_previous;
  logic start_rise;

  // The start synchronizer is reset with the TAP, not with the core, so that
  // a start bit left high in MBIST_CTRL is not taken as a new rising level
  // after a core reset. Its input is low whenever the TAP is in reset.
  va_sync u_start_sync (
    .clk(clk),
    .rst_n(tap_rst_n),
    .d(start_request),
    .q(start_level)
  );

  assign start_rise = start_level && !start_previous;
  assign patch_start = start_rise;
  assign chain_data = {inject_bit, inject_address, inject_macro, inject};

  // The injection fields come from tck without a synchronizer. They are
  // written together with the start bit, so they have settled for at least
  // the two synchronizer cycles when the start edge samples them here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_previous <= 1'b1;
      bist_mode <= 1'b0;
      chain_request <= 1'b0;
      inject <= 1'b0;
      inject_macro <= 5'd0;
      inject_address <= 9'd0;
      inject_bit <= 6'd0;
    end else begin
      start_previous <= start_level;
      if (start_rise) begin
        bist_mode <= 1'b1;
        chain_request <= 1'b1;
        inject <= inject_request;
        inject_macro <= inject_macro_request;
        inject_address <= inject_address_request;
        inject_bit <= inject_bit_request;
      end else if (chain_taken) begin
        chain_request <= 1'b0;
      end
    end
  end

  // first failure: lowest operation count, then lowest macro
  logic [2:0]  slice_count;
  logic        patch_merged;
  logic        candidate_valid;
  logic        candidate_fail;
  logic [4:0]  candidate_macro;
  logic [8:0]  candidate_address;
  logic [5:0]  candidate_bit;
  logic [15:0] candidate_count;
  logic [15:0] fail_count;
  logic        earlier;

  always_comb begin
    if (result_valid) begin
      candidate_valid = (slice_count < 3'd4);
      candidate_fail = result_fail;
      candidate_macro = {1'b0, slice_count[1:0], result_index};
      candidate_address = result_address;
      candidate_bit = result_bit;
      candidate_count = result_count;
    end else begin
      candidate_valid = patch_done && !patch_merged;
      candidate_fail = patch_fail;
      candidate_macro = {4'b1000, patch_fail_macro};
      candidate_address = {1'b0, patch_fail_address};
      candidate_bit = {1'b0, patch_fail_bit};
      candidate_count = patch_fail_count;
    end
  end

  assign earlier = !fail || (candidate_count < fail_count) || ((candidate_count == fail_count) && (candidate_macro < fail_macro));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_count <= 3'd0;
      patch_merged <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      fail_macro <= 5'd0;
      fail_address <= 9'd0;
      fail_bit <= 6'd0;
      fail_count <= 16'd0;
    end else if (start_rise) begin
      slice_count <= 3'd0;
      patch_merged <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      fail_macro <= 5'd0;
      fail_address <= 9'd0;
      fail_bit <= 6'd0;
      fail_count <= 16'd0;
    end else begin
      if (result_valid && (slice_count < 3'd4)) begin
        slice_count <= slice_count + 3'd1;
      end
      if (!result_valid && patch_done) begin
        patch_merged <= 1'b1;
      end
      if (candidate_valid && candidate_fail && earlier) begin
        fail <= 1'b1;
        fail_macro <= candidate_macro;
        fail_address <= candidate_address;
        fail_bit <= candidate_bit;
        fail_count <= candidate_count;
      end
      done <= (slice_count == 3'd4) && patch_merged;
    end
  end

endmodule
