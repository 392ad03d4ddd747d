# Layout checks of our own: clock tree, hold buffers, utilization and IR at 1.25 times the virus power

# Inputs
# These targets only read the layout and the sign-off run, and never rebuild either.
LAYOUT_DEF ?= $(FLOW_DIR)/6_final.def
SIGNOFF_OUT ?= $(BUILD)/signoff/full
SYNTH_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
CHECK_DIR ?= $(BUILD)/checks
CHECK_JOBS ?= 2
CLOCK_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C
IR_MAP_DIR ?= $(CHECK_DIR)/ir_maps
IR_MAP_LABEL ?=

# CLOCK_WIRES=estimate times an unrouted layout on wires estimated from placement.
CLOCK_WIRES ?= spef
CLOCK_FLAGS = $(if $(filter estimate,$(CLOCK_WIRES)),--estimate)

.PHONY: checks check-clock-tree check-hold-buffers check-utilization check-ir check-ir-fault ir-maps

checks: check-clock-tree check-hold-buffers check-utilization check-ir

check-clock-tree:
	python3 scripts/check_clock_tree.py --def $(LAYOUT_DEF) --signoff $(SIGNOFF_OUT) --out $(CHECK_DIR)/clock \
		--corners $(CLOCK_CORNERS) --jobs $(CHECK_JOBS) $(CLOCK_FLAGS)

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
