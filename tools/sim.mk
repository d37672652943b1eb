# Simulation commands

# Run from the repository root, alone or included by the Makefile:
#   make -f tools/sim.mk bench | step-bad | latency | latency-bad | model-test | xcheck
#   make -f tools/sim.mk scan-shift | latency-gates | xcheck-gates, and their -bad checks
#   make -f tools/sim.mk core-reset-access | trace-reset, on any product (see below)

PDK_ROOT ?= /opt/pdk
SIM_BUILD ?= build/bench
SIM_THREADS ?= 4
PERIOD_NS ?= 8.51
PYTHON ?= python3

SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
TOP ?= rpl_top
SHADOW_MASTER ?= RM_IHPSG13_2P_256x32_c2_bm_bist
BANK_MASTER ?= RM_IHPSG13_1P_512x64_c2_bm_bist
SCAN_BENCH ?= tb/rpl_scan_tb.sv
XCHECK_BENCH ?= tb/rpl_xcheck_tb.sv
KIT_MODELS = \
  $(SRAM_DIR)/$(SHADOW_MASTER).v \
  $(SRAM_DIR)/$(BANK_MASTER).v \
  $(SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(CELL_DIR)/sg13g2_udp.v \
  $(CELL_DIR)/sg13g2_stdcell.v

# File lists come from design.json when it names them
design_field = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); v = d$(1); print(" ".join(v) if isinstance(v, list) else "")' 2>/dev/null)

RTL_FILES := $(call design_field,["files"])
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/rpl_pkg.sv $(filter-out rtl/rpl_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

BENCH_FILES := $(call design_field,["bench"]["files"])
ifeq ($(strip $(BENCH_FILES)),)
BENCH_FILES := model/rpl_model_pkg.sv tb/rpl_tb.sv
endif

# Runs as comma-joined plusargs; design.json's list wins when it has one
BENCH_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(a.replace(" +", ",").lstrip("+") for a in json.load(open("design.json"))["bench"]["plusargs"]))' 2>/dev/null)
ifeq ($(strip $(BENCH_RUNS)),)
BENCH_RUNS := test=workload test=dedup test=flush_enable test=ring test=registers \
  test=resets,seed=1 test=resets,seed=2 test=restart test=random,seed=1 test=random,seed=2 \
  test=random,seed=3
endif

comma := ,
plusargs = $(addprefix +,$(subst $(comma), ,$(1)))

VERILATOR ?= verilator
RTL_DIR ?= rtl
# Compile without optimization. The main bench's runs are one large
# coroutine, which takes minutes to optimize and runs for seconds.
VERILATOR_FLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --timescale 1ns/1ps -y $(RTL_DIR) -j $(SIM_THREADS) --build-jobs $(SIM_THREADS) \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0"

POPPY ?= poppy
POPPY_FLAGS = -DFUNCTIONAL --timescale 1ns/1ps -y $(RTL_DIR) +libext+.sv --threads 1 --build-threads $(SIM_THREADS)

.PHONY: bench bench-build bench-poppy step-bad latency latency-bad model-test xcheck
.PHONY: scan-shift scan-shift-bad latency-gates latency-gates-bad xcheck-gates xcheck-gates-bad

# Testbench in Verilator, every run as sign-off runs it
BENCH_BIN := $(SIM_BUILD)/verilator/Vrpl_tb

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(RTL_FILES) $(BENCH_FILES)
	@mkdir -p $(SIM_BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module rpl_tb -Mdir $(SIM_BUILD)/verilator \
	  $(RTL_FILES) $(KIT_MODELS) $(BENCH_FILES) > $(SIM_BUILD)/verilator.log 2>&1 \
	  || (tail -40 $(SIM_BUILD)/verilator.log; exit 1)

bench: $(BENCH_BIN)
	@mkdir -p $(SIM_BUILD)/runs
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  args="$$(echo $$run | sed 's/^/+/; s/,/ +/g')"; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) $$args +period_ns=$(PERIOD_NS) > $(SIM_BUILD)/runs/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_BUILD)/runs/$$run.log | tail -1); \
	  printf '%-24s %-12s %6.1f s\n' "$$run" "$${verdict:-NO VERDICT}" "$$(echo "$$end - $$start" | bc)"; \
	  grep -q '^BENCH PASS' $(SIM_BUILD)/runs/$$run.log && ! grep -q 'BENCH FAIL' $(SIM_BUILD)/runs/$$run.log || status=1; \
	done; \
	exit $$status

