# Release 1.3: spare cells on the routed 1.2 database

SP_DIR = $(BUILD)/eco/spares
SP_LAYOUT_DIR = $(SP_DIR)/flow
SP_LAYOUT = $(SP_LAYOUT_DIR)/9_spares

.PHONY: spare-layout spare-gds spare-check-flow spare-frozen

# Plan, placement and connections
SP_PLACE_INPUTS = $(SH_LAYOUT).odb flow/truss_lse/spares.tcl scripts/spare_plan.py flow/lib/critical_nets.tcl \
	scripts/tie_aggressors.py $(SDC_FILES) \
	$(DESIGN_DIR)/setup.tcl tools/tools.mk tools/hooks.tcl

# SPARE_ROUTE=incremental routes the tie and leaf nets with the incremental router, which may
# move other wires. SPARE_ROUTE=held routes them with every other net's wiring held, releasing
# the held nets that block them round by round; it left detours that cost up to 0.42 ns of
# setup (runs/eco-spares.rst), so the incremental route stands in for it.
SPARE_ROUTE ?= incremental

$(SP_LAYOUT_DIR)/place.sha: $(SH_LAYOUT).odb FORCE
	$(call stamp,$(SP_PLACE_INPUTS),$(THREADS) $(SPARE_ROUTE))

$(SP_LAYOUT_DIR)/9_placed.odb: $(SP_LAYOUT_DIR)/place.sha
	DESIGN_DIR=$(DESIGN_DIR) ECO_OUT=$(SP_LAYOUT_DIR) ECO_START=$(SH_LAYOUT).odb SPARE_ROUTE=$(SPARE_ROUTE) \
	$(PNR_RUN) flow/truss_lse/spares.tcl > $(SP_LAYOUT_DIR)/9_placed.log 2>&1 || { tail -20 $(SP_LAYOUT_DIR)/9_placed.log; exit 1; }

# Route of the tie and clock leaf nets with every other net held, spliced into the placed DEF.
# Each round after the first also routes the held nets that the last one left in a violation.
HELD_ROUNDS = 6
$(SP_LAYOUT_DIR)/route.sha: $(SP_LAYOUT_DIR)/9_placed.odb FORCE
	$(call stamp,$(SP_LAYOUT_DIR)/9_placed.def $(SP_LAYOUT_DIR)/route_nets.txt flow/lib/held_route.tcl \
		$(DESIGN_DIR)/setup.tcl tools/tools.mk tools/hooks.tcl,$(THREADS) $(HELD_ROUNDS))

$(SP_LAYOUT_DIR)/9_held.def: $(SP_LAYOUT_DIR)/route.sha
	DESIGN_DIR=$(DESIGN_DIR) HELD_DEF=$(SP_LAYOUT_DIR)/9_placed.def HELD_NETS=$(SP_LAYOUT_DIR)/route_nets.txt \
	HELD_OUT=$@ HELD_ROUTED=$(SP_LAYOUT_DIR)/routed_nets.txt HELD_ROUNDS=$(HELD_ROUNDS) HELD_CELLS='spare_*' HELD_REPORTS=$(SP_LAYOUT_DIR)/reports \
	$(PNR_RUN) flow/lib/held_route.tcl > $(SP_LAYOUT_DIR)/9_held.log 2>&1 || { tail -20 $(SP_LAYOUT_DIR)/9_held.log; exit 1; }

$(SP_LAYOUT_DIR)/9_spliced.def: $(SP_LAYOUT_DIR)/9_held.def scripts/splice_nets.py
	python3 scripts/splice_nets.py $(SP_LAYOUT_DIR)/9_placed.def $(SP_LAYOUT_DIR)/9_held.def \
		--nets $(SP_LAYOUT_DIR)/routed_nets.txt --out $@.new && mv $@.new $@

$(SP_LAYOUT_DIR)/9_routed.def: $(SP_LAYOUT_DIR)/9_placed.odb
	@test -f $@ || { echo "spares: the placement stage ran without SPARE_ROUTE=incremental"; exit 1; }

# The tie nets that the incremental route laid beside critical nets (tie_reroute.txt, written
# with 9_routed.def), routed again under twice the spacing with every other net's wiring held,
# in one round, and spliced back
$(SP_LAYOUT_DIR)/retie.sha: $(SP_LAYOUT_DIR)/9_routed.def FORCE
	$(call stamp,$(SP_LAYOUT_DIR)/9_routed.def $(SP_LAYOUT_DIR)/tie_reroute.txt flow/lib/held_route.tcl \
		scripts/splice_nets.py $(DESIGN_DIR)/setup.tcl tools/tools.mk tools/hooks.tcl,$(THREADS))

