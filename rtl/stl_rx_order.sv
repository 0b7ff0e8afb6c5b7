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
  input  logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0]     desc_complete_onehot,
  input  logic [NUM_LINKS-1:0][MAX_TLP_LINES:1]      desc_lines_onehot,

  // ENTRY STATE TO INGRESS
  output logic [NUM_LINKS-1:0][DESC_ENTRIES-1:0]     entry_free,
  output logic [NUM_LINKS-1:0]                       entry_release,
  output logic [NUM_LINKS-1:0][1:0]                  entry_release_class,
  output logic [NUM_LINKS-1:0]                       link_busy,
  input  logic [NUM_LINKS-1:0]                       link_flush,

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
  localparam int THRESHOLDS  = 2 * MAX_TLP_LINES;       // a TLP's lines plus a debit
  localparam int STORED_TOP  = 3 * MAX_TLP_LINES + 3;   // a late debit and the largest reserve on top
  localparam int FLIGHT_BITS = $clog2(READ_TO_OUTPUT_EDGES + 1);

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
  logic [NUM_PORTS-1:0][NUM_LINKS-1:0]   port_links;
  logic [NUM_LINKS-1:0][NUM_LINKS-1:0]   same_port;

  always_ff @(posedge clk) begin
    link_port_q   <= cfg_link_port;
    bank_link_q   <= cfg_bank_link;
    bank_enable_q <= cfg_bank_enable;
    for (int l = 0; l < NUM_LINKS; l++) begin
      for (int a = 0; a < NUM_LINKS; a++) begin
        same_port[l][a] <= (cfg_link_port[l] == cfg_link_port[a]);
      end
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        port_links[p][l] <= (cfg_link_port[l] == 1'(p));
      end
    end
  end

  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        link_banks[l][b] = bank_enable_q[b] && (bank_link_q[b] == 2'(l));
      end
    end
  end

  // PER-LINK SIGNALS SHARED WITH THE PORT ARBITERS
  logic [NUM_LINKS-1:0]                          has_candidate;
  logic [NUM_LINKS-1:0][MAX_TLP_LINES:1]         candidate_lines;
  logic [NUM_LINKS-1:0]                          dequeue;
  logic [NUM_LINKS-1:0]                          grant;
  logic [NUM_LINKS-1:0]                          line_request;
  logic [NUM_LINKS-1:0]                          want;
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
  logic [NUM_BANKS-1:0] write_seen_q;

  assign new_write = rx_wr_en & rx_wr_last;
  assign staging_next = (rx_rd_en & (staging_q | new_write)) | (~rx_rd_en & staging_q & new_write);
  assign staging_busy = staging_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_q    <= '0;
      write_seen_q <= '0;
    end else begin
      staging_q    <= staging_next;
      write_seen_q <= rx_wr_en;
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
    logic [ENTRIES-1:0][2*MAX_TLP_LINES-1:0] need_q;        // the credit flag the entry waits on
    logic [ENTRIES-1:0]                   completion_q;
    logic [ENTRIES-1:0][ENTRIES-1:0]      dep_q;
    logic [ENTRIES-1:0][ENTRIES-1:0]      younger_q;        // [i][j], j < i: i came after j
    logic                                 flush_seen_q;
    logic [FLIGHT_BITS-1:0]               flight_q;

    logic [ENTRIES-1:0]                   alloc_now;
    logic [ENTRIES-1:0]                   complete_now;
    logic [ENTRIES-1:0]                   completion_now;
    logic                                 flush_free;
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
    logic [2*MAX_TLP_LINES-1:0]           flags;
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
    logic                                 write_busy;

    assign flags     = {enough_reserved_q[l], enough_q[l]};
    assign lines_now = desc_lines_onehot[l];

    // Incoming allocation and completion
    always_comb begin
      for (int i = 0; i < ENTRIES; i++) begin
        alloc_now[i] = desc_alloc[l] && (desc_entry[l] == ENTRY_BITS'(i));
      end
      complete_now   = desc_complete_onehot[l];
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
    // Posted and non-posted TLPs need the reserve on top of their lines, which the port keeps as a
    // second set of flags. A completed entry keeps a one-hot pointer at its flag, so its test is
    // one AND-OR.
    always_comb begin
      credit_completion = |(lines_now & enough_q[l]);
      credit_request    = |(lines_now & enough_reserved_q[l]);
      for (int i = 0; i < ENTRIES; i++) begin
        credit_file[i]    = |(need_q[i] & flags);
        completion_now[i] = (desc_alloc[l] && desc_complete[l]) ? new_completion : completion_q[i];
      end
    end

    // ELIGIBILITY
    // A TLP allocated and completed in this cycle is the youngest, so it is taken only when no entry
    // of the file is eligible. Its check here leaves out the IDO exception and can hold it for one
    // cycle, after which the exact row written at allocation applies. Allocation and completion in
    // one cycle always belong to the same one-line TLP.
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
      new_eligible = desc_alloc[l] && desc_complete[l]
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
    // A flushing link frees every entry not yet dequeued. Dequeues stop one cycle before, when the
    // credit flags are cleared, so a free never meets a dequeue of the same entry.
    assign flush_free = link_flush[l] && flush_seen_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q      <= '0;
        reserved_q   <= '0;
        complete_q   <= '0;
        flush_seen_q <= 1'b0;
      end else begin
        flush_seen_q <= link_flush[l];
        for (int i = 0; i < ENTRIES; i++) begin
          if ((dequeue[l] && candidate[i]) || (flush_free && valid_q[i])) begin
            valid_q[i] <= 1'b0;
          end else if (alloc_now[i]) begin
            valid_q[i] <= 1'b1;
          end
          if (alloc_now[i]) begin
            reserved_q[i] <= 1'b1;
          end else if ((grant[l] && current_last_q[l] && (current_entry_q == ENTRY_BITS'(i)))
                       || (flush_free && valid_q[i])) begin
            reserved_q[i] <= 1'b0;
          end
          if ((dequeue[l] && candidate[i]) || (flush_free && valid_q[i])) begin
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
          need_q[i]  <= completion_now[i] ? {{MAX_TLP_LINES{1'b0}}, lines_now}
                                          : {lines_now, {MAX_TLP_LINES{1'b0}}};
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

    // The fields load on the request to dequeue and not on the dequeue itself, which settles
    // later. A link that asks and loses has an empty current or one whose last line goes now, so
    // its fields are unused until its next dequeue reloads them.
    always_ff @(posedge clk) begin
      if (want[l]) begin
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

    // Freed entries, for the receive credits
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_release[l] <= 1'b0;
      end else begin
        entry_release[l] <= grant[l] && current_last_q[l];
      end
    end

    always_ff @(posedge clk) begin
      entry_release_class[l] <= current_class_q[l];
    end

    // BUSY STATUS
    // The link stays busy while a line it read is on its way to the port, and while one of its
    // banks still has a write to take in.
    assign write_busy = |((rx_wr_en | write_seen_q | staging_q) & link_banks[l]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flight_q     <= '0;
        link_busy[l] <= 1'b0;
      end else begin
        if (grant[l]) begin
          flight_q <= FLIGHT_BITS'(READ_TO_OUTPUT_EDGES);
        end else if (flight_q != '0) begin
          flight_q <= flight_q - FLIGHT_BITS'(1);
        end
        link_busy[l] <= (|reserved_q) || desc_alloc[l] || current_valid_q[l] || (flight_q != '0)
                      || write_busy;
      end
    end

    assign rx_busy[l] = link_busy[l] || link_flush[l];
  end

  // SLOT ORDER
  // Both arbiters take the first slot from their port's pointer whose link requests. For every
  // pointer value the order of the links and each link's first slot follow from the map alone, so
  // they are registered as tables and the pointer only selects a row. A late request then passes a
  // single AND-OR.
  logic [NUM_PORTS-1:0][1:0]                                slot_pointer_q;
  logic [NUM_PORTS-1:0][1:0]                                dequeue_pointer_q;
  logic [NUM_LINKS-1:0]                                     owns_slot_q;
  logic [NUM_SEGMENTS-1:0][NUM_LINKS-1:0][1:0]              first_slot_q;   // [pointer][link]
  logic [NUM_SEGMENTS-1:0][NUM_LINKS-1:0][NUM_LINKS-1:0]    before_q;       // [pointer][a][b]: a goes ahead of b
  logic [NUM_LINKS-1:0][1:0]                                grant_first_slot;
  logic [NUM_LINKS-1:0][1:0]                                dequeue_first_slot;
  logic [NUM_LINKS-1:0][NUM_LINKS-1:0]                      grant_before;
  logic [NUM_LINKS-1:0][NUM_LINKS-1:0]                      dequeue_before;

  always_ff @(posedge clk) begin
    logic [NUM_SEGMENTS-1:0][1:0]                 owner;
    logic [NUM_SEGMENTS-1:0][NUM_LINKS-1:0][1:0]  distance;
    logic [NUM_LINKS-1:0]                         owns;
    logic [1:0]                                   slot;
    for (int s = 0; s < NUM_SEGMENTS; s++) begin
      owner[s] = stl_segment_link(cfg_bifurcation, 2'(s));
    end
    for (int l = 0; l < NUM_LINKS; l++) begin
      owns[l] = 1'b0;
      for (int s = 0; s < NUM_SEGMENTS; s++) begin
        if (owner[s] == 2'(l)) begin
          owns[l] = 1'b1;
        end
      end
    end
    owns_slot_q <= owns;
    for (int pointer = 0; pointer < NUM_SEGMENTS; pointer++) begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        distance[pointer][l] = '0;
        first_slot_q[pointer][l] <= '0;
        for (int k = NUM_SEGMENTS - 1; k >= 0; k--) begin
          slot = 2'(pointer + k);
          if (owner[slot] == 2'(l)) begin
            distance[pointer][l]     = 2'(k);
            first_slot_q[pointer][l] <= slot;
          end
        end
      end
      for (int a = 0; a < NUM_LINKS; a++) begin
        for (int b = 0; b < NUM_LINKS; b++) begin
          before_q[pointer][a][b] <= (a != b) && owns[a] && (cfg_link_port[a] == cfg_link_port[b])
                                   && (distance[pointer][a] < distance[pointer][b]);
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      grant_first_slot[l]   = first_slot_q[slot_pointer_q[link_port_q[l]]][l];
      dequeue_first_slot[l] = first_slot_q[dequeue_pointer_q[link_port_q[l]]][l];
      grant_before[l]       = before_q[slot_pointer_q[link_port_q[l]]][l];
      dequeue_before[l]     = before_q[dequeue_pointer_q[link_port_q[l]]][l];
    end
  end

  // PORT ARBITERS
  logic [NUM_PORTS-1:0]                 port_grant;
  logic [NUM_PORTS-1:0][1:0]            port_grant_link;
  logic [NUM_PORTS-1:0][1:0]            port_grant_slot;
  logic [NUM_PORTS-1:0]                 port_dequeue;
  logic [NUM_PORTS-1:0][1:0]            port_dequeue_slot;

  // Weighted line grant
  // Slot s belongs to the link that owns segment s, and a slot whose link has no request
  // passes to the next slot.
  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      grant[l] = line_request[l] && owns_slot_q[l];
      for (int a = 0; a < NUM_LINKS; a++) begin
        if (line_request[a] && grant_before[a][l]) begin
          grant[l] = 1'b0;
        end
      end
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_grant[p]      = |(grant & port_links[p]);
      port_grant_link[p] = '0;
      port_grant_slot[p] = '0;
      for (int l = 0; l < NUM_LINKS; l++) begin
        if (grant[l] && port_links[p][l]) begin
          port_grant_link[p] = 2'(l);
          port_grant_slot[p] = grant_first_slot[l];
        end
      end
    end
  end

  // Dequeue arbitration
  // Links with an empty current, and the link whose last line is granted, take turns by the same
  // slots as the line grant, so narrow links keep their share with one-line TLPs.
  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      want[l] = has_candidate[l] && owns_slot_q[l]
              && (!current_valid_q[l] || (current_last_q[l] && grant[l]));
    end
    for (int l = 0; l < NUM_LINKS; l++) begin
      dequeue[l] = want[l] && !init_hold[link_port_q[l]];
      for (int a = 0; a < NUM_LINKS; a++) begin
        if (want[a] && dequeue_before[a][l]) begin
          dequeue[l] = 1'b0;
        end
      end
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_dequeue[p]      = |(dequeue & port_links[p]);
      port_dequeue_slot[p] = '0;
      for (int l = 0; l < NUM_LINKS; l++) begin
        if (dequeue[l] && port_links[p][l]) begin
          port_dequeue_slot[p] = dequeue_first_slot[l];
        end
      end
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
  // Each link keeps its own copy of its port's count, moved by the same debits and credits, so no
  // port select sits in the loop. The copies of a port agree because a link changes ports only
  // while down, and the init handshake that follows a remap clears every copy of the port.
  // The binary count takes each debit one cycle late, so no adder follows the dequeue decision.
  // Its low thresholds are kept as a registered thermometer, from which those of the count after
  // the late debit and this cycle's credit are selected by the one-hot debit alone. The next flags
  // of a link then only drop the thresholds that a dequeue on its port breaks, one AND-OR after the
  // dequeue decision. The reserve shifts the thermometer before the debit select, so it adds no
  // gate behind the dequeue.
  logic [NUM_LINKS-1:0][COUNT_BITS-1:0]    count_q;
  logic [NUM_LINKS-1:0][MAX_TLP_LINES:1]   debit_q;
  logic [NUM_LINKS-1:0][STORED_TOP:0]      stored_q;          // count_q is at least the index
  logic [NUM_LINKS-1:0][STORED_TOP:0]      stored_next;
  logic [NUM_LINKS-1:0]                    count_full_q;
  logic [NUM_LINKS-1:0]                    no_debit_q;
  logic [NUM_LINKS-1:0]                    full_next;
  logic [NUM_LINKS-1:0][COUNT_BITS-1:0]    count_next;
  logic [NUM_LINKS-1:0][MAX_TLP_LINES:1]   debit;
  logic [NUM_LINKS-1:0][THRESHOLDS:1]      at_least;          // count after debit and credit
  logic [NUM_LINKS-1:0][THRESHOLDS:1]      at_least_reserved; // the same less the reserve
  logic [NUM_LINKS-1:0][MAX_TLP_LINES:1]   short;             // a dequeue of this link breaks flag k
  logic [NUM_LINKS-1:0][MAX_TLP_LINES:1]   short_reserved;
  logic [NUM_LINKS-1:0][MAX_TLP_LINES:1]   enough_next;
  logic [NUM_LINKS-1:0][MAX_TLP_LINES:1]   enough_reserved_next;

  // Whether the count after a late debit and a credit reaches a threshold, from the thresholds
  // that the count reached before them
  localparam int REACH_TOP = STORED_TOP + MAX_TLP_LINES;

  function automatic logic after_debit(input logic [REACH_TOP:0] reached,
                                       input int threshold,
                                       input logic [MAX_TLP_LINES:1] debit_lines,
                                       input logic credit);
    logic result;
    logic below;                                        // the threshold less the credit
    below  = (threshold == 0) ? 1'b1 : reached[(threshold == 0) ? 0 : threshold - 1];
    result = !(|debit_lines) && (credit ? below : reached[threshold]);
    for (int d = 1; d <= MAX_TLP_LINES; d++) begin
      result = result || (debit_lines[d] && (credit ? reached[threshold+d-1] : reached[threshold+d]));
    end
    return result;
  endfunction

  // The reserve bits come from tie cells that the metal-only revision rewires, so they are decoded
  // once here and keep few loads.
  logic [3:0] reserve_select;

  assign reserve_select = 4'b0001 << reserve;

  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      logic [COUNT_BITS-1:0] count_up;
      logic [COUNT_BITS-1:0] debited;
      logic [COUNT_BITS-1:0] debited_up;
      logic [REACH_TOP:0]    stored;
      logic [REACH_TOP:0]    stored_reserved;
      logic [REACH_TOP:0]    reached;
      logic                  credit;

      // A credit is dropped only when the count after the debit is full, which needs a full
      // register and no debit pending.
      credit = credit_in[link_port_q[l]] && !(count_full_q[l] && no_debit_q[l]);

      // the late debit from the count and from the count plus the credit, side by side
      count_up   = count_q[l] + COUNT_BITS'(1);
      debited    = count_q[l];
      debited_up = count_up;
      for (int d = 1; d <= MAX_TLP_LINES; d++) begin
        if (debit_q[l][d]) begin
          debited    = count_q[l] - COUNT_BITS'(d);
          debited_up = count_up - COUNT_BITS'(d);
        end
      end
      count_next[l] = credit ? debited_up : debited;

      debit[l] = '0;
      for (int a = 0; a < NUM_LINKS; a++) begin
        debit[l] = debit[l] | ({MAX_TLP_LINES{dequeue[a] && same_port[l][a]}} & candidate_lines[a]);
      end

      // this cycle's flags, from the thermometer
      stored          = (REACH_TOP+1)'(stored_q[l]);
      stored_reserved = '0;
      for (int r = 0; r < 4; r++) begin
        stored_reserved = stored_reserved | ({(REACH_TOP+1){reserve_select[r]}} & (stored >> r));
      end
      for (int j = 1; j <= THRESHOLDS; j++) begin
        at_least[l][j]          = after_debit(stored, j, debit_q[l], credit);
        at_least_reserved[l][j] = after_debit(stored_reserved, j, debit_q[l], credit);
      end

      // next thermometer, from the count register
      for (int m = 0; m <= REACH_TOP; m++) begin
        reached[m] = (count_q[l] >= COUNT_BITS'(m));
      end
      for (int m = 0; m <= STORED_TOP; m++) begin
        stored_next[l][m] = after_debit(reached, m, debit_q[l], credit);
      end

      // the next count is full, worked out from the register and not from the adder
      full_next[l] = ((&count_q[l]) && (debit_q[l] == '0) && !credit)
                  || ((count_q[l] == {{(COUNT_BITS-1){1'b1}}, 1'b0}) && (debit_q[l] == '0) && credit)
                  || ((&count_q[l]) && debit_q[l][1] && credit);
    end

    for (int a = 0; a < NUM_LINKS; a++) begin
      for (int k = 1; k <= MAX_TLP_LINES; k++) begin
        short[a][k]          = 1'b0;
        short_reserved[a][k] = 1'b0;
        for (int d = 1; d <= MAX_TLP_LINES; d++) begin
          short[a][k]          = short[a][k] || (candidate_lines[a][d] && !at_least[a][k+d]);
          short_reserved[a][k] = short_reserved[a][k] || (candidate_lines[a][d] && !at_least_reserved[a][k+d]);
        end
      end
    end

    for (int l = 0; l < NUM_LINKS; l++) begin
      for (int k = 1; k <= MAX_TLP_LINES; k++) begin
        enough_next[l][k]          = at_least[l][k];
        enough_reserved_next[l][k] = at_least_reserved[l][k];
        for (int a = 0; a < NUM_LINKS; a++) begin
          if (same_port[l][a] && dequeue[a] && short[a][k]) begin
            enough_next[l][k] = 1'b0;
          end
          if (same_port[l][a] && dequeue[a] && short_reserved[a][k]) begin
            enough_reserved_next[l][k] = 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      if (!rst_n || init_clear[link_port_q[l]]) begin
        count_q[l]      <= '0;
        debit_q[l]      <= '0;
        stored_q[l]     <= (STORED_TOP+1)'(1);
        count_full_q[l] <= 1'b0;
        no_debit_q[l]   <= 1'b1;
      end else begin
        count_q[l]      <= count_next[l];
        debit_q[l]      <= debit[l];
        stored_q[l]     <= stored_next[l];
        count_full_q[l] <= full_next[l];
        no_debit_q[l]   <= !(|(dequeue & same_port[l]));
      end
    end
  end

  // A flushing link holds no flags, so it dequeues nothing.
  always_ff @(posedge clk) begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      if (!rst_n || init_clear[link_port_q[l]] || link_flush[l]) begin
        enough_q[l]          <= '0;
        enough_reserved_q[l] <= '0;
      end else begin
        enough_q[l]          <= enough_next[l];
        enough_reserved_q[l] <= enough_reserved_next[l];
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
