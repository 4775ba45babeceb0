# metal-only change 1: a patched copy of the sources, its netlist and its function checks
ECO_BUILD = $(BUILD)/eco1
ECO_SOURCE = $(ECO_BUILD)/src
ECO_PATCH = eco/eco1.patch
ECO_COPIED = rtl tb model tests design.json
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(RTL))
ECO_SIGNOFF = signoff/$(DESIGN)_eco1.toml
ECO_WORK = $(ECO_BUILD)/function

.PHONY: eco-source eco-synth eco-model eco-ci-signoff eco-early eco-bench-fails eco-netlist-sequence eco-netlist-sequence-fails

# The copy is staged afresh on every call and synced by content, so that files
# which did not change keep their dates and nothing downstream rebuilds for them.
eco-source:
	rm -rf $(ECO_WORK)/staged && mkdir -p $(ECO_WORK)/staged
	rsync -r --exclude __pycache__ $(ECO_COPIED) $(ECO_WORK)/staged/
	cd $(ECO_WORK)/staged && patch -p1 -F0 -N --batch -r - --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH) \
	  > ../patch.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || grep -q -E "offset|fuzz|FAILED|malformed|reversed" ../patch.log; then \
	  cat ../patch.log; echo "eco source: $(ECO_PATCH) does not apply cleanly"; exit 1; fi
	python3 scripts/eco_design.py --source $(ECO_SOURCE) $(ECO_WORK)/staged/design.json
	mkdir -p $(ECO_SOURCE)
	rsync -rc --delete $(ECO_WORK)/staged/ $(ECO_SOURCE)/
	rm -rf $(ECO_WORK)/staged

eco-synth: eco-source
	$(MAKE) --no-print-directory $(ECO_BUILD)/synth/$(DESIGN).v

$(ECO_BUILD)/synth/$(DESIGN).v: $(ECO_RTL) $(CONSTRAINTS) tools/synth.tcl
	mkdir -p $(ECO_BUILD)/synth
	$(call synthesize,$(ECO_BUILD)/synth,$(ECO_RTL)) > $(ECO_BUILD)/synth/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/synth/synth.log; exit 1; }
	grep -E "FLOW-04|synthesis:" $(ECO_BUILD)/synth/synth.log

# the copy's cases must be what the copy's generator writes, here into a scratch tree
ECO_CASES = $(ECO_WORK)/cases
eco-model: eco-source
	cd $(ECO_SOURCE) && PYTHONDONTWRITEBYTECODE=1 python3 -m unittest model/test_model.py
	rm -rf $(ECO_CASES) && mkdir -p $(ECO_CASES)/tests/cases
	cp -r $(ECO_SOURCE)/model $(ECO_CASES)/
	PYTHONDONTWRITEBYTECODE=1 python3 $(ECO_CASES)/model/gen_cases.py > /dev/null
	cd $(ECO_CASES)/tests/cases && ls *.hex > ../../written.txt
	cd $(ECO_SOURCE)/tests/cases && ls *.hex > $(abspath $(ECO_CASES))/copied.txt
	status=0; diff $(ECO_CASES)/copied.txt $(ECO_CASES)/written.txt || status=1; \
	for file in $$(cat $(ECO_CASES)/written.txt); do \
	  cmp -s $(ECO_CASES)/tests/cases/$$file $(ECO_SOURCE)/tests/cases/$$file || { echo "differs: $$file"; status=1; }; \
	done; \
	test $$status -eq 0 || { echo "the copy's tests/cases differ from what its model/gen_cases.py writes"; exit 1; }; \
	echo "eco model: $$(wc -l < $(ECO_CASES)/written.txt) case files as the copy's generator writes them"

eco-ci-signoff: eco-source
	signoff run $(ECO_SIGNOFF) -D build=$(BUILD) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/eco1_ci

eco-early: eco-synth
	signoff run $(ECO_SIGNOFF) -D build=$(BUILD) --early $(ECO_BUILD)/synth/$(DESIGN).v --out $(BUILD)/signoff/eco1_early

# The sequence run must pass on the copy and fail on two damaged box extractors:
# one whose sequence number keeps its value through rst_core_n, one whose number never counts.
ECO_FAILS = $(ECO_WORK)/fails
ECO_BOXER = $(ECO_SOURCE)/rtl/ogc_boxer.sv
eco_sequence_run = python3 scripts/design_files.py --design $(ECO_SOURCE)/design.json $(if $(2),--replace $(2)) > $(1).f && \
  timeout 300 $(simulate_rtl) -f $(1).f --top arendal_ogc_tb -DCASE_DIR=$(ECO_SOURCE)/tests/cases/ \
    +test=sequence +period_ns=8.695 > $(1).log 2>&1

