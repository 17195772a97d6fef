// ----------------------------------------------------------------------------
// tlp_parser_rotate.v : double-word rotator of one beat
// ----------------------------------------------------------------------------
module tlp_parser_rotate #(
  parameter OUT_WORDS = 16
) (
  input  wire [511:0]            data_in,
  input  wire [3:0]              amount,
  output wire [32*OUT_WORDS-1:0] data_out
);

  // Word k of the result is word (k + amount) mod 16 of the beat. The widest
  // step comes first, so that a narrow result keeps fewer multiplexers.
  wire [511:0] by8;
  wire [511:0] by4;
  wire [511:0] by2;
  wire [511:0] by1;

  assign by8 = amount[3] ? {data_in[255:0], data_in[511:256]} : data_in;
  assign by4 = amount[2] ? {by8[127:0], by8[511:128]} : by8;
  assign by2 = amount[1] ? {by4[63:0], by4[511:64]} : by4;
  assign by1 = amount[0] ? {by2[31:0], by2[511:32]} : by2;

  assign data_out = by1[32*OUT_WORDS-1:0];

endmodule
