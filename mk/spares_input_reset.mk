# Release 1.4 ECO on the spare layout: the pixel input mended under resets, in metal alone

IR_ECO = input_reset
IR_DIR = $(BUILD)/eco/$(IR_ECO)

# The release 1.1 and 1.2 patches first, then this release's, all of which must be there
IR_PATCHES = $(SH_PATCHES) eco/$(IR_ECO)/rtl.patch eco/$(IR_ECO)/test.patch eco/$(IR_ECO)/constraints.patch
IR_SOURCES = $(SH_SOURCES)

.PHONY: input-copy

# Patched copy, built as the release 1.2 copy is
input-copy: $(IR_DIR)/design.json

$(IR_DIR)/copy.sha: FORCE
	$(call stamp,$(IR_SOURCES) $(IR_PATCHES),$(IR_SOURCES) $(IR_PATCHES))

$(IR_DIR)/design.json: $(IR_DIR)/copy.sha
	rm -rf $(IR_DIR)/rtl $(IR_DIR)/tb $(IR_DIR)/tests $(IR_DIR)/constraints $@
	cp --parents $(IR_SOURCES) $(IR_DIR)/ || { rm -f $@; exit 1; }
	for file in $(IR_PATCHES); do \
		patch -p1 --no-backup-if-mismatch --forward --force -d $(IR_DIR) -i $(CURDIR)/$$file || { rm -f $@; exit 1; }; \
	done
	sed -E 's#"(rtl|tb|tests)/#"$(IR_DIR)/\1/#g' $@ > $@.new || { rm -f $@; exit 1; }
	mv $@.new $@

IR_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(IR_DIR)/design.json"))["files"]))')

# The netlist that sign-off's equivalence checks take as synthesized: the release 1.2 netlist
# with the change drawn in gates, as the layout makes it with spare cells
IR_SYNTH = $(IR_DIR)/synth_edit/$(TOP).v
.PHONY: input-synth-edit input-synth
input-synth-edit: shift-synth-held
	$(MAKE) $(IR_SYNTH)

$(IR_SYNTH): $(SH_SYNTH_HELD) scripts/input_reset_edit.py
	@mkdir -p $(dir $@)
	python3 scripts/input_reset_edit.py netlist $< --out $@.new && mv $@.new $@

# Synthesis of the copy, for the equivalence checks' hints
input-synth: input-copy
	$(MAKE) synth SYNTH_DIR=$(IR_DIR)/synth RTL_FILES="$(IR_RTL_FILES)"

# Metal-only ECO on the routed 1.3.1 database
IR_LAYOUT_DIR = $(IR_DIR)/flow
IR_LAYOUT = $(IR_LAYOUT_DIR)/10_eco

.PHONY: input-layout input-gds input-check-flow input-frozen
input-layout: $(IR_LAYOUT).odb

$(IR_LAYOUT_DIR)/plan.tsv: $(SP_LAYOUT).odb scripts/input_reset_edit.py
	@mkdir -p $(dir $@)
	python3 scripts/input_reset_edit.py plan $(SP_LAYOUT).v --spares $(SP_LAYOUT_DIR)/spares.tsv \
		--def $(SP_LAYOUT).def --out $@.new && mv $@.new $@

# Connections on the spare cells and the incremental route of the touched nets
IR_CONNECT_INPUTS = $(SP_LAYOUT).odb $(IR_LAYOUT_DIR)/plan.tsv flow/truss_lse/input_reset.tcl \
	$(DESIGN_DIR)/setup.tcl tools/tools.mk tools/hooks.tcl

$(IR_LAYOUT_DIR)/connect.sha: $(SP_LAYOUT).odb $(IR_LAYOUT_DIR)/plan.tsv FORCE
	$(call stamp,$(IR_CONNECT_INPUTS),$(THREADS))

