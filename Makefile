# ------------------------------------------------------------------
# Makefile   Implementation flow of vervet_flc
# ------------------------------------------------------------------

SHELL        := /bin/bash
DESIGN       := vervet_flc
BUILD_DIR    := build/$(DESIGN)
FLOW_DIR     := build/flow
STAMP_DIR    := $(FLOW_DIR)/stamps
LOG_DIR      := $(FLOW_DIR)/logs

NUM_THREADS  ?= 8
FLOW_HOME    ?= /opt/orfs/flow
YOSYS        ?= yosys
OPENROAD     ?= openroad -exit -no_splash -threads $(NUM_THREADS)
# The mirroring is one Tcl pass (flow/mirror.tcl), and its session starts
# at one thread whatever the other stages use.
MIRROR_OPENROAD ?= env NUM_THREADS=1 openroad -exit -no_splash -threads 1
PYTHON       ?= python3

# The RTL file list comes from design.json.
RTL_FILES    ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

export FLOW_HOME NUM_THREADS RTL_FILES
export BUILD_DIR

.PHONY: all synth floorplan pdn gplace place cts check-floorplan check-floorplan-bad floorplan-stops-bad clean FORCE
all: place

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------

# A stamp holds the hashes of a stage's inputs and settings, and is
# rewritten only when they change, so a stage reruns on new content
# and never on a touched date.
define content_stamp
	@mkdir -p $(STAMP_DIR)
	@{ for f in $(2); do sha256sum "$$f" || exit 1; done; echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stamp: $(notdir $(1)) changed"; fi
endef

# Runs one stage, keeping its log; a failed stage leaves no output.
define run_stage
	@mkdir -p $(BUILD_DIR) $(LOG_DIR)
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	if $(2) > $(LOG_DIR)/$(1).log 2>&1; then \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s, log $(LOG_DIR)/$(1).log"; \
	else \
	  tail -20 $(LOG_DIR)/$(1).log; rm -f $(3); echo "$(1): failed"; exit 1; \
	fi
endef

FLOW_COMMON  := flow/settings.tcl flow/common.tcl flow/constraints.tcl

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

synth: $(BUILD_DIR)/1_synth.v

$(STAMP_DIR)/synth.sha: FORCE
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files (design.json missing or without files)"; exit 1; }
	$(call content_stamp,$@,$(RTL_FILES) flow/synth.tcl flow/abc.script flow/settings.tcl,$(RTL_FILES) $(FLOW_HOME))

$(BUILD_DIR)/1_synth.v: $(STAMP_DIR)/synth.sha
	$(call run_stage,1_synth,$(YOSYS) -c flow/synth.tcl,$@)

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

floorplan: $(BUILD_DIR)/2_floorplan.odb

FLOORPLAN_INPUTS := $(BUILD_DIR)/1_synth.v constraints/func.sdc $(FLOW_COMMON) flow/floorplan.tcl \
                    flow/scan_swap.tcl flow/macro_place.tcl flow/pin_place.tcl flow/root_place.tcl

$(STAMP_DIR)/floorplan.sha: $(BUILD_DIR)/1_synth.v FORCE
	$(call content_stamp,$@,$(FLOORPLAN_INPUTS),$(FLOW_HOME))

$(BUILD_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan.sha
	$(call run_stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl,$@)

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

pdn: $(BUILD_DIR)/3_pdn.odb

PDN_INPUTS   := $(BUILD_DIR)/2_floorplan.odb constraints/func.sdc $(FLOW_COMMON) flow/pdn.tcl flow/pdn_grid.tcl

$(STAMP_DIR)/pdn.sha: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call content_stamp,$@,$(PDN_INPUTS),$(FLOW_HOME))

$(BUILD_DIR)/3_pdn.odb: $(STAMP_DIR)/pdn.sha
	$(call run_stage,3_pdn,$(OPENROAD) flow/pdn.tcl,$@)

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

place: $(BUILD_DIR)/4_place_report.txt

gplace: $(BUILD_DIR)/4_gplace.odb

GPLACE_INPUTS := $(BUILD_DIR)/3_pdn.odb constraints/func.sdc $(FLOW_COMMON) flow/gplace.tcl

$(STAMP_DIR)/gplace.sha: $(BUILD_DIR)/3_pdn.odb FORCE
	$(call content_stamp,$@,$(GPLACE_INPUTS),$(FLOW_HOME))

# A constraint that matches nothing is only a warning in the timer, so
# the logs up to here are searched for one.
$(BUILD_DIR)/4_gplace.odb: $(STAMP_DIR)/gplace.sha
	$(call run_stage,4_gplace,$(OPENROAD) flow/gplace.tcl,$@)
	@if grep -H -E '\[WARNING STA-(036[0-9]|0471)\]' $(LOG_DIR)/2_floorplan.log $(LOG_DIR)/3_pdn.log \
	    $(LOG_DIR)/4_gplace.log; then \
	  rm -f $@; echo "4_gplace: a constraint matched nothing"; exit 1; fi

PLACE_INPUTS := $(BUILD_DIR)/4_gplace.odb constraints/func.sdc $(FLOW_COMMON) flow/place.tcl flow/mirror.tcl

$(STAMP_DIR)/place.sha: $(BUILD_DIR)/4_gplace.odb FORCE
	$(call content_stamp,$@,$(PLACE_INPUTS),$(FLOW_HOME))

$(BUILD_DIR)/4_place.odb: $(STAMP_DIR)/place.sha
	$(call run_stage,4_place,$(OPENROAD) flow/place.tcl,$@)
	$(call run_stage,4_place_mirror,env MIRROR_IN=$(BUILD_DIR)/4_place_legal.odb MIRROR_OUT=$@ $(MIRROR_OPENROAD) flow/mirror.tcl,$@)

$(STAMP_DIR)/report_place.sha: $(BUILD_DIR)/4_place.odb FORCE
	$(call content_stamp,$@,$(BUILD_DIR)/4_place.odb constraints/func.sdc $(FLOW_COMMON) flow/report_place.tcl,)

# A constraint that matches nothing is only a warning in the timer, so
# the logs of every OpenROAD stage are searched for one.
$(BUILD_DIR)/4_place_report.txt: $(STAMP_DIR)/report_place.sha
	$(call run_stage,4_place_report,$(OPENROAD) flow/report_place.tcl,$@)
	@if grep -H -E '\[WARNING STA-(036[0-9]|0471)\]' $(LOG_DIR)/2_floorplan.log $(LOG_DIR)/3_pdn.log \
	    $(LOG_DIR)/4_gplace.log $(LOG_DIR)/4_place.log $(LOG_DIR)/4_place_report.log; then \
	  rm -f $@; echo "4_place_report: a constraint matched nothing"; exit 1; fi
	@cat $@

# ------------------------------------------------------------------
# Scan chains, clock trunk and trees
# ------------------------------------------------------------------

cts: $(BUILD_DIR)/5_cts.odb

CTS_INPUTS   := $(BUILD_DIR)/4_place.odb constraints/func.sdc $(FLOW_COMMON) flow/cts.tcl flow/clock_reach.tcl \
                flow/scan_stitch.tcl flow/clock_trunk.tcl flow/cts_repair.tcl flow/mirror.tcl

$(STAMP_DIR)/cts.sha: $(BUILD_DIR)/4_place.odb FORCE
	$(call content_stamp,$@,$(CTS_INPUTS),$(FLOW_HOME))

$(BUILD_DIR)/5_cts.odb: $(STAMP_DIR)/cts.sha
	$(call run_stage,5_cts,$(OPENROAD) flow/cts.tcl,$@)
	$(call run_stage,5_cts_repair,$(OPENROAD) flow/cts_repair.tcl,$@)
	$(call run_stage,5_cts_mirror,env MIRROR_IN=$(BUILD_DIR)/5_cts_legal.odb MIRROR_OUT=$@ $(MIRROR_OPENROAD) flow/mirror.tcl,$@)

# ------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------

# The floorplan and scan targets are fixed once the cells are placed
# globally, which is as far as CI takes the flow.
check-floorplan: $(BUILD_DIR)/4_gplace.odb
	CHECK_ODB=$(BUILD_DIR)/4_gplace.odb CHECK_STAGE=global $(OPENROAD) scripts/check_floorplan.tcl

# A placed design with one macro turned to face east, which also lays
# it over rows, and pclk moved to the north edge; the check must fail
# and name all three faults.
check-floorplan-bad: $(BUILD_DIR)/4_gplace.odb
	@mkdir -p $(FLOW_DIR)/cases
	$(OPENROAD) tests/cases/floorplan_faults.tcl > $(FLOW_DIR)/cases/floorplan_faults.log 2>&1
	@if CHECK_ODB=$(FLOW_DIR)/cases/floorplan_faults.odb CHECK_STAGE=global $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(FLOW_DIR)/cases/check_floorplan_faults.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a faulty floorplan"; exit 1; fi
	@grep -q "FAIL macro_orientation" $(FLOW_DIR)/cases/check_floorplan_faults.log && \
	 grep -q "FAIL clock_pins" $(FLOW_DIR)/cases/check_floorplan_faults.log && \
	 grep -q "ROW_.* lies in the halo" $(FLOW_DIR)/cases/check_floorplan_faults.log || \
	 { cat $(FLOW_DIR)/cases/check_floorplan_faults.log; echo "check-floorplan-bad: planted faults not reported"; exit 1; }
	@grep "FAIL" $(FLOW_DIR)/cases/check_floorplan_faults.log
	@echo "check-floorplan-bad: every planted fault detected"

# The floorplan's own stops on the fixed core: a core off the site grid
# (FLW-0131) and one that takes utilization out of its point (FLW-0132),
# each from a scratch copy of the flow.
floorplan-stops-bad: $(BUILD_DIR)/1_synth.v
	tests/cases/floorplan_stops.sh $(BUILD_DIR)/1_synth.v $(FLOW_DIR)/cases/floorplan_stops $(OPENROAD)

# ------------------------------------------------------------------
# Clean
# ------------------------------------------------------------------

clean:
	rm -rf $(BUILD_DIR)/[0-9]_* $(BUILD_DIR)/synth_* $(BUILD_DIR)/abc.constr $(STAMP_DIR) $(LOG_DIR) $(FLOW_DIR)/cases

FORCE:

-include mk/*.mk
