// ----------------------------------------------------------------------------
// tb_clocking.sv : unit test of the reset synchronizers
// ----------------------------------------------------------------------------
module tb_clocking;

  reg clk_core = 1'b0;
  reg clk_rx = 1'b0;
  reg clk_apb = 1'b0;

  always #444 clk_core = ~clk_core;
  always #500 clk_rx = ~clk_rx;
  always #5000 clk_apb = ~clk_apb;

  reg  [2:0] pin_n = 3'b111;
  reg        test_mode = 1'b0;
  wire [2:0] reset;

  // The module name is a SystemVerilog keyword, so it is escaped.
  clock_reset dut (
    .clk_core   (clk_core),
    .clk_rx     (clk_rx),
    .clk_apb    (clk_apb),
    .rst_core_n (pin_n[0]),
    .rst_rx_n   (pin_n[1]),
    .rst_apb_n  (pin_n[2]),
    .test_mode  (test_mode),
    .core_reset (reset[0]),
    .rx_reset   (reset[1]),
    .apb_reset  (reset[2])
  );

  integer errors = 0;

  task check(input [2:0] expected, input [8*40-1:0] what);
    begin
      if (reset !== expected) begin
        $display("ERROR %0t: %0s: resets %b, expected %b", $time, what, reset, expected);
        errors = errors + 1;
      end
    end
  endtask

  // Release of one domain: still in reset after the first edge, out after
  // the second.
  task release_one(input integer domain);
    reg [2:0] bit_of;
    begin
      bit_of = 3'b001 << domain;
      case (domain)
        0: @(negedge clk_core);
        1: @(negedge clk_rx);
        default: @(negedge clk_apb);
      endcase
      pin_n = pin_n | bit_of;
      case (domain)
        0: @(negedge clk_core);
        1: @(negedge clk_rx);
        default: @(negedge clk_apb);
      endcase
      check(~pin_n | bit_of, "one edge after release");
      case (domain)
        0: @(negedge clk_core);
        1: @(negedge clk_rx);
        default: @(negedge clk_apb);
      endcase
      check(~pin_n, "two edges after release");
    end
  endtask

  initial begin
    #1;
    pin_n = 3'b000;
    #1;
    check(3'b111, "pins low at start");
    #20000;
    release_one(0);
    release_one(1);
    release_one(2);

    // Assertion is immediate, between clock edges.
    @(posedge clk_apb);
    #1;
    pin_n = 3'b010;
    #1;
    check(3'b101, "assertion");
    #20000;
    release_one(0);
    release_one(2);

    // In test modes each pin acts directly.
    test_mode = 1'b1;
    #1;
    pin_n = 3'b101;
    #1;
    check(3'b010, "test mode, rx pin low");
    pin_n = 3'b111;
    #1;
    check(3'b000, "test mode, all pins high");
    test_mode = 1'b0;

    $display("clocking: %0d errors", errors);
    if (errors != 0) begin
      $fatal(1, "clocking unit test failed");
    end
    $display("clocking unit test passed");
    $finish;
  end

endmodule
