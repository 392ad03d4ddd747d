# Build of truss_lse from RTL to the placed database

TOP = truss_lse
THREADS ?= 8
BUILD = build
SYNTH_DIR = $(BUILD)/synth
FLOW_DIR = $(BUILD)/flow
DESIGN_DIR = flow/$(TOP)

# Kit views
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
export PLATFORM_DIR
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export STD_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export STD_LIB_SLOW = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SRAM_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export SRAM_LIBS_SLOW = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export STD_LIB_FAST = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SRAM_LIBS_FAST = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export THREADS

# Sources come from design.json unless given on the command line.
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SYNTH_DEFINES ?=
SDC_FILES = constraints/common.tcl constraints/func.sdc constraints/shift.sdc constraints/mbist.sdc

include tools/tools.mk
include $(wildcard mk/*.mk)

# Content stamps
# A stamp is rewritten only when the hash of its inputs or settings changes, so a stage
# reruns only when something it reads has changed.
define stamp
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

.PHONY: all ci ci-sources ci-flow signoff signoff-1.3.1 signoff-1.2 signoff-1.1 signoff-1.0 synth trial floorplan place cts route final gds check-flow picture-final early check-floorplan check-logic picture clean FORCE
all: place

# Synthesis
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) $(TOOL_FILES),$(RTL_FILES) $(SYNTH_DEFINES) $(SYNTH_EFFORT))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing"; exit 1; }
	SYNTH_THREADS=$(THREADS) SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" \
	SYNTH_DEFINES="$(SYNTH_DEFINES)" SYNTH_SDC=constraints/func.sdc SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	python3 tools/cell_count.py $(SYNTH_DIR)/cells.rpt | tee $(SYNTH_DIR)/count.txt

# Trial sizes
# make trial LANES=5 synthesizes with a copy of the package that sets LANES, in the build
# folder only, to count the cells at that size.
TRIAL_DIR = $(BUILD)/trial/lanes$(LANES)
trial:
	@test -n "$(LANES)" || { echo "give LANES=N"; exit 1; }
	mkdir -p $(TRIAL_DIR)
	sed 's/parameter int LANES = [0-9]*;/parameter int LANES = $(LANES);/' rtl/truss_pkg.sv > $(TRIAL_DIR)/truss_pkg.sv
	$(MAKE) synth SYNTH_DIR=$(TRIAL_DIR) RTL_FILES="$(subst rtl/truss_pkg.sv,$(TRIAL_DIR)/truss_pkg.sv,$(RTL_FILES))"

# Floorplan, scan flops and power grid
floorplan: $(FLOW_DIR)/2_floorplan.odb

FLOORPLAN_INPUTS = $(SYNTH_DIR)/$(TOP).v $(SDC_FILES) flow/lib/floorplan.tcl \
	$(DESIGN_DIR)/setup.tcl $(DESIGN_DIR)/floorplan.tcl $(DESIGN_DIR)/scan.tcl $(DESIGN_DIR)/pdn.tcl tools/tools.mk

$(FLOW_DIR)/floorplan.sha: $(SYNTH_DIR)/$(TOP).v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(THREADS))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.sha
	DESIGN_DIR=$(DESIGN_DIR) FLOW_OUT=$(FLOW_DIR) NETLIST=$(SYNTH_DIR)/$(TOP).v \
	$(PNR_RUN) flow/lib/floorplan.tcl > $(FLOW_DIR)/2_floorplan.log 2>&1 || { tail -20 $(FLOW_DIR)/2_floorplan.log; exit 1; }

# Placement and scan chains
place: $(FLOW_DIR)/3_place.odb

PLACE_INPUTS = flow/lib/corner_rc.tcl $(FLOW_DIR)/2_floorplan.odb $(SDC_FILES) flow/lib/place.tcl flow/lib/reports.tcl \
	$(DESIGN_DIR)/setup.tcl $(DESIGN_DIR)/scan.tcl $(DESIGN_DIR)/place.tcl tools/tools.mk

$(FLOW_DIR)/place.sha: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(PLACE_INPUTS),$(THREADS))

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/place.sha
	DESIGN_DIR=$(DESIGN_DIR) FLOW_OUT=$(FLOW_DIR) \
	$(PNR_RUN) flow/lib/place.tcl > $(FLOW_DIR)/3_place.log 2>&1 || { tail -20 $(FLOW_DIR)/3_place.log; exit 1; }

# Clock trees, port budgets against them, setup and hold repair
cts: $(FLOW_DIR)/4_cts.odb

CTS_INPUTS = $(DESIGN_DIR)/bank_inputs.tcl flow/lib/corner_rc.tcl $(FLOW_DIR)/3_place.odb $(SDC_FILES) flow/lib/cts.tcl flow/lib/reports.tcl \
	$(DESIGN_DIR)/setup.tcl $(DESIGN_DIR)/cts.tcl tools/tools.mk tools/hooks.tcl

$(FLOW_DIR)/cts.sha: $(FLOW_DIR)/3_place.odb FORCE
	$(call stamp,$(CTS_INPUTS),$(THREADS))

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/cts.sha
	DESIGN_DIR=$(DESIGN_DIR) FLOW_OUT=$(FLOW_DIR) \
	$(PNR_RUN) flow/lib/cts.tcl > $(FLOW_DIR)/4_cts.log 2>&1 || { tail -20 $(FLOW_DIR)/4_cts.log; exit 1; }

# IR repair: drops at the virus power, local straps, via arrays and spread clock buffers
.PHONY: ir
ir: $(FLOW_DIR)/4_ir.odb

export STD_LIB_TYP = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export SRAM_LIBS_TYP = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

IR_INPUTS = $(FLOW_DIR)/4_cts.odb $(SDC_FILES) flow/lib/ir_repair.tcl flow/lib/reports.tcl \
	$(DESIGN_DIR)/setup.tcl $(DESIGN_DIR)/ir_repair.tcl tools/tools.mk

$(FLOW_DIR)/ir.sha: $(FLOW_DIR)/4_cts.odb FORCE
	$(call stamp,$(IR_INPUTS),$(THREADS))

$(FLOW_DIR)/4_ir.odb: $(FLOW_DIR)/ir.sha
	DESIGN_DIR=$(DESIGN_DIR) FLOW_OUT=$(FLOW_DIR) \
	$(PNR_RUN) flow/lib/ir_repair.tcl > $(FLOW_DIR)/4_ir.log 2>&1 || { tail -20 $(FLOW_DIR)/4_ir.log; exit 1; }

# Global and detailed routing
route: $(FLOW_DIR)/5_route.odb

ROUTE_INPUTS = $(DESIGN_DIR)/bank_inputs.tcl flow/lib/corner_rc.tcl flow/lib/extract.tcl $(FLOW_DIR)/4_ir.odb $(SDC_FILES) flow/lib/route.tcl flow/lib/reports.tcl \
	$(DESIGN_DIR)/setup.tcl $(DESIGN_DIR)/route.tcl tools/tools.mk tools/hooks.tcl

$(FLOW_DIR)/route.sha: $(FLOW_DIR)/4_ir.odb FORCE
	$(call stamp,$(ROUTE_INPUTS),$(THREADS))

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/route.sha
	DESIGN_DIR=$(DESIGN_DIR) FLOW_OUT=$(FLOW_DIR) \
	$(PNR_RUN) flow/lib/route.tcl > $(FLOW_DIR)/5_route.log 2>&1 || { tail -20 $(FLOW_DIR)/5_route.log; exit 1; }

# Timing ECO on the routed database and the final views
final: $(FLOW_DIR)/6_final.odb

FINAL_INPUTS = $(DESIGN_DIR)/bank_inputs.tcl flow/lib/corner_rc.tcl flow/lib/extract.tcl $(FLOW_DIR)/5_route.odb $(SDC_FILES) flow/lib/final.tcl flow/lib/reports.tcl \
	$(DESIGN_DIR)/setup.tcl $(DESIGN_DIR)/final.tcl tools/tools.mk tools/hooks.tcl

$(FLOW_DIR)/final.sha: $(FLOW_DIR)/5_route.odb FORCE
	$(call stamp,$(FINAL_INPUTS),$(THREADS))

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/final.sha
	DESIGN_DIR=$(DESIGN_DIR) FLOW_OUT=$(FLOW_DIR) \
	$(PNR_RUN) flow/lib/final.tcl > $(FLOW_DIR)/6_final.log 2>&1 || { tail -20 $(FLOW_DIR)/6_final.log; exit 1; }

# GDS: the final DEF merged with the layouts of the cells and SRAMs
gds: $(FLOW_DIR)/6_final.gds

STD_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb scripts/gds_merge.py
	python3 scripts/gds_merge.py --def $(FLOW_DIR)/6_final.def --top $(TOP) \
		--tech $(PLATFORM_DIR)/sg13g2.lyt --lef $(TECH_LEF) $(STD_LEF) $(SRAM_LEFS) \
		--gds $(STD_GDS) $(SRAM_GDS) -o $@ > $(FLOW_DIR)/6_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/6_gds.log; exit 1; }

# Checks on the placed design
check-floorplan: $(FLOW_DIR)/3_place.odb
	python3 scripts/check_floorplan.py $(FLOW_DIR)/3_place.def

early: $(FLOW_DIR)/3_place.odb
	signoff run signoff/$(TOP).toml --early $(FLOW_DIR)/3_place.def --out $(BUILD)/signoff/early

check-logic: $(FLOW_DIR)/6_final.odb
	signoff run signoff/$(TOP).toml --only crossings,structure --out $(BUILD)/signoff/logic

# The last stage against its targets: router DRC, unrouted nets and slack
check-flow: $(FLOW_DIR)/6_final.odb
	python3 scripts/check_flow.py --figures $(FLOW_DIR)/reports/6_final.figures \
		--drc $(FLOW_DIR)/reports/6_final_drc.rpt --pending signoff/pending --design $(TOP)

# Layout pictures for the README, from the placed and the final DEF
picture: $(FLOW_DIR)/3_place.odb
	PICTURE_DEF=$(FLOW_DIR)/3_place.def PICTURE_PNG=$(FLOW_DIR)/placed_full.png QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit scripts/layout_picture.tcl > $(FLOW_DIR)/picture.log 2>&1
	magick $(FLOW_DIR)/placed_full.png -resize 800x runs/placed.png

picture-final: $(FLOW_DIR)/6_final.odb
	PICTURE_DEF=$(FLOW_DIR)/6_final.def PICTURE_PNG=$(FLOW_DIR)/final_full.png QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit scripts/layout_picture.tcl > $(FLOW_DIR)/picture_final.log 2>&1
	magick $(FLOW_DIR)/final_full.png -resize 800x runs/final.png

# Checks on every landing: the sources, testbench, mutants and coverage, and the patched copies'
# testbenches, side by side with the flow at full size through the routed ECO, its checks and the
# proof of its netlist against the RTL, then the BIST groups ECO on that layout and the proof of
# its netlist against the patched RTL, the shift hold ECO on the BIST groups layout with the
# proof of its netlist and the held-enable check on it and on the 1.1 netlist, and the spare stage
# on the 1.2 layout with its DRC and slack check and the spare check.
ci:
	$(MAKE) -j2 ci-sources ci-flow

ci-sources:
	status=0; \
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci || status=1; \
	$(MAKE) eco-copy && signoff run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci_eco || status=1; \
	$(MAKE) shift-copy && signoff run $(SH_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci_shift || status=1; \
	signoff run $(SP_CONFIG) --only lock,design --out $(BUILD)/signoff/ci_spares || status=1; \
	$(MAKE) input-copy && signoff run $(IR_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci_input || status=1; \
	exit $$status

ci-flow:
	$(MAKE) -j1 check-floorplan early final check-flow check-logic scan-flush reset-x equiv \
		eco-synth eco-layout eco-check-flow eco-equiv \
		shift-synth shift-layout shift-check-flow shift-equiv shift-hold-check shift-hold-check-fault \
		spare-layout spare-check-flow check-spares \
		input-synth-edit input-layout input-check-flow

# Whole sign-off of release 1.4: the 1.0 database rebuilt from its own scripts, the BIST groups
# ECO, the shift hold ECO, the spare stage and the metal-only ECO of 1.4 on it, the sign-off
# command on the 1.4 configuration with its record, then the project's own checks, the power and
# IR of the BIST groups and of the shift patterns, and the hand-off views, all on the 1.4 layout.
# Every check runs even when one before it fails, and the target fails if any did. The kit's
# extra DRC rules (make input-extra-rules) run on their own: beside the sign-off run they took
# the machine out of memory.
signoff: $(IR_LAYOUT).gds input-synth-edit input-copy
	status=0; \
	signoff run $(IR_CONFIG) --record --out $(IR_SIGNOFF_OUT) || status=1; \
	$(MAKE) input-checks || status=1; \
	exit $$status

# Release 1.3.1 as it was signed off, on its own configuration and layout
signoff-1.3.1: $(SP_LAYOUT).gds shift-synth-held shift-copy
	status=0; \
	signoff run $(SP_CONFIG) --record --out $(SP_SIGNOFF_OUT) || status=1; \
	$(MAKE) spare-checks || status=1; \
	exit $$status

# Release 1.2 as it was signed off, on its own configuration and layout
signoff-1.2: $(SH_LAYOUT).gds shift-synth-held shift-copy
	status=0; \
	signoff run $(SH_CONFIG) --record --out $(SH_SIGNOFF_OUT) || status=1; \
	$(MAKE) shift-checks || status=1; \
	exit $$status

# Release 1.1 as it was signed off, on its own configuration and layout
signoff-1.1: $(ECO_LAYOUT).gds eco-synth
	status=0; \
	signoff run $(ECO_CONFIG) --record --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

# Release 1.0 as it was signed off, on its own configuration and layout
SIGNOFF_OUT = $(BUILD)/signoff/full
signoff-1.0: $(FLOW_DIR)/6_final.gds synth
	status=0; \
	signoff run signoff/$(TOP).toml --record --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) -k check-floorplan scan-flush reset-x checks timing-agreement ir-maps views SIGNOFF_OUT=$(SIGNOFF_OUT) || status=1; \
	exit $$status

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)
