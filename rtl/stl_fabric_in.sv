// Inbound fabric port: transmit line writes, transmit descriptors, inbound credits and the init handshake.
module stl_fabric_in
  import stl_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  // CONFIGURATION
  input  logic [1:0]                             cfg_bifurcation,
  input  logic [NUM_LINKS-1:0]                   cfg_link_port,
  input  logic [NUM_BANKS-1:0]                   cfg_bank_enable,
  input  logic [NUM_BANKS-1:0][1:0]              cfg_bank_link,

  // INBOUND PORT
  input  logic                                   in_valid,
  input  logic [LINE_BITS-1:0]                   in_data,
  input  logic                                   in_sop,
  input  logic                                   in_eop,
  input  logic [1:0]                             in_link,
  output logic                                   in_credit_valid,
  output logic [1:0]                             in_credit_link,
  output logic [1:0]                             in_credit_kind,   // bit 0 descriptor, bit 1 line
  output logic                                   init_req,
  input  logic                                   init_ack,

  // TRANSMIT WRITE BUS
  output logic [LINE_BITS-1:0]                   tx_wr_data,
  output logic                                   tx_wr_poison,
  output logic [NUM_BANKS-1:0]                   tx_wr_en,
  output logic [NUM_BANKS-1:0][ROW_BITS-1:0]     tx_wr_addr,

  // DESCRIPTORS TO STL_TX_SCHED
  output logic [NUM_LINKS-1:0]                   txd_alloc,
  output logic [NUM_LINKS-1:0][ENTRY_BITS-1:0]   txd_entry,
  output logic [NUM_LINKS-1:0]                   txd_complete,
  output logic [NUM_LINKS-1:0][LINE_COUNT_BITS-1:0] txd_lines,
  output logic [NUM_LINKS-1:0][1:0]              txd_last_beats,       // beats of the last line minus one
  output logic [NUM_LINKS-1:0][2:0]              txd_start_bank,
  output logic [NUM_LINKS-1:0]                   txd_poison,

  // FREED STORAGE FROM STL_TX_SCHED
  input  logic [NUM_LINKS-1:0][ENTRY_BITS-1:0]   txd_free_count,
  input  logic [NUM_LINKS-1:0][ROW_BITS-1:0]     txd_line_free_count,
  input  logic [NUM_LINKS-1:0]                   freed_desc,
  input  logic [NUM_LINKS-1:0]                   freed_line,

  // INIT HANDSHAKE
  input  logic                                   init_start,
  input  logic                                   out_idle,
  input  logic [NUM_LINKS-1:0]                   peer_close,       // txd_complete of the other port
  output logic                                   init_hold,
  output logic                                   init_clear,
  output logic                                   init_busy
);

  localparam int LINE_FREE_BITS = ROW_BITS;
  localparam int BYTE_BITS      = 13;
  localparam logic [ENTRY_BITS-1:0] LAST_ENTRY = ENTRY_BITS'(DESC_ENTRIES - 1);

  // CONFIGURATION COPIES
  logic [NUM_LINKS-1:0]                active_links;
  logic [NUM_LINKS-1:0][NUM_BANKS-1:0] link_banks;
  logic [NUM_LINKS-1:0]                set_changed;
  logic [NUM_LINKS-1:0]                link_used_q;     // active, on this port, with a bank
  logic [NUM_LINKS-1:0][NUM_BANKS-1:0] link_banks_q;
  logic [NUM_LINKS-1:0][1:0]           full_beats_q;    // beats per line minus one

  assign active_links = stl_active_links(cfg_bifurcation);

  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        link_banks[l][b] = cfg_bank_enable[b] & (cfg_bank_link[b] == 2'(l));
      end
      set_changed[l] = link_banks[l] != link_banks_q[l];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_used_q  <= '0;
      link_banks_q <= '0;
      full_beats_q <= '0;
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        link_banks_q[l] <= link_banks[l];
        link_used_q[l] <= active_links[l]
                        & (cfg_link_port[l] == PORT[0])
                        & (|link_banks_q[l]);
        case (stl_link_width(cfg_bifurcation, 2'(l)))
          WIDTH_X16: full_beats_q[l] <= 2'd0;
          WIDTH_X8:  full_beats_q[l] <= 2'd1;
          default:   full_beats_q[l] <= 2'd3;
        endcase
      end
    end
  end

  // INPUT REGISTERS
  logic                 in_valid_q;
  logic [LINE_BITS-1:0] in_data_q;
  logic                 in_sop_q;
  logic                 in_eop_q;
  logic [1:0]           in_link_q;
  logic                 init_ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      init_ack_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      init_ack_q <= init_ack;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= in_data;
    in_sop_q  <= in_sop;
    in_eop_q  <= in_eop;
    in_link_q <= in_link;
  end

  // PER-LINK WRITE STATE
  logic [NUM_LINKS-1:0][LINE_COUNT_BITS-1:0] line_index_q;   // next line of the open TLP
  logic [NUM_LINKS-1:0]                      dropping_q;     // oversize TLP, lines dropped until eop
  logic [NUM_LINKS-1:0]                      open_q;         // a TLP is open on the link
  logic [NUM_LINKS-1:0][ENTRY_BITS-1:0]      entry_q;
  logic [NUM_LINKS-1:0][ROW_BITS-1:0]        base_row_q;     // row of line 0 of entry_q
  logic [NUM_LINKS-1:0][ROW_BITS-1:0]        next_row_q;     // row of the next line
  logic [NUM_LINKS-1:0][2:0]                 write_bank_q;   // bank of the next line
  logic [NUM_LINKS-1:0][BYTE_BITS-1:0]       remaining_q;    // bytes from the next line on

  // LINE DECODE
  // Decoded per link straight from the input registers, to keep the state updates shallow.
  logic [NUM_LINKS-1:0]       link_hit;
  logic [NUM_LINKS-1:0]       link_drop;
  logic [NUM_LINKS-1:0]       link_write;
  logic [NUM_LINKS-1:0]       link_at_last;     // the line is the fifth of its TLP
  logic [NUM_LINKS-1:0]       link_oversize;
  logic [NUM_LINKS-1:0]       link_close;
  logic                       line_write;
  logic                       line_oversize;
  logic [LINE_COUNT_BITS-1:0] line_index;
  logic [ENTRY_BITS-1:0]      line_entry;
  logic [2:0]                 line_bank;
  logic [ROW_BITS-1:0]        line_row;

  // A line with no open TLP, such as the tail of one cut off by a link reset, is dropped like
  // the lines past an oversize TLP's fifth, and its line credit goes back.
  for (genvar l = 0; l < NUM_LINKS; l++) begin : g_decode
    assign link_hit[l]      = in_valid_q & (in_link_q == 2'(l)) & link_used_q[l];
    assign link_drop[l]     = link_hit[l] & ~in_sop_q & (dropping_q[l] | ~open_q[l]);
    assign link_write[l]    = link_hit[l] & ~link_drop[l];
    assign link_at_last[l]  = ~in_sop_q & (line_index_q[l] == LINE_COUNT_BITS'(MAX_TLP_LINES - 1));
    assign link_oversize[l] = link_write[l] & link_at_last[l] & ~in_eop_q;
    assign link_close[l]    = link_write[l] & (in_eop_q | link_at_last[l]);
  end

  assign line_write    = |link_write;
  assign line_oversize = |link_oversize;
  assign line_index    = in_sop_q ? '0 : line_index_q[in_link_q];
  assign line_entry    = entry_q[in_link_q];
  assign line_bank     = write_bank_q[in_link_q];
  assign line_row      = in_sop_q ? base_row_q[in_link_q] : next_row_q[in_link_q];

  // HEADER AND LAST-LINE BEATS
  // DW0 sits in the low 32 bits of the first line, bit 31 being the top bit of byte 0.
  logic [1:0]           header_fmt;
  logic                 header_td;
  logic [9:0]           header_length;
  logic [BYTE_BITS-1:0] byte_count;
  logic [BYTE_BITS-1:0] line_bytes;
  logic [1:0]           chunks;           // 16-byte chunks in the line minus one
  logic [1:0]           last_beats;

  assign header_fmt    = in_data_q[30:29];   // Fmt[1:0]
  assign header_td     = in_data_q[15];
  assign header_length = in_data_q[9:0];

  always_comb begin
    byte_count = header_fmt[0] ? BYTE_BITS'(16) : BYTE_BITS'(12);
    if (header_fmt[1]) begin
      byte_count = byte_count + {header_length == 10'd0, header_length, 2'b00};
    end
    if (header_td) begin
      byte_count = byte_count + BYTE_BITS'(4);
    end
  end

  assign line_bytes = in_sop_q ? byte_count : remaining_q[in_link_q];

  always_comb begin
    if (line_bytes > BYTE_BITS'(48)) begin
      chunks = 2'd3;
    end else if (line_bytes > BYTE_BITS'(32)) begin
      chunks = 2'd2;
    end else if (line_bytes > BYTE_BITS'(16)) begin
      chunks = 2'd1;
    end else begin
      chunks = 2'd0;
    end

    case (full_beats_q[in_link_q])
      2'd0:    last_beats = 2'd0;
      2'd1:    last_beats = {1'b0, chunks[1]};
      default: last_beats = chunks;
    endcase
    if (line_oversize) begin
      last_beats = full_beats_q[in_link_q];
    end
  end

  // PER-LINK STATE UPDATE
  // A new bank set restarts the rotation at bank 0, and an idle link then moves its write bank up
  // to the lowest bank of its set. The entry pointer also counts the TLPs that the other port
  // closes for the link, so it still matches the transmit queue when a remap moves the link here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_index_q <= '0;
      dropping_q   <= '0;
      open_q       <= '0;
      entry_q      <= '0;
      base_row_q   <= '0;
      next_row_q   <= '0;
      write_bank_q <= '0;
      remaining_q  <= '0;
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        logic last_entry;
        last_entry = entry_q[l] == LAST_ENTRY;

        if (link_drop[l]) begin
          dropping_q[l] <= ~in_eop_q;
        end
        if (link_write[l]) begin
          write_bank_q[l] <= stl_next_bank(link_banks_q[l], write_bank_q[l]);
          remaining_q[l]  <= (line_bytes > BYTE_BITS'(64)) ? line_bytes - BYTE_BITS'(64) : '0;
          dropping_q[l]   <= link_oversize[l];
        end else if (set_changed[l]) begin
          write_bank_q[l] <= '0;
        end else if (!link_banks_q[l][write_bank_q[l]]) begin
          write_bank_q[l] <= stl_next_bank(link_banks_q[l], write_bank_q[l]);
        end
        if (link_close[l]) begin
          open_q[l] <= 1'b0;
        end else if (link_write[l] && in_sop_q) begin
          open_q[l] <= 1'b1;
        end
        if (link_close[l] || peer_close[l]) begin
          entry_q[l]      <= last_entry ? '0 : entry_q[l] + 1'b1;
          base_row_q[l]   <= last_entry ? '0 : base_row_q[l] + ROW_BITS'(MAX_TLP_LINES);
          next_row_q[l]   <= last_entry ? '0 : base_row_q[l] + ROW_BITS'(MAX_TLP_LINES);
        end
        if (link_close[l]) begin
          line_index_q[l] <= '0;
        end else if (link_write[l]) begin
          line_index_q[l] <= in_sop_q ? LINE_COUNT_BITS'(1) : line_index_q[l] + 1'b1;
          next_row_q[l]   <= in_sop_q ? base_row_q[l] + 1'b1 : next_row_q[l] + 1'b1;
        end
      end
    end
  end

  // TRANSMIT WRITE BUS
  always_ff @(posedge clk) begin
    tx_wr_data <= in_data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_wr_en     <= '0;
      tx_wr_poison <= 1'b0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        logic hit;
        hit = 1'b0;
        for (int l = 0; l < NUM_LINKS; l++) begin
          hit = hit | (link_write[l] & (write_bank_q[l] == 3'(b)));
        end
        tx_wr_en[b] <= hit;
      end
      tx_wr_poison <= line_oversize;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (line_write && line_bank == 3'(b)) begin
        tx_wr_addr[b] <= line_row;
      end
    end
  end

  // DESCRIPTORS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      txd_alloc    <= '0;
      txd_complete <= '0;
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        txd_alloc[l]    <= link_write[l] & in_sop_q;
        txd_complete[l] <= link_close[l];
      end
    end
  end

  // Fields are zero unless their link writes a line, so stl_tx_sched can OR the two ports.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      txd_entry      <= '0;
      txd_lines      <= '0;
      txd_last_beats <= '0;
      txd_poison     <= '0;
      txd_start_bank <= '0;
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        if (link_write[l]) begin
          txd_entry[l]      <= line_entry;
          txd_lines[l]      <= line_index + 1'b1;
          txd_last_beats[l] <= last_beats;
          txd_poison[l]     <= line_oversize;
          txd_start_bank[l] <= line_bank;
        end else begin
          txd_entry[l]      <= '0;
          txd_lines[l]      <= '0;
          txd_last_beats[l] <= '0;
          txd_poison[l]     <= 1'b0;
          txd_start_bank[l] <= '0;
        end
      end
    end
  end

  // INIT HANDSHAKE
  // Idle checks start two cycles into DRAIN, so that a dequeue made as the hold rose is seen in out_idle.
  typedef enum logic [1:0] {
    INIT_DRAIN,
    INIT_REQUEST,
    INIT_ACK_LOW,
    INIT_RUN
  } init_state_t;

  init_state_t init_state_q;
  logic [1:0]  drain_wait_q;
  logic        inbound_idle;
  logic        regrant;

  assign inbound_idle = ~in_valid_q & ~|dropping_q & ~|txd_alloc & ~|txd_complete
                      & (line_index_q == '0);
  assign regrant      = (init_state_q == INIT_ACK_LOW) & ~init_ack_q & inbound_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_state_q <= INIT_DRAIN;
      drain_wait_q <= '0;
      init_req     <= 1'b0;
      init_clear   <= 1'b0;
    end else begin
      init_clear <= 1'b0;
      case (init_state_q)
        INIT_DRAIN: begin
          if (drain_wait_q != 2'd2) begin
            drain_wait_q <= drain_wait_q + 1'b1;
          end else if (out_idle) begin
            init_state_q <= INIT_REQUEST;
            init_req     <= 1'b1;
          end
        end
        INIT_REQUEST: begin
          if (init_ack_q) begin
            init_state_q <= INIT_ACK_LOW;
            init_req     <= 1'b0;
            init_clear   <= 1'b1;
          end
        end
        INIT_ACK_LOW: begin
          if (regrant) begin
            init_state_q <= INIT_RUN;
          end
        end
        default: begin
          if (init_start) begin
            init_state_q <= INIT_DRAIN;
            drain_wait_q <= '0;
          end
        end
      endcase
    end
  end

  assign init_hold = init_state_q != INIT_RUN;
  assign init_busy = init_state_q != INIT_RUN;

  // CREDITS OWED TO THE MESH
  // Freed storage can be returned in the cycle it is reported, without waiting in the owed counts,
  // because the descriptor credit loop limits one-line TLPs at full rate.
  logic [NUM_LINKS-1:0][ENTRY_BITS-1:0]     owed_desc_q;
  logic [NUM_LINKS-1:0][LINE_FREE_BITS-1:0] owed_line_q;
  logic [NUM_LINKS-1:0]                     freed_desc_used;
  logic [NUM_LINKS-1:0]                     freed_line_used;
  logic [NUM_LINKS-1:0]                     desc_owed;
  logic [NUM_LINKS-1:0]                     line_owed;
  logic [NUM_LINKS-1:0]                     owed_any;
  logic [1:0]                               return_pointer_q;
  logic                                     return_valid;
  logic [1:0]                               return_link;
  logic [NUM_LINKS-1:0]                     return_desc;
  logic [NUM_LINKS-1:0]                     return_line;

  assign freed_desc_used = freed_desc & link_used_q;
  assign freed_line_used = freed_line & link_used_q;

  for (genvar l = 0; l < NUM_LINKS; l++) begin : g_owed_any
    assign desc_owed[l] = (owed_desc_q[l] != '0) | freed_desc_used[l];
    assign line_owed[l] = (owed_line_q[l] != '0) | freed_line_used[l] | link_drop[l];
    assign owed_any[l]  = desc_owed[l] | line_owed[l];
  end

  // Round robin from the link after the last one served.
  always_comb begin
    return_valid = 1'b0;
    return_link  = return_pointer_q;
    for (int k = NUM_LINKS; k >= 1; k--) begin
      if (owed_any[2'(return_pointer_q + 2'(k))]) begin
        return_valid = init_state_q == INIT_RUN;
        return_link  = 2'(return_pointer_q + 2'(k));
      end
    end
    for (int l = 0; l < NUM_LINKS; l++) begin
      return_desc[l] = return_valid & (return_link == 2'(l)) & desc_owed[l];
      return_line[l] = return_valid & (return_link == 2'(l)) & line_owed[l];
    end
  end

  // The counts are built for either outcome of the return, which is decided late.
  logic [NUM_LINKS-1:0][ENTRY_BITS-1:0]     desc_kept;
  logic [NUM_LINKS-1:0][ENTRY_BITS-1:0]     desc_returned;
  logic [NUM_LINKS-1:0][LINE_FREE_BITS-1:0] line_kept;
  logic [NUM_LINKS-1:0][LINE_FREE_BITS-1:0] line_returned;

  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      desc_kept[l]     = owed_desc_q[l] + ENTRY_BITS'(freed_desc_used[l]);
      desc_returned[l] = desc_kept[l] - 1'b1;
      line_kept[l]     = owed_line_q[l]
                       + LINE_FREE_BITS'(freed_line_used[l])
                       + LINE_FREE_BITS'(link_drop[l]);
      line_returned[l] = line_kept[l] - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_desc_q <= '0;
      owed_line_q <= '0;
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        if (regrant) begin
          owed_desc_q[l] <= link_used_q[l] ? txd_free_count[l] + ENTRY_BITS'(freed_desc[l]) : '0;
          owed_line_q[l] <= link_used_q[l] ? txd_line_free_count[l] + LINE_FREE_BITS'(freed_line[l]) : '0;
        end else begin
          owed_desc_q[l] <= return_desc[l] ? desc_returned[l] : desc_kept[l];
          owed_line_q[l] <= return_line[l] ? line_returned[l] : line_kept[l];
        end
      end
    end
  end

  // CREDIT RETURN REGISTERS
  logic credit_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_pointer_q   <= '0;
      credit_valid_q     <= 1'b0;
      in_credit_link     <= '0;
      in_credit_kind     <= '0;
    end else begin
      credit_valid_q <= return_valid;
      in_credit_link <= return_link;
      in_credit_kind <= {|return_line, |return_desc};
      if (return_valid) begin
        return_pointer_q <= return_link;
      end
    end
  end

  assign in_credit_valid = credit_valid_q & rst_n;

endmodule
