# Layout checks of our own: clock tree, hold buffers, utilization and IR at 1.25 times the virus power

# Inputs
# These targets only read the layout and the sign-off run, and never rebuild either.
LAYOUT_DEF ?= $(FLOW_DIR)/6_final.def
SIGNOFF_OUT ?= $(BUILD)/signoff/full
SYNTH_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
CHECK_DIR ?= $(BUILD)/checks
CHECK_JOBS ?= 2
CLOCK_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C
# The mode SDCs that the release signs off with
CLOCK_SDC_DIR ?= constraints
IR_MAP_DIR ?= $(CHECK_DIR)/ir_maps
IR_MAP_LABEL ?=

# CLOCK_WIRES=estimate times an unrouted layout on wires estimated from placement.
CLOCK_WIRES ?= spef
CLOCK_FLAGS = $(if $(filter estimate,$(CLOCK_WIRES)),--estimate)

.PHONY: checks check-clock-tree check-clock-tree-fault check-hold-buffers check-utilization check-ir check-ir-fault ir-maps

checks: check-clock-tree check-hold-buffers check-utilization check-ir

check-clock-tree:
	python3 scripts/check_clock_tree.py --def $(LAYOUT_DEF) --signoff $(SIGNOFF_OUT) --out $(CHECK_DIR)/clock \
		--corners $(CLOCK_CORNERS) --jobs $(CHECK_JOBS) --sdc-dir $(CLOCK_SDC_DIR) $(CLOCK_FLAGS)

# The clock check on two faulty copies of the sign-off run: one without parasitics, and one whose
# slow-corner SPEF is cut off halfway, timed in the functional mode alone
CLOCK_FAULT_DIR = $(CHECK_DIR)/clock_fault
CLOCK_CHECK = python3 scripts/check_clock_tree.py --def $(LAYOUT_DEF) --jobs 1 --sdc-dir $(CLOCK_SDC_DIR)
CLOCK_SLOW_SPEF = $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
check-clock-tree-fault:
	@test -f $(CLOCK_SLOW_SPEF) || { echo "clock fault: no $(CLOCK_SLOW_SPEF)"; exit 1; }
	@rm -rf $(CLOCK_FAULT_DIR) && mkdir -p $(CLOCK_FAULT_DIR)/no_spef $(CLOCK_FAULT_DIR)/cut_spef/parasitics
	cp $(SIGNOFF_OUT)/report.json $(CLOCK_FAULT_DIR)/no_spef/
	cp $(SIGNOFF_OUT)/report.json $(CLOCK_FAULT_DIR)/cut_spef/
	head -c $$(( $$(stat -c %s $(CLOCK_SLOW_SPEF)) / 2 )) $(CLOCK_SLOW_SPEF) \
		> $(CLOCK_FAULT_DIR)/cut_spef/parasitics/slow_1p08V_125C.spef
	@$(CLOCK_CHECK) --signoff $(CLOCK_FAULT_DIR)/no_spef --out $(CLOCK_FAULT_DIR)/no_spef/clock \
		> $(CLOCK_FAULT_DIR)/no_spef.log; echo "exit status $$?" >> $(CLOCK_FAULT_DIR)/no_spef.log
	@grep -q '^FAIL no parasitics for ' $(CLOCK_FAULT_DIR)/no_spef.log && grep -q '^exit status 1$$' $(CLOCK_FAULT_DIR)/no_spef.log || \
		{ echo "the run without parasitics was not caught (see $(CLOCK_FAULT_DIR)/no_spef.log)"; exit 1; }
	@grep -E '^(FAIL|check_clock_tree)' $(CLOCK_FAULT_DIR)/no_spef.log; echo "missing parasitics caught"
	@$(CLOCK_CHECK) --signoff $(CLOCK_FAULT_DIR)/cut_spef --out $(CLOCK_FAULT_DIR)/cut_spef/clock \
		--corners slow_1p08V_125C --modes func > $(CLOCK_FAULT_DIR)/cut_spef.log; \
		echo "exit status $$?" >> $(CLOCK_FAULT_DIR)/cut_spef.log
	@grep -q '^FAIL slow_1p08V_125C func: timing session failed' $(CLOCK_FAULT_DIR)/cut_spef.log && \
		grep -q '^exit status 1$$' $(CLOCK_FAULT_DIR)/cut_spef.log || \
		{ echo "the cut SPEF was not caught (see $(CLOCK_FAULT_DIR)/cut_spef.log)"; exit 1; }
	@grep -E '^(FAIL|check_clock_tree)' $(CLOCK_FAULT_DIR)/cut_spef.log; \
		grep -m1 'syntax error' $(CLOCK_FAULT_DIR)/cut_spef/clock/slow_1p08V_125C.func.log; echo "cut SPEF caught"

check-hold-buffers:
	python3 scripts/check_hold_buffers.py --def $(LAYOUT_DEF) --signoff $(SIGNOFF_OUT)

check-utilization:
	python3 scripts/check_utilization.py --def $(LAYOUT_DEF) --signoff $(SIGNOFF_OUT) --synth $(SYNTH_NETLIST)

check-ir:
	python3 scripts/check_ir.py --def $(LAYOUT_DEF) --signoff $(SIGNOFF_OUT)

# The IR check on a copy of the sign-off run whose VDD voltages stop in the middle of a line,
# which must fail.
IR_FAULT_DIR = $(CHECK_DIR)/ir_fault
check-ir-fault:
	rm -rf $(IR_FAULT_DIR) && mkdir -p $(IR_FAULT_DIR)/ir $(IR_FAULT_DIR)/layout
	cp $(SIGNOFF_OUT)/report.json $(IR_FAULT_DIR)/
	cp $(SIGNOFF_OUT)/ir/*.log $(SIGNOFF_OUT)/ir/VSS.voltage.csv $(IR_FAULT_DIR)/ir/
	-cp $(SIGNOFF_OUT)/layout/export.tcl $(IR_FAULT_DIR)/layout/
	head -c 5000000 $(SIGNOFF_OUT)/ir/VDD.voltage.csv > $(IR_FAULT_DIR)/ir/VDD.voltage.csv
	! python3 scripts/check_ir.py --def $(LAYOUT_DEF) --signoff $(IR_FAULT_DIR)

ir-maps:
	python3 scripts/ir_map.py --def $(LAYOUT_DEF) --signoff $(SIGNOFF_OUT) --out $(IR_MAP_DIR) --label "$(IR_MAP_LABEL)"
