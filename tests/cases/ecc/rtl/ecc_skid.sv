// Registered valid/ready stage

module ecc_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic load_out, load_skid, skid_valid, skid_next;
  logic [WIDTH-1:0] skid_data;

  // A word that arrives while the output is held waits in the skid
  // register, so in_ready can come from a flip-flop.
  assign load_out = !out_valid || out_ready;
  assign load_skid = in_valid && in_ready && !load_out;
  assign skid_next = load_skid || (skid_valid && !load_out);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (load_out) out_valid <= skid_valid || (in_valid && in_ready);
      skid_valid <= skid_next;
      in_ready   <= !skid_next;
    end

  always_ff @(posedge clk) begin
    if (load_out) out_data <= skid_valid ? skid_data : in_data;
    if (load_skid) skid_data <= in_data;
  end

endmodule
