# the own checks of the sign-off run on the metal-only change: its layout, its chain record and the patched copy
ECO_CHECK_BUILD = $(BUILD)/eco1
ECO_CHECK_SOURCE = $(ECO_CHECK_BUILD)/src
ECO_CHECK_FLOW = $(ECO_CHECK_BUILD)/flow
ECO_CHECK_LOGS = $(ECO_CHECK_BUILD)/checks/logs
ECO_CHECK_RTL = $(addprefix $(ECO_CHECK_SOURCE)/,$(RTL))
ECO_CHECK_INPUTS = $(ECO_CHECK_SOURCE)/design.json $(ECO_CHECK_RTL) $(ECO_CHECK_BUILD)/synth/$(DESIGN).v \
  $(addprefix $(ECO_CHECK_FLOW)/,10_final.odb 10_final.def 10_final.v 10_final.spef 10_final.gds scan_chains.log)
ECO_CHECK_STAGES = 1_floorplan 2_scan 3_power_grid 4_global_place 5_scan_stitch 6_place 7_cts 8_route 9_eco 10_final

# Make takes the change's layout and netlist as they are (-o) and never runs a stage or synthesis in
# its folder. RTL names the copy, so that no rule can read the project's own RTL there.
eco_check = $(MAKE) -s --no-print-directory BUILD=$(ECO_CHECK_BUILD) SOURCE=$(ECO_CHECK_SOURCE) RTL="$(ECO_CHECK_RTL)" \
  THREADS=4 ANTENNA_THREADS=4 POWER_THREADS=4 PORTS_THREADS=2 \
  SCAN_ODB=$(ECO_CHECK_FLOW)/10_final.odb SCAN_RECORD=$(ECO_CHECK_FLOW)/scan_chains.log \
  PLACED_DEF=$(ECO_CHECK_FLOW)/10_final.def GATED_NETLIST=$(ECO_CHECK_FLOW)/10_final.v \
  $(foreach stage,$(ECO_CHECK_STAGES),-o $(ECO_CHECK_FLOW)/$(stage).odb) \
  -o $(ECO_CHECK_FLOW)/10_final.gds -o $(ECO_CHECK_BUILD)/synth/$(DESIGN).v

# The loop below reaches make only through eco_check and eco_top_check, so that a dry run prints it
# and leaves the logs of the last run alone.
eco_top_check = $(MAKE) -s --no-print-directory

# in the order of the sign-off run; the change's hand-off views come before their clock-to-output table
ECO_CHECKS = check-clocks check-clocks-fails \
  check-fourstate check-fourstate-fails check-sram-enables check-sram-enables-fails check-gated-flops \
  check-sram-enables-routed check-sram-enables-routed-fails \
  check-antenna-strict eco-ir-taps \
  check-scan check-scan-fails check-scan-spare-fails \
  check-power check-power-fails check-read-point-fails power-at-period check-sram-hold check-sram-hold-fails power-split power-split-fails \
  check-ports check-ports-fails \
  layout-views handoff-timing handoff-timing-fails

# The tap variants include the base level, whose bench rejects the change's status beat on the change's
# netlist. Each variant runs here on a copy that includes the change's level instead, from the top folder.
ECO_TAPS_DIR = $(ECO_CHECK_BUILD)/checks/taps
ECO_TOP_CHECKS = eco-ir-taps

.PHONY: eco-ir-taps
eco-ir-taps:
	rm -rf $(ECO_TAPS_DIR) && mkdir -p $(ECO_TAPS_DIR) $(ECO_CHECK_BUILD)/signoff
	for variant in $(TAP_VARIANTS); do \
	  sed -e 's|^include = "signoff/$(DESIGN).toml"$$|include = "signoff/$(DESIGN)_eco1.toml"|' \
	    -e 's|^name = "$(DESIGN)-|name = "$(DESIGN)_eco1-|' signoff/taps/$$variant.toml > $(ECO_TAPS_DIR)/$$variant.toml; \
	  grep -q '^include = "signoff/$(DESIGN)_eco1.toml"$$' $(ECO_TAPS_DIR)/$$variant.toml || \
	    { echo "eco ir taps: signoff/taps/$$variant.toml does not include the base level"; exit 1; }; \
	done
	status=0; pids=""; for variant in $(TAP_VARIANTS); do \
	  signoff run $(ECO_TAPS_DIR)/$$variant.toml -D build=$(BUILD) --only ir --out $(ECO_CHECK_BUILD)/signoff/$$variant \
	    > $(ECO_CHECK_BUILD)/signoff/$$variant.log 2>&1 & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || status=1; done; \
	for variant in $(TAP_VARIANTS); do grep -A3 -E "^[A-Z]+ +ir " $(ECO_CHECK_BUILD)/signoff/$$variant.log; \
	  grep -q -E "^PASS +ir " $(ECO_CHECK_BUILD)/signoff/$$variant.log || status=1; done; exit $$status

# each check's whole output stands in its log; its last lines are shown
ECO_CHECK_LINES ?= 12

.PHONY: eco-checks
eco-checks:
	status=0; for input in $(ECO_CHECK_INPUTS); do \
	  test -s $$input || { echo "eco checks: $$input is missing or empty"; status=1; }; \
	done; test $$status -eq 0 || { echo "eco checks: FAIL, inputs missing"; exit 1; }
	mkdir -p $(ECO_CHECK_LOGS)
	status=0; failed=""; for check in $(ECO_CHECKS); do \
	  echo "eco checks: $$check"; \
	  case " $(ECO_TOP_CHECKS) " in \
	    *" $$check "*) $(eco_top_check) $$check > $(ECO_CHECK_LOGS)/$$check.log 2>&1 ;; \
	    *) $(eco_check) $$check > $(ECO_CHECK_LOGS)/$$check.log 2>&1 ;; \
	  esac; code=$$?; \
	  tail -n $(ECO_CHECK_LINES) $(ECO_CHECK_LOGS)/$$check.log | sed 's/^/  /'; \
	  if [ $$code -ne 0 ]; then status=1; failed="$$failed $$check"; echo "eco checks: $$check FAIL (exit $$code)"; \
	  else echo "eco checks: $$check PASS"; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "eco checks: FAIL,$$failed"; else echo "eco checks: PASS, $(words $(ECO_CHECKS)) targets"; fi; \
	exit $$status
