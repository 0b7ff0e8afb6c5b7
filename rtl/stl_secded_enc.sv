// SEC-DED check bits of one 256-bit half line.
module stl_secded_enc (
  input  logic [255:0] data,
  output logic [9:0]   check    // [8:0] Hamming, [9] overall parity
);

  localparam int DATA_BITS    = 256;
  localparam int HAMMING_BITS = 9;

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

  // The overall parity covers the data and the Hamming bits. A data bit enters it once directly and
  // once per Hamming bit that covers it, so only bits with an even number of set position bits remain.
  function automatic logic [DATA_BITS-1:0] parity_mask();
    logic [DATA_BITS-1:0] mask;
    for (int index = 0; index < DATA_BITS; index++) begin
      mask[index] = ~(^POSITION[index]);
    end
    return mask;
  endfunction

  localparam logic [HAMMING_BITS-1:0][DATA_BITS-1:0] HAMMING_MASK = hamming_masks();
  localparam logic [DATA_BITS-1:0]                    PARITY_MASK  = parity_mask();

  // CHECK BITS
  for (genvar k = 0; k < HAMMING_BITS; k++) begin : g_hamming
    assign check[k] = ^(data & HAMMING_MASK[k]);
  end

  assign check[HAMMING_BITS] = ^(data & PARITY_MASK);

endmodule
