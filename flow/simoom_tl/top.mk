# BANK ABSTRACT
# The views come from the placed bank until it is routed. Give ABSTRACT_STAGE the routed
# stage then, with its SPEF beside it.
.PHONY: bank-abstract
bank-abstract: $(BANK)/stl_bank.lef $(BANK)/stl_bank_slow.lib $(BANK)/stl_bank_typical.lib \
  $(BANK)/stl_bank_fast.lib

ABSTRACT_STAGE ?= 3_4_detail_place
TYPICAL_LIB_FILES = $(call corner_libs,TT) $(SRAM_LIBS)
abstract_libs_slow = $(SLOW_LIB_FILES)
abstract_libs_typical = $(TYPICAL_LIB_FILES)
abstract_libs_fast = $(FAST_LIB_FILES)
abstract_libs_lef = $(SLOW_LIB_FILES)

# The driving cell of the bank's inputs would enter every arc of its views, and the top
# counts its own drivers again. The views are therefore written from a copy of the flow
# constraints without it.
ABSTRACT_SDC = $(BANK)/abstract/flow.sdc

$(BANK)/abstract/constraints.sum: $(BANK_SDC)
$(ABSTRACT_SDC): $(BANK)/abstract/constraints.sum
	cp constraints/stl_bank/flow.sdc $@
	sed '/^ *set_driving_cell/d' constraints/stl_bank/common.sdc > $(@D)/common.sdc

# The final stage's parasitics come from the report stage beside it.
ABSTRACT_SPEF = $(if $(filter final,$(ABSTRACT_STAGE)),$(BANK)/final.spef)
$(BANK)/abstract.sum: $(BANK)/$(ABSTRACT_STAGE).odb flow/stl_bank/abstract.tcl $(BANK_FLOW) \
  $(ABSTRACT_SDC) $(ABSTRACT_SPEF)

bank_abstract = export RESULTS_DIR=$(BANK) REPORTS_DIR=$(BANK)/reports SDC_FILE=$(ABSTRACT_SDC) \
  LIB_FILES="$(abstract_libs_$(1))" ABSTRACT_STAGE=$(ABSTRACT_STAGE) ABSTRACT_VIEW=$(1); \
  $(call layout_stage,flow/stl_bank/abstract.tcl,$(BANK)/logs/abstract_$(1).log)

$(BANK)/stl_bank.lef: $(BANK)/abstract.sum
	$(call bank_abstract,lef)

$(BANK)/stl_bank_%.lib: $(BANK)/abstract.sum
	$(call bank_abstract,$*)

# TOP SYNTHESIS
# The banks are hardened, so synthesis sees them through their slow view and keeps them as
# instances. Their own sources stay out, except the package and the clock gate wrapper,
# which the top uses too.
.PHONY: top-synth
top-synth: $(TOP)/1_synth.v

BANK_SHARED_RTL = rtl/stl_pkg.sv rtl/stl_clock_gate.sv
TOP_SYNTH_RTL = $(filter-out $(filter-out $(BANK_SHARED_RTL),$(BANK_RTL)),$(TOP_RTL))
TOP_SYNTH_SDC = constraints/simoom_tl/func.sdc

# The top is built against the bank's views in BANK_VIEWS, which a run can point at a kept
# copy while the bank changes.
BANK_VIEWS ?= $(BANK)
TOP_LIB_FILES = $(SLOW_LIB_FILES) $(BANK_VIEWS)/stl_bank_slow.lib

$(TOP)/synth.sum: $(TOP_SYNTH_RTL) $(TOP_SDC) $(BANK_VIEWS)/stl_bank_slow.lib tools/synth.tcl flow/platform.mk
$(TOP)/1_synth.v: $(TOP)/synth.sum
	export DESIGN_NAME=simoom_tl VERILOG_FILES="$(TOP_SYNTH_RTL)" SDC_FILE=$(TOP_SYNTH_SDC) \
	  LIB_FILES="$(TOP_LIB_FILES)" DONT_USE_CELLS="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES=; \
	$(call synthesize,$(TOP)/synth)
	cp $(TOP)/synth/netlist.v $@

# TOP EQUIVALENCE
# The synthesized top against its RTL, with the banks as boxes from their slow view. The checker
# runs in its own folder and refuses paths through links, so the view is named by its real path.
.PHONY: top-equiv-synth
top-equiv-synth: DESIGN_NAME = simoom_tl
top-equiv-synth: LIB_FILES = $(SLOW_LIB_FILES) $(realpath $(BANK_VIEWS)/stl_bank_slow.lib)
top-equiv-synth: EQUIV_RTL = $(TOP_SYNTH_RTL)
top-equiv-synth: EQUIV_CLOCKS = clk_link clk_fabric
top-equiv-synth: $(TOP)/1_synth.v
	$(call equivalence,$(TOP)/equiv_synth,$(TOP)/1_synth.v,$(TOP)/synth/stages,,)

# TOP LAYOUT
include flow/simoom_tl/config.mk

top_env = export RESULTS_DIR=$(TOP) REPORTS_DIR=$(TOP)/reports SDC_FILE=constraints/simoom_tl/flow.sdc \
  LIB_FILES="$(TOP_LIB_FILES)" $(top_settings)
TOP_FLOW = flow/load.tcl flow/platform.mk flow/simoom_tl/config.mk flow/simoom_tl/banks.tcl $(TOP_SDC) $(BANK_VIEWS)/stl_bank.lef \
  $(BANK_VIEWS)/stl_bank_slow.lib

# TOP FLOORPLAN
.PHONY: top-floorplan
top-floorplan: $(TOP)/2_1_floorplan.odb

$(TOP)/floorplan.sum: $(TOP)/1_synth.v flow/simoom_tl/floorplan.tcl $(TOP_FLOW)
$(TOP)/2_1_floorplan.odb: $(TOP)/floorplan.sum
	@mkdir -p $(TOP)/reports $(TOP)/logs
	$(top_env); $(call layout_stage,flow/simoom_tl/floorplan.tcl,$(TOP)/logs/2_1_floorplan.log)

# TOP POWER GRID
.PHONY: top-power
top-power: $(TOP)/2_2_power.odb

$(TOP)/power.sum: $(TOP)/2_1_floorplan.odb flow/simoom_tl/power.tcl $(TOP_FLOW)
$(TOP)/2_2_power.odb: $(TOP)/power.sum
	$(top_env); $(call layout_stage,flow/simoom_tl/power.tcl,$(TOP)/logs/2_2_power.log)

# TOP SCAN FLOPS AND PLACEMENT
.PHONY: top-scan-swap top-global-place top-spares top-scan-stitch top-place
top-scan-swap: $(TOP)/2_3_scan_swap.odb
top-global-place: $(TOP)/3_1_place.odb
top-spares: $(TOP)/3_2_spares.odb
top-scan-stitch: $(TOP)/3_3_scan_stitch.odb
top-place: $(TOP)/3_4_detail_place.odb

$(TOP)/scan_swap.sum: $(TOP)/2_2_power.odb flow/scan_swap.tcl flow/simoom_tl/scan_swap.tcl $(TOP_FLOW)
$(TOP)/2_3_scan_swap.odb: $(TOP)/scan_swap.sum
	$(top_env); $(call layout_stage,flow/simoom_tl/scan_swap.tcl,$(TOP)/logs/2_3_scan_swap.log)

$(TOP)/place.sum: $(TOP)/2_3_scan_swap.odb flow/place.tcl $(TOP_FLOW)
$(TOP)/3_1_place.odb: $(TOP)/place.sum
	$(top_env); $(call layout_stage,flow/place.tcl,$(TOP)/logs/3_1_place.log)

$(TOP)/spares.sum: $(TOP)/3_1_place.odb flow/spares.tcl $(TOP_FLOW)
$(TOP)/3_2_spares.odb: $(TOP)/spares.sum
	$(top_env); $(call layout_stage,flow/spares.tcl,$(TOP)/logs/3_2_spares.log)

$(TOP)/scan_stitch.sum: $(TOP)/3_2_spares.odb flow/simoom_tl/scan_stitch.tcl $(TOP_FLOW)
$(TOP)/3_3_scan_stitch.odb: $(TOP)/scan_stitch.sum
	$(top_env); $(call layout_stage,flow/simoom_tl/scan_stitch.tcl,$(TOP)/logs/3_3_scan_stitch.log)

