// Block matcher
module va_matcher (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        patch_write_valid,
  input  logic        patch_write_search,
  input  logic [7:0]  patch_write_addr,
  input  logic [31:0] patch_write_data,
  input  logic        patch_closed,
  input  logic [3:0]  patch_lines,
  input  logic        correction_a_ready,
  output logic        patch_release,

  output logic        shift_clear,
  output logic        shift_valid,
  output logic        shift_final,
  output logic [2:0]  shift_block,
  output logic [6:0]  shift_value,
  output logic [23:0] match_shifts,

  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata_reference,
  input  logic [31:0] bist_wdata_search,
  output logic [31:0] reference_rdata,
  output logic [31:0] search_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    DONE
  } state_t;

  state_t      state;
  logic        start;
  logic        match_clk;
  logic        refine_last;

  // run only while a patch waits or a match is in progress
  assign start = patch_closed && correction_a_ready;
  assign patch_release = (state == DONE);

  va_clock_gate u_clock_gate (
    .clk(clk),
    .enable(start || (state != IDLE)),
    .test_enable(scan_en),
    .gated_clk(match_clk)
  );

  // read sequence: block, shift in trial order, line, word
  logic [2:0]  block;
  logic [2:0]  trial;
  logic [1:0]  line;
  logic [1:0]  word;
  logic [1:0]  last_line;
  logic        issue_done;
  logic [2:0]  trial_shift;
  logic [2:0]  reference_line;
  logic [2:0]  search_line;

  always_comb begin
    case (trial)
      3'd1: trial_shift = 3'b111;
      3'd2: trial_shift = 3'b001;
      3'd3: trial_shift = 3'b110;
      3'd4: trial_shift = 3'b010;
      default: trial_shift = 3'b000;
    endcase
  end

  assign reference_line = {1'b0, line} + 3'd2;
  assign search_line = reference_line + trial_shift;
  assign issue_done = (word == 2'd3) && (line == last_line) && (trial == 3'd4) && (block == 3'd7);

  // pipeline tags: first word of a SAD, last word of a SAD, block, trial
  logic        read_req;
  logic [7:0]  read_reference_addr;
  logic [7:0]  read_search_addr;
  logic [7:0]  tag_issue;
  logic [7:0]  tag_wait;
  logic [7:0]  tag_data;
  logic        valid_wait;
  logic        valid_data;

  always_ff @(posedge match_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      block <= 3'd0;
      trial <= 3'd0;
      line <= 2'd0;
      word <= 2'd0;
      last_line <= 2'd0;
      read_req <= 1'b0;
      read_reference_addr <= 8'd0;
      read_search_addr <= 8'd0;
      tag_issue <= 8'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            block <= 3'd0;
            trial <= 3'd0;
            line <= 2'd0;
            word <= 2'd0;
            last_line <= 2'(patch_lines - 4'd5);
            state <= (patch_lines < 4'd5) ? DONE : RUN;
          end
        end
        RUN: begin
          word <= word + 2'd1;
          if (word == 2'd3) begin
            line <= (line == last_line) ? 2'd0 : line + 2'd1;
            if (line == last_line) begin
              trial <= (trial == 3'd4) ? 3'd0 : trial + 3'd1;
              if (trial == 3'd4) begin
                block <= block + 3'd1;
              end
            end
          end
          if (issue_done) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (refine_last) begin
            state <= DONE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      read_req <= (state == RUN);
      read_reference_addr <= {reference_line, block, word};
      read_search_addr <= {search_line, block, word};
      tag_issue <= {(line == 2'd0) && (word == 2'd0), (line == last_line) && (word == 2'd3), block, trial};
    end
  end

  // patch memories, written by the distributor and read here
  logic        reference_req;
  logic        reference_write;
  logic [7:0]  reference_addr;
  logic        search_req;
  logic        search_write;
  logic [7:0]  search_addr;

  assign reference_write = patch_write_valid && !patch_write_search;
  assign reference_req = reference_write || read_req;
  assign reference_addr = reference_write ? patch_write_addr : read_reference_addr;
  assign search_write = patch_write_valid && patch_write_search;
  assign search_req = search_write || read_req;
  assign search_addr = search_write ? patch_write_addr : read_search_addr;

  va_sram_256x32 u_reference (
    .clk(clk),
    .scan_en(scan_en),
    .req(reference_req),
    .write(reference_write),
    .addr(reference_addr),
    .wdata(patch_write_data),
    .bist_en(bist_en),
    .bist_req(bist_req),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata_reference),
    .rdata(reference_rdata)
  );

  va_sram_256x32 u_search (
    .clk(clk),
    .scan_en(scan_en),
    .req(search_req),
    .write(search_write),
    .addr(search_addr),
    .wdata(patch_write_data),
    .bist_en(bist_en),
    .bist_req(bist_req),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata_search),
    .rdata(search_rdata)
  );

  // absolute differences and SAD per block and shift
  logic [31:0] reference_word;
  logic [31:0] search_word;
  logic [7:0]  tag_capture;
  logic        valid_capture;
  logic [7:0]  difference [4];
  logic [7:0]  tag_difference;
  logic        valid_difference;
  logic [9:0]  word_sum;
  logic [7:0]  tag_sum;
  logic        valid_sum;
  logic [13:0] sad;
  logic [5:0]  tag_sad;
  logic        sad_done;
  logic [13:0] best_sad;
  logic [2:0]  best_trial;
  logic        better;

  always_ff @(posedge match_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_wait <= 1'b0;
      valid_data <= 1'b0;
      valid_capture <= 1'b0;
      valid_difference <= 1'b0;
      valid_sum <= 1'b0;
      sad_done <= 1'b0;
      tag_wait <= 8'd0;
      tag_data <= 8'd0;
      tag_capture <= 8'd0;
      tag_difference <= 8'd0;
      tag_sum <= 8'd0;
      tag_sad <= 6'd0;
    end else begin
      valid_wait <= read_req;
      valid_data <= valid_wait;
      valid_capture <= valid_data;
      valid_difference <= valid_capture;
      valid_sum <= valid_difference;
      sad_done <= valid_sum && tag_sum[6];
      tag_wait <= tag_issue;
      tag_data <= tag_wait;
      tag_capture <= tag_data;
      tag_difference <= tag_capture;
      tag_sum <= tag_difference;
      tag_sad <= tag_sum[5:0];
    end
  end

  always_ff @(posedge match_clk) begin
    if (valid_data) begin
      reference_word <= reference_rdata;
      search_word <= search_rdata;
    end
  end

  for (genvar sample = 0; sample < 4; sample++) begin : g_difference
    logic [7:0] a;
    logic [7:0] b;

    assign a = reference_word[8 * sample +: 8];
    assign b = search_word[8 * sample +: 8];

    always_ff @(posedge match_clk) begin
      if (valid_capture) begin
        difference[sample] <= (a > b) ? a - b : b - a;
      end
    end
  end

  always_ff @(posedge match_clk) begin
    if (valid_difference) begin
      word_sum <= 10'(difference[0]) + 10'(difference[1]) + 10'(difference[2]) + 10'(difference[3]);
    end
    if (valid_sum) begin
      sad <= tag_sum[7] ? 14'(word_sum) : sad + 14'(word_sum);
    end
  end

  // best shift per block, earlier trials win ties
  logic [2:0]  decided_trial;
  logic [2:0]  decided_shift;
  logic        block_decided;
  logic [13:0] trial_sad [4];

  assign better = (tag_sad[2:0] == 3'd0) || (sad < best_sad);
  assign decided_trial = better ? tag_sad[2:0] : best_trial;
  assign block_decided = sad_done && (tag_sad[2:0] == 3'd4);

  always_comb begin
    case (decided_trial)
      3'd1: decided_shift = 3'b111;
      3'd2: decided_shift = 3'b001;
      3'd3: decided_shift = 3'b110;
      3'd4: decided_shift = 3'b010;
      default: decided_shift = 3'b000;
    endcase
  end

  always_ff @(posedge match_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_sad <= 14'd0;
      best_trial <= 3'd0;
      match_shifts <= 24'd0;
    end else begin
      if ((state == IDLE) && start) begin
        match_shifts <= 24'd0;
      end else if (sad_done) begin
        if (better) begin
          best_sad <= sad;
          best_trial <= tag_sad[2:0];
        end
        if (block_decided) begin
          for (int index = 0; index < 8; index++) begin
            if (tag_sad[5:3] == index[2:0]) begin
              match_shifts[3 * index +: 3] <= decided_shift;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge match_clk) begin
    if (sad_done && (tag_sad[2:0] != 3'd4)) begin
      trial_sad[tag_sad[1:0]] <= sad;
    end
  end

  // SADs on both sides of the best shift, in trial order 0, -1, 1, -2, 2
  logic [13:0] before_sad;
  logic [13:0] after_sad;

  always_comb begin
    case (decided_trial)
      3'd1: begin
        before_sad = trial_sad[3];
        after_sad = trial_sad[0];
      end
      3'd2: begin
        before_sad = trial_sad[0];
        after_sad = sad;
      end
      default: begin
        before_sad = trial_sad[1];
        after_sad = trial_sad[2];
      end
    endcase
  end

  // sub-line step: fit a V through the three SADs, in 1/16 line
  // Blocks are decided at least 20 cycles apart, so one serial divider serves
  // all eight. The quotient (16 |before - after| + slope) div (2 slope) is at
  // most 8, because the slope is never below |before - after|.
  logic [7:0]  refine_phase;
  logic [2:0]  refine_block;
  logic [2:0]  refine_shift;
  logic        refine_edge;
  logic [13:0] refine_before;
  logic [13:0] refine_best;
  logic [13:0] refine_after;
  logic [13:0] before_gap;
  logic [13:0] after_gap;
  logic        gap_toward_after;
  logic [18:0] before_numerator;
  logic [18:0] after_numerator;
  logic        toward_after;
  logic        sads_equal;
  logic [18:0] remainder;
  logic [17:0] divisor;
  logic [3:0]  quotient;
  logic [18:0] remainder_next;
  logic        quotient_bit;
  logic [4:0]  fraction;

  // numerator 16 |before - after| + slope for either side, the slope being the larger gap
  assign gap_toward_after = before_gap > after_gap;
  assign before_numerator = {1'b0, before_gap, 4'b0000} + 19'(before_gap) - {1'b0, after_gap, 4'b0000};
  assign after_numerator = {1'b0, after_gap, 4'b0000} + 19'(after_gap) - {1'b0, before_gap, 4'b0000};

  assign quotient_bit = remainder >= {1'b0, divisor};
  assign remainder_next = quotient_bit ? remainder - {1'b0, divisor} : remainder;
  assign fraction = (refine_edge || sads_equal) ? 5'd0 : (toward_after ? {1'b0, quotient} : -{1'b0, quotient});
  assign refine_last = refine_phase[7] && (refine_block == 3'd7);

  always_ff @(posedge match_clk or negedge rst_n) begin
    if (!rst_n) begin
      refine_phase <= 8'd0;
    end else begin
      refine_phase <= {refine_phase[6:0], block_decided};
    end
  end

  refine_free : assert property (@(posedge clk) disable iff (!rst_n) block_decided |-> (refine_phase[6:0] == 7'd0));

  always_ff @(posedge match_clk) begin
    if (block_decided) begin
      refine_block <= tag_sad[5:3];
      refine_shift <= decided_shift;
      refine_edge <= decided_trial > 3'd2;
      refine_before <= before_sad;
      refine_best <= better ? sad : best_sad;
      refine_after <= after_sad;
    end
    if (refine_phase[0]) begin
      before_gap <= refine_before - refine_best;
      after_gap <= refine_after - refine_best;
    end
    if (refine_phase[1]) begin
      toward_after <= gap_toward_after;
      sads_equal <= (before_gap == 14'd0) && (after_gap == 14'd0);
      remainder <= gap_toward_after ? before_numerator : after_numerator;
      divisor <= gap_toward_after ? {before_gap, 4'b0000} : {after_gap, 4'b0000};
    end
    if (refine_phase[2] || refine_phase[3] || refine_phase[4] || refine_phase[5]) begin
      remainder <= remainder_next;
      divisor <= divisor >> 1;
      quotient <= {quotient[2:0], quotient_bit};
    end
  end

  // refined shift out to the line fit, 16 s + f
  always_ff @(posedge match_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_clear <= 1'b0;
      shift_valid <= 1'b0;
      shift_final <= 1'b0;
      shift_block <= 3'd0;
      shift_value <= 7'd0;
    end else begin
      shift_clear <= (state == IDLE) && start;
      shift_valid <= ((state == IDLE) && start && (patch_lines < 4'd5)) || refine_phase[6];
      shift_final <= ((state == IDLE) && start && (patch_lines < 4'd5)) || (refine_phase[6] && (refine_block == 3'd7));
      if ((state == IDLE) && start) begin
        shift_block <= 3'd7;
        shift_value <= 7'd0;
      end else if (refine_phase[6]) begin
        shift_block <= refine_block;
        shift_value <= {refine_shift, 4'b0000} + {{2{fraction[4]}}, fraction};
      end
    end
  end

endmodule
