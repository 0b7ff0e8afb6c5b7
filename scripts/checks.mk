# FLOORPLAN AND SCAN TARGETS
FLOORPLAN_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
FLOORPLAN_CASES = tests/cases/floorplan

# $(1) placed DEF, $(2) flow settings, $(3) LEFs beyond the kit and the SRAMs.
check_floorplan = FLOORPLAN_DEF=$(1) FLOORPLAN_SETTINGS=$(2) FLOORPLAN_LEFS="$(FLOORPLAN_LEFS) $(3)" \
  openroad -no_splash -no_init -threads 1 -exit scripts/check_floorplan.tcl < /dev/null

.PHONY: check-floorplan-bank check-floorplan-top check-floorplan-cases

check-floorplan-bank: bank-place
	$(call check_floorplan,$(BANK)/3_4_detail_place.def,flow/stl_bank/config.mk)

check-floorplan-top:
	$(call check_floorplan,$(TOP)/3_4_detail_place.def,flow/simoom_tl/config.mk,$(BANK)/stl_bank.lef)

# Every bad case must fail with its line, and the good cases must pass.
check-floorplan-cases:
	@wrong=0; \
	while read -r def settings expected; do \
	  case "$$def" in ''|'#'*) continue;; esac; \
	  output=$$($(call check_floorplan,$(FLOORPLAN_CASES)/$$def,$(FLOORPLAN_CASES)/$$settings,$(FLOORPLAN_CASES)/stl_bank.lef) 2>&1); \
	  status=$$?; \
	  if [ "$$expected" = pass ]; then \
	    if [ $$status -eq 0 ] && ! grep -q '^FAIL' <<< "$$output"; then \
	      echo "passed as expected: $$def $$settings"; \
	    else \
	      echo "WRONG, should pass: $$def $$settings"; grep '^FAIL' <<< "$$output"; wrong=$$((wrong + 1)); \
	    fi; \
	  elif [ $$status -ne 0 ] && grep -qxF -- "$$expected" <<< "$$output"; then \
	    echo "failed as expected: $$def $$settings"; \
	  else \
	    echo "WRONG, should give: $$expected"; grep -E '^(FAIL|floorplan)' <<< "$$output"; wrong=$$((wrong + 1)); \
	  fi; \
	done < $(FLOORPLAN_CASES)/cases.txt; \
	echo "floorplan cases: $$wrong wrong"; \
	[ $$wrong -eq 0 ]

# A session of the checks below that runs past this many seconds is stopped and fails.
CHECK_TIMEOUT = 3600

# FLAT TIMING
# The top with every bank's own netlist and parasitics under it. Each mode is timed in a session
# of its own at each corner, setup at the slow one and hold at the fast one.
FLAT_DIR = $(BUILD)/checks/flat_timing
FLAT_TOP_NETLIST = $(TOP)/final.v
FLAT_TOP_SPEF = $(TOP)/final.spef
FLAT_BANK_NETLIST = $(BANK)/final.v
FLAT_BANK_SPEF = $(BANK)/final.spef
FLAT_PARASITICS = spef
FLAT_CLOCKS = propagated
FLAT_CONSTRAINTS = constraints/simoom_tl
FLAT_CASES = tests/cases/flat_timing

# $(1) mode, $(2) corner, $(3) top netlist, $(4) bank netlist, $(5) top SPEF or none, $(6) bank
# SPEF, $(7) constraints of the mode, $(8) report folder. Prints the result lines and returns the
# session's status.
flat_timing = mkdir -p $(strip $(8)) && \
  ( parasitics=spef; [ "$(strip $(5))" = none ] && parasitics=none; \
    export FLAT_CORNER=$(2) FLAT_SDC=$(strip $(7)) FLAT_SLOW_LIBS="$(SLOW_LIB_FILES)" \
      FLAT_FAST_LIBS="$(FAST_LIB_FILES)" FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_PARASITICS=$$parasitics \
      FLAT_TOP=simoom_tl FLAT_TOP_NETLIST=$(strip $(3)) FLAT_TOP_SPEF=$(strip $(5)) \
      FLAT_BANK=stl_bank FLAT_BANK_NETLIST=$(strip $(4)) FLAT_BANK_SPEF=$(strip $(6)) \
      FLAT_REPORT=$(strip $(8))/$(1).$(2).txt; \
    timeout $(CHECK_TIMEOUT) $(call layout_stage,scripts/flat_timing.tcl,$(strip $(8))/$(1).$(2).log) ) \
    > /dev/null; \
  status=$$?; grep -h '^\(PASS\|FAIL\|NOTE\) flat timing' $(strip $(8))/$(1).$(2).log 2> /dev/null || \
  echo "FAIL flat timing: $(1) $(2) gave no result, see $(strip $(8))/$(1).$(2).log"; [ $$status -eq 0 ]

