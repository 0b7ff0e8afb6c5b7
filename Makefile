SHELL = /bin/bash
.DELETE_ON_ERROR:

include flow/platform.mk
include tools/tools.mk

BUILD = build
BANK = $(BUILD)/stl_bank
TOP = $(BUILD)/simoom_tl

.PHONY: all bank bank-synth bank-floorplan bank-power bank-scan-swap bank-global-place \
  bank-spares bank-scan-stitch bank-place bank-port-buffers bank-clock-tree bank-clock-repair \
  bank-global-route bank-detail-route bank-fill bank-final bank-gds bank-picture \
  bank-picture-routed bank-equiv bank-equiv-synth bank-equiv-place bank-equiv-route top-synth \
  clean-bank FORCE
all: bank

# CONTENT SUMS
# A stage reruns when the content of its inputs changes, not their dates. Each stage waits on
# a sum of its inputs, which is rewritten only when it differs.
%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# BANK PARTITION
bank: bank-gds bank-picture bank-picture-routed

include flow/stl_bank/config.mk
BANK_FLOW = flow/load.tcl flow/platform.mk flow/stl_bank/config.mk $(BANK_SDC)
bank_env = export RESULTS_DIR=$(BANK) REPORTS_DIR=$(BANK)/reports SDC_FILE=constraints/stl_bank/flow.sdc

# synthesis
bank-synth: $(BANK)/1_synth.v

$(BANK)/synth.sum: $(BANK_RTL) $(BANK_SDC) tools/synth.tcl flow/platform.mk flow/stl_bank/config.mk
$(BANK)/1_synth.v: $(BANK)/synth.sum
	export VERILOG_FILES="$(BANK_RTL)" SDC_FILE=$(BANK_SYNTH_SDC) DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	  SYNTH_BLACKBOXES=; \
	$(call synthesize,$(BANK)/synth)
	cp $(BANK)/synth/netlist.v $@

# floorplan, power grid and scan flops
bank-floorplan: $(BANK)/2_1_floorplan.odb
bank-power: $(BANK)/2_2_power.odb
bank-scan-swap: $(BANK)/2_3_scan_swap.odb

$(BANK)/floorplan.sum: $(BANK)/1_synth.v flow/stl_bank/floorplan.tcl $(BANK_FLOW)
$(BANK)/2_1_floorplan.odb: $(BANK)/floorplan.sum
	@mkdir -p $(BANK)/reports $(BANK)/logs
	$(bank_env); $(call layout_stage,flow/stl_bank/floorplan.tcl,$(BANK)/logs/2_1_floorplan.log)

$(BANK)/power.sum: $(BANK)/2_1_floorplan.odb flow/stl_bank/power.tcl $(BANK_FLOW)
$(BANK)/2_2_power.odb: $(BANK)/power.sum
	$(bank_env); $(call layout_stage,flow/stl_bank/power.tcl,$(BANK)/logs/2_2_power.log)

$(BANK)/scan_swap.sum: $(BANK)/2_2_power.odb flow/scan_swap.tcl $(BANK_FLOW)
$(BANK)/2_3_scan_swap.odb: $(BANK)/scan_swap.sum
	$(bank_env); $(call layout_stage,flow/scan_swap.tcl,$(BANK)/logs/2_3_scan_swap.log)

# placement, spares and scan chains
bank-global-place: $(BANK)/3_1_place.odb
bank-spares: $(BANK)/3_2_spares.odb
bank-scan-stitch: $(BANK)/3_3_scan_stitch.odb
bank-place: $(BANK)/3_4_detail_place.odb

$(BANK)/place.sum: $(BANK)/2_3_scan_swap.odb flow/place.tcl $(BANK_FLOW)
$(BANK)/3_1_place.odb: $(BANK)/place.sum
	$(bank_env); $(call layout_stage,flow/place.tcl,$(BANK)/logs/3_1_place.log)

$(BANK)/spares.sum: $(BANK)/3_1_place.odb flow/spares.tcl $(BANK_FLOW)
$(BANK)/3_2_spares.odb: $(BANK)/spares.sum
	$(bank_env); $(call layout_stage,flow/spares.tcl,$(BANK)/logs/3_2_spares.log)

$(BANK)/scan_stitch.sum: $(BANK)/3_2_spares.odb flow/scan_stitch.tcl $(BANK_FLOW)
$(BANK)/3_3_scan_stitch.odb: $(BANK)/scan_stitch.sum
	$(bank_env); $(call layout_stage,flow/scan_stitch.tcl,$(BANK)/logs/3_3_scan_stitch.log)

$(BANK)/detail_place.sum: $(BANK)/3_3_scan_stitch.odb flow/detail_place.tcl $(BANK_FLOW)
$(BANK)/3_4_detail_place.odb: $(BANK)/detail_place.sum
	$(bank_env); $(call layout_stage,flow/detail_place.tcl,$(BANK)/logs/3_4_detail_place.log)

