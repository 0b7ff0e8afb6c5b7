// Behavioural model of the 64 x 256 single-port SRAM macro.
module fakeram7_64x256 (
  input  logic          clk,
  output logic [255:0]  rd_out,
  input  logic          we_in,
  input  logic          ce_in,
  input  logic [5:0]    addr_in,
  input  logic [255:0]  wd_in
);

  logic [255:0] memory [64];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // Read data stay on rd_out until the next read.
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
