// ----------------------------------------------------------------------------
// tb_rob_ctl.sv : smoke test of release order, credits and resets
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_rob_ctl;

`include "cluster_bench.svh"

  int duplicates = 0;
  int out_of_window = 0;
  int crc_errors = 0;
  int released_events = 0;

  always @(negedge clk) begin
    duplicates = duplicates + ev_duplicate;
    out_of_window = out_of_window + ev_out_of_window;
    crc_errors = crc_errors + ev_err_crc;
    released_events = released_events + ev_flit_released;
  end

  // NAKs from index first name first_seq up to end_seq - 1 in order
  task automatic check_naks(input string what, input int first, input int first_seq, input int end_seq);
    for (int i = 0; i < end_seq - first_seq; i++) begin
      if (first + i >= nak_list.size()) begin
        fail($sformatf("%s: %0d NAKs, %0d expected", what, nak_list.size() - first, end_seq - first_seq));
        return;
      end
      if (nak_list[first + i] !== 10'(first_seq + i)) begin
        fail($sformatf("%s: NAK %0d is %0d, %0d expected", what, i, nak_list[first + i], first_seq + i));
        return;
      end
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    core_reset = 1'b0;

    // ------------------------------------------------------------ link start
    push_flit(PAYLOAD, 10'd5, 1'b1);
    push_flit(BOUNDARY, 10'd1023, 1'b1);
    wait_source_empty();
    repeat (4) @(negedge clk);
    if (st_synced !== 1'b1 || st_release_ptr !== 10'd0) begin
      fail("synchronization on the boundary NOP");
    end
    if (duplicates + out_of_window != 0) begin
      fail("payload before synchronization was counted");
    end

    // ------------------------------------------------------------ in order
    expect_from(10'd0);
    measure_latency = 1'b1;
    for (int s = 0; s < 40; s++) begin
      push_flit(PAYLOAD, 10'(s), 1'b1);
    end
    wait_released(10'd40, 2000);
    measure_latency = 1'b0;
    $display("RESULT unit_release_latency_cycles %0d", worst_latency);
    if (worst_latency > 5) begin
      fail($sformatf("release latency %0d cycles, 5 allowed", worst_latency));
    end
    repeat (10) @(negedge clk);
    if (last_ack !== 10'd39 || st_ack_seq !== 10'd39) begin
      fail($sformatf("last ACK %0d, 39 expected", last_ack));
    end

    // ------------------------------------------------------------ credits
    drain = 1'b0;
    for (int s = 40; s < 50; s++) begin
      push_flit(PAYLOAD, 10'(s), 1'b1);
    end
    wait_source_empty();
    repeat (20) @(negedge clk);
    if (expect_seq !== 10'd41 || expect_beat !== 2'd0) begin
      fail("release ran ahead of its credits");
    end
    drain = 1'b1;
    wait_released(10'd50, 500);

    // ------------------------------------------------------------ gap and replay
    for (int s = 51; s < 56; s++) begin
      push_flit(PAYLOAD, 10'(s), 1'b1);
    end
    wait_source_empty();
    repeat (10) @(negedge clk);
    if (st_gap_open !== 1'b1 || last_nak !== 10'd50) begin
      fail("gap at 50 not reported");
    end
    if (dut.u_rob_ctl.highest_next !== 10'd56 || dut.u_rob_ctl.next_seq !== 10'd56) begin
      fail($sformatf("highest_next %0d, next_seq %0d, 56 expected", dut.u_rob_ctl.highest_next,
                     dut.u_rob_ctl.next_seq));
    end
    push_flit(PAYLOAD, 10'd53, 1'b1);
    push_flit(PAYLOAD, 10'd50, 1'b1);
    push_flit(PAYLOAD, 10'd50, 1'b1);
    wait_released(10'd56, 500);
    if (duplicates != 2) begin
      fail($sformatf("%0d duplicates counted, 2 expected", duplicates));
    end
    repeat (10) @(negedge clk);
    if (st_gap_open !== 1'b0 || last_ack !== 10'd55) begin
      fail("gap did not close");
    end

    // a bad flit is asked for again
    naks = 0;
    push_flit(PAYLOAD, 10'd56, 1'b0);
    wait_source_empty();
    repeat (10) @(negedge clk);
    if (naks != 1 || last_nak !== 10'd56 || crc_errors != 1) begin
      fail("bad flit not asked for");
    end
    push_flit(PAYLOAD, 10'd56, 1'b1);
    push_flit(PAYLOAD, 10'd10, 1'b1);
    wait_released(10'd57, 500);
    wait_source_empty();
    if (duplicates != 3) begin
      fail("flit behind the window not counted as duplicate");
    end

    // ------------------------------------------------------------ full window
    // Flit 57 takes the four credits, so 58 to 185 fill the window. Flits 186
    // to 199 and a NOP of 205 lie ahead of it and are discarded, but highest
    // follows them. Nothing is NAKed while the window is full, and 186 to 205
    // are NAKed once each, in order, as the window drains.
    drain = 1'b0;
    naks = 0;
    nak_list.delete();
    nak_interval = 16'd0;
    for (int s = 57; s < 200; s++) begin
      push_flit(PAYLOAD, 10'(s), 1'b1);
    end
    push_flit(NOP, 10'd199, 1'b1);
    push_flit(NOP, 10'd205, 1'b1);
    wait_source_empty();
    repeat (20) @(negedge clk);
    if (out_of_window != 14) begin
      fail($sformatf("%0d flits out of window, 14 expected", out_of_window));
    end
    if (dut.u_rob_ctl.next_seq !== 10'd186 || dut.u_rob_ctl.highest_next !== 10'd206) begin
      fail($sformatf("next_seq %0d, highest_next %0d with the window full, 186 and 206 expected",
                     dut.u_rob_ctl.next_seq, dut.u_rob_ctl.highest_next));
    end
    if (st_gap_open !== 1'b1 || naks != 0) begin
      fail($sformatf("gap open %b, %0d NAKs with the window full, none expected", st_gap_open, naks));
    end
    drain = 1'b1;
    wait_released(10'd186, 3000);
    repeat (20) @(negedge clk);
    check_naks("window drained", 0, 186, 206);

    // A repeat NAKs 186 and the rest again while nothing arrives.
    nak_list.delete();
    nak_interval = 16'd200;
    repeat (450) @(negedge clk);
    if (st_gap_open !== 1'b1 || nak_list.size() < 40) begin
      fail($sformatf("%0d NAKs after the window drained, two rounds of 186 to 205 expected",
                     nak_list.size()));
    end else begin
      check_naks("first repeat", 0, 186, 206);
      check_naks("second repeat", 20, 186, 206);
    end
    for (int s = 186; s < 206; s++) begin
      push_flit(PAYLOAD, 10'(s), 1'b1);
    end
    wait_released(10'd206, 1000);
    repeat (20) @(negedge clk);
    if (st_gap_open !== 1'b0 || last_ack !== 10'd205) begin
      fail($sformatf("gap open %b, last ACK %0d after the replay, 205 expected", st_gap_open, last_ack));
    end
    nak_interval = 16'd1024;

    // ------------------------------------------------------------ core reset
    for (int s = 206; s < 216; s++) begin
      push_flit(PAYLOAD, 10'(s), 1'b1);
    end
    repeat (13) @(negedge clk);
    core_reset = 1'b1;
    beat_queue.delete();
    expect_on = 1'b0;
    repeat (3) @(negedge clk);
    core_reset = 1'b0;
    buffered = 0;
    credit_due = 1'b0;
    if (st_synced !== 1'b0) begin
      fail("synchronization kept over a core reset");
    end
    push_flit(PAYLOAD, 10'd400, 1'b1);
    push_flit(BOUNDARY, 10'd299, 1'b1);
    wait_source_empty();
    repeat (4) @(negedge clk);
    if (dut.u_rob_ctl.highest_next !== 10'd300 || dut.u_rob_ctl.next_seq !== 10'd300) begin
      fail("highest_next and next_seq not set by synchronization after a core reset");
    end
    expect_from(10'd300);
    for (int s = 300; s < 310; s++) begin
      push_flit(PAYLOAD, 10'(s), 1'b1);
    end
    wait_released(10'd310, 1000);

    $display("RESULT unit_flits_released %0d", released_events);
    $display("RESULT unit_pool_peak %0d", pool_peak);
    finish_bench();
  end

  initial begin
    #30000;
    $error("watchdog");
    $finish;
  end

endmodule
