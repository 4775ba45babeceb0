# timing figures of the hand-off for the specification and the integration notes
NOTES_DIR ?= $(or $(BUILD),build)/notes
NOTES_HANDOFF ?= $(or $(HANDOFF_DIR),$(or $(BUILD),build)/handoff)
NOTES_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref

.PHONY: handoff-timing handoff-timing-fails check-sram-hold check-sram-hold-fails

# clock-to-output per interface and corner from the timing models
handoff-timing:
	python3 scripts/clock_to_output.py --views $(NOTES_HANDOFF) --out $(NOTES_DIR)/clock_to_output.rst

# a missing model, one with an output's arcs removed and one with a table row cut short must fail
NOTES_DAMAGED = $(NOTES_DIR)/damaged_views
handoff-timing-fails:
	rm -rf $(NOTES_DAMAGED) && mkdir -p $(NOTES_DAMAGED)
	awk '/^ *pin\("m_box_tlast"\)/ { port = 1 } /^ *pin\("/ && !/m_box_tlast/ { port = 0 } \
	  port && /^ *timing\(\) \{/ { skip = 1; depth = 0 } \
	  skip { depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth == 0) skip = 0; next } { print }' \
	  $(NOTES_HANDOFF)/$(DESIGN).fast_1p32V_m40C.lib > $(NOTES_DAMAGED)/$(DESIGN).fast_1p32V_m40C.lib
	awk '/^ *pin\("scan_out\[7\]"\)/ { port = 1 } port && /^ values\(/ && !done { sub(/,[^,]*\\$$/, ""); done = 1 } { print }' \
	  $(NOTES_HANDOFF)/$(DESIGN).slow_1p08V_125C.lib > $(NOTES_DAMAGED)/$(DESIGN).slow_1p08V_125C.lib
	python3 scripts/clock_to_output.py --views $(NOTES_DAMAGED) --out $(NOTES_DAMAGED)/clock_to_output.rst \
	  > $(NOTES_DAMAGED)/check.log 2>&1; status=$$?; grep "^clock-to-output" $(NOTES_DAMAGED)/check.log; \
	test $$status -ne 0 || { echo "the damaged views passed the clock-to-output table"; exit 1; }; \
	for expected in "typ_1p20V_25C.lib is missing" "fast_1p32V_m40C: m_box_tlast has no late clock-to-output arc" \
	  "fast_1p32V_m40C: m_box_tlast has no early clock-to-output arc" "slow_1p08V_125C.lib:[0-9]*: unparsed line"; do \
	  grep -q "$$expected" $(NOTES_DAMAGED)/check.log || { echo "missed: $$expected"; exit 1; }; \
	done; echo "the clock-to-output table failed the damaged views as it should"

# hold misses of the SRAM models in the timed workload run against the Liberty hold slack of the layout.
# The simulator's report names no pin, so the run is repeated with the missed macros' pins dumped.
HOLD_DIR = $(NOTES_DIR)/sram_hold
HOLD_TIMED = $(POWER_DIR)/timed
HOLD_TEST = workload
HOLD_FLOW_DIR = $(or $(FLOW_DIR),build/flow)
HOLD_SPEF ?= $(HOLD_FLOW_DIR)/10_final.spef
HOLD_MODELS = $(NOTES_KIT)/sg13g2_sram/verilog
HOLD_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(SOURCE)/design.json"))["clocks"][0]["period_ns"])')
HOLD_INPUTS = --report $(HOLD_TIMED)/$(HOLD_TEST).checks.tsv --windows $(POWER_DIR)/windows.json --test $(HOLD_TEST) \
  --models $(HOLD_MODELS)
HOLD_MIN_SLACK ?= 0.0
check-sram-hold check-sram-hold-fails: THREADS = 4

