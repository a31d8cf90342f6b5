// Reset-domain check cases

// Two-stage synchronizer, optionally three
module case_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_ff1, sync_ff2, sync_ff3;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sync_ff1 <= '0;
      sync_ff2 <= '0;
      sync_ff3 <= '0;
    end else begin
      sync_ff1 <= d;
      sync_ff2 <= sync_ff1;
      sync_ff3 <= sync_ff2;
    end

  assign q = STAGES == 3 ? sync_ff3 : sync_ff2;

endmodule

// Reset synchronizer
module case_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_out
);

  logic [0:0] level;

  case_sync u_sync (.clk, .rst_n, .d(1'b1), .q(level));

  assign rst_n_out = level[0];

endmodule

// A register copied to domain B through a request handshake. In the bad
// version the copy is held only by B's reset, so a reset of A alone clears
// the source while B samples it.
module pair_core #(
  parameter bit MENDED = 0
) (
  input  logic       a_clk,
  input  logic       a_rst_n,
  input  logic       b_clk,
  input  logic       b_rst_n,
  input  logic       a_load,
  input  logic [3:0] a_value,
  output logic [3:0] b_value
);

  logic a_reset_n, b_reset_n, b_a_reset_n, b_copy_reset_n;

  case_reset_sync u_a_reset (.clk(a_clk), .rst_n(a_rst_n), .rst_n_out(a_reset_n));
  case_reset_sync u_b_reset (.clk(b_clk), .rst_n(b_rst_n), .rst_n_out(b_reset_n));
  case_reset_sync u_b_a_reset (.clk(b_clk), .rst_n(a_rst_n), .rst_n_out(b_a_reset_n));

  assign b_copy_reset_n = MENDED ? b_reset_n && b_a_reset_n : b_reset_n;

  // domain A: data and request
  logic [3:0] a_data;
  logic a_request;

  always_ff @(posedge a_clk or negedge a_reset_n)
    if (!a_reset_n) begin
      a_data <= '0;
      a_request <= 1'b0;
    end else if (a_load && !a_request) begin
      a_data <= a_value;
      a_request <= 1'b1;
    end

  // domain B: synchronized request and the copy
  logic [0:0] b_request;
  logic b_seen;

  case_sync u_request_sync (.clk(b_clk), .rst_n(b_reset_n), .d(a_request), .q(b_request));

  always_ff @(posedge b_clk or negedge b_reset_n)
    if (!b_reset_n) b_seen <= 1'b0;
    else b_seen <= b_request[0];

  always_ff @(posedge b_clk or negedge b_copy_reset_n)
    if (!b_copy_reset_n) b_value <= '0;
    else if (b_request[0] && !b_seen) b_value <= a_data;

endmodule

module pair_bad (
  input  logic       a_clk, a_rst_n, b_clk, b_rst_n, a_load,
  input  logic [3:0] a_value,
  output logic [3:0] b_value
);
  pair_core #(.MENDED(0)) u_core (.*);
endmodule

module pair_mended (
  input  logic       a_clk, a_rst_n, b_clk, b_rst_n, a_load,
  input  logic [3:0] a_value,
  output logic [3:0] b_value
);
  pair_core #(.MENDED(1)) u_core (.*);
endmodule

// A Gray counter of domain A read in domain B through a bus synchronizer,
// with two stages in the bad version and three in the mended one
module bus_core #(
  parameter int STAGES = 2
) (
  input  logic       a_clk,
  input  logic       a_rst_n,
  input  logic       b_clk,
  input  logic       b_rst_n,
  input  logic       a_step,
  output logic [3:0] b_count
);

  logic a_reset_n, b_reset_n;

  case_reset_sync u_a_reset (.clk(a_clk), .rst_n(a_rst_n), .rst_n_out(a_reset_n));
  case_reset_sync u_b_reset (.clk(b_clk), .rst_n(b_rst_n), .rst_n_out(b_reset_n));

  logic [3:0] a_binary, a_gray;

  always_ff @(posedge a_clk or negedge a_reset_n)
    if (!a_reset_n) begin
      a_binary <= '0;
      a_gray <= '0;
    end else if (a_step) begin
      a_binary <= a_binary + 1'b1;
      a_gray <= (a_binary + 1'b1) ^ ((a_binary + 1'b1) >> 1);
    end

  case_sync #(.WIDTH(4), .STAGES(STAGES)) u_count_sync (
    .clk(b_clk), .rst_n(b_reset_n), .d(a_gray), .q(b_count));