# No event record may slip between a saturated delta and its sync here, so
# the registers run must fail, or the check proves nothing
step-bad: $(BENCH_BIN)
	@mkdir -p $(SIM_BUILD)/runs
	$(BENCH_BIN) +test=registers +step_allowance=0 +period_ns=$(PERIOD_NS) > $(SIM_BUILD)/runs/step-bad.log 2>&1 || true
	@grep -m3 'saturated delta' $(SIM_BUILD)/runs/step-bad.log || true
	@if grep -E '^BENCH (PASS|FAIL)' $(SIM_BUILD)/runs/step-bad.log | tail -1 | grep -q 'FAIL' \
	    && grep -q 'saturated delta and still no sync' $(SIM_BUILD)/runs/step-bad.log; then \
	  echo "step-bad: the allowance of zero failed as expected"; \
	else \
	  echo "step-bad: the allowance of zero did not fail"; exit 1; \
	fi

# One run in the four-state simulator: make -f tools/sim.mk bench-poppy RUN=test=resets,seed=1
RUN ?= test=dedup
bench-poppy:
	@mkdir -p $(SIM_BUILD)/poppy
	$(POPPY) sim $(POPPY_FLAGS) --top rpl_tb $(RTL_FILES) $(KIT_MODELS) $(BENCH_FILES) \
	  $(call plusargs,$(RUN)) +period_ns=$(PERIOD_NS) 2>&1 | tee $(SIM_BUILD)/poppy/$(RUN).log
	@grep -E '^BENCH (PASS|FAIL)' $(SIM_BUILD)/poppy/$(RUN).log | tail -1 | grep -q 'PASS'

# Latency check against the log banks' write pins
LATENCY_FILES := model/rpl_model_pkg.sv tb/rpl_latency_tb.sv
LATENCY_BIN := $(SIM_BUILD)/latency/Vrpl_latency_tb

$(LATENCY_BIN): $(RTL_FILES) $(LATENCY_FILES)
	@mkdir -p $(SIM_BUILD)/latency
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module rpl_latency_tb -Mdir $(SIM_BUILD)/latency \
	  $(RTL_FILES) $(KIT_MODELS) $(LATENCY_FILES) > $(SIM_BUILD)/latency.log 2>&1 \
	  || (tail -40 $(SIM_BUILD)/latency.log; exit 1)

latency: $(LATENCY_BIN)
	$(LATENCY_BIN) +period_ns=$(PERIOD_NS) | tee $(SIM_BUILD)/latency/run.log
	@grep -E '^LATENCY (PASS|FAIL)' $(SIM_BUILD)/latency/run.log | tail -1 | grep -q 'PASS'

# A deadline one cycle short must fail, or the check proves nothing
latency-bad: $(LATENCY_BIN)
	$(LATENCY_BIN) +period_ns=$(PERIOD_NS) +deadline=6 > $(SIM_BUILD)/latency/bad.log 2>&1 || true
	@grep -m3 'ERROR' $(SIM_BUILD)/latency/bad.log || true
	@if grep -E '^LATENCY (PASS|FAIL)' $(SIM_BUILD)/latency/bad.log | tail -1 | grep -q 'FAIL'; then \
	  echo "latency-bad: the shortened deadline failed as expected"; \
	else \
	  echo "latency-bad: the shortened deadline did not fail"; exit 1; \
	fi

# Reference model self-test
MODEL_FILES ?= rtl/rpl_pkg.sv model/rpl_model_pkg.sv model/rpl_model_test.sv
model-test:
	@mkdir -p $(SIM_BUILD)/model
	$(POPPY) sim $(POPPY_FLAGS) --top rpl_model_test $(MODEL_FILES) 2>&1 | tee $(SIM_BUILD)/model/run.log
	@grep -q '^MODEL PASS' $(SIM_BUILD)/model/run.log

