# Release 1.2 ECO sources: the release 1.1 copy with the SRAM enables held low in scan shift

SH_ECO = shift_hold
SH_DIR = $(BUILD)/eco/$(SH_ECO)

# The release 1.1 patches first, then this release's RTL, test and constraint patches, all of
# which must be there.
SH_PATCHES = $(ECO_PATCHES) eco/$(SH_ECO)/rtl.patch $(wildcard eco/$(SH_ECO)/test.patch) eco/$(SH_ECO)/constraints.patch
SH_SOURCES = $(ECO_SOURCES) $(SDC_FILES)

.PHONY: shift-copy shift-synth

# Patched copy, as for release 1.1, with the constraints copied and patched as well. Paths of
# the copy's design.json that start in rtl/, tb/ or tests/ name the files in the copy.
shift-copy: $(SH_DIR)/design.json

$(SH_DIR)/copy.sha: FORCE
	$(call stamp,$(SH_SOURCES) $(SH_PATCHES),$(SH_SOURCES) $(SH_PATCHES))

$(SH_DIR)/design.json: $(SH_DIR)/copy.sha
	rm -rf $(SH_DIR)/rtl $(SH_DIR)/tb $(SH_DIR)/tests $(SH_DIR)/constraints $@
	cp --parents $(SH_SOURCES) $(SH_DIR)/ || { rm -f $@; exit 1; }
	for file in $(SH_PATCHES); do \
		patch -p1 --no-backup-if-mismatch --forward --force -d $(SH_DIR) -i $(CURDIR)/$$file || { rm -f $@; exit 1; }; \
	done
	sed -E 's#"(rtl|tb|tests)/#"$(SH_DIR)/\1/#g' $@ > $@.new || { rm -f $@; exit 1; }
	mv $@.new $@

# Synthesis of the copy, by the same rule and script as the frozen design
SH_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SH_DIR)/design.json"))["files"]))')
SH_SDC_FILES = constraints/common.tcl constraints/func.sdc $(SH_DIR)/constraints/shift.sdc constraints/mbist.sdc

shift-synth: shift-copy
	$(MAKE) synth SYNTH_DIR=$(SH_DIR)/synth RTL_FILES="$(SH_RTL_FILES)"

# The netlist that sign-off's equivalence checks take as synthesized: the 1.1 synthesized netlist
# with a hold gate at each SRAM enable pin, the netlist form of the RTL patch. Resynthesis of the
# patched RTL restructures a fitter multiplier, whose register next states sign-off's equivalence
# with the layout then leaves undecided (runs/eco-shift-hold.rst).
SH_SYNTH_HELD = $(SH_DIR)/synth_held/$(TOP).v
.PHONY: shift-synth-held
shift-synth-held: eco-synth
	$(MAKE) $(SH_SYNTH_HELD)

$(SH_SYNTH_HELD): $(BUILD)/eco/bist_groups/synth/$(TOP).v scripts/synth_hold_gates.py
	@mkdir -p $(dir $@)
	python3 scripts/synth_hold_gates.py $< --out $@.new && mv $@.new $@

# Layout ECO on the routed 1.1 database
SH_LAYOUT_DIR = $(SH_DIR)/flow
SH_LAYOUT = $(SH_LAYOUT_DIR)/8_eco

.PHONY: shift-layout shift-gds shift-check-flow shift-frozen
shift-layout: $(SH_LAYOUT).odb

SH_LAYOUT_INPUTS = $(ECO_LAYOUT).odb flow/truss_lse/shift_hold.tcl flow/lib/corner_rc.tcl flow/lib/extract.tcl \
	flow/lib/reports.tcl $(SDC_FILES) $(DESIGN_DIR)/setup.tcl tools/tools.mk tools/hooks.tcl

$(SH_LAYOUT_DIR)/eco.sha: $(ECO_LAYOUT).odb FORCE
	$(call stamp,$(SH_LAYOUT_INPUTS),$(THREADS))

$(SH_LAYOUT).odb: $(SH_LAYOUT_DIR)/eco.sha
	DESIGN_DIR=$(DESIGN_DIR) ECO_OUT=$(SH_LAYOUT_DIR) ECO_START=$(ECO_LAYOUT).odb \
	$(PNR_RUN) flow/truss_lse/shift_hold.tcl > $(SH_LAYOUT_DIR)/8_eco.log 2>&1 || { tail -20 $(SH_LAYOUT_DIR)/8_eco.log; exit 1; }

