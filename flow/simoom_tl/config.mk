# FLOORPLAN
# The south row starts 44 um above the south edge, which leaves room for the link registers,
# the transmit skid buffers and the south row's read merge chains, and a strip of 84 um stays
# north of the north row for its chains and the fabric port registers. The north strip is 40 um
# taller than the south strip, so the keep-out at mid-height starts at the top of the centre
# channel. With the 10 um centre channel the die is 44 + 2 x 134 + 10 + 84 = 406 um tall for the
# 134 um bank, and the floorplan works the height out from the bank's own. The gaps between the
# banks of a row are 12 um, the limit, which the router asked for over the 10 um of run r42, so
# five banks and four gaps from x = 30 um end at 778 um and the die is 783 um wide. The south row
# is mirrored and the north row unflipped, so that each row's read pins face its strip.
top_settings = DESIGN_NAME=simoom_tl ADDITIONAL_LEFS=$(BANK_VIEWS)/stl_bank.lef \
  DIE_WIDTH=783 NORTH_STRIP=84 CORE_MARGIN=1.08 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
  BANK_CELL=stl_bank BANK_SOUTH_ROW="u_bank0 u_bank1 u_bank2 u_bank3 u_bank4" \
  BANK_NORTH_ROW="u_bank5 u_bank6 u_bank7" BANK_WEST_EDGE=30 BANK_SOUTH_EDGE=44 BANK_CHANNEL=10 BANK_GAP=12 BANK_ORIENTATIONS="MX R0" \
  KEEPOUT_SIZE=30 MACRO_ROWS_HALO_X=1.08 MACRO_ROWS_HALO_Y=0.54 TAP_DISTANCE=25

# The ordering and transmit scheduling registers are guided into a band 150 um wide at the
# west end of the top logic region, north of the keep-out. The two units hold about 2,700
# registers, some 4,000 um2 with their logic, in about 23,000 um2.
top_settings += ORDER_GUIDE_UNITS="u_rx_order u_tx_sched" ORDER_GUIDE_WIDTH=150
top_settings += MERGE_GUIDE_SLICES=4 MERGE_GUIDE_DEPTH=8

# Each bit of a fabric port's write bus is repeated at its own height in every gap between
# two banks of a row. Repeaters in RVT took 125 to 150 ps a gap at SS, and the path to the
# far bank missed by 106 ps. In LVT it met with 150 ps to spare.
top_settings += WRITE_REPEATER=BUFx6f_ASAP7_75t_L \
  WRITE_REPEATED_PINS="tx_wr0_data* tx_wr1_data* tx_wr0_poison tx_wr1_poison"

# Pins: spans in um along each edge, layers taken in turn. On the west edge the AHB-Lite
# write pins come first, so that the reset and clock pins fall at the height of the centre
# channel and the link reset runs straight along it to its synchronizer.
top_settings += LINK_SEGMENTS=4 SEGMENT_BITS=128 \
  PIN_SOUTH_SPAN="30 778" PIN_SOUTH_LAYERS=M5 \
  PIN_NORTH_SPAN="486 778" PIN_NORTH_LAYERS="M5 M7" PIN_NORTH_GROUPS="fab0_* fab1_*" \
  PIN_WEST_SPAN="36 344" PIN_WEST_LAYERS=M4 PIN_WEST_GROUPS="scan_* ahb_hw* rst_* clk_* ahb_hr* ahb_ha* ahb_hs* ahb_ht*"

# POWER GRID
# M3 and M5 match the bank's straps. M6 pairs every 21.6 um cross the banks' M5 straps and
# take 3.6% of the M6 tracks from the buses, and M7 pairs every 21.6 um take 6% of M7. At
# 10.8 um the M6 pairs took 7%, and the router found M6 over the banks too full to close (run
# r42). The M8 and M9 pairs, 1.6 um wide every 21.6 um, carry the current in from the M9 pins.
top_settings += PDN_M3_WIDTH=0.09 PDN_M3_SPACING=0.102 PDN_M3_PITCH=10.8 PDN_M3_OFFSET=3.9 \
  PDN_M5_WIDTH=0.12 PDN_M5_SPACING=0.072 PDN_M5_PITCH=10.8 PDN_M5_OFFSET=1.2 \
  PDN_M6_WIDTH=0.288 PDN_M6_SPACING=0.2 PDN_M6_PITCH=21.6 \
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

# ESTIMATES
# Signal wires are estimated on M6 and M7. A wire that leaves its channel crosses a bank,
# where only these two layers are free, and at the platform's average of the lower layers,
# with 2.7 times their resistance, repair put a repeater every 30 to 40 um on such wires.
top_settings += SIGNAL_WIRE_LAYERS="M6 M7"

# REPAIR
# Repair buffers stay out of SLVT. The long buses take about 37,000 of them, and in SLVT
# they alone would take 17% of the top's cells, most of the 25% that SLVT may hold.
top_settings += DONT_USE_CELLS="$(DONT_USE_CELLS) BUFx*_ASAP7_75t_SL"

# PORT BUFFERS
top_settings += PORT_BUFFER=BUFx2_ASAP7_75t_R

# CLOCK TREE
# Trunks are estimated on M7, the layer that crosses the banks north and south, and the tree
# is built of LVT buffers like the banks' own. The banks enter the balance with the insertion
# delay of their views.
top_settings += CTS_WIRE_LAYER=M7 CTS_MAX_SKEW=30 \
  CTS_BUFFERS="BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L"

# REPAIR AFTER THE TREE
# Hold keeps a margin, because hold inside a bank reads a few picoseconds worse in flat timing
# than in its own run.
top_settings += SETUP_MARGIN=20 HOLD_MARGIN=10

# GLOBAL ROUTE
# The top still overflows in the centre channel where the read merge chains of both
# directions cross the first bank columns (run r33), and is taken on to detailed routing so
# that its shorts are counted there.
top_settings += ALLOW_CONGESTION=1
# The repeaters of the write buses stand in the gaps between the banks and need ways from M1
# up to M6 across the gaps' tracks. In run r43 the global route filled the gaps' M3 and M5 (331
# of 333 and 254 of 250 nets at one cut), and half the detailed-route violations lay at two
# gaps. Global routing counts half the gaps' capacity on M2 to M5, so that wires that cross a
# row go over the banks on M7.
top_settings += GAP_ROUTING_ADJUSTMENT="M2 0.5 M3 0.5 M4 0.5 M5 0.5"
top_settings += MIN_CLOCK_ROUTING_LAYER=M4 ROUTING_LAYER_ADJUSTMENTS= ANTENNA_MARGIN=10 \
  GLOBAL_ROUTE_REPAIR_ROUNDS=3

# FILL
# Each threshold voltage has its own implant, so a gap takes the filler of its neighbours.
top_settings += FILL_CELLS="$(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))"
