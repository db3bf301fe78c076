// Scan chain stand-in for the scan shift testbench
module chipinge_va (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic [1:0]  s_axis_tuser,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic [1:0]  m_axis_tuser,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        tck,
  input  logic        tap_trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo
);

  // Chain c is 64 + 9c flip-flops long. +scan_break_chain=N inverts one bit of chain N.
  localparam int CHAINS = 16;
  localparam int LONGEST = 64 + 9 * (CHAINS - 1);

  int broken = -1;

  initial begin
    void'($value$plusargs("scan_break_chain=%d", broken));
  end

  logic [LONGEST-1:0] chain [CHAINS];

  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    localparam int LENGTH = 64 + 9 * c;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        chain[c] <= '0;
      end else if (scan_en) begin
        chain[c][LENGTH-1:0] <= {chain[c][LENGTH-2:0], scan_in[c]};
        if (broken == c) begin
          chain[c][LENGTH / 2] <= !chain[c][LENGTH / 2 - 1];
        end
      end
    end

    assign scan_out[c] = chain[c][LENGTH-1];
  end

  assign s_axis_tready = 1'b0;
  assign m_axis_tdata = 64'd0;
  assign m_axis_tvalid = 1'b0;
  assign m_axis_tlast = 1'b0;
  assign m_axis_tuser = 2'd0;
  assign tap_tdo = 1'b0;

endmodule
