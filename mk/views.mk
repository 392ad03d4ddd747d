# Hand-off views of the routed block for the chip

# Inputs
# These targets read the final database and never rebuild it. VIEWS_ODB=build/snap/r1/6_final.odb
# builds the views of a saved copy; its SDC and DEF are taken from beside it.
VIEWS_DIR ?= $(BUILD)/views
VIEWS_ODB ?= $(FLOW_DIR)/6_final.odb
VIEWS_FLOW_SDC = $(basename $(VIEWS_ODB)).sdc
VIEWS_DEF = $(basename $(VIEWS_ODB)).def
VIEWS_THREADS ?= 2
VIEWS_CORNERS = slow_1p08V_125C fast_1p32V_m40C

# Ports that the functional model leaves without arcs. The mode pins are held by case analysis,
# the resets have no hold check, and m_seg_tdata[61:51] are tied low (Truss-LSE interface
# specification, Output stream).
VIEWS_STATIC_INPUTS = test_mode scan_en mbist_en
VIEWS_ASYNC_INPUTS = rst_core_n rst_pix_n
VIEWS_CONSTANT_OUTPUTS = $(foreach bit,51 52 53 54 55 56 57 58 59 60 61,'m_seg_tdata[$(bit)]')

# $(1) names the step in the list of times that the check prints
views_time = /usr/bin/time -f '$(1): %e s elapsed, %M kB' -o $(VIEWS_DIR)/$(1).time

VIEWS_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEWS_SPEFS = $(VIEWS_LIBS:.lib=.spef)
VIEWS_FILES = $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_power.v \
	$(VIEWS_DIR)/$(TOP)_pins.csv $(VIEWS_DIR)/$(TOP).sdc $(VIEWS_LIBS) $(VIEWS_SPEFS)
VIEWS_CHECK = python3 scripts/views_check.py --design $(TOP) --def $(VIEWS_DEF) \
	--netlist $(VIEWS_DIR)/$(TOP).v --power-netlist $(VIEWS_DIR)/$(TOP)_power.v \
	--pins $(VIEWS_DIR)/$(TOP)_pins.csv --sdc $(VIEWS_DIR)/$(TOP).sdc --spef $(VIEWS_SPEFS) \
	--static-inputs $(VIEWS_STATIC_INPUTS) --async-inputs $(VIEWS_ASYNC_INPUTS) \
	--constant-outputs $(VIEWS_CONSTANT_OUTPUTS)

.PHONY: views views-fault
.NOTPARALLEL: $(VIEWS_DIR)/check.log

# The router's sessions here keep to their own thread count.
$(VIEWS_DIR)/%: THREADS = $(VIEWS_THREADS)

