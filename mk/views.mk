# Hand-off views of the routed block for the chip

# Inputs
# These targets only read a finished layout and never rebuild it. VIEWS_LAYOUT names its
# database, DEF and GDS without their suffix, for example build/snap/base/6_final.
VIEWS_DIR ?= $(BUILD)/views
VIEWS_LAYOUT ?= $(FLOW_DIR)/6_final
VIEWS_SDC_DIR ?= constraints
VIEWS_ODB = $(VIEWS_LAYOUT).odb
VIEWS_DEF = $(VIEWS_LAYOUT).def
VIEWS_GDS = $(VIEWS_LAYOUT).gds
SIGNOFF_OUT ?= $(BUILD)/signoff/full
VIEWS_THREADS ?= 4
VIEWS_JOBS ?= 2

# Corners and modes
# Sign-off extracts once with the kit's single process model and scales the capacitance per
# corner through the SPEF's C_UNIT, leaving resistance as it is. The views do the same.
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES = func shift mbist
views_cap_slow_1p08V_125C = 1.12
views_cap_typ_1p20V_25C = 1
views_cap_fast_1p32V_m40C = 0.88
views_libs_slow_1p08V_125C = $(STD_LIB_SLOW) $(SRAM_LIBS_SLOW)
views_libs_fast_1p32V_m40C = $(STD_LIB_FAST) $(SRAM_LIBS_FAST)
views_libs_typ_1p20V_25C = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# Ports that every model times only in part. The resets have no hold check, and
# m_seg_tdata[61:51] are tied low (Truss-LSE interface specification, Output stream).
VIEWS_ASYNC_INPUTS = rst_core_n rst_pix_n
VIEWS_CONSTANT_OUTPUTS = $(foreach bit,51 52 53 54 55 56 57 58 59 60 61,'m_seg_tdata[$(bit)]')

# Extraction runs in OpenROAD from the DEF, as in sign-off, because the router's own
# extraction gives 3% more capacitance. The other sessions run in the router on its database.
VIEWS_EXTRACT_RUN = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit

# $(1) names the step in the list of times that the target prints
views_time = /usr/bin/time -f '$(1): %e s elapsed, %M kB' -o $(VIEWS_DIR)/time/$(1).txt
views_session = DESIGN_DIR=$(DESIGN_DIR) VIEWS_DIR=$(VIEWS_DIR) THREADS=$(VIEWS_THREADS)

VIEWS_PAIRS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))
VIEWS_LIBS = $(foreach pair,$(VIEWS_PAIRS),$(VIEWS_DIR)/$(TOP)_$(pair).lib)
VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEWS_SDCS = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
VIEWS_FILES = $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_power.v \
	$(VIEWS_DIR)/$(TOP)_pins.csv $(VIEWS_SDCS) $(VIEWS_LIBS) $(VIEWS_SPEFS) $(VIEWS_DIR)/ir/check_ir.txt \
	$(VIEWS_DIR)/$(TOP)_spares.csv

VIEWS_CHECK = python3 scripts/views_check.py --design $(TOP) --def $(VIEWS_DEF) --gds $(VIEWS_DIR)/$(TOP).gds \
	--netlist $(VIEWS_DIR)/$(TOP).v --power-netlist $(VIEWS_DIR)/$(TOP)_power.v --pins $(VIEWS_DIR)/$(TOP)_pins.csv \
	--sdc $(foreach mode,$(VIEWS_MODES),$(mode)=$(VIEWS_DIR)/$(TOP)_$(mode).sdc) \
	--spef $(foreach corner,$(VIEWS_CORNERS),$(corner)=$(views_cap_$(corner))=$(VIEWS_DIR)/$(TOP)_$(corner).spef) \
	--figures $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode):$(corner)=$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).figures)) \
	--ir $(VIEWS_DIR)/ir --async-inputs $(VIEWS_ASYNC_INPUTS) --constant-outputs $(VIEWS_CONSTANT_OUTPUTS)
views_liberty = --liberty $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode):$(corner)=$(1)/$(TOP)_$(mode)_$(corner).lib))

.PHONY: views views-files views-fault

