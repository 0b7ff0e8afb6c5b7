// Event count carried across clock domains as a Gray code.
module stl_gray_sync #(
  parameter int WIDTH = 6
) (
  input  logic             clk_source,
  input  logic             rst_source_n,
  input  logic             increment,
  input  logic             clk_dest,
  input  logic             rst_dest_n,
  output logic [WIDTH-1:0] count_dest
);

  logic [WIDTH-1:0] gray_q;
  logic [WIDTH-1:0] binary_source;
  logic [WIDTH-1:0] binary_next;
  logic [WIDTH-1:0] gray_dest;

  // SOURCE COUNTER
  always_comb begin
    binary_source[WIDTH-1] = gray_q[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      binary_source[i] = binary_source[i+1] ^ gray_q[i];
    end
  end

  assign binary_next = binary_source + 1'b1;

  always_ff @(posedge clk_source) begin
    if (!rst_source_n) begin
      gray_q <= '0;
    end else if (increment) begin
      gray_q <= binary_next ^ (binary_next >> 1);
    end
  end

  // DESTINATION
  stl_sync #(
    .WIDTH(WIDTH)
  ) u_sync (
    .clk   (clk_dest),
    .rst_n (rst_dest_n),
    .d     (gray_q),
    .q     (gray_dest)
  );

  always_comb begin
    count_dest[WIDTH-1] = gray_dest[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      count_dest[i] = count_dest[i+1] ^ gray_dest[i];
    end
  end

endmodule
