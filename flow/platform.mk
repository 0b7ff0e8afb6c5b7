export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# LIBRARIES
# RVT comes first, so it gives the units, the flops and the clock buffers. The SRAMs
# follow the standard cells and have a typical view only.
VT_ORDER = RVT LVT SLVT
corner_libs = $(foreach vt,$(VT_ORDER), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SRAM_LIBS = $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeram7_64x21.lib
export SLOW_LIB_FILES = $(call corner_libs,SS) $(SRAM_LIBS)
export FAST_LIB_FILES = $(call corner_libs,FF) $(SRAM_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# PHYSICAL VIEWS
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_64x21.lef
export PLACE_SITE = asap7sc7p5t
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R

# CELLS
# The xp sizes are barred as in the platform. DFFHQx4 has no scan twin, and synthesis
# maps no scan flop or clock gate of its own.
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* ICG*

export SIGNOFF_DIR = /opt/signoff

# SLVT counts this share larger than its twins, which keeps it to the late paths.
export SYNTH_SLVT_PRICE = 0.04
