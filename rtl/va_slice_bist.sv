// Window memory BIST engine
module va_slice_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  slice_id,

  input  logic        start,
  input  logic [20:0] setup,

  output logic        bist_enable,
  output logic        bist_request,
  output logic        bist_write,
  output logic [8:0]  bist_address,
  output logic [63:0] bist_data [4],
  input  logic [63:0] read_data [4],

  output logic        done,
  output logic [47:0] result
);

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    RUN,
    DRAIN,
    FINISHED
  } bist_state_t;

  bist_state_t state;
  logic [1:0]  wait_count;
  logic [2:0]  element;
  logic [8:0]  address;
  logic        phase;
  logic        op_write;
  logic        op_value;
  logic        op_single;
  logic        op_down;
  logic        op_final;
  logic [12:0] cycle_count;

  logic        inject_here;
  logic [1:0]  inject_memory;
  logic [8:0]  inject_address;
  logic [5:0]  inject_bit;
  logic        value;
  logic [3:0]  flip;

  logic        check_read [2];
  logic        check_value [2];
  logic [8:0]  check_address [2];
  logic        found_read;
  logic [8:0]  found_address;
  logic [3:0]  found_any;
  logic [5:0]  found_bit [4];

  logic        fail;
  logic [1:0]  fail_memory;
  logic [8:0]  fail_address;
  logic [5:0]  fail_bit;
  logic [12:0] fail_count;

  assign inject_here = setup[0] && !setup[5] && setup[4:3] == slice_id;
  assign inject_memory = setup[2:1];
  assign inject_address = setup[14:6];
  assign inject_bit = setup[20:15];

  // March C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign op_single = element == 3'd0 || element == 3'd5;
  assign op_write = element == 3'd0 || phase;
  assign op_value = op_write ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
  assign op_down = element == 3'd3 || element == 3'd4;
  assign op_final = element == 3'd5 && address == 9'd511;

  // Sequence the run
  // Functional accesses stop when bist_mode rises, A_BIST_EN follows a cycle later and the first operation a
  // further two cycles later, so no access comes within a cycle of the enable change.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      element <= '0;
      address <= '0;
      phase <= 1'b0;
      bist_enable <= 1'b0;
      bist_request <= 1'b0;
      bist_write <= 1'b0;
      bist_address <= '0;
      value <= 1'b0;
      flip <= '0;
      cycle_count <= '0;
    end else if (start) begin
      state <= PREPARE;
      wait_count <= '0;
      element <= '0;
      address <= '0;
      phase <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      cycle_count <= cycle_count + 13'd1;
      case (state)
        PREPARE: begin
          wait_count <= wait_count + 2'd1;
          bist_enable <= 1'b1;
          if (wait_count == 2'd2) begin
            state <= RUN;
          end
        end
        RUN: begin
          bist_request <= 1'b1;
          bist_write <= op_write;
          bist_address <= address;
          value <= op_value;
          for (int q = 0; q < 4; q++) begin
            flip[q] <= inject_here && op_write && inject_memory == 2'(q) && address == inject_address;
          end
          if (bist_request == 1'b0) begin
            cycle_count <= '0;
          end
          if (op_final) begin
            state <= DRAIN;
            wait_count <= '0;
          end else if (op_single || phase) begin
            phase <= 1'b0;
            if (op_down ? address == 9'd0 : address == 9'd511) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
            end else begin
              address <= op_down ? address - 9'd1 : address + 9'd1;
            end
          end else begin
            phase <= 1'b1;
          end
        end
        DRAIN: begin
          bist_request <= 1'b0;
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd3) begin
            state <= FINISHED;
          end
        end
        default: begin
          state <= state;
        end
      endcase
    end
  end

  // Drive all-zero or all-one words, with the injected bit flipped
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      bist_data[q] = {64{value}} ^ (flip[q] ? (64'd1 << inject_bit) : 64'd0);
    end
  end

  // Follow each operation to its read data, two cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_read[0] <= 1'b0;
      check_read[1] <= 1'b0;
      check_value[0] <= 1'b0;
      check_value[1] <= 1'b0;
      check_address[0] <= '0;
      check_address[1] <= '0;
    end else begin
      check_read[0] <= bist_request && !bist_write && state != IDLE && !start;
      check_value[0] <= value;
      check_address[0] <= bist_address;
      check_read[1] <= check_read[0];
      check_value[1] <= check_value[0];
      check_address[1] <= check_address[0];
    end
  end

  // Find the lowest failing bit of every memory
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_read <= 1'b0;
      found_address <= '0;
      found_any <= '0;
      for (int q = 0; q < 4; q++) begin
        found_bit[q] <= '0;
      end
    end else begin
      found_read <= check_read[1] && !start;
      found_address <= check_address[1];
      for (int q = 0; q < 4; q++) begin
        found_any[q] <= |(read_data[q] ^ {64{check_value[1]}});
        found_bit[q] <= lowest_bit(read_data[q] ^ {64{check_value[1]}});
      end
    end
  end

  function automatic logic [5:0] lowest_bit(input logic [63:0] bits);
    logic [5:0] index;
    index = '0;
    for (int i = 63; i >= 0; i--) begin
      if (bits[i]) begin
        index = 6'(i);
      end
    end
    return index;
  endfunction

  // Record the first failing read, the lowest memory on a tie
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
      fail_memory <= '0;
      fail_address <= '0;
      fail_bit <= '0;
      fail_count <= '0;
    end else if (start) begin
      fail <= 1'b0;
      fail_memory <= '0;
      fail_address <= '0;
      fail_bit <= '0;
      fail_count <= '0;
    end else if (found_read && !fail && found_any != 4'd0) begin
      fail <= 1'b1;
      fail_address <= found_address;
      fail_count <= cycle_count - 13'd3;
      if (found_any[0]) begin
        fail_memory <= 2'd0;
        fail_bit <= found_bit[0];
      end else if (found_any[1]) begin
        fail_memory <= 2'd1;
        fail_bit <= found_bit[1];
      end else if (found_any[2]) begin
        fail_memory <= 2'd2;
        fail_bit <= found_bit[2];
      end else begin
        fail_memory <= 2'd3;
        fail_bit <= found_bit[3];
      end
    end
  end

  assign done = state == FINISHED;
  assign result = {3'd0, fail_count, 14'd0, fail_bit, fail_address, fail_memory, fail};

endmodule
