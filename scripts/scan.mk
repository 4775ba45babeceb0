# scan shift check on a netlist of the newest stitched layout
SCAN_DIR ?= $(or $(BUILD),build)/scan
SCAN_RECORD ?= $(FLOW_DIR)/5_scan_stitch.log
SCAN_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MASTERS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# stages 1 to 4 come before stitching
SCAN_ODB ?= $(shell ls -t $(FLOW_DIR)/*.odb 2>/dev/null | grep -v -E '/[1-4]_[^/]*$$' | head -1)

scan_netlist = mkdir -p $(1) && SCAN_ODB=$(SCAN_ODB) SCAN_NETLIST=$(1)/netlist.v DAMAGE=$(2) \
  $(call lay_out,scripts/scan_netlist.tcl) > $(1)/netlist.log 2>&1 || { tail -20 $(1)/netlist.log; exit 1; }
scan_shift = python3 scripts/scan_shift.py $(1)/netlist.v --record $(SCAN_RECORD) --out $(1)/sim \
  $(addprefix --lib ,$(SCAN_LIBS)) --simulator "$(simulate_netlist)"

.PHONY: check-scan check-scan-fails check-scan-spare-fails
check-scan check-scan-fails check-scan-spare-fails: THREADS = 4

check-scan:
	@test -n "$(SCAN_ODB)" || { echo "scan shift check: FAIL, no stitched database in $(FLOW_DIR)"; exit 1; }
	@echo "scan shift check on $(SCAN_ODB)"
	$(call scan_netlist,$(SCAN_DIR)/good,)
	$(call scan_shift,$(SCAN_DIR)/good)

# a copy with a cut, an inverted, a crossed and a moved link must fail on exactly those chains, and the two
# flops moved from chain 7 to chain 1 must unbalance them
check-scan-fails:
	@test -n "$(SCAN_ODB)" || { echo "scan shift check: FAIL, no stitched database in $(FLOW_DIR)"; exit 1; }
	$(call scan_netlist,$(SCAN_DIR)/damaged,tests/cases/damaged_scan.tcl)
	$(call scan_shift,$(SCAN_DIR)/damaged) > $(SCAN_DIR)/damaged/check.log 2>&1; status=$$?; cat $(SCAN_DIR)/damaged/check.log; \
	test $$status -ne 0 || { echo "the damaged chains passed the scan shift check"; exit 1; }; \
	for expected in "chain 1: too long" "chain 2: broken" "chain 3: inverting" \
	  "chain 5: crossed, scan_out\[5\] gives the pattern of chain 6" "chain 6: crossed, scan_out\[6\] gives the pattern of chain 5" \
	  "chain 7: too short" "shifted lengths not balanced, chain 1 holds [0-9]* flops and chain 7"; do \
	  grep -q "FAIL scan $$expected" $(SCAN_DIR)/damaged/check.log || { echo "missed: $$expected"; exit 1; }; \
	done; \
	for chain in 0 4; do \
	  grep -q "^scan chain $$chain: .* as recorded" $(SCAN_DIR)/damaged/check.log || { echo "chain $$chain should have passed"; exit 1; }; \
	done; echo "the scan shift check failed the damaged chains as it should"

# an unused spare flop, clocked and stitched in front of chain 0 where the record does not count it, must fail
check-scan-spare-fails:
	@test -n "$(SCAN_ODB)" || { echo "scan shift check: FAIL, no stitched database in $(FLOW_DIR)"; exit 1; }
	$(call scan_netlist,$(SCAN_DIR)/spare,tests/cases/spare_on_chain.tcl)
	$(call scan_shift,$(SCAN_DIR)/spare) > $(SCAN_DIR)/spare/check.log 2>&1; status=$$?; \
	grep "FAIL scan\|in use" $(SCAN_DIR)/spare/check.log; \
	test $$status -ne 0 || { echo "the uncounted spare flop passed the scan shift check"; exit 1; }; \
	for expected in "FAIL scan chain 0: too long" "FAIL scan: the netlist holds [0-9]* scan flops, the chains" \
	  "spare flops in use are counted"; do \
	  grep -q "$$expected" $(SCAN_DIR)/spare/check.log || { echo "missed: $$expected"; exit 1; }; \
	done; echo "the scan shift check failed the uncounted spare flop as it should"