FLAT_RUNS = func.slow shift.slow func.fast shift.fast

.PHONY: check-flat-timing check-flat-timing-placed check-flat-timing-cases

check-flat-timing: PNR_THREADS = 2
check-flat-timing: $(FLAT_TOP_SPEF) $(FLAT_BANK_SPEF)
	@failed=0; \
	$(foreach run,$(FLAT_RUNS),$(call flat_timing,$(basename $(run)),$(subst .,,$(suffix $(run))),\
	  $(FLAT_TOP_NETLIST),$(FLAT_BANK_NETLIST),$(if $(filter none,$(FLAT_PARASITICS)),none,$(FLAT_TOP_SPEF)),\
	  $(FLAT_BANK_SPEF),$(FLAT_CONSTRAINTS)/$(basename $(run)).sdc,$(FLAT_DIR)) || failed=1; ) \
	[ $$failed -eq 0 ]

# Before routing, the placed levels stand in with estimated wires and ideal clocks.
check-flat-timing-placed: PNR_THREADS = 2
check-flat-timing-placed:
	@mkdir -p $(FLAT_DIR)/placed
	@export LIB_FILES="$(SLOW_LIB_FILES)" FLAT_DATABASE=$(BANK)/3_4_detail_place.odb \
	  FLAT_SPEF=$(FLAT_DIR)/placed/stl_bank.spef; \
	$(call layout_stage,scripts/flat_timing_estimate.tcl,$(FLAT_DIR)/placed/stl_bank.log)
	@export LIB_FILES="$(TOP_LIB_FILES)" FLAT_DATABASE=$(TOP)/3_4_detail_place.odb \
	  FLAT_SPEF=$(FLAT_DIR)/placed/simoom_tl.spef; \
	$(call layout_stage,scripts/flat_timing_estimate.tcl,$(FLAT_DIR)/placed/simoom_tl.log)
	@$(MAKE) --no-print-directory check-flat-timing FLAT_DIR=$(FLAT_DIR)/placed FLAT_CLOCKS=ideal \
	  FLAT_TOP_NETLIST=$(TOP)/3_4_detail_place.v FLAT_BANK_NETLIST=$(BANK)/3_4_detail_place.v \
	  FLAT_TOP_SPEF=$(FLAT_DIR)/placed/simoom_tl.spef FLAT_BANK_SPEF=$(FLAT_DIR)/placed/stl_bank.spef

# Every bad case must fail with its line, and the good cases must pass.
check-flat-timing-cases: PNR_THREADS = 2
check-flat-timing-cases:
	@wrong=0; \
	while read -r name top bank sdc corner top_spef bank_spef expected; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  cases=$(FLAT_CASES); [ "$$top_spef" = none ] || top_spef=$$cases/$$top_spef; \
	  output=$$($(call flat_timing,$${sdc%.sdc},$$corner,$$cases/$$top,$$cases/$$bank,$$top_spef,\
	    $$cases/$$bank_spef,$$cases/$$sdc,$(FLAT_DIR)/cases/$$name) 2>&1); \
	  status=$$?; \
	  if [ "$$expected" = pass ]; then \
	    if [ $$status -eq 0 ]; then echo "passed as expected: $$name"; \
	    else echo "WRONG, should pass: $$name"; echo "$$output"; wrong=$$((wrong + 1)); fi; \
	  elif [ $$status -ne 0 ] && grep -qxF -- "$$expected" <<< "$$output"; then \
	    echo "failed as expected: $$name"; \
	  else \
	    echo "WRONG, should give: $$expected"; echo "$$output"; wrong=$$((wrong + 1)); \
	  fi; \
	done < $(FLAT_CASES)/cases.txt; \
	echo "flat timing cases: $$wrong wrong"; \
	[ $$wrong -eq 0 ]

