// ----------------------------------------------------------------------------
// tb_acknak.sv : test of ACK, NAK pointer and repeat timer
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_acknak;

  reg          clk = 1'b0;
  reg          core_reset = 1'b1;
  reg          synced = 1'b0;
  reg  [9:0]   release_ptr = 10'd0;
  reg  [9:0]   received_ptr = 10'd0;
  reg  [9:0]   highest_next = 10'd0;
  reg  [127:0] slot_pending = 128'd0;
  reg          recv_settled = 1'b0;
  wire         recv_walk = slot_pending[received_ptr[6:0]] && (10'(received_ptr - release_ptr) < 10'd128);
  reg          gap_open = 1'b0;
  reg          flit_bad = 1'b0;
  reg          flit_dup = 1'b0;
  reg  [15:0]  nak_interval = 16'd0;
  wire         tx_ack_valid;
  wire         tx_ack_nak;
  wire [9:0]   tx_ack_seq;
  wire         ev_nak_sent;
  wire         ev_ack_sent;
  wire [9:0]   st_ack_seq;

  acknak dut (
    .clk          (clk),
    .core_reset   (core_reset),
    .synced       (synced),
    .release_ptr  (release_ptr),
    .received_ptr (received_ptr),
    .highest_next (highest_next),
    .slot_pending (slot_pending),
    .recv_walk    (recv_walk),
    .recv_settled (recv_settled),
    .gap_open     (gap_open),
    .flit_bad     (flit_bad),
    .flit_dup     (flit_dup),
    .nak_interval (nak_interval),
    .tx_ack_valid (tx_ack_valid),
    .tx_ack_nak   (tx_ack_nak),
    .tx_ack_seq   (tx_ack_seq),
    .ev_nak_sent  (ev_nak_sent),
    .ev_ack_sent  (ev_ack_sent),
    .st_ack_seq   (st_ack_seq)
  );

  always #0.5 clk = ~clk;

  integer errors = 0;
  integer cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string what);
    errors = errors + 1;
    if (errors < 30) begin
      $display("MISMATCH at cycle %0d: %s", cycle, what);
    end
  endtask

  // --------------------------------------------------------------------------
  // Receiver pointers
  // --------------------------------------------------------------------------
  // received walks over pending slots one a cycle and stops at the window's
  // end. recv_settled and gap_open follow a cycle later, as the reorder
  // controller drives them. The tasks below commit, announce and release
  // flits between edges.
  bit walk;


  always @(posedge clk) begin
    if (core_reset) begin
      received_ptr <= 10'd0;
      recv_settled <= 1'b0;
      gap_open <= 1'b0;
    end else begin
      walk = slot_pending[received_ptr[6:0]] && (10'(received_ptr - release_ptr) < 10'd128);
      recv_settled <= !walk;
      if (!walk) begin
        gap_open <= (received_ptr != highest_next);
      end
      if (walk) begin
        received_ptr <= received_ptr + 10'd1;
      end
    end
  end

  task automatic step(input integer n);
    repeat (n) @(negedge clk);
  endtask

  // a flit or NOP of this number moves highest
  task automatic know(input [9:0] seq);
    if (10'(seq - received_ptr) >= 10'(highest_next - received_ptr)) begin
      highest_next = seq + 10'd1;
    end
  endtask

  task automatic commit(input [9:0] seq);
    slot_pending[seq[6:0]] = 1'b1;
    know(seq);
  endtask

  task automatic commit_range(input [9:0] first, input [9:0] last);
    for (logic [9:0] s = first; s != last + 10'd1; s++) begin
      commit(s);
    end
  endtask

  // one flit a cycle, as far as received allows
  task automatic release_flits(input integer n, input integer spacing);
    repeat (n) begin
      if (release_ptr != received_ptr) begin
        slot_pending[release_ptr[6:0]] = 1'b0;
        release_ptr = release_ptr + 10'd1;
      end
      step(spacing);
    end
  endtask

  task automatic release_all;
    while (release_ptr != received_ptr || !recv_settled) begin
      release_flits(1, 1);
    end
  endtask

  task automatic sync_at(input [9:0] seq);
    release_ptr = seq + 10'd1;
    received_ptr = seq + 10'd1;
    highest_next = seq + 10'd1;
    slot_pending = 128'd0;
    synced = 1'b1;
  endtask

  task automatic pulse_bad;
    flit_bad = 1'b1;
    step(1);
    flit_bad = 1'b0;
  endtask

  task automatic pulse_dup;
    flit_dup = 1'b1;
    step(1);
    flit_dup = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // State seen at each edge
  // --------------------------------------------------------------------------
  // A message that shows after an edge was decided on the inputs held at
  // that edge, so every message is judged against this copy.
  integer      snap_edge = 0;
  reg  [9:0]   snap_release = 10'd0;
  reg  [9:0]   snap_received = 10'd0;
  reg  [9:0]   snap_highest = 10'd0;
  reg  [127:0] snap_pending = 128'd0;
  reg  [127:0] prior_pending = 128'd0;
  reg          snap_settled = 1'b0;
  bit          armed_seen = 1'b0;
  bit          bad_owed = 1'b0;
  integer      move_edge = 0;
  integer      release_edges[$];

  always @(posedge clk) begin
    if (!core_reset && release_ptr != snap_release) begin
      release_edges.push_back(cycle);
    end
    if (!core_reset && received_ptr != snap_received) begin
      move_edge = cycle;
    end
    snap_edge = cycle;
    snap_release = release_ptr;
    snap_received = received_ptr;
    snap_highest = highest_next;
    prior_pending = snap_pending;
    snap_pending = slot_pending;
    snap_settled = recv_settled;
    if (core_reset) begin
      bad_owed = 1'b0;
    end else if (flit_bad && armed_seen) begin
      bad_owed = 1'b1;
    end
    armed_seen = synced && !core_reset;
  end

  // --------------------------------------------------------------------------
  // Message log and rule checks
  // --------------------------------------------------------------------------
  // Every NAK names a missing flit, or received while a bad flit is owed.
  // Every ACK names received - 1. Nothing leaves while received walks.
  // The event strobes feed counters that a core reset clears, so they are
  // not compared in it.
  typedef logic [10:0] msg_t;

  msg_t   log_msg  [0:4095];
  integer log_edge [0:4095];
  integer sent = 0;

  function automatic msg_t ack(input [9:0] seq);
    ack = {1'b0, seq};
  endfunction

  function automatic msg_t nak(input [9:0] seq);
    nak = {1'b1, seq};
  endfunction

  function automatic string text(input msg_t m);
    text = $sformatf("%s %0d", m[10] ? "NAK" : "ACK", m[9:0]);
  endfunction

  always @(negedge clk) begin
    if (tx_ack_valid) begin
      logic [9:0] lead;
      logic [9:0] known;
      logic [9:0] distance;
      bit         missing;

      log_msg[sent] = {tx_ack_nak, tx_ack_seq};
      log_edge[sent] = snap_edge;
      sent = sent + 1;

      if (ev_nak_sent !== tx_ack_nak || ev_ack_sent !== ~tx_ack_nak) begin
        fail("event strobes disagree with the message");
      end
      if (!snap_settled) begin
        fail($sformatf("%s sent while received walks", text({tx_ack_nak, tx_ack_seq})));
      end

      if (tx_ack_nak) begin
        lead = tx_ack_seq - snap_received;
        known = snap_highest - snap_received;
        distance = tx_ack_seq - snap_release;
        missing = (lead < known) && (distance < 10'd128) && !snap_pending[tx_ack_seq[6:0]];
        if (!missing && !(bad_owed && tx_ack_seq == snap_received)) begin
          fail($sformatf("NAK %0d of a flit that is not missing (received %0d, highest %0d, release %0d)",
                         tx_ack_seq, snap_received, 10'(snap_highest - 10'd1), snap_release));
        end
        if (tx_ack_seq == snap_received) begin
          bad_owed = 1'b0;
        end
      end else if (tx_ack_seq !== 10'(snap_received - 10'd1)) begin
        fail($sformatf("ACK %0d with received at %0d", tx_ack_seq, snap_received));
      end
    end else if ((ev_nak_sent | ev_ack_sent) && !core_reset) begin
      fail("event without a message");
    end
  end

  // exactly these messages since index first
  task automatic expect_list(input string what, input integer first, input msg_t want[$]);
    if (sent - first != want.size()) begin
      fail($sformatf("%s: %0d messages, %0d expected", what, sent - first, want.size()));
    end
    for (int i = 0; i < want.size() && first + i < sent; i++) begin
      if (log_msg[first + i] !== want[i]) begin
        fail($sformatf("%s: message %0d is %s, %s expected", what, i, text(log_msg[first + i]),
                       text(want[i])));
      end
    end
  endtask

  task automatic wait_messages(input integer count, input integer limit);
    integer waited;
    waited = 0;
    while (sent < count && waited < limit) begin
      step(1);
      waited = waited + 1;
    end
  endtask

  // the edges between two logged messages
  function automatic integer apart(input integer first, input integer second);
    apart = log_edge[second] - log_edge[first];
  endfunction

  task automatic expect_spacing(input string what, input integer spacing, input integer interval);
    if (spacing != interval && spacing != interval + 1) begin
      fail($sformatf("%s: %0d cycles, %0d or %0d expected", what, spacing, interval, interval + 1));
    end
  endtask

  integer mark;
  integer round;
  integer set_edge;
  integer advance_edge;
  msg_t   want[$];
  msg_t   gaps[$];
  msg_t   none[$];

  initial begin
    step(3);
    core_reset = 1'b0;

    // ------------------------------------------------------------ before synchronization
    pulse_bad();
    pulse_dup();
    step(4);
    expect_list("before sync", 0, none);

    // a boundary NOP of 1023 sets received to 0 and is acknowledged
    sync_at(10'd1023);
    step(4);
    expect_list("sync", 0, '{ack(10'd1023)});
    if (st_ack_seq !== 10'd1023) begin
      fail($sformatf("last ACKed number %0d after sync", st_ack_seq));
    end

    // ------------------------------------------------------------ in order
    // one ACK once received settles
    mark = sent;
    commit(10'd0);
    step(1);
    commit(10'd1);
    step(1);
    commit(10'd2);
    step(6);
    expect_list("in order", mark, '{ack(10'd2)});
    release_all();

    // ------------------------------------------------------------ gaps in order
    // Each gap is NAKed as soon as it is known, without waiting for received
    // to reach it, and committed slots get no NAK.
    mark = sent;
    commit(10'd5);
    step(6);
    expect_list("first gap", mark, '{nak(10'd3), nak(10'd4)});
    if (sent - mark == 2 && apart(mark, mark + 1) != 1) begin
      fail("NAK 4 did not follow NAK 3 in the next cycle");
    end

    mark = sent;
    commit(10'd6);
    step(3);
    commit(10'd9);
    step(6);
    commit(10'd12);
    step(6);
    expect_list("later gaps", mark, '{nak(10'd7), nak(10'd8), nak(10'd10), nak(10'd11)});

    // three flits at once leave 13, 16 and 17
    mark = sent;
    commit(10'd14);
    commit(10'd15);
    commit(10'd18);
    step(10);
    expect_list("gaps between pending slots", mark, '{nak(10'd13), nak(10'd16), nak(10'd17)});

    // nothing beyond highest
    mark = sent;
    step(30);
    expect_list("at highest", mark, none);
    if (received_ptr !== 10'd3 || gap_open !== 1'b1) begin
      fail("received moved while the gaps were NAKed");
    end

    // ------------------------------------------------------------ received meets NAKed flits
    mark = sent;
    commit(10'd3);
    step(6);
    expect_list("received onto a NAKed flit", mark, '{ack(10'd3)});
    mark = sent;
    commit(10'd4);
    step(8);
    expect_list("received over pending slots", mark, '{ack(10'd6)});

    // ------------------------------------------------------------ repeats
    // A repeat NAKs received at once and every missing flit behind it again.
    gaps = '{nak(10'd7), nak(10'd8), nak(10'd10), nak(10'd11), nak(10'd13), nak(10'd16), nak(10'd17)};
    mark = sent;
    nak_interval = 16'd40;
    set_edge = cycle;
    wait_messages(mark + 21, 300);
    want = {gaps, gaps, gaps};
    expect_list("three repeats", mark, want);
    if (sent - mark >= 21) begin
      if (log_edge[mark] - set_edge > 41) begin
        fail($sformatf("first repeat %0d cycles after the interval was set, 41 allowed",
                       log_edge[mark] - set_edge));
      end
      expect_spacing("first repeat spacing", apart(mark, mark + 7), 40);
      expect_spacing("second repeat spacing", apart(mark + 7, mark + 14), 40);
    end

    // An advance 15 cycles into a repeat restarts the timer, and the NAK of
    // 8 that received moves onto is not sent again until the next repeat.
    mark = sent;
    wait_messages(mark + 1, 100);
    step(15);
    commit(10'd7);
    wait_messages(mark + 14, 100);
    step(5);
    advance_edge = move_edge;
    want = gaps;
    want.push_back(ack(10'd7));
    for (int i = 1; i < 7; i++) begin
      want.push_back(gaps[i]);
    end
    expect_list("advance during repeats", mark, want);
    if (sent - mark >= 9) begin
      expect_spacing("repeat after an advance", log_edge[mark + 8] - advance_edge, 40);
    end

    // ------------------------------------------------------------ bad flits
    // A bad flit NAKs received, with or without a gap.
    nak_interval = 16'd0;
    step(50);
    mark = sent;
    pulse_bad();
    step(6);
    expect_list("bad flit in a gap", mark, '{nak(10'd8)});

    mark = sent;
    commit(10'd8);
    commit(10'd10);
    commit(10'd11);
    commit(10'd13);
    commit(10'd16);
    commit(10'd17);
    step(20);
    expect_list("gaps filled", mark, '{ack(10'd18)});
    release_all();
    mark = sent;
    pulse_bad();
    step(6);
    expect_list("bad flit without a gap", mark, '{nak(10'd19)});

    // ------------------------------------------------------------ held while received walks
    // A duplicate and a bad flit during a walk of 22 slots are answered after
    // it, the NAK first and the ACK in the next cycle.
    mark = sent;
    commit_range(10'd20, 10'd40);
    step(4);
    expect_list("gap below a run", mark, '{nak(10'd19)});
    mark = sent;
    commit(10'd19);
    step(3);
    pulse_dup();
    pulse_bad();
    step(8);
    expect_list("held while walking", mark, none);
    step(14);
    expect_list("after the walk", mark, '{nak(10'd41), ack(10'd40)});
    if (sent - mark == 2 && apart(mark, mark + 1) != 1) begin
      fail("ACK did not follow the NAK in the next cycle");
    end
    release_all();

    // ------------------------------------------------------------ full window
    // Slots 42 to 168 fill the window behind a gap at 41, and 180 is known
    // ahead of it. The pointer stops at the window's end, where the slot of
    // 169 is free. Once 41 arrives nothing is NAKed while the window is
    // full, repeats included.
    mark = sent;
    commit_range(10'd42, 10'd168);
    know(10'd180);
    step(140);
    expect_list("window end behind a gap", mark, '{nak(10'd41)});
    mark = sent;
    commit(10'd41);
    step(4);
    nak_interval = 16'd30;
    step(136);
    expect_list("window filled", mark, '{ack(10'd168)});
    if (received_ptr !== 10'd169 || gap_open !== 1'b1) begin
      fail($sformatf("received %0d, gap open %b with the window full", received_ptr, gap_open));
    end
    mark = sent;
    step(200);
    expect_list("window full", mark, none);

    // Each release frees the slot of the next missing flit, which is NAKed
    // at once. The thirteenth frees the slot of 181, beyond highest.
    nak_interval = 16'd0;
    mark = sent;
    release_edges.delete();
    release_flits(13, 4);
    step(6);
    want.delete();
    for (int s = 169; s <= 180; s++) begin
      want.push_back(nak(10'(s)));
    end
    expect_list("window draining", mark, want);
    for (int i = 0; i < 12 && mark + i < sent && i < release_edges.size(); i++) begin
      if (log_edge[mark + i] - release_edges[i] > 1) begin
        fail($sformatf("NAK %0d %0d cycles after its slot was freed", 169 + i,
                       log_edge[mark + i] - release_edges[i]));
      end
    end

    // After the drain a repeat asks for all twelve again.
    mark = sent;
    nak_interval = 16'd50;
    wait_messages(mark + 12, 100);
    step(10);
    expect_list("repeat after the drain", mark, want);
    nak_interval = 16'd0;
    mark = sent;
    commit_range(10'd169, 10'd180);
    step(20);
    expect_list("replays", mark, '{ack(10'd180)});
    release_all();

    // ------------------------------------------------------------ new interval
    // With an interval of 0 only the first NAKs leave. A new interval brings
    // the next repeat within N + 1 cycles.
    mark = sent;
    know(10'd183);
    step(100);
    expect_list("interval 0", mark, '{nak(10'd181), nak(10'd182), nak(10'd183)});
    mark = sent;
    nak_interval = 16'd25;
    set_edge = cycle;
    wait_messages(mark + 6, 100);
    expect_list("interval set", mark, '{nak(10'd181), nak(10'd182), nak(10'd183), nak(10'd181),
                nak(10'd182), nak(10'd183)});
    if (sent - mark >= 4) begin
      if (log_edge[mark] - set_edge > 26) begin
        fail($sformatf("first repeat %0d cycles after the interval was set, 26 allowed",
                       log_edge[mark] - set_edge));
      end
      expect_spacing("repeat spacing at 25", apart(mark, mark + 3), 25);
    end
    nak_interval = 16'd0;
    step(10);
    mark = sent;
    commit_range(10'd181, 10'd183);
    step(10);
    expect_list("gap closed", mark, '{ack(10'd183)});
    release_all();

    // ------------------------------------------------------------ gap found during a walk
    // 195 to 199 become missing as received starts a walk of 11 slots to
    // 195. They are NAKed once the walk ends, ahead of the ACK.
    mark = sent;
    commit_range(10'd185, 10'd194);
    step(6);
    expect_list("gap below a second run", mark, '{nak(10'd184)});
    mark = sent;
    commit(10'd184);
    know(10'd199);
    step(20);
    expect_list("walk into a gap", mark, '{nak(10'd195), nak(10'd196), nak(10'd197), nak(10'd198),
                nak(10'd199), ack(10'd194)});
    commit_range(10'd195, 10'd199);
    step(10);

    // ------------------------------------------------------------ repeat as received arrives
    // The repeat falls due at the edge where the slot of received turns
    // pending, one edge before recv_settled falls. Only the first NAK and
    // the ACK may leave.
    release_all();
    mark = sent;
    know(10'd200);
    step(60);
    nak_interval = 16'd20;
    commit(10'd200);
    step(10);
    nak_interval = 16'd0;
    if (sent - mark < 2 || log_msg[mark] !== nak(10'd200) || log_msg[sent - 1] !== ack(10'd200)) begin
      fail("repeat as received arrives: NAK 200 and then ACK 200 expected");
    end

    // ------------------------------------------------------------ core reset
    // A core reset that rises between edges withdraws the message at once
    // and forgets everything.
    mark = sent;
    flit_dup = 1'b1;
    @(posedge clk);
    #0.2;
    flit_dup = 1'b0;
    if (tx_ack_valid !== 1'b1) begin
      fail("no message ahead of the reset");
    end
    core_reset = 1'b1;
    synced = 1'b0;
    #0.01;
    if (tx_ack_valid !== 1'b0) begin
      fail("tx_ack_valid high as core_reset rises");
    end
    #0.78;
    if (tx_ack_valid !== 1'b0) begin
      fail("tx_ack_valid high at the first edge in reset");
    end
    release_ptr = 10'd0;
    highest_next = 10'd0;
    slot_pending = 128'd0;
    step(2);
    core_reset = 1'b0;
    step(4);
    expect_list("reset", mark, none);
    if (st_ack_seq !== 10'd0 || tx_ack_valid !== 1'b0) begin
      fail("state after reset");
    end

    // a boundary NOP of 0 is acknowledged although 0 is the reset value
    mark = sent;
    sync_at(10'd0);
    step(4);
    expect_list("sync at 0", mark, '{ack(10'd0)});

    // ------------------------------------------------------------ bad flit during a run of NAKs
    // Flits 1 to 10 are lost and 11 arrives, so the pointer NAKs 1 to 10 in
    // consecutive cycles. A bad flit in the middle NAKs received, and none of
    // the missing flits may lose its NAK to it (link model case
    // link_bad_skip).
    mark = sent;
    commit(10'd11);
    step(4);
    pulse_bad();
    step(20);
    for (int k = 1; k <= 10; k++) begin
      round = 0;
      for (int i = mark; i < sent; i++) begin
        if (log_msg[i] === nak(10'(k))) round = round + 1;
      end
      if (round != (k == 1 ? 2 : 1)) begin
        fail($sformatf("bad flit during a run of NAKs: NAK %0d seen %0d times", k, round));
      end
    end
    if (sent - mark != 11) begin
      fail($sformatf("bad flit during a run of NAKs: %0d messages, 11 expected", sent - mark));
    end

    $display("RESULT acknak_messages %0d", sent);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $error("%0d mismatches", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #20000;
    $error("watchdog");
    $finish;
  end

endmodule