$(TOP)/detail_place.sum: $(TOP)/3_3_scan_stitch.odb flow/detail_place.tcl $(TOP_FLOW)
$(TOP)/3_4_detail_place.odb: $(TOP)/detail_place.sum
	$(top_env); $(call layout_stage,flow/detail_place.tcl,$(TOP)/logs/3_4_detail_place.log)

# TIMING OF THE PLACED TOP
# The functional mode holds the scan controls, as sign-off does, so these reports show
# the paths that the function needs.
.PHONY: top-timing
top-timing: $(TOP)/reports/3_4_detail_place.func.slack.txt

$(TOP)/timing.sum: $(TOP)/3_4_detail_place.odb flow/simoom_tl/timing.tcl $(TOP_FLOW)
$(TOP)/reports/3_4_detail_place.func.slack.txt: $(TOP)/timing.sum
	$(top_env) SDC_FILE=constraints/simoom_tl/func.sdc TIMING_STAGE=3_4_detail_place TIMING_MODE=func; \
	$(call layout_stage,flow/simoom_tl/timing.tcl,$(TOP)/logs/3_4_detail_place.func.log)

# ROUTE CHECK OF THE PLACED TOP
# Congestion only: the placed top is routed on gcells, to show whether the buses fit
# through the centre channel before the clock tree is built.
.PHONY: top-route-check
top-route-check: $(TOP)/route_check.segments

$(TOP)/route_check.sum: $(TOP)/3_4_detail_place.odb flow/simoom_tl/route_check.tcl $(TOP_FLOW)
$(TOP)/route_check.segments: $(TOP)/route_check.sum
	$(top_env); $(call layout_stage,flow/simoom_tl/route_check.tcl,$(TOP)/logs/route_check.log)

# CORNERS
# From the port buffers on, stages time setup at the slow corner and hold at the fast one,
# each with the banks' view of that corner.
top_corner_env = $(top_env) SLOW_LIB_FILES="$(SLOW_LIB_FILES) $(BANK_VIEWS)/stl_bank_slow.lib" \
  FAST_LIB_FILES="$(FAST_LIB_FILES) $(BANK_VIEWS)/stl_bank_fast.lib" BANK_VIEWS=$(BANK_VIEWS)
TOP_CORNERS = flow/corners.tcl $(TOP_FLOW) $(BANK_VIEWS)/stl_bank_fast.lib

# PORT BUFFERS, CLOCK TREE AND REPAIR
.PHONY: top-port-buffers top-clock-tree top-clock-repair
top-port-buffers: $(TOP)/3_5_port_buffers.odb
top-clock-tree: $(TOP)/4_1_clock_tree.odb
top-clock-repair: $(TOP)/4_2_clock_repair.odb

$(TOP)/port_buffers.sum: $(TOP)/3_4_detail_place.odb flow/port_buffers.tcl $(TOP_FLOW)
$(TOP)/3_5_port_buffers.odb: $(TOP)/port_buffers.sum
	$(top_env); $(call layout_stage,flow/port_buffers.tcl,$(TOP)/logs/3_5_port_buffers.log)

$(TOP)/clock_tree.sum: $(TOP)/3_5_port_buffers.odb flow/simoom_tl/clock_tree.tcl $(TOP_CORNERS)
$(TOP)/4_1_clock_tree.odb: $(TOP)/clock_tree.sum
	$(top_corner_env); $(call layout_stage,flow/simoom_tl/clock_tree.tcl,$(TOP)/logs/4_1_clock_tree.log)

$(TOP)/clock_repair.sum: $(TOP)/4_1_clock_tree.odb flow/clock_repair.tcl $(TOP_CORNERS)
$(TOP)/4_2_clock_repair.odb: $(TOP)/clock_repair.sum
	$(top_corner_env); $(call layout_stage,flow/clock_repair.tcl,$(TOP)/logs/4_2_clock_repair.log)

# GLOBAL ROUTE
.PHONY: top-global-route
top-global-route: $(TOP)/5_1_global_route.odb

# On routed estimates the top repairs setup and hold but not the design rules. With the
# design rules, the repair buffered 74,146 nets, mostly for long wires over the banks, and
# setup fell from -557.2 to -1,415.8 ps (run i5), so every round was taken back. Without them
# (run i9) setup improves from -278.9 to -247.0 ps and hold from -5.0 to +10.0 ps. The choice
# is kept in a file of its own, as the detailed route's time bound is, so that only this stage
# and those after it rerun when it changes.
TOP_GLOBAL_ROUTE_REPAIRS = setup hold

