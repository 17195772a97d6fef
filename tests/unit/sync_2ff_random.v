// ----------------------------------------------------------------------------
// sync_2ff_random.v : synchronizer model with random capture delay
// ----------------------------------------------------------------------------
// A bit that changed within the last cycle is captured now or one edge
// later, at random, as a metastable first stage may resolve either way. Unit
// tests use it in place of the library synchronizer to see skew between bits.
module sync_2ff #(
  parameter WIDTH = 1
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] data_in,
  output wire [WIDTH-1:0] data_out
);

  reg [WIDTH-1:0] previous;
  reg [WIDTH-1:0] stage1;
  reg [WIDTH-1:0] stage2;
  reg [31:0]      late;

  always @(posedge clk) begin
    late = $urandom;
    previous <= data_in;
    stage1 <= (data_in & ~(late[WIDTH-1:0] & (data_in ^ previous)))
            | (stage1 & late[WIDTH-1:0] & (data_in ^ previous));
    stage2 <= stage1;
  end

  assign data_out = stage2;

endmodule