$(IR_LAYOUT_DIR)/10_routed.def: $(IR_LAYOUT_DIR)/connect.sha
	DESIGN_DIR=$(DESIGN_DIR) ECO_OUT=$(IR_LAYOUT_DIR) ECO_START=$(SP_LAYOUT).odb \
	$(PNR_RUN) flow/truss_lse/input_reset.tcl > $(IR_LAYOUT_DIR)/10_connect.log 2>&1 || { tail -20 $(IR_LAYOUT_DIR)/10_connect.log; exit 1; }

# Routed database, its checks, timing and the frozen check's exceptions
IR_FINAL_INPUTS = $(IR_LAYOUT_DIR)/10_routed.def $(IR_LAYOUT_DIR)/renamed.tsv flow/truss_lse/input_reset_final.tcl \
	flow/lib/corner_rc.tcl flow/lib/extract.tcl flow/lib/reports.tcl $(SDC_FILES) $(DESIGN_DIR)/setup.tcl \
	tools/tools.mk tools/hooks.tcl

$(IR_LAYOUT_DIR)/final.sha: $(IR_LAYOUT_DIR)/10_routed.def FORCE
	$(call stamp,$(IR_FINAL_INPUTS),$(THREADS))

$(IR_LAYOUT).odb: $(IR_LAYOUT_DIR)/final.sha
	DESIGN_DIR=$(DESIGN_DIR) ECO_OUT=$(IR_LAYOUT_DIR) INPUT_ROUTED=$(IR_LAYOUT_DIR)/10_routed.def \
	$(PNR_RUN) flow/truss_lse/input_reset_final.tcl > $(IR_LAYOUT_DIR)/10_eco.log 2>&1 || { tail -20 $(IR_LAYOUT_DIR)/10_eco.log; exit 1; }

input-gds: $(IR_LAYOUT).gds

$(IR_LAYOUT).gds: $(IR_LAYOUT).odb scripts/gds_merge.py
	python3 scripts/gds_merge.py --def $(IR_LAYOUT).def --top $(TOP) \
		--tech $(PLATFORM_DIR)/sg13g2.lyt --lef $(TECH_LEF) $(STD_LEF) $(SRAM_LEFS) \
		--gds $(STD_GDS) $(SRAM_GDS) -o $@ > $(IR_LAYOUT_DIR)/10_gds.log 2>&1 || { tail -20 $(IR_LAYOUT_DIR)/10_gds.log; exit 1; }

input-check-flow: $(IR_LAYOUT).odb
	python3 scripts/check_flow.py --figures $(IR_LAYOUT_DIR)/reports/10_eco.figures \
		--drc $(IR_LAYOUT_DIR)/reports/10_eco_drc.rpt --pending signoff/pending --design $(TOP)_input_reset

input-frozen: $(IR_LAYOUT).odb
	cp $(IR_LAYOUT_DIR)/frozen.toml signoff/$(TOP)_input_reset.frozen.toml

# Release 1.4 sign-off on the ECO layout: the configuration, power and IR of the virus, of each
# BIST group and of each shift pattern, and the project's own checks
IR_CONFIG = signoff/$(TOP)_input_reset.toml
IR_SIGNOFF_OUT = $(BUILD)/signoff/input_full

# Variables that point the own checks and the views at the ECO layout and its sign-off run
IR_CHECK_VARS = SIGNOFF_OUT=$(IR_SIGNOFF_OUT) LAYOUT_DEF=$(IR_LAYOUT).def GATE_NETLIST=$(IR_LAYOUT).v \
	SHIFT_HOLD_NETLIST=$(IR_LAYOUT).v VIEWS_LAYOUT=$(IR_LAYOUT) VIEWS_SDC_DIR=$(IR_DIR)/constraints \
	CLOCK_SDC_DIR=$(IR_DIR)/constraints AGREEMENT_ODB=$(IR_LAYOUT).odb AGREEMENT_SPEF=$(IR_LAYOUT_DIR)/parasitics \
	AGREEMENT_SDC_DIR=$(IR_DIR)/constraints CHECK_DIR=$(BUILD)/checks_input SPARE_DEF=$(IR_LAYOUT).def \
	SPARE_LIST=$(SP_LAYOUT_DIR)/spares.tsv SPARE_USED=$(IR_LAYOUT_DIR)/used_spares.txt

