# unit bench of the box extractor, with expected boxes from the reference model
UNIT_DIR ?= $(or $(BUILD),build)/unit
BOXER_DIR = $(UNIT_DIR)/boxer
BOXER_SEED ?= 1
BOXER_BUSY_ERROR = error: boxer_busy low in the cycle after the last transfer

# $(1) run folder, $(2) a file that takes the place of rtl/ogc_boxer.sv
boxer_bench = python3 scripts/design_files.py --extra tests/unit/boxer_tb.sv $(if $(2),--replace $(2)) > $(1)/files.f && \
  timeout 60 $(simulate_rtl) -f $(1)/files.f --top boxer_tb --seed $(BOXER_SEED) +data=$(BOXER_DIR)/data > $(1)/bench.log 2>&1

.PHONY: unit-boxer unit-boxer-fails unit-boxer-data

unit-boxer-data:
	rm -rf $(BOXER_DIR)/data
	python3 scripts/unit_boxer_data.py --out $(BOXER_DIR)/data

unit-boxer: unit-boxer-data
	rm -rf $(BOXER_DIR)/good && mkdir -p $(BOXER_DIR)/good
	$(call boxer_bench,$(BOXER_DIR)/good); status=$$?; grep -E "^(frame|error|PASS|FAIL)" $(BOXER_DIR)/good/bench.log; \
	test $$status -eq 0 || { echo "unit boxer: the bench exited with $$status"; exit 1; }; \
	grep -q "^PASS frames" $(BOXER_DIR)/good/bench.log || { echo "unit boxer: no PASS line"; exit 1; }

# the drain state waiting for the last handshake again drops boxer_busy one cycle early, which must fail
unit-boxer-fails: unit-boxer-data
	rm -rf $(BOXER_DIR)/fails && mkdir -p $(BOXER_DIR)/fails
	sed 's/if (!m_box_tvalid) begin/if (m_box_tvalid \& m_box_tready \& m_box_tlast) begin/' rtl/ogc_boxer.sv \
	  > $(BOXER_DIR)/fails/ogc_boxer.sv
	test $$(diff rtl/ogc_boxer.sv $(BOXER_DIR)/fails/ogc_boxer.sv | grep -c '^>') -eq 1 || \
	  { echo "unit boxer: the drain condition is not in rtl/ogc_boxer.sv once"; exit 1; }
	$(call boxer_bench,$(BOXER_DIR)/fails,$(BOXER_DIR)/fails/ogc_boxer.sv); status=$$?; \
	grep -E "^(error|PASS|FAIL)" $(BOXER_DIR)/fails/bench.log; \
	! grep -q "^PASS" $(BOXER_DIR)/fails/bench.log || { echo "the early boxer_busy passed the unit bench"; exit 1; }; \
	grep -q "^$(BOXER_BUSY_ERROR)" $(BOXER_DIR)/fails/bench.log || \
	  { echo "missed: $(BOXER_BUSY_ERROR) (the bench exited with $$status)"; exit 1; }; \
	echo "the unit bench failed the early boxer_busy as it should"

# unit bench of the lookahead adder against the simulator's own addition
ADDER_DIR = $(UNIT_DIR)/adder
adder_bench = printf '%s\n' $(1) tests/unit/adder_tb.sv > $(2)/files.f && \
  timeout 120 $(simulate_rtl) -f $(2)/files.f --top adder_tb --seed $(BOXER_SEED) > $(2)/bench.log 2>&1

.PHONY: unit-adder unit-adder-fails

unit-adder:
	rm -rf $(ADDER_DIR)/good && mkdir -p $(ADDER_DIR)/good
	$(call adder_bench,rtl/ogc_lookahead_adder.sv,$(ADDER_DIR)/good); status=$$?; grep -E "^(error|PASS|FAIL)" $(ADDER_DIR)/good/bench.log; \
	test $$status -eq 0 || { echo "unit adder: the bench exited with $$status"; exit 1; }; \
	grep -q "^PASS adder" $(ADDER_DIR)/good/bench.log || { echo "unit adder: no PASS line"; exit 1; }

