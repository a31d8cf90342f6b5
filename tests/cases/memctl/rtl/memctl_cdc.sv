// Clock-domain crossing cells

// Level synchronizer, two stages or three
module memctl_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_ff1, sync_ff2;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sync_ff1 <= RESET_VALUE;
      sync_ff2 <= RESET_VALUE;
    end else begin
      sync_ff1 <= d;
      sync_ff2 <= sync_ff1;
    end

  if (STAGES == 3) begin : g_third
    logic [WIDTH-1:0] sync_ff3;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) sync_ff3 <= RESET_VALUE;
      else sync_ff3 <= sync_ff2;

    assign q = sync_ff3;
  end else begin : g_second
    assign q = sync_ff2;
  end

endmodule

// Reset synchronizer: asynchronous assert, synchronous release
module memctl_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_out
);

  logic sync_ff1, sync_ff2;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sync_ff1 <= 1'b0;
      sync_ff2 <= 1'b0;
    end else begin
      sync_ff1 <= 1'b1;
      sync_ff2 <= sync_ff1;
    end

  assign rst_n_out = sync_ff2;

endmodule

// Reset of one end of the FIFOs between the core and the PHY side.
//
// This end holds its FIFO ends in reset (hold) from its own reset until it
// has proof that the far domain's copy of that reset has asserted, and the
// far copy stays asserted while this end holds, so each end leaves reset
// only after the other has cleared its pointers. hold_n reaches the far
// domain through a pulse catcher and a sync_ff pair without reset, so the
// copy asserts and releases on the far clock.
//
// The proof is a four-phase exchange that belongs to this end's latest
// reset. The reset clears request and sets the reply's synchronizer. This
// end waits until it sees the far reply low, which the far domain gives only
// after it has seen request low, then raises request and waits for the
// reply. The far domain raises its reply only while its copy of this end's
// hold and the first stage before it are both low, so no release of an
// earlier reset is left inside its synchronizer to come out later. A far
// copy that was low from an earlier reset therefore never counts. The
// synchronizers of request, of the copy and of the reply to the far end
// have no reset, so both clocks must run while the resets are asserted at
// power-on.
module memctl_link_reset (
  input  logic clk,
  input  logic own_reset_n,
  output logic hold_n,           // to the far domain
  input  logic far_hold_n,       // the far end's hold_n
  output logic own_seen_far_n,   // this clock's copy of the far end's hold
  output logic request,          // to the far domain
  input  logic far_request,      // the far end's request
  output logic reply,            // to the far domain
  input  logic far_reply,        // the far end's reply to this end's request
  output logic link_reset_n
);

  logic hold, far_caught_n, sync_ff1, sync_ff2, far_request_seen, reply_seen;

  // this clock's copy of the far end's hold
  memctl_reset_sync u_far_catch (.clk, .rst_n(far_hold_n), .rst_n_out(far_caught_n));

  always_ff @(posedge clk) begin
    sync_ff1 <= far_caught_n;
    sync_ff2 <= sync_ff1;
  end

  assign own_seen_far_n = sync_ff2;

  // reply to the far end's exchange
  memctl_sync u_request_sync (.clk, .rst_n(1'b1), .d(far_request), .q(far_request_seen));

  always_ff @(posedge clk)
    reply <= far_request_seen && (reply || (!sync_ff1 && !sync_ff2));

  // this end's exchange
  memctl_sync #(.RESET_VALUE(1'b1)) u_reply_sync (
    .clk, .rst_n(own_reset_n), .d(far_reply), .q(reply_seen));

  always_ff @(posedge clk or negedge own_reset_n)
    if (!own_reset_n) begin
      hold    <= 1'b1;
      request <= 1'b0;
    end else if (hold) begin
      if (!request) request <= !reply_seen;
      else if (reply_seen) hold <= 1'b0;
    end

  assign hold_n = !hold;
  assign link_reset_n = !hold && own_seen_far_n;

endmodule

// Gray-code asynchronous FIFO
module memctl_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic                   write_clk,
  input  logic                   write_rst_n,
  input  logic                   push,
  input  logic [WIDTH-1:0]       write_data,
  output logic                   full,
  output logic [$clog2(DEPTH):0] write_count,

  input  logic                   read_clk,
  input  logic                   read_rst_n,
  input  logic                   pop,
  output logic [WIDTH-1:0]       read_data,
  output logic                   empty
);

  localparam int PTR = $clog2(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [PTR:0] write_bin, write_gray, write_gray_synced;
  logic [PTR:0] read_bin, read_gray, read_gray_synced, read_bin_synced;

  function automatic logic [PTR:0] to_gray(logic [PTR:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR:0] from_gray(logic [PTR:0] value);
    logic [PTR:0] result;
    result[PTR] = value[PTR];
    for (int i = PTR - 1; i >= 0; i--) result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  // write side
  always_ff @(posedge write_clk or negedge write_rst_n)
    if (!write_rst_n) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (push && !full) begin
      write_bin  <= write_bin + 1'b1;
      write_gray <= to_gray(write_bin + 1'b1);
    end

  always_ff @(posedge write_clk)
    if (push && !full) storage[write_bin[PTR-1:0]] <= write_data;

  // Three stages, so that a pointer that a far reset clears reaches no
  // logic before this end's own copy of that reset has cleared it.
  memctl_sync #(.WIDTH(PTR + 1), .STAGES(3)) u_read_ptr_sync (
    .clk(write_clk), .rst_n(write_rst_n), .d(read_gray), .q(read_gray_synced));

  assign read_bin_synced = from_gray(read_gray_synced);
  assign write_count = write_bin - read_bin_synced;
  assign full = write_count == (PTR + 1)'(DEPTH);

  // read side
  always_ff @(posedge read_clk or negedge read_rst_n)
    if (!read_rst_n) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else if (pop && !empty) begin
      read_bin  <= read_bin + 1'b1;
      read_gray <= to_gray(read_bin + 1'b1);
    end

  memctl_sync #(.WIDTH(PTR + 1), .STAGES(3)) u_write_ptr_sync (
    .clk(read_clk), .rst_n(read_rst_n), .d(write_gray), .q(write_gray_synced));

  assign empty = read_gray == write_gray_synced;
  assign read_data = storage[read_bin[PTR-1:0]];

endmodule

// Clock mux for the PHY side, built from named cells so that constraints can
// reach its pins. The select may change only while the PHY side is in reset.
module memctl_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  INVx1_ASAP7_75t_R u_select_inv (.A(select), .Y(select_n));

  AO22x2_ASAP7_75t_R u_mux (.A1(clk0), .A2(select_n), .B1(clk1), .B2(select), .Y(clk_out));

endmodule
