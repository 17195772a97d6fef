// ----------------------------------------------------------------------------
// tb_apb_regs.sv : unit test of the APB registers and counters
// ----------------------------------------------------------------------------
module tb_apb_regs;

  localparam [31:0] IDENTITY = 32'h46525802;

  // ---------------------------------------------------------------- clocks
  reg clk_apb = 1'b0;
  reg clk_core = 1'b0;

  always #5000 clk_apb = ~clk_apb;

  initial begin
    #(211);
    forever begin
      #444 clk_core = 1'b1;
      #445 clk_core = 1'b0;
    end
  end

  // ---------------------------------------------------------------- design
  reg         apb_reset = 1'b1;
  reg         core_reset = 1'b1;
  reg         psel = 1'b0;
  reg         penable = 1'b0;
  reg         pwrite = 1'b0;
  reg  [11:0] paddr = 12'd0;
  reg  [31:0] pwdata = 32'd0;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  reg  [13:1] events = 13'd0;
  reg  [1:0]  fec_corr = 2'd0;
  reg  [21:0] status = 22'd0;
  wire [15:0] nak_interval;

  apb_regs dut (
    .clk_apb          (clk_apb),
    .clk_core         (clk_core),
    .apb_reset        (apb_reset),
    .core_reset       (core_reset),
    .apb_psel         (psel),
    .apb_penable      (penable),
    .apb_pwrite       (pwrite),
    .apb_paddr        (paddr),
    .apb_pwdata       (pwdata),
    .apb_prdata       (prdata),
    .apb_pready       (pready),
    .apb_pslverr      (pslverr),
    .ev_flit_good     (events[1]),
    .ev_flit_nop      (events[2]),
    .ev_err_crc       (events[3]),
    .ev_err_parity    (events[4]),
    .ev_err_fec       (events[5]),
    .ev_fec_corr      (fec_corr),
    .ev_duplicate     (events[7]),
    .ev_out_of_window (events[8]),
    .ev_framing       (events[9]),
    .ev_nak_sent      (events[10]),
    .ev_ack_sent      (events[11]),
    .ev_flit_released (events[12]),
    .ev_tlp_out       (events[13]),
    .st_synced        (status[0]),
    .st_gap_open      (status[1]),
    .st_release_ptr   (status[11:2]),
    .st_ack_seq       (status[21:12]),
    .nak_interval     (nak_interval)
  );

  // ---------------------------------------------------------------- bus monitor
  // Each access completes exactly once, and pready shows only in an access
  // phase and never during an APB reset.
  integer errors = 0;
  integer started = 0;
  integer completed = 0;

  always @(posedge clk_apb) begin
    if (psel && penable && pready) begin
      completed = completed + 1;
    end
    if (pready && (apb_reset || !(psel && penable))) begin
      $display("ERROR %0t: pready outside an access phase", $time);
      errors = errors + 1;
    end
  end

  task fail(input [8*48-1:0] what, input [31:0] seen, input [31:0] expected);
    begin
      $display("ERROR %0t: %0s: 0x%08h, expected 0x%08h", $time, what, seen, expected);
      errors = errors + 1;
    end
  endtask

  // ---------------------------------------------------------------- APB master
  reg     [31:0] rdata;
  reg            err;
  integer        waits;

  // The setup phase starts at the next falling edge, or at once from start.
  task access_now(input write, input [11:0] address, input [31:0] data);
    begin
      psel = 1'b1;
      penable = 1'b0;
      pwrite = write;
      paddr = address;
      pwdata = data;
      started = started + 1;
      @(negedge clk_apb);
      penable = 1'b1;
      waits = 0;
      while (!pready && waits < 40) begin
        @(negedge clk_apb);
        waits = waits + 1;
      end
      if (!pready) begin
        fail("access never completed", {20'd0, address}, 0);
      end
      rdata = prdata;
      err = pslverr;
      @(posedge clk_apb);
      #1;
      psel = 1'b0;
      penable = 1'b0;
    end
  endtask

  task access(input write, input [11:0] address, input [31:0] data);
    begin
      @(negedge clk_apb);
      access_now(write, address, data);
    end
  endtask

  task expect_read(input [11:0] address, input [31:0] value, input error, input core);
    begin
      access(1'b0, address, 32'd0);
      if (rdata !== value || err !== error) begin
        fail("read data", rdata, value);
      end
      if (core ? (waits == 0 || waits > 8) : waits != 0) begin
        fail("wait states", waits, {31'd0, core});
      end
    end
  endtask

  task expect_write(input [11:0] address, input [31:0] data, input error, input core);
    begin
      access(1'b1, address, data);
      if (err !== error) begin
        fail("write error", {31'd0, err}, {31'd0, error});
      end
      if (core ? (waits == 0 || waits > 8) : waits != 0) begin
        fail("wait states", waits, {31'd0, core});
      end
    end
  endtask

  // ---------------------------------------------------------------- events
  reg [31:0] expected [1:13];
  integer    i;
  integer    n;

  task count_events(input integer cycles);
    begin
      repeat (cycles) begin
        @(negedge clk_core);
        events = $urandom;
        events[6] = 1'b0;
        fec_corr = $urandom;
        for (i = 1; i <= 13; i = i + 1) begin
          expected[i] = expected[i] + (i == 6 ? fec_corr : events[i]);
        end
      end
      @(negedge clk_core);
      events = 13'd0;
      fec_corr = 2'd0;
    end
  endtask

  task check_counters;
    begin
      for (i = 1; i <= 13; i = i + 1) begin
        expect_read(12'h100 + 4 * i, expected[i], 1'b0, 1'b1);
      end
    end
  endtask

  task clear_expected;
    begin
      for (i = 1; i <= 13; i = i + 1) begin
        expected[i] = 32'd0;
      end
    end
  endtask

  task wait_nak(input [15:0] value);
    begin
      n = 0;
      while (nak_interval !== value && n < 200) begin
        @(negedge clk_core);
        n = n + 1;
      end
      if (nak_interval !== value) begin
        fail("nak_interval", {16'd0, nak_interval}, {16'd0, value});
      end
    end
  endtask

  task reset_in_clear(input integer counter);
    begin
      expect_write(12'h004, 32'h00000050 + counter, 1'b0, 1'b0);
      wait_nak(16'h0050 + counter);
      count_events(20);
      @(negedge clk_apb);
      psel = 1'b1;
      pwrite = 1'b1;
      paddr = 12'h100 + 4 * counter;
      @(negedge clk_apb);
      penable = 1'b1;
      expected[counter] = 32'd0;
      repeat (4) begin
        @(negedge clk_core);
        events[counter] = 1'b1;
        expected[counter] = expected[counter] + 1;
      end
      @(negedge clk_core);
      events[counter] = 1'b0;
      @(negedge clk_apb);
      apb_reset = 1'b1;
      psel = 1'b0;
      penable = 1'b0;
      @(negedge clk_apb);
      apb_reset = 1'b0;
      if (nak_interval !== 16'h0400) begin
        fail("nak_interval in an APB reset", {16'd0, nak_interval}, 32'h400);
      end
      access_now(1'b0, 12'h100 + 4 * counter, 32'd0);
      if (rdata !== expected[counter] || err !== 1'b0) begin
        fail("first read after an APB reset", rdata, expected[counter]);
      end
    end
  endtask

  // An APB reset rises while an access waits for its last edge, lag ps after
  // the falling edge on which pready shows. The master holds the access, so
  // it is answered after the reset from its access phase.
  task reset_under_way(input write, input [11:0] address, input [31:0] data, input integer lag,
                       input check_data, input [31:0] value);
    begin
      @(negedge clk_apb);
      psel = 1'b1;
      penable = 1'b0;
      pwrite = write;
      paddr = address;
      pwdata = data;
      started = started + 1;
      @(negedge clk_apb);
      penable = 1'b1;
      waits = 0;
      while (!pready && waits < 40) begin
        @(negedge clk_apb);
        waits = waits + 1;
      end
      if (!pready) begin
        fail("no pready ahead of the APB reset", {20'd0, address}, 0);
      end
      #(lag);
      apb_reset = 1'b1;
      #1;
      if (pready !== 1'b0) begin
        fail("pready as the APB reset rises", {31'd0, pready}, 0);
      end
      repeat (3) @(negedge clk_apb);
      apb_reset = 1'b0;
      waits = 0;
      while (!pready && waits < 40) begin
        @(negedge clk_apb);
        waits = waits + 1;
      end
      if (!pready) begin
        fail("access not answered after the APB reset", {20'd0, address}, 0);
      end
      if (pslverr !== 1'b0 || (check_data && prdata !== value)) begin
        fail("answer after the APB reset", prdata, value);
      end
      @(posedge clk_apb);
      #1;
      psel = 1'b0;
      penable = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------- clear wins
  // A clear that meets an increment leaves the counter at zero.
  reg clear_seen = 1'b0;

  always @(posedge clk_core) begin
    if (clear_seen && dut.counter[1].value !== 32'd0) begin
      fail("FLITS_GOOD after a clear", dut.counter[1].value, 0);
    end
    clear_seen <= dut.clear && dut.req_register == 4'd1 && dut.strobe_q[0];
  end

  integer clears_met = 0;

  always @(posedge clk_core) begin
    if (clear_seen) begin
      clears_met = clears_met + 1;
    end
  end

  // ---------------------------------------------------------------- cases
  initial begin
    clear_expected;
    repeat (4) @(negedge clk_apb);
    apb_reset = 1'b0;
    core_reset = 1'b0;

    // APB registers and the copy in the core
    expect_read(12'h000, IDENTITY, 1'b0, 1'b0);
    expect_read(12'h004, 32'h00000400, 1'b0, 1'b0);
    wait_nak(16'h0400);
    expect_write(12'h004, 32'h1234beef, 1'b0, 1'b0);
    expect_read(12'h004, 32'h0000beef, 1'b0, 1'b0);
    wait_nak(16'hbeef);
    expect_write(12'h000, 32'hffffffff, 1'b1, 1'b0);
    if (rdata !== IDENTITY) begin
      fail("read data of a refused ID write", rdata, IDENTITY);
    end
    expect_read(12'h000, IDENTITY, 1'b0, 1'b0);

    // Unmapped and misaligned addresses
    expect_read(12'h008, 32'd0, 1'b1, 1'b0);
    expect_read(12'h0fc, 32'd0, 1'b1, 1'b0);
    expect_read(12'h102, 32'd0, 1'b1, 1'b0);
    expect_read(12'h138, 32'd0, 1'b1, 1'b0);
    expect_read(12'h1fc, 32'd0, 1'b1, 1'b0);
    expect_read(12'h200, 32'd0, 1'b1, 1'b0);
    expect_read(12'h904, 32'd0, 1'b1, 1'b0);
    expect_write(12'h13c, 32'd1, 1'b1, 1'b0);
    expect_write(12'h005, 32'd1, 1'b1, 1'b0);
    expect_read(12'h004, 32'h0000beef, 1'b0, 1'b0);

    // Counters and status
    count_events(300);
    check_counters;
    status = $urandom;
    expect_read(12'h100, {10'd0, status}, 1'b0, 1'b1);
    expect_write(12'h100, 32'hffffffff, 1'b1, 1'b1);
    if (rdata !== 32'd0) begin
      fail("read data of a refused STATUS write", rdata, 0);
    end
    expect_read(12'h100, {10'd0, status}, 1'b0, 1'b1);

    // Clears, one counter at a time
    for (n = 13; n >= 1; n = n - 1) begin
      expect_write(12'h100 + 4 * n, 32'd0, 1'b0, 1'b1);
      expected[n] = 32'd0;
      expect_read(12'h100 + 4 * n, 32'd0, 1'b0, 1'b1);
    end
    count_events(50);
    check_counters;

    // A clear in a stream of increments
    fork
      begin
        expect_write(12'h104, 32'd0, 1'b0, 1'b1);
      end
      begin
        repeat (60) begin
          @(negedge clk_core);
          events[1] = 1'b1;
        end
        @(negedge clk_core);
        events[1] = 1'b0;
      end
    join
    if (clears_met != 1) begin
      fail("clears that met an increment", clears_met, 1);
    end
    expect_write(12'h104, 32'd0, 1'b0, 1'b1);
    expected[1] = 32'd0;

    // Core reset: accesses fail at once, counters clear, the copy reloads.
    count_events(20);
    @(negedge clk_core);
    core_reset = 1'b1;
    clear_expected;
    repeat (40) @(negedge clk_core);
    if (nak_interval !== 16'h0400) begin
      fail("nak_interval in a core reset", {16'd0, nak_interval}, 32'h400);
    end
    expect_read(12'h108, 32'd0, 1'b1, 1'b0);
    expect_write(12'h108, 32'd0, 1'b1, 1'b0);
    expect_read(12'h000, IDENTITY, 1'b0, 1'b0);
    @(negedge clk_core);
    core_reset = 1'b0;
    repeat (3) @(negedge clk_apb);
    expect_read(12'h108, 32'd0, 1'b0, 1'b1);
    wait_nak(16'hbeef);
    check_counters;

    // A core reset while an access waits for the core. The status is not
    // zero, so the error response must hide it.
    count_events(10);
    expect_read(12'h134, expected[13], 1'b0, 1'b1);
    fork
      begin
        access(1'b0, 12'h100, 32'd0);
        if (err !== 1'b1 || rdata !== 32'd0) begin
          fail("access cut by a core reset", rdata, 0);
        end
      end
      begin
        @(posedge clk_apb);
        @(negedge clk_core);
        core_reset = 1'b1;
        repeat (30) @(negedge clk_core);
        core_reset = 1'b0;
      end
    join
    clear_expected;

    // A short core reset, which the APB side may not see
    expect_write(12'h004, 32'h00000077, 1'b0, 1'b0);
    wait_nak(16'h0077);
    @(negedge clk_core);
    core_reset = 1'b1;
    repeat (2) @(negedge clk_core);
    core_reset = 1'b0;
    @(negedge clk_core);
    if (nak_interval !== 16'h0400) begin
      fail("nak_interval after a short core reset", {16'd0, nak_interval}, 32'h400);
    end
    wait_nak(16'h0077);

    // An access in the first cycle after a core reset fails at once while
    // the APB side still sees the reset, and else reads the register.
    count_events(10);
    @(negedge clk_apb);
    core_reset = 1'b1;
    clear_expected;
    repeat (3) @(negedge clk_apb);
    core_reset = 1'b0;
    access(1'b0, 12'h104, 32'd0);
    if (!(err === 1'b1 && waits == 0 && rdata === 32'd0) && !(err === 1'b0 && rdata === 32'd0)) begin
      fail("first access after a core reset", rdata, 0);
    end
    expect_read(12'h104, 32'd0, 1'b0, 1'b1);

    // APB reset: the counters stay, NAK_INTERVAL returns to its reset value.
    count_events(40);
    @(negedge clk_apb);
    apb_reset = 1'b1;
    repeat (3) @(negedge clk_apb);
    if (nak_interval !== 16'h0400) begin
      fail("nak_interval in an APB reset", {16'd0, nak_interval}, 32'h400);
    end
    apb_reset = 1'b0;
    expect_read(12'h110, expected[4], 1'b0, 1'b1);
    expect_read(12'h004, 32'h00000400, 1'b0, 1'b0);
    check_counters;

    // APB resets with an access under way. A write that took effect before
    // the reset takes effect again.
    reset_under_way(1'b0, 12'h000, 32'd0, 0, 1'b1, IDENTITY);
    reset_under_way(1'b1, 12'h004, 32'h00000123, 1000, 1'b0, 32'd0);
    expect_read(12'h004, 32'h00000123, 1'b0, 1'b0);
    wait_nak(16'h0123);
    reset_under_way(1'b0, 12'h110, 32'd0, 3000, 1'b1, expected[4]);
    reset_under_way(1'b0, 12'h100, 32'd0, 2000, 1'b1, {10'd0, status});

    // An APB reset while a clear waits for the core, twice so that the reset
    // meets both values of the request toggle. Events that come after the
    // clear must survive the reset, and the first access after it starts at
    // the first edge out of reset.
    reset_in_clear(5);
    expect_read(12'h100, {10'd0, status}, 1'b0, 1'b1);
    reset_in_clear(9);
    wait_nak(16'h0400);
    check_counters;

    repeat (4) @(negedge clk_apb);
    if (completed != started) begin
      fail("completed accesses", completed, started);
    end
    $display("apb_regs: %0d accesses, %0d errors", started, errors);
    if (errors != 0) begin
      $fatal(1, "apb_regs unit test failed");
    end
    $display("apb_regs unit test passed");
    $finish;
  end

  initial begin
    #(50000000);
    $fatal(1, "apb_regs unit test timed out");
  end

endmodule
