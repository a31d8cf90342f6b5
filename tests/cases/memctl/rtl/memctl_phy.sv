// PHY side: bank timers, DFI drive and read return

module memctl_phy #(
  parameter int ROW_BITS   = 14,
  parameter int BANK_BITS  = 3,
  parameter int SLOT_BITS  = 6,
  parameter int CODE_WIDTH = 144,
  parameter int LANES      = 2,
  parameter int FIFO_DEPTH = 16,
  parameter int CMD_WIDTH  = 3 + BANK_BITS + ROW_BITS + SLOT_BITS + 1 + LANES + CODE_WIDTH,
  parameter int RET_WIDTH  = 1 + SLOT_BITS + 1 + CODE_WIDTH
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // timing copy from the register file
  input  logic                     config_request,
  output logic                     config_ack,
  input  logic [14:0]              config_timing,
  input  logic                     reg_up,

  // command FIFO, read side
  input  logic                     command_empty,
  input  logic [CMD_WIDTH-1:0]     command,
  output logic                     command_pop,

  // return FIFO, write side
  output logic                     return_push,
  output logic [RET_WIDTH-1:0]     return_data,
  input  logic [$clog2(FIFO_DEPTH):0] return_count,

  output logic                     dfi_cs_n,
  output logic                     dfi_ras_n,
  output logic                     dfi_cas_n,
  output logic                     dfi_we_n,
  output logic [BANK_BITS-1:0]     dfi_bank,
  output logic [ROW_BITS-1:0]      dfi_address,
  output logic                     dfi_wrdata_en,
  output logic [CODE_WIDTH-1:0]    dfi_wrdata,
  output logic [LANES-1:0]         dfi_wrdata_mask,
  output logic                     dfi_rddata_en,
  input  logic                     dfi_rddata_valid,
  input  logic [CODE_WIDTH-1:0]    dfi_rddata
);

  import memctl_pkg::*;

  localparam int BANKS = 1 << BANK_BITS;
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH) + 1;

  // Take the timing copy once two samples in a row agree, so that a copy cut
  // short by a register-bus reset, which clears the register file, is never
  // taken half-changed.
  logic request_synced, take_sample, timing_loaded;
  logic [1:0] samples;
  logic [14:0] sample_new, sample_old;
  logic [4:0] t_rcd, t_rp, t_ras;

  memctl_sync u_config_request_sync (.clk(clk), .rst_n(rst_n), .d(config_request), .q(request_synced));

  assign take_sample = request_synced && !config_ack;

  always_ff @(posedge clk)
    if (take_sample) begin
      sample_new <= config_timing;
      sample_old <= sample_new;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      config_ack <= 1'b0;
      samples <= '0;
      timing_loaded <= 1'b0;
      {t_ras, t_rp, t_rcd} <= {5'd10, 5'd4, 5'd4};
    end else if (take_sample) begin
      if (samples != 2'd2) samples <= samples + 1'b1;
      if (samples == 2'd2 && sample_new == sample_old) begin
        config_ack <= 1'b1;
        timing_loaded <= 1'b1;
        {t_ras, t_rp, t_rcd} <= sample_new;
      end
    end else begin
      samples <= '0;
      if (!request_synced) config_ack <= 1'b0;
    end

  // command fields
  logic [2:0] kind;
  logic [BANK_BITS-1:0] bank;
  logic [ROW_BITS-1:0] address;
  logic [SLOT_BITS:0] tag;
  logic [LANES-1:0] mask;
  logic [CODE_WIDTH-1:0] write_data;

  assign {kind, bank, address, tag, mask, write_data} = command;

  // bank timers, each counting down to the cycle where its command may go
  logic [4:0] rcd_wait [BANKS];
  logic [4:0] ras_wait [BANKS];
  logic [4:0] rp_wait [BANKS];
  logic all_ras_done;

  always_comb begin
    all_ras_done = 1'b1;
    for (int b = 0; b < BANKS; b++) all_ras_done &= ras_wait[b] == '0;
  end

  // outstanding reads and fences, in issue order
  logic [SLOT_BITS+1:0] outstanding [FIFO_DEPTH];
  logic [COUNT_BITS-1:0] outstanding_count;
  logic [COUNT_BITS-2:0] outstanding_head, outstanding_tail;
  logic credit, head_fence, take_data, take_fence;

  assign credit = {1'b0, outstanding_count} + {1'b0, return_count} < (COUNT_BITS + 1)'(FIFO_DEPTH);
  assign head_fence = outstanding[outstanding_head][SLOT_BITS+1];
  assign take_data = dfi_rddata_valid && outstanding_count != '0 && !head_fence;
  assign take_fence = outstanding_count != '0 && head_fence;

  // issue the head command when its bank allows
  logic ready;

  always_comb
    case (kind)
      KIND_ACT:   ready = rp_wait[bank] == '0;
      KIND_PRE:   ready = ras_wait[bank] == '0;
      KIND_PREA:  ready = all_ras_done;
      KIND_READ:  ready = rcd_wait[bank] == '0 && credit;
      KIND_WRITE: ready = rcd_wait[bank] == '0;
      default:    ready = credit;
    endcase

  // After a reset, pop nothing until PHY_TIMING has been copied, unless the
  // register file is itself in reset and so holds the reset values.
  assign command_pop = !command_empty && ready && (timing_loaded || !reg_up);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        rcd_wait[b] <= '0;
        ras_wait[b] <= '0;
        rp_wait[b] <= '0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (rcd_wait[b] != '0) rcd_wait[b] <= rcd_wait[b] - 1'b1;
        if (ras_wait[b] != '0) ras_wait[b] <= ras_wait[b] - 1'b1;
        if (rp_wait[b] != '0) rp_wait[b] <= rp_wait[b] - 1'b1;
      end
      if (command_pop)
        case (kind)
          KIND_ACT: begin
            rcd_wait[bank] <= t_rcd - 1'b1;
            ras_wait[bank] <= t_ras - 1'b1;
          end
          KIND_PRE: rp_wait[bank] <= t_rp - 1'b1;
          KIND_PREA: for (int b = 0; b < BANKS; b++) rp_wait[b] <= t_rp - 1'b1;
          default: ;
        endcase
    end

  // DFI command and write data
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      {dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n} <= 4'b1111;
      dfi_bank <= '0;
      dfi_address <= '0;
      dfi_wrdata_en <= 1'b0;
      dfi_wrdata <= '0;
      dfi_wrdata_mask <= '0;
      dfi_rddata_en <= 1'b0;
    end else begin
      {dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n} <= 4'b1111;
      dfi_wrdata_en <= 1'b0;
      dfi_rddata_en <= 1'b0;
      if (command_pop && kind != KIND_FENCE) begin
        // A precharge carries no address, and bit 10 selects every bank.
        dfi_bank <= bank;
        dfi_address <= address;
        if (kind == KIND_PRE || kind == KIND_PREA) dfi_address <= ROW_BITS'(kind == KIND_PREA) << 10;
        case (kind)
          KIND_ACT:   {dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n} <= 4'b0011;
          KIND_PRE,
          KIND_PREA:  {dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n} <= 4'b0010;
          KIND_READ:  {dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n} <= 4'b0101;
          default:    {dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n} <= 4'b0100;
        endcase
        dfi_rddata_en <= kind == KIND_READ;
        if (kind == KIND_WRITE) begin
          dfi_wrdata_en <= 1'b1;
          dfi_wrdata <= write_data;
          dfi_wrdata_mask <= mask;
        end
      end
    end

  // track reads and fences until their return
  logic track;

  assign track = command_pop && (kind == KIND_READ || kind == KIND_FENCE);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      outstanding_count <= '0;
      outstanding_head <= '0;
      outstanding_tail <= '0;
    end else begin
      outstanding_count <= outstanding_count + COUNT_BITS'(track) - COUNT_BITS'(take_data || take_fence);
      if (track) outstanding_tail <= outstanding_tail + 1'b1;
      if (take_data || take_fence) outstanding_head <= outstanding_head + 1'b1;
    end

  always_ff @(posedge clk)
    if (track) outstanding[outstanding_tail] <= {kind == KIND_FENCE, tag};

  // Return each read's data with its entry and epoch, and each fence behind
  // the reads issued before it.
  assign return_push = take_data || take_fence;
  assign return_data = {head_fence, outstanding[outstanding_head][SLOT_BITS:0], dfi_rddata};

endmodule