$(SP_LAYOUT_DIR)/9_retied.def: $(SP_LAYOUT_DIR)/retie.sha
	@test -f $(SP_LAYOUT_DIR)/tie_reroute.txt || { echo "spares: no tie_reroute.txt beside 9_routed.def"; exit 1; }
	if test -s $(SP_LAYOUT_DIR)/tie_reroute.txt; then \
		DESIGN_DIR=$(DESIGN_DIR) HELD_DEF=$(SP_LAYOUT_DIR)/9_routed.def HELD_NETS=$(SP_LAYOUT_DIR)/tie_reroute.txt \
		HELD_OUT=$(SP_LAYOUT_DIR)/9_retie_held.def HELD_ROUTED=$(SP_LAYOUT_DIR)/retie_nets.txt HELD_ROUNDS=1 \
		HELD_CELLS='spare_*' HELD_REPORTS=$(SP_LAYOUT_DIR)/reports/retie \
		$(PNR_RUN) flow/lib/held_route.tcl > $(SP_LAYOUT_DIR)/9_retie.log 2>&1 || { tail -20 $(SP_LAYOUT_DIR)/9_retie.log; exit 1; }; \
		python3 scripts/splice_nets.py $(SP_LAYOUT_DIR)/9_routed.def $(SP_LAYOUT_DIR)/9_retie_held.def \
			--nets $(SP_LAYOUT_DIR)/retie_nets.txt --out $@.new && mv $@.new $@; \
	else \
		cp $(SP_LAYOUT_DIR)/9_routed.def $@; \
	fi

# Routed database, its checks, timing and the frozen check's exceptions
SP_ROUTED = $(if $(filter incremental,$(SPARE_ROUTE)),$(SP_LAYOUT_DIR)/9_retied.def,$(SP_LAYOUT_DIR)/9_spliced.def)
spare-layout: $(SP_LAYOUT).odb

$(SP_LAYOUT_DIR)/final.sha: $(SP_ROUTED) FORCE
	$(call stamp,$(SP_ROUTED) $(SP_LAYOUT_DIR)/spare_leaves.tsv flow/truss_lse/spares_final.tcl \
		flow/lib/corner_rc.tcl flow/lib/extract.tcl flow/lib/reports.tcl $(SDC_FILES) $(DESIGN_DIR)/setup.tcl \
		tools/tools.mk tools/hooks.tcl,$(THREADS))

$(SP_LAYOUT).odb: $(SP_LAYOUT_DIR)/final.sha
	DESIGN_DIR=$(DESIGN_DIR) ECO_OUT=$(SP_LAYOUT_DIR) ECO_START=$(SH_LAYOUT).odb SPARE_ROUTED=$(SP_ROUTED) \
	$(PNR_RUN) flow/truss_lse/spares_final.tcl > $(SP_LAYOUT_DIR)/9_spares.log 2>&1 || { tail -20 $(SP_LAYOUT_DIR)/9_spares.log; exit 1; }

spare-gds: $(SP_LAYOUT).gds

$(SP_LAYOUT).gds: $(SP_LAYOUT).odb scripts/gds_merge.py
	python3 scripts/gds_merge.py --def $(SP_LAYOUT).def --top $(TOP) \
		--tech $(PLATFORM_DIR)/sg13g2.lyt --lef $(TECH_LEF) $(STD_LEF) $(SRAM_LEFS) \
		--gds $(STD_GDS) $(SRAM_GDS) -o $@ > $(SP_LAYOUT_DIR)/9_gds.log 2>&1 || { tail -20 $(SP_LAYOUT_DIR)/9_gds.log; exit 1; }

spare-check-flow: $(SP_LAYOUT).odb
	python3 scripts/check_flow.py --figures $(SP_LAYOUT_DIR)/reports/9_spares.figures \
		--drc $(SP_LAYOUT_DIR)/reports/9_spares_drc.rpt --pending signoff/pending --design $(TOP)_spares

spare-frozen: $(SP_LAYOUT).odb
	cp $(SP_LAYOUT_DIR)/frozen.toml signoff/$(TOP)_spares.frozen.toml

# Release 1.3 sign-off on the spare layout: the configuration, power and IR of the virus, of
# each BIST group and of each shift pattern, and the project's own checks
SP_CONFIG = signoff/$(TOP)_spares.toml
SP_SIGNOFF_OUT = $(BUILD)/signoff/spares_full

