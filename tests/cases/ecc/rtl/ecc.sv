// ECC datapath top

module ecc #(
  parameter int DATA_WIDTH   = 512,
  parameter int LANE_WIDTH   = 64,
  parameter int ADDR_WIDTH   = 20,
  parameter int READ_CREDITS = 32,

  localparam int LANES       = DATA_WIDTH / LANE_WIDTH,
  localparam int CHECK_BITS  = memctl_pkg::check_bits(LANE_WIDTH),
  localparam int CHECK_WIDTH = LANES * CHECK_BITS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   bypass,

  // scrubber settings
  input  logic                   scrub_enable,
  input  logic [15:0]            scrub_interval,
  input  logic [ADDR_WIDTH-1:0]  scrub_last,

  // host requests
  input  logic                   host_req_valid,
  output logic                   host_req_ready,
  input  logic                   host_req_write,
  input  logic [ADDR_WIDTH-1:0]  host_req_addr,
  input  logic [DATA_WIDTH-1:0]  host_req_data,

  // host read responses
  output logic                   host_rsp_valid,
  input  logic                   host_rsp_ready,
  output logic [DATA_WIDTH-1:0]  host_rsp_data,
  output logic [LANES-1:0]       host_rsp_corrected,
  output logic [LANES-1:0]       host_rsp_uncorrectable,

  // memory requests
  output logic                   mem_req_valid,
  input  logic                   mem_req_ready,
  output logic                   mem_req_write,
  output logic                   mem_req_scrub,
  output logic [ADDR_WIDTH-1:0]  mem_req_addr,
  output logic [DATA_WIDTH-1:0]  mem_req_data,
  output logic [CHECK_WIDTH-1:0] mem_req_check,

  // memory read responses
  input  logic                   mem_rsp_valid,
  output logic                   mem_rsp_ready,
  input  logic [DATA_WIDTH-1:0]  mem_rsp_data,
  input  logic [CHECK_WIDTH-1:0] mem_rsp_check,

  // error counters and scrub status
  output logic [31:0]            corrected_count,
  output logic [31:0]            uncorrectable_count,
  output logic [23:0]            scrub_write_count,
  output logic [15:0]            scrub_pass_count,
  output logic                   scrub_error_valid,
  output logic [ADDR_WIDTH-1:0]  scrub_error_addr
);

  localparam int READ_BITS = $clog2(READ_CREDITS + 1);

  // reset release
  logic reset_n;

  ecc_reset_sync u_reset_sync (.clk, .rst_n, .rst_n_out(reset_n));

  // host request stage
  logic host_valid, host_ready, host_write;
  logic [ADDR_WIDTH-1:0] host_addr;
  logic [DATA_WIDTH-1:0] host_data;

  ecc_skid #(.WIDTH(1 + ADDR_WIDTH + DATA_WIDTH)) u_host_request (
    .clk, .rst_n(reset_n),
    .in_valid(host_req_valid), .in_ready(host_req_ready),
    .in_data({host_req_write, host_req_addr, host_req_data}),
    .out_valid(host_valid), .out_ready(host_ready), .out_data({host_write, host_addr, host_data}));

  // encode the host's write data
  logic [CHECK_WIDTH-1:0] write_check;

  memctl_ecc #(.DATA_WIDTH(DATA_WIDTH), .LANE_WIDTH(LANE_WIDTH)) u_write_code (
    .encode_data(host_data), .encode_check(write_check),
    .correct_enable(1'b0), .decode_data('0), .decode_check('0),
    .corrected_data(), .corrected(), .uncorrectable());

  // pick the next memory request, the scrubber first
  // The data select comes straight from a register, after both encoders,
  // because its fanout in front of an encoder lengthened the write path.
  logic scrub_request, scrub_write, scrub_grant, credit_free;
  logic [ADDR_WIDTH-1:0] scrub_addr;
  logic [DATA_WIDTH-1:0] scrub_data;
  logic [CHECK_WIDTH-1:0] scrub_check;
  logic issue_valid, issue_ready, issue_write;
  logic [ADDR_WIDTH-1:0] issue_addr;
  logic [DATA_WIDTH-1:0] issue_data;
  logic [CHECK_WIDTH-1:0] issue_check;

  assign issue_valid = scrub_request ? scrub_write || credit_free : host_valid && (host_write || credit_free);
  assign issue_write = scrub_request ? scrub_write : host_write;
  assign issue_addr = scrub_request ? scrub_addr : host_addr;
  assign issue_data = scrub_write ? scrub_data : host_data;
  assign issue_check = scrub_write ? scrub_check : bypass ? '0 : write_check;
  assign host_ready = issue_ready && !scrub_request && (host_write || credit_free);
  assign scrub_grant = issue_valid && issue_ready && scrub_request;

  // memory request stage
  ecc_skid #(.WIDTH(2 + ADDR_WIDTH + DATA_WIDTH + CHECK_WIDTH)) u_memory_request (
    .clk, .rst_n(reset_n),
    .in_valid(issue_valid), .in_ready(issue_ready),
    .in_data({issue_write, scrub_request, issue_addr, issue_data, issue_check}),
    .out_valid(mem_req_valid), .out_ready(mem_req_ready),
    .out_data({mem_req_write, mem_req_scrub, mem_req_addr, mem_req_data, mem_req_check}));

  // count reads in flight
  logic read_valid, read_ready, read_issued, read_returned;
  logic [READ_BITS-1:0] reads_out, reads_next;

  assign read_issued = issue_valid && issue_ready && !issue_write;
  assign read_returned = read_valid && read_ready;
  assign reads_next = reads_out + READ_BITS'(read_issued) - READ_BITS'(read_returned);

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) reads_out <= '0;
    else reads_out <= reads_next;

  // A credit freed by a response is used by an issue in the same cycle
  assign credit_free = reads_out != READ_BITS'(READ_CREDITS) || read_returned;

  // memory response stage
  logic [DATA_WIDTH-1:0] read_data, read_corrected;
  logic [CHECK_WIDTH-1:0] read_check;
  logic [LANES-1:0] read_lane_corrected, read_lane_uncorrectable;

  ecc_skid #(.WIDTH(DATA_WIDTH + CHECK_WIDTH)) u_memory_response (
    .clk, .rst_n(reset_n),
    .in_valid(mem_rsp_valid), .in_ready(mem_rsp_ready), .in_data({mem_rsp_data, mem_rsp_check}),
    .out_valid(read_valid), .out_ready(read_ready), .out_data({read_data, read_check}));

  // check and correct the read data, and encode the scrubber's corrected word
  logic [CHECK_WIDTH-1:0] scrub_data_check;

  memctl_ecc #(.DATA_WIDTH(DATA_WIDTH), .LANE_WIDTH(LANE_WIDTH)) u_read_code (
    .encode_data(scrub_data), .encode_check(scrub_data_check),
    .correct_enable(!bypass), .decode_data(read_data), .decode_check(read_check),
    .corrected_data(read_corrected), .corrected(read_lane_corrected),
    .uncorrectable(read_lane_uncorrectable));

  // send the response to the scrubber or the host
  logic scrub_response, reply_ready;

  assign read_ready = scrub_response || reply_ready;

  ecc_skid #(.WIDTH(DATA_WIDTH + 2 * LANES)) u_host_response (
    .clk, .rst_n(reset_n),
    .in_valid(read_valid && !scrub_response), .in_ready(reply_ready),
    .in_data({read_corrected, read_lane_corrected, read_lane_uncorrectable}),
    .out_valid(host_rsp_valid), .out_ready(host_rsp_ready),
    .out_data({host_rsp_data, host_rsp_corrected, host_rsp_uncorrectable}));

  // scrubbing engine
  ecc_scrub #(.DATA_WIDTH(DATA_WIDTH), .CHECK_WIDTH(CHECK_WIDTH), .LANES(LANES), .ADDR_WIDTH(ADDR_WIDTH),
              .READ_BITS(READ_BITS)) u_scrub (
    .clk, .rst_n(reset_n),
    .enable(scrub_enable && !bypass), .interval(scrub_interval), .last(scrub_last),
    .request(scrub_request), .request_write(scrub_write), .addr(scrub_addr), .data(scrub_data),
    .check(scrub_check), .data_check(scrub_data_check), .grant(scrub_grant),
    .host_write(host_ready && host_valid && host_write), .host_write_addr(host_addr),
    .reads_out, .read_returned, .own_response(scrub_response),
    .read_data(read_corrected), .read_corrected(read_lane_corrected),
    .read_uncorrectable(read_lane_uncorrectable),
    .write_count(scrub_write_count), .pass_count(scrub_pass_count),
    .error_valid(scrub_error_valid), .error_addr(scrub_error_addr));

  // error counters
  logic [LANES-1:0] counted_corrected, counted_uncorrectable;

  function automatic logic [3:0] ones(logic [LANES-1:0] lanes);
    logic [3:0] total = '0;
    for (int lane = 0; lane < LANES; lane++) total += 4'(lanes[lane]);
    return total;
  endfunction

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      counted_corrected <= '0;
      counted_uncorrectable <= '0;
    end else begin
      counted_corrected <= read_returned ? read_lane_corrected : '0;
      counted_uncorrectable <= read_returned ? read_lane_uncorrectable : '0;
    end

  ecc_counter #(.WIDTH(32), .STEP_WIDTH(4)) u_corrected_count (
    .clk, .rst_n(reset_n), .step(ones(counted_corrected)), .count(corrected_count));

  ecc_counter #(.WIDTH(32), .STEP_WIDTH(4)) u_uncorrectable_count (
    .clk, .rst_n(reset_n), .step(ones(counted_uncorrectable)), .count(uncorrectable_count));

endmodule
