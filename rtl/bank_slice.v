// ----------------------------------------------------------------------------
// bank_slice.v : one 128-bit slice of the reorder banks
// ----------------------------------------------------------------------------
module bank_slice (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         scan_en,

  // bank requests of this cycle
  input  wire [1:0]   mem_ce,
  input  wire [1:0]   mem_we,
  input  wire [7:0]   mem_addr0,
  input  wire [7:0]   mem_addr1,
  input  wire         rd_bank,
  input  wire [127:0] wr_data,

  // read data, two cycles after the request
  output reg  [127:0] rd_data
);

  // --------------------------------------------------------------------------
  // Bank registers
  // --------------------------------------------------------------------------
  reg [1:0] ce_q;
  reg [1:0] we_q;
  reg [7:0] addr0_q;
  reg [7:0] addr1_q;
  reg       rd_bank_q;
  reg       rd_bank_qq;

  always @(posedge clk) begin
    if (core_reset) begin
      ce_q <= 2'b00;
      we_q <= 2'b00;
    end else begin
      ce_q <= mem_ce;
      we_q <= mem_we;
    end
  end

  always @(posedge clk) begin
    addr0_q <= mem_addr0;
    addr1_q <= mem_addr1;
    rd_bank_q <= rd_bank;
    rd_bank_qq <= rd_bank_q;
  end

  // write data, loaded only for a write
  wire        write_clk;
  reg [127:0] wr_data_q;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (mem_we[0] | mem_we[1]),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always @(posedge write_clk) begin
    wr_data_q <= wr_data;
  end

  // --------------------------------------------------------------------------
  // Even and odd flits
  // --------------------------------------------------------------------------
  wire [127:0] bank0_data;
  wire [127:0] bank1_data;

  sram_256x128 u_bank0 (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (ce_q[0]),
    .write_enable (we_q[0]),
    .address      (addr0_q),
    .write_data   (wr_data_q),
    .read_data    (bank0_data)
  );

  sram_256x128 u_bank1 (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (ce_q[1]),
    .write_enable (we_q[1]),
    .address      (addr1_q),
    .write_data   (wr_data_q),
    .read_data    (bank1_data)
  );

  // --------------------------------------------------------------------------
  // Read capture
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    rd_data <= rd_bank_qq ? bank1_data : bank0_data;
  end

endmodule
