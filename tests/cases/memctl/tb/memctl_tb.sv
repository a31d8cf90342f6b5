// Memory controller smoke test

`timescale 1ns/1ps

module memctl_tb;

  // the design's default configuration
  localparam int DATA_WIDTH = 128;
  localparam int LANE_WIDTH = 64;
  localparam int ROW_BITS   = 14;
  localparam int BANK_BITS  = 4;
  localparam int COL_BITS   = 7;
  localparam int BUFFER_DEPTH = 64;
  localparam int QUEUE_DEPTH = 16;
  localparam int FIFO_DEPTH = 16;
  localparam int TAG_WIDTH  = 8;

  // partial lanes are dropped and counted
  localparam bit RMW = 0;

  // the controller instance, for the FIFO end reset rule
  `define MEMCTL dut

  `include "memctl_tb_body.svh"

  memctl dut (.*);

endmodule
