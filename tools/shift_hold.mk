# Gate-level check that scan shift holds the SRAM memory enables low, included by tools/tools.mk

# The release 1.2 ECO netlist by default, which a GATE_NETLIST on the command line replaces.
# The fault rule always takes the release 1.1 netlist, which has no hold gates.
SHIFT_HOLD_NETLIST = $(BUILD)/eco/shift_hold/flow/8_eco.v
SHIFT_HOLD_UNGATED = $(BUILD)/eco/bist_groups/flow/7_eco.v

.PHONY: shift-hold-check shift-hold-check-fault

shift-hold-check: GATE_NETLIST = $(SHIFT_HOLD_NETLIST)
shift-hold-check-fault: override GATE_NETLIST = $(SHIFT_HOLD_UNGATED)

# Probes of the 48 pins, written from the netlist into the bench's include file
define hold_probes
	@test -n "$(SHIFT_CORE_PERIOD)" -a "$(SHIFT_CORE_PERIOD)" = "$(SHIFT_PIX_PERIOD)" || \
		{ echo "SHIFT HOLD FAIL: constraints/shift.sdc gives no single shift period"; exit 1; }
	python3 scripts/shift_hold_probes.py $(GATE_NETLIST) --out $(GATE_DIR)/shift_hold_probes.svh \
		> $(GATE_DIR)/shift_hold_probes.txt || \
		{ cat $(GATE_DIR)/shift_hold_probes.txt; echo "SHIFT HOLD FAIL: the enable pins could not be traced"; exit 1; }
	@tail -n 2 $(GATE_DIR)/shift_hold_probes.txt
endef

# $(1) log; the verdict line of the bench and the exit status must agree
define run_hold
	$(GATE_SIM) -f tests/gate/shift_hold.f +incdir+$(GATE_DIR) +period_ns=$(SHIFT_CORE_PERIOD) \
		$(GATE_NETLIST) --top held_enables_tb --seed 1 > $(1) 2>&1; status=$$?; \
	sed -n '/^shift period/p; /^Shift cycles/,/^SHIFT HOLD/p; /elapsed/p' $(1); \
	if [ $$status -eq 0 ] && grep -q '^SHIFT HOLD PASS' $(1); then exit 0; fi; \
	grep -q '^SHIFT HOLD' $(1) || echo "SHIFT HOLD FAIL: no verdict, exit status $$status (see $(1))"; exit 1
endef

shift-hold-check:
	$(call gate_prepare,SHIFT HOLD)
	$(call hold_probes)
	@$(call run_hold,$(GATE_DIR)/shift_hold.log)

# Every pin of the 1.1 netlist follows its own enable, so all 48 must fail.
shift-hold-check-fault:
	$(call gate_prepare,SHIFT HOLD)
	$(call hold_probes)
	-@$(call run_hold,$(GATE_DIR)/shift_hold.log)
	$(call expect_failure,$(GATE_DIR)/shift_hold.log,SHIFT HOLD FAIL: 48 of 48 pins:.*)
