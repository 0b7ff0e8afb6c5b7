// Link receive registers, header parse, descriptor build and bank write commands.
module stl_rx_ingress
  import stl_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,

  // CONFIGURATION
  input  logic [1:0]                                 cfg_bifurcation,
  input  logic [NUM_BANKS-1:0]                       cfg_bank_enable,
  input  logic [NUM_BANKS-1:0][1:0]                  cfg_bank_link,

  // LINK RECEIVE
  input  logic [NUM_SEGMENTS-1:0]                    lnk_rx_valid,
  output logic [NUM_SEGMENTS-1:0]                    lnk_rx_ready,
  input  logic [LINE_BITS-1:0]                       lnk_rx_data,
  input  logic [NUM_SEGMENTS-1:0]                    lnk_rx_sop,
  input  logic [NUM_SEGMENTS-1:0]                    lnk_rx_eop,
  input  logic [NUM_LINKS-1:0]                       lnk_up,
  output logic [NUM_LINKS-1:0]                       link_up_q,

  // DESCRIPTORS TO ORDERING
  output logic [NUM_LINKS-1:0]                       desc_alloc,
  output logic [NUM_LINKS-1:0][ENTRY_BITS-1:0]       desc_entry,
  output logic [NUM_LINKS-1:0][1:0]                  desc_class,
  output logic [NUM_LINKS-1:0]                       desc_ro,
  output logic [NUM_LINKS-1:0]                       desc_ido,
  output logic [NUM_LINKS-1:0][15:0]                 desc_id,
  output logic [NUM_LINKS-1:0][2:0]                  desc_start_bank,
  output logic [NUM_LINKS-1:0]                       desc_complete,
  output logic [NUM_LINKS-1:0][ENTRY_BITS-1:0]       desc_complete_entry,
  output logic [NUM_LINKS-1:0][LINE_COUNT_BITS-1:0]  desc_lines,
  input  logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0]     entry_free,

  // RECEIVE WRITE BUS
  output logic [LINE_BITS-1:0]                       rx_wr_data,
  output logic [NUM_BANKS-1:0]                       rx_wr_en,
  output logic [NUM_BANKS-1:0][ROW_BITS-1:0]         rx_wr_addr,
  output logic [NUM_BANKS-1:0][1:0]                  rx_wr_beat,
  output logic [NUM_BANKS-1:0]                       rx_wr_last,
  output logic [NUM_BANKS-1:0]                       rx_wr_poison
);

  // INPUT REGISTERS
  logic [NUM_SEGMENTS-1:0] valid_in_q;
  logic [NUM_SEGMENTS-1:0] sop_in_q;
  logic [NUM_SEGMENTS-1:0] eop_in_q;
  logic [NUM_SEGMENTS-1:0] ready_seen_q;                  // ready as the link saw it
  logic [LINE_BITS-1:0]    data_in_q;
  logic [NUM_SEGMENTS-1:0] ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_in_q   <= '0;
      sop_in_q     <= '0;
      eop_in_q     <= '0;
      ready_seen_q <= '0;
      link_up_q    <= '0;
    end else begin
      valid_in_q   <= lnk_rx_valid;
      sop_in_q     <= lnk_rx_sop;
      eop_in_q     <= lnk_rx_eop;
      ready_seen_q <= lnk_rx_ready;
      link_up_q    <= lnk_up;
    end
  end

  always_ff @(posedge clk) begin
    data_in_q <= lnk_rx_data;
  end

  assign lnk_rx_ready = ready_q & {NUM_SEGMENTS{rst_n}};

  // LINK MAPS
  logic [NUM_LINKS-1:0]                    link_active;
  logic [NUM_LINKS-1:0][NUM_BANKS-1:0]     link_banks;
  logic [NUM_LINKS-1:0][NUM_BANKS-1:0]     link_banks_q;
  logic [NUM_LINKS-1:0][NUM_SEGMENTS-1:0]  link_segments;
  logic [NUM_LINKS-1:0][1:0]               link_last_beat;

  always_comb begin
    link_active = stl_active_links(cfg_bifurcation);
    for (int l = 0; l < NUM_LINKS; l++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        link_banks[l][b] = cfg_bank_enable[b] && (cfg_bank_link[b] == 2'(l));
      end
      for (int s = 0; s < NUM_SEGMENTS; s++) begin
        link_segments[l][s] = link_active[l] && (stl_segment_link(cfg_bifurcation, 2'(s)) == 2'(l));
      end
      case (stl_link_width(cfg_bifurcation, 2'(l)))
        WIDTH_X16: link_last_beat[l] = 2'd0;
        WIDTH_X8:  link_last_beat[l] = 2'd1;
        default:   link_last_beat[l] = 2'd3;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_banks_q <= '0;
    end else begin
      link_banks_q <= link_banks;
    end
  end

  // PER-LINK BEAT HANDLING
  logic [NUM_LINKS-1:0]                  write_now;
  logic [NUM_LINKS-1:0][2:0]             write_bank;
  logic [NUM_LINKS-1:0][ROW_BITS-1:0]    write_row;
  logic [NUM_LINKS-1:0][1:0]             write_beat;
  logic [NUM_LINKS-1:0]                  write_last;
  logic [NUM_LINKS-1:0]                  write_poison;
  logic [NUM_LINKS-1:0]                  ready_next;

  for (genvar l = 0; l < NUM_LINKS; l++) begin : g_link
    logic                       in_tlp_q;
    logic                       dropping_q;
    logic [1:0]                 beat_index_q;
    logic [2:0]                 line_index_q;
    logic [ENTRY_BITS-1:0]      entry_q;
    logic [2:0]                 last_bank_q;

    logic                       beat;
    logic                       start;
    logic                       finish;
    logic                       keep;
    logic [1:0]                 beat_index;
    logic [2:0]                 line_index;
    logic                       line_end;
    logic                       cut;
    logic [2:0]                 bank;
    logic [ENTRY_BITS-1:0]      entry;
    logic [DESC_ENTRIES-1:0]    pending;
    logic [DESC_ENTRIES-1:0]    free;
    logic [DESC_ENTRIES-1:0]    chosen;
    logic [DESC_ENTRIES-1:0]    free_after;
    logic                       found;
    logic [ENTRY_BITS-1:0]      free_entry;
    logic                       in_tlp_next;
    logic                       header_data;            // Fmt[1], the TLP has a payload
    logic [4:0]                 header_type;
    logic                       header_ro;
    logic                       header_ido;
    logic [15:0]                header_id;
    logic [1:0]                 header_class;

    // Beat decode
    assign beat   = valid_in_q[l] && ready_seen_q[l] && link_active[l];
    assign start  = beat && sop_in_q[l];
    assign finish = beat && |(eop_in_q & link_segments[l]);

    // Free entry, leaving out the one allocated in the previous cycle
    always_comb begin
      for (int i = 0; i < DESC_ENTRIES; i++) begin
        pending[i] = desc_alloc[l] && (desc_entry[l] == ENTRY_BITS'(i));
      end
      free = entry_free[l] & ~pending;
      found = 1'b0;
      free_entry = '0;
      for (int i = DESC_ENTRIES - 1; i >= 0; i--) begin
        if (free[i]) begin
          found = 1'b1;
          free_entry = ENTRY_BITS'(i);
        end
      end
      for (int i = 0; i < DESC_ENTRIES; i++) begin
        chosen[i] = start && (free_entry == ENTRY_BITS'(i));
      end
      free_after = free & ~chosen;
    end

    // Line position
    always_comb begin
      keep        = (start && found) || (beat && !start && in_tlp_q && !dropping_q);
      beat_index  = start ? 2'd0 : beat_index_q;
      line_index  = start ? 3'd0 : line_index_q;
      entry       = start ? free_entry : entry_q;
      line_end    = (beat_index == link_last_beat[l]) || finish;
      cut         = line_end && (line_index == 3'(MAX_TLP_LINES - 1)) && !finish;
      bank        = (beat_index == 2'd0) ? stl_next_bank(link_banks[l], last_bank_q) : last_bank_q;
    end

    assign write_now[l]    = keep;
    assign write_bank[l]   = bank;
    assign write_row[l]    = stl_row(entry, line_index);
    assign write_beat[l]   = beat_index;
    assign write_last[l]   = line_end;
    assign write_poison[l] = cut;

    // Link state
    always_comb begin
      in_tlp_next = in_tlp_q;
      if (start) begin
        in_tlp_next = !finish;
      end else if (finish) begin
        in_tlp_next = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_tlp_q     <= 1'b0;
        dropping_q   <= 1'b0;
        beat_index_q <= '0;
        line_index_q <= '0;
        entry_q      <= '0;
        last_bank_q  <= 3'd7;
      end else begin
        in_tlp_q <= in_tlp_next;
        if (start) begin
          dropping_q <= !found && !finish;
        end else if (finish) begin
          dropping_q <= 1'b0;
        end else if (keep && cut) begin
          dropping_q <= 1'b1;
        end
        if (keep) begin
          entry_q      <= entry;
          beat_index_q <= line_end ? 2'd0 : beat_index + 2'd1;
          line_index_q <= line_end ? line_index + 3'd1 : line_index;
          last_bank_q  <= bank;
        end else if (link_banks[l] != link_banks_q[l]) begin
          last_bank_q  <= 3'd7;                             // next line to the lowest bank of the new set
        end
      end
    end

    // Header parse
    assign header_data = data_in_q[SEGMENT_BITS*l + 30];
    assign header_type = data_in_q[SEGMENT_BITS*l + 24 +: 5];
    assign header_ido  = data_in_q[SEGMENT_BITS*l + 18];
    assign header_ro   = data_in_q[SEGMENT_BITS*l + 13];
    assign header_id   = data_in_q[SEGMENT_BITS*l + 48 +: 16];

    always_comb begin
      if (header_type[4:1] == 4'b0101) begin
        header_class = CLASS_COMPLETION;
      end else if (((header_type == 5'b00000) && header_data) || (header_type[4:3] == 2'b10)) begin
        header_class = CLASS_POSTED;
      end else begin
        header_class = CLASS_NONPOSTED;
      end
    end

    // Descriptor registers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        desc_alloc[l]    <= 1'b0;
        desc_complete[l] <= 1'b0;
      end else begin
        desc_alloc[l]    <= start && found;
        desc_complete[l] <= keep && (finish || cut);
      end
    end

    always_ff @(posedge clk) begin
      if (start) begin
        desc_entry[l]      <= free_entry;
        desc_class[l]      <= header_class;
        desc_ro[l]         <= header_ro;
        desc_ido[l]        <= header_ido;
        desc_id[l]         <= header_id;
        desc_start_bank[l] <= bank;
      end
      if (keep && (finish || cut)) begin
        desc_complete_entry[l] <= entry;
        desc_lines[l]          <= line_index + 3'd1;
      end
    end

    // READY
    // The valid, sop and eop pins of the beat now arriving feed the ready register through a few
    // gates, an exception to registering inputs first. Without them the decision lags the link by
    // two edges, and a continuation beat cannot be told from the start of a new TLP.
    always_comb begin
      logic arriving;
      logic arriving_sop;
      logic arriving_eop;
      logic open_after;
      logic enough_entries;
      arriving     = lnk_rx_valid[l] && ready_q[l] && link_active[l];
      arriving_sop = arriving && lnk_rx_sop[l];
      arriving_eop = arriving && |(lnk_rx_eop & link_segments[l]);
      if (arriving_sop) begin
        open_after = !arriving_eop;
      end else begin
        open_after = in_tlp_next && !arriving_eop;
      end
      if (arriving_sop) begin
        enough_entries = |(free_after & (free_after - DESC_ENTRIES'(1)));
      end else begin
        enough_entries = |free_after;
      end
      ready_next[l] = link_active[l] && link_up_q[l] && |link_banks[l] && (open_after || enough_entries);
    end
  end

  // Ready register per segment, driven equally on the segments of a link
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else begin
      for (int s = 0; s < NUM_SEGMENTS; s++) begin
        ready_q[s] <= ready_next[stl_segment_link(cfg_bifurcation, 2'(s))];
      end
    end
  end

  // WRITE BUS
  always_ff @(posedge clk) begin
    rx_wr_data <= data_in_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_wr_en     <= '0;
      rx_wr_addr   <= '0;
      rx_wr_beat   <= '0;
      rx_wr_last   <= '0;
      rx_wr_poison <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        logic [1:0] link;
        logic       write;
        link = cfg_bank_link[b];
        write = write_now[link] && (write_bank[link] == 3'(b)) && cfg_bank_enable[b];
        rx_wr_en[b] <= write;
        if (write) begin
          rx_wr_addr[b]   <= write_row[link];
          rx_wr_beat[b]   <= write_beat[link];
          rx_wr_last[b]   <= write_last[link];
          rx_wr_poison[b] <= write_poison[link];
        end
      end
    end
  end

endmodule
