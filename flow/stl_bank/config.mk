export DESIGN_NAME = stl_bank
BANK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/stl_bank.json"))["files"]))')
BANK_SDC = $(wildcard constraints/stl_bank/*.sdc)

# SYNTHESIS
BANK_SYNTH_SDC = constraints/stl_bank/func.sdc

# FLOORPLAN
# The first synthesis gave 2,583 um2 of cells beside 6,348 um2 of SRAMs. Scan flops add
# about 260 um2, and taps, spares, the clock tree, repair and hold buffers about a fifth
# more, so the bank is sized for 3,450 um2 of cells. At 54% utilization that needs a core
# of 18,140 um2, here 137.8 x 130.7 um (18,010 um2) inside a die of 140 x 134 um. The core
# starts 2.16 um up, a multiple of both the row height and the M4 pitch, so the lowest SRAMs
# stand flush with it and their M4 pins on tracks. The SRAM stacks are 106.2 um tall and
# leave a strip of 24 um across the full width for the logic that joins the pins to both
# stacks.
export DIE_AREA = 0 0 140 134
export CORE_AREA = 1.08 2.16 138.888 132.84
export SRAM_PIN_LAYER = M4
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export TAP_DISTANCE = 25
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# PINS
# The north band holds 1,081 pins in one row on the edge, one to about every two and a half
# M5 tracks. The receive write bus puts its 523 pins on the south edge over the logic
# between the SRAM stacks, about one to every two and a half tracks too. The transmit write
# buses take 1,026 of the top's M6 tracks between 3 and 84 um, nine in ten of those that
# the top's M6 pairs leave free, which leaves the 50 um below the north band to the read
# merge chains in both rows.
export PIN_LAYER = M5
export PIN_LENGTH = 0.288
export PIN_EDGE_MARGIN = 2.0
export PIN_STRAP_CLEARANCE = 0.1

export PIN_BAND_DATA = rx_rd_data[*] tx_rd_data[*]
export PIN_BAND_GROUPS = rx_rd_poison err_rx_* rx_rd_en rx_rd_addr[*] cfg_* rst_link_n \
  clk_link clk_fabric scan_mode scan_en scan_in[*] scan_out[*] tx_rd_en tx_rd_addr[*] \
  tx_rd_beats[*] tx_wr0_en tx_wr0_addr[*] tx_wr1_en tx_wr1_addr[*] err_tx_* tx_rd_poison

export PIN_OUTER_SPAN = 36 104
export PIN_OUTER_GROUPS = rx_wr_en rx_wr_addr[*] rx_wr_beat[*] rx_wr_last rx_wr_poison rx_wr_data[*]

# The top's M6 pairs are centred in its 11.984 um centre channel and repeat every 10.8 um or
# a multiple of it. Both rows' north edges lie 139.992 um from the channel's middle, so the
# pairs cross the bank 10.392 um inside its north edge and every 10.8 um from there, in both
# rows. A
# pair spans 0.776 um and a pin is 0.288 um long, so a pin's centre keeps 0.6 um from the
# pair's middle, which leaves the top's via onto the pin a track's spacing from either strap.
export PIN_TRACK_PITCH = 0.064
export PIN_M6_PAIR_PITCH = 10.8
export PIN_M6_PAIR_OFFSET = 10.392
export PIN_M6_PAIR_CLEARANCE = 0.6
export PIN_TRACK_SPAN = 3 84
export PIN_TRACK_COLUMNS = 50 104
export PIN_TRACK_COLUMN_COUNT = 16
export PIN_TRACK_GROUPS = tx_wr0_poison tx_wr1_poison
export PIN_TRACK_DATA = tx_wr0_data[*] tx_wr1_data[*]

# POWER GRID
export PDN_M5_WIDTH = 0.12
export PDN_M5_SPACING = 0.072
export PDN_M5_PITCH = 5.4
export PDN_M5_OFFSET = 1.2
export PDN_M3_WIDTH = 0.09
export PDN_M3_SPACING = 0.102
export PDN_M3_PITCH = 10.8
export PDN_M3_OFFSET = 3.9

# PLACEMENT
export PLACE_DENSITY = 0.55

# SPARES
# About 2% of the cell area, in clusters on a grid over the rows.
export SPARE_SHARE = 0.02
export SPARE_GATES = NAND2x1_ASAP7_75t_R NAND2x2_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x2_ASAP7_75t_R \
  INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R AO22x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R \
  BUFx2_ASAP7_75t_R TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R
export SPARE_FLOP = SDFHx1_ASAP7_75t_R
export SPARE_CLOCKS = clk_link clk_fabric

# SCAN
# Chains as clock and scan port bit. The link flops are parted west and east.
export SCAN_CHAINS = clk_link:0 clk_link:1 clk_fabric:2
export SCAN_COLUMN_WIDTH = 10.0
export SCAN_NOT_LAST = *stage1_q*

# PORT BUFFERS
export PORT_BUFFER = BUFx2_ASAP7_75t_R

# CLOCK TREE
# Clock trunks are estimated on M5. LVT buffers keep the insertion delay near the 150 ps at
# TT that the top allows for, where RVT ones took 200 to 230 ps. The SRAMs are clocked ahead
# of the registers, on a branch for each group, tapped from the clock port or a tree net that
# starts at most SRAM_CLOCK_REACH before the group's aim. The data SRAMs' read paths through
# the SEC-DED decoder bind while their write paths keep over 100 ps, so they lead by 80 ps.
# The check SRAMs' write paths through the encoder bind, so they lead by 50 ps.
export CTS_WIRE_LAYER = M5
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L
export CTS_MAX_SKEW = 20
export SRAM_CLOCK_MASTERS = fakeram7_*
export SRAM_CLOCK_PIN = clk
export SRAM_CLOCK_GROUPS = u_rx.u_sram_\[hl\]*:80 u_rx.u_sram_check*:50 u_tx.u_sram_\[hl\]*:80 \
  u_tx.u_sram_check*:50
export SRAM_CLOCK_TRUNK_BUFFER = BUFx12_ASAP7_75t_L
export SRAM_CLOCK_LEAF_BUFFER = BUFx12_ASAP7_75t_L
export SRAM_CLOCK_REACH = 150

# REPAIR AFTER THE TREE
export SETUP_MARGIN = 20
export HOLD_MARGIN = 10

# GLOBAL ROUTE
# No layer loses capacity. The route closes without overflow, its most crowded gcells lie
# in the pin band and at the SRAMs' pin edges, and detailed routing ends clean.
export MIN_CLOCK_ROUTING_LAYER = M4
export ROUTING_LAYER_ADJUSTMENTS =
export ANTENNA_MARGIN = 10
export GLOBAL_ROUTE_REPAIR_ROUNDS = 3

# FILL
# Each threshold voltage has its own implant, so a gap takes the filler of its neighbours.
export FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# VIEWS
# The abstract and the timing views come from the routed bank and its extracted parasitics.
ABSTRACT_STAGE = final

# FINAL REPORTS
# The drop report assumes a fifth of the nets switching each cycle at SS, 0.63 V.
export DROP_ACTIVITY = 0.2
export DROP_SUPPLY = 0.63
