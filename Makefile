# Replay logger build

TOP := rpl_top
SHADOW_MASTER := RM_IHPSG13_2P_256x32_c2_bm_bist
BANK_MASTER := RM_IHPSG13_1P_512x64_c2_bm_bist
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/rpl_top.func.sdc
SHIFT_SDC := constraints/rpl_top.shift.sdc
MODE_EXTRA_SDC ?=
LAYOUT_SDC = $(strip $(FUNC_SDC) $(MODE_EXTRA_SDC))
SYNTH_DIR := build/synth
FLOW_DIR := build/flow
EQ_DIR := $(FLOW_DIR)/equivalence
EQ_INPUTS := $(EQ_DIR)/in
FLOW_SCRIPTS = flow/settings.tcl flow/setup.tcl flow/drain_fifo.tcl $(FLOW_GRADE_SETTINGS)
FLOW_GRADE_SETTINGS ?=
FLOORPLAN_REFERENCE ?=
export FLOW_GRADE_SETTINGS
SIGNOFF_CONFIG := signoff/rpl_top.toml
EARLY_DEF ?= $(FLOW_DIR)/3_placed.def
FLOORPLAN_CHECK = openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

empty :=
space := $(empty) $(empty)
comma := ,

include tools/flow.mk
include tools/sim.mk
include formal/proof.mk

.PHONY: signoff-release lane-skew test-lane-skew topmetal2-check test-topmetal2-check model all synth floorplan global place cts route final eco early equivalence floorplan-check \
        ci-flow ci signoff-function signoff-run early-global picture test-floorplan-check clock-check test-clock-check signoff clean-flow FORCE
.DELETE_ON_ERROR:

all: place

# Write a stage's input hashes, and touch the file only when they change,
# so a stage runs again on new content and never on a new date alone. The
# scratch file is the shell's own, because the sign-off halves run side by
# side and each hashes the stages that it starts from.
define hash_inputs
	@mkdir -p $(@D)
	@new=$@.$$$$.new; \
	{ sha256sum $(1); $(TOOL_VERSIONS); echo "core period $${CORE_PERIOD:-8.51}"; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# Run a step with its log, and show the end of the log if it fails
define logged
	@echo "$(2): log in $(1)"
	@$(3) > $(1) 2>&1 || { tail -30 $(1); exit 1; }
endef

# Synthesis
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call hash_inputs,design.json $(RTL_FILES) $(FUNC_SDC) $(SYNTH_EXTRA_SDC) tools/synth.tcl tools/flow.mk)

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha256
	$(call logged,$(SYNTH_DIR)/synth.log,synthesis,$(SYNTHESIZE))
	@grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/results.rpt

# Floorplan, macros, pins and power grid
floorplan: $(FLOW_DIR)/2_floorplan.odb

$(FLOW_DIR)/floorplan.sha256: $(SYNTH_DIR)/$(TOP).v FORCE
	$(call hash_inputs,$< $(LAYOUT_SDC) $(FLOW_SCRIPTS) flow/floorplan.tcl flow/pdn.tcl tools/flow.mk $(FLOORPLAN_REFERENCE))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.sha256
	$(call logged,$(FLOW_DIR)/2_floorplan.log,floorplan,\
	    FLOW_NETLIST=$(SYNTH_DIR)/$(TOP).v FLOW_SDC="$(LAYOUT_SDC)" FLOW_DIR=$(FLOW_DIR) \
	    FLOORPLAN_REFERENCE=$(FLOORPLAN_REFERENCE) $(LAYOUT) flow/floorplan.tcl)
	@grep '^floorplan:' $(FLOW_DIR)/2_floorplan.log

# Scan, global placement and the placement checks
global: $(FLOW_DIR)/3_global.odb

$(FLOW_DIR)/global.sha256: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call hash_inputs,$< $(LAYOUT_SDC) $(FLOW_SCRIPTS) flow/place.tcl flow/checks.tcl tools/flow.mk)

$(FLOW_DIR)/3_global.odb: $(FLOW_DIR)/global.sha256
	$(call logged,$(FLOW_DIR)/3_global.log,global placement,\
	    FLOW_START=$(FLOW_DIR)/2_floorplan.odb FLOW_SDC="$(LAYOUT_SDC)" FLOW_DIR=$(FLOW_DIR) $(LAYOUT) flow/place.tcl)
	@grep -E '^(scan|checks):' $(FLOW_DIR)/3_global.log

$(FLOW_DIR)/3_global.def $(FLOW_DIR)/3_global.v: $(FLOW_DIR)/3_global.odb

# Spare cell clusters among the placed cells, where a release has them
spares: $(FLOW_DIR)/3_spares.odb

$(FLOW_DIR)/spares.sha256: $(FLOW_DIR)/3_global.odb FORCE
	$(call hash_inputs,$< $(LAYOUT_SDC) $(FLOW_SCRIPTS) flow/spares.tcl tools/flow.mk)

$(FLOW_DIR)/3_spares.odb: $(FLOW_DIR)/spares.sha256
	$(call logged,$(FLOW_DIR)/3_spares.log,spare cells,\
	    FLOW_START=$(FLOW_DIR)/3_global.odb FLOW_SDC="$(LAYOUT_SDC)" FLOW_DIR=$(FLOW_DIR) $(LAYOUT) flow/spares.tcl)
	@grep -E '^spares: [0-9]+ (clusters|sg13g2)' $(FLOW_DIR)/3_spares.log

$(FLOW_DIR)/3_spares.def $(FLOW_DIR)/3_spares.v: $(FLOW_DIR)/3_spares.odb

# Repair and detailed placement
place: $(FLOW_DIR)/3_placed.odb

PLACE_START ?= $(FLOW_DIR)/3_global.odb

$(FLOW_DIR)/placed.sha256: $(PLACE_START) FORCE
	$(call hash_inputs,$< $(LAYOUT_SDC) $(FLOW_SCRIPTS) flow/repair.tcl tools/flow.mk)

$(FLOW_DIR)/3_placed.odb: $(FLOW_DIR)/placed.sha256
	$(call logged,$(FLOW_DIR)/3_placed.log,repair and detailed placement,\
	    FLOW_START=$(PLACE_START) FLOW_SDC="$(LAYOUT_SDC)" FLOW_DIR=$(FLOW_DIR) $(LAYOUT) flow/repair.tcl)
	@cat $(FLOW_DIR)/3_placed_slack.rpt

$(FLOW_DIR)/3_placed.def: $(FLOW_DIR)/3_placed.odb

# Clock trees, timing repair and the clock reports of each corner
cts: $(FLOW_DIR)/4_cts.odb

$(FLOW_DIR)/cts.sha256: $(FLOW_DIR)/3_placed.odb FORCE
	$(call hash_inputs,$< $(LAYOUT_SDC) $(FLOW_SCRIPTS) flow/cts.tcl flow/clock_detours.tcl scripts/clock_check.tcl tools/flow.mk $(LAYOUT_HOOKS))

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/cts.sha256
	$(call logged,$(FLOW_DIR)/4_cts.log,clock trees,\
	    FLOW_START=$(FLOW_DIR)/3_placed.odb FLOW_SDC="$(LAYOUT_SDC)" FLOW_DIR=$(FLOW_DIR) $(LAYOUT) flow/cts.tcl)
	@for corner in slow fast; do \
	    CLOCK_CHECK_DB=$(FLOW_DIR)/4_cts.odb CLOCK_CHECK_CORNER=$$corner CLOCK_CHECK_MODE=func \
	    CLOCK_CHECK_SDC="$(LAYOUT_SDC)" CLOCK_CHECK_PARASITICS=placement CLOCK_CHECK_JUDGE=none \
	    CLOCK_CHECK_REPORT=$(FLOW_DIR)/4_cts_clocks_$$corner.rpt \
	    $(LAYOUT) scripts/clock_check.tcl > $(FLOW_DIR)/4_cts_clocks_$$corner.log 2>&1 \
	    || { tail -30 $(FLOW_DIR)/4_cts_clocks_$$corner.log; exit 1; }; \
	    grep -E '^(INFO|PASS|MISS) ' $(FLOW_DIR)/4_cts_clocks_$$corner.rpt; \
	done

$(FLOW_DIR)/4_cts.def: $(FLOW_DIR)/4_cts.odb

# Global and detailed routing, antennas and fill
route: $(FLOW_DIR)/6_final.odb

$(FLOW_DIR)/route.sha256: $(FLOW_DIR)/4_cts.odb FORCE
	$(call hash_inputs,$< $(LAYOUT_SDC) $(FLOW_SCRIPTS) flow/route.tcl tools/flow.mk)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/route.sha256
	$(call logged,$(FLOW_DIR)/6_final.log,routing,\
	    FLOW_START=$(FLOW_DIR)/4_cts.odb FLOW_SDC="$(LAYOUT_SDC)" FLOW_DIR=$(FLOW_DIR) $(LAYOUT) flow/route.tcl)
	@grep -E '^route:|GRT-901[02]|DRT-|Design area' $(FLOW_DIR)/6_final.log

$(FLOW_DIR)/6_final.def: $(FLOW_DIR)/6_final.odb

# Timing repair on the routed layout
eco: $(FLOW_DIR)/7_eco.odb $(FLOW_DIR)/7_eco.gds

$(FLOW_DIR)/eco.sha256: $(FLOW_DIR)/6_final.odb FORCE
	$(call hash_inputs,$< $(LAYOUT_SDC) $(FLOW_SCRIPTS) flow/eco.tcl flow/cut_resistance.tcl tools/flow.mk)

$(FLOW_DIR)/7_eco.odb: $(FLOW_DIR)/eco.sha256
	$(call logged,$(FLOW_DIR)/7_eco.log,routed repair,\
	    FLOW_START=$(FLOW_DIR)/6_final.odb FLOW_SDC="$(LAYOUT_SDC)" FLOW_DIR=$(FLOW_DIR) $(LAYOUT) flow/eco.tcl)
	@grep -E '^eco:|Design area' $(FLOW_DIR)/7_eco.log

$(FLOW_DIR)/7_eco.def: $(FLOW_DIR)/7_eco.odb

# GDS of a routed stage, with the cells' and macros' own layouts
final: $(FLOW_DIR)/6_final.gds

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS = $(SHADOW_MASTER) $(BANK_MASTER)
macro_view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2).$(1) $(SRAM_VIEWS)/$(1)/$(2).$(1)))
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
            $(foreach macro,$(MACROS),$(call macro_view,lef,$(macro)))
GDS_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(call macro_view,gds,$(macro)))
GDS_PYTHON := $(or $(PYTHON_EXE),python3)
STREAM = $(GDS_PYTHON) scripts/def_to_gds.py --top $(TOP) --map $(PLATFORM_DIR)/sg13g2.map \
    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS))

.PRECIOUS: $(FLOW_DIR)/%_gds.sha256
$(FLOW_DIR)/%_gds.sha256: $(FLOW_DIR)/%.def FORCE
	$(call hash_inputs,$< scripts/def_to_gds.py $(GDS_LEFS) $(GDS_CELLS))

$(FLOW_DIR)/%.gds: $(FLOW_DIR)/%_gds.sha256
	$(call logged,$(FLOW_DIR)/$*_gds.log,GDS,$(STREAM) --def $(FLOW_DIR)/$*.def --out $@)
	@tail -1 $(FLOW_DIR)/$*_gds.log

# Clock skew, insertion delay, trace lanes and clock slew of the final layout,
# extracted, in each mode and corner
CLOCK_DB := $(FLOW_DIR)/7_eco.odb
CLOCK_DIR := $(FLOW_DIR)/clocks
clock_check = CLOCK_CHECK_DB=$(1) CLOCK_CHECK_MODE=$(2) CLOCK_CHECK_CORNER=$(3) CLOCK_CHECK_SDC="$(4)" \
    CLOCK_CHECK_PARASITICS=$(5) CLOCK_CHECK_JUDGE=$(6) CLOCK_CHECK_REPORT=$(7) \
    $(LAYOUT) scripts/clock_check.tcl > $(basename $(7)).log 2>&1

CLOCK_RUNS ?= func:slow:skew,lanes,slew func:fast:lanes,slew shift:slow:slew shift:fast:slew

