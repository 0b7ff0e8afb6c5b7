// Transmit descriptor sets, ordering by age and class, and bank read scheduling against egress space.
module stl_tx_sched
  import stl_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // CONFIGURATION
  input  logic [1:0]                             cfg_bifurcation,
  input  logic [NUM_BANKS-1:0]                   cfg_bank_enable,
  input  logic [NUM_BANKS-1:0][1:0]              cfg_bank_link,

  // LINK STATE AND LINK-LAYER CREDITS
  input  logic [NUM_LINKS-1:0]                   link_up_q,
  input  logic [NUM_LINKS*NUM_CLASSES-1:0]       lnk_tx_credit,       // bit 3l+c: class c of link l

  // DESCRIPTORS FROM BOTH STL_FABRIC_IN
  input  logic [NUM_PORTS-1:0][NUM_LINKS-1:0]    txd_alloc,
  input  logic [NUM_PORTS-1:0][NUM_LINKS-1:0][ENTRY_BITS-1:0] txd_entry,
  input  logic [NUM_PORTS-1:0][NUM_LINKS-1:0][1:0] txd_class,
  input  logic [NUM_PORTS-1:0][NUM_LINKS-1:0]    txd_complete,
  input  logic [NUM_PORTS-1:0][NUM_LINKS-1:0][LINE_COUNT_BITS-1:0] txd_lines,
  input  logic [NUM_PORTS-1:0][NUM_LINKS-1:0][1:0] txd_last_beats,
  input  logic [NUM_PORTS-1:0][NUM_LINKS-1:0][2:0] txd_start_bank,
  input  logic [NUM_PORTS-1:0][NUM_LINKS-1:0]    txd_poison,
  input  logic [NUM_PORTS-1:0][NUM_LINKS-1:0]    inbound_open,

  // WRITE COMMANDS OF BOTH PORTS
  input  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]    tx_wr_en,

  // BANK READ COMMANDS
  output logic [NUM_BANKS-1:0]                   tx_rd_en,
  output logic [NUM_BANKS-1:0][ROW_BITS-1:0]     tx_rd_addr,
  output logic [NUM_BANKS-1:0][1:0]              tx_rd_beats,

  // BEAT METADATA AND EGRESS
  output logic [NUM_LINKS-1:0]                   tx_beat_valid,
  output logic [NUM_LINKS-1:0]                   tx_beat_sop,
  output logic [NUM_LINKS-1:0]                   tx_beat_eop,
  output logic [NUM_LINKS-1:0]                   tx_beat_poison,
  input  logic [NUM_LINKS-1:0]                   egress_release,
  input  logic [NUM_LINKS-1:0]                   egress_busy,

  // FREED STORAGE AND LINK STATE
  output logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0] txd_entry_free,
  output logic [NUM_LINKS-1:0][ROW_BITS-1:0]     txd_line_free_count,
  output logic [NUM_LINKS-1:0]                   freed_desc,
  output logic [NUM_LINKS-1:0][1:0]              freed_class,
  output logic [NUM_LINKS-1:0][LINE_COUNT_BITS-1:0] freed_lines,
  output logic [NUM_LINKS-1:0]                   link_flush,
  output logic [NUM_LINKS-1:0]                   tx_busy
);

  localparam int LINE_FREE_BITS   = ROW_BITS;
  localparam int SPACE_INDEX_BITS = $clog2(EGRESS_DEPTH);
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
  // A link belongs to one port and the other port drives zero for it. A link allocates and
  // completes in the same cycle only for one line, so one entry number serves both.
  logic [NUM_LINKS-1:0]                      alloc_in;
  logic [NUM_LINKS-1:0]                      complete_in;
  logic [NUM_LINKS-1:0][ENTRY_BITS-1:0]      entry_in;
  logic [NUM_LINKS-1:0][1:0]                 class_in;
  logic [NUM_LINKS-1:0][LINE_COUNT_BITS-1:0] lines_in;
  logic [NUM_LINKS-1:0][1:0]                 last_beats_in;
  logic [NUM_LINKS-1:0][2:0]                 start_bank_in;
  logic [NUM_LINKS-1:0]                      poison_in;
  logic [NUM_LINKS-1:0]                      open_in;

  assign alloc_in      = txd_alloc[0] | txd_alloc[1];
  assign complete_in   = txd_complete[0] | txd_complete[1];
  assign entry_in      = txd_entry[0] | txd_entry[1];
  assign class_in      = txd_class[0] | txd_class[1];
  assign lines_in      = txd_lines[0] | txd_lines[1];
  assign last_beats_in = txd_last_beats[0] | txd_last_beats[1];
  assign start_bank_in = txd_start_bank[0] | txd_start_bank[1];
  assign poison_in     = txd_poison[0] | txd_poison[1];
  assign open_in       = inbound_open[0] | inbound_open[1];

  // LINK-LAYER CREDITS
  // A registered flag for a nonzero count keeps the comparator out of the select.
  logic [NUM_LINKS*NUM_CLASSES-1:0]                          credit_pulse_q;
  logic [NUM_LINKS-1:0][NUM_CLASSES-1:0][LINK_CREDIT_BITS-1:0] credit_count_q;
  logic [NUM_LINKS-1:0][NUM_CLASSES-1:0]                     credit_ready_q;
  logic [NUM_LINKS-1:0][NUM_CLASSES-1:0]                     credit_spend;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pulse_q <= '0;
      credit_count_q <= '0;
      credit_ready_q <= '0;
    end else begin
      credit_pulse_q <= lnk_tx_credit;
      for (int l = 0; l < NUM_LINKS; l++) begin
        for (int c = 0; c < NUM_CLASSES; c++) begin
          logic                        grant;
          logic [LINK_CREDIT_BITS-1:0] kept;
          logic [LINK_CREDIT_BITS-1:0] spent;
          grant = credit_pulse_q[NUM_CLASSES*l + c];
          kept  = credit_count_q[l][c] + LINK_CREDIT_BITS'(grant);
          spent = kept - 1'b1;
          if (!link_up_q[l]) begin
            credit_count_q[l][c] <= '0;
            credit_ready_q[l][c] <= 1'b0;
          end else begin
            credit_count_q[l][c] <= credit_spend[l][c] ? spent : kept;
            credit_ready_q[l][c] <= credit_spend[l][c]
                                  ? grant | (credit_count_q[l][c][LINK_CREDIT_BITS-1:1] != '0)
                                  : grant | (credit_count_q[l][c] != '0);
          end
        end
      end
    end
  end

  // DESCRIPTOR SETS
  // valid_q holds an entry's storage from allocation until its last line is read or it is
  // discarded. pend_q holds it in the ordering set until it is selected. older_q[e][k] is set
  // while pending entry k arrived before pending entry e.
  logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0]                      valid_q;
  logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0]                      pend_q;
  logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0]                      complete_q;
  logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0][1:0]                 class_q;
  logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0][LINE_COUNT_BITS-1:0] last_index_q;   // lines minus one
  logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0][1:0]                 last_beats_q;
  logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0][2:0]                 start_bank_q;
  logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0]                      poison_q;
  logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0][DESC_ENTRIES-1:0]    older_q;

  // Entry fields as they stand this cycle, with the descriptor inputs applied
  logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0]                      alloc_hit;
  logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0]                      complete_now;
  logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0][1:0]                 class_now;
  logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0][LINE_COUNT_BITS-1:0] last_index_now;
  logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0][1:0]                 last_beats_now;
  logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0][2:0]                 start_now;
  logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0]                      poison_now;

  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      for (int e = 0; e < DESC_ENTRIES; e++) begin
        logic entry_match;
        logic complete_hit;
        entry_match  = entry_in[l] == ENTRY_BITS'(e);
        alloc_hit[l][e] = alloc_in[l] & entry_match;
        complete_hit    = complete_in[l] & entry_match;
        complete_now[l][e]   = complete_q[l][e] | complete_hit;
        class_now[l][e]      = alloc_hit[l][e] ? class_in[l] : class_q[l][e];
        start_now[l][e]      = alloc_hit[l][e] ? start_bank_in[l] : start_bank_q[l][e];
        last_index_now[l][e] = complete_hit ? lines_in[l] - 1'b1 : last_index_q[l][e];
        last_beats_now[l][e] = complete_hit ? last_beats_in[l] : last_beats_q[l][e];
        poison_now[l][e]     = complete_hit ? poison_in[l] : poison_q[l][e];
      end
    end
  end

  // HEADS
  // Posted requests and completions are never passed, and a non-posted request passes nothing,
  // so at most two entries can be selected: the oldest pending entry when it is non-posted (A),
  // and the oldest posted or completion entry (B). Both are kept with their fields in registers,
  // the first head and the posted-or-completion head, so that the select reads no entry file.
  typedef struct packed {
    logic [ENTRY_BITS-1:0]      entry;
    logic [ROW_BITS-1:0]        row;          // row of line 0
    logic                       complete;
    logic [1:0]                 tlp_class;
    logic [LINE_COUNT_BITS-1:0] last_index;
    logic [1:0]                 last_beats;
    logic [2:0]                 start;
    logic                       poison;
  } head_t;

  function automatic head_t head_of(input logic [DESC_ENTRIES-1:0]                      select,
                                    input logic [DESC_ENTRIES-1:0]                      complete,
                                    input logic [DESC_ENTRIES-1:0][1:0]                 tlp_class,
                                    input logic [DESC_ENTRIES-1:0][LINE_COUNT_BITS-1:0] last_index,
                                    input logic [DESC_ENTRIES-1:0][1:0]                 last_beats,
                                    input logic [DESC_ENTRIES-1:0][2:0]                 start,
                                    input logic [DESC_ENTRIES-1:0]                      poison);
    head_t head;
    head = '0;
    for (int e = 0; e < DESC_ENTRIES; e++) begin
      if (select[e]) begin
        head.entry      = head.entry | ENTRY_BITS'(e);
        head.row        = head.row | stl_row(ENTRY_BITS'(e), '0);
        head.complete   = head.complete | complete[e];
        head.tlp_class  = head.tlp_class | tlp_class[e];
        head.last_index = head.last_index | last_index[e];
        head.last_beats = head.last_beats | last_beats[e];
        head.start      = head.start | start[e];
        head.poison     = head.poison | poison[e];
      end
    end
    return head;
  endfunction

  logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0] first_q;         // oldest pending entry, one-hot or zero
  logic [NUM_LINKS-1:0]                   first_any_q;
  logic [NUM_LINKS-1:0]                   first_np_q;      // and it is non-posted
  head_t [NUM_LINKS-1:0]                  first_head_q;
  logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0] pc_q;            // oldest pending posted or completion entry
  logic [NUM_LINKS-1:0]                   pc_any_q;
  head_t [NUM_LINKS-1:0]                  pc_head_q;

  // Copies of the three flags for the wide field selects, which keep their load off the select
  logic [NUM_LINKS-1:0]                   first_any_fields_q;
  logic [NUM_LINKS-1:0]                   first_np_fields_q;
  logic [NUM_LINKS-1:0]                   pc_any_fields_q;

  // CURRENT TLP
  logic [NUM_LINKS-1:0]                      cur_valid_q;
  logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0]    cur_select_q;       // its entry, one-hot
  logic [NUM_LINKS-1:0][1:0]                 cur_class_q;
  logic [NUM_LINKS-1:0][ROW_BITS-1:0]        cur_base_row_q;     // row of line 0
  logic [NUM_LINKS-1:0][LINE_COUNT_BITS-1:0] cur_line_q;         // next line
  logic [NUM_LINKS-1:0][LINE_COUNT_BITS-1:0] cur_last_index_q;
  logic [NUM_LINKS-1:0][1:0]                 cur_last_beats_q;
  logic [NUM_LINKS-1:0][2:0]                 cur_bank_q;         // bank of the next line
  logic [NUM_LINKS-1:0]                      cur_poison_q;
  logic [NUM_LINKS-1:0][1:0]                 beats_left_q;       // beats of the last read still to come
  logic [NUM_LINKS-1:0][EGRESS_DEPTH-1:0]    space_q;            // unreserved egress entries, thermometer code
  logic [NUM_LINKS-1:0]                      flush_q;            // stale entries left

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

  // CANDIDATES
  // A head stored in registers, or a descriptor allocated in this cycle when nothing older of its
  // kind is pending. A candidate that completes in this cycle takes its fields from the inputs.
  logic [NUM_LINKS-1:0]                      discard_mode;
  logic [NUM_LINKS-1:0]                      new_pc;            // the new descriptor is posted or completion
  logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0]    a_select;
  logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0]    b_select;
  logic [NUM_LINKS-1:0]                      a_complete;
  logic [NUM_LINKS-1:0]                      b_complete;
  logic [NUM_LINKS-1:0][1:0]                 b_class;
  logic [NUM_LINKS-1:0][LINE_COUNT_BITS-1:0] a_last_index;
  logic [NUM_LINKS-1:0][LINE_COUNT_BITS-1:0] b_last_index;
  logic [NUM_LINKS-1:0][1:0]                 a_last_beats;
  logic [NUM_LINKS-1:0][1:0]                 b_last_beats;
  logic [NUM_LINKS-1:0][2:0]                 a_start;
  logic [NUM_LINKS-1:0][2:0]                 b_start;
  logic [NUM_LINKS-1:0]                      a_poison;
  logic [NUM_LINKS-1:0]                      b_poison;
  logic [NUM_LINKS-1:0][ROW_BITS-1:0]        a_row;
  logic [NUM_LINKS-1:0][ROW_BITS-1:0]        b_row;

  assign discard_mode = ~link_up_q | flush_q;

  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      logic a_new;
      logic b_new;
      logic a_new_fields;
      logic b_new_fields;
      logic a_stored_complete;
      logic b_stored_complete;
      logic [ROW_BITS-1:0] new_row;

      new_pc[l] = class_in[l] != CLASS_NONPOSTED;
      a_new     = ~first_any_q[l] & alloc_in[l] & ~new_pc[l];
      b_new     = ~pc_any_q[l] & alloc_in[l] & new_pc[l];
      a_new_fields = ~first_any_fields_q[l] & alloc_in[l] & ~new_pc[l];
      b_new_fields = ~pc_any_fields_q[l] & alloc_in[l] & new_pc[l];
      new_row   = stl_row(entry_in[l], '0);

      a_stored_complete = first_np_q[l] & first_head_q[l].complete;
      b_stored_complete = pc_any_q[l] & pc_head_q[l].complete;
      a_complete[l] = a_stored_complete
                    | (complete_in[l] & (first_np_q[l] ? entry_in[l] == first_head_q[l].entry : a_new));
      b_complete[l] = b_stored_complete
                    | (complete_in[l] & (pc_any_q[l] ? entry_in[l] == pc_head_q[l].entry : b_new));

      a_select[l]     = first_np_fields_q[l] ? first_q[l] : ({DESC_ENTRIES{a_new_fields}} & alloc_hit[l]);
      a_start[l]      = first_np_fields_q[l] ? first_head_q[l].start : start_bank_in[l];
      a_row[l]        = first_np_fields_q[l] ? first_head_q[l].row : new_row;
      a_last_index[l] = a_stored_complete ? first_head_q[l].last_index : lines_in[l] - 1'b1;
      a_last_beats[l] = a_stored_complete ? first_head_q[l].last_beats : last_beats_in[l];
      a_poison[l]     = a_stored_complete ? first_head_q[l].poison : poison_in[l];

      b_select[l]     = pc_any_fields_q[l] ? pc_q[l] : ({DESC_ENTRIES{b_new_fields}} & alloc_hit[l]);
      b_class[l]      = pc_any_q[l] ? pc_head_q[l].tlp_class : class_in[l];
      b_start[l]      = pc_any_fields_q[l] ? pc_head_q[l].start : start_bank_in[l];
      b_row[l]        = pc_any_fields_q[l] ? pc_head_q[l].row : new_row;
      b_last_index[l] = b_stored_complete ? pc_head_q[l].last_index : lines_in[l] - 1'b1;
      b_last_beats[l] = b_stored_complete ? pc_head_q[l].last_beats : last_beats_in[l];
      b_poison[l]     = b_stored_complete ? pc_head_q[l].poison : poison_in[l];
    end
  end

  // SELECT AND ISSUE
  // A link with no current TLP selects A when it is complete and has a link-layer credit, else B
  // on the same terms, and spends the credit. The selected TLP reads its first line in the same
  // cycle when the egress has room and its bank is free, else it waits as the current TLP.
  logic [NUM_LINKS-1:0]                 pick_a;
  logic [NUM_LINKS-1:0]                 pick_b;
  logic [NUM_LINKS-1:0]                 can_read;
  logic [NUM_LINKS-1:0]                 cur_last;
  logic [NUM_LINKS-1:0]                 a_last;
  logic [NUM_LINKS-1:0]                 b_last;
  logic [NUM_LINKS-1:0][1:0]            cur_beats;
  logic [NUM_LINKS-1:0][1:0]            a_beats;
  logic [NUM_LINKS-1:0][1:0]            b_beats;
  logic [NUM_LINKS-1:0]                 go_cur;
  logic [NUM_LINKS-1:0]                 go_a;
  logic [NUM_LINKS-1:0]                 go_b;
  logic [NUM_LINKS-1:0]                 issue;
  logic [NUM_LINKS-1:0]                 issue_last;
  logic [NUM_LINKS-1:0][1:0]            issue_beats;
  logic [NUM_LINKS-1:0]                 issue_poison;
  logic [NUM_LINKS-1:0]                 issue_sop;
  logic [NUM_LINKS-1:0][ROW_BITS-1:0]   issue_row;

  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      logic a_eligible;
      logic b_eligible;
      logic selecting;
      logic cur_ready;
      logic a_ready;
      logic b_ready;

      a_eligible = a_complete[l] & credit_ready_q[l][CLASS_NONPOSTED];
      b_eligible = b_complete[l]
                 & ((b_class[l] == CLASS_COMPLETION) ? credit_ready_q[l][CLASS_COMPLETION]
                                                     : credit_ready_q[l][CLASS_POSTED]);
      selecting  = ~cur_valid_q[l] & ~discard_mode[l];
      pick_a[l]  = selecting & a_eligible;
      pick_b[l]  = selecting & ~a_eligible & b_eligible;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        credit_spend[l][c] = (pick_a[l] & (c == int'(CLASS_NONPOSTED)))
                           | (pick_b[l] & (b_class[l] == 2'(c)));
      end

      cur_last[l]  = cur_line_q[l] == cur_last_index_q[l];
      a_last[l]    = a_last_index[l] == '0;
      b_last[l]    = b_last_index[l] == '0;
      cur_beats[l] = cur_last[l] ? cur_last_beats_q[l] : full_beats_q[l];
      a_beats[l]   = a_last[l] ? a_last_beats[l] : full_beats_q[l];
      b_beats[l]   = b_last[l] ? b_last_beats[l] : full_beats_q[l];
      cur_ready    = space_q[l][SPACE_INDEX_BITS'(cur_beats[l])] & ~staged_next[cur_bank_q[l]];
      a_ready      = space_q[l][SPACE_INDEX_BITS'(a_beats[l])] & ~staged_next[a_start[l]];
      b_ready      = space_q[l][SPACE_INDEX_BITS'(b_beats[l])] & ~staged_next[b_start[l]];

      can_read[l]   = (beats_left_q[l] == 2'd0) & ~discard_mode[l];
      go_cur[l]     = can_read[l] & cur_valid_q[l] & cur_ready;
      go_a[l]       = can_read[l] & pick_a[l] & a_ready;
      go_b[l]       = can_read[l] & pick_b[l] & b_ready;
      issue[l]      = go_cur[l] | go_a[l] | go_b[l];
      issue_last[l] = (go_cur[l] & cur_last[l]) | (go_a[l] & a_last[l]) | (go_b[l] & b_last[l]);

      // Values for registers that load every cycle
      if (cur_valid_q[l]) begin
        issue_beats[l]  = cur_beats[l];
        issue_poison[l] = cur_poison_q[l];
        issue_sop[l]    = cur_line_q[l] == '0;
        issue_row[l]    = cur_base_row_q[l] + ROW_BITS'(cur_line_q[l]);
      end else if (a_eligible) begin
        issue_beats[l]  = a_beats[l];
        issue_poison[l] = a_poison[l];
        issue_sop[l]    = 1'b1;
        issue_row[l]    = a_row[l];
      end else begin
        issue_beats[l]  = b_beats[l];
        issue_poison[l] = b_poison[l];
        issue_sop[l]    = 1'b1;
        issue_row[l]    = b_row[l];
      end
    end
  end

  // READ COMMANDS
  // The bank takes the row and beat count only with tx_rd_en, so they load every cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_rd_en <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        logic [1:0] link;
        link = bank_link_q[b];
        tx_rd_en[b] <= (go_cur[link] & (cur_bank_q[link] == 3'(b)))
                     | (go_a[link] & (a_start[link] == 3'(b)))
                     | (go_b[link] & (b_start[link] == 3'(b)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      tx_rd_addr[b]  <= issue_row[bank_link_q[b]];
      tx_rd_beats[b] <= issue_beats[bank_link_q[b]];
    end
  end

  // FLUSH
  // A down or flushing link selects and reads nothing. It discards one TLP per cycle, first the
  // current one and then the oldest pending entry once complete (a TLP cut off at link down is
  // closed by stl_fabric_in), and returns its storage. Only the entries that the link held while
  // lnk_up was low are flushed. A TLP that arrives after the rise is younger than all of them, so
  // it waits behind them and is kept, and the flush ends as the last of them is dropped.
  logic [NUM_LINKS-1:0]                   drop_cur;
  logic [NUM_LINKS-1:0]                   drop_first;
  logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0] stale_q;          // entries held while the link was down
  logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0] stale_next;

  assign drop_cur   = discard_mode & cur_valid_q;
  assign drop_first = discard_mode & ~cur_valid_q & first_any_q & {first_head_q[3].complete,
                                                                  first_head_q[2].complete,
                                                                  first_head_q[1].complete,
                                                                  first_head_q[0].complete};

  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      logic [DESC_ENTRIES-1:0] held;
      logic [DESC_ENTRIES-1:0] dropped;
      held    = {DESC_ENTRIES{~link_up_q[l]}} & (valid_q[l] | alloc_hit[l]);
      dropped = ({DESC_ENTRIES{drop_cur[l]}} & cur_select_q[l])
              | ({DESC_ENTRIES{drop_first[l]}} & first_q[l]);
      stale_next[l] = (stale_q[l] | held) & ~dropped;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_q <= '0;
      flush_q <= '0;
    end else begin
      stale_q <= stale_next;
      for (int l = 0; l < NUM_LINKS; l++) begin
        flush_q[l] <= |stale_next[l];
      end
    end
  end

  // ORDERING SET UPDATE
  // The next heads are built for each outcome from registered state, and the select only chooses
  // between them. second and second_pc are the oldest entries after first_q and pc_q.
  logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0] leave;
  logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0] released;      // storage freed
  logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0] first_next;
  logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0] pc_next;
  logic [NUM_LINKS-1:0]                   first_any_next;
  logic [NUM_LINKS-1:0]                   first_np_next;
  logic [NUM_LINKS-1:0]                   pc_any_next;
  head_t [NUM_LINKS-1:0]                  first_head_next;
  head_t [NUM_LINKS-1:0]                  pc_head_next;

  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      logic [DESC_ENTRIES-1:0] pc_pending;
      logic [DESC_ENTRIES-1:0] second;
      logic [DESC_ENTRIES-1:0] second_pc;
      logic [DESC_ENTRIES-1:0] new_pc_entry;
      logic [DESC_ENTRIES-1:0] first_keep;
      logic [DESC_ENTRIES-1:0] first_drop;
      logic [DESC_ENTRIES-1:0] pc_keep;
      logic [DESC_ENTRIES-1:0] pc_drop;
      logic                    remove_first;
      logic                    remove_pc;
      head_t                   first_keep_head;
      head_t                   first_drop_head;
      head_t                   pc_keep_head;
      head_t                   pc_drop_head;

      for (int e = 0; e < DESC_ENTRIES; e++) begin
        pc_pending[e] = pend_q[l][e] & (class_q[l][e] != CLASS_NONPOSTED);
      end
      for (int e = 0; e < DESC_ENTRIES; e++) begin
        second[e]    = pend_q[l][e] & ~first_q[l][e] & ~|(older_q[l][e] & ~first_q[l]);
        second_pc[e] = pc_pending[e] & ~pc_q[l][e] & ~|(older_q[l][e] & pc_pending & ~pc_q[l]);
      end
      new_pc_entry = new_pc[l] ? alloc_hit[l] : '0;

      first_keep = first_any_fields_q[l] ? first_q[l] : alloc_hit[l];
      first_drop = '0;
      if (first_any_fields_q[l]) begin
        first_drop = (|second) ? second : alloc_hit[l];
      end
      pc_keep = pc_any_fields_q[l] ? pc_q[l] : new_pc_entry;
      pc_drop = '0;
      if (pc_any_fields_q[l]) begin
        pc_drop = (|second_pc) ? second_pc : new_pc_entry;
      end

      first_keep_head = head_of(first_keep, complete_now[l], class_now[l], last_index_now[l],
                                last_beats_now[l], start_now[l], poison_now[l]);
      first_drop_head = head_of(first_drop, complete_now[l], class_now[l], last_index_now[l],
                                last_beats_now[l], start_now[l], poison_now[l]);
      pc_keep_head    = head_of(pc_keep, complete_now[l], class_now[l], last_index_now[l],
                                last_beats_now[l], start_now[l], poison_now[l]);
      pc_drop_head    = head_of(pc_drop, complete_now[l], class_now[l], last_index_now[l],
                                last_beats_now[l], start_now[l], poison_now[l]);

      remove_first = pick_a[l] | (pick_b[l] & ~first_np_q[l]) | drop_first[l];
      remove_pc    = pick_b[l] | (drop_first[l] & ~first_np_q[l]);

      first_next[l]      = remove_first ? first_drop : first_keep;
      first_head_next[l] = remove_first ? first_drop_head : first_keep_head;
      first_any_next[l]  = remove_first ? |first_drop : |first_keep;
      first_np_next[l]   = remove_first ? |(first_drop & ~pc_pending & ~new_pc_entry)
                                        : |(first_keep & ~pc_pending & ~new_pc_entry);
      pc_next[l]         = remove_pc ? pc_drop : pc_keep;
      pc_head_next[l]    = remove_pc ? pc_drop_head : pc_keep_head;
      pc_any_next[l]     = remove_pc ? |pc_drop : |pc_keep;

      leave[l] = ({DESC_ENTRIES{pick_a[l]}} & a_select[l])
               | ({DESC_ENTRIES{pick_b[l]}} & b_select[l])
               | ({DESC_ENTRIES{drop_first[l]}} & first_q[l]);

      released[l] = ({DESC_ENTRIES{go_cur[l] & cur_last[l]}} & cur_select_q[l])
                  | ({DESC_ENTRIES{go_a[l] & a_last[l]}} & a_select[l])
                  | ({DESC_ENTRIES{go_b[l] & b_last[l]}} & b_select[l])
                  | ({DESC_ENTRIES{drop_cur[l]}} & cur_select_q[l])
                  | ({DESC_ENTRIES{drop_first[l]}} & first_q[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q            <= '0;
      pend_q             <= '0;
      complete_q         <= '0;
      older_q            <= '0;
      first_q            <= '0;
      first_any_q        <= '0;
      first_np_q         <= '0;
      first_head_q       <= '0;
      pc_q               <= '0;
      pc_any_q           <= '0;
      pc_head_q          <= '0;
      first_any_fields_q <= '0;
      first_np_fields_q  <= '0;
      pc_any_fields_q    <= '0;
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        valid_q[l]            <= (valid_q[l] | alloc_hit[l]) & ~released[l];
        pend_q[l]             <= (pend_q[l] | alloc_hit[l]) & ~leave[l];
        complete_q[l]         <= complete_now[l] & ~released[l];
        first_q[l]            <= first_next[l];
        first_any_q[l]        <= first_any_next[l];
        first_np_q[l]         <= first_np_next[l];
        first_head_q[l]       <= first_head_next[l];
        pc_q[l]               <= pc_next[l];
        pc_any_q[l]           <= pc_any_next[l];
        pc_head_q[l]          <= pc_head_next[l];
        first_any_fields_q[l] <= first_any_next[l];
        first_np_fields_q[l]  <= first_np_next[l];
        pc_any_fields_q[l]    <= pc_any_next[l];
        for (int e = 0; e < DESC_ENTRIES; e++) begin
          if (alloc_hit[l][e]) begin
            older_q[l][e] <= pend_q[l] & ~leave[l];
          end else begin
            older_q[l][e] <= older_q[l][e] & ~leave[l];
          end
        end
      end
    end
  end

  // The fields have a reset although only valid entries are read, because the heads are built
  // from them and would carry an unknown from power-up into the netlist's registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_q      <= '0;
      start_bank_q <= '0;
      last_index_q <= '0;
      last_beats_q <= '0;
      poison_q     <= '0;
    end else begin
      class_q      <= class_now;
      start_bank_q <= start_now;
      last_index_q <= last_index_now;
      last_beats_q <= last_beats_now;
      poison_q     <= poison_now;
    end
  end

  // CURRENT TLP UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid_q      <= '0;
      cur_select_q     <= '0;
      cur_class_q      <= '0;
      cur_base_row_q   <= '0;
      cur_line_q       <= '0;
      cur_last_index_q <= '0;
      cur_last_beats_q <= '0;
      cur_bank_q       <= '0;
      cur_poison_q     <= '0;
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        if (drop_cur[l]) begin
          cur_valid_q[l] <= 1'b0;
        end else if (go_cur[l]) begin
          cur_valid_q[l] <= ~cur_last[l];
          cur_line_q[l]  <= cur_line_q[l] + 1'b1;
          cur_bank_q[l]  <= successor_q[l][cur_bank_q[l]];
        end else if (pick_a[l]) begin
          cur_valid_q[l]      <= ~(go_a[l] & a_last[l]);
          cur_select_q[l]     <= a_select[l];
          cur_class_q[l]      <= CLASS_NONPOSTED;
          cur_base_row_q[l]   <= a_row[l];
          cur_line_q[l]       <= LINE_COUNT_BITS'(go_a[l]);
          cur_last_index_q[l] <= a_last_index[l];
          cur_last_beats_q[l] <= a_last_beats[l];
          cur_bank_q[l]       <= go_a[l] ? successor_q[l][a_start[l]] : a_start[l];
          cur_poison_q[l]     <= a_poison[l];
        end else if (pick_b[l]) begin
          cur_valid_q[l]      <= ~(go_b[l] & b_last[l]);
          cur_select_q[l]     <= b_select[l];
          cur_class_q[l]      <= b_class[l];
          cur_base_row_q[l]   <= b_row[l];
          cur_line_q[l]       <= LINE_COUNT_BITS'(go_b[l]);
          cur_last_index_q[l] <= b_last_index[l];
          cur_last_beats_q[l] <= b_last_beats[l];
          cur_bank_q[l]       <= go_b[l] ? successor_q[l][b_start[l]] : b_start[l];
          cur_poison_q[l]     <= b_poison[l];
        end
      end
    end
  end

  // BEAT SPACING
  // The count runs on when the link goes down, so that the first read after the rise still waits
  // for the bank to finish the last one. read_cut_q marks the rest of that read as dropped.
  logic [NUM_LINKS-1:0] read_cut_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left_q <= '0;
      read_cut_q   <= '0;
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        if (issue[l]) begin
          beats_left_q[l] <= issue_beats[l];
        end else if (beats_left_q[l] != 2'd0) begin
          beats_left_q[l] <= beats_left_q[l] - 1'b1;
        end
        read_cut_q[l] <= (read_cut_q[l] | ~link_up_q[l]) & (beats_left_q[l] > 2'd1);
      end
    end
  end

  // EGRESS SPACE
  // Bit i of space_q is set while at least i+1 egress entries are unreserved. A read shifts it
  // down by its beats and a release shifts a one in, so the late issue decision meets no carry.
  // A down link has its egress emptied and every read in flight dropped, so all space comes back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space_q <= '1;
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        logic [4:0][EGRESS_DEPTH-1:0] down;      // space_q shifted down by 0 to 4
        logic [3:0][EGRESS_DEPTH-1:0] after;     // after a read of 1 to 4 beats and any release
        logic [EGRESS_DEPTH-1:0]      after_idle;

        for (int k = 0; k <= 4; k++) begin
          down[k] = space_q[l] >> k;
        end
        for (int k = 0; k < 4; k++) begin
          after[k] = egress_release[l] ? down[k] : down[k+1];
        end
        after_idle = egress_release[l] ? {space_q[l][EGRESS_DEPTH-2:0], 1'b1} : space_q[l];

        if (!link_up_q[l]) begin
          space_q[l] <= '1;
        end else if (go_cur[l]) begin
          space_q[l] <= after[cur_beats[l]];
        end else if (go_a[l]) begin
          space_q[l] <= after[a_beats[l]];
        end else if (go_b[l]) begin
          space_q[l] <= after[b_beats[l]];
        end else begin
          space_q[l] <= after_idle;
        end
      end
    end
  end

  // FREED STORAGE
  // The line count lags freed_lines by one cycle, so the issue decision feeds no adder.
  logic [NUM_LINKS-1:0][LINE_FREE_BITS-1:0] free_line_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_line_q <= {NUM_LINKS{ALL_LINES}};
      freed_desc  <= '0;
      freed_class <= '0;
      freed_lines <= '0;
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        free_line_q[l] <= free_line_q[l]
                        - (complete_in[l] ? LINE_FREE_BITS'(lines_in[l]) : '0)
                        + LINE_FREE_BITS'(freed_lines[l]);
        freed_desc[l]  <= issue_last[l] | drop_cur[l] | drop_first[l];
        if (drop_cur[l]) begin
          freed_class[l] <= cur_class_q[l];
          freed_lines[l] <= cur_last_index_q[l] - cur_line_q[l] + 1'b1;
        end else if (drop_first[l]) begin
          freed_class[l] <= first_head_q[l].tlp_class;
          freed_lines[l] <= first_head_q[l].last_index + 1'b1;
        end else begin
          freed_class[l] <= go_cur[l] ? cur_class_q[l] : (go_a[l] ? CLASS_NONPOSTED : b_class[l]);
          freed_lines[l] <= LINE_COUNT_BITS'(issue[l]);
        end
      end
    end
  end

  assign txd_entry_free      = ~valid_q;
  assign txd_line_free_count = free_line_q;
  assign link_flush          = flush_q;

  // BEAT METADATA
  // Beat k of a read made at edge c leaves the bank at edge c+3+k, so three stages follow the generator.
  // A link that goes down drops every stage and the beats still to come of its last read.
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
          meta_sop_q[0][l]    <= issue_sop[l];
          meta_eop_q[0][l]    <= issue_last[l] & (issue_beats[l] == 2'd0);
          meta_poison_q[0][l] <= issue_poison[l];
        end else begin
          meta_valid_q[0][l]  <= link_up_q[l] & ~read_cut_q[l] & (beats_left_q[l] != 2'd0);
          meta_sop_q[0][l]    <= 1'b0;
          meta_eop_q[0][l]    <= last_line_q[l] & (beats_left_q[l] == 2'd1);
          meta_poison_q[0][l] <= line_poison_q[l] & (beats_left_q[l] != 2'd0);
        end
      end
      for (int d = 1; d < META_STAGES; d++) begin
        meta_valid_q[d]  <= meta_valid_q[d-1] & link_up_q;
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

  // BUSY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_busy <= '0;
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        logic pipeline_busy;
        pipeline_busy = beats_left_q[l] != 2'd0;
        for (int d = 0; d < META_STAGES; d++) begin
          pipeline_busy = pipeline_busy | meta_valid_q[d][l];
        end
        tx_busy[l] <= (|valid_q[l]) | alloc_in[l] | open_in[l] | pipeline_busy | egress_busy[l];
      end
    end
  end

endmodule
