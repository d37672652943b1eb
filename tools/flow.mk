# Tool command lines for synthesis, layout and equivalence

PLATFORM_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
KIT_SRAM_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SLOW_LIBS = $(PLATFORM_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(MACROS),$(firstword $(wildcard $(KIT_SRAM_LIBS)/$(macro)_slow_1p08V_125C.lib \
        $(PLATFORM_LIBS)/$(macro)_slow_1p08V_125C.lib)))

# Versions, hashed with each stage's inputs
TOOL_VERSIONS = gatesyn --version; laypnr --version; eqcheck --version

# Synthesis: gatesyn runs its Tcl script on the RTL of design.json
SYNTHESIZE = SYNTH_TOP=$(TOP) SYNTH_MACROS="$(MACROS)" SYNTH_EXTRA_SDC="$(SYNTH_EXTRA_SDC)" gatesyn tools/synth.tcl $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES)

# Layout: laypnr runs each stage's OpenROAD script, and builds the clock
# trees with its own options from a hook
LAYOUT_HOOKS := tools/clock_tree.tcl
LAYOUT = FLOW_CLOCK_TREE_HOOK=tools/clock_tree.tcl laypnr -exit

# Equivalence: gatesyn writes the RTL as a flat reference without the scan
# outputs, and eqcheck proves the netlist against it with scan held off
WRITE_REFERENCE = gatesyn ref --top $(TOP) --threads 4 $(addprefix --lib ,$(SLOW_LIBS)) \
    --remove-port scan_out --findings $(EQ_INPUTS)/findings.txt -o $(EQ_INPUTS)/reference.v $(RTL_FILES)

# Turn the netlist's scan outputs into inner wires
STRIP_SCAN_OUTPUTS = sed -e 's/^\(\s*\)output \(\[7:0\] \)\?scan_out;/\1wire \2scan_out;/' \
    -e '/^module $(TOP)/,/);/s/\<scan_out\>,\?//'

# Job of the equivalence check, run in its own folder with the inputs in in/
define EQUIVALENCE_JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(space),$(comma) ,$(SLOW_LIBS))]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk_core, clk_trc, clk_dbg]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
endef

CHECK_EQUIVALENCE = eqcheck --config job.yaml

# ===========================================================================
# Power activity
# ===========================================================================

# Workload bench on a release's routed netlist, with the kit's cell and SRAM
# models and no delays. The simulator writes the SAIF of the design's nets
# from a start time in ps to the end of the run. Start times are ticks of the
# bench's 1 ps precision, because the simulator takes no unit.
# $(1): output folder, $(2): release folder (flow/7_eco.v, and src/ unless
# POWER_SOURCE_DIR names the release's sources), $(3): start in ps
POWER_SIM_THREADS ?= 4
POWER_PERIOD_NS ?= 8.51
POWER_SIM_MODELS = $(SRAM_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(SRAM_DIR)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
    $(SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(CELL_DIR)/sg13g2_udp.v $(CELL_DIR)/sg13g2_stdcell.v

power_activity = mkdir -p $(1) && echo "power: workload on $(2)/flow/7_eco.v, activity from $(3) ps" && \
    poppy sim -DFUNCTIONAL --timescale 1ns/1ps -nospecify --threads $(POWER_SIM_THREADS) \
    --build-threads $(POWER_SIM_THREADS) --top rpl_tb $(POWER_SIM_MODELS) $(2)/flow/7_eco.v \
    $(or $(POWER_SOURCE_DIR),$(2)/src)/rtl/rpl_pkg.sv $(or $(POWER_SOURCE_DIR),$(2)/src)/model/rpl_model_pkg.sv \
    $(or $(POWER_SOURCE_DIR),$(2)/src)/tb/rpl_tb.sv \
    --activity $(1)/activity.saif --activity-scope rpl_tb.dut --activity-from $(3) \
    +test=workload +period_ns=$(POWER_PERIOD_NS) > $(1)/run.log 2>&1 \
    && tail -n 1 $(1)/run.log | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' $(1)/run.log \
    || { tail -n 20 $(1)/run.log; echo "power: the workload failed, see $(1)/run.log"; exit 1; }

# ===========================================================================
# Hand-off views under a name of their own
# ===========================================================================

# Job of the equivalence of the views' netlist, whose top module has the
# hand-off name, with the signed-off netlist, register by register. The
# checker drops the signed-off netlist's fill cells, which the views leave out.
define VIEWS_EQUIVALENCE_JOB
input_paths: ['in/signed_off.v', 'in/views.v']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(VIEWS_NAME)'
liberty_files: [$(subst $(space),$(comma) ,$(SLOW_LIBS))]
clock: [clk_core, clk_trc, clk_dbg]
control_rule: off
threads: 4
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
endef

# Run the job in its folder and give one PASS or MISS line. Exit 1 means a
# difference, and any other failing exit means no answer.
CHECK_VIEWS_EQUIVALENCE = eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
    why=$$($(PYTHON3) -c 'import json; print(json.load(open("report.json")).get("why", ""))' 2>/dev/null); \
    case $$status in \
        0) echo "PASS  netlist $(VIEWS_NAME) equals the signed-off netlist $(TOP), register by register";; \
        1) echo "MISS  netlist $(VIEWS_NAME) differs from the signed-off netlist: $$why"; exit 1;; \
        *) echo "MISS  no answer on the equivalence of netlist $(VIEWS_NAME) (exit $$status): $$why"; exit 1;; \
    esac
