# synthesis, layout and equivalence tools
THREADS ?= 8
KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MASTERS),$(KIT_LIBS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
SRAM_MASTERS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

synthesize = THREADS=$(THREADS) gatesyn tools/synth.tcl $(1) $(2)
lay_out = THREADS=$(THREADS) laypnr -exit $(1)

# The equivalence checker refuses paths through links and inputs in its own folder,
# so it runs in the real build folder with its inputs one level below.
EQUIV_DIR = $(realpath $(BUILD))/equivalence
equivalence = \
  rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in && \
  gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v $(RTL) > $(EQUIV_DIR)/ref.log 2>&1 && \
  EQUIV_STAGE=$(1) EQUIV_NETLIST=$(EQUIV_DIR)/in/net.v THREADS=$(THREADS) laypnr -exit tools/equivalence_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 && \
  cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages && cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/in/hints && \
  sed -e 's|@LIBS@|$(subst $(eval) ,$(comma) ,$(SLOW_LIBS))|' tools/equivalence.yaml > $(EQUIV_DIR)/job.yaml && \
  cd $(EQUIV_DIR) && eqcheck --config job.yaml > $(EQUIV_DIR)/eqcheck.log 2>&1; status=$$?; \
  tail -5 $(EQUIV_DIR)/eqcheck.log; exit $$status
comma = ,

# zero-delay netlist simulation for the scan shift check and the change's gate-level runs
# Specify paths are switched off, because the SRAM models carry their read delay in them.
simulate_netlist = poppy sim --threads 4 --build-threads 4 -nospecify

# zero-delay RTL simulation for the unit benches
simulate_rtl = poppy sim --threads 4 --build-threads 4

# netlist simulation with the layout's delays, for the timed power activity
simulate_timed = tools/timed_sim.sh
