# The top's own form: the layout settings as NAME=VALUE words of one make variable.
top_settings = DIE_WIDTH=775 NORTH_STRIP=50 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
  BANK_CELL=stl_bank BANK_SOUTH_EDGE=20 BANK_CHANNEL=10
top_settings += PIN_WEST_SPAN="20 328" PIN_WEST_LAYERS=M4
