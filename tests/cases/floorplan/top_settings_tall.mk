# The top's own form with a north strip that the die does not have.
top_settings = DIE_WIDTH=775 NORTH_STRIP=60 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
  BANK_CELL=stl_bank BANK_SOUTH_EDGE=20 BANK_CHANNEL=10
top_settings += PIN_WEST_SPAN="20 328" PIN_WEST_LAYERS=M4
