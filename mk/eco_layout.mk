# Release 1.1 layout ECO: BIST groups on the 1.0 routed database

ECO_LAYOUT_DIR = $(BUILD)/eco/bist_groups/flow
ECO_NETLIST ?= $(BUILD)/eco/bist_groups/synth/$(TOP).v

.PHONY: eco-cones
eco-cones: $(ECO_LAYOUT_DIR)/cones.tcl

$(ECO_LAYOUT_DIR)/cones.sha: eco-synth FORCE
	$(call stamp,$(ECO_NETLIST) flow/truss_lse/bist_groups_cones.tcl $(DESIGN_DIR)/setup.tcl tools/tools.mk,$(ECO_NETLIST))

$(ECO_LAYOUT_DIR)/cones.tcl: $(ECO_LAYOUT_DIR)/cones.sha
	DESIGN_DIR=$(DESIGN_DIR) ECO_OUT=$(ECO_LAYOUT_DIR) ECO_NETLIST=$(ECO_NETLIST) \
	$(PNR_RUN) flow/truss_lse/bist_groups_cones.tcl > $(ECO_LAYOUT_DIR)/cones.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/cones.log; exit 1; }

# ECO on the routed 1.0 database
.PHONY: eco-layout
eco-layout: $(ECO_LAYOUT_DIR)/7_eco.odb

ECO_LAYOUT_INPUTS = $(FLOW_DIR)/6_final.odb $(ECO_LAYOUT_DIR)/cones.tcl flow/lib/eco.tcl flow/truss_lse/bist_groups.tcl \
	flow/lib/corner_rc.tcl flow/lib/extract.tcl flow/lib/reports.tcl $(SDC_FILES) $(DESIGN_DIR)/setup.tcl \
	$(DESIGN_DIR)/scan.tcl $(DESIGN_DIR)/bank_inputs.tcl tools/tools.mk tools/hooks.tcl

$(ECO_LAYOUT_DIR)/eco.sha: $(FLOW_DIR)/6_final.odb $(ECO_LAYOUT_DIR)/cones.tcl FORCE
	$(call stamp,$(ECO_LAYOUT_INPUTS),$(THREADS))

$(ECO_LAYOUT_DIR)/7_eco.odb: $(ECO_LAYOUT_DIR)/eco.sha
	DESIGN_DIR=$(DESIGN_DIR) ECO_OUT=$(ECO_LAYOUT_DIR) ECO_START=$(FLOW_DIR)/6_final.odb \
	ECO_SCRIPT=$(DESIGN_DIR)/bist_groups.tcl \
	$(PNR_RUN) flow/lib/eco.tcl > $(ECO_LAYOUT_DIR)/7_eco.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/7_eco.log; exit 1; }

# GDS of the ECO layout
.PHONY: eco-gds eco-check-flow
eco-gds: $(ECO_LAYOUT_DIR)/7_eco.gds

$(ECO_LAYOUT_DIR)/7_eco.gds: $(ECO_LAYOUT_DIR)/7_eco.odb scripts/gds_merge.py
	python3 scripts/gds_merge.py --def $(ECO_LAYOUT_DIR)/7_eco.def --top $(TOP) \
		--tech $(PLATFORM_DIR)/sg13g2.lyt --lef $(TECH_LEF) $(STD_LEF) $(SRAM_LEFS) \
		--gds $(STD_GDS) $(SRAM_GDS) -o $@ > $(ECO_LAYOUT_DIR)/7_gds.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/7_gds.log; exit 1; }

# Router DRC, unrouted nets and slack of the ECO layout against their targets
eco-check-flow: $(ECO_LAYOUT_DIR)/7_eco.odb
	python3 scripts/check_flow.py --figures $(ECO_LAYOUT_DIR)/reports/7_eco.figures \
		--drc $(ECO_LAYOUT_DIR)/reports/7_eco_drc.rpt --pending signoff/pending --design $(TOP)_bist_groups \
		--zero loadless_nets

# The frozen check's exceptions, written by the ECO stage, into the sign-off configuration
.PHONY: eco-frozen
eco-frozen: $(ECO_LAYOUT_DIR)/7_eco.odb
	cp $(ECO_LAYOUT_DIR)/frozen.toml signoff/$(TOP)_bist_groups.frozen.toml
