// ECC block smoke test

`timescale 1ns/1ps

module ecc_tb;

  // the design's default configuration
  localparam int DATA_WIDTH  = 512;
  localparam int LANE_WIDTH  = 64;
  localparam int ADDR_WIDTH  = 20;
  localparam int CHECK_BITS  = 8;
  localparam int LANES       = DATA_WIDTH / LANE_WIDTH;
  localparam int CHECK_WIDTH = LANES * CHECK_BITS;
  localparam int POSITIONS   = LANE_WIDTH + CHECK_BITS;
  localparam int READ_CREDITS = 32;

  typedef logic [DATA_WIDTH-1:0] word_t;
  typedef logic [CHECK_WIDTH-1:0] check_t;
  typedef logic [LANES-1:0] lanes_t;

  // test selection
  string test;
  int seed, errors = 0, checks = 0;
  real period;
  bit corrupt_reference = 0;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "traffic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.5;
    corrupt_reference = $test$plusargs("corrupt_reference");
    void'($urandom(seed));
  end

  // clock and reset
  logic clk = 1'b0, rst_n = 1'b1;

  initial begin
    #0.1;
    forever #(period / 2.0) clk = !clk;
  end

  // assert the reset with an edge, so that the asynchronous reset acts
  initial begin
    #0.05;
    rst_n = 1'b0;
  end

  // design
  logic bypass = 1'b0, scrub_enable = 1'b0;
  logic [15:0] scrub_interval = '0;
  logic [ADDR_WIDTH-1:0] scrub_last = '0;
  logic host_req_valid = 1'b0, host_req_ready, host_req_write = 1'b0;
  logic [ADDR_WIDTH-1:0] host_req_addr = '0;
  word_t host_req_data = '0;
  logic host_rsp_valid, host_rsp_ready = 1'b0;
  word_t host_rsp_data;
  lanes_t host_rsp_corrected, host_rsp_uncorrectable;
  logic mem_req_valid, mem_req_ready = 1'b0, mem_req_write, mem_req_scrub;
  logic [ADDR_WIDTH-1:0] mem_req_addr;
  word_t mem_req_data;
  check_t mem_req_check;
  logic mem_rsp_valid = 1'b0, mem_rsp_ready;
  word_t mem_rsp_data = '0;
  check_t mem_rsp_check = '0;
  logic [31:0] corrected_count, uncorrectable_count;
  logic [23:0] scrub_write_count;
  logic [15:0] scrub_pass_count;
  logic scrub_error_valid;
  logic [ADDR_WIDTH-1:0] scrub_error_addr;

  ecc dut (.*);

  // progress and failure reports
  function automatic void fail(string message);
    errors++;
    if (errors <= 10) $display("[%0t] FAIL %s", $time, message);
  endfunction

  task automatic finish_run();
    if (errors == 0 && checks > 0) begin
      $display("ecc_tb: %s passed, %0d checks", test, checks);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("ecc_tb: %s failed, %0d errors in %0d checks", test, errors, checks);
      $display("BENCH FAIL");
      $fatal(1, "ecc_tb failed");
    end
  endtask

  // watchdog
  int limit_us = 100;

  initial begin
    #1;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: no verdict after %0d us", limit_us));
    finish_run();
  end

  // --------------------------------------------------------------------
  // reference model of the code

  // Each check bit is the parity of the data bits whose code position has
  // that bit set, which is the XOR of the positions of the ones. The data
  // bits take the positions from 3 up that are not powers of two.
  function automatic logic [CHECK_BITS-1:0] lane_check(logic [LANE_WIDTH-1:0] data);
    logic [CHECK_BITS-2:0] hamming = '0;
    int position = 2;
    for (int i = 0; i < LANE_WIDTH; i++) begin
      position++;
      while ((position & (position - 1)) == 0) position++;
      if (data[i]) hamming ^= (CHECK_BITS - 1)'(position);
    end
    return {^data ^ ^hamming, hamming};
  endfunction

  // code position of a stored bit: data bits as above, then the Hamming
  // check bits at the powers of two and the overall parity bit at 0
  function automatic int code_position(int bit_index);
    int position = 2;
    if (bit_index == POSITIONS - 1) return 0;
    if (bit_index >= LANE_WIDTH) return 1 << (bit_index - LANE_WIDTH);
    for (int i = 0; i <= bit_index; i++) begin
      position++;
      while ((position & (position - 1)) == 0) position++;
    end
    return position;
  endfunction

  function automatic check_t reference_check(word_t data);
    check_t check;
    for (int lane = 0; lane < LANES; lane++)
      check[lane*CHECK_BITS +: CHECK_BITS] = lane_check(data[lane*LANE_WIDTH +: LANE_WIDTH]);
    if (corrupt_reference) check[0] = !check[0];
    return check;
  endfunction

  // --------------------------------------------------------------------
  // memory model

  // Stored words as written, and the bits flipped in them since
  word_t stored_data [int];
  check_t stored_check [int];
  word_t flip_data [int];
  check_t flip_check [int];

  typedef struct {
    bit scrub;
    int addr;
    word_t raw;
    check_t raw_check;
    word_t data;
    lanes_t corrected;
    lanes_t uncorrectable;
    bit clean;
  } record_t;

  typedef struct {
    record_t record;
    int due;
  } response_t;

  typedef struct {
    bit write;
    int addr;
    word_t data;
  } request_t;

  int cycle = 0;
  int ready_percent = 80, valid_percent = 80, latency_min = 2, latency_max = 8;
  response_t responses [$];
  record_t host_records [$];
  request_t script [$];
  request_t host_issued [$];
  word_t host_value [int];
  word_t host_expect [$];
  int last_due = 0;

  // scrubber expectations
  int scrub_next = 0;
  bit scrub_pending = 0, scrub_expect_write = 0;
  int scrub_addr = 0;
  word_t scrub_clean;
  int expected_corrected = 0, expected_uncorrectable = 0, expected_writes = 0, expected_passes = 0;
  bit expected_error_valid = 0;
  int expected_error_addr = 0;
  int scrub_reads = 0, stale_scrubs = 0, host_reads = 0, host_writes = 0, responses_seen = 0;
  int released = 0, first_transfer = 0;
  int outstanding = 0, most_outstanding = 0;
  int exact_latency = 0;
  int read_sent [$];
  int scrub_returned = 0, scrub_spacing = 0;
  record_t returned;

  function automatic bit percent(int chance);
    return int'($urandom % 100) < chance;
  endfunction

  function automatic word_t random_word();
    word_t word;
    for (int i = 0; i < DATA_WIDTH / 32; i++) word[32*i +: 32] = $urandom;
    return word;
  endfunction

  function automatic int flips_in_lane(int addr, int lane);
    if (!flip_data.exists(addr)) return 0;
    return $countones(flip_data[addr][lane*LANE_WIDTH +: LANE_WIDTH])
         + $countones(flip_check[addr][lane*CHECK_BITS +: CHECK_BITS]);
  endfunction

  // Read missing keys with 'if', because with random starts a '?:' can
  // return the random default of a missing key from its other arm.
  function automatic word_t stored_word(int addr);
    if (stored_data.exists(addr)) return stored_data[addr];
    return '0;
  endfunction

  function automatic bit repairable(int addr);
    bit some = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (flips_in_lane(addr, lane) > 1) return 0;
      if (flips_in_lane(addr, lane) == 1) some = 1;
    end
    return some;
  endfunction

  // Work out what the block must make of a word as the memory serves it
  function automatic record_t serve(bit scrub, int addr);
    record_t record;
    word_t data = stored_word(addr);
    check_t check = '0;
    if (stored_check.exists(addr)) check = stored_check[addr];
    record.scrub = scrub;
    record.addr = addr;
    record.raw = data;
    record.raw_check = check;
    record.clean = 1;
    if (flip_data.exists(addr)) begin
      record.raw ^= flip_data[addr];
      record.raw_check ^= flip_check[addr];
    end
    record.data = record.raw;
    record.corrected = '0;
    record.uncorrectable = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      int count = flips_in_lane(addr, lane);
      if (count != 0) record.clean = 0;
      if (!bypass && count == 1) begin
        record.corrected[lane] = 1'b1;
        record.data[lane*LANE_WIDTH +: LANE_WIDTH] = data[lane*LANE_WIDTH +: LANE_WIDTH];
      end
      // The bench flips three bits only where their syndrome names no
      // position of the code, which the block must flag and leave alone.
      if (!bypass && count >= 2) record.uncorrectable[lane] = 1'b1;
    end
    return record;
  endfunction

  function automatic void store(int addr, word_t data, check_t check);
    checks++;
    if (bypass && check != '0) fail($sformatf("write of %0h carries check bits %0h in bypass", addr, check));
    if (!bypass && check != reference_check(data))
      fail($sformatf("write of %0h has check bits %0h, expected %0h", addr, check, reference_check(data)));
    stored_data[addr] = data;
    stored_check[addr] = check;
    flip_data.delete(addr);
    flip_check.delete(addr);
  endfunction

  function automatic void schedule(record_t record);
    int due = cycle + latency_min + int'($urandom % (latency_max - latency_min + 1));
    outstanding++;
    if (outstanding > most_outstanding) most_outstanding = outstanding;
    if (outstanding > READ_CREDITS) fail($sformatf("%0d reads outstanding at the memory", outstanding));
    if (due < last_due) due = last_due;
    last_due = due;
    responses.push_back('{record, due});
  endfunction

  // A memory request: the scrubber's, or the oldest host request not yet
  // seen at the memory
  function automatic void memory_request(bit write, bit scrub, int addr, word_t data, check_t check);
    checks++;
    if (scrub && bypass) fail($sformatf("scrub request of %0h in bypass", addr));
    if (scrub && write) begin
      if (!scrub_pending || !scrub_expect_write || addr != scrub_addr)
        fail($sformatf("write-back of %0h that no correctable scrub read called for", addr));
      else if (data != scrub_clean) fail($sformatf("write-back of %0h with data other than the corrected word", addr));
      store(addr, data, check);
      scrub_pending = 0;
      expected_writes++;
    end else if (scrub) begin
      record_t record;
      if (scrub_pending && scrub_expect_write) fail($sformatf("write-back of %0h missing", scrub_addr));
      if (addr != scrub_next) fail($sformatf("scrub read of %0h, expected %0h", addr, scrub_next));
      scrub_spacing = cycle - scrub_returned;
      scrub_next = addr >= int'(scrub_last) ? 0 : addr + 1;
      if (addr >= int'(scrub_last)) expected_passes++;
      record = serve(1, addr);
      scrub_pending = 1;
      scrub_addr = addr;
      scrub_expect_write = record.corrected != '0 && record.uncorrectable == '0;
      scrub_clean = record.data;
      if (record.uncorrectable != '0) begin
        expected_error_valid = 1;
        expected_error_addr = addr;
      end
      scrub_reads++;
      schedule(record);
    end else if (host_issued.size() == 0) begin
      fail($sformatf("memory request %0s %0h that the host never made", write ? "write" : "read", addr));
    end else begin
      request_t request = host_issued.pop_front();
      if (request.write != write || request.addr != addr || (write && request.data != data))
        fail($sformatf("memory request %0s %0h, expected %0s %0h", write ? "write" : "read", addr,
                       request.write ? "write" : "read", request.addr));
      if (write) begin
        store(addr, data, check);
        if (scrub_pending && scrub_expect_write && addr == scrub_addr) begin
          scrub_expect_write = 0;
          stale_scrubs++;
        end
        host_writes++;
      end else begin
        schedule(serve(0, addr));
        host_reads++;
      end
    end
  endfunction

  function automatic void host_response(word_t data, lanes_t corrected, lanes_t uncorrectable);
    record_t record;
    word_t value;
    checks++;
    responses_seen++;
    if (host_records.size() == 0 || host_expect.size() == 0) begin
      fail("host response with no read behind it");
      return;
    end
    record = host_records.pop_front();
    value = host_expect.pop_front();
    if (data != record.data) fail($sformatf("read of %0h returned other data than its decode", record.addr));
    if (corrected != record.corrected || uncorrectable != record.uncorrectable)
      fail($sformatf("read of %0h flagged %b %b, expected %b %b", record.addr, corrected, uncorrectable,
                     record.corrected, record.uncorrectable));
    if ((record.clean || (!bypass && record.uncorrectable == '0)) && data != value)
      fail($sformatf("read of %0h did not return the data last written", record.addr));
  endfunction

  function automatic void host_request(bit write, int addr, word_t data);
    host_issued.push_back('{write, addr, data});
    if (write) host_value[addr] = data;
    else if (host_value.exists(addr)) host_expect.push_back(host_value[addr]);
    else host_expect.push_back('0);
  endfunction

  // every port, sampled on the rising edge and driven after it
  always @(posedge clk) begin
    cycle++;

    // host requests
    if (host_req_valid && host_req_ready) begin
      host_request(host_req_write, int'(host_req_addr), host_req_data);
      void'(script.pop_front());
      if (first_transfer == 0) first_transfer = cycle;
    end
    if (!host_req_valid || host_req_ready) begin
      if (script.size() != 0 && percent(valid_percent)) begin
        host_req_valid <= 1'b1;
        host_req_write <= script[0].write;
        host_req_addr <= ADDR_WIDTH'(script[0].addr);
        host_req_data <= script[0].data;
      end else begin
        host_req_valid <= 1'b0;
      end
    end

    // memory requests
    if (mem_req_valid && mem_req_ready) begin
      memory_request(mem_req_write, mem_req_scrub, int'(mem_req_addr), mem_req_data, mem_req_check);
      if (!mem_req_write) read_sent.push_back(cycle);
    end
    mem_req_ready <= percent(ready_percent);

    // memory responses, in the order of the reads
    if (mem_rsp_valid && mem_rsp_ready) begin
      int sent;
      sent = read_sent.pop_front();
      returned = responses.pop_front().record;
      outstanding--;
      if (exact_latency != 0) begin
        checks++;
        if (cycle - sent != exact_latency)
          fail($sformatf("read answered %0d cycles after its request, not %0d", cycle - sent, exact_latency));
      end
      expected_corrected += $countones(returned.corrected);
      expected_uncorrectable += $countones(returned.uncorrectable);
      if (!returned.scrub) host_records.push_back(returned);
      else scrub_returned = cycle;
    end
    if (!rst_n) begin
      mem_rsp_valid <= 1'b0;
    end else if (!mem_rsp_valid || mem_rsp_ready) begin
      if (responses.size() != 0 && responses[0].due <= cycle && percent(valid_percent)) begin
        mem_rsp_valid <= 1'b1;
        mem_rsp_data <= responses[0].record.raw;
        mem_rsp_check <= responses[0].record.raw_check;
      end else begin
        mem_rsp_valid <= 1'b0;
      end
    end

    // host responses
    if (host_rsp_valid && host_rsp_ready) host_response(host_rsp_data, host_rsp_corrected, host_rsp_uncorrectable);
    host_rsp_ready <= percent(ready_percent);

    // no transfer while the block is in reset
    if (!rst_n && cycle > 2) begin
      checks++;
      if (host_req_ready || mem_rsp_ready || host_rsp_valid || mem_req_valid)
        fail($sformatf("port active in reset: ready %b %b, valid %b %b", host_req_ready, mem_rsp_ready,
                       host_rsp_valid, mem_req_valid));
    end
  end

  // --------------------------------------------------------------------
  // stimulus

  task automatic push(bit write, int addr, word_t data);
    script.push_back('{write, addr, data});
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Flip one stored bit: positions below LANE_WIDTH are data bits, the
  // rest check bits
  function automatic void inject(int addr, int lane, int position);
    if (!flip_data.exists(addr)) begin
      flip_data[addr] = '0;
      flip_check[addr] = '0;
    end
    if (position < LANE_WIDTH) flip_data[addr][lane*LANE_WIDTH + position] ^= 1'b1;
    else flip_check[addr][lane*CHECK_BITS + position - LANE_WIDTH] ^= 1'b1;
  endfunction

  // Add one flip to a lane that holds fewer than two, at a bit not flipped yet
  function automatic void inject_random(int addr);
    int lane = int'($urandom % LANES);
    int position = int'($urandom % POSITIONS);
    bit flipped;
    if (flips_in_lane(addr, lane) >= 2) return;
    if (flip_data.exists(addr))
      flipped = position < LANE_WIDTH ? flip_data[addr][lane*LANE_WIDTH + position]
                                      : flip_check[addr][lane*CHECK_BITS + position - LANE_WIDTH];
    else flipped = 0;
    if (!flipped) inject(addr, lane, position);
  endfunction

  // Wait until every request is answered and the scrubber has nothing in
  // flight, then for the counters' pipeline
  task automatic settle(int limit = 20000);
    int quiet = 0;
    while (quiet < 8) begin
      @(posedge clk);
      if (script.size() == 0 && !host_req_valid && host_issued.size() == 0 && host_expect.size() == 0
          && responses.size() == 0 && !mem_req_valid && !(scrub_pending && scrub_expect_write)
          && (!scrub_enable || bypass)) quiet++;
      else quiet = 0;
      limit--;
      if (limit == 0) begin
        fail("no quiet port after 20000 cycles");
        finish_run();
      end
    end
  endtask

  task automatic stop_scrub();
    scrub_enable = 1'b0;
    settle();
  endtask

  task automatic check_counters();
    checks++;
    if (corrected_count != 32'(expected_corrected) || uncorrectable_count != 32'(expected_uncorrectable))
      fail($sformatf("lane counters %0d %0d, expected %0d %0d", corrected_count, uncorrectable_count,
                     expected_corrected, expected_uncorrectable));
    if (scrub_write_count != 24'(expected_writes) || scrub_pass_count != 16'(expected_passes))
      fail($sformatf("scrub counters %0d writes %0d passes, expected %0d %0d", scrub_write_count,
                     scrub_pass_count, expected_writes, expected_passes));
    if (scrub_error_valid != expected_error_valid || (expected_error_valid && int'(scrub_error_addr) != expected_error_addr))
      fail($sformatf("scrub error %b %0h, expected %b %0h", scrub_error_valid, scrub_error_addr,
                     expected_error_valid, expected_error_addr));
    $display("ecc_tb: counters %0d corrected, %0d uncorrectable, %0d write-backs, %0d passes",
             corrected_count, uncorrectable_count, scrub_write_count, scrub_pass_count);
  endtask

  // Forget what a reset takes: transfers in flight on both ports and the
  // scrubber's progress. The memory keeps its contents.
  function automatic void forget();
    responses.delete();
    host_records.delete();
    host_issued.delete();
    host_expect.delete();
    host_value = stored_data;
    scrub_pending = 0;
    scrub_next = 0;
    expected_corrected = 0;
    expected_uncorrectable = 0;
    expected_writes = 0;
    expected_passes = 0;
    expected_error_valid = 0;
    last_due = 0;
    outstanding = 0;
    read_sent.delete();
  endfunction

  task automatic release_reset();
    #(period * 0.3);
    rst_n = 1'b1;
    released = cycle;
    first_transfer = 0;
  endtask

  // Reset in mid-cycle, and offer a request across its release that must be
  // taken on the fourth rising edge after it
  task automatic pulse_reset(int length);
    int limit = 40;
    #(period * 0.3);
    rst_n = 1'b0;
    forget();
    if (script.size() == 0) push(0, int'($urandom % 64), '0);
    valid_percent = 100;
    cycles(length);
    release_reset();
    while (first_transfer == 0 && limit > 0) begin
      cycles(1);
      limit--;
    end
    checks++;
    if (first_transfer - released != 4)
      fail($sformatf("first request taken %0d edges after the reset", first_transfer - released));
    else $display("ecc_tb: first request taken on the fourth edge after the reset");
    valid_percent = 80;
  endtask

  task automatic start(bit bypass_setting);
    bypass = bypass_setting;
    scrub_enable = 1'b0;
    scrub_interval = 16'd2;
    scrub_last = ADDR_WIDTH'(63);
    $display("ecc_tb: test %s, seed %0d, bypass %0d, period %.3f ns", test, seed, bypass, period);
    cycles(3);
    release_reset();
    cycles(4);
    checks++;
    if (!host_req_ready || !mem_rsp_ready) fail("ports not ready after the reset");
  endtask

  task automatic random_traffic(int count, int pool, int write_percent = 50);
    for (int i = 0; i < count; i++) push(percent(write_percent), int'($urandom % pool), random_word());
  endtask

  // --------------------------------------------------------------------
  // tests

  task automatic test_single();
    int addr = 100;
    start(0);
    $display("ecc_tb: one flipped bit in every data and check position of every lane");
    for (int position = 0; position < POSITIONS; position++) begin
      push(1, addr, random_word());
      settle();
      for (int lane = 0; lane < LANES; lane++) inject(addr, lane, (position + 9 * lane) % POSITIONS);
      push(0, addr, '0);
      push(0, addr, '0);
      settle();
    end
    check_counters();
  endtask

  task automatic test_double();
    int addr = 200;
    start(0);
    $display("ecc_tb: two flipped bits in every lane");
    for (int position = 0; position < POSITIONS; position++) begin
      push(1, addr, random_word());
      settle();
      for (int lane = 0; lane < LANES; lane++) begin
        inject(addr, lane, position);
        inject(addr, lane, (position + 1 + 7 * lane) % POSITIONS);
      end
      push(0, addr, '0);
      settle();
    end
    $display("ecc_tb: three flipped bits whose syndrome names no position");
    for (int round = 0; round < 16; round++) begin
      push(1, addr, random_word());
      settle();
      for (int lane = 0; lane < LANES; lane++) begin
        int first, second, third;
        do begin
          first = int'($urandom % POSITIONS);
          second = int'($urandom % POSITIONS);
          third = int'($urandom % POSITIONS);
        end while (first == second || first == third || second == third
                   || (code_position(first) ^ code_position(second) ^ code_position(third)) <= POSITIONS - 1);
        inject(addr, lane, first);
        inject(addr, lane, second);
        inject(addr, lane, third);
      end
      push(0, addr, '0);
      settle();
    end
    $display("ecc_tb: none, one or two flipped bits in each lane");
    for (int round = 0; round < 40; round++) begin
      push(1, addr + round, random_word());
      settle();
      for (int lane = 0; lane < LANES; lane++)
        repeat ($urandom % 3) inject_random(addr + round);
      push(0, addr + round, '0);
      settle();
    end
    check_counters();
  endtask

  task automatic test_bypass();
    start(1);
    $display("ecc_tb: bypass with the scrubber enabled");
    scrub_enable = 1'b1;
    scrub_interval = '0;
    for (int round = 0; round < 8; round++) begin
      random_traffic(100, 64);
      cycles(150);
      repeat (6) inject_random(int'($urandom % 64));
    end
    settle();
    checks++;
    if (scrub_reads != 0) fail($sformatf("%0d scrub reads in bypass", scrub_reads));
    check_counters();
  endtask

  task automatic test_scrub();
    int repairs = 0;
    int intervals [3] = '{21, 300, 4660};
    start(0);
    $display("ecc_tb: scrub passes over 64 words with errors");
    for (int addr = 0; addr < 64; addr++) push(1, addr, random_word());
    settle();
    for (int addr = 0; addr < 64; addr += 3) inject(addr, addr % LANES, addr % POSITIONS);
    for (int addr = 1; addr < 64; addr += 16) begin
      inject(addr, 5, 10);
      inject(addr, 5, 70);
    end
    for (int addr = 0; addr < 64; addr++) repairs += repairable(addr);
    scrub_enable = 1'b1;
    while (scrub_reads < 128) cycles(1);
    stop_scrub();
    check_counters();
    checks++;
    if (expected_writes != repairs || expected_passes != 2)
      fail($sformatf("%0d write-backs in %0d passes, expected %0d in 2", expected_writes, expected_passes, repairs));
    $display("ecc_tb: host reads after the scrub");
    for (int addr = 0; addr < 64; addr++) push(0, addr, '0);
    settle();

    $display("ecc_tb: host write while a scrub read is in flight");
    scrub_last = '0;
    latency_min = 30;
    latency_max = 40;
    for (int round = 0; round < 4; round++) begin
      int reads = scrub_reads, stale = stale_scrubs;
      inject(0, round, 3 + round);
      scrub_enable = 1'b1;
      while (!(scrub_reads > reads && scrub_addr == 0)) cycles(1);
      scrub_enable = 1'b0;
      push(1, 0, random_word());
      settle();
      checks++;
      if (stale_scrubs != stale + 1) fail("the host write did not meet the scrub read in flight");
      push(0, 0, '0);
      settle();
    end
    latency_min = 2;
    latency_max = 8;

    $display("ecc_tb: scrub interval");
    ready_percent = 100;
    valid_percent = 100;
    latency_max = latency_min;
    foreach (intervals[i]) begin
      int reads = scrub_reads;
      scrub_interval = 16'(intervals[i]);
      scrub_enable = 1'b1;
      while (scrub_reads < reads + 3) cycles(1);
      stop_scrub();
      checks++;
      if (scrub_spacing != intervals[i] + 5)
        fail($sformatf("scrub read %0d cycles after the last response at interval %0d", scrub_spacing, intervals[i]));
    end
    ready_percent = 80;
    valid_percent = 80;
    latency_max = 8;

    $display("ecc_tb: range cut below the scrub address");
    scrub_last = ADDR_WIDTH'(63);
    scrub_interval = '0;
    scrub_enable = 1'b1;
    while (scrub_next < 40) cycles(1);
    stop_scrub();
    scrub_last = ADDR_WIDTH'(15);
    scrub_enable = 1'b1;
    while (scrub_next != 3) cycles(1);
    stop_scrub();
    check_counters();

    $display("ecc_tb: host traffic beside the scrubber");
    scrub_last = ADDR_WIDTH'(31);
    scrub_interval = '0;
    scrub_enable = 1'b1;
    for (int round = 0; round < 10; round++) begin
      random_traffic(60, 32, 30);
      repeat (8) inject_random(int'($urandom % 32));
      cycles(100);
    end
    stop_scrub();
    check_counters();
  endtask

  task automatic test_traffic(int stall);
    start(0);
    ready_percent = 100 - stall;
    valid_percent = 100 - stall;
    latency_max = 8 + stall / 2;
    $display("ecc_tb: random traffic, %0d%% stalls, scrubber on", stall);
    scrub_interval = 16'd4;
    scrub_last = ADDR_WIDTH'(63);
    scrub_enable = 1'b1;
    for (int round = 0; round < 12; round++) begin
      random_traffic(150, 128);
      repeat (10) inject_random(int'($urandom % 128));
      while (script.size() > 20) cycles(1);
      if (round % 4 == 3) begin
        stop_scrub();
        check_counters();
        scrub_enable = 1'b1;
      end
    end
    stop_scrub();
    if (stall > 50) begin
      $display("ecc_tb: slow memory, so that the read credits run out");
      latency_min = 80;
      latency_max = 90;
      ready_percent = 100;
      valid_percent = 100;
      random_traffic(200, 128, 0);
      settle();
      checks++;
      if (most_outstanding != READ_CREDITS)
        fail($sformatf("at most %0d reads outstanding, expected %0d", most_outstanding, READ_CREDITS));
    end
    $display("FIGURE cycles %0d", cycle);
    $display("ecc_tb: %0d host reads, %0d host writes, %0d scrub reads, %0d responses",
             host_reads, host_writes, scrub_reads, responses_seen);
    check_counters();
  endtask

  task automatic test_reset();
    start(0);
    scrub_interval = 16'd1;
    scrub_last = ADDR_WIDTH'(31);
    for (int round = 0; round < 6; round++) begin
      if (round % 2) $display("ecc_tb: reset %0d in mid-traffic, memory stalled", round);
      else $display("ecc_tb: reset %0d in mid-traffic", round);
      scrub_enable = 1'b1;
      random_traffic(80, 64);
      repeat (6) inject_random(int'($urandom % 64));
      cycles(20 + int'($urandom % 150));
      // Stall the memory before every second reset, so that both request
      // stages hold a word in their skid registers when it comes.
      if (round % 2) begin
        ready_percent = 0;
        cycles(10);
      end
      pulse_reset(1 + round);
      ready_percent = 80;
      random_traffic(40, 64);
      stop_scrub();
      check_counters();
    end
  endtask

  // Reads in every cycle from a memory whose responses transfer exactly the
  // given latency after their requests, which must keep the port as busy as
  // the read credits allow.
  task automatic test_credits();
    int latency, window, mark, reads;
    if (!$value$plusargs("latency=%d", latency)) latency = 30;
    start(0);
    $display("ecc_tb: reads in every cycle at a memory latency of %0d cycles", latency);
    for (int addr = 0; addr < 64; addr++) push(1, addr, random_word());
    settle();

    ready_percent = 100;
    valid_percent = 100;
    latency_min = latency - 1;
    latency_max = latency - 1;
    exact_latency = latency;
    most_outstanding = 0;
    random_traffic(1200, 64, 0);
    while (host_reads == 0) cycles(1);
    cycles(4 * (latency + 2));

    // A credit is held for a cycle in each memory stage and the latency.
    // Over eight such turns each credit carries eight reads, which is one
    // read a cycle while a turn lasts no more cycles than there are credits.
    window = 8 * (latency + 2 > READ_CREDITS ? latency + 2 : READ_CREDITS);
    mark = host_reads;
    cycles(window);
    reads = host_reads - mark;
    checks++;
    if (reads != 8 * READ_CREDITS)
      fail($sformatf("%0d reads in %0d cycles at latency %0d, expected %0d", reads, window, latency, 8 * READ_CREDITS));
    $display("ecc_tb: %0d reads in %0d cycles, at most %0d outstanding", reads, window, most_outstanding);
    settle();
    exact_latency = 0;
    check_counters();
  endtask

  initial begin
    #0.5;
    case (test)
      "single":  test_single();
      "double":  test_double();
      "bypass":  test_bypass();
      "scrub":   test_scrub();
      "traffic": test_traffic(20);
      "stalls":  test_traffic(70);
      "reset":   test_reset();
      "credits": test_credits();
      default:   fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
