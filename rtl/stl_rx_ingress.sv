// Link receive registers, header parse, descriptor build, receive credits and bank write commands.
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
  output logic [NUM_LINKS*NUM_CLASSES-1:0]           lnk_rx_credit,
  input  logic [NUM_LINKS-1:0]                       lnk_up,
  output logic [NUM_LINKS-1:0]                       link_up_q,
  output logic [NUM_LINKS-1:0]                       link_flush,

  // DESCRIPTORS TO ORDERING
  output logic [NUM_LINKS-1:0]                       desc_alloc,
  output logic [NUM_LINKS-1:0][ENTRY_BITS-1:0]       desc_entry,
  output logic [NUM_LINKS-1:0][1:0]                  desc_class,
  output logic [NUM_LINKS-1:0]                       desc_ro,
  output logic [NUM_LINKS-1:0]                       desc_ido,
  output logic [NUM_LINKS-1:0][15:0]                 desc_id,
  output logic [NUM_LINKS-1:0][2:0]                  desc_start_bank,
  output logic [NUM_LINKS-1:0]                       desc_complete,
  output logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0]     desc_complete_onehot,
  output logic [NUM_LINKS-1:0][MAX_TLP_LINES:1]      desc_lines_onehot,

  // ENTRY STATE FROM ORDERING
  input  logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0]     entry_free,
  input  logic [NUM_LINKS-1:0]                       entry_release,
  input  logic [NUM_LINKS-1:0][1:0]                  entry_release_class,
  input  logic [NUM_LINKS-1:0]                       link_busy,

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
  logic [NUM_LINKS-1:0]    link_up_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_in_q     <= '0;
      sop_in_q       <= '0;
      eop_in_q       <= '0;
      ready_seen_q   <= '0;
      link_up_q      <= '0;
      link_up_last_q <= '0;
    end else begin
      valid_in_q     <= lnk_rx_valid;
      sop_in_q       <= lnk_rx_sop;
      eop_in_q       <= lnk_rx_eop;
      ready_seen_q   <= lnk_rx_ready;
      link_up_q      <= lnk_up;
      link_up_last_q <= link_up_q;
    end
  end

  always_ff @(posedge clk) begin
    data_in_q <= lnk_rx_data;
  end

  assign lnk_rx_ready = ready_q & {NUM_SEGMENTS{rst_n}};

  // LINK MAPS
  // The maps are registered here once, so that every beat's decisions start from local flops and
  // not from the register file at the west edge. They lag a configuration write by one cycle,
  // which is harmless because the links concerned are down and idle.
  logic [NUM_LINKS-1:0]                    link_active_q;
  logic [NUM_LINKS-1:0][NUM_BANKS-1:0]     link_banks_q;
  logic [NUM_LINKS-1:0][NUM_BANKS-1:0]     link_banks_last_q;
  logic [NUM_LINKS-1:0]                    link_has_bank_q;
  logic [NUM_LINKS-1:0][NUM_SEGMENTS-1:0]  link_segments_q;
  logic [NUM_LINKS-1:0][1:0]               link_last_beat_q;
  logic [NUM_SEGMENTS-1:0][1:0]            segment_link_q;
  logic [NUM_BANKS-1:0][1:0]               bank_link_q;
  logic [NUM_BANKS-1:0]                    bank_enable_q;

  always_ff @(posedge clk) begin
    logic [NUM_LINKS-1:0]                active;
    logic [NUM_LINKS-1:0][NUM_BANKS-1:0] banks;
    active = stl_active_links(cfg_bifurcation);
    for (int l = 0; l < NUM_LINKS; l++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        banks[l][b] = cfg_bank_enable[b] && (cfg_bank_link[b] == 2'(l));
      end
    end
    if (!rst_n) begin
      link_active_q     <= '0;
      link_banks_q      <= '0;
      link_banks_last_q <= '0;
      link_has_bank_q   <= '0;
      link_segments_q   <= '0;
      link_last_beat_q  <= '0;
      segment_link_q    <= '0;
      bank_link_q       <= '0;
      bank_enable_q     <= '0;
    end else begin
      link_active_q     <= active;
      link_banks_q      <= banks;
      link_banks_last_q <= link_banks_q;
      bank_link_q       <= cfg_bank_link;
      bank_enable_q     <= cfg_bank_enable;
      for (int l = 0; l < NUM_LINKS; l++) begin
        link_has_bank_q[l] <= |banks[l];
        for (int s = 0; s < NUM_SEGMENTS; s++) begin
          link_segments_q[l][s] <= active[l] && (stl_segment_link(cfg_bifurcation, 2'(s)) == 2'(l));
        end
        case (stl_link_width(cfg_bifurcation, 2'(l)))
          WIDTH_X16: link_last_beat_q[l] <= 2'd0;
          WIDTH_X8:  link_last_beat_q[l] <= 2'd1;
          default:   link_last_beat_q[l] <= 2'd3;
        endcase
      end
      for (int s = 0; s < NUM_SEGMENTS; s++) begin
        segment_link_q[s] <= stl_segment_link(cfg_bifurcation, 2'(s));
      end
    end
  end

  // PER-LINK BEAT HANDLING
  logic [NUM_LINKS-1:0]                  write_now;
  logic [NUM_LINKS-1:0][NUM_BANKS-1:0]   write_bank_select;
  logic [NUM_LINKS-1:0][ROW_BITS-1:0]    write_row;
  logic [NUM_LINKS-1:0][1:0]             write_beat;
  logic [NUM_LINKS-1:0]                  write_last;
  logic [NUM_LINKS-1:0]                  write_poison;
  logic [NUM_LINKS-1:0]                  ready_next;
  logic [NUM_LINKS-1:0][NUM_CLASSES-1:0] credit_q;

  for (genvar l = 0; l < NUM_LINKS; l++) begin : g_link
    logic                       flush_q;
    logic                       credit_clear_q;
    logic                       in_tlp_q;
    logic                       dropping_q;
    logic [1:0]                 beat_index_q;
    logic [MAX_TLP_LINES:1]     line_q;                 // one-hot line number within the TLP
    logic [DESC_ENTRIES-1:0]    entry_onehot_q;
    logic [ROW_BITS-1:0]        row_q;
    logic [2:0]                 last_bank_q;
    logic [NUM_BANKS-1:0]       last_bank_select_q;
    logic [2:0]                 next_bank_q;            // bank of the link's next line
    logic [NUM_BANKS-1:0]       next_bank_select_q;

    logic [DESC_ENTRIES-1:0]    pending_q;              // taken by the last start, not yet in entry_free
    logic [DESC_ENTRIES-1:0]    next_onehot_q;          // entry for the next start
    logic [ENTRY_BITS-1:0]      next_entry_q;
    logic [ROW_BITS-1:0]        next_row_q;
    logic                       found_q;

    logic                       live;
    logic                       beat;
    logic                       start;
    logic                       finish;
    logic                       keep;
    logic                       first_beat;
    logic [1:0]                 beat_index;
    logic [MAX_TLP_LINES:1]     line;
    logic                       line_end;
    logic                       cut;
    logic [2:0]                 bank;
    logic [NUM_BANKS-1:0]       bank_select;
    logic [2:0]                 last_bank_next;
    logic [2:0]                 next_bank_next;
    logic [DESC_ENTRIES-1:0]    entry_onehot;
    logic [ROW_BITS-1:0]        row;
    logic [DESC_ENTRIES-1:0]    chosen;
    logic                       free_some;              // an entry left after this cycle
    logic                       free_two;               // two entries left
    logic [DESC_ENTRIES-1:0]    lowest;
    logic [ENTRY_BITS-1:0]      lowest_entry;
    logic                       in_tlp_next;
    logic                       header_data;            // Fmt[1], the TLP has a payload
    logic [4:0]                 header_type;
    logic                       header_ro;
    logic                       header_ido;
    logic [15:0]                header_id;
    logic [1:0]                 header_class;

    // Beat decode
    // The line position and the row select on the beat alone. Only what changes state (keep, the
    // entry taken, the TLP state) waits for the link to be live, which keeps the late link state
    // off the wide selects.
    assign live   = link_active_q[l] && link_up_q[l] && !flush_q;
    assign beat   = valid_in_q[l] && ready_seen_q[l];
    assign start  = beat && sop_in_q[l];
    assign finish = beat && |(eop_in_q & link_segments_q[l]);

    // FREE ENTRIES
    // The entry for the next start is picked one cycle ahead from the entries free after this
    // cycle, so a start only selects registered values. An entry freed at this edge can be picked
    // from the next edge on, which is still before a TLP on the credit it frees can start.
    // Everything a start changes is worked out both ways from registers, and the start selects.
    always_comb begin
      logic [DESC_ENTRIES-1:0] free_now;
      logic [DESC_ENTRIES-1:0] free_other;             // less the entry a start takes
      logic [DESC_ENTRIES-1:0] lowest_now;
      logic [DESC_ENTRIES-1:0] lowest_other;
      logic                    taken;
      free_now     = entry_free[l] & ~pending_q;
      free_other   = free_now & ~next_onehot_q;
      lowest_now   = free_now & ~(free_now - DESC_ENTRIES'(1));
      lowest_other = free_other & ~(free_other - DESC_ENTRIES'(1));
      taken        = live && start && found_q;
      chosen       = {DESC_ENTRIES{taken}} & next_onehot_q;
      lowest       = taken ? lowest_other : lowest_now;
      free_some    = taken ? |free_other : |free_now;
      free_two     = taken ? |(free_other & ~lowest_other) : |(free_now & ~lowest_now);
      lowest_entry = '0;
      for (int i = 0; i < DESC_ENTRIES; i++) begin
        lowest_entry = lowest_entry | ({ENTRY_BITS{lowest[i]}} & ENTRY_BITS'(i));
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_q     <= '0;
        next_onehot_q <= '0;
        found_q       <= 1'b0;
      end else begin
        pending_q     <= chosen;
        next_onehot_q <= lowest;
        found_q       <= free_some;
      end
    end

    always_ff @(posedge clk) begin
      next_entry_q <= lowest_entry;
      next_row_q   <= stl_row(lowest_entry, '0);
    end

    // Line position
    always_comb begin
      keep         = live && ((start && found_q) || (beat && !start && in_tlp_q && !dropping_q));
      first_beat   = start || (beat_index_q == 2'd0);
      beat_index   = start ? 2'd0 : beat_index_q;
      line         = start ? MAX_TLP_LINES'(1) : line_q;
      entry_onehot = start ? next_onehot_q : entry_onehot_q;
      row          = start ? next_row_q : row_q;
      line_end     = (beat_index == link_last_beat_q[l]) || finish;
      cut          = line_end && line[MAX_TLP_LINES] && !finish;
      bank         = first_beat ? next_bank_q : last_bank_q;
      bank_select  = first_beat ? next_bank_select_q : last_bank_select_q;
    end

    assign write_now[l]         = keep;
    assign write_bank_select[l] = bank_select;
    assign write_row[l]         = row;
    assign write_beat[l]        = beat_index;
    assign write_last[l]        = line_end;
    assign write_poison[l]      = cut;

    // Bank rotation
    // The bank that follows each possible last bank is worked out from registers, and the beat
    // only selects one. A new bank set sends the next line to its lowest bank.
    always_comb begin
      logic [2:0] after_next;
      logic [2:0] after_last;
      logic [2:0] lowest_bank;
      logic       changed;
      changed     = (link_banks_q[l] != link_banks_last_q[l]);
      after_next  = stl_next_bank(link_banks_q[l], next_bank_q);
      after_last  = stl_next_bank(link_banks_q[l], last_bank_q);
      lowest_bank = stl_next_bank(link_banks_q[l], 3'd7);
      if (keep) begin
        last_bank_next = bank;
      end else if (changed) begin
        last_bank_next = 3'd7;
      end else begin
        last_bank_next = last_bank_q;
      end
      if (keep && first_beat) begin
        next_bank_next = after_next;
      end else if (keep || !changed) begin
        next_bank_next = after_last;
      end else begin
        next_bank_next = lowest_bank;
      end
    end

    // Link state
    // A TLP still open when the link goes down is cut off here and freed by the flush.
    always_comb begin
      in_tlp_next = in_tlp_q;
      if (start) begin
        in_tlp_next = !finish;
      end else if (finish) begin
        in_tlp_next = 1'b0;
      end
      if (!live) begin
        in_tlp_next = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_tlp_q           <= 1'b0;
        dropping_q         <= 1'b0;
        beat_index_q       <= '0;
        line_q             <= '0;
        entry_onehot_q     <= '0;
        row_q              <= '0;
        last_bank_q        <= 3'd7;
        last_bank_select_q <= '0;
        next_bank_q        <= '0;
        next_bank_select_q <= '0;
      end else begin
        in_tlp_q <= in_tlp_next;
        if (!live || finish) begin
          dropping_q <= 1'b0;
        end else if (start) begin
          dropping_q <= !found_q;
        end else if (keep && cut) begin
          dropping_q <= 1'b1;
        end
        if (keep) begin
          entry_onehot_q <= entry_onehot;
          beat_index_q   <= line_end ? 2'd0 : beat_index + 2'd1;
          line_q         <= line_end ? (line << 1) : line;
          row_q          <= line_end ? row + ROW_BITS'(1) : row;
        end
        last_bank_q        <= last_bank_next;
        last_bank_select_q <= NUM_BANKS'(1) << last_bank_next;
        next_bank_q        <= next_bank_next;
        next_bank_select_q <= NUM_BANKS'(1) << next_bank_next;
      end
    end

    // Link down flush
    // Set at the edge after the registered lnk_up falls and held until ordering reports the link
    // empty. Ordering's busy flag already covers the last allocation, made at the edge that
    // sampled the fall, because beats are ignored from then on.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flush_q <= 1'b0;
      end else if (link_up_last_q[l] && !link_up_q[l]) begin
        flush_q <= 1'b1;
      end else if (!link_busy[l]) begin
        flush_q <= 1'b0;
      end
    end

    assign link_flush[l] = flush_q;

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
        desc_alloc[l]           <= 1'b0;
        desc_complete[l]        <= 1'b0;
        desc_complete_onehot[l] <= '0;
      end else begin
        desc_alloc[l]           <= live && start && found_q;
        desc_complete[l]        <= keep && (finish || cut);
        desc_complete_onehot[l] <= {DESC_ENTRIES{keep && (finish || cut)}} & entry_onehot;
      end
    end

    always_ff @(posedge clk) begin
      if (start) begin
        desc_entry[l]      <= next_entry_q;
        desc_class[l]      <= header_class;
        desc_ro[l]         <= header_ro;
        desc_ido[l]        <= header_ido;
        desc_id[l]         <= header_id;
        desc_start_bank[l] <= bank;
      end
      if (keep && (finish || cut)) begin
        desc_lines_onehot[l] <= line;
      end
    end

    // Receive credits
    // The counts clear one edge after the link goes down, which keeps their many reset loads off
    // the beat decode. No credit is granted in between, because the grants also need the link live.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_clear_q <= 1'b1;
      end else begin
        credit_clear_q <= !link_up_q[l] || flush_q;
      end
    end

    stl_rx_credit u_credit (
      .clk           (clk),
      .rst_n         (rst_n),
      .enable        (live && link_has_bank_q[l]),
      .clear         (credit_clear_q),
      .accept        (live && start),
      .accept_stored (found_q),
      .accept_class  (header_class),
      .freed         (entry_release[l]),
      .freed_class   (entry_release_class[l]),
      .credit        (credit_q[l])
    );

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
      arriving     = lnk_rx_valid[l] && ready_q[l] && link_active_q[l];
      arriving_sop = arriving && lnk_rx_sop[l];
      arriving_eop = arriving && |(lnk_rx_eop & link_segments_q[l]);
      if (arriving_sop) begin
        open_after = !arriving_eop;
      end else begin
        open_after = in_tlp_next && !arriving_eop;
      end
      if (arriving_sop) begin
        enough_entries = free_two;
      end else begin
        enough_entries = free_some;
      end
      ready_next[l] = live && link_has_bank_q[l] && (open_after || enough_entries);
    end
  end

  // Credit outputs, bit 3*l + class
  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        lnk_rx_credit[NUM_CLASSES*l + c] = credit_q[l][c] && rst_n;
      end
    end
  end

  // Ready register per segment, driven equally on the segments of a link
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else begin
      for (int s = 0; s < NUM_SEGMENTS; s++) begin
        ready_q[s] <= ready_next[segment_link_q[s]];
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
        link = bank_link_q[b];
        write = write_now[link] && write_bank_select[link][b] && bank_enable_q[b];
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
