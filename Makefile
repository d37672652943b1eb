# Replay logger build

TOP := rpl_top
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/rpl_top.func.sdc
SYNTH_DIR := build/synth
FLOW_DIR := build/flow
EQ_DIR := $(FLOW_DIR)/equivalence
EQ_INPUTS := $(EQ_DIR)/in
FLOW_SCRIPTS := flow/settings.tcl flow/setup.tcl
SIGNOFF_CONFIG := signoff/rpl_top.toml
EARLY_DEF ?= $(FLOW_DIR)/3_placed.def
FLOORPLAN_CHECK = openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

empty :=
space := $(empty) $(empty)
comma := ,

include tools/flow.mk

.PHONY: all synth floorplan global place early equivalence floorplan-check ci-flow ci picture \
        test-floorplan-check clean-flow FORCE
.DELETE_ON_ERROR:

all: place

# Write a stage's input hashes, and touch the file only when they change,
# so a stage runs again on new content and never on a new date alone
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(TOOL_VERSIONS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a step with its log, and show the end of the log if it fails
define logged
	@echo "$(2): log in $(1)"
	@$(3) > $(1) 2>&1 || { tail -30 $(1); exit 1; }
endef

# Synthesis
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call hash_inputs,design.json $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/flow.mk)

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha256
	$(call logged,$(SYNTH_DIR)/synth.log,synthesis,$(SYNTHESIZE))
	@grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/results.rpt

# Floorplan, macros, pins and power grid
floorplan: $(FLOW_DIR)/2_floorplan.odb

$(FLOW_DIR)/floorplan.sha256: $(SYNTH_DIR)/$(TOP).v FORCE
	$(call hash_inputs,$< $(FUNC_SDC) $(FLOW_SCRIPTS) flow/floorplan.tcl flow/pdn.tcl tools/flow.mk)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.sha256
	$(call logged,$(FLOW_DIR)/2_floorplan.log,floorplan,\
	    FLOW_NETLIST=$(SYNTH_DIR)/$(TOP).v FLOW_SDC=$(FUNC_SDC) FLOW_DIR=$(FLOW_DIR) $(LAYOUT) flow/floorplan.tcl)
	@grep '^floorplan:' $(FLOW_DIR)/2_floorplan.log

# Scan, global placement and the placement checks
global: $(FLOW_DIR)/3_global.odb

$(FLOW_DIR)/global.sha256: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call hash_inputs,$< $(FUNC_SDC) $(FLOW_SCRIPTS) flow/place.tcl flow/checks.tcl tools/flow.mk)

$(FLOW_DIR)/3_global.odb: $(FLOW_DIR)/global.sha256
	$(call logged,$(FLOW_DIR)/3_global.log,global placement,\
	    FLOW_START=$(FLOW_DIR)/2_floorplan.odb FLOW_SDC=$(FUNC_SDC) FLOW_DIR=$(FLOW_DIR) $(LAYOUT) flow/place.tcl)
	@grep -E '^(scan|checks):' $(FLOW_DIR)/3_global.log

$(FLOW_DIR)/3_global.def $(FLOW_DIR)/3_global.v: $(FLOW_DIR)/3_global.odb

# Repair and detailed placement
place: $(FLOW_DIR)/3_placed.odb

$(FLOW_DIR)/placed.sha256: $(FLOW_DIR)/3_global.odb FORCE
	$(call hash_inputs,$< $(FUNC_SDC) $(FLOW_SCRIPTS) flow/repair.tcl tools/flow.mk)

$(FLOW_DIR)/3_placed.odb: $(FLOW_DIR)/placed.sha256
	$(call logged,$(FLOW_DIR)/3_placed.log,repair and detailed placement,\
	    FLOW_START=$(FLOW_DIR)/3_global.odb FLOW_SDC=$(FUNC_SDC) FLOW_DIR=$(FLOW_DIR) $(LAYOUT) flow/repair.tcl)
	@cat $(FLOW_DIR)/3_placed_slack.rpt

$(FLOW_DIR)/3_placed.def: $(FLOW_DIR)/3_placed.odb

# Constraints and taps of the placed design
early: $(EARLY_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(FLOW_DIR)/early -j 4

# Equivalence of the last netlist of the CI flow with the RTL. The checker
# refuses paths through the build link, so it runs in the real folder.
export EQUIVALENCE_JOB
equivalence: $(FLOW_DIR)/3_global.v $(SYNTH_DIR)/$(TOP).v
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_INPUTS)
	$(call logged,$(EQ_DIR)/reference.log,reference,$(WRITE_REFERENCE))
	$(STRIP_SCAN_OUTPUTS) $(FLOW_DIR)/3_global.v > $(EQ_INPUTS)/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQ_INPUTS)/stages
	printf '%s\n' "$$EQUIVALENCE_JOB" > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(CHECK_EQUIVALENCE)

# Floorplan and scan targets of the placed design
floorplan-check: $(FLOW_DIR)/3_global.def
	FLOORPLAN_DEF=$< $(FLOORPLAN_CHECK)

# The same check must fail on a macro turned the wrong way
test-floorplan-check: $(FLOW_DIR)/3_global.def
	@mkdir -p $(FLOW_DIR)/tests
	sed -f tests/cases/flipped_macro.sed $< > $(FLOW_DIR)/tests/flipped_macro.def
	@if FLOORPLAN_DEF=$(FLOW_DIR)/tests/flipped_macro.def $(FLOORPLAN_CHECK) > $(FLOW_DIR)/tests/flipped_macro.log 2>&1; then \
	    echo "FAIL: the check passed a flipped macro"; exit 1; \
	elif grep -q '^MISS  macro orientation' $(FLOW_DIR)/tests/flipped_macro.log; then \
	    grep '^MISS' $(FLOW_DIR)/tests/flipped_macro.log; echo "PASS: the flipped macro was caught"; \
	else \
	    tail -20 $(FLOW_DIR)/tests/flipped_macro.log; echo "FAIL: the check failed for another reason"; exit 1; \
	fi

# The flow that CI runs on every landing
ci-flow: floorplan-check test-floorplan-check

# Landing checks: sources and bench, the flow through global placement, its
# equivalence with the RTL and the constraints of its placed DEF
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j 4
	$(MAKE) ci-flow equivalence
	$(MAKE) early EARLY_DEF=$(FLOW_DIR)/3_global.def

# Layout picture
picture: $(FLOW_DIR)/placed.png

$(FLOW_DIR)/placed.png: $(FLOW_DIR)/3_placed.def scripts/layout_picture.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 4 scripts/layout_picture.tcl > $(FLOW_DIR)/picture.log 2>&1

clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

FORCE:
