# standard-cell power ratios and the full-load macro figure
POWER_DIR ?= $(or $(BUILD),build)/checks/power
POWER_FLOW_DIR = $(or $(FLOW_DIR),build/flow)
ROUTED_DEF ?= $(POWER_FLOW_DIR)/10_final.def
ROUTED_SPEF ?= $(POWER_FLOW_DIR)/10_final.spef
PLACED_DEF ?= $(POWER_FLOW_DIR)/6_place.def
IDLE_MAX_PCT ?= 15
# release 1.1 keeps a tenth of the specification's 35% as margin on binning
BINNING_MAX_PCT ?= 31.5
POWER_THREADS ?= 4
TIMED_CORNER ?= slow_1p08V_125C
TIMED_SPEF ?=

# the routed layout with its extracted parasitics once it exists, else the placed one as an estimate
POWER_INPUTS = $(if $(wildcard $(ROUTED_DEF)),--def $(ROUTED_DEF) --spef $(ROUTED_SPEF),--def $(PLACED_DEF))
POWER_LIMITS = --idle-max-pct $(IDLE_MAX_PCT) --binning-max-pct $(BINNING_MAX_PCT)

# activity with the routed layout's delays, beside the zero-delay one, once the layout is routed
POWER_TIMED = $(if $(wildcard $(ROUTED_DEF)),--timed-simulator "$(simulate_timed)" --timed-corner $(TIMED_CORNER) \
  $(if $(TIMED_SPEF),--timed-spef $(TIMED_SPEF)))

.PHONY: check-power check-power-fails macro-load

check-power:
	python3 scripts/power_ratios.py --source $(SOURCE) $(POWER_INPUTS) $(POWER_LIMITS) $(POWER_TIMED) --out $(POWER_DIR) \
	  --threads $(POWER_THREADS)