# GDS of the ECO layout
shift-gds: $(SH_LAYOUT).gds

$(SH_LAYOUT).gds: $(SH_LAYOUT).odb scripts/gds_merge.py
	python3 scripts/gds_merge.py --def $(SH_LAYOUT).def --top $(TOP) \
		--tech $(PLATFORM_DIR)/sg13g2.lyt --lef $(TECH_LEF) $(STD_LEF) $(SRAM_LEFS) \
		--gds $(STD_GDS) $(SRAM_GDS) -o $@ > $(SH_LAYOUT_DIR)/8_gds.log 2>&1 || { tail -20 $(SH_LAYOUT_DIR)/8_gds.log; exit 1; }

# Router DRC, unrouted and loadless nets and slack of the ECO layout against their targets
shift-check-flow: $(SH_LAYOUT).odb
	python3 scripts/check_flow.py --figures $(SH_LAYOUT_DIR)/reports/8_eco.figures \
		--drc $(SH_LAYOUT_DIR)/reports/8_eco_drc.rpt --pending signoff/pending --design $(TOP)_shift_hold \
		--zero loadless_nets

# The frozen check's exceptions, written by the ECO stage, into the sign-off configuration
shift-frozen: $(SH_LAYOUT).odb
	cp $(SH_LAYOUT_DIR)/frozen.toml signoff/$(TOP)_shift_hold.frozen.toml

# Release 1.2 sign-off on the ECO layout: the configuration, power and IR of the virus, of each
# BIST group and of each shift pattern, and the project's own checks
SH_CONFIG = signoff/$(TOP)_shift_hold.toml
SH_SIGNOFF_OUT = $(BUILD)/signoff/shift_full
SHIFT_PATTERNS = random 0011 0101
SHIFT_WORKLOAD = +test=shift +period_ns=40

# Variables that point the own checks and the views at the ECO layout and its sign-off run
SH_CHECK_VARS = SIGNOFF_OUT=$(SH_SIGNOFF_OUT) LAYOUT_DEF=$(SH_LAYOUT).def GATE_NETLIST=$(SH_LAYOUT).v \
	VIEWS_LAYOUT=$(SH_LAYOUT) VIEWS_SDC_DIR=$(SH_DIR)/constraints CLOCK_SDC_DIR=$(SH_DIR)/constraints AGREEMENT_ODB=$(SH_LAYOUT).odb \
	AGREEMENT_SPEF=$(SH_LAYOUT_DIR)/parasitics AGREEMENT_SDC_DIR=$(SH_DIR)/constraints CHECK_DIR=$(BUILD)/checks_shift

.PHONY: shift-groups shift-patterns shift-patterns-before shift-checks shift-floorplan shift-equiv shift-picture \
	$(addprefix shift-group-,$(BIST_GROUPS)) $(addprefix shift-pattern-,$(SHIFT_PATTERNS)) \
	$(addprefix shift-before-,$(SHIFT_PATTERNS))

# Power and IR of one window: $(1) layout without suffix, $(2) out folder, $(3) workload, $(4)
# mode, $(5) window name. The goals need every figure that they name, so the bench and placement
# checks run too. IR at 1.25 times the window's power is judged by our own check.
define window_power
	signoff run $(SH_CONFIG) --only bench,placement,power,ir,goals -D final=$(1) -D "workload=$(3)" \
		-D power_mode=$(4) -D window_start=$(5)_start_ns -D window_end=$(5)_end_ns --out $(2)
	python3 scripts/check_ir.py --def $(1).def --signoff $(2)
endef

shift-groups: $(addprefix shift-group-,$(BIST_GROUPS))

$(addprefix shift-group-,$(BIST_GROUPS)): shift-group-%: $(SH_LAYOUT).gds shift-copy
	$(call window_power,$(SH_LAYOUT),$(BUILD)/signoff/shift_group$*,test=mbist,mbist,bist_group$*)

# Shift patterns on the 1.2 layout, and on the 1.1 layout with the same bench and windows
shift-patterns: $(addprefix shift-pattern-,$(SHIFT_PATTERNS))
shift-patterns-before: $(addprefix shift-before-,$(SHIFT_PATTERNS))

