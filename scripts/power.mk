# standard-cell power ratios and the full-load macro figure
POWER_DIR ?= $(or $(BUILD),build)/checks/power
POWER_FLOW_DIR = $(or $(FLOW_DIR),build/flow)
ROUTED_DEF ?= $(POWER_FLOW_DIR)/10_final.def
ROUTED_SPEF ?= $(POWER_FLOW_DIR)/10_final.spef
PLACED_DEF ?= $(POWER_FLOW_DIR)/6_place.def
IDLE_MAX_PCT ?= 15
BINNING_MAX_PCT ?= 35
POWER_THREADS ?= 4

# the routed layout with its extracted parasitics once it exists, else the placed one as an estimate
POWER_INPUTS = $(if $(wildcard $(ROUTED_DEF)),--def $(ROUTED_DEF) --spef $(ROUTED_SPEF),--def $(PLACED_DEF))
POWER_LIMITS = --idle-max-pct $(IDLE_MAX_PCT) --binning-max-pct $(BINNING_MAX_PCT)

.PHONY: check-power check-power-fails macro-load

check-power:
	python3 scripts/power_ratios.py $(POWER_INPUTS) $(POWER_LIMITS) --out $(POWER_DIR) --threads $(POWER_THREADS)

# a tightened idle bound on the last run's reports, and a routed layout without its parasitics, must both fail
POWER_TIGHT_IDLE_PCT ?= 0.5
check-power-fails:
	python3 scripts/power_ratios.py $(POWER_INPUTS) --idle-max-pct $(POWER_TIGHT_IDLE_PCT) \
	  --binning-max-pct $(BINNING_MAX_PCT) --out $(POWER_DIR) --reuse > $(POWER_DIR)/tight.log 2>&1; \
	status=$$?; grep "^power check\|ratio" $(POWER_DIR)/tight.log; \
	test $$status -ne 0 || { echo "the tightened idle bound passed the power check"; exit 1; }; \
	grep -q "idle/workload is .* over the limit of $(POWER_TIGHT_IDLE_PCT)%" $(POWER_DIR)/tight.log || \
	  { echo "missed: idle over the tightened bound"; exit 1; }
	python3 scripts/power_ratios.py --def $(PLACED_DEF) --spef $(POWER_DIR)/absent.spef $(POWER_LIMITS) \
	  --out $(POWER_DIR)/absent --reuse > $(POWER_DIR)/absent.log 2>&1; \
	status=$$?; cat $(POWER_DIR)/absent.log; \
	test $$status -ne 0 || { echo "a missing SPEF passed the power check"; exit 1; }; \
	grep -q "extracted parasitics is missing" $(POWER_DIR)/absent.log || { echo "missed: missing SPEF"; exit 1; }
	@echo "the power check failed the tightened bound and the missing SPEF as it should"

# idle-cycle access power of the moment slices over the load window, for power.macro_mw
macro-load:
	python3 scripts/macro_load.py --out $(POWER_DIR)/macro