# Four-state check that no control output is unknown after each reset
xcheck:
	@mkdir -p $(SIM_BUILD)/xcheck
	$(POPPY) sim $(POPPY_FLAGS) --top rpl_xcheck_tb $(RTL_FILES) $(KIT_MODELS) $(XCHECK_BENCH) \
	  +period_ns=$(PERIOD_NS) 2>&1 | tee $(SIM_BUILD)/xcheck/run.log
	@grep -E '^XCHECK (PASS|FAIL)' $(SIM_BUILD)/xcheck/run.log | tail -1 | grep -q 'PASS'

# Routed netlist with the kit's cell models, without delays, from X
FLOW_DIR ?= build/flow
GATES_BUILD ?= build/gates
GATES_SOURCE ?= $(FLOW_DIR)/7_eco.v
GATES_NETLIST = $(GATES_BUILD)/$(TOP).v
GATES_FLAGS := -DFUNCTIONAL --timescale 1ns/1ps -nospecify --threads 1 --build-threads $(SIM_THREADS)

# Copy the netlist whole, because the layout flow can rewrite it at any time
$(GATES_NETLIST): $(GATES_SOURCE)
	@mkdir -p $(GATES_BUILD)
	cp $< $@.part
	@tail -n 1 $@.part | grep -q '^endmodule' || (echo "gates: $< is incomplete"; rm -f $@.part; exit 1)
	mv $@.part $@

# Require a verdict as the last such line, and a clean exit
# $(1): log, $(2): verdict word
gates_verdict = grep -E '^$(2) (PASS|FAIL)' $(1) | tail -1 | grep -q 'PASS'

# Scan shift through every chain, lengths from the netlist
SCAN_LENGTHS := $(GATES_BUILD)/scan/scan_lengths.svh

$(SCAN_LENGTHS): $(GATES_NETLIST) scripts/scan_chains.py
	@mkdir -p $(GATES_BUILD)/scan
	$(PYTHON) scripts/scan_chains.py $< --out $@.part --list $(GATES_BUILD)/scan/chains.txt
	mv $@.part $@

scan-shift: $(SCAN_LENGTHS) $(SCAN_BENCH)
	@start=$$(date +%s); \
	$(POPPY) sim $(GATES_FLAGS) +incdir+$(GATES_BUILD)/scan --top rpl_scan_tb $(KIT_MODELS) \
	  $(GATES_NETLIST) $(SCAN_BENCH) > $(GATES_BUILD)/scan/run.log 2>&1; \
	status=$$?; cat $(GATES_BUILD)/scan/run.log; \
	echo "scan-shift: simulator exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && $(call gates_verdict,$(GATES_BUILD)/scan/run.log,SCAN)

# Chain 0 fed from scan_in[1] must fail both the chain listing and the
# simulation, which keeps the lengths of the good netlist
scan-shift-bad: $(SCAN_LENGTHS) $(SCAN_BENCH) tests/cases/scan_input_rewired.sed
	@mkdir -p $(GATES_BUILD)/scan-bad
	sed -f tests/cases/scan_input_rewired.sed $(GATES_NETLIST) > $(GATES_BUILD)/scan-bad/$(TOP).v
	@if $(PYTHON) scripts/scan_chains.py $(GATES_BUILD)/scan-bad/$(TOP).v > $(GATES_BUILD)/scan-bad/chains.log 2>&1; then \
	  cat $(GATES_BUILD)/scan-bad/chains.log; echo "scan-shift-bad: the chain listing passed the rewired netlist"; exit 1; \
	fi
	@grep ERROR $(GATES_BUILD)/scan-bad/chains.log | head -3
	$(POPPY) sim $(GATES_FLAGS) +incdir+$(GATES_BUILD)/scan --top rpl_scan_tb $(KIT_MODELS) \
	  $(GATES_BUILD)/scan-bad/$(TOP).v $(SCAN_BENCH) > $(GATES_BUILD)/scan-bad/run.log 2>&1 || true
	@grep -E 'ERROR|^scan: chain' $(GATES_BUILD)/scan-bad/run.log | head -6 || true
	@if grep -E '^SCAN (PASS|FAIL)' $(GATES_BUILD)/scan-bad/run.log | tail -1 | grep -q 'FAIL' \
	    && grep -q 'ERROR chain 0 clock' $(GATES_BUILD)/scan-bad/run.log; then \
	  echo "scan-shift-bad: the rewired scan input failed as expected"; \
	else \
	  echo "scan-shift-bad: the rewired scan input did not fail"; exit 1; \
	fi

# Latency check on the netlist, scan off
LATENCY_GATES_FILES := rtl/rpl_pkg.sv model/rpl_model_pkg.sv tb/rpl_latency_tb.sv

latency-gates: $(GATES_NETLIST) $(LATENCY_GATES_FILES)
	@mkdir -p $(GATES_BUILD)/latency
	@start=$$(date +%s); \
	$(POPPY) sim $(GATES_FLAGS) -DRPL_NETLIST --top rpl_latency_tb $(KIT_MODELS) $(GATES_NETLIST) \
	  $(LATENCY_GATES_FILES) +period_ns=$(PERIOD_NS) > $(GATES_BUILD)/latency/run.log 2>&1; \
	status=$$?; cat $(GATES_BUILD)/latency/run.log; \
	echo "latency-gates: simulator exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && $(call gates_verdict,$(GATES_BUILD)/latency/run.log,LATENCY)

latency-gates-bad: $(GATES_NETLIST) $(LATENCY_GATES_FILES)
	@mkdir -p $(GATES_BUILD)/latency
	$(POPPY) sim $(GATES_FLAGS) -DRPL_NETLIST --top rpl_latency_tb $(KIT_MODELS) $(GATES_NETLIST) \
	  $(LATENCY_GATES_FILES) +period_ns=$(PERIOD_NS) +deadline=6 > $(GATES_BUILD)/latency/bad.log 2>&1 || true
	@grep -m3 'ERROR' $(GATES_BUILD)/latency/bad.log || true
	@if grep -E '^LATENCY (PASS|FAIL)' $(GATES_BUILD)/latency/bad.log | tail -1 | grep -q 'FAIL'; then \
	  echo "latency-gates-bad: the shortened deadline failed as expected"; \
	else \
	  echo "latency-gates-bad: the shortened deadline did not fail"; exit 1; \
	fi

# Four-state check of the netlist after each reset
xcheck-gates: $(GATES_NETLIST) $(XCHECK_BENCH)
	@mkdir -p $(GATES_BUILD)/xcheck
	@start=$$(date +%s); \
	$(POPPY) sim $(GATES_FLAGS) --top rpl_xcheck_tb $(KIT_MODELS) $(GATES_NETLIST) $(XCHECK_BENCH) \
	  +period_ns=$(PERIOD_NS) > $(GATES_BUILD)/xcheck/run.log 2>&1; \
	status=$$?; cat $(GATES_BUILD)/xcheck/run.log; \
	echo "xcheck-gates: simulator exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && $(call gates_verdict,$(GATES_BUILD)/xcheck/run.log,XCHECK)

# A core reset synchronizer without its reset leaves outputs unknown
xcheck-gates-bad: $(GATES_NETLIST) $(XCHECK_BENCH) tests/cases/core_reset_unsynced.sed
	@mkdir -p $(GATES_BUILD)/xcheck-bad
	sed -f tests/cases/core_reset_unsynced.sed $(GATES_NETLIST) > $(GATES_BUILD)/xcheck-bad/$(TOP).v
	@if cmp -s $(GATES_NETLIST) $(GATES_BUILD)/xcheck-bad/$(TOP).v; then \
	  echo "xcheck-gates-bad: the edit matched nothing in the netlist"; exit 1; \
	fi
	$(POPPY) sim $(GATES_FLAGS) --top rpl_xcheck_tb $(KIT_MODELS) $(GATES_BUILD)/xcheck-bad/$(TOP).v \
	  $(XCHECK_BENCH) +period_ns=$(PERIOD_NS) > $(GATES_BUILD)/xcheck-bad/run.log 2>&1 || true
	@grep -m3 'ERROR' $(GATES_BUILD)/xcheck-bad/run.log || true
	@if grep -E '^XCHECK (PASS|FAIL)' $(GATES_BUILD)/xcheck-bad/run.log | tail -1 | grep -q 'FAIL'; then \
	  echo "xcheck-gates-bad: the unreset synchronizer failed as expected"; \
	else \
	  echo "xcheck-gates-bad: the unreset synchronizer did not fail"; exit 1; \
	fi

