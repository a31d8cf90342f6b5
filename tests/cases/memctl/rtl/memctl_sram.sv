// Single-port SRAM on a fakeram7 macro

module memctl_sram #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 256
) (
  input  logic                     clk,
  input  logic                     enable,
  input  logic                     write,
  input  logic [$clog2(DEPTH)-1:0] address,
  input  logic [WIDTH-1:0]         write_data,
  output logic [WIDTH-1:0]         read_data
);

  // pick the smaller macro that holds the entry, 64x21 or 256x32
  localparam bit SHALLOW = DEPTH <= 64 && WIDTH <= 21;
  localparam int MACRO_WIDTH = SHALLOW ? 21 : 32;
  localparam int MACRO_ABITS = SHALLOW ? 6 : 8;

  logic [MACRO_WIDTH-1:0] macro_in, macro_out;
  logic [MACRO_ABITS-1:0] macro_address;

  assign macro_in = MACRO_WIDTH'(write_data);
  assign macro_address = MACRO_ABITS'(address);
  assign read_data = macro_out[WIDTH-1:0];

  if (SHALLOW) begin : g_64x21
    fakeram7_64x21 u_macro (
      .clk(clk), .ce_in(enable), .we_in(write), .addr_in(macro_address),
      .wd_in(macro_in), .rd_out(macro_out));
  end else begin : g_256x32
    fakeram7_256x32 u_macro (
      .clk(clk), .ce_in(enable), .we_in(write), .addr_in(macro_address),
      .wd_in(macro_in), .rd_out(macro_out));
  end

endmodule
