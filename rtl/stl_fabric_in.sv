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

  // LINK STATE
  input  logic [NUM_LINKS-1:0]                   link_up_q,
  input  logic [NUM_LINKS-1:0]                   link_flush,

  // INBOUND PORT
  input  logic                                   in_valid,
  input  logic [LINE_BITS-1:0]                   in_data,
  input  logic                                   in_sop,
  input  logic                                   in_eop,
  input  logic [1:0]                             in_link,
  output logic                                   in_desc_credit_valid,
  output logic [1:0]                             in_desc_credit_link,
  output logic [1:0]                             in_desc_credit_class,
  output logic                                   in_line_credit_valid,
  output logic [1:0]                             in_line_credit_link,
  output logic                                   init_req,
  input  logic                                   init_ack,

  // TRANSMIT WRITE BUS
  output logic [LINE_BITS-1:0]                   tx_wr_data_south,    // banks 0 to 3
  output logic                                   tx_wr_poison_south,
  output logic [LINE_BITS-1:0]                   tx_wr_data_north,    // banks 4 to 7
  output logic                                   tx_wr_poison_north,
  output logic [NUM_BANKS-1:0]                   tx_wr_en,
  output logic [NUM_BANKS-1:0][ROW_BITS-1:0]     tx_wr_addr,

  // DESCRIPTORS TO STL_TX_SCHED
  output logic [NUM_LINKS-1:0]                   txd_alloc,
  output logic [NUM_LINKS-1:0][ENTRY_BITS-1:0]   txd_entry,
  output logic [NUM_LINKS-1:0][1:0]              txd_class,
  output logic [NUM_LINKS-1:0]                   txd_complete,
  output logic [NUM_LINKS-1:0][LINE_COUNT_BITS-1:0] txd_lines,
  output logic [NUM_LINKS-1:0][1:0]              txd_last_beats,       // beats of the last line minus one
  output logic [NUM_LINKS-1:0][2:0]              txd_start_bank,
  output logic [NUM_LINKS-1:0]                   txd_poison,

  // STORAGE STATE FROM STL_TX_SCHED
  input  logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0] txd_entry_free,
  input  logic [NUM_LINKS-1:0][ROW_BITS-1:0]     txd_line_free_count,
  input  logic [NUM_LINKS-1:0]                   freed_desc,
  input  logic [NUM_LINKS-1:0][1:0]              freed_class,
  input  logic [NUM_LINKS-1:0][LINE_COUNT_BITS-1:0] freed_lines,
  output logic [NUM_LINKS-1:0]                   inbound_open,

  // INIT HANDSHAKE
  input  logic                                   init_start,
  input  logic                                   out_idle,
  output logic                                   init_hold,
  output logic                                   init_clear,
  output logic                                   init_busy
);

  localparam int LINE_FREE_BITS = ROW_BITS;
  localparam int BYTE_BITS      = 13;
  localparam int HELD_BITS      = ENTRY_BITS;
  localparam int AHEAD_BITS     = 3;
  localparam int SUM_BITS       = HELD_BITS + 2;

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
  logic [NUM_LINKS-1:0]                      dropping_q;     // lines dropped until eop
  logic [NUM_LINKS-1:0]                      open_q;         // a TLP is being written on the link
  logic [NUM_LINKS-1:0][ENTRY_BITS-1:0]      open_entry_q;   // its entry
  logic [NUM_LINKS-1:0][ROW_BITS-1:0]        next_row_q;     // row of its next line
  logic [NUM_LINKS-1:0][2:0]                 write_bank_q;   // bank of the next line
  logic [NUM_LINKS-1:0][BYTE_BITS-1:0]       remaining_q;    // bytes from the next line on
  logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0]    spare_select_q; // free entry for the next TLP, one-hot
  logic [NUM_LINKS-1:0][ENTRY_BITS-1:0]      spare_entry_q;
  logic [NUM_LINKS-1:0][ROW_BITS-1:0]        spare_row_q;    // row of its first line

  // LINE DECODE
  // Decoded per link straight from the input registers, to keep the state updates shallow. A down
  // link takes every line and drops it. So does a line with no open TLP, such as the tail of one
  // cut off at link down, and the lines past an oversize TLP's fifth. A link still flushing after
  // lnk_up rose writes its new TLPs, which stl_tx_sched keeps behind the entries it drops.
  logic [NUM_LINKS-1:0]       link_down;
  logic [NUM_LINKS-1:0]       link_hit;
  logic [NUM_LINKS-1:0]       link_drop;
  logic [NUM_LINKS-1:0]       link_write;
  logic [NUM_LINKS-1:0]       link_start;       // first line written, the TLP takes an entry
  logic [NUM_LINKS-1:0]       link_at_last;     // the line is the fifth of its TLP
  logic [NUM_LINKS-1:0]       link_oversize;
  logic [NUM_LINKS-1:0]       link_close;
  logic [NUM_LINKS-1:0]       link_cut;         // open TLP cut off by link down
  logic                       line_write;
  logic                       line_oversize;
  logic [LINE_COUNT_BITS-1:0] line_index;
  logic [ENTRY_BITS-1:0]      line_entry;
  logic [2:0]                 line_bank;
  logic [ROW_BITS-1:0]        line_row;

  for (genvar l = 0; l < NUM_LINKS; l++) begin : g_decode
    assign link_down[l]     = ~link_up_q[l];
    assign link_hit[l]      = in_valid_q & (in_link_q == 2'(l)) & link_used_q[l];
    assign link_drop[l]     = link_hit[l]
                            & (link_down[l] | (~in_sop_q & (dropping_q[l] | ~open_q[l])));
    assign link_write[l]    = link_hit[l] & ~link_drop[l];
    assign link_start[l]    = link_write[l] & in_sop_q;
    assign link_at_last[l]  = ~in_sop_q & (line_index_q[l] == LINE_COUNT_BITS'(MAX_TLP_LINES - 1));
    assign link_oversize[l] = link_write[l] & link_at_last[l] & ~in_eop_q;
    assign link_close[l]    = link_write[l] & (in_eop_q | link_at_last[l]);
    assign link_cut[l]      = open_q[l] & (link_down[l] | ~link_used_q[l]);
  end

  assign line_write    = |link_write;
  assign line_oversize = |link_oversize;
  assign line_index    = in_sop_q ? '0 : line_index_q[in_link_q];
  assign line_entry    = in_sop_q ? spare_entry_q[in_link_q] : open_entry_q[in_link_q];
  assign line_bank     = write_bank_q[in_link_q];
  assign line_row      = in_sop_q ? spare_row_q[in_link_q] : next_row_q[in_link_q];

  // HEADER
  // DW0 sits in the low 32 bits of the first line, bit 31 being the top bit of byte 0.
  logic [1:0]           header_fmt;
  logic [4:0]           header_type;
  logic                 header_td;
  logic [9:0]           header_length;
  logic [1:0]           header_class;
  logic [BYTE_BITS-1:0] byte_count;
  logic [BYTE_BITS-1:0] line_bytes;
  logic [1:0]           chunks;           // 16-byte chunks in the line minus one
  logic [1:0]           last_beats;

  assign header_fmt    = in_data_q[30:29];   // Fmt[1:0]
  assign header_type   = in_data_q[28:24];
  assign header_td     = in_data_q[15];
  assign header_length = in_data_q[9:0];

  always_comb begin
    if (header_type[4:1] == 4'b0101) begin
      header_class = CLASS_COMPLETION;
    end else if (((header_type == 5'b00000) && header_fmt[1]) || (header_type[4:3] == 2'b10)) begin
      header_class = CLASS_POSTED;
    end else begin
      header_class = CLASS_NONPOSTED;
    end
  end

  always_comb begin
    byte_count = header_fmt[0] ? BYTE_BITS'(16) : BYTE_BITS'(12);
    if (header_fmt[1]) begin
      byte_count = byte_count + {header_length == 10'd0, header_length, 2'b00};
    end
    if (header_td) begin
      byte_count = byte_count + BYTE_BITS'(4);
    end
  end

  // LAST-LINE BEATS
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
  // to the lowest bank of its set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_index_q <= '0;
      dropping_q   <= '0;
      open_q       <= '0;
      open_entry_q <= '0;
      next_row_q   <= '0;
      write_bank_q <= '0;
      remaining_q  <= '0;
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        if (!link_used_q[l]) begin
          dropping_q[l] <= 1'b0;
        end else if (link_drop[l]) begin
          dropping_q[l] <= ~in_eop_q;
        end else if (link_cut[l]) begin
          dropping_q[l] <= 1'b1;
        end else if (link_write[l]) begin
          dropping_q[l] <= link_oversize[l];
        end

        if (link_write[l]) begin
          write_bank_q[l] <= stl_next_bank(link_banks_q[l], write_bank_q[l]);
          remaining_q[l]  <= (line_bytes > BYTE_BITS'(64)) ? line_bytes - BYTE_BITS'(64) : '0;
        end else if (set_changed[l]) begin
          write_bank_q[l] <= '0;
        end else if (!link_banks_q[l][write_bank_q[l]]) begin
          write_bank_q[l] <= stl_next_bank(link_banks_q[l], write_bank_q[l]);
        end

        if (link_close[l] || link_cut[l]) begin
          open_q[l] <= 1'b0;
        end else if (link_start[l]) begin
          open_q[l] <= 1'b1;
        end
        if (link_start[l]) begin
          open_entry_q[l] <= spare_entry_q[l];
        end

        if (link_close[l] || link_cut[l]) begin
          line_index_q[l] <= '0;
        end else if (link_write[l]) begin
          line_index_q[l] <= in_sop_q ? LINE_COUNT_BITS'(1) : line_index_q[l] + 1'b1;
        end
        if (link_write[l]) begin
          next_row_q[l] <= (in_sop_q ? spare_row_q[l] : next_row_q[l]) + 1'b1;
        end
      end
    end
  end

  // ENTRY FOR THE NEXT TLP
  // The lowest free entry, leaving out the one taken in this cycle and the one whose allocation is
  // still on its way to stl_tx_sched.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_select_q <= '0;
      spare_entry_q  <= '0;
      spare_row_q    <= '0;
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        logic [DESC_ENTRIES-1:0] available;
        logic [DESC_ENTRIES-1:0] lowest;
        logic [ENTRY_BITS-1:0]   entry;
        logic [ROW_BITS-1:0]     row;

        available = txd_entry_free[l] & ~({DESC_ENTRIES{link_start[l]}} & spare_select_q[l]);
        for (int e = 0; e < DESC_ENTRIES; e++) begin
          if (txd_alloc[l] && txd_entry[l] == ENTRY_BITS'(e)) begin
            available[e] = 1'b0;
          end
        end

        lowest = available & ~(available - 1'b1);
        entry  = '0;
        row    = '0;
        for (int e = 0; e < DESC_ENTRIES; e++) begin
          entry = entry | ({ENTRY_BITS{lowest[e]}} & ENTRY_BITS'(e));
          row   = row | ({ROW_BITS{lowest[e]}} & stl_row(ENTRY_BITS'(e), '0));
        end
        spare_select_q[l] <= lowest;
        spare_entry_q[l]  <= entry;
        spare_row_q[l]    <= row;
      end
    end
  end

  assign inbound_open = open_q | dropping_q;

  // TRANSMIT WRITE BUS
  // Data and poison are registered once per bank row, so that each copy can be placed level
  // with its row and no bit runs from one register to the far bank of the other row.
  logic [LINE_BITS-1:0] tx_wr_data_south_q;
  logic [LINE_BITS-1:0] tx_wr_data_north_q;
  logic                 tx_wr_poison_south_q;
  logic                 tx_wr_poison_north_q;

  always_ff @(posedge clk) begin
    tx_wr_data_south_q <= in_data_q;
    tx_wr_data_north_q <= in_data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_wr_en             <= '0;
      tx_wr_poison_south_q <= 1'b0;
      tx_wr_poison_north_q <= 1'b0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        logic hit;
        hit = 1'b0;
        for (int l = 0; l < NUM_LINKS; l++) begin
          hit = hit | (link_write[l] & (write_bank_q[l] == 3'(b)));
        end
        tx_wr_en[b] <= hit;
      end
      tx_wr_poison_south_q <= line_oversize;
      tx_wr_poison_north_q <= line_oversize;
    end
  end

  assign tx_wr_data_south   = tx_wr_data_south_q;
  assign tx_wr_data_north   = tx_wr_data_north_q;
  assign tx_wr_poison_south = tx_wr_poison_south_q;
  assign tx_wr_poison_north = tx_wr_poison_north_q;

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (line_write && line_bank == 3'(b)) begin
        tx_wr_addr[b] <= line_row;
      end
    end
  end

  // DESCRIPTORS
  // A TLP cut off at link down is closed with the lines it has written, so that the flush frees
  // exactly those. Fields are zero unless their link writes or closes, so stl_tx_sched can OR the
  // two ports.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      txd_alloc    <= '0;
      txd_complete <= '0;
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        txd_alloc[l]    <= link_start[l];
        txd_complete[l] <= link_close[l] | link_cut[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      txd_entry      <= '0;
      txd_class      <= '0;
      txd_lines      <= '0;
      txd_last_beats <= '0;
      txd_poison     <= '0;
      txd_start_bank <= '0;
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        txd_entry[l]      <= '0;
        txd_class[l]      <= '0;
        txd_lines[l]      <= '0;
        txd_last_beats[l] <= '0;
        txd_poison[l]     <= 1'b0;
        txd_start_bank[l] <= '0;
        if (link_write[l]) begin
          txd_entry[l]      <= line_entry;
          txd_lines[l]      <= line_index + 1'b1;
          txd_last_beats[l] <= last_beats;
          txd_poison[l]     <= line_oversize;
          txd_start_bank[l] <= line_bank;
          if (in_sop_q) begin
            txd_class[l] <= header_class;
          end
        end else if (link_cut[l]) begin
          txd_entry[l]  <= open_entry_q[l];
          txd_lines[l]  <= line_index_q[l];
          txd_poison[l] <= 1'b1;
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

  // DESCRIPTOR POOL PER LINK AND CLASS
  // occ counts the entries of a class from the TLP's first line until stl_tx_sched frees the entry,
  // and out the credits granted and not yet used. A first line dropped at link down uses its
  // credit without taking an entry.
  logic [NUM_LINKS-1:0][NUM_CLASSES-1:0][HELD_BITS-1:0]  occ_q;
  logic [NUM_LINKS-1:0][NUM_CLASSES-1:0][AHEAD_BITS-1:0] out_q;
  logic [NUM_LINKS-1:0][NUM_CLASSES-1:0]                 class_start;
  logic [NUM_LINKS-1:0][NUM_CLASSES-1:0]                 class_use;
  logic [NUM_LINKS-1:0][NUM_CLASSES-1:0]                 class_free;
  logic [NUM_LINKS-1:0][NUM_CLASSES-1:0]                 desc_grant;

  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        class_use[l][c]   = link_hit[l] & in_sop_q & (header_class == 2'(c));
        class_start[l][c] = link_start[l] & (header_class == 2'(c));
        class_free[l][c]  = freed_desc[l] & (freed_class[l] == 2'(c));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occ_q <= '0;
      out_q <= '0;
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        for (int c = 0; c < NUM_CLASSES; c++) begin
          if (!link_used_q[l]) begin
            occ_q[l][c] <= '0;
            out_q[l][c] <= '0;
          end else begin
            occ_q[l][c] <= occ_q[l][c]
                         + HELD_BITS'(class_start[l][c])
                         - HELD_BITS'(class_free[l][c]);
            if (init_clear) begin
              out_q[l][c] <= '0;
            end else if (desc_grant[l][c] && !class_use[l][c]) begin
              out_q[l][c] <= out_q[l][c] + 1'b1;
            end else if (!desc_grant[l][c] && class_use[l][c] && out_q[l][c] != '0) begin
              out_q[l][c] <= out_q[l][c] - 1'b1;
            end
          end
        end
      end
    end
  end

  // ALLOWANCE PER CLASS
  // A class may hold allow_q unused credits: CREDIT_AHEAD for the class that the mesh sent most
  // often on the link in the last USE_WINDOW cycles, 2 for another class sent at least twice, and
  // 1 for the rest, so credits kept by a class that the mesh seldom uses do not starve the class
  // it streams. The allowances are registered, from registered counts.
  logic [NUM_LINKS-1:0][NUM_CLASSES-1:0][USE_WINDOW-1:0] used_q;        // TLPs started in the window
  use_counts_t [NUM_LINKS-1:0]                           used_count_q;  // their number
  logic [NUM_LINKS-1:0][NUM_CLASSES-1:0][AHEAD_BITS-1:0] allow_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_q       <= '0;
      used_count_q <= '0;
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        for (int c = 0; c < NUM_CLASSES; c++) begin
          if (!link_used_q[l]) begin
            used_q[l][c]       <= '0;
            used_count_q[l][c] <= '0;
          end else begin
            used_q[l][c]       <= {used_q[l][c][USE_WINDOW-2:0], class_use[l][c]};
            used_count_q[l][c] <= used_count_q[l][c] + USE_COUNT_BITS'(class_use[l][c])
                                - USE_COUNT_BITS'(used_q[l][c][USE_WINDOW-1]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        allow_q[l][c] <= AHEAD_BITS'(stl_allowance(used_count_q[l], c));
      end
    end
  end

  // SHARED-POOL ROOM
  // A class may take one more credit only while the sum over the classes of max(held, 1) stays
  // within the entries. The sum is registered, from the counts after this cycle's frees and uses,
  // so that the grant reads no adder. A grant made in the last cycle to a class that held
  // something is not in it yet and counts as one more.
  logic [NUM_LINKS-1:0] full_q;          // sum already at the entries
  logic [NUM_LINKS-1:0] near_full_q;     // sum one below
  logic [NUM_LINKS-1:0] grew_q;          // last cycle's grant raised the sum
  logic [NUM_LINKS-1:0] pool_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_q      <= '0;
      near_full_q <= '0;
      grew_q      <= '0;
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        logic [SUM_BITS-1:0] reserved;
        logic                grew;
        reserved = '0;
        grew     = 1'b0;
        for (int c = 0; c < NUM_CLASSES; c++) begin
          logic [HELD_BITS-1:0] held;
          logic [HELD_BITS-1:0] held_after;
          logic                 dropped;
          dropped    = class_use[l][c] & ~class_start[l][c];
          held       = occ_q[l][c] + HELD_BITS'(out_q[l][c]);
          held_after = held - HELD_BITS'(class_free[l][c]) - HELD_BITS'(dropped);
          reserved = reserved + ((held_after == '0) ? SUM_BITS'(1) : SUM_BITS'(held_after));
          grew     = grew | (desc_grant[l][c] & (held != '0));
        end
        full_q[l]      <= reserved >= SUM_BITS'(DESC_ENTRIES);
        near_full_q[l] <= reserved >= SUM_BITS'(DESC_ENTRIES - 1);
        grew_q[l]      <= grew;
      end
    end
  end

  assign pool_full = (grew_q & near_full_q) | (~grew_q & full_q);

  // DESCRIPTOR CREDIT GRANT
  // One grant per port and cycle: round robin over the links, and per link round robin over the
  // classes from the one after the class last granted. Classes that hold no unused credit go
  // first, because credits kept in hand by a class that the mesh seldom uses would otherwise take
  // the turns of the class it streams.
  logic                                  init_run;
  logic [NUM_LINKS-1:0]                  link_open;
  logic [NUM_LINKS-1:0][NUM_CLASSES-1:0] class_allowed;
  logic [NUM_LINKS-1:0][NUM_CLASSES-1:0] class_first;       // allowed and holding no unused credit
  logic [NUM_LINKS-1:0][NUM_CLASSES-1:0] class_choice;
  logic [NUM_LINKS-1:0]                  link_allowed;
  logic [NUM_LINKS-1:0][1:0]             link_class;
  logic [NUM_LINKS-1:0][1:0]             class_pointer_q;
  logic [1:0]                            desc_pointer_q;
  logic                                  desc_valid;
  logic [1:0]                            desc_link;
  logic                                  desc_valid_q;

  assign init_run  = init_state_q == INIT_RUN;
  assign link_open = link_used_q & link_up_q & ~link_flush & {NUM_LINKS{init_run}};

  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      logic [1:0] class_order;       // the two classes after the pointer allowed
      for (int c = 0; c < NUM_CLASSES; c++) begin
        logic idle;
        logic ahead_room;
        idle       = occ_q[l][c] == '0;
        ahead_room = out_q[l][c] < allow_q[l][c];
        class_allowed[l][c] = link_open[l] & ahead_room & ((idle & (out_q[l][c] == '0)) | ~pool_full[l]);
        class_first[l][c]   = class_allowed[l][c] & (out_q[l][c] == '0);
      end
      link_allowed[l] = |class_allowed[l];
      class_choice[l] = (|class_first[l]) ? class_first[l] : class_allowed[l];

      // The pointer holds 0 to 2
      case (class_pointer_q[l])
        2'd0:    class_order = {class_choice[l][2], class_choice[l][1]};
        2'd1:    class_order = {class_choice[l][0], class_choice[l][2]};
        default: class_order = {class_choice[l][1], class_choice[l][0]};
      endcase
      if (class_order[0]) begin
        link_class[l] = (class_pointer_q[l] == 2'd2) ? 2'd0 : class_pointer_q[l] + 1'b1;
      end else if (class_order[1]) begin
        link_class[l] = (class_pointer_q[l] == 2'd0) ? 2'd2 : class_pointer_q[l] - 1'b1;
      end else begin
        link_class[l] = class_pointer_q[l];
      end
    end

    desc_valid = 1'b0;
    desc_link  = desc_pointer_q;
    for (int k = NUM_LINKS; k >= 1; k--) begin
      if (link_allowed[2'(desc_pointer_q + 2'(k))]) begin
        desc_valid = 1'b1;
        desc_link  = 2'(desc_pointer_q + 2'(k));
      end
    end

    for (int l = 0; l < NUM_LINKS; l++) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        desc_grant[l][c] = desc_valid & (desc_link == 2'(l)) & (link_class[l] == 2'(c));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid_q         <= 1'b0;
      desc_pointer_q       <= '0;
      class_pointer_q      <= '0;
      in_desc_credit_link  <= '0;
      in_desc_credit_class <= '0;
    end else begin
      desc_valid_q         <= desc_valid;
      in_desc_credit_link  <= desc_link;
      in_desc_credit_class <= link_class[desc_link];
      if (desc_valid) begin
        desc_pointer_q                  <= desc_link;
        class_pointer_q[desc_link]      <= link_class[desc_link];
      end
    end
  end

  assign in_desc_credit_valid = desc_valid_q & rst_n;

  // LINE CREDITS OWED TO THE MESH
  // Freed and dropped lines can be returned in the cycle they are reported, without waiting in
  // the owed counts.
  logic [NUM_LINKS-1:0][LINE_FREE_BITS-1:0]  owed_line_q;
  logic [NUM_LINKS-1:0][LINE_COUNT_BITS-1:0] freed_used;
  logic [NUM_LINKS-1:0]                      line_owed;
  logic [1:0]                                line_pointer_q;
  logic                                      line_valid;
  logic [1:0]                                line_link;
  logic [NUM_LINKS-1:0]                      line_return;
  logic                                      line_valid_q;

  for (genvar l = 0; l < NUM_LINKS; l++) begin : g_line_owed
    assign freed_used[l] = link_used_q[l] ? freed_lines[l] : '0;
    assign line_owed[l]  = (owed_line_q[l] != '0) | (freed_used[l] != '0) | link_drop[l];
  end

  // Round robin from the link after the last one served.
  always_comb begin
    line_valid = 1'b0;
    line_link  = line_pointer_q;
    for (int k = NUM_LINKS; k >= 1; k--) begin
      if (line_owed[2'(line_pointer_q + 2'(k))]) begin
        line_valid = init_run;
        line_link  = 2'(line_pointer_q + 2'(k));
      end
    end
    for (int l = 0; l < NUM_LINKS; l++) begin
      line_return[l] = line_valid & (line_link == 2'(l));
    end
  end

  // The counts are built for either outcome of the return, which is decided late.
  logic [NUM_LINKS-1:0][LINE_FREE_BITS-1:0] line_kept;
  logic [NUM_LINKS-1:0][LINE_FREE_BITS-1:0] line_returned;

  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      line_kept[l]     = owed_line_q[l]
                       + LINE_FREE_BITS'(freed_used[l])
                       + LINE_FREE_BITS'(link_drop[l]);
      line_returned[l] = line_kept[l] - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_line_q <= '0;
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        if (regrant) begin
          owed_line_q[l] <= link_used_q[l]
                          ? txd_line_free_count[l] + LINE_FREE_BITS'(freed_lines[l])
                          : '0;
        end else begin
          owed_line_q[l] <= line_return[l] ? line_returned[l] : line_kept[l];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_pointer_q      <= '0;
      line_valid_q        <= 1'b0;
      in_line_credit_link <= '0;
    end else begin
      line_valid_q        <= line_valid;
      in_line_credit_link <= line_link;
      if (line_valid) begin
        line_pointer_q <= line_link;
      end
    end
  end

  assign in_line_credit_valid = line_valid_q & rst_n;

endmodule
