// ----------------------------------------------------------------------------
// reset_sync.v : reset synchronizer with test bypass
// ----------------------------------------------------------------------------
module reset_sync (
  input  wire clk,
  input  wire rst_n_pin,
  input  wire test_mode,
  output wire rst_out
);

  reg stage1_n;
  reg stage2_n;

  // Asserted at once by the pin, released two edges later.
  always @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // In test modes the tester drives every reset directly.
  assign rst_out = test_mode ? ~rst_n_pin : ~stage2_n;

endmodule
