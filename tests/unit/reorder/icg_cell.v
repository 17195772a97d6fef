// ----------------------------------------------------------------------------
// icg_cell.v : behavioural clock gate cell for unit simulation
// ----------------------------------------------------------------------------
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg open_q;

  // transparent while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      open_q = ENA | SE;
    end
  end

  assign GCLK = CLK & open_q;

endmodule
