VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN simoom_tl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 775000 380000 ) ;

# The first and last rows bound the core.
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 14311 BY 1 STEP 54 0 ;
ROW ROW_1395 asap7sc7p5t 1080 377730 N DO 14311 BY 1 STEP 54 0 ;

COMPONENTS 11 ;
    - u_bank0 stl_bank + FIXED ( 30000 20000 ) FS ;
    - u_bank1 stl_bank + FIXED ( 180000 20000 ) FS ;
    - u_bank2 stl_bank + FIXED ( 330000 20000 ) FS ;
    - u_bank3 stl_bank + FIXED ( 630000 20000 ) FS ;
    - u_bank4 stl_bank + FIXED ( 630000 180000 ) N ;
    - u_bank5 stl_bank + FIXED ( 30000 180000 ) N ;
    - u_bank6 stl_bank + FIXED ( 180000 180000 ) N ;
    - u_bank7 stl_bank + FIXED ( 330000 180000 ) N ;
    - u_regs.cfg_q_0 SDFHx1_ASAP7_75t_R + PLACED ( 10800 100170 ) N ;
    - u_regs.count_q_0 SDFHx1_ASAP7_75t_R + PLACED ( 10800 120150 ) N ;
    - u_order.buf_0 BUFx2_ASAP7_75t_R + PLACED ( 540000 190080 ) N ;
END COMPONENTS

