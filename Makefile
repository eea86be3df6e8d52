# Buncrana-CRU build

include tools/tools.mk

PHYS_REGS ?= 328

# Speed grade that synthesis and layout close: 1200 (833 ps) from release 1.3. The constraints read it as CRU_GRADE;
# sign-off's configurations set it in their modes.
GRADE ?= 1200
export CRU_GRADE := $(GRADE)
CACHE := /var/cache/buncrana-cru/build
SYNTH_DIR := build/synth
FLOW_DIR := build/flow
EQUIV_DIR := build/equiv
SHELL := /bin/bash

RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
CONSTRAINTS := constraints/cru.sdc grade/aging.tcl
FLOW_COMMON := flow/load.tcl flow/config.tcl flow/kit.tcl

# A stage runs again when the content of its inputs changes, whatever their dates.
# Its stamp is named by a digest of its own inputs and of the stage before it.
digest = $(shell { $(foreach file,$(1),echo '$(file)'; cat '$(file)';) echo '$(2)'; } 2>/dev/null | sha256sum | cut -c1-16)

SYNTH_KEY := $(call digest,$(RTL) tools/synth.tcl flow/kit.tcl $(CONSTRAINTS),$(value SYNTH_CMD) PHYS_REGS=$(PHYS_REGS) GRADE=$(GRADE))
SYNTH_STAMP := $(SYNTH_DIR)/stamp.$(SYNTH_KEY)
NETLIST := $(SYNTH_DIR)/cru.v

# Layout stages: name, script, further inputs
STAGES := 1_floorplan 2_pins 3_taps 4_pdn 5_scan 6_global 7_place 8_cts 9_global_route 10_route 11_eco
1_floorplan_SCRIPT := floorplan
2_pins_SCRIPT := pins
2_pins_INPUTS := doc/abstract_1.2_pins.tsv
3_taps_SCRIPT := taps
4_pdn_SCRIPT := pdn
5_scan_SCRIPT := scan_swap
6_global_SCRIPT := global_place
6_global_INPUTS := flow/scan_chains.tcl $(CONSTRAINTS)
7_place_SCRIPT := place
7_place_INPUTS := flow/endpoint_classes.tcl $(CONSTRAINTS)
8_cts_SCRIPT := cts
8_cts_INPUTS := flow/scan_chains.tcl $(CONSTRAINTS)
9_global_route_SCRIPT := global_route
9_global_route_INPUTS := flow/endpoint_classes.tcl tools/trunk_routing.tcl $(CONSTRAINTS)
10_route_SCRIPT := detail_route
10_route_INPUTS := $(CONSTRAINTS)
11_eco_SCRIPT := eco
11_eco_INPUTS := tools/eco_repair.tcl $(CONSTRAINTS)

previous_key := $(SYNTH_KEY)
previous_stamp := $(SYNTH_STAMP)
define stage_rule
$(1)_KEY := $$(call digest,flow/$$($(1)_SCRIPT).tcl $$(FLOW_COMMON) $$($(1)_INPUTS),$$(previous_key) $$(value PNR_CMD) $$(value PNR_ENV))
$(1)_STAMP := $$(FLOW_DIR)/$(1).stamp.$$($(1)_KEY)
$$($(1)_STAMP): $$(previous_stamp) | $$(FLOW_DIR)/reports
	@echo "flow: $(1)"
	@rm -f $$(FLOW_DIR)/$(1).stamp.*
	@RESULTS_DIR=$$(FLOW_DIR) REPORTS_DIR=$$(FLOW_DIR)/reports SYNTH_NETLIST=$$(NETLIST) $$(PNR_ENV) \
	    $$(PNR_CMD) flow/$$($(1)_SCRIPT).tcl > $$(FLOW_DIR)/$(1).log 2>&1 \
	    || { tail -n 30 $$(FLOW_DIR)/$(1).log; echo "flow: $(1) failed, see $$(FLOW_DIR)/$(1).log"; exit 1; }
	@touch $$@
previous_key := $$($(1)_KEY)
previous_stamp := $$($(1)_STAMP)
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(stage))))

