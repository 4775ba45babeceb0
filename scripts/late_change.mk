# late change on the released base: netlist edit on spares, routing of the touched nets alone, splice, final
# The change names its own netlist edit (flow/eco1_netlist.tcl was release 1.3's) and settings:
#   make late-change ECO_NETLIST_SCRIPT=flow/ecoN_netlist.tcl ECO_SETTINGS=flow/ecoN_settings.tcl
ECO_BUILD ?= $(BUILD)/eco
ECO_FLOW_DIR = $(ECO_BUILD)/flow
ECO_SETTINGS ?= flow/eco1_settings.tcl
ECO_FLOW = $(ECO_SETTINGS) $(FLOW_COMMON)

# release 2.2's final DEF, as make rebuilds it from the commit of its release run (14e3a7a) and later
BASE_RELEASE = 2.2
BASE_DEF_SHA256 = 0ce82f6e0a7141508fbd6a48e61117ec296540ddc015bae9692a621dbc25f85a

.PHONY: check-base check-base-fails late-change eco-report check-held-layers check-held-layers-fails

check-base: $(FLOW_DIR)/10_final.def
	python3 scripts/layout_digest.py --def $(FLOW_DIR)/10_final.def --sha256 "$(BASE_DEF_SHA256)" --release $(BASE_RELEASE)

# the first component moved by one site must fail against the digest of the DEF it came from
check-base-fails: $(FLOW_DIR)/10_final.def
	mkdir -p $(BUILD)/checks/base
	awk '/^COMPONENTS/ { inside = 1 } inside && !moved && / PLACED \( [0-9]+ / { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 480; break }; \
	  $$0 = "    " $$0; moved = 1 } { print }' $(FLOW_DIR)/10_final.def > $(BUILD)/checks/base/damaged.def
	python3 scripts/layout_digest.py --def $(BUILD)/checks/base/damaged.def --release built \
	  --sha256 $$(sha256sum $(FLOW_DIR)/10_final.def | cut -d ' ' -f 1) > $(BUILD)/checks/base/damaged.log 2>&1; status=$$?; \
	cat $(BUILD)/checks/base/damaged.log; \
	test $$status -ne 0 || { echo "the damaged DEF passed the base check"; exit 1; }; \
	grep -q "is not release built's" $(BUILD)/checks/base/damaged.log || { echo "missed: the digest mismatch"; exit 1; }; \
	echo "the base check failed the damaged DEF as it should"

$(ECO_FLOW_DIR)/1_netlist.odb: $(FLOW_DIR)/10_final.odb $(ECO_NETLIST_SCRIPT) $(ECO_FLOW)
	@test -n "$(ECO_NETLIST_SCRIPT)" || { echo "late change: name the change's netlist edit as ECO_NETLIST_SCRIPT"; exit 1; }
	$(MAKE) --no-print-directory check-base
	mkdir -p $(ECO_FLOW_DIR)
	FLOW_DIR=$(ECO_FLOW_DIR) BASE_FLOW_DIR=$(FLOW_DIR) $(call lay_out,$(ECO_NETLIST_SCRIPT)) > $(ECO_FLOW_DIR)/1_netlist.log 2>&1 \
	  || { tail -20 $(ECO_FLOW_DIR)/1_netlist.log; exit 1; }
	grep "^eco: \(bit\|spare\|spare cells\|.* on chain\|[0-9]* nets touched\)" $(ECO_FLOW_DIR)/1_netlist.log

$(ECO_FLOW_DIR)/2_route.def: $(ECO_FLOW_DIR)/1_netlist.odb flow/eco1_route.tcl $(ECO_FLOW)
	FLOW_DIR=$(ECO_FLOW_DIR) $(call lay_out,flow/eco1_route.tcl) > $(ECO_FLOW_DIR)/2_route.log 2>&1 \
	  || { tail -20 $(ECO_FLOW_DIR)/2_route.log; exit 1; }
	grep "^eco route\|Total wire length\|with .* violations\|ANT-000" $(ECO_FLOW_DIR)/2_route.log | sort -u

$(ECO_FLOW_DIR)/3_splice.def: $(ECO_FLOW_DIR)/2_route.def scripts/eco_splice.py
	python3 scripts/eco_splice.py --patched $(ECO_FLOW_DIR)/1_netlist.def --routed $(ECO_FLOW_DIR)/2_route.def \
	  --nets $(ECO_FLOW_DIR)/touched_nets.txt --out $@

