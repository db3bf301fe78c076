// Output merger
module va_output_merger (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_mode,

  input  logic        ret_valid,
  input  logic [63:0] ret_data,
  input  logic        ret_last,
  input  logic        ret_first,
  input  logic        ret_bist,
  output logic        ret_ready,

  input  logic        reply_valid,
  input  logic [63:0] reply_data,
  output logic        reply_ready,

  output logic        result_valid,
  output logic [63:0] result_data,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic [1:0]  m_axis_tuser
);

  // skid buffer on the return chain
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;
  logic        head_first;
  logic        head_bist;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        skid_first;
  logic        skid_bist;
  logic        accept;
  logic        pop;
  logic        skid_next;

  assign accept = ret_valid && ret_ready;
  assign skid_next = head_valid && !pop && (skid_valid || accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_ready <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ret_ready <= !skid_next;
      skid_valid <= skid_next;
      if (!head_valid || pop) begin
        head_valid <= skid_valid || accept;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid || pop) begin
      if (skid_valid) begin
        head_data <= skid_data;
        head_last <= skid_last;
        head_first <= skid_first;
        head_bist <= skid_bist;
      end else if (accept) begin
        head_data <= ret_data;
        head_last <= ret_last;
        head_first <= ret_first;
        head_bist <= ret_bist;
      end
    end
    if (!skid_valid && accept) begin
      skid_data <= ret_data;
      skid_last <= ret_last;
      skid_first <= ret_first;
      skid_bist <= ret_bist;
    end
  end

  // choose the next output beat, replies only between steps
  logic        push_ready;
  logic        in_step;
  logic        send_reply;
  logic        send_voxel;
  logic        push;
  logic [63:0] push_data;
  logic        push_last;
  logic [1:0]  push_user;

  assign send_reply = push_ready && !in_step && reply_valid && !bist_mode;
  assign send_voxel = push_ready && !send_reply && head_valid && !head_bist && !bist_mode;
  assign reply_ready = push_ready && !in_step && !bist_mode;
  assign result_valid = head_valid && head_bist;
  assign result_data = head_data;
  assign pop = send_voxel || (head_valid && (head_bist || bist_mode));
  assign push = send_reply || send_voxel;
  assign push_data = send_reply ? reply_data : head_data;
  assign push_last = send_reply || head_last;
  assign push_user = send_reply ? 2'b01 : {head_first, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_step <= 1'b0;
    end else if (bist_mode) begin
      in_step <= 1'b0;
    end else if (send_voxel) begin
      in_step <= !head_last;
    end
  end

  // Output register with a skid behind it, so that m_axis_tready only enables
  // these registers and never reaches the choice above. A BIST start drops the
  // skid beat, and only a beat already on the port waits to be taken.
  logic        out_skid_valid;
  logic [63:0] out_skid_data;
  logic        out_skid_last;
  logic [1:0]  out_skid_user;
  logic        out_load;
  logic        out_skid_next;

  assign out_load = !m_axis_tvalid || m_axis_tready;
  assign out_skid_next = !out_load && !bist_mode && (out_skid_valid || push);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_ready <= 1'b0;
      out_skid_valid <= 1'b0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 2'b00;
    end else begin
      push_ready <= !out_skid_next;
      out_skid_valid <= out_skid_next;
      if (out_load) begin
        m_axis_tvalid <= (out_skid_valid && !bist_mode) || push;
        m_axis_tlast <= out_skid_valid ? out_skid_last : push && push_last;
        m_axis_tuser <= out_skid_valid ? out_skid_user : push_user & {2{push}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      m_axis_tdata <= out_skid_valid ? out_skid_data : push_data;
    end
    if (!out_skid_valid && push) begin
      out_skid_data <= push_data;
      out_skid_last <= push_last;
      out_skid_user <= push_user;
    end
  end

endmodule
