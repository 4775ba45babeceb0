# metal-only change 1 on the base layout: netlist edit on spares, routing of the touched nets alone, splice, final
ECO_BUILD ?= $(BUILD)/eco1
ECO_FLOW_DIR = $(ECO_BUILD)/flow
ECO_FLOW = flow/eco1_settings.tcl $(FLOW_COMMON)

# release 1.2's final DEF, as a fresh make run rebuilds it from the locked files
BASE_DEF_SHA256 = 18c705f1fc58ffc5cae288d499d775cb4e449d5bf18c877a690c3b5a8f4a5bf0

.PHONY: check-base check-base-fails eco-layout eco-report check-held-layers check-held-layers-fails

check-base: $(FLOW_DIR)/10_final.def
	python3 scripts/layout_digest.py --def $(FLOW_DIR)/10_final.def --sha256 $(BASE_DEF_SHA256)

# the first component moved by one site must fail
check-base-fails: $(FLOW_DIR)/10_final.def
	mkdir -p $(BUILD)/checks/base
	awk '/^COMPONENTS/ { inside = 1 } inside && !moved && / PLACED \( [0-9]+ / { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 480; break }; \
	  $$0 = "    " $$0; moved = 1 } { print }' $(FLOW_DIR)/10_final.def > $(BUILD)/checks/base/damaged.def
	python3 scripts/layout_digest.py --def $(BUILD)/checks/base/damaged.def --sha256 $(BASE_DEF_SHA256) \
	  > $(BUILD)/checks/base/damaged.log 2>&1; status=$$?; cat $(BUILD)/checks/base/damaged.log; \
	test $$status -ne 0 || { echo "the damaged DEF passed the base check"; exit 1; }; \
	grep -q "is not release 1.2's" $(BUILD)/checks/base/damaged.log || { echo "missed: the digest mismatch"; exit 1; }; \
	echo "the base check failed the damaged DEF as it should"

$(ECO_FLOW_DIR)/1_netlist.odb: $(FLOW_DIR)/10_final.odb eco/eco1.patch flow/eco1_netlist.tcl $(ECO_FLOW)
	mkdir -p $(ECO_FLOW_DIR)
	FLOW_DIR=$(ECO_FLOW_DIR) BASE_FLOW_DIR=$(FLOW_DIR) $(call lay_out,flow/eco1_netlist.tcl) > $(ECO_FLOW_DIR)/1_netlist.log 2>&1 \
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

eco-layout: $(ECO_FLOW_DIR)/10_final.gds
	$(MAKE) check-held-layers

# wires and vias on the held layers, net by net, against the base layout
ECO_HELD_LAYERS = $(shell sed -n 's/^set eco_held_layers {\(.*\)}/\1/p' flow/eco1_settings.tcl)
held_layers = python3 scripts/held_layers.py --base $(FLOW_DIR)/10_final.def --lef $(PLATFORM)/lef/sg13g2_tech.lef \
  --layers "$(ECO_HELD_LAYERS)"

check-held-layers:
	@test -n "$(ECO_HELD_LAYERS)" || { echo "held layer check: FAIL, no held layers in flow/eco1_settings.tcl"; exit 1; }
	$(held_layers) --changed $(ECO_FLOW_DIR)/10_final.def

# one TopMetal1 wire of a net moved by one track must fail, naming that net
check-held-layers-fails:
	mkdir -p $(ECO_BUILD)/checks
	awk '/^NETS/ { inside = 1 } inside && !moved && /^ *- / { net = $$2 } inside && !moved && /NEW TopMetal1 \( [0-9]+ / { \
	  for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 2280; break }; $$0 = "      " $$0; moved = 1; print net > "$(ECO_BUILD)/checks/held_net.txt" } \
	  { print }' $(ECO_FLOW_DIR)/10_final.def > $(ECO_BUILD)/checks/held_damaged.def
	$(held_layers) --changed $(ECO_BUILD)/checks/held_damaged.def > $(ECO_BUILD)/checks/held_damaged.log 2>&1; status=$$?; \
	cat $(ECO_BUILD)/checks/held_damaged.log; \
	test $$status -ne 0 || { echo "the moved wire passed the held layer check"; exit 1; }; \
	grep -qF "net $$(cat $(ECO_BUILD)/checks/held_net.txt) lost 1 and gained 1" $(ECO_BUILD)/checks/held_damaged.log || \
	  { echo "missed: the moved wire's net"; exit 1; }; \
	echo "the held layer check failed the moved wire as it should"

# timing through the change and the clock nets that took new flops, before and after, at both corners, and the
# spare cells used and left in each unit's area
eco-report: $(ECO_FLOW_DIR)/10_final.odb
	status=0; for corner in slow fast; do for layout in base:$(FLOW_DIR) eco1:$(ECO_FLOW_DIR); do \
	  log=$(ECO_FLOW_DIR)/report_$${layout%%:*}_$$corner.log; \
	  FLOW_DIR=$${layout#*:} LAYOUT_NAME=$${layout%%:*} CHECK_CORNER=$$corner ECO_CLOCK_NETS=$(ECO_FLOW_DIR)/clock_nets.txt \
	    $(call lay_out,flow/eco1_report.tcl) > $$log 2>&1 || status=1; \
	  grep "^eco report" $$log || status=1; \
	done; done; \
	python3 scripts/spare_usage.py --def $(ECO_FLOW_DIR)/10_final.def --owners $(ECO_FLOW_DIR)/10_final.log || status=1; \
	exit $$status

# the change's cells and rerouted nets, marked on the area around the skid buffer
eco-picture: $(ECO_FLOW_DIR)/10_final.odb
	FLOW_DIR=$(ECO_FLOW_DIR) QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/eco1_picture.tcl > $(ECO_FLOW_DIR)/picture.log 2>&1 \
	  || { tail -20 $(ECO_FLOW_DIR)/picture.log; exit 1; }
	grep "^picture" $(ECO_FLOW_DIR)/picture.log
	convert $(ECO_FLOW_DIR)/eco1_change.png -resize 960x runs/eco1_change.png