# the group generate term without its carried part, which the design's bench leaves alive, must fail
unit-adder-fails:
	rm -rf $(ADDER_DIR)/fails && mkdir -p $(ADDER_DIR)/fails
	sed 's/group_generate\[j\] = bit_generate\[i\] | (bit_propagate\[i\] & group_generate\[j\]);/group_generate[j] = bit_generate[i] | 1'"'"'b0;/' \
	  rtl/ogc_lookahead_adder.sv > $(ADDER_DIR)/fails/ogc_lookahead_adder.sv
	test $$(diff rtl/ogc_lookahead_adder.sv $(ADDER_DIR)/fails/ogc_lookahead_adder.sv | grep -c '^>') -eq 1 || \
	  { echo "unit adder: the group generate term is not in rtl/ogc_lookahead_adder.sv once"; exit 1; }
	$(call adder_bench,$(ADDER_DIR)/fails/ogc_lookahead_adder.sv,$(ADDER_DIR)/fails); status=$$?; \
	grep -E "^(error|PASS|FAIL)" $(ADDER_DIR)/fails/bench.log | head -3; \
	! grep -q "^PASS" $(ADDER_DIR)/fails/bench.log || { echo "the damaged group generate passed the adder bench"; exit 1; }; \
	grep -q "^FAIL adder" $(ADDER_DIR)/fails/bench.log || { echo "missed: FAIL adder (the bench exited with $$status)"; exit 1; }; \
	echo "the adder bench failed the damaged group generate as it should"

# unit bench of the ingress crossing, with handshake synchronizers that resolve one edge late
INGRESS_DIR = $(UNIT_DIR)/ingress
INGRESS_SEED ?= 1
INGRESS_CORE_PERIODS = 8695 8000
INGRESS_LATE = none request acknowledge core_reset fe_reset all
INGRESS_MARK_ERROR = revolution mark 0 at the resume, expected 1
INGRESS_BEAT_ERROR = accepted while the core side is in state

# $(1) run folder, $(2) late synchronizer sets, $(3) a file that takes the place of rtl/ogc_ingress.sv
# clk_fe runs at the clk_core period and at twice it, and each run leaves its log and exit code
ingress_bench = python3 scripts/design_files.py --replace tests/unit/ogc_sync_late.sv $(if $(3),--replace $(3)) \
  --extra tests/unit/ingress_tb.sv > $(1)/files.f && \
  for core in $(INGRESS_CORE_PERIODS); do for fe in $$core $$((2 * core)); do for late in $(2); do \
    run=$(1)/core$${core}_fe$${fe}_$$late; \
    timeout 60 $(simulate_rtl) -f $(1)/files.f --top ingress_tb --seed $(INGRESS_SEED) +seed=$(INGRESS_SEED) \
      +core_period=$$core +fe_period=$$fe +late=$$late > $$run.log 2>&1; \
    echo $$? > $$run.status; grep -E "^(PASS|FAIL) ingress" $$run.log || echo "no verdict in $$run.log"; \
  done; done; done

.PHONY: unit-ingress unit-ingress-fails

unit-ingress:
	rm -rf $(INGRESS_DIR)/good && mkdir -p $(INGRESS_DIR)/good
	$(call ingress_bench,$(INGRESS_DIR)/good,$(INGRESS_LATE))
	failed=0; for run in $(INGRESS_DIR)/good/*.log; do \
	  grep -q "^PASS ingress" $$run && test "$$(cat $${run%.log}.status)" = 0 || \
	    { echo "unit ingress: $$run did not pass (exit $$(cat $${run%.log}.status))"; failed=1; }; \
	done; test $$failed -eq 0

# the hold state without its core reset branch, as in release 2.1, resumes between the release of a second
# core reset and the new request, which must fail on time and, with a late request, with a beat accepted
unit-ingress-fails:
	rm -rf $(INGRESS_DIR)/fails && mkdir -p $(INGRESS_DIR)/fails
	sed '/end else if (core_reset_fe) begin/{N;/fe_state <= FE_STOP;/d}' rtl/ogc_ingress.sv > $(INGRESS_DIR)/fails/ogc_ingress.sv
	test "$$(diff rtl/ogc_ingress.sv $(INGRESS_DIR)/fails/ogc_ingress.sv | grep -c '^<')" -eq 2 && \
	  test "$$(diff rtl/ogc_ingress.sv $(INGRESS_DIR)/fails/ogc_ingress.sv | grep -c '^>')" -eq 0 || \
	  { echo "unit ingress: the hold state's core reset branch is not in rtl/ogc_ingress.sv once"; exit 1; }
	$(call ingress_bench,$(INGRESS_DIR)/fails,none request,$(INGRESS_DIR)/fails/ogc_ingress.sv)
	failed=0; for run in $(INGRESS_DIR)/fails/*.log; do \
	  ! grep -q "^PASS" $$run && test "$$(cat $${run%.log}.status)" != 0 || { echo "$$run passed the release 2.1 hold state"; failed=1; }; \
	  grep -H -m1 "ERROR $(INGRESS_MARK_ERROR)" $$run || { echo "missed in $$run: $(INGRESS_MARK_ERROR)"; failed=1; }; \
	  case $$run in *_request.log) grep -H -m1 "ERROR beat [0-9a-f]* $(INGRESS_BEAT_ERROR)" $$run || \
	    { echo "missed in $$run: beat $(INGRESS_BEAT_ERROR)"; failed=1; };; esac; \
	done; test $$failed -eq 0
	echo "the unit bench failed the release 2.1 hold state as it should"
