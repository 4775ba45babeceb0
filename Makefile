DESIGN = arendal_ogc
BUILD = build
SYNTH_DIR = $(BUILD)/synth
FLOW_DIR = $(BUILD)/flow
NETLIST = $(SYNTH_DIR)/$(DESIGN).v
RTL = rtl/ogc_pkg.sv $(filter-out rtl/ogc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS = $(wildcard constraints/*.sdc)
FLOW_COMMON = flow/settings.tcl flow/common.tcl flow/checks.tcl

include tools/tools.mk
include scripts/checks.mk
include scripts/scan.mk
include scripts/power.mk
include scripts/ports.mk
include scripts/handoff_notes.mk
include scripts/unit.mk
include scripts/formal.mk
include scripts/sequence.mk
include scripts/late_change.mk

export FLOW_DIR NETLIST THREADS

# the layout is built against the 125 MHz grade; each sign-off mode sets its own grade's period
LAYOUT_PERIOD_NS = 8.0
export CORE_PERIOD_NS = $(LAYOUT_PERIOD_NS)

.PHONY: synth floorplan place cts route final signoff check-clocks check-clocks-fails check-macro-clocks-fails report-paths report-scan-enable report-scan-enable-fails check-antenna-strict check-antenna-strict-fails check-ir-taps ci-flow check-floorplan check-floorplan-fails check-design-fails equivalence early picture cells moment-loop clean-flow

synth: $(NETLIST)
floorplan: $(FLOW_DIR)/3_power_grid.odb
place: $(FLOW_DIR)/6_place.odb
	$(call lay_out,flow/report_place.tcl) > $(FLOW_DIR)/6_place_report.log 2>&1 || { tail -20 $(FLOW_DIR)/6_place_report.log; exit 1; }
	grep -E "^(cells|tns|wns|worst|paths|path )" $(FLOW_DIR)/6_place_report.log

$(NETLIST): $(RTL) $(CONSTRAINTS) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),$(RTL)) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04|synthesis:" $(SYNTH_DIR)/synth.log

# layout stages, each from the database of the one before
define stage
$(FLOW_DIR)/$(1).odb: $(2) flow/$(3).tcl $(FLOW_COMMON) $(CONSTRAINTS)
	mkdir -p $(FLOW_DIR)
	$$(call lay_out,flow/$(3).tcl) > $(FLOW_DIR)/$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }
endef
$(eval $(call stage,1_floorplan,$(NETLIST),floorplan))
$(eval $(call stage,2_scan,$(FLOW_DIR)/1_floorplan.odb,scan_replace))
$(eval $(call stage,3_power_grid,$(FLOW_DIR)/2_scan.odb,power_grid))
$(eval $(call stage,4_global_place,$(FLOW_DIR)/3_power_grid.odb,global_place))
$(eval $(call stage,5_scan_stitch,$(FLOW_DIR)/4_global_place.odb,scan_stitch))
$(eval $(call stage,6_place,$(FLOW_DIR)/5_scan_stitch.odb,place))
$(eval $(call stage,7_cts,$(FLOW_DIR)/6_place.odb,cts))
$(eval $(call stage,8_route,$(FLOW_DIR)/7_cts.odb,route))
$(eval $(call stage,9_eco,$(FLOW_DIR)/8_route.odb,eco))
$(eval $(call stage,10_final,$(FLOW_DIR)/9_eco.odb,final))

$(FLOW_DIR)/7_cts.odb: flow/read_registers.tcl flow/port_cells.tcl
$(FLOW_DIR)/8_route.odb: flow/port_cells.tcl

cts: $(FLOW_DIR)/7_cts.odb
route: $(FLOW_DIR)/8_route.odb
final: $(FLOW_DIR)/10_final.gds

# the GDS is merged by KLayout from the final DEF and the kit's cell layouts
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
LAYOUT_LEFS = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(SRAM_MASTERS),$(firstword $(wildcard $(PLATFORM)/lef/$(macro).lef $(KIT)/sg13g2_sram/lef/$(macro).lef)))
CELL_LAYOUTS = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(SRAM_MASTERS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
$(FLOW_DIR)/10_final.gds: $(FLOW_DIR)/10_final.odb scripts/def_to_gds.py
	klayout -b -r scripts/def_to_gds.py -rd def_file=$(FLOW_DIR)/10_final.def -rd gds_file=$@ \
	  -rd lefs="$(LAYOUT_LEFS)" -rd cells="$(CELL_LAYOUTS)" > $(FLOW_DIR)/10_final_gds.log 2>&1 || { tail -5 $(FLOW_DIR)/10_final_gds.log; exit 1; }
	grep "^def_to_gds" $(FLOW_DIR)/10_final_gds.log

# clock insertion, skew, macro clocks against their read registers and, where the constraints limit it, clock slew
# on the routed layout
CLOCK_MODES = func capture shift
CLOCK_CORNERS = slow fast
check-clocks: $(FLOW_DIR)/10_final.odb
	status=0; for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner $(call lay_out,flow/check_clocks.tcl) > $(FLOW_DIR)/check_clocks_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep "^clock check" $(FLOW_DIR)/check_clocks_$${mode}_$$corner.log || { echo "clock check: no result in $$mode at $$corner"; status=1; }; \
	done; done; exit $$status

# limits tightened below the tree that was built must fail, the slew limit written in either order
CLOCK_LIMIT_CASES = tight_clock_limits tight_clock_limits_reordered
check-clocks-fails: $(FLOW_DIR)/10_final.odb
	for case in $(CLOCK_LIMIT_CASES); do \
	  CHECK_MODE=func CHECK_CORNER=fast DAMAGE=tests/cases/$$case.tcl $(call lay_out,flow/check_clocks.tcl) \
	    > $(FLOW_DIR)/check_clocks_$$case.log 2>&1; status=$$?; grep "^clock check" $(FLOW_DIR)/check_clocks_$$case.log | grep -v "^clock check: slew" ; \
	  test $$status -ne 0 || { echo "the tightened limits of $$case passed the clock check"; exit 1; }; \
	  for expected in "insertion 1.1.* is over 1.0 ns" "skew 0.1.* is over 0.1 ns" "clock pins of cells, .* [1-9][0-9]* over 0.050 ns in func at fast" \
	    "other pins of the clock network, .* [1-9][0-9]* over 0.050 ns in func at fast"; do \
	    grep -q "$$expected" $(FLOW_DIR)/check_clocks_$$case.log || { echo "missed in $$case: $$expected"; exit 1; }; \
	  done; \
	done; echo "the clock check failed the tightened limits as it should"

# the stream inputs at both corners, and the worst register to register paths of the final layout at slow with
# what limits each
report-paths: $(FLOW_DIR)/10_final.odb
	for corner in slow fast; do \
	  PATHS_CORNER=$$corner $(call lay_out,flow/report_worst_paths.tcl) > $(FLOW_DIR)/worst_paths_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/worst_paths_$$corner.log; exit 1; }; \
	  grep "^stream input" $(FLOW_DIR)/worst_paths_$$corner.log || exit 1; \
	done
	grep "^worst paths" $(FLOW_DIR)/worst_paths_slow.log

# scan_en into every scan enable pin of each clock's flops, setup and hold at both corners, in sign-off's shift
# mode and in the layout's constraints
report-scan-enable: $(FLOW_DIR)/10_final.odb
	for sdc in shift flow; do for corner in slow fast; do \
	  SCAN_ENABLE_SDC=constraints/$$sdc.sdc PATHS_CORNER=$$corner $(call lay_out,flow/report_scan_enable.tcl) \
	    > $(FLOW_DIR)/scan_enable_$${sdc}_$$corner.log 2>&1 || { tail -5 $(FLOW_DIR)/scan_enable_$${sdc}_$$corner.log; exit 1; }; \
	  grep "^scan enable" $(FLOW_DIR)/scan_enable_$${sdc}_$$corner.log; \
	done; done

# scan_en held constant in shift leaves its pins untimed, which must fail
report-scan-enable-fails: $(FLOW_DIR)/10_final.odb
	SCAN_ENABLE_SDC=tests/cases/shift_scan_en_constant.sdc $(call lay_out,flow/report_scan_enable.tcl) \
	  > $(FLOW_DIR)/scan_enable_fails.log 2>&1 && { echo "the scan enable report passed a constant scan_en"; exit 1; }; \
	grep -q "scan enable: 0 of 5750 clk_core scan enable pins timed" $(FLOW_DIR)/scan_enable_fails.log \
	  || { tail -5 $(FLOW_DIR)/scan_enable_fails.log; echo "missed: no clk_core scan enable pin timed"; exit 1; }; \
	echo "the scan enable report failed a constant scan_en as it should"

# a macro clocked after its read registers, and a read register away from its pin, must fail
check-macro-clocks-fails: $(FLOW_DIR)/10_final.odb
	CHECK_MODE=func CHECK_CORNER=fast DAMAGE=tests/cases/late_macro_clock.tcl $(call lay_out,flow/check_clocks.tcl) \
	  > $(FLOW_DIR)/check_clocks_late_macro.log 2>&1; status=$$?; grep "^clock check: .*u_bank7.u_sram" $(FLOW_DIR)/check_clocks_late_macro.log; \
	test $$status -ne 0 || { echo "the late macro clock passed the clock check"; exit 1; }; \
	for expected in "u_binner.u_bank7.u_sram.u_macro is clocked .* after its read register" \
	  "a read register of u_binner.u_bank7.u_sram.u_macro stands 2[0-9][0-9].* um from its pin"; do \
	  grep -q "$$expected" $(FLOW_DIR)/check_clocks_late_macro.log || { echo "missed: $$expected"; exit 1; }; \
	done; echo "the clock check failed the late macro clock and the moved read register as it should"

# the stricter reading of the kit's antenna deck over the whole GDS, macro pins included
ANTENNA_DIR = $(BUILD)/checks/antenna
ANTENNA_THREADS ?= 8
check-antenna-strict: $(FLOW_DIR)/10_final.gds
	python3 scripts/antenna_strict.py --gds $(FLOW_DIR)/10_final.gds --out $(ANTENNA_DIR) --threads $(ANTENNA_THREADS)

# a gate that reaches its driver only through Metal3, under a Metal2 plate, passes the kit's reading and must fail this one
check-antenna-strict-fails:
	rm -rf $(ANTENNA_DIR)/case && mkdir -p $(ANTENNA_DIR)/case
	klayout -b -r tests/cases/antenna_case.py -rd cells=$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds -rd out=$(ANTENNA_DIR)/case/case.gds
	python3 scripts/antenna_strict.py --gds $(ANTENNA_DIR)/case/case.gds --top antenna_case --out $(ANTENNA_DIR)/case --kit-reading
	python3 scripts/antenna_strict.py --gds $(ANTENNA_DIR)/case/case.gds --top antenna_case --out $(ANTENNA_DIR)/case \
	  > $(ANTENNA_DIR)/case/strict.log 2>&1; status=$$?; cat $(ANTENNA_DIR)/case/strict.log; \
	test $$status -ne 0 || { echo "the case passed the stricter antenna check"; exit 1; }; \
	grep -q "Ant.b_Metal2 2 markers" $(ANTENNA_DIR)/case/strict.log || { echo "missed: Ant.b_Metal2 at the two gates"; exit 1; }; \
	echo "the stricter antenna check failed the case as it should"

# IR with five feed points per rail in all, alternating between the edges, in both phases
TAP_VARIANTS = five_taps_a five_taps_b five_taps_a_115 five_taps_b_115
check-ir-taps:
	status=0; pids=""; for variant in $(TAP_VARIANTS); do \
	  signoff run signoff/taps/$$variant.toml -D build=$(BUILD) --only ir --out $(BUILD)/signoff/$$variant \
	    > $(BUILD)/signoff/$$variant.log 2>&1 & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || status=1; done; \
	for variant in $(TAP_VARIANTS); do grep -A3 -E "^[A-Z]+ +ir " $(BUILD)/signoff/$$variant.log; \
	  grep -q -E "^PASS +ir " $(BUILD)/signoff/$$variant.log || status=1; done; exit $$status

# a clean rebuild to GDS, sign-off of both speed grades side by side on the same layout, then the project's
# own checks; every part runs, and any failure fails
SIGNOFF_OUT = $(BUILD)/signoff/full
SIGNOFF_OUT_125 = $(BUILD)/signoff/full_125
SEQUENCE_PERIODS = $(SEQUENCE_PERIOD) $(LAYOUT_PERIOD_NS)
signoff:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)
	$(MAKE) final
	status=0; \
	mkdir -p $(BUILD)/signoff; \
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) --out $(SIGNOFF_OUT) > $(BUILD)/signoff/$(DESIGN).log 2>&1 & slow=$$!; \
	signoff run signoff/$(DESIGN)_125.toml -D build=$(BUILD) --out $(SIGNOFF_OUT_125) > $(BUILD)/signoff/$(DESIGN)_125.log 2>&1 & fast=$$!; \
	wait $$slow || status=1; wait $$fast || status=1; \
	cat $(BUILD)/signoff/$(DESIGN).log $(BUILD)/signoff/$(DESIGN)_125.log; \
	$(MAKE) check-clocks || status=1; \
	$(MAKE) check-clocks-fails || status=1; \
	$(MAKE) check-macro-clocks-fails || status=1; \
	$(MAKE) report-paths || status=1; \
	$(MAKE) report-scan-enable || status=1; \
	$(MAKE) report-scan-enable-fails || status=1; \
	$(MAKE) checks GATED_NETLIST=$(FLOW_DIR)/10_final.v || status=1; \
	$(MAKE) check-sram-enables-routed || status=1; \
	$(MAKE) check-sram-enables-routed-fails || status=1; \
	$(MAKE) check-antenna-strict || status=1; \
	$(MAKE) check-antenna-strict-fails || status=1; \
	$(MAKE) check-ir-taps || status=1; \
	$(MAKE) check-scan || status=1; \
	$(MAKE) check-power || status=1; \
	$(MAKE) check-power-fails || status=1; \
	$(MAKE) power-at-period POWER_PERIOD_NS=$(LAYOUT_PERIOD_NS) || status=1; \
	$(MAKE) check-read-point-fails || status=1; \
	$(MAKE) check-sram-hold || status=1; \
	$(MAKE) check-sram-hold-fails || status=1; \
	$(MAKE) power-split || status=1; \
	$(MAKE) power-views || status=1; \
	$(MAKE) check-ports || status=1; \
	$(MAKE) check-ports-fails || status=1; \
	$(MAKE) check-formal || status=1; \
	$(MAKE) check-formal-fails || status=1; \
	$(MAKE) netlist-sequence || status=1; \
	$(MAKE) netlist-sequence-fails || status=1; \
	$(MAKE) check-base-fails || status=1; \
	$(MAKE) check-held-layers-fails || status=1; \
	exit $$status

# CI: the flow through global placement and stitching, then its checks
ci-flow: $(FLOW_DIR)/5_scan_stitch.odb
	$(MAKE) check-floorplan CHECK_STAGE=5_scan_stitch
	$(MAKE) check-floorplan-fails CHECK_STAGE=5_scan_stitch
	$(MAKE) check-design-fails
	$(MAKE) equivalence EQUIV_STAGE=5_scan_stitch
	$(MAKE) early EARLY_DEF=$(FLOW_DIR)/5_scan_stitch.def

CHECK_STAGE ?= 6_place
check-floorplan:
	CHECK_STAGE=$(CHECK_STAGE) $(call lay_out,flow/check_floorplan.tcl) > $(FLOW_DIR)/check_$(CHECK_STAGE).log 2>&1; status=$$?; \
	grep "floorplan check" $(FLOW_DIR)/check_$(CHECK_STAGE).log; exit $$status

# the damaged layout must fail, with every fault that the case plants
check-floorplan-fails:
	CHECK_STAGE=$(CHECK_STAGE) DAMAGE=tests/cases/damaged_floorplan.tcl $(call lay_out,flow/check_floorplan.tcl) > $(FLOW_DIR)/check_damaged.log 2>&1; \
	status=$$?; grep "floorplan check" $(FLOW_DIR)/check_damaged.log; \
	test $$status -ne 0 || { echo "the damaged layout passed the floorplan check"; exit 1; }; \
	for expected in "is R180" "keep-out" "not at the centre of the left edge" "chain 3 branches or stops" "on TopMetal2" \
	  "chain 2 holds [0-9]* flops, not [0-9]* to [0-9]* of the" "chain 5 holds [0-9]* flops, not [0-9]* to [0-9]* of the"; do \
	  grep -q "$$expected" $(FLOW_DIR)/check_damaged.log || { echo "missed: $$expected"; exit 1; }; \
	done; echo "the floorplan check failed the damaged layout as it should"

# the flow's own checks on a stitched layout with planted faults and a stale constraint
check-design-fails: $(FLOW_DIR)/5_scan_stitch.odb
	CHECK_STAGE=5_scan_stitch DAMAGE=tests/cases/damaged_design.tcl EXTRA_SDC=tests/cases/unmatched_constraint.sdc \
	  $(call lay_out,flow/check_design.tcl) > $(FLOW_DIR)/check_design_damaged.log 2>&1; \
	status=$$?; grep "^check" $(FLOW_DIR)/check_design_damaged.log; \
	test $$status -ne 0 || { echo "the damaged layout passed the flow's checks"; exit 1; }; \
	for expected in "matches nothing: get_ports s_box_tready" "unconstrained endpoint" "overlap" "is not on VDD"; do \
	  grep -q "$$expected" $(FLOW_DIR)/check_design_damaged.log || { echo "missed: $$expected"; exit 1; }; \
	done; echo "the flow's checks failed the damaged layout as they should"

EQUIV_STAGE ?= 5_scan_stitch
equivalence: $(FLOW_DIR)/$(EQUIV_STAGE).odb
	$(call equivalence,$(EQUIV_STAGE))

EARLY_DEF ?= $(FLOW_DIR)/5_scan_stitch.def
early:
	signoff run signoff/$(DESIGN).toml --early $(EARLY_DEF) --out $(BUILD)/signoff/early
	signoff run signoff/$(DESIGN)_125.toml --early $(EARLY_DEF) --out $(BUILD)/signoff/early_125

picture: $(FLOW_DIR)/10_final.odb
	PICTURE_STAGE=6_place QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }
	convert $(FLOW_DIR)/6_place_full.png -resize 720x runs/placed.png
	PICTURE_STAGE=10_final QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(FLOW_DIR)/picture_final.log 2>&1 || { tail -20 $(FLOW_DIR)/picture_final.log; exit 1; }
	convert $(FLOW_DIR)/10_final_full.png -resize 720x runs/routed.png

cells: $(NETLIST)
	$(call lay_out,flow/count_cells.tcl) 2>&1 | grep "^cells"

# setup paths into the moment entry register at the slow corner of the extracted final layout
moment-loop: $(FLOW_DIR)/10_final.odb
	$(call lay_out,flow/report_moment_loop.tcl) > $(FLOW_DIR)/moment_loop.log 2>&1 || { tail -20 $(FLOW_DIR)/moment_loop.log; exit 1; }
	grep "^moment loop" $(FLOW_DIR)/moment_loop.log

clean-flow:
	rm -rf $(FLOW_DIR)

# landing checks: model, cases, bench with mutants, the flow through stitching, own checks
SIGNOFF_CI = $(BUILD)/signoff/ci
.PHONY: ci ci-model ci-signoff
ci: ci-model ci-signoff ci-flow checks checks-fail check-scan check-scan-fails unit-boxer unit-boxer-fails unit-adder unit-adder-fails unit-ingress unit-ingress-fails check-formal check-formal-fails \
  bench-sequence-fails

ci-model:
	python3 -m unittest model/test_model.py
	python3 model/gen_cases.py > /dev/null
	git diff --exit-code --stat -- tests/cases || { echo "tests/cases differ from what model/gen_cases.py writes"; exit 1; }

# mutants do not depend on the clock period; the 125 MHz level runs coverage too, because only that check
# runs the extra bench runs, the core reset pairs among them, at its period
ci-signoff:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)
	signoff run signoff/$(DESIGN)_125.toml --only lock,design,bench,coverage --out $(SIGNOFF_CI)_125
	$(MAKE) check-grade-design

# the grade's design description is the block's with clk_core at 8.0 ns; one with another file list must fail
.PHONY: check-grade-design
check-grade-design:
	python3 scripts/grade_design.py --grade design_125.json --period-ns $(LAYOUT_PERIOD_NS)
	mkdir -p $(BUILD)/checks/grade
	python3 -c 'import json; d = json.load(open("design_125.json")); d["files"].pop(); \
	  json.dump(d, open("$(BUILD)/checks/grade/design_125.json", "w"), indent=2)'
	python3 scripts/grade_design.py --grade $(BUILD)/checks/grade/design_125.json --period-ns $(LAYOUT_PERIOD_NS) \
	  > $(BUILD)/checks/grade/damaged.log 2>&1; status=$$?; cat $(BUILD)/checks/grade/damaged.log; \
	test $$status -ne 0 || { echo "a grade description without the top passed the grade check"; exit 1; }; \
	grep -q "differs from design.json at clk_core 8.0 ns in: files" $(BUILD)/checks/grade/damaged.log || \
	  { echo "missed: the file list"; exit 1; }; \
	echo "the grade check failed the damaged description as it should"

# hand-off views of a final layout, written from its flow folder without rebuilding it
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func capture shift
# each speed grade's sign-off level and clk_core period
HANDOFF_GRADES = $(DESIGN):8.695 $(DESIGN)_125:$(LAYOUT_PERIOD_NS)
# power and IR reports of the 125 MHz run, the higher of the two grades
HANDOFF_RECORD = $(SIGNOFF_OUT_125)
HANDOFF_VIEWS = $(DESIGN).gds $(DESIGN).lef $(DESIGN).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN).$(corner).lib $(DESIGN).$(corner).spef) \
  $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(firstword $(subst :, ,$(grade))).$(mode).sdc))
.PHONY: handoff layout-views check-handoff check-handoff-fails

handoff: layout-views

layout-views:
	for input in $(FLOW_DIR)/10_final.odb $(FLOW_DIR)/10_final.def $(FLOW_DIR)/10_final.gds $(FLOW_DIR)/10_final.v \
	  $(HANDOFF_RECORD)/report.json $(HANDOFF_RECORD)/power/power.log $(HANDOFF_RECORD)/ir/VDD.log $(HANDOFF_RECORD)/ir/VSS.log; do \
	  test -s $$input || { echo "handoff: $$input is missing or empty"; exit 1; }; done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/reports/power $(HANDOFF_DIR)/reports/ir
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) $(call lay_out,flow/handoff.tcl) > $(HANDOFF_DIR)/logs/$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/logs/$$corner.log; exit 1; }; \
	done
	for grade in $(HANDOFF_GRADES); do for mode in $(HANDOFF_MODES); do \
	  HANDOFF_LEVEL=$${grade%%:*} CORE_PERIOD_NS=$${grade#*:} HANDOFF_MODE=$$mode HANDOFF_CORNER=slow_1p08V_125C HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(call lay_out,flow/handoff.tcl) > $(HANDOFF_DIR)/logs/$${grade%%:*}_$$mode.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/$${grade%%:*}_$$mode.log; exit 1; }; \
	done; done
	rm -rf $(HANDOFF_DIR)/work
	cp $(FLOW_DIR)/10_final.gds $(HANDOFF_DIR)/$(DESIGN).gds
	cp $(FLOW_DIR)/10_final.v $(HANDOFF_DIR)/$(DESIGN).v
	cp $(HANDOFF_RECORD)/power/power.log $(HANDOFF_RECORD)/power/clocks.log $(HANDOFF_RECORD)/power/instances.tsv $(HANDOFF_DIR)/reports/power/
	cp $(HANDOFF_RECORD)/ir/VDD.* $(HANDOFF_RECORD)/ir/VSS.* $(HANDOFF_DIR)/reports/ir/
	rm -f $(HANDOFF_DIR)/reports/ir/*.tcl $(HANDOFF_DIR)/reports/ir/*.cmd
	status=0; for view in $(HANDOFF_VIEWS); do \
	  test -s $(HANDOFF_DIR)/$$view || { echo "handoff: $$view is missing or empty"; status=1; }; done; \
	python3 scripts/handoff_index.py --views $(HANDOFF_DIR) --record $(HANDOFF_RECORD) \
	  --layout $(FLOW_DIR)/10_final.def --gds $(FLOW_DIR)/10_final.gds || status=1; \
	exit $$status

check-handoff:
	python3 scripts/check_handoff.py --views $(HANDOFF_DIR) --def $(FLOW_DIR)/10_final.def
	$(MAKE) handoff-timing
	$(MAKE) handoff-timing-fails

# views damaged as a wrong corner set-up or a stale abstract would leave them must fail
check-handoff-fails:
	rm -rf $(HANDOFF_DIR)/damaged
	python3 tests/cases/damaged_handoff.py $(HANDOFF_DIR) $(HANDOFF_DIR)/damaged
	python3 scripts/check_handoff.py --views $(HANDOFF_DIR)/damaged --def $(FLOW_DIR)/10_final.def \
	  > $(HANDOFF_DIR)/damaged/check.log 2>&1; status=$$?; grep -c "handoff check: " $(HANDOFF_DIR)/damaged/check.log; \
	tail -1 $(HANDOFF_DIR)/damaged/check.log; \
	test $$status -ne 0 || { echo "the damaged views passed the hand-off check"; exit 1; }; \
	for expected in "LEF size 2746.08 x 1833.3 differs" "m_box_tlast: layer Metal4, layout Metal3" \
	  "s_pt_tready is on the east edge, layout on the west" "typ_1p20V_25C Liberty lacks port rst_fe_n" \
	  "typ_1p20V_25C Liberty has no clock pin clk_fe" "typ_1p20V_25C Liberty pin s_pt_tready is input, layout output" \
	  "at fast_1p32V_m40C, not below" "arendal_ogc shift SDC depends on a helper" \
	  "arendal_ogc_125 func SDC has clk_core at 8.6950 ns, not 8.0" \
	  "arendal_ogc_125 capture SDC lacks the virtual clock clk_core_neighbour" \
	  "arendal_ogc func SDC holds s_pt_tvalid to no minimum delay on clk_fe_neighbour"; do \
	  grep -q "$$expected" $(HANDOFF_DIR)/damaged/check.log || { echo "missed: $$expected"; exit 1; }; \
	done; echo "the hand-off check failed the damaged views as it should"