# Layout stream of the repaired routing
FINAL_KEY := $(call digest,flow/stream.tcl flow/kit.tcl,$(11_eco_KEY))
FINAL_STAMP := $(FLOW_DIR)/final.stamp.$(FINAL_KEY)
$(FINAL_STAMP): $(11_eco_STAMP)
	@echo "flow: final"
	@rm -f $(FLOW_DIR)/final.stamp.*
	@RESULTS_DIR=$(FLOW_DIR) STREAM_DEF=11_eco.def tclsh flow/stream.tcl > $(FLOW_DIR)/final.log 2>&1 \
	    || { tail -n 30 $(FLOW_DIR)/final.log; echo "flow: final failed, see $(FLOW_DIR)/final.log"; exit 1; }
	@touch $@

.PHONY: all synth floorplan place cts route eco final equiv image image-route image-congestion check-floorplan early clean
all: final

synth: $(SYNTH_STAMP)
floorplan: $(5_scan_STAMP)
place: $(7_place_STAMP)
cts: $(8_cts_STAMP)
route: $(10_route_STAMP)
eco: $(11_eco_STAMP)
final: $(FINAL_STAMP)


$(SYNTH_STAMP): | $(SYNTH_DIR)
	@echo "synth: cru at PHYS_REGS=$(PHYS_REGS)"
	@rm -f $(SYNTH_DIR)/stamp.*
	@$(SYNTH_CMD) $(SYNTH_DIR) $(PHYS_REGS) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; echo "synth: failed, see $(SYNTH_DIR)/synth.log"; exit 1; }
	@$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log || true
	@touch $@

# Functional ECO on the routed layout (11_eco). The change stands as patches in eco/, which make applies to copies of
# rtl/, model/ and tb/, and ECO_CHANGED names the changed registers; synthesis of the patched RTL gives their cones,
# and the ECO stage brings them into the routed database. Release 1.3 carries no patch, so these targets stop at
# eco-src until the next change adds one.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(wildcard rtl/*.sv model/*.sv tb/*.sv)
ECO_SRC_KEY := $(call digest,$(ECO_SOURCES) $(ECO_PATCHES),)
ECO_SRC_STAMP := $(ECO_DIR)/src.stamp.$(ECO_SRC_KEY)
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_CHANGED ?=
ECO_DESIGN ?= eco/design.json
ECO_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_*.lib*) \
    $(MACRO_VIEWS)

$(ECO_SRC_STAMP):
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/, so there is no change to apply"; exit 1; }
	@test -n "$(ECO_CHANGED)" || { echo "eco: ECO_CHANGED names no changed register"; exit 1; }
	@echo "eco: patching copies of rtl, model and tb"
	@rm -rf $(ECO_SRC) $(ECO_DIR)/src.stamp.*
	@mkdir -p $(CACHE) && { test -e build || ln -s $(CACHE) build; } && mkdir -p $(ECO_SRC)
	@cp -r rtl model tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@touch $@

ECO_RTL_KEY := $(call digest,$(RTL) $(ECO_PATCHES),)
ECO_SYNTH_KEY := $(call digest,tools/synth.tcl flow/kit.tcl $(CONSTRAINTS),$(ECO_RTL_KEY) $(value SYNTH_CMD) PHYS_REGS=$(PHYS_REGS))
ECO_SYNTH_STAMP := $(ECO_SYNTH_DIR)/stamp.$(ECO_SYNTH_KEY)
$(ECO_SYNTH_STAMP): $(ECO_SRC_STAMP)
	@echo "eco: synthesis of the patched RTL"
	@rm -f $(ECO_SYNTH_DIR)/stamp.* && mkdir -p $(ECO_SYNTH_DIR)
	@$(SYNTH_CMD) $(ECO_SYNTH_DIR) $(PHYS_REGS) $(ECO_RTL) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; echo "eco: synthesis failed, see $(ECO_SYNTH_DIR)/synth.log"; exit 1; }
	@$(SYNTH_SUMMARY) $(ECO_SYNTH_DIR)/synth.log || true
	@touch $@