clock-check: $(CLOCK_DB)
	@mkdir -p $(CLOCK_DIR)
	@status=0; \
	for run in $(CLOCK_RUNS); do \
	    mode=$${run%%:*}; rest=$${run#*:}; corner=$${rest%%:*}; judge=$${rest#*:}; \
	    sdc="$(LAYOUT_SDC)"; [ $$mode = shift ] && sdc="$(strip $(SHIFT_SDC) $(MODE_EXTRA_SDC))"; \
	    echo "clock check: $$mode $$corner"; \
	    if $(call clock_check,$(CLOCK_DB),$$mode,$$corner,$$sdc,extract,$$judge,$(CLOCK_DIR)/$${mode}_$$corner.rpt); \
	    then :; else status=1; tail -5 $(CLOCK_DIR)/$${mode}_$$corner.log; fi; \
	    grep -E '^(PASS|MISS|INFO) ' $(CLOCK_DIR)/$${mode}_$$corner.rpt || status=1; \
	done; \
	exit $$status

# Per-lane skew report of the final layout at the slow and fast corners,
# ending in PASS or FAIL
LANE_SKEW_REPORT := $(FLOW_DIR)/lane_skew.rpt
LANE_SKEW = $(PYTHON3) scripts/lane_skew_report.py --design $(TOP) --window 0.3 --spread-limit 1.0
PYTHON3 ?= python3

lane-skew: $(CLOCK_DB)
	@mkdir -p $(CLOCK_DIR)
	@for corner in slow fast; do \
	    echo "lane skew: $$corner corner"; \
	    $(call clock_check,$(CLOCK_DB),func,$$corner,$(LAYOUT_SDC),extract,lanes,$(CLOCK_DIR)/lanes_$$corner.rpt) \
	    || tail -5 $(CLOCK_DIR)/lanes_$$corner.log; \
	done
	$(LANE_SKEW) --out $(LANE_SKEW_REPORT) slow=$(CLOCK_DIR)/lanes_slow.rpt fast=$(CLOCK_DIR)/lanes_fast.rpt

# The report must fail on a lane whose data port carries a tenfold load
CHECK_TESTS_DIR := $(FLOW_DIR)/tests

test-lane-skew: $(CLOCK_DB)
	@mkdir -p $(CHECK_TESTS_DIR)
	@$(call clock_check,$(CLOCK_DB),func,slow,$(LAYOUT_SDC) tests/cases/lane_load.sdc,extract,none,$(CHECK_TESTS_DIR)/lane_load_lanes.rpt) || true
	@if $(LANE_SKEW) --out $(CHECK_TESTS_DIR)/lane_skew_bad.rpt slow=$(CHECK_TESTS_DIR)/lane_load_lanes.rpt > $(CHECK_TESTS_DIR)/lane_skew_bad.log; then \
	    echo "FAIL: the lane skew report passed a loaded lane"; exit 1; \
	elif tail -1 $(CHECK_TESTS_DIR)/lane_skew_bad.rpt | grep -qx FAIL && grep -q '^miss: slow: trc_d' $(CHECK_TESTS_DIR)/lane_skew_bad.rpt; then \
	    grep '^miss' $(CHECK_TESTS_DIR)/lane_skew_bad.rpt | head -3; echo "PASS: the loaded lane was caught"; \
	else \
	    cat $(CHECK_TESTS_DIR)/lane_skew_bad.log; echo "FAIL: the report failed for another reason"; exit 1; \
	fi

# The clock check must fail on each bad input: a slow data port, a late
# register clock and a clock-path slew limit that no tree meets
CLOCK_CASES := lane_load:lanes clock_pin_delay:skew clock_slew_limit:slew
CLOCK_TEST_DB := $(FLOW_DIR)/4_cts.odb
CLOCK_TEST_PARASITICS := placement

test-clock-check: $(CLOCK_TEST_DB)
	@mkdir -p $(CHECK_TESTS_DIR)
	@status=0; \
	for case in $(CLOCK_CASES); do \
	    name=$${case%%:*}; check=$${case#*:}; log=$(CHECK_TESTS_DIR)/$$name.rpt; \
	    if $(call clock_check,$<,func,slow,$(LAYOUT_SDC) tests/cases/$$name.sdc,$(CLOCK_TEST_PARASITICS),$$check,$$log); then \
	        echo "FAIL: the clock check passed $$name"; status=1; \
	    elif grep -q '^MISS ' $$log; then \
	        grep '^MISS ' $$log; echo "PASS: $$name was caught"; \
	    else \
	        tail -5 $(CHECK_TESTS_DIR)/$$name.log; echo "FAIL: the clock check failed on $$name for another reason"; status=1; \
	    fi; \
	done; \
	exit $$status

# Sign-off: every stage from the netlist to the GDS, the sign-off command
# and the project's own checks, each run to the end, then the same for ECO 1
SIGNOFF_STEPS := signoff-run clock-check test-clock-check lane-skew test-lane-skew floorplan-check test-floorplan-check \
                 latency latency-bad latency-gates latency-gates-bad scan-shift scan-shift-bad \
                 xcheck xcheck-gates xcheck-gates-bad topmetal2-check test-topmetal2-check

# Reset benches of the products with the reset mend: register accesses cut
# by a core reset, and a trace reset swept across a word's last lane clock
# edge, with the lane dividers' power-up state. Each must fail on its bad
# inputs, copies of the sources with a part of the mend taken out again.
RESET_BENCH_CHECKS := core-reset-access core-reset-access-bad trace-reset trace-reset-bad
RESET_BENCH_SOURCE ?=
RESET_BENCH_BAD = $(SIM_BUILD)/bad_$(1)_$(basename $(2))
reset_bench_bad = \
	rm -rf $(call RESET_BENCH_BAD,$(1),$(2)); \
	mkdir -p $(call RESET_BENCH_BAD,$(1),$(2)); \
	cp -r $(RESET_BENCH_SOURCE)/rtl $(call RESET_BENCH_BAD,$(1),$(2))/; \
	patch -p1 -d $(call RESET_BENCH_BAD,$(1),$(2)) --batch --fuzz=0 --no-backup-if-mismatch < tests/faults/$(2) > /dev/null || exit 1; \
	if $(MAKE) --no-print-directory $(1) SIM_BUILD=$(call RESET_BENCH_BAD,$(1),$(2)) \
	    RTL_FILES="$(subst $(RESET_BENCH_SOURCE)/,$(call RESET_BENCH_BAD,$(1),$(2))/,$(RTL_FILES))" \
	    > $(call RESET_BENCH_BAD,$(1),$(2)).log 2>&1; then \
	    echo "FAIL: $(1) passed with tests/faults/$(2)"; exit 1; \
	elif grep -q '$(3)' $(call RESET_BENCH_BAD,$(1),$(2)).log; then \
	    grep -m2 '$(3)' $(call RESET_BENCH_BAD,$(1),$(2)).log; echo "PASS: $(1) failed on tests/faults/$(2)"; \
	else \
	    tail -20 $(call RESET_BENCH_BAD,$(1),$(2)).log; echo "FAIL: $(1) failed on tests/faults/$(2) for another reason"; exit 1; \
	fi

.PHONY: core-reset-access-bad trace-reset-bad
core-reset-access-bad:
	@$(call reset_bench_bad,core-reset-access,ack_in_core_reset.patch,ERROR core_reset_access: reg_ack rose .* while rst_core_n was low)

trace-reset-bad:
	@$(call reset_bench_bad,trace-reset,lane_async_clear.patch,ERROR trace_reset: word .* data changed .* inside the 4.7 ns hold window)
	@$(call reset_bench_bad,trace-reset,lane_reset_edge_assert.patch,ERROR trace_reset: power-up: lane . clock made an edge .* past the third falling edge)

# make signoff lays out the four products that are handed off (releases
# 2.3, 3.2, 4.1 and 5.1) and runs their checks side by side, because the
# DRC deck of each sign-off run keeps one core busy for most of its time.
# Every layout is built first, so the parts share no target. The views
# follow in one run, since each product's abstract is checked against the
# one before it (release 3.2's against release 3.0's).
SIGNOFF_JOBS ?= 8
VIEWS_CHECKS := test-check-views test-check-views-3.0 test-check-views-3.2 test-check-views-4.1 test-check-views-5.1

signoff:
	$(MAKE) --no-print-directory spare-gds lp-gds cp-gds grade32-gds
	@status=0; \
	$(MAKE) --no-print-directory -j 4 --output-sync=recurse SIGNOFF_JOBS=3 grade32-signoff cp-signoff lp-signoff \
	    spare-signoff || status=1; \
	$(MAKE) --no-print-directory $(VIEWS_CHECKS) || status=1; \
	exit $$status

signoff-release:
	scripts/run_steps.sh $(SIGNOFF_STEPS)

# Give SIGNOFF_FLAGS=--record to renew runs/signoff.csv
signoff-run: $(FLOW_DIR)/7_eco.gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Constraints and taps of the placed design
early: $(EARLY_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(FLOW_DIR)/early -j 4

# Equivalence of the last netlist of the CI flow with the RTL. The checker
# refuses paths through the build link, so it runs in the real folder.
export EQUIVALENCE_JOB
EQ_NETLIST ?= $(FLOW_DIR)/3_global.v

equivalence: $(EQ_NETLIST) $(SYNTH_DIR)/$(TOP).v
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_INPUTS)
	$(call logged,$(EQ_DIR)/reference.log,reference,$(WRITE_REFERENCE))
	$(STRIP_SCAN_OUTPUTS) $(EQ_NETLIST) > $(EQ_INPUTS)/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQ_INPUTS)/stages
	printf '%s\n' "$$EQUIVALENCE_JOB" > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(CHECK_EQUIVALENCE)

# Floorplan and scan targets of the placed design
FLOORPLAN_CHECK_DEF := $(FLOW_DIR)/3_global.def
FLOORPLAN_ROUTED := 0

floorplan-check: $(FLOORPLAN_CHECK_DEF)
	FLOORPLAN_DEF=$< FLOORPLAN_ROUTED=$(FLOORPLAN_ROUTED) $(FLOORPLAN_CHECK)

# The same check must fail on a macro turned the wrong way, on a drain
# FIFO region crowded past its density limit and on a core clock pin
# among the register port's pins. The density rule is a rule of
# global placement, so its case is judged as one on a routed DEF too.
test-floorplan-check: $(FLOORPLAN_CHECK_DEF)
	@mkdir -p $(CHECK_TESTS_DIR)
	sed -f tests/cases/flipped_macro.sed $< > $(CHECK_TESTS_DIR)/flipped_macro.def
	@status=0; \
	for case in "flipped_macro:FLOORPLAN_DEF=$(CHECK_TESTS_DIR)/flipped_macro.def:macro orientation" \
	            "crowded_fifo_region:FLOORPLAN_DEF=$< FLOORPLAN_ROUTED=0 FLOORPLAN_CASE=tests/cases/crowded_fifo_region.tcl:drain FIFO region density" \
	            "core_clock_in_register_port:FLOORPLAN_DEF=$< FLOORPLAN_CASE=tests/cases/core_clock_in_register_port.tcl:core clock pins"; do \
	    name=$${case%%:*}; rest=$${case#*:}; settings=$${rest%%:*}; expected=$${rest#*:}; \
	    log=$(CHECK_TESTS_DIR)/$$name.log; \
	    if env $$settings $(FLOORPLAN_CHECK) > $$log 2>&1; then \
	        echo "FAIL: the check passed $$name"; status=1; \
	    elif grep -q "^MISS  $$expected" $$log; then \
	        grep '^MISS' $$log; echo "PASS: $$name was caught"; \
	    else \
	        tail -20 $$log; echo "FAIL: the check failed on $$name for another reason"; status=1; \
	    fi; \
	done; \
	exit $$status

# The flow that CI runs on every landing
ci-flow: floorplan-check test-floorplan-check

# Landing checks: sources, bench and mutants, the sources and bench of
# release 2.3, the latency, model and X checks, and release 1.0's
# flow through global placement with its floorplan rules, its equivalence
# with the RTL and the constraints of its placed DEF. Release 3.2 adds its
# sources, bench and mutants and the lockstep simulation against release
# 3.0, and release 5.1 its flow through the spares with the floorplan rules,
# the spare coverage, equivalence and the early check. The flows of
# releases 2.3 to 4.1 run in make signoff alone, to keep CI near 20 minutes.
# The reset benches run on the sources of releases 2.3, 3.2 and 5.1, with
# their bad inputs on release 2.3's.
CI_STEPS := signoff-function latency latency-bad step-bad model-test xcheck spare-function ci-flow equivalence \
            early-global lp-function lp-lockstep lp-test-lockstep grade32-function grade32-proof grade32-proof-bad \
            grade32-ci-flow $(addprefix spare-,$(RESET_BENCH_CHECKS)) lp-core-reset-access lp-trace-reset \
            grade32-core-reset-access grade32-trace-reset

# The CI flow of release 5.1 reads release 4.1's outline from its floorplan,
# which make signoff shows equal to the one of its routed layout
ci: export G32_REFERENCE_STAGE = floorplan

ci:
	scripts/run_steps.sh $(CI_STEPS)

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

early-global:
	$(MAKE) early EARLY_DEF=$(FLOW_DIR)/3_global.def

# Layout pictures
picture: $(FLOW_DIR)/placed.png $(FLOW_DIR)/final.png

$(FLOW_DIR)/final.png: $(FLOW_DIR)/7_eco.def scripts/layout_picture.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 4 scripts/layout_picture.tcl > $(FLOW_DIR)/final_picture.log 2>&1

# Small pictures of the routed layout for the README and the run records
$(FLOW_DIR)/final_small.png $(FLOW_DIR)/final_medium.png: $(FLOW_DIR)/final_%.png: $(FLOW_DIR)/7_eco.def scripts/layout_picture.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ LAYOUT_WIDTH=$(if $(filter small,$*),480,900) QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -threads 4 scripts/layout_picture.tcl > $(FLOW_DIR)/final_$*_picture.log 2>&1

$(FLOW_DIR)/floorplan.png: $(FLOW_DIR)/2_floorplan.def scripts/layout_picture.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ LAYOUT_WIDTH=900 QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 4 \
	    scripts/layout_picture.tcl > $(FLOW_DIR)/floorplan_picture.log 2>&1

$(FLOW_DIR)/placed.png: $(FLOW_DIR)/3_placed.def scripts/layout_picture.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 4 scripts/layout_picture.tcl > $(FLOW_DIR)/picture.log 2>&1

clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

FORCE:

# Murphi models of the shadow table and its pipeline, outside CI
model:
	scripts/run_models.sh

# TopMetal2 stays empty for the chip, which also keeps the wide-line spacing
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

TOPMETAL2_GDS := $(FLOW_DIR)/7_eco.gds

topmetal2-check: $(TOPMETAL2_GDS)
	$(KLAYOUT_PYTHON) scripts/check_topmetal2.py $<

test-topmetal2-check: $(TOPMETAL2_GDS)
	@mkdir -p $(CHECK_TESTS_DIR)
	$(KLAYOUT_PYTHON) scripts/make_topmetal2_case.py $< $(CHECK_TESTS_DIR)/topmetal2_bad.gds
	@if $(KLAYOUT_PYTHON) scripts/check_topmetal2.py $(CHECK_TESTS_DIR)/topmetal2_bad.gds; then \
	    echo "FAIL: the check passed wide TopMetal2 lines 3 um apart"; exit 1; \
	else \
	    echo "PASS: the TopMetal2 lines were caught"; \
	fi

# Hand-off views of the routed block: abstract, netlist, constraints, GDS,
# and a timing model and parasitics for each corner, one corner a session
.PHONY: views views-1.0 views-build test-check-views check-views-sdc test-check-views-sdc
VIEWS_DIR := build/views
VIEWS_CORNERS := slow typ fast
VIEWS_DB := $(FLOW_DIR)/7_eco.odb
VIEWS_GDS := $(FLOW_DIR)/7_eco.gds
VIEWS_PERIOD_LIMIT ?=
VIEWS_REFERENCE_LEF ?=
VIEWS_RELEASE ?= 1.0
VIEWS_NAME ?= $(TOP)
CHECK_VIEWS_COMMAND := openroad -exit -no_init -threads 4 scripts/check_views.tcl
VIEWS_REFERENCE_DESIGN ?=
VIEWS_REFERENCE_MATCH ?= shapes
CHECK_VIEWS = VIEWS_DIR=$(VIEWS_DIR) VIEWS_NAME=$(VIEWS_NAME) VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_PERIOD_LIMIT=$(VIEWS_PERIOD_LIMIT) \
    VIEWS_REFERENCE_LEF=$(VIEWS_REFERENCE_LEF) VIEWS_REFERENCE_DESIGN=$(VIEWS_REFERENCE_DESIGN) \
    VIEWS_REFERENCE_MATCH=$(VIEWS_REFERENCE_MATCH) VIEWS_ROUTED_DEF=$(basename $(VIEWS_DB)).def $(CHECK_VIEWS_COMMAND)
GRADE_CHECK_VIEWS = VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_PERIOD_LIMIT=$(GRADE_PERIOD)

# Hand-off constraints of each mode, written in a timing session on the
# delivered netlist and parasitics, and read back alone in a session where
# the sign-off installation is hidden
SIGNOFF_ROOT := /opt/signoff
VIEWS_MODE_SDC = $(FUNC_SDC) $(SHIFT_SDC)
VIEWS_SDC = VIEWS_DIR=$(VIEWS_DIR) VIEWS_NAME=$(VIEWS_NAME) VIEWS_CORNERS="$(VIEWS_CORNERS)" \
    VIEWS_RELEASE="$(VIEWS_RELEASE)" sta -no_init -no_splash -threads 4 -exit flow/views_sdc.tcl
VIEWS_SDC_DIR = $(VIEWS_DIR)
VIEWS_SDC_COMPARE_DIR = $(VIEWS_DIR)/logs
CHECK_VIEWS_SDC = VIEWS_DIR=$(VIEWS_DIR) VIEWS_NAME=$(VIEWS_NAME) VIEWS_SDC_DIR=$(VIEWS_SDC_DIR) \
    VIEWS_SDC_MODES="$(patsubst rpl_top.%.sdc,%,$(notdir $(VIEWS_MODE_SDC)))" \
    VIEWS_SDC_EXTRAS="$(patsubst rpl_top.%.sdc,%,$(notdir $(MODE_EXTRA_SDC)))" VIEWS_SDC_LIBS="$(SLOW_LIBS)" \
    VIEWS_SDC_COMPARE_DIR=$(VIEWS_SDC_COMPARE_DIR) VIEWS_SDC_HIDDEN=$(SIGNOFF_ROOT) \
    VIEWS_SDC_LOG_DIR=$(VIEWS_SDC_DIR)/logs/sdc tclsh scripts/check_views_sdc.tcl

# Hand off the layout of release 2.3, with its own lane skew report. Its
# slow model must reach the grade's period. Its ports, pins and outline are
# release 1.0's, which its sign-off holds against release 1.0's floorplan.
views: spare-gds
	$(GRADE_MAKE) views-build VIEWS_RELEASE="2.3, the current hand-off" VIEWS_DB=$(SPARE_FLOW_DIR)/7_eco.odb \
	    VIEWS_GDS=$(SPARE_FLOW_DIR)/7_eco.gds VIEWS_PERIOD_LIMIT=$(GRADE_PERIOD) $(SPARE_LAYOUT_VARS)

# Build the views of release 1.0 apart from the hand-off
views-1.0:
	$(MAKE) --no-print-directory views-build VIEWS_DIR=build/views-1.0

views-build: $(VIEWS_DB) $(VIEWS_GDS) lane-skew
	@mkdir -p $(VIEWS_DIR)/logs
	cp $(LANE_SKEW_REPORT) $(VIEWS_DIR)/
	@for corner in $(VIEWS_CORNERS); do \
	    echo "views: $$corner corner, log in $(VIEWS_DIR)/logs/$$corner.log"; \
	    VIEWS_DB=$(VIEWS_DB) VIEWS_CORNER=$$corner VIEWS_SDC="$(FUNC_SDC) $(VIEWS_EXTRA_SDC)" VIEWS_DIR=$(VIEWS_DIR) VIEWS_NAME=$(VIEWS_NAME) \
	    $(LAYOUT) flow/views.tcl > $(VIEWS_DIR)/logs/$$corner.log 2>&1 \
	    || { tail -30 $(VIEWS_DIR)/logs/$$corner.log; exit 1; }; \
	    grep -E '^views:|WARNING' $(VIEWS_DIR)/logs/$$corner.log; \
	done
	@for sdc in $(VIEWS_MODE_SDC); do \
	    mode=$$(basename $$sdc .sdc); mode=$${mode#rpl_top.}; \
	    echo "views: $$mode constraints, log in $(VIEWS_DIR)/logs/$$mode.sdc.log"; \
	    VIEWS_MODE=$$mode VIEWS_MODE_SDC=$$sdc $(VIEWS_SDC) > $(VIEWS_DIR)/logs/$$mode.sdc.log 2>&1 \
	    || { tail -30 $(VIEWS_DIR)/logs/$$mode.sdc.log; exit 1; }; \
	    grep -E '^views:|WARNING|Warning' $(VIEWS_DIR)/logs/$$mode.sdc.log; \
	done
	@for sdc in $(MODE_EXTRA_SDC); do \
	    sed -e "s/^current_design $(TOP)$$/current_design $(VIEWS_NAME)/" $$sdc > $(VIEWS_DIR)/$$(basename $$sdc | sed 's/^rpl_top\./$(VIEWS_NAME)./'); \
	done
	grep -H '^set core_period' $(VIEWS_DIR)/*.sdc
	$(if $(filter-out $(TOP),$(VIEWS_NAME)),$(RENAME_GDS),cp) $(VIEWS_GDS) $(VIEWS_DIR)/$(VIEWS_NAME).gds
	echo "$(VIEWS_NAME) views of release $(VIEWS_RELEASE), from $(VIEWS_DB)" > $(VIEWS_DIR)/release.txt
	$(call logged,$(VIEWS_DIR)/logs/check.log,view check,$(CHECK_VIEWS))
	@grep -E '^(PASS|MISS|views:)' $(VIEWS_DIR)/logs/check.log
	$(call logged,$(VIEWS_DIR)/logs/sdc_check.log,constraint check,$(CHECK_VIEWS_SDC))
	@grep -E '^(PASS|FAIL|views sdc:)' $(VIEWS_DIR)/logs/sdc_check.log
	$(if $(filter-out $(TOP),$(VIEWS_NAME)),@$(MAKE) --no-print-directory check-views-renamed)

# Read each hand-off constraint file back alone
check-views-sdc:
	$(CHECK_VIEWS_SDC)

# The constraint check must fail on the files that the views carried up to
# now, copies of the project's constraints that source sign-off's sdc.tcl,
# because the sign-off installation is hidden from it
test-check-views-sdc: VIEWS_SDC_DIR = $(VIEWS_DIR)/tests/sdc_sourced
test-check-views-sdc: VIEWS_SDC_COMPARE_DIR =

test-check-views-sdc:
	@mkdir -p $(VIEWS_SDC_DIR)
	@for sdc in $(VIEWS_MODE_SDC); do \
	    sed -e "s/^set core_period 8.51$$/set core_period $${CORE_PERIOD:-8.51}/" $$sdc > $(VIEWS_SDC_DIR)/$$(basename $$sdc | sed 's/^rpl_top\./$(VIEWS_NAME)./'); \
	done
	@for sdc in $(MODE_EXTRA_SDC); do \
	    name=$$(basename $$sdc | sed 's/^rpl_top\./$(VIEWS_NAME)./'); cp $(VIEWS_DIR)/$$name $(VIEWS_SDC_DIR)/$$name || exit 1; \
	done
	@if $(CHECK_VIEWS_SDC) > $(VIEWS_SDC_DIR)/check.log 2>&1; then \
	    cat $(VIEWS_SDC_DIR)/check.log; echo "FAIL: the check passed constraints that source $(SIGNOFF_ROOT)/sdc.tcl"; exit 1; \
	elif [ $$(grep -cE '^FAIL  (func|shift) $(VIEWS_NAME)\.(func|shift)\.sdc: Error: .*couldn.t read file "$(SIGNOFF_ROOT)/sdc.tcl"' $(VIEWS_SDC_DIR)/check.log) -eq 2 ]; then \
	    grep -E '^(PASS|FAIL)' $(VIEWS_SDC_DIR)/check.log; echo "PASS: the sourced sdc.tcl was caught in both modes"; \
	else \
	    cat $(VIEWS_SDC_DIR)/check.log; echo "FAIL: the check failed on the sourced sdc.tcl for another reason"; exit 1; \
	fi

# The view check must fail on an abstract that has lost a pin, and the
# constraint check on the constraints that source sign-off's sdc.tcl
test-check-views: views
	$(GRADE_MAKE) test-check-views-sdc $(SPARE_LAYOUT_VARS)
	@mkdir -p $(VIEWS_DIR)/tests
	sed -f tests/cases/lef_pin_removed.sed $(VIEWS_DIR)/$(TOP).lef > $(VIEWS_DIR)/tests/lef_pin_removed.lef
	@if VIEWS_LEF=$(VIEWS_DIR)/tests/lef_pin_removed.lef $(CHECK_VIEWS) > $(VIEWS_DIR)/tests/lef_pin_removed.log 2>&1; then \
	    echo "FAIL: the check passed an abstract without irq"; exit 1; \
	elif grep -q '^MISS  abstract lacks 1 of .* ports: irq$$' $(VIEWS_DIR)/tests/lef_pin_removed.log; then \
	    grep '^MISS' $(VIEWS_DIR)/tests/lef_pin_removed.log; echo "PASS: the missing pin was caught"; \
	else \
	    tail -20 $(VIEWS_DIR)/tests/lef_pin_removed.log; echo "FAIL: the check failed for another reason"; exit 1; \
	fi
	@status=0; \
	for case in "reference_pin_removed:VIEWS_REFERENCE_LEF=$(VIEWS_DIR)/tests/lef_pin_removed.lef:abstract differs from the reference at 1 pins: irq" \
	            "period_6_00:VIEWS_PERIOD_LIMIT=6.00:slow model's least clk_core period [0-9.]* ns is over"; do \
	    name=$${case%%:*}; rest=$${case#*:}; settings=$${rest%%:*}; expected=$${rest#*:}; \
	    log=$(VIEWS_DIR)/tests/$$name.log; \
	    if env $(GRADE_CHECK_VIEWS) $$settings $(CHECK_VIEWS_COMMAND) > $$log 2>&1; then \
	        echo "FAIL: the check passed $$name"; status=1; \
	    elif grep -q "^MISS  $$expected" $$log; then \
	        grep '^MISS' $$log; echo "PASS: $$name was caught"; \
	    else \
	        tail -20 $$log; echo "FAIL: the check failed on $$name for another reason"; status=1; \
	    fi; \
	done; \
	exit $$status

# Sources of ECO 1 (software flush and ID version 2): the RTL, model and
# testbench with the eco/ patches
.PHONY: eco1-src
ECO1_DIR := build/eco1
ECO1_SOURCE_DIR := $(ECO1_DIR)/src

# Patched copy of the RTL, model and testbench
ECO1_PATCHES := $(wildcard eco/rtl.patch) $(wildcard eco/model.patch) $(wildcard eco/tb.patch)
ECO1_RTL_FILES := $(addprefix $(ECO1_SOURCE_DIR)/,$(call design_field,["files"]))

define ECO1_DESIGN_SCRIPT
import json, sys
prefix, target = sys.argv[1:]
design = json.load(open("design.json"))
design["files"] = [prefix + name for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
design["model"] = prefix + design["model"]
json.dump(design, open(target, "w"), indent=2)
endef
export ECO1_DESIGN_SCRIPT

eco1-src: $(ECO1_DIR)/design.json

$(ECO1_DIR)/src.sha256: FORCE
	$(call hash_inputs,design.json $(sort $(shell find rtl model tb -type f)) $(ECO1_PATCHES) Makefile)

$(ECO1_DIR)/design.json: $(ECO1_DIR)/src.sha256
	rm -rf $(ECO1_SOURCE_DIR)
	mkdir -p $(ECO1_SOURCE_DIR)
	cp -r rtl model tb $(ECO1_SOURCE_DIR)/
	@for patch in $(ECO1_PATCHES); do \
	    echo "eco1: applying $$patch"; \
	    patch -p1 -d $(ECO1_SOURCE_DIR) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON3) -c "$$ECO1_DESIGN_SCRIPT" $(ECO1_SOURCE_DIR)/ $@

# Macro views for the spare cell picture
ECO1_MACRO_LEFS := $(foreach macro,$(MACROS),$(call macro_view,lef,$(macro)))

# Speed grade 133 MHz: release 1.1's sources and any patch of the grade's
# own, synthesized at 7.50 ns and laid out anew on release 1.0's outline,
# macros and pins
.PHONY: grade-src grade-synth grade-reference grade-global grade-layout grade-gds grade-picture \
        grade-function grade-ci-flow grade-early grade-equivalence grade-place
GRADE_PERIOD := 7.50
GRADE_DIR := build/grade
GRADE_SOURCE_DIR := $(GRADE_DIR)/src
GRADE_SYNTH_DIR := $(GRADE_DIR)/synth
GRADE_FLOW_DIR := $(GRADE_DIR)/flow
GRADE_CONFIG := signoff/rpl_top_133.toml
GRADE_PATCHES := $(sort $(wildcard grade/*.patch))
GRADE_RTL_FILES := $(addprefix $(GRADE_SOURCE_DIR)/,$(call design_field,["files"]))
GRADE_REFERENCE := $(GRADE_DIR)/floorplan_reference.tcl
GRADE_MAKE = CORE_PERIOD=$(GRADE_PERIOD) $(MAKE) --no-print-directory
GRADE_FLOW_VARS = SYNTH_DIR=$(GRADE_SYNTH_DIR) FLOW_DIR=$(GRADE_FLOW_DIR) RTL_FILES="$(GRADE_RTL_FILES)" \
    FLOORPLAN_REFERENCE=$(GRADE_REFERENCE) FLOW_GRADE_SETTINGS=flow/grade_133.tcl

# Patched copy of release 1.1's sources, with the grade's period in its design file
define GRADE_DESIGN_SCRIPT
import json, sys
source, target, prefix, period = sys.argv[1:]
design = json.load(open(source))
design["files"] = [prefix + name for name in json.load(open("design.json"))["files"]]
design["bench"]["files"] = [prefix + name for name in json.load(open("design.json"))["bench"]["files"]]
design["model"] = prefix + json.load(open("design.json"))["model"]
design["bench"]["plusargs"] = [run + " +period_ns=" + period for run in design["bench"]["plusargs"]]
for clock in design["clocks"]:
    if clock["port"] == "clk_core":
        clock["period_ns"] = clock["target_ns"] = float(period)
json.dump(design, open(target, "w"), indent=2)
endef
export GRADE_DESIGN_SCRIPT

grade-src: $(GRADE_DIR)/design.json

$(GRADE_DIR)/src.sha256: $(ECO1_DIR)/design.json FORCE
	$(call hash_inputs,$(ECO1_DIR)/src.sha256 $(GRADE_PATCHES) Makefile)

$(GRADE_DIR)/design.json: $(GRADE_DIR)/src.sha256
	rm -rf $(GRADE_SOURCE_DIR)
	mkdir -p $(GRADE_SOURCE_DIR)
	cp -r $(ECO1_SOURCE_DIR)/rtl $(ECO1_SOURCE_DIR)/model $(ECO1_SOURCE_DIR)/tb $(GRADE_SOURCE_DIR)/
	@for patch in $(GRADE_PATCHES); do \
	    echo "grade: applying $$patch"; \
	    patch -p1 -d $(GRADE_SOURCE_DIR) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON3) -c "$$GRADE_DESIGN_SCRIPT" $(ECO1_DIR)/design.json $@ $(GRADE_SOURCE_DIR)/ $(GRADE_PERIOD)

# Synthesis at the grade's period
grade-synth: $(GRADE_DIR)/design.json
	$(GRADE_MAKE) synth $(GRADE_FLOW_VARS)

# Outline, macros and pins of release 1.0, read from its floorplan
grade-reference: $(GRADE_REFERENCE)

$(GRADE_DIR)/reference.sha256: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call hash_inputs,$< flow/floorplan_reference.tcl flow/settings.tcl)

$(GRADE_REFERENCE): $(GRADE_DIR)/reference.sha256
	$(call logged,$(GRADE_DIR)/floorplan_reference.log,floorplan reference,\
	    FLOW_START=$(FLOW_DIR)/2_floorplan.odb FLOORPLAN_REFERENCE=$@ $(LAYOUT) flow/floorplan_reference.tcl)
	@grep '^reference:' $(GRADE_DIR)/floorplan_reference.log

# Layout stages of the grade, through global placement or to the routed repair
grade-global: grade-synth $(GRADE_REFERENCE)
	$(GRADE_MAKE) global $(GRADE_FLOW_VARS)

grade-layout: grade-synth $(GRADE_REFERENCE)
	$(GRADE_MAKE) eco $(GRADE_FLOW_VARS)

grade-gds: grade-layout
	$(GRADE_MAKE) $(GRADE_FLOW_DIR)/7_eco.gds $(GRADE_FLOW_VARS)

grade-picture: grade-layout
	$(GRADE_MAKE) $(GRADE_FLOW_DIR)/placed.png $(GRADE_FLOW_DIR)/final.png $(GRADE_FLOW_DIR)/final_small.png \
	    $(GRADE_FLOW_DIR)/final_medium.png $(GRADE_FLOW_VARS)

grade-place: grade-synth $(GRADE_REFERENCE)
	$(GRADE_MAKE) place $(GRADE_FLOW_VARS)

grade-function: $(GRADE_DIR)/design.json
	signoff run $(GRADE_CONFIG) --only lock,design,bench -j 8 --out build/signoff/grade-function

# The grade's flow through global placement with its floorplan rules, the
# equivalence of its placed netlist and the constraints of its placed DEF
GRADE_CI_STEPS := grade-floorplan-check grade-test-floorplan-check grade-equivalence grade-early

grade-ci-flow: grade-global
	scripts/run_steps.sh $(GRADE_CI_STEPS)

grade-equivalence: grade-global
	$(GRADE_MAKE) equivalence $(GRADE_FLOW_VARS)

grade-early: grade-global
	$(GRADE_MAKE) early $(GRADE_FLOW_VARS) SIGNOFF_CONFIG=$(GRADE_CONFIG) EARLY_DEF=$(GRADE_FLOW_DIR)/3_global.def

# Own checks through their release targets, pointed at the grade's files
GRADE_LAYOUT_CHECKS := clock-check test-clock-check lane-skew test-lane-skew floorplan-check test-floorplan-check \
                       topmetal2-check test-topmetal2-check
GRADE_GATES_CHECKS := latency-gates latency-gates-bad scan-shift scan-shift-bad xcheck-gates xcheck-gates-bad
GRADE_RTL_CHECKS := latency latency-bad xcheck

GRADE_LAYOUT_VARS = CLOCK_DB=$(GRADE_FLOW_DIR)/7_eco.odb CLOCK_DIR=$(GRADE_FLOW_DIR)/clocks \
    LANE_SKEW_REPORT=$(GRADE_FLOW_DIR)/lane_skew.rpt CHECK_TESTS_DIR=$(GRADE_FLOW_DIR)/tests \
    CLOCK_TEST_DB=$(GRADE_FLOW_DIR)/4_cts.odb FLOORPLAN_CHECK_DEF=$(GRADE_FLOW_DIR)/3_global.def \
    TOPMETAL2_GDS=$(GRADE_FLOW_DIR)/7_eco.gds FLOW_GRADE_SETTINGS=flow/grade_133.tcl
GRADE_GATES_VARS = GATES_SOURCE=$(GRADE_FLOW_DIR)/7_eco.v GATES_BUILD=$(GRADE_DIR)/gates PERIOD_NS=$(GRADE_PERIOD) \
    LATENCY_GATES_FILES="$(addprefix $(GRADE_SOURCE_DIR)/,$(LATENCY_GATES_FILES))"
GRADE_RTL_VARS = RTL_FILES="$(GRADE_RTL_FILES)" LATENCY_FILES="$(addprefix $(GRADE_SOURCE_DIR)/,$(LATENCY_FILES))" \
    SIM_BUILD=$(GRADE_DIR)/bench PERIOD_NS=$(GRADE_PERIOD)

.PHONY: grade-bench-check $(addprefix grade-,$(GRADE_LAYOUT_CHECKS) $(GRADE_GATES_CHECKS) $(GRADE_RTL_CHECKS))

$(addprefix grade-,$(GRADE_LAYOUT_CHECKS)): grade-%:
	$(GRADE_MAKE) $* $(GRADE_LAYOUT_VARS)

$(addprefix grade-,$(GRADE_GATES_CHECKS)): grade-%: grade-bench-check
	$(GRADE_MAKE) $* $(GRADE_GATES_VARS)

$(addprefix grade-,$(GRADE_RTL_CHECKS)): grade-%: grade-bench-check
	$(GRADE_MAKE) $* $(GRADE_RTL_VARS)

# The clock tree stage must stop when a bank's clock pin leads its read
# registers by less than the settings ask
.PHONY: test-bank-clock-lead grade-test-bank-clock-lead
BANK_LEAD_TEST_DIR = $(FLOW_DIR)/tests/bank_clock_lead

test-bank-clock-lead: $(FLOW_DIR)/3_placed.odb
	@mkdir -p $(BANK_LEAD_TEST_DIR)
	@if FLOW_START=$< FLOW_SDC="$(LAYOUT_SDC)" FLOW_DIR=$(BANK_LEAD_TEST_DIR) \
	    FLOW_GRADE_SETTINGS="$(FLOW_GRADE_SETTINGS) tests/cases/bank_clock_lead.tcl" \
	    $(LAYOUT) flow/cts.tcl > $(BANK_LEAD_TEST_DIR)/cts.log 2>&1; then \
	    echo "FAIL: the clock tree stage passed a lead of 0.5 ns"; exit 1; \
	elif grep -q 'clock pin leads its read registers by [0-9.]* ns, less than 0.500 ns' $(BANK_LEAD_TEST_DIR)/cts.log; then \
	    grep -m1 'less than 0.500 ns' $(BANK_LEAD_TEST_DIR)/cts.log; echo "PASS: the short lead was caught"; \
	else \
	    tail -20 $(BANK_LEAD_TEST_DIR)/cts.log; echo "FAIL: the stage failed for another reason"; exit 1; \
	fi

grade-test-bank-clock-lead: grade-layout
	$(GRADE_MAKE) test-bank-clock-lead $(GRADE_FLOW_VARS)

# The clock tree stage must stop when the core clock's insertion delay is
# over the settings' limit
.PHONY: test-clock-insertion-limit
INSERTION_TEST_DIR = $(FLOW_DIR)/tests/clock_insertion_limit

test-clock-insertion-limit: $(FLOW_DIR)/3_placed.odb
	@mkdir -p $(INSERTION_TEST_DIR)
	@if FLOW_START=$< FLOW_SDC="$(LAYOUT_SDC)" FLOW_DIR=$(INSERTION_TEST_DIR) \
	    FLOW_GRADE_SETTINGS="$(FLOW_GRADE_SETTINGS) tests/cases/clock_insertion_limit.tcl" \
	    $(LAYOUT) flow/cts.tcl > $(INSERTION_TEST_DIR)/cts.log 2>&1; then \
	    echo "FAIL: the clock tree stage passed an insertion limit of 1.0 ns"; exit 1; \
	elif grep -q 'clk_core insertion of [0-9.]* ns at .* is over 1.000 ns' $(INSERTION_TEST_DIR)/cts.log; then \
	    grep -m1 'is over 1.000 ns' $(INSERTION_TEST_DIR)/cts.log; echo "PASS: the long insertion was caught"; \
	else \
	    tail -20 $(INSERTION_TEST_DIR)/cts.log; echo "FAIL: the stage failed for another reason"; exit 1; \
	fi

# The X and scan checks read their testbenches from tb/, so stop when a
# patch changes one
grade-bench-check: $(GRADE_DIR)/design.json
	@for bench in tb/rpl_xcheck_tb.sv tb/rpl_scan_tb.sv; do \
	    cmp -s $$bench $(GRADE_SOURCE_DIR)/$$bench \
	    || { echo "grade: the patches change $$bench, which the X and scan checks take from tb/"; exit 1; }; \
	done

# Worst path of each group at placement, with estimated wires, and after
# the routed repair, with the flow's extraction
.PHONY: paths grade-paths
path_groups = PATHS_DB=$(1) PATHS_PARASITICS=$(2) PATHS_REPORT=$(3) PATHS_SDC="$(LAYOUT_SDC)" \
    $(LAYOUT) scripts/path_groups.tcl > $(basename $(3)).log 2>&1 || { tail -20 $(basename $(3)).log; exit 1; }

paths: $(FLOW_DIR)/3_placed.odb $(FLOW_DIR)/7_eco.odb
	@$(call path_groups,$(FLOW_DIR)/3_placed.odb,placement,$(FLOW_DIR)/3_placed_groups.rpt)
	@$(call path_groups,$(FLOW_DIR)/7_eco.odb,$(FLOW_DIR)/7_eco.spef,$(FLOW_DIR)/7_eco_groups.rpt)
	@for report in $(FLOW_DIR)/3_placed_groups.rpt $(FLOW_DIR)/7_eco_groups.rpt; do echo "== $$report"; cat $$report; done

grade-paths: grade-layout
	$(GRADE_MAKE) paths $(GRADE_FLOW_VARS)

# Spare cell coverage of a layout: every cell within reach of a cluster
.PHONY: spare-check test-spare-check
SPARE_CHECK_DEF ?= $(FLOW_DIR)/7_eco.def
SPARE_CHECK = openroad -exit -no_init -threads 4 scripts/check_spares.tcl

spare-check: $(SPARE_CHECK_DEF)
	SPARE_CHECK_DEF=$< $(SPARE_CHECK)

# The same check must fail with the cluster that most cells rely on alone removed
test-spare-check: $(SPARE_CHECK_DEF)
	@mkdir -p $(CHECK_TESTS_DIR)
	@if SPARE_CHECK_DEF=$< SPARE_CHECK_CASE=tests/cases/spare_cluster_removed.tcl $(SPARE_CHECK) \
	    > $(CHECK_TESTS_DIR)/spare_cluster_removed.log 2>&1; then \
	    echo "FAIL: the spare check passed a layout without the cluster that most cells rely on"; exit 1; \
	elif grep -q '^MISS  [0-9]* cells farther than 250 um' $(CHECK_TESTS_DIR)/spare_cluster_removed.log; then \
	    grep -E '^(case|MISS)' $(CHECK_TESTS_DIR)/spare_cluster_removed.log; echo "PASS: the missing cluster was caught"; \
	else \
	    tail -20 $(CHECK_TESTS_DIR)/spare_cluster_removed.log; echo "FAIL: the check failed for another reason"; exit 1; \
	fi

# Where the settings give a clock's spare flops a reach, the check must
# fail with the spare flops above the packer band removed
.PHONY: test-spare-domain-check
test-spare-domain-check: $(SPARE_CHECK_DEF)
	@mkdir -p $(CHECK_TESTS_DIR)
	@if SPARE_CHECK_DEF=$< SPARE_CHECK_CASE=tests/cases/spare_core_flops_removed.tcl $(SPARE_CHECK) \
	    > $(CHECK_TESTS_DIR)/spare_core_flops_removed.log 2>&1; then \
	    echo "FAIL: the spare check passed a layout without spare flops above the band"; exit 1; \
	elif grep -q '^MISS  clk_core: .* over 250 um' $(CHECK_TESTS_DIR)/spare_core_flops_removed.log; then \
	    grep -E '^(case|MISS)' $(CHECK_TESTS_DIR)/spare_core_flops_removed.log; echo "PASS: the far clk_core registers were caught"; \
	else \
	    tail -20 $(CHECK_TESTS_DIR)/spare_core_flops_removed.log; echo "FAIL: the check failed for another reason"; exit 1; \
	fi

# Where the settings give clk_dbg's spare flops a reach, the check must
# fail with every clk_dbg spare flop removed
.PHONY: test-spare-debug-check
test-spare-debug-check: $(SPARE_CHECK_DEF)
	@mkdir -p $(CHECK_TESTS_DIR)
	@if SPARE_CHECK_DEF=$< SPARE_CHECK_CASE=tests/cases/spare_debug_flops_removed.tcl $(SPARE_CHECK) \
	    > $(CHECK_TESTS_DIR)/spare_debug_flops_removed.log 2>&1; then \
	    echo "FAIL: the spare check passed a layout without clk_dbg spare flops"; exit 1; \
	elif grep -q '^MISS  clk_dbg: .* over 250 um' $(CHECK_TESTS_DIR)/spare_debug_flops_removed.log; then \
	    grep -E '^(case|MISS)' $(CHECK_TESTS_DIR)/spare_debug_flops_removed.log; echo "PASS: the clk_dbg registers without a spare flop were caught"; \
	else \
	    tail -20 $(CHECK_TESTS_DIR)/spare_debug_flops_removed.log; echo "FAIL: the check failed for another reason"; exit 1; \
	fi

# Bank clock lead of the routed layout at the slow corner: every read
# register of every bank on a delayed leaf, and led by its bank's clock pin
# by the settings' lead
.PHONY: bank-lead-check test-bank-lead-check
BANK_LEAD_DB ?= $(FLOW_DIR)/7_eco.odb
BANK_LEAD_SPEF ?= $(basename $(BANK_LEAD_DB)).spef
bank_lead_check = BANK_LEAD_DB=$(BANK_LEAD_DB) BANK_LEAD_SPEF=$(BANK_LEAD_SPEF) BANK_LEAD_SDC="$(LAYOUT_SDC)" \
    BANK_LEAD_CASE=$(1) $(LAYOUT) scripts/check_bank_lead.tcl > $(2) 2>&1

bank-lead-check: $(BANK_LEAD_DB)
	@mkdir -p $(CLOCK_DIR)
	@$(call bank_lead_check,,$(CLOCK_DIR)/bank_lead.log); status=$$?; \
	grep -E '^(PASS|MISS) ' $(CLOCK_DIR)/bank_lead.log; \
	[ $$status -eq 0 ] || { tail -5 $(CLOCK_DIR)/bank_lead.log; exit 1; }

# The same check must fail with one read register moved onto the leaf
# ahead of its bank's delay buffer
test-bank-lead-check: $(BANK_LEAD_DB)
	@mkdir -p $(CHECK_TESTS_DIR)
	@if $(call bank_lead_check,tests/cases/bank_read_clock_undelayed.tcl,$(CHECK_TESTS_DIR)/bank_read_clock_undelayed.log); then \
	    echo "FAIL: the bank lead check passed a read register on an undelayed leaf"; exit 1; \
	elif grep -q '^MISS  u_ring.g_read.*not from a delayed leaf' $(CHECK_TESTS_DIR)/bank_read_clock_undelayed.log; then \
	    grep -E '^(case|MISS)' $(CHECK_TESTS_DIR)/bank_read_clock_undelayed.log; echo "PASS: the undelayed read register was caught"; \
	else \
	    tail -20 $(CHECK_TESTS_DIR)/bank_read_clock_undelayed.log; echo "FAIL: the check failed for another reason"; exit 1; \
	fi

# Synchronizer stages and spare flops of the final layout, each clocked
# from its port with no clock gate on the way
.PHONY: ungated-check test-ungated-check
ungated_check = UNGATED_CHECK_DB=$(CLOCK_DB) UNGATED_CHECK_CASE=$(1) $(LAYOUT) scripts/check_ungated_clocks.tcl > $(2) 2>&1

ungated-check: $(CLOCK_DB)
	@mkdir -p $(CLOCK_DIR)
	@$(call ungated_check,,$(CLOCK_DIR)/ungated.log); status=$$?; \
	grep -E '^(PASS|MISS) ' $(CLOCK_DIR)/ungated.log; \
	[ $$status -eq 0 ] || { tail -5 $(CLOCK_DIR)/ungated.log; exit 1; }

# The same check must fail with one synchronizer stage moved behind a clock gate
test-ungated-check: $(CLOCK_DB)
	@mkdir -p $(CHECK_TESTS_DIR)
	@if $(call ungated_check,tests/cases/synchronizer_on_gated_clock.tcl,$(CHECK_TESTS_DIR)/synchronizer_on_gated_clock.log); then \
	    echo "FAIL: the ungated clock check passed a synchronizer behind a clock gate"; exit 1; \
	elif grep -q '^MISS  u_drain.g_read_sync.0..u_sync.first_stage.* through clock gate' $(CHECK_TESTS_DIR)/synchronizer_on_gated_clock.log; then \
	    grep -E '^(case|MISS)' $(CHECK_TESTS_DIR)/synchronizer_on_gated_clock.log; echo "PASS: the gated synchronizer was caught"; \
	else \
	    tail -20 $(CHECK_TESTS_DIR)/synchronizer_on_gated_clock.log; echo "FAIL: the check failed for another reason"; exit 1; \
	fi

# Release 2.3 of rpl_top: the netlist of the reset mend laid out at the
# grade's period, with spare cell clusters and a clock-path slew limit, on
# release 1.0's outline, macros and pins as release 2.1 was
.PHONY: spare-global spare-spares spare-place spare-layout spare-gds spare-picture spare-signoff spare-signoff-run \
        spare-function spare-ci-flow spare-equivalence spare-early spare-paths
SPARE_DIR := build/spare
SPARE_FLOW_DIR := $(SPARE_DIR)/flow
SPARE_CONFIG := signoff/rpl_top_133_base.toml
SPARE_SLEW_SDC := constraints/rpl_top.clock_slew.sdc
SPARE_FLOW_VARS = SYNTH_DIR=$(MEND_SYNTH_DIR) FLOW_DIR=$(SPARE_FLOW_DIR) RTL_FILES="$(MEND_RTL_FILES)" \
    FLOORPLAN_REFERENCE=$(GRADE_REFERENCE) FLOW_GRADE_SETTINGS="flow/grade_133.tcl flow/spare_133.tcl flow/mend_133.tcl" \
    MODE_EXTRA_SDC=$(SPARE_SLEW_SDC) PLACE_START=$(SPARE_FLOW_DIR)/3_spares.odb

spare-global: mend-synth $(GRADE_REFERENCE)
	$(GRADE_MAKE) global $(SPARE_FLOW_VARS)

spare-spares: mend-synth $(GRADE_REFERENCE)
	$(GRADE_MAKE) spares $(SPARE_FLOW_VARS)

spare-place: mend-synth $(GRADE_REFERENCE)
	$(GRADE_MAKE) place $(SPARE_FLOW_VARS)

spare-layout: mend-synth $(GRADE_REFERENCE)
	$(GRADE_MAKE) eco $(SPARE_FLOW_VARS)

spare-gds: spare-layout
	$(GRADE_MAKE) $(SPARE_FLOW_DIR)/7_eco.gds $(SPARE_FLOW_VARS)

spare-picture: spare-layout
	$(GRADE_MAKE) $(SPARE_FLOW_DIR)/placed.png $(SPARE_FLOW_DIR)/final.png $(SPARE_FLOW_DIR)/final_small.png \
	    $(SPARE_FLOW_DIR)/final_medium.png $(SPARE_FLOW_VARS)

spare-paths: spare-layout
	$(GRADE_MAKE) paths $(SPARE_FLOW_VARS)

# Sign-off of release 2.3: the command, the grade's own checks on its
# layout, and the spare coverage check
SPARE_SIGNOFF_STEPS := spare-signoff-run $(addprefix spare-,$(filter-out signoff-run,$(SIGNOFF_STEPS))) \
                       spare-test-bank-clock-lead spare-spare-check spare-test-spare-check spare-ci-flow \
                       $(addprefix spare-,$(RESET_BENCH_CHECKS))

spare-signoff: spare-gds spare-picture
	scripts/run_steps.sh $(SPARE_SIGNOFF_STEPS)

# Give SPARE_SIGNOFF_FLAGS=--record to renew release 2.3's figures in runs/signoff.csv
spare-signoff-run: spare-gds
	signoff run $(SPARE_CONFIG) -j $(SIGNOFF_JOBS) $(SPARE_SIGNOFF_FLAGS)

spare-function: mend-src
	signoff run $(SPARE_CONFIG) --only lock,design,bench -j 8 --out build/signoff/spare-function

# Release 2.3's flow through global placement and the spares, with the
# floorplan rules, the spare coverage, the equivalence of the netlist with
# its spares and the constraints of its placed DEF
SPARE_CI_STEPS := spare-floorplan-check spare-test-floorplan-check spare-ci-spare-check spare-ci-test-spare-check \
                  spare-equivalence spare-early

spare-ci-flow: spare-spares
	scripts/run_steps.sh $(SPARE_CI_STEPS)

spare-equivalence: spare-spares
	$(GRADE_MAKE) equivalence $(SPARE_FLOW_VARS) EQ_NETLIST=$(SPARE_FLOW_DIR)/3_spares.v

spare-early: spare-spares
	$(GRADE_MAKE) early $(SPARE_FLOW_VARS) SIGNOFF_CONFIG=$(SPARE_CONFIG) EARLY_DEF=$(SPARE_FLOW_DIR)/3_spares.def

.PHONY: spare-ci-spare-check spare-ci-test-spare-check
spare-ci-spare-check spare-ci-test-spare-check: spare-ci-%: spare-spares
	$(GRADE_MAKE) $* $(SPARE_FLOW_VARS) SPARE_CHECK_DEF=$(SPARE_FLOW_DIR)/3_spares.def CHECK_TESTS_DIR=$(SPARE_FLOW_DIR)/tests

# Own checks through their release targets, pointed at release 2.3's files.
# The clock check reads the slew at the typical corner too.
SPARE_LAYOUT_CHECKS := $(GRADE_LAYOUT_CHECKS) spare-check test-spare-check
SPARE_LAYOUT_VARS = CLOCK_DB=$(SPARE_FLOW_DIR)/7_eco.odb CLOCK_DIR=$(SPARE_FLOW_DIR)/clocks \
    LANE_SKEW_REPORT=$(SPARE_FLOW_DIR)/lane_skew.rpt CHECK_TESTS_DIR=$(SPARE_FLOW_DIR)/tests \
    CLOCK_TEST_DB=$(SPARE_FLOW_DIR)/4_cts.odb FLOORPLAN_CHECK_DEF=$(SPARE_FLOW_DIR)/3_spares.def \
    TOPMETAL2_GDS=$(SPARE_FLOW_DIR)/7_eco.gds FLOW_GRADE_SETTINGS="flow/grade_133.tcl flow/spare_133.tcl flow/mend_133.tcl" \
    MODE_EXTRA_SDC=$(SPARE_SLEW_SDC) SPARE_CHECK_DEF=$(SPARE_FLOW_DIR)/7_eco.def \
    CLOCK_RUNS="func:slow:skew,lanes,slew func:typ:slew func:fast:lanes,slew shift:slow:slew shift:typ:slew shift:fast:slew"
SPARE_GATES_VARS = GATES_SOURCE=$(SPARE_FLOW_DIR)/7_eco.v GATES_BUILD=$(SPARE_DIR)/gates PERIOD_NS=$(GRADE_PERIOD) \
    LATENCY_GATES_FILES="$(addprefix $(MEND_SOURCE_DIR)/,$(LATENCY_GATES_FILES))"
SPARE_RTL_VARS = RTL_FILES="$(MEND_RTL_FILES)" LATENCY_FILES="$(addprefix $(MEND_SOURCE_DIR)/,$(LATENCY_FILES))" \
    SIM_BUILD=$(SPARE_DIR)/bench PERIOD_NS=$(GRADE_PERIOD)

.PHONY: $(addprefix spare-,$(SPARE_LAYOUT_CHECKS) $(GRADE_GATES_CHECKS) $(GRADE_RTL_CHECKS)) spare-test-bank-clock-lead

$(addprefix spare-,$(SPARE_LAYOUT_CHECKS)): spare-%:
	$(GRADE_MAKE) $* $(SPARE_LAYOUT_VARS)

$(addprefix spare-,$(GRADE_GATES_CHECKS)): spare-%: mend-bench-check
	$(GRADE_MAKE) $* $(SPARE_GATES_VARS)

$(addprefix spare-,$(GRADE_RTL_CHECKS)): spare-%: mend-bench-check
	$(GRADE_MAKE) $* $(SPARE_RTL_VARS)

.PHONY: $(addprefix spare-,$(RESET_BENCH_CHECKS))
$(addprefix spare-,$(RESET_BENCH_CHECKS)): spare-%: mend-src
	$(GRADE_MAKE) $* $(SPARE_RTL_VARS) RESET_BENCH_SOURCE=$(MEND_SOURCE_DIR) EXPECTED_ID=52504C03

spare-test-bank-clock-lead: spare-layout
	$(GRADE_MAKE) test-bank-clock-lead $(SPARE_FLOW_VARS)

# Sources of ECO 2 (CTRL.DEDUP_OFF and ID version 3): release 2.0's sources
# with the eco2/ patches after eco/
.PHONY: eco2-src
ECO2_DIR := build/eco2
ECO2_SOURCE_DIR := $(ECO2_DIR)/src
ECO2_PATCHES := $(wildcard eco2/rtl.patch) $(wildcard eco2/model.patch) $(wildcard eco2/tb.patch)
ECO2_RTL_FILES := $(addprefix $(ECO2_SOURCE_DIR)/,$(call design_field,["files"]))
# Patched copy of release 2.1's sources, with the grade's period in its
# design file. The bench patch puts its DEDUP_OFF cases into the dedup
# run, because the design file already holds the most runs that sign-off
# takes (12).
define ECO2_DESIGN_SCRIPT
import json, sys
source, target, old_prefix, new_prefix = sys.argv[1:]
design = json.load(open(source))
design["files"] = [name.replace(old_prefix, new_prefix, 1) for name in design["files"]]
design["bench"]["files"] = [name.replace(old_prefix, new_prefix, 1) for name in design["bench"]["files"]]
design["model"] = design["model"].replace(old_prefix, new_prefix, 1)
json.dump(design, open(target, "w"), indent=2)
endef
export ECO2_DESIGN_SCRIPT

eco2-src: $(ECO2_DIR)/design.json

$(ECO2_DIR)/src.sha256: $(GRADE_DIR)/design.json FORCE
	$(call hash_inputs,$(GRADE_DIR)/src.sha256 $(ECO2_PATCHES) Makefile)

$(ECO2_DIR)/design.json: $(ECO2_DIR)/src.sha256
	rm -rf $(ECO2_SOURCE_DIR)
	mkdir -p $(ECO2_SOURCE_DIR)
	cp -r $(GRADE_SOURCE_DIR)/rtl $(GRADE_SOURCE_DIR)/model $(GRADE_SOURCE_DIR)/tb $(ECO2_SOURCE_DIR)/
	@for patch in $(ECO2_PATCHES); do \
	    echo "eco2: applying $$patch"; \
	    patch -p1 -d $(ECO2_SOURCE_DIR) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON3) -c "$$ECO2_DESIGN_SCRIPT" $(GRADE_DIR)/design.json $@ $(GRADE_SOURCE_DIR)/ $(ECO2_SOURCE_DIR)/

# Release 2.3 of rpl_top: release 2.2's sources with the reset mend in
# mend/rtl.patch, synthesized at the grade's period
.PHONY: mend-src mend-synth mend-bench-check
MEND_DIR := build/mend
MEND_SOURCE_DIR := $(MEND_DIR)/src
MEND_SYNTH_DIR := $(MEND_DIR)/synth
MEND_PATCHES := $(wildcard mend/rtl.patch)
MEND_RTL_FILES := $(addprefix $(MEND_SOURCE_DIR)/,$(call design_field,["files"]))

mend-src: $(MEND_DIR)/design.json

$(MEND_DIR)/src.sha256: $(ECO2_DIR)/design.json FORCE
	$(call hash_inputs,$(ECO2_DIR)/src.sha256 $(MEND_PATCHES) Makefile)

$(MEND_DIR)/design.json: $(MEND_DIR)/src.sha256
	rm -rf $(MEND_SOURCE_DIR)
	mkdir -p $(MEND_SOURCE_DIR)
	cp -r $(ECO2_SOURCE_DIR)/rtl $(ECO2_SOURCE_DIR)/model $(ECO2_SOURCE_DIR)/tb $(MEND_SOURCE_DIR)/
	@for patch in $(MEND_PATCHES); do \
	    echo "mend: applying $$patch"; \
	    patch -p1 -d $(MEND_SOURCE_DIR) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON3) -c "$$ECO2_DESIGN_SCRIPT" $(ECO2_DIR)/design.json $@ $(ECO2_SOURCE_DIR)/ $(MEND_SOURCE_DIR)/

mend-synth: $(MEND_DIR)/design.json
	$(GRADE_MAKE) synth SYNTH_DIR=$(MEND_SYNTH_DIR) RTL_FILES="$(MEND_RTL_FILES)"

# The X and scan checks read their testbenches from tb/, so stop when a
# patch changes one
mend-bench-check: $(MEND_DIR)/design.json
	@for bench in tb/rpl_xcheck_tb.sv tb/rpl_scan_tb.sv; do \
	    cmp -s $$bench $(MEND_SOURCE_DIR)/$$bench \
	    || { echo "mend: the patches change $$bench, which the X and scan checks take from tb/"; exit 1; }; \
	done

# Where the spare cells of release 2.3 sit, marked over the macros and Metal5
.PHONY: spare-cells-picture
spare-cells-picture: $(SPARE_FLOW_DIR)/spare_cells.png

$(SPARE_FLOW_DIR)/spare_cells.txt: $(SPARE_FLOW_DIR)/7_eco.def
	grep -oE '^ *- spare_[0-9]+_[a-z_0-9]+ sg13g2_' $< | sed 's/^ *- //; s/ sg13g2_$$//' > $@

$(SPARE_FLOW_DIR)/spare_cells.png: $(SPARE_FLOW_DIR)/7_eco.gds $(SPARE_FLOW_DIR)/spare_cells.txt scripts/eco1_picture.py
	$(KLAYOUT_PYTHON) scripts/eco1_picture.py --gds $< --def $(SPARE_FLOW_DIR)/7_eco.def \
	    --cells $(SPARE_FLOW_DIR)/spare_cells.txt --marker 6 $(addprefix --lef ,$(ECO1_MACRO_LEFS)) --out $@

# Derivative rpl32_top: release 2.2's sources with a 32 KiB ring of four
# 1024x64 log banks, laid out anew at the mission's period as release 3.0
.PHONY: rpl32-src rpl32-function rpl32-bench-check
RPL32_TOP := rpl32_top
RPL32_BANK_MASTER := RM_IHPSG13_1P_1024x64_c2_bm_bist
RPL32_BANK_WRAPPER := rpl_sram_1p_1024x64
RPL32_DIR ?= build/rpl32
RPL32_SOURCE_DIR = $(RPL32_DIR)/src
RPL32_SYNTH_DIR = $(RPL32_DIR)/synth
RPL32_FLOW_DIR = $(RPL32_DIR)/flow
RPL32_CONFIG := signoff/rpl32_top.toml
RPL32_PATCHES := $(wildcard ring32/rtl.patch) $(wildcard ring32/model.patch) $(wildcard ring32/tb.patch)

# Patched copy of release 2.2's sources. The patches rename the top and
# the bank wrapper, so the design file lists them and the bank master
# under their new names.
define RPL32_DESIGN_SCRIPT
import json, sys
target, prefix, top, wrapper, old_bank, new_bank = sys.argv[1:]
renames = {"rtl/rpl_top.sv": "rtl/" + top + ".sv", "rtl/rpl_sram_1p_512x64.sv": "rtl/" + wrapper + ".sv"}
design = json.load(open("design.json"))
design["top"] = top
design["macros"] = [new_bank if name == old_bank else name for name in design["macros"]]
design["files"] = [prefix + renames.get(name, name) for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
design["model"] = prefix + design["model"]
json.dump(design, open(target, "w"), indent=2)
endef
export RPL32_DESIGN_SCRIPT

rpl32-src: $(RPL32_DIR)/design.json

$(RPL32_DIR)/src.sha256: $(ECO2_DIR)/design.json FORCE
	$(call hash_inputs,$(ECO2_DIR)/src.sha256 $(RPL32_PATCHES) Makefile)

$(RPL32_DIR)/design.json: $(RPL32_DIR)/src.sha256
	rm -rf $(RPL32_SOURCE_DIR)
	mkdir -p $(RPL32_SOURCE_DIR)
	cp -r $(ECO2_SOURCE_DIR)/rtl $(ECO2_SOURCE_DIR)/model $(ECO2_SOURCE_DIR)/tb $(RPL32_SOURCE_DIR)/
	@for patch in $(RPL32_PATCHES); do \
	    echo "rpl32: applying $$patch"; \
	    patch -p1 -d $(RPL32_SOURCE_DIR) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON3) -c "$$RPL32_DESIGN_SCRIPT" $@ $(RPL32_SOURCE_DIR)/ $(RPL32_TOP) $(RPL32_BANK_WRAPPER) $(BANK_MASTER) \
	    $(RPL32_BANK_MASTER)

RPL32_RTL_FILES = $(addprefix $(RPL32_SOURCE_DIR)/,$(subst rtl/rpl_top.sv,rtl/$(RPL32_TOP).sv,\
    $(subst rtl/rpl_sram_1p_512x64.sv,rtl/$(RPL32_BANK_WRAPPER).sv,$(call design_field,["files"]))))
RPL32_SETTINGS := flow/grade_133.tcl flow/spare_133.tcl flow/rpl32.tcl
RPL32_MAKE = $(MAKE) --no-print-directory TOP=$(RPL32_TOP) BANK_MASTER=$(RPL32_BANK_MASTER)
RPL32_FLOW_VARS = SYNTH_DIR=$(RPL32_SYNTH_DIR) FLOW_DIR=$(RPL32_FLOW_DIR) RTL_FILES="$(RPL32_RTL_FILES)" \
    FLOW_GRADE_SETTINGS="$(RPL32_SETTINGS)" MODE_EXTRA_SDC=$(SPARE_SLEW_SDC) PLACE_START=$(RPL32_FLOW_DIR)/3_spares.odb

rpl32-function: $(RPL32_DIR)/design.json
	signoff run $(RPL32_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/rpl32-function

# The X and scan checks of the derivative read its patched benches
rpl32-bench-check: $(RPL32_DIR)/design.json
	@for bench in rpl_xcheck_tb rpl_scan_tb; do \
	    grep -q '^ *$(RPL32_TOP) dut' $(RPL32_SOURCE_DIR)/tb/$$bench.sv \
	    || { echo "rpl32: $$bench does not instantiate $(RPL32_TOP)"; exit 1; }; \
	done

# Synthesis and the layout stages, from the floorplan to the routed repair
.PHONY: rpl32-synth rpl32-floorplan rpl32-global rpl32-spares rpl32-place rpl32-cts rpl32-route rpl32-layout rpl32-gds \
        rpl32-picture rpl32-paths
rpl32-synth: $(RPL32_DIR)/design.json
	$(RPL32_MAKE) synth $(RPL32_FLOW_VARS)

rpl32-floorplan: rpl32-synth
	$(RPL32_MAKE) floorplan $(RPL32_FLOW_VARS)

rpl32-global: rpl32-synth
	$(RPL32_MAKE) global $(RPL32_FLOW_VARS)

rpl32-spares: rpl32-synth
	$(RPL32_MAKE) spares $(RPL32_FLOW_VARS)

rpl32-place: rpl32-synth
	$(RPL32_MAKE) place $(RPL32_FLOW_VARS)

rpl32-cts: rpl32-synth
	$(RPL32_MAKE) cts $(RPL32_FLOW_VARS)

rpl32-route: rpl32-synth
	$(RPL32_MAKE) route $(RPL32_FLOW_VARS)

rpl32-layout: rpl32-synth
	$(RPL32_MAKE) eco $(RPL32_FLOW_VARS)

rpl32-gds: rpl32-layout
	$(RPL32_MAKE) $(RPL32_FLOW_DIR)/7_eco.gds $(RPL32_FLOW_VARS)

rpl32-picture: rpl32-layout
	$(RPL32_MAKE) $(RPL32_FLOW_DIR)/floorplan.png $(RPL32_FLOW_DIR)/placed.png $(RPL32_FLOW_DIR)/final.png \
	    $(RPL32_FLOW_DIR)/final_small.png $(RPL32_FLOW_DIR)/final_medium.png $(RPL32_FLOW_VARS)

rpl32-paths: rpl32-layout
	$(RPL32_MAKE) paths $(RPL32_FLOW_VARS)

# Sign-off of release 3.0: the command and release 2.1's own checks on the
# derivative's layout, netlist and sources, with the tree stage's insertion
# stop and the spare flops' reach by clock
.PHONY: rpl32-signoff rpl32-signoff-run rpl32-test-bank-clock-lead rpl32-test-clock-insertion-limit \
        rpl32-test-spare-domain-check
RPL32_SIGNOFF_STEPS := rpl32-signoff-run $(addprefix rpl32-,$(filter-out signoff-run,$(SIGNOFF_STEPS))) \
                       rpl32-test-bank-clock-lead rpl32-test-clock-insertion-limit rpl32-spare-check \
                       rpl32-test-spare-check rpl32-test-spare-domain-check

rpl32-signoff: rpl32-gds rpl32-picture
	scripts/run_steps.sh $(RPL32_SIGNOFF_STEPS)

# Give RPL32_SIGNOFF_FLAGS=--record to renew release 3.0's figures in runs/signoff.csv
rpl32-signoff-run: rpl32-gds
	signoff run $(RPL32_CONFIG) -j $(SIGNOFF_JOBS) $(RPL32_SIGNOFF_FLAGS)

RPL32_LAYOUT_CHECKS := $(SPARE_LAYOUT_CHECKS)
RPL32_LAYOUT_VARS = CLOCK_DB=$(RPL32_FLOW_DIR)/7_eco.odb CLOCK_DIR=$(RPL32_FLOW_DIR)/clocks \
    LANE_SKEW_REPORT=$(RPL32_FLOW_DIR)/lane_skew.rpt CHECK_TESTS_DIR=$(RPL32_FLOW_DIR)/tests \
    CLOCK_TEST_DB=$(RPL32_FLOW_DIR)/4_cts.odb FLOORPLAN_CHECK_DEF=$(RPL32_FLOW_DIR)/3_spares.def \
    TOPMETAL2_GDS=$(RPL32_FLOW_DIR)/7_eco.gds FLOW_GRADE_SETTINGS="$(RPL32_SETTINGS)" \
    MODE_EXTRA_SDC=$(SPARE_SLEW_SDC) SPARE_CHECK_DEF=$(RPL32_FLOW_DIR)/7_eco.def \
    CLOCK_RUNS="func:slow:skew,lanes,slew func:typ:slew func:fast:lanes,slew shift:slow:slew shift:typ:slew shift:fast:slew"
RPL32_GATES_VARS = GATES_SOURCE=$(RPL32_FLOW_DIR)/7_eco.v GATES_BUILD=$(RPL32_DIR)/gates \
    LATENCY_GATES_FILES="$(addprefix $(RPL32_SOURCE_DIR)/,$(LATENCY_GATES_FILES))" \
    SCAN_BENCH=$(RPL32_SOURCE_DIR)/tb/rpl_scan_tb.sv XCHECK_BENCH=$(RPL32_SOURCE_DIR)/tb/rpl_xcheck_tb.sv
RPL32_RTL_VARS = RTL_FILES="$(RPL32_RTL_FILES)" LATENCY_FILES="$(addprefix $(RPL32_SOURCE_DIR)/,$(LATENCY_FILES))" \
    SIM_BUILD=$(RPL32_DIR)/bench XCHECK_BENCH=$(RPL32_SOURCE_DIR)/tb/rpl_xcheck_tb.sv RTL_DIR=$(RPL32_SOURCE_DIR)/rtl

.PHONY: $(addprefix rpl32-,$(RPL32_LAYOUT_CHECKS) $(GRADE_GATES_CHECKS) $(GRADE_RTL_CHECKS))

$(addprefix rpl32-,$(RPL32_LAYOUT_CHECKS)): rpl32-%:
	$(RPL32_MAKE) $* $(RPL32_LAYOUT_VARS)

$(addprefix rpl32-,$(GRADE_GATES_CHECKS)): rpl32-%: rpl32-bench-check
	$(RPL32_MAKE) $* $(RPL32_GATES_VARS)

$(addprefix rpl32-,$(GRADE_RTL_CHECKS)): rpl32-%: rpl32-bench-check
	$(RPL32_MAKE) $* $(RPL32_RTL_VARS)

rpl32-test-bank-clock-lead: rpl32-layout
	$(RPL32_MAKE) test-bank-clock-lead $(RPL32_FLOW_VARS)

rpl32-test-clock-insertion-limit: rpl32-layout
	$(RPL32_MAKE) test-clock-insertion-limit $(RPL32_FLOW_VARS)

rpl32-test-spare-domain-check: rpl32-layout
	$(RPL32_MAKE) test-spare-domain-check $(RPL32_LAYOUT_VARS)

# Flow of release 3.0 through global placement and the spares, with the
# floorplan rules, the spare coverage by cluster and by clock, the
# equivalence of the netlist with its spares and the constraints of its
# placed DEF
.PHONY: rpl32-ci-flow rpl32-equivalence rpl32-early rpl32-ci-spare-check rpl32-ci-test-spare-check \
        rpl32-ci-test-spare-domain-check
RPL32_CI_STEPS := rpl32-floorplan-check rpl32-test-floorplan-check rpl32-ci-spare-check rpl32-ci-test-spare-check \
                  rpl32-ci-test-spare-domain-check rpl32-equivalence rpl32-early

rpl32-ci-flow: rpl32-spares
	scripts/run_steps.sh $(RPL32_CI_STEPS)

rpl32-equivalence: rpl32-spares
	$(RPL32_MAKE) equivalence $(RPL32_FLOW_VARS) EQ_NETLIST=$(RPL32_FLOW_DIR)/3_spares.v

rpl32-early: rpl32-spares
	$(RPL32_MAKE) early $(RPL32_FLOW_VARS) SIGNOFF_CONFIG=$(RPL32_CONFIG) EARLY_DEF=$(RPL32_FLOW_DIR)/3_spares.def

rpl32-ci-spare-check rpl32-ci-test-spare-check rpl32-ci-test-spare-domain-check: rpl32-ci-%: rpl32-spares
	$(RPL32_MAKE) $* $(RPL32_LAYOUT_VARS) SPARE_CHECK_DEF=$(RPL32_FLOW_DIR)/3_spares.def \
	    CHECK_TESTS_DIR=$(RPL32_FLOW_DIR)/ci-tests

# Hand-off views of release 3.0 with its own lane skew report. Its slow
# model must reach the mission's period, its abstract must have the routed
# die's size, and its pins must equal release 2.3's in name and side.
.PHONY: views-3.0 test-check-views-3.0
RPL32_VIEWS_VARS = VIEWS_DIR=build/views-3.0 VIEWS_RELEASE=3.0 VIEWS_DB=$(RPL32_FLOW_DIR)/7_eco.odb \
    VIEWS_GDS=$(RPL32_FLOW_DIR)/7_eco.gds VIEWS_PERIOD_LIMIT=8.51 VIEWS_REFERENCE_LEF=build/views/rpl_top.lef \
    VIEWS_REFERENCE_DESIGN=rpl_top VIEWS_REFERENCE_MATCH=sides FLOW_GRADE_SETTINGS="$(RPL32_SETTINGS)"

views-3.0: rpl32-gds views
	$(RPL32_MAKE) views-build $(RPL32_VIEWS_VARS) $(RPL32_LAYOUT_VARS)

# The view check must fail when release 2.3's abstract, its reference, has
# lost a pin, and the constraint check on constraints that source sign-off's sdc.tcl
test-check-views-3.0: views-3.0
	$(RPL32_MAKE) test-check-views-sdc $(RPL32_VIEWS_VARS) $(RPL32_LAYOUT_VARS)
	@mkdir -p build/views-3.0/tests
	sed -f tests/cases/lef_pin_removed.sed build/views/rpl_top.lef > build/views-3.0/tests/reference_pin_removed.lef
	@if $(RPL32_MAKE) --no-print-directory check-views-only $(RPL32_VIEWS_VARS) \
	    VIEWS_REFERENCE_LEF=build/views-3.0/tests/reference_pin_removed.lef > build/views-3.0/tests/reference_pin_removed.log 2>&1; then \
	    echo "FAIL: the check passed a reference without irq"; exit 1; \
	elif grep -q '^MISS  abstract differs from the reference at 1 pins: irq' build/views-3.0/tests/reference_pin_removed.log; then \
	    grep '^MISS' build/views-3.0/tests/reference_pin_removed.log; echo "PASS: the missing pin was caught"; \
	else \
	    tail -20 build/views-3.0/tests/reference_pin_removed.log; echo "FAIL: the check failed for another reason"; exit 1; \
	fi

.PHONY: check-views-only
check-views-only:
	$(CHECK_VIEWS)

# Release 3.2 of rpl32_top: release 3.0's sources with the clock gates of
# the power recovery and the reset mend, laid out anew at the mission's period
.PHONY: lp-src lp-function
LP_DIR ?= build/rpl32lp
LP_SOURCE_DIR = $(LP_DIR)/src
LP_SYNTH_DIR = $(LP_DIR)/synth
LP_FLOW_DIR = $(LP_DIR)/flow
LP_CONFIG := signoff/rpl32_top_lp.toml
LP_PATCHES := $(wildcard lowpower/rtl.patch) $(wildcard mend/rpl32.patch)

lp-src: $(LP_DIR)/design.json

$(LP_DIR)/src.sha256: $(RPL32_DIR)/design.json FORCE
	$(call hash_inputs,$(RPL32_DIR)/src.sha256 $(LP_PATCHES) Makefile)

# Copy release 3.0's patched tree, apply the power recovery's patches and
# point the design file at the copy
$(LP_DIR)/design.json: $(LP_DIR)/src.sha256
	rm -rf $(LP_SOURCE_DIR)
	mkdir -p $(LP_SOURCE_DIR)
	cp -r $(RPL32_SOURCE_DIR)/rtl $(RPL32_SOURCE_DIR)/model $(RPL32_SOURCE_DIR)/tb $(LP_SOURCE_DIR)/
	@for patch in $(LP_PATCHES); do \
	    echo "lp: applying $$patch"; \
	    patch -p1 -d $(LP_SOURCE_DIR) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed 's#"$(RPL32_SOURCE_DIR)/#"$(LP_SOURCE_DIR)/#g' $(RPL32_DIR)/design.json > $@

LP_RTL_FILES = $(subst $(RPL32_SOURCE_DIR)/,$(LP_SOURCE_DIR)/,$(RPL32_RTL_FILES))
LP_SETTINGS := $(RPL32_SETTINGS) flow/rpl32_lp.tcl
# Release 3.2's own clock tree settings, which releases 4.1 and 5.1 do not
# take from it
LP_RELEASE_SETTINGS := $(LP_SETTINGS) flow/rpl32_lp_clock.tcl
LP_REFERENCE = $(LP_DIR)/floorplan_reference.tcl
LP_FLOW_VARS = SYNTH_DIR=$(LP_SYNTH_DIR) FLOW_DIR=$(LP_FLOW_DIR) RTL_FILES="$(LP_RTL_FILES)" \
    FLOW_GRADE_SETTINGS="$(LP_RELEASE_SETTINGS)" MODE_EXTRA_SDC=$(SPARE_SLEW_SDC) PLACE_START=$(LP_FLOW_DIR)/3_spares.odb \
    FLOORPLAN_REFERENCE=$(LP_REFERENCE)

lp-function: $(LP_DIR)/design.json
	signoff run $(LP_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/lp-function

# Outline, macros and pins of release 3.0, read from its floorplan, so
# that release 3.2 takes its place in a chip
.PHONY: lp-reference
lp-reference: $(LP_REFERENCE)

$(LP_DIR)/reference.sha256: rpl32-floorplan FORCE
	$(call hash_inputs,$(RPL32_FLOW_DIR)/2_floorplan.odb flow/floorplan_reference.tcl flow/settings.tcl)

$(LP_REFERENCE): $(LP_DIR)/reference.sha256
	$(call logged,$(LP_DIR)/floorplan_reference.log,floorplan reference,\
	    FLOW_START=$(RPL32_FLOW_DIR)/2_floorplan.odb FLOORPLAN_REFERENCE=$@ $(LAYOUT) flow/floorplan_reference.tcl)
	@grep '^reference:' $(LP_DIR)/floorplan_reference.log

# Synthesis and the layout stages of release 3.2
.PHONY: lp-synth lp-floorplan lp-global lp-spares lp-place lp-cts lp-route lp-layout lp-gds lp-picture lp-paths
lp-synth: $(LP_DIR)/design.json
	$(RPL32_MAKE) synth $(LP_FLOW_VARS)

lp-floorplan: lp-synth lp-reference
	$(RPL32_MAKE) floorplan $(LP_FLOW_VARS)

lp-global: lp-synth lp-reference
	$(RPL32_MAKE) global $(LP_FLOW_VARS)

lp-spares: lp-synth lp-reference
	$(RPL32_MAKE) spares $(LP_FLOW_VARS)

lp-place: lp-synth lp-reference
	$(RPL32_MAKE) place $(LP_FLOW_VARS)

lp-cts: lp-synth lp-reference
	$(RPL32_MAKE) cts $(LP_FLOW_VARS)

lp-route: lp-synth lp-reference
	$(RPL32_MAKE) route $(LP_FLOW_VARS)

lp-layout: lp-synth lp-reference
	$(RPL32_MAKE) eco $(LP_FLOW_VARS)

lp-gds: lp-layout
	$(RPL32_MAKE) $(LP_FLOW_DIR)/7_eco.gds $(LP_FLOW_VARS)

lp-picture: lp-layout
	$(RPL32_MAKE) $(LP_FLOW_DIR)/floorplan.png $(LP_FLOW_DIR)/placed.png $(LP_FLOW_DIR)/final.png \
	    $(LP_FLOW_DIR)/final_small.png $(LP_FLOW_DIR)/final_medium.png $(LP_FLOW_VARS)

lp-paths: lp-layout
	$(RPL32_MAKE) paths $(LP_FLOW_VARS)

# Lockstep simulation of release 3.0 beside release 3.2, on the locked
# bench's runs and on a directed bench of its own
# The reference is release 3.0's sources with the reset mend
# (mend/rpl30.patch), so the clock gates are the only difference.
.PHONY: lp-lockstep lp-test-lockstep
RPL30_MEND_DIR := build/rpl30mend
LP_LOCKSTEP_VARS = LOCKSTEP_BUILD=$(LP_DIR)/lockstep LOCKSTEP_NEW_DESIGN=$(LP_DIR)/design.json \
    LOCKSTEP_OLD_DESIGN=$(RPL30_MEND_DIR)/design.json

$(RPL30_MEND_DIR)/src.sha256: $(RPL32_DIR)/design.json FORCE
	$(call hash_inputs,$(RPL32_DIR)/src.sha256 mend/rpl30.patch Makefile)

$(RPL30_MEND_DIR)/design.json: $(RPL30_MEND_DIR)/src.sha256
	rm -rf $(RPL30_MEND_DIR)/src
	mkdir -p $(RPL30_MEND_DIR)/src
	cp -r $(RPL32_SOURCE_DIR)/rtl $(RPL32_SOURCE_DIR)/model $(RPL32_SOURCE_DIR)/tb $(RPL30_MEND_DIR)/src/
	patch -p1 -d $(RPL30_MEND_DIR)/src --batch --forward --fuzz=0 --no-backup-if-mismatch < mend/rpl30.patch
	sed 's#"$(RPL32_SOURCE_DIR)/#"$(RPL30_MEND_DIR)/src/#g' $(RPL32_DIR)/design.json > $@

lp-lockstep: $(LP_DIR)/design.json $(RPL30_MEND_DIR)/design.json
	$(MAKE) --no-print-directory -f tools/sim.mk lockstep $(LP_LOCKSTEP_VARS)

# Each planted difference must fail the lockstep simulation with its own line
lp-test-lockstep: $(LP_DIR)/design.json $(RPL30_MEND_DIR)/design.json
	$(MAKE) --no-print-directory -f tools/sim.mk lockstep-bad $(LP_LOCKSTEP_VARS)

# Sign-off of release 3.2: the command and release 3.0's own checks on its
# layout, netlist and sources
.PHONY: lp-signoff lp-signoff-run lp-test-bank-clock-lead lp-test-clock-insertion-limit lp-test-spare-domain-check
LP_LAYOUT_CHECKS := $(RPL32_LAYOUT_CHECKS) test-spare-debug-check bank-lead-check test-bank-lead-check \
                    ungated-check test-ungated-check
LP_SIGNOFF_STEPS := lp-signoff-run power-table-3.2 power-table-bad lp-lockstep lp-test-lockstep lp-ci-flow \
                    $(addprefix lp-,$(filter-out signoff-run,$(SIGNOFF_STEPS))) \
                    lp-test-bank-clock-lead lp-test-clock-insertion-limit lp-test-spare-domain-check \
                    $(addprefix lp-,$(filter-out $(SIGNOFF_STEPS),$(LP_LAYOUT_CHECKS))) \
                    $(addprefix lp-,$(RESET_BENCH_CHECKS))

lp-signoff: lp-gds lp-picture
	scripts/run_steps.sh $(LP_SIGNOFF_STEPS)

# Give LP_SIGNOFF_FLAGS=--record to renew release 3.2's figures in runs/signoff.csv
lp-signoff-run: lp-gds
	signoff run $(LP_CONFIG) -j $(SIGNOFF_JOBS) $(LP_SIGNOFF_FLAGS)

LP_LAYOUT_VARS = CLOCK_DB=$(LP_FLOW_DIR)/7_eco.odb CLOCK_DIR=$(LP_FLOW_DIR)/clocks \
    LANE_SKEW_REPORT=$(LP_FLOW_DIR)/lane_skew.rpt CHECK_TESTS_DIR=$(LP_FLOW_DIR)/tests \
    CLOCK_TEST_DB=$(LP_FLOW_DIR)/4_cts.odb FLOORPLAN_CHECK_DEF=$(LP_FLOW_DIR)/3_spares.def \
    TOPMETAL2_GDS=$(LP_FLOW_DIR)/7_eco.gds FLOW_GRADE_SETTINGS="$(LP_RELEASE_SETTINGS)" \
    MODE_EXTRA_SDC=$(SPARE_SLEW_SDC) SPARE_CHECK_DEF=$(LP_FLOW_DIR)/7_eco.def BANK_LEAD_DB=$(LP_FLOW_DIR)/7_eco.odb \
    CLOCK_RUNS="func:slow:skew,lanes,slew func:typ:slew func:fast:lanes,slew shift:slow:slew shift:typ:slew shift:fast:slew"
LP_GATES_VARS = GATES_SOURCE=$(LP_FLOW_DIR)/7_eco.v GATES_BUILD=$(LP_DIR)/gates \
    LATENCY_GATES_FILES="$(addprefix $(LP_SOURCE_DIR)/,$(LATENCY_GATES_FILES))" \
    SCAN_BENCH=$(LP_SOURCE_DIR)/tb/rpl_scan_tb.sv XCHECK_BENCH=$(LP_SOURCE_DIR)/tb/rpl_xcheck_tb.sv
LP_RTL_VARS = RTL_FILES="$(LP_RTL_FILES)" LATENCY_FILES="$(addprefix $(LP_SOURCE_DIR)/,$(LATENCY_FILES))" \
    SIM_BUILD=$(LP_DIR)/bench XCHECK_BENCH=$(LP_SOURCE_DIR)/tb/rpl_xcheck_tb.sv RTL_DIR=$(LP_SOURCE_DIR)/rtl

.PHONY: $(addprefix lp-,$(LP_LAYOUT_CHECKS) $(GRADE_GATES_CHECKS) $(GRADE_RTL_CHECKS))

$(addprefix lp-,$(LP_LAYOUT_CHECKS)): lp-%:
	$(RPL32_MAKE) $* $(LP_LAYOUT_VARS)

$(addprefix lp-,$(GRADE_GATES_CHECKS)): lp-%: lp-src
	$(RPL32_MAKE) $* $(LP_GATES_VARS)

$(addprefix lp-,$(GRADE_RTL_CHECKS)): lp-%: lp-src
	$(RPL32_MAKE) $* $(LP_RTL_VARS)

.PHONY: $(addprefix lp-,$(RESET_BENCH_CHECKS))
$(addprefix lp-,$(RESET_BENCH_CHECKS)): lp-%: lp-src
	$(RPL32_MAKE) $* $(LP_RTL_VARS) RESET_BENCH_SOURCE=$(LP_SOURCE_DIR) EXPECTED_ID=52504C13

lp-test-bank-clock-lead: lp-layout
	$(RPL32_MAKE) test-bank-clock-lead $(LP_FLOW_VARS)

lp-test-clock-insertion-limit: lp-layout
	$(RPL32_MAKE) test-clock-insertion-limit $(LP_FLOW_VARS)

lp-test-spare-domain-check: lp-layout
	$(RPL32_MAKE) test-spare-domain-check $(LP_LAYOUT_VARS)

# Flow of release 3.2 through global placement and the spares, with the
# floorplan rules, the spare coverage by cluster and by clock, the
# equivalence of the netlist with its spares and the constraints of its
# placed DEF
.PHONY: lp-ci-flow lp-equivalence lp-early lp-ci-spare-check lp-ci-test-spare-check lp-ci-test-spare-domain-check \
        lp-ci-test-spare-debug-check
LP_CI_STEPS := lp-floorplan-check lp-test-floorplan-check lp-ci-spare-check lp-ci-test-spare-check \
               lp-ci-test-spare-domain-check lp-ci-test-spare-debug-check lp-equivalence lp-early

lp-ci-flow: lp-spares
	scripts/run_steps.sh $(LP_CI_STEPS)

lp-equivalence: lp-spares
	$(RPL32_MAKE) equivalence $(LP_FLOW_VARS) EQ_NETLIST=$(LP_FLOW_DIR)/3_spares.v

lp-early: lp-spares
	$(RPL32_MAKE) early $(LP_FLOW_VARS) SIGNOFF_CONFIG=$(LP_CONFIG) EARLY_DEF=$(LP_FLOW_DIR)/3_spares.def

lp-ci-spare-check lp-ci-test-spare-check lp-ci-test-spare-domain-check lp-ci-test-spare-debug-check: lp-ci-%: lp-spares
	$(RPL32_MAKE) $* $(LP_LAYOUT_VARS) SPARE_CHECK_DEF=$(LP_FLOW_DIR)/3_spares.def \
	    CHECK_TESTS_DIR=$(LP_FLOW_DIR)/ci-tests

# Hand-off views of release 3.2 with its own lane skew report. Its slow
# model must reach the mission's period, and its abstract must equal
# release 3.0's in size and in every pin's shape and place.
.PHONY: views-3.2 test-check-views-3.2
LP_VIEWS_VARS = VIEWS_DIR=build/views-3.2 VIEWS_RELEASE="3.2, the current hand-off of rpl32_top" \
    VIEWS_DB=$(LP_FLOW_DIR)/7_eco.odb VIEWS_GDS=$(LP_FLOW_DIR)/7_eco.gds VIEWS_PERIOD_LIMIT=8.51 \
    VIEWS_REFERENCE_LEF=build/views-3.0/$(RPL32_TOP).lef VIEWS_REFERENCE_DESIGN=$(RPL32_TOP) \
    VIEWS_REFERENCE_MATCH=shapes FLOW_GRADE_SETTINGS="$(LP_RELEASE_SETTINGS)"

views-3.2: lp-gds views-3.0
	$(RPL32_MAKE) views-build $(LP_VIEWS_VARS) $(LP_LAYOUT_VARS)

# The view check must fail when release 3.0's abstract, its reference, has
# lost a pin, and the constraint check on constraints that source sign-off's sdc.tcl
test-check-views-3.2: views-3.2
	$(RPL32_MAKE) test-check-views-sdc $(LP_VIEWS_VARS) $(LP_LAYOUT_VARS)
	@mkdir -p build/views-3.2/tests
	sed -f tests/cases/lef_pin_removed.sed build/views-3.0/$(RPL32_TOP).lef > build/views-3.2/tests/reference_pin_removed.lef
	@if $(RPL32_MAKE) --no-print-directory check-views-only $(LP_VIEWS_VARS) \
	    VIEWS_REFERENCE_LEF=build/views-3.2/tests/reference_pin_removed.lef > build/views-3.2/tests/reference_pin_removed.log 2>&1; then \
	    echo "FAIL: the check passed a reference without irq"; exit 1; \
	elif grep -q '^MISS  abstract differs from the reference at 1 pins: irq' build/views-3.2/tests/reference_pin_removed.log; then \
	    grep '^MISS' build/views-3.2/tests/reference_pin_removed.log; echo "PASS: the missing pin was caught"; \
	else \
	    tail -20 build/views-3.2/tests/reference_pin_removed.log; echo "FAIL: the check failed for another reason"; exit 1; \
	fi

# Release 4.1 of rpl32_top: release 3.2's sources and netlist in a 2:1
# outline at 65% starting utilization, laid out anew with its own pins
CP_DIR ?= build/rpl32c
CP_FLOW_DIR = $(CP_DIR)/flow
CP_CONFIG := signoff/rpl32_top_compact.toml
CP_SETTINGS := $(LP_SETTINGS) flow/rpl32_compact.tcl
# Release 4.1 takes release 4.0's die, core, macro places and pins, so that
# it drops into release 4.0's slot
CP_REFERENCE := flow/references/rpl32_top_compact_release_4_0.tcl
CP_FLOW_VARS = SYNTH_DIR=$(LP_SYNTH_DIR) FLOW_DIR=$(CP_FLOW_DIR) RTL_FILES="$(LP_RTL_FILES)" \
    FLOW_GRADE_SETTINGS="$(CP_SETTINGS)" MODE_EXTRA_SDC=$(SPARE_SLEW_SDC) PLACE_START=$(CP_FLOW_DIR)/3_spares.odb \
    FLOORPLAN_REFERENCE=$(CP_REFERENCE)

# Synthesis and the layout stages of release 4.1
.PHONY: cp-synth cp-floorplan cp-global cp-spares cp-place cp-cts cp-route cp-layout cp-gds cp-picture cp-paths
cp-synth: lp-synth

cp-floorplan: cp-synth
	$(RPL32_MAKE) floorplan $(CP_FLOW_VARS)

cp-global: cp-synth
	$(RPL32_MAKE) global $(CP_FLOW_VARS)

cp-spares: cp-synth
	$(RPL32_MAKE) spares $(CP_FLOW_VARS)

cp-place: cp-synth
	$(RPL32_MAKE) place $(CP_FLOW_VARS)

cp-cts: cp-synth
	$(RPL32_MAKE) cts $(CP_FLOW_VARS)

cp-route: cp-synth
	$(RPL32_MAKE) route $(CP_FLOW_VARS)

cp-layout: cp-synth
	$(RPL32_MAKE) eco $(CP_FLOW_VARS)

cp-gds: cp-layout
	$(RPL32_MAKE) $(CP_FLOW_DIR)/7_eco.gds $(CP_FLOW_VARS)

cp-picture: cp-layout
	$(RPL32_MAKE) $(CP_FLOW_DIR)/floorplan.png $(CP_FLOW_DIR)/placed.png $(CP_FLOW_DIR)/final.png \
	    $(CP_FLOW_DIR)/final_small.png $(CP_FLOW_DIR)/final_medium.png $(CP_FLOW_VARS)

cp-paths: cp-layout
	$(RPL32_MAKE) paths $(CP_FLOW_VARS)

# Routing demand through the gap, the channel and the east strip of the
# rpl32_top layout, from which the compact floorplan was derived
.PHONY: floorplan-demand route-probe
DEMAND_COMMAND := openroad -exit -no_init -threads 4 scripts/floorplan_demand.tcl

floorplan-demand: lp-layout
	@mkdir -p $(LP_DIR)/demand
	FLOW_GRADE_SETTINGS="$(LP_RELEASE_SETTINGS)" DEMAND_DEF=$(LP_FLOW_DIR)/7_eco.def \
	    DEMAND_REPORT=$(LP_DIR)/demand/demand.rpt $(DEMAND_COMMAND) > $(LP_DIR)/demand/demand.log 2>&1 \
	    || { tail -20 $(LP_DIR)/demand/demand.log; exit 1; }
	@grep '^demand:' $(LP_DIR)/demand/demand.log

# Global route and congestion map of a placed stage, read from the DEF beside
# its database. The map comes from OpenROAD's own global router, because the
# flow's layout tool draws no picture.
PROBE_DB ?= $(FLOW_DIR)/3_placed.odb
PROBE_DIR ?= $(dir $(PROBE_DB))probe
PROBE_PNG ?= $(PROBE_DIR)/congestion.png
ROUTE_PROBE_COMMAND := openroad -exit -no_init -threads 4 scripts/route_probe.tcl

route-probe:
	@mkdir -p $(PROBE_DIR)
	QT_QPA_PLATFORM=offscreen PROBE_DB=$(basename $(PROBE_DB)).def PROBE_DIR=$(PROBE_DIR) PROBE_PNG=$(PROBE_PNG) \
	    FLOW_SDC="$(LAYOUT_SDC)" FLOW_GRADE_SETTINGS="$(FLOW_GRADE_SETTINGS)" $(ROUTE_PROBE_COMMAND) \
	    > $(PROBE_DIR)/probe.log 2>&1 || { tail -20 $(PROBE_DIR)/probe.log; exit 1; }
	@grep '^probe:' $(PROBE_DIR)/probe.log

# Sign-off of release 4.1: the command and release 3.2's own checks on its
# layout, netlist and sources, with the floorplan check judged at 52% as
# its bad input of the utilization target
.PHONY: cp-signoff cp-signoff-run cp-test-bank-clock-lead cp-test-clock-insertion-limit cp-test-spare-domain-check \
        cp-test-utilization-target
CP_SIGNOFF_STEPS := cp-signoff-run power-table-4.1 cp-ci-flow \
                    $(addprefix cp-,$(filter-out signoff-run,$(SIGNOFF_STEPS))) cp-test-utilization-target \
                    cp-test-bank-clock-lead cp-test-clock-insertion-limit cp-test-spare-domain-check \
                    $(addprefix cp-,$(filter-out $(SIGNOFF_STEPS),$(LP_LAYOUT_CHECKS))) \
                    $(addprefix cp-,$(RESET_BENCH_CHECKS))

cp-signoff: cp-gds cp-picture
	scripts/run_steps.sh $(CP_SIGNOFF_STEPS)

# Give CP_SIGNOFF_FLAGS=--record to renew release 4.1's figures in runs/signoff.csv
cp-signoff-run: cp-gds
	signoff run $(CP_CONFIG) -j $(SIGNOFF_JOBS) $(CP_SIGNOFF_FLAGS)

CP_LAYOUT_VARS = CLOCK_DB=$(CP_FLOW_DIR)/7_eco.odb CLOCK_DIR=$(CP_FLOW_DIR)/clocks \
    LANE_SKEW_REPORT=$(CP_FLOW_DIR)/lane_skew.rpt CHECK_TESTS_DIR=$(CP_FLOW_DIR)/tests \
    CLOCK_TEST_DB=$(CP_FLOW_DIR)/4_cts.odb FLOORPLAN_CHECK_DEF=$(CP_FLOW_DIR)/3_spares.def \
    TOPMETAL2_GDS=$(CP_FLOW_DIR)/7_eco.gds FLOW_GRADE_SETTINGS="$(CP_SETTINGS)" \
    MODE_EXTRA_SDC=$(SPARE_SLEW_SDC) SPARE_CHECK_DEF=$(CP_FLOW_DIR)/7_eco.def BANK_LEAD_DB=$(CP_FLOW_DIR)/7_eco.odb \
    CLOCK_RUNS="func:slow:skew,lanes,slew func:typ:slew func:fast:lanes,slew shift:slow:slew shift:typ:slew shift:fast:slew"
CP_GATES_VARS = GATES_SOURCE=$(CP_FLOW_DIR)/7_eco.v GATES_BUILD=$(CP_DIR)/gates \
    LATENCY_GATES_FILES="$(addprefix $(LP_SOURCE_DIR)/,$(LATENCY_GATES_FILES))" \
    SCAN_BENCH=$(LP_SOURCE_DIR)/tb/rpl_scan_tb.sv XCHECK_BENCH=$(LP_SOURCE_DIR)/tb/rpl_xcheck_tb.sv
CP_RTL_VARS = RTL_FILES="$(LP_RTL_FILES)" LATENCY_FILES="$(addprefix $(LP_SOURCE_DIR)/,$(LATENCY_FILES))" \
    SIM_BUILD=$(CP_DIR)/bench XCHECK_BENCH=$(LP_SOURCE_DIR)/tb/rpl_xcheck_tb.sv RTL_DIR=$(LP_SOURCE_DIR)/rtl

.PHONY: $(addprefix cp-,$(LP_LAYOUT_CHECKS) $(GRADE_GATES_CHECKS) $(GRADE_RTL_CHECKS))

$(addprefix cp-,$(LP_LAYOUT_CHECKS)): cp-%:
	$(RPL32_MAKE) $* $(CP_LAYOUT_VARS)

$(addprefix cp-,$(GRADE_GATES_CHECKS)): cp-%: lp-src
	$(RPL32_MAKE) $* $(CP_GATES_VARS)

$(addprefix cp-,$(GRADE_RTL_CHECKS)): cp-%: lp-src
	$(RPL32_MAKE) $* $(CP_RTL_VARS)

.PHONY: $(addprefix cp-,$(RESET_BENCH_CHECKS))
$(addprefix cp-,$(RESET_BENCH_CHECKS)): cp-%: lp-src
	$(RPL32_MAKE) $* $(CP_RTL_VARS) RESET_BENCH_SOURCE=$(LP_SOURCE_DIR) EXPECTED_ID=52504C13

cp-test-bank-clock-lead: cp-layout
	$(RPL32_MAKE) test-bank-clock-lead $(CP_FLOW_VARS)

cp-test-clock-insertion-limit: cp-layout
	$(RPL32_MAKE) test-clock-insertion-limit $(CP_FLOW_VARS)

cp-test-spare-domain-check: cp-layout
	$(RPL32_MAKE) test-spare-domain-check $(CP_LAYOUT_VARS)

# The floorplan check must fail on release 4.1 judged by release 3.2's
# settings, which hold the mission's 52%
cp-test-utilization-target: cp-spares
	@mkdir -p $(CP_FLOW_DIR)/tests
	@if FLOW_GRADE_SETTINGS="$(LP_SETTINGS)" FLOORPLAN_DEF=$(CP_FLOW_DIR)/3_spares.def FLOORPLAN_ROUTED=0 \
	    $(FLOORPLAN_CHECK) > $(CP_FLOW_DIR)/tests/utilization_target.log 2>&1; then \
	    echo "FAIL: the check passed release 4.1 at the mission's 52%"; exit 1; \
	elif grep -q '^MISS  utilization [0-9.]*%, target 52% within 4 points' $(CP_FLOW_DIR)/tests/utilization_target.log; then \
	    grep '^MISS' $(CP_FLOW_DIR)/tests/utilization_target.log; echo "PASS: the utilization target was caught"; \
	else \
	    tail -20 $(CP_FLOW_DIR)/tests/utilization_target.log; echo "FAIL: the check failed for another reason"; exit 1; \
	fi

# Flow of release 4.1 through global placement and the spares, with the
# floorplan rules and their utilization case, the spare coverage by cluster
# and by clock, the equivalence of the netlist with its spares and the
# constraints of its placed DEF
.PHONY: cp-ci-flow cp-equivalence cp-early cp-ci-spare-check cp-ci-test-spare-check cp-ci-test-spare-domain-check \
        cp-ci-test-spare-debug-check
CP_CI_STEPS := cp-floorplan-check cp-test-floorplan-check cp-test-utilization-target cp-ci-spare-check \
               cp-ci-test-spare-check cp-ci-test-spare-domain-check cp-ci-test-spare-debug-check cp-equivalence cp-early

cp-ci-flow: cp-spares
	scripts/run_steps.sh $(CP_CI_STEPS)

cp-equivalence: cp-spares
	$(RPL32_MAKE) equivalence $(CP_FLOW_VARS) EQ_NETLIST=$(CP_FLOW_DIR)/3_spares.v

cp-early: cp-spares
	$(RPL32_MAKE) early $(CP_FLOW_VARS) SIGNOFF_CONFIG=$(CP_CONFIG) EARLY_DEF=$(CP_FLOW_DIR)/3_spares.def

cp-ci-spare-check cp-ci-test-spare-check cp-ci-test-spare-domain-check cp-ci-test-spare-debug-check: cp-ci-%: cp-spares
	$(RPL32_MAKE) $* $(CP_LAYOUT_VARS) SPARE_CHECK_DEF=$(CP_FLOW_DIR)/3_spares.def \
	    CHECK_TESTS_DIR=$(CP_FLOW_DIR)/ci-tests

# Hand-off views of release 4.1 under the name rpl32_top_compact, with its
# own lane skew report. Its slow model must reach the mission's period, its
# abstract must have the routed die's size and every routed pin, and each
# port must keep release 3.2's side of the block.
.PHONY: views-4.1 test-check-views-4.1
CP_VIEWS_VARS = VIEWS_DIR=build/views-4.1 VIEWS_NAME=rpl32_top_compact \
    VIEWS_RELEASE="4.1, the hand-off of rpl32_top_compact" VIEWS_DB=$(CP_FLOW_DIR)/7_eco.odb \
    VIEWS_GDS=$(CP_FLOW_DIR)/7_eco.gds VIEWS_PERIOD_LIMIT=8.51 VIEWS_REFERENCE_LEF=build/views-3.2/$(RPL32_TOP).lef \
    VIEWS_REFERENCE_DESIGN=$(RPL32_TOP) VIEWS_REFERENCE_MATCH=sides FLOW_GRADE_SETTINGS="$(CP_SETTINGS)"

views-4.1: cp-gds views-3.2
	$(RPL32_MAKE) views-build $(CP_VIEWS_VARS) $(CP_LAYOUT_VARS)

# Each comparison of the renamed views must fail on its bad input, and the
# constraint check on constraints that source sign-off's sdc.tcl
test-check-views-4.1: views-4.1
	$(RPL32_MAKE) test-check-views-renamed $(CP_VIEWS_VARS) $(CP_LAYOUT_VARS)
	$(RPL32_MAKE) test-check-views-sdc $(CP_VIEWS_VARS) $(CP_LAYOUT_VARS)

# Release 5.1, the 133 MHz grade of rpl32_top_compact: release 3.2's
# sources with the two-cycle bank read, at clk_core 7.50 ns
G32_DIR ?= build/grade32
G32_SOURCE_DIR = $(G32_DIR)/src
G32_SYNTH_DIR = $(G32_DIR)/synth
G32_FLOW_DIR = $(G32_DIR)/flow
G32_CONFIG := signoff/rpl32_top_compact_133.toml
G32_PERIOD := 7.50
G32_PATCHES := $(wildcard grade32/rtl.patch)
G32_RTL_FILES = $(subst $(LP_SOURCE_DIR)/,$(G32_SOURCE_DIR)/,$(LP_RTL_FILES))

.PHONY: grade32-src
grade32-src: $(G32_DIR)/design.json

$(G32_DIR)/src.sha256: $(LP_DIR)/design.json FORCE
	$(call hash_inputs,$(LP_DIR)/src.sha256 $(G32_PATCHES) Makefile)

# Copy release 3.2's patched tree, apply the grade's patch and give the
# design file the grade's period and sources
define G32_DESIGN_SCRIPT
import json, sys
source, target, old_prefix, new_prefix, period = sys.argv[1:]
text = open(source).read().replace('"' + old_prefix, '"' + new_prefix)
design = json.loads(text)
design["bench"]["plusargs"] = [run + " +period_ns=" + period for run in design["bench"]["plusargs"]]
for clock in design["clocks"]:
    if clock["port"] == "clk_core":
        clock["period_ns"] = clock["target_ns"] = float(period)
json.dump(design, open(target, "w"), indent=2)
endef
export G32_DESIGN_SCRIPT

$(G32_DIR)/design.json: $(G32_DIR)/src.sha256
	rm -rf $(G32_SOURCE_DIR)
	mkdir -p $(G32_SOURCE_DIR)
	cp -r $(LP_SOURCE_DIR)/rtl $(LP_SOURCE_DIR)/model $(LP_SOURCE_DIR)/tb $(G32_SOURCE_DIR)/
	@for patch in $(G32_PATCHES); do \
	    echo "grade32: applying $$patch"; \
	    patch -p1 -d $(G32_SOURCE_DIR) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON3) -c "$$G32_DESIGN_SCRIPT" $(LP_DIR)/design.json $@ $(LP_SOURCE_DIR)/ $(G32_SOURCE_DIR)/ $(G32_PERIOD)

# Settings, constraints and outline of release 5.1. The bank read's
# multicycle exception joins the functional constraints of synthesis and
# layout, and the outline, macros and pins come from release 4.1's routed
# layout.
G32_SETTINGS := $(CP_SETTINGS) flow/rpl32_compact_133.tcl
G32_BANK_READ_SDC := constraints/rpl_top.bank_read.sdc
G32_REFERENCE = $(G32_DIR)/floorplan_reference.tcl
G32_REFERENCE_STAGE ?= layout
G32_REFERENCE_DB = $(if $(filter floorplan,$(G32_REFERENCE_STAGE)),$(CP_FLOW_DIR)/2_floorplan.odb,$(CP_FLOW_DIR)/7_eco.odb)
G32_MAKE = CORE_PERIOD=$(G32_PERIOD) $(RPL32_MAKE)
G32_FLOW_VARS = SYNTH_DIR=$(G32_SYNTH_DIR) FLOW_DIR=$(G32_FLOW_DIR) RTL_FILES="$(G32_RTL_FILES)" \
    FLOW_GRADE_SETTINGS="$(G32_SETTINGS)" MODE_EXTRA_SDC="$(SPARE_SLEW_SDC) $(G32_BANK_READ_SDC)" \
    SYNTH_EXTRA_SDC=$(G32_BANK_READ_SDC) PLACE_START=$(G32_FLOW_DIR)/3_spares.odb FLOORPLAN_REFERENCE=$(G32_REFERENCE)

# Outline, macros and pins of release 4.1, read from its routed layout, or
# from its floorplan where the CI flow stops before routing
.PHONY: grade32-reference grade32-reference-source
grade32-reference: $(G32_REFERENCE)

grade32-reference-source:
	$(MAKE) --no-print-directory cp-$(G32_REFERENCE_STAGE)

$(G32_DIR)/reference.sha256: grade32-reference-source FORCE
	$(call hash_inputs,$(G32_REFERENCE_DB) flow/floorplan_reference.tcl flow/settings.tcl)

$(G32_REFERENCE): $(G32_DIR)/reference.sha256
	$(call logged,$(G32_DIR)/floorplan_reference.log,floorplan reference,\
	    FLOW_START=$(G32_REFERENCE_DB) FLOORPLAN_REFERENCE=$@ $(LAYOUT) flow/floorplan_reference.tcl)
	@grep '^reference:' $(G32_DIR)/floorplan_reference.log

# Synthesis at 7.50 ns and the layout stages of release 5.1
.PHONY: grade32-synth grade32-floorplan grade32-global grade32-spares grade32-place grade32-cts grade32-route \
        grade32-layout grade32-gds grade32-picture grade32-paths grade32-probe
grade32-synth: $(G32_DIR)/design.json
	$(G32_MAKE) synth $(G32_FLOW_VARS)

grade32-floorplan: grade32-synth grade32-reference
	$(G32_MAKE) floorplan $(G32_FLOW_VARS)

grade32-global: grade32-synth grade32-reference
	$(G32_MAKE) global $(G32_FLOW_VARS)

grade32-spares: grade32-synth grade32-reference
	$(G32_MAKE) spares $(G32_FLOW_VARS)

grade32-place: grade32-synth grade32-reference
	$(G32_MAKE) place $(G32_FLOW_VARS)

grade32-cts: grade32-synth grade32-reference
	$(G32_MAKE) cts $(G32_FLOW_VARS)

grade32-route: grade32-synth grade32-reference
	$(G32_MAKE) route $(G32_FLOW_VARS)

grade32-layout: grade32-synth grade32-reference
	$(G32_MAKE) eco $(G32_FLOW_VARS)

grade32-gds: grade32-layout
	$(G32_MAKE) $(G32_FLOW_DIR)/7_eco.gds $(G32_FLOW_VARS)

grade32-picture: grade32-layout
	$(G32_MAKE) $(G32_FLOW_DIR)/floorplan.png $(G32_FLOW_DIR)/placed.png $(G32_FLOW_DIR)/final.png \
	    $(G32_FLOW_DIR)/final_small.png $(G32_FLOW_DIR)/final_medium.png $(G32_FLOW_VARS)

grade32-paths: grade32-layout
	$(G32_MAKE) paths $(G32_FLOW_VARS)

# Congestion map of the placed stage
grade32-probe: grade32-place
	$(G32_MAKE) route-probe $(G32_FLOW_VARS) PROBE_DB=$(G32_FLOW_DIR)/3_placed.odb

# Sign-off of release 5.1: the command, the proofs of the bank read, and
# release 4.1's own checks on its layout, netlist and sources at 7.50 ns.
# The grade sets no bank clock lead, so the lead checks of the tree stage
# and the routed layout have nothing to judge and are not run.
.PHONY: grade32-signoff grade32-signoff-run grade32-function grade32-test-clock-insertion-limit \
        grade32-test-spare-domain-check grade32-test-utilization-target grade32-reference-equal \
        grade32-test-reference-equal
G32_LAYOUT_CHECKS := $(filter-out bank-lead-check test-bank-lead-check,$(LP_LAYOUT_CHECKS))
G32_SIGNOFF_STEPS := grade32-signoff-run power-table-5.1 grade32-proof grade32-proof-bad \
                     grade32-reference-equal grade32-test-reference-equal \
                     $(addprefix grade32-,$(filter-out signoff-run,$(SIGNOFF_STEPS))) grade32-test-utilization-target \
                     grade32-test-clock-insertion-limit grade32-test-spare-domain-check \
                     $(addprefix grade32-,$(filter-out $(SIGNOFF_STEPS),$(G32_LAYOUT_CHECKS))) \
                     $(addprefix grade32-,$(RESET_BENCH_CHECKS))

grade32-signoff: grade32-gds grade32-picture
	scripts/run_steps.sh $(G32_SIGNOFF_STEPS)

# Give G32_SIGNOFF_FLAGS=--record to renew release 5.1's figures in runs/signoff.csv.
# The constraints take the grade's period from the environment, which is
# set for the command alone: exported for the target, it would reach the
# prerequisites and rebuild release 4.1's layout at 7.50 ns.
grade32-signoff-run: grade32-gds
	CORE_PERIOD=$(G32_PERIOD) signoff run $(G32_CONFIG) -j $(SIGNOFF_JOBS) $(G32_SIGNOFF_FLAGS)

# The locked benches on the grade's RTL at 7.50 ns
grade32-function: $(G32_DIR)/design.json
	CORE_PERIOD=$(G32_PERIOD) signoff run $(G32_CONFIG) --only lock,design,bench -j 8 \
	    --out build/signoff/grade32-function

G32_LAYOUT_VARS = CLOCK_DB=$(G32_FLOW_DIR)/7_eco.odb CLOCK_DIR=$(G32_FLOW_DIR)/clocks \
    LANE_SKEW_REPORT=$(G32_FLOW_DIR)/lane_skew.rpt CHECK_TESTS_DIR=$(G32_FLOW_DIR)/tests \
    CLOCK_TEST_DB=$(G32_FLOW_DIR)/4_cts.odb FLOORPLAN_CHECK_DEF=$(G32_FLOW_DIR)/3_spares.def \
    TOPMETAL2_GDS=$(G32_FLOW_DIR)/7_eco.gds FLOW_GRADE_SETTINGS="$(G32_SETTINGS)" \
    MODE_EXTRA_SDC="$(SPARE_SLEW_SDC) $(G32_BANK_READ_SDC)" SPARE_CHECK_DEF=$(G32_FLOW_DIR)/7_eco.def \
    CLOCK_RUNS="func:slow:skew,lanes,slew func:typ:slew func:fast:lanes,slew shift:slow:slew shift:typ:slew shift:fast:slew"
G32_GATES_VARS = GATES_SOURCE=$(G32_FLOW_DIR)/7_eco.v GATES_BUILD=$(G32_DIR)/gates PERIOD_NS=$(G32_PERIOD) \
    LATENCY_GATES_FILES="$(addprefix $(G32_SOURCE_DIR)/,$(LATENCY_GATES_FILES))" \
    SCAN_BENCH=$(G32_SOURCE_DIR)/tb/rpl_scan_tb.sv XCHECK_BENCH=$(G32_SOURCE_DIR)/tb/rpl_xcheck_tb.sv
G32_RTL_VARS = RTL_FILES="$(G32_RTL_FILES)" LATENCY_FILES="$(addprefix $(G32_SOURCE_DIR)/,$(LATENCY_FILES))" \
    SIM_BUILD=$(G32_DIR)/bench XCHECK_BENCH=$(G32_SOURCE_DIR)/tb/rpl_xcheck_tb.sv RTL_DIR=$(G32_SOURCE_DIR)/rtl \
    PERIOD_NS=$(G32_PERIOD)

.PHONY: $(addprefix grade32-,$(G32_LAYOUT_CHECKS) $(GRADE_GATES_CHECKS) $(GRADE_RTL_CHECKS))

$(addprefix grade32-,$(G32_LAYOUT_CHECKS)): grade32-%:
	$(G32_MAKE) $* $(G32_LAYOUT_VARS)

$(addprefix grade32-,$(GRADE_GATES_CHECKS)): grade32-%: grade32-src
	$(G32_MAKE) $* $(G32_GATES_VARS)

$(addprefix grade32-,$(GRADE_RTL_CHECKS)): grade32-%: grade32-src
	$(G32_MAKE) $* $(G32_RTL_VARS)

.PHONY: $(addprefix grade32-,$(RESET_BENCH_CHECKS))
$(addprefix grade32-,$(RESET_BENCH_CHECKS)): grade32-%: grade32-src
	$(G32_MAKE) $* $(G32_RTL_VARS) RESET_BENCH_SOURCE=$(G32_SOURCE_DIR) EXPECTED_ID=52504C13

grade32-test-clock-insertion-limit: grade32-layout
	$(G32_MAKE) test-clock-insertion-limit $(G32_FLOW_VARS)

grade32-test-spare-domain-check: grade32-layout
	$(G32_MAKE) test-spare-domain-check $(G32_LAYOUT_VARS)

# The floorplan check must fail on release 5.1 judged by release 3.2's
# settings, which hold the mission's 52%
grade32-test-utilization-target: grade32-spares
	@mkdir -p $(G32_FLOW_DIR)/tests
	@if FLOW_GRADE_SETTINGS="$(LP_SETTINGS)" FLOORPLAN_DEF=$(G32_FLOW_DIR)/3_spares.def FLOORPLAN_ROUTED=0 \
	    $(FLOORPLAN_CHECK) > $(G32_FLOW_DIR)/tests/utilization_target.log 2>&1; then \
	    echo "FAIL: the check passed release 5.1 at the mission's 52%"; exit 1; \
	elif grep -q '^MISS  utilization [0-9.]*%, target 52% within 4 points' $(G32_FLOW_DIR)/tests/utilization_target.log; then \
	    grep '^MISS' $(G32_FLOW_DIR)/tests/utilization_target.log; echo "PASS: the utilization target was caught"; \
	else \
	    tail -20 $(G32_FLOW_DIR)/tests/utilization_target.log; echo "FAIL: the check failed for another reason"; exit 1; \
	fi

# The outline read from release 4.1's floorplan, which the CI flow takes,
# must equal the one read from its routed layout
G32_FLOORPLAN_REFERENCE = $(G32_DIR)/reference_check/floorplan_stage.tcl
G32_COMPARE_REFERENCES = diff <(grep -v '^\#' $(1)) <(grep -v '^\#' $(2))

grade32-reference-equal: grade32-reference
	@mkdir -p $(G32_DIR)/reference_check
	$(MAKE) --no-print-directory cp-floorplan
	$(call logged,$(G32_DIR)/reference_check/floorplan_stage.log,floorplan reference,\
	    FLOW_START=$(CP_FLOW_DIR)/2_floorplan.odb FLOORPLAN_REFERENCE=$(G32_FLOORPLAN_REFERENCE) \
	    $(LAYOUT) flow/floorplan_reference.tcl)
	@if bash -c '$(call G32_COMPARE_REFERENCES,$(G32_REFERENCE),$(G32_FLOORPLAN_REFERENCE))' \
	    > $(G32_DIR)/reference_check/diff.log; then \
	    echo "PASS: release 4.1's floorplan and routed layout give the same outline, macros and pins"; \
	else \
	    head -20 $(G32_DIR)/reference_check/diff.log; echo "MISS: the floorplan and routed references differ"; exit 1; \
	fi

# The same comparison must fail with one pin of the routed reference moved 1 um
grade32-test-reference-equal: grade32-reference-equal
	sed '0,/^    irq /s/^\(    irq {[A-Za-z0-9]* \)\([0-9.]*\)/echo "\1$$(echo "\2 + 1" | bc)"/e' $(G32_REFERENCE) \
	    > $(G32_DIR)/reference_check/pin_moved.tcl
	@if bash -c '$(call G32_COMPARE_REFERENCES,$(G32_DIR)/reference_check/pin_moved.tcl,$(G32_FLOORPLAN_REFERENCE))' \
	    > $(G32_DIR)/reference_check/pin_moved.log; then \
	    echo "FAIL: the comparison passed a moved irq pin"; exit 1; \
	elif grep -q 'irq' $(G32_DIR)/reference_check/pin_moved.log; then \
	    grep 'irq' $(G32_DIR)/reference_check/pin_moved.log; echo "PASS: the moved pin was caught"; \
	else \
	    cat $(G32_DIR)/reference_check/pin_moved.log; echo "FAIL: the comparison failed for another reason"; exit 1; \
	fi

# Flow of release 5.1 through global placement and the spares, from release
# 4.1's floorplan, with the floorplan rules and their utilization case, the
# spare coverage by cluster and by clock, the equivalence of the netlist
# with its spares and the constraints of its placed DEF
.PHONY: grade32-ci-flow grade32-equivalence grade32-early grade32-ci-spare-check grade32-ci-test-spare-check \
        grade32-ci-test-spare-domain-check grade32-ci-test-spare-debug-check
G32_CI_STEPS := grade32-floorplan-check grade32-test-floorplan-check grade32-test-utilization-target \
                grade32-ci-spare-check grade32-ci-test-spare-check grade32-ci-test-spare-domain-check \
                grade32-ci-test-spare-debug-check grade32-equivalence grade32-early

grade32-ci-flow:
	$(MAKE) --no-print-directory grade32-spares G32_REFERENCE_STAGE=$(G32_REFERENCE_STAGE)
	G32_REFERENCE_STAGE=$(G32_REFERENCE_STAGE) scripts/run_steps.sh $(G32_CI_STEPS)

grade32-equivalence: grade32-spares
	$(G32_MAKE) equivalence $(G32_FLOW_VARS) EQ_NETLIST=$(G32_FLOW_DIR)/3_spares.v

grade32-early: grade32-spares
	$(G32_MAKE) early $(G32_FLOW_VARS) SIGNOFF_CONFIG=$(G32_CONFIG) EARLY_DEF=$(G32_FLOW_DIR)/3_spares.def

grade32-ci-spare-check grade32-ci-test-spare-check grade32-ci-test-spare-domain-check \
grade32-ci-test-spare-debug-check: grade32-ci-%: grade32-spares
	$(G32_MAKE) $* $(G32_LAYOUT_VARS) SPARE_CHECK_DEF=$(G32_FLOW_DIR)/3_spares.def \
	    CHECK_TESTS_DIR=$(G32_FLOW_DIR)/ci-tests

# Hand-off views of release 5.1 under release 4.1's name, rpl32_top_compact.
# Its slow model must reach 7.50 ns with the bank read's exception, and its
# abstract must equal release 4.1's in size and in every pin's shape.
.PHONY: views-5.1 test-check-views-5.1
G32_VIEWS_VARS = VIEWS_DIR=build/views-5.1 VIEWS_NAME=rpl32_top_compact \
    VIEWS_RELEASE="5.1, the 133 MHz grade of rpl32_top_compact" VIEWS_DB=$(G32_FLOW_DIR)/7_eco.odb \
    VIEWS_GDS=$(G32_FLOW_DIR)/7_eco.gds VIEWS_PERIOD_LIMIT=$(G32_PERIOD) VIEWS_EXTRA_SDC=$(G32_BANK_READ_SDC) \
    VIEWS_REFERENCE_LEF=build/views-4.1/rpl32_top_compact.lef VIEWS_REFERENCE_DESIGN=rpl32_top_compact \
    VIEWS_REFERENCE_MATCH=shapes FLOW_GRADE_SETTINGS="$(G32_SETTINGS)"

views-5.1: grade32-gds views-4.1
	$(G32_MAKE) views-build $(G32_VIEWS_VARS) $(G32_LAYOUT_VARS)

# Each comparison of the renamed views must fail on its bad input, the
# constraint check on constraints that source sign-off's sdc.tcl, and the
# period limit on release 4.1's views, which reach 8.51 ns only
test-check-views-5.1: views-5.1
	$(G32_MAKE) test-check-views-renamed $(G32_VIEWS_VARS) $(G32_LAYOUT_VARS)
	$(G32_MAKE) test-check-views-sdc $(G32_VIEWS_VARS) $(G32_LAYOUT_VARS)
	@mkdir -p build/views-5.1/tests
	@if $(RPL32_MAKE) --no-print-directory check-views-only $(CP_VIEWS_VARS) $(CP_LAYOUT_VARS) \
	    VIEWS_PERIOD_LIMIT=$(G32_PERIOD) > build/views-5.1/tests/release_4_1_period.log 2>&1; then \
	    echo "FAIL: the check passed release 4.1's views at $(G32_PERIOD) ns"; exit 1; \
	elif grep -q "^MISS  slow model's least clk_core period [0-9.]* ns is over 7.500 ns" build/views-5.1/tests/release_4_1_period.log; then \
	    grep '^MISS' build/views-5.1/tests/release_4_1_period.log; echo "PASS: release 4.1's period was caught"; \
	else \
	    tail -20 build/views-5.1/tests/release_4_1_period.log; echo "FAIL: the check failed for another reason"; exit 1; \
	fi

# Power tables of a release: sign-off's per-instance power over the whole
# workload, and the simulator's activity over the ring fill and the drain
# that follows, on the release's routed netlist, typical libraries and SPEF
.PHONY: power-table-3.0 power-table-3.2 power-table-4.1 power-table-5.1
POWER_MACROS = $(SHADOW_MASTER) $(RPL32_BANK_MASTER)
POWER_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(foreach macro,$(POWER_MACROS),$(call macro_view,lef,$(macro)))
POWER_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(foreach macro,$(POWER_MACROS),$(SRAM_VIEWS)/lib/$(macro)_typ_1p20V_25C.lib)
POWER_ANALYSIS = openroad -no_splash -no_init -threads 4 -exit scripts/power_instances.tcl
POWER_FIGURE = $(PYTHON3) scripts/power_saif.py figure

power-table-3.0: POWER_RELEASE = $(RPL32_DIR)
power-table-3.0: POWER_SIGNOFF = build/signoff/rpl32_top
power-table-3.2: POWER_RELEASE = $(LP_DIR)
power-table-3.2: POWER_SIGNOFF = build/signoff/rpl32_top_lp
power-table-4.1: POWER_RELEASE = $(CP_DIR)
power-table-4.1: POWER_SIGNOFF = build/signoff/rpl32_top_compact
power-table-4.1: POWER_SOURCE_DIR = $(LP_SOURCE_DIR)
power-table-5.1: POWER_RELEASE = $(G32_DIR)
power-table-5.1: POWER_SIGNOFF = build/signoff/rpl32_top_compact_133
power-table-5.1: POWER_SOURCE_DIR = $(G32_SOURCE_DIR)
power-table-5.1: POWER_PERIOD_NS = $(G32_PERIOD)
power-table-5.1: export CORE_PERIOD = $(G32_PERIOD)

power-table-3.0 power-table-3.2 power-table-4.1 power-table-5.1:
	@for file in $(POWER_RELEASE)/flow/7_eco.def $(POWER_RELEASE)/flow/7_eco.v $(POWER_RELEASE)/flow/7_eco.spef \
	    $(POWER_SIGNOFF)/power/instances.tsv $(POWER_SIGNOFF)/report.json; do \
	    test -f $$file || { echo "power: $$file is missing"; exit 1; }; \
	done
	$(call power_activity,$(POWER_RELEASE)/power/whole,$(POWER_RELEASE),0)
	start=$$($(POWER_FIGURE) $(POWER_RELEASE)/power/whole/run.log fill_start_ns --ps) && \
	    $(call power_activity,$(POWER_RELEASE)/power/from_fill,$(POWER_RELEASE),$$start)
	start=$$($(POWER_FIGURE) $(POWER_RELEASE)/power/whole/run.log fill_end_ns --ps) && \
	    $(call power_activity,$(POWER_RELEASE)/power/drain,$(POWER_RELEASE),$$start)
	@mkdir -p $(POWER_RELEASE)/power/fill
	$(PYTHON3) scripts/power_saif.py window $(POWER_RELEASE)/power/from_fill/activity.saif \
	    $(POWER_RELEASE)/power/drain/activity.saif $(POWER_RELEASE)/power/fill/activity.saif
	@for window in whole fill drain; do \
	    echo "power: per-instance power of the $$window window"; \
	    POWER_NETLIST=$(POWER_RELEASE)/flow/7_eco.v POWER_TOP=$(RPL32_TOP) POWER_LEFS="$(POWER_LEFS)" \
	    POWER_LIBS="$(POWER_LIBS)" POWER_SDC=constraints/rpl_top.func.sdc POWER_SPEF=$(POWER_RELEASE)/flow/7_eco.spef \
	    POWER_ACTIVITY=$(POWER_RELEASE)/power/$$window/activity.saif POWER_SCOPE=rpl_tb/dut \
	    POWER_TABLE=$(POWER_RELEASE)/power/$$window/instances.tsv \
	    $(POWER_ANALYSIS) > $(POWER_RELEASE)/power/$$window/power.log 2>&1 \
	    || { tail -n 20 $(POWER_RELEASE)/power/$$window/power.log; exit 1; }; \
	    grep '^power:' $(POWER_RELEASE)/power/$$window/power.log; \
	done
	fill_start=$$($(POWER_FIGURE) $(POWER_RELEASE)/power/whole/run.log fill_start_ns) && \
	fill_end=$$($(POWER_FIGURE) $(POWER_RELEASE)/power/whole/run.log fill_end_ns) && \
	workload_end=$$($(PYTHON3) scripts/power_saif.py duration $(POWER_RELEASE)/power/whole/activity.saif) && \
	signoff_total=$$($(POWER_FIGURE) $(POWER_SIGNOFF)/report.json power_mw) && \
	$(PYTHON3) scripts/power_table.py --def $(POWER_RELEASE)/flow/7_eco.def $(addprefix --lef ,$(POWER_LEFS)) \
	    --clock clk_core --clock clk_trc --clock clk_dbg \
	    $(addprefix --liberty ,$(filter-out %/sg13g2_stdcell_typ_1p20V_25C.lib,$(POWER_LIBS))) \
	    --window whole $(POWER_SIGNOFF)/power/instances.tsv 0 $$workload_end \
	    --window simulated $(POWER_RELEASE)/power/whole/instances.tsv 0 $$workload_end \
	    --window fill $(POWER_RELEASE)/power/fill/instances.tsv $$fill_start $$fill_end \
	    --window drain $(POWER_RELEASE)/power/drain/instances.tsv $$fill_end $$workload_end \
	    $(foreach window,simulated:whole fill:fill drain:drain,--macro-pins $(firstword $(subst :, ,$(window))) \
	        $(POWER_RELEASE)/power/$(lastword $(subst :, ,$(window)))/instances.tsv.macro_pins) \
	    --reference simulated $$signoff_total --title "Power of $(RPL32_TOP), $(POWER_RELEASE)" \
	    --out $(POWER_RELEASE)/power/table.rst

# Bad inputs of the power tables: a missing table, a line cut short and a
# repeated line, each of which must stop the script with its own message
.PHONY: power-table-bad
POWER_BAD_DIR = $(LP_DIR)/power/bad
POWER_BAD_SOURCE = build/signoff/rpl32_top_lp/power/instances.tsv

power-table-bad:
	@mkdir -p $(POWER_BAD_DIR)
	sed '5s/\t[^\t]*$$//' $(POWER_BAD_SOURCE) > $(POWER_BAD_DIR)/cut.tsv
	awk '{ print } /sg13g2_slgcp_1/ && !repeated++ { print }' $(POWER_BAD_SOURCE) > $(POWER_BAD_DIR)/repeated.tsv
	@for case in "missing.tsv:No such file" "cut.tsv:cannot read" "repeated.tsv:rows add up to"; do \
	    table=$(POWER_BAD_DIR)/$${case%%:*}; log=$$table.log; \
	    if $(PYTHON3) scripts/power_table.py --def $(LP_FLOW_DIR)/7_eco.def $(addprefix --lef ,$(POWER_LEFS)) \
	        --clock clk_core --clock clk_trc --clock clk_dbg --window bad $$table 0 1 \
	        --out $(POWER_BAD_DIR)/table.rst > $$log 2>&1; then \
	        echo "power-table-bad: $$table passed"; exit 1; \
	    fi; \
	    grep -q "$${case#*:}" $$log || { cat $$log; echo "power-table-bad: $$table failed for another reason"; exit 1; }; \
	    echo "power-table-bad: $$table failed as expected: $$(grep ERROR $$log)"; \
	done

# Hand-off views under a name of their own (VIEWS_NAME other than TOP): the
# GDS with its top cell renamed and compared shape for shape with the
# signed-off GDS, and the netlist proved equal to the signed-off netlist
.PHONY: check-views-renamed check-views-gds check-views-equivalence test-check-views-renamed
RENAME_GDS = $(KLAYOUT_PYTHON) scripts/rename_gds.py --top $(TOP) --name $(VIEWS_NAME)
COMPARE_GDS = $(KLAYOUT_PYTHON) scripts/compare_gds.py --name $(VIEWS_NAME) --reference-name $(TOP)
VIEWS_SIGNED_GDS = $(VIEWS_GDS)
VIEWS_SIGNED_NETLIST = $(basename $(VIEWS_DB)).v
VIEWS_CHECK_GDS = $(VIEWS_DIR)/$(VIEWS_NAME).gds
VIEWS_CHECK_NETLIST = $(VIEWS_DIR)/$(VIEWS_NAME).v
VIEWS_EQ_DIR = $(VIEWS_DIR)/equivalence
export VIEWS_EQUIVALENCE_JOB

check-views-renamed: check-views-gds check-views-equivalence

check-views-gds:
	$(call logged,$(VIEWS_DIR)/logs/compare_gds.log,GDS comparison,$(COMPARE_GDS) $(VIEWS_CHECK_GDS) $(VIEWS_SIGNED_GDS))
	@grep -E '^(PASS|MISS)' $(VIEWS_DIR)/logs/compare_gds.log

# The checker refuses paths through the build link, so it runs in the real folder
check-views-equivalence:
	rm -rf $(VIEWS_EQ_DIR)
	mkdir -p $(VIEWS_EQ_DIR)/in
	cp $(VIEWS_SIGNED_NETLIST) $(VIEWS_EQ_DIR)/in/signed_off.v
	cp $(VIEWS_CHECK_NETLIST) $(VIEWS_EQ_DIR)/in/views.v
	printf '%s\n' "$$VIEWS_EQUIVALENCE_JOB" > $(VIEWS_EQ_DIR)/job.yaml
	@echo "netlist equivalence: log in $(VIEWS_EQ_DIR)/eqcheck.log"
	@cd $$(realpath $(VIEWS_EQ_DIR)) && $(CHECK_VIEWS_EQUIVALENCE)

# Run a check on a bad input, and pass only when it fails with the expected line
define expect_miss
	@if $(2) > $(VIEWS_DIR)/tests/$(1).log 2>&1; then \
	    echo "FAIL: the check passed $(1)"; exit 1; \
	elif grep -q '^MISS  $(3)' $(VIEWS_DIR)/tests/$(1).log; then \
	    grep '^MISS' $(VIEWS_DIR)/tests/$(1).log; echo "PASS: $(1) was caught"; \
	else \
	    tail -20 $(VIEWS_DIR)/tests/$(1).log; echo "FAIL: the check failed on $(1) for another reason"; exit 1; \
	fi
endef

# Each comparison of the renamed views must fail on its bad input: an
# abstract still under the top's name, an abstract whose irq pin moved to
# the die's corner, the signed-off GDS under the top's name, a GDS with one
# Metal2 shape of the top cell moved 1 um, and a netlist with one NAND
# turned into a NOR
test-check-views-renamed:
	@mkdir -p $(VIEWS_DIR)/tests
	sed 's/\<$(VIEWS_NAME)\>/$(TOP)/' $(VIEWS_DIR)/$(VIEWS_NAME).lef > $(VIEWS_DIR)/tests/lef_old_name.lef
	$(call expect_miss,lef_old_name,VIEWS_LEF=$(VIEWS_DIR)/tests/lef_old_name.lef $(CHECK_VIEWS),abstract names macro $(TOP)$(comma) not $(VIEWS_NAME))
	sed '/^  PIN irq$$/,/^  END irq$$/s/RECT .*/RECT  0 0 0.72 0.2 ;/' $(VIEWS_DIR)/$(VIEWS_NAME).lef > $(VIEWS_DIR)/tests/lef_pin_moved.lef
	$(call expect_miss,lef_pin_moved,VIEWS_LEF=$(VIEWS_DIR)/tests/lef_pin_moved.lef $(CHECK_VIEWS),abstract differs from the routed DEF at 1 pins: irq$$)
	$(call expect_miss,gds_old_name,$(COMPARE_GDS) $(VIEWS_SIGNED_GDS) $(VIEWS_SIGNED_GDS),.* has top cells $(TOP)$(comma) not $(VIEWS_NAME) alone)
	$(KLAYOUT_PYTHON) scripts/make_gds_case.py $(VIEWS_CHECK_GDS) $(VIEWS_DIR)/tests/gds_shape_moved.gds --layer 10/0 --shift 1.0
	$(call expect_miss,gds_shape_moved,$(COMPARE_GDS) $(VIEWS_DIR)/tests/gds_shape_moved.gds $(VIEWS_SIGNED_GDS),GDS differs from the signed-off GDS in 2 objects on 1 layers: 10/0$$)
	sed '0,/^\( *\)sg13g2_nand2_1 /s//\1sg13g2_nor2_1 /' $(VIEWS_CHECK_NETLIST) > $(VIEWS_DIR)/tests/netlist_gate_changed.v
	! cmp -s $(VIEWS_CHECK_NETLIST) $(VIEWS_DIR)/tests/netlist_gate_changed.v
	$(call expect_miss,netlist_gate_changed,$(MAKE) --no-print-directory check-views-equivalence \
	    VIEWS_CHECK_NETLIST=$(VIEWS_DIR)/tests/netlist_gate_changed.v VIEWS_EQ_DIR=$(VIEWS_DIR)/tests/equivalence,netlist $(VIEWS_NAME) differs from the signed-off netlist)
