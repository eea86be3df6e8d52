# Hand-off views of the routed block

# Release 1.3's routed layout (11_eco), with timing models and constraints at both speed grades. Releases 1.1 and
# 1.2 build their views from their own release commits.
VIEW_STAGE := 11_eco
VIEW_STAGE_KEY := $(11_eco_KEY)
VIEW_STAGE_STAMP := $(11_eco_STAMP)
VIEW_FINAL_KEY := $(FINAL_KEY)
VIEW_FINAL_STAMP := $(FINAL_STAMP)
VIEW_FLOW_DIR := $(FLOW_DIR)
VIEW_TOP_RTL := rtl/cru.sv
VIEW_CHECK_VARS :=
VIEWS_DIR := build/views
VIEWS_WORK := build/views_work
VIEW_CHECKS_DIR := build/checks
VIEW_GRADES := 1200 1100
VIEWS_THREADS ?= 4
VIEW_CORNERS := SS FF
VIEW_MODES := func shift
VIEW_CHECKS := clock_layers vt_mix utilization clock_tree
VIEW_SCRIPT := flow/views.tcl $(FLOW_COMMON)

# Constraints of the timing models, read with SDC_TIMING_VIEW=1
VIEW_SDC ?= constraints/cru.sdc

# Commit of the work tree, marked dirty when it holds changes
views_commit = $(shell git rev-parse --short HEAD)$(shell test -z "$$(git status --porcelain)" || echo -dirty)

# A view's stamp holds the line that its header carries: where it came from and its key
views_origin = commit $(views_commit), $(1), view key $(2)

# One session of the views script: name, view, file, further settings.
# The header line is taken from the stamp under construction.
view_session = VIEW=$(2) VIEW_FILE=$(3) VIEW_HEADER="Buncrana-CRU $(notdir $(3)): $$(cat $@.part)" $(4) \
    RESULTS_DIR=$(VIEW_FLOW_DIR) REPORTS_DIR=$(VIEWS_WORK) FLOW_THREADS=$(VIEWS_THREADS) VIEW_STAGE=$(VIEW_STAGE) \
    /usr/bin/time -f "views: $(1) took %e s, peak %M kB" -o $(VIEWS_WORK)/$(1).time \
    $(PNR_CMD) flow/views.tcl > $(VIEWS_WORK)/$(1).log 2>&1 \
    || { tail -n 30 $(VIEWS_WORK)/$(1).log; echo "views: $(1) failed, see $(VIEWS_WORK)/$(1).log"; exit 1; }; \
    cat $(VIEWS_WORK)/$(1).time

# Copy a file into the views with a header line in the given comment marker
view_copy = { echo "$(1) Buncrana-CRU $(notdir $(3)): $$(cat $@.part)"; cat $(2); } > $(3).part && mv $(3).part $(3)

VIEW_NAMES :=

# LEF abstract
VIEW_lef_FILE := cru.lef
VIEW_lef_KEY := $(call digest,$(VIEW_SCRIPT),$(VIEW_STAGE_KEY) $(value PNR_CMD) lef)
VIEW_lef_STAMP := $(VIEWS_WORK)/lef.stamp.$(VIEW_lef_KEY)
VIEW_NAMES += lef
$(VIEW_lef_STAMP): $(VIEW_STAGE_STAMP) | $(VIEWS_DIR) $(VIEWS_WORK)
	@echo "views: LEF abstract"
	@rm -f $(VIEWS_WORK)/lef.stamp.*
	@echo "$(call views_origin,layout $(VIEW_STAGE) $(VIEW_STAGE_KEY),$(VIEW_lef_KEY))" > $@.part
	@$(call view_session,lef,abstract,$(VIEWS_DIR)/cru.lef)
	@mv $@.part $@

