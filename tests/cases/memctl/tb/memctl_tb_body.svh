// Memory controller testbench body, shared by both configurations

  localparam int ADDR_WIDTH = ROW_BITS + BANK_BITS + COL_BITS;
  localparam int LANES      = DATA_WIDTH / LANE_WIDTH;
  localparam int LANE_CODE  = LANE_WIDTH + (LANE_WIDTH > 57 ? 8 : LANE_WIDTH > 26 ? 7 : 6);
  localparam int CODE_WIDTH = LANES * LANE_CODE;
  localparam int BANKS      = 1 << BANK_BITS;

  // PHY_TIMING after a register bus reset
  localparam logic [31:0] TIMING_RESET = 32'h000a_0404;

  localparam logic [1:0] GOOD = 0, CORRECTED = 1, UNCORRECTABLE = 2, ABORTED = 3;

  typedef logic [DATA_WIDTH-1:0] word_t;
  typedef logic [CODE_WIDTH-1:0] code_t;

  // test selection
  string test;
  int seed, errors = 0, checks = 0;
  real core_period, phy_period, reg_period;
  bit corrupt_reference = 0, trace = 0;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "traffic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.4;
    // Keep the constraints' clock ratios unless a run sets its own, because
    // signoff's bench check passes only the core period.
    if (!$value$plusargs("phy_period_ns=%f", phy_period)) phy_period = core_period;
    if (!$value$plusargs("reg_period_ns=%f", reg_period)) reg_period = 2 * core_period;
    corrupt_reference = $test$plusargs("corrupt_reference");
    trace = $test$plusargs("trace");
    void'($urandom(seed));
  end

  // clocks
  logic core_clk = 1'b0, phy_clk = 1'b0, reg_clk = 1'b0;
  logic phy_clk_sel;
  wire  phy_side_clk = phy_clk_sel ? core_clk : phy_clk;

  // assert every reset with an edge, so that asynchronous resets act
  initial begin
    #0.05;
    {core_rst_n, phy_rst_n, reg_rst_n} = 3'b000;
  end

  // Judge the reset rules from the third edge of each clock, since a reset
  // that starts asserted acts only at the first edge.
  int core_edges = 0, reg_edges = 0;

  always @(posedge core_clk) if (core_edges < 3) core_edges++;
  always @(posedge reg_clk) if (reg_edges < 3) reg_edges++;

  initial begin
    #0.1;
    forever #(core_period / 2.0) core_clk = !core_clk;
  end

  initial begin
    #0.37;
    forever #(phy_period / 2.0) phy_clk = !phy_clk;
  end

  initial begin
    #0.71;
    forever #(reg_period / 2.0) reg_clk = !reg_clk;
  end

  // design
  logic core_rst_n = 1'b1, phy_rst_n = 1'b1, reg_rst_n = 1'b1;
  logic host_cmd_valid = 1'b0, host_cmd_write = 1'b0, host_cmd_ready;
  logic [ADDR_WIDTH-1:0] host_cmd_addr = '0;
  logic [TAG_WIDTH-1:0] host_cmd_tag = '0;
  word_t host_cmd_wdata = '0;
  logic [DATA_WIDTH/8-1:0] host_cmd_wstrb = '0;
  logic host_rsp_valid, host_rsp_ready = 1'b0;
  logic [TAG_WIDTH-1:0] host_rsp_tag;
  word_t host_rsp_data;
  logic [1:0] host_rsp_status;
  logic reg_psel = 1'b0, reg_penable = 1'b0, reg_pwrite = 1'b0;
  logic [7:0] reg_paddr = '0;
  logic [31:0] reg_pwdata = '0, reg_prdata;
  logic reg_pready, reg_pslverr;
  logic dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n, dfi_wrdata_en, dfi_rddata_en;
  logic [BANK_BITS-1:0] dfi_bank;
  logic [ROW_BITS-1:0] dfi_address;
  code_t dfi_wrdata;
  logic [LANES-1:0] dfi_wrdata_mask;
  logic dfi_rddata_valid = 1'b0;
  code_t dfi_rddata = '0;

  // progress and failure reports
  function automatic void fail(string message);
    errors++;
    if (errors <= 10) $display("[%0t] FAIL %s", $time, message);
  endfunction

  task automatic finish_run();
    if (errors == 0 && checks > 0) begin
      $display("memctl_tb: %s passed, %0d checks", test, checks);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("memctl_tb: %s failed, %0d errors in %0d checks", test, errors, checks);
      $display("BENCH FAIL");
      $fatal(1, "memctl_tb failed");
    end
  endtask

  // watchdog
  int limit_us = 200;

  initial begin
    #1;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: no verdict after %0d us", limit_us));
    finish_run();
  end

  // --------------------------------------------------------------------
  // FIFO end resets (specification, section Resets)
  //
  // Each end of the FIFOs between the core and the PHY side leaves reset
  // only after the far domain's copy of its latest reset has asserted, and
  // that copy does not assert again while the end is out of reset, since its
  // assertion clears the far end's pointers. MEMCTL names the controller
  // instance in the top that includes this body.

  typedef struct {
    bit pending;     // this end's own reset has asserted since it last left reset
    bit seen;        // the far copy has asserted since this end's latest reset
  } link_watch_t;

  link_watch_t core_watch = '{1, 0}, phy_watch = '{1, 0};
  int link_rises = 0;

  function automatic void link_rule(string name, ref link_watch_t watch, input logic link_n, logic far_copy_n,
                                    logic hold, bit own_fell, bit link_rose, bit copy_fell, bit copy_rose);
    if (own_fell) begin
      watch.pending = 1;
      watch.seen = !far_copy_n;
    end

    // A copy that releases while the end still holds was an earlier reset's.
    if (copy_rose && hold) watch.seen = 0;
    if (copy_fell) begin
      if (link_n && $realtime > 1.0)
        fail($sformatf("the far copy of the %s end's reset asserted while that end was out of reset", name));
      watch.seen = 1;
    end
    if (link_rose) begin
      if (watch.pending) begin
        link_rises++;
        checks++;
        if (!watch.seen)
          fail($sformatf("the %s end left reset before the far copy of its latest reset asserted", name));
      end
      watch.pending = 0;
    end
  endfunction

  logic core_own_q = 1'b1, core_link_q = 1'b0, core_copy_q = 1'b1;
  logic phy_own_q = 1'b1, phy_link_q = 1'b0, phy_copy_q = 1'b1;

  always @(`MEMCTL.core_reset_n or `MEMCTL.link_reset_n or `MEMCTL.u_phy_link.own_seen_far_n
           or `MEMCTL.u_core_link.hold) begin
    link_rule("core", core_watch, `MEMCTL.link_reset_n, `MEMCTL.u_phy_link.own_seen_far_n, `MEMCTL.u_core_link.hold,
              core_own_q && !`MEMCTL.core_reset_n, !core_link_q && `MEMCTL.link_reset_n,
              core_copy_q && !`MEMCTL.u_phy_link.own_seen_far_n, !core_copy_q && `MEMCTL.u_phy_link.own_seen_far_n);
    core_own_q = `MEMCTL.core_reset_n;
    core_link_q = `MEMCTL.link_reset_n;
    core_copy_q = `MEMCTL.u_phy_link.own_seen_far_n;
  end

  always @(`MEMCTL.phy_reset_n or `MEMCTL.phy_link_reset_n or `MEMCTL.u_core_link.own_seen_far_n
           or `MEMCTL.u_phy_link.hold) begin
    link_rule("PHY", phy_watch, `MEMCTL.phy_link_reset_n, `MEMCTL.u_core_link.own_seen_far_n, `MEMCTL.u_phy_link.hold,
              phy_own_q && !`MEMCTL.phy_reset_n, !phy_link_q && `MEMCTL.phy_link_reset_n,
              phy_copy_q && !`MEMCTL.u_core_link.own_seen_far_n, !phy_copy_q && `MEMCTL.u_core_link.own_seen_far_n);
    phy_own_q = `MEMCTL.phy_reset_n;
    phy_link_q = `MEMCTL.phy_link_reset_n;
    phy_copy_q = `MEMCTL.u_core_link.own_seen_far_n;
  end

  // --------------------------------------------------------------------
  // reference model

  typedef struct {
    logic [TAG_WIDTH-1:0] tag;
    int address;
    word_t allowed [$];
    logic [1:0] status;
    bit abort_ok;
  } read_t;

  typedef struct {
    int address;
    word_t data;
    logic [LANES-1:0] lanes;
    int passed;
    logic [DATA_WIDTH/8-1:0] strobes;
  } write_t;

  word_t allowed [int][$];
  logic [2*LANES-1:0] flips [int];
  int busy [int];
  read_t expected [$];
  write_t pending [$];
  write_t limbo [$];
  int expected_corrected = 0, expected_uncorrectable = 0, expected_partial = 0;
  logic [TAG_WIDTH:0] expected_error_tag = '0;

  // Read missing keys with 'if', because with random starts a '?:' can
  // return the random default of a missing key from its other arm.
  function automatic void note_busy(int address);
    if (busy.exists(address)) busy[address]++;
    else busy[address] = 1;
  endfunction

  function automatic word_t merge(word_t old, word_t data, logic [LANES-1:0] lanes);
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane]) old[lane*LANE_WIDTH +: LANE_WIDTH] = data[lane*LANE_WIDTH +: LANE_WIDTH];
    return old;
  endfunction

  // the enabled bytes of the written lanes, over the old word
  function automatic word_t apply_write(word_t old, write_t write);
    for (int lane = 0; lane < LANES; lane++)
      if (write.lanes[lane])
        for (int b = lane*LANE_WIDTH/8; b < (lane + 1)*LANE_WIDTH/8; b++)
          if (write.strobes[b]) old[b*8 +: 8] = write.data[b*8 +: 8];
    return old;
  endfunction

  function automatic logic [1:0] status_of(int address);
    logic [1:0] status = GOOD;
    if (!flips.exists(address)) return GOOD;
    for (int lane = 0; lane < LANES; lane++) begin
      if (flips[address][2*lane +: 2] == 2) status = UNCORRECTABLE;
      else if (flips[address][2*lane +: 2] == 1 && status == GOOD) status = CORRECTED;
    end
    return status;
  endfunction

  // The core's copy of a PHY reset closes the host port on the second or
  // third core_clk edge after phy_rst_n asserts, so a command taken up to the
  // third edge may be held at the reset, even after a pulse that has ended.
  realtime phy_fell_at = -1000;

  always @(negedge phy_rst_n) phy_fell_at = $realtime;

  function automatic bit phy_reset_window();
    return !phy_rst_n || $realtime <= phy_fell_at + 3 * core_period;
  endfunction

  // Without the read-modify-write a partial lane is not written and the
  // write is counted. With it, a partial lane is merged into the corrected
  // word, unless the stored lane has a double-bit error, which drops the
  // new bytes, keeps the error and counts the write.
  function automatic void accept_write(int address, word_t data, logic [DATA_WIDTH/8-1:0] strobes);
    write_t write;
    bit partial = 0, dropped = 0;
    word_t widened [$];
    write = '{address, data, '0, 0, strobes};
    for (int lane = 0; lane < LANES; lane++) begin
      bit full, some, bad;
      full = &strobes[lane*LANE_WIDTH/8 +: LANE_WIDTH/8];
      some = |strobes[lane*LANE_WIDTH/8 +: LANE_WIDTH/8];
      bad = flips.exists(address) && flips[address][2*lane +: 2] == 2;
      partial |= some && !full;
      dropped |= some && !full && bad;
      write.lanes[lane] = full || (RMW && some && !bad);
    end
    if (RMW ? dropped : partial) expected_partial++;
    if (!allowed.exists(address)) allowed[address] = '{'0};
    foreach (allowed[address][i]) widened.push_back(apply_write(allowed[address][i], write));
    allowed[address] = widened;
    if (flips.exists(address))
      for (int lane = 0; lane < LANES; lane++)
        if (write.lanes[lane]) flips[address][2*lane +: 2] = 0;
    pending.push_back(write);
    note_busy(address);
    // A write taken before the core's copy of a PHY reset has closed the
    // port may be dropped like any write held at the reset.
    if (phy_reset_window()) widen_for_reset();
  endfunction

  function automatic void accept_read(int address, logic [TAG_WIDTH-1:0] tag);
    read_t read;
    read.tag = tag;
    read.address = address;
    if (allowed.exists(address)) read.allowed = allowed[address];
    else read.allowed = '{'0};
    read.status = status_of(address);
    // A read taken before the core's copy of a PHY reset has closed the
    // port is answered as aborted.
    read.abort_ok = phy_reset_window();
    expected.push_back(read);
    note_busy(address);
  endfunction

  // A reset may drop any write that has not reached the DFI. Writes to one
  // address reach it in order, so the address may then hold the memory's
  // word with any first few of its pending writes applied.
  word_t memory_data [int];

  function automatic void allow(int address, word_t value);
    bit known = 0;
    foreach (allowed[address][j]) known |= allowed[address][j] == value;
    if (!known) allowed[address].push_back(value);
  endfunction

  function automatic void widen_for_reset();
    foreach (pending[i]) begin
      int address;
      word_t now;
      address = pending[i].address;
      now = '0;
      if (memory_data.exists(address)) now = memory_data[address];
      allow(address, now);
      foreach (pending[k])
        if (pending[k].address == address) begin
          now = apply_write(now, pending[k]);
          allow(address, now);
        end
    end
    busy.delete();
    foreach (pending[i]) limbo.push_back(pending[i]);
    pending.delete();
  endfunction

  // --------------------------------------------------------------------
  // host command driver

  typedef struct {
    bit write;
    int address;
    word_t data;
    logic [DATA_WIDTH/8-1:0] strobes;
  } command_t;

  command_t script [$];
  bit traffic = 0, holding = 0;
  int valid_percent = 70, write_percent = 50, partial_percent = 0;
  int address_pool = 64;
  logic [TAG_WIDTH-1:0] next_tag = 0;
  int accepted_reads = 0, accepted_writes = 0, responses = 0, aborted = 0;
  longint core_cycle = 0;

  function automatic int address_of(int bank, int row, int column);
    return (row << (BANK_BITS + COL_BITS)) | (bank << COL_BITS) | column;
  endfunction

  // The pool takes two rows of a bank, then the next bank, then more
  // columns, so that a small pool has row conflicts and a large one uses
  // every bank. Rows and columns differ by bank to vary the address bits.
  function automatic int pool_address(int index);
    int bank, row, column;
    bank = (index / 2) % BANKS;
    row = index % 2 == 0 ? 0 : (bank * 40503 + 12345) & ((1 << ROW_BITS) - 1);
    column = (index / (2 * BANKS) + bank * 37) & ((1 << COL_BITS) - 1);
    return address_of(bank, row, column);
  endfunction

  function automatic word_t random_word();
    word_t word;
    for (int i = 0; i < DATA_WIDTH / 32; i++) word[i*32 +: 32] = $urandom;
    return word;
  endfunction

  function automatic command_t random_command();
    command_t command;
    command.write = ($urandom % 100) < write_percent;
    command.address = pool_address($urandom % address_pool);
    command.data = random_word();
    command.strobes = '1;
    if (($urandom % 100) < partial_percent) begin
      command.strobes = '0;
      command.strobes[($urandom % LANES) * LANE_WIDTH/8 +: LANE_WIDTH/8] = '1;
      if ($urandom % 2) command.strobes[$urandom % (DATA_WIDTH/8)] = !command.strobes[0];
      if (RMW && $urandom % 2) command.strobes = (DATA_WIDTH/8)'($urandom);
    end
    return command;
  endfunction

  always @(negedge core_clk) begin
    if (!holding) begin
      command_t command;
      bit offer;
      offer = 0;
      if (script.size() != 0) begin
        command = script.pop_front();
        offer = 1;
      end else if (traffic && ($urandom % 100) < valid_percent) begin
        command = random_command();
        offer = 1;
      end
      host_cmd_valid <= offer;
      if (offer) begin
        holding = 1;
        host_cmd_write <= command.write;
        host_cmd_addr <= ADDR_WIDTH'(command.address);
        host_cmd_wdata <= command.data;
        host_cmd_wstrb <= command.strobes;
        host_cmd_tag <= next_tag;
      end
    end
  end

  // --------------------------------------------------------------------
  // commands followed from acceptance to issue

  // A partial write is issued by its write-back, after the read of its word.
  typedef struct {
    longint number;
    int address;
    bit write;
    bit partial;
    bit fetched;
    bit returned;
    longint accepted;
    int overtaken;
  } tracked_t;

  tracked_t tracked [$];
  bit tracking = 0;
  longint accept_number = 0;
  int overtake_bound = 0, most_overtaken = 0;
  bit bound_passed = 0;

  function automatic bit partial_write(logic [DATA_WIDTH/8-1:0] strobes);
    for (int lane = 0; lane < LANES; lane++)
      if (|strobes[lane*LANE_WIDTH/8 +: LANE_WIDTH/8] && !(&strobes[lane*LANE_WIDTH/8 +: LANE_WIDTH/8])) return 1;
    return 0;
  endfunction

  function automatic string described(tracked_t command);
    string kind;
    kind = command.partial ? "partial write" : command.write ? "write" : "read";
    return $sformatf("%s %0d to %0h (row %0d, bank %0d, column %0d), accepted in core cycle %0d",
                     kind, command.number, command.address, command.address >> (BANK_BITS + COL_BITS),
                     (command.address >> COL_BITS) % BANKS, command.address % (1 << COL_BITS), command.accepted);
  endfunction

  function automatic void track_accept(bit write, int address, logic [DATA_WIDTH/8-1:0] strobes);
    accept_number++;
    if (tracking)
      tracked.push_back('{accept_number, address, write, RMW && write && partial_write(strobes), 0, 0, core_cycle, 0});
  endfunction

  // Match a DFI read or write to the oldest command to its address, count
  // it against the oldest command of all unless that one waits for its own
  // data, and return the number of a partial write whose word it reads.
  function automatic longint track_column(int address, bit read);
    int owner = -1;
    longint fetch = -1;
    bit done = 0;
    foreach (tracked[i]) if (owner < 0 && tracked[i].address == address) owner = i;
    if (owner < 0) return -1;
    if (read && tracked[owner].partial && !tracked[owner].fetched) begin
      tracked[owner].fetched = 1;
      fetch = tracked[owner].number;
    end else if (read != tracked[owner].write && (!tracked[owner].partial || tracked[owner].fetched)) begin
      done = 1;
    end else begin
      fail($sformatf("DFI %s ahead of the older %s", read ? "read" : "write", described(tracked[owner])));
      return -1;
    end
    if (owner != 0 && !(tracked[0].fetched && !tracked[0].returned)) begin
      tracked[0].overtaken++;
      if (tracked[0].overtaken > most_overtaken) most_overtaken = tracked[0].overtaken;
      if (tracked[0].overtaken > overtake_bound && !bound_passed) begin
        bound_passed = 1;
        fail($sformatf("%s: passed by %0d younger reads and writes on the DFI, bound %0d",
                       described(tracked[0]), tracked[0].overtaken, overtake_bound));
      end
    end
    if (done) tracked.delete(owner);
    return fetch;
  endfunction

  function automatic void track_return(longint number);
    foreach (tracked[i]) if (tracked[i].number == number) tracked[i].returned = 1;
  endfunction

  int stalled = 0, passed_writes = 0, most_passed = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    if (host_cmd_valid && !host_cmd_ready && core_rst_n && phy_rst_n) stalled++;
    if (host_cmd_valid && host_cmd_ready) begin
      if (trace) $display("[%0t] host %s %0h tag %0h", $time, host_cmd_write ? "write" : "read", host_cmd_addr, host_cmd_tag);
      track_accept(host_cmd_write, int'(host_cmd_addr), host_cmd_wstrb);
      if (host_cmd_write) begin
        accept_write(int'(host_cmd_addr), host_cmd_wdata, host_cmd_wstrb);
        accepted_writes++;
      end else begin
        accept_read(int'(host_cmd_addr), host_cmd_tag);
        accepted_reads++;
      end
      next_tag <= next_tag + 1'b1;
      holding = 0;
    end
  end

  // --------------------------------------------------------------------
  // host response checker

  int ready_percent = 80;

  always @(negedge core_clk) host_rsp_ready <= ($urandom % 100) < ready_percent;

  always @(posedge core_clk)
    if (host_rsp_valid && host_rsp_ready) begin
      responses++;
      checks++;
      if (expected.size() == 0) begin
        fail($sformatf("response tag %0h with no read outstanding", host_rsp_tag));
      end else begin
        read_t read;
        bit matched;
        word_t data;
        read = expected.pop_front();
        matched = 0;
        data = host_rsp_data;
        if (corrupt_reference) data[0] = !data[0];
        if (busy.exists(read.address) && busy[read.address] > 0) busy[read.address]--;
        if (host_rsp_tag != read.tag)
          fail($sformatf("response tag %0h, expected %0h", host_rsp_tag, read.tag));
        if (host_rsp_status == ABORTED) begin
          aborted++;
          if (!read.abort_ok) fail($sformatf("read %0h aborted without a PHY reset", read.tag));
        end else if (host_rsp_status != read.status) begin
          fail($sformatf("read %0h of %0h: status %0d, expected %0d", read.tag, read.address,
                         host_rsp_status, read.status));
        end else if (host_rsp_status != UNCORRECTABLE) begin
          foreach (read.allowed[i]) matched |= data == read.allowed[i];
          if (!matched)
            fail($sformatf("read %0h of %0h: data %h is no value it may return (first %h)",
                           read.tag, read.address, data, read.allowed[0]));
        end
        if (host_rsp_status == CORRECTED) expected_corrected++;
        if (host_rsp_status == UNCORRECTABLE) begin
          expected_uncorrectable++;
          expected_error_tag = {1'b1, read.tag};
        end
      end
    end

  // --------------------------------------------------------------------
  // PHY_TIMING in force

  // T_RCD, T_RP and T_RAS in PHY-side cycles, a field of 0 standing for 32
  typedef struct {
    int rcd;
    int rp;
    int ras;
  } timing_t;

  function automatic timing_t decode_timing(logic [31:0] value);
    timing_t result;
    result.rcd = value[4:0] == 0 ? 32 : int'(value[4:0]);
    result.rp = value[12:8] == 0 ? 32 : int'(value[12:8]);
    result.ras = value[20:16] == 0 ? 32 : int'(value[20:16]);
    return result;
  endfunction

  function automatic int least(int a, int b);
    return a < b ? a : b;
  endfunction

  function automatic timing_t lesser(timing_t a, timing_t b);
    return '{least(a.rcd, b.rcd), least(a.rp, b.rp), least(a.ras, b.ras)};
  endfunction

  // The register's value is in force once its copy to the PHY side can have
  // ended. Until then the PHY side may still use the values before it, so
  // the lesser of each field is allowed. A PHY reset changes neither.
  timing_t timing_register = decode_timing(TIMING_RESET);
  timing_t timing_floor = decode_timing(TIMING_RESET);
  realtime copy_end = 0;
  bit copy_held = 0;

  function automatic real phy_side_period();
    return phy_clk_sel ? core_period : phy_period;
  endfunction

  function automatic timing_t timing_in_force();
    if (copy_held || $realtime < copy_end) return timing_floor;
    return timing_register;
  endfunction

  function automatic void copy_timing(timing_t value, realtime copied_by);
    timing_floor = lesser(timing_in_force(), value);
    timing_register = value;
    if (copied_by > copy_end) copy_end = copied_by;
  endfunction

  // A write ends in the cycle before the request rises, which the PHY side
  // takes through two synchronizer stages and one more edge.
  always @(posedge reg_clk)
    if (reg_psel && reg_penable && reg_pready && reg_pwrite && reg_paddr == 8'h00 && !reg_pslverr)
      copy_timing(decode_timing(reg_pwdata), $realtime + 3 * reg_period + 6 * phy_side_period());

  // After a register bus reset the copy waits for the reset and the PHY
  // side's state to pass their register bus synchronizers.
  always @(negedge reg_rst_n) begin
    copy_timing(decode_timing(TIMING_RESET), 0);
    copy_held = 1;
  end

  always @(posedge reg_rst_n) begin
    copy_held = 0;
    copy_end = $realtime + 8 * reg_period + 6 * phy_side_period();
  end

  // --------------------------------------------------------------------
  // memory behind the DFI, with error injection

  code_t store [int];
  logic [BANKS-1:0] bank_open = '0;
  int open_row [BANKS];
  longint act_time [BANKS], pre_time [BANKS];
  timing_t act_timing [BANKS], pre_timing [BANKS];
  longint phy_cycle = 0;
  int reset_cycles = 0;
  int read_latency = 6;
  code_t return_data [$];
  longint return_due [$];
  bit return_old [$];
  longint return_owner [$];
  int old_returns = 0, dfi_reads = 0;
  int min_rcd_seen = 1000, min_rp_seen = 1000, min_ras_seen = 1000;
  logic [3:0] first_command = '0;
  bit watch_first = 0;
  code_t read_word;

  // DFI commands as issued: code {ras_n, cas_n, we_n}, bank, and the full
  // address for a read or write, the row for an activate
  typedef struct {
    logic [2:0] code;
    int bank;
    int address;
  } dfi_entry_t;

  dfi_entry_t dfi_log [$];

  localparam logic [2:0] DFI_ACT = 3'b011, DFI_PRE = 3'b010, DFI_READ = 3'b101, DFI_WRITE = 3'b100;

  function automatic int count_commands(logic [2:0] code, int address);
    int count = 0;
    foreach (dfi_log[i]) if (dfi_log[i].code == code && dfi_log[i].address == address) count++;
    return count;
  endfunction

  // column commands to an address that reach the DFI before the first
  // column command to another
  function automatic int hits_before(int address, int other);
    int count = 0;
    foreach (dfi_log[i]) begin
      if (dfi_log[i].code[1] == 1'b0 && dfi_log[i].address == other) return count;
      if (dfi_log[i].code[1] == 1'b0 && dfi_log[i].address == address) count++;
    end
    return -1;
  endfunction

  function automatic code_t stored(int address);
    if (store.exists(address)) return store[address];
    return '0;
  endfunction

  function automatic word_t data_of(code_t code);
    word_t data;
    for (int lane = 0; lane < LANES; lane++) data[lane*LANE_WIDTH +: LANE_WIDTH] = code[lane*LANE_CODE +: LANE_WIDTH];
    return data;
  endfunction

  function automatic void dfi_write(int address, code_t code, logic [LANES-1:0] mask);
    code_t word = stored(address);
    word_t old_data = '0;
    int found = -1;
    if (memory_data.exists(address)) old_data = memory_data[address];
    for (int lane = 0; lane < LANES; lane++)
      if (!mask[lane]) word[lane*LANE_CODE +: LANE_CODE] = code[lane*LANE_CODE +: LANE_CODE];
    store[address] = word;
    if (!memory_data.exists(address)) memory_data[address] = '0;
    memory_data[address] = merge(memory_data[address], data_of(code), ~mask);
    foreach (pending[i])
      if (found < 0 && pending[i].address == address) found = i;
    if (found >= 0) begin
      checks++;
      if (found > 0) passed_writes++;
      for (int i = 0; i < found; i++) pending[i].passed++;
      if (pending[found].passed > most_passed) most_passed = pending[found].passed;
      if (pending[found].lanes != ~mask) fail($sformatf("write to %0h with lane mask %b", address, mask));
      else if (data_of(code) != merge(data_of(code), apply_write(old_data, pending[found]), ~mask))
        fail($sformatf("write to %0h carries data %h, expected %h", address, data_of(code),
                       apply_write(old_data, pending[found])));
      busy[address]--;
      pending.delete(found);
    end else begin
      foreach (limbo[i])
        if (found < 0 && limbo[i].address == address) found = i;
      if (found >= 0) limbo.delete(found);
      else fail($sformatf("DFI write to %0h that no host write asked for", address));
    end
  endfunction

  // Check one bank timing against the values in force at both commands,
  // since the PHY side starts each timer from the values it then holds.
  int timing_breaks = 0;

  function automatic void spaced(string name, int bank, string command, string earlier, longint since, int limit);
    if (phy_cycle - since < limit) begin
      timing_breaks++;
      fail($sformatf("%s broken on bank %0d: %s in PHY cycle %0d, %0d cycles after the %s, %0d in force",
                     name, bank, command, phy_cycle, phy_cycle - since, earlier, limit));
    end
  endfunction

  // A PHY reset leaves every bank precharged and no read in flight, even a
  // pulse that falls between two PHY-side edges.
  bit memory_reset = 0;

  always @(negedge phy_rst_n) memory_reset = 1;

  always @(posedge phy_side_clk) begin
    if (!phy_rst_n || memory_reset) begin
      memory_reset = 0;
      bank_open <= '0;
      for (int b = 0; b < BANKS; b++) begin
        act_time[b] = -1000;
        pre_time[b] = -1000;
      end
      return_data.delete();
      return_due.delete();
      return_old.delete();
      return_owner.delete();
      dfi_rddata_valid <= 1'b0;
      reset_cycles++;
      if (reset_cycles > 2) begin
        checks++;
        if (!dfi_cs_n || dfi_wrdata_en || dfi_rddata_en) fail("DFI not idle while the PHY side is in reset");
      end
    end else begin
      int bank;
      int column;
      int address;
      longint fetch;
      timing_t now;
      now = timing_in_force();
      bank = int'(dfi_bank);
      column = int'(dfi_address) & ((1 << COL_BITS) - 1);
      address = (open_row[bank] << (BANK_BITS + COL_BITS)) | (bank << COL_BITS) | column;
      phy_cycle++;
      reset_cycles = 0;
      if (trace && !dfi_cs_n)
        $display("[%0t] DFI %b%b%b bank %0d address %0h mask %b", $time, dfi_ras_n, dfi_cas_n, dfi_we_n, dfi_bank, dfi_address, dfi_wrdata_mask);
      if (!dfi_cs_n) begin
        if (watch_first) begin
          first_command = {dfi_ras_n, dfi_cas_n, dfi_we_n, dfi_address[10]};
          watch_first = 0;
        end
        checks++;
        dfi_log.push_back('{{dfi_ras_n, dfi_cas_n, dfi_we_n}, bank,
                           dfi_ras_n ? address : int'(dfi_address)});
        case ({dfi_ras_n, dfi_cas_n, dfi_we_n})
          3'b011: begin
            if (bank_open[bank]) fail($sformatf("activate of open bank %0d", bank));
            spaced("tRP", bank, "activate", "precharge", pre_time[bank], lesser(pre_timing[bank], now).rp);
            if (phy_cycle - pre_time[bank] < min_rp_seen) min_rp_seen = int'(phy_cycle - pre_time[bank]);
            bank_open[bank] <= 1'b1;
            open_row[bank] = int'(dfi_address);
            act_time[bank] = phy_cycle;
            act_timing[bank] = now;
          end
          3'b010: begin
            for (int b = 0; b < BANKS; b++)
              if (b == bank || dfi_address[10]) begin
                if (bank_open[b])
                  spaced("tRAS", b, dfi_address[10] ? "precharge of all banks" : "precharge", "activate",
                         act_time[b], lesser(act_timing[b], now).ras);
                if (bank_open[b] && phy_cycle - act_time[b] < min_ras_seen) min_ras_seen = int'(phy_cycle - act_time[b]);
                bank_open[b] <= 1'b0;
                pre_time[b] = phy_cycle;
                pre_timing[b] = now;
              end
          end
          3'b101, 3'b100: begin
            if (!bank_open[bank]) fail($sformatf("access to closed bank %0d", bank));
            spaced("tRCD", bank, dfi_we_n ? "read" : "write", "activate", act_time[bank], lesser(act_timing[bank], now).rcd);
            if (phy_cycle - act_time[bank] < min_rcd_seen) min_rcd_seen = int'(phy_cycle - act_time[bank]);
            fetch = track_column(address, dfi_we_n);
            if (dfi_we_n) begin
              read_word = stored(address);
              dfi_reads++;
              if (!dfi_rddata_en) fail("read command without dfi_rddata_en");
              return_data.push_back(read_word);
              return_due.push_back(phy_cycle + read_latency);
              return_old.push_back(1'b0);
              return_owner.push_back(fetch);
            end else begin
              if (!dfi_wrdata_en) fail("write command without dfi_wrdata_en");
              dfi_write(address, dfi_wrdata, dfi_wrdata_mask);
            end
          end
          default: fail("unknown DFI command");
        endcase
      end else if (dfi_wrdata_en || dfi_rddata_en) begin
        fail("DFI data enable without a command");
      end
      dfi_rddata_valid <= 1'b0;
      if (return_due.size() != 0 && return_due[0] <= phy_cycle) begin
        dfi_rddata_valid <= 1'b1;
        dfi_rddata <= return_data.pop_front();
        void'(return_due.pop_front());
        if (return_old.pop_front()) old_returns++;
        track_return(return_owner.pop_front());
      end
    end
  end

  // Flip stored bits of a word that no command in flight touches.
  function automatic bit inject(int address, int lane, int count);
    code_t word = stored(address);
    int first = $urandom % LANE_CODE;
    int second = (first + 1 + $urandom % (LANE_CODE - 1)) % LANE_CODE;
    if (busy.exists(address) && busy[address] != 0) return 0;
    if (flips.exists(address) && flips[address][2*lane +: 2] != 0) return 0;
    word[lane*LANE_CODE + first] = !word[lane*LANE_CODE + first];
    if (count == 2) word[lane*LANE_CODE + second] = !word[lane*LANE_CODE + second];
    store[address] = word;
    if (!flips.exists(address)) flips[address] = '0;
    flips[address][2*lane +: 2] = 2'(count);
    return 1;
  endfunction

  // --------------------------------------------------------------------
  // reset rules at the ports, with every reset changed away from clock
  // edges so that the bench and the design agree on the cycle

  // The core sees phy_rst_n through a synchronized copy, which closes the
  // host port from the third core_clk edge after the reset asserts.
  int phy_low_edges = 0;

  always @(posedge core_clk) phy_low_edges <= phy_rst_n ? 0 : phy_low_edges + 1;

  always @(posedge core_clk) if (core_edges >= 2) begin
    if ((!core_rst_n || phy_low_edges >= 3) && host_cmd_ready) begin
      checks++;
      fail("host port ready while the logic behind it is in reset");
    end
    if (!core_rst_n && host_rsp_valid) fail("response offered while the core is in reset");
  end

  always @(posedge reg_clk)
    if (reg_edges >= 2 && !reg_rst_n && reg_psel && reg_penable && reg_pready) fail("register bus ready while in reset");

  // --------------------------------------------------------------------
  // register bus

  task automatic apb(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read, output bit error);
    @(negedge reg_clk);
    reg_psel <= 1'b1;
    reg_pwrite <= write;
    reg_paddr <= address;
    reg_pwdata <= data;
    @(negedge reg_clk);
    reg_penable <= 1'b1;
    do @(posedge reg_clk); while (!reg_pready);
    read = reg_prdata;
    error = reg_pslverr;
    @(negedge reg_clk);
    reg_psel <= 1'b0;
    reg_penable <= 1'b0;
  endtask

  task automatic register_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] read;
    bit error;
    apb(1, address, data, read, error);
    checks++;
    if (error) fail($sformatf("register write to %0h ended with an error", address));
  endtask

  task automatic register_expect(logic [7:0] address, logic [31:0] value);
    logic [31:0] read;
    bit error;
    apb(0, address, 0, read, error);
    checks++;
    if (error || read != value) fail($sformatf("register %0h reads %0h, expected %0h", address, read, value));
  endtask

  // --------------------------------------------------------------------
  // sequences

  task automatic clear_spacing();
    min_rcd_seen = 1000;
    min_rp_seen = 1000;
    min_ras_seen = 1000;
  endtask

  // The shortest spacing seen on the DFI must equal the programmed timing,
  // since a command that waits at the head of the FIFO leaves on time. A
  // precharge meets tRAS exactly only when no row hit goes before it, so
  // pass 0 for ras where row hits come first.
  // The scheduler sends at most one command every second core cycle, so
  // where that is longer than a programmed spacing in PHY cycles, the
  // commands arrive too late to wait and the shortest spacing is set by
  // their arrival, within one PHY cycle of it.
  function automatic bit spacing_ok(int seen, int programmed);
    int supply = $rtoi($ceil(2.0 * core_period / phy_period));
    if (supply <= programmed) return seen == programmed;
    return seen >= programmed && seen <= supply + 1;
  endfunction

  task automatic check_spacing(int rcd, int rp, int ras);
    checks++;
    if (!spacing_ok(min_rcd_seen, rcd) || !spacing_ok(min_rp_seen, rp) || ras != 0 && !spacing_ok(min_ras_seen, ras))
      fail($sformatf("shortest tRCD, tRP, tRAS seen %0d %0d %0d, programmed %0d %0d %0d",
                     min_rcd_seen, min_rp_seen, min_ras_seen, rcd, rp, ras));
    else
      $display("memctl_tb: shortest DFI spacing %0d %0d %0d for %0d %0d %0d programmed",
               min_rcd_seen, min_rp_seen, min_ras_seen, rcd, rp, ras);
  endtask

  function automatic logic [31:0] timing(int rcd, int rp, int ras);
    return {11'd0, 5'(ras), 3'd0, 5'(rp), 3'd0, 5'(rcd)};
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic start(bit coremux);
    phy_clk_sel = coremux;
    $display("memctl_tb: test %s, seed %0d, phy_clk_sel %0d, periods %.2f %.2f %.2f ns",
             test, seed, coremux, core_period, phy_period, reg_period);
    core_cycles(5);
    #(core_period * 0.3);
    phy_rst_n = 1'b1;
    core_cycles(3);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    #(reg_period * 2.3);
    reg_rst_n = 1'b1;
    while (!host_cmd_ready) core_cycles(1);
    $display("memctl_tb: out of reset at %0t", $time);
  endtask

  // wait until every accepted command has been answered or written
  task automatic settle(int most_cycles);
    int waited = 0;
    while ((expected.size() != 0 || pending.size() != 0 || holding || script.size() != 0) && waited < most_cycles) begin
      core_cycles(1);
      waited++;
    end
    if (waited >= most_cycles)
      fail($sformatf("%0d reads and %0d writes still outstanding", expected.size(), pending.size()));
  endtask

  task automatic run_traffic(int count);
    int target = accepted_reads + accepted_writes + count;
    traffic = 1;
    while (accepted_reads + accepted_writes < target) core_cycles(1);
    traffic = 0;
  endtask

  task automatic check_counters();
    register_expect(8'h08, expected_corrected);
    register_expect(8'h0c, expected_uncorrectable);
    register_expect(8'h10, expected_partial);
    register_expect(8'h14, {expected_error_tag[TAG_WIDTH], (31 - TAG_WIDTH)'(0), expected_error_tag[TAG_WIDTH-1:0]});
  endtask

  task automatic clear_counts();
    expected_corrected = 0;
    expected_uncorrectable = 0;
    expected_partial = 0;
    expected_error_tag = '0;
  endtask

  task automatic inject_some(int count);
    int done = 0;
    for (int tries = 0; tries < 100 && done < count; tries++)
      done += inject(pool_address($urandom % address_pool), $urandom % LANES, 1 + ($urandom % 2));
  endtask

  // Quiet core resets released at ten phases of the core clock, each held
  // for three core cycles and then for 0.1 ns, so that a PHY side much faster
  // than the core sees the reset end before the core's own next edge. The
  // host port must open again within 50 core cycles.
  task automatic quiet_core_resets();
    for (int phase = 0; phase < 10; phase++)
      for (int short_pulse = 0; short_pulse < 2; short_pulse++) begin
        int waited = 0;
        @(posedge core_clk);
        #(core_period * (0.05 + 0.1 * phase));
        core_rst_n = 1'b0;
        clear_counts();
        if (short_pulse) #0.1;
        else begin
          core_cycles(3);
          #(core_period * (0.05 + 0.1 * phase));
        end
        core_rst_n = 1'b1;
        while (!host_cmd_ready && waited < 50) begin
          core_cycles(1);
          waited++;
        end
        checks++;
        if (!host_cmd_ready)
          fail($sformatf("host port still closed 50 core cycles after a core reset of %s released at phase %0d",
                         short_pulse ? "0.1 ns" : "3 cycles", phase));
      end
  endtask

  task automatic test_traffic(bit coremux);
    start(coremux);
    register_write(8'h00, timing(5, 8, 12));
    core_cycles(40);
    clear_spacing();
    partial_percent = RMW ? 20 : 5;
    for (int round = 0; round < 8; round++) begin
      $display("memctl_tb: traffic round %0d", round);
      inject_some(2);
      valid_percent = 30 + 10 * round;
      ready_percent = 100 - 8 * round;
      run_traffic(150);
    end
    settle(4000);
    check_spacing(5, 8, 0);
    check_counters();
    if (phy_period < core_period / 2) begin
      $display("memctl_tb: quiet core resets released at ten phases of the core clock");
      quiet_core_resets();
    end
    $display("FIGURE cycles %0d", core_cycle);
    $display("memctl_tb: %0d reads, %0d writes, %0d responses", accepted_reads, accepted_writes, responses);
  endtask

  // same-address sequences that the scheduler must keep in order
  task automatic push(bit write, int address, word_t data);
    script.push_back('{write, address, data, '1});
  endtask

  // With slow timing and the command FIFO full, the window holds a row
  // conflict and the row hits behind it, and the number of row hits that
  // reach the DFI before the conflict shows the pick policy.
  // Start from closed banks, since a core reset precharges them all, and
  // with slow timing fill the command FIFO with writes to another bank, so
  // that the commands pushed next wait together in the window.
  task automatic hold_picks(int bank);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    clear_counts();
    core_cycles(3);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    while (!host_cmd_ready) core_cycles(1);
    core_cycles(40);
    for (int i = 0; i < (FIFO_DEPTH < 3 ? 1 : FIFO_DEPTH / 3); i++)
      push(1, address_of((bank + 1) % BANKS, i % 2, i), random_word());
  endtask

  task automatic check_starvation(logic [31:0] config_value, int least, int most);
    int bank;
    bank = BANKS > 2 ? 2 : 1;
    register_write(8'h04, config_value);
    hold_picks(bank);
    most_passed = 0;
    push(1, address_of(bank, 0, 0), random_word());
    push(1, address_of(bank, 1, 0), random_word());
    for (int i = 1; i <= 12; i++) push(1, address_of(bank, 0, i), random_word());
    settle(40000);
    checks++;
    if (most_passed < least || most_passed > most)
      fail($sformatf("CORE_CONFIG %h: %0d row hits passed the conflict, expected %0d to %0d",
                     config_value, most_passed, least, most));
    else
      $display("memctl_tb: CORE_CONFIG %h, %0d row hits passed the conflict", config_value, most_passed);
  endtask

  task automatic test_ordering();
    int a = address_of(0, 0, 0), b = address_of(0, 1, 0), c = address_of(1, 0, 0);
    start(0);
    address_pool = 8;
    $display("memctl_tb: read after write, write after write, write after read");
    for (int round = 0; round < 20; round++) begin
      push(1, a, random_word());
      push(0, a, '0);
      push(1, b, random_word());
      push(1, a, random_word());
      push(0, b, '0);
      push(0, a, '0);
      push(1, a, random_word());
      push(0, c, '0);
      push(1, c, random_word());
      push(1, c, random_word());
      push(0, c, '0);
      settle(2000);
    end
    $display("memctl_tb: row hits passing an older conflict");
    for (int round = 0; round < 20; round++) begin
      push(0, b, '0);
      push(1, address_of(0, 1, 1), random_word());
      push(0, a, '0);
      push(0, address_of(0, 0, 1), '0);
      push(1, a, random_word());
      push(0, a, '0);
    end
    settle(4000);
    $display("memctl_tb: random traffic on %0d addresses", address_pool);
    valid_percent = 90;
    run_traffic(600);
    settle(4000);
    checks++;
    if (passed_writes == 0) fail("no write reached the DFI ahead of an older one");
    $display("memctl_tb: %0d writes reached the DFI ahead of an older write", passed_writes);
    $display("memctl_tb: row hits against an older row conflict");
    register_write(8'h00, timing(31, 31, 31));
    check_starvation(32'h0000_ff03, QUEUE_DEPTH > 10 ? 8 : QUEUE_DEPTH - 2, 100);
    check_starvation(32'h0000_0103, 0, 3);
    check_starvation(32'h0000_0801, 0, 0);
    register_write(8'h04, 32'h0000_0803);
    $display("memctl_tb: slow memory, so that the buffers fill");
    register_write(8'h00, timing(29, 30, 31));
    register_write(8'h04, 32'h0000_0801);
    core_cycles(40);
    clear_spacing();
    stalled = 0;
    for (int i = 0; i < 80; i++) push(1, address_of(0, i % 2, i / 2 % 4), random_word());
    for (int i = 0; i < 80; i++) push(0, address_of(1, i % 2, 0), '0);
    settle(40000);
    check_spacing(29, 30, 31);
    checks++;
    if (stalled < 200) fail($sformatf("the host port stalled only %0d cycles with the buffers full", stalled));
    $display("memctl_tb: host port stalled %0d cycles", stalled);
    register_write(8'h00, timing(4, 4, 10));
    register_write(8'h04, 32'h0000_0803);
    if (RMW) begin
      $display("memctl_tb: partial writes among random traffic on %0d addresses", address_pool);
      partial_percent = 40;
      read_latency = 20;
      run_traffic(400);
      settle(8000);
      read_latency = 6;
      partial_percent = 0;
    end
    if (RMW) starvation_rounds();
    check_counters();
  endtask

  // hold a command on the port across a reset, so it is offered in the
  // first cycle after the reset ends
  task automatic offer_held(bit write);
    traffic = 0;
    core_cycles(2);
    if (!holding) begin
      push(write, pool_address($urandom % address_pool), random_word());
      while (!holding) core_cycles(1);
    end
  endtask

  // --------------------------------------------------------------------
  // read-modify-write cases, run only on the drop that has it

  task automatic push_strobed(int address, word_t data, logic [DATA_WIDTH/8-1:0] strobes);
    script.push_back('{1'b1, address, data, strobes});
  endtask

  // some but not all bytes of one lane
  function automatic logic [DATA_WIDTH/8-1:0] lane_bytes(int lane);
    logic [DATA_WIDTH/8-1:0] strobes = '0;
    logic [LANE_WIDTH/8-1:0] bytes;
    do bytes = (LANE_WIDTH/8)'($urandom); while (&bytes || bytes == '0);
    strobes[lane*LANE_WIDTH/8 +: LANE_WIDTH/8] = bytes;
    return strobes;
  endfunction

  // column commands to an address on the DFI from a log position, R and W
  function automatic string columns(int address, int from);
    string order = "";
    for (int i = from; i < dfi_log.size(); i++)
      if (dfi_log[i].code[1] == 1'b0 && dfi_log[i].address == address)
        order = {order, dfi_log[i].code[0] ? "R" : "W"};
    return order;
  endfunction

  task automatic expect_columns(int address, int from, string order);
    checks++;
    if (columns(address, from) != order)
      fail($sformatf("column commands to %0h were %s, expected %s", address, columns(address, from), order));
  endtask

  task automatic wait_dfi_read(int mark);
    int waited = 0;
    while (dfi_reads == mark && waited < 2000) begin
      core_cycles(1);
      waited++;
    end
    checks++;
    if (waited >= 2000) fail("the read of a read-modify-write never reached the DFI");
  endtask

  // A reset of one domain alone while a read-modify-write waits for its
  // data, then a partial write to the same word offered in the first cycle
  // after the reset and a read of it.
  task automatic rmw_reset(string domain);
    int a, mark, from;
    a = address_of(BANKS - 1, 0, 9);
    $display("memctl_tb: %s reset with a read-modify-write in flight", domain);
    traffic = 0;
    push(1, a, random_word());
    settle(4000);
    read_latency = 40;
    mark = dfi_reads;
    push_strobed(a, random_word(), lane_bytes(0));
    wait_dfi_read(mark);
    core_cycles(3);
    #(core_period * 0.3);
    case (domain)
      "core": begin
        core_rst_n = 1'b0;
        foreach (return_old[i]) return_old[i] = 1'b1;
        widen_for_reset();
        expected.delete();
        clear_counts();
      end
      "PHY": begin
        phy_rst_n = 1'b0;
        widen_for_reset();
        foreach (expected[i]) expected[i].abort_ok = 1;
      end
      default: reg_rst_n = 1'b0;
    endcase
    core_cycles(6);
    push_strobed(a, random_word(), lane_bytes(LANES - 1));
    push(0, a, '0);
    while (!holding) core_cycles(1);
    from = dfi_log.size();
    case (domain)
      "core": core_rst_n = 1'b1;
      "PHY": begin
        @(negedge phy_side_clk);
        phy_rst_n = 1'b1;
      end
      default: begin
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    endcase
    mark = core_cycle;
    while (holding) core_cycles(1);
    $display("memctl_tb: partial write accepted %0d cycles after the release", core_cycle - mark);
    settle(6000);
    read_latency = 6;
    limbo.delete();
    if (domain == "reg") expect_columns(a, from, "WRWR");
    else expect_columns(a, from, "RWR");
  endtask

  // The cases that the read-modify-write model's counterexamples call for.
  // A and B are in different rows of one bank, C is in another bank.
  task automatic test_rmw_cases();
    int a, b, c, from, mark;
    a = address_of(BANKS - 1, 0, 1);
    b = address_of(BANKS - 1, 1, 2);
    c = address_of(0, 0, 3);
    push(1, a, random_word());
    push(1, c, random_word());
    settle(2000);
    read_latency = 40;

    $display("memctl_tb: case read behind a read-modify-write");
    from = dfi_log.size();
    push_strobed(a, random_word(), lane_bytes(0));
    push(0, a, '0);
    settle(4000);
    expect_columns(a, from, "RWR");

    $display("memctl_tb: case read loaded while the read-modify-write reads");
    from = dfi_log.size();
    mark = dfi_reads;
    push_strobed(a, random_word(), lane_bytes(LANES - 1));
    wait_dfi_read(mark);
    push(0, a, '0);
    settle(4000);
    expect_columns(a, from, "RWR");

    $display("memctl_tb: case write behind a read-modify-write");
    from = dfi_log.size();
    push_strobed(a, random_word(), lane_bytes(0));
    push(1, a, random_word());
    push(0, a, '0);
    settle(4000);
    expect_columns(a, from, "RWWR");

    $display("memctl_tb: case two read-modify-writes to one word");
    from = dfi_log.size();
    push_strobed(a, random_word(), lane_bytes(0));
    push_strobed(a, random_word(), lane_bytes(0));
    push(0, a, '0);
    settle(4000);
    expect_columns(a, from, "RWRWR");

    $display("memctl_tb: case second read-modify-write waits for the first one's data");
    from = dfi_log.size();
    push_strobed(a, random_word(), lane_bytes(0));
    push_strobed(c, random_word(), lane_bytes(LANES - 1));
    push(0, a, '0);
    push(0, c, '0);
    settle(4000);
    begin
      int fetch_a = -1, write_a = -1, fetch_c = -1;
      for (int i = from; i < dfi_log.size(); i++) begin
        if (dfi_log[i].code == DFI_READ && dfi_log[i].address == a && fetch_a < 0) fetch_a = i;
        if (dfi_log[i].code == DFI_WRITE && dfi_log[i].address == a && write_a < 0) write_a = i;
        if (dfi_log[i].code == DFI_READ && dfi_log[i].address == c && fetch_c < 0) fetch_c = i;
      end
      checks++;
      if (fetch_a < 0 || write_a < fetch_a || fetch_c < write_a)
        fail("the second read-modify-write read before the first one wrote back");
    end

    $display("memctl_tb: case row hits pass a read-modify-write that waits");
    register_write(8'h04, 32'h0000_0103);
    from = dfi_log.size();
    push_strobed(a, random_word(), lane_bytes(0));
    for (int i = 0; i < 4; i++) push(0, address_of(BANKS - 1, 0, 4 + i), '0);
    settle(4000);
    begin
      int fetch_a = -1, write_a = -1, between = 0;
      for (int i = from; i < dfi_log.size(); i++) begin
        if (dfi_log[i].code[1] == 1'b0 && dfi_log[i].address == a) begin
          if (fetch_a < 0) fetch_a = i;
          else if (write_a < 0) write_a = i;
        end else if (dfi_log[i].code[1] == 1'b0 && fetch_a >= 0 && write_a < 0) begin
          between++;
        end
      end
      checks++;
      if (between == 0) fail("no row hit went to the DFI while the read-modify-write waited");
      $display("memctl_tb: %0d row hits passed the waiting read-modify-write", between);
    end
    register_write(8'h04, 32'h0000_0803);

    $display("memctl_tb: case partial write on a word with a double-bit error");
    read_latency = 6;
    push(1, b, random_word());
    settle(2000);
    checks++;
    if (!inject(b, 0, 2)) fail("address busy at injection");
    from = dfi_log.size();
    push_strobed(b, random_word(), lane_bytes(0) | (LANES > 1 ? lane_bytes(LANES - 1) : '0));
    push(0, b, '0);
    settle(2000);
    expect_columns(b, from, "RWR");
    push(1, b, random_word());
    push(0, b, '0);
    settle(2000);

    $display("memctl_tb: case core reset with read-modify-write data on its way");
    rmw_reset("core");
    $display("memctl_tb: case PHY reset with a write-back waiting");
    // Close the word's row behind its read with a write to B, then keep row
    // hits to C coming. With STARVE_LIMIT 255 they all go before the
    // write-back, which needs its row opened again, so the data waits in the
    // hold register when the PHY reset strikes.
    register_write(8'h04, 32'h0000_ff03);
    read_latency = 20;
    push(1, address_of(0, 0, 0), random_word());
    settle(2000);
    from = dfi_log.size();
    mark = dfi_reads;
    push_strobed(a, random_word(), lane_bytes(0));
    push(1, b, random_word());
    for (int i = 0; i < 40; i++) push(1, address_of(0, 0, 4 + i % 8), random_word());
    wait_dfi_read(mark);
    while (return_due.size() != 0) core_cycles(1);
    core_cycles(16);
    expect_columns(a, from, "R");
    #(core_period * 0.3);
    phy_rst_n = 1'b0;
    widen_for_reset();
    foreach (expected[i]) expected[i].abort_ok = 1;
    core_cycles(6);
    @(negedge phy_side_clk);
    phy_rst_n = 1'b1;
    read_latency = 6;
    while (!host_cmd_ready) core_cycles(1);
    register_write(8'h04, 32'h0000_0803);

    // Write the word anew, so that data left in the hold register would
    // differ from it.
    from = dfi_log.size();
    push(1, a, random_word());
    push_strobed(a, random_word(), lane_bytes(LANES - 1));
    push(0, a, '0);
    settle(6000);
    limbo.delete();
    expect_columns(a, from, "WRWR");
  endtask

  // partial writes on stored words with one and two flipped bits, and with
  // correction switched off
  task automatic test_rmw_errors();
    int a = pool_address(5);
    $display("memctl_tb: read-modify-write on single and double errors");
    for (int lane = 0; lane < LANES; lane++)
      for (int count = 1; count <= 2; count++)
        for (int round = 0; round < 4; round++) begin
          push(1, a, random_word());
          settle(1000);
          checks++;
          if (!inject(a, lane, count)) fail("address busy at injection");
          push_strobed(a, random_word(), lane_bytes(lane));
          push(0, a, '0);
          settle(1000);
        end
    push(1, a, random_word());
    settle(1000);
    check_counters();
    $display("memctl_tb: read-modify-write with correction off");
    register_write(8'h04, 32'h0000_0802);
    core_cycles(20);
    checks++;
    if (!inject(a, 0, 1)) fail("address busy at injection");
    push_strobed(a, random_word(), lane_bytes(0));
    settle(1000);
    register_write(8'h04, 32'h0000_0803);
    core_cycles(20);
    push(0, a, '0);
    settle(1000);
    check_counters();
  endtask

  // A partial write A to a closed row of bank 1 among groups of younger
  // commands to open rows: for each column from 2, a partial write to bank
  // 0, a full write and a read of bank 1 and a read of bank 0, offered at
  // one command every second core cycle.
  task automatic starvation_sequence(int limit);
    int column = 2;
    longint stop, first;
    logic [DATA_WIDTH/8-1:0] strobes = '1;
    register_write(8'h04, {16'd0, 8'(limit), 8'h03});

    // STARVE_LIMIT row hits may go before each of up to nine picks that serve a partial write (precharge, activate
    // and read, the same for a write-back that holds the hold register, and for its own write-back). The DFI adds a
    // command FIFO at each end of the wait for its word, and four picks as the word crosses into the core.
    overtake_bound = 9 * limit + 2 * FIFO_DEPTH + 4;
    $display("memctl_tb: STARVE_LIMIT %0d, a partial write among younger row hits, bound %0d", limit, overtake_bound);

    // open row 0 of banks 0 and 1, then idle
    push(1, address_of(0, 0, 0), random_word());
    push(1, address_of(1, 0, 0), random_word());
    settle(2000);
    core_cycles(20);

    tracking = 1;
    first = accept_number;
    most_overtaken = 0;
    bound_passed = 0;
    strobes[0] = 1'b0;
    push_strobed(address_of(1, 5, 1), random_word(), strobes);
    strobes = '1;
    strobes[1] = 1'b0;

    // offer the groups for long enough to make 4 x bound picks
    stop = core_cycle + 8 * overtake_bound;
    while (core_cycle < stop) begin
      if (script.size() < 4) begin
        push_strobed(address_of(0, 0, column), random_word(), strobes);
        push(1, address_of(1, 0, column), random_word());
        push(0, address_of(1, 0, column), '0);
        push(0, address_of(0, 0, column), '0);
        column = column == (1 << COL_BITS) - 1 ? 2 : column + 1;
      end
      core_cycles(1);
    end
    script.delete();
    if (tracked.size() != 0)
      $display("memctl_tb: oldest command at the end of the offer: %s, passed %0d times",
               described(tracked[0]), tracked[0].overtaken);
    settle(20000);
    tracking = 0;
    checks++;
    if (tracked.size() != 0) fail($sformatf("%0d commands never issued, the oldest %s", tracked.size(), described(tracked[0])));
    $display("memctl_tb: %0d commands, at most %0d younger reads and writes ahead of the oldest, bound %0d",
             accept_number - first, most_overtaken, overtake_bound);
  endtask

  // The drop's starvation sequences, with every clock at the core's period
  task automatic starvation_rounds();
    int limits [3] = '{4, 1, 255};
    @(negedge reg_clk);
    reg_period = core_period;
    phy_period = core_period;
    $display("memctl_tb: starvation of an old partial write, every clock at %.3f ns", core_period);
    ready_percent = 100;
    foreach (limits[i]) starvation_sequence(limits[i]);
    tracked.delete();
  endtask

  task automatic test_core_reset(bit coremux);
    start(coremux);
    read_latency = 40;
    for (int round = 0; round < 3; round++) begin
      longint released;
      $display("memctl_tb: core reset %0d in mid-traffic", round);
      write_percent = 30;
      if (round == 2) begin
        // Start the reorder buffer from its first entry, so that the reads
        // after the next resets take the entries of the reads in flight.
        $display("memctl_tb: quiet core reset, then reads only");
        #(core_period * 0.3);
        core_rst_n = 1'b0;
        clear_counts();
        core_cycles(4);
        #(core_period * 0.3);
        core_rst_n = 1'b1;
        while (!host_cmd_ready) core_cycles(1);
        write_percent = 0;
      end
      traffic = 1;
      while (return_due.size() < (FIFO_DEPTH < 3 ? FIFO_DEPTH : 3)) core_cycles(1);
      #(core_period * 0.3);
      core_rst_n = 1'b0;
      traffic = 0;
      foreach (return_old[i]) return_old[i] = 1'b1;
      widen_for_reset();
      expected.delete();
      clear_counts();
      core_cycles(4);
      if (round == 2) begin
        $display("memctl_tb: second core reset before the old reads return");
        #(core_period * 0.3);
        core_rst_n = 1'b1;
        core_cycles(6);
        #(core_period * 0.3);
        core_rst_n = 1'b0;
        core_cycles(3);
      end
      offer_held(round == 1);
      #(core_period * 0.3);
      core_rst_n = 1'b1;
      released = core_cycle;
      while (holding) core_cycles(1);
      $display("memctl_tb: first command accepted %0d cycles after release", core_cycle - released);
      checks++;
      if (return_old.size() == 0 && old_returns == 0) fail("no read was left in flight by the reset");
      run_traffic(200);
      settle(6000);
      limbo.delete();
    end
    checks++;
    if (old_returns == 0) fail("no old read came back after a core reset");
    $display("memctl_tb: %0d old reads came back after core resets and were dropped", old_returns);
    if (RMW) rmw_reset("core");
    check_counters();
  endtask

  task automatic test_phy_reset(bit coremux);
    int mark;
    start(coremux);
    for (int round = 0; round < 3; round++) begin
      $display("memctl_tb: PHY reset %0d in mid-traffic", round);
      if (round == 1) begin
        $display("memctl_tb: slow memory, so that every reorder buffer entry waits");
        register_write(8'h00, timing(31, 31, 31));
        read_latency = 400;
        write_percent = 0;
      end
      traffic = 1;
      valid_percent = 90;
      while (expected.size() < (round == 1 ? BUFFER_DEPTH : 6)) core_cycles(1);
      write_percent = 50;

      // Before the first reset nothing is left on the port, so that the
      // precharge of all banks must go out after it on its own.
      if (round == 0) begin
        traffic = 0;
        while (holding) core_cycles(1);
      end
      #(core_period * 0.3);
      phy_rst_n = 1'b0;
      traffic = 0;
      widen_for_reset();
      foreach (expected[i]) expected[i].abort_ok = 1;
      core_cycles(8 + 3 * round);
      if (round != 0) offer_held(round == 2);
      watch_first = 1;
      @(negedge phy_side_clk);
      phy_rst_n = 1'b1;
      while (holding) core_cycles(1);
      core_cycles(40);
      checks++;
      if (watch_first || first_command != 4'b0101)
        fail($sformatf("first command after the PHY reset is %b, not a precharge of all banks", first_command));
      if (round == 1) begin
        register_write(8'h00, timing(4, 4, 10));
        read_latency = 6;
      end
      run_traffic(200);
      settle(6000);
      limbo.delete();
    end
    checks++;
    if (aborted < BUFFER_DEPTH) fail($sformatf("only %0d reads were aborted by PHY resets", aborted));
    $display("memctl_tb: %0d reads aborted by PHY resets", aborted);

    $display("memctl_tb: PHY reset with the reorder buffer full of returned reads");
    ready_percent = 0;
    write_percent = 0;
    valid_percent = 90;
    mark = dfi_reads - accepted_reads;
    traffic = 1;
    while (expected.size() < BUFFER_DEPTH - 1) core_cycles(1);
    traffic = 0;
    write_percent = 50;
    while (dfi_reads - accepted_reads != mark || return_due.size() != 0) core_cycles(1);
    core_cycles(60);
    mark = aborted;
    #(core_period * 0.3);
    phy_rst_n = 1'b0;
    widen_for_reset();
    core_cycles(8);
    @(negedge phy_side_clk);
    phy_rst_n = 1'b1;
    ready_percent = 80;
    settle(6000);
    limbo.delete();
    checks++;
    if (aborted != mark) fail($sformatf("%0d reads aborted though their data had returned", aborted - mark));
    if (RMW) rmw_reset("PHY");
    if (!coremux) phy_timing_rounds();
    check_counters();
  endtask

  // Two resets of one domain in a row: the domain's reset held for 3 ns, then
  // pulsed for 0.1 ns at 2 to 10 ns after its release in steps of 50 ps,
  // with commands offered in every cycle and a read latency of 2 to 12 PHY
  // cycles. The FIFO end rule above judges each round; the host port must
  // open again and the traffic after it must check.
  task automatic reset_pair(bit phy, real gap);
    for (int pulse = 0; pulse < 2; pulse++) begin
      if (phy) begin
        phy_rst_n = 1'b0;
        widen_for_reset();
        foreach (expected[i]) expected[i].abort_ok = 1;
      end else begin
        core_rst_n = 1'b0;
        foreach (return_old[i]) return_old[i] = 1'b1;
        widen_for_reset();
        expected.delete();
        clear_counts();
      end
      #(pulse ? 0.1 : 3.0);
      if (phy) phy_rst_n = 1'b1;
      else core_rst_n = 1'b1;
      if (!pulse) #(gap);
    end
  endtask

  task automatic test_reset_pairs(bit phy);
    int rounds = 0, waited;
    string domain = phy ? "PHY side" : "core";
    start(0);
    valid_percent = 100;
    write_percent = 50;
    traffic = 1;
    for (int step = 0; step <= 160; step++) begin
      read_latency = 2 + $urandom % 11;
      core_cycles(1 + $urandom % 3);
      #(core_period * 0.01 * ($urandom % 100));
      reset_pair(phy, 2.0 + 0.05 * step);
      waited = 0;
      while (!host_cmd_ready && waited < 400) begin
        core_cycles(1);
        waited++;
      end
      checks++;
      if (!host_cmd_ready) fail($sformatf("host port still closed 400 core cycles after the reset pair of the %s, step %0d",
                                          domain, step));
      offer(8, 400, "after a reset pair");
      rounds++;
    end
    traffic = 0;
    while (holding) core_cycles(1);
    settle(6000);
    limbo.delete();
    $display("memctl_tb: %0d reset pairs of the %s, %0d FIFO end releases judged", rounds, domain, link_rises);
    check_counters();
  endtask

  // Keep traffic offered until count more commands are accepted.
  task automatic offer(int count, int most_cycles, string when);
    int target = accepted_reads + accepted_writes + count, waited = 0;
    traffic = 1;
    while (accepted_reads + accepted_writes < target && waited < most_cycles) begin
      core_cycles(1);
      waited++;
    end
    checks++;
    if (waited >= most_cycles)
      fail($sformatf("%0d of %0d commands accepted in %0d cycles %s", count - (target - accepted_reads - accepted_writes),
                     count, most_cycles, when));
  endtask

  // --------------------------------------------------------------------
  // reset storm

  // Keep a reset change 5 ps or more from every rising edge, so that the
  // bench and the design agree on the cycle in which it acts.
  realtime core_rise = 0, phy_rise = 0, reg_rise = 0;

  always @(posedge core_clk) core_rise = $realtime;
  always @(posedge phy_side_clk) phy_rise = $realtime;
  always @(posedge reg_clk) reg_rise = $realtime;

  function automatic bit near_rise(realtime last, real period);
    return $realtime - last < 0.005 || last + period - $realtime < 0.005;
  endfunction

  task automatic clear_of_edges();
    while (near_rise(core_rise, core_period) || near_rise(phy_rise, phy_side_period())
           || near_rise(reg_rise, reg_period))
      #0.001;
  endtask

  string storm_names [3] = '{"core", "PHY", "reg"};

  typedef struct {
    int domain;
    real start;
    real stop;
  } pulse_t;

  typedef struct {
    real at;
    int domain;
    bit asserted;
  } storm_event_t;

  int storm_pulses [3] = '{0, 0, 0};
  int storm_overlaps = 0, fifo_checks = 0;
  real longest_wait = 0, tightest_bound = 0;

  // a time from least to most, spread evenly on a log scale, in whole ps
  function automatic real log_spread(real least, real most);
    real value;
    value = least * $exp($ln(most / least) * ($urandom % 10000) / 10000.0);
    return $floor(value * 1000.0 + 0.5) / 1000.0;
  endfunction

  // Each pulse is 0.02 to 10 ns wide, spread on a log scale, and starts
  // within the one before or 0 to 20 ns after its start or its end, so that
  // pulses of different domains overlap and pulses of one domain merge or
  // follow each other closely. Every second pulse repeats the domain of the
  // one before.
  function automatic void plan_burst(ref storm_event_t events [$], output string plan);
    pulse_t pulses [$], merged [$];
    real at = 0;
    int count;
    count = 1 + $urandom % 6;
    plan = "";
    for (int i = 0; i < count; i++) begin
      pulse_t pulse;
      if (i > 0)
        case ($urandom % 4)
          0: at += $floor((pulses[i-1].stop - pulses[i-1].start) * ($urandom % 1000)) / 1000.0;
          1: at += ($urandom % 20001) / 1000.0;
          default: at += pulses[i-1].stop - pulses[i-1].start + ($urandom % 20001) / 1000.0;
        endcase
      pulse.domain = i > 0 && $urandom % 2 ? pulses[i-1].domain : $urandom % 3;
      pulse.start = at;
      pulse.stop = at + log_spread(0.02, 10.0);
      pulses.push_back(pulse);
      storm_pulses[pulse.domain]++;
      plan = {plan, $sformatf(" %s %.3f@%.3f", storm_names[pulse.domain], pulse.stop - pulse.start, pulse.start)};
    end

    // merge the pulses of each domain
    for (int domain = 0; domain < 3; domain++) begin
      int last = -1;
      foreach (pulses[i])
        if (pulses[i].domain == domain) begin
          if (last >= 0 && pulses[i].start <= merged[last].stop + 0.02) begin
            if (pulses[i].stop > merged[last].stop) merged[last].stop = pulses[i].stop;
          end else begin
            merged.push_back(pulses[i]);
            last = merged.size() - 1;
          end
        end
    end

    // count overlaps of different domains
    foreach (merged[i])
      for (int j = i + 1; j < merged.size(); j++)
        if (merged[i].domain != merged[j].domain && merged[i].start < merged[j].stop && merged[j].start < merged[i].stop)
          storm_overlaps++;

    // order the changes in time
    events.delete();
    foreach (merged[i]) begin
      events.push_back('{merged[i].start, merged[i].domain, 1'b1});
      events.push_back('{merged[i].stop, merged[i].domain, 1'b0});
    end
    for (int i = 1; i < events.size(); i++)
      for (int j = i; j > 0 && events[j].at < events[j-1].at; j--) begin
        storm_event_t swap;
        swap = events[j];
        events[j] = events[j-1];
        events[j-1] = swap;
      end
  endfunction

  // The host port closes at a core or PHY reset, and its wait is timed from
  // the release that leaves neither in reset, to the first cycle in which it
  // is ready again past the edges at which a PHY reset closes it.
  realtime port_release = -1, port_opened = -1;

  always @(negedge core_clk)
    if (port_release >= 0 && port_opened < 0 && host_cmd_ready && $realtime > phy_fell_at + 3 * core_period)
      port_opened = $realtime;

  // Change one reset, and keep the reference model right across it.
  task automatic storm_reset(int domain, bit asserted);
    case (domain)
      0: begin
        core_rst_n = !asserted;
        if (asserted) begin
          foreach (return_old[i]) return_old[i] = 1'b1;
          widen_for_reset();
          expected.delete();
          clear_counts();
        end
      end
      1: begin
        phy_rst_n = !asserted;
        if (asserted) begin
          widen_for_reset();
          foreach (expected[i]) expected[i].abort_ok = 1;
        end
      end
      default: reg_rst_n = !asserted;
    endcase
    if (domain != 2) begin
      port_opened = -1;
      port_release = core_rst_n && phy_rst_n ? $realtime : -1;
    end
  endtask

  // Play a burst, keeping each domain's changes 20 ps apart or more where
  // the moves away from clock edges would bring them closer.
  task automatic play_burst(ref storm_event_t events [$]);
    realtime origin, changed [3];
    origin = $realtime;
    changed = '{-1000, -1000, -1000};
    foreach (events[i]) begin
      realtime target;
      target = origin + events[i].at;
      if (target < changed[events[i].domain] + 0.02) target = changed[events[i].domain] + 0.02;
      if (target > $realtime) #(target - $realtime);
      clear_of_edges();
      storm_reset(events[i].domain, events[i].asserted);
      changed[events[i].domain] = $realtime;
    end
  endtask

  // From the release that leaves neither the core nor the PHY side in reset,
  // the port waits at most for the reset synchronizer and both halves of the
  // four-phase exchange (9 core and 6 PHY-side edges), the far copy's release
  // and the pointer synchronizer (7 PHY-side edges), the copy of PHY_TIMING
  // that the PHY side waits for after its reset (6 register and 7 PHY-side
  // edges), the precharge of all banks after tRAS (12) and the fence behind
  // the reads that the PHY side holds (FIFO_DEPTH and the read latency), and
  // the picks, the return crossing and the next write cycle (15 core edges).
  function automatic real port_bound();
    return 24 * core_period + (32 + FIFO_DEPTH + read_latency) * phy_side_period() + 6 * reg_period;
  endfunction

  // Once traffic has settled, each FIFO is empty, and each end's copy of the
  // other end's pointer equals that pointer.
  function automatic void fifo_agree(string name, int burst, int write_bin, int write_gray, int write_seen,
                                     int read_bin, int read_gray, int read_seen);
    checks++;
    fifo_checks++;
    if (write_bin != read_bin || write_gray != (write_bin ^ (write_bin >> 1)) || read_gray != (read_bin ^ (read_bin >> 1))
        || write_seen != write_gray || read_seen != read_gray)
      fail($sformatf("%s FIFO after burst %0d: write side at %0d (Gray %0h, sees %0h), read side at %0d (Gray %0h, sees %0h)",
                     name, burst, write_bin, write_gray, read_seen, read_bin, read_gray, write_seen));
  endfunction

  task automatic check_fifo_pointers(int burst);
    repeat (4) @(posedge phy_side_clk);
    core_cycles(4);
    fifo_agree("command", burst, int'(`MEMCTL.u_command_fifo.write_bin), int'(`MEMCTL.u_command_fifo.write_gray),
               int'(`MEMCTL.u_command_fifo.write_gray_synced), int'(`MEMCTL.u_command_fifo.read_bin),
               int'(`MEMCTL.u_command_fifo.read_gray), int'(`MEMCTL.u_command_fifo.read_gray_synced));
    fifo_agree("return", burst, int'(`MEMCTL.u_return_fifo.write_bin), int'(`MEMCTL.u_return_fifo.write_gray),
               int'(`MEMCTL.u_return_fifo.write_gray_synced), int'(`MEMCTL.u_return_fifo.read_bin),
               int'(`MEMCTL.u_return_fifo.read_gray), int'(`MEMCTL.u_return_fifo.read_gray_synced));
  endtask

  // While an end is out of reset, its own view of its FIFO holds 0 to
  // FIFO_DEPTH entries, because a pointer that the far end clears at its
  // reset reaches no end that its copy of that reset has not cleared too.
  bit watch_fifo_counts = 0;

  function automatic int from_gray(int gray);
    for (int shift = 1; shift < 32; shift <<= 1) gray ^= gray >> shift;
    return gray;
  endfunction

  function automatic void fifo_count(string name, string side, int newer, int older);
    int count;
    count = (newer - older) & (2 * FIFO_DEPTH - 1);
    checks++;
    if (count > FIFO_DEPTH)
      fail($sformatf("the %s end of the %s FIFO sees %0d entries (pointers %0d and %0d)", side, name, count, newer, older));
  endfunction

  always @(posedge core_clk)
    if (watch_fifo_counts && `MEMCTL.link_reset_n) begin
      fifo_count("command", "core", int'(`MEMCTL.u_command_fifo.write_bin),
                 from_gray(int'(`MEMCTL.u_command_fifo.read_gray_synced)));
      fifo_count("return", "core", from_gray(int'(`MEMCTL.u_return_fifo.write_gray_synced)),
                 int'(`MEMCTL.u_return_fifo.read_bin));
    end

  always @(posedge phy_side_clk)
    if (watch_fifo_counts && `MEMCTL.phy_link_reset_n) begin
      fifo_count("command", "PHY", from_gray(int'(`MEMCTL.u_command_fifo.write_gray_synced)),
                 int'(`MEMCTL.u_command_fifo.read_bin));
      fifo_count("return", "PHY", int'(`MEMCTL.u_return_fifo.write_bin),
                 from_gray(int'(`MEMCTL.u_return_fifo.read_gray_synced)));
    end

  // Random bursts of core, PHY and register bus resets with commands offered
  // in every cycle, each followed by traffic that must check.
  task automatic test_reset_storm();
    int bursts = 3000, rises;
    storm_event_t events [$];
    start(0);
    void'($value$plusargs("bursts=%d", bursts));
    register_write(8'h00, timing(5, 8, 12));
    valid_percent = 100;
    write_percent = 50;
    rises = link_rises;
    watch_fifo_counts = 1;
    for (int burst = 0; burst < bursts; burst++) begin
      string plan;
      real bound;
      int errors_before;
      bit reg_hit = 0;

      // run traffic, then the burst
      errors_before = errors;
      read_latency = 1 + $urandom % 24;
      ready_percent = 50 + $urandom % 51;
      traffic = 1;
      core_cycles(1 + $urandom % 20);
      #(core_period * 0.01 * ($urandom % 100));
      plan_burst(events, plan);
      foreach (events[i]) reg_hit |= events[i].domain == 2;
      port_release = -1;
      port_opened = -1;
      play_burst(events);

      // wait for the host port after a core or PHY reset
      if (port_release >= 0) begin
        bound = port_bound();
        while (port_opened < 0 && $realtime - port_release < bound) core_cycles(1);
        checks++;
        if (port_opened < 0)
          fail($sformatf("host port still closed %.1f ns after burst %0d:%s", bound, burst, plan));
        else if (port_opened - port_release > longest_wait) begin
          longest_wait = port_opened - port_release;
          tightest_bound = bound;
        end
        port_release = -1;
      end

      // offer traffic after it, then settle
      offer(20, 2000, $sformatf("after burst %0d", burst));
      traffic = 0;
      while (holding) core_cycles(1);
      settle(8000);
      limbo.delete();
      check_fifo_pointers(burst);
      if (reg_hit) register_write(8'h00, timing(5, 8, 12));
      if (errors != errors_before) $display("memctl_tb: burst %0d failed:%s", burst, plan);
      if (burst % 250 == 249) $display("memctl_tb: %0d bursts, last one%s", burst + 1, plan);
    end

    watch_fifo_counts = 0;
    checks++;
    if (link_rises == rises) fail("no FIFO end release was judged in the storm");
    $display("memctl_tb: %0d bursts, %0d core, %0d PHY and %0d register bus resets, %0d overlaps of two domains",
             bursts, storm_pulses[0], storm_pulses[1], storm_pulses[2], storm_overlaps);
    $display("memctl_tb: longest wait for the host port %.1f ns, bound there %.1f ns", longest_wait, tightest_bound);
    $display("memctl_tb: %0d FIFO pointer checks, %0d FIFO end releases judged, %0d reads aborted",
             fifo_checks, link_rises - rises, aborted);
    check_counters();
  endtask

  // Hold the PHY side in reset for two core cycles while commands are
  // offered, and wait for the first command accepted after it.
  task automatic pulse_phy_reset();
    int mark, waited = 0;
    realtime asserted;
    #(core_period * 0.3);
    phy_rst_n = 1'b0;
    asserted = $realtime;
    widen_for_reset();
    foreach (expected[i]) expected[i].abort_ok = 1;
    watch_first = 1;
    #(core_period * 2);
    phy_rst_n = 1'b1;
    mark = accepted_reads + accepted_writes;
    while (accepted_reads + accepted_writes == mark && waited < 4000) begin
      core_cycles(1);
      waited++;
    end
    checks++;
    if (waited >= 4000) fail("no command accepted after the PHY reset");
    $display("memctl_tb: PHY reset from %.1f to %.1f ns, first command accepted at %.1f ns",
             asserted, asserted + 2 * core_period, $realtime);
  endtask

  // The first commands after a PHY reset, with slow timing programmed
  task automatic slow_timing_reset(real register_period);
    int from, breaks, activates = 0, columns = 0;
    @(negedge reg_clk);
    reg_period = register_period;
    $display("memctl_tb: PHY_TIMING 00181414 and a PHY reset, register clock %.3f ns", reg_period);
    register_write(8'h00, 32'h0018_1414);
    repeat (100) @(posedge reg_clk);
    clear_spacing();
    offer(200, 4000, "before the PHY reset");
    from = dfi_log.size();
    breaks = timing_breaks;
    pulse_phy_reset();
    offer(300, 20000, "after the PHY reset");
    traffic = 0;
    settle(20000);
    limbo.delete();
    for (int i = from; i < dfi_log.size(); i++) begin
      if (dfi_log[i].code == DFI_ACT) activates++;
      if (dfi_log[i].code[1] == 1'b0) columns++;
    end
    checks++;
    if (watch_first || first_command != 4'b0101)
      fail($sformatf("first command after the PHY reset is %b, not a precharge of all banks", first_command));
    if (activates == 0 || columns == 0)
      fail($sformatf("%0d activates and %0d reads and writes after the PHY reset", activates, columns));
    $display("memctl_tb: %0d activates and %0d reads and writes after the PHY reset, %0d of them early",
             activates, columns, timing_breaks - breaks);
    check_spacing(20, 20, 0);
  endtask

  // The register bus in reset across a PHY reset: both sides return to the
  // reset values, and traffic must resume with them.
  task automatic register_reset_across_phy_reset();
    $display("memctl_tb: register bus in reset across a PHY reset");
    offer(100, 4000, "before the resets");
    @(posedge reg_clk);
    #(reg_period * 0.3);
    reg_rst_n = 1'b0;
    core_cycles(10);
    clear_spacing();
    pulse_phy_reset();
    core_cycles(40);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    register_expect(8'h00, TIMING_RESET);
    offer(300, 20000, "after the register bus reset");
    traffic = 0;
    settle(20000);
    limbo.delete();
    check_spacing(4, 4, 0);
  endtask

  // PHY resets with slow timing programmed, at the clocks of the reported
  // case: the PHY side at 1.123 and the register bus at 7.001 and then 4.001
  // times the core's period
  task automatic phy_timing_rounds();
    real periods [2];
    @(negedge phy_clk);
    phy_period = 1.123 * core_period;
    periods = '{7.001 * core_period, 4.001 * core_period};
    valid_percent = 100;
    ready_percent = 100;
    foreach (periods[i]) slow_timing_reset(periods[i]);
    register_reset_across_phy_reset();
    $display("memctl_tb: %0d reads aborted by PHY resets", aborted);
  endtask

  task automatic test_reg_reset();
    logic [31:0] read;
    bit error;
    start(0);
    $display("memctl_tb: register timing and readback");
    register_write(8'h04, 32'h0000_0401);
    register_write(8'h00, timing(3, 7, 20));
    register_write(8'h00, timing(9, 10, 17));
    register_expect(8'h00, timing(9, 10, 17));
    register_expect(8'h04, 32'h0000_0401);
    apb(1, 8'h08, 0, read, error);
    checks++;
    if (!error) fail("write to a read-only register ended without an error");
    apb(1, 8'h18, 0, read, error);
    checks++;
    if (!error) fail("write to an unused address ended without an error");
    apb(0, 8'h40, 0, read, error);
    checks++;
    if (!error) fail("read of an unused address ended without an error");
    register_expect(8'h00, timing(9, 10, 17));
    register_expect(8'h04, 32'h0000_0401);
    core_cycles(40);
    clear_spacing();
    run_traffic(400);
    settle(4000);
    check_spacing(9, 10, 17);
    $display("memctl_tb: register reset during traffic and an access");
    traffic = 1;
    @(negedge reg_clk);
    reg_psel <= 1'b1;
    reg_pwrite <= 1'b0;
    reg_paddr <= 8'h08;
    @(negedge reg_clk);
    reg_penable <= 1'b1;
    @(posedge reg_clk);
    reg_rst_n = 1'b0;
    #(reg_period * 3);
    reg_psel <= 1'b0;
    reg_penable <= 1'b0;
    @(negedge reg_clk);
    reg_psel <= 1'b1;
    reg_pwrite <= 1'b0;
    reg_paddr <= 8'h00;
    @(posedge reg_clk);
    reg_rst_n = 1'b1;
    reg_penable <= 1'b1;
    do @(posedge reg_clk); while (!reg_pready);
    checks++;
    if (reg_prdata != {11'd0, 5'd10, 3'd0, 5'd4, 3'd0, 5'd4}) fail($sformatf("PHY_TIMING reads %0h after reset", reg_prdata));
    @(negedge reg_clk);
    reg_psel <= 1'b0;
    reg_penable <= 1'b0;
    run_traffic(300);
    traffic = 0;
    settle(4000);
    clear_spacing();
    run_traffic(400);
    settle(4000);
    check_spacing(4, 4, 0);
    register_expect(8'h04, 32'h0000_0803);
    if (RMW) rmw_reset("reg");
    check_counters();
  endtask

  task automatic test_ecc();
    int a = pool_address(3);
    word_t value = random_word();
    start(0);
    $display("memctl_tb: single and double errors in each lane");
    push(1, a, value);
    settle(1000);
    for (int lane = 0; lane < LANES; lane++)
      for (int count = 1; count <= 2; count++)
        for (int round = 0; round < 8; round++) begin
          checks++;
          if (!inject(a, lane, count)) fail("address busy at injection");
          push(0, a, '0);
          push(0, a, '0);
          settle(1000);
          push(1, a, value);
          settle(1000);
        end
    check_counters();
    $display("memctl_tb: correction off");
    register_write(8'h04, 32'h0000_0802);
    core_cycles(20);
    checks++;
    void'(inject(a, 0, 1));
    flips[a] = '0;
    push(0, a, '0);
    begin
      word_t raw = data_of(store[a]);
      allowed[a] = '{raw};
    end
    settle(1000);
    check_counters();
    register_write(8'h04, 32'h0000_0803);
    push(1, a, value);
    settle(1000);
    $display("memctl_tb: errors under random traffic");
    partial_percent = 10;
    for (int round = 0; round < 6; round++) begin
      inject_some(4);
      run_traffic(120);
    end
    settle(4000);
    check_counters();
    if (RMW) test_rmw_errors();
  endtask

  // The cases that the ordering models' counterexamples call for. A and B
  // are two addresses in different rows of one bank.
  task automatic expect_reads(int count);
    checks++;
    if (responses != count) fail($sformatf("%0d responses, expected %0d", responses, count));
  endtask

  task automatic test_model_cases();
    int a, b, mark, hits, keep;
    word_t one;
    a = address_of(BANKS - 1, 0, 1);
    b = address_of(BANKS - 1, 1, 2);
    one = '0;
    one[0] = 1'b1;
    start(0);

    $display("memctl_tb: case double core reset");
    read_latency = 60;
    push(0, a, '0);
    while (return_due.size() == 0) core_cycles(1);
    mark = old_returns;
    foreach (return_old[i]) return_old[i] = 1'b1;
    for (int i = 0; i < 2; i++) begin
      #(core_period * 0.3);
      core_rst_n = 1'b0;
      expected.delete();
      widen_for_reset();
      clear_counts();
      core_cycles(3);
      #(core_period * 0.3);
      core_rst_n = 1'b1;
      core_cycles(4);
    end
    mark = responses;
    push(1, a, one);
    push(0, a, '0);
    settle(4000);
    expect_reads(mark + 1);
    checks++;
    if (old_returns == 0) fail("the old read did not come back after the resets");
    read_latency = 6;
    limbo.delete();

    $display("memctl_tb: case PHY reset with reads in flight");
    // Hold the responses, so that reads whose data has come back wait in
    // the reorder buffer; they must still be delivered with their data.
    mark = aborted;
    ready_percent = 0;
    for (int i = 0; i < 3; i++) push(0, address_of(i, 1, 5), '0);
    while (script.size() != 0 || holding) core_cycles(1);
    core_cycles(60);
    keep = expected.size();
    read_latency = 60;
    push(1, a, one);
    push(0, a, '0);
    while (return_due.size() == 0) core_cycles(1);
    #(core_period * 0.3);
    phy_rst_n = 1'b0;
    widen_for_reset();
    for (int i = keep; i < expected.size(); i++) expected[i].abort_ok = 1;
    core_cycles(6);
    @(negedge phy_side_clk);
    phy_rst_n = 1'b1;
    read_latency = 6;
    ready_percent = 80;
    while (!host_cmd_ready) core_cycles(1);
    settle(4000);
    checks++;
    if (aborted != mark + 1) fail("the read in flight at the PHY reset was not aborted");
    limbo.delete();

    $display("memctl_tb: case PHY reset during a drain");
    read_latency = 60;
    push(0, b, '0);
    while (return_due.size() == 0) core_cycles(1);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    expected.delete();
    widen_for_reset();
    clear_counts();
    core_cycles(3);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    core_cycles(15);
    #(core_period * 0.3);
    phy_rst_n = 1'b0;
    core_cycles(6);
    @(negedge phy_side_clk);
    phy_rst_n = 1'b1;
    read_latency = 6;
    offer_held(1);
    mark = core_cycle;
    while (holding) core_cycles(1);
    settle(4000);
    $display("memctl_tb: command accepted %0d cycles after it was offered", core_cycle - mark);
    limbo.delete();

    $display("memctl_tb: case read behind write");
    push(1, a, random_word());
    push(0, a, '0);
    settle(2000);

    $display("memctl_tb: case dependency on a retired entry");
    push(1, a, random_word());
    push(0, a, '0);
    settle(2000);

    $display("memctl_tb: case entry reused");
    push(0, a, '0);
    push(0, a, '0);
    push(1, a, one);
    push(0, a, '0);
    settle(2000);

    $display("memctl_tb: case starvation");
    register_write(8'h04, 32'h0000_0103);
    register_write(8'h00, timing(31, 31, 31));
    hold_picks(BANKS - 1);
    dfi_log.delete();
    push(0, a, '0);
    push(1, a, random_word());
    push(0, b, '0);
    push(0, a, '0);
    push(1, a, random_word());
    settle(2000);
    hits = hits_before(a, b) - 2;
    checks++;
    if (hits < 0 || hits > 1) fail($sformatf("%0d younger row hits to A reached the DFI before read B", hits));
    register_write(8'h04, 32'h0000_0803);
    register_write(8'h00, timing(4, 4, 10));

    $display("memctl_tb: case bank busy");
    push(1, b, random_word());
    settle(2000);
    dfi_log.delete();
    push(0, a, '0);
    push(0, a, '0);
    settle(2000);
    checks++;
    if (count_commands(DFI_ACT, a >> (BANK_BITS + COL_BITS)) != 1 || count_commands(DFI_READ, a) != 2)
      fail("two reads of a closed row did not make one activate and two reads");

    $display("memctl_tb: case load beside a retire");
    for (int gap = 0; gap < 4; gap++) begin
      push(1, a, random_word());
      repeat (gap) push(1, b, random_word());
      push(0, a, '0);
      settle(2000);
    end
    if (RMW) test_rmw_cases();
    check_counters();
  endtask

  initial begin
    #0.5;
    case (test)
      "model_cases":  test_model_cases();
      "traffic":      test_traffic(0);
      "coremux":      test_traffic(1);
      "ordering":     test_ordering();
      "core_reset":   test_core_reset(0);
      "core_reset_coremux": test_core_reset(1);
      "phy_reset":    test_phy_reset(0);
      "phy_reset_coremux":  test_phy_reset(1);
      "reg_reset":    test_reg_reset();
      "core_reset_pairs": test_reset_pairs(0);
      "phy_reset_pairs":  test_reset_pairs(1);
      "reset_storm":  test_reset_storm();
      "ecc":          test_ecc();
      default:        fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end
