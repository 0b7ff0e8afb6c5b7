# FLOORPLAN
# The top logic runs in a column from the south edge to the north edge, which holds the
# keep-out, with three banks west of it and one east of it in each row. The link pins lie
# under the column and the fabric pins over it and over the east bank, so both rows are fed
# from their own height. The south row starts 44 um above the south edge, which leaves room for
# the south row's read merge chains and the link registers, and a strip of 82 um stays north of
# the north row for its chains and the fabric port registers.
# The centre channel carries the receive write bus to every bank, and is as wide as the 12 um
# limit allows while the north row keeps the phase of the top's M6 tracks: 10 um plus 31
# tracks of 0.064 um. At 10 um the bus took most of the channel's tracks, and most of the
# detailed route's violations lay where it came down to the pins of the banks beside the
# column (run i15). The die is 44 + 2 x 134 + 11.984 + 82.016 = 406 um tall for the 134 um
# bank. Three banks and two 12 um gaps from x = 30 um end at 474 um, the column is 164 um wide,
# and the east bank ends at 778 um, so the die stays 783 um wide. The south row is mirrored and
# the north row unflipped, so that each row's read pins face its strip.
top_settings = DESIGN_NAME=simoom_tl ADDITIONAL_LEFS=$(BANK_VIEWS)/stl_bank.lef \
  DIE_WIDTH=783 NORTH_STRIP=82.016 CORE_MARGIN=1.08 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
  BANK_CELL=stl_bank BANK_SOUTH_ROW="u_bank0 u_bank1 u_bank2 u_bank3" \
  BANK_NORTH_ROW="u_bank5 u_bank6 u_bank7 u_bank4" BANK_WEST_COUNT=3 COLUMN_WIDTH=164 \
  BANK_WEST_EDGE=30 BANK_SOUTH_EDGE=44 BANK_CHANNEL=11.984 BANK_GAP=12 BANK_ORIENTATIONS="MX R0" \
  KEEPOUT_SIZE=30 MACRO_ROWS_HALO_X=1.08 MACRO_ROWS_HALO_Y=0.54 TAP_DISTANCE=25

# The ordering and transmit scheduling registers are guided into the column east of the
# keep-out, 60 um north and south of it and 30 um clear of its east edge. The two units hold
# about 2,700 registers, some 4,000 um2 with their logic, in about 10,700 um2.
top_settings += ORDER_GUIDE_UNITS="u_rx_order u_tx_sched" ORDER_GUIDE_REACH=60 ORDER_GUIDE_EAST_MARGIN=30
# The read merge registers stand in bands 14 um deep along the strips. In bands of 8 um (run
# i10) the detailed route kept a third of its violations in them, M7 shorts first.
top_settings += MERGE_GUIDE_SLICES=4 MERGE_GUIDE_DEPTH=14

# The registers that drive the banks' inputs stand in a strip 24 um wide on the column's west
# side, each group at the height of its pins in each row (at least 20 um of it).
top_settings += BANK_INPUT_GUIDE_WIDTH=24 BANK_INPUT_GUIDE_HEIGHT=20 \
  BANK_INPUT_GROUPS="transmit_write {tx_wr0_data* tx_wr1_data* tx_wr0_poison tx_wr1_poison} \
  read_command {rx_rd_en rx_rd_addr* tx_rd_en tx_rd_addr* tx_rd_beats* tx_wr0_en tx_wr0_addr* tx_wr1_en tx_wr1_addr*} \
  receive_write {rx_wr_*}"

# No cell stands where the receive write bus leaves the column into the centre channel
# (floorplan.tcl, channel mouth).
top_settings += CHANNEL_MOUTH_WIDTH=20 CHANNEL_MOUTH_MARGIN=2

# Each bit of a fabric port's write bus is repeated at each edge of the column and in every
# gap between two banks of a row, at its own height. Repeaters in RVT took 125 to 150 ps a gap
# at SS, and the path to the far bank missed by 106 ps. In LVT it met with 150 ps to spare.
top_settings += WRITE_REPEATER=BUFx6f_ASAP7_75t_L \
  WRITE_REPEATED_PINS="tx_wr0_data* tx_wr1_data* tx_wr0_poison tx_wr1_poison"

# Pins: spans in um along each edge, layers taken in turn. The link pins lie under the column
# and the fabric pins over the column and the east bank, the inbound pins of both ports over the
# column, where the transmit write registers stand, and the outbound pins east of them. On the west edge the AHB-Lite write
# pins come first, so that the reset and clock pins fall at the height of the centre channel.
top_settings += LINK_SEGMENTS=4 SEGMENT_BITS=128 \
  PIN_SOUTH_SPAN="474 638" PIN_SOUTH_LAYERS="M5 M7" \
  PIN_NORTH_SPAN="474 778" PIN_NORTH_LAYERS="M5 M7" \
  PIN_NORTH_GROUPS="fab0_in_* fab0_init_* fab1_in_* fab1_init_* fab0_out_* fab1_out_*" \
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