# a tightened idle bound on the last run's reports, a routed layout without its parasitics, timed runs without
# their SDF, timed runs whose bench seed moves the windows, timed runs on the kit's own flop primitive
# (unknown registers at start), and a setup violation added to the last timed run's report must all fail
POWER_TIGHT_IDLE_PCT ?= 0.5
check-power-fails:
	python3 scripts/power_ratios.py --source $(SOURCE) $(POWER_INPUTS) $(POWER_TIMED) --idle-max-pct $(POWER_TIGHT_IDLE_PCT) \
	  --binning-max-pct $(BINNING_MAX_PCT) --out $(POWER_DIR) --reuse > $(POWER_DIR)/tight.log 2>&1; \
	status=$$?; grep "^power check\|ratio" $(POWER_DIR)/tight.log; \
	test $$status -ne 0 || { echo "the tightened idle bound passed the power check"; exit 1; }; \
	grep -q "idle/workload is .* over the limit of $(POWER_TIGHT_IDLE_PCT)%" $(POWER_DIR)/tight.log || \
	  { echo "missed: idle over the tightened bound"; exit 1; }
	python3 scripts/power_ratios.py --source $(SOURCE) --def $(PLACED_DEF) --spef $(POWER_DIR)/absent.spef $(POWER_LIMITS) \
	  --out $(POWER_DIR)/absent --reuse > $(POWER_DIR)/absent.log 2>&1; \
	status=$$?; cat $(POWER_DIR)/absent.log; \
	test $$status -ne 0 || { echo "a missing SPEF passed the power check"; exit 1; }; \
	grep -q "extracted parasitics is missing" $(POWER_DIR)/absent.log || { echo "missed: missing SPEF"; exit 1; }
	python3 scripts/power_ratios.py --source $(SOURCE) $(POWER_INPUTS) $(POWER_LIMITS) $(POWER_TIMED) --out $(POWER_DIR) --reuse \
	  --rerun-timed --timed-out $(POWER_DIR)/timed_no_sdf --timed-sdf $(POWER_DIR)/timed_no_sdf/absent.sdf \
	  > $(POWER_DIR)/timed_no_sdf.log 2>&1; \
	status=$$?; tail -n 1 $(POWER_DIR)/timed_no_sdf.log; \
	test $$status -ne 0 || { echo "a missing SDF passed the power check"; exit 1; }; \
	grep -q "SDF of the routed layout is missing" $(POWER_DIR)/timed_no_sdf.log || { echo "missed: missing SDF"; exit 1; }
	python3 scripts/power_ratios.py --source $(SOURCE) $(POWER_INPUTS) $(POWER_LIMITS) $(POWER_TIMED) --out $(POWER_DIR) --reuse \
	  --rerun-timed --timed-out $(POWER_DIR)/timed_shifted --timed-plusarg +seed=1 > $(POWER_DIR)/timed_shifted.log 2>&1; \
	status=$$?; tail -n 1 $(POWER_DIR)/timed_shifted.log; \
	test $$status -ne 0 || { echo "timed runs with other windows passed the power check"; exit 1; }; \
	grep -q "the timed run gives .*_ns .*, the zero-delay run" $(POWER_DIR)/timed_shifted.log || \
	  { echo "missed: timed windows off the zero-delay ones"; exit 1; }
	python3 scripts/power_ratios.py --source $(SOURCE) $(POWER_INPUTS) $(POWER_LIMITS) $(POWER_TIMED) --out $(POWER_DIR) --reuse \
	  --rerun-timed --timed-out $(POWER_DIR)/timed_kit --kit-primitives > $(POWER_DIR)/timed_kit.log 2>&1; \
	status=$$?; grep "^power check\|x on" $(POWER_DIR)/timed_kit.log; \
	test $$status -ne 0 || { echo "timed runs starting from unknown registers passed the power check"; exit 1; }; \
	grep -q "x on .* of the active pins' time, over the limit" $(POWER_DIR)/timed_kit.log || \
	  { echo "missed: x time in the timed windows"; exit 1; }
	rm -rf $(POWER_DIR)/timed_damaged && mkdir -p $(POWER_DIR)/timed_damaged
	cp $(POWER_DIR)/timed/timed.json $(POWER_DIR)/timed/*.power.log $(POWER_DIR)/timed/*.checks.tsv $(POWER_DIR)/timed_damaged/
	printf '200000000\tarendal_ogc_tb.dut.u_boxer.entry_count[8]$$_DFFE_PP_\tsg13g2_sdfrbpq_1\t$$setup\t200000100\t200000000\t300\t100\n' \
	  >> $(POWER_DIR)/timed_damaged/workload.checks.tsv
	python3 scripts/power_ratios.py --source $(SOURCE) $(POWER_INPUTS) $(POWER_LIMITS) $(POWER_TIMED) --out $(POWER_DIR) --reuse \
	  --timed-out $(POWER_DIR)/timed_damaged > $(POWER_DIR)/timed_damaged.log 2>&1; \
	status=$$?; grep "^power check" $(POWER_DIR)/timed_damaged.log; \
	test $$status -ne 0 || { echo "a setup violation inside the workload window passed the power check"; exit 1; }; \
	grep -q "unexpected timing-check violations in the window, first \$$setup at .*u_boxer" $(POWER_DIR)/timed_damaged.log || \
	  { echo "missed: the setup violation inside the workload window"; exit 1; }
	@echo "the power check failed the tightened bound, the missing SPEF, the missing SDF, the shifted timed windows," \
	  "the unknown start and the setup violation in the window as it should"

# The same runs at another clk_core period, on the same SDF. The layout is timed at design.json's period, so a
# timing-check violation here is a finding about the layout at that period.
POWER_PERIOD_NS ?= 8.0
POWER_PERIOD_DIR = $(POWER_DIR)_$(POWER_PERIOD_NS)ns
.PHONY: power-at-period check-read-point-fails
power-at-period:
	python3 scripts/power_ratios.py --source $(SOURCE) $(POWER_INPUTS) $(POWER_LIMITS) $(POWER_TIMED) --period-ns $(POWER_PERIOD_NS) \
	  --timed-sdf $(POWER_DIR)/timed/$(TIMED_CORNER).sdf --out $(POWER_PERIOD_DIR) --threads $(POWER_THREADS)

# The bench reads the box stream 1.3 ns before the next rising edge. With one box output's driver made later than
# that in a copy of the timed SDF, the timed workload run must fail on a compared beat; made later than the falling
# edge but not the read point, it must pass. Each grade runs at its own period, and the later of its two delays
# lands 1.3 ns before that period's next edge less the port's clock-to-output of about 4.1 ns at slow.
READ_POINT_DIR = $(POWER_DIR)/read_point
READ_POINT_PORT = m_box_tdata[42]
READ_POINT_LATE_NS ?= 3.6
READ_POINT_CASES = design.json:2.6 design_125.json:2.0
read_point_run = $(simulate_timed) --sources $(POWER_DIR)/timed/files.f --root arendal_ogc_tb \
  --delays arendal_ogc_tb.dut=$(READ_POINT_DIR)/$(1).sdf --random-start 1 +test=workload +period_ns=$$period \
  > $(READ_POINT_DIR)/$(1)_$$period.log 2>&1
check-read-point-fails:
	rm -rf $(READ_POINT_DIR) && mkdir -p $(READ_POINT_DIR)
	python3 scripts/sdf_late_output.py --sdf $(POWER_DIR)/timed/$(TIMED_CORNER).sdf --netlist $(POWER_DIR)/timed/netlist.v \
	  --port '$(READ_POINT_PORT)' --add-ns $(READ_POINT_LATE_NS) --out $(READ_POINT_DIR)/late.sdf
	status=0; for case in $(READ_POINT_CASES); do \
	  design=$${case%%:*}; early_ns=$${case#*:}; \
	  period=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(SOURCE)/$$design); \
	  python3 scripts/sdf_late_output.py --sdf $(POWER_DIR)/timed/$(TIMED_CORNER).sdf --netlist $(POWER_DIR)/timed/netlist.v \
	    --port '$(READ_POINT_PORT)' --add-ns $$early_ns --out $(READ_POINT_DIR)/early.sdf || status=1; \
	  $(call read_point_run,late) & late=$$!; $(call read_point_run,early) & early=$$!; wait $$late; wait $$early; \
	  grep -m 1 "^BENCH FAIL" $(READ_POINT_DIR)/late_$$period.log; \
	  if tail -n 5 $(READ_POINT_DIR)/late_$$period.log | grep -q "^BENCH PASS"; then \
	    echo "$(READ_POINT_PORT) $(READ_POINT_LATE_NS) ns late passed the timed workload run at $$period ns"; status=1; \
	  elif ! grep -q "^BENCH FAIL workload frame [0-9]* beat [0-9]* .*: got" $(READ_POINT_DIR)/late_$$period.log; then \
	    echo "missed: a box stream beat compared wrong with $(READ_POINT_PORT) $(READ_POINT_LATE_NS) ns late at $$period ns"; status=1; fi; \
	  if ! tail -n 5 $(READ_POINT_DIR)/early_$$period.log | grep -q "^BENCH PASS"; then \
	    grep -m 1 "BENCH FAIL\|rror" $(READ_POINT_DIR)/early_$$period.log; \
	    echo "$(READ_POINT_PORT) $$early_ns ns late, inside its budget, failed the timed workload run at $$period ns"; status=1; \
	  else echo "read point at $$period ns: $(READ_POINT_PORT) $(READ_POINT_LATE_NS) ns late fails, $$early_ns ns late passes"; fi; \
	done; \
	test $$status -eq 0 && echo "the timed workload run failed $(READ_POINT_PORT) past the read point and passed it" \
	  "inside its budget at both periods, as it should"

# idle-cycle access power of the moment slices over the load window, for power.macro_mw
macro-load:
	python3 scripts/macro_load.py --source $(SOURCE) --out $(POWER_DIR)/macro

# power of every cell by unit and kind in the three windows, on the power check's window activity
POWER_SPLIT_DIR ?= $(or $(BUILD),build)/checks/power_split
POWER_SPLIT_ACTIVITY ?= $(POWER_DIR)
POWER_SPLIT_INPUTS = --def $(ROUTED_DEF) --spef $(ROUTED_SPEF) --power-dir $(POWER_SPLIT_ACTIVITY)

.PHONY: power-split power-split-fails

power-split:
	python3 scripts/power_split.py --source $(SOURCE) $(POWER_SPLIT_INPUTS) --out $(POWER_SPLIT_DIR) --threads $(POWER_THREADS)

# the idle SAIF given as the binning window's, and a damaged line in the last run's report, must both fail
power-split-fails:
	rm -rf $(POWER_SPLIT_DIR)/wrong $(POWER_SPLIT_DIR)/damaged
	mkdir -p $(POWER_SPLIT_DIR)/wrong/activity $(POWER_SPLIT_DIR)/damaged
	ln -s $(abspath $(POWER_SPLIT_ACTIVITY))/idle.saif $(POWER_SPLIT_DIR)/wrong/activity/binning.saif
	ln -s $(abspath $(POWER_SPLIT_ACTIVITY))/power.csv $(POWER_SPLIT_DIR)/wrong/activity/power.csv
	python3 scripts/power_split.py --source $(SOURCE) --def $(ROUTED_DEF) --spef $(ROUTED_SPEF) --power-dir $(POWER_SPLIT_DIR)/wrong/activity \
	  --windows binning --out $(POWER_SPLIT_DIR)/wrong --threads $(POWER_THREADS) > $(POWER_SPLIT_DIR)/wrong.log 2>&1; \
	status=$$?; grep "^power split\|binning:" $(POWER_SPLIT_DIR)/wrong.log; \
	test $$status -ne 0 || { echo "the idle SAIF passed as the binning window"; exit 1; }; \
	grep -q "binning: the split adds up to .* off the power check's" $(POWER_SPLIT_DIR)/wrong.log || \
	  { echo "missed: the split off the power check's binning total"; exit 1; }
	cp $(POWER_SPLIT_DIR)/connectivity.txt $(POWER_SPLIT_DIR)/binning.split.log $(POWER_SPLIT_DIR)/binning.held.rpt \
	  $(POWER_SPLIT_DIR)/damaged/
	sed '20s/ [^ ]*$$/ and more/' $(POWER_SPLIT_DIR)/binning.cells.rpt > $(POWER_SPLIT_DIR)/damaged/binning.cells.rpt
	python3 scripts/power_split.py --source $(SOURCE) $(POWER_SPLIT_INPUTS) --windows binning --out $(POWER_SPLIT_DIR)/damaged --reuse \
	  > $(POWER_SPLIT_DIR)/damaged.log 2>&1; \
	status=$$?; cat $(POWER_SPLIT_DIR)/damaged.log; \
	test $$status -ne 0 || { echo "a damaged report line passed the split"; exit 1; }; \
	grep -q "unparsed line 20 of" $(POWER_SPLIT_DIR)/damaged.log || { echo "missed: the damaged report line"; exit 1; }
	@echo "the power split failed the wrong window and the damaged report as it should"

# the same split on the power check's timed activity, whose annotated share is the check's own
POWER_SPLIT_TIMED_DIR ?= $(POWER_SPLIT_DIR)/timed
.PHONY: power-split-timed power-split-nets power-glitch power-split-stage power-split-views-fails

power-split-timed:
	python3 scripts/power_split.py --source $(SOURCE) --def $(ROUTED_DEF) --spef $(ROUTED_SPEF) \
	  --power-dir $(POWER_SPLIT_ACTIVITY)/timed --activity timed --out $(POWER_SPLIT_TIMED_DIR) --threads $(POWER_THREADS)

# buffers and delay cells off the clock network by source net, with their ends' slack in each mode
power-split-nets:
	python3 scripts/power_split.py --source $(SOURCE) $(POWER_SPLIT_INPUTS) --by-net --show workload \
	  --out $(POWER_SPLIT_DIR) --threads $(POWER_THREADS)

# timed less zero-delay power by unit and kind, from the two splits of one layout
POWER_GLITCH_DIR ?= $(POWER_SPLIT_DIR)/glitch
power-glitch:
	python3 scripts/power_glitch.py --zero-delay $(POWER_SPLIT_DIR) --timed $(POWER_SPLIT_TIMED_DIR) --out $(POWER_GLITCH_DIR)

# A placed or clock-tree layout with placement parasitics, on the zero-delay activity that the power check
# made on that DEF (check-power with --def only).
STAGE_DEF ?= $(PLACED_DEF)
STAGE_ACTIVITY ?=
STAGE_SPLIT_DIR ?= $(POWER_SPLIT_DIR)_$(basename $(notdir $(STAGE_DEF)))
power-split-stage:
	@test -n "$(STAGE_ACTIVITY)" || { echo "STAGE_ACTIVITY must name the power check's folder for $(STAGE_DEF)"; exit 1; }
	python3 scripts/power_split.py --source $(SOURCE) --def $(STAGE_DEF) --power-dir $(STAGE_ACTIVITY) --show workload \
	  --out $(STAGE_SPLIT_DIR) --threads $(POWER_THREADS)

# On the reports of the runs above: the timed split given the zero-delay power.csv, the glitch table given a
# stage split for the zero-delay one, the other grade's timed split and no timed split, a damaged line of a
# by-net slack report, and the stage split given the routed activity must all fail.
GLITCH_OTHER_GRADE ?= $(POWER_SPLIT_DIR)_$(POWER_PERIOD_NS)ns/timed
power-split-views-fails:
	rm -rf $(POWER_SPLIT_DIR)/views_fails && mkdir -p $(POWER_SPLIT_DIR)/views_fails/activity \
	  $(POWER_SPLIT_DIR)/views_fails/timed $(POWER_SPLIT_DIR)/views_fails/nets/nets $(POWER_SPLIT_DIR)/views_fails/stage
	for window in workload idle binning; do \
	  ln -s $(abspath $(POWER_SPLIT_ACTIVITY))/timed/$$window.saif $(POWER_SPLIT_DIR)/views_fails/activity/; done
	ln -s $(abspath $(POWER_SPLIT_ACTIVITY))/power.csv $(POWER_SPLIT_DIR)/views_fails/activity/power.csv
	cp $(POWER_SPLIT_TIMED_DIR)/connectivity.txt $(POWER_SPLIT_TIMED_DIR)/*.split.log $(POWER_SPLIT_TIMED_DIR)/*.rpt \
	  $(POWER_SPLIT_DIR)/views_fails/timed/
	python3 scripts/power_split.py --source $(SOURCE) --def $(ROUTED_DEF) --spef $(ROUTED_SPEF) --activity timed \
	  --power-dir $(POWER_SPLIT_DIR)/views_fails/activity --out $(POWER_SPLIT_DIR)/views_fails/timed --reuse \
	  > $(POWER_SPLIT_DIR)/views_fails/timed.log 2>&1; \
	status=$$?; grep "^power split" $(POWER_SPLIT_DIR)/views_fails/timed.log; \
	test $$status -ne 0 || { echo "the timed split passed on the zero-delay power.csv"; exit 1; }; \
	grep -q "power.csv is the power check's zero-delay table, the split runs on the timed activity" \
	  $(POWER_SPLIT_DIR)/views_fails/timed.log || { echo "missed: the zero-delay power.csv under the timed split"; exit 1; }
	python3 scripts/power_glitch.py --zero-delay $(STAGE_SPLIT_DIR) --timed $(POWER_SPLIT_TIMED_DIR) \
	  --out $(POWER_SPLIT_DIR)/views_fails/glitch > $(POWER_SPLIT_DIR)/views_fails/glitch.log 2>&1; \
	status=$$?; cat $(POWER_SPLIT_DIR)/views_fails/glitch.log; \
	test $$status -ne 0 || { echo "the glitch table passed on splits of two layouts"; exit 1; }; \
	grep -q "the splits are of different layouts" $(POWER_SPLIT_DIR)/views_fails/glitch.log || \
	  { echo "missed: splits of two layouts"; exit 1; }
	python3 scripts/power_glitch.py --zero-delay $(POWER_SPLIT_DIR) --timed $(GLITCH_OTHER_GRADE) \
	  --out $(POWER_SPLIT_DIR)/views_fails/glitch > $(POWER_SPLIT_DIR)/views_fails/glitch_grade.log 2>&1; \
	status=$$?; cat $(POWER_SPLIT_DIR)/views_fails/glitch_grade.log; \
	test $$status -ne 0 || { echo "the glitch table passed on timed activity of another grade"; exit 1; }; \
	grep -q "workload: the splits' windows differ" $(POWER_SPLIT_DIR)/views_fails/glitch_grade.log || \
	  { echo "missed: timed activity of another grade"; exit 1; }
	python3 scripts/power_glitch.py --zero-delay $(POWER_SPLIT_DIR) --timed $(POWER_SPLIT_DIR)/views_fails/absent \
	  --out $(POWER_SPLIT_DIR)/views_fails/glitch > $(POWER_SPLIT_DIR)/views_fails/glitch_absent.log 2>&1; \
	status=$$?; cat $(POWER_SPLIT_DIR)/views_fails/glitch_absent.log; \
	test $$status -ne 0 || { echo "the glitch table passed without a timed split"; exit 1; }; \
	grep -q "record of the timed split is missing" $(POWER_SPLIT_DIR)/views_fails/glitch_absent.log || \
	  { echo "missed: the absent timed split"; exit 1; }
	cp $(POWER_SPLIT_DIR)/connectivity.txt $(POWER_SPLIT_DIR)/*.split.log $(POWER_SPLIT_DIR)/*.rpt $(POWER_SPLIT_DIR)/views_fails/nets/
	cp $(POWER_SPLIT_DIR)/nets/pins.txt $(POWER_SPLIT_DIR)/nets/*.tsv $(POWER_SPLIT_DIR)/views_fails/nets/nets/
	sed -i '40s/\t[^\t]*$$/\tlate/' $(POWER_SPLIT_DIR)/views_fails/nets/nets/shift_fast.tsv
	python3 scripts/power_split.py --source $(SOURCE) $(POWER_SPLIT_INPUTS) --by-net --out $(POWER_SPLIT_DIR)/views_fails/nets \
	  --reuse > $(POWER_SPLIT_DIR)/views_fails/nets.log 2>&1; \
	status=$$?; grep "^power split" $(POWER_SPLIT_DIR)/views_fails/nets.log; \
	test $$status -ne 0 || { echo "a damaged slack line passed the by-net report"; exit 1; }; \
	grep -q "by net: unparsed line 40 of .*shift_fast.tsv" $(POWER_SPLIT_DIR)/views_fails/nets.log || \
	  { echo "missed: the damaged slack line"; exit 1; }
	cp $(STAGE_SPLIT_DIR)/connectivity.txt $(STAGE_SPLIT_DIR)/*.split.log $(STAGE_SPLIT_DIR)/*.rpt \
	  $(POWER_SPLIT_DIR)/views_fails/stage/
	python3 scripts/power_split.py --source $(SOURCE) --def $(STAGE_DEF) --power-dir $(POWER_SPLIT_ACTIVITY) \
	  --out $(POWER_SPLIT_DIR)/views_fails/stage --reuse > $(POWER_SPLIT_DIR)/views_fails/stage.log 2>&1; \
	status=$$?; grep "^power split" $(POWER_SPLIT_DIR)/views_fails/stage.log; \
	test $$status -ne 0 || { echo "the stage split passed on the routed layout's activity"; exit 1; }; \
	grep -q "the split ran with estimated parasitics, the power check with extracted" \
	  $(POWER_SPLIT_DIR)/views_fails/stage.log || { echo "missed: the stage split on the routed activity"; exit 1; }
	@echo "the timed split, the glitch table, the by-net report and the stage split failed their bad inputs as they should"

# power of the moment unit's standard cells in the busy and the idle cycles of the workload window
MOMENT_CYCLES_DIR ?= $(or $(BUILD),build)/checks/moment_cycles
MOMENT_CYCLES_POWER ?= $(POWER_DIR)
MOMENT_CYCLES_UNITS ?= $(POWER_SPLIT_DIR)/instances.csv
# the timed cycles may start later than the bench's edges, by about the clock insertion delay, to see how the
# split moves with the cycle boundary
MOMENT_CYCLES_OFFSET_NS ?= 0
MOMENT_CYCLES_INPUTS = --power-dir $(MOMENT_CYCLES_POWER) --def $(ROUTED_DEF) --spef $(ROUTED_SPEF) \
  --units $(MOMENT_CYCLES_UNITS) --threads $(POWER_THREADS)

.PHONY: moment-cycles moment-cycles-fails

moment-cycles:
	python3 scripts/moment_cycles.py --source $(SOURCE) $(MOMENT_CYCLES_INPUTS) --timed-simulator "$(simulate_timed)" \
	  --timed-corner $(TIMED_CORNER) --timed-offset-ns $(MOMENT_CYCLES_OFFSET_NS) --out $(MOMENT_CYCLES_DIR)

# flags from the macros' BIST enable, which is tied low, and the last run's idle SAIF priced as its busy one
# must both fail
moment-cycles-fails:
	rm -rf $(MOMENT_CYCLES_DIR)/never $(MOMENT_CYCLES_DIR)/swapped && mkdir -p $(MOMENT_CYCLES_DIR)/swapped/zero_delay
	python3 scripts/moment_cycles.py --source $(SOURCE) $(MOMENT_CYCLES_INPUTS) --flag-pin A_BIST_EN --skip-power \
	  --build $(MOMENT_CYCLES_DIR)/zero_delay --out $(MOMENT_CYCLES_DIR)/never > $(MOMENT_CYCLES_DIR)/never.log 2>&1; \
	status=$$?; grep "^moment cycles" $(MOMENT_CYCLES_DIR)/never.log; \
	test $$status -ne 0 || { echo "flags that are never high passed the split"; exit 1; }; \
	grep -q "zero-delay: 0 of [0-9]* cycles are busy" $(MOMENT_CYCLES_DIR)/never.log || \
	  { echo "missed: no busy cycle"; exit 1; }
	sed 's|zero_delay/busy\.saif|zero_delay/idle.saif|' $(MOMENT_CYCLES_DIR)/zero_delay/activity.json \
	  > $(MOMENT_CYCLES_DIR)/swapped/zero_delay/activity.json
	python3 scripts/moment_cycles.py --source $(SOURCE) $(MOMENT_CYCLES_INPUTS) --reuse-activity \
	  --out $(MOMENT_CYCLES_DIR)/swapped > $(MOMENT_CYCLES_DIR)/swapped.log 2>&1; \
	status=$$?; grep "^moment cycles\|summed cell by cell" $(MOMENT_CYCLES_DIR)/swapped.log; \
	test $$status -ne 0 || { echo "the idle SAIF priced as the busy one passed the split"; exit 1; }; \
	grep -q "zero-delay: busy and idle add up to .* off the power check's" $(MOMENT_CYCLES_DIR)/swapped.log || \
	  { echo "missed: busy and idle off the window"; exit 1; }
	@echo "the moment cycle split failed the flags that are never high and the swapped SAIF as it should"

# Every split of the last power checks' layout: both activities at both grades with their glitch tables,
# buffers and delay cells by net, the placed and clock-tree stages on their own zero-delay activity, and the
# moment unit's busy and idle cycles at both grades, with the failing cases of each.
POWER_STAGES = 6_place 7_cts
POWER_SPLIT_PERIOD_DIR = $(POWER_SPLIT_DIR)_$(POWER_PERIOD_NS)ns
.PHONY: power-views
power-views:
	status=0; \
	{ $(MAKE) power-split-timed && $(MAKE) power-glitch && $(MAKE) power-split-nets; } > $(POWER_SPLIT_DIR).views.log 2>&1 & first=$$!; \
	{ $(MAKE) power-split power-split-timed power-glitch POWER_DIR=$(POWER_PERIOD_DIR) POWER_SPLIT_DIR=$(POWER_SPLIT_PERIOD_DIR); } \
	  > $(POWER_SPLIT_PERIOD_DIR).views.log 2>&1 & second=$$!; \
	{ for stage in $(POWER_STAGES); do \
	    python3 scripts/power_ratios.py --source $(SOURCE) --def $(POWER_FLOW_DIR)/$$stage.def $(POWER_LIMITS) \
	      --out $(POWER_DIR)_$$stage --threads $(POWER_THREADS) && \
	    $(MAKE) power-split-stage STAGE_DEF=$(POWER_FLOW_DIR)/$$stage.def STAGE_ACTIVITY=$(POWER_DIR)_$$stage || exit 1; \
	  done; } > $(POWER_SPLIT_DIR)_stages.views.log 2>&1 & third=$$!; \
	wait $$first || status=1; wait $$second || status=1; wait $$third || status=1; \
	for log in $(POWER_SPLIT_DIR).views.log $(POWER_SPLIT_PERIOD_DIR).views.log $(POWER_SPLIT_DIR)_stages.views.log; do \
	  grep "^power split:\|^power glitch:\|^power check:\|^  workload:" $$log; done; \
	test $$status -eq 0 || { echo "power views: a split failed, see the logs above"; exit 1; }
	$(MAKE) power-split-views-fails STAGE_DEF=$(POWER_FLOW_DIR)/7_cts.def
	status=0; \
	$(MAKE) moment-cycles > $(MOMENT_CYCLES_DIR).log 2>&1 & first=$$!; \
	$(MAKE) moment-cycles MOMENT_CYCLES_POWER=$(POWER_PERIOD_DIR) MOMENT_CYCLES_DIR=$(MOMENT_CYCLES_DIR)_$(POWER_PERIOD_NS)ns \
	  > $(MOMENT_CYCLES_DIR)_$(POWER_PERIOD_NS)ns.log 2>&1 & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	grep "^moment cycles" $(MOMENT_CYCLES_DIR).log $(MOMENT_CYCLES_DIR)_$(POWER_PERIOD_NS)ns.log; exit $$status
	$(MAKE) moment-cycles-fails
