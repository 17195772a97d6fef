// ----------------------------------------------------------------------------
// tb_wr_pool.sv : smoke test of the write pool under replays
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_wr_pool;

`include "cluster_bench.svh"

  // --------------------------------------------------------------------------
  // Transmitter with selective replay, for the random run
  // --------------------------------------------------------------------------
  bit         transmit = 1'b0;
  int         drain_start = 0;
  int         lose_percent = 0;
  int         bad_percent = 0;
  int         twice_percent = 0;
  logic [9:0] next_new = 10'd0;
  logic [9:0] replay_queue[$];

  always @(negedge clk) begin
    if (transmit && tx_ack_valid && tx_ack_nak && replay_queue.size() < 8) begin
      replay_queue.push_back(tx_ack_seq);
    end
  end

  task automatic send(input [1:0] kind, input [9:0] seq);
    int roll;
    roll = $urandom_range(99);
    if (roll < lose_percent) begin
      return;
    end
    push_flit(kind, seq, !(roll < lose_percent + bad_percent));
    if (roll >= 100 - twice_percent) begin
      push_flit(kind, seq, 1'b1);
    end
  endtask

  always @(negedge clk) begin
    if (transmit && beat_queue.size() < 4) begin
      if (replay_queue.size() > 0) begin
        logic [9:0] seq;
        seq = replay_queue.pop_front();
        if (10'(seq - st_release_ptr) < 10'd128 && 10'(next_new - seq) <= 10'd128) begin
          send(PAYLOAD, seq);
        end
      end else if (10'(next_new - st_release_ptr) < 10'd120) begin
        send(PAYLOAD, next_new);
        next_new = next_new + 10'd1;
      end else begin
        send(NOP, next_new - 10'd1);
      end
    end
  end

  always @(negedge clk) begin
    if (transmit && $urandom_range(99) < 3) begin
      drain = ~drain;
    end
    if (transmit && $urandom_range(99) < 2) begin
      line_rate = ~line_rate;
    end
  end

  int dup_count = 0;
  int bad_count = 0;
  int oow_count = 0;

  always @(negedge clk) begin
    dup_count = dup_count + ev_duplicate;
    bad_count = bad_count + ev_err_crc;
    oow_count = oow_count + ev_out_of_window;
  end

  initial begin
    repeat (4) @(negedge clk);
    core_reset = 1'b0;
    push_flit(BOUNDARY, 10'd1023, 1'b1);
    expect_from(10'd0);

    // ------------------------------------------------------------ one-bank replays
    // A backlog drains while every odd flit of a range is sent again at
    // one beat a cycle, so the odd bank is asked for reads and writes at once.
    drain = 1'b0;
    for (int s = 0; s < 64; s++) begin
      if (s < 33 || s[0] == 1'b0) begin
        push_flit(PAYLOAD, 10'(s), 1'b1);
      end
    end
    wait_source_empty();
    line_rate = 1'b0;
    drain = 1'b1;
    for (int s = 33; s < 64; s = s + 2) begin
      push_flit(PAYLOAD, 10'(s), 1'b1);
    end
    wait_released(10'd64, 3000);
    $display("RESULT unit_pool_peak_replays %0d", pool_peak);

    // ------------------------------------------------------------ backlog drain
    // A backlog of 80 flits drains while new flits arrive at line rate.
    line_rate = 1'b1;
    drain = 1'b0;
    pool_peak = 0;
    for (int s = 64; s < 144; s++) begin
      push_flit(PAYLOAD, 10'(s), 1'b1);
    end
    wait_source_empty();
    drain = 1'b1;
    for (int s = 144; s < 264; s++) begin
      push_flit(PAYLOAD, 10'(s), 1'b1);
    end
    wait_released(10'd80, 500);
    drain_start = cycle;
    wait_released(10'd208, 1000);
    $display("RESULT unit_cycles_per_flit %0.2f", real'(cycle - drain_start) / 128.0);
    if (cycle - drain_start > 128 * 4 + 8) begin
      fail("backlog drained slower than one flit in four cycles");
    end
    $display("RESULT unit_pool_peak_drain %0d", pool_peak);
    wait_released(10'd264, 1000);

    // ------------------------------------------------------------ random replays
    pool_peak = 0;
    lose_percent = 3;
    bad_percent = 3;
    twice_percent = 3;
    nak_interval = 16'd200;
    next_new = 10'd264;
    transmit = 1'b1;
    repeat (40000) @(negedge clk);
    transmit = 1'b0;
    drain = 1'b1;
    line_rate = 1'b1;
    lose_percent = 0;
    bad_percent = 0;
    twice_percent = 0;
    repeat (200) @(negedge clk);
    for (logic [9:0] s = expect_seq; s != next_new; s++) begin
      push_flit(PAYLOAD, s, 1'b1);
    end
    wait_released(next_new, 4000);
    $display("RESULT unit_random_flits_released %0d", released_flits);
    $display("RESULT unit_random_naks %0d duplicates %0d bad %0d out_of_window %0d", naks, dup_count, bad_count, oow_count);
    $display("RESULT unit_pool_peak_random %0d", pool_peak);
    finish_bench();
  end

  initial begin
    #80000;
    $error("watchdog");
    $finish;
  end

endmodule