$(addprefix shift-pattern-,$(SHIFT_PATTERNS)): shift-pattern-%: $(SH_LAYOUT).gds shift-copy
	$(call window_power,$(SH_LAYOUT),$(BUILD)/signoff/shift_pattern_$*,$(SHIFT_WORKLOAD),shift,shift_$*)
	python3 scripts/ir_map.py --def $(SH_LAYOUT).def --signoff $(BUILD)/signoff/shift_pattern_$* \
		--out $(VIEWS_DIR)/ir/shift_$* --workload "shift pattern $*" --label "release 1.2" \
		> $(BUILD)/signoff/shift_pattern_$*/ir_map.txt

$(addprefix shift-before-,$(SHIFT_PATTERNS)): shift-before-%: $(ECO_LAYOUT).gds shift-copy
	$(call window_power,$(ECO_LAYOUT),$(BUILD)/signoff/shift_before_$*,$(SHIFT_WORKLOAD),shift,shift_$*)
	python3 scripts/ir_map.py --def $(ECO_LAYOUT).def --signoff $(BUILD)/signoff/shift_before_$* \
		--out $(BUILD)/signoff/shift_before_$*/maps --workload "shift pattern $*" --label "release 1.1" \
		> $(BUILD)/signoff/shift_before_$*/ir_map.txt

# Placement, chains and settings of the ECO layout. No register is added or removed, so the
# chains keep the spread that the 1.1 layout has.
shift-floorplan: $(SH_LAYOUT).odb
	spread=$$(awk '/^registers_(added|removed)/ {sum += $$2} END {print sum + 1}' $(ECO_LAYOUT_DIR)/changes.txt); \
	python3 scripts/check_floorplan.py --spread $$spread $(SH_LAYOUT).def

# The ECO netlist against the patched RTL
shift-equiv: $(SH_LAYOUT).odb shift-copy
	$(MAKE) equiv EQUIV_NETLIST=$(SH_LAYOUT).v EQUIV_HINTS=$(SH_DIR)/synth/hints RTL_FILES="$(SH_RTL_FILES)"

# The own checks on the ECO layout, each run even when one before it fails. The window runs go
# two at a time after the others, because each needs about 14 GB in its IR step.
shift-checks: $(SH_LAYOUT).gds shift-copy
	status=0; \
	$(MAKE) -k -j2 shift-check-flow shift-floorplan scan-flush reset-x shift-hold-check checks timing-agreement \
		ir-maps views $(SH_CHECK_VARS) || status=1; \
	$(MAKE) -k -j2 shift-patterns shift-groups $(SH_CHECK_VARS) || status=1; \
	exit $$status

# Picture of the ECO layout for the README
shift-picture: $(SH_LAYOUT).odb
	PICTURE_DEF=$(SH_LAYOUT).def PICTURE_PNG=$(SH_LAYOUT_DIR)/final_full.png QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit scripts/layout_picture.tcl > $(SH_LAYOUT_DIR)/picture.log 2>&1
	magick $(SH_LAYOUT_DIR)/final_full.png -resize 800x runs/final.png

# Paths from scan_en in the shift mode at the slow and fast corners, on sign-off's parasitics
SCAN_EN_DIR = $(BUILD)/checks_shift/scan_en
.PHONY: shift-scan-en
shift-scan-en: $(SH_LAYOUT).odb shift-copy
	@mkdir -p $(SCAN_EN_DIR)
	@test -f $(SH_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef || { echo "scan_en paths: no sign-off parasitics in $(SH_SIGNOFF_OUT)"; exit 1; }
	for corner in slow fast; do \
		spef=$$(ls $(SH_SIGNOFF_OUT)/parasitics/$${corner}_*.spef) && \
		DESIGN_DIR=$(DESIGN_DIR) CORNER=$$corner LAYOUT_ODB=$(SH_LAYOUT).odb MODE_SDC=$(SH_DIR)/constraints/shift.sdc \
		SPEF=$$spef GATES=$(SH_LAYOUT_DIR)/gates.tsv \
		$(PNR_RUN) flow/lib/scan_en_paths.tcl > $(SCAN_EN_DIR)/$$corner.rpt 2>&1 || { tail -20 $(SCAN_EN_DIR)/$$corner.rpt; exit 1; }; \
	done
	grep -h -A8 'worst endpoints from scan_en' $(SCAN_EN_DIR)/slow.rpt $(SCAN_EN_DIR)/fast.rpt