# VIOLATIONS BY BAND
# Counts a router or congestion report by band of the top's die, from the south strip to the
# north strip, and by layer; the top logic region east of the north row counts on its own. The
# bands follow the top's floorplan settings: each row's read pin band faces its strip and its
# receive write pins face the centre channel.
VIOLATION_BANDS = top logic region:188:410:474:800,south strip:-1:44,south row read pin band:44:54,south row:54:168,south row channel edge:168:178,centre channel:178:188,north row channel edge:188:198,north row:198:312,north row read pin band:312:322,north strip:322:410
VIOLATION_CASES = tests/cases/violations

.PHONY: top-violations check-violations-cases
top-violations:
	@python3 scripts/violations_by_band.py $(TOP)/reports/5_2_detail_route.drc.rpt "$(VIOLATION_BANDS)"

check-violations-cases:
	@wrong=0; \
	while read -r report expected; do \
	  case "$$report" in ''|'#'*) continue;; esac; \
	  output=$$(python3 scripts/violations_by_band.py $(VIOLATION_CASES)/$$report "$(VIOLATION_BANDS)" 2>&1); \
	  status=$$?; \
	  if [ "$$expected" = pass ]; then \
	    if [ $$status -eq 0 ]; then echo "passed as expected: $$report"; \
	    else echo "WRONG, should pass: $$report"; echo "$$output"; wrong=$$((wrong + 1)); fi; \
	  elif [ $$status -ne 0 ] && [ "$$(head -1 <<< "$$output")" = "$$expected" ]; then \
	    echo "failed as expected: $$report"; \
	  else \
	    echo "WRONG, should give: $$expected"; echo "$$output"; wrong=$$((wrong + 1)); \
	  fi; \
	done < $(VIOLATION_CASES)/cases.txt; \
	echo "violation cases: $$wrong wrong"; \
	[ $$wrong -eq 0 ]

# SCAN SHIFT
# Each chain is traced in the netlist for its length and inversions, and a random pattern is
# then shifted through all chains at once in a simulation of the netlist's cells.
SCAN_DIR = $(BUILD)/checks/scan_shift
SCAN_BANK_NETLIST = $(BANK)/final.v
SCAN_TOP_NETLIST = $(TOP)/final.v
SCAN_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
SCAN_CLOCKS = clk_link clk_fabric
SCAN_HOLD = scan_en:1'b1 scan_mode:1'b1 rst_link_n:1'b1 rst_fabric_n:1'b1
SCAN_MODELS = tb/stl_sram_fault.sv models/fakeram7_64x256.sv models/fakeram7_64x21.sv
SCAN_CELLS = $(SCAN_DIR)/cells.v
SCAN_CASES = tests/cases/scan_shift
CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell

# The platform's models cover RVT alone, so LVT and SLVT get renamed copies without the shared
# primitives. Taps, fillers and decaps are empty modules. Flop outputs get 20 ps of delay, so
# that a flop behind a clock gate or buffer does not take the new value of a flop on the bare
# clock in a simulation without delays.
$(SCAN_CELLS): $(wildcard $(CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v) $(CELL_MODELS)/empty.v
	@mkdir -p $(@D)
	@for vt in R L SL; do \
	  for model in $^; do \
	    if [ $$vt = R ]; then cat $$model; \
	    else sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e '/^primitive/,/^endprimitive/d' $$model; fi; \
	  done; \
	done | sed -E 's/^(\s*)buf \((QN?), /\1buf #0.02 (\2, /' > $@

# $(1) work folder, $(2) top, $(3) netlists, partitions first. Prints the result lines.
scan_shift = mkdir -p $(1) && \
  SCAN_TOP=$(2) SCAN_NETLISTS="$(3)" SCAN_LEFS="$(SCAN_LEFS)" SCAN_CLOCKS="$(SCAN_CLOCKS)" \
  SCAN_HOLD="$(SCAN_HOLD)" SCAN_DIR=$(1) timeout $(CHECK_TIMEOUT) openroad -no_splash -no_init -threads 1 -exit \
  scripts/scan_shift.tcl < /dev/null > $(1)/trace.log 2>&1; status=$$?; \
  grep -h '^\(FAIL scan chains\|chains\):' $(1)/trace.log || echo "FAIL scan chains: no result, see $(1)/trace.log"; \
  if [ $$status -eq 0 ]; then \
    timeout $(CHECK_TIMEOUT) $(call simulate_cells,scan_shift_tb,$(SCAN_MODELS) $(3) scripts/scan_shift.sv,$(SCAN_CELLS),$(1)) \
      > $(1)/shift.log 2>&1; status=$$?; \
    grep -h '^\(PASS\|FAIL\) scan shift' $(1)/shift.log || echo "FAIL scan shift: no result, see $(1)/shift.log"; \
  fi; \
  [ $$status -eq 0 ]

.PHONY: check-scan-shift check-scan-shift-bank check-scan-shift-top check-scan-shift-cases

check-scan-shift: check-scan-shift-bank check-scan-shift-top

check-scan-shift-bank check-scan-shift-top check-scan-shift-cases: SIM_THREADS = 2

check-scan-shift-bank: $(SCAN_CELLS)
	@$(call scan_shift,$(SCAN_DIR)/stl_bank,stl_bank,$(SCAN_BANK_NETLIST))

check-scan-shift-top: $(SCAN_CELLS)
	@$(call scan_shift,$(SCAN_DIR)/simoom_tl,simoom_tl,$(SCAN_BANK_NETLIST) $(SCAN_TOP_NETLIST))

# Every bad case must fail with its line, and the good case must pass.
check-scan-shift-cases: $(SCAN_CELLS)
	@wrong=0; \
	while read -r netlist expected; do \
	  case "$$netlist" in ''|'#'*) continue;; esac; \
	  case_dir=$(SCAN_DIR)/cases/$${netlist%.v}; \
	  output=$$($(call scan_shift,$$case_dir,scan_case,$(SCAN_CASES)/$$netlist) 2>&1); \
	  status=$$?; \
	  if [ "$$expected" = pass ]; then \
	    if [ $$status -eq 0 ]; then echo "passed as expected: $$netlist"; \
	    else echo "WRONG, should pass: $$netlist"; echo "$$output"; wrong=$$((wrong + 1)); fi; \
	  elif [ $$status -ne 0 ] && grep -qxF -- "$$expected" <<< "$$output"; then \
	    echo "failed as expected: $$netlist"; \
	  else \
	    echo "WRONG, should give: $$expected"; echo "$$output"; wrong=$$((wrong + 1)); \
	  fi; \
	done < $(SCAN_CASES)/cases.txt; \
	echo "scan shift cases: $$wrong wrong"; \
	[ $$wrong -eq 0 ]

# X CHECK
# A four-state simulation of the top's RTL from reset, with every input driven, in which no
# output but the data buses may be unknown once a reset has been released.
XCHECK_DIR = $(BUILD)/checks/xcheck
XCHECK_DESIGN = designs/simoom_tl.json
XCHECK_MODELS = tb/stl_sram_fault.sv models/fakeram7_64x256.sv models/fakeram7_64x21.sv
XCHECK_CELLS = $(wildcard $(CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v)
XCHECK_CASES = tests/cases/xcheck

# $(1) design description, $(2) work folder. Prints the result lines.
xcheck = mkdir -p $(2) && \
  python3 scripts/xcheck.py $(1) $(2) $(foreach model,$(XCHECK_MODELS),--model $(model)) \
    $(foreach cells,$(XCHECK_CELLS),--library $(cells)) > $(2)/ports.log 2>&1; status=$$?; \
  grep -h '^FAIL xcheck' $(2)/ports.log; \
  if [ $$status -eq 0 ]; then \
    files=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)); \
    timeout $(CHECK_TIMEOUT) $(call simulate_cells,xcheck_tb,$$files $(XCHECK_MODELS) $(2)/xcheck_tb.sv,$(XCHECK_CELLS)) \
      > $(2)/sim.log 2>&1; status=$$?; \
    grep -h '^\(PASS\|FAIL\) xcheck' $(2)/sim.log || echo "FAIL xcheck: no result, see $(2)/sim.log"; \
  fi; \
  [ $$status -eq 0 ]

