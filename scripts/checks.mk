# checks of the targets that sign-off does not measure
CHECKS_DIR ?= $(or $(BUILD),build)/checks
# folder of the design.json, bench, monitors and cases that the checks read
SOURCE ?= .
CHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_LIBS = $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(CHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(CHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib \
  $(CHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
GATED_NETLIST ?= $(or $(NETLIST),build/synth/arendal_ogc.v)

.PHONY: checks checks-fail check-fourstate check-fourstate-fails check-sram-enables check-sram-enables-fails \
  check-sram-enables-routed check-sram-enables-routed-fails check-gated-flops check-gated-flops-fails

checks: check-fourstate check-sram-enables check-gated-flops
checks-fail: check-fourstate-fails check-sram-enables-fails check-gated-flops-fails

# no control output unknown after reset, in a four-state simulation
check-fourstate:
	SOURCE=$(SOURCE) tools/fourstate.sh $(CHECKS_DIR)/fourstate

# a skid buffer whose output register has lost its reset must fail
check-fourstate-fails:
	mkdir -p $(CHECKS_DIR)
	SOURCE=$(SOURCE) tools/fourstate.sh $(CHECKS_DIR)/fourstate_damaged $(SOURCE)/tests/cases/xcheck_skid_buffer.sv \
	  > $(CHECKS_DIR)/fourstate_damaged.log 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/fourstate_damaged.log; \
	test $$status -ne 0 || { echo "the damaged skid buffer passed the four-state check"; exit 1; }; \
	grep -q "m_box_tlast" $(CHECKS_DIR)/fourstate_damaged.log || { echo "missed: m_box_tlast unknown"; exit 1; }; \
	echo "the four-state check failed the damaged skid buffer as it should"

# every macro enabled only for an access and never in scan mode, over all testbench runs
check-sram-enables:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/sram_enables.py --source $(SOURCE) --out $(CHECKS_DIR)/sram

# a 512x64 wrapper that holds its macro enabled must fail
check-sram-enables-fails:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/sram_enables.py --source $(SOURCE) --out $(CHECKS_DIR)/sram_damaged \
	  --replace $(SOURCE)/tests/cases/sram_enable_idle.sv \
	  > $(CHECKS_DIR)/sram_damaged.log 2>&1; status=$$?; grep "^sram enable check" $(CHECKS_DIR)/sram_damaged.log | tail -4; \
	test $$status -ne 0 || { echo "the damaged wrapper passed the SRAM enable check"; exit 1; }; \
	grep -q "enabled without an access" $(CHECKS_DIR)/sram_damaged.log || { echo "missed: enable without an access"; exit 1; }; \
	echo "the SRAM enable check failed the damaged wrapper as it should"

# the same at the macro pins of the routed netlist, with the RTL run's reads and writes
SRAM_ROUTED_DEF ?= $(or $(FLOW_DIR),build/flow)/10_final.def
check-sram-enables-routed: check-sram-enables
	python3 scripts/sram_enables.py --source $(SOURCE) --def $(SRAM_ROUTED_DEF) \
	  --reference $(CHECKS_DIR)/sram/sram_enables.csv \
	  --out $(CHECKS_DIR)/sram_routed > $(CHECKS_DIR)/sram_routed.log 2>&1; status=$$?; \
	grep "^sram enable check" $(CHECKS_DIR)/sram_routed.log | tail -20; exit $$status

# that netlist with one moment slice's A_MEN tied high must fail
check-sram-enables-routed-fails:
	python3 $(SOURCE)/tests/cases/hold_sram_enable.py $(CHECKS_DIR)/sram_routed/netlist.v $(CHECKS_DIR)/sram_held.v
	python3 scripts/sram_enables.py --source $(SOURCE) --netlist $(CHECKS_DIR)/sram_held.v \
	  --reference $(CHECKS_DIR)/sram/sram_enables.csv \
	  --out $(CHECKS_DIR)/sram_held > $(CHECKS_DIR)/sram_held.log 2>&1; status=$$?; \
	grep "^sram enable check" $(CHECKS_DIR)/sram_held.log | tail -3; \
	test $$status -ne 0 || { echo "the held enable passed the SRAM enable check"; exit 1; }; \
	for expected in "u_slice1.u_macro enabled without an access" "u_slice1.u_macro enabled in .* cycles with scan_mode 1"; do \
	  grep -q "$$expected" $(CHECKS_DIR)/sram_held.log || { echo "missed: $$expected"; exit 1; }; \
	done; echo "the SRAM enable check failed the held enable as it should"

# share of flip-flops behind clock gates, on a netlist or a DEF
check-gated-flops:
	python3 scripts/gated_flops.py $(GATED_NETLIST) $(addprefix --lib ,$(CHECK_LIBS)) --design $(SOURCE)/design.json

check-gated-flops-fails:
	python3 scripts/gated_flops.py tests/cases/gated_flops_ungated.v $(addprefix --lib ,$(CHECK_LIBS)); status=$$?; \
	test $$status -ne 0 || { echo "the ungated netlist passed the gated-flop check"; exit 1; }; \
	echo "the gated-flop check failed the ungated netlist as it should"
