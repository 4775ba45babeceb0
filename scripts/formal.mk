# the labeler's cell-queue count stays below 4 from reset on, by induction over the queue's credit invariants
FORMAL_DIR ?= $(or $(BUILD),build)/formal
FORMAL_FILES = tests/formal/labeler_queue.sby tests/formal/labeler_queue.sv tests/formal/stand_ins.sv

.PHONY: check-formal check-formal-fails

check-formal:
	mkdir -p $(FORMAL_DIR)
	sby -f -d $(FORMAL_DIR)/labeler_queue tests/formal/labeler_queue.sby > $(FORMAL_DIR)/labeler_queue.log 2>&1; \
	status=$$?; grep "summary:\|DONE" $(FORMAL_DIR)/labeler_queue.log; \
	test $$status -eq 0 || { echo "the labeler queue proof did not pass"; exit 1; }; \
	grep -q "DONE (PASS, rc=0)" $(FORMAL_DIR)/labeler_queue.log || { echo "no PASS in the labeler queue proof"; exit 1; }

# the same proof on a copy of the RTL whose fetch may run a fourth cell ahead of the slots must fail
FORMAL_FAULT_DIR = $(FORMAL_DIR)/credit_fault
check-formal-fails:
	rm -rf $(FORMAL_FAULT_DIR)
	mkdir -p $(FORMAL_FAULT_DIR)/rtl $(FORMAL_FAULT_DIR)/tests/formal
	cp rtl/*.sv $(FORMAL_FAULT_DIR)/rtl/
	cp $(FORMAL_FILES) $(FORMAL_FAULT_DIR)/tests/formal/
	sed -i "s/(reserved < 3'(FIFO_DEPTH))/(reserved <= 3'(FIFO_DEPTH))/" $(FORMAL_FAULT_DIR)/rtl/ogc_labeler.sv
	! cmp -s rtl/ogc_labeler.sv $(FORMAL_FAULT_DIR)/rtl/ogc_labeler.sv || { echo "the fault was not planted"; exit 1; }
	cd $(FORMAL_FAULT_DIR) && sby -f -d run tests/formal/labeler_queue.sby > run.log 2>&1; \
	status=$$?; grep "summary:\|DONE" run.log; \
	test $$status -ne 0 || { echo "the proof passed with the raised fetch credit"; exit 1; }; \
	grep -q "failed assertion" run.log || { echo "missed: no failed assertion with the raised fetch credit"; exit 1; }
	@echo "the labeler queue proof failed with the raised fetch credit as it should"