check-sram-hold:
	rm -rf $(HOLD_DIR) && mkdir -p $(HOLD_DIR)
	python3 scripts/sram_hold_misses.py monitor $(HOLD_INPUTS) --source $(SOURCE) --vcd $(HOLD_DIR)/pins.vcd --out $(HOLD_DIR)/monitor.sv \
	  --files $(HOLD_DIR)/files.f --timed $(HOLD_TIMED) --kit $(NOTES_KIT) --masters "$(SRAM_MASTERS)"
	$(simulate_timed) --sources $(HOLD_DIR)/files.f --root arendal_ogc_tb \
	  --delays arendal_ogc_tb.dut=$(HOLD_TIMED)/$(TIMED_CORNER).sdf --random-start 1 \
	  --check-report $(HOLD_DIR)/$(HOLD_TEST).checks.tsv +test=$(HOLD_TEST) +period_ns=$(HOLD_PERIOD) \
	  > $(HOLD_DIR)/$(HOLD_TEST).log 2>&1 || { tail -5 $(HOLD_DIR)/$(HOLD_TEST).log; exit 1; }
	grep -q "^BENCH PASS" $(HOLD_DIR)/$(HOLD_TEST).log || { echo "sram hold: the dumped run did not pass its bench"; exit 1; }
	python3 scripts/sram_hold_misses.py pins $(HOLD_INPUTS) --rerun-report $(HOLD_DIR)/$(HOLD_TEST).checks.tsv \
	  --vcd $(HOLD_DIR)/pins.vcd --out $(HOLD_DIR)
	for corner in slow fast; do \
	  HOLD_CORNER=$$corner HOLD_SPEF=$(HOLD_SPEF) HOLD_PINS=$(HOLD_DIR)/pins.txt HOLD_REPORT=$(HOLD_DIR)/hold_$$corner.tsv \
	    FLOW_DIR=$(HOLD_FLOW_DIR) $(call lay_out,flow/report_sram_hold.tcl) > $(HOLD_DIR)/hold_$$corner.log 2>&1 \
	    || { tail -20 $(HOLD_DIR)/hold_$$corner.log; exit 1; }; \
	  grep "^sram hold" $(HOLD_DIR)/hold_$$corner.log; \
	done
	python3 scripts/sram_hold_misses.py table --misses $(HOLD_DIR) --slow $(HOLD_DIR)/hold_slow.tsv \
	  --fast $(HOLD_DIR)/hold_fast.tsv --min-slack $(HOLD_MIN_SLACK) --out $(HOLD_DIR)/sram_hold.rst