.PHONY: check-xcheck check-xcheck-cases

check-xcheck check-xcheck-cases: SIM_THREADS = 2

check-xcheck:
	@$(call xcheck,$(XCHECK_DESIGN),$(XCHECK_DIR)/simoom_tl)

# Every bad case must fail with its line, and the good case must pass.
check-xcheck-cases:
	@wrong=0; \
	while read -r design expected; do \
	  case "$$design" in ''|'#'*) continue;; esac; \
	  case_dir=$(XCHECK_DIR)/cases/$${design%.json}; \
	  output=$$($(call xcheck,$(XCHECK_CASES)/$$design,$$case_dir) 2>&1); \
	  status=$$?; \
	  if [ "$$expected" = pass ]; then \
	    if [ $$status -eq 0 ]; then echo "passed as expected: $$design"; \
	    else echo "WRONG, should pass: $$design"; echo "$$output"; wrong=$$((wrong + 1)); fi; \
	  elif [ $$status -ne 0 ] && grep -qxF -- "$$expected" <<< "$$output"; then \
	    echo "failed as expected: $$design"; \
	  else \
	    echo "WRONG, should give: $$expected"; echo "$$output"; wrong=$$((wrong + 1)); \
	  fi; \
	done < $(XCHECK_CASES)/cases.txt; \
	echo "xcheck cases: $$wrong wrong"; \
	[ $$wrong -eq 0 ]

# BENCH CASES
# Faults planted in a copy of the RTL, the bench or the SRAM models. The bench runs each copy
# from its own folder, and the line it fails with must be the case's. The SRAM models read the
# bench's fault package, so that package comes first.
BENCH_DIR = $(BUILD)/checks/bench
BENCH_DESIGN = designs/simoom_tl.json
BENCH_PACKAGE = tb/stl_sram_fault.sv
BENCH_MODELS = models/fakeram7_64x256.sv models/fakeram7_64x21.sv
BENCH_CELLS = $(wildcard $(CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v)
BENCH_CASES = tests/cases/bench

# $(1) patch or -, $(2) plusargs without the first plus, comma separated, $(3) work folder.
# Prints the result line without its time. A failing run must also end with a nonzero status.
bench_case = rm -rf $(3) && mkdir -p $(3) && cp -r rtl tb models $(3) && \
  if [ "$(1)" != - ] && ! { patch -p1 -s -d $(3) < $(BENCH_CASES)/$(1); } > $(3)/patch.log 2>&1; then \
    echo "FAIL bench case: $(BENCH_CASES)/$(1) does not apply"; false; \
  else \
    files=$$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); first = sys.argv[2]; \
      print(" ".join([first] + sys.argv[3:] + d["files"] + [f for f in d["bench"]["files"] if f != first]))' \
      $(BENCH_DESIGN) $(BENCH_PACKAGE) $(BENCH_MODELS)); \
    ( cd $(3) && timeout $(CHECK_TIMEOUT) $(call simulate_cells,simoom_tl_tb,$$files $$(echo +$(2) | tr ',' ' ') +period_ns=1.0,$(BENCH_CELLS)) ) \
      > $(3)/sim.log 2>&1; status=$$?; \
    grep -h -m 1 '^BENCH \(PASS\|FAIL\)' $(3)/sim.log | sed 's/ (link edge [0-9]*, .*)$$//' | grep . || \
      echo "FAIL bench case: no result, see $(3)/sim.log"; \
    [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(3)/sim.log && ! grep -q '^BENCH FAIL' $(3)/sim.log; \
  fi

.PHONY: check-bench-cases

check-bench-cases: SIM_THREADS = 2

# Every planted fault must fail with its line, and the clean copy must pass.
check-bench-cases:
	@wrong=0; \
	while read -r patch run expected; do \
	  case "$$patch" in ''|'#'*) continue;; esac; \
	  name=$${patch%.patch}; [ "$$patch" = - ] && name=clean; \
  output=$$($(call bench_case,$$patch,$$run,$(BENCH_DIR)/$$name.$$run) 2>&1); \
	  status=$$?; \
	  if [ "$$expected" = pass ]; then \
	    if [ $$status -eq 0 ]; then echo "passed as expected: $$patch $$run"; \
	    else echo "WRONG, should pass: $$patch $$run"; echo "$$output"; wrong=$$((wrong + 1)); fi; \
	  elif [ $$status -ne 0 ] && grep -qxF -- "$$expected" <<< "$$output"; then \
	    echo "failed as expected: $$patch $$run"; \
	  else \
	    echo "WRONG, should give: $$expected"; echo "$$output"; wrong=$$((wrong + 1)); \
	  fi; \
	done < $(BENCH_CASES)/cases.txt; \
	echo "bench cases: $$wrong wrong"; \
	[ $$wrong -eq 0 ]