eco-bench-fails: eco-source
	rm -rf $(ECO_FAILS) && mkdir -p $(ECO_FAILS)
	$(call eco_sequence_run,$(ECO_FAILS)/good) || { grep -m 3 "BENCH FAIL\|rror" $(ECO_FAILS)/good.log; echo "the sequence run fails on the copy"; exit 1; }
	tail -n 5 $(ECO_FAILS)/good.log | grep -q "^BENCH PASS" || { echo "the sequence run has no BENCH PASS on the copy"; exit 1; }
	sed -e "/status_sequence <= '0;/d" -e "s/^  logic \[3:0\] status_sequence;/  logic [3:0] status_sequence = '0;/" \
	  $(ECO_BOXER) > $(ECO_FAILS)/held.sv
	sed -e "/status_sequence <= status_sequence + 1'b1;/d" $(ECO_BOXER) > $(ECO_FAILS)/stuck.sv
	test $$(diff $(ECO_BOXER) $(ECO_FAILS)/held.sv | grep -c '^[<>]') -eq 3 -a $$(diff $(ECO_BOXER) $(ECO_FAILS)/stuck.sv | grep -c '^<') -eq 1 || \
	  { echo "eco bench fails: the sequence register's reset or increment is not in $(ECO_BOXER) once"; exit 1; }
	status=0; for damage in held:"sequence number [1-9][0-9]*, expected 0 for 0 status records" stuck:"sequence number 0, expected 1 for 1 status records"; do \
	  name=$${damage%%:*}; expected=$${damage#*:}; \
	  $(call eco_sequence_run,$(ECO_FAILS)/$$name,$(ECO_FAILS)/$$name.sv); \
	  grep -m 1 "^BENCH FAIL" $(ECO_FAILS)/$$name.log; \
	  if tail -n 5 $(ECO_FAILS)/$$name.log | grep -q "^BENCH PASS"; then echo "the $$name sequence number passed the sequence run"; status=1; \
	  elif ! grep -q "^BENCH FAIL.*$$expected" $(ECO_FAILS)/$$name.log; then echo "missed: $$expected"; status=1; fi; \
	done; test $$status -eq 0 && echo "the sequence run failed both damaged sequence numbers as it should"

# gate-level runs of the copy's bench on a routed netlist
# The cells are read from the kit's Liberty and the clock gate from its own model, as in the other
# netlist checks. The bench holds scan_mode and scan_en at 0 throughout.
ECO_NETLIST_WORK = $(ECO_WORK)/netlist
ECO_NETLIST = $(ECO_BUILD)/flow/10_final.v
ECO_NETLIST_TESTS = sequence reset_core reset_both
ECO_LIBERTY = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_SRAM_MODELS = $(foreach macro,$(SRAM_MASTERS) RM_IHPSG13_1P_core_behavioral_bm_bist,$(KIT_LIBS)/sg13g2_sram/verilog/$(macro).v)
ECO_FILE_LIST = import sys; from design_files import defines, read_design; \
  design = read_design(sys.argv[1]); print("\n".join(defines(design) + sys.argv[2:] + design["bench"]["files"]))

eco_netlist_setup = rm -rf $(2) && mkdir -p $(2) && \
  for file in $(1) $(ECO_LIBERTY) $(ECO_SRAM_MODELS) scripts/clock_gate_model.v $(ECO_SOURCE)/tests/cases/reset.in.hex; do \
    test -s $$file || { echo "eco netlist run: $$file is missing"; exit 1; }; \
  done && \
  { yosys -q -p "read_liberty -ignore_miss_func $(ECO_LIBERTY); write_verilog -noattr $(2)/cells.v" > $(2)/cells.log 2>&1 || \
    { tail -n 3 $(2)/cells.log; echo "eco netlist run: no cell models from $(ECO_LIBERTY)"; exit 1; }; } && \
  PYTHONDONTWRITEBYTECODE=1 PYTHONPATH=scripts python3 -c '$(ECO_FILE_LIST)' $(ECO_SOURCE) \
    $(1) $(2)/cells.v scripts/clock_gate_model.v $(ECO_SRAM_MODELS) > $(2)/files.f

eco_netlist_run = timeout 300 $(simulate_netlist) -f $(1)/files.f --top arendal_ogc_tb \
  -DCASE_DIR=$(ECO_SOURCE)/tests/cases/ +test=$(2) +period_ns=8.695 > $(1)/$(2).log 2>&1

# a run passes on a BENCH PASS as its last line, with a zero exit and no error or failure above it
eco_netlist_passed = test $$code -eq 0 && test "$$(tail -n 1 $(1))" = "BENCH PASS" && \
  ! grep -q -i -E "error|fatal|BENCH FAIL" $(1)

eco-netlist-sequence: eco-source
	$(call eco_netlist_setup,$(ECO_NETLIST),$(ECO_NETLIST_WORK)/eco1)
	status=0; for test in $(ECO_NETLIST_TESTS); do \
	  log=$(ECO_NETLIST_WORK)/eco1/$$test.log; \
	  $(call eco_netlist_run,$(ECO_NETLIST_WORK)/eco1,$$test); code=$$?; \
	  if $(call eco_netlist_passed,$$log); then echo "eco netlist $$test: $$(grep "^run $$test:" $$log | tail -n 1)"; \
	  else grep -m 3 -i -E "error|fatal|BENCH FAIL" $$log; echo "eco netlist $$test: FAIL (exit $$code), see $$log"; status=1; fi; \
	done; test $$status -eq 0 && echo "eco netlist: $(ECO_NETLIST_TESTS) pass on $(ECO_NETLIST)"

# Release 1.2 has no sequence number, so the copy's bench must fail on its netlist at the first record
# after the core reset.
eco-netlist-sequence-fails: eco-source
	$(call eco_netlist_setup,$(FLOW_DIR)/10_final.v,$(ECO_NETLIST_WORK)/release)
	log=$(ECO_NETLIST_WORK)/release/sequence.log; \
	$(call eco_netlist_run,$(ECO_NETLIST_WORK)/release,sequence); code=$$?; \
	grep -m 1 "^BENCH FAIL" $$log; \
	if $(call eco_netlist_passed,$$log); then echo "the sequence run passed on $(FLOW_DIR)/10_final.v"; exit 1; fi; \
	grep -q "^BENCH FAIL.*sequence number 0, expected 1 for 1 status records" $$log || \
	  { tail -n 3 $$log; echo "missed: sequence number 0, expected 1 (exit $$code), see $$log"; exit 1; }; \
	echo "the sequence run failed on $(FLOW_DIR)/10_final.v as it should"