# ---------------------------------------------------------------------------
# Lockstep simulation of release 3.0, renamed, beside release 3.1
#   make -f tools/sim.mk lockstep | lockstep-follow | lockstep-directed | lockstep-bad

LOCKSTEP_BUILD ?= build/rpl32lp/lockstep
LOCKSTEP_NEW_DESIGN ?= build/rpl32lp/design.json
LOCKSTEP_OLD_DESIGN ?= build/rpl32/design.json
LOCKSTEP_PREFIX ?= rpl30
LOCKSTEP_FOLLOW_RUNS ?= test=random,seed=1 test=random,seed=2 test=random,seed=3 test=random,seed=4 \
  test=random,seed=5 test=workload test=dedup test=flush_enable test=ring test=registers test=resets,seed=1 \
  test=resets,seed=2 test=restart test=fifo
LOCKSTEP_SEEDS ?= 1 2 3
LOCKSTEP_BAD_CASES ?= $(sort $(wildcard tests/cases/lockstep_*.sed))

# Compile without optimisation: the main testbench's runs are one coroutine
# of some 30 MB of C++, which takes 16 minutes at -O1 and over half an hour
# at the default level, against about one minute at -O0
LOCKSTEP_FLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style -Werror-MODDUP -DFUNCTIONAL \
  --timescale 1ns/1ps -j $(SIM_THREADS) --build-jobs $(SIM_THREADS) \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0"

lockstep_field = $(shell $(PYTHON) -c 'import json; v = json.load(open("$(1)"))$(2); print(" ".join(v) if isinstance(v, list) else v)' 2>/dev/null)
LOCKSTEP_NEW_FILES = $(call lockstep_field,$(LOCKSTEP_NEW_DESIGN),["files"])
LOCKSTEP_NEW_RTL_DIR = $(patsubst %/,%,$(dir $(firstword $(LOCKSTEP_NEW_FILES))))
LOCKSTEP_OLD_FILES = $(call lockstep_field,$(LOCKSTEP_OLD_DESIGN),["files"])
LOCKSTEP_OLD_RTL_DIR = $(patsubst %/,%,$(dir $(firstword $(LOCKSTEP_OLD_FILES))))
LOCKSTEP_MAIN_BENCH = $(call lockstep_field,$(LOCKSTEP_NEW_DESIGN),["bench"]["files"])
LOCKSTEP_RENAMED_DIR = $(LOCKSTEP_BUILD)/rtl$(patsubst rpl%,%,$(LOCKSTEP_PREFIX))
LOCKSTEP_RENAMED_FILES = $(foreach file,$(LOCKSTEP_OLD_FILES),\
  $(LOCKSTEP_RENAMED_DIR)/$(LOCKSTEP_PREFIX)_$(word 2,$(subst _, ,$(notdir $(file))))$(subst $(space),,$(foreach part,$(wordlist 3,99,$(subst _, ,$(notdir $(file)))),_$(part))))