# TARGETS
# Targets that the sign-off command does not measure, from each level's final layout and the
# voltages of both levels' sign-off runs.
TARGETS_DIR = $(BUILD)/checks/targets
TARGETS_BANK_DEF = $(BANK)/final.def
TARGETS_TOP_DEF = $(TOP)/final.def
TARGETS_BANK_LEF = $(BANK)/stl_bank.lef
TARGETS_IR_BANK = $(BUILD)/signoff/stl_bank
TARGETS_IR_TOP = $(BUILD)/signoff/simoom_tl
TARGETS_CASES = tests/cases/targets

# $(1) layout, $(2) LEFs beyond the kit and the SRAMs, $(3) rows file, $(4) and $(5) sign-off
# folders of bank and top. A session that ends without its rows adds a failed one.
targets = rows_before=$$(cat $(3) 2> /dev/null | wc -l); \
  TARGETS_DEF=$(1) TARGETS_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(2)" TARGETS_ROWS=$(3) \
  TARGETS_CLOCKS="clk_link clk_fabric" TARGETS_IR_BANK=$(4) TARGETS_IR_TOP=$(5) \
  TARGETS_TYPICAL_LIB=$(firstword $(call corner_libs,TT)) \
  timeout $(CHECK_TIMEOUT) openroad -no_splash -no_init -threads 1 -exit scripts/targets.tcl < /dev/null > $(3).log 2>&1; \
  status=$$?; \
  if [ $$(cat $(3) 2> /dev/null | wc -l) -eq $$rows_before ]; then \
    echo "targets of $(1)|all|not measured, see $(3).log|FAIL" >> $(3); status=1; \
  fi; \
  [ $$status -eq 0 ]

.PHONY: check-targets check-targets-cases

check-targets:
	@mkdir -p $(TARGETS_DIR); rm -f $(TARGETS_DIR)/rows; failed=0; \
	$(call targets,$(TARGETS_BANK_DEF),,$(TARGETS_DIR)/rows,,) || failed=1; \
	$(call targets,$(TARGETS_TOP_DEF),$(TARGETS_BANK_LEF),$(TARGETS_DIR)/rows,$(TARGETS_IR_BANK),$(TARGETS_IR_TOP)) || \
	  failed=1; \
	{ echo "target|limit|measured|result"; cat $(TARGETS_DIR)/rows; } | column -t -s '|'; \
	[ $$failed -eq 0 ]

