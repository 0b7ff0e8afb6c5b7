// Receive line store of a bank: beat gather, SEC-DED, staging and corrected read-out.
module stl_bank_rx
  import stl_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_mode,

  // CONFIGURATION
  input  logic [1:0]           link,
  input  logic [1:0]           width,
  input  logic                 enable,
  input  logic [1:0]           inject,

  // WRITE COMMAND
  input  logic [LINE_BITS-1:0] wr_data,
  input  logic                 wr_en,
  input  logic [ROW_BITS-1:0]  wr_addr,
  input  logic [1:0]           wr_beat,
  input  logic                 wr_last,
  input  logic                 wr_poison,

  // READ COMMAND AND RESULT
  input  logic                 rd_en,
  input  logic [ROW_BITS-1:0]  rd_addr,
  output logic [LINE_BITS-1:0] rd_data,
  output logic                 rd_poison,
  output logic                 err_corr,
  output logic                 err_uncorr
);

  localparam int HALF_BITS  = LINE_BITS / 2;
  localparam int CHECK_BITS = 10;
  localparam int WORD_BITS  = LINE_BITS + 2 * CHECK_BITS + 1;
  localparam int POISON_BIT = WORD_BITS - 1;

  // GATHER REGISTER
  logic                                      beat_taken;
  logic [NUM_SEGMENTS-1:0][SEGMENT_BITS-1:0] beat_segments;
  logic [NUM_SEGMENTS-1:0][SEGMENT_BITS-1:0] gather_q;

  logic [NUM_SEGMENTS-1:0]                   unwritten;       // after the last beat of a partial line

  assign beat_taken    = wr_en & enable;
  assign beat_segments = wr_data;

  // The last beat of a partial line clears the segments after it, so the line is encoded from
  // known bits.
  always_comb begin
    case (width)
      WIDTH_X8: unwritten = wr_beat[0] ? 4'b0000 : 4'b1100;
      WIDTH_X4: unwritten = 4'b1110 << wr_beat;
      default:  unwritten = 4'b0000;
    endcase
  end

  for (genvar s = 0; s < NUM_SEGMENTS; s++) begin : g_gather
    logic                    segment_load;
    logic                    segment_clear;
    logic [SEGMENT_BITS-1:0] segment_data;
    logic                    segment_clk;
    logic [SEGMENT_BITS-1:0] segment_q;

    // x16 keeps the segment in place, x8 takes the link's segment of the same parity, x4 its only one
    always_comb begin
      segment_load  = 1'b0;
      segment_clear = beat_taken & wr_last & unwritten[s];
      segment_data  = beat_segments[link];
      case (width)
        WIDTH_X16: begin
          segment_load = beat_taken;
          segment_data = beat_segments[s];
        end
        WIDTH_X8: begin
          segment_load = beat_taken & (wr_beat[0] == 1'(s / 2));
          segment_data = beat_segments[{link[1], 1'(s % 2)}];
        end
        WIDTH_X4: begin
          segment_load = beat_taken & (wr_beat == 2'(s));
        end
        default: ;
      endcase
    end

    stl_clock_gate u_gather_gate (
      .clk         (clk),
      .enable      (segment_load | segment_clear),
      .test_enable (scan_mode),
      .clk_gated   (segment_clk)
    );

    always_ff @(posedge segment_clk) begin
      segment_q <= segment_data & {SEGMENT_BITS{~segment_clear}};
    end

    assign gather_q[s] = segment_q;
  end

  // LINE COMPLETE
  logic                new_q;
  logic [ROW_BITS-1:0] new_addr_q;
  logic                new_poison_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_q <= 1'b0;
    end else begin
      new_q <= beat_taken & wr_last;
    end
  end

  // The poison bit may come with any beat of the line.
  always_ff @(posedge clk) begin
    if (beat_taken) begin
      new_addr_q   <= wr_addr;
      new_poison_q <= wr_poison | (new_poison_q & (wr_beat != 2'd0));
    end
  end

  // ENCODE AND INJECT
  logic [CHECK_BITS-1:0] check_low;
  logic [CHECK_BITS-1:0] check_high;
  logic [LINE_BITS-1:0]  gathered_line;
  logic [LINE_BITS-1:0]  new_line;
  logic [WORD_BITS-1:0]  new_word;

  assign gathered_line = gather_q;

  stl_secded_enc u_encode_low (
    .data  (gathered_line[HALF_BITS-1:0]),
    .check (check_low)
  );

  stl_secded_enc u_encode_high (
    .data  (gathered_line[LINE_BITS-1:HALF_BITS]),
    .check (check_high)
  );

  // Errors are injected after encoding, so the stored check bits belong to the true data.
  always_comb begin
    new_line = gathered_line;
    case (inject)
      INJECT_SINGLE: begin
        new_line[0]         = ~gathered_line[0];
        new_line[HALF_BITS] = ~gathered_line[HALF_BITS];
      end
      INJECT_DOUBLE: begin
        new_line[0] = ~gathered_line[0];
        new_line[1] = ~gathered_line[1];
      end
      default: ;
    endcase
  end

  assign new_word = {new_poison_q, check_high, check_low, new_line};

  // READ INPUT REGISTER
  logic                read_q;
  logic [ROW_BITS-1:0] read_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= rd_en & enable;
    end
  end

  always_ff @(posedge clk) begin
    read_addr_q <= rd_addr;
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
  logic read_s1_q;
  logic bypass_s1_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_s1_q <= 1'b0;
    end else begin
      read_s1_q <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    bypass_s1_q <= read_q & staged_q & (staged_addr_q == read_addr_q);
  end

  // DECODE
  logic [WORD_BITS-1:0] stored_word;
  logic [LINE_BITS-1:0] line;
  logic                 corrected_low;
  logic                 corrected_high;
  logic                 uncorrectable_low;
  logic                 uncorrectable_high;
  logic                 line_uncorrectable;
  logic                 line_corrected;

  assign stored_word = bypass_s1_q ? staged_word_q : read_word;

  stl_secded_dec u_decode_low (
    .data_in       (stored_word[HALF_BITS-1:0]),
    .check_in      (stored_word[LINE_BITS+CHECK_BITS-1:LINE_BITS]),
    .data_out      (line[HALF_BITS-1:0]),
    .corrected     (corrected_low),
    .uncorrectable (uncorrectable_low)
  );

  stl_secded_dec u_decode_high (
    .data_in       (stored_word[LINE_BITS-1:HALF_BITS]),
    .check_in      (stored_word[POISON_BIT-1:LINE_BITS+CHECK_BITS]),
    .data_out      (line[LINE_BITS-1:HALF_BITS]),
    .corrected     (corrected_high),
    .uncorrectable (uncorrectable_high)
  );

  assign line_uncorrectable = uncorrectable_low | uncorrectable_high;
  assign line_corrected     = (corrected_low | corrected_high) & ~line_uncorrectable;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    rd_data <= read_s1_q ? line : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_poison  <= 1'b0;
      err_corr   <= 1'b0;
      err_uncorr <= 1'b0;
    end else begin
      rd_poison  <= read_s1_q & (line_uncorrectable | stored_word[POISON_BIT]);
      err_corr   <= read_s1_q & line_corrected;
      err_uncorr <= read_s1_q & line_uncorrectable;
    end
  end

endmodule
