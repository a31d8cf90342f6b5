// SECDED encode and decode

// Extended Hamming code over one lane. Check bit i covers the data bits whose
// code position has bit i set, and the top check bit is the overall parity.
module memctl_ecc_lane #(
  parameter int DATA_BITS  = 64,
  parameter int CHECK_BITS = memctl_pkg::check_bits(DATA_BITS)
) (
  input  logic [DATA_BITS-1:0]  encode_data,
  output logic [CHECK_BITS-1:0] encode_check,

  input  logic                  correct_enable,
  input  logic [DATA_BITS-1:0]  decode_data,
  input  logic [CHECK_BITS-1:0] decode_check,
  output logic [DATA_BITS-1:0]  corrected_data,
  output logic                  corrected,
  output logic                  uncorrectable
);

  localparam int HAMMING = CHECK_BITS - 1;

  // code position of a data bit: the positions that are not powers of two
  function automatic int position(int index);
    int found = 0;
    for (int candidate = 3; candidate < 2 * (DATA_BITS + HAMMING) + 2; candidate++)
      if ((candidate & (candidate - 1)) != 0) begin
        if (found == index) return candidate;
        found++;
      end
    return 0;
  endfunction

  // data bits that a check bit covers
  function automatic logic [DATA_BITS-1:0] coverage(int check);
    logic [DATA_BITS-1:0] mask;
    for (int j = 0; j < DATA_BITS; j++) mask[j] = ((position(j) >> check) & 1) != 0;
    return mask;
  endfunction

  // encode and compute the syndrome
  logic [HAMMING-1:0] encode_hamming, syndrome;

  for (genvar i = 0; i < HAMMING; i++) begin : g_check
    localparam logic [DATA_BITS-1:0] MASK = coverage(i);
    assign encode_hamming[i] = ^(encode_data & MASK);
    assign syndrome[i] = ^(decode_data & MASK) ^ decode_check[i];
  end

  assign encode_check = {^{encode_data, encode_hamming}, encode_hamming};

  // A syndrome that names no position of the code is a multiple error.
  logic parity_error, in_range, single, double;

  assign parity_error = ^{decode_data, decode_check};
  assign in_range = int'(syndrome) <= DATA_BITS + HAMMING;
  assign single = parity_error && in_range;
  assign double = (!parity_error && syndrome != '0) || (parity_error && !in_range);

  // correct
  for (genvar j = 0; j < DATA_BITS; j++) begin : g_correct
    localparam logic [HAMMING-1:0] POSITION = HAMMING'(position(j));
    assign corrected_data[j] = decode_data[j] ^ (correct_enable && single && syndrome == POSITION);
  end

  assign corrected = correct_enable && single;
  assign uncorrectable = correct_enable && double;

endmodule

// One SECDED code for each lane of a word
module memctl_ecc #(
  parameter int DATA_WIDTH = 128,
  parameter int LANE_WIDTH = 64,
  parameter int LANES      = DATA_WIDTH / LANE_WIDTH,
  parameter int CHECK_BITS = memctl_pkg::check_bits(LANE_WIDTH)
) (
  input  logic [DATA_WIDTH-1:0]       encode_data,
  output logic [LANES*CHECK_BITS-1:0] encode_check,

  input  logic                        correct_enable,
  input  logic [DATA_WIDTH-1:0]       decode_data,
  input  logic [LANES*CHECK_BITS-1:0] decode_check,
  output logic [DATA_WIDTH-1:0]       corrected_data,
  output logic [LANES-1:0]            corrected,
  output logic [LANES-1:0]            uncorrectable
);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    memctl_ecc_lane #(.DATA_BITS(LANE_WIDTH), .CHECK_BITS(CHECK_BITS)) u_lane (
      .encode_data   (encode_data[lane*LANE_WIDTH +: LANE_WIDTH]),
      .encode_check  (encode_check[lane*CHECK_BITS +: CHECK_BITS]),
      .correct_enable(correct_enable),
      .decode_data   (decode_data[lane*LANE_WIDTH +: LANE_WIDTH]),
      .decode_check  (decode_check[lane*CHECK_BITS +: CHECK_BITS]),
      .corrected_data(corrected_data[lane*LANE_WIDTH +: LANE_WIDTH]),
      .corrected     (corrected[lane]),
      .uncorrectable (uncorrectable[lane]));
  end

endmodule
