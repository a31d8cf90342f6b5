// Memory controller shared definitions

package memctl_pkg;

  // Command codes between the core and the PHY side
  localparam logic [2:0] KIND_ACT   = 3'd0;
  localparam logic [2:0] KIND_PRE   = 3'd1;
  localparam logic [2:0] KIND_PREA  = 3'd2;
  localparam logic [2:0] KIND_READ  = 3'd3;
  localparam logic [2:0] KIND_WRITE = 3'd4;
  localparam logic [2:0] KIND_FENCE = 3'd5;

  // Response status
  localparam logic [1:0] STATUS_GOOD          = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED     = 2'd1;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd2;
  localparam logic [1:0] STATUS_ABORTED       = 2'd3;

  // Hamming check bits for a lane, plus one overall parity bit
  function automatic int check_bits(int data_bits);
    int r = 1;
    while ((1 << r) < data_bits + r + 1) r++;
    return r + 1;
  endfunction

endpackage
