// Reset synchronizer

module ecc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_out
);

  logic sync_ff1, sync_ff2;

  // assert at once, release on the second edge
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
