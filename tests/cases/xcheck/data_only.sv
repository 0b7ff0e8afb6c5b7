// Design whose only output is a data bus.
module xcase (
  input  logic       clk_a,
  input  logic       rst_a_n,
  input  logic [7:0] in_data,
  output logic [7:0] out_data
);

  always_ff @(posedge clk_a) begin
    out_data <= in_data;
  end

endmodule