# Variables that point the own checks and the views at the spare layout and its sign-off run
SP_CHECK_VARS = SIGNOFF_OUT=$(SP_SIGNOFF_OUT) LAYOUT_DEF=$(SP_LAYOUT).def GATE_NETLIST=$(SP_LAYOUT).v \
	SHIFT_HOLD_NETLIST=$(SP_LAYOUT).v VIEWS_LAYOUT=$(SP_LAYOUT) VIEWS_SDC_DIR=$(SH_DIR)/constraints \
	CLOCK_SDC_DIR=$(SH_DIR)/constraints AGREEMENT_ODB=$(SP_LAYOUT).odb AGREEMENT_SPEF=$(SP_LAYOUT_DIR)/parasitics \
	AGREEMENT_SDC_DIR=$(SH_DIR)/constraints CHECK_DIR=$(BUILD)/checks_spares SPARE_DEF=$(SP_LAYOUT).def

.PHONY: spare-groups spare-patterns spare-checks spare-floorplan spare-equiv spare-picture spare-extra-rules \
	$(addprefix spare-group-,$(BIST_GROUPS)) $(addprefix spare-pattern-,$(SHIFT_PATTERNS))

# Power and IR of one window on the spare layout: $(1) out folder, $(2) workload, $(3) mode,
# $(4) window name
define spare_window_power
	signoff run $(SP_CONFIG) --only bench,placement,power,ir,goals -D "workload=$(2)" \
		-D power_mode=$(3) -D window_start=$(4)_start_ns -D window_end=$(4)_end_ns --out $(1)
	python3 scripts/check_ir.py --def $(SP_LAYOUT).def --signoff $(1)
endef

spare-groups: $(addprefix spare-group-,$(BIST_GROUPS))

$(addprefix spare-group-,$(BIST_GROUPS)): spare-group-%: $(SP_LAYOUT).gds shift-copy
	$(call spare_window_power,$(BUILD)/signoff/spares_group$*,test=mbist,mbist,bist_group$*)

spare-patterns: $(addprefix spare-pattern-,$(SHIFT_PATTERNS))

$(addprefix spare-pattern-,$(SHIFT_PATTERNS)): spare-pattern-%: $(SP_LAYOUT).gds shift-copy
	$(call spare_window_power,$(BUILD)/signoff/spares_pattern_$*,$(SHIFT_WORKLOAD),shift,shift_$*)

# Placement, chains and settings. The spare flops are on no chain, and the chains keep the
# spread that the 1.1 layout has.
spare-floorplan: $(SP_LAYOUT).odb
	spread=$$(awk '/^registers_(added|removed)/ {sum += $$2} END {print sum + 1}' $(ECO_LAYOUT_DIR)/changes.txt); \
	python3 scripts/check_floorplan.py --spread $$spread $(SP_LAYOUT).def

# The spare layout's netlist against the patched RTL of release 1.2
spare-equiv: $(SP_LAYOUT).odb shift-copy
	$(MAKE) equiv EQUIV_NETLIST=$(SP_LAYOUT).v EQUIV_HINTS=$(SH_DIR)/synth/hints RTL_FILES="$(SH_RTL_FILES)"

# The kit's extra DRC rules, in a run of their own, with no other sign-off beside it: their decks
# run side by side and took about 20 GB
spare-extra-rules: $(SP_LAYOUT).gds shift-copy shift-synth-held
	signoff run signoff/$(TOP)_spares_extra_rules.toml --only drc --out $(BUILD)/signoff/spares_extra_rules

# The own checks on the spare layout, each run even when one before it fails. The window runs go
# two at a time after the others, because each needs about 14 GB in its IR step.
spare-checks: $(SP_LAYOUT).gds shift-copy
	status=0; \
	$(MAKE) -k -j2 spare-check-flow spare-floorplan check-spares check-spares-fault check-floorplan-fault \
		scan-flush scan-flush-unchain-fault reset-x shift-hold-check checks timing-agreement ir-maps views \
		$(SP_CHECK_VARS) || status=1; \
	$(MAKE) -k -j2 spare-patterns spare-groups $(SP_CHECK_VARS) || status=1; \
	exit $$status

# Picture of the spare layout for the README, with a red box round each cluster
spare-picture: $(SP_LAYOUT).odb scripts/picture_marks.py
	PICTURE_DEF=$(SP_LAYOUT).def PICTURE_PNG=$(SP_LAYOUT_DIR)/final_full.png QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit scripts/layout_picture.tcl > $(SP_LAYOUT_DIR)/picture.log 2>&1
	height=$$(identify -format %h $(SP_LAYOUT_DIR)/final_full.png) && \
	eval magick $(SP_LAYOUT_DIR)/final_full.png -fill none -stroke red -strokewidth 5 \
		$$(python3 scripts/picture_marks.py $(SP_LAYOUT_DIR)/spares.tsv --height $$height) -resize 800x runs/final.png