# Timing models, one grade and corner a session: with both corners loaded the fast model takes the slow clock-to-output
define model_rule
VIEW_lib_$(1)_$(2)_FILE := cru_$(1)_$(2).lib
VIEW_lib_$(1)_$(2)_KEY := $$(call digest,$$(VIEW_SCRIPT) $$(CONSTRAINTS) $$(VIEW_SDC),$$(VIEW_STAGE_KEY) $$(value PNR_CMD) lib $(1) $(2))
VIEW_lib_$(1)_$(2)_STAMP := $$(VIEWS_WORK)/lib_$(1)_$(2).stamp.$$(VIEW_lib_$(1)_$(2)_KEY)
VIEW_NAMES += lib_$(1)_$(2)
$$(VIEW_lib_$(1)_$(2)_STAMP): $$(VIEW_STAGE_STAMP) | $$(VIEWS_DIR) $$(VIEWS_WORK)
	@echo "views: timing model of the $(1) MHz grade at $(2)"
	@rm -f $$(VIEWS_WORK)/lib_$(1)_$(2).stamp.*
	@echo "$$(call views_origin,layout $$(VIEW_STAGE) $$(VIEW_STAGE_KEY) at $(2) in func mode of the $(1) MHz grade from $$(VIEW_SDC),$$(VIEW_lib_$(1)_$(2)_KEY))" > $$@.part
	@$$(call view_session,lib_$(1)_$(2),model,$$(VIEWS_DIR)/cru_$(1)_$(2).lib,CRU_GRADE=$(1) VIEW_CORNER=$(2) VIEW_SDC=$$(VIEW_SDC))
	@mv $$@.part $$@
endef
$(foreach grade,$(VIEW_GRADES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call model_rule,$(grade),$(corner)))))

# Constraints of each grade and mode, as sign-off reads them
define constraints_rule
VIEW_sdc_$(1)_$(2)_FILE := cru_$(1)_$(2).sdc
VIEW_sdc_$(1)_$(2)_KEY := $$(call digest,$$(VIEW_SCRIPT) $$(CONSTRAINTS),$$(VIEW_STAGE_KEY) $$(value PNR_CMD) sdc $(1) $(2))
VIEW_sdc_$(1)_$(2)_STAMP := $$(VIEWS_WORK)/sdc_$(1)_$(2).stamp.$$(VIEW_sdc_$(1)_$(2)_KEY)
VIEW_NAMES += sdc_$(1)_$(2)
$$(VIEW_sdc_$(1)_$(2)_STAMP): $$(VIEW_STAGE_STAMP) | $$(VIEWS_DIR) $$(VIEWS_WORK)
	@echo "views: constraints of $(2) mode of the $(1) MHz grade"
	@rm -f $$(VIEWS_WORK)/sdc_$(1)_$(2).stamp.*
	@echo "$$(call views_origin,layout $$(VIEW_STAGE) $$(VIEW_STAGE_KEY) in $(2) mode of the $(1) MHz grade,$$(VIEW_sdc_$(1)_$(2)_KEY))" > $$@.part
	@$$(call view_session,sdc_$(1)_$(2),constraints,$$(VIEWS_DIR)/cru_$(1)_$(2).sdc,CRU_GRADE=$(1) VIEW_MODE=$(2))
	@mv $$@.part $$@
endef
$(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),$(eval $(call constraints_rule,$(grade),$(mode)))))

# Layout stream. GDS has no comment, so its origin stands in the manifest only.
VIEW_gds_FILE := cru.gds
VIEW_gds_KEY := $(call digest,,$(VIEW_FINAL_KEY) gds)
VIEW_gds_STAMP := $(VIEWS_WORK)/gds.stamp.$(VIEW_gds_KEY)
VIEW_NAMES += gds
$(VIEW_gds_STAMP): $(VIEW_FINAL_STAMP) | $(VIEWS_DIR) $(VIEWS_WORK)
	@echo "views: GDS"
	@rm -f $(VIEWS_WORK)/gds.stamp.*
	@echo "$(call views_origin,stream $(VIEW_FINAL_KEY) of layout $(VIEW_STAGE) $(VIEW_STAGE_KEY),$(VIEW_gds_KEY))" > $@.part
	@cp $(VIEW_FLOW_DIR)/cru.gds $(VIEWS_DIR)/cru.gds.part && mv $(VIEWS_DIR)/cru.gds.part $(VIEWS_DIR)/cru.gds
	@mv $@.part $@

