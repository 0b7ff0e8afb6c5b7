// Outbound fabric port: receive read merge, output register and credit input.
module stl_fabric_out
  import stl_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                                       clk,
  input  logic                                       rst_n,

  // CONFIGURATION
  input  logic [NUM_LINKS-1:0]                       cfg_link_port,
  input  logic [NUM_BANKS-1:0]                       cfg_bank_enable,
  input  logic [NUM_BANKS-1:0][1:0]                  cfg_bank_link,

  // BANK READ DATA
  input  logic [NUM_BANKS-1:0][LINE_BITS-1:0]        rx_rd_data,
  input  logic [NUM_BANKS-1:0]                       rx_rd_poison,

  // LINE METADATA OF THIS PORT
  input  logic                                       meta_valid,
  input  logic                                       meta_sop,
  input  logic                                       meta_eop,
  input  logic [1:0]                                 meta_class,
  input  logic [1:0]                                 meta_link,

  // FABRIC OUTBOUND
  output logic                                       out_valid,
  output logic [LINE_BITS-1:0]                       out_data,
  output logic                                       out_sop,
  output logic                                       out_eop,
  output logic [1:0]                                 out_class,
  output logic [1:0]                                 out_link,
  output logic                                       out_poison,
  input  logic                                       out_credit,

  // CREDIT PULSE TO ORDERING
  output logic                                       credit_in
);

  localparam int META_STAGES = READ_TO_OUTPUT_EDGES - 1;
  localparam int META_BITS   = 7;

  // BANK GATES
  // The map is static while a link is up, so the gates are registered once and fan out from there.
  logic [NUM_BANKS-1:0] bank_gate_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_gate_q <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        bank_gate_q[b] <= cfg_bank_enable[b] && (cfg_link_port[cfg_bank_link[b]] == 1'(PORT));
      end
    end
  end

  // MERGE CHAINS
  // The banks are merged one at a time in the order of stl_rx_chain_bank, so the cut between two
  // banks of a chain carries a single line. Synthesis keeps every link as a module of its own, which stops
  // it from rebuilding the chain as a balanced tree that pulls every bank's bus to one spot.
  for (genvar k = 0; k < NUM_BANKS; k++) begin : g_chain
    localparam int B = stl_rx_chain_bank(k);

    logic [LINE_BITS-1:0] previous_data;
    logic                 previous_poison;
    logic [LINE_BITS-1:0] merged_data;
    logic                 merged_poison;

    if (k == CHAIN_HEAD[0] || k == CHAIN_HEAD[1] || k == CHAIN_HEAD[2]) begin : g_head
      assign previous_data   = '0;
      assign previous_poison = 1'b0;
    end else begin : g_next
      assign previous_data   = g_chain[k-1].merged_data;
      assign previous_poison = g_chain[k-1].merged_poison;
    end

    stl_line_merge u_merge (
      .chain_data    (previous_data),
      .chain_poison  (previous_poison),
      .bank_data     (rx_rd_data[B]),
      .bank_poison   (rx_rd_poison[B]),
      .bank_gate     (bank_gate_q[B]),
      .merged_data   (merged_data),
      .merged_poison (merged_poison)
    );
  end

  // MERGE STAGE 1, ONE PER CHAIN
  logic [READ_CHAINS-1:0][LINE_BITS-1:0] stage1_data_q;
  logic [READ_CHAINS-1:0]                stage1_poison_q;

  always_ff @(posedge clk) begin
    stage1_data_q[0]   <= g_chain[CHAIN_TAIL[0]].merged_data;
    stage1_data_q[1]   <= g_chain[CHAIN_TAIL[1]].merged_data;
    stage1_data_q[2]   <= g_chain[CHAIN_TAIL[2]].merged_data;
    stage1_poison_q[0] <= g_chain[CHAIN_TAIL[0]].merged_poison;
    stage1_poison_q[1] <= g_chain[CHAIN_TAIL[1]].merged_poison;
    stage1_poison_q[2] <= g_chain[CHAIN_TAIL[2]].merged_poison;
  end

  // MERGE STAGE 2
  logic [LINE_BITS-1:0] stage2_data_q;
  logic                 stage2_poison_q;

  always_ff @(posedge clk) begin
    stage2_data_q   <= stage1_data_q[0] | stage1_data_q[1] | stage1_data_q[2];
    stage2_poison_q <= |stage1_poison_q;
  end

  // METADATA DELAY
  logic [META_STAGES-1:0][META_BITS-1:0] meta_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_q <= '0;
    end else begin
      meta_q[0] <= {meta_valid, meta_sop, meta_eop, meta_class, meta_link};
      for (int stage = 1; stage < META_STAGES; stage++) begin
        meta_q[stage] <= meta_q[stage-1];
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_sop    <= 1'b0;
      out_eop    <= 1'b0;
      out_class  <= '0;
      out_link   <= '0;
      out_poison <= 1'b0;
      out_data   <= '0;
    end else begin
      {out_valid, out_sop, out_eop, out_class, out_link} <= meta_q[META_STAGES-1];
      out_poison <= stage2_poison_q;
      out_data   <= stage2_data_q;
    end
  end

  // CREDIT INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= out_credit;
    end
  end

endmodule
