# FLOORPLAN
# The south row starts 20 um above the south edge, which leaves room for the link
# registers and the transmit skid buffers, and a strip of 50 um stays north of the north
# row. With the 10 um centre channel the die is 20 + 2 x 134 + 10 + 50 = 348 um tall for
# the 134 um bank, and the floorplan works the height out from the bank's own. Five banks
# and four channels from x = 30 um end at 770 um, so the die is 775 um wide.
top_settings = DESIGN_NAME=simoom_tl ADDITIONAL_LEFS=$(BANK_VIEWS)/stl_bank.lef \
  DIE_WIDTH=775 NORTH_STRIP=50 CORE_MARGIN=1.08 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
  BANK_CELL=stl_bank BANK_SOUTH_ROW="u_bank0 u_bank1 u_bank2 u_bank3 u_bank4" \
  BANK_NORTH_ROW="u_bank5 u_bank6 u_bank7" BANK_WEST_EDGE=30 BANK_SOUTH_EDGE=20 BANK_CHANNEL=10 \
  KEEPOUT_SIZE=30 MACRO_ROWS_HALO_X=1.08 MACRO_ROWS_HALO_Y=0.54 TAP_DISTANCE=25

# Pins: spans in um along each edge, layers taken in turn.
top_settings += LINK_SEGMENTS=4 SEGMENT_BITS=128 \
  PIN_SOUTH_SPAN="30 770" PIN_SOUTH_LAYERS=M5 \
  PIN_NORTH_SPAN="470 770" PIN_NORTH_LAYERS="M5 M7" PIN_NORTH_GROUPS="fab0_* fab1_*" \
  PIN_WEST_SPAN="20 328" PIN_WEST_LAYERS=M4 PIN_WEST_GROUPS="scan_* rst_* clk_* ahb_*"

# POWER GRID
# M3 and M5 match the bank's straps. M6 pairs every 10.8 um cross the banks' M5 straps and
# take 7% of the M6 tracks from the buses, and M7 pairs every 21.6 um take 6% of M7. The
# M8 and M9 pairs, 1.6 um wide every 21.6 um, carry the current in from the M9 pins.
top_settings += PDN_M3_WIDTH=0.09 PDN_M3_SPACING=0.102 PDN_M3_PITCH=10.8 PDN_M3_OFFSET=3.9 \
  PDN_M5_WIDTH=0.12 PDN_M5_SPACING=0.072 PDN_M5_PITCH=10.8 PDN_M5_OFFSET=1.2 \
  PDN_M6_WIDTH=0.288 PDN_M6_SPACING=0.2 PDN_M6_PITCH=10.8 \
  PDN_M7_WIDTH=0.544 PDN_M7_SPACING=0.2 PDN_M7_PITCH=21.6 PDN_M7_OFFSET=5.4 \
  PDN_M8_WIDTH=1.6 PDN_M8_SPACING=1.0 PDN_M8_PITCH=21.6 PDN_M8_OFFSET=5.4 \
  PDN_M9_WIDTH=1.6 PDN_M9_SPACING=1.0 PDN_M9_PITCH=21.6 PDN_M9_OFFSET=10.8 \
  PDN_M6_M7_CUT_PITCH=0.078 PDN_M8_M9_CUT_PITCH=0.114

# PLACEMENT, SPARES AND SCAN
# The top's cells fill a small part of the free area, so the density bounds their
# clusters only. The port bands are 8 um deep, which holds the 2,082 fabric port registers
# (about 950 um2) over the 304 um north edge at under half density. Spares take the bank's
# gates and share. Chains 0 to 7 run through the link flops and chain 8 through the fabric
# flops.
top_settings += PORT_REGION_DEPTH=8 PLACE_DENSITY=0.55 \
  SCAN_CHAINS="clk_link:0 clk_link:1 clk_link:2 clk_link:3 clk_link:4 clk_link:5 clk_link:6 clk_link:7 clk_fabric:8" \
  SCAN_COLUMN_WIDTH=20

# REPAIR
# Repair buffers stay out of SLVT. The long buses take about 37,000 of them, and in SLVT
# they alone would take 17% of the top's cells, most of the 25% that SLVT may hold.
top_settings += DONT_USE_CELLS="$(DONT_USE_CELLS) BUFx*_ASAP7_75t_SL"
