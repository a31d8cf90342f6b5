// Memory controller top

module memctl #(
  parameter int DATA_WIDTH   = 128,
  parameter int LANE_WIDTH   = 64,
  parameter int ROW_BITS     = 14,
  parameter int BANK_BITS    = 4,
  parameter int COL_BITS     = 7,
  parameter int TAG_WIDTH    = 8,
  parameter int QUEUE_DEPTH  = 16,
  parameter int FIFO_DEPTH   = 16,
  parameter int BUFFER_DEPTH = 64,

  localparam int ADDR_WIDTH = ROW_BITS + BANK_BITS + COL_BITS,
  localparam int LANES      = DATA_WIDTH / LANE_WIDTH,
  localparam int CHECK_BITS = memctl_pkg::check_bits(LANE_WIDTH),
  localparam int CODE_WIDTH = LANES * (LANE_WIDTH + CHECK_BITS)
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    phy_clk,
  input  logic                    phy_rst_n,
  input  logic                    reg_clk,
  input  logic                    reg_rst_n,
  input  logic                    phy_clk_sel,

  // host command port
  input  logic                    host_cmd_valid,
  output logic                    host_cmd_ready,
  input  logic                    host_cmd_write,
  input  logic [ADDR_WIDTH-1:0]   host_cmd_addr,
  input  logic [TAG_WIDTH-1:0]    host_cmd_tag,
  input  logic [DATA_WIDTH-1:0]   host_cmd_wdata,
  input  logic [DATA_WIDTH/8-1:0] host_cmd_wstrb,

  // host response port
  output logic                    host_rsp_valid,
  input  logic                    host_rsp_ready,
  output logic [TAG_WIDTH-1:0]    host_rsp_tag,
  output logic [DATA_WIDTH-1:0]   host_rsp_data,
  output logic [1:0]              host_rsp_status,

  // register bus
  input  logic                    reg_psel,
  input  logic                    reg_penable,
  input  logic                    reg_pwrite,
  input  logic [7:0]              reg_paddr,
  input  logic [31:0]             reg_pwdata,
  output logic [31:0]             reg_prdata,
  output logic                    reg_pready,
  output logic                    reg_pslverr,

  // DFI-like PHY interface
  output logic                    dfi_cs_n,
  output logic                    dfi_ras_n,
  output logic                    dfi_cas_n,
  output logic                    dfi_we_n,
  output logic [BANK_BITS-1:0]    dfi_bank,
  output logic [ROW_BITS-1:0]     dfi_address,
  output logic                    dfi_wrdata_en,
  output logic [CODE_WIDTH-1:0]   dfi_wrdata,
  output logic [LANES-1:0]        dfi_wrdata_mask,
  output logic                    dfi_rddata_en,
  input  logic                    dfi_rddata_valid,
  input  logic [CODE_WIDTH-1:0]   dfi_rddata
);

  import memctl_pkg::*;

  localparam int SLOT_BITS   = $clog2(BUFFER_DEPTH);
  localparam int MACROS      = DATA_WIDTH / 32;
  localparam int LANE_BYTES  = LANE_WIDTH / 8;
  localparam int ENTRY_WIDTH = 1 + ADDR_WIDTH + SLOT_BITS;
  localparam int CMD_WIDTH   = 3 + BANK_BITS + ROW_BITS + SLOT_BITS + 1 + LANES + CODE_WIDTH;
  localparam int RET_WIDTH   = 1 + SLOT_BITS + 1 + CODE_WIDTH;
  localparam int FIFO_COUNT  = $clog2(FIFO_DEPTH) + 1;

  // PHY side clock
  logic phy_side_clk;

  memctl_clock_mux u_phy_clock_mux (
    .clk0(phy_clk), .clk1(core_clk), .select(phy_clk_sel), .clk_out(phy_side_clk));

  // core resets
  logic core_reset_n, phy_reset_n, link_reset_n, core_seen_phy_n, phy_up;
  logic core_hold_n, phy_hold_n, core_request, phy_request, core_reply, phy_reply;

  memctl_reset_sync u_core_reset (.clk(core_clk), .rst_n(core_rst_n), .rst_n_out(core_reset_n));

  memctl_link_reset u_core_link (
    .clk(core_clk), .own_reset_n(core_reset_n), .hold_n(core_hold_n), .far_hold_n(phy_hold_n),
    .own_seen_far_n(core_seen_phy_n), .request(core_request), .far_request(phy_request),
    .reply(core_reply), .far_reply(phy_reply), .link_reset_n);

  memctl_sync #(.RESET_VALUE(1'b1)) u_phy_up_sync (
    .clk(core_clk), .rst_n(core_reset_n), .d(core_seen_phy_n), .q(phy_up));

  // PHY side resets
  logic phy_link_reset_n, phy_reg_caught_n, phy_reg_up;

  memctl_reset_sync u_phy_reset (.clk(phy_side_clk), .rst_n(phy_rst_n), .rst_n_out(phy_reset_n));

  memctl_link_reset u_phy_link (
    .clk(phy_side_clk), .own_reset_n(phy_reset_n), .hold_n(phy_hold_n), .far_hold_n(core_hold_n),
    .own_seen_far_n(), .request(phy_request), .far_request(core_request),
    .reply(phy_reply), .far_reply(core_reply), .link_reset_n(phy_link_reset_n));

  memctl_reset_sync u_phy_reg_catch (.clk(phy_side_clk), .rst_n(reg_rst_n), .rst_n_out(phy_reg_caught_n));
  memctl_sync #(.RESET_VALUE(1'b1)) u_phy_reg_sync (
    .clk(phy_side_clk), .rst_n(phy_reset_n), .d(phy_reg_caught_n), .q(phy_reg_up));

  // register file
  logic core_config_request, core_config_ack, phy_config_request, phy_config_ack;
  logic status_request, status_ack;
  logic [9:0] core_config_reg;
  logic [14:0] phy_config_reg;
  logic [15:0] snapshot_corrected, snapshot_uncorrectable, snapshot_partial;
  logic [TAG_WIDTH:0] snapshot_error_tag;

  memctl_regs #(.TAG_WIDTH(TAG_WIDTH)) u_regs (
    .reg_clk, .reg_rst_n, .core_rst_n, .phy_rst_n,
    .reg_psel, .reg_penable, .reg_pwrite, .reg_paddr, .reg_pwdata,
    .reg_prdata, .reg_pready, .reg_pslverr,
    .core_config_request, .core_config_ack, .core_config(core_config_reg),
    .phy_config_request, .phy_config_ack, .phy_config(phy_config_reg),
    .status_request, .status_ack,
    .status_corrected(snapshot_corrected), .status_uncorrectable(snapshot_uncorrectable),
    .status_partial(snapshot_partial), .status_error_tag(snapshot_error_tag));

  // Take the configuration copy once two samples in a row agree, as the PHY
  // side does with its timing.
  logic config_request_synced, config_take, ecc_correct, row_hit_first;
  logic [1:0] config_samples;
  logic [9:0] config_new, config_old;
  logic [7:0] starve_limit;

  memctl_sync u_config_request_sync (
    .clk(core_clk), .rst_n(core_reset_n), .d(core_config_request), .q(config_request_synced));

  assign config_take = config_request_synced && !core_config_ack;

  always_ff @(posedge core_clk)
    if (config_take) begin
      config_new <= core_config_reg;
      config_old <= config_new;
    end

  always_ff @(posedge core_clk or negedge core_reset_n)
    if (!core_reset_n) begin
      core_config_ack <= 1'b0;
      config_samples <= '0;
      {starve_limit, row_hit_first, ecc_correct} <= {8'd8, 1'b1, 1'b1};
    end else if (config_take) begin
      if (config_samples != 2'd2) config_samples <= config_samples + 1'b1;
      if (config_samples == 2'd2 && config_new == config_old) begin
        core_config_ack <= 1'b1;
        {starve_limit, row_hit_first, ecc_correct} <= config_new;
      end
    end else begin
      config_samples <= '0;
      if (!config_request_synced) core_config_ack <= 1'b0;
    end

  // The epoch survives a core reset and flips when it ends, so reads that the
  // PHY side still holds are told from new ones. A PHY reset clears it. Both
  // are seen through synchronized copies, so the epoch never samples a
  // register that a reset clears at once.
  logic core_running, core_was_running, epoch;

  memctl_sync u_core_running_sync (.clk(core_clk), .rst_n(1'b1), .d(core_reset_n), .q(core_running));

  always_ff @(posedge core_clk) core_was_running <= core_running;

  always_ff @(posedge core_clk or negedge core_seen_phy_n)
    if (!core_seen_phy_n) epoch <= 1'b0;
    else if (core_running && !core_was_running) epoch <= !epoch;

  // write and read cycles of the single-port SRAMs
  logic phase, write_cycle, read_cycle;

  always_ff @(posedge core_clk or negedge core_reset_n)
    if (!core_reset_n) phase <= 1'b0;
    else phase <= !phase;

  assign write_cycle = !phase;
  assign read_cycle = phase;

  // drain after a core reset
  logic fence_pending, draining, fence_issued, fence_returned;

  always_ff @(posedge core_clk or negedge core_reset_n)
    if (!core_reset_n) begin
      fence_pending <= 1'b1;
      draining <= 1'b0;
    end else if (!phy_up) begin
      fence_pending <= 1'b0;
      draining <= 1'b0;
    end else if (fence_issued) begin
      fence_pending <= 1'b0;
      draining <= 1'b1;
    end else if (fence_returned) begin
      draining <= 1'b0;
    end

  // accept host commands
  logic accept, accept_write, accept_read;
  logic [8:0] queue_count;
  logic [SLOT_BITS:0] rob_count;
  logic [SLOT_BITS-1:0] rob_head, rob_tail;
  logic wdb_any_free;
  logic [LANES-1:0] lane_enable, lane_partial;

  assign host_cmd_ready = link_reset_n && phy_up && write_cycle && !fence_pending && !draining
                          && !queue_count[8] && wdb_any_free && rob_count < (SLOT_BITS + 1)'(BUFFER_DEPTH);
  assign accept = host_cmd_valid && host_cmd_ready;
  assign accept_write = accept && host_cmd_write;
  assign accept_read = accept && !host_cmd_write;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_enable
    assign lane_enable[lane] = &host_cmd_wstrb[lane*LANE_BYTES +: LANE_BYTES];
    assign lane_partial[lane] = |host_cmd_wstrb[lane*LANE_BYTES +: LANE_BYTES] && !lane_enable[lane];
  end

  // ECC
  logic [LANES*CHECK_BITS-1:0] write_check, read_check;
  logic [DATA_WIDTH-1:0] read_raw, read_corrected;
  logic [LANES-1:0] read_lane_corrected, read_lane_uncorrectable;

  memctl_ecc #(.DATA_WIDTH(DATA_WIDTH), .LANE_WIDTH(LANE_WIDTH)) u_ecc (
    .encode_data(host_cmd_wdata), .encode_check(write_check),
    .correct_enable(ecc_correct), .decode_data(read_raw), .decode_check(read_check),
    .corrected_data(read_corrected), .corrected(read_lane_corrected),
    .uncorrectable(read_lane_uncorrectable));

  // write-data buffer entries
  logic [BUFFER_DEPTH-1:0] wdb_free;
  logic [SLOT_BITS-1:0] wdb_alloc;
  logic wdb_release;
  logic [SLOT_BITS-1:0] wdb_release_slot;

  always_comb begin
    wdb_alloc = '0;
    for (int i = BUFFER_DEPTH - 1; i >= 0; i--)
      if (wdb_free[i]) wdb_alloc = SLOT_BITS'(i);
  end

  assign wdb_any_free = |wdb_free;

  always_ff @(posedge core_clk or negedge link_reset_n)
    if (!link_reset_n) wdb_free <= '1;
    else begin
      if (accept_write) wdb_free[wdb_alloc] <= 1'b0;
      if (wdb_release) wdb_free[wdb_release_slot] <= 1'b1;
    end

  // write-data buffer SRAMs
  logic wdb_enable;
  logic [SLOT_BITS-1:0] wdb_address;
  logic [DATA_WIDTH-1:0] wdb_data;
  logic [LANES*CHECK_BITS-1:0] wdb_check;
  logic [LANES-1:0] wdb_lanes;

  assign wdb_enable = accept_write || wdb_release;
  assign wdb_address = accept_write ? wdb_alloc : wdb_release_slot;

  for (genvar m = 0; m < MACROS; m++) begin : g_wdb_data
    memctl_sram #(.WIDTH(32), .DEPTH(BUFFER_DEPTH)) u_sram (
      .clk(core_clk), .enable(wdb_enable), .write(accept_write), .address(wdb_address),
      .write_data(host_cmd_wdata[m*32 +: 32]), .read_data(wdb_data[m*32 +: 32]));
  end

  memctl_sram #(.WIDTH(LANES * CHECK_BITS + LANES), .DEPTH(BUFFER_DEPTH)) u_wdb_code (
    .clk(core_clk), .enable(wdb_enable), .write(accept_write), .address(wdb_address),
    .write_data({lane_enable, write_check}), .read_data({wdb_lanes, wdb_check}));

  // command queue
  logic [7:0] queue_head, queue_tail;
  logic queue_read, queue_loaded, window_free;
  logic [ENTRY_WIDTH-1:0] queue_entry;

  assign queue_read = read_cycle && queue_count != '0 && window_free;

  always_ff @(posedge core_clk or negedge link_reset_n)
    if (!link_reset_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      queue_loaded <= 1'b0;
    end else begin
      if (accept) queue_tail <= queue_tail + 1'b1;
      if (queue_read) queue_head <= queue_head + 1'b1;
      queue_count <= queue_count + 9'(accept) - 9'(queue_read);
      queue_loaded <= queue_read;
    end

  memctl_sram #(.WIDTH(ENTRY_WIDTH), .DEPTH(256)) u_queue (
    .clk(core_clk), .enable(accept || queue_read), .write(accept),
    .address(accept ? queue_tail : queue_head),
    .write_data({host_cmd_write, host_cmd_addr, host_cmd_write ? wdb_alloc : rob_tail}),
    .read_data(queue_entry));

  // scheduler
  logic command_full;
  logic issue_valid;
  logic [2:0] issue_kind;
  logic [BANK_BITS-1:0] issue_bank;
  logic [ROW_BITS-1:0] issue_address;
  logic [SLOT_BITS-1:0] issue_slot;

  memctl_sched #(
    .ROW_BITS(ROW_BITS), .BANK_BITS(BANK_BITS), .COL_BITS(COL_BITS),
    .SLOT_BITS(SLOT_BITS), .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_sched (
    .clk(core_clk), .rst_n(link_reset_n),
    .issue_enable(read_cycle && phy_up && !command_full),
    .row_hit_first, .starve_limit,
    .fence_request(fence_pending),
    .load_valid(queue_loaded), .load_entry(queue_entry), .window_free,
    .issue_valid, .issue_kind, .issue_bank, .issue_address, .issue_slot);

  assign fence_issued = issue_valid && issue_kind == KIND_FENCE;
  assign wdb_release = issue_valid && issue_kind == KIND_WRITE;
  assign wdb_release_slot = issue_slot;

  // command FIFO to the PHY side, written a cycle after the issue with the
  // write data read from the buffer
  logic issued;
  logic [2:0] issued_kind;
  logic [BANK_BITS-1:0] issued_bank;
  logic [ROW_BITS-1:0] issued_address;
  logic [SLOT_BITS:0] issued_tag;
  logic [CODE_WIDTH-1:0] issued_code;

  always_ff @(posedge core_clk or negedge link_reset_n)
    if (!link_reset_n) begin
      issued <= 1'b0;
      issued_kind <= '0;
      issued_bank <= '0;
      issued_address <= '0;
      issued_tag <= '0;
    end else begin
      issued <= issue_valid;
      issued_kind <= issue_kind;
      issued_bank <= issue_bank;
      issued_address <= issue_address;
      issued_tag <= {issue_slot, epoch};
    end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_code
    assign issued_code[lane*(LANE_WIDTH+CHECK_BITS) +: LANE_WIDTH+CHECK_BITS] =
      {wdb_check[lane*CHECK_BITS +: CHECK_BITS], wdb_data[lane*LANE_WIDTH +: LANE_WIDTH]};
  end

  logic command_empty, command_pop;
  logic [CMD_WIDTH-1:0] command;

  memctl_async_fifo #(.WIDTH(CMD_WIDTH), .DEPTH(FIFO_DEPTH)) u_command_fifo (
    .write_clk(core_clk), .write_rst_n(link_reset_n), .push(issued),
    .write_data({issued_kind, issued_bank, issued_address, issued_tag, ~wdb_lanes, issued_code}),
    .full(command_full), .write_count(),
    .read_clk(phy_side_clk), .read_rst_n(phy_link_reset_n), .pop(command_pop),
    .read_data(command), .empty(command_empty));

  // PHY side
  logic return_push, return_empty, return_pop;
  logic [RET_WIDTH-1:0] return_in, return_out;
  logic [FIFO_COUNT-1:0] return_count;

  memctl_phy #(
    .ROW_BITS(ROW_BITS), .BANK_BITS(BANK_BITS), .SLOT_BITS(SLOT_BITS),
    .CODE_WIDTH(CODE_WIDTH), .LANES(LANES), .FIFO_DEPTH(FIFO_DEPTH)
  ) u_phy (
    .clk(phy_side_clk), .rst_n(phy_reset_n),
    .config_request(phy_config_request), .config_ack(phy_config_ack), .config_timing(phy_config_reg),
    .reg_up(phy_reg_up),
    .command_empty, .command, .command_pop,
    .return_push, .return_data(return_in), .return_count,
    .dfi_cs_n, .dfi_ras_n, .dfi_cas_n, .dfi_we_n, .dfi_bank, .dfi_address,
    .dfi_wrdata_en, .dfi_wrdata, .dfi_wrdata_mask, .dfi_rddata_en,
    .dfi_rddata_valid, .dfi_rddata);

  memctl_async_fifo #(.WIDTH(RET_WIDTH), .DEPTH(FIFO_DEPTH)) u_return_fifo (
    .write_clk(phy_side_clk), .write_rst_n(phy_link_reset_n), .push(return_push),
    .write_data(return_in), .full(), .write_count(return_count),
    .read_clk(core_clk), .read_rst_n(link_reset_n), .pop(return_pop),
    .read_data(return_out), .empty(return_empty));

  // read returns
  logic return_fence, return_epoch, return_store;
  logic [SLOT_BITS-1:0] return_slot;
  logic [CODE_WIDTH-1:0] return_code;
  logic [DATA_WIDTH-1:0] return_data;
  logic [LANES*CHECK_BITS-1:0] return_check;

  assign {return_fence, return_slot, return_epoch, return_code} = return_out;
  assign return_pop = write_cycle && !return_empty;
  assign fence_returned = return_pop && return_fence;

  // Discard every return while a drain is pending, whatever its epoch: two
  // core resets in a row bring the epoch back to that of an old read.
  assign return_store = return_pop && !return_fence && !fence_pending && !draining && return_epoch == epoch;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_split
    assign {return_check[lane*CHECK_BITS +: CHECK_BITS], return_data[lane*LANE_WIDTH +: LANE_WIDTH]} =
      return_code[lane*(LANE_WIDTH+CHECK_BITS) +: LANE_WIDTH+CHECK_BITS];
  end

  // reorder buffer state
  localparam logic [1:0] SLOT_FREE = 2'd0, SLOT_WAITING = 2'd1, SLOT_FILLED = 2'd2, SLOT_FAILED = 2'd3;

  logic [1:0] rob_state [BUFFER_DEPTH];
  logic deliver, delivered, delivered_failed, response_free;

  assign response_free = !host_rsp_valid || host_rsp_ready;
  assign deliver = read_cycle && rob_count != '0 && rob_state[rob_head][1] && response_free;

  always_ff @(posedge core_clk or negedge core_reset_n)
    if (!core_reset_n) begin
      for (int i = 0; i < BUFFER_DEPTH; i++) rob_state[i] <= SLOT_FREE;
      rob_head <= '0;
      rob_tail <= '0;
      rob_count <= '0;
      delivered <= 1'b0;
      delivered_failed <= 1'b0;
    end else begin
      if (!phy_up)
        for (int i = 0; i < BUFFER_DEPTH; i++)
          if (rob_state[i] == SLOT_WAITING) rob_state[i] <= SLOT_FAILED;
      if (accept_read) begin
        rob_state[rob_tail] <= SLOT_WAITING;
        rob_tail <= rob_tail + 1'b1;
      end
      if (return_store) rob_state[return_slot] <= SLOT_FILLED;
      if (deliver) begin
        rob_state[rob_head] <= SLOT_FREE;
        rob_head <= rob_head + 1'b1;
      end
      rob_count <= rob_count + (SLOT_BITS + 1)'(accept_read) - (SLOT_BITS + 1)'(deliver);
      delivered <= deliver;
      delivered_failed <= rob_state[rob_head] == SLOT_FAILED;
    end

  // reorder buffer SRAMs
  logic rob_enable;
  logic [SLOT_BITS-1:0] rob_address;
  logic [TAG_WIDTH-1:0] rob_tag;

  assign rob_enable = return_store || deliver;
  assign rob_address = write_cycle ? return_slot : rob_head;

  for (genvar m = 0; m < MACROS; m++) begin : g_rob_data
    memctl_sram #(.WIDTH(32), .DEPTH(BUFFER_DEPTH)) u_sram (
      .clk(core_clk), .enable(rob_enable), .write(return_store), .address(rob_address),
      .write_data(return_data[m*32 +: 32]), .read_data(read_raw[m*32 +: 32]));
  end

  memctl_sram #(.WIDTH(LANES * CHECK_BITS), .DEPTH(BUFFER_DEPTH)) u_rob_code (
    .clk(core_clk), .enable(rob_enable), .write(return_store), .address(rob_address),
    .write_data(return_check), .read_data(read_check));

  memctl_sram #(.WIDTH(TAG_WIDTH), .DEPTH(BUFFER_DEPTH)) u_rob_tag (
    .clk(core_clk), .enable(accept_read || deliver), .write(accept_read),
    .address(write_cycle ? rob_tail : rob_head),
    .write_data(host_cmd_tag), .read_data(rob_tag));

  // response register and counters
  logic [1:0] read_status;
  logic [15:0] count_corrected, count_uncorrectable, count_partial;
  logic [TAG_WIDTH:0] error_tag;

  always_comb
    if (delivered_failed) read_status = STATUS_ABORTED;
    else if (|read_lane_uncorrectable) read_status = STATUS_UNCORRECTABLE;
    else if (|read_lane_corrected) read_status = STATUS_CORRECTED;
    else read_status = STATUS_GOOD;

  always_ff @(posedge core_clk or negedge core_reset_n)
    if (!core_reset_n) begin
      host_rsp_valid <= 1'b0;
      host_rsp_tag <= '0;
      host_rsp_data <= '0;
      host_rsp_status <= '0;
      count_corrected <= '0;
      count_uncorrectable <= '0;
      count_partial <= '0;
      error_tag <= '0;
    end else begin
      if (host_rsp_ready) host_rsp_valid <= 1'b0;
      if (delivered) begin
        host_rsp_valid <= 1'b1;
        host_rsp_tag <= rob_tag;
        host_rsp_data <= delivered_failed ? '0 : read_corrected;
        host_rsp_status <= read_status;
        if (read_status == STATUS_CORRECTED && count_corrected != '1)
          count_corrected <= count_corrected + 1'b1;
        if (read_status == STATUS_UNCORRECTABLE) begin
          if (count_uncorrectable != '1) count_uncorrectable <= count_uncorrectable + 1'b1;
          error_tag <= {1'b1, rob_tag};
        end
      end
      if (accept_write && |lane_partial && count_partial != '1)
        count_partial <= count_partial + 1'b1;
    end

  // status copy for the register file
  logic status_request_synced;

  memctl_sync u_status_request_sync (
    .clk(core_clk), .rst_n(core_reset_n), .d(status_request), .q(status_request_synced));

  always_ff @(posedge core_clk or negedge core_reset_n)
    if (!core_reset_n) begin
      status_ack <= 1'b0;
      snapshot_corrected <= '0;
      snapshot_uncorrectable <= '0;
      snapshot_partial <= '0;
      snapshot_error_tag <= '0;
    end else if (status_request_synced && !status_ack) begin
      status_ack <= 1'b1;
      snapshot_corrected <= count_corrected;
      snapshot_uncorrectable <= count_uncorrectable;
      snapshot_partial <= count_partial;
      snapshot_error_tag <= error_tag;
    end else if (!status_request_synced) begin
      status_ack <= 1'b0;
    end

endmodule
