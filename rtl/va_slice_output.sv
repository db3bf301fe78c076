// Slice output stage
module va_slice_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  slice_id,

  input  logic        in_valid,
  input  logic [2:0]  in_batch,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [31:0] in_voxels [va_pkg::LANES],
  output logic        advance,

  input  logic        bist_start,
  input  logic        bist_done,
  input  logic [47:0] bist_result,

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
  input  logic        ret_out_ready
);

  localparam int LANES = va_pkg::LANES;
  localparam int BATCHES = (8 + LANES - 1) / LANES;
  // Voxel FIFO depth in depth groups of four beats
  localparam int GROUPS = 2;
  localparam int GROUP_BITS = (GROUPS > 2) ? 2 : 1;

  typedef enum logic [2:0] {
    SEND_OWN,
    SEND_EAST,
    BIST_WAIT,
    BIST_OWN,
    BIST_EAST,
    BIST_IDLE
  } send_state_t;

  send_state_t state;
  logic        bist_state;

  logic [63:0] beat_data [GROUPS][4];
  logic        group_first [GROUPS];
  logic        group_last [GROUPS];
  logic [GROUP_BITS-1:0] write_group;
  logic [GROUP_BITS-1:0] read_group;
  logic [1:0]  read_beat;
  logic [1:0]  groups_used;
  logic [1:0]  groups_ready;
  logic        write_beat;
  logic        group_open;
  logic        group_close;
  logic        own_valid;
  logic        own_take;
  logic        group_release;
  logic        step_final;

  logic [66:0] skid [2];
  logic [1:0]  skid_count;
  logic        skid_push;
  logic        skid_pop;
  logic [66:0] skid_in;
  logic [1:0]  skid_count_next;

  assign bist_state = state == BIST_WAIT || state == BIST_OWN || state == BIST_EAST || state == BIST_IDLE;

  // Stop the lanes only when a new group finds no free slot
  assign advance = !(in_valid && in_batch == 3'd0 && groups_used == 2'(GROUPS));
  assign write_beat = advance && in_valid && !bist_state;
  assign group_open = write_beat && in_batch == 3'd0;
  assign group_close = write_beat && in_batch == 3'(BATCHES - 1);

  // Write every lane's voxels into the beats of the open group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int p = 0; p < 4; p++) begin
          beat_data[g][p] <= '0;
        end
        group_first[g] <= 1'b0;
        group_last[g] <= 1'b0;
      end
    end else if (write_beat) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (write_group == GROUP_BITS'(g)) begin
          for (int j = 0; j < 8; j++) begin
            if (in_batch == 3'(j / LANES)) begin
              for (int p = 0; p < 4; p++) begin
                beat_data[g][p][8 * j +: 8] <= in_voxels[j % LANES][8 * p +: 8];
              end
            end
          end
          if (group_close) begin
            group_first[g] <= in_first;
            group_last[g] <= in_last;
          end
        end
      end
    end
  end

  // Count open and complete groups
  assign own_valid = groups_ready != 2'd0;
  assign own_take = state == SEND_OWN && own_valid && ret_out_ready;
  assign group_release = own_take && read_beat == 2'd3;
  assign step_final = group_last[read_group] && read_beat == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_group <= '0;
      read_group <= '0;
      read_beat <= '0;
      groups_used <= '0;
      groups_ready <= '0;
    end else if (bist_start) begin
      write_group <= '0;
      read_group <= '0;
      read_beat <= '0;
      groups_used <= '0;
      groups_ready <= '0;
    end else begin
      groups_used <= groups_used + {1'b0, group_open} - {1'b0, group_release};
      groups_ready <= groups_ready + {1'b0, group_close} - {1'b0, group_release};
      if (group_close) begin
        write_group <= (write_group == GROUP_BITS'(GROUPS - 1)) ? '0 : write_group + 1'b1;
      end
      if (own_take) begin
        read_beat <= read_beat + 2'd1;
      end
      if (group_release) begin
        read_group <= (read_group == GROUP_BITS'(GROUPS - 1)) ? '0 : read_group + 1'b1;
      end
    end
  end

  // Skid buffer at the east edge, ready from a register
  assign skid_in = {ret_in_bist, ret_in_first, ret_in_last, ret_in_data};
  assign skid_push = ret_in_valid && ret_in_ready && !bist_start && (!bist_state || ret_in_bist);
  assign skid_pop = (state == SEND_EAST || state == BIST_EAST) && skid_count != 2'd0 && ret_out_ready;
  assign skid_count_next = bist_start ? 2'd0 : skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid[0] <= '0;
      skid[1] <= '0;
      skid_count <= '0;
      ret_in_ready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      ret_in_ready <= skid_count_next != 2'd2;
      if (skid_pop) begin
        skid[0] <= (skid_count == 2'd2) ? skid[1] : skid_in;
      end else if (skid_push && skid_count == 2'd0) begin
        skid[0] <= skid_in;
      end
      if (skid_push && (skid_count == 2'd2 || (skid_count == 2'd1 && !skid_pop))) begin
        skid[1] <= skid_in;
      end
    end
  end

  // Send the own beats of a step, then the east neighbour's up to its last
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEND_OWN;
    end else if (bist_start) begin
      state <= BIST_WAIT;
    end else begin
      case (state)
        SEND_OWN: begin
          if (own_take && step_final && slice_id != 2'd3) begin
            state <= SEND_EAST;
          end
        end
        SEND_EAST: begin
          if (skid_pop && skid[0][64]) begin
            state <= SEND_OWN;
          end
        end
        BIST_WAIT: begin
          if (bist_done) begin
            state <= BIST_OWN;
          end
        end
        BIST_OWN: begin
          if (ret_out_ready) begin
            state <= (slice_id == 2'd3) ? BIST_IDLE : BIST_EAST;
          end
        end
        BIST_EAST: begin
          if (skid_pop && skid[0][64]) begin
            state <= BIST_IDLE;
          end
        end
        default: begin
          state <= state;
        end
      endcase
    end
  end

  // Drive the west edge
  always_comb begin
    ret_out_valid = 1'b0;
    ret_out_data = beat_data[read_group][read_beat];
    ret_out_last = 1'b0;
    ret_out_first = 1'b0;
    ret_out_bist = 1'b0;
    case (state)
      SEND_OWN: begin
        ret_out_valid = own_valid;
        ret_out_last = slice_id == 2'd3 && step_final;
        ret_out_first = slice_id == 2'd0 && group_first[read_group] && read_beat == 2'd0;
      end
      SEND_EAST, BIST_EAST: begin
        ret_out_valid = skid_count != 2'd0;
        {ret_out_bist, ret_out_first, ret_out_last, ret_out_data} = skid[0];
      end
      BIST_OWN: begin
        ret_out_valid = 1'b1;
        ret_out_data = {16'd0, bist_result};
        ret_out_last = slice_id == 2'd3;
        ret_out_bist = 1'b1;
      end
      default: begin
        ret_out_valid = 1'b0;
      end
    endcase
  end

endmodule