endmodule

module bus_bad (
  input  logic       a_clk, a_rst_n, b_clk, b_rst_n, a_step,
  output logic [3:0] b_count
);
  bus_core #(.STAGES(2)) u_core (.*);
endmodule

module bus_mended (
  input  logic       a_clk, a_rst_n, b_clk, b_rst_n, a_step,
  output logic [3:0] b_count
);
  bus_core #(.STAGES(3)) u_core (.*);
endmodule

// A holder of domain A (an accumulator, which feeds itself, and its copy)
// read by a register of domain B, or in the mended version by one of A
module holder_core #(
  parameter bit MENDED = 0
) (
  input  logic       a_clk,
  input  logic       a_rst_n,
  input  logic       b_clk,
  input  logic       b_rst_n,
  input  logic       a_load,
  input  logic [3:0] a_value,
  output logic [3:0] value
);

  logic a_reset_n, b_reset_n;

  case_reset_sync u_a_reset (.clk(a_clk), .rst_n(a_rst_n), .rst_n_out(a_reset_n));
  case_reset_sync u_b_reset (.clk(b_clk), .rst_n(b_rst_n), .rst_n_out(b_reset_n));

  logic [3:0] a_data, a_sum, a_copy;

  always_ff @(posedge a_clk or negedge a_reset_n)
    if (!a_reset_n) a_data <= '0;
    else if (a_load) a_data <= a_value;

  always_ff @(posedge a_clk) begin
    a_sum <= a_sum + a_data;
    a_copy <= a_sum;
  end

  if (MENDED) begin : g_same
    always_ff @(posedge a_clk or negedge a_reset_n)
      if (!a_reset_n) value <= '0;
      else value <= a_copy;
  end else begin : g_other
    always_ff @(posedge b_clk or negedge b_reset_n)
      if (!b_reset_n) value <= '0;
      else value <= a_copy;
  end

endmodule

module holder_bad (
  input  logic       a_clk, a_rst_n, b_clk, b_rst_n, a_load,
  input  logic [3:0] a_value,
  output logic [3:0] value
);
  holder_core #(.MENDED(0)) u_core (.*);
endmodule

module holder_mended (
  input  logic       a_clk, a_rst_n, b_clk, b_rst_n, a_load,
  input  logic [3:0] a_value,
  output logic [3:0] value
);
  holder_core #(.MENDED(1)) u_core (.*);
endmodule

