// ----------------------------------------------------------------------------
// sram_256x128.v : reorder data SRAM with own clock gate
// ----------------------------------------------------------------------------
module sram_256x128 (
  input  wire         clk,
  input  wire         test_enable,
  input  wire         chip_enable,
  input  wire         write_enable,
  input  wire [7:0]   address,
  input  wire [127:0] write_data,
  output wire [127:0] read_data
);

  wire macro_clk;

  // Idle macros get no clock edge.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
