export DIE_AREA = 0 0 21 15
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

export PIN_LENGTH = 0.288
export PIN_BAND_DATA =
export PIN_BAND_GROUPS = clk_* rst_link_n scan_*
export PIN_OUTER_GROUPS = rx_wr_data[*]
export PIN_TRACK_PITCH = 0.064
export PIN_TRACK_SPAN = 3 10
export PIN_TRACK_GROUPS =
export PIN_TRACK_DATA = tx_wr0_data[*]
