// Memory controller smoke test, read-modify-write drop, reduced configuration

`timescale 1ns/1ps

module memctl_small_tb;

  // the reduced configuration of memctl_small
  localparam int DATA_WIDTH = 32;
  localparam int LANE_WIDTH = 32;
  localparam int ROW_BITS   = 11;
  localparam int BANK_BITS  = 1;
  localparam int COL_BITS   = 4;
  localparam int BUFFER_DEPTH = 8;
  localparam int QUEUE_DEPTH = 4;
  localparam int FIFO_DEPTH = 2;
  localparam int TAG_WIDTH  = 4;

  // partial writes are merged by a read-modify-write
  localparam bit RMW = 1;

  // the controller instance, for the FIFO end reset rule
  `define MEMCTL dut.u_memctl

  `include "memctl_tb_body.svh"

  memctl_small dut (.*);

endmodule
