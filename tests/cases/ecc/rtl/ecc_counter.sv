// Saturating event counter

module ecc_counter #(
  parameter int WIDTH      = 32,
  parameter int STEP_WIDTH = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [WIDTH-1:0]      count
);

  localparam int BYTES = WIDTH / 8;

  logic [WIDTH-1:0] value;
  logic [BYTES-1:0] carry;
  logic saturated;

  // Each byte takes the carry of the byte below a cycle late, so no adder
  // is wider than a byte and the count settles BYTES - 1 cycles after the
  // last step.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      value <= '0;
      carry <= '0;
      saturated <= 1'b0;
    end else begin
      {carry[0], value[7:0]} <= {1'b0, value[7:0]} + 9'(step);
      for (int index = 1; index < BYTES; index++)
        {carry[index], value[8*index +: 8]} <= {1'b0, value[8*index +: 8]} + 9'(carry[index-1]);
      if (carry[BYTES-1]) saturated <= 1'b1;
    end

  assign count = saturated ? '1 : value;

endmodule
