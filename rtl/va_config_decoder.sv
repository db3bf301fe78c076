// Configuration decoder
module va_config_decoder
  import va_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        command_valid,
  input  logic [63:0] command_data,
  output logic        command_ready,

  input  logic        pass_start,
  output logic [3:0]  window_lines,
  output logic [6:0]  window_start,
  output logic [1:0]  window_stride,
  output logic        correction_a_ready,

  output logic        base_request,
  output logic [31:0] fit_correction,
  input  logic        fit_valid,
  input  logic        fit_base,
  input  logic [31:0] fit_result,
  input  logic        fit_saturated,
  input  logic [23:0] match_shifts,

  input  logic        patch_close,
  input  logic        framing_error,
  input  logic        bist_mode,
  input  logic        bist_request,
  input  logic [20:0] bist_request_data,
  output logic        bist_request_taken,

  output logic        cfg_valid,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_data,

  output logic        reply_valid,
  output logic [63:0] reply_data,
  input  logic        reply_ready
);

  localparam int REPLY_DEPTH = 8;

  // command fields
  logic [7:0]  opcode;
  logic [7:0]  address;
  logic [15:0] tag;
  logic [31:0] write_data;
  logic        execute;
  logic        write_command;
  logic        read_command;

  assign opcode = command_data[63:56];
  assign address = command_data[55:48];
  assign tag = command_data[47:32];
  assign write_data = command_data[31:0];
  assign execute = command_valid && command_ready;
  assign write_command = execute && (opcode == 8'h01);
  assign read_command = execute && (opcode == 8'h02);

  // registers
  logic [15:0] geometry;
  logic [31:0] weights_a;
  logic [31:0] weights_b;
  logic [3:0]  window_lines_field;
  logic [6:0]  window_start_field;
  logic [1:0]  window_stride_field;
  logic [31:0] correction_base;
  logic        saturated;
  logic        matching;
  logic        framing;
  logic [31:0] correction_a;
  logic [31:0] correction_b;
  logic [23:0] match_result;
  logic [15:0] pass_count;
  logic        restart_pending;
  logic        pass_tag;
  logic [31:0] read_value;

  assign window_lines = window_lines_field;
  assign window_start = window_start_field;
  assign window_stride = window_stride_field;

  always_comb begin
    case (address)
      REG_ID: read_value = ID_VALUE;
      REG_GEOMETRY: read_value = {16'd0, geometry};
      REG_WEIGHTS_A: read_value = weights_a;
      REG_WEIGHTS_B: read_value = weights_b;
      REG_WINDOW: read_value = {14'd0, window_stride_field, 1'b0, window_start_field, 4'd0, window_lines_field};
      REG_CORR_BASE: read_value = correction_base;
      REG_STATUS: read_value = {28'd0, framing, bist_mode, matching, saturated};
      REG_CORR_A: read_value = correction_a;
      REG_CORR_B: read_value = correction_b;
      REG_MATCH: read_value = {8'd0, match_result};
      REG_PASS_COUNT: read_value = {16'd0, pass_count};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      geometry <= 16'd0;
      weights_a <= WEIGHTS_A_RESET;
      weights_b <= WEIGHTS_B_RESET;
      window_lines_field <= REG_WINDOW_RESET[3:0];
      window_start_field <= REG_WINDOW_RESET[14:8];
      window_stride_field <= REG_WINDOW_RESET[17:16];
      correction_base <= 32'd0;
    end else if (write_command) begin
      case (address)
        REG_GEOMETRY: geometry <= write_data[15:0];
        REG_WEIGHTS_A: weights_a <= write_data;
        REG_WEIGHTS_B: weights_b <= write_data;
        REG_WINDOW: begin
          window_lines_field <= write_data[3:0];
          window_start_field <= write_data[14:8];
          window_stride_field <= write_data[17:16];
        end
        REG_CORR_BASE: correction_base <= write_data;
        default: ;
      endcase
    end
  end

  // status and corrections of the current pass
  assign base_request = pass_start && restart_pending;
  assign fit_correction = base_request ? correction_base : correction_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated <= 1'b0;
      matching <= 1'b0;
      framing <= 1'b0;
      correction_a <= 32'd0;
      correction_b <= 32'd0;
      match_result <= 24'd0;
      pass_count <= 16'd0;
      pass_tag <= 1'b0;
      restart_pending <= 1'b1;
      correction_a_ready <= 1'b0;
    end else begin
      if (fit_valid && fit_saturated) begin
        saturated <= 1'b1;
      end else if (write_command && (address == REG_STATUS) && write_data[0]) begin
        saturated <= 1'b0;
      end
      // A write of 1 inside a line sets and clears framing in one cycle, and
      // it must stay set.
      if (framing_error) begin
        framing <= 1'b1;
      end else if (write_command && (address == REG_STATUS) && write_data[3]) begin
        framing <= 1'b0;
      end
      if (patch_close) begin
        matching <= 1'b1;
      end else if (fit_valid && !fit_base) begin
        matching <= 1'b0;
      end
      if (pass_start) begin
        pass_count <= pass_count + 16'd1;
        pass_tag <= pass_count[0];
        restart_pending <= 1'b0;
        correction_a_ready <= !restart_pending;
        if (!restart_pending) begin
          correction_a <= correction_b;
        end
      end else if (write_command && (address == REG_CONTROL) && write_data[0]) begin
        restart_pending <= 1'b1;
      end
      if (fit_valid && fit_base) begin
        correction_a <= fit_result;
        correction_a_ready <= 1'b1;
      end
      if (fit_valid && !fit_base) begin
        correction_b <= fit_result;
        match_result <= match_shifts;
      end
    end
  end

  // configuration chain output, corrections first
  logic send_fit;
  logic send_copy;
  logic send_write;

  assign send_fit = fit_valid;
  assign send_copy = pass_start && !restart_pending;
  assign send_write = write_command && (address >= REG_GEOMETRY) && (address <= REG_WEIGHTS_B);
  assign bist_request_taken = bist_request && !send_fit && !send_copy && !send_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_addr <= 8'd0;
      cfg_data <= 32'd0;
    end else begin
      cfg_valid <= send_fit || send_copy || send_write || bist_request;
      if (send_fit) begin
        cfg_addr <= (fit_base ? CHAIN_CORR_A : CHAIN_CORR_B) + {7'd0, pass_tag};
        cfg_data <= fit_result;
      end else if (send_copy) begin
        cfg_addr <= CHAIN_CORR_A + {7'd0, pass_count[0]};
        cfg_data <= correction_b;
      end else if (send_write) begin
        cfg_addr <= address;
        cfg_data <= (address == REG_GEOMETRY) ? {16'd0, write_data[15:0]} : write_data;
      end else if (bist_request) begin
        cfg_addr <= CHAIN_BIST_START;
        cfg_data <= {11'd0, bist_request_data};
      end
    end
  end

  // reply queue
  logic [55:0] reply_entry [REPLY_DEPTH];
  logic [2:0]  reply_write_pointer;
  logic [2:0]  reply_read_pointer;
  logic [3:0]  reply_count;
  logic        reply_pop;

  assign command_ready = (reply_count < 4'(REPLY_DEPTH)) && !fit_valid && !pass_start;
  assign reply_pop = reply_valid && reply_ready;
  assign reply_valid = (reply_count != 4'd0);
  assign reply_data = {8'h02, reply_entry[reply_read_pointer]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_write_pointer <= 3'd0;
      reply_read_pointer <= 3'd0;
      reply_count <= 4'd0;
    end else begin
      if (read_command) begin
        reply_write_pointer <= reply_write_pointer + 3'd1;
      end
      if (reply_pop) begin
        reply_read_pointer <= reply_read_pointer + 3'd1;
      end
      reply_count <= reply_count + 4'(read_command) - 4'(reply_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (read_command) begin
      reply_entry[reply_write_pointer] <= {address, tag, read_value};
    end
  end

endmodule
