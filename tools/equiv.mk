# Equivalence of a netlist of the flow with the RTL (eqcheck)

EQUIV_NETLIST ?= $(FLOW_DIR)/6_final.v
EQUIV_NAME ?= $(notdir $(basename $(EQUIV_NETLIST)))
EQUIV_DIR = $(BUILD)/equiv
EQUIV_HINTS ?= $(SYNTH_DIR)/hints
EQUIV_THREADS = 2
EQUIV_WALL_S ?= 2400
EQUIV_LIBS = $(STD_LIB_SLOW) $(SRAM_LIBS_SLOW)

# Functional mode, and the scan outputs that the RTL ties low
EQUIV_CONSTANTS = scan_en=0 test_mode=0
EQUIV_DROPPED_PORTS = scan_out

# Empty for the proof from any start state. Naming the resets (rst_core_n=0 rst_pix_n=0) weakens
# the claim to states after reset, but lets the checker show a difference where it otherwise ends
# with no answer.
EQUIV_RESET ?=

.PHONY: equiv equiv-fault

# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs
# in the resolved run folder with its inputs in in/. Only its exit 0 passes; 2 is no answer.
equiv:
	@test -f $(EQUIV_NETLIST) || { echo "equivalence: no netlist $(EQUIV_NETLIST)"; exit 1; }
	@test -f $(EQUIV_HINTS)/hints.lec || { echo "equivalence: no synthesis hints in $(EQUIV_HINTS)"; exit 1; }
	@test -n "$(RTL_FILES)" || { echo "equivalence: no RTL files: design.json is missing"; exit 1; }
	@mkdir -p $(EQUIV_DIR)
	@set -e; run=$$(readlink -f $(EQUIV_DIR))/$(EQUIV_NAME); \
	rm -rf $$run; mkdir -p $$run/in; \
	sha256sum $(EQUIV_NETLIST) > $$run/netlist.sha256; \
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(EQUIV_DROPPED_PORTS)) \
		--threads $(EQUIV_THREADS) --findings $$run/in/ref.findings -o $$run/in/ref.v $(RTL_FILES) \
		> $$run/ref.log 2>&1 || { tail -20 $$run/ref.log; exit 1; }; \
	if grep -q '^stop' $$run/in/ref.findings; then grep '^stop' $$run/in/ref.findings; exit 1; fi; \
	python3 tools/equiv/drop_ports.py --top $(TOP) $(addprefix --port ,$(EQUIV_DROPPED_PORTS)) \
		$(EQUIV_NETLIST) $$run/in/net.v; \
	python3 tools/equiv/write_job.py --design design.json --liberty $(EQUIV_LIBS) \
		--hints $$(readlink -f $(EQUIV_HINTS)) --constant $(EQUIV_CONSTANTS) $(if $(EQUIV_RESET),--reset $(EQUIV_RESET)) \
		--wall $(EQUIV_WALL_S) --threads $(EQUIV_THREADS) $$run/job.yaml; \
	echo "equivalence: $(EQUIV_NETLIST) against the RTL in $$run"; \
	cd $$run; start=$$(date +%s); \
	code=0; $(EQUIV_RUN) job.yaml > eqcheck.out 2>&1 || code=$$?; \
	echo $$code > exit_code; echo "$$(( $$(date +%s) - start )) s" > wall_time; \
	grep -h 'Verdict:' eqcheck.out || tail -20 eqcheck.out; \
	echo "equivalence: exit $$code after $$(cat wall_time)"; \
	test $$code -eq 0

# One NAND2 of a copy of the netlist becomes a NOR2. This passes when the proof of the copy
# fails with a verdict, either a difference (1) or no answer (2), and fails on a pass or on an
# input or setup the checker refused.
EQUIV_FAULT_NETLIST = $(EQUIV_DIR)/fault_netlist/$(notdir $(EQUIV_NETLIST))

equiv-fault:
	@test -f $(EQUIV_NETLIST) || { echo "equivalence: no netlist $(EQUIV_NETLIST)"; exit 1; }
	@mkdir -p $(dir $(EQUIV_FAULT_NETLIST))
	python3 tools/equiv/plant_fault.py --cell sg13g2_nand2_1 --into sg13g2_nor2_1 \
		$(EQUIV_NETLIST) $(EQUIV_FAULT_NETLIST)
	@if $(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(EQUIV_FAULT_NETLIST) EQUIV_NAME=fault; then \
		echo "equivalence: the planted fault passed the proof"; exit 1; fi
	@code=$$(cat $(EQUIV_DIR)/fault/exit_code 2>/dev/null); \
	case "$$code" in 1|2) echo "equivalence: the planted fault fails the proof with exit $$code";; \
		*) echo "equivalence: the proof of the planted fault did not run (exit $$code)"; exit 1;; esac
