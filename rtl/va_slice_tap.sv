// Slice tap stage
module va_slice_tap (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [1:0]    slice_id,
  input  logic          bist_mode,

  input  logic          pass_first,
  input  logic          pass_end,
  input  logic          line_b_done,
  input  logic [15:0]   drift_a,
  input  logic [15:0]   tilt_a,
  input  logic [15:0]   drift_b,
  input  logic [15:0]   tilt_b,
  input  logic          correction_ready,

  input  logic          write_busy,
  output logic          read_enable,
  output logic [8:0]    read_address [4],
  input  logic [63:0]   read_data [4],

  input  logic          record_pop,
  output logic          record_valid,
  output logic [71:0]   record_a0,
  output logic [71:0]   record_a1,
  output logic [71:0]   record_b0,
  output logic [71:0]   record_b1,
  output logic [7:0]    record_fraction_a,
  output logic [7:0]    record_fraction_b,
  output logic          record_first,
  output logic          record_last,

  output logic          step_zero_lines_ready
);

  // Record: four 9-byte lines, both lateral fractions, first and last flags
  localparam int RECORD_BITS = 4 * 72 + 16 + 2;

  // Step state
  logic [3:0]  step_count;
  logic        step_odd;
  logic [3:0]  step_slot;
  logic [5:0]  lines_ahead;
  logic        pass_ended;
  logic        walking;
  logic [4:0]  group;
  logic [20:0] offset_sum_a;
  logic [20:0] offset_sum_b;
  logic        lines_ready;
  logic        step_start;
  logic        step_done;

  // Offset stage
  logic        offset_valid;
  logic [15:0] offset_a;
  logic [15:0] offset_b;
  logic [4:0]  offset_group;
  logic        offset_first;
  logic        offset_last;
  logic        offset_odd;
  logic [3:0]  offset_slot;
  logic [3:0]  offset_count;
  logic [5:0]  offset_ahead;
  logic        offset_load;

  // Address stage
  logic        address_valid;
  logic [8:0]  address_first [4];
  logic [8:0]  address_second [4];
  logic [3:0]  address_zero;
  logic        address_swap_a;
  logic        address_swap_b;
  logic [7:0]  address_fraction_a;
  logic [7:0]  address_fraction_b;
  logic        address_first_group;
  logic        address_last_group;
  logic        address_word_end;
  logic        address_new_line;
  logic [7:0]  address_line_a;
  logic [7:0]  address_line_b;
  logic        address_load;
  logic        address_take;

  // Read issue and return
  logic        second_read;
  logic        read_phase;
  logic        record_room;
  logic [1:0]  records_in_flight;
  logic [1:0]  record_count;
  logic        flight_valid [2];
  logic        flight_second [2];
  logic [3:0]  flight_zero [2];
  logic        flight_swap_a [2];
  logic        flight_swap_b [2];
  logic [7:0]  flight_fraction_a [2];
  logic [7:0]  flight_fraction_b [2];
  logic        flight_first [2];
  logic        flight_last [2];
  logic        flight_word_end [2];
  logic [63:0] held_word [4];
  logic [71:0] line_word [4];
  logic [RECORD_BITS-1:0] record_new;
  logic [RECORD_BITS-1:0] record_head;
  logic [RECORD_BITS-1:0] record_next;
  logic        record_push;

  // Start a step once line c + 14 of frame B is in, or the pass has ended
  assign lines_ready = (lines_ahead >= 6'd15) || (pass_ended && lines_ahead != 6'd0);
  assign step_start = !walking && lines_ready && correction_ready && !bist_mode;
  assign offset_load = walking && (!offset_valid || address_load);
  assign step_done = offset_load && group == 5'd31;
  assign step_zero_lines_ready = !walking && step_count == 4'd0 && lines_ahead >= 6'd15 && !bist_mode;

  // Walk the step state across passes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_count <= '0;
      step_odd <= 1'b0;
      step_slot <= '0;
      lines_ahead <= '0;
      pass_ended <= 1'b0;
    end else if (pass_first) begin
      step_count <= '0;
      step_odd <= 1'b0;
      step_slot <= '0;
      lines_ahead <= '0;
      pass_ended <= 1'b0;
    end else begin
      if (pass_end) begin
        pass_ended <= 1'b1;
      end
      lines_ahead <= lines_ahead + {5'd0, line_b_done} - {5'd0, step_done};
      if (step_done) begin
        if (step_count != 4'd15) begin
          step_count <= step_count + 4'd1;
        end
        step_odd <= ~step_odd;
        if (step_odd) begin
          step_slot <= (step_slot == 4'd14) ? 4'd0 : step_slot + 4'd1;
        end
      end
    end
  end

  // Walk the depth groups of a step and accumulate the tilt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
      group <= '0;
      offset_sum_a <= '0;
      offset_sum_b <= '0;
    end else if (step_start) begin
      walking <= 1'b1;
      group <= '0;
      offset_sum_a <= slice_tilt(tilt_a, slice_id);
      offset_sum_b <= slice_tilt(tilt_b, slice_id);
    end else if (offset_load) begin
      group <= group + 5'd1;
      offset_sum_a <= offset_sum_a + {{2{tilt_a[15]}}, tilt_a, 3'b000};
      offset_sum_b <= offset_sum_b + {{2{tilt_b[15]}}, tilt_b, 3'b000};
      if (group == 5'd31) begin
        walking <= 1'b0;
      end
    end
  end

  // Tilt term at the slice's first depth group, 256 x tilt x slice
  function automatic logic [20:0] slice_tilt(input logic [15:0] tilt, input logic [1:0] slice);
    logic [20:0] wide;
    wide = {{5{tilt[15]}}, tilt};
    return ((slice[0] ? wide : 21'd0) + (slice[1] ? {wide[19:0], 1'b0} : 21'd0)) << 8;
  endfunction

  // Compute the lateral offset of the group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
      offset_a <= '0;
      offset_b <= '0;
      offset_group <= '0;
      offset_first <= 1'b0;
      offset_last <= 1'b0;
      offset_odd <= 1'b0;
      offset_slot <= '0;
      offset_count <= '0;
      offset_ahead <= '0;
    end else begin
      if (offset_load) begin
        offset_valid <= 1'b1;
        offset_a <= drift_a + {{3{offset_sum_a[20]}}, offset_sum_a[20:8]};
        offset_b <= drift_b + {{3{offset_sum_b[20]}}, offset_sum_b[20:8]};
        offset_group <= group;
        offset_first <= step_count == 4'd0 && group == 5'd0;
        offset_last <= group == 5'd31;
        offset_odd <= step_odd;
        offset_slot <= step_slot;
        offset_count <= step_count;
        offset_ahead <= lines_ahead;
      end else if (address_load) begin
        offset_valid <= 1'b0;
      end
    end
  end

  // Map the offset to line slots, word addresses and zero lines
  logic signed [7:0] line_a;
  logic signed [7:0] line_b;
  logic        swap_a;
  logic        swap_b;
  logic [3:0]  slot_even_a;
  logic [3:0]  slot_odd_a;
  logic [3:0]  slot_even_b;
  logic [3:0]  slot_odd_b;
  logic [1:0]  zero_a;
  logic [1:0]  zero_b;
  logic [8:0]  first_next [4];
  logic [8:0]  second_next [4];
  logic        new_line_next;

  assign line_a = offset_a[15:8];
  assign line_b = offset_b[15:8];

  always_comb begin
    logic signed [6:0] relative_a;
    logic signed [6:0] relative_b;
    relative_a = line_a[6:0] + {6'd0, offset_odd};
    relative_b = line_b[6:0] + {6'd0, offset_odd};
    swap_a = relative_a[0];
    swap_b = relative_b[0];
    slot_odd_a = slot_wrap(offset_slot, relative_a[6:1], 1'b0);
    slot_even_a = slot_wrap(offset_slot, relative_a[6:1], relative_a[0]);
    slot_odd_b = slot_wrap(offset_slot, relative_b[6:1], 1'b0);
    slot_even_b = slot_wrap(offset_slot, relative_b[6:1], relative_b[0]);
    zero_a = line_zero(line_a, offset_count, offset_ahead);
    zero_b = line_zero(line_b, offset_count, offset_ahead);
    first_next[0] = slot_word(slot_even_a, offset_group, 1'b0);
    first_next[1] = slot_word(slot_odd_a, offset_group, 1'b0);
    first_next[2] = slot_word(slot_even_b, offset_group, 1'b0);
    first_next[3] = slot_word(slot_odd_b, offset_group, 1'b0);
    second_next[0] = slot_word(slot_even_a, offset_group, 1'b1);
    second_next[1] = slot_word(slot_odd_a, offset_group, 1'b1);
    second_next[2] = slot_word(slot_even_b, offset_group, 1'b1);
    second_next[3] = slot_word(slot_odd_b, offset_group, 1'b1);
    new_line_next = offset_group == 5'd0 || line_a != address_line_a || line_b != address_line_b;
  end

  // Slot of step slot plus a half-line step of -7 to 7, modulo 15
  function automatic logic [3:0] slot_wrap(input logic [3:0] base, input logic signed [5:0] half, input logic carry);
    logic signed [5:0] sum;
    sum = $signed({2'b00, base}) + half + $signed({5'd0, carry});
    if (sum < 0) begin
      sum = sum + 6'sd15;
    end else if (sum >= 6'sd15) begin
      sum = sum - 6'sd15;
    end
    return sum[3:0];
  endfunction

  // Word address within the window memory
  function automatic logic [8:0] slot_word(input logic [3:0] slot, input logic [4:0] word, input logic next);
    return {slot, 5'd0} + {5'd0, slot} + {4'd0, word} + {8'd0, next};
  endfunction

  // Lines l and l + 1 read as zero outside the pass
  function automatic logic [1:0] line_zero(input logic signed [7:0] line, input logic [3:0] count, input logic [5:0] ahead);
    logic signed [7:0] first;
    logic signed [7:0] low;
    logic signed [7:0] high;
    first = line + $signed({4'd0, count});
    low = line;
    high = $signed({2'd0, ahead});
    return {(first < -8'sd1) || (low + 8'sd1 >= high), (first < 8'sd0) || (low >= high)};
  endfunction

  // Register the group's addresses
  assign address_load = offset_valid && (!address_valid || address_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      for (int q = 0; q < 4; q++) begin
        address_first[q] <= '0;
        address_second[q] <= '0;
      end
      address_zero <= '0;
      address_swap_a <= 1'b0;
      address_swap_b <= 1'b0;
      address_fraction_a <= '0;
      address_fraction_b <= '0;
      address_first_group <= 1'b0;
      address_last_group <= 1'b0;
      address_word_end <= 1'b0;
      address_new_line <= 1'b0;
      address_line_a <= '0;
      address_line_b <= '0;
    end else begin
      if (address_load) begin
        address_valid <= 1'b1;
        for (int q = 0; q < 4; q++) begin
          address_first[q] <= first_next[q];
          address_second[q] <= second_next[q];
        end
        address_zero <= {swap_b ? {zero_b[0], zero_b[1]} : zero_b, swap_a ? {zero_a[0], zero_a[1]} : zero_a};
        address_swap_a <= swap_a;
        address_swap_b <= swap_b;
        address_fraction_a <= offset_a[7:0];
        address_fraction_b <= offset_b[7:0];
        address_first_group <= offset_first;
        address_last_group <= offset_last;
        address_word_end <= offset_group == 5'd31 && slice_id == 2'd3;
        address_new_line <= new_line_next;
        address_line_a <= line_a;
        address_line_b <= line_b;
      end else if (address_take) begin
        address_valid <= 1'b0;
      end
    end
  end

  // Issue one read per memory, two when the group starts a new line
  assign second_read = !address_new_line || read_phase;
  assign records_in_flight = {1'b0, flight_valid[0] & flight_second[0]} + {1'b0, flight_valid[1] & flight_second[1]};
  assign record_room = ({1'b0, record_count} + {1'b0, records_in_flight} - {2'b0, record_pop}) < 3'd2;
  assign read_enable = address_valid && !write_busy && !bist_mode && (!second_read || record_room);
  assign address_take = read_enable && second_read;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      read_address[q] = second_read ? address_second[q] : address_first[q];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_phase <= 1'b0;
    end else if (read_enable) begin
      read_phase <= !second_read;
    end
  end

  // Follow the reads to the data, two cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int f = 0; f < 2; f++) begin
        flight_valid[f] <= 1'b0;
        flight_second[f] <= 1'b0;
        flight_zero[f] <= '0;
        flight_swap_a[f] <= 1'b0;
        flight_swap_b[f] <= 1'b0;
        flight_fraction_a[f] <= '0;
        flight_fraction_b[f] <= '0;
        flight_first[f] <= 1'b0;
        flight_last[f] <= 1'b0;
        flight_word_end[f] <= 1'b0;
      end
    end else begin
      flight_valid[0] <= read_enable;
      flight_second[0] <= second_read;
      flight_zero[0] <= address_zero;
      flight_swap_a[0] <= address_swap_a;
      flight_swap_b[0] <= address_swap_b;
      flight_fraction_a[0] <= address_fraction_a;
      flight_fraction_b[0] <= address_fraction_b;
      flight_first[0] <= address_first_group;
      flight_last[0] <= address_last_group;
      flight_word_end[0] <= address_word_end;
      flight_valid[1] <= flight_valid[0];
      flight_second[1] <= flight_second[0];
      flight_zero[1] <= flight_zero[0];
      flight_swap_a[1] <= flight_swap_a[0];
      flight_swap_b[1] <= flight_swap_b[0];
      flight_fraction_a[1] <= flight_fraction_a[0];
      flight_fraction_b[1] <= flight_fraction_b[0];
      flight_first[1] <= flight_first[0];
      flight_last[1] <= flight_last[0];
      flight_word_end[1] <= flight_word_end[0];
    end
  end

  // Keep the last word read from every memory
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < 4; q++) begin
        held_word[q] <= '0;
      end
    end else if (flight_valid[1]) begin
      for (int q = 0; q < 4; q++) begin
        held_word[q] <= read_data[q];
      end
    end
  end

  // Build the record: word g and the first sample of word g + 1, lines put in order l, l + 1
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      line_word[q] = {flight_word_end[1] ? 8'd0 : read_data[q][7:0], held_word[q]};
      if (flight_zero[1][q]) begin
        line_word[q] = '0;
      end
    end
    record_new = {flight_first[1], flight_last[1], flight_fraction_b[1], flight_fraction_a[1],
                  flight_swap_b[1] ? line_word[2] : line_word[3],
                  flight_swap_b[1] ? line_word[3] : line_word[2],
                  flight_swap_a[1] ? line_word[0] : line_word[1],
                  flight_swap_a[1] ? line_word[1] : line_word[0]};
  end

  // Queue two records for the lanes
  assign record_push = flight_valid[1] && flight_second[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_count <= '0;
      record_head <= '0;
      record_next <= '0;
    end else begin
      record_count <= record_count + {1'b0, record_push} - {1'b0, record_pop};
      if (record_pop) begin
        record_head <= (record_count == 2'd2) ? record_next : record_new;
      end else if (record_push && record_count == 2'd0) begin
        record_head <= record_new;
      end
      if (record_push && (record_count == 2'd2 || (record_count == 2'd1 && !record_pop))) begin
        record_next <= record_new;
      end
    end
  end

  assign record_valid = record_count != 2'd0;
  assign {record_first, record_last, record_fraction_b, record_fraction_a, record_b1, record_b0, record_a1, record_a0} = record_head;

endmodule
