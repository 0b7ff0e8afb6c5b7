// Receive descriptor files, PCIe ordering, outbound credits and line grants.
module stl_rx_order
  import stl_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,

  // CONFIGURATION
  input  logic [1:0]                                 cfg_bifurcation,
  input  logic [NUM_LINKS-1:0]                       cfg_link_port,
  input  logic [NUM_BANKS-1:0]                       cfg_bank_enable,
  input  logic [NUM_BANKS-1:0][1:0]                  cfg_bank_link,

  // DESCRIPTORS FROM INGRESS
  input  logic [NUM_LINKS-1:0]                       desc_alloc,
  input  logic [NUM_LINKS-1:0][ENTRY_BITS-1:0]       desc_entry,
  input  logic [NUM_LINKS-1:0][1:0]                  desc_class,
  input  logic [NUM_LINKS-1:0]                       desc_ro,
  input  logic [NUM_LINKS-1:0]                       desc_ido,
  input  logic [NUM_LINKS-1:0][15:0]                 desc_id,
  input  logic [NUM_LINKS-1:0][2:0]                  desc_start_bank,
  input  logic [NUM_LINKS-1:0]                       desc_complete,
  input  logic [NUM_LINKS-1:0][ENTRY_BITS-1:0]       desc_complete_entry,
  input  logic [NUM_LINKS-1:0][LINE_COUNT_BITS-1:0]  desc_lines,
  output logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0]     entry_free,

  // BANK WRITE COMMANDS, FOR THE STAGING MIRROR
  input  logic [NUM_BANKS-1:0]                       rx_wr_en,
  input  logic [NUM_BANKS-1:0]                       rx_wr_last,

  // BANK READ COMMANDS
  output logic [NUM_BANKS-1:0]                       rx_rd_en,
  output logic [NUM_BANKS-1:0][ROW_BITS-1:0]         rx_rd_addr,

  // LINE METADATA PER PORT
  output logic [NUM_PORTS-1:0]                       meta_valid,
  output logic [NUM_PORTS-1:0]                       meta_sop,
  output logic [NUM_PORTS-1:0]                       meta_eop,
  output logic [NUM_PORTS-1:0][1:0]                  meta_class,
  output logic [NUM_PORTS-1:0][1:0]                  meta_link,

  // CREDITS AND INIT
  input  logic [NUM_PORTS-1:0]                       credit_in,
  input  logic [NUM_PORTS-1:0]                       init_hold,
  input  logic [NUM_PORTS-1:0]                       init_clear,
  input  logic [1:0]                                 reserve,

  // STATUS
  output logic [NUM_PORTS-1:0]                       out_idle,
  output logic [NUM_LINKS-1:0]                       rx_busy
);

  localparam int ENTRIES     = DESC_ENTRIES;
  localparam int COUNT_BITS  = 10;         // outbound line credits held per port
  localparam int DEBIT_KINDS = MAX_TLP_LINES + 1;

  // LINES AFTER THE FIRST
  function automatic logic [2:0] lines_to_left(input logic [MAX_TLP_LINES:1] lines);
    logic [2:0] left;
    left = '0;
    for (int k = 1; k <= MAX_TLP_LINES; k++) begin
      left = left | ({3{lines[k]}} & 3'(k - 1));
    end
    return left;
  endfunction

  // CONFIGURATION COPIES
  // The maps are registered here once, so that the select, grant and dequeue loop starts from
  // local flops and not from the register file at the west edge. They lag a configuration write
  // by one cycle, which is harmless because the links concerned are down and idle.
  logic [NUM_LINKS-1:0]                  link_port_q;
  logic [NUM_LINKS-1:0][NUM_BANKS-1:0]   link_banks;
  logic [NUM_BANKS-1:0][1:0]             bank_link_q;
  logic [NUM_BANKS-1:0]                  bank_enable_q;
  logic [NUM_SEGMENTS-1:0][1:0]          slot_owner_q;
  logic [NUM_PORTS-1:0][NUM_LINKS-1:0]   port_links;

  always_ff @(posedge clk) begin
    link_port_q   <= cfg_link_port;
    bank_link_q   <= cfg_bank_link;
    bank_enable_q <= cfg_bank_enable;
    for (int s = 0; s < NUM_SEGMENTS; s++) begin
      slot_owner_q[s] <= stl_segment_link(cfg_bifurcation, 2'(s));
    end
  end

  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        link_banks[l][b] = bank_enable_q[b] && (bank_link_q[b] == 2'(l));
      end
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        port_links[p][l] = (link_port_q[l] == 1'(p));
      end
    end
  end

  // PER-LINK SIGNALS SHARED WITH THE PORT ARBITERS
  logic [NUM_LINKS-1:0]                          has_candidate;
  logic [NUM_LINKS-1:0][MAX_TLP_LINES:1]         candidate_lines;
  logic [NUM_LINKS-1:0]                          dequeue;
  logic [NUM_LINKS-1:0]                          grant;
  logic [NUM_LINKS-1:0]                          line_request;
  logic [NUM_LINKS-1:0]                          current_valid_q;
  logic [NUM_LINKS-1:0]                          current_last_q;
  logic [NUM_LINKS-1:0]                          current_first_q;
  logic [NUM_LINKS-1:0][1:0]                     current_class_q;
  logic [NUM_LINKS-1:0][ROW_BITS-1:0]            current_row_q;
  logic [NUM_LINKS-1:0][NUM_BANKS-1:0]           current_bank_select_q;
  logic [NUM_LINKS-1:0][MAX_TLP_LINES:1]         enough_q;            // its port's flags
  logic [NUM_LINKS-1:0][MAX_TLP_LINES:1]         enough_reserved_q;
  logic [NUM_BANKS-1:0]                          staging_busy;

  // STAGING MIRROR
  // The mirror runs one edge ahead of the bank, so its next value is the occupancy that a read
  // granted now would meet at the SRAM.
  logic [NUM_BANKS-1:0] staging_q;
  logic [NUM_BANKS-1:0] staging_next;
  logic [NUM_BANKS-1:0] new_write;

  assign new_write = rx_wr_en & rx_wr_last;
  assign staging_next = (rx_rd_en & (staging_q | new_write)) | (~rx_rd_en & staging_q & new_write);
  assign staging_busy = staging_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_q <= '0;
    end else begin
      staging_q <= staging_next;
    end
  end

  // DESCRIPTOR FILES
  for (genvar l = 0; l < NUM_LINKS; l++) begin : g_link
    logic [ENTRIES-1:0]                   valid_q;
    logic [ENTRIES-1:0]                   reserved_q;
    logic [ENTRIES-1:0]                   complete_q;
    logic [ENTRIES-1:0][1:0]              class_q;
    logic [ENTRIES-1:0][15:0]             id_q;
    logic [ENTRIES-1:0][2:0]              start_bank_q;
    logic [ENTRIES-1:0][MAX_TLP_LINES:1]  lines_q;          // one-hot
    logic [ENTRIES-1:0]                   completion_q;
    logic [ENTRIES-1:0][ENTRIES-1:0]      dep_q;
    logic [ENTRIES-1:0][ENTRIES-1:0]      younger_q;        // [i][j], j < i: i came after j

    logic [ENTRIES-1:0]                   alloc_now;
    logic [ENTRIES-1:0]                   complete_now;
    logic [ENTRIES-1:0]                   blocked;
    logic [ENTRIES-1:0]                   credit_ready;
    logic [ENTRIES-1:0]                   eligible;
    logic [ENTRIES-1:0]                   file_candidate;
    logic [ENTRIES-1:0]                   candidate;
    logic                                 new_eligible;
    logic                                 new_candidate;
    logic [ENTRIES-1:0][ENTRIES-1:0]      older;
    logic [ENTRIES-1:0][ENTRIES-1:0]      new_dep;
    logic [ENTRIES-1:0]                   new_dep_row;
    logic [ENTRIES-1:0]                   fast_dep_row;
    logic [ENTRIES-1:0]                   id_differs;
    logic [MAX_TLP_LINES:1]               enough;
    logic [MAX_TLP_LINES:1]               enough_reserved;
    logic [ENTRIES-1:0]                   credit_file;
    logic                                 credit_completion;
    logic                                 credit_request;
    logic [MAX_TLP_LINES:1]               lines_now;
    logic                                 new_posted;
    logic                                 new_nonposted;
    logic                                 new_completion;
    logic                                 new_relaxed;

    logic [ENTRY_BITS-1:0]                current_entry_q;
    logic [2:0]                           current_bank_q;
    logic [2:0]                           current_left_q;
    logic [ENTRIES-1:0][MAX_TLP_LINES:1]  lines_onehot_now;
    logic [ENTRY_BITS-1:0]                candidate_entry;
    logic [ROW_BITS-1:0]                  candidate_row;
    logic [2:0]                           candidate_bank;
    logic [1:0]                           candidate_class;
    logic [2:0]                           next_bank;

    assign enough          = enough_q[l];
    assign enough_reserved = enough_reserved_q[l];

    // Incoming allocation and completion
    always_comb begin
      for (int i = 0; i < ENTRIES; i++) begin
        alloc_now[i]    = desc_alloc[l] && (desc_entry[l] == ENTRY_BITS'(i));
        complete_now[i] = desc_complete[l] && (desc_complete_entry[l] == ENTRY_BITS'(i));
      end
    end

    // New entry class
    assign new_posted     = (desc_class[l] == CLASS_POSTED);
    assign new_nonposted  = (desc_class[l] == CLASS_NONPOSTED);
    assign new_completion = (desc_class[l] == CLASS_COMPLETION);
    assign new_relaxed    = (new_posted || new_completion) && desc_ro[l];

    // Dependencies of the new entry on the older ones
    always_comb begin
      for (int j = 0; j < ENTRIES; j++) begin
        id_differs[j] = (id_q[j] != desc_id[l]);
        case (class_q[j])
          CLASS_POSTED: begin
            new_dep_row[j]  = !new_relaxed && !(desc_ido[l] && id_differs[j]);
            fast_dep_row[j] = !new_relaxed;
          end
          CLASS_NONPOSTED: begin
            new_dep_row[j]  = new_nonposted;
            fast_dep_row[j] = new_nonposted;
          end
          default: begin
            new_dep_row[j]  = new_completion;
            fast_dep_row[j] = new_completion;
          end
        endcase
      end
    end

    // CREDIT TEST
    // Posted and non-posted TLPs need the reserve on top of their lines, which the port keeps
    // as a second set of flags, so the test is a select on the entry's class.
    always_comb begin
      lines_now = '0;
      for (int k = 1; k <= MAX_TLP_LINES; k++) begin
        lines_now[k] = (desc_lines[l] == LINE_COUNT_BITS'(k));
      end
      credit_completion = |(lines_now & enough);
      credit_request    = |(lines_now & enough_reserved);
      for (int i = 0; i < ENTRIES; i++) begin
        credit_file[i] = completion_q[i] ? |(lines_q[i] & enough) : |(lines_q[i] & enough_reserved);
      end
    end

    // ELIGIBILITY
    // A TLP allocated and completed in this cycle is the youngest, so it is taken only when no entry
    // of the file is eligible. Its check here leaves out the IDO exception and can hold it for one
    // cycle, after which the exact row written at allocation applies.
    always_comb begin
      for (int i = 0; i < ENTRIES; i++) begin
        blocked[i]      = |(dep_q[i] & valid_q & ~(ENTRIES'(1) << i));
        credit_ready[i] = (complete_q[i] && credit_file[i])
                        || (complete_now[i] && (completion_q[i] ? credit_completion : credit_request));
        eligible[i]     = valid_q[i] && credit_ready[i] && !blocked[i];
        for (int j = 0; j < ENTRIES; j++) begin
          if (j < i) begin
            older[i][j] = younger_q[i][j];
          end else if (j > i) begin
            older[i][j] = !younger_q[j][i];
          end else begin
            older[i][j] = 1'b0;
          end
        end
      end
      new_eligible = desc_alloc[l] && desc_complete[l] && (desc_entry[l] == desc_complete_entry[l])
                   && (new_completion ? credit_completion : credit_request)
                   && !(|(fast_dep_row & valid_q));
    end

    // Oldest eligible entry
    always_comb begin
      for (int i = 0; i < ENTRIES; i++) begin
        file_candidate[i] = eligible[i] && !(|(eligible & older[i]));
      end
      new_candidate = new_eligible && !(|eligible);
      candidate     = file_candidate | (alloc_now & {ENTRIES{new_candidate}});
    end

    assign has_candidate[l] = (|eligible) || new_eligible;

    // Candidate fields
    always_comb begin
      for (int i = 0; i < ENTRIES; i++) begin
        lines_onehot_now[i] = complete_now[i] ? lines_now : lines_q[i];
      end
      candidate_entry    = new_candidate ? desc_entry[l] : '0;
      candidate_row      = new_candidate ? stl_row(desc_entry[l], '0) : '0;
      candidate_bank     = new_candidate ? desc_start_bank[l] : '0;
      candidate_class    = new_candidate ? desc_class[l] : '0;
      candidate_lines[l] = new_candidate ? lines_now : '0;
      for (int i = 0; i < ENTRIES; i++) begin
        candidate_entry    = candidate_entry | ({ENTRY_BITS{file_candidate[i]}} & ENTRY_BITS'(i));
        candidate_row      = candidate_row | ({ROW_BITS{file_candidate[i]}} & stl_row(ENTRY_BITS'(i), '0));
        candidate_bank     = candidate_bank | ({3{file_candidate[i]}} & start_bank_q[i]);
        candidate_class    = candidate_class | ({2{file_candidate[i]}} & class_q[i]);
        candidate_lines[l] = candidate_lines[l] | ({MAX_TLP_LINES{file_candidate[i]}} & lines_onehot_now[i]);
      end
    end

    // DESCRIPTOR FILE UPDATE
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q    <= '0;
        reserved_q <= '0;
        complete_q <= '0;
      end else begin
        for (int i = 0; i < ENTRIES; i++) begin
          if (dequeue[l] && candidate[i]) begin
            valid_q[i] <= 1'b0;
          end else if (alloc_now[i]) begin
            valid_q[i] <= 1'b1;
          end
          if (alloc_now[i]) begin
            reserved_q[i] <= 1'b1;
          end else if (grant[l] && current_last_q[l] && (current_entry_q == ENTRY_BITS'(i))) begin
            reserved_q[i] <= 1'b0;
          end
          if (dequeue[l] && candidate[i]) begin
            complete_q[i] <= 1'b0;
          end else if (complete_now[i]) begin
            complete_q[i] <= 1'b1;
          end
        end
      end
    end

    always_comb begin
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = 0; j < ENTRIES; j++) begin
          new_dep[i][j] = (i != j) && new_dep_row[j];
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (alloc_now[i]) begin
          class_q[i]      <= desc_class[l];
          completion_q[i] <= new_completion;
          id_q[i]         <= desc_id[l];
          start_bank_q[i] <= desc_start_bank[l];
          dep_q[i]        <= new_dep[i];
        end else begin
          dep_q[i]        <= dep_q[i] & ~alloc_now;
        end
        for (int j = 0; j < i; j++) begin
          if (alloc_now[i]) begin
            younger_q[i][j] <= 1'b1;
          end else if (alloc_now[j]) begin
            younger_q[i][j] <= 1'b0;
          end
        end
        if (complete_now[i]) begin
          lines_q[i] <= lines_now;
        end
      end
    end

    assign entry_free[l] = ~reserved_q;

    // CURRENT TLP
    assign next_bank = stl_next_bank(link_banks[l], current_bank_q);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        current_valid_q[l] <= 1'b0;
      end else if (dequeue[l]) begin
        current_valid_q[l] <= 1'b1;
      end else if (grant[l] && current_last_q[l]) begin
        current_valid_q[l] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (dequeue[l]) begin
        current_entry_q          <= candidate_entry;
        current_row_q[l]         <= candidate_row;
        current_bank_q           <= candidate_bank;
        current_bank_select_q[l] <= NUM_BANKS'(1) << candidate_bank;
        current_class_q[l]       <= candidate_class;
        current_first_q[l]       <= 1'b1;
        current_last_q[l]        <= candidate_lines[l][1];
        current_left_q           <= lines_to_left(candidate_lines[l]);
      end else if (grant[l]) begin
        current_row_q[l]         <= current_row_q[l] + ROW_BITS'(1);
        current_bank_q           <= next_bank;
        current_bank_select_q[l] <= NUM_BANKS'(1) << next_bank;
        current_first_q[l]       <= 1'b0;
        current_last_q[l]        <= (current_left_q == 3'd1);
        current_left_q           <= current_left_q - 3'd1;
      end
    end

    // Line request, unless the line's bank has its staging register taken
    assign line_request[l] = current_valid_q[l] && !(|(current_bank_select_q[l] & staging_busy));

    // Busy status
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rx_busy[l] <= 1'b0;
      end else begin
        rx_busy[l] <= |reserved_q;
      end
    end
  end

  // PORT ARBITERS
  logic [NUM_PORTS-1:0][1:0]            slot_pointer_q;
  logic [NUM_PORTS-1:0][1:0]            dequeue_pointer_q;
  logic [NUM_PORTS-1:0]                 port_grant;
  logic [NUM_PORTS-1:0][1:0]            port_grant_link;
  logic [NUM_PORTS-1:0][1:0]            port_grant_slot;
  logic [NUM_PORTS-1:0]                 port_dequeue;
  logic [NUM_PORTS-1:0][1:0]            port_dequeue_slot;
  logic [NUM_PORTS-1:0][NUM_LINKS-1:0]  port_winner;

  // Weighted line grant
  // Slot s belongs to the link that owns segment s, and a slot whose link has no request
  // passes to the next slot.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [NUM_SEGMENTS-1:0] slot_request;
      logic [1:0]              slot;
      for (int s = 0; s < NUM_SEGMENTS; s++) begin
        slot_request[s] = line_request[slot_owner_q[s]] && port_links[p][slot_owner_q[s]];
      end
      port_grant[p]      = 1'b0;
      port_grant_slot[p] = '0;
      for (int k = NUM_SEGMENTS - 1; k >= 0; k--) begin
        slot = slot_pointer_q[p] + 2'(k);
        if (slot_request[slot]) begin
          port_grant[p]      = 1'b1;
          port_grant_slot[p] = slot;
        end
      end
      port_grant_link[p] = slot_owner_q[port_grant_slot[p]];
    end
    for (int l = 0; l < NUM_LINKS; l++) begin
      grant[l] = port_grant[link_port_q[l]] && (port_grant_link[link_port_q[l]] == 2'(l));
    end
  end

  // Dequeue arbitration
  // Links with an empty current, and the link whose last line is granted, take turns by the same
  // slots as the line grant, so narrow links keep their share with one-line TLPs. The winner is
  // worked out for each link that could be granted, since the grant settles last.
  logic [NUM_PORTS-1:0][NUM_LINKS-1:0] follow_on;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [NUM_LINKS-1:0]               empty_wants;
      logic [NUM_LINKS:0][NUM_LINKS-1:0]  wants;
      logic [NUM_LINKS:0][NUM_LINKS-1:0]  winner;
      logic [NUM_LINKS:0][1:0]            winner_slot;
      logic [NUM_LINKS:0]                 winner_found;
      logic [1:0]                         slot;
      for (int l = 0; l < NUM_LINKS; l++) begin
        empty_wants[l]  = port_links[p][l] && has_candidate[l] && !current_valid_q[l];
        follow_on[p][l] = port_links[p][l] && has_candidate[l] && current_last_q[l] && grant[l];
      end

      // Entry g assumes link g has its last line granted, entry NUM_LINKS assumes no such link
      for (int g = 0; g <= NUM_LINKS; g++) begin
        wants[g] = empty_wants;
        if (g < NUM_LINKS) begin
          wants[g][g] = port_links[p][g] && has_candidate[g];
        end
        winner[g]       = '0;
        winner_slot[g]  = '0;
        winner_found[g] = 1'b0;
        for (int k = 0; k < NUM_SEGMENTS; k++) begin
          slot = dequeue_pointer_q[p] + 2'(k);
          if (!winner_found[g] && wants[g][slot_owner_q[slot]]) begin
            winner[g][slot_owner_q[slot]] = 1'b1;
            winner_slot[g]                = slot;
            winner_found[g]               = 1'b1;
          end
        end
      end

      port_dequeue_slot[p] = winner_slot[NUM_LINKS];
      port_dequeue[p]      = winner_found[NUM_LINKS];
      for (int g = 0; g < NUM_LINKS; g++) begin
        if (follow_on[p][g]) begin
          port_dequeue_slot[p] = winner_slot[g];
          port_dequeue[p]      = 1'b1;
        end
      end
      port_dequeue[p] = port_dequeue[p] && !init_hold[p];

      port_winner[p] = (|follow_on[p]) ? '0 : winner[NUM_LINKS];
      for (int g = 0; g < NUM_LINKS; g++) begin
        port_winner[p] = port_winner[p] | ({NUM_LINKS{follow_on[p][g]}} & winner[g]);
      end
    end
    for (int l = 0; l < NUM_LINKS; l++) begin
      dequeue[l] = !init_hold[link_port_q[l]] && port_winner[link_port_q[l]][l];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_pointer_q    <= '0;
      dequeue_pointer_q <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (port_grant[p]) begin
          slot_pointer_q[p] <= port_grant_slot[p] + 2'd1;
        end
        if (port_dequeue[p]) begin
          dequeue_pointer_q[p] <= port_dequeue_slot[p] + 2'd1;
        end
      end
    end
  end

  // OUTBOUND CREDITS
  // The binary count takes each debit one cycle late, so no adder follows the dequeue decision.
  // The flags stay exact, because their next values are worked out for every possible debit and
  // the decision only selects one. Each link keeps its own copy of its port's flags, which moves
  // the port select from the start of the loop to the end, where its select is long settled.
  logic [NUM_PORTS-1:0][COUNT_BITS-1:0]    count_q;
  logic [NUM_PORTS-1:0][MAX_TLP_LINES:1]   debit_q;
  logic [NUM_PORTS-1:0][COUNT_BITS-1:0]    count_next;
  logic [NUM_PORTS-1:0][DEBIT_KINDS-1:0]   debit;
  logic [NUM_PORTS-1:0][MAX_TLP_LINES:1]   enough_next;
  logic [NUM_PORTS-1:0][MAX_TLP_LINES:1]   enough_reserved_next;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [COUNT_BITS-1:0] count_now;
      logic [COUNT_BITS+1:0] count_free;
      logic [COUNT_BITS+1:0] count_unreserved;
      count_now = count_q[p];
      for (int d = 1; d <= MAX_TLP_LINES; d++) begin
        if (debit_q[p][d]) begin
          count_now = count_q[p] - COUNT_BITS'(d);
        end
      end
      count_free       = {2'b00, count_now} + (COUNT_BITS+2)'(credit_in[p] && !(&count_now));
      count_unreserved = count_free - {{COUNT_BITS{1'b0}}, reserve};
      count_next[p]    = count_free[COUNT_BITS-1:0];

      debit[p] = '0;
      for (int l = 0; l < NUM_LINKS; l++) begin
        if (dequeue[l] && port_links[p][l]) begin
          debit[p][MAX_TLP_LINES:1] = debit[p][MAX_TLP_LINES:1] | candidate_lines[l];
        end
      end
      debit[p][0] = ~|debit[p][MAX_TLP_LINES:1];

      enough_next[p]          = '0;
      enough_reserved_next[p] = '0;
      for (int d = 0; d < DEBIT_KINDS; d++) begin
        for (int k = 1; k <= MAX_TLP_LINES; k++) begin
          enough_next[p][k] = enough_next[p][k]
                            | (debit[p][d] && (count_free >= (COUNT_BITS+2)'(k + d)));
          enough_reserved_next[p][k] = enough_reserved_next[p][k]
                                     | (debit[p][d] && !count_unreserved[COUNT_BITS+1]
                                        && (count_unreserved >= (COUNT_BITS+2)'(k + d)));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!rst_n || init_clear[p]) begin
        count_q[p] <= '0;
        debit_q[p] <= '0;
      end else begin
        count_q[p] <= count_next[p];
        debit_q[p] <= debit[p][MAX_TLP_LINES:1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      if (!rst_n || init_clear[link_port_q[l]]) begin
        enough_q[l]          <= '0;
        enough_reserved_q[l] <= '0;
      end else begin
        enough_q[l]          <= enough_next[link_port_q[l]];
        enough_reserved_q[l] <= enough_reserved_next[link_port_q[l]];
      end
    end
  end

  // READ COMMANDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_rd_en   <= '0;
      rx_rd_addr <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        logic [1:0] link;
        link = bank_link_q[b];
        rx_rd_en[b] <= grant[link] && current_bank_select_q[link][b] && bank_enable_q[b];
        if (grant[link]) begin
          rx_rd_addr[b] <= current_row_q[link];
        end
      end
    end
  end

  // LINE METADATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_valid <= '0;
      meta_sop   <= '0;
      meta_eop   <= '0;
      meta_class <= '0;
      meta_link  <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        meta_valid[p] <= port_grant[p];
        if (port_grant[p]) begin
          meta_sop[p]   <= current_first_q[port_grant_link[p]];
          meta_eop[p]   <= current_last_q[port_grant_link[p]];
          meta_class[p] <= current_class_q[port_grant_link[p]];
          meta_link[p]  <= port_grant_link[p];
        end
      end
    end
  end

  // IDLE STATUS
  logic [NUM_PORTS-1:0][READ_TO_OUTPUT_EDGES-1:0] in_flight_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight_q <= '0;
      out_idle    <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        in_flight_q[p] <= {in_flight_q[p][READ_TO_OUTPUT_EDGES-2:0], meta_valid[p]};
        out_idle[p]    <= !(|(current_valid_q & port_links[p])) && !meta_valid[p] && !(|in_flight_q[p]);
      end
    end
  end

endmodule
