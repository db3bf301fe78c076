// Stream distributor
module va_distributor
  import va_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic [1:0]  s_axis_tuser,

  input  logic        bist_mode,

  output logic        command_valid,
  output logic [63:0] command_data,
  input  logic        command_ready,

  input  logic [3:0]  window_lines,
  input  logic [6:0]  window_start,
  input  logic [1:0]  window_stride,
  output logic [6:0]  pass_start_beat,
  output logic [1:0]  pass_stride,
  output logic        pass_start,

  output logic        fwd_valid,
  output logic [63:0] fwd_data,
  output logic        fwd_last,
  output logic        fwd_frame,
  output logic        fwd_first,
  output logic        fwd_end,

  input  logic [3:0]  credit,
  output logic        framing_error,

  output logic        patch_write_valid,
  output logic        patch_write_search,
  output logic [7:0]  patch_write_addr,
  output logic [31:0] patch_write_data,
  output logic        patch_close,
  output logic        patch_closed,
  output logic [3:0]  patch_lines,
  input  logic        patch_release
);

  localparam logic [6:0] LAST_BEAT = 7'(BEATS_PER_LINE - 1);

  // entry and skid registers
  logic        ready_q;
  logic        main_valid;
  logic [63:0] main_data;
  logic        main_last;
  logic [1:0]  main_user;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic [1:0]  skid_user;
  logic        accept;
  logic        consume;
  logic        skid_next;

  // pass and line position
  logic        pass_open;
  logic        frame;
  logic [6:0]  beat;
  logic [3:0]  line;
  logic [4:0]  lead;
  logic [3:0]  pass_lines;
  logic [6:0]  band_start;
  logic [6:0]  start_limit;
  logic [6:0]  start_beat;
  logic [6:0]  band_offset;
  logic [3:0]  band_index;
  logic        band_inside;
  logic        band_beat;
  logic        band_last;

  // credits
  logic [4:0]  credit_count [SLICES];
  logic        step_done;

  // patch write engine
  logic        patch_open;
  logic        write_high_pending;
  logic [31:0] write_high_data;
  logic        close_pending;

  // beat decisions
  logic        is_command;
  logic        is_end_command;
  logic        new_pass;
  logic        drained;
  logic        send_end;
  logic        start_pass;
  logic        send_line;
  logic        line_done;
  logic        capture;
  logic [7:0]  capture_addr;
  logic        capture_close;
  logic        end_close;

  // port handshake, never gated by the pins so that s_axis_* reach flops directly
  assign accept = s_axis_tvalid && s_axis_tready;
  assign s_axis_tready = ready_q && rst_n;

  assign skid_next = main_valid && !consume && (skid_valid || accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_q <= !bist_mode && !skid_next;
      skid_valid <= skid_next;
      if (!main_valid || consume) begin
        main_valid <= skid_valid || accept;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!main_valid || consume) begin
      if (skid_valid) begin
        main_data <= skid_data;
        main_last <= skid_last;
        main_user <= skid_user;
      end else if (accept) begin
        main_data <= s_axis_tdata;
        main_last <= s_axis_tlast;
        main_user <= s_axis_tuser;
      end
    end
    if (!skid_valid && accept) begin
      skid_data <= s_axis_tdata;
      skid_last <= s_axis_tlast;
      skid_user <= s_axis_tuser;
    end
  end

  // classify the waiting beat
  assign is_command = main_user[0];
  assign is_end_command = is_command && (main_data[63:56] == 8'h01) && (main_data[55:48] == REG_CONTROL) && main_data[1];
  assign new_pass = !pass_open || (main_user[1] && (beat == 7'd0));
  assign drained = (lead == 5'd0) && !patch_open && !close_pending && !patch_closed;

  // band position of the waiting beat: block k holds beats b0 + k * stride and the next
  assign band_offset = beat - band_start;

  always_comb begin
    case (pass_stride)
      2'd1: begin
        band_index = {band_offset[4:2], band_offset[0]};
        band_inside = (band_offset[6:5] == 2'd0) && !band_offset[1];
      end
      2'd2: begin
        band_index = {band_offset[5:3], band_offset[0]};
        band_inside = !band_offset[6] && (band_offset[2:1] == 2'd0);
      end
      2'd3: begin
        band_index = {band_offset[6:4], band_offset[0]};
        band_inside = (band_offset[3:1] == 3'd0);
      end
      default: begin
        band_index = band_offset[3:0];
        band_inside = (band_offset[6:4] == 3'd0);
      end
    endcase
  end

  assign band_beat = patch_open && (line < pass_lines) && (beat >= band_start) && band_inside;
  assign band_last = band_beat && frame && (band_index == 4'd15);

  // decide what the waiting beat does this cycle
  assign command_valid = main_valid && is_command && !bist_mode;
  assign command_data = main_data;
  assign send_end = main_valid && !bist_mode && pass_open && (is_command ? (is_end_command && command_ready) : new_pass);
  assign start_pass = main_valid && !bist_mode && !is_command && !pass_open && drained;
  assign send_line = main_valid && !bist_mode && !is_command && pass_open && !new_pass && (lead < 5'(WINDOW_AHEAD)) && !(band_beat && write_high_pending);
  assign consume = (command_valid && command_ready) || start_pass || send_line;
  assign line_done = send_line && (beat == LAST_BEAT);

  // capture into the patch memories
  assign capture = (send_line && band_beat) || (start_pass && (window_lines != 4'd0) && (window_start == 7'd0));
  assign capture_addr = start_pass ? 8'd0 : {line[2:0], band_index, 1'b0};
  assign capture_close = send_line && band_last && (patch_lines + 4'd1 == pass_lines);
  assign end_close = send_end && patch_open;

  // start beat held so that the last block ends by beat 127
  always_comb begin
    case (window_stride)
      2'd1: start_limit = 7'd98;
      2'd2: start_limit = 7'd70;
      2'd3: start_limit = 7'd14;
      default: start_limit = 7'd112;
    endcase
  end

  assign start_beat = (window_start > start_limit) ? start_limit : window_start;

  // pass state and position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_open <= 1'b0;
      frame <= 1'b0;
      beat <= 7'd0;
      line <= 4'd0;
      pass_lines <= 4'd0;
      band_start <= 7'd0;
      pass_start_beat <= 7'd0;
      pass_stride <= 2'd0;
      pass_start <= 1'b0;
    end else begin
      pass_start <= start_pass;
      if (send_end) begin
        pass_open <= 1'b0;
      end
      if (start_pass) begin
        pass_open <= 1'b1;
        frame <= 1'b0;
        beat <= 7'd1;
        line <= 4'd0;
        pass_lines <= (window_lines > 4'd8) ? 4'd8 : window_lines;
        band_start <= start_beat;
        pass_start_beat <= start_beat;
        pass_stride <= window_stride;
      end else if (send_line) begin
        beat <= beat + 7'd1;
        if (beat == LAST_BEAT) begin
          frame <= !frame;
          if (frame && (line != 4'hF)) begin
            line <= line + 4'd1;
          end
        end
      end
    end
  end

  // Line framing: tlast must be high on beat 127 of a line and on no other
  // line beat, a configuration packet must end on tlast before the next line
  // beat, and no configuration beat may arrive inside a line. Beats are still
  // counted whatever tlast says, and a command inside a line still executes,
  // so a framing error changes nothing in the data path.
  logic packet_open;
  logic line_error;
  logic command_error;

  assign line_error = (start_pass || send_line) && ((main_last != line_done) || packet_open);
  assign command_error = command_valid && command_ready && (beat != 7'd0);
  assign framing_error = line_error || command_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
    end else if (command_valid && command_ready) begin
      packet_open <= !main_last;
    end else if (start_pass || send_line) begin
      packet_open <= 1'b0;
    end
  end

  // count lines ahead of the slowest slice
  assign step_done = (credit_count[0] != 5'd0) && (credit_count[1] != 5'd0) && (credit_count[2] != 5'd0) && (credit_count[3] != 5'd0);

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_credit
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit_count[slice] <= 5'd0;
      end else begin
        credit_count[slice] <= credit_count[slice] + 5'(credit[slice]) - 5'(step_done);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead <= 5'd0;
    end else begin
      lead <= lead + 5'(line_done && frame) - 5'(step_done);
    end
  end

  // forward chain into the first slice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_valid <= 1'b0;
      fwd_last <= 1'b0;
      fwd_frame <= 1'b0;
      fwd_first <= 1'b0;
      fwd_end <= 1'b0;
    end else begin
      fwd_valid <= send_line || start_pass || send_end;
      fwd_last <= line_done;
      fwd_frame <= frame && !start_pass;
      fwd_first <= start_pass;
      fwd_end <= send_end;
    end
  end

  always_ff @(posedge clk) begin
    if (send_line || start_pass) begin
      fwd_data <= main_data;
    end
  end

  // patch capture, one 32-bit half per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      patch_open <= 1'b0;
      patch_lines <= 4'd0;
      close_pending <= 1'b0;
      patch_close <= 1'b0;
      patch_closed <= 1'b0;
      write_high_pending <= 1'b0;
      patch_write_valid <= 1'b0;
      patch_write_search <= 1'b0;
      patch_write_addr <= 8'd0;
    end else begin
      patch_close <= (start_pass && (window_lines == 4'd0)) || capture_close || end_close;
      if (start_pass) begin
        patch_open <= (window_lines != 4'd0);
        patch_lines <= 4'd0;
        close_pending <= (window_lines == 4'd0);
      end else if (capture_close || end_close) begin
        patch_open <= 1'b0;
        close_pending <= 1'b1;
      end else if (patch_closed && patch_release) begin
        close_pending <= 1'b0;
      end
      if (send_line && band_last) begin
        patch_lines <= patch_lines + 4'd1;
      end
      if (patch_release) begin
        patch_closed <= 1'b0;
      end else if (close_pending && !patch_open && !write_high_pending && !patch_write_valid) begin
        patch_closed <= 1'b1;
      end
      write_high_pending <= capture;
      patch_write_valid <= capture || write_high_pending;
      if (capture) begin
        patch_write_search <= frame && !start_pass;
        patch_write_addr <= capture_addr;
      end else if (write_high_pending) begin
        patch_write_addr[0] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      patch_write_data <= main_data[31:0];
      write_high_data <= main_data[63:32];
    end else if (write_high_pending) begin
      patch_write_data <= write_high_data;
    end
  end

endmodule
