// ----------------------------------------------------------------------------
// tb_bank_slice.sv : smoke test of one reorder bank slice
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_bank_slice;

  reg          clk = 1'b0;
  reg          core_reset = 1'b1;
  reg          scan_en = 1'b0;
  reg  [1:0]   mem_ce = 2'b00;
  reg  [1:0]   mem_we = 2'b00;
  reg  [7:0]   mem_addr0 = 8'd0;
  reg  [7:0]   mem_addr1 = 8'd0;
  reg          rd_bank = 1'b0;
  reg  [127:0] wr_data = 128'd0;
  wire [127:0] rd_data;

  bank_slice dut (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .mem_ce     (mem_ce),
    .mem_we     (mem_we),
    .mem_addr0  (mem_addr0),
    .mem_addr1  (mem_addr1),
    .rd_bank    (rd_bank),
    .wr_data    (wr_data),
    .rd_data    (rd_data)
  );

  always #0.5 clk = ~clk;

  integer errors = 0;

  function automatic [127:0] word(input bank, input [7:0] addr);
    word = {4{1'b1, bank, 6'd0, addr, 16'hC0DE}};
  endfunction

  // One request in the cycle that follows; a read and a write may share it
  // when they use different banks.
  task automatic request(input read_valid, input read_bank, input [7:0] read_addr,
                         input write_valid, input write_bank, input [7:0] write_addr);
    @(negedge clk);
    mem_ce = 2'b00;
    mem_we = 2'b00;
    if (write_valid) begin
      mem_ce[write_bank] = 1'b1;
      mem_we[write_bank] = 1'b1;
      if (write_bank) begin
        mem_addr1 = write_addr;
      end else begin
        mem_addr0 = write_addr;
      end
      wr_data = word(write_bank, write_addr);
    end else begin
      wr_data = ~wr_data;
    end
    if (read_valid) begin
      mem_ce[read_bank] = 1'b1;
      rd_bank = read_bank;
      if (read_bank) begin
        mem_addr1 = read_addr;
      end else begin
        mem_addr0 = read_addr;
      end
    end
  endtask

  // Read data is captured on the third edge after the request is driven.
  task automatic read_check(input bank, input [7:0] addr, input [127:0] want);
    request(1'b1, bank, addr, 1'b0, 1'b0, 8'd0);
    request(1'b0, 1'b0, 8'd0, 1'b0, 1'b0, 8'd0);
    request(1'b0, 1'b0, 8'd0, 1'b0, 1'b0, 8'd0);
    @(negedge clk);
    if (rd_data !== want) begin
      errors = errors + 1;
      $display("MISMATCH bank %0d address %0d: got %h, want %h", bank, addr, rd_data, want);
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    core_reset = 1'b0;

    for (int a = 0; a < 8; a++) begin
      request(1'b0, 1'b0, 8'd0, 1'b1, a[0], 8'(a * 37));
    end
    request(1'b0, 1'b0, 8'd0, 1'b0, 1'b0, 8'd0);

    for (int a = 0; a < 8; a++) begin
      read_check(a[0], 8'(a * 37), word(a[0], 8'(a * 37)));
    end

    // a read of bank 1 beside a write of bank 0, then back to back reads
    request(1'b0, 1'b0, 8'd0, 1'b1, 1'b1, 8'd200);
    request(1'b1, 1'b1, 8'd200, 1'b1, 1'b0, 8'd201);
    request(1'b1, 1'b0, 8'd201, 1'b0, 1'b0, 8'd0);
    request(1'b0, 1'b0, 8'd0, 1'b0, 1'b0, 8'd0);
    @(negedge clk);
    if (rd_data !== word(1'b1, 8'd200)) begin
      errors = errors + 1;
      $display("MISMATCH read beside a write: %h", rd_data);
    end
    @(negedge clk);
    if (rd_data !== word(1'b0, 8'd201)) begin
      errors = errors + 1;
      $display("MISMATCH back to back read: %h", rd_data);
    end

    // idle cycles leave the banks unchanged
    read_check(1'b0, 8'd0, word(1'b0, 8'd0));

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $error("%0d mismatches", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #2000;
    $error("watchdog");
    $finish;
  end

endmodule