# Every bad case must give its row, and the good cases must pass. Bank cases have no sign-off
# folders (-).
check-targets-cases:
	@mkdir -p $(TARGETS_DIR)/cases; wrong=0; \
	while read -r layout runs expected; do \
	  case "$$layout" in ''|'#'*) continue;; esac; \
	  rows=$(TARGETS_DIR)/cases/$${layout%.def}.$$runs.rows; rm -f $$rows; \
	  bank_runs=$(TARGETS_CASES)/$$runs/stl_bank; top_runs=$(TARGETS_CASES)/$$runs/simoom_tl; \
	  $(call targets,$(TARGETS_CASES)/$$layout,$(TARGETS_CASES)/cells.lef,$$rows,$$bank_runs,$$top_runs); \
	  status=$$?; \
	  if [ "$$expected" = pass ]; then \
	    if [ $$status -eq 0 ]; then echo "passed as expected: $$layout $$runs"; \
	    else echo "WRONG, should pass: $$layout $$runs"; grep 'FAIL$$' $$rows; wrong=$$((wrong + 1)); fi; \
	  elif [ $$status -ne 0 ] && grep -qxF -- "$$expected" $$rows; then \
	    echo "failed as expected: $$layout $$runs"; \
	  else \
	    echo "WRONG, should give: $$expected"; grep 'FAIL$$' $$rows; wrong=$$((wrong + 1)); \
	  fi; \
	done < $(TARGETS_CASES)/cases.txt; \
	echo "targets cases: $$wrong wrong"; \
	[ $$wrong -eq 0 ]

# EDGE SPACING
# M1 to M3 keep 18 nm between any two edges, short ones included (ASAP7 PDK Design Rule
# Manual, section 3.12, rules M1.S.1 to M3.S.1), over each level's whole final GDS. The deck is
# the own deck that the sign-off's DRC also runs over the whole GDS; scripts/edge_spacing.py judges
# its report, and fails where the report or a rule's result is missing.
EDGE_SPACING_DIR = $(BUILD)/checks/edge_spacing
EDGE_SPACING_DECK = signoff/decks/edge_spacing.drc
EDGE_SPACING_RULES = M1.S.1 M2.S.1 M3.S.1
EDGE_SPACING_THREADS = 4
EDGE_SPACING_CASES = tests/cases/edge_spacing

# $(1) GDS, $(2) its top cell, $(3) report path without extension. Prints the result lines and
# returns the check's status.
edge_spacing = mkdir -p $(dir $(3)) && rm -f $(3).lyrdb && \
  ( [ -f $(1) ] || { echo "FAIL edge spacing: no layout $(1)"; exit 1; }; \
    timeout $(CHECK_TIMEOUT) klayout -b -r $(EDGE_SPACING_DECK) -rd input=$(abspath $(1)) \
      -rd top_cell=$(2) -rd report=$(abspath $(3)).lyrdb -rd threads=$(EDGE_SPACING_THREADS) \
      > $(3).log 2>&1; \
    deck=$$?; $(PYTHON_EXE) scripts/edge_spacing.py $(3).lyrdb $(EDGE_SPACING_RULES); judged=$$?; \
    [ $$deck -eq 0 ] || echo "FAIL edge spacing: the deck ended with status $$deck, see $(3).log"; \
    [ $$deck -eq 0 ] && [ $$judged -eq 0 ] )

.PHONY: check-edge-spacing check-edge-spacing-cases

check-edge-spacing:
	@failed=0; \
	echo "edge spacing of $(BANK)/final.gds"; \
	$(call edge_spacing,$(BANK)/final.gds,stl_bank,$(EDGE_SPACING_DIR)/stl_bank) || failed=1; \
	echo "edge spacing of $(TOP)/final.gds"; \
	$(call edge_spacing,$(TOP)/final.gds,simoom_tl,$(EDGE_SPACING_DIR)/simoom_tl) || failed=1; \
	[ $$failed -eq 0 ]

# The top's channel mouth and the keep-out's south-west corner, M3 alone, with the places that
# check-edge-spacing found in the top's final GDS, drawn into doc/images/.
EDGE_SPACING_WINDOW = 470 172 512 194
.PHONY: top-picture-edge-spacing
top-picture-edge-spacing:
	@mkdir -p doc/images
	$(PYTHON_EXE) scripts/gds_window_picture.py $(TOP)/final.gds $(EDGE_SPACING_DIR)/simoom_tl.lyrdb \
	  $(EDGE_SPACING_WINDOW) doc/images/simoom_tl_channel_mouth.png 30/0

