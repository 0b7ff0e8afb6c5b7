export DIE_AREA = 0 0 21 14.4
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

export PIN_LENGTH = 0.288
ifeq ($(PIN_BAND_GROUPS),)
export PIN_BAND_GROUPS = clk_* rst_link_n scan_*
endif