views:
	@test -f $(VIEWS_ODB) -a -f $(VIEWS_DEF) -a -f $(VIEWS_GDS) || { echo "views: $(VIEWS_LAYOUT) lacks its .odb, .def or .gds"; exit 1; }
	$(MAKE) -j$(VIEWS_JOBS) views-files
	$(MAKE) $(VIEWS_DIR)/check.log
	@cat $(VIEWS_DIR)/check.log $(VIEWS_DIR)/time/*.txt

views-files: $(VIEWS_FILES)

# The sessions here keep to their own thread count.
$(VIEWS_DIR)/%: THREADS = $(VIEWS_THREADS)

$(VIEWS_DIR)/inputs.sha: FORCE
	@mkdir -p $(VIEWS_DIR)/time $(VIEWS_DIR)/work
	$(call stamp,$(VIEWS_ODB) $(VIEWS_DEF) $(VIEWS_GDS) $(DESIGN_DIR)/setup.tcl tools/tools.mk,$(VIEWS_LAYOUT) $(foreach corner,$(VIEWS_CORNERS),$(corner)=$(views_cap_$(corner))))

# Layout
$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_DIR)/inputs.sha
	cp $(VIEWS_GDS) $@

# Abstract, netlists and pin list
$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DIR)/inputs.sha flow/lib/views.tcl
	$(views_session) VIEWS_ODB=$(VIEWS_ODB) $(call views_time,abstract) $(PNR_RUN) flow/lib/views.tcl \
		> $(VIEWS_DIR)/work/abstract.log 2>&1 || { tail -20 $(VIEWS_DIR)/work/abstract.log; exit 1; }

$(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_power.v $(VIEWS_DIR)/$(TOP)_pins.csv: $(VIEWS_DIR)/$(TOP).lef
	@test -s $@ || { echo "views: $@ was not written"; exit 1; }

# Spare cells, for a later metal-only change (an empty list before release 1.3), with those that
# release 1.4 took marked
$(VIEWS_DIR)/$(TOP)_spares.csv: $(VIEWS_DIR)/inputs.sha scripts/spare_list.py
	python3 scripts/spare_list.py $(VIEWS_DEF) $(if $(SPARE_USED),--used $(SPARE_USED)) --out $@

# Parasitics
$(VIEWS_DIR)/work/nominal.spef: $(VIEWS_DIR)/inputs.sha flow/lib/views_parasitics.tcl
	$(views_session) VIEWS_DEF=$(VIEWS_DEF) VIEWS_SPEF=$@ \
	$(call views_time,extract) $(VIEWS_EXTRACT_RUN) flow/lib/views_parasitics.tcl \
		> $(VIEWS_DIR)/work/extract.log 2>&1 || { tail -20 $(VIEWS_DIR)/work/extract.log; exit 1; }

$(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_DIR)/work/nominal.spef
	@test "$$(grep -c '^\*C_UNIT 1 PF$$' $<)" = 1 || { echo "views: $< has no single '*C_UNIT 1 PF' line"; exit 1; }
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(views_cap_$*) PF/' $< > $@

# Constraints for the models: the mode's SDC with the shared file inlined and the driving cell
# left out
$(VIEWS_DIR)/work/%_model.sdc: $(VIEWS_SDC_DIR)/%.sdc constraints/common.tcl $(VIEWS_DIR)/inputs.sha
	@grep -q '^source constraints/common.tcl' $< || { echo "views: $< no longer sources constraints/common.tcl"; exit 1; }
	awk '/^source constraints\/common.tcl/ { \
			while ((getline line < "constraints/common.tcl") > 0) if (line !~ /^[ \t]*set_driving_cell/) print line; \
			next } \
		{ print }' $< > $@
	@! grep -q set_driving_cell $@ || { echo "views: set_driving_cell left in $@"; exit 1; }

# Timing models, one session for each mode and corner
define views_model
$(VIEWS_DIR)/$(TOP)_$(1)_$(2).lib: $(VIEWS_DIR)/$(TOP)_$(2).spef $(VIEWS_DIR)/work/$(1)_model.sdc flow/lib/views_corner.tcl
	$(views_session) VIEWS_ODB=$(VIEWS_ODB) VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_LIBS="$(views_libs_$(2))" VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_$(2).spef \
	VIEWS_SDC=$(VIEWS_DIR)/work/$(1)_model.sdc $(if $(filter slow%,$(2)),VIEWS_SDC_OUT=$(VIEWS_DIR)/work/$(1).sdc) \
	$(call views_time,$(1)_$(2)) $$(PNR_RUN) flow/lib/views_corner.tcl \
		> $(VIEWS_DIR)/work/$(1)_$(2).log 2>&1 || { tail -20 $(VIEWS_DIR)/work/$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(mode),$(corner)))))

$(VIEWS_DIR)/$(TOP)_%.figures: $(VIEWS_DIR)/$(TOP)_%.lib
	@test -s $@ || { echo "views: $@ was not written"; exit 1; }

# Constraints as handed over: each mode's SDC as the slow session resolved it, with the
# driving cell of the port budgets put back
$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_DIR)/$(TOP)_%_slow_1p08V_125C.lib constraints/common.tcl
	@test -s $(VIEWS_DIR)/work/$*.sdc || { echo "views: the slow session wrote no $*.sdc"; exit 1; }
	@test "$$(grep -c '^set_driving_cell' constraints/common.tcl)" = 1 || { echo "views: constraints/common.tcl has no single set_driving_cell line"; exit 1; }
	{ cat $(VIEWS_DIR)/work/$*.sdc; grep '^set_driving_cell' constraints/common.tcl; } > $@

# IR reports and drop maps of the sign-off run that judged this layout
# A drop over its limit is handed over as measured, since make check-ir judges it. An input
# that can't be read, or a run of another layout, stops the views.
$(VIEWS_DIR)/ir/check_ir.txt: $(VIEWS_DIR)/inputs.sha scripts/check_ir.py scripts/ir_map.py $(wildcard $(SIGNOFF_OUT)/report.json)
	@test -f $(SIGNOFF_OUT)/report.json -a -d $(SIGNOFF_OUT)/ir || \
		{ echo "views: no sign-off run with the ir check in $(SIGNOFF_OUT) (make signoff leaves one, or give SIGNOFF_OUT)"; exit 1; }
	@mkdir -p $(VIEWS_DIR)/ir
	python3 scripts/ir_map.py --def $(VIEWS_DEF) --signoff $(SIGNOFF_OUT) --out $(VIEWS_DIR)/ir > $(VIEWS_DIR)/ir/ir_map.txt
	cp $(SIGNOFF_OUT)/ir/*.log $(VIEWS_DIR)/ir/
	python3 scripts/check_ir.py --def $(VIEWS_DEF) --signoff $(SIGNOFF_OUT) > $@.new || true
	@! grep -q 'unreadable input' $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

# Agreement of the views with each other and with the DEF
$(VIEWS_DIR)/check.log: $(VIEWS_FILES) scripts/views_check.py
	@$(call views_time,check) $(VIEWS_CHECK) --lef $(VIEWS_DIR)/$(TOP).lef $(call views_liberty,$(VIEWS_DIR)) > $@.new; \
		status=$$?; test $$status -eq 0 && mv $@.new $@ || { cat $@.new; exit 1; }

# The check on three faulty inputs, each with the other views as built: the LEF without one
# pin, the slow functional model handed over as the fast one, and the nominal SPEF handed over
# as the slow one
VIEWS_FAULT_DIR = $(VIEWS_DIR)/fault
views_fault_liberty = $(subst func:fast_1p32V_m40C=$(VIEWS_DIR)/$(TOP)_func_fast_1p32V_m40C.lib,func:fast_1p32V_m40C=$(VIEWS_DIR)/$(TOP)_func_slow_1p08V_125C.lib,$(call views_liberty,$(VIEWS_DIR)))
views_fault_spef = $(subst =$(VIEWS_DIR)/$(TOP)_slow_1p08V_125C.spef,=$(VIEWS_DIR)/work/nominal.spef,$(VIEWS_CHECK))

# $(1) names the case, $(2) is the check's command and $(3) the line that must appear
define views_fault_case
	@$(2) > $(VIEWS_FAULT_DIR)/$(1).log; echo "exit status $$?" >> $(VIEWS_FAULT_DIR)/$(1).log
	@grep -q '$(3)' $(VIEWS_FAULT_DIR)/$(1).log && grep -q '^exit status 1$$' $(VIEWS_FAULT_DIR)/$(1).log || \
		{ echo "views-fault: $(1) was not caught (see $(VIEWS_FAULT_DIR)/$(1).log)"; exit 1; }
	@grep -E '^(FAIL|VIEWS)' $(VIEWS_FAULT_DIR)/$(1).log; echo "$(1): caught"
endef

views-fault: $(VIEWS_FILES)
	@mkdir -p $(VIEWS_FAULT_DIR)
	awk '/^  PIN feed_in\[17\]$$/ { skip = 1 } !skip { print } /^  END feed_in\[17\]$$/ { skip = 0 }' \
		$(VIEWS_DIR)/$(TOP).lef > $(VIEWS_FAULT_DIR)/no_pin.lef
	$(call views_fault_case,no_pin,$(VIEWS_CHECK) --lef $(VIEWS_FAULT_DIR)/no_pin.lef $(call views_liberty,$(VIEWS_DIR)),^FAIL lef: .*feed_in\[17\])
	$(call views_fault_case,slow_as_fast,$(VIEWS_CHECK) --lef $(VIEWS_DIR)/$(TOP).lef $(views_fault_liberty),^FAIL corners func: )
	$(call views_fault_case,nominal_as_slow,$(views_fault_spef) --lef $(VIEWS_DIR)/$(TOP).lef $(call views_liberty,$(VIEWS_DIR)),^FAIL spef slow_1p08V_125C: C_UNIT)
