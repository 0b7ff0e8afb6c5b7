# B0 METAL-ONLY REVISION
# B0 is built from A0's routed database. The RTL and bench changes stand as patches in eco/,
# applied to a copy, so that A0's sources and scripts stay as they are and make rebuilds A0.
B0 = $(BUILD)/simoom_tl_b0

# A0's layout, which B0_FROM can point at a kept copy while A0 is rebuilt.
B0_FROM ?= $(TOP)
B0_SOURCE = $(B0)/source
B0_PATCHES = eco/b0_rtl.patch eco/b0_bench.patch

.PHONY: b0 b0-source b0-bench b0-bench-on-a0 b0-bench-cases b0-spare-map-a0 b0-eco b0-fill b0-final \
  b0-final-report b0-gds b0-xor b0-xor-cases b0-synth b0-equiv b0-spare-map b0-spares-used
b0: b0-bench b0-gds b0-final-report b0-xor b0-equiv b0-spare-map b0-spares-used

# PATCHED SOURCES
# The copy holds the design's RTL and bench with the patches applied, and a design description
# that names them. $(1) copy folder, $(2) patches.
B0_COPIED = $(filter rtl/% tb/%,$(TOP_RTL) $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/simoom_tl.json"))["bench"]["files"]))'))

patched_copy = rm -rf $(1) && mkdir -p $(1) && cp --parents $(B0_COPIED) $(1) && \
  $(foreach patch,$(2),patch -s -p1 -d $(1) < $(patch) &&) \
  python3 flow/simoom_tl_b0/design.py designs/simoom_tl.json $(1) > $(1)/simoom_tl.json

b0-source: $(B0_SOURCE)/simoom_tl.json

$(B0)/source.sum: $(B0_COPIED) $(B0_PATCHES) designs/simoom_tl.json flow/simoom_tl_b0/design.py
$(B0_SOURCE)/simoom_tl.json: $(B0)/source.sum
	$(call patched_copy,$(B0_SOURCE),$(B0_PATCHES))

# BENCH
# Every run of the bench with +revision=b0, in the simulator with the kit's cell models for the
# tie cells and clock gates. $(1) copy folder, $(2) log folder.
B0_BENCH_RUNS = workload latency bifurcation ordering credits ecc resets registers backpressure models \
  deadlock linkdown
B0_CELLS = $(wildcard $(CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v)

b0_bench = mkdir -p $(2) && failed=0 && \
  files=$$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' $(1)/simoom_tl.json) && \
  for run in $(B0_BENCH_RUNS); do \
    $(call simulate_cells,simoom_tl_tb,$$files $(SCAN_MODELS),$(B0_CELLS)) +test=$$run +revision=b0 \
      > $(2)/$$run.log 2>&1; \
    result=$$(grep -h -m1 '^BENCH \(PASS\|FAIL\)' $(2)/$$run.log || echo "BENCH FAIL no result"); \
    echo "$$run: $$result"; \
    case "$$result" in "BENCH PASS") ;; *) failed=$$((failed + 1));; esac; \
  done; \
  echo "b0 bench: $$failed of $(words $(B0_BENCH_RUNS)) runs failed"

b0-bench: $(B0_SOURCE)/simoom_tl.json
	@$(call b0_bench,$(B0_SOURCE),$(B0)/bench); [ $$failed -eq 0 ]

# The B0 cases on A0's RTL: the bench patch alone. Each B0 case must fail here, and the runs
# that hold none must pass.
B0_ON_A0 = $(B0)/bench_on_a0

b0-bench-on-a0:
	@$(call patched_copy,$(B0_ON_A0)/source,eco/b0_bench.patch)
	@$(call b0_bench,$(B0_ON_A0)/source,$(B0_ON_A0)/logs)

# SPARE MAP
# Every spare of the top and of the bank, with its cell, place, domain, chain and use. The map
# of A0 is where the ECO takes its spares from, and the map of B0 gives their uses.
spare_map = export SPARE_MAP_DB=$(1) SPARE_MAP_OUT=$(2).$(3).tsv; \
  $(call layout_stage,flow/spare_map.tcl,$(2).$(3).log)

b0-spare-map-a0: $(B0)/a0_spare_map.tsv

$(B0)/a0_spare_map.sum: $(B0_FROM)/final.odb $(BANK)/final.odb flow/spare_map.tcl
$(B0)/a0_spare_map.tsv: $(B0)/a0_spare_map.sum
	$(call spare_map,$(B0_FROM)/final.odb,$(B0)/a0_spare_map,top)
	$(call spare_map,$(BANK)/final.odb,$(B0)/a0_spare_map,bank)
	{ cat $(B0)/a0_spare_map.top.tsv; tail -n +2 $(B0)/a0_spare_map.bank.tsv; } > $@

# ECO
# The patch is made in spares on A0's routed database and routed on M2 to M7. The router's
# time is bounded, as A0's own route is, since it also works on the violations that A0 left. The
# stage fails if a violation lies on a net that the patch rewired, if the patch adds antenna
# violations, or if the time bound stops the route; the total stands beside A0's in
# reports/eco.violations. The route takes A0's further router options, so that it may rework
# A0's wires off the tracks as A0's route laid them.
b0_env = $(top_corner_env) RESULTS_DIR=$(B0) REPORTS_DIR=$(B0)/reports
B0_ROUTE_TIME_LIMIT = 2400

b0-eco: $(B0)/5_2_detail_route.odb

$(B0)/eco.sum: $(B0_FROM)/5_2_detail_route.odb $(B0)/a0_spare_map.tsv flow/simoom_tl_b0/eco.tcl $(TOP_FLOW)
$(B0)/5_2_detail_route.odb: $(B0)/eco.sum
	@mkdir -p $(B0)/reports $(B0)/logs
	$(b0_env) ECO_START=$(B0_FROM)/5_2_detail_route.odb SPARE_MAP=$(B0)/a0_spare_map.tsv \
	  A0_VIOLATIONS="$$(cat $(B0_FROM)/reports/5_2_detail_route.violations)" \
	  ECO_ROUTE_OPTIONS="$(call eco_route_options,$(B0_ROUTE_TIME_LIMIT)) $(TOP_DETAIL_ROUTE_OPTIONS)"; \
	$(call layout_stage,flow/simoom_tl_b0/eco.tcl,$(B0)/logs/5_2_eco.log)

b0-spares-used: $(B0)/5_2_detail_route.odb
	@tail -2 $(B0)/reports/eco.spares.txt
	@used=$$(sed -n 's/^spares used: //p' $(B0)/reports/eco.spares.txt); \
	  [ -n "$$used" ] && [ $$used -le 30 ] || { echo "FAIL b0 spares: $$used used, at most 30"; exit 1; }

# FILL, FINAL DATABASE, EXTRACTION AND GDS
# A0's own stage scripts, on the B0 folder. No cell has moved, so the fill is A0's.
b0-fill: $(B0)/5_3_fill.odb
b0-final: $(B0)/final.odb
b0-final-report: $(B0)/final.spef
b0-gds: $(B0)/final.gds

$(B0)/fill.sum: $(B0)/5_2_detail_route.odb flow/fill.tcl $(TOP_CORNERS)
$(B0)/5_3_fill.odb: $(B0)/fill.sum
	$(b0_env); $(call layout_stage,flow/fill.tcl,$(B0)/logs/5_3_fill.log)

$(B0)/final.sum: $(B0)/5_3_fill.odb flow/final.tcl $(TOP_CORNERS)
$(B0)/final.odb: $(B0)/final.sum
	$(b0_env); $(call layout_stage,flow/final.tcl,$(B0)/logs/final.log)

$(B0)/final_report.sum: $(B0)/final.odb flow/final_report.tcl $(TOP_CORNERS)
$(B0)/final.spef: $(B0)/final_report.sum
	$(b0_env); $(call layout_stage,flow/final_report.tcl,$(B0)/logs/final_report.log)

$(B0)/gds.sum: $(B0)/final.odb flow/gds.py $(BANK_GDS)
$(B0)/final.gds: $(B0)/gds.sum
	export KLAYOUT_TECH_FILE=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_FILES="$(KIT_GDS) $(BANK_GDS)" \
	  ADDITIONAL_LEFS="$(ADDITIONAL_LEFS) $(BANK_VIEWS)/stl_bank.lef" GDS_ALLOW_EMPTY='fakeram7_.*'; \
	$(PYTHON_EXE) flow/gds.py $(B0)/final.def $@ > $(B0)/logs/gds.log 2>&1 || { tail -5 $(B0)/logs/gds.log; exit 1; }

b0-spare-map: $(B0)/spare_map.tsv

$(B0)/spare_map.sum: $(B0)/final.odb $(BANK)/final.odb flow/spare_map.tcl
$(B0)/spare_map.tsv: $(B0)/spare_map.sum
	$(call spare_map,$(B0)/final.odb,$(B0)/spare_map,top)
	$(call spare_map,$(BANK)/final.odb,$(B0)/spare_map,bank)
	{ cat $(B0)/spare_map.top.tsv; tail -n +2 $(B0)/spare_map.bank.tsv; } > $@

# SYNTHESIS OF THE PATCHED RTL
# Its netlist is B0's synthesized netlist for sign-off, and its stages guide the equivalence
# check. The layout does not use it: B0's netlist is the ECO's.
b0-synth: $(B0)/1_synth.v

B0_SYNTH_RTL = $(addprefix $(B0_SOURCE)/,$(TOP_SYNTH_RTL))

$(B0)/synth.sum: $(B0_SOURCE)/simoom_tl.json $(TOP_SDC) $(BANK_VIEWS)/stl_bank_slow.lib tools/synth.tcl flow/platform.mk
$(B0)/1_synth.v: $(B0)/synth.sum
	export DESIGN_NAME=simoom_tl VERILOG_FILES="$(B0_SYNTH_RTL)" SDC_FILE=$(TOP_SYNTH_SDC) \
	  LIB_FILES="$(TOP_LIB_FILES)" DONT_USE_CELLS="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES=; \
	$(call synthesize,$(B0)/synth)
	cp $(B0)/synth/netlist.v $@

# B0's synthesized netlist as a DEF, which the sign-off reads with -D layout=1_synth for its
# netlist checks (crossings, structure) before A0's routed database exists.
.PHONY: b0-synth-def
b0-synth-def: $(B0)/1_synth.def

$(B0)/1_synth.def: $(B0)/1_synth.v flow/simoom_tl_b0/synth_def.tcl
	export RESULTS_DIR=$(B0) DESIGN_NAME=simoom_tl LIB_FILES="$(TOP_LIB_FILES)" \
	  ADDITIONAL_LEFS="$(ADDITIONAL_LEFS) $(BANK_VIEWS)/stl_bank.lef"; \
	$(call layout_stage,flow/simoom_tl_b0/synth_def.tcl,$(B0)/logs/synth_def.log)

# EQUIVALENCE
# B0's final netlist, with the banks' own routed netlist under it, against the patched RTL of
# both levels. The top's synthesis sees the banks as boxes, so each of its stages, which guide
# the check, gets the bank's synthesized netlist appended. The stitch feeds the first scan input of each bank from a top flop, which the
# RTL does not, so the banks are compared from the inside, where the held scan enable leaves
# those inputs unread.
b0-equiv: DESIGN_NAME = simoom_tl
b0-equiv: EQUIV_RTL = $(addprefix $(B0_SOURCE)/,$(TOP_RTL))
b0-equiv: EQUIV_CLOCKS = clk_link clk_fabric
b0-equiv: LIB_FILES = $(SLOW_LIB_FILES)

b0-equiv: $(B0)/final.odb $(B0)/1_synth.v
	cat $(B0)/final.v $(BANK)/final.v > $(B0)/equiv_netlist.v
	rm -rf $(B0)/equiv_stages && cp -r $(B0)/synth/stages $(B0)/equiv_stages && \
	  for stage in $(B0)/equiv_stages/*.v; do cat $(BANK)/1_synth.v >> $$stage; done
	$(call equivalence,$(B0)/equiv,$(B0)/equiv_netlist.v,$(B0)/equiv_stages,scan_out,scan_en:0 scan_mode:0)

# XOR THROUGH M1
# Every layer of B0's GDS through M1 against A0's, tile by tile. The cases are a window of A0's
# GDS, as it is and with one M1 shape moved, which must fail on M1 alone.
XOR_THREADS ?= 2
xor_through_m1 = $(PYTHON_EXE) scripts/xor_through_m1.py $(1) $(2) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --threads $(XOR_THREADS)

b0-xor: $(B0)/final.gds
	$(call xor_through_m1,$(B0_FROM)/final.gds,$(B0)/final.gds) | tee $(B0)/xor.log

XOR_CASES = $(B0)/xor_cases

b0-xor-cases:
	@mkdir -p $(XOR_CASES)
	@$(PYTHON_EXE) tests/cases/xor/make_cases.py $(B0_FROM)/final.gds $(PLATFORM_DIR)/KLayout/asap7.lyt $(XOR_CASES)
	@$(call xor_through_m1,$(XOR_CASES)/window.gds,$(XOR_CASES)/window.gds) > $(XOR_CASES)/good.log 2>&1 && \
	  echo "passed as expected: window against itself" || { cat $(XOR_CASES)/good.log; exit 1; }
	@if $(call xor_through_m1,$(XOR_CASES)/window.gds,$(XOR_CASES)/window_m1_moved.gds) > $(XOR_CASES)/moved.log 2>&1; then \
	  echo "WRONG, should fail: one M1 shape moved"; exit 1; \
	elif [ "$$(grep -c '^FAIL xor through M1: layer' $(XOR_CASES)/moved.log)" = 1 ] && \
	  grep -q '^FAIL xor through M1: layer 19/0 ' $(XOR_CASES)/moved.log; then \
	  echo "failed as expected: one M1 shape moved"; grep '^FAIL' $(XOR_CASES)/moved.log; \
	else echo "WRONG, should fail on M1 alone"; cat $(XOR_CASES)/moved.log; exit 1; fi

# Faults planted in the patched RTL: each must fail its bench run with the line that cases.txt
# gives, so that every part of the RX_UNCORR_SEEN case is seen to fail once.
B0_CASES = tests/cases/b0

b0-bench-cases:
	@wrong=0; \
	while read -r fault run expected; do \
	  case "$$fault" in ''|'#'*) continue;; esac; \
	  copy=$(B0)/cases/$${fault%.patch}; \
	  $(call patched_copy,$$copy/source,$(B0_PATCHES) $(B0_CASES)/$$fault) || exit 1; \
	  $(MAKE) --no-print-directory B0_BENCH_RUNS=$$run b0-bench-copy B0_COPY=$$copy > $$copy/bench.log 2>&1; \
	  line=$$(grep -h -m1 '^BENCH FAIL' $$copy/logs/$$run.log); \
	  if [ -n "$$line" ] && grep -qF -- "$$expected" <<< "$$line"; then \
	    echo "failed as expected: $$fault: $$line"; \
	  else \
	    echo "WRONG, should fail with '$$expected': $$fault: $${line:-no failure}"; wrong=$$((wrong + 1)); \
	  fi; \
	done < $(B0_CASES)/cases.txt; \
	echo "b0 bench cases: $$wrong wrong"; \
	[ $$wrong -eq 0 ]

.PHONY: b0-bench-copy
b0-bench-copy:
	@$(call b0_bench,$(B0_COPY)/source,$(B0_COPY)/logs)

# TARGETS OF B0
# The targets script on B0's final layout, which may have up to 30 spares in use where A0 has none.
.PHONY: check-targets-b0
check-targets-b0:
	@mkdir -p $(TARGETS_DIR); rm -f $(TARGETS_DIR)/b0.rows; \
	export TARGETS_ECO=1; \
	$(call targets,$(B0)/final.def,$(TARGETS_BANK_LEF),$(TARGETS_DIR)/b0.rows,$(TARGETS_IR_BANK),$(SIGNOFF_OUT)/simoom_tl_b0); \
	status=$$?; \
	{ echo "target|limit|measured|result"; cat $(TARGETS_DIR)/b0.rows; } | column -t -s '|'; \
	[ $$status -eq 0 ]

.PHONY: check-edge-spacing-b0
check-edge-spacing-b0:
	@echo "edge spacing of $(B0)/final.gds"; \
	$(call edge_spacing,$(B0)/final.gds,simoom_tl,$(EDGE_SPACING_DIR)/simoom_tl_b0)

# SIGN-OFF
# B0 is built and judged after A0, with its own checks.
SIGNOFF_BUILD += b0-source b0-synth b0-gds
SIGNOFF_LEVELS += simoom_tl_b0
SIGNOFF_CHECKS += b0-spares-used b0-xor b0-equiv b0-spare-map b0-bench-cases b0-xor-cases check-targets-b0 check-edge-spacing-b0
