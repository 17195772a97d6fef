// ----------------------------------------------------------------------------
// frx_tb.sv : self-checking top-level testbench of frx
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module frx_tb;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================
  localparam OPS_MAX    = 32768;
  localparam BEATS_MAX  = 16384;
  localparam EVENTS_MAX = 8192;
  localparam HDRS_MAX   = 16384;
  localparam DWS_MAX    = 262144;
  localparam RELS_MAX   = 16384;
  localparam MSGS_MAX   = 8192;
  localparam APBS_MAX   = 512;

  localparam OP_END        = 4'd0;
  localparam OP_BEAT       = 4'd1;
  localparam OP_IDLE       = 4'd2;
  localparam OP_READY      = 4'd3;
  localparam OP_RESET      = 4'd4;
  localparam OP_WAIT_RESET = 4'd5;
  localparam OP_APB        = 4'd6;
  localparam OP_APB_WAIT   = 4'd7;
  localparam OP_MARK       = 4'd8;
  localparam OP_WAIT_NAK   = 4'd9;
  localparam OP_WAIT_ACK   = 4'd10;
  localparam OP_WAIT_OUT   = 4'd11;
  localparam OP_REPEAT     = 4'd12;
  localparam OP_QUIET      = 4'd13;
  localparam OP_PHASE      = 4'd14;
  localparam OP_SHIFT      = 4'd15;

  localparam APB_NAK_COUNT   = 4'd1;
  localparam APB_ACK_COUNT   = 4'd2;
  localparam APB_CLEAR_RACE  = 4'd3;
  localparam APB_RACE_READ   = 4'd4;
  localparam APB_RESET_ABORT = 4'd5;
  localparam APB_RESET_ONLY  = 4'd6;
  localparam APB_ANY_END     = 4'd7;
  localparam APB_IDLE        = 4'd8;
  localparam APB_CORE_RESET  = 4'd9;
  localparam APB_CROSSING    = 4'd10;
  localparam APB_RESET_HOLD  = 4'd11;

  localparam TRIGGER_NONE = 2'd0;
  localparam TRIGGER_ACK  = 2'd1;
  localparam TRIGGER_RACK = 2'd2;
  localparam TRIGGER_FC   = 2'd3;

  localparam NONE14 = 14'h3FFF;
  localparam NONE20 = 20'hFFFFF;
  localparam NONE22 = 22'h3FFFFF;

  // Settling time of a flit's effect on the ACK/NAK state, in core cycles,
  // from its last beat at the pins. One more cycle is allowed for each slot
  // that the received pointer sweeps.
  localparam SETTLE_CYCLES = 48;
  localparam WAIT_OUT_CYCLES = 40000;
  localparam MAX_ERRORS = 20;

  // Release latency limit and budget, in core cycles
  localparam      LATENCY_LIMIT  = 20;
  localparam real LATENCY_BUDGET = 16.4;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  reg          clk_core;
  reg          clk_rx;
  reg          clk_apb;
  reg          rst_core_n;
  reg          rst_rx_n;
  reg          rst_apb_n;

  reg  [511:0] rx_dat;
  reg          rx_valid;
  reg  [1:0]   rx_beat;
  reg          rx_fec_uncorr;
  reg  [1:0]   rx_fec_corr;
  reg  [1:0]   rx_par;

  wire [127:0] fab_hdr;
  wire         fab_hdr_valid;
  reg          fab_hdr_ready;
  wire [511:0] fab_dat;
  wire         fab_dat_valid;
  wire         fab_dat_sop;
  wire         fab_dat_eop;
  wire [15:0]  fab_dat_dwen;
  reg          fab_dat_ready;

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

  reg          apb_psel;
  reg          apb_penable;
  reg          apb_pwrite;
  reg  [11:0]  apb_paddr;
  reg  [31:0]  apb_pwdata;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  reg  [7:0]   scan_in;
  reg          scan_en;
  wire [7:0]   scan_out;
  reg          test_mode;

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
    .scan_in       (scan_in),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run data
  // ==========================================================================
  reg [63:0]  ops      [0:OPS_MAX-1];
  reg [511:0] beat_mem [0:BEATS_MAX-1];
  reg [191:0] ev_mem   [0:EVENTS_MAX-1];
  reg [127:0] hdr_mem  [0:HDRS_MAX-1];
  reg [63:0]  dw_mem   [0:DWS_MAX-1];
  reg [65:0]  rel_mem  [0:RELS_MAX-1];
  reg [10:0]  rack_mem [0:MSGS_MAX-1];
  reg [22:0]  fc_mem   [0:MSGS_MAX-1];
  reg [99:0]  apb_mem  [0:APBS_MAX-1];
  reg [31:0]  cfg      [0:63];

  string      test_name;
  string      folder;
  real        core_period;
  integer     seed;
  reg         shift_run;
  integer     chain_length;

  integer     hdr_total;
  integer     dw_total;
  integer     rack_total;
  integer     fc_total;
  integer     rel_total;
  integer     epoch_count;
  integer     rate_first;
  integer     rate_last;

  // ==========================================================================
  // Error reporting
  // ==========================================================================
  integer     errors;
  integer     cyc;
  integer     phase;

  task automatic fail(input string text);
    begin
      errors = errors + 1;
      $display("ERROR %0.3f ns, core cycle %0d, phase %0d: %s", $realtime, cyc, phase, text);
      if (errors >= MAX_ERRORS) begin
        $display("too many errors, run stopped");
        $display("BENCH FAIL");
        $finish;
        forever #1000;
      end
    end
  endtask

  // ==========================================================================
  // Random numbers of the bench's own
  // ==========================================================================
  reg [31:0] lfsr;

  function automatic [31:0] next_random(input [31:0] state);
    reg [31:0] value;
    begin
      value = state;
      value = value ^ (value << 13);
      value = value ^ (value >> 17);
      value = value ^ (value << 5);
      next_random = value;
    end
  endfunction

  task automatic random_word(output [31:0] value);
    begin
      lfsr = next_random(lfsr);
      value = lfsr;
    end
  endtask

  task automatic random_beat(output [511:0] value);
    integer i;
    reg [31:0] word;
    begin
      for (i = 0; i < 16; i = i + 1) begin
        random_word(word);
        value[32*i +: 32] = word;
      end
    end
  endtask

  // ==========================================================================
  // Set-up and clocks
  // ==========================================================================
  initial begin : setup
    errors = 0;
    cyc = 0;
    phase = 0;
    seed = 1;
    core_period = 0.8889;
    shift_run = 1'b0;
    test_name = "workload";
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test given, running workload");
    end
    if ($value$plusargs("period_ns=%f", core_period)) begin
      $display("core period %0.4f ns", core_period);
    end
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    lfsr = 32'h9E3779B9 ^ seed;
    if (lfsr == 0) lfsr = 1;

    folder = {"tests/cases/", test_name, "/"};
    if (test_name == "shift") begin
      shift_plan();
    end else begin
      $readmemh({folder, "config.hex"}, cfg);
      $readmemh({folder, "ops.hex"}, ops);
      $readmemh({folder, "beats.hex"}, beat_mem);
      $readmemh({folder, "events.hex"}, ev_mem);
    end
    hdr_total   = cfg[1];
    dw_total    = cfg[2];
    rack_total  = cfg[3];
    fc_total    = cfg[4];
    rel_total   = cfg[5];
    rate_first  = cfg[6];
    rate_last   = cfg[7];
    epoch_count = cfg[9];
    if (hdr_total > 0) $readmemh({folder, "hdr.hex"}, hdr_mem);
    if (dw_total > 0) $readmemh({folder, "dw.hex"}, dw_mem);
    if (rel_total > 0) $readmemh({folder, "rel.hex"}, rel_mem);
    if (rack_total > 0) $readmemh({folder, "rack.hex"}, rack_mem);
    if (fc_total > 0) $readmemh({folder, "fc.hex"}, fc_mem);
    if (cfg[12] > 0) $readmemh({folder, "apb.hex"}, apb_mem);
    $display("run %s: %0d steps, %0d headers, %0d payload DWs, %0d flits released",
             test_name, cfg[0], hdr_total, dw_total, rel_total);
  end

  // In a test-mode run one 10 ns clock drives all three clock pins.
  real rx_period;
  real rx_phase;
  real apb_phase;

  initial begin : clock_plan
    test_mode = 1'b0;
    rx_period = 1.0;
    rx_phase = 0.13;
    apb_phase = 0.31;
    #0.0005;
    if (cfg[13][0]) begin
      test_mode = 1'b1;
      core_period = 10.0;
      rx_period = 10.0;
      rx_phase = 0.0;
      apb_phase = 0.0;
      $display("test mode: one 10 ns clock on all clock pins");
    end
  end

  initial begin : core_clock
    integer edges;
    clk_core = 1'b0;
    edges = 0;
    #0.001;
    forever begin
      edges = edges + 1;
      #(edges * core_period / 2.0 - $realtime) clk_core = ~clk_core;
    end
  end

  initial begin : rx_clock
    integer edges;
    clk_rx = 1'b0;
    edges = 0;
    #0.001;
    forever begin
      edges = edges + 1;
      #(rx_phase + edges * rx_period / 2.0 - $realtime) clk_rx = ~clk_rx;
    end
  end

  initial begin : apb_clock
    integer edges;
    clk_apb = 1'b0;
    edges = 0;
    #0.001;
    forever begin
      edges = edges + 1;
      #(apb_phase + edges * 5.0 - $realtime) clk_apb = ~clk_apb;
    end
  end

  always @(posedge clk_core) cyc <= cyc + 1;

  initial begin : watchdog
    #1;
    #(cfg[8] * 1000.0);
    fail($sformatf("watchdog: run not finished after %0d us", cfg[8]));
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================
  integer core_reset_reqs;
  integer core_reset_done;
  integer core_reset_len;
  reg [1:0] core_reset_trigger;
  integer rx_reset_reqs;
  integer rx_reset_done;
  integer rx_reset_len;
  reg     core_in_reset;
  reg     apb_in_reset;
  reg     reset_acted;

  // The reset pins fall just after time 0, so that the asynchronous
  // assertion acts before the first clock edge from any start state.
  initial begin : power_on_reset
    rst_core_n = 1'b1;
    rst_rx_n = 1'b1;
    rst_apb_n = 1'b1;
    #0.0002;
    rst_core_n = 1'b0;
    rst_rx_n = 1'b0;
    rst_apb_n = 1'b0;
    core_in_reset = 1'b1;
    apb_in_reset = 1'b1;
    reset_acted = 1'b0;
    core_reset_reqs = 0;
    core_reset_done = 0;
    core_reset_trigger = TRIGGER_NONE;
    rx_reset_reqs = 0;
    rx_reset_done = 0;
    repeat (3) @(posedge clk_apb);
    // A shift run leaves the output checkers off, because every output then
    // follows the scan data.
    reset_acted = !shift_run;
    repeat (20) @(posedge clk_rx);
    @(negedge clk_rx);
    rst_rx_n = 1'b1;
    repeat (20) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_in_reset = 1'b0;
    @(negedge clk_apb);
    rst_apb_n = 1'b1;
    apb_in_reset = 1'b0;
  end

  // Every input changes on a falling edge of its clock, so that no input
  // changes at an edge where the design samples it. Resets are asserted
  // between edges and released on a falling edge.
  // A triggered reset falls a third of a core cycle after the chosen
  // transmit-layer valid rose, so the next edge sees a message that was
  // due while the pin is already low.
  function automatic trigger_seen(input [1:0] trigger);
    begin
      case (trigger)
        TRIGGER_ACK:  trigger_seen = tx_ack_valid === 1'b1;
        TRIGGER_RACK: trigger_seen = tx_rack_valid === 1'b1;
        TRIGGER_FC:   trigger_seen = tx_fc_valid === 1'b1;
        default:      trigger_seen = 1'b1;
      endcase
    end
  endfunction

  function automatic string trigger_name(input [1:0] trigger);
    begin
      case (trigger)
        TRIGGER_ACK:  trigger_name = "tx_ack_valid";
        TRIGGER_RACK: trigger_name = "tx_rack_valid";
        default:      trigger_name = "tx_fc_valid";
      endcase
    end
  endfunction

  initial begin : core_reset_driver
    #2;
    forever begin
      wait (core_reset_reqs > core_reset_done);
      if (core_reset_trigger != TRIGGER_NONE) begin
        do begin
          @(posedge clk_core);
          #(core_period * 0.05);
        end while (!trigger_seen(core_reset_trigger));
        #(core_period / 3.0 - core_period * 0.05);
        $display("core reset %0.3f ns after %s rose", core_period / 3.0,
                 trigger_name(core_reset_trigger));
        core_reset_trigger = TRIGGER_NONE;
      end else begin
        @(posedge clk_core);
        #(core_period * 0.4);
      end
      rst_core_n = 1'b0;
      core_in_reset = 1'b1;
      new_epoch();
      repeat (core_reset_len) @(posedge clk_core);
      @(negedge clk_core);
      rst_core_n = 1'b1;
      core_in_reset = 1'b0;
      core_reset_done = core_reset_done + 1;
    end
  end

  initial begin : rx_reset_driver
    #2;
    forever begin
      wait (rx_reset_reqs > rx_reset_done);
      #0.37;
      rst_rx_n = 1'b0;
      repeat (rx_reset_len) @(posedge clk_rx);
      @(negedge clk_rx);
      rst_rx_n = 1'b1;
      rx_reset_done = rx_reset_done + 1;
    end
  end

  // ==========================================================================
  // Fabric ready
  // ==========================================================================
  reg [1:0] hdr_mode;
  reg [1:0] dat_mode;
  integer   ready_percent;

  initial begin
    hdr_mode = 2'd0;
    dat_mode = 2'd0;
    ready_percent = 50;
    fab_hdr_ready = 1'b1;
    fab_dat_ready = 1'b1;
  end

  function automatic ready_value(input [1:0] mode, input [31:0] draw);
    begin
      if (mode == 2'd0) ready_value = 1'b1;
      else if (mode == 2'd1) ready_value = 1'b0;
      else ready_value = (draw % 100) < ready_percent;
    end
  endfunction

  always @(negedge clk_core) begin : ready_driver
    reg [31:0] draw_hdr;
    reg [31:0] draw_dat;
    random_word(draw_hdr);
    random_word(draw_dat);
    fab_hdr_ready = ready_value(hdr_mode, draw_hdr);
    fab_dat_ready = ready_value(dat_mode, draw_dat);
  end

  // ==========================================================================
  // Expected streams and epochs
  // ==========================================================================
  integer epoch;
  integer hdr_idx;
  integer dw_idx;
  integer rack_idx;
  integer fc_idx;
  integer rel_ptr;
  integer start_ptr;
  integer hdr_end;
  integer dw_end;
  integer rack_end;
  integer fc_end;
  integer rel_end;
  integer hdr_accepted;

  integer ev_sent;
  integer ev_epoch_start;
  real    ev_time  [0:EVENTS_MAX-1];
  integer in_cyc   [0:RELS_MAX-1];
  integer out_cyc  [0:RELS_MAX-1];
  integer head_cyc [0:RELS_MAX-1];
  real    in_time  [0:RELS_MAX-1];
  real    out_time [0:RELS_MAX-1];
  real    head_time[0:RELS_MAX-1];

  reg     hdr_held;
  reg [127:0] hdr_held_value;
  reg     dat_held;
  reg [530:0] dat_held_value;

  reg     ack_seen;
  reg     epoch_message;
  reg [9:0] ack_last;
  real    ack_last_time;
  integer nak_count;
  integer ack_count;
  integer msg_serial;
  integer nak_serial [0:1023];
  integer ack_serial [0:1023];
  integer last_msg_serial;
  integer last_msg_cyc;
  reg     last_msg_nak;
  reg [9:0] last_msg_seq;
  integer nak_total;

  task automatic set_epoch(input integer number);
    begin
      hdr_idx  = cfg[16 + 5*number];
      dw_idx   = cfg[17 + 5*number];
      rack_idx = cfg[18 + 5*number];
      fc_idx   = cfg[19 + 5*number];
      rel_ptr  = cfg[20 + 5*number];
      start_ptr = rel_ptr;
      if (number + 1 < epoch_count) begin
        hdr_end  = cfg[21 + 5*number];
        dw_end   = cfg[22 + 5*number];
        rack_end = cfg[23 + 5*number];
        fc_end   = cfg[24 + 5*number];
        rel_end  = cfg[25 + 5*number];
      end else begin
        hdr_end  = hdr_total;
        dw_end   = dw_total;
        rack_end = rack_total;
        fc_end   = fc_total;
        rel_end  = rel_total;
      end
    end
  endtask

  // A core reset loses whatever the old epoch had in flight, so the check
  // moves on to the streams that the model gives after the reset.
  task automatic new_epoch();
    begin
      epoch = epoch + 1;
      if (epoch >= epoch_count) begin
        fail("core reset that the run data does not expected");
      end else begin
        $display("core reset at %0.3f ns: epoch %0d, %0d of %0d headers and %0d of %0d DWs were out",
                 $realtime, epoch, hdr_idx, hdr_end, dw_idx, dw_end);
        set_epoch(epoch);
      end
      ev_epoch_start = ev_sent;
      ack_seen = 1'b0;
      epoch_message = 1'b0;
      nak_count = 0;
      ack_count = 0;
      hdr_held = 1'b0;
      dat_held = 1'b0;
    end
  endtask

  initial begin : stream_setup
    integer i;
    #0.002;
    epoch = 0;
    set_epoch(0);
    hdr_accepted = 0;
    ev_sent = 0;
    ev_epoch_start = 0;
    hdr_held = 1'b0;
    dat_held = 1'b0;
    ack_seen = 1'b0;
    epoch_message = 1'b0;
    ack_last = 10'd0;
    ack_last_time = 0.0;
    nak_count = 0;
    ack_count = 0;
    msg_serial = 0;
    last_msg_serial = 0;
    last_msg_cyc = 0;
    last_msg_nak = 1'b0;
    last_msg_seq = 10'd0;
    nak_total = 0;
    for (i = 0; i < 1024; i = i + 1) begin
      nak_serial[i] = 0;
      ack_serial[i] = 0;
    end
    for (i = 0; i < RELS_MAX; i = i + 1) begin
      in_cyc[i] = -1;
      out_cyc[i] = -1;
      head_cyc[i] = -1;
    end
  end

  // ==========================================================================
  // Closed-loop far end
  // ==========================================================================
  localparam FAR_PHASES_MAX = 4;
  localparam FAR_LAP        = 1024;
  localparam FAR_IMAGES_MAX = FAR_PHASES_MAX * FAR_LAP;
  localparam FAR_FLITS_MAX  = 16384;
  localparam FAR_ERRORS_MAX = 32768;
  localparam FAR_MSGS_MAX   = 2048;
  localparam FAR_QUEUE      = 1024;
  localparam FAR_LIMIT      = 512;
  localparam FAR_TAIL_NS    = 1000;

  // sub-code in bits 59:56 of step code 15, which is a scan shift otherwise
  localparam SUB_FAR_END = 4'd1;

  localparam DISTURB_STALL  = 0;
  localparam DISTURB_LOSS   = 1;
  localparam DISTURB_ERRORS = 2;

  localparam LINE_GOOD = 2'd0;
  localparam LINE_CRC  = 2'd1;
  localparam LINE_FEC  = 2'd2;
  localparam LINE_LOST = 2'd3;

  reg [511:0] far_beat  [0:4*FAR_IMAGES_MAX-1];
  reg [15:0]  far_error [0:FAR_ERRORS_MAX-1];
  reg [31:0]  far_cfg   [0:16*FAR_PHASES_MAX-1];

  reg         far_on;
  reg         far_trace;
  integer     far_count;
  reg [9:0]   far_first;
  integer     far_sent;
  integer     far_acked;
  integer     far_port_acked;
  integer     far_good;
  real        far_bad_time;
  real        far_dup_time;
  real        far_progress;
  integer     far_delay_min;
  integer     far_delay_max;
  real        far_last_due;

  integer     far_copies [0:FAR_FLITS_MAX-1];
  reg         far_intact [0:FAR_FLITS_MAX-1];
  reg         far_queued [0:FAR_FLITS_MAX-1];
  integer     far_replay [0:FAR_QUEUE-1];
  integer     far_replay_head;
  integer     far_replay_tail;

  reg         far_msg_nak [0:FAR_MSGS_MAX-1];
  reg [9:0]   far_msg_seq [0:FAR_MSGS_MAX-1];
  real        far_msg_due [0:FAR_MSGS_MAX-1];
  integer     far_msg_head;
  integer     far_msg_tail;

  reg [31:0]  far_lap_mark [0:9*FAR_PHASES_MAX-1];
  integer     far_phases;
  integer     far_released [0:FAR_PHASES_MAX-1];

  initial begin : far_end_setup
    integer p;
    far_on = 1'b0;
    far_trace = $test$plusargs("far_trace");
    far_count = 0;
    far_first = 10'd0;
    far_sent = 0;
    far_acked = 0;
    far_port_acked = 0;
    far_good = 0;
    far_bad_time = -1.0e9;
    far_dup_time = -1.0e9;
    far_progress = 0.0;
    far_delay_min = 0;
    far_delay_max = 0;
    far_last_due = 0.0;
    far_replay_head = 0;
    far_replay_tail = 0;
    far_msg_head = 0;
    far_msg_tail = 0;
    far_phases = 0;
    for (p = 0; p < FAR_PHASES_MAX; p = p + 1) far_released[p] = 0;
    #0.003;
    if (cfg[14] > 0) begin
      $readmemh({folder, "farcfg.hex"}, far_cfg);
      $readmemh({folder, "farend.hex"}, far_beat);
      $readmemh({folder, "farerr.hex"}, far_error);
      $readmemh({folder, "farlap.hex"}, far_lap_mark);
      far_phases = cfg[14];
    end
  end

  // ==========================================================================
  // Far-end laps in the expected streams
  // ==========================================================================
  // The run data hold the first lap of each far-end phase, and the checkers
  // count entries over the whole run as if every lap were written out. An
  // entry of a later lap is the same entry of the first lap with its TLP,
  // header, DW and release numbers moved on by whole laps. Each phase has
  // nine marks: its first header, DW and released flit, their counts in one
  // lap, and their counts in the whole phase.
  localparam STREAM_HDR = 0;
  localparam STREAM_DW  = 1;
  localparam STREAM_REL = 2;

  function automatic integer lap_phase(input integer kind, input integer index);
    integer p;
    begin
      lap_phase = -1;
      for (p = 0; p < far_phases; p = p + 1) begin
        if (index >= far_lap_mark[9*p + kind] &&
            index < far_lap_mark[9*p + kind] + far_lap_mark[9*p + 6 + kind]) begin
          lap_phase = p;
        end
      end
    end
  endfunction

  // entries of stream field in the laps before the one that holds the entry
  function automatic integer lap_step(input integer kind, input integer index, input integer field);
    integer p;
    begin
      p = lap_phase(kind, index);
      if (p < 0) lap_step = 0;
      else lap_step = (index - far_lap_mark[9*p + kind]) / far_lap_mark[9*p + 3 + kind]
                      * far_lap_mark[9*p + 3 + field];
    end
  endfunction

  function automatic integer lap_slot(input integer kind, input integer index);
    integer p;
    begin
      lap_slot = index - lap_step(kind, index, kind);
      for (p = 0; p < far_phases; p = p + 1) begin
        if (index >= far_lap_mark[9*p + kind] + far_lap_mark[9*p + 6 + kind]) begin
          lap_slot = lap_slot - far_lap_mark[9*p + 6 + kind] + far_lap_mark[9*p + 3 + kind];
        end
      end
    end
  endfunction

  function automatic [127:0] hdr_entry(input integer index);
    begin
      hdr_entry = hdr_mem[lap_slot(STREAM_HDR, index)];
    end
  endfunction

  function automatic [63:0] dw_entry(input integer index);
    reg [63:0] word;
    begin
      word = dw_mem[lap_slot(STREAM_DW, index)];
      word[49:34] = word[49:34] + lap_step(STREAM_DW, index, STREAM_HDR);
      word[63:50] = word[63:50] + lap_step(STREAM_DW, index, STREAM_REL);
      dw_entry = word;
    end
  endfunction

  function automatic [65:0] rel_entry(input integer index);
    reg [65:0] word;
    integer headers;
    begin
      word = rel_mem[lap_slot(STREAM_REL, index)];
      headers = lap_step(STREAM_REL, index, STREAM_HDR);
      if (word[19:0] != NONE20) word[19:0] = word[19:0] + headers;
      if (word[41:20] != NONE22) word[41:20] = word[41:20] + lap_step(STREAM_REL, index, STREAM_DW);
      if (word[61:42] != NONE20) word[61:42] = word[61:42] + headers;
      rel_entry = word;
    end
  endfunction

  task automatic count_release(input integer index);
    integer p;
    begin
      p = lap_phase(STREAM_REL, index);
      if (p >= 0) far_released[p] = far_released[p] + 1;
    end
  endtask

  function automatic [9:0] far_seq(input integer ordinal);
    begin
      far_seq = far_first + ordinal[9:0];
    end
  endfunction

  // Each message is checked as it leaves the block, against what the far end
  // has put on the line, and reaches the far end after its delay in order.
  always @(posedge clk_core) begin : far_end_port
    reg [9:0] step;
    reg [9:0] offset;
    reg [31:0] draw;
    integer slot;
    real due;
    if (far_on && reset_acted && !core_in_reset && tx_ack_valid === 1'b1) begin
      if (!tx_ack_nak) begin
        step = tx_ack_seq + 10'd1 - far_seq(far_port_acked);
        if (step >= FAR_LIMIT) begin
          fail($sformatf("far end: ACK of %0d goes back behind the ACK of %0d", tx_ack_seq,
                         far_seq(far_port_acked) - 10'd1));
        end else if (far_port_acked + step > far_good) begin
          fail($sformatf("far end: ACK of %0d claims flit %0d, which has not been delivered good",
                         tx_ack_seq, far_seq(far_good)));
        end else begin
          far_port_acked = far_port_acked + step;
        end
      end else begin
        // A bad flit is NAKed with received, which can be the next new flit
        // once every flit sent so far is stored.
        offset = tx_ack_seq - far_seq(far_port_acked);
        if (offset > far_sent - far_port_acked ||
            (offset == far_sent - far_port_acked &&
             $realtime - far_bad_time > (SETTLE_CYCLES + 128) * core_period)) begin
          fail($sformatf("far end: NAK of %0d, which is ACKed or not sent (ACKed up to %0d, %0d sent)",
                         tx_ack_seq, far_seq(far_port_acked) - 10'd1, far_sent));
        end
      end

      if (far_trace) begin
        $display("far end: %s of %0d at %0.3f ns, %0d flits sent, %0d delivered, ACKed to %0d",
                 tx_ack_nak ? "NAK" : "ACK", tx_ack_seq, $realtime, far_sent, far_good, far_port_acked);
      end
      random_word(draw);
      due = $realtime + far_delay_min;
      if (far_delay_max > far_delay_min) due = due + draw % (far_delay_max - far_delay_min + 1);
      if (due < far_last_due) due = far_last_due;
      far_last_due = due;
      if (far_msg_tail - far_msg_head >= FAR_MSGS_MAX) begin
        fail($sformatf("far end: more than %0d messages on the way", FAR_MSGS_MAX));
      end else begin
        slot = far_msg_tail % FAR_MSGS_MAX;
        far_msg_nak[slot] = tx_ack_nak;
        far_msg_seq[slot] = tx_ack_seq;
        far_msg_due[slot] = due;
        far_msg_tail = far_msg_tail + 1;
      end
    end
  end

  task automatic far_queue(input integer ordinal);
    begin
      if (!far_queued[ordinal]) begin
        if (far_replay_tail - far_replay_head >= FAR_QUEUE) begin
          fail("far end: replay queue overflow");
        end else begin
          far_queued[ordinal] = 1'b1;
          far_replay[far_replay_tail % FAR_QUEUE] = ordinal;
          far_replay_tail = far_replay_tail + 1;
        end
      end
    end
  endtask

  // The far end ignores an ACK older than the last and a NAK of a flit that
  // it holds no longer or has not sent.
  task automatic far_take_messages();
    reg [9:0] step;
    reg [9:0] offset;
    integer slot;
    begin
      while (far_msg_head < far_msg_tail && far_msg_due[far_msg_head % FAR_MSGS_MAX] <= $realtime) begin
        slot = far_msg_head % FAR_MSGS_MAX;
        if (!far_msg_nak[slot]) begin
          step = far_msg_seq[slot] + 10'd1 - far_seq(far_acked);
          if (step != 10'd0 && step <= far_sent - far_acked) begin
            far_acked = far_acked + step;
            far_progress = $realtime;
          end
        end else begin
          offset = far_msg_seq[slot] - far_seq(far_acked);
          if (offset < far_sent - far_acked) far_queue(far_acked + offset);
        end
        far_msg_head = far_msg_head + 1;
      end
    end
  endtask

  task automatic far_idle_slot();
    integer b;
    begin
      for (b = 0; b < 4; b = b + 1) begin
        @(negedge clk_rx);
        drive_idle();
        @(posedge clk_rx);
      end
    end
  endtask

  // One copy of a flit in one slot. The error script gives the line's
  // damage to each of the first eight copies, and a clean line sends every
  // copy intact.
  task automatic far_send(input integer ordinal, input integer image_base, input integer error_base,
                          input reg clean);
    integer copy;
    integer b;
    reg [1:0] line;
    reg [15:0] damage;
    reg [511:0] data;
    reg [31:0] word;
    begin
      copy = far_copies[ordinal];
      far_copies[ordinal] = copy + 1;
      damage = far_error[error_base + ordinal];
      line = copy < 8 && !clean ? damage[2*copy +: 2] : LINE_GOOD;
      if (far_trace) begin
        $display("far end: flit %0d (%0d of the phase), copy %0d, line damage %0d at %0.3f ns",
                 far_seq(ordinal), ordinal, copy, line, $realtime);
      end
      for (b = 0; b < 4; b = b + 1) begin
        @(negedge clk_rx);
        if (b == 3 && line == LINE_LOST) begin
          drive_idle();
        end else begin
          data = far_beat[4 * (image_base + ordinal % FAR_LAP) + b];
          if (b == 3 && line == LINE_CRC) data[0] = ~data[0];
          random_word(word);
          rx_dat = data;
          rx_valid = 1'b1;
          rx_beat = b;
          rx_fec_uncorr = b == 3 ? line == LINE_FEC : word[0];
          rx_fec_corr = b == 3 ? 2'd0 : word[2:1];
          rx_par = {^data[511:256], ^data[255:0]};
        end
        @(posedge clk_rx);
      end
      if (line == LINE_CRC || line == LINE_FEC) begin
        far_bad_time = $realtime;
      end else if (line == LINE_GOOD) begin
        if (far_intact[ordinal]) far_dup_time = $realtime;
        far_intact[ordinal] = 1'b1;
        while (far_good < far_count && far_intact[far_good]) far_good = far_good + 1;
      end
    end
  endtask

  function automatic string far_name(input integer disturb);
    begin
      case (disturb)
        DISTURB_STALL: far_name = "stall";
        DISTURB_LOSS:  far_name = "lost_replay";
        default:       far_name = "line_errors";
      endcase
    end
  endfunction

  // The far end sends one flit every four rx cycles, a NAKed flit before any
  // new one, and a new flit only while fewer than 512 are unacknowledged.
  // The rate is the advance of the ACKs at the port over a window that
  // starts a set time after the disturbance has ended.
  task automatic far_end_phase(input integer index);
    integer w;
    integer image_base;
    integer error_base;
    integer timer;
    integer disturb;
    integer stall_at;
    integer stall_length;
    integer lost;
    integer window_from;
    integer window_to;
    integer threshold;
    integer before_from;
    integer before_to;
    integer stall_state;
    integer ordinal;
    integer i;
    integer expiries;
    integer copies;
    integer acked_from;
    integer before_acked;
    reg     from_taken;
    reg     to_taken;
    reg     before_taken;
    reg     before_done;
    real    start;
    real    quiet_at;
    real    last_new;
    real    taken_at;
    real    before_at;
    real    rate;
    real    ends;
    begin
      w = 16 * index;
      image_base    = far_cfg[w];
      far_count     = far_cfg[w+1];
      far_first     = far_cfg[w+2];
      far_delay_min = far_cfg[w+3];
      far_delay_max = far_cfg[w+4];
      timer         = far_cfg[w+5];
      disturb       = far_cfg[w+6];
      stall_at      = far_cfg[w+7];
      stall_length  = far_cfg[w+8];
      lost          = far_cfg[w+9];
      window_from   = far_cfg[w+10];
      window_to     = far_cfg[w+11];
      threshold     = far_cfg[w+12];
      error_base    = far_cfg[w+13];
      before_from   = far_cfg[w+14];
      before_to     = far_cfg[w+15];
      if (index >= cfg[14] || far_count > FAR_FLITS_MAX) begin
        fail($sformatf("run data: far-end phase %0d of %0d, %0d flits", index, cfg[14], far_count));
      end
      if (!ack_seen || ack_last != far_first - 10'd1) begin
        fail($sformatf("run data: far end starts at %0d with the last ACK at %0d", far_first, ack_last));
      end

      for (i = 0; i < far_count; i = i + 1) begin
        far_copies[i] = 0;
        far_intact[i] = 1'b0;
        far_queued[i] = 1'b0;
      end
      far_sent = 0;
      far_acked = 0;
      far_port_acked = 0;
      far_good = 0;
      far_bad_time = -1.0e9;
      far_replay_head = 0;
      far_replay_tail = 0;
      far_msg_head = 0;
      far_msg_tail = 0;
      far_last_due = 0.0;
      start = $realtime;
      far_progress = start;
      quiet_at = -1.0;
      if (disturb == DISTURB_ERRORS) quiet_at = start;
      if (disturb == DISTURB_STALL) quiet_at = start + stall_at + stall_length;
      last_new = -1.0;
      stall_state = 0;
      expiries = 0;
      copies = 0;
      from_taken = 1'b0;
      to_taken = 1'b0;
      before_taken = 1'b0;
      before_done = before_to <= before_from;
      $display("far end from %0d: %0d flits, delay %0d to %0d ns, replay timer %0d ns, %s",
               far_first, far_count, far_delay_min, far_delay_max, timer, far_name(disturb));
      far_on = 1'b1;

      while (far_acked < far_count) begin
        far_take_messages();

        // fabric stall
        if (disturb == DISTURB_STALL && stall_state == 0 && $realtime >= start + stall_at) begin
          hdr_mode = 2'd1;
          dat_mode = 2'd1;
          stall_state = 1;
          $display("far end: both ready inputs low at %0.3f ns", $realtime);
        end
        if (stall_state == 1 && $realtime >= start + stall_at + stall_length) begin
          hdr_mode = 2'd0;
          dat_mode = 2'd0;
          stall_state = 2;
          $display("far end: both ready inputs high at %0.3f ns", $realtime);
        end

        // replay timer
        if (timer > 0 && far_acked < far_sent && $realtime - far_progress >= timer) begin
          for (i = far_acked; i < far_sent; i = i + 1) far_queue(i);
          far_progress = $realtime;
          expiries = expiries + 1;
        end

        // rate before the disturbance
        if (!before_done && !before_taken && $realtime >= start + before_from) begin
          before_acked = far_port_acked;
          before_at = $realtime;
          before_taken = 1'b1;
        end
        if (!before_done && before_taken && $realtime >= start + before_to) begin
          rate = (far_port_acked - before_acked) * 1000.0 / ($realtime - before_at);
          $display("FIGURE acks_per_us_before_%s %0.1f", far_name(disturb), rate);
          if (rate < threshold) begin
            fail($sformatf("far end: %0.1f flits/us acknowledged before the disturbance, below %0d",
                           rate, threshold));
          end
          before_done = 1'b1;
        end

        // rate after the disturbance
        if (quiet_at >= 0.0 && !from_taken && $realtime >= quiet_at + window_from) begin
          acked_from = far_port_acked;
          taken_at = $realtime;
          from_taken = 1'b1;
        end
        if (from_taken && !to_taken && $realtime >= quiet_at + window_to) begin
          rate = (far_port_acked - acked_from) * 1000.0 / ($realtime - taken_at);
          to_taken = 1'b1;
          $display("far end: ACKs advanced by %0d flits from %0.3f to %0.3f ns, %0.3f to %0.3f us after the disturbance",
                   far_port_acked - acked_from, taken_at, $realtime,
                   (taken_at - quiet_at) / 1000.0, ($realtime - quiet_at) / 1000.0);
          $display("FIGURE acks_per_us_after_%s %0.1f", far_name(disturb), rate);
          if (last_new >= 0.0 && last_new < $realtime) begin
            fail("run data: the far end ran out of new flits inside the window");
          end
          if (rate < threshold) begin
            fail($sformatf("far end: %0.1f flits/us acknowledged %0d to %0d us after the %s, below %0d",
                           rate, window_from / 1000, window_to / 1000, far_name(disturb), threshold));
            $display("BENCH FAIL");
            $finish;
          end
        end

        // next slot: replays first, then a new flit within the limit
        ordinal = -1;
        while (ordinal < 0 && far_replay_head < far_replay_tail) begin
          i = far_replay[far_replay_head % FAR_QUEUE];
          far_replay_head = far_replay_head + 1;
          far_queued[i] = 1'b0;
          if (i >= far_acked) ordinal = i;
        end
        if (ordinal < 0 && far_sent < far_count && far_sent - far_acked < FAR_LIMIT) begin
          ordinal = far_sent;
          far_sent = far_sent + 1;
          if (far_sent == far_count) last_new = $realtime;
        end
        if (ordinal >= 0) begin
          far_send(ordinal, image_base, error_base, disturb == DISTURB_ERRORS && to_taken);
          copies = copies + 1;
          if (disturb == DISTURB_LOSS && quiet_at < 0.0 && ordinal == lost && far_intact[lost]) begin
            quiet_at = $realtime;
            $display("far end: flit %0d delivered at %0.3f ns after %0d copies", far_seq(lost),
                     $realtime, far_copies[lost]);
          end
        end else begin
          far_idle_slot();
        end
      end

      // Messages still on the way are checked and then dropped.
      ends = $realtime + far_delay_max + FAR_TAIL_NS;
      while ($realtime < ends) begin
        far_take_messages();
        far_idle_slot();
      end
      far_on = 1'b0;
      $display("far end: %0d flits in %0d copies, %0d replay timer expiries, done at %0.3f ns",
               far_count, copies, expiries, $realtime);
      if (!to_taken) fail("run data: the far end finished before the end of its window");
    end
  endtask

  // ==========================================================================
  // Ports in reset
  // ==========================================================================
  // Checked at every edge from time 0, power-on reset included, since the
  // reset pins act asynchronously and no output may wait for a clock edge.
  always @(posedge clk_core) begin : core_reset_gate
    if (!shift_run && rst_core_n === 1'b0) begin
      if ({fab_hdr_valid, fab_dat_valid, tx_ack_valid, tx_rack_valid, tx_fc_valid} !== 5'b0) begin
        fail($sformatf("valid output high at a core edge with rst_core_n low: fab_hdr %b fab_dat %b tx_ack %b tx_rack %b tx_fc %b",
                       fab_hdr_valid, fab_dat_valid, tx_ack_valid, tx_rack_valid, tx_fc_valid));
      end
    end
  end

  always @(posedge clk_apb) begin : apb_reset_gate
    if (!shift_run && rst_apb_n === 1'b0 && apb_pready !== 1'b0) begin
      fail($sformatf("apb_pready %b at an APB edge with rst_apb_n low", apb_pready));
    end
  end

  // ==========================================================================
  // ACK/NAK legality
  // ==========================================================================
  function automatic integer sweep_of(input integer index);
    reg [9:0] start_value;
    reg [9:0] end_value;
    reg [9:0] slots;
    begin
      start_value = ev_mem[index][9:0];
      end_value = ev_mem[index][19:10];
      slots = end_value - start_value;
      sweep_of = slots;
    end
  endfunction

  // The state after event j can still be the current one at this time
  // until event j+1 has had time to act.
  function automatic possible_state(input integer j);
    real ends;
    begin
      if (j + 1 >= ev_sent) begin
        possible_state = 1'b1;
      end else begin
        ends = ev_time[j+1] + (SETTLE_CYCLES + sweep_of(j+1)) * core_period;
        possible_state = $realtime < ends;
      end
    end
  endfunction

  // A flit is open while it lies from received up to highest and is not
  // stored. It is missing while open and inside the window of the highest
  // release that the state allows.
  function automatic nak_open(input [191:0] state, input [9:0] seq);
    reg [9:0] lead;
    reg [9:0] known;
    begin
      lead = seq - state[19:10];
      known = state[49:40] + 10'd1 - state[19:10];
      nak_open = state[21] && lead < known && !state[64 + seq[6:0]];
    end
  endfunction

  function automatic nak_missing(input [191:0] state, input [9:0] seq);
    reg [9:0] distance;
    begin
      distance = seq - state[59:50];
      nak_missing = nak_open(state, seq) && distance < 10'd128;
    end
  endfunction

  function automatic nak_legal(input [9:0] seq);
    integer j;
    reg [191:0] state;
    begin
      nak_legal = 1'b0;
      for (j = ev_sent - 1; j >= ev_epoch_start && j >= ev_sent - 200; j = j - 1) begin
        state = ev_mem[j];
        if (possible_state(j) && ((state[22] && state[19:10] == seq) || nak_missing(state, seq))) begin
          nak_legal = 1'b1;
        end
      end
    end
  endfunction

  // NAK order
  integer nak_restarts;
  integer nak_round [0:1023];
  integer nak_event [0:1023];

  initial begin : nak_order_setup
    integer i;
    nak_restarts = 0;
    for (i = 0; i < 1024; i = i + 1) begin
      nak_round[i] = -1;
      nak_event[i] = -1;
    end
  end

  // Only a NAK of received sends the NAK pointer back, so a flit is NAKed
  // again only after such a NAK, or as a new flit of the same number once
  // the old one was stored or passed. Any NAK that can name received of a
  // current state counts as one.
  function automatic nak_repeated(input [9:0] seq);
    integer j;
    reg restart;
    reg renewed;
    reg [191:0] state;
    begin
      restart = 1'b0;
      for (j = ev_sent - 1; j >= ev_epoch_start && j >= ev_sent - 200; j = j - 1) begin
        state = ev_mem[j];
        if (possible_state(j) && state[21] && state[19:10] == seq) begin
          restart = 1'b1;
        end
      end
      nak_repeated = 1'b0;
      if (!restart && nak_round[seq] == nak_restarts && nak_event[seq] >= ev_epoch_start) begin
        renewed = 1'b0;
        for (j = nak_event[seq] > ev_epoch_start ? nak_event[seq] - 1 : ev_epoch_start;
             j < ev_sent && !renewed; j = j + 1) begin
          state = ev_mem[j];
          if (!nak_open(state, seq)) begin
            renewed = 1'b1;
          end
        end
        nak_repeated = !renewed;
      end
      if (restart) nak_restarts = nak_restarts + 1;
      nak_round[seq] = nak_restarts;
      nak_event[seq] = ev_sent;
    end
  endfunction

  function automatic ack_legal(input [9:0] seq);
    integer j;
    reg [39:0] state;
    reg [9:0] next;
    begin
      ack_legal = 1'b0;
      next = seq + 10'd1;
      for (j = ev_sent - 1; j >= ev_epoch_start && j >= ev_sent - 200; j = j - 1) begin
        state = ev_mem[j];
        if (possible_state(j) && state[21] && next == state[19:10]) begin
          ack_legal = 1'b1;
        end
      end
    end
  endfunction

  function automatic first_ack_legal(input [9:0] seq);
    integer j;
    reg [39:0] state;
    reg found;
    begin
      first_ack_legal = 1'b0;
      found = 1'b0;
      for (j = ev_epoch_start; j < ev_sent && !found; j = j + 1) begin
        state = ev_mem[j];
        if (state[21]) begin
          found = 1'b1;
          first_ack_legal = state[19:10] == seq + 10'd1;
        end
      end
    end
  endfunction

  // An ACK is repeated only after a duplicate that can have acted since the
  // previous ACK was decided, two core edges before the checker saw it. In a
  // far-end phase a duplicate is a good copy of a flit already delivered
  // intact, which also covers a replay of a stored flit.
  function automatic ack_repeat_legal();
    integer j;
    real since;
    begin
      since = ack_last_time - (SETTLE_CYCLES + 2) * core_period;
      ack_repeat_legal = far_dup_time >= since;
      for (j = ev_sent - 1; j >= ev_epoch_start && ev_time[j] >= since && !ack_repeat_legal; j = j - 1) begin
        if (ev_mem[j][39]) ack_repeat_legal = 1'b1;
      end
    end
  endfunction

  always @(posedge clk_core) begin : ack_checker
    reg [9:0] step;
    if (reset_acted && !core_in_reset) begin
      if (tx_ack_valid !== 1'b0 && tx_ack_valid !== 1'b1) begin
        fail("tx_ack_valid unknown");
      end else if (tx_ack_valid) begin
        msg_serial = msg_serial + 1;
        last_msg_serial = msg_serial;
        last_msg_cyc = cyc;
        last_msg_nak = tx_ack_nak;
        last_msg_seq = tx_ack_seq;
        if (!epoch_message) begin
          epoch_message = 1'b1;
          if (tx_ack_nak || !first_ack_legal(tx_ack_seq)) begin
            fail($sformatf("first message after synchronization is %s of %0d, not an ACK of the boundary NOP's number",
                           tx_ack_nak ? "a NAK" : "an ACK", tx_ack_seq));
          end
        end
        if (tx_ack_nak) begin
          nak_count = nak_count + 1;
          nak_total = nak_total + 1;
          nak_serial[tx_ack_seq] = msg_serial;
          if (!far_on && !nak_legal(tx_ack_seq)) begin
            fail($sformatf("NAK of %0d names no missing flit of any state of the last %0d cycles",
                           tx_ack_seq, SETTLE_CYCLES));
          end else if (!far_on && nak_repeated(tx_ack_seq)) begin
            fail($sformatf("NAK of %0d sent again with no NAK of received in between",
                           tx_ack_seq));
          end
        end else begin
          ack_count = ack_count + 1;
          ack_serial[tx_ack_seq] = msg_serial;
          if (!far_on && !ack_legal(tx_ack_seq)) begin
            fail($sformatf("ACK of %0d claims a flit not yet received in order", tx_ack_seq));
          end
          step = tx_ack_seq - ack_last;
          if (ack_seen && step[9]) begin
            fail($sformatf("ACK went back from %0d to %0d", ack_last, tx_ack_seq));
          end else if (ack_seen && step == 10'd0 && !ack_repeat_legal()) begin
            fail($sformatf("ACK of %0d sent again with no duplicate since the last ACK", tx_ack_seq));
          end
          ack_seen = 1'b1;
          ack_last = tx_ack_seq;
          ack_last_time = $realtime;
        end
      end
    end
  end

  // ==========================================================================
  // Forwarded ACK/NAK and flow control
  // ==========================================================================
  always @(posedge clk_core) begin : forward_checker
    reg [10:0] seen;
    reg [22:0] fc_seen;
    if (reset_acted && !core_in_reset) begin
      if (tx_rack_valid !== 1'b0 && tx_rack_valid !== 1'b1) fail("tx_rack_valid unknown");
      if (tx_fc_valid !== 1'b0 && tx_fc_valid !== 1'b1) fail("tx_fc_valid unknown");
      if (tx_rack_valid === 1'b1) begin
        seen = {tx_rack_nak, tx_rack_seq};
        if (rack_idx >= rack_end) begin
          fail($sformatf("tx_rack message %0d (nak %0d seq %0d) beyond the %0d expected",
                         rack_idx, seen[10], seen[9:0], rack_end));
        end else if (seen !== rack_mem[rack_idx]) begin
          fail($sformatf("tx_rack message %0d: expected nak %0d seq %0d, seen nak %0d seq %0d",
                         rack_idx, rack_mem[rack_idx][10], rack_mem[rack_idx][9:0], seen[10], seen[9:0]));
        end
        rack_idx = rack_idx + 1;
      end
      if (tx_fc_valid === 1'b1) begin
        fc_seen = {tx_fc_data, tx_fc_hdr, tx_fc_type};
        if (fc_idx >= fc_end) begin
          fail($sformatf("tx_fc message %0d beyond the %0d expected", fc_idx, fc_end));
        end else if (fc_seen !== fc_mem[fc_idx]) begin
          fail($sformatf("tx_fc message %0d: expected type %0d hdr %0d data %0d, seen type %0d hdr %0d data %0d",
                         fc_idx, fc_mem[fc_idx][2:0], fc_mem[fc_idx][10:3], fc_mem[fc_idx][22:11],
                         tx_fc_type, tx_fc_hdr, tx_fc_data));
        end
        fc_idx = fc_idx + 1;
      end
    end
  end

  // ==========================================================================
  // Fabric streams
  // ==========================================================================
  function automatic integer dwen_count(input [15:0] dwen);
    integer i;
    begin
      dwen_count = -1;
      for (i = 1; i <= 16; i = i + 1) begin
        if (dwen == ((17'h1 << i) - 1)) dwen_count = i;
      end
    end
  endfunction

  always @(posedge clk_core) begin : fabric_checker
    integer count;
    integer i;
    reg [63:0] expect_dw;
    reg sop_expect;
    reg eop_expect;
    reg [15:0] tlp_last;
    reg [65:0] rel_word;
    reg done;
    integer hdr_before;
    if (reset_acted && !core_in_reset) begin
      if (fab_hdr_valid !== 1'b0 && fab_hdr_valid !== 1'b1) fail("fab_hdr_valid unknown");
      if (fab_dat_valid !== 1'b0 && fab_dat_valid !== 1'b1) fail("fab_dat_valid unknown");

      // valid outputs hold under back-pressure
      if (hdr_held && (fab_hdr_valid !== 1'b1 || fab_hdr !== hdr_held_value)) begin
        fail("header withdrawn or changed while not accepted");
      end
      if (dat_held && (fab_dat_valid !== 1'b1 ||
                       {fab_dat, fab_dat_sop, fab_dat_eop, fab_dat_dwen} !== dat_held_value)) begin
        fail("data beat withdrawn or changed while not accepted");
      end
      hdr_held = fab_hdr_valid === 1'b1 && !fab_hdr_ready;
      hdr_held_value = fab_hdr;
      dat_held = fab_dat_valid === 1'b1 && !fab_dat_ready;
      dat_held_value = {fab_dat, fab_dat_sop, fab_dat_eop, fab_dat_dwen};

      // header stream
      hdr_before = hdr_idx;
      if (fab_hdr_valid === 1'b1 && fab_hdr_ready) begin
        if (hdr_idx >= hdr_end) begin
          fail($sformatf("header %0d beyond the %0d expected: %h", hdr_idx, hdr_end, fab_hdr));
        end else if (fab_hdr !== hdr_entry(hdr_idx)) begin
          fail($sformatf("header %0d: expected %h, seen %h", hdr_idx, hdr_entry(hdr_idx), fab_hdr));
        end
        hdr_idx = hdr_idx + 1;
        hdr_accepted = hdr_accepted + 1;
      end

      // a beat is offered only once the headers of the TLPs that start in it
      // were accepted in an earlier cycle
      if (fab_dat_valid === 1'b1) begin
        count = dwen_count(fab_dat_dwen);
        for (i = 0; i < count && dw_idx + i < dw_end; i = i + 1) begin
          expect_dw = dw_entry(dw_idx + i);
          if (expect_dw[32] && expect_dw[49:34] >= hdr_before) begin
            fail($sformatf("data beat with the first DW of TLP %0d offered before its header was accepted (%0d headers out)",
                           expect_dw[49:34], hdr_before));
            i = count;
          end
        end
      end

      // data stream, compared DW by DW
      if (fab_dat_valid === 1'b1 && fab_dat_ready) begin
        count = dwen_count(fab_dat_dwen);
        if (count < 0) begin
          fail($sformatf("fab_dat_dwen %h is not contiguous from DW 0", fab_dat_dwen));
          count = 16;
        end
        sop_expect = 1'b0;
        eop_expect = 1'b0;
        tlp_last = 16'd0;
        for (i = 0; i < count; i = i + 1) begin
          if (dw_idx + i >= dw_end) begin
            if (i == 0) fail($sformatf("data beat beyond the %0d DWs expected", dw_end));
          end else begin
            expect_dw = dw_entry(dw_idx + i);
            if (fab_dat[32*i +: 32] !== expect_dw[31:0]) begin
              fail($sformatf("payload DW %0d (beat DW %0d): expected %h, seen %h",
                             dw_idx + i, i, expect_dw[31:0], fab_dat[32*i +: 32]));
            end
            sop_expect = sop_expect | expect_dw[32];
            eop_expect = eop_expect | expect_dw[33];
            tlp_last = expect_dw[49:34];
            if (i == count - 1 && count < 16 && !expect_dw[33]) begin
              fail($sformatf("partly filled beat (%0d DWs) does not end a TLP at DW %0d", count, dw_idx + i));
            end
          end
        end
        if (dw_idx < dw_end) begin
          if (fab_dat_sop !== sop_expect) begin
            fail($sformatf("fab_dat_sop %b, expected %b for DWs %0d to %0d", fab_dat_sop, sop_expect,
                           dw_idx, dw_idx + count - 1));
          end
          if (fab_dat_eop !== eop_expect) begin
            fail($sformatf("fab_dat_eop %b, expected %b for DWs %0d to %0d", fab_dat_eop, eop_expect,
                           dw_idx, dw_idx + count - 1));
          end
          if (tlp_last >= hdr_idx) begin
            fail($sformatf("data of TLP %0d accepted before its header (%0d headers out)", tlp_last, hdr_idx));
          end
        end
        dw_idx = dw_idx + count;
      end

      // first output of each released flit
      done = 1'b0;
      while (!done && rel_ptr < rel_end) begin
        rel_word = rel_entry(rel_ptr);
        if (rel_word[19:0] == NONE20 && rel_word[41:20] == NONE22) begin
          count_release(rel_ptr);
          rel_ptr = rel_ptr + 1;
        end else if ((rel_word[19:0] != NONE20 && hdr_idx > rel_word[19:0]) ||
                     (rel_word[41:20] != NONE22 && dw_idx > rel_word[41:20])) begin
          out_cyc[rel_ptr] = cyc;
          out_time[rel_ptr] = $realtime - core_period;
          count_release(rel_ptr);
          rel_ptr = rel_ptr + 1;
        end else begin
          done = 1'b1;
        end
      end
      done = 1'b0;
      while (!done && start_ptr < rel_end) begin
        rel_word = rel_entry(start_ptr);
        if (rel_word[61:42] == NONE20) begin
          start_ptr = start_ptr + 1;
        end else if (hdr_idx > rel_word[61:42]) begin
          head_cyc[start_ptr] = cyc;
          head_time[start_ptr] = $realtime - core_period;
          start_ptr = start_ptr + 1;
        end else begin
          done = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================
  integer apb_queue [0:APBS_MAX-1];
  integer apb_tail;
  integer apb_head;
  integer race_at_setup;
  integer race_at_done;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;
    apb_tail = 0;
    apb_head = 0;
    race_at_setup = 0;
    race_at_done = 0;
  end

  function automatic integer ops_apb_index(input integer position);
    begin
      ops_apb_index = apb_queue[position];
    end
  endfunction

  task automatic apb_reset(input integer cycles);
    begin
      #3.0;
      rst_apb_n = 1'b0;
      apb_in_reset = 1'b1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      repeat (cycles) @(posedge clk_apb);
      @(negedge clk_apb);
      rst_apb_n = 1'b1;
      apb_in_reset = 1'b0;
    end
  endtask

  task automatic apb_transfer(input [99:0] entry);
    reg [11:0] addr;
    reg        write;
    reg        expect_err;
    reg        at_once;
    reg        check;
    reg [3:0]  kind;
    reg [31:0] data;
    reg [31:0] mask;
    reg [31:0] expected;
    reg [31:0] rdata;
    reg [31:0] junk;
    reg        slverr;
    integer    waits;
    integer    low;
    integer    high;
    integer    count_at_setup;
    reg        finished;
    begin
      addr = entry[11:0];
      write = entry[12];
      expect_err = entry[13];
      at_once = entry[14];
      check = entry[15];
      kind = entry[19:16];
      data = entry[51:20];
      mask = entry[83:52];

      // setup phase in this cycle, called on a falling edge
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = addr;
      apb_pwdata = write ? data : 32'hDEAD_BEEF;
      if (kind == APB_CLEAR_RACE) race_at_setup = hdr_accepted;
      count_at_setup = kind == APB_NAK_COUNT ? nak_count : ack_count;
      @(posedge clk_apb);

      // A core reset that starts about one core cycle after the setup edge
      // meets the request in the core domain, before the core answers it.
      if (kind == APB_CORE_RESET) begin
        core_reset_len = entry[99:84];
        core_reset_reqs = core_reset_reqs + 1;
      end
      @(negedge clk_apb);
      apb_penable = 1'b1;
      if (kind == APB_RESET_HOLD) begin
        // The access stays on the bus through the reset and must be
        // answered only after the reset has passed its synchronizer.
        rst_apb_n = 1'b0;
        apb_in_reset = 1'b1;
        repeat (entry[99:84]) @(posedge clk_apb);
        @(negedge clk_apb);
        rst_apb_n = 1'b1;
        apb_in_reset = 1'b0;
      end
      if (kind == APB_RESET_ABORT) begin
        @(posedge clk_apb);
        apb_reset(entry[99:84]);
      end else begin
        waits = 0;
        finished = 1'b0;
        while (!finished) begin
          @(posedge clk_apb);
          waits = waits + 1;
          if (apb_pready === 1'b1) begin
            finished = 1'b1;
            if (kind == APB_RESET_HOLD && waits <= 2) begin
              fail($sformatf("APB access to %h under way at the APB reset answered %0d cycles after the reset pin rose, before its synchronizer passed",
                             addr, waits));
            end
          end else if (apb_pready !== 1'b0) begin
            fail($sformatf("apb_pready unknown in an access to %h", addr));
            finished = 1'b1;
          end else if (waits > 64) begin
            fail($sformatf("APB access to %h not complete after 64 cycles", addr));
            finished = 1'b1;
          end
        end
        rdata = apb_prdata;
        slverr = apb_pslverr;
        @(negedge clk_apb);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        random_word(junk);
        apb_paddr = junk[11:0];
        apb_pwdata = junk;
        if (at_once && waits != 1) begin
          fail($sformatf("APB access to %h took %0d access cycles, expected to complete at once", addr, waits));
        end
        if (kind == APB_CROSSING && waits < 2) begin
          fail($sformatf("APB access to %h complete at once, expected an answer from the core", addr));
        end
        if (!write && slverr === 1'b1 && rdata !== 32'd0) begin
          fail($sformatf("APB read %h ended with pslverr and read data %h, not 0", addr, rdata));
        end
        // An access that a core reset meets is refused if the core would
        // refuse it too, so an error expected of it is still checked.
        if (kind == APB_ANY_END || (kind == APB_CORE_RESET && !expect_err)) begin
          // either outcome is allowed; completing at all is the check
        end else if (slverr !== expect_err) begin
          fail($sformatf("APB %s %h: pslverr %b, expected %b", write ? "write" : "read", addr, slverr, expect_err));
        end
        if (!write) begin
          case (kind)
            APB_NAK_COUNT: begin
              expected = nak_count;
              check = 1'b1;
              mask = 32'hFFFF_FFFF;
            end
            APB_ACK_COUNT: begin
              expected = ack_count;
              check = 1'b1;
              mask = 32'hFFFF_FFFF;
            end
            default: expected = entry[51:20];
          endcase
          if (kind == APB_ANY_END) begin
          end else if (kind == APB_CORE_RESET) begin
            $display("APB read %h met by a core reset: pslverr %b, read data %h", addr, slverr, rdata);
            if (slverr !== 1'b1 && rdata !== expected && rdata !== 32'd0) begin
              fail($sformatf("APB read %h met by a core reset: %h, expected %h or 0", addr, rdata, expected));
            end
          end else if (kind == APB_RACE_READ) begin
            low = hdr_accepted - race_at_done;
            high = hdr_accepted - race_at_setup;
            if (rdata < low || rdata > high) begin
              fail($sformatf("counter at %h after a clear: %0d, expected %0d to %0d", addr, rdata, low, high));
            end
          end else if (kind == APB_NAK_COUNT || kind == APB_ACK_COUNT) begin
            // messages can leave while the read crosses to the core
            if (rdata < count_at_setup || rdata > expected) begin
              fail($sformatf("APB read %h: %0d messages counted, %0d to %0d seen at the port during the access",
                             addr, rdata, count_at_setup, expected));
            end
          end else if (check && ((rdata & mask) !== (expected & mask))) begin
            fail($sformatf("APB read %h: expected %h (mask %h), seen %h", addr, expected, mask, rdata));
          end
        end else begin
          if (kind == APB_CLEAR_RACE) race_at_done = hdr_accepted;
          if (addr == 12'h128 && !expect_err) nak_count = 0;
          if (addr == 12'h12C && !expect_err) ack_count = 0;
        end
      end
    end
  endtask

  initial begin : apb_master
    #2;
    @(negedge clk_apb);
    forever begin
      @(negedge clk_apb);
      while (apb_head < apb_tail) begin
        if (apb_mem[ops_apb_index(apb_head)][19:16] == APB_RESET_ONLY) begin
          apb_reset(apb_mem[ops_apb_index(apb_head)][99:84]);
        end else if (apb_mem[ops_apb_index(apb_head)][19:16] == APB_IDLE) begin
          repeat (apb_mem[ops_apb_index(apb_head)][99:84]) @(negedge clk_apb);
        end else begin
          apb_transfer(apb_mem[ops_apb_index(apb_head)]);
        end
        apb_head = apb_head + 1;
      end
    end
  end

  // ==========================================================================
  // Scan shift
  // ==========================================================================
  localparam SHIFT_MAX = 16384;

  reg [7:0] shift_sent [0:SHIFT_MAX-1];
  reg [7:0] shift_seen [0:SHIFT_MAX-1];

  initial begin
    scan_in = 8'h00;
    scan_en = 1'b0;
  end

  // The run data of a shift run is one shift step, on the test clock.
  task automatic shift_plan();
    integer i;
    begin
      shift_run = 1'b1;

      // longest chain as stitched
      chain_length = 2363;
      if ($value$plusargs("chain_length=%d", chain_length)) begin
        $display("chains of %0d flops", chain_length);
      end
      if (2 * chain_length > SHIFT_MAX) begin
        fail($sformatf("chain length %0d over the bench's limit of %0d", chain_length, SHIFT_MAX / 2));
        chain_length = SHIFT_MAX / 2;
      end

      // steps, watchdog at about twice the run in us, test mode
      for (i = 0; i < 64; i = i + 1) cfg[i] = 32'd0;
      cfg[0] = 32'd2;
      cfg[8] = 20 + chain_length / 25;
      cfg[13] = 32'd1;
      ops[0] = {OP_SHIFT, 60'd0};
      ops[1] = {OP_END, 60'd0};
    end
  endtask

  // Random data is shifted in for one load of the longest chain and then
  // for one more, the window in which every flop shifts random data. Each
  // chain is then matched against scan_in delayed by one load, give or take
  // a flop, in either polarity. The RTL has no chains, so a chain that does
  // not follow is reported and not failed.
  task automatic shift_chains();
    integer cycle;
    integer chain;
    integer delay;
    integer passing;
    integer same;
    integer inverse;
    reg [31:0] word;
    reg found;
    begin
      @(negedge clk_core);
      scan_en = 1'b1;
      $display("scan shift of %0d cycles from %0.3f ns", 2 * chain_length, $realtime);
      for (cycle = 0; cycle < 2 * chain_length; cycle = cycle + 1) begin
        if (cycle == chain_length) $display("FIGURE shift_window_from_ns %0.3f", $realtime);
        shift_seen[cycle] = scan_out;
        random_word(word);
        scan_in = word[7:0];
        shift_sent[cycle] = word[7:0];
        @(negedge clk_core);
      end
      $display("FIGURE shift_window_to_ns %0.3f", $realtime);
      scan_en = 1'b0;
      scan_in = 8'h00;

      passing = 0;
      for (chain = 0; chain < 8; chain = chain + 1) begin
        found = 1'b0;
        for (delay = chain_length - 1; delay <= chain_length + 1 && !found; delay = delay + 1) begin
          same = 0;
          inverse = 0;
          for (cycle = chain_length + 1; cycle < 2 * chain_length; cycle = cycle + 1) begin
            if (shift_seen[cycle][chain] === shift_sent[cycle - delay][chain]) same = same + 1;
            if (shift_seen[cycle][chain] === ~shift_sent[cycle - delay][chain]) inverse = inverse + 1;
          end
          if (same == chain_length - 1 || inverse == chain_length - 1) begin
            found = 1'b1;
            passing = passing + 1;
            $display("scan chain %0d follows scan_in after %0d cycles%s", chain, delay,
                     inverse == chain_length - 1 ? ", inverted" : "");
          end
        end
        if (!found) $display("scan chain %0d does not follow scan_in", chain);
      end
      $display("FIGURE shift_chains_following %0d", passing);
    end
  endtask

  // ==========================================================================
  // Run script
  // ==========================================================================
  task automatic drive_idle();
    reg [511:0] junk;
    reg [31:0] word;
    begin
      random_beat(junk);
      random_word(word);
      rx_dat = junk;
      rx_valid = 1'b0;
      rx_beat = word[1:0];
      rx_fec_uncorr = word[2];
      rx_fec_corr = word[4:3];
      rx_par = word[6:5];
    end
  endtask

  task automatic send_beat(input [63:0] op);
    reg [511:0] data;
    integer index;
    integer event_index;
    reg [39:0] ev;
    begin
      data = beat_mem[op[15:0] * 4 + op[17:16]];
      if (drive_now) drive_now = 1'b0;
      else @(negedge clk_rx);
      rx_dat = data;
      rx_valid = 1'b1;
      rx_beat = op[19:18];
      rx_fec_uncorr = op[20];
      rx_fec_corr = op[22:21];
      rx_par = {^data[511:256], ^data[255:0]} ^ op[24:23];
      @(posedge clk_rx);
      event_index = op[40:25];
      if (event_index != 0) begin
        index = event_index - 1;
        if (index != ev_sent) fail($sformatf("run data: event %0d out of order", index));
        ev_time[index] = $realtime;
        ev = ev_mem[index];
        if (ev[37:24] != NONE14) begin
          in_cyc[ev[37:24]] = cyc;
          in_time[ev[37:24]] = $realtime;
        end
        ev_sent = index + 1;
      end
    end
  endtask

  // The pins hold a beat only for its own cycle, so a step that takes time
  // first returns them to idle.
  task automatic go_idle();
    begin
      if (rx_valid && !drive_now) begin
        @(negedge clk_rx);
        drive_idle();
      end
    end
  endtask

  task automatic wait_core(input integer cycles);
    begin
      repeat (cycles) @(negedge clk_core);
    end
  endtask

  task automatic wait_message(input reg nak, input [9:0] seq, input integer timeout, input integer mark);
    integer waited;
    integer serial;
    begin
      waited = 0;
      serial = nak ? nak_serial[seq] : ack_serial[seq];
      while (serial <= mark && waited < timeout) begin
        @(negedge clk_core);
        waited = waited + 1;
        serial = nak ? nak_serial[seq] : ack_serial[seq];
      end
      if (serial <= mark) begin
        fail($sformatf("no %s of %0d within %0d core cycles", nak ? "NAK" : "ACK", seq, timeout));
      end
    end
  endtask

  task automatic wait_last_ack(input [9:0] seq, input integer timeout);
    integer waited;
    begin
      waited = 0;
      while (!(ack_seen && ack_last == seq) && waited < timeout) begin
        @(negedge clk_core);
        waited = waited + 1;
      end
      if (!(ack_seen && ack_last == seq)) begin
        fail($sformatf("last ACK is %0d (seen %b), expected %0d within %0d core cycles", ack_last, ack_seen, seq, timeout));
      end
    end
  endtask

  task automatic check_repeat(input [9:0] seq, input integer interval, input integer count);
    integer start;
    integer previous;
    integer i;
    integer waited;
    integer serial;
    begin
      start = msg_serial;
      wait_message(1'b1, seq, 2 * interval + 400, start);
      previous = last_msg_cyc;
      serial = nak_serial[seq];
      // NAKs of the missing flits behind seq come between the repeats.
      for (i = 0; i < count; i = i + 1) begin
        waited = 0;
        while (nak_serial[seq] == serial && waited < interval + 64) begin
          @(negedge clk_core);
          waited = waited + 1;
        end
        if (nak_serial[seq] == serial) begin
          fail($sformatf("NAK of %0d not repeated within %0d cycles of the last", seq, interval + 64));
          i = count;
        end else begin
          if (last_msg_serial != nak_serial[seq]) begin
            fail($sformatf("repeat %0d: NAK of %0d not the last message at the next falling edge", i, seq));
          end
          if (last_msg_cyc - previous < interval || last_msg_cyc - previous > interval + 1) begin
            fail($sformatf("NAK repeat after %0d core cycles, interval is %0d", last_msg_cyc - previous, interval));
          end
          previous = last_msg_cyc;
          serial = nak_serial[seq];
        end
      end
    end
  endtask

  task automatic wait_out(input integer headers, input integer dws);
    integer waited;
    begin
      waited = 0;
      while ((hdr_idx < headers || dw_idx < dws) && waited < WAIT_OUT_CYCLES) begin
        @(negedge clk_core);
        waited = waited + 1;
      end
      if (hdr_idx < headers || dw_idx < dws) begin
        fail($sformatf("output stalled: %0d of %0d headers and %0d of %0d DWs after %0d cycles",
                       hdr_idx, headers, dw_idx, dws, WAIT_OUT_CYCLES));
      end
    end
  endtask

  task automatic finish_run();
    integer r;
    integer p;
    reg [65:0] rel_word;
    integer worst;
    integer latency;
    integer over_budget;
    real    exact;
    real    budget;
    integer measured;
    integer points;
    real rate;
    real sum_r;
    real sum_t;
    real sum_rt;
    real sum_rr;
    begin
      if (hdr_idx != hdr_end) fail($sformatf("%0d of %0d headers out at the end", hdr_idx, hdr_end));
      if (dw_idx != dw_end) fail($sformatf("%0d of %0d payload DWs out at the end", dw_idx, dw_end));
      if (rack_idx != rack_end) fail($sformatf("%0d of %0d tx_rack messages seen", rack_idx, rack_end));
      if (fc_idx != fc_end) fail($sformatf("%0d of %0d tx_fc messages seen", fc_idx, fc_end));
      for (p = 0; p < far_phases; p = p + 1) begin
        if (far_released[p] != far_cfg[16*p + 1] || far_lap_mark[9*p + 8] != far_cfg[16*p + 1]) begin
          fail($sformatf("far-end phase %0d: %0d of %0d flits released, %0d in the run data",
                         p, far_released[p], far_cfg[16*p + 1], far_lap_mark[9*p + 8]));
        end
      end

      // The figure counts core edges, which rounds a latency up to whole
      // cycles, and the budget is checked on the time itself. A header that
      // starts in beat b waits for b more beat reads, and so can a data beat
      // that carries the start of its payload.
      worst = -1;
      measured = 0;
      over_budget = 0;
      for (r = 0; r < rel_total; r = r + 1) begin
        rel_word = rel_entry(r);
        if (rel_word[62]) begin
          measured = measured + 1;
          if (in_cyc[r] < 0 || out_cyc[r] < 0) begin
            fail($sformatf("no latency for released flit %0d", r));
          end else begin
            latency = out_cyc[r] - in_cyc[r];
            exact = (out_time[r] - in_time[r]) / core_period;
            budget = LATENCY_BUDGET;
            if (rel_word[61:42] != NONE20) begin
              budget = LATENCY_BUDGET + rel_word[64:63];
              if (head_cyc[r] < 0) begin
                fail($sformatf("no latency for the header that starts in released flit %0d", r));
              end else begin
                if (head_cyc[r] - in_cyc[r] > latency) latency = head_cyc[r] - in_cyc[r];
                if ((head_time[r] - in_time[r]) / core_period > exact) exact = (head_time[r] - in_time[r]) / core_period;
              end
            end
            if (exact > budget) begin
              over_budget = over_budget + 1;
              $display("released flit %0d: out after %0.2f core cycles, over its budget of %0.1f", r, exact, budget);
            end
            if (latency > worst) worst = latency;
          end
        end
      end
      if (measured > 0) begin
        $display("latency measured over %0d flits", measured);
        $display("FIGURE release_latency_cycles %0d", worst);
        if (worst > LATENCY_LIMIT) begin
          fail($sformatf("release latency of %0d core cycles, over the limit of %0d", worst, LATENCY_LIMIT));
        end
        if (over_budget > 0) begin
          fail($sformatf("%0d release latencies over their budget", over_budget));
        end
      end
      if (rate_first >= 0 && rate_last > rate_first) begin
        // slope of a least-squares line through the first outputs, so that
        // one flit out early or late at either end does not move the figure
        sum_r = 0.0;
        sum_t = 0.0;
        points = 0;
        for (r = rate_first; r <= rate_last; r = r + 1) begin
          if (out_cyc[r] < 0) begin
            fail($sformatf("backlog drain: no output seen for released flit %0d", r));
          end else begin
            sum_r = sum_r + r;
            sum_t = sum_t + out_cyc[r];
            points = points + 1;
          end
        end
        if (points == rate_last - rate_first + 1) begin
          sum_rt = 0.0;
          sum_rr = 0.0;
          for (r = rate_first; r <= rate_last; r = r + 1) begin
            sum_rt = sum_rt + (r - sum_r / points) * (out_cyc[r] - sum_t / points);
            sum_rr = sum_rr + (r - sum_r / points) * (r - sum_r / points);
          end
          rate = sum_rt / sum_rr;
          $display("backlog drain: flits %0d to %0d out in core cycles %0d to %0d",
                   rate_first, rate_last, out_cyc[rate_first], out_cyc[rate_last]);
          $display("FIGURE cycles_per_flit %0.3f", rate);
        end
      end
      $display("%0d headers, %0d payload DWs, %0d NAKs and %0d ACKs seen in the last epoch",
               hdr_idx, dw_idx, nak_count, ack_count);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    end
  endtask

  reg drive_now;

  initial begin : run_script
    integer pc;
    reg [63:0] op;
    integer mark;
    integer position;
    integer quiet_start;
    drive_now = 1'b0;
    drive_idle();
    mark = 0;
    #3;
    wait (rst_apb_n === 1'b1 && rst_core_n === 1'b1 && rst_rx_n === 1'b1);
    repeat (40) @(posedge clk_rx);
    pc = 0;
    forever begin
      op = ops[pc];
      pc = pc + 1;
      if (op[63:60] != OP_BEAT && op[63:60] != OP_IDLE && op[63:60] != OP_MARK &&
          op[63:60] != OP_PHASE && op[63:60] != OP_READY &&
          !(op[63:60] == OP_APB && !op[16]) && !(op[63:60] == OP_RESET && !op[18])) begin
        go_idle();
      end
      case (op[63:60])
        OP_END: begin
          finish_run();
          forever @(posedge clk_rx);
        end
        OP_BEAT: begin
          send_beat(op);
        end
        OP_IDLE: begin
          if (drive_now) drive_now = 1'b0;
          else @(negedge clk_rx);
          drive_idle();
          repeat (op[31:0]) @(posedge clk_rx);
        end
        OP_READY: begin
          hdr_mode = op[1:0];
          dat_mode = op[3:2];
          ready_percent = op[10:4];
        end
        OP_RESET: begin
          if (op[1:0] == 2'd0) begin
            core_reset_len = op[17:2];
            core_reset_trigger = op[20:19];
            core_reset_reqs = core_reset_reqs + 1;
            if (op[18]) wait (core_reset_done == core_reset_reqs);
          end else begin
            rx_reset_len = op[17:2];
            rx_reset_reqs = rx_reset_reqs + 1;
            if (op[18]) wait (rx_reset_done == rx_reset_reqs);
          end
        end
        OP_WAIT_RESET: begin
          // the next beat goes to the pins at once, for the first rx edge
          if (op[1:0] == 2'd0) begin
            if (core_reset_done == core_reset_reqs) fail("run data: core reset already over");
            wait (core_reset_done == core_reset_reqs);
          end else begin
            if (rx_reset_done == rx_reset_reqs) fail("run data: rx reset already over");
            wait (rx_reset_done == rx_reset_reqs);
          end
          drive_now = 1'b1;
        end
        OP_APB: begin
          position = apb_tail;
          apb_queue[position] = op[15:0];
          apb_tail = apb_tail + 1;
          if (op[16]) begin
            wait (apb_head > position);
          end
        end
        OP_APB_WAIT: begin
          wait (apb_head == apb_tail);
        end
        OP_MARK: begin
          mark = msg_serial;
        end
        OP_WAIT_NAK: begin
          wait_message(1'b1, op[9:0], op[39:12], mark);
        end
        OP_WAIT_ACK: begin
          if (op[40]) wait_last_ack(op[9:0], op[39:12]);
          else wait_message(1'b0, op[9:0], op[39:12], mark);
        end
        OP_WAIT_OUT: begin
          wait_out(op[19:0], op[41:20]);
        end
        OP_REPEAT: begin
          check_repeat(op[9:0], op[25:10], op[29:26]);
        end
        OP_QUIET: begin
          quiet_start = nak_total;
          wait_core(op[31:0]);
          if (nak_total != quiet_start) begin
            fail($sformatf("%0d NAKs in %0d cycles with repeats stopped", nak_total - quiet_start, op[31:0]));
          end
        end
        OP_PHASE: begin
          phase = op[15:0];
          $display("phase %0d at %0.3f ns", phase, $realtime);
        end
        OP_SHIFT: begin
          if (op[59:56] == SUB_FAR_END) far_end_phase(op[15:0]);
          else shift_chains();
        end
        default: begin
          fail($sformatf("run data: unknown step %h at %0d", op, pc - 1));
          finish_run();
          forever @(posedge clk_rx);
        end
      endcase
    end
  end

endmodule
