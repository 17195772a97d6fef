// ----------------------------------------------------------------------------
// apb_regs.v : APB registers, counters and status
// ----------------------------------------------------------------------------
module apb_regs (
  input  wire        clk_apb,
  input  wire        clk_core,
  input  wire        apb_reset,
  input  wire        core_reset,

  // APB
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  output reg  [31:0] apb_prdata,
  output wire        apb_pready,
  output reg         apb_pslverr,

  // events, core domain
  input  wire        ev_flit_good,
  input  wire        ev_flit_nop,
  input  wire        ev_err_crc,
  input  wire        ev_err_parity,
  input  wire        ev_err_fec,
  input  wire [1:0]  ev_fec_corr,
  input  wire        ev_duplicate,
  input  wire        ev_out_of_window,
  input  wire        ev_framing,
  input  wire        ev_nak_sent,
  input  wire        ev_ack_sent,
  input  wire        ev_flit_released,
  input  wire        ev_tlp_out,

  // status, core domain
  input  wire        st_synced,
  input  wire        st_gap_open,
  input  wire [9:0]  st_release_ptr,
  input  wire [9:0]  st_ack_seq,

  // to acknak, core domain
  output reg  [15:0] nak_interval
);

  localparam [31:0] IDENTITY  = 32'h46525802;
  localparam [15:0] NAK_RESET = 16'h0400;
  localparam        COUNTERS  = 13;

  // ================================================================ apb domain

  // ---------------------------------------------------------------- crossings in
  reg  req_toggle;
  reg  ack_toggle;
  reg  nak_toggle;
  reg  nak_stale;
  wire ack_apb;
  wire nak_stale_apb;
  wire core_reset_apb;

  sync_2ff u_ack_sync (
    .clk      (clk_apb),
    .data_in  (ack_toggle),
    .data_out (ack_apb)
  );

  sync_2ff u_nak_stale_sync (
    .clk      (clk_apb),
    .data_in  (nak_stale),
    .data_out (nak_stale_apb)
  );

  sync_2ff u_core_reset_sync (
    .clk      (clk_apb),
    .data_in  (core_reset),
    .data_out (core_reset_apb)
  );

  // ---------------------------------------------------------------- decode
  reg         busy;
  reg         pready_q;

  // An access whose setup phase fell inside the APB reset starts from its
  // access phase instead, one cycle late, so that it cannot hang the bus.
  wire setup     = apb_psel && (!apb_penable || (!pready_q && !busy));
  wire at_id     = apb_paddr == 12'h000;
  wire at_nak    = apb_paddr == 12'h004;
  wire at_core   = apb_paddr[11:6] == 6'b000100 && apb_paddr[1:0] == 2'b00 && apb_paddr[5:2] <= COUNTERS;
  wire write_nak = setup && at_nak && apb_pwrite;

  // ---------------------------------------------------------------- NAK_INTERVAL
  reg  [15:0] nak_register;

  always @(posedge clk_apb) begin
    if (apb_reset) begin
      nak_register <= NAK_RESET;
    end else if (write_nak) begin
      nak_register <= apb_pwdata[15:0];
    end
  end

  // ---------------------------------------------------------------- core access
  // The core answers a request within five core cycles, well inside one APB
  // cycle, so every earlier acknowledge has arrived when the next access
  // looks for its own.
  reg  [3:0]  req_register;
  reg         req_write;
  reg         resp_error;
  reg  [31:0] resp_data;

  wire launch  = setup && at_core && !core_reset_apb;
  wire answer = busy && ack_apb == req_toggle;

  // The request data changes only with the toggle. The toggle that an APB
  // reset may cause is made a read, which changes nothing.
  always @(posedge clk_apb) begin
    if (apb_reset) begin
      req_toggle <= 1'b0;
      req_write  <= 1'b0;
    end else if (launch) begin
      req_toggle <= !req_toggle;
      req_write  <= apb_pwrite;
    end
  end

  always @(posedge clk_apb) begin
    if (launch) begin
      req_register <= apb_paddr[5:2];
    end
  end

  always @(posedge clk_apb) begin
    if (apb_reset) begin
      busy <= 1'b0;
    end else begin
      busy <= launch || (busy && !answer);
    end
  end

  // ---------------------------------------------------------------- response
  // Every access completes once: pready is set for the one edge that ends
  // the access phase.
  wire at_unmapped = !at_id && !at_nak && !at_core;
  wire refused     = setup && (at_unmapped || (at_core && core_reset_apb));

  always @(posedge clk_apb) begin
    if (apb_reset) begin
      pready_q    <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else if (setup && at_id) begin
      pready_q    <= 1'b1;
      apb_pslverr <= apb_pwrite;
      apb_prdata  <= IDENTITY;
    end else if (setup && at_nak) begin
      pready_q    <= 1'b1;
      apb_pslverr <= 1'b0;
      apb_prdata  <= {16'd0, nak_register};
    end else if (refused) begin
      pready_q    <= 1'b1;
      apb_pslverr <= 1'b1;
      apb_prdata  <= 32'd0;
    end else if (answer) begin
      pready_q    <= 1'b1;
      apb_pslverr <= resp_error;
      apb_prdata  <= resp_error ? 32'd0 : resp_data;
    end else begin
      pready_q    <= 1'b0;
      apb_pslverr <= 1'b0;
    end
  end

  // The reset state is asserted as the pin falls, so an access under way is
  // held off at once and answered after the reset from its access phase.
  assign apb_pready = pready_q & ~apb_reset;

  // ---------------------------------------------------------------- NAK_INTERVAL to core
  // The value is sent after every write, and while the core reports that a
  // core reset has lost its copy. An APB reset sets the copy in the core to
  // the reset value directly. Sends are one APB cycle apart at least, so the
  // core has taken the data before it changes.
  reg  [15:0] nak_send;
  reg         nak_launch;

  always @(posedge clk_apb) begin
    if (apb_reset) begin
      nak_launch <= 1'b0;
    end else begin
      nak_launch <= write_nak || nak_stale_apb;
    end
  end

  // The core takes its reset value during an APB reset, so the toggle that
  // the reset may cause needs no data of its own.
  always @(posedge clk_apb) begin
    if (apb_reset) begin
      nak_toggle <= 1'b0;
    end else if (nak_launch) begin
      nak_toggle <= !nak_toggle;
    end
  end

  always @(posedge clk_apb) begin
    if (nak_launch) begin
      nak_send <= nak_register;
    end
  end

  // ================================================================ core domain

  // ---------------------------------------------------------------- crossings in
  wire req_core;
  wire nak_core;
  wire apb_reset_core;

  sync_2ff u_req_sync (
    .clk      (clk_core),
    .data_in  (req_toggle),
    .data_out (req_core)
  );

  sync_2ff u_nak_req_sync (
    .clk      (clk_core),
    .data_in  (nak_toggle),
    .data_out (nak_core)
  );

  sync_2ff u_apb_reset_sync (
    .clk      (clk_core),
    .data_in  (apb_reset),
    .data_out (apb_reset_core)
  );

  // ---------------------------------------------------------------- events
  reg [11:0] strobe_q;
  reg [1:0]  fec_corr_q;

  always @(posedge clk_core) begin
    strobe_q   <= {ev_tlp_out, ev_flit_released, ev_ack_sent, ev_nak_sent, ev_framing,
                   ev_out_of_window, ev_duplicate, ev_err_fec, ev_err_parity, ev_err_crc,
                   ev_flit_nop, ev_flit_good};
    fec_corr_q <= ev_fec_corr;
  end

  // ---------------------------------------------------------------- request
  // A request seen during a core reset is acknowledged with an error and not
  // carried out, so an access never waits for the end of the reset.
  wire request = req_core != ack_toggle;
  wire clear   = request && req_write;

  // ---------------------------------------------------------------- counters
  wire [32*COUNTERS+31:0] count_flat;
  wire [31:0]             status = {10'd0, st_ack_seq, st_release_ptr, st_gap_open, st_synced};

  assign count_flat[31:0] = status;

  genvar i;
  generate
    for (i = 1; i <= COUNTERS; i = i + 1) begin : counter
      reg  [31:0] value;
      // FEC_CORR is counter 6, and the strobes skip it.
      wire [1:0]  amount = i == 6 ? fec_corr_q : {1'b0, strobe_q[i < 6 ? i - 1 : i - 2]};

      // A clear wins over an increment in the same cycle.
      always @(posedge clk_core) begin
        if (core_reset || (clear && req_register == i)) begin
          value <= 32'd0;
        end else begin
          value <= value + {30'd0, amount};
        end
      end

      assign count_flat[32*i +: 32] = value;
    end
  endgenerate

  // ---------------------------------------------------------------- acknowledge
  // The acknowledge follows the request, one stage behind the synchronizer.
  always @(posedge clk_core) begin
    ack_toggle <= req_core;
  end

  // A write to STATUS, which is read-only, is refused like one during reset.
  always @(posedge clk_core) begin
    if (request) begin
      resp_error <= core_reset || (req_write && req_register == 4'd0);
    end
  end

  always @(posedge clk_core) begin
    if (request) begin
      resp_data <= count_flat[32*req_register +: 32];
    end
  end

  // ---------------------------------------------------------------- NAK_INTERVAL copy
  reg  nak_seen;
  wire nak_update = nak_core != nak_seen;

  always @(posedge clk_core) begin
    nak_seen <= nak_core;
  end

  always @(posedge clk_core) begin
    if (core_reset) begin
      nak_stale <= 1'b1;
    end else if (nak_update) begin
      nak_stale <= 1'b0;
    end
  end

  always @(posedge clk_core) begin
    if (core_reset || apb_reset_core) begin
      nak_interval <= NAK_RESET;
    end else if (nak_update) begin
      nak_interval <= nak_send;
    end
  end

endmodule
