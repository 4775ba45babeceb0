# stream ports and the registers behind them on the final layout, in func mode at both corners
PORTS_DIR ?= $(or $(BUILD),build)/checks/ports
PORTS_FLOW_DIR = $(or $(FLOW_DIR),build/flow)
PORTS_SPEF ?= $(or $(BUILD),build)/signoff/full/parasitics/CORNER.spef
PORTS_THREADS ?= 2
PORT_CORNERS = slow fast
STREAM_PORTS = s_pt_tdata[*] s_pt_tlast s_pt_tvalid s_pt_tready m_box_tdata[*] m_box_tlast m_box_tvalid m_box_tready
# farthest stream register from its pin, and longest routed wire to it, in um (Arendal-OGC specification, Floorplan)
PORT_REACH_LIMIT = 100
PORT_WIRE_LIMIT = 200

# port, register instance and reason, one a line
define PORT_REACH_EXCEPTIONS
s_pt_tvalid u_ingress.u_fe_gate the fe root gate stands on the centre line with the other root gates and must open in the cycle in which a beat arrives, so its enable cannot come from a register (Arendal-OGC specification, Floorplan)
endef

# port and reason, one a line
define PORT_UNREAD
s_pt_tdata[56] flags bit 8 is ignored on every beat type (Arendal-OGC interface, Point stream and Configuration)
s_pt_tdata[57] flags bit 9 is ignored on every beat type (Arendal-OGC interface, Point stream and Configuration)
s_pt_tdata[58] flags bit 10 is ignored on every beat type (Arendal-OGC interface, Point stream and Configuration)
s_pt_tdata[59] flags bit 11 is ignored on every beat type (Arendal-OGC interface, Point stream and Configuration)
endef
export PORT_REACH_EXCEPTIONS PORT_UNREAD

# one session a corner, side by side, then the table; a session that fails leaves its record incomplete
define port_table
mkdir -p $(1) && rm -f $(1)/*.tsv $(1)/ports.rst; \
status=0; pids=""; for corner in $(PORT_CORNERS); do \
  PORTS_CORNER=$$corner PORTS_RECORD=$(1)/$$corner.tsv PORTS_SPEF=$(PORTS_SPEF) PORTS_STREAM="$(STREAM_PORTS)" \
    FLOW_DIR=$(PORTS_FLOW_DIR) $(2) $(call lay_out,flow/report_ports.tcl) > $(1)/$$corner.log 2>&1 & pids="$$pids $$!"; \
done; for pid in $$pids; do wait $$pid || status=1; done; \
for corner in $(PORT_CORNERS); do grep "^port report" $(1)/$$corner.log || { tail -5 $(1)/$$corner.log; status=1; }; done; \
python3 scripts/port_table.py --slow $(1)/slow.tsv --fast $(1)/fast.tsv --stream "$(STREAM_PORTS)" \
  --limit $(PORT_REACH_LIMIT) --wire-limit $(PORT_WIRE_LIMIT) --out $(1)/ports.rst || status=1
endef

.PHONY: check-ports check-ports-fails
check-ports check-ports-fails: THREADS = $(PORTS_THREADS)

check-ports:
	$(call port_table,$(PORTS_DIR)); exit $$status

# a capture register moved 300 um east of its pin, an input cut from its loads and an output routed 300 um
# out of its way must fail
check-ports-fails:
	mkdir -p $(PORTS_DIR)
	( $(call port_table,$(PORTS_DIR)/damaged,DAMAGE=tests/cases/far_port_register.tcl); exit $$status ) \
	  > $(PORTS_DIR)/damaged.log 2>&1; status=$$?; grep "port check: .*\(s_pt_tdata\[5\]\|s_pt_tlast\|m_box_tvalid\|faults\)" $(PORTS_DIR)/damaged.log; \
	test $$status -ne 0 || { echo "the damaged layout passed the port check"; exit 1; }; \
	grep -q "port check: s_pt_tdata\[5\] input, .*; [0-9]* beyond $(PORT_REACH_LIMIT) um" $(PORTS_DIR)/damaged.log || { echo "missed: s_pt_tdata[5] beyond the limit"; exit 1; }; \
	grep -q 's_pt_tdata\[5\]`` *``u_ingress\.in_beat\[5\][^ ]*/D`` *300\.0$$' $(PORTS_DIR)/damaged/ports.rst || { echo "missed: u_ingress.in_beat[5] at 300.0 um"; exit 1; }; \
	grep -q "port check: s_pt_tlast reaches no register" $(PORTS_DIR)/damaged.log || { echo "missed: s_pt_tlast without a register"; exit 1; }; \
	grep -q "port check: m_box_tvalid output, .*; 1 over $(PORT_WIRE_LIMIT) um of wire" $(PORTS_DIR)/damaged.log || { echo "missed: m_box_tvalid over $(PORT_WIRE_LIMIT) um of wire"; exit 1; }; \
	grep -q 'm_box_tvalid`` *``u_boxer\.u_skid_buffer\.[^ ]*/CLK`` *[3-9][0-9][0-9]\.[0-9]$$' $(PORTS_DIR)/damaged/ports.rst || { echo "missed: m_box_tvalid's register at 300 um of wire or more"; exit 1; }; \
	echo "the port check failed the damaged layout as it should"
