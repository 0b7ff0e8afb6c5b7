// Transmit descriptor queues and bank read scheduling against egress space.
module stl_tx_sched
  import stl_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // CONFIGURATION
  input  logic [1:0]                             cfg_bifurcation,
  input  logic [NUM_BANKS-1:0]                   cfg_bank_enable,
  input  logic [NUM_BANKS-1:0][1:0]              cfg_bank_link,

  // DESCRIPTORS FROM BOTH STL_FABRIC_IN
  input  logic [NUM_PORTS-1:0][NUM_LINKS-1:0]    txd_alloc,
  input  logic [NUM_PORTS-1:0][NUM_LINKS-1:0][ENTRY_BITS-1:0] txd_entry,
  input  logic [NUM_PORTS-1:0][NUM_LINKS-1:0]    txd_complete,
  input  logic [NUM_PORTS-1:0][NUM_LINKS-1:0][LINE_COUNT_BITS-1:0] txd_lines,
  input  logic [NUM_PORTS-1:0][NUM_LINKS-1:0][1:0] txd_last_beats,
  input  logic [NUM_PORTS-1:0][NUM_LINKS-1:0][2:0] txd_start_bank,
  input  logic [NUM_PORTS-1:0][NUM_LINKS-1:0]    txd_poison,

  // WRITE COMMANDS OF BOTH PORTS
  input  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]    tx_wr_en,

  // BANK READ COMMANDS
  output logic [NUM_BANKS-1:0]                   tx_rd_en,
  output logic [NUM_BANKS-1:0][ROW_BITS-1:0]     tx_rd_addr,
  output logic [NUM_BANKS-1:0][1:0]              tx_rd_beats,

  // BEAT METADATA AND EGRESS SPACE
  output logic [NUM_LINKS-1:0]                   tx_beat_valid,
  output logic [NUM_LINKS-1:0]                   tx_beat_sop,
  output logic [NUM_LINKS-1:0]                   tx_beat_eop,
  output logic [NUM_LINKS-1:0]                   tx_beat_poison,
  input  logic [NUM_LINKS-1:0]                   egress_release,

  // FREED STORAGE
  output logic [NUM_LINKS-1:0][ENTRY_BITS-1:0]   txd_free_count,
  output logic [NUM_LINKS-1:0][ROW_BITS-1:0]     txd_line_free_count,
  output logic [NUM_LINKS-1:0]                   freed_desc,
  output logic [NUM_LINKS-1:0]                   freed_line,
  output logic [NUM_LINKS-1:0]                   tx_busy
);

  localparam int LINE_FREE_BITS = ROW_BITS;
  localparam int SPACE_INDEX_BITS = $clog2(EGRESS_DEPTH);
  localparam logic [ENTRY_BITS-1:0]     LAST_ENTRY = ENTRY_BITS'(DESC_ENTRIES - 1);
  localparam logic [ENTRY_BITS-1:0]     ALL_ENTRIES = ENTRY_BITS'(DESC_ENTRIES);
  localparam logic [LINE_FREE_BITS-1:0] ALL_LINES = LINE_FREE_BITS'(DESC_ENTRIES * MAX_TLP_LINES);

  // CONFIGURATION COPIES
  logic [NUM_LINKS-1:0][NUM_BANKS-1:0] link_banks_q;
  logic [NUM_LINKS-1:0][1:0]           full_beats_q;    // beats per line minus one
  logic [NUM_BANKS-1:0][1:0]           bank_link_q;
  logic [NUM_LINKS-1:0][NUM_BANKS-1:0][2:0] successor_q;  // next bank of the link's set after each bank

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_banks_q <= '0;
      full_beats_q <= '0;
      bank_link_q  <= '0;
      successor_q  <= '0;
    end else begin
      bank_link_q <= cfg_bank_link;
      for (int l = 0; l < NUM_LINKS; l++) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          link_banks_q[l][b] <= cfg_bank_enable[b] & (cfg_bank_link[b] == 2'(l));
          successor_q[l][b]  <= stl_next_bank(link_banks_q[l], 3'(b));
        end
        case (stl_link_width(cfg_bifurcation, 2'(l)))
          WIDTH_X16: full_beats_q[l] <= 2'd0;
          WIDTH_X8:  full_beats_q[l] <= 2'd1;
          default:   full_beats_q[l] <= 2'd3;
        endcase
      end
    end
  end

  // DESCRIPTOR INPUTS
  // A link belongs to one port and the other port drives zero for it.
  logic [NUM_LINKS-1:0]                      alloc_in;
  logic [NUM_LINKS-1:0]                      complete_in;
  logic [NUM_LINKS-1:0][ENTRY_BITS-1:0]      entry_in;
  logic [NUM_LINKS-1:0][LINE_COUNT_BITS-1:0] lines_in;
  logic [NUM_LINKS-1:0][1:0]                 last_beats_in;
  logic [NUM_LINKS-1:0][2:0]                 start_bank_in;
  logic [NUM_LINKS-1:0]                      poison_in;

  assign alloc_in      = txd_alloc[0] | txd_alloc[1];
  assign complete_in   = txd_complete[0] | txd_complete[1];
  assign entry_in      = txd_entry[0] | txd_entry[1];
  assign lines_in      = txd_lines[0] | txd_lines[1];
  assign last_beats_in = txd_last_beats[0] | txd_last_beats[1];
  assign start_bank_in = txd_start_bank[0] | txd_start_bank[1];
  assign poison_in     = txd_poison[0] | txd_poison[1];

  // DESCRIPTOR FILE
  logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0]                      complete_q;
  logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0][LINE_COUNT_BITS-1:0] last_index_q;   // lines minus one
  logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0][1:0]                 last_beats_q;
  logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0][2:0]                 start_bank_q;
  logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0]                      poison_q;

  // The fields have a reset although only complete entries are read, because the head selects
  // are built from them and would carry an unknown from power-up into space_q in the netlist.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_bank_q <= '0;
      last_index_q <= '0;
      last_beats_q <= '0;
      poison_q     <= '0;
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        for (int e = 0; e < DESC_ENTRIES; e++) begin
          if (alloc_in[l] && entry_in[l] == ENTRY_BITS'(e)) begin
            start_bank_q[l][e] <= start_bank_in[l];
          end
          if (complete_in[l] && entry_in[l] == ENTRY_BITS'(e)) begin
            last_index_q[l][e] <= lines_in[l] - 1'b1;
            last_beats_q[l][e] <= last_beats_in[l];
            poison_q[l][e]     <= poison_in[l];
          end
        end
      end
    end
  end

  // HEAD STATE
  // The head entry's fields are kept in their own registers, so the issue decision reads no file.
  logic [NUM_LINKS-1:0][ENTRY_BITS-1:0]      head_q;
  logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0]    head_select_q;      // head_q, one-hot
  logic [NUM_LINKS-1:0]                      head_complete_q;
  logic [NUM_LINKS-1:0][LINE_COUNT_BITS-1:0] head_last_index_q;
  logic [NUM_LINKS-1:0][1:0]                 head_last_beats_q;
  logic [NUM_LINKS-1:0][2:0]                 head_start_q;
  logic [NUM_LINKS-1:0]                      head_poison_q;
  logic [NUM_LINKS-1:0][LINE_COUNT_BITS-1:0] line_q;             // next line of the head TLP
  logic [NUM_LINKS-1:0][2:0]                 bank_q;             // its bank once line_q is above 0
  logic [NUM_LINKS-1:0][1:0]                 beats_left_q;       // beats of the last read still to come
  logic [NUM_LINKS-1:0][EGRESS_DEPTH-1:0]    space_q;            // unreserved egress entries, thermometer code

  // STAGING MIRROR
  // Same occupancy rule as the bank, one cycle ahead of it because it works from the command registers.
  logic [NUM_BANKS-1:0] staged_q;
  logic [NUM_BANKS-1:0] staged_next;
  logic [NUM_BANKS-1:0] new_write;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_mirror
    assign new_write[b]   = tx_wr_en[0][b] | tx_wr_en[1][b];
    assign staged_next[b] = (tx_rd_en[b] & (staged_q[b] | new_write[b]))
                          | (~tx_rd_en[b] & staged_q[b] & new_write[b]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_q <= '0;
    end else begin
      staged_q <= staged_next;
    end
  end

  // ISSUE
  // Two exclusive decisions, one from the stored head and one from a descriptor that completes
  // this cycle. Each register below takes its value for either one, and the decisions only select.
  logic [NUM_LINKS-1:0]                 go_stored;
  logic [NUM_LINKS-1:0]                 go_bypass;
  logic [NUM_LINKS-1:0]                 issue;
  logic [NUM_LINKS-1:0]                 issue_last;
  logic [NUM_LINKS-1:0]                 stored_last;
  logic [NUM_LINKS-1:0][1:0]            stored_beats;
  logic [NUM_LINKS-1:0][2:0]            stored_bank;
  logic [NUM_LINKS-1:0]                 bypass_complete;
  logic [NUM_LINKS-1:0]                 bypass_last;
  logic [NUM_LINKS-1:0][1:0]            bypass_beats;
  logic [NUM_LINKS-1:0][2:0]            bypass_bank;
  logic [NUM_LINKS-1:0][1:0]            issue_beats;
  logic [NUM_LINKS-1:0]                 issue_poison;
  logic [NUM_LINKS-1:0][ROW_BITS-1:0]   issue_row;

  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      logic stored_ready;
      logic bypass_ready;

      // Head entry as stored
      stored_last[l]  = line_q[l] == head_last_index_q[l];
      stored_beats[l] = stored_last[l] ? head_last_beats_q[l] : full_beats_q[l];
      stored_bank[l]  = (line_q[l] == '0) ? head_start_q[l] : bank_q[l];
      stored_ready    = space_q[l][SPACE_INDEX_BITS'(stored_beats[l])] & ~staged_next[stored_bank[l]];

      // A descriptor completed this cycle issues at once. Descriptors of a link complete in order,
      // so one that completes while the head is incomplete is the head, and none of its lines has
      // been read. Its readiness is tested conservatively, for a full line of space and, when it
      // was allocated in the same cycle, for every bank of the link. A read held back by this
      // goes out one cycle later from the stored head.
      bypass_complete[l] = complete_in[l] & ~head_complete_q[l];
      bypass_last[l]     = lines_in[l] == LINE_COUNT_BITS'(1);
      bypass_beats[l]    = bypass_last[l] ? last_beats_in[l] : full_beats_q[l];
      bypass_bank[l]     = alloc_in[l] ? start_bank_in[l] : head_start_q[l];
      bypass_ready       = space_q[l][SPACE_INDEX_BITS'(full_beats_q[l])]
                         & ~(alloc_in[l] ? |(staged_next & link_banks_q[l]) : staged_next[head_start_q[l]]);

      go_stored[l]  = (beats_left_q[l] == 2'd0) & head_complete_q[l] & stored_ready;
      go_bypass[l]  = (beats_left_q[l] == 2'd0) & bypass_complete[l] & bypass_ready;
      issue[l]      = go_stored[l] | go_bypass[l];
      issue_last[l] = (go_stored[l] & stored_last[l]) | (go_bypass[l] & bypass_last[l]);

      // Values for registers that load every cycle, chosen by a register
      issue_beats[l]  = head_complete_q[l] ? stored_beats[l] : bypass_beats[l];
      issue_poison[l] = head_complete_q[l] ? head_poison_q[l] : poison_in[l];
      issue_row[l]    = stl_row(head_q[l], line_q[l]);
    end
  end

  // READ COMMANDS
  // The bank takes the row and beat count only with tx_rd_en, so they load every cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_rd_en <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        tx_rd_en[b] <= (go_stored[bank_link_q[b]] & (stored_bank[bank_link_q[b]] == 3'(b)))
                     | (go_bypass[bank_link_q[b]] & (bypass_bank[bank_link_q[b]] == 3'(b)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      tx_rd_addr[b]  <= issue_row[bank_link_q[b]];
      tx_rd_beats[b] <= issue_beats[bank_link_q[b]];
    end
  end

  // HEAD UPDATE
  // On the last line the next entry becomes the head, with its fields from the file, or from the
  // descriptor inputs when it completes or is allocated in the same cycle. Both outcomes are built
  // first and issue_last picks one at the register.
  logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0]    complete_set;
  logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0]    next_select;
  logic [NUM_LINKS-1:0][ENTRY_BITS-1:0]      next_head;
  logic [NUM_LINKS-1:0]                      next_complete;
  logic [NUM_LINKS-1:0][LINE_COUNT_BITS-1:0] next_last_index;
  logic [NUM_LINKS-1:0][1:0]                 next_last_beats;
  logic [NUM_LINKS-1:0]                      next_poison;
  logic [NUM_LINKS-1:0][2:0]                 next_start;
  logic [NUM_LINKS-1:0]                      stay_complete;
  logic [NUM_LINKS-1:0][LINE_COUNT_BITS-1:0] stay_last_index;
  logic [NUM_LINKS-1:0][1:0]                 stay_last_beats;
  logic [NUM_LINKS-1:0]                      stay_poison;
  logic [NUM_LINKS-1:0][2:0]                 stay_start;

  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      logic next_alloc_now;
      logic next_complete_now;
      logic head_alloc_now;

      for (int e = 0; e < DESC_ENTRIES; e++) begin
        complete_set[l][e] = complete_in[l] & (entry_in[l] == ENTRY_BITS'(e));
      end
      next_head[l]      = (head_q[l] == LAST_ENTRY) ? '0 : head_q[l] + 1'b1;
      next_select[l]    = {head_select_q[l][DESC_ENTRIES-2:0], head_select_q[l][DESC_ENTRIES-1]};
      next_alloc_now    = alloc_in[l] & (entry_in[l] == next_head[l]);
      next_complete_now = complete_in[l] & (entry_in[l] == next_head[l]);
      head_alloc_now    = alloc_in[l] & (entry_in[l] == head_q[l]) & ~head_complete_q[l];

      // Next entry as head
      next_complete[l]   = |(complete_q[l] & next_select[l]) | next_complete_now;
      next_last_index[l] = lines_in[l] - 1'b1;
      next_last_beats[l] = last_beats_in[l];
      next_poison[l]     = poison_in[l];
      next_start[l]      = start_bank_in[l];
      if (!next_complete_now) begin
        next_last_index[l] = '0;
        next_last_beats[l] = '0;
        next_poison[l]     = 1'b0;
        for (int e = 0; e < DESC_ENTRIES; e++) begin
          next_last_index[l] = next_last_index[l] | ({LINE_COUNT_BITS{next_select[l][e]}} & last_index_q[l][e]);
          next_last_beats[l] = next_last_beats[l] | ({2{next_select[l][e]}} & last_beats_q[l][e]);
          next_poison[l]     = next_poison[l] | (next_select[l][e] & poison_q[l][e]);
        end
      end
      if (!next_alloc_now) begin
        next_start[l] = '0;
        for (int e = 0; e < DESC_ENTRIES; e++) begin
          next_start[l] = next_start[l] | ({3{next_select[l][e]}} & start_bank_q[l][e]);
        end
      end

      // Same head
      stay_complete[l]   = head_complete_q[l] | bypass_complete[l];
      stay_last_index[l] = bypass_complete[l] ? lines_in[l] - 1'b1 : head_last_index_q[l];
      stay_last_beats[l] = bypass_complete[l] ? last_beats_in[l] : head_last_beats_q[l];
      stay_poison[l]     = bypass_complete[l] ? poison_in[l] : head_poison_q[l];
      stay_start[l]      = head_alloc_now ? start_bank_in[l] : head_start_q[l];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_q      <= '0;
      head_q          <= '0;
      head_select_q   <= {NUM_LINKS{DESC_ENTRIES'(1)}};
      head_complete_q <= '0;
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        if (issue_last[l]) begin
          complete_q[l]      <= (complete_q[l] | complete_set[l]) & ~head_select_q[l];
          head_q[l]          <= next_head[l];
          head_select_q[l]   <= next_select[l];
          head_complete_q[l] <= next_complete[l];
        end else begin
          complete_q[l]      <= complete_q[l] | complete_set[l];
          head_complete_q[l] <= stay_complete[l];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_last_index_q <= '0;
      head_last_beats_q <= '0;
      head_poison_q     <= '0;
      head_start_q      <= '0;
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        head_last_index_q[l] <= issue_last[l] ? next_last_index[l] : stay_last_index[l];
        head_last_beats_q[l] <= issue_last[l] ? next_last_beats[l] : stay_last_beats[l];
        head_poison_q[l]     <= issue_last[l] ? next_poison[l] : stay_poison[l];
        head_start_q[l]      <= issue_last[l] ? next_start[l] : stay_start[l];
      end
    end
  end

  // LINE AND BANK OF THE HEAD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_q        <= '0;
      bank_q        <= '0;
      beats_left_q  <= '0;
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        if (go_stored[l]) begin
          beats_left_q[l] <= stored_beats[l];
          bank_q[l]       <= successor_q[l][stored_bank[l]];
          line_q[l]       <= stored_last[l] ? '0 : line_q[l] + 1'b1;
        end else if (go_bypass[l]) begin
          beats_left_q[l] <= bypass_beats[l];
          bank_q[l]       <= successor_q[l][bypass_bank[l]];
          line_q[l]       <= bypass_last[l] ? '0 : LINE_COUNT_BITS'(1);
        end else if (beats_left_q[l] != 2'd0) begin
          beats_left_q[l] <= beats_left_q[l] - 1'b1;
        end
      end
    end
  end

  // EGRESS SPACE
  // Bit i of space_q is set while at least i+1 egress entries are unreserved. A read shifts it
  // down by its beats and a release shifts a one in, so the late issue decision meets no carry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space_q <= '1;
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        logic [4:0][EGRESS_DEPTH-1:0] down;      // space_q shifted down by 0 to 4
        logic [3:0][EGRESS_DEPTH-1:0] after;     // after a read of 1 to 4 beats and any release
        logic [EGRESS_DEPTH-1:0]      after_stored;
        logic [EGRESS_DEPTH-1:0]      after_bypass;
        logic [EGRESS_DEPTH-1:0]      after_idle;

        for (int k = 0; k <= 4; k++) begin
          down[k] = space_q[l] >> k;
        end
        for (int k = 0; k < 4; k++) begin
          after[k] = egress_release[l] ? down[k] : down[k+1];
        end
        after_stored = after[stored_beats[l]];
        after_bypass = after[bypass_beats[l]];
        after_idle   = egress_release[l] ? {space_q[l][EGRESS_DEPTH-2:0], 1'b1} : space_q[l];

        if (go_stored[l]) begin
          space_q[l] <= after_stored;
        end else if (go_bypass[l]) begin
          space_q[l] <= after_bypass;
        end else begin
          space_q[l] <= after_idle;
        end
      end
    end
  end

  // FREE STORAGE
  // Freed entries and lines count one cycle late, from the registered pulses, so the issue decision
  // feeds no adder. The counts therefore lag freed_desc and freed_line by one cycle.
  logic [NUM_LINKS-1:0][ENTRY_BITS-1:0]     free_desc_q;
  logic [NUM_LINKS-1:0][LINE_FREE_BITS-1:0] free_line_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_desc_q <= {NUM_LINKS{ALL_ENTRIES}};
      free_line_q <= {NUM_LINKS{ALL_LINES}};
      freed_desc  <= '0;
      freed_line  <= '0;
      tx_busy     <= '0;
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        free_desc_q[l] <= free_desc_q[l]
                        - ENTRY_BITS'(alloc_in[l])
                        + ENTRY_BITS'(freed_desc[l]);
        free_line_q[l] <= free_line_q[l]
                        - (complete_in[l] ? LINE_FREE_BITS'(lines_in[l]) : '0)
                        + LINE_FREE_BITS'(freed_line[l]);
        freed_desc[l]  <= issue[l] & issue_last[l];
        freed_line[l]  <= issue[l];
        tx_busy[l]     <= free_desc_q[l] != ALL_ENTRIES;
      end
    end
  end

  assign txd_free_count      = free_desc_q;
  assign txd_line_free_count = free_line_q;

  // BEAT METADATA
  // Beat k of a read made at edge c leaves the bank at edge c+3+k, so three stages follow the generator.
  localparam int META_STAGES = BANK_OUTPUT_EDGES + 1;

  logic [NUM_LINKS-1:0]                  last_line_q;
  logic [NUM_LINKS-1:0]                  line_poison_q;
  logic [META_STAGES-1:0][NUM_LINKS-1:0] meta_valid_q;
  logic [META_STAGES-1:0][NUM_LINKS-1:0] meta_sop_q;
  logic [META_STAGES-1:0][NUM_LINKS-1:0] meta_eop_q;
  logic [META_STAGES-1:0][NUM_LINKS-1:0] meta_poison_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_line_q   <= '0;
      line_poison_q <= '0;
      meta_valid_q  <= '0;
      meta_sop_q    <= '0;
      meta_eop_q    <= '0;
      meta_poison_q <= '0;
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        if (issue[l]) begin
          last_line_q[l]      <= issue_last[l];
          line_poison_q[l]    <= issue_poison[l];
          meta_valid_q[0][l]  <= 1'b1;
          meta_sop_q[0][l]    <= line_q[l] == '0;
          meta_eop_q[0][l]    <= issue_last[l] & (issue_beats[l] == 2'd0);
          meta_poison_q[0][l] <= issue_poison[l];
        end else begin
          meta_valid_q[0][l]  <= beats_left_q[l] != 2'd0;
          meta_sop_q[0][l]    <= 1'b0;
          meta_eop_q[0][l]    <= last_line_q[l] & (beats_left_q[l] == 2'd1);
          meta_poison_q[0][l] <= line_poison_q[l] & (beats_left_q[l] != 2'd0);
        end
      end
      for (int d = 1; d < META_STAGES; d++) begin
        meta_valid_q[d]  <= meta_valid_q[d-1];
        meta_sop_q[d]    <= meta_sop_q[d-1];
        meta_eop_q[d]    <= meta_eop_q[d-1];
        meta_poison_q[d] <= meta_poison_q[d-1];
      end
    end
  end

  assign tx_beat_valid  = meta_valid_q[META_STAGES-1];
  assign tx_beat_sop    = meta_sop_q[META_STAGES-1];
  assign tx_beat_eop    = meta_eop_q[META_STAGES-1];
  assign tx_beat_poison = meta_poison_q[META_STAGES-1];

endmodule
