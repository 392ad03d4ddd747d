# Spare cells of release 1.3: the spare check, and fault runs of it and of the chain check

# Inputs
# SPARE_LIST is the spare stage's list beside the DEF; SPARE_LIST= checks the layout alone.
# SPARE_USED lists the spare cells that a later ECO took.
SPARE_DEF ?= $(BUILD)/eco/spares/flow/9_spares.def
SPARE_LIST ?= $(dir $(SPARE_DEF))spares.tsv
SPARE_USED ?=
SPARE_BEFORE_DEF ?= $(BUILD)/eco/shift_hold/flow/8_eco.def
SPARE_CHECK_DIR ?= $(CHECK_DIR)/spares
SPARE_FAULT_CHANNEL ?= west_upper
CHAIN_FAULT_DEF ?= $(SPARE_DEF)
CHAIN_FAULT_CHAIN ?= 5

.PHONY: check-spares check-spares-fault check-floorplan-fault

check-spares:
	python3 scripts/check_spares.py $(SPARE_DEF) $(if $(SPARE_LIST),--list $(SPARE_LIST)) $(if $(SPARE_USED),--used $(SPARE_USED))

# The check on the 1.2 layout, which has no spares, and on a copy of the spare layout without
# the clusters of one bank pin channel. The copy must fail on reach alone.
SPARE_FAULT_COPY = $(SPARE_CHECK_DIR)/without_$(SPARE_FAULT_CHANNEL).def
check-spares-fault:
	@test -f $(SPARE_BEFORE_DEF) || { echo "spare fault: no $(SPARE_BEFORE_DEF)"; exit 1; }
	@test -f $(SPARE_DEF) -a -f $(SPARE_LIST) || { echo "spare fault: no $(SPARE_DEF) or $(SPARE_LIST)"; exit 1; }
	@mkdir -p $(SPARE_CHECK_DIR)
	@python3 scripts/check_spares.py $(SPARE_BEFORE_DEF) > $(SPARE_CHECK_DIR)/before.log; \
		echo "exit status $$?" >> $(SPARE_CHECK_DIR)/before.log
	@grep -q '^FAIL no complete spare cluster, so none of the [0-9]* logic cells is within 250 um of one$$' \
		$(SPARE_CHECK_DIR)/before.log && grep -q '^exit status 1$$' $(SPARE_CHECK_DIR)/before.log || \
		{ echo "the layout without spares was not caught (see $(SPARE_CHECK_DIR)/before.log)"; exit 1; }
	@grep -E '^(FAIL|check_spares)' $(SPARE_CHECK_DIR)/before.log; echo "layout without spares caught"
	python3 scripts/check_spares.py $(SPARE_DEF) --list $(SPARE_LIST) --drop-channel $(SPARE_FAULT_CHANNEL) \
		--out $(SPARE_FAULT_COPY)
	@python3 scripts/check_spares.py $(SPARE_FAULT_COPY) $(if $(SPARE_USED),--used $(SPARE_USED)) > $(SPARE_CHECK_DIR)/without_$(SPARE_FAULT_CHANNEL).log; \
		echo "exit status $$?" >> $(SPARE_CHECK_DIR)/without_$(SPARE_FAULT_CHANNEL).log
	@log=$(SPARE_CHECK_DIR)/without_$(SPARE_FAULT_CHANNEL).log; \
		grep -q '^FAIL [0-9]* logic cells lie more than 250 um from a complete cluster, the farthest ' $$log && \
		test $$(grep -c '^FAIL' $$log) -eq 1 && grep -q '^exit status 1$$' $$log || \
		{ echo "the copy without the $(SPARE_FAULT_CHANNEL) clusters was not caught by reach alone (see $$log)"; exit 1; }; \
		grep -E '^(cells out of reach|FAIL|check_spares)' $$log; echo "missing $(SPARE_FAULT_CHANNEL) clusters caught"

# The floorplan and chain check on a copy with one flop taken off its chain, which must fail
# while the spare flops are set apart.
CHAIN_FAULT_COPY = $(SPARE_CHECK_DIR)/unchained_$(CHAIN_FAULT_CHAIN).def
check-floorplan-fault:
	@test -f $(CHAIN_FAULT_DEF) || { echo "chain fault: no $(CHAIN_FAULT_DEF)"; exit 1; }
	@mkdir -p $(SPARE_CHECK_DIR)
	python3 scripts/check_floorplan.py $(CHAIN_FAULT_DEF) --unchain $(CHAIN_FAULT_CHAIN) --out $(CHAIN_FAULT_COPY)
	@python3 scripts/check_floorplan.py $(CHAIN_FAULT_COPY) > $(SPARE_CHECK_DIR)/unchained.log; \
		echo "exit status $$?" >> $(SPARE_CHECK_DIR)/unchained.log
	@grep -q '^FAIL 1 scan flops besides the spares are on no chain, such as ' $(SPARE_CHECK_DIR)/unchained.log && \
		grep -q '^exit status 1$$' $(SPARE_CHECK_DIR)/unchained.log || \
		{ echo "the flop taken off chain $(CHAIN_FAULT_CHAIN) was not caught (see $(SPARE_CHECK_DIR)/unchained.log)"; exit 1; }
	@grep -E '^(spare flops|FAIL|check_floorplan)' $(SPARE_CHECK_DIR)/unchained.log; echo "flop off its chain caught"
