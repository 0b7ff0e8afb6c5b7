// Transmit read merge, per-segment skid buffers and the link transmit registers.
module stl_tx_egress
  import stl_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_mode,

  // CONFIGURATION
  input  logic [1:0]                             cfg_bifurcation,
  input  logic [NUM_BANKS-1:0]                   cfg_bank_enable,
  input  logic [NUM_BANKS-1:0][1:0]              cfg_bank_link,

  // BANK READ DATA
  input  logic [NUM_BANKS-1:0][LINE_BITS-1:0]    tx_rd_data,
  input  logic [NUM_BANKS-1:0]                   tx_rd_poison,

  // LINK STATE
  input  logic [NUM_LINKS-1:0]                   link_up_q,

  // BEAT METADATA AND EGRESS SPACE
  input  logic [NUM_LINKS-1:0]                   tx_beat_valid,
  input  logic [NUM_LINKS-1:0]                   tx_beat_sop,
  input  logic [NUM_LINKS-1:0]                   tx_beat_eop,
  input  logic [NUM_LINKS-1:0]                   tx_beat_poison,
  output logic [NUM_LINKS-1:0]                   egress_release,
  output logic [NUM_LINKS-1:0]                   egress_busy,

  // LINK TRANSMIT
  output logic [NUM_SEGMENTS-1:0]                lnk_tx_valid,
  input  logic [NUM_SEGMENTS-1:0]                lnk_tx_ready,
  output logic [LINE_BITS-1:0]                   lnk_tx_data,
  output logic [NUM_SEGMENTS-1:0]                lnk_tx_sop,
  output logic [NUM_SEGMENTS-1:0]                lnk_tx_eop,
  output logic [NUM_SEGMENTS-1:0]                lnk_tx_nullify
);

  localparam int COUNT_BITS  = $clog2(EGRESS_DEPTH + 1);

  // CONFIGURATION COPIES
  logic [NUM_LINKS-1:0]                active_q;
  logic [NUM_BANKS-1:0][NUM_LINKS-1:0] bank_links_q;      // one-hot link of an enabled bank
  logic [NUM_SEGMENTS-1:0][1:0]        segment_link_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q       <= '0;
      bank_links_q   <= '0;
      segment_link_q <= '0;
    end else begin
      active_q <= stl_active_links(cfg_bifurcation);
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int l = 0; l < NUM_LINKS; l++) begin
          bank_links_q[b][l] <= cfg_bank_enable[b] & (cfg_bank_link[b] == 2'(l));
        end
      end
      for (int s = 0; s < NUM_SEGMENTS; s++) begin
        segment_link_q[s] <= stl_segment_link(cfg_bifurcation, 2'(s));
      end
    end
  end

  // MERGE CHAINS
  // The banks are merged one at a time in the order of stl_tx_chain_bank, and synthesis keeps every
  // link as a module of its own, which stops it from rebuilding the chain as a balanced tree. Idle banks and
  // foreign segments are zero, and the data need no gate. The poison bit is steered to the link of
  // its bank.
  for (genvar k = 0; k < NUM_BANKS; k++) begin : g_chain
    localparam int B = stl_tx_chain_bank(k);

    logic [LINE_BITS-1:0] previous_data;
    logic [NUM_LINKS-1:0] previous_poison;
    logic [LINE_BITS-1:0] merged_data;
    logic [NUM_LINKS-1:0] merged_poison;
    logic [NUM_LINKS-1:0] bank_poison;

    assign bank_poison = {NUM_LINKS{tx_rd_poison[B]}} & bank_links_q[B];

    if (k == CHAIN_HEAD[0] || k == CHAIN_HEAD[1] || k == CHAIN_HEAD[2]) begin : g_head
      assign previous_data   = '0;
      assign previous_poison = '0;
    end else begin : g_next
      assign previous_data   = g_chain[k-1].merged_data;
      assign previous_poison = g_chain[k-1].merged_poison;
    end

    stl_line_merge #(
      .POISON_BITS (NUM_LINKS)
    ) u_merge (
      .chain_data    (previous_data),
      .chain_poison  (previous_poison),
      .bank_data     (tx_rd_data[B]),
      .bank_poison   (bank_poison),
      .bank_gate     (1'b1),
      .merged_data   (merged_data),
      .merged_poison (merged_poison)
    );
  end

  // MERGE STAGE 1, ONE PER CHAIN
  logic [READ_CHAINS-1:0][LINE_BITS-1:0] stage1_data_q;
  logic [READ_CHAINS-1:0][NUM_LINKS-1:0] stage1_bank_poison_q;
  logic [NUM_LINKS-1:0]                  stage1_valid_q;
  logic [NUM_LINKS-1:0]                  stage1_sop_q;
  logic [NUM_LINKS-1:0]                  stage1_eop_q;
  logic [NUM_LINKS-1:0]                  stage1_beat_poison_q;
  logic [NUM_LINKS-1:0]                  stage1_poison;

  always_ff @(posedge clk) begin
    stage1_data_q[0] <= g_chain[CHAIN_TAIL[0]].merged_data;
    stage1_data_q[1] <= g_chain[CHAIN_TAIL[1]].merged_data;
    stage1_data_q[2] <= g_chain[CHAIN_TAIL[2]].merged_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_bank_poison_q <= '0;
      stage1_valid_q       <= '0;
      stage1_sop_q         <= '0;
      stage1_eop_q         <= '0;
      stage1_beat_poison_q <= '0;
    end else begin
      stage1_bank_poison_q[0] <= g_chain[CHAIN_TAIL[0]].merged_poison;
      stage1_bank_poison_q[1] <= g_chain[CHAIN_TAIL[1]].merged_poison;
      stage1_bank_poison_q[2] <= g_chain[CHAIN_TAIL[2]].merged_poison;
      stage1_valid_q          <= tx_beat_valid & link_up_q;
      stage1_sop_q            <= tx_beat_sop;
      stage1_eop_q            <= tx_beat_eop;
      stage1_beat_poison_q    <= tx_beat_poison;
    end
  end

  assign stage1_poison = stage1_valid_q
                       & (stage1_beat_poison_q | stage1_bank_poison_q[0] | stage1_bank_poison_q[1]
                          | stage1_bank_poison_q[2]);

  // MERGE STAGE 2
  logic [LINE_BITS-1:0] stage2_data_q;
  logic [NUM_LINKS-1:0] stage2_valid_q;
  logic [NUM_LINKS-1:0] stage2_sop_q;
  logic [NUM_LINKS-1:0] stage2_eop_q;
  logic [NUM_LINKS-1:0] stage2_nullify_q;
  logic [NUM_LINKS-1:0] poison_seen_q;    // a poisoned beat earlier in the TLP

  always_ff @(posedge clk) begin
    stage2_data_q <= stage1_data_q[0] | stage1_data_q[1] | stage1_data_q[2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid_q   <= '0;
      stage2_sop_q     <= '0;
      stage2_eop_q     <= '0;
      stage2_nullify_q <= '0;
      poison_seen_q    <= '0;
    end else begin
      stage2_valid_q   <= stage1_valid_q;
      stage2_sop_q     <= stage1_sop_q;
      stage2_eop_q     <= stage1_eop_q;
      stage2_nullify_q <= stage1_eop_q & (poison_seen_q | stage1_poison);
      for (int l = 0; l < NUM_LINKS; l++) begin
        if (!link_up_q[l]) begin
          poison_seen_q[l] <= 1'b0;
        end else if (stage1_valid_q[l]) begin
          poison_seen_q[l] <= ~stage1_eop_q[l] & (poison_seen_q[l] | stage1_poison[l]);
        end
      end
    end
  end

  // LINK REGISTERS AND SKID BUFFERS
  // Each segment loads on its own lnk_tx_ready, which arrives late. Everything it loads is
  // prepared from registers, and the pin only selects between held and taken values just before
  // the flops. The segments of a wide link stay in step because the link layer drives one ready on
  // all of them. A down link empties its buffers and keeps its valid low, and a TLP cut off there
  // is never finished.
  localparam int ENTRY_WIDTH = SEGMENT_BITS + 3;

  logic [NUM_SEGMENTS-1:0] segment_load;
  logic [NUM_SEGMENTS-1:0] segment_held;     // beats in the skid buffer or the link register

  for (genvar s = 0; s < NUM_SEGMENTS; s++) begin : g_segment
    logic                                       down;
    logic                                       in_valid;
    logic [ENTRY_WIDTH-1:0]                     in_entry;
    logic                                       empty;
    logic                                       offer;          // a beat for the link register
    logic                                       free;           // the link register can take it
    logic                                       push;
    logic                                       pop;
    logic [COUNT_BITS-1:0]                      count_q;
    logic [COUNT_BITS-1:0]                      count_held;
    logic [COUNT_BITS-1:0]                      count_taken;
    logic [EGRESS_DEPTH-1:0]                    write_slot_q;   // one-hot
    logic [EGRESS_DEPTH-1:0]                    read_slot_q;    // one-hot
    logic [EGRESS_DEPTH-1:0][ENTRY_WIDTH-1:0]   slot;
    logic [ENTRY_WIDTH-1:0]                     head_entry;
    logic [ENTRY_WIDTH-1:0]                     out_entry;

    // Registered side
    assign down        = ~link_up_q[segment_link_q[s]];
    assign in_valid    = stage2_valid_q[segment_link_q[s]];
    assign in_entry    = {stage2_sop_q[segment_link_q[s]],
                          stage2_eop_q[segment_link_q[s]],
                          stage2_nullify_q[segment_link_q[s]],
                          stage2_data_q[s*SEGMENT_BITS +: SEGMENT_BITS]};
    assign empty       = count_q == '0;
    assign offer       = in_valid | ~empty;
    assign out_entry   = empty ? in_entry : head_entry;
    assign count_held  = count_q + COUNT_BITS'(in_valid);
    assign count_taken = empty ? '0 : count_held - COUNT_BITS'(1);

    // Ready side
    assign free = ~lnk_tx_valid[s] | lnk_tx_ready[s];
    assign push = in_valid & ~(free & empty);
    assign pop  = free & ~empty;

    assign segment_load[s] = free & offer & ~down;
    assign segment_held[s] = ~empty | lnk_tx_valid[s];

    always_ff @(posedge clk) begin
      if (!rst_n || down) begin
        count_q      <= '0;
        write_slot_q <= EGRESS_DEPTH'(1);
        read_slot_q  <= EGRESS_DEPTH'(1);
      end else begin
        count_q <= free ? count_taken : count_held;
        if (push) begin
          write_slot_q <= {write_slot_q[EGRESS_DEPTH-2:0], write_slot_q[EGRESS_DEPTH-1]};
        end
        if (pop) begin
          read_slot_q <= {read_slot_q[EGRESS_DEPTH-2:0], read_slot_q[EGRESS_DEPTH-1]};
        end
      end
    end

    for (genvar i = 0; i < EGRESS_DEPTH; i++) begin : g_slot
      logic                   slot_clk;
      logic [ENTRY_WIDTH-1:0] slot_q;

      stl_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (push & write_slot_q[i]),
        .test_enable (scan_mode),
        .clk_gated   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_q <= in_entry;
      end

      assign slot[i] = slot_q;
    end

    always_comb begin
      head_entry = '0;
      for (int i = 0; i < EGRESS_DEPTH; i++) begin
        head_entry = head_entry | ({ENTRY_WIDTH{read_slot_q[i]}} & slot[i]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || down) begin
        lnk_tx_valid[s]                             <= 1'b0;
        lnk_tx_sop[s]                               <= 1'b0;
        lnk_tx_eop[s]                               <= 1'b0;
        lnk_tx_nullify[s]                           <= 1'b0;
        lnk_tx_data[s*SEGMENT_BITS +: SEGMENT_BITS] <= '0;
      end else if (free) begin
        lnk_tx_valid[s]                             <= offer;
        lnk_tx_sop[s]                               <= offer & out_entry[ENTRY_WIDTH-1];
        lnk_tx_eop[s]                               <= offer & out_entry[ENTRY_WIDTH-2];
        lnk_tx_nullify[s]                           <= offer & out_entry[ENTRY_WIDTH-3];
        lnk_tx_data[s*SEGMENT_BITS +: SEGMENT_BITS] <= offer ? out_entry[SEGMENT_BITS-1:0] : '0;
      end
    end
  end

  // EGRESS SPACE RELEASE
  // A beat frees its space when it moves into the link register. The link's first segment (link l
  // starts at segment l) stands for the whole link, and the flag is registered so that the ready
  // pin reaches nothing beyond its own segment.
  logic [NUM_LINKS-1:0] release_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_q <= '0;
    end else begin
      release_q <= active_q & segment_load;
    end
  end

  assign egress_release = release_q;

  // BUSY
  // Link l starts at segment l, which stands for the link.
  for (genvar l = 0; l < NUM_LINKS; l++) begin : g_busy
    assign egress_busy[l] = active_q[l]
                          & (stage1_valid_q[l] | stage2_valid_q[l] | segment_held[l]);
  end

endmodule