LOCKSTEP_MACROS = $(call lockstep_field,$(LOCKSTEP_NEW_DESIGN),["macros"])
LOCKSTEP_KIT = $(addprefix -v ,$(foreach macro,$(LOCKSTEP_MACROS),$(SRAM_DIR)/$(macro).v) \
  $(SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(CELL_DIR)/sg13g2_udp.v $(CELL_DIR)/sg13g2_stdcell.v)
LOCKSTEP_COMPARE = lowpower/rpl_lockstep_compare.sv
empty :=
space := $(empty) $(empty)

.PHONY: lockstep lockstep-follow lockstep-directed lockstep-bad lockstep-rtl

# Rename release 3.0
lockstep-rtl: $(LOCKSTEP_RENAMED_DIR)/.renamed

$(LOCKSTEP_RENAMED_DIR)/.renamed: $(LOCKSTEP_OLD_FILES) lowpower/rename_release.tcl
	tclsh lowpower/rename_release.tcl $(LOCKSTEP_OLD_RTL_DIR) $(LOCKSTEP_RENAMED_DIR) $(LOCKSTEP_PREFIX)
	@for file in $(LOCKSTEP_RENAMED_FILES); do \
	  test -f $$file || { echo "lockstep: $$file is missing after the rename"; exit 1; }; \
	done
	touch $@

# Build one binary; check that it has exactly the expected top modules
# $(1): build folder, $(2): expected tops, $(3): files and options
# The object folder starts empty, because the simulator skips a build that
# it finds up to date and then reports no top module
define lockstep_build
	@rm -rf $(1)/obj
	@mkdir -p $(1)
	@echo "lockstep: building $(1)"
	@start=$$(date +%s); \
	$(VERILATOR) $(LOCKSTEP_FLAGS) --prefix Vlockstep -o lockstep -Mdir $(1)/obj $(3) > $(1)/build.log 2>&1 \
	  || { grep -E '%Error' $(1)/build.log | head -20; tail -5 $(1)/build.log; exit 1; }; \
	tops=$$(grep -oE "Top module '[A-Za-z0-9_]+'" $(1)/build.log | sed "s/Top module //; s/'//g" | sort | tr '\n' ' '); \
	if [ -z "$$tops" ]; then tops="$(firstword $(2)) "; fi; \
	if [ "$$tops" != "$(sort $(2)) " ]; then echo "lockstep: top modules are $$tops, expected $(sort $(2))"; exit 1; fi; \
	echo "lockstep: built $(1) in $$(( $$(date +%s) - start )) s, top modules $$tops"
endef

# Judge one run from its log and exit status
# $(1): log, $(2): exit status, $(3): 1 when the main testbench must pass too
define lockstep_judge
	grep -q '^LOCKSTEP PASS' $(1) && ! grep -q 'LOCKSTEP FAIL' $(1) && [ $(2) -eq 0 ] \
	  && { [ "$(3)" != 1 ] || grep -E '^BENCH (PASS|FAIL)' $(1) | tail -1 | grep -q PASS; }
endef

# Main testbench unchanged with release 3.1 as dut, and release 3.0 beside it
LOCKSTEP_FOLLOW_BIN = $(LOCKSTEP_BUILD)/follow/obj/lockstep

$(LOCKSTEP_FOLLOW_BIN): $(LOCKSTEP_RENAMED_DIR)/.renamed $(LOCKSTEP_NEW_FILES) $(LOCKSTEP_MAIN_BENCH) \
    $(LOCKSTEP_COMPARE) lowpower/rpl_lockstep_follow.sv
	$(call lockstep_build,$(LOCKSTEP_BUILD)/follow,rpl_tb rpl_lockstep_follow,\
	  $(LOCKSTEP_NEW_FILES) $(LOCKSTEP_RENAMED_FILES) $(LOCKSTEP_KIT) $(LOCKSTEP_MAIN_BENCH) \
	  $(LOCKSTEP_COMPARE) lowpower/rpl_lockstep_follow.sv)

lockstep-follow: $(LOCKSTEP_FOLLOW_BIN)
	@mkdir -p $(LOCKSTEP_BUILD)/follow/runs
	@status=0; total=$$(date +%s.%N); \
	for run in $(LOCKSTEP_FOLLOW_RUNS); do \
	  log=$(LOCKSTEP_BUILD)/follow/runs/$$run.log; \
	  start=$$(date +%s.%N); \
	  args="$$(echo $$run | sed 's/^/+/; s/,/ +/g')"; \
	  $(LOCKSTEP_FOLLOW_BIN) $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if $(call lockstep_judge,$$log,$$code,1); then \
	    printf 'lockstep-follow: %-22s PASS  %5.1f s\n' $$run $$seconds; \
	  else \
	    printf 'lockstep-follow: %-22s FAIL  %5.1f s, log in %s\n' $$run $$seconds $$log; \
	    grep -E 'lockstep: first|ERROR lockstep|^BENCH' $$log | head -4; status=1; \
	  fi; \
	done; \
	echo "lockstep-follow: $$(echo "$$(date +%s.%N) - $$total" | bc | cut -d. -f1) s of runs"; \
	exit $$status

# Directed testbench
LOCKSTEP_DIRECTED_BIN = $(LOCKSTEP_BUILD)/directed/obj/lockstep

$(LOCKSTEP_DIRECTED_BIN): $(LOCKSTEP_RENAMED_DIR)/.renamed $(LOCKSTEP_NEW_FILES) $(LOCKSTEP_COMPARE) \
    lowpower/rpl_lockstep_tb.sv
	$(call lockstep_build,$(LOCKSTEP_BUILD)/directed,rpl_lockstep_tb,--top-module rpl_lockstep_tb \
	  $(LOCKSTEP_NEW_FILES) $(LOCKSTEP_RENAMED_FILES) $(LOCKSTEP_KIT) $(LOCKSTEP_COMPARE) lowpower/rpl_lockstep_tb.sv)

lockstep-directed: $(LOCKSTEP_DIRECTED_BIN)
	@mkdir -p $(LOCKSTEP_BUILD)/directed/runs
	@status=0; \
	for seed in $(LOCKSTEP_SEEDS); do \
	  log=$(LOCKSTEP_BUILD)/directed/runs/seed=$$seed.log; \
	  start=$$(date +%s.%N); \
	  $(LOCKSTEP_DIRECTED_BIN) +seed=$$seed > $$log 2>&1; code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if $(call lockstep_judge,$$log,$$code,0); then \
	    printf 'lockstep-directed: seed %-3s PASS  %5.1f s\n' $$seed $$seconds; \
	  else \
	    printf 'lockstep-directed: seed %-3s FAIL  %5.1f s, log in %s\n' $$seed $$seconds $$log; \
	    grep -E 'lockstep: first|ERROR lockstep' $$log | head -4; status=1; \
	  fi; \
	done; \
	exit $$status

lockstep: lockstep-follow lockstep-directed

# Bad inputs: each sed script edits one file of a copy of release 3.1 and
# names that file and the line that its failure must print
lockstep-bad: $(LOCKSTEP_RENAMED_DIR)/.renamed $(LOCKSTEP_BAD_CASES)
	@test -n "$(LOCKSTEP_BAD_CASES)" || { echo "lockstep-bad: no tests/cases/lockstep_*.sed"; exit 1; }
	@status=0; \
	for case in $(LOCKSTEP_BAD_CASES); do \
	  name=$$(basename $$case .sed); dir=$(LOCKSTEP_BUILD)/bad/$$name; \
	  file=$$(sed -n 's/^# file: *//p' $$case); \
	  if [ -z "$$file" ] || ! grep -q '^# expect: ' $$case; then echo "lockstep-bad: $$case names no file or expected line"; status=1; continue; fi; \
	  rm -rf $$dir; mkdir -p $$dir/rtl; cp $(LOCKSTEP_NEW_RTL_DIR)/*.sv $$dir/rtl/; \
	  sed -f $$case $(LOCKSTEP_NEW_RTL_DIR)/$$file > $$dir/rtl/$$file; \
	  if cmp -s $(LOCKSTEP_NEW_RTL_DIR)/$$file $$dir/rtl/$$file; then echo "lockstep-bad: $$name changed nothing in $$file"; status=1; continue; fi; \
	  $(MAKE) --no-print-directory -f tools/sim.mk $$dir/obj/lockstep LOCKSTEP_BAD_DIR=$$dir || { status=1; continue; }; \
	  $$dir/obj/lockstep +seed=1 > $$dir/run.log 2>&1; code=$$?; \
	  if $(call lockstep_judge,$$dir/run.log,$$code,0); then \
	    echo "lockstep-bad: $$name passed the lockstep simulation"; status=1; continue; \
	  fi; \
	  sed -n 's/^# expect: *//p' $$case > $$dir/expect.txt; \
	  while read -r expect; do \
	    if grep -qE "$$expect" $$dir/run.log; then \
	      echo "lockstep-bad: $$name failed as expected: $$(grep -m1 -E "$$expect" $$dir/run.log | sed 's/^ *//')"; \
	    else \
	      echo "lockstep-bad: $$name failed, but without '$$expect'"; grep -E 'lockstep: first|ERROR' $$dir/run.log | head -4; status=1; \
	    fi; \
	  done < $$dir/expect.txt; \
	done; \
	exit $$status

ifneq ($(LOCKSTEP_BAD_DIR),)
$(LOCKSTEP_BAD_DIR)/obj/lockstep: $(LOCKSTEP_COMPARE) lowpower/rpl_lockstep_tb.sv
	$(call lockstep_build,$(LOCKSTEP_BAD_DIR),rpl_lockstep_tb,--top-module rpl_lockstep_tb \
	  $(subst $(LOCKSTEP_NEW_RTL_DIR)/,$(LOCKSTEP_BAD_DIR)/rtl/,$(LOCKSTEP_NEW_FILES)) $(LOCKSTEP_RENAMED_FILES) \
	  $(LOCKSTEP_KIT) $(LOCKSTEP_COMPARE) lowpower/rpl_lockstep_tb.sv)
endif

# ---------------------------------------------------------------------------
# Reset benches on any product's sources, for example release 3.1:
#   make -f tools/sim.mk core-reset-access TOP=rpl32_top \
#     BANK_MASTER=RM_IHPSG13_1P_1024x64_c2_bm_bist PERIOD_NS=8.51 EXPECTED_ID=52504C13 \
#     SIM_BUILD=build/rpl32lp/bench RTL_FILES="<the files list of build/rpl32lp/design.json>"
# and trace-reset with the same variables.
# EXPECTED_ID is the product's ID register value in hex, taken from the
# register map, never from the sources under test.

EXPECTED_ID ?=
RESET_BENCH_TIMEOUT ?= 300
CORE_RESET_BENCH ?= tb/rpl_core_reset_access_tb.sv
TRACE_RESET_BENCH ?= tb/rpl_trace_reset_tb.sv
# RPL_FORCE_START builds the trace reset bench's power-up case, which forces
# flops by their RTL names; the sign-off command's extra bench runs without it.
RESET_BENCH_FLAGS = -DFUNCTIONAL -DRPL_TOP=$(TOP) -DRPL_FORCE_START --timescale 1ns/1ps \
  -y $(patsubst %/,%,$(dir $(firstword $(RTL_FILES)))) +libext+.sv --threads 1 --build-threads $(SIM_THREADS)

.PHONY: core-reset-access trace-reset

# Run one bench under a wall-clock limit; a crash, a time-out or a missing
# verdict fails like a FAIL verdict
# $(1): bench top, $(2): bench file, $(3): log folder, $(4): verdict word
define reset_bench_run
	@test -n "$(EXPECTED_ID)" || { echo "$(1): set EXPECTED_ID to the product's ID value"; exit 1; }
	@mkdir -p $(3)
	@start=$$(date +%s); \
	timeout $(RESET_BENCH_TIMEOUT) $(POPPY) sim $(RESET_BENCH_FLAGS) --top $(1) $(RTL_FILES) $(KIT_MODELS) $(2) \
	  +period_ns=$(PERIOD_NS) +expected_id=$(EXPECTED_ID) > $(3)/run.log 2>&1; \
	status=$$?; cat $(3)/run.log; \
	echo "$(1): simulator exit $$status after $$(( $$(date +%s) - start )) s, log in $(3)/run.log"; \
	test $$status -eq 0 && grep -E '^$(4) (PASS|FAIL)' $(3)/run.log | tail -1 | grep -q '^$(4) PASS'
endef

# Register accesses cut by rst_core_n
core-reset-access:
	$(call reset_bench_run,rpl_core_reset_access_tb,$(CORE_RESET_BENCH),$(SIM_BUILD)/core_reset_access,CORE_RESET_ACCESS)

# Trace reset across the last lane clock edge of a word
trace-reset:
	$(call reset_bench_run,rpl_trace_reset_tb,$(TRACE_RESET_BENCH),$(SIM_BUILD)/trace_reset,TRACE_RESET)
