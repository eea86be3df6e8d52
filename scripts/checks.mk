# Checks of the targets that sign-off does not measure

include tools/xcheck.mk

CHECKS_DIR := build/checks
ROUTED_DEF := $(FLOW_DIR)/11_eco.def
SCAN_DEF := $(FLOW_DIR)/5_scan.def
FINAL_NETLIST := $(FLOW_DIR)/cru_final.v

KIT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
KIT_LEFS := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,fakeregfile_128x64 fakeregfile_32x46 fakeram7_64x256,$(KIT_LEF_DIR)/$(macro).lef)
LEF_ARGS := $(addprefix --lef ,$(KIT_LEFS))
MACRO_MODELS := $(addprefix --macro-model ,$(wildcard macros/*.v))

# Keep what each check prints in the checks folder
run_check = @mkdir -p $(CHECKS_DIR) && set -o pipefail && $(1) 2>&1 | tee $(CHECKS_DIR)/$(2).txt

.PHONY: checks clock-layers vt-mix clock-tree utilization scan-shift reset-xcheck zero-flag-proof floorplan-routed
checks: clock-layers vt-mix clock-tree utilization scan-shift reset-xcheck zero-flag-proof floorplan-routed

# Clock wire by layer, with non-leaf wire below M5 limited to pin access
clock-layers: $(11_eco_STAMP)
	$(call run_check,python3 scripts/clock_layers.py $(ROUTED_DEF) $(LEF_ARGS),clock_layers)

# Threshold voltage mix of the routed layout
vt-mix: $(11_eco_STAMP)
	$(call run_check,python3 scripts/vt_mix.py $(ROUTED_DEF),vt_mix)

# Clock insertion and skew at SS, TT and FF on parasitics extracted from the routed wires, and the registers on port
# paths against the mean arrival in both modes
clock-tree: $(11_eco_STAMP)
	$(call run_check,CLOCK_TREE_DEF=$(ROUTED_DEF) CLOCK_TREE_WORK=$(CHECKS_DIR)/clock_tree \
	    openroad -no_init -exit scripts/clock_tree.tcl,clock_tree)

# Utilization on the floorplan and after routing, and the routed instance count of the 1.2 GHz grade's goal
utilization: $(5_scan_STAMP) $(11_eco_STAMP)
	$(call run_check,python3 scripts/utilization.py --start $(SCAN_DEF) --final $(ROUTED_DEF) $(LEF_ARGS) \
	    --max-instances 110000,utilization)

# Scan shift through the 12 chains of the final netlist, whose lengths differ by at most SCAN_SPREAD flops
SCAN_SPREAD ?= 1
scan-shift: $(11_eco_STAMP)
	$(call run_check,python3 scripts/scan_shift.py $(FINAL_NETLIST) $(LEF_ARGS) $(MACRO_MODELS) \
	    --spread $(SCAN_SPREAD) --work $(CHECKS_DIR)/scan_shift,scan_shift)

# Floorplan, keep-out, pin, orientation, layer and chain rules on the routed layout
floorplan-routed: $(11_eco_STAMP)
	$(call run_check,python3 scripts/check_floorplan.py $(ROUTED_DEF) --chain-spread $(SCAN_SPREAD),floorplan_routed)

# Outputs after a reset from an unknown state, in four states
reset-xcheck:
	$(call run_check,RESET_XCHECK_WORK=$(CHECKS_DIR)/reset_xcheck scripts/reset_xcheck.sh,reset_xcheck)

# Power by class and the free-clock registers' workload activity, from sign-off's power table
SIGNOFF_NAME ?= cru
SIGNOFF_POWER := build/signoff/$(SIGNOFF_NAME)/power
.PHONY: power-classes
power-classes:
	$(call run_check,python3 scripts/power_classes.py --table $(SIGNOFF_POWER)/instances.tsv --netlist $(FINAL_NETLIST) \
	    --activity build/signoff/$(SIGNOFF_NAME)/activity/activity.tcl,power_classes)

# Ten worst setup endpoints at SS and hold endpoints at FF of each mode, from sign-off's timing tables
.PHONY: worst-endpoints
worst-endpoints:
	$(call run_check,python3 scripts/worst_endpoints.py build/signoff/$(SIGNOFF_NAME)/timing,worst_endpoints)

# Proof by induction that the decoded zero flags equal the registered ones of the gated counters before them
.PHONY: zero-flag-proof
zero-flag-proof:
	$(call run_check,scripts/zero_flag_proof.sh $(CHECKS_DIR)/zero_flag_proof,zero_flag_proof)

# Proof by induction that the ring and the map equal their forms before their registers moved into their
# blocks (commit 02d8ea7). The map is proven; the ring's groups do not close within their time limit.
.PHONY: module-equiv-proof
module-equiv-proof:
	$(call run_check,scripts/module_equiv_proof.sh $(CHECKS_DIR)/module_equiv_proof,module_equiv_proof)

# Report of the port paths: the registers that each port reaches, the logic between and how far they sit from the pin
.PHONY: port-paths
port-paths: $(11_eco_STAMP)
	$(call run_check,RESULTS_DIR=$(FLOW_DIR) REPORTS_DIR=$(CHECKS_DIR) FLOW_THREADS=4 $(PNR_CMD) scripts/port_paths.tcl \
	    | grep -v -e '^read ' -e '^\[' -e generated-by,port_paths)
