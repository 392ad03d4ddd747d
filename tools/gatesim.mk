# Gate-level scan flush and four-state reset runs of the simulator, included by tools/tools.mk

# The routed netlist by default; GATE_NETLIST=build/flow/3_place.v runs the placed one.
GATE_NETLIST ?= $(FLOW_DIR)/6_final.v
GATE_THREADS ?= 2
GATE_TIMEOUT ?= 1800
GATE_DIR = $(BUILD)/gatesim/$(notdir $(basename $(GATE_NETLIST)))

# Cell models run without their specify blocks, so every cell is a zero-delay function. The
# simulator orders a flop's sampling ahead of the updates of flops on earlier clock-tree
# branches, which Icarus does not.
GATE_SIM = timeout $(GATE_TIMEOUT) /usr/bin/time -f '%e s elapsed, %M kB' $(SIM_RUN) -nospecify \
	--timescale 1ns/1ps --threads $(GATE_THREADS) --build-threads $(GATE_THREADS) \
	--cache $(BUILD)/gatesim/cache -f tests/gate/kit_models.f

SHIFT_CORE_PERIOD = $(shell sed -n 's/^set core_period //p' constraints/shift.sdc)
SHIFT_PIX_PERIOD = $(shell sed -n 's/^set pix_period //p' constraints/shift.sdc)
FUNC_CORE_PERIOD = $(shell sed -n 's/^set core_period //p' constraints/func.sdc)
FUNC_PIX_PERIOD = $(shell sed -n 's/^set pix_period //p' constraints/func.sdc)

.PHONY: scan-flush scan-flush-fault scan-flush-unchain-fault reset-x reset-x-fault

# Netlist and its chains
define gate_prepare
	@test -f $(GATE_NETLIST) || { echo "$(1) FAIL: no netlist $(GATE_NETLIST)"; exit 1; }
	@mkdir -p $(GATE_DIR)
	@echo "netlist $(GATE_NETLIST)"
endef

define trace_chains
	@test -n "$(SHIFT_CORE_PERIOD)" -a "$(SHIFT_CORE_PERIOD)" = "$(SHIFT_PIX_PERIOD)" || \
		{ echo "SCAN FLUSH FAIL: constraints/shift.sdc gives no single shift period"; exit 1; }
	python3 scripts/gate_netlist.py $(GATE_NETLIST) --chains $(GATE_DIR)/chains.f $(GATE_DIR)/chains.txt || \
		{ echo "SCAN FLUSH FAIL: the chains could not be traced"; exit 1; }
endef

# $(1) netlist, $(2) log; the verdict line of the bench and the exit status must agree
define run_flush
	$(GATE_SIM) -f tests/gate/scan_flush.f -f $(GATE_DIR)/chains.f +period_ns=$(SHIFT_CORE_PERIOD) \
		$(1) --top scan_flush_tb > $(2) 2>&1; status=$$?; \
	grep -E '^(chain |SCAN FLUSH|shift period)|elapsed' $(2); \
	if [ $$status -eq 0 ] && grep -q '^SCAN FLUSH PASS' $(2); then exit 0; fi; \
	grep -q '^SCAN FLUSH' $(2) || echo "SCAN FLUSH FAIL: no verdict, exit status $$status (see $(2))"; exit 1
endef

define run_reset
	$(GATE_SIM) -f tests/gate/reset_x.f +core_period_ns=$(FUNC_CORE_PERIOD) +pix_period_ns=$(FUNC_PIX_PERIOD) \
		$(1) --top reset_x_tb --seed 1 > $(2) 2>&1; status=$$?; \
	grep -v -E 'warning|^ *Time:' $(2); \
	if [ $$status -eq 0 ] && grep -q '^RESET X PASS' $(2); then exit 0; fi; \
	grep -q '^RESET X' $(2) || echo "RESET X FAIL: no verdict, exit status $$status (see $(2))"; exit 1
endef

# $(1) log, $(2) the verdict that the faulty copy must give
define expect_failure
	@verdict=$$(grep -E '^$(2)$$' $(1)) || { echo "the faulty copy did not give '$(2)' (see $(1))"; exit 1; }; \
	echo "faulty copy caught: $$verdict"
endef

scan-flush:
	$(call gate_prepare,SCAN FLUSH)
	$(call trace_chains)
	@$(call run_flush,$(GATE_NETLIST),$(GATE_DIR)/scan_flush.log)

# Chain 7 cut in the middle, and two links of chains 3 and 9 exchanged
scan-flush-fault:
	$(call gate_prepare,SCAN FLUSH)
	$(call trace_chains)
	python3 scripts/gate_netlist.py $(GATE_NETLIST) --cut 7 --out $(GATE_DIR)/fault_cut.v
	-@$(call run_flush,$(GATE_DIR)/fault_cut.v,$(GATE_DIR)/fault_cut.log)
	$(call expect_failure,$(GATE_DIR)/fault_cut.log,SCAN FLUSH FAIL: chains 7)
	python3 scripts/gate_netlist.py $(GATE_NETLIST) --swap 3 9 --out $(GATE_DIR)/fault_swap.v
	-@$(call run_flush,$(GATE_DIR)/fault_swap.v,$(GATE_DIR)/fault_swap.log)
	$(call expect_failure,$(GATE_DIR)/fault_swap.log,SCAN FLUSH FAIL: chains 3 9)

# The middle flop of chain 5 taken off it, the next flop taking its shift data. The chains stay
# whole, so the flush itself would pass: the chain tracing must stop the run first.
scan-flush-unchain-fault:
	$(call gate_prepare,SCAN FLUSH)
	python3 scripts/gate_netlist.py $(GATE_NETLIST) --unchain 5 --out $(GATE_DIR)/fault_unchain.v
	-@$(MAKE) --no-print-directory scan-flush GATE_NETLIST=$(GATE_DIR)/fault_unchain.v > $(GATE_DIR)/fault_unchain.log 2>&1
	$(call expect_failure,$(GATE_DIR)/fault_unchain.log,ERROR: 1 scan flops besides the spares are on no chain.*)
	$(call expect_failure,$(GATE_DIR)/fault_unchain.log,SCAN FLUSH FAIL: the chains could not be traced)

reset-x:
	$(call gate_prepare,RESET X)
	@test -n "$(FUNC_CORE_PERIOD)" -a -n "$(FUNC_PIX_PERIOD)" || \
		{ echo "RESET X FAIL: constraints/func.sdc gives no clock periods"; exit 1; }
	@$(call run_reset,$(GATE_NETLIST),$(GATE_DIR)/reset_x.log)

# The flop behind mbist_fail, which holds its own value, with its reset pin tied inactive
reset-x-fault:
	$(call gate_prepare,RESET X)
	python3 scripts/gate_netlist.py $(GATE_NETLIST) --unreset mbist_fail --out $(GATE_DIR)/fault_unreset.v
	-@$(call run_reset,$(GATE_DIR)/fault_unreset.v,$(GATE_DIR)/fault_unreset.log)
	$(call expect_failure,$(GATE_DIR)/fault_unreset.log,RESET X FAIL: unknown mbist_fail;.*)
