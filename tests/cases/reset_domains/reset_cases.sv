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