$(TOP)/global_route.repairs: FORCE
	@mkdir -p $(@D)
	@echo $(TOP_GLOBAL_ROUTE_REPAIRS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP)/global_route.sum: $(TOP)/4_2_clock_repair.odb flow/global_route.tcl $(TOP)/global_route.repairs \
  $(TOP_CORNERS)
$(TOP)/5_1_global_route.odb: $(TOP)/global_route.sum
	$(top_corner_env) GLOBAL_ROUTE_REPAIRS="$(TOP_GLOBAL_ROUTE_REPAIRS)"; \
	$(call layout_stage,flow/global_route.tcl,$(TOP)/logs/5_1_global_route.log)

# DETAILED ROUTE, FILL AND THE FINAL DATABASE
.PHONY: top-detail-route top-fill top-final
top-detail-route: $(TOP)/5_2_detail_route.odb
top-fill: $(TOP)/5_3_fill.odb
top-final: $(TOP)/final.odb

# The router's time is bounded a call, and each call goes on from the wiring that the last one
# left. In run r44 one call of an hour stopped in the middle of a pass with 14,343 violations,
# and 18 nets kept wiring that started from no pin, which the sign-off's extraction could not
# write. The stage therefore fails when its last call is stopped. The route has not closed on
# three floorplans (runs r44, i15 and i22), so a last call that ends by itself with violations
# still saves the stage, and the final layout, B0 and the sign-off go on from it, where the
# routing, DRC and LVS checks fail. The bounds are set here, beside the rule, and kept in a file
# of their own, so that only this stage reruns when they change.
TOP_DETAIL_ROUTE_TIME_LIMIT = 1800
TOP_DETAIL_ROUTE_CALLS = 4
# Where the column's north-south wires west of the keep-out (M3, M5 and M7 75 to 90% full)
# meet the east-west wires that pass under it at the channel's height (M2, M4 and M6 likewise),
# the route of run i26 kept M2 and M3 wires closer than the kit's 18 nm. The router may let wires
# leave the tracks there, and give the upper layers more tracks: with that, the same global route
# ended with one M2 place there and none on M3 (run i28).
TOP_DETAIL_ROUTE_OPTIONS = $(ROUTE_SPREAD_OPTION)

$(TOP)/detail_route.limit: FORCE
	@mkdir -p $(@D)
	@echo $(TOP_DETAIL_ROUTE_TIME_LIMIT) $(TOP_DETAIL_ROUTE_CALLS) $(TOP_DETAIL_ROUTE_OPTIONS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP)/detail_route.sum: $(TOP)/5_1_global_route.odb flow/simoom_tl/detail_route.tcl \
  $(TOP)/detail_route.limit $(TOP_CORNERS)
$(TOP)/5_2_detail_route.odb: $(TOP)/detail_route.sum
	$(top_corner_env) DETAIL_ROUTE_TIME_LIMIT=$(TOP_DETAIL_ROUTE_TIME_LIMIT) \
	  DETAIL_ROUTE_CALLS=$(TOP_DETAIL_ROUTE_CALLS) DETAIL_ROUTE_OPTIONS="$(TOP_DETAIL_ROUTE_OPTIONS)"; \
	$(call layout_stage,flow/simoom_tl/detail_route.tcl,$(TOP)/logs/5_2_detail_route.log)

$(TOP)/fill.sum: $(TOP)/5_2_detail_route.odb flow/fill.tcl $(TOP_CORNERS)
$(TOP)/5_3_fill.odb: $(TOP)/fill.sum
	$(top_corner_env); $(call layout_stage,flow/fill.tcl,$(TOP)/logs/5_3_fill.log)

$(TOP)/final.sum: $(TOP)/5_3_fill.odb flow/final.tcl $(TOP_CORNERS)
$(TOP)/final.odb: $(TOP)/final.sum
	$(top_corner_env); $(call layout_stage,flow/final.tcl,$(TOP)/logs/final.log)

# Extraction and the reports on it. The GDS does not wait for them, so that a top whose
# routing does not close still reaches its GDS and sign-off, where this stage fails.
.PHONY: top-final-report
top-final-report: $(TOP)/final.spef