# Patched synthesized netlist: the layout's synthesized netlist with the changed registers' input cones of the new
# synthesis, for the ECO configuration's equivalence. The whole new synthesis restructures logic that the patch leaves
# alone, and against the layout's logic release 1.2's proof left 13 reader-delta next states undecided (record 22);
# the project's equivalence (make eco-equiv) proves the ECO layout's netlist against the patched RTL itself.
ECO_PATCHED_KEY := $(call digest,scripts/eco_netlist.py,$(ECO_SYNTH_KEY) $(SYNTH_KEY) $(ECO_CHANGED))
ECO_PATCHED_STAMP := $(ECO_SYNTH_DIR)/patched.stamp.$(ECO_PATCHED_KEY)
$(ECO_PATCHED_STAMP): $(ECO_SYNTH_STAMP) $(SYNTH_STAMP)
	@echo "eco: patched synthesized netlist"
	@rm -f $(ECO_SYNTH_DIR)/patched.stamp.*
	@python3 scripts/eco_netlist.py $(NETLIST) $(ECO_SYNTH_DIR)/cru.v $(ECO_SYNTH_DIR)/registers.tsv \
	    $(ECO_SYNTH_DIR)/cru_patched.v --changed $(ECO_CHANGED) --liberty $(ECO_LIBERTY) \
	    --report $(ECO_SYNTH_DIR)/patched_changes.tsv > $(ECO_SYNTH_DIR)/patched.log 2>&1 \
	    || { cat $(ECO_SYNTH_DIR)/patched.log; exit 1; }
	@cat $(ECO_SYNTH_DIR)/patched.log
	@touch $@

# Target netlist: the routed netlist with the changed registers' cones of the new synthesis
ECO_TARGET_KEY := $(call digest,scripts/eco_netlist.py,$(ECO_SYNTH_KEY) $(11_eco_KEY) $(ECO_CHANGED))
ECO_TARGET_STAMP := $(ECO_FLOW_DIR)/target.stamp.$(ECO_TARGET_KEY)
$(ECO_TARGET_STAMP): $(ECO_SYNTH_STAMP) $(11_eco_STAMP)
	@echo "eco: target netlist"
	@rm -f $(ECO_FLOW_DIR)/target.stamp.* && mkdir -p $(ECO_FLOW_DIR)/reports
	@python3 scripts/eco_netlist.py $(FLOW_DIR)/cru_final.v $(ECO_SYNTH_DIR)/cru.v $(ECO_SYNTH_DIR)/registers.tsv \
	    $(ECO_FLOW_DIR)/target.v --changed $(ECO_CHANGED) --liberty $(ECO_LIBERTY) \
	    --report $(ECO_FLOW_DIR)/target_changes.tsv > $(ECO_FLOW_DIR)/target.log 2>&1 \
	    || { cat $(ECO_FLOW_DIR)/target.log; exit 1; }
	@cat $(ECO_FLOW_DIR)/target.log
	@touch $@

# The ECO stage on 11_eco's database, and its layout stream
ECO_STAGE_KEY := $(call digest,flow/functional_eco.tcl $(FLOW_COMMON) tools/eco_update.tcl tools/eco_functional_repair.tcl $(CONSTRAINTS),$(ECO_TARGET_KEY) $(value PNR_CMD) $(value PNR_ENV) $(value ECO_ENV))
ECO_STAGE_STAMP := $(ECO_FLOW_DIR)/12_functional_eco.stamp.$(ECO_STAGE_KEY)
$(ECO_STAGE_STAMP): $(ECO_TARGET_STAMP)
	@echo "eco: 12_functional_eco"
	@rm -f $(ECO_FLOW_DIR)/12_functional_eco.stamp.*
	@RESULTS_DIR=$(ECO_FLOW_DIR) REPORTS_DIR=$(ECO_FLOW_DIR)/reports ECO_START=$(FLOW_DIR)/11_eco.odb \
	    ECO_TARGET=$(ECO_FLOW_DIR)/target.v ECO_CHANGES=$(ECO_FLOW_DIR)/target_changes.tsv $(PNR_ENV) $(ECO_ENV) \
	    $(PNR_CMD) flow/functional_eco.tcl > $(ECO_FLOW_DIR)/12_functional_eco.log 2>&1 \
	    || { tail -n 30 $(ECO_FLOW_DIR)/12_functional_eco.log; echo "eco: stage failed, see $(ECO_FLOW_DIR)/12_functional_eco.log"; exit 1; }
	@grep '^eco: [0-9]* cells added' $(ECO_FLOW_DIR)/12_functional_eco.log
	@touch $@

