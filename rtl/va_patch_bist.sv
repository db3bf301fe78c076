// Patch memory BIST engine
module va_patch_bist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        inject,
  input  logic [4:0]  inject_macro,
  input  logic [8:0]  inject_address,
  input  logic [5:0]  inject_bit,

  output logic        bist_en,
  output logic        bist_req,
  output logic        bist_write,
  output logic [7:0]  bist_addr,
  output logic [31:0] bist_wdata_reference,
  output logic [31:0] bist_wdata_search,
  input  logic [31:0] reference_rdata,
  input  logic [31:0] search_rdata,

  output logic        done,
  output logic        fail,
  output logic        fail_macro,
  output logic [7:0]  fail_address,
  output logic [4:0]  fail_bit,
  output logic [15:0] fail_count
);

  localparam logic [4:0] REFERENCE_MACRO = 5'd16;
  localparam logic [4:0] SEARCH_MACRO = 5'd17;

  // March C- elements: w0, r0 w1, r1 w0, down r0 w1, down r1 w0, r0
  logic        running;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        phase;
  logic [15:0] count;
  logic        element_read;
  logic        element_write;
  logic        descending;
  logic        read_value;
  logic        write_value;
  logic        operation_write;
  logic        operation_read;
  logic        address_last;
  logic        element_last;

  assign descending = (element == 3'd3) || (element == 3'd4);
  assign element_read = (element != 3'd0);
  assign element_write = (element != 3'd5);
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign operation_read = element_read && !phase;
  assign operation_write = element_write && (phase || !element_read);
  assign address_last = descending ? (address == 8'd0) : (address == 8'hFF);
  assign element_last = !element_read || !element_write || phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      phase <= 1'b0;
      count <= 16'd0;
    end else if (start) begin
      running <= 1'b1;
      element <= 3'd0;
      address <= 8'd0;
      phase <= 1'b0;
      count <= 16'd0;
    end else if (running) begin
      count <= count + 16'd1;
      if (element_last) begin
        phase <= 1'b0;
        if (address_last) begin
          element <= element + 3'd1;
          address <= ((element == 3'd2) || (element == 3'd3)) ? 8'hFF : 8'd0;
          if (element == 3'd5) begin
            running <= 1'b0;
          end
        end else begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end
      end else begin
        phase <= 1'b1;
      end
    end
  end

  // drive the BIST ports from flops
  logic [31:0] inject_mask;
  logic        inject_here;

  assign inject_here = inject && (inject_address == {1'b0, address}) && !inject_bit[5];
  assign inject_mask = inject_here ? (32'd1 << inject_bit[4:0]) : 32'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_req <= 1'b0;
      bist_write <= 1'b0;
      bist_addr <= 8'd0;
      bist_wdata_reference <= 32'd0;
      bist_wdata_search <= 32'd0;
    end else begin
      bist_en <= running || start;
      bist_req <= running;
      bist_write <= operation_write;
      bist_addr <= address;
      bist_wdata_reference <= {32{write_value}} ^ ((inject_macro == REFERENCE_MACRO) ? inject_mask : 32'd0);
      bist_wdata_search <= {32{write_value}} ^ ((inject_macro == SEARCH_MACRO) ? inject_mask : 32'd0);
    end
  end

  // expected data and tags follow the read latency
  logic [2:0]  pending_read;
  logic [2:0]  pending_value;
  logic [7:0]  pending_address [3];
  logic [15:0] pending_count [3];
  logic [2:0]  pending_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_read <= 3'd0;
      pending_value <= 3'd0;
      pending_last <= 3'd0;
      for (int stage = 0; stage < 3; stage++) begin
        pending_address[stage] <= 8'd0;
        pending_count[stage] <= 16'd0;
      end
    end else begin
      pending_read <= {pending_read[1:0], running && operation_read && !start};
      pending_value <= {pending_value[1:0], read_value};
      pending_last <= {pending_last[1:0], running && (element == 3'd5) && address_last && !start};
      pending_address[0] <= address;
      pending_address[1] <= pending_address[0];
      pending_address[2] <= pending_address[1];
      pending_count[0] <= count;
      pending_count[1] <= pending_count[0];
      pending_count[2] <= pending_count[1];
    end
  end

  // compare, then keep the first failing read
  logic [31:0] reference_error;
  logic [31:0] search_error;
  logic        compare_valid;
  logic        compare_last;
  logic [7:0]  compare_address;
  logic [15:0] compare_count;
  logic [31:0] chosen_error;
  logic [4:0]  lowest_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_last <= 1'b0;
      compare_address <= 8'd0;
      compare_count <= 16'd0;
      reference_error <= 32'd0;
      search_error <= 32'd0;
    end else begin
      compare_valid <= pending_read[2] && !start;
      compare_last <= pending_last[2] && !start;
      compare_address <= pending_address[2];
      compare_count <= pending_count[2];
      reference_error <= reference_rdata ^ {32{pending_value[2]}};
      search_error <= search_rdata ^ {32{pending_value[2]}};
    end
  end

  assign chosen_error = (reference_error != 32'd0) ? reference_error : search_error;

  always_comb begin
    lowest_bit = 5'd0;
    for (int position = 31; position >= 0; position--) begin
      if (chosen_error[position]) begin
        lowest_bit = 5'(position);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
      fail_macro <= 1'b0;
      fail_address <= 8'd0;
      fail_bit <= 5'd0;
      fail_count <= 16'd0;
    end else if (start) begin
      done <= 1'b0;
      fail <= 1'b0;
      fail_macro <= 1'b0;
      fail_address <= 8'd0;
      fail_bit <= 5'd0;
      fail_count <= 16'd0;
    end else begin
      if (compare_valid && !fail && ((reference_error != 32'd0) || (search_error != 32'd0))) begin
        fail <= 1'b1;
        fail_macro <= (reference_error == 32'd0);
        fail_address <= compare_address;
        fail_bit <= lowest_bit;
        fail_count <= compare_count;
      end
      if (compare_last) begin
        done <= 1'b1;
      end
    end
  end

endmodule
