SHELL = /bin/bash
.DELETE_ON_ERROR:

include flow/platform.mk
include tools/tools.mk

BUILD = build
BANK = $(BUILD)/stl_bank
TOP = $(BUILD)/simoom_tl

.PHONY: all bank bank-synth bank-floorplan bank-power bank-scan-swap bank-global-place \
  bank-spares bank-scan-stitch bank-place bank-picture bank-equiv bank-equiv-synth \
  bank-equiv-place top-synth clean-bank FORCE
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
bank: bank-place bank-picture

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

# picture of the placed bank
bank-picture: doc/images/stl_bank_placed.png

$(BANK)/picture.sum: $(BANK)/3_4_detail_place.odb flow/picture.tcl
doc/images/stl_bank_placed.png: $(BANK)/picture.sum
	@mkdir -p $(@D)
	export RESULTS_DIR=$(BANK) PICTURE=$@ PICTURE_STAGE=3_4_detail_place PICTURE_RESOLUTION=0.25 \
	  QT_QPA_PLATFORM=offscreen; \
	openroad -no_splash -exit flow/picture.tcl > $(BANK)/logs/picture.log 2>&1

# equivalence of the synthesized and of the placed netlist with the RTL
bank-equiv: bank-equiv-synth bank-equiv-place

bank-equiv-synth bank-equiv-place: EQUIV_RTL = $(BANK_RTL)
bank-equiv-synth bank-equiv-place: EQUIV_CLOCKS = clk_link clk_fabric

bank-equiv-synth: $(BANK)/1_synth.v
	$(call equivalence,$(BANK)/equiv_synth,$(BANK)/1_synth.v,$(BANK)/synth/stages,,)

bank-equiv-place: $(BANK)/3_4_detail_place.odb
	$(call equivalence,$(BANK)/equiv_place,$(BANK)/3_4_detail_place.v,$(BANK)/synth/stages,scan_out,scan_en:0)

# TOP LEVEL
# The banks are hardened, so the top is built around them as instances.
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/simoom_tl.json"))["files"]))')
TOP_SDC = $(wildcard constraints/simoom_tl/*.sdc)

include flow/simoom_tl/top.mk

clean-bank:
	rm -rf $(BANK)

# OWN CHECKS
include scripts/checks.mk

# MURPHI MODELS (outside CI)
include model/model.mk

# CONTINUOUS INTEGRATION
# Each step is a target of its own; scripts/ci.sh runs them all and counts the results.
CI_STEPS = ci-top-bench ci-bank-bench ci-bank-flow ci-bank-equiv ci-floorplan ci-floorplan-cases \
  ci-bank-early ci-top-early

.PHONY: ci $(CI_STEPS)
ci:
	scripts/ci.sh $(CI_STEPS)

ci-top-bench:
	signoff run signoff/simoom_tl.toml --only lock,design,bench,mutants --out $(BUILD)/ci/signoff-top-bench

ci-bank-bench:
	signoff run signoff/stl_bank.toml --only lock,design,bench,mutants --out $(BUILD)/ci/signoff-bank-bench

ci-bank-flow: bank-place

ci-bank-equiv: bank-equiv

ci-floorplan: check-floorplan-bank

ci-floorplan-cases: check-floorplan-cases

ci-bank-early: bank-place
	signoff run signoff/stl_bank.toml --early $(BANK)/3_4_detail_place.def --out $(BUILD)/ci/signoff-bank-early

ci-top-early: top-synth bank-abstract
	signoff run signoff/simoom_tl.toml --early $(TOP)/1_synth.v --out $(BUILD)/ci/signoff-top-early