ECO_FINAL_KEY := $(call digest,flow/stream.tcl flow/kit.tcl,$(ECO_STAGE_KEY))
ECO_FINAL_STAMP := $(ECO_FLOW_DIR)/final.stamp.$(ECO_FINAL_KEY)
$(ECO_FINAL_STAMP): $(ECO_STAGE_STAMP)
	@echo "eco: final"
	@rm -f $(ECO_FLOW_DIR)/final.stamp.*
	@RESULTS_DIR=$(ECO_FLOW_DIR) STREAM_DEF=12_functional_eco.def tclsh flow/stream.tcl > $(ECO_FLOW_DIR)/final.log 2>&1 \
	    || { tail -n 30 $(ECO_FLOW_DIR)/final.log; echo "eco: final failed, see $(ECO_FLOW_DIR)/final.log"; exit 1; }
	@touch $@

.PHONY: eco-src eco-synth eco-route eco-final eco-check-flow eco-equiv eco-bench eco-checks
eco-src: $(ECO_SRC_STAMP)
eco-synth: $(ECO_SYNTH_STAMP) $(ECO_PATCHED_STAMP)
eco-route: $(ECO_STAGE_STAMP) $(ECO_PATCHED_STAMP)
eco-final: $(ECO_FINAL_STAMP) $(ECO_PATCHED_STAMP)

# The ECO's routed layout against the pending list, and its final netlist against the patched RTL
eco-check-flow: $(ECO_STAGE_STAMP)
	python3 scripts/check_flow.py $(ECO_FLOW_DIR)/12_functional_eco.log $(ECO_FLOW_DIR)/reports/functional_eco_drc.rpt \
	    $(ECO_FLOW_DIR)/reports/functional_eco_limits.rpt
eco-equiv: $(ECO_STAGE_STAMP)
	@EQUIV_DESIGN=$(ECO_DESIGN) $(EQUIV_CMD) $(ECO_SYNTH_DIR) $(ECO_FLOW_DIR)/cru_final.v $(ECO_DIR)/equiv

# The patched testbench on the patched RTL at the other sizes
eco-bench: $(ECO_SRC_STAMP)
	BENCH_SRC=$(ECO_SRC) BENCH_BUILD=$(ECO_DIR)/bench/192 scripts/bench.sh verilator 192
	BENCH_SRC=$(ECO_SRC) BENCH_BUILD=$(ECO_DIR)/bench/384 scripts/bench.sh verilator 384 "+test=capacity" "+test=stress +seed=5"

# Picture of the ECO layout with the added cells marked
.PHONY: eco-image
eco-image: runs/cru_eco.png
runs/cru_eco.png: $(ECO_STAGE_STAMP)
	@mkdir -p runs
	IMAGE_DEF=$(ECO_FLOW_DIR)/12_functional_eco.def IMAGE_FILE=$(ECO_FLOW_DIR)/12_functional_eco.png \
	    IMAGE_MARK=$(ECO_FLOW_DIR)/reports/functional_eco_changes.tsv $(VIEW_CMD) flow/image.tcl \
	    > $(ECO_FLOW_DIR)/image.log 2>&1 < /dev/null
	$(PALETTE_CMD) $(ECO_FLOW_DIR)/12_functional_eco.png $@