.PHONY: input-groups input-patterns input-checks input-floorplan input-equiv input-picture input-extra-rules \
	$(addprefix input-group-,$(BIST_GROUPS)) $(addprefix input-pattern-,$(SHIFT_PATTERNS))

# Power and IR of one window on the ECO layout: $(1) out folder, $(2) workload, $(3) mode,
# $(4) window name
define input_window_power
	signoff run $(IR_CONFIG) --only bench,placement,power,ir,goals -D "workload=$(2)" \
		-D power_mode=$(3) -D window_start=$(4)_start_ns -D window_end=$(4)_end_ns --out $(1)
	python3 scripts/check_ir.py --def $(IR_LAYOUT).def --signoff $(1)
endef

input-groups: $(addprefix input-group-,$(BIST_GROUPS))

$(addprefix input-group-,$(BIST_GROUPS)): input-group-%: $(IR_LAYOUT).gds input-copy input-synth-edit
	$(call input_window_power,$(BUILD)/signoff/input_group$*,test=mbist,mbist,bist_group$*)

input-patterns: $(addprefix input-pattern-,$(SHIFT_PATTERNS))

$(addprefix input-pattern-,$(SHIFT_PATTERNS)): input-pattern-%: $(IR_LAYOUT).gds input-copy input-synth-edit
	$(call input_window_power,$(BUILD)/signoff/input_pattern_$*,$(SHIFT_WORKLOAD),shift,shift_$*)

# Placement, chains and settings. The spare flops and the two that became u_run_sync are on no
# chain, and the chains keep the spread that the 1.1 layout has.
input-floorplan: $(IR_LAYOUT).odb
	spread=$$(awk '/^registers_(added|removed)/ {sum += $$2} END {print sum + 1}' $(ECO_LAYOUT_DIR)/changes.txt); \
	python3 scripts/check_floorplan.py --spread $$spread $(IR_LAYOUT).def

# The ECO layout's netlist against the patched RTL of release 1.4
input-equiv: $(IR_LAYOUT).odb input-copy eco-synth
	$(MAKE) equiv EQUIV_NETLIST=$(IR_LAYOUT).v EQUIV_HINTS=$(ECO_DIR)/synth/hints RTL_FILES="$(IR_RTL_FILES)"

# The kit's extra DRC rules on the ECO layout, in a run of their own with no other sign-off
# beside it
input-extra-rules: $(IR_LAYOUT).gds input-copy input-synth-edit
	signoff run signoff/$(TOP)_input_reset_extra_rules.toml --only drc --out $(BUILD)/signoff/input_extra_rules

# The own checks on the ECO layout, each run even when one before it fails. The window runs go
# two at a time after the others, because each needs about 14 GB in its IR step.
input-checks: $(IR_LAYOUT).gds input-copy
	status=0; \
	$(MAKE) -k -j2 input-check-flow input-floorplan input-equiv check-spares check-spares-fault check-floorplan-fault \
		scan-flush scan-flush-unchain-fault reset-x shift-hold-check checks timing-agreement ir-maps views \
		$(IR_CHECK_VARS) || status=1; \
	$(MAKE) -k -j2 input-patterns input-groups $(IR_CHECK_VARS) || status=1; \
	exit $$status

# Picture of the ECO layout for the README, with a red box round each spare cluster and the
# clusters that the ECO took
input-picture: $(IR_LAYOUT).odb scripts/picture_marks.py
	PICTURE_DEF=$(IR_LAYOUT).def PICTURE_PNG=$(IR_LAYOUT_DIR)/final_full.png QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit scripts/layout_picture.tcl > $(IR_LAYOUT_DIR)/picture.log 2>&1
	height=$$(identify -format %h $(IR_LAYOUT_DIR)/final_full.png) && \
	eval magick $(IR_LAYOUT_DIR)/final_full.png -fill none -stroke red -strokewidth 5 \
		$$(python3 scripts/picture_marks.py $(SP_LAYOUT_DIR)/spares.tsv --height $$height) -resize 800x runs/final.png
