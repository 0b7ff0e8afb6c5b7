// SEC-DED check and correction of one 256-bit half line.
module stl_secded_dec (
  input  logic [255:0] data_in,
  input  logic [9:0]   check_in,    // [8:0] Hamming, [9] overall parity
  output logic [255:0] data_out,
  output logic         corrected,
  output logic         uncorrectable
);

  localparam int DATA_BITS     = 256;
  localparam int HAMMING_BITS  = 9;
  localparam int LAST_POSITION = 265;

  // CODEWORD POSITIONS
  // Data bits take the positions 1 to 265 that are not powers of two, in order.
  function automatic logic [DATA_BITS-1:0][HAMMING_BITS-1:0] data_positions();
    logic [DATA_BITS-1:0][HAMMING_BITS-1:0] positions;
    int index;
    positions = '0;
    index = 0;
    for (int position = 1; position < 2 ** HAMMING_BITS; position++) begin
      if ((position & (position - 1)) != 0 && index < DATA_BITS) begin
        positions[index] = HAMMING_BITS'(position);
        index++;
      end
    end
    return positions;
  endfunction

  localparam logic [DATA_BITS-1:0][HAMMING_BITS-1:0] POSITION = data_positions();

  function automatic logic [HAMMING_BITS-1:0][DATA_BITS-1:0] hamming_masks();
    logic [HAMMING_BITS-1:0][DATA_BITS-1:0] masks;
    for (int bit_index = 0; bit_index < HAMMING_BITS; bit_index++) begin
      for (int index = 0; index < DATA_BITS; index++) begin
        masks[bit_index][index] = POSITION[index][bit_index];
      end
    end
    return masks;
  endfunction

  localparam logic [HAMMING_BITS-1:0][DATA_BITS-1:0] HAMMING_MASK = hamming_masks();

  // SYNDROME AND PARITY
  logic [HAMMING_BITS-1:0] syndrome;
  logic                    parity_error;

  for (genvar k = 0; k < HAMMING_BITS; k++) begin : g_syndrome
    assign syndrome[k] = check_in[k] ^ (^(data_in & HAMMING_MASK[k]));
  end

  assign parity_error = ^{check_in, data_in};

  // CORRECTION
  // The syndrome is decoded in three groups of three bits, so each data bit needs one AND3 and an XOR.
  logic [7:0] group_low;
  logic [7:0] group_mid;
  logic [7:0] group_high;
  logic [DATA_BITS-1:0] flip;

  assign group_low  = 8'd1 << syndrome[2:0];
  assign group_mid  = 8'd1 << syndrome[5:3];
  assign group_high = 8'd1 << syndrome[8:6];

  for (genvar i = 0; i < DATA_BITS; i++) begin : g_flip
    assign flip[i] = group_low[POSITION[i][2:0]] & group_mid[POSITION[i][5:3]] & group_high[POSITION[i][8:6]];
  end

  assign data_out = data_in ^ flip;

  // FLAGS
  // A parity error with a syndrome past the last position cannot be a single error.
  logic syndrome_set;
  logic syndrome_beyond;

  assign syndrome_set    = |syndrome;
  assign syndrome_beyond = syndrome > HAMMING_BITS'(LAST_POSITION);
  assign corrected       = parity_error & ~syndrome_beyond;
  assign uncorrectable   = syndrome_set & (~parity_error | syndrome_beyond);

endmodule