# port buffers, the clock tree and the repair after it
bank-port-buffers: $(BANK)/3_5_port_buffers.odb
bank-clock-tree: $(BANK)/4_1_clock_tree.odb
bank-clock-repair: $(BANK)/4_2_clock_repair.odb

$(BANK)/port_buffers.sum: $(BANK)/3_4_detail_place.odb flow/port_buffers.tcl $(BANK_FLOW)
$(BANK)/3_5_port_buffers.odb: $(BANK)/port_buffers.sum
	$(bank_env); $(call layout_stage,flow/port_buffers.tcl,$(BANK)/logs/3_5_port_buffers.log)

BANK_CORNERS = flow/corners.tcl $(BANK_FLOW)

$(BANK)/clock_tree.sum: $(BANK)/3_5_port_buffers.odb flow/clock_tree.tcl $(BANK_CORNERS)
$(BANK)/4_1_clock_tree.odb: $(BANK)/clock_tree.sum
	$(bank_env); $(call layout_stage,flow/clock_tree.tcl,$(BANK)/logs/4_1_clock_tree.log)

$(BANK)/clock_repair.sum: $(BANK)/4_1_clock_tree.odb flow/clock_repair.tcl $(BANK_CORNERS)
$(BANK)/4_2_clock_repair.odb: $(BANK)/clock_repair.sum
	$(bank_env); $(call layout_stage,flow/clock_repair.tcl,$(BANK)/logs/4_2_clock_repair.log)

# global route
bank-global-route: $(BANK)/5_1_global_route.odb

$(BANK)/global_route.sum: $(BANK)/4_2_clock_repair.odb flow/global_route.tcl $(BANK_CORNERS)
$(BANK)/5_1_global_route.odb: $(BANK)/global_route.sum
	$(bank_env); $(call layout_stage,flow/global_route.tcl,$(BANK)/logs/5_1_global_route.log)

# detailed route, fill and the final database
bank-detail-route: $(BANK)/5_2_detail_route.odb
bank-fill: $(BANK)/5_3_fill.odb
bank-final: $(BANK)/final.odb $(BANK)/final.spef

$(BANK)/detail_route.sum: $(BANK)/5_1_global_route.odb flow/detail_route.tcl $(BANK_CORNERS)
$(BANK)/5_2_detail_route.odb: $(BANK)/detail_route.sum
	$(bank_env); $(call layout_stage,flow/detail_route.tcl,$(BANK)/logs/5_2_detail_route.log)

$(BANK)/fill.sum: $(BANK)/5_2_detail_route.odb flow/fill.tcl $(BANK_CORNERS)
$(BANK)/5_3_fill.odb: $(BANK)/fill.sum
	$(bank_env); $(call layout_stage,flow/fill.tcl,$(BANK)/logs/5_3_fill.log)

$(BANK)/final.sum: $(BANK)/5_3_fill.odb flow/final.tcl $(BANK_CORNERS)
$(BANK)/final.odb: $(BANK)/final.sum
	$(bank_env); $(call layout_stage,flow/final.tcl,$(BANK)/logs/final.log)

$(BANK)/final_report.sum: $(BANK)/final.odb flow/final_report.tcl $(BANK_CORNERS)
$(BANK)/final.spef: $(BANK)/final_report.sum
	$(bank_env); $(call layout_stage,flow/final_report.tcl,$(BANK)/logs/final_report.log)

# GDS
# KLayout streams the final DEF with the kit's cell layouts. The SRAMs have no layout and
# stay empty cells, which sign-off reads as black boxes.
bank-gds: $(BANK)/final.gds

PYTHON_EXE ?= python3
KIT_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BANK)/gds.sum: $(BANK)/final.odb flow/gds.py
$(BANK)/final.gds: $(BANK)/gds.sum
	export KLAYOUT_TECH_FILE=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_FILES="$(KIT_GDS)" \
	  GDS_ALLOW_EMPTY='fakeram7_.*'; \
	$(PYTHON_EXE) flow/gds.py $(BANK)/final.def $@ > $(BANK)/logs/gds.log 2>&1 || \
	  { tail -5 $(BANK)/logs/gds.log; exit 1; }

# picture of the placed bank
bank-picture: doc/images/stl_bank_placed.png

$(BANK)/picture.sum: $(BANK)/3_4_detail_place.odb flow/picture.tcl
doc/images/stl_bank_placed.png: $(BANK)/picture.sum
	@mkdir -p $(@D)
	export RESULTS_DIR=$(BANK) PICTURE=$@ PICTURE_STAGE=3_4_detail_place PICTURE_RESOLUTION=0.25 \
	  QT_QPA_PLATFORM=offscreen; \
	openroad -no_splash -exit flow/picture.tcl > $(BANK)/logs/picture.log 2>&1

