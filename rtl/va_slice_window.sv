// Slice window memories
module va_slice_window (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        bist_mode,

  input  logic [3:0]  write_enable,
  input  logic [8:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address [4],
  output logic [63:0] read_data [4],

  input  logic        bist_enable,
  input  logic        bist_request,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic [63:0] bist_data [4]
);

  // Memories 0 to 3: frame A even lines, frame A odd, frame B even, frame B odd
  for (genvar q = 0; q < 4; q++) begin : g_memory
    logic write;

    assign write = write_enable[q] & ~bist_mode;

    va_sram_512x64 u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .req        (write | read_enable),
      .write      (write),
      .addr       (write ? write_address : read_address[q]),
      .wdata      (write_data),
      .bist_en    (bist_enable),
      .bist_req   (bist_request),
      .bist_write (bist_write),
      .bist_addr  (bist_address),
      .bist_wdata (bist_data[q]),
      .rdata      (read_data[q])
    );
  end

endmodule
