// ----------------------------------------------------------------------------
// scan_tb.sv : scan shift through all eight chains
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_tb;

  localparam CHAINS     = 8;
  localparam CYCLES_MAX = 65536;
  localparam PERIOD     = 10.0;
  localparam REPORTS    = 4;

  // --------------------------------------------------------------------------
  // Test clock and pins
  // --------------------------------------------------------------------------
  reg         test_clock;
  reg  [7:0]  scan_in;
  wire [7:0]  scan_out;

  frx dut (
    .clk_core      (test_clock),
    .clk_rx        (test_clock),
    .clk_apb       (test_clock),
    .rst_core_n    (1'b1),
    .rst_rx_n      (1'b1),
    .rst_apb_n     (1'b1),
    .rx_dat        (512'd0),
    .rx_valid      (1'b0),
    .rx_beat       (2'd0),
    .rx_fec_uncorr (1'b0),
    .rx_fec_corr   (2'd0),
    .rx_par        (2'd0),
    .fab_hdr       (),
    .fab_hdr_valid (),
    .fab_hdr_ready (1'b0),
    .fab_dat       (),
    .fab_dat_valid (),
    .fab_dat_sop   (),
    .fab_dat_eop   (),
    .fab_dat_dwen  (),
    .fab_dat_ready (1'b0),
    .tx_ack_valid  (),
    .tx_ack_nak    (),
    .tx_ack_seq    (),
    .tx_rack_valid (),
    .tx_rack_nak   (),
    .tx_rack_seq   (),
    .tx_fc_valid   (),
    .tx_fc_type    (),
    .tx_fc_hdr     (),
    .tx_fc_data    (),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .scan_in       (scan_in),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------
  // Each word holds scan_in, the chains checked this cycle and their
  // expected scan_out, which the chain trace has already delayed and
  // inverted.
  reg [23:0]  vectors [0:CYCLES_MAX-1];
  reg [1023:0] vector_file;
  integer     cycles;
  integer     cycle;
  integer     chain;
  integer     checked    [0:CHAINS-1];
  integer     mismatches [0:CHAINS-1];
  reg [7:0]   mask;
  reg [7:0]   expected;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN ERROR +vectors and +cycles are required");
      $finish;
    end
    if (cycles > CYCLES_MAX) begin
      $display("SCAN ERROR %0d cycles exceed the vector memory", cycles);
      $finish;
    end
    $readmemh(vector_file, vectors, 0, cycles - 1);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
    end

    // The clock rises in mid-cycle. scan_in changes after the falling edge,
    // and scan_out is sampled just before the rising edge.
    test_clock = 1'b0;
    scan_in = 8'd0;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      #(PERIOD * 0.1);
      scan_in = vectors[cycle][23:16];
      #(PERIOD * 0.35);
      mask = vectors[cycle][15:8];
      expected = vectors[cycle][7:0];
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (mask[chain]) begin
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected[chain]) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (mismatches[chain] <= REPORTS) begin
              $display("SCAN mismatch chain %0d cycle %0d scan_out %b expected %b",
                       chain, cycle, scan_out[chain], expected[chain]);
            end
          end
        end
      end
      #(PERIOD * 0.05);
      test_clock = 1'b1;
      #(PERIOD * 0.5);
      test_clock = 1'b0;
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("SCAN chain %0d checked %0d mismatches %0d", chain, checked[chain], mismatches[chain]);
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
