// Slice input stage
module va_slice_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  slice_id,
  input  logic        bist_mode,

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

  output logic [3:0]  write_enable,
  output logic [8:0]  write_address,
  output logic        line_b_done,
  output logic        pass_first,
  output logic        pass_end
);

  logic       line_beat;
  logic [6:0] beat_count;
  logic       line_odd;
  logic [3:0] line_slot;
  logic [8:0] slot_base;
  logic       own_next;
  logic [5:0] local_next;
  logic [8:0] address_next;
  logic [3:0] memory_next;

  assign line_beat = fwd_in_valid & ~fwd_in_end;

  // Register the chain once at the west edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_out_valid <= 1'b0;
      fwd_out_data <= '0;
      fwd_out_last <= 1'b0;
      fwd_out_frame <= 1'b0;
      fwd_out_first <= 1'b0;
      fwd_out_end <= 1'b0;
    end else begin
      fwd_out_valid <= fwd_in_valid;
      fwd_out_data <= fwd_in_data;
      fwd_out_last <= fwd_in_last;
      fwd_out_frame <= fwd_in_frame;
      fwd_out_first <= fwd_in_first;
      fwd_out_end <= fwd_in_end;
    end
  end

  assign pass_first = fwd_out_valid & fwd_out_first;
  assign pass_end = fwd_out_valid & fwd_out_end;

  // Decide ahead of the beat whether it is one of the 33 kept words
  always_comb begin
    own_next = 1'b0;
    local_next = 6'd32;
    if (beat_count[6:5] == slice_id) begin
      own_next = 1'b1;
      local_next = {1'b0, beat_count[4:0]};
    end else if (slice_id != 2'd3 && beat_count[6:5] == slice_id + 2'd1 && beat_count[4:0] == 5'd0) begin
      own_next = 1'b1;
    end
  end

  assign address_next = slot_base + {3'b0, local_next};
  assign memory_next = 4'b0001 << {fwd_in_frame, line_odd};

  // Write the kept words from the entry register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
      write_address <= '0;
    end else begin
      write_enable <= (line_beat & own_next & ~bist_mode) ? memory_next : 4'b0000;
      if (line_beat) begin
        write_address <= address_next;
      end
    end
  end

  // Track the beat, line parity and line slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
      line_odd <= 1'b0;
      line_slot <= '0;
      slot_base <= '0;
      line_b_done <= 1'b0;
    end else begin
      line_b_done <= line_beat & fwd_in_last & fwd_in_frame;
      if (fwd_in_valid && fwd_in_end) begin
        beat_count <= '0;
        line_odd <= 1'b0;
        line_slot <= '0;
        slot_base <= '0;
      end else if (line_beat) begin
        beat_count <= fwd_in_last ? 7'd0 : beat_count + 7'd1;
        if (fwd_in_last && fwd_in_frame) begin
          line_odd <= ~line_odd;
          if (line_odd) begin
            if (line_slot == 4'd14) begin
              line_slot <= '0;
              slot_base <= '0;
            end else begin
              line_slot <= line_slot + 4'd1;
              slot_base <= slot_base + 9'd33;
            end
          end
        end
      end
    end
  end

endmodule
