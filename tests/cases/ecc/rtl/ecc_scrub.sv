// Scrubbing engine

module ecc_scrub #(
  parameter int DATA_WIDTH  = 512,
  parameter int CHECK_WIDTH = 64,
  parameter int LANES       = 8,
  parameter int ADDR_WIDTH  = 20,
  parameter int READ_BITS   = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   enable,
  input  logic [15:0]            interval,
  input  logic [ADDR_WIDTH-1:0]  last,

  // memory requests
  output logic                   request,
  output logic                   request_write,
  output logic [ADDR_WIDTH-1:0]  addr,
  output logic [DATA_WIDTH-1:0]  data,
  output logic [CHECK_WIDTH-1:0] check,
  input  logic [CHECK_WIDTH-1:0] data_check,
  input  logic                   grant,
  input  logic                   host_write,
  input  logic [ADDR_WIDTH-1:0]  host_write_addr,

  // read responses
  input  logic [READ_BITS-1:0]   reads_out,
  input  logic                   read_returned,
  output logic                   own_response,
  input  logic [DATA_WIDTH-1:0]  read_data,
  input  logic [LANES-1:0]       read_corrected,
  input  logic [LANES-1:0]       read_uncorrectable,

  // status
  output logic [23:0]            write_count,
  output logic [15:0]            pass_count,
  output logic                   error_valid,
  output logic [ADDR_WIDTH-1:0]  error_addr
);

  typedef enum logic [2:0] {WAIT, READ, RESPONSE, DECIDE, WRITE} state_t;

  state_t state;
  logic [15:0] countdown;
  logic [READ_BITS-1:0] ahead;
  logic [ADDR_WIDTH-1:0] next_addr;
  logic found_corrected, found_uncorrectable, stale, overwritten, repair, done, wrap;

  assign request = state == READ || state == WRITE;
  assign request_write = state == WRITE;
  assign own_response = state == RESPONSE && ahead == '0;

  // A host write to this address after the scrub read makes the
  // corrected word stale, so it is never written back.
  assign overwritten = host_write && host_write_addr == addr;
  assign repair = found_corrected && !found_uncorrectable && !stale && !overwritten;
  assign done = (state == DECIDE && !repair) || (state == WRITE && grant);

  // step through read, response, decision and write-back
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= WAIT;
      countdown <= '0;
      ahead <= '0;
      stale <= 1'b0;
    end else begin
      case (state)
        WAIT:
          if (countdown != '0) countdown <= countdown - 1'b1;
          else if (enable) state <= READ;
        READ:
          if (grant) begin
            state <= RESPONSE;
            ahead <= reads_out - READ_BITS'(read_returned);
            stale <= 1'b0;
          end
        RESPONSE: begin
          if (read_returned && ahead != '0) ahead <= ahead - 1'b1;
          if (overwritten) stale <= 1'b1;
          if (own_response && read_returned) state <= DECIDE;
        end
        DECIDE:
          if (repair) state <= WRITE;
        default: ;
      endcase
      if (done) begin
        state <= WAIT;
        countdown <= interval;
      end
    end

  // hold the corrected word and its new check bits
  // The check bits follow the word a cycle later, in time for a write-back,
  // since the word changes only when a response is taken.
  always_ff @(posedge clk) begin
    if (own_response && read_returned) begin
      data <= read_data;
      found_corrected <= |read_corrected;
      found_uncorrectable <= |read_uncorrectable;
    end
    check <= data_check;
  end

  // Work out the next address ahead of time, since the address changes
  // only when a scrub ends.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      addr <= '0;
      next_addr <= '0;
      wrap <= 1'b0;
    end else begin
      next_addr <= addr + 1'b1;
      wrap <= addr >= last;
      if (done) addr <= wrap ? '0 : next_addr;
    end

  // note the last uncorrectable word
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_addr <= '0;
    end else if (state == DECIDE && found_uncorrectable) begin
      error_valid <= 1'b1;
      error_addr <= addr;
    end

  // count write-backs and passes
  ecc_counter #(.WIDTH(24), .STEP_WIDTH(1)) u_write_count (
    .clk, .rst_n, .step(state == WRITE && grant), .count(write_count));

  ecc_counter #(.WIDTH(16), .STEP_WIDTH(1)) u_pass_count (
    .clk, .rst_n, .step(done && wrap), .count(pass_count));

endmodule