# on the last run's reports: one missed pin planted with a negative slack at fast, one dropped from the
# slow report, a cut line in the hold report and in the simulator's report, and a slack limit above the
# worst missed pin's, must each fail
HOLD_DAMAGED = $(HOLD_DIR)/damaged
check-sram-hold-fails:
	rm -rf $(HOLD_DAMAGED) && mkdir -p $(HOLD_DAMAGED)
	cp $(HOLD_DIR)/misses.tsv $(HOLD_DAMAGED)/
	first=$$(sed -n 1p $(HOLD_DIR)/pins.txt); last=$$(sed -n '$$p' $(HOLD_DIR)/pins.txt); \
	awk -F'\t' -v OFS='\t' -v pin="$$first" '$$2 == pin && $$3 == "rise" { $$4 = "-0.0420" } { print }' \
	  $(HOLD_DIR)/hold_fast.tsv > $(HOLD_DAMAGED)/hold_fast.tsv; \
	awk -F'\t' -v pin="$$last" '$$2 != pin' $(HOLD_DIR)/hold_slow.tsv > $(HOLD_DAMAGED)/hold_slow.tsv
	python3 scripts/sram_hold_misses.py table --misses $(HOLD_DAMAGED) --slow $(HOLD_DAMAGED)/hold_slow.tsv \
	  --fast $(HOLD_DAMAGED)/hold_fast.tsv --out $(HOLD_DAMAGED)/sram_hold.rst > $(HOLD_DAMAGED)/planted.log 2>&1; \
	status=$$?; grep "^sram hold" $(HOLD_DAMAGED)/planted.log; \
	test $$status -ne 0 || { echo "the planted slack passed the SRAM hold check"; exit 1; }; \
	for expected in "rise hold slack -0.0420 ns at fast" "is not in the slow timing report"; do \
	  grep -q "$$expected" $(HOLD_DAMAGED)/planted.log || { echo "missed: $$expected"; exit 1; }; \
	done
	mkdir -p $(HOLD_DAMAGED)/cut && cp $(HOLD_DIR)/misses.tsv $(HOLD_DAMAGED)/cut/
	sed '3s/\t[^\t]*\t[^\t]*$$//' $(HOLD_DIR)/hold_slow.tsv > $(HOLD_DAMAGED)/cut/hold_slow.tsv
	python3 scripts/sram_hold_misses.py table --misses $(HOLD_DAMAGED)/cut --slow $(HOLD_DAMAGED)/cut/hold_slow.tsv \
	  --fast $(HOLD_DIR)/hold_fast.tsv --out $(HOLD_DAMAGED)/cut/sram_hold.rst > $(HOLD_DAMAGED)/cut.log 2>&1; \
	status=$$?; tail -1 $(HOLD_DAMAGED)/cut.log; \
	test $$status -ne 0 || { echo "a cut report line passed the SRAM hold check"; exit 1; }; \
	grep -q "hold_slow.tsv:3: unparsed line" $(HOLD_DAMAGED)/cut.log || { echo "missed: the cut line"; exit 1; }
	limit=$$(awk -F'\t' 'FNR > 1 && $$4 ~ /^-?[0-9]/ { print $$4 + 0.001 }' $(HOLD_DIR)/hold_slow.tsv $(HOLD_DIR)/hold_fast.tsv \
	  | sort -g | head -1); \
	python3 scripts/sram_hold_misses.py table --misses $(HOLD_DIR) --slow $(HOLD_DIR)/hold_slow.tsv \
	  --fast $(HOLD_DIR)/hold_fast.tsv --min-slack $$limit --out $(HOLD_DAMAGED)/limit.rst \
	  > $(HOLD_DAMAGED)/limit.log 2>&1; status=$$?; tail -1 $(HOLD_DAMAGED)/limit.log; \
	test $$status -ne 0 || { echo "a limit above the worst slack passed the SRAM hold check"; exit 1; }; \
	test $$(grep -c "hold slack .* below" $(HOLD_DAMAGED)/limit.log) -ge 1 || { echo "missed: the pin below the limit"; exit 1; }
	awk 'NR == 3 { sub(/\t[^\t]*$$/, "") } { print }' $(HOLD_TIMED)/$(HOLD_TEST).checks.tsv > $(HOLD_DAMAGED)/cut/checks.tsv
	python3 scripts/sram_hold_misses.py monitor --source $(SOURCE) --report $(HOLD_DAMAGED)/cut/checks.tsv --windows $(POWER_DIR)/windows.json \
	  --test $(HOLD_TEST) --models $(HOLD_MODELS) --vcd $(HOLD_DAMAGED)/cut/pins.vcd --out $(HOLD_DAMAGED)/cut/monitor.sv \
	  --files $(HOLD_DAMAGED)/cut/files.f --timed $(HOLD_TIMED) --kit $(NOTES_KIT) --masters "$(SRAM_MASTERS)" \
	  > $(HOLD_DAMAGED)/cut_log.log 2>&1; status=$$?; cat $(HOLD_DAMAGED)/cut_log.log; \
	test $$status -ne 0 || { echo "a cut line in the simulator's report passed the SRAM hold check"; exit 1; }; \
	grep -q "checks.tsv:3: unparsed line" $(HOLD_DAMAGED)/cut_log.log || { echo "missed: the cut line of the simulator's report"; exit 1; }
	@echo "the SRAM hold check failed the planted slack, the dropped pin, the cut lines and the raised limit as it should"
