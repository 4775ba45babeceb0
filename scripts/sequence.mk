# the status record's sequence number: the bench's sequence run on damaged RTL, and the sequence and reset
# runs on the routed netlist at each grade's clk_core period
SEQUENCE_DIR = $(BUILD)/checks/sequence
SEQUENCE_BOXER = rtl/ogc_boxer.sv
SEQUENCE_PERIOD = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: bench-sequence-fails netlist-sequence netlist-sequence-fails

sequence_run = python3 scripts/design_files.py $(if $(2),--replace $(2)) > $(1).f && \
  timeout 300 $(simulate_rtl) -f $(1).f --top arendal_ogc_tb +test=sequence +period_ns=$(SEQUENCE_PERIOD) > $(1).log 2>&1

# The sequence run must pass on the RTL and fail on two damaged box extractors: one whose sequence
# number keeps its value through rst_core_n, one whose number never counts.
bench-sequence-fails:
	rm -rf $(SEQUENCE_DIR)/rtl && mkdir -p $(SEQUENCE_DIR)/rtl
	$(call sequence_run,$(SEQUENCE_DIR)/rtl/good) || { grep -m 3 "BENCH FAIL\|rror" $(SEQUENCE_DIR)/rtl/good.log; echo "the sequence run fails on the RTL"; exit 1; }
	tail -n 5 $(SEQUENCE_DIR)/rtl/good.log | grep -q "^BENCH PASS" || { echo "the sequence run has no BENCH PASS on the RTL"; exit 1; }
	sed -e "/status_sequence <= '0;/d" -e "s/^  logic \[3:0\] status_sequence;/  logic [3:0] status_sequence = '0;/" \
	  $(SEQUENCE_BOXER) > $(SEQUENCE_DIR)/rtl/held.sv
	sed -e "/status_sequence <= status_sequence + 1'b1;/d" $(SEQUENCE_BOXER) > $(SEQUENCE_DIR)/rtl/stuck.sv
	test $$(diff $(SEQUENCE_BOXER) $(SEQUENCE_DIR)/rtl/held.sv | grep -c '^[<>]') -eq 3 -a $$(diff $(SEQUENCE_BOXER) $(SEQUENCE_DIR)/rtl/stuck.sv | grep -c '^<') -eq 1 || \
	  { echo "bench sequence fails: the sequence register's reset or increment is not in $(SEQUENCE_BOXER) once"; exit 1; }
	status=0; for damage in held:"sequence number [1-9][0-9]*, expected 0 for 0 status records" stuck:"sequence number 0, expected 1 for 1 status records"; do \
	  name=$${damage%%:*}; expected=$${damage#*:}; \
	  $(call sequence_run,$(SEQUENCE_DIR)/rtl/$$name,$(SEQUENCE_DIR)/rtl/$$name.sv); \
	  grep -m 1 "^BENCH FAIL" $(SEQUENCE_DIR)/rtl/$$name.log; \
	  if tail -n 5 $(SEQUENCE_DIR)/rtl/$$name.log | grep -q "^BENCH PASS"; then echo "the $$name sequence number passed the sequence run"; status=1; \
	  elif ! grep -q "^BENCH FAIL.*$$expected" $(SEQUENCE_DIR)/rtl/$$name.log; then echo "missed: $$expected"; status=1; fi; \
	done; test $$status -eq 0 && echo "the sequence run failed both damaged sequence numbers as it should"

# gate-level runs of the bench on a routed netlist
# The cells are read from the kit's Liberty and the clock gate from its own model, as in the other
# netlist checks. The bench holds scan_mode and scan_en at 0 throughout.
SEQUENCE_NETLIST ?= $(FLOW_DIR)/10_final.v
SEQUENCE_TESTS = sequence reset_core reset_both
SEQUENCE_LIBERTY = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SEQUENCE_SRAM_MODELS = $(foreach macro,$(SRAM_MASTERS) RM_IHPSG13_1P_core_behavioral_bm_bist,$(KIT_LIBS)/sg13g2_sram/verilog/$(macro).v)
SEQUENCE_FILE_LIST = import sys; from design_files import defines, read_design; \
  design = read_design("."); print("\n".join(defines(design) + sys.argv[1:] + design["bench"]["files"]))

sequence_netlist_setup = rm -rf $(2) && mkdir -p $(2) && \
  for file in $(1) $(SEQUENCE_LIBERTY) $(SEQUENCE_SRAM_MODELS) scripts/clock_gate_model.v tests/cases/reset.in.hex; do \
    test -s $$file || { echo "netlist run: $$file is missing"; exit 1; }; \
  done && \
  { yosys -q -p "read_liberty -ignore_miss_func $(SEQUENCE_LIBERTY); write_verilog -noattr $(2)/cells.v" > $(2)/cells.log 2>&1 || \
    { tail -n 3 $(2)/cells.log; echo "netlist run: no cell models from $(SEQUENCE_LIBERTY)"; exit 1; }; } && \
  PYTHONDONTWRITEBYTECODE=1 PYTHONPATH=scripts python3 -c '$(SEQUENCE_FILE_LIST)' \
    $(1) $(2)/cells.v scripts/clock_gate_model.v $(SEQUENCE_SRAM_MODELS) > $(2)/files.f

sequence_netlist_run = timeout 300 $(simulate_netlist) -f $(1)/files.f --top arendal_ogc_tb \
  +test=$(2) +period_ns=$(3) > $(1)/$(2)_$(3).log 2>&1

# a run passes on a BENCH PASS as its last line, with a zero exit and no error or failure above it
sequence_netlist_passed = test $$code -eq 0 && test "$$(tail -n 1 $(1))" = "BENCH PASS" && \
  ! grep -q -i -E "error|fatal|BENCH FAIL" $(1)

netlist-sequence:
	$(call sequence_netlist_setup,$(SEQUENCE_NETLIST),$(SEQUENCE_DIR)/netlist)
	status=0; for period in $(SEQUENCE_PERIODS); do for test in $(SEQUENCE_TESTS); do \
	  log=$(SEQUENCE_DIR)/netlist/$${test}_$$period.log; \
	  $(call sequence_netlist_run,$(SEQUENCE_DIR)/netlist,$${test},$${period}); code=$$?; \
	  if $(call sequence_netlist_passed,$$log); then echo "netlist $$test at $$period ns: $$(grep "^run $$test:" $$log | tail -n 1)"; \
	  else grep -m 3 -i -E "error|fatal|BENCH FAIL" $$log; echo "netlist $$test at $$period ns: FAIL (exit $$code), see $$log"; status=1; fi; \
	done; done; test $$status -eq 0 && echo "netlist: $(SEQUENCE_TESTS) pass on $(SEQUENCE_NETLIST) at $(SEQUENCE_PERIODS) ns"

# the routed netlist with the sequence number's lowest flop loading 0 must fail the
# sequence run at the first record after the core reset
netlist-sequence-fails:
	mkdir -p $(SEQUENCE_DIR)
	python3 scripts/hold_flop.py --netlist $(SEQUENCE_NETLIST) --flop 'u_boxer.status_sequence[0]' --out $(SEQUENCE_DIR)/held.v
	$(call sequence_netlist_setup,$(SEQUENCE_DIR)/held.v,$(SEQUENCE_DIR)/held)
	log=$(SEQUENCE_DIR)/held/sequence_$(SEQUENCE_PERIOD).log; \
	$(call sequence_netlist_run,$(SEQUENCE_DIR)/held,sequence,$(SEQUENCE_PERIOD)); code=$$?; \
	grep -m 1 "^BENCH FAIL" $$log; \
	if $(call sequence_netlist_passed,$$log); then echo "the sequence run passed on the held netlist"; exit 1; fi; \
	grep -q "^BENCH FAIL.*sequence number 0, expected 1 for 1 status records" $$log || \
	  { tail -n 3 $$log; echo "missed: sequence number 0, expected 1 (exit $$code), see $$log"; exit 1; }; \
	echo "the sequence run failed on the held netlist as it should"
