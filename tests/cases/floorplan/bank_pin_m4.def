VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stl_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21000 14400 ) ;

# The first and last rows bound the core.
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 348 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12960 N DO 348 BY 1 STEP 54 0 ;

COMPONENTS 11 ;
    - u_rx.u_sram_check.u_macro fakeram7_64x21 + FIXED ( 1080 1080 ) FN ;
    - u_tx.u_sram_check.u_macro fakeram7_64x21 + FIXED ( 14310 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 6642 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 14202 1080 ) N ;
    - clkbuf_0 BUFx2_ASAP7_75t_R + PLACED ( 8640 1350 ) FS ;
    - hold_0 BUFx2_ASAP7_75t_R + PLACED ( 7020 1350 ) FS ;
    - u_rx.gather_q_0 SDFHx1_ASAP7_75t_R + PLACED ( 7020 1080 ) N ;
    - u_rx.gather_q_1 SDFHx1_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - u_tx.line_q_0 SDFHx1_ASAP7_75t_R + PLACED ( 10260 1080 ) N ;
    - spare_0_flop_fabric SDFHx1_ASAP7_75t_R + PLACED ( 11880 1080 ) N ;
    - spare_1_flop_fabric SDFHx1_ASAP7_75t_R + PLACED ( 11880 1620 ) N ;
END COMPONENTS

PINS 11 ;
    - clk_link + NET clk_link + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -144 ) ( 12 144 ) + PLACED ( 9012 14256 ) N ;
    - clk_fabric + NET clk_fabric + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -144 ) ( 12 144 ) + PLACED ( 9108 14256 ) N ;
    - rst_link_n + NET rst_link_n + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -144 ) ( 12 144 ) + PLACED ( 9204 14256 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -144 ) ( 12 144 ) + PLACED ( 9300 14256 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -144 ) ( 12 144 ) + PLACED ( 9396 14256 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -144 ) ( 12 144 ) + PLACED ( 9492 14256 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -144 ) ( 12 144 ) + PLACED ( 9588 14256 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -144 ) ( 12 144 ) + PLACED ( 9684 14256 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -144 ) ( 12 144 ) + PLACED ( 9780 14256 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -144 ) ( 12 144 ) + PLACED ( 9876 14256 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -144 ) ( 12 144 ) + PLACED ( 9972 14256 ) N ;
END PINS

NETS 15 ;
    - clk_link ( PIN clk_link ) ( clkbuf_0 A ) ( u_rx.u_sram_check.u_macro clk )
      ( u_tx.u_sram_check.u_macro clk ) ;
    - clk_link_leaf ( clkbuf_0 Y ) ( u_rx.gather_q_0 CLK ) ( u_rx.gather_q_1 CLK ) ( u_tx.line_q_0 CLK ) ;
    - clk_fabric ( PIN clk_fabric ) ( spare_0_flop_fabric CLK ) ( spare_1_flop_fabric CLK ) ;
    - rst_link_n ( PIN rst_link_n ) ;
    - scan_mode ( PIN scan_mode ) ;
    - scan_en ( PIN scan_en ) ( u_rx.gather_q_0 SE ) ( u_rx.gather_q_1 SE ) ( u_tx.line_q_0 SE )
      ( spare_0_flop_fabric SE ) ( spare_1_flop_fabric SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_rx.gather_q_0 SI ) ;
    - u_rx.gather_q_0_qn ( u_rx.gather_q_0 QN ) ( hold_0 A ) ( u_rx.gather_q_1 D ) ;
    - hold_0_y ( hold_0 Y ) ( u_rx.gather_q_1 SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_rx.gather_q_1 QN ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_tx.line_q_0 SI ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_tx.line_q_0 QN ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( spare_0_flop_fabric SI ) ;
    - spare_0_flop_fabric_scan ( spare_0_flop_fabric QN ) ( spare_1_flop_fabric SI ) ;
    - scan_out[2] ( PIN scan_out[2] ) ( spare_1_flop_fabric QN ) ;
END NETS

END DESIGN
