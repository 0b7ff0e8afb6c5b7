// Transmit line store of a bank: SEC-DED, staging, corrected read-out and beat scatter.
module stl_bank_tx
  import stl_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_mode,

  // CONFIGURATION
  input  logic [1:0]                                link,
  input  logic [1:0]                                width,
  input  logic                                      port,
  input  logic                                      enable,
  input  logic [1:0]                                inject,

  // WRITE COMMANDS OF BOTH FABRIC PORTS
  input  logic [LINE_BITS-1:0]                      wr0_data,
  input  logic                                      wr0_en,
  input  logic [ROW_BITS-1:0]                       wr0_addr,
  input  logic                                      wr0_poison,
  input  logic [LINE_BITS-1:0]                      wr1_data,
  input  logic                                      wr1_en,
  input  logic [ROW_BITS-1:0]                       wr1_addr,
  input  logic                                      wr1_poison,

  // READ COMMAND AND BEATS
  input  logic                                      rd_en,
  input  logic [ROW_BITS-1:0]                       rd_addr,
  input  logic [1:0]                                rd_beats,
  output logic [NUM_SEGMENTS-1:0][SEGMENT_BITS-1:0] rd_data,
  output logic                                      rd_poison,
  output logic                                      err_corr,
  output logic                                      err_uncorr
);

  localparam int HALF_BITS  = LINE_BITS / 2;
  localparam int CHECK_BITS = 10;
  localparam int WORD_BITS  = LINE_BITS + 2 * CHECK_BITS + 1;
  localparam int POISON_BIT = WORD_BITS - 1;

  // WRITE INPUT REGISTER
  logic                 line_taken;
  logic                 new_q;
  logic [ROW_BITS-1:0]  new_addr_q;
  logic                 new_poison_q;
  logic [LINE_BITS-1:0] new_data_q;
  logic                 input_clk;

  assign line_taken = enable & (port ? wr1_en : wr0_en);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_q <= 1'b0;
    end else begin
      new_q <= line_taken;
    end
  end

  always_ff @(posedge clk) begin
    new_addr_q   <= port ? wr1_addr : wr0_addr;
    new_poison_q <= port ? wr1_poison : wr0_poison;
  end

  stl_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (line_taken),
    .test_enable (scan_mode),
    .clk_gated   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    new_data_q <= port ? wr1_data : wr0_data;
  end

  // ENCODE AND INJECT
  logic [CHECK_BITS-1:0] check_low;
  logic [CHECK_BITS-1:0] check_high;
  logic [LINE_BITS-1:0]  new_line;
  logic [WORD_BITS-1:0]  new_word;

  stl_secded_enc u_encode_low (
    .data  (new_data_q[HALF_BITS-1:0]),
    .check (check_low)
  );

  stl_secded_enc u_encode_high (
    .data  (new_data_q[LINE_BITS-1:HALF_BITS]),
    .check (check_high)
  );

  // Errors are injected after encoding, so the stored check bits belong to the true data.
  always_comb begin
    new_line = new_data_q;
    case (inject)
      INJECT_SINGLE: begin
        new_line[0]         = ~new_data_q[0];
        new_line[HALF_BITS] = ~new_data_q[HALF_BITS];
      end
      INJECT_DOUBLE: begin
        new_line[0] = ~new_data_q[0];
        new_line[1] = ~new_data_q[1];
      end
      default: ;
    endcase
  end

  assign new_word = {new_poison_q, check_high, check_low, new_line};

  // READ INPUT REGISTER
  logic                read_q;
  logic [ROW_BITS-1:0] read_addr_q;
  logic [1:0]          read_beats_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= rd_en & enable;
    end
  end

  always_ff @(posedge clk) begin
    read_addr_q  <= rd_addr;
    read_beats_q <= rd_beats;
  end

  // SRAM PORT
  // A read wins the port, a staged write goes ahead of a new one.
  logic                 staged_q;
  logic [ROW_BITS-1:0]  staged_addr_q;
  logic [WORD_BITS-1:0] staged_word_q;
  logic                 sram_write;
  logic [ROW_BITS-1:0]  sram_addr;
  logic [WORD_BITS-1:0] sram_word;
  logic [WORD_BITS-1:0] read_word;

  assign sram_write = ~read_q & (staged_q | new_q);
  assign sram_addr  = read_q ? read_addr_q : (staged_q ? staged_addr_q : new_addr_q);
  assign sram_word  = staged_q ? staged_word_q : new_word;

  stl_sram_64x256 u_sram_low (
    .clk        (clk),
    .read       (read_q),
    .write      (sram_write),
    .address    (sram_addr),
    .write_data (sram_word[HALF_BITS-1:0]),
    .read_data  (read_word[HALF_BITS-1:0])
  );

  stl_sram_64x256 u_sram_high (
    .clk        (clk),
    .read       (read_q),
    .write      (sram_write),
    .address    (sram_addr),
    .write_data (sram_word[LINE_BITS-1:HALF_BITS]),
    .read_data  (read_word[LINE_BITS-1:HALF_BITS])
  );

  stl_sram_64x21 u_sram_check (
    .clk        (clk),
    .read       (read_q),
    .write      (sram_write),
    .address    (sram_addr),
    .write_data (sram_word[WORD_BITS-1:LINE_BITS]),
    .read_data  (read_word[WORD_BITS-1:LINE_BITS])
  );

  // STAGING REGISTER
  logic stage_load;
  logic stage_clk;

  assign stage_load = new_q & (read_q | staged_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_q <= 1'b0;
    end else begin
      staged_q <= (read_q & (staged_q | new_q)) | (~read_q & staged_q & new_q);
    end
  end

  stl_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_mode),
    .clk_gated   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    staged_addr_q <= new_addr_q;
    staged_word_q <= new_word;
  end

  // READ STAGE
  // A read keeps the staged line in place, so the bypass takes it from the staging register one cycle later.
  logic       read_s1_q;
  logic       bypass_s1_q;
  logic [1:0] beats_s1_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_s1_q <= 1'b0;
    end else begin
      read_s1_q <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    bypass_s1_q <= read_q & staged_q & (staged_addr_q == read_addr_q);
    beats_s1_q  <= read_beats_q;
  end

  // DECODE
  logic [WORD_BITS-1:0]                      stored_word;
  logic [NUM_SEGMENTS-1:0][SEGMENT_BITS-1:0] line;
  logic                                      corrected_low;
  logic                                      corrected_high;
  logic                                      uncorrectable_low;
  logic                                      uncorrectable_high;
  logic                                      line_uncorrectable;
  logic                                      line_corrected;

  assign stored_word = bypass_s1_q ? staged_word_q : read_word;

  stl_secded_dec u_decode_low (
    .data_in       (stored_word[HALF_BITS-1:0]),
    .check_in      (stored_word[LINE_BITS+CHECK_BITS-1:LINE_BITS]),
    .data_out      (line[1:0]),
    .corrected     (corrected_low),
    .uncorrectable (uncorrectable_low)
  );

  stl_secded_dec u_decode_high (
    .data_in       (stored_word[LINE_BITS-1:HALF_BITS]),
    .check_in      (stored_word[POISON_BIT-1:LINE_BITS+CHECK_BITS]),
    .data_out      (line[3:2]),
    .corrected     (corrected_high),
    .uncorrectable (uncorrectable_high)
  );

  assign line_uncorrectable = uncorrectable_low | uncorrectable_high;
  assign line_corrected     = (corrected_low | corrected_high) & ~line_uncorrectable;

  // BEAT COUNT
  logic [1:0] beats_left_q;
  logic       later_beat;

  assign later_beat = beats_left_q != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left_q <= 2'd0;
    end else if (read_s1_q) begin
      beats_left_q <= beats_s1_q;
    end else if (later_beat) begin
      beats_left_q <= beats_left_q - 2'd1;
    end
  end

  // REST OF THE LINE
  // Segments 1 to 3 wait here for the later beats. An x4 link shifts them down one segment per beat.
  logic [2:0][SEGMENT_BITS-1:0] rest_q;

  always_ff @(posedge clk) begin
    rest_q[0] <= later_beat ? rest_q[1] : line[1];
    rest_q[1] <= later_beat ? rest_q[2] : line[2];
    rest_q[2] <= line[3];
  end

  // SCATTER
  // Selects are built only for segment pairs that some width can join, so the others cost no logic.
  logic                                        is_x16;
  logic                                        is_x8;
  logic                                        is_x4;
  logic [NUM_SEGMENTS-1:0][NUM_SEGMENTS-1:0]   first_select;
  logic [NUM_SEGMENTS-1:0][2:0]                later_select;
  logic [NUM_SEGMENTS-1:0][SEGMENT_BITS-1:0]   beat;

  assign is_x16 = width == WIDTH_X16;
  assign is_x8  = width == WIDTH_X8;
  assign is_x4  = width == WIDTH_X4;

  for (genvar s = 0; s < NUM_SEGMENTS; s++) begin : g_select
    logic x8_owner;
    logic x4_owner;

    assign x8_owner = is_x8 & (link == 2'(s & 2));
    assign x4_owner = is_x4 & (link == 2'(s));

    for (genvar t = 0; t < NUM_SEGMENTS; t++) begin : g_first
      assign first_select[s][t] = read_s1_q & (((t == s) && is_x16) | ((t == s % 2) && x8_owner) | ((t == 0) && x4_owner));
    end

    for (genvar t = 0; t < 3; t++) begin : g_later
      assign later_select[s][t] = later_beat & (((t == 1 + s % 2) && x8_owner) | ((t == 0) && x4_owner));
    end
  end

  always_comb begin
    for (int s = 0; s < NUM_SEGMENTS; s++) begin
      beat[s] = '0;
      for (int t = 0; t < NUM_SEGMENTS; t++) begin
        beat[s] = beat[s] | ({SEGMENT_BITS{first_select[s][t]}} & line[t]);
      end
      for (int t = 0; t < 3; t++) begin
        beat[s] = beat[s] | ({SEGMENT_BITS{later_select[s][t]}} & rest_q[t]);
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    rd_data <= beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_poison  <= 1'b0;
      err_corr   <= 1'b0;
      err_uncorr <= 1'b0;
    end else begin
      rd_poison  <= read_s1_q ? (line_uncorrectable | stored_word[POISON_BIT]) : (later_beat & rd_poison);
      err_corr   <= read_s1_q & line_corrected;
      err_uncorr <= read_s1_q & line_uncorrectable;
    end
  end

endmodule
