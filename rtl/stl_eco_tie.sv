// Constant bits from placed tie cells that a metal change can rewire.
module stl_eco_tie #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  output logic [WIDTH-1:0] value
);

  for (genvar i = 0; i < WIDTH; i++) begin : u_tie
    if (VALUE[i]) begin : g_high
      (* dont_touch = "true" *)
      TIEHIx1_ASAP7_75t_R u_cell (
        .H (value[i])
      );
    end else begin : g_low
      (* dont_touch = "true" *)
      TIELOx1_ASAP7_75t_R u_cell (
        .L (value[i])
      );
    end
  end

endmodule