// A register of domain A copied to domain B through a request and an
// acknowledge. B takes the copy once two samples in a row agree (SAMPLES
// 2), from the second of two samples that it does not compare (SAMPLES 3),
// or from a single sample (SAMPLES 1).
module copy_core #(
  parameter int SAMPLES = 2
) (
  input  logic       a_clk,
  input  logic       a_rst_n,
  input  logic       b_clk,
  input  logic       b_rst_n,
  input  logic       a_load,
  input  logic [3:0] a_value,
  output logic [3:0] b_value
);

  logic a_reset_n, b_reset_n;

  case_reset_sync u_a_reset (.clk(a_clk), .rst_n(a_rst_n), .rst_n_out(a_reset_n));
  case_reset_sync u_b_reset (.clk(b_clk), .rst_n(b_rst_n), .rst_n_out(b_reset_n));

  // domain A: data held while the request is high
  logic [3:0] a_data;
  logic a_request, b_ack;
  logic [0:0] a_ack;

  case_sync u_ack_sync (.clk(a_clk), .rst_n(a_reset_n), .d(b_ack), .q(a_ack));

  always_ff @(posedge a_clk or negedge a_reset_n)
    if (!a_reset_n) begin
      a_data <= '0;
      a_request <= 1'b0;
    end else if (a_request) begin
      if (a_ack[0]) a_request <= 1'b0;
    end else if (a_load && !a_ack[0]) begin
      a_data <= a_value;
      a_request <= 1'b1;
    end

  // domain B: samples and the copy
  logic [0:0] b_request;
  logic b_take, b_agree;
  logic [1:0] b_samples;
  logic [3:0] b_first, b_second;

  case_sync u_request_sync (.clk(b_clk), .rst_n(b_reset_n), .d(a_request), .q(b_request));

  assign b_take = b_request[0] && !b_ack;

  if (SAMPLES > 1) begin : g_two
    always_ff @(posedge b_clk)
      if (b_take) begin
        b_first <= a_data;
        b_second <= b_first;
      end

    assign b_agree = SAMPLES == 3 || b_first == b_second;
  end else begin : g_one
    always_ff @(posedge b_clk)
      if (b_take) b_first <= a_data;

    assign b_agree = 1'b1;
  end

  always_ff @(posedge b_clk or negedge b_reset_n)
    if (!b_reset_n) begin
      b_ack <= 1'b0;
      b_samples <= '0;
      b_value <= '0;
    end else if (b_take) begin
      if (b_samples != 2'd2) b_samples <= b_samples + 1'b1;
      if (b_samples == 2'd2 && b_agree) begin
        b_ack <= 1'b1;
        b_value <= SAMPLES == 3 ? b_second : b_first;
      end
    end else begin
      b_samples <= '0;
      if (!b_request[0]) b_ack <= 1'b0;
    end

endmodule

module copy_listed (
  input  logic       a_clk, a_rst_n, b_clk, b_rst_n, a_load,
  input  logic [3:0] a_value,
  output logic [3:0] b_value
);
  copy_core #(.SAMPLES(2)) u_core (.*);
endmodule

module copy_uncompared (
  input  logic       a_clk, a_rst_n, b_clk, b_rst_n, a_load,
  input  logic [3:0] a_value,
  output logic [3:0] b_value
);
  copy_core #(.SAMPLES(3)) u_core (.*);
endmodule

module copy_one_sample (
  input  logic       a_clk, a_rst_n, b_clk, b_rst_n, a_load,
  input  logic [3:0] a_value,
  output logic [3:0] b_value
);
  copy_core #(.SAMPLES(1)) u_core (.*);
endmodule

// The mended copy of pair_core, with an allow entry that names no register
module unmatched (
  input  logic       a_clk, a_rst_n, b_clk, b_rst_n, a_load,
  input  logic [3:0] a_value,
  output logic [3:0] b_value
);
  pair_core #(.MENDED(1)) u_core (.*);
endmodule

// Gray-code FIFO from domain A to domain B, pointers through three stages
module case_fifo (
  input  logic       write_clk,
  input  logic       write_rst_n,
  input  logic       push,
  input  logic [3:0] write_data,
  input  logic       read_clk,
  input  logic       read_rst_n,
  input  logic       pop,
  output logic [3:0] read_data,
  output logic       empty
);

  logic [3:0] storage [4];
  logic [2:0] write_bin, write_gray, write_gray_synced;
  logic [2:0] read_bin, read_gray, read_gray_synced;
  logic full;

  always_ff @(posedge write_clk or negedge write_rst_n)
    if (!write_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (push && !full) begin
      write_bin <= write_bin + 1'b1;
      write_gray <= (write_bin + 1'b1) ^ ((write_bin + 1'b1) >> 1);
    end

  always_ff @(posedge write_clk)
    if (push && !full) storage[write_bin[1:0]] <= write_data;

  case_sync #(.WIDTH(3), .STAGES(3)) u_read_ptr_sync (
    .clk(write_clk), .rst_n(write_rst_n), .d(read_gray), .q(read_gray_synced));

  assign full = write_gray == {~read_gray_synced[2:1], read_gray_synced[0]};

  always_ff @(posedge read_clk or negedge read_rst_n)
    if (!read_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (pop && !empty) begin
      read_bin <= read_bin + 1'b1;
      read_gray <= (read_bin + 1'b1) ^ ((read_bin + 1'b1) >> 1);
    end

  case_sync #(.WIDTH(3), .STAGES(3)) u_write_ptr_sync (
    .clk(read_clk), .rst_n(read_rst_n), .d(write_gray), .q(write_gray_synced));

  assign empty = read_gray == write_gray_synced;
  assign read_data = storage[read_bin[1:0]];

