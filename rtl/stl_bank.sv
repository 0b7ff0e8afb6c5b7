// Bank partition with one receive and one transmit line store.
module stl_bank
  import stl_pkg::*;
(
  input  logic                 clk_link,
  input  logic                 rst_link_n,
  input  logic                 scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  // The fabric clock and the scan pins serve only the flops that the flow inserts.
  input  logic                 clk_fabric,
  input  logic                 scan_en,
  input  logic [2:0]           scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [2:0]           scan_out,

  // CONFIGURATION
  input  logic [1:0]           cfg_link,
  input  logic [1:0]           cfg_width,
  input  logic                 cfg_port,
  input  logic                 cfg_enable,
  input  logic [1:0]           cfg_inject_rx,
  input  logic [1:0]           cfg_inject_tx,

  // RECEIVE
  input  logic [LINE_BITS-1:0] rx_wr_data,
  input  logic                 rx_wr_en,
  input  logic [ROW_BITS-1:0]  rx_wr_addr,
  input  logic [1:0]           rx_wr_beat,
  input  logic                 rx_wr_last,
  input  logic                 rx_wr_poison,
  input  logic                 rx_rd_en,
  input  logic [ROW_BITS-1:0]  rx_rd_addr,
  output logic [LINE_BITS-1:0] rx_rd_data,
  output logic                 rx_rd_poison,

  // TRANSMIT
  input  logic [LINE_BITS-1:0] tx_wr0_data,
  input  logic                 tx_wr0_en,
  input  logic [ROW_BITS-1:0]  tx_wr0_addr,
  input  logic                 tx_wr0_poison,
  input  logic [LINE_BITS-1:0] tx_wr1_data,
  input  logic                 tx_wr1_en,
  input  logic [ROW_BITS-1:0]  tx_wr1_addr,
  input  logic                 tx_wr1_poison,
  input  logic                 tx_rd_en,
  input  logic [ROW_BITS-1:0]  tx_rd_addr,
  input  logic [1:0]           tx_rd_beats,
  output logic [LINE_BITS-1:0] tx_rd_data,
  output logic                 tx_rd_poison,

  // ERROR EVENTS
  output logic                 err_rx_corr,
  output logic                 err_rx_uncorr,
  output logic                 err_tx_corr,
  output logic                 err_tx_uncorr
);

  assign scan_out = '0;

  // CONFIGURATION REGISTER
  logic [1:0] link_q;
  logic [1:0] width_q;
  logic       port_q;
  logic       enable_q;
  logic [1:0] inject_rx_q;
  logic [1:0] inject_tx_q;

  always_ff @(posedge clk_link) begin
    if (!rst_link_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= cfg_enable;
    end
  end

  always_ff @(posedge clk_link) begin
    link_q      <= cfg_link;
    width_q     <= cfg_width;
    port_q      <= cfg_port;
    inject_rx_q <= cfg_inject_rx;
    inject_tx_q <= cfg_inject_tx;
  end

  // RECEIVE STORE
  stl_bank_rx u_rx (
    .clk        (clk_link),
    .rst_n      (rst_link_n),
    .scan_mode  (scan_mode),
    .link       (link_q),
    .width      (width_q),
    .enable     (enable_q),
    .inject     (inject_rx_q),
    .wr_data    (rx_wr_data),
    .wr_en      (rx_wr_en),
    .wr_addr    (rx_wr_addr),
    .wr_beat    (rx_wr_beat),
    .wr_last    (rx_wr_last),
    .wr_poison  (rx_wr_poison),
    .rd_en      (rx_rd_en),
    .rd_addr    (rx_rd_addr),
    .rd_data    (rx_rd_data),
    .rd_poison  (rx_rd_poison),
    .err_corr   (err_rx_corr),
    .err_uncorr (err_rx_uncorr)
  );

  // TRANSMIT STORE
  stl_bank_tx u_tx (
    .clk        (clk_link),
    .rst_n      (rst_link_n),
    .scan_mode  (scan_mode),
    .link       (link_q),
    .width      (width_q),
    .port       (port_q),
    .enable     (enable_q),
    .inject     (inject_tx_q),
    .wr0_data   (tx_wr0_data),
    .wr0_en     (tx_wr0_en),
    .wr0_addr   (tx_wr0_addr),
    .wr0_poison (tx_wr0_poison),
    .wr1_data   (tx_wr1_data),
    .wr1_en     (tx_wr1_en),
    .wr1_addr   (tx_wr1_addr),
    .wr1_poison (tx_wr1_poison),
    .rd_en      (tx_rd_en),
    .rd_addr    (tx_rd_addr),
    .rd_beats   (tx_rd_beats),
    .rd_data    (tx_rd_data),
    .rd_poison  (tx_rd_poison),
    .err_corr   (err_tx_corr),
    .err_uncorr (err_tx_uncorr)
  );

endmodule
