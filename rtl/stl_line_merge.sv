// One link of a bank read merge chain, which adds one bank's gated line to the chain.
module stl_line_merge
  import stl_pkg::*;
#(
  parameter int POISON_BITS = 1
) (
  input  logic [LINE_BITS-1:0]   chain_data,
  input  logic [POISON_BITS-1:0] chain_poison,
  input  logic [LINE_BITS-1:0]   bank_data,
  input  logic [POISON_BITS-1:0] bank_poison,
  input  logic                   bank_gate,
  output logic [LINE_BITS-1:0]   merged_data,
  output logic [POISON_BITS-1:0] merged_poison
);

  assign merged_data   = chain_data | (bank_data & {LINE_BITS{bank_gate}});
  assign merged_poison = chain_poison | (bank_poison & {POISON_BITS{bank_gate}});

endmodule
