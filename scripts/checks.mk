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
