# Release 1.1 sign-off on the ECO layout: the ECO configuration, power and IR of each BIST
# group's window, and the project's own checks

ECO_CONFIG = signoff/$(TOP)_bist_groups.toml
ECO_LAYOUT = $(ECO_LAYOUT_DIR)/7_eco
ECO_SIGNOFF_OUT = $(BUILD)/signoff/eco_full
BIST_GROUPS = 0 1 2 3 4

# Variables that point the own checks and the views at the ECO layout and its sign-off run
ECO_CHECK_VARS = SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) LAYOUT_DEF=$(ECO_LAYOUT).def GATE_NETLIST=$(ECO_LAYOUT).v \
	VIEWS_LAYOUT=$(ECO_LAYOUT) AGREEMENT_ODB=$(ECO_LAYOUT).odb AGREEMENT_SPEF=$(ECO_LAYOUT_DIR)/parasitics \
	CHECK_DIR=$(BUILD)/checks_eco

.PHONY: bist-groups $(addprefix bist-group-,$(BIST_GROUPS)) eco-checks eco-floorplan eco-equiv

# Power and IR of one group's window of the BIST run, against the virus power by the
# configuration's goal, and IR at 1.25 times the group's power by our own check. The goals need
# every figure that they name, so the bench and placement checks run too.
bist-groups: $(addprefix bist-group-,$(BIST_GROUPS))

$(addprefix bist-group-,$(BIST_GROUPS)): bist-group-%: $(ECO_LAYOUT).gds eco-copy
	signoff run $(ECO_CONFIG) --only bench,placement,power,ir,goals -D workload=test=mbist -D power_mode=mbist \
		-D window_start=bist_group$*_start_ns -D window_end=bist_group$*_end_ns --out $(BUILD)/signoff/eco_group$*
	python3 scripts/check_ir.py --def $(ECO_LAYOUT).def --signoff $(BUILD)/signoff/eco_group$*

# Placement, chains and settings of the ECO layout against the floorplan and scan targets. The
# ECO puts each new register on its nearest chain and takes the dropped ones out, so the chains
# may differ by that many more flops than the stitch's one.
eco-floorplan: $(ECO_LAYOUT).odb
	spread=$$(awk '/^registers_(added|removed)/ {sum += $$2} END {print sum + 1}' $(ECO_LAYOUT_DIR)/changes.txt); \
	python3 scripts/check_floorplan.py --spread $$spread $(ECO_LAYOUT).def

# The ECO netlist against the patched RTL
eco-equiv: $(ECO_LAYOUT).odb eco-copy
	$(MAKE) equiv EQUIV_NETLIST=$(ECO_LAYOUT).v EQUIV_HINTS=$(ECO_DIR)/synth/hints RTL_FILES="$(ECO_RTL_FILES)"

# The own checks on the ECO layout, each run even when one before it fails. The group runs go
# one at a time after the others, because each needs about 14 GB in its IR step.
eco-checks: $(ECO_LAYOUT).gds eco-copy
	status=0; \
	$(MAKE) -k -j2 eco-check-flow eco-floorplan scan-flush reset-x checks timing-agreement ir-maps views \
		$(ECO_CHECK_VARS) || status=1; \
	$(MAKE) -k bist-groups $(ECO_CHECK_VARS) || status=1; \
	exit $$status

# Picture of the ECO layout for the README
.PHONY: eco-picture
eco-picture: $(ECO_LAYOUT).odb
	PICTURE_DEF=$(ECO_LAYOUT).def PICTURE_PNG=$(ECO_LAYOUT_DIR)/final_full.png QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit scripts/layout_picture.tcl > $(ECO_LAYOUT_DIR)/picture.log 2>&1
	magick $(ECO_LAYOUT_DIR)/final_full.png -resize 800x runs/final.png