# The project's checks on the ECO layout. New flops join the chains where they land, so the chains may differ by up to
# ten flops.
ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_CHECK_VARS := ROUTED_DEF=$(ECO_FLOW_DIR)/12_functional_eco.def FINAL_NETLIST=$(ECO_FLOW_DIR)/cru_final.v \
    CHECKS_DIR=$(ECO_CHECKS_DIR) RESET_XCHECK_SRC=$(ECO_SRC) SCAN_SPREAD=10 SIGNOFF_NAME=cru_eco
eco-checks: $(ECO_STAGE_STAMP)
	$(MAKE) -k checks eco-check-floorplan $(ECO_CHECK_VARS)

# The floorplan check on the routed ECO layout, with the chains' allowed spread
.PHONY: eco-check-floorplan
eco-check-floorplan: $(ECO_STAGE_STAMP)
	@mkdir -p $(ECO_CHECKS_DIR) && set -o pipefail && \
	    python3 scripts/check_floorplan.py $(ECO_FLOW_DIR)/12_functional_eco.def --chain-spread 10 \
	    2>&1 | tee $(ECO_CHECKS_DIR)/check_floorplan.txt

# Final netlist against the RTL
equiv: $(11_eco_STAMP)
	@$(EQUIV_CMD) $(SYNTH_DIR) $(FLOW_DIR)/cru_final.v $(EQUIV_DIR)

# Equivalence of the synthesized netlist with release 1.0.1's RTL
EQUIV_RELEASE ?= df09a55
.PHONY: equiv-release
equiv-release: $(SYNTH_STAMP)
	@$(EQUIV_RELEASE_CMD) $(EQUIV_RELEASE) $(SYNTH_DIR) build/equiv_release

# Picture of the placed layout
image: runs/cru_place.png
runs/cru_place.png: $(7_place_STAMP)
	@mkdir -p runs
	IMAGE_DEF=$(FLOW_DIR)/7_place.def IMAGE_FILE=$(FLOW_DIR)/7_place.png $(VIEW_CMD) flow/image.tcl > $(FLOW_DIR)/image.log 2>&1
	$(PALETTE_CMD) $(FLOW_DIR)/7_place.png $@

# Picture of the routed layout, with the M7 wires over the cells
image-route: runs/cru_route.png
runs/cru_route.png: $(11_eco_STAMP)
	@mkdir -p runs
	IMAGE_DEF=$(FLOW_DIR)/11_eco.def IMAGE_FILE=$(FLOW_DIR)/11_eco.png IMAGE_LAYERS="M7" $(VIEW_CMD) flow/image.tcl > $(FLOW_DIR)/image_route.log 2>&1
	$(PALETTE_CMD) $(FLOW_DIR)/11_eco.png $@

# Picture of global-routing congestion on the placed layout
image-congestion: runs/cru_congestion.png
runs/cru_congestion.png: $(7_place_STAMP)
	@mkdir -p runs
	IMAGE_DEF=$(FLOW_DIR)/7_place.def IMAGE_FILE=$(FLOW_DIR)/7_place_congestion.png $(VIEW_CMD) -threads 4 \
	    flow/congestion_image.tcl > $(FLOW_DIR)/image_congestion.log 2>&1 < /dev/null
	$(PALETTE_CMD) $(FLOW_DIR)/7_place_congestion.png $@

# Floorplan, keep-out, pin, orientation, layer and chain rules on the placed layout
check-floorplan: $(7_place_STAMP)
	python3 scripts/check_floorplan.py $(FLOW_DIR)/7_place.def

# Constraints and taps before routing
early: $(7_place_STAMP) macro-views
	$(SIGNOFF_CMD) run signoff/cru.toml --early $(FLOW_DIR)/7_place.def

# Build folders live in the cache, reached through the build link
$(SYNTH_DIR) $(FLOW_DIR)/reports:
	@mkdir -p $(CACHE)
	@test -e build || ln -s $(CACHE) build
	@mkdir -p $@

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(EQUIV_DIR)

# Testbench at the delivered size, on the 192-register build (allocation rule), on the plan's 384 (allocation cap)
# and on 512 (the picker's longest class)
.PHONY: bench bench-sim
bench:
	scripts/bench.sh verilator default
	scripts/bench.sh verilator 192
	scripts/bench.sh verilator 384 "+test=capacity" "+test=stress +seed=5"
	scripts/bench.sh verilator 512 "+test=fairness"

