// ----------------------------------------------------------------------------
// hdr_queue.v : 128-entry TLP header queue with bypass
// ----------------------------------------------------------------------------
module hdr_queue (
  input  wire         clk_core,
  input  wire         core_reset,
  input  wire         scan_en,

  // headers from the parser
  input  wire         push,
  input  wire [127:0] push_data,
  output wire         almost_full,

  // headers to fab_out
  output wire         out_valid,
  output wire [127:0] out_data,
  input  wire         out_space
);

  // --------------------------------------------------------------------------
  // Head of the queue
  // --------------------------------------------------------------------------
  // The head is the hold register or the word read in the previous cycle,
  // never both, because a read is requested only when the head will be free.
  // With nothing stored, a pushed header goes to the output in its own cycle.
  reg  [6:0]   write_address;
  reg  [6:0]   read_address;
  reg  [7:0]   stored;
  reg          read_pending;
  reg          hold_valid;
  reg  [127:0] hold_data;
  reg          almost_full_q;
  wire [127:0] read_data;

  wire         head_busy    = hold_valid | read_pending;
  wire         ram_empty    = stored == 8'd0;
  wire         take         = out_valid & out_space;
  wire         head_remains = head_busy & ~take;
  wire         push_to_head = push & ram_empty & ~head_remains;
  wire         push_to_ram  = push & ~push_to_head;
  wire         read_request = ~ram_empty & ~head_remains;
  wire [7:0]   stored_next  = stored + {7'd0, push_to_ram} - {7'd0, read_request};

  assign out_valid = head_busy | (push & ram_empty);
  assign out_data  = hold_valid ? hold_data : read_pending ? read_data : push_data;

  always @(posedge clk_core) begin
    if ((read_pending & ~take) | push_to_head) begin
      hold_data <= (read_pending & ~take) ? read_data : push_data;
    end
  end

  always @(posedge clk_core) begin
    if (core_reset) begin
      write_address <= 7'd0;
      read_address  <= 7'd0;
      stored        <= 8'd0;
      read_pending  <= 1'b0;
      hold_valid    <= 1'b0;
      almost_full_q <= 1'b0;
    end else begin
      write_address <= write_address + {6'd0, push_to_ram};
      read_address  <= read_address + {6'd0, read_request};
      stored        <= stored_next;
      read_pending  <= read_request;
      hold_valid    <= head_remains | (push_to_head & (head_busy | ~take));
      almost_full_q <= stored_next >= 8'd127;
    end
  end

  // The flag is registered and a header is pushed one cycle after the parser
  // looks at it, so two headers can still arrive after the count the flag
  // was taken from. Raising it at 127 keeps the RAM within 128 entries.
  assign almost_full = almost_full_q;

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  regfile_128x64 u_ram_lo (
    .clk           (clk_core),
    .test_enable   (scan_en),
    .write_enable  (push_to_ram),
    .write_address (write_address),
    .write_data    (push_data[63:0]),
    .read_enable   (read_request),
    .read_address  (read_address),
    .read_data     (read_data[63:0])
  );

  regfile_128x64 u_ram_hi (
    .clk           (clk_core),
    .test_enable   (scan_en),
    .write_enable  (push_to_ram),
    .write_address (write_address),
    .write_data    (push_data[127:64]),
    .read_enable   (read_request),
    .read_address  (read_address),
    .read_data     (read_data[127:64])
  );

endmodule