endmodule

// Two words written in domain A and read in domain B after a request
// handshake, with no pointer synchronizer
module case_mailbox (
  input  logic       write_clk,
  input  logic       write,
  input  logic       write_slot,
  input  logic [3:0] write_data,
  input  logic       read_slot,
  output logic [3:0] read_data
);

  logic [3:0] storage [2];

  always_ff @(posedge write_clk)
    if (write) storage[write_slot] <= write_data;

  assign read_data = storage[read_slot];

endmodule

// Words of domain A read in domain B, and kept there by a holder, which
// the allow entry names as capturing. The mailbox version lists its
// words as FIFO words although nothing synchronizes a write pointer.
module word_core #(
  parameter bit FIFO = 1
) (
  input  logic       a_clk,
  input  logic       a_rst_n,
  input  logic       b_clk,
  input  logic       b_rst_n,
  input  logic       a_load,
  input  logic [3:0] a_value,
  input  logic       b_slot,
  output logic [3:0] b_value
);

  logic a_reset_n, b_reset_n;

  case_reset_sync u_a_reset (.clk(a_clk), .rst_n(a_rst_n), .rst_n_out(a_reset_n));
  case_reset_sync u_b_reset (.clk(b_clk), .rst_n(b_rst_n), .rst_n_out(b_reset_n));

  logic [3:0] a_data;
  logic a_push;

  always_ff @(posedge a_clk or negedge a_reset_n)
    if (!a_reset_n) begin
      a_data <= '0;
      a_push <= 1'b0;
    end else begin
      a_data <= a_value;
      a_push <= a_load;
    end

  logic [3:0] b_word, b_keep;
  logic b_empty, b_take;

  if (FIFO) begin : g_fifo
    case_fifo u_fifo (
      .write_clk(a_clk), .write_rst_n(a_reset_n), .push(a_push), .write_data(a_data),
      .read_clk(b_clk), .read_rst_n(b_reset_n), .pop(1'b1), .read_data(b_word), .empty(b_empty));

    assign b_take = !b_empty;
  end else begin : g_mailbox
    logic [0:0] b_request;

    case_mailbox u_mailbox (
      .write_clk(a_clk), .write(a_push), .write_slot(a_data[0]), .write_data(a_data),
      .read_slot(b_slot), .read_data(b_word));

    case_sync u_request_sync (.clk(b_clk), .rst_n(b_reset_n), .d(a_push), .q(b_request));

    assign b_take = b_request[0];
  end

  always_ff @(posedge b_clk)
    if (b_take) b_keep <= b_word;

  always_ff @(posedge b_clk or negedge b_reset_n)
    if (!b_reset_n) b_value <= '0;
    else b_value <= b_keep;

endmodule

module fifo_listed (
  input  logic       a_clk, a_rst_n, b_clk, b_rst_n, a_load, b_slot,
  input  logic [3:0] a_value,
  output logic [3:0] b_value
);
  word_core #(.FIFO(1)) u_core (.*);
endmodule

module mailbox_listed (
  input  logic       a_clk, a_rst_n, b_clk, b_rst_n, a_load, b_slot,
  input  logic [3:0] a_value,
  output logic [3:0] b_value
);
  word_core #(.FIFO(0)) u_core (.*);
endmodule

// inputs the check must refuse
module latch_only (
  input  logic a_clk, a_rst_n, b_clk, b_rst_n, enable, d,
  output logic q
);
  always_latch
    if (enable) q = d;
endmodule

module gates_only (
  input  logic a_clk, a_rst_n, b_clk, b_rst_n, x, y,
  output logic z
);
  assign z = x & y;
endmodule