views: $(VIEWS_DIR)/check.log
	@cat $(VIEWS_DIR)/check.log $(VIEWS_DIR)/*.time

$(VIEWS_DIR)/inputs.sha: FORCE
	@test -f $(VIEWS_ODB) || { echo "views: no database $(VIEWS_ODB)"; exit 1; }
	$(call stamp,$(VIEWS_ODB) $(VIEWS_FLOW_SDC) $(DESIGN_DIR)/setup.tcl tools/tools.mk,$(VIEWS_ODB))

# Functional constraints for the timing models, with the shared file inlined and the
# driving cell left out
$(VIEWS_DIR)/func_model.sdc: constraints/func.sdc constraints/common.tcl mk/views.mk
	@mkdir -p $(VIEWS_DIR)
	@grep -q '^source constraints/common.tcl' constraints/func.sdc || \
		{ echo "views: constraints/func.sdc no longer sources constraints/common.tcl"; exit 1; }
	awk '/^source constraints\/common.tcl/ { \
			while ((getline line < "constraints/common.tcl") > 0) if (line !~ /^[ \t]*set_driving_cell/) print line; \
			next } \
		{ print }' constraints/func.sdc > $@.new
	@! grep -q set_driving_cell $@.new || { echo "views: set_driving_cell left in $@"; exit 1; }
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Abstract, netlists and pin list
$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DIR)/inputs.sha flow/lib/views.tcl
	DESIGN_DIR=$(DESIGN_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(VIEWS_ODB) \
	$(call views_time,abstract) $(PNR_RUN) flow/lib/views.tcl > $(VIEWS_DIR)/views.log 2>&1 || { tail -20 $(VIEWS_DIR)/views.log; exit 1; }

$(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_power.v $(VIEWS_DIR)/$(TOP)_pins.csv: $(VIEWS_DIR)/$(TOP).lef
	@test -s $@ || { echo "views: $@ was not written"; exit 1; }

# Constraints as the final stage wrote them
$(VIEWS_DIR)/$(TOP).sdc: $(VIEWS_DIR)/inputs.sha
	cp $(VIEWS_FLOW_SDC) $@

# Timing model and parasitics, one session a corner
$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/inputs.sha $(VIEWS_DIR)/func_model.sdc flow/lib/views_corner.tcl
	DESIGN_DIR=$(DESIGN_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNER=$* \
	VIEWS_SDC=$(VIEWS_DIR)/func_model.sdc \
	$(call views_time,$*) $(PNR_RUN) flow/lib/views_corner.tcl > $(VIEWS_DIR)/$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/$*.log; exit 1; }

$(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_DIR)/$(TOP)_%.lib
	@test -s $@ || { echo "views: $@ was not written"; exit 1; }

# Agreement of the views with each other and with the DEF
$(VIEWS_DIR)/check.log: $(VIEWS_FILES) scripts/views_check.py
	@test -f $(VIEWS_DEF) || { echo "views: no DEF $(VIEWS_DEF)"; exit 1; }
	@$(call views_time,check) $(VIEWS_CHECK) --lef $(VIEWS_DIR)/$(TOP).lef --liberty $(VIEWS_LIBS) > $@.new; status=$$?; \
		test $$status -eq 0 && mv $@.new $@ || { cat $@.new; exit 1; }

# The check on two faulty copies: the LEF without one pin, and the slow model handed over as
# the fast one
VIEWS_FAULT_DIR = $(VIEWS_DIR)/fault
views-fault: $(VIEWS_FILES)
	@mkdir -p $(VIEWS_FAULT_DIR)
	awk '/^  PIN feed_in\[17\]$$/ { skip = 1 } !skip { print } /^  END feed_in\[17\]$$/ { skip = 0 }' \
		$(VIEWS_DIR)/$(TOP).lef > $(VIEWS_FAULT_DIR)/no_pin.lef
	@$(VIEWS_CHECK) --lef $(VIEWS_FAULT_DIR)/no_pin.lef --liberty $(VIEWS_LIBS) > $(VIEWS_FAULT_DIR)/no_pin.log; \
		echo "exit status $$?" >> $(VIEWS_FAULT_DIR)/no_pin.log
	@grep -q '^FAIL lef: .*feed_in\[17\]' $(VIEWS_FAULT_DIR)/no_pin.log && grep -q '^exit status 1$$' $(VIEWS_FAULT_DIR)/no_pin.log || \
		{ echo "the LEF without feed_in[17] was not caught (see $(VIEWS_FAULT_DIR)/no_pin.log)"; exit 1; }
	@grep -E '^(FAIL|VIEWS)' $(VIEWS_FAULT_DIR)/no_pin.log; echo "faulty LEF caught"
	@$(VIEWS_CHECK) --lef $(VIEWS_DIR)/$(TOP).lef \
		--liberty $(VIEWS_DIR)/$(TOP)_slow_1p08V_125C.lib $(VIEWS_DIR)/$(TOP)_slow_1p08V_125C.lib > $(VIEWS_FAULT_DIR)/slow_as_fast.log; \
		echo "exit status $$?" >> $(VIEWS_FAULT_DIR)/slow_as_fast.log
	@grep -q '^FAIL corners: ' $(VIEWS_FAULT_DIR)/slow_as_fast.log && grep -q '^exit status 1$$' $(VIEWS_FAULT_DIR)/slow_as_fast.log || \
		{ echo "the slow model as the fast one was not caught (see $(VIEWS_FAULT_DIR)/slow_as_fast.log)"; exit 1; }
	@grep -E '^(FAIL|VIEWS)' $(VIEWS_FAULT_DIR)/slow_as_fast.log; echo "slow model as the fast one caught"