# Scan-inserted netlist and parasitics of the routed block
VIEW_netlist_FILE := cru.v
VIEW_netlist_KEY := $(call digest,,$(VIEW_STAGE_KEY) netlist)
VIEW_netlist_STAMP := $(VIEWS_WORK)/netlist.stamp.$(VIEW_netlist_KEY)
VIEW_NAMES += netlist
$(VIEW_netlist_STAMP): $(VIEW_STAGE_STAMP) | $(VIEWS_DIR) $(VIEWS_WORK)
	@echo "views: netlist"
	@rm -f $(VIEWS_WORK)/netlist.stamp.*
	@echo "$(call views_origin,layout $(VIEW_STAGE) $(VIEW_STAGE_KEY),$(VIEW_netlist_KEY))" > $@.part
	@$(call view_copy,//,$(VIEW_FLOW_DIR)/cru_final.v,$(VIEWS_DIR)/cru.v)
	@mv $@.part $@

VIEW_spef_FILE := cru.spef
VIEW_spef_KEY := $(call digest,,$(VIEW_STAGE_KEY) spef)
VIEW_spef_STAMP := $(VIEWS_WORK)/spef.stamp.$(VIEW_spef_KEY)
VIEW_NAMES += spef
$(VIEW_spef_STAMP): $(VIEW_STAGE_STAMP) | $(VIEWS_DIR) $(VIEWS_WORK)
	@echo "views: parasitics"
	@rm -f $(VIEWS_WORK)/spef.stamp.*
	@echo "$(call views_origin,layout $(VIEW_STAGE) $(VIEW_STAGE_KEY),$(VIEW_spef_KEY))" > $@.part
	@$(call view_copy,//,$(VIEW_FLOW_DIR)/$(VIEW_STAGE).spef,$(VIEWS_DIR)/cru.spef)
	@mv $@.part $@

# Grade script
VIEW_grade_FILE := aging.tcl
VIEW_grade_KEY := $(call digest,grade/aging.tcl,grade)
VIEW_grade_STAMP := $(VIEWS_WORK)/grade.stamp.$(VIEW_grade_KEY)
VIEW_NAMES += grade
$(VIEW_grade_STAMP): grade/aging.tcl | $(VIEWS_DIR) $(VIEWS_WORK)
	@echo "views: grade script"
	@rm -f $(VIEWS_WORK)/grade.stamp.*
	@echo "$(call views_origin,grade/aging.tcl,$(VIEW_grade_KEY))" > $@.part
	@$(call view_copy,#,grade/aging.tcl,$(VIEWS_DIR)/aging.tcl)
	@mv $@.part $@

# Reports of the project's checks: by default those that the checks folder holds.
# Set VIEW_REPORTS to all of VIEW_CHECKS to make the views wait for every report.
VIEW_REPORTS ?= $(foreach report,$(VIEW_CHECKS),$(if $(wildcard $(VIEW_CHECKS_DIR)/$(report).txt),$(report)))
define report_rule
VIEW_report_$(1)_FILE := reports/$(1).txt
VIEW_report_$(1)_KEY := $$(call digest,$$(VIEW_CHECKS_DIR)/$(1).txt,report $(1))
VIEW_report_$(1)_STAMP := $$(VIEWS_WORK)/report_$(1).stamp.$$(VIEW_report_$(1)_KEY)
VIEW_NAMES += report_$(1)
$$(VIEW_report_$(1)_STAMP): $$(VIEW_CHECKS_DIR)/$(1).txt | $$(VIEWS_DIR)/reports $$(VIEWS_WORK)
	@echo "views: report $(1)"
	@rm -f $$(VIEWS_WORK)/report_$(1).stamp.*
	@echo "$$(call views_origin,$$(VIEW_CHECKS_DIR)/$(1).txt,$$(VIEW_report_$(1)_KEY))" > $$@.part
	@cp $$(VIEW_CHECKS_DIR)/$(1).txt $$(VIEWS_DIR)/reports/$(1).txt
	@mv $$@.part $$@
endef
$(foreach report,$(VIEW_REPORTS),$(eval $(call report_rule,$(report))))

# Manifest: every view with its size, digest and origin
VIEW_STAMPS := $(foreach name,$(VIEW_NAMES),$(VIEW_$(name)_STAMP))
VIEW_MANIFEST_KEY := $(call digest,,$(foreach name,$(VIEW_NAMES),$(name)=$(VIEW_$(name)_KEY)))
VIEW_MANIFEST_STAMP := $(VIEWS_WORK)/manifest.stamp.$(VIEW_MANIFEST_KEY)
$(VIEW_MANIFEST_STAMP): $(VIEW_STAMPS)
	@echo "views: manifest"
	@rm -f $(VIEWS_WORK)/manifest.stamp.*
	@{ echo "# Buncrana-CRU views, listed at commit $(views_commit)"; \
	   echo "# file, bytes, sha256, origin"; \
	   $(foreach name,$(VIEW_NAMES),file=$(VIEWS_DIR)/$(VIEW_$(name)_FILE); \
	       printf '%s  %s  %s  %s\n' $(VIEW_$(name)_FILE) $$(stat -c %s $$file) \
	           $$(sha256sum $$file | cut -d' ' -f1) "$$(cat $(VIEW_$(name)_STAMP))";) \
	 } > $(VIEWS_DIR)/MANIFEST
	@cat $(VIEWS_DIR)/MANIFEST
	@touch $@

# Timing models against the block's own timing at sample ports, for each grade
define arcs_rule
ARCS_$(1)_INPUTS := $$(foreach corner,$$(VIEW_CORNERS),$$(VIEW_lib_$(1)_$$(corner)_KEY)) $$(VIEW_lef_KEY) $$(VIEW_spef_KEY)
ARCS_$(1)_KEY := $$(call digest,scripts/compare_arcs.tcl $$(FLOW_COMMON) $$(CONSTRAINTS) $$(VIEW_SDC),$$(ARCS_$(1)_INPUTS) $$(value PNR_CMD))
ARCS_$(1)_STAMP := $$(VIEWS_WORK)/arcs_$(1)/arcs.stamp.$$(ARCS_$(1)_KEY)
ARCS_STAMPS += $$(ARCS_$(1)_STAMP)
$$(ARCS_$(1)_STAMP): $$(foreach corner,$$(VIEW_CORNERS),$$(VIEW_lib_$(1)_$$(corner)_STAMP)) $$(VIEW_lef_STAMP) $$(VIEW_spef_STAMP)
	@echo "views: model arcs of the $(1) MHz grade against the block"
	@mkdir -p $$(VIEWS_WORK)/arcs_$(1) && rm -f $$(VIEWS_WORK)/arcs_$(1)/arcs.stamp.*
	@CRU_GRADE=$(1) RESULTS_DIR=$$(VIEW_FLOW_DIR) REPORTS_DIR=$$(VIEWS_WORK)/arcs_$(1) FLOW_THREADS=$$(VIEWS_THREADS) \
	    VIEWS_DIR=$$(VIEWS_DIR) VIEW_STAGE=$$(VIEW_STAGE) VIEW_SDC=$$(VIEW_SDC) ARCS_CORNERS="$$(VIEW_CORNERS)" \
	    $$(PNR_CMD) scripts/compare_arcs.tcl > $$(VIEWS_WORK)/arcs_$(1)/arcs.log 2>&1 \
	    || { tail -n 30 $$(VIEWS_WORK)/arcs_$(1)/arcs.log; echo "views: arcs failed, see $$(VIEWS_WORK)/arcs_$(1)/arcs.log"; exit 1; }
	@cat $$(VIEWS_WORK)/arcs_$(1)/arcs.txt
	@touch $$@
endef
ARCS_STAMPS :=
$(foreach grade,$(VIEW_GRADES),$(eval $(call arcs_rule,$(grade))))

$(VIEWS_DIR) $(VIEWS_DIR)/reports $(VIEWS_WORK): | build-link
	@mkdir -p $@

.PHONY: views views-check views-arcs views-cases
views: $(VIEW_MANIFEST_STAMP)

views-arcs: $(ARCS_STAMPS)

# Abstract and models against the routed layout and the RTL
views-check: views
	python3 scripts/check_views.py --lef $(VIEWS_DIR)/cru.lef --def $(VIEW_FLOW_DIR)/$(VIEW_STAGE).def --rtl $(VIEW_TOP_RTL) \
	    $(foreach grade,$(VIEW_GRADES),$(foreach corner,$(VIEW_CORNERS),--lib $(VIEWS_DIR)/cru_$(grade)_$(corner).lib)) \
	    --sdc $(VIEWS_DIR)/cru_1200_func.sdc

# The same check on small hand-made views: the good one must pass and every broken one fail
views-cases:
	tests/cases/views/run.sh
