// ----------------------------------------------------------------------------
// xcheck_tb.sv : control outputs never unknown after reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module xcheck_tb;

  localparam BEATS_MAX   = 4096;
  localparam APB_WAIT    = 32;
  localparam OPEN_CYCLES = 4;
  localparam SIGNALS     = 12;

  localparam ADDR_ID           = 12'h000;
  localparam ADDR_NAK_INTERVAL = 12'h004;
  localparam ADDR_STATUS       = 12'h100;
  localparam ADDR_FLITS_GOOD   = 12'h104;

  // --------------------------------------------------------------------------
  // Clocks, free of each other in phase
  // --------------------------------------------------------------------------
  reg clk_core = 1'b0;
  reg clk_rx   = 1'b0;
  reg clk_apb  = 1'b0;

  always #0.44445 clk_core = ~clk_core;

  initial begin
    #0.37;
    forever #0.5 clk_rx = ~clk_rx;
  end

  initial begin
    #1.3;
    forever #5.0 clk_apb = ~clk_apb;
  end

  // --------------------------------------------------------------------------
  // Block
  // --------------------------------------------------------------------------
  reg          rst_core_n = 1'b0;
  reg          rst_rx_n   = 1'b0;
  reg          rst_apb_n  = 1'b0;

  reg  [511:0] rx_dat;
  reg          rx_valid = 1'b0;
  reg  [1:0]   rx_beat;
  reg          rx_fec_uncorr;
  reg  [1:0]   rx_fec_corr;
  reg  [1:0]   rx_par;

  reg          fab_hdr_ready = 1'b0;
  reg          fab_dat_ready = 1'b0;
  wire [127:0] fab_hdr;
  wire         fab_hdr_valid;
  wire [511:0] fab_dat;
  wire         fab_dat_valid;
  wire         fab_dat_sop;
  wire         fab_dat_eop;
  wire [15:0]  fab_dat_dwen;

  wire         tx_ack_valid;
  wire         tx_ack_nak;
  wire [9:0]   tx_ack_seq;
  wire         tx_rack_valid;
  wire         tx_rack_nak;
  wire [9:0]   tx_rack_seq;
  wire         tx_fc_valid;
  wire [2:0]   tx_fc_type;
  wire [7:0]   tx_fc_hdr;
  wire [11:0]  tx_fc_data;

  reg          apb_psel    = 1'b0;
  reg          apb_penable = 1'b0;
  reg          apb_pwrite;
  reg  [11:0]  apb_paddr;
  reg  [31:0]  apb_pwdata;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [7:0]   scan_out;

  frx dut (
    .clk_core      (clk_core),
    .clk_rx        (clk_rx),
    .clk_apb       (clk_apb),
    .rst_core_n    (rst_core_n),
    .rst_rx_n      (rst_rx_n),
    .rst_apb_n     (rst_apb_n),
    .rx_dat        (rx_dat),
    .rx_valid      (rx_valid),
    .rx_beat       (rx_beat),
    .rx_fec_uncorr (rx_fec_uncorr),
    .rx_fec_corr   (rx_fec_corr),
    .rx_par        (rx_par),
    .fab_hdr       (fab_hdr),
    .fab_hdr_valid (fab_hdr_valid),
    .fab_hdr_ready (fab_hdr_ready),
    .fab_dat       (fab_dat),
    .fab_dat_valid (fab_dat_valid),
    .fab_dat_sop   (fab_dat_sop),
    .fab_dat_eop   (fab_dat_eop),
    .fab_dat_dwen  (fab_dat_dwen),
    .fab_dat_ready (fab_dat_ready),
    .tx_ack_valid  (tx_ack_valid),
    .tx_ack_nak    (tx_ack_nak),
    .tx_ack_seq    (tx_ack_seq),
    .tx_rack_valid (tx_rack_valid),
    .tx_rack_nak   (tx_rack_nak),
    .tx_rack_seq   (tx_rack_seq),
    .tx_fc_valid   (tx_fc_valid),
    .tx_fc_type    (tx_fc_type),
    .tx_fc_hdr     (tx_fc_hdr),
    .tx_fc_data    (tx_fc_data),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_in       (8'bx),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Check windows
  // --------------------------------------------------------------------------
  // Each group is checked from OPEN_CYCLES of its clock after its reset pin
  // first rises, and from then on to the end, through every later reset.
  reg            core_open = 1'b0;
  reg            apb_open  = 1'b0;
  reg [8*12-1:0] phase     = "power-up";

  initial begin
    @(posedge rst_core_n);
    repeat (OPEN_CYCLES) @(posedge clk_core);
    core_open = 1'b1;
  end

  initial begin
    @(posedge rst_apb_n);
    repeat (OPEN_CYCLES) @(posedge clk_apb);
    apb_open = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Unknown control outputs
  // --------------------------------------------------------------------------
  integer x_count [0:SIGNALS-1];
  integer x_total = 0;
  integer index;

  function [8*16-1:0] signal_name(input integer number);
    case (number)
      0:       signal_name = "fab_hdr_valid";
      1:       signal_name = "fab_dat_valid";
      2:       signal_name = "fab_dat_sop";
      3:       signal_name = "fab_dat_eop";
      4:       signal_name = "fab_dat_dwen";
      5:       signal_name = "tx_ack_valid";
      6:       signal_name = "tx_ack_nak";
      7:       signal_name = "tx_rack_valid";
      8:       signal_name = "tx_rack_nak";
      9:       signal_name = "tx_fc_valid";
      10:      signal_name = "apb_pready";
      default: signal_name = "apb_pslverr";
    endcase
  endfunction

  task check(input integer number, input [15:0] value);
    begin
      if (^value === 1'bx) begin
        if (x_count[number] == 0 && number == 4) begin
          $display("XCHECK unknown %0s = %b at %0t in phase %0s",
                   signal_name(number), value, $realtime, phase);
        end else if (x_count[number] == 0) begin
          $display("XCHECK unknown %0s = %b at %0t in phase %0s",
                   signal_name(number), value[0], $realtime, phase);
        end
        x_count[number] = x_count[number] + 1;
        x_total = x_total + 1;
      end
    end
  endtask

  // Unknown outputs at the start show that the run begins from an unknown
  // state.
  integer unknown_at_start = 0;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    for (index = 0; index < SIGNALS; index = index + 1) begin
      x_count[index] = 0;
    end
    #0.1;
    unknown_at_start = (^{fab_dat_sop, fab_dat_eop, fab_dat_dwen, tx_ack_valid, tx_ack_nak,
                          tx_rack_valid, tx_rack_nak, tx_fc_valid, apb_pready, apb_pslverr}) === 1'bx;
  end

  // Outputs are sampled in mid-cycle, clear of the edges that change them.
  always @(negedge clk_core) begin
    if (core_open) begin
      check(0, {15'd0, fab_hdr_valid});
      check(1, {15'd0, fab_dat_valid});
      check(2, {15'd0, fab_dat_sop});
      check(3, {15'd0, fab_dat_eop});
      check(4, fab_dat_dwen);
      check(5, {15'd0, tx_ack_valid});
      check(6, {15'd0, tx_ack_nak});
      check(7, {15'd0, tx_rack_valid});
      check(8, {15'd0, tx_rack_nak});
      check(9, {15'd0, tx_fc_valid});
    end
  end

  always @(negedge clk_apb) begin
    if (apb_open) begin
      check(10, {15'd0, apb_pready});
      check(11, {15'd0, apb_pslverr});
    end
  end

  // --------------------------------------------------------------------------
  // Activity seen at the outputs
  // --------------------------------------------------------------------------
  integer headers_out = 0;
  integer beats_out   = 0;
  integer acks_out    = 0;
  integer naks_out    = 0;
  integer racks_out   = 0;
  integer fcs_out     = 0;

  always @(posedge clk_core) begin
    if (core_open) begin
      headers_out = headers_out + (fab_hdr_valid === 1'b1 && fab_hdr_ready);
      beats_out   = beats_out + (fab_dat_valid === 1'b1 && fab_dat_ready);
      acks_out    = acks_out + (tx_ack_valid === 1'b1 && tx_ack_nak === 1'b0);
      naks_out    = naks_out + (tx_ack_valid === 1'b1 && tx_ack_nak === 1'b1);
      racks_out   = racks_out + (tx_rack_valid === 1'b1);
      fcs_out     = fcs_out + (tx_fc_valid === 1'b1);
    end
  end

  // --------------------------------------------------------------------------
  // Fabric ready, three cycles in four
  // --------------------------------------------------------------------------
  reg [7:0] ready_lfsr = 8'h5a;

  always @(negedge clk_core) begin
    ready_lfsr    <= {ready_lfsr[6:0], ready_lfsr[7] ^ ready_lfsr[5] ^ ready_lfsr[4] ^ ready_lfsr[3]};
    fab_hdr_ready <= ready_lfsr[0] | ready_lfsr[1];
    fab_dat_ready <= ready_lfsr[2] | ready_lfsr[3];
  end

  // --------------------------------------------------------------------------
  // Flit traffic
  // --------------------------------------------------------------------------
  // The flits of the run data are sent once in order, from the first one
  // (a boundary NOP) again at each restart: after the power-up reset and
  // after the core reset, which takes the receiver back to waiting for a
  // boundary NOP. Inputs that carry nothing are unknown.
  reg [511:0]  beats [0:BEATS_MAX-1];
  reg [1023:0] beat_file;
  integer      flits;
  integer      flit;
  integer      beat;
  reg          restart = 1'b0;

  task rx_idle;
    begin
      rx_valid      = 1'b0;
      rx_dat        = 512'bx;
      rx_beat       = 2'bx;
      rx_par        = 2'bx;
      rx_fec_uncorr = 1'bx;
      rx_fec_corr   = 2'bx;
    end
  endtask

  initial begin
    if (!$value$plusargs("beats=%s", beat_file) || !$value$plusargs("flits=%d", flits)) begin
      $display("XCHECK ERROR +beats and +flits are required");
      $finish;
    end
    if (4 * flits > BEATS_MAX) begin
      $display("XCHECK ERROR %0d flits exceed the beat memory", flits);
      $finish;
    end
    $readmemh(beat_file, beats, 0, 4 * flits - 1);
    for (beat = 0; beat < 4 * flits; beat = beat + 1) begin
      if (^beats[beat] === 1'bx) begin
        $display("XCHECK ERROR beat %0d of %0s is missing", beat, beat_file);
        $finish;
      end
    end

    rx_idle;
    flit = flits;
    forever begin
      @(negedge clk_rx);
      if (restart) begin
        flit = 0;
        restart = 1'b0;
      end
      if (flit < flits) begin
        for (beat = 0; beat < 4; beat = beat + 1) begin
          rx_valid      = 1'b1;
          rx_dat        = beats[4 * flit + beat];
          rx_beat       = beat;
          rx_par        = {^rx_dat[511:256], ^rx_dat[255:0]};
          rx_fec_uncorr = beat == 3 ? 1'b0 : 1'bx;
          rx_fec_corr   = beat == 3 ? 2'd0 : 2'bx;
          @(negedge clk_rx);
        end
        rx_idle;
        flit = flit + 1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------
  integer apb_done     = 0;
  integer apb_errors   = 0;
  integer apb_timeouts = 0;
  integer waited;

  task apb_access(input write, input [11:0] address, input [31:0] data);
    reg [8*12-1:0] started;
    begin
      @(negedge clk_apb);
      started     = phase;
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = write;
      apb_paddr   = address;
      apb_pwdata  = write ? data : 32'bx;
      @(negedge clk_apb);
      apb_penable = 1'b1;
      waited = 0;
      @(posedge clk_apb);
      while (apb_pready !== 1'b1 && waited < APB_WAIT) begin
        waited = waited + 1;
        @(posedge clk_apb);
      end
      if (apb_pready === 1'b1) begin
        apb_done = apb_done + 1;
        apb_errors = apb_errors + (apb_pslverr === 1'b1);
      end else begin
        apb_timeouts = apb_timeouts + 1;
        $display("XCHECK APB access to %h not completed in %0d cycles, phase %0s",
                 address, APB_WAIT, started);
      end
      @(negedge clk_apb);
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite  = 1'bx;
      apb_paddr   = 12'bx;
      apb_pwdata  = 32'bx;
    end
  endtask

  // A batch of accesses runs for every request of the reset schedule, so
  // that the schedule keeps its own time.
  integer apb_requests = 0;
  integer apb_served   = 0;

  task apb_batch;
    begin
      apb_access(1'b0, ADDR_ID, 32'd0);
      apb_access(1'b0, ADDR_STATUS, 32'd0);
      apb_access(1'b0, ADDR_FLITS_GOOD, 32'd0);
      apb_access(1'b1, ADDR_NAK_INTERVAL, 32'd64);
    end
  endtask

  initial begin
    apb_pwrite = 1'bx;
    apb_paddr  = 12'bx;
    apb_pwdata = 32'bx;
    forever begin
      wait (apb_served < apb_requests);
      apb_batch;
      apb_served = apb_served + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Reset schedule
  // --------------------------------------------------------------------------
  initial begin
    // Power-up from an unknown state, every reset low, clocks running
    repeat (40) @(negedge clk_rx);
    rst_rx_n = 1'b1;
    repeat (3) @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_apb);
    rst_apb_n = 1'b1;
    restart = 1'b1;
    apb_requests = apb_requests + 1;
    #300;

    // rx alone, in mid-traffic
    phase = "rx reset";
    @(negedge clk_rx);
    rst_rx_n = 1'b0;
    repeat (20) @(negedge clk_rx);
    rst_rx_n = 1'b1;
    apb_requests = apb_requests + 1;
    #500;

    // core alone, with accesses during it and after it
    phase = "core reset";
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (5) @(negedge clk_core);
    apb_requests = apb_requests + 1;
    repeat (55) @(negedge clk_core);
    rst_core_n = 1'b1;
    restart = 1'b1;
    apb_requests = apb_requests + 1;
    #600;

    // APB alone
    phase = "apb reset";
    @(negedge clk_apb);
    rst_apb_n = 1'b0;
    repeat (5) @(negedge clk_apb);
    rst_apb_n = 1'b1;
    apb_requests = apb_requests + 1;
    #600;
    wait (apb_served == apb_requests);

    phase = "end";
    for (index = 0; index < SIGNALS; index = index + 1) begin
      $display("XCHECK signal %0s unknown_samples %0d", signal_name(index), x_count[index]);
    end
    $display("XCHECK figure unknown_at_start %0d", unknown_at_start);
    $display("XCHECK figure headers_out %0d", headers_out);
    $display("XCHECK figure beats_out %0d", beats_out);
    $display("XCHECK figure acks_out %0d", acks_out);
    $display("XCHECK figure naks_out %0d", naks_out);
    $display("XCHECK figure racks_out %0d", racks_out);
    $display("XCHECK figure fcs_out %0d", fcs_out);
    $display("XCHECK figure apb_done %0d", apb_done);
    $display("XCHECK figure apb_errors %0d", apb_errors);
    $display("XCHECK figure apb_timeouts %0d", apb_timeouts);
    $display("XCHECK DONE unknown_samples %0d", x_total);
    $finish;
  end

endmodule
