# Flow against sign-off: the worst endpoints of each mode, corner and side

# Defaults as in checks.mk, which is read after this file, since the rules below need them
# when they are read
CHECK_DIR ?= $(BUILD)/checks
SIGNOFF_OUT ?= $(BUILD)/signoff/full

AGREEMENT_ODB ?= $(FLOW_DIR)/6_final.odb
AGREEMENT_SPEF ?= $(FLOW_DIR)/parasitics
AGREEMENT_DIR ?= $(CHECK_DIR)/agreement
AGREEMENT_MODES = func shift mbist
AGREEMENT_SDC_DIR ?= constraints

.PHONY: timing-agreement timing-agreement-fault

AGREEMENT_FILES = $(foreach mode,$(AGREEMENT_MODES),$(foreach corner,slow fast,$(AGREEMENT_DIR)/$(mode).$(corner).tsv))

$(AGREEMENT_DIR)/%.tsv: FORCE
	@mkdir -p $(AGREEMENT_DIR)
	DESIGN_DIR=$(DESIGN_DIR) LAYOUT_ODB=$(AGREEMENT_ODB) SPEF_DIR=$(AGREEMENT_SPEF) \
	MODE_SDC=$(AGREEMENT_SDC_DIR)/$(basename $*).sdc CORNER=$(subst .,,$(suffix $*)) SLACK_FILE=$@ SLACK_MAX=100 \
	$(PNR_RUN) flow/lib/endpoint_slacks.tcl > $(AGREEMENT_DIR)/$*.log 2>&1 || { tail -20 $(AGREEMENT_DIR)/$*.log; exit 1; }

timing-agreement: $(AGREEMENT_FILES)
	python3 scripts/timing_agreement.py --signoff $(SIGNOFF_OUT) --flow-dir $(AGREEMENT_DIR) \
		--table $(AGREEMENT_DIR)/endpoints.csv --pending signoff/pending

# The comparison on a copy of the flow's figures with the functional mode's slow-corner setup
# taken 30 ps better, which must fail, without the pending list
timing-agreement-fault: $(AGREEMENT_DIR)/func.slow.tsv $(AGREEMENT_DIR)/func.fast.tsv
	@rm -rf $(AGREEMENT_DIR)/fault && mkdir -p $(AGREEMENT_DIR)/fault
	cp $(AGREEMENT_DIR)/func.fast.tsv $(AGREEMENT_DIR)/fault/
	awk -F'\t' -v OFS='\t' '$$2 == "max" { $$4 = sprintf("%.4f", $$4 + 0.030) } 1' \
		$(AGREEMENT_DIR)/func.slow.tsv > $(AGREEMENT_DIR)/fault/func.slow.tsv
	@python3 scripts/timing_agreement.py --signoff $(SIGNOFF_OUT) --flow-dir $(AGREEMENT_DIR)/fault --modes func \
		> $(AGREEMENT_DIR)/fault.log; echo "exit status $$?" >> $(AGREEMENT_DIR)/fault.log
	@grep -q '^timing_agreement: FAIL' $(AGREEMENT_DIR)/fault.log && grep -q '^exit status 1$$' $(AGREEMENT_DIR)/fault.log || \
		{ echo "the shifted figures were not caught (see $(AGREEMENT_DIR)/fault.log)"; exit 1; }
	@cat $(AGREEMENT_DIR)/fault.log; echo "shifted figures caught"
