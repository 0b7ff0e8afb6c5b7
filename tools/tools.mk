GATESYN = gatesyn
LAYPNR = laypnr
POPPY = poppy
EQCHECK = eqcheck

SYNTH_THREADS ?= 4
PNR_THREADS ?= 8
EQUIV_THREADS ?= 4
SIM_THREADS ?= 4

# SYNTHESIS
# $(1) output folder. The script takes design, sources, libraries and constraints from the
# environment and writes netlist.v, the reports and the stages for the equivalence check.
synthesize = rm -rf $(1)/stages && mkdir -p $(1) && \
  SYNTH_DIR=$(1) SYNTH_THREADS=$(SYNTH_THREADS) $(GATESYN) tools/synth.tcl > $(1)/synth.log 2>&1 || \
  { tail -20 $(1)/synth.log; exit 1; }

# LAYOUT
# $(1) stage script, $(2) log file.
layout_stage = $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 || \
  { tail -20 $(2); exit 1; }

# ECO ROUTE
# The router's own options for an ECO: a time bound of $(1) seconds, and antenna repair with metal
# bridges alone, so that no cell is added. It reports a pin without an access point as DRT-1231.
eco_route_options = -droute_time_limit $(1) -bridge_antennas
export ROUTE_ACCESS_MESSAGE = DRT-1231
# The router's option that lets wires leave the tracks where that helps, moves tracks to the pins
# and gives the upper layers more tracks.
ROUTE_SPREAD_OPTION = -spread_off_track

# SIMULATION
# $(1) top, $(2) sources, $(3) more words (plusargs, seed).
simulate = $(POPPY) sim --threads $(SIM_THREADS) --top $(1) $(2) $(3)

# $(1) top, $(2) sources, $(3) cell models, read as libraries, $(4) include folder. The cells'
# timing is left out, so a netlist runs on their functions alone.
simulate_cells = $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify \
  --top $(1) $(foreach library,$(3),-v $(library)) $(if $(4),+incdir+$(4)) $(2)

# EQUIVALENCE
# $(1) work folder, $(2) netlist, $(3) stages of the synthesis, $(4) output ports that the
# netlist lacks, $(5) constant inputs as name:value. The checker refuses inputs in its
# working folder and paths through links, so it runs in the real folder with them below.
space := $(subst ,, )
comma := ,
yaml_list = [$(subst $(space),$(comma) ,$(strip $(foreach word,$(1),'$(word)')))]
yaml_map = {$(subst :,: ,$(subst $(space),$(comma) ,$(strip $(1))))}

equivalence = rm -rf $(1) && mkdir -p $(1)/in && \
  cp -r $(3) $(1)/in/stages && \
  tools/strip_ports.sh $(2) $(1)/in/netlist.v $(4) && \
  $(GATESYN) ref --top $(DESIGN_NAME) $(foreach lib,$(LIB_FILES),--lib $(lib)) --unit-per-file \
    $(foreach port,$(4),--remove-port $(port)) --findings $(1)/in/ref.found -o $(1)/in/ref.v \
    $(EQUIV_RTL) > $(1)/ref.log 2>&1 && \
  { echo "input_paths:"; \
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
    echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
    echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
    echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
    echo "liberty_files: $(call yaml_list,$(LIB_FILES))"; \
    echo "mode: replace"; \
    echo "golden_x: free"; \
    echo "coarse_cells: true"; \
    echo "clock: $(call yaml_list,$(EQUIV_CLOCKS))"; \
    echo "control_rule: off"; \
    $(if $(5),echo "constants: $(call yaml_map,$(5))";) \
    echo "hints: ['in/stages']"; \
    echo "threads: $(EQUIV_THREADS)"; \
    echo "budget_wall_s: 3600"; } > $(1)/job.yaml && \
  work=$$(realpath $(1)) && cd $$work && $(EQCHECK) --config job.yaml > equiv.log 2>&1; \
  status=$$?; tail -1 $$work/equiv.log; exit $$status

# HOOKS
# Reports that only the layout program offers, sourced by the flow's timing stage.
export TIMING_REPORT_HOOK = tools/hooks/timing_report.tcl
