// Bank-aware scheduler with same-address ordering and read-modify-write

module memctl_sched #(
  parameter int ROW_BITS    = 14,
  parameter int BANK_BITS   = 4,
  parameter int COL_BITS    = 7,
  parameter int SLOT_BITS   = 6,
  parameter int QUEUE_DEPTH = 16,

  localparam int ADDR_WIDTH  = ROW_BITS + BANK_BITS + COL_BITS,
  localparam int ENTRY_WIDTH = 1 + ADDR_WIDTH + SLOT_BITS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   issue_enable,
  input  logic                   row_hit_first,
  input  logic [7:0]             starve_limit,
  input  logic                   fence_request,

  // window refill from the command queue, in acceptance order
  input  logic                   load_valid,
  input  logic [ENTRY_WIDTH-1:0] load_entry,
  input  logic                   load_partial,
  output logic                   window_free,

  // read-modify-write data is in the hold register
  input  logic                   fetch_ready,

  output logic                   issue_valid,
  output logic [2:0]             issue_kind,
  output logic [BANK_BITS-1:0]   issue_bank,
  output logic [ROW_BITS-1:0]    issue_address,
  output logic [SLOT_BITS-1:0]   issue_slot,
  output logic                   issue_partial
);

  import memctl_pkg::*;

  localparam int BANKS = 1 << BANK_BITS;
  localparam int N = QUEUE_DEPTH;

  // window entries
  logic [N-1:0] valid;
  logic [N-1:0] write;
  logic [N-1:0] partial;
  logic [N-1:0] waiting;
  logic [ROW_BITS-1:0] row [N];
  logic [BANK_BITS-1:0] bank [N];
  logic [COL_BITS-1:0] column [N];
  logic [SLOT_BITS-1:0] slot [N];

  // older[i][j]: entry j was loaded before entry i
  // blocked[i][j]: entry j is older than entry i and has the same address
  logic [N-1:0] older [N];
  logic [N-1:0] blocked [N];

  // bank state as the issued commands leave it
  logic [BANKS-1:0] bank_open;
  logic [ROW_BITS-1:0] open_row [BANKS];

  // split the incoming entry
  logic load_write;
  logic [ROW_BITS-1:0] load_row;
  logic [BANK_BITS-1:0] load_bank;
  logic [COL_BITS-1:0] load_column;
  logic [SLOT_BITS-1:0] load_slot;

  assign {load_write, load_row, load_bank, load_column, load_slot} = load_entry;

  // lowest free entry
  logic [N-1:0] free_onehot;

  always_comb begin
    free_onehot = '0;
    for (int i = N - 1; i >= 0; i--)
      if (!valid[i]) free_onehot = N'(1) << i;
  end

  assign window_free = !(&valid);

  // A partial write stays in the window from its read to its write-back,
  // so younger commands to its address wait behind it. Only one may wait
  // for its data, because the core has one hold register.
  logic fetch_busy;
  logic [N-1:0] eligible, held_off, ready, hit, closed;

  assign fetch_busy = |(valid & waiting);

  // A partial write held off by the hold register is still ready, so that
  // picks passing it are counted against the starvation limit.
  always_comb
    for (int i = 0; i < N; i++) begin
      eligible[i] = valid[i] && !(|(blocked[i] & valid))
                    && !(partial[i] && !waiting[i] && fetch_busy)
                    && !(waiting[i] && !fetch_ready);
      held_off[i] = valid[i] && !(|(blocked[i] & valid)) && partial[i] && !waiting[i] && fetch_busy;
      ready[i] = eligible[i] || held_off[i];
      hit[i] = bank_open[bank[i]] && open_row[bank[i]] == row[i];
      closed[i] = !bank_open[bank[i]];
    end

  // oldest entry of a set
  function automatic logic [N-1:0] oldest(logic [N-1:0] set, logic [N-1:0] age [N]);
    logic [N-1:0] result;
    for (int i = 0; i < N; i++) result[i] = set[i] && !(|(set & age[i]));
    return result;
  endfunction

  // Take the oldest row hit until STARVE_LIMIT picks in a row have passed
  // the oldest ready command (the head), then serve only the head. While
  // the hold register holds the head off, serve only the partial write
  // that holds it, up to its write-back.
  logic [N-1:0] hits, oldest_hit, oldest_any, head, holder, pick;
  logic [7:0] passed;
  logic starved;

  assign hits = eligible & hit;
  assign oldest_hit = oldest(hits, older);
  assign oldest_any = oldest(eligible, older);
  assign head = oldest(ready, older);
  assign holder = valid & waiting & eligible;
  assign starved = passed >= starve_limit;

  always_comb
    if (starved) pick = |(head & ~eligible) ? holder : head;
    else if (row_hit_first && |hits) pick = oldest_hit;
    else pick = oldest_any;

  // fields of the picked entry
  logic pick_write, pick_partial, pick_waiting, pick_hit, pick_closed;
  logic [ROW_BITS-1:0] pick_row;
  logic [BANK_BITS-1:0] pick_bank;
  logic [COL_BITS-1:0] pick_column;
  logic [SLOT_BITS-1:0] pick_slot;

  always_comb begin
    {pick_write, pick_partial, pick_waiting, pick_hit, pick_closed, pick_row, pick_bank, pick_column, pick_slot} = '0;
    for (int i = 0; i < N; i++)
      if (pick[i]) begin
        pick_write |= write[i];
        pick_partial |= partial[i];
        pick_waiting |= waiting[i];
        pick_hit |= hit[i];
        pick_closed |= closed[i];
        pick_row |= row[i];
        pick_bank |= bank[i];
        pick_column |= column[i];
        pick_slot |= slot[i];
      end
  end

  // After a reset the bank state is unknown, so a precharge of all banks
  // goes first, then the fence that a core reset asks for.
  logic precharge_all;

  always_comb begin
    issue_valid = 1'b0;
    issue_kind = KIND_PREA;
    issue_bank = pick_bank;
    issue_address = pick_row;
    issue_slot = pick_slot;
    issue_partial = 1'b0;
    if (issue_enable) begin
      if (precharge_all) begin
        issue_valid = 1'b1;
      end else if (fence_request) begin
        issue_valid = 1'b1;
        issue_kind = KIND_FENCE;
      end else if (|pick) begin
        issue_valid = 1'b1;
        if (pick_hit) begin
          // a partial write reads first, then writes back
          issue_kind = pick_write && (!pick_partial || pick_waiting) ? KIND_WRITE : KIND_READ;
          issue_partial = pick_partial;
          issue_address = ROW_BITS'(pick_column);
        end else if (pick_closed) begin
          issue_kind = KIND_ACT;
        end else begin
          issue_kind = KIND_PRE;
        end
      end
    end
  end

  logic retire, fetch, command_issued;

  assign command_issued = issue_valid && (issue_kind == KIND_ACT || issue_kind == KIND_PRE);
  assign fetch = issue_valid && issue_kind == KIND_READ && issue_partial;
  assign retire = issue_valid && (issue_kind == KIND_READ || issue_kind == KIND_WRITE) && !fetch;

  // Only the head's column command restarts the starvation count. Its
  // precharge and activate keep the count, because a younger command
  // picked after them could close or reopen the head's bank again.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      precharge_all <= 1'b1;
      bank_open <= '0;
      passed <= '0;
    end else if (issue_valid) begin
      if (issue_kind == KIND_PREA) begin
        precharge_all <= 1'b0;
        bank_open <= '0;
      end
      if (command_issued) bank_open[pick_bank] <= issue_kind == KIND_ACT;
      if (pick == head) begin
        if (retire || fetch) passed <= '0;
      end else if ((retire || fetch || command_issued) && !starved) begin
        passed <= passed + 1'b1;
      end
    end

  always_ff @(posedge clk)
    if (issue_valid && issue_kind == KIND_ACT) open_row[pick_bank] <= pick_row;

  // Retire the picked entry in the cycle of the pick, so that a later pick
  // never sees it or a stale bank state. Loads come in other cycles than
  // picks, and a new entry is blocked only by entries still in the window.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      valid <= '0;
      waiting <= '0;
    end else begin
      valid <= valid & ~(retire ? pick : '0) | (load_valid ? free_onehot : '0);
      waiting <= (waiting | (fetch ? pick : '0)) & ~(retire ? pick : '0) & ~(load_valid ? free_onehot : '0);
    end

  always_ff @(posedge clk)
    if (load_valid)
      for (int i = 0; i < N; i++) begin
        if (free_onehot[i]) begin
          write[i] <= load_write;
          partial[i] <= load_write && load_partial;
          row[i] <= load_row;
          bank[i] <= load_bank;
          column[i] <= load_column;
          slot[i] <= load_slot;
        end
        for (int j = 0; j < N; j++)
          if (free_onehot[i]) begin
            older[i][j] <= valid[j];
            blocked[i][j] <= valid[j] && {row[j], bank[j], column[j]} == {load_row, load_bank, load_column};
          end else if (free_onehot[j]) begin
            older[i][j] <= 1'b0;
            blocked[i][j] <= 1'b0;
          end
      end

endmodule