bench-sim:
	scripts/bench.sh simulator default
	scripts/bench.sh simulator 192

# SRAM timing views for sign-off, without the kit's placeholder power
MACRO_VIEWS := $(foreach macro,fakeregfile_128x64 fakeregfile_32x46 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
.PHONY: macro-views
macro-views: build-link
	python3 flow/macro_views.py build/kit $(MACRO_VIEWS)

# The macro views' timing comparison, on a copy that matches and on two that do not
.PHONY: macro-views-cases
macro-views-cases:
	python3 flow/macro_views.py --compare tests/cases/macro_views/kit.lib tests/cases/macro_views/copy_good.lib
	! python3 flow/macro_views.py --compare tests/cases/macro_views/kit.lib tests/cases/macro_views/copy_changed_table.lib
	! python3 flow/macro_views.py --compare tests/cases/macro_views/kit.lib tests/cases/macro_views/copy_lost_arc.lib

# Routed layout against the pending list: router violations and negative slack
.PHONY: check-flow ci signoff build-link
check-flow: $(11_eco_STAMP)
	python3 scripts/check_flow.py $(FLOW_DIR)/11_eco.log $(FLOW_DIR)/reports/eco_drc.rpt $(FLOW_DIR)/reports/eco_limits.rpt

# The routed layout check on a clean case and on one with a pin over its slew limit
.PHONY: zero-flag-proof-cases
zero-flag-proof-cases:
	! scripts/zero_flag_proof.sh --mutant build/checks/zero_flag_mutant

.PHONY: worst-endpoints-cases
worst-endpoints-cases:
	python3 scripts/worst_endpoints.py tests/cases/worst_endpoints/good --modes func
	! python3 scripts/worst_endpoints.py tests/cases/worst_endpoints/bad --modes func

.PHONY: power-classes-cases
power-classes-cases:
	tests/cases/power_classes/run.sh

.PHONY: check-flow-cases
check-flow-cases:
	python3 scripts/check_flow.py tests/cases/check_flow/eco_report.txt tests/cases/check_flow/drc_clean.rpt \
	    tests/cases/check_flow/limits_clean.rpt --pending /dev/null
	! python3 scripts/check_flow.py tests/cases/check_flow/eco_report.txt tests/cases/check_flow/drc_clean.rpt \
	    tests/cases/check_flow/limits_violated.rpt --pending /dev/null

# The build link, before anything writes under build/
build-link:
	@mkdir -p $(CACHE)
	@test -e build || ln -s $(CACHE) build

# Hand-made mutants of the stall release against the testbench, and the list check's failing case
.PHONY: hand-mutants hand-mutants-cases
hand-mutants: build-link
	@mkdir -p $(CHECKS_DIR) && set -o pipefail && \
	    python3 scripts/hand_mutants.py --work build/hand_mutants --jobs 6 --threads 2 2>&1 | tee $(CHECKS_DIR)/hand_mutants.txt
hand-mutants-cases: build-link
	python3 scripts/hand_mutants.py --check-only --work build/hand_mutants_cases
	! python3 scripts/hand_mutants.py --check-only --list tests/cases/hand_mutants/missing_text.tsv \
	    --work build/hand_mutants_cases

# Release 1.2's RTL and this one side by side on the testbench's stimulus, every output compared in every cycle: a
# short set, the long set of the whole sign-off, and the failing cases
.PHONY: diff-sim-short diff-sim-long diff-sim-cases
diff-sim-short: build-link
	scripts/diff_sim.sh --short --build build/diff_sim/short
diff-sim-long: build-link
	$(call run_check,scripts/diff_sim.sh --long --build build/diff_sim/long,diff_sim_long)
diff-sim-cases: build-link
	tests/cases/diff_sim/run.sh

# Hand-off abstract against release 1.2's pins, and the check's cases
.PHONY: abstract-compare abstract-compare-cases
abstract-compare: views
	$(call run_check,python3 scripts/compare_abstract.py compare $(VIEWS_DIR)/cru.lef doc/abstract_1.2_pins.tsv \
	    --notes doc/integration.rst,abstract_compare)
abstract-compare-cases:
	tests/cases/compare_abstract/run.sh

# Continuous integration: sign-off's function checks on both grades, the testbench at the other sizes, the flow at
# full size through routing, equivalence, early sign-off, the floorplan rules and the failing cases of own checks
ci: build-link macro-views macro-views-cases check-flow-cases power-classes-cases worst-endpoints-cases zero-flag-proof-cases \
    hand-mutants-cases abstract-compare-cases diff-sim-cases
	@status=0; \
	$(SIGNOFF_CMD) run signoff/cru_1200mhz.toml --only lock,design,bench,mutants --out build/signoff/ci -j 4 \
	    > build/signoff_ci.log 2>&1 & \
	$(SIGNOFF_CMD) run signoff/cru.toml --only lock,design,bench --out build/signoff/ci-1100 -j 4 \
	    > build/signoff_ci-1100.log 2>&1 & \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	cat build/signoff_ci.log build/signoff_ci-1100.log; \
	exit $$status
	@status=0; \
	scripts/bench.sh verilator 192 > build/bench_192.log 2>&1 & \
	scripts/bench.sh verilator 384 "+test=capacity" "+test=stress +seed=5" > build/bench_384.log 2>&1 & \
	scripts/bench.sh verilator 512 "+test=fairness" > build/bench_512.log 2>&1 & \
	scripts/bench.sh verilator default "+test=fairness" > build/bench_default.log 2>&1 & \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	cat build/bench_192.log build/bench_384.log build/bench_512.log build/bench_default.log; \
	exit $$status
	$(MAKE) final
	$(MAKE) check-flow
	$(MAKE) equiv
	$(SIGNOFF_CMD) run signoff/cru_1200mhz.toml --early $(FLOW_DIR)/7_place.def --out build/signoff/ci-early
	$(MAKE) check-floorplan
	$(MAKE) views-cases
	$(MAKE) diff-sim-short

# Whole sign-off from a clean checkout: the layout and its stream, sign-off of both grades with --record, then the
# project's own checks of the targets that sign-off does not measure and the hand-off views at both grades. The
# verdicts are make's exit status; the own checks and views still run after a failed verdict. The two runs go one
# after the other, because side by side at six cores each they took the machine's 47 GB and one was killed.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?= --record
SIGNOFF_NAMES := cru_1200mhz cru
signoff: build-link macro-views final
	@rm -f build/signoff_failed.txt
	@for name in $(SIGNOFF_NAMES); do \
	    $(SIGNOFF_CMD) run signoff/$$name.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff_$$name.log 2>&1 \
	        || echo "the sign-off run of $$name" >> build/signoff_failed.txt; \
	    echo "signoff: $$name"; tail -n 3 build/signoff_$$name.log; \
	done
	@$(MAKE) -k checks hand-mutants diff-sim-long || echo "own checks" >> build/signoff_failed.txt
	@for name in $(SIGNOFF_NAMES); do \
	    $(MAKE) -k power-classes worst-endpoints SIGNOFF_NAME=$$name CHECKS_DIR=build/checks/$$name \
	        || echo "reports of $$name" >> build/signoff_failed.txt; \
	done
	@$(MAKE) -k views views-check views-arcs abstract-compare || echo "views" >> build/signoff_failed.txt
	@if test -s build/signoff_failed.txt; then echo "signoff: failed:"; cat build/signoff_failed.txt; exit 1; fi

include scripts/checks.mk

# Hand-off views, with every report of the project's checks on the same layout. A check that fails still leaves its
# report.
VIEW_REPORTS := clock_layers vt_mix utilization clock_tree
include flow/views.mk
$(VIEW_CHECKS_DIR)/%.txt: $(VIEW_STAGE_STAMP)
	-$(MAKE) $(subst _,-,$*) $(VIEW_CHECK_VARS)