$(TOP)/final_report.sum: $(TOP)/final.odb flow/final_report.tcl $(TOP_CORNERS)
$(TOP)/final.spef: $(TOP)/final_report.sum
	$(top_corner_env); $(call layout_stage,flow/final_report.tcl,$(TOP)/logs/final_report.log)

# GDS
# The final DEF is streamed with the kit's cell layouts and the routed bank's own GDS, which
# BANK_GDS names. It must come from the same run as the views in BANK_VIEWS.
.PHONY: top-gds
top-gds: $(TOP)/final.gds

BANK_GDS ?= $(BANK)/final.gds
PYTHON_EXE ?= python3
KIT_GDS ?= $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP)/gds.sum: $(TOP)/final.odb flow/gds.py $(BANK_GDS)
$(TOP)/final.gds: $(TOP)/gds.sum
	export KLAYOUT_TECH_FILE=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_FILES="$(KIT_GDS) $(BANK_GDS)" \
	  ADDITIONAL_LEFS="$(ADDITIONAL_LEFS) $(BANK_VIEWS)/stl_bank.lef" GDS_ALLOW_EMPTY='fakeram7_.*'; \
	$(PYTHON_EXE) flow/gds.py $(TOP)/final.def $@ > $(TOP)/logs/gds.log 2>&1 || { tail -5 $(TOP)/logs/gds.log; exit 1; }

# PICTURES
# Any saved stage can be drawn beside its database, and the placed top goes into doc/.
.PHONY: top-picture
top-picture: doc/images/simoom_tl_placed.png

top_picture = export RESULTS_DIR=$(TOP) PICTURE=$(1) PICTURE_STAGE=$(2) PICTURE_RESOLUTION=$(3) \
  ADDITIONAL_LEFS=$(BANK_VIEWS)/stl_bank.lef QT_QPA_PLATFORM=offscreen; \
  openroad -no_splash -exit flow/simoom_tl/picture.tcl > $(TOP)/logs/picture_$(2).log 2>&1 || \
  { tail -5 $(TOP)/logs/picture_$(2).log; exit 1; }

$(TOP)/picture.sum: $(TOP)/3_4_detail_place.odb flow/simoom_tl/picture.tcl
doc/images/simoom_tl_placed.png: $(TOP)/picture.sum
	@mkdir -p $(@D)
	$(call top_picture,$@,3_4_detail_place,0.8)

# The top's final layout, however its routing ends, goes into doc/ too.
.PHONY: top-picture-routed
top-picture-routed: doc/images/simoom_tl_routed.png

$(TOP)/picture_routed.sum: $(TOP)/final.odb flow/simoom_tl/picture.tcl
doc/images/simoom_tl_routed.png: $(TOP)/picture_routed.sum
	@mkdir -p $(@D)
	export PICTURE_WIRES=1; $(call top_picture,$@,final,0.8)

$(TOP)/%.png: $(TOP)/%.def flow/simoom_tl/picture.tcl
	@mkdir -p $(@D)
	$(call top_picture,$@,$*,0.5)

# MENDED LAYOUT
# The final layout with the wiring of nets that start from no pin taken off, for the timing,
# power and IR checks of a route that was stopped in the middle of a pass.
.PHONY: top-mended
top-mended: $(TOP)/final_mended.gds

$(TOP)/mend.sum: $(TOP)/final.odb flow/simoom_tl/mend.tcl $(TOP_FLOW)
$(TOP)/final_mended.odb: $(TOP)/mend.sum
	$(top_env); $(call layout_stage,flow/simoom_tl/mend.tcl,$(TOP)/logs/mend.log)

$(TOP)/gds_mended.sum: $(TOP)/final_mended.odb flow/gds.py $(BANK_GDS)
$(TOP)/final_mended.gds: $(TOP)/gds_mended.sum
	export KLAYOUT_TECH_FILE=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_FILES="$(KIT_GDS) $(BANK_GDS)" \
	  ADDITIONAL_LEFS="$(ADDITIONAL_LEFS) $(BANK_VIEWS)/stl_bank.lef" GDS_ALLOW_EMPTY='fakeram7_.*'; \
	$(PYTHON_EXE) flow/gds.py $(TOP)/final_mended.def $@ > $(TOP)/logs/gds_mended.log 2>&1 || \
	  { tail -5 $(TOP)/logs/gds_mended.log; exit 1; }
