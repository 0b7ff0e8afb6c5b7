export DIE_AREA = 0 0 21 14.4
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

export PIN_ROW_PITCH = 0.96
ifeq ($(PIN_ROWS),)
export PIN_ROWS = 2
endif
