// ----------------------------------------------------------------------------
// regfile_128x64.v : header queue two-port SRAM wrapper
// ----------------------------------------------------------------------------
module regfile_128x64 (
  input  wire        clk,
  input  wire        test_enable,
  input  wire        write_enable,
  input  wire [6:0]  write_address,
  input  wire [63:0] write_data,
  input  wire        read_enable,
  input  wire [6:0]  read_address,
  output wire [63:0] read_data
);

  wire macro_clk;

  // Idle macros get no clock edge.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (write_enable | read_enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  // Both ports run on the gated core clock.
  fakeregfile_128x64 u_macro (
    .wclk      (macro_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (macro_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
