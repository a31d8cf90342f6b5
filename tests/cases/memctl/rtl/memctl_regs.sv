// Register file on the APB register bus

module memctl_regs #(
  parameter int TAG_WIDTH = 8
) (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n,
  input  logic        phy_rst_n,

  input  logic        reg_psel,
  input  logic        reg_penable,
  input  logic        reg_pwrite,
  input  logic [7:0]  reg_paddr,
  input  logic [31:0] reg_pwdata,
  output logic [31:0] reg_prdata,
  output logic        reg_pready,
  output logic        reg_pslverr,

  // configuration copies, held steady while their request is high
  output logic        core_config_request,
  input  logic        core_config_ack,
  output logic [9:0]  core_config,
  output logic        phy_config_request,
  input  logic        phy_config_ack,
  output logic [14:0] phy_config,

  // status copy from the core, steady while its acknowledge is high
  output logic        status_request,
  input  logic        status_ack,
  input  logic [15:0] status_corrected,
  input  logic [15:0] status_uncorrectable,
  input  logic [15:0] status_partial,
  input  logic [TAG_WIDTH:0] status_error_tag
);

  localparam logic [7:0] ADDR_PHY_TIMING   = 8'h00;
  localparam logic [7:0] ADDR_CORE_CONFIG  = 8'h04;
  localparam logic [7:0] ADDR_CORRECTED    = 8'h08;
  localparam logic [7:0] ADDR_UNCORRECTED  = 8'h0c;
  localparam logic [7:0] ADDR_PARTIAL      = 8'h10;
  localparam logic [7:0] ADDR_ERROR_TAG    = 8'h14;

  localparam logic [14:0] PHY_TIMING_RESET  = {5'd10, 5'd4, 5'd4};
  localparam logic [9:0]  CORE_CONFIG_RESET = {8'd8, 1'b1, 1'b1};

  // resets
  logic rst_n, core_rst_reg_n, phy_rst_reg_n, core_up, phy_up;

  memctl_reset_sync u_reg_reset (.clk(reg_clk), .rst_n(reg_rst_n), .rst_n_out(rst_n));
  memctl_reset_sync u_core_reset (.clk(reg_clk), .rst_n(core_rst_n), .rst_n_out(core_rst_reg_n));
  memctl_reset_sync u_phy_reset (.clk(reg_clk), .rst_n(phy_rst_n), .rst_n_out(phy_rst_reg_n));
  memctl_sync u_core_up_sync (.clk(reg_clk), .rst_n(rst_n), .d(core_rst_reg_n), .q(core_up));
  memctl_sync u_phy_up_sync (.clk(reg_clk), .rst_n(rst_n), .d(phy_rst_reg_n), .q(phy_up));

  // acknowledges
  logic core_ack, phy_ack, status_ack_synced;

  memctl_sync u_core_ack_sync (.clk(reg_clk), .rst_n(rst_n), .d(core_config_ack), .q(core_ack));
  memctl_sync u_phy_ack_sync (.clk(reg_clk), .rst_n(rst_n), .d(phy_config_ack), .q(phy_ack));
  memctl_sync u_status_ack_sync (.clk(reg_clk), .rst_n(rst_n), .d(status_ack), .q(status_ack_synced));

  // decode the access phase
  logic access, write_phy, write_core, read_status, known;
  logic status_held;
  logic [15:0] held_corrected, held_uncorrectable, held_partial;
  logic [TAG_WIDTH:0] held_error_tag;
  logic core_busy, phy_busy;

  assign access = rst_n && reg_psel && reg_penable;
  assign known = reg_paddr <= ADDR_ERROR_TAG && reg_paddr[1:0] == 2'b00;
  assign write_phy = access && reg_pwrite && reg_paddr == ADDR_PHY_TIMING;
  assign write_core = access && reg_pwrite && reg_paddr == ADDR_CORE_CONFIG;
  assign read_status = access && !reg_pwrite && known && reg_paddr >= ADDR_CORRECTED;
  assign core_busy = core_config_request || core_ack;
  assign phy_busy = phy_config_request || phy_ack;

  logic phy_written, core_written;

  assign phy_written = write_phy && !phy_busy;
  assign core_written = write_core && !core_busy;

  always_comb begin
    reg_pready = access;
    reg_pslverr = access && (!known || (reg_pwrite && reg_paddr >= ADDR_CORRECTED));
    if (write_phy) reg_pready = phy_written;
    if (write_core) reg_pready = core_written;
    if (read_status) reg_pready = status_held;
  end

  always_comb
    case (reg_paddr)
      ADDR_PHY_TIMING:  reg_prdata = {11'd0, phy_config[14:10], 3'd0, phy_config[9:5], 3'd0, phy_config[4:0]};
      ADDR_CORE_CONFIG: reg_prdata = {16'd0, core_config[9:2], 6'd0, core_config[1:0]};
      ADDR_CORRECTED:   reg_prdata = {16'd0, held_corrected};
      ADDR_UNCORRECTED: reg_prdata = {16'd0, held_uncorrectable};
      ADDR_PARTIAL:     reg_prdata = {16'd0, held_partial};
      ADDR_ERROR_TAG:   reg_prdata = {held_error_tag[TAG_WIDTH], (31 - TAG_WIDTH)'(0), held_error_tag[TAG_WIDTH-1:0]};
      default:          reg_prdata = '0;
    endcase

  // registers
  always_ff @(posedge reg_clk or negedge rst_n)
    if (!rst_n) begin
      phy_config  <= PHY_TIMING_RESET;
      core_config <= CORE_CONFIG_RESET;
    end else begin
      if (phy_written)
        phy_config <= {reg_pwdata[20:16], reg_pwdata[12:8], reg_pwdata[4:0]};
      if (core_written)
        core_config <= {reg_pwdata[15:8], reg_pwdata[1:0]};
    end

  // Copy a register to its domain after a write, after this reset and after
  // the far domain's own reset, which returns its copy to the reset value.
  logic core_dirty, phy_dirty;

  always_ff @(posedge reg_clk or negedge rst_n)
    if (!rst_n) begin
      core_dirty <= 1'b1;
      core_config_request <= 1'b0;
    end else begin
      if (core_config_request && core_ack)
        core_config_request <= 1'b0;
      else if (!core_config_request && !core_ack && core_dirty && core_up)
        core_config_request <= 1'b1;

      if (core_written || !core_up)
        core_dirty <= 1'b1;
      else if (!core_config_request && !core_ack && core_up)
        core_dirty <= 1'b0;
    end

  always_ff @(posedge reg_clk or negedge rst_n)
    if (!rst_n) begin
      phy_dirty <= 1'b1;
      phy_config_request <= 1'b0;
    end else begin
      if (phy_config_request && phy_ack)
        phy_config_request <= 1'b0;
      else if (!phy_config_request && !phy_ack && phy_dirty && phy_up)
        phy_config_request <= 1'b1;

      if (phy_written || !phy_up)
        phy_dirty <= 1'b1;
      else if (!phy_config_request && !phy_ack && phy_up)
        phy_dirty <= 1'b0;
    end

  // Read the status through a handshake, and hold the copy in this domain
  // for the access that asked for it. The copy is taken once two samples in
  // a row agree, so that a copy cut short by a core reset, which clears the
  // snapshot, is never taken half-changed.
  logic status_take, status_agree;
  logic [1:0] status_samples;
  logic [15:0] first_corrected, first_uncorrectable, first_partial;
  logic [TAG_WIDTH:0] first_error_tag;

  assign status_take = status_request && status_ack_synced && !status_held;
  assign status_agree = {first_corrected, first_uncorrectable, first_partial, first_error_tag}
                        == {held_corrected, held_uncorrectable, held_partial, held_error_tag};

  always_ff @(posedge reg_clk or negedge rst_n)
    if (!rst_n) begin
      status_request <= 1'b0;
      status_held <= 1'b0;
      status_samples <= '0;
    end else if (status_held) begin
      status_request <= 1'b0;
      status_held <= 1'b0;
      status_samples <= '0;
    end else if (status_take) begin
      if (status_samples != 2'd2) status_samples <= status_samples + 1'b1;
      if (status_samples == 2'd2 && status_agree) status_held <= 1'b1;
    end else begin
      status_samples <= '0;
      if (read_status && !status_ack_synced) status_request <= 1'b1;
    end

  always_ff @(posedge reg_clk)
    if (status_take) begin
      first_corrected <= status_corrected;
      first_uncorrectable <= status_uncorrectable;
      first_partial <= status_partial;
      first_error_tag <= status_error_tag;
      held_corrected <= first_corrected;
      held_uncorrectable <= first_uncorrectable;
      held_partial <= first_partial;
      held_error_tag <= first_error_tag;
    end

endmodule
