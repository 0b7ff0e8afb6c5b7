// Two-domain design whose control outputs come from reset registers.
module xcase (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       rst_a_n,
  input  logic       rst_b_n,
  input  logic       in_valid,
  input  logic [7:0] in_data,
  output logic       out_valid,
  output logic [7:0] out_data,
  output logic [1:0] out_class,
  output logic       credit
);

  logic [1:0] count_q;
  logic       toggle_q;

  always_ff @(posedge clk_a) begin
    if (!rst_a_n) begin
      out_valid <= 1'b0;
      count_q   <= '0;
    end else begin
      out_valid <= in_valid;
      count_q   <= count_q + 2'(in_valid);
    end
  end

  // data need no reset
  always_ff @(posedge clk_a) begin
    if (in_valid) begin
      out_data <= in_data;
    end
  end

  always_ff @(posedge clk_b) begin
    if (!rst_b_n) begin
      toggle_q <= 1'b0;
    end else begin
      toggle_q <= toggle_q ^ in_valid;
    end
  end


  assign credit    = toggle_q & rst_b_n;

endmodule