# The keep-out's south-west corner, M4 (blue) and M5 (green), with the places that
# check-edge-spacing found in the top's final GDS, drawn into doc/images/.
KEEPOUT_CORNER_WINDOW = 494 174 514 194
.PHONY: top-picture-keepout-corner
top-picture-keepout-corner:
	@mkdir -p doc/images
	$(PYTHON_EXE) scripts/gds_window_picture.py $(TOP)/final.gds $(EDGE_SPACING_DIR)/simoom_tl.lyrdb \
	  $(KEEPOUT_CORNER_WINDOW) doc/images/simoom_tl_keepout_corner.png 40/0 50/0

# Each layout that make_cases.py writes must give its line, and the good ones must pass.
check-edge-spacing-cases:
	@mkdir -p $(EDGE_SPACING_DIR)/cases; wrong=0; \
	$(PYTHON_EXE) $(EDGE_SPACING_CASES)/make_cases.py $(EDGE_SPACING_DIR)/cases || exit 1; \
	while read -r layout expected; do \
	  case "$$layout" in ''|'#'*) continue;; esac; \
	  output=$$($(call edge_spacing,$(EDGE_SPACING_DIR)/cases/$$layout,case,$(EDGE_SPACING_DIR)/cases/$${layout%.gds}) 2>&1); \
	  status=$$?; \
	  if [ "$$expected" = pass ]; then \
	    if [ $$status -eq 0 ]; then echo "passed as expected: $$layout"; \
	    else echo "WRONG, should pass: $$layout"; echo "$$output"; wrong=$$((wrong + 1)); fi; \
	  elif [ $$status -ne 0 ] && [ "$$(grep -c '^FAIL' <<< "$$output")" = 1 ] && \
	    grep -qxF -- "$$expected" <<< "$$output"; then \
	    echo "failed as expected: $$layout"; \
	  else \
	    echo "WRONG, should give: $$expected"; echo "$$output"; wrong=$$((wrong + 1)); \
	  fi; \
	done < $(EDGE_SPACING_CASES)/cases.txt; \
	echo "edge spacing cases: $$wrong wrong"; \
	[ $$wrong -eq 0 ]

# SIGN-OFF
# Rebuilds every level to GDS, runs the sign-off command on each, partitions first, and then
# the project's own checks. A failed build stops it, since the later steps would judge old
# files. The top's extraction is not part of the build, so that a top whose routing does not
# close still reaches sign-off; flat timing waits on it and fails with it. Every sign-off run and check runs even when an earlier one fails, and only SIGNOFF
# PASS counts as passed. It stays outside CI.
SIGNOFF_BUILD = bank-gds bank-abstract top-gds
SIGNOFF_LEVELS = stl_bank simoom_tl
SIGNOFF_CHECKS = check-flat-timing check-scan-shift check-xcheck check-targets check-edge-spacing
SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_JOBS = 4

.PHONY: signoff
signoff:
	@$(MAKE) --no-print-directory $(SIGNOFF_BUILD)
	@failed=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  mkdir -p $(SIGNOFF_OUT); \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$$level 2>&1 | \
	    tee $(SIGNOFF_OUT)/$$level.log; \
	  tail -1 $(SIGNOFF_OUT)/$$level.log | grep -q '^SIGNOFF PASS' || failed="$$failed $$level"; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: not passed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"

# ORDERING LOOP MARGIN
# The select and dequeue loops of the ordering and transmit scheduling units close in one
# cycle and must keep 100 ps at SS for the B0 completion reserve, timed on a placed stage
# with the clock tree.
LOOP_STAGE ?= 4_2_clock_repair
LOOP_LOG = $(TOP)/logs/loop_margin.log

.PHONY: check-loop-margin
check-loop-margin:
	@mkdir -p $(TOP)/logs
	@$(top_env) SDC_FILE=constraints/simoom_tl/func.sdc LOOP_STAGE=$(LOOP_STAGE) \
	  LOOP_UNITS="u_rx_order u_tx_sched" LOOP_MARGIN=100; \
	( $(call layout_stage,scripts/loop_margin.tcl,$(LOOP_LOG)) ); status=$$?; \
	grep -h 'loop margin\|^u_' $(LOOP_LOG) || echo "FAIL loop margin: no result, see $(LOOP_LOG)"; \
	[ $$status -eq 0 ]