# picture of the routed bank
bank-picture-routed: doc/images/stl_bank_routed.png

$(BANK)/picture_routed.sum: $(BANK)/final.odb flow/picture.tcl
doc/images/stl_bank_routed.png: $(BANK)/picture_routed.sum
	@mkdir -p $(@D)
	export RESULTS_DIR=$(BANK) PICTURE=$@ PICTURE_STAGE=final PICTURE_RESOLUTION=0.25 \
	  QT_QPA_PLATFORM=offscreen; \
	openroad -no_splash -exit flow/picture.tcl > $(BANK)/logs/picture_routed.log 2>&1

# equivalence of the synthesized, the placed and the routed netlist with the RTL
bank-equiv: bank-equiv-synth bank-equiv-place

bank-equiv-synth bank-equiv-place bank-equiv-route: EQUIV_RTL = $(BANK_RTL)
bank-equiv-synth bank-equiv-place bank-equiv-route: EQUIV_CLOCKS = clk_link clk_fabric

bank-equiv-synth: $(BANK)/1_synth.v
	$(call equivalence,$(BANK)/equiv_synth,$(BANK)/1_synth.v,$(BANK)/synth/stages,,)

bank-equiv-place: $(BANK)/3_4_detail_place.odb
	$(call equivalence,$(BANK)/equiv_place,$(BANK)/3_4_detail_place.v,$(BANK)/synth/stages,scan_out,scan_en:0)

bank-equiv-route: $(BANK)/final.odb
	$(call equivalence,$(BANK)/equiv_route,$(BANK)/final.v,$(BANK)/synth/stages,scan_out,scan_en:0)

# TOP LEVEL
# The banks are hardened, so the top is built around them as instances.
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/simoom_tl.json"))["files"]))')
TOP_SDC = $(wildcard constraints/simoom_tl/*.sdc)

include flow/simoom_tl/top.mk

clean-bank:
	rm -rf $(BANK)

# OWN CHECKS
include scripts/checks.mk

# B0 REVISION
include flow/simoom_tl_b0/b0.mk

# HAND-OFF OF BOTH REVISIONS
include flow/handoff.mk

# MURPHI MODELS (outside CI)
include model/model.mk

# CONTINUOUS INTEGRATION
# Each step is a target of its own; scripts/ci.sh runs them all and counts the results.
CI_STEPS = ci-bench ci-bank-flow ci-bank-equiv ci-floorplan ci-floorplan-cases \
  ci-bank-early ci-top-early ci-xcheck ci-check-cases

.PHONY: ci $(CI_STEPS) ci-top-bench ci-bank-bench
ci:
	scripts/ci.sh $(CI_STEPS)

# The bench, its mutants and, from the RTL freeze on, coverage of both levels, the two levels
# side by side on half of the cores each.
CI_BENCH_CORES ?= 7

ci-bench:
	$(MAKE) --no-print-directory -j 2 ci-top-bench ci-bank-bench

ci-top-bench:
	@mkdir -p $(BUILD)/ci
	signoff run signoff/simoom_tl.toml --only lock,design,bench,mutants,coverage -j $(CI_BENCH_CORES) \
	  --out $(BUILD)/ci/signoff-top-bench > $(BUILD)/ci/signoff-top-bench.log 2>&1 || \
	  { cat $(BUILD)/ci/signoff-top-bench.log; exit 1; }
	cat $(BUILD)/ci/signoff-top-bench.log

ci-bank-bench:
	@mkdir -p $(BUILD)/ci
	signoff run signoff/stl_bank.toml --only lock,design,bench,mutants,coverage -j $(CI_BENCH_CORES) \
	  --out $(BUILD)/ci/signoff-bank-bench > $(BUILD)/ci/signoff-bank-bench.log 2>&1 || \
	  { cat $(BUILD)/ci/signoff-bank-bench.log; exit 1; }
	cat $(BUILD)/ci/signoff-bank-bench.log

ci-bank-flow: bank-place

ci-bank-equiv: bank-equiv

ci-floorplan: check-floorplan-bank

ci-floorplan-cases: check-floorplan-cases

ci-bank-early: bank-place
	signoff run signoff/stl_bank.toml --early $(BANK)/3_4_detail_place.def --out $(BUILD)/ci/signoff-bank-early

ci-xcheck: check-xcheck

ci-check-cases: check-flat-timing-cases check-scan-shift-cases check-xcheck-cases check-targets-cases \
  check-violations-cases check-bench-cases check-edge-spacing-cases

ci-top-early: top-synth bank-abstract
	signoff run signoff/simoom_tl.toml --early $(TOP)/1_synth.v --out $(BUILD)/ci/signoff-top-early