PINS 29 ;
    - clk_link + NET clk_link + DIRECTION INPUT + USE SIGNAL
      + LAYER M6 ( -144 -12 ) ( 144 12 ) + PLACED ( 144 100000 ) N ;
    - clk_fabric + NET clk_fabric + DIRECTION INPUT + USE SIGNAL
      + LAYER M6 ( -144 -12 ) ( 144 12 ) + PLACED ( 144 101000 ) N ;
    - rst_link_n + NET rst_link_n + DIRECTION INPUT + USE SIGNAL
      + LAYER M6 ( -144 -12 ) ( 144 12 ) + PLACED ( 144 102000 ) N ;
    - rst_fabric_n + NET rst_fabric_n + DIRECTION INPUT + USE SIGNAL
      + LAYER M6 ( -144 -12 ) ( 144 12 ) + PLACED ( 144 103000 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + LAYER M6 ( -144 -12 ) ( 144 12 ) + PLACED ( 144 104000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M6 ( -144 -12 ) ( 144 12 ) + PLACED ( 144 105000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M6 ( -144 -12 ) ( 144 12 ) + PLACED ( 144 106000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M6 ( -144 -12 ) ( 144 12 ) + PLACED ( 144 107000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + LAYER M6 ( -144 -12 ) ( 144 12 ) + PLACED ( 144 108000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + LAYER M6 ( -144 -12 ) ( 144 12 ) + PLACED ( 144 109000 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + LAYER M6 ( -144 -12 ) ( 144 12 ) + PLACED ( 144 110000 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + LAYER M6 ( -144 -12 ) ( 144 12 ) + PLACED ( 144 111000 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + LAYER M6 ( -144 -12 ) ( 144 12 ) + PLACED ( 144 112000 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + LAYER M6 ( -144 -12 ) ( 144 12 ) + PLACED ( 144 113000 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + LAYER M6 ( -144 -12 ) ( 144 12 ) + PLACED ( 144 114000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M6 ( -144 -12 ) ( 144 12 ) + PLACED ( 144 115000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M6 ( -144 -12 ) ( 144 12 ) + PLACED ( 144 116000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M6 ( -144 -12 ) ( 144 12 ) + PLACED ( 144 117000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M6 ( -144 -12 ) ( 144 12 ) + PLACED ( 144 118000 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M6 ( -144 -12 ) ( 144 12 ) + PLACED ( 144 119000 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M6 ( -144 -12 ) ( 144 12 ) + PLACED ( 144 120000 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M6 ( -144 -12 ) ( 144 12 ) + PLACED ( 144 121000 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M6 ( -144 -12 ) ( 144 12 ) + PLACED ( 144 122000 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M6 ( -144 -12 ) ( 144 12 ) + PLACED ( 144 123000 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + LAYER M6 ( -144 -12 ) ( 144 12 ) + PLACED ( 144 124000 ) N ;
    - lnk_rx_valid[0] + NET lnk_rx_valid[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M7 ( -12 -144 ) ( 12 144 ) + PLACED ( 200000 144 ) N ;
    - lnk_tx_valid[0] + NET lnk_tx_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M7 ( -12 -144 ) ( 12 144 ) + PLACED ( 200512 144 ) N ;
    - fab0_out_valid + NET fab0_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M7 ( -12 -144 ) ( 12 144 ) + PLACED ( 600000 379856 ) N ;
    - fab1_in_valid + NET fab1_in_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M7 ( -12 -144 ) ( 12 144 ) + PLACED ( 600512 379856 ) N ;
END PINS

BLOCKAGES 8 ;
    - PLACEMENT RECT ( 502000 175000 ) ( 532000 205000 ) ;
    - LAYER M1 RECT ( 502000 175000 ) ( 532000 205000 ) ;
    - LAYER M2 RECT ( 502000 175000 ) ( 532000 205000 ) ;
    - LAYER M3 RECT ( 502000 175000 ) ( 532000 205000 ) ;
    - LAYER M4 RECT ( 502000 175000 ) ( 532000 205000 ) ;
    - LAYER M5 RECT ( 502000 175000 ) ( 532000 205000 ) ;
    - LAYER M6 RECT ( 502000 175000 ) ( 532000 205000 ) ;
    - LAYER M7 RECT ( 502000 175000 ) ( 532000 205000 ) ;
END BLOCKAGES

SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED M8 1000 + SHAPE STRIPE ( 517000 1080 ) ( 517000 378000 ) ;
END SPECIALNETS

NETS 46 ;
    - clk_link ( PIN clk_link ) ( u_regs.cfg_q_0 CLK ) ;
    - clk_fabric ( PIN clk_fabric ) ( u_regs.count_q_0 CLK ) ;
    - scan_en ( PIN scan_en ) ( u_regs.cfg_q_0 SE ) ( u_regs.count_q_0 SE ) ;
    - rst_link_n ( PIN rst_link_n ) ;
    - rst_fabric_n ( PIN rst_fabric_n ) ;
    - scan_mode ( PIN scan_mode ) ;
    - ahb_hsel ( PIN ahb_hsel ) ;
    - lnk_rx_valid[0] ( PIN lnk_rx_valid[0] ) ;
    - lnk_tx_valid[0] ( PIN lnk_tx_valid[0] ) ;
    - fab0_out_valid ( PIN fab0_out_valid ) ;
    - fab1_in_valid ( PIN fab1_in_valid ) ( u_order.buf_0 A ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_regs.cfg_q_0 SI ) ;
    - u_regs.cfg_q_0_scan ( u_regs.cfg_q_0 QN ) ( u_bank0 scan_in[0] ) ;
    - u_bank0_scan_0 ( u_bank0 scan_out[0] ) ( u_bank0 scan_in[1] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_bank0 scan_out[1] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_bank1 scan_in[0] ) ;
    - u_bank1_scan_0 ( u_bank1 scan_out[0] ) ( u_bank1 scan_in[1] ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_bank1 scan_out[1] ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_bank2 scan_in[0] ) ;
    - u_bank2_scan_0 ( u_bank2 scan_out[0] ) ( u_bank2 scan_in[1] ) ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_bank2 scan_out[1] ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_bank3 scan_in[0] ) ;
    - u_bank3_scan_0 ( u_bank3 scan_out[0] ) ( u_bank3 scan_in[1] ) ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_bank3 scan_out[1] ) ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_bank4 scan_in[0] ) ;
    - u_bank4_scan_0 ( u_bank4 scan_out[0] ) ( u_bank4 scan_in[1] ) ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_bank4 scan_out[1] ) ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_bank5 scan_in[0] ) ;
    - u_bank5_scan_0 ( u_bank5 scan_out[0] ) ( u_bank5 scan_in[1] ) ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_bank5 scan_out[1] ) ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_bank6 scan_in[0] ) ;
    - u_bank6_scan_0 ( u_bank6 scan_out[0] ) ( u_bank6 scan_in[1] ) ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_bank6 scan_out[1] ) ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_bank7 scan_in[0] ) ;
    - u_bank7_scan_0 ( u_bank7 scan_out[0] ) ( u_bank7 scan_in[1] ) ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_bank7 scan_out[1] ) ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_bank0 scan_in[2] ) ;
    - u_bank0_scan_2 ( u_bank0 scan_out[2] ) ( u_bank1 scan_in[2] ) ;
    - u_bank1_scan_2 ( u_bank1 scan_out[2] ) ( u_bank2 scan_in[2] ) ;
    - u_bank2_scan_2 ( u_bank2 scan_out[2] ) ( u_bank3 scan_in[2] ) ;
    - u_bank3_scan_2 ( u_bank3 scan_out[2] ) ( u_bank4 scan_in[2] ) ;
    - u_bank4_scan_2 ( u_bank4 scan_out[2] ) ( u_bank5 scan_in[2] ) ;
    - u_bank5_scan_2 ( u_bank5 scan_out[2] ) ( u_bank6 scan_in[2] ) ;
    - u_bank6_scan_2 ( u_bank6 scan_out[2] ) ( u_bank7 scan_in[2] ) ;
    - u_bank7_scan_2 ( u_bank7 scan_out[2] ) ( u_regs.count_q_0 SI ) ;
    - scan_out[8] ( PIN scan_out[8] ) ( u_regs.count_q_0 QN ) ;
END NETS

END DESIGN
