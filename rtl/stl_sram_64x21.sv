// Wrapper of the 64 x 21 single-port SRAM macro.
module stl_sram_64x21 (
  input  logic          clk,
  input  logic          read,
  input  logic          write,
  input  logic [5:0]    address,
  input  logic [20:0]   write_data,
  output logic [20:0]   read_data
);

  fakeram7_64x21 u_macro (
    .clk     (clk),
    .ce_in   (read | write),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