$(ECO_FLOW_DIR)/10_final.odb: $(ECO_FLOW_DIR)/3_splice.def flow/eco1_final.tcl $(ECO_FLOW)
	FLOW_DIR=$(ECO_FLOW_DIR) $(call lay_out,flow/eco1_final.tcl) > $(ECO_FLOW_DIR)/10_final.log 2>&1 \
	  || { tail -20 $(ECO_FLOW_DIR)/10_final.log; exit 1; }
	grep "^check\|^cells final\|ANT-000" $(ECO_FLOW_DIR)/10_final.log

$(ECO_FLOW_DIR)/10_final.gds: $(ECO_FLOW_DIR)/10_final.odb scripts/def_to_gds.py
	klayout -b -r scripts/def_to_gds.py -rd def_file=$(ECO_FLOW_DIR)/10_final.def -rd gds_file=$@ \
	  -rd lefs="$(LAYOUT_LEFS)" -rd cells="$(CELL_LAYOUTS)" > $(ECO_FLOW_DIR)/10_final_gds.log 2>&1 || { tail -5 $(ECO_FLOW_DIR)/10_final_gds.log; exit 1; }
	grep "^def_to_gds" $(ECO_FLOW_DIR)/10_final_gds.log

late-change: $(ECO_FLOW_DIR)/10_final.gds
	$(MAKE) check-held-layers

# wires and vias on the held layers, net by net, against the base layout
ECO_HELD_LAYERS = $(shell sed -n 's/^set eco_held_layers {\(.*\)}/\1/p' $(ECO_SETTINGS))
held_layers = python3 scripts/held_layers.py --base $(FLOW_DIR)/10_final.def --lef $(PLATFORM)/lef/sg13g2_tech.lef \
  --layers "$(ECO_HELD_LAYERS)"

check-held-layers:
	@test -n "$(ECO_HELD_LAYERS)" || { echo "held layer check: FAIL, no held layers in $(ECO_SETTINGS)"; exit 1; }
	$(held_layers) --changed $(ECO_FLOW_DIR)/10_final.def

# one TopMetal1 wire of a net of the base, moved by one track, must fail, naming that net
check-held-layers-fails: $(FLOW_DIR)/10_final.def
	@test -n "$(ECO_HELD_LAYERS)" || { echo "held layer check: FAIL, no held layers in $(ECO_SETTINGS)"; exit 1; }
	mkdir -p $(BUILD)/checks/held
	awk '/^NETS/ { inside = 1 } inside && !moved && /^ *- / { net = $$2 } inside && !moved && /NEW TopMetal1 \( [0-9]+ / { \
	  for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 2280; break }; $$0 = "      " $$0; moved = 1; print net > "$(BUILD)/checks/held/net.txt" } \
	  { print }' $(FLOW_DIR)/10_final.def > $(BUILD)/checks/held/damaged.def
	$(held_layers) --changed $(BUILD)/checks/held/damaged.def > $(BUILD)/checks/held/damaged.log 2>&1; status=$$?; \
	cat $(BUILD)/checks/held/damaged.log; \
	test $$status -ne 0 || { echo "the moved wire passed the held layer check"; exit 1; }; \
	grep -qF "net $$(cat $(BUILD)/checks/held/net.txt) lost 1 and gained 1" $(BUILD)/checks/held/damaged.log || \
	  { echo "missed: the moved wire's net"; exit 1; }; \
	echo "the held layer check failed the moved wire as it should"

# timing through the change and the clock nets that took new flops, before and after, at both corners, and the
# spare cells used and left in each unit's area
eco-report: $(ECO_FLOW_DIR)/10_final.odb
	status=0; for corner in slow fast; do for layout in base:$(FLOW_DIR) change:$(ECO_FLOW_DIR); do \
	  log=$(ECO_FLOW_DIR)/report_$${layout%%:*}_$$corner.log; \
	  FLOW_DIR=$${layout#*:} LAYOUT_NAME=$${layout%%:*} CHECK_CORNER=$$corner ECO_CLOCK_NETS=$(ECO_FLOW_DIR)/clock_nets.txt \
	    $(call lay_out,flow/eco1_report.tcl) > $$log 2>&1 || status=1; \
	  grep "^eco report" $$log || status=1; \
	done; done; \
	python3 scripts/spare_usage.py --def $(ECO_FLOW_DIR)/10_final.def --owners $(ECO_FLOW_DIR)/10_final.log || status=1; \
	exit $$status
