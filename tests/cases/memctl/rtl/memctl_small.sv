// Memory controller, reduced configuration

module memctl_small (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        phy_clk,
  input  logic        phy_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        phy_clk_sel,

  input  logic        host_cmd_valid,
  output logic        host_cmd_ready,
  input  logic        host_cmd_write,
  input  logic [15:0] host_cmd_addr,
  input  logic [3:0]  host_cmd_tag,
  input  logic [31:0] host_cmd_wdata,
  input  logic [3:0]  host_cmd_wstrb,

  output logic        host_rsp_valid,
  input  logic        host_rsp_ready,
  output logic [3:0]  host_rsp_tag,
  output logic [31:0] host_rsp_data,
  output logic [1:0]  host_rsp_status,

  input  logic        reg_psel,
  input  logic        reg_penable,
  input  logic        reg_pwrite,
  input  logic [7:0]  reg_paddr,
  input  logic [31:0] reg_pwdata,
  output logic [31:0] reg_prdata,
  output logic        reg_pready,
  output logic        reg_pslverr,

  output logic        dfi_cs_n,
  output logic        dfi_ras_n,
  output logic        dfi_cas_n,
  output logic        dfi_we_n,
  output logic [0:0]  dfi_bank,
  output logic [10:0] dfi_address,
  output logic        dfi_wrdata_en,
  output logic [38:0] dfi_wrdata,
  output logic [0:0]  dfi_wrdata_mask,
  output logic        dfi_rddata_en,
  input  logic        dfi_rddata_valid,
  input  logic [38:0] dfi_rddata
);

  memctl #(
    .DATA_WIDTH(32), .LANE_WIDTH(32), .ROW_BITS(11), .BANK_BITS(1), .COL_BITS(4),
    .TAG_WIDTH(4), .QUEUE_DEPTH(4), .FIFO_DEPTH(2), .BUFFER_DEPTH(8)
  ) u_memctl (.*);

endmodule
